#!/usr/bin/env python3
import argparse
import collections
import json
import pathlib
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
NET = re.compile(r"\\\S+|\d+'[bdh][0-9a-fxz_]+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?", re.I)
MEMORY_PREFIXES = ("fakeram", "fakeregfile")
CLOCK_GATE_PREFIX = "ICG"

# Structures of a unit, by the names of its registers (as the register list gives them, below the unit) and of its
# clock gates and sub-blocks (as instance names, below the unit). The first rule that matches names the structure.
STRUCTURES = {
    "u_miss_tracker": [
        ("Wait records", r"^(g_record\[|state\[|record_valid\[|in_vmid_list\[|vmid_known\[|list_head\[|list_tail\[)"),
        ("Order check", r"^(pend_|move_|p7_open|p7_listed)"),
        ("Unknown list", r"^(unknown_|head_info_)"),
        ("Head pick, replay and drops", r"^(u_head_pick[./]|pick_|p7_|drop_)"),
        ("Records waiting for a slot", r"^(u_need_pick[./]|resolve_)"),
        ("Idle flag", r"^front_idle"),
        ("Fetch slots, key compares", r"^u_fetch_slots[./](key_match_q|sid_match_q|s2_owner_q)\["),
        ("Fetch slots, slot fields", r"^u_fetch_slots[./](g_walker\[|phase\[|source\[|queue\[|cause\[|offset\[|has_st\[|"
         r"has_ppn\[|has_cd\[|failed\[|install_pending\[)"),
        ("Fetch slots, fill response register", r"^u_fetch_slots[./](response_|fill_rsp_ready|initialized_last)"),
        ("Fetch slots, fetch issue", r"^u_fetch_slots[./](stage_|sum_|fill_req_|u_fetch_pick[./])"),
        ("Fetch slots, stage-2 lookups", r"^u_fetch_slots[./](lookup_|s2_op_|result_|issue6_last)"),
        ("Fetch slots, installs, probes and completion", r"^u_fetch_slots[./](install_|probe_|complete_)"),
    ],
    "u_ingress": [
        ("Key store", r"^g_key\["),
        ("Skid buffers and ready", r"^(cmd_|prq_|last_prq|last_slot_to_prq|msg_accepted)"),
        ("Cache sweep", r"^u_sweep[./]"),
        ("Stages 2 to 6", r"^(op\d|valid\d|sid\d|ssid\d|slot\d|walker\d|exact\d|st_index\d|cd_index\d)"),
    ],
}


# Registers of another unit whose read logic synthesis may name in this unit: a cell of the unit that reads them is
# counted as their read port.
READ_PORTS = {
    "u_miss_tracker": [
        ("Key store read ports", r"^u_ingress/g_key\["),
    ],
}


def read_library(lefs):
    """Area and output pins of every macro in the LEF files."""
    library = {}
    for path in lefs:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", body, re.M)
            if not size:
                continue
            outputs = {re.sub(r"\[\d+\]$", "", pin)
                       for pin, direction in re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+(\w+)", body)
                       if direction == "OUTPUT"}
            library[match.group(1)] = (float(size.group(1)) * float(size.group(2)), outputs)
    return library


def read_netlist(netlist, library):
    """(master, name, input nets, output nets) of every library cell of the flattened netlist."""
    text = pathlib.Path(netlist).read_text()
    cells = []
    for master, name, connections in CELL.findall(text):
        if master not in library:
            continue
        outputs_of_master = library[master][1]
        inputs = []
        outputs = []
        for pin, expression in PIN.findall(connections):
            nets = [re.sub(r"\s+", "", net.lstrip("\\")) for net in NET.findall(expression) if "'" not in net]
            (outputs if pin in outputs_of_master else inputs).extend(nets)
        cells.append((master, name.lstrip("\\"), inputs, outputs))
    return cells


def read_registers(path):
    """Register instance name to source name, for every register that synthesis kept."""
    registers = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) >= 3 and fields[1] == "kept":
            registers[fields[2]] = fields[0]
    if not registers:
        sys.exit(f"{path}: no kept register")
    return registers


def unit_of(name):
    return name.split(".")[0] if "." in name else None


