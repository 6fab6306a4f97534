#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field

SIZE = 8
VECTORS = 12
ITERATIONS = 3

PART_MIN = -(1 << 15)
PART_MAX = (1 << 15) - 1
ACC_BITS = 40
TWO = 1 << 15                                       # 2.0 in Q1.14

SHIFT_P = 13
SHIFT_X = 14
SHIFT_APPLY = 13

SEED_NUMERATOR = 1 << 28

FRAME_IN_BEATS = 81
FRAME_OUT_BEATS = 49
HEADER_CODE_IN = 0xC3
HEADER_CODE_OUT = 0x3C
GRAM_FIRST_BEAT = 1
VECTOR_FIRST_BEAT = 33
BEATS_PER_WORD = 4

ID_UPPER = 0x5A0D
ID_REVISION = 0x04
ERR_COUNT_LIMIT = 0xFFFF
ERR_LOST_BIT = 6


# ARITHMETIC

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round_shift(value, shift):
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def saturate(value):
    if value > PART_MAX:
        return PART_MAX, True
    if value < PART_MIN:
        return PART_MIN, True
    return value, False


def round_saturate(value, shift):
    return saturate(round_shift(value, shift))


def check_part(value):
    if not PART_MIN <= value <= PART_MAX:
        raise ValueError(f"part {value} is not a 16-bit value")


def check_accumulator(value):
    # Raised rather than asserted so that python -O keeps the check.
    if not -(1 << (ACC_BITS - 1)) <= value < (1 << (ACC_BITS - 1)):
        raise OverflowError(f"accumulator {value} exceeds {ACC_BITS} bits")


