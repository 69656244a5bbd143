figures: the interface's timing figures in simulation
=====================================================

Why
---

The interface description, the design plan and the integration notes give
cycle figures that the runs of the top testbench do not measure: the closest
PDM strobes, when the table queue sends and a sample start is held behind an
access, the latencies of the register port, the ready bit after reset and the
entry of lobe sets into the output FIFO. Run ``figures`` measured each of them
on the RTL of the top with the queue that may send up to a sample strobe
(commit ``eae0cf1``), and the documents were brought to what it measured.

What ran
--------

.. code-block:: text

   make source LEVEL=rossano_bf BUILD_ROOT=<folder>
   taskset -c 12-14 python3 tests/figures/run.py --source <folder>/rossano_bf/src \
       --build <folder>/figures --cpus 12-14 --threads 3

The patched copy was made from commit ``88f2fc9`` (``eco/rtl.patch``
``69ae6c711411``, ``eco/model.patch`` ``311461f06415``, ``eco/tb.patch``
``c8458a4cde57``, first 12 digits of SHA-256).
``tests/figures/gen_figure_cases.py`` wrote 21 cases at 3 lanes and 19 at 4
and 5 with the reference model, Verilator 5.046 built the top testbench with
``tests/figures/figure_probe.sv`` bound beside it at 3, 4 and 5 lanes, and
``tests/figures/run.py`` compared every figure with the words of the document
that gives it. The run took 67 s of wall time with three threads a build
(about 14 s to build and 8 s to simulate each lane count) and 300 MB.

.. code-block:: text

   lanes 3: 73 passed, 0 failed
   lanes 4: 69 passed, 0 failed
   lanes 5: 69 passed, 0 failed
   211 passed, 0 failed in 67 s

Results
-------

Cycles are counted as in the interface description, from the first cycle with
``rst_n`` high, and strobe figures from the sample strobe at the PDM port.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3 lanes
     - 4 lanes
     - 5 lanes
   * - Steady strobes one cycle below the closest (13, 16, 16 cycles)
     - wrong lobe outputs
     - wrong lobe outputs, third sample held
     - wrong lobe outputs, third sample held
   * - Steady strobes at the closest (14, 17, 17 cycles)
     - none
     - none
     - none
   * - Steady strobes at the store's closest with a read held before every
       start (12, 17, 17 cycles)
     - no third sample held (wrong lobe outputs from the combs)
     - no third sample held, none
     - no third sample held, none
   * - One interval of 4 or 13 cycles after strobe 32 or 64 of a sample, of 1
       to 3 elsewhere
     - wrong lobe outputs
     - wrong lobe outputs
     - wrong lobe outputs
   * - One interval of 14 cycles after strobe 32 or 64
     - none
     - none
     - none
   * - Scan end, cycles after the sample strobe
     - 1,498
     - 2,139
     - 2,190
   * - First microphone of the sample complete, cycles after the strobe
     - 34
     - 34
     - 34
   * - Power map read presented before the clear ends, answered in cycle
       (test mode)
     - 263 (261)
     - 263 (261)
     - 263 (261)
   * - Power map read, fewest and most cycles while frames accumulate
     - 6, 8
     - 6, 10
     - 6, 12
   * - First ``STATUS`` read returning ready, presented in cycle (test mode)
     - 274 (272)
     - 274 (272)
     - 274 (272)
   * - Lobe set entry with none of lobes 0 to 2 adapting, and per adapting
       lobe
     - 553, +113
     - 554, +113
     - 572, +113
   * - Peak pair entry
     - 1,511
     - 2,156
     - 2,202
   * - Table read, request to ``reg_ack``, queue empty and no scan
     - 13
     - 13
     - 13
   * - Table read presented in the cycle of an accepted sample strobe
     - 1,517
     - 2,157
     - 2,205
   * - The same behind a write that holds the start (hold 2 or 3)
     - 1,519
     - 2,159
     - 2,207
   * - First table beat after a sample start's beat
     - 1,504
     - 2,144
     - 2,192
   * - Longest hold of a start, after a read and after a write
     - 11, 3
     - 11, 3
     - 11, 3
   * - Last run bit write that applies, cycles after the strobe plus the hold
     - 1
     - 1
     - 1

At every lane count the run also found these, as the documents give them:

* A read sent to the partitions comes back 11 cycles later, and 8 queued
  entries leave in 8 consecutive cycles after a scan.
* A hold delays the lobe set, the peak pair and the scan end by exactly its
  own cycles.
* A write of 1 to ``STATUS`` bit 1 accepted in the cycle after the sample
  strobe of an overrun leaves the bit set, and one a cycle later clears it.
* The delay error shows in the ``STATUS`` read after a clamped write.
* ``STEER`` reads 0 while a steer write waits in the queue, and the lobe mask
  once the queue has sent it.
* Bits [31:16] of a lobe delay's low half read zero after a write of
  0xABCD0229.
* Target 3 and unlisted addresses answer in the next cycle with zero while
  the queue is full.
