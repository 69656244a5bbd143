Design review
=============

The plan was reviewed twice before its RTL was written, by readers who had only
the specification and the plan, and who worked concrete cases through it. Each
row below is a case that failed on the plan as it then stood, the fix that the
design plan now carries, and the bench run or layout run that covers it. Bench
runs are named by their ``+test=`` plusarg. The first table is the first
review, the second the follow-up review.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - SRAM contents are undefined after reset. The first NLMS update writes X
       into the coefficients, and every later lobe sample stays X.
     - Serious
     - Every SRAM is written to zero after each reset, 256 cycles, before the
       first sample start. Adaptation needs the run bit.
     - Top bench ``reset_mid`` (reset in mid-traffic, reload, no X at any
       output); the four-state reset simulation.
   * - R2
     - ``LANES`` lived in the partition only. At 5 lanes table writes released
       at a fixed cycle collide with lane reads, and at 3 lanes lobe 3 is lost.
     - Serious
     - ``rossano_pkg`` holds ``LANES`` and every size derived from it. Beams are
       routed by number, the last round by its index, and table access waits
       for the end of the scan.
     - The benches at the built 3 lanes, and the lanes test at 4 and 5
       lanes, RTL against the model.
   * - R3
     - Too few vertical tracks in the strip for buses that pass its SRAMs.
     - Serious
     - SRAMs stacked against the north edge, broadcasts launched at the centre
       line, all buses meet the strip beside the horizontal channel.
     - First placed and globally routed top with its congestion map
       (``top-place``), and the bus plan's bits-against-tracks table on the
       routed top of run ``rel12``, the final run. The tightest segment, the strip's
       west edge, carries 330 bus wires on 671 Metal3 tracks (49%), and the
       router ended with no violation.
   * - R4
     - The SRAM clock-to-output (5.22 ns at the slow corner) leaves about
       1.3 ns of the period.
     - Moderate
     - Every SRAM output goes straight into a register beside the pins.
     - Placed timing at the slow corner, and flat timing of both levels in
       run ``rel10``, before the area job of release 1.4: the worst SRAM read path, the direction
       grid's, has +0.793 ns of setup slack at the slow corner.
   * - R5
     - A 34-bit beam squared overflows the 32-bit power word.
     - Moderate
     - Beam rounded and saturated to 16 bits, squared, shifted, saturating
       accumulate, first sample of a frame writes.
     - Top bench ``srp``; the model's unit tests.
   * - R6
     - The peak (7-bit direction and 32-bit power) does not fit one 24-bit
       word.
     - Moderate
     - Two words, tag 4 direction and tag 5 power bits [31:8].
     - Top bench ``workload`` checks both words at each frame end.
   * - R7
     - The FIFO dropped single words, so lobe streams lost step under
       back-pressure.
     - Moderate
     - A lobe set enters only whole, and the peak pair only whole, else it is
       dropped and counted.
     - Top bench ``backpressure``.
   * - R8
     - The shortest strobe interval was unbounded. At 33 cycles the idle
       window is empty and a table read hangs.
     - Moderate
     - Strobes at least 14 cycles apart at 3 lanes (17 at 4 and 5), and every
       sample start accepted from 25 cycles (35 at 4, 36 at 5). An early
       sample start is dropped and counted.
     - Top bench ``strobe_min`` and ``strobe_below``.
   * - R9
     - The freeze had no lower bound, so adaptation could resume in the middle
       of a re-steer.
     - Moderate
     - Freeze for max(register, 32) samples, restarted by a re-steer during a
       freeze.
     - Top bench ``resteer``.
   * - R10
     - Integer delays past the 128-sample store wrap onto newer samples.
     - Minor
     - Integer delay 0 to 120, clamped with a sticky error bit.
     - Top bench ``tables`` (a delay of 125 reads back as 120).
   * - R11
     - A 64-bit table word does not fit one broadcast beat.
     - Minor
     - Written as two 32-bit halves with the bit mask.
     - Top bench ``tables`` (full reload and read-back).
   * - R12
     - The hold risk was placed on a pair of partitions with no path between
       them.
     - Minor
     - The hold-critical segments are named: eastern partitions to the strip
       stations and back.
     - Flat hold at the fast corner and hold buffers per segment in the bus
       plan, from run ``rel10``, before the area job of release 1.4. The partials from the east partitions take most of
       the bus hold buffers (20 north, 7 south), with flat hold of +0.225 and
       +0.219 ns at the fast corner; each partial crossing of the vertical
       channel takes two on one bit and has the tightest flat hold, +0.133
       and +0.139 ns.

