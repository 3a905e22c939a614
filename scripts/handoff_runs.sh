#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# handoff_runs.sh  Every BIST and TAP run of a runs table
# ----------------------------------------------------------------------------

# Usage: handoff_runs.sh RUNS WORK_DIR NETLIST...

set -uo pipefail

runs=$1
work=$2
shift 2
here=$(cd "$(dirname "$0")/.." && pwd)
passed=0
failed=0

while read -r run check plusargs; do
    [[ -z $run || $run == \#* ]] && continue
    output=$("$here/tools/sim_handoff.sh" "$work" "$run" "$@" $plusargs)
    status=$?
    echo "$output" | sed "s/^/  $run: /"

    # A good input passes every check. A bad one must fail the named check.
    if [[ $check == - ]]; then
        [[ $status -eq 0 ]]; verdict=$?
    else
        [[ $status -ne 0 ]] && echo "$output" | grep -qE "^FAIL $check( |$)"; verdict=$?
    fi
    if [[ $verdict -eq 0 ]]; then
        passed=$((passed + 1))
        echo "PASS $run"
    else
        failed=$((failed + 1))
        echo "FAIL $run  expected $([[ $check == - ]] && echo 'every check to pass' || echo "check $check to fail")"
    fi
done < "$runs"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
