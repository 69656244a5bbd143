Rossano-BF bus plan
===================

Two bus systems join the four partitions to the strip. The partials carry each
partition's lane results and tag to the combiner, 104 bits a partition at 3
lanes, 416 in all. The broadcasts carry PDM bits, sample starts and table
accesses from steering control to each partition, 64 bits a partition, 256 in
all. Every bus is registered at each end and once in between, so no segment
is longer than a partition edge plus a channel, or a pass station to the
strip, and every bus has the same latency from every position.

Routes
------

The partitions are placed NW = 0, NE = 1, SE = 2, SW = 3. A western partition
reaches the strip only through its eastern neighbour, because only the top's
TopMetal2 power crosses a partition.

.. list-table::
   :header-rows: 1

   * - Bus
     - Route
     - Registers after the launch
     - Feedthrough
     - Layers
   * - Partials of 1 and 2
     - ``partial_out`` on the partition's east edge, across the strip's west
       edge to the alignment station, then the strip station beside the
       combiner
     - alignment station, strip station, combiner sum
     - none
     - Metal3 pins, Metal2 to Metal5 in the strip
   * - Partials of 0 and 3
     - ``partial_out`` on the east edge, across the 40 um vertical channel to
       the eastern partition's ``partial_pass_in``, its pass station, its
       ``partial_pass_out`` on the east edge, then the strip station
     - pass station, strip station, combiner sum
     - the eastern partition's logic band, between its SRAM rows
     - Metal3 pins, Metal2 to Metal5 inside the partition
   * - Broadcast to 1 and 2
     - steering broadcast register at the strip's centre line, strip
       station, alignment station at the strip's west edge, ``broadcast_in``
     - strip station, alignment station, ``broadcast_in`` capture
     - none
     - as above
   * - Broadcast to 0 and 3
     - steering broadcast register, strip station, the eastern partition's
       ``broadcast_pass_in``, its pass station, its ``broadcast_pass_out`` on
       the west edge, across the channel to ``broadcast_in``
     - strip station, pass station, ``broadcast_in`` capture
     - the eastern partition's logic band
     - as above

The pins of each bus sit on the partitions' east and west edges in the part of
the logic band nearest the horizontal channel. A west pin stands level with
its east counterpart, so a bus crosses the vertical channel straight.

Latency
-------

Measured by the bus latency test (``tests/bus_latency``) with a marked table
read answer and a sample start, on the RTL and on the final netlists of both
levels (run ``rel7``, ``make netlist-checks``). Both give the figures below.

.. list-table::
   :header-rows: 1

   * - Bus
     - Partition 0
     - Partition 1
     - Partition 2
     - Partition 3
     - Limit
   * - Partials, ``partial_out`` register to combiner sum, cycles
     - 3
     - 3
     - 3
     - 3
     - 4, equal
   * - Broadcast, launch register to ``broadcast_in`` capture, cycles
     - 3
     - 3
     - 3
     - 3
     - 4, same cycle

Flat timing
-----------

The figures below come from flat timing of the release run ``rel7`` (``make
flat-timing flat-buses LEVEL=rossano_bf``): both levels' final netlists, each
level's sign-off extraction of the corner (maximum RC at the slow corner,
minimum RC at the fast one), every mode, one corner a session. Each row takes
the paths through one partition's bus pins, so a segment's figure covers the
wire inside the partition up to its pin as well. Slack is the worst over the
three modes. Transition is the largest at the receiving pins of the segment,
against the library's limit of 2.507 ns. The latency simulation above runs
without delays, so these figures carry the timing of every bus.

.. include:: generated/flat_buses.rst

Every bus segment has over 4.6 ns of setup slack at the slow corner and over
0.13 ns of hold slack at the fast corner. The tightest hold is on the
partials that cross the vertical channel, from ``u_part0`` into ``u_part1``
(+0.133 ns) and from ``u_part3`` into ``u_part2`` (+0.139 ns), between two
registers of neighbouring partitions, and the broadcast from the north
alignment station into ``u_part1`` follows (+0.183 ns).

Repeaters and hold buffers
--------------------------

``scripts/top_bus_buffers.py`` counts the top's cells on each bus segment in
the final DEF of ``rel7``, and those among them that hold repair added. Each
partial segment across the vertical channel has one bit with two hold
buffers; the other bits there, and the broadcasts from the eastern to the
western partitions, cross only the 40 um channel unbuffered.

