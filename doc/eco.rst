Lobe mute ECO
=============

This is the record of release 1.6. From release 1.7 on the top is laid out
afresh from its patched sources, and the patches in ``eco/`` are those
sources. The ECO's scripts stay in the tree and run at commit d713362, where
``make LEVEL=rossano_bf ECO=1`` builds them. The folders and commands below
are those of that commit.

Release 1.6 adds a lobe mute and a new version number to the signed-off top of
release 1.5. It is made as a functional ECO on release 1.5's routed top
database, so that every partition, SRAM, pin, bus and clock branch stays where
it was signed off. The function is given in the interface specification (Lobe
mute, and the table of where requests meet).

Request
-------

The audio DSP silences one lobe without re-steering it, for example a lobe that
points at a loudspeaker, and its firmware must tell the revised block from
release 1.5.

* ``CONTROL`` bits [7:4] are a lobe mute mask. They read back, and reset clears
  them. Bit [0] keeps its meaning.
* A muted lobe's samples leave the lobe output as zero. Tags, order, the
  handshake, the peak pair words and the drop counters are unchanged.
* ``ID`` reads version 2 in bits [15:8].
* No port, pin, partition, SRAM, bus or budget changes.

Frozen start
------------

``make`` still builds release 1.5 from ``rtl/`` and the release 1.5 scripts.
The ECO starts from that build's final top database. Before the ECO runs, the
rebuilt final DEFs are compared with release 1.5's by SHA-256 (partition
``31707ad370d2``, top ``4d93282c7f6c``, the leading 12 digits), and the step
fails on any difference. Its selftest changes one coordinate of the partition's
DEF in a copy and sees the check fail. The partition is not touched by the ECO.

Patch
-----

The ECO's sources are a copy under ``build/rossano_bf_eco/src`` to which make
applies the patches in ``eco/`` (``make LEVEL=rossano_bf ECO=1 eco-source``).
A patch that does not apply exactly stops the step. The checkout's ``rtl/``,
``tb/`` and ``tests/cases/`` stay as they are.

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``eco/rtl.patch``
     - ``register_port``: a 4-bit ``lobe_mute`` register written with ``run``
       by a ``CONTROL`` write, reset to zero, read back in [7:4]; ``ID`` version
       2. ``lobe_output``: the set's samples pass through the mask as the set
       enters the FIFO. ``rossano_bf``: the wire between the two.
   * - ``eco/model.patch``
     - The reference model keeps the mask, applies each set's mask at its
       entry cycle and reads version 2. The case generator plans the mute
       runs.
   * - ``eco/tb.patch``, ``eco/cases/``
     - The top testbench reads its cases from ``+case_root``, finds set
       entries at the ports and places writes on them. Four mute runs, and
       four release cases regenerated because they read ``ID``.

The mask is applied at the FIFO's input, and not at the canceller's output
register, so that a set takes the mask of one cycle, its entry cycle, for all
four of its lobes.

ECO stage
---------

The stage has two parts. ``scripts/eco_patch.py`` works out the change from
netlists, and ``flow/rossano_bf/eco_function.tcl`` applies it to the database
with plain layout commands. ``make LEVEL=rossano_bf ECO=1 eco`` runs both.

Change from the netlists
~~~~~~~~~~~~~~~~~~~~~~~~

1. The patched RTL is synthesized with the release's synthesis settings
   (the same script, constraints and libraries).
2. Both netlists, release 1.5's final top and the patched synthesis, are
   simulated with the same 16,384 patterns at the ports, the register outputs
   (matched by register name) and the SRAM and partition outputs, with
   ``scan_en`` and ``test_mode`` at 0. Each bus is drawn whole in a pattern, as
   fair bits, rare ones, rare zeros or a number below 16, so that address
   decoders reach their registers.
3. A register is changed when its next state (its data input under the enable
   of its clock gate) differs, or when it is new. A changed register whose
   enable differs stops the script.
4. In a unit where few registers change, each changed register takes one gate
   ahead of its input: an OR that raises it or a NOR with an inverted input
   that lowers it, driven by a net that covers exactly the change on two
   pattern sets. The cover is a database net, a small cone of the new
   synthesis, or database nets gated by a new register.
5. Elsewhere the change is made where cones meet: a net of the new synthesis
   that equals a database net while the new registers hold 0, and no database
   net otherwise, replaces that net at the loads that feed changed registers
   alone, earliest nets first. Its cone is copied, stopping at every net whose
   value equals a database net. Among equal nets, register and gate outputs
   come first, buffers next, a port's own net and delay cells last, and a net
   at the fanout limit is passed over.
6. A register still wrong on either pattern set takes its whole cone.
7. New registers take the database's scan flop and the clock net of a
   register that shares their clock gate in the new synthesis. Where that gate
   opens more often than their own, a hold multiplexer keeps their value. Reset
   and scan enable come from a new buffer on the nearest tree net with a pin to
   spare, since the tree leaves drive the fanout limit of 8. The script stops
   if the clock net would drive more than 8 sinks.
8. Database gates that drive nothing after the change are removed, and with
   them the antenna diodes on their nets.
