import gzip
import re
from dataclasses import dataclass, field

import floorplan_plan

# units in drawing order, with the colour that the picture gives them
UNITS = [
    ("u_ingress", "ingress", "#e6194b"),
    ("u_ingress.g_key", "ingress key store", "#fabed4"),
    ("u_st_cache", "ST cache", "#f58231"),
    ("u_cd_cache", "CD cache", "#ffd000"),
    ("u_s2_cache", "stage-2 cache", "#3cb44b"),
    ("u_miss_tracker", "miss tracker", "#4363d8"),
    ("u_miss_tracker.u_fetch_slots", "fetch slots", "#42d4f4"),
    ("u_queue_writer", "queue writer", "#911eb4"),
    ("u_axi_writer", "write master", "#f032e6"),
    ("u_reg_port", "register port", "#9a6324"),
    ("u_reg_core", "register file", "#d2a56a"),
    ("u_mbist", "memory BIST", "#469990"),
    ("memory wrappers", "SRAM wrappers", "#800000"),
    ("top level", "top level, no unit name", "#1b1b1b"),
    ("clock tree", "clock tree", "#7a7a7a"),
    ("repair", "repair, ties, port buffers", "#a8a8a8"),
    ("fill", "fill, decap, taps", "#e4e4e4"),
]

PIN_GROUPS = ("cmd_", "prq_", "fill_", "axi_", "reg_", "scan_")

REPAIR_NAMES = re.compile(r"^(rebuffer|hold|input|output|load_slew|split|wire|max_length)\d*")
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|cts_|delaybuf)")
FILL_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER_MASTERS = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")

# pins that carry clocks and scan, which no bus bit ends on
TEST_AND_CLOCK_PINS = {"CLK", "SI", "SE"}


@dataclass
class Master:
    width: float = 0.0
    height: float = 0.0
    kind: str = ""
    outputs: set = field(default_factory=set)
    pins: dict = field(default_factory=dict)

    @property
    def block(self):
        return self.kind.startswith("BLOCK")


@dataclass
class Component:
    name: str
    master: str
    x: float
    y: float
    width: float
    height: float
    source: str
    orientation: str = "N"
    status: str = "PLACED"

    @property
    def centre(self):
        return self.x + self.width / 2, self.y + self.height / 2


@dataclass
class Pin:
    name: str
    x: float
    y: float
    layers: list = field(default_factory=list)
    direction: str = ""


@dataclass
class Layout:
    design: str
    die: tuple
    core: tuple
    components: list = field(default_factory=list)
    pins: list = field(default_factory=list)
    wrappers: set = field(default_factory=set)
    nets: dict = field(default_factory=dict)
    members: dict = field(default_factory=dict)
    wire_layers: set = field(default_factory=set)
    masters: dict = field(default_factory=dict)


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_lef(paths):
    masters = {}
    supplies = set()
    for path in paths:
        name = pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) == 2 or key == "SITE" and name is None and len(words) == 2:
                    name, pin = words[1], None
                    masters[name] = Master()
                    continue
                if name is None:
                    continue
                master = masters[name]
                if key == "END" and len(words) > 1:
                    if words[1] == name:
                        name = None
                    elif words[1] == pin:
                        pin = None
                elif pin is None:
                    if key == "CLASS":
                        master.kind = " ".join(words[1:])
                    elif key == "SIZE":
                        master.width, master.height = float(words[1]), float(words[3])
                    elif key == "PIN":
                        pin = words[1]
                elif key == "DIRECTION" and words[1] == "OUTPUT":
                    master.outputs.add(pin)
                elif key == "USE" and words[1] in ("POWER", "GROUND"):
                    supplies.add((name, pin))
                elif key == "RECT" and pin not in master.pins and (name, pin) not in supplies:
                    values = [float(word) for word in words[1:] if word != "MASK"][-4:]
                    master.pins[pin] = ((values[0] + values[2]) / 2, (values[1] + values[3]) / 2)
    return masters


def statements(lines):
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)


