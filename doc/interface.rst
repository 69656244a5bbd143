Rossano-BF interface
====================

This is what you see at the ports and registers of ``rossano_bf`` and of the
partition ``beam_partition``. The function behind them is given in the design
plan. All ports are synchronous to the rising edge of ``clk`` except
``rst_n``, whose fall also clears the outputs at once (see Reset).

This page describes release 1.7. Release 1.6 added the lobe mute of
``CONTROL`` and reads version 2 in ``ID``. Release 1.7 keeps both, and its
table queue also sends in the last strobe interval before a sample strobe, so
table accesses are answered while the strobes stop, except those queued behind
a lobe delay write that waits for a pending apply (see Register port and Where
requests meet). Its ports, registers and ``ID`` are those of release 1.6.
Release 1.5 has no mute: on it, ``CONTROL`` bits [7:4] read zero and ignore
writes, and ``ID`` reads version 1. Firmware tells release 1.5 from the later
ones by the version field of ``ID``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 138.24 MHz
   * - ``rst_n``
     - in
     - 1
     - Asynchronous reset, active low, at least 4 cycles
   * - ``pdm_data``
     - in
     - 32
     - PDM bits, microphone i on bit i
   * - ``pdm_strobe``
     - in
     - 1
     - High for one cycle when ``pdm_data`` holds new bits
   * - ``lobe_valid``
     - out
     - 1
     - Output word available
   * - ``lobe_ready``
     - in
     - 1
     - Receiver takes the word
   * - ``lobe_data``
     - out
     - 24
     - Lobe sample or peak word
   * - ``lobe_tag``
     - out
     - 3
     - 0 to 3 lobe, 4 peak direction, 5 peak power
   * - ``reg_req``
     - in
     - 1
     - Register request
   * - ``reg_ack``
     - out
     - 1
     - Register acknowledge, one cycle per request
   * - ``reg_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 16
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - Write data
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - Test mode: reset from the port, clock gates open under ``scan_en``
   * - ``scan_in``
     - in
     - 18
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 18
     - Scan chain outputs

PDM input
---------

``pdm_data`` is taken in each cycle in which ``pdm_strobe`` is high. Strobes
must be at least 14 cycles apart at the built 3 lanes (17 at 4 and 5 lanes).
Closer strobes, strobes in consecutive cycles included, are not allowed. With
strobes 25 cycles apart or more (35 at 4 lanes, 36 at 5) every sample start is
accepted. At shorter intervals every sample is still decimated and stored, and
the sample starts that come too early are dropped as overruns, counted in
``OVERRUN_COUNT``. The design plan derives both limits (section Sample
schedule). The register port keeps working however the strobes run, and also
while they stop, except behind a lobe delay write that waits for a pending
apply (see Where requests meet).

Lobe output
-----------

A word is transferred in each cycle in which ``lobe_valid`` and ``lobe_ready``
are both high. ``lobe_data`` and ``lobe_tag`` hold while ``lobe_valid`` is high
and ``lobe_ready`` is low. ``lobe_ready`` may be held low for any time. Words
leave in this order: the lobe set of each accepted sample (tags 0, 1, 2, 3),
and after the lobe set of a frame's last sample the peak pair (tags 4, 5),
before the next lobe set.

.. list-table::
   :header-rows: 1

   * - Tag
     - ``lobe_data``
   * - 0 to 3
     - Canceller output of that lobe, signed 24-bit
   * - 4
     - Bits [6:0] peak direction, bits [11:8] the frame's power shift, other
       bits zero
   * - 5
     - Bits [31:8] of the peak power

The FIFO holds 8 words. A lobe set enters only with 4 free entries and a peak
pair only with 2, else the whole group is dropped and counted in
``DROP_COUNT``. A word that leaves in a group's entry cycle does not count as
free for that group. The receiver therefore always sees whole groups.

Lobe mute
~~~~~~~~~

A lobe whose bit is set in the mute mask of ``CONTROL`` ([7:4], bit 4 + l for
lobe l) leaves the output as zero. Its word keeps its tag and its place in the
set, so the receiver still sees whole sets of four words in the usual order,
with the same handshake, peak pairs and drop counts as without the mute. The
mute changes only the output: the canceller goes on filtering and adapting a
muted lobe, so a lobe that is unmuted shows its current output at once.

