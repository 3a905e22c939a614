#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# sim_reset.sh  Four-state reset simulation of the RTL or a netlist in poppy
# ----------------------------------------------------------------------------

# Usage: sim_reset.sh rtl WORK_DIR
#        sim_reset.sh netlist WORK_DIR NETLIST...

set -euo pipefail

kind=$1
work=$(realpath -m "$2")
shift 2
here=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"

# ============================================================================
# Sources
# ============================================================================

# The RTL instantiates the kit's clock gate, so it takes the cell models too.
"$here/tools/sim_cells.sh" "$work/cells"

options=()
{
    cat "$work/cells/cells.f"
    ls "$here"/sim/fakeram*.sv
    if [[ $kind == rtl ]]; then
        ls "$here"/rtl/*.sv
    else
        [[ $# -gt 0 ]] || { echo "FAIL reset          no netlist given"; exit 1; }
        printf '%s\n' "$@" | xargs realpath
    fi
    echo "$here/tests/sim/reset_tb.sv"
} > "$work/reset.f"
if [[ $kind != rtl ]]; then
    options=(-nospecify)
fi

# ============================================================================
# Run
# ============================================================================

status=0
poppy sim -f "$work/reset.f" --top reset_tb "${options[@]}" > "$work/reset.log" 2>&1 || status=$?

grep -E '^(PASS|FAIL|[0-9]+ passed)' "$work/reset.log" || true
if [[ $status -ne 0 ]] || ! grep -qE '^[0-9]+ passed, 0 failed' "$work/reset.log"; then
    echo "FAIL reset          simulator exit $status, log $work/reset.log"
    exit 1
fi
