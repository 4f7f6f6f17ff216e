diff --git a/model/README.rst b/model/README.rst
index 5626c90..08162a3 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -18,7 +18,8 @@ File                Contents
 ``make_cases.py``   Writes the cases in ``tests/cases`` from the model
 ``schedule.py``     Checks the schedule budgets at 6 and 8 lanes
 ``test_model.py``   A block worked by hand, a recomputation with NumPy, gap
-                    frames, the noise faults and the frame lock rules
+                    frames, the noise faults, the restart of ``avg_r`` and the
+                    frame lock rules
 ==================  ============================================================
 
 Running it
@@ -46,7 +47,21 @@ in block 2.
 ``make_cases.py`` stops with a non-zero exit code when a case fails to show
 what it is built for, for example a suppression under 20 dB in ``leak90``.
 ``schedule.py`` exits non-zero when a budget fails. Give it ``--lanes 4`` to see
-a lane count that the design does not support.
+a lane count that the design does not support, or ``--pending-offset 31`` to
+see the order of the detector's pending write and the fold fail. It reads the
+slot offsets from ``rtl/part/slc_schedule.vh``.
+
+Averages
+--------
+
+Both averages fold a block's sum with a step of one half,
+``avg + ((sum - avg) >>> 1)``. The average of ``r`` of a main beam restarts
+from the block's sum, as after reset, when the block before was complete and
+the beam was enabled and not flagged in it, that is, when that block updated
+the beam's noise estimate. The model keeps two bits per main beam, as the core
+does. The detector's decision sets the pending bit, and the fold of the same
+block reads the restart bit and then copies the pending bit into it. Both are
+cleared by a core reset, which the model represents by a new ``Core``.
 
 Internal figures
 ----------------
@@ -54,8 +69,9 @@ Internal figures
 ``slc_model.run`` returns the decoded frames and packets, the configuration of
 each block and one record per block. The record holds the coherent sums, the
 power ``P``, the noise power used (``Nu``) and the updated ``N``, the flags,
-both averages, the trace with ``e`` and ``s``, the normalised ``Rn``, ``rn`` and
-the weights after each step for every flagged beam, and the bank pointers.
+the pending bits and the beams whose ``avg_r`` restarted, both averages, the
+trace with ``e`` and ``s``, the normalised ``Rn``, ``rn`` and the weights after
+each step for every flagged beam, and the bank pointers.
 ``run(stream, conjugate_cross=True)`` forms ``r`` as the sum of ``x a*``
 instead, which is how ``leak90`` shows what the wrong conjugation would do.
 ``run(stream, gaps=[64, 95])`` places the gap frames, and ``run.timer`` gives
@@ -99,6 +115,21 @@ Fault        Behaviour
 ``frozen``   ``N`` is never updated, so the beam keeps ``N0``
 ===========  ==================================================================
 
+``restart_fault`` makes the model restart ``avg_r`` wrongly, which is how
+``config`` and ``gap_middle`` show that their output depends on the restart
+rule. On the command line it is ``--restart-fault``.
+
+==============  ================================================================
+Fault           Behaviour
+==============  ================================================================
+``never``       ``avg_r`` never restarts
+``one_bit``     One bit per beam, set at the decision and read by the fold of
+                the same block
+``flagged``     A flagged block sets the pending bit too
+``incomplete``  An incomplete block sets the pending bit as a complete one would
+``disabled``    A disabled beam sets the pending bit as an enabled one would
+==============  ================================================================
+
 Readings of the specification
 -----------------------------
 
diff --git a/model/make_cases.py b/model/make_cases.py
index db95a82..0ea83b3 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -325,12 +325,19 @@ def case_workload():
     check(all(last.noise_valid >> beam & 1 for beam in first_flagged),
           "a beam first flagged in block 5 has no noise estimate of its own")
     mean_suppression = sum(suppression(scene, beam, 5, last.weights[beam]) for beam in range(slc.MAIN_BEAMS)) / 32
+    restarted_last = [beam for beam in range(slc.MAIN_BEAMS) if last.restarted >> beam & 1]
+    check(restarted_last == [beam for beam in range(slc.MAIN_BEAMS) if not run.blocks[4].flagged(beam)],
+          f"block 5 restarts beams {slc.beam_list(last.restarted)}")
     figures.append(f"block 5  every beam, {mean_suppression:.1f} on average")
 
     excised = sum(1 for tag, beat in run.output if tag & slc.TAG_EXCISED)
-    figures += ["", "An echo that starts on a main beam after the auxiliary beams already carry it",
-                "is suppressed little at first, because the average of r holds only a quarter of",
-                "the new sum while the average of R holds the whole echo."]
+    figures += ["", f"Beams whose average of r restarts from the block's sum in block 5: "
+                f"{len(restarted_last)} of 32.",
+                "A beam that was enabled and unflagged in a complete block restarts its average",
+                "of r in the next block, so an echo that starts on it after the auxiliary beams",
+                "already carry it is cancelled from its first flagged block. A beam flagged in",
+                "the block before blends half of the new sum into the old echo's average, as",
+                "beams 6, 17, 22 and 31 do in block 5."]
     figures += ["", f"Detector margin P / (T Nu) in block 5: {min(margins):.1f} to {max(margins):.1f}.",
                 f"{len(first_flagged)} beams are flagged for the first time in block 5, after four blocks",
                 "of noise alone."]
