# Reference model tests

import filecmp
import os
import random
import shutil
import sys
import tempfile
import traceback

import numpy

import engine
import fp32
import make_cases
from stream_writer import pack_pass, write_pass, write_tile

PAD = engine.PAD_BIT
ONE = 0x3F800000
TWO_24 = 0x4B800000
MINUS_TWO_24 = 0xCB800000


# fp32 corner cases

MULTIPLY_CASES = [
    ("one by one", ONE, ONE, ONE),
    ("subnormal flushed", 0x00000001, ONE, 0x00000000),
    ("negative subnormal flushed", 0x80000001, ONE, 0x80000000),
    ("subnormal by negative", 0x007FFFFF, 0xBF800000, 0x80000000),
    ("quiet NaN made canonical", 0x7FC00001, ONE, fp32.CANONICAL_NAN),
    ("signalling NaN made canonical", 0xFF800001, ONE, fp32.CANONICAL_NAN),
    ("infinity by zero", 0x7F800000, 0x00000000, fp32.CANONICAL_NAN),
    ("infinity by subnormal", 0xFF800000, 0x00000010, fp32.CANONICAL_NAN),
    ("infinity by negative", 0x7F800000, 0xC0000000, 0xFF800000),
    ("overflow", 0x7F7FFFFF, 0x40000000, 0x7F800000),
    ("negative overflow", 0xFF7FFFFF, 0x40000000, 0xFF800000),
    ("underflow flushed", 0x0D800000, 0x30800000, 0x00000000),
    ("negative underflow flushed", 0x8D800000, 0x30800000, 0x80000000),
    ("just below smallest normal", 0x3F7FFFFF, 0x00800000, 0x00000000),
    ("rounds up to smallest normal", 0x3F7FF800, 0x00800400, 0x00800000),
    ("round to even down", 0x3F800001, 0x3F7FFFFF, 0x3F800000),
    ("zero by negative", 0x00000000, 0xBF800000, 0x80000000),
]

