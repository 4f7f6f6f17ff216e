#!/usr/bin/env python3
# Reference model checks

import random
import sys

import numpy as np

import slc_model as slc

MASK_ALL = (1 << 32) - 1


def noise_beat(generator):
    return generator.getrandbits(64)


def stream_of(blocks_of_frames, first_number=100, packets=None, generator=None):
    generator = generator or random.Random(1)
    packets = packets or {}
    stream = [slc.frame_header(first_number)]
    stream += [noise_beat(generator) for _ in range(slc.BEATS_PER_FRAME)]
    for index, beats in enumerate(blocks_of_frames):
        for packet in packets.get(index, []):
            stream += packet
        stream.append(slc.frame_header(first_number + 1 + index))
        stream += beats
    return stream


def constant_frames(count, aux_sample, main_beam, main_sample):
    aux_beat = slc.pack_beat([aux_sample, aux_sample])
    main_beat = slc.pack_beat([main_sample, main_sample])
    frame = [aux_beat] + [0] * (slc.AUX_BEAMS - 1) + [0] * slc.MAIN_BEAMS
    frame[slc.AUX_BEAMS + main_beam] = main_beat
    return [list(frame) for _ in range(count)]


# Hand-worked block

def test_hand_block():
    # Aux beam 32 is (1000, 0) and main beam 5 is (0, 100) in every sample, so x = 0.1j a
    config = slc.Config(enables=1 << 5, mu=1, threshold=0x1000, noise=0x4000)
    frames = constant_frames(64, (1000, 0), 5, (0, 100))
    stream = stream_of(frames, packets={10: [slc.config_packet(config)]})
    result = slc.run(stream)
    block = result.blocks[1]
    print("  block 1, beam 5, auxiliary beam 32")

    # Per beat pi = 2 * (0 * 0 - 1000 * 100) = -200000, and -200000 >>> 7 = -1563
    print(f"    avg_r[5][0] = {block.avg_r[5][0]}, hand (0, -50016)")
    assert block.avg_r[5][0] == (0, -50016)

    # Per beat pr = 2 * 1000^2 = 2000000, >>> 7 = 15625, times 32 frames
    print(f"    avg_R[0][0] = {block.avg_R[0]}, trace {block.trace}, hand 500000")
    assert block.avg_R[0] == (500000, 0) and block.trace == 500000

    # 2^18 <= 500000 < 2^19, so e = 18 and s = 4
    print(f"    e = {block.exponent}, s = {block.shift}, Rn[0][0] = {block.normalised[0]}, "
          "hand 18, 4, (31250, 0)")
    assert (block.exponent, block.shift, block.normalised[0]) == (18, 4, (31250, 0))
    assert all(entry == (0, 0) for entry in block.normalised[1:])

    # S = 64 * (0, 100), Sn = S >>> 3 = (0, 800), P = 800^2
    print(f"    S = {block.coherent_sum[5]}, P = {block.power[5]}, Nu = {block.noise_used[5]}, "
          "hand (0, 6400), 640000, 16384")
    assert block.coherent_sum[5] == (0, 6400)
    assert block.power[5] == 640000 and block.noise_used[5] == 16384
    assert 640000 * 256 > 0x1000 * 16384 and block.flags == 1 << 5

    # rn = -50016 >>> 4 = -3126, shift = mu + 14 = 15
    print(f"    rn = {block.rn[5][0]}, hand (0, -3126)")
    assert block.rn[5][0] == (0, -3126)

    # D = -3126 * 4096 - 31250 * Wim, then W += D >>> 15
    hand_steps = [(0, -391), (0, -409), (0, -410), (0, -410)]
    steps = [step[0] for step in block.steps[5][1:]]
    print(f"    W32 after each step = {steps}, hand {hand_steps}")
    assert steps == hand_steps
    assert all(weight == (0, 0) for step in block.steps[5][1:] for weight in step[1:])

    # cim = -(-410) * 1000 = 410000, (410000 + 2048) >>> 12 = 100, so y = 0
    beat = result.output[slc.FRAMES_PER_BLOCK * slc.MAIN_BEAMS + 5]
    print(f"    output beat of beam 5 = {beat[0]:x} {beat[1]:016x}, hand 1 0000000000000000")
    assert beat == (slc.TAG_EXCISED, 0)

    # Block 0 ran with the reset configuration
    assert result.blocks[0].flags == 0 and result.blocks[0].noise_valid == 0


