#!/usr/bin/env python3
# Schedule budgets per lane count

import argparse
import math
import os
import random
import re
import sys

CORE_MHZ = 115.0
LINK_MHZ = 100.0
SLOT_LANE_CYCLES = 96
SLOTS_PER_FRAME = 8
FRAMES_PER_BLOCK = 32
BEATS_PER_FRAME = 37
FRAME_FIFO_BEATS = 48
BEATS_PER_SLOT = 4
AUX_BEAMS = 4
LATENCY_MARGIN = 2048
WEIGHT_STEP_LIMIT = 40
SPEC_K = {6: 12, 8: 16}
REQUIRED_RATE_AT_6 = 1.8

# Real products per slot: a x* and w^H a, four auxiliary beams, two samples
DATA_PRODUCTS = 2 * AUX_BEAMS * 2 * 4

# Real products per weight step: R w for four weights
STEP_PRODUCTS = AUX_BEAMS * AUX_BEAMS * 4

# Weight step pipeline: weight read 2, multiply 2, accumulate 1, update 1, write 1
STEP_ALLOWANCE = 7

# Weight engine start: input register 1, first avg_r read 2
ENGINE_START = 3

FLAGGED_BEAMS = 8

# Cross-covariance reads of avg_r after CC_BASE, one per auxiliary beam, and
# the fold that writes each entry two cycles after its read
AVG_READS = (2, 4, 7, 8)
FOLD_DELAY = 2

# Detector decision, five cycles after the power feed
DECISION_DELAY = 5

SCHEDULE_HEADER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "part", "slc_schedule.vh")


def slot_offsets(lanes, path=SCHEDULE_HEADER):
    # Evaluate the partition's slot offsets from the RTL header for this lane count
    names = {"LANES": lanes}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*localparam\s+integer\s+(\w+)\s*=\s*([^;]+);", line)
            if match:
                expression = match.group(2).replace("/", "//")
                try:
                    names[match.group(1)] = eval(expression, {"__builtins__": {}}, dict(names))
                except NameError:
                    continue
    return names


class Budget:
    def __init__(self):
        self.rows = []

    def add(self, item, figure, limit, passed):
        self.rows.append((item, figure, limit, passed))

    def failures(self):
        return sum(1 for row in self.rows if not row[3])

    def show(self, title):
        print(title)
        widths = [max(len(str(row[column])) for row in self.rows + [("Item", "Figure", "Budget", "")])
                  for column in range(3)]
        print(f"  {'Item':{widths[0]}}  {'Figure':>{widths[1]}}  {'Budget':{widths[2]}}  Result")
        for item, figure, limit, passed in self.rows:
            print(f"  {item:{widths[0]}}  {figure:>{widths[1]}}  {limit:{widths[2]}}  "
                  f"{'pass' if passed else 'FAIL'}")


def output_fifo(slot, delay, depth, ready, cycles, spread):
    # Start slots on credits and write each slot's beats up to delay cycles later
    offsets = [delay - (BEATS_PER_SLOT - 1 - beat) if spread else delay for beat in range(BEATS_PER_SLOT)]
    pending = []
    stored = 0
    next_start = 0
    holds = 0
    written = 0
    taken = 0
    overflow = False
    for cycle in range(cycles):
        if ready(cycle) and stored:
            stored -= 1
            taken += 1
        landed = sum(1 for when in pending if when == cycle)
        pending = [when for when in pending if when != cycle]
        stored += landed
        written += landed
        overflow |= stored > depth
        if cycle >= next_start:
            if depth - stored - len(pending) >= BEATS_PER_SLOT:
                pending += [cycle + offset for offset in offsets]
                next_start = cycle + slot
            else:
                holds += 1
    return holds, overflow, written, taken


def smallest_depth(slot, delay):
    # Find the smallest output FIFO that never holds a slot while out_ready stays high
    for depth in range(BEATS_PER_SLOT, 16 * BEATS_PER_SLOT):
        if all(output_fifo(slot, delay, depth, lambda cycle: True, 40 * slot, spread)[0] == 0
               for spread in (False, True)):
            return depth
    return None


def check_restart(budget, lanes, pending_offset):
    # Order the pending write and the restart copy of one beam in frame 31
    try:
        offsets = slot_offsets(lanes)
    except OSError as error:
        budget.add("slot offsets from the RTL", "missing", str(error), False)
        return
    missing = [name for name in ("DET_FEED", "CC_BASE") if name not in offsets]
    if missing:
        budget.add("slot offsets from the RTL", "missing", ", ".join(missing), False)
        return
    if pending_offset is None:
        pending_offset = offsets["DET_FEED"] + DECISION_DELAY
    folds = [offsets["CC_BASE"] + read + FOLD_DELAY for read in AVG_READS]
    budget.add("pending write before restart copy", f"offset {pending_offset} to {pending_offset + 1}",
               f"fold {folds[0]} to {max(folds)}, copy at {max(folds)}", pending_offset + 1 <= max(folds))


