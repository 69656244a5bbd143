# Functional ECO on the level's routed layout
# Release 1.6's stage, the lobe mute on release 1.5's routed top (make ECO=1 at commit d713362). The Makefile no
# longer includes it, since release 1.7 lays the top out again from the patched sources.

# Release 1.5's final DEFs, the ECO's start, by the leading digits of their SHA-256
ECO_START_DEFS := beam_partition:31707ad370d2 rossano_bf:4d93282c7f6c
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_EDITS := $(OUT)/eco/edits.tsv
ECO_CHAINS := $(shell seq $(SCAN_FIRST_CHAIN) $$(( $(SCAN_FIRST_CHAIN) + $(SCAN_CHAINS) - 1 )))

.PHONY: eco-source frozen-start frozen-start-selftest picture-eco

# Patched copy of the sources, written afresh each time; the stages hash its files, not their dates
eco-source:
	$(PYTHON) scripts/eco_source.py --out $(ECO_SOURCE) --patches $(ECO_PATCHES) --cases eco/cases

# The start must be release 1.5's layout, byte for byte
frozen-start:
	$(call run_stage,frozen_start,$(PYTHON) scripts/frozen_start.py --build $(BUILD_ROOT) --expect $(ECO_START_DEFS))

frozen-start-selftest:
	$(call run_stage,frozen_start_selftest,$(PYTHON) scripts/frozen_start.py --build $(BUILD_ROOT) \
	  --expect $(ECO_START_DEFS) --selftest $(OUT)/frozen_start_selftest)

# The patch from the start's netlist and the patched synthesis, then the layout commands that apply it
$(STAMPS)/eco.sha: FORCE | $(NETLIST)
	@$(PYTHON) scripts/stamp.py $@ --files $(BASE_OUT)/final.def $(NETLIST) scripts/eco_patch.py scripts/def_reader.py \
	  $(LEVEL_DIR)/eco_function.tcl flow/common/clock_report.tcl $(SDC_FILES) $(LAYOUT_SCRIPTS) \
	  --values "$(TOOL_VERSIONS)" $(LAYOUT_SETTINGS) $(KIT_SETTINGS) $(CORNER_SETTINGS) $(RCX_RULES) $(FILL_CELLS) $(ANTENNA_CELL)

$(FINAL).odb: $(STAMPS)/eco.sha
	rm -f $(FINAL).odb $(FINAL).def $(FINAL).v
	mkdir -p $(dir $(ECO_EDITS))
	$(call run_stage,eco_patch,$(PYTHON) scripts/eco_patch.py --def $(BASE_OUT)/final.def --netlist $(NETLIST) \
	  --liberty $(STDCELL_LIB_SLOW) $(MACRO_LIBS_SLOW) --constant $(SCAN_ENABLE)=0 test_mode=0 --scan-flop $(SCAN_FLOPS) \
	  --scan-in $(SCAN_IN) --scan-chains $(ECO_CHAINS) \
	  --ignore-pins '$(SCAN_IN)*' $(SCAN_ENABLE) test_mode $(CLOCK_PORT) A_CLK '$(SCAN_OUT)*' \
	  --selftest --edits $(ECO_EDITS) --report $(REPORTS)/eco_patch.txt)
	$(call run_stage,eco,STAGE_IN=$(BASE_OUT)/final.odb STAGE_OUT=$(FINAL) ECO_EDITS=$(ECO_EDITS) \
	  $(PNR) $(LEVEL_DIR)/eco_function.tcl)

# Picture of the patch: the cells that it added, among the start's cells around them
picture-eco: $(FINAL).odb
	$(call run_stage,picture_eco,$(PYTHON) scripts/layout_picture.py eco --def $(FINAL).def --start $(BASE_OUT)/final.def \
	  --lef $(STDCELL_LEF) $(MACRO_LEFS) --out $(IMAGES)/$(RUN_LEVEL)_patch.png --width 1000 --run "$(RUN_ID)")