.. list-table::
   :header-rows: 1

   * - Segment
     - Bits buffered
     - Most in series
     - Buffers
     - Of them for hold
   * - ``u_part1/partial_out`` to the alignment station
     - 15 of 104
     - 2
     - 20
     - 20
   * - ``u_part2/partial_out`` to the alignment station
     - 4 of 104
     - 2
     - 7
     - 7
   * - ``u_part0/partial_out`` to ``u_part1/partial_pass_in``
     - 1 of 104
     - 2
     - 2
     - 2
   * - ``u_part3/partial_out`` to ``u_part2/partial_pass_in``
     - 1 of 104
     - 2
     - 2
     - 2
   * - Alignment station to ``u_part1/broadcast_in``
     - 3 of 64
     - 1
     - 3
     - 2
   * - Alignment station to ``u_part2/broadcast_in``
     - 6 of 64
     - 1
     - 6
     - 1
   * - Strip station to ``u_part1/broadcast_pass_in``
     - 2 of 64
     - 1
     - 2
     - 0
   * - Strip station to ``u_part2/broadcast_pass_in``
     - 7 of 64
     - 2
     - 8
     - 0
   * - Every other segment
     - none
     -
     - 0
     - 0

The partials leave the east partitions on the hold-critical segments that the
plan names, and these take most of the hold buffers. The broadcasts' buffers
are repair buffers for slew and timing on the strip side, with three for
hold. The rest of the bus
wires run from a register on one side of the boundary to a register, or to the
input buffer that the partition's flow puts beside each input pin, on the
other.

Before and after
----------------

Three changes since the first routed top (``top-h1``) moved these figures.
The partition's port groups got loads and drivers derived from the top's
extraction (``doc/constraints.rst``, section Partition boundary conditions),
with its port buffers beside their pins. The partial stations got their own
clock branch with a lead of 0.15 ns. And the partition's timing views are now
written as sign-off reads the layout (``runs/rel1.rst``). Run ``rel5``
differs from ``rel3`` in the top's layout alone, whose port buffers now stand
beside their pins, and has the same partition layout. Run ``rel7`` has a new
partition layout, with 70% of the period inside for the reset's release and
a larger ``scan_out`` load (``runs/area-t2.rst``), and a top built on it. The table gives the
top's buffers on each segment (hold buffers in brackets where counted) and
the largest transition at the slow corner. The ``top-h1`` transitions are the
largest at any load of the bus nets on the flow's nominal extraction, and the
``rel3``, ``rel5`` and ``rel7`` ones those at the receiving pins on the
maximum-RC extraction.

.. list-table::
   :header-rows: 1

   * - Segment
     - Buffers, ``top-h1``
     - Buffers, ``rel1``
     - Buffers, ``rel3``
     - Buffers, ``rel5``
     - Buffers, ``rel7``
     - Transition, ``top-h1`` (ns)
     - Transition, ``rel3`` (ns)
     - Transition, ``rel5`` (ns)
     - Transition, ``rel7`` (ns)
   * - ``u_part1/partial_out`` to the alignment station
     - 111
     - 191 (191)
     - 89 (89)
     - 142 (142)
     - 20 (20)
     - 0.515
     - 0.568
     - 0.529
     - 0.537
   * - ``u_part2/partial_out`` to the alignment station
     - 37
     - 200 (200)
     - 66 (66)
     - 133 (133)
     - 7 (7)
     - 0.606
     - 0.602
     - 0.702
     - 0.675
   * - ``u_part0/partial_out`` to ``u_part1/partial_pass_in``
     - none
     - none
     - none
     - none
     - 2 (2)
     - 0.533
     - 0.091
     - 0.091
     - 0.137
   * - ``u_part3/partial_out`` to ``u_part2/partial_pass_in``
     - none
     - none
     - none
     - none
     - 2 (2)
     - 0.540
     - 0.102
     - 0.102
     - 0.148
   * - ``u_part1/partial_pass_out`` to the strip station
     - 52
     - 56 (56)
     - none
     - none
     - none
     - 0.402
     - 0.352
     - 0.371
     - 0.609
   * - ``u_part2/partial_pass_out`` to the strip station
     - 14
     - 42 (42)
     - none
     - none
     - none
     - 0.393
     - 0.544
     - 0.450
     - 0.402
   * - Alignment station to ``u_part1/broadcast_in``
     - 4
     - 19 (0)
     - 10 (0)
     - 10 (0)
     - 3 (2)
     - 0.942
     - 0.463
     - 0.481
     - 0.398
   * - Alignment station to ``u_part2/broadcast_in``
     - 2
     - 6 (0)
     - 6 (0)
     - 6 (0)
     - 6 (1)
     - 0.945
     - 0.482
     - 0.438
     - 0.469
   * - Strip station to ``u_part1/broadcast_pass_in``
     - 16
     - 5 (0)
     - 1 (0)
     - 2 (0)
     - 2 (0)
     - 1.122
     - 0.604
     - 0.590
     - 0.589
   * - Strip station to ``u_part2/broadcast_pass_in``
     - 15
     - 8 (0)
     - 7 (0)
     - 8 (0)
     - 8 (0)
     - 1.159
     - 0.440
     - 0.449
     - 0.589
   * - ``u_part1/broadcast_pass_out`` to ``u_part0/broadcast_in``
     - none
     - none
     - none
     - none
     - none
     - 0.981
     - 0.206
     - 0.206
     - 0.303
   * - ``u_part2/broadcast_pass_out`` to ``u_part3/broadcast_in``
     - none
     - none
     - none
     - none
     - none
     - 0.972
     - 0.206
     - 0.202
     - 0.306

