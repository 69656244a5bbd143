# Rossano-BF implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

LEVEL ?= beam_partition
BUILD_ROOT ?= build
PYTHON ?= python3

# The top's RTL, model and benches are the locked sources with the patches of eco/ applied. make source writes
# that copy into the top's folder, and every later step of the top reads it from there, by the copy's
# description with paths from the checkout root.
PATCHED_LEVELS := rossano_bf
PATCHES := $(sort $(wildcard eco/*.patch))
RUN_LEVEL := $(LEVEL)
SOURCE := $(BUILD_ROOT)/$(LEVEL)/src
RTL_SOURCE ?= $(if $(filter $(LEVEL),$(PATCHED_LEVELS)),$(SOURCE)/root_design.json)

include tools/tools.mk
include flow/$(LEVEL)/config.mk
include flow/kit.mk

export TOP := $(LEVEL)
export OUT := $(BUILD_ROOT)/$(RUN_LEVEL)
export REPORTS := $(OUT)/reports
export FLOW_DIR := flow
export LEVEL_DIR := flow/$(LEVEL)
STAMPS := $(OUT)/stamps
LOGS := $(OUT)/logs

# Sources and constraints
rtl_part = $(if $(RTL_SOURCE),$(if $(wildcard $(RTL_SOURCE)),$(shell $(PYTHON) scripts/rtl_files.py $(1) $(LEVEL) \
  --source $(RTL_SOURCE))),$(shell $(PYTHON) scripts/rtl_files.py $(1) $(LEVEL)))
export RTL_FILES := $(call rtl_part,files)
export RTL_INCLUDES := $(call rtl_part,inc)
export RTL_DEFINES := $(call rtl_part,defines)
export SDC ?= constraints/$(LEVEL).sdc
# The stages hash every file that the constraints source, so that an edit to any of them redoes the stage
SDC_FILES := $(shell $(PYTHON) scripts/sdc_sources.py $(SDC) || echo sdc_sources_failed)

# Floorplan planner and checks, which a level's config may replace with its own
FLOORPLAN_PLANNER ?= scripts/floorplan.py
FLOORPLAN_CHECK ?= scripts/check_floorplan.py
FLOORPLAN_SELFTEST ?= scripts/check_floorplan_selftest.py

# Stage results
export NETLIST := $(OUT)/synth.v
export PLAN := $(OUT)/floorplan_plan.tcl
FLOORPLAN := $(OUT)/floorplan
SCAN := $(OUT)/scan
PDN := $(OUT)/pdn
PLACE := $(OUT)/place
GROUTE := $(OUT)/groute
CTS := $(OUT)/cts
ROUTE := $(OUT)/route
FINAL := $(OUT)/final
ABSTRACT := $(OUT)/abstract

# Settings that each layout stage hashes
LAYOUT_SETTINGS = $(foreach name,$(shell sed -n 's/^export \([A-Z_0-9]*\).*/\1/p' flow/$(LEVEL)/config.mk),$(name)=$($(name)))
KIT_SETTINGS = $(TECH_LEF) $(STDCELL_LEF) $(STDCELL_LIB_SLOW) $(MACRO_LEFS) $(MACRO_LIBS_SLOW) $(WIRE_RC) \
  $(SCAN_FLOPS) $(PNR_DONT_USE) $(TIE_HIGH) $(TIE_LOW) $(THREADS)
LAYOUT_SCRIPTS := flow/common/open.tcl flow/kit.mk flow/kit_tracks.tcl tools/tools.mk $(PNR_HOOKS) flow/$(LEVEL)/config.mk \
  $(BLOCK_LEFS) $(BLOCK_LIBS_SLOW)

# Run a stage with its log and its run time
define run_stage
mkdir -p $(LOGS) $(REPORTS)
start=$$(date +%s); \
$(2) 2>&1 | tee $(LOGS)/$(1).log; \
echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(REPORTS)/$(1)_runtime.txt
endef

.PHONY: source synth floorplan scan pdn place groute cts route eco gds hold-buffers clock-flat signoff level-signoff reset-x inside-checks pictures picture-final equivalence equivalence-selftest abstract views check-floorplan check-selftest check-selftest-final ci ci-flow early clean-level FORCE
FORCE:

synth: $(NETLIST)
floorplan: $(FLOORPLAN).odb
scan: $(SCAN).odb
pdn: $(PDN).odb
place: $(PLACE).odb
groute: $(GROUTE).odb
cts: $(CTS).odb
route: $(ROUTE).odb
eco: $(FINAL).odb
gds: $(FINAL).gds
abstract: $(ABSTRACT).lef

# Patched copy of the sources, written afresh each time; the stages hash its files, not their dates
source:
	@test -n "$(RTL_SOURCE)" || { echo "source: $(LEVEL) takes the locked sources as they stand"; exit 1; }
	$(PYTHON) scripts/eco_source.py --out $(SOURCE) --patches $(PATCHES) --cases eco/cases

# Synthesis
# The design description's file list, includes and defines are hashed, not the file, whose bench list
# synthesis does not read
$(STAMPS)/synth.sha: FORCE
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL file list for $(LEVEL)$(if $(RTL_SOURCE), in $(RTL_SOURCE); run make source first)"; exit 1; }
	@$(PYTHON) scripts/stamp.py $@ --files tools/synth.tcl tools/tools.mk flow/kit.mk $(RTL_FILES) $(SDC_FILES) $(BLOCK_LIBS_SLOW) \
	  --values "$(TOOL_VERSIONS)" $(TOP) $(MACROS) $(SYNTH_EFFORT) $(RESET_PORT) "$(SYNTH_DONT_USE)" \
	  "$(RTL_INCLUDES)" "$(RTL_DEFINES)" $(KIT_SETTINGS)

$(NETLIST): $(STAMPS)/synth.sha
	rm -rf $(OUT)/synth $(NETLIST)
	mkdir -p $(OUT)/synth
	$(call run_stage,synth,SYNTH_DIR=$(OUT)/synth $(SYNTH))

# Floorplan: plan in Python, build in the layout tool
$(STAMPS)/floorplan.sha: FORCE | $(NETLIST)
	@$(PYTHON) scripts/stamp.py $@ --files $(NETLIST) $(SDC_FILES) $(RTL_FILES) $(FLOORPLAN_PLANNER) scripts/rtl_units.py flow/common/floorplan.tcl \
	  $(wildcard $(LEVEL_DIR)/floorplan.tcl) $(LAYOUT_SCRIPTS) \
	  --values "$(TOOL_VERSIONS)" $(LAYOUT_SETTINGS) $(KIT_SETTINGS)

$(FLOORPLAN).odb: $(STAMPS)/floorplan.sha
	rm -f $(FLOORPLAN).odb $(FLOORPLAN).def
	$(call run_stage,floorplan_plan,$(PYTHON) $(FLOORPLAN_PLANNER) --netlist $(NETLIST) --tcl $(PLAN))
	$(call run_stage,floorplan,STAGE_OUT=$(FLOORPLAN) $(PNR) flow/common/floorplan.tcl)

# Scan flop swap, ahead of the power grid
$(STAMPS)/scan.sha: FORCE | $(FLOORPLAN).odb
	@$(PYTHON) scripts/stamp.py $@ --files $(FLOORPLAN).def $(SDC_FILES) flow/common/scan_swap.tcl $(LAYOUT_SCRIPTS) \
	  --values "$(TOOL_VERSIONS)" $(LAYOUT_SETTINGS) $(KIT_SETTINGS)

$(SCAN).odb: $(STAMPS)/scan.sha
	rm -f $(SCAN).odb $(SCAN).def
	$(call run_stage,scan,STAGE_IN=$(FLOORPLAN).odb STAGE_OUT=$(SCAN) $(PNR) flow/common/scan_swap.tcl)

# Power grid
$(STAMPS)/pdn.sha: FORCE | $(SCAN).odb
	@$(PYTHON) scripts/stamp.py $@ --files $(SCAN).def $(SDC_FILES) flow/common/pdn.tcl flow/$(LEVEL)/pdn.tcl $(LAYOUT_SCRIPTS) \
	  --values "$(TOOL_VERSIONS)" $(LAYOUT_SETTINGS) $(KIT_SETTINGS)

$(PDN).odb: $(STAMPS)/pdn.sha
	rm -f $(PDN).odb $(PDN).def
	$(call run_stage,pdn,STAGE_IN=$(SCAN).odb STAGE_OUT=$(PDN) $(PNR) flow/common/pdn.tcl)

# Placement with scan stitching
$(STAMPS)/place.sha: FORCE | $(PDN).odb
	@$(PYTHON) scripts/stamp.py $@ --files $(PDN).def $(SDC_FILES) flow/common/place.tcl flow/common/port_buffers.tcl flow/common/scan_stitch.tcl flow/common/fanout_tree.tcl \
	  $(wildcard $(LEVEL_DIR)/place.tcl $(LEVEL_DIR)/place_buffers.tcl) $(LAYOUT_SCRIPTS) \
	  --values "$(TOOL_VERSIONS)" $(LAYOUT_SETTINGS) $(KIT_SETTINGS)

$(PLACE).odb: $(STAMPS)/place.sha
	rm -f $(PLACE).odb $(PLACE).def $(PLACE).v
	$(call run_stage,place,STAGE_IN=$(PDN).odb STAGE_OUT=$(PLACE) $(PNR) flow/common/place.tcl)

# Global route after placement, for congestion and wire-based timing
$(STAMPS)/groute.sha: FORCE | $(PLACE).odb
	@$(PYTHON) scripts/stamp.py $@ --files $(PLACE).def $(SDC_FILES) flow/common/groute.tcl $(wildcard $(LEVEL_DIR)/groute.tcl) $(LAYOUT_SCRIPTS) \
	  --values "$(TOOL_VERSIONS)" $(LAYOUT_SETTINGS) $(KIT_SETTINGS)

$(GROUTE).odb: $(STAMPS)/groute.sha
	rm -f $(GROUTE).odb $(GROUTE).guide
	$(call run_stage,groute,STAGE_IN=$(PLACE).odb STAGE_OUT=$(GROUTE) $(PNR) flow/common/groute.tcl)

# Libraries of the corners that repair after placement reads
CORNER_SETTINGS = $(STDCELL_LIB_FAST) $(MACRO_LIBS_FAST)

# Clock tree, then setup and hold repair against it
$(STAMPS)/cts.sha: FORCE | $(PLACE).odb
	@$(PYTHON) scripts/stamp.py $@ --files $(PLACE).def $(SDC_FILES) flow/common/cts.tcl flow/common/clock_report.tcl $(wildcard $(LEVEL_DIR)/cts.tcl $(LEVEL_DIR)/clock_sinks.tcl) $(LAYOUT_SCRIPTS) \
	  --values "$(TOOL_VERSIONS)" $(LAYOUT_SETTINGS) $(KIT_SETTINGS) $(CORNER_SETTINGS)

$(CTS).odb: $(STAMPS)/cts.sha
	rm -f $(CTS).odb $(CTS).def
	$(call run_stage,cts,STAGE_IN=$(PLACE).odb STAGE_OUT=$(CTS) $(PNR) flow/common/cts.tcl)

# Global and detailed route, antenna repair and fill
$(STAMPS)/route.sha: FORCE | $(CTS).odb
	@$(PYTHON) scripts/stamp.py $@ --files $(CTS).def $(SDC_FILES) flow/common/route.tcl $(wildcard $(LEVEL_DIR)/route.tcl) $(LAYOUT_SCRIPTS) \
	  --values "$(TOOL_VERSIONS)" $(LAYOUT_SETTINGS) $(KIT_SETTINGS) $(CORNER_SETTINGS) $(RCX_RULES) $(FILL_CELLS) $(ANTENNA_CELL)

$(ROUTE).odb: $(STAMPS)/route.sha
	rm -f $(ROUTE).odb $(ROUTE).def $(ROUTE).v
	$(call run_stage,route,STAGE_IN=$(CTS).odb STAGE_OUT=$(ROUTE) $(PNR) flow/common/route.tcl)

# Timing ECO on the routed design, which gives the final layout
$(STAMPS)/eco.sha: FORCE | $(ROUTE).odb
	@$(PYTHON) scripts/stamp.py $@ --files $(ROUTE).def $(SDC_FILES) flow/common/eco.tcl flow/common/clock_report.tcl $(LAYOUT_SCRIPTS) \
	  --values "$(TOOL_VERSIONS)" $(LAYOUT_SETTINGS) $(KIT_SETTINGS) $(CORNER_SETTINGS) $(RCX_RULES) $(FILL_CELLS) $(ANTENNA_CELL)

$(FINAL).odb: $(STAMPS)/eco.sha
	rm -f $(FINAL).odb $(FINAL).def $(FINAL).v
	$(call run_stage,eco,STAGE_IN=$(ROUTE).odb STAGE_OUT=$(FINAL) $(PNR) flow/common/eco.tcl)

# GDS of the final layout, with the kit's cell and SRAM layouts
$(FINAL).gds: $(FINAL).odb scripts/gds_merge.py flow/kit.mk
	rm -f $@
	$(call run_stage,gds,$(PYTHON) scripts/gds_merge.py --def $(FINAL).def --lef $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) \
	  --gds $(STDCELL_GDS) $(MACRO_GDS) --tech $(KLAYOUT_TECH) --out $@)

# Hold buffers against the specification's limit of 10% of the cell area
HOLD_BUFFER_LIMIT := 10
hold-buffers: $(FINAL).odb
	$(call run_stage,hold_buffers,$(PYTHON) scripts/hold_buffers.py --def $(FINAL).def --lef $(STDCELL_LEF) $(MACRO_LEFS) \
	  --fill $(FILL_CELLS) --limit $(HOLD_BUFFER_LIMIT) --report $(REPORTS)/hold_buffers.txt)

# Clock insertion and skew across a level and its partitions, on the final layout
clock-flat: $(FINAL).odb
	@test -f $(LEVEL_DIR)/clock_flat.tcl || { echo "clock-flat: $(LEVEL) holds no partition"; exit 1; }
	$(call run_stage,clock_flat,STAGE_IN=$(FINAL).odb VIEW_SPEF=$(FINAL).spef $(PNR) $(LEVEL_DIR)/clock_flat.tcl)

# Floorplan targets on the final layout, utilization by the cells that it holds
check-final: $(FINAL).odb
	$(call run_stage,check_final,$(PYTHON) $(FLOORPLAN_CHECK) --def $(FINAL).def --stage final)

# Whole sign-off run of one level's final layout, which passes only on SIGNOFF PASS
SIGNOFF_RUN ?= $(BUILD_ROOT)/signoff/$(RUN_LEVEL)
level-signoff: $(FINAL).gds hold-buffers check-final
	@test -f signoff/$(RUN_LEVEL).toml || { echo "level-signoff: signoff/$(RUN_LEVEL).toml is missing"; exit 1; }
	$(call run_stage,signoff,signoff run signoff/$(RUN_LEVEL).toml -D build=$(OUT) $(if $(PARTITION_VIEWS),-D partition=$(PARTITION_VIEWS)) \
	  -j $(THREADS) --out $(SIGNOFF_RUN))
	@grep -q '^SIGNOFF PASS' $(LOGS)/signoff.log || { echo "level-signoff: $(RUN_LEVEL) is not signed off: $$(grep '^SIGNOFF' $(LOGS)/signoff.log)"; exit 1; }

# Every level from a clean checkout to GDS, its sign-off run and the project's own checks, with a summary
# Each level's make starts from the caller's environment, without this one's exports, since a level's
# settings would otherwise pass to the next level through the environment.
signoff:
	mkdir -p $(BUILD_ROOT)/signoff
	echo $(foreach name,$(.VARIABLES),$(if $(filter file override,$(origin $(name))),'$(name)')) > $(BUILD_ROOT)/signoff/make_variables.txt
	$(PYTHON) scripts/signoff_all.py --build $(BUILD_ROOT) --threads $(THREADS) --summary $(BUILD_ROOT)/signoff/summary.txt \
	  --unset $(BUILD_ROOT)/signoff/make_variables.txt --run "$(RUN_ID)"

# Four-state simulation of reset from an unknown and from random start states, on the RTL
reset-x:
	$(call run_stage,reset_x,tests/reset_x/run.sh $(if $(RTL_SOURCE),--rtl $(SOURCE)/rtl) --build $(OUT)/reset_x)

# Top testbench runs that look inside the design: activity against the plan, and the drop counters preset
inside-checks:
	$(call run_stage,inside_checks,BUILD=$(abspath $(OUT))/tb_inside $(if $(RTL_SOURCE),$(SOURCE)/)tb/inside_checks.sh)

# Pictures of the placed design and of its congestion at global route
IMAGES ?= doc/images
RUN_ID ?=
pictures: $(GROUTE).odb
	$(call run_stage,picture_place,$(PYTHON) scripts/layout_picture.py placement --def $(PLACE).def \
	  --lef $(STDCELL_LEF) $(MACRO_LEFS) --out $(IMAGES)/$(LEVEL)_place.png --run "$(RUN_ID)")
	$(call run_stage,picture_congestion,$(PYTHON) scripts/layout_picture.py congestion --def $(PLACE).def \
	  --gcells $(REPORTS)/groute_gcells.csv --table $(REPORTS)/groute_congestion.txt \
	  --lef $(STDCELL_LEF) $(MACRO_LEFS) --out $(IMAGES)/$(LEVEL)_congestion.png --run "$(RUN_ID)")

# Picture of the final GDS, every level of the hierarchy drawn
picture-final: $(FINAL).gds
	$(call run_stage,picture_final,$(PYTHON) scripts/gds_picture.py --gds $(FINAL).gds \
	  --layers $(PLATFORM_DIR)/sg13g2.lyp --out $(IMAGES)/$(LEVEL)_final.png)

# Equivalence of the placed netlist with the RTL in the functional mode (scan enable held at 0)
equivalence: $(PLACE).odb
	$(call run_stage,equivalence,$(EQUIV) --top $(TOP) --netlist $(PLACE).v --work $(OUT)/equivalence \
	  --rtl $(RTL_FILES) --include $(RTL_INCLUDES) --define $(RTL_DEFINES) \
	  --libs $(STDCELL_LIB_SLOW) $(MACRO_LIBS_SLOW) --stages $(OUT)/synth/stages \
	  --clock $(CLOCK_PORT) --constant $(SCAN_ENABLE)=0 --remove-port $(SCAN_OUT) \
	  --budget $(EQUIV_BUDGET) --threads $(THREADS))

# Equivalence must find a netlist with one gate changed
equivalence-selftest: $(PLACE).odb
	$(call run_stage,equivalence_selftest,$(EQUIV) --top $(TOP) --netlist $(PLACE).v --work $(OUT)/equivalence_selftest \
	  --rtl $(RTL_FILES) --include $(RTL_INCLUDES) --define $(RTL_DEFINES) \
	  --libs $(STDCELL_LIB_SLOW) $(MACRO_LIBS_SLOW) --stages $(OUT)/synth/stages \
	  --clock $(CLOCK_PORT) --constant $(SCAN_ENABLE)=0 --remove-port $(SCAN_OUT) \
	  --budget $(EQUIV_BUDGET) --threads $(THREADS) --damage sg13g2_nand2_1:sg13g2_nor2_1)

# Abstract for the top's floorplan
$(STAMPS)/abstract.sha: FORCE | $(PLACE).odb
	@$(PYTHON) scripts/stamp.py $@ --files $(PLACE).def flow/common/abstract.tcl $(LAYOUT_SCRIPTS) \
	  --values "$(TOOL_VERSIONS)" $(KIT_SETTINGS)

$(ABSTRACT).lef: $(STAMPS)/abstract.sha
	rm -f $@
	$(call run_stage,abstract,STAGE_IN=$(PLACE).odb STAGE_OUT=$(ABSTRACT) $(PNR) flow/common/abstract.tcl)

# Views of the final partition for the top: its abstract and one timing view per corner, each in a session of its own
# Each corner's view is timed on that corner's extraction from the level's sign-off run: max RC at the slow corner,
# min RC at the fast one. VIEW_PARASITICS=flow takes the flow's nominal extraction at every corner instead, for
# CI, which runs no sign-off of the layout.
VIEWS := $(OUT)/views
VIEW_CORNERS := slow typ fast
VIEW_PARASITICS ?= signoff
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
view_spef = $(if $(filter flow,$(VIEW_PARASITICS)),$(FINAL).spef,$(SIGNOFF_RUN)/parasitics/$(SIGNOFF_CORNER_$(1)).spef)
views: $(VIEWS)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(LEVEL)_$(corner).lib)

