rel7: the release run of release 1.2
====================================

Commit ``8792504``, a clean clone with ``build/`` a link to an empty folder,
``make signoff THREADS=8 RUN_ID=rel7``. It ran 2,903 s and passed 15 of its
17 steps. ``signoff run --release`` then ran on each level of the same build,
each with its own output folder.

The changes to the design since ``rel5`` are two boundary constraints of the
partition (``142f575``): ``rst_n`` leaves the top 30% of the period in place
of 55%, and ``scan_out`` is loaded with 0.065 pF in place of 0.035 pF. Both
levels' figures were recorded on that layout, and ``runs/area-t2.rst``
records the trial. The pending row of the top's mutants was marked as the
command's (``8792504``, ``runs/mut8.rst``).

.. code-block:: text

   Whole-design sign-off rel7 of commit 8792504, 2903 s at 8 threads

   PASS     partition flow                         52 s
   PASS     partition sign-off                   1284 s
   PASS     partition views                        12 s
   FAIL     partition hand-off                     54 s
   PASS     partition scan shift                   18 s
   PASS     partition exceptions                   19 s
   PASS     top flow                               80 s
   FAIL     top sign-off                          952 s  verdict OPEN
   PASS     flat timing                            77 s
   PASS     top hand-off                           73 s
   PASS     top scan shift and bus latency        188 s
   PASS     reset from unknown state                3 s
   PASS     activity and drop counters              8 s
   PASS     partition boundary conditions           1 s
   PASS     exceptions                             20 s
   PASS     bus tracks and buffers                 44 s
   PASS     placed cells by cause                  18 s

Both failed steps stand in ``signoff/pending``, as in ``rel5``. The top's
sign-off step counts as failed because ``make level-signoff`` passes only on
SIGNOFF PASS, and its verdict was OPEN on the mutants alone. The partition's
hand-off step failed on the read-back of its timing views.

Sign-off of each level
----------------------

Both final DEFs equal those of the trial ``area-t2`` (SHA-256 ``bf9d46c3bcff``
for the partition, ``9b95963cf260`` for the top), whose figures were
recorded, and both record checks passed. The lock check was not applicable,
because the clone had no lock beside it to compare with.