def test_noise_update():
    # An enabled, unflagged beam moves N by (P - Nu) >>> 3 from N0
    config = slc.Config(enables=1 << 5, mu=1, threshold=0x7FFF, noise=0x4000)
    frames = constant_frames(64, (0, 0), 5, (3, -2))
    stream = stream_of(frames, packets={1: [slc.config_packet(config)]})
    block = slc.run(stream).blocks[1]
    power = (3 * 64 >> 3) ** 2 + (-2 * 64 >> 3) ** 2
    expected = 0x4000 + ((power - 0x4000) >> 3)
    print(f"    P = {block.power[5]}, N = {block.noise[5]}, hand {power}, {expected}")
    assert block.flags == 0 and block.noise[5] == expected and block.noise_valid == 1 << 5


def test_noise_faults():
    # The faults that make_cases uses move the same update by hand
    frames = constant_frames(64, (0, 0), 5, (3, -2))
    expected = 0x4000 + ((832 - 0x4000) >> 3)
    for threshold, fault, noise, valid in ((0x7FFF, "high", expected + 1, 1 << 5),
                                           (0x7FFF, "low", expected - 1, 1 << 5),
                                           (0x7FFF, "frozen", 0, 0),
                                           (0, None, 0, 0),
                                           (0, "flagged", expected, 1 << 5)):
        config = slc.Config(enables=1 << 5, mu=1, threshold=threshold, noise=0x4000)
        stream = stream_of(frames, packets={1: [slc.config_packet(config)]})
        block = slc.run(stream, noise_fault=fault).blocks[1]
        print(f"    T {threshold:04x}, fault {fault}: flags {block.flags:x}, N {block.noise[5]}, hand {noise}")
        assert block.noise[5] == noise and block.noise_valid == valid

    # A fault confined to other beams leaves beam 5 alone
    config = slc.Config(enables=1 << 5, mu=1, threshold=0x7FFF, noise=0x4000)
    stream = stream_of(frames, packets={1: [slc.config_packet(config)]})
    assert slc.run(stream, noise_fault="high", fault_beams=1 << 4).blocks[1].noise[5] == expected


# Independent arithmetic on random data

