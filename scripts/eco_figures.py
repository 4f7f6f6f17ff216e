#!/usr/bin/env python3
# Model figures before and after the release 1.2 change

import argparse
import importlib.util
import os
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
FALL_DB = 1.0

# First updates that the change is for, each at least 2 dB above release 1.1
FIRST_UPDATES = [("workload", 2, 28), ("workload", 4, 31), ("first_block", 1, 14), ("first_block", 1, 27),
                 ("first_block", 1, 28), ("gap_frame", 3, 19), ("gap_middle", 4, 8), ("config", 2, 13)]
FIRST_UPDATE_GAIN_DB = 2.0
WORKLOAD_MEAN_DB = 6.0


def load(name, path):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    sys.modules[name] = module
    spec.loader.exec_module(module)
    return module


def has_echo(scene, beam, block):
    return any(beam in source.leaks and block in source.blocks and block in source.leaks[beam][1]
               for source in scene.sources)


def tenths(value):
    return round(value * 10)


def cause(before, half, after, frozen_block, patched_run, block, beam):
    # Split the fall between the half step and the restart with the model run without restarts
    patched_block = patched_run.blocks[block]
    parts = []
    if half - before <= -FALL_DB / 2:
        parts.append(f"half step {half - before:+.1f}")
    if after - half <= -FALL_DB / 2:
        parts.append(f"restart {after - half:+.1f}")
    if not parts:
        parts.append(f"half step {half - before:+.1f} and restart {after - half:+.1f} together")
    if frozen_block.exponent != patched_block.exponent:
        parts.append(f"e {frozen_block.exponent} to {patched_block.exponent}")
    restarts = [earlier.index for earlier in patched_run.blocks[:block + 1] if earlier.restarted >> beam & 1]
    if restarts and restarts[-1] == block:
        parts.append("avg_r restarted in this block")
    elif restarts:
        parts.append(f"avg_r last restarted in block {restarts[-1]}")
    return ", ".join(parts)


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def bench_figures(folder):
    figures = {}
    path = os.path.join(folder, "logs", "test=workload.log")
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        for line in handle:
            if line.startswith("FIGURE "):
                name, value = line.split()[1:3]
                figures[name] = value
    return figures


