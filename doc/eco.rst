Lobe mute ECO
=============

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
fails on any difference. The partition is not touched by the ECO.

Patch
-----

The ECO's sources are a copy under ``build/rossano_bf_eco/src`` to which make
applies the patches in ``eco/``. The checkout's ``rtl/``, ``tb/`` and
``tests/cases/`` stay as they are.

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
     - The reference model keeps the mask and zeroes muted samples.
   * - ``eco/tb.patch``, ``eco/cases/``
     - Directed mute tests of the top testbench, and their cases.

The register of the mask shares the write enable of ``run``. The mask is
applied at the FIFO's input, and not at the canceller's output register, so that
a set takes the mask of one cycle, its entry cycle, for all four of its lobes.

ECO stage
---------

The stage has two parts. A script (``scripts/eco_patch.py``) works out the
change from netlists, and a layout script (``flow/rossano_bf/eco_function.tcl``)
applies it to the database with plain layout commands.

Change from the netlists
~~~~~~~~~~~~~~~~~~~~~~~~

1. The patched RTL is synthesized with the release's synthesis settings
   (``tools/synth.tcl``, the same constraints and libraries).
2. Both netlists, release 1.5's final top netlist and the patched synthesis,
   are simulated with the same random words at the ports, the register outputs
   (matched by register name) and the SRAM and partition outputs, with
   ``scan_en`` and ``test_mode`` at 0. Every net gets a signature of 1,024
   random patterns.
3. A register is changed when its next state (the data input, with the enable
   of its clock gate) has another signature in the two netlists, or when it is
   new.
4. Each changed register's fan-in cone is copied from the patched synthesis.
   The copy stops at every net whose signature equals one of the database's
   own nets, and connects to that net. Among equal nets the one driven by a
   register, port or logic gate is taken ahead of a buffer's.
5. New registers take the scan flop of the database, the clock net of a
   register whose clock gate has the same enable, and that register's reset
   and scan enable nets.
6. Gates of the database that drive nothing after the change are removed, over
   and over until none is left. Registers, clock tree cells, port buffers and
   tie cells are never removed.
7. The changed database netlist is simulated against the patched synthesis
   once more: every register's next state and every output must match, or the
   script fails.

Layout commands
~~~~~~~~~~~~~~~

1. Read release 1.5's final top database and its constraints, and report the
   worst setup and hold slack on extracted wires.
2. Remove the dead gates and their nets, add the new cells and nets, and
   connect them as the script lists.
3. Place each new cell at the centre of the pins that it joins, with every
   other cell locked, and legalize. Fill is removed only where new cells go, and
   fill cells are placed again after legalization.
4. Stitch the new registers into the top scan chain that passes nearest,
   between two registers that follow each other there.
5. Route incrementally: destroy the wires of the nets whose pins changed, route
   them globally and in detail, then the nets that the router asks for.
6. Repair antennas, fill, and connect the supplies.
7. Report timing on extracted wires, and repair setup or hold only where a
   check fails, then route the repaired nets.
8. Write the database, DEF, netlist and SPEF.

Each step prints what it did: cells added, removed and resized, nets routed
again, worst setup and hold before and after.

Sign-off configuration
----------------------

``signoff/rossano_bf_eco.toml`` includes the top's locked limits. Its synthesized
netlist is the patched synthesis and its design files are the patched copy, so
the equivalence and RTL checks prove the ECO's netlist against the new
function. Its ``[frozen]`` table starts from release 1.5's final top DEF and
keeps the ports, pins, pin order, outline, placement and clock tree, and the
layers that carry only the supply grid. The clock tree check excepts only the
new mask registers, which join an existing clock gate's sinks.

Goals
~~~~~

The goals bound the ECO by what the patch's own synthesis needs. The cone copy
of step 4 gives the number of gates and registers to add, and each added cell
and each database net that gains or loses a pin is a net to route again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derived from the patch's synthesis
     - Goal
   * - ``cells_moved``
     - none
     - 0
   * - ``cells_added``
     - to be derived
     - at most twice the derived count
   * - ``nets_rerouted``
     - to be derived
     - at most twice the derived count

What is not checked
-------------------

The ECO does not rebuild the partition or rerun the base top's sign-off, whose
DEF equals release 1.5's. It does not re-derive the partition's port budgets,
since no partition pin or bus changes.
