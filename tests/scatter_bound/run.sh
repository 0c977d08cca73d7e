#!/bin/bash
# Scatter time bound on the patched RTL
set -u
cd "$(dirname "$0")/../.."
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl=${BOUND_RTL:-build/src/rtl}
out=${BOUND_OUT:-build/scatter_bound}
seeds=${BOUND_SEEDS:-1 2 3}
mkdir -p $out

# Build the bench
echo "scatter-bound: building the bench on $rtl/"
ls "$rtl"/*.sv > /dev/null 2>&1 || { echo "scatter-bound: FAIL no RTL in $rtl/"; exit 1; }
rm -f $out/obj/bench
if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
        --top-module tsi_scatter_bound_tb --Mdir $out/obj -o bench tests/scatter_bound/tsi_scatter_bound_tb.sv \
        "$rtl"/*.sv $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
        $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v > $out/build.log 2>&1; then
    echo "scatter-bound: FAIL the bench did not build (see $out/build.log): $(grep -m 1 "^%Error" $out/build.log)"
    exit 1
fi

# Run each seed and read its verdict
failed=0
for seed in $seeds; do
    echo "scatter-bound: running seed $seed $*"
    timeout 300 $out/obj/bench +seed=$seed "$@" > $out/seed_$seed.log 2>&1
    status=$?
    grep "^FAIL" $out/seed_$seed.log | head -n 5
    cases=$(grep -c "^map " $out/seed_$seed.log)
    last=$(grep -v "^- " $out/seed_$seed.log | tail -n 1)
    grep "^most cycles" $out/seed_$seed.log
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$cases" -eq 91 ] && ! grep -q "FAIL" $out/seed_$seed.log; then
        echo "scatter-bound: seed $seed passed, $cases cases"
    else
        echo "scatter-bound: seed $seed FAILED (exit $status, $cases cases): $last"
        failed=$((failed + 1))
    fi
done
if [ $failed -ne 0 ]; then
    echo "scatter-bound: FAIL $failed seeds"
    exit 1
fi
echo "scatter-bound: every case within the bound"
