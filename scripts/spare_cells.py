#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import floorplan_plan  # noqa: E402

GATES = ("NAND2x1", "NAND2x2", "NOR2x1", "NOR2x2", "AOI22x1", "OAI22x1", "AND2x2", "OR2x2", "XOR2x1", "XOR2x2",
         "INVx1", "INVx2", "BUFx2")
FLOP = "SDFHx1"
FLAVOUR = "_ASAP7_75t_R"
TIE = "TIELOx1" + FLAVOUR
# the flop's scan and clock pins stay live, so that a fix finds it on a chain and a clock
FLOP_TIED = ("D",)
SPARE = re.compile(r"^spare_(\w+)_([A-Z][A-Za-z0-9]*x\d+)_(\d+)$")
NOT_CELL_AREA = ("FILLER", "DECAP", "TAPCELL")

DONT_TOUCH_TCL = """read_db $::env(SPARE_ODB)
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] || [string match tie_spare_* $name]} {
        puts "dont_touch $name [$inst isDoNotTouch]"
    }
}
puts "dont_touch_end"
"""


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+)", match.group(2))
            inputs = [pin.group(1) for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", match.group(2), re.S)
                      if re.search(r"DIRECTION\s+INPUT", pin.group(2)) and not re.search(r"USE\s+(POWER|GROUND)", pin.group(2))]
            masters[match.group(1)] = {"area": float(size.group(1)) * float(size.group(2)), "inputs": inputs,
                                       "class": kind.group(1) if kind else ""}
    return masters


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units or "END COMPONENTS" not in text or "END NETS" not in text:
        raise SystemExit(f"FAIL {path} has no units, components or nets")
    units = float(units.group(1))
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s[^;]*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)", section):
        name, master, status, x, y = match.groups()
        components[name.replace("\\", "")] = (master, status, float(x) / units, float(y) / units)
    nets = {}
    terminals = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in section.split(";"):
        name = re.search(r"-\s+(\S+)", block)
        if not name:
            continue
        connections = block.split("+", 1)[0]
        members = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
        nets[name.group(1)] = members
        for member in members:
            terminals[member] = name.group(1)
    return components, nets, terminals


