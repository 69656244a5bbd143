Rossano-BF design plan
======================

Rossano-BF is the adaptive beamformer of a ceiling conferencing processor. It
takes 32 PDM microphones, forms four steered lobes, cancels sidelobe noise in
each with normalized-LMS filters, and scans 128 localization directions for the
loudest talker. It is built on IHP SG13G2 at 138.24 MHz (2,880 x 48 kHz) in one
clock domain, as a top level (``rossano_bf``) holding four copies of one
hardened partition (``beam_partition``). The ports and registers are specified
in the interface description, and the constraints in the constraints
description. This plan gives the function exactly enough to build the
bit-exact reference model in ``model/`` from it.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Cells (estimate)
     - SRAMs
   * - Partition
     - ``beam_partition``
     - 17,000
     - 3 x 256x64, 1 x 64x64
   * - Top
     - ``rossano_bf``
     - 15,000 own
     - 256x32 (power map), 256x48 (canceller coefficients), 256x32
       (canceller histories)

The top instantiates ``u_part0`` to ``u_part3``. Partition p takes microphones
8p to 8p+7, so its microphone m is ``pdm_data[8p+m]``. The partitions are
placed NW = 0, NE = 1, SE = 2, SW = 3.

Partition units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``broadcast_receiver``
     - Captures ``broadcast_in`` and decodes PDM bits, sample start, lobe
       apply mask, grid half and table access.
   * - ``pdm_decimator``
     - For each of the 8 microphones a 4th-order CIC decimating by 32, then a
       15-tap half-band FIR decimating by 2 to 48 kHz.
   * - ``sample_store``
     - Two 256x64 banks holding the same 128 samples per microphone.
   * - ``coefficient_table``
     - The 64x64 fractional-delay filter table.
   * - ``direction_grid``
     - The 256x64 table of delays for 128 directions.
   * - ``lobe_delays``
     - Shadow and active delays of the 4 lobes, in flops.
   * - ``lane_sequencer``
     - Rounds, microphone slots and SRAM addresses of the scan.
   * - ``mac_lane``
     - One per lane: tap window, 16x16 multiply in two stages, 38-bit
       accumulate.
   * - ``partial_output``
     - Tags lane results into the partition output register.
   * - ``pass_stations``
     - One register stage from ``partial_pass_in`` to ``partial_pass_out``
       and from ``broadcast_pass_in`` to ``broadcast_pass_out``.

Top units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``reset_sync``
     - Reset synchronizer with its test bypass.
   * - ``register_port``
     - Register access, register file, status and counters.
   * - ``steering_control``
     - PDM input register, sample starts, the four broadcasts, the table
       access queue and lobe re-steering.
   * - ``bus_station``
     - One register stage of a bus.
   * - ``combiner``
     - Adds the four partials of each beam and routes it by beam number.
   * - ``srp_accumulator``
     - Steered-response power of 128 directions per frame, peak finder.
   * - ``sidelobe_canceller``
     - Blocking channels and NLMS filters of the four lobes.
   * - ``lobe_output``
     - The 8-entry output FIFO and its drop counters.

Sizing parameter
----------------

``LANES`` in ``rossano_pkg`` sets the number of multiply-accumulate lanes in
each partition, from 3 to 5. Every figure below that depends on it is derived
in the package. It is set to 3, the count that comes nearest the planned
83,000 cells. The first synthesis of the partition, with clock gating, gave
these counts:

.. list-table::
   :header-rows: 1

   * - LANES
     - Partition cells (synthesis)
     - Four partitions
   * - 3
     - 20,510
     - 82,040
   * - 4
     - 22,765
     - 91,060
   * - 5
     - 25,980
     - 103,920

The partition is therefore about 20,500 cells rather than the 17,000 first
estimated, and the design is larger than planned at every lane count. Placement
adds buffers and the clock tree on top of these figures. At 3 lanes each
sample forms the 4 lobes and one half of the direction grid, so the grid is
covered every second sample, and the partial word is 104 bits wide.

.. list-table::
   :header-rows: 1

   * - LANES
     - Beams a sample
     - Rounds
     - Slot (cycles)
     - Scan (cycles)
     - Shortest sample period (cycles)
     - Shortest strobe interval with every sample start accepted (cycles)
   * - 3
     - 68 (4 lobes, half the grid)
     - 23
     - 8
     - 1,472
     - 1,600
     - 25
   * - 4
     - 132
     - 33
     - 8
     - 2,112
     - 2,240
     - 35
   * - 5
     - 132
     - 27
     - 10
     - 2,160
     - 2,288
     - 36