@@ -614,8 +621,9 @@ def case_first_block():
     for beam in (9, 14, 27, 28):
         figures.append(f"Beam {beam} echo suppression in block 1: "
                        f"{suppression(scene, beam, 1, block1.weights[beam]):.1f} dB.")
-    figures += ["Beams 14, 27 and 28 gain little in block 1 because their echo starts there, and the",
-                "average of r holds a quarter of it while the average of R holds all of it."]
+    figures += ["Beams 14, 27 and 28 gain less in block 1 because their echo starts there. Block 0",
+                "ran with every beam disabled and set no pending restart, so the average of r",
+                "holds half of the new echo while the average of R holds all of it."]
 
     description = [
         "Review finding DR-3. Block 0 runs with the reset configuration, and beam 9 carries an echo",
@@ -689,6 +697,22 @@ def case_config():
         differs += wrong != run.output[frame * slc.MAIN_BEAMS + 5][1]
     check(differs > 0, "the output of block 3 does not show where beam 5 started")
 
+    # Quiet enabled blocks restart avg_r in the next block, flagged or disabled ones do not
+    expected_restarts = [[], [], [13], [5], [13]]
+    for block, beams in zip(run.blocks, expected_restarts):
+        check(block.restarted == mask(beams), f"block {block.index} restarts {slc.beam_list(block.restarted)}")
+    restart_faults = [("no restart", "never", [2, 3]),
+                      ("one bit per beam, read by the same block's fold", "one_bit", [2, 3]),
+                      ("pending set in flagged blocks", "flagged", [4]),
+                      ("pending set for disabled beams", "disabled", [3])]
+    restart_counts = []
+    for label, fault, shown in restart_faults:
+        other = slc.run(stream, restart_fault=fault)
+        per_block = [differing_beats(run, other, block) for block in range(1, 5)]
+        check(all(per_block[block - 1] > 0 for block in shown),
+              f"blocks {shown} are the same with {label}")
+        restart_counts.append((label, per_block))
+
     figures = ["Flags by block: 0 none, 1 beam 5, 2 beam 13, 3 beams 5 and 21, 4 beam 5.", "",
                "Weights of beam 5 (auxiliary beams 32 to 35):",
                f"  after block 1:  {block1.weights[5]}",
@@ -698,7 +722,17 @@ def case_config():
                f"{restarted:.1f} dB if the engine started from zero, and {differs} of 64 output beats",
                "of beam 5 in block 3 differ between the two.",
                f"Beam 13 echo suppression in block 2: {suppression(scene, 13, 2, run.blocks[2].weights[13]):.1f} dB.",
-               f"Beam 21 echo suppression in block 3: {suppression(scene, 21, 3, block3.weights[21]):.1f} dB."]
+               f"Beam 21 echo suppression in block 3: {suppression(scene, 21, 3, block3.weights[21]):.1f} dB.",
+               "",
+               "The average of r restarts from the block's sum for beam 13 in blocks 2 and 4 and",
+               "for beam 5 in block 3, each after a complete block in which the beam was enabled",
+               "and not flagged. Beam 5 blends in block 4 after its flagged block 3, and beam 21",
+               "blends in block 3 because it was disabled in block 2.",
+               "",
+               "Output beats of blocks 1 to 4 that change with a restart fault (of 1024 each):"]
+    width = max(len(label) for label, _ in restart_counts)
+    figures += [f"  {label.ljust(width)}  {' '.join(f'{count:4d}' for count in per_block)}"
+                for label, per_block in restart_counts]
 
     description = [
         "Configuration packets and weight banks. Noise has sigma 200 per part, and one",
@@ -718,6 +752,10 @@ def case_config():
         "Beam 5 is flagged in block 1, not in block 2 while beam 13 of the same",
         "partition is, and again in block 3, where it must continue from its own",
         "block 1 weights.",
+        "Review finding DR-13: beam 13 is quiet in block 1 and flagged in block 2, and",
+        "beam 5 is quiet in block 2 and flagged in block 3, so both restart their",
+        "average of r. Beam 5 is flagged in blocks 3 and 4 and blends in block 4, and",
+        "beam 21, enabled at the boundary of block 3, blends there.",
     ]
     return Case("config", "configuration timing and weight banks", stream, run, description, figures)
 
@@ -893,7 +931,7 @@ def case_gap_frame():
         figures.append(f"Beam {beam} echo suppression in block 3: "
                        f"{suppression(scene, beam, 3, block3.weights[beam]):.1f} dB.")
     figures.append("Beam 19 gains little because its echo starts in block 3, where the average of r")
-    figures.append("holds a quarter of it.")
+    figures.append("holds half of it. Block 2 was incomplete and set no pending restart.")
 
     description = [
         "Review finding R2-4, and a pause inside a packet from R2-5. Timer frames 64 and 95,",
@@ -929,7 +967,8 @@ def case_gap_middle():
                      leaks={3: (polar(0.4, 20), [1, 2, 3, 4]),
                             14: (polar(0.3, -70), [1, 2, 3, 4]),
                             25: (polar(0.45, 130), [1, 2, 3, 4]),
-                            8: (polar(0.025, 45), [4])})
+                            8: (polar(0.025, 45), [4]),
+                            22: (polar(0.1, 100), [4])})
     timer = scene.build()
     check(scene.clipped == 0, f"{scene.clipped} samples clipped")
     frames = [beats for index, beats in enumerate(timer) if index not in gaps]
