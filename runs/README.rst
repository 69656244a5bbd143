Runs
====

Each row is one run of the partition flow that decided something. Its record
is the ``.rst`` file of the same name in this folder. Timing is at the slow
corner (1.08 V, 125 C) with 5% derates, 0.22 ns setup and 0.05 ns hold
uncertainty, scan flops and clock gates in place. WNS and TNS are setup
figures over every path group. Runs that stop at placement or global route
have ideal clocks, and their area is the cells and SRAMs that placement
reports, with the utilization expected on the final layout in brackets. Runs
that reach GDS give the sign-off command's figures on extracted wires, worst
over the three modes, with hold the worse of the slow and fast corners, and
the area and utilization of the final layout. Cells are the standard cells
placed, SRAMs and fill apart. DRC is the marker count of the kit's rules.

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
   * - ``l3-routed``
     - sign-off (GDS)
     - +0.74
     - 0
     - +0.09
     - 0
     - 0
     - 1,007,655
     - 49.2%
     - 30,869
   * - ``l3-h1185``
     - sign-off (GDS), PASS
     - +0.68
     - 0
     - +0.09
     - 0
     - 0
     - 1,007,457
     - 52.1%
     - 31,381
   * - ``l3-aim``
     - sign-off (GDS), PASS
     - +0.51
     - 0
     - +0.09
     - 0
     - 0
     - 997,280
     - 51.6%
     - 30,101
   * - ``area-t1``
     - sign-off (GDS), PASS; placement timed against the clock tree
     - +0.204
     - 0
     - +0.100
     - 1 gcell edge over adjusted capacity, with free tracks
     - 0
     - 1,022,007
     - 52.8%
     - 31,618
   * - ``area-t2``
     - sign-off (GDS), PASS; ``rst_n`` at 30% outside, ``scan_out`` at 0.065 pF
     - +0.568
     - 0
     - +0.091
     - 0
     - 0
     - 1,018,269
     - 52.6%
     - 32,570
   * - ``area-t3``
     - sign-off (GDS), PASS; ``scan_en`` timed for the test modes in the flow,
       second build with raised port loads
     - +0.688
     - 0
     - +0.097
     - 0
     - 0
     - 994,491
     - 51.4%
     - 29,205
   * - ``area-t4``
     - sign-off (GDS), PASS; test controls timed from the test protocol,
       planned and held reset and scan enable trees, clock root buffer,
       drivers and loads from this job's top (trial ``tD``)
     - +0.892
     - 0
     - +0.095
     - 0
     - 0
     - 995,582
     - 51.5%
     - 28,923

``l4-place`` is the first placement of the full RTL at 4 lanes without
inferred clock gates, on a die of 1,650 x 1,425 um. ``l3-cg`` is the partition
at 3 lanes with clock gating, on the die of 1,650 x 1,250 um that its own
utilization gives. Between them, one placement at 3 lanes on the old die
reached 45.6% expected utilization and failed the floorplan check. Its record
is part of ``l3-cg``. ``l3-routed`` added the clock tree, routing, the ECO
stage and the GDS, and failed sign-off on four unread broadcast bits and a
missing record, and the floorplan check on 49.2% utilization. ``l3-h1185`` is
the same flow on a die of 1,650 x 1,185 um, which passed sign-off whole.
``l3-aim`` has the RTL that opens the lane clock gates during reset, and the
layout tool's timing aimed at sign-off's slow corner, and passed sign-off
whole.
``area-t1`` timed the placement against the clock tree still to come, which
kept 36,000 um2 fewer repair buffers than the ideal-clock placement of
``rel5`` (33,453 cells, 1,033,791 um2, setup +0.159 ns), and passed sign-off
whole. A second draw of both placements gave the opposite order, so the
setting was taken out and the partition is again that of ``rel5``.
``area-t2`` gave the reset's release 70% of the period inside the partition,
which halved its reset tree and left 883 fewer cells, and raised the
``scan_out`` load to a later top's net. ``area-t3`` timed the scan enable's
setup paths in the flow for the test modes' period, which cut its tree from
4,490 to about 1,400 buffers and the partition to 29,205 cells, and raised
four port loads after its first top exceeded the ``scan_in`` load. Its clean
rebuild, ``rel8``, gave another partition layout, which failed sign-off, so
the change was taken out again and the partition is that of ``rel7``.
``area-t4`` timed ``scan_en`` and ``test_mode`` at both levels from the test
protocol, held the port buffers against the repairs, planned the reset and
scan enable trees at placement and held them, started the clock tree at a
root buffer beside the pin, and took the input drivers and loads from the
top built on that partition. Its trials ``tA`` to ``tC`` and the recorded
build ``tD`` are in ``runs/area-t4.rst``. The whole runs of ``make signoff``
are in the top's table.

Top
---

