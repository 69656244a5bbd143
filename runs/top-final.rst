top-final: the top from RTL to merged GDS
=========================================

This is the top's flow as it stands, run in ``build/rossano_bf`` with ``make
groute eco gds clock-flat hold-buffers check-floorplan pictures
LEVEL=rossano_bf THREADS=4`` on the partition's routed views and GDS in
``build/beam_partition`` (outline 1,650 x 1,185 um). The die is
4,080 x 2,450.7 um. Four faults, each found by a run of this flow or by
sign-off on it, changed the flow after ``top-r1``.

Clock gates
-----------

The strip has 19 clock gates: the canceller's datapath gate with 1,340
registers, and 18 with 3 to 5 registers each. In ``top-r1`` every gate made a
branch of its own, to be delayed to the canceller's deep one. Now only a gate
with more registers than one cluster (8) hangs on the trunk's end, and a small
gate is a leaf of the registers' tree, so the balancing needs 27
``sg13g2_buf_4`` instead of 85.

A small gate that drives its registers itself gave four clock pins a slew of
197 ps at the typical corner, against sign-off's 150:

.. code-block:: text

   FAIL  clocks       12 of 15 items passed
         fail slew/func/typ_1p20V_25C: 197.35 ps (at most 150), u_register_port.power_direction[2]$_DFFE_PP0P_/CLK; 4 of 5473 pins over

A tree under every small gate put their registers 0.2 to 0.3 ns after the rest
(flat skew 0.467 ns). The script now puts one ``sg13g2_buf_8`` amid a small
gate's registers where their edges come slower than 0.15 ns at the slow corner
(``CLOCK_SLEW_AIM``). In this run 17 of the 18 got one.

SRAM registers
--------------

Sign-off found one slew over the SRAM's limit, where hold repair had put an
``sg13g2_buf_1`` at the far end of a 260 um wire to an address pin:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_canceller.u_histories.u_macro/A_ADDR[3] 0.7072 ns (at most 0.5952)

The band under each SRAM now holds the registers of its address, data and
controls as well as those of its read data (``SRAM_BAND`` = 40 um): 144 read
and 59 write cells under the coefficient SRAM, 96 and 75 under the history
SRAM, and 32 and 43 under the power map.

Stations
--------

The first whole sign-off run on this flow failed one antenna:

.. code-block:: text

   fail nets: 1 nets break an antenna rule: net7309 on Metal4 at u_part2/broadcast_in[7] (ratio 468.65, at most 200.00)

The partition's routed abstract now carries its pins' gate areas. The net ran
600 um of Metal4 from the alignment station of the south row's broadcast,
which the placer had put in the north half of the strip, 1,000 um from its
pins. Each row's stations are now held in
a band of their own, from 20 um beyond the row's outermost bus pin to the
centre line and 200 um east of the lane (``STATION_DEPTH``, ``STATION_REACH``).
A station belongs to the east partition whose bus pins its data pins join, or
to that of the station it joins: 492 flops in the north row and 486 in the
south. Sign-off's antenna check passed on the next layout.

With the stations packed against the lane, hold repair at the route stage put
its buffers for the bus outputs into the mouth of the horizontal channel, the
nearest free rows, and the reroute after repair went over by 216 tracks on 80
gcell edges there. The last 100 um of the channel (``CHANNEL_MOUTH``) is now
kept free of cells like the lane, and the floorplan check holds both. The
diodes at the partitions' inputs now stand just outside the partition's edge,
east of the lane, instead of being pushed to the nearest free row from inside
the partition.

Names
-----

The same sign-off run could not read the final netlist: the trunk script gave
each buffer and its output net one name, which Verilog does not allow.