class Design:
    def __init__(self, cells, library, registers):
        self.cells = cells
        self.library = library
        self.registers = registers
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for index, (_, _, inputs, outputs) in enumerate(cells):
            for net in outputs:
                self.driver[net] = index
            for net in inputs:
                self.loads[net].append(index)

    def is_memory(self, index):
        return self.cells[index][0].startswith(MEMORY_PREFIXES)

    def is_register(self, index):
        return self.cells[index][1] in self.registers

    def area(self, index):
        return self.library[self.cells[index][0]][0]

    def successors(self, index):
        for net in self.cells[index][3]:
            yield from self.loads[net]

    def predecessors(self, index):
        for net in self.cells[index][2]:
            if net in self.driver:
                yield self.driver[net]

    def cone_labels(self, members, terminal, step):
        """Labels of the terminal cells reached from each member through other members, in one direction."""
        done = {}
        for start in members:
            if start in done:
                continue
            found = {start: set()}
            path = {start}
            stack = [(start, iter(list(step(start))))]
            while stack:
                index, neighbours = stack[-1]
                descended = False
                for neighbour in neighbours:
                    label = terminal(neighbour)
                    if label is not None:
                        found[index].add(label)
                    elif neighbour in done:
                        found[index] |= done[neighbour]
                    elif neighbour not in path:
                        found[neighbour] = set()
                        path.add(neighbour)
                        stack.append((neighbour, iter(list(step(neighbour)))))
                        descended = True
                        break
                if not descended:
                    stack.pop()
                    path.discard(index)
                    done[index] = frozenset(found[index])
                    if stack:
                        found[stack[-1][0]] |= done[index]
        return done


def attribute(design, members, terminal, read_ports=frozenset()):
    """Label of each member: the one read port label that its fan-in cone reaches, else the one label that its
    fan-out cone reaches, else the one that its fan-in cone reaches, else None."""
    forward = design.cone_labels(members, terminal, design.successors)
    backward = design.cone_labels(members, terminal, design.predecessors)
    labels = {}
    for index in members:
        ahead = forward[index] - {"outside"} - read_ports
        behind = backward[index] - {"outside"}
        reads = behind & read_ports
        if len(reads) == 1:
            labels[index] = next(iter(reads))
        elif len(ahead) == 1:
            labels[index] = next(iter(ahead))
        elif len(behind) == 1:
            labels[index] = next(iter(behind))
        else:
            labels[index] = None
    return labels


def unit_rows(design, within):
    """Figures of every unit: cells, cells named at the top level and given to it by connection, registers, area."""
    named = {}
    top_level = []
    for index, (master, name, _, _) in enumerate(design.cells):
        if design.is_memory(index):
            continue
        unit = unit_of(name)
        if unit is None:
            top_level.append(index)
        else:
            named[index] = unit
    members = set(top_level)

    def terminal(index):
        if index in members:
            return None
        return named.get(index, "outside")

    given = attribute(design, members, terminal)
    figures = collections.defaultdict(lambda: [0, 0, 0, 0.0])
    shared = "Top level, between units"
    for index in named:
        figures[named[index]][0] += 1
    for index, unit in given.items():
        unit = unit or shared
        figures[unit][0] += 1
        figures[unit][1] += 1
    for index in list(named) + top_level:
        unit = named.get(index) or given[index] or shared
        figures[unit][2] += design.is_register(index)
        figures[unit][3] += design.area(index)

    rows = []
    for unit in sorted((unit for unit in figures if unit != shared), key=lambda unit: -figures[unit][0]):
        rows.append((unit, *figures[unit]))
        for block in within:
            if block.split(".")[0] != unit:
                continue
            inside = [index for index in named if design.cells[index][1].startswith(block + ".")]
            rows.append(("of which " + block, len(inside), None, sum(design.is_register(index) for index in inside),
                         sum(design.area(index) for index in inside)))
    if shared in figures:
        rows.append((shared, *figures[shared]))
    memories = [index for index in range(len(design.cells)) if design.is_memory(index)]
    rows.append((f"SRAM macros ({len(memories)})", len(memories), 0, 0, sum(design.area(index) for index in memories)))
    return rows


