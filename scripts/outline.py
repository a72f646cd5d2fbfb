#!/usr/bin/env python3
import argparse
import math
import pathlib
import re

ROW = 0.27
SITE = 0.054
SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def main():
    parser = argparse.ArgumentParser(description="Core outline for a utilization, from a synthesized netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=0.56)
    parser.add_argument("--aspect", type=float, default=1.32, help="width over height")
    parser.add_argument("--growth", type=float, default=0.15,
                        help="share of cell area that the clock tree and repair add after placement")
    parser.add_argument("--tap_pitch", type=float, default=25.0)
    parser.add_argument("--margin", type=float, default=2.16, help="die edge to core, um")
    arguments = parser.parse_args()

    sizes = {}
    for path in arguments.lef:
        text = pathlib.Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    cells = memories = scan = 0.0
    text = pathlib.Path(arguments.netlist).read_text()
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master not in sizes:
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith(("fakeram", "fakeregfile")):
            memories += area
            continue
        cells += area
        stem, _, flavour = master.partition("_ASAP7_75t_")
        if stem in SCAN_TWINS:
            twin = sizes[f"{SCAN_TWINS[stem]}_ASAP7_75t_{flavour}"]
            scan += twin[0] * twin[1] - area

    # taps: one per row every tap pitch, and an end cap at each end of a row
    tap = sizes["TAPCELL_ASAP7_75t_L"]
    core = (cells + scan) * (1 + arguments.growth) + memories
    for _ in range(20):
        area = core / arguments.utilization
        height = math.sqrt(area / arguments.aspect)
        rows = math.ceil(height / ROW)
        width = math.ceil(height * arguments.aspect / SITE) * SITE
        taps = rows * (math.ceil(width / arguments.tap_pitch) + 2) * tap[0] * tap[1]
        core = (cells + scan) * (1 + arguments.growth) + taps + memories
    height = rows * ROW
    print(f"synthesized cells {cells:.0f} um2, scan {scan:.0f} um2, growth {arguments.growth:.0%}, "
          f"taps {taps:.0f} um2, memories {memories:.0f} um2")
    print(f"core {width:.3f} x {height:.3f} um ({width / height:.2f}:1), "
          f"{100 * core / (width * height):.1f}% utilization")
    margin = arguments.margin
    print(f"export DIE_AREA = 0 0 {width + 2 * margin:.3f} {height + 2 * margin:.3f}")
    print(f"export CORE_AREA = {margin} {margin} {width + margin:.3f} {height + margin:.3f}")


if __name__ == "__main__":
    main()