A microphone slot is max(8, 2 x LANES) cycles, a round is 8 slots, and the scan
is ROUNDS rounds. The shortest sample period is the scan plus 128 idle cycles,
in which new samples and table accesses reach the SRAMs. The partial word is
32 x LANES + 8 bits wide.

Sample schedule
---------------

``pdm_strobe`` is high for one cycle when ``pdm_data`` holds a new set of 32 PDM
bits, nominally every 45 cycles (3.072 MHz). Strobes are counted from the end
of reset, and every 64th strobe (strobe 64k, k = 1, 2, ...) is a sample strobe.
The whole schedule runs from strobes and sample starts, never from a
free-running counter of 2,880 cycles.

At a sample strobe the top accepts a sample start when both of these hold:

* the SRAM clear after reset has finished, and
* no earlier sample start was accepted within the last shortest sample period
  (1,600 cycles at 3 lanes, 2,240 at 4).

An accepted sample start is broadcast to all four partitions in the same beat
as the strobe's PDM bits, and each partition starts a scan on it. When a
table access is still on its way to the partitions, the broadcast waits for it
(see Tables and re-steering). A sample strobe that is not accepted is an
overrun: nothing is broadcast, the sticky overrun bit is set and the overrun
counter counts up. Its sample is still decimated and stored, so the next
accepted scan uses the newest samples.

The closest strobes that the design takes follow from two limits:

* Each partition's two comb engines read the integrator of their microphone c
  (0 to 3) 5 + 4c cycles after a decimating strobe, the 32nd or 64th of a
  sample, reaches the partition, and the next strobe changes the integrators
  4 cycles after it arrives. A strobe must therefore follow a decimating one
  by at least 14 cycles at every lane count. The integrators step their four
  stages one a cycle through one adder, so two strobes closer than 4 cycles
  collide anywhere.
* The sample store holds two samples in flops while a scan runs. The first
  microphone of a sample completes 34 cycles after its sample strobe at the
  port, and the partition's scan that the strobe starts ends the scan length,
  the slot length, LANES and 15 cycles after it. The third sample from that
  strobe, 128 strobe intervals later, must not start to complete before the
  scan has ended, so 128 intervals must exceed that end less 34 cycles.

.. list-table::
   :header-rows: 1

   * - LANES
     - Scan end after its sample strobe (cycles)
     - 128 intervals must exceed (cycles)
     - Closest strobes for the sample store (cycles)
     - Closest strobes (cycles)
   * - 3
     - 1,498
     - 1,464
     - 12
     - 14
   * - 4
     - 2,139
     - 2,105
     - 17
     - 17
   * - 5
     - 2,190
     - 2,156
     - 17
     - 17

A held sample start (see Tables and re-steering) ends its scan up to 11 cycles
later, which the store's closest strobes still allow for (1,536 cycles against
1,475 at 3 lanes, and 2,176 against 2,116 and 2,167 at 4 and 5 lanes). Closer
strobes lose or corrupt samples. Run ``figures`` measured the sample
completion and the scan ends, and showed both limits at each lane count.
Steady intervals one cycle below the closest strobes gave wrong lobe outputs,
and intervals at them none. The store held a third sample one cycle below its
own limit, and none at it, also with the longest hold before every sample
start. Single intervals of 4 and 13 cycles after the 32nd or 64th strobe of a
sample, and of 1 to 3 cycles elsewhere, gave wrong lobe outputs, and 14 cycles
after a decimating strobe none.

Partitions run in lockstep, because every partition reads the same broadcast
beat and no partition starts work on its own.

Decimation
----------

PDM bit ``b[n]`` of a microphone is 0 or 1, strobe n counting from 0 after
reset. The CIC output at 96 kHz is

.. math::

   c[i] = \sum_{t=0}^{124} g[t] \, b[32i + 31 - t]

where g is the 125-point convolution of four 32-point boxcars, and
``b[n] = 0`` for n < 0. This is exactly what four integrators cleared at reset,
each adding the next stage's new value, and four combs produce. c lies in 0 to
2^20, so the integrators and combs work modulo 2^21 in 21-bit registers.

The half-band input is the CIC output re-centred and saturated to 16 bits:

.. math::

   x[i] = \mathrm{sat}_{16}\left( (c[i] - 2^{19}) \gg 4 \right)

