area-t4: test controls, clock pin, boundary and planned trees
=============================================================

Why
---

Release 1.3 (run ``rel10``) placed 165,564 standard cells for the whole
design, 1.99 times the specification's estimate. The largest addition that
no limit asks for was the partition's scan enable tree, 4,490 buffers,
which the flow built because it timed ``scan_en`` at 45% of the functional
period. The partition's reset reached its registers through 1,324 buffers up
to 16 deep, and the top's reset release through about 20 repair buffers in
series. The read-back of the partition's timing views missed its bar of 3 ps
by up to 2.5 ps, from the clock pin's 335 um net, which the views lump into
the pin, and from the interpolation at the 1.05 ns input transition of the
SDC's ``sg13g2_buf_1`` on 0.160 pF.

What changed
------------

* Both levels time ``scan_en`` and ``test_mode`` in the flow from the test
  protocol (doc/constraints.rst, Test controls in the flow), and the scan
  shift simulation asserts that timing.
* The partition's clock tree starts at a ``sg13g2_buf_8`` beside the clock
  pin.
* The reset and scan enable distributions are trees planned by location at
  placement (``flow/common/fanout_tree.tcl``), and held against every repair.
* The port buffers are found as ``buffer_ports`` adds them, start as
  ``sg13g2_buf_4``, and are held against every repair but the first one's
  sizing.
* The partition's input drivers and loads follow this job's top, and the
  boundary check holds the drivers' transitions to the top's.
* The stage stamps hash every constraint file that an SDC sources.

What ran
--------

Every trial ran in a worktree of the working checkout with a build folder of
its own, at 8 threads. Figures are standard cells without fill, tap and
decap. The flow's setup figure is its own, at the slow corner on the flow's
extraction, which reads lower than sign-off.

``tA``: the test controls, the root buffer, the port buffers held after the
first repair, and the loads of ``area-t3``, with every input driven by a
``sg13g2_buf_1``. The partition's sign-off passed every check but the record,
which the changed figures fail:

.. code-block:: text

   FAIL  record       13 of 15 items passed, 0 s
           fail cell_area_um2: 6.6756e+05, recorded as 6.8824e+05 (within 1.38e+04)
           fail setup_slack_ns: 0.7582, recorded as 0.56795 (within 0.145)

The scan enable tree fell to 1,425 buffers, but the reset tree grew to 1,884,
19 deep. The first clock tree of ``tA`` was built with the root buffer's net
named as the clock net, which left every clock gate's net without a tree: 69
levels, 6.2 to 8.4 ns of latency and 9 ns of slew. The tree is therefore
built from the clock as before, and the builder starts it below the root
buffer.

``tB``: the trees planned at placement and held only through the
timing-driven placement, whose repair takes out buffers that it did not add.
The setup repair after the clock tree then sized 1,755 tree buffers down to
``sg13g2_buf_1``, and the repair added 1,026 fanout buffers behind them: 1,714
and 1,394 buffers in the scan enable and reset trees, 29,961 cells.

``tC``: the trees held to the end. The partition placed 28,760 cells, but its
sign-off failed on the port buffers, since the timing-driven placement's
repair had taken out nine port buffers before they were held:

.. code-block:: text

   FAIL  electrical   27 of 28 items passed, 134 s
           fail port_buffers: 9 ports meet logic with no buffer or pad between: broadcast_in[10], broadcast_in[13], broadcast_in[7], broadcast_pass_in[0], broadcast_pass_in[1] and 4 more

Held from ``buffer_ports`` on, the 510 port buffers stayed, but as
``sg13g2_buf_1`` the placement's repair buffered behind them, and the
partition grew to 29,416 cells. Started as ``sg13g2_buf_4`` they need no such
buffers: 28,801 cells, flow setup +0.597 ns. The top's route stage also
stopped when it connected a diode at a partition pin to a held tree net
(the layout tool refuses a connection to a held net); it now frees the net
for the diode alone.

The boundary check on ``tC``'s top (flow extraction) failed three groups of
the committed SDC, which the top's new trees and held port buffers had
changed: ``rst_n`` and ``scan_en``, now fed by the tree leaves over long
wires, and ``scan_out``, which drives a wire to the top's port buffer at the
die's edge.

.. code-block:: text

   scan_out             FAIL: set_load 0.065 pF, top's worst net 0.1500 pF
   rst_n                FAIL: set_load 0.175 pF, top's worst net 0.1907 pF
   rst_n                FAIL: sg13g2_buf_4 on 0.175 pF gives 0.291 ns, top's worst transition 0.616 ns (0.47 times)
   scan_en              FAIL: sg13g2_buf_4 on 0.240 pF gives 0.392 ns, top's worst transition 0.573 ns (0.68 times)

