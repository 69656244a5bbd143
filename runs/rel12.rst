rel12: release 1.5, port buffers, clock tree power and the partition's boundary
=================================================================================

Commit ``8baf6cb``, a clean clone at ``/work/rel12`` beside the locked files,
with ``build/`` a link to an empty folder, ``make signoff THREADS=8
RUN_ID=rel12``. It ran 2,517 s and passed all 19 of its steps, so the design
is signed off in one run. ``signoff run --release`` then ran on each level of
the same build, each with its own output folder.

Both final DEFs equal those of the recorded trial ``t9`` byte for byte
(SHA-256 ``31707ad370d2`` for the partition, ``4d93282c7f6c`` for the top),
so the figures that ``t9`` recorded in ``runs/signoff.csv`` held.
CI passed 12 of 12 steps from a clean clone with an empty ``HOME``, in 792 s
on ``8baf6cb`` and in 724 s on ``478cb7b``, which adds documents only.

.. code-block:: text

   Whole-design sign-off rel12 of commit 8baf6cb, 2517 s at 8 threads

   PASS     partition flow                         35 s
   PASS     partition sign-off                   1118 s
   PASS     partition views                        10 s
   PASS     partition hand-off                     39 s
   PASS     partition scan shift                   23 s
   PASS     partition exceptions                   13 s
   PASS     top flow                               62 s
   PASS     top sign-off                          816 s
   PASS     flat timing                            52 s
   PASS     top hand-off                           49 s
   PASS     top scan shift and bus latency        140 s
   PASS     reset from unknown state                2 s
   PASS     activity and drop counters              6 s
   PASS     partition boundary conditions           1 s
   PASS     exceptions                             15 s
   PASS     bus tracks and buffers                 39 s
   PASS     placed cells by cause                  77 s
   PASS     partition power by group               14 s
   PASS     top power by group                      8 s

   19 of 19 steps passed
   SIGNED OFF

Sign-off of each level
----------------------

Both levels gave SIGNOFF PASS with the lock check and the record check in.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_cycles=1491 synth_cells=20461 ... cell_area_um2=6.5664e+05 wire_length_um=2.1106e+06 power_mw=31.763 period_ns=7.2338 setup_slack_ns=0.52094 hold_slack_ns=0.08964
   SIGNOFF PASS beam_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed, 1 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_sample_cycles=2880 synth_cells=25445 ... cell_area_um2=6.2777e+05 wire_length_um=2.4089e+06 power_mw=164.75 period_ns=7.2338 setup_slack_ns=0.60414 hold_slack_ns=0.12726
   SIGNOFF PASS rossano_bf: 31 passed; not applicable: frozen, rebuilt, faults

The release runs on the same build (``signoff run --release``, each level in
a folder of its own) gave the partition SIGNOFF PASS. The top failed on its
mutants alone, 25 of 30 against the bar of 85%, as in every release run since
``rel9``: the command's row ``rossano_bf_release_mutants`` (``tool:``) was
tried again and stays open.

