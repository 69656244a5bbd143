netlist-checks: scan shift and bus latency on the final netlists
================================================================

The scan shift simulation and the bus latency test ran on the final routed
netlists of both levels. Until this run the scan shift had run on the
partition's placed netlist only and the bus latency test on the RTL only.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Netlist
     - SHA-256 (first 12)
     - Cells after flattening
   * - ``beam_partition``
     - ``l3-aim``
     - ``build/beam_partition/final.v``
     - ``ee552bbc94fd``
     - 109,875
   * - ``rossano_bf``
     - ``top-h1``
     - ``build/rossano_bf/final.v``, with the partition's netlist for
       ``u_part0`` to ``u_part3``
     - ``9de3d05b7942``
     - 569,174

Both checks are make targets of ``flow/netlist_checks.mk``. They read
``$(FINAL).v`` of the level, and at the top also
``$(BUILD_ROOT)/beam_partition/final.v``, without a rule to remake either, and
write to ``NETLIST_CHECKS`` (default ``build/LEVEL/netlist_checks``).

.. code-block:: text

   make scan-shift scan-shift-selftest LEVEL=beam_partition
   make scan-shift scan-shift-selftest bus-latency bus-latency-selftest LEVEL=rossano_bf

Scan shift
----------

``tests/scan_shift/scan_shift.py`` traces every chain from ``scan_in[k]`` to
``scan_out[k]`` through buffers, inverters and scan flops, and fails on a
break, a fork, a flop reached twice or a scan flop on no chain. At the top it
also checks where each chain runs, as the design plan's section Clocks, test
and power places it: port 4p + j through chain j of ``u_part<p>`` and nothing
else, ports 16 and 17 through the top's own flops only. The bench then holds
``scan_en``, ``test_mode`` and ``rst_n`` high, clocks at 20 ns and shifts 256
bits through every chain at once (walking one, walking zero, alternating bits,
pairs and pseudo-random bits), comparing each bit at ``scan_out`` with the
inversions that the trace counted. The cells are the slow Liberty's functions,
with a model of ``sg13g2_slgcp_1`` of the project's own.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Runs through
     - Flops
     - Bits right
   * - ``beam_partition``
     - 0, 1, 2, 3
     - own logic
     - 1,632, 1,632, 1,631, 1,632
     - 256 of 256 on each
   * - ``rossano_bf``
     - 0 to 3, 4 to 7, 8 to 11, 12 to 15
     - ``u_part0`` to ``u_part3``, chains 0 to 3
     - 1,632, 1,632, 1,631, 1,632 in each partition
     - 256 of 256 on each
   * - ``rossano_bf``
     - 16, 17
     - the top's own logic
     - 2,737, 2,736
     - 256 of 256 on each

