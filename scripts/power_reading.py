#!/usr/bin/env python3
"""Power of one or more databases at TT on the bench's workload, by part and by unit.

Each database is read with the workload activity that sign-off wrote for its own netlist, and with
the parasitics of its final extraction, or before routing with the flow's placement estimates. The
SRAM allowance of the locked limits is added as a part of its own, as sign-off adds it. The first
database is the one that the others are compared with.

usage: power_reading.py --db LABEL ODB SPEF|- ACTIVITY [--db ...] --out FOLDER
"""

import argparse
import collections
import concurrent.futures
import os
import pathlib
import sys
import tomllib

from leakage_report import PHYSICAL, ReportError, rst_table, run_session

SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ASYNC")
PARTS = ("SRAMs, Liberty", "SRAMs, allowance", "clock tree", "clock gates", "sequential", "combinational",
         "fill, decap and taps")


def part_of(row):
    master = row["master"]
    if master.startswith("fakeram"):
        return "SRAMs, Liberty"
    if row["unit"] == "clock tree":
        return "clock tree"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith(SEQUENTIAL):
        return "sequential"
    if master.startswith(PHYSICAL):
        return "fill, decap and taps"
    return "combinational"


def unit_of(row):
    unit = row["unit"]
    if row["master"].startswith("fakeram"):
        return "SRAM macros"
    if unit.startswith(("u_abank", "u_wbank")):
        return "SRAM wrappers"
    return unit


def summarize(rows, macro_mw):
    parts, units = collections.Counter(), collections.Counter()
    macros = 0
    for row in rows:
        parts[part_of(row)] += row["total_w"] * 1e3
        units[unit_of(row)] += row["total_w"] * 1e3
        macros += row["master"].startswith("fakeram")
    parts["SRAMs, allowance"] = macros * macro_mw
    units["SRAM macros"] += macros * macro_mw
    return parts, units


def table(title, labels, sums, keys):
    first = labels[0]
    header = ["part" if title.endswith("part") else "unit"] + [f"{label} (mW)" for label in labels]
    header += [f"{label} change" for label in labels[1:]]
    rows = []
    for key in keys:
        values = [sums[label].get(key, 0.0) for label in labels]
        rows.append([key] + [f"{value:.2f}" for value in values] +
                    [f"{value - values[0]:+.2f}" for value in values[1:]])
    totals = [sum(sums[label].values()) for label in labels]
    rows.append(["total"] + [f"{value:.2f}" for value in totals] +
                [f"{value - totals[0]:+.2f} ({100.0 * (value - totals[0]) / totals[0]:+.1f}%)" for value in totals[1:]])
    return "\n".join([title, "", rst_table(header, rows), ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", nargs=4, action="append", required=True, metavar=("LABEL", "ODB", "SPEF", "ACTIVITY"),
                        help="a database, its SPEF (- for placement estimates) and its workload activity")
    parser.add_argument("--sdc", default="flow/sdc/csid_func.sdc")
    parser.add_argument("--limits", default="signoff/csid.limits.toml", help="for the SRAM allowance")
    parser.add_argument("--macro-lib", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                             "platforms/asap7/lib/NLDM/fakeram_256x64.lib"))
    parser.add_argument("--out", required=True, help="folder for the tables and logs")
    parser.add_argument("-j", "--jobs", type=int, default=1, help="openroad sessions at once")
    args = parser.parse_args()

    labels = [entry[0] for entry in args.db]
    if len(set(labels)) != len(labels):
        print("power_reading: each database needs a label of its own", file=sys.stderr)
        return 1
    files = [args.sdc, args.limits, args.macro_lib]
    for label, odb, spef, activity in args.db:
        files += [odb, activity] + ([spef] if spef != "-" else [])
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print(f"power_reading: missing {', '.join(missing)}", file=sys.stderr)
        return 1
    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {}).get("fakeram_256x64")
    if macro_mw is None:
        print(f"power_reading: no macro_mw.fakeram_256x64 in {args.limits}", file=sys.stderr)
        return 1
    os.makedirs(args.out, exist_ok=True)

    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {}
            for label, odb, spef, activity in args.db:
                session = argparse.Namespace(sdc=args.sdc, activity=activity, macro_lib=args.macro_lib, out=args.out)
                futures[label] = pool.submit(run_session, label, "TT", odb, "" if spef == "-" else spef, session)
            results = {label: future.result() for label, future in futures.items()}
    except ReportError as error:
        print(f"power_reading: {error}", file=sys.stderr)
        return 1

    parts, units = {}, {}
    for label in labels:
        parts[label], units[label] = summarize(results[label], macro_mw)
    unit_keys = sorted({key for label in labels for key in units[label]}, key=lambda key: -units[labels[0]].get(key, 0.0))
    sources = [f"- {label}: {odb}, parasitics {'from placement' if spef == '-' else spef}, activity {activity}"
               for label, odb, spef, activity in args.db]
    text = "\n".join(["Power at TT on the bench's workload", ""] + sources + ["",
                     table("By part", labels, parts, PARTS),
                     table("By unit", labels, units, unit_keys),
                     f"The SRAM allowance is {macro_mw} mW a macro (locked limits). The SRAMs' own power is their "
                     "Liberty view's, which is typical only and charges every clock edge: an estimate.", ""])
    pathlib.Path(args.out, "power.rst").write_text(text)
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
