cell-causes: the placed cells of both levels by cause
=====================================================

This run reads the baseline layouts of both levels, rebuilt from commit
``9135646``, which are the layouts of ``l3-aim`` (partition) and ``top-h1``
(top). ``scripts/cell_causes.py`` follows every instance name from the
synthesized netlist through the DEF of each stage (floorplan, scan, power
grid, placement, clock tree, route, ECO). A name that first appears in a
stage gets its cause from that stage and its name: the repair's numbered
names, the tree builder's and the top's own clock cell names, the diode
names, and the LEF class of tie, fill, decap and tap cells. Each cause is
then held to the count that the stage's log gives, each removed cell to a
step of the log that removes cells, the resized cells to the logged resize
counts, the cell area to the stage's own area line, and each DEF to the
SHA-256 that its log wrote. The script exits 1 where a cell has no cause or a
count disagrees.

It ran on a copy of the build, with the make include beside the Makefile:
``make cell-causes cell-causes-selftest
THREADS=8 RUN_ID="l3-aim and top-h1"``. The count took 4 s and the selftest
10 s. All 103 checks passed, and 9 figures have no count in the logs (listed
below). ``doc/generated/cell_causes.rst`` held the tables of this run until the
release run replaced them (last section).

.. code-block:: text

   cell causes: beam_partition place: 7,273 added, 722 removed, 771 resized, 26,949 standard cells and 0 fill
   cell causes:   PASS slew, capacitance and fanout repair: 430 in the DEF and in the log
   cell causes:   PASS repair of slew, capacitance and fanout: 412 nets buffered, 62 break or near a limit, 909 flagged for crosstalk
   cell causes: rossano_bf cts: 3,300 added, 1,631 removed, 1,821 resized, 32,713 standard cells and 0 fill
   cell causes:   PASS setup repair buffers: 1358 in the DEF, 1425 in the log, 67 taken out again by setup repair, which removed 1465
   cell causes: PASS every added and removed cell has a cause, and the logs' counts agree

Design size
-----------

The specification's scope gives about 83,000 cells for the whole design as
placed, from its estimates of about 17,000 cells for each partition and
15,000 for the top. Synthesis already gives 106,834 (20,398 for each
partition and 25,242 for the top), and the placed design holds 155,672
standard cells without fill, 1.88 times the estimate. Antenna diodes and tie
cells are counted as standard cells. The kit has no tap cells and the flow
places no decap, so the count with fill, tap and decap is the count with
fill.

.. list-table::
   :header-rows: 1

   * - Level
     - Copies
     - Synthesis
     - Placed, without fill, tap and decap
     - Placed, with fill, tap and decap
     - Crosstalk buffers placed, at least
   * - beam_partition
     - 4
     - 20,398
     - 30,101
     - 109,871
     - 620
   * - rossano_bf
     - 1
     - 25,242
     - 35,268
     - 129,671
     - 924
   * - Whole design
     - 
     - 106,834
     - 155,672
     - 569,155
     - 3,404

Partition
---------

The partition grows from 20,398 cells to 30,101. Placement adds the most.
Its timing-driven global placement runs a repair of its own, which leaves
5,913 buffers and inverters (3,455 and 2,458) in place of 717 buffers and
inverters of the netlist, and the log counts neither. Port buffering adds 510
buffers, of which that repair takes 145 out again, and tie repair gives the
tied SRAM pins tie cells of their own (565). The clock tree adds 1,679 buffers,
hold repair 649 buffers and delay cells, setup repair 410 buffers ahead of
detailed routing, and the router's antenna repair 109 diodes. The ECO stage
found nothing to repair. Scan swaps 6,527 flops for their scan twins in place
and adds no lockup latch, and stitching takes the 4 tie cells off the scan
outputs.

Standard cells after each stage, with the cells that it added, removed and
resized:

.. list-table::
   :header-rows: 1

   * - Stage
     - Standard cells
     - Added
     - Removed
     - Resized
     - Fill
   * - Synthesis
     - 20,398
     - 
     - 
     - 
     - 0
   * - Floorplan
     - 20,398
     - 0
     - 0
     - 0
     - 0
   * - Scan
     - 20,398
     - 0
     - 0
     - 6,527
     - 0
   * - Power grid
     - 20,398
     - 0
     - 0
     - 0
     - 0
   * - Placement
     - 26,949
     - 7,273
     - 722
     - 771
     - 0
   * - Clock tree
     - 29,356
     - 2,407
     - 0
     - 2,076
     - 0
   * - Route
     - 30,101
     - 745
     - 0
     - 1,318
     - 79,770
   * - ECO
     - 30,101
     - 0
     - 0
     - 0
     - 79,770

Cells of each cause after synthesis and after each stage, with crosstalk
buffering at least and limit repair at most (see below):

