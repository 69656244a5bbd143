Rossano-BF integration notes
============================

Rossano-BF comes to the chip as one hard block, ``rossano_bf``. It holds four
copies of the hardened partition ``beam_partition``, placed 2x2 in the west,
and the top's strip in the east, with the combiner, the sidelobe canceller,
steering control, the register port and three SRAMs. You place it as one
macro, connect its signal pins on the north, east and south edges, feed its
supply through TopMetal2 stripes that cross the whole block, and clock it from
its south-west corner. It has one clock, ``clk``, one asynchronous reset,
``rst_n``, and 18 scan chains. What the ports do is specified in the interface
description, and the function behind them in the design plan.

Figures below come from the runs named beside each table, which ``runs/``
records. Tables marked as generated are written by ``scripts/pin_table.py``
from the final DEF, and you refresh them by running it again:

.. code-block:: text

   python3 scripts/pin_table.py --def build/rossano_bf/final.def --run RUN --out doc/generated/pins.rst

Outline and pins
----------------

.. image:: images/rossano_bf_final.png
   :width: 600

The final layout of run ``rel7``: the four partitions in the west, each with
its four SRAMs in two rows, and the strip in the east with its three SRAMs at
the north edge.

The outline is a rectangle. Generated from the final DEF of run ``rel7``:

.. include:: generated/pins.rst
   :start-after: .. begin outline
   :end-before: .. end outline

The signal pins stand on the die edge, on Metal4 on the north and south edges
and on Metal3 on the east edge. No pin is on the west edge. The PDM capture bus enters at the north edge above the strip, the
lobe output and the register port leave at the east edge near mid-height, and
the clock and reset enter at the south-west corner. The scan ports of the
partitions, ``scan_en`` and ``test_mode`` stand at the foot of the vertical
channel between the partitions, and the top's own two chains under the strip.
Generated from the final DEF of run ``rel7``:

.. include:: generated/pins.rst
   :start-after: .. begin signal pins
   :end-before: .. end signal pins

Pins of one group are listed together where they stand within 50 um of each
other on their edge, so a bus that is split along the edge takes more than one
row. ``scan_in[15:0]`` and ``scan_out[15:0]`` interleave with each other and
with ``scan_en`` and ``test_mode``, which is why their pitch has one wider gap.

Layers
------

The block routes signals on Metal2 to TopMetal1 and carries its grid on
TopMetal2 over the whole die. Inside each partition, signals route on Metal2
to Metal5 and the partition's own grid runs on Metal5 and TopMetal1, so only
the top's TopMetal2 crosses a partition.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use inside the outline
   * - Metal1
     - Cell pins and the rails of the rows, at both levels
   * - Metal2 to Metal5
     - Signal routing at both levels. Metal5 also carries straps across the
       SRAMs' Metal4 supply pins at both levels and the partitions' grid
       straps.
   * - TopMetal1
     - The top's signals outside the partitions. The top's grid straps up
       the strip, in the west margin, in the horizontal channel and in the
       south margin. None runs in the vertical channel. Each partition's
       grid and supply pins.
   * - TopMetal2
     - The top's grid, VDD and VSS stripes across the whole die, which are the
       block's supply pins

The abstract view blocks every layer that the layout uses, Metal1 to
TopMetal2, over the whole outline, apart from the pins. You can therefore
route nothing across the block. Reach each signal pin from outside the outline
on the pin's own layer.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, and no other domain. The
SRAMs' array supply is joined to ``VDD`` inside the block. Both pins are sets
of horizontal TopMetal2 stripes from the west edge to the east edge, in VDD
and VSS pairs, with one pair in the horizontal channel between the partition
rows. Generated from the final DEF of run ``rel7``:

.. include:: generated/pins.rst
   :start-after: .. begin supply pins
   :end-before: .. end supply pins

TopMetal2 is the kit's top metal, so no via can land on these stripes from
above, and the abstract blocks TopMetal2 over the whole outline apart from
them. Connect your grid on TopMetal2 itself. Either continue your horizontal VDD and VSS stripes onto the
block's stripes where these end at the west and east edges, or run your
stripes across the block exactly on the block's own, with the same net, centre
and width. Each net also has one narrower and shorter stripe along the south
edge, listed under other shapes, which is part of the pin like the others.
Connect it at its west end.