@@ -959,7 +998,7 @@ def case_gap_middle():
           "a gap falls on the first or last frame of a block")
     check(run.configs == [slc.RESET_CONFIG, first, first, first, second], f"configurations per block are {run.configs}")
     check(run.packet_blocks == [1, 4], f"the packets take effect at blocks {run.packet_blocks}")
-    expected_flags = [[], [3, 14, 25], [], [], [3, 8, 14, 25]]
+    expected_flags = [[], [3, 14, 25], [], [], [3, 8, 14, 22, 25]]
     for block, beams in zip(run.blocks, expected_flags):
         check(block.flags == mask(beams), f"block {block.index} flags {slc.beam_list(block.flags)}")
     block1 = run.blocks[1]
@@ -997,8 +1036,22 @@ def case_gap_middle():
         check(sum(per_block) > 0, f"the output is the same with {label}")
         counts.append((label, per_block, [slc.beam_list(block.flags) for block in other.blocks[2:]]))
 
+    # Block 1 sets the pending restart of beam 22, and the incomplete blocks clear it
+    check(block1.pending >> 22 & 1 and run.blocks[2].restarted >> 22 & 1, "beam 22 does not restart in block 2")
+    check(not run.blocks[3].pending >> 22 & 1 and not block4.restarted >> 22 & 1,
+          "beam 22 restarts in block 4 after incomplete block 3")
+    check(block4.restarted & block4.flags == 0, f"block 4 restarts flagged beams {slc.beam_list(block4.restarted)}")
+    restart_counts = []
+    for label, fault in (("pending set in incomplete blocks", "incomplete"),
+                         ("one bit per beam, read by the same block's fold", "one_bit")):
+        other = slc.run(stream, gaps=gaps, restart_fault=fault)
+        count = differing_beats(run, other, 4)
+        check(count > 0, f"block 4 is the same with {label}")
+        restart_counts.append((label, count))
+    restart_width = max(len(label) for label, _ in restart_counts)
+
     figures = ["Flags by block: 0 none, 1 beams 3, 14 and 25, 2 and 3 none (incomplete), 4",
-               "beams 3, 8, 14 and 25.", ""]
+               "beams 3, 8, 14, 22 and 25.", ""]
     for block in run.blocks[2:4]:
         figures.append(f"Detector margin P / (T Nu) in block {block.index}, where no beam may be flagged: "
                        + ", ".join(f"beam {beam} {threshold_ratio(block, beam):.0f}" for beam in (3, 14, 25))
@@ -1014,17 +1067,21 @@ def case_gap_middle():
     figures += ["", "Weights of beam 25 (auxiliary beams 32 to 35):",
                 f"  after block 1:  {block1.weights[25]}",
                 f"  after block 4:  {block4.weights[25]}"]
-    for beam in (3, 8, 14, 25):
+    for beam in (3, 8, 14, 22, 25):
         figures.append(f"Beam {beam} echo suppression in block 4: "
                        f"{suppression(scene, beam, 4, block4.weights[beam]):.1f} dB.")
     figures.append("Beam 8 gains little because its echo starts in block 4, where the average of r")
-    figures.append("holds a quarter of it.")
+    figures.append("holds half of it. Beam 8 was disabled until then, and block 3 was incomplete.")
+    figures += ["", "Beam 22 is enabled and quiet in blocks 1 to 3 and flagged in block 4. Block 1",
+                "set its pending restart, but incomplete blocks 2 and 3 cleared it, so block 4",
+                "blends. Output beats of block 4 that change with a restart fault (of 1024):"]
+    figures += [f"  {label.ljust(restart_width)}  {count:4d}" for label, count in restart_counts]
 
     description = [
         "Review findings R2-4 and R2-5: gap frames inside a block, and a pause right",
         "after a packet's header. Noise has sigma 200 per part, and one echo",
         "(amplitude 10000) reaches the auxiliary beams in blocks 1 to 4. It leaks into",
-        "beams 3, 14 and 25 in blocks 1 to 4, and weakly into beam 8 in block 4.",
+        "beams 3, 14 and 25 in blocks 1 to 4, and weakly into beams 8 and 22 in block 4.",
         "Timer frames 65 and 94, frames 1 and 30 of block 2, run as gaps because the",
         "testbench holds a frame header, and timer frames 111 and 112, frames 15 and",
         "16 of block 3, because it holds the first payload beat of a packet until",
@@ -1040,6 +1097,9 @@ def case_gap_middle():
         "sums take zeros for the gap frames, and the weights and the output of block 4",
         "depend on those sums. Beam 8 is flagged in block 4 only with the new N0, and",
         "beam 5 would be flagged with N0 of 0.",
+        "Review finding DR-13: beam 22 is enabled and quiet in complete block 1 and in",
+        "the incomplete blocks 2 and 3, and flagged in block 4. Its average of r must",
+        "blend there, because only a complete block sets the pending restart.",
     ]
     return Case("gap_middle", "gap frames inside blocks and a pause after a header", stream, run,
                 description, figures, holds)
@@ -1095,7 +1155,9 @@ def write_readme(root, cases):
               "``first_block`` lists such faults with the number of output beats that each",
               "changes, and ``make_cases.py`` fails when one of them no longer changes the",
               "output. In ``first_block`` every noise fault is confined to partition 0 or one",
-              "of its beams, so that the case covers the estimates of a single partition.", "",
+              "of its beams, so that the case covers the estimates of a single partition.",
+              "The ``info.txt`` of ``config`` and ``gap_middle`` lists the restart faults of",
+              "the average of ``r`` in the same way.", "",
               "File format", "-----------", "",
               "Every file begins with a ``//`` comment line (``#`` in ``info.txt``), which",
               "``$readmemh`` skips.", "",
diff --git a/model/schedule.py b/model/schedule.py
index 5f7ae29..ff1f56f 100644
--- a/model/schedule.py
+++ b/model/schedule.py
@@ -3,7 +3,9 @@
 
 import argparse
 import math
+import os
 import random
+import re
 import sys
 
 CORE_MHZ = 115.0
@@ -34,6 +36,31 @@ ENGINE_START = 3
 
 FLAGGED_BEAMS = 8
 
+# Cross-covariance reads of avg_r after CC_BASE, one per auxiliary beam, and
+# the fold that writes each entry two cycles after its read
+AVG_READS = (2, 4, 7, 8)
+FOLD_DELAY = 2
+
+# Detector decision, five cycles after the power feed
+DECISION_DELAY = 5
+
+SCHEDULE_HEADER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "part", "slc_schedule.vh")
+
+
+def slot_offsets(lanes, path=SCHEDULE_HEADER):
+    # Evaluate the partition's slot offsets from the RTL header for this lane count
+    names = {"LANES": lanes}
+    with open(path) as handle:
+        for line in handle:
+            match = re.match(r"\s*localparam\s+integer\s+(\w+)\s*=\s*([^;]+);", line)
+            if match:
+                expression = match.group(2).replace("/", "//")
+                try:
+                    names[match.group(1)] = eval(expression, {"__builtins__": {}}, dict(names))
+                except NameError:
+                    continue
+    return names
+
 
 class Budget:
     def __init__(self):