.. code-block:: text

   SIGNOFF PASS beam_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

   FAIL  mutants      1 of 2 items passed, 839 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF FAIL rossano_bf (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

Against releases 1.3 and 1.4
----------------------------

Power is at the typical corner with the workload's activity, from each level's
sign-off run, split by ``make power-groups`` (``scripts/power_groups.py``). The
top's total holds its own cells and the four partitions' sign-off figures.
Clock tree and port buffer counts are from the final layouts
(``make clock-census`` and the floorplan checks).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rel10`` (1.3)
     - ``rel11`` (1.4)
     - ``rel12`` (1.5)
   * - Whole design, workload power (mW)
     - 171.60
     - 175.91
     - 164.75
   * - Partition: clock tree above / below the clock gates (mW)
     - 6.67 / 1.23
     - 7.24 / 1.32
     - 5.81 / 1.15
   * - Partition: clock gates, registers (mW)
     - 2.45, 9.91
     - 2.45, 10.00
     - 2.45, 9.86
   * - Partition: port buffers, combinational logic, SRAMs (mW)
     - 1.82, 4.31, 6.56
     - 1.97, 4.58, 6.56
     - 1.84, 4.08, 6.56
   * - Partition: total, leakage (mW)
     - 32.95, 0.010
     - 34.12, 0.009
     - 31.76, 0.009
   * - Top's own: clock tree above / below the clock gates (mW)
     - 11.09 / 0.71
     - 10.80 / 0.69
     - 9.35 / 0.63
   * - Top's own: clock gates, registers (mW)
     - 0.04, 25.49
     - 0.04, 25.49
     - 0.04, 25.25
   * - Top's own: port buffers, combinational logic, SRAMs (mW)
     - 0.07, 1.01, 1.40
     - 0.07, 0.96, 1.40
     - 0.03, 1.00, 1.40
   * - Top's own: total, leakage (mW)
     - 39.81, 0.008
     - 39.44, 0.008
     - 37.70, 0.008
   * - Partition clock tree cells by size
     - 1,640: buf_1 18, buf_2 905, buf_4 425, buf_8 240, buf_16 52
     - 1,642: buf_1 30, buf_2 835, buf_4 386, buf_8 334, buf_16 57
     - 1,468: buf_2 1,115, buf_4 145, buf_8 208
   * - Top clock tree cells by size
     - 990: buf_4 478, buf_8 103, buf_16 69, inv_4 171, inv_8 135, 34 others
     - 1,055: buf_4 494, buf_8 127, buf_16 42, inv_4 276, inv_8 64, 52 others
     - 927: buf_2 396, buf_4 75, buf_8 107, buf_16 51, inv_4 238, 60 others
   * - Clock wiring, partition / top (mm)
     - 153.8 / 134.9
     - 174.5 / 135.8
     - 170.8 / 135.9
   * - Partition port buffers by size; farthest from its pin
     - 339 buffers (buf_1 294, buf_2 32, buf_4 12, buf_16 1), 171 ports with
       another cell first; 116.1 um
     - 449 buffers (buf_4 421, buf_1 23, buf_2 3, buf_8 2), 61 ports with an
       inverter first; 138.5 um
     - 510 buffers (buf_1 89, buf_2 32, buf_4 389); 20.97 um (bound 21.3)
   * - Top port buffers by size; farthest from its pin
     - 135 buffers, 49 ports with another cell first; 145.5 um
     - 180 buffers (buf_4 176), 4 ports with a delay cell first; 334.8 um
     - 184 buffers (buf_1 146, buf_2 7, buf_4 31); 20.43 um (bound 22.0)
   * - Placed cells: partition, top, whole design (bar 152,000)
     - 32,570, 35,284, 165,564
     - 28,923, 34,552, 150,244
     - 28,681, 34,916, 149,640
   * - Hold buffers: partition, top
     - 525 (1.04%), 753 (1.24%)
     - 610 (1.27%), 779 (1.36%)
     - 726 (1.35%), 1,065 (1.89%)
   * - Setup and hold, partition (ns)
     - +0.568, +0.091
     - +0.892, +0.095
     - +0.521, +0.090
   * - Setup and hold, top (ns)
     - +0.538, +0.103
     - +0.581, +0.086
     - +0.604, +0.127
   * - Setup and hold, flat (ns)
     - +0.568, +0.091
     - +0.450, +0.086
     - +0.518, +0.090
   * - Clock insertion and skew, partition (ns)
     - 1.659, 0.144
     - 1.863, 0.159
     - 1.704, 0.246
   * - Clock insertion and skew, flat (ns, at most 5.1 and 0.6)
     - 3.551, 0.318
     - 3.730, 0.318
     - 4.090, 0.492
   * - Read-back, partition's views, view minus netlist, slow / typ / fast
     - up to +5.5 ps (FAIL)
     - up to +2 ps at each corner (PASS)
     - up to +2 ps / +1 ps / +1 ps (PASS)
   * - Read-back, top's views, view minus netlist, slow / typ / fast
     - up to +3 ps (PASS)
     - +4.6 / +4.0 / +3.2 ps (FAIL)
     - up to +2 ps / +1 ps / +1 ps (PASS)

A port buffer counts where it is the only cell, antenna diodes apart, on its
port's net. The rel10 and rel11 layouts fail the new port buffer checks
(the placed and final floorplan checks) on both counts, which shows them
failing on real layouts as well as on the selftests' damaged copies.

Power
-----

The whole design takes 164.75 mW, 11.2 mW under release 1.4 and 6.8 mW under
release 1.3, and under the job's aim of 168 mW. Each partition takes 2.36 mW
less than in release 1.4. Its clock tree above the gates fell from 7.24 to
5.81 mW, with no ``sg13g2_buf_16`` and 208 ``sg13g2_buf_8`` against 391
``_8`` and ``_16``, because the tree now aims at 0.15 ns at the registers at
the slow corner instead of the library's 84 ps (the design plan, Partition
clock tree). Its port buffers fell from 1.97 to 1.84 mW: 121 of the 510 are
now ``sg13g2_buf_1`` or ``_2``, and the output buffers that stay
``sg13g2_buf_4`` drive the top's loads of 0.13 to 0.15 pF, whose switching
is most of their power. The top's own tree fell from 10.80 to 9.35 mW with
the same aim.