def complex_product(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def array_product(held_rows, stream_rows, shift):
    """Return OUT = H S and a (real, imaginary) saturation flag per element."""
    rows = []
    flags = []
    for held in held_rows:
        row = []
        row_flags = []
        for column in range(SIZE):
            real = 0
            imag = 0
            for k in range(SIZE):
                product_real, product_imag = complex_product(held[k], stream_rows[k][column])
                real += product_real
                imag += product_imag
                check_accumulator(real)
                check_accumulator(imag)
            real, real_sat = round_saturate(real, shift)
            imag, imag_sat = round_saturate(imag, shift)
            row.append((real, imag))
            row_flags.append((real_sat, imag_sat))
        rows.append(row)
        flags.append(row_flags)
    return rows, flags


def two_i_minus_p(p_rows, p_flags):
    """Form Q^T = 2I - P^T; a part is saturated if rounding or this step clamped it."""
    rows = []
    flags = []
    for index, (row, row_flags) in enumerate(zip(p_rows, p_flags)):
        q_row = []
        q_flags = []
        for column, ((p_real, p_imag), (real_sat, imag_sat)) in enumerate(zip(row, row_flags)):
            if column == index:
                real, step_real = saturate(TWO - p_real)
            else:
                real, step_real = saturate(-p_real)
            imag, step_imag = saturate(-p_imag)
            q_row.append((real, imag))
            q_flags.append((real_sat or step_real, imag_sat or step_imag))
        rows.append(q_row)
        flags.append(q_flags)
    return rows, flags


def count_flags(flags):
    return sum(real + imag for row in flags for real, imag in row)


def seed(g):
    """Return the Q2.13 reciprocal of a diagonal real part and its saturation flag."""
    if g == 0:
        return PART_MAX, True
    quotient = SEED_NUMERATOR // abs(g)
    magnitude = (quotient + 1) >> 1
    return saturate(magnitude if g > 0 else -magnitude)


# DETECTION OF ONE RB

@dataclass
class Detection:
    seeds: list
    seed_sat: bool
    iterates: list = field(default_factory=list)      # X0^T .. X3^T
    products: list = field(default_factory=list)      # Q0^T .. Q2^T
    symbols: list = field(default_factory=list)       # s_0 .. s_11
    sat_count: int = 0
    stats: dict = field(default_factory=dict)


def detect(gram_t, vectors):
    for row in list(gram_t) + list(vectors):
        for real, imag in row:
            check_part(real)
            check_part(imag)

    # seed
    seeds = []
    seed_sat = False
    for index in range(SIZE):
        value, clamped = seed(gram_t[index][index][0])
        seeds.append(value)
        seed_sat = seed_sat or clamped
    x_t = [[(seeds[row], 0) if column == row else (0, 0) for column in range(SIZE)] for row in range(SIZE)]
    result = Detection(seeds=seeds, seed_sat=seed_sat, iterates=[x_t])
    stats = {"round_p": 0, "two_i": 0, "p_min_parts": 0, "round_x": 0, "round_apply": 0}

    # iterations
    unflagged = [[(False, False)] * SIZE for _ in range(SIZE)]
    for _ in range(ITERATIONS):
        p_rows, p_flags = array_product(x_t, gram_t, SHIFT_P)
        q_rows, q_flags = two_i_minus_p(p_rows, p_flags)
        stats["round_p"] += count_flags(p_flags)
        stats["two_i"] += count_flags(two_i_minus_p(p_rows, unflagged)[1])
        stats["p_min_parts"] += sum(part == PART_MIN for row in p_rows for element in row for part in element)
        result.products.append(q_rows)
        result.sat_count += count_flags(q_flags)

        x_t, x_flags = array_product(q_rows, x_t, SHIFT_X)
        stats["round_x"] += count_flags(x_flags)
        result.iterates.append(x_t)
        result.sat_count += count_flags(x_flags)

    # apply
    symbols, symbol_flags = array_product(vectors, x_t, SHIFT_APPLY)
    stats["round_apply"] += count_flags(symbol_flags)
    result.symbols = symbols
    result.sat_count += count_flags(symbol_flags)
    result.stats = stats
    return result


# WORDS AND BEATS

def element_word(element):
    return ((element[1] & 0xFFFF) << 16) | (element[0] & 0xFFFF)


def word_element(word):
    return signed(word, 16), signed(word >> 16, 16)


def row_word(row):
    return sum(element_word(element) << (32 * index) for index, element in enumerate(row))


def word_row(word):
    return [word_element(word >> (32 * index)) for index in range(SIZE)]


def row_beats(row):
    word = row_word(row)
    return [(word >> (64 * beat)) & ((1 << 64) - 1) for beat in range(BEATS_PER_WORD)]


def beats_row(beats):
    return word_row(sum(beat << (64 * index) for index, beat in enumerate(beats)))


def header_is_bad(beat):
    code = beat >> 56
    reserved = (beat >> 16) & ((1 << 40) - 1)
    return code != HEADER_CODE_IN or reserved != 0 or beat & 0xFF == 0x80


def make_header(tag, exponent):
    if not -127 <= exponent <= 127:
        raise ValueError(f"exponent {exponent} out of range")
    return (HEADER_CODE_IN << 56) | ((tag & 0xFF) << 8) | (exponent & 0xFF)


def build_frame(tag, exponent, gram_t, vectors):
    beats = [make_header(tag, exponent)]
    for row in gram_t:
        beats.extend(row_beats(row))
    for row in vectors:
        beats.extend(row_beats(row))
    return beats


def parse_frame(beats):
    if len(beats) != FRAME_IN_BEATS:
        raise ValueError(f"frame of {len(beats)} beats")
    if header_is_bad(beats[0]):
        raise ValueError(f"bad header {beats[0]:016x}")
    tag = (beats[0] >> 8) & 0xFF
    exponent = signed(beats[0], 8)
    words = [beats[index:index + BEATS_PER_WORD] for index in range(GRAM_FIRST_BEAT, FRAME_IN_BEATS, BEATS_PER_WORD)]
    gram_t = [beats_row(word) for word in words[:SIZE]]
    vectors = [beats_row(word) for word in words[SIZE:]]
    return tag, exponent, gram_t, vectors


@dataclass
class FrameResult:
    beats: list
    sat_count: int
    seed_sat: bool
    detection: Detection


def process_frame(beats):
    tag, exponent, gram_t, vectors = parse_frame(beats)
    detection = detect(gram_t, vectors)
    out = [(HEADER_CODE_OUT << 56) | (tag << 8) | (-exponent & 0xFF)]
    for row in detection.symbols:
        out.extend(row_beats(row))
    return FrameResult(out, detection.sat_count, detection.seed_sat, detection)


# FRAME CHECKING

@dataclass
class FrameCheck:
    frames: list             # good frames, 81 data beats each
    dispositions: list       # per beat: "good", "bad" or "drop"
    frame_errors: int
    beat_drops: int
    error_events: int        # beats that set frame_error, one ERR_COUNT step each


def check_frames(stream):
    """Split a stream of (first, last, data) beats into good frames as the ingress does."""
    dispositions = [None] * len(stream)
    frames = []
    frame_errors = 0
    beat_drops = 0
    event_beats = set()
    current = None
    discarding = False

    def discard(indices):
        for index in indices:
            dispositions[index] = "bad"

    for index, (first, last, data) in enumerate(stream):
        if first and current is not None:
            discard(current)
            frame_errors += 1
            event_beats.add(index)
            current = None

        if current is None:
            if not first and discarding:
                dispositions[index] = "bad"
                continue
            if not first:
                dispositions[index] = "drop"
                beat_drops += 1
                continue
            current = []
            discarding = False

        current.append(index)
        position = len(current) - 1
        if position == 0:
            bad = header_is_bad(data) or last
        else:
            bad = last != (position == FRAME_IN_BEATS - 1)
        if bad:
            discard(current)
            frame_errors += 1
            event_beats.add(index)
            current = None
            discarding = True
        elif position == FRAME_IN_BEATS - 1:
            for member in current:
                dispositions[member] = "good"
            frames.append([stream[member][2] for member in current])
            current = None

    # A frame still open at the end of the stream is neither good nor bad yet.
    if current is not None:
        for member in current:
            dispositions[member] = "open"
    return FrameCheck(frames, dispositions, frame_errors, beat_drops, len(event_beats))


@dataclass
class StreamResult:
    frames: list             # FrameResult per good frame
    check: FrameCheck

    @property
    def status_sticky(self):
        """STATUS bits frame_error (2), beat_drop (3), seed_sat (5) and err_lost (6) after the stream."""
        status = 0
        if self.check.frame_errors:
            status |= 1 << 2
        if self.check.beat_drops:
            status |= 1 << 3
        if any(frame.seed_sat for frame in self.frames):
            status |= 1 << 5
        if self.check.error_events > ERR_COUNT_LIMIT:
            status |= 1 << ERR_LOST_BIT
        return status

    @property
    def sat_count(self):
        return min(sum(frame.sat_count for frame in self.frames), (1 << 32) - 1)

    @property
    def err_count(self):
        """ERR_COUNT after the stream, in a run begun by START."""
        return min(self.check.error_events, ERR_COUNT_LIMIT)


def run_stream(stream):
    check = check_frames(stream)
    return StreamResult([process_frame(frame) for frame in check.frames], check)


# REGISTERS

def id_value(tiles):
    return (ID_UPPER << 16) | (ID_REVISION << 8) | tiles


def err_count_step(count, launch, frame_error):
    """ERR_COUNT after one core_clk edge; launch is a START that begins a run."""
    if launch:
        return 0
    if frame_error and count < ERR_COUNT_LIMIT:
        return count + 1
    return count


def err_lost_step(lost, count, frame_error, clear):
    """STATUS.err_lost after one core_clk edge; count is ERR_COUNT before the edge."""
    if frame_error and count == ERR_COUNT_LIMIT:
        return True
    return lost and not clear


@dataclass
class Edge:
    start: bool = False          # START written
    busy: bool = False           # STATUS.busy before the edge
    frame_error: bool = False    # frame_error pulse of the ingress
    read: bool = False           # ERR_COUNT read performed
    clear: bool = False          # CLEAR written
    status_write: int = 0        # value written to STATUS, whose ones clear
    status_read: bool = False    # STATUS read performed
    reset: bool = False          # core_rst_n asserted


def err_count_edges(edges, count=0):
    """Return ERR_COUNT after the edges and the value of each read among them."""
    reads = []
    for edge in edges:
        if edge.read:
            reads.append(count)
        count = err_count_step(count, edge.start and not edge.busy, edge.frame_error)
    return count, reads


def err_lost_edges(edges, count=0, lost=False):
    """Return ERR_COUNT and err_lost after the edges and the err_lost value of each STATUS read."""
    reads = []
    for edge in edges:
        if edge.status_read:
            reads.append(lost)
        if edge.reset:
            count, lost = 0, False
            continue
        clear = edge.clear or bool(edge.status_write >> ERR_LOST_BIT & 1)
        lost = err_lost_step(lost, count, edge.frame_error, clear)
        count = err_count_step(count, edge.start and not edge.busy, edge.frame_error)
    return count, lost, reads


# HEX FILES

def beat_line(first, last, data):
    return f"{(int(first) << 65) | (int(last) << 64) | data:017x}"


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text.replace("_", ""), 16))
    return values