The block's static IR drop was found with every one of its TopMetal2 stripes
held at the supply over its whole length, because sign-off feeds a hardened
level's supply over its pin shapes on their highest layer. The partition's was
found in the same way over its TopMetal1 pins. The drop along the stripes from
the points where your grid meets them is therefore not in the block's figures,
and counts against your share. Feed the stripes from both ends.

The specification allows a static drop of 3% on each rail, and the levels'
drops add. The design plan shares it out as 1.5% in the partition and 1.5% in
the top. Run ``rel7`` (commit ``8792504``) gave these drops at the typical
corner (1.20 V, 25 C) with the power of the functional workload:

.. list-table::
   :header-rows: 1

   * - Level
     - Share in the design plan
     - Static drop, worst rail
     - Power
     - Run
   * - ``beam_partition``
     - 1.5%
     - 0.075% (VSS)
     - 32.95 mW
     - ``rel7``
   * - ``rossano_bf``, its own grid
     - 1.5%
     - 0.096% (VDD)
     - 171.6 mW with the four partitions
     - ``rel7``
   * - Both levels
     - 3%
     - 0.170%
     -
     - ``rel7``

On the plan's shares the two levels hold the whole 3%, so nothing is left for
the chip's grid. On the measured drops, 2.830% of each rail is left, about
34.0 mV of the typical corner's 1.20 V. The sum takes each level's worse
rail, so it is an upper bound for either rail. Keep the drop of your grid, up
to and along the block's stripes, within that figure. A later run that raises
either level's drop lowers it by as much.

Clocking
--------

``clk`` enters on the south edge at the south-west corner, beside ``rst_n``.
The block's trunk runs north along its west margin to the horizontal channel
and east along it, taps each partition's clock pin on its channel-facing edge,
and ends in the strip's tree. Every register of both levels is clocked from
it, at 138.24 MHz (7.2338 ns) in the functional mode and 50 MHz (20 ns) in the
test modes. Drive ``clk`` at least as strongly as an ``sg13g2_buf_4``, since
the insertion delay and the arrivals below were measured with one driving
it.

The port budgets of the block count from the mean clock arrival at the strip's
registers, not from the edge at the ``clk`` pin. The hand-off SDC gives that
arrival as the source latency of a virtual clock, ``clk_io``, with the period
and uncertainty of ``clk``, an early and a late value at each corner. The
arrivals and the block's insertion delay, measured on the final layout of run
``rel7`` with each corner's sign-off extraction of both levels:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_io`` early (ns)
     - ``clk_io`` late (ns)
     - Mean (ns)
     - All registers of both levels, earliest to latest (ns)
   * - slow (1.08 V, 125 C)
     - 3.2822
     - 3.6277
     - 3.4549
     - 3.233 to 3.551
   * - typical (1.20 V, 25 C)
     - 2.0894
     - 2.3093
     - 2.1993
     - 2.047 to 2.260
   * - fast (1.32 V, -40 C)
     - 1.4401
     - 1.5916
     - 1.5159
     - 1.402 to 1.565

The early and late values carry the 5% derates, which the chip's timer does
not apply to a latency. Their midpoint is the mean arrival. Time the block's
ports with the hand-off SDC, or with the Liberty view of the corner, which is
written from it.

The neighbours on the block's ports must be clocked at the ``clk_io`` arrival,
so that their registers see the same edge as the strip's. Each port budget is
then the share of the period that belongs to the neighbour:

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Ports
     - Budget against ``clk_io``
     - What the neighbour must meet
   * - Microphone front end
     - ``pdm_data``, ``pdm_strobe`` in
     - input delay 2.9 ns, minimum 0
     - Its clock-to-output and wire to the pins take at most 2.9 ns, and its
       data does not change before its clock edge.
   * - Audio DSP
     - ``lobe_ready`` in, ``lobe_valid``, ``lobe_data``, ``lobe_tag`` out
     - 3.3 ns each way, minimum 0
     - ``lobe_ready`` is driven as the PDM bus, within 3.3 ns. From the
       output pins, its wire and setup take at most 3.3 ns, and its wire alone
       covers its hold time.
   * - Register port controller
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in,
       ``reg_ack``, ``reg_rdata`` out
     - 3.6 ns each way, minimum 0
     - The same as the audio DSP, within 3.6 ns

