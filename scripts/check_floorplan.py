#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import pathlib
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_layout as fl
import floorplan_plan

# the floorplan's targets
UTILIZATION_PCT = (45.0, 56.0)
ASPECT_MAX = 1.4
KEEP_OUT_UM = 2.0
CHANNEL_UM = 15.0
CHAIN_COUNT = 16
CHAIN_SPREAD = 0.02
GROUP_SHARE = (0.20, 0.30)
SIGNAL_LAYERS = {f"M{level}" for level in range(1, 8)}
PIN_SIDES = [
    (("cmd_", "prq_"), "west"),
    (("fill_",), "north"),
    (("axi_",), "east"),
    (("reg_", "clk", "rst_n", "scan_", "test_mode"), "south"),
]

# how far the layout may stand from the plan
MEMORY_SLACK_UM = 0.05
REGION_SLACK_UM = 3.0
OUTSIDE_SHARE = 0.001
PIN_SLACK_UM = 0.05
# regions keep this far from the core's edge under a pin stretch, for the port buffers
PORT_STRIP_UM = 3.0
# pins stand at least two tracks of their layer apart, one free track between
PIN_PITCH_TRACKS = 2
LAYER_PITCH_UM = {"M4": 0.048, "M5": 0.048}
CENTROID_UM = 25.0


