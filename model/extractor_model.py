#!/usr/bin/env python3
# Extractor reference model

import argparse
import pathlib
import re
import os
import random
import sys
from collections import namedtuple
from dataclasses import dataclass

STRIP_PIXELS = 2048
PIXELS_PER_BEAT = 4
BEATS_PER_ROW = STRIP_PIXELS // PIXELS_PER_BEAT
WELLS_PER_LINE = 512
TAPS = 9
NEIGHBOURS = 6
PIXEL_MAX = 4095
WEIGHT_MAX = 1023
COEFFICIENT_MAX = 255
FULL_SCALE = 65535
MIN_HEIGHT = 3
MAX_HEIGHT = 65535
MIN_PHASES = 9
MAX_PHASES = 16
PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "extractor_pkg.sv"


def package_phases():
    # Read PHASES from the RTL package, so that the cases follow the design
    found = re.search(r"localparam\s+int\s+PHASES\s*=\s*(\d+)\s*;", PACKAGE.read_text())
    if not found:
        raise ValueError(f"no PHASES in {PACKAGE}")
    return int(found.group(1))


DEFAULT_PHASES = package_phases()
RESERVED_BITS = (0x3 << 54) | (0xF << 60)

Beat = namedtuple("Beat", "tdata tuser tlast")
Counts = namedtuple("Counts", "wells_out frames protocol_errors record_errors")


# Beat packing

def pack_pixels(pixels):
    data = 0
    for index, value in enumerate(pixels):
        data |= (value & PIXEL_MAX) << (12 * index)
    return data


def unpack_pixels(data):
    return [(data >> (12 * index)) & PIXEL_MAX for index in range(PIXELS_PER_BEAT)]


def pack_record(coefficients, mask, phase, reserved=0):
    data = 0
    for n, coefficient in enumerate(coefficients):
        data |= (coefficient & 0xFF) << (8 * n)
    data |= (mask & 0x3F) << 48
    data |= (phase & 0xF) << 56
    return data | (reserved & RESERVED_BITS)


def unpack_record(data):
    coefficients = [(data >> (8 * n)) & 0xFF for n in range(NEIGHBOURS)]
    return coefficients, (data >> 48) & 0x3F, (data >> 56) & 0xF


def pack_output(y, x):
    return ((y & 0xFFFF) << 16) | (x & 0xFFFF)


# Sampler

def well_column(line, m):
    return 4 * m + 2 * (line % 2)


def window_pixels(rows, line, m):
    centre = well_column(line, m)
    pixels = []
    for row in rows[line:line + 3]:
        for column in (centre - 1, centre, centre + 1):
            pixels.append(row[column] if 0 <= column < STRIP_PIXELS else 0)
    return pixels


def round_sample(total):
    return (total + 512) >> 10


def sample_well(rows, line, m, weights):
    pixels = window_pixels(rows, line, m)
    return round_sample(sum(w * p for w, p in zip(weights, pixels)))


def select_phase(phase, phases):
    if phase >= phases:
        return 0, True
    return phase, False


# Jacobi pass

def neighbour_positions(line, m):
    if line % 2 == 0:
        left, right = m - 1, m
    else:
        left, right = m, m + 1
    return [(line - 2, m), (line - 1, left), (line - 1, right),
            (line + 1, left), (line + 1, right), (line + 2, m)]


def saturate(value):
    return min(max(value, 0), FULL_SCALE)


def pass_raw(y, terms):
    total = sum(coefficient * x for coefficient, x in terms)
    return (256 * y - total + 128) >> 8


def pass_value(y, terms):
    return saturate(pass_raw(y, terms))


def neighbour_terms(previous, record, line, m):
    coefficients, mask, _ = unpack_record(record)
    lines = len(previous)
    terms = []
    for n, (other_line, other_m) in enumerate(neighbour_positions(line, m)):
        if not (mask >> n) & 1:
            continue
        if not (0 <= other_line < lines and 0 <= other_m < WELLS_PER_LINE):
            continue
        terms.append((coefficients[n], previous[other_line][other_m]))
    return terms


def jacobi_pass(y_lines, previous, records):
    result = []
    clamped_low = 0
    clamped_high = 0
    for line, y_line in enumerate(y_lines):
        values = []
        for m, y in enumerate(y_line):
            raw = pass_raw(y, neighbour_terms(previous, records[line][m], line, m))
            clamped_low += raw < 0
            clamped_high += raw > FULL_SCALE
            values.append(saturate(raw))
        result.append(values)
    return result, clamped_low, clamped_high