def test_random_block_numpy():
    generator = np.random.default_rng(7)
    frames_count = 64
    samples = generator.integers(-20000, 20000, size=(frames_count, slc.BEATS_PER_FRAME, 2, 2))
    frames = [[slc.pack_beat([tuple(int(v) for v in samples[f, b, t]) for t in range(2)])
               for b in range(slc.BEATS_PER_FRAME)] for f in range(frames_count)]
    config = slc.Config(enables=MASK_ALL, mu=2, threshold=0x0100, noise=1)
    stream = stream_of(frames, packets={3: [slc.config_packet(config)]})
    result = slc.run(stream)

    beam = 13
    aux = samples[:, :4, :, 0] + 1j * samples[:, :4, :, 1]
    main = samples[:, 4 + beam, :, 0] + 1j * samples[:, 4 + beam, :, 1]
    a_i = samples[:, :4, :, 0].astype(np.int64)
    a_q = samples[:, :4, :, 1].astype(np.int64)
    x_i = samples[:, 4 + beam, :, 0].astype(np.int64)
    x_q = samples[:, 4 + beam, :, 1].astype(np.int64)

    # Cross-covariance of each block, floor shift per beat
    pr = ((a_i * x_i[:, None, :] + a_q * x_q[:, None, :]).sum(axis=2)) >> 7
    pi = ((a_q * x_i[:, None, :] - a_i * x_q[:, None, :]).sum(axis=2)) >> 7
    sums = [(pr[32 * n:32 * n + 32].sum(axis=0), pi[32 * n:32 * n + 32].sum(axis=0)) for n in range(2)]
    average = [(int(sums[0][0][k]), int(sums[0][1][k])) for k in range(4)]
    average = [(average[k][0] + ((int(sums[1][0][k]) - average[k][0]) >> 1),
                average[k][1] + ((int(sums[1][1][k]) - average[k][1]) >> 1)) for k in range(4)]
    assert result.blocks[1].avg_r[beam] == average

    # Check r against a complex-valued sum of a x* within the floor error
    exact = (aux[32:64] * np.conj(main[32:64])[:, None, :]).sum(axis=(0, 2)) / 128
    error = np.abs(exact - (sums[1][0] + 1j * sums[1][1])).max()
    print(f"    r of beam {beam} within {error:.1f} of the exact sum of a x* / 128")
    assert error <= 32 * np.sqrt(2)

    # Auxiliary covariance, trace and normalisation
    matrix = np.zeros((2, 4, 4, 2), dtype=np.int64)
    for n in range(2):
        for row in range(4):
            for column in range(4):
                re = ((a_i[:, row] * a_i[:, column] + a_q[:, row] * a_q[:, column]).sum(axis=1)) >> 7
                im = ((a_q[:, row] * a_i[:, column] - a_i[:, row] * a_q[:, column]).sum(axis=1)) >> 7
                matrix[n, row, column] = (re[32 * n:32 * n + 32].sum(), im[32 * n:32 * n + 32].sum())
    avg_matrix = matrix[0] + ((matrix[1] - matrix[0]) >> 1)
    trace = int(sum(avg_matrix[k, k, 0] for k in range(4)))
    exponent = trace.bit_length() - 1
    shift = max(exponent - 14, 0)
    block = result.blocks[1]
    assert (block.trace, block.exponent, block.shift) == (trace, exponent, shift)
    normalised = np.clip(avg_matrix >> shift, -32768, 32767)

    # Fill the lower triangle with the conjugate of the upper one, as the core does
    # Summed on its own, a lower entry floors the other way and can be one off.
    for row in range(4):
        for column in range(row):
            normalised[row, column] = (normalised[column, row, 0], -normalised[column, row, 1])

    # Detector
    s_i = int(x_i[32:64].sum())
    s_q = int(x_q[32:64].sum())
    power = max(-32768, min(32767, s_i >> 3)) ** 2 + max(-32768, min(32767, s_q >> 3)) ** 2
    assert block.coherent_sum[beam] == (s_i, s_q) and block.power[beam] == power
    print(f"    block 1: trace {trace}, e {exponent}, P {power}, flagged {block.flagged(beam)}")

    # Weight steps from block 0's weights, with a full Hermitian matrix
    if not block.flagged(beam):
        return
    rn = np.array([(average[k][0] >> shift, average[k][1] >> shift) for k in range(4)], dtype=np.int64)
    start = result.blocks[0].weights.get(beam, [(0, 0)] * 4) if result.blocks[0].flagged(beam) \
        else [(0, 0)] * 4
    weights = np.array(start, dtype=np.int64)
    step_shift = 2 + min(exponent, 14)
    r_re = normalised[:, :, 0]
    r_im = normalised[:, :, 1]
    for _ in range(4):
        d_re = (rn[:, 0] << 12) - (r_re @ weights[:, 0] - r_im @ weights[:, 1])
        d_im = (rn[:, 1] << 12) - (r_re @ weights[:, 1] + r_im @ weights[:, 0])
        weights = np.clip(weights + np.stack([d_re >> step_shift, d_im >> step_shift], axis=1),
                          -32768, 32767)
    assert [tuple(int(v) for v in w) for w in weights] == block.weights[beam]
    print(f"    weights of beam {beam}: {block.weights[beam]}")

    # Canceller on the last frame of block 1
    c_re = (weights[:, 0, None] * a_i[63] + weights[:, 1, None] * a_q[63]).sum(axis=0)
    c_im = (weights[:, 0, None] * a_q[63] - weights[:, 1, None] * a_i[63]).sum(axis=0)
    y_i = np.clip(x_i[63] - ((c_re + 2048) >> 12), -32768, 32767)
    y_q = np.clip(x_q[63] - ((c_im + 2048) >> 12), -32768, 32767)
    tag, beat = result.output[63 * 32 + beam]
    assert tag == slc.TAG_EXCISED
    assert beat == slc.pack_beat([(int(y_i[t]), int(y_q[t])) for t in range(2)])


# Gap frames

def test_gap_timing():
    # Every beam enabled with T 0, so only the gap in frame 8 keeps block 1 from flagging
    config = slc.Config(enables=MASK_ALL, mu=1, threshold=0, noise=0x4000)
    frames = constant_frames(70, (1000, 0), 5, (0, 100))
    stream = stream_of(frames, packets={1: [slc.config_packet(config)]})
    assert slc.run(stream).blocks[1].flags == 1 << 5
    result = slc.run(stream, gaps=[40])
    assert result.timer[39:42] == [39, None, 40] and len(result.timer) == 71
    gap = result.output[40 * slc.MAIN_BEAMS:41 * slc.MAIN_BEAMS]
    assert gap == [(slc.TAG_GAP | slc.TAG_FIRST, 0)] + [(slc.TAG_GAP, 0)] * (slc.MAIN_BEAMS - 1)
    block = result.blocks[1]
    print(f"    block 1: complete {block.complete}, gaps {block.gaps}, flags {block.flags:x}")
    assert not block.complete and block.gaps == 1 and block.flags == 0
    assert block.noise_valid == result.blocks[0].noise_valid

    # A core that judges the block by frames 0 and 31 alone flags beam 5
    faulty = slc.run(stream, gaps=[40], gap_fault="edge_only").blocks[1]
    assert faulty.flags == 1 << 5


