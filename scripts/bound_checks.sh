#!/usr/bin/env bash
# =============================================================================
# bound_checks.sh    Bench runs with the index range checks bound
# =============================================================================

set -euo pipefail

if [ $# -ne 2 ] || { [ "$1" != bench ] && [ "$1" != fault ]; } || [ -z "${SIMULATE:-}" ]; then
    echo "usage: SIMULATE=command scripts/bound_checks.sh bench|fault OUT_DIR" >&2
    exit 2
fi
mode=$1
out=$2
mkdir -p "$out"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
limit=300
failed=0

# -----------------------------------------------------------------------------
# Bench runs
# -----------------------------------------------------------------------------
# Every run of the design description's bench, as the sign-off gives it,
# with the checks bound. A run passes on exit 0 with BENCH PASS as its last
# line, and only if both checks were bound.
if [ "$mode" = bench ]; then
    design_file=${DESIGN:-design.json}
    description() {
        python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(eval(sys.argv[2]))' \
            "$design_file" "$1" | sed '/^$/d'
    }
    mapfile -t rtl        < <(description '"\n".join(design["files"])')
    mapfile -t bench      < <(description '"\n".join(design["bench"]["files"])')
    mapfile -t defines    < <(description '"\n".join(f"+define+{name}={value}" for name, value in (design["bench"].get("defines") or {}).items())')
    mapfile -t runs       < <(description '"\n".join(design["bench"]["plusargs"])')
    period=$(description 'design["clocks"][0]["period_ns"]')
    timescale=$(description 'design["bench"].get("timescale") or "1ns/1ps"')

    # The bench sets no timescale, so a file of that one line is read first.
    printf '`timescale %s\n' "$timescale" > "$out/timescale.sv"

    sources=("$out/timescale.sv" "${rtl[@]}" "${models[@]}" tb/listowel_tre_sram_models.sv
             "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
             "${bench[@]}" tb/listowel_tre_bounds.sv)

    for run in "${runs[@]}"; do
        name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
        log=$out/$name.log
        status=0
        # shellcheck disable=SC2086
        timeout $limit $SIMULATE "${defines[@]}" "${sources[@]}" $run +period_ns=$period > "$log" 2>&1 || status=$?

        reason=""
        if [ $status -eq 124 ]; then
            reason="time-out after $limit s"
        elif [ $status -ne 0 ]; then
            reason="simulator exit $status"
        elif ! grep -q '^BOUNDS egress' "$log" || ! grep -q '^BOUNDS lane' "$log"; then
            reason="a check was not bound"
        elif [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
            reason="last line is not BENCH PASS"
        fi
        grep -E 'is past the last' "$log" | head -n 3 || true
        if [ -z "$reason" ]; then
            echo "PASS $name ($log)"
        else
            echo "FAIL $name: $reason ($log)"
            failed=1
        fi
    done

    if [ $failed -eq 0 ]; then
        echo "BOUND CHECKS PASS ${#runs[@]} runs of $design_file"
    else
        echo "BOUND CHECKS FAIL bench runs of $design_file"
    fi
    exit $failed
fi

# -----------------------------------------------------------------------------
# Bad indexes
# -----------------------------------------------------------------------------
# Each fault run must end on its own check's message and a failing exit, and
# the run without a fault must pass beside them.
sources=("${models[@]}" rtl/tre_pkg.sv rtl/tre_clock_gate.sv rtl/tre_update.sv rtl/tre_egress.sv
         tb/listowel_tre_bounds.sv tb/listowel_tre_bounds_fault_tb.sv)
declare -A expected=(
    [none]=""
    [pointer]="FIFO read pointer 5 is past the last entry 4"
    [lane]="lane index 6 is past the last lane 5"
)

for fault in none pointer lane; do
    log=$out/$fault.log
    status=0
    timeout $limit $SIMULATE "${sources[@]}" +fault=$fault > "$log" 2>&1 || status=$?
    message=${expected[$fault]}

    reason=""
    if [ $status -eq 124 ]; then
        reason="time-out after $limit s"
    elif ! grep -q '^BOUNDS end of run' "$log"; then
        reason="the run did not reach its end"
    elif [ -z "$message" ]; then
        if [ $status -ne 0 ] || grep -q 'is past the last' "$log"; then
            reason="a check failed without a fault (exit $status)"
        fi
    elif [ $status -eq 0 ]; then
        reason="exit 0 on a bad index"
    elif ! grep -q "$message" "$log"; then
        reason="no line '$message'"
    fi
    grep -E 'is past the last' "$log" | head -n 1 || true
    if [ -z "$reason" ]; then
        echo "PASS fault $fault${message:+ fails as expected} ($log)"
    else
        echo "FAIL fault $fault: $reason ($log)"
        failed=1
    fi
done

if [ $failed -eq 0 ]; then
    echo "BOUND CHECKS PASS both checks fail on a bad index and pass without one"
else
    echo "BOUND CHECKS FAIL fault runs"
fi
exit $failed