Here and below, ``>>`` is an arithmetic shift right (floor), and
``sat_N`` clamps to the signed N-bit range. The half-band coefficients are

.. list-table::
   :header-rows: 1

   * - k
     - 0, 14
     - 2, 12
     - 4, 10
     - 6, 8
     - 7
     - 1, 3, 5, 9, 11, 13
   * - h[k]
     - -22
     - 359
     - -1,928
     - 9,783
     - 16,384
     - 0

and sum to 32,768. The 48 kHz sample j is

.. math::

   y[j] = \mathrm{sat}_{16}\left( \left( \sum_{k=0}^{14} h[k]\, x[2j + 1 - k] + 2^{14} \right) \gg 15 \right)

with ``x[i] = 0`` for i < 0. Sample y[j] is complete at strobe 64(j + 1), the
same strobe as sample start j + 1.

Sample store
------------

Each bank holds 128 samples of each microphone as a circular buffer. Sample
y[j] sits at position j mod 128, in word ``m x 32 + position / 4`` at bits
``16 x (position mod 4)`` upwards. Both banks hold the same data. A new sample
is written with the bit mask only while no scan runs. A sample that completes
during a scan, or in the beat that starts it, is held in flops and written
after that scan ends. The flops hold two samples, which the closest strobes
allow (see Sample schedule).

A scan started at sample strobe 64k therefore reads y[0] to y[k - 2]. The
sample of age a (age 0 the newest) is ``X[a] = y[k - 2 - a]``, and samples
before y[0] read as zero because the store is cleared after reset.

Beams
-----

Beams are numbered 0 to BEAMS - 1 in each scan. Beams 0 to 3 are lobes 0 to 3.
Beam 4 + q is direction q at 4 and 5 lanes, and direction 64 x h + q at 3
lanes, where h is the grid half that the sample start carries. Beam b is formed
in round ``b / LANES`` by lane ``b mod LANES``. Lanes of the last round that
have no beam (at 3 and 5 lanes) give zero.

A delay is a 16-bit field. Bits [11:5] are the integer delay I (0 to 120) and
bits [4:0] the phase f (0 to 31). Bits [15:12] are zero. The delay of
microphone m for a lobe comes from the active lobe delays, and for direction d
from direction grid word ``2d + m / 4``, bits ``16 x (m mod 4)`` upwards.

Coefficient C[f][t] (tap t = 0 to 7 of phase f) is signed 16-bit, in
coefficient table word ``2f + t / 4`` at bits ``16 x (t mod 4)`` upwards.

Each partition's lane result for beam b is

.. math::

   A = \sum_{m=0}^{7} \sum_{t=0}^{7} C[f_m][t] \, X_m[I_m + t], \qquad
   P = A \gg 6

A fits in 38 bits and P in 32. The lane multiplies 16 x 16 bits into 32 and
accumulates in 38 bits, so no intermediate result saturates.

Partial word
------------

Bits ``[32 x LANES - 1 : 0]`` hold the lane results, lane 0 lowest. The top
byte is the tag:

.. list-table::
   :header-rows: 1

   * - Tag bit
     - Field
   * - 0
     - valid
   * - 1
     - kind: 0 beam, 1 table read data
   * - 7:2
     - round index, 0 to ROUNDS - 1

The last round of a scan is recognized by its index, ROUNDS - 1 from
``rossano_pkg``. A table read answer has kind 1, round 0, and the 64-bit word
in bits [63:0].

Buses
-----

.. list-table::
   :header-rows: 1

   * - Bus
     - Path
     - Latency
   * - Partials, east column
     - ``partial_out`` register, strip alignment station, strip station,
       combiner sum register
     - 3 cycles
   * - Partials, west column
     - ``partial_out`` register, eastern partition's pass station, strip
       station, combiner sum register
     - 3 cycles
   * - Broadcast, east column
     - steering broadcast register, strip station, strip alignment station,
       ``broadcast_in`` register
     - 3 cycles
   * - Broadcast, west column
     - steering broadcast register, strip station, eastern partition's pass
       station, ``broadcast_in`` register
     - 3 cycles

No combinational path crosses a partition edge. The western partitions'
``partial_pass_in`` and ``broadcast_pass_in`` are tied low at the top, and
their pass outputs are left open.

Combiner
--------

The four partials of one beam arrive in the same cycle. The beam value is
their 34-bit sum ``B = P0 + P1 + P2 + P3``. Lobe beams go to the canceller with
their four partials, and direction beams go to the power accumulator.

