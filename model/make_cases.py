#!/usr/bin/env python3
import argparse
import random
from pathlib import Path

import tnm_model as tnm
from tnm_model import Beat, Row

REPOSITORY = Path(__file__).resolve().parent.parent
SPLIT_SEED = 0x12345678


# STIMULUS HELPERS
class Stream:
    def __init__(self):
        self.beats = []
        self.notes = []
        self.reference = 0

    def config(self, n_field, seed, start=True, note=None, **options):
        self.beats.append(tnm.config_beat(n_field, seed, start=start, **options))
        if start:
            self.notes.append(note or "")

    def close(self):
        self.beats.append(tnm.config_beat(0, 0, start=False))

    def rows(self, pairs):
        ordered = sorted(pairs, key=lambda pair: (pair[0], -pair[1]))
        rows = []
        for group, key in ordered:
            rows.append(Row(group, key, self.reference))
            self.reference += 1
        return rows

    def run(self, pairs, keeps=(), last=True):
        rows = self.rows(pairs)
        self.send(rows, keeps, last)
        return rows

    def send(self, rows, keeps=(), last=True):
        waiting = list(rows)
        beats = []
        for keep in keeps:
            row0 = waiting.pop(0) if keep & 1 else None
            row1 = waiting.pop(0) if keep & 2 else None
            beats.append(tnm.data_beat(row0, row1))
        while waiting:
            row0 = waiting.pop(0)
            row1 = waiting.pop(0) if waiting else None
            beats.append(tnm.data_beat(row0, row1))

        if last and beats:
            beats[-1] = Beat(beats[-1].data, beats[-1].keep, True, False)
        elif last:
            beats.append(Beat(0, 0, True, False))
        self.beats += beats

    def empty_run(self):
        self.beats.append(Beat(0, 0, True, False))


def groups_in(rng, count, seed, number, taken=()):
    found = set()
    while len(found) < count:
        group = rng.getrandbits(32)
        if tnm.partition(group, seed) == number and group not in taken:
            found.add(group)
    return sorted(found)


def draw_key(rng, style):
    if style == "narrow":
        return rng.randrange(6)
    return rng.getrandbits(64)


def group_rows(rng, group, count, style):
    return [(group, draw_key(rng, style)) for _ in range(count)]


# CASES
def balanced():
    rng = random.Random(0xBA1A)
    seed = 0x2F6B91C7
    pool = [groups_in(rng, 4, seed, number) for number in range(tnm.PARTITIONS)]
    styles = {group: rng.choice(("wide", "narrow")) for groups in pool for group in groups}

    stream = Stream()
    stream.config(8, seed, note="256 rows and 16 runs in every partition")
    for _ in range(16):
        pairs = []
        for groups in pool:
            for group in rng.sample(groups, 2):
                pairs += group_rows(rng, group, 8, styles[group])
        stream.run(pairs)
    stream.close()
    return stream.beats


def random_overflow():
    rng = random.Random(0x0F10)
    seed = 0x6C3E0A55
    pool = sorted({rng.getrandbits(32) for _ in range(320)})
    styles = {group: rng.choice(("wide", "narrow")) for group in pool}

    stream = Stream()
    stream.config(12, seed, note="random groups, overflows")
    for _ in range(16):
        pairs = []
        for group in rng.sample(pool, 32):
            pairs += group_rows(rng, group, 8, styles[group])
        stream.run(pairs)
    stream.close()
    return stream.beats


