Rossano-BF constraints
======================

Rossano-BF has one clock, ``clk``, which drives every register of the top and
of the four partitions. Both levels are constrained in three modes, and every
port has a budget that counts from the mean clock arrival at its own level's
registers. The constraints are in ``constraints/``, one common file for each
level and one small file for each mode.

Modes and files
---------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - Case analysis at the top
     - Case analysis in the partition
     - Files
   * - ``func``
     - 7.2338 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
     - ``scan_en`` = 0
     - ``rossano_bf_func.sdc``, ``beam_partition_func.sdc``
   * - ``shift``
     - 20 ns
     - ``scan_en`` = 1, ``test_mode`` = 1
     - ``scan_en`` = 1
     - ``rossano_bf_shift.sdc``, ``beam_partition_shift.sdc``
   * - ``capture``
     - 20 ns
     - ``scan_en`` = 0, ``test_mode`` = 1
     - ``scan_en`` = 0
     - ``rossano_bf_capture.sdc``, ``beam_partition_capture.sdc``

A mode file sets ``mode``, ``clock_period`` and the case analysis, and then
sources the common file of its level (``rossano_bf.sdc`` or
``beam_partition.sdc``). Sign-off reads the mode files. The flow reads the
common file alone, which falls back to the functional period and leaves
``scan_en`` and ``test_mode`` free, so that the shift paths are timed and get
hold repair in the same run. Without a mode, both levels then time the paths
of ``scan_en`` and ``test_mode`` themselves as the test protocol drives them
(see Test controls in the flow below). Nothing inside the partition reads
``test_mode``, so the partition's mode files set only ``scan_en``.

Every mode uses the same clock settings:

* setup uncertainty 0.22 ns and hold uncertainty 0.05 ns,
* derates of 0.95 early and 1.05 late on cells and nets, clock and data,
* at the partition, the drivers and loads that the top gives its ports (see
  Partition boundary conditions below). The top's own ports keep a
  ``sg13g2_buf_4`` driving every input and 10 fF on every output.

The common files can be read again after clock tree synthesis. Set
``::clock_tree_built`` to 1 first. The clock is then propagated, and every port
delay is set against the register whose clock arrival is nearest the mean (a
``-reference_pin`` from ``at_mean_arrival``). Before the tree the same lines
give plain delays against the ideal clock. When you write the partition's
timing views, set ``timing_view`` to 1 before reading ``beam_partition.sdc``.
The input drivers and loads are then left out, because a driver on the clock
port would be counted into every arc of the views, and the top drives that pin
from its own tree.

The SDC sets no ``set_max_transition`` or ``set_max_fanout``. The library's
limits apply, including its fanout limit of 8 on the clock tree.

Top port budgets
----------------

The budgets of the top are the specification's. In the test modes every port
takes 30% of the 20 ns period, because no named budget applies there.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay, ``func``
     - Output delay, ``func``
     - Input and output delay, ``shift`` and ``capture``
   * - ``pdm_data``, ``pdm_strobe``
     - 2.9 ns
     -
     - 6.0 ns
   * - ``lobe_ready``, and ``lobe_valid``, ``lobe_data``, ``lobe_tag``
     - 3.3 ns
     - 3.3 ns
     - 6.0 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, and
       ``reg_ack``, ``reg_rdata``
     - 3.6 ns
     - 3.6 ns
     - 6.0 ns
   * - ``scan_en``, ``test_mode``, ``scan_in``, and ``scan_out``
     - 2.17 ns (30%)
     - 2.17 ns (30%)
     - 6.0 ns
   * - ``rst_n``
     - asynchronous, see below
     -
     - asynchronous

Every minimum delay is 0.

Clocking of the neighbours
--------------------------

The clock enters at the south-west corner, and its insertion delay to the
strip's registers can reach 5.1 ns. The top's port budgets count from the mean
clock arrival at those registers, not from the edge at the ``clk`` pin. The
audio DSP that takes the lobe output and the controller on the register port
must therefore be clocked to that arrival. The chip's clock tree has to deliver
their clock with the strip's mean insertion delay, within the chip's own skew
budget. If they were clocked at the ``clk`` pin's edge instead, up to 5.1 ns of
each 7.2338 ns cycle would be lost on these ports. The same holds for the
microphone front end on the PDM bus.

