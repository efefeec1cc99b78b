#!/usr/bin/env bash
# =============================================================================
# scan_shift.sh    Scan shift through every chain of the netlist
# =============================================================================

set -euo pipefail

if [ $# -ne 3 ] || [ -z "${SIMULATE:-}" ]; then
    echo "usage: SIMULATE=command scripts/scan_shift.sh NETLIST CHAIN_FILE OUT_DIR" >&2
    exit 2
fi
netlist=$1
chain_file=$2
out=$3

for file in "$netlist" "$chain_file"; do
    if [ ! -s "$file" ]; then
        echo "SCAN SHIFT FAIL $file is missing or empty"
        exit 1
    fi
done
mkdir -p "$out"

# -----------------------------------------------------------------------------
# Chain lengths
# -----------------------------------------------------------------------------
# Falling-edge flops may lead a chain, and its last flop may take the
# falling edge. Any other falling-edge flop would follow a rising-edge one
# and take its bit in the same cycle.
awk '
    NR == 1 { next }
    NF != 4 || $1 !~ /^[0-7]$/ || $2 !~ /^[0-9]+$/ || $3 !~ /^(rise|fall)$/ {
        printf "SCAN SHIFT FAIL unparsed line %d: %s\n", NR, $0; bad = 1; exit 1
    }
    $2 != count[$1] {
        printf "SCAN SHIFT FAIL chain %s: position %s out of order\n", $1, $2; bad = 1; exit 1
    }
    {
        if (last[$1] == "fall" && rising[$1]) {
            printf "SCAN SHIFT FAIL chain %s: falling-edge flop inside the chain\n", $1; bad = 1; exit 1
        }
        if ($3 == "rise")
            rising[$1] = 1
        count[$1]++
        last[$1] = $3
    }
    END {
        if (bad) exit 1
        for (chain = 0; chain < 8; chain++) {
            if (!count[chain]) { printf "SCAN SHIFT FAIL chain %d is empty\n", chain; exit 1 }
            printf "+flops%d=%d +falling%d=%d\n", chain, count[chain], chain, last[chain] == "fall"
        }
    }
' "$chain_file" > "$out/lengths.txt" || { cat "$out/lengths.txt"; exit 1; }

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
# Simulation
# -----------------------------------------------------------------------------
limit=600
log=$out/scan_shift.log
status=0
timeout $limit $SIMULATE "${models[@]}" "$netlist" tb/scan_shift_tb.sv $(cat "$out/lengths.txt") \
    > "$log" 2>&1 || status=$?
grep -E '^chain |SCAN SHIFT' "$log" || true

if [ $status -eq 124 ]; then
    echo "SCAN SHIFT FAIL time-out after $limit s; see $log"
    exit 1
fi
if [ $status -ne 0 ] || grep -q 'SCAN SHIFT FAIL' "$log" || ! grep -q '^SCAN SHIFT PASS' "$log"; then
    echo "scan_shift.sh: failed, simulator exit $status; see $log"
    exit 1
fi