The top's registers take 25.25 mW, two thirds of the top's own power, since
3,412 of its 5,473 registers have no load enable and are clocked every cycle.
Only the RTL can change that, so it stands in the design review's table of
changes open after layout (row L1), and is not made.

Trials
------

Trial ``t5`` built the port buffers beside their pins, the partition's
constraints from release 1.4's top and, in the same worktree, a series of
partition clock trees, each judged by the flow's layout and the sign-off
command's power step alone (``signoff run --only power``, 72 s):

.. list-table::
   :header-rows: 1

   * - Tree settings
     - Partition power (mW)
     - Clock tree and gates (mW)
     - Mean insertion, skew at slow (ns, flow)
   * - release 1.4's (84 ps aim, 8 sinks, 400 um, every buffer)
     - 32.85
     - 10.41
     - 1.565, 0.165
   * - 0.15 ns aim, clusters of 150 um, buf_2 to buf_8, 400 um
     - 31.90
     - 9.65
     - 1.925, 0.257
   * - the same, clusters of 300 um
     - 31.97
     - 9.64
     - 1.933, 0.272
   * - the same, 500 um
     - 31.28
     - 9.00
     - 1.802, 0.287
   * - buf_2 and buf_4 only, 500 um
     - 30.60
     - 8.24
     - 2.096, 0.326
   * - buf_2 and buf_4 only, 380 um
     - 30.49
     - 8.11
     - 2.163, 0.274

The last was built in full as ``t5``: partition 30.49 mW, top 159.57 mW in
all, flat setup +0.424 ns. Trial ``t7`` built it again on the constraints of
``t5``'s top and gave 2.69 ns of insertion, 1,632 hold buffers and 30,071
cells a partition, which would have taken the whole design over its bar. The
on-chip variation derates on the longer unshared clock paths cost the hold
buffers. ``t8`` put ``sg13g2_buf_8`` back and spaced buffers 500 um apart:
1.64 ns, 726 hold buffers and 28,680 cells, for 31.76 mW. ``t9`` is that
commit's whole run, whose figures were recorded and which ``rel12``
reproduces.

Register port path
------------------

In ``t5`` the flat worst setup path ran from ``reg_addr[13]`` through the
register port's decode into ``u_register_port.power_direction[6]``
(+0.424 ns). The port buffer stood beside its pin, but the register was
clocked 0.26 ns before the registers' mean arrival, from which the input's
budget counts, and the path held two chains of repair inverters and three
hold buffers (0.44 ns). Two fixes were tried in worktree ``t6`` on ``t5``'s
partition and not kept:

* A placement region for the register port's registers along the east edge
  beside their pins. The flow's worst path went to -0.10 ns, from the read
  multiplexer's inputs that lie across the strip.
* A clock branch of the register port's 35 ungated registers, balanced to the
  latest branch. The branch arrived 1.15 ns before its aim, and with the
  balance buffers ahead of it the flat skew rose to 0.515 ns and the flat
  setup fell to +0.253 ns.

In ``rel12`` the register port's inputs no longer set the flat figure. The
flat worst setup path is the partition's direction grid SRAM read into
``u_part0/u_grid.read_data[14]`` (+0.518 ns), and the top's own worst is
+0.604 ns.

Partition boundary
------------------

The partition's loads and drivers now come from the sign-off extraction of
``t5``'s top, with the derivation of the constraints document (Partition
boundary conditions). On ``rel12``'s top every group passes. Four loads and
``test_mode``'s transition lie above their bands, since they were taken from
``t5``'s top and this top's nets came out a little lighter. The other
transitions above their bands are there because the next stronger kit
buffer falls below the top's transition. ``partial_pass_in``'s
``sg13g2_buf_4`` covers the top's 0.063 ns by 3% only.