def test_gap_restarts_sum():
    # Gaps in frames 32 and 63 leave block 1 with 30 frames of pi = -1563 on beam 5,
    # so avg_r = -50016 + ((-46890 + 50016) >>> 1). Carried through the gap in
    # frame 32, the sum starts from 31 frames of block 0: -48453 - 46890 = -95343,
    # and -50016 + (-45327 >>> 1) = -50016 - 22664.
    frames = constant_frames(63, (1000, 0), 5, (0, 100))
    stream = stream_of(frames)
    hand = {None: -48453, "carry": -72680, "no_fold": -50016, "stale": -50016}
    for fault, value in hand.items():
        block = slc.run(stream, gaps=[32, 63], gap_fault=fault).blocks[1]
        print(f"    fault {fault}: avg_r[5][0] = {block.avg_r[5][0]}, hand (0, {value})")
        assert block.avg_r[5][0] == (0, value)

    # The auxiliary covariance restarts too: 30 frames of 15625 against 32, so
    # avg_R = 500000 + (-31250 >>> 1)
    block = slc.run(stream, gaps=[32, 63]).blocks[1]
    print(f"    avg_R[0] = {block.avg_R[0]}, hand (484375, 0)")
    assert block.avg_R[0] == (484375, 0)


def test_gap_packet_rule():
    # A packet before frame 32 waits a block when a gap has delayed frame 31 to timer frame 32
    config = slc.Config(enables=1)
    frames = constant_frames(96, (0, 0), 0, (0, 0))
    stream = stream_of(frames, packets={32: [slc.config_packet(config)]})
    assert slc.run(stream).configs[:3] == [slc.RESET_CONFIG, config, config]
    delayed = slc.run(stream, gaps=[10])
    assert delayed.configs[:3] == [slc.RESET_CONFIG, slc.RESET_CONFIG, config]
    assert delayed.packet_blocks == [2]


def test_gap_limits():
    frames = constant_frames(40, (0, 0), 0, (0, 0))
    for gaps in ([0], [41]):
        try:
            slc.run(stream_of(frames), gaps=gaps)
        except ValueError:
            continue
        raise AssertionError(f"gaps {gaps} were accepted")


# Restart of avg_r after a block that updated the noise estimate

RESTART_CONFIG = slc.Config(enables=1 << 5, mu=1, threshold=0x1000, noise=0x4000)


def restart_run(middle, gaps=(), packet_frame=10, restart_fault=None):
    # Beam 5 is (0, 100) in block 0, middle in block 1 and (0, 200) in block 2
    # Per beat pi = -2000 m >>> 7, so the blocks sum -50016, then 0 or -50016, then -100000.
    frames = constant_frames(32, (1000, 0), 5, (0, 100))
    frames += constant_frames(32 - len(gaps), (1000, 0), 5, middle)
    frames += constant_frames(32, (1000, 0), 5, (0, 200))
    stream = stream_of(frames, packets={packet_frame: [slc.config_packet(RESTART_CONFIG)]})
    return slc.run(stream, gaps=gaps, restart_fault=restart_fault)


def show_restart(result, hand):
    block1, block2 = result.blocks[1:3]
    print(f"    block 1: flags {block1.flags:x}, complete {block1.complete}, pending {block1.pending:x}, "
          f"avg_r[5][0] {block1.avg_r[5][0]}")
    print(f"    block 2: flags {block2.flags:x}, restarted {block2.restarted:x}, "
          f"avg_r[5][0] {block2.avg_r[5][0]}, hand (0, {hand})")


def test_restart_after_unflagged():
    # Block 1 is quiet, so N = 16384 - 2048 and the pending bit is set. Block 1
    # blends to -50016 + (50016 >>> 1) = -25008, and block 2 restarts from its sum.
    result = restart_run((0, 0))
    show_restart(result, -100000)
    block1, block2 = result.blocks[1:3]
    assert block1.flags == 0 and block1.noise[5] == 14336 and block1.pending == 1 << 5
    assert block1.avg_r[5][0] == (0, -25008)
    assert block2.flags == 1 << 5 and block2.restarted == 1 << 5
    assert block2.avg_r[5][0] == (0, -100000)

    # Without the restart block 2 blends: -25008 + (-74992 >>> 1) = -62504
    blended = restart_run((0, 0), restart_fault="never").blocks[2]
    print(f"    without the restart: avg_r[5][0] {blended.avg_r[5][0]}, hand (0, -62504)")
    assert blended.restarted == 0 and blended.avg_r[5][0] == (0, -62504)

    # One bit rewritten at each decision is read by the fold of the same block,
    # so quiet block 1 restarts from 0 and flagged block 2 blends to -100000 >>> 1
    one_bit = restart_run((0, 0), restart_fault="one_bit").blocks[2]
    print(f"    one bit per beam: avg_r[5][0] {one_bit.avg_r[5][0]}, hand (0, -50000)")
    assert one_bit.avg_r[5][0] == (0, -50000)