@@ -92,7 +119,25 @@ def smallest_depth(slot, delay):
     return None
 
 
-def check_lanes(lanes, k_frames, delay):
+def check_restart(budget, lanes, pending_offset):
+    # Order the pending write and the restart copy of one beam in frame 31
+    try:
+        offsets = slot_offsets(lanes)
+    except OSError as error:
+        budget.add("slot offsets from the RTL", "missing", str(error), False)
+        return
+    missing = [name for name in ("DET_FEED", "CC_BASE") if name not in offsets]
+    if missing:
+        budget.add("slot offsets from the RTL", "missing", ", ".join(missing), False)
+        return
+    if pending_offset is None:
+        pending_offset = offsets["DET_FEED"] + DECISION_DELAY
+    folds = [offsets["CC_BASE"] + read + FOLD_DELAY for read in AVG_READS]
+    budget.add("pending write before restart copy", f"offset {pending_offset} to {pending_offset + 1}",
+               f"fold {folds[0]} to {max(folds)}, copy at {max(folds)}", pending_offset + 1 <= max(folds))
+
+
+def check_lanes(lanes, k_frames, delay, pending_offset=None):
     budget = Budget()
     slot = SLOT_LANE_CYCLES // lanes
     budget.add("slot", f"{SLOT_LANE_CYCLES / lanes:g} cycles", "96 / LANES whole",
@@ -170,6 +215,7 @@ def check_lanes(lanes, k_frames, delay):
     budget.add("auxiliary samples (assumed)", "8 per slot", f"<= {slot}", 8 <= slot)
     budget.add("auxiliary covariance (assumed)", "40 per frame", f"<= {frame}", 40 <= frame)
     budget.add("top covariance multipliers", "32 cycles", f"<= {frame}", 32 <= frame)
+    check_restart(budget, lanes, pending_offset)
 
     budget.show(f"LANES = {lanes}")
     return budget
@@ -180,12 +226,14 @@ def main():
     parser.add_argument("--lanes", type=int, action="append", help="lane count (repeatable, default 6 and 8)")
     parser.add_argument("--k", type=int, help="output delay K in frames (default from the specification)")
     parser.add_argument("--delay", type=int, default=32, help="output write delay D in cycles")
+    parser.add_argument("--pending-offset", type=int,
+                        help="slot offset of the detector's pending write (default from the RTL header)")
     arguments = parser.parse_args()
 
     failures = 0
     total = 0
     for lanes in arguments.lanes or [6, 8]:
-        budget = check_lanes(lanes, arguments.k, arguments.delay)
+        budget = check_lanes(lanes, arguments.k, arguments.delay, arguments.pending_offset)
         failures += budget.failures()
         total += len(budget.rows)
         print()
diff --git a/model/slc_model.py b/model/slc_model.py
index d9ad7e5..370f5db 100644
--- a/model/slc_model.py
+++ b/model/slc_model.py
@@ -228,7 +228,7 @@ def correlate(first, second):
 def fold(average, valid, total):
     if not valid:
         return list(total)
-    return [average[part] + ((total[part] - average[part]) >> 2) for part in range(2)]
+    return [average[part] + ((total[part] - average[part]) >> 1) for part in range(2)]
 
 
 def leading_one(value):
@@ -303,6 +303,8 @@ class BlockResult:
     steps: dict
     pointer: list
     bank_valid: int
+    pending: int
+    restarted: int
 
     def flagged(self, beam):
         return bool(self.flags >> beam & 1)
@@ -311,19 +313,24 @@ class BlockResult:
 GAP_FAULTS = (None, "carry", "carry_aux", "no_fold", "noise_update", "edge_only", "stale")
 NOISE_FAULTS = (None, "high", "low", "flagged", "frozen")
 NOISE_OFFSETS = {"high": 1, "low": -1}
+RESTART_FAULTS = (None, "never", "one_bit", "flagged", "incomplete", "disabled")
 ALL_BEAMS = (1 << MAIN_BEAMS) - 1
 
 
 class Core:
-    def __init__(self, conjugate_cross=False, gap_fault=None, noise_fault=None, fault_beams=ALL_BEAMS):
+    def __init__(self, conjugate_cross=False, gap_fault=None, noise_fault=None, fault_beams=ALL_BEAMS,
+                 restart_fault=None):
         if gap_fault not in GAP_FAULTS:
             raise ValueError(f"unknown gap fault {gap_fault}")
         if noise_fault not in NOISE_FAULTS:
             raise ValueError(f"unknown noise fault {noise_fault}")
+        if restart_fault not in RESTART_FAULTS:
+            raise ValueError(f"unknown restart fault {restart_fault}")
         self.conjugate_cross = conjugate_cross
         self.gap_fault = gap_fault
         self.noise_fault = noise_fault
         self.fault_beams = fault_beams
+        self.restart_fault = restart_fault
         self.stored_r = [[[0, 0] for _ in range(AUX_BEAMS)] for _ in range(MAIN_BEAMS)]
         self.stored_R = [[0, 0] for _ in R_ENTRIES]
         self.avg_r = [[[0, 0] for _ in range(AUX_BEAMS)] for _ in range(MAIN_BEAMS)]
@@ -332,6 +339,8 @@ class Core:
         self.R_valid = False
         self.noise = [0] * MAIN_BEAMS
         self.noise_valid = [False] * MAIN_BEAMS
+        self.pending = [False] * MAIN_BEAMS
+        self.restart = [False] * MAIN_BEAMS
         zero = [(0, 0)] * AUX_BEAMS
         self.banks = [[list(zero) for _ in range(MAIN_BEAMS)] for _ in range(2)]
         self.pointer = [0] * MAIN_BEAMS
@@ -343,6 +352,18 @@ class Core:
             return [(0, 0)] * AUX_BEAMS
         return list(self.banks[self.pointer[beam]][beam])
 
+    def pending_bit(self, enabled, complete, above):
+        # Set the pending restart exactly where the noise estimate updates
+        if self.restart_fault == "never":
+            return False
+        if self.restart_fault == "flagged":
+            above = False
+        if self.restart_fault == "incomplete":
+            complete = True
+        if self.restart_fault == "disabled":
+            enabled = True
+        return enabled and complete and not above
+
     def process_block(self, index, frames, config):
         # A gap frame is None and counts as zero samples
         gap_count = sum(1 for beats in frames if beats is None)
@@ -391,25 +412,6 @@ class Core:
                     coherent[beam][0] += sample_i
                     coherent[beam][1] += sample_q
 
-        # Fold the block into the averages
-        skip_fold = (self.gap_fault == "no_fold" and len(frames) == FRAMES_PER_BLOCK
-                     and frames[-1] is None)
-        if not skip_fold:
-            for beam in range(MAIN_BEAMS):
-                for k in range(AUX_BEAMS):
-                    self.avg_r[beam][k] = fold(self.avg_r[beam][k], self.r_valid[beam], cur_r[beam][k])
-                self.r_valid[beam] = True
-        for entry in range(len(R_ENTRIES)):
-            self.avg_R[entry] = fold(self.avg_R[entry], self.R_valid, cur_R[entry])
-        self.R_valid = True
-
-        # Normalise R by its trace
-        trace = sum(self.avg_R[entry][0] for entry in range(AUX_BEAMS))
-        exponent = leading_one(trace)
-        shift = max(exponent - 14, 0)
-        normalised = [(sat16(real >> shift), sat16(imag >> shift)) for real, imag in self.avg_R]
-        matrix = full_matrix(normalised)
-
         # Detect
         updates = complete or (self.gap_fault == "noise_update" and len(frames) == FRAMES_PER_BLOCK)
         powers = []
@@ -421,10 +423,12 @@ class Core:
             power = sn_i * sn_i + sn_q * sn_q
             used = self.noise[beam] if self.noise_valid[beam] else config.noise
             enabled = bool(config.enables >> beam & 1)
-            flagged = enabled and complete and power * 256 > config.threshold * used
+            above = power * 256 > config.threshold * used
+            flagged = enabled and complete and above
             fault = self.noise_fault if self.fault_beams >> beam & 1 else None
             if flagged:
                 flags |= 1 << beam
+            self.pending[beam] = self.pending_bit(enabled, complete, above)
             if enabled and updates and (not flagged or fault == "flagged") and fault != "frozen":
                 limited = min(power, NOISE_LIMIT)
                 self.noise[beam] = used + ((limited - used) >> 3) + NOISE_OFFSETS.get(fault, 0)
@@ -432,6 +436,33 @@ class Core:
             powers.append(power)
             noise_used.append(used)
 
+        # Fold the block into the averages
+        # The fold reads the restart bit that the block before left, and then
+        # takes this block's pending bit, which the detector set just before.
+        skip_fold = (self.gap_fault == "no_fold" and len(frames) == FRAMES_PER_BLOCK
+                     and frames[-1] is None)
+        restarted = 0
+        if not skip_fold:
+            for beam in range(MAIN_BEAMS):
+                restarting = self.pending[beam] if self.restart_fault == "one_bit" else self.restart[beam]
+                if self.r_valid[beam] and restarting:
+                    restarted |= 1 << beam
+                for k in range(AUX_BEAMS):
+                    self.avg_r[beam][k] = fold(self.avg_r[beam][k], self.r_valid[beam] and not restarting,
+                                               cur_r[beam][k])
+                self.r_valid[beam] = True
+                self.restart[beam] = self.pending[beam]
+        for entry in range(len(R_ENTRIES)):
+            self.avg_R[entry] = fold(self.avg_R[entry], self.R_valid, cur_R[entry])
+        self.R_valid = True
+
+        # Normalise R by its trace
+        trace = sum(self.avg_R[entry][0] for entry in range(AUX_BEAMS))
+        exponent = leading_one(trace)
+        shift = max(exponent - 14, 0)
+        normalised = [(sat16(real >> shift), sat16(imag >> shift)) for real, imag in self.avg_R]
+        matrix = full_matrix(normalised)
+
         # Update weights of flagged beams
         step_shift = config.mu + min(exponent, 14)
         rn_used = {}
@@ -494,6 +525,8 @@ class Core:
             steps=steps,
             pointer=list(self.pointer),
             bank_valid=sum(1 << beam for beam in range(MAIN_BEAMS) if self.bank_valid[beam]),
+            pending=sum(1 << beam for beam in range(MAIN_BEAMS) if self.pending[beam]),
+            restarted=restarted,
         )
         return result, output
 
