rel5: the release run of release 1.1
====================================

Commit ``cd5a01a``, a clean worktree with ``build/`` a link to an empty
folder, ``make signoff THREADS=8 RUN_ID=rel5``. It ran 3,065 s and passed 15
of its 17 steps. ``signoff run --release`` then ran on each level of the same
build, each with its own output folder.

The one change to the design since ``rel3`` is the top's port buffers, which
now stand beside their pins (``ec8803b``), with the top's figures recorded
again on that layout (``cd5a01a``). ``runs/top-pb1.rst`` records the trial
that led to it.

.. code-block:: text

   Whole-design sign-off rel5 of commit cd5a01a, 3065 s at 8 threads

   PASS     partition flow                         53 s
   PASS     partition sign-off                   1349 s
   PASS     partition views                        10 s
   FAIL     partition hand-off                     52 s
   PASS     partition scan shift                   22 s
   PASS     partition exceptions                   17 s
   PASS     top flow                               92 s
   FAIL     top sign-off                         1018 s  verdict OPEN
   PASS     flat timing                            78 s
   PASS     top hand-off                           74 s
   PASS     top scan shift and bus latency        194 s
   PASS     reset from unknown state                4 s
   PASS     activity and drop counters              7 s
   PASS     partition boundary conditions           1 s
   PASS     exceptions                             24 s
   PASS     bus tracks and buffers                 49 s
   PASS     placed cells by cause                  21 s

Both failed steps stand in ``signoff/pending``. The top's sign-off step counts
as failed because ``make level-signoff`` passes only on SIGNOFF PASS, and its
verdict was OPEN on the mutants alone. The partition's hand-off step failed on
the read-back of its timing views, which give a few ports up to 4.4 ps more
slack than the netlist at the slow corner.

Sign-off of each level
----------------------

The partition's final DEF equals that of ``rel3`` and ``rel4``, and the top's
equals that of the trial ``top-pb1`` (``scripts/same_layout.py``), whose
figures were recorded. Both record checks passed. The lock check was not
applicable, because the worktree had no lock beside it to compare with.

.. code-block:: text

   SIGNOFF PASS beam_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: setup_slack_ns=0.15852 hold_slack_ns=0.1034 power_mw=33.272 cell_area_um2=7.0376e+05

   OPEN  mutants      1 of 2 items passed, 1003 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN rossano_bf (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults
   figures: setup_slack_ns=0.55193 hold_slack_ns=0.11017 power_mw=173.06 cell_area_um2=6.3306e+05

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top, ``rel3``
     - Top, ``rel5``
   * - Setup, slow (ns)
     - +0.159 (``rst_n`` recovery)
     - +0.704
     - +0.552 (``reg_addr[1]`` to ``reg_rdata[1]``)
   * - Hold, worst corner (ns)
     - +0.103 (fast)
     - +0.096 (fast)
     - +0.110 (fast)
   * - Power, typical corner (mW)
     - 33.27
     - 173.02
     - 173.06, the four partitions included
   * - Static IR drop, worst rail
     - 0.075%
     - 0.102%
     - 0.111% (VDD)
   * - Cell area (um2)
     - 703,760
     - 629,205
     - 633,055
   * - Clock insertion and skew (ns)
     - 1.84 and 0.13
     - 3.48 and 0.30
     - 3.56 and 0.19
   * - Port skew (ns)
     - 0.08
     - 0.13
     - 0.09
   * - Hold buffers
     - 699 (1.20% of cell area)
     - 904 (1.52%)
     - 923 (1.51%)

The top's worst setup path is now a register port path, from the
``reg_addr[1]`` pin through its buffer beside the pin on the east edge to the
read data register. It keeps 0.552 ns of the 3.6 ns budget's slack.

Flat timing
-----------

Both levels' final netlists, each corner's sign-off extraction of each level,
every mode, one corner a session:

.. code-block:: text

   corner   mode      setup WNS      TNS  failing   hold WNS      TNS  failing
   slow     func          0.537    0.000        0      0.354    0.000        0
   slow     shift        10.256    0.000        0      0.354    0.000        0
   typ      func          1.678    0.000        0      0.206    0.000        0
   fast     func          2.278    0.000        0      0.103    0.000        0
   fast     shift        12.638    0.000        0      0.103    0.000        0
   PASS insertion slow: 3.656 ns at u_register_port.freeze_length[7]$_DFFE_PP0P_/CLK (at most 5.1)
   PASS skew slow: 0.232 ns, u_part0/u_output.partial_out[17]$_DFF_PN0_/CLK to u_register_port.freeze_length[7]$_DFFE_PP0P_/CLK (at most 0.6)
   22 passed, 0 failed

Against ``rel3``: setup is the same at +0.537 ns (the partition's own path),
hold at the fast corner rose from +0.096 to +0.103 ns, insertion from 3.611 to
3.656 ns, and skew fell from 0.309 to 0.232 ns. The per-segment figures are in
``doc/generated/flat_buses.rst``. The partial hold buffers on the east
partitions' segments rose from 89 and 66 to 142 (north) and 133 (south), and
flat hold on those segments is +0.204 and +0.215 ns at the fast corner.

Hand-off read-back
------------------

.. code-block:: text

   rossano_bf:
   slow: view minus netlist port slack, setup -0.010 (scan_out[8]) to +0.002 ns (reg_addr[1]), hold -0.004 (scan_out[4]) to +0.002 ns (pdm_data[26])
   handoff_readback: PASS, 0 findings

   beam_partition:
   FAIL timing slow: the view gives 7 ports more setup slack than the netlist, up to 0.0044 ns at broadcast_pass_in[41]
   FAIL timing slow: the view gives 204 ports more hold slack than the netlist, up to 0.0036 ns at partial_pass_out[6]

The top's 12 ``scan_in`` ports no longer get more slack from the views, as the
trial showed. The partition's findings are those of ``rel3`` on the same
layout. Both selftests caught all of their damaged views (11 of 11 cases at
each level), and both hand-off SDC checks passed.

Release runs
------------

``signoff run --release`` on this build gave SIGNOFF PASS for the partition
and SIGNOFF FAIL for the top, whose only failed check was the mutants, since
the release bars allow no open item:

.. code-block:: text

   SIGNOFF PASS beam_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 1121 s
   SIGNOFF FAIL rossano_bf (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

CI of commit ``cd5a01a`` from a clean clone with an empty ``HOME`` passed 12
of 12 steps in 913 s.
