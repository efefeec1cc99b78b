#!/usr/bin/env bash
# =============================================================================
# bist_status_race.sh    BIST_STATUS captured beside the flag load
# =============================================================================

set -euo pipefail

if [ $# -ne 2 ] || { [ "$1" != check ] && [ "$1" != planted ]; } || [ -z "${SIMULATE:-}" ]; then
    echo "usage: SIMULATE=command [DESIGN='design.json design_6lane.json'] scripts/bist_status_race.sh check|planted OUT_DIR" >&2
    exit 2
fi
mode=$1
out=$2
mkdir -p "$out"

read -r -a designs <<< "${DESIGN:-design.json design_6lane.json}"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
race_line='^BENCH FAIL BIST_STATUS [01]+ reads done 1 without the planted fault'
failed=0

# -----------------------------------------------------------------------------
# Planted TAP
# -----------------------------------------------------------------------------
# The TAP of this commit gives done = 1 on the very edge that loads the fail
# flags, so a capture on that edge reads the flags of the earlier BIST.
planted_commit=5f107d0
if [ "$mode" = planted ]; then
    git show "$planted_commit:rtl/tre_tap.sv" > "$out/tre_tap.sv"
fi

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# One run of the race test for each design description, at its first clock's
# period. A present run passes on exit 0 with BENCH PASS as its last line. A
# planted run passes on exit 0 with BENCH FAIL as its last line and every
# failure before it on the race line.
description() {
    python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(eval(sys.argv[2]))' \
        "$design_file" "$1" | sed '/^$/d'
}

for design_file in "${designs[@]}"; do
    mapfile -t rtl     < <(description '"\n".join(design["files"])')
    mapfile -t bench   < <(description '"\n".join(design["bench"]["files"])')
    mapfile -t defines < <(description '"\n".join(f"+define+{name}={value}" for name, value in (design["bench"].get("defines") or {}).items())')
    period=$(description 'design["clocks"][0]["period_ns"]')
    limit=$(description 'design["bench"]["seconds"]')
    timescale=$(description 'design["bench"].get("timescale") or "1ns/1ps"')
    name=$(basename "$design_file" .json)
    log=$out/$name.log

    # The cell models set a timescale of their own, so the bench's follows them.
    printf '`timescale %s\n' "$timescale" > "$out/timescale.sv"

    if [ "$mode" = planted ]; then
        replaced=0
        for i in "${!rtl[@]}"; do
            if [ "${rtl[$i]}" = rtl/tre_tap.sv ]; then
                rtl[$i]=$out/tre_tap.sv
                replaced=1
            fi
        done
        if [ $replaced -eq 0 ]; then
            echo "FAIL $name: $design_file lists no rtl/tre_tap.sv to replace"
            failed=1
            continue
        fi
    fi

    sources=("${models[@]}" "$out/timescale.sv" "${rtl[@]}" tb/listowel_tre_sram_models.sv
             "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "${bench[@]}")
    status=0
    # shellcheck disable=SC2086
    timeout "$limit" $SIMULATE "${defines[@]}" "${sources[@]}" +test=bist_status_race +period_ns=$period \
        > "$log" 2>&1 || status=$?

    last=$(tail -n 1 "$log")
    failures=$(grep -c '^BENCH FAIL' "$log" || true)
    races=$(grep -cE "$race_line" "$log" || true)
    reason=""
    if [ $status -eq 124 ]; then
        reason="time-out after $limit s"
    elif [ $status -ne 0 ]; then
        reason="simulator exit $status"
    elif ! grep -q '^bist_status_race: captures on every tck edge' "$log"; then
        reason="the sweep did not end"
    elif [ "$mode" = check ] && [ "$last" != "BENCH PASS" ]; then
        reason="last line is not BENCH PASS"
    elif [ "$mode" = planted ] && ! [[ $last =~ ^BENCH\ FAIL\ [0-9]+\ errors$ ]]; then
        reason="last line is not BENCH FAIL"
    elif [ "$mode" = planted ] && { [ "$races" -eq 0 ] || [ "$races" -ne $((failures - 1)) ]; }; then
        reason="$races race lines among $((failures - 1)) failures"
    fi
    grep -E "$race_line|^bist_status_race: captures on every" "$log" | head -n 3 || true
    if [ -z "$reason" ]; then
        echo "PASS $name at $period ns ($log)"
    else
        echo "FAIL $name at $period ns: $reason ($log)"
        failed=1
    fi
done

if [ $failed -eq 0 ]; then
    echo "BIST STATUS RACE PASS $mode, ${#designs[@]} runs"
else
    echo "BIST STATUS RACE FAIL $mode"
fi
exit $failed
