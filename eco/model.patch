diff --git a/model/make_cases.py b/model/make_cases.py
index 0ea83b3..1b8f10b 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -192,6 +192,8 @@ def flag_table(run):
     lines = ["block  flagged main beams    trace       e"]
     for block in run.blocks:
         beams = "all" if block.flags == (1 << slc.MAIN_BEAMS) - 1 else slc.beam_list(block.flags)
+        if block.bypass:
+            beams += ", bypassed"
         lines.append(f"{block.index:5d}  {beams:20s}  "
                      f"{block.trace:10d}  {block.exponent:2d}")
     return lines
@@ -647,58 +649,121 @@ def case_first_block():
     return Case("first_block", "first noise estimate and its update", stream, run, description, figures)
 
 
-def case_config():
-    sigma = 200
-    scene = Scene(seed=505, blocks=5, sigma=sigma)
-    scene.add_source(10000, 0.0012, -30, [polar(1.0, 0), polar(0.5, -45), polar(0.7, 100), polar(0.3, -160)],
-                     blocks=[1, 2, 3, 4],
-                     leaks={5: (polar(0.35, 60), [1, 3, 4]),
-                            13: (polar(0.25, -110), [2]),
-                            21: (polar(0.4, 170), [3, 4])})
-    frames = scene.build()
-    check(scene.clipped == 0, f"{scene.clipped} samples clipped")
+def from_zero(run, frames, block, beam):
+    # Repeat a beam's steps of one block from zero weights, and count the output beats that would change
+    result = run.blocks[block]
+    matrix = slc.full_matrix(result.normalised)
+    shift = result.config.mu + min(result.exponent, 14)
+    weights, _ = slc.weight_steps([(0, 0)] * slc.AUX_BEAMS, result.rn[beam], matrix, shift)
+    produced = [beat for _, beat in beam_beats(run, block, beam)]
+    changed = sum(1 for mine, theirs in zip(produced, cancelled_beats(frames, block, beam, weights))
+                  if mine != theirs)
+    return weights, changed
 
-    initial = 2 * sigma * sigma
-    first = slc.Config(enables=mask([5, 13]), mu=1, threshold=0x1000, noise=initial)
-    early = slc.Config(enables=mask([5]), mu=3, threshold=0x0C00, noise=initial)
-    late = slc.Config(enables=mask([5, 13]), mu=2, threshold=0x1000, noise=initial)
-    before = slc.Config(enables=mask([5, 13, 21]), mu=4, threshold=0x1000, noise=initial)
-    after = slc.Config(enables=mask([5, 13]), mu=4, threshold=0x1000, noise=initial)
-    packets = {13: [slc.config_packet(first, ignored=(0x1ABC, 0x2_DEAD_BEEF))],
-               41: [slc.config_packet(early)],
-               59: [slc.config_packet(late)],
-               96: [slc.config_packet(before)],
-               97: [slc.config_packet(after, ignored=(0x0F0F, 0x1_2345_6789))]}
+
+def beam_beats(run, block, beam):
+    start = block * slc.FRAMES_PER_BLOCK
+    return [run.output[(start + frame) * slc.MAIN_BEAMS + beam] for frame in range(slc.FRAMES_PER_BLOCK)]
+
+
+def block_terms(run, block):
+    # Averages of the block before and sums of the block, r of every beam first, then R
+    before = run.blocks[block - 1]
+    now = run.blocks[block]
+    averages = [part for beam in before.avg_r for entry in beam for part in entry]
+    averages += [part for entry in before.avg_R for part in entry]
+    sums = [part for beam in now.sum_r for entry in beam for part in entry]
+    sums += [part for entry in now.sum_R for part in entry]
+    return averages, sums
+
+
+def config_entries(beams):
+    # Positions of the r entries of some beams and of every R entry in block_terms' lists
+    entries = [2 * (slc.AUX_BEAMS * beam + k) + part for beam in beams
+               for k in range(slc.AUX_BEAMS) for part in range(2)]
+    first = 2 * slc.AUX_BEAMS * slc.MAIN_BEAMS
+    return entries + list(range(first, first + 2 * len(slc.R_ENTRIES)))
+
+
+class ConfigScene:
+    # Blocks 0 to 4 are release 2.1's case, and the blocks from 5 on take noise of their own
+    sigma = 200
     first_number = 300
