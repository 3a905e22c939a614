#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# sim_pause.sh  Bench runs with the pause monitor bound in poppy
# ----------------------------------------------------------------------------

# Usage: sim_pause.sh WORK_DIR [TEST...]   (default: workload peak latency)
#
# The monitor reaches into every scheduler, which the sign-off bench may not,
# so these runs are made here from the RTL alone.

set -euo pipefail

work=$(realpath -m "$1")
shift
tests=("$@")
[[ ${#tests[@]} -gt 0 ]] || tests=(workload peak latency)
here=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"

# ============================================================================
# Sources
# ============================================================================

"$here/tools/sim_cells.sh" "$work/cells"
{
    cat "$work/cells/cells.f"
    ls "$here"/sim/fakeram*.sv
    ls "$here"/rtl/*.sv
    echo "$here/tests/sim/seaway_pause_monitor.sv"
    echo "$here/tb/seaway_tb.sv"
} > "$work/pause.f"

# ============================================================================
# Runs
# ============================================================================

failed=0
cd "$here"
for test in "${tests[@]}"; do
    log=$work/$test.log
    status=0
    poppy sim -f "$work/pause.f" --top seaway_tb --seed 1 +test="$test" ${PAUSE_OPTIONS:-} +period_ns=0.833 > "$log" 2>&1 || status=$?
    grep -E '^NOTE PAUSE|^NOTE (pause|held) latency|^NOTE latency' "$log" || true
    if [[ $status -ne 0 ]] || [[ $(grep -v '^\s*$' "$log" | tail -1) != "BENCH PASS" ]]; then
        echo "FAIL $test          simulator exit $status, log $log"
        failed=1
    else
        echo "PASS $test"
    fi
done
exit $failed