@@ -508,7 +541,8 @@ class Run:
     output: list
 
 
-def run(stream, conjugate_cross=False, gaps=(), gap_fault=None, noise_fault=None, fault_beams=ALL_BEAMS):
+def run(stream, conjugate_cross=False, gaps=(), gap_fault=None, noise_fault=None, fault_beams=ALL_BEAMS,
+        restart_fault=None):
     decoded = decode(stream)
     frames = decoded.frames
 
@@ -527,7 +561,7 @@ def run(stream, conjugate_cross=False, gaps=(), gap_fault=None, noise_fault=None
     packet_blocks = [next((block for block in range(blocks) if packet.frames_before <= taken_before[block]),
                           blocks) for packet in decoded.packets]
 
-    core = Core(conjugate_cross, gap_fault, noise_fault, fault_beams)
+    core = Core(conjugate_cross, gap_fault, noise_fault, fault_beams, restart_fault)
     results = []
     output = []
     for block in range(blocks):
@@ -572,7 +606,7 @@ def report(result, beam=None):
     for block in result.blocks:
         print(f"block {block.index}: complete {int(block.complete)}, gaps {block.gaps}, trace {block.trace}, "
               f"e {block.exponent}, s {block.shift}, mu {block.config.mu}, "
-              f"flagged {beam_list(block.flags)}")
+              f"flagged {beam_list(block.flags)}, restarted {beam_list(block.restarted)}")
         if beam is not None:
             print(f"  beam {beam}: S {block.coherent_sum[beam]}, P {block.power[beam]}, "
                   f"Nu {block.noise_used[beam]}, N {block.noise[beam]}, "
@@ -592,12 +626,15 @@ def main():
                         help="mishandle the noise estimates as a faulty core would")
     parser.add_argument("--fault-beams", default="",
                         help="main beams that the noise fault hits, for example 0,4,8 (default all)")
