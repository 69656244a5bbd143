Rossano-BF hand-off views
=========================

``make handoff`` (with ``LEVEL=rossano_bf`` for the top) writes the views of a
level's final layout to ``build/LEVEL/handoff/``. Each file is rebuilt only
when the content of its inputs changes, and ``manifest.csv`` lists every file
with its size, SHA-256, source and run. The run is named by the final layout's
folder, the stamp of its ECO stage inputs and the commit of the checkout.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - GDS of the final layout. The top's GDS holds the partitions' layouts.
   * - ``LEVEL.lef``
     - Abstract of the final layout, with every layer that it uses blocked.
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Timing views on the extracted wires, each written in a session that
       loads only its corner, without input drivers.
   * - ``LEVEL.v``, ``LEVEL.spef``
     - Netlist and parasitics of the final layout. The SPEF is the flow's one
       nominal extraction, which all three views use.
   * - ``LEVEL.sdc``
     - The top's hand-off constraints, described below. The partition hands
       off ``beam_partition.sdc`` as committed.
   * - ``rossano_bf_clock_io.csv``
     - The clock arrival that the top's hand-off constraints give ``clk_io``.
   * - ``rossano_bf_sdc_check.txt``
     - The check of the top's hand-off constraints against the committed ones.

Hand-off constraints of the top
-------------------------------

The committed constraints count the top's port budgets from the strip register
whose clock arrival is nearest the mean (``at_mean_arrival``), a procedure of
the sign-off command that the chip's tools do not have. The hand-off
``rossano_bf.sdc`` sets the same budgets against ``clk_io``, a virtual clock
with the period and uncertainties of ``clk``. Its source latency is the mean
arrival of ``clk`` at the strip's registers on the final layout, given as an
early and a late value. These are the means of the registers' early and late
arrivals, because the 5% derates apply to the reference register's clock path
in the committed reading but not to a latency. Their midpoint is the figure
that ``mean_clock_arrival clk`` reports. The latency must be a source latency,
since a virtual clock's network latency is dropped once the tree is built.

Set ``corner`` (``slow``, ``typ`` or ``fast``) and ``mode`` (``func``,
``shift`` or ``capture``) before you read the file. The mode sets the period
and the case analysis of the mode files. The slow corner is the default, and
without a mode the file gives the flow's reading, at the functional period with
``scan_en`` and ``test_mode`` free, from which the timing views are written.

``scripts/handoff_sdc.py`` writes the file from
``constraints/rossano_bf_handoff.sdc`` and the arrivals that
``flow/common/handoff_arrival.tcl`` measures on the final DEF and SPEF, one
session a corner. The final layout of run ``top-h1`` gave these arrivals:

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers
     - Early (ns)
     - Late (ns)
     - Mean (ns)
     - Port registers, mean and range (ns)
   * - slow
     - 5,476
     - 3.3145
     - 3.6634
     - 3.4889
     - 718, 3.496 (3.436 to 3.626)
   * - typ
     - 5,476
     - 2.1117
     - 2.3340
     - 2.2229
     - 718, 2.226 (2.185 to 2.311)
   * - fast
     - 5,476
     - 1.4532
     - 1.6062
     - 1.5297
     - 718, 1.532 (1.493 to 1.580)

The port registers are those at the far end of each port's worst setup path.
Their mean is given for comparison only.

``make handoff`` checks the file before it lists it (``make handoff-check``
alone). Both sets of constraints are read on the final DEF and SPEF, in each
mode at each corner, one session each. The check fails on a warning while the
hand-off file is read (an object that matches nothing, for example), on a
``check_setup`` finding that the committed reading does not have, on a data
port that is neither constrained nor held by case analysis, and on a port whose
setup or hold slack differs by more than 3 ps from the committed reading with
clock reconvergence pessimism removal off. On ``top-h1`` no port differed by
more than 0.1 ps. ``make handoff-selftest`` feeds the check three damaged
copies of the file (the slow arrival 10 ps later, a port that does not exist,
an output left unconstrained) and fails unless it catches each.

With clock reconvergence pessimism removal on, the committed reading gives
every output port more setup and hold slack than the hand-off file, up to
0.23 ns at the slow corner and 0.15 ns at the typical and fast corners on
``top-h1`` (at least 0.08, 0.05 and 0.04 ns). Inputs agree either way. This is the
credit for the clock path that the launching register shares with
the reference register, from the ``clk`` pin down to the second level of the
strip's tree. A neighbour on the chip's tree shares none of the top's tree, so
the hand-off figures are the ones that chip integration can rely on. The
hand-off file's worst port slacks on ``top-h1`` were 0.664 ns setup at the slow
corner and 0.061 ns hold at the fast corner.
