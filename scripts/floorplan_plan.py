#!/usr/bin/env python3
"""The floorplan plan (flow/floorplan_plan.json): reading it, the unit of a cell, and the plan as Tcl.

Run as a script it prints the plan as Tcl variables for the flow's floorplan, memory, region and pin steps:
    python3 scripts/floorplan_plan.py flow/floorplan_plan.json
"""
import json
import pathlib
import re
import sys

PLAN = pathlib.Path(__file__).resolve().parent.parent / "flow" / "floorplan_plan.json"
ORIENTATION_DEF = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}


def load(path=PLAN):
    plan = json.loads(pathlib.Path(path).read_text())
    for name, unit in plan["units"].items():
        boxes = unit["boxes"]
        unit["area"] = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)
        unit["centroid"] = (
            sum((x1 - x0) * (y1 - y0) * (x0 + x1) / 2 for x0, y0, x1, y1 in boxes) / unit["area"],
            sum((x1 - x0) * (y1 - y0) * (y0 + y1) / 2 for x0, y0, x1, y1 in boxes) / unit["area"],
        )
        unit["bounds"] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                          max(b[2] for b in boxes), max(b[3] for b in boxes))
    return plan


def unit_prefixes(plan):
    """Unit names, longest first, so that a cell of the fetch slots is not taken for the miss tracker."""
    return sorted(plan["units"], key=len, reverse=True)


def unit_of_name(plan, name):
    """The planned unit whose hierarchy holds a cell, or None."""
    name = name.replace("\\", "")
    for unit in unit_prefixes(plan):
        if name.startswith(unit + "."):
            return unit
    return None


def guests(plan):
    """Name prefixes of cells that stand in another unit's region, with that unit: the memory wrappers and the
    plan's own guests."""
    found = {name + ".": memory["unit"] for name, memory in plan["memories"].items()}
    found.update(plan.get("guests", {}))
    return found


def region_of_name(plan, name):
    """The unit whose region a cell stands in by its name: a guest's host, else its own unit, or None."""
    name = name.replace("\\", "")
    for prefix, host in guests(plan).items():
        if name.startswith(prefix):
            return host
    return unit_of_name(plan, name)


def inside(boxes, x, y, slack=0.0):
    return any(x0 - slack <= x <= x1 + slack and y0 - slack <= y <= y1 + slack for x0, y0, x1, y1 in boxes)


def group_ports(plan, group, ports):
    """A pin group's ports in their planned order along the edge, from the lower end up: listed ports in
    turn, each bus by ascending bit, interleaved buses bit by bit. Bus patterns are matched in ports."""
    entry = plan["pin_groups"][group]
    if "interleave" in entry:
        return [f"{bus}[{bit}]" for bit in range(entry["width"]) for bus in entry["interleave"]]
    names = []
    for pattern in entry["ports"]:
        if not pattern.endswith("[*]"):
            names.append(pattern)
            continue
        bus = re.compile(re.escape(pattern[:-3]) + r"\[(\d+)\]")
        bits = sorted(int(match.group(1)) for match in map(bus.fullmatch, ports) if match)
        names += [f"{pattern[:-3]}[{bit}]" for bit in bits]
    return names


def pin_slots(plan, ports):
    """Each pin group's edge, stretch and ports in order. An edge entry's span is shared among its groups by
    pin count, in the listed order, as the flow's pin step does."""
    slots = {}
    for entry in plan["pins"]:
        lists = [group_ports(plan, group, ports) for group in entry["groups"]]
        total = sum(len(names) for names in lists)
        start, length = entry["span"][0], entry["span"][1] - entry["span"][0]
        for group, names in zip(entry["groups"], lists):
            end = start + length * len(names) / total
            slots[group] = (entry["edge"], start, end, names)
            start = end
    return slots


def tcl_list(values):
    return "{" + " ".join(tcl_word(value) for value in values) + "}"


def tcl_word(value):
    if isinstance(value, (list, tuple)):
        return tcl_list(value)
    if isinstance(value, float):
        return f"{value:.3f}"
    text = str(value)
    if re.fullmatch(r"[A-Za-z0-9_.:*\-]+", text):
        return text
    return "{" + text + "}"


def as_tcl(plan):
    lines = ["# the floorplan plan as Tcl, written by scripts/floorplan_plan.py from flow/floorplan_plan.json"]
    lines.append(f"set ::plan_offset {plan['core_offset']}")
    lines.append(f"set ::plan_halo {plan['memory_halo']}")
    memories = []
    for name, memory in plan["memories"].items():
        memories += [name, [memory["at"][0], memory["at"][1], memory["orientation"]]]
    lines.append(f"set ::plan_memories {tcl_list(memories)}")
    units = []
    for name in unit_prefixes(plan):
        units += [name, plan["units"][name]["boxes"]]
    lines.append(f"set ::plan_units {tcl_list(units)}")
    pairs = [word for pair in guests(plan).items() for word in pair]
    lines.append(f"set ::plan_guests {tcl_list(pairs)}")
    edges = []
    for edge in plan["pins"]:
        edges.append([edge["edge"], edge["span"][0], edge["span"][1], edge["layer"], edge["groups"]])
    lines.append(f"set ::plan_edges {tcl_list(edges)}")
    groups = []
    for name, group in plan["pin_groups"].items():
        if "interleave" in group:
            groups += [name, ["interleave", group["interleave"], group["width"]]]
        else:
            groups += [name, ["ports", group["ports"]]]
    lines.append(f"set ::plan_pin_groups {tcl_list(groups)}")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.stdout.write(as_tcl(load(sys.argv[1] if len(sys.argv) > 1 else PLAN)))
