#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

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
ORIENTATIONS = {
    "u_st_data": "N", "u_st_tag0": "N", "u_st_tag1": "N",
    "u_cd_data0": "FN", "u_cd_tag0": "FN", "u_cd_data1": "N", "u_cd_tag1": "N",
    "u_stg0": "N", "u_stg1": "N", "u_qs0": "N", "u_qs1": "N", "u_s2_data": "N",
}


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            kind = re.search(r"CLASS\s+(\w+(?:\s+\w+)?)", body)
            pins = []
            outputs = set()
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                    outputs.add(pin.group(1))
                xs = [float(value) for value in re.findall(r"RECT\s+(\S+)\s+\S+\s+(\S+)", pin.group(2)) for value in value]
                if xs:
                    pins.append(sum(xs) / len(xs))
            masters[match.group(1)] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": kind.group(1).split()[0] if kind else "", "kind": kind.group(1) if kind else "",
                "pins_x": sum(pins) / len(pins) if pins else None,
                "outputs": outputs,
            }
    return masters


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = [tuple(float(value) / units for value in match) for match in
            re.findall(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", text, re.M)]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s[^;]*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\w+)", section):
        name, master, status, x, y, orientation = match.groups()
        components[name.replace("\\", "")] = (master, status, float(x) / units, float(y) / units, orientation)
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", block)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", block)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", block)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", block)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", block):
            continue
        if name and place:
            pins[name.group(1)] = (float(place.group(1)) / units, float(place.group(2)) / units, layers,
                                   direction.group(1) if direction else "")
    nets = {}
    members = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    wires = set()
    for block in section.split(";"):
        name = re.search(r"-\s+(\S+)", block)
        if not name:
            continue
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block):
            terminal = (instance.replace("\\", ""), pin)
            nets[terminal] = name.group(1)
            members.setdefault(name.group(1), []).append(terminal)
        wires.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", block))
    return die, rows, components, pins, (nets, members), wires