.. code-block:: text

   partial_out          PASS: set_load 0.130 pF, top's worst net 0.0985 pF, above its band of 0.125 pF, so set from an earlier top
   partial_pass_out     PASS: set_load 0.135 pF, top's worst net 0.1001 pF, above its band of 0.130 pF, so set from an earlier top
   broadcast_pass_out   PASS: set_load 0.020 pF, top's worst net 0.0157 pF, inside its band up to 0.020 pF
   scan_out             PASS: set_load 0.150 pF, top's worst net 0.1376 pF, inside its band up to 0.175 pF
   clk                  PASS: set_load 0.020 pF, top's worst net 0.0151 pF, inside its band up to 0.020 pF
   broadcast_in         PASS: set_load 0.135 pF, top's worst net 0.0949 pF, above its band of 0.120 pF, so set from an earlier top
   broadcast_pass_in    PASS: set_load 0.120 pF, top's worst net 0.1017 pF, inside its band up to 0.130 pF
   partial_pass_in      PASS: set_load 0.025 pF, top's worst net 0.0179 pF, inside its band up to 0.025 pF
   rst_n                PASS: set_load 0.010 pF, top's worst net 0.0058 pF, inside its band up to 0.010 pF
   scan_en              PASS: set_load 0.015 pF, top's worst net 0.0078 pF, above its band of 0.010 pF, so set from an earlier top
   test_mode            PASS: set_load 0.010 pF, top's worst net 0.0055 pF, inside its band up to 0.010 pF
   scan_in              PASS: set_load 0.015 pF, top's worst net 0.0099 pF, inside its band up to 0.015 pF
   clk                  PASS: sg13g2_buf_4 on 0.020 pF gives 0.058 ns, top's worst transition 0.050 ns (1.15 times, inside its band)
   broadcast_in         PASS: sg13g2_buf_1 on 0.135 pF gives 0.854 ns, top's worst transition 0.450 ns (1.90 times, more than 25% above, since sg13g2_buf_2 gives 0.435 ns on that load, below the top's)
   broadcast_pass_in    PASS: sg13g2_buf_1 on 0.120 pF gives 0.761 ns, top's worst transition 0.441 ns (1.73 times, more than 25% above, since sg13g2_buf_2 gives 0.388 ns on that load, below the top's)
   partial_pass_in      PASS: sg13g2_buf_4 on 0.025 pF gives 0.065 ns, top's worst transition 0.063 ns (1.03 times, inside its band)
   rst_n                PASS: sg13g2_buf_1 on 0.010 pF gives 0.078 ns, top's worst transition 0.061 ns (1.28 times, more than 25% above, since sg13g2_buf_2 gives 0.050 ns on that load, below the top's)
   scan_en              PASS: sg13g2_buf_1 on 0.015 pF gives 0.109 ns, top's worst transition 0.067 ns (1.63 times, more than 25% above, since sg13g2_buf_2 gives 0.065 ns on that load, below the top's)
   test_mode            PASS: sg13g2_buf_2 on 0.010 pF gives 0.050 ns, top's worst transition 0.039 ns (1.27 times, more than 25% above, so set from an earlier top (sg13g2_buf_4 gives 0.043 ns))
   scan_in              PASS: sg13g2_buf_4 on 0.015 pF gives 0.050 ns, top's worst transition 0.044 ns (1.15 times, inside its band)


Failures found on the way
-------------------------

* The cell count check's selftest let its ``hold_count`` case pass on
  ``t5``: the route stage's setup repair logged 25 hold buffers, whose line
  is no net count, so the check allows up to twice that, and the case's
  shift of 20 stayed inside. The case now shifts by 20 beyond that allowance
  and is caught (9 of 9).
* On ``t9`` the top's hand-off check failed at every port by 3.6 to 4.0 ps,
  over its 3 ps tolerance. The hand-off SDC took the mean arrival of all
  registers as ``clk_io``'s latency, and the committed constraints count from
  the register nearest the mean, whose midpoint lay 3.8 ps away. The
  hand-off latency is now that register's own arrival, and both levels'
  checks pass with 0 findings.

Open
----

* The top's release run fails on its mutants (row
  ``rossano_bf_release_mutants``, ``tool:``), unchanged since ``rel9``. The
  extra bench of the top's sign-off configuration, the activity monitor,
  stands in, and the ordinary run passes the mutants with it.
* The top's registers take 25.25 mW (row L1 of the design review's table of
  changes open after layout). Another 2,061 of them have enables that
  synthesis did not turn into clock gates, and its reasons were not read.
* The partition's tree has 0.25 ns of skew against 0.16 ns in release 1.4,
  and the flat skew is 0.492 ns against the limit of 0.6 ns. The tree stage's
  skew bound of 0.15 ns is passed by the tree builder's own reading only.
* The partition's boundary values come from a trial's top, and the next top
  moves them: four loads and ``test_mode``'s transition lie above their bands
  on ``rel12``'s top, and ``partial_pass_in``'s driver covers the top's
  transition by 3%. A later top that raises that transition fails the
  boundary step.
* The port buffers' sizes follow a load share of 0.125 of max_capacitance,
  the rule of the reset and scan enable trees. It keeps the output buffers
  at ``sg13g2_buf_4`` on the top's loads, and was not tuned for power.
* The clock census has no selftest of its own; it stops when its inputs
  disagree (a power table of another level failed it). The power groups'
  sum cannot catch a lost row of the table, which its presence check and
  selftest do.