def placed_at(words):
    for key in ("PLACED", "FIXED", "FIRM", "COVER"):
        if key in words:
            at = words.index(key)
            return float(words[at + 2]), float(words[at + 3]), words[at + 5], key
    return None


def read_def(path, masters, with_nets=False):
    units = 1000.0
    die = None
    rows = []
    section = None
    lines = []
    layout = None
    wanted = {"COMPONENTS", "PINS", "NETS"} if with_nets else {"COMPONENTS", "PINS"}
    with open_text(path) as source:
        for line in source:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    die = tuple(float(value) / units for value in (words[2], words[3], words[6], words[7]))
                elif words[0] == "ROW":
                    x, y = float(words[3]) / units, float(words[4]) / units
                    count, step = int(words[7]), float(words[11]) / units
                    rows.append((x, y, x + count * step, y + masters[words[2]].height))
                elif words[0] in wanted:
                    if layout is None:
                        core = (min(row[0] for row in rows), min(row[1] for row in rows),
                                max(row[2] for row in rows), max(row[3] for row in rows))
                        layout = Layout(design, die, core, masters=masters)
                    section = words[0]
                    lines = []
                    if section == "NETS":
                        read_nets(source, layout)
                        section = None
                        wanted.discard("NETS")
                if not wanted:
                    break
            elif stripped.startswith("END " + section):
                if section == "COMPONENTS":
                    layout.components = list(components(lines, units, masters))
                else:
                    layout.pins = list(pins(lines, units))
                wanted.discard(section)
                section = None
                if not wanted:
                    break
            else:
                lines.append(line)
    if wanted:
        raise SystemExit(f"{path}: no {' or '.join(sorted(wanted))} section")
    return layout


def components(lines, units, masters):
    for words in statements(lines):
        if not words or words[0] != "-":
            continue
        name, master = words[1].replace("\\", ""), words[2]
        where = placed_at(words)
        if where is None:
            continue
        x, y, orientation, status = where
        if master not in masters:
            raise SystemExit(f"{name}: no LEF view of {master}")
        width, height = masters[master].width, masters[master].height
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        source = words[words.index("SOURCE") + 1] if "SOURCE" in words else "NETLIST"
        yield Component(name, master, x / units, y / units, width, height, source, orientation, status)


def pins(lines, units):
    for words in statements(lines):
        if not words or words[0] != "-" or "SPECIAL" in words or "LAYER" not in words:
            continue
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        where = placed_at(words)
        if where is None:
            continue
        x, y, _, _ = where
        layers = [words[at + 1] for at, word in enumerate(words) if word == "LAYER"]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
        yield Pin(words[1].replace("\\", ""), x / units, y / units, layers, direction)


TERMINAL = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROUTE_LAYER = re.compile(r"(?:ROUTED|NEW)\s+(\S+)")


def read_nets(source, layout):
    """Reads the NETS section up to its end: each net's terminals, which stop at its first '+', and the layers
    of its routes."""
    net = None
    connecting = False
    for line in source:
        text = line.strip()
        if text.startswith("END NETS"):
            return
        if text.startswith("- "):
            net, _, text = text[2:].partition(" ")
            layout.members[net] = []
            connecting = True
        if connecting:
            head, plus, text = text.partition("+")
            for instance, pin in TERMINAL.findall(head):
                terminal = (instance.replace("\\", ""), pin)
                layout.nets[terminal] = net
                layout.members[net].append(terminal)
            connecting = not plus and not head.endswith(";")
        if "ROUTED" in text or "NEW" in text:
            layout.wire_layers.update(ROUTE_LAYER.findall(text))
    raise ValueError("the DEF ends inside its NETS section")


def unit_of(component, wrappers):
    name = component.name
    if FILL_MASTERS.match(component.master) or component.source == "DIST":
        return "fill"
    if CLOCK_NAMES.match(name):
        return "clock tree"
    if component.source == "TIMING" or REPAIR_NAMES.match(name):
        return "repair"
    top = name.split(".")[0]
    if top == "u_miss_tracker" and name.startswith("u_miss_tracker.u_fetch_slots."):
        return "u_miss_tracker.u_fetch_slots"
    if top == "u_ingress" and name.replace("\\", "").startswith("u_ingress.g_key["):
        return "u_ingress.g_key"
    if top in wrappers:
        return "memory wrappers"
    if "." in name and any(top == unit for unit, _, _ in UNITS):
        return top
    return "top level"


