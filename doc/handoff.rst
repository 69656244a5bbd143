Rossano-BF hand-off views
=========================

Both levels of Rossano-BF are handed over as a set of views of their final
layouts. ``make handoff LEVEL=beam_partition`` writes the partition's views to
``build/beam_partition/handoff/``, and ``make handoff LEVEL=rossano_bf`` those
of the top to ``build/rossano_bf/handoff/``. Each file is rebuilt only when the
content of its inputs changes, and ``manifest.csv`` lists every file with its
size, SHA-256, source and run. The run is named by the final layout's folder,
the stamp of its ECO stage inputs and the commit of the checkout.

Every timing view, clock arrival and check is made on the extraction of the
level's sign-off run, one SPEF for each corner, not on the flow's nominal
``final.spef``. ``make handoff`` takes them from ``SIGNOFF_RUN``, by default
``build/signoff/LEVEL``, and stops with a message when a corner's SPEF is
missing or when the DEF that the sign-off run wrote of its layout differs from
``final.def`` (``scripts/same_layout.py``, which allows the members
of a DEF group to come in another order). Run the level's sign-off first.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner and extraction
   * - ``LEVEL.gds``
     - GDS of the final layout with the kit's cell and SRAM layouts. The
       top's GDS holds the partition's.
     - none
   * - ``LEVEL.lef``
     - Abstract of the final database, with every layer that the layout uses
       blocked over the whole outline
     - none
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Timing views of the final database, each written in a session that
       loads only its corner, from ``LEVEL.sdc`` without input drivers
     - slow (1.08 V, 125 C) on ``LEVEL_slow.spef``, typical (1.20 V, 25 C) on
       ``LEVEL_typ.spef``, fast (1.32 V, -40 C) on ``LEVEL_fast.spef``
   * - ``LEVEL.v``
     - Netlist of the final layout. The top's holds ``u_part0`` to ``u_part3``
       as instances of ``beam_partition``.
     - none
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - The sign-off run's extraction of the final layout
     - maximum RC at the slow corner, typical, and minimum RC at the fast
       corner
   * - ``LEVEL.sdc``
     - Hand-off constraints, described below
     - the clock arrival of every corner, each on its own SPEF
   * - ``LEVEL_clock_io.csv``
     - The measured clock arrival that ``LEVEL.sdc`` gives ``clk_io``
     - each corner on its own SPEF
   * - ``LEVEL_sdc_check.txt``
     - The check of ``LEVEL.sdc`` against the committed constraints
     - each corner on its own SPEF
   * - ``LEVEL_readback.txt``
     - What reading each view back gave, described below
     - each corner on its own SPEF

The top's views time the partitions by ``build/beam_partition/views/``, which
``make views`` writes and the top's layout and sign-off read, not by the
partition's hand-off folder.

Hand-off constraints
--------------------

The committed constraints of both levels count every port budget from the
register whose clock arrival is nearest the mean (``at_mean_arrival``), a
procedure of the sign-off command that the chip's tools do not have. The
hand-off SDC sets the same budgets against ``clk_io``, a virtual clock with the
period and uncertainties of ``clk``. Its source latency is the arrival of
``clk`` at that reference register on the final layout, given as an early and
a late value for each corner. These are the register's own early and late
arrivals, with the 5% derates that the committed reading applies to its clock
path, since a latency takes no derate. The mean of the level's registers
stands beside them in the arrival table. It was the latency until trial
``t9``, where the reference register's midpoint lay 3.8 ps from the mean at
the slow corner and the hand-off check failed at its 3 ps tolerance. The
latency must be a source latency, since a virtual clock's network latency is
dropped once the tree is built.

Set ``corner`` (``slow``, ``typ`` or ``fast``) and ``mode`` (``func``,
``shift`` or ``capture``) before you read the file. The mode sets the period
and the case analysis of the level's mode files. The slow corner is the
default. Without a mode the file gives the flow's reading, at the functional
period with the test controls free, from which the timing views are written.

``scripts/handoff_sdc.py`` writes the file from the level's body and the
arrivals that ``flow/common/handoff_arrival.tcl`` measures on the final DEF,
one session for each corner on that corner's SPEF.

* The top's body, ``constraints/rossano_bf_handoff.sdc``, holds every
  constraint itself.
