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
levels (run ``netlist-checks``). Both give the figures below.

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

The figures below come from flat timing of the final pair (``make flat-timing
LEVEL=rossano_bf``, run ``top-h1``): both levels' routed netlists and
extracted wires, every mode, one corner a session. Each row takes the paths
through one partition's bus pins, so a segment's figure covers the wire inside
the partition up to its pin as well. Slack is the worst over the three modes,
setup at the slow corner and hold at the slow and fast corners. Transition is
the largest at any load of the bus nets at the slow corner, against the
library's limit of 2.507 ns.

.. list-table::
   :header-rows: 1

   * - Bus segment
     - Bits
     - Setup (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
     - Transition (ns)
     - Top buffers (bits, most in series)
   * - ``u_part1/partial_out`` to the alignment station
     - 98 of 104
     - +5.021
     - +0.697
     - +0.254
     - 0.515
     - 111 (66, 4)
   * - ``u_part2/partial_out`` to the alignment station
     - 98 of 104
     - +5.112
     - +0.751
     - +0.280
     - 0.606
     - 37 (30, 2)
   * - ``u_part0/partial_out`` to ``u_part1/partial_pass_in``
     - 104
     - +4.817
     - +0.887
     - +0.308
     - 0.533
     - none
   * - ``u_part3/partial_out`` to ``u_part2/partial_pass_in``
     - 104
     - +4.805
     - +0.893
     - +0.311
     - 0.540
     - none
   * - ``u_part1/partial_pass_out`` to the strip station
     - 104
     - +4.793
     - +0.629
     - +0.268
     - 0.402
     - 52 (38, 5)
   * - ``u_part2/partial_pass_out`` to the strip station
     - 98 of 104
     - +4.836
     - +0.656
     - +0.270
     - 0.393
     - 14 (13, 2)
   * - Alignment station to ``u_part1/broadcast_in``
     - 64
     - +4.690
     - +1.023
     - +0.377
     - 0.942
     - 4 (4, 1)
   * - Alignment station to ``u_part2/broadcast_in``
     - 64
     - +4.716
     - +1.033
     - +0.387
     - 0.945
     - 2 (2, 1)
   * - Strip station to ``u_part1/broadcast_pass_in``
     - 64
     - +4.272
     - +1.001
     - +0.371
     - 1.122
     - 16 (16, 1)
   * - Strip station to ``u_part2/broadcast_pass_in``
     - 64
     - +4.170
     - +1.054
     - +0.390
     - 1.159
     - 15 (15, 1)
   * - ``u_part1/broadcast_pass_out`` to ``u_part0/broadcast_in``
     - 64
     - +4.252
     - +1.176
     - +0.469
     - 0.981
     - none
   * - ``u_part2/broadcast_pass_out`` to ``u_part3/broadcast_in``
     - 64
     - +4.255
     - +1.175
     - +0.469
     - 0.972
     - none

Buffers in the top are counted by ``scripts/top_bus_buffers.py`` on the final
DEF. No segment between two partitions has one, since the wire crosses only
the 40 um channel. The top's hold repair put delay cells and buffers on the
partials from the east partitions into the strip, the hold-critical segments
that the plan names (211 cells in all), and timing repair put one buffer on 37
broadcast bits on the strip side. The rest of the bus wires run from a
register on one side of the boundary to a register, or to the input buffer
that the partition's flow puts at each input pin, on the other.

The broadcasts' transitions of 0.94 to 1.16 ns come from the partitions'
own pass-station drivers and from the strip stations, some of them
``sg13g2_buf_1`` placed by timing repair, driving 0.15 pF of wire across the
boundary. The partition's constraints load its outputs with 10 fF, so its
flow did not size those drivers for the top's wire. The transitions stay
under half of the library's limit and every segment has over 4 ns of setup
slack, so they were left as they are.

Tracks
------

The table below sets the bits of each bus segment against the routing tracks
that cross it in the final layout of run ``top-h1``. Each segment is a line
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
       --lef $TECH_LEF $STDCELL_LEF $MACRO_LEFS --run top-h1 --out doc/generated/bus_tracks.rst

.. include:: generated/bus_tracks.rst

The strip's west edge is the tightest segment, with about four tracks a bit.
The east partitions' bus pins stand on every second Metal3 track of a 282 um
band there, and every bit leaves its pin on Metal3, so the buses take 49% of
the Metal3 tracks, which is 98% of the half that global route may use. At
global route of the first top placement (``top-place``) this edge overflowed
at 67 gcells. The 30 um lane free of cells along the edge now lets the wires
spread over Metal3 and Metal5, and at the station band's west edge they take
22% and 12% of those layers. The vertical channel carries its 168 bits
straight across on Metal3, at 30 to 34% use.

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
