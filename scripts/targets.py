#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import hashlib
import json
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import tomllib

# targets
ASPECT_MAX = 1.4
UTILIZATION_PLAN_PCT = 56.0
SLVT_MAX_PCT = 35.0
HOLD_AREA_MAX_PCT = 8.0
CHAIN_COUNT = 16
CHAIN_SPREAD = 0.02
GROUP_SHARE_PCT = (20.0, 30.0)
IR_DROP_MAX_PCT = 2.4

# Skew has no target of its own. The setup budget of 780 ps of logic a cycle holds no term for it, so skew
# is paid from logic delay, and 5% of the functional period is reported as a derived limit, not judged.
# The shift trees are the functional trees behind the group multiplexers, so each group keeps its
# functional limit in shift.
SKEW_SHARE = 0.05
FUNCTIONAL_PERIOD_PS = {"clk": 1000.0, "reg_clk": 5000.0}

HOLD_BUFFER_PATTERN = "hold*"
GROUPS = ("0", "1", "2", "3")
BUMP_PITCH_UM = 50.0
BUMP_FIRST_UM = 25.0
BUMP_PAD_UM = 20.0
CORNERS = ("slow", "fast")
MODES = {"func": "constraints/gqr_func.sdc", "shift": "constraints/gqr_shift.sdc"}
WORKLOADS = ("func", "shift")
FIGURES_SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "flow" / "target_figures.tcl"


class Unreadable(Exception):
    pass


class Table:
    def __init__(self):
        self.rows = []

    def add(self, name, value, limit, passed, note=""):
        self.rows.append((name, value, limit, "PASS" if passed else "MISS", note))
        print(self.format(self.rows[-1]), flush=True)

    def missing(self, name, limit, reason):
        self.add(name, "missing", limit, False, reason)

    @staticmethod
    def format(row):
        name, value, limit, verdict, note = row
        line = f"{name:<34} {value:<44} {limit:<36} {verdict}"
        return f"{line}  {note}" if note else line

    def write(self, path):
        path.parent.mkdir(parents=True, exist_ok=True)
        with open(path, "w", newline="") as stream:
            writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
            writer.writerow(("figure", "value", "limit", "verdict", "note"))
            writer.writerows(self.rows)

    def misses(self):
        return [row for row in self.rows if row[3] != "PASS"]


def read_tsv(path, columns, empty=False):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    rows = []
    with open(path, newline="") as stream:
        for number, row in enumerate(csv.reader(stream, delimiter="\t", quoting=csv.QUOTE_NONE), 1):
            if len(row) != columns:
                raise Unreadable(f"{path}:{number} has {len(row)} fields, not {columns}")
            rows.append(row)
    if not rows and not empty:
        raise Unreadable(f"{path} is empty")
    return rows


