#!/bin/bash
# Proofs that the surviving mutants change no output
set -uo pipefail
cd "$(dirname "$0")/../.."
rtl=${FORMAL_RTL:-build/src/rtl}
out=${FORMAL_OUT:-build/formal}
jobs=${FORMAL_JOBS:-4}
timeout=${FORMAL_TIMEOUT:-7200}

# Each proof is a harness and the change that its gate copy gets ("none" for the RTL as it is)
default_proofs="bridge:mutant_0_request_sync_unreset bridge:mutant_11_request_sync_output_unreset"
default_proofs="$default_proofs bridge:mutant_108_settled_stuck"
default_proofs="$default_proofs dispatch_idle:mutant_90_dispatch_idle_without_push bank_busy:none"
default_proofs="$default_proofs frame_control:mutant_93_flush_unreset region_flush:none bank_flush:none"
proofs=${FORMAL_PROOFS:-$default_proofs}

fail() {
    echo "formal: FAIL $*"
    exit 1
}

echo "formal: RTL from $rtl/"
ls "$rtl"/*.sv > /dev/null 2>&1 || fail "no RTL in $rtl/"
command -v sby > /dev/null || fail "sby is not installed"
command -v yosys-abc > /dev/null || fail "yosys-abc is not installed"
command -v z3 > /dev/null || fail "z3 is not installed"
mkdir -p "$out"

# Lay out the original RTL, the changed copy and the harness for each proof
for proof in $proofs; do
    harness=${proof%%:*}
    change=${proof##*:}
    dir=$out/$harness.$change
    [ -f "tests/formal/$harness.ys" ] || fail "no harness tests/formal/$harness.ys"
    rm -rf "$dir"
    mkdir -p "$dir/gold" "$dir/gate"
    cp "$rtl"/*.sv "$dir/gold/"
    cp "$rtl"/*.sv "$dir/gate/"
    if [ "$change" != none ]; then
        [ -f "tests/cases/$change.sed" ] || fail "no change tests/cases/$change.sed"
        changed=""
        for file in "$dir"/gate/*.sv; do
            sed -i -f "tests/cases/$change.sed" "$file" || fail "sed could not apply $change"
            cmp -s "$file" "$rtl/$(basename "$file")" || changed="$changed $(basename "$file")"
        done
        [ "$(echo $changed | wc -w)" -eq 1 ] || fail "$change must change exactly one RTL file, not:${changed:- none}"
        echo "formal: $change changes$changed"

        # Give a harness that holds both copies in one design the changed module under its own name
        module=$(basename $changed .sv)
        sed "s/^module $module\b/module ${module}_gate/" "$dir/gate/$module.sv" > "$dir/gate/${module}_gate.sv"
    fi

    # Harnesses with two clocks or a gated one run on the global clock. pdr finds the invariants
    # of the miters that hold two separately read designs, the others state their own and are
    # proved by induction. None of them holds a 64-bit sum.
    case $harness in
        bridge) options="mode prove
multiclock on"; engine="abc pdr" ;;
        frame_control) options="mode prove"; engine="abc pdr" ;;
        region_flush) options="mode prove
multiclock on
depth 3"; engine="smtbmc yices" ;;
        dispatch_idle) options="mode prove
multiclock on
depth 10"; engine="smtbmc yices" ;;
        *) options="mode prove
depth 3"; engine="smtbmc yices" ;;
    esac
    cp tests/formal/*.sv tests/scan/sg13g2_slgcp_1.sv "tests/formal/$harness.ys" "$dir/"
    cat > "$dir/proof.sby" <<SBY
[options]
$options
aigsmt z3
timeout $timeout

[engines]
$engine

[script]
script $harness.ys

[files]
$harness.ys
$(cd tests/formal && ls *.sv)
sg13g2_slgcp_1.sv
gold/
gate/
SBY
done

# Run the proofs, a few at a time
running=0
for proof in $proofs; do
    harness=${proof%%:*}
    change=${proof##*:}
    echo "formal: proving $harness with $change"
    (cd "$out/$harness.$change" && sby -f proof.sby > sby.log 2>&1) &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

# Read each verdict. Only a finished proof passes: a counterexample, a time-out or an error fails.
failed=0
for proof in $proofs; do
    harness=${proof%%:*}
    change=${proof##*:}
    dir=$out/$harness.$change
    status=$(awk '{print $1}' "$dir/proof/status" 2>/dev/null)
    seconds=$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' "$dir/sby.log" | tail -n 1)
    case "$status" in
        PASS)
            echo "formal: $harness with $change proved in ${seconds:-?} s"
            ;;
        FAIL)
            trace=$(ls "$dir"/proof/engine_0/trace.vcd "$dir"/proof/engine_0/*.vcd 2>/dev/null | head -n 1)
            echo "formal: $harness with $change FAILED, counterexample ${trace:-not written}"
            failed=$((failed + 1))
            ;;
        UNKNOWN)
            trace=$(ls "$dir"/proof/engine_0/trace_induct.vcd 2>/dev/null)
            echo "formal: $harness with $change FAILED in the induction step, no trace from reset within the depth," \
                "step counterexample ${trace:-not written}"
            failed=$((failed + 1))
            ;;
        *)
            echo "formal: $harness with $change ended ${status:-without a status} (see $dir/sby.log)"
            grep -E "ERROR|TIMEOUT" "$dir/sby.log" | head -n 3
            failed=$((failed + 1))
            ;;
    esac
done
total=$(echo $proofs | wc -w)
[ $failed -eq 0 ] || fail "$failed of $total proofs did not pass"
echo "formal: PASS, $total proofs"
