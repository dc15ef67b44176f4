#!/usr/bin/env python3
import argparse
import random

PARTITIONS = 16
BANK_ROWS = 256
PARTITION_RUNS = 16
RUN_ROWS = 8                              # rows of one group in one input run
GROUP_ROWS = (1, 2, 4, 8, 16, 32, 64, 128, 256)


# RUN LAYOUT
# A batch is max(1, G / 8) input runs, and every run carries its share of every group. A group thus
# touches the same runs as every other group, and a partition holds as many runs as a group spans.

def group_runs(group_rows):
    return max(1, group_rows // RUN_ROWS)


def groups_that_fit(group_rows, generator):
    rows = [0] * PARTITIONS
    runs = [0] * PARTITIONS
    run_mask = (1 << group_runs(group_rows)) - 1
    groups = 0
    while True:
        partition = generator.getrandbits(4)
        rows[partition] += group_rows
        runs[partition] |= run_mask
        if rows[partition] > BANK_ROWS or runs[partition].bit_count() > PARTITION_RUNS:
            return groups
        groups += 1


def overflow_share(fits, groups):
    return sum(1 for count in fits if count < groups) / len(fits)


# SEARCH
# One trial hashes groups until the first overflow. A batch of k groups overflows in that trial when
# fewer than k groups fit, so the sorted counts give every batch size at once.

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trials", type=int, default=20000)
    parser.add_argument("--random-seed", type=int, default=1)
    parser.add_argument("--limit", type=float, default=0.01)
    options = parser.parse_args()

    generator = random.Random(options.random_seed)
    allowed = max(1, int(options.limit * options.trials))

    print(f"{'rows/group':>10} {'runs':>5} {'batch rows':>10} {'groups':>6} {'overflow %':>10} {'next %':>7}")
    for group_rows in GROUP_ROWS:
        fits = sorted(groups_that_fit(group_rows, generator) for _ in range(options.trials))

        # Largest k with fewer than `allowed` trials overflowing: the allowed-th smallest count.
        groups = fits[allowed - 1]
        at_limit = 100 * overflow_share(fits, groups)
        beyond = 100 * overflow_share(fits, groups + 1)
        print(f"{group_rows:>10} {group_runs(group_rows):>5} {groups * group_rows:>10} {groups:>6}"
              f" {at_limit:>10.3f} {beyond:>7.3f}")


if __name__ == "__main__":
    main()
