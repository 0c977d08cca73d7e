#!/bin/bash
# Testbench runs with the gate monitor bound
set -uo pipefail
cd "$(dirname "$0")/../.."
rtl=${GATING_RTL:-build/src/rtl}
tb=${GATING_TB:-build/src/tb}
out=${GATING_OUT:-build/scripts/gating}
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
default_runs="+test=workload +seed=1;+test=worst_map +seed=2;+test=core_reset +seed=5;+test=both_resets +seed=7;+test=frame_errors +seed=11;+test=table_access +seed=13"
runs=${GATING_RUNS:-$default_runs}
assertions=${GATING_ASSERTIONS:-on}

fail() {
    echo "gating: FAIL $*"
    exit 1
}

echo "gating: RTL from $rtl/, testbench from $tb/, runs: $runs"
ls "$rtl"/*.sv > /dev/null 2>&1 || fail "no RTL in $rtl/"
ls "$tb"/tsi_tb.sv "$tb"/tsi_gate_monitor.sv "$tb"/tsi_table_monitor.sv > /dev/null 2>&1 || fail "no testbench in $tb/"
mkdir -p "$out"

# Take the root clock mux from Liberty. The clock gate's model comes from
# tests/scan, because Liberty gives that cell no function.
echo "gating: clock mux model from $(basename "$liberty")"
yosys -q -p "read_liberty -ignore_miss_func $liberty; hierarchy -top sg13g2_mux2_2; write_verilog -noattr $out/cells.v" \
    > "$out/cells.log" 2>&1 || fail "yosys could not read $liberty (see $out/cells.log)"

# Build the bench in design.json's file order, with the monitors and the kit's SRAM models. Leave
# the RTL's assertions out to see what a bad input does at the ports alone, as the mutant runs do.
assert_option=""
if [ "$assertions" = off ]; then
    assert_option="--no-assert"
    echo "gating: the RTL's assertions are left out"
fi
# design.json names the files under build/src, so take only their names from it
sources=$(python3 -c "import json, os; print(' '.join(os.path.basename(name) for name in json.load(open('design.json'))['files']))")
[ -n "$sources" ] || fail "design.json lists no RTL"
sources=$(for name in $sources; do echo "$rtl/$name"; done)
for file in $sources; do
    [ -f "$file" ] || fail "$file is missing"
done
echo "gating: building the bench"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $assert_option \
    --x-initial unique --x-assign unique --top-module tsi_tb --Mdir "$out/obj" -o bench \
    tests/scan/sg13g2_slgcp_1.sv "$out/cells.v" \
    $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $sources "$tb"/tsi_tb.sv "$tb"/tsi_gate_monitor.sv "$tb"/tsi_table_monitor.sv \
    > "$out/build.log" 2>&1 || fail "Verilator could not build the bench (see $out/build.log)"

# Run each, and read its verdict and the monitor's count. The error limit lets a run go on after
# a gate violation, so that the monitor counts every edge outside the rules.
failed=0
logs=()
IFS=';' read -ra run_list <<< "$runs"
for plusargs in "${run_list[@]}"; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',=')
    echo "gating: running $name"
    timeout 300 "$out/obj/bench" +verilator+seed+1 +verilator+error+limit+1000 $plusargs +period_ns=8.6956 \
        > "$out/$name.log" 2>&1
    status=$?
    logs+=("$out/$name.log")
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$out/$name.log" | tail -n 1)
    summary=$(grep "^gate monitor: run of" "$out/$name.log" | sed 's/^gate monitor: //')
    if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q "%Error" "$out/$name.log" \
            || ! grep -q "^gate monitor: bound in tsi_tb.dut" "$out/$name.log" || [ -z "$summary" ]; then
        echo "gating: $name FAILED (exit $status, ${verdict:-no verdict})"
        grep -E "%Error|^ERROR" "$out/$name.log" | head -n 5
        echo "gating: ${summary:-no monitor summary}"
        failed=$((failed + 1))
    else
        echo "gating: $name passed with no gate violation, $summary"
    fi
    grep "^table monitor: [act0-9]" "$out/$name.log" | sed 's/^table monitor: /gating: table port, /'
done
[ $failed -eq 0 ] || fail "$failed runs failed"

# Collect the closed share of each gate over the workload window
workload="$out/test=workload,seed=1.log"
[ -f "$workload" ] || { echo "gating: PASS (no workload run, so no figures)"; exit 0; }
grep "^GATE " "$workload" > "$out/shares.txt"
grep -q "^gate monitor: .* 0 violations" "$workload" || fail "the workload run gave no monitor summary"
[ "$(wc -l < "$out/shares.txt")" -eq 6 ] || fail "the workload run printed $(wc -l < "$out/shares.txt") gate lines, not 6"
awk '{ printf "gating: %-15s closed %5.1f%% of %d core cycles\n", $2, 100 * $8, $6 }' "$out/shares.txt"

# Write the figures as a document for doc/
commit=$(git rev-parse --short HEAD)
git diff --quiet HEAD -- rtl tb eco flow/source.mk tests/gating design.json || commit="$commit with local changes"
python3 tests/gating/write_doc.py --source "${GATING_DOC_SOURCE:-at commit $commit}" --target "${GATING_DOC_TARGET:-gating}" \
    --title "${GATING_DOC_TITLE:-Lebrija-TSI clock gating}" "$out/shares.txt" "$workload" "${logs[@]}" > "$out/gating.rst" \
    || fail "could not write $out/gating.rst"
echo "gating: PASS, figures in $out/gating.rst"
