Runs
====

Each row is one run of the partition flow that decided something. Its record
is the ``.rst`` file of the same name in this folder. Timing is at the slow
corner (1.08 V, 125 C) with 5% derates, 0.22 ns setup and 0.05 ns hold
uncertainty, scan flops and clock gates in place, and ideal clocks, since no
run has built a clock tree yet. WNS and TNS are setup figures over every path
group. Area is the cells and SRAMs that placement reports, and utilization is
that area over the core at placement, with the figure expected on the final
layout (cells grown by 15%) in brackets. Cells are the standard cells placed,
SRAMs apart.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC count
     - Area (um2)
     - Utilization
     - Cells
   * - ``l4-place``
     - placement
     - +0.14
     - 0
     - -0.63
     - not routed
     - not run
     - 1,098,692
     - 47.1% (52.0%)
     - 39,804
   * - ``l3-cg``
     - global route
     - +0.42 (+0.68 at global route)
     - 0
     - -0.64
     - 0
     - not run
     - 967,685
     - 47.3% (52.0%)
     - 26,832

``l4-place`` is the first placement of the full RTL at 4 lanes without
inferred clock gates, on a die of 1,650 x 1,425 um. ``l3-cg`` is the partition
at 3 lanes with clock gating, on the die of 1,650 x 1,250 um that its own
utilization gives. Between them, one placement at 3 lanes on the old die
reached 45.6% expected utilization and failed the floorplan check. Its record
is part of ``l3-cg``.
