#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import shlex
import subprocess
import sys
import time

from cell_models import cell_models
from scan_chains import compare_stitched, describe, kit_lefs, read_table, write_table

CHAIN_COUNT = 16
CELL_SHIFTS = 16
REPORTED = ("shifting", "chain ", "cells checked", "segment ends", "lockup latches checked", "stream mismatch",
            "cell mismatch", "clock mismatch", "latch mismatch", "SCAN SHIFT")
INSTANCE = re.compile(r"^ (\w+) (\\\S+|\w+)\s+\(", re.M)


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def netlist_cells(path):
    return {name.lstrip("\\"): master for master, name in INSTANCE.findall(pathlib.Path(path).read_text())}


def check_description(description, cells):
    faults = []
    chains = description["chains"]
    if len(chains) != CHAIN_COUNT:
        faults.append(f"{len(chains)} chains described, {CHAIN_COUNT} expected")
    seen = {}
    for chain in chains:
        number = chain["chain"]
        if chain["scan_in"] != f"scan_in[{number}]" or chain["scan_out"] != f"scan_out[{number}]":
            faults.append(f"chain {number} runs from {chain['scan_in']} to {chain['scan_out']}")
        if chain["length"] != len(chain["cells"]):
            faults.append(f"chain {number} has length {chain['length']} but {len(chain['cells'])} cells")
        for cell in chain["cells"]:
            name = cell["name"]
            if name in seen:
                faults.append(f"{name} is in chain {seen[name]} and chain {number}")
            seen[name] = number
            if not cells.get(name, "").startswith("SDFH"):
                faults.append(f"chain {number} cell {name} is no scan flop of the netlist")
        for latch in chain["lockup_latches"]:
            if not cells.get(latch["name"], "").startswith("DLL"):
                faults.append(f"chain {number} lockup latch {latch['name']} is not in the netlist")
    unchained = [name for name, master in cells.items() if master.startswith("SDFH") and name not in seen]
    if unchained:
        faults.append(f"{len(unchained)} scan flops are in no chain, such as {unchained[0]}")
    return faults


CLOCK_INDEX = {"scan_clk0": 0, "scan_clk1": 1, "scan_clk2": 2, "scan_clk3": 3, "reg_clk": 4}


def quoted(name):
    return name.replace("\\", "\\\\").replace('"', '\\"')


def row_probes(description, rows):
    """Clock probes at both ends of every chain and segment row, and latch probes after each segment that
    ends on a lockup latch, at the positions that the rows' lengths give."""
    stored = {cell["name"]: cell["inverted"] for chain in description["chains"] for cell in chain["cells"]}
    latch_inversion = {latch["name"]: latch["inverted"] for chain in description["chains"]
                       for latch in chain["lockup_latches"]}
    edges = []
    latches = []
    start = {}
    for row in rows:
        chain = row["chain"]
        if row["kind"] == "chain":
            first = 0
            last = row["length"] - 1
        else:
            first = start.get(chain, 0)
            last = first + row["length"] - 1
            start[chain] = last + 1
        last_stored = not row["inverted"]
        edges.append((row["first_clock"], chain, first, stored.get(row["first_cell"], False), row["first_cell"]))
        edges.append((row["last_clock"], chain, last, last_stored, row["last_cell"]))
        if row["kind"] == "segment" and not row["to"].startswith("scan_out"):
            inverted = latch_inversion.get(row["to"], row["inverted"])
            latches.append((row["last_clock"], chain, last, inverted, row["to"]))
    return edges, latches


