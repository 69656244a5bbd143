l3-h1185: the partition at 52% on its final layout, signed off
===============================================================

This run is the flow of ``l3-routed`` on a die of 1,650 x 1,185 um, which the
final layout of that run asked for, on the RTL from before the lane clock gates
were opened during reset. The floorplan now counts on 6.5% of cell
growth after placement (``FINAL_CELL_GROWTH``), measured there as 6.3%, in
place of 15%. ``make gds views hold-buffers check-final`` built it from an
empty build folder at 8 threads, and the whole sign-off command ran on
``build/beam_partition`` with ``--record``, which wrote the partition's rows of
``runs/signoff.csv``. ``doc/images/beam_partition_place.png`` and
``doc/images/beam_partition_congestion.png`` come from this run.

Cause and fix
-------------

The die of ``l3-cg`` was sized for 15% of growth from the tree and repairs,
and the routed layout held only 6.3% more cell area than placement, so it
ended at 49.2% against the specification's 52%. The die height now follows
from the routed cell area:

.. code-block:: text

   height = (677,624 + 330,031) / (0.52 x 1645.44) + 6 = 1184 um, rounded to 1185

The smaller core placed with more setup slack than before (+0.72 ns against
+0.42 ns), since the units sit closer together. The tree is shorter, and the
clock's mean insertion delay fell from 1.71 to 1.52 ns in sign-off. The final
floorplan check reads:

.. code-block:: text

   PASS utilization: 52.1% final (cells 677426 um2, SRAMs 330031 um2, core 1934346 um2), 52.1% expected on
        the final layout, target 52 +- 2; a die height of 1187 um would give 52%

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Notes
     - Run time
   * - Placement
     - +0.72
     - -0.67
     - 50.0% placed, ideal clocks
     - 7 s
   * - Clock tree and repair
     - -0.06 (flow's aim)
     - +0.10
     - 1,572 clock buffers, 8 to 10 levels; 487 hold buffers
     - 38 s
   * - Route
     - +0.08 (flow's aim, extracted)
     - +0.06
     - overflow 0, 0 router violations after 6 iterations, 99 diodes
     - 15 s
   * - ECO
     - +0.08
     - +0.06
     - nothing to repair
     - 6 s
   * - GDS, views
     -
     -
     - KLayout merge; abstract and three timing views
     - 28 s

The tool's own lines for the tree and the routes are in the tool notes' log
excerpts, section ``l3-h1185``. The flow's scripts reported:

.. code-block:: text

   eco: nothing to repair
   clock tree: slow registers 6526 insertion_min_ns 1.357 insertion_mean_ns 1.436 insertion_max_ns 1.528 skew_ns 0.171
   clock tree: fast registers 6526 insertion_min_ns 0.595 insertion_mean_ns 0.618 insertion_max_ns 0.650 skew_ns 0.055
   PASS hold buffers: 536 cells, 6824 um2, 1.01% of 677426 um2 of standard cells (limit 10%)

The flow's clock figures use the nominal extraction. Sign-off's, with the slow
corner's wires 12% heavier, are the ones that the top balances against.

Sign-off
--------

.. code-block:: text

   PASS  slack        63 of 63 items passed, 235 s
   PASS  clocks       15 of 15 items passed, 509 s
   PASS  lvs          11 of 11 items passed, 760 s
   PASS  drc          3 of 3 items passed, 2483 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.68441 hold_slack_ns=0.094529 ...
   SIGNOFF PASS beam_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The run took 41 minutes, most of them in DRC with the kit's extra rules.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``l3-routed`` (1,250 um)
     - ``l3-h1185`` (1,185 um)
   * - Setup slack, func, slow (ns)
     - +0.736
     - +0.684
   * - Setup slack, shift and capture, slow (ns)
     - +6.48
     - +6.43
   * - Hold slack, every mode, slow / fast (ns)
     - +0.322 / +0.093
     - +0.325 / +0.095
   * - Clock insertion, mean at slow / fast (ns)
     - 1.71 / 0.72
     - 1.52 / 0.64
   * - Clock skew, port skew (ns)
     - 0.128, 0.068
     - 0.141, 0.085
   * - Clock pin slew, typical (ps)
     - 68.6
     - 67.0
   * - Standard cells, area (um2)
     - 30,869, 677,624
     - 31,381, 677,426
   * - Utilization
     - 49.2%
     - 52.1%
   * - Hold buffers (share of cell area)
     - 648 (1.24%)
     - 536 (1.01%)
   * - Wire length (um), vias
     - 2,047,135, 248,182
     - 2,036,244, 252,453
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0
   * - Power (mW), IR drop on VDD
     - 32.0, 0.04%
     - 31.0, 0.04%
   * - Verdict
     - FAIL (structure, record)
     - PASS

The worst setup path at the slow corner is the recovery of ``rst_n``
through its buffer tree, and the worst register path has 1.07 ns of slack.
The worst hold slack is at the fast corner.

Not checked
-----------

* The IR drop is static and fed at every TopMetal1 pin shape, so it leaves out
  the top's grid, which shares the specification's 3% with this level.
* DRC holds the SRAMs as black boxes and did not run the density rules.
* Equivalence in sign-off holds ``scan_en`` at 0; 150 of 20,974 compare points
  rest on random simulation.
* The timing views carry the nominal extraction at all three corners, so the
  top's timing against them is an estimate until flat timing with the
  partition's own parasitics.
