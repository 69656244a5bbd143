# Partition boundary conditions, read from the top's sign-off extraction at the slow corner

BOUNDARY_PARTITION_SDC ?= constraints/$(PARTITION_MASTER).sdc

.PHONY: boundary
boundary:
	@test -f $(LEVEL_DIR)/boundary.tcl || { echo "boundary: $(LEVEL) holds no partition"; exit 1; }
	@for file in $(SIGNOFF_RUN)/layout/final.v $(SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef; do \
	  test -f $$file || { echo "boundary: $$file is missing; run make level-signoff LEVEL=$(LEVEL) first"; exit 1; }; \
	done
# Read the top without a mode, since every mode holds scan_en and test_mode constant and leaves them no transition
	$(call run_stage,boundary,BOUNDARY_NETLIST=$(SIGNOFF_RUN)/layout/final.v \
	  BOUNDARY_SPEF=$(SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef BOUNDARY_SDC=constraints/$(LEVEL).sdc \
	  BOUNDARY_TABLE=$(REPORTS)/boundary_pins.csv $(PNR) $(LEVEL_DIR)/boundary.tcl)
	$(call run_stage,boundary_report,$(PYTHON) scripts/boundary_report.py --table $(REPORTS)/boundary_pins.csv \
	  --report $(REPORTS)/boundary.txt --sdc $(BOUNDARY_PARTITION_SDC) --liberty $(STDCELL_LIB_SLOW) --run "$(RUN_ID)")