The mask is applied as a set enters the FIFO. A set enters in one cycle, all
four words together, and when the FIFO was empty ``lobe_valid`` rises in the
next cycle with the set's first word. Each set takes the mask that
``CONTROL`` holds in its entry cycle. A write to ``CONTROL`` changes the mask
at the end of the cycle in which it is accepted, so the new mask applies to
every set that enters in the cycle of ``reg_ack`` or later. Sets already in
the FIFO leave as they entered. A set that is dropped for want of room is
counted as before, whatever the mask. The entry cycle can be seen at the ports
only for a set that enters an empty FIFO, so aim a write that must meet an
entry at such a set.

A lobe set enters the FIFO a fixed number of cycles after its sample strobe,
and 113 cycles later for each of lobes 0 to 2 that adapts on that sample.
Lobe 3 adapts after its set has entered, so it adds nothing. A peak pair
enters a fixed number of cycles after the strobe of the frame's last sample.
Both come later by the cycles of a held sample start (see Where requests
meet). Run ``figures`` measured these entries:

.. list-table::
   :header-rows: 1

   * - LANES
     - Lobe set with none of lobes 0 to 2 adapting (cycles after the strobe)
     - Peak pair (cycles after the strobe)
   * - 3
     - 553
     - 1,511
   * - 4
     - 554
     - 2,156
   * - 5
     - 572
     - 2,202

A write to ``CONTROL`` sets ``run`` and the mask together, so write both
fields each time. Bits [3:1] and [31:8] read zero and ignore writes. Reset
clears the mask, so every lobe is heard after a reset.

Register port
-------------

A request is ``reg_req`` high with ``reg_write``, ``reg_addr`` and
``reg_wdata`` held stable until the cycle in which ``reg_ack`` is high.
``reg_ack`` is high for exactly one cycle per request, at the earliest in the
cycle after the request is first presented. ``reg_rdata`` is valid in that
cycle and zero otherwise. If ``reg_req`` is still high in the cycle after
``reg_ack``, that is a new request, so back-to-back requests are served in
order, one acknowledge each.

Plain registers answer in the next cycle, and a plain register write is
accepted in the cycle before its ``reg_ack``. A power map read is answered 6
cycles after the request when the power map SRAM is free. While a frame
accumulates it may wait for a free SRAM cycle, and is answered at most 8
cycles after the request at 3 lanes (10 at 4 lanes, 12 at 5). A power map read
presented before the SRAM clear after reset has ended waits for it, and is
answered in cycle 263 (261 in test mode).

Table writes and steer writes are acknowledged when they enter the top's
8-entry queue, and are held without an acknowledge while the queue is full. A
table read is acknowledged when its word returns. Once the SRAM clear after
reset has ended, the queue sends its entries to the partitions in the order
they were accepted, one write or steer a cycle, in every cycle outside a scan
except the cycle after a sample strobe and the cycles of a held sample start
(see Where requests meet). A read holds the queue until its word returns. The
design plan (section Tables and re-steering) gives these cycles and the round
trip of a read. A read that comes too late for the last cycle in which the queue can send before
a scan waits for that scan. One presented in the cycle of a sample strobe
whose start is accepted is acknowledged 1,517 cycles after the request at 3
lanes (2,157 at 4 lanes, 2,205 at 5). Behind a write that holds that sample's
start (see Where requests meet), a read presented in that cycle or the next
waits 2 cycles more, 1,519 cycles (2,159, 2,207). No table access waits
longer, however the strobes run or stop, unless it is queued behind a lobe
delay write that waits for a pending apply (see Where requests meet). Run
``figures`` measured the latencies of this section.

Registers
---------