$(VIEWS)/$(LEVEL).lef: $(FINAL).odb flow/common/abstract.tcl
	mkdir -p $(VIEWS)
	rm -f $@
	$(call run_stage,view_abstract,STAGE_IN=$(FINAL).odb STAGE_OUT=$(VIEWS)/$(LEVEL) $(PNR) flow/common/abstract.tcl)

# Check that the sign-off run's layout is the final one before taking its extraction
define view_rule
$$(STAMPS)/view_$(1).sha: FORCE | $$(FINAL).odb
	@test -f $$(call view_spef,$(1)) || { echo "views: $$(call view_spef,$(1)) is missing; run make level-signoff LEVEL=$$(LEVEL) first"; exit 1; }
	@test "$$(VIEW_PARASITICS)" = flow || $$(PYTHON) scripts/same_layout.py --final $$(FINAL).def --signoff $$(SIGNOFF_RUN)/layout/final.def || \
	  { echo "views: $$(SIGNOFF_RUN) signed off another layout than $$(FINAL).def"; exit 1; }
	@$$(PYTHON) scripts/stamp.py $$@ --files $$(FINAL).def $$(call view_spef,$(1)) $$(SDC_FILES) flow/common/timing_view.tcl $$(PNR_VIEW_HOOKS) \
	  $$(LAYOUT_SCRIPTS) --values "$$(TOOL_VERSIONS)" $$(VIEW_PARASITICS)

