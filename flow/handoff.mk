# Hand-off views of the final layout

HANDOFF ?= $(OUT)/handoff
HANDOFF_WORK ?= $(OUT)/handoff_work
HANDOFF_STAMPS := $(HANDOFF_WORK)/stamps
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift capture

# A level with hand-off constraints of its own hands them off with its measured clock arrival and their
# check report. Any other level hands off its committed SDC.
HANDOFF_BODY := $(wildcard constraints/$(LEVEL)_handoff.sdc)
HANDOFF_FILES := $(addprefix $(HANDOFF)/$(LEVEL),.gds .lef .v .spef .sdc $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
  $(if $(HANDOFF_BODY),_clock_io.csv _sdc_check.txt))

# Each corner's Liberty files
handoff_upper = $(subst slow,SLOW,$(subst typ,TYP,$(subst fast,FAST,$(1))))
handoff_libs = $(STDCELL_LIB_$(call handoff_upper,$(1))) $(MACRO_LIBS_$(call handoff_upper,$(1)))

# The final layout's DEF and SPEF, hashed once for the stamps below
HANDOFF_LAYOUT := $(HANDOFF_STAMPS)/layout.sha
HANDOFF_LAYOUT_FILES = LAYOUT_DEF=$(FINAL).def LAYOUT_SPEF=$(FINAL).spef

# The final layout's run, named in the manifest by the ECO stage's stamp
HANDOFF_RUN_STAMP = $(dir $(FINAL))stamps/eco.sha

.PHONY: handoff handoff-check handoff-selftest
handoff: $(HANDOFF)/manifest.csv

# Keep the stamps of the pattern rules, which make would otherwise remove after each run
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STAMPS)/lib_$(corner).sha $(HANDOFF_STAMPS)/arrival_$(corner).sha)

$(HANDOFF_LAYOUT): FORCE | $(FINAL).gds
	@$(PYTHON) scripts/stamp.py $@ --files $(FINAL).def $(FINAL).spef

# GDS, netlist and SPEF, copied when their content changes
define handoff_copy
$(HANDOFF_STAMPS)/copy_$(1).sha: FORCE | $(FINAL).gds
	@$(PYTHON) scripts/stamp.py $$@ --files $(FINAL).$(1)

$(HANDOFF)/$(LEVEL).$(1): $(HANDOFF_STAMPS)/copy_$(1).sha
	mkdir -p $(HANDOFF)
	cp $(FINAL).$(1) $$@
endef
$(foreach suffix,gds v spef,$(eval $(call handoff_copy,$(suffix))))

# Abstract of the final layout
$(HANDOFF_STAMPS)/lef.sha: FORCE | $(HANDOFF_LAYOUT)
	@$(PYTHON) scripts/stamp.py $@ --files $(HANDOFF_LAYOUT) $(SDC) flow/common/abstract.tcl $(LAYOUT_SCRIPTS) \
	  --values "$(TOOL_VERSIONS)" $(KIT_SETTINGS)

$(HANDOFF)/$(LEVEL).lef: $(HANDOFF_STAMPS)/lef.sha
	mkdir -p $(HANDOFF)
	rm -f $@
	$(call run_stage,handoff_lef,STAGE_IN=$(FINAL).odb STAGE_OUT=$(HANDOFF)/$(LEVEL) $(PNR) flow/common/abstract.tcl)

ifneq ($(HANDOFF_BODY),)
# Mean clock arrival at the registers, one session a corner
$(HANDOFF_STAMPS)/arrival_%.sha: FORCE | $(HANDOFF_LAYOUT)
	@$(PYTHON) scripts/stamp.py $@ --files $(HANDOFF_LAYOUT) $(SDC) flow/common/handoff_arrival.tcl $(LAYOUT_SCRIPTS) \
	  $(call handoff_libs,$*) --values "$(TOOL_VERSIONS)"

$(HANDOFF_WORK)/arrival_%.csv: $(HANDOFF_STAMPS)/arrival_%.sha
	rm -f $@
	$(call run_stage,handoff_arrival_$*,$(HANDOFF_LAYOUT_FILES) CORNER=$* ARRIVAL_OUT=$@ $(PNR) flow/common/handoff_arrival.tcl)

# Hand-off constraints with those arrivals
HANDOFF_ARRIVALS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arrival_$(corner).csv)
$(HANDOFF_STAMPS)/sdc.sha: FORCE | $(HANDOFF_ARRIVALS)
	@$(PYTHON) scripts/stamp.py $@ --files $(HANDOFF_BODY) scripts/handoff_sdc.py $(HANDOFF_ARRIVALS) --values $(FINAL)

$(HANDOFF)/$(LEVEL).sdc: $(HANDOFF_STAMPS)/sdc.sha
	mkdir -p $(HANDOFF)
	$(call run_stage,handoff_sdc,$(PYTHON) scripts/handoff_sdc.py --body $(HANDOFF_BODY) --arrivals $(HANDOFF_ARRIVALS) \
	  --layout $(FINAL).def --sdc $@ --table $(HANDOFF)/$(LEVEL)_clock_io.csv)

$(HANDOFF)/$(LEVEL)_clock_io.csv: $(HANDOFF)/$(LEVEL).sdc
	@test -f $@ || { echo "handoff: $@ is missing; remove $< and run make handoff again"; exit 1; }