+    parser.add_argument("--restart-fault", choices=[fault for fault in RESTART_FAULTS if fault],
+                        help="restart avg_r as a faulty core would")
     arguments = parser.parse_args()
 
     gaps = [int(frame) for frame in arguments.gaps.split(",") if frame.strip()]
     fault_beams = sum(1 << int(beam) for beam in arguments.fault_beams.split(",") if beam.strip()) or ALL_BEAMS
     result = run(read_hex(arguments.stream), gaps=gaps, gap_fault=arguments.gap_fault,
-                 noise_fault=arguments.noise_fault, fault_beams=fault_beams)
+                 noise_fault=arguments.noise_fault, fault_beams=fault_beams,
+                 restart_fault=arguments.restart_fault)
     report(result, arguments.beam)
 
     if arguments.output:
diff --git a/model/test_model.py b/model/test_model.py
index f32b0b1..ae2b390 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -146,8 +146,8 @@ def test_random_block_numpy():
     pi = ((a_q * x_i[:, None, :] - a_i * x_q[:, None, :]).sum(axis=2)) >> 7
     sums = [(pr[32 * n:32 * n + 32].sum(axis=0), pi[32 * n:32 * n + 32].sum(axis=0)) for n in range(2)]
     average = [(int(sums[0][0][k]), int(sums[0][1][k])) for k in range(4)]
