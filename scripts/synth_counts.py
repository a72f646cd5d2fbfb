#!/usr/bin/env python3
import argparse
import json
import pathlib
import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def cell_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = pathlib.Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.M | re.S):
            sizes[name] = float(width) * float(height)
    return sizes


def instances(netlist, sizes):
    """(unit, master) of every cell instance; a unit is the first part of a flattened name."""
    found = []
    for master, name in INSTANCE.findall(pathlib.Path(netlist).read_text()):
        if master not in sizes:
            continue
        name = name.lstrip("\\")
        unit = name.split(".")[0] if "." in name else "(top)"
        found.append((unit, master))
    return found


def main():
    parser = argparse.ArgumentParser(description="Cells and area by unit, and flops by shift group.")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", help="chain description of a placed run, for the shift groups")
    arguments = parser.parse_args()

    sizes = cell_sizes(arguments.lef)
    units = {}
    for unit, master in instances(arguments.netlist, sizes):
        count, area, flops, memories = units.get(unit, (0, 0.0, 0, 0))
        block = master.startswith(("fakeram", "fakeregfile"))
        units[unit] = (count + (not block), area + (0.0 if block else sizes[master]),
                       flops + master.startswith(("DFF", "SDF")), memories + block)

    print("| Unit | Cells | Area (um2) | Flops | Memories |")
    print("|---|---:|---:|---:|---:|")
    total = [0, 0.0, 0, 0]
    for unit, figures in sorted(units.items(), key=lambda item: -item[1][0]):
        print(f"| {unit} | {figures[0]} | {figures[1]:.1f} | {figures[2]} | {figures[3]} |")
        total = [a + b for a, b in zip(total, figures)]
    print(f"| Total | {total[0]} | {total[1]:.1f} | {total[2]} | {total[3]} |")

    if arguments.chains:
        description = json.loads(pathlib.Path(arguments.chains).read_text())
        groups = description["group_flops"]
        core = sum(groups.get(group, 0) for group in "0123")
        print()
        print("| Shift group | Scan flops | Share of groups 0 to 3 |")
        print("|---|---:|---:|")
        for group, count in groups.items():
            share = f"{100.0 * count / core:.1f}%" if group in "0123" else ""
            print(f"| {group} | {count} | {share} |")


if __name__ == "__main__":
    main()
