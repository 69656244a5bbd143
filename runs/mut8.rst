mut8: the top's mutant analyses under longer processor limits
==============================================================

Why
---

The top's mutants stay at 25 of 30 caught against a bar of 26
(``signoff/pending``). The sign-off command's help says that ``patience``
multiplies every tool's time-out. Its mutant proofs, and the analyses that
set aside a survivor that changes only a RAM's idle pins or a clock gate's
test pin, ran under the same processor limits at ``patience = 2`` (the
committed setting) and at ``patience = 8`` (``runs/top-pb1.rst``): 20 s for
each proof and 58 s for each set-aside analysis, as their command lines in
``mutants/proofs/*.log.cmd`` give them. This run asks whether those limits
decide any survivor.

What ran
--------

``signoff run signoff/rossano_bf.toml --only mutants -j 8`` of commit
``4326cd7``, in its own output folder, twice (``mut7`` and ``mut8``). Both
gave the verdict of ``rel5``: 25 of 30 caught, one mutant proved equivalent,
one set aside, the same five survivors (1, 10, 14, 15 and 23), and 17 of 20
in control logic. The command deletes each analysis's input once the analysis
ends, so during ``mut8`` a watch loop copied the input of every analysis
process at its start (111 of them). The command runs from two to five
analyses for each survivor, each under 58 s. Each copied analysis of the
five survivors was then run again from the command's own line with
``prlimit --cpu=1800`` in place of ``--cpu=58``, one processor each.

Results
-------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Analyses
     - Under 1,800 s of processor time
   * - 1 (``product_valid`` never reset)
     - 2
     - the first ends "Property proved" after 94 s; the second was still
       undecided at 1,800 s
   * - 10 (drop counter saturates 8 early)
     - 3
     - all three undecided at 1,800 s
   * - 14 (``step_delay`` never reset)
     - 5
     - three find a difference within 31 s; two undecided at 1,800 s
   * - 15 (direction grid selected while idle)
     - 4
     - two find a difference at once; two undecided at 1,800 s
   * - 23 (lane clock gate held open)
     - 2
     - both undecided at 1,800 s

The first analysis of survivor 1 needs 94 s, between the 58 s that the
command gives it and the 116 s that ``patience = 2`` would give it if the
patience reached this limit. What the command concludes from a finished
analysis was not run, since only the command itself can run it. The
equivalence proofs ended undecided whatever the processor limit, on their
own 60 s limit for each frame.

The lines that decide, from the logs of the runs with the longer limit:

.. code-block:: text

   spread1 (first analysis):   Property proved.  Time =    94.05 sec
   spread14 (third analysis):  Output 1 of miter "spread" was asserted in frame 83.  Time =     0.91 sec
   spread15 (first analysis):  Output 1 of miter "spread" was asserted in frame 1.  Time =     0.03 sec
   proof1:                     Reached timeout (60 seconds) in frame 7.
                               Networks are UNDECIDED.   Time =   474.03 sec

Decision
--------

The pending row of the top's mutants now begins with ``tool:``: the command
holds its analyses to limits that its ``patience`` setting does not reach,
against its own help, and one survivor's analysis finishes within the time
that the setting would give. The row keeps the survivors' causes and the
four attempts. The checks inside the design (``make inside-checks``) stand
in for survivors 10, 15 and 23, which they catch on the RTL. Survivors 1 and
14 reach no output, and no project check stands in for them. Nothing in the
design, the benches or the draw was changed.
