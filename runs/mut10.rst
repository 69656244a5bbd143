mut10: the top's mutants with the activity monitor as an extra bench
=====================================================================

Why
---

The top's mutants stood at 25 of 30 caught against a bar of 26. Two of the
survivors change only the design's activity: survivor 15 selects a
partition's direction grid SRAM while no lane reads it, and survivor 23 holds
a lane clock gate open. No port shows either. The design plan (section SRAM
selects and gated clocks) gives the selects of every SRAM and the clock
cycles of every gated clock in one sample period, and the activity monitor
of ``tb/activity_monitor.sv`` counts both against those figures. The
sign-off command fails its main bench if that bench reaches inside the
design, which the monitor does by binding to every clock gate cell and SRAM
macro; its ``[[extra_bench]]`` is not held to that rule, and counts for
coverage and mutants but not at a release.

What changed
------------

* ``tb/activity_monitor.sv``: the report of the counts moved from the
  tracker's final block into ``activity_pkg::report()``, which returns 1 on a
  failure, so that a failed count fails the bench run itself.
* ``tb/rossano_bf_tb.sv``: with ``ROSSANO_ACTIVITY`` defined, the end of a
  run adds that result to the run's errors before BENCH PASS or BENCH FAIL is
  printed. Without the define the bench is as before.
* ``signoff/rossano_bf.toml``: an ``[[extra_bench]]`` of the top bench with
  the monitor and the define, in runs ``workload``, ``strobe_min``,
  ``backpressure``, ``cancel`` and ``srp``. Runs that reset within a sample
  period or load tables are left out, since their periods are not whole.
* ``tb/inside_checks.sh`` builds with the define.

What ran
--------

``signoff run signoff/rossano_bf.toml --only coverage,mutants -j 6`` on the
change above, over commit ``dc1f8bf``, in its own output folder, 523 s for the
mutants.

Results
-------

* Coverage passed, 100.0% of lines and 99.8% of branches by the main bench
  alone. In the coverage build the extra bench's runs end ACTIVITY PASS with
  58 (``workload``), 5 (``strobe_min``), 10 (``backpressure``), 198
  (``cancel``) and 58 (``srp``) whole sample periods checked.
* Mutants passed: 27 of 30 caught (bar 26), one other proved equivalent and
  one set aside; 18 of 20 in control logic (bar 14), three others proved
  equivalent. The command's notes give 83.3% of all mutants (25 of 30) and
  80.0% of the control mutants (16 of 20) caught by the main bench alone,
  which is what binds at a release.
* Survivor 15 of the earlier draws is now caught in run ``strobe_min`` of the
  extra bench: "sample period 2: DIRECTION_GRID counts 1600, expected 128",
  at ``u_part1.u_grid``. Survivor 23 is caught in the same run: "sample
  period 2: LANE_GATE counts 1600, expected 1493", at ``u_part3.g_lane[1]``.
  These two failures are the monitor's own check failing on a bad design.
* Survivors: 1 (``product_valid`` of a lane never reset), 10 (the dropped-set
  counter saturates 8 early) and 14 (``step_delay`` of a decimator never
  reset). In control logic: 91 (``u_srp.sample_tracked`` inverted) and 108
  (``s4_update`` stuck at 0 in the logic of ``last_added``). The last run
  kept for each, ``cancel`` of the extra bench, ends ACTIVITY PASS with 198
  periods; the other runs made on them were not kept.
* The command's note: nothing fails under the pending row of the mutants, so
  that row is removed from ``signoff/pending``.

What is left
------------

At a release the extra bench does not count, and the main bench alone
catches 25 of 30 (``runs/mut9.rst``): the top's release run still fails on
its mutants. Survivor 10 shows at a port only after 65,527 dropped sets, and
the preset that reaches it deposits into the RTL's counter by name, which the
command's mutated design, a single flattened module, does not have; the
preset run stays in ``tb/inside_checks.sh`` on the RTL.
