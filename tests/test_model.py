#!/usr/bin/env python3
"""Checks of the reference model and of the committed cases."""

import filecmp
import os
import sys
import tempfile

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import make_cases
import make_eco_cases
import truss_model as model

CASES = os.path.join(REPOSITORY, "tests", "cases")
ECO_CASES = os.path.join(CASES, "eco")


def banks_of(points):
    counts = [0] * model.BANKS
    for x, y, z, _ in points:
        counts[model.bank_of(x, y, z)] += 1
    return counts


# Table access

def test_bank_hash_examples():
    assert model.bank_of(2, 2, 2) == 1
    assert model.bank_of(0, 0, 3) == 3
    assert model.bank_of(6, 0, 0) == 0
    assert model.bank_of(2, 6, 0) == 2
    assert model.sram_address(3, 5) == 0xA3
    assert model.point_address(31, 31, 3) == 0x0FFF


def test_level1_spread():
    points = model.level1_points()
    assert len(points) == 64
    assert banks_of(points) == [16] * 4


def test_level2_spread_at_every_centre():
    for y in range(model.GRID):
        for x in range(model.GRID):
            points = model.level2_points(x, y)
            assert banks_of(points) == [4] * 4, (x, y)
            assert all(0 <= px < 32 and 0 <= py < 32 and pz == 2 for px, py, pz, _ in points)


def test_level3_spread_at_every_centre():
    for y in range(model.GRID):
        for x in range(model.GRID):
            points = model.level3_points(x, y)
            assert banks_of(points) == [9] * 4, (x, y)
            assert len({point[:3] for point in points}) == 36
            assert all(0 <= px < 32 and 0 <= py < 32 for px, py, _, _ in points)


def test_level_windows_at_edges():
    assert sorted({p[0] for p in model.level2_points(2, 30)}) == [0, 2, 4, 6]
    assert sorted({p[1] for p in model.level2_points(2, 30)}) == [25, 27, 29, 31]
    assert sorted({p[0] for p in model.level3_points(0, 31)}) == [0, 1, 2]
    assert sorted({p[1] for p in model.level3_points(0, 31)}) == [29, 30, 31]


def test_point_packing():
    logs = [0] * 16
    logs[0] = 0x7F
    logs[15] = 0x01
    word0, word1 = model.pack_point(logs, 0x1234)
    assert word0 == 0x34 << 56 | 0x7F
    assert word1 == 0x12 << 56 | 0x01 << 49
    logs = [(11 * channel + 5) % 128 for channel in range(16)]
    assert model.unpack_point(*model.pack_point(logs, 0xBEEF)) == (logs, 0xBEEF)


def test_table_write_lands_in_its_bank():
    table = model.ResponseTable()
    address = model.point_address(21, 12, 2)
    table.table_write(address, 0x1111, 0x2222)
    assert table.words[1][0][0x195] == 0x1111
    assert table.words[1][1][0x195] == 0x2222
    assert table.read_words(21, 12, 2) == (0x1111, 0x2222)
    assert table.read_words(21, 12, 3) == (0, 0)


# Scoring and results

def test_score_by_hand():
    counts = [channel + 1 for channel in range(16)]
    logs = [2 * channel for channel in range(16)]
    assert model.score(counts, logs, 100) == 2720 - 100
    assert model.score([0] * 16, [0] * 16, 65535) == -65535
    assert model.score([1023] * 16, [127] * 16, 0) == 16 * 1023 * 127
    assert model.to_signed(0x800000, 24) == -(1 << 23)


def test_energy():
    assert model.energy([1023] * 16) == 4092
    assert model.energy([1, 1, 1] + [0] * 13) == 0
    assert model.energy([3] * 16) == 12


def test_result_round_trip():
    result = model.Result(x=31, y=5, z=2, energy=0xABC, score=-123456, timestamp=0xFEDC)
    value = result.pack()
    assert value >> 59 == 31
    assert (value >> 54) & 31 == 5
    assert (value >> 52) & 3 == 2
    assert (value >> 40) & 0xFFF == 0xABC
    assert (value >> 16) & 0xFFFFFF == (-123456) & 0xFFFFFF
    assert model.Result.unpack(value) == result
    assert result.bytes()[0] == value >> 56


# Depth corrections

