#!/usr/bin/env bash
# =============================================================================
# four_state.sh    Control outputs known after reset, RTL and netlist
# =============================================================================

set -euo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ] || [ -z "${SIMULATE:-}" ]; then
    echo "usage: SIMULATE=command scripts/four_state.sh OUT_DIR [NETLIST]" >&2
    exit 2
fi
out=$1
mkdir -p "$out"

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in 512x32 256x32 64x64; do
    models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${macro}_c2_bm_bist.v")
done

# -----------------------------------------------------------------------------
# Designs
# -----------------------------------------------------------------------------
# The RTL in the design description's order (DESIGN, by default
# design.json), and the netlist if one is named
design_file=${DESIGN:-design.json}
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_file")
designs=(rtl)
if [ $# -eq 2 ]; then
    if [ ! -s "$2" ]; then
        echo "FOUR STATE FAIL netlist $2 is missing or empty"
        exit 1
    fi
    designs+=(netlist)
fi

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
limit=600
failed=0
for design in "${designs[@]}"; do
    if [ "$design" = rtl ]; then
        sources=("${rtl[@]}")
    else
        sources=("$2")
    fi

    log=$out/$design.log
    status=0
    timeout $limit $SIMULATE "${models[@]}" "${sources[@]}" tb/four_state_tb.sv > "$log" 2>&1 || status=$?
    grep -E '^FOUR STATE FAIL .* unknown at' "$log" || true

    verdict=$(grep -E '^FOUR STATE (PASS|FAIL)' "$log" | tail -n 1 || true)
    if [ $status -eq 124 ]; then
        verdict="FOUR STATE FAIL time-out after $limit s"
    elif [ $status -ne 0 ] && [[ "$verdict" == "FOUR STATE PASS"* ]]; then
        verdict="FOUR STATE FAIL simulator exit $status after the verdict"
    elif grep -q 'FOUR STATE FAIL' "$log"; then
        verdict=$(grep 'FOUR STATE FAIL' "$log" | tail -n 1)
    fi
    echo "$design: ${verdict:-FOUR STATE FAIL no verdict, simulator exit $status} ($log)"
    if [[ "$verdict" != "FOUR STATE PASS"* ]] || [ $status -ne 0 ]; then
        failed=1
    fi
done
exit $failed