def wrapper_of(component):
    return component.name.split(".")[0]


def pin_group(name):
    for prefix in PIN_GROUPS:
        if name.startswith(prefix):
            return prefix
    return "other"


def pin_edge(pin, die):
    distances = {
        "west": pin.x - die[0],
        "east": die[2] - pin.x,
        "south": pin.y - die[1],
        "north": die[3] - pin.y,
    }
    return min(distances, key=distances.get)


def load(def_path, lef_paths, with_nets=False):
    masters = read_lef(lef_paths)
    layout = read_def(def_path, masters, with_nets)
    macros = [component for component in layout.components if masters[component.master].block]
    cells = [component for component in layout.components if not masters[component.master].block]
    layout.wrappers = {wrapper_of(macro) for macro in macros}
    return layout, macros, cells


class Netlist:
    """Drivers, loads and places of the terminals of a layout that was read with its nets."""

    def __init__(self, layout):
        self.layout = layout
        self.cells = {component.name: component for component in layout.components}
        self.ports = {pin.name: pin for pin in layout.pins}
        self.drivers = {}
        for net, terminals in layout.members.items():
            self.drivers[net] = next((terminal for terminal in terminals if self.drives(terminal)), None)

    def master(self, instance):
        return self.layout.masters[self.cells[instance].master]

    def drives(self, terminal):
        instance, pin = terminal
        if instance == "PIN":
            return pin in self.ports and self.ports[pin].direction == "INPUT"
        return instance in self.cells and pin in self.master(instance).outputs

    def driver(self, net):
        return self.drivers.get(net)

    def loads(self, net):
        return [terminal for terminal in self.layout.members.get(net, ()) if not self.drives(terminal)]

    def output_nets(self, instance):
        nets = (self.layout.nets.get((instance, pin)) for pin in self.master(instance).outputs)
        return [net for net in nets if net]

    def input_nets(self, instance):
        master = self.master(instance)
        nets = (self.layout.nets.get((instance, pin)) for pin in master.pins if pin not in master.outputs)
        return [net for net in nets if net]

    def place(self, terminal):
        """A port's place, a memory pin's place, or else the centre of the cell."""
        instance, pin = terminal
        if instance == "PIN":
            port = self.ports[pin]
            return port.x, port.y
        cell = self.cells[instance]
        master = self.master(instance)
        if not master.block or pin not in master.pins:
            return cell.centre
        x, y = master.pins[pin]
        if cell.orientation in ("FN", "S"):
            x = master.width - x
        if cell.orientation in ("FS", "S"):
            y = master.height - y
        return cell.x + x, cell.y + y


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def distance_outside(boxes, cell, origin):
    """How far the farthest corner of a cell lies from a region, whose boxes are in core coordinates; 0.0 when
    every corner is inside."""
    left, bottom = cell.x - origin[0], cell.y - origin[1]
    corners = ((left, bottom), (left + cell.width, bottom), (left, bottom + cell.height),
               (left + cell.width, bottom + cell.height))
    return max(min(max(x0 - x, 0.0, x - x1) + max(y0 - y, 0.0, y - y1) for x0, y0, x1, y1 in boxes)
               for x, y in corners)


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def unit_placement(plan, cells, origin, slack=0.02):
    """Cells of each planned region by name (a unit with its guests): count, area, area centroid, middle 90% in
    each axis and those outside the region with their distance from it, all in core coordinates."""
    members = {unit: [] for unit in plan["units"]}
    for cell in cells:
        unit = floorplan_plan.region_of_name(plan, cell.name)
        if unit:
            members[unit].append(cell)
    placement = {}
    for unit, found in members.items():
        if not found:
            placement[unit] = None
            continue
        area = sum(cell.width * cell.height for cell in found)
        xs = [cell.centre[0] - origin[0] for cell in found]
        ys = [cell.centre[1] - origin[1] for cell in found]
        placement[unit] = {
            "cells": len(found), "area": area,
            "centroid": (sum(x * cell.width * cell.height for x, cell in zip(xs, found)) / area,
                         sum(y * cell.width * cell.height for y, cell in zip(ys, found)) / area),
            "x": (percentile(xs, 0.05), percentile(xs, 0.95)), "y": (percentile(ys, 0.05), percentile(ys, 0.95)),
            "outside": [(cell.name, distance) for cell, distance in
                        ((cell, distance_outside(plan["units"][unit]["boxes"], cell, origin)) for cell in found)
                        if distance > slack],
        }
    return placement