Sidelobe canceller
------------------

For lobe l and each accepted sample, with P0 to P3 the lobe's partials:

.. math::

   d = \mathrm{sat}_{24}\left( (B + 2^9) \gg 10 \right), \qquad
   u_c = \mathrm{sat}_{16}\left( (P_c - P_{c+1} + 2^{10}) \gg 11 \right),
   \quad c = 0, 1, 2

Each blocking channel c keeps a 32-sample history ``H_c[0..31]``. The new u_c
is shifted in as ``H_c[0]`` first. Then

.. math::

   y = \left( \sum_{c=0}^{2} \sum_{k=0}^{31} W_c[k]\, H_c[k] + 2^{17} \right) \gg 18,
   \qquad e = \mathrm{sat}_{24}(d - y)

and e is the lobe's output sample. Coefficients ``W_c[k]`` are signed 24-bit,
so 2^21 is a gain of one from a blocking channel to the lobe. When the
lobe adapts on this sample, every coefficient is then updated with

.. math::

   S = \sum_{c}\sum_{k} H_c[k]^2, \qquad
   s = \begin{cases} 0 & S = 0 \\ \lfloor \log_2 S \rfloor & S > 0 \end{cases}

.. math::

   W_c[k] \leftarrow \mathrm{sat}_{24}\left( W_c[k] + \left( (\mu\, e\, H_c[k]\, 2^{10}) \gg s \right) \right)

where μ is the 8-bit step size register. The increment may be clamped to
±2^25 before the add, since any larger increment saturates the sum the same
way.

A lobe adapts on a sample when the control register's run bit is set and its
freeze count is zero. The sample start that applies new delays to lobe l sets
its freeze count to max(freeze length register, 32). That sample is the first
frozen one. After each sample the count, if not zero, goes down by one. A
re-steer during a freeze sets the count again. Coefficients and histories are
zero after the SRAM clear, and neither is changed by a re-steer.

Steered-response power
----------------------

Each direction beam is reduced to ``v = sat_16((B + 2^12) >> 13)``, and
``v^2 >> s_f`` is added into that direction's 32-bit power with saturation at
2^32 - 1. The first time a direction is formed in a frame, the power is written
rather than added.

A frame is L accepted samples. L is the frame length register clamped to 1 to
1,024 (480, or 10 ms, after reset), and at 3 lanes it is rounded up to an even
number so that both grid halves are formed equally often. At 3 lanes the grid
half of a sample is the parity of its index within the frame, so half 0 is
first formed on the frame's sample 0 and half 1 on its sample 1. A change of
the frame length takes effect at the next frame start.

The shift s_f of a frame is chosen from the frame before it, so that quiet
talkers keep their resolution and loud ones do not saturate. With
``m = ceil(log2 L)`` of the new frame, Q the previous frame's peak power and
``z`` the number of leading zeros of Q as a 32-bit word (32 for zero):

* the first frame after reset uses s_f = m,
* after a frame whose peak saturated (Q = 2^32 - 1), s_f = m,
* otherwise ``s_f = clamp(s_prev + 1 - z, 0, m)``.

At the end of a frame the peak is the direction with the largest power, the
lowest direction number winning a tie. The two power banks alternate, so the
register port reads the last completed frame while the next one accumulates.

Lobe output
-----------

Each accepted sample gives a lobe set of four words, tags 0 to 3 in that order,
holding e of lobes 0 to 3. Each frame end gives a peak pair, tag 4 with the
direction in bits [6:0] and s_f in bits [11:8], then tag 5 with power bits
[31:8]. The peak pair follows the lobe set of the frame's last sample and comes
before the next lobe set. The output FIFO holds 8 words. A lobe set enters only
when 4 entries are free, and a peak pair only when 2 are free. Otherwise it is
dropped whole and counted.

Tables and re-steering
----------------------

The coefficient table, the direction grid and the lobe delays of each
partition are loaded through the register port. A table access waits in the
top's 8-entry queue, and accesses leave the queue in the order they were
accepted, so a read after a write to the same word returns the new value. A
64-bit table word is written as two 32-bit halves with the SRAM bit mask. A
read returns the whole word over the partial bus and the register port picks
the half.

Once the SRAM clears have finished, the queue sends its head entry, which
goes out in the next broadcast beat, in every cycle but these:

