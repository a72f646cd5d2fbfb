#!/usr/bin/env python3
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import floorplan_plan


def section(text, title, level="~"):
    start = text.index(f"\n{title}\n{level * len(title)}\n")
    ends = r"-" if level == "-" else r"~-"
    following = re.search(r"\n[^\n]+\n[" + ends + r"]{3,}\n", text[start + len(title) + 2:])
    return text[start:start + len(title) + 2 + following.start()] if following else text[start:]


def list_table(text):
    """Rows of the first list-table in the text, each a list of cell strings, header first."""
    body = text[text.index(".. list-table::"):]
    rows = []
    for block in re.split(r"\n   \* - ", body)[1:]:
        block = re.split(r"\n\n(?!   )", block)[0]
        cells = [" ".join(cell.split()) for cell in re.split(r"\n     - ", block)]
        rows.append(cells)
    return rows


def number(cell):
    return float(cell.replace(",", ""))


def main():
    parser = argparse.ArgumentParser(description="The floorplan tables of the specification against the plan file.")
    parser.add_argument("--spec", default=os.path.join(ROOT, "doc", "specification.rst"))
    parser.add_argument("--plan", default=str(floorplan_plan.PLAN))
    arguments = parser.parse_args()
    text = open(arguments.spec).read()
    plan = floorplan_plan.load(arguments.plan)
    floorplan = section(text, "Floorplan", "-")
    faults = []

    # buses: names and planned lengths
    planned = {bus["name"].lower(): bus["length_um"] for bus in plan["buses"]}
    rows = list_table(section(floorplan, "Buses"))[1:]
    written = {row[0].lower(): number(row[-1]) for row in rows}
    for name, length in planned.items():
        if name not in written:
            faults.append(f"bus '{name}' of the plan is not in the specification's table")
        elif abs(written[name] - length) > 0.01:
            faults.append(f"bus '{name}': {written[name]:g} um in the specification, {length:g} um in the plan")
    for name in written.keys() - planned.keys():
        faults.append(f"bus '{name}' of the specification is not in the plan")

    # regions: area and centroid in unit order
    rows = list_table(section(floorplan, "Regions"))[1:]
    units = list(plan["units"])
    if len(rows) != len(units):
        faults.append(f"{len(rows)} regions in the specification, {len(units)} in the plan")
    for row in rows:
        area, centroid = number(row[2]), tuple(float(value) for value in re.findall(r"-?[\d.]+", row[5]))
        match = [unit for unit in units if abs(plan["units"][unit]["area"] - area) < 1.0
                 and all(abs(a - b) < 0.11 for a, b in zip(plan["units"][unit]["centroid"], centroid))]
        if not match:
            faults.append(f"region '{row[0]}': area {area:g} um2 and centroid {centroid} match no region of the plan")

    # memories: lower-left corners
    rows = list_table(section(floorplan, "Memories"))[1:]
    corners = {(round(memory["at"][0], 2), round(memory["at"][1], 2)) for memory in plan["memories"].values()}
    listed = set()
    for row in rows:
        for x, y in re.findall(r"\((-?[\d.]+), (-?[\d.]+)\)", row[1]):
            listed.add((round(float(x), 2), round(float(y), 2)))
    for corner in sorted(corners ^ listed):
        faults.append(f"memory corner {corner} is in {'the plan' if corner in corners else 'the specification'} only")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"specification and plan agree: {len(planned)} buses, {len(units)} regions, {len(corners)} memory corners")


if __name__ == "__main__":
    main()