def run_router(router, environment, log):
    command = shlex.split(router) + [str(FIGURES_SCRIPT)]
    with open(log, "w") as stream:
        result = subprocess.run(command, env=os.environ | environment, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = log.read_text(errors="replace").strip().splitlines()[-1:] or ["no output"]
        raise Unreadable(f"the router stopped with status {result.returncode} ({tail[0][:120]}); see {log}")


# layout: outline, cell classes, hold buffers
def cell_class(master, kind):
    if kind.startswith("BLOCK"):
        return "macro"
    if not kind.startswith(("CORE", "ENDCAP")):
        return "other"
    if kind == "CORE_SPACER" or master.startswith(("FILLER", "DECAP")):
        return "fill"
    if kind == "CORE_WELLTAP" or master.startswith("TAPCELL"):
        return "tap"
    return "cell"


def read_layout(folder):
    outline = {row[0]: [float(value) for value in row[1:]] for row in read_tsv(folder / "outline.tsv", 5)}
    if set(outline) != {"die", "core"}:
        raise Unreadable(f"{folder / 'outline.tsv'} lacks the die or the core")
    instances = []
    for name, master, kind, width, height in read_tsv(folder / "instances.tsv", 5):
        instances.append((name, master, cell_class(master, kind), float(width) * float(height)))
    holds = []
    if not (folder / "hold_buffers.tsv").is_file():
        raise Unreadable(f"{folder / 'hold_buffers.tsv'} is missing")
    with open(folder / "hold_buffers.tsv") as stream:
        for number, line in enumerate(stream, 1):
            row = line.rstrip("\n").split("\t")
            if len(row) != 4:
                raise Unreadable(f"hold_buffers.tsv:{number} has {len(row)} fields, not 4")
            holds.append((row[0], row[1], float(row[2]), row[3].split()))
    return outline, instances, holds


def shift_endpoint(endpoint):
    if endpoint.startswith("port:"):
        return endpoint[5:].startswith("scan_out")
    master, _, pin = endpoint.partition(":")
    pin = pin.rpartition("/")[2]
    return (master.startswith("SDFH") and pin == "SI") or (master.startswith("DLL") and pin == "D")


def judge_layout(table, folder):
    outline, instances, holds = read_layout(folder)
    die, core = outline["die"], outline["core"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # outline
    aspect = max(die_width, die_height) / min(die_width, die_height)
    table.add("die aspect ratio", f"{aspect:.3f} ({die_width:.2f} x {die_height:.2f} um)", f"<= {ASPECT_MAX}",
              aspect <= ASPECT_MAX)

    # utilization
    area = {}
    count = {}
    for name, master, kind, size in instances:
        area[kind] = area.get(kind, 0.0) + size
        count[kind] = count.get(kind, 0) + 1
    if count.get("other"):
        others = sorted({master for name, master, kind, size in instances if kind == "other"})
        raise Unreadable(f"{count['other']} instances of unexpected kind, such as {others[0]}")
    if not count.get("cell") or not count.get("macro"):
        raise Unreadable("the database has no standard cells or no macros")
    cells = area["cell"] + area.get("tap", 0.0)
    free = core_area - area["macro"]
    table.add("utilization of the free core", f"{100 * cells / free:.1f}% ({cells:.0f} of {free:.0f} um2)",
              f"plan {UTILIZATION_PLAN_PCT:.0f}% (reported)", True, "cells and taps over core less macros; fill and decap out")
    table.add("utilization with macros", f"{100 * (cells + area['macro']) / core_area:.1f}% ({core_area:.0f} um2 core)",
              f"plan {UTILIZATION_PLAN_PCT:.0f}% (reported)", True, "the plan's definition: cells, taps and macros over core")

    # threshold voltage
    logic = [master for name, master, kind, size in instances if kind == "cell"]
    slvt = sum(1 for master in logic if "_SL" in master)
    share = 100 * slvt / len(logic)
    table.add("SLVT share of instances", f"{share:.1f}% ({slvt} of {len(logic)})", f"<= {SLVT_MAX_PCT:.0f}%",
              share <= SLVT_MAX_PCT, "fill, decap and tap cells and macros not counted")

    # hold buffers by mode
    split = {"func": 0.0, "shift": 0.0}
    buffers = {"func": 0, "shift": 0}
    empty = 0
    for name, master, size, endpoints in holds:
        mode = "shift" if endpoints and all(shift_endpoint(endpoint) for endpoint in endpoints) else "func"
        empty += not endpoints
        split[mode] += size
        buffers[mode] += 1
    total = split["func"] + split["shift"]
    share = 100 * total / cells
    note = f"{len(holds)} buffers named {HOLD_BUFFER_PATTERN}, over cells and taps"
    if empty:
        note += f"; {empty} drive no endpoint and count as func"
    table.add("hold buffer area, both modes", f"{share:.2f}% ({total:.1f} um2)", f"< {HOLD_AREA_MAX_PCT:.0f}% of cell area",
              share < HOLD_AREA_MAX_PCT, note)
    reach = {"func": "some endpoint a functional input", "shift": "every endpoint a scan input or scan_out"}
    for mode in ("func", "shift"):
        table.add(f"hold buffer area, {mode}", f"{100 * split[mode] / cells:.2f}% ({split[mode]:.1f} um2)",
                  "part of the sum (reported)", True, f"{buffers[mode]} buffers, {reach[mode]}")
    return sum(1 for name, master, kind, size in instances if master.startswith("SDFH")), (die_width, die_height)


# scan chains and shift groups
def judge_chains(table, path, scan_flops):
    try:
        description = json.loads(path.read_text())
        chains = description["chains"]
        flops = int(description["flops"])
        group_flops = {str(group): int(count) for group, count in description["group_flops"].items()}
        latches = int(description["lockup_latches"])
        lengths = [int(chain["length"]) for chain in chains]
        listed = [len(chain["cells"]) for chain in chains]
        chain_latches = sum(len(chain["lockup_latches"]) for chain in chains)
        counted = {}
        for chain in chains:
            for cell in chain["cells"]:
                counted[str(cell["group"])] = counted.get(str(cell["group"]), 0) + 1
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: {error.__class__.__name__} {error}")
    if not chains or not flops:
        raise Unreadable(f"{path} holds no chain")
    listed_groups = {group: count for group, count in group_flops.items() if count}
    if lengths != listed or sum(lengths) != flops or counted != listed_groups or chain_latches != latches:
        raise Unreadable(f"{path} disagrees with itself: lengths, cell lists, flop and latch counts differ")
    if scan_flops is not None and scan_flops != flops:
        raise Unreadable(f"{path} lists {flops} flops, the database holds {scan_flops} scan flops")

    table.add("scan chains", str(len(chains)), f"= {CHAIN_COUNT}", len(chains) == CHAIN_COUNT)
    spread = max(lengths) - min(lengths)
    bar = CHAIN_SPREAD * max(lengths)
    table.add("chain length spread", f"{spread} flops ({min(lengths)} to {max(lengths)})",
              f"<= {bar:.1f} (2% of the longest)", spread <= bar, f"{latches} lockup latches")

    # Flops on reg_clk shift on the same edge as group 3, so they count with it: the share is the
    # shift current that each staggered edge switches.
    edges = {group: group_flops.get(group, 0) for group in GROUPS}
    edges["3"] += sum(count for group, count in group_flops.items() if group not in GROUPS)
    for group in GROUPS:
        share = 100 * edges[group] / flops
        note = "with the reg_clk flops, which shift on its edge" if group == "3" else ""
        table.add(f"shift group {group} share", f"{share:.1f}% ({edges[group]} of {flops})",
                  f"{GROUP_SHARE_PCT[0]:.0f}% to {GROUP_SHARE_PCT[1]:.0f}% (plan's split)",
                  GROUP_SHARE_PCT[0] <= share <= GROUP_SHARE_PCT[1], note)


# clock latency and skew per group, mode and corner
def expected_clock(mode, group):
    if group == "reg":
        return "reg_clk"
    return "clk" if mode == "func" else f"scan_clk{group}"


def judge_clocks(table, folder, mode, corner, estimated):
    pins = read_tsv(folder / f"clock_pins_{mode}_{corner}.tsv", 7)
    latencies = {}
    faults = []
    memories = {}
    for name, kind, source, clocks, late, early, source_arrival in pins:
        match = re.fullmatch(r"group([0-3])", source)
        group = match.group(1) if match else "reg" if source == "port:reg_clk" else None
        if group is None or clocks != expected_clock(mode, group):
            faults.append(f"{name} on {clocks} from {source}")
            continue
        try:
            latency = float(late) - float(source_arrival)
        except ValueError:
            faults.append(f"{name} has no arrival")
            continue
        (latencies if kind == "register" else memories).setdefault(group, []).append(latency)
    if faults:
        raise Unreadable(f"{len(faults)} register clock pins outside the group trees, such as {faults[0]}")
    if set(latencies) != set(GROUPS) | {"reg"}:
        raise Unreadable(f"groups {', '.join(sorted(set(GROUPS) | {'reg'} - set(latencies)))} have no registers")
    bare = read_tsv(folder / f"unannotated_{mode}_{corner}.tsv", 2, empty=True)
    on_clock = [name for name, clock in bare if clock == "1"]
    if on_clock:
        raise Unreadable(f"{len(on_clock)} clock tree drivers have no parasitics, such as {on_clock[0]}")

    sets = [(group, latencies[group]) for group in (*GROUPS, "reg")]
    if mode == "func":
        sets.append(("0-3", [value for group in GROUPS for value in latencies[group]]))
    for group, values in sets:
        clock = expected_clock(mode, group if group != "0-3" else "0")
        functional = "reg_clk" if group == "reg" else "clk"
        limit = SKEW_SHARE * FUNCTIONAL_PERIOD_PS[functional]
        skew = max(values) - min(values)
        over = f"over the derived {limit:.0f} ps; " if skew > limit else ""
        label = f"group {group}" if group != "reg" else "reg_clk"
        mean = sum(values) / len(values)
        note = f"{over}{clock}, {len(values)} registers; latency min/mean/max ps"
        early = memories.get(group, []) if group != "0-3" else []
        if early:
            note += f"; {len(early)} memory clock pins kept out, {mean - sum(early) / len(early):.0f} ps ahead of the mean"
        note += "; parasitics estimated" if estimated else f"; {len(bare)} drivers off the trees lack parasitics"
        table.add(f"clock {mode} {corner} {label}",
                  f"skew {skew:.1f} ps, latency {min(values):.0f}/{mean:.0f}/{max(values):.0f}",
                  f"skew {limit:.0f} ps derived (reported)", True, note)


# bumps and static drop
def bump_sites(size):
    column = 0
    while BUMP_FIRST_UM + BUMP_PITCH_UM * column <= size[0]:
        row = 0
        while BUMP_FIRST_UM + BUMP_PITCH_UM * row <= size[1]:
            yield column, row
            row += 1
        column += 1


def judge_bumps(table, path, die_size):
    try:
        sources = tomllib.loads(path.read_text())["power"]["sources"]
        points = {net: [(str(layer), float(x), float(y)) for layer, x, y in sources[net]] for net in ("VDD", "VSS")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: {error.__class__.__name__} {error}")
    sites = list(bump_sites(die_size))
    for net, parity in (("VDD", 0), ("VSS", 1)):
        planned = {site for site in sites if sum(site) % 2 == parity}
        fed = set()
        stray = 0
        for layer, x, y in points[net]:
            site = (round((x - BUMP_FIRST_UM) / BUMP_PITCH_UM), round((y - BUMP_FIRST_UM) / BUMP_PITCH_UM))
            centre = [BUMP_FIRST_UM + BUMP_PITCH_UM * index for index in site]
            if site not in planned or max(abs(x - centre[0]), abs(y - centre[1])) > BUMP_PAD_UM / 2:
                stray += 1
            else:
                fed.add(site)
        unfed = len(planned - fed)
        table.add(f"bumps {net}", f"{len(fed)} bumps, {len(points[net])} feed points",
                  f"all {len(planned)} {net} sites fed", not unfed and not stray,
                  f"{unfed} sites unfed, {stray} points off a {net} pad")


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        items = report.get("checks", {}).get("ir", {}).get("items", [])
        said = "; ".join(f"{item.get('name')} {item.get('status')}: {item.get('text', '')}" for item in items)
        raise Unreadable(f"{path} has no figure {name} (ir check: {said or 'not run'})")
    return float(value)


def judge_ir(table, folder, workload, layout=None):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error.__class__.__name__} {error}")
    if layout is not None:
        digest = hashlib.sha256(layout.read_bytes()).hexdigest()
        read = {name: value for name, value in report.get("inputs", {}).items() if name.endswith(".def")}
        if digest not in read.values():
            raise Unreadable(f"{path} was made from {', '.join(read) or 'no DEF'}, not from this {layout}")
    total = {item.get("name"): item.get("text", "") for item in report.get("checks", {}).get("power", {}).get("items", [])}
    mode = re.search(r"\bmode (\w+)", total.get("total", ""))
    if not mode or mode.group(1) != workload:
        raise Unreadable(f"{path} is no run of the {workload} workload (power item total: {total.get('total', 'missing')!r})")
    worst_pct, worst_mv = figure(report, "ir_drop_pct", path), figure(report, "ir_drop_mv", path)
    if worst_pct <= 0:
        raise Unreadable(f"{path} gives a drop of {worst_pct}%, no supply can be read from it")
    supply = worst_mv / worst_pct / 10.0
    items = {item.get("name"): item.get("text", "") for item in report.get("checks", {}).get("ir", {}).get("items", [])}
    power = report.get("figures", {}).get("power_mw")
    power = power.get("value") if isinstance(power, dict) else power
    for net in ("VDD", "VSS"):
        voltages = folder / "ir" / f"{net}.voltage.csv"
        try:
            with open(voltages, newline="") as stream:
                values = [float(row["Voltage"]) for row in csv.DictReader(stream)]
        except (OSError, KeyError, TypeError, ValueError) as error:
            raise Unreadable(f"{voltages}: {error.__class__.__name__} {error}")
        if not values:
            raise Unreadable(f"{voltages} holds no node")
        drop = supply - min(values) if net == "VDD" else max(values)
        share = 100 * drop / supply
        stated = re.match(r"\s*([-+0-9.eE]+)\s*%", items.get(f"drop/{net}", ""))
        if not stated:
            raise Unreadable(f"{path} has no item drop/{net}")
        agrees = abs(float(stated.group(1)) - share) <= 0.05
        note = f"sign-off item {float(stated.group(1)):.2f}%; supply {supply:.3f} V"
        if power is not None:
            note += f"; {power:.1f} mW"
        if not agrees:
            note = "disagrees with the " + note
        table.add(f"static drop {net}, {workload} workload", f"{share:.2f}% ({1000 * drop:.2f} mV)",
                  f"<= {IR_DROP_MAX_PCT}% (3% at 1.25x power)", share <= IR_DROP_MAX_PCT and agrees, note)


def pairs(values, keys, what):
    found = {}
    for value in values or []:
        key, _, path = value.partition("=")
        if key not in keys or not path:
            sys.exit(f"{what} takes {' or '.join(f'{key}=PATH' for key in keys)}, not {value}")
        found[key] = pathlib.Path(path)
    return found


def clock_job(arguments, odb, mode, corner, spef, work):
    libraries = {"slow": arguments.slow_libs, "fast": arguments.fast_libs}[corner]
    return {"TARGET_PART": "clocks", "MODE": mode, "CORNER": corner, "MODE_SDC": MODES[mode],
            "CORNER_LIBS": " ".join(libraries), "SPEF_FILE": str(spef or ""), "ODB_FILE": str(odb),
            "FIGURES_DIR": str(work)}


def check_inputs(environment):
    for key in ("ODB_FILE", "SPEF_FILE", *(["CORNER_LIBS"] if "CORNER_LIBS" in environment else [])):
        for path in environment.get(key, "").split():
            if not pathlib.Path(path).is_file():
                raise Unreadable(f"{path} is missing")


def measure(arguments, table):
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    for stale in work.glob("*.tsv"):
        stale.unlink()
    spefs = pairs(arguments.spef, CORNERS, "--spef")
    runs = pairs(arguments.ir_run, WORKLOADS, "--ir-run")

    # router sessions: the layout tables, then each mode at each corner
    jobs = {"layout": {"TARGET_PART": "layout", "HOLD_BUFFER_PATTERN": HOLD_BUFFER_PATTERN}}
    for corner in CORNERS:
        spef = spefs.get(corner)
        if spef is None and not arguments.estimate:
            continue
        for mode in MODES:
            jobs[f"{mode}_{corner}"] = clock_job(arguments, arguments.odb, mode, corner, spef, work)
    outcome = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        for name, environment in jobs.items():
            environment = {"ODB_FILE": str(arguments.odb), "FIGURES_DIR": str(work)} | environment
            try:
                check_inputs(environment)
            except Unreadable as error:
                outcome[name] = error
                continue
            outcome[name] = pool.submit(run_router, arguments.router, environment, work / f"{name}.log")
        for name, future in outcome.items():
            if isinstance(future, Exception):
                continue
            try:
                future.result()
                outcome[name] = None
            except Unreadable as error:
                outcome[name] = error

    # layout
    scan_flops, die_size = None, None
    try:
        if outcome["layout"]:
            raise outcome["layout"]
        scan_flops, die_size = judge_layout(table, work)
    except Unreadable as error:
        table.missing("layout figures", "aspect, SLVT, hold buffers", str(error))

    # chains
    try:
        judge_chains(table, arguments.chains, scan_flops)
    except Unreadable as error:
        table.missing("scan chains", f"{CHAIN_COUNT} chains within 2%", str(error))

    # clocks
    for corner in CORNERS:
        for mode in MODES:
            name = f"{mode}_{corner}"
            try:
                if name not in outcome:
                    raise Unreadable(f"no parasitics for the {corner} corner (--spef {corner}=PATH)")
                if outcome[name]:
                    raise outcome[name]
                judge_clocks(table, work, mode, corner, corner not in spefs)
            except Unreadable as error:
                table.missing(f"clock {mode} {corner}", "skew and latency per group", str(error))

    # bumps and drop
    try:
        if die_size is None:
            raise Unreadable("no die outline from the database")
        judge_bumps(table, arguments.power, die_size)
    except Unreadable as error:
        table.missing("bumps", "every site of each rail fed", str(error))
    for workload in WORKLOADS:
        try:
            if workload not in runs:
                raise Unreadable(f"no sign-off run of the {workload} workload (--ir-run {workload}=DIR)")
            judge_ir(table, runs[workload], workload, arguments.def_file)
        except Unreadable as error:
            table.missing(f"static drop, {workload} workload", f"<= {IR_DROP_MAX_PCT}% per rail", str(error))


# self-test: each check judges a bad copy of its input and must miss
HAND_MADE_IR_RUN = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "targets_ir_run"


def expect(outcomes, case, judge, *prefixes):
    table = Table()
    print(f"-- {case}")
    try:
        judge(table)
    except Unreadable as error:
        table.missing(prefixes[0], "", str(error))
    for prefix in prefixes:
        missed = [row for row in table.misses() if row[0].startswith(prefix)]
        outcomes.append((f"{case}: {prefix}", bool(missed)))


def self_test(arguments):
    work = arguments.work / "self_test"
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    outcomes = []

    # layout: a database copy with a stretched die, SLVT swaps and buffers named as hold buffers
    bad_odb = work / "bad.odb"

    def bad_layout(table):
        check_inputs({"ODB_FILE": str(arguments.odb)})
        run_router(arguments.router, {"TARGET_PART": "bad_copy", "ODB_FILE": str(arguments.odb),
                                      "BAD_ODB_FILE": str(bad_odb), "FIGURES_DIR": str(work)}, work / "bad_copy.log")
        run_router(arguments.router, {"TARGET_PART": "layout", "ODB_FILE": str(bad_odb), "FIGURES_DIR": str(work),
                                      "HOLD_BUFFER_PATTERN": HOLD_BUFFER_PATTERN}, work / "layout.log")
        judge_layout(table, work)
    expect(outcomes, f"database copy {bad_odb}", bad_layout, "die aspect ratio", "SLVT share", "hold buffer area, both")
    (work / "instances.tsv").write_text("")
    expect(outcomes, "empty instance table", lambda table: judge_layout(table, work), "layout")

    # chains: one chain shortened, one chain dropped, the file missing
    description = json.loads(arguments.chains.read_text())
    shortened = json.loads(json.dumps(description))
    chain = shortened["chains"][5]
    for cell in chain["cells"][-30:]:
        shortened["group_flops"][str(cell["group"])] -= 1
    chain["cells"] = chain["cells"][:-30]
    chain["length"] -= 30
    shortened["flops"] -= 30
    (work / "chains_shortened.json").write_text(json.dumps(shortened))
    expect(outcomes, "chain 5 shortened by 30 flops",
           lambda table: judge_chains(table, work / "chains_shortened.json", None), "chain length spread")
    dropped = json.loads(json.dumps(description))
    for cell in dropped["chains"].pop()["cells"]:
        dropped["group_flops"][str(cell["group"])] -= 1
    dropped["flops"] = sum(len(chain["cells"]) for chain in dropped["chains"])
    dropped["lockup_latches"] = sum(len(chain["lockup_latches"]) for chain in dropped["chains"])
    (work / "chains_dropped.json").write_text(json.dumps(dropped))
    expect(outcomes, "last chain dropped", lambda table: judge_chains(table, work / "chains_dropped.json", None),
           "scan chains")
    moved = json.loads(json.dumps(description))
    for chain in moved["chains"]:
        for cell in chain["cells"]:
            if cell["group"] == "0" and chain["chain"] % 2:
                cell["group"] = "2"
                moved["group_flops"]["0"] -= 1
                moved["group_flops"]["2"] += 1
    (work / "chains_moved.json").write_text(json.dumps(moved))
    expect(outcomes, "group 0 flops of odd chains relabelled as group 2",
           lambda table: judge_chains(table, work / "chains_moved.json", None), "shift group 0", "shift group 2")
    expect(outcomes, "no chain file", lambda table: judge_chains(table, work / "none.json", None), "scan chains")

    # clocks: a parasitics file that is not there, one that is not SPEF, a flop clocked past its group
    def clocks(odb, spef, estimate):
        def judge(table):
            environment = clock_job(arguments, odb, "func", "slow", spef, work)
            check_inputs(environment)
            run_router(arguments.router, environment, work / "clocks.log")
            judge_clocks(table, work, "func", "slow", estimate)
        return judge
    expect(outcomes, "missing parasitics file", clocks(arguments.odb, work / "none.spef", False), "clock")
    (work / "bad.spef").write_text("*SPEF \"IEEE 1481-1998\"\n*DESIGN \"gqr_top\"\n*D_NET no_such_net 1.0\n")
    expect(outcomes, "parasitics file with a net that is not in the design", clocks(arguments.odb, work / "bad.spef", False),
           "clock")
    expect(outcomes, f"database copy {bad_odb}, estimated parasitics", clocks(bad_odb, None, True), "clock")
    spef = pairs(arguments.spef, CORNERS, "--spef").get("slow")
    if spef is None:
        outcomes.append(("parasitics without the clock tree's nets: no --spef slow=PATH to cut from", False))
    else:
        cut = work / "no_clock_nets.spef"
        with open(spef) as source, open(cut, "w") as target:
            clock_nets = set()
            keep = True
            for line in source:
                mapped = re.match(r"(\*\d+) (clknet\S*)$", line)
                if mapped:
                    clock_nets.add(mapped.group(1))
                if line.startswith("*D_NET"):
                    keep = line.split()[1] not in clock_nets
                if keep:
                    target.write(line)
                if line.startswith("*END"):
                    keep = True
        expect(outcomes, f"parasitics without the {len(clock_nets)} clock tree nets", clocks(arguments.odb, cut, False),
               "clock")

    # bumps: one VDD pad without feed points
    settings = tomllib.loads(arguments.power.read_text())
    points = settings["power"]["sources"]["VDD"]
    first = (round((points[0][1] - BUMP_FIRST_UM) / BUMP_PITCH_UM), round((points[0][2] - BUMP_FIRST_UM) / BUMP_PITCH_UM))
    kept = [point for point in points
            if (round((point[1] - BUMP_FIRST_UM) / BUMP_PITCH_UM), round((point[2] - BUMP_FIRST_UM) / BUMP_PITCH_UM)) != first]
    lines = [f"sources.{net} = {json.dumps(kept if net == 'VDD' else settings['power']['sources'][net])}"
             for net in ("VDD", "VSS")]
    (work / "power.toml").write_text("[power]\n" + "\n".join(lines) + "\n")
    die_size = (241.002, 183.87)
    expect(outcomes, f"VDD pad at site {first} without feed points",
           lambda table: judge_bumps(table, work / "power.toml", die_size), "bumps VDD")

    # drop: the hand-made run passes, a copy with a deeper VDD drop misses, one without VSS misses
    table = Table()
    print(f"-- hand-made run {HAND_MADE_IR_RUN}")
    try:
        judge_ir(table, HAND_MADE_IR_RUN, "func")
    except Unreadable as error:
        table.missing("static drop", "", str(error))
    outcomes.append(("hand-made run passes", not table.misses() and len(table.rows) == 2))
    deeper = work / "ir_deeper"
    shutil.copytree(HAND_MADE_IR_RUN, deeper)
    voltages = (deeper / "ir" / "VDD.voltage.csv").read_text().replace("0.691600", "0.679000")
    (deeper / "ir" / "VDD.voltage.csv").write_text(voltages)
    report = json.loads((deeper / "report.json").read_text())
    report["figures"].update(ir_drop_pct=3.0, ir_drop_mv=21.0)
    report["checks"]["ir"]["items"][0]["text"] = "3 % (at most 2.4), 21 mV at u_a (30, 40)"
    (deeper / "report.json").write_text(json.dumps(report))
    expect(outcomes, "VDD node 21 mV low", lambda table: judge_ir(table, deeper, "func"), "static drop VDD")
    expect(outcomes, "func run given as the shift workload", lambda table: judge_ir(table, HAND_MADE_IR_RUN, "shift"),
           "static drop")
    expect(outcomes, "run made from another layout",
           lambda table: judge_ir(table, HAND_MADE_IR_RUN, "func", deeper / "ir" / "VDD.voltage.csv"), "static drop")
    (deeper / "ir" / "VSS.voltage.csv").unlink()
    expect(outcomes, "no VSS voltage file", lambda table: judge_ir(table, deeper, "func"), "static drop")

    print()
    for case, seen in outcomes:
        print(f"{'seen' if seen else 'NOT SEEN'}: {case}")
    failed = sum(1 for case, seen in outcomes if not seen)
    print(f"{len(outcomes) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Measures and judges the targets that the sign-off command leaves out.")
    parser.add_argument("--odb", type=pathlib.Path, required=True, help="the final routed database")
    parser.add_argument("--def", dest="def_file", type=pathlib.Path,
                        help="the database's DEF; the IR runs must have read this one")
    parser.add_argument("--chains", type=pathlib.Path, required=True, help="the chain description")
    parser.add_argument("--power", type=pathlib.Path, required=True, help="sign-off power settings with the bump sources")
    parser.add_argument("--spef", nargs="*", metavar="CORNER=PATH", help="parasitics of the slow and fast corners")
    parser.add_argument("--estimate", action="store_true", help="estimate parasitics for a corner without a SPEF")
    parser.add_argument("--ir-run", nargs="*", metavar="WORKLOAD=DIR", help="sign-off output folders with IR, func and shift")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--router", required=True, help="command that runs a router script")
    parser.add_argument("--work", type=pathlib.Path, required=True, help="scratch folder")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="table of the figures")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--self-test", action="store_true", help="judge bad copies of the inputs; each check must miss")
    arguments = parser.parse_args()

    if arguments.self_test:
        sys.exit(self_test(arguments))

    table = Table()
    measure(arguments, table)
    table.write(arguments.out)
    misses = table.misses()
    print(f"{len(table.rows) - len(misses)} passed, {len(misses)} missed; table in {arguments.out}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
