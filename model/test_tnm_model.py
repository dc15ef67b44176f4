import random
import subprocess
import sys
from pathlib import Path

import pytest

import make_cases
import tnm_model as tnm
from tnm_model import Beat, Row

REPOSITORY = Path(__file__).resolve().parent.parent
SEED = 0x12345678


def groups_in(rng, count, seed, number):
    found = []
    while len(found) < count:
        group = rng.getrandbits(32)
        if tnm.partition(group, seed) == number and group not in found:
            found.append(group)
    return sorted(found)


def batch_stream(n_field, seed, runs):
    beats = [tnm.config_beat(n_field, seed)]
    for run in runs:
        beats += tnm.run_beats(run)
    beats.append(tnm.config_beat(0, 0, start=False))
    return beats


def only_batch(beats):
    batches = tnm.run_stream(beats)
    assert len(batches) == 1
    return batches[0]


# CRC-32C CHECK VALUES
# Test vectors of RFC 3720 (iSCSI), appendix B.4, and the usual check string.
CHECK_VALUES = [
    (bytes(32), 0x8A9136AA),
    (b"\xff" * 32, 0x62A8AB43),
    (bytes(range(32)), 0x46DD794E),
    (bytes(range(31, -1, -1)), 0x113FDB5C),
    (b"123456789", 0xE3069283),
]


@pytest.mark.parametrize("data, expected", CHECK_VALUES, ids=["zeros", "ones", "ascending", "descending", "check"])
def test_crc32c_check_values(data, expected):
    assert tnm.crc32c_update(0xFFFFFFFF, data) ^ 0xFFFFFFFF == expected


@pytest.mark.parametrize("data, expected", CHECK_VALUES[:4], ids=["zeros", "ones", "ascending", "descending"])
def test_group_crc_is_the_same_core(data, expected):
    crc = 0xFFFFFFFF
    for offset in range(0, 32, 4):
        crc = tnm.group_crc(int.from_bytes(data[offset:offset + 4], "little"), crc)
    assert crc ^ 0xFFFFFFFF == expected


def test_partition_takes_crc_bits_after_right_rotation():
    rng = random.Random(3)
    for amount in range(32):
        seed = (rng.getrandbits(27) << 5) | amount
        for _ in range(20):
            group = rng.getrandbits(32)
            crc = tnm.group_crc(group, seed)
            expected = sum(((crc >> ((amount + bit) % 32)) & 1) << bit for bit in range(4))
            assert tnm.partition(group, seed) == expected


def test_partition_of_known_groups():
    # Group 0 under seed 0 gives a zero CRC, and a group equal to the seed does too.
    assert tnm.partition(0, 0) == 0
    assert tnm.group_crc(SEED, SEED) == 0
    assert tnm.group_crc(0x80000000, 0) == tnm.CRC32C_POLYNOMIAL


# SEEDS SPLIT COLLIDING GROUPS
def test_second_seed_splits_colliding_groups():
    groups = groups_in(random.Random(15), 300, 0, 5)
    spread = [tnm.partition(group, SEED) for group in groups]
    assert len(set(spread)) >= 12
    assert max(spread.count(number) for number in set(spread)) < 60

    # Without the rotation the seed only relabels the partition.
    plain = {tnm.group_crc(group, SEED) & 15 for group in groups}
    assert len(plain) == 1


def test_seed_with_zero_rotation_only_relabels():
    groups = groups_in(random.Random(16), 300, 0, 9)
    assert len({tnm.partition(group, SEED & ~31) for group in groups}) == 1


# ROW AND BEAT FORMATS
def test_row_pack_layout():
    row = Row(0x11223344, 0x5566778899AABBCC, 0xDDEEFF00)
    assert row.pack() == 0x11223344_5566778899AABBCC_DDEEFF00
    assert Row.unpack(row.pack()) == row
    with pytest.raises(ValueError):
        Row(1 << 32, 0, 0)


def test_beat_slots_and_keep():
    first = Row(1, 2, 3)
    second = Row(4, 5, 6)
    both = tnm.data_beat(first, second, last=True)
    assert both.data == first.pack() | (second.pack() << 128)
    assert both.keep == 3 and both.last and not both.user
    assert both.rows() == [first, second]

    assert tnm.data_beat(first).keep == 1
    upper = tnm.data_beat(None, second)
    assert upper.keep == 2
    assert upper.rows() == [second]
    assert Beat(both.data, 2).rows() == [second]