# Frame computation

@dataclass
class FrameResult:
    height: int
    y: list
    first_pass: list
    second_pass: list
    record_errors: int
    first_clamped_low: int
    second_clamped_low: int
    clamped_high: int


def compute_frame(rows, records, weights, phases):
    height = len(rows)
    record_errors = 0
    y_lines = []
    for line in range(height - 2):
        values = []
        for m in range(WELLS_PER_LINE):
            phase, bad = select_phase(unpack_record(records[line][m])[2], phases)
            record_errors += bad
            values.append(sample_well(rows, line, m, weights[phase]))
        y_lines.append(values)
    first, first_low, first_high = jacobi_pass(y_lines, y_lines, records)
    second, second_low, second_high = jacobi_pass(y_lines, first, records)
    return FrameResult(height, y_lines, first, second, record_errors,
                       first_low, second_low, first_high + second_high)


def frame_output(frame):
    beats = []
    for line, (y_line, x_line) in enumerate(zip(frame.y, frame.second_pass)):
        for m in range(WELLS_PER_LINE):
            beats.append(Beat(pack_output(y_line[m], x_line[m]),
                              int(line == 0 and m == 0), int(m == WELLS_PER_LINE - 1)))
    return beats


# Stream segmentation

def split_pixels(beats, heights, disabled=0):
    frames = []
    errors = 0
    rows = None
    position = 0
    height = 0
    for beat in beats[disabled:]:

        # discard beats between frames until tuser
        if rows is None:
            if not beat.tuser:
                errors += 1
                continue
            if len(frames) >= len(heights):
                raise ValueError(f"pixel stream starts frame {len(frames)}, "
                                 f"only {len(heights)} heights given")
            height = heights[len(frames)]
            rows = []
            position = 0

        # check markers against the beat count
        column_beat = position % BEATS_PER_ROW
        misplaced_user = beat.tuser and position != 0
        misplaced_last = bool(beat.tlast) != (column_beat == BEATS_PER_ROW - 1)
        errors += misplaced_user or misplaced_last

        if column_beat == 0:
            rows.append([])
        rows[-1].extend(unpack_pixels(beat.tdata))
        position += 1
        if position == height * BEATS_PER_ROW:
            frames.append(rows)
            rows = None

    if rows is not None:
        raise ValueError(f"pixel stream ends inside frame {len(frames)}")
    return frames, errors


def split_records(beats, line_counts, disabled=0):
    frames = []
    errors = 0
    index = disabled
    for frame_number, lines in enumerate(line_counts):

        # discard records until tuser
        while True:
            if index >= len(beats):
                raise ValueError(f"record stream ends before frame {frame_number}")
            beat = beats[index]
            if beat.tuser:
                break
            errors += 1
            index += 1

        # take the frame's records by position
        needed = lines * WELLS_PER_LINE
        if index + needed > len(beats):
            raise ValueError(f"record stream ends inside frame {frame_number}")
        records = []
        for position in range(needed):
            beat = beats[index + position]
            m = position % WELLS_PER_LINE
            misplaced_user = beat.tuser and position != 0
            misplaced_last = bool(beat.tlast) != (m == WELLS_PER_LINE - 1)
            errors += misplaced_user or misplaced_last
            if m == 0:
                records.append([])
            records[-1].append(beat.tdata)
        frames.append(records)
        index += needed

    # Reject records after the last frame. The block never takes them, and
    # the sender would wait for ever.
    if index != len(beats):
        raise ValueError(f"{len(beats) - index} records left after the last frame")
    return frames, errors


# Whole extractor

@dataclass
class Result:
    output: list
    counts: Counts
    frames: list


def check_settings(frames, phases):
    if not MIN_PHASES <= phases <= MAX_PHASES:
        raise ValueError(f"PHASES {phases} outside {MIN_PHASES}..{MAX_PHASES}")
    for number, (height, weights) in enumerate(frames):
        if not MIN_HEIGHT <= height <= MAX_HEIGHT:
            raise ValueError(f"frame {number}: R = {height} outside {MIN_HEIGHT}..{MAX_HEIGHT}")
        if len(weights) != phases or any(len(table) != TAPS for table in weights):
            raise ValueError(f"frame {number}: weight table is not {phases} x {TAPS}")
        if any(not 0 <= w <= WEIGHT_MAX for table in weights for w in table):
            raise ValueError(f"frame {number}: weight outside 0..{WEIGHT_MAX}")