* The partition's body, ``constraints/beam_partition_handoff.sdc``, holds the
  corner, the mode, ``clk_io`` and the propagated clock, and sources
  ``beam_partition.sdc`` for the rest. The generator copies that file in place
  of the ``source`` line, drops its ``source`` of the sign-off procedures and
  replaces ``[at_mean_arrival clk]`` with ``{-clock clk_io}``. The port loads,
  drivers and budgets of the hand-off copy are therefore always the committed
  ones. The generator stops if the copy would still name the sign-off
  installation.

The layouts of run ``rel7`` (commit ``8792504``) with their sign-off runs
gave these arrivals (``build/LEVEL/handoff/LEVEL_clock_io.csv``). The port
registers are those at the far end of each data port's worst path, the clock,
reset and test control ports apart. Their mean is given for comparison only.

.. list-table::
   :header-rows: 1

   * - Level and corner
     - Registers
     - Early (ns)
     - Late (ns)
     - Mean (ns)
     - Port registers, mean and range (ns)
   * - partition, slow
     - 6,531
     - 1.5753
     - 1.7411
     - 1.6582
     - 232, 1.675 (1.609 to 1.721)
   * - partition, typical
     - 6,531
     - 0.9998
     - 1.1050
     - 1.0524
     - 232, 1.062 (1.023 to 1.088)
   * - partition, fast
     - 6,531
     - 0.6738
     - 0.7448
     - 0.7093
     - 232, 0.715 (0.693 to 0.737)
   * - top, slow
     - 5,476
     - 3.2822
     - 3.6277
     - 3.4549
     - 718, 3.448 (3.360 to 3.551)
   * - top, typical
     - 5,476
     - 2.0894
     - 2.3093
     - 2.1993
     - 718, 2.192 (2.140 to 2.260)
   * - top, fast
     - 5,476
     - 1.4401
     - 1.5916
     - 1.5159
     - 718, 1.509 (1.465 to 1.556)

Checking the constraints
------------------------

``make handoff`` checks the hand-off SDC before it lists it (``make
handoff-check`` alone). Both sets of constraints are read on the final DEF, in
each mode at each corner on that corner's SPEF, one session each. The check
fails on a warning while the hand-off file is read, on a ``check_setup``
finding that the committed reading does not have, on a data port that is
neither constrained nor held by case analysis, and on a port whose setup or
hold slack differs by more than 3 ps from the committed reading with clock
reconvergence pessimism removal off. A port whose net reaches no cell inside
the level is listed but not counted, since nothing behind it can be timed. In
the partition these are ``broadcast_in[63:60]``, which the receiver never
captures, and ``test_mode``.

In run ``rel7`` both levels passed in all nine modes and corners, and no port
differed by more than 0.1 ps. The worst hand-off port slacks in the functional
mode were 0.751 ns setup (slow, ``broadcast_pass_in[19]``) and 0.128 ns hold
(fast) in the partition, and 0.538 ns setup (slow) and 0.030 ns hold (fast,
``scan_out[17]``) at the top.

``make handoff-selftest`` feeds the check three damaged copies of the file
(the slow arrival 10 ps later, a port that does not exist, the first timed
output left unconstrained) and fails unless it catches each. On the layouts
of run ``rel7`` all three were caught at both levels.

Reading the views back
----------------------

``make handoff-readback`` reads every view back once, and ``make handoff``
lists its report, ``LEVEL_readback.txt``, in the manifest. A reading that
finishes with findings keeps its report, so the manifest is written, and
``make handoff-readback`` then fails on the report's verdict. A reading that
cannot finish stops the hand-off.

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Fails when
   * - Abstract
     - The layout tool, with the kit's technology LEF
       (``flow/common/handoff_readback_lef.tcl``)
     - The file holds other than one macro of the level's name, its size
       differs from the DEF's die, its signal pins differ from the netlist's
       ports in name or direction, a supply pin is missing, or no layer is
       obstructed
   * - Netlist, SPEF and SDC
     - The timer, one session for each corner with the kit's libraries
       (``flow/common/handoff_readback_timing.tcl``)
     - A warning appears while the netlist is linked, the SPEF read or the SDC
       read, a driver with a load has no parasitics, the linked ports differ
       from the netlist's header, or no path is constrained
   * - Timing views
     - The timer, one session for each corner, with the view in a wrapper
       that has the level's ports and the hand-off SDC
     - A warning appears other than about cells and pins inside the block, a
       port is not linked, a port that the netlist times is untimed, or the
       view gives a port more than 3 ps more setup or hold slack than the
       netlist on its SPEF
   * - GDS
     - KLayout through ``PYTHON_EXE`` (``scripts/handoff_readback_gds.py``)
     - The top cell is other than the level's alone, its box differs from the
       DEF's die, a master that the DEF places has no shapes, or a master is
       placed a different number of times than the DEF's components give

