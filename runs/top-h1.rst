top-h1: the top rebuilt from the committed flow, and timed flat
===============================================================

This run rebuilt the top in an empty ``build/rossano_bf`` from the committed
flow, with ``make gds clock-flat hold-buffers check-final check-floorplan
pictures LEVEL=rossano_bf THREADS=8``, on the partition's routed views and GDS
of ``l3-aim``. The stages took about two minutes in all (synthesis 7 s,
placement 12 s, clock tree 27 s, routing 33 s, ECO 12 s). The final DEF and
netlist are identical to those of ``top-final`` (DEF SHA-256
``ea76a05e2cc6...``), so the flow reproduces that layout exactly from the
committed files.

Final checks
------------

The floorplan check of the final layout failed the partition chain check on
its first run:

.. code-block:: text

   FAIL partition chains: 4 partitions x 4 chains on their own scan ports, 29 faults, first: scan_in[0] does not reach u_part0/scan_in[0] alone

The DEF reader took the coordinate pairs of a routed net's wires for pin
connections, so every routed scan net seemed to reach dozens of pins. It now
reads only the connections ahead of a net's first ``+``. The chain check also
follows the inverter pairs that repair put on two scan inputs, and passes the
antenna diodes beside the partition pins. The check then passed 50 of 50 items
on the top and 34 of 34 on the partition. ``make check-selftest-final`` runs
the floorplan check on damaged copies of the routed DEF and caught 13 of 13,
among them a partition scan input taken off its port.

Flat timing
-----------

``make flat-timing LEVEL=rossano_bf`` links the top's final netlist with the
partition's for ``u_part0`` to ``u_part3``, reads the top's SPEF and the
partition's once for each copy (``read_spef -path``), and times each mode at
each corner in a session of its own. The 9 sessions took 10 to 13 s each at 8
threads, three at a time. Every driver was annotated.

.. code-block:: text

   corner   mode      setup WNS  failing   hold WNS  failing
   slow     func          0.566        0      0.338        0
   slow     shift         8.698        0      0.339        0
   slow     capture       8.698        0      0.338        0
   typ      func          1.779        0      0.143        0
   fast     func          2.265        0      0.106        0
   fast     shift        12.486        0      0.106        0
   fast     capture      12.486        0      0.106        0

The worst setup path is the direction grid's SRAM read in each partition, the
read register that stands furthest (272 um) from its pin:

.. code-block:: text

   Startpoint: u_part0/u_grid.u_sram.u_macro (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_part0/u_grid.read_data[29]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
                   0.055    0.000    3.378 ^ u_part0/u_grid.u_sram.u_macro/A_CLK
     1    0.006    0.071    5.450    8.828 ^ u_part0/u_grid.u_sram.u_macro/A_DOUT[29]
     1    0.007    0.048    0.068    8.895 v u_part0/rebuffer6177/Y (sg13g2_inv_1)
     1    0.052    0.170    0.160    9.056 ^ u_part0/rebuffer6178/Y (sg13g2_inv_2)
     1    0.054    0.350    0.403    9.459 ^ u_part0/load_slew12360/X (sg13g2_buf_1)
                                     0.566   slack (MET)

The worst hold path at the fast corner runs from the canceller's history
enable register into its history SRAM (+0.106 ns). Inside the partitions it
runs between two lanes' coefficient registers (+0.107 ns fast, +0.338 ns
slow). The worst setup paths of the test modes are the reset's bounded paths.

The clock, measured at every register of both levels in the functional mode:

.. code-block:: text

   corner   registers  earliest    latest    skew  SRAMs      SRAM span    slew
   slow         31581     3.291     3.626   0.334     19    2.924-3.343   0.133
   typ          31581     2.088     2.311   0.222     19    1.861-2.137   0.089
   fast         31581     1.433     1.580   0.147     19    1.288-1.473   0.060
   PASS insertion slow: 3.626 ns at u_register_port.freeze_length[13]$_DFFE_PP0P_/CLK (at most 5.1)
   PASS skew slow: 0.334 ns, u_part3/g_lane[2].u_lane.operand_sample[15]$_DFF_PN0_/CLK to u_register_port.freeze_length[13]$_DFFE_PP0P_/CLK (at most 0.6)

The flat skew of 0.334 ns is larger than the 0.271 ns that ``make
clock-flat`` gives from the partition's own report, because flat timing reads
each partition register's own arrival instead of the partition's range at its
typical pin slew. The summary fails on damaged reports (``make
flat-timing-selftest``): 7 of 7 were caught, among them a negative slack, a
session cut short, an SRAM left out and a register 0.7 ns early.

Not checked: the flat run reads one SPEF per level, extracted by the layout
tool with the kit's nominal rules, at every corner. Sign-off's own extraction
of each level is not read here.

Sign-off
--------

A whole run of the sign-off command on this layout, with the partition's
passing run of ``l3-aim`` in place and not rerun meanwhile, took 24 minutes at
8 jobs:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1092 s
   FAIL  lvs          12 of 13 items passed, 1048 s
           fail pending/inside/beam_partition: nothing fails under the pending row rossano_bf:lvs:inside/beam_partition: remove the row
   OPEN  mutants      1 of 2 items passed, 1425 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/beam_partition: nothing fails under the pending row rossano_bf:levels:beam_partition: remove the row
   FAIL  record       15 of 16 items passed, 0 s
           fail power_mw: 165.31, recorded as 39.525 (within 0.79)
   SIGNOFF FAIL rossano_bf (not signed off): 27 passed; failed: lvs, levels, record; open: mutants

Setup was +0.609 ns and hold +0.112 ns, as in ``top-final``. Three pending rows
had nothing left to fail under them and were removed: ``lvs`` inside the
partition and ``levels`` now find the partition's passing run on the same GDS,
and ``drc`` now takes the hardened partition, whose own run passed, as a black
box, so the 16,384 ``metal1_pin_Offgrid`` markers inside the kit's SRAM layout
no longer count at the top. Power now counts each partition with the 31.45 mW
of its own run, where it counted none before, so the recorded figure moved
from 39.5 mW to 165.3 mW with the same layout. It was recorded again with
``--only power,record --record``. The mutants stay open at 24 of 30.

A second whole run, on commit 0150da8 with the ``reset_stop`` bench run and
the pending rows above removed, took 19 minutes at 8 jobs:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 395 s
   PASS  drc          3 of 3 items passed, 770 s
   PASS  lvs          12 of 12 items passed, 793 s
   OPEN  mutants      1 of 2 items passed, 1145 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN rossano_bf (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

The ``reset_stop`` run stops the clock a few cycles after a lobe delay write,
pulses ``rst_n`` in test mode and restarts, as a tester does. It caught the
mutant that leaves the partition's broadcast beat register unreset, which
replays the stopped write after the restart. Its stop cycles were chosen from
the RTL's timing of that write, and its expected outputs come from the model.
The other five survivors are listed with their reasons in
``signoff/pending``. The control-logic draw caught 17 of 20 (bar 14).

Hold buffers
------------

The partials of the north row take 163 hold buffers and those of the south
row 50, as in ``top-final``. Flat timing at the fast corner clocks the north
alignment station's flops 12 ps later than the south one's (1.538 against
1.526 ns mean), which puts more of the north row's paths under the 0.1 ns
margin of hold repair. This was read from the clock arrivals and not tested
further.

CI
--

CI on commit 74e9dcc, from a clean clone with an empty ``HOME``, passed 17 of
17 steps in 26 minutes. It built both levels from the RTL into an empty
``build/``, and their final DEFs equal those of ``l3-aim`` and ``top-h1``
byte for byte, so its flat timing summary equals the one above.