* A lobe set that meets 5 held words, one of them leaving in its entry cycle,
  is dropped, and one that meets 4 enters.

Changes to the documents
------------------------

.. list-table::
   :header-rows: 1

   * - Document, section
     - Before
     - After
   * - Interface, PDM input
     - Strobes at least 25 cycles apart (35, 36) for every sample, and a
       shorter interval allowed
     - At least 14 cycles apart (17, 17), closer strobes not allowed, and 25
       (35, 36) for every sample start to be accepted
   * - Plan, Sample schedule
     - An accepted start is broadcast with the strobe's PDM bits
     - The same unless an access is on its way. The closest strobes derived
       from the combs and the sample store, with the scan ends 1,498, 2,139
       and 2,190 and the sample completion at 34 cycles
   * - Plan, Tables and re-steering
     - Accesses sent outside the scans and outside the last strobe interval
       before a sample strobe
     - Sent in every cycle but the cycle after a sample strobe, a held start
       and the scan length and 31 cycles from a start's beat. A start held
       behind an access, 11 cycles at most. Read round trip 13 cycles
   * - Interface, Register port
     - Power map reads take a few cycles. Table reads can take up to one
       sample period
     - Power map read 6 cycles, at most 8 (10, 12), 263 (261) during the
       clear. Table read 1,517 cycles (2,157, 2,205) from an accepted
       strobe's cycle, at most 1,519 (2,159, 2,207) however the strobes run
       or stop
   * - Interface, Lobe output
     - No entry latency
     - Lobe set 553 (554, 572) cycles after the strobe, 113 more for each
       adapting lobe of 0 to 2, peak pair 1,511 (2,156, 2,202)
   * - Integration notes, Reset
     - Ready from cycle 274 on. The 64th strobe at least 1,575 cycles after
       the first
     - A ``STATUS`` read presented in cycle 274 or later (272 in test mode)
       returns ready. 882 cycles at the closest strobes

Two statements did not stand against the send condition in
``steering_control`` and were corrected before this record. That every
table access is answered within a sample period fails at strobes closer than
25 cycles, whose sample period is shorter than 1,519 cycles, so the bound is
given in cycles. A read presented in the cycle of a sample strobe takes 1,517
cycles only when that start is accepted and no write holds it. The case
``behind_write`` was added to the hold case to measure the 2 cycles more.

Check seen to fail
------------------

With ``--damage "peak pair entry"`` at 5 lanes the run added one to the
measured figure and failed:

.. code-block:: text

   lanes 5: peak pair entry damaged to 2203
   lanes 5: peak pair entry = 2203 (MISMATCH, documents give 2202)
   lanes 5: 68 passed, 1 failed
   the damaged figure was caught

With ``--documents`` pointing at a copy of the three documents in which the
integration notes give 273 for the ready bit in test mode, the run failed on
the missing words before it measured anything:

.. code-block:: text

   lanes 3: FAIL first STATUS read with ready: the integration document no longer says "A ``STATUS`` read presented in cycle 274 or later returns ready as 1, and one presented earlier returns 0 (272 in test mode"
   lanes 3: 73 passed, 2 failed

Once, by hand, the hold case was rerun with the model kept from the write of
coefficient word 0 that is sent in the cycle before a sample strobe. The
bench failed from that sample's lobe set on (20 errors, the first at lobe
word 114), so the write takes effect in the held sample's scan, as the
interface gives, and the lobe outputs of the run show it.

Not checked
-----------

* The bound of 1,519 cycles (2,159, 2,207) rests on reading
  ``steering_control`` and ``register_port``: the port serves one request at
  a time, so the queue holds at most one read, and after the idle window of
  at least 85 cycles before an accepted strobe at most one unsent write. The
  run measured the two worst cases that this reading gives, not every
  pattern of traffic.
* The power map bound was measured at every phase of a round while frames
  accumulate, at one strobe interval and a frame of 4 samples.
* Only the run bit was written around a sample strobe. That ``FREEZE_LENGTH``,
  ``STEP_SIZE`` and ``FRAME_LENGTH`` are taken in the same cycle is read
  from ``sidelobe_canceller`` and ``srp_accumulator``.
* That acceptance, overruns and ``SAMPLE_COUNT`` stay at the strobe when a
  start is held is read from the RTL. No case reads ``SAMPLE_COUNT`` around
  a held start.
* Single intervals of 5 to 12 cycles after a decimating strobe were not run.
  The intervals that give every sample start (25, 35, 36 cycles) are the
  runs ``strobe_min`` and ``strobe_below`` of the top testbench, not this run.
* The clear of ``lobe_valid``, ``lobe_data``, ``lobe_tag``, ``reg_ack`` and
  ``reg_rdata`` at the fall of ``rst_n`` without a clock edge is read from
  ``reset_sync`` and the output flops, and was not simulated here.
* The run is on the RTL in Verilator only, in two states. The probe names
  internal signals, so it does not run on a netlist. CI repeats the run
  (step ``figures``), and ``make signoff`` does not.
