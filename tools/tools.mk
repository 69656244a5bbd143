# Tool commands

# Pin every run to the same thread count, so that runs repeat exactly
export THREADS := 8

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Synthesis runs its own script, layout runs the flow's stage scripts
SYNTH := $(SYNTH_TOOL) tools/synth.tcl
PNR := $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit

# Equivalence writes its own reference and job, and proves within this many seconds
EQUIV := $(PYTHON) tools/equivalence.py
EQUIV_BUDGET := 1800

# Tool-only commands that the stage scripts source after the constraints
export PNR_HOOKS := tools/laypnr_hooks.tcl

# Tool-only commands that the timing views source after the constraints
export PNR_VIEW_HOOKS := tools/laypnr_view_hooks.tcl

# Folder from which the synthesis reads files that an SDC sources
export SDC_READ_DIR := /opt/signoff

# Versions go into the stage stamps, so a new tool redoes the stages
TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version 2>/dev/null; $(PNR_TOOL) -version 2>/dev/null | tail -1)