Each row is one run of the top's flow that decided something, with its record
of the same name. Timing is that of the layout tool at the slow corner, as for
the partition, in the functional mode up to global route and in the flow's own
SDC after it, with the clock tree propagated from ``top-r1`` on. The tool's
figures after the tree carry its sign-off aim, which reads the top 15% slower
for its clock gates, and the records give sign-off's own figures beside them.
Area is the standard cells, fill left out, and cells count them too, antenna
diodes included. Overflow is that of global route before the clock tree, and
DRC the detailed router's count.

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
     - Cells
   * - ``top-place``
     - global route
     - -0.40
     - -2.45
     - -0.69
     - 67 tracks (Metal2 56, Metal4 11)
     - not routed
     - not kept
     - 30,027
   * - ``top-lane``
     - global route
     - -1.40
     - -13.9
     - -0.68
     - 0
     - not routed
     - 597,466
     - 31,275
   * - ``top-r1``
     - GDS
     - -0.06
     - -0.07
     - +0.10
     - 0
     - 0
     - 619,173
     - 34,904
   * - ``top-final``
     - GDS
     - -0.003
     - -0.003
     - +0.09
     - 1 track (Metal2, steering logic)
     - 0
     - 628,312
     - 35,268

   * - ``top-h1``
     - GDS, sign-off OPEN
     - -0.003
     - -0.003
     - +0.09
     - 1 track (Metal2, steering logic)
     - 0
     - 628,312
     - 35,268

   * - ``so-r2``
     - GDS, partition PASS after ``--record``, top OPEN (mutants)
     - +0.545
     - 0
     - +0.100 (flat, fast)
     - 0
     - 0
     - 631,291
     - 35,459
   * - ``so-r4``
     - top signed off on the wrong SDC, FAIL
     - -2.39
     - -199.6
     - -0.018
     - 0
     - 0
     - not kept
     - not kept

   * - ``rel1``
     - GDS, partition PASS, top FAIL (views' ``min_period``, mutants)
     - +0.550
     - 0
     - +0.102
     - 0
     - 0
     - 633,015
     - 35,963
   * - ``rel3``
     - GDS, partition PASS, top OPEN (mutants); release run
     - +0.704
     - 0
     - +0.096
     - 0
     - 0
     - 629,205
     - 35,150
   * - ``rel4``
     - as ``rel3``, on the release commit; release run
     - +0.704
     - 0
     - +0.096
     - 0
     - 0
     - 629,205
     - 35,150
   * - ``top-pb1``
     - GDS, top OPEN (mutants, figures moved); port buffers at the pins, trial
     - +0.552
     - 0
     - +0.110
     - 0
     - 0
     - 633,055
     - 35,646
   * - ``rel5``
     - GDS, partition PASS, top OPEN (mutants); release run of release 1.1
     - +0.552
     - 0
     - +0.110
     - 0
     - 0
     - 633,055
     - 35,646
   * - ``top-pb2``
     - GDS, flow only; stations' clock lead held at 0.15 ns or more, not kept
     - +0.109 (flow)
     - 0
     - +0.051 (flow)
     - 2 gcell edges over adjusted capacity, with free tracks
     - 0
     - 635,512
     - not counted
   * - ``rel6``
     - GDS, partition PASS, top OPEN (mutants); whole run on the partition
       timed against the tree, failed its boundary and cell-count steps
     - +0.442
     - 0
     - +0.109
     - 0
     - 0
     - 634,644
     - 35,857
   * - ``area-t2``
     - GDS, top OPEN (mutants); on the partition of ``area-t2``
     - +0.538
     - 0
     - +0.103
     - 0
     - 0
     - 628,528
     - 35,284
   * - ``rel7``
     - GDS, partition PASS, top OPEN (mutants); release run of release 1.2
     - +0.538
     - 0
     - +0.103
     - 0
     - 0
     - 628,528
     - 35,284
   * - ``area-t3``
     - GDS, top OPEN (mutants); second build, on the partition of ``area-t3``
     - +0.713
     - 0
     - +0.092
     - 0
     - 0
     - 627,216
     - 34,875
   * - ``rel8``
     - partition sign-off FAIL (a port without its buffer); whole run of
       ``f166159`` stopped after the top's flow, not kept
     - not run
     -
     -
     -
     -
     -
     -
   * - ``rel9``
     - GDS, partition PASS, top OPEN (mutants); whole run of ``dc1f8bf`` on a
       new machine, the layouts of ``rel7`` byte for byte
     - +0.538
     - 0
     - +0.103
     - 0
     - 0
     - 628,528
     - 35,284
   * - ``rel10``
     - GDS, partition PASS, top PASS; whole run of ``f3aea8d``, with the
       activity monitor as an extra bench, the layouts of ``rel7``
     - +0.538
     - 0
     - +0.103
     - 0
     - 0
     - 628,528
     - 35,284
   * - ``rel11``
     - GDS, partition PASS, top PASS; whole run of ``6e4afbf``, the area job
       of ``area-t4``, the layouts of its build ``tD``
     - +0.581
     - 0
     - +0.086
     - 0
     - 0
     - 628,127
     - 34,552
   * - ``rel12``
     - GDS, partition PASS, top PASS; whole run of ``8baf6cb``, port buffers
       beside their pins and the tree for power, the layouts of ``t9``
     - +0.604
     - 0
     - +0.127
     - 0
     - 0
     - 627,772
     - 34,916
   * - ``eco-trial``
     - GDS, ECO'd top PASS; the lobe mute as a functional ECO on the top of
       ``rel12``, recorded
     - +0.570
     - 0
     - +0.128
     - 0
     - 0
     - 629,974
     - 35,113
   * - ``rel13``
     - GDS, partition PASS, ECO'd top PASS; whole run of ``dc0d80c``, release
       1.5 rebuilt and the lobe mute ECO on its top
     - +0.570
     - 0
     - +0.128
     - 0
     - 0
     - 629,974
     - 35,113
   * - ``q17-trial``
     - GDS, top PASS; the top laid out afresh from its patched sources with
       the mended table queue, recorded
     - +0.386
     - 0
     - +0.094
     - 0
     - 0
     - 626,532
     - 34,799
   * - ``rel14``
     - GDS, partition PASS, top PASS; whole run of ``d76ccb3``, release 1.7
     - +0.386
     - 0
     - +0.094
     - 0
     - 0
     - 626,532
     - 34,799

``so-r2`` and ``so-r4`` are whole runs of ``make signoff``; ``runs/closure.rst``
records them with the trial builds around them. ``rel1`` and ``rel3`` are the
whole runs from an empty build of this round, with records of their own;
``rel3`` gave release 1.0 its figures, and ``rel4`` ran the release commit
whole again with the same result. ``top-pb1`` tried the top's port buffers
beside their pins, and ``rel5``, the whole run with them, gave release 1.1 its
figures. ``top-pb2`` tried a larger clock lead for the partial stations.
``rel6`` ran the whole design on the partition of ``area-t1`` and failed two
of the project's steps. Its layouts were not kept, and release 1.1 stands.
``area-t2`` built the top on the partition with the new reset budget, and
``rel7``, the whole run from an empty build on that commit's successor, gave
release 1.2 its figures with the same layouts.
``rel8`` was the whole run of ``area-t3``'s commit from an empty build; its
partition failed sign-off and it was stopped (``runs/rel8.rst``).
``mut8`` ran the top's mutants alone and repeated their proofs' analyses
with longer processor limits (``runs/mut8.rst``); it has no layout.
``rel9`` rebuilt the head of release 1.2 on a new machine and gave the
layouts and figures of ``rel7`` again (``runs/rel9.rst``). ``mut9`` ran the
top's mutants with the main bench alone again, 25 of 30 as before, and
``mut10`` with the activity monitor as an extra bench, 27 of 30 (``runs/mut9.rst``,
``runs/mut10.rst``); neither has a layout. ``rel10``, the whole run with the
extra bench, gave both levels SIGNOFF PASS (``runs/rel10.rst``). ``rel11``,
the whole run of the area job ``area-t4``, gave both levels SIGNOFF PASS
again and the whole design 150,244 standard cells (``runs/rel11.rst``).
``t5`` to ``t9`` are the trial builds of release 1.5 and ``rel12`` its whole
run, which gave both levels SIGNOFF PASS, the whole design 164.75 mW and
149,640 standard cells (``runs/rel12.rst``). ``eco-trial`` ran the lobe mute
ECO on the build of release 1.5 and recorded the ECO'd top's sign-off, and
``rel13``, the whole run with the ECO, gave release 1.6 its figures with the
same ECO'd layout: the partition and the ECO'd top SIGNOFF PASS, the whole
design 164.76 mW and 149,837 standard cells (``runs/rel13.rst``).
``q17-trial`` laid the top out afresh from its patched sources, with the
mended table queue, in the working build and recorded its sign-off, and
``rel14``, the whole run from an empty build, gave release 1.7 its figures
with the same layouts: both levels SIGNOFF PASS, the whole design 164.45 mW
and 149,523 standard cells (``runs/rel14.rst``).
The top's rows give its own figures, with the partition's in
``runs/rel3.rst``, ``runs/rel5.rst`` and ``runs/rel7.rst``.

``top-place`` held the broadcast launch registers in a band on the strip's
centre line. ``top-lane`` dropped that band, kept a lane free of cells along
the strip's west edge and padded the station flops. ``top-r1`` added the top's
own clock tree, routing, the ECO stage and the GDS, with the partition's routed
views. ``top-final`` is the same flow with the strip's small clock gates moved
onto its registers' tree, each SRAM's registers beside its pins and each row's
stations in front of its bus pins, on the partition's smaller outline of
1,650 x 1,185 um. Sign-off passed 26 of its checks, with setup +0.61 ns and
hold +0.11 ns; its misses stand in ``signoff/pending``. ``top-h1`` is the same
flow run again from the committed files into an empty folder, with an
identical layout, timed flat across both levels and signed off whole on the
partition's final run: every check passed but the mutants, which stay open at
25 of 30.