def dont_touch_flags(router, odb):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DONT_TOUCH_TCL)
    try:
        result = subprocess.run(shlex.split(router) + [script.name], env={**os.environ, "SPARE_ODB": str(odb)},
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    finally:
        pathlib.Path(script.name).unlink()
    if result.returncode != 0 or "dont_touch_end" not in result.stdout:
        tail = "\n".join(result.stdout.splitlines()[-5:])
        raise SystemExit(f"FAIL the router could not read the dont_touch flags of {odb}:\n{tail}")
    return {name: flag == "1" for name, flag in re.findall(r"^dont_touch (\S+) ([01])$", result.stdout, re.M)}


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a layout by unit region.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--odb", required=True, help="the database of the same layout, for the dont_touch flags")
    parser.add_argument("--router", required=True, help="command that runs the router on a Tcl script")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", default=str(floorplan_plan.PLAN))
    parser.add_argument("--rst", help="file for the section; standard output without it")
    parser.add_argument("--used", help="connection table of an ECO: the spares that it names count as used")
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lef)
    components, nets, terminals = read_def(arguments.def_file)
    plan = floorplan_plan.load(arguments.plan)
    flags = dont_touch_flags(arguments.router, arguments.odb)
    offset = plan["core_offset"]
    short_names = {re.sub(r"^u_", "", unit.split(".")[-1]): unit for unit in plan["units"]}
    faults = []
    used = set()
    if arguments.used:
        with open(arguments.used) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            for line in handle:
                row = dict(zip(header, line.rstrip("\n").split("\t")))
                if SPARE.match(row["instance"]):
                    used.add(row["instance"])
        if not used:
            raise SystemExit(f"FAIL {arguments.used} names no spare cell")

    # spares by unit and cluster
    clusters = {}
    tie_cells = {}
    for name, (master, status, x, y) in components.items():
        found = SPARE.match(name)
        if not found:
            continue
        short, cell, index = found.group(1), found.group(2), int(found.group(3))
        unit = short_names.get(short)
        if unit is None:
            faults.append(f"{name}: no unit {short} in the plan")
            continue
        if master != cell + FLAVOUR:
            faults.append(f"{name} is a {master}")
        view = masters.get(master)
        if view is None:
            faults.append(f"{name}: no LEF view of {master}")
            continue
        clusters.setdefault(unit, {}).setdefault(index, {})[cell] = name
        if not floorplan_plan.inside(plan["units"][unit]["boxes"], x - offset, y - offset):
            faults.append(f"{name} at ({x:.2f}, {y:.2f}) lies outside the region of {unit}")

        # each tied input on a tie cell that serves this spare alone; a spare in use has none
        tied = FLOP_TIED if cell == FLOP else view["inputs"]
        if name in used:
            tie = "tie_" + name
            if tie not in components:
                faults.append(f"{name} is in use and its tie cell {tie} is gone")
            tie_cells.setdefault(unit, set()).add(tie)
            for pin in tied:
                members = nets.get(terminals.get((name, pin)), [])
                if any(components.get(member[0], ("",))[0] == TIE for member in members):
                    faults.append(f"{name}/{pin} is in use and still on a tie cell")
            tied = ()
        for pin in tied:
            net = terminals.get((name, pin))
            members = nets.get(net, [])
            ties = [member for member in members if components.get(member[0], ("",))[0] == TIE]
            others = [member for member in members if member[0] != name and member not in ties]
            if len(ties) != 1 or others:
                faults.append(f"{name}/{pin} is not on a tie cell of its own")
                continue
            tie_cells.setdefault(unit, set()).add(ties[0][0])
            if not flags.get(ties[0][0]):
                faults.append(f"{ties[0][0]}, the tie of {name}, is not dont_touch")
        if cell == FLOP:
            for pin in ("CLK", "SI", "SE"):
                members = nets.get(terminals.get((name, pin)), [])
                if not any(components.get(member[0], ("",))[0] != TIE and member[0] != name for member in members):
                    faults.append(f"{name}/{pin} is on no live net")
        elif not flags.get(name):
            faults.append(f"{name} is not dont_touch")

    # every region and every cluster complete
    expected = set(GATES) | {FLOP}
    for unit in plan["units"]:
        if not clusters.get(unit):
            faults.append(f"the region of {unit} has no spare cells")
            continue
        for index, cells in sorted(clusters[unit].items()):
            missing = sorted(expected - set(cells))
            if missing:
                faults.append(f"cluster {index} of {unit} lacks {', '.join(missing)}")

    # areas
    cell_area = sum(masters[master]["area"] for master, *_ in components.values()
                    if master in masters and masters[master]["class"] == "CORE" and not master.startswith(NOT_CELL_AREA))
    tie_area = masters[TIE]["area"]
    rows = []
    spare_total = 0.0
    for unit in plan["units"]:
        cells = [cell for cluster in clusters.get(unit, {}).values() for cell in cluster]
        gates = sum(cell != FLOP for cell in cells)
        flops = sum(cell == FLOP for cell in cells)
        ties = len(tie_cells.get(unit, ()))
        area = sum(masters[cell + FLAVOUR]["area"] for cell in cells) + ties * tie_area
        spare_total += area
        row = [plan["units"][unit].get("label", unit), f"``{unit}``", str(len(clusters.get(unit, {}))),
               str(gates), str(flops), str(ties), f"{area:.2f}"]
        if used:
            names = [name for cluster in clusters.get(unit, {}).values() for name in cluster.values()]
            taken = [name for name in names if name in used]
            row += [str(len(taken)), f"{sum(SPARE.match(name).group(2) != FLOP for name in names if name not in used)}"
                    f" and {sum(SPARE.match(name).group(2) == FLOP for name in names if name not in used)}"]
        rows.append(row)
    share = 100.0 * spare_total / cell_area if cell_area else 0.0
    total = ["Total", "", str(sum(int(row[2]) for row in rows)), str(sum(int(row[3]) for row in rows)),
             str(sum(int(row[4]) for row in rows)), str(sum(int(row[5]) for row in rows)), f"{spare_total:.2f}"]
    if used:
        left = [row[8].split(" and ") for row in rows]
        total += [str(len(used)), f"{sum(int(gates) for gates, _ in left)} and {sum(int(flops) for _, flops in left)}"]
        missing = sorted(name for name in used if name not in components)
        faults += [f"{name}, named by {arguments.used}, is not in the layout" for name in missing]
    rows.append(total)

    text = section(rows, share, masters, tie_area, arguments.def_file, bool(used))
    if arguments.rst:
        pathlib.Path(arguments.rst).write_text(text)
    else:
        sys.stdout.write(text)
    print(f"{sum(len(cluster) for unit in clusters.values() for cluster in unit.values())} spare cells in "
          f"{sum(len(unit) for unit in clusters.values())} clusters, {spare_total:.2f} um2 with their ties, "
          f"{share:.2f}% of {cell_area:.0f} um2 of cells", file=sys.stderr)
    for fault in faults[:40]:
        print(f"FAIL {fault}", file=sys.stderr)
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more", file=sys.stderr)
    if faults:
        sys.exit(1)
    print("spare cells complete in every region", file=sys.stderr)


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    return lines + [""]


def section(rows, share, masters, tie_area, def_file, with_use=False):
    lines = ["Spare cells", "-----------", ""]
    lines += [
        f"Every unit region holds clusters of spare cells for metal-only fixes, {share:.2f}% of the cell area with "
        "their tie cells. The clusters are spread evenly over each region and fixed in place. Each cluster contains "
        "one of each cell below. Every spare input is tied low by a separate ``TIELOx1`` cell, which a fix "
        "disconnects. Spare gates and their tie cells are dont_touch, and repair leaves them alone. The spare scan "
        "flop is on a scan chain and on its region's group clock, ahead of any clock gate, and only its data input "
        "is tied. A fix can therefore use it without changing the clock tree or the chains. It is not dont_touch, "
        "because the clock tree builder and the chain stitching connect it. Instances are named "
        "``spare_<unit>_<cell>_<cluster>``, and their tie cells ``tie_spare_<unit>_<cell>_<cluster>``.",
        "",
    ]
    cell_rows = []
    for cell in GATES + (FLOP,):
        master = cell + FLAVOUR
        tied = "D" if cell == FLOP else ", ".join(masters[master]["inputs"])
        cell_rows.append([f"``{master}``", tied, f"{masters[master]['area']:.4f}"])
    lines += list_table("Cells of one spare cluster", ["Cell", "Tied inputs", "Area (um2)"], cell_rows)
    lines += list_table(f"Spare cells by unit region, tie cells of {tie_area:.4f} um2 each included in the area "
                        f"({pathlib.Path(def_file).name})",
                        ["Unit", "Instance", "Clusters", "Gates", "Scan flops", "Tie cells", "Area (um2)"]
                        + (["In use", "Left (gates and scan flops)"] if with_use else []), rows)
    return "\n".join(lines)


if __name__ == "__main__":
    main()
