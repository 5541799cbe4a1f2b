#!/usr/bin/env python3
"""Cut the abstract's obstructions to the die's outline.

The abstract writer blocks the whole bounding box on every layer, the notch included, where the chip
places the precoder's SRAM stack. Each bounding-box rectangle of the OBS section is replaced by the
rectangles of the DEF's DIEAREA polygon.
"""
import argparse
import re
import sys


def die_polygon(def_path):
    units = None
    with open(def_path) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None:
                    sys.exit(f"lef_outline: no UNITS ahead of DIEAREA in {def_path}")
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                return [(x / units, y / units) for x, y in points]
    sys.exit(f"lef_outline: no DIEAREA in {def_path}")


def rectangles(polygon):
    edges = list(zip(polygon, polygon[1:] + polygon[:1]))
    if any(a[0] != b[0] and a[1] != b[1] for a, b in edges):
        sys.exit("lef_outline: the die outline is not rectilinear")
    levels = sorted({y for _, y in polygon})
    bands = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(a[0] for a, b in edges if a[0] == b[0] and min(a[1], b[1]) < middle < max(a[1], b[1]))
        spans = list(zip(crossings[0::2], crossings[1::2]))
        if bands and bands[-1][2] == spans and bands[-1][1] == low:
            bands[-1][1] = high
        else:
            bands.append([low, high, spans])
    return [(x0, low, x1, high) for low, high, spans in bands for x0, x1 in spans]


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    args = parser.parse_args()

    polygon = die_polygon(args.def_file)
    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    box = (min(xs), min(ys), max(xs), max(ys))
    pieces = rectangles(polygon)

    with open(args.lef) as handle:
        lines = handle.readlines()
    out = []
    in_obs = False
    replaced = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
        found = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line) if in_obs else None
        if found and all(abs(float(found.group(i + 2)) - box[i]) < 1e-4 for i in range(4)):
            indent = found.group(1)
            out.extend(f"{indent}RECT  {' '.join(number(v) for v in piece)} ;\n" for piece in pieces)
            replaced += 1
        else:
            out.append(line)
    if not replaced:
        sys.exit(f"lef_outline: no obstruction over the bounding box {box} in {args.lef}")
    with open(args.lef, "w") as handle:
        handle.writelines(out)
    print(f"lef_outline: {replaced} obstructions cut to {len(pieces)} rectangles of the outline")


if __name__ == "__main__":
    main()