.. list-table::
   :header-rows: 1

   * - Cause
     - Synthesis
     - Placement
     - Clock tree
     - Route
     - ECO
   * - Synthesis netlist
     - 20,398
     - 19,676
     - 19,676
     - 19,676
     - 19,676
   * - Port buffers
     - 0
     - 365
     - 365
     - 365
     - 365
   * - Timing-driven placement repair
     - 0
     - 5,913
     - 5,913
     - 5,913
     - 5,913
   * - Slew, capacitance and fanout repair
     - 0
     - 80
     - 114
     - 115
     - 115
   * - Crosstalk buffering
     - 0
     - 350
     - 488
     - 620
     - 620
   * - Timing repair (setup)
     - 0
     - 0
     - 0
     - 410
     - 410
   * - Hold repair
     - 0
     - 0
     - 556
     - 649
     - 649
   * - Clock tree
     - 0
     - 0
     - 1,679
     - 1,679
     - 1,679
   * - Antenna diodes
     - 0
     - 0
     - 0
     - 109
     - 109
   * - Tie cells
     - 0
     - 565
     - 565
     - 565
     - 565
   * - Scan
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Tap and well cells
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Fill
     - 0
     - 0
     - 0
     - 79,770
     - 79,770
   * - Decap
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Standard cells, fill apart
     - 20,398
     - 26,949
     - 29,356
     - 30,101
     - 30,101

Cells removed, by the step that removed them:

.. list-table::
   :header-rows: 1

   * - Step
     - Placement
     - Clock tree
     - Route
     - ECO
   * - Timing-driven placement repair
     - 717
     - 0
     - 0
     - 0
   * - Tie repair
     - 1
     - 0
     - 0
     - 0
   * - Scan stitching
     - 4
     - 0
     - 0
     - 0

Top
---

The top grows from 25,242 cells to 35,268. Its placement repair leaves 5,191
buffers in place of 1,243 buffers of the netlist, port buffering adds 184
buffers (18 taken out again), and tie repair adds 682 tie cells at placement
and 336 more at route. In the clock tree stage setup repair takes on 1,133
failing endpoints. It removes 1,444 buffers and inverters and 187 gates of
the logic that it rebuilds, and adds 1,358 buffers and 339 gates. The clock
tree holds 1,008 cells, 944 from the tree builder and 64 of the top's own
(14 trunk buffers, 4 partition taps, 2 strip roots, 17 gate buffers and 27
balance buffers). The route stage places 1,542 diodes beside the partitions'
pins and the gates that they drive, the flow's own guard against the antenna
fault that the router missed once. The router's own antenna repair added no
diode at the top. Hold repair adds 829 cells over three stages.

Standard cells after each stage, with the cells that it added, removed and
resized:

.. list-table::
   :header-rows: 1

   * - Stage
     - Standard cells
     - Added
     - Removed
     - Resized
     - Fill
   * - Synthesis
     - 25,242
     - 
     - 
     - 
     - 0
   * - Floorplan
     - 25,242
     - 0
     - 0
     - 0
     - 0
   * - Scan
     - 25,242
     - 0
     - 0
     - 5,473
     - 0
   * - Power grid
     - 25,242
     - 0
     - 0
     - 0
     - 0
   * - Placement
     - 31,044
     - 7,047
     - 1,245
     - 895
     - 0
   * - Clock tree
     - 32,713
     - 3,300
     - 1,631
     - 1,821
     - 0
   * - Route
     - 35,011
     - 2,298
     - 0
     - 579
     - 94,499
   * - ECO
     - 35,268
     - 257
     - 0
     - 26
     - 94,403

Cells of each cause after synthesis and after each stage, with crosstalk
buffering at least and limit repair at most (see below):

.. list-table::
   :header-rows: 1

   * - Cause
     - Synthesis
     - Placement
     - Clock tree
     - Route
     - ECO
   * - Synthesis netlist
     - 25,242
     - 23,997
     - 23,774
     - 23,774
     - 23,774
   * - Port buffers
     - 0
     - 166
     - 142
     - 142
     - 142
   * - Timing-driven placement repair
     - 0
     - 5,191
     - 4,137
     - 4,137
     - 4,137
   * - Slew, capacitance and fanout repair
     - 0
     - 160
     - 197
     - 197
     - 197
   * - Crosstalk buffering
     - 0
     - 848
     - 684
     - 924
     - 924
   * - Timing repair (setup)
     - 0
     - 0
     - 1,697
     - 1,697
     - 1,697
   * - Hold repair
     - 0
     - 0
     - 392
     - 572
     - 829
   * - Clock tree
     - 0
     - 0
     - 1,008
     - 1,008
     - 1,008
   * - Antenna diodes
     - 0
     - 0
     - 0
     - 1,542
     - 1,542
   * - Tie cells
     - 0
     - 682
     - 682
     - 1,018
     - 1,018
   * - Scan
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Tap and well cells
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Fill
     - 0
     - 0
     - 0
     - 94,499
     - 94,403
   * - Decap
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Standard cells, fill apart
     - 25,242
     - 31,044
     - 32,713
     - 35,011
     - 35,268

