#!/usr/bin/env python3
"""Share of SLVT, LVT and RVT cells in a netlist, DEF or OpenROAD database."""

import argparse
import collections
import re
import subprocess
import sys
import tempfile

FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R|SRAM)$")
SKIPPED = ("TAPCELL", "FILLER", "DECAP")


def masters_from_verilog(path):
    instance = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+\S+\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match:
                yield match.group(1)


def masters_from_def(path):
    component = re.compile(r"^\s*-\s+\S+\s+(\S+)")
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    yield match.group(1)


def masters_from_odb(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(f"read_db {path}\n"
                     "foreach inst [[ord::get_db_block] getInsts] { puts \"MASTER [[$inst getMaster] getName]\" }\n")
        script.flush()
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True, check=True)
    for line in result.stdout.splitlines():
        if line.startswith("MASTER "):
            yield line.split()[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v), DEF (.def) or database (.odb)")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="highest SLVT share in percent")
    parser.add_argument("--min-rvt", type=float, default=0.0, help="lowest RVT share in percent")
    args = parser.parse_args()

    if args.design.endswith(".odb"):
        masters = masters_from_odb(args.design)
    elif args.design.endswith(".def"):
        masters = masters_from_def(args.design)
    else:
        masters = masters_from_verilog(args.design)

    counts = collections.Counter()
    for master in masters:
        match = CELL.match(master)
        if match and not master.startswith(SKIPPED):
            counts[FLAVORS[match.group(2)]] += 1
    total = sum(counts.values())
    if not total:
        print(f"vt_mix: no standard cells in {args.design}")
        return 1

    shares = {flavor: 100.0 * counts[flavor] / total for flavor in ("SLVT", "LVT", "RVT")}
    print(f"vt_mix: {total} cells in {args.design}")
    for flavor, share in shares.items():
        print(f"  {flavor:4}  {counts[flavor]:7}  {share:5.1f}%")

    failed = False
    if shares["SLVT"] > args.max_slvt:
        print(f"vt_mix: SLVT {shares['SLVT']:.1f}% is above {args.max_slvt:.0f}%")
        failed = True
    if shares["RVT"] < args.min_rvt:
        print(f"vt_mix: RVT {shares['RVT']:.1f}% is below {args.min_rvt:.0f}%")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
