# Hand-off views of the final layout

HANDOFF ?= $(OUT)/handoff
HANDOFF_WORK ?= $(OUT)/handoff_work
HANDOFF_STAMPS := $(HANDOFF_WORK)/stamps
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift capture

# Sign-off extraction of the final layout, one SPEF a corner
# Timing views, clock arrivals and checks are all made on the extraction that sign-off times each
# corner with (maximum RC at the slow corner, minimum at the fast one), not on the flow's nominal SPEF.
SIGNOFF_RUN ?= $(BUILD_ROOT)/signoff/$(RUN_LEVEL)
HANDOFF_EXTRACTION_slow := slow_1p08V_125C
HANDOFF_EXTRACTION_typ := typ_1p20V_25C
HANDOFF_EXTRACTION_fast := fast_1p32V_m40C
handoff_spef = $(SIGNOFF_RUN)/parasitics/$(HANDOFF_EXTRACTION_$(1)).spef
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(corner)))

# A level with hand-off constraints of its own hands them off with its measured clock arrival and their
# check report. Any other level hands off its committed SDC.
HANDOFF_BODY := $(wildcard constraints/$(LEVEL)_handoff.sdc)
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(LEVEL),.gds .lef .v .sdc \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(if $(HANDOFF_BODY),_clock_io.csv _sdc_check.txt))
HANDOFF_READBACK := $(HANDOFF)/$(LEVEL)_readback.txt

# Each corner's Liberty files
handoff_upper = $(subst slow,SLOW,$(subst typ,TYP,$(subst fast,FAST,$(1))))
handoff_libs = $(STDCELL_LIB_$(call handoff_upper,$(1))) $(MACRO_LIBS_$(call handoff_upper,$(1)))

# The final layout's DEF, hashed once for the stamps below
HANDOFF_LAYOUT := $(HANDOFF_STAMPS)/layout.sha

# The final layout's run, named in the manifest by the ECO stage's stamp
HANDOFF_RUN_STAMP = $(dir $(FINAL))stamps/eco.sha

.PHONY: handoff handoff-check handoff-selftest handoff-readback handoff-readback-selftest
handoff: $(HANDOFF)/manifest.csv

$(HANDOFF_LAYOUT): FORCE | $(FINAL).gds
	@$(PYTHON) scripts/stamp.py $@ --files $(FINAL).def

# A missing extraction stops the hand-off, since the nominal SPEF would give other views. So does a
# sign-off run of another layout, whose extraction would describe other wires. Sign-off writes the DEF
# again, with the members of each group in an order of its own.
HANDOFF_SIGNOFF_LAYOUT := $(HANDOFF_STAMPS)/signoff_layout.sha
$(HANDOFF_STAMPS)/signoff_layout_inputs.sha: FORCE | $(HANDOFF_LAYOUT)
	@for file in $(HANDOFF_SPEFS) $(SIGNOFF_RUN)/layout/final.def; do test -f $$file || { \
	  echo "handoff: $$file is missing. Run the sign-off of $(LEVEL) on this layout, or set SIGNOFF_RUN to its folder."; \
	  exit 1; }; done
	@$(PYTHON) scripts/stamp.py $@ --files $(SIGNOFF_RUN)/layout/final.def $(FINAL).def scripts/same_layout.py

$(HANDOFF_SIGNOFF_LAYOUT): $(HANDOFF_STAMPS)/signoff_layout_inputs.sha
	@$(PYTHON) scripts/same_layout.py --final $(FINAL).def --signoff $(SIGNOFF_RUN)/layout/final.def || { \
	  echo "handoff: run the sign-off of $(LEVEL) on this layout, or set SIGNOFF_RUN to its folder."; exit 1; }
	@$(PYTHON) scripts/stamp.py $@ --files $< $(HANDOFF_SPEFS)

# GDS and netlist, copied when their content changes
define handoff_copy
$(HANDOFF_STAMPS)/copy_$(1).sha: FORCE | $(FINAL).gds
	@$(PYTHON) scripts/stamp.py $$@ --files $(FINAL).$(1)

$(HANDOFF)/$(LEVEL).$(1): $(HANDOFF_STAMPS)/copy_$(1).sha
	mkdir -p $(HANDOFF)
	cp $(FINAL).$(1) $$@
endef
$(foreach suffix,gds v,$(eval $(call handoff_copy,$(suffix))))

