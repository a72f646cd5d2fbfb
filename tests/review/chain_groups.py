#!/usr/bin/env python3
import argparse
import json
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[\w$.\[\]]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
PASS_THROUGH = ("BUF", "INV", "HB", "CKINV")


def clean(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module ")) + 1:]
    cells = {}
    drivers = {}
    for match in CELL.finditer(body):
        kind, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        if kind in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {pin: clean(net) for pin, net in PIN.findall(pins)}
        cells[name] = (kind, connections)
        for pin, net in connections.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
    assigns = dict((clean(a), clean(b)) for a, b in re.findall(r"assign\s+(\S+)\s*=\s*(\S+?)\s*;", body))
    return cells, drivers, assigns


def driver(net, drivers, assigns):
    seen = 0
    while net not in drivers and net in assigns and seen < 10:
        net = assigns[net]
        seen += 1
    return drivers.get(net), net


def clock_group(net, cells, drivers, assigns):
    for _ in range(200):
        found, net = driver(net, drivers, assigns)
        if found is None:
            return "reg" if net == "reg_clk" else f"port {net}"
        name, pin = found
        kind = cells[name][0]
        match = re.match(r"u_clock_mux(\d)\.u_mux$", name)
        if match:
            return match.group(1)
        if kind.startswith("ICG"):
            net = cells[name][1]["CLK"]
        elif kind.startswith(PASS_THROUGH):
            net = cells[name][1]["A"]
        else:
            return f"cell {name} ({kind})"
    return "too deep"


def previous_flop(net, cells, drivers, assigns):
    """The scan element that feeds a scan input or scan output, with the lockup latches passed on the way."""
    latches = []
    for _ in range(200):
        found, net = driver(net, drivers, assigns)
        if found is None:
            return net, latches
        name, pin = found
        kind = cells[name][0]
        if kind.startswith("SDF"):
            return name, latches
        if kind.startswith("DLL"):
            latches.append(name)
            net = cells[name][1]["D"]
        elif kind.startswith(PASS_THROUGH):
            net = cells[name][1]["A"]
        else:
            return f"cell {name} ({kind})", latches
    return "too deep", latches


def main():
    parser = argparse.ArgumentParser(description="Shift groups and lockup latches of every chain in a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--show", nargs="*", default=[], help="regular expressions of flops to report")
    arguments = parser.parse_args()

    cells, drivers, assigns = read_netlist(arguments.netlist)
    description = json.load(open(arguments.chains))
    errors = []
    groups = {}
    order = ["0", "1", "2", "3", "reg"]
    crossings = 0

    for chain in description["chains"]:
        walked = []
        net = chain["scan_out"]
        while True:
            element, latches = previous_flop(net, cells, drivers, assigns)
            if walked:
                walked[-1]["latches"] = latches
            if element == chain["scan_in"]:
                break
            if element not in cells:
                errors.append(f"chain {chain['chain']}: the scan path reaches {element}")
                break
            kind, connections = cells[element]
            group = clock_group(connections["CLK"], cells, drivers, assigns)
            groups[element] = group
            walked.append({"name": element, "group": group, "latches": []})
            net = connections["SI"]
        walked.reverse()
        names = [cell["name"] for cell in walked]
        if names != [cell["name"] for cell in chain["cells"]]:
            errors.append(f"chain {chain['chain']}: {len(names)} flops in the netlist differ from the description's "
                          f"{len(chain['cells'])}")
        for index, cell in enumerate(chain["cells"][:len(walked)]):
            if cell["group"] != walked[index]["group"]:
                errors.append(f"chain {chain['chain']}: {cell['name']} is clocked by group {walked[index]['group']}, "
                              f"described as {cell['group']}")
        for earlier, later in zip(walked, walked[1:]):
            # latches found behind the later flop's scan input belong to the link from the earlier one
            link = later["latches"]
            if earlier["group"] == later["group"]:
                if link:
                    errors.append(f"chain {chain['chain']}: latch {link} inside group {earlier['group']}")
                continue
            crossings += 1
            if earlier["group"] not in order or later["group"] not in order or \
                    order.index(later["group"]) != order.index(earlier["group"]) + 1:
                errors.append(f"chain {chain['chain']}: {earlier['name']} (group {earlier['group']}) to "
                              f"{later['name']} (group {later['group']}) is no step to the next group")
            if len(link) != 1:
                errors.append(f"chain {chain['chain']}: {earlier['name']} (group {earlier['group']}) to "
                              f"{later['name']} (group {later['group']}) passes {len(link)} lockup latches")
                continue
            latch_group = clock_group(cells[link[0]][1]["CLK"], cells, drivers, assigns)
            if latch_group != earlier["group"]:
                errors.append(f"chain {chain['chain']}: latch {link[0]} is clocked by group {latch_group}, "
                              f"not by the launching group {earlier['group']}")
        for pattern in arguments.show:
            for index, cell in enumerate(walked):
                if re.search(pattern, cell["name"]):
                    before = walked[index - 1]["name"] if index else chain["scan_in"]
                    after = walked[index + 1]["name"] if index + 1 < len(walked) else chain["scan_out"]
                    print(f"flop {cell['name']}: chain {chain['chain']} place {index}, group {cell['group']}, "
                          f"after {before}, before {after}")

    counts = {group: sum(1 for value in groups.values() if value == group) for group in order}
    print(f"chains {len(description['chains'])}, scan flops {len(groups)}, groups {counts}, "
          f"group crossings {crossings}")
    for error in errors[:20]:
        print(f"CHAIN ERROR {error}")
    print("CHAIN GROUPS PASS" if not errors else f"CHAIN GROUPS FAIL ({len(errors)} errors)")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