def read_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def main():
    parser = argparse.ArgumentParser(description="Holds the placed design to the floorplan plan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the flow's settings")
    parser.add_argument("--chains", required=True, help="the chain description")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", default=floorplan_plan.PLAN, help="the floorplan plan")
    arguments = parser.parse_args()

    layout, macros, cells = fl.load(arguments.def_file, arguments.lef, with_nets=True)
    masters = layout.masters
    netlist = fl.Netlist(layout)
    plan = floorplan_plan.load(arguments.plan)
    settings = read_settings(arguments.config)
    origin = (layout.die[0] + plan["core_offset"], layout.die[1] + plan["core_offset"])
    faults = []
    figures = collections.defaultdict(list)

    # outline
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = max(core_width, core_height) / min(core_width, core_height)
    figures["outline"].append(f"core {core_width:.3f} x {core_height:.3f} um, aspect {aspect:.2f}")
    if aspect > ASPECT_MAX:
        faults.append(f"core aspect {aspect:.2f} over {ASPECT_MAX}")
    if max(abs(core[0] - origin[0]), abs(core[1] - origin[1]), abs(core_width - plan["core"][0]),
           abs(core_height - plan["core"][1])) > 0.001:
        faults.append(f"CORE_AREA {settings['CORE_AREA']} is not the plan's core")

    # utilization: cells with taps and memories over the core, fill and decap left out
    area = 0.0
    for component in layout.components:
        view = masters[component.master]
        if not view.block and ("SPACER" in view.kind or component.master.startswith(("FILLER", "DECAP"))):
            continue
        area += view.width * view.height
    utilization = 100.0 * area / (core_width * core_height)
    figures["outline"].append(f"utilization {utilization:.1f}%")
    if not UTILIZATION_PCT[0] <= utilization <= UTILIZATION_PCT[1]:
        faults.append(f"utilization {utilization:.1f}% outside {UTILIZATION_PCT[0]}% to {UTILIZATION_PCT[1]}%")

    # memories: place and orientation as planned, pins facing a channel, keep-outs and channels
    boxes = {macro.name: (macro.x, macro.y, macro.x + macro.width, macro.y + macro.height) for macro in macros}
    by_wrapper = collections.defaultdict(list)
    for macro in macros:
        by_wrapper[fl.wrapper_of(macro)].append(macro)
    for wrapper in sorted(by_wrapper.keys() - plan["memories"].keys()):
        faults.append(f"{by_wrapper[wrapper][0].name}: no place in the plan")
    as_planned = 0
    for wrapper, planned in plan["memories"].items():
        found = by_wrapper.get(wrapper, [])
        if len(found) != 1:
            faults.append(f"wrapper {wrapper} holds {len(found)} memories, not one")
            continue
        macro = found[0]
        x, y = macro.x - origin[0], macro.y - origin[1]
        orientation = floorplan_plan.ORIENTATION_DEF[planned["orientation"]]
        offset = math.hypot(x - planned["at"][0], y - planned["at"][1])
        if macro.orientation != orientation:
            faults.append(f"{macro.name}: orientation {macro.orientation}, planned {orientation}")
        if offset > MEMORY_SLACK_UM:
            faults.append(f"{macro.name}: at ({x:.3f}, {y:.3f}), {offset:.3f} um from the planned "
                          f"({planned['at'][0]:.3f}, {planned['at'][1]:.3f})")
        as_planned += macro.orientation == orientation and offset <= MEMORY_SLACK_UM
    figures["outline"].append(f"{as_planned} of {len(plan['memories'])} memories as planned")
    for macro in macros:
        name = macro.name
        left, bottom, right, top = boxes[name]
        view = masters[macro.master]
        pins_x = statistics.mean(x for x, _ in view.pins.values()) if view.pins else None
        pins_west = pins_x is not None and pins_x < view.width / 2
        if macro.orientation in ("FN", "S"):
            pins_west = not pins_west
        neighbours = [box for other, box in boxes.items() if other != name and box[1] < top and bottom < box[3]]
        west = min([left - box[2] for box in neighbours if box[2] <= left] + [left - core[0]])
        east = min([box[0] - right for box in neighbours if box[0] >= right] + [core[2] - right])
        facing = west if pins_west else east
        if facing < CHANNEL_UM:
            faults.append(f"{name}: its pins face {facing:.1f} um, under {CHANNEL_UM} um")
        for gap, side in ((west, "west"), (east, "east")):
            if 0.01 < gap < CHANNEL_UM:
                faults.append(f"{name}: {gap:.1f} um channel on its {side} side, under {CHANNEL_UM} um")
    reach = KEEP_OUT_UM - 0.01
    for cell in cells:
        if masters[cell.master].kind.split()[:1] != ["CORE"]:
            continue
        right, top = cell.x + cell.width, cell.y + cell.height
        for macro, box in boxes.items():
            if cell.x < box[2] + reach and box[0] - reach < right and cell.y < box[3] + reach and box[1] - reach < top:
                faults.append(f"{cell.name} lies within {KEEP_OUT_UM} um of {macro}")
                break

    # regions clear of the core's edge under the pin stretches
    width, height = plan["core"]
    for entry in plan["pins"]:
        low, high = entry["span"]
        for unit, planned in plan["units"].items():
            for x0, y0, x1, y1 in planned["boxes"]:
                along = (y0, y1) if entry["edge"] in ("west", "east") else (x0, x1)
                gap = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}[entry["edge"]]
                if along[0] < high and low < along[1] and gap < PORT_STRIP_UM - 0.001:
                    faults.append(f"{unit}: region box ({x0}, {y0}) to ({x1}, {y1}) is {gap:.2f} um from the "
                                  f"{entry['edge']} edge under the pins at {low} to {high} um, under {PORT_STRIP_UM} um")

    # units: cells inside their region, centroid near the planned one
    placement = fl.unit_placement(plan, cells, origin, REGION_SLACK_UM)
    for unit, planned in plan["units"].items():
        measured = placement[unit]
        if measured is None:
            faults.append(f"{unit}: no cell of the unit in the layout")
            continue
        outside = sorted(measured["outside"], key=lambda entry: -entry[1])
        x, y = measured["centroid"]
        left, bottom, right, top = planned["bounds"]
        distance = math.hypot(x - planned["centroid"][0], y - planned["centroid"][1])
        figures["units"].append(f"{unit} {100 * (1 - len(outside) / measured['cells']):.1f}% inside, "
                                f"centroid ({x:.1f}, {y:.1f}) {distance:.1f} um off")
        if len(outside) > OUTSIDE_SHARE * measured["cells"]:
            faults.append(f"{unit}: {len(outside)} of {measured['cells']} cells outside its region, up to "
                          f"{max(distance for _, distance in outside):.2f} um, such as "
                          + ", ".join(name for name, _ in outside[:3]))
        if not (left <= x <= right and bottom <= y <= top):
            faults.append(f"{unit}: centroid ({x:.1f}, {y:.1f}) outside the region's bounds "
                          f"({left:.1f}, {bottom:.1f}) to ({right:.1f}, {top:.1f})")
        if distance > CENTROID_UM:
            faults.append(f"{unit}: centroid ({x:.1f}, {y:.1f}) {distance:.1f} um from the planned "
                          f"({planned['centroid'][0]:.1f}, {planned['centroid'][1]:.1f}), over {CENTROID_UM:.0f} um")

    # pins by edge
    sides = {}
    for pin in layout.pins:
        side = fl.pin_edge(pin, layout.die)
        sides[side] = sides.get(side, 0) + 1
        wanted = next((edge for prefixes, edge in PIN_SIDES if pin.name.startswith(prefixes)), None)
        if wanted is None:
            faults.append(f"pin {pin.name} has no planned edge")
        elif side != wanted:
            faults.append(f"pin {pin.name} is on the {side} edge, planned {wanted}")
        if not set(pin.layers) <= SIGNAL_LAYERS:
            faults.append(f"pin {pin.name} on {', '.join(pin.layers)}, above M7")
    figures["outline"].append("pins " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))

    # spacing of neighbouring pins along each edge
    origin_die = (layout.die[0], layout.die[1])
    for side in sorted(sides):
        row = sorted((fl.along_edge(pin, side, origin_die), pin) for pin in layout.pins
                     if fl.pin_edge(pin, layout.die) == side)
        closest = None
        for (before, first), (after, second) in zip(row, row[1:]):
            layer = (second.layers or ["M4"])[0]
            least = PIN_PITCH_TRACKS * LAYER_PITCH_UM.get(layer, 0.048)
            if after - before < least - 0.001:
                faults.append(f"pins {first.name} and {second.name} on the {side} edge {after - before:.3f} um "
                              f"apart, under {PIN_PITCH_TRACKS} tracks of {layer}")
            closest = after - before if closest is None else min(closest, after - before)
        if closest is not None:
            figures["outline"].append(f"closest pins {side} {closest:.3f} um")

    # pin groups: each in its share of the edge's span, in the planned order
    ports = {pin.name: pin for pin in layout.pins}
    slots = floorplan_plan.pin_slots(plan, ports)
    grouped = {name for _, _, _, names in slots.values() for name in names}
    for name in sorted(ports.keys() - grouped):
        faults.append(f"pin {name} is in no pin group of the plan")
    for group, (edge, start, end, names) in slots.items():
        missing = [name for name in names if name not in ports]
        if missing:
            faults.append(f"pin group {group}: {len(missing)} planned pins not in the layout, such as {missing[0]}")
        present = [(name, fl.along_edge(ports[name], edge, origin)) for name in names if name in ports]
        if not present:
            continue
        stray = [(name, at) for name, at in present if fl.pin_edge(ports[name], layout.die) != edge
                 or not start - PIN_SLACK_UM <= at <= end + PIN_SLACK_UM]
        if stray:
            faults.append(f"pin group {group}: {len(stray)} of {len(present)} pins outside {start:.2f} to {end:.2f} um "
                          f"of the {edge} edge, such as {stray[0][0]} at {stray[0][1]:.2f} um")
        turns = [(before, after) for before, after in zip(present, present[1:]) if after[1] <= before[1]]
        if turns:
            (first, first_at), (second, second_at) = turns[0]
            faults.append(f"pin group {group}: {len(turns)} of {len(present) - 1} neighbouring pins out of the planned "
                          f"order, such as {second} at {second_at:.2f} um, planned after {first} at {first_at:.2f} um")
        positions = [at for _, at in present]
        figures["pin groups"].append(f"{group} {edge} {min(positions):.1f} to {max(positions):.1f} um")

    # distance from the pins to the first registers or unit cells behind them
    for prefix, planned in plan["pin_distance_um"].items():
        distances = [fl.pin_distance(netlist, plan, pin) for pin in layout.pins if pin.name.startswith(prefix)]
        measured = [distance for distance in distances if distance is not None]
        if not measured:
            faults.append(f"pins {prefix}*: no register or unit cell found behind them")
            continue
        median = statistics.median(measured)
        figures["pin distance, median"].append(f"{prefix} {median:.1f} um over {len(measured)} pins")
        if median > planned:
            faults.append(f"pins {prefix}*: {median:.1f} um from the logic behind them, median of {len(measured)}, "
                          f"planned {planned} um at most")

    # buses
    # A bit runs from its driver in one end through cells without a unit name to its farthest load in the other.
    for bus in plan["buses"]:
        lengths = fl.bus_lengths(netlist, plan, bus)
        if not lengths:
            faults.append(f"bus '{bus['name']}': no net from {bus['from']} to {' '.join(bus['to'])}")
            continue
        median = statistics.median(lengths)
        figures["buses, median"].append(f"{bus['name']} {median:.1f} um over {len(lengths)} nets")
        if median > bus["length_um"]:
            faults.append(f"bus '{bus['name']}': {median:.1f} um, median of {len(lengths)} nets, "
                          f"planned {bus['length_um']} um at most")

    # signal layers
    for variable in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"):
        if settings.get(variable) not in SIGNAL_LAYERS:
            faults.append(f"{variable} is {settings.get(variable)}, not one of M1 to M7")
    if layout.wire_layers - SIGNAL_LAYERS:
        faults.append(f"signal wires on {', '.join(sorted(layout.wire_layers - SIGNAL_LAYERS))}")

    # scan chains
    description = json.loads(pathlib.Path(arguments.chains).read_text())
    chains = description["chains"]
    lengths = [chain["length"] for chain in chains]
    figures["scan"].append(f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops")
    if len(chains) != CHAIN_COUNT:
        faults.append(f"{len(chains)} chains, not {CHAIN_COUNT}")
    if max(lengths) - min(lengths) > CHAIN_SPREAD * max(lengths):
        faults.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by over {100 * CHAIN_SPREAD:.0f}%")

    def master_of(name):
        return netlist.cells[name].master if name in netlist.cells else ""

    chained = set()
    counts = {}
    for chain in chains:
        previous = None
        driver = ("PIN", chain["scan_in"])
        latches = iter(chain["lockup_latches"])
        for cell in chain["cells"]:
            name = cell["name"].replace("\\", "")
            chained.add(name)
            counts[cell["group"]] = counts.get(cell["group"], 0) + 1
            if not master_of(name).startswith("SDFH"):
                faults.append(f"chain {chain['chain']}: {name} is no scan flop of the layout")
                continue
            if previous is not None and cell["group"] != previous["group"]:
                latch = next(latches, None)
                if latch is None or latch["after"].replace("\\", "") != previous["name"].replace("\\", ""):
                    faults.append(f"chain {chain['chain']}: no lockup latch between {previous['name']} and {name}")
                    break
                if not master_of(latch["name"]).startswith("DLLx1"):
                    faults.append(f"chain {chain['chain']}: lockup latch {latch['name']} is no DLLx1")
                if source_of(netlist, (latch["name"], "D")) != driver:
                    faults.append(f"chain {chain['chain']}: {latch['name']} does not take {previous['name']}")
                driver = (latch["name"], "Q")
            if source_of(netlist, (name, "SI")) != driver:
                faults.append(f"chain {chain['chain']}: {name} does not shift from {driver[1] if driver[0] == 'PIN' else driver[0]}")
            driver = (name, "QN")
            previous = cell
        if source_of(netlist, ("PIN", chain["scan_out"])) != driver:
            faults.append(f"chain {chain['chain']}: {chain['scan_out']} is not driven by the chain's end")
        if re.search(r"(^|\.)stage1(\[\d+\])?\$", chain["cells"][-1]["name"].replace("\\", "")):
            faults.append(f"chain {chain['chain']} ends on the synchronizer stage {chain['cells'][-1]['name']}")
    unchained = [cell.name for cell in cells if cell.master.startswith("SDFH") and cell.name not in chained]
    if unchained:
        faults.append(f"{len(unchained)} scan flops in no chain, such as {unchained[0]}")
    flops = sum(counts.get(group, 0) for group in "0123")
    for group in "0123":
        share = counts.get(group, 0) / flops if flops else 0.0
        figures["scan"].append(f"group {group} {100 * share:.1f}%")
        if not GROUP_SHARE[0] <= share <= GROUP_SHARE[1]:
            faults.append(f"shift group {group} holds {100 * share:.1f}% of the group flops, outside 20% to 30%")

    for topic, entries in figures.items():
        print(f"{topic}: " + "; ".join(entries))
    for fault in faults[:50]:
        print(f"FAIL {fault}")
    if len(faults) > 50:
        print(f"FAIL and {len(faults) - 50} more")
    if faults:
        sys.exit(1)
    print("floorplan and scan targets met")


def source_of(netlist, terminal):
    """The cell output or input port behind a pin, through the buffers and pairs of inverters that repair
    adds; an odd number of inverters is no source."""
    net = netlist.layout.nets.get(terminal)
    inverted = False
    for _ in range(64):
        found = netlist.driver(net)
        if found is None:
            return None
        instance, _ = found
        master = netlist.cells[instance].master if instance != "PIN" else ""
        if master.startswith(("BUF", "HB", "INV", "CKINV")):
            inverted ^= master.startswith(("INV", "CKINV"))
            net = netlist.layout.nets.get((instance, "A"))
            continue
        return None if inverted else found
    return None


if __name__ == "__main__":
    main()
