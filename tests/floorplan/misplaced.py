#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import floorplan_layout as fl
import floorplan_plan

# A few cells of the register file, just over the share that may stand outside its region, go to the middle of
# the ingress region, and one data memory 0.54 um down. The memory moves toward the core's south edge, so that
# no cell comes into its keep-out and only its place is wrong.
UNIT = "u_reg_core"
SHARE = 0.002
DESTINATION = "u_ingress"
MEMORY = "u_st_data"
MEMORY_DOWN_UM = 0.54
# and one ingress pin to one track past its neighbour
PIN = "prq_data[10]"
NEIGHBOUR = "cmd_data[10]"
TRACK_UM = 0.048


def run_check(def_file, arguments):
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "--def", def_file,
               "--config", arguments.config, "--chains", arguments.chains, "--plan", arguments.plan,
               "--lef", *arguments.lef]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode not in (0, 1) or result.stderr:
        raise SystemExit(f"the check did not run on {def_file}:\n{result.stderr}")
    return result.returncode, [line for line in result.stdout.splitlines() if line.startswith("FAIL")]


def main():
    parser = argparse.ArgumentParser(description="The floorplan check on a placed DEF with a unit's cells and one "
                                                 "memory moved must fail with exactly those faults.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", default=str(floorplan_plan.PLAN))
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    # the cells: the unit's first cells in its region
    plan = floorplan_plan.load(arguments.plan)
    layout, macros, cells = fl.load(arguments.def_file, arguments.lef)
    origin = (layout.die[0] + plan["core_offset"], layout.die[1] + plan["core_offset"])
    boxes = plan["units"][UNIT]["boxes"]
    members = [cell for cell in cells if floorplan_plan.region_of_name(plan, cell.name) == UNIT]
    count = int(SHARE * len(members)) + 1
    chosen = [cell for cell in members if fl.distance_outside(boxes, cell, origin) == 0.0][:count]
    target = plan["units"][DESTINATION]["centroid"]
    macro = next(macro for macro in macros if fl.wrapper_of(macro) == MEMORY)

    # the copy
    with open(arguments.def_file) as source:
        text = source.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    place = r"(\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*)(-?\d+)\s+(-?\d+)"
    x, y = round((target[0] + origin[0]) * units), round((target[1] + origin[1]) * units)
    moved = 0
    for cell in chosen:
        escaped = re.escape(cell.name).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
        line = re.compile(r"^(\s*-\s+" + escaped + r"\s+\S+\s.*?)" + place, re.M)
        text, found = line.subn(lambda match: f"{match.group(1)}{match.group(2)}{x} {y}", text, count=1)
        moved += found
    memory = re.compile(r"^(\s*-\s+" + re.escape(macro.name) + r"\s+\S+\s.*?)" + place, re.M)
    text, shifted = memory.subn(lambda match: f"{match.group(1)}{match.group(2)}{match.group(3)} "
                                              f"{int(match.group(4)) - round(MEMORY_DOWN_UM * units)}", text, count=1)
    # the pin: its PLACED point one track past the neighbour's along the west edge
    pin_place = r"(\+\s+PLACED\s+\(\s*)(-?\d+)\s+(-?\d+)"

    def pin_block(name):
        return re.compile(r"^(\s*-\s+" + re.escape(name) + r"\s+\+\s+NET\b.*?)" + pin_place, re.M | re.S)
    neighbour = pin_block(NEIGHBOUR).search(text)
    if neighbour is None:
        raise SystemExit(f"{arguments.def_file}: pin {NEIGHBOUR} not found")
    pin_y = int(neighbour.group(4)) + round(TRACK_UM * units)
    text, repinned = pin_block(PIN).subn(lambda match: f"{match.group(1)}{match.group(2)}{match.group(3)} {pin_y}",
                                         text, count=1)
    if moved != count or shifted != 1 or repinned != 1:
        raise SystemExit(f"{arguments.def_file}: {count - moved} of the cells, {macro.name} or {PIN} not found")
    copy = os.path.join(arguments.work, "misplaced.def")
    with open(copy, "w") as handle:
        handle.write(text)
    print(f"{copy}: {count} cells of {UNIT} ({len(members)}) moved to ({target[0]:.1f}, {target[1]:.1f}), "
          f"{macro.name} {MEMORY_DOWN_UM} um down, {PIN} one track past {NEIGHBOUR}")

    # faults of the copy against those of the original
    _, before = run_check(arguments.def_file, arguments)
    status, after = run_check(copy, arguments)
    added = [fault for fault in after if fault not in before]
    dropped = [fault for fault in before if fault not in after]
    for fault in added:
        print(f"new: {fault}")
    names = {cell.name for cell in chosen}
    expected_cell = [fault for fault in added if fault.startswith(f"FAIL {UNIT}: ") and "outside its region" in fault
                     and any(name in fault for name in names)]
    expected_memory = [fault for fault in added if fault.startswith(f"FAIL {MEMORY}.") and " at (" in fault]
    expected_pin = [fault for fault in added if PIN in fault and "apart, under" in fault]
    unplanted = [fault for fault in added if fault not in expected_cell + expected_memory and PIN not in fault]
    faults = []
    if status != 1:
        faults.append("the check passed the copy")
    if unplanted or len(expected_cell) != 1 or len(expected_memory) != 1 or len(expected_pin) != 1:
        faults.append(f"{len(added)} new faults, not exactly the moved cells, the moved memory and the crowded pin")
    if any(not fault.startswith((f"FAIL {UNIT}: ", f"FAIL {macro.name}: ")) for fault in dropped):
        faults.append("faults of the original went missing: " + "; ".join(dropped))
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("the check fails on the copy with exactly the planted faults")


if __name__ == "__main__":
    main()
