#!/usr/bin/env python3
"""Write the vectors of the array, requantizer and softmax unit testbenches."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import csid_model as model  # noqa: E402

ROWS = model.ROWS
DRAIN_LATENCY = 4


def hexword(value, bits):
    return format(value & ((1 << bits) - 1), "0{}x".format((bits + 3) // 4))


def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * index)
    return word


# array

class Tile:
    def __init__(self, steps, unsigned_rows):
        self.steps = steps
        self.unsigned_rows = unsigned_rows


def random_step(rng, columns, zero_rate):
    rows = [rng.randrange(256) for _ in range(ROWS)]
    cols = [rng.randrange(256) for _ in range(columns)]
    row_zero = [rng.random() < zero_rate for _ in range(ROWS)]
    col_zero = [rng.random() < zero_rate for _ in range(columns)]
    return rows, row_zero, cols, col_zero


def constant_step(columns, row_value, col_value):
    return [row_value] * ROWS, [False] * ROWS, [col_value] * columns, [False] * columns


def array_tiles(rng, columns):
    tiles = []

    # back to back, K = 1, 2, 3 and 12
    for reduction in (1, 2, 3, 12, 1, 1, 2, 12, 3, 12):
        steps = [random_step(rng, columns, 0.0) for _ in range(reduction)]
        tiles.append(Tile(steps, rng.random() < 0.3))

    # zero flags on the first, the last and on every step
    for pattern in ("first", "last", "all", "random", "random", "random"):
        steps = [random_step(rng, columns, 0.25) for _ in range(12)]
        for k, (rows, row_zero, cols, col_zero) in enumerate(steps):
            if pattern == "all" or (pattern == "first" and k == 0) or (pattern == "last" and k == 11):
                row_zero[:] = [True] * ROWS
        tiles.append(Tile(steps, rng.random() < 0.5))

    # a padded column, zero on every step
    steps = [random_step(rng, columns, 0.0) for _ in range(5)]
    for rows, row_zero, cols, col_zero in steps:
        col_zero[-1] = True
    tiles.append(Tile(steps, False))

    # operand extremes
    for row_value, col_value, unsigned_rows in ((255, 0x80, True), (0x80, 0x80, False), (0x80, 0x7F, False),
                                                (0x7F, 0x80, False), (255, 0x7F, True), (255, 0x80, False)):
        steps = [constant_step(columns, row_value, col_value) for _ in range(3)]
        tiles.append(Tile(steps, unsigned_rows))

    # accumulator saturation, both signs, then back from the limit
    for head, tail in (((255, 0x7F), (255, 0x80)), ((255, 0x80), (255, 0x7F)), ((0x80, 0x80), (0x80, 0x7F))):
        steps = [constant_step(columns, *head) for _ in range(300)]
        tiles.append(Tile(steps, head[0] == 255))
        steps = steps + [constant_step(columns, *tail) for _ in range(4)]
        tiles.append(Tile(steps, head[0] == 255))

    # random lengths
    for _ in range(40):
        reduction = rng.choice((1, 2, 3, 4, 7, 12, 16, 32))
        steps = [random_step(rng, columns, 0.15) for _ in range(reduction)]
        tiles.append(Tile(steps, rng.random() < 0.3))
    return tiles


def tile_results(tile, columns):
    results = []
    for c in range(columns):
        lanes = []
        for r in range(ROWS):
            products = []
            for rows, row_zero, cols, col_zero in tile.steps:
                a = 0 if row_zero[r] else rows[r]
                b = 0 if col_zero[c] else cols[c]
                products.append(model.product(a, b, tile.unsigned_rows))
            lanes.append(model.accumulate(products))
        results.append(lanes)
    return results


def write_array(path, columns, rng, bubbles):
    cycles = []
    expected = []
    previous_last = -columns
    for tile in array_tiles(rng, columns):
        results = tile_results(tile, columns)
        for k, (rows, row_zero, cols, col_zero) in enumerate(tile.steps):
            first = k == 0
            last = k == len(tile.steps) - 1
            while bubbles and not first and rng.random() < 0.15:
                cycles.append(bubble(rng, columns))
            if last:
                while len(cycles) < previous_last + columns:
                    cycles.append(bubble(rng, columns))
            cycles.append((1, int(first), int(last), int(tile.unsigned_rows),
                           pack(rows, 8), pack(row_zero, 1), pack(cols, 8), pack(col_zero, 1)))
            if last:
                previous_last = len(cycles) - 1
                for c in range(columns):
                    expected.append((previous_last + DRAIN_LATENCY + c, pack(results[c], 24)))
    for _ in range(columns + DRAIN_LATENCY + 2):
        cycles.append(bubble(rng, columns))
    with open(path, "w") as handle:
        handle.write("{} {}\n".format(len(cycles), len(expected)))
        for valid, first, last, unsigned_rows, rows, row_zero, cols, col_zero in cycles:
            handle.write("{} {} {} {} {} {} {} {}\n".format(valid, first, last, unsigned_rows, hexword(rows, 64),
                                                          hexword(row_zero, 8), hexword(cols, 8 * columns),
                                                          hexword(col_zero, columns)))
        for cycle, word in expected:
            handle.write("{} {}\n".format(cycle, hexword(word, 24 * ROWS)))


def bubble(rng, columns):
    return (0, rng.randrange(2), rng.randrange(2), rng.randrange(2), rng.getrandbits(64), rng.getrandbits(8),
            rng.getrandbits(8 * columns), rng.getrandbits(columns))


# requantizer

def requant_lane_cases(rng):
    cases = []

    # ties, even and odd quotients, both signs
    for shift in (1, 2, 5, 9, 16, 31):
        for quotient in (-5, -4, -3, -2, -1, 0, 1, 2, 3, 4, 100, -100):
            acc = quotient * (1 << shift) + (1 << (shift - 1))
            if -(1 << 23) <= acc < (1 << 23):
                cases.append((acc, 1, shift))
            for delta in (-1, 1):
                if -(1 << 23) <= acc + delta < (1 << 23):
                    cases.append((acc + delta, 1, shift))
        cases.append((rng.randrange(-(1 << 23), 1 << 23), 1 << 15, shift))

    # limits of int8 and int16, before and after rounding
    for limit in (126, 127, 128, 129, -127, -128, -129, -130, 32766, 32767, 32768, -32768, -32769):
        for shift in (0, 1, 4, 7):
            for fraction in (0, 1 << max(shift - 1, 0), (1 << shift) - 1):
                acc = limit * (1 << shift) + (fraction if shift else 0)
                if -(1 << 23) <= acc < (1 << 23):
                    cases.append((acc, 1, shift))

    # accumulator and multiplier extremes
    for acc in (-(1 << 23), (1 << 23) - 1, -1, 0, 1):
        for multiplier in (0, 1, 255, 256, 0x8000, 0xFFFF):
            for shift in (0, 8, 15, 23, 31):
                cases.append((acc, multiplier, shift))

    for _ in range(2000):
        acc = rng.randrange(-(1 << 23), 1 << 23) >> rng.randrange(24)
        cases.append((acc, rng.randrange(1 << 16), rng.randrange(32)))
    rng.shuffle(cases)
    return cases


def write_requant(path, rng):
    cases = requant_lane_cases(rng)
    lines = []
    while cases:
        if rng.random() < 0.2:
            lines.append(requant_line(rng, 0, rng.randrange(2), rng.randrange(2), [
                (rng.randrange(-(1 << 23), 1 << 23), rng.randrange(1 << 16), rng.randrange(32))
                for _ in range(ROWS)]))
            continue
        group = [cases.pop() for _ in range(min(ROWS, len(cases)))]
        while len(group) < ROWS:
            group.append((0, 0, 0))
        for out16 in (0, 1):
            for relu in (0, 1):
                lines.append(requant_line(rng, 1, out16, relu, group))
    lines.extend(requant_line(rng, 0, 0, 0, [(0, 0, 0)] * ROWS) for _ in range(4))
    with open(path, "w") as handle:
        handle.write("{}\n".format(len(lines)))
        handle.write("".join(lines))


def requant_line(rng, valid, out16, relu, group):
    accs = [acc for acc, _, _ in group]
    multipliers = [multiplier for _, multiplier, _ in group]
    shifts = [shift for _, _, shift in group]
    results = [model.requantize(acc, multiplier, shift, out16, relu) for acc, multiplier, shift in group]
    return "{} {} {} {} {} {} {}\n".format(valid, out16, relu, hexword(pack(accs, 24), 24 * ROWS),
                                           hexword(pack(multipliers, 16), 16 * ROWS),
                                           hexword(pack(shifts, 5), 5 * ROWS), hexword(pack(results, 16), 16 * ROWS))


# softmax

def softmax_scenarios(rng):
    natural = round(4096 * math.log2(math.e) / 8)
    scenarios = [
        # source pair, base, mode, phase; destination base, mode, phase; M, N, multiplier; scores
        (0, 0, 1, 0, 0, 1, 0, 16, 16, natural, "random"),
        (0, 10, 0, 0, 40, 1, 1, 16, 16, natural, "random"),
        (1, 0, 0, 1, 0, 0, 0, 16, 7, natural, "random"),
        (0, 0, 1, 1, 0, 1, 0, 8, 1, natural, "random"),
        (1, 3, 1, 0, 5, 1, 1, 8, 2, 1000, "equal"),
        (0, 0, 1, 0, 0, 1, 1, 64, 32, natural, "random"),
        (1, 0, 1, 1, 0, 1, 0, 32, 64, natural, "random"),
        (1, 200, 1, 1, 250, 1, 0, 24, 40, 2048, "extreme"),
        (0, 0, 1, 0, 0, 1, 0, 32, 33, 0, "random"),
        (0, 0, 1, 0, 0, 1, 0, 16, 64, 0xFFFF, "random"),
        (1, 100, 0, 0, 7, 0, 1, 16, 9, 0xFFFF, "extreme"),
        (0, 0, 1, 0, 0, 1, 0, 8, 64, 300, "spread"),
        (1, 17, 1, 1, 33, 1, 0, 40, 5, 4096, "random"),
        (0, 0, 1, 0, 128, 1, 1, 32, 64, 16, "random"),
        (1, 0, 1, 1, 0, 1, 0, 32, 64, 23, "random"),
    ]
    # a single-bank tensor of M/8 blocks by N lines must fit in one bank
    for _ in range(4):
        queries = 8 * rng.randrange(1, 9)
        keys = rng.randrange(1, min(64, 256 * ROWS // queries) + 1)
        mode = 0 if queries <= 16 and rng.random() < 0.5 else 1
        scenarios.append((rng.randrange(2), rng.randrange(256), mode, rng.randrange(2), rng.randrange(256), 1,
                          rng.randrange(2), queries, keys, rng.randrange(1 << 16), "random"))
    return scenarios


def score_value(rng, kind, key):
    if kind == "equal":
        return 0x25
    if kind == "extreme":
        return rng.choice((0x80, 0x7F, 0x7E, 0x81, 0x00))
    if kind == "spread":
        return (key * 4 - 128) & 0xFF
    return rng.randrange(256)


def write_softmax(path, rng):
    scenarios = softmax_scenarios(rng)
    with open(path, "w") as handle:
        handle.write("{}\n".format(len(scenarios)))
        for (source_pair, source_base, source_mode, source_phase, destination_base, destination_mode,
             destination_phase, queries, keys, multiplier, kind) in scenarios:
            banks = model.ActivationBanks()
            for bank in range(4):
                for address in range(256):
                    banks.write(bank, address, rng.getrandbits(64))
            blocks = queries // ROWS
            source = model.Tensor(source_base, source_mode, source_phase)
            for key in range(keys):
                for block in range(blocks):
                    bank, address = model.place(source, source_pair, key, block, blocks)
                    banks.write(bank, address, pack([score_value(rng, kind, key) for _ in range(ROWS)], 8))
            initial = [list(words) for words in banks.words]
            descriptor = model.Descriptor(model.SOFTMAX, queries, keys, source_pair=source_pair,
                                          exponent_multiplier=multiplier, row_tensor=source,
                                          destination=model.Tensor(destination_base, destination_mode,
                                                                   destination_phase))
            exponents, reciprocals = softmax_internals(banks, descriptor)
            model.run_layer(descriptor, banks, None, None)
            handle.write("{} {} {} {} {} {} {} {} {} {}\n".format(
                source_pair, hexword(source_base, 8), source_mode, source_phase, hexword(destination_base, 8),
                destination_mode, destination_phase, queries, keys, hexword(multiplier, 16)))
            for words in initial + banks.words:
                handle.write("\n".join(hexword(word, 64) for word in words))
                handle.write("\n")
            for word in exponents + reciprocals:
                handle.write(hexword(pack(word, 16), 16 * ROWS) + "\n")


def softmax_internals(banks, descriptor):
    """Exponents of every key in block order, and each block's reciprocals, eight lanes a word."""
    d = descriptor
    blocks = d.rows // ROWS
    exponents = []
    reciprocals = []
    for block in range(blocks):
        scores = []
        for key in range(d.columns):
            bank, address = model.place(d.row_tensor, d.source_pair, key, block, blocks)
            word = banks.read(bank, address)
            scores.append([model.signed(model.lane(word, lane), 8) for lane in range(ROWS)])
        tops = [max(row[lane] for row in scores) for lane in range(ROWS)]
        block_exponents = [[model.softmax_exponent(tops[lane] - row[lane], d.exponent_multiplier)
                            for lane in range(ROWS)] for row in scores]
        exponents.extend(block_exponents)
        reciprocals.append([((1 << 31) - 1) // sum(row[lane] for row in block_exponents) for lane in range(ROWS)])
    return exponents, reciprocals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--columns", type=int, nargs="+", default=[3, 4, 5, 6])
    arguments = parser.parse_args()
    os.makedirs(arguments.directory, exist_ok=True)

    for columns in arguments.columns:
        rng = random.Random(arguments.seed * 100 + columns)
        write_array(os.path.join(arguments.directory, "array_c{}.vec".format(columns)), columns, rng, True)
    write_requant(os.path.join(arguments.directory, "requant.vec"), random.Random(arguments.seed))
    write_softmax(os.path.join(arguments.directory, "softmax.vec"), random.Random(arguments.seed))


if __name__ == "__main__":
    main()
