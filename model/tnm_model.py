#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field

# SIZES
PARTITIONS = 16
BANK_ROWS = 256
RUNS = 16
MAX_N = 64
ROW_BITS = 128
BEAT_BITS = 256
BEAT_DIGITS = 66
ROW_DIGITS = 32
BATCH_DIGITS = 8

CRC32C_POLYNOMIAL = 0x82F63B78  # Castagnoli, reflected
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
ROW_MASK = (1 << ROW_BITS) - 1
BEAT_MASK = (1 << BEAT_BITS) - 1


# CRC AND PARTITION
def crc32c_update(crc, data):
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ CRC32C_POLYNOMIAL
            else:
                crc >>= 1
    return crc


def crc32c(data):
    return crc32c_update(MASK32, data) ^ MASK32


def group_crc(group, seed):
    return crc32c_update(seed & MASK32, (group & MASK32).to_bytes(4, "little"))


def rotate_right(value, amount):
    amount &= 31
    return ((value >> amount) | (value << (32 - amount))) & MASK32


def partition(group, seed):
    return rotate_right(group_crc(group, seed), seed & 31) & (PARTITIONS - 1)


def clamp_n(field_value):
    """0 stays 0, which means no truncation."""
    return min(field_value & 0x7F, MAX_N)


# ROWS AND BEATS
@dataclass(frozen=True)
class Row:
    group: int
    key: int
    reference: int

    def __post_init__(self):
        if not (0 <= self.group <= MASK32 and 0 <= self.key <= MASK64 and 0 <= self.reference <= MASK32):
            raise ValueError(f"row field out of range: {self}")

    def pack(self):
        return (self.group << 96) | (self.key << 32) | self.reference

    @classmethod
    def unpack(cls, word):
        return cls((word >> 96) & MASK32, (word >> 32) & MASK64, word & MASK32)

    def __str__(self):
        return f"{self.group:08x} {self.key:016x} {self.reference:08x}"


@dataclass(frozen=True)
class Beat:
    data: int = 0
    keep: int = 0
    last: bool = False
    user: bool = False

    def __post_init__(self):
        if not (0 <= self.data <= BEAT_MASK and 0 <= self.keep <= 3):
            raise ValueError("beat field out of range")

    def slot(self, index):
        return Row.unpack((self.data >> (ROW_BITS * index)) & ROW_MASK)

    def rows(self):
        return [self.slot(index) for index in (0, 1) if (self.keep >> index) & 1]

    # configuration fields
    @property
    def n_field(self):
        return self.data & 0x7F

    @property
    def n(self):
        return clamp_n(self.n_field)

    @property
    def start(self):
        return bool((self.data >> 8) & 1)

    @property
    def seed(self):
        return (self.data >> 32) & MASK32

    def word(self):
        return (int(self.user) << 259) | (int(self.last) << 258) | (self.keep << 256) | self.data

    @classmethod
    def from_word(cls, word):
        if word >> 260:
            raise ValueError(f"beat word has bits above 259 set: {word:x}")
        return cls(word & BEAT_MASK, (word >> 256) & 3, bool((word >> 258) & 1), bool((word >> 259) & 1))


def data_beat(row0=None, row1=None, last=False):
    data = 0
    keep = 0
    if row0 is not None:
        data |= row0.pack()
        keep |= 1
    if row1 is not None:
        data |= row1.pack() << ROW_BITS
        keep |= 2
    return Beat(data, keep, last, False)


def config_beat(n_field, seed, start=True, last=True, keep=0, filler=0):
    """Filler bits land only in bits that the block ignores."""
    ignored = BEAT_MASK & ~((MASK32 << 32) | (1 << 8) | 0x7F)
    data = (filler & ignored) | ((seed & MASK32) << 32) | (int(start) << 8) | (n_field & 0x7F)
    return Beat(data, keep, last, True)


def run_beats(rows):
    """Pack one run two rows a beat with tlast on its final beat. No rows give a lone tlast beat."""
    beats = []
    for index in range(0, len(rows), 2):
        pair = rows[index:index + 2]
        beats.append(data_beat(pair[0], pair[1] if len(pair) > 1 else None))
    if not beats:
        return [Beat(0, 0, True, False)]
    beats[-1] = Beat(beats[-1].data, beats[-1].keep, True, False)
    return beats


# STREAM MODEL
class UnsortedRunError(ValueError):
    pass


@dataclass
class Batch:
    n: int
    seed: int
    overflow: bool = False
    orphan: bool = False
    received: int = 0
    dropped_full: int = 0
    dropped_runs: int = 0
    rows: list = field(default_factory=list)
    partition_rows: list = field(default_factory=list)
    partition_runs: list = field(default_factory=list)

    @property
    def stored(self):
        return sum(self.partition_rows)

    def word(self):
        return (int(self.overflow) << 31) | len(self.rows)


class _Partition:
    def __init__(self):
        self.runs = []
        self.count = 0
        self.input_run = None


def sort_key(row):
    return (row.group, MASK64 - row.key)


class TnmModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.open = None
        self.partitions = []
        self.orphan = False
        self.input_run = 0

    def accept(self, beat):
        """Take one ingest beat and return the batch it closes, or None."""
        if beat.user:
            return self._configure(beat)

        if self.open is None:
            if beat.keep:
                self.orphan = True
        else:
            for row in beat.rows():
                self._write(row)

        if beat.last:
            self.input_run += 1
        return None

    def _configure(self, beat):
        closed = None
        if self.open is not None:
            closed = self._close()
        self.input_run += 1

        if beat.start:
            self.open = Batch(n=beat.n, seed=beat.seed, overflow=self.orphan, orphan=self.orphan)
            self.partitions = [_Partition() for _ in range(PARTITIONS)]
            self.orphan = False
        return closed

    def _write(self, row):
        batch = self.open
        batch.received += 1
        target = self.partitions[partition(row.group, batch.seed)]
        new_run = target.input_run != self.input_run

        if target.count == BANK_ROWS:
            batch.dropped_full += 1
            batch.overflow = True
            return
        if new_run and len(target.runs) == RUNS:
            batch.dropped_runs += 1
            batch.overflow = True
            return

        if new_run:
            target.runs.append([])
            target.input_run = self.input_run
        target.runs[-1].append(row)
        target.count += 1

    def _close(self):
        batch = self.open
        self.open = None
        survivors = []
        for number, target in enumerate(self.partitions):
            # The merge order is defined for sorted runs only, so refuse any other.
            for run_index, run in enumerate(target.runs):
                for earlier, later in zip(run, run[1:]):
                    if sort_key(later) < sort_key(earlier):
                        raise UnsortedRunError(
                            f"partition {number} run {run_index}: row {later} follows {earlier}")

            # Stable sort of the runs in run order gives the merge order, ties to the earlier run.
            merged = sorted((row for run in target.runs for row in run), key=sort_key)
            kept = {}
            for row in merged:
                kept[row.group] = kept.get(row.group, 0) + 1
                if batch.n == 0 or kept[row.group] <= batch.n:
                    survivors.append(row)

        batch.rows = sorted(survivors, key=lambda row: row.group)
        batch.partition_rows = [target.count for target in self.partitions]
        batch.partition_runs = [len(target.runs) for target in self.partitions]
        return batch


def run_stream(beats, model=None):
    if model is None:
        model = TnmModel()
    batches = []
    for beat in beats:
        closed = model.accept(beat)
        if closed is not None:
            batches.append(closed)
    return batches


# RESULT SIDE
def result_beats(batch):
    """One legal packing of the survivors. The block may interleave groups differently."""
    beats = []
    for index in range(0, len(batch.rows), 2):
        pair = batch.rows[index:index + 2]
        beats.append(data_beat(pair[0], pair[1] if len(pair) > 1 else None))
    if beats:
        final = beats.pop()
        beats.append(Beat(final.data, final.keep, True, batch.overflow))
    else:
        beats.append(Beat(0, 0, True, batch.overflow))
    return beats


def split_groups(rows):
    groups = {}
    for row in rows:
        groups.setdefault(row.group, []).append(row)
    return groups


def compare_groups(expected, received):
    """List the groups whose rows differ. Order across groups is free, order within a group is not."""
    want = split_groups(expected)
    got = split_groups(received)
    problems = []
    for group in sorted(set(want) | set(got)):
        if want.get(group, []) != got.get(group, []):
            problems.append(f"group {group:08x}: expected {len(want.get(group, []))} rows, "
                            f"received {len(got.get(group, []))}, or a different order")
    return problems


# CASE FILES
def _read_words(path, digits):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if len(text) != digits:
                raise ValueError(f"{path}:{number}: expected {digits} hex digits, found {len(text)}")
            words.append(int(text, 16))
    return words


def _write_words(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def read_beats(path):
    return [Beat.from_word(word) for word in _read_words(path, BEAT_DIGITS)]


def write_beats(path, beats):
    _write_words(path, [beat.word() for beat in beats], BEAT_DIGITS)


def read_rows(path):
    return [Row.unpack(word) for word in _read_words(path, ROW_DIGITS)]


def write_rows(path, batches):
    _write_words(path, [row.pack() for batch in batches for row in batch.rows], ROW_DIGITS)


def read_batches(path):
    return [(bool(word >> 31), word & 0x1FFF) for word in _read_words(path, BATCH_DIGITS)]


def write_batches(path, batches):
    _write_words(path, [batch.word() for batch in batches], BATCH_DIGITS)


# COMMAND LINE
def main(argv=None):
    parser = argparse.ArgumentParser(description="Run an ingest beats file through the reference model.")
    parser.add_argument("beats", help="beats file, one 66-digit hex word a line")
    parser.add_argument("--rows", help="write the expected rows file here")
    parser.add_argument("--batches", help="write the expected batches file here")
    parser.add_argument("--partitions", action="store_true", help="print rows and runs per partition")
    parser.add_argument("--survivors", action="store_true", help="print every surviving row")
    arguments = parser.parse_args(argv)

    beats = read_beats(arguments.beats)
    model = TnmModel()
    try:
        batches = run_stream(beats, model)
    except UnsortedRunError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    print(f"beats {len(beats)}, batches {len(batches)}")
    print(f"{'batch':>5} {'N':>3} {'seed':>10} {'received':>8} {'stored':>6} {'dropped':>7} "
          f"{'survivors':>9} {'groups':>6} {'overflow':>8}")
    for index, batch in enumerate(batches):
        dropped = batch.dropped_full + batch.dropped_runs
        print(f"{index:>5} {batch.n:>3} {batch.seed:#010x} {batch.received:>8} {batch.stored:>6} "
              f"{dropped:>7} {len(batch.rows):>9} {len(split_groups(batch.rows)):>6} {int(batch.overflow):>8}")
        if arguments.partitions:
            print("      rows " + " ".join(f"{count:>3}" for count in batch.partition_rows))
            print("      runs " + " ".join(f"{count:>3}" for count in batch.partition_runs))
        if arguments.survivors:
            for row in batch.rows:
                print(f"      {row}")
    if model.open is not None:
        print(f"a batch is still open at the end of the stream ({model.open.received} rows received)")

    if arguments.rows:
        write_rows(arguments.rows, batches)
    if arguments.batches:
        write_batches(arguments.batches, batches)
    return 0


if __name__ == "__main__":
    sys.exit(main())
