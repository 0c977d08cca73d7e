#!/bin/bash
# Scan shift simulation of the netlist
set -uo pipefail
cd "$(dirname "$0")/../.."
netlist=${SCAN_NETLIST:-build/flow/6_final.v}
chains=${SCAN_CHAINS:-build/flow/reports/scan_chains.txt}
out=${SCAN_OUT:-build/scripts/scan}
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "scan: FAIL $*"
    exit 1
}

echo "scan: netlist $netlist, chains from $chains"
for file in "$netlist" "$chains"; do
    [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$out"

# Build cell models from Liberty. It gives the clock gate no function, so
# that one comes from tests/scan.
echo "scan: cell models from $(basename "$liberty")"
yosys -q -p "read_liberty -ignore_miss_func $liberty; delete sg13g2_slgcp_1; write_verilog -noattr $out/cells.v" \
    > "$out/cells.log" 2>&1 || fail "yosys could not read $liberty (see $out/cells.log)"

# Count each chain's flops. The report also lists the lockup latches, which
# add no cycle, so every member is looked up in the netlist. Its comment
# lines list the hops between clock regions.
awk '
    FNR == NR {
        if ($1 ~ /^sg13g2_/ && $3 ~ /^\(/) {
            name = $2
            sub(/^\\/, "", name)
            cell[name] = $1
        }
        next
    }
    /^#/ {
        next
    }
    {
        name = $2
        gsub(/\\/, "", name)
        if (NF != 2 || !(name in cell)) {
            print "scan: FAIL chain member " name " is not in the netlist" > "/dev/stderr"
            bad = 1
            exit 1
        }
        if (cell[name] ~ /^sg13g2_sdf/) {
            length_of[$1]++
        } else if (cell[name] !~ /^sg13g2_dll/) {
            print "scan: FAIL chain member " name " is a " cell[name] > "/dev/stderr"
            bad = 1
            exit 1
        }
    }
    END {
        if (bad) {
            exit 1
        }
        for (chain = 0; chain < 8; chain++) {
            if (length_of[chain] == 0) {
                print "scan: FAIL the report gives chain " chain " no flop" > "/dev/stderr"
                exit 1
            }
            printf "+length%d=%d\n", chain, length_of[chain]
        }
    }
' "$netlist" "$chains" > "$out/lengths.txt" || fail "could not count the chains of $chains"
echo "scan: chain lengths $(sed 's/+length[0-9]=//' "$out/lengths.txt" | tr '\n' ' ')"

# Build the bench with the netlist and the kit's SRAM models
echo "scan: building the bench"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module tsi_scan_tb --Mdir "$out/obj" -o bench \
    tests/scan/tsi_scan_tb.sv tests/scan/sg13g2_slgcp_1.sv "$out/cells.v" "$netlist" \
    $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    > "$out/build.log" 2>&1 || fail "Verilator could not build the bench (see $out/build.log)"

# Shift and compare
echo "scan: running"
timeout 600 "$out/obj/bench" $(cat "$out/lengths.txt") 2>&1 | tee "$out/run.log"
status=$?
[ $status -eq 0 ] || fail "the bench stopped with status $status"
[ "$(grep -v '^- ' "$out/run.log" | tail -n 1)" = "SCAN PASS" ] || fail "a chain does not shift its pattern"
echo "scan: PASS"