Every one of the partition's 6,527 scan flops and of the design's 31,581
(four partitions and the top's 5,473) lies on a traced chain. Both levels
pass:

.. code-block:: text

   chain 16: traced, 2737 flops, 0 inversions, rossano_bf own logic
   31581 scan flops, 31581 on the traced chains
   shifting 256 pattern bits through 18 chains for 2993 cycles
   scan shift PASS: rossano_bf, 18 chains, 30.8 s

Bus latency
-----------

``tests/bus_latency/run.sh --netlist`` runs the same bench as on the RTL on
the top's netlist, the partition's netlist and the kit's Verilog cell models,
in zero delay. ``tests/bus_latency/netlist_probes.py`` finds the launch
register ``u_steering.broadcast``, the sum inputs
``u_partial_strip<p>.data_out`` and the combiner's answer register by their
flop names, and the bench reads their Q pins. The partition ports
``broadcast_in`` and ``partial_out`` keep their names in the netlist.

Synthesis removed the round index (bits 103 to 98) of
``u_partial_strip1`` to ``u_partial_strip3``, because the combiner reads the
round from partition 0's partial alone. At those three sum inputs the bench
takes the first beam word as round 0, and it checks that the first beam word
to leave every partition is round 0. The stations keep the order of the words,
so the first beam word to arrive is that word. The bench fails on any other
bit that it cannot probe.

.. list-table::
   :header-rows: 1

   * - Bus
     - Word
     - Partition 0 (NW)
     - Partition 1 (NE)
     - Partition 2 (SE)
     - Partition 3 (SW)
     - Limit
   * - Broadcast
     - table read beat
     - 3
     - 3
     - 3
     - 3
     - 4, same cycle
   * - Broadcast
     - sample start
     - 3 (cycle 2881 to 2884)
     - 3 (2881 to 2884)
     - 3 (2881 to 2884)
     - 3 (2881 to 2884)
     - 4, same cycle
   * - Partials
     - table read answer
     - 3
     - 3
     - 3
     - 3
     - 4, equal
   * - Partials
     - beam, round 0
     - 3 (cycle 2967 to 2970)
     - 3 (2967 to 2970)
     - 3 (2967 to 2970)
     - 3 (2967 to 2970)
     - 4, equal

Every figure equals the RTL's and the design plan's 3 cycles:

.. code-block:: text

   partition 1: round index absent at the sum input, its first beam word counts as round 0
   broadcast  2 (SE)   sample start          2881    2884       3
   partial    3 (SW)   beam, round 0         2967    2970       3
   BUS LATENCY PASS

Self-tests
----------

Each self-test damages a copy of the final netlist and passes only if the
check fails on it with the expected line.

.. list-table::
   :header-rows: 1

   * - Target
     - Damage
     - The check's line
   * - ``scan-shift-selftest``, partition
     - one flop's ``SCD`` tied low
     - ``chain 1: FAIL, broken: after 268 flops the chain reaches 0 scan steps``
   * - ``scan-shift-selftest``, partition
     - the same flop's ``SCE`` tied low
     - ``chain 1: 256 of 256 bits compared, 256 wrong: FAIL``
   * - ``scan-shift-selftest``, partition
     - one clock gate's ``SCE`` tied low
     - ``chain 1: 256 of 256 bits compared, 256 wrong: FAIL``
   * - ``scan-shift-selftest``, top
     - one top flop's ``SCD`` tied low
     - ``chain 17: FAIL, broken: after 1055 flops the chain reaches 0 scan steps``
   * - ``scan-shift-selftest``, top
     - ``u_part2`` ``scan_in[1]`` tied low
     - ``chain 9: FAIL, broken: after 0 flops the chain reaches 0 scan steps``
   * - ``scan-shift-selftest``, top
     - ``u_part1`` ``scan_in[1:0]`` and ``scan_out[1:0]`` swapped, so that
       every chain still shifts
     - ``chain 4: FAIL, broken: does not run through chain 0 of u_part1``
   * - ``scan-shift-selftest``, top
     - ``u_part3`` ``scan_en`` tied low
     - ``chain 12: 256 of 256 bits compared, 256 wrong: FAIL``
   * - ``bus-latency-selftest``
     - 62 bits of ``u_part2`` ``broadcast_in`` taken ahead of
       ``u_broadcast_align2``
     - ``table read beat of partition 2 takes 2 cycles, expected 3``, and six
       more errors
   * - ``bus-latency-selftest``
     - flop of ``u_combiner.read_data[5]`` renamed
     - ``netlist probes FAIL: u_combiner.read_data bits [5] have no flop``
   * - ``bus-latency-selftest``
     - flop of ``u_partial_strip1.data_out[5]`` renamed
     - ``sum input bit 5 of partition 1 is not probed``

``make scan-shift`` and ``make bus-latency`` also exited non-zero on such
copies given as ``FINAL``, and ``make scan-shift`` on a missing netlist.

Run time
--------

Wall-clock time of each target, from its ``_runtime.txt``, on two processors
for the simulator.

.. list-table::
   :header-rows: 1

   * - Target
     - Partition
     - Top
   * - ``scan-shift``
     - 8 s (simulation 2.2 s)
     - 32 s (simulation 8.7 s)
   * - ``scan-shift-selftest``
     - 35 s
     - 212 s
   * - ``bus-latency``
     -
     - 5 s (simulation 4.1 s)
   * - ``bus-latency-selftest``
     -
     - 16 s

Not checked
-----------

* Both simulations run in zero delay. Shift timing at 50 MHz and the buses'
  slack are left to static timing.
* Capture and test coverage were not simulated.
* The bus latency test measures one word of each kind at each position: one
  marked table read per partition, the first sample start and the first round
  of the first scan.
* At partitions 1 to 3 round 0 is recognized by order, not by its index, as
  described above.
* The two checks use different cell models (Liberty functions for the scan
  shift, the kit's Verilog for the bus latency).
* Neither check runs in CI, whose flow stops at placement.

Test protocol and control timing
--------------------------------

From release 1.4 the scan shift simulation drives the test protocol around
one capture, and asserts the timing of ``scan_en`` and ``test_mode`` that the
constraints' test controls assume (doc/constraints.rst, Test controls in the
flow). After the first pattern, ``scan_en`` falls ``test_control_delay``
after a shift edge, one capture edge follows, ``scan_en`` rises
``test_control_delay`` after it, and a second pattern, the first one
inverted, is shifted through every chain and compared in full. The bits
captured into the chains come out first and are counted, not compared. At
every active edge the bench asserts that a change of ``scan_en`` or
``test_mode`` at the level's ports, and at the top also at each partition's
pins, came at least ``test_period - test_control_delay`` before it. The
script reads both figures from the level's constraints in ``tclsh``, with
every timing command stubbed and the sign-off helper left out, and fails if
it can't read them. ``--control-lead NS`` moves the fall of ``scan_en`` to
that time before the capture edge.

On the final netlists of ``rel10`` (run from the working checkout, with the
constraints of this change):

.. code-block:: text

   test controls in constraints/rossano_bf.sdc: test period 20000 ps, a change at most 6000 ps after an active edge, so at least 14000 ps before the next
   test controls at the pins of beam_partition: at least 9000 ps before an active edge, from constraints/beam_partition.sdc
   scan shift PASS: beam_partition, 4 chains, two patterns around a capture, every control change at least its lead before the next edge, 6.7 s
   scan shift PASS: rossano_bf, 18 chains, two patterns around a capture, every control change at least its lead before the next edge, 24.1 s

The captured bits show that the capture took place: 6,527 came out of the
partition, 19 of them other than a plain shift would give and 256 unknown,
and 31,581 out of the top, 136 and 1,056. The selftest adds a case
``scan_enable_late`` on the undamaged netlist, with ``scan_en`` falling one
functional period (7.2338 ns) before the capture edge. It failed as it should
at both levels:

.. code-block:: text

   ERROR: tests/scan_shift/scan_shift_tb.sv:156: control lead: scan_en changed at 37792766 ps, 7234 ps before the active edge at 37800000 ps, less than 9000 ps
   scan shift FAIL: beam_partition, 1 failures, 5.9 s
   ERROR: tests/scan_shift/scan_shift_tb.sv:156: control lead: scan_en changed at 59892766 ps, 7234 ps before the active edge at 59900000 ps, less than 14000 ps
   scan shift FAIL: rossano_bf, 1 failures, 24.8 s

A lead of 9.0 ns passes at the partition and 8.999 ns fails. The simulation
has zero delay, so a change reaches the partition pins when it reaches the
top's ports, and the route between them is left to timing. No run changes
``test_mode``, which the bench holds high from the start. The bench was also
built in Verilator on the partition's netlist, where the normal run passed and
the late change stopped it; the top was not run there.
