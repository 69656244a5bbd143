mut9: the top's mutants with the main bench alone, run again
============================================================

Why
---

``signoff/pending`` held the top's mutants as a fault of the sign-off
command (``runs/mut8.rst``). The row was tried again on a new machine with
the same command, signoff 1.6d.

What ran
--------

``signoff run signoff/rossano_bf.toml --only mutants -j 6`` of commit
``dc1f8bf``, whose configuration has no extra bench, in its own output
folder, 606 s. This is what the mutant check counts at a release, where an
extra bench does not count; the command refuses ``--release`` with
``--only``, so the release bar was read from this run; the release run of
``rel10`` later gave the same count (``runs/rel10.rst``).

Results
-------

* 25 of 30 caught (bar 26), one other proved equivalent and one set aside;
  17 of 20 in control logic (bar 14). The survivors are those of ``mut8``:
  1 (``product_valid`` never reset), 10 (the dropped-set counter saturates 8
  early), 14 (``step_delay`` never reset), 15 (``u_part1.u_grid.access``
  stuck at 1, the direction grid selected while idle) and 23 (a lane clock
  gate's test enable stuck at 1). In control logic: 91, 92
  (``u_part2.u_coefficients.port_enable`` stuck at 1) and 108.
* The command notes 26 mutants of the draw and 90 of the control draw set
  aside by rule, without proof, and redrawn.
* The same draw and verdicts as ``mut8``: the row's fault stands, and the
  command decides no more survivors than before.

``runs/mut10.rst`` adds the activity monitor as an extra bench, which
catches 15 and 23, and 92 in control logic.