-    average = [(average[k][0] + ((int(sums[1][0][k]) - average[k][0]) >> 2),
-                average[k][1] + ((int(sums[1][1][k]) - average[k][1]) >> 2)) for k in range(4)]
+    average = [(average[k][0] + ((int(sums[1][0][k]) - average[k][0]) >> 1),
+                average[k][1] + ((int(sums[1][1][k]) - average[k][1]) >> 1)) for k in range(4)]
     assert result.blocks[1].avg_r[beam] == average
 
     # Check r against a complex-valued sum of a x* within the floor error
@@ -164,7 +164,7 @@ def test_random_block_numpy():
                 re = ((a_i[:, row] * a_i[:, column] + a_q[:, row] * a_q[:, column]).sum(axis=1)) >> 7
                 im = ((a_q[:, row] * a_i[:, column] - a_i[:, row] * a_q[:, column]).sum(axis=1)) >> 7
                 matrix[n, row, column] = (re[32 * n:32 * n + 32].sum(), im[32 * n:32 * n + 32].sum())
-    avg_matrix = matrix[0] + ((matrix[1] - matrix[0]) >> 2)
+    avg_matrix = matrix[0] + ((matrix[1] - matrix[0]) >> 1)
     trace = int(sum(avg_matrix[k, k, 0] for k in range(4)))
     exponent = trace.bit_length() - 1
     shift = max(exponent - 14, 0)
@@ -172,6 +172,12 @@ def test_random_block_numpy():
     assert (block.trace, block.exponent, block.shift) == (trace, exponent, shift)
     normalised = np.clip(avg_matrix >> shift, -32768, 32767)
 
+    # Fill the lower triangle with the conjugate of the upper one, as the core does
+    # Summed on its own, a lower entry floors the other way and can be one off.
+    for row in range(4):
+        for column in range(row):
+            normalised[row, column] = (normalised[column, row, 0], -normalised[column, row, 1])
+
     # Detector
     s_i = int(x_i[32:64].sum())
     s_q = int(x_q[32:64].sum())
@@ -230,18 +236,23 @@ def test_gap_timing():
 
 
 def test_gap_restarts_sum():
-    # Gaps in frames 32 and 63 leave block 1 with 30 frames of pi = -1563 on beam 5
+    # Gaps in frames 32 and 63 leave block 1 with 30 frames of pi = -1563 on beam 5,
+    # so avg_r = -50016 + ((-46890 + 50016) >>> 1). Carried through the gap in
+    # frame 32, the sum starts from 31 frames of block 0: -48453 - 46890 = -95343,
+    # and -50016 + (-45327 >>> 1) = -50016 - 22664.
     frames = constant_frames(63, (1000, 0), 5, (0, 100))
     stream = stream_of(frames)
-    hand = {None: -49235, "carry": -61348, "no_fold": -50016, "stale": -50016}
+    hand = {None: -48453, "carry": -72680, "no_fold": -50016, "stale": -50016}
     for fault, value in hand.items():
         block = slc.run(stream, gaps=[32, 63], gap_fault=fault).blocks[1]
         print(f"    fault {fault}: avg_r[5][0] = {block.avg_r[5][0]}, hand (0, {value})")
         assert block.avg_r[5][0] == (0, value)
 
-    # The auxiliary covariance restarts too: 30 frames of 15625 against 32
+    # The auxiliary covariance restarts too: 30 frames of 15625 against 32, so
+    # avg_R = 500000 + (-31250 >>> 1)
     block = slc.run(stream, gaps=[32, 63]).blocks[1]
-    assert block.avg_R[0] == (500000 + ((468750 - 500000) >> 2), 0)
+    print(f"    avg_R[0] = {block.avg_R[0]}, hand (484375, 0)")
+    assert block.avg_R[0] == (484375, 0)
 
 
 def test_gap_packet_rule():
@@ -265,6 +276,109 @@ def test_gap_limits():
         raise AssertionError(f"gaps {gaps} were accepted")
 
 