def test_flagged_then_flagged_blends():
    # Block 1 is flagged on -50016 and leaves N0, so block 2 blends to
    # -50016 + (-49984 >>> 1) = -75008
    result = restart_run((0, 100))
    show_restart(result, -75008)
    block1, block2 = result.blocks[1:3]
    assert block1.flags == 1 << 5 and block1.pending == 0 and block1.noise_valid == 0
    assert block2.flags == 1 << 5 and block2.restarted == 0
    assert block2.avg_r[5][0] == (0, -75008)

    # A core that sets pending on a flagged block restarts from -100000
    faulty = restart_run((0, 100), restart_fault="flagged").blocks[2]
    assert faulty.avg_r[5][0] == (0, -100000)


def test_incomplete_then_flagged_blends():
    # A gap in timer frame 40 leaves block 1 quiet but incomplete. It sets no
    # pending bit and updates no estimate, and block 2 blends -25008 to -62504.
    result = restart_run((0, 0), gaps=[40])
    show_restart(result, -62504)
    block1, block2 = result.blocks[1:3]
    assert not block1.complete and block1.flags == 0 and block1.pending == 0 and block1.noise_valid == 0
    assert block1.avg_r[5][0] == (0, -25008)
    assert block2.complete and block2.flags == 1 << 5 and block2.restarted == 0
    assert block2.avg_r[5][0] == (0, -62504)

    # A core that ignores the gap restarts from -100000
    faulty = restart_run((0, 0), gaps=[40], restart_fault="incomplete").blocks[2]
    assert faulty.avg_r[5][0] == (0, -100000)


def test_disabled_then_flagged_blends():
    # Beam 5 is enabled only from block 2, so quiet block 1 sets no pending bit
    result = restart_run((0, 0), packet_frame=40)
    show_restart(result, -62504)
    block1, block2 = result.blocks[1:3]
    assert result.configs[1] == slc.RESET_CONFIG and block1.pending == 0
    assert block2.flags == 1 << 5 and block2.restarted == 0
    assert block2.avg_r[5][0] == (0, -62504)
    faulty = restart_run((0, 0), packet_frame=40, restart_fault="disabled").blocks[2]
    assert faulty.avg_r[5][0] == (0, -100000)


def test_reset_clears_restart():
    # Take a new core as a core reset, which clears both bits before the first fold
    frames = constant_frames(32, (1000, 0), 5, (0, 0))
    chunk = frames[:slc.FRAMES_PER_BLOCK]
    core = slc.Core()
    core.process_block(0, chunk, RESTART_CONFIG)
    assert core.pending[5] and core.restart[5]
    core = slc.Core()
    assert not any(core.pending) and not any(core.restart)
    block, _ = core.process_block(0, constant_frames(32, (1000, 0), 5, (0, 100)), RESTART_CONFIG)
    print(f"    first block after reset: restarted {block.restarted:x}, avg_r[5][0] {block.avg_r[5][0]}")
    assert block.restarted == 0 and block.avg_r[5][0] == (0, -50016)


# Bypass at mu 15

BYPASS = 15
PASSED = slc.pack_beat([(0, 100), (0, 100)])


def mu_stream(mus, frames=None, noise=0x4000):
    # Block b runs with mus[b - 1], sent in the middle of the block before
    frames = frames or constant_frames(slc.FRAMES_PER_BLOCK * (len(mus) + 1), (1000, 0), 5, (0, 100))
    packets = {slc.FRAMES_PER_BLOCK * block + 10:
               [slc.config_packet(slc.Config(enables=1 << 5, mu=mu, threshold=0x1000, noise=noise))]
               for block, mu in enumerate(mus)}
    return stream_of(frames, packets=packets)


def beam_output(result, block, beam):
    # The distinct output beats of one beam in one block
    first = block * slc.FRAMES_PER_BLOCK
    return {result.output[(first + frame) * slc.MAIN_BEAMS + beam] for frame in range(slc.FRAMES_PER_BLOCK)}


def shown(beats):
    return ", ".join(f"{tag:x} {beat:016x}" for tag, beat in sorted(beats))


def test_bypass_passes_block():
    # Beam 5 is flagged in block 1 as in the hand block, P 640000 against T Nu
    result = slc.run(mu_stream([BYPASS]))
    block = result.blocks[1]
    print(f"    block 1: flags {block.flags:x}, pending {block.pending:x}, N valid {block.noise_valid:x}, "
          f"beam 5 leaves {shown(beam_output(result, 1, 5))}")
    assert block.flags == 1 << 5 and block.pending == 0 and block.noise_valid == 0

    # Every beat leaves as it came in, (0, 100) twice on beam 5, with the excision flag low
    # Taken as a step size, mu 15 would shift by 29 and excise beam 5 to (0, 99).
    assert beam_output(result, 1, 5) == {(0, PASSED)}
    first = slc.FRAMES_PER_BLOCK * slc.MAIN_BEAMS
    assert all(tag & slc.TAG_EXCISED == 0 for tag, _ in result.output[first:2 * first])

    # Block 0 had the same input and every beam disabled, so its output is the input too
    assert result.output[first:2 * first] == result.output[:first]


