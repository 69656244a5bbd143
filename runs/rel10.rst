rel10: the whole design with the top signed off
================================================

Commit ``f3aea8d``, a clean clone with ``build/`` a link to an empty folder,
``make signoff THREADS=8 RUN_ID=rel10``. It ran 2,774 s and passed 16 of its
17 steps. ``signoff run --release`` then ran on each level of the same build,
each with its own output folder.

The change since ``rel9`` is in the top's sign-off configuration and bench
alone: the activity monitor runs as an extra bench (``e3184eb``,
``runs/mut10.rst``). The flow's inputs are those of ``rel7``, and both final
DEFs equal those of ``rel7`` and ``rel9`` byte for byte (SHA-256
``bf9d46c3bcff`` for the partition, ``9b95963cf260`` for the top).

.. code-block:: text

   Whole-design sign-off rel10 of commit f3aea8d, 2774 s at 8 threads

   PASS     partition flow                         62 s
   PASS     partition sign-off                   1297 s
   PASS     partition views                        11 s
   FAIL     partition hand-off                     46 s
   PASS     partition scan shift                   20 s
   PASS     partition exceptions                   15 s
   PASS     top flow                               83 s
   PASS     top sign-off                          875 s
   PASS     flat timing                            57 s
   PASS     top hand-off                           56 s
   PASS     top scan shift and bus latency        155 s
   PASS     reset from unknown state                3 s
   PASS     activity and drop counters              7 s
   PASS     partition boundary conditions           1 s
   PASS     exceptions                             20 s
   PASS     bus tracks and buffers                 49 s
   PASS     placed cells by cause                  17 s

The failed step is the read-back of the partition's timing views, which
``signoff/pending`` lists (see Hand-off read-back). Every other step of the
project's own passed.

Sign-off of each level
----------------------

Both levels gave SIGNOFF PASS, and both record checks passed. The lock
check was not applicable, because the clone had no lock beside it to compare
with; ``signoff lock`` in the working checkout gave LOCK PASS.

.. code-block:: text

   SIGNOFF PASS beam_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: bench_cycles=1491 synth_cells=20389 ... power_mw=32.946 period_ns=7.2338 setup_slack_ns=0.56795 hold_slack_ns=0.090751

   PASS  mutants      2 of 2 items passed, 861 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: survivor 1 (all): rtl/mac_lane.sv:114: u_part0.g_lane[2].u_lane.product_valid is never reset
           note: survivor 10 (all): rtl/lobe_output.sv:85: u_lobe_output.set_drops[3] stuck at 1 in 'set_drops != 16'hFFFF', ...
           note: survivor 14 (all): rtl/pdm_decimator.sv:31: u_part3.u_decimator.step_delay is never reset
   SIGNOFF PASS rossano_bf: 30 passed; not applicable: lock, frozen, rebuilt, faults
   figures: bench_sample_cycles=2880 synth_cells=25237 ... power_mw=171.6 period_ns=7.2338 setup_slack_ns=0.53785 hold_slack_ns=0.1034

The top's mutants caught 27 of 30 (bar 26) and 18 of 20 in control logic
(bar 14), as in ``mut10``. Every other figure of both levels equals that of
``rel7`` (``runs/rel7.rst``): setup +0.568 and +0.538 ns at the slow corner,
hold +0.091 and +0.103 ns at the fast corner, 32.95 and 171.6 mW, static IR
drop 0.075% and 0.096%, 32,570 and 35,284 standard cells placed, and 525 and
753 hold buffers (1.04% and 1.24% of cell area). The whole design places
4 x 32,570 + 35,284 = 165,564 standard cells, 1.99 times the specification's
estimate of 83,000.

Flat timing
-----------

Both levels' final netlists, each corner's sign-off extraction of each level,
every mode, one corner a session:

.. code-block:: text

   corner   mode      setup WNS      TNS  failing   hold WNS      TNS  failing
   slow     func          0.568    0.000        0      0.301    0.000        0
   slow     shift         8.728    0.000        0      0.301    0.000        0
   slow     capture       8.728    0.000        0      0.301    0.000        0
   typ      func          1.660    0.000        0      0.189    0.000        0
   fast     func          2.265    0.000        0      0.091    0.000        0
   fast     shift        12.579    0.000        0      0.091    0.000        0
   PASS insertion slow: 3.551 ns at u_register_port.step_size[5]$_DFFE_PP1P_/CLK (at most 5.1)
   PASS skew slow: 0.318 ns, u_part3/u_store.bank_a_data[9]$_DFF_PN0_/CLK to u_register_port.step_size[5]$_DFFE_PP1P_/CLK (at most 0.6)
   22 passed, 0 failed

The per-segment figures are in ``doc/generated/flat_buses.rst``, written by
this run; they equal those of ``rel7``.

Hand-off read-back
------------------

The partition's views give the same gaps as on ``rel7``, against the
read-back's bar of 3 ps:

.. code-block:: text

   FAIL timing slow: the view gives 213 ports more setup slack than the netlist, up to 0.0055 ns at broadcast_in[26]
   FAIL timing slow: the view gives 255 ports more hold slack than the netlist, up to 0.0044 ns at partial_pass_out[7]
   FAIL timing typ: the view gives 5 ports more setup slack than the netlist, up to 0.0038 ns at broadcast_pass_in[16]
   FAIL timing typ: the view gives 131 ports more hold slack than the netlist, up to 0.0032 ns at partial_pass_out[103]
   FAIL timing fast: the view gives 4 ports more setup slack than the netlist, up to 0.0037 ns at broadcast_pass_in[51]

The views are written one corner a session, each on that corner's sign-off
extraction (``make views``). In the partition's views of this run the
first rise delay of ``partial_out[0]`` reads 2.110 ns at the slow corner,
1.327 ns at the typical one and 0.897 ns at the fast one, so the fast view
carries fast delays. The causes traced on ``rel7``'s identical layout stand
(``runs/rel7.rst``).

Release runs
------------

``signoff run --release`` on this build gave SIGNOFF PASS for the partition
and SIGNOFF FAIL for the top, whose only failed check was the mutants: at a
release the extra bench does not count, and the main bench alone catches 25
of 30, as in ``mut9``.

.. code-block:: text

   SIGNOFF PASS beam_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 1036 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF FAIL rossano_bf (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

``signoff/pending`` lists this under a key of the project's own, since
outside a release nothing fails under the command's key and the command asks
for such a row to be removed.

CI of commit ``f3aea8d`` from a clean clone with an empty ``HOME`` passed 12
of 12 steps in 878 s, the top's mutants with the extra bench among them.
