# Timing endpoints by exception, in every mode of a level

# One session for each mode, at the slow corner on the final layout
EXCEPTIONS := $(OUT)/exceptions
EXCEPTION_MODES := func shift capture
EXCEPTION_INPUTS = $(FINAL).def $(FINAL).spef $(BLOCK_LIBS_SLOW) flow/common/exception_endpoints.tcl constraints/$(LEVEL).sdc
EXCEPTION_TABLE = $(REPORTS)/exceptions.rst

# Run the timer on one mode's constraints
define exception_session
STAGE_IN=$(FINAL).odb MODE=$(1) MODE_SDC=$(2) EXCEPTION_LIBS="$(STDCELL_LIB_SLOW) $(MACRO_LIBS_SLOW)" \
  EXCEPTION_SPEF=$(FINAL).spef EXCEPTION_REPORT=$(3) $(PNR) flow/common/exception_endpoints.tcl
endef

# The top writes the table of both levels, from the partition's summary and its own. The partition's level
# runs on its own first, since a make called from here would take the top's exported settings.
.PHONY: exceptions exceptions-selftest
exceptions: $(EXCEPTIONS)/summary.json
ifdef PARTITION_MASTER
	@test -f $(BUILD_ROOT)/$(PARTITION_MASTER)/exceptions/summary.json || \
	  { echo "exceptions: run make exceptions LEVEL=$(PARTITION_MASTER) first"; exit 1; }
	$(call run_stage,exceptions_table,$(PYTHON) scripts/exception_endpoints.py table \
	  --summaries $(BUILD_ROOT)/$(PARTITION_MASTER)/exceptions/summary.json $< --run "$(RUN_ID)" --out $(EXCEPTION_TABLE))
endif

# Compare with the level's sign-off run, which must have judged the same layout
$(EXCEPTIONS)/summary.json: $(foreach mode,$(EXCEPTION_MODES),$(EXCEPTIONS)/$(mode).tsv) scripts/exception_endpoints.py
	$(call run_stage,exceptions_summary,$(PYTHON) scripts/exception_endpoints.py summary --level $(LEVEL) \
	  --reports $(foreach mode,$(EXCEPTION_MODES),$(EXCEPTIONS)/$(mode).tsv) --def $(FINAL).def \
	  --signoff $(SIGNOFF_RUN)/report.json --signoff-def $(SIGNOFF_RUN)/layout/final.def --out $@)

$(EXCEPTIONS)/%.tsv: constraints/$(LEVEL)_%.sdc $(EXCEPTION_INPUTS)
	mkdir -p $(EXCEPTIONS)
	rm -f $@
	$(call run_stage,exceptions_$*,$(call exception_session,$*,$<,$@.part))
	mv $@.part $@

# A false path between two registers of the functional mode must fail the check
SELFTEST_EXCEPTIONS := $(EXCEPTIONS)/selftest
exceptions-selftest: $(EXCEPTIONS)/func.tsv
	mkdir -p $(SELFTEST_EXCEPTIONS)
	$(PYTHON) scripts/exception_endpoints.py damage --report $< --sdc constraints/$(LEVEL)_func.sdc \
	  --out $(SELFTEST_EXCEPTIONS)/func_damaged.sdc
	$(call run_stage,exceptions_selftest_func,$(call exception_session,func,$(SELFTEST_EXCEPTIONS)/func_damaged.sdc,$(SELFTEST_EXCEPTIONS)/func.tsv))
	$(call run_stage,exceptions_selftest,$(PYTHON) scripts/exception_endpoints.py selftest --report $< \
	  --damaged $(SELFTEST_EXCEPTIONS)/func.tsv --sdc $(SELFTEST_EXCEPTIONS)/func_damaged.sdc)