.. code-block:: text

   SIGNOFF PASS beam_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: setup_slack_ns=0.56795 hold_slack_ns=0.090751 power_mw=32.946 cell_area_um2=6.8824e+05

   OPEN  mutants      1 of 2 items passed, 939 s
   SIGNOFF OPEN rossano_bf (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults
   figures: setup_slack_ns=0.53785 hold_slack_ns=0.1034 power_mw=171.6 cell_area_um2=6.2853e+05

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, ``rel5``
     - Partition, ``rel7``
     - Top, ``rel5``
     - Top, ``rel7``
   * - Setup, slow (ns)
     - +0.159 (``rst_n`` recovery)
     - +0.568 (half-band filter, ``mic[0]`` to ``pair_sum[15]``)
     - +0.552
     - +0.538 (``reg_addr[7]`` to ``u_register_port.power_direction[5]``)
   * - Hold, worst corner (ns)
     - +0.103 (fast)
     - +0.091 (fast)
     - +0.110 (fast)
     - +0.103 (fast, into the SRAM of ``u_srp``)
   * - Power, typical corner (mW)
     - 33.27
     - 32.95
     - 173.06
     - 171.60, the four partitions included
   * - Static IR drop, worst rail
     - 0.075%
     - 0.075% (VSS)
     - 0.111%
     - 0.096% (VDD)
   * - Cell area (um2)
     - 703,760
     - 688,238
     - 633,055
     - 628,528
   * - Standard cells placed
     - 33,453
     - 32,570
     - 35,646
     - 35,284
   * - Clock insertion and skew (ns)
     - 1.84 and 0.13
     - 1.66 and 0.14
     - 3.56 and 0.19
     - 3.46 and 0.19
   * - Port skew (ns)
     - 0.08
     - 0.07
     - 0.09
     - 0.10
   * - Hold buffers
     - 699 (1.20% of cell area)
     - 525 (1.04%)
     - 923 (1.51%)
     - 753 (1.24%)

The whole design places 4 x 32,570 + 35,284 = 165,564 standard cells, 1.99
times the specification's estimate of 83,000.

Flat timing
-----------

Both levels' final netlists, each corner's sign-off extraction of each level,
every mode, one corner a session:

.. code-block:: text

   corner   mode      setup WNS      TNS  failing   hold WNS      TNS  failing
   slow     func          0.568    0.000        0      0.301    0.000        0
   slow     shift         8.728    0.000        0      0.301    0.000        0
   typ      func          1.660    0.000        0      0.189    0.000        0
   fast     func          2.265    0.000        0      0.091    0.000        0
   fast     shift        12.579    0.000        0      0.091    0.000        0
   PASS insertion slow: 3.551 ns at u_register_port.step_size[5]$_DFFE_PP1P_/CLK (at most 5.1)
   PASS skew slow: 0.318 ns, u_part3/u_store.bank_a_data[9]$_DFF_PN0_/CLK to u_register_port.step_size[5]$_DFFE_PP1P_/CLK (at most 0.6)
   22 passed, 0 failed

Against ``rel5``: setup rose from +0.537 to +0.568 ns, again on the
partition's own path, hold at the fast corner fell from +0.103 to +0.091 ns,
inside the partition, insertion fell from 3.656 to 3.551 ns and skew rose
from 0.232 to 0.318 ns. The reset's path from the top's synchronizer through
the partition pins has 1.686 ns of flat slack at the slow corner
(``u_part0`` and ``u_part3``; 3.10 ns in ``rel5``), within the top's new
share. The per-segment figures are in ``doc/generated/flat_buses.rst``.

The partition's clock insertion is 0.18 ns shorter (1.66 against 1.84 ns),
and the top's hold repair put 20 buffers on the partials of ``u_part1``
(north) and 7 on those of ``u_part2`` (south), against 142 and 133 in
``rel5``. The partial stations' clock lead over the partitions, which set
that count in ``rel5`` (``runs/top-pb2.rst``), was not measured here. Each
partial segment across the vertical channel took two hold buffers on one bit. Flat hold on those
segments is +0.225 and +0.219 ns at the fast corner.

Hand-off read-back
------------------

.. code-block:: text

   rossano_bf:
   slow: view minus netlist port slack, setup -0.010 (scan_out[6]) to +0.002 ns (scan_in[17]), hold -0.005 (scan_out[13]) to +0.003 ns (pdm_data[18])
   handoff_readback: PASS, 0 findings

   beam_partition:
   FAIL timing slow: the view gives 213 ports more setup slack than the netlist, up to 0.0055 ns at broadcast_in[26]
   FAIL timing slow: the view gives 255 ports more hold slack than the netlist, up to 0.0044 ns at partial_pass_out[7]
   FAIL timing typ: the view gives 5 ports more setup slack than the netlist, up to 0.0038 ns at broadcast_pass_in[16]
   FAIL timing typ: the view gives 131 ports more hold slack than the netlist, up to 0.0032 ns at partial_pass_out[103]
   FAIL timing fast: the view gives 4 ports more setup slack than the netlist, up to 0.0037 ns at broadcast_pass_in[51]
   handoff-readback: beam_partition: handoff_readback: FAIL, 5 findings

On this layout the partition's views are further from its netlist than on
``rel5`` (4.4 ps setup and 3.6 ps hold at the slow corner, only there): up to
5.5 ps setup and 4.4 ps hold at the slow corner, and up to 3.8 ps at the
typical and fast corners. Over all ports the views lie within -9 to +5.5 ps
of the netlist. Path reports at the two worst ports on this layout, with the
hand-off SDC and SPEF of the slow corner, on the netlist and on the view,
split the gap as on ``rel5``, with a larger share from the clock pin:

* The view lumps the clock pin's net (0.1641 pF with the SDC's load) into
  the pin, so the ``sg13g2_buf_8`` that drives ``clk`` takes 0.0947 ns in
  place of the 0.0926 ns that it takes into the net's RC: the view's clock is
  2.1 ps later (1.1 ps on ``rel5``). The pin's net runs about 335 um from the
  pin to the root buffer of the tree.
* The rest is table interpolation: 3.4 ps in the setup arc of
  ``broadcast_in[26]`` at 0.88 ns of input transition, and 2.3 ps in the
  clock-to-output arc of ``partial_pass_out[7]`` into 0.205 pF.

A root buffer beside the clock pin would take the first part away, but not
the second, which alone exceeds the bar at ``broadcast_in[26]``; it was not
tried. The integration notes now ask for 10 ps of margin where the partition
is timed by its views. Both selftests caught all of their damaged views, and
both hand-off SDC checks passed.

Release runs
------------

``signoff run --release`` on this build gave SIGNOFF PASS for the partition
and SIGNOFF FAIL for the top, whose only failed check was the mutants, since
the release bars allow no open item:

.. code-block:: text

   SIGNOFF PASS beam_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 1038 s
   SIGNOFF FAIL rossano_bf (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

CI of commit ``8792504`` from a clean clone with an empty ``HOME`` passed 12
of 12 steps in 888 s.
