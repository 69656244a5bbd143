closure: boundary conditions, station clocking and per-corner views
===================================================================

These runs took the design from the layouts of ``l3-aim`` and ``top-h1`` to
the state that the whole-design sign-off judges. The trial builds ran the flow
of both levels (about one minute for the partition and two for the top) and
were judged on the flow's own timing and extraction. ``so-r1`` and ``so-r2``
are whole runs of ``make signoff``.

Partition timing views
----------------------

The partition's three timing views were written on the flow's nominal SPEF.
They now read each corner's SPEF from the partition's sign-off run, which
extracts max RC at the slow corner and min RC at the fast one (nominal times
1.12 and 0.88). On the layouts of ``l3-aim`` and ``top-h1``, with the top's
own wires unchanged, the worst slack through the partition pins moved as
follows (``func`` mode, top's flow SPEF, one timer session a corner).

.. list-table::
   :header-rows: 1

   * - Pins
     - Setup, slow, nominal view (ns)
     - Setup, slow, per-corner view (ns)
     - Hold, fast, nominal view (ns)
     - Hold, fast, per-corner view (ns)
   * - ``partial_out``, ``partial_pass_in``
     - +4.312
     - +4.137
     - +0.199
     - +0.197
   * - ``partial_pass_out``
     - +4.093
     - +3.790
     - +0.192
     - +0.231
   * - ``broadcast_pass_out``, ``broadcast_in``
     - +3.632
     - +3.463
     - +0.304 / +0.295
     - +0.285 / +0.256
   * - ``broadcast_pass_in``
     - +3.648
     - +3.568
     - +0.283
     - +0.246

The slow views lose 0.08 to 0.30 ns of setup, and the fast ones up to 0.04 ns
of hold. Nothing failed, but the top had been timed on views that were kind to
it at both corners.

Partition boundary conditions
-----------------------------

The partition loaded its outputs with 10 fF and drove its inputs by a
``sg13g2_buf_4`` with no wire, while the top hung up to 0.23 pF on a partition
output and the broadcasts reached 1.17 ns of transition at the partition pins.
Reading the top's nets showed that most of that load was the partition's own
wire: the placer had pulled each port buffer to its logic, so up to 0.09 pF
of wire inside the partition hung on each pin. The port buffers now stand
beside their pins (``PORT_BUFFERS_AT_PINS``), and the SDC loads each group
with the top's worst net (``doc/constraints.rst``, Partition boundary
conditions). The trial builds gave, on the top's nominal extraction:

.. list-table::
   :header-rows: 1

   * - Top's worst at the partition pins
     - ``top-h1`` layout
     - Port buffers at the pins, derived loads
   * - Transition at ``broadcast_in``
     - 0.978 ns
     - 0.392 ns
   * - Transition at ``broadcast_pass_in``
     - 1.171 ns
     - 0.416 ns
   * - Transition at ``partial_pass_in``
     - 0.535 ns
     - 0.093 ns
   * - Net on ``broadcast_pass_out``
     - 0.156 pF
     - 0.015 pF
   * - Net on ``partial_pass_out``
     - 0.231 pF
     - 0.089 pF

The first whole run, ``so-r1`` (commit d8937f7), set input transitions in
place of a driving cell, and the partition's sign-off run failed its ``sdc``
check on every input:

.. code-block:: text

   FAIL  sdc          26 of 29 items passed, 215 s
           fail driver/func: broadcast_in[0], broadcast_in[10], broadcast_in[11] and 231 more: no set_driving_cell for both edges, min and max

Each input group's net is now a load on the port behind a ``sg13g2_buf_1``,
the clock port's behind a ``sg13g2_buf_8``, and the partition's
``[[timing.port]]`` entries give the same drivers and loads. A trial sign-off
run of the partition with ``--only sdc,slack,electrical`` then passed, with
setup at +0.272 ns.

Station clocking
----------------

On the ``top-h1`` layout the north row's partials took 163 hold buffers and
the south row's 50. The trunk and the partition taps were not the cause:
``u_part1`` and ``u_part2`` had their clock pins within 0.5 ps of each other.
The strip's register tree, which also clocked the bus stations, reached the
north alignment and strip stations about 40 ps later than the south ones
(means of 3.699 and 3.690 ns against 3.658 and 3.654 ns at the slow corner,
at clock tree synthesis), and a partial arrives at its station close to the
station's clock, so most of those bits fell under the flow's hold margin of
0.1 ns. Three trial builds of the top tried branches of their own for the
stations.

.. list-table::
   :header-rows: 1

   * - Build
     - Hold buffers on ``u_part1`` partials (out, pass)
     - On ``u_part2`` partials (out, pass)
     - Top's hold buffers
   * - ``top-h1``, stations on the register tree
     - 111, 52
     - 37, 14
     - 829
   * - all stations on one branch, no lead
     - 64, 45
     - 102, 60
     - 1,114
   * - partial stations on their own branch, 0.15 ns lead
     - 4, 13
     - 9, 7
     - 683
   * - the same, and broadcast stations lagging by 0.15 ns
     - 0, 0 (but 77 and 79 on the western partials into ``u_part1`` and
       ``u_part2``)
     - 4, 0
     - 1,212