def test_beat_word_layout():
    beat = Beat(data=0xABC, keep=2, last=True, user=True)
    assert beat.word() == (1 << 259) | (1 << 258) | (2 << 256) | 0xABC
    assert Beat.from_word(beat.word()) == beat
    assert len(f"{beat.word():066x}") == tnm.BEAT_DIGITS
    with pytest.raises(ValueError):
        Beat.from_word(1 << 260)


def test_configuration_fields():
    beat = tnm.config_beat(100, 0xCAFEF00D, start=True, filler=(1 << 256) - 1)
    assert beat.data & 0x7F == 100
    assert (beat.data >> 7) & 1 == 1
    assert (beat.data >> 8) & 1 == 1
    assert (beat.data >> 32) & 0xFFFFFFFF == 0xCAFEF00D
    assert beat.n == 64 and beat.start and beat.seed == 0xCAFEF00D

    closing = tnm.config_beat(3, 0, start=False, filler=(1 << 256) - 1)
    assert not closing.start and closing.n == 3 and closing.seed == 0


# N CLAMPING
@pytest.mark.parametrize("n_field, n, kept", [
    (0, 0, 70), (1, 1, 1), (64, 64, 64), (65, 64, 64), (100, 64, 64), (127, 64, 64),
    (0x80 | 5, 5, 5), (0x80, 0, 70), (0xFF, 64, 64),
])
def test_n_is_clamped(n_field, n, kept):
    keys = sorted(random.Random(n_field).sample(range(1000), 70), reverse=True)
    run = [Row(0x42, key, index) for index, key in enumerate(keys)]
    beats = [tnm.config_beat(n_field, 0, filler=n_field)] + tnm.run_beats(run)
    batch = only_batch(beats + [tnm.config_beat(0, 0, start=False)])
    assert batch.n == n
    assert batch.rows == run[:kept]
    assert not batch.overflow


# N 0 KEEPS EVERY ROW
@pytest.mark.parametrize("size", [65, 128, 200, 256])
def test_n_zero_keeps_a_whole_group(size):
    group = groups_in(random.Random(size), 1, SEED, 7)[0]
    rng = random.Random(size + 1)
    runs = [[] for _ in range(16)]
    for reference in range(size):
        runs[rng.randrange(16)].append(Row(group, rng.randrange(20), reference))
    runs = [sorted(run, key=tnm.sort_key) for run in runs]
    batch = only_batch(batch_stream(0, SEED, runs))

    # Key order, and on a tie the earlier run first, then stream order within the run.
    order = sorted(((row, number, place) for number, run in enumerate(runs) for place, row in enumerate(run)),
                   key=lambda item: (tnm.MASK64 - item[0].key, item[1], item[2]))
    assert batch.n == 0 and not batch.overflow
    assert batch.partition_rows[7] == size
    assert batch.rows == [row for row, _, _ in order]


def test_n_zero_after_drops():
    rng = random.Random(40)
    full, sparse = groups_in(rng, 2, SEED, 3)
    runs = [[Row(full, 1000 - index, index) for index in range(128)],
            [Row(full, 500 - index, 200 + index) for index in range(129)]]
    for number in range(17):
        runs.append([Row(sparse, 50, 1000 + 2 * number), Row(sparse, 40, 1001 + 2 * number)])
    batch = only_batch(batch_stream(0, SEED, runs))

    assert batch.overflow
    assert batch.dropped_full == 1 + 2 * 17
    assert len(batch.rows) == 256
    assert batch.rows == (runs[0] + runs[1])[:256]


