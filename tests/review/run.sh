#!/usr/bin/env bash
set -u
: "${SIMULATOR:?}" "${WORK:?}" "${KIT_CELLS:?}"
NETLIST=${NETLIST:-build/flow/results/asap7/gqr/base/6_final.v}
CHAINS=${CHAINS:-build/flow/scan_chains.json}
mkdir -p "$WORK"
passed=0
failed=0
misses=()

# run NAME WANT COMMAND...: WANT is the verdict that the case must give, PASS or FAIL
run() {
    local name=$1 want=$2
    shift 2
    local log="$WORK/$name.log"
    "$@" > "$log" 2>&1
    local got=FAIL
    grep -qE "^(REVIEW|BENCH|CHAIN GROUPS) PASS" "$log" && ! grep -qE "^(REVIEW|BENCH|CHAIN GROUPS) FAIL" "$log" && got=PASS
    if [ "$got" = "$want" ]; then
        passed=$((passed + 1))
        echo "review: $name gave $got as it must"
    else
        failed=$((failed + 1))
        misses+=("$name")
        echo "review: $name gave $got, not $want ($log)"
        grep -E "ERROR|REVIEW clk|outcomes" "$log" | head -4 | sed 's/^/    /'
    fi
}

python3 tests/review/port_copies.py --out "$WORK/copies" || exit 1
port_bench() {
    local port=$1
    shift
    $SIMULATOR --top reg_port_tb rtl/gqr_sync.sv "$port" tests/review/reg_port_tb.sv "$@"
}

# register port at release 3.0's clocks, without and with the crossing delays at their 1.0 ns bound
for seed in 1 2 3 4; do
    run "port_0.909ns_seed$seed" PASS port_bench rtl/gqr_reg_port.sv +seed="$seed" +accesses=40000 +clk_ns=0.909
    run "port_0.909ns_crossing1ns_seed$seed" PASS port_bench "$WORK/copies/gqr_reg_port_delayed.sv" +seed="$seed" \
        -DCROSSING_NS=1.0 +accesses=40000 +clk_ns=0.909
done

# the ratio that the port needs: 2 clk periods and both crossing delays within one reg_clk period
run port_1.5ns_crossing1ns PASS port_bench "$WORK/copies/gqr_reg_port_delayed.sv" +seed=1 -DCROSSING_NS=1.0 \
    +accesses=40000 +clk_ns=1.5
run port_1.6ns_crossing1ns FAIL port_bench "$WORK/copies/gqr_reg_port_delayed.sv" +seed=1 -DCROSSING_NS=1.0 \
    +accesses=40000 +clk_ns=1.6
run port_2.0ns_crossing1ns FAIL port_bench "$WORK/copies/gqr_reg_port_delayed.sv" +seed=1 -DCROSSING_NS=1.0 \
    +accesses=40000 +clk_ns=2.0

# the held fields, launched with the request and taken two clk cycles after it has crossed
run port_0.909ns_fields1ns PASS port_bench "$WORK/copies/gqr_reg_port_delayed.sv" +seed=1 -DCROSSING_NS=0 -DFIELD_NS=1.0 \
    +accesses=40000 +clk_ns=0.909
run port_0.48ns_fields1ns FAIL port_bench "$WORK/copies/gqr_reg_port_delayed.sv" +seed=1 -DCROSSING_NS=0 -DFIELD_NS=1.0 \
    +accesses=40000 +clk_ns=0.48

# planted faults of the flush
for fault in sync_reset_zero ack_only; do
    run "port_fault_$fault" FAIL port_bench "$WORK/copies/gqr_reg_port_$fault.sv" +seed=1 +accesses=40000 +clk_ns=0.909
done

# a core reset just after the core finished a register write, on the whole block
mapfile -t rtl < <(python3 scripts/design_files.py design.json files)
models=(rtl/macros/fakeram7_128x64.sv rtl/macros/fakeram7_64x28.sv rtl/macros/fakeram_256x128.sv rtl/macros/fakeram_32x46.sv
        rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeregfile_64x64.sv)
cells=("$KIT_CELLS"/asap7sc7p5t_*_RVT_*.v)
run reset_after_write_0.909ns PASS $SIMULATOR --top reset_access_tb "${cells[@]}" "${rtl[@]}" "${models[@]}" \
    tests/review/reset_access_tb.sv +clk_ns=0.909
run reset_after_write_1.0ns PASS $SIMULATOR --top reset_access_tb "${cells[@]}" "${rtl[@]}" "${models[@]}" \
    tests/review/reset_access_tb.sv +clk_ns=1.0
run reset_after_write_short_window FAIL $SIMULATOR --top reset_access_tb "${cells[@]}" "${rtl[@]}" "${models[@]}" \
    tests/review/reset_access_tb.sv +clk_ns=0.909 +window_cycles=10

# the testbench's log sweep beside strays at release 3.0's clocks; the other ratios are printed for the record
bench=(tb/gqr_tb_pkg.sv tb/gqr_tb_source.sv tb/gqr_tb_fill.sv tb/gqr_tb_axi.sv tb/gqr_tb_reg.sv tb/gqr_tb_board.sv tb/gqr_tb.sv)
run bench_errors_0.909ns PASS $SIMULATOR --top gqr_tb -Itb "${cells[@]}" "${rtl[@]}" "${models[@]}" "${bench[@]}" \
    +test=errors +stray +period_ns=0.909
for clocks in "1.0 5.0" "1.0 4.0" "1.0 6.0" "1.0 5.5"; do
    set -- $clocks
    log="$WORK/bench_errors_${1}ns_${2}ns.log"
    $SIMULATOR --top gqr_tb -Itb "${cells[@]}" "${rtl[@]}" "${models[@]}" "${bench[@]}" \
        +test=errors +stray +period_ns="$1" +reg_period_ns="$2" > "$log" 2>&1
    echo "review: the bench's errors run with clk $1 ns and reg_clk $2 ns: $(grep -E '^BENCH (PASS|FAIL)' "$log" || echo 'no verdict')"
done

# shift groups of the final netlist, and a copy with one lockup latch taken out of its chain
if [ -s "$NETLIST" ] && [ -s "$CHAINS" ]; then
    run chain_groups PASS python3 tests/review/chain_groups.py --netlist "$NETLIST" --chains "$CHAINS" \
        --show 'secure' 'spare_reg_core_SDFHx1_1$' 'spare_axi_writer_SDFHx1_1$'
    python3 - "$NETLIST" "$WORK/latch_taken_out.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
latch = re.search(r"scan_lockup_15_0 \(\.CLK\([^)]*\),\s*\.D\(([^)]*)\),\s*\.Q\(([^)]*)\)\);", text)
if not latch:
    sys.exit("no lockup latch scan_lockup_15_0")
data, out = latch.group(1), latch.group(2)
text, count = re.subn(r"\.SI\(" + re.escape(out) + r"\)", ".SI(" + data + ")", text)
if count != 1:
    sys.exit(f"the latch feeds {count} scan inputs")
open(sys.argv[2], "w").write(text)
EOF
    run chain_groups_latch_taken_out FAIL python3 tests/review/chain_groups.py --netlist "$WORK/latch_taken_out.v" \
        --chains "$CHAINS"
else
    failed=$((failed + 1))
    misses+=(chain_groups)
    echo "review: chain_groups cannot run, $NETLIST or $CHAINS is missing"
fi

[ ${#misses[@]} -gt 0 ] && echo "review: misses: ${misses[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
