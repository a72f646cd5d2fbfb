import argparse
import collections
import os
import re
import shlex
import subprocess
import sys

# The router reads one mode at one corner as the project's timing script does, and lists the worst setup path
# of every endpoint under the slack bound point by point.
PATH_DUMP = r"""
source flow/mode_timing.tcl
set out [open $::env(PATHS_OUT) w]
set rank 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $::env(SLACK_MAX) -sort_by_slack] {
    incr rank
    set points [$path_end points]
    puts $out [join [list path $rank [$path_end slack]] "\t"]
    foreach point $points {
        set pin [$point pin]
        set driver [expr {[$pin is_top_level_port] ? [get_property $pin direction] eq "input" : [$pin is_driver]}]
        puts $out [join [list point $rank [get_full_name $pin] $driver [$pin is_top_level_port] [$point arrival]] "\t"]
    }
}
close $out
"""

PORT_CLASSES = [
    ("port, ingress", re.compile(r"^(cmd|prq)_")),
    ("port, fill", re.compile(r"^fill_")),
    ("port, write master", re.compile(r"^axi_")),
    ("port, register", re.compile(r"^reg_")),
]

# first match wins; each rule looks at the startpoint's and the endpoint's top-level instance
UNIT_CLASSES = [
    ("SRAM read to tag compare, stream-table cache", "start", re.compile(r"^u_st_(tag|data)")),
    ("SRAM read to tag compare, CD cache", "start", re.compile(r"^u_cd_(tag|data)")),
    ("stage-2 compare and select", "either", re.compile(r"^u_s2_")),
    ("staging read-out", "start", re.compile(r"^u_stg")),
    ("miss tracker", "either", re.compile(r"^u_miss_tracker")),
    ("write master", "either", re.compile(r"^u_axi_writer")),
    ("register side", "either", re.compile(r"^u_reg_(core|port)|^u_reg_reset")),
    ("ingress to cache address", "start", re.compile(r"^u_ingress")),
    ("queue writer and queue store", "either", re.compile(r"^u_(queue_writer|qs)")),
    ("memory test", "start", re.compile(r"^u_mbist")),
]

BUFFER = re.compile(r"^(BUF|INV|HB)")


def top_instance(pin):
    name = pin.replace("\\", "")
    return name.split(".", 1)[0].split("/", 1)[0]


def classify(start, end):
    for point in (start, end):
        if point["port"]:
            for name, pattern in PORT_CLASSES:
                if pattern.match(point["pin"]):
                    return name
            return "port, other"
    units = {"start": top_instance(start["pin"]), "end": top_instance(end["pin"])}
    for name, where, pattern in UNIT_CLASSES:
        places = [units["start"], units["end"]] if where == "either" else [units[where]]
        if any(pattern.match(unit) for unit in places):
            return name
    return "other, ending in " + units["end"]


def read_paths(file_name):
    paths = collections.OrderedDict()
    with open(file_name) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "path":
                paths[fields[1]] = {"slack": float(fields[2]) * 1e12, "points": []}
            elif fields[0] == "point":
                paths[fields[1]]["points"].append({"pin": fields[2], "driver": fields[3] == "1",
                                                   "port": fields[4] == "1", "arrival": float(fields[5]) * 1e12})
            else:
                raise SystemExit(f"path_classes: unparsed line in {file_name}: {line.strip()}")
    return list(paths.values())


def measure(path, cell_masters):
    points = path["points"]
    data = points[-1]["arrival"] - points[0]["arrival"]
    wire = 0.0
    levels = buffers = 0
    for before, after in zip(points, points[1:]):
        if before["driver"] and not after["driver"]:
            wire += after["arrival"] - before["arrival"]
        if after["driver"] and not after["port"] and before is not points[0]:
            levels += 1
            instance = after["pin"].rsplit("/", 1)[0].replace("\\", "")
            if BUFFER.match(cell_masters.get(instance, "")):
                buffers += 1
    return {"slack": path["slack"], "data": data, "wire": wire, "share": wire / data if data > 0 else 0.0,
            "levels": levels, "buffers": buffers, "start": points[0]["pin"], "end": points[-1]["pin"]}


def masters_of(def_file):
    masters = {}
    in_components = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                fields = line.split()
                masters[fields[1].replace("\\", "")] = fields[2]
    return masters


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="the same design as DEF, for the cells' masters")
parser.add_argument("--spef", default="")
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--mode", default="func")
parser.add_argument("--tree-built", type=int, choices=(0, 1), required=True)
parser.add_argument("--slack-max", type=float, default=150.0, help="ps")
parser.add_argument("--goal", type=float, default=20.0, help="setup goal in ps")
parser.add_argument("--router", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--work", required=True)
parser.add_argument("--label", default="")
args = parser.parse_args()

os.makedirs(args.work, exist_ok=True)
dump = os.path.join(args.work, "paths.tsv")
script = os.path.join(args.work, "paths.tcl")
with open(script, "w") as handle:
    handle.write(f"set_thread_count {args.threads}\n" + PATH_DUMP)
environment = dict(os.environ, LIBS=" ".join(args.libs), ODB_FILE=args.odb, SPEF_FILE=args.spef,
                   CLOCK_TREE_BUILT=str(args.tree_built), MODE_SDC=f"constraints/gqr_{args.mode}.sdc",
                   REPORT=os.path.join(args.work, "worst.rpt"), PATHS_OUT=dump, SLACK_MAX=str(args.slack_max))
with open(os.path.join(args.work, "router.log"), "w") as log:
    status = subprocess.run(shlex.split(args.router) + [script], env=environment, stdout=log,
                            stderr=subprocess.STDOUT).returncode
if status != 0 or not os.path.exists(dump):
    raise SystemExit(f"path_classes: the timing run failed (exit {status}), see {args.work}/router.log")

masters = masters_of(args.def_file)
classes = collections.defaultdict(list)
for path in read_paths(dump):
    if not path["points"]:
        raise SystemExit("path_classes: a path without points")
    row = measure(path, masters)
    classes[classify(path["points"][0], path["points"][-1])].append(row)

order = [name for name, _ in PORT_CLASSES] + ["port, other"] + [name for name, _, _ in UNIT_CLASSES]
names = order + sorted(name for name in classes if name not in order)
print(f"# {args.label} mode {args.mode}, endpoints with setup slack under {args.slack_max:.0f} ps")
print("class\tworst_ps\tfailing\tunder_goal\tlisted\tlevels\tbuffers\twire_share\tworst_start\tworst_end")
for name in names:
    rows = classes.get(name, [])
    if not rows:
        print(f"{name}\tnone under {args.slack_max:.0f}\t0\t0\t0\t\t\t\t\t")
        continue
    worst = min(rows, key=lambda row: row["slack"])
    failing = sum(row["slack"] < 0 for row in rows)
    under = sum(row["slack"] < args.goal for row in rows)
    print(f"{name}\t{worst['slack']:.1f}\t{failing}\t{under}\t{len(rows)}\t{worst['levels']}\t{worst['buffers']}\t"
          f"{worst['share']:.2f}\t{worst['start']}\t{worst['end']}")