+# Restart of avg_r after a block that updated the noise estimate
+
+RESTART_CONFIG = slc.Config(enables=1 << 5, mu=1, threshold=0x1000, noise=0x4000)
+
+
+def restart_run(middle, gaps=(), packet_frame=10, restart_fault=None):
+    # Beam 5 is (0, 100) in block 0, middle in block 1 and (0, 200) in block 2
+    # Per beat pi = -2000 m >>> 7, so the blocks sum -50016, then 0 or -50016, then -100000.
+    frames = constant_frames(32, (1000, 0), 5, (0, 100))
+    frames += constant_frames(32 - len(gaps), (1000, 0), 5, middle)
+    frames += constant_frames(32, (1000, 0), 5, (0, 200))
+    stream = stream_of(frames, packets={packet_frame: [slc.config_packet(RESTART_CONFIG)]})
+    return slc.run(stream, gaps=gaps, restart_fault=restart_fault)
+
+
+def show_restart(result, hand):
+    block1, block2 = result.blocks[1:3]
+    print(f"    block 1: flags {block1.flags:x}, complete {block1.complete}, pending {block1.pending:x}, "
+          f"avg_r[5][0] {block1.avg_r[5][0]}")
+    print(f"    block 2: flags {block2.flags:x}, restarted {block2.restarted:x}, "
+          f"avg_r[5][0] {block2.avg_r[5][0]}, hand (0, {hand})")
+
+
+def test_restart_after_unflagged():
+    # Block 1 is quiet, so N = 16384 - 2048 and the pending bit is set. Block 1
+    # blends to -50016 + (50016 >>> 1) = -25008, and block 2 restarts from its sum.
+    result = restart_run((0, 0))
+    show_restart(result, -100000)
+    block1, block2 = result.blocks[1:3]
+    assert block1.flags == 0 and block1.noise[5] == 14336 and block1.pending == 1 << 5
+    assert block1.avg_r[5][0] == (0, -25008)
+    assert block2.flags == 1 << 5 and block2.restarted == 1 << 5
+    assert block2.avg_r[5][0] == (0, -100000)
+
+    # Without the restart block 2 blends: -25008 + (-74992 >>> 1) = -62504
+    blended = restart_run((0, 0), restart_fault="never").blocks[2]
+    print(f"    without the restart: avg_r[5][0] {blended.avg_r[5][0]}, hand (0, -62504)")
+    assert blended.restarted == 0 and blended.avg_r[5][0] == (0, -62504)
+
+    # One bit rewritten at each decision is read by the fold of the same block,
+    # so quiet block 1 restarts from 0 and flagged block 2 blends to -100000 >>> 1
+    one_bit = restart_run((0, 0), restart_fault="one_bit").blocks[2]
+    print(f"    one bit per beam: avg_r[5][0] {one_bit.avg_r[5][0]}, hand (0, -50000)")
+    assert one_bit.avg_r[5][0] == (0, -50000)
+
+
+def test_flagged_then_flagged_blends():
+    # Block 1 is flagged on -50016 and leaves N0, so block 2 blends to
+    # -50016 + (-49984 >>> 1) = -75008
+    result = restart_run((0, 100))
+    show_restart(result, -75008)
+    block1, block2 = result.blocks[1:3]
+    assert block1.flags == 1 << 5 and block1.pending == 0 and block1.noise_valid == 0
+    assert block2.flags == 1 << 5 and block2.restarted == 0
+    assert block2.avg_r[5][0] == (0, -75008)
+
+    # A core that sets pending on a flagged block restarts from -100000
+    faulty = restart_run((0, 100), restart_fault="flagged").blocks[2]
+    assert faulty.avg_r[5][0] == (0, -100000)
+
+
+def test_incomplete_then_flagged_blends():
+    # A gap in timer frame 40 leaves block 1 quiet but incomplete. It sets no
+    # pending bit and updates no estimate, and block 2 blends -25008 to -62504.
+    result = restart_run((0, 0), gaps=[40])
+    show_restart(result, -62504)
+    block1, block2 = result.blocks[1:3]
+    assert not block1.complete and block1.flags == 0 and block1.pending == 0 and block1.noise_valid == 0
+    assert block1.avg_r[5][0] == (0, -25008)
+    assert block2.complete and block2.flags == 1 << 5 and block2.restarted == 0
+    assert block2.avg_r[5][0] == (0, -62504)
+
+    # A core that ignores the gap restarts from -100000
+    faulty = restart_run((0, 0), gaps=[40], restart_fault="incomplete").blocks[2]
+    assert faulty.avg_r[5][0] == (0, -100000)
+
+
+def test_disabled_then_flagged_blends():
+    # Beam 5 is enabled only from block 2, so quiet block 1 sets no pending bit
+    result = restart_run((0, 0), packet_frame=40)
+    show_restart(result, -62504)
+    block1, block2 = result.blocks[1:3]
+    assert result.configs[1] == slc.RESET_CONFIG and block1.pending == 0
+    assert block2.flags == 1 << 5 and block2.restarted == 0
+    assert block2.avg_r[5][0] == (0, -62504)
+    faulty = restart_run((0, 0), packet_frame=40, restart_fault="disabled").blocks[2]
+    assert faulty.avg_r[5][0] == (0, -100000)
+
+
+def test_reset_clears_restart():
+    # Take a new core as a core reset, which clears both bits before the first fold
+    frames = constant_frames(32, (1000, 0), 5, (0, 0))
+    chunk = frames[:slc.FRAMES_PER_BLOCK]
+    core = slc.Core()
+    core.process_block(0, chunk, RESTART_CONFIG)
+    assert core.pending[5] and core.restart[5]
+    core = slc.Core()
+    assert not any(core.pending) and not any(core.restart)
+    block, _ = core.process_block(0, constant_frames(32, (1000, 0), 5, (0, 100)), RESTART_CONFIG)
+    print(f"    first block after reset: restarted {block.restarted:x}, avg_r[5][0] {block.avg_r[5][0]}")
+    assert block.restarted == 0 and block.avg_r[5][0] == (0, -50016)
+
+
 # Frame lock and packets
 
 def frame_beats(value):
