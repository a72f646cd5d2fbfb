#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

# commands that a plain SDC may hold, with every value resolved
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "current_design", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell",
    "set_false_path", "set_fanout_load", "set_ideal_latency", "set_ideal_network", "set_ideal_transition",
    "set_input_delay", "set_input_transition", "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero",
    "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_time_borrow", "set_max_transition",
    "set_min_capacitance", "set_min_delay", "set_min_pulse_width", "set_multicycle_path", "set_output_delay",
    "set_propagated_clock", "set_resistance", "set_sense", "set_timing_derate", "set_units", "set_wire_load_mode",
    "set_wire_load_model",
}
OBJECT_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "get_cells", "get_clocks", "get_lib_cells", "list",
    "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports",
}
MACHINE_PATH = re.compile(r"(?<![\w.\]])(/(?:work|var|opt|tmp|home|root|usr|mnt|srv)\b|\bbuild/|\.\./|~/)")


def braced_removed(text):
    """The text with every braced word replaced by a placeholder, so that names in braces are not read as code."""
    kept = []
    depth = 0
    for character in text:
        if character == "{":
            if depth == 0:
                kept.append("{}")
            depth += 1
        elif character == "}":
            depth = max(depth - 1, 0)
        elif depth == 0:
            kept.append(character)
    return "".join(kept)


def commands(text):
    """Logical commands of a Tcl file: comments dropped, continued lines joined."""
    logical = []
    pending = ""
    depth = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending and line.lstrip().startswith("#"):
            continue
        pending += line
        depth = pending.count("{") - pending.count("}") + pending.count("[") - pending.count("]")
        if pending.endswith("\\"):
            pending = pending[:-1] + " "
            continue
        if depth > 0:
            pending += " "
            continue
        if pending.strip():
            logical.append((number, pending.strip()))
        pending = ""
    if pending.strip():
        logical.append((len(text.splitlines()), pending.strip()))
    return logical


def sdc_faults(path):
    text = pathlib.Path(path).read_text()
    faults = []
    for number, line in enumerate(text.splitlines(), 1):
        if MACHINE_PATH.search(line):
            faults.append(f"{path}:{number}: a path of the build machine: {line.strip()[:100]}")
    found = commands(text)
    if not found:
        faults.append(f"{path}: no constraints")
    for number, command in found:
        words = braced_removed(command)
        name = words.split()[0]
        if name not in SDC_COMMANDS:
            faults.append(f"{path}:{number}: {name} is not a plain constraint")
            continue
        if "$" in words:
            faults.append(f"{path}:{number}: a variable is left unresolved")
        if ";" in words:
            faults.append(f"{path}:{number}: two commands on one line")
        for nested in re.findall(r"\[\s*(\S+)", words):
            if nested not in OBJECT_COMMANDS:
                faults.append(f"{path}:{number}: [{nested} ...] is computed when the file is read")
    if not any(command.split()[0] == "create_clock" for _number, command in found):
        faults.append(f"{path}: no clock")
    return faults


def check_sdc(paths):
    faults = []
    for path in paths:
        faults += sdc_faults(path)
        print(f"sdc {path}: {len(commands(pathlib.Path(path).read_text()))} constraints")
    for fault in faults[:30]:
        print(f"sdc: {fault}")
    if faults:
        print(f"plain SDC check FAILED: {len(faults)} faults")
        return 1
    print(f"plain SDC check passed: {len(paths)} files")
    return 0