In the committed SDC the budgets are set with ``at_mean_arrival clk``, a
procedure of the sign-off command, which after the tree takes the strip
register nearest the mean arrival as the reference pin of every port delay.
The chip's tools do not have that procedure, so the hand-off SDC expresses the
same arrival with a virtual clock. It defines ``clk_io`` with the period of
``clk``, gives it an early and a late source latency (``set_clock_latency
-source``), the means of the registers' early and late clock arrivals on the
final layout at each corner, and sets the port delays against ``clk_io``. The
midpoint of the two is the arrival that ``mean_clock_arrival clk`` reports.
Two values are needed because the derates apply to the reference register's
clock path in the committed reading but not to a latency. The latency must be
a source latency, since a virtual clock's network latency is dropped once the
tree is built. The hand-off views document gives the measured arrivals and the
check of the hand-off SDC against the committed one.

Reset
-----

At the top, ``rst_n`` is asynchronous. It reaches the two flops of
``reset_sync`` in the functional mode, and through the test bypass every
register of the design in the test modes. It has no input delay. A maximum
delay of 20 ns, the test modes' period, with ``-ignore_clock_latency`` bounds
it in every mode, and
its hold (removal) check is cut, because its release is synchronized in the
functional mode and the tester changes it only while the clock is stopped in
the test modes. The sign-off configuration lists it as a crossing of the
``reset`` scheme in ``func`` and of the ``other`` scheme in ``shift`` and
``capture``, where the bypass feeds every register directly.

In the partition, ``rst_n`` comes from the top's synchronizer and has an input
delay like any other port, so its recovery and removal checks are timed
against the clock. ``design.json`` and ``designs/beam_partition.json`` give the
reset as ``"sync": false`` at both levels, since every register takes it on its
asynchronous reset pin.
A synchronous reset would be ``"sync": true``, and sign-off would fail that
claim against this RTL.

Test controls in the flow
-------------------------

The tester drives ``scan_en`` and ``test_mode`` at the 20 ns period of the
test modes. It changes either of them at most 6.0 ns after an active clock
edge at the top's ports, 30% of the period as for every other test port, and
the change must have settled at every register by the next active edge. Every
sign-off mode holds both by case analysis, so no mode times their own paths.
The flow reads each level without a mode, with both free, and times these
paths from that protocol instead of from the functional period:

.. list-table::
   :header-rows: 1

   * - Level
     - Input delay of ``scan_en`` and ``test_mode``
     - Bound on their paths
     - Time to settle before the next edge
   * - Top
     - 0.30 x 20 = 6.0 ns
     - ``set_max_delay -ignore_clock_latency 20.0``
     - 14.0 ns
   * - Partition
     - 0.55 x 20 = 11.0 ns
     - ``set_max_delay -ignore_clock_latency 20.0``
     - 9.0 ns

A partition pin sees the change by 11.0 ns, its input share of the test
period, which leaves the top's route 5.0 ns and the partition 9.0 ns, each
less the setup uncertainty. The input delay counts from the mean clock
arrival, as for every port, so the partition's flow leaves a little less than
that inside. The hold checks of both controls are cut at both levels. The
tester changes them 6.0 ns after the edge, later than the last register's
clock edge and hold time (the flat clock insertion reaches 3.55 ns at the slow
corner in run ``rel10``), so no register can take the new value at the edge
before it. The timing views of the partition keep the plain arcs of these
pins, which the top's bound then covers.

The check of these exceptions is the scan shift simulation of each level's
final netlist (``make scan-shift``). It drives the protocol: it shifts a
pattern through every chain, lets ``scan_en`` fall at the latest time that the
exception allows after an edge, captures once, raises ``scan_en`` again and
shifts a second pattern through. At every active edge it asserts that a change
of ``scan_en`` or ``test_mode`` at the level's ports came at least the time to
settle before it, 14.0 ns at the top and 9.0 ns in the partition. It reads both
figures from the level's constraints. Its selftest lets ``scan_en`` fall one
functional period (7.2338 ns) before the capture edge, which must fail the
assertion.

Until release 1.3 the partition's flow timed both controls at 45% of the
functional period, 3.035 ns after the uncertainty, for 6,527 scan enable pins
and 1,150 clock gate test enable pins, and its setup repair built a scan
enable tree of 4,490 buffers (run ``rel10``).

