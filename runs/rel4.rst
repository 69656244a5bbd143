rel4: the release commit run whole again
========================================

Commit ``a692824``, the commit of release 1.0, a clean worktree with
``build/`` a link to an empty folder, ``make signoff THREADS=8 RUN_ID=rel4``.
It ran 3,057 s and gave the same 15 of 17 steps as ``rel3``, with the hand-off
read-back's verdict now last in its step.

.. code-block:: text

   Whole-design sign-off rel4 of commit a692824, 3057 s at 8 threads

   PASS     partition sign-off                   1379 s
   FAIL     partition hand-off                     60 s
   FAIL     top sign-off                          987 s  verdict OPEN
   PASS     flat timing                            65 s
   FAIL     top hand-off                           63 s
   ...      the other 12 steps passed, as in rel3

Both final DEFs equal those of ``rel3`` (``scripts/same_layout.py``), and
every figure in both levels' sign-off reports is the same (88 figures in the
partition's, 89 in the top's). The flat figures are the same: setup +0.537 ns,
hold +0.096 ns, insertion 3.611 ns, skew 0.309 ns. Both hand-off folders hold
their manifests, and every file in them equals rel3's but the SPEFs, whose
``*DATE`` line alone differs. Both hand-off steps fail on the read-back's
verdict alone, with the findings of ``rel3``, after their selftests caught
11 of 11 damaged inputs at each level.

``signoff run --release`` on this build gave SIGNOFF PASS for the partition
and SIGNOFF FAIL for the top, on the mutants alone.