VIEWS = {
    "gqr_top.gds": "Routed layout merged with the standard cells' layouts, with the memories as empty abstract cells",
    "gqr_top.v": "Final netlist without taps, fillers and decaps, for timing and simulation",
    "gqr_top_physical.v": "Final netlist with taps, fillers and decaps, for layout against schematic",
    "gqr_top.def": "Final placed and routed DEF",
    "gqr_top.lef": "Abstract with the signal pins on their edges, M1 to M7 obstructed and the M8 and M9 grid as "
                   "supply pins",
    "gqr_top_ss.lib": "Timing model at SS, 0.63 V, 100 C",
    "gqr_top_ff.lib": "Timing model at FF",
    "gqr_top_tt.lib": "Timing model at TT, the corner of the power figures",
    "gqr_top.spef": "Extracted parasitics, for every corner, because the kit has one RC set",
    "gqr_top_func.sdc": "Constraints of the functional mode",
    "gqr_top_shift.sdc": "Constraints of the shift mode",
    "gqr_top_capture.sdc": "Constraints of the capture mode",
    "gqr_top_scan_chains.csv": "Chains and segments between lockup latches, one row each",
    "gqr_top_scan_chains.json": "Chains, segments and every cell in order",
}
MODES = ("func", "shift", "capture")
CORNERS = ("ss", "ff", "tt")
GROUPS = {"ingress": ("cmd_", "prq_"), "fill": ("fill_",), "axi": ("axi_",), "reg": ("reg_",)}
PORT_DECLARATION = re.compile(r"^ (input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", re.M)
EDGE_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
GRID_LAYERS = ["M8", "M9"]
# the clocks of the comparison: the functional mode's periods, which both sides of it set
CREATE_CLOCK = re.compile(r"^create_clock -name (\S+) -period ([0-9.]+)", re.M)
CLOCK_PERIODS_PS = {}
SETUP_UNCERTAINTY_PS = 30.0
HOLD_UNCERTAINTY_PS = 8.0
BUDGET_TOLERANCE_PS = 3.0
# The router and OpenSTA 3.1 time some shift paths up to 9 ps apart on the same views, at 1.5 ns of slack.
SLACK_TOLERANCE_PS = 10.0
FIGURE = re.compile(r"^figure (\S+) (\S+)$", re.M)
MEMORY_CELL = re.compile(r"^fake")


class Checks:
    def __init__(self):
        self.rows = []

    def add(self, name, figure, passed):
        self.rows.append((name, figure, passed))
        print(f"{'pass' if passed else 'FAIL'}  {name}: {figure}")

    def failed(self):
        return [row for row in self.rows if not row[2]]


def netlist_ports(path):
    ports = {}
    with open(path) as handle:
        head = handle.read(400000)
    for direction, high, low, name in PORT_DECLARATION.findall(head):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def die_area(def_path):
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                return [value / units for value in numbers[:2] + numbers[-2:]]
    raise SystemExit(f"{def_path}: no DIEAREA")


def run(command, env, log, timeout):
    start = time.monotonic()
    try:
        result = subprocess.run(command, env={**os.environ, **env}, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode(errors="replace") if isinstance(expired.stdout, bytes) else expired.stdout or ""
        status = None
    log.write_text(output)
    return output, status, time.monotonic() - start


def session_ok(output, status):
    errors = [line for line in output.splitlines() if re.match(r"^(\[ERROR|Error)", line)]
    return status == 0 and not errors, errors[:1]


def figures(output):
    return {name: value for name, value in FIGURE.findall(output)}


def sample_ports(ports):
    """Up to four inputs and four outputs of each interface group, spread over its ports."""
    samples = []
    for group, prefixes in GROUPS.items():
        for direction in ("input", "output"):
            names = sorted(name for name, kind in ports.items() if kind == direction and name.startswith(prefixes)
                           and name != "reg_rst_n")
            if len(names) > 4:
                names = [names[round(index * (len(names) - 1) / 3)] for index in range(4)]
            clock = "reg_clk" if group == "reg" else "clk"
            samples += [(group, name, direction, clock) for name in names]
    return samples


def check_gds(checks, path, die):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    top = [cell for cell in layout.top_cells()]
    checks.add("GDS top cell", ", ".join(cell.name for cell in top), len(top) == 1 and top[0].name == "gqr_top")
    if len(top) != 1:
        return
    box = top[0].dbbox()
    width, height = die[2] - die[0], die[3] - die[1]
    checks.add("GDS extent against the DEF die", f"{box.width():.3f} x {box.height():.3f} um, die {width:.3f} x "
               f"{height:.3f}", abs(box.width() - width) < 0.01 and abs(box.height() - height) < 0.01)
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    others = [name for name in empty if not MEMORY_CELL.match(name)]
    standard = sum(1 for cell in layout.each_cell() if "ASAP7" in cell.name and not cell.is_empty())
    checks.add("GDS cells", f"{standard} standard cells with their layouts; empty, abstract only: {', '.join(empty)}",
               standard > 100 and len(empty) == 6 and not others)


def check_abstract(checks, output, ports, die):
    width, height = die[2] - die[0], die[3] - die[1]
    found = figures(output)
    checks.add("abstract size", f"{found.get('width')} x {found.get('height')} um",
               abs(float(found.get("width", 0)) - width) < 0.001 and abs(float(found.get("height", 0)) - height) < 0.001)
    pins = {}
    obstructions = set()
    for line in output.splitlines():
        words = line.split()
        if words[:1] == ["pin"]:
            name, _direction, use, layer = words[1:5]
            box = [float(value) for value in words[5:9]]
            pins.setdefault(name, []).append((use, layer, box))
        elif words[:1] == ["obstruction"] and words[2] == "ROUTING":
            obstructions.add(words[1])
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports) - {"VDD", "VSS"})
    checks.add("abstract pins against the netlist's ports", f"{len(pins)} pins, {len(missing)} missing "
               f"{missing[:3]}, {len(extra)} unknown {extra[:3]}", not missing and not extra)
    misplaced = []
    for name in ports:
        for _use, layer, (x1, y1, x2, y2) in pins.get(name, []):
            edges = [edge for edge, touches in (("west", x1 <= 0.0005), ("east", x2 >= width - 0.0005),
                                                ("south", y1 <= 0.0005), ("north", y2 >= height - 0.0005)) if touches]
            if len(edges) != 1 or EDGE_LAYERS[edges[0]] != layer:
                misplaced.append(f"{name} on {layer} at {x1:.3f} {y1:.3f}")
    checks.add("abstract signal pins on an edge, on M4 west and east and M5 north and south",
               f"{len(misplaced)} off their edge or layer {misplaced[:3]}", not misplaced)
    for supply in ("VDD", "VSS"):
        layers = sorted({layer for _use, layer, _box in pins.get(supply, [])})
        checks.add(f"abstract {supply} pins", f"layers {', '.join(layers) or 'none'}", layers == GRID_LAYERS)
    checks.add("abstract obstructions", f"routing layers {', '.join(sorted(obstructions))}",
               sorted(obstructions) == SIGNAL_LAYERS)


