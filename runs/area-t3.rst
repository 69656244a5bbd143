area-t3: the partition's scan enable in the flow
=================================================

Why
---

After ``area-t2`` the partition's largest single addition was the buffer
tree of ``scan_en``. Traced from the port through buffers and inverters to
its sinks in the final netlist of ``rel7``, it holds 4,490 buffers for 6,527
scan enable pins and 1,150 clock gate test enable pins; a tree of fanout 8
needs about 1,100. At placement it held 1,672, and the setup repair after the
clock tree added the rest: in ``rel7`` that repair inserted 4,304 buffers,
and its worst endpoints after the tree were the paths from ``scan_en`` into
the lanes' clock gates and the half-band filter's enabled registers.

The flow reads the partition at the functional period with ``scan_en`` free,
so that the shift paths get hold repair, and so gave its setup paths 45% of
7.2338 ns (3.035 ns after the uncertainty). No sign-off mode times them:
each holds ``scan_en`` constant by case analysis. ``scan_en`` changes only in
the test modes, whose period is 20 ns, where the same share leaves 8.78 ns
inside the partition.

What changed
------------

The flow reads ``constraints/beam_partition_flow.sdc``, which sources the
partition's constraints and gives the setup paths from ``scan_en`` two
functional periods with an input delay of 5.4676 ns, so that they get the
test modes' 8.78 ns; the hold check stays at its edge (``-hold 1``). The
sign-off modes, the hand-off SDC and the timing views still read
``constraints/beam_partition.sdc`` alone, and ``make views`` named it
(``VIEW_SDC``), since the views model the partition as its modes constrain
it. ``designs/beam_partition.json`` names the flow file as the flow's SDC.

What ran
--------

In a worktree of ``a4d0f94`` with these changes and an empty build folder,
at 8 threads: the partition's flow to GDS, ``signoff run --record`` of the
partition and its timing views; then the top's flow to GDS on those views
and ``signoff run --record`` of the top.

Results
-------

Counts are standard cells without fill and SRAMs; placement and clock tree
figures are the flow's own.

.. list-table::
   :header-rows: 1

   * - Partition
     - ``rel5``
     - ``rel7`` (``area-t2``)
     - ``scan_en`` timed for the test modes
   * - Cells after placement
     - 32,597
     - 27,424
     - 26,809
   * - Setup after placement, flow (ns)
     - WNS -0.562
     - WNS -0.273, TNS -10
     - WNS +0.501, TNS 0
   * - Cells after the clock tree and its repairs
     - 33,512
     - 32,384
     - 29,054
   * - Setup after the clock tree, flow (ns)
     - WNS -0.633
     - WNS -0.404
     - WNS +0.326
   * - ``scan_en`` tree buffers, final
     - 4,055
     - 4,490
     - 1,393
   * - ``rst_n`` tree buffers, final
     - 2,509
     - 1,324
     - 1,227
   * - Standard cells, final
     - 33,453
     - 32,570
     - 29,287
   * - Hold buffers, final
     - 699
     - 525
     - 559
   * - Cell area, final (um2)
     - 703,760
     - 688,238
     - 664,497
   * - Sign-off
     - PASS, setup +0.159, hold +0.103 ns
     - PASS, setup +0.568, hold +0.091 ns
     - PASS, setup +0.842, hold +0.102 ns

The partition's worst setup path is now a port path
(``broadcast_pass_in[28]`` into its pass station), and its power rose from
32.95 to 33.69 mW, of which 0.60 mW is clock power (10.95 against 10.35 mW),
with the clock insertion back at 1.85 ns (1.66 ns in ``rel7``).

The top, first build on this partition: SIGNOFF OPEN on the mutants alone,
setup +0.558 ns, hold +0.114 ns, 174.61 mW, 35,527 standard cells and 1,098
hold buffers (1.90% of cell area), of which 170 on the partials of
``u_part1`` and 147 on those of ``u_part2``. Its boundary check on the top's
extraction failed one group:

.. code-block:: text

   scan_in              FAIL: set_load 0.120 pF, top's worst net 0.1328 pF
   scan_en              PASS: set_load 0.200 pF, top's worst net 0.1920 pF
   broadcast_in         PASS: set_load 0.130 pF, top's worst net 0.1187 pF

Second build
------------

The loads of the groups that this top or the top of ``rel7`` came within
25% of were raised to the worst net over both top layouts with 25% added,
rounded up to 5 fF: ``partial_out`` 0.135 pF (from 0.115), ``broadcast_in``
0.150 pF (from 0.130), ``scan_en`` 0.240 pF (from 0.200) and ``scan_in``
0.170 pF (from 0.120). Both levels were then built and signed off again from
an empty build folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, first build
     - Partition, second build
     - Top, first build
     - Top, second build
   * - Standard cells, final
     - 29,287
     - 29,205
     - 35,527
     - 34,875
   * - Hold buffers
     - 559 (1.13%)
     - 592 (1.16%)
     - 1,098 (1.90%)
     - 546 (1.00%)
   * - Cell area (um2)
     - 664,497
     - 664,460
     - 633,104
     - 627,216
   * - Sign-off setup and hold (ns)
     - +0.842, +0.102
     - +0.688, +0.097
     - +0.558, +0.114
     - +0.713, +0.092
   * - Power (mW)
     - 33.69
     - 33.13
     - 174.61
     - 172.20
   * - Verdict
     - PASS
     - PASS
     - OPEN, mutants alone
     - OPEN, mutants alone

The second top puts 5 hold buffers on the partials of ``u_part1`` and none
on those of ``u_part2``. Its boundary check passes every group; the least
margins are at ``broadcast_pass_in`` (0.160 pF against 0.1562 pF) and
``rst_n`` (0.175 pF against 0.1540 pF):

.. code-block:: text

   partial_out          PASS: set_load 0.135 pF, top's worst net 0.1074 pF
   broadcast_pass_in    PASS: set_load 0.160 pF, top's worst net 0.1562 pF
   rst_n                PASS: set_load 0.175 pF, top's worst net 0.1540 pF
   scan_in              PASS: set_load 0.170 pF, top's worst net 0.1255 pF

The whole design places 4 x 29,205 + 34,875 = 151,695 standard cells, 1.83
times the specification's estimate of 83,000, against 165,564 in ``rel7``.

Both levels' second-build figures were recorded and the change landed as
``f166159``.

Clean rebuild (``rel8``)
------------------------

``make signoff THREADS=8 RUN_ID=rel8`` of ``f166159`` from an empty build
gave a partition layout other than the second build's (final DEF SHA-256
``9075ee209df9`` against ``585e79a0410f``), and its sign-off failed one
check:

.. code-block:: text

   FAIL  electrical   27 of 28 items passed, 99 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: broadcast_in[12]
   figures: ... cell_area_um2=6.6678e+05 ... power_mw=33.781 period_ns=7.2338 setup_slack_ns=0.76756 hold_slack_ns=0.093348 ...
   SIGNOFF FAIL beam_partition (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults

In that layout ``broadcast_in[12]`` drives the data pin of
``u_receiver.beat[12]`` and an antenna diode, with the port buffer gone: a
repair step removed it. The flow keeps no hold on the port buffers that
would stop that.

The two builds differ because the trial's second build did not start from
synthesis. The flow's file sources ``constraints/beam_partition.sdc``, and
the stage stamps hash ``$(SDC)``, the flow's file, alone, so the raised loads
in the sourced file did not rerun synthesis, whose stamp holds no flow
setting either. The second build therefore placed the first build's netlist,
and the clean build a netlist synthesized with the new loads (20,405 cells
against 20,389).

Decision
--------

The change was taken out again: the partition and the top are those of
``rel7``, release 1.2 stands, and ``runs/signoff.csv`` holds ``rel7``'s
figures again. The trial's gain is large (3,283 cells a partition in the
first build, the scan enable's tree from 4,490 to about 1,400 buffers), so
it is the next area job, with three additions before it is tried again:
the stage stamps hash every constraint file that the flow's file sources,
the port buffers are held against removal by the repairs, and the whole
run from an empty build decides, not a build that reuses stages.