def mixed():
    rng = random.Random(0x313D)
    stream = Stream()

    # beat without rows before the first batch
    stream.empty_run()

    # N 1, one-row beats, empty runs, extreme groups and keys
    stream.config(1, 0xA5A5A5A5, note="N 1, one-row beats, empty runs, ties")
    small = sorted({rng.getrandbits(32) for _ in range(6)} | {0, 0xFFFFFFFF})
    extremes = [0, 1, (1 << 63) - 1, 1 << 63, (1 << 64) - 1]
    stream.run([(group, rng.choice(extremes)) for group in small for _ in range(2)], keeps=(1, 2, 3, 2, 1))
    stream.empty_run()
    stream.empty_run()
    stream.run([(group, rng.choice(extremes)) for group in small[::2] for _ in range(3)], keeps=(2, 1, 2))
    stream.run([(group, 1 << 63) for group in small[1::2]], keeps=(1,))

    # N 64, opened by the closing beat
    stream.config(64, SPLIT_SEED, note="N 64, groups of 63 to 70 rows")
    large = sorted({rng.getrandbits(32) for _ in range(4)})
    for _ in range(2):
        pairs = group_rows(rng, large[0], 35, "wide") + group_rows(rng, large[1], 32, "narrow")
        stream.run(pairs)
    stream.run(group_rows(rng, large[2], 65, "wide") + group_rows(rng, large[3], 63, "narrow"))

    # N 100, last run left open
    stream.config(100, 0x0000001F, note="N 100 read as 64, ends inside a run")
    wide = sorted({rng.getrandbits(32) for _ in range(3)})
    stream.run(group_rows(rng, wide[0], 40, "narrow") + group_rows(rng, wide[1], 10, "wide"))
    stream.run(group_rows(rng, wide[0], 40, "wide") + group_rows(rng, wide[2], 5, "wide"), last=False)

    # Close inside the run with a beat that has tlast low, both keep bits set and random fill.
    stream.config(0, 0x9E3779B9, last=False, keep=3, filler=rng.getrandbits(256),
                  note="N 0 keeps every row, starts inside a run")
    stream.run(group_rows(rng, wide[0], 4, "narrow") + group_rows(rng, wide[2], 3, "wide"))
    stream.run(group_rows(rng, wide[0], 2, "narrow") + group_rows(rng, large[1], 2, "narrow"))

    # empty batch
    stream.config(5, 0x00C0FFEE, note="empty batch")
    stream.empty_run()
    stream.close()

    # orphan rows, with a closing beat between them that finds no batch open
    stream.run([(small[0], 5), (small[1], 6), (small[2], 7)], keeps=(3, 2))
    stream.close()
    stream.run([(small[3], 8)], keeps=(1,), last=False)

    stream.config(3, 0x0BADCAFE, note="N 3 after orphan rows")
    stream.run(group_rows(rng, small[4], 5, "narrow") + group_rows(rng, small[5], 2, "wide"))

    # The same 320 rows share partition 12 under seed 0 and spread under the second seed.
    crowded = groups_in(rng, 40, 0, 12)
    stream.config(6, 0, note="40 groups in one partition")
    first = stream.run([pair for group in crowded for pair in group_rows(rng, group, 4, "narrow")])
    second = stream.run([pair for group in crowded for pair in group_rows(rng, group, 4, "wide")])
    stream.config(6, SPLIT_SEED, note="the same rows under a second seed")
    stream.send(first)
    stream.send(second)

    stream.config(2, 0x00000020, note="one group, also in the batch before")
    stream.run(group_rows(rng, crowded[0], 5, "narrow"))
    stream.close()
    return stream.beats, stream.notes


def limits():
    rng = random.Random(0x1117)
    stream = Stream()

    # 256 and 257 rows in partition 3
    seed = 0x12345678
    crowded = groups_in(rng, 9, seed, 3)
    others = [group for group in sorted({rng.getrandbits(32) for _ in range(40)})
              if tnm.partition(group, seed) != 3]
    for extra in (0, 1):
        stream.config(64, seed, note=f"{256 + extra} rows in partition 3")
        for index in range(4):
            pairs = [pair for group in crowded[2 * index:2 * index + 2] for pair in group_rows(rng, group, 32, "wide")]
            pairs += [pair for group in rng.sample(others, 8) for pair in group_rows(rng, group, 4, "narrow")]
            if extra and index == 3:
                pairs += group_rows(rng, crowded[8], 1, "wide")
            stream.run(pairs)

    # 16 and 17 runs in partition 6
    for seed, runs in ((0xFFFFFFFF, 16), (0x00000000, 17)):
        stream.config(64, seed, note=f"{runs} runs in partition 6")
        crowded = groups_in(rng, runs, seed, 6)
        others = [group for number in range(tnm.PARTITIONS) if number != 6 for group in groups_in(rng, 2, seed, number)]
        for index, group in enumerate(crowded):
            pairs = group_rows(rng, group, 3, "wide")
            pairs += [pair for other in rng.sample(others, 3) for pair in group_rows(rng, other, 2, "wide")]
            stream.run(pairs)
            if index % 8 == 3:
                stream.run(group_rows(rng, rng.choice(others), 2, "narrow"))
                stream.empty_run()
    stream.close()
    return stream.beats, stream.notes


# FILES
def write_case(out, name, beats):
    batches = tnm.run_stream(beats)
    tnm.write_beats(out / f"{name}.beats.hex", beats)
    tnm.write_rows(out / f"{name}.rows.hex", batches)
    tnm.write_batches(out / f"{name}.batches.hex", batches)
    return batches