def check_budgets(checks, corner, database, model, samples):
    def values(output):
        found = {}
        for line in output.splitlines():
            words = line.split()
            if words[:1] == ["port"] and len(words) == 4:
                found[(words[1], words[2])] = None if words[3] == "none" else float(words[3])
        return found
    ours = values(database)
    theirs = values(model)
    worst = 0.0
    compared = {}
    faults = []
    lines = []
    # An input's slack with no external delay gives its setup and hold time at the clock port.
    def as_time(kind, slack, clock):
        if kind == "setup":
            return CLOCK_PERIODS_PS[clock] - SETUP_UNCERTAINTY_PS - slack
        if kind == "hold":
            return -slack - HOLD_UNCERTAINTY_PS
        return slack

    for group, name, direction, clock in samples:
        kinds = ("setup", "hold") if direction == "input" else ("clock_to_output_max", "clock_to_output_min")
        for kind in kinds:
            block, view = ours.get((name, kind), "missing"), theirs.get((name, kind), "missing")
            if block is None and view is None:
                lines.append(f"{corner} {group} {name} {kind}: no path in either")
                continue
            if not isinstance(block, float) or not isinstance(view, float):
                faults.append(f"{name} {kind}: block {block}, model {view}")
                continue
            block, view = as_time(kind, block, clock), as_time(kind, view, clock)
            difference = view - block
            worst = max(worst, abs(difference))
            compared[(group, direction)] = compared.get((group, direction), 0) + 1
            lines.append(f"{corner} {group} {name} {kind}: block {block:.2f} ps, model {view:.2f} ps, "
                         f"difference {difference:+.2f}")
            if abs(difference) > BUDGET_TOLERANCE_PS:
                faults.append(f"{name} {kind}: block {block:.2f}, model {view:.2f}")
    short = [f"{group} {direction}" for group in GROUPS for direction in ("input", "output")
             if compared.get((group, direction), 0) < 2]
    checks.add(f"model port budgets at {corner.upper()} against the final database",
               f"{sum(compared.values())} figures, worst difference {worst:.2f} ps (at most {BUDGET_TOLERANCE_PS} ps)"
               f"{'; ' + '; '.join(faults[:3]) if faults else ''}"
               f"{'; fewer than two figures for ' + ', '.join(short) if short else ''}",
               not faults and not short)
    return lines