Skew between a neighbour's clock and ``clk_io`` comes out of these budgets.
A neighbour clocked s ns later than ``clk_io`` has s ns less for the inputs it
drives (2.9 - s ns on the PDM bus), and must hold s ns more on the outputs it
takes. One clocked s ns earlier loses s ns on the setup of the outputs it
takes, and must hold its own outputs s ns longer. A neighbour clocked at the
edge of the ``clk`` pin itself, about 3.6 ns early at the slow corner, would
lose more than the whole of the 3.3 ns output budget and nearly all of the
3.6 ns one. Because the arrival moves from about 1.5 ns at the fast
corner to about 3.6 ns at the slow one, build the branch to each neighbour from
the same kind of buffers and wire as the block's trunk, so that it tracks the
block across corners. The block's side of each port is timed with the
specification's uncertainty of 0.22 ns for setup and 0.05 ns for hold.

Reset
-----

``rst_n`` is asynchronous and active low, and it is the block's only reset.
Hold it low over at least 4 rising edges of a running ``clk``, as the
interface description (section Reset) gives. Keep it free of glitches, because
any low pulse that reaches the synchronizer resets the whole block.

In the functional mode, ``rst_n`` clears the two flops of the synchronizer
(``u_reset_sync``) at once, and their output clears every register of the top
and of the four partitions without a clock. The release is synchronous. Count
the first cycle with ``rst_n`` high as cycle 0, as the interface description
does. The first flop takes ``rst_n`` high at the edge that ends cycle 0 and
the second at the edge that ends cycle 1, so the registers change for the
first time at the edge that ends cycle 2. If ``rst_n`` rises too close to the
edge that ends cycle 0, the synchronizer may take it one edge later, and every
cycle below moves by one. In the test modes ``test_mode`` selects ``rst_n``
itself in place of the synchronizer, so the registers leave reset at the edge
that ends cycle 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - While reset is asserted, and in cycles 0 and 1
     - From cycle 2
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - Ignored. A request held through the reset is taken as a new request
       after it.
     - Taken. A plain register answers in cycle 3 for a request presented
       in cycle 2 or earlier and held. Table and steer writes are queued and
       acknowledged as usual. Table accesses reach the partitions only after
       the SRAM clear.
   * - ``reg_ack``, ``reg_rdata``
     - Low and zero. A request that was waiting is dropped without an
       acknowledge.
     - Low and zero until the first answer
   * - ``pdm_data``, ``pdm_strobe``
     - Ignored. Strobes are not counted.
     - A strobe in cycle 2 is the first one counted
   * - ``lobe_valid``, ``lobe_data``, ``lobe_tag``
     - Low and zero. The output FIFO is emptied, so a lobe set cut short by
       the reset is never completed.
     - Low until the first lobe set after the first accepted sample start
   * - ``lobe_ready``
     - Ignored
     - Ignored until ``lobe_valid`` is high
   * - ``scan_out``
     - The reset value of each chain's last register
     - Functional values, which carry no meaning outside the test modes

The fall of ``rst_n`` clears the lobe output and the register answer without
a clock edge, as the interface description gives (section Reset), so an edge
of the audio DSP or the register controller close to it can take a torn word
or a metastable valid or acknowledge. To reset the block alone, with the
audio DSP running, hold ``lobe_ready`` low and leave no register request
outstanding from at least one cycle before ``rst_n`` falls until the reset
has ended. Otherwise reset the audio DSP and the register controller with the
block.

From cycle 2 every SRAM of both levels is written to zero, 256 cycles with all
SRAMs in parallel. The top counts 272 cycles, the 256 and a margin of 16 for
the partitions' reset path. A ``STATUS`` read presented in cycle 274 or later
returns ready as 1, and one presented earlier returns 0 (272 in test mode).
Run ``figures`` measured both. A sample start is accepted only after that. The
first sample strobe is the 64th strobe counted. With the closest strobes that
the interface description allows at the built 3 lanes (section PDM input), 14
cycles apart, the 64th strobe comes at least 882 cycles after the first, so
the clear never delays the first sample start at a legal strobe rate. At the
nominal 45-cycle interval the first sample start is accepted at the 64th
strobe, about one sample period after reset, and the first lobe set follows
once that sample's scan has run. A receiver of the lobe output must discard a
lobe set that a reset cut short, since the next word after a reset is always
tag 0 of a new set.

Test
----