In run ``rel7`` the partition's timing views failed their reading at every
corner, as the first known weakness below describes, and every other reading
passed at both levels, the top's timing views included. The report and
``manifest.csv`` reached both hand-off folders, and the manifests name the
final layouts of run ``rel7`` at checkout ``8792504``. The report gave:

.. list-table::
   :header-rows: 1

   * - Reading
     - Partition
     - Top
   * - Abstract
     - 1,650 x 1,185 um as the die; 516 signal pins as the netlist's ports,
       one power and one ground; pin shapes on Metal2 (12), Metal3 (504) and
       TopMetal1 (44); one obstruction on each of Metal1 to TopMetal1
     - 4,080 x 2,450.7 um as the die; 185 signal pins as the netlist's ports,
       one power and one ground; pin shapes on Metal3 (112), Metal4 (73) and
       TopMetal2 (66); one obstruction on each of Metal1 to TopMetal2
   * - Netlist and SPEF
     - 109,767 instances, 516 ports, 33,061 nets in each SPEF; every loaded
       driver annotated
     - 129,079 instances, 185 ports, 34,708 nets in each SPEF; every loaded
       driver annotated
   * - SDC on the netlist, worst setup and hold (ns)
     - slow 0.068 and 0.312, typical 1.157 and 0.189, fast 1.773 and 0.091
     - slow 0.538 and 0.234, typical 1.640 and 0.104, fast 2.258 and 0.030
   * - Timing views with the SDC, worst setup and hold (ns)
     - slow 0.071 and 0.408, typical 1.159 and 0.229, fast 1.776 and 0.125
     - slow 0.539 and 0.233, typical 1.640 and 0.105, fast 2.256 and 0.031
   * - GDS
     - top cell ``beam_partition`` on the die; 334 cells; 109,767 placed
       cells of 61 masters, as in the DEF
     - top cell ``rossano_bf`` on the die; 630 cells; 129,079 placed cells of
       62 masters, as in the DEF

The partition's worst setup at the slow corner, on the netlist and in the view
alike, is at ``scan_en``, which reaches the test enable of a clock gate. The
file read without a mode leaves ``scan_en`` free at the functional period,
while every mode holds it constant by case analysis. In the functional mode
the partition's worst port is ``broadcast_pass_in[19]`` above. The view's
worst hold is that of a port, while the netlist's is that of a path inside the
partition, which the view does not model.

``make handoff-readback-selftest`` feeds each reading a damaged copy of its
view, at the slow corner for the timer, and fails unless each is caught: the
abstract without the first output pin, the netlist with one instance of an
unknown cell, the SPEF without its last 20 nets, the SDC with a load on a port
that does not exist, the timing view without the first output pin, the timing
view with every table halved, and the GDS with a shape 10 um beyond the die.
It also moves one component of a copy of the DEF by 1 um, which the
comparison with the sign-off run's layout must find. On the views of run
``rel7`` all eight were caught at both levels.

Known weaknesses
----------------