Partition port budgets
----------------------

The same budgets must hold in all four positions, and one netlist serves both
columns. Every partition input goes straight to a register, and every output
comes straight from one. Each bus segment between the levels therefore runs
from a register to a register, either across a channel of at most 40 um
between two partitions or between a partition edge and a strip station.

Each port but ``rst_n`` gives 55% of the period to the outside and keeps 45%
inside the partition. The partition's own paths must fit in 0.45 x 7.2338 -
0.22 = 3.035 ns, which covers a flop beside the edge and the longest internal
path, a feedthrough route across the partition's width to or from its pass
station.

``rst_n`` gives 30% to the outside and keeps 70% inside, 0.70 x 7.2338 - 0.22
= 4.844 ns, since its release reaches all 6,527 registers of the partition.
With 45% inside, the partition's worst setup path was the reset's recovery,
and the flow's timing repair built its reset tree from about 2,500 buffers,
976 of them driving a single register (release run ``rel5``). The top's own
part of the path is short: in ``rel5`` at the slow corner the path from the
top's synchronizer through the partition pin had 3.10 ns of flat slack, and
the partition's recovery paths 0.16 ns on their budget, so the top took about
1.0 ns of its 3.979 ns. 30% (2.170 ns) leaves it twice that
(``runs/area-t2.rst``). With the new budget, the reset tree held 1,324
buffers, and in the release run ``rel7`` the same path through the
partition pins had 1.686 ns of flat slack at the slow corner. From release
1.4 the reset reaches the partition's registers through a tree that the
placement plans by location and the repairs leave as built, 933 buffers in
four levels (see the design plan's section Clocks, test and power).

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``broadcast_in``, ``broadcast_pass_in``, ``partial_pass_in``
     - 55% (3.979 ns in ``func``, 11.0 ns in the test modes)
     -
   * - ``partial_out``, ``partial_pass_out``, ``broadcast_pass_out``
     -
     - 55%
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - 55%
     -
   * - ``rst_n``
     - 30% (2.170 ns in ``func``, 6.0 ns in the test modes)
     -
   * - ``scan_out``
     -
     - 55%

The segments then close as follows in the functional mode, with the
specification's skew target of 0.6 ns between the levels.

.. list-table::
   :header-rows: 1

   * - Segment
     - Inside the partitions
     - Left for the top
   * - Western ``partial_out`` to the eastern pass station, and eastern
       ``broadcast_pass_out`` to western ``broadcast_in``
     - 2 x 3.035 ns
     - 7.014 - 6.070 = 0.944 ns for the channel and the skew between the two
       partitions, so 0.34 ns remain after 0.6 ns of skew
   * - Eastern ``partial_out`` to the strip alignment station, and
       ``partial_pass_out`` to the strip station
     - 3.035 ns
     - 3.979 - 0.6 = 3.379 ns for the route and the station's setup
   * - Strip stations to ``broadcast_in`` and ``broadcast_pass_in``
     - 3.035 ns
     - 3.379 ns for the station's clock-to-output and the route
   * - ``reset_sync`` to ``rst_n``
     - 4.844 ns
     - 2.170 - 0.6 = 1.570 ns

Here 7.014 ns is the period less the setup uncertainty. The margin on a
channel segment also has to cover the derates on the clock branches that the
two partitions do not share.

In the test modes the outside share is 11.0 ns. A scan chain of a partition
runs from a top ``scan_in`` port, whose budget is 6.0 ns, so the top's route to
the partition pin has 11.0 - 6.0 - 0.6 = 4.4 ns, and the same holds on the way
out to ``scan_out``. In the functional mode the scan ports are timed too, since
the scan flops check setup on their scan input whatever ``scan_en`` holds.
That leaves the top 7.014 - 2.17 - 3.035 - 0.6 = 1.21 ns for a route between a
scan port and a partition pin, which is the tightest of these segments.

The budgets stand in the partition's SDC and also as ``[[timing.port]]``
entries of 55%, and of 30% for ``rst_n``, in its sign-off configuration. The partition's limits give no port
entries, and without one sign-off would have no budget to hold the ports to.
With them, an SDC edit that gives a port less than its share fails sign-off.

The minimum delays are 0 on both sides. Each level closes hold against its own
mean arrival, and hold across a segment between the levels depends on the
skew between them. The top closes it, with hold buffers in the strip and the
channels or by clocking the alignment stations to the partition pins' arrival,
and the project's flat timing check holds it.

Partition boundary conditions
-----------------------------

The partition's SDC loads each port group with the net that the top hangs on
it in the worst of the four positions, and drives each input group with a kit
buffer that gives about the top's transition at the pin. The port buffers
stand beside their pins (the design plan, Port buffers), so the top sees one
buffer input at each partition input and one buffer output at each output.
An output group's load is the top's wire and receiving pins. An input group's
net is the top's wire and receivers, set as a load on the port. The sign-off
configuration of the partition gives the same drivers and loads in its
``[[timing.port]]`` entries, so that sign-off holds the SDC to them. The
timing views leave the input drivers and loads out, since a driver would be
counted into every arc and the top gives the views its own wires.

The values are derived as follows:

#. Build the partition and the top, and sign off the top.
#. For each partition pin of each of the four copies, read the net that the
   top hangs on it, the transition at the pin and the cell that drives it, on
   the top's sign-off extraction at the slow corner and without a mode
   (``make boundary LEVEL=rossano_bf``, ``flow/rossano_bf/boundary.tcl``).
   Every mode holds ``scan_en`` and ``test_mode`` constant and would give
   them no transition.
#. Take the worst net of each group over the four positions, add 25%, and
   round up to 5 fF.
#. Take as the group's driver the strongest kit buffer whose output
   transition on that load, from the slow Liberty, is still at least the
   top's worst transition at the pin.
#. Rebuild both levels with the new values and check that they still cover
   the top's worst.

The last step runs in ``make signoff`` (``scripts/boundary_report.py --sdc
--liberty``). It fails if any group's load falls below the top's worst net,
or any input group's transition below the top's worst transition. Each
group's band reaches from the top's worst to the derived value: a load up to
the worst net with 25%, rounded up to 5 fF, and a transition up to 25% above
the top's. A value outside its band is reported with its reason, which is
either that the next stronger kit buffer falls below the top's transition or
that the value was set from an earlier top. The western column's pass outputs
are unused and its pass inputs tied low, so the eastern column sets those
groups.

The values below were taken from the sign-off extraction of the top of trial
``t5`` (``runs/rel12.rst``), which was built with this partition's port
buffers and clock tree and with the top's buffers beside each partition's
``scan_in``, ``scan_en``, ``test_mode`` and ``rst_n`` pins. Before, these four
groups kept loads of 0.100 to 0.270 pF, set while the top's trees reached
those pins over long wires, and gave 4 to 13 times the top's transition on
the top of release 1.4.

.. list-table::
   :header-rows: 1

   * - Group
     - Driver in the SDC
     - Load (pF)
     - Top's worst net, ``t5`` (pF)
     - Top's worst transition, ``t5`` (ns)
     - Driver's transition on the load (ns)
   * - ``partial_out``
     -
     - 0.130
     - 0.1001
     - 0.172
     -
   * - ``partial_pass_out``
     -
     - 0.135
     - 0.1049
     - 0.183
     -
   * - ``broadcast_pass_out``
     -
     - 0.020
     - 0.0155
     - 0.077
     -
   * - ``scan_out``
     -
     - 0.150
     - 0.1169
     - 0.197
     -
   * - ``clk``
     - ``sg13g2_buf_4``
     - 0.020
     - 0.0148
     - 0.049
     - 0.058
   * - ``broadcast_in``
     - ``sg13g2_buf_1``
     - 0.135
     - 0.1057
     - 0.454
     - 0.854
   * - ``broadcast_pass_in``
     - ``sg13g2_buf_1``
     - 0.120
     - 0.0957
     - 0.405
     - 0.761
   * - ``partial_pass_in``
     - ``sg13g2_buf_4``
     - 0.025
     - 0.0172
     - 0.053
     - 0.065
   * - ``rst_n``
     - ``sg13g2_buf_1``
     - 0.010
     - 0.0062
     - 0.070
     - 0.078
   * - ``scan_en``
     - ``sg13g2_buf_1``
     - 0.015
     - 0.0083
     - 0.075
     - 0.109
   * - ``test_mode``
     - ``sg13g2_buf_2``
     - 0.010
     - 0.0047
     - 0.041
     - 0.050
   * - ``scan_in``
     - ``sg13g2_buf_4``
     - 0.015
     - 0.0093
     - 0.046
     - 0.050

Three input groups lie above their transition band, since no kit buffer fits
them. A ``sg13g2_buf_2`` gives 0.435 and 0.388 ns on the broadcasts' loads,
below the top's worst, so they keep the ``sg13g2_buf_1`` at about 1.9 times
the top's transition, and on ``scan_en`` a ``sg13g2_buf_2`` gives 0.065 ns
against 0.075 ns. ``test_mode`` keeps a ``sg13g2_buf_2``: a ``sg13g2_buf_4``
gives 0.043 ns, which covers the top's 0.041 ns by 5% only, and the top of
release 1.4 gave 0.045 ns. The worst nets of an input group include the pin
capacitance that the partition's view gives the pin, and the partition's
timer adds its own net again, so an input's load errs on the heavy side.

Exceptions
----------

Both levels are timed with as few exceptions as the modes allow. Each one is
listed below with the file that sets it and the reason written above it. There
is no multicycle path, no clock group and no disabled arc at either level, and
no exception covers a path between two registers in the functional mode.

.. list-table::
   :header-rows: 1

   * - Exception
     - File
     - Reason
   * - ``set_case_analysis`` on ``scan_en`` and ``test_mode``
     - mode files
     - Selects the mode.
   * - ``set_max_delay -ignore_clock_latency 20.0 -from rst_n``
     - ``rossano_bf.sdc``
     - Bounds the asynchronous reset in every mode. Only the test bypass
       carries it past ``reset_sync``, at the 20 ns test period.
   * - ``set_false_path -hold -from rst_n``
     - ``rossano_bf.sdc``
     - The release is synchronized, or comes with the clock stopped.
   * - ``set_max_delay -ignore_clock_latency 20.0`` and
       ``set_false_path -hold`` from ``scan_en`` and ``test_mode``, with an
       input delay of the level's share of 20 ns
     - ``rossano_bf.sdc`` and ``beam_partition.sdc``, flow only (no mode
       set), and the hand-off SDC without a mode
     - The flow leaves both free so that shift paths get hold repair. They
       change only in the test modes, at most 6.0 ns after an edge of the
       20 ns test clock, and every sign-off mode holds them by case analysis
       (see Test controls in the flow). The scan shift simulation asserts
       that timing.

Endpoints by mode
~~~~~~~~~~~~~~~~~

Run ``make exceptions LEVEL=beam_partition`` and then ``make exceptions
LEVEL=rossano_bf``, after the sign-off run of each level. Each mode of a level
is read in a timer session of its own on that level's final layout, the top
with the partition's timing views as sign-off reads them. Which endpoints a
constraint reaches does not depend on delays, so the slow corner alone is read.
Every endpoint is counted: each pin with a setup, hold, recovery or removal
check, each output port, and each pin where the timer ends a path without a
check. An endpoint takes the first class that applies to it: a constant from a
tie cell or a case value, a path exception that reaches it, a clock that is
tied off or missing, no check at all, or timed.

In the functional mode of the top, ``scan_en`` = 0 holds the scan enable of
the 5,473 scan flops, of the four partitions and of the 19 clock gates, so
these 5,496 pins are not timed. The scan data inputs stay timed at the
functional period, because the flops check them whatever the enable holds.
``test_mode`` = 0 blocks one arc, the port's input of the reset mux, and holds
no endpoint. The two ``rst_n`` exceptions reach three endpoints: the clear pins
of the two ``reset_sync`` flops and the blocked mux input, where the timer ends
the path. The other 3,243 reset pins of the top and the partitions' ``rst_n``
pins are timed for recovery and removal from the synchronizer.

In ``shift`` and ``capture``, ``test_mode`` = 1 selects the port as every
register's reset. The two ``rst_n`` exceptions then reach 3,253 endpoints: the
clear pins of all 3,245 top registers that have a reset, the partitions' four
``rst_n`` pins and the four antenna diodes beside those pins. The same value
blocks the synchronizer's input of the reset mux. It is the only arc between
two registers that a case value cuts in any mode, and it is cut on purpose,
because the tester drives the reset in the test modes. ``scan_en`` holds the
same 5,496 pins as in ``func``, at 1 in ``shift`` and at 0 in ``capture``.

The partition has no path exception in any mode. ``scan_en`` holds the scan
enable of its 6,527 flops and of its 1,150 clock gates, and every other check
is timed, ``rst_n`` for recovery and removal like any other input.

Constants from tie cells and pins without a check are counted too, although no
SDC line makes them. At the top, 2,228 registers without a reset have their
clear pin tied, 23 register data pins are tied (the synchronizer's first stage
among them), the SRAMs' test and unused mask pins are tied, and the western
partitions' pass inputs are tied low. Antenna diode inputs have no check, nor
have the partition pins that nothing reads: the western partitions' pass
outputs, 18 partial bits that the top does not use, and ``broadcast_in[63:60]``
of each partition, which the partition does not read.

Paths between registers
~~~~~~~~~~~~~~~~~~~~~~~

The script fails if a path exception of ``func`` covers a path from a
register's clock pin to a register's data pin. Before any exception is
applied, it searches for such paths from the registers among an exception's
``-from`` objects to those among its ``-to`` objects, through its
``-through`` objects, and takes every register where an option is missing.
Both ``rst_n`` exceptions start at a port, so they cover no such path, and the
partition has no exception to search. Case values are listed apart. Every arc
that a case value blocks is traced back to a register's clock pin and forward
to a register's data pin, and in ``func`` no blocked arc lies between two
registers at either level.

``make exceptions-selftest`` adds a false path between the two flops of the
worst setup path between flops to a copy of the ``func`` SDC. It checks that
the script passes the committed constraints and fails the copy on that pair.

The flow's own exceptions on ``scan_en`` and ``test_mode`` are read only when
no mode is set, so the script, which reads the mode files, does not see them.
They start at ports and cannot cover a path between registers.

Agreement with sign-off
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off reports the number of excepted endpoints and records it, so an
exception that grows to reach more endpoints fails its ``record`` check. The
figure adds, over the three modes at the slow corner, the endpoints that each
path exception reaches. Every ``rst_n`` endpoint lies under both ``rst_n``
exceptions and counts twice, so the top's figure is 2 x (3 + 3,253 + 3,253) =
13,018 with 6,509 distinct endpoints. The script counts the same way and fails
if its count of excepted or of timed endpoints differs from the report of the
level's sign-off run, or if that run judged another layout. The tables below
come from the layouts of the release run ``rel7`` (commit ``8792504``), and
both counts at both levels equal that run's.

.. include:: generated/exceptions.rst

Sign-off configurations
-----------------------

``signoff/beam_partition.toml`` and ``signoff/rossano_bf.toml`` include the
locked limits of their level and add what follows the implementation. Both
list the three modes with their mode files and the kit's SRAMs that the level
holds. The top lists the partition's SRAMs as well, and the partition as a
hardened block with its LEF, GDS and one Liberty view for each corner role.
Both list the scan ports as inserted in the layout, with ``scan_en`` held at 0
for the equivalence checks. The partition allows ``test_mode`` as an unread
input, and the top lists the reset crossings described above.

Status
------

Both levels have been timed on their final layouts with extracted parasitics.
The sign-off command timed each level in the three modes at the slow, typical
and fast corners, the top with the partitions' timing views. ``make
flat-timing`` timed the top flat, with the partitions' netlists and parasitics
in place of their views. The figures below are those of the runs named in the
first column. Timed and excepted endpoints are sign-off's sums over the three
modes at the slow corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Timing
     - Verdict
     - Setup slack
     - Hold slack
     - Timed endpoints
     - Excepted endpoints
   * - ``l3-aim``
     - Partition, sign-off
     - SIGNOFF PASS
     - +0.508 ns
     - +0.088 ns
     - 64,683
     - 0
   * - ``top-h1``
     - Top, sign-off
     - SIGNOFF OPEN, on the mutants alone
     - +0.609 ns
     - +0.112 ns
     - 45,126
     - 13,018
   * - ``top-h1``
     - Top and partitions flat
     - no failing endpoint in the sessions that its record lists
     - +0.566 ns
     - +0.106 ns
     -
     -
   * - sign-off of commit ``c9258f2``
     - Partition, sign-off
     - SIGNOFF PASS
     - +0.272 ns
     - +0.100 ns
     - 64,683
     - 0
   * - sign-off of commit ``c9258f2``
     - Top, sign-off
     - SIGNOFF OPEN, on the mutants alone
     - +0.545 ns
     - +0.121 ns
     - 45,126
     - 13,018
   * - ``rel5``
     - Partition, sign-off
     - SIGNOFF PASS
     - +0.159 ns
     - +0.103 ns
     - 64,683
     - 0
   * - ``rel5``
     - Top, sign-off
     - SIGNOFF OPEN, on the mutants alone
     - +0.552 ns
     - +0.110 ns
     - 45,126
     - 13,018
   * - ``rel5``
     - Top and partitions flat, each corner's sign-off extraction
     - no failing endpoint in any mode or corner
     - +0.537 ns
     - +0.103 ns
     -
     -
   * - ``rel7``
     - Partition, sign-off
     - SIGNOFF PASS
     - +0.568 ns
     - +0.091 ns
     - 64,683
     - 0
   * - ``rel7``
     - Top, sign-off
     - SIGNOFF OPEN, on the mutants alone
     - +0.538 ns
     - +0.103 ns
     - 45,126
     - 13,018
   * - ``rel7``
     - Top and partitions flat, each corner's sign-off extraction
     - no failing endpoint in any mode or corner
     - +0.568 ns
     - +0.091 ns
     -
     -
   * - ``rel10``
     - Partition, sign-off
     - SIGNOFF PASS
     - +0.568 ns
     - +0.091 ns
     - 64,683
     - 0
   * - ``rel10``
     - Top, sign-off
     - SIGNOFF PASS
     - +0.538 ns
     - +0.103 ns
     - 45,126
     - 13,018
   * - ``rel10``
     - Top and partitions flat, each corner's sign-off extraction
     - no failing endpoint in any mode or corner
     - +0.568 ns
     - +0.091 ns
     -
     -
   * - ``rel11``
     - Partition, sign-off
     - SIGNOFF PASS
     - +0.892 ns
     - +0.095 ns
     - 64,683
     - 0
   * - ``rel11``
     - Top, sign-off
     - SIGNOFF PASS
     - +0.581 ns
     - +0.086 ns
     - 45,126
     - 13,018
   * - ``rel11``
     - Top and partitions flat, each corner's sign-off extraction
     - no failing endpoint in any mode or corner
     - +0.450 ns
     - +0.086 ns
     -
     -
   * - ``rel12``
     - Partition, sign-off
     - SIGNOFF PASS
     - +0.521 ns
     - +0.090 ns
     - 64,683
     - 0
   * - ``rel12``
     - Top, sign-off
     - SIGNOFF PASS
     - +0.604 ns
     - +0.127 ns
     - 45,126
     - 13,018
   * - ``rel12``
     - Top and partitions flat, each corner's sign-off extraction
     - no failing endpoint in any mode or corner
     - +0.518 ns
     - +0.090 ns
     -
     -

The release run ``rel5`` had the partition's boundary conditions of the
section above, with the input loads raised after the boundary check of
``c9258f2`` (``runs/closure.rst``), and the partition's worst setup there was
the ``rst_n`` recovery path. The release run ``rel7`` adds the reset's budget
of 30% outside and the ``scan_out`` load of 0.065 pF. Run ``rel10`` rebuilt
the layouts of ``rel7`` byte for byte, with the same timing; its top passes
sign-off, since its mutants are now caught by an extra bench as well. Its boundary check on
the top's extraction at the slow corner passed every group, with the least
margin at ``scan_in`` (a load of 0.120 pF against the top's worst net of
0.1138 pF) and ``partial_out`` (0.115 pF against 0.1057 pF); ``scan_out``
took 0.0458 pF of its 0.065 pF. The partition's worst setup there is a path
of the half-band filter, and its worst recovery path has +0.982 ns. The
endpoint classes in the section on exceptions come from its layouts. The port budgets above are
budgets, derived before any layout existed, while the slacks in this table are
measured.
