#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
work=${WORK:-build/equivalence/mbist_read_reset}
mkdir -p "$work"

# the mutant: read1_q takes read_q on every edge, reset or not
sed '/^      read1_q <= 1.b0;$/d' rtl/gqr_mbist.sv > "$work/gqr_mbist.sv"
if cmp -s rtl/gqr_mbist.sv "$work/gqr_mbist.sv"; then
  echo "the reset of read1_q was not found in rtl/gqr_mbist.sv"
  exit 1
fi

# the memory test alone, with its start free, or joined to the register file that drives the start
if [ "${1:-}" = "--alone" ]; then
  top=gqr_mbist
  sources="rtl/gqr_mbist.sv"
  mutant_sources="$work/gqr_mbist.sv"
else
  top=gqr_mbist_control
  sources="rtl/gqr_reg_core.sv rtl/gqr_mbist.sv tests/equivalence/gqr_mbist_control.sv"
  mutant_sources="rtl/gqr_reg_core.sv $work/gqr_mbist.sv tests/equivalence/gqr_mbist_control.sv"
fi

# miter of the RTL and the mutant, every register starting at zero, proved by sequential equivalence
yosys -q -l "$work/miter.log" -p "
read_slang $sources --top $top
proc; flatten; opt_clean
rename $top gold
design -stash gold
read_slang $mutant_sources --top $top
proc; flatten; opt_clean
rename $top gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
memory_map; opt -fast; techmap; opt -fast
setundef -init -zero
dffunmap; aigmap; opt_clean
stat
write_aiger -zinit $work/miter.aig
" > /dev/null

yosys-abc -c "read_aiger $work/miter.aig; strash; print_stats; dprove -v" > "$work/dprove.log" 2>&1
grep -E "i/o =|Networks are|asserted|Latch-corr|K-step" "$work/dprove.log"
grep -q "Networks are equivalent" "$work/dprove.log"