Follow-up review
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At a frame length of 480, each square is shifted right by 9, so a
       talker at 22 LSB gives zero power everywhere and the peak is a tie.
     - Serious
     - The shift of each frame follows the previous frame's peak, from 0 up to
       ceil(log2 L). It is sent with the peak direction.
     - Top bench ``srp`` (quiet talker found); the model's unit test.
   * - S2
     - Output budgets counted from the clock port cannot be met behind a
       5.1 ns tree, and an added external latency would hide a real mismatch
       with the neighbours.
     - Serious
     - Port budgets count from the mean clock arrival at the strip's port
       registers. The constraints description gives that arrival as a
       requirement on the neighbours' clocks.
     - Sign-off timing of the top (port budgets and port skew).
   * - S3
     - A table write in the first cycles after reset collides with the SRAM
       clear and is lost, while software has its acknowledge.
     - Moderate
     - Table accesses wait in the queue until the clears have finished. The
       acknowledge is withheld only when the queue is full.
     - Top bench ``tables`` (access in the first cycle after reset).
   * - S4
     - Re-steering one lobe applied another lobe's half-written shadow
       delays.
     - Moderate
     - The sample start carries a 4-bit apply mask, and a lobe delay write
       waits while that lobe's apply is pending.
     - Top bench ``resteer`` (delays written right after a steer write).
   * - S5
     - At 3 lanes, half of the directions were never restarted, because only
       a frame's first sample wrote its power.
     - Serious
     - Each direction's first formation in a frame writes, and at 3 lanes the
       frame length is rounded up to even.
     - Top bench ``workload`` and ``srp`` at the built 3 lanes; the model's
       unit test.
   * - S6
     - At 4 lanes the round index (0 to 32) needs 6 bits, and with valid,
       kind and last the tag needs 9 of its 8 bits.
     - Serious
     - The tag holds valid, kind and a 6-bit round index. The last round is
       recognized by its index.
     - Partition bench ``workload`` (round indices of every word).

Changes open after layout
-------------------------

Each row is a cause found in a layout run that only an RTL change can remove.
The RTL stays as released, so each change is listed here and not made.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Cause
     - Severity
     - Change
     - Found by
   * - L1
     - The top's registers draw 25.24 mW at the workload, 67% of the top's own
       37.60 mW, since 3,412 of its 5,473 registers have no load enable and
       are clocked every cycle: 978 in the bus stations (5.73 mW), 1,220 in
       the canceller (2.90 mW), 599 in the combiner (3.55 mW), 575 in the
       steering and power map units and 40 elsewhere. A register without an
       enable takes about 4.6 uW, a gated one a fraction of that. Another
       2,061 registers have enables, but synthesis gave the top 19 clock
       gates only, and its reasons were not read.
     - Minor
     - Give the bus stations and the canceller's and combiner's pipeline
       registers the valid of the word that they hold as a load enable, so
       that synthesis turns them into clock gates as in the partition.
     - Power by group and by register of trial ``t5``
       (``runs/rel12.rst``). The workload power target is met without it.

Lobe mute review
----------------

