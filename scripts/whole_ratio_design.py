#!/usr/bin/env python3
import argparse
import json
import pathlib

# A copy of the design description whose bench runs take reg_clk at a whole multiple of clk's period, so that the two
# clocks keep one phase through a run. File paths stay relative to the project's root.
parser = argparse.ArgumentParser()
parser.add_argument("design", type=pathlib.Path)
parser.add_argument("--ratio", type=int, default=5)
parser.add_argument("--out", type=pathlib.Path, required=True)
args = parser.parse_args()

design = json.loads(args.design.read_text())
# the bench steps in picoseconds, so clk's half period is rounded to one (0.4545 ns runs as 0.455 ns)
half = round(design["clocks"][0]["period_ns"] / 2, 3)
reg_period = round(args.ratio * 2 * half, 6)
for clock in design["clocks"]:
    if clock["port"] == "reg_clk":
        clock["period_ns"] = clock["target_ns"] = reg_period
design["bench"]["plusargs"] = [f"{run} +reg_period_ns={reg_period}" for run in design["bench"]["plusargs"]]
args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text(json.dumps(design, indent=2) + "\n")
