# Flat timing across the top and its partitions

# One session for each corner and mode, since one corner at a time keeps clock latencies apart
FLAT := $(OUT)/flat
FLAT_CORNERS := slow typ fast
FLAT_MODES := func shift capture
PARTITION_BUILD ?= $(BUILD_ROOT)/beam_partition
PARTITION_MACROS := $(shell sed -n 's/^export MACROS := //p' flow/beam_partition/config.mk)
PARTITION_INSTANCES = $(foreach place,$(PARTITION_PLACES),$(firstword $(subst :, ,$(place))))
flat_libs = $(STDCELL_LIB_$(1)) $(foreach m,$(MACROS) $(PARTITION_MACROS),\
  $(firstword $(wildcard $(KIT_SRAM)/lib/$(m)_$(2).lib $(PLATFORM_DIR)/lib/$(m)_$(2).lib)))
FLAT_LIBS_slow = $(call flat_libs,SLOW,slow_1p08V_125C)
FLAT_LIBS_typ = $(call flat_libs,TYP,typ_1p20V_25C)
FLAT_LIBS_fast = $(call flat_libs,FAST,fast_1p32V_m55C)
FLAT_RUNS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode)))
FLAT_INPUTS = $(FINAL).v $(FINAL).spef $(PARTITION_BUILD)/final.v $(PARTITION_BUILD)/final.spef \
  $(LEVEL_DIR)/flat_timing.tcl constraints/$(LEVEL).sdc

.PHONY: flat-timing flat-timing-selftest
flat-timing: $(FLAT)/summary.txt

$(FLAT)/summary.txt: $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run).rpt) scripts/flat_report.py
	$(call run_stage,flat_summary,$(PYTHON) scripts/flat_report.py --folder $(FLAT) --corners $(FLAT_CORNERS) \
	  --modes $(FLAT_MODES) --partitions $(PARTITION_INSTANCES) --summary $@)

$(FLAT)/%.rpt: $(FLAT_INPUTS)
	@test -f $(LEVEL_DIR)/flat_timing.tcl || { echo "flat timing: $(LEVEL) holds no partition"; exit 1; }
	mkdir -p $(FLAT)
	rm -f $@
	$(call run_stage,flat_$*,CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) \
	  MODE_SDC=constraints/$(LEVEL)_$(word 2,$(subst _, ,$*)).sdc \
	  FLAT_LIBS="$(FLAT_LIBS_$(word 1,$(subst _, ,$*)))" TOP_NETLIST=$(FINAL).v TOP_SPEF=$(FINAL).spef \
	  PARTITION_NETLIST=$(PARTITION_BUILD)/final.v PARTITION_SPEF=$(PARTITION_BUILD)/final.spef \
	  PARTITION_INSTANCES="$(PARTITION_INSTANCES)" FLAT_REPORT=$@.part FLAT_SINKS=$(FLAT)/$*_sinks.csv \
	  $(PNR) $(LEVEL_DIR)/flat_timing.tcl)
	mv $@.part $@

# The summary must fail on damaged copies of the reports
flat-timing-selftest: $(FLAT)/summary.txt
	$(call run_stage,flat_selftest,$(PYTHON) scripts/flat_report.py --folder $(FLAT) --corners $(FLAT_CORNERS) \
	  --modes $(FLAT_MODES) --partitions $(PARTITION_INSTANCES) --selftest $(FLAT)/selftest)

# Bus bits against routing tracks, and the top's buffers on each bus, on the final layout
.PHONY: bus-tracks bus-tracks-selftest
bus-tracks: $(FINAL).odb
	$(call run_stage,bus_tracks,$(PYTHON) scripts/bus_tracks.py --def $(FINAL).def \
	  --lef $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) --run "$(RUN_ID)" --out $(REPORTS)/bus_tracks.rst)
	$(call run_stage,bus_buffers,$(PYTHON) scripts/top_bus_buffers.py --def $(FINAL).def)

bus-tracks-selftest: $(FINAL).odb
	$(call run_stage,bus_tracks_selftest,$(PYTHON) scripts/bus_tracks_selftest.py --def $(FINAL).def \
	  --lef $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) --out $(OUT)/selftest_tracks)
