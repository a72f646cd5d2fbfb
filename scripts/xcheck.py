#!/usr/bin/env python3
import argparse
import pathlib
import shlex
import subprocess
import sys
import time

from cell_models import cell_models

REPORTED = ("unknown output", "scan_out is", "axi_bready rises", "XCHECK")


def run(name, files, work, simulator, timeout):
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / f"{name}.f"
    file_list.write_text("\n".join(files) + "\n")
    log_path = work / f"{name}.log"
    start = time.monotonic()
    try:
        done = subprocess.run(shlex.split(simulator) + [str(file_list)], stdout=subprocess.PIPE,
                              stderr=subprocess.STDOUT, text=True, timeout=timeout)
        output, status = done.stdout, done.returncode
    except subprocess.TimeoutExpired as expired:
        output, status = expired.stdout or "", None
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
    seconds = time.monotonic() - start
    log_path.write_text(output)

    for line in output.splitlines():
        if line.startswith(REPORTED) or "core cycles judged" in line:
            print(f"{name}: {line}")
    print(f"{name}: {seconds:.0f} s, exit status {status}, log {log_path}")
    if status is None:
        print(f"{name}: FAILED, the simulation took longer than {timeout} s")
        return False
    if status != 0 or "XCHECK PASS" not in output or "XCHECK FAIL" in output:
        print(f"{name}: FAILED")
        return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--netlist", help="synthesized netlist, run after the RTL")
    parser.add_argument("--cells", required=True, help="folder of the kit's behavioural cell models")
    parser.add_argument("--models", nargs="+", required=True, help="memory models")
    parser.add_argument("--bench", default="tests/xcheck_tb.sv")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command that takes a file list")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    cells = cell_models(args.cells, work / "cells")
    passed = run("rtl", cells + args.models + args.rtl + [args.bench], work, args.simulator, args.timeout)
    if args.netlist:
        passed &= run("netlist", cells + args.models + [args.netlist, args.bench], work, args.simulator,
                      args.timeout)
    print("unknown-output check " + ("passed" if passed else "FAILED"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
