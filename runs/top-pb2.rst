top-pb2: the partial stations' clock lead, traced and tried
===========================================================

Why
---

The top's hold repair put no buffer on the partials of the east partitions in
``so-r2``, 89 (north) and 66 (south) in ``rel3``, and 142 and 133 in
``rel5``, with no change to the partials' logic or their stations between
``rel3`` and ``rel5``.

Cause
-----

Flat path reports of the worst partial hold path of each east partition on
rel5's layout, at the fast corner in the functional mode, give the clock
arrivals of both ends:

.. code-block:: text

   u_part1/u_output.partial_out[74] to u_partial_align1.data_out[74], fast
   launch clock  1.448 ns   capture clock  1.613 ns   slack +0.204 ns
   the same path, slow
   launch clock  3.352 ns   capture clock  3.646 ns   slack +0.739 ns

Both arrivals carry the 5% derates, early at launch and late at capture, so
the stations' clock comes 0.17 to 0.29 ns after the partitions' launch
registers in the hold check even though the balance aims to have it lead by
``STATION_CLOCK_LEAD`` (0.15 ns). The clock tree script balances each branch
at the slow corner without derates, in whole ``sg13g2_buf_4`` steps of
0.150 ns, towards the latest branch, and rounds each branch's count to the
nearest step. The stations' lead that results depends on how each branch
rounds. Read from the clock tree step's log:

.. list-table::
   :header-rows: 1

   * - Run
     - Latest branch (ns)
     - East partitions after balance (ns)
     - Stations after balance (ns)
     - Stations' lead (ns)
     - Partial hold buffers, north and south
   * - ``rel3``
     - strip registers, 3.567
     - 3.335 + 2 steps = 3.635
     - 3.219 + 1 step = 3.369
     - 0.266
     - 89 and 66
   * - ``rel5``
     - canceller datapath clock gate, 3.636
     - 3.335 + 2 steps = 3.635
     - 3.358 + 1 step = 3.508
     - 0.127
     - 142 and 133

In ``rel5`` the stations' mean arrival before balance was 0.14 ns later than
in ``rel3``, and the rounding then left them only 0.127 ns ahead of the
partitions. A larger lead goes with fewer partial hold buffers, but the lead
alone does not set the count: ``rel3`` took 89 and 66 at 0.266 ns, and the
trial below 5 and 6 at 0.276 ns.

Trial
-----

A worktree of ``cd5a01a``, on rel5's partition and the top rebuilt from its
clock tree step, with the stations' count rounded down from the partitions'
delayed arrival, so that their lead is at least 0.15 ns. It gave a lead of
0.276 ns. The partial hold buffers fell to 5 and 6, but the top's hold
buffers rose from 923 (1.51% of cell area) to 1,304 (1.94%): the hold repair
put 343 buffers on the paths from the gated registers into the combiner (57
in ``rel5``) and 100 on the PDM inputs (17), and fewer elsewhere. The flow's
own figures were setup +0.109 ns and hold +0.051 ns against +0.004 and +0.080
in ``rel5``. The rise outside the partials was not traced further.

Decision
--------

The change was not kept. A larger lead moves the hold repair from the
partials to the strip's own paths and costs more buffers over all, and every
count stays far under the specification's 10%. The partial hold buffers are
left as the nearest rounding places them, and the records give the count of
each run.