.. code-block:: text

   ERROR: Cannot add cell `\clock_strip_memories' because a signal with the same name was already created

Output nets are now named ``<buffer>_out``, and the balance and gate buffers'
nets have names of their own.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow or DRC
   * - global route (functional mode)
     - -0.36
     - -1.28
     - -0.68
     - one track on one Metal2 gcell in the steering logic, none at the strip's edge
   * - clock tree, after repair
     - +0.00
     - 0
     - +0.10
     -
   * - route, extracted
     - -0.22
     - -0.22
     - +0.08
     - 8 gcell edges over by one track, 3 after repair; 354 router violations, then 0
   * - final, after the ECO
     - -0.00
     - -0.00
     - +0.09
     - 0 DRC, 0 antenna violations

.. code-block:: text

   Metal2          159569         53503           33.53%             0 /  1 /  1
   Total          1425583        316995           22.24%             0 /  1 /  1
   [INFO GRT-9011] Tightest area (3859.2, 2016.0) (3888.0, 2044.8) um: 95% of what detailed routing can fill

The flat figures, from ``make clock-flat`` on the extracted final layout with
the partition's own clock tree report:

.. code-block:: text

   branch                     min    mean     max  mean - strip  note
   strip registers          3.413   3.489   3.626        +0.000
   u_part0 registers        3.355   3.420   3.486        -0.069  pin 1.835, own 1.520 to 1.651
   u_part1 registers        3.462   3.527   3.593        +0.038  pin 1.942, own 1.520 to 1.651
   u_part2 registers        3.463   3.528   3.594        +0.039  pin 1.943, own 1.520 to 1.651
   u_part3 registers        3.355   3.420   3.486        -0.069  pin 1.835, own 1.520 to 1.651
   u_canceller.u_coefficients.u_macro/A_CLK SRAM clock pin at 2.924, outside the figures
   PASS flat insertion 3.626 ns (at most 5.1)
   PASS flat skew 0.271 ns (at most 0.6)

The check fails on bad input. On the cases in ``tests/cases/top_clock_report``,
one partition's pin 0.8 ns late and one register at 5.265 ns:

.. code-block:: text

   $ python3 scripts/top_clock_report.py --sinks tests/cases/top_clock_report/sinks_late_partition.csv \
       --partition-report tests/cases/top_clock_report/partition_clock_tree.txt
   FAIL flat skew 1.069 ns (at most 0.6)                      (exit 1)
   $ ... sinks_late_register.csv ...
   FAIL flat insertion 5.265 ns (at most 5.1)
   FAIL flat skew 2.177 ns (at most 0.6)                      (exit 1)
   $ ... --sinks tests/cases/top_clock_report/missing.csv ...
   clock report: FAIL the check could not run: [Errno 2] No such file or directory   (exit 1)

Hold buffers
------------

Hold repair added 829 cells, 1.26% of the 628,312 um2 of standard cells
(``make hold-buffers``). By segment (``scripts/top_hold_segments.py``):

.. list-table::
   :header-rows: 1

   * - Segment
     - Hold buffers
     - Area (um2)
   * - ``u_part1/partial_out`` to ``u_partial_align1``
     - 111
     - 958
   * - ``u_part1/partial_pass_out`` to ``u_partial_strip0``
     - 52
     - 457
   * - ``u_part2/partial_out`` to ``u_partial_align2``
     - 37
     - 392
   * - ``u_part2/partial_pass_out`` to ``u_partial_strip3``
     - 13
     - 102
   * - strip stations to ``broadcast_in`` and ``broadcast_pass_in``
     - 0
     - 0
   * - canceller, and gates into it
     - 407
     - 4,080
   * - all others
     - 209
     - 1,913

The segments from the east partitions into the strip take 213, as the plan
expected, and the broadcasts none. The north row takes 163 of them and the
south row 50, although both east partitions are clocked alike; the cause was
not looked into.

Shared files
------------

This work changed four files that the other level shares, each by a few lines:
``flow/common/cts.tcl`` sources a level's ``cts.tcl`` in place of the stock
tree, ``flow/common/route.tcl`` sources a level's ``route.tcl`` ahead of global
routing, ``flow/kit.mk`` takes a block's typical and fast timing views into the
corners, and the ``Makefile`` hashes the level's hook scripts and has a
``clock-flat`` target.

Not run or not met
------------------

* The flat figures add the partition's own register arrivals from its report
  to its pin's arrival. They are not a flat timing of both netlists, and no
  flat setup or hold across the levels was run.
* Global route before the clock tree has one track of overflow on one Metal2
  gcell in the steering logic, away from the buses. After the tree it has a
  few single tracks, which the detailed router resolved.
* The layout tool's own timing, whose sign-off aim reads the design 15% slower,
  ends 3 ps short.

Sign-off
--------

``signoff run signoff/rossano_bf.toml -j 4 --record --out
build/signoff/rossano_bf_full`` judged this layout with the kit's extra DRC
rules left out (``[decks] extra_rules = false``), as a release does for a
block of over 10,000 cells. It took 81 minutes, and wrote the top's figures to
``runs/signoff.csv``:

.. code-block:: text

   figures: bench_sample_cycles=2880 synth_cells=25242 die_area_um2=9.9989e+06 cell_area_um2=6.2831e+05 wire_length_um=2.4623e+06
            power_mw=39.525 setup_slack_ns=0.60906 hold_slack_ns=0.11221 clock_latency_ns=3.607 clock_skew_ns=0.207
            port_skew_ns=0.13 clock_slew_ps=85.7 ir_drop_pct=0.105
   SIGNOFF FAIL rossano_bf (not signed off): 26 passed; failed: mutants, drc, lvs, levels

26 checks passed, among them slack, clocks, electrical, antenna, routing,
grid, ir, power, equiv, rtl, gatesim and structure. Of the four that failed:

* ``drc`` failed one rule, 16,384 markers (the report's cap) of
  ``metal1_pin_Offgrid``, all inside the partitions. They are the pin shapes of
  the kit's own SRAM layout (``RM_IHPSG13_1P_BLDRV`` in the 256x64), which sit
  1 nm off the 5 nm grid. The kit's 256x48 layout has 513 such shapes too, but
  the top's own SRAMs are taken as the kit's black boxes and raise none, and so
  are the partition's SRAMs in its own run, which passed DRC. Only SRAMs inside
  a hardened block are checked at the top. This stands in ``signoff/pending`` as
  a fault of the command.
* ``lvs`` and ``levels`` found no passing run of the partition on its GDS,
  although that GDS was unchanged from the partition's own passing run, whose
  report names it. The cause was not found. Run again afterwards with ``--only
  lvs,levels`` (``build/signoff/rossano_bf_lvs``), both passed, LVS with the
  partition as a black box that passed at its own level:

  .. code-block:: text

     PASS  lvs          12 of 12 items passed, 559 s
           note: black boxes, not checked inside: beam_partition (passed in .../build/signoff/beam_partition/report.json)
     PASS  levels       1 of 1 items passed, 0 s
* ``mutants`` caught 23 of 30 mutants of the top's RTL (76.7%, at least 85%).
  That is the testbench's figure, whose row in ``signoff/pending`` predates
  this run.