def batch_table(batches, notes):
    lines = [
        "===== ===== ============ ======== ========= ======== ==========================================",
        "Batch N     Seed         Received Survivors Overflow Contents",
        "===== ===== ============ ======== ========= ======== ==========================================",
    ]
    for index, (batch, note) in enumerate(zip(batches, notes)):
        lines.append(f"{index:<5} {batch.n:<5} ``{batch.seed:08x}`` {batch.received:<8} {len(batch.rows):<9} "
                     f"{int(batch.overflow):<8} {note}")
    lines.append(lines[0])
    return "\n".join(lines)


README = """\
Test cases
==========

The files here are generated by ``model/make_cases.py`` from the reference model
``model/tnm_model.py`` and must not be edited by hand. Regenerate them from the top of
the repository with::

    python3 model/make_cases.py

The generator uses fixed random seeds, so the files change only when the generator or the
model changes. A unit test of the model checks that the committed files match a fresh run.

Every case has three files in the line formats of the specification. ``NAME.beats.hex`` holds
the ingest beats, ``NAME.rows.hex`` the surviving rows of every batch in batch order, and
``NAME.batches.hex`` one word per batch with the overflow flag and the number of surviving
rows. Within a batch the rows are listed by group id ascending and in the defined order inside
each group. The block may interleave groups differently, so the testbench compares group by
group.

{summary}

Balanced
--------

A full batch of 4,096 rows with N 8. Its group ids were chosen to hash to exactly 256 rows
and 16 runs in every partition under the batch seed. Each of the 16 runs holds 32 groups of
8 rows, two groups for every partition, drawn from 4 groups per partition, so most groups
recur over several runs and are cut to 8 rows. Half of the groups draw their keys from 0 to 5
to give ties across runs.

{balanced}

Random overflow
---------------

A batch of 4,096 rows with N 12 and groups drawn at random from 320 ids, 32 groups of 8 rows
in each of 16 runs. Some partitions receive more than 256 rows, so the batch reports overflow
and the rows file holds what the model keeps after the drops.

{random_overflow}

Mixed
-----

Short batches that cover the special cases of the batch rules:

- a tlast beat without rows before the first batch (no overflow follows from it)
- N fields of 1, 64, 100 and 0, with batches closed and opened by one beat
- one-row beats with tkeep 01 and 10, empty runs, group ids 0 and ``ffffffff`` and keys at
  both ends of the unsigned range
- a configuration beat inside a run, with tlast low, tkeep 11 and random fill in its ignored bits
- an empty batch, which gives one last beat with tkeep 00
- orphan rows, split by a closing beat that finds no batch open, and the batch after them
- the same 320 rows under seed 0, where they all hash to partition 12 and 64 are dropped,
  and under a second seed, where they spread without overflow
- one group in two batches with different N

{mixed}

Limits
------

Exactly 256 and 257 rows in partition 3, then exactly 16 and 17 runs in partition 6. The run
batches also hold input runs that put no row into partition 6, and empty runs. In the 17-run
batch every row of the 17th run of partition 6 is dropped.

{limits}
"""


def write_all(out):
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    cases = {
        "balanced": (balanced(), None),
        "random_overflow": (random_overflow(), None),
        "mixed": mixed(),
        "limits": limits(),
    }

    summary = [
        "=============== ===== ======== ======= ========= =========================",
        "Case            Beats Received Batches Survivors Overflow flags",
        "=============== ===== ======== ======= ========= =========================",
    ]
    tables = {}
    for name, (beats, notes) in cases.items():
        batches = write_case(out, name, beats)
        received = sum(batch.received for batch in batches)
        survivors = sum(len(batch.rows) for batch in batches)
        flags = " ".join(str(int(batch.overflow)) for batch in batches)
        summary.append(f"{name:<15} {len(beats):<5} {received:<8} {len(batches):<7} {survivors:<9} {flags}")
        if notes is None:
            batch = batches[0]
            tables[name] = (f"The batch seed is ``{batch.seed:08x}``. The model stores {batch.stored} rows, "
                            f"drops {batch.dropped_full + batch.dropped_runs} and keeps {len(batch.rows)} "
                            f"in {len(tnm.split_groups(batch.rows))} groups.")
        else:
            tables[name] = batch_table(batches, notes)
    summary.append(summary[0])

    (out / "README.rst").write_text(README.format(summary="\n".join(summary), **tables))
    return "\n".join(summary)


def main():
    parser = argparse.ArgumentParser(description="Write the test case files from the reference model.")
    parser.add_argument("--out", default=REPOSITORY / "tests" / "cases", type=Path, help="output folder")
    arguments = parser.parse_args()
    print(write_all(arguments.out))


if __name__ == "__main__":
    main()
