#!/usr/bin/env python3
import argparse
import pathlib
import re


def strip_outputs(netlist, top, ports):
    """Turns the named output ports of the top into plain wires, as the reference lacks them."""
    text = netlist.read_text()
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"{netlist}: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name.split("[")[0].strip("\\ ") not in ports]
    if len(kept) == len(names):
        raise SystemExit(f"{netlist}: none of {', '.join(ports)} is a port of {top}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", text, flags=re.M)
        if not count:
            raise SystemExit(f"{netlist}: no output declaration of {port}")
    netlist.write_text(text)


def tie_latches(netlist, prefix):
    """Replaces the named latches of a copy of the netlist by a constant 0 on their outputs. Lockup latches feed
    only the next scan flop's SI, which scan_en held at 0 leaves unread, and the other design has no partner for them."""
    text = netlist.read_text()
    outputs = []

    def drop(match):
        outputs.append(re.search(r"\.Q\(([^)]+)\)", match.group(0)).group(1).strip())
        return ""

    text = re.sub(rf"^\s*DLL\w+ {re.escape(prefix)}\w* \(.*?\);\n", drop, text, flags=re.S | re.M)
    if not outputs:
        raise SystemExit(f"{netlist}: no latch named {prefix}*")
    ties = "".join(f" assign {name} = 1'b0;\n" for name in outputs)
    netlist.write_text(text.replace("endmodule", ties + "endmodule", 1))
    return len(outputs)


def tie_spare_flops(netlist, prefix):
    """Replaces the spare flops of a copy of the netlist whose data input is still on its tie cell by a constant 0 on
    their outputs. Such a flop feeds only scan inputs (SI, through hold buffers or a lockup latch), which scan_en
    held at 0 leaves unread; a flop whose output reaches any other pin is kept."""
    text = netlist.read_text()
    instances = {}
    loads = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))

    def scan_only(net, depth=0):
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if pin in ("QN", "Y", "Q"):
                continue
            if pin == "SI" or (cell.startswith("DLL") and pin == "D"):
                continue
            if cell.startswith(("BUF", "HB")) and pin == "A" and depth < 8 and scan_only(pins.get("Y", ""), depth + 1):
                continue
            return False
        return True

    outputs = []

    def drop(match):
        block = match.group(0)
        data = re.search(r"\.D\(([^)]+)\)", block).group(1).strip()
        output = re.search(r"\.QN\(([^)]+)\)", block).group(1).strip()
        if not data.endswith("_low") or not scan_only(output):
            return block
        outputs.append(output)
        return ""

    text = re.sub(rf"^\s*SDFH\w+ {re.escape(prefix)}\w* \(.*?\);\n", drop, text, flags=re.S | re.M)
    if not outputs:
        raise SystemExit(f"{netlist}: no unused spare flop named {prefix}*")
    ties = "".join(f" assign {name} = 1'b0;\n" for name in outputs)
    netlist.write_text(text.replace("endmodule", ties + "endmodule", 1))
    return len(outputs)


def rename_instances(netlist, table):
    """Gives instances of a copy of the netlist the names of a table (old and new name on each row)."""
    text = netlist.read_text()
    rows = [line.split("\t") for line in table.read_text().splitlines()[1:] if line.strip()]
    for old, new in rows:
        text, count = re.subn(rf"^(\s*\w+\s+){re.escape(old)}(\s*\()", rf"\1\\{new} \2", text, flags=re.M)
        if count != 1:
            raise SystemExit(f"{netlist}: {count} instances named {old}")
    netlist.write_text(text)
    return len(rows)


def main():
    parser = argparse.ArgumentParser(description="Job file of the equivalence check between the RTL and a netlist.")
    parser.add_argument("--dir", required=True, type=pathlib.Path, help="real folder of the check; inputs lie in in/")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="netlist, relative to --dir")
    parser.add_argument("--reference", required=True, help="reference of gatesyn ref, relative to --dir")
    parser.add_argument("--netlist-reference", action="store_true",
                        help="the reference is a synthesized netlist with the same register names: compare register "
                             "by register, in mode strict")
    parser.add_argument("--tie-latches", help="instance name prefix of lockup latches to take out of the netlist's copy")
    parser.add_argument("--rename", type=pathlib.Path, help="table of instances of the netlist to rename in its copy")
    parser.add_argument("--tie-spare-flops", help="instance name prefix of spare flops whose D is still tied, to take out")
    parser.add_argument("--stages", required=True, help="stages of the synthesis, relative to --dir")
    parser.add_argument("--findings", help="findings of gatesyn ref, relative to --dir")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "reg_clk", "scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"])
    parser.add_argument("--held", nargs="+", default=["scan_en=0"])
    parser.add_argument("--removed", nargs="+", default=["scan_out"])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    arguments = parser.parse_args()

    folder = arguments.dir.resolve()
    strip_outputs(folder / arguments.netlist, arguments.top, arguments.removed)
    if arguments.tie_latches:
        tied = tie_latches(folder / arguments.netlist, arguments.tie_latches)
        print(f"{tied} latches {arguments.tie_latches}* taken out of {arguments.netlist}")

    if arguments.rename:
        renamed = rename_instances(folder / arguments.netlist, arguments.rename)
        print(f"{renamed} instances of {arguments.netlist} renamed after {arguments.rename}")
    if arguments.tie_spare_flops:
        tied = tie_spare_flops(folder / arguments.netlist, arguments.tie_spare_flops)
        print(f"{tied} unused spare flops {arguments.tie_spare_flops}* taken out of {arguments.netlist}")

    held = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in arguments.held))
    libs = ", ".join(f"'{pathlib.Path(lib).resolve()}'" for lib in arguments.libs)
    clocks = ", ".join(f"'{clock}'" for clock in arguments.clocks)
    if arguments.netlist_reference:
        # two netlists of one synthesis script keep the register names, so registers pair one to one
        strip_outputs(folder / arguments.reference, arguments.top, arguments.removed)
        golden_x = "free"
        lines = [
            "input_paths:",
            f"  - '{arguments.reference}'",
            f"  - '{arguments.netlist}'",
            "mode: strict",
            "registers: paired",
        ]
    else:
        # an x of the reference that comes from text which leaves the value free may take any value
        findings = (folder / arguments.findings).read_text().split()
        free_values = {"x", "undriven", "full_case", "parallel_case"} & set(findings)
        golden_x = "dont_care" if free_values else "free"
        boxes = f"{arguments.reference}.boxes"
        lines = [
            "input_paths:",
            f"  - ['{arguments.reference}', '{boxes}']",
            f"  - ['{arguments.netlist}', '{boxes}']",
            "mode: replace",
        ]
    lines += [
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: [{libs}]",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        "control_rule: off",
        f"constants: {{{held}}}",
        f"hints: ['{arguments.stages}']",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"{folder / 'job.yaml'}: golden_x {golden_x}, held {held}, without {', '.join(arguments.removed)}")


if __name__ == "__main__":
    main()
