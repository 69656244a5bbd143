rel11: release 1.4, the area job from an empty build
====================================================

Commit ``6e4afbf``, a clean clone at ``/work/rel11`` with ``build/`` a link to
an empty folder, ``make signoff THREADS=8 RUN_ID=rel11``. It ran 2,827 s and
passed 16 of its 17 steps. ``signoff run --release`` then ran on each level of
the same build, each with its own output folder.

The commit holds the area job of ``runs/area-t4.rst``. Both final DEFs equal
those of its recorded build ``tD`` byte for byte (SHA-256 ``5e0d38d52093``
for the partition, ``88c71d641ea4`` for the top), so the figures that
``tD`` recorded in ``runs/signoff.csv`` held.

.. code-block:: text

   Whole-design sign-off rel11 of commit 6e4afbf, 2827 s at 8 threads

   PASS     partition flow                         55 s
   PASS     partition sign-off                   1208 s
   PASS     partition views                        10 s
   PASS     partition hand-off                     47 s
   PASS     partition scan shift                   34 s
   PASS     partition exceptions                   17 s
   PASS     top flow                               79 s
   PASS     top sign-off                          841 s
   PASS     flat timing                            58 s
   FAIL     top hand-off                           58 s
   PASS     top scan shift and bus latency        265 s
   PASS     reset from unknown state                3 s
   PASS     activity and drop counters              6 s
   PASS     partition boundary conditions           1 s
   PASS     exceptions                             16 s
   PASS     bus tracks and buffers                 43 s
   PASS     placed cells by cause                  87 s

The failed step is the read-back of the top's timing views (see Hand-off
read-back). The partition's, which failed in every release run since
``rel5``, now passes.

Sign-off of each level
----------------------

Both levels gave SIGNOFF PASS, with the lock check and the record check in:
the clone stands beside the locked files, and ``runs/signoff.csv`` holds the
figures of ``tD``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_cycles=1491 synth_cells=20462 ... cell_area_um2=6.6555e+05 ... power_mw=34.119 period_ns=7.2338 setup_slack_ns=0.89204 hold_slack_ns=0.094993
   SIGNOFF PASS beam_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

   figures: bench_sample_cycles=2880 synth_cells=25160 ... cell_area_um2=6.2813e+05 ... power_mw=175.91 period_ns=7.2338 setup_slack_ns=0.58067 hold_slack_ns=0.085769
   SIGNOFF PASS rossano_bf: 31 passed; not applicable: frozen, rebuilt, faults

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rel10``
     - ``rel11``
   * - Standard cells placed, partition
     - 32,570
     - 28,923
   * - Standard cells placed, top
     - 35,284
     - 34,552
   * - Standard cells placed, whole design
     - 165,564 (1.99 times 83,000)
     - 150,244 (1.81 times)
   * - Cell area, partition and top (um2)
     - 688,238 and 628,528
     - 665,551 and 628,127
   * - Die area, partition and top
     - 1,650 x 1,185 um and 4,080 x 2,450.7 um
     - the same
   * - Partition utilization
     - 52.6%
     - 51.5%
   * - Scan enable tree, partition and top (buffers)
     - 4,490 and 1,163
     - 1,098 and 802
   * - Reset tree, partition and top (buffers)
     - 1,324 and 858
     - 936 and 486
   * - Cells added by the setup repair after the clock tree, partition and
       top (removed by it)
     - 4,338 (1,552) and 1,962 (1,778)
     - 323 (384) and 1,554 (1,291)
   * - Hold buffers, partition and top
     - 525 (1.04%) and 753 (1.24%)
     - 610 (1.27%) and 779 (1.36%)
   * - Power at the workload, partition and whole design (mW)
     - 32.95 and 171.6
     - 34.12 and 175.9
   * - Setup and hold, partition (ns)
     - +0.568, +0.091
     - +0.892, +0.095
   * - Setup and hold, top (ns)
     - +0.538, +0.103
     - +0.581, +0.086
   * - Setup and hold, flat (ns)
     - +0.568, +0.091
     - +0.450, +0.086
   * - Clock insertion and skew, partition (ns)
     - 1.659, 0.144
     - 1.863, 0.159
   * - Clock insertion and skew, flat (ns)
     - 3.551, 0.318
     - 3.730, 0.318
   * - Read-back, partition's views, most optimistic gap at the slow corner
     - 5.5 ps setup, 4.4 ps hold (FAIL)
     - 2 ps setup, 2 ps hold (PASS)
   * - Read-back, top's views, most optimistic gap at the slow corner
     - 2 ps setup, 3 ps hold (PASS)
     - 2 ps setup, 4.6 ps hold (FAIL)

The tree counts are the buffers and inverters that ``scripts/cell_causes.py``
traces from each tree's root in the final layout, the port buffer included;
the partition's trees hold 933 and 1,097 planned buffers. The partition's
clock tree gained one level with the root buffer, 0.20 ns of mean insertion,
and the flat insertion rose by 0.18 ns, within the limit of 5.1 ns.

Power rose by 4.3 mW. Each partition takes 1.17 mW more, 0.66 mW of it in its
clock tree (11.01 against 10.35 mW), which places more ``sg13g2_buf_8`` and
``_16`` than before (391 against 292), and 0.42 mW in its logic, where 502
of the 510 port buffers now stand as ``sg13g2_buf_4`` or larger, against 277
``sg13g2_buf_1`` among 332 port buffers in ``rel10``. The top's own power fell by 0.4 mW.

