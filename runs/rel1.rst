rel1: first whole ``make signoff`` from an empty build
=======================================================

Commit ``515070c``, a clean worktree with ``build/`` a link to an empty
folder, ``make signoff THREADS=8``. It ran 2,992 s and passed 14 of its 17
steps. The partition's layout and sign-off figures equal those recorded in
``runs/signoff.csv`` (``f534902``), so the flow rebuilt it exactly.

.. code-block:: text

   PASS     partition flow                         56 s
   PASS     partition sign-off                   1290 s
   PASS     partition views                        15 s
   PASS     partition hand-off                     55 s
   PASS     partition scan shift                   23 s
   PASS     partition exceptions                   22 s
   PASS     top flow                              103 s
   FAIL     top sign-off                         1029 s  verdict FAIL
   PASS     flat timing                            62 s
   PASS     top hand-off                           66 s
   PASS     top scan shift and bus latency        174 s
   PASS     reset from unknown state                3 s
   PASS     activity and drop counters             10 s
   PASS     partition boundary conditions           1 s
   FAIL     exceptions                             21 s
   PASS     bus tracks and buffers                 58 s
   FAIL     placed cells by cause                   5 s

Partition: SIGNOFF PASS, 30 checks, setup +0.159 ns (the ``rst_n`` recovery
path), hold +0.103 ns, 33.27 mW, 703,760 um2 of cells, utilization 53.4%.
``signoff run signoff/beam_partition.toml --release`` on the same build also
gave SIGNOFF PASS.

Top: SIGNOFF FAIL, with the mutants open as before and one new failure:

.. code-block:: text

   FAIL  slack        65 of 66 items passed, 186 s
           fail min_period/func/slow_1p08V_125C: -0.06722 ns (at least 0), u_part0/clk; 4 of 4 endpoints miss, by 0.2689 ns in all
           note: timed by the project's Liberty views as given, not flat: beam_partition
   OPEN  mutants      1 of 2 items passed, 1011 s

The partition's slow view gave ``clk`` a minimum period of 7.301 ns. The view
session read the partition's worst register-to-register path at -0.07 ns,
where the partition's own sign-off reads it at +0.537 ns on the same
extraction. The final database keeps the layout tool's aim at sign-off, a late share and
crosstalk estimate that the flow's repair aims at (``tools/README.rst``), and
the view session took it over.
The same session with the aim ended read +0.54 ns and wrote a minimum period of
6.697 ns. Flat timing of the same pair, which reads both netlists and needs no
view, passed with setup +0.537 ns and hold +0.102 ns, so the miss was the
view's alone. The views now end the aim (view hooks in ``tools/``,
commits ``8af7765`` and ``4199189``). The same fix removes most of the
pessimism of the views against the netlists that ``doc/handoff.rst`` listed.

A trial on a copy of this build with the fixed views (the partition's views
written again, the top rebuilt, ``signoff run --only slack,electrical``) passed
both, with setup +0.704 ns and hold +0.096 ns, and the top took 904 hold
buffers in place of 1,629.

The exceptions table refused a run without a name (``RUN_ID``), which the
whole run did not pass down; ``make signoff`` now names each run
(``RUN_ID=rel2``, or ``signoff-COMMIT``).

The cell count by cause failed four of its own consistency checks on these
layouts, where the layout tool's log lines miss part of what a repair did.
Counting the masters after each command of a copy of the stage (a probe, not
committed) showed:

* the partition's ECO setup repair changed 429 masters, where its line gave
  49; the surplus were buffers and inverters downsized, most of them on the
  ``rst_n`` buffer tree;
* the top's setup repair at the clock tree stage left 16 hold buffers, where
  its line gave 11, and at route none, where its line gave 7, while the hold
  repair's own lines (537 and 626) matched the layout;
* the top's placement repair logged 685 tie cells added and left 683 new ones
  and one old one fewer.

``scripts/cell_causes.py`` now gives each of these as a note with its bound
(``dd3dfe5``), and its selftest damages the hold repair's own line up and down
and catches 8 of 8.

``signoff run signoff/rossano_bf.toml --release`` on this build gave SIGNOFF
FAIL, with mutants and slack failed.