# Abstract of the final layout
$(HANDOFF_STAMPS)/lef.sha: FORCE | $(HANDOFF_LAYOUT)
	@$(PYTHON) scripts/stamp.py $@ --files $(HANDOFF_LAYOUT) $(SDC_FILES) flow/common/abstract.tcl $(LAYOUT_SCRIPTS) \
	  --values "$(TOOL_VERSIONS)" $(KIT_SETTINGS)

$(HANDOFF)/$(LEVEL).lef: $(HANDOFF_STAMPS)/lef.sha
	mkdir -p $(HANDOFF)
	rm -f $@
	$(call run_stage,handoff_lef,STAGE_IN=$(FINAL).odb STAGE_OUT=$(HANDOFF)/$(LEVEL) $(PNR) flow/common/abstract.tcl)

# Each corner's extraction, copied when its content changes
define handoff_extraction
$(HANDOFF_STAMPS)/copy_spef_$(1).sha: FORCE | $(HANDOFF_SIGNOFF_LAYOUT)
	@$(PYTHON) scripts/stamp.py $$@ --files $(call handoff_spef,$(1))

$(HANDOFF)/$(LEVEL)_$(1).spef: $(HANDOFF_STAMPS)/copy_spef_$(1).sha
	mkdir -p $(HANDOFF)
	cp $(call handoff_spef,$(1)) $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_extraction,$(corner))))

ifneq ($(HANDOFF_BODY),)
# Mean clock arrival at the registers, one session a corner on that corner's extraction. The record of
# the registers behind the ports leaves out the clock, reset and test control ports.
HANDOFF_ARRIVAL_SKIP := $(CLOCK_PORT) $(RESET_PORT) $(SCAN_ENABLE) test_mode

define handoff_arrival
$(HANDOFF_STAMPS)/arrival_$(1).sha: FORCE | $(HANDOFF_LAYOUT) $(HANDOFF_SIGNOFF_LAYOUT)
	@$(PYTHON) scripts/stamp.py $$@ --files $(HANDOFF_LAYOUT) $(call handoff_spef,$(1)) $(SDC_FILES) flow/common/handoff_arrival.tcl \
	  $(LAYOUT_SCRIPTS) $(call handoff_libs,$(1)) --values "$(TOOL_VERSIONS)" "$(HANDOFF_ARRIVAL_SKIP)"

$(HANDOFF_WORK)/arrival_$(1).csv: $(HANDOFF_STAMPS)/arrival_$(1).sha
	rm -f $$@
	$$(call run_stage,handoff_arrival_$(1),LAYOUT_DEF=$(FINAL).def LAYOUT_SPEF=$(call handoff_spef,$(1)) CORNER=$(1) \
	  ARRIVAL_SKIP="$(HANDOFF_ARRIVAL_SKIP)" ARRIVAL_OUT=$$@ $(PNR) flow/common/handoff_arrival.tcl)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_arrival,$(corner))))

