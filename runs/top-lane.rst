top-lane: overflow at the strip's west edge
===========================================

This run decided how the strip's west edge is laid out. Each try below placed
and globally routed the whole top from the RTL of that hour, with the same
placed partition views as ``top-place``, and was judged at global route only.
The RTL had moved since ``top-place``, so the first row repeats that floorplan
on it.

Cause and fix
-------------

The overflowing gcells of the first try lay on the two edges of the launch
band, at y = 1224 um and y = 1339 to 1346 um. Of the nets through them, most
were the launch registers' own: their inputs from the steering logic, their
outputs to the strip stations, their scan, scan enable and reset. The band
stood where the stations' wires already crowded, so it made a wall that every
broadcast had to cross on Metal2 and Metal4. Widening or deepening the band
made it worse, and moving it to the strip's east half added wire.

Without the band the launch registers stand between the steering logic and the
stations, and the overflow fell to 7 tracks, all on the first 50 um of the
strip, in the rows of the bus pins. There the pins' Metal3 wires had to turn
under cells. A lane 30 um wide along the strip's west edge, free of cells,
gives them room to turn, and leaves one track over. Four free sites on each
side of every station flop take the last one, since the stations' pins crowd
Metal2 where hundreds of flops stand together.

Without the band the launch registers spread from the steering logic in the
strip's south half up to the PDM input register at its north edge. The routed
nets in the free columns beside the SRAMs stayed at 20 to 90 a column, as
before, so the columns beside the SRAM slabs are no busier (design review R3).

.. list-table::
   :header-rows: 1

   * - Try
     - Overflow (tracks, Metal2 / Metal4 / TopMetal1)
     - Functional WNS at global route (ns)
   * - launch band on the centre line, the floorplan of ``top-place``
     - 18 / 7 / 0
     - -0.46
   * - band across the whole strip
     - 99 / 11 / 3
     - -0.23
   * - band, and 8 free sites beside stations and launch registers
     - 32 / 3 / 0
     - -0.20
   * - no band
     - 6 / 1 / 0
     - -0.31
   * - band 240 um deep
     - 120 / 13 / 0
     - -0.55
   * - no band, lane of 15 um
     - 4 / 1 / 0
     - -0.18
   * - no band, lane of 30 um
     - 1 / 0 / 0
     - -0.28
   * - no band, lane of 30 um, 4 free sites beside each station flop
     - 0 / 0 / 0
     - -0.41
   * - the same with 8 free sites
     - 0 / 0 / 0
     - -0.62
   * - the same with 4 sites, band in the strip's east half
     - 4 / 1 / 0
     - -0.70

The fix is the eighth row: ``PLACE_REGIONS`` lost the launch band,
``STRIP_EDGE_LANE`` = 30 and ``STATION_PADDING`` = 4 in
``flow/rossano_bf/config.mk``, with the lane in ``flow/rossano_bf/floorplan.tcl``
and the padding in ``flow/rossano_bf/place.tcl``. The floorplan check now
holds the lane free of cells, and its damaged-layout test catches a station
moved into it:

.. code-block:: text

   PASS strip edge lane 3399.6 to 3429.6 um: 0 cells
   PASS station_in_lane: caught, FAIL strip edge lane 3399.6 to 3429.6 um: 1 cells, such as u_partial_align1.data_out[0]$_DFF_PP0_

The flow then ran from synthesis on the RTL of the next hour. Global route had
no overflow on any layer, and the functional WNS was -1.40 ns, on the
canceller's ``copy_valid`` fanning out to its history registers, a path of the
RTL that was being pipelined at the time. With the partition's routed views
(``top-r1``) the same flow again routed with no overflow, at -0.31 ns.

.. code-block:: text

   Metal2          168054         54830           32.63%             0 /  0 /  0
   Metal4          411999        111340           27.02%             0 /  0 /  0
   Total          1496422        285103           19.05%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (3859.2, 2347.2) (3888.0, 2376.0) um: 95% of what detailed routing can fill

The tightest area is now beside the coefficient SRAM, away from the buses.

Not checked
-----------

Each try is one placement. The differences in WNS between them are within what
a new placement draws, and none of them was repaired. The lane and the padding
cost no measured timing, but that rests on these single draws.
