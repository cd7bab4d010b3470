#!/usr/bin/env python3
# Extractor model unit tests

import os
import random
import sys
import tempfile
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import extractor_model as model
from extractor_model import Beat

LINE = model.WELLS_PER_LINE
CENTRE_ONLY = [0, 0, 0, 0, 1023, 0, 0, 0, 0]
ZERO_TABLE = [0] * 9


# Frame builders

def blank_rows(height):
    return [[0] * model.STRIP_PIXELS for _ in range(height)]


def plain_records(height, record=0):
    return [[record] * LINE for _ in range(height - 2)]


def weight_tables(first, phases=16):
    return [list(first)] + [list(ZERO_TABLE) for _ in range(phases - 1)]


def rows_for_y(height, values):
    # Place each value at its well's centre pixel. With the centre-only
    # table, y equals the pixel for every pixel up to 512.
    rows = blank_rows(height)
    for (line, m), value in values.items():
        assert value <= 512
        rows[line + 1][model.well_column(line, m)] = value
    return rows


def streams(frames):
    pixel_beats = []
    record_beats = []
    for rows, records in frames:
        pixel_beats += model.frame_pixel_beats(rows)
        record_beats += model.frame_record_beats(records)
    return pixel_beats, record_beats


def run_frames(frames, phases=16):
    pixel_beats, record_beats = streams([(rows, records) for rows, records, _ in frames])
    settings = [(len(rows), weights) for rows, _, weights in frames]
    return model.run(pixel_beats, record_beats, settings, phases)


def record(coefficients=(0,) * 6, mask=0, phase=0):
    return model.pack_record(list(coefficients), mask, phase)


def output_fields(beat):
    return beat.tdata >> 16, beat.tdata & 0xFFFF


# Packing

def test_pixel_packing():
    data = model.pack_pixels([0x001, 0x002, 0x003, 0xFFF])
    assert data == 0xFFF003002001, hex(data)
    assert model.unpack_pixels(data) == [1, 2, 3, 0xFFF]


def test_record_fields_and_reserved_bits():
    data = model.pack_record([1, 2, 3, 4, 5, 6], 0x2A, 9, reserved=(1 << 64) - 1)
    assert data == 0xF9EA060504030201, hex(data)
    assert model.unpack_record(data) == ([1, 2, 3, 4, 5, 6], 0x2A, 9)


def test_output_word():
    assert model.pack_output(0x1234, 0xABCD) == 0x1234ABCD


# Sampler

def test_single_well_known_weights():
    rows = blank_rows(3)
    window = [[100, 200, 300], [400, 500, 600], [700, 800, 900]]
    for dr in range(3):
        for dc in range(3):
            rows[dr][39 + dc] = window[dr][dc]
    weights = [list(ZERO_TABLE) for _ in range(16)]
    weights[5] = [10, 20, 30, 40, 50, 60, 70, 80, 90]
    records = plain_records(3)
    records[0][10] = record([255] * 6, 0x3F, 5)
    result = run_frames([(rows, records, weights)])

    # S = 285,000, y = 285,512 >> 10 = 278, no neighbour inside a one-line frame
    assert output_fields(result.output[10]) == (278, 278), output_fields(result.output[10])
    assert result.output[10].tdata == 0x01160116
    others = [index for index, beat in enumerate(result.output) if beat.tdata and index != 10]
    assert others == [], others


def test_weight_index_order():
    rows = blank_rows(3)
    weights = []
    for k in range(9):
        table = list(ZERO_TABLE)
        table[k] = 1023
        weights.append(table)
    weights += [list(ZERO_TABLE) for _ in range(7)]
    records = plain_records(3)
    for m in range(1, 10):
        records[0][m] = record(phase=m - 1)
        for dr in range(3):
            for dc in range(3):
                rows[dr][4 * m - 1 + dc] = 100 * (3 * dr + dc + 1)
    result = run_frames([(rows, records, weights)])

    # y = (102,300 (k + 1) + 512) >> 10
    got = [output_fields(result.output[m])[0] for m in range(1, 10)]
    assert got == [100, 200, 300, 400, 500, 599, 699, 799, 899], got