Addresses are word addresses. Unlisted addresses read zero, ignore writes and
answer in the next cycle.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ``ID``
     - R
     - 0x524202nn
     - [7:0] LANES, [15:8] version 2, [31:16] 0x5242
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - [0] run: the canceller adapts, [7:4] lobe mute mask: bit 4 + l
       mutes lobe l
   * - 0x0002
     - ``STATUS``
     - R, W1C
     - 0
     - [0] ready (SRAM clears done, read only), [1] overrun (sticky),
       [2] delay error (sticky); write 1 to clear [2:1]
   * - 0x0003
     - ``OVERRUN_COUNT``
     - R
     - 0
     - [15:0] sample strobes dropped as overruns, saturating
   * - 0x0004
     - ``DROP_COUNT``
     - R
     - 0
     - [15:0] lobe sets dropped, [31:16] peak pairs dropped, saturating
   * - 0x0005
     - ``FRAME_LENGTH``
     - RW
     - 480
     - [10:0] samples a frame; 0 acts as 1, above 1,024 as 1,024
   * - 0x0006
     - ``FREEZE_LENGTH``
     - RW
     - 32
     - [15:0] samples of frozen adaptation after a re-steer; below 32 acts
       as 32
   * - 0x0007
     - ``STEP_SIZE``
     - RW
     - 32
     - [7:0] NLMS step size μ
   * - 0x0008
     - ``STEER``
     - W, R
     - 0
     - Write [3:0] lobe mask: queue an apply request. Read [3:0] lobes
       whose apply is pending
   * - 0x0009
     - ``PEAK``
     - R
     - 0
     - Last frame's [6:0] direction and [11:8] power shift
   * - 0x000A
     - ``PEAK_POWER``
     - R
     - 0
     - Last frame's peak power
   * - 0x000B
     - ``SAMPLE_COUNT``
     - R
     - 0
     - Accepted sample starts, wrapping
   * - 0x000C
     - ``FRAME_COUNT``
     - R
     - 0
     - Completed frames, wrapping
   * - 0x0100 + d
     - ``POWER[d]``
     - R
     - 0
     - Power of direction d (0 to 127) in the last completed frame
   * - 0x4000 to 0x7FFF
     - table window
     - RW
     - 0
     - See below

An overrun is counted in the cycle after its sample strobe. A write of 1 to
bit 1 of ``STATUS`` that is accepted in that same cycle leaves the bit set.

Table window
------------

A table address is ``0x4000 + (p << 12) + (target << 10) + (word << 1) +
half``, for partition p (0 to 3). Each access moves one 32-bit half of a
64-bit table word, the low half for ``half`` = 0.

.. list-table::
   :header-rows: 1

   * - Target
     - Table
     - Words
     - Contents
   * - 0
     - Coefficient table
     - 0 to 63
     - Word 2f + t/4 holds taps 4(t/4) to 4(t/4)+3 of phase f, 16 bits each,
       lowest tap lowest
   * - 1
     - Direction grid
     - 0 to 255
     - Word 2d + m/4 holds the delays of microphones 4(m/4) to 4(m/4)+3 of
       direction d
   * - 2
     - Lobe delays
     - 0 to 31
     - Word 8l + m holds the shadow delay of lobe l, microphone m, in
       bits [15:0] of the low half. Bits [31:16] of the low half and the
       whole high half read zero and ignore writes.