Cells removed, by the step that removed them:

.. list-table::
   :header-rows: 1

   * - Step
     - Placement
     - Clock tree
     - Route
     - ECO
   * - Timing-driven placement repair
     - 1,243
     - 0
     - 0
     - 0
   * - Scan stitching
     - 2
     - 0
     - 0
     - 0
   * - Timing repair (setup)
     - 0
     - 1,631
     - 0
     - 0
   * - Fill placed again
     - 0
     - 0
     - 0
     - 687

Buffering that no limit asks for
--------------------------------

The layout tool's hook turns on its sign-off aim (the tool notes, section
Clock tree and repair), and with it, by default, the tool's crosstalk aim,
which every stage log reports as on. Under that aim the slew, capacitance
and fanout repair also buffers nets that no limit asks for: long wires (the flow sets no longest wire), nets into or over the SRAMs
whose edges it sharpens, and nets ahead of set and reset pins that switching
neighbours could flip. The repair's log counts the nets that break or near a
limit and those that it flags for crosstalk, but does not say which buffer
went where. Each buffered net holds at least one buffer, so the nets beyond
those that break or near a limit give the fewest crosstalk buffers. The
tables give that floor as crosstalk buffering and the rest as limit repair,
which is therefore an upper bound. At least 620 cells of each partition and
924 of the top are crosstalk buffers, 3,404 in the whole design. At the top's
route stage no net broke or neared a limit, so all 240 of the repair's
buffers there are crosstalk buffers.

Hold repair pads endpoints beyond what hold needs. The flow keeps 0.1 ns of
hold margin for the SRAMs' inputs, and at the top's route stage every one of
the 121 endpoints that hold repair took on met hold and missed only that
margin (169 buffers). In the top's ECO no endpoint missed hold or the ECO's
0.05 ns margin, and the repair still padded 429 endpoints that it judged too
near for coupling and variation, with 255 buffers. The other hold repairs
give the share of endpoints, not of buffers. At the partition's route stage
setup repair added 410 buffers while no endpoint failed setup. These cells
are listed here and none is removed.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Buffering
     - Cells
   * - beam_partition
     - Placement
     - Crosstalk buffering in the slew, capacitance and fanout repair
     - at least 350 of 430
   * - beam_partition
     - Clock tree
     - Crosstalk buffering in the slew, capacitance and fanout repair
     - at least 138 of 172
   * - beam_partition
     - Route
     - Crosstalk buffering in the slew, capacitance and fanout repair
     - at least 132 of 133
   * - beam_partition
     - Route
     - Setup repair buffers where no endpoint failed setup
     - 410
   * - beam_partition
     - Clock tree
     - Hold buffers for 674 endpoints, 309 of which met hold and missed the margin alone
     - part of 511
   * - beam_partition
     - Route
     - Hold buffers for 141 endpoints, 132 of which met hold and missed the margin alone
     - part of 90
   * - rossano_bf
     - Placement
     - Crosstalk buffering in the slew, capacitance and fanout repair
     - at least 848 of 1,008
   * - rossano_bf
     - Clock tree
     - Crosstalk buffering in the slew, capacitance and fanout repair
     - at least 166 of 203
   * - rossano_bf
     - Route
     - Crosstalk buffering in the slew, capacitance and fanout repair
     - at least 240 of 240
   * - rossano_bf
     - Clock tree
     - Hold buffers for 489 endpoints, 374 of which met hold and missed the margin alone
     - part of 389
   * - rossano_bf
     - Route
     - Hold buffers where no endpoint failed hold
     - 169
   * - rossano_bf
     - ECO
     - Hold buffers where no endpoint failed hold
     - 255

Selftest
--------

``make cell-causes-selftest`` runs the count on the partition's undamaged
files and then on seven damaged copies, each of which must fail for the
reason that its damage gives: a new cell with no cause in the clock tree
DEF, the tree builder's buffer count one lower, the hold buffer count at
route one higher, the repair's buffer count at placement two higher, 5,000
more buffered nets than the repair's reasons cover, a netlist cell dropped
from the power grid DEF, and the ECO log missing. All seven were caught.

.. code-block:: text

   cell causes: selftest PASS unassigned_cell: caught (with no cause)
   cell causes: selftest PASS nets_without_reason: caught (with no reason in the log)
   cell causes: selftest PASS: 7 of 7 damaged inputs caught