One branch for every station balanced north against south but left the
partials at their stations' clock. A lead of 0.15 ns for the partial stations
alone, which have over 4 ns of setup slack, took most of the partials' hold
buffers away. Lagging the broadcast stations as well moved the hold onto the
segments between the partitions, so it was dropped. A further trial that added
balance buffers one at a time showed that the balance step takes every buffer
at the first one's delay (0.14 to 0.165 ns, with the wire to the branch root),
while a chained buffer adds about 0.05 ns. The branches then end within 0.06
ns of their aims instead of within one step, but the partial stations' lead
shrank and their hold buffers came back (74 and 46), so that change was not
kept either. It stays a weakness of the balance step.

``so-r2`` (commit c9258f2) built the kept flow. Its partial segments took no
hold buffers at all, north or south. The broadcast into ``u_part2`` took 32,
against 1 into ``u_part1``, so the rows are not yet even on the broadcasts.

Sign-off runs
-------------

``so-r2`` failed only the partition's record check, since the boundary
conditions had moved its figures beyond 2% of ``runs/signoff.csv``:

.. code-block:: text

   FAIL  record       12 of 15 items passed, 0 s
           fail cell_area_um2: 7.1131e+05, recorded as 6.6725e+05 (within 1.33e+04)
           fail power_mw: 33.15, recorded as 31.447 (within 0.629)
           fail setup_slack_ns: 0.27239, recorded as 0.50763 (within 0.145)

The partition's stronger output drivers, the port buffers and the input
drivers of its SDC explain all three. Both levels were then run whole with
``--record`` on the layouts of ``so-r2``: the partition gave SIGNOFF PASS and
the top SIGNOFF OPEN, with only the mutants open, and ``runs/signoff.csv``
holds their figures (commit 48dbcfd).

Whole runs after the record
---------------------------

``so-r3`` (commit 6bc967d) was stopped during the partition's sign-off run,
because the flat timing compared the layouts byte by byte and a sign-off run
writes the top's DEF groups in another order; ``scripts/same_layout.py`` now
compares them with the group order left out. ``so-r4`` (commit b72a415) passed
the partition's flow, sign-off (SIGNOFF PASS), views, hand-off, scan shift and
exceptions, but built the top with the partition's SDC:

.. code-block:: text

   Warning: [SDC-002] constraints/beam_partition.sdc:26: get_ports: nothing is named partial_out[*]
   fail setup/func/slow_1p08V_125C: -2.3855 ns (at least 0), reg_addr[11] to u_register_port.reg_rdata[24]$_DFF_PP0_/D

The make of the whole run exported the partition's ``SDC`` into the
environment of the top's make, which kept it (``SDC ?=``). Each level's make
now starts from the caller's environment without the variables that the
calling make set. On the sign-off extraction of the top of c9258f2 the
boundary check failed for four input groups (``broadcast_pass_in`` 0.123 pF,
``partial_pass_in`` 0.027, ``scan_en`` 0.154, ``test_mode`` 0.108 against the
SDC's 0.120, 0.020, 0.140 and 0.085), so their loads were raised, and the
partition was signed off again with ``--record`` on commit 6e8a379: SIGNOFF
PASS, setup +0.159 ns, hold +0.103 ns, 33.27 mW. ``so-r5`` (commit f534902)
stopped at its first line, because make expanded the recipe's file function
before the folder existed. ``so-r6`` (commit a291cd3) was stopped at the end of
the session, before its first stage finished, so no whole run of the current
commit has been made.

Whole runs of the release
-------------------------

``rel1`` (commit ``515070c``) was the first whole ``make signoff`` from an
empty build to finish. It passed 14 of 17 steps. The top failed sign-off's
``min_period`` check on the partition's slow view, whose session had kept the
layout tool's repair aim, and two of the project's own steps failed: the
exceptions table had no run name, and the cell count by cause met tool lines
that leave part of a repair uncounted. ``rel3`` (commit ``997116a``), with all
three fixed and the top's new figures recorded, passed 15 of 17 steps: the top
is OPEN on the mutants alone, and the read-back of the hand-off views fails its
bar of 3 ps. ``runs/rel1.rst`` and ``runs/rel3.rst`` record both. With the
top's port buffers beside their pins, the top's views passed their read-back
(trial ``top-pb1``), and ``rel5`` (commit ``cd5a01a``) passed 15 of 17 steps
again: the top is OPEN on the mutants alone, and only the partition's
read-back fails, by 4.4 ps at the slow corner, which ``signoff/pending`` now
lists (``runs/top-pb1.rst`` and ``runs/rel5.rst``).
