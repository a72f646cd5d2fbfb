#!/usr/bin/env python3
"""Clock skew along the scan chains of one unit: for each scan flop of the unit, the clock arrival at its clock pin
and at the clock pin of the flop that drives its scan input, in one mode at one corner of the final database.

A link whose capture clock arrives later than its launch clock needs that much more delay on the scan path to hold,
which hold repair gives it in buffers. The run record "Release 2.0" compares the key store's links of two layouts
with it.

    python3 scripts/chain_skew.py --odb 6_final.odb --spef 6_final.spef --libs <FF libs> --mode shift \
        --prefix u_ingress.g_key --router '<router command>' --work build/chain_skew
"""
import argparse
import os
import shlex
import statistics
import subprocess
import sys

DUMP = r"""
source flow/mode_timing.tcl
set block [ord::get_db_block]
set out [open $::env(SKEW_OUT) w]
set prefix $::env(SKEW_PREFIX)
set flops 0
# the timer's pin of an instance's clock input, by the instance's name as the database holds it
proc clock_pin {name} {
    set pins [get_pins -quiet "$name/CLK"]
    if {[llength $pins] != 1} {
        set pins [get_pins -quiet "[string map {\\ {}} $name]/CLK"]
    }
    return $pins
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first $prefix [string map {\\ {}} $name]] != 0} {
        continue
    }
    set si [$inst findITerm SI]
    if {$si eq "NULL"} {
        continue
    }
    incr flops
    # walk back from the scan input through buffers and inverters to the launching flop
    set net [$si getNet]
    set launch ""
    set stages 0
    while {$net ne "NULL" && $stages < 60} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set clock [$driver findITerm CLK]
        if {$clock ne "NULL"} {
            set launch [$driver getName]
            break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
        incr stages
    }
    if {$launch eq ""} {
        puts $out [join [list unlinked $name] "\t"]
        continue
    }
    set capture_pin [clock_pin $name]
    set launch_pin [clock_pin $launch]
    if {[llength $capture_pin] != 1 || [llength $launch_pin] != 1} {
        puts $out [join [list nopin $name $launch] "\t"]
        continue
    }
    set box [$inst getBBox]
    puts $out [join [list link $name $launch [$capture_pin arrival rise max] [$launch_pin arrival rise min] $stages \
        [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] "\t"]
}
puts $out [join [list flops $flops] "\t"]
close $out
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--mode", default="shift")
    parser.add_argument("--prefix", required=True, help="hierarchical name prefix of the unit's flops")
    parser.add_argument("--router", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    script = os.path.join(args.work, "chain_skew.tcl")
    with open(script, "w") as handle:
        handle.write(DUMP)
    dump = os.path.join(args.work, "links.tsv")
    if os.path.exists(dump):
        os.remove(dump)
    environment = dict(os.environ, LIBS=" ".join(args.libs), CLOCK_TREE_BUILT="1", ODB_FILE=args.odb,
                       SPEF_FILE=args.spef, MODE_SDC=f"constraints/gqr_{args.mode}.sdc",
                       REPORT=os.path.join(args.work, "timing.rpt"), SKEW_OUT=dump, SKEW_PREFIX=args.prefix)
    router = shlex.split(args.router)
    command = router[:1] + ["-threads", str(args.threads)] + router[1:] + [script]
    with open(os.path.join(args.work, "chain_skew.log"), "w") as log:
        result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(dump):
        sys.exit(f"chain_skew: the router failed, see {args.work}/chain_skew.log")
    links, flops, unlinked = [], None, 0
    with open(dump) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "link":
                try:
                    capture, launch = float(fields[3]), float(fields[4])
                except ValueError:
                    sys.exit(f"chain_skew: no clock arrival in {line.strip()}")
                links.append((capture - launch) * 1e12)
            elif fields[0] == "flops":
                flops = int(fields[1])
            elif fields[0] in ("unlinked", "nopin"):
                unlinked += 1
            else:
                sys.exit(f"chain_skew: unparsed line {line.strip()}")
    if flops is None or not links:
        sys.exit(f"chain_skew: no flop of {args.prefix} found")
    links.sort()
    late = [value for value in links if value > 0]
    print(f"{args.prefix}, mode {args.mode}: {flops} scan flops, {len(links)} links to a launching flop, "
          f"{unlinked} without one")
    print(f"capture minus launch clock arrival (ps): median {statistics.median(links):.1f}, "
          f"90th percentile {links[int(0.9 * (len(links) - 1))]:.1f}, max {links[-1]:.1f}")
    print(f"links with the capture clock later: {len(late)}, mean {statistics.mean(late) if late else 0:.1f} ps; "
          f"over 10 ps: {sum(value > 10 for value in links)}, over 20 ps: {sum(value > 20 for value in links)}")


if __name__ == "__main__":
    main()
