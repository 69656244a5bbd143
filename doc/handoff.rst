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
period and uncertainties of ``clk``. Its source latency is the mean arrival of
``clk`` at the level's own registers on the final layout, given as an early and
a late value for each corner. These are the means of the registers' early and
late arrivals, because the 5% derates apply to the reference register's clock
path in the committed reading but not to a latency. Their midpoint is the
figure that ``mean_clock_arrival clk`` reports. The latency must be a source
latency, since a virtual clock's network latency is dropped once the tree is
built.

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

The layouts of run ``rel5`` (commit ``cd5a01a``) with their sign-off runs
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
     - 1.7500
     - 1.9342
     - 1.8421
     - 232, 1.854 (1.794 to 1.911)
   * - partition, typical
     - 6,531
     - 1.0972
     - 1.2127
     - 1.1550
     - 232, 1.159 (1.124 to 1.194)
   * - partition, fast
     - 6,531
     - 0.7244
     - 0.8007
     - 0.7626
     - 232, 0.764 (0.744 to 0.784)
   * - top, slow
     - 5,476
     - 3.3848
     - 3.7411
     - 3.5629
     - 719, 3.566 (3.491 to 3.656)
   * - top, typical
     - 5,476
     - 2.1447
     - 2.3705
     - 2.2576
     - 719, 2.246 (2.198 to 2.301)
   * - top, fast
     - 5,476
     - 1.4690
     - 1.6236
     - 1.5463
     - 719, 1.531 (1.493 to 1.560)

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

In run ``rel5`` both levels passed in all nine modes and corners, and no port
differed by more than 0.1 ps. The worst hand-off port slacks in the functional
mode were 0.159 ns setup (slow, the recovery check of ``rst_n``) and 0.139 ns
hold (fast) in the partition, and 0.552 ns setup (slow) and 0.062 ns hold
(fast) at the top.

``make handoff-selftest`` feeds the check three damaged copies of the file
(the slow arrival 10 ps later, a port that does not exist, the first timed
output left unconstrained) and fails unless it catches each. On the layouts
of run ``rel5`` all three were caught at both levels.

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

In run ``rel5`` the partition's timing view failed its reading at the slow
corner, as the first known weakness below describes, and every other reading
passed at both levels, the top's timing views included. The report and
``manifest.csv`` reached both hand-off folders, and the manifests name the
final layouts of run ``rel5`` at checkout ``cd5a01a``. The report gave:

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
     - 110,729 instances, 516 ports, 33,944 nets in each SPEF; every loaded
       driver annotated
     - 129,880 instances, 185 ports, 35,071 nets in each SPEF; every loaded
       driver annotated
   * - SDC on the netlist, worst setup and hold (ns)
     - slow 0.004 and 0.355, typical 1.115 and 0.206, fast 1.765 and 0.103
     - slow 0.552 and 0.275, typical 1.606 and 0.144, fast 2.219 and 0.062
   * - Timing views with the SDC, worst setup and hold (ns)
     - slow 0.006 and 0.430, typical 1.117 and 0.245, fast 1.767 and 0.141
     - slow 0.553 and 0.275, typical 1.607 and 0.144, fast 2.220 and 0.062
   * - GDS
     - top cell ``beam_partition`` on the die; 334 cells; 110,729 placed
       cells of 60 masters, as in the DEF
     - top cell ``rossano_bf`` on the die; 631 cells; 129,880 placed cells of
       61 masters, as in the DEF

The partition's worst setup at the slow corner, on the netlist and in the view
alike, is at ``scan_en``, which reaches the test enable of a clock gate. The
file read without a mode leaves ``scan_en`` free at the functional period,
while every mode holds it constant by case analysis. In the modes the
partition's worst port is the recovery check of ``rst_n`` above.

``make handoff-readback-selftest`` feeds each reading a damaged copy of its
view, at the slow corner for the timer, and fails unless each is caught: the
abstract without the first output pin, the netlist with one instance of an
unknown cell, the SPEF without its last 20 nets, the SDC with a load on a port
that does not exist, the timing view without the first output pin, the timing
view with every table halved, and the GDS with a shape 10 um beyond the die.
It also moves one component of a copy of the DEF by 1 um, which the
comparison with the sign-off run's layout must find. On the views of run
``rel5`` all eight were caught at both levels.

Known weaknesses
----------------

* The timing views can give a port more slack than the netlist. They are
  written with the layout tool's repair aim ended (the notes in ``tools/``,
  section Timing views), so they time the layout as sign-off reads it. The
  views of commit ``c9258f2`` were written with the aim kept and gave every
  port 0.04 to 1.04 ns less slack than the netlist, with misses at the top
  that the netlist did not have, and run ``rel5`` shows that pessimism gone
  since the aim is ended. With the same SDC and SPEF, the read-back of run
  ``rel5`` gave these gaps, view minus netlist, over every timed port:

  .. list-table::
     :header-rows: 1

     * - Level and corner
       - Setup (ps)
       - Hold (ps)
       - Ports with more than 3 ps more slack in the view
     * - partition, slow
       - -7.5 to +4.4
       - -9.0 to +3.6
       - 7 inputs in setup (``broadcast_in`` and ``broadcast_pass_in``), 204
         outputs in hold (``partial_out``, ``broadcast_pass_out``, part of
         ``partial_pass_out`` and ``scan_out``)
     * - partition, typical
       - -5.3 to +2.6
       - -4.7 to +2.8
       - none
     * - partition, fast
       - -3.7 to +2.6
       - -2.9 to +2.0
       - none
     * - top, slow
       - -10.4 to +1.6
       - -4.4 to +2.1
       - none
     * - top, typical
       - -5.9 to +1.3
       - -1.4 to +1.5
       - none
     * - top, fast
       - -2.8 to +1.0
       - -1.1 to +1.1
       - none

  Path reports at ``broadcast_pass_in[41]`` and ``partial_pass_out[6]``,
  taken in run ``top-pb1`` on the same partition layout, trace the
  partition's gaps to two causes. The view lumps the clock pin's net into
  the pin, so it takes the clock slightly later than the netlist, and it
  interpolates its tables between the library's index steps. The view can't
  be made finer than its tables, and the read-back's bar of 3 ps stays, so
  the partition's hand-off step failed in run ``rel5`` and stays listed as
  failed. If you time the partition by its views, keep 5 ps of setup and
  hold margin at its ports, or time them on the netlist and SPEF.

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
  ``rel5`` this was up to 0.12 ns (slow), 0.09 ns (typical) and 0.06 ns
  (fast) in the partition and 0.32, 0.21 and 0.13 ns at the top. This is the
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