def test_sampler_rounding_ties():
    assert [model.round_sample(s) for s in (0, 511, 512, 1535, 1536, 2047)] == [0, 0, 1, 1, 2, 2]
    rows = blank_rows(3)
    for m, pixel in enumerate((1, 2, 3, 5)):
        rows[1][model.well_column(0, m + 1)] = pixel
    half = [0, 0, 0, 0, 512, 0, 0, 0, 0]
    result = run_frames([(rows, plain_records(3), weight_tables(half))])

    # S = 512 p rounds half up: 1 -> 1, 2 -> 1, 3 -> 2, 5 -> 3
    got = [output_fields(result.output[m])[0] for m in range(1, 5)]
    assert got == [1, 1, 2, 3], got


def test_left_edge_reads_zero():
    rows = blank_rows(3)
    for row in rows:
        row[model.STRIP_PIXELS - 1] = 4095
    rows[1][1] = 10
    result = run_frames([(rows, plain_records(3), weight_tables([1023] * 9))])

    # only column 1 of row 1 lies in the window of (0, 0): (10,230 + 512) >> 10 = 10
    assert output_fields(result.output[0])[0] == 10, output_fields(result.output[0])


def test_right_edge_inside_strip():
    rows = blank_rows(4)
    rows[2][model.STRIP_PIXELS - 1] = 1000
    table = list(ZERO_TABLE)
    table[5] = 1023
    result = run_frames([(rows, plain_records(4), weight_tables(table))])

    # (1, 511) is centred on column 2,046, so column 2,047 is its right tap
    y = output_fields(result.output[LINE + 511])[0]
    assert y == 999, y


def test_odd_line_column_shift():
    rows = blank_rows(4)
    rows[2][6] = 1000
    result = run_frames([(rows, plain_records(4), weight_tables(CENTRE_ONLY))])

    # (1, 1) is centred on column 6, (0, 1) on column 4: (1,023,000 + 512) >> 10 = 999
    nonzero = {index: output_fields(beat)[0] for index, beat in enumerate(result.output)
               if beat.tdata}
    assert nonzero == {LINE + 1: 999}, nonzero


def test_maximum_sample():
    rows = [[4095] * model.STRIP_PIXELS for _ in range(3)]
    result = run_frames([(rows, plain_records(3), weight_tables([1023] * 9))])
    assert output_fields(result.output[1]) == (36819, 36819), output_fields(result.output[1])


# Jacobi passes

def test_neighbour_order():
    assert model.neighbour_positions(4, 10) == [(2, 10), (3, 9), (3, 10), (5, 9), (5, 10), (6, 10)]
    assert model.neighbour_positions(5, 10) == [(3, 10), (4, 10), (4, 11), (6, 10), (6, 11), (7, 10)]


def test_interior_odd_line_both_passes():
    values = {(1, 5): 200, (0, 5): 10, (0, 6): 20, (2, 5): 30, (2, 6): 40}
    rows = rows_for_y(5, values)
    records = plain_records(5)
    records[1][5] = record((100, 50, 2, 3, 4, 100), 0x3F)
    records[0][5] = record((0, 0, 0, 0, 128, 0), 1 << 4)
    result = run_frames([(rows, records, weight_tables(CENTRE_ONLY))])
    frame = result.frames[0]

    # pass 1 at (1, 5): T = 50*10 + 2*20 + 3*30 + 4*40 = 790, (51,200 - 790 + 128) >> 8 = 197
    assert frame.first_pass[1][5] == 197, frame.first_pass[1][5]

    # (0, 5) takes its right neighbour on line 1, which is (1, 5): 2,560 - 25,600 + 128 < 0
    assert frame.first_pass[0][5] == 0

    # pass 2 at (1, 5) sees 0 from (0, 5): T = 290, (51,200 - 290 + 128) >> 8 = 199
    assert frame.second_pass[1][5] == 199, frame.second_pass[1][5]
    assert output_fields(result.output[LINE + 5]) == (200, 199)
    assert frame.second_pass[0][5] == 0


