top-r1: first clock tree, route and GDS of the top
==================================================

This run took the top from synthesis to GDS with the partition's routed views
(its outline then 1,650 x 1,250 um, so a die of 4,080 x 2,580 um), the strip
floorplan of ``top-lane`` and the new stages: the top's own clock tree
(``flow/rossano_bf/cts.tcl``), routing with diodes at the partitions' edges
(``flow/rossano_bf/route.tcl``), the ECO stage and the GDS merge. It was built
in a folder of its own, and the sign-off command ran its slack, electrical and
clocks checks on it.

The clock tree
--------------

The trunk is 14 ``sg13g2_buf_16`` placed by script, one every 380 um or so,
from the ``clk`` pin up the middle of the west margin to the horizontal channel
and east along the channel's centre line to 10 um past the strip's edge lane.
Each partition's ``clk`` pin has its own ``sg13g2_buf_8`` in the channel, fed
from the trunk net that passes it. The strip's sinks hang below the trunk's
end, and the tree builder makes their trees (``clock_tree_synthesis
-clk_nets``). A trunk stage takes 0.12 to 0.13 ns at the slow corner, so the
strip's root sees the edge about 1.7 ns after the pin.

Three faults showed in trials of the clock tree stage alone, on an earlier RTL
with 95 clock gates, before the routed run.

The first tree put every clock gate on the strip's main net and built each
gate's own tree apart. The builder then treats a gate as a leaf, so the 1,340
registers behind the canceller's datapath gate came 1.2 ns after the others:

.. code-block:: text

   strip registers 4,879: 3,086 near 2.7 ns, 435 near 3.0 ns, 1,340 near 3.9 to 4.0 ns
   setup_wns_ns -2.99   setup_tns_ns -1995.0

The gates now hang on the trunk's end beside the registers' own buffer, and the
script delays each branch (each partition, each gate, the registers and the
SRAMs) by buffers ahead of its root until its mean register arrival is nearest
the latest branch's. A partition's registers count as its pin's arrival plus
its own mean insertion delay. On that RTL it took 713 ``sg13g2_buf_4`` of
0.139 ns each, since 93 small gates had to wait for the canceller's deep
branch. The routed run came from a newer RTL with 19 gates, and took 85.
``top-final`` hangs the small gates on the registers' tree instead.

Second, the flow's SDC leaves ``scan_en`` and ``test_mode`` free, and repair
then timed ``test_mode`` through the reset bypass to every register, and to the
partitions' ``rst_n``, at the functional period:

.. code-block:: text

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: u_part3 (rising edge-triggered flip-flop clocked by clk)   -4.59 slack (VIOLATED)

Both ports change only at the test modes' 20 ns period, and every mode holds
them by case analysis. When the flow reads ``constraints/rossano_bf.sdc``
alone (no ``mode`` set), it now bounds their paths to 20 ns and drops their
hold check, as it does for ``rst_n``. Sign-off never sees these lines.

Third, the SRAM reads missed by 0.79 ns: the read data registers stood up to
0.8 ns of buffers from the SRAMs' pins, and the SRAMs' clock came 0.34 ns after
theirs. Placement now holds each SRAM's read registers, with the hold mux ahead
of them, in a band 30 um deep under its pin keep-out, and the SRAMs' branch is
aimed 0.5 ns before the registers' (``SRAM_CLOCK_LEAD``). Their address and
data inputs have ns to spare and gain hold from it. The worst read path then
met.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
   * - global route (functional mode)
     - -0.31
     - -0.97
     - -0.67
     - 0
   * - clock tree, after repair
     - -0.17
     - -1.04
     - +0.01
     -
   * - route, extracted
     - -0.52
     - -4.6
     - +0.04
     - 7 gcell edges over by one track, 5 after repair
   * - final, after the ECO
     - -0.06
     - -0.07
     - +0.10
     - detailed route 0 violations, 0 antenna violations

The layout tool's figures above carry its sign-off aim, which reads the
design 15% slower for the clock gates. Sign-off's own timing of the final
layout met in every mode and corner:

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        66 of 66 items passed
   PASS  clocks       15 of 15 items passed
   figures: setup_slack_ns=0.77689 hold_slack_ns=0.10914 clock_latency_ns=2.93 clock_skew_ns=0.217 port_skew_ns=0.141 clock_slew_ps=48.9

``make clock-flat`` measures the flat figures on the extracted final layout,
from each sink's arrival and the partition's insertion from its timing view:

.. code-block:: text

   strip registers          3.088   3.203   3.265        +0.000
   u_part0 registers        3.144   3.249   3.354        +0.046  pin 1.696, own 1.448 to 1.658
   PASS flat insertion 3.357 ns (at most 5.1)
   PASS flat skew 0.268 ns (at most 0.6)

Hold repair added 757 cells, 1.16% of the 619,173 um2 of standard cells. By
segment (``scripts/top_hold_segments.py``), 116 stand between ``u_part2``'s
``partial_out`` and its alignment station and 113 between ``u_part1``'s and its
own, and none on the other bus segments. The canceller's own paths took 302.

The merged GDS (``scripts/gds_merge.py``, with the partition's GDS) held 629
cells under ``rossano_bf``.

Not run or not met
------------------

* Global route after the clock tree overflowed by one track on 7 gcell edges,
  spread over the strip; the detailed router routed them clean.
* The RTL was still being pipelined, so the figures of the trials and of the
  routed run come from different netlists. No DRC deck, LVS, IR drop or power
  was run.