Not assigned or not checked
---------------------------

- The timing-driven placement's own repair gives no count. Its 5,913 cells in
  the partition and 5,191 in the top are assigned by name and stage alone, as
  are the port buffers that it takes out again (145 and 18) and the netlist
  buffers and inverters that it removes (717 and 1,243). The only figure
  beside them is the log's count of netlist buffers chosen ahead of placement
  (275 and 1,248). How many of its cells serve timing, limits or crosstalk is
  not told, so the crosstalk floor leaves them out. Without that repair the
  partition misses setup by 0.118 ns in the flow's timing, and timing the
  placement against the clock tree saved cells on one draw and cost cells on
  another (``runs/area-t1.rst``).
- Limit repair and crosstalk buffering are split by count, not by cell.
- Repair and setup repair give their buffers the same names. The script
  splits them by the repair's counter, and takes the stage's first numbers,
  as many as the repair logged, as the repair's cells. The counts agree in
  every stage, but the split rests on the repair giving back no number that
  it took.
- In the top's clock tree stage the setup repair's count of removed buffers
  (1,465) bounds each shortfall alone: 1,444 earlier buffers and inverters,
  72 of the repair's 275 buffers and 67 of its own 1,425. Together they come
  to 1,583, so that count does not cover every removal, and the script does
  not balance them as a whole.
- The top's two strip clock roots have no count in the log, and resizing at
  placement has no bound, since the placement's repair also sizes cells.
- Global route is a side branch that no later stage reads, and the build
  holds no log of it. It was not read.
- The selftest has no case for a raised port buffer count at placement. The
  shortfall there is put down to the placement's repair, which gives no
  count, so a higher logged count would pass.

Release run
-----------

The release run ``rel3`` (commit ``997116a``) ran the same count inside
``make signoff``, on layouts with the partition's boundary conditions, the
partial stations' own clock branch and the partition's views written as
sign-off reads the layout. Run ``rel5`` (commit ``cd5a01a``) ran it again
with the top's port buffers beside their pins, on the same partition layout.
Run ``rel7`` (commit ``8792504``) ran it on the partition with the reset's
new budget (``runs/area-t2.rst``) and the top built on it.
``doc/generated/cell_causes.rst`` now holds rel7's tables.

.. list-table::
   :header-rows: 1

   * - Level
     - Copies
     - Synthesis
     - Placed, without fill, tap and decap, ``rel3``
     - Placed, without fill, tap and decap, ``rel5``
     - Crosstalk buffers placed, at least, ``rel3``
     - Crosstalk buffers placed, at least, ``rel5``
     - Placed, without fill, tap and decap, ``rel7``
     - Crosstalk buffers placed, at least, ``rel7``
   * - beam_partition
     - 4
     - 20,389
     - 33,453
     - 33,453
     - 415
     - 415
     - 32,570
     - 482
   * - rossano_bf
     - 1
     - 25,213 (``rel7``: 25,237)
     - 35,150
     - 35,646
     - 1,021
     - 883
     - 35,284
     - 895
   * - Whole design
     -
     - 106,769 (``rel7``: 106,793)
     - 168,962
     - 169,458
     - 2,681
     - 2,543
     - 165,564
     - 2,823

The whole design places 2.04 times the specification's estimate in both runs.
The partition grew by 3,352 placed cells against the baseline. The boundary
conditions (port loads and drivers, and the port buffers beside the pins) came
between the two runs, and the growth was not split by cause between them. In
rel5 the top places 496 more cells than in rel3, of which the hold repair
accounts for 19 (923 against 904 hold buffers); the rest was not split by
cause. In rel7 the whole design places 1.99 times the estimate: the
partition's reset tree holds 1,185 fewer buffers than in rel5 and the
partition 883 fewer cells in all, and the top 362 fewer, of which the hold
repair accounts for 170 (753 against 923).

On the layouts of ``rel1`` the count failed four of its checks, where the
layout tool's lines leave part of a repair uncounted. A probe counted the
masters after each command of a copy of each stage: the partition's ECO setup
repair changed 429 masters where its line gave 49 (the surplus all buffers and
inverters, most on the ``rst_n`` tree), the top's setup repair left 16 hold
buffers for a line of 11 at the clock tree stage and none for a line of 7 at
route while the hold repair's own lines matched, and the top's placement
repair logged 685 ties added and left 683 new ones. The script now gives each
as a note with its bound: resized cells beyond the line only if all of them
can be buffers and inverters of a stage that ran setup repair, hold buffers
from setup repair up to twice its line, and ties up to the line's count. The
bound on setup repair's hold buffers is loose, so a hold repair line that is
wrong by less than that passes as a note. Its selftest damages the hold
repair's own line by +20 and by -60 and catches both, 8 of 8 cases in all.