def test_even_line_left_edge():
    values = {(0, 0): 100, (1, 0): 50, (2, 0): 60, (1, 511): 500}
    rows = rows_for_y(5, values)
    records = plain_records(5)
    records[0][0] = record((10,) * 6, 0x3F)
    result = run_frames([(rows, records, weight_tables(CENTRE_ONLY))])

    # only (1, 0) and (2, 0) count: T = 1,100, (25,600 - 1,100 + 128) >> 8 = 96
    frame = result.frames[0]
    assert frame.first_pass[0][0] == 96, frame.first_pass[0][0]
    assert frame.second_pass[0][0] == 96


def test_odd_line_right_edge():
    values = {(1, 511): 300, (0, 511): 40, (2, 511): 80, (0, 0): 500, (2, 0): 500}
    rows = rows_for_y(5, values)
    records = plain_records(5)
    records[1][511] = record((9,) * 6, 0x3F)
    result = run_frames([(rows, records, weight_tables(CENTRE_ONLY))])

    # only (0, 511) and (2, 511) count: T = 1,080, (76,800 - 1,080 + 128) >> 8 = 296
    assert result.frames[0].first_pass[1][511] == 296, result.frames[0].first_pass[1][511]


def test_frame_top_and_bottom():
    values = {(2, 7): 400, (0, 7): 100, (4, 7): 200, (1, 6): 50, (1, 7): 50,
              (3, 6): 50, (3, 7): 50, (0, 20): 100, (2, 20): 100, (4, 30): 100, (2, 30): 100}
    rows = rows_for_y(7, values)
    records = plain_records(7)
    records[2][7] = record((64, 255, 255, 255, 255, 192), 0x21)
    records[0][20] = record((255, 0, 0, 0, 0, 0), 0x01)
    records[4][30] = record((0, 0, 0, 0, 0, 255), 0x20)
    result = run_frames([(rows, records, weight_tables(CENTRE_ONLY))])
    frame = result.frames[0]

    # mask 0x21 keeps neighbours 0 and 5: T = 6,400 + 38,400, (102,400 - 44,800 + 128) >> 8 = 225
    assert frame.first_pass[2][7] == 225, frame.first_pass[2][7]

    # line 0 has no line -2, and line 4 of R = 7 has no line 6
    assert frame.first_pass[0][20] == 100
    assert frame.first_pass[4][30] == 100


def test_mask_clear_ignores_coefficients():
    values = {(1, 5): 200, (0, 5): 300}
    rows = rows_for_y(5, values)
    records = plain_records(5)
    records[1][5] = record((255,) * 6, 0x3F & ~0x02)
    result = run_frames([(rows, records, weight_tables(CENTRE_ONLY))])
    assert result.frames[0].first_pass[1][5] == 200


def test_saturation_low():
    assert model.pass_raw(10, [(255, 100)]) == -90
    assert model.pass_value(10, [(255, 100)]) == 0
    values = {(1, 5): 10, (0, 5): 100}
    rows = rows_for_y(5, values)
    records = plain_records(5)
    records[1][5] = record((0, 255, 0, 0, 0, 0), 0x02)
    result = run_frames([(rows, records, weight_tables(CENTRE_ONLY))])
    assert output_fields(result.output[LINE + 5]) == (10, 0)
    assert result.frames[0].first_clamped_low == 1


def test_saturation_high():
    assert model.saturate(65535) == 65535
    assert model.saturate(65536) == 65535
    assert model.saturate(1 << 40) == 65535

    # x never exceeds y because every term is non-negative, so the clamp at
    # full scale cannot be reached from a stream
    generator = random.Random(7)
    for _ in range(2000):
        y = generator.randint(0, 36819)
        terms = [(generator.randint(0, 255), generator.randint(0, 65535))
                 for _ in range(generator.randint(0, 6))]
        assert model.pass_value(y, terms) <= y