-    stream = assemble(frames, first_number, packets, standard_prefix(scene, first_number))
-    run = model_run(stream, frames, packets)
+    bypassed = 5
+
+    def __init__(self, test_signal=True, clean_blocks=0):
+        # Keep clean blocks in the bypass after the test signal, for the integration figures
+        self.first_update = self.bypassed + 1 + clean_blocks
+        later = list(range(self.bypassed, self.first_update + 1))
+        echo = (10000, 0.0012, -30, [polar(1.0, 0), polar(0.5, -45), polar(0.7, 100), polar(0.3, -160)])
+        self.early = Scene(seed=505, blocks=5, sigma=self.sigma)
+        self.early.add_source(*echo, blocks=[1, 2, 3, 4],
+                              leaks={5: (polar(0.35, 60), [1, 3, 4]),
+                                     13: (polar(0.25, -110), [2]),
+                                     21: (polar(0.4, 170), [3, 4])})
+        self.frames = self.early.build()
+        check(self.early.clipped == 0, f"{self.early.clipped} samples clipped")
+
+        # Go on with the echo, and fill the bypassed block with a test signal from another direction
+        self.late = Scene(seed=515, blocks=self.first_update + 1, sigma=self.sigma)
+        self.late.add_source(*echo, blocks=later, leaks={5: (polar(0.35, 60), later), 9: (polar(0.3, -20), later)})
+        if test_signal:
+            self.late.add_source(6000, -0.004, 75, [polar(0.4, 120), polar(1.0, 0), polar(0.3, -30), polar(0.8, 60)],
+                                 blocks=[5], leaks={5: (polar(0.5, -80), [5]), 9: (polar(0.4, 30), [5])})
+        self.frames += self.late.build()[5 * slc.FRAMES_PER_BLOCK:]
+        check(self.late.clipped == 0, f"{self.late.clipped} samples clipped")
+
+        initial = 2 * self.sigma * self.sigma
+        self.configs = {
+            "first": slc.Config(enables=mask([5, 13]), mu=1, threshold=0x1000, noise=initial),
+            "early": slc.Config(enables=mask([5]), mu=3, threshold=0x0C00, noise=initial),
+            "late": slc.Config(enables=mask([5, 13]), mu=2, threshold=0x1000, noise=initial),
+            "before": slc.Config(enables=mask([5, 13, 21]), mu=4, threshold=0x1000, noise=initial),
+            "after": slc.Config(enables=mask([5, 13]), mu=4, threshold=0x1000, noise=initial),
+            "bypass": slc.Config(enables=mask([5, 9, 13]), mu=slc.BYPASS_MU, threshold=0x1000, noise=initial),
+            "resume": slc.Config(enables=mask([5, 9, 13]), mu=2, threshold=0x1000, noise=initial)}
+        configs = self.configs
+        self.packets = {13: [slc.config_packet(configs["first"], ignored=(0x1ABC, 0x2_DEAD_BEEF))],
+                        41: [slc.config_packet(configs["early"])],
+                        59: [slc.config_packet(configs["late"])],
+                        96: [slc.config_packet(configs["before"])],
+                        97: [slc.config_packet(configs["after"], ignored=(0x0F0F, 0x1_2345_6789))],
+                        129: [slc.config_packet(configs["bypass"])],
+                        slc.FRAMES_PER_BLOCK * self.first_update: [slc.config_packet(configs["resume"])]}
+        prefix = standard_prefix(self.early, self.first_number)
+        self.stream = assemble(self.frames, self.first_number, self.packets, prefix)
+
+    def suppression(self, beam, block, weights):
+        return suppression(self.early if block < 5 else self.late, beam, block, weights)
+
+
+def case_config():
+    scene = ConfigScene()
+    frames = scene.frames
+    stream = scene.stream
+    configs = scene.configs
+    run = model_run(stream, frames, scene.packets)
 
     # Configuration per block