Word numbers above a table's size are taken modulo its size. Target 3 reads
zero, ignores writes, answers in the next cycle and never enters the queue. A
delay field (bits [15:0] and [31:16] of a direction grid half, bits [15:0] of
a lobe delay) is clamped as the design plan says. Partitions reset their lobe
delays to zero and clear their tables to zero.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table write and lane reads on one table
     - The write waits in the queue until no scan runs, so lane reads are
       never disturbed. It takes effect from the next scan.
   * - Table access sent to the partitions just before a sample strobe
     - The sample start is held until the access is done, and the queue
       sends nothing meanwhile. The hold is 11 cycles at most, for a read
       presented to an empty queue in the cycle before the sample strobe,
       and 3 cycles at most for a write. Acceptance, overruns and
       ``SAMPLE_COUNT`` are still decided at the strobe, and the scan reads
       the same samples as without the hold. A write sent before the strobe
       takes effect in that sample's scan. Run ``figures`` measured the
       holds.
   * - Write to the run bit of ``CONTROL``, ``FREEZE_LENGTH``,
       ``STEP_SIZE`` or ``FRAME_LENGTH`` near a sample strobe
     - The run bit, ``FREEZE_LENGTH`` and ``STEP_SIZE`` are taken at each
       accepted sample start, and ``FRAME_LENGTH`` at each frame start. A
       write accepted no later than the cycle after the sample strobe
       applies to that sample (or to the frame that it starts), and a later
       one from the next. A held start moves this limit later by the cycles
       of the hold. Run ``figures`` showed both limits with the run bit.
   * - Table read after a write to the same word
     - The queue keeps order, so the read returns the written value.
   * - Register access during table traffic
     - Plain registers answer in the next cycle. Table accesses answer in
       queue order.
   * - Back-to-back register requests
     - Served in order, one acknowledge each.
   * - Table access in the first cycles after reset
     - Accepted into the queue and sent after the SRAM clears, so it takes
       effect and is not erased by the clear.
   * - Table write acknowledged in the last cycles before a reset
     - Lost if it has not reached its partition when the reset asserts, since
       the reset clears the queue and the bus stations. Write again after the
       reset.
   * - Reset in test mode with the clock stopped
     - Clears every register at once through the test bypass. The design
       starts from its reset state at the first clock edge after ``rst_n``
       rises.
   * - Lobe delay write while an apply of that lobe is pending
     - Waits until the apply has been broadcast with the next accepted
       sample start, however long the strobes stop. The write itself is
       acknowledged when it enters the queue. Every access behind it in the
       queue waits too, since the queue keeps order, and so does every
       register request behind a waiting read or a full queue.
   * - Sample strobe while a scan runs
     - Dropped and counted as an overrun. The register port and the queue
       keep working.
   * - ``lobe_ready`` low at a frame end
     - Groups that do not fit are dropped whole and counted.
   * - Two lobes re-steered by one steer write
     - Both apply at the same sample start and both freeze.
   * - Power map read while a frame accumulates
     - Returns the last completed frame, within the latency given under
       Register port.
   * - ``CONTROL`` write that changes the mute mask while sets wait in the
       FIFO
     - Sets already in the FIFO leave as they entered, also while
       ``lobe_ready`` is low. The new mask applies from the first set that
       enters in the cycle of the write's ``reg_ack`` or later.
   * - ``CONTROL`` write accepted in the cycle in which a set enters the FIFO
     - The set takes the old mask. A set that enters one cycle later, in the
       cycle of ``reg_ack``, takes the new one.
   * - Reset while lobes are muted
     - Reset clears the mask. Sets that enter before the first ``CONTROL``
       write after the reset is acknowledged are sent unmuted.

Reset
-----

``rst_n`` is the block's only reset and ``clk`` its only clock. Hold
``rst_n`` low over at least 4 rising edges of ``clk``. While it is low,
``reg_ack`` and ``lobe_valid`` are low and no port accepts a transfer.

The fall of ``rst_n`` clears ``lobe_valid``, ``lobe_data``, ``lobe_tag``,
``reg_ack`` and ``reg_rdata`` at once, without a clock edge, and each of their
flops clears at its own time. A receiver that samples them close to the fall
can take a torn word (tag 5 read as 4, say, or a lobe word partly zeroed in a
complete set) or a metastable ``lobe_valid`` or ``reg_ack``. The integration
notes (section Reset) give the rule for a reset of the block alone.

With ``test_mode`` low the reset passes through a two-flop synchronizer, so
the logic behind the ports leaves reset on the second rising edge after
``rst_n`` rises. Counting the first cycle with ``rst_n`` high as cycle 0, you
see this at the ports:

* a PDM strobe in cycle 0 or 1 is ignored, and the first strobe counted is
  one in cycle 2 or later,
* a register request presented in cycle 0 or earlier is held and
  acknowledged in cycle 3 at the earliest,
* ``lobe_valid`` stays low until the first lobe set of an accepted sample.

With ``test_mode`` high the port drives every reset directly. The logic
leaves reset at the first rising edge after ``rst_n`` rises, so a strobe in
cycle 0 is counted and a request presented in cycle 0 is acknowledged in
cycle 1. A reset in test mode may also be applied with the clock stopped.