* the cycle after a sample strobe at the PDM port, in which the top takes the
  strobe,
* the cycles in which a sample start is held,
* the scan length and 31 cycles from a sample start's beat on.

The next table access after a sample start therefore goes out the scan length
and 32 beats after the start's beat at the earliest, when the partitions have
ended the scan. The strobe count does not enter, so the queue keeps sending
while the strobes stop, unless a lobe delay write at its head waits for a
pending apply (see below). While sending is allowed, the queue sends one write
or steer a cycle, and a read holds it until its word returns 11 cycles later. A
read takes 13 cycles from its request to ``reg_ack`` when the queue is empty
and no scan runs. Run ``figures`` measured these cycles and beats.

When a sample strobe is accepted while a table access is still on its way to
the partitions (a read until its word has returned to the top, a write for
the 4 beats from its own beat on), the sample start is held until the access
is done and then broadcast in a beat of its own. Acceptance, overruns and the
sample count are still decided at the sample strobe. A read sent in the last
cycle before the top takes the strobe gives the longest hold, its round trip
of 11 cycles. A held start still reaches the partitions before the sample of
its strobe completes (see Sample schedule), so the scan reads the same
samples as without the hold. The interface description (section Where
requests meet) gives what the hold changes at the ports.

A delay written to the grid or the lobe delays with an integer part above 120
(bits [15:5] as one number) is stored as 120 with its phase, and sets the
sticky delay error bit. The top clamps it, so the stored and read-back value is
the clamped one. The bit is set as the clamped write enters the queue, so a
``STATUS`` read after its ``reg_ack`` shows it.

A write to the steer register queues a lobe apply request with a 4-bit lobe
mask. A steer write leaves the queue in order, under the same conditions as a
table access, and its lobes are marked pending then. The next sample start
that is broadcast carries the pending mask and clears it. Each partition then
copies the marked lobes' shadow delays to the active ones, and only those.
A lobe delay write to a lobe with a pending apply waits at the head of the
queue until that apply has been broadcast, so a lobe never runs with half of
a later set of delays. The apply goes only with an accepted sample start, so
while the strobes stop, every access behind such a write waits with it, and so
does every register request behind a waiting read or a full queue. Firmware
sees a pending apply in ``STEER``.

Reset
-----

``rst_n`` is asynchronous and active low, and is the block's only reset. Hold
it low for at least 4 cycles of a running ``clk``. It is synchronized in the top
(two flops, asynchronous assertion), and ``test_mode`` selects the raw port in
its place. The synchronized reset drives each partition's ``rst_n``.

