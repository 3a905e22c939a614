#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# sim_handoff.sh  BIST and TAP runs of the routed netlist in poppy
# ----------------------------------------------------------------------------

# Usage: sim_handoff.sh WORK_DIR RUN NETLIST... [+PLUSARG...]
# RUN names the log. Every argument that starts with + goes to the bench.

set -euo pipefail

work=$(realpath -m "$1")
run=$2
shift 2
here=$(cd "$(dirname "$0")/.." && pwd)
threads=${SIM_THREADS:-1}
netlists=()
plusargs=()
for argument in "$@"; do
    if [[ $argument == +* ]]; then
        plusargs+=("$argument")
    else
        netlists+=("$(realpath "$argument")")
    fi
done
mkdir -p "$work"

# ============================================================================
# Sources
# ============================================================================

"$here/tools/sim_cells.sh" "$work/cells"
{
    cat "$work/cells/cells.f"
    ls "$here"/sim/fakeram*.sv
    printf '%s\n' "${netlists[@]}"
    echo "$here/tests/sim/handoff_tb.sv"
} > "$work/handoff.f"

# ============================================================================
# Run
# ============================================================================

# The cache keeps the elaborated netlist between runs of the same sources.
status=0
start=$(date +%s)
poppy sim -f "$work/handoff.f" --top handoff_tb -nospecify --threads "$threads" --build-threads "$threads" --cache "$work/cache" \
    "${plusargs[@]}" > "$work/$run.log" 2>&1 || status=$?
echo "NOTE $run: simulator exit $status after $(( $(date +%s) - start )) s, log $work/$run.log" >> "$work/$run.log"

grep -E '^(PASS|FAIL|NOTE|[0-9]+ passed)' "$work/$run.log" || true
if [[ $status -ne 0 ]] || ! grep -qE '^[0-9]+ passed, 0 failed' "$work/$run.log"; then
    echo "FAIL $run  simulator exit $status, log $work/$run.log"
    exit 1
fi