# The hand-off constraints must read clean on the final layout and give the committed constraints' port
# slacks in every mode and corner
HANDOFF_CHECK_INPUTS = $(HANDOFF)/$(LEVEL).sdc $(SDC) $(foreach mode,$(HANDOFF_MODES),constraints/$(LEVEL)_$(mode).sdc) \
  $(HANDOFF_LAYOUT) scripts/check_handoff_sdc.py scripts/check_constraints_log.py flow/common/handoff_check.tcl \
  $(LAYOUT_SCRIPTS) $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs,$(corner)))

$(HANDOFF_STAMPS)/check.sha: FORCE | $(HANDOFF)/$(LEVEL).sdc $(HANDOFF_LAYOUT)
	@$(PYTHON) scripts/stamp.py $@ --files $(HANDOFF_CHECK_INPUTS) --values "$(TOOL_VERSIONS)"

$(HANDOFF)/$(LEVEL)_sdc_check.txt: $(HANDOFF_STAMPS)/check.sha
	rm -rf $(HANDOFF_WORK)/check $@
	$(call run_stage,handoff_check,$(HANDOFF_LAYOUT_FILES) $(PYTHON) scripts/check_handoff_sdc.py --pnr "$(PNR)" \
	  --sdc $(HANDOFF)/$(LEVEL).sdc --committed constraints/$(LEVEL) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
	  --out $(HANDOFF_WORK)/check --report $(REPORTS)/handoff_sdc_check.txt)
	cp $(REPORTS)/handoff_sdc_check.txt $@

handoff-check: $(HANDOFF)/$(LEVEL)_sdc_check.txt

# The check, fed damaged copies of the hand-off constraints, must fail on each
handoff-selftest: $(HANDOFF)/$(LEVEL)_sdc_check.txt
	rm -rf $(HANDOFF_WORK)/selftest
	$(call run_stage,handoff_selftest,$(HANDOFF_LAYOUT_FILES) $(PYTHON) scripts/handoff_selftest.py --pnr "$(PNR)" \
	  --sdc $(HANDOFF)/$(LEVEL).sdc --committed constraints/$(LEVEL) --committed-out $(HANDOFF_WORK)/check \
	  --out $(HANDOFF_WORK)/selftest)
else
$(HANDOFF_STAMPS)/sdc.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ --files $(SDC)

$(HANDOFF)/$(LEVEL).sdc: $(HANDOFF_STAMPS)/sdc.sha
	mkdir -p $(HANDOFF)
	cp $(SDC) $@

handoff-check handoff-selftest:
	@echo "$@: $(LEVEL) hands off its committed SDC and has no hand-off constraints to check"; exit 1
endif

# Timing views, one session a corner, from the hand-off SDC, whose drivers timing_view.tcl leaves out
$(HANDOFF_STAMPS)/lib_%.sha: FORCE | $(HANDOFF_LAYOUT) $(HANDOFF)/$(LEVEL).sdc
	@$(PYTHON) scripts/stamp.py $@ --files $(HANDOFF_LAYOUT) $(HANDOFF)/$(LEVEL).sdc flow/common/timing_view.tcl \
	  $(LAYOUT_SCRIPTS) $(call handoff_libs,$*) --values "$(TOOL_VERSIONS)" $(LEVEL)

$(HANDOFF)/$(LEVEL)_%.lib: $(HANDOFF_STAMPS)/lib_%.sha
	mkdir -p $(HANDOFF)
	rm -f $@
	$(call run_stage,handoff_lib_$*,STAGE_IN=$(FINAL).odb VIEW_SPEF=$(FINAL).spef CORNER=$* SDC=$(HANDOFF)/$(LEVEL).sdc VIEW=$@ \
	  $(PNR) flow/common/timing_view.tcl)

# Manifest of the hand-off folder
$(HANDOFF)/manifest.csv: $(HANDOFF_FILES) scripts/handoff_manifest.py
	$(call run_stage,handoff_manifest,$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF) --out $@ \
	  --run-stamp $(HANDOFF_RUN_STAMP) --layout $(FINAL) \
	  --file $(LEVEL).gds "$(FINAL).gds" \
	  --file $(LEVEL).lef "abstract of $(FINAL).odb (flow/common/abstract.tcl)" \
	  $(foreach corner,$(HANDOFF_CORNERS),--file $(LEVEL)_$(corner).lib \
	    "timing view of $(FINAL).odb and $(FINAL).spef at the $(corner) corner (flow/common/timing_view.tcl)") \
	  --file $(LEVEL).v "$(FINAL).v" \
	  --file $(LEVEL).spef "$(FINAL).spef" \
	  $(if $(HANDOFF_BODY),\
	    --file $(LEVEL).sdc "$(HANDOFF_BODY) with the clock arrival of $(LEVEL)_clock_io.csv (scripts/handoff_sdc.py)" \
	    --file $(LEVEL)_clock_io.csv "clock arrival on $(FINAL).def and $(FINAL).spef (flow/common/handoff_arrival.tcl)" \
	    --file $(LEVEL)_sdc_check.txt "check of $(LEVEL).sdc against $(SDC) and its modes (scripts/check_handoff_sdc.py)",\
	    --file $(LEVEL).sdc "$(SDC)"))