While reset is asserted, ``reg_ack`` and ``lobe_valid`` are low and no port
accepts a transfer. After reset, every flop is in its reset state and the
SRAM contents are undefined, because an assertion can cut a write short. Each
level then writes zero to every word of its own SRAMs, 256 cycles with all
SRAMs in parallel. The top counts 272 cycles (256 and a margin of 16 for the
partitions' reset path) before it reports ready and accepts the first sample
start. Register accesses are accepted from the first cycle after reset. Table
accesses wait in the queue until the clears have finished.

Outlines
--------

The partition's die is 1,650 x 1,185 um. The width takes the two 784.48 um
sample banks side by side with a gap for the clock and test pins. The height
is what 52% utilization gives, counting standard cells and SRAMs over the core
on the final layout: run ``l3-aim`` reached 51.6% (667,249 um2 of cells and
330,031 um2 of SRAMs over a core of 1,934,346 um2). The top's die is
4,080 x 2,450.7 um: a 60 um west margin for the clock trunk, two partitions
and a 40 um channel across, and the 680 um strip, by two partitions, a 40 um
channel and the edge margins in height. The channels came out at 39.6 um and
39.9 um, so that every partition pin stays on its routing track.

Strip placement
---------------

The strip's placement is held to a few bands, because its buses and SRAMs
crowd the routing near its west edge. The flow settings in
``flow/rossano_bf/config.mk`` give each one.

.. list-table::
   :header-rows: 1

   * - Band
     - Extent
     - Contents
   * - Edge lane
     - 30 um along the strip's west edge
     - no cells, so that the bus wires from the east partitions' pins can
       change layers before the stations
   * - Channel mouth
     - the last 100 um of the horizontal channel
     - no cells, for the same reason
   * - Station bands
     - 200 um east of the lane, from 20 um beyond the row's outermost bus
       pin to the centre line, one for each row
     - the alignment and strip stations of that row (about 490 flops), each
       padded by 4 sites
   * - SRAM bands
     - 40 um under each SRAM's pin keep-out
     - the SRAM's read, address, data and control registers
   * - PDM region
     - at the north edge, below the PDM pins
     - the PDM capture registers

Each of the strip's three SRAMs is clocked 0.5 ns ahead of its registers. The read path
gains that time, and the address and data paths, which have several ns to
spare, gain hold margin from it. In the partition the read-data registers of
the four SRAMs stand a median of 49 to 96 um and at most 272 um from their
pins. Flat timing of the final pair (run ``top-h1``) gives the worst SRAM read
path as the direction grid's, at +0.566 ns at the slow corner, which is also
the design's worst setup path.

The partial stations (the alignment stations and the strip stations of the
partials) hang on a clock branch of their own, balanced to lead the
partitions' registers by 0.15 ns (``STATION_CLOCK_LEAD``), in steps of one
balance buffer. A partial leaves its partition register and reaches the
station a little before the station's clock, so on the strip's common
register tree the hold margin of these segments rode on where each station
fell in that tree. The north stations were clocked about 40 ps after the
south ones there, and took three times their hold buffers. On their own
branch both rows see the same arrival, and the lead gives the segments hold
margin out of the 4 ns of setup slack that they have. The broadcast stations
stay on the register tree, since their hold into the partitions runs the
other way.

Clocks, test and power
----------------------

There is one clock, ``clk``, and three modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - Case analysis
   * - ``func``
     - 7.2338 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 20 ns
     - ``scan_en`` = 1, ``test_mode`` = 1
   * - ``capture``
     - 20 ns
     - ``scan_en`` = 0, ``test_mode`` = 1

Every flop is a scan flop. Each partition has 4 chains and the top has 2. Top
``scan_in[4p + j]`` and ``scan_out[4p + j]`` are partition p's chain j, and
``scan_in[16]`` and ``scan_in[17]`` feed the top's own chains. Clock gates
(``sg13g2_slgcp_1`` behind ``clock_gate``, test enable from ``scan_en``) stop
the lanes and the canceller while they are idle.

The scan enable of each level and the synchronized reset reach their pins
through buffer trees that the placement stage plans by location: every group
of at most eight loads gets a buffer at its centre, and every group of at most
eight buffers one on the next level up. The partition's trees start at the
port buffers of ``scan_en`` and ``rst_n``, the top's at the port buffer of
``scan_en`` and at the output of ``reset_sync``'s test bypass. The repairs
leave the trees as built, as they leave the clock trunk. The top drives each
partition's ``scan_in``, ``scan_en``, ``test_mode`` and ``rst_n`` pin from a
buffer of its own beside the pin, so that the long wires stay on the top's
side. In each partition the clock tree starts at a root buffer beside the
``clk`` pin, so that the pin drives one short net.

Every SRAM output goes straight into a register beside the macro's pins,
because the kit's clock-to-output of 5.22 ns at the slow corner leaves about
1.3 ns of the period. Addresses, data and controls also come from registers.

The clock enters at the south-west corner. Insertion delay is at most 5.1 ns
and skew at most 0.6 ns, counted flat across both levels. The static IR drop
limit of 3% per rail is shared as 1.5% in the partition and 1.5% in the top.

Partition clock tree
~~~~~~~~~~~~~~~~~~~~

The partition's tree is sized from its sinks. Above the clock gates it
drives 1,803 clock pins: 958 clock gates (``sg13g2_slgcp_1``, 4.6 fF), 841
registers without a gate (2.75 fF) and the 4 SRAMs. The other 192 gates hang
below another gate. Each gate clocks 3 to 8 registers, except 3 gates with
65 to 128, so below a gate one leaf buffer at most drives its registers. The
census of release 1.4's final layout (``make clock-census``) found 1,642 tree
buffers, 352 of them above the gates, 174.5 mm of clock wire (64.1 mm above
the gates) and 1,331 leaf buffers of 4.9 sinks on average. Above the gates
the tree drew 7.24 mW of the partition's 34.12 mW, in 334 ``sg13g2_buf_8``
and 57 ``sg13g2_buf_16`` chiefly, since the tree stage aimed at 84 ps of
slew at the registers, the library's default.

Sign-off holds clock pins to 150 ps at the typical corner, and the kit's
buffers switch about 1.5 times slower at the slow corner than at the typical
one (``sg13g2_buf_4`` on 80 fF: 0.145 ns against 0.094 ns). The tree
therefore aims at 0.15 ns at the slow corner (``CTS_MAX_SLEW``), about
0.1 ns at the typical corner. The other settings follow from that aim, with
the clock wire's 0.145 fF/um:

* A cluster takes 8 sinks, the library's fanout limit.
* At the aim a ``sg13g2_buf_4`` drives 83 fF. Eight gate pins take 37 fF,
  which leaves 46 fF or 320 um of wire. A cluster's wire is about twice its
  half-perimeter, so a cluster spans at most 150 um
  (``CTS_CLUSTER_DIAMETER``).
* A ``sg13g2_buf_2`` drives 43 fF at the aim, enough for one gate's 8
  registers (22 fF) within about 70 um, which is what a gate's registers
  need. A leaf takes ``sg13g2_buf_2`` or ``sg13g2_buf_4`` by its load.
* Above the leaves a ``sg13g2_buf_8`` drives 0.17 pF at the aim: 8 buffer
  inputs (28 fF of ``sg13g2_buf_4``, 64 fF of ``sg13g2_buf_8``) and 730 to
  970 um of wire. The wire's own delay
  limits the span instead: at 500 um it is 0.045 ns (half of 2.49 ohm/um
  times 0.145 fF/um times the length squared), and the edge at the far end
  stays near the aim. This sets the distance between buffers
  (``CTS_BUF_DISTANCE``), and the buffer list is ``sg13g2_buf_2``, ``_4``
  and ``_8`` (``CTS_BUFFERS``). The kit's ``sg13g2_buf_16`` is not needed.
* A tree of ``sg13g2_buf_2`` and ``_4`` alone, 380 um apart, drew 0.8 mW
  less in trial ``t7`` but took 2.69 ns of insertion at the slow corner
  against 1.64 ns. The on-chip variation derates on its longer unshared
  clock paths cost 1,632 hold buffers against 726. With them the whole
  design would have placed about 155,000 cells (4 x 30,071 and the top's
  34,848 of trial ``t5``), over its bar of 152,000.

The results of these settings are in ``runs/rel12.rst``.

Port buffers
~~~~~~~~~~~~

Every signal port except ``clk`` has a buffer of its own, placed by
``flow/common/port_buffers.tcl`` in the rows beside its pin and fixed there.
Each buffer is the smallest of ``sg13g2_buf_1``, ``_2`` and ``_4`` whose
max_capacitance, scaled by 0.125, covers its load once it stands at the pin.
Scaled so, the buffer's edges stay near 0.25 ns at the slow corner, as on
the reset and scan enable trees.

On an east or west edge the buffers take the row level with their pins and
are packed from the core's edge inwards. Pins stand 0.84 um apart there and a
row is 3.78 um high, so a row takes at most 5 buffers. On a north or south
edge each buffer stands under its pin in the nearest row whose sites are
free. Pins stand 0.96 um apart on the top's north and south edges and
1.92 um apart on the partition's south edge, so with a ``sg13g2_buf_4``
(3.84 um) and the site snap of 0.48 um the buffers stagger over at most 5
and 3 rows. The largest distance from a pin's centre to its buffer's centre
is then as follows, where the gap is the distance from the pin's centre to
the first site or row:

.. list-table::
   :header-rows: 1

   * - Level and edge
     - Gap (um)
     - Largest distance (um)
   * - Partition, east and west
     - 1.80 and 2.04
     - 2.04 + 4.5 x 3.84 + 3.78 / 2 = 21.21
   * - Partition, south
     - 3.42
     - 3.42 + 2.5 x 3.78 + 0.24 = 13.11
   * - Top, east
     - 2.04
     - 2.04 + 4.5 x 3.84 + 3.78 / 2 = 21.21
   * - Top, north
     - 4.68
     - 4.68 + 4.5 x 3.78 + 0.24 = 21.93
   * - Top, south
     - 3.42
     - 3.42 + 4.5 x 3.78 + 0.24 = 20.67

The placement script fails when a buffer stands further from its pin than the
level's bound, 21.3 um in the partition and 22.0 um at the top
(``PORT_BUFFER_REACH``). A buffer that a macro or blockage keeps from these
rows takes the nearest free site instead, and is held to the same bound. The
floorplan checks hold every port buffer to it on the placed design in CI and
on the final layout in ``make signoff``.

SRAM selects and gated clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan decides most of the design's activity. At 3 lanes each lane works
through 184 microphone slots (23 rounds of 8), one every 8 cycles, and its
timeline runs one cycle behind the lane before it. In every slot a lane reads
three sample words (at phases 5, 7 and 1 of the next slot) and two coefficient
words (at phases 7 and 3 of the next slot). A lane whose beam is a direction
also reads two direction grid words, at phase 0 of slots 0 and 4 of the round,
one for microphones 0 to 3 and one for microphones 4 to 7. Outside these
phases the sequencer leaves the select low, so in the idle window after the
scan no partition SRAM is selected except to write the new samples and to
serve table accesses from the register port.

The table gives the selects of one sample period, counted from one sample
strobe at the PDM port to the next. It leaves out the SRAM clear after reset
(256 cycles in which every SRAM is written in each cycle), table accesses
(one select for each 32-bit half moved) and power map reads from the register
port (one select each).

.. list-table::
   :header-rows: 1

   * - SRAM
     - Instances
     - Selected for
     - Selects per sample period
   * - Sample bank A (256x64)
     - 1 in each partition
     - 3 reads per slot by lanes 0 and 1, 8 sample writes after the scan
     - 1,112
   * - Sample bank B (256x64)
     - 1 in each partition
     - 3 reads per slot by lane 2, 8 sample writes after the scan
     - 560
   * - Coefficient table (64x64)
     - 1 in each partition
     - 2 reads per slot by every lane
     - 1,104
   * - Direction grid (256x64)
     - 1 in each partition
     - 2 reads for each of the 64 direction beams
     - 128
   * - Power map (256x32)
     - 1 in the top
     - a read and a write for each direction beam
     - 128
   * - Canceller coefficients (256x48)
     - 1 in the top
     - 48 reads per lobe in the filter pass, and 48 reads and 48 writes in
       the update pass of a lobe that adapts
     - 192, and 96 more for each adapting lobe
   * - Canceller histories (256x32)
     - 1 in the top
     - 3 writes and 48 reads per lobe in the filter pass, and 48 reads in
       the update pass of a lobe that adapts
     - 204, and 48 more for each adapting lobe

Two kinds of clock gate stop the clock where no work is done. Each lane's
gate takes the sequencer's lane clock enable, a register copy of its busy
flag. The flag rises with the sample start and falls once the last slot's
taps are done and the lane results have drained, so the lane clocks run for
the 185 slots that the timeline steps through, 3 cycles into the next, the
9 cycles of the drain and one cycle of the register: 1,493 cycles. The
canceller's gate is open while its state machine is away from idle. A lobe
takes 114 cycles (3 history writes, the 96 steps of the filter pass and 15
cycles until the result returns), and a lobe that adapts takes 113 more (the
96 steps of the update pass and 17 cycles until its last write). While reset
is asserted the lane gates are open.

.. list-table::
   :header-rows: 1

   * - Gate
     - Instances
     - Enabled while
     - Clock cycles per sample period
   * - Lane clock
     - 3 in each partition
     - the scan runs, and 21 cycles of start and drain
     - 1,493, which is 52% of the nominal 2,880 and 93% of the shortest
       1,600
   * - Canceller datapath
     - 1 in the top
     - a lobe is filtered or updated
     - 456 with every lobe frozen, 908 with all four adapting

The figures come from the inside checks (``tb/inside_checks.sh``), which add
a monitor to the top testbench at every clock gate cell and SRAM macro. In
every sample period without a reset or a table access, and at least the
shortest sample period long, the monitor counts each instance's gated clock
edges and selects and fails the run on any count that differs from the
tables. The canceller counts must also agree on the number of adapting lobes.
Run ``workload`` checked 58 such periods at the nominal 2,880 cycles, and runs
``backpressure`` and ``strobe_min`` 10 and 5 periods at the shortest 1,600;
runs ``cancel`` and ``srp`` of the sign-off extra bench checked 198 and 58 (the
coverage build of run ``mut10``).
The monitor reaches inside the design, which the sign-off configuration's
main bench may not. It therefore stands there as an extra bench: the top
testbench built with the monitor, in runs ``workload``, ``strobe_min``,
``backpressure``, ``cancel`` and ``srp``, which the sign-off command counts
for coverage and mutants but not at a release, and which it does not run on
the netlists. In run ``mut10`` it caught the mutant that selects a direction
grid while idle and the one that holds a lane clock gate open, each with a
count that differs from these tables (``runs/mut10.rst``).