* The timing views can give a port more slack than the netlist. From
  release 1.4 (run ``rel11``) the partition's views stay within the bar of
  3 ps at every corner: view minus netlist runs from -3 to +2 ps in setup and
  from -4 to +2 ps in hold at the slow corner, and within 1 ps of zero
  on the optimistic side at the typical and fast corners. Two changes closed the gap: the
  partition's clock tree starts at a buffer beside the clock pin, so the view
  no longer lumps a long net into that pin, and the inputs' drivers in the
  hand-off SDC give transitions nearer the top's. The read-back leaves
  ``scan_en`` out, since without a mode its paths are bounded by a maximum
  delay. The top's views gave ``reg_wdata[2]`` up to 4.6 ps more hold slack
  in release 1.4, since that port's buffer stood about 200 um from its pin.
  With every port buffer placed beside its pin (release 1.5, run
  ``rel12``) they read back within 2 ps at the slow corner and 1 ps at the
  others. The rest of this item
  describes release 1.3. The views are
  written with the layout tool's repair aim ended (the notes in ``tools/``,
  section Timing views), so they time the layout as sign-off reads it. The
  views of commit ``c9258f2`` were written with the aim kept and gave every
  port 0.04 to 1.04 ns less slack than the netlist, with misses at the top
  that the netlist did not have, and runs ``rel5`` and ``rel7`` show that
  pessimism gone since the aim is ended. With the same SDC and SPEF, the
  read-back of run ``rel7`` gave these gaps, view minus netlist, over every
  timed port:

  .. list-table::
     :header-rows: 1

     * - Level and corner
       - Setup (ps)
       - Hold (ps)
       - Ports with more than 3 ps more slack in the view
     * - partition, slow
       - -8.9 to +5.5
       - -8.0 to +4.4
       - 213 inputs in setup (``broadcast_in``, ``broadcast_pass_in``,
         ``partial_pass_in``, ``scan_in``, ``rst_n`` and ``scan_en``), 255
         outputs in hold (``partial_out``, ``broadcast_pass_out``, part of
         ``partial_pass_out`` and ``scan_out``)
     * - partition, typical
       - -6.3 to +3.8
       - -5.0 to +3.2
       - 5 ``broadcast_pass_in`` in setup, 131 outputs in hold
         (``partial_out`` and part of ``partial_pass_out``)
     * - partition, fast
       - -4.6 to +3.7
       - -3.7 to +2.5
       - 4 ``broadcast_pass_in`` in setup
     * - top, slow
       - -9.6 to +1.6
       - -5.0 to +2.9
       - none
     * - top, typical
       - -4.5 to +1.3
       - -1.4 to +2.1
       - none
     * - top, fast
       - -2.5 to +1.0
       - -1.1 to +1.5
       - none

  On the partition layout of ``rel5`` the gaps were smaller: -7.5 to +4.4 ps
  setup and -9.0 to +3.6 ps hold at the slow corner, with 7 inputs and 204
  outputs over 3 ps, and within 3 ps at the typical and fast corners.

  Path reports at ``broadcast_pass_in[41]`` and ``partial_pass_out[6]``,
  taken in run ``top-pb1`` on the partition layout of ``rel5``, trace the
  partition's gaps there to two causes; the layout of ``rel7`` was not traced. The view lumps the clock pin's net into
  the pin, so it takes the clock slightly later than the netlist, and it
  interpolates its tables between the library's index steps. The view can't
  be made finer than its tables, and the read-back's bar of 3 ps stays, so
  the partition's hand-off step failed in runs ``rel5`` and ``rel7`` and
  stays listed as failed. If you time the partition by its views, keep 10 ps
  of setup and hold margin at its ports, or time them on the netlist and
  SPEF.

  In release 1.0 (run ``rel3``) the top's views also gave 12 ``scan_in``
  ports up to 34.3 ps more hold slack, because each port buffer stood by its
  logic and the view lumped the long wire to the partitions into the pin's
  capacitance. Run ``top-pb1`` confirmed this cause, and with the port
  buffers beside their pins the gap is gone.
* A timing view can't carry a path delay exception over exactly. The top's
  ``rst_n``, ``scan_en`` and ``test_mode`` are bounded by ``set_max_delay
  -ignore_clock_latency``, and their slacks are left out of the comparison
  of the views with the netlist.
* The views are read without a mode, at the functional period with the test
  controls free, so they give no separate shift or capture timing. They model
  the port paths only.
* With clock reconvergence pessimism removal on, the committed reading gives
  the outputs more setup and hold slack than the hand-off file. In run
  ``rel7`` this was up to 0.10 ns (slow), 0.06 ns (typical) and 0.04 ns
  (fast) in the partition and 0.30, 0.12 and 0.14 ns at the top. This is the
  credit for the clock path that the launching register shares with the
  reference register. A neighbour shares none of the level's tree, so the
  hand-off figures are the ones to rely on.
* The three SPEFs of a level hold the same values and differ only in their
  capacitance unit (1.12, 1 and 0.88 pF), so the resistance is the same at
  every corner.
* The top's SPEFs hold the top's own wires only. 354 outputs of the
  partitions drive nets with no load and have no parasitics: 336 pass outputs
  of the western column, which nothing uses, and 18 partial bits of the
  eastern partitions that the strip does not read. In the partition the five
  unread inputs have none either.
* The abstracts block every layer that the level uses over the whole outline,
  so nothing can be routed across a block below its supply layer.
* Each GDS holds empty cells from the kit's SRAM layouts (8 in the
  partition, 16 at the top). None of them is a master that the DEF places.
