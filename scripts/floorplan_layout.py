import gzip
import re
from dataclasses import dataclass, field

# units in drawing order, with the colour that the picture gives them
UNITS = [
    ("u_ingress", "ingress", "#e6194b"),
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


@dataclass
class Component:
    name: str
    master: str
    x: float
    y: float
    width: float
    height: float
    source: str

    @property
    def centre(self):
        return self.x + self.width / 2, self.y + self.height / 2


@dataclass
class Pin:
    name: str
    x: float
    y: float


@dataclass
class Layout:
    design: str
    die: tuple
    core: tuple
    components: list = field(default_factory=list)
    pins: list = field(default_factory=list)
    wrappers: set = field(default_factory=set)


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, blocks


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
    for key in ("PLACED", "FIXED", "COVER"):
        if key in words:
            at = words.index(key)
            return float(words[at + 2]), float(words[at + 3]), words[at + 5]
    return None


def read_def(path, sizes):
    units = 1000.0
    die = None
    rows = []
    section = None
    lines = []
    layout = None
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
                    rows.append((x, y, x + count * step, y + sizes[words[2]][1]))
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                    lines = []
            elif stripped.startswith("END " + section):
                if layout is None:
                    core = (min(row[0] for row in rows), min(row[1] for row in rows),
                            max(row[2] for row in rows), max(row[3] for row in rows))
                    layout = Layout(design, die, core)
                if section == "COMPONENTS":
                    layout.components = list(components(lines, units, sizes))
                else:
                    layout.pins = list(pins(lines, units))
                section = None
                if layout.components and layout.pins:
                    break
            else:
                lines.append(line)
    return layout


def components(lines, units, sizes):
    for words in statements(lines):
        if not words or words[0] != "-":
            continue
        name, master = words[1].replace("\\", ""), words[2]
        where = placed_at(words)
        if where is None:
            continue
        x, y, orientation = where
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        source = words[words.index("SOURCE") + 1] if "SOURCE" in words else "NETLIST"
        yield Component(name, master, x / units, y / units, width, height, source)


def pins(lines, units):
    for words in statements(lines):
        if not words or words[0] != "-" or "SPECIAL" in words or "LAYER" not in words:
            continue
        where = placed_at(words)
        if where is None:
            continue
        x, y, _ = where
        yield Pin(words[1].replace("\\", ""), x / units, y / units)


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


def load(def_path, lef_paths):
    sizes, blocks = read_lef_sizes(lef_paths)
    layout = read_def(def_path, sizes)
    macros = [component for component in layout.components if component.master in blocks]
    cells = [component for component in layout.components if component.master not in blocks]
    layout.wrappers = {wrapper_of(macro) for macro in macros}
    return layout, macros, cells
