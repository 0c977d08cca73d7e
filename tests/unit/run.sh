#!/bin/bash
# Unit benches of the bank, the egress and the control path
set -u
cd "$(dirname "$0")/../.."
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=${UNIT_RTL:-build/src/rtl}
out=${UNIT_OUT:-build/unit}
mkdir -p $out
passed=0
failed=0

echo "unit: RTL from $rtl/"
ls "$rtl"/*.sv > /dev/null 2>&1 || { echo "unit: FAIL no RTL in $rtl/"; exit 1; }

# An unconnected unit input is an error, since lint warnings are otherwise off
warnings="-Wno-fatal -Wno-lint -Wno-style -Wwarn-PINMISSING -Werror-PINMISSING"

# Build one bench, run it, and read its last line
run_bench() {
    local name=$1
    local top=$2
    shift 2
    echo "unit: building $name"
    rm -f $out/$name/bench
    if ! verilator --binary --timing --assert -j 4 $warnings -DFUNCTIONAL \
            --top-module "$top" --Mdir $out/$name -o bench "$@" > $out/$name.build.log 2>&1; then
        echo "unit: $name FAILED to build (see $out/$name.build.log): $(grep -m 1 "^%Error" $out/$name.build.log)"
        failed=$((failed + 1))
        return
    fi
    echo "unit: running $name"
    timeout 120 $out/$name/bench > $out/$name.log 2>&1
    local status=$?
    local last
    last=$(grep -v "^- " $out/$name.log | tail -n 1)
    if [ $status -eq 0 ] && [[ "$last" =~ (BENCH|UNIT)\ PASS ]] && ! grep -q "FAIL" $out/$name.log; then
        echo "unit: $name passed"
        passed=$((passed + 1))
    else
        echo "unit: $name FAILED (exit $status): $last"
        failed=$((failed + 1))
    fi
}

# Run a built bench on a bad input, which must end in the given error
run_rejected() {
    local name=$1
    local option=$2
    local pattern=$3
    echo "unit: running $name with $option, which must fail"
    if [ ! -x $out/$name/bench ]; then
        echo "unit: $name with $option FAILED, no bench was built"
        failed=$((failed + 1))
        return
    fi
    timeout 120 $out/$name/bench $option > $out/$name.rejected.log 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q "$pattern" $out/$name.rejected.log; then
        echo "unit: $name with $option failed as it must: $(grep -m 1 "$pattern" $out/$name.rejected.log | sed 's/^ *//')"
        passed=$((passed + 1))
    else
        echo "unit: $name with $option FAILED to report \"$pattern\" (exit $status)"
        failed=$((failed + 1))
    fi
}

# Run a bench on a unit changed by a case in tests/cases, which must fail with the given error
reject_rtl() {
    local name=$1
    local change=$2
    local unit=$3
    local pattern=$4
    local top=$5
    shift 5
    local case_out=$out/${name}_$change
    local changed=$case_out/$unit.sv
    local sources=()
    echo "unit: running $name on $unit with $change, which must fail"
    mkdir -p $case_out
    if ! sed -f tests/cases/$change.sed $rtl/$unit.sv > $changed || cmp -s $rtl/$unit.sv $changed; then
        echo "unit: $name with $change FAILED, the case changes nothing"
        failed=$((failed + 1))
        return
    fi
    for file in "$@"; do
        [ "$file" = "$rtl/$unit.sv" ] && file=$changed
        sources+=("$file")
    done
    rm -f $case_out/bench
    if ! verilator --binary --timing --assert -j 4 $warnings -DFUNCTIONAL \
            --top-module "$top" --Mdir $case_out -o bench "${sources[@]}" > $case_out.build.log 2>&1; then
        echo "unit: $name with $change FAILED to build (see $case_out.build.log)"
        failed=$((failed + 1))
        return
    fi
    timeout 120 $case_out/bench > $case_out.log 2>&1
    local status=$?
    local last
    last=$(grep -v "^- " $case_out.log | tail -n 1)
    if [ $status -eq 0 ] && [[ "$last" =~ (BENCH|UNIT)\ PASS ]] && ! grep -q "FAIL" $case_out.log; then
        echo "unit: $name with $change FAILED, the bench passed"
        failed=$((failed + 1))
    elif grep -q "$pattern" $case_out.log; then
        echo "unit: $name with $change failed as it must: $(grep -m 1 "$pattern" $case_out.log | sed 's/^ *//')"
        passed=$((passed + 1))
    else
        echo "unit: $name with $change FAILED to report \"$pattern\" (exit $status): $last"
        failed=$((failed + 1))
    fi
}

# Build a bench changed by a case in tests/cases, which must fail with the given error
reject_build() {
    local name=$1
    local change=$2
    local pattern=$3
    local top=$4
    local bench=$5
    shift 5
    local changed=$out/${name}_$change.sv
    echo "unit: building $name with $change, which must fail"
    if ! sed -f tests/cases/$change.sed $bench > $changed || cmp -s $bench $changed; then
        echo "unit: $name with $change FAILED, the case changes nothing"
        failed=$((failed + 1))
        return
    fi
    verilator --lint-only --timing --assert $warnings -DFUNCTIONAL --top-module "$top" $changed "$@" \
        > $out/${name}_$change.build.log 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q "$pattern" $out/${name}_$change.build.log; then
        echo "unit: $name with $change failed as it must: $(grep -m 1 "$pattern" $out/${name}_$change.build.log)"
        passed=$((passed + 1))
    else
        echo "unit: $name with $change FAILED to report \"$pattern\" (exit $status)"
        failed=$((failed + 1))
    fi
}

run_bench bank tsi_bank_tb tests/unit/tsi_bank_tb.sv $rtl/tsi_bank.sv $rtl/tsi_sram_2p.sv \
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
run_bench egress tsi_egress_tb tests/unit/tsi_egress_tb.sv $rtl/tsi_egress.sv
run_bench control tsi_control_tb tests/unit/tsi_control_tb.sv tests/unit/tsi_table_owner.sv \
    $rtl/tsi_ring.sv $rtl/tsi_table_port.sv $rtl/tsi_sync_bit.sv $rtl/tsi_reset_sync.sv

# A bench that leaves a unit input unconnected does not build
reject_build bank unit_clear_data_unconnected "missing pin: 'egress_clear_data'" tsi_bank_tb tests/unit/tsi_bank_tb.sv \
    $rtl/tsi_bank.sv $rtl/tsi_sram_2p.sv $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The egress with its strobe stages unreset, and with gap_fill ignored
reject_rtl egress unit_egress_strobes_unreset tsi_egress "strobes 10, expected 00" tsi_egress_tb \
    tests/unit/tsi_egress_tb.sv $rtl/tsi_egress.sv
reject_rtl egress unit_gap_fill_ignored tsi_egress "in a gap with gap_fill set" tsi_egress_tb \
    tests/unit/tsi_egress_tb.sv $rtl/tsi_egress.sv

# The ring node reading the core reset synchronizer's output as its ready flag
reject_rtl control unit_core_ready_unsynchronized tsi_ring "answered 03, expected done" tsi_control_tb \
    tests/unit/tsi_control_tb.sv tests/unit/tsi_table_owner.sv $rtl/tsi_ring.sv $rtl/tsi_table_port.sv \
    $rtl/tsi_sync_bit.sv $rtl/tsi_reset_sync.sv

# An owner that reads through its stall holds the table port off past the access bound
run_rejected control +owner_ignores_stall "owner: no access within 10 cycles"

echo "unit: $passed passed, $failed failed"
[ $failed -eq 0 ]