def test_corrected_score_by_hand():
    counts = [channel + 1 for channel in range(16)]
    logs = [2 * channel for channel in range(16)]
    assert model.score(counts, logs, 100, 40) == 2720 - 60
    assert model.score(counts, logs, 100, -200) == 2720 - 300
    assert model.score(counts, logs, 3000, model.correction_of_register(0xFF38)) == 2720 - 3200
    assert model.preload(65535, -32768) == -98303
    assert model.preload(0, 32767) == 32767
    assert model.score([1023] * 16, [127] * 16, 0, 32767) == 16 * 1023 * 127 + 32767


def test_correction_ranges():
    for bad in ([0, 0, 0, 32768], [0, 0, -32769, 0], [0, 0, 0]):
        try:
            model.check_corrections(bad)
        except ValueError:
            continue
        raise AssertionError("corrections %r accepted" % bad)
    assert model.check_corrections(None) == (0, 0, 0, 0)


def test_correction_registers():
    assert model.correction_of_register(0x8000) == -32768
    assert model.correction_of_register(0x7FFF) == 32767
    assert model.register_of_correction(-1) == 0xFFFF
    assert model.parse_corrections("0xFF38, 5, -7, 0x8000") == (-200, 5, -7, -32768)


def test_correction_moves_level3_depth():
    points = [((16, 16, z), 1000) for z in range(4)]
    table = tie_table(points)
    best = model.best_point(model.level3_points(16, 16), [0] * 16, table)
    assert best[:2] == (16, 16) and model.bank_of(*best[:3]) == 0
    best = model.best_point(model.level3_points(16, 16), [0] * 16, table, corrections=(0, 0, 0, 5))
    assert best == (16, 16, 3, -995)
    best = model.best_point(model.level3_points(16, 16), [0] * 16, table, corrections=(-1, -1, -1, -1))
    assert best[3] == -1001


def test_zero_corrections_equal_frozen():
    table = model.ResponseTable.load(os.path.join(CASES, "tables", "crystal"))
    for counts, timestamp in model.read_events(os.path.join(CASES, "workload", "events.hex"))[:20]:
        assert model.position_event(counts, timestamp, table, (0, 0, 0, 0)) == \
            model.position_event(counts, timestamp, table)


def test_mixed_set_example():
    """The interface specification's example: only a set changed between two reads lets B win."""
    first = (2, 2, 2)
    last = (30, 30, 2)
    steps = make_eco_cases.read_steps(model.level1_points())
    assert steps[first] == 0 and steps[last] == 15
    table = tie_table([(first, 1000), (last, 1060)])
    old = (0, 0, 0, 0)
    new = (0, 0, 100, 0)
    assert model.best_point(model.level1_points(), [0] * 16, table, corrections=old)[:3] == first
    assert model.best_point(model.level1_points(), [0] * 16, table, corrections=new)[:3] == first
    mixed = make_eco_cases.mixed_search([0] * 16, table, old, new, 8)
    whole = model.search([0] * 16, table, corrections=old)
    assert whole[1] < 8 and mixed[1] > 20


# Tie rule

def tie_table(points_and_scores):
    """Table with logs 0 and S chosen so that score = -S for an all-zero event."""
    table = model.ResponseTable()
    for z in range(model.DEPTHS):
        for y in range(model.GRID):
            for x in range(model.GRID):
                table.write_point(x, y, z, [0] * 16, 60000)
    for (x, y, z), sum_term in points_and_scores:
        table.write_point(x, y, z, [0] * 16, sum_term)
    return table


def test_tie_lower_bank_wins():
    first = (2, 2, 2)
    second = (6, 2, 2)
    assert model.bank_of(*first) == 1 and model.bank_of(*second) == 3
    table = tie_table([(first, 10), (second, 10)])
    assert model.best_point(model.level1_points(), [0] * 16, table)[:3] == first
    table = tie_table([(first, 11), (second, 10)])
    assert model.best_point(model.level1_points(), [0] * 16, table)[:3] == second


def test_tie_earlier_point_wins_within_bank():
    earlier = (2, 2, 2)
    later = (10, 2, 2)
    assert model.bank_of(*earlier) == model.bank_of(*later)
    table = tie_table([(later, 10), (earlier, 10)])
    assert model.best_point(model.level1_points(), [0] * 16, table)[:3] == earlier


def test_tie_level3_depths():
    points = [((16, 16, z), 10) for z in range(4)]
    table = tie_table(points)
    best = model.best_point(model.level3_points(16, 16), [0] * 16, table)
    assert model.bank_of(*best[:3]) == 0 and best[:2] == (16, 16)