def test_pass_rounding_ties():
    cases = [
        ((1, [(128, 1)]), 1),
        ((1, [(128, 3)]), 0),
        ((0, [(128, 1)]), 0),
        ((0, [(128, 3)]), -1),
        ((0, [(1, 1)]), 0),
        ((0, [(129, 1)]), -1),
        ((5, [(64, 2)]), 5),
        ((5, [(64, 6)]), 4),
    ]
    for (y, terms), wanted in cases:
        got = model.pass_raw(y, terms)
        assert got == wanted, (y, terms, got, wanted)


def test_height_change_between_frames():
    first_rows = rows_for_y(4, {(1, 5): 300, (0, 5): 10})
    first_records = plain_records(4)
    first_records[1][5] = record((255,) * 6, 0x3F)
    second_rows = rows_for_y(3, {(0, m): 500 for m in range(LINE)})
    second_records = plain_records(3, record((255,) * 6, 0x3F))
    half = [0, 0, 0, 0, 512, 0, 0, 0, 0]
    result = run_frames([(first_rows, first_records, weight_tables(CENTRE_ONLY)),
                         (second_rows, second_records, weight_tables(half))])

    # (1, 5) of R = 4 keeps only (0, 5): T = 2,550, (76,800 - 2,550 + 128) >> 8 = 290
    assert result.frames[0].first_pass[1][5] == 290, result.frames[0].first_pass[1][5]
    assert output_fields(result.output[LINE + 5]) == (300, 290)

    # R = 3 has one line and no neighbour; its own table gives (256,000 + 512) >> 10 = 250
    second = result.output[2 * LINE:]
    assert len(second) == LINE
    assert all(output_fields(beat) == (250, 250) for beat in second)
    assert result.counts == (3 * LINE, 2, 0, 0), result.counts


# Stream markers

def clean_case(height=3):
    rows = rows_for_y(height, {(0, m): m % 500 for m in range(LINE)})
    records = plain_records(height)
    return rows, records


def clean_streams(height=3, phases=16):
    rows, records = clean_case(height)
    pixel_beats, record_beats = streams([(rows, records)])
    return pixel_beats, record_beats, [(height, weight_tables(CENTRE_ONLY, phases))]


def test_output_markers_and_counts():
    first = clean_case(3)
    second = clean_case(4)
    pixel_beats, record_beats = streams([first, second])
    settings = [(3, weight_tables(CENTRE_ONLY)), (4, weight_tables(CENTRE_ONLY))]
    result = model.run(pixel_beats, record_beats, settings)
    assert result.counts == (3 * LINE, 2, 0, 0), result.counts
    users = [index for index, beat in enumerate(result.output) if beat.tuser]
    lasts = [index for index, beat in enumerate(result.output) if beat.tlast]
    assert users == [0, LINE], users
    assert lasts == [LINE - 1, 2 * LINE - 1, 3 * LINE - 1], lasts


def test_pixel_junk_before_tuser():
    pixel_beats, record_beats, settings = clean_streams()
    reference = model.run(pixel_beats, record_beats, settings)
    junk = [Beat(0xFFFFFFFFFFFF, 0, 0), Beat(0x123, 0, 1)]
    result = model.run(junk + pixel_beats, record_beats, settings)
    assert result.counts == (LINE, 1, 2, 0), result.counts
    assert result.output == reference.output


def test_pixel_junk_between_and_after_frames():
    first = clean_case(3)
    second = clean_case(3)
    first_pixels, first_records = streams([first])
    second_pixels, second_records = streams([second])
    junk = [Beat(1, 0, 0), Beat(2, 0, 1), Beat(3, 0, 0)]
    settings = [(3, weight_tables(CENTRE_ONLY))] * 2
    result = model.run(first_pixels + junk + second_pixels + junk[:1],
                       first_records + second_records, settings)
    assert result.counts == (2 * LINE, 2, 4, 0), result.counts


