rel14: release 1.7, the top laid out afresh with the mended table queue
========================================================================

Commit ``d76ccb3``, a clean clone with ``build/`` a link to an empty folder,
``make signoff THREADS=8 RUN_ID=rel14``. It built the partition from its RTL,
wrote the top's patched sources (``make source``), laid the top out from them
on the partition's views, and judged both levels and every check of the
project's own. It ran 3,212 s and passed all 20 of its steps, so release
1.7 is signed off in one run. The clone stood outside the project's folder,
where no locked files lie beside it, so both levels' lock checks had nothing
to compare (N/A). ``signoff run --release`` then ran on both levels of the
same build, each with its own output folder, the partition's from that clone
and the top's from a second clone of the same commit beside the locked files,
whose ``build/`` links to the same build; there both levels' lock checks
passed.

.. code-block:: text

   Whole-design sign-off rel14 of commit d76ccb3, 3212 s at 8 threads
   PASS     partition flow                         47 s
   PASS     partition sign-off                   1346 s
   PASS     partition views                        14 s
   PASS     partition hand-off                     61 s
   PASS     partition scan shift                   33 s
   PASS     partition exceptions                   23 s
   PASS     top source                              0 s
   PASS     top flow                               94 s
   PASS     top sign-off                          979 s
   PASS     flat timing                            72 s
   PASS     top hand-off                           71 s
   PASS     top scan shift and bus latency        218 s
   PASS     reset from unknown state                4 s
   PASS     activity and drop counters             11 s
   PASS     partition boundary conditions           2 s
   PASS     exceptions                             24 s
   PASS     bus tracks and buffers                 66 s
   PASS     placed cells by cause                 114 s
   PASS     partition power by group               22 s
   PASS     top power by group                     12 s


Cause and fix
-------------

At release 1.6 the top's table queue sent nothing while the strobe count was
63, the last strobe interval before a sample strobe. When the PDM strobes stop
in that interval it never ends, so a table read got no ``reg_ack`` until the
strobes resumed, and every register request behind it waited too. Sending in
that interval as well would let a table access reach the partitions while the
sample start behind it is on its way, and a run of the new bench case
``queue_hold`` on release 1.6's RTL with only that condition removed gave
wrong lobe words (a hold of 0 cycles where 1 to 3 were due, and wrong lobe
words from cycle 61,010).

The patch (``eco/rtl.patch``, ``steering_control``) lets the queue send in
every cycle outside a scan but the strobe's own cycle, and holds a sample
start that meets an access on its way (a read until its word returns, a write
for the 4 beats from its broadcast) until the access is done. Acceptance,
overruns and the sample count stay at the strobe, and the scan-busy window
counts from the broadcast beat. Two new runs of the top bench catch the fault:

.. code-block:: text

   release 1.6 RTL, queue_stop, 3 lanes:
   ERROR cycle 16020 register op 524: read 0x500a requested in cycle 13140: no acknowledge within 2880 cycles
   release 1.6 RTL, queue_hold, 3 lanes: 30 register and 102 lobe errors
   patched RTL, queue_stop: read 0x500a requested in cycle 13140, acknowledged after 13 cycles
   patched RTL, queue_hold: every hold as planned, 0 to 11 cycles; PASS

Both fail on release 1.6's RTL and pass on the patched RTL at 3 and 5 lanes,
and pass at 4 lanes in the lane-count test (44 of 44 runs at 4 and 5 lanes).
The sixteen other top runs pass on the patched RTL.

The layout
----------