def test_bypass_keeps_weights():
    # Block 0 steps beam 5 from zero to (0, -410) into bank 1, as in the hand block
    frames = constant_frames(slc.FRAMES_PER_BLOCK, (1000, 0), 5, (0, 100))
    core = slc.Core()
    core.process_block(0, frames, slc.Config(enables=1 << 5, mu=1))
    banks = [[list(weights) for weights in bank] for bank in core.banks]
    print(f"    after block 0: pointer {core.pointer[5]}, valid {core.bank_valid[5]}, "
          f"weights {core.banks[1][5]}")
    assert core.pointer[5] == 1 and core.bank_valid[5] and core.banks[1][5] == [(0, -410)] + [(0, 0)] * 3

    # Bypassed block 1 flags beam 5 again and leaves both banks, the pointers and valid bits alone
    block, output = core.process_block(1, frames, slc.Config(enables=1 << 5, mu=BYPASS))
    print(f"    bypassed block 1: flags {block.flags:x}, steps {block.steps}, pointer {core.pointer[5]}")
    assert block.flags == 1 << 5 and block.steps == {}
    assert core.banks == banks and core.pointer == [0] * 5 + [1] + [0] * 26
    assert core.bank_valid == [beam == 5 for beam in range(slc.MAIN_BEAMS)]
    assert output[5] == (0, PASSED)

    # Block 2 starts from (0, -410): D = -3126 * 4096 + 31250 * 410 = 8404, >>> 16 = 0,
    # so the weight stays and is written into bank 0
    block, output = core.process_block(2, frames, slc.Config(enables=1 << 5, mu=2))
    print(f"    block 2: start {block.steps[5][0][0]}, pointer {core.pointer[5]}, bank 0 {core.banks[0][5][0]}")
    assert block.steps[5] == [[(0, -410)] + [(0, 0)] * 3] * 5
    assert core.pointer[5] == 0 and core.banks[0][5] == core.banks[1][5]
    assert output[5] == (slc.TAG_EXCISED, 0)


def test_bypass_between_step_sizes():
    # Block 1 at mu 2 (shift 16), bypassed block 2, block 3 at mu 1 (shift 15). The
    # averages stay -50016 and 500000, so rn = -3126 and Rn = 31250 in every block.
    result = slc.run(mu_stream([2, BYPASS, 1]))
    blocks = result.blocks

    # Block 1 steps during block 2: D = -12804096 + 31250 * W, W += D >>> 16
    # -195.4 -> -196, -101.9 -> -102, -53.3 -> -54, -27.5 -> -28
    hand_1 = [(0, -196), (0, -298), (0, -352), (0, -380)]
    steps_1 = [step[0] for step in blocks[1].steps[5][1:]]
    print(f"    block 1 at mu 2: W32 {steps_1}, hand {hand_1}")
    assert steps_1 == hand_1

    # cim = 380000, (380000 + 2048) >>> 12 = 93, so y = (0, 7)
    print(f"    beam 5 leaves blocks 1 to 3 as {' / '.join(shown(beam_output(result, n, 5)) for n in (1, 2, 3))}")
    assert beam_output(result, 1, 5) == {(slc.TAG_EXCISED, slc.pack_beat([(0, 7), (0, 7)]))}
    assert blocks[2].steps == {} and blocks[2].weights[5] == [(0, -380)] + [(0, 0)] * 3
    assert beam_output(result, 2, 5) == {(0, PASSED)}

    # Block 3 from (0, -380), W += D >>> 15: -28.4 -> -29, -0.7 -> -1, then 8404 >>> 15 = 0
    hand_3 = [(0, -409), (0, -410), (0, -410), (0, -410)]
    steps_3 = [step[0] for step in blocks[3].steps[5]]
    print(f"    block 3 at mu 1: W32 {steps_3}, hand {[(0, -380)] + hand_3}")
    assert steps_3 == [(0, -380)] + hand_3
    assert beam_output(result, 3, 5) == {(slc.TAG_EXCISED, 0)}


def test_bypass_never_updated():
    # Beam 5 is first enabled in bypassed block 1, so its bank 0 is never written
    result = slc.run(mu_stream([BYPASS, 1]))
    block1, block2 = result.blocks[1:3]
    print(f"    block 1: flags {block1.flags:x}, valid {block1.bank_valid:x}, pointer {block1.pointer[5]}, "
          f"output {shown(beam_output(result, 1, 5))}")
    assert block1.flags == 1 << 5 and block1.bank_valid == 0 and block1.pointer[5] == 0
    assert block1.weights == {} and beam_output(result, 1, 5) == {(0, PASSED)}

    # Block 2 steps from zero as the hand block does
    hand_steps = [(0, 0), (0, -391), (0, -409), (0, -410), (0, -410)]
    steps = [step[0] for step in block2.steps[5]]
    print(f"    block 2: W32 {steps}, hand {hand_steps}")
    assert steps == hand_steps and block2.pointer[5] == 1 and block2.bank_valid == 1 << 5
    assert beam_output(result, 2, 5) == {(slc.TAG_EXCISED, 0)}


