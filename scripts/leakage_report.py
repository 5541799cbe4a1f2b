#!/usr/bin/env python3
"""Vt mix, leakage and power of the final database before and after leakage recovery."""

import argparse
import collections
import concurrent.futures
import csv
import glob
import os
import pathlib
import subprocess
import sys

FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CORNERS = ("TT", "SS")
SCRIPT = pathlib.Path(__file__).with_name("instance_power.tcl")


class ReportError(Exception):
    pass


def liberty_files(corner, macro_lib):
    folder = pathlib.Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/lib/NLDM"
    files = []
    for family in FAMILIES:
        for flavor in FLAVORS.values():
            found = sorted(glob.glob(str(folder / f"asap7sc7p5t_{family}_{flavor}_{corner}_nldm_*.lib*")))
            if len(found) != 1:
                raise ReportError(f"{len(found)} Liberty files for {family} {flavor} at {corner} in {folder}")
            files.append(found[0])
    return files + [macro_lib]


def flavor_of(master):
    if master.startswith(PHYSICAL):
        return "fill, decap and taps"
    suffix = master.rsplit("_ASAP7_75t_", 1)
    if len(suffix) == 2 and suffix[1] in FLAVORS:
        return FLAVORS[suffix[1]]
    return "SRAM"


def run_session(label, corner, odb, spef, args):
    out = pathlib.Path(args.out)
    table = out / f"{label}_{corner}.tsv"
    log = out / f"{label}_{corner}.log"
    env = dict(os.environ, POWER_LIBS=" ".join(liberty_files(corner, args.macro_lib)), POWER_ODB=odb,
               POWER_SPEF=spef, POWER_SDC=args.sdc, POWER_ACTIVITY=args.activity, POWER_OUT=str(table))
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)],
                                env=env, stdout=handle, stderr=subprocess.STDOUT)
    lines = log.read_text().splitlines()
    if result.returncode != 0 or "power: done" not in lines:
        raise ReportError(f"openroad stopped on {label} at {corner} (exit {result.returncode}), see {log}")
    for line in lines:
        if line.startswith("power: activity on "):
            words = line.split()
            annotated, pins = int(words[3]), int(words[5])
            if annotated < 0.95 * pins:
                raise ReportError(f"the workload activity covers {annotated} of {pins} pins of {label}")
    rows = []
    with open(table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            for key in ("internal_w", "switching_w", "leakage_w", "total_w"):
                row[key] = float(row[key])
            rows.append(row)
    if not rows:
        raise ReportError(f"no instances in {table}")
    return rows


def rst_table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.rjust(width) if i else text.ljust(width)
                               for i, (text, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def report(results, activity):
    before_tt, after_tt = results[("before", "TT")], results[("after", "TT")]
    names = [row["instance"] for row in before_tt]
    if sorted(names) != sorted(row["instance"] for row in after_tt):
        raise ReportError("the two databases do not hold the same instances")

    sections = [f"Activity: {activity}", ""]

    counts = {label: collections.Counter() for label in ("before", "after")}
    leakage = {label: collections.Counter() for label in ("before", "after")}
    units = {label: collections.Counter() for label in ("before", "after")}
    unit_cells = collections.Counter()
    unit_rvt = {label: collections.Counter() for label in ("before", "after")}
    for label, rows in (("before", before_tt), ("after", after_tt)):
        for row in rows:
            flavor = flavor_of(row["master"])
            if flavor in FLAVORS.values():
                counts[label][flavor] += 1
                unit_cells[row["unit"]] += label == "before"
                unit_rvt[label][row["unit"]] += flavor == "RVT"
            leakage[label][flavor] += row["leakage_w"] * 1e6
            units[label][row["unit"]] += row["leakage_w"] * 1e6

    cells = {label: sum(counts[label].values()) for label in counts}
    rows = []
    for flavor in ("SLVT", "LVT", "RVT"):
        rows.append([flavor, f"{counts['before'][flavor]:,}", share(counts["before"][flavor], cells["before"]),
                     f"{counts['after'][flavor]:,}", share(counts["after"][flavor], cells["after"])])
    rows.append(["total", f"{cells['before']:,}", "", f"{cells['after']:,}", ""])
    sections += ["Vt mix (standard cells, taps, fill and decap left out)", "",
                 rst_table(["flavor", "cells before", "share", "cells after", "share"], rows), ""]

    rows = []
    for flavor in ("SLVT", "LVT", "RVT", "fill, decap and taps", "SRAM"):
        rows.append([flavor, f"{leakage['before'][flavor]:.1f}", f"{leakage['after'][flavor]:.1f}",
                     f"{leakage['after'][flavor] - leakage['before'][flavor]:+.1f}"])
    total_before, total_after = sum(leakage["before"].values()), sum(leakage["after"].values())
    rows.append(["total", f"{total_before:.1f}", f"{total_after:.1f}", f"{total_after - total_before:+.1f}"])
    sections += ["Leakage at TT by flavor (uW)", "",
                 rst_table(["flavor", "before", "after", "change"], rows), ""]

    rows = []
    for unit in sorted(units["before"], key=lambda name: (-units["before"][name], name)):
        rows.append([unit, f"{unit_cells[unit]:,}", share(unit_rvt["before"][unit], unit_cells[unit]),
                     share(unit_rvt["after"][unit], unit_cells[unit]), f"{units['before'][unit]:.1f}",
                     f"{units['after'][unit]:.1f}", f"{units['after'][unit] - units['before'][unit]:+.1f}"])
    sections += ["Leakage at TT by unit (uW)", "",
                 rst_table(["unit", "cells", "RVT before", "RVT after", "before", "after", "change"], rows), ""]

    rows = []
    for corner in CORNERS:
        for label in ("before", "after"):
            sums = collections.Counter()
            for row in results[(label, corner)]:
                for key in ("internal_w", "switching_w", "leakage_w", "total_w"):
                    sums[key] += row[key] * 1e3
            rows.append([f"{corner} {label}", f"{sums['internal_w']:.2f}", f"{sums['switching_w']:.2f}",
                         f"{sums['leakage_w']:.3f}", f"{sums['total_w']:.2f}"])
    sections += ["Total power (mW)", "",
                 rst_table(["corner", "internal", "switching", "leakage", "total"], rows), "",
                 "The SRAMs count with their Liberty view alone, which is typical only, so their share is an estimate.", ""]
    return "\n".join(sections)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", nargs=2, metavar=("ODB", "SPEF"), required=True, help="csid's final database")
    parser.add_argument("--after", nargs=2, metavar=("ODB", "SPEF"), required=True, help="the recovered database")
    parser.add_argument("--activity", required=True, help="activity of the bench's workload run, from sign-off")
    parser.add_argument("--sdc", default="flow/sdc/csid_func.sdc")
    parser.add_argument("--macro-lib", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                             "platforms/asap7/lib/NLDM/fakeram_256x64.lib"))
    parser.add_argument("--out", required=True, help="folder for the tables and logs")
    parser.add_argument("-j", "--jobs", type=int, default=1, help="openroad sessions at once")
    args = parser.parse_args()

    inputs = [*args.before, *args.after, args.activity, args.sdc, args.macro_lib, str(SCRIPT)]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print(f"leakage_report: missing {', '.join(missing)}", file=sys.stderr)
        return 1
    os.makedirs(args.out, exist_ok=True)

    sessions = {(label, corner): (odb, spef) for label, (odb, spef) in (("before", args.before), ("after", args.after))
                for corner in CORNERS}
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {key: pool.submit(run_session, key[0], key[1], *paths, args) for key, paths in sessions.items()}
            try:
                results = {key: future.result() for key, future in futures.items()}
            except ReportError:
                for future in futures.values():
                    future.cancel()
                raise
        text = report(results, args.activity)
    except ReportError as error:
        print(f"leakage_report: {error}", file=sys.stderr)
        return 1
    pathlib.Path(args.out, "leakage.rst").write_text(text)
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