# Hand-off constraints with those arrivals. The body sources the committed constraints, which the
# generator copies in, so every constraint file is hashed.
HANDOFF_ARRIVALS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arrival_$(corner).csv)
$(HANDOFF_STAMPS)/sdc.sha: FORCE | $(HANDOFF_ARRIVALS)
	@$(PYTHON) scripts/stamp.py $@ --files $(HANDOFF_BODY) $(SDC_FILES) $(wildcard constraints/*.sdc) scripts/handoff_sdc.py \
	  $(HANDOFF_ARRIVALS) --values $(FINAL) $(SIGNOFF_RUN)

$(HANDOFF)/$(LEVEL).sdc: $(HANDOFF_STAMPS)/sdc.sha
	mkdir -p $(HANDOFF)
	$(call run_stage,handoff_sdc,$(PYTHON) scripts/handoff_sdc.py --body $(HANDOFF_BODY) --arrivals $(HANDOFF_ARRIVALS) \
	  --layout "$(FINAL).def with $(SIGNOFF_RUN)/parasitics" --sdc $@ --table $(HANDOFF)/$(LEVEL)_clock_io.csv)

$(HANDOFF)/$(LEVEL)_clock_io.csv: $(HANDOFF)/$(LEVEL).sdc
	@test -f $@ || { echo "handoff: $@ is missing; remove $< and run make handoff again"; exit 1; }

# The hand-off constraints must read clean on the final layout and give the committed constraints' port
# slacks in every mode and corner, each corner on its own extraction
HANDOFF_CHECK_INPUTS = $(HANDOFF)/$(LEVEL).sdc $(SDC_FILES) $(foreach mode,$(HANDOFF_MODES),constraints/$(LEVEL)_$(mode).sdc) \
  $(HANDOFF_LAYOUT) $(HANDOFF_SPEFS) scripts/check_handoff_sdc.py scripts/check_constraints_log.py \
  flow/common/handoff_check.tcl $(LAYOUT_SCRIPTS) $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs,$(corner)))
HANDOFF_CHECK_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(call handoff_spef,$(corner)))

$(HANDOFF_STAMPS)/check.sha: FORCE | $(HANDOFF)/$(LEVEL).sdc $(HANDOFF_LAYOUT) $(HANDOFF_SIGNOFF_LAYOUT)
	@$(PYTHON) scripts/stamp.py $@ --files $(HANDOFF_CHECK_INPUTS) --values "$(TOOL_VERSIONS)"

$(HANDOFF)/$(LEVEL)_sdc_check.txt: $(HANDOFF_STAMPS)/check.sha
	rm -rf $(HANDOFF_WORK)/check $@
	$(call run_stage,handoff_check,LAYOUT_DEF=$(FINAL).def $(PYTHON) scripts/check_handoff_sdc.py --pnr "$(PNR)" \
	  --sdc $(HANDOFF)/$(LEVEL).sdc --committed constraints/$(LEVEL) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
	  --spef $(HANDOFF_CHECK_SPEFS) --out $(HANDOFF_WORK)/check --report $(REPORTS)/handoff_sdc_check.txt)
	cp $(REPORTS)/handoff_sdc_check.txt $@

handoff-check: $(HANDOFF)/$(LEVEL)_sdc_check.txt

# The check, fed damaged copies of the hand-off constraints, must fail on each
handoff-selftest: $(HANDOFF)/$(LEVEL)_sdc_check.txt
	rm -rf $(HANDOFF_WORK)/selftest
	$(call run_stage,handoff_selftest,LAYOUT_DEF=$(FINAL).def $(PYTHON) scripts/handoff_selftest.py --pnr "$(PNR)" \
	  --sdc $(HANDOFF)/$(LEVEL).sdc --committed constraints/$(LEVEL) --committed-out $(HANDOFF_WORK)/check \
	  --spef slow=$(call handoff_spef,slow) --out $(HANDOFF_WORK)/selftest)
else
$(HANDOFF_STAMPS)/sdc.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ --files $(SDC_FILES)

$(HANDOFF)/$(LEVEL).sdc: $(HANDOFF_STAMPS)/sdc.sha
	mkdir -p $(HANDOFF)
	cp $(SDC) $@

handoff-check handoff-selftest:
	@echo "$@: $(LEVEL) hands off its committed SDC and has no hand-off constraints to check"; exit 1
endif

# Timing views, one session a corner on that corner's extraction, from the hand-off SDC, whose drivers
# timing_view.tcl leaves out
define handoff_lib
$(HANDOFF_STAMPS)/lib_$(1).sha: FORCE | $(HANDOFF_LAYOUT) $(HANDOFF)/$(LEVEL).sdc $(HANDOFF_SIGNOFF_LAYOUT)
	@$(PYTHON) scripts/stamp.py $$@ --files $(HANDOFF_LAYOUT) $(call handoff_spef,$(1)) $(HANDOFF)/$(LEVEL).sdc \
	  flow/common/timing_view.tcl $(PNR_VIEW_HOOKS) $(LAYOUT_SCRIPTS) $(call handoff_libs,$(1)) --values "$(TOOL_VERSIONS)" $(LEVEL)

$(HANDOFF)/$(LEVEL)_$(1).lib: $(HANDOFF_STAMPS)/lib_$(1).sha
	mkdir -p $(HANDOFF)
	rm -f $$@
	$$(call run_stage,handoff_lib_$(1),STAGE_IN=$(FINAL).odb VIEW_SPEF=$(call handoff_spef,$(1)) CORNER=$(1) \
	  SDC=$(HANDOFF)/$(LEVEL).sdc VIEW=$$@ $(PNR) flow/common/timing_view.tcl)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_lib,$(corner))))

# Every view read back once: the abstract in the layout tool, the netlist, extraction, constraints and
# timing views in the timer, and the GDS in KLayout, whose Python is PYTHON_EXE
HANDOFF_READBACK_INPUTS = $(HANDOFF_VIEWS) $(FINAL).def scripts/handoff_readback.py scripts/handoff_readback_gds.py \
  flow/common/handoff_readback_lef.tcl flow/common/handoff_readback_timing.tcl $(LAYOUT_SCRIPTS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs,$(corner)))
HANDOFF_READBACK_ARGS = --pnr "$(PNR)" --layout-python "$(PYTHON_EXE)" --level $(LEVEL) --folder $(HANDOFF) --def $(FINAL).def

$(HANDOFF_STAMPS)/readback.sha: FORCE | $(HANDOFF_VIEWS)
	@$(PYTHON) scripts/stamp.py $@ --files $(HANDOFF_READBACK_INPUTS) --values "$(TOOL_VERSIONS)" "$(PYTHON_EXE)"

# The report is kept when the reading finished with findings (exit 3), so that the manifest lists it;
# handoff-readback then fails on its verdict. Any other failure stops here.
$(HANDOFF_READBACK): $(HANDOFF_STAMPS)/readback.sha
	@test -n "$(PYTHON_EXE)" || { echo "handoff-readback: PYTHON_EXE, a Python with the klayout module, is not set"; exit 1; }
	rm -rf $(HANDOFF_WORK)/readback $@ $(REPORTS)/handoff_readback.txt
	$(call run_stage,handoff_readback,{ $(PYTHON) scripts/handoff_readback.py $(HANDOFF_READBACK_ARGS) \
	  --corners $(HANDOFF_CORNERS) --work $(HANDOFF_WORK)/readback --report $(REPORTS)/handoff_readback.txt || test $$? -eq 3; })
	cp $(REPORTS)/handoff_readback.txt $@

handoff-readback: $(HANDOFF_READBACK)
	@tail -n 1 $< | grep -q '^handoff_readback: PASS' || { echo "handoff-readback: $(LEVEL): $$(tail -n 1 $<)"; exit 1; }

# Each reading, fed a damaged copy of its view, must fail
handoff-readback-selftest: $(HANDOFF_READBACK)
	rm -rf $(HANDOFF_WORK)/readback_selftest
	$(call run_stage,handoff_readback_selftest,$(PYTHON) scripts/handoff_readback_selftest.py $(HANDOFF_READBACK_ARGS) \
	  --out $(HANDOFF_WORK)/readback_selftest)

# Manifest of the hand-off folder
handoff_extraction_note = $(call handoff_spef,$(1)), the sign-off extraction of $(FINAL).def at the $(1) corner

$(HANDOFF)/manifest.csv: $(HANDOFF_VIEWS) $(HANDOFF_READBACK) scripts/handoff_manifest.py
	$(call run_stage,handoff_manifest,$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF) --out $@ \
	  --run-stamp $(HANDOFF_RUN_STAMP) --layout $(FINAL) \
	  --file $(LEVEL).gds "$(FINAL).gds" \
	  --file $(LEVEL).lef "abstract of $(FINAL).odb (flow/common/abstract.tcl)" \
	  $(foreach corner,$(HANDOFF_CORNERS),--file $(LEVEL)_$(corner).lib \
	    "timing view of $(FINAL).odb on $(LEVEL)_$(corner).spef at the $(corner) corner (flow/common/timing_view.tcl)") \
	  --file $(LEVEL).v "$(FINAL).v" \
	  $(foreach corner,$(HANDOFF_CORNERS),--file $(LEVEL)_$(corner).spef "$(call handoff_extraction_note,$(corner))") \
	  $(if $(HANDOFF_BODY),\
	    --file $(LEVEL).sdc "$(HANDOFF_BODY) with the clock arrival of $(LEVEL)_clock_io.csv (scripts/handoff_sdc.py)" \
	    --file $(LEVEL)_clock_io.csv "clock arrival on $(FINAL).def and each corner's SPEF (flow/common/handoff_arrival.tcl)" \
	    --file $(LEVEL)_sdc_check.txt "check of $(LEVEL).sdc against $(SDC) and its modes (scripts/check_handoff_sdc.py)",\
	    --file $(LEVEL).sdc "$(SDC)") \
	  --file $(LEVEL)_readback.txt "what reading every view above back gave (scripts/handoff_readback.py)")