def test_bypass_packets():
    # Packets directly before frame 32 and after frame 64 set and lift mu 15, and a
    # packet with mu 15 in block 3 is replaced before the boundary
    frames = constant_frames(5 * slc.FRAMES_PER_BLOCK, (1000, 0), 5, (0, 100))
    configs = {mu: slc.Config(enables=1 << 5, mu=mu) for mu in (1, BYPASS)}
    packets = {32: [slc.config_packet(configs[BYPASS])], 65: [slc.config_packet(configs[1])],
               100: [slc.config_packet(configs[BYPASS])], 110: [slc.config_packet(configs[1])]}
    result = slc.run(stream_of(frames, packets=packets))
    mus = [config.mu for config in result.configs]
    print(f"    packets active from blocks {result.packet_blocks}, mu per block {mus}")
    assert result.packet_blocks == [1, 3, 4, 4] and mus == [4, BYPASS, BYPASS, 1, 1]

    # Blocks 1 and 2 pass beam 5, block 3 steps from zero to (0, -410) and block 4 stays there
    outputs = [beam_output(result, block, 5) for block in range(1, 5)]
    print(f"    beam 5 leaves blocks 1 to 4 as {' / '.join(shown(beats) for beats in outputs)}")
    assert outputs == [{(0, PASSED)}] * 2 + [{(slc.TAG_EXCISED, 0)}] * 2
    assert [block.steps[5][0][0] for block in result.blocks[3:]] == [(0, 0), (0, -410)]


def test_bypass_averages():
    # Aux beam 32 and main beam 5 per block:
    #   block 0  (0, 0)     (0, 0)    beam 5 disabled
    #   block 1  (1000, 0)  (0, 64)   mu 1, R 32 * 15625 = 500000, r 32 * -1000 = -32000
    #   block 2  (2000, 0)  (0, 512)  bypassed, R 32 * 62500 = 2000000, r 32 * -16000 = -512000
    #   block 3  (1000, 0)  (0, 128)  mu 1, R 500000, r 32 * -2000 = -64000
    # With N0 4096, P / Nu is 64, 4096 and 256, so beam 5 is flagged in blocks 1 to 3,
    # never sets its pending bit and never restarts.
    frames = constant_frames(32, (0, 0), 5, (0, 0)) + constant_frames(32, (1000, 0), 5, (0, 64))
    frames += constant_frames(32, (2000, 0), 5, (0, 512)) + constant_frames(32, (1000, 0), 5, (0, 128))
    result = slc.run(mu_stream([1, BYPASS, 1], frames=frames, noise=0x1000))
    blocks = result.blocks
    assert [block.flags for block in blocks] == [0] + [1 << 5] * 3
    assert [block.restarted for block in blocks] == [0] * 4

    # Half-step folds: avg_R 0, 250000, 1125000, 812500 and avg_r 0, -16000, -264000, -164000
    avg_R = [block.avg_R[0] for block in blocks]
    avg_r = [block.avg_r[5][0] for block in blocks]
    print(f"    avg_R[0] {avg_R}, avg_r[5][0] {avg_r}")
    assert avg_R == [(0, 0), (250000, 0), (1125000, 0), (812500, 0)]
    assert avg_r == [(0, 0), (0, -16000), (0, -264000), (0, -164000)]

    # The first update after the bypass reads avg(1) / 4 + sum(2) / 4 + sum(3) / 2, with
    # block 0 and block 1 at an eighth each and bypassed block 2 at a quarter:
    #   R  0 + 62500 + 500000 + 250000 = 812500
    #   r  0 - 4000 - 128000 - 32000 = -164000
    assert 500000 // 8 + 2000000 // 4 + 500000 // 2 == avg_R[3][0]
    assert -32000 // 8 - 512000 // 4 - 64000 // 2 == avg_r[3][1]

    # Block 1: tr 250000, e 17, s 3, rn = -2000, Rn = 31250, shift 15:
    # -8192000 >>> 15 = -250, then -379500 -> -12, -4500 -> -1, 26750 -> 0
    assert [step[0] for step in blocks[1].steps[5][1:]] == [(0, -250), (0, -262), (0, -263), (0, -263)]

    # Block 3: tr 812500, e 19, s 5, rn = -5125, Rn = 25390, shift 15. From (0, -263):
    # -14314430 >>> 15 = -437, then -3219000 -> -99, -705390 -> -22, -146810 -> -5
    assert (blocks[3].exponent, blocks[3].shift, blocks[3].normalised[0]) == (19, 5, (25390, 0))
    hand = [(0, -263), (0, -700), (0, -799), (0, -821), (0, -826)]
    steps = [step[0] for step in blocks[3].steps[5]]
    print(f"    first update after the bypass: W32 {steps}, hand {hand}")
    assert steps == hand
    assert beam_output(result, 2, 5) == {(0, slc.pack_beat([(0, 512), (0, 512)]))}


