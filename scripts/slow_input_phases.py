#!/usr/bin/env python3
# Gap frames of the slow_input run over every stream phase

import math
import random
import sys

LINK_FRAME_NS = 148 * 10.0
TIMER_FRAME_CYCLES = 128
BLOCK = 32
STEP_NS = 0.01
MAX_BLOCKS = 12
GRADES = (("115 MHz", 8.695), ("130 MHz", 7.692))


def first_blocks(offset_ns, period_ns, jitter):
    """Return the first block from block 1 on that ends on a taken frame, and
    the first with both its first and last frame taken, for one stream phase."""

    # Commit frame k on the first core edge after it arrives, plus the extra cycle if drawn
    def commit(k):
        edge = math.ceil((offset_ns + LINK_FRAME_NS * k) / period_ns)
        return edge + (jitter.randrange(2) if jitter else 0)

    # Start a few frames before block 1 with the frame FIFO empty
    start = TIMER_FRAME_CYCLES * (BLOCK - 8)
    k = int((start * period_ns - offset_ns) / LINK_FRAME_NS)
    arrival = commit(k)
    while arrival <= start:
        k += 1
        arrival = commit(k)

    # Take a frame whenever one is committed by the start of the timer frame
    gap = {}
    last_taken = both_taken = None
    for frame in range(BLOCK - 7, BLOCK * (MAX_BLOCKS + 1)):
        if arrival <= TIMER_FRAME_CYCLES * frame:
            gap[frame] = False
            k += 1
            arrival = commit(k)
        else:
            gap[frame] = True
        if frame % BLOCK == BLOCK - 1 and frame >= 2 * BLOCK - 1:
            block = frame // BLOCK
            first = gap[BLOCK * block]
            if last_taken is None and not gap[frame]:
                last_taken = block
            if not first and not gap[frame]:
                both_taken = block
                break
    return last_taken, both_taken


def sweep(name, period_ns, extra_cycle):
    """Sweep the stream phase over one link frame and return the worst cases."""
    jitter = random.Random(1) if extra_cycle else None
    steps = int(round(LINK_FRAME_NS / STEP_NS))
    worst_last = worst_both = 0
    for step in range(steps):
        if step % (steps // 4) == 0:
            print(f"  {name}{' +1 cycle' if extra_cycle else ''}: phase {step * STEP_NS:7.2f} ns of {LINK_FRAME_NS:.0f}",
                  flush=True)
        last_taken, both_taken = first_blocks(step * STEP_NS, period_ns, jitter)
        worst_last = max(worst_last, last_taken or MAX_BLOCKS + 1)
        worst_both = max(worst_both, both_taken or MAX_BLOCKS + 1)
    return worst_last, worst_both


def main():
    failed = False
    results = []
    for name, period_ns in GRADES:
        rate = TIMER_FRAME_CYCLES * period_ns / LINK_FRAME_NS
        drift = BLOCK * rate % 1.0
        print(f"{name}: {rate:.4f} link frames per timer frame, {BLOCK * rate:.2f} per block, "
              f"phase drift {drift:.3f} per block")
        for extra_cycle in (False, True):
            worst_last, worst_both = sweep(name, period_ns, extra_cycle)
            results.append((name, extra_cycle, worst_last, worst_both))
            if max(worst_last, worst_both) > MAX_BLOCKS:
                failed = True

    # Print the worst cases, counted as the block number from block 1 on
    print("worst first block with a taken last frame, and with both ends taken:")
    for name, extra_cycle, worst_last, worst_both in results:
        label = "with one extra core cycle" if extra_cycle else "on the core edge"
        print(f"  {name}, {label}: block {worst_last}, block {worst_both}")
    if failed:
        print(f"error: some phase has no such block within {MAX_BLOCKS} blocks")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
