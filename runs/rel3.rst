rel3: the release run of release 1.0
====================================

Commit ``997116a``, a clean worktree with ``build/`` a link to an empty
folder, ``make signoff THREADS=8 RUN_ID=rel3``. It ran 2,939 s and passed 15
of its 17 steps, then ``signoff run --release`` ran on each level of the same
build, each with its own output folder.

.. code-block:: text

   Whole-design sign-off rel3 of commit 997116a, 2939 s at 8 threads

   PASS     partition flow                         59 s
   PASS     partition sign-off                   1357 s
   PASS     partition views                        13 s
   FAIL     partition hand-off                     31 s
   PASS     partition scan shift                   22 s
   PASS     partition exceptions                   21 s
   PASS     top flow                               92 s
   FAIL     top sign-off                          967 s  verdict OPEN
   PASS     flat timing                            62 s
   FAIL     top hand-off                           43 s
   PASS     top scan shift and bus latency        161 s
   PASS     reset from unknown state                4 s
   PASS     activity and drop counters              9 s
   PASS     partition boundary conditions           1 s
   PASS     exceptions                             25 s
   PASS     bus tracks and buffers                 55 s
   PASS     placed cells by cause                  19 s

The top's sign-off step counts as failed because ``make level-signoff``
passes only on SIGNOFF PASS. Its verdict was OPEN, with every check passed but
the mutants, which ``signoff/pending`` lists.

Sign-off of each level
----------------------

The partition's layout and figures equal those of ``rel1`` and of
``runs/signoff.csv``. The top's layout equals the one whose figures were
recorded in ``cd70edb`` (``scripts/same_layout.py``), so its record check
passed.

.. code-block:: text

   SIGNOFF PASS beam_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: setup_slack_ns=0.15852 hold_slack_ns=0.1034 power_mw=33.272 cell_area_um2=7.0376e+05

   PASS  slack        66 of 66 items passed, 164 s
   OPEN  mutants      1 of 2 items passed, 954 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN rossano_bf (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
   figures: setup_slack_ns=0.70429 hold_slack_ns=0.096422 power_mw=173.02 cell_area_um2=6.292e+05

``signoff run --release`` gave SIGNOFF PASS for the partition and SIGNOFF FAIL
for the top, whose only failed check was the mutants, since the release bars
allow no open item.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup, slow (ns)
     - +0.159 (``rst_n`` recovery)
     - +0.704
   * - Hold, worst corner (ns)
     - +0.103 (fast)
     - +0.096 (fast)
   * - Power, typical corner (mW)
     - 33.27
     - 173.02, the four partitions included
   * - Static IR drop
     - 0.075%
     - 0.102%
   * - Cell area (um2)
     - 703,760
     - 629,205
   * - Utilization
     - 53.4%
     - 86.6% with the partitions as blocks
   * - Clock insertion and skew (ns)
     - 1.84 and 0.13
     - 3.48 and 0.30
   * - Hold buffers
     - 699 (1.20% of cell area)
     - 904 (1.52%)

Flat timing
-----------

Both levels' final netlists, each corner's sign-off extraction of each level,
every mode, one corner a session:

.. code-block:: text

   corner   mode      setup WNS      TNS  failing   hold WNS      TNS  failing
   slow     func          0.537    0.000        0      0.285    0.000        0
   slow     shift        10.673    0.000        0      0.285    0.000        0
   typ      func          1.819    0.000        0      0.142    0.000        0
   fast     func          2.292    0.000        0      0.096    0.000        0
   fast     shift        12.605    0.000        0      0.096    0.000        0
   PASS insertion slow: 3.611 ns at u_register_port.freeze_length[4]$_DFFE_PP0P_/CLK (at most 5.1)
   PASS skew slow: 0.309 ns (at most 0.6)
   22 passed, 0 failed

The per-segment figures are in ``doc/generated/flat_buses.rst``.

Against ``rel1``
----------------

The partition is the same layout. The top was rebuilt on the partition's
views written as sign-off reads the layout (``runs/rel1.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rel1``
     - ``rel3``
   * - Top sign-off
     - FAIL (``min_period`` of the views, mutants)
     - OPEN (mutants)
   * - Top setup and hold (ns)
     - +0.550, +0.102
     - +0.704, +0.096
   * - Top hold buffers
     - 1,629
     - 904
   * - Top cell area (um2)
     - 633,015
     - 629,205
   * - Flat setup and hold (ns)
     - +0.537, +0.102
     - +0.537, +0.096
   * - Hand-off read-back, views against netlist
     - views 0.1 to 0.7 ns pessimistic (earlier runs)
     - within -9 to +4 ps (partition), up to +34 ps hold at the top's
       ``scan_in``

Hand-off read-back
------------------

Both hand-off steps failed in the read-back of the timing views, which fails
when a view gives any port more than 3 ps more slack than the netlist:

.. code-block:: text

   FAIL timing slow: the view gives 7 ports more setup slack than the netlist, up to 0.0044 ns at broadcast_pass_in[41]
   FAIL timing slow: the view gives 204 ports more hold slack than the netlist, up to 0.0036 ns at partial_pass_out[6]
   slow: view minus netlist port slack, setup -0.008 (partial_pass_out[61]) to +0.004 ns (broadcast_pass_in[41]), hold -0.009 (broadcast_pass_in[41]) to +0.004 ns (partial_pass_out[6])

   FAIL timing slow: the view gives 12 ports more hold slack than the netlist, up to 0.0343 ns at scan_in[13]
   FAIL timing fast: the view gives 12 ports more hold slack than the netlist, up to 0.0212 ns at scan_in[13]
   slow: view minus netlist port slack, setup -0.037 (scan_in[13]) to +0.001 ns (reg_wdata[13]), hold -0.004 (scan_out[4]) to +0.034 ns (scan_in[13])

Every other reading passed (abstract, netlist with SPEF and SDC, GDS). At the
top's ``scan_in[13]`` the netlist gives 1.094 ns of hold slack at the slow
corner and 0.389 ns at the fast one, and the view 1.129 and 0.411 ns. The view
moves that port's data later by about 35 ps at the slow corner (setup 37 ps
worse, hold 34 ps better). The top's ``scan_in`` ports drive long wires to the
partitions' scan inputs, and a view lumps a port's wire into its pin
capacitance, so the input driver sees more load than the wire's shielded load
and its edge comes later. This was reasoned from the figures, not traced with
a path report. The bar stays at 3 ps, and both hand-off steps stay listed as
failed. Because make stopped at the read-back, no ``manifest.csv`` was written
in either hand-off folder. The views, netlists, SPEFs and SDCs were written and
the SDC checks passed at both levels.

The read-back now keeps its report when it finished with findings, so that
the manifest lists it, and fails on the report's verdict afterwards
(``a89e524``). ``make handoff handoff-check handoff-selftest
handoff-readback-selftest handoff-readback`` of each level at ``a89e524``, on
rel3's build, redid only the read-back, whose inputs had changed by its
script, and wrote both manifests; every other hand-off file was up to date.
The manifests name rel3's final layouts and checkout ``a89e524``. Both
read-backs gave the findings above again, and both selftests caught all of
their damaged views (11 of 11 cases at each level, the SDC check's three and
the read-back's eight).

Runs stopped on the way
-----------------------

``rel2`` was started twice on ``4199189`` and then on ``dd3dfe5``, and
stopped both times during the partition's sign-off, once the cell-count fix
and then the top's new record had landed. Neither decided anything.

CI of commit ``997116a`` from a clean clone with an empty ``HOME`` passed 12
of 12 steps in 939 s.