Every flop is a scan flop. The 18 chains shift together from ``scan_in[k]`` to
``scan_out[k]``: ports 4p + j are chain j of partition ``u_part<p>``, and
ports 16 and 17 are the top's own chains. The chain lengths of run ``rel7``,
traced on the final netlists of both levels:

.. list-table::
   :header-rows: 1

   * - Ports
     - Chain
     - Flops
   * - 0, 4, 8, 12
     - chain 0 of ``u_part0`` to ``u_part3``
     - 1,632
   * - 1, 5, 9, 13
     - chain 1 of ``u_part0`` to ``u_part3``
     - 1,632
   * - 2, 6, 10, 14
     - chain 2 of ``u_part0`` to ``u_part3``
     - 1,631
   * - 3, 7, 11, 15
     - chain 3 of ``u_part0`` to ``u_part3``
     - 1,632
   * - 16
     - the top's first chain
     - 2,737
   * - 17
     - the top's second chain
     - 2,736
   * - all
     - 18 chains
     - 31,581

The top's chains are the longest, so a pattern takes 2,737 shift cycles,
54.74 us at 50 MHz, plus its capture cycle. The partitions' chains shift for
the same 2,737 cycles, and their loads begin with 1,105 or 1,106 bits of
padding.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - ``rst_n``
   * - Functional
     - 0
     - 0
     - 7.2338 ns
     - as in Reset
   * - Shift
     - 1
     - 1
     - 20 ns
     - high
   * - Capture
     - 1
     - 0
     - 20 ns
     - high, or pulsed with the clock stopped

Tie ``test_mode`` and ``scan_en`` low in functional operation, or drive them
from a test controller that holds them low. Both are held constant by case
analysis in every mode, so they are not timed as data. Inside the block their
paths are bounded to 20 ns without a hold check, so change them only while the
clock is stopped, or at least one 20 ns test cycle before the edge that must
see the new value. ``scan_en`` also opens every clock gate during shift. In
capture the gates follow their functional enables.

With ``test_mode`` high, ``rst_n`` reaches every register directly. Hold it
high through shift and capture, and pulse it only with the clock stopped, as
a tester does. The design then starts from its reset state at the first edge
after ``rst_n`` rises.

The scan ports have 30% of the period each way against ``clk_io``, 6.0 ns in
the test modes. In the functional mode the scan flops still check setup on
their scan inputs, so ``scan_in`` has 2.17 ns (30% of 7.2338 ns) there. Drive
``scan_in`` from registers clocked at ``clk_io`` or hold it constant, and leave
``scan_out`` unread outside the test modes.

Hand-off views
--------------

Release 1.7 hands over a top laid out afresh from its patched sources. Its
floorplan comes from the same scripts and settings as that of releases 1.5
and 1.6, so its outline, pins, pin order, partition and SRAM places and
TopMetal2 stand where they were, and a floorplan and a supply plan made for
those releases stand. Its netlist, GDS, SPEF and timing views change and must
be taken afresh. Release 1.6's views, of the lobe mute ECO on release 1.5's
top, are built at commit d713362 (``make handoff LEVEL=rossano_bf ECO=1``).

``make handoff LEVEL=rossano_bf`` writes the views of the top's final layout to
``build/rossano_bf/handoff/``, and ``make handoff LEVEL=beam_partition`` those
of the partition to ``build/beam_partition/handoff/``. ``manifest.csv`` in each
folder lists every file with its size, SHA-256, source and run. The
manifests of release 1.5 name the final layouts of run ``rel12``. Both hand-off
SDCs passed their check, and both levels' views passed their read-back. The hand-off views document
describes how each is made.

The partition's timing views give at most 2 ps more setup or hold slack than
its netlist on the slow corner's SPEF, and at most 1 ps at the typical and
fast corners, where the bar is 3 ps. Until release 1.3 they gave up to 5.5 ps
(run ``rel7``), from the clock pin's net, which a view lumps into the pin, and
from the interpolation at a 1.05 ns input transition. The clock tree now
starts at a buffer beside the pin, and the inputs' drivers give transitions
nearer the top's. The read-back leaves ``scan_en`` out, whose paths are bounded
by a maximum delay without a mode. Where you time the partition by its views
rather than by its netlist and SPEF, keep a few picoseconds of margin at its
ports for the views' interpolation.