$$(VIEWS)/$$(LEVEL)_$(1).lib: $$(STAMPS)/view_$(1).sha
	mkdir -p $$(VIEWS)
	rm -f $$@
	$$(call run_stage,view_$(1),STAGE_IN=$$(FINAL).odb VIEW_SPEF=$$(call view_spef,$(1)) CORNER=$(1) VIEW=$$@ \
	  $$(PNR) flow/common/timing_view.tcl)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(corner))))

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACE).odb
	$(call run_stage,check_floorplan,$(PYTHON) $(FLOORPLAN_CHECK) --def $(PLACE).def --stage placed)

# CI: placed design checks, the constraints read clean, the floorplan targets
ci: $(PLACE).odb
	$(call run_stage,ci_checks,STAGE_IN=$(PLACE).odb $(PNR) flow/common/ci_checks.tcl)
	$(PYTHON) scripts/check_constraints_log.py $(LOGS)/ci_checks.log
	$(call run_stage,check_floorplan,$(PYTHON) $(FLOORPLAN_CHECK) --def $(PLACE).def --stage placed)
	@echo "ci: $(LEVEL) placed design for the early sign-off run: $(PLACE).def"

# The checks above, each fed damaged copies of the placed design, must fail
check-selftest: $(PLACE).odb
	$(call run_stage,check_selftest_floorplan,$(PYTHON) $(FLOORPLAN_SELFTEST) --def $(PLACE).def --out $(OUT)/selftest)
	$(call run_stage,check_selftest_ci,$(PYTHON) scripts/ci_selftest.py --pnr "$(PNR)" --odb $(PLACE).odb --sdc $(SDC) --out $(OUT)/selftest)

# The final layout's checks must fail on damaged copies of the routed DEF too
check-selftest-final: $(FINAL).odb
	$(call run_stage,check_selftest_final,$(PYTHON) $(FLOORPLAN_SELFTEST) --def $(FINAL).def --stage final --out $(OUT)/selftest_final)

# Early sign-off on the placed DEF
early: ci
	@test -f signoff/$(LEVEL).toml || { echo "early: signoff/$(LEVEL).toml is missing"; exit 1; }
	$(call run_stage,early,signoff run signoff/$(LEVEL).toml --early $(PLACE).def --out $(BUILD_ROOT)/signoff/$(LEVEL).early -j $(THREADS))

# CI: the flow through placement, its checks, equivalence and the early sign-off run, timed as a whole
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory ci equivalence early; \
	echo "ci-flow: $(LEVEL) passed in $$(( $$(date +%s) - start )) s at $(THREADS) threads" | tee $(REPORTS)/ci_flow_runtime.txt

clean-level:
	rm -rf $(OUT)

# Checks and views of the final layouts, each in a make include of its own
-include flow/flat.mk flow/netlist_checks.mk flow/handoff.mk flow/boundary.mk flow/cells.mk flow/exceptions.mk flow/power.mk