def run(pixel_beats, record_beats, frames, phases=None,
        disabled_pixels=0, disabled_records=0):
    # Without a phase count, take it from the first frame's table
    if phases is None:
        phases = len(frames[0][1])
    check_settings(frames, phases)
    heights = [height for height, _ in frames]
    pixel_frames, pixel_errors = split_pixels(pixel_beats, heights, disabled_pixels)
    if len(pixel_frames) != len(frames):
        raise ValueError(f"pixel stream holds {len(pixel_frames)} frames, "
                         f"{len(frames)} heights given")
    record_frames, record_errors = split_records(
        record_beats, [height - 2 for height in heights], disabled_records)

    results = []
    output = []
    for rows, records, (_, weights) in zip(pixel_frames, record_frames, frames):
        frame = compute_frame(rows, records, weights, phases)
        results.append(frame)
        output.extend(frame_output(frame))

    counts = Counts(len(output), len(frames), pixel_errors + record_errors,
                    sum(frame.record_errors for frame in results))
    return Result(output, counts, results)


# Case files

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def write_case(folder, pixel_beats, record_beats, frames, result):
    os.makedirs(folder, exist_ok=True)
    files = {
        "pixels.hex": hex_lines(((b.tlast << 49) | (b.tuser << 48) | b.tdata
                                 for b in pixel_beats), 13),
        "records.hex": hex_lines(((b.tlast << 65) | (b.tuser << 64) | b.tdata
                                  for b in record_beats), 17),
        "expected.hex": hex_lines(((b.tlast << 33) | (b.tuser << 32) | b.tdata
                                   for b in result.output), 9),
        "frames.hex": hex_lines((height for height, _ in frames), 4),
        "weights.hex": hex_lines((w for _, weights in frames
                                  for table in weights for w in table), 3),
        "counts.hex": hex_lines(result.counts, 8),
        "meta.hex": hex_lines((len(pixel_beats), len(record_beats),
                               len(result.output), len(frames)), 8),
    }
    for name, text in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)


def read_hex(folder, name, digits):
    path = os.path.join(folder, name)
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != digits:
                raise ValueError(f"{path}:{number}: expected {digits} hex digits, got '{text}'")
            values.append(int(text, 16))
    return values


def split_beat(value, data_bits):
    return Beat(value & ((1 << data_bits) - 1), (value >> data_bits) & 1,
                (value >> (data_bits + 1)) & 1)


def read_case(folder):
    pixel_beats = [split_beat(v, 48) for v in read_hex(folder, "pixels.hex", 13)]
    record_beats = [split_beat(v, 64) for v in read_hex(folder, "records.hex", 17)]
    expected = [split_beat(v, 32) for v in read_hex(folder, "expected.hex", 9)]
    heights = read_hex(folder, "frames.hex", 4)
    weight_values = read_hex(folder, "weights.hex", 3)
    counts = read_hex(folder, "counts.hex", 8)
    meta = read_hex(folder, "meta.hex", 8)

    # derive PHASES from the weight file
    if not heights or len(weight_values) % (TAPS * len(heights)):
        raise ValueError(f"{folder}: {len(weight_values)} weights do not split "
                         f"into {len(heights)} frames of {TAPS} x PHASES")
    phases = len(weight_values) // (TAPS * len(heights))
    per_frame = phases * TAPS
    frames = []
    for number, height in enumerate(heights):
        flat = weight_values[number * per_frame:(number + 1) * per_frame]
        frames.append((height, [flat[TAPS * p:TAPS * (p + 1)] for p in range(phases)]))
    return pixel_beats, record_beats, frames, phases, expected, counts, meta