9. New registers are stitched into the top chain that passes nearest, between
   two registers that follow each other there.
10. The changed database netlist is checked against the patched synthesis on
    a third pattern set: every register's next state, every macro input and
    every output must match. The selftest leaves one new register's data input
    open and sees the check fail.

Layout commands
~~~~~~~~~~~~~~~

1. Read release 1.5's final top database and its constraints, and report the
   worst setup and hold slack on extracted wires.
2. Remove the fill, start incremental global routing, and apply the edits in
   order: disconnect, remove, add, connect. A planned tree's net is released
   while a pin joins it.
3. Place each new cell at the centre of the cells that it joins, and legalize
   with every start cell locked.
4. Repair the new nets for slew, capacitance, fanout and setup, with every
   start cell held against sizing and locked in place.
5. Destroy the wires of the nets whose pins changed, route them globally and
   in detail, with antenna repair ahead of detailed routing.
6. Repair hold and the electrical limits, again on new cells alone, only where
   the patch made them fail.
7. Fill, connect the supplies, check placement, antennas and the routing
   rules, and write the database, DEF, netlist and SPEF.

Each step prints what it did.

Results
~~~~~~~

From run ``rel13``, whose ECO'd DEF equals that of the recorded trial
``eco-trial`` (the run record of release 1.6).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Changed registers
     - 198 of 6,993 endpoints: 192 FIFO entry data bits, ``reg_rdata`` bits 4
       to 9, and 4 new mask registers
   * - One-gate patches
     - 6: ``reg_rdata`` [8] and [9] by the ``ID`` read decode, [7:4] by the
       ``CONTROL`` read decode and its qualifier with the mask bit
   * - Rectified nets
     - 96 FIFO sample nets, replaced by masked copies
   * - Cells added by the patch
     - 139: 60 ``nor2b_1``, 38 ``and2_1``, 13 ``buf_2``, 5 ``or2_1``, 4 scan
       flops, 4 ``and3_1``, 4 ``mux2_1`` and others
   * - Cells removed
     - 0
   * - Repair of the new nets
     - 58 cells
   * - Nets routed again by the script
     - 258
   * - Flow timing, start to final
     - setup +0.003 to +0.087 ns, hold +0.093 to +0.077 ns on the flow's
       constraints (scan enable free)
   * - Sign-off of the ECO'd top
     - SIGNOFF PASS: setup +0.570 ns (release 1.5: +0.604), hold +0.128 ns
       (+0.127), 164.76 mW (164.75); frozen: 197 cells added, 0 removed,
       0 resized, 0 moved, 446 nets routed again
   * - Flat timing
     - setup +0.518 ns, hold +0.072 ns (release 1.5: +0.090), insertion
       4.090 ns, skew 0.492 ns
   * - Whole design
     - 149,837 placed cells (release 1.5: 149,640)

Sign-off configuration
----------------------

``signoff/rossano_bf_eco.toml`` includes the top's locked limits. Its design
description, RTL and benches are the patched copy, and its synthesized netlist
is the patched synthesis, so the equivalence and RTL checks prove the ECO's
netlist against the new function. The four mute runs stand as an extra bench,
since the main bench holds the command's limit of 12 runs. Its ``[frozen]``
table starts from release 1.5's final top DEF and keeps the ports, pins, pin
order, outline, placement and clock tree, and TopMetal2, the only layer at the
top that carries supply alone. The clock tree check excepts only the four mask
registers, which join the clock gate of ``run``.

Goals
~~~~~

The goals bound the ECO by what the patch needs on the patched synthesis: the
cells that the patch adds and the nets whose pins it changes, both counted by
``scripts/eco_patch.py`` before any layout command runs. Repair buffers and the
router's neighbours come on top, so each bound is twice the patch's count.

.. list-table::
   :header-rows: 1

   * - Figure
     - Patch's count
     - Goal
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_added``
     - 139 cells
     - at most 278
   * - ``nets_rerouted``
     - 258 nets
     - at most 516

Targets
-------

Every target of the specification holds for the ECO'd design as for release
1.5: setup at the slow corner at least +0.3 ns at the top and flat, hold met at
every corner, insertion at most 5.1 ns and skew at most 0.6 ns flat, the bus
latencies, the port budgets with the lobe output's 3.3 ns, hold buffers under
10% of the cell area, and IR drop. The ECO adds three of its own: no start cell
moved, at most 152,000 placed cells over the whole design, and workload power
at most 1.0 mW above release 1.5's 164.75 mW. ``make signoff`` judges them on
the ECO'd top: its sign-off run, flat timing, the hand-off views and their
read-back, scan shift through every chain, bus latency, reset from an unknown
state on the patched RTL, the partition boundary conditions, bus tracks,
placed cells by cause and power by group.

What is not checked
-------------------

The ECO does not rebuild the partition or repeat the base top's sign-off,
whose DEF equals release 1.5's. The activity and drop counter checks run on
release 1.5's RTL, since the patch changes neither. The mute runs do not count
at a release, where the command takes the main bench alone.
