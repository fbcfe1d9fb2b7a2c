#!/usr/bin/env python3
"""Writes the rows of queue_bypass_step_blocks in tb/colusa_rc_tb.sv: 4x4 blocks in which
the vertical lane's choice on line 2 turns on the rounded cost of one bypass class step."""
import random

QUANT_SCALE = [26214, 23302, 20560, 18396, 16384, 14564]
LEVEL_SCALE = [40, 45, 51, 57, 64, 72]
LOG2_FRACTION = [0, 1, 3, 4, 5, 7, 8, 9, 10, 11, 13, 14, 15, 16, 17, 18,
                 19, 20, 21, 22, 22, 23, 24, 25, 26, 27, 27, 28, 29, 30, 31, 31]
THRESHOLDS = [4, 8, 12, 16, 20, 24, 32, 48, 80, 144, 272, 528, 1040, 2064]
EQUIPROBABLE = [16384] * 15


def floor_magnitude(value, qp):
    return (value * QUANT_SCALE[qp % 6]) >> (14 + qp // 6)


def reconstruct(magnitude, qp):
    return (magnitude * LEVEL_SCALE[qp % 6] * (1 << (qp // 6)) + 32) >> 6


def bin_cost(state, bit):
    p1 = 1 if state == 0 else state
    p = p1 if bit else 32768 - p1
    e = p.bit_length() - 1
    return 32 * (15 - e) - LOG2_FRACTION[((p << 5) >> e) & 31]


def scaled_bins(bins, lam):
    return (lam * bins + 8) >> 4


def bypass_bins(remainder):
    if remainder < 10:
        return (remainder >> 1) + 2
    return 2 * ((((remainder - 10) >> 2) + 1).bit_length() - 1) + 8


def class_bins(index):
    return index + 2 if index < 5 else 2 * index - 2


def sign_context(left, above):
    sign = lambda v: (v > 0) - (v < 0)
    if sign(left) == -sign(above):
        return 0
    return 1 if left >= 0 and above >= 0 else 2


# scaled rate of a BDPCM coded value, as the reference model prices it
def scaled_rate(coded, left, above, states, lam):
    scaled = lambda cost: (lam * cost + 256) >> 9
    nsig = (left != 0) + (above != 0)
    total = scaled(bin_cost(states[nsig], coded != 0))
    if coded == 0:
        return total
    magnitude = abs(coded)
    total += scaled(bin_cost(states[6 + sign_context(left, above)], coded < 0))
    total += scaled(bin_cost(states[12], magnitude > 1))
    if magnitude <= 1:
        return total
    total += scaled(bin_cost(states[13], (magnitude - 2) & 1))
    total += scaled(bin_cost(states[14], magnitude > 3))
    if magnitude <= 3:
        return total
    return total + scaled_bins(bypass_bins((magnitude - 4) >> 1), lam)


# vertical lane in raster order; with flipped, a step into class 1, 3, ... 11 on line 2
# is priced as the step into the class after it, for the given (above choice, growing) pair
def vertical_levels(block, qp, lam, flipped=None):
    levels = [[0] * 4 for _ in range(4)]
    coded = [[0] * 4 for _ in range(4)]
    choice = [[0] * 4 for _ in range(4)]
    steps = []
    for y in range(4):
        for x in range(4):
            sample = block[y][x]
            low = floor_magnitude(abs(sample), qp)
            reference = levels[y - 1][x] if y > 0 else 0
            left = coded[y][x - 1] if x > 0 else 0
            above = coded[y - 1][x] if y > 0 else 0
            cost = []
            values = []
            for up in range(2):
                level = -(low + up) if sample < 0 else low + up
                value = level - reference
                distortion = (abs(sample) - reconstruct(low + up, qp)) ** 2
                cost.append(distortion + scaled_rate(value, left, above, EQUIPROBABLE, lam))
                values.append(value)
            larger = max(abs(values[0]), abs(values[1]))
            if y == 2 and larger in THRESHOLDS[1:12] and THRESHOLDS.index(larger) % 2 == 1:
                i = THRESHOLDS.index(larger)
                shift = ((scaled_bins(class_bins(i + 1), lam) - scaled_bins(class_bins(i), lam))
                         - (scaled_bins(class_bins(i), lam) - scaled_bins(class_bins(i - 1), lam)))
                kind = (choice[y - 1][x], abs(values[1]) > abs(values[0]))
                if shift:
                    steps.append(kind)
                if flipped == kind:
                    cost[0 if abs(values[0]) > abs(values[1]) else 1] += shift
            pick = 1 if cost[1] < cost[0] else 0
            levels[y][x] = -(low + pick) if sample < 0 else low + pick
            coded[y][x] = levels[y][x] - reference
            choice[y][x] = pick
    return levels, steps


def main():
    rng = random.Random(11)
    kinds = [(0, False), (0, True), (1, False), (1, True)]
    found = {kind: [] for kind in kinds}
    while any(len(rows) < 3 for rows in found.values()):
        qp = rng.randint(4, 34)
        lam = rng.randint(1, 6000)
        step = reconstruct(1, qp) or 1
        block = [[0] * 4 for _ in range(4)]
        above = rng.randint(0, 20)
        block[1][0] = int(reconstruct(above, qp) + rng.uniform(-0.6, 0.6) * step) * rng.choice([1, 1, -1])
        target = rng.choice([8, 12, 16])
        offset = rng.randint(-2, 1)
        level = above + target + offset if rng.random() < 0.5 else above - target + offset
        block[2][0] = int(reconstruct(abs(level), qp) + rng.uniform(-0.6, 0.6) * step) * (1 if level >= 0 else -1)
        if block[2][0] == 0 or max(abs(block[1][0]), abs(block[2][0])) > 1023:
            continue
        levels, steps = vertical_levels(block, qp, lam)
        if not steps:
            continue
        for kind in kinds:
            if len(found[kind]) < 3 and vertical_levels(block, qp, lam, kind)[0] != levels:
                found[kind].append((qp, lam, block[1][0], block[2][0]))
    rows = [row for kind in kinds for row in found[kind]]
    print(", ".join("'{%d, %d, %d, %d}" % row for row in rows))


if __name__ == "__main__":
    main()
