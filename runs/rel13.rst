rel13: release 1.6, the lobe mute as a functional ECO on release 1.5's top
===========================================================================

Commit ``dc0d80c``, a clean clone at ``/work/rel13`` beside the locked files,
with ``build/`` a link to an empty folder, ``make signoff THREADS=8
RUN_ID=rel13``. It rebuilt release 1.5, checked both final DEFs against release
1.5's, applied the patches of ``eco/`` to a copy, synthesized it, changed the
top's routed database by script, and judged the ECO'd top. It ran 2,651 s and passed all 22 of its steps,
so release 1.6 is signed off in one run.
``signoff run --release`` then ran on the partition and on ``rossano_bf_eco``
of the same build, each with its own output folder.

The rebuilt DEFs equal release 1.5's byte for byte (SHA-256 ``31707ad370d2``
for the partition, ``4d93282c7f6c`` for the top), and the ECO'd top's DEF
(``a3c5e9bffc7a``) equals that of the recorded trial ``eco-trial``, so the
figures that the trial recorded in ``runs/signoff.csv`` held.

.. code-block:: text

   Whole-design sign-off rel13 of commit dc0d80c, 2651 s at 8 threads

   PASS     partition flow                         36 s
   PASS     partition sign-off                   1127 s
   PASS     partition views                        11 s
   PASS     partition hand-off                     46 s
   PASS     partition scan shift                   23 s
   PASS     partition exceptions                   13 s
   PASS     top flow                               60 s
   PASS     frozen start                            1 s
   PASS     ECO source                              1 s
   PASS     ECO flow                               66 s
   PASS     ECO sign-off                          790 s
   PASS     flat timing                            51 s
   PASS     top hand-off                           48 s
   PASS     top scan shift and bus latency        150 s
   PASS     reset from unknown state                3 s
   PASS     activity and drop counters              7 s
   PASS     partition boundary conditions           1 s
   PASS     exceptions                             17 s
   PASS     bus tracks and buffers                 38 s
   PASS     placed cells by cause                 141 s
   PASS     partition power by group               13 s
   PASS     top power by group                      8 s


   22 of 22 steps passed
   SIGNED OFF

The patch
---------

The patch script compared the 6,993 endpoints of release 1.5's routed top
with the patched synthesis on 16,384 patterns. 198 differ: the 192 data bits
of the lobe output FIFO's 8 entries, ``reg_rdata`` bits 4 to 9, and the 4 new
mask registers.

.. code-block:: text

   eco patch: 6993 endpoints compared, 198 changed, 4 of them new registers
   eco patch: new register u_register_port.lobe_mute[0]$_DFFE_PP0P_: sg13g2_sdfrbpq_1, clock net _01218_ of
              u_register_port.run$_DFFE_PP0P_ (clock gate clockgate$_5), reset reset_tree_1_154_out
   eco patch: 6 of 198 changed registers patched with one gate ahead of the input
   eco patch: rectified at 96 nets, 121 cells copied for them
   eco patch: 0 changed registers take their whole cone
   eco patch: scan: 4 registers stitched between u_steering.queue[7][45]$_DFFE_PP0P_ and
              u_steering.queue[5][12]$_DFFE_PP0P_, on the net u_steering.queue[7][45]
   eco patch: check of the patched design against the new synthesis: 6993 endpoints, 0 differ
   eco patch: selftest PASS: the check fails with the data input of u_register_port.lobe_mute[0]$_DFFE_PP0P_ left open
   eco patch: cells added 139 (135 copied from the cones, 4 registers)
   eco patch: cells removed 0 (0 antenna diodes on removed nets)
   eco patch: nets added 139, removed 0, to route again 258

   eco: start database, setup WNS 0.0026 ns, hold WNS 0.0927 ns, 0 slew, capacitance and fanout violations
   eco: 139 cells placed, at most 13.5 um from their targets
   eco: repair of the new nets added 58 cells
   eco: patched database, setup WNS 0.0869 ns, hold WNS 0.0768 ns, 0 slew, capacitance and fanout violations
   eco: no timing repair needed

The flow's figures time scan enable free and hold the register port's inputs
to their budget from the tree's latency, so they lie below sign-off's.

Three earlier trials on the way failed, and each fix went into the script:

* Uniform patterns never presented a register address, so ``reg_rdata``
  looked unchanged. Buses are now drawn whole, with rare ones, rare zeros and
  small numbers, and ``reg_rdata`` bits 4 to 9 are found.
* Copying each changed register's cone back to known nets took 1,118 cells
  and removed 1,219. Rectifying where the cones meet and one-gate patches took
  it to 139 cells and none removed. The first one-gate version copied the
  read multiplexer of ``reg_rdata`` bits 4 to 7 and left the register port's
  input paths at -1.39 ns on the flow's figures; covers from the read decode,
  its qualifier and the mask bit took them to +0.087 ns.
* The new registers and nets were named with plain brackets, so sign-off read
  12 nets without parasitics. They now carry the escapes of the database.

A repair of the new nets first moved one start cell by one site
(``remap7973``), which the frozen check caught. Start cells are now locked
through the repair too.

