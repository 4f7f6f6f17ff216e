#!/usr/bin/env python3
# Bypass figures of the config case

import argparse
import importlib.util
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def progress(message):
    print(f"bypass_figures: {message}", file=sys.stderr, flush=True)


def fail(message):
    progress(f"FAIL {message}")
    sys.exit(1)


def load(name, path):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def beam_output(run, block, beam, frames=32, beams=32):
    return [run.output[(block * frames + frame) * beams + beam] for frame in range(frames)]


def flat_terms(block, average=True):
    # r of every beam, then R, as one list of parts
    r_terms = block.avg_r if average else block.sum_r
    R_terms = block.avg_R if average else block.sum_R
    values = [part for beam in r_terms for entry in beam for part in entry]
    return values + [part for entry in R_terms for part in entry]


def main():
    parser = argparse.ArgumentParser(description="Print the config case's figures before and after the bypass.")
    parser.add_argument("--tree", default=os.path.join(ROOT, "build", "eco", "tree"),
                        help="patched copy of the project (default build/eco/tree)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "eco", "bypass_figures.txt"),
                        help="file that keeps the figures (default build/eco/bypass_figures.txt)")
    arguments = parser.parse_args()

    # Load release 2.1's model from the checkout and the patched model and generator from the copy
    patched_dir = os.path.join(arguments.tree, "model")
    if not os.path.isfile(os.path.join(patched_dir, "make_cases.py")):
        fail(f"{patched_dir} holds no patched model, make the patched copy first")
    frozen = load("frozen_slc_model", os.path.join(ROOT, "model", "slc_model.py"))
    sys.path.insert(0, patched_dir)
    import make_cases
    import slc_model as patched
    if hasattr(frozen, "BYPASS_MU") or not hasattr(patched, "BYPASS_MU"):
        fail("the checkout's model must be release 2.1's and the copy's the patched one")
    progress(f"release 2.1 model {os.path.relpath(frozen.__file__, ROOT)}, "
             f"patched model {os.path.relpath(patched.__file__, ROOT)}")

    # Build the case and a twin whose bypassed block holds no test signal
    progress("building the config case with the patched generator")
    try:
        case = make_cases.case_config()
        scene = make_cases.ConfigScene()
        clean = make_cases.ConfigScene(test_signal=False)
    except make_cases.CaseError as error:
        fail(f"the patched generator rejects the config case: {error}")
    if scene.stream != case.stream:
        fail("the config case's stream is not the scene's")

    progress("running both models on the case and on its twin")
    after = patched.run(scene.stream)
    before = frozen.run(scene.stream)
    clean_after = patched.run(clean.stream)
    clean_before = frozen.run(clean.stream)
    if after.output != case.run.output:
        fail("the patched model's run differs from the case's expected output")

    # Release 2.1's model must agree with the patched one that takes mu 15 as a step size
    release = patched.run(scene.stream, bypass_fault="step_size")
    if release.output != before.output:
        fail("release 2.1's model and the patched model's step_size fault disagree")
    progress("release 2.1's model and the step_size fault agree on every beat")

    frames = patched.FRAMES_PER_BLOCK
    beams = patched.MAIN_BEAMS
    per_block = frames * beams
    bypassed = scene.bypassed
    if [block.index for block in after.blocks if block.bypass] != [bypassed] or \
            after.blocks[bypassed].config.mu != 15:
        fail(f"block {bypassed} alone must be bypassed, and at mu 15")
    lines = ["Config case before and after the bypass at mu 15",
             "=================================================", "",
             f"Release 2.1 model: {os.path.relpath(frozen.__file__, ROOT)}",
             f"Patched model:     {os.path.relpath(patched.__file__, ROOT)}",
             f"Stream: {len(scene.stream)} beats, {len(after.blocks)} blocks, block {bypassed} at mu 15.", ""]

    # Flags, excised beats and changed beats per block
    lines += ["Block  mu  flagged  excised beats  excised beats  beats that",
              "                    release 2.1    patched        differ",
              "-----  --  -------  -------------  -------------  ----------"]
    for index, block in enumerate(after.blocks):
        span = slice(index * per_block, (index + 1) * per_block)
        excised = [sum(1 for tag, _ in run.output[span] if tag & patched.TAG_EXCISED) for run in (before, after)]
        changed = sum(1 for mine, theirs in zip(before.output[span], after.output[span]) if mine != theirs)
        lines.append(f"{index:5d}  {block.config.mu:2d}  {patched.beam_list(block.flags):7s}  "
                     f"{excised[0]:13d}  {excised[1]:13d}  {changed:10d}")
    first = next((index for index, (mine, theirs) in enumerate(zip(before.output, after.output))
                  if mine != theirs), None)
    if first is None:
        fail("the bypass changes no output beat of the config case")
    lines += ["", f"First beat that differs: {first} (frame {first // beams}, beam {first % beams}), "
              f"release 2.1 {before.output[first][0]:x} {before.output[first][1]:016x}, "
              f"patched {after.output[first][0]:x} {after.output[first][1]:016x}.", ""]

    # Echo suppression of every flagged beam by the weights that its block leaves with
    lines += ["Echo suppression by the weights of each flagged block (dB). In block 5 the",
              "test signal counts as echo. The bypassed block leaves as it came in, so it",
              "has no figure after the change.", "",
              "Block  beam  release 2.1  patched",
              "-----  ----  -----------  -------"]
    for index, block in enumerate(after.blocks):
        for beam in range(beams):
            if not block.flagged(beam):
                continue
            old = scene.suppression(beam, index, before.blocks[index].weights[beam])
            new = "-" if block.bypass else f"{scene.suppression(beam, index, block.weights[beam]):.1f}"
            lines.append(f"{index:5d}  {beam:4d}  {old:11.1f}  {new:>7s}")

    # Weights held through the bypass
    first_update = after.blocks[bypassed + 1]
    lines += ["", "Weights of beam 5 (auxiliary beams 32 to 35):"]
    for label, run in (("release 2.1", before), ("patched", after)):
        for index in (bypassed - 1, bypassed, bypassed + 1):
            lines.append(f"  {label:11s} after block {index}: {run.blocks[index].weights[5]}")
    lines.append(f"Beam 9 starts block {bypassed + 1} from {first_update.steps[9][0]} in the patched model "
                 f"and from {before.blocks[bypassed + 1].steps[9][0]} in release 2.1's.")

    # Weights of the blocks in the first update after the bypass, fitted over the r of beams 5 and 9 and R
    entries = make_cases.config_entries([5, 9])
    target = np.array([flat_terms(first_update)[i] for i in entries], dtype=float)
    fits = []
    for labels, terms in ((["avg(4)", "sum(5)", "sum(6)"],
                           [flat_terms(after.blocks[bypassed - 1]),
                            flat_terms(after.blocks[bypassed], False),
                            flat_terms(first_update, False)]),
                          (["avg(3)", "sum(4)", "sum(5)", "sum(6)"],
                           [flat_terms(after.blocks[bypassed - 2]),
                            flat_terms(after.blocks[bypassed - 1], False),
                            flat_terms(after.blocks[bypassed], False),
                            flat_terms(first_update, False)])):
        matrix = np.array([[term[i] for term in terms] for i in entries], dtype=float)
        weights, _, _, _ = np.linalg.lstsq(matrix, target, rcond=None)
        residual = np.abs(matrix @ weights - target).max()
        fits.append((labels, weights, residual))
    lines += ["", f"First update after the bypass (block {bypassed + 1}), fitted over the {len(entries)} "
              "parts of r of beams 5 and 9",
              "and of R, which the averages fold with a half step. Neither beam restarts there.", ""]
    for labels, weights, residual in fits:
        terms = " + ".join(f"{weight:.4f} {label}" for label, weight in zip(labels, weights))
        lines.append(f"  avg({bypassed + 1}) = {terms}, largest residual {residual:.2f}")
    bypass_weight = fits[1][1][2]
    before_weight = fits[1][1][1]
    if abs(bypass_weight - 0.25) > 0.001 or abs(before_weight - 0.125) > 0.001:
        fail(f"the fit gives the bypassed block {bypass_weight:.4f} and the block before {before_weight:.4f}")

    # Share of each block in the trace of R at the first update
    shares = [sum(after.blocks[bypassed - 2].avg_R[entry][0] for entry in range(4)) / 8]
    shares += [sum(after.blocks[index].sum_R[entry][0] for entry in range(4)) * weight
               for index, weight in zip(range(bypassed - 1, bypassed + 2), (1 / 8, 1 / 4, 1 / 2))]
    lines += ["", f"Trace of R at block {bypassed + 1}: {first_update.trace} (e {first_update.exponent}). "
              f"Shares: blocks 0 to {bypassed - 2} {100 * shares[0] / first_update.trace:.1f}%, "
              f"block {bypassed - 1} {100 * shares[1] / first_update.trace:.1f}%,",
              f"bypassed block {bypassed} {100 * shares[2] / first_update.trace:.1f}%, "
              f"block {bypassed + 1} {100 * shares[3] / first_update.trace:.1f}%."]

    # Suppression at the first update with and without the test signal
    lines += ["", f"Echo suppression at the first update, block {bypassed + 1} (dB):", "",
              "Block 5                   model        beam 5  beam 9",
              "------------------------  -----------  ------  ------"]
    for label, twin, runs in (("with the test signal", scene, (before, after)),
                              ("without the test signal", clean, (clean_before, clean_after))):
        for name, run in zip(("release 2.1", "patched"), runs):
            values = [twin.suppression(beam, bypassed + 1, run.blocks[bypassed + 1].weights[beam]) for beam in (5, 9)]
            lines.append(f"{label:24s}  {name:11s}  {values[0]:6.1f}  {values[1]:6.1f}")

    # Clean blocks kept in the bypass after the test signal
    progress("sweeping the clean blocks kept in the bypass after the test signal")
    lines += ["", "Clean blocks kept in the bypass after the test signal in block 5, then mu 2.",
              "Each row is a stream of its own, so its noise differs from the case's from",
              "block 5 on. The weight of block 5 in the first update is 2^-(N + 2).", "",
              "Clean    Weight of  Share of the  Suppression at the first update (dB)",
              "blocks   block 5    trace of R    beam 5  without  beam 9  without",
              "-------  ---------  ------------  ------  -------  ------  -------"]
    for clean_blocks in range(9):
        twins = [make_cases.ConfigScene(test_signal=signal, clean_blocks=clean_blocks) for signal in (True, False)]
        runs = [patched.run(twin.stream) for twin in twins]
        update = twins[0].first_update
        if [block.index for block in runs[0].blocks if block.bypass] != list(range(bypassed, update)):
            fail(f"the sweep with {clean_blocks} clean blocks does not bypass blocks {bypassed} to {update - 1}")
        weight = 2.0 ** -(update - bypassed + 1)
        share = sum(runs[0].blocks[bypassed].sum_R[entry][0] for entry in range(4)) * weight
        share /= runs[0].blocks[update].trace
        values = [twin.suppression(beam, update, run.blocks[update].weights[beam])
                  for beam in (5, 9) for twin, run in zip(twins, runs)]
        lines.append(f"{clean_blocks:7d}  {weight:9.4f}  {100 * share:11.2f}%  "
                     + "  ".join(f"{value:{width}.1f}" for value, width in zip(values, (6, 7, 6, 7))))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    os.makedirs(os.path.dirname(arguments.out), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    progress(f"figures kept in {os.path.relpath(arguments.out, ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
