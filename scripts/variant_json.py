"""Write a design description whose RTL files are the copies under a variant's folder.

usage: variant_json.py DESIGN_JSON FOLDER > FOLDER/design.json

Every entry of "files" that lies under rtl/ is taken from FOLDER/rtl/ instead; a listed copy that
does not exist is an error. A file that exists only in FOLDER/rtl/ is listed after the package, in
name order. Everything else (bench, cases, model, flow) stays as it is.
"""
import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, folder = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        design = json.load(handle)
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