def read_stream(path):
    return [((value >> 65) & 1, (value >> 64) & 1, value & ((1 << 64) - 1)) for value in read_hex(path)]


def egress_lines(frames):
    lines = []
    for frame in frames:
        for index, beat in enumerate(frame.beats):
            lines.append(beat_line(index == 0, index == FRAME_OUT_BEATS - 1, beat))
    return lines


def sat_line(frame):
    return f"{(int(frame.seed_sat) << 32) | frame.sat_count:09x}"


def row_lines(detection):
    """Result rows in the order the passes write them: Q0, X1, Q1, X2, Q2, X3, s."""
    lines = [f"{row_word(row):064x}" for row in detection.iterates[0]]
    for k in range(ITERATIONS):
        lines += [f"{row_word(row):064x}" for row in detection.products[k]]
        lines += [f"{row_word(row):064x}" for row in detection.iterates[k + 1]]
    lines += [f"{row_word(row):064x}" for row in detection.symbols]
    return lines


# COMMAND LINE

def write_lines(path, lines):
    text = "\n".join(lines) + "\n"
    if path == "-":
        sys.stdout.write(text)
    else:
        with open(path, "w") as handle:
            handle.write(text)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Bit-exact model of the detector node.")
    parser.add_argument("command", choices=("run", "rows"),
                        help="run: egress beats of a stream; rows: X0^T then every result row")
    parser.add_argument("stream", help="ingress beats, one {first, last, data} hex word a line")
    parser.add_argument("--out", default="-", help="egress beats or rows (default stdout)")
    parser.add_argument("--sat", help="write {seed_sat, sat_count} per good frame here")
    args = parser.parse_args(argv)

    result = run_stream(read_stream(args.stream))
    if args.command == "run":
        write_lines(args.out, egress_lines(result.frames))
    else:
        write_lines(args.out, [line for frame in result.frames for line in row_lines(frame.detection)])
    if args.sat:
        write_lines(args.sat, [sat_line(frame) for frame in result.frames])

    check = result.check
    print(f"good frames {len(check.frames)}, frame errors {check.frame_errors}, "
          f"dropped beats {check.beat_drops}, discard events {check.error_events}, "
          f"saturated parts {result.sat_count}, "
          f"status sticky 0x{result.status_sticky:02x}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