def test_n_zero_one_zero_back_to_back():
    group = 0x5A5A5A5A
    run = [Row(group, 300 - index // 2, index) for index in range(150)]
    beats = []
    for n_field in (0, 1, 0x80):
        beats += [tnm.config_beat(n_field, SEED)] + tnm.run_beats(run)
    beats.append(tnm.config_beat(0, 0, start=False))
    batches = tnm.run_stream(beats)
    assert [batch.n for batch in batches] == [0, 1, 0]
    assert [len(batch.rows) for batch in batches] == [150, 1, 150]
    assert batches[2].rows == run


def test_n_zero_empty_batch():
    beats = [tnm.config_beat(0, 0), Beat(0, 0, True, False), tnm.config_beat(0, 0, start=False)]
    batch = only_batch(beats)
    assert batch.n == 0 and batch.rows == [] and not batch.overflow
    assert tnm.result_beats(batch) == [Beat(0, 0, True, False)]


# PARTITION LIMITS
@pytest.mark.parametrize("extra, overflow", [(0, False), (1, True)])
def test_partition_row_limit(extra, overflow):
    rng = random.Random(256)
    crowded = groups_in(rng, 8, SEED, 3)
    elsewhere = groups_in(rng, 4, SEED, 11)
    rows = [Row(crowded[index // 32], 1000 - index % 32, index) for index in range(256)]
    rows += [Row(crowded[-1], 0, 256)] * extra
    tail = [Row(group, 7, 1000 + index) for index, group in enumerate(elsewhere)]
    batch = only_batch(batch_stream(64, SEED, [rows[:128], rows[128:], tail]))

    assert batch.overflow == overflow
    assert batch.partition_rows[3] == 256
    assert batch.partition_rows[11] == 4
    assert batch.dropped_full == extra
    assert len(batch.rows) == 260
    assert all(row.reference != 256 for row in batch.rows)


@pytest.mark.parametrize("runs, overflow", [(16, False), (17, True), (18, True)])
def test_partition_run_limit(runs, overflow):
    rng = random.Random(17)
    crowded = groups_in(rng, runs, SEED, 6)
    other = groups_in(rng, 1, SEED, 2)[0]
    stream = []
    for index, group in enumerate(crowded):
        stream.append([Row(group, 9, 10 * index), Row(group, 8, 10 * index + 1)])
        if index % 4 == 0:
            stream.append([Row(other, 99 - index, 500 + index)])
            stream.append([])
    batch = only_batch(batch_stream(64, SEED, stream))

    assert batch.overflow == overflow
    assert batch.partition_runs[6] == 16
    assert batch.partition_rows[6] == 32
    assert batch.dropped_runs == 2 * (runs - 16)
    assert batch.partition_runs[2] == (runs + 3) // 4
    kept = {row.group for row in batch.rows}
    assert set(crowded[:16]) <= kept
    assert not set(crowded[16:]) & kept


# ORPHAN ROWS
def test_orphan_rows_set_overflow_of_next_batch():
    row = Row(1, 1, 1)
    beats = [tnm.data_beat(None, row, last=True)]
    beats += batch_stream(4, 0, [[Row(2, 2, 2)]])
    beats += [tnm.data_beat(row, row), tnm.config_beat(0, 0, start=False), Beat(0, 0, True, False)]
    beats += batch_stream(4, 0, [[Row(3, 3, 3)]])
    beats += batch_stream(4, 0, [[Row(4, 4, 4)]])
    batches = tnm.run_stream(beats)

    assert [batch.overflow for batch in batches] == [True, True, False]
    assert [batch.orphan for batch in batches] == [True, True, False]
    assert [batch.rows for batch in batches] == [[Row(2, 2, 2)], [Row(3, 3, 3)], [Row(4, 4, 4)]]


def test_empty_orphan_beat_is_not_an_orphan_row():
    beats = [Beat(0, 0, True, False), Beat((1 << 256) - 1, 0, False, False)]
    beats += batch_stream(4, 0, [[Row(2, 2, 2)]])
    assert not only_batch(beats).overflow


# CONFIGURATION INSIDE A RUN
def test_configuration_inside_run():
    first = Row(0x10, 50, 0)
    second = Row(0x10, 40, 1)
    third = Row(0x10, 60, 2)
    stray = Row(0x10, 99, 3)
    beats = [
        tnm.config_beat(8, 0),
        tnm.data_beat(first, second),
        tnm.config_beat(8, SEED, last=False, keep=3, filler=stray.pack() | (stray.pack() << 128)),
        tnm.data_beat(third, last=True),
        tnm.config_beat(8, 0, start=False),
    ]
    before, after = tnm.run_stream(beats)
    assert before.rows == [first, second]
    assert after.rows == [third]
    assert after.seed == SEED
    assert after.partition_rows[tnm.partition(0x10, SEED)] == 1
    assert after.received == 1


# TRUNCATION AND TIES
def test_truncation_keeps_key_order_and_earlier_run_on_ties():
    group = 0x77
    runs = [
        [Row(group, 9, 0xA), Row(group, 5, 0xB), Row(group, 5, 0xC)],
        [Row(group, 9, 0xD), Row(group, 5, 0xE)],
        [Row(group, 7, 0xF)],
    ]
    order = [0xA, 0xD, 0xF, 0xB, 0xC, 0xE]
    for n in range(1, 8):
        batch = only_batch(batch_stream(n, 0, runs))
        assert [row.reference for row in batch.rows] == order[:n]
    assert [row.reference for row in only_batch(batch_stream(0, 0, runs)).rows] == order


def test_keys_compare_unsigned_and_groups_ascend():
    high = 1 << 63
    runs = [
        [Row(0x5, 1, 0), Row(0x9, high, 1), Row(0x9, high - 1, 2)],
        [Row(0x5, 0xFFFFFFFFFFFFFFFF, 3), Row(0x9, high + 1, 4)],
    ]
    batch = only_batch(batch_stream(2, 0, runs))
    assert [row.reference for row in batch.rows] == [3, 0, 4, 1]


def test_unsorted_run_is_refused():
    with pytest.raises(tnm.UnsortedRunError):
        only_batch(batch_stream(4, 0, [[Row(1, 1, 0), Row(1, 2, 1)]]))
    low, high = groups_in(random.Random(20), 2, 0, 4)
    with pytest.raises(tnm.UnsortedRunError):
        only_batch(batch_stream(4, 0, [[Row(high, 1, 0), Row(low, 1, 1)]]))

    # Only a partition's own share of a run has to be in order.
    other = groups_in(random.Random(21), 1, 0, 5)[0]
    first, second = sorted([high, other], reverse=True)
    assert len(only_batch(batch_stream(4, 0, [[Row(first, 1, 0), Row(second, 1, 1)]])).rows) == 2


# BACK-TO-BACK BATCHES
def test_back_to_back_batches_use_own_n_and_seed():
    group = 0xDEADBEEF
    assert tnm.partition(group, 0) != tnm.partition(group, SEED)
    run = [Row(group, 100 - index, index) for index in range(10)]
    beats = [tnm.config_beat(2, 0)] + tnm.run_beats(run)
    beats += [tnm.config_beat(5, SEED)] + tnm.run_beats(run)
    beats += [tnm.config_beat(100, 0)] + tnm.run_beats(run)
    beats += [tnm.config_beat(1, 0, start=False)]
    batches = tnm.run_stream(beats)

    assert [batch.n for batch in batches] == [2, 5, 64]
    assert [batch.seed for batch in batches] == [0, SEED, 0]
    assert [len(batch.rows) for batch in batches] == [2, 5, 10]
    assert batches[0].partition_rows[tnm.partition(group, 0)] == 10
    assert batches[1].partition_rows[tnm.partition(group, SEED)] == 10
    assert batches[2].partition_rows[tnm.partition(group, 0)] == 10


def test_same_rows_overflow_under_one_seed_only():
    groups = groups_in(random.Random(19), 40, 0, 12)
    run = [Row(group, 8 - index, reference) for reference, (group, index) in
           enumerate((group, index) for group in groups for index in range(8))]
    crowded = only_batch(batch_stream(8, 0, [run]))
    split = only_batch(batch_stream(8, SEED, [run]))
    assert crowded.overflow and crowded.dropped_full == 320 - 256
    assert not split.overflow and len(split.rows) == 320


# EMPTY BATCH AND RESULT BEATS
def test_empty_batch_gives_one_last_beat():
    beats = [tnm.config_beat(8, 0), Beat(0, 0, True, False), tnm.config_beat(8, 0, start=False)]
    batch = only_batch(beats)
    assert batch.rows == [] and not batch.overflow
    assert tnm.result_beats(batch) == [Beat(0, 0, True, False)]

    orphaned = only_batch([tnm.data_beat(Row(1, 1, 1))] + beats)
    assert tnm.result_beats(orphaned) == [Beat(0, 0, True, True)]


def test_result_beats_pack_two_rows():
    rows = [Row(index, 0, index) for index in range(3)]
    batch = tnm.Batch(n=8, seed=0, overflow=True, rows=rows)
    beats = tnm.result_beats(batch)
    assert [(beat.keep, beat.last, beat.user) for beat in beats] == [(3, False, False), (1, True, True)]
    assert [row for beat in beats for row in beat.rows()] == rows


def test_split_groups_ignores_order_across_groups():
    expected = [Row(1, 3, 0), Row(1, 2, 1), Row(2, 5, 2), Row(2, 5, 3)]
    interleaved = [expected[2], expected[0], expected[3], expected[1]]
    assert tnm.split_groups(interleaved) == tnm.split_groups(expected)
    assert tnm.compare_groups(expected, interleaved) == []

    swapped = [expected[0], expected[1], expected[3], expected[2]]
    assert tnm.split_groups(swapped) != tnm.split_groups(expected)
    assert len(tnm.compare_groups(expected, swapped)) == 1


# FILES AND COMMAND LINE
def test_files_round_trip(tmp_path):
    beats = batch_stream(3, SEED, [[Row(1, 5, 0), Row(1, 4, 1), Row(1, 3, 2), Row(1, 2, 3)]])
    batches = tnm.run_stream(beats)
    tnm.write_beats(tmp_path / "a.beats.hex", beats)
    tnm.write_rows(tmp_path / "a.rows.hex", batches)
    tnm.write_batches(tmp_path / "a.batches.hex", batches)

    lines = (tmp_path / "a.beats.hex").read_text().split()
    assert all(len(line) == 66 for line in lines)
    assert lines[0][:2] == "0c"
    assert tnm.read_beats(tmp_path / "a.beats.hex") == beats
    assert tnm.read_rows(tmp_path / "a.rows.hex") == batches[0].rows
    assert tnm.read_batches(tmp_path / "a.batches.hex") == [(False, 3)]
    assert (tmp_path / "a.batches.hex").read_text() == "00000003\n"


def test_command_line_summary(tmp_path):
    groups = groups_in(random.Random(22), 5, SEED, 0)
    run = [Row(group, 100 - index, 0) for group in groups for index in range(52)]
    beats = [tnm.data_beat(Row(1, 1, 1))] + batch_stream(2, SEED, [run]) + [tnm.config_beat(4, 0)]
    tnm.write_beats(tmp_path / "b.beats.hex", beats)
    result = subprocess.run(
        [sys.executable, str(REPOSITORY / "model" / "tnm_model.py"), str(tmp_path / "b.beats.hex"),
         "--rows", str(tmp_path / "b.rows.hex")],
        capture_output=True, text=True, check=True)
    lines = result.stdout.splitlines()
    assert lines[0] == f"beats {len(beats)}, batches 1"
    assert lines[2].split() == ["0", "2", "0x12345678", "260", "256", "4", "10", "5", "1"]
    assert "still open" in lines[3]
    assert len(tnm.read_rows(tmp_path / "b.rows.hex")) == 10


# CASE FILES
def test_balanced_case_fills_every_partition_exactly():
    beats = make_cases.balanced()
    batch = only_batch(beats)
    assert batch.partition_rows == [256] * 16
    assert batch.partition_runs == [16] * 16
    assert batch.received == 4096 and not batch.overflow
    assert all(len(rows) == 8 for rows in tnm.split_groups(batch.rows).values())


def test_random_case_overflows():
    batch = only_batch(make_cases.random_overflow())
    assert batch.received == 4096
    assert batch.overflow and batch.dropped_full > 0


def test_mixed_case_covers_its_features():
    beats, notes = make_cases.mixed()
    configs = [beat for beat in beats if beat.user]
    assert {0, 1, 64, 100} <= {beat.n_field for beat in configs if beat.start}
    assert any(not beat.last for beat in configs)
    assert {1, 2} <= {beat.keep for beat in beats if not beat.user}
    batches = tnm.run_stream(beats)
    assert len(batches) == len(notes)
    assert any(batch.received == 0 for batch in batches)
    assert any(batch.orphan for batch in batches)
    assert any(batch.orphan and batch.overflow and not batch.dropped_full for batch in batches)
    twins = [batch for batch in batches if batch.received == 320]
    assert [batch.overflow for batch in twins] == [True, False]
    assert twins[0].dropped_full == 64 and twins[0].seed != twins[1].seed


def test_limits_case_hits_each_limit_once():
    beats, notes = make_cases.limits()
    batches = tnm.run_stream(beats)
    assert [batch.overflow for batch in batches] == [False, True, False, True]
    assert [batch.partition_rows[3] for batch in batches[:2]] == [256, 256]
    assert [batch.dropped_full for batch in batches] == [0, 1, 0, 0]
    assert [batch.partition_runs[6] for batch in batches[2:]] == [16, 16]
    assert [batch.dropped_runs for batch in batches] == [0, 0, 0, 3]
    assert max(max(batch.partition_runs) for batch in batches) == 16


def test_case_files_are_current(tmp_path):
    make_cases.write_all(tmp_path)
    cases = REPOSITORY / "tests" / "cases"
    written = sorted(path.name for path in tmp_path.iterdir())
    assert written == sorted(path.name for path in cases.iterdir())
    for name in written:
        assert (tmp_path / name).read_bytes() == (cases / name).read_bytes(), name
