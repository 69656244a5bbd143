# Workload power by group and the clock tree census

SIGNOFF_RUN ?= $(BUILD_ROOT)/signoff/$(RUN_LEVEL)
POWER_TABLE = $(SIGNOFF_RUN)/power/instances.tsv
POWER_LEFS = $(STDCELL_LEF) $(MACRO_LEFS)

# At the top, the partition's own sign-off gives the power that its timing view leaves out
POWER_PARTITION = $(if $(PARTITION_MASTER),--partition $(PARTITION_MASTER))
POWER_PARTITION_REPORT = $(if $(PARTITION_MASTER),\
  --partition-report $(BUILD_ROOT)/signoff/$(PARTITION_MASTER)/report.json)

POWER_GROUPS_ARGS = --def $(FINAL).def --lef $(POWER_LEFS) --instances $(POWER_TABLE) \
  --report-json $(SIGNOFF_RUN)/report.json --level $(LEVEL) --clock-port $(CLOCK_PORT) \
  $(POWER_PARTITION) $(POWER_PARTITION_REPORT) --run "$(RUN_ID)"
CLOCK_CENSUS_ARGS = --def $(FINAL).def --lef $(POWER_LEFS) --instances $(POWER_TABLE) --level $(LEVEL) \
  --clock-port $(CLOCK_PORT) $(POWER_PARTITION) --run "$(RUN_ID)"

.PHONY: power-groups power-groups-selftest clock-census

# Both read the final layout and the sign-off run as they stand and have no rule to remake them, so that
# they never start the layout flow or sign-off. A missing file fails them.
power-groups:
	$(call run_stage,power_groups,$(PYTHON) scripts/power_groups.py $(POWER_GROUPS_ARGS) \
	  --out $(REPORTS)/power_groups.txt)

# Damaged copies of the power table and the report must fail it
power-groups-selftest:
	$(call run_stage,power_groups_selftest,$(PYTHON) scripts/power_groups.py $(POWER_GROUPS_ARGS) \
	  --selftest $(OUT)/power_groups_selftest)

clock-census:
	$(call run_stage,clock_census,$(PYTHON) scripts/clock_census.py $(CLOCK_CENSUS_ARGS) \
	  --out $(REPORTS)/clock_census.txt --json $(REPORTS)/clock_census.json)
