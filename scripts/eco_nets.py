#!/usr/bin/env python3
import argparse
import csv
import pathlib
import re
import sys


def read_def(path, wanted_nets):
    """Places of the wanted cells and ports, and the pins and routed wire of the wanted nets."""
    places = {}
    ports = {}
    nets = {}
    units = 1000
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith(("COMPONENTS", "PINS", "NETS")):
                section = line.split()[0]
                continue
            elif line.startswith("END "):
                section = None
                current = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units,
                                                                int(match.group(4)) / units)
            elif section == "PINS":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    current = match.group(1).replace("\\", "")
                placed = re.search(r"PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if placed and current:
                    ports[current] = (int(placed.group(1)) / units, int(placed.group(2)) / units)
            elif section == "NETS":
                match = re.match(r"\s*-\s+(\S+)(.*)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    current = name if name in wanted_nets else None
                    if current:
                        nets[current] = {"pins": [], "wire": {}}
                    line = match.group(2)
                if not current:
                    continue
                for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    if re.fullmatch(r"-?\d+|\*", cell):
                        continue
                    nets[current]["pins"].append((cell.replace("\\", ""), pin))
                for layer, body in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", line):
                    points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", body)
                    length = 0
                    previous = None
                    for x, y in points:
                        x = previous[0] if x == "*" else int(x)
                        y = previous[1] if y == "*" else int(y)
                        if previous:
                            length += abs(x - previous[0]) + abs(y - previous[1])
                        previous = (x, y)
                    nets[current]["wire"][layer] = nets[current]["wire"].get(layer, 0) + length / units
    return places, ports, nets


def main():
    parser = argparse.ArgumentParser(description="Pins, spread and routed wire of the nets of an ECO's connection table.")
    parser.add_argument("--table", type=pathlib.Path, required=True)
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True,
                        help="the layout whose places are read, and whose wires are read with --routed")
    parser.add_argument("--routed", action="store_true", help="also give each net's routed length by layer")
    parser.add_argument("--existing", action="store_true", help="leave out the nets that the layout lacks")
    arguments = parser.parse_args()

    with arguments.table.open() as handle:
        rows = [row for row in csv.DictReader(handle, delimiter="\t")]
    wanted_nets = {row["net"] for row in rows if row["net"] != "-"}
    places, ports, nets = read_def(arguments.def_file, wanted_nets)
    if arguments.existing:
        wanted_nets &= set(nets)
    missing = sorted(wanted_nets - set(nets)) if arguments.routed else []
    if missing:
        print(f"{arguments.def_file}: no net {', '.join(missing)}", file=sys.stderr)
        return 1

    # the pins of each net: those of the table, and with --routed those that the layout gives
    pins = {}
    for row in rows:
        if row["net"] != "-":
            pins.setdefault(row["net"], set()).add((row["instance"], row["pin"]))
    writer = csv.writer(sys.stdout, delimiter="\t", lineterminator="\n")
    header = ["net", "pins", "spread_um"]
    if arguments.routed:
        header += ["routed_um", "layers"]
    writer.writerow(header)
    for net in sorted(wanted_nets):
        members = sorted(set(nets[net]["pins"]) if net in nets else pins[net])
        points = []
        for cell, pin in members:
            if cell == "PIN":
                if pin.replace("\\", "") in ports:
                    points.append(ports[pin.replace("\\", "")])
            elif cell in places:
                points.append(places[cell][1:])
        spread = (max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points)
                  - min(p[1] for p in points)) if points else 0.0
        line = [net, len(members), f"{spread:.1f}"]
        if arguments.routed:
            wire = nets[net]["wire"]
            line += [f"{sum(wire.values()):.1f}", " ".join(sorted(wire))]
        writer.writerow(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