-    check(run.configs == [slc.RESET_CONFIG, first, late, before, after],
+    order = ["first", "late", "before", "after", "bypass", "resume"]
+    check(run.configs == [slc.RESET_CONFIG] + [configs[name] for name in order],
           f"configurations per block are {run.configs}")
-    expected_flags = [[], [5], [13], [5, 21], [5]]
+    check(run.packet_blocks[-2:] == [5, 6], f"mu 15 is set and lifted at blocks {run.packet_blocks[-2:]}")
+    expected_flags = [[], [5], [13], [5, 21], [5], [5, 9], [5, 9]]
     for block, beams in zip(run.blocks, expected_flags):
         check(block.flags == mask(beams), f"block {block.index} flags {slc.beam_list(block.flags)}")
 
     # Beam 5 continues from its block 1 weights in block 3
     block1, block3 = run.blocks[1], run.blocks[3]
     check(block3.steps[5][0] == block1.weights[5], "beam 5 does not start block 3 from its block 1 weights")
-    matrix = slc.full_matrix(block3.normalised)
-    shift = block3.config.mu + min(block3.exponent, 14)
-    restart, _ = slc.weight_steps([(0, 0)] * 4, block3.rn[5], matrix, shift)
-    continued = suppression(scene, 5, 3, block3.weights[5])
-    restarted = suppression(scene, 5, 3, restart)
+    restart, differs = from_zero(run, frames, 3, 5)
+    continued = scene.suppression(5, 3, block3.weights[5])
+    restarted = scene.suppression(5, 3, restart)
     check(continued - restarted >= 10, f"restarting from zero changes little ({continued:.1f}, {restarted:.1f} dB)")
-    differs = 0
-    for frame in range(3 * slc.FRAMES_PER_BLOCK, 4 * slc.FRAMES_PER_BLOCK):
-        aux = [slc.unpack_beat(beat) for beat in frames[frame][:slc.AUX_BEAMS]]
-        samples = slc.unpack_beat(frames[frame][slc.AUX_BEAMS + 5])
-        wrong = slc.pack_beat([slc.cancel(samples[t], [aux[k][t] for k in range(4)], restart) for t in range(2)])
-        differs += wrong != run.output[frame * slc.MAIN_BEAMS + 5][1]
     check(differs > 0, "the output of block 3 does not show where beam 5 started")
 
     # Quiet enabled blocks restart avg_r in the next block, flagged or disabled ones do not
-    expected_restarts = [[], [], [13], [5], [13]]
+    expected_restarts = [[], [], [13], [5], [13], [13], [13]]
     for block, beams in zip(run.blocks, expected_restarts):
         check(block.restarted == mask(beams), f"block {block.index} restarts {slc.beam_list(block.restarted)}")
     restart_faults = [("no restart", "never", [2, 3]),
@@ -708,37 +773,140 @@ def case_config():
     restart_counts = []
     for label, fault, shown in restart_faults:
         other = slc.run(stream, restart_fault=fault)
-        per_block = [differing_beats(run, other, block) for block in range(1, 5)]
+        per_block = [differing_beats(run, other, block) for block in range(1, 7)]
         check(all(per_block[block - 1] > 0 for block in shown),
               f"blocks {shown} are the same with {label}")
         restart_counts.append((label, per_block))
 
-    figures = ["Flags by block: 0 none, 1 beam 5, 2 beam 13, 3 beams 5 and 21, 4 beam 5.", "",
+    # Block 5 is bypassed between blocks that step flagged beams at other step sizes
+    block4, block5, block6 = run.blocks[4:7]
+    check([block.index for block in run.blocks if block.bypass] == [5],
+          f"bypassed blocks are {[block.index for block in run.blocks if block.bypass]}")
+    check(block4.config.mu != slc.BYPASS_MU and block6.config.mu not in (slc.BYPASS_MU, block4.config.mu),
+          "the blocks around the bypass do not run at two other step sizes")
+    check(sorted(block4.steps) == [5] and block5.steps == {} and sorted(block6.steps) == [5, 9],
+          "the engine does not step block 4, hold block 5 and step block 6")
+
+    # Every beat of block 5 leaves as it came in, with its excision flag low
+    start = 5 * slc.FRAMES_PER_BLOCK
+    unchanged = [(slc.TAG_FIRST if beam == 0 else 0, frames[start + frame][slc.AUX_BEAMS + beam])
+                 for frame in range(slc.FRAMES_PER_BLOCK) for beam in range(slc.MAIN_BEAMS)]
+    first_beat = start * slc.MAIN_BEAMS
+    check(run.output[first_beat:first_beat + len(unchanged)] == unchanged, "block 5 does not leave as it came in")
+    check(all(tag & slc.TAG_EXCISED for tag, _ in beam_beats(run, 4, 5) + beam_beats(run, 6, 5)),
+          "beam 5 is not excised in blocks 4 and 6")
+
+    # Beam 5 holds its block 4 weights through the bypass and continues from them in block 6
+    check(block4.bank_valid >> 5 & 1 and block5.flagged(5), "beam 5 is not flagged with weights in block 5")
+    check(block5.weights == block4.weights and block5.pointer == block4.pointer
+          and block5.bank_valid == block4.bank_valid, "the bypass changed a weight, bank pointer or valid bit")
+    check(block6.steps[5][0] == block4.weights[5], "beam 5 does not start block 6 from its block 4 weights")
+    restart6, differs6 = from_zero(run, frames, 6, 5)
+    check(differs6 > 0, "the output of block 6 does not show where beam 5 started")
+
+    # Beam 9, never updated, is flagged in the bypass and updated from zero in block 6
+    check(not any(block.bank_valid >> 9 & 1 for block in run.blocks[:6]) and block5.flagged(9),
+          "beam 9 has weights before block 6 or is not flagged in block 5")
+    check(block6.steps[9][0] == [(0, 0)] * slc.AUX_BEAMS and block6.bank_valid >> 9 & 1,
+          "beam 9 is not updated from zero in block 6")
+
+    # Each part of the bypass must show in the output of both beams
+    bypass_faults = [("mu 15 taken as a step size (release 2.1)", "step_size", {5: [5, 9], 6: [5, 9]}),
+                     ("flagged beams stepped in the bypassed block", "steps", {6: [5, 9]}),
+                     ("flagged beams excised in the bypassed block", "excise", {5: [5, 9]})]
+    bypass_counts = []
+    for label, fault, shown in bypass_faults:
+        other = slc.run(stream, bypass_fault=fault)
+        for block, beams in shown.items():
+            for beam in beams:
+                check(beam_beats(run, block, beam) != beam_beats(other, block, beam),
+                      f"beam {beam} in block {block} is the same with {label}")
+        bypass_counts.append((label, [differing_beats(run, other, block) for block in range(1, 7)]))
+        if fault == "step_size":
+            release = other
+
+    # The first update after the bypass reads avg(4) / 4 + sum(5) / 4 + sum(6) / 2 for the
+    # r of beams 5 and 9, which never restart here, and for R
+    entries = config_entries([5, 9])
+    averages, bypassed = block_terms(run, 5)
+    _, sums = block_terms(run, 6)
+    updated = [part for beam in block6.avg_r for entry in beam for part in entry]
+    updated += [part for entry in block6.avg_R for part in entry]
+    farthest = max(abs(updated[i] - (averages[i] / 4 + bypassed[i] / 4 + sums[i] / 2)) for i in entries)
+    check(farthest <= 1, f"the first update after the bypass lies {farthest} from avg / 4 + sum / 4 + sum / 2")
+    check(not (block5.restarted | block6.restarted) & mask([5, 9]), "beam 5 or 9 restarts around the bypass")
+    trace_terms = [sum(block.avg_R[entry][0] for entry in range(slc.AUX_BEAMS)) / 8 for block in run.blocks[3:4]]
+    trace_terms += [sum(block.sum_R[entry][0] for entry in range(slc.AUX_BEAMS)) * weight
+                    for block, weight in zip(run.blocks[4:7], (1 / 8, 1 / 4, 1 / 2))]
+    shares = [100 * term / block6.trace for term in trace_terms]
+
+    # Suppression at the first update, as the case runs, as release 2.1 runs it and with a clean block 5
+    clean = ConfigScene(test_signal=False)
+    clean_run = slc.run(clean.stream)
+    rows = [("as the case runs", [scene.suppression(beam, 6, block6.weights[beam]) for beam in (5, 9)]),
+            ("mu 15 as a step size (release 2.1)",
+             [scene.suppression(beam, 6, release.blocks[6].weights[beam]) for beam in (5, 9)]),
+            ("block 5 without the test signal",
+             [clean.suppression(beam, 6, clean_run.blocks[6].weights[beam]) for beam in (5, 9)])]
+
+    figures = ["Flags by block: 0 none, 1 beam 5, 2 beam 13, 3 beams 5 and 21, 4 beam 5, 5 and 6",
+               "beams 5 and 9. Block 5 is bypassed.", "",
                "Weights of beam 5 (auxiliary beams 32 to 35):",
                f"  after block 1:  {block1.weights[5]}",
                f"  after block 3:  {block3.weights[5]}",
-               f"  block 3 from zero instead: {restart}", "",
+               f"  block 3 from zero instead: {restart}",
+               f"  after block 4, held through block 5:  {block4.weights[5]}",
+               f"  after block 6:  {block6.weights[5]}",
+               f"  block 6 from zero instead: {restart6}",
+               f"Weights of beam 9 after block 6, from zero: {block6.weights[9]}", "",
                f"Beam 5 echo suppression in block 3: {continued:.1f} dB continuing from block 1,",
-               f"{restarted:.1f} dB if the engine started from zero, and {differs} of 64 output beats",
+               f"{restarted:.1f} dB if the engine started from zero, and {differs} of the "
+               f"{slc.FRAMES_PER_BLOCK} output beats",
                "of beam 5 in block 3 differ between the two.",
-               f"Beam 13 echo suppression in block 2: {suppression(scene, 13, 2, run.blocks[2].weights[13]):.1f} dB.",
-               f"Beam 21 echo suppression in block 3: {suppression(scene, 21, 3, block3.weights[21]):.1f} dB.",
+               f"Beam 13 echo suppression in block 2: {scene.suppression(13, 2, run.blocks[2].weights[13]):.1f} dB.",
+               f"Beam 21 echo suppression in block 3: {scene.suppression(21, 3, block3.weights[21]):.1f} dB.",
+               f"Beam 5 echo suppression in block 4: {scene.suppression(5, 4, block4.weights[5]):.1f} dB.",
                "",
-               "The average of r restarts from the block's sum for beam 13 in blocks 2 and 4 and",
-               "for beam 5 in block 3, each after a complete block in which the beam was enabled",
-               "and not flagged. Beam 5 blends in block 4 after its flagged block 3, and beam 21",
-               "blends in block 3 because it was disabled in block 2.",
+               "The average of r restarts from the block's sum for beam 13 in blocks 2 and 4 to 6",
+               "and for beam 5 in block 3, each after a complete block in which the beam was",
+               "enabled and not flagged. Beam 5 blends in block 4 after its flagged block 3, and",
+               "beam 21 blends in block 3 because it was disabled in block 2.",
                "",
-               "Output beats of blocks 1 to 4 that change with a restart fault (of 1024 each):"]
-    width = max(len(label) for label, _ in restart_counts)
+               "Output beats of blocks 1 to 6 that change with a restart fault (of 1024 each):"]
+    width = max(len(label) for label, _ in restart_counts + bypass_counts)
     figures += [f"  {label.ljust(width)}  {' '.join(f'{count:4d}' for count in per_block)}"
                 for label, per_block in restart_counts]
+    figures += ["", "Output beats of blocks 1 to 6 that change with a bypass fault (of 1024 each):"]
+    figures += [f"  {label.ljust(width)}  {' '.join(f'{count:4d}' for count in per_block)}"
+                for label, per_block in bypass_counts]
+    figures += ["", f"Beam 5 continues in block 6 from its block 4 weights, and {differs6} of its "
+                f"{slc.FRAMES_PER_BLOCK} output beats",
+                "there differ from those of a start from zero.", "",
+                "First update after the bypass (block 6). Beams 5 and 9 are flagged in block 5",
+                "and do not restart, so their average of r, like the average of R, reads",
+                f"avg(4) / 4 + sum(5) / 4 + sum(6) / 2, within {farthest:.2f} of the model on every entry.",
+                f"Trace of R at block 6: {block6.trace}. Block 6 gives {shares[3]:.1f}% of it, the test",
+                f"signal's block 5 {shares[2]:.1f}%, block 4 {shares[1]:.1f}% and blocks 0 to 3 {shares[0]:.1f}%.",
+                "",
+                "Echo suppression at the first update, block 6 (dB):"]
+    label_width = max(len(label) for label, _ in rows)
+    figures.append(f"  {''.ljust(label_width)}  beam 5  beam 9")
+    figures += [f"  {label.ljust(label_width)}  {values[0]:6.1f}  {values[1]:6.1f}" for label, values in rows]
+    taken = [scene.suppression(beam, 5, release.blocks[5].weights[beam]) for beam in (5, 9)]
+    taken_shift = slc.BYPASS_MU + min(block5.exponent, 14)
+    figures += ["", f"Release 2.1 steps beams 5 and 9 in block 5 with a shift of {taken_shift} and excises them,",
+                f"which takes {taken[0]:.1f} dB of echo and test signal off beam 5 and {taken[1]:.1f} dB off "
+                "beam 9. The",
+                "bypass passes both whole."]
 
     description = [
-        "Configuration packets and weight banks. Noise has sigma 200 per part, and one",
-        "echo (amplitude 10000) reaches the auxiliary beams in blocks 1 to 4. It leaks",
-        "into beam 5 in blocks 1, 3 and 4, beam 13 in block 2 and beam 21 in blocks 3",
-        "and 4. Beams 5, 13 and 21 are local beams 1, 3 and 5 of partition 1.",
+        "Configuration packets, weight banks and the bypass at mu 15. Noise has sigma 200",
+        "per part, and one echo (amplitude 10000) reaches the auxiliary beams in blocks 1",
+        "to 6. It leaks into beam 5 in blocks 1 and 3 to 6, beam 13 in block 2, beam 21",
+        "in blocks 3 and 4 and beam 9 in blocks 5 and 6. A test signal (amplitude 6000)",
+        "from another direction fills block 5 and leaks into beams 5 and 9. Beams 5, 9, 13",
+        "and 21 are local beams 1, 2, 3 and 5 of partition 1. Blocks 0 to 4 are those of",
+        "release 2.1's case, and blocks 5 and 6 take noise of their own.",
         "Packets:",
         "  before frame 13 (mid block 0): beams 5 and 13, mu 1, with its ignored bits",
         "    set, active in block 1",
@@ -749,6 +917,10 @@ def case_config():
         "    and 21, mu 4, active in block 3",
         "  before frame 97, directly after the first frame of block 3: beams 5 and 13,",
         "    mu 4, which must wait for block 4",
+        "  before frame 129, directly after the first frame of block 4: beams 5, 9 and",
+        "    13, mu 15, which must wait for block 5",
+        "  before frame 192, directly before the first frame of block 6: beams 5, 9 and",
+        "    13, mu 2, active in block 6",
         "Beam 5 is flagged in block 1, not in block 2 while beam 13 of the same",
         "partition is, and again in block 3, where it must continue from its own",
         "block 1 weights.",
@@ -756,8 +928,18 @@ def case_config():
         "beam 5 is quiet in block 2 and flagged in block 3, so both restart their",
         "average of r. Beam 5 is flagged in blocks 3 and 4 and blends in block 4, and",
         "beam 21, enabled at the boundary of block 3, blends there.",
+        "Bypass: block 5 runs at mu 15 between block 4 at mu 4 and block 6 at mu 2. Beam",
+        "5 is flagged in all three, and beam 9 in blocks 5 and 6. Block 5 must leave",
+        "exactly as it came in, with every excision flag low, while the weight steps of",
+        "block 4 run during it at mu 4. Beam 5 keeps its block 4 weights through block 5",
+        "and continues from them in block 6.",
+        "Review finding DR-22: beam 9 is never updated before block 6, so its bank",
+        "pointer is 0 and that bank was never written. It is flagged in block 5, where",
+        "nothing may read the bank for output, and updated from zero in block 6.",
+        "Review finding DR-23: the first update after the bypass carries block 5 at a",
+        "quarter and block 4 at an eighth.",
     ]
-    return Case("config", "configuration timing and weight banks", stream, run, description, figures)
+    return Case("config", "configuration timing, weight banks and bypass", stream, run, description, figures)
 
 
 def case_lookalike():
@@ -1157,7 +1339,8 @@ def write_readme(root, cases):
               "output. In ``first_block`` every noise fault is confined to partition 0 or one",
               "of its beams, so that the case covers the estimates of a single partition.",
               "The ``info.txt`` of ``config`` and ``gap_middle`` lists the restart faults of",
-              "the average of ``r`` in the same way.", "",
+              "the average of ``r`` in the same way, and that of ``config`` the faults of the",
+              "bypass at mu 15. One of them takes mu 15 as a step size, as release 2.1 does.", "",
               "File format", "-----------", "",
               "Every file begins with a ``//`` comment line (``#`` in ``info.txt``), which",
               "``$readmemh`` skips.", "",
diff --git a/model/slc_model.py b/model/slc_model.py
index 370f5db..6ba4cee 100644
--- a/model/slc_model.py
+++ b/model/slc_model.py
@@ -14,6 +14,7 @@ BEATS_PER_FRAME = AUX_BEAMS + MAIN_BEAMS
 PARTITIONS = 4
 WEIGHT_STEPS = 4
 WEIGHT_FRACTION = 12
+BYPASS_MU = 15
 
 FRAME_MARK = 0xF7A5
 CONFIG_WORD = 0xC3D20002
@@ -305,6 +306,9 @@ class BlockResult:
     bank_valid: int
     pending: int
     restarted: int
+    bypass: bool
+    sum_r: list
+    sum_R: list
 
     def flagged(self, beam):
         return bool(self.flags >> beam & 1)
@@ -314,23 +318,27 @@ GAP_FAULTS = (None, "carry", "carry_aux", "no_fold", "noise_update", "edge_only"
 NOISE_FAULTS = (None, "high", "low", "flagged", "frozen")
 NOISE_OFFSETS = {"high": 1, "low": -1}
 RESTART_FAULTS = (None, "never", "one_bit", "flagged", "incomplete", "disabled")
+BYPASS_FAULTS = (None, "step_size", "steps", "excise")
 ALL_BEAMS = (1 << MAIN_BEAMS) - 1
 
 
 class Core:
     def __init__(self, conjugate_cross=False, gap_fault=None, noise_fault=None, fault_beams=ALL_BEAMS,
-                 restart_fault=None):
+                 restart_fault=None, bypass_fault=None):
         if gap_fault not in GAP_FAULTS:
             raise ValueError(f"unknown gap fault {gap_fault}")
         if noise_fault not in NOISE_FAULTS:
             raise ValueError(f"unknown noise fault {noise_fault}")
         if restart_fault not in RESTART_FAULTS:
             raise ValueError(f"unknown restart fault {restart_fault}")
+        if bypass_fault not in BYPASS_FAULTS:
+            raise ValueError(f"unknown bypass fault {bypass_fault}")
         self.conjugate_cross = conjugate_cross
         self.gap_fault = gap_fault
         self.noise_fault = noise_fault
         self.fault_beams = fault_beams
         self.restart_fault = restart_fault
+        self.bypass_fault = bypass_fault
         self.stored_r = [[[0, 0] for _ in range(AUX_BEAMS)] for _ in range(MAIN_BEAMS)]
         self.stored_R = [[0, 0] for _ in R_ENTRIES]
         self.avg_r = [[[0, 0] for _ in range(AUX_BEAMS)] for _ in range(MAIN_BEAMS)]
@@ -463,6 +471,15 @@ class Core:
         normalised = [(sat16(real >> shift), sat16(imag >> shift)) for real, imag in self.avg_R]
         matrix = full_matrix(normalised)
 
+        # Bypass the canceller at mu 15 and hold every beam's weights
+        # The faults take mu 15 as a step size as release 2.1 does, step the
+        # flagged beams in the bypass, or cancel them there. Only the last can
+        # cancel a beam never updated, and it reads that beam's bank as zeros
+        # where a core would read a bank that was never written.
+        bypass = config.mu == BYPASS_MU and self.bypass_fault != "step_size"
+        stepping = flags if not bypass or self.bypass_fault == "steps" else 0
+        excising = flags if not bypass or self.bypass_fault == "excise" else 0
+
         # Update weights of flagged beams
         step_shift = config.mu + min(exponent, 14)
         rn_used = {}
@@ -470,7 +487,7 @@ class Core:
         for local in range(MAIN_BEAMS // PARTITIONS):
             for partition in range(PARTITIONS):
                 beam = PARTITIONS * local + partition
-                if not flags >> beam & 1:
+                if not stepping >> beam & 1:
                     continue
                 rn = [(real >> shift, imag >> shift) for real, imag in self.avg_r[beam]]
                 start = self.last_weights(beam)
@@ -492,7 +509,7 @@ class Core:
             for beam in range(MAIN_BEAMS):
                 beat = beats[AUX_BEAMS + beam]
                 tag = TAG_FIRST if beam == 0 else 0
-                if flags >> beam & 1:
+                if excising >> beam & 1:
                     weights = self.banks[self.pointer[beam]][beam]
                     samples = unpack_beat(beat)
                     cleaned = [cancel(samples[t], [aux[k][t] for k in range(AUX_BEAMS)], weights)
@@ -527,6 +544,9 @@ class Core:
             bank_valid=sum(1 << beam for beam in range(MAIN_BEAMS) if self.bank_valid[beam]),
             pending=sum(1 << beam for beam in range(MAIN_BEAMS) if self.pending[beam]),
             restarted=restarted,
+            bypass=bypass,
+            sum_r=[[tuple(part) for part in beam] for beam in cur_r],
+            sum_R=[tuple(entry) for entry in cur_R],
         )
         return result, output
 
@@ -542,7 +562,7 @@ class Run:
 
 
 def run(stream, conjugate_cross=False, gaps=(), gap_fault=None, noise_fault=None, fault_beams=ALL_BEAMS,
-        restart_fault=None):
+        restart_fault=None, bypass_fault=None):
     decoded = decode(stream)
     frames = decoded.frames
 
@@ -561,7 +581,7 @@ def run(stream, conjugate_cross=False, gaps=(), gap_fault=None, noise_fault=None
     packet_blocks = [next((block for block in range(blocks) if packet.frames_before <= taken_before[block]),
                           blocks) for packet in decoded.packets]
 
-    core = Core(conjugate_cross, gap_fault, noise_fault, fault_beams, restart_fault)
+    core = Core(conjugate_cross, gap_fault, noise_fault, fault_beams, restart_fault, bypass_fault)
     results = []
     output = []
     for block in range(blocks):
@@ -606,7 +626,8 @@ def report(result, beam=None):
     for block in result.blocks:
         print(f"block {block.index}: complete {int(block.complete)}, gaps {block.gaps}, trace {block.trace}, "
               f"e {block.exponent}, s {block.shift}, mu {block.config.mu}, "
-              f"flagged {beam_list(block.flags)}, restarted {beam_list(block.restarted)}")
+              f"flagged {beam_list(block.flags)}, restarted {beam_list(block.restarted)}"
+              + (", bypass" if block.bypass else ""))
         if beam is not None:
             print(f"  beam {beam}: S {block.coherent_sum[beam]}, P {block.power[beam]}, "
                   f"Nu {block.noise_used[beam]}, N {block.noise[beam]}, "
@@ -628,13 +649,15 @@ def main():
                         help="main beams that the noise fault hits, for example 0,4,8 (default all)")
     parser.add_argument("--restart-fault", choices=[fault for fault in RESTART_FAULTS if fault],
                         help="restart avg_r as a faulty core would")
+    parser.add_argument("--bypass-fault", choices=[fault for fault in BYPASS_FAULTS if fault],
+                        help="handle the bypass at mu 15 as a faulty core would")
     arguments = parser.parse_args()
 
     gaps = [int(frame) for frame in arguments.gaps.split(",") if frame.strip()]
     fault_beams = sum(1 << int(beam) for beam in arguments.fault_beams.split(",") if beam.strip()) or ALL_BEAMS
     result = run(read_hex(arguments.stream), gaps=gaps, gap_fault=arguments.gap_fault,
                  noise_fault=arguments.noise_fault, fault_beams=fault_beams,
-                 restart_fault=arguments.restart_fault)
+                 restart_fault=arguments.restart_fault, bypass_fault=arguments.bypass_fault)
     report(result, arguments.beam)
 
     if arguments.output:
diff --git a/model/test_model.py b/model/test_model.py
index ae2b390..43cd7ba 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -379,6 +379,201 @@ def test_reset_clears_restart():
     assert block.restarted == 0 and block.avg_r[5][0] == (0, -50016)
 
 
+# Bypass at mu 15
+
+BYPASS = 15
+PASSED = slc.pack_beat([(0, 100), (0, 100)])
+
+
+def mu_stream(mus, frames=None, noise=0x4000):
+    # Block b runs with mus[b - 1], sent in the middle of the block before
+    frames = frames or constant_frames(slc.FRAMES_PER_BLOCK * (len(mus) + 1), (1000, 0), 5, (0, 100))
+    packets = {slc.FRAMES_PER_BLOCK * block + 10:
+               [slc.config_packet(slc.Config(enables=1 << 5, mu=mu, threshold=0x1000, noise=noise))]
+               for block, mu in enumerate(mus)}
+    return stream_of(frames, packets=packets)
+
+
+def beam_output(result, block, beam):
+    # The distinct output beats of one beam in one block
+    first = block * slc.FRAMES_PER_BLOCK
+    return {result.output[(first + frame) * slc.MAIN_BEAMS + beam] for frame in range(slc.FRAMES_PER_BLOCK)}
+
+
+def shown(beats):
+    return ", ".join(f"{tag:x} {beat:016x}" for tag, beat in sorted(beats))
+
+
+def test_bypass_passes_block():
+    # Beam 5 is flagged in block 1 as in the hand block, P 640000 against T Nu
+    result = slc.run(mu_stream([BYPASS]))
+    block = result.blocks[1]
+    print(f"    block 1: flags {block.flags:x}, pending {block.pending:x}, N valid {block.noise_valid:x}, "
+          f"beam 5 leaves {shown(beam_output(result, 1, 5))}")
+    assert block.flags == 1 << 5 and block.pending == 0 and block.noise_valid == 0
+
+    # Every beat leaves as it came in, (0, 100) twice on beam 5, with the excision flag low
+    # Taken as a step size, mu 15 would shift by 29 and excise beam 5 to (0, 99).
+    assert beam_output(result, 1, 5) == {(0, PASSED)}
+    first = slc.FRAMES_PER_BLOCK * slc.MAIN_BEAMS
+    assert all(tag & slc.TAG_EXCISED == 0 for tag, _ in result.output[first:2 * first])
+
+    # Block 0 had the same input and every beam disabled, so its output is the input too
+    assert result.output[first:2 * first] == result.output[:first]
+
+
+def test_bypass_keeps_weights():
+    # Block 0 steps beam 5 from zero to (0, -410) into bank 1, as in the hand block
+    frames = constant_frames(slc.FRAMES_PER_BLOCK, (1000, 0), 5, (0, 100))
+    core = slc.Core()
+    core.process_block(0, frames, slc.Config(enables=1 << 5, mu=1))
+    banks = [[list(weights) for weights in bank] for bank in core.banks]
+    print(f"    after block 0: pointer {core.pointer[5]}, valid {core.bank_valid[5]}, "
+          f"weights {core.banks[1][5]}")
+    assert core.pointer[5] == 1 and core.bank_valid[5] and core.banks[1][5] == [(0, -410)] + [(0, 0)] * 3
+
+    # Bypassed block 1 flags beam 5 again and leaves both banks, the pointers and valid bits alone
+    block, output = core.process_block(1, frames, slc.Config(enables=1 << 5, mu=BYPASS))
+    print(f"    bypassed block 1: flags {block.flags:x}, steps {block.steps}, pointer {core.pointer[5]}")
+    assert block.flags == 1 << 5 and block.steps == {}
+    assert core.banks == banks and core.pointer == [0] * 5 + [1] + [0] * 26
+    assert core.bank_valid == [beam == 5 for beam in range(slc.MAIN_BEAMS)]
+    assert output[5] == (0, PASSED)
+
+    # Block 2 starts from (0, -410): D = -3126 * 4096 + 31250 * 410 = 8404, >>> 16 = 0,
+    # so the weight stays and is written into bank 0
+    block, output = core.process_block(2, frames, slc.Config(enables=1 << 5, mu=2))
+    print(f"    block 2: start {block.steps[5][0][0]}, pointer {core.pointer[5]}, bank 0 {core.banks[0][5][0]}")
+    assert block.steps[5] == [[(0, -410)] + [(0, 0)] * 3] * 5
+    assert core.pointer[5] == 0 and core.banks[0][5] == core.banks[1][5]
+    assert output[5] == (slc.TAG_EXCISED, 0)
+
+
+def test_bypass_between_step_sizes():
+    # Block 1 at mu 2 (shift 16), bypassed block 2, block 3 at mu 1 (shift 15). The
+    # averages stay -50016 and 500000, so rn = -3126 and Rn = 31250 in every block.
+    result = slc.run(mu_stream([2, BYPASS, 1]))
+    blocks = result.blocks
+
+    # Block 1 steps during block 2: D = -12804096 + 31250 * W, W += D >>> 16
+    # -195.4 -> -196, -101.9 -> -102, -53.3 -> -54, -27.5 -> -28
+    hand_1 = [(0, -196), (0, -298), (0, -352), (0, -380)]
+    steps_1 = [step[0] for step in blocks[1].steps[5][1:]]
+    print(f"    block 1 at mu 2: W32 {steps_1}, hand {hand_1}")
+    assert steps_1 == hand_1
+
+    # cim = 380000, (380000 + 2048) >>> 12 = 93, so y = (0, 7)
+    print(f"    beam 5 leaves blocks 1 to 3 as {' / '.join(shown(beam_output(result, n, 5)) for n in (1, 2, 3))}")
+    assert beam_output(result, 1, 5) == {(slc.TAG_EXCISED, slc.pack_beat([(0, 7), (0, 7)]))}
+    assert blocks[2].steps == {} and blocks[2].weights[5] == [(0, -380)] + [(0, 0)] * 3
+    assert beam_output(result, 2, 5) == {(0, PASSED)}
+
+    # Block 3 from (0, -380), W += D >>> 15: -28.4 -> -29, -0.7 -> -1, then 8404 >>> 15 = 0
+    hand_3 = [(0, -409), (0, -410), (0, -410), (0, -410)]
+    steps_3 = [step[0] for step in blocks[3].steps[5]]
+    print(f"    block 3 at mu 1: W32 {steps_3}, hand {[(0, -380)] + hand_3}")
+    assert steps_3 == [(0, -380)] + hand_3
+    assert beam_output(result, 3, 5) == {(slc.TAG_EXCISED, 0)}
+
+
+def test_bypass_never_updated():
+    # Beam 5 is first enabled in bypassed block 1, so its bank 0 is never written
+    result = slc.run(mu_stream([BYPASS, 1]))
+    block1, block2 = result.blocks[1:3]
+    print(f"    block 1: flags {block1.flags:x}, valid {block1.bank_valid:x}, pointer {block1.pointer[5]}, "
+          f"output {shown(beam_output(result, 1, 5))}")
+    assert block1.flags == 1 << 5 and block1.bank_valid == 0 and block1.pointer[5] == 0
+    assert block1.weights == {} and beam_output(result, 1, 5) == {(0, PASSED)}
+
+    # Block 2 steps from zero as the hand block does
+    hand_steps = [(0, 0), (0, -391), (0, -409), (0, -410), (0, -410)]
+    steps = [step[0] for step in block2.steps[5]]
+    print(f"    block 2: W32 {steps}, hand {hand_steps}")
+    assert steps == hand_steps and block2.pointer[5] == 1 and block2.bank_valid == 1 << 5
+    assert beam_output(result, 2, 5) == {(slc.TAG_EXCISED, 0)}
+
+
+def test_bypass_packets():
+    # Packets directly before frame 32 and after frame 64 set and lift mu 15, and a
+    # packet with mu 15 in block 3 is replaced before the boundary
+    frames = constant_frames(5 * slc.FRAMES_PER_BLOCK, (1000, 0), 5, (0, 100))
+    configs = {mu: slc.Config(enables=1 << 5, mu=mu) for mu in (1, BYPASS)}
+    packets = {32: [slc.config_packet(configs[BYPASS])], 65: [slc.config_packet(configs[1])],
+               100: [slc.config_packet(configs[BYPASS])], 110: [slc.config_packet(configs[1])]}
+    result = slc.run(stream_of(frames, packets=packets))
+    mus = [config.mu for config in result.configs]
+    print(f"    packets active from blocks {result.packet_blocks}, mu per block {mus}")
+    assert result.packet_blocks == [1, 3, 4, 4] and mus == [4, BYPASS, BYPASS, 1, 1]
+
+    # Blocks 1 and 2 pass beam 5, block 3 steps from zero to (0, -410) and block 4 stays there
+    outputs = [beam_output(result, block, 5) for block in range(1, 5)]
+    print(f"    beam 5 leaves blocks 1 to 4 as {' / '.join(shown(beats) for beats in outputs)}")
+    assert outputs == [{(0, PASSED)}] * 2 + [{(slc.TAG_EXCISED, 0)}] * 2
+    assert [block.steps[5][0][0] for block in result.blocks[3:]] == [(0, 0), (0, -410)]
+
+
+def test_bypass_averages():
+    # Aux beam 32 and main beam 5 per block:
+    #   block 0  (0, 0)     (0, 0)    beam 5 disabled
+    #   block 1  (1000, 0)  (0, 64)   mu 1, R 32 * 15625 = 500000, r 32 * -1000 = -32000
+    #   block 2  (2000, 0)  (0, 512)  bypassed, R 32 * 62500 = 2000000, r 32 * -16000 = -512000
+    #   block 3  (1000, 0)  (0, 128)  mu 1, R 500000, r 32 * -2000 = -64000
+    # With N0 4096, P / Nu is 64, 4096 and 256, so beam 5 is flagged in blocks 1 to 3,
+    # never sets its pending bit and never restarts.
+    frames = constant_frames(32, (0, 0), 5, (0, 0)) + constant_frames(32, (1000, 0), 5, (0, 64))
+    frames += constant_frames(32, (2000, 0), 5, (0, 512)) + constant_frames(32, (1000, 0), 5, (0, 128))
+    result = slc.run(mu_stream([1, BYPASS, 1], frames=frames, noise=0x1000))
+    blocks = result.blocks
+    assert [block.flags for block in blocks] == [0] + [1 << 5] * 3
+    assert [block.restarted for block in blocks] == [0] * 4
+
+    # Half-step folds: avg_R 0, 250000, 1125000, 812500 and avg_r 0, -16000, -264000, -164000
+    avg_R = [block.avg_R[0] for block in blocks]
+    avg_r = [block.avg_r[5][0] for block in blocks]
+    print(f"    avg_R[0] {avg_R}, avg_r[5][0] {avg_r}")
+    assert avg_R == [(0, 0), (250000, 0), (1125000, 0), (812500, 0)]
+    assert avg_r == [(0, 0), (0, -16000), (0, -264000), (0, -164000)]
+
+    # The first update after the bypass reads avg(1) / 4 + sum(2) / 4 + sum(3) / 2, with
+    # block 0 and block 1 at an eighth each and bypassed block 2 at a quarter:
+    #   R  0 + 62500 + 500000 + 250000 = 812500
+    #   r  0 - 4000 - 128000 - 32000 = -164000
+    assert 500000 // 8 + 2000000 // 4 + 500000 // 2 == avg_R[3][0]
+    assert -32000 // 8 - 512000 // 4 - 64000 // 2 == avg_r[3][1]
+
+    # Block 1: tr 250000, e 17, s 3, rn = -2000, Rn = 31250, shift 15:
+    # -8192000 >>> 15 = -250, then -379500 -> -12, -4500 -> -1, 26750 -> 0
+    assert [step[0] for step in blocks[1].steps[5][1:]] == [(0, -250), (0, -262), (0, -263), (0, -263)]
+
+    # Block 3: tr 812500, e 19, s 5, rn = -5125, Rn = 25390, shift 15. From (0, -263):
+    # -14314430 >>> 15 = -437, then -3219000 -> -99, -705390 -> -22, -146810 -> -5
+    assert (blocks[3].exponent, blocks[3].shift, blocks[3].normalised[0]) == (19, 5, (25390, 0))
+    hand = [(0, -263), (0, -700), (0, -799), (0, -821), (0, -826)]
+    steps = [step[0] for step in blocks[3].steps[5]]
+    print(f"    first update after the bypass: W32 {steps}, hand {hand}")
+    assert steps == hand
+    assert beam_output(result, 2, 5) == {(0, slc.pack_beat([(0, 512), (0, 512)]))}
+
+
+def test_bypass_faults():
+    # The faults that make_cases uses, on beam 5 first enabled in bypassed block 1
+    # As a step size, mu 15 shifts by 29 and each step adds -12804096 + 31250 * W >>> 29 = -1.
+    step_size = slc.run(mu_stream([BYPASS, 1]), bypass_fault="step_size")
+    block1 = step_size.blocks[1]
+    print(f"    step_size: block 1 W32 {block1.weights[5][0]}, output {shown(beam_output(step_size, 1, 5))}")
+    assert not block1.bypass and block1.weights[5][0] == (0, -4)
+    assert beam_output(step_size, 1, 5) == {(slc.TAG_EXCISED, slc.pack_beat([(0, 99), (0, 99)]))}
+
+    # Stepped in the bypass, block 1 passes but leaves (0, -4) for block 2
+    steps = slc.run(mu_stream([BYPASS, 1]), bypass_fault="steps")
+    assert steps.blocks[1].weights[5][0] == (0, -4) and beam_output(steps, 1, 5) == {(0, PASSED)}
+    assert steps.blocks[2].steps[5][0][0] == (0, -4)
+
+    # Excised in the bypass with the zeros that stand for the unwritten bank
+    excise = slc.run(mu_stream([BYPASS, 1]), bypass_fault="excise")
+    assert excise.blocks[1].weights == {} and beam_output(excise, 1, 5) == {(slc.TAG_EXCISED, PASSED)}
+
+
 # Frame lock and packets
 
 def frame_beats(value):
@@ -443,6 +638,9 @@ def main():
         except AssertionError as error:
             failed += 1
             print(f"  FAIL {error}")
+        except Exception as error:
+            failed += 1
+            print(f"  FAIL {type(error).__name__}: {error}")
         else:
             passed += 1
             print("  ok")