The top testbench covers the reset cases below. A run is named by its
plusargs in the design description. Random start means that every flop and
SRAM bit of the simulation starts at a random value.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
   * - Reset in mid-traffic, during a scan and during a table reload
     - ``test=reset_mid,strobe_after_reset`` (two resets of 4 cycles)
   * - The same with ``test_mode`` high
     - ``test=reset_mid,test_mode``
   * - Reset with the clock stopped, ``test_mode`` high, 4 to 10 cycles
       after a lobe delay write is requested
     - ``test=reset_stop,test_mode`` (seven resets)
   * - Register access in the first cycle after reset
     - Every run, whose first access is presented in cycle 0 after the
       first reset, and ``test=reset_mid,strobe_after_reset`` after its two
       later resets (the last access presented two cycles before the end and
       held). With ``test_mode`` high, ``test=reset_mid,test_mode`` and
       ``test=reset_stop,test_mode``
   * - PDM strobe in the first cycle after reset
     - ``test=reset_mid,strobe_after_reset``, after each of its three resets
       (the strobe must be ignored)
   * - Reset while lobes are muted, with a ``CONTROL`` read in the first
       cycle after it
     - ``test=mute_reset``, a run of the top's extra bench
   * - ``lobe_ready`` high in the first cycle after reset
     - Every run except ``test=strobe_min`` and ``test=resteer``, which
       drive ``lobe_ready`` at random
   * - Reset of exactly 4 cycles from a random start, and the reset value of
       every register
     - ``test=tables,first_reset=4,verilator+rand+reset+2``
   * - Reset of exactly 4 cycles from an unknown start and from three random
       starts, with no control output unknown after it
     - The four-state reset run (``make reset-x``, ``tests/reset_x``), on the
       RTL
   * - Each reset alone, and resets together
     - None needed: ``rst_n`` is the only reset
   * - Reset in each cycle of a transfer between clocks
     - None needed: the block has one clock domain and no transfer between
       clocks

Every run in the table but the four-state reset run is a run of the sign-off
testbench, ``test=mute_reset`` of its extra bench. No run drives a
strobe in the first cycle after a reset in test mode, because the design
counts it there and the cases of the reference model have no strobe so close
to a reset. From a random start, outputs are judged from the second edge of
the first reset, because a flop whose reset input is already low at the
start sees no edge of it in simulation and is cleared by the first clock
edge.

The drop counters saturate only after 65,535 dropped groups, far beyond the
length of a testbench run. The inside checks (``tb/inside_checks.sh``)
therefore preset them: run ``backpressure`` with ``+drop_preset=PPPPSSSS``
(hexadecimal) writes PPPP into the peak pair counter and SSSS into the lobe
set counter in cycle 100, before the first drop, and expects ``DROP_COUNT``
to read the case's counts plus the preset, each half saturating at 0xFFFF.
The presets 0xFFFF and 0xFFF5 (pairs, sets) and 0xFFFE and 0xFFFD are run.
The preset is a deposit into the RTL's counter registers, so it is made on
the RTL only and is not part of the sign-off testbench.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronized reset from the top, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - Scan chains
   * - ``broadcast_in``
     - in
     - 64
     - Own broadcast, captured in a register
   * - ``broadcast_pass_in``, ``broadcast_pass_out``
     - in, out
     - 64 each
     - Broadcast of the western neighbour, one register stage
   * - ``partial_out``
     - out
     - 104
     - Own partials, from the output register (32 x LANES + 8 bits)
   * - ``partial_pass_in``, ``partial_pass_out``
     - in, out
     - 104 each
     - Partials of the western neighbour, one register stage

Broadcast word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - PDM bits of the partition's microphones 0 to 7
   * - 8
     - PDM valid (a strobe)
   * - 9
     - Sample start
   * - 13:10
     - Lobe apply mask, with a sample start
   * - 14
     - Grid half (3 lanes), with a sample start
   * - 15
     - Table access valid
   * - 16
     - Table write (1) or read (0)
   * - 18:17
     - Target: 0 coefficient table, 1 direction grid, 2 lobe delays
   * - 26:19
     - Word address
   * - 27
     - Half
   * - 59:28
     - Write data
   * - 63:60
     - Zero

The partial word is given in the design plan.
