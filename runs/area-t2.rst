area-t2: the partition's reset budget
=====================================

Why
---

``runs/area-t1.rst`` found the timing-driven placement's own repair to be
the partition's largest addition of cells, and its trial without that repair
missed setup on the reset's recovery paths first. The final netlist of
``rel5`` shows where that repair went. Traced from every ``RESET_B`` pin back
through buffers to the ``rst_n`` port, the partition's reset tree holds 2,509
buffers for 6,527 registers, 2,455 of them named by the timing repair, and
998 of its 2,073 leaf nets drive a single register. A tree of fanout 8 needs
about 930. The partition's worst setup path in ``rel5`` was also a recovery
path of ``rst_n`` (+0.159 ns).

The reset's release had the same budget as every data port: 55% of the
period to the top and 45% (3.035 ns after the uncertainty) for a tree over
the whole partition. The top's own part is short. In ``rel5``, at the slow
corner, the path from the top's synchronizer through ``u_part0/rst_n`` had
3.10 ns of flat slack (``u_part3``: 3.11 ns), and the partition's recovery
paths 0.16 ns on their budget, so the top took about 1.0 ns of its 3.979 ns.

What changed
------------

Two constraints of the partition, in its SDC and in the ``[[timing.port]]``
entries of its sign-off configuration (``doc/constraints.rst``):

* ``rst_n`` gives the top 30% of the period (2.170 ns in the functional
  mode), twice what the top took, and keeps 70% (4.844 ns) inside.
* ``scan_out`` is loaded with 0.065 pF in place of 0.035 pF, the 0.049 pF
  that the top of ``rel6`` hung on ``u_part0/scan_out[1]`` with 25% added, so
  that a later top layout stays within it (``runs/rel6.rst``).

What ran
--------

In a worktree of ``4326cd7`` with these changes and an empty build folder, at
8 threads: the partition's flow to GDS, ``signoff run --record`` of the
partition and its timing views; then the top's flow to GDS on those views
and ``signoff run --record`` of the top.

Results
-------

The ``rel5`` figures are the release run's. Placement figures are the flow's
own under ideal clocks; the counts are standard cells without fill and
SRAMs.

.. list-table::
   :header-rows: 1

   * - Partition
     - ``rel5``
     - Reset at 30% outside
   * - Cells after placement
     - 32,597
     - 27,424
   * - Setup after placement, flow (ns)
     - WNS -0.562, TNS -582
     - WNS -0.273, TNS -10
   * - Reset tree buffers after placement
     - 3,704
     - 1,247
   * - Reset tree buffers, final
     - 2,509 (998 leaf nets with one register)
     - 1,324 (6)
   * - Cells after the clock tree and its repairs
     - 33,512
     - 32,384
   * - Standard cells, final
     - 33,453
     - 32,570
   * - Hold buffers, final
     - 699
     - 525
   * - Cell area, sign-off (um2)
     - 703,760
     - 688,238
   * - Sign-off
     - PASS, setup +0.159, hold +0.103 ns, 33.27 mW
     - PASS, setup +0.568, hold +0.091 ns, 32.95 mW

The placement kept 5,173 fewer cells, most of them in the reset tree. The
repair after the clock tree then took back most of that gain: it removed
1,602 and inserted 4,304 buffers on data paths, where in ``rel5`` it had
removed 3,461 and inserted 2,168, so that the final layout holds 883 fewer
cells. The reset tree's saving of 1,185 buffers stays in the final layout.
The worst setup path is now in the half-band filter
(``u_decimator.u_halfband.mic[0]`` to ``pair_sum[15]``, +0.568 ns), and the
reset's worst recovery path has +0.982 ns.

The top, built on the new partition's views:

.. list-table::
   :header-rows: 1

   * - Top
     - ``rel5``
     - On the new partition
   * - Standard cells, final
     - 35,646
     - 35,284
   * - Hold buffers, final
     - 923
     - 753
   * - Cell area, sign-off (um2)
     - 633,055
     - 628,528
   * - Sign-off
     - OPEN on the mutants alone, setup +0.552, hold +0.110 ns, 173.06 mW
     - OPEN on the mutants alone, setup +0.538, hold +0.103 ns, 171.60 mW

The whole design places 4 x 32,570 + 35,284 = 165,564 standard cells, against
169,458 in ``rel5``: 1.99 times the specification's estimate of 83,000.

The top's boundary check on its sign-off extraction at the slow corner
(``make boundary LEVEL=rossano_bf``) passes every group. Its worst
``scan_out`` net is 0.0458 pF, above the old load of 0.035 pF and within the
new 0.065 pF, and its worst ``rst_n`` net 0.0517 pF against 0.175 pF.

Decision
--------

Both changes are kept, and both levels' figures were recorded in
``runs/signoff.csv``. The placed utilization check's growth factor follows
the new layout (1.076, 688,238 um2 final against 639,714 um2 placed). The
reset tree's saving follows from its budget: with 4.844 ns inside, no
recovery path is left for the repair to buffer, and the tree holds half the
buffers and almost no single-register leaf. It was seen on this one draw. The rest of the placement's repair was not traced
further; the repair after the clock tree now does more of the work.