def check_lanes(lanes, k_frames, delay, pending_offset=None):
    budget = Budget()
    slot = SLOT_LANE_CYCLES // lanes
    budget.add("slot", f"{SLOT_LANE_CYCLES / lanes:g} cycles", "96 / LANES whole",
               SLOT_LANE_CYCLES % lanes == 0)
    frame = SLOTS_PER_FRAME * slot
    block = FRAMES_PER_BLOCK * frame
    budget.add("frame", f"{frame} cycles", "8 slots", True)
    budget.add("block", f"{block} cycles", "32 frames", True)

    # Split the lanes
    data_lanes = math.ceil(DATA_PRODUCTS / slot)
    weight_lanes = lanes - data_lanes
    budget.add("data path lanes", f"{data_lanes}", f"{DATA_PRODUCTS} products per slot",
               data_lanes * slot >= DATA_PRODUCTS)
    budget.add("weight engine lanes", f"{weight_lanes}", "2 as specified", weight_lanes == 2)
    if weight_lanes < 1:
        budget.show(f"LANES = {lanes}")
        return budget

    # Weight step and worst block
    step = math.ceil(STEP_PRODUCTS / weight_lanes) + STEP_ALLOWANCE
    budget.add("weight step", f"{step} cycles", f"<= {WEIGHT_STEP_LIMIT}", step <= WEIGHT_STEP_LIMIT)
    product_cycles = math.ceil(STEP_PRODUCTS / weight_lanes)
    worst = 2 * slot + ENGINE_START + FLAGGED_BEAMS * 4 * product_cycles + STEP_ALLOWANCE
    if k_frames is None:
        k_frames = SPEC_K.get(lanes, math.ceil(worst / frame))
    budget.add("K", f"{k_frames} frames", "from the specification" if lanes in SPEC_K else "smallest that fits",
               True)
    budget.add("worst weight update", f"{worst} cycles", f"<= K frames = {k_frames * frame}",
               worst <= k_frames * frame)

    # Weights port during one step
    free_per_slot = slot - 4
    free = (product_cycles // slot) * free_per_slot
    budget.add("weights port per step", f"8 accesses", f"{free} free cycles", free >= 8)

    # Latency
    latency = (FRAMES_PER_BLOCK + k_frames) * frame + delay
    budget.add("latency", f"{latency} cycles", f"<= block + {LATENCY_MARGIN} = {block + LATENCY_MARGIN}",
               latency <= block + LATENCY_MARGIN)
    budget.add("read ahead in sample buffer", f"{FRAMES_PER_BLOCK - k_frames} frames", ">= 1",
               FRAMES_PER_BLOCK - k_frames >= 1)

    # Rates
    rate = CORE_MHZ * 2 / frame
    required = REQUIRED_RATE_AT_6 * lanes / 6
    budget.add("per-beam rate", f"{rate:.3f} MS/s", f"{required:.1f} MS/s to 2 digits",
               round(rate, 1) >= round(required, 1))
    load = BEATS_PER_FRAME / (frame / CORE_MHZ * LINK_MHZ)
    budget.add("link load", f"{100 * load:.1f} %", "<= 100 %", load <= 1)
    budget.add("decoder reads per frame", f"{BEATS_PER_FRAME} beats", f"<= {frame} cycles",
               BEATS_PER_FRAME <= frame)
    budget.add("frame FIFO", f"{FRAME_FIFO_BEATS} beats", "one frame of 36", FRAME_FIFO_BEATS >= 36)

    # Output FIFO
    depth = BEATS_PER_SLOT * (math.ceil(delay / slot) + 1)
    needed = smallest_depth(slot, delay)
    budget.add("output FIFO", f"{depth} beats", f">= {needed} without a hold", needed is not None and depth >= needed)
    # Hold out_ready low for random stretches
    generator = random.Random(lanes)
    pattern = []
    while len(pattern) < 20000:
        pattern += [len(pattern) % 2 == 0] * generator.randint(1, 200)
    holds, overflow, written, taken = output_fifo(slot, delay, depth, lambda cycle: pattern[cycle],
                                                      20000, True)
    budget.add("output FIFO, out_ready stretches", f"{written} beats", "no overflow",
               not overflow and written > 0)

    # SRAM accesses per slot
    budget.add("sample buffer", "4 per slot", f"<= {slot}", 4 <= slot)
    budget.add("cross-covariance", "8 per slot", f"<= {slot}", 8 <= slot)
    budget.add("cross-covariance, fold slot", "12 per slot", f"<= {slot}", 12 <= slot)
    budget.add("cross-covariance, avg_r reads", "4 per beam", f"{slot - 4} free in frame 0", slot - 4 >= 4)
    budget.add("weights, canceller", "4 per slot", f"<= {slot}", 4 <= slot)
    budget.add("auxiliary samples (assumed)", "8 per slot", f"<= {slot}", 8 <= slot)
    budget.add("auxiliary covariance (assumed)", "40 per frame", f"<= {frame}", 40 <= frame)
    budget.add("top covariance multipliers", "32 cycles", f"<= {frame}", 32 <= frame)
    check_restart(budget, lanes, pending_offset)

    budget.show(f"LANES = {lanes}")
    return budget


def main():
    parser = argparse.ArgumentParser(description="Check the schedule budgets for each lane count.")
    parser.add_argument("--lanes", type=int, action="append", help="lane count (repeatable, default 6 and 8)")
    parser.add_argument("--k", type=int, help="output delay K in frames (default from the specification)")
    parser.add_argument("--delay", type=int, default=32, help="output write delay D in cycles")
    parser.add_argument("--pending-offset", type=int,
                        help="slot offset of the detector's pending write (default from the RTL header)")
    arguments = parser.parse_args()

    failures = 0
    total = 0
    for lanes in arguments.lanes or [6, 8]:
        budget = check_lanes(lanes, arguments.k, arguments.delay, arguments.pending_offset)
        failures += budget.failures()
        total += len(budget.rows)
        print()
    print(f"{total - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