def check_case(folder):
    pixel_beats, record_beats, frames, phases, expected, counts, meta = read_case(folder)
    result = run(pixel_beats, record_beats, frames, phases)
    problems = []
    if len(counts) != 4:
        problems.append(f"counts.hex has {len(counts)} lines, not 4")
    elif tuple(counts) != tuple(result.counts):
        problems.append(f"counts.hex {tuple(counts)} against model {tuple(result.counts)}")
    wanted_meta = (len(pixel_beats), len(record_beats), len(result.output), len(frames))
    if tuple(meta) != wanted_meta:
        problems.append(f"meta.hex {tuple(meta)} against {wanted_meta}")
    if len(expected) != len(result.output):
        problems.append(f"expected.hex has {len(expected)} beats, model {len(result.output)}")
    mismatches = [index for index, (file_beat, model_beat)
                  in enumerate(zip(expected, result.output)) if file_beat != model_beat]
    for index in mismatches[:5]:
        problems.append(f"output beat {index}: file {expected[index]} model {result.output[index]}")
    if len(mismatches) > 5:
        problems.append(f"{len(mismatches) - 5} more output beats differ")
    return phases, result, problems


# Random data

def realistic_table(rng, phase):
    profiles = [(4, 8, 4), (3, 8, 5), (2, 8, 6), (1, 8, 7)]
    vertical = profiles[(phase // 4) % 4]
    horizontal = profiles[phase % 4]
    table = []
    for a in vertical:
        for b in horizontal:
            table.append(min(max(4 * a * b + rng.randint(-6, 6), 0), WEIGHT_MAX))
    return table


def extreme_table(rng, kind):
    if kind == "maximum":
        return [WEIGHT_MAX] * TAPS
    if kind == "zero":
        return [0] * TAPS
    if kind == "centre":
        return [0, 0, 0, 0, WEIGHT_MAX, 0, 0, 0, 0]
    if kind == "half":
        return [0, 0, 0, 0, 512, 0, 0, 0, 0]
    if kind == "corner":
        table = [0] * TAPS
        table[rng.choice((0, 2, 6, 8))] = WEIGHT_MAX
        return table
    return [rng.randint(0, WEIGHT_MAX) for _ in range(TAPS)]


EXTREME_KINDS = ["maximum", "zero", "centre", "half", "corner", "random"]


def random_weights(rng, phases, extremes=2):
    tables = [realistic_table(rng, phase) for phase in range(phases)]
    for phase in rng.sample(range(phases), extremes):
        tables[phase] = extreme_table(rng, rng.choice(EXTREME_KINDS))
    return tables


def next_weights(rng, tables, changed):
    # Redraw only a few phases, so that the testbench can stage the next
    # frame's table during the current frame, even at R = 3.
    tables = [list(table) for table in tables]
    for phase in rng.sample(range(len(tables)), changed):
        if rng.random() < 0.5:
            tables[phase] = realistic_table(rng, phase)
        else:
            tables[phase] = extreme_table(rng, rng.choice(EXTREME_KINDS))
    return tables


def frame_settings(rng, phases, heights, changed):
    frames = [(heights[0], random_weights(rng, phases))]
    for height in heights[1:]:
        frames.append((height, next_weights(rng, frames[-1][1], changed)))
    return frames


def random_pixel(rng):
    draw = rng.random()
    if draw < 0.6:
        return rng.randint(100, 600)
    if draw < 0.95:
        return rng.randint(600, 3500)
    return rng.choice((0, PIXEL_MAX, rng.randint(0, PIXEL_MAX)))


def random_coefficient(rng):
    if rng.random() < 0.85:
        return rng.randint(0, 48)
    return rng.randint(0, COEFFICIENT_MAX)


def random_record(rng, phase_limit):
    coefficients = [random_coefficient(rng) for _ in range(NEIGHBOURS)]
    return pack_record(coefficients, rng.getrandbits(6), rng.randrange(phase_limit),
                       rng.getrandbits(64))


def frame_pixel_beats(rows):
    beats = []
    for row in rows:
        for index in range(BEATS_PER_ROW):
            pixels = row[PIXELS_PER_BEAT * index:PIXELS_PER_BEAT * (index + 1)]
            beats.append(Beat(pack_pixels(pixels), int(not beats),
                              int(index == BEATS_PER_ROW - 1)))
    return beats


def frame_record_beats(lines):
    beats = []
    for line in lines:
        for m, record in enumerate(line):
            beats.append(Beat(record, int(not beats), int(m == WELLS_PER_LINE - 1)))
    return beats


def random_frame(rng, height, phase_limit):
    rows = [[random_pixel(rng) for _ in range(STRIP_PIXELS)] for _ in range(height)]
    lines = [[random_record(rng, phase_limit) for _ in range(WELLS_PER_LINE)]
             for _ in range(height - 2)]
    return frame_pixel_beats(rows), frame_record_beats(lines)


def junk_pixel(rng, tlast=0):
    return Beat(rng.getrandbits(48), 0, tlast)


def junk_record(rng, tlast=0):
    return Beat(rng.getrandbits(64), 0, tlast)


# Case definitions

def random_frames_case(rng, phases, heights, changed):
    pixel_beats = []
    record_beats = []
    for height in heights:
        pixels, records = random_frame(rng, height, phases)
        pixel_beats += pixels
        record_beats += records
    return pixel_beats, record_beats, frame_settings(rng, phases, heights, changed)


def set_markers(beats, index, tuser, tlast):
    beats[index] = Beat(beats[index].tdata, tuser, tlast)


def markers_case(rng, phases):
    # draw phases over the whole 4-bit field, so PHASES < 16 gives record errors
    heights = [4, 3, 4]
    frame_beats = [random_frame(rng, height, 16) for height in heights]
    frames = frame_settings(rng, phases, heights, 1)

    # corrupt frame 0: pixel tuser, early tlast, missing tlast, both on one beat
    pixels, records = frame_beats[0]
    set_markers(pixels, 700, 1, 0)
    set_markers(pixels, 100, 0, 1)
    set_markers(pixels, 1023, 0, 0)
    set_markers(pixels, 1500, 1, 1)
    set_markers(records, 300, 1, 0)
    set_markers(records, 511, 0, 0)
    set_markers(records, 512 + 10, 0, 1)
    set_markers(records, 512 + 200, 1, 1)

    # corrupt frame 1: tlast on the tuser beat of both streams
    pixels, records = frame_beats[1]
    set_markers(pixels, 0, 1, 1)
    set_markers(records, 0, 1, 1)

    # place junk before each frame's tuser and after the last pixel frame
    pixel_beats = [junk_pixel(rng), junk_pixel(rng, 1), junk_pixel(rng)]
    record_beats = [junk_record(rng), junk_record(rng, 1)]
    pixel_beats += frame_beats[0][0]
    record_beats += frame_beats[0][1]
    pixel_beats += [junk_pixel(rng, 1), junk_pixel(rng)]
    record_beats += [junk_record(rng), junk_record(rng), junk_record(rng, 1)]
    pixel_beats += frame_beats[1][0] + frame_beats[2][0]
    record_beats += frame_beats[1][1] + frame_beats[2][1]
    pixel_beats += [junk_pixel(rng, 1)]
    return pixel_beats, record_beats, frames


def edges_case(rng, phases):
    height = 5

    # lay out columns: 0..511 at 4095, 512..1023 at 0, random above
    rows = []
    for _ in range(height):
        row = [PIXEL_MAX] * 512 + [0] * 512
        row += [rng.choice((0, PIXEL_MAX, rng.randint(0, PIXEL_MAX))) for _ in range(1024)]
        rows.append(row)

    weights = [realistic_table(rng, phase) for phase in range(phases)]
    weights[0] = extreme_table(rng, "maximum")
    weights[1] = extreme_table(rng, "zero")
    weights[2] = extreme_table(rng, "centre")
    weights[3] = extreme_table(rng, "half")
    weights[4] = extreme_table(rng, "random")
    weights[5] = extreme_table(rng, "corner")

    # Wells below 128 see full-scale windows, where an empty mask gives the
    # largest output and a full mask of 255 clamps at 0. One neighbour at 128
    # gives rounding ties in the passes.
    lines = []
    for _ in range(height - 2):
        line = []
        for m in range(WELLS_PER_LINE):
            group = m % 8
            if m < 128 and group < 2:
                record = pack_record([0] * 6, 0, 0)
            elif m < 128 and group < 4:
                record = pack_record([COEFFICIENT_MAX] * 6, 0x3F, 0)
            elif group == 4:
                mask = 1 << rng.randrange(NEIGHBOURS)
                record = pack_record([128] * 6, mask, rng.choice((2, 3)))
            elif group == 5:
                record = pack_record([0] * 6, 0x3F, rng.randrange(phases))
            elif group == 6:
                coefficients = [rng.randint(0, COEFFICIENT_MAX) for _ in range(NEIGHBOURS)]
                record = pack_record(coefficients, 0x3F, rng.randrange(phases))
            else:
                record = random_record(rng, phases)
            line.append(record)
        lines.append(line)
    return frame_pixel_beats(rows), frame_record_beats(lines), [(height, weights)]


def build_cases(phases, seed):
    cases = {}
    for name in ("workload", "heights", "markers", "edges", "single"):
        rng = random.Random(f"{seed}-{name}-{phases}")
        if name == "workload":
            cases[name] = random_frames_case(rng, phases, [12, 12, 12], 3)
        elif name == "heights":
            cases[name] = random_frames_case(rng, phases, [3, 4, 9, 10], 1)
        elif name == "markers":
            cases[name] = markers_case(rng, phases)
        elif name == "edges":
            cases[name] = edges_case(rng, phases)
        else:
            cases[name] = random_frames_case(rng, phases, [6], 0)
    return cases


def weight_changes(frames):
    changes = []
    for (_, before), (_, after) in zip(frames, frames[1:]):
        changes.append(sum(a != b for old, new in zip(before, after) for a, b in zip(old, new)))
    return changes


def summary(result):
    frames = result.frames
    maximum_y = max(max(line) for frame in frames for line in frame.y)
    maximum_x = max(max(line) for frame in frames for line in frame.second_pass)
    return (f"max y {maximum_y}, max x2 {maximum_x}, "
            f"clamped at 0 {sum(f.first_clamped_low for f in frames)} (pass 1) "
            f"{sum(f.second_clamped_low for f in frames)} (pass 2), "
            f"clamped at {FULL_SCALE} {sum(f.clamped_high for f in frames)}")


# Command line

def command_cases(arguments):
    cases = build_cases(arguments.phases, arguments.seed)
    print(f"writing cases to {arguments.out} (PHASES {arguments.phases}, seed {arguments.seed})")
    for name, (pixel_beats, record_beats, frames) in cases.items():
        result = run(pixel_beats, record_beats, frames, arguments.phases)
        write_case(os.path.join(arguments.out, name), pixel_beats, record_beats, frames, result)
        counts = result.counts
        print(f"  {name}: R {[height for height, _ in frames]}, "
              f"{len(pixel_beats)} pixel beats, {len(record_beats)} records, "
              f"{len(result.output)} output beats")
        print(f"    counts: wells {counts.wells_out}, frames {counts.frames}, "
              f"protocol errors {counts.protocol_errors}, record errors {counts.record_errors}")
        print(f"    {summary(result)}")
        if len(frames) > 1:
            print(f"    weights changed from the previous frame: {weight_changes(frames)}")
    return 0


def case_folders(paths):
    folders = []
    for path in paths:
        if os.path.isfile(os.path.join(path, "pixels.hex")):
            folders.append(path)
            continue
        found = sorted(os.path.join(path, name) for name in os.listdir(path)
                       if os.path.isfile(os.path.join(path, name, "pixels.hex")))
        if not found:
            raise ValueError(f"{path}: no case folder found")
        folders += found
    return folders


def command_check(arguments):
    failed = 0
    try:
        folders = case_folders(arguments.folders)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    for folder in folders:
        try:
            phases, result, problems = check_case(folder)
        except (OSError, ValueError) as error:
            problems = [str(error)]
            phases, result = None, None
        if problems:
            failed += 1
            print(f"FAIL {folder}")
            for problem in problems:
                print(f"  {problem}")
        else:
            print(f"PASS {folder}: PHASES {phases}, {result.counts.wells_out} output beats, "
                  f"counts {tuple(result.counts)}")
    print(f"{len(folders) - failed} cases agree, {failed} disagree")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(prog="extractor_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    cases = commands.add_parser("cases", help="write the test cases")
    cases.add_argument("--out", required=True)
    cases.add_argument("--phases", type=int, default=DEFAULT_PHASES,
                       choices=range(MIN_PHASES, MAX_PHASES + 1), metavar="PHASES")
    cases.add_argument("--seed", type=int, default=1)
    check = commands.add_parser("check", help="recompute case folders and compare")
    check.add_argument("folders", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "cases":
        return command_cases(arguments)
    return command_check(arguments)


if __name__ == "__main__":
    sys.exit(main())
