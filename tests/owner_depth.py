#!/usr/bin/env python3
"""Owner test depth of the first seed."""

import argparse
import sys
import time

ROWS = 16
COLUMNS = 16
SEED_DEPTH = 16
SEED_THRESHOLD = 64
SEED_ENERGY = 100


def order(position):
    return position[0] * COLUMNS + position[1]


def inside(position):
    return 0 <= position[0] < ROWS and 0 <= position[1] < COLUMNS


def touches(first, second):
    return first != second and abs(first[0] - second[0]) <= 1 and abs(first[1] - second[1]) <= 1


def window(seed):
    return {(seed[0] + dr, seed[1] + dc) for dr in (-1, 0, 1) for dc in (-1, 0, 1)}


# Entry k's comparison with the first seed (g_owner[k].above_first) is
# selected only while the controller is idle, which is when entry 0 is tested.
# It can change an output only when entry k is listed and its window shares a
# bin of the sector with the window of entry 0, because the controller never
# reads a bin outside the sector.
def shares_bin(first, other):
    return any(inside(position) for position in window(first) & window(other))


# Bit of each bin, and the bits of its neighbours that come earlier in row-major order
BIT = {(row, column): 1 << order((row, column)) for row in range(ROWS) for column in range(COLUMNS)}
EARLIER = {
    position: sum(BIT[(position[0] + dr, position[1] + dc)]
                  for dr, dc in ((-1, -1), (-1, 0), (-1, 1), (0, -1))
                  if inside((position[0] + dr, position[1] + dc)))
    for position in BIT
}


# The index of an entry is the number of listed seeds ahead of it in
# row-major order. None is ahead of entry 0, and seeds after the entry do not
# change its index, so only the bins strictly between the two count. With a
# shared bin these lie in the first seed's row and the two rows below it.
def between(first, entry):
    """Bins after the first seed and before the entry that touch neither."""
    return [position for position in sorted(BIT, key=order)
            if order(first) < order(position) < order(entry)
            and not touches(position, first) and not touches(position, entry)]


# Two seeds of the sector never touch: the later one must be strictly above
# the earlier one, and the earlier one at or above the later one. Halo columns
# -1 and 16 never enter the list, and boundary arbitration only removes
# entries, which can only lower an index. So the listed seeds are a set of
# bins in which no two touch, and every such set is the list of an event (its
# bins above the seed threshold, all other bins and the halo at 0).
def largest_set(cells):
    """Walk every set of cells in which no two touch. Return the number of
    sets and one largest set."""
    count = 0
    best = []
    chosen = []

    def walk(index, mask):
        nonlocal count, best
        if index == len(cells):
            count += 1
            if len(chosen) > len(best):
                best = list(chosen)
            return
        cell = cells[index]
        walk(index + 1, mask)
        if not mask & EARLIER[cell]:
            chosen.append(cell)
            walk(index + 1, mask | BIT[cell])
            chosen.pop()

    walk(0, 0)
    return count, best


def seeds_of(energy):
    """Seeds by the tie rule, with the halo columns and rows -1 and 16 at 0."""
    seeds = []
    for row in range(ROWS):
        for column in range(COLUMNS):
            center = energy.get((row, column), 0)
            if center < SEED_THRESHOLD:
                continue
            passes = True
            for dr in (-1, 0, 1):
                for dc in (-1, 0, 1):
                    other = (row + dr, column + dc)
                    if other == (row, column):
                        continue
                    value = energy.get(other, 0)
                    earlier = dr == -1 or dr == 0 and dc == -1
                    if earlier and 0 <= other[1] < COLUMNS:
                        passes = passes and center > value
                    else:
                        passes = passes and center >= value
            if passes:
                seeds.append((row, column))
    return seeds


def show(placement, first, entry):
    print(f"owner-depth: first seed {first}, entry {len(placement) - 1} at {entry}")
    for row in range(first[0], min(first[0] + 3, ROWS)):
        marks = []
        for column in range(COLUMNS):
            position = (row, column)
            if position == first:
                marks.append("F")
            elif position == entry:
                marks.append("E")
            elif position in placement:
                marks.append("S")
            else:
                marks.append(".")
        print(f"owner-depth:   row {row:2d}  {' '.join(marks)}")
    print("owner-depth: list " + " ".join(f"{index}:{seed}" for index, seed in enumerate(placement)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--claim", type=int, required=True,
                        help="index from which no entry may share a bin with the first seed")
    args = parser.parse_args()
    if not 1 <= args.claim <= SEED_DEPTH:
        print(f"owner-depth: claim {args.claim} is outside 1 to {SEED_DEPTH}")
        return 2

    print(f"owner-depth: {ROWS} x {COLUMNS} bins, SEED_DEPTH {SEED_DEPTH}, "
          f"claim no entry from {args.claim} on shares a bin with the first seed")
    start = time.monotonic()
    total = 0
    deepest = -1
    witness = None

    # Try every first seed and every later entry that shares a bin with it
    for row in range(ROWS):
        row_start = time.monotonic()
        row_sets = 0
        row_entries = 0
        row_deepest = -1
        for column in range(COLUMNS):
            first = (row, column)
            for entry in sorted(BIT, key=order):
                if order(entry) <= order(first) or not shares_bin(first, entry):
                    continue
                count, best = largest_set(between(first, entry))
                row_sets += count
                row_entries += 1
                # Keep the entry inside the list, which any subset of a set also fits
                best = best[:SEED_DEPTH - 2]
                index = len(best) + 1
                row_deepest = max(row_deepest, index)
                if index > deepest:
                    deepest = index
                    witness = (first, entry, [first] + best + [entry])
        total += row_sets
        print(f"owner-depth: first seed in row {row:2d}: {row_entries} entry places, {row_sets} placements, "
              f"deepest index {row_deepest}, {time.monotonic() - row_start:.1f} s")

    print(f"owner-depth: {total} placements in {time.monotonic() - start:.1f} s, deepest index {deepest}")
    if witness is None:
        print("owner-depth: no entry shares a bin with the first seed, which cannot be right")
        return 2
    first, entry, placement = witness
    show(placement, first, entry)

    # Check that the deepest placement is the list of a real event
    energy = {position: SEED_ENERGY for position in placement}
    listed = seeds_of(energy)[:SEED_DEPTH]
    if listed != placement or not shares_bin(listed[0], listed[deepest]):
        print(f"owner-depth: the seed rule lists {listed} for this placement, so the search is wrong")
        return 2
    print(f"owner-depth: the seed rule lists exactly this placement with {SEED_ENERGY} in its bins and 0 elsewhere")

    if deepest >= args.claim:
        print(f"owner-depth: FAIL entry {deepest} shares a bin with the first seed, claim was {args.claim}")
        return 1
    print(f"owner-depth: PASS no entry from {args.claim} on shares a bin with the first seed "
          f"(deepest {deepest})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
