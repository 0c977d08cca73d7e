#!/bin/bash
# Four-state reset check of the RTL
set -uo pipefail
cd "$(dirname "$0")/../.."
rtl=${XCHECK_RTL:-build/src/rtl}
tb=${XCHECK_TB:-tests/xcheck}
out=${XCHECK_OUT:-build/scripts/xcheck}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "xcheck: FAIL $*"
    exit 1
}

echo "xcheck: RTL from $rtl/, testbench from $tb/"
ls "$rtl"/*.sv > /dev/null 2>&1 || fail "no RTL in $rtl/"
[ -f "$tb"/tsi_xcheck_tb.sv ] || fail "no testbench in $tb/"
mkdir -p "$out"

# Compile the RTL with the kit's cell and SRAM models. The SRAM models start
# with every word unknown, as the tables do at power-up.
echo "xcheck: compiling with Icarus"
iverilog -g2012 -DFUNCTIONAL -s tsi_xcheck_tb -o "$out/xcheck.vvp" "$tb"/tsi_xcheck_tb.sv "$rtl"/*.sv \
    $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v \
    $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    > "$out/compile.log" 2>&1 || fail "Icarus could not compile the RTL (see $out/compile.log)"

# Every output port counts as a control output: the egress strobes, the
# egress octet (which must read 8'hFF whenever egr_valid is low), the ring
# marker and byte that the next node parses, and scan_out. The bench checks
# each of them for X or Z in every cycle of its clock, while both resets are
# held and for 4,000 core cycles after them.
echo "xcheck: running"
timeout 600 vvp -n "$out/xcheck.vvp" 2>&1 | tee "$out/run.log"
status=$?
[ $status -eq 0 ] || fail "the simulation stopped with status $status"
grep -q "^XCHECK PASS" "$out/run.log" || fail "an output is unknown after reset"
echo "xcheck: PASS"