def write_include(description, rows, path):
    chain_rows = sorted((row for row in rows if row["kind"] == "chain"), key=lambda row: row["chain"])
    lengths = ", ".join(str(row["length"]) for row in chain_rows)
    inverted = ", ".join("1'b1" if row["inverted"] else "1'b0" for row in chain_rows)
    lines = [
        "// written by scripts/scan_shift_check.py from the chain description",
        f"localparam int CHAIN_COUNT = {len(chain_rows)};",
        f"localparam int LONGEST = {max(row['length'] for row in chain_rows)};",
        f"localparam int CELL_SHIFTS = {CELL_SHIFTS};",
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};",
        f"localparam bit OUT_INVERTED [CHAIN_COUNT] = '{{{inverted}}};",
        "",
        "task automatic check_cells(int shift);",
    ]
    chains = sorted(description["chains"], key=lambda chain: chain["chain"])
    for chain in chains:
        for position, cell in enumerate(chain["cells"]):
            flag = "1'b1" if cell["inverted"] else "1'b0"
            name = cell["name"]
            lines.append(f'  check_cell({chain["chain"]}, {position}, {flag}, dut.{escaped(name)}.QN, shift, '
                         f'"{quoted(name)}");')
    lines.append("endtask")

    edges, latches = row_probes(description, rows)
    lines += ["", "task automatic check_clocked(int shift, int clock, bit after);", "  case (clock)"]
    for clock, index in CLOCK_INDEX.items():
        lines.append(f"    {index}: begin")
        for edge_clock, chain, position, stored, name in edges:
            if edge_clock == clock:
                flag = "1'b1" if stored else "1'b0"
                lines.append(f'      check_edge({chain}, {position}, {flag}, dut.{escaped(name)}.QN, shift, after, '
                             f'"{quoted(name)}", "{clock}");')
        lines.append("    end")
    unknown = sorted({edge[0] for edge in edges + latches} - set(CLOCK_INDEX))
    lines += ["    default: begin", "    end", "  endcase", "endtask", "", "task automatic check_latches(int shift);"]
    for clock, chain, position, inverted, name in latches:
        flag = "1'b1" if inverted else "1'b0"
        signal = clock if clock in CLOCK_INDEX else "1'bx"
        lines.append(f'  check_latch({chain}, {position}, {flag}, dut.{escaped(name)}.Q, {signal}, shift, '
                     f'"{quoted(name)}");')
    lines.append("endtask")
    path.write_text("\n".join(lines) + "\n")
    return unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True,
                        help="chain description: the final one, with its table beside it, or the stitching's, "
                             "from which the description is written anew from the netlist")
    parser.add_argument("--table", help="the chain table; the .csv beside the description unless given")
    parser.add_argument("--lef", nargs="+", help="LEF files for pin directions; the kit's LEF folder if left out")
    parser.add_argument("--cells", required=True, help="folder of the kit's behavioural cell models")
    parser.add_argument("--models", nargs="+", required=True, help="memory models")
    parser.add_argument("--bench", default="tests/scan_shift_tb.sv")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command that takes a file list and plusargs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--shifts", type=int, help="patterns shifted, twice the longest chain and 32 unless given")
    parser.add_argument("--reg-clk-lag", type=int, nargs="+", default=[0, 1000],
                        help="runs with reg_clk this many ps after scan_clk3")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    # The stitching's description is only the plan: the chains are then written from the netlist itself by
    # the generator of the hand-off's description, and compared with that plan.
    given = json.loads(pathlib.Path(args.chains).read_text())
    faults = []
    if "segments" in given["chains"][0]:
        description = given
        table = pathlib.Path(args.table) if args.table else pathlib.Path(args.chains).with_suffix(".csv")
    else:
        description, faults = describe(args.netlist, args.lef or kit_lefs())
        faults += compare_stitched(description, given)
        (work / "gqr_top_scan_chains.json").write_text(json.dumps(description, indent=1) + "\n")
        table = work / "gqr_top_scan_chains.csv"
        write_table(description, table)
    print(f"chain description: {args.chains}, table {table}")
    rows = read_table(table)
    cells = netlist_cells(args.netlist)
    faults += check_description(description, cells)
    for fault in faults[:20]:
        print(f"description: {fault}")

    unknown_clocks = write_include(description, rows, work / "scan_chains.svh")
    if unknown_clocks:
        faults.append(f"the table names clocks that no group has: {', '.join(unknown_clocks)}")
        print(f"description: {faults[-1]}")
    files = cell_models(args.cells, work / "cells") + args.models + [args.netlist, args.bench]
    (work / "files.f").write_text(f"+incdir+{work}\n" + "\n".join(files) + "\n")

    failed = bool(faults)
    for lag in args.reg_clk_lag:
        plusargs = [f"+seed={args.seed}", f"+reg_clk_lag_ps={lag}"]
        if args.shifts:
            plusargs.append(f"+shifts={args.shifts}")
        command = shlex.split(args.simulator) + [str(work / "files.f")] + plusargs
        log_path = work / f"scan_shift_lag{lag}.log"
        start = time.monotonic()
        try:
            run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                 timeout=args.timeout)
            output, status = run.stdout, run.returncode
        except subprocess.TimeoutExpired as expired:
            output, status = expired.stdout or "", None
            if isinstance(output, bytes):
                output = output.decode(errors="replace")
        seconds = time.monotonic() - start
        log_path.write_text(output)

        for line in output.splitlines():
            if line.startswith(REPORTED):
                print(line)
        print(f"simulation: {seconds:.0f} s, exit status {status}, log {log_path}")
        if status is None:
            print(f"scan shift check FAILED: the simulation took longer than {args.timeout} s")
            failed = True
        elif status != 0 or "SCAN SHIFT PASS" not in output or "SCAN SHIFT FAIL" in output:
            print("scan shift check FAILED: see the mismatches above and the log")
            failed = True

    if faults:
        print(f"scan shift check FAILED: {len(faults)} faults in the chain description")
    if failed:
        return 1
    print(f"scan shift check passed: {description['flops']} scan flops in {len(description['chains'])} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
