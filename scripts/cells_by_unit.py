import collections
import re
import sys

# yosys stat per uniquified module, named module$csid.path.to.instance
units = collections.Counter()
flops = collections.Counter()
module = None
for line in open(sys.argv[1]):
    if line.startswith("=== design hierarchy ==="):
        break
    header = re.match(r"^=== (\S+) ===", line)
    if header:
        name = header.group(1)
        path = name.split("$", 1)[1].split(".")[1:] if "$" in name else []
        module = path[0] if path else "top level"
        if path and path[0] == "u_engine" and len(path) > 1:
            module = "u_engine." + path[1]
        continue
    cell = re.match(r"^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\S+|fakeram\S*)\s*$", line)
    if cell and module:
        count = int(cell.group(1))
        units[module] += count
        if cell.group(2).startswith(("DFF", "SDF")):
            flops[module] += count

if not units:
    sys.exit("cells_by_unit: no cells found in " + sys.argv[1])
total = sum(units.values())
print(f"{'unit':28s}{'cells':>9s}{'flops':>8s}")
for unit, count in units.most_common():
    print(f"{unit:28s}{count:9d}{flops[unit]:8d}")
print(f"{'total':28s}{total:9d}{sum(flops.values()):8d}")