The broadcasts' transitions fell to about half of those of ``top-h1`` or
less, since the partition's pass drivers and the strip's stations are now
sized for the top's wire. Run ``so-r2`` (commit c9258f2, before the
partition's input loads were raised) put no hold buffer on any partial
segment and 32 and 1 on the two broadcasts into ``u_part2`` and ``u_part1``.
With the raised loads the partial hold buffers came back in ``rel1``, on
views that read the partition's boundary 0.1 to 0.7 ns pessimistically, fell
to 89 north and 66 south in ``rel3``, and rose to 142 north and 133 south in
``rel5``, on the same partition layout. The rise from ``rel3`` to ``rel5``
follows the partial stations' clock lead over the partitions, which the
clock tree's balance sets in whole buffer steps of 0.150 ns: 0.266 ns in
``rel3`` and 0.127 ns in ``rel5``, against an aim of 0.15 ns. A trial that
kept the lead at 0.15 ns or more (``runs/top-pb2.rst``, 0.276 ns) cut the
partial hold buffers to 5 and 6 but raised the top's hold buffers from 923
to 1,304, on the strip's own paths, so the balance was left as it is. The
difference from ``so-r2`` was not traced. With the buffers in, flat hold on
these segments in ``rel5`` was +0.204 and +0.215 ns at the fast corner. In
``rel7``, on a new partition layout whose clock insertion is 0.18 ns shorter
(1.66 against 1.84 ns at the slow corner), the partials take 20 buffers north
and 7 south, with flat hold of +0.225 and +0.219 ns at the fast corner. The
stations' lead in this layout was not measured. The channel crossings between partitions
took their first hold buffers, two on one bit of each row.

Tracks
------

The table below sets the bits of each bus segment against the routing tracks
that cross it in the final layout of run ``rel7``. Each segment is a line
across the buses' path, and a bit crosses it when the register or partition
pin that launches it and the one that captures it lie on opposite sides.
Tracks are those of each layer whose preferred direction crosses the line
within the span, less those that partition, SRAM or supply metal blocks there.
Bus wires and all wires are the routed pieces that cross the line, and use is
all wires over tracks. ``scripts/bus_tracks.py`` writes the table from the
routed DEF and the LEF views, and exits with 1 where a segment has more bits
than tracks. ``scripts/bus_tracks_selftest.py`` shows it failing on damaged
copies of the layout.

.. code-block:: text

   python3 scripts/bus_tracks.py --def build/rossano_bf/final.def \
       --lef $TECH_LEF $STDCELL_LEF $MACRO_LEFS --run rel7 --out doc/generated/bus_tracks.rst

.. include:: generated/bus_tracks.rst

The strip's west edge is the tightest segment, with about four tracks a bit.
The east partitions' bus pins stand on every second Metal3 track of a 282 um
band there, and every bit leaves its pin on Metal3, so the buses take 49% of
the Metal3 tracks, which is 98% of the half that global route may use. At
global route of the first top placement (``top-place``) this edge overflowed
at 67 gcells. The 30 um lane free of cells along the edge now lets the wires
spread over Metal3 and Metal5, and at the station band's west edge they take
20% and 12 to 13% of those layers. The vertical channel carries its 168 bits
straight across on Metal3, at 29 to 34% use.

The partials of partitions 1 and 2, and that of partition 3 on its way through
partition 2, carry 98 of their 104 bits into the strip. The combiner takes the
round index (partial bits 98 to 103) from partition 0 alone, so synthesis
removed the stations of those bits in the other partials.

No partial or broadcast bit passes an SRAM. The line beside the SRAM stack is
crossed only by the PDM capture bus and the clock and scan nets of the SRAMs'
registers. Across the strip's centre line, 212 bits run between the two rows'
stations and the combiner, on a quarter of the vertical tracks.

The tracks are an estimate of what the router can use, because they are
counted at one line with each layer's minimum width and spacing. Wide-metal
and end-of-line spacing, signal vias, pin access and the routing inside the
partitions are left out.
