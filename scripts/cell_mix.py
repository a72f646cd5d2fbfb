#!/usr/bin/env python3
"""SLVT instances by kind and hold buffers by the pin that they end at, from a final DEF.

The run record "Release 2.0" compares two layouts with these tables. A hold buffer chain is followed from each
buffer's output through further hold buffers to the pins that it drives; the chain ends at a scan input (SI), at a
data pin (D and the rest), or at an output port. Buffers are counted at their end pins' unit, with the ingress key
store apart. Fill, decap and tap cells and the memories are not counted.

    python3 scripts/cell_mix.py --def build/flow/results/asap7/gqr/base/6_final.def --lef <cell LEFs>
"""
import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "fake")


def read_def(path):
    """Instances with their cells and sources, and each net's connections."""
    cells, sources, nets = {}, {}, {}
    section = None
    text = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    cells[match.group(1)] = match.group(2)
                    source = re.search(r"\+ SOURCE (\w+)", line)
                    sources[match.group(1)] = source.group(1) if source else ""
            elif section == "nets":
                text += line
                if ";" not in line:
                    continue
                record, text = text, ""
                match = re.match(r"\s*-\s+(\S+)", record)
                if match:
                    nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0])
    if not cells or not nets:
        sys.exit(f"cell_mix: no COMPONENTS or NETS section read from {path}")
    return cells, sources, nets


def read_sizes(lefs):
    sizes, macro = {}, None
    for lef in lefs:
        with open(lef) as handle:
            for line in handle:
                match = re.match(r"MACRO (\S+)", line)
                if match:
                    macro = match.group(1)
                match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if match and macro:
                    sizes[macro] = float(match.group(1)) * float(match.group(2))
    return sizes


def unit(name):
    name = name.replace("\\", "")
    if name.startswith("u_ingress.g_key["):
        return "u_ingress.g_key"
    return name.split(".")[0] if "." in name else "(top level)"


def kind(name, cell, source):
    if name.startswith("hold"):
        return "hold buffer"
    if name.startswith(("spare_", "tie_spare_")):
        return "spare cell"
    if name.startswith(("clkbuf", "clkload", "clone")):
        return "clock-tree buffer"
    if source == "TIMING":
        return "repair cell"
    return "synthesized cell"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the hold buffers' areas")
    args = parser.parse_args()
    cells, sources, nets = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    driven = collections.defaultdict(list)
    input_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if pin in ("Y", "QN", "Q"):
                driven[instance].append(net)
            elif pin == "A":
                input_net[instance] = net

    counted = {name: cell for name, cell in cells.items() if not cell.startswith(PHYSICAL)}
    slvt = collections.Counter()
    total = collections.Counter()
    for name, cell in counted.items():
        what = kind(name, cell, sources.get(name, ""))
        total[what] += 1
        slvt[what] += cell.endswith("_SL")
    print(f"SLVT instances: {sum(slvt.values())} of {sum(total.values())}")
    for what in sorted(total, key=lambda item: -total[item]):
        print(f"  {what:20s} {slvt[what]:6d} SLVT of {total[what]:6d}")
    by_unit = collections.Counter(unit(name) for name, cell in counted.items() if cell.endswith("_SL"))
    print("SLVT instances by unit: " + ", ".join(f"{name} {count}" for name, count in by_unit.most_common(8)))

    def ends(buffer, depth=0):
        found = []
        if depth > 50:
            sys.exit(f"cell_mix: hold buffer chain through {buffer} longer than 50")
        for net in driven.get(buffer, []):
            for instance, pin in nets[net]:
                if instance == buffer:
                    continue
                if instance.startswith("hold") and pin == "A":
                    found += ends(instance, depth + 1)
                else:
                    found.append((instance, pin))
        return found

    area = collections.Counter()
    count = collections.Counter()
    missing = set()
    for name, cell in counted.items():
        if not name.startswith("hold"):
            continue
        if cell not in sizes:
            missing.add(cell)
            continue
        pins = ends(name)
        if not pins:
            sys.exit(f"cell_mix: hold buffer {name} drives nothing")
        instance, pin = pins[0]
        end = "SI" if any(p == "SI" for _, p in pins) else ("port" if instance == "PIN" else "D")
        where = "(output port)" if instance == "PIN" else unit(instance)
        area[(end, where)] += sizes[cell]
        count[(end, where)] += 1
    if missing:
        sys.exit(f"cell_mix: no LEF size for {', '.join(sorted(missing))}")
    print(f"hold buffers: {sum(count.values())}, {sum(area.values()):.1f} um2")
    for key in sorted(area, key=lambda item: -area[item]):
        print(f"  {key[0]:4s} {key[1]:20s} {count[key]:6d} {area[key]:8.1f} um2")

    # the hold buffers on paths from input ports: back from each buffer's input through hold and input buffers
    driver = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN" or pin in ("Y", "QN", "Q"):
                driver.setdefault(net, (instance, pin))

    def source(buffer, depth=0):
        net = input_net.get(buffer)
        if net is None or depth > 50:
            return None
        instance, pin = driver.get(net, (None, None))
        if instance == "PIN":
            return re.sub(r"\\?\[\d+\\?\]$", "", pin)
        if instance and instance.startswith(("hold", "input")):
            return source(instance, depth + 1)
        return None

    ports = collections.Counter()
    port_area = 0.0
    for name, cell in counted.items():
        if name.startswith("hold"):
            port = source(name)
            if port:
                ports[port] += 1
                port_area += sizes[cell]
    print(f"hold buffers on paths from input ports: {sum(ports.values())}, {port_area:.1f} um2; "
          + ", ".join(f"{port} {number}" for port, number in ports.most_common(6)))


if __name__ == "__main__":
    main()
