import argparse
import collections
import os
import re
import shlex
import statistics
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_layout as fl
import floorplan_plan

# The router reads a mode as the project's timing script does, then lists the worst setup paths point by
# point and the cells behind every port.
PATH_DUMP = r"""
source flow/mode_timing.tcl
set block [ord::get_db_block]
set out [open $::env(PATHS_OUT) w]

proc net_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return [list "" 0 0]
    }
    set name [get_full_name $net]
    set dbnet [[ord::get_db_block] findNet $name]
    if {$dbnet eq "NULL"} {
        return [list $name -1 0]
    }
    set wire [$dbnet getWire]
    set length [expr {$wire eq "NULL" ? 0 : [ord::dbu_to_microns [$wire getLength]]}]
    return [list $name $length [expr {[llength [$dbnet getITerms]] + [llength [$dbnet getBTerms]]}]]
}

proc dump_path {out tag rank path_end} {
    set points [$path_end points]
    set first [[lindex $points 0] pin]
    set start [[lindex $points 0] arrival]
    set launch $start
    if {![$first is_top_level_port]} {
        set latest ""
        foreach clock_pin [get_pins -quiet -of_objects [$first instance] -filter "is_clock==1"] {
            foreach edge {rise fall} {
                set arrival [$clock_pin arrival $edge max]
                if {$arrival <= $start && ($latest eq "" || $arrival > $latest)} {
                    set latest $arrival
                }
            }
        }
        if {$latest ne ""} {
            set launch $latest
        }
    }
    set start_clock [$path_end startpoint_clock]
    set end_clock [$path_end endpoint_clock]
    puts $out [join [list path $tag:$rank [$path_end slack] [$path_end path_group_name] \
        [expr {$start_clock eq "NULL" ? "" : [get_name $start_clock]}] \
        [expr {$end_clock eq "NULL" ? "" : [get_name $end_clock]}] $launch] "\t"]
    foreach point $points {
        set pin [$point pin]
        lassign [sta::pin_location $pin] x y
        lassign [net_of $pin] net length fanout
        set driver [expr {[$pin is_top_level_port] ? [get_property $pin direction] eq "input" : [$pin is_driver]}]
        puts $out [join [list point $tag:$rank [get_full_name $pin] $driver [$pin is_top_level_port] \
            [expr {$x * 1e6}] [expr {$y * 1e6}] [$point arrival] $net $length $fanout] "\t"]
    }
}

set rank 0
foreach path_end [find_timing_paths -path_delay max -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 \
        -sort_by_slack] {
    incr rank
    if {$rank > $::env(PATH_COUNT)} {
        break
    }
    dump_path $out worst $rank $path_end
}

# worst path into and out of each memory
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set inputs [get_pins -quiet -filter "direction==input" $name/*]
    set outputs [get_pins -quiet -filter "direction==output" $name/*]
    foreach {tag pins option} [list into $inputs -to from $outputs -through] {
        if {[llength $pins] == 0} {
            continue
        }
        set found [find_timing_paths -path_delay max $option $pins -group_path_count 1 -endpoint_path_count 1 \
            -sort_by_slack]
        if {[llength $found] > 0} {
            dump_path $out $tag $name [lindex $found 0]
        }
    }
}

# cells behind each port, through the port buffers: loads of an input, the driver of an output
proc logic_behind {net forward depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {$depth < 8 && [regexp {^(input|output|rebuffer|split|wire|hold|load_slew)[0-9]+} $name]} {
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next ne "NULL" && $next ne $net && [$next getSigType] eq "SIGNAL"} {
                    lappend found {*}[logic_behind $next $forward [expr {$depth + 1}]]
                }
            }
        } else {
            set box [$inst getBBox]
            lappend found [list $name [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
        }
    }
    return $found
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach cell [logic_behind $net [expr {[$bterm getIoType] eq "INPUT"}] 0] {
        puts $out [join [list port [$bterm getName] {*}$cell] "\t"]
    }
}
close $out
"""

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--odb", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
parser.add_argument("--congestion", help="congestion report of global routing")
parser.add_argument("--route-log", help="log of global routing, for its congestion by layer")
parser.add_argument("--router", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--paths", type=int, default=100)
parser.add_argument("--work", required=True)
parser.add_argument("--rst", help="write the unit and path tables here as reStructuredText")
parser.add_argument("--plan", default=str(floorplan_plan.PLAN), help="the floorplan plan")
args = parser.parse_args()
os.makedirs(args.work, exist_ok=True)

layout, macros, cells = fl.load(args.def_file, args.lef, with_nets=True)
core_x, core_y = layout.core[0], layout.core[1]
instances = {cell.name: cell for cell in cells}
for macro in macros:
    instances[macro.name] = macro


def core(x, y):
    return x - core_x, y - core_y


# units: cells, area, centroid and the box that holds the middle 90% of the cells in each axis
print("units (core coordinates, um)")
print("unit\tcells\tarea_um2\tcentroid_x\tcentroid_y\tx_05\tx_95\ty_05\ty_95")
by_unit = collections.defaultdict(list)
for cell in cells:
    by_unit[fl.unit_of(cell, layout.wrappers)].append(cell)
for macro in macros:
    by_unit["macros"].append(macro)
unit_rows = {}
for unit, _, _ in fl.UNITS + [("macros", "", "")]:
    members = by_unit.get(unit)
    if not members:
        continue
    area = sum(member.width * member.height for member in members)
    centre_x = sum(member.centre[0] * member.width * member.height for member in members) / area - core_x
    centre_y = sum(member.centre[1] * member.width * member.height for member in members) / area - core_y
    xs = [member.centre[0] - core_x for member in members]
    ys = [member.centre[1] - core_y for member in members]
    unit_rows[unit] = (len(members), area, centre_x, centre_y, fl.percentile(xs, 0.05), fl.percentile(xs, 0.95),
                       fl.percentile(ys, 0.05), fl.percentile(ys, 0.95))
    print(unit + "\t" + "\t".join(f"{value:.1f}" if isinstance(value, float) else str(value)
                                  for value in unit_rows[unit]))


# the floorplan plan against the layout
plan = floorplan_plan.load(args.plan)
origin = (layout.die[0] + plan["core_offset"], layout.die[1] + plan["core_offset"])
netlist = fl.Netlist(layout)
plan_rows = []
print("\nplan against the layout (core coordinates, um)")
print("item\tplanned\tmeasured")
for unit, measured in fl.unit_placement(plan, cells, origin).items():
    planned = plan["units"][unit]
    left, bottom, right, top = planned["bounds"]
    wanted = (f"centroid ({planned['centroid'][0]:.0f}, {planned['centroid'][1]:.0f}), x {left:.0f} to {right:.0f}, "
              f"y {bottom:.0f} to {top:.0f}")
    if measured is None:
        found = "no cells"
    else:
        x_low, x_high = measured["x"]
        y_low, y_high = measured["y"]
        inside = 1 - len(measured["outside"]) / measured["cells"]
        found = (f"centroid ({measured['centroid'][0]:.0f}, {measured['centroid'][1]:.0f}), x {x_low:.0f} to "
                 f"{x_high:.0f}, y {y_low:.0f} to {y_high:.0f} (middle 90%), {inside:.1%} of cells inside")
    plan_rows.append([f"``{unit}``", wanted, found])

ports = {pin.name: pin for pin in layout.pins}
slots = floorplan_plan.pin_slots(plan, ports)
for prefix, distance in plan["pin_distance_um"].items():
    stretches = [(edge, start, end) for edge, start, end, names in slots.values()
                 if any(name.startswith(prefix) for name in names)]
    low, high = min(start for _, start, _ in stretches), max(end for _, _, end in stretches)
    wanted = ", ".join(sorted({edge for edge, _, _ in stretches})) + f" {low:.0f} to {high:.0f}, distance {distance}"
    pins = [pin for pin in layout.pins if pin.name.startswith(prefix)]
    edges = collections.Counter(fl.pin_edge(pin, layout.die) for pin in pins)
    edge = edges.most_common(1)[0][0]
    along = [fl.along_edge(pin, edge, origin) for pin in pins if fl.pin_edge(pin, layout.die) == edge]
    measured = [value for value in (fl.pin_distance(netlist, plan, pin) for pin in pins) if value is not None]
    found = f"{edge} {min(along):.0f} to {max(along):.0f}"
    if len(along) < len(pins):
        found += f" and {len(pins) - len(along)} pins on other edges"
    found += f", distance {statistics.median(measured):.0f} (median of {len(measured)} pins)" if measured \
        else ", no logic found"
    plan_rows.append([f"``{prefix}`` pins", wanted, found])

for bus in plan["buses"]:
    lengths = fl.bus_lengths(netlist, plan, bus)
    found = f"length {statistics.median(lengths):.0f} (median of {len(lengths)} nets)" if lengths else "no net found"
    plan_rows.append([f"{bus['name'][0].upper()}{bus['name'][1:]}", f"length {bus['length_um']}, {bus['width']} bits",
                      found])
for row in plan_rows:
    print("\t".join(cell.replace("``", "") for cell in row))


macro_names = {macro.name for macro in macros}


def unit_name(instance):
    instance = instance.replace("\\", "")
    if instance in macro_names:
        return "macro " + fl.wrapper_of(instances[instance])
    if instance in instances:
        return fl.unit_of(instances[instance], layout.wrappers)
    return "port"


# worst setup paths of each mode at the slow corner
REPAIR_BUFFERS = re.compile(r"^(rebuffer|split|wire|max_length|load_slew)\d+$")
HOLD_BUFFERS = re.compile(r"^hold\d+$")


def point_unit(point):
    if point["port"]:
        return "port " + fl.pin_group(point["pin"])
    return unit_name(point["pin"].rsplit("/", 1)[0])


def measure(path):
    points = path["points"]
    data = points[-1]["arrival"] - path["launch"]
    wire = buffers = hold = along = net_length = 0.0
    stages = 0
    for before, after in zip(points, points[1:]):
        step = after["arrival"] - before["arrival"]
        if before["driver"] and not after["driver"]:
            wire += step
            along += abs(after["x"] - before["x"]) + abs(after["y"] - before["y"])
            net_length += max(before["length"], 0.0)
            stages += 1
        elif not before["port"]:
            instance = after["pin"].rsplit("/", 1)[0]
            if REPAIR_BUFFERS.match(instance):
                buffers += step
            elif HOLD_BUFFERS.match(instance):
                hold += step
    crossed = []
    for point in points:
        unit = point_unit(point)
        if unit not in ("repair", "clock tree", "fill") and (not crossed or crossed[-1] != unit):
            crossed.append(unit)
    return {
        "slack": path["slack"], "data": data, "wire": wire, "buffers": buffers, "hold": hold,
        "share": wire / data if data > 0 else 0.0,
        "distance_share": (wire + buffers) / data if data > 0 else 0.0,
        "along": along, "net_length": net_length, "stages": stages,
        "direct": abs(points[-1]["x"] - points[0]["x"]) + abs(points[-1]["y"] - points[0]["y"]),
        "start": core(points[0]["x"], points[0]["y"]), "end": core(points[-1]["x"], points[-1]["y"]),
        "units": crossed, "start_point": points[0]["pin"], "end_point": points[-1]["pin"], "group": path["group"],
        "clocks": f"{path['launch_clock']} to {path['capture_clock']}",
    }


COLUMNS = ("slack_ps\tdata_ps\twire_ps\trepair_buffer_ps\thold_buffer_ps\twire_share\twire_and_buffer_share"
           "\tpin_to_pin_um\tnet_um\tstart_to_end_um\tstages\tstart\tend\tclocks\tunits\tstart_point\tend_point")


def row_text(row):
    return "\t".join([
        f"{row['slack']:.1f}", f"{row['data']:.1f}", f"{row['wire']:.1f}", f"{row['buffers']:.1f}",
        f"{row['hold']:.1f}", f"{row['share']:.3f}", f"{row['distance_share']:.3f}", f"{row['along']:.1f}",
        f"{row['net_length']:.1f}", f"{row['direct']:.1f}", str(row["stages"]),
        "({:.1f}, {:.1f})".format(*row["start"]), "({:.1f}, {:.1f})".format(*row["end"]), row["clocks"],
        " > ".join(row["units"]), row["start_point"], row["end_point"]])


def summary(label, rows):
    count = len(rows)
    crossing = sum(1 for row in rows if len(set(row["units"])) > 1)
    print(f"{label}: {count} paths, mean wire share {sum(r['share'] for r in rows) / count:.3f}, "
          f"mean wire and repair-buffer share {sum(r['distance_share'] for r in rows) / count:.3f}, "
          f"mean pin-to-pin length {sum(r['along'] for r in rows) / count:.1f} um, "
          f"mean start-to-end distance {sum(r['direct'] for r in rows) / count:.1f} um, "
          f"{crossing} between units or to a port")


router = shlex.split(args.router)
port_cells = collections.defaultdict(list)
worst_by_mode = {}
memory_paths = {}
for mode in args.modes:
    script = os.path.join(args.work, "path_dump.tcl")
    with open(script, "w") as handle:
        handle.write(PATH_DUMP)
    dump = os.path.join(args.work, f"paths_{mode}.tsv")
    environment = dict(os.environ, LIBS=" ".join(args.libs), CLOCK_TREE_BUILT="1", ODB_FILE=args.odb,
                       SPEF_FILE=args.spef, MODE_SDC=f"constraints/gqr_{mode}.sdc",
                       REPORT=os.path.join(args.work, f"timing_{mode}_slow.rpt"), PATHS_OUT=dump,
                       PATH_COUNT=str(args.paths))
    command = router[:1] + ["-threads", str(args.threads)] + router[1:] + [script]
    with open(os.path.join(args.work, f"paths_{mode}.log"), "w") as log:
        result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(dump):
        raise SystemExit(f"{mode}: the router failed, see {args.work}/paths_{mode}.log")

    paths = {}
    with open(dump) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "path":
                paths[fields[1]] = {"slack": float(fields[2]) * 1e12, "group": fields[3], "launch_clock": fields[4],
                                    "capture_clock": fields[5], "launch": float(fields[6]) * 1e12, "points": []}
            elif fields[0] == "point":
                paths[fields[1]]["points"].append({
                    "pin": fields[2], "driver": fields[3] == "1", "port": fields[4] == "1", "x": float(fields[5]),
                    "y": float(fields[6]), "arrival": float(fields[7]) * 1e12, "net": fields[8],
                    "length": float(fields[9]), "fanout": int(fields[10])})
            elif fields[0] == "port" and mode == args.modes[0]:
                port_cells[fields[1]].append((fields[2].replace("\\", ""), float(fields[3]), float(fields[4])))
    worst = [measure(path) for tag, path in paths.items() if tag.startswith("worst:")]
    if not worst:
        raise SystemExit(f"{mode}: no path found")

    print(f"\n{mode}: worst {len(worst)} setup endpoints at the slow corner")
    print("rank\t" + COLUMNS)
    for rank, row in enumerate(worst, 1):
        print(f"{rank}\t" + row_text(row))
    worst_by_mode[mode] = worst
    memory_paths[mode] = {tag: measure(path) for tag, path in paths.items() if not tag.startswith("worst:")}
    summary(f"{mode} worst 10", worst[:10])
    summary(f"{mode} worst {len(worst)}", worst)

    print(f"\n{mode}: worst setup path into and out of each memory")
    print("memory\tway\t" + COLUMNS)
    for tag, path in sorted(paths.items()):
        if not tag.startswith("worst:"):
            way, instance = tag.split(":", 1)
            print(f"{fl.wrapper_of(instances[instance]) if instance in instances else instance}\t{way}\t" +
                  row_text(measure(path)))


# pin groups against the cells behind them; ports that fan out to more than a few cells (clocks, resets,
# scan enable) are left out of the centroid
FEW_CELLS = 8
print("\npin groups (core coordinates, um)")
print("group\tedge\tpins\tspan\tpin_centroid\tlogic_cells\tlogic_centroid\tdistance\tlogic_units")
groups = collections.defaultdict(list)
for pin in layout.pins:
    groups[(fl.pin_group(pin.name), fl.pin_edge(pin, layout.die))].append(pin)
for (group, edge), members in sorted(groups.items()):
    along = [pin.y - core_y if edge in ("west", "east") else pin.x - core_x for pin in members]
    pin_x = sum(pin.x for pin in members) / len(members) - core_x
    pin_y = sum(pin.y for pin in members) / len(members) - core_y
    behind = [cell for pin in members for cell in port_cells.get(pin.name, [])
              if len(port_cells[pin.name]) <= FEW_CELLS]
    units = collections.Counter(unit_name(cell[0]) for cell in behind)
    if behind:
        logic_x = sum(cell[1] for cell in behind) / len(behind) - core_x
        logic_y = sum(cell[2] for cell in behind) / len(behind) - core_y
        distance = abs(logic_x - pin_x) + abs(logic_y - pin_y)
        where = f"({logic_x:.1f}, {logic_y:.1f})\t{distance:.1f}"
    else:
        where = "-\t-"
    print(f"{group}\t{edge}\t{len(members)}\t{min(along):.1f} to {max(along):.1f}\t({pin_x:.1f}, {pin_y:.1f})\t"
          f"{len(behind)}\t{where}\t" + ", ".join(f"{unit} {count}" for unit, count in units.most_common(3)))

# congestion of global routing, overflow summed on a 10 um grid
if args.congestion:
    tiles = collections.Counter()
    kinds = collections.Counter()
    total = 0
    with open(args.congestion) as report:
        kind = None
        for line in report:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            match = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if match:
                overflow = int(match.group(2)) - int(match.group(1))
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                x = (float(match.group(1)) + float(match.group(3))) / 2 - core_x
                y = (float(match.group(2)) + float(match.group(4))) / 2 - core_y
                tiles[(int(x // 10), int(y // 10))] += overflow
                kinds[kind] += overflow
                total += overflow
    print(f"\ncongestion: {total} tracks of overflow in {args.congestion}; " +
          ", ".join(f"{kind} {value}" for kind, value in kinds.most_common()))
    columns = collections.Counter()
    for (tile_x, _), overflow in tiles.items():
        columns[tile_x] += overflow
    print("overflow by 10 um column of x: " + ", ".join(f"{x * 10}-{x * 10 + 10} {columns[x]}" for x in sorted(columns)))
    for macro in macros:
        x1, y1 = core(macro.x, macro.y)
        x2, y2 = x1 + macro.width, y1 + macro.height
        beside = sum(overflow for (tile_x, tile_y), overflow in tiles.items()
                     if x1 - 10 <= tile_x * 10 + 5 <= x2 + 10 and y1 - 10 <= tile_y * 10 + 5 <= y2 + 10)
        print(f"overflow in tiles within 10 um of {fl.wrapper_of(macro)}: {beside}")
    print("tile_x\ttile_y\toverflow\tshare\tcells_there")
    for (tile_x, tile_y), overflow in tiles.most_common(12):
        box = (tile_x * 10 + core_x, tile_y * 10 + core_y, tile_x * 10 + 10 + core_x, tile_y * 10 + 10 + core_y)
        there = collections.Counter(fl.unit_of(cell, layout.wrappers) for cell in cells
                                    if box[0] <= cell.centre[0] < box[2] and box[1] <= cell.centre[1] < box[3]
                                    and fl.unit_of(cell, layout.wrappers) != "fill")
        near = [fl.wrapper_of(m) for m in macros
                if m.x < box[2] + 2 and m.x + m.width > box[0] - 2 and m.y < box[3] + 2 and m.y + m.height > box[1] - 2]
        print(f"{tile_x * 10}-{tile_x * 10 + 10}\t{tile_y * 10}-{tile_y * 10 + 10}\t{overflow}\t"
              f"{overflow / total:.1%}\t" + ", ".join(f"{u} {c}" for u, c in there.most_common(3)) +
              (f"; beside {', '.join(near)}" if near else ""))

if args.route_log:
    with open(args.route_log) as log:
        text = log.read()
    table = re.search(r"Final congestion report:\n(.*?\nTotal[^\n]*)", text, re.S)
    if not table:
        raise SystemExit(f"{args.route_log}: no final congestion report")
    print("\nglobal routing, final congestion report\n" + table.group(1))
    for line in re.findall(r".*GRT-9011.*", text):
        print(line)


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(cell) for cell in row[1:])
    return "\n".join(lines) + "\n"


def crossing(row):
    units = [unit.replace("port ", "").replace("macro ", "") for unit in row["units"]]
    return " to ".join(f"``{unit}``" if unit.startswith("u_") or unit.endswith("_") else unit for unit in units)


def register(point):
    return "``" + re.sub(r"\$_\w+$", "", point.rsplit("/", 1)[0] if "/" in point else point) + "``"


if args.rst:
    text = []
    unit_table = []
    for unit, title, _ in fl.UNITS:
        if unit in unit_rows and unit != "fill":
            count, area, centre_x, centre_y, x_low, x_high, y_low, y_high = unit_rows[unit]
            name = f"``{unit}``" if unit.startswith("u_") else title[0].upper() + title[1:]
            unit_table.append([name, f"{count:,}", f"{area:,.0f}", f"({centre_x:.0f}, {centre_y:.0f})",
                               f"{x_low:.0f} to {x_high:.0f}", f"{y_low:.0f} to {y_high:.0f}"])
    text.append(list_table("Units on the final layout", ["Unit", "Cells", "Cell area (um2)", "Centroid (um)",
                                                           "x, middle 90% (um)", "y, middle 90% (um)"], unit_table))
    path_table = []
    for mode, rows in worst_by_mode.items():
        for rank, row in enumerate(rows[:3], 1):
            path_table.append([mode if rank == 1 else "", rank, f"{row['slack']:.1f}",
                               f"{register(row['start_point'])} to {register(row['end_point'])}", crossing(row),
                               f"{row['along']:.0f}", f"{row['direct']:.0f}", f"{row['wire']:.1f}",
                               f"{row['buffers']:.1f}", f"{row['distance_share']:.0%}"])
    text.append(list_table("Worst setup paths at the slow corner", [
        "Mode", "Rank", "Slack (ps)", "From, to", "Units", "Pin to pin (um)", "Start to end (um)", "Wire delay (ps)",
        "Repair buffers (ps)", "Share of the path"], path_table))
    summary_table = []
    for mode, rows in worst_by_mode.items():
        for count in sorted({min(10, len(rows)), len(rows)}):
            chosen = rows[:count]
            summary_table.append([mode, count, f"{sum(r['share'] for r in chosen) / count:.1%}",
                                  f"{sum(r['distance_share'] for r in chosen) / count:.1%}",
                                  f"{sum(r['along'] for r in chosen) / count:.0f}",
                                  f"{sum(1 for r in chosen if len(set(r['units'])) > 1)}"])
    text.append(list_table("Worst setup endpoints of each mode at the slow corner, averaged", [
        "Mode", "Endpoints", "Wire delay share", "Wire and repair-buffer share", "Pin to pin (um)",
        "Between units or to a port"], summary_table))
    memory_table = []
    for tag, row in sorted(memory_paths.get("func", {}).items(), key=lambda item: item[1]["slack"]):
        way, instance = tag.split(":", 1)
        name = fl.wrapper_of(instances[instance]) if instance in instances else instance
        memory_table.append([f"``{name}``", "in" if way == "into" else "out", f"{row['slack']:.1f}",
                             crossing(row), f"{row['along']:.0f}", f"{row['direct']:.0f}",
                             f"{row['distance_share']:.0%}"])
    text.append(list_table("Worst functional setup path into and out of each memory", [
        "Memory", "Way", "Slack (ps)", "Path", "Pin to pin (um)", "Start to end (um)",
        "Wire and repair-buffer share"], memory_table[:8]))
    text.append(list_table("Plan against the layout", ["Unit, pins or bus", "Plan (um)", "Layout (um)"], plan_rows))
    with open(args.rst, "w") as handle:
        handle.write("\n".join(text))
