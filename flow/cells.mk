# Placed cells by cause

# Both levels at once, since the whole design counts the top and each copy of the partition
CELL_CAUSES := $(BUILD_ROOT)/cell_causes
CELL_LEVELS := beam_partition rossano_bf
CELL_MACROS := $(foreach level,$(CELL_LEVELS),$(shell sed -n 's/^export MACROS := //p' flow/$(level)/config.mk))
CELL_LEFS = $(STDCELL_LEF) $(foreach m,$(CELL_MACROS),$(call macro_view,lef,$(m).lef)) \
  $(BUILD_ROOT)/$(firstword $(CELL_LEVELS))/views/$(firstword $(CELL_LEVELS)).lef

# The kit's latches, which scan stitching would add as lockups
CELL_LATCHES := sg13g2_dlh* sg13g2_dll*

# Distribution trees, traced through these cells
CELL_TREE_CELLS := sg13g2_buf* sg13g2_inv* sg13g2_dlygate*
CELL_CLOCK_GATES := sg13g2_slgcp*

# The top's reset tree starts behind its synchronizer, whose test bypass it passes
CELL_RESET_SYNCHRONIZER := u_reset_sync

# The specification's estimate of the whole design as placed
CELL_ESTIMATE := 83000

CELL_CAUSES_ARGS = --build $(BUILD_ROOT) --levels $(CELL_LEVELS) --lef $(CELL_LEFS) --tie-cells $(TIE_CELLS) \
  --latch-cells $(foreach pattern,$(CELL_LATCHES),'$(pattern)') --scan-out $(SCAN_OUT) --estimate $(CELL_ESTIMATE) \
  --scan-enable $(SCAN_ENABLE) --reset $(RESET_PORT) --reset-synchronizer $(CELL_RESET_SYNCHRONIZER) --clock $(CLOCK_PORT) \
  --tree-cells $(foreach pattern,$(CELL_TREE_CELLS),'$(pattern)') \
  --clock-gate-cells $(foreach pattern,$(CELL_CLOCK_GATES),'$(pattern)')

.PHONY: cell-causes cell-causes-selftest

# The script reads the stage DEFs and logs as they stand and has no rule to remake them, so that it never
# starts the layout flow. A missing file fails it.
cell-causes:
	mkdir -p $(CELL_CAUSES)
	$(PYTHON) scripts/cell_causes.py $(CELL_CAUSES_ARGS) --run "$(RUN_ID)" --table $(CELL_CAUSES)/cell_causes.rst \
	  2>&1 | tee $(CELL_CAUSES)/cell_causes.log

# Damaged copies of the partition's DEFs and logs must fail it
cell-causes-selftest:
	mkdir -p $(CELL_CAUSES)
	$(PYTHON) scripts/cell_causes.py $(CELL_CAUSES_ARGS) --selftest $(CELL_CAUSES)/selftest \
	  2>&1 | tee $(CELL_CAUSES)/selftest.log