def test_bypass_faults():
    # The faults that make_cases uses, on beam 5 first enabled in bypassed block 1
    # As a step size, mu 15 shifts by 29 and each step adds -12804096 + 31250 * W >>> 29 = -1.
    step_size = slc.run(mu_stream([BYPASS, 1]), bypass_fault="step_size")
    block1 = step_size.blocks[1]
    print(f"    step_size: block 1 W32 {block1.weights[5][0]}, output {shown(beam_output(step_size, 1, 5))}")
    assert not block1.bypass and block1.weights[5][0] == (0, -4)
    assert beam_output(step_size, 1, 5) == {(slc.TAG_EXCISED, slc.pack_beat([(0, 99), (0, 99)]))}

    # Stepped in the bypass, block 1 passes but leaves (0, -4) for block 2
    steps = slc.run(mu_stream([BYPASS, 1]), bypass_fault="steps")
    assert steps.blocks[1].weights[5][0] == (0, -4) and beam_output(steps, 1, 5) == {(0, PASSED)}
    assert steps.blocks[2].steps[5][0][0] == (0, -4)

    # Excised in the bypass with the zeros that stand for the unwritten bank
    excise = slc.run(mu_stream([BYPASS, 1]), bypass_fault="excise")
    assert excise.blocks[1].weights == {} and beam_output(excise, 1, 5) == {(slc.TAG_EXCISED, PASSED)}


# Frame lock and packets

def frame_beats(value):
    return [value] * slc.BEATS_PER_FRAME


def test_lock_needs_two_headers():
    stream = [1, 2, slc.frame_header(5)] + frame_beats(3) + [slc.frame_header(6)] + frame_beats(4)
    decoded = slc.decode(stream)
    assert decoded.frames == [frame_beats(4)] and decoded.lock_position == 39


def test_lock_skips_packets_before_lock():
    packet = slc.config_packet(slc.Config(enables=MASK_ALL, threshold=0))
    stream = [slc.frame_header(9)] + frame_beats(3) + packet + [slc.frame_header(10)] + frame_beats(4)
    decoded = slc.decode(stream)
    assert decoded.frames == [frame_beats(4)] and decoded.packets == []
    assert decoded.discarded_packets == 1


def test_wrong_number_starts_again():
    stream = [slc.frame_header(9)] + frame_beats(3) + [slc.frame_header(20)] + frame_beats(3)
    stream += [slc.frame_header(21)] + frame_beats(4)
    assert slc.decode(stream).frames == [frame_beats(4)]


def test_lookalike_samples():
    inner = frame_beats(7)
    inner[0] = slc.frame_header(11)
    inner[5] = slc.config_header()
    inner[35] = slc.frame_header(12)
    stream = [slc.frame_header(10)] + frame_beats(3) + [slc.frame_header(11)] + inner
    stream += [slc.frame_header(12)] + frame_beats(8)
    assert slc.decode(stream).frames == [inner, frame_beats(8)]


def test_packet_boundary_rule():
    config = slc.Config(enables=1)
    assert slc.Packet(32, config, 0).first_block == 1
    assert slc.Packet(33, config, 0).first_block == 2
    assert slc.Packet(1, config, 0).first_block == 1
    later = slc.Config(enables=2)
    configs = slc.block_configs([slc.Packet(40, config, 0), slc.Packet(60, later, 0)], 3)
    assert configs == [slc.RESET_CONFIG, slc.RESET_CONFIG, later]


def test_payload_fields():
    config = slc.Config(enables=0x89ABCDEF, mu=13, threshold=0x5A5A, noise=0x2345678)
    packet = slc.config_packet(config, ignored=(0x1FFF, 0x3FFFFFFFF))
    assert slc.parse_payload(packet[1], packet[2]) == config
    assert slc.is_config_header(packet[0]) and not slc.is_frame_header(packet[0])


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    passed = 0
    failed = 0
    for name, test in tests:
        print(f"{name}")
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"  FAIL {error}")
        except Exception as error:
            failed += 1
            print(f"  FAIL {type(error).__name__}: {error}")
        else:
            passed += 1
            print("  ok")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
