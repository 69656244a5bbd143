l3-aim: the flow's timing aimed at sign-off's slow corner
=========================================================

This run is the flow of ``l3-h1185`` with two changes: the RTL opens the lane
clock gates during reset (one more register, 20,398 cells from synthesis), and
the layout tool's hook sets the share of late data that it adds for sign-off
to 1.01. ``make gds views hold-buffers check-final`` built it at 8 threads, and
the whole sign-off command ran on ``build/beam_partition`` with ``--record``,
which renewed the partition's rows of ``runs/signoff.csv``.

Cause and fix
-------------

With the new RTL and the old hook, the flow ended with setup missed on the
direction grid's read data, and the ECO stage could not repair it:

.. code-block:: text

   eco: before, setup WNS -0.09205337524414062 ns, hold WNS 0.051584899902343745 ns, 0 slew, capacitance and fanout violations

The path is the SRAM's clock-to-output (6.48 ns in the flow) and two inverters
into ``u_grid.read_data[28]``. In ``l3-h1185`` sign-off read the same arc as
5.49 ns and passed the path with 1.07 ns to spare. The layout tool adds a share
to every late arc to foretell sign-off, and derives it from the highest supply
in the session. The clock tree, route and ECO stages load the fast corner
(1.32 V) beside the slow one for hold repair, and the tool then takes the 15%
share of a 1.2 V design with clock gates. The placement stage, with the slow
corner alone, took 0.94. The tool's own lines are in the tool notes' log
excerpts, section ``l3-aim``.

The hook now gives the share as 1.01, the tool's base figure. At it the SRAM
arcs read as sign-off reads them (table times the 5% derate), and the standard
cells a little slower than at 0.94. Repair no longer chases the SRAM read path,
and the final layout holds 10,177 um2 less cell area than that of
``l3-h1185``.

.. list-table::
   :header-rows: 1

   * - Figure (new RTL)
     - Share 1.15 after the tree
     - Share 1.01
   * - Flow setup WNS, placement / tree / final (ns)
     - +0.44 / -0.30 / -0.09
     - +0.22 / +0.28 / +0.31
   * - Flow hold WNS, final (ns)
     - +0.10
     - +0.06
   * - Hold buffers (share of cell area)
     - not counted
     - 649 (1.23%)

Sign-off
--------

.. code-block:: text

   PASS  slack        63 of 63 items passed, 195 s
   PASS  clocks       15 of 15 items passed, 448 s
   PASS  lvs          11 of 11 items passed, 760 s
   PASS  drc          3 of 3 items passed, 2484 s
   figures: ... setup_slack_ns=0.50763 hold_slack_ns=0.087941 ...
   SIGNOFF PASS beam_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The worst setup path is now the grid SRAM's read path, at +0.51 ns. Its read
data register ``u_grid.read_data[29]`` stands about 780 um east of the pin,
toward the lanes that read it, and the repair left a slew buffer on the way
(0.38 ns of slew at the register). The plan puts these registers beside the
SRAM pins, which placement does not enforce yet. The flow read the design
0.2 ns slower than sign-off did (+0.31 ns). The worst hold path is the removal
of ``rst_n`` at the fast corner. The flow's own checks gave:

.. code-block:: text

   clock tree: slow registers 6527 insertion_min_ns 1.520 insertion_mean_ns 1.585 insertion_max_ns 1.651 skew_ns 0.131
   clock tree: fast registers 6527 insertion_min_ns 0.659 insertion_mean_ns 0.684 insertion_max_ns 0.709 skew_ns 0.049
   PASS hold buffers: 649 cells, 8207 um2, 1.23% of 667249 um2 of standard cells (limit 10%)
   PASS utilization: 51.6% final (cells 667249 um2, SRAMs 330031 um2, core 1934346 um2), 51.6% expected on
        the final layout, target 52 +- 2; a die height of 1175 um would give 52%

.. list-table::
   :header-rows: 1

   * - Figure
     - ``l3-h1185``
     - ``l3-aim``
   * - Setup slack, func, slow (ns)
     - +0.684
     - +0.508
   * - Setup slack, shift and capture, slow (ns)
     - +6.43
     - +6.36
   * - Hold slack, every mode, slow / fast (ns)
     - +0.325 / +0.095
     - +0.321 / +0.088
   * - Clock insertion, mean at slow / fast (ns)
     - 1.52 / 0.64
     - 1.67 / 0.71
   * - Clock skew, port skew (ns)
     - 0.141, 0.085
     - 0.130, 0.078
   * - Clock pin slew, typical (ps)
     - 67.0
     - 64.0
   * - Standard cells, area (um2)
     - 31,381, 677,426
     - 30,101, 667,249
   * - Utilization
     - 52.1%
     - 51.6%
   * - Wire length (um), vias
     - 2,036,244, 252,453
     - 2,022,371, 250,341
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0
   * - Power (mW), IR drop on VDD
     - 31.0, 0.04%
     - 31.4, 0.04%
   * - Verdict
     - PASS
     - PASS

The clock tree of this run is 1,679 cells, 9 to 11 levels deep. Its mean
insertion delay in sign-off, 1.67 ns at the slow corner and 0.71 ns at the
fast one, is what the top balances each partition pin against.

Not checked
-----------

* The same as in ``l3-h1185``: static IR drop fed at every TopMetal1 pin,
  SRAMs as black boxes in DRC, no density rules, equivalence with ``scan_en``
  at 0, and timing views on one nominal extraction.
* The share of 1.01 was judged on this partition alone. The top's flow reads
  the same hook.
