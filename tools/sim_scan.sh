#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# sim_scan.sh  Scan shift simulation of a netlist in poppy
# ----------------------------------------------------------------------------

# Usage: sim_scan.sh LEVEL WORK_DIR NETLIST...
# Environment: SCAN_CHAINS (the level's chain report), for the top also
# SCAN_LOCKUPS, SCAN_PART_CHAINS and SCAN_PART_MAP; PYTHON.

set -euo pipefail

level=$1
work=$(realpath -m "$2")
shift 2
netlists=("$@")
here=$(cd "$(dirname "$0")/.." && pwd)
python=${PYTHON:-python3}
mkdir -p "$work"

# ============================================================================
# Plan and sources
# ============================================================================

"$here/tools/sim_cells.sh" "$work/cells"

plan_args=(--chains "$SCAN_CHAINS" --netlist "${netlists[@]}" --output "$work/scan_plan.txt")
defines=()
if [[ $level == seaway ]]; then
    plan_args+=(--lockups "$SCAN_LOCKUPS" --partition-chains "$SCAN_PART_CHAINS" --partition-map "$SCAN_PART_MAP")
else
    defines=(-D PARTITION)
fi
"$python" "$here/scripts/scan_plan.py" "${plan_args[@]}"

{
    cat "$work/cells/cells.f"
    ls "$here"/sim/fakeram*.sv
    printf '%s\n' "${netlists[@]}" | xargs realpath
    echo "$here/tests/sim/scan_shift_tb.sv"
} > "$work/scan.f"

# ============================================================================
# Run
# ============================================================================

status=0
poppy sim -f "$work/scan.f" --top scan_shift_tb -nospecify "${defines[@]}" \
    +plan="$work/scan_plan.txt" > "$work/scan.log" 2>&1 || status=$?

grep -E '^(PASS|FAIL|[0-9]+ passed)' "$work/scan.log" || true
if [[ $status -ne 0 ]] || ! grep -qE '^[0-9]+ passed, 0 failed' "$work/scan.log"; then
    echo "FAIL scan shift     simulator exit $status, log $work/scan.log"
    exit 1
fi