The flat setup figure is a path of the top's register port,
``reg_wdata[5]`` into ``u_steering.delay_error``, +0.450 ns. In ``rel10``
the flat worst path lay inside a partition. The top's port buffers on the
east edge stand up to about 200 um from their pins (see Hand-off read-back),
which takes that margin on the register port's inputs.

Flat timing
-----------

.. code-block:: text

   corner   mode      setup WNS      TNS  failing   hold WNS      TNS  failing
   slow     func          0.450    0.000        0      0.265    0.000        0
   slow     shift         9.259    0.000        0      0.264    0.000        0
   slow     capture       9.259    0.000        0      0.265    0.000        0
   typ      func          1.627    0.000        0      0.161    0.000        0
   fast     func          2.207    0.000        0      0.086    0.000        0
   fast     shift        12.573    0.000        0      0.086    0.000        0
   PASS insertion slow: 3.730 ns at u_part1/g_lane[1].u_lane.operand_valid$_DFF_PN0_/CLK (at most 5.1)
   PASS skew slow: 0.318 ns, u_register_port.power_direction[0]$_DFFE_PP0P_/CLK to u_part1/g_lane[1].u_lane.operand_valid$_DFF_PN0_/CLK (at most 0.6)
   22 passed, 0 failed

Hand-off read-back
------------------

The partition's views stay within the bar at every corner; ``scan_en`` is
left out, since its paths are bounded by a maximum delay without a mode:

.. code-block:: text

   slow: view minus netlist port slack, setup -0.003 (broadcast_pass_out[57]) to +0.002 ns (broadcast_pass_in[5]), hold -0.004 (broadcast_pass_in[5]) to +0.002 ns (broadcast_pass_out[32]); left out as bounded by a path delay: scan_en
   handoff_readback: PASS, 0 findings

The top's views fail at one port:

.. code-block:: text

   FAIL timing slow: the view gives 2 ports more hold slack than the netlist, up to 0.0046 ns at reg_wdata[2]
   FAIL timing typ: the view gives 1 ports more hold slack than the netlist, up to 0.0040 ns at reg_wdata[2]
   FAIL timing fast: the view gives 1 ports more hold slack than the netlist, up to 0.0032 ns at reg_wdata[2]

The final DEF shows the cause, which path reports did not confirm: the
top's port buffers now start as ``sg13g2_buf_4`` and are held, and on the
east edge, where the register port's pins stand 0.84 um apart, the buffers
moved beside their pins overlap, so the legalizer moves some far away.
``reg_wdata[2]``'s buffer ``input74`` stands at (3881.3, 1094.1) um for a pin
at (4079.5, 1229.8) um, so the port drives a long net that the view lumps
into the pin. In ``rel10`` it was a ``sg13g2_buf_1`` beside the pin. The row
stands in ``signoff/pending``. Not yet tried: staggering the top's port
buffers in rows beside the pins, as the top's buffers at the partitions'
inputs are.

Boundary conditions
-------------------

Every group passed on the top's sign-off extraction. The top now drives the
partitions' test and reset inputs from a buffer beside each pin, so the
constraints that the partition was built with lie far above the top on those
groups:

.. code-block:: text

   rst_n                PASS: sg13g2_buf_2 on 0.270 pF gives 0.855 ns, top's worst transition 0.066 ns (13.00 times, more than 25% above)
   scan_en              PASS: sg13g2_buf_2 on 0.250 pF gives 0.793 ns, top's worst transition 0.080 ns (9.88 times, more than 25% above)
   scan_in              PASS: sg13g2_buf_4 on 0.145 pF gives 0.244 ns, top's worst transition 0.047 ns (5.17 times, more than 25% above)
   broadcast_pass_in    PASS: sg13g2_buf_1 on 0.145 pF gives 0.916 ns, top's worst transition 0.568 ns (1.61 times, more than 25% above)

Correcting them needs one more build and sign-off of the partition, which
this release did not make.

Scan shift with the test protocol
---------------------------------

.. code-block:: text

   scan shift PASS: beam_partition, 4 chains, two patterns around a capture, every control change at least its lead before the next edge, 6.0 s
   scan shift selftest PASS: beam_partition, 4 bad inputs caught (3 damaged netlists, 1 late control change), 27 s
   scan shift PASS: rossano_bf, 18 chains, two patterns around a capture, every control change at least its lead before the next edge, 25.2 s

Release runs
------------

``signoff run --release`` on this build gave SIGNOFF PASS for the partition:

.. code-block:: text

   SIGNOFF PASS beam_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

and SIGNOFF FAIL for the top, whose only failed check was the mutants: at a
release the extra bench does not count, and the main bench alone catches 25
of 30, the same draw and survivors as in ``rel10``.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 894 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL rossano_bf (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

``signoff/pending`` lists this under the project's own key
``rossano_bf_release_mutants``, reason ``tool:``.

CI
--

CI of commit ``6e4afbf`` from a clean clone with an empty ``HOME`` passed 12
of 12 steps in 812 s, and of commit ``a2f8ee0``, whose later changes are in
documents and ``signoff/pending`` alone, in 827 s.

Release 1.3 rebuilt
-------------------

``make signoff THREADS=8 RUN_ID=rel10b`` of commit ``edcbd32`` from a clean
clone beside the locked files, with an empty ``build/``, ran 2,794 s beside
this run's CI. Both final DEFs equal those of ``rel10`` (``bf9d46c3bcff``
and ``9b95963cf260``), both levels gave SIGNOFF PASS (30 and 31 checks, the
lock check in), and 16 of 17 steps passed, the partition's hand-off failing
on its view read-back as in ``rel10``.