def check_views(args):
    views = pathlib.Path(args.views)
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    checks = Checks()
    router = shlex.split(args.router)
    here = pathlib.Path(__file__).resolve().parent
    view_script = str(here / "handoff_views.tcl")
    budget_script = str(here / "handoff_budgets.tcl")
    memory = args.memory_views
    corner_libs = {"ss": args.ss_libs + memory, "ff": args.ff_libs + memory, "tt": args.tt_libs + memory}

    # files
    missing = [name for name in VIEWS if not (views / name).is_file() or (views / name).stat().st_size == 0]
    checks.add("hand-off files", f"{len(VIEWS) - len(missing)} of {len(VIEWS)}, missing {missing}", not missing)
    if missing:
        return checks, []
    only = set(args.only) if args.only else None

    def wanted(name):
        return only is None or name in only

    ports = netlist_ports(views / "gqr_top.v")
    die = die_area(views / "gqr_top.def")
    if wanted("sdc"):
        faults = []
        for mode in MODES:
            faults += sdc_faults(views / f"gqr_top_{mode}.sdc")
        checks.add("constraints plain, every value resolved", f"{len(faults)} faults {faults[:2]}", not faults)

    # sessions of the router and the timer
    lefs = {"TECH_LEF": args.tech_lef, "CELL_LEFS": " ".join(args.cell_lefs)}
    sessions = {}
    if wanted("abstract"):
        sessions["router abstract"] = (router, {"VIEW": "abstract", "VIEW_FILE": str(views / "gqr_top.lef"),
                                                **lefs}, view_script)
    if wanted("load"):
        for mode in MODES:
            sessions[f"router layout {mode}"] = (router, {
                "VIEW": "layout", "VIEW_FILE": str(views / "gqr_top.def"), "LIBS": " ".join(corner_libs["ss"]),
                "SPEF_FILE": str(views / "gqr_top.spef"), "SDC_FILE": str(views / f"gqr_top_{mode}.sdc"), **lefs},
                view_script)
            sessions[f"timer netlist {mode}"] = (["sta", "-no_splash", "-exit"], {
                "VIEW": "netlist", "VIEW_FILE": str(views / "gqr_top.v"), "LIBS": " ".join(corner_libs["ss"]),
                "SPEF_FILE": str(views / "gqr_top.spef"), "SDC_FILE": str(views / f"gqr_top_{mode}.sdc")},
                view_script)
        sessions["router netlist"] = (router, {"VIEW": "netlist", "VIEW_FILE": str(views / "gqr_top.v"),
                                               "LIBS": " ".join(corner_libs["ss"]), **lefs}, view_script)
        sessions["router physical netlist"] = (router, {
            "VIEW": "netlist", "VIEW_FILE": str(views / "gqr_top_physical.v"), "LIBS": " ".join(corner_libs["ss"]),
            **lefs}, view_script)
    if wanted("models"):
        for corner in CORNERS:
            model = str(views / f"gqr_top_{corner}.lib")
            sessions[f"router model {corner}"] = (router, {"VIEW": "model", "VIEW_FILE": model}, view_script)
            sessions[f"timer model {corner}"] = (["sta", "-no_splash", "-exit"], {"VIEW": "model", "VIEW_FILE": model},
                                                  view_script)
    samples = sample_ports(ports)
    if wanted("budgets"):
        (work / "ports.txt").write_text("".join(f"{name} {direction} {clock}\n"
                                               for _group, name, direction, clock in samples))
        wrapper = work / "wrapper.v"
        declarations = PORT_DECLARATION.findall(open(views / "gqr_top.v").read(400000))
        names = [name for _direction, _high, _low, name in declarations]
        lines = [f"module gqr_wrapper ({', '.join(names)});"]
        lines += [f" {direction} {f'[{high}:{low}] ' if high else ''}{name};" for direction, high, low, name in declarations]
        lines += [f" gqr_top u_block ({', '.join(f'.{name}({name})' for name in names)});", "endmodule"]
        wrapper.write_text("\n".join(lines) + "\n")
        model_sdc = work / "model_sdc" / "constraints"
        model_sdc.mkdir(parents=True, exist_ok=True)
        for sdc in pathlib.Path(args.constraints).glob("*.sdc"):
            kept = [line for line in sdc.read_text().splitlines(keepends=True) if not line.startswith("set_driving_cell")]
            (model_sdc / sdc.name).write_text("".join(kept))
        periods = dict(CREATE_CLOCK.findall((pathlib.Path(args.constraints) / "gqr_func.sdc").read_text()))
        if set(periods) != {"clk", "reg_clk"}:
            raise SystemExit(f"handoff_check: clocks of the functional constraints are {sorted(periods)}")
        CLOCK_PERIODS_PS.update({name: float(value) for name, value in periods.items()})
        for corner in CORNERS:
            sessions[f"budgets database {corner}"] = (router, {
                "SIDE": "database", "LIBS": " ".join(corner_libs[corner]), "ODB_FILE": args.odb,
                "SPEF_FILE": str(views / "gqr_top.spef"), "SDC_ROOT": str(work / "model_sdc"),
                "PORTS": str(work / "ports.txt")}, budget_script)
            sessions[f"budgets model {corner}"] = (["sta", "-no_splash", "-exit"], {
                "SIDE": "model", "LIBS": "", "MODEL": str(views / f"gqr_top_{corner}.lib"), "WRAPPER": str(wrapper),
                "CLK_PERIOD": periods["clk"], "REG_CLK_PERIOD": periods["reg_clk"],
                "PORTS": str(work / "ports.txt")}, budget_script)

    outputs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {}
        for name, (command, env, script) in sessions.items():
            log = work / (name.replace(" ", "_") + ".log")
            futures[name] = pool.submit(run, command + [script], env, log, args.timeout)
        for name, future in futures.items():
            output, status, seconds = future.result()
            ok, errors = session_ok(output, status)
            outputs[name] = output
            checks.add(f"{name} read", f"exit {status}, {seconds:.0f} s{', ' + errors[0] if errors else ''}", ok)

    # what each session read
    if "router abstract" in outputs:
        check_abstract(checks, outputs["router abstract"], ports, die)
    if wanted("load"):
        signal_ports = len(ports)
        for mode in MODES:
            layout = figures(outputs[f"router layout {mode}"])
            timer = figures(outputs[f"timer netlist {mode}"])
            pairs = []
            agree = True
            for kind in ("setup_slack", "hold_slack"):
                a, b = layout.get(kind), timer.get(kind)
                pairs.append(f"{kind.split('_')[0]} {a} and {b} ps")
                agree = agree and a is not None and b is not None and abs(float(a) - float(b)) <= SLACK_TOLERANCE_PS
            checks.add(f"{mode} constraints and parasitics at SS: worst slack in the router (DEF) and the timer "
                       f"(netlist)", ", ".join(pairs), agree)
            for name in (f"router layout {mode}", f"timer netlist {mode}"):
                count = figures(outputs[name]).get("unannotated_loads")
                checks.add(f"{name}: drivers of a load without parasitics", f"{count}", count == "0")
        timer = figures(outputs["timer netlist func"])
        router_netlist = figures(outputs["router netlist"])
        physical = figures(outputs["router physical netlist"])
        layout = figures(outputs["router layout func"])
        checks.add("netlist ports", f"{timer.get('ports')} in the timer, {router_netlist.get('ports')} in the router, "
                   f"{signal_ports} declared", timer.get("ports") == router_netlist.get("ports") == str(signal_ports))
        cells = int(router_netlist.get("instances", 0))
        physical_cells = int(physical.get("instances", 0))
        physical_only = sum(1 for line in open(views / "gqr_top_physical.v")
                            if re.match(r"^ (TAPCELL|FILLER|DECAP)\w* ", line))
        checks.add("netlists with and without taps, fillers and decaps",
                   f"{cells} and {physical_cells} instances, {physical_only} of them taps, fillers and decaps; "
                   f"DEF {layout.get('instances')}",
                   cells > 0 and physical_cells - cells == physical_only and layout.get("instances") == str(physical_cells))
    if wanted("models"):
        signal_ports = len(ports)
        buses = {name.split("[")[0] for name in ports if "[" in name}
        for corner in CORNERS:
            found = []
            for reader in ("router", "timer"):
                pins = set(re.findall(r"^model_pin (\S+)$", outputs[f"{reader} model {corner}"], re.M)) - buses
                found.append((reader, len(pins), sorted(set(ports) - pins)))
            # A reader makes every bit of a bus from its width, so a pin left out of the file shows only in
            # the file itself.
            written = set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)', (views / f"gqr_top_{corner}.lib").read_text(),
                                     re.M))
            absent = sorted(set(ports) - written)
            found.append(("file", len(written & set(ports)), absent))
            checks.add(f"timing model {corner.upper()} pins against the netlist's ports",
                       "; ".join(f"{count} in the {reader}, missing {missing[:3]}" for reader, count, missing in found),
                       all(count == signal_ports and not missing for _reader, count, missing in found))
    budget_lines = []
    if wanted("budgets"):
        for corner in CORNERS:
            budget_lines += check_budgets(checks, corner, outputs[f"budgets database {corner}"],
                                          outputs[f"budgets model {corner}"], samples)
    if wanted("gds"):
        check_gds(checks, views / "gqr_top.gds", die)
    return checks, budget_lines


