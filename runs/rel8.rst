rel8: the whole run of the scan enable trial, stopped
=====================================================

Commit ``f166159``, a clean clone with ``build/`` a link to an empty folder,
``make signoff THREADS=8 RUN_ID=rel8``. The commit timed the partition's
scan enable for the test modes in the flow and raised four port loads
(``runs/area-t3.rst``), with both levels' figures recorded from the trial's
second build.

Steps that ended before the run was stopped:

.. code-block:: text

   signoff: partition flow: pass in 43 s
   signoff: partition sign-off: FAIL in 1201 s
   signoff: partition views: pass in 12 s
   signoff: partition hand-off: FAIL in 61 s
   signoff: partition scan shift: pass in 22 s
   signoff: partition exceptions: pass in 21 s
   signoff: top flow: pass in 78 s

The partition's final DEF differs from the trial's second build, whose
figures were recorded, since that build had reused the first build's
synthesis. Its sign-off failed on one check:

.. code-block:: text

   FAIL  electrical   27 of 28 items passed, 99 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: broadcast_in[12]
   figures: ... cell_area_um2=6.6678e+05 ... power_mw=33.781 period_ns=7.2338 setup_slack_ns=0.76756 hold_slack_ns=0.093348 ...
   SIGNOFF FAIL beam_partition (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults

The partition's hand-off step failed on the read-back of its views, as in
``rel7``; its figures were not read further. The run was stopped during the
top's sign-off, since a failed partition decides it, and ``f166159`` was
taken out again. No figure of this run stands in the documents.
