#!/usr/bin/env python3
"""Cycle estimate of one report of the reference network for COLUMNS = 3 to 6.

This is an estimate from the tile rules, not a simulation. It assumes no bubble
between tiles, no bank conflict and eig_ready held high.
"""

from csid_model import ROWS, SOFTMAX
from reference_network import LAYER_NAMES, layout

TURNAROUND = 10
ARRAY_DEPTH = 4
SOFTMAX_PASS_LATENCY = 6
DIVIDER_CYCLES = 16
INPUT_CYCLES = 5 + 4 + 2
OUTPUT_CYCLES = 209 + 5


def column_tiles(layer, columns):
    if not layer.column_from_activations:
        return -(-layer.columns // columns)
    tiles = 0
    for word in range(0, layer.columns, ROWS):
        lanes = min(ROWS, layer.columns - word)
        tiles += -(-lanes // columns)
    return tiles


def layer_cycles(layer, columns):
    """(tiles, cycles) of one layer, including its turnaround."""
    if layer.operation == SOFTMAX:
        blocks = layer.rows // ROWS
        passes = 3 * (layer.columns + SOFTMAX_PASS_LATENCY)
        return 0, blocks * (passes + DIVIDER_CYCLES) + TURNAROUND
    tiles = layer.rows // ROWS * column_tiles(layer, columns)
    return tiles, tiles * layer.reduction + ARRAY_DEPTH + columns - 1 + TURNAROUND


def estimate(columns):
    layers = [layer_cycles(layer, columns) for layer in layout()]
    total = INPUT_CYCLES + sum(cycles for _, cycles in layers) + OUTPUT_CYCLES
    return layers, total


def main():
    print(__doc__.strip())
    print()
    widths = [3, 4, 5, 6]
    estimates = {columns: estimate(columns) for columns in widths}
    print(f"{'':10}" + "".join(f"{f'COLUMNS = {columns}':>15}" for columns in widths))
    print(f"{'layer':10}" + "".join(f"{'tiles':>7}{'cycles':>8}" for _ in widths))
    for index, name in enumerate(LAYER_NAMES):
        line = f"{name:10}"
        for columns in widths:
            tiles, cycles = estimates[columns][0][index]
            line += f"{tiles or '':>7}{cycles:>8}"
        print(line)
    print()
    print(f"{'COLUMNS':>7} {'tiles':>6} {'estimate':>9} {'bound':>7} {'margin':>7}")
    for columns in widths:
        layers, total = estimates[columns]
        tiles = sum(count for count, _ in layers)
        bound = 8000 * 4 // columns
        print(f"{columns:>7} {tiles:>6} {total:>9} {bound:>7} {100 * (bound - total) / bound:6.1f}%")


if __name__ == "__main__":
    main()