def along_edge(pin, edge, origin):
    return pin.y - origin[1] if edge in ("west", "east") else pin.x - origin[0]


def is_stop(netlist, plan, instance):
    master = netlist.cells[instance].master
    return netlist.master(instance).block or REGISTER_MASTERS.match(master) is not None \
        or floorplan_plan.unit_of_name(plan, instance) is not None


def pin_distance(netlist, plan, port, depth=12):
    """Distance from a port to the farthest of the first registers or unit cells behind it, traced through
    any other cell (loads of an input, drivers of an output), or None when it reaches none."""
    start = netlist.layout.nets.get(("PIN", port.name))
    forward = port.direction == "INPUT"
    found = []
    seen = set()
    frontier = [start] if start else []
    for _ in range(depth):
        following = []
        for net in frontier:
            if net in seen:
                continue
            seen.add(net)
            terminals = netlist.loads(net) if forward else [netlist.driver(net)]
            for terminal in terminals:
                if terminal is None or terminal[0] == "PIN" or terminal[0] not in netlist.cells:
                    continue
                if is_stop(netlist, plan, terminal[0]):
                    found.append(terminal)
                elif forward:
                    following += netlist.output_nets(terminal[0])
                else:
                    following += netlist.input_nets(terminal[0])
        frontier = following
    if not found:
        return None
    return max(manhattan((port.x, port.y), netlist.place(terminal)) for terminal in found)


def end_test(plan, names):
    """Whether a terminal belongs to a bus end: unit names, memory wrappers (the macro and the wrapper's
    cells) or prefixes of port names."""
    units, wrappers, prefixes = set(), set(), []
    for name in " ".join(names).split():
        if name in plan["units"]:
            units.add(name)
        elif name in plan["memories"]:
            wrappers.add(name)
        else:
            prefixes.append(name)

    def holds(terminal):
        instance = terminal[0]
        if instance == "PIN":
            return terminal[1].startswith(tuple(prefixes)) if prefixes else False
        return instance.split(".")[0] in wrappers or floorplan_plan.unit_of_name(plan, instance) in units
    return holds


def passes_bus(netlist, instance):
    """Cells without a unit's name that are no register: repair buffers, inverters and the glue logic that
    synthesis leaves at the top level."""
    if "." in instance or CLOCK_NAMES.match(instance):
        return False
    return not netlist.master(instance).block and not REGISTER_MASTERS.match(netlist.cells[instance].master)


def bus_lengths(netlist, plan, bus, depth=16):
    """One length a bit: from its driver in the bus's first end to its farthest load in the other, through
    cells without a unit name."""
    source = end_test(plan, [bus["from"]])
    sink = end_test(plan, bus["to"])
    lengths = []
    for net, driver in netlist.drivers.items():
        if driver is None or not source(driver):
            continue
        loads = []
        seen = set()
        frontier = [net]
        for _ in range(depth):
            following = []
            for each in frontier:
                if each in seen:
                    continue
                seen.add(each)
                for terminal in netlist.loads(each):
                    if terminal[1] in TEST_AND_CLOCK_PINS:
                        continue
                    if sink(terminal):
                        loads.append(terminal)
                    elif terminal[0] in netlist.cells and not source(terminal) \
                            and passes_bus(netlist, terminal[0]):
                        following += netlist.output_nets(terminal[0])
            frontier = following
        if loads:
            origin = netlist.place(driver)
            lengths.append(max(manhattan(origin, netlist.place(load)) for load in loads))
    return lengths