def read_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def main():
    parser = argparse.ArgumentParser(description="Holds the placed design to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the flow's settings")
    parser.add_argument("--chains", required=True, help="the chain description")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lef)
    die, rows, components, pins, connections, wires = read_def(arguments.def_file)
    source = Sources(connections, components, masters, {name for name, pin in pins.items() if pin[3] == "INPUT"})
    settings = read_settings(arguments.config)
    faults = []
    figures = []

    # outline
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = max(core_width, core_height) / min(core_width, core_height)
    figures.append(f"core {core_width:.3f} x {core_height:.3f} um, aspect {aspect:.2f}")
    if aspect > ASPECT_MAX:
        faults.append(f"core aspect {aspect:.2f} over {ASPECT_MAX}")

    # utilization: cells with taps and memories over the core, fill and decap left out
    area = 0.0
    macros = {}
    for name, (master, status, x, y, orientation) in components.items():
        view = masters.get(master)
        if view is None:
            faults.append(f"{name}: no LEF view of {master}")
            continue
        if view["class"] == "BLOCK":
            macros[name] = (master, x, y, orientation, view)
        elif "SPACER" in view["kind"] or master.startswith(("FILLER", "DECAP")):
            continue
        area += view["width"] * view["height"]
    utilization = 100.0 * area / (core_width * core_height)
    figures.append(f"utilization {utilization:.1f}%")
    if not UTILIZATION_PCT[0] <= utilization <= UTILIZATION_PCT[1]:
        faults.append(f"utilization {utilization:.1f}% outside {UTILIZATION_PCT[0]}% to {UTILIZATION_PCT[1]}%")

    # memories: orientation as planned, pins facing a channel, keep-outs and channels
    boxes = {}
    for name, (master, x, y, orientation, view) in macros.items():
        turned = orientation in ("E", "W", "FE", "FW")
        width, height = (view["height"], view["width"]) if turned else (view["width"], view["height"])
        boxes[name] = (x, y, x + width, y + height)
        wrapper = name.split(".")[0]
        if ORIENTATIONS.get(wrapper) != orientation:
            faults.append(f"{name}: orientation {orientation}, planned {ORIENTATIONS.get(wrapper)}")
    for name, (left, bottom, right, top) in boxes.items():
        master, x, y, orientation, view = macros[name]
        pins_west = view["pins_x"] is not None and view["pins_x"] < view["width"] / 2
        if orientation in ("FN", "S"):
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
    for name, (master, status, x, y, orientation) in components.items():
        view = masters.get(master)
        if view is None or view["class"] != "CORE":
            continue
        right, top = x + view["width"], y + view["height"]
        reach = KEEP_OUT_UM - 0.01
        for macro, box in boxes.items():
            if x < box[2] + reach and box[0] - reach < right and y < box[3] + reach and box[1] - reach < top:
                faults.append(f"{name} lies within {KEEP_OUT_UM} um of {macro}")
                break

    # pins by edge
    sides = {}
    for name, (x, y, layers, direction) in pins.items():
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        sides[side] = sides.get(side, 0) + 1
        wanted = next((edge for prefixes, edge in PIN_SIDES if name.startswith(prefixes)), None)
        if wanted is None:
            faults.append(f"pin {name} has no planned edge")
        elif side != wanted:
            faults.append(f"pin {name} is on the {side} edge, planned {wanted}")
        if not set(layers) <= SIGNAL_LAYERS:
            faults.append(f"pin {name} on {', '.join(layers)}, above M7")
    figures.append("pins " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))

    # signal layers
    for variable in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"):
        if settings.get(variable) not in SIGNAL_LAYERS:
            faults.append(f"{variable} is {settings.get(variable)}, not one of M1 to M7")
    if wires - SIGNAL_LAYERS:
        faults.append(f"signal wires on {', '.join(sorted(wires - SIGNAL_LAYERS))}")

    # scan chains
    description = json.loads(pathlib.Path(arguments.chains).read_text())
    chains = description["chains"]
    lengths = [chain["length"] for chain in chains]
    figures.append(f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops")
    if len(chains) != CHAIN_COUNT:
        faults.append(f"{len(chains)} chains, not {CHAIN_COUNT}")
    if max(lengths) - min(lengths) > CHAIN_SPREAD * max(lengths):
        faults.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by over {100 * CHAIN_SPREAD:.0f}%")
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
            if not components.get(name, ("",))[0].startswith("SDFH"):
                faults.append(f"chain {chain['chain']}: {name} is no scan flop of the layout")
                continue
            if previous is not None and cell["group"] != previous["group"]:
                latch = next(latches, None)
                if latch is None or latch["after"].replace("\\", "") != previous["name"].replace("\\", ""):
                    faults.append(f"chain {chain['chain']}: no lockup latch between {previous['name']} and {name}")
                    break
                if not components.get(latch["name"], ("",))[0].startswith("DLLx1"):
                    faults.append(f"chain {chain['chain']}: lockup latch {latch['name']} is no DLLx1")
                if source.of((latch["name"], "D")) != driver:
                    faults.append(f"chain {chain['chain']}: {latch['name']} does not take {previous['name']}")
                driver = (latch["name"], "Q")
            if source.of((name, "SI")) != driver:
                faults.append(f"chain {chain['chain']}: {name} does not shift from {driver[1] if driver[0] == 'PIN' else driver[0]}")
            driver = (name, "QN")
            previous = cell
        if source.of(("PIN", chain["scan_out"])) != driver:
            faults.append(f"chain {chain['chain']}: {chain['scan_out']} is not driven by the chain's end")
        if re.search(r"(^|\.)stage1(\[\d+\])?\$", chain["cells"][-1]["name"].replace("\\", "")):
            faults.append(f"chain {chain['chain']} ends on the synchronizer stage {chain['cells'][-1]['name']}")
    unchained = [name for name, (master, *_) in components.items() if master.startswith("SDFH") and name not in chained]
    if unchained:
        faults.append(f"{len(unchained)} scan flops in no chain, such as {unchained[0]}")
    flops = sum(counts.get(group, 0) for group in "0123")
    for group in "0123":
        share = counts.get(group, 0) / flops if flops else 0.0
        figures.append(f"group {group} {100 * share:.1f}%")
        if not GROUP_SHARE[0] <= share <= GROUP_SHARE[1]:
            faults.append(f"shift group {group} holds {100 * share:.1f}% of the group flops, outside 20% to 30%")

    print("; ".join(figures))
    for fault in faults[:50]:
        print(f"FAIL {fault}")
    if len(faults) > 50:
        print(f"FAIL and {len(faults) - 50} more")
    if faults:
        sys.exit(1)
    print("floorplan and scan targets met")


class Sources:
    """The cell output or input port behind a pin, through the buffers and inverters that repair adds."""

    def __init__(self, connections, components, masters, inputs):
        self.nets, self.members = connections
        self.inputs = inputs
        self.components = components
        self.masters = masters

    def driver(self, net):
        for instance, pin in self.members.get(net, []):
            if instance == "PIN":
                if pin in self.inputs:
                    return instance, pin
                continue
            master = self.components.get(instance, ("",))[0]
            if pin in self.masters.get(master, {}).get("outputs", ()):
                return instance, pin
        return None

    def of(self, terminal):
        """Follows buffers and pairs of inverters; an odd number of inverters is no source."""
        net = self.nets.get(terminal)
        inverted = False
        for _ in range(64):
            found = self.driver(net)
            if found is None:
                return None
            instance, pin = found
            master = self.components.get(instance, ("",))[0]
            if instance != "PIN" and master.startswith(("BUF", "HB", "INV", "CKINV")):
                inverted ^= master.startswith(("INV", "CKINV"))
                net = self.nets.get((instance, "A"))
                continue
            return None if inverted else found
        return None

if __name__ == "__main__":
    main()
