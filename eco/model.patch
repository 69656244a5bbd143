--- a/model/rossano_pkg.py
+++ b/model/rossano_pkg.py
@@ -37,7 +37,7 @@
 FREEZE_LENGTH_MIN = 32
 FREEZE_LENGTH_RESET = 32
 STEP_SIZE_RESET = 32
-VERSION = 1
+VERSION = 2
 
 
 class Package:
--- a/model/top.py
+++ b/model/top.py
@@ -32,6 +32,10 @@
 TABLE_BASE = 0x4000
 TABLE_END = 0x8000
 
+CONTROL_RUN = 1 << 0
+MUTE_SHIFT = 4
+CONTROL_BITS = CONTROL_RUN | (((1 << pkg.LOBES) - 1) << MUTE_SHIFT)
+
 STATUS_READY = 1 << 0
 STATUS_OVERRUN = 1 << 1
 STATUS_DELAY_ERROR = 1 << 2
@@ -77,6 +81,11 @@
     return partition, target, word, offset & 1
 
 
+def mute_lobes(values, mask):
+    """Return a lobe set's samples with the muted lobes zeroed."""
+    return [0 if mask >> lobe & 1 else value for lobe, value in enumerate(values)]
+
+
 def frame_samples(register, lanes):
     """Return the frame length that a register value gives."""
     length = min(max(register & 0x7FF, 1), pkg.FRAME_LENGTH_MAX)
@@ -193,6 +202,7 @@
 
         # registers
         self.control = 0
+        self.mute_writes = []
         self.frame_length = pkg.FRAME_LENGTH_RESET
         self.freeze_length = pkg.FREEZE_LENGTH_RESET
         self.step_size = pkg.STEP_SIZE_RESET
@@ -211,7 +221,7 @@
         self.strobes = 0
         self.last_accepted = None
 
-        # last accepted sample
+        # last accepted sample, its lobe set before the mute
         self.last_partials = None
         self.last_lobe_set = None
 
@@ -251,7 +261,7 @@
 
         # cancel sidelobes of each lobe
         self.canceller.restart_freeze(mask, self.freeze_length)
-        run = self.control & 1
+        run = self.control & CONTROL_RUN
         outputs = []
         for lobe in range(pkg.LOBES):
             partials = [beams[p][lobe] for p in range(pkg.PARTITIONS)]
@@ -260,6 +270,11 @@
         self.canceller.count_down()
         self.last_lobe_set = [data for _, data in outputs]
 
+        # The mute changes only the words that leave, never the filters. Here
+        # the set takes the mask held now, and mute_at gives that of a later
+        # entry cycle.
+        outputs = list(enumerate(mute_lobes(self.last_lobe_set, self.mute_mask())))
+
         # accumulate the direction power
         directions = [sum(beams[p][pkg.LOBES + q] for p in range(pkg.PARTITIONS))
                       for q in range(self.sizes.grid_beams)]
@@ -327,7 +342,9 @@
             data = self._clamp_table_data(target, half, data)
             self._enqueue(TableWrite(partition, target, word, half, data))
         elif address == CONTROL:
-            self.control = data & 1
+            self.control = data & CONTROL_BITS
+            accepted = -1 if self.cycle is None else self.cycle
+            self.mute_writes.append((accepted, self.mute_mask()))
         elif address == STATUS:
             if data & STATUS_OVERRUN:
                 self.overrun = False
@@ -383,6 +400,22 @@
         }
         return registers.get(address, 0)
 
