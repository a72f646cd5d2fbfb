import argparse
import collections
import csv
import os
import re
import sys

# Current that each bump site feeds into the grid, from the sign-off run's static IR solution: the current of every
# branch that leaves a site's feed boxes on M9 or through V8. Feed boxes are read from the solver's own script, and
# each box belongs to the pad on whose 50 um grid it lies.
parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="WORKLOAD=FOLDER of a whole sign-off run")
parser.add_argument("--pitch", type=float, default=50.0)
parser.add_argument("--offset", type=float, default=25.0)
parser.add_argument("--tolerance", type=float, default=0.02, help="allowed gap between the sites' sum and the rail current")
parser.add_argument("--rst", help="write the table here as reStructuredText")
args = parser.parse_args()

SOURCE = re.compile(r'\[list "M9" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]')


def feed_boxes(script):
    with open(script) as handle:
        text = handle.read()
    units = 1000.0
    match = re.search(r"set ::so::sources (.*)", text)
    if not match:
        raise SystemExit(f"bump_currents: no sources in {script}")
    boxes = [tuple(int(value) / units for value in found) for found in SOURCE.findall(match.group(1))]
    if not boxes:
        raise SystemExit(f"bump_currents: no M9 feed boxes in {script}")
    volts = float(re.search(r'set ::so::volts "([0-9.]+)"', text).group(1))
    return boxes, volts


def site_of(box):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    return (round((x - args.offset) / args.pitch), round((y - args.offset) / args.pitch))


def inside(boxes, x, y):
    for index, (left, bottom, right, top) in enumerate(boxes):
        if left - 1e-6 <= x <= right + 1e-6 and bottom - 1e-6 <= y <= top + 1e-6:
            return index
    return None


def rail_current(folder, net):
    boxes, volts = feed_boxes(os.path.join(folder, "ir", f"{net}.tcl"))
    sites = collections.defaultdict(float)
    rows = 0
    with open(os.path.join(folder, "ir", f"{net}.current.csv")) as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if len(header) != 7 or header[-1] != "Current":
            raise SystemExit(f"bump_currents: unexpected header in {net}.current.csv: {header}")
        for row in reader:
            rows += 1
            layers = (row[0], row[3])
            if "M9" not in layers:
                continue
            ends = [inside(boxes, float(row[1]), float(row[2])) if row[0] == "M9" else None,
                    inside(boxes, float(row[4]), float(row[5])) if row[3] == "M9" else None]
            if (ends[0] is None) == (ends[1] is None):
                continue
            box = boxes[ends[0] if ends[0] is not None else ends[1]]
            sites[site_of(box)] += abs(float(row[6]))
    if not rows:
        raise SystemExit(f"bump_currents: {net}.current.csv is empty")
    return sites, volts


def rail_power(folder):
    import json
    with open(os.path.join(folder, "report.json")) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    for name in ("power_mw", "total_power_mw"):
        if name in figures:
            return float(figures[name])
    raise SystemExit(f"bump_currents: no power figure in {folder}/report.json")


table = []
status = 0
for entry in args.runs:
    workload, folder = entry.split("=", 1)
    power = rail_power(folder)
    for net in ("VDD", "VSS"):
        sites, volts = rail_current(folder, net)
        expected = power / 1000.0 / volts
        total = sum(sites.values())
        gap = abs(total - expected) / expected
        verdict = "ok" if gap <= args.tolerance else "MISMATCH"
        if verdict != "ok":
            status = 1
        print(f"{workload} {net}: {len(sites)} sites, {total * 1e3:.2f} mA against {expected * 1e3:.2f} mA "
              f"({power:.2f} mW at {volts} V), {verdict}")
        for site in sorted(sites):
            centre = (args.offset + site[0] * args.pitch, args.offset + site[1] * args.pitch)
            table.append((workload, net, centre, sites[site]))
            print(f"  pad ({centre[0]:.0f}, {centre[1]:.0f}) um: {sites[site] * 1e3:.2f} mA")

if args.rst:
    with open(args.rst, "w") as out:
        out.write(".. list-table:: Current a bump site feeds, static, at TT\n   :header-rows: 1\n\n")
        out.write("   * - Workload\n     - Rail\n     - Pad centre (um)\n     - Current (mA)\n")
        for workload, net, centre, current in table:
            out.write(f"   * - {workload}\n     - {net}\n     - ({centre[0]:.0f}, {centre[1]:.0f})\n"
                      f"     - {current * 1e3:.2f}\n")
sys.exit(status)
