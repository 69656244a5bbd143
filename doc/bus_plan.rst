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

Tracks
------

At global route of the first top placement, the strip's west edge used 97 to
98% of its routable Metal3 tracks, because the bus pins take every second
track, and global route overflowed at 67 gcells there (Metal2 56, Metal4 11).
The channels used 25% at most. Repeaters, worst flat slack and transition of
each bus are given once the top is routed and timed flat.