+    def mute_mask(self):
+        """Return the mute mask that CONTROL holds now."""
+        return self.control >> MUTE_SHIFT
+
+    def mute_at(self, cycle):
+        """Return the mute mask of a lobe set that enters the FIFO in a cycle.
+
+        A CONTROL write changes the mask at the end of the cycle in which it is
+        accepted, so a set that enters in that same cycle keeps the old mask.
+        """
+        mask = 0
+        for accepted, value in sorted(self.mute_writes, key=lambda write: write[0]):
+            if accepted < cycle:
+                mask = value
+        return mask
+
     def status(self):
         ready = self.cycle is not None and self.cycle >= READY_CYCLE
         return ((STATUS_READY if ready else 0)
--- a/model/README.rst
+++ b/model/README.rst
@@ -76,15 +76,24 @@
 that the queued accesses ahead of it leave. ``last_partials[p]`` holds the
 partial words of partition p from the last accepted sample start.
 
+``CONTROL`` holds ``run`` and the lobe mute mask. The lobe set that
+``strobe`` returns takes the mask held at the call, and ``last_lobe_set``
+keeps the set before the mute, since the mute changes only the words that
+leave and never the canceller. A bench that knows when a set enters the
+output FIFO calls ``mute_at(cycle)`` for the mask of that entry cycle, which
+counts every ``CONTROL`` write accepted in an earlier cycle, and
+``mute_lobes(values, mask)`` to zero the muted lobes.
+
 What it leaves out
 ------------------
 
-The model has no pipeline, queue timing or output FIFO. Call
-``reg_write`` at the point where the RTL's access leaves the table queue, or
-issue table accesses well inside the idle window so that both take effect
-before the same scan. ``DROP_COUNT`` counts only what a testbench reports
-through ``note_drops``, since drops depend on ``lobe_ready`` timing. The
-register acknowledge timing, the SRAM clears and reset in mid-traffic are not
-modelled; after a reset you create a new model. If more than one sample
-completes during one scan, which needs strobes closer than about 33 cycles,
-the model still stores every sample.
+The model has no pipeline, queue timing or output FIFO, so the entry cycle
+that ``mute_at`` takes comes from the caller. Call ``reg_write`` at the
+point where the RTL's access leaves the table queue, or issue table accesses
+well inside the idle window so that both take effect before the same scan.
+``DROP_COUNT`` counts only what a testbench reports through ``note_drops``,
+since drops depend on ``lobe_ready`` timing. The register acknowledge
+timing, the SRAM clears and reset in mid-traffic are not modelled; after a
+reset you create a new model. If more than one sample completes during one
+scan, which needs strobes closer than about 33 cycles, the model still
+stores every sample.
--- a/tests/gen_top_cases.py
+++ b/tests/gen_top_cases.py
@@ -2,6 +2,7 @@
 """Top testbench case generator."""
 
 import argparse
+import copy
 import math
 import pathlib
 import sys
@@ -25,9 +26,16 @@
 OP_MASK = 2
 OP_WAIT = 3
 OP_DEADLINE = 4
+OP_ANCHOR = 5
+OP_AFTER_ENTRY = 6
+OP_ENTRY_CHECK = 7
+OP_ACK_LIMIT = 8
+OP_AT = 9
+OP_ENTRY_DELAY = 10
 OP_END = 15
 FLAG_PLAIN = 1
 FLAG_CUT = 2
+FLAG_BASE = 4
 
 # lobe word flags
 WORD_OPTIONAL = 1 << 28
@@ -74,6 +82,13 @@
 GROUP_SPLIT = 1200
 OUTPUT_SPAN = 3000
 
+# A lobe set that enters an empty FIFO is seen at the ports, since lobe_valid
+# rises in the next cycle with tag 0. Writes that must meet a set's entry are
+# placed from the entry that the bench sees of an earlier set, so the planned
+# entry above only orders them. Other CONTROL writes keep out of the first
+# GROUP_SPLIT cycles after a sample strobe, where the entry may fall.
+ENTRY_UNKNOWN = GROUP_SPLIT
+
 # An access in the first cycles after reset waits for the reset synchronizer,
 # so the one-cycle answer of plain registers is checked only after these.
 SYNCHRONIZER_CYCLES = 8
@@ -81,6 +96,14 @@
 NOMINAL_INTERVAL = 45
 SAMPLE_PERIOD = NOMINAL_INTERVAL * pkg.STROBES_PER_SAMPLE
 
+# A table read sent by an empty queue outside a scan is acknowledged this many
+# cycles after its request, and its word returns 11 cycles after it was sent.
+TABLE_READ_CYCLES = 13
+READ_RETURN_CYCLES = 11
+
+# A table write is on its way to the partitions for this many beats.
+WRITE_BEATS = 4
+
 
 def plain_register(address):
     return address < top.TABLE_BASE and address != top.STEER and not (
@@ -116,6 +139,9 @@
         self.fifo_window = None
         self.drops = [0, 0]
         self.samples = []
+        self.lobe_sets = []
+        self.set_masks = {}
+        self.control_writes = []
         self.op(OP_WAIT, data=0)
 
     # stimulus
@@ -172,9 +198,41 @@
                         self.model.note_drops(lobe_sets=int(lobe_set), peak_pairs=int(not lobe_set))
                         self.drops[0 if lobe_set else 1] += 1
                         continue
+            if len(group) == pkg.LOBES and group[0][0] == 0:
+                self.lobe_sets.append((cycle, time - self.origin, len(self.words), self.model.last_lobe_set))
             for tag, data in group:
                 self.words.append([cycle, (tag << 24) | data])
 
+    def check_masks(self, planned):
+        """Check the mask that each planned set took, and that its muted lobes had output to hide."""
+        self.advance(NO_CYCLE)
+        self.resolve_mute()
+        for strobe, mask in planned.items():
+            taken, values = self.set_masks[strobe]
+            if taken != mask:
+                raise ValueError(f"{self.name}: set of the strobe at {strobe} takes mask 0b{taken:04b}, "
+                                 f"planned 0b{mask:04b}")
+            if any(mask >> lobe & 1 and value == 0 for lobe, value in enumerate(values)):
+                raise ValueError(f"{self.name}: set of the strobe at {strobe} mutes a lobe that is zero")
+        print(f"{self.name}: {len(planned)} planned masks, {len(self.set_masks)} lobe sets in all")
+
+    def resolve_mute(self):
+        """Mute each recorded lobe set by the mask of its entry cycle."""
+        for strobe, entry, first, values in self.lobe_sets:
+            mask = self.model.mute_at(entry)
+            self.set_masks[strobe] = (mask, values)
+            for lobe, data in enumerate(top.mute_lobes(values, mask)):
+                self.words[first + lobe][1] = (self.words[first + lobe][1] & ~0xFFFFFF) | data
+        for cycle, anchored in self.control_writes:
+            if anchored:
+                continue
+            for strobe in self.samples:
+                if strobe <= cycle < strobe + ENTRY_UNKNOWN:
+                    raise ValueError(f"{self.name}: CONTROL write at {cycle} may meet the entry of the "
+                                     f"lobe set of the sample strobe at {strobe}")
+        self.lobe_sets = []
+        self.control_writes = []
+
     # register traffic
 
     def op(self, code, address=0, data=0, flags=0):
@@ -222,12 +280,92 @@
         self.advance(self.free)
         self.op(OP_WRITE, address, data, self.flags(address, cut))
         self.model.reg_write(address, data, cycle=self.free - self.origin)
+        if address == top.CONTROL:
+            self.control_writes.append((self.free, False))
         self.reserve(address, True)
 
+    def write_after_entry(self, strobe, delta, address, data, entry_offset=None):
+        """Present a plain register write delta cycles after the entry of a lobe set.
+
+        strobe is the sample strobe of the set, which must enter an empty
+        FIFO. With entry_offset the bench also checks that the next set to
+        enter an empty FIFO does so entry_offset cycles after the write was
+        accepted.
+        """
+        if not plain_register(address):
+            raise ValueError(f"{self.name}: write_after_entry needs a plain register")
+        self.op(OP_ANCHOR, data=strobe)
+        self.op(OP_AFTER_ENTRY, data=delta)
+        planned = strobe + LOBE_SET_ARRIVAL + delta
+        self.advance(planned)
+        self.op(OP_WRITE, address, data, FLAG_PLAIN)
+        self.model.reg_write(address, data, cycle=planned - self.origin)
+        if address == top.CONTROL:
+            self.control_writes.append((planned, True))
+        if entry_offset is not None:
+            self.op(OP_ENTRY_CHECK, data=entry_offset)
+        self.free = max(self.free, strobe + ENTRY_UNKNOWN + delta + PLAIN_COST)
+
     def writes(self, pairs, cut=False):
         for address, data in pairs:
             self.write(address, data, cut=cut)
 
+    def ack_limit(self, cycles):
+        """Make the bench fail unless the next access is acknowledged within cycles of its request."""
+        self.op(OP_ACK_LIMIT, data=cycles)
+
+    def send_at(self, at, address, data=None, done=None):
+        """Present a queued access in exactly one cycle, so that it leaves an empty queue in the next.
+
+        A write takes data, and a read returns the value that the model
+        predicts. done is the planned acknowledge, by default that of an
+        access that meets no scan.
+        """
+        if not queued_register(address):
+            raise ValueError(f"{self.name}: send_at needs a queued register")
+        if self.free > at:
+            raise ValueError(f"{self.name}: traffic planned to {self.free}, after the access at {at}")
+        self.op(OP_AT, data=at)
+        self.advance(at + 1)
+        if data is None:
+            value = self.model.reg_read(address, cycle=at + 1 - self.origin)
+            self.op(OP_READ, address, value)
+            planned = at + TABLE_READ_CYCLES
+        else:
+            self.model.reg_write(address, data, cycle=at + 1 - self.origin)
+            value = data
+            self.op(OP_WRITE, address, data)
+            planned = at + 1
+        self.queued_since_reset += 1
+        self.free = max(planned if done is None else done, at) + 1
+        return value
+
+    def entry_base(self, strobe):
+        """Make the bench take the entry of a sample's lobe set, with no start held, as the base of later checks."""
+        self.op(OP_ENTRY_DELAY, data=strobe, flags=FLAG_BASE)
+
+    def entry_hold(self, strobe, hold):
+        """Make the bench check that the lobe set of a sample strobe enters the FIFO hold cycles after the base."""
+        self.op(OP_ENTRY_DELAY, address=hold, data=strobe)
+
+    def moves_lobe_set(self, strobe, address, data):
+        """Return whether a table write changes the lobe set of a sample strobe, taken before it or after."""
+        self.advance(strobe)
+        pending = [entry for entry in self.strobes[self.fed:] if entry[0] <= strobe]
+        if not pending or pending[-1][0] != strobe:
+            raise ValueError(f"{self.name}: no strobe at {strobe} ahead of the model")
+        sets = []
+        for before in (True, False):
+            model = copy.deepcopy(self.model)
+            if before:
+                model.reg_write(address, data)
+            for cycle, bits in pending:
+                outputs = model.strobe(bits, cycle - self.origin)
+            if not outputs:
+                raise ValueError(f"{self.name}: the sample strobe at {strobe} gives no lobe set")
+            sets.append(outputs[:pkg.LOBES])
+        return sets[0] != sets[1]
+
     def read(self, address, at=None, mask=0xFFFFFFFF, cut=False, expect=None):
         """Read a register and compare it with the model, or with a given value."""
         if at is not None:
@@ -257,6 +395,7 @@
         if stopped and self.free >= cycle:
             raise ValueError(f"{self.name}: register traffic still planned at the stopped reset at {cycle}")
         self.advance(cycle)
+        self.resolve_mute()
         for start, _ in self.strobes[self.fed:]:
             if start < cycle + length + 16:
                 raise ValueError(f"{self.name}: strobe at {start} too close to the reset at {cycle}")
@@ -277,6 +416,7 @@
     def finish(self, end, directory):
         """Feed the remaining strobes and write the case files."""
         self.advance(NO_CYCLE)
+        self.resolve_mute()
         self.op(OP_END)
         if self.free > end:
             raise ValueError(f"{self.name}: traffic planned to {self.free}, after the end {end}")
@@ -987,6 +1127,337 @@
     return case, end
 
 
+def mute_bring_up(case, mask):
+    """Load the coefficients and three short lobe delays, and adapt with a mute mask.
+
+    Lobes 0, 2 and 3 are steered and frozen for the whole run, while lobe 1
+    keeps zero delays and adapts from its first sample.
+    """
+    coefficients = []
+    for p in range(pkg.PARTITIONS):
+        coefficients += standard.table_writes(p, pkg.TARGET_COEFFICIENT, standard.coefficient_table())
+    case.writes(coefficients + scaled_lobe_loads({0: 12, 2: 90, 3: 50}, 1 / 16))
+    case.write(top.STEP_SIZE, 96)
+    case.write(top.STEER, 0b1101)
+    case.write(top.CONTROL, control_word(mask))
+
+
+def control_word(mask, fill=0, run=True):
+    """Return a CONTROL write of run and a mute mask, with other bits from fill."""
+    return (fill & ~top.CONTROL_BITS & 0xFFFFFFFF) | (mask << top.MUTE_SHIFT) | int(run)
+
+
+def mute_words(samples, seed):
+    """Return PDM words of a tone and noise for a mute run."""
+    return standard.pdm_plane_wave(50, samples, frequency=1000.0, amplitude=0.3, noise=0.05, seed=seed)
+
+
+# The first lobe sets after reset hold little but the decimators' start, so
+# masks are planned from this set on, where every lobe has output to hide.
+MUTE_FIRST_SET = 5
+
+
+def mute_each(lanes):
+    """Each lobe muted alone and all four, CONTROL read-back and the version in ID."""
+    case = Case("mute_each", lanes)
+    interval = case.sizes.strobe_min_cycles
+    rng = np.random.default_rng(31)
+
+    case.read(top.ID, expect=0x52420200 | lanes)
+    case.read(top.CONTROL, expect=0)
+    mute_bring_up(case, 0)
+    case.read(top.CONTROL, expect=0x01)
+    case.write(top.FRAME_LENGTH, 4)
+    masks = [0b0001, 0b0010, 0b0100, 0b1000, 0b1111, 0b0000, 0b1010, 0b0101, 0b0010, 0b0000]
+    sample_cycles = start_samples(case, mute_words(MUTE_FIRST_SET + len(masks) + 1, 32), interval)
+
+    # Set k takes the mask written half a period after set k - 1 entered.
+    # Lobe 1 adapts under its mute and returns with its current output.
+    planned = {}
+    for index, mask in enumerate(masks, start=MUTE_FIRST_SET):
+        strobe = sample_cycles[index - 1]
+        half_period = (sample_cycles[index] - strobe) // 2
+        fill = int(rng.integers(0, 1 << 32))
+        case.write_after_entry(strobe, half_period, top.CONTROL, control_word(mask, fill))
+        case.read(top.CONTROL, expect=control_word(mask))
+        planned[sample_cycles[index]] = mask
+
+    # field widths of CONTROL once the last set is out, run cleared too
+    case.wait(sample_cycles[-1] + 2400)
+    for data in (0xFFFFFFFF, 0xFFFFFFF0, 0x0000000E, 0x00000F5F):
+        case.write(top.CONTROL, data)
+        case.read(top.CONTROL, expect=data & top.CONTROL_BITS)
+    case.read(top.ID, expect=0x52420200 | lanes)
+    read_status_block(case, case.free)
+    end = end_after(case, sample_cycles[-1])
+    case.check_masks(planned)
+    return case, end
+
+
+def mute_entry(lanes):
+    """CONTROL writes accepted one cycle before, in and one cycle after the entry cycle of a lobe set."""
+    case = Case("mute_entry", lanes)
+    interval = case.sizes.strobe_min_cycles
+    mute_bring_up(case, 0b0000)
+
+    # Each write is placed from the entry of the set before, so that it is
+    # accepted offset cycles from the entry of set target. A write in the
+    # entry cycle or later leaves the set the old mask.
+    steps = [(0, 0b0110), (-1, 0b1001), (0, 0b0000), (-1, 0b1111), (1, 0b0011), (-1, 0b0000),
+             (0, 0b1100), (-1, 0b0001), (1, 0b0000)]
+    sample_cycles = start_samples(case, mute_words(MUTE_FIRST_SET + len(steps) + 1, 33), interval)
+    mask = 0
+    planned = {}
+    for target, (offset, new_mask) in enumerate(steps, start=MUTE_FIRST_SET):
+        reference = sample_cycles[target - 1]
+        delta = sample_cycles[target] - reference + offset
+        case.write_after_entry(reference, delta, top.CONTROL, control_word(new_mask, 0x5A5A5A0E),
+                               entry_offset=-offset)
+        case.read(top.CONTROL, expect=control_word(new_mask))
+        planned[sample_cycles[target]] = new_mask if offset < 0 else mask
+        mask = new_mask
+    read_status_block(case, sample_cycles[-1] + 2400)
+    end = end_after(case, sample_cycles[-1])
+    case.check_masks(planned)
+    return case, end
+
+
+def mute_queue(lanes):
+    """Mask changes while lobe sets wait in the FIFO with lobe_ready low, and a set dropped under the mute."""
+    case = Case("mute_queue", lanes)
+    interval = case.sizes.strobe_min_cycles
+    samples = MUTE_FIRST_SET + 9
+    case.ready_mode = READY_WINDOWS
+    mute_bring_up(case, 0b0011)
+    case.write(top.FRAME_LENGTH, 1024)
+
+    # lobe_ready low from just after sample strobe k to just after strobe
+    # k + 3, so that set k enters an empty FIFO, set k + 1 fills it and set
+    # k + 2 is dropped
+    k = MUTE_FIRST_SET
+    first_sample = case.free + 200 + interval
+    first = first_sample - (pkg.STROBES_PER_SAMPLE - 1) * interval
+    spacing = pkg.STROBES_PER_SAMPLE * interval
+    at = [first_sample + spacing * n for n in range(samples)]
+    case.windows = [(at[k] + 1, at[k + 3] + 1)]
+    sample_cycles = case.add_strobes(first, interval, mute_words(samples, 34))
+    case.deadline(sample_cycles[0] - interval - 40)
+    if sample_cycles != at:
+        raise ValueError("mute_queue: sample strobes not where the window assumes")
+
+    # new masks while set k, then sets k and k + 1, wait at the output
+    case.write_after_entry(at[k], spacing // 2, top.CONTROL, control_word(0b1100))
+    case.read(top.CONTROL, expect=control_word(0b1100))
+    case.write_after_entry(at[k], spacing * 3 // 2, top.CONTROL, control_word(0b0101, 0xFFFFFF00))
+    case.read(top.CONTROL, expect=control_word(0b0101))
+    case.read(top.DROP_COUNT, at=at[k + 3] - 100, expect=1)
+
+    # unmute once the FIFO has drained
+    case.write_after_entry(at[k + 4], spacing // 2, top.CONTROL, control_word(0))
+    read_status_block(case, sample_cycles[-1] + 2400)
+    end = end_after(case, sample_cycles[-1])
+    if case.drops != [1, 0]:
+        raise ValueError(f"mute_queue: planned drops {case.drops}")
+    case.check_masks({at[k - 1]: 0b0011, at[k]: 0b0011, at[k + 1]: 0b1100, at[k + 3]: 0b0101,
+                      at[k + 4]: 0b0101, at[k + 5]: 0})
+    return case, end
+
+
+def mute_reset(lanes):
+    """Resets while lobes are muted, with a register access in the first cycle after each."""
+    case = Case("mute_reset", lanes)
+    interval = case.sizes.strobe_min_cycles
+    spacing = pkg.STROBES_PER_SAMPLE * interval
+
+    # Muted sets, the last one waiting at the output with lobe_ready low
+    # when the reset comes in the next scan.
+    k = MUTE_FIRST_SET
+    mute_bring_up(case, 0b1011)
+    sample_cycles = start_samples(case, mute_words(k + 3, 35), interval)
+    planned = {sample_cycles[k]: 0b1011, sample_cycles[k + 1]: 0b1011}
+    first_reset = sample_cycles[k + 2] + 300
+    case.ready_mode = READY_WINDOWS
+    case.windows = [(sample_cycles[k + 1] + 1, first_reset + 2)]
+    case.strobes = [s for s in case.strobes if s[0] < first_reset - 10]
+    case.reset(first_reset)
+
+    # CONTROL read in the first cycle after the reset, then unmuted sets
+    case.read(top.CONTROL, expect=0)
+    case.read(top.ID, expect=0x52420200 | lanes)
+    mute_bring_up(case, 0)
+    sample_cycles = start_samples(case, mute_words(k + 3, 36), interval)
+    planned.update({cycle: 0 for cycle in sample_cycles[k - 1:k + 1]})
+    case.write_after_entry(sample_cycles[k], spacing // 2, top.CONTROL, control_word(0b0110))
+    case.read(top.CONTROL, expect=control_word(0b0110))
+    planned.update({cycle: 0b0110 for cycle in sample_cycles[k + 1:k + 3]})
+
+    # reset in mid-scan, with a read presented two cycles before it ends
+    second_reset = sample_cycles[k + 2] + 1000
+    case.strobes = [s for s in case.strobes if s[0] < second_reset - 10]
+    case.reset(second_reset, early=2)
+    case.read(top.CONTROL, expect=0)
+    mute_bring_up(case, 0)
+    sample_cycles = start_samples(case, mute_words(k + 1, 37), interval)
+    planned.update({cycle: 0 for cycle in sample_cycles[k - 1:]})
+    read_status_block(case, sample_cycles[-1] + 2400)
+    end = end_after(case, sample_cycles[-1])
+    case.check_masks(planned)
+    return case, end
+
+
+def held_cycles(write_offset=None, read_offset=None):
+    """Return the hold of a sample start behind accesses sent at these offsets from its strobe.
+
+    The start normally goes out in the cycle after the strobe, in which the
+    queue sends nothing. A write holds it while on its way, a read until its
+    word has returned.
+    """
+    start = 1
+    if write_offset is not None and write_offset <= 0:
+        start = max(start, write_offset + WRITE_BEATS)
+    if read_offset is not None and read_offset <= 0:
+        start = max(start, read_offset + READ_RETURN_CYCLES + 1)
+    return start - 1
+
+
+def phase_zero_half(rng, word, half):
+    """Return a random half of a phase 0 coefficient word, tap 3 kept near unity."""
+    taps = [int(rng.integers(-2048, 2048)) for _ in range(2)]
+    if word == 0 and half == 1:
+        taps[1] += standard.COEFFICIENT_ONE
+    return standard.pack_fields(taps) & 0xFFFFFFFF
+
+
+def whole_sample_lobe_loads(directions):
+    """Return shadow delay writes of lobes steered with whole-sample delays, which use phase 0."""
+    writes = []
+    for lobe, direction in directions.items():
+        delays = [round(field / pkg.PHASES) << 5 for field in standard.direction_delays(direction)]
+        for p in range(pkg.PARTITIONS):
+            for m, field in enumerate(standard.lobe_words(p, delays)):
+                writes.append((top.table_address(p, pkg.TARGET_LOBE_DELAY, pkg.MICS * lobe + m, 0), field))
+    return writes
+
+
+# queue_stop: strobes 30 cycles apart from cycle 2 stop after the 63rd strobe
+# of a sample. Accesses follow STOP_REQUEST cycles after the last strobe, and
+# the strobes resume STOP_RESUME cycles after the first access, so that a
+# missed acknowledge is reported before they resume.
+STOP_INTERVAL = 30
+STOP_REQUEST = 1672
+STOP_RESUME = 3200
+
+
+def queue_stop(lanes):
+    """Strobes that stop after the 63rd strobe of a sample, then table and register accesses."""
+    case = Case("queue_stop", lanes)
+    samples_before = 5
+    samples_after = 5
+
+    # two-sample frames and the coefficient tables, ahead of the first sample strobe
+    case.write(top.FRAME_LENGTH, 2)
+    case.write(top.CONTROL, 1)
+    coefficients = []
+    for p in range(pkg.PARTITIONS):
+        coefficients += standard.table_writes(p, pkg.TARGET_COEFFICIENT, standard.coefficient_table())
+    case.writes(coefficients)
+    words = standard.pdm_plane_wave(50, samples_before + samples_after + 1, frequency=1000.0, amplitude=0.3,
+                                    noise=0.05, seed=42)
+    stop = (samples_before + 1) * pkg.STROBES_PER_SAMPLE - 1
+    sample_cycles = case.add_strobes(2, STOP_INTERVAL, words[:stop])
+    case.deadline(sample_cycles[0] - STOP_INTERVAL - 40)
+
+    # Write a phase 0 coefficient half, a lobe 1 delay and its steer, read a
+    # phase 2 half and both written words, then plain registers. Each must be
+    # acknowledged within a sample period of its request.
+    request = case.strobes[-1][0] + STOP_REQUEST
+    coefficient = top.table_address(1, pkg.TARGET_COEFFICIENT, 1, 0)
+    lobe_delay = top.table_address(1, pkg.TARGET_LOBE_DELAY, pkg.MICS + 3, 0)
+    case.wait(request)
+    for address, data in ((coefficient, standard.pack_fields([-1500, 900])), (lobe_delay, 3 << 5),
+                          (top.STEER, 0b0010)):
+        case.ack_limit(SAMPLE_PERIOD)
+        case.write(address, data)
+    for address in (top.table_address(1, pkg.TARGET_COEFFICIENT, 5, 0), coefficient, lobe_delay):
+        case.ack_limit(SAMPLE_PERIOD)
+        case.read(address)
+    case.ack_limit(SAMPLE_PERIOD)
+    case.read(top.STEER, expect=0b0010)
+    case.ack_limit(SAMPLE_PERIOD)
+    case.read(top.SAMPLE_COUNT)
+
+    # resume with the sample strobe, which applies the steer
+    resume = request + STOP_RESUME
+    if case.free >= resume - 200:
+        raise ValueError(f"queue_stop: traffic planned to {case.free}, too close to the resume at {resume}")
+    later = case.add_strobes(resume, STOP_INTERVAL, words[stop:stop + samples_after * pkg.STROBES_PER_SAMPLE])
+    if later[0] != resume:
+        raise ValueError("queue_stop: the strobes do not resume with a sample strobe")
+    read_status_block(case, later[-1] + 2400)
+    end = end_after(case, later[-1])
+    print(f"queue_stop: last strobe at {case.strobes[stop - 1][0]}, accesses from {request}, resume at {resume}")
+    return case, end
+
+
+# queue_hold: one sample for each access and offset, after the sets that
+# hold little but the decimators' start
+HOLD_FIRST_SET = 5
+HOLD_OFFSETS = range(-14, 2)
+
+
+def queue_hold(lanes):
+    """Table writes and reads sent in each cycle from 14 before a sample strobe to 1 after."""
+    case = Case("queue_hold", lanes)
+    rng = np.random.default_rng(43)
+
+    # Every lobe has whole-sample delays and the grid stays clear, so every
+    # beam uses phase 0 of the coefficient table, which the accesses write.
+    coefficients = []
+    for p in range(pkg.PARTITIONS):
+        coefficients += standard.table_writes(p, pkg.TARGET_COEFFICIENT, standard.coefficient_table())
+    case.writes(coefficients + whole_sample_lobe_loads({0: 12, 2: 90, 3: 50}))
+    case.write(top.FRAME_LENGTH, 2)
+    case.write(top.STEER, 0b1101)
+    plan = [(False, offset) for offset in HOLD_OFFSETS] + [(True, offset) for offset in HOLD_OFFSETS]
+    words = standard.pdm_plane_wave(50, HOLD_FIRST_SET + len(plan) + 1, frequency=1000.0, amplitude=0.3,
+                                    noise=0.05, seed=43)
+    sample_cycles = start_samples(case, words, NOMINAL_INTERVAL)
+    addresses = [top.table_address(p, pkg.TARGET_COEFFICIENT, word, half)
+                 for p in range(pkg.PARTITIONS) for word in (0, 1) for half in (0, 1)]
+    case.entry_base(sample_cycles[HOLD_FIRST_SET - 1])
+
+    # A write alone sent at the offset, or a write two cycles ahead of a read
+    # of the same half sent at the offset. An access sent in the strobe's own
+    # cycle, offset 1, waits for the scan.
+    for index, (read, offset) in enumerate(plan):
+        strobe = sample_cycles[HOLD_FIRST_SET + index]
+        address = addresses[index % len(addresses)]
+        write_offset = offset - 2 if read else offset
+        _, _, word, half = top.decode_table_address(address)
+        for _ in range(20):
+            data = phase_zero_half(rng, word, half)
+            if case.moves_lobe_set(strobe, address, data):
+                break
+        else:
+            raise ValueError(f"queue_hold: no write to 0x{address:04x} changes the lobe set at {strobe}")
+        case.send_at(strobe + write_offset - 1, address, data)
+        if read:
+            waits = offset > 0
+            case.ack_limit(SAMPLE_PERIOD if waits else TABLE_READ_CYCLES)
+            done = strobe + case.sizes.scan_cycles + 200 if waits else None
+            if case.send_at(strobe + offset - 1, address, done=done) != data:
+                raise ValueError(f"queue_hold: read of 0x{address:04x} does not return the write before it")
+        case.entry_hold(strobe, held_cycles(write_offset, offset if read else None))
+
+    # read back every written half once the last scan has ended
+    case.wait(sample_cycles[-1] + 2000)
+    for address in addresses:
+        case.read(address)
+    read_status_block(case, case.free)
+    end = end_after(case, sample_cycles[-1])
+    return case, end
+
+
 RUNS = {
     "workload": workload,
     "strobe_min": strobe_min,
@@ -999,6 +1470,12 @@
     "srp": srp,
     "tables": tables,
     "rounding": rounding,
+    "mute_each": mute_each,
+    "mute_entry": mute_entry,
+    "mute_queue": mute_queue,
+    "mute_reset": mute_reset,
+    "queue_stop": queue_stop,
+    "queue_hold": queue_hold,
 }
 
 # runs too long for the bench's time budget, generated only when named
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -328,14 +328,55 @@
 
 def test_registers_after_reset():
     model = RossanoModel()
-    assert model.reg_read(0x0000) == 0x52420100 | pkg.LANES
+    assert model.reg_read(0x0000) == 0x52420200 | pkg.LANES
     assert model.reg_read(FRAME_LENGTH) == 480
     assert model.reg_read(STATUS) == 0
+    assert model.reg_read(CONTROL) == 0
     model.reg_write(CONTROL, 0xFFFFFFFF)
-    assert model.reg_read(CONTROL) == 1
+    assert model.reg_read(CONTROL) == 0xF1
+    model.reg_write(CONTROL, 0xFFFFFF5E)
+    assert model.reg_read(CONTROL) == 0x50
     assert model.reg_read(0x00FF) == 0
     for lanes in (3, 4, 5):
-        assert RossanoModel(lanes).reg_read(0x0000) == 0x52420100 | lanes
+        assert RossanoModel(lanes).reg_read(0x0000) == 0x52420200 | lanes
+
+
+def test_lobe_mute():
+    words = cases.pdm_plane_wave(37, 12, noise=0.05)
+    plain = loaded_model(frame_length=4)
+    plain.reg_write(CONTROL, 1)
+    muted = loaded_model(frame_length=4)
+    muted.reg_write(CONTROL, 1 | 0b0101 << 4)
+    expected = run_strobes(plain, words[:6 * 64])
+    got = run_strobes(muted, words[:6 * 64])
+
+    # muted lobes leave as zero, with their tags, and peak pairs are unchanged
+    assert [tag for tag, _ in got] == [tag for tag, _ in expected]
+    for (tag, data), (_, reference) in zip(got, expected):
+        assert data == (0 if tag in (0, 2) else reference)
+    assert muted.last_lobe_set == plain.last_lobe_set
+
+    # the canceller adapted under the mute, so unmuting shows the same output
+    muted.reg_write(CONTROL, 1)
+    start = 6 * 64
+    tails = []
+    for model in (plain, muted):
+        tails.append([])
+        for n, word in enumerate(words[start:], start=start):
+            tails[-1] += model.strobe(word, STROBE_INTERVAL * (n + 1))
+    assert len(tails[0]) == 6 * 4 + 2 * 2
+    assert tails[1] == tails[0]
+
+
+def test_mute_at_entry_cycle():
+    model = RossanoModel()
+    assert model.mute_at(100) == 0
+    model.reg_write(CONTROL, 0x31, cycle=500)
+    model.reg_write(CONTROL, 0xC1, cycle=900)
+    assert model.mute_at(500) == 0
+    assert model.mute_at(501) == 0x3
+    assert model.mute_at(900) == 0x3
+    assert model.mute_at(901) == 0xC
 
 
 def test_partial_word_tags():
