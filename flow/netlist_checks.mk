# Scan shift and bus latency on the final netlists

NETLIST_CHECKS ?= $(OUT)/netlist_checks
PARTITION_BUILD ?= $(BUILD_ROOT)/beam_partition
BLOCK_NETLISTS := $(if $(PARTITION_MASTER),$(PARTITION_BUILD)/final.v)

.PHONY: netlist-checks scan-shift scan-shift-selftest bus-latency bus-latency-selftest

# The checks read the final netlists as they stand and have no rule to remake them, so that a check never
# starts the layout flow. A missing netlist fails the check.
define netlist_check
@for netlist in $(FINAL).v $(BLOCK_NETLISTS); do \
  test -f $$netlist || { echo "$(1): $$netlist is missing"; exit 1; }; \
done
mkdir -p $(NETLIST_CHECKS)
start=$$(date +%s); \
$(2) 2>&1 | tee $(NETLIST_CHECKS)/$(1).log; \
echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(NETLIST_CHECKS)/$(1)_runtime.txt
endef

# Every chain of the level, and at the top every chain through the partitions, shifted around one capture
# with the test controls timed as the level's constraints allow
scan-shift:
	$(call netlist_check,scan_shift,$(PYTHON) tests/scan_shift/scan_shift.py --level $(LEVEL) --netlist $(FINAL).v \
	  $(addprefix --block ,$(BLOCK_NETLISTS)) --sdc $(SDC) --build $(NETLIST_CHECKS)/scan_shift)

# Damaged copies of the final netlist, and a scan enable that falls too late, must fail the scan shift
scan-shift-selftest:
	$(call netlist_check,scan_shift_selftest,$(PYTHON) tests/scan_shift/selftest.py --level $(LEVEL) --netlist $(FINAL).v \
	  $(addprefix --block ,$(BLOCK_NETLISTS)) --sdc $(SDC) \
	  --build $(NETLIST_CHECKS)/scan_shift_selftest)

# Latency of every bus between the top and the partitions, in cycles
bus-latency:
	@test -n "$(BLOCK_NETLISTS)" || { echo "bus-latency: $(LEVEL) holds no partition"; exit 1; }
	$(call netlist_check,bus_latency,tests/bus_latency/run.sh --netlist $(FINAL).v --block $(BLOCK_NETLISTS) \
	  --build $(NETLIST_CHECKS)/bus_latency)

# Damaged copies of the top's netlist must fail the bus latency check
bus-latency-selftest:
	@test -n "$(BLOCK_NETLISTS)" || { echo "bus-latency-selftest: $(LEVEL) holds no partition"; exit 1; }
	$(call netlist_check,bus_latency_selftest,$(PYTHON) tests/bus_latency/selftest.py --netlist $(FINAL).v \
	  --block $(BLOCK_NETLISTS) --build $(NETLIST_CHECKS)/bus_latency_selftest)

netlist-checks: scan-shift scan-shift-selftest $(if $(BLOCK_NETLISTS),bus-latency bus-latency-selftest)