def test_pixel_misplaced_tuser_is_data():
    pixel_beats, record_beats, settings = clean_streams()

    # beat 512 + 10 holds centre column 40 of row 1, which (0, 10) reads
    pixel_beats[512 + 10] = Beat(model.pack_pixels([321, 0, 0, 0]), 1, 0)
    result = model.run(pixel_beats, record_beats, settings)
    assert result.counts == (LINE, 1, 1, 0), result.counts
    assert output_fields(result.output[10])[0] == 321, output_fields(result.output[10])


def test_pixel_misplaced_tlast():
    pixel_beats, record_beats, settings = clean_streams()
    reference = model.run(pixel_beats, record_beats, settings)
    pixel_beats[3] = Beat(pixel_beats[3].tdata, 0, 1)
    pixel_beats[511] = Beat(pixel_beats[511].tdata, 0, 0)
    pixel_beats[600] = Beat(pixel_beats[600].tdata, 1, 1)
    result = model.run(pixel_beats, record_beats, settings)

    # early tlast, missing tlast, and tuser with tlast on one beat count one each
    assert result.counts == (LINE, 1, 3, 0), result.counts
    assert result.output == reference.output


def test_pixel_tlast_on_first_beat():
    pixel_beats, record_beats, settings = clean_streams()
    pixel_beats[0] = Beat(pixel_beats[0].tdata, 1, 1)
    result = model.run(pixel_beats, record_beats, settings)
    assert result.counts == (LINE, 1, 1, 0), result.counts


def test_record_junk_before_tuser():
    pixel_beats, record_beats, settings = clean_streams(phases=9)
    reference = model.run(pixel_beats, record_beats, settings, phases=9)
    junk = [Beat(record((255,) * 6, 0x3F, 15), 0, 0), Beat(0, 0, 1), Beat(5, 0, 0)]
    result = model.run(pixel_beats, junk + record_beats, settings, phases=9)

    # discarded records count as protocol errors only, whatever their phase
    assert result.counts == (LINE, 1, 3, 0), result.counts
    assert result.output == reference.output


def test_record_misplaced_tuser_is_used():
    pixel_beats, record_beats, settings = clean_streams()
    settings = [(3, [list(CENTRE_ONLY), [0, 0, 0, 0, 512, 0, 0, 0, 0]] +
                 [list(ZERO_TABLE)] * 14)]
    record_beats[7] = Beat(record(phase=1), 1, 0)
    result = model.run(pixel_beats, record_beats, settings)

    # (0, 7) holds pixel 7: phase 1 gives (3,584 + 512) >> 10 = 4
    assert result.counts == (LINE, 1, 1, 0), result.counts
    assert output_fields(result.output[7])[0] == 4, output_fields(result.output[7])


def test_record_misplaced_tlast():
    pixel_beats, record_beats, settings = clean_streams(4)
    record_beats[3] = Beat(record_beats[3].tdata, 0, 1)
    record_beats[511] = Beat(record_beats[511].tdata, 0, 0)
    record_beats[LINE + 9] = Beat(record_beats[LINE + 9].tdata, 1, 1)
    record_beats[0] = Beat(record_beats[0].tdata, 1, 1)
    result = model.run(pixel_beats, record_beats, settings)
    assert result.counts == (2 * LINE, 1, 4, 0), result.counts


def test_record_junk_between_frames():
    first = clean_case(3)
    second = clean_case(3)
    first_pixels, first_records = streams([first])
    second_pixels, second_records = streams([second])
    junk = [Beat(1, 0, 0), Beat(2, 0, 1)]
    settings = [(3, weight_tables(CENTRE_ONLY))] * 2
    result = model.run(first_pixels + second_pixels,
                       first_records + junk + second_records, settings)
    assert result.counts == (2 * LINE, 2, 2, 0), result.counts


