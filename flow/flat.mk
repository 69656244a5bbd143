# Flat timing across the top and its partitions

# Each level's netlist and extracted wires come from its own sign-off run, with one SPEF for each corner
SIGNOFF_TOP ?= $(BUILD_ROOT)/signoff/$(RUN_LEVEL)
SIGNOFF_PARTITION ?= $(BUILD_ROOT)/signoff/beam_partition
FLAT := $(OUT)/flat
FLAT_CORNERS := slow typ fast
FLAT_MODES := func shift capture
PARTITION_BUILD ?= $(BUILD_ROOT)/beam_partition
FLAT_NETLISTS := $(SIGNOFF_TOP)/layout/final.v $(SIGNOFF_PARTITION)/layout/final.v
FLAT_PARASITICS := $(foreach level,$(SIGNOFF_TOP) $(SIGNOFF_PARTITION),\
  $(foreach corner,$(FLAT_CORNERS),$(level)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef))
PARTITION_MACROS := $(shell sed -n 's/^export MACROS := //p' flow/beam_partition/config.mk)
PARTITION_INSTANCES = $(foreach place,$(PARTITION_PLACES),$(firstword $(subst :, ,$(place))))

# Libraries of the sign-off run's corners
# At the fast corner the SRAMs have only a -55 C view, which sign-off reads beside the cells' -40 C one.
flat_libs = $(STDCELL_LIB_$(1)) $(foreach m,$(MACROS) $(PARTITION_MACROS),\
  $(firstword $(wildcard $(KIT_SRAM)/lib/$(m)_$(2).lib $(PLATFORM_DIR)/lib/$(m)_$(2).lib)))
FLAT_LIBS_slow = $(call flat_libs,SLOW,slow_1p08V_125C)
FLAT_LIBS_typ = $(call flat_libs,TYP,typ_1p20V_25C)
FLAT_LIBS_fast = $(call flat_libs,FAST,fast_1p32V_m55C)
FLAT_LIB_COUNT = $(words cells $(MACROS) $(PARTITION_MACROS))

# One session for each corner and mode, since one corner at a time keeps clock latencies apart
FLAT_RUNS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode)))
flat_corner = $(word 1,$(subst _, ,$*))
flat_mode = $(word 2,$(subst _, ,$*))
FLAT_INPUTS = $(FLAT_NETLISTS) $(FLAT_PARASITICS) $(LEVEL_DIR)/flat_timing.tcl constraints/$(LEVEL).sdc \
  $(foreach mode,$(FLAT_MODES),constraints/$(LEVEL)_$(mode).sdc)
FLAT_REPORT_ARGS = --folder $(FLAT) --corners $(FLAT_CORNERS) \
  --spef-corners $(foreach corner,$(FLAT_CORNERS),$(SIGNOFF_CORNER_$(corner))) --modes $(FLAT_MODES) --places $(PARTITION_PLACES)

.PHONY: flat-timing flat-timing-selftest flat-buses
flat-timing: $(FLAT)/summary.txt

$(FLAT)/summary.txt: $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run).rpt) scripts/flat_report.py
	$(call run_stage,flat_summary,$(PYTHON) scripts/flat_report.py $(FLAT_REPORT_ARGS) --summary $@)

# Stop where a sign-off run's file is missing, since the flow's nominal extraction is no stand-in for it
$(FLAT_NETLISTS) $(FLAT_PARASITICS):
	@echo "flat timing: $@ is missing; run the sign-off command on that level, or set SIGNOFF_TOP and SIGNOFF_PARTITION"
	@exit 1

$(FLAT)/%.rpt: $(FLAT_INPUTS)
	@test -f $(LEVEL_DIR)/flat_timing.tcl || { echo "flat timing: $(LEVEL) holds no partition"; exit 1; }
	@test -n "$(FLAT_ANY_LAYOUT)" || { $(PYTHON) scripts/same_layout.py --final $(FINAL).def --signoff $(SIGNOFF_TOP)/layout/final.def && \
	  $(PYTHON) scripts/same_layout.py --final $(PARTITION_BUILD)/final.def --signoff $(SIGNOFF_PARTITION)/layout/final.def; } || \
	  { echo "flat timing: the sign-off runs judged other layouts than the final ones; set FLAT_ANY_LAYOUT=1 to time them"; exit 1; }
	@test $(words $(FLAT_LIBS_$(flat_corner))) -eq $(FLAT_LIB_COUNT) || \
	  { echo "flat timing: a Liberty view is missing at the $(flat_corner) corner"; exit 1; }
	mkdir -p $(FLAT)
	rm -f $@
	$(call run_stage,flat_$*,CORNER=$(flat_corner) MODE=$(flat_mode) MODE_SDC=constraints/$(LEVEL)_$(flat_mode).sdc \
	  FLAT_LIBS="$(FLAT_LIBS_$(flat_corner))" \
	  TOP_NETLIST=$(SIGNOFF_TOP)/layout/final.v TOP_SPEF=$(SIGNOFF_TOP)/parasitics/$(SIGNOFF_CORNER_$(flat_corner)).spef \
	  PARTITION_NETLIST=$(SIGNOFF_PARTITION)/layout/final.v \
	  PARTITION_SPEF=$(SIGNOFF_PARTITION)/parasitics/$(SIGNOFF_CORNER_$(flat_corner)).spef \
	  PARTITION_INSTANCES="$(PARTITION_INSTANCES)" FLAT_REPORT=$@.part FLAT_SINKS=$(FLAT)/$*_sinks.csv \
	  $(PNR) $(LEVEL_DIR)/flat_timing.tcl)
	mv $@.part $@

# The summary must fail on damaged copies of the reports
flat-timing-selftest: $(FLAT)/summary.txt
	$(call run_stage,flat_selftest,$(PYTHON) scripts/flat_report.py $(FLAT_REPORT_ARGS) --selftest $(FLAT)/selftest)

# The bus plan's table of flat slack and transition, which doc/generated keeps a copy of
flat-buses: $(FLAT)/summary.txt
	$(call run_stage,flat_buses,$(PYTHON) scripts/flat_report.py $(FLAT_REPORT_ARGS) --run "$(RUN_ID)" \
	  --table $(REPORTS)/flat_buses.rst)

# Bus bits against routing tracks, and the top's buffers on each bus, on the final layout
.PHONY: bus-tracks bus-tracks-selftest
bus-tracks: $(FINAL).odb
	$(call run_stage,bus_tracks,$(PYTHON) scripts/bus_tracks.py --def $(FINAL).def \
	  --lef $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) --run "$(RUN_ID)" --out $(REPORTS)/bus_tracks.rst)
	$(call run_stage,bus_buffers,$(PYTHON) scripts/top_bus_buffers.py --def $(FINAL).def)

bus-tracks-selftest: $(FINAL).odb
	$(call run_stage,bus_tracks_selftest,$(PYTHON) scripts/bus_tracks_selftest.py --def $(FINAL).def \
	  --lef $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) --out $(OUT)/selftest_tracks)