def main():
    parser = argparse.ArgumentParser(description="Compare the frozen and the patched model on every case.")
    parser.add_argument("--frozen", default=os.path.join(ROOT, "model"), help="folder of the frozen model")
    parser.add_argument("--patched", default=os.path.join(ROOT, "build", "eco", "tree", "model"),
                        help="folder of the patched model and case generator")
    parser.add_argument("--frozen-bench", default=os.path.join(ROOT, "build", "bench"),
                        help="bench folder of the frozen RTL, for the workload's rate and latency")
    parser.add_argument("--patched-bench", default=os.path.join(ROOT, "build", "eco", "bench"),
                        help="bench folder of the patched RTL")
    parser.add_argument("--out", help="write the record section to this file as well")
    parser.add_argument("--restart-fault", help="judge a faulty restart of the patched model instead, "
                        "for example one_bit, which must miss the targets")
    arguments = parser.parse_args()

    # Load both models, and the patched case generator on the patched model
    for path in (arguments.frozen, arguments.patched):
        if not os.path.exists(os.path.join(path, "slc_model.py")):
            print(f"eco_figures: no model in {path}")
            return 1
    frozen = load("slc_model_frozen", os.path.join(arguments.frozen, "slc_model.py"))
    patched = load("slc_model", os.path.join(arguments.patched, "slc_model.py"))
    cases = load("make_cases", os.path.join(arguments.patched, "make_cases.py"))

    # Keep each case's scene, which holds the echo gains
    scenes = []
    scene_init = cases.Scene.__init__

    def keep_scene(self, *args, **kwargs):
        scene_init(self, *args, **kwargs)
        scenes.append(self)

    cases.Scene.__init__ = keep_scene

    figures = {}
    new_streams = []
    sections = []
    falls = []
    problems = []
    for make in cases.CASES:
        name = make.__name__[5:]
        print(f"eco_figures: case {name}", flush=True)
        scenes.clear()
        try:
            case = make()
        except cases.CaseError as error:
            problems.append(f"case {name} fails its own checks: {error}")
            continue
        scene = scenes[-1]
        frozen_stream = os.path.join(ROOT, "tests", "cases", name, "stream.hex")
        if not os.path.exists(frozen_stream) or frozen.read_hex(frozen_stream) != case.stream:
            new_streams.append(name)
        gaps = [frame for frame, entry in enumerate(case.run.timer) if entry is None]
        before_run = frozen.run(case.stream, gaps=gaps)
        half_run = patched.run(case.stream, gaps=gaps, restart_fault="never")
        after_run = case.run
        if arguments.restart_fault:
            after_run = patched.run(case.stream, gaps=gaps, restart_fault=arguments.restart_fault)

        rows = []
        for before_block, half_block, after_block in zip(before_run.blocks, half_run.blocks, after_run.blocks):
            block = after_block.index
            if before_block.flags != after_block.flags:
                problems.append(f"case {name} block {block} flags {patched.beam_list(after_block.flags)}, "
                                f"release 1.1 {frozen.beam_list(before_block.flags)}")
            for beam in range(patched.MAIN_BEAMS):
                if not after_block.flagged(beam) or not has_echo(scene, beam, block):
                    continue
                before = cases.suppression(scene, beam, block, before_block.weights[beam])
                half = cases.suppression(scene, beam, block, half_block.weights[beam])
                after = cases.suppression(scene, beam, block, after_block.weights[beam])
                figures[(name, block, beam)] = (before, after)
                restarted = "yes" if after_block.restarted >> beam & 1 else ""
                rows.append((block, beam, f"{before:.1f}", f"{after:.1f}", f"{(tenths(after) - tenths(before)) / 10:+.1f}", restarted))
                # Judge the falls on the figures as printed, to one decimal
                if tenths(after) - tenths(before) < -tenths(FALL_DB):
                    falls.append((name, block, beam, before, after,
                                  cause(before, half, after, before_block, after_run, block, beam)))
        sections.append((name, rows))

    # Targets of the change
    targets = []
    workload = [figures[key] for key in figures if key[0] == "workload" and key[1] == 5]
    if len(workload) == patched.MAIN_BEAMS:
        mean_before = sum(before for before, _ in workload) / len(workload)
        mean_after = sum(after for _, after in workload) / len(workload)
        targets.append(("workload block 5, mean of every beam", f"{mean_before:.1f}", f"{mean_after:.1f}",
                        f">= {WORKLOAD_MEAN_DB:g}", mean_after >= WORKLOAD_MEAN_DB))
    else:
        problems.append(f"workload block 5 has {len(workload)} figures, not {patched.MAIN_BEAMS}")
    for name, block, beam in FIRST_UPDATES:
        if (name, block, beam) not in figures:
            problems.append(f"no figure for {name} block {block} beam {beam}")
            continue
        before, after = figures[(name, block, beam)]
        targets.append((f"{name} block {block} beam {beam}, first update", f"{before:.1f}", f"{after:.1f}",
                        f">= {before + FIRST_UPDATE_GAIN_DB:.1f}", after - before >= FIRST_UPDATE_GAIN_DB))
    echo_range = [after for key, (_, after) in figures.items() if key[0] == "echo_range"]
    echo_before = [before for key, (before, _) in figures.items() if key[0] == "echo_range"]
    if echo_range:
        targets.append(("echo_range, lowest", f"{min(echo_before):.1f}", f"{min(echo_range):.1f}", ">= 10",
                        min(echo_range) >= 10))
    lowest = min(figures[key][1] for key in figures if key[0] == "workload" and key[1] == 5)
    lowest_beam = min((figures[key][1], key[2]) for key in figures if key[0] == "workload" and key[1] == 5)[1]
    bench = {"frozen": bench_figures(arguments.frozen_bench), "patched": bench_figures(arguments.patched_bench)}

    # Write the record section
    title = "Release 1.2 model figures"
    lines = [".. Generated by scripts/eco_figures.py from model/ (release 1.1) and the",
             ".. patched copy's model/ (release 1.2), after make eco-sim. Do not edit by hand.", "",
             title, "=" * len(title), "",
             "These are the echo suppression figures of the reference model before and after",
             "the release 1.2 change of the covariance averages, on the cases that the patched",
             "case generator writes. Both models run on the same streams. A figure is the echo",
             "power that the generator put into a flagged main beam over the power that the",
             "block's weights leave, as in each case's ``info.txt``. Beams flagged on noise",
             "alone have no figure.", ""]
    if new_streams:
        lines += ["The stream differs from the checkout's case in "
                  + ", ".join(f"``{name}``" for name in new_streams) + ",",
                  "and both models run on the new one there.", ""]
    if arguments.restart_fault:
        lines += [f"The patched model runs here with the restart fault ``{arguments.restart_fault}``.", ""]
    lines += ["Targets", "-------", ""]
    lines += table(("Target", "Release 1.1", "Release 1.2", "Bound", "Result"),
                   [(label, old, new, bound, "met" if met else "MISSED") for label, old, new, bound, met in targets])
    lines += [f"The lowest figure of workload block 5 is {lowest:.1f} dB, on beam {lowest_beam}.", ""]
    bench_rows = []
    for figure in ("beam_rate_ksps", "latency_cycles"):
        old = (bench["frozen"] or {}).get(figure, "not run")
        new = (bench["patched"] or {}).get(figure, "not run")
        bench_rows.append((figure, old, new, "same" if old == new and "not run" not in (old, new) else "UNCHECKED"
                           if "not run" in (old, new) else "CHANGED"))
    lines += ["The workload run of the testbench gives the rate and latency, on the frozen and",
              "the patched RTL:", ""]
    lines += table(("Figure", "Release 1.1", "Release 1.2", "Result"), bench_rows)

    lines += ["Falls of more than 1 dB", "-----------------------", "",
              "Each fall is split between the two parts of the change with a third model run,",
              "the patched model with the restart left out (the half step alone). A part is",
              "named when it takes half a decibel or more. The exponent ``e`` of the trace is",
              "named where the change moved it.", ""]
    if falls:
        lines += table(("Case", "Block", "Beam", "Release 1.1", "Release 1.2", "Cause"),
                       [(name, block, beam, f"{before:.1f}", f"{after:.1f}", text)
                        for name, block, beam, before, after, text in falls])
    else:
        lines += ["No figure falls by more than 1 dB.", ""]
    for name in sorted({fall[0] for fall in falls}):
        count = sum(1 for fall in falls if fall[0] == name)
        total = sum(1 for key in figures if key[0] == name)
        lines.append(f"* ``{name}``: {count} of {total} figures fall by more than 1 dB.")
    lines.append("")

    lines += ["Figures by case", "---------------", "",
              "A beam marked restarted took its average of ``r`` from the block's sum alone.", ""]
    for name, rows in sections:
        lines += [f"``{name}``", "~" * (len(name) + 4), ""]
        if rows:
            lines += table(("Block", "Beam", "Release 1.1", "Release 1.2", "Change", "Restarted"), rows)
        else:
            lines += ["No flagged beam carries an echo.", ""]

    if problems:
        lines += ["Problems", "--------", ""] + [f"* {problem}" for problem in problems] + [""]

    text = "\n".join(lines).rstrip() + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
        print(f"eco_figures: wrote {arguments.out}")
    else:
        print(text)
    for label, old, new, bound, met in targets:
        print(f"eco_figures: {label}: {old} to {new} dB, bound {bound}, {'met' if met else 'MISSED'}")

    missed = [label for label, _, _, _, met in targets if not met]
    print(f"eco_figures: {len(figures)} figures, {len(falls)} falls of more than 1 dB, "
          f"{len(targets) - len(missed)} of {len(targets)} targets met, {len(problems)} problems")
    return 1 if missed or problems else 0


if __name__ == "__main__":
    sys.exit(main())
