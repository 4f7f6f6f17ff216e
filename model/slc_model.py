#!/usr/bin/env python3
# Strawberry-SLC reference model

import argparse
import sys
from dataclasses import dataclass, field

MAIN_BEAMS = 32
AUX_BEAMS = 4
SAMPLES_PER_BEAT = 2
FRAMES_PER_BLOCK = 32
SAMPLES_PER_BLOCK = FRAMES_PER_BLOCK * SAMPLES_PER_BEAT
BEATS_PER_FRAME = AUX_BEAMS + MAIN_BEAMS
PARTITIONS = 4
WEIGHT_STEPS = 4
WEIGHT_FRACTION = 12
BYPASS_MU = 15

FRAME_MARK = 0xF7A5
CONFIG_WORD = 0xC3D20002
MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
NOISE_LIMIT = (1 << 30) - 1

# Order of the ten unique R entries, as broadcast on bc_r_index
R_ENTRIES = [(0, 0), (1, 1), (2, 2), (3, 3),
             (0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]

TAG_EXCISED = 1
TAG_FIRST = 2
TAG_GAP = 4


def sat16(value):
    return max(-32768, min(32767, value))


def signed16(value):
    value &= MASK16
    return value - 0x10000 if value & 0x8000 else value


# Beat packing

def unpack_beat(beat):
    samples = []
    for word in (beat & MASK32, beat >> 32):
        samples.append((signed16(word), signed16(word >> 16)))
    return samples


def pack_beat(samples):
    beat = 0
    for index, (real, imag) in enumerate(samples):
        word = (real & MASK16) | ((imag & MASK16) << 16)
        beat |= word << (32 * index)
    return beat


def header_beat(upper):
    return (upper << 32) | (~upper & MASK32)


def frame_header(number):
    return header_beat((FRAME_MARK << 16) | (number & MASK16))


def config_header():
    return header_beat(CONFIG_WORD)


def is_frame_header(beat):
    upper = beat >> 32
    return (upper >> 16) == FRAME_MARK and (beat & MASK32) == (~upper & MASK32)


def is_config_header(beat):
    return beat == config_header()


@dataclass(frozen=True)
class Config:
    enables: int = 0
    mu: int = 4
    threshold: int = 0x1000
    noise: int = 0x4000


RESET_CONFIG = Config()


def config_packet(config, ignored=(0, 0)):
    first = config.enables & MASK32
    first |= (config.mu & 0xF) << 32
    first |= (config.threshold & 0x7FFF) << 36
    first |= (ignored[0] & 0x1FFF) << 51
    second = (config.noise & NOISE_LIMIT) | ((ignored[1] & 0x3FFFFFFFF) << 30)
    return [config_header(), first, second]


def parse_payload(first, second):
    return Config(enables=first & MASK32,
                  mu=(first >> 32) & 0xF,
                  threshold=(first >> 36) & 0x7FFF,
                  noise=second & NOISE_LIMIT)


# Packet decoder

@dataclass
class Packet:
    frames_before: int
    config: Config
    position: int

    @property
    def first_block(self):
        # A packet counts for boundary B when frame 32 B stands after it.
        return -(-self.frames_before // FRAMES_PER_BLOCK)


@dataclass
class Decoded:
    frames: list = field(default_factory=list)
    headers: list = field(default_factory=list)
    packets: list = field(default_factory=list)
    lock_position: int = None
    lock_losses: list = field(default_factory=list)
    discarded_packets: int = 0


def decode(stream):
    result = Decoded()
    position = 0
    number = None
    locked = False

    while position < len(stream):
        beat = stream[position]

        # Search for a first header
        if number is None:
            if is_frame_header(beat):
                number = (beat >> 32) & MASK16
                position += 1 + BEATS_PER_FRAME
            else:
                position += 1
            continue

        # Take the next frame in sequence
        if is_frame_header(beat) and (beat >> 32) & MASK16 == (number + 1) & MASK16:
            number = (number + 1) & MASK16
            if not locked:
                locked = True
                if result.lock_position is None:
                    result.lock_position = position
            beats = stream[position + 1:position + 1 + BEATS_PER_FRAME]
            if len(beats) == BEATS_PER_FRAME:
                result.frames.append(list(beats))
                result.headers.append(position)
            position += 1 + BEATS_PER_FRAME
            continue

        # Take a configuration packet
        if is_config_header(beat):
            payload = stream[position + 1:position + 3]
            if locked and len(payload) == 2:
                config = parse_payload(*payload)
                result.packets.append(Packet(len(result.frames), config, position))
            else:
                result.discarded_packets += 1
            position += 3
            continue

        # Drop the lock and look at this beat again as a first header
        if locked:
            result.lock_losses.append((position, len(result.frames)))
        locked = False
        number = None

    return result


def block_configs(packets, blocks, taken_before=None):
    # A packet counts at boundary B once the next input frame to be taken stands after it
    if taken_before is None:
        taken_before = [block * FRAMES_PER_BLOCK for block in range(blocks)]
    configs = []
    active = RESET_CONFIG
    for block in range(blocks):
        for packet in packets:
            if packet.frames_before <= taken_before[block]:
                active = packet.config
        configs.append(active)
    return configs


def timer_frames(frame_count, gaps):
    # Place the input frames on timer frames, each gap delaying the rest by one
    gaps = set(gaps)
    if 0 in gaps:
        raise ValueError("timer frame 0 is the first frame taken and cannot be a gap")
    timer = []
    taken = 0
    while taken < frame_count:
        if len(timer) in gaps:
            timer.append(None)
        else:
            timer.append(taken)
            taken += 1
    late = sorted(gap for gap in gaps if gap >= len(timer))
    if late:
        raise ValueError(f"gap frames {late} come after the last input frame")
    return timer


# Arithmetic

def correlate(first, second):
    # Return (pr, pi) of first * conj(second) over the two samples of a beat
    real = 0
    imag = 0
    for (first_i, first_q), (second_i, second_q) in zip(first, second):
        real += first_i * second_i + first_q * second_q
        imag += first_q * second_i - first_i * second_q
    return real, imag


def fold(average, valid, total):
    if not valid:
        return list(total)
    return [average[part] + ((total[part] - average[part]) >> 1) for part in range(2)]


def leading_one(value):
    return value.bit_length() - 1 if value > 0 else 0


def full_matrix(normalised):
    matrix = [[None] * AUX_BEAMS for _ in range(AUX_BEAMS)]
    for index, (row, column) in enumerate(R_ENTRIES):
        real, imag = normalised[index]
        matrix[row][column] = (real, imag)
        matrix[column][row] = (real, -imag)
    return matrix


def weight_steps(weights, rn, matrix, shift, steps=WEIGHT_STEPS):
    history = []
    current = [tuple(weight) for weight in weights]
    for _ in range(steps):
        updated = []
        for row in range(AUX_BEAMS):
            error_re = rn[row][0] << WEIGHT_FRACTION
            error_im = rn[row][1] << WEIGHT_FRACTION
            for column in range(AUX_BEAMS):
                r_re, r_im = matrix[row][column]
                w_re, w_im = current[column]
                error_re -= r_re * w_re - r_im * w_im
                error_im -= r_re * w_im + r_im * w_re
            w_re, w_im = current[row]
            updated.append((sat16(w_re + (error_re >> shift)),
                            sat16(w_im + (error_im >> shift))))
        current = updated
        history.append(list(current))
    return current, history


def cancel(sample, aux, weights):
    x_i, x_q = sample
    c_re = 0
    c_im = 0
    for (w_re, w_im), (a_i, a_q) in zip(weights, aux):
        c_re += w_re * a_i + w_im * a_q
        c_im += w_re * a_q - w_im * a_i
    rounding = 1 << (WEIGHT_FRACTION - 1)
    return (sat16(x_i - ((c_re + rounding) >> WEIGHT_FRACTION)),
            sat16(x_q - ((c_im + rounding) >> WEIGHT_FRACTION)))


# Core state and block processing

@dataclass
class BlockResult:
    index: int
    config: Config
    complete: bool
    frames: int
    gaps: int
    coherent_sum: list
    power: list
    noise_used: list
    flags: int
    noise: list
    noise_valid: int
    avg_r: list
    avg_R: list
    trace: int
    exponent: int
    shift: int
    normalised: list
    rn: dict
    weights: dict
    steps: dict
    pointer: list
    bank_valid: int
    pending: int
    restarted: int
    bypass: bool
    sum_r: list
    sum_R: list

    def flagged(self, beam):
        return bool(self.flags >> beam & 1)


GAP_FAULTS = (None, "carry", "carry_aux", "no_fold", "noise_update", "edge_only", "stale")
NOISE_FAULTS = (None, "high", "low", "flagged", "frozen")
NOISE_OFFSETS = {"high": 1, "low": -1}
RESTART_FAULTS = (None, "never", "one_bit", "flagged", "incomplete", "disabled")
BYPASS_FAULTS = (None, "step_size", "steps", "excise")
ALL_BEAMS = (1 << MAIN_BEAMS) - 1


class Core:
    def __init__(self, conjugate_cross=False, gap_fault=None, noise_fault=None, fault_beams=ALL_BEAMS,
                 restart_fault=None, bypass_fault=None):
        if gap_fault not in GAP_FAULTS:
            raise ValueError(f"unknown gap fault {gap_fault}")
        if noise_fault not in NOISE_FAULTS:
            raise ValueError(f"unknown noise fault {noise_fault}")
        if restart_fault not in RESTART_FAULTS:
            raise ValueError(f"unknown restart fault {restart_fault}")
        if bypass_fault not in BYPASS_FAULTS:
            raise ValueError(f"unknown bypass fault {bypass_fault}")
        self.conjugate_cross = conjugate_cross
        self.gap_fault = gap_fault
        self.noise_fault = noise_fault
        self.fault_beams = fault_beams
        self.restart_fault = restart_fault
        self.bypass_fault = bypass_fault
        self.stored_r = [[[0, 0] for _ in range(AUX_BEAMS)] for _ in range(MAIN_BEAMS)]
        self.stored_R = [[0, 0] for _ in R_ENTRIES]
        self.avg_r = [[[0, 0] for _ in range(AUX_BEAMS)] for _ in range(MAIN_BEAMS)]
        self.r_valid = [False] * MAIN_BEAMS
        self.avg_R = [[0, 0] for _ in R_ENTRIES]
        self.R_valid = False
        self.noise = [0] * MAIN_BEAMS
        self.noise_valid = [False] * MAIN_BEAMS
        self.pending = [False] * MAIN_BEAMS
        self.restart = [False] * MAIN_BEAMS
        zero = [(0, 0)] * AUX_BEAMS
        self.banks = [[list(zero) for _ in range(MAIN_BEAMS)] for _ in range(2)]
        self.pointer = [0] * MAIN_BEAMS
        self.bank_valid = [False] * MAIN_BEAMS
        self.last_taken = None

    def last_weights(self, beam):
        if not self.bank_valid[beam]:
            return [(0, 0)] * AUX_BEAMS
        return list(self.banks[self.pointer[beam]][beam])

    def pending_bit(self, enabled, complete, above):
        # Set the pending restart exactly where the noise estimate updates
        if self.restart_fault == "never":
            return False
        if self.restart_fault == "flagged":
            above = False
        if self.restart_fault == "incomplete":
            complete = True
        if self.restart_fault == "disabled":
            enabled = True
        return enabled and complete and not above

    def process_block(self, index, frames, config):
        # A gap frame is None and counts as zero samples
        gap_count = sum(1 for beats in frames if beats is None)
        complete = len(frames) == FRAMES_PER_BLOCK and gap_count == 0

        # Judge completeness by frames 0 and 31 alone, as a core that misses middle gaps would
        if self.gap_fault == "edge_only" and len(frames) == FRAMES_PER_BLOCK:
            complete = frames[0] is not None and frames[-1] is not None

        cur_r = [[[0, 0] for _ in range(AUX_BEAMS)] for _ in range(MAIN_BEAMS)]
        cur_R = [[0, 0] for _ in R_ENTRIES]
        coherent = [[0, 0] for _ in range(MAIN_BEAMS)]

        # Keep the stored sums through a gap in frame 0, as a core without the restart would
        if self.gap_fault == "carry" and frames and frames[0] is None:
            cur_r = [[list(part) for part in beam] for beam in self.stored_r]
        if self.gap_fault == "carry_aux" and frames and frames[0] is None:
            cur_R = [list(entry) for entry in self.stored_R]

        # Accumulate covariances and coherent sums
        for offset, beats in enumerate(frames):
            if offset == FRAMES_PER_BLOCK - 1:
                self.stored_r = [[list(part) for part in beam] for beam in cur_r]
                self.stored_R = [list(entry) for entry in cur_R]

            # Sum the last taken frame again in a gap, as a core that does not zero gap samples would
            if beats is None and self.gap_fault == "stale":
                beats = self.last_taken
            if beats is None:
                continue
            self.last_taken = beats
            aux = [unpack_beat(beat) for beat in beats[:AUX_BEAMS]]
            for entry, (row, column) in enumerate(R_ENTRIES):
                real, imag = correlate(aux[row], aux[column])
                cur_R[entry][0] += real >> 7
                cur_R[entry][1] += imag >> 7
            for beam in range(MAIN_BEAMS):
                main = unpack_beat(beats[AUX_BEAMS + beam])
                for k in range(AUX_BEAMS):
                    real, imag = correlate(aux[k], main)
                    if self.conjugate_cross:
                        imag = -imag
                    cur_r[beam][k][0] += real >> 7
                    cur_r[beam][k][1] += imag >> 7
                for sample_i, sample_q in main:
                    coherent[beam][0] += sample_i
                    coherent[beam][1] += sample_q

        # Detect
        updates = complete or (self.gap_fault == "noise_update" and len(frames) == FRAMES_PER_BLOCK)
        powers = []
        noise_used = []
        flags = 0
        for beam in range(MAIN_BEAMS):
            sn_i = sat16(coherent[beam][0] >> 3)
            sn_q = sat16(coherent[beam][1] >> 3)
            power = sn_i * sn_i + sn_q * sn_q
            used = self.noise[beam] if self.noise_valid[beam] else config.noise
            enabled = bool(config.enables >> beam & 1)
            above = power * 256 > config.threshold * used
            flagged = enabled and complete and above
            fault = self.noise_fault if self.fault_beams >> beam & 1 else None
            if flagged:
                flags |= 1 << beam
            self.pending[beam] = self.pending_bit(enabled, complete, above)
            if enabled and updates and (not flagged or fault == "flagged") and fault != "frozen":
                limited = min(power, NOISE_LIMIT)
                self.noise[beam] = used + ((limited - used) >> 3) + NOISE_OFFSETS.get(fault, 0)
                self.noise_valid[beam] = True
            powers.append(power)
            noise_used.append(used)

        # Fold the block into the averages
        # The fold reads the restart bit that the block before left, and then
        # takes this block's pending bit, which the detector set just before.
        skip_fold = (self.gap_fault == "no_fold" and len(frames) == FRAMES_PER_BLOCK
                     and frames[-1] is None)
        restarted = 0
        if not skip_fold:
            for beam in range(MAIN_BEAMS):
                restarting = self.pending[beam] if self.restart_fault == "one_bit" else self.restart[beam]
                if self.r_valid[beam] and restarting:
                    restarted |= 1 << beam
                for k in range(AUX_BEAMS):
                    self.avg_r[beam][k] = fold(self.avg_r[beam][k], self.r_valid[beam] and not restarting,
                                               cur_r[beam][k])
                self.r_valid[beam] = True
                self.restart[beam] = self.pending[beam]
        for entry in range(len(R_ENTRIES)):
            self.avg_R[entry] = fold(self.avg_R[entry], self.R_valid, cur_R[entry])
        self.R_valid = True

        # Normalise R by its trace
        trace = sum(self.avg_R[entry][0] for entry in range(AUX_BEAMS))
        exponent = leading_one(trace)
        shift = max(exponent - 14, 0)
        normalised = [(sat16(real >> shift), sat16(imag >> shift)) for real, imag in self.avg_R]
        matrix = full_matrix(normalised)

        # Bypass the canceller at mu 15 and hold every beam's weights
        # The faults take mu 15 as a step size as release 2.1 does, step the
        # flagged beams in the bypass, or cancel them there. Only the last can
        # cancel a beam never updated, and it reads that beam's bank as zeros
        # where a core would read a bank that was never written.
        bypass = config.mu == BYPASS_MU and self.bypass_fault != "step_size"
        stepping = flags if not bypass or self.bypass_fault == "steps" else 0
        excising = flags if not bypass or self.bypass_fault == "excise" else 0

        # Update weights of flagged beams
        step_shift = config.mu + min(exponent, 14)
        rn_used = {}
        steps = {}
        for local in range(MAIN_BEAMS // PARTITIONS):
            for partition in range(PARTITIONS):
                beam = PARTITIONS * local + partition
                if not stepping >> beam & 1:
                    continue
                rn = [(real >> shift, imag >> shift) for real, imag in self.avg_r[beam]]
                start = self.last_weights(beam)
                final, history = weight_steps(start, rn, matrix, step_shift)
                target = 1 - self.pointer[beam]
                self.banks[target][beam] = final
                self.pointer[beam] = target
                self.bank_valid[beam] = True
                rn_used[beam] = rn
                steps[beam] = [start] + history

        # Cancel flagged beams with their new weights
        output = []
        for offset, beats in enumerate(frames):
            if beats is None:
                output += [(TAG_GAP | (TAG_FIRST if beam == 0 else 0), 0) for beam in range(MAIN_BEAMS)]
                continue
            aux = [unpack_beat(beat) for beat in beats[:AUX_BEAMS]]
            for beam in range(MAIN_BEAMS):
                beat = beats[AUX_BEAMS + beam]
                tag = TAG_FIRST if beam == 0 else 0
                if excising >> beam & 1:
                    weights = self.banks[self.pointer[beam]][beam]
                    samples = unpack_beat(beat)
                    cleaned = [cancel(samples[t], [aux[k][t] for k in range(AUX_BEAMS)], weights)
                               for t in range(SAMPLES_PER_BEAT)]
                    beat = pack_beat(cleaned)
                    tag |= TAG_EXCISED
                output.append((tag, beat))

        result = BlockResult(
            index=index,
            config=config,
            complete=complete,
            frames=len(frames),
            gaps=gap_count,
            coherent_sum=[tuple(value) for value in coherent],
            power=powers,
            noise_used=noise_used,
            flags=flags,
            noise=list(self.noise),
            noise_valid=sum(1 << beam for beam in range(MAIN_BEAMS) if self.noise_valid[beam]),
            avg_r=[[tuple(part) for part in beam] for beam in self.avg_r],
            avg_R=[tuple(entry) for entry in self.avg_R],
            trace=trace,
            exponent=exponent,
            shift=shift,
            normalised=normalised,
            rn=rn_used,
            weights={beam: self.last_weights(beam) for beam in range(MAIN_BEAMS)
                     if self.bank_valid[beam]},
            steps=steps,
            pointer=list(self.pointer),
            bank_valid=sum(1 << beam for beam in range(MAIN_BEAMS) if self.bank_valid[beam]),
            pending=sum(1 << beam for beam in range(MAIN_BEAMS) if self.pending[beam]),
            restarted=restarted,
            bypass=bypass,
            sum_r=[[tuple(part) for part in beam] for beam in cur_r],
            sum_R=[tuple(entry) for entry in cur_R],
        )
        return result, output


@dataclass
class Run:
    decoded: Decoded
    timer: list
    configs: list
    packet_blocks: list
    blocks: list
    output: list


def run(stream, conjugate_cross=False, gaps=(), gap_fault=None, noise_fault=None, fault_beams=ALL_BEAMS,
        restart_fault=None, bypass_fault=None):
    decoded = decode(stream)
    frames = decoded.frames

    # The gaps are given, so a lock loss would add gap frames the model cannot place
    for position, frames_before in decoded.lock_losses:
        if frames_before < len(frames):
            raise ValueError(f"lock lost at beat {position} after frame {frames_before - 1}, "
                             "and frames follow, so the timer would run gap frames")

    # Map timer frames to input frames
    timer = timer_frames(len(frames), gaps)
    blocks = -(-len(timer) // FRAMES_PER_BLOCK)
    taken_before = [sum(1 for entry in timer[:block * FRAMES_PER_BLOCK] if entry is not None)
                    for block in range(blocks)]
    configs = block_configs(decoded.packets, blocks, taken_before)
    packet_blocks = [next((block for block in range(blocks) if packet.frames_before <= taken_before[block]),
                          blocks) for packet in decoded.packets]

    core = Core(conjugate_cross, gap_fault, noise_fault, fault_beams, restart_fault, bypass_fault)
    results = []
    output = []
    for block in range(blocks):
        chunk = [None if entry is None else frames[entry]
                 for entry in timer[block * FRAMES_PER_BLOCK:(block + 1) * FRAMES_PER_BLOCK]]
        result, beats = core.process_block(block, chunk, configs[block])
        results.append(result)
        output.extend(beats)
    return Run(decoded, timer, configs, packet_blocks, results, output)


# Hex files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def format_output(tag, beat):
    return f"{tag:x}{beat:016x}"


def beam_list(mask):
    return ",".join(str(beam) for beam in range(MAIN_BEAMS) if mask >> beam & 1) or "-"


def report(result, beam=None):
    decoded = result.decoded
    print(f"frames accepted {len(decoded.frames)}, packets {len(decoded.packets)}, "
          f"lock at beat {decoded.lock_position}, output beats {len(result.output)}")
    gaps = [frame for frame, entry in enumerate(result.timer) if entry is None]
    if gaps:
        print(f"gap frames {','.join(str(frame) for frame in gaps)}")
    for packet, block in zip(decoded.packets, result.packet_blocks):
        print(f"  packet at beat {packet.position}, after {packet.frames_before} frames, "
              f"active from block {block}: {packet.config}")
    for block in result.blocks:
        print(f"block {block.index}: complete {int(block.complete)}, gaps {block.gaps}, trace {block.trace}, "
              f"e {block.exponent}, s {block.shift}, mu {block.config.mu}, "
              f"flagged {beam_list(block.flags)}, restarted {beam_list(block.restarted)}"
              + (", bypass" if block.bypass else ""))
        if beam is not None:
            print(f"  beam {beam}: S {block.coherent_sum[beam]}, P {block.power[beam]}, "
                  f"Nu {block.noise_used[beam]}, N {block.noise[beam]}, "
                  f"weights {block.weights.get(beam)}")


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a stream file.")
    parser.add_argument("stream", help="stream.hex, one 64-bit beat per line")
    parser.add_argument("--expect", help="compare the output with this expect.hex")
    parser.add_argument("--output", help="write the output beats to this file")
    parser.add_argument("--beam", type=int, help="print the detector and weights of one beam")
    parser.add_argument("--gaps", default="", help="timer frames that run as gaps, for example 64,95")
    parser.add_argument("--gap-fault", choices=[fault for fault in GAP_FAULTS if fault],
                        help="mishandle gap frames as a faulty core would")
    parser.add_argument("--noise-fault", choices=[fault for fault in NOISE_FAULTS if fault],
                        help="mishandle the noise estimates as a faulty core would")
    parser.add_argument("--fault-beams", default="",
                        help="main beams that the noise fault hits, for example 0,4,8 (default all)")
    parser.add_argument("--restart-fault", choices=[fault for fault in RESTART_FAULTS if fault],
                        help="restart avg_r as a faulty core would")
    parser.add_argument("--bypass-fault", choices=[fault for fault in BYPASS_FAULTS if fault],
                        help="handle the bypass at mu 15 as a faulty core would")
    arguments = parser.parse_args()

    gaps = [int(frame) for frame in arguments.gaps.split(",") if frame.strip()]
    fault_beams = sum(1 << int(beam) for beam in arguments.fault_beams.split(",") if beam.strip()) or ALL_BEAMS
    result = run(read_hex(arguments.stream), gaps=gaps, gap_fault=arguments.gap_fault,
                 noise_fault=arguments.noise_fault, fault_beams=fault_beams,
                 restart_fault=arguments.restart_fault, bypass_fault=arguments.bypass_fault)
    report(result, arguments.beam)

    if arguments.output:
        with open(arguments.output, "w") as handle:
            for tag, beat in result.output:
                handle.write(format_output(tag, beat) + "\n")

    if arguments.expect:
        expected = read_hex(arguments.expect)
        produced = [(tag << 64) | beat for tag, beat in result.output]
        if len(expected) != len(produced):
            print(f"FAIL: {len(produced)} beats against {len(expected)} expected")
            return 1
        for index, (want, got) in enumerate(zip(expected, produced)):
            if want != got:
                print(f"FAIL: beat {index} (frame {index // MAIN_BEAMS}, beam {index % MAIN_BEAMS}) "
                      f"is {got:017x}, expected {want:017x}")
                return 1
        print(f"PASS: {len(produced)} beats match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