def test_search_finds_planted_point():
    target = (17, 9, 1)
    table = model.ResponseTable()
    for z in range(model.DEPTHS):
        for y in range(model.GRID):
            for x in range(model.GRID):
                table.write_point(x, y, z, [0] * 16, 1000 + 100 * (abs(x - 17) + abs(y - 9)))
    table.write_point(*target, [0] * 16, 0)
    trace = []
    assert model.search([0] * 16, table, trace) == target + (0,)
    assert trace[0][0][0][:3] == (18, 10, 2)
    assert trace[1][0][0][:3] == (17, 9, 2)


# Events and frames

def test_frame_example():
    counts = [0x155, 0x0AA] + [0] * 14
    data = model.frame_bytes(counts, 0x1234)
    assert data[:3] == bytes([0x55, 0xA9, 0x02])
    assert data[20:] == bytes([0x34, 0x12])
    assert model.parse_frame(data) == (counts, 0x1234)


def test_event_line_round_trip():
    counts = [(37 * channel + 11) % 1024 for channel in range(16)]
    line = model.event_line(counts, 0xBEEF)
    assert len(line) == 44 and line.startswith("beef")
    assert model.parse_event_line(line) == (counts, 0xBEEF)


def samples_of(data, room=True):
    return [model.ByteSample(True, value, room) for value in data]


def idle(count):
    return [model.ByteSample(False, 0)] * count


def test_frame_rules():
    first = model.frame_bytes([1] * 16, 1)
    second = model.frame_bytes([2] * 16, 2)
    stream = idle(1) + samples_of(first) + idle(1) + samples_of(second) + idle(1)
    assert model.receive_frames(stream) == ([([1] * 16, 1), ([2] * 16, 2)], 0)

    assert model.receive_frames(idle(1) + samples_of(first[:21]) + idle(1)) == ([], 1)
    assert model.receive_frames(idle(1) + samples_of(first + first[:1]) + idle(1)) == ([], 1)
    assert model.receive_frames(idle(1) + samples_of(first + second) + idle(1)) == ([], 1)
    assert model.receive_frames(idle(1) + samples_of(first, room=False) + idle(1)) == ([], 1)


def test_frame_after_reset_and_open_frame():
    first = model.frame_bytes([3] * 16, 3)
    assert model.receive_frames(samples_of(first) + idle(1)) == ([], 0)
    assert model.receive_frames(idle(1) + samples_of(first)) == ([], 0)
    cut = idle(1) + samples_of(first[:8])
    cut += [model.ByteSample(True, value, True, reset=(index == 0)) for index, value in enumerate(first[8:])]
    assert model.receive_frames(cut + idle(1)) == ([], 0)


def test_drops_wrap():
    receiver = model.FrameReceiver()
    receiver.drops = 0xFFFF
    for sample in idle(1) + samples_of(b"\x00" * 3) + idle(1):
        receiver.push(sample)
    assert receiver.drops == 0


# Comparison and committed cases

def test_compare_catches_corrupted_result():
    path = os.path.join(CASES, "workload", "expected.hex")
    expected = model.read_hex_lines(path)
    assert model.compare_results(expected, list(expected)) == []
    corrupted = list(expected)
    value = int(corrupted[7], 16) ^ (1 << 20)
    corrupted[7] = "%016x" % value
    messages = model.compare_results(expected, corrupted)
    assert len(messages) == 1 and messages[0].startswith("result 7: score")
    assert model.compare_results(expected, expected[:-1]) != []


def test_committed_results_match_model():
    for name in ("workload", "edges", "lone", "rewrite", "idle_load", "frames"):
        folder = os.path.join(CASES, name)
        tables = "ties" if name == "edges" else "crystal"
        table = model.ResponseTable.load(os.path.join(CASES, "tables", tables))
        for writes in ("points.hex",):
            path = os.path.join(folder, writes)
            if os.path.exists(path):
                for write in model.read_table_writes(path):
                    table.table_write(*write)
        expected = model.read_hex_lines(os.path.join(folder, "expected.hex"))
        actual = [model.position_event(counts, timestamp, table).line()
                  for counts, timestamp in model.read_events(os.path.join(folder, "events.hex"))]
        assert model.compare_results(expected, actual) == [], name


def test_rewrite_case_differs():
    folder = os.path.join(CASES, "rewrite")
    table = model.ResponseTable.load(os.path.join(CASES, "tables", "crystal"))
    for write in model.read_table_writes(os.path.join(folder, "point.hex")):
        table.table_write(*write)
    expected_new = model.read_hex_lines(os.path.join(folder, "expected_new.hex"))
    actual = [model.position_event(counts, timestamp, table).line()
              for counts, timestamp in model.read_events(os.path.join(folder, "events.hex"))]
    assert model.compare_results(expected_new, actual) == []
    old = model.read_hex_lines(os.path.join(folder, "expected.hex"))
    assert all(first != second for first, second in zip(old, expected_new))