The top was laid out again from the patched RTL with the floorplan,
constraints and scripts of release 1.6, rather than changed by a second
functional ECO on release 1.6's routed top. The partition's flow is unchanged
and gives release 1.5's layout again. The trial ``q17-trial`` ran the same
flow in the working build and recorded the top's sign-off in
``runs/signoff.csv``. The rebuilt final DEFs of ``rel14`` equal the trial's
byte for byte (SHA-256 ``31707ad370d2`` for the partition, which is release
1.5's, and ``165cb3052d94`` for the top), so the recorded figures held: the
record check passed 16 of 16 at the top and 15 of 15 at the partition.

.. code-block:: text

   global route: Overflow: 1 tracks on 1 gcell edges, then 0 in the final congestion report
   route: check_drc: 0 violations; 0 net and 0 pin antenna violations
   flow at the final layout: setup WNS +0.0035 ns, hold WNS +0.0896 ns (the flow's sign-off aim)
   PASS hold buffers: 1006 cells, 10242 um2, 1.63% of 626532 um2 of standard cells (limit 10%)

Sign-off of the top
-------------------

Both levels gave SIGNOFF PASS, the partition with 29 checks and the top with
30; the lock checks were N/A in this clone (above). Coverage of the patched
RTL over all benches is 100% of lines and 99.81% of branches.

.. code-block:: text

   setup/func/slow_1p08V_125C  0.38616 ns, reg_addr[0] to u_register_port.frame_length[8]$_DFFE_PP1P_/D
   hold (worst, fast corner)   0.094405 ns
   coverage branches           99.814 %, 536 of 537 covered; not steering_control.sv:174 (else)
   mutants                     all: 83.3% by the design's own bench alone, which is what binds at a release
   figures: bench_sample_cycles=2880 synth_cells=25331 cell_area_um2=6.2653e+05 wire_length_um=2.4227e+06 power_mw=164.45 setup_slack_ns=0.38616 hold_slack_ns=0.094405
   SIGNOFF PASS rossano_bf: 30 passed; not applicable: lock, frozen, rebuilt, faults

The worst setup path is a register port input, held to its budget of 3.6 ns
from the tree's latency, into the ``FRAME_LENGTH`` register. The branch that
no bench reaches is the overrun counter's saturation, as before. Flat timing
across both levels on the sign-off extraction:

.. code-block:: text

   slow     func          0.385    0.000        0      0.295    0.000        0
   typ      func          1.515    0.000        0      0.170    0.000        0
   fast     func          2.198    0.000        0      0.090    0.000        0
   PASS insertion slow: 3.810 ns at u_broadcast_strip3.data_out[0]$_DFF_PP0_/CLK (at most 5.1)
   PASS skew slow: 0.577 ns, u_partial_strip1.data_out[30]$_DFF_PP0_/CLK to u_broadcast_strip3.data_out[0]$_DFF_PP0_/CLK (at most 0.6)

The release runs on the same build: the top failed on its mutants alone, 25
of 30 against the bar of 85%, with the survivors of releases 1.5 and 1.6 (1,
10, 14, 15 and 23), none in the patches. The row
``rossano_bf_release_mutants`` (``tool:``) stands. The partition passed its
release run: ``SIGNOFF PASS beam_partition: 29 passed; not applicable: lock,
frozen, rebuilt, levels, faults``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   FAIL  mutants      1 of 2 items passed, 1121 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF FAIL rossano_bf (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The top's release run was repeated later with signoff 1.6d on a working build
whose top and partition DEFs are those of this run (SHA-256 ``165cb3052d94``
and ``31707ad370d2``), with ``--out build/signoff/rossano_bf.rel15``. It gave
the same verdict and the same five survivors, and the lock check passed.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   FAIL  mutants      1 of 2 items passed, 1041 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF FAIL rossano_bf (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

Placed cells by cause: every added and removed cell of both levels has a
cause and the logs' counts agree, and the whole design places 149,523 cells,
1.80 times the specification's estimate of 83,000.

Against release 1.6
-------------------

The partition is the same layout, so its figures are those of ``rel12``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rel13`` (1.6)
     - ``rel14`` (1.7)
   * - Top setup / hold slack at sign-off (ns)
     - +0.570 / +0.128
     - +0.386 / +0.094
   * - Flat setup, slow, functional (ns)
     - +0.518
     - +0.385
   * - Flat hold, worst corner (ns)
     - +0.072
     - +0.090
   * - Flat insertion / skew, slow (ns)
     - 4.090 / 0.492
     - 3.810 / 0.577
   * - Top's cells from synthesis / placed
     - 25,222 / 35,113
     - 25,331 / 34,799
   * - Whole design, placed cells
     - 149,837
     - 149,523
   * - Hold buffers, top
     - 1.88% (1,065 cells)
     - 1.63% (1,006 cells)
   * - Workload power, whole design (mW)
     - 164.76
     - 164.45
   * - IR drop, top
     - 0.097%
     - 0.077%
   * - Top chains (flops)
     - 2,741 and 2,736
     - 2,746 and 2,746

The new layout has a shorter clock tree (3.810 against 4.090 ns of
insertion) and less setup margin: the top's setup slack fell by 0.18 ns, on a
register port input, and the flat skew rose by 0.085 ns, to 23 ps inside its
limit, between two of the top's own bus station registers. Both are met.

Not checked, and weaknesses
---------------------------

* The queue runs and the mute runs stand as an extra bench, since the main
  bench holds the command's limit of 12 runs, so they do not count at a
  release, where the command takes the main bench alone.
* The flat skew of 0.577 ns leaves 23 ps to the limit of 0.6 ns.
* ``queue_hold`` places each access in an exact cycle on an empty queue; it
  does not cover holds with a full queue behind the access. The bound of
  1,519 cycles on a table read rests on reading the RTL (``runs/figures.rst``).
* The rtl check proves the top's netlist against the patched RTL with 105 of
  its 18,023 compare points resting on 20,000 random cycles, as at release
  1.6 (104 of 17,978).
* The release runs of the partition ran in a clone with no locked files
  beside it, so its lock check there was N/A; the lock check of both levels
  passed in the second clone (``signoff run --only lock``) and in the
  working checkout's trial.
