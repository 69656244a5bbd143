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

Measured by the bus latency test (``tests/bus_latency``) on the RTL, with a
marked table read answer and a sample start.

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
     - 104
     - +5.021
     - +0.697
     - +0.254
     - 0.515
     - 111 (66, 4)
   * - ``u_part2/partial_out`` to the alignment station
     - 104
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
     - 104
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

At global route of the first top placement, the strip's west edge used 97 to
98% of its routable Metal3 tracks, because the bus pins take every second
track, and global route overflowed at 67 gcells there (Metal2 56, Metal4 11).
The channels used 25% at most.