The top's timing views give at most 2 ps more setup or hold slack than its
netlist at the slow corner in run ``rel12``, and at most 1 ps at the others.
In release 1.4 they gave ``reg_wdata[2]`` 4.6 ps, while that port's buffer
stood about 200 um from its pin. Every port buffer now stands within 22 um
of its pin.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made from
     - Known weaknesses
   * - GDS
     - ``rossano_bf.gds``
     - The final layout, with the partition's GDS in place of its abstract
       and the kit's layouts of the cells and SRAMs
     - The top's DRC ran without the kit's extra rules and took the
       partition as a black box, whose own run passed. The kit's SRAM layouts
       carry Metal1 pin shapes 1 nm off the 5 nm grid, which a DRC of the
       whole GDS reports as ``metal1_pin_Offgrid``. The GDS holds filler
       cells but no metal fill, and the density rules were not run.
   * - Abstract
     - ``rossano_bf.lef``
     - The final database, written with every layer that the layout uses
       blocked over the whole outline
     - Nothing can be routed across the block. The supply pins are the
       TopMetal2 stripes alone.
   * - Timing views
     - ``rossano_bf_slow.lib``, ``rossano_bf_typ.lib``,
       ``rossano_bf_fast.lib``
     - One corner each, in a session that loads only that corner, on the
       corner's own extraction from sign-off: maximum RC (nominal x 1.12) at
       the slow corner, the typical extraction, and minimum RC (nominal
       x 0.88) at the fast corner. The constraints are the hand-off SDC,
       read without a mode and without input drivers. They are written with
       the layout tool's repair aim ended, so they time the layout as
       sign-off reads it.
     - In run ``rel7`` the views lie within -10 to +3 ps of the netlist on
       its SPEF at every corner and at every port but ``rst_n``, ``scan_en``
       and ``test_mode``, which a path delay bounds and the comparison leaves
       out. The top's port buffers stand beside their pins, so the views of
       release 1.0, which gave 12 ``scan_in`` ports up to 34 ps more hold
       slack, are replaced. The views model the port paths only. Being read
       without a mode, at the functional period with ``scan_en`` and
       ``test_mode`` free, they give no separate shift or capture timing.
       The input transition is the chip's.
   * - Netlist
     - ``rossano_bf.v``
     - The final netlist, with ``u_part0`` to ``u_part3`` as instances of
       ``beam_partition``, whose netlist comes with the partition's views
     - Equivalence with the RTL was checked with ``scan_en`` at 0 only. The
       scan shift was simulated in zero delay.
   * - Parasitics
     - One SPEF for each corner
     - Sign-off's extraction of the top at that corner, the same that its
       timing view was written on. The partition's SPEF of each corner comes
       with the partition's views, and is read once for each instance.
     - They hold the block's own wires only. Flat timing of both levels in
       run ``rel7`` read each corner's sign-off SPEF of both levels.
   * - Constraints
     - ``rossano_bf.sdc``, ``rossano_bf_clock_io.csv``,
       ``rossano_bf_sdc_check.txt``
     - ``constraints/rossano_bf_handoff.sdc`` with the ``clk_io`` arrival of
       each corner measured on the final layout. Set ``corner`` and ``mode``
       before you read it. It is checked against the committed constraints
       in every mode and corner.
     - With clock reconvergence pessimism removal on, the committed reading
       gives the outputs up to 0.30 ns more slack at the slow corner (run
       ``rel7``). The hand-off figures are the ones to rely on, because a
       neighbour shares none of the block's tree.
   * - Partition constraints
     - ``beam_partition.sdc``, ``beam_partition_clock_io.csv``,
       ``beam_partition_sdc_check.txt``
     - ``constraints/beam_partition_handoff.sdc`` with the committed port
       constraints copied in, stated against ``clk_io`` with the arrival of
       each corner measured on the partition's final layout. It is checked
       against the committed SDC in every mode and corner, as the top's is.
     - With clock reconvergence pessimism removal on, the committed reading
       gives the outputs up to 0.10 ns more slack at the slow corner (run
       ``rel7``).

Not established
---------------

* The number of scan patterns and the test coverage, since no pattern
  generation has been run on the netlist. Capture is constrained at 20 ns, so
  an at-speed capture at 7.2338 ns has no timing of its own.
* The drop along the TopMetal2 stripes between your grid's connections, which
  depends on where you feed them.
* The port budgets against a real neighbour. The block's side is timed, and
  the neighbours' side rests on the requirements above.