def test_frames_case():
    folder = os.path.join(CASES, "frames")
    samples = [model.parse_sample_word(int(line, 16))
               for line in model.read_hex_lines(os.path.join(folder, "stream.hex"))]
    events, drops = model.receive_frames(samples)
    assert events == model.read_events(os.path.join(folder, "events.hex"))
    assert drops == int(model.read_hex_lines(os.path.join(folder, "drops.hex"))[0], 16)


def test_cases_regenerate_identically():
    with tempfile.TemporaryDirectory() as scratch:
        make_cases.main(["--output", scratch])
        for folder, _, files in os.walk(scratch):
            relative = os.path.relpath(folder, scratch)
            for name in files:
                committed = os.path.join(CASES, relative, name)
                assert os.path.exists(committed), committed
                assert filecmp.cmp(os.path.join(folder, name), committed, shallow=False), committed


def read_sets(folder):
    sets = []
    for line in model.read_hex_lines(os.path.join(folder, "sets.hex")):
        value = int(line, 16)
        sets.append(tuple(model.correction_of_register(value >> (16 * depth)) for depth in range(model.DEPTHS)))
    return sets


def test_committed_eco_results_match_model():
    crystal = model.ResponseTable.load(os.path.join(CASES, "tables", "crystal"))
    for name in ("depths", "level3", "resets", "extremes"):
        folder = os.path.join(ECO_CASES, name)
        table = crystal.copy()
        path = os.path.join(folder, "points.hex")
        if os.path.exists(path):
            for write in model.read_table_writes(path):
                table.table_write(*write)
        events = model.read_events(os.path.join(folder, "events.hex"))
        for index, corrections in enumerate(read_sets(folder)):
            expected = model.read_hex_lines(os.path.join(folder, "expected_%d.hex" % index))
            actual = [model.position_event(counts, timestamp, table, corrections).line()
                      for counts, timestamp in events]
            assert model.compare_results(expected, actual) == [], (name, index)


def test_eco_phases_use_their_sets():
    table = model.ResponseTable.load(os.path.join(CASES, "tables", "crystal"))
    for write in model.read_table_writes(os.path.join(ECO_CASES, "sweep", "points.hex")):
        table.table_write(*write)
    folder = os.path.join(ECO_CASES, "traffic")
    sets = read_sets(folder)
    sizes = [int(line, 16) for line in model.read_hex_lines(os.path.join(folder, "phases.hex"))]
    assert len(sizes) == len(sets)
    phase_of = [phase for phase, size in enumerate(sizes) for _ in range(size)]
    events = model.read_events(os.path.join(folder, "events.hex"))
    expected = model.read_hex_lines(os.path.join(folder, "expected.hex"))
    assert len(phase_of) == len(events) == len(expected)
    for index, (counts, timestamp) in enumerate(events):
        line = model.position_event(counts, timestamp, table, sets[phase_of[index]]).line()
        assert line == expected[index], index
    for first, second in zip(sets, sets[1:]):
        assert sum(1 for a, b in zip(first, second) if a != b) == 1


def test_search_command_with_corrections():
    folder = os.path.join(ECO_CASES, "depths")
    corrections = ",".join("%d" % value for value in read_sets(folder)[0])
    with tempfile.TemporaryDirectory() as scratch:
        output = os.path.join(scratch, "results.hex")
        model.main(["search", "--tables", os.path.join(CASES, "tables", "crystal"),
                    "--events", os.path.join(folder, "events.hex"),
                    "--corrections", corrections, "--output", output])
        expected = model.read_hex_lines(os.path.join(folder, "expected_0.hex"))
        assert model.compare_results(expected, model.read_hex_lines(output)) == []


def test_eco_cases_regenerate_identically():
    with tempfile.TemporaryDirectory() as scratch:
        make_eco_cases.main(["--output", scratch])
        for folder, _, files in os.walk(scratch):
            relative = os.path.relpath(folder, scratch)
            for name in files:
                committed = os.path.join(ECO_CASES, relative, name)
                assert os.path.exists(committed), committed
                assert filecmp.cmp(os.path.join(folder, name), committed, shallow=False), committed


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failures = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failures += 1
            print("FAIL %s: %s: %s" % (name, type(error).__name__, error))
        else:
            print("pass %s" % name)
    print("%d of %d checks failed" % (failures, len(tests)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
