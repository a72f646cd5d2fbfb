#!/bin/bash
# each fault of eco/mutants must fail a bench run that passes on the patched sources without it
# RUNS holds the runs, as plusargs entries with ";" between them; MUTANTS is the folder of faults
set -u -o pipefail
cd "$(dirname "$0")/.."

work=${WORK:-build/eco_mutants}
runs=${RUNS:-+test=secure}
mutants=${MUTANTS:-eco/mutants}
jobs=${JOBS:-4}
cores=${CORES:-1}

# sources: release 2.0, the patches of eco/ in order, then the fault
prepare() {
  local name=$1
  local fault=$2
  local dir=$work/$name
  rm -rf "$dir" && mkdir -p "$dir/src" || return 1
  cp -r rtl tb design.json "$dir/src/" || return 1
  for patch in $(ls eco/*.patch | sort) $fault; do
    patch --quiet --no-backup-if-mismatch -p1 -d "$dir/src" < "$patch" || return 1
  done
  python3 scripts/relocate_design.py "$dir/src/design.json" "$dir/src" --out "$dir/design.json" || return 1
  python3 - "$dir/design.json" "$runs" <<'EOF'
import json
import sys

path, runs = sys.argv[1], sys.argv[2]
design = json.load(open(path))
design["bench"]["plusargs"] = [run.strip() for run in runs.split(";") if run.strip()]
open(path, "w").write(json.dumps(design, indent=2) + "\n")
EOF
}

# one line for the case: its name, the runs that failed, and the first error of the first of them
judge() {
  python3 - "$1" "$2" "$runs" <<'EOF'
import json
import pathlib
import sys

name, out, wanted = sys.argv[1], pathlib.Path(sys.argv[2]), sys.argv[3]
count = len([run for run in wanted.split(";") if run.strip()])
try:
    bench = json.loads((out / "report.json").read_text())["checks"]["bench"]
except (OSError, KeyError, ValueError):
    print(f"{name} error no bench report")
    sys.exit()
runs = [item for item in bench["items"] if item["name"].startswith("run/")]
failed = [item["name"][4:] for item in runs if item["status"] != "pass"]
first = ""
for run in failed:
    log = out / "bench" / f"run.{run}.log"
    if log.exists():
        errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("BENCH ERROR")]
        first = errors[0] if errors else "no BENCH ERROR line (hang or crash)"
        break
if len(runs) != count:
    print(f"{name} error {len(runs)} of {count} runs made")
elif failed:
    print(f"{name} fail {','.join(failed)} | {first}")
else:
    print(f"{name} pass {len(runs)} runs")
EOF
}

check() {
  local name=$1
  local fault=$2
  local out=$work/signoff_$name
  if ! prepare "$name" "$fault"; then
    echo "$name error the sources could not be prepared"
    return
  fi
  signoff run signoff/gqr_eco.toml -D eco="$work/$name" --only bench -j "$cores" --out "$out" > "$work/$name/signoff.log" 2>&1
  judge "$name" "$out"
}

faults=$(ls "$mutants"/*.patch 2>/dev/null)
if [ -z "$faults" ]; then
  echo "run_mutants: no fault in $mutants"
  exit 1
fi

mkdir -p "$work"
export -f prepare judge check
export work runs cores mutants
{
  echo "none"
  for fault in $faults; do
    basename "$fault" .patch
  done
} | xargs -P "$jobs" -I{} bash -c 'if [ {} = none ]; then check none ""; else check {} "$mutants/{}.patch"; fi' \
  | sort > "$work/results.txt"

cat "$work/results.txt"

# the run without a fault passes, and every fault fails a run
status=0
grep -q '^none pass ' "$work/results.txt" || { echo "run_mutants: the sources without a fault do not pass"; status=1; }
killed=0
for fault in $faults; do
  name=$(basename "$fault" .patch)
  if grep -q "^$name fail " "$work/results.txt"; then
    killed=$((killed + 1))
  else
    echo "run_mutants: $name survived or did not run"
    status=1
  fi
done
echo "run_mutants: $killed of $(echo "$faults" | wc -w) faults killed"
exit $status