def write_notes(views, path):
    lines = ["gqr_top hand-off", "================", "",
             ".. Written by scripts/handoff_check.py (make handoff).", "",
             ".. list-table::", "   :header-rows: 1", "", "   * - File", "     - Bytes", "     - Contents"]
    for name, contents in VIEWS.items():
        size = (views / name).stat().st_size if (views / name).is_file() else 0
        lines += [f"   * - ``{name}``", f"     - {size:,}", f"     - {contents}"]
    lines += ["", "The memories (``fakeram*`` and ``fakeregfile*``) have abstracts only. The GDS holds an empty cell for "
              "each, to be replaced by the memory's own layout. The kit has one RC set, so one SPEF serves the SS, FF "
              "and TT corners.", "",
              "The timing models were written in one session a corner from the functional constraints without "
              "driving cells, with the parasitics of the final layout. Their setup and hold arcs already hold the "
              "block's 5% derates, and their clock-to-output arcs take the derates that the top sets on the cell. "
              "The clock-to-output arcs include the block's clock tree, which a timer counts only for a propagated "
              "clock. The models leave out path exceptions given with -through or -to, so on such paths they are "
              "tighter than the block. Shift and capture have no model, and are timed with the netlist, the SPEF and "
              "the SDC of the mode. The memories have typical timing views only, so every figure of a path through "
              "a memory is an estimate.", "",
              "The chains, the shift groups and the tester's sequence are described in the Integration chapter, "
              "section Test controller.", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    commands_parser = parser.add_subparsers(dest="command", required=True)
    sdc = commands_parser.add_parser("sdc", help="each file holds plain constraints with every value resolved")
    sdc.add_argument("files", nargs="+")
    notes = commands_parser.add_parser("notes", help="the list of views with their sizes")
    notes.add_argument("--views", required=True)
    views = commands_parser.add_parser("views", help="each view read back, and the models' budgets")
    views.add_argument("--views", required=True)
    views.add_argument("--work", required=True)
    views.add_argument("--odb", required=True, help="the final database")
    views.add_argument("--router", required=True, help="command that runs a Tcl script in the router")
    views.add_argument("--tech-lef", required=True)
    views.add_argument("--cell-lefs", nargs="+", required=True)
    views.add_argument("--memory-views", nargs="+", required=True)
    views.add_argument("--ss-libs", nargs="+", required=True)
    views.add_argument("--ff-libs", nargs="+", required=True)
    views.add_argument("--tt-libs", nargs="+", required=True)
    views.add_argument("--constraints", default="constraints")
    views.add_argument("--jobs", type=int, default=4)
    views.add_argument("--timeout", type=int, default=1200, help="seconds a session")
    views.add_argument("--only", nargs="+", choices=("sdc", "abstract", "load", "models", "budgets", "gds"))
    args = parser.parse_args()

    if args.command == "sdc":
        return check_sdc(args.files)
    if args.command == "notes":
        write_notes(pathlib.Path(args.views), pathlib.Path(args.views) / "gqr_top_notes.rst")
        return 0
    checks, budget_lines = check_views(args)
    work = pathlib.Path(args.work)
    report = [f"{'pass' if passed else 'FAIL'}  {name}: {figure}" for name, figure, passed in checks.rows]
    (work / "handoff_check.txt").write_text("\n".join(report + [""] + budget_lines) + "\n")
    failed = checks.failed()
    print(f"{len(checks.rows) - len(failed)} passed, {len(failed)} failed")
    if failed:
        print("hand-off check FAILED")
        return 1
    print("hand-off check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