def test_phase_beyond_table():
    rows = rows_for_y(3, {(0, 3): 100, (0, 4): 100})
    records = plain_records(3)
    records[0][3] = record(phase=12)
    records[0][4] = record(phase=8)
    weights = [list(CENTRE_ONLY)] + [list(ZERO_TABLE) for _ in range(7)]
    weights.append([0, 0, 0, 0, 512, 0, 0, 0, 0])
    result = run_frames([(rows, records, weights)], phases=9)

    # phase 12 of 9 counts once and takes phase 0; phase 8 is valid
    assert result.counts == (LINE, 1, 0, 1), result.counts
    assert output_fields(result.output[3])[0] == 100
    assert output_fields(result.output[4])[0] == 50


def test_disabled_beats_discarded():
    pixel_beats, record_beats, settings = clean_streams(phases=9)
    reference = model.run(pixel_beats, record_beats, settings, phases=9)
    pixel_junk = [Beat(7, 1, 0), Beat(8, 0, 1), Beat(9, 0, 0)]
    record_junk = [Beat(record(phase=15), 1, 0), Beat(3, 0, 0)]
    result = model.run(pixel_junk + pixel_beats, record_junk + record_beats, settings,
                       phases=9, disabled_pixels=3, disabled_records=2)
    assert result.counts == (LINE, 1, 0, 0), result.counts
    assert result.output == reference.output


def test_incomplete_streams_rejected():
    pixel_beats, record_beats, settings = clean_streams()
    for pixels, records in ((pixel_beats[:-1], record_beats),
                            (pixel_beats, record_beats[:-1]),
                            (pixel_beats, record_beats + [Beat(0, 1, 0)]),
                            (pixel_beats + [Beat(0, 1, 0)], record_beats)):
        try:
            model.run(pixels, records, settings)
        except ValueError:
            continue
        raise AssertionError("incomplete stream accepted")


# Case files

def test_case_files_round_trip():
    pixel_beats, record_beats, settings = clean_streams()
    pixel_beats = [Beat(5, 0, 1)] + pixel_beats
    result = model.run(pixel_beats, record_beats, settings)
    with tempfile.TemporaryDirectory() as folder:
        model.write_case(folder, pixel_beats, record_beats, settings, result)
        lines = {name: open(os.path.join(folder, name)).read().split()
                 for name in os.listdir(folder)}
        assert lines["pixels.hex"][0] == "2000000000005"
        assert lines["pixels.hex"][1][0] == "1" and lines["pixels.hex"][512][0] == "2"
        assert lines["records.hex"][0] == "10000000000000000"
        assert lines["expected.hex"][0] == "100000000"
        assert lines["frames.hex"] == ["0003"]
        assert len(lines["weights.hex"]) == 16 * 9 and lines["weights.hex"][4] == "3ff"
        assert lines["counts.hex"] == ["00000200", "00000001", "00000001", "00000000"]
        assert lines["meta.hex"] == ["00000601", "00000200", "00000200", "00000001"]
        assert model.check_case(folder)[2] == []

        # corrupt one expected beat and see the check fail
        path = os.path.join(folder, "expected.hex")
        text = lines["expected.hex"]
        text[20] = "0ffffffff"
        with open(path, "w") as handle:
            handle.write("\n".join(text) + "\n")
        assert model.check_case(folder)[2] != []


def test_generator_deterministic():
    first = model.build_cases(16, 3)
    second = model.build_cases(16, 3)
    other = model.build_cases(16, 4)
    assert first == second
    assert first["single"] != other["single"]


def test_generated_edges_and_markers():
    cases = model.build_cases(12, 1)
    pixel_beats, record_beats, frames = cases["edges"]
    result = model.run(pixel_beats, record_beats, frames, 12)
    frame = result.frames[0]
    assert max(max(line) for line in frame.y) == 36819
    assert max(max(line) for line in frame.second_pass) == 36819
    assert frame.first_clamped_low > 0 and frame.second_clamped_low > 0
    assert min(min(line) for line in frame.y) == 0

    pixel_beats, record_beats, frames = cases["markers"]
    result = model.run(pixel_beats, record_beats, frames, 12)
    assert result.counts.protocol_errors == 21, result.counts
    assert result.counts.record_errors > 0, result.counts


# Runner

def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=3, file=sys.stdout)
            continue
        passed += 1
        print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
