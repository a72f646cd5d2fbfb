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

CHAIN_COUNT = 16
CELL_SHIFTS = 16
REPORTED = ("shifting", "chain ", "cells checked", "stream mismatch", "cell mismatch", "SCAN SHIFT")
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


def write_include(description, path):
    chains = sorted(description["chains"], key=lambda chain: chain["chain"])
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = ", ".join("1'b1" if chain["scan_out_inverted"] else "1'b0" for chain in chains)
    lines = [
        "// written by scripts/scan_shift_check.py from the chain description",
        f"localparam int CHAIN_COUNT = {len(chains)};",
        f"localparam int LONGEST = {max(chain['length'] for chain in chains)};",
        f"localparam int CELL_SHIFTS = {CELL_SHIFTS};",
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};",
        f"localparam bit OUT_INVERTED [CHAIN_COUNT] = '{{{inverted}}};",
        "",
        "task automatic check_cells(int shift);",
    ]
    for chain in chains:
        for position, cell in enumerate(chain["cells"]):
            flag = "1'b1" if cell["inverted"] else "1'b0"
            name = cell["name"]
            quoted = name.replace("\\", "\\\\").replace('"', '\\"')
            lines.append(f'  check_cell({chain["chain"]}, {position}, {flag}, dut.{escaped(name)}.QN, shift, "{quoted}");')
    lines.append("endtask")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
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
    description = json.loads(pathlib.Path(args.chains).read_text())
    cells = netlist_cells(args.netlist)
    faults = check_description(description, cells)
    for fault in faults[:20]:
        print(f"description: {fault}")

    write_include(description, work / "scan_chains.svh")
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