def structure_rows(design, unit, within):
    """Figures of every structure of a unit. Registers, clock gates and sub-blocks are named by the rules; every
    other cell is given by connection to the structures of its own hierarchy level (the unit, or a sub-block that
    has a row of its own in the unit table)."""
    rules = [(name, re.compile(pattern)) for name, pattern in STRUCTURES[unit]]
    prefix = unit + "."
    blocks = sorted((block[len(prefix):] for block in within if block.startswith(prefix)), key=len, reverse=True)

    def rule_of(text):
        return next((name for name, pattern in rules if pattern.search(text)), None)

    def level_of(name):
        return next((block for block in blocks if name.startswith(block + ".")), "")

    cells = [index for index, cell in enumerate(design.cells)
             if cell[1].startswith(prefix) and not design.is_memory(index)]
    label = {}
    for index in cells:
        name = design.cells[index][1][len(prefix):]
        if design.is_register(index):
            source = design.registers[design.cells[index][1]]
            found = rule_of(source[len(unit) + 1:].replace("/", "."))
            if found is None:
                found = "Registers outside the rules"
                print(f"no structure for register {source}", file=sys.stderr)
        else:
            found = rule_of(name)
        label[index] = found

    levels = collections.defaultdict(set)
    for index in cells:
        if label[index] is None:
            levels[level_of(design.cells[index][1][len(prefix):])].add(index)

    read_rules = [(name, re.compile(pattern)) for name, pattern in READ_PORTS.get(unit, [])]
    read_ports = frozenset(name for name, _ in read_rules)

    def read_port_of(index):
        if not design.is_register(index):
            return None
        source = design.registers[design.cells[index][1]]
        return next((name for name, pattern in read_rules if pattern.search(source)), None)

    for level, members in levels.items():
        def terminal(index, level=level, members=members):
            if index in members:
                return None
            name = design.cells[index][1]
            if not name.startswith(prefix):
                return read_port_of(index) or "outside"
            if level_of(name[len(prefix):]) != level:
                return "outside"
            return label.get(index) or "outside"

        for index, found in attribute(design, members, terminal, read_ports).items():
            label[index] = found or ("Shared in " + (level or "the unit"))

    figures = collections.defaultdict(lambda: [0, 0, 0, 0.0])
    for index in cells:
        row = figures[label[index]]
        row[0] += 1
        row[1] += design.is_register(index)
        row[2] += design.cells[index][0].startswith(CLOCK_GATE_PREFIX)
        row[3] += design.area(index)
    order = {name: position for position, (name, _) in enumerate(STRUCTURES[unit] + READ_PORTS.get(unit, []))}
    return [(name, *figures[name]) for name in sorted(figures, key=lambda name: (order.get(name, len(order)), name))]


def print_table(title, header, rows, total, rst):
    """A table in Markdown under its title, or as a reStructuredText list table with the title."""
    def text(value):
        if value is None:
            return ""
        if isinstance(value, float):
            return f"{value:,.1f}"
        if isinstance(value, int):
            return f"{value:,}"
        return value

    body = [[text(value) for value in row] for row in rows]
    if total is not None:
        body.append(["Total"] + [text(value) for value in total])
    if rst:
        print(f".. list-table:: {literal(title, rst)}")
        print("   :header-rows: 1")
        print()
        for row in [header] + body:
            print(f"   * - {row[0]}")
            for value in row[1:]:
                print(f"     - {value}" if value != "" else "     -")
    else:
        print(title)
        print()
        print("| " + " | ".join(header) + " |")
        print("|---" + "|---:" * (len(header) - 1) + "|")
        for row in body:
            print("| " + " | ".join(row) + " |")


def totals(rows):
    """Column sums of the rows that are not part of another row."""
    kept = [row for row in rows if not row[0].startswith("of which ")]
    return [sum(row[column] for row in kept) for column in range(1, len(rows[0]))]


def literal(name, rst):
    return re.sub(r"\b(u_[\w.]+)", r"``\1``", name) if rst else name


def main():
    parser = argparse.ArgumentParser(description="Cells, registers and area by unit and by structure, and flops by "
                                                 "shift group.")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="register list of the synthesized netlist")
    parser.add_argument("--within", nargs="*", default=[],
                        help="sub-blocks (unit.block) that get a row of their own inside their unit")
    parser.add_argument("--structures", nargs="*", default=[], choices=sorted(STRUCTURES),
                        help="units to divide into structures")
    parser.add_argument("--rst", action="store_true", help="reStructuredText list tables instead of Markdown")
    parser.add_argument("--chains", help="chain description of a placed run, for the shift groups")
    arguments = parser.parse_args()

    library = read_library(arguments.lef)
    registers = read_registers(arguments.registers)
    design = Design(read_netlist(arguments.netlist, library), library, registers)
    missing = set(registers) - {cell[1] for cell in design.cells}
    if missing:
        sys.exit(f"{len(missing)} registers of the list are not in the netlist, such as {sorted(missing)[0]}")

    rows = unit_rows(design, arguments.within)
    print_table("Cells by unit", ["Unit", "Cells", "Of them named at the top level", "Registers", "Cell area (um2)"],
                [(literal(row[0], arguments.rst), *row[1:]) for row in rows], totals(rows), arguments.rst)

    for unit in arguments.structures:
        rows = structure_rows(design, unit, arguments.within)
        print()
        print_table(f"Structures of {unit}", ["Structure", "Cells", "Registers", "Clock gates", "Cell area (um2)"],
                    [(literal(row[0], arguments.rst), *row[1:]) for row in rows], totals(rows), arguments.rst)

    if arguments.chains:
        description = json.loads(pathlib.Path(arguments.chains).read_text())
        groups = description["group_flops"]
        core = sum(groups.get(group, 0) for group in "0123")
        print()
        print_table("Scan flops by shift group", ["Shift group", "Scan flops", "Share of groups 0 to 3"],
                    [(group, count, f"{100.0 * count / core:.1f}%" if group in "0123" else "")
                     for group, count in groups.items()], None, arguments.rst)


if __name__ == "__main__":
    main()
