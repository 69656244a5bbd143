l3-routed: first clock tree, route and whole sign-off run
=========================================================

This run took the 3-lane partition of ``l3-cg`` on its die of 1,650 x 1,250 um
from placement to GDS with the new stages ``cts``, ``route``, ``eco`` and
``gds``, wrote the views from the routed design, and ran the whole sign-off
command on the result (``-D build=build/part_cts/beam_partition``, 8 threads).
The layout was built under ``BUILD_ROOT=build/part_cts``.

Clock tree
----------

The library's fanout limit of 8 holds on clock nets, so the tree builder gets a
cluster size of 8. The first tree had a buffer distance of 160 um and came out
18 to 25 levels deep, with 2,957 cells, mostly pairs of ``sg13g2_inv_1``, and
1.87 to 1.99 ns of latency at the slow corner before routing. The clock enters
at the middle of the south edge, and the farthest registers lie about 1,900 um
of Manhattan wire away, so every 160 um of trunk took a repeater. At 400 um the
builder keeps to buffers, drives the trunk with ``sg13g2_buf_16`` and needs 9
to 11 levels, 1,640 cells and 1.62 to 1.79 ns. A distance of 250 um gave 3,024
cells and 17 to 21 levels, so 400 um was kept. The tool's own lines are in the
tool notes' log excerpts, section ``l3-routed``. The skew bound of 0.15 ns leaves the top most of the flat budget of
0.6 ns. The sign-off run measured 0.128 ns of skew and a mean insertion delay
of 1.71 ns at the slow corner.

Repair and route
----------------

Setup and hold repair after the tree time the slow and fast corners together,
with a hold margin of 0.1 ns. Before hold repair the worst hold slack was
-0.57 ns into ``A_DIN`` of the coefficient SRAM, whose hold time is up to
0.97 ns at the slow corner. Global route met every layer (one gcell edge over
its adjusted capacity by 2 tracks, with free tracks), the detailed router
reached 0 violations in its sixth iteration, and the stage took 18 s.

The layout tool's sign-off aim reads the SRAM read path 0.9 ns slower than
sign-off does (6.42 ns of clock-to-output against 5.49 ns), so
its WNS of +0.12 ns on the extracted routes stood against +0.74 ns in sign-off.

Sign-off
--------

.. code-block:: text

   PASS  slack        63 of 63 items passed, 176 s
   PASS  drc          3 of 3 items passed, 2438 s
   PASS  lvs          11 of 11 items passed, 616 s
   FAIL  structure    6 of 7 items passed, 18 s
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": broadcast_in[60], broadcast_in[61], broadcast_in[62], broadcast_in[63]
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for beam_partition: run once with --record, and commit it
   SIGNOFF FAIL beam_partition (not signed off): 27 passed; failed: structure, record

Bits 63:60 of the broadcast word are zero by the interface description, and the
receiver captures bits 59:0 only, so the four bits are now listed under
``[[allow]]`` with that reason. The record check needs a first run with
``--record``. DRC ran with the kit's extra rules and took 40 minutes of the
run.

The project's own check of the final layout then showed that the die was too
large:

.. code-block:: text

   FAIL utilization: 49.2% final (cells 677624 um2, SRAMs 330031 um2, core 2046302 um2), 49.2% expected on
        the final layout, target 52 +- 2; a die height of 1184 um would give 52%

The floorplan had counted on 15% of cell growth after placement, and the tree,
repairs and diodes added 6.3%. Run ``l3-h1185`` takes the die height down.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - Placement (``l3-cg``)
     - Routed, flow's timing
     - Sign-off
   * - Setup WNS (ns)
     - +0.42
     - +0.12
     - +0.74
   * - Hold WNS (ns)
     - -0.64
     - +0.06
     - +0.32 (fast +0.09)
   * - Standard cells
     - 26,832
     - 30,869
     - 30,869
   * - Cell area (um2)
     - 637,655
     - 677,624
     - 677,624
   * - Clock insertion, skew (ns)
     - ideal
     - 1.63, 0.135
     - 1.71, 0.128
   * - Hold buffers (share of cell area)
     - none
     - 648 (1.24%)
     - not judged
   * - Router violations, DRC markers
     - not routed
     - 0, not run
     - 0, 0
   * - IR drop (VDD)
     - not run
     - not run
     - 0.04%

New checks seen to fail
-----------------------

Each of the flow's new checks was run once, on this run's layout or the next
one's, with an input that it must refuse:

.. code-block:: text

   scripts/hold_buffers.py --limit 1
   FAIL hold buffers: 648 cells, 8375 um2, 1.24% of 677624 um2 of standard cells (limit 1%)
   scripts/gds_merge.py with the cell GDS alone
   gds: FAIL no layout for RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist

The final floorplan check failed on this run's own layout, as shown above.

Not checked
-----------

* The views of this run were written but not read by the top.
* The layout tool's extraction has one nominal corner, so the flow's own
  figures at the slow and fast corners use nominal wires. Sign-off scales them
  by 1.12 and 0.88.
