"""Write a design description whose RTL files are the copies under a variant's folder.

usage: variant_json.py DESIGN_JSON FOLDER [PORT=PERIOD_NS ...] > FOLDER/design.json

Every entry of "files" that lies under rtl/ is taken from FOLDER/rtl/ instead; a listed copy that
does not exist is an error. A file that exists only in FOLDER/rtl/ is listed after the package, in
name order. A PORT=PERIOD_NS argument sets that clock's period and target, and a port that is not
a listed clock is an error. Everything else (bench, cases, model, flow) stays as it is.
"""
import json
import os
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    source, folder = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        design = json.load(handle)
    for setting in sys.argv[3:]:
        port, _, period = setting.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not period:
            sys.exit(f"variant_json: {setting} names no clock of {source}")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
    files = []
    for name in design["files"]:
        if name.startswith("rtl/"):
            name = os.path.join(folder, name)
            if not os.path.isfile(name):
                sys.exit(f"variant_json: {name} is missing")
        files.append(name)
    listed = {os.path.basename(name) for name in design["files"]}
    added = sorted(name for name in os.listdir(os.path.join(folder, "rtl"))
                   if name.endswith(".sv") and name not in listed)
    package = next((index for index, name in enumerate(files) if name.endswith("/csid_pkg.sv")), -1)
    files[package + 1:package + 1] = [os.path.join(folder, "rtl", name) for name in added]
    design["files"] = files
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