Sign-off of the ECO'd top
-------------------------

The ECO'd top gave SIGNOFF PASS with 32 checks, the lock, record, frozen and
goals checks among them. Its equiv check proves the ECO's netlist against the
patched synthesis, and its rtl check against the patched RTL. The partition's
run gave SIGNOFF PASS as in ``rel12``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 106 s
   PASS  frozen       8 of 8 items passed, 161 s
           note: clock_tree: frozen.except allows 4 changes
   PASS  rtl          7 of 7 items passed, 381 s
   PASS  mutants      2 of 2 items passed, 777 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_sample_cycles=2880 synth_cells=25222 ... cell_area_um2=6.2997e+05 wire_length_um=2.4251e+06 power_mw=164.76 period_ns=7.2338 setup_slack_ns=0.5698 hold_slack_ns=0.12818
   SIGNOFF PASS rossano_bf_eco: 32 passed; not applicable: rebuilt, faults

The frozen check's figures, against release 1.5's final top DEF: cells added
197, removed 0, resized 0, moved 0, nets routed again 446. The goals bound
them at 0 moved, 278 added and 516 routed again, twice the patch's 139 cells
and 258 nets. Coverage of the patched RTL over all benches is 100% of lines
and 99.81% of branches (526 of 527; the one arm missed is the overrun counter's
saturation in ``steering_control``). Flat timing across both levels on the
sign-off extraction:

.. code-block:: text

   slow     func          0.518    0.000        0      0.271    0.000        0
   typ      func          1.650    0.000        0      0.170    0.000        0
   fast     func          2.280    0.000        0      0.072    0.000        0
   PASS insertion slow: 4.090 ns at u_steering.pdm_held[24]$_DFFE_PP0P_/CLK (at most 5.1)
   PASS skew slow: 0.492 ns, u_part0/u_store.pending[202]$_DFFE_PN0P_/CLK to u_steering.pdm_held[24]$_DFFE_PP0P_/CLK (at most 0.6)

The release runs on the same build: ``rossano_bf_eco`` failed on its mutants
alone, 25 of 30 against the bar of 85%, the same draw and survivors as release
1.5's top. None lies in the patch. The row
``rossano_bf_eco_release_mutants`` (``tool:``) lists it beside release 1.5's.
The partition passed its release run:
``SIGNOFF PASS beam_partition: 30 passed; not applicable: frozen, rebuilt,
levels, faults``.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 868 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF FAIL rossano_bf_eco (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

Placed cells by cause, with the ECO as a stage of the top (``make cell-causes
LEVEL=rossano_bf ECO=1``): every added cell is a patch cell of the edit list,
a router diode or a repair cell that the ECO's log counts, none moved, and the
whole design places 149,837 cells against the bar of 152,000.

Against release 1.5
-------------------

The partition is the same layout, so its figures are those of ``rel12``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rel12`` (1.5)
     - ``rel13`` (1.6)
   * - Top setup / hold slack at sign-off (ns)
     - +0.604 / +0.127
     - +0.570 / +0.128
   * - Flat setup, slow, functional (ns)
     - +0.518
     - +0.518
   * - Flat hold, worst corner (ns)
     - +0.090 (partition lane window, fast)
     - +0.072 (``reg_req`` to a clock gate's enable, fast)
   * - Flat insertion / skew, slow (ns)
     - 4.090 / 0.492
     - 4.090 / 0.492
   * - Top's placed cells
     - 34,916
     - 35,113
   * - Whole design, placed cells (bar 152,000)
     - 149,640
     - 149,837
   * - Cells added / removed / moved / resized (frozen check)
     - -
     - 197 / 0 / 0 / 0
   * - Nets routed again (frozen check)
     - -
     - 446
   * - Hold buffers, top
     - 1.89% (1,065 cells)
     - 1.88% (1,065 cells)
   * - Workload power, whole design (mW; aim at most 165.75)
     - 164.75
     - 164.76
   * - Top's own power: registers, clock tree, combinational (mW)
     - 25.25, 9.98, 1.00
     - 25.25, 9.99, 1.00
   * - IR drop, top
     - 0.097%
     - 0.097%
   * - Top chains (flops)
     - 2,737 and 2,736
     - 2,741 and 2,736

Not checked, and weaknesses
---------------------------

* The mute runs stand as an extra bench, since the main bench holds the
  command's limit of 12 runs, so they do not count at a release, where the
  command takes the main bench alone.
* The patch script's own check is simulation on a third pattern set; the
  proof is sign-off's equiv and rtl checks. rtl rests 104 of its 17,978
  points on random runs, as for release 1.5.
* The flat hold margin fell from +0.090 to +0.072 ns, at the fast corner, on
  ``reg_req`` to the enable of ``clockgate$_4``. The path runs through an
  inverter pair (``rebuffer11303``, ``rebuffer11304``) that the ECO's setup
  repair of the new nets put on the request's net, which drives the patch's
  read-back covers too. It is met, with the hold uncertainty of 50 ps inside
  the figure.
* The activity and drop counter checks ran on release 1.5's RTL, which the
  patch does not change there.