Release 1.6's change specification (the interface specification, Lobe mute)
and its ECO plan were reviewed before the patch was written, by a reader who
had only the interface specification, the plan and the request. Each row is a
case that failed on them as they stood, and what was done. The checks that
the table names are those of release 1.6, whose ECO runs at commit d713362.
From release 1.7 the top is laid out afresh from its patched sources, and the
mute runs stand in the extra bench of ``rossano_bf``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Uniform random patterns almost never present a register address, so the
       read-back and version changes look unchanged, a rare decode matches
       another, and a check with the same patterns cannot see it.
     - High
     - Patterns draw each bus whole: fair bits, rare ones, rare zeros or a
       number below 16. Nearly constant nets are never matched in a cone. A
       one-gate cover must fit a second pattern set, and the patched netlist is
       checked on a third. Sign-off proves the ECO's netlist against the
       patched synthesis.
     - The patch report (``reg_rdata`` bits 4 to 9 found changed), and the
       equiv and rtl checks of ``rossano_bf_eco``.
   * - M2
     - Gates that the patch sweeps are removed start cells, which fail the
       frozen placement check, and a sweep by "drives nothing" takes every
       antenna diode.
     - High
     - The removed gates are listed by name under the frozen exceptions with
       their reason. Only diodes on removed nets are removed. A frozen run on a
       doctored start DEF showed that removed or moved fill is not counted and
       a removed gate is.
     - The frozen check of ``rossano_bf_eco``.
   * - M3
     - A cone copy back to known nets copies all 192 FIFO entry cones and
       sweeps the old ones.
     - High
     - The patch first replaces the earliest database nets that the new
       synthesis only modifies, here the 96 sample nets at the FIFO input,
       at the loads that feed changed registers alone. A register whose change
       a single net covers takes one gate ahead of its input. Whole cones are
       copied only where neither works.
     - The patch report and the goals of ``rossano_bf_eco``.
   * - M4
     - The goals were not derived, and a bound taken from the same copy moves
       with its over-copying.
     - Medium
     - The goals are fixed figures derived from the patch's counts on the
       patched synthesis (Lobe mute ECO, Goals).
     - The goals check.
   * - M5
     - The plan named none of the specification's targets, and repair with no
       margin could leave a path under +0.3 ns.
     - Medium
     - The ECO record holds the targets table, and ``make signoff`` runs flat
       timing, hand-off, scan shift, reset and cell checks on the ECO'd top.
     - ``make signoff``.
   * - M6
     - Four flops more on a full clock leaf break the fanout limit of 8, and
       the frozen clock tree forbids a new clock buffer.
     - Medium
     - The patch fails when the chosen clock net would drive more than 8
       sinks. The clock gate of ``run`` drives 4, so 8 with the mask. Reset and
       scan enable come from a buffer of their own on a tree net with a pin to
       spare, since the tree leaves drive 8 pins each.
     - The electrical and clocks checks of ``rossano_bf_eco``.
   * - M7
     - Each mask bit drives 24 masking gates, and nothing repaired the new
       nets.
     - Medium
     - The placed patch is repaired for slew, capacitance, fanout and setup
       with every start cell held.
     - The electrical check.
   * - M8
     - Repair that resizes a start cell moves it.
     - Medium
     - Start cells are held against repair and locked in legalization.
     - The ``cells_moved`` goal and the frozen check.
   * - M9
     - The chains' expected lengths were not updated.
     - Medium
     - The scan shift test traces each chain's length from the netlist that
       it simulates, so it takes the stitched netlist's lengths.
     - Top scan shift on the ECO'd netlist.
   * - M10
     - The plan had no rule for a register whose clock enable differs.
     - Medium
     - The patch fails on a changed register whose enable differs. The mask
       registers join the gate of ``run``, which opens on every register
       write, with a hold multiplexer on the enable of the new synthesis.
     - The patch's own check, equiv.
   * - M11
     - A set's entry cycle is seen at the ports only when the FIFO was empty,
       and no latency to it is given.
     - Medium
     - The interface specification says so, and the testbench aims the
       meeting writes at sets that enter an empty FIFO, from the entry seen
       one sample period before.
     - Bench run ``mute_entry``.
   * - M12
     - The row "Reset while lobes are muted" contradicted the main rule.
     - Low
     - The row now says that sets entering before the first ``CONTROL``
       write after the reset are sent unmuted.
     - Bench run ``mute_reset``.
   * - M13
     - No mute run was named, and the main bench holds its limit of 12 runs.
     - Medium
     - Four runs (``mute_each``, ``mute_entry``, ``mute_queue``,
       ``mute_reset``) stand as an extra bench of the ECO's sign-off
       configuration. They count for coverage and mutants, not at a release.
     - The coverage and mutants checks of ``rossano_bf_eco``.
   * - M14
     - Matching by signature can take a port's own net or skip a hold buffer.
     - Low
     - Among equal nets, register and gate outputs come first, buffers next
       and a port's own net only after them.
     - The hold and electrical checks.
   * - M15
     - The incremental route's layers were not named.
     - Low
     - The ECO routes on the release's signal layers, Metal2 to TopMetal1,
       and the frozen check keeps TopMetal2, which carries only supply.
     - The frozen check.