The drivers and loads were then taken from that top, as doc/constraints.rst
gives them, and every group passed on it.

``tD``: the whole change, recorded. Both levels were built from an empty
folder and signed off with ``signoff run --record``, which wrote
``runs/signoff.csv``; the project's own steps then ran on that build.

The top of ``tD`` then failed the boundary check on its sign-off extraction,
on two groups that its new trees and held port buffers had changed again:

.. code-block:: text

   scan_en              FAIL: set_load 0.250 pF, top's worst net 0.3120 pF
   scan_en              FAIL: sg13g2_buf_2 on 0.250 pF gives 0.793 ns, top's worst transition 0.975 ns (0.81 times)
   scan_in              FAIL: sg13g2_buf_4 on 0.145 pF gives 0.244 ns, top's worst transition 0.245 ns (1.00 times)

Rather than follow each new top with the partition's constraints, the top now
drives every partition's ``scan_in``, ``scan_en``, ``test_mode`` and ``rst_n``
from a ``sg13g2_buf_4`` beside the pin, in the channel rows nearest it and
held like the trees (``flow/rossano_bf/place_buffers.tcl``). On the rebuilt
top's flow extraction the largest of these nets is 0.0093 pF and the slowest
edge 0.077 ns, and every group passed. The partition keeps the constraints
that it was built with, which now lie far above the top on these four groups
(see Open below).

Two of the sign-off runs of ``tD`` were run again for reasons of the build
folder, not of the design. The first top run named the partition's folder by
its absolute path, which the sign-off command does not record as an input of
the partition's run, so it neither took the partition's power from that run
nor treated it as a checked black box, and it failed DRC and LVS inside the
partition's SRAMs. The partition was signed off again with the build folder
named inside the checkout, with the same figures, and the top after it.

Results
-------

The partition of ``tD``, against release 1.3:

.. list-table::
   :header-rows: 1

   * - Partition
     - ``rel10``
     - ``tD``
   * - Cells after placement
     - 27,424
     - 26,586 (tree buffers 2,030, port buffers 510)
   * - Cells after the clock tree and its repairs
     - 32,384
     - 28,772
   * - Standard cells, final
     - 32,570
     - 28,923
   * - Scan enable tree, buffers
     - 4,490
     - 1,098 (1,097 planned and the port buffer), 5 in series
   * - Reset tree, buffers
     - 1,324
     - 934, 5 in series
   * - Cell area, final (um2)
     - 688,238
     - 665,551
   * - Utilization, final
     - 52.6%
     - 51.5%
   * - Hold buffers
     - 525
     - 610
   * - Sign-off setup and hold (ns)
     - +0.568, +0.091
     - +0.892, +0.095
   * - Clock insertion, mean, and skew at the slow corner (ns)
     - 1.659, 0.144
     - 1.863, 0.159
   * - Power at the workload (mW)
     - 32.95
     - 34.12
   * - View read-back, largest optimistic gap at the slow corner
     - 5.5 ps setup, 4.4 ps hold
     - 2 ps setup, 2 ps hold (PASS)

The top of ``tD``, on that partition, with its own trees and the buffers at
the partitions' inputs, against release 1.3:

.. list-table::
   :header-rows: 1

   * - Top
     - ``rel10``
     - ``tD``
   * - Standard cells, final
     - 35,284
     - 34,552
   * - Scan enable tree, buffers
     - 1,163, 26 in series
     - 802, 12 in series
   * - Reset tree from the synchronizer, buffers
     - 858, 19 in series
     - 486, 13 in series
   * - Sign-off setup and hold (ns)
     - +0.538, +0.103
     - +0.581, +0.086
   * - Power at the workload, with the partitions (mW)
     - 171.6
     - 175.9

The whole design places 4 x 28,923 + 34,552 = 150,244 standard cells, against
165,564 in ``rel10`` and the job's bar of 152,000. ``rel11``, the whole run
of the commit from an empty build, gave both final DEFs of ``tD`` byte for
byte (``runs/rel11.rst``).

Open
----

* Power rose by 4.3 mW, 1.17 mW a partition: 0.66 mW in its clock tree and
  0.42 mW in its logic, mostly the port buffers that now start as
  ``sg13g2_buf_4`` (``runs/rel11.rst``).
* The partition's constraints on ``scan_in``, ``scan_en``, ``test_mode`` and
  ``rst_n`` were taken before the top buffered those pins, and now give 5 to
  13 times the top's transition. One more build of the partition would
  correct them.
* The top's held ``sg13g2_buf_4`` port buffers overlap at the register
  port's pins, 0.84 um apart, and the legalizer moves some about 200 um away,
  which fails the read-back of the top's views by 1.6 ps at ``reg_wdata[2]``
  and takes the flat setup margin to +0.450 ns on that port.
