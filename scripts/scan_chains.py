#!/usr/bin/env python3
import argparse
import csv
import glob
import json
import os
import pathlib
import re
import sys
import textwrap

CHAIN_COUNT = 16
GROUP_CLOCKS = {"0": "scan_clk0", "1": "scan_clk1", "2": "scan_clk2", "3": "scan_clk3", "reg": "reg_clk"}
TABLE_COLUMNS = ("kind", "chain", "segment", "from", "to", "length", "groups", "first_clock", "last_clock",
                 "first_cell", "last_cell", "inverted")
INSTANCE = re.compile(r"^ (\w+) (\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)")
PORT = re.compile(r"^ (input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", re.M)
MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", re.M | re.S)
PIN = re.compile(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", re.M | re.S)
DIRECTION = re.compile(r"\bDIRECTION\s+(\w+)")
CLOCK_MUX = re.compile(r"^u_clock_mux([0-3])\.")
SCAN_CLOCK = re.compile(r"^scan_clk([0-3])$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def kit_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SystemExit("FLOW_HOME is not set and no --lef was given")
    return sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef")))


def pin_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        text = pathlib.Path(path).read_text(errors="replace")
        for macro in MACRO.finditer(text):
            pins = directions.setdefault(macro.group(1), {})
            for pin in PIN.finditer(macro.group(2)):
                found = DIRECTION.search(pin.group(2))
                pins[pin.group(1)] = found.group(1).lower() if found else "input"
    if not directions:
        raise SystemExit("no cell pins found in the LEF files")
    return directions


class Netlist:
    def __init__(self, path, directions):
        text = pathlib.Path(path).read_text()
        self.directions = directions
        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        unknown = set()
        for master, raw_name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            name = plain(raw_name)
            self.masters[name] = master
            connections = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
            self.pins[name] = connections
            cell_pins = directions.get(master)
            if cell_pins is None:
                unknown.add(master)
                continue
            for pin, net in connections.items():
                if cell_pins.get(pin, "input") == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if unknown:
            raise SystemExit(f"no LEF for {len(unknown)} masters of the netlist, such as {sorted(unknown)[0]}")
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver.setdefault(port, ("", port))

    def kind(self, instance):
        master = self.masters[instance]
        if master.startswith("SDFH"):
            return "flop"
        if master.startswith("DLL"):
            return "latch"
        if master.startswith(("BUF", "HB")):
            return "buffer"
        if master.startswith(("INV", "CKINV")):
            return "inverter"
        return "other"

    def pin_direction(self, instance, pin):
        return self.directions[self.masters[instance]].get(pin, "input")

    def inputs(self, instance):
        return [(pin, net) for pin, net in self.pins[instance].items() if self.pin_direction(instance, pin) != "output"]

    def output_net(self, instance):
        for pin, net in self.pins[instance].items():
            if self.pin_direction(instance, pin) == "output":
                return net
        return None


def shift_group(netlist, instance):
    """The shift group of a register or latch: the group multiplexer behind its clock pin, or reg_clk."""
    net = netlist.pins[instance].get("CLK")
    for _ in range(64):
        if net is None:
            return None
        if net == "reg_clk":
            return "reg"
        if net in netlist.ports:
            return None
        source, _pin = netlist.driver.get(net, (None, None))
        if not source:
            return None
        found = CLOCK_MUX.match(source)
        if found:
            return found.group(1)
        master = netlist.masters[source]
        inputs = netlist.inputs(source)
        if master.startswith("ICG"):
            net = netlist.pins[source].get("CLK")
        elif len(inputs) == 1:
            net = inputs[0][1]
        else:
            for _pin, input_net in inputs:
                port = SCAN_CLOCK.match(input_net)
                if port:
                    return port.group(1)
            return None
    return None


def next_element(netlist, net, scan_out):
    """The chain element fed from a net through buffers and inverters: a scan flop's SI, a latch's D or the
    scan output, with the number of inversions on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == scan_out:
            found.append(("port", scan_out, inversions))
        for instance, pin in netlist.loads.get(current, []):
            kind = netlist.kind(instance)
            if kind == "flop" and pin == "SI":
                found.append(("flop", instance, inversions))
            elif kind == "latch" and pin == "D":
                found.append(("latch", instance, inversions))
            elif kind in ("buffer", "inverter"):
                pending.append((netlist.output_net(instance), inversions + (kind == "inverter")))
    return found


def trace_chain(netlist, chain):
    scan_in = f"scan_in[{chain}]"
    scan_out = f"scan_out[{chain}]"
    faults = []
    cells = []
    latches = []
    inverted = 0
    net = scan_in
    previous = None
    for _ in range(len(netlist.masters) + 1):
        found = next_element(netlist, net, scan_out)
        if len(found) != 1:
            where = previous or scan_in
            names = ", ".join(name for _kind, name, _count in found) or "nothing"
            faults.append(f"chain {chain}: after {where} the scan path reaches {names}")
            break
        kind, name, inversions = found[0]
        inverted ^= inversions % 2
        if kind == "port":
            break
        group = shift_group(netlist, name)
        if group is None:
            faults.append(f"chain {chain}: {name} has no shift group clock")
            group = "?"
        if kind == "latch":
            latches.append({"name": name, "group": group, "clock": GROUP_CLOCKS.get(group, "?"),
                            "after": previous, "inverted": bool(inverted), "position": len(cells)})
            net = netlist.pins[name].get("Q")
        else:
            cells.append({"name": name, "group": group, "clock": GROUP_CLOCKS.get(group, "?"),
                          "inverted": bool(inverted)})
            inverted ^= 1
            net = netlist.pins[name].get("QN")
        previous = name
    return scan_in, scan_out, cells, latches, bool(inverted), faults


def segments_of(scan_in, scan_out, cells, latches):
    segments = []
    start = 0
    bounds = [latch["position"] for latch in latches] + [len(cells)]
    names = [scan_in] + [latch["name"] for latch in latches] + [scan_out]
    for index, end in enumerate(bounds):
        members = cells[start:end]
        groups = sorted({cell["group"] for cell in members})
        last = members[-1] if members else None
        segments.append({
            "segment": index,
            "from": names[index],
            "to": names[index + 1],
            "length": len(members),
            "group": " ".join(groups),
            "clock": " ".join(GROUP_CLOCKS.get(group, "?") for group in groups),
            "first_cell": members[0]["name"] if members else "",
            "last_cell": last["name"] if last else "",
            "inverted": bool(last and not last["inverted"]),
        })
        start = end
    return segments


def describe(netlist_path, lef_paths):
    netlist = Netlist(netlist_path, pin_directions(lef_paths))
    faults = []
    chains = []
    for chain in range(CHAIN_COUNT):
        scan_in, scan_out, cells, latches, out_inverted, chain_faults = trace_chain(netlist, chain)
        faults += chain_faults
        segments = segments_of(scan_in, scan_out, cells, latches)
        for segment in segments:
            if " " in segment["group"]:
                faults.append(f"chain {chain} segment {segment['segment']} passes groups {segment['group']} "
                              "without a lockup latch")
        for latch in latches:
            if latch["group"] != cells[latch["position"] - 1]["group"]:
                faults.append(f"chain {chain}: {latch['name']} is not on the clock of {latch['after']}")
        groups = []
        for cell in cells:
            if cell["group"] not in groups:
                groups.append(cell["group"])
        chains.append({
            "chain": chain,
            "scan_in": scan_in,
            "scan_out": scan_out,
            "length": len(cells),
            "groups": groups,
            "clocks": [GROUP_CLOCKS.get(group, "?") for group in groups],
            "first_clock": cells[0]["clock"] if cells else "",
            "last_clock": cells[-1]["clock"] if cells else "",
            "lockup_latches": [{key: latch[key] for key in ("name", "clock", "after", "inverted")}
                               for latch in latches],
            "scan_out_inverted": out_inverted,
            "segments": segments,
            "cells": cells,
        })
    in_chains = {cell["name"] for chain in chains for cell in chain["cells"]}
    unchained = sorted(name for name in netlist.masters if netlist.kind(name) == "flop" and name not in in_chains)
    if unchained:
        faults.append(f"{len(unchained)} scan flops are in no chain, such as {unchained[0]}")
    group_flops = {group: 0 for group in GROUP_CLOCKS}
    for chain in chains:
        for cell in chain["cells"]:
            group_flops[cell["group"]] = group_flops.get(cell["group"], 0) + 1
    description = {
        "generator": "scripts/scan_chains.py",
        "netlist": pathlib.Path(netlist_path).name,
        "flops": len(in_chains),
        "group_flops": group_flops,
        "lockup_latches": sum(len(chain["lockup_latches"]) for chain in chains),
        "chains": chains,
    }
    return description, faults


def compare_stitched(description, stitched):
    """Differences between the chains of the netlist and those that the stitching wrote."""
    faults = []
    planned = {chain["chain"]: chain for chain in stitched["chains"]}
    for chain in description["chains"]:
        plan = planned.get(chain["chain"])
        if plan is None:
            faults.append(f"chain {chain['chain']} was not stitched")
            continue
        names = [cell["name"] for cell in chain["cells"]]
        planned_names = [cell["name"] for cell in plan["cells"]]
        if names != planned_names:
            first = next((index for index, pair in enumerate(zip(names, planned_names)) if pair[0] != pair[1]),
                         min(len(names), len(planned_names)))
            faults.append(f"chain {chain['chain']} differs from the stitched order at position {first}")
        latches = [(latch["name"], latch["after"]) for latch in chain["lockup_latches"]]
        planned_latches = [(latch["name"], latch["after"]) for latch in plan["lockup_latches"]]
        if latches != planned_latches:
            faults.append(f"chain {chain['chain']} has lockup latches {latches}, stitched {planned_latches}")
        if chain["scan_out_inverted"] != plan["scan_out_inverted"]:
            faults.append(f"chain {chain['chain']} inverts {chain['scan_out_inverted']}, "
                          f"stitched {plan['scan_out_inverted']}")
    return faults


def table_rows(description):
    rows = []
    for chain in description["chains"]:
        cells = chain["cells"]
        rows.append({
            "kind": "chain", "chain": chain["chain"], "segment": "", "from": chain["scan_in"],
            "to": chain["scan_out"], "length": chain["length"], "groups": " ".join(chain["groups"]),
            "first_clock": chain["first_clock"], "last_clock": chain["last_clock"],
            "first_cell": cells[0]["name"] if cells else "", "last_cell": cells[-1]["name"] if cells else "",
            "inverted": int(chain["scan_out_inverted"]),
        })
        for segment in chain["segments"]:
            rows.append({
                "kind": "segment", "chain": chain["chain"], "segment": segment["segment"],
                "from": segment["from"], "to": segment["to"], "length": segment["length"],
                "groups": segment["group"], "first_clock": segment["clock"], "last_clock": segment["clock"],
                "first_cell": segment["first_cell"], "last_cell": segment["last_cell"],
                "inverted": int(segment["inverted"]),
            })
    return rows


def write_table(description, path):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=TABLE_COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(table_rows(description))


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or set(rows[0]) != set(TABLE_COLUMNS):
        raise SystemExit(f"{path}: not a chain table with the columns {', '.join(TABLE_COLUMNS)}")
    for row in rows:
        row["chain"] = int(row["chain"])
        row["segment"] = int(row["segment"]) if row["segment"] != "" else None
        row["length"] = int(row["length"])
        row["inverted"] = bool(int(row["inverted"]))
    return rows


def literal(text):
    return f"``{text}``"


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def wrapped(lines, width=118):
    """Paragraphs and list items filled to the width of the documents; tables and comments as they are."""
    filled = []
    for line in lines:
        if len(line) <= width or line.startswith(("   ", "..")):
            filled.append(line)
        elif line.startswith("#. "):
            filled += textwrap.wrap(line, width, subsequent_indent="   ", break_on_hyphens=False)
        else:
            filled += textwrap.wrap(line, width, break_on_hyphens=False)
    return filled


def write_rst(description, path):
    chains = description["chains"]
    lengths = [chain["length"] for chain in chains]
    groups = description["group_flops"]
    register_flops = groups.get("reg", 0)
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
    inverting = [str(chain["chain"]) for chain in chains if chain["scan_out_inverted"]]
    if not inverting:
        inverted_text = "No chain is inverted."
    elif len(inverting) == 1:
        inverted_text = f"Chain {inverting[0]} is inverted, and the others are not."
    else:
        inverted_text = f"Chains {', '.join(inverting[:-1])} and {inverting[-1]} are inverted, and the others are not."
    latches = [(chain, latch) for chain in chains for latch in chain["lockup_latches"]]

    lines = [
        "Test controller",
        "---------------",
        "",
        ".. This section is written by scripts/scan_chains.py from the final netlist (make chains-doc).",
        "   Edit the script, not the text.",
        "",
        f"The block has full scan in {len(chains)} chains, from ``scan_in[{len(chains) - 1}:0]`` to "
        f"``scan_out[{len(chains) - 1}:0]``. The final netlist ({literal(description['netlist'])}) holds "
        f"{description['flops']:,} scan flops, and the chains are {min(lengths)} to {max(lengths)} flops long, "
        f"{spread:.2f}% apart. A lockup latch adds no shift cycle, so the longest chain sets a pattern's "
        f"{max(lengths)} shift cycles.",
        "",
        "Shift groups",
        "~~~~~~~~~~~~",
        "",
        "In shift the flops form four groups and the register side. Each group is clocked by its own shift clock "
        "through its group multiplexer, and the register side by ``reg_clk``. The controller staggers the rising "
        "edges to spread the shift current.",
        "",
    ]
    edges = {"0": "0", "1": "2.5 ns", "2": "5.0 ns", "3": "7.5 ns", "reg": "7.5 ns, with ``scan_clk3``"}
    rows = []
    for group, clock in GROUP_CLOCKS.items():
        name = f"Group {group}" if group != "reg" else "Register side"
        rows.append([name, literal(clock), edges[group], f"{groups.get(group, 0):,}"])
    lines += list_table(["Flops", "Clock in shift", "Rising edge in each 10 ns period", "Scan flops"], rows)
    lines += [
        "",
        f"The {register_flops} register-side flops are the ``reg_clk`` side of the register port and the register "
        "reset synchronizer. The four groups capture on ``clk``, which every group multiplexer selects while "
        "``scan_en`` is low, and the register side captures on ``reg_clk``.",
        "",
        "Chains",
        "~~~~~~",
        "",
        "The first cell of a chain captures ``scan_in`` on the rising edge of its first clock, and ``scan_out`` "
        "changes after the rising edge of its last clock. A chain is inverted where ``scan_out`` gives the "
        "complement of the bit shifted in one chain length earlier. The ASAP7 scan flop has only an inverted "
        "output, so the data is inverted once at each flop, and inverters that repair placed on a scan path count "
        f"as well. {inverted_text}",
        "",
    ]
    rows = []
    for chain in chains:
        latch_text = ", ".join(literal(latch["name"]) for latch in chain["lockup_latches"]) or "None"
        rows.append([str(chain["chain"]), literal(chain["scan_in"]), literal(chain["scan_out"]), str(chain["length"]),
                     literal(chain["first_clock"]), literal(chain["last_clock"]), latch_text,
                     "Yes" if chain["scan_out_inverted"] else "No"])
    lines += list_table(["Chain", "Scan input", "Scan output", "Length", "First cell's clock", "Last cell's clock",
                         "Lockup latch", "Inverted"], rows)
    lines += [
        "",
        "Lockup latches",
        "~~~~~~~~~~~~~~",
        "",
        "A chain that passes from one group to the next, or from group 3 to the register side, does so through one "
        "lockup latch (``DLLx1``). The latch is open while the launching clock is low, so the next group, which "
        "rises 2.5 ns later, captures the bit of the previous cycle. Each latch follows the last cell of a "
        "segment, on that cell's clock, and splits its chain into two segments.",
        "",
    ]
    rows = []
    for chain, latch in latches:
        position = next(index for index, cell in enumerate(chain["cells"]) if cell["name"] == latch["after"]) + 1
        following = chain["cells"][position]["clock"] if position < len(chain["cells"]) else ""
        rows.append([str(chain["chain"]), literal(latch["name"]), literal(latch["clock"]), literal(latch["after"]),
                     str(position), str(chain["length"] - position), literal(following)])
    lines += list_table(["Chain", "Latch", "Clock", "Follows", "Cells before", "Cells after", "Next cell's clock"],
                        rows)
    lines += [
        "",
        "Tester sequence",
        "~~~~~~~~~~~~~~~",
        "",
        "``test_mode`` is high for the whole test. While it is high the reset synchronizers pass ``rst_n`` and "
        "``reg_rst_n`` straight through and every memory wrapper's output register captures its bypass value.",
        "",
        "#. With every clock stopped and low, the controller raises ``test_mode`` and then ``scan_en``.",
        "#. It shifts with a 10 ns period. In each period ``scan_clk0`` rises at 0, ``scan_clk1`` at 2.5 ns, "
        "``scan_clk2`` at 5.0 ns, and ``scan_clk3`` and ``reg_clk`` at 7.5 ns, each high for 5.0 ns. ``scan_in`` "
        "changes before the rising edge of each chain's first clock, and ``scan_out`` is read after the rising edge "
        "of its last clock. Throughout the shift ``clk`` is held low, ``rst_n`` and ``reg_rst_n`` are held high, "
        "and every functional input is held steady.",
        "#. It stops every clock and lowers ``scan_en``.",
        "#. It captures with one pulse of ``clk`` at 100 MHz and, 5.0 ns after its rising edge, one pulse of "
        "``reg_clk``. The shift clocks stay low. Capture is not staggered, because ``clk`` clocks all four groups. Every "
        "crossing between ``clk`` and ``reg_clk`` then captures the value that the other clock launched at its "
        "earlier pulse.",
        "#. It stops every clock and raises ``scan_en`` again for the next shift, which unloads the captured "
        "values.",
        "",
        "Each scan input and output is timed at 40% of the period of its chain-end cell's clock, as the shift "
        "and capture constraints give.",
        "",
        "Chain description",
        "~~~~~~~~~~~~~~~~~",
        "",
        "The hand-off holds the chains in two files written together from the final netlist. "
        "``gqr_top_scan_chains.csv`` has one row per chain and one per segment between lockup latches, with the "
        "columns below. ``gqr_top_scan_chains.json`` has the same chains and segments and, in addition, every cell "
        "in order with its group, clock and inversion. The scan shift simulation reads both files, so the "
        "description and the simulated netlist are checked against each other. Test patterns are generated from the "
        "description and the netlist, with the capture order given above.",
        "",
    ]
    rows = [
        ["``kind``", "``chain`` or ``segment``"],
        ["``chain``, ``segment``", "The chain number, and the segment's number from 0 at ``scan_in``"],
        ["``from``, ``to``", "The scan port or lockup latch at each end"],
        ["``length``", "The number of scan flops"],
        ["``groups``", "The shift groups passed, in order"],
        ["``first_clock``, ``last_clock``", "The shift clocks of the first and last cell"],
        ["``first_cell``, ``last_cell``", "The instance names of the first and last cell"],
        ["``inverted``", "For a chain, 1 where ``scan_out`` is the complement of ``scan_in``. For a segment, 1 "
                         "where its last cell's output is."],
    ]
    lines += list_table(["Column", "Contents"], rows)
    lines += [
        "",
        "The memories are tested by the block's own memory BIST, which is started through the ``MBIST`` register "
        "as the Interface chapter gives.",
        "",
    ]
    pathlib.Path(path).write_text("\n".join(wrapped(lines)))


def replace_section(document, section, title="Test controller"):
    """Put the generated section in place of the one of the same title, up to the next section of its level."""
    text = pathlib.Path(document).read_text()
    lines = text.split("\n")
    start = next((index for index in range(len(lines) - 1)
                  if lines[index] == title and set(lines[index + 1]) == {"-"}), None)
    if start is None:
        raise SystemExit(f"{document}: no section {title!r}")
    end = next((index for index in range(start + 2, len(lines) - 1)
                if lines[index] and set(lines[index + 1]) == {"-"} and len(lines[index + 1]) >= len(lines[index])),
               len(lines))
    new = pathlib.Path(section).read_text().rstrip("\n").split("\n") + [""]
    pathlib.Path(document).write_text("\n".join(lines[:start] + new + lines[end:]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", help="LEF files for pin directions; the kit's LEF folder if left out")
    parser.add_argument("--stitched", help="the chain description that the stitching wrote, to compare with")
    parser.add_argument("--json", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--rst", help="the test controller section for the integration notes")
    parser.add_argument("--document", help="document whose test controller section the --rst text replaces")
    args = parser.parse_args()

    description, faults = describe(args.netlist, args.lef or kit_lefs())
    if args.stitched:
        faults += compare_stitched(description, json.loads(pathlib.Path(args.stitched).read_text()))
    pathlib.Path(args.json).write_text(json.dumps(description, indent=1) + "\n")
    write_table(description, args.table)
    if args.rst:
        write_rst(description, args.rst)
        if args.document:
            replace_section(args.document, args.rst)

    chains = description["chains"]
    lengths = [chain["length"] for chain in chains]
    print(f"{description['flops']} scan flops in {len(chains)} chains of {min(lengths)} to {max(lengths)}, "
          f"{description['lockup_latches']} lockup latches, {sum(c['scan_out_inverted'] for c in chains)} of the "
          f"chains inverted, groups {description['group_flops']}")
    for fault in faults[:20]:
        print(f"chain description: {fault}")
    if faults:
        print(f"chain description FAILED: {len(faults)} faults")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