ADD_CASES = [
    ("one plus one", ONE, ONE, 0x40000000),
    ("exact cancellation", ONE, 0xBF800000, 0x00000000),
    ("minus zero plus minus zero", 0x80000000, 0x80000000, 0x80000000),
    ("minus zero plus zero", 0x80000000, 0x00000000, 0x00000000),
    ("zero plus minus zero", 0x00000000, 0x80000000, 0x00000000),
    ("value plus minus zero", 0x40490FDB, 0x80000000, 0x40490FDB),
    ("subnormal plus minus zero", 0x00000005, 0x80000000, 0x00000000),
    ("negative subnormal plus minus zero", 0x80000005, 0x80000000, 0x80000000),
    ("subnormal ignored", 0x3F800000, 0x007FFFFF, 0x3F800000),
    ("infinity minus infinity", 0x7F800000, 0xFF800000, fp32.CANONICAL_NAN),
    ("infinity plus infinity", 0xFF800000, 0xFF800000, 0xFF800000),
    ("infinity plus value", 0xFF800000, 0x40A00000, 0xFF800000),
    ("NaN plus infinity", 0x7FA00000, 0x7F800000, fp32.CANONICAL_NAN),
    ("overflow", 0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    ("tie at the largest value overflows", 0x7F7FFFFF, 0x73000000, 0x7F800000),
    ("tie to even down", ONE, 0x33800000, ONE),
    ("tie to even up", 0x3F800001, 0x33800000, 0x3F800002),
    ("sticky bit rounds up", ONE, 0x33800001, 0x3F800001),
    ("far operand ignored", 0xBF800000, 0x0D800000, 0xBF800000),
    ("difference below smallest normal", 0x01000000, 0x80C00000, 0x00000000),
    ("negative difference below smallest normal", 0x81000000, 0x00C00000, 0x80000000),
    ("difference at smallest normal", 0x01000000, 0x80800000, 0x00800000),
]


def test_fp32_corner_cases():
    failures = []
    for operation, cases in (("multiply", MULTIPLY_CASES), ("add", ADD_CASES)):
        function = getattr(fp32, operation)
        for name, a, b, expected in cases:
            for first, second in ((a, b), (b, a)):
                got = function(first, second)
                if got != expected:
                    failures.append(f"{operation} {name}: {first:08x}, {second:08x} gave {got:08x}, "
                                    f"expected {expected:08x}")
    assert not failures, "\n".join(failures)


def numpy_mismatches(operation, count, seed):
    # Compare with numpy where operands and result are normal or overflow
    rng = random.Random(seed)
    mismatches = 0
    compared = 0
    for _ in range(count):
        a = (rng.getrandbits(1) << 31) | (rng.randint(1, 254) << 23) | rng.getrandbits(23)
        if operation == "add" and rng.random() < 0.5:
            near = ((a >> 23) & 0xFF) + rng.randint(-25, 25)
            b = (rng.getrandbits(1) << 31) | (min(max(near, 1), 254) << 23) | rng.getrandbits(23)
        else:
            b = (rng.getrandbits(1) << 31) | (rng.randint(1, 254) << 23) | rng.getrandbits(23)
        x = numpy.array([a], dtype=numpy.uint32).view(numpy.float32)
        y = numpy.array([b], dtype=numpy.uint32).view(numpy.float32)
        with numpy.errstate(all="ignore"):
            z = x * y if operation == "multiply" else x + y
        expected = int(z.view(numpy.uint32)[0])
        if 0 <= (expected >> 23) & 0xFF <= 1 and expected & 0x7FFFFFFF != 0:
            continue
        if expected & 0x7FFFFFFF == 0 and operation == "multiply":
            continue
        compared += 1
        if getattr(fp32, operation)(a, b) != expected:
            mismatches += 1
    return mismatches, compared


def test_fp32_against_numpy():
    for operation in ("multiply", "add"):
        mismatches, compared = numpy_mismatches(operation, 20000, 7)
        print(f"    {operation}: {compared} compared, {mismatches} differ", flush=True)
        assert compared > 15000 and mismatches == 0


# hand-built streams

def lane_word(column, value):
    return (column << 32) | value


def nz_beat(lanes, last=False, lane_count=4):
    # lanes maps lane position to a word, every other lane is padding
    data = 0
    for position in range(engine.SLICES * lane_count):
        word = lanes.get(position, PAD)
        data |= word << (48 * position)
    return data, last


def rl_beat(fields, last=False):
    # fields maps slice to up to two codes, every other field unused
    data = 0
    for slice_index in range(engine.SLICES):
        codes = list(fields.get(slice_index, [])) + [engine.UNUSED_FIELD] * 2
        data |= codes[0] << (32 * slice_index)
        data |= codes[1] << (32 * slice_index + 16)
    return data, last


def ones_tile(columns=8):
    return write_tile([ONE] * columns)


def one_row_block(code):
    return rl_beat({0: [code], 1: [engine.EMPTY_BLOCK], 2: [engine.EMPTY_BLOCK], 3: [engine.EMPTY_BLOCK]},
                   last=True)


def test_tree_order():
    # A row on lanes 1 to 3 sums p1 + (p2 + p3), which differs from (p1 + p2) + p3
    nz = [nz_beat({1: lane_word(0, ONE), 2: lane_word(1, TWO_24), 3: lane_word(2, MINUS_TWO_24)}, last=True)]
    result = engine.run(ones_tile(), nz, [one_row_block(3 | engine.LAST_ROW_FLAG)])
    assert result.error == 0
    assert result.y_beats == [(ONE, True)], result.y_beats


def test_three_lane_tree():
    # With three lanes, lane 2 has no partner: (p0 + p1) + p2
    nz = [nz_beat({0: lane_word(0, TWO_24), 1: lane_word(1, ONE), 2: lane_word(2, MINUS_TWO_24)},
                  last=True, lane_count=3)]
    result = engine.run(ones_tile(), nz, [one_row_block(3 | engine.LAST_ROW_FLAG)], lanes=3)
    assert result.y_beats == [(0, True)], result.y_beats


def test_accumulator_order():
    # Beats 0, 4 and 8 of slot 0 hold one row: ((H0 + H1) + H2) gives +0, H0 + (H1 + H2) would give 1
    zero = lane_word(3, 0x00000000)
    nz = [nz_beat({0: lane_word(0, TWO_24), 1: zero, 2: zero, 3: zero})]
    nz += [nz_beat({})] * 3
    nz += [nz_beat({0: lane_word(1, ONE), 1: zero, 2: zero, 3: zero})]
    nz += [nz_beat({})] * 3
    nz += [nz_beat({0: lane_word(2, MINUS_TWO_24)}, last=True)]
    result = engine.run(ones_tile(), nz, [one_row_block(9 | engine.LAST_ROW_FLAG)])
    assert result.error == 0
    assert result.y_beats == [(0x00000000, True)], result.y_beats


def test_slots_interleave():
    # Slot 1's row in beat 1 must not disturb slot 0's partial sum
    nz = [nz_beat({0: lane_word(0, ONE), 1: lane_word(0, ONE), 2: lane_word(0, ONE), 3: lane_word(0, ONE)}),
          nz_beat({0: lane_word(0, 0x40000000), 1: lane_word(0, 0x40000000)}),
          nz_beat({}),
          nz_beat({}),
          nz_beat({0: lane_word(0, 0x40400000)}, last=True)]
    empty = [engine.EMPTY_BLOCK] * 2
    rl = [rl_beat({0: [5 | engine.LAST_ROW_FLAG, 2 | engine.LAST_ROW_FLAG], 1: empty, 2: empty, 3: empty},
                  last=True)]
    result = engine.run(ones_tile(), nz, rl)
    assert result.error == 0
    assert result.y_beats == [(0x40E00000, True), (0x40800000, True)], result.y_beats


def test_empty_rows_and_signed_zero():
    # An empty row gives +0, a row of -0 products gives -0, words past the block end are zero
    nz = [nz_beat({0: lane_word(0, 0), 4: lane_word(0, 0x80000000), 5: lane_word(1, 0x80000000),
                   8: lane_word(0, 0x80000000)}, last=True)]
    rl = [rl_beat({0: [0 | engine.LAST_ROW_FLAG], 1: [2 | engine.LAST_ROW_FLAG],
                   2: [1 | engine.LAST_ROW_FLAG], 3: [engine.EMPTY_BLOCK]}, last=True)]
    result = engine.run(ones_tile(), nz, rl)
    assert result.error == 0
    assert result.y_beats == [(0x80000000 << 64 | 0x80000000 << 32, True)], result.y_beats
    assert result.lanes_taken == 4 and result.nonzeros == 3


# errors

def small_pass(seed=5, rows=40):
    rng = random.Random(seed)
    matrix_rows = [make_cases.random_row(rng, rng.randint(1, 6), 64) for _ in range(rows)]
    x_words = [make_cases.random_word(rng) for _ in range(64)]
    streams = write_pass(matrix_rows, x_words, block_rows=16)
    return streams


def test_tile_error():
    streams = small_pass()
    x_beats = [(data, False) for data, _ in write_tile([ONE] * 2048)]
    result = engine.run(x_beats, streams.nz_beats, streams.rl_beats)
    assert result.error == engine.TILE_ERROR and result.y_defined


def test_lane_meets_pass_end():
    streams = small_pass()
    nz_beats = list(streams.nz_beats)
    data, last = nz_beats[-1]
    padding = [i for i in range(16) if (data >> (48 * i + 47)) & 1]
    assert padding, "last beat has no padding lane"
    data &= ~(PAD << (48 * padding[-1]))
    nz_beats[-1] = (data, last)
    result = engine.run(streams.x_beats, nz_beats, streams.rl_beats)
    assert result.error == engine.ORDER_ERROR


def test_row_open_at_pass_end():
    streams = small_pass()
    nz_beats = list(streams.nz_beats)
    data, last = nz_beats[-1]
    used = [i for i in range(16) if not (data >> (48 * i + 47)) & 1]
    data |= PAD << (48 * used[-1])
    nz_beats[-1] = (data, last)
    result = engine.run(streams.x_beats, nz_beats, streams.rl_beats)
    assert result.error == engine.ORDER_ERROR and not result.y_defined


def test_more_than_256_rows():
    # Slice 0 gets 257 empty rows of one block
    rl = []
    codes = {s: [0] * (257 if s == 0 else 256) for s in range(4)}
    for s in codes:
        codes[s][-1] |= engine.LAST_ROW_FLAG
    for index in range(0, 257, 2):
        rl.append(rl_beat({s: codes[s][index:index + 2] for s in range(4)}))
    rl[-1] = (rl[-1][0], True)
    nz = []
    for beat in range(65):
        lanes = {}
        for s in range(4):
            for lane in range(4):
                if 4 * beat + lane < len(codes[s]):
                    lanes[4 * s + lane] = lane_word(0, 0)
        nz.append(nz_beat(lanes, last=beat == 64))
    result = engine.run(ones_tile(), nz, rl)
    assert result.error & engine.ORDER_ERROR


def test_own_row_holds_bank():
    # Slice 0 starts block 2 while its own row of block 0 is still open in slot 0
    empty = [engine.EMPTY_BLOCK]
    rl = [rl_beat({0: [8 | engine.LAST_ROW_FLAG, 1 | engine.LAST_ROW_FLAG], 1: empty, 2: empty, 3: empty}),
          rl_beat({0: [1 | engine.LAST_ROW_FLAG], 1: empty * 2, 2: empty * 2, 3: empty * 2}, last=True)]
    row = {lane: lane_word(0, ONE) for lane in range(4)}
    nz = [nz_beat(row), nz_beat({0: lane_word(0, ONE), 1: lane_word(0, ONE)}), nz_beat({}), nz_beat({}),
          nz_beat(row, last=True)]
    result = engine.run(ones_tile(), nz, rl)
    assert result.error == engine.ORDER_ERROR and not result.y_defined


def test_other_slice_holds_bank():
    # Slice 1 starts block 2 while slice 0 still holds a row of block 0
    rl = [rl_beat({0: [8 | engine.LAST_ROW_FLAG, 1 | engine.LAST_ROW_FLAG], 1: [engine.EMPTY_BLOCK,
                   1 | engine.LAST_ROW_FLAG], 2: [engine.EMPTY_BLOCK], 3: [engine.EMPTY_BLOCK]}),
          rl_beat({0: [1 | engine.LAST_ROW_FLAG], 1: [1 | engine.LAST_ROW_FLAG],
                   2: [engine.EMPTY_BLOCK] * 2, 3: [engine.EMPTY_BLOCK] * 2}, last=True)]
    nz = [nz_beat({0: lane_word(0, ONE), 1: lane_word(0, ONE), 2: lane_word(0, ONE), 3: lane_word(0, ONE),
                   4: lane_word(0, ONE), 5: lane_word(0, ONE)})]
    try:
        engine.run(ones_tile(), nz + [nz_beat({}, last=True)], rl)
    except engine.StreamUndefined as error:
        print(f"    undefined as expected: {error}", flush=True)
        return
    raise AssertionError("the model accepted a broken two-open-blocks rule")


# writer and model against float64

def check_case(builder):
    case = make_cases.build(builder)
    problems = make_cases.verify(case)
    assert not problems, "\n".join(problems[:10])
    counts = make_cases.counts_of(case)
    print(f"    {case.name}: {counts[1]} nonzero beats, {counts[4]} nonzeros, {counts[3]} y beats, "
          f"ERROR {counts[6]}", flush=True)
    return case


def case_test(builder):
    def run():
        check_case(builder)
    run.__name__ = f"test_case_{builder.__name__[5:]}"
    return run


def test_check_catches_corrupt_y():
    case = make_cases.build(make_cases.case_reload)
    assert not make_cases.mismatches(case)

    # Flip one exponent bit of one result
    rows = [list(words) for words in case.result.pass_rows]
    rows[1][17] ^= 0x00800000
    found = make_cases.mismatches(case, rows)
    print(f"    corrupt word caught: {found[0]}", flush=True)
    assert len(found) == 1

    # Swap two results, as a wrong permutation would
    rows = [list(words) for words in case.result.pass_rows]
    rows[0][3], rows[0][4] = rows[0][4], rows[0][3]
    assert make_cases.mismatches(case, rows)


def test_directed_operands():
    # Products land on their targets, and special sums pass the float64 check only when right
    rng = random.Random(12)
    for dropped, target in ((23, 1 << 22), (24, 1 << 23), (23, (1 << 22) | 1), (24, (1 << 24) - 1)):
        first, second = make_cases.significand_pair(rng, target, dropped)
        product = first * second
        assert product.bit_length() == 24 + dropped and product % (1 << dropped) == target
    infinity = float("inf")
    assert make_cases.agrees(infinity, *make_cases.row_reference([0, 0], [0x7F800000, 0xBF800000], [ONE]))
    assert make_cases.agrees(float("nan"), *make_cases.row_reference([0, 0], [0x7F800000, 0xFF800000], [ONE]))
    assert make_cases.agrees(infinity, *make_cases.row_reference([0, 0], [0x7F7FFFFF, 0x7F7FFFFF], [ONE]))
    assert not make_cases.agrees(infinity, *make_cases.row_reference([0, 0], [0x7F000000, 0x3F800000], [ONE]))
    assert not make_cases.agrees(-infinity, *make_cases.row_reference([0, 0], [0x7F800000, 0x3F800000], [ONE]))
    assert not make_cases.agrees(1.0, *make_cases.row_reference([0, 0], [0x7FC00000, 0x3F800000], [ONE]))


def test_directed_layouts_checked():
    # Pad lane 0 of slice 0 in every beat, which moves that slice's rows, and expect each case to refuse it
    original = make_cases.write_pass

    def shifted(*arguments, **options):
        options["extra_padding"] = lambda beat, slice_index, lane: slice_index == 0 and lane == 0
        return original(*arguments, **options)

    for builder, words in ((make_cases.case_arithmetic, "missing"), (make_cases.case_padding, "open-row ends")):
        make_cases.write_pass = shifted
        try:
            builder()
        except RuntimeError as error:
            assert words in str(error)
            print(f"    {builder.__name__}: {error}", flush=True)
        else:
            raise AssertionError(f"{builder.__name__} accepted a shifted layout")
        finally:
            make_cases.write_pass = original


def test_verify_catches_bad_cases():
    # An unbalanced stream under the packing floor, and a wrong expected ERROR
    case = make_cases.build(make_cases.case_dr1)
    case.minimum_packing = 0.99
    problems = make_cases.verify(case)
    print(f"    dr1 held to the workload's floor: {problems}", flush=True)
    assert len(problems) == 1 and problems[0].startswith("packing")
    case = make_cases.build(make_cases.case_errors)
    case.error = 0
    assert make_cases.verify(case) == ["ERROR 1, expected 0"]


def row_length_order_violations(case, rl_beats=None):
    # Count rows whose field sits in an earlier row-length beat than a row started before them
    streams = case.passes[0]
    field_beat = {s: [] for s in range(4)}
    for index, (data, _) in enumerate(rl_beats or streams.rl_beats):
        for s in range(4):
            for half in range(2):
                code = (data >> (32 * s + 16 * half)) & 0xFFFF
                if code not in (engine.UNUSED_FIELD, engine.EMPTY_BLOCK):
                    field_beat[s].append(index)
    starts = []
    for (block, s, index), (first, _) in case.result.row_spans.items():
        rows_before = sum(len(range(s, size, 4)) for size in streams.block_sizes[:block])
        starts.append((first, field_beat[s][rows_before + index]))
    starts.sort()
    violations = 0
    latest = 0
    for _, beat in starts:
        violations += beat < latest
        latest = max(latest, beat)
    return violations, len(starts)


def test_row_lengths_follow_nonzero_beats():
    # A row that starts in a later nonzero beat never has its field in an earlier row-length beat
    for builder in (make_cases.case_workload, make_cases.case_dr1, make_cases.case_short):
        case = make_cases.build(builder)
        violations, rows = row_length_order_violations(case)
        print(f"    {case.name}: {rows} rows, {violations} out of order", flush=True)
        assert violations == 0

    # Pack each slice's fields densely, as in the first design review's hang, and expect the check to see it
    case = make_cases.build(make_cases.case_dr1)
    codes = {s: [] for s in range(4)}
    for data, _ in case.passes[0].rl_beats:
        for s in range(4):
            for half in range(2):
                code = (data >> (32 * s + 16 * half)) & 0xFFFF
                if code != engine.UNUSED_FIELD:
                    codes[s].append(code)
    dense = [rl_beat({s: codes[s][index:index + 2] for s in range(4)})
             for index in range(0, max(len(c) for c in codes.values()), 2)]
    violations, _ = row_length_order_violations(case, dense)
    print(f"    dr1 packed densely: {violations} out of order", flush=True)
    assert violations > 0


def block_entry_violations(rl_beats):
    # Count blocks b with an entry in a row-length beat after the first beat that carries a row
    # of block b + 2, in any slice. Such an entry can wait behind rows that wait for it.
    violations = 0
    for beats in engine.split_passes(rl_beats, "row-length"):
        closed = [0] * engine.SLICES
        last_entry = {}
        first_row = {}
        for index, data in enumerate(beats):
            for s in range(engine.SLICES):
                for half in range(2):
                    code = (data >> (32 * s + 16 * half)) & 0xFFFF
                    if code == engine.UNUSED_FIELD:
                        continue
                    block = closed[s]
                    last_entry[block] = index
                    if code != engine.EMPTY_BLOCK:
                        first_row.setdefault(block, index)
                    if code == engine.EMPTY_BLOCK or code & engine.LAST_ROW_FLAG:
                        closed[s] += 1
        violations += sum(1 for block, index in last_entry.items()
                          if block + 2 in first_row and index > first_row[block + 2])
    return violations


def test_block_entries_lead_later_blocks():
    # Each slice's entries of block b lie in no later row-length beat than block b + 2's first row
    for lanes, builders in ((engine.LANES, make_cases.BUILDERS), (3, make_cases.LANES3_BUILDERS)):
        for builder in builders:
            case = make_cases.build(builder, lanes)
            violations = block_entry_violations(case.streams[2])
            print(f"    {case.name} with {lanes} lanes: {violations} blocks with late entries", flush=True)
            assert violations == 0

    # Move the 0x8001 entries of slices 1 to 3 behind slice 0's last row, and expect the check to see it
    case = make_cases.build(make_cases.case_blocks12)
    late = [rl_beat({0: [engine.LAST_ROW_FLAG | 1] * 2}) for _ in range(6)]
    late += [rl_beat({s: [engine.EMPTY_BLOCK] * 2 for s in range(1, engine.SLICES)}) for _ in range(6)]
    late[-1] = (late[-1][0], True)
    violations = block_entry_violations(late)
    print(f"    blocks12 with the entries of slices 1 to 3 at the end: {violations} blocks with late entries",
          flush=True)
    assert violations > 0


def test_dr2_sequence():
    case = make_cases.build(make_cases.case_dr2)
    spans = case.result.row_spans
    assert all(spans[(3, s, 0)][0] < spans[(3, s, 0)][1] for s in range(4)), "block 3 closes in the tree"
    assert all(spans[(b, s, 0)][0] == spans[(b, s, 0)][1] for b in (4, 5) for s in range(4))
    assert min(spans[(2, s, 0)][0] for s in range(4)) > max(spans[(0, s, 0)][1] for s in range(4))


def test_three_lanes():
    rng = random.Random(11)
    rows = [make_cases.random_row(rng, rng.randint(0, 12), 128) for _ in range(300)]
    x_words = [make_cases.random_word(rng) for _ in range(128)]
    streams = write_pass(rows, x_words, block_rows=128, lanes=3)
    result = engine.run(streams.x_beats, streams.nz_beats, streams.rl_beats, lanes=3)
    case = make_cases.Case("three lanes", [streams], [(rows, x_words)], result=result)
    assert result.error == 0 and not make_cases.mismatches(case)


def case_folders():
    # Every generated case folder, relative to tests/cases, with its lane count
    folders = [(builder.__name__[5:], engine.LANES) for builder in make_cases.BUILDERS]
    folders += [(os.path.join(make_cases.LANES3_FOLDER, builder.__name__[5:]), 3)
                for builder in make_cases.LANES3_BUILDERS]
    return folders


def stale_files(fresh, committed):
    stale = []
    for name, _ in case_folders():
        for file_name in ("x.hex", "nz.hex", "rl.hex", "y.hex", "counts.hex"):
            kept = os.path.join(committed, name, file_name)
            if not os.path.exists(kept) or not filecmp.cmp(os.path.join(fresh, name, file_name), kept,
                                                           shallow=False):
                stale.append(f"{name}/{file_name}")
    return stale


def test_generated_files_current():
    # Regenerate every case and compare with tests/cases
    committed = os.path.normpath(make_cases.CASES_DIR)
    with tempfile.TemporaryDirectory(dir="/tmp") as scratch:
        fresh = os.path.join(scratch, "fresh")
        assert make_cases.main(["make_cases.py", fresh]) == 0
        stale = stale_files(fresh, committed)
        assert not stale, "stale or missing: " + ", ".join(stale)

        # Change one digit of a copy and expect the comparison to see it
        copy = os.path.join(scratch, "copy")
        shutil.copytree(fresh, copy)
        path = os.path.join(copy, "dr2", "y.hex")
        with open(path) as handle:
            lines = handle.readlines()
        lines[5] = lines[5][:-2] + ("0" if lines[5][-2] != "0" else "1") + "\n"
        with open(path, "w") as handle:
            handle.writelines(lines)
        assert stale_files(fresh, copy) == ["dr2/y.hex"]


def read_case(folder, lanes=engine.LANES):
    streams = {}
    for stream, width in (("x", 256), ("nz", engine.SLICES * lanes * 48), ("rl", 128), ("y", 128)):
        with open(os.path.join(folder, f"{stream}.hex")) as handle:
            values = [int(line, 16) for line in handle if not line.startswith("//")]
        streams[stream] = [(value & ((1 << width) - 1), bool(value >> width)) for value in values]
    with open(os.path.join(folder, "counts.hex")) as handle:
        counts = [int(line, 16) for line in handle if not line.startswith("//")]
    return streams, counts


def replay_problems(folder, lanes=engine.LANES):
    # Run the model on a case's streams and compare with its y and counts
    streams, counts = read_case(folder, lanes)
    result = engine.run(streams["x"], streams["nz"], streams["rl"], lanes=lanes)
    problems = []
    if result.error != counts[6]:
        problems.append(f"ERROR {result.error}, counts say {counts[6]}")
    if result.y_beats != streams["y"]:
        problems.append("y differs")
    if counts[:4] != [len(streams[s]) for s in ("x", "nz", "rl", "y")]:
        problems.append("beat counts differ")
    if counts[4] != result.nonzeros or counts[5] != result.passes:
        problems.append("nonzero or pass count differs")
    return problems


def test_files_replay():
    committed = os.path.normpath(make_cases.CASES_DIR)
    folders = case_folders()
    for name, lanes in folders:
        problems = replay_problems(os.path.join(committed, name), lanes)
        assert not problems, f"{name}: {problems}"
    print(f"    {len(folders)} cases replayed", flush=True)

    # Drop the last y beat of a copy and expect the replay to see it
    with tempfile.TemporaryDirectory(dir="/tmp") as scratch:
        copy = os.path.join(scratch, "rows4")
        shutil.copytree(os.path.join(committed, "rows4"), copy)
        with open(os.path.join(copy, "y.hex")) as handle:
            lines = handle.readlines()
        with open(os.path.join(copy, "y.hex"), "w") as handle:
            handle.writelines(lines[:-1])
        assert replay_problems(copy)


TESTS = [
    test_fp32_corner_cases,
    test_fp32_against_numpy,
    test_tree_order,
    test_three_lane_tree,
    test_accumulator_order,
    test_slots_interleave,
    test_empty_rows_and_signed_zero,
    test_tile_error,
    test_lane_meets_pass_end,
    test_row_open_at_pass_end,
    test_more_than_256_rows,
    test_own_row_holds_bank,
    test_other_slice_holds_bank,
    *[case_test(builder) for builder in make_cases.BUILDERS],
    test_check_catches_corrupt_y,
    test_directed_operands,
    test_directed_layouts_checked,
    test_verify_catches_bad_cases,
    test_row_lengths_follow_nonzero_beats,
    test_block_entries_lead_later_blocks,
    test_dr2_sequence,
    test_three_lanes,
    test_generated_files_current,
    test_files_replay,
]


def main(argv):
    selected = [test for test in TESTS if len(argv) < 2 or any(word in test.__name__ for word in argv[1:])]
    passed = 0
    failed = 0
    for test in selected:
        print(f"{test.__name__} ...", flush=True)
        try:
            test()
        except Exception:
            failed += 1
            print(f"{test.__name__} FAIL", flush=True)
            traceback.print_exc(limit=3, file=sys.stdout)
        else:
            passed += 1
            print(f"{test.__name__} ok", flush=True)
    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed or not selected else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
