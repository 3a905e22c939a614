#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_proofs.sh  Pause and tone priority proofs, with the bad inputs
# ----------------------------------------------------------------------------

# Usage: tests/cases/dr2/run_proofs.sh WORK_DIR [TASK...]

set -euo pipefail

work=$(realpath -m "$1")
shift
tasks=("$@")
[[ ${#tasks[@]} -gt 0 ]] || tasks=(empty_hold empty_end priority window bad_empty_hold bad_empty_end bad_priority)
here=$(cd "$(dirname "$0")/../../.." && pwd)
case_dir=$here/tests/cases/dr2
mkdir -p "$work"

# Patched copies
export DR2_BAD=$work/bad
for pair in empty:no_empty_end order:rls_first; do
    mkdir -p "$DR2_BAD/${pair%%:*}/rtl"
    cp "$here/rtl/seaway_sched.sv" "$DR2_BAD/${pair%%:*}/rtl/"
    patch -s -d "$DR2_BAD/${pair%%:*}" -p0 < "$case_dir/${pair#*:}.patch"
    mv "$DR2_BAD/${pair%%:*}/rtl/seaway_sched.sv" "$DR2_BAD/${pair%%:*}/seaway_sched.sv"
done

# Proofs, one at a time
failed=0
cd "$here"
for task in "${tasks[@]}"; do
    rm -rf "$work/pause_end_$task"
    start=$(date +%s)
    status=0
    sby -f "$case_dir/pause_end.sby" --prefix "$work/pause_end" "$task" > "$work/$task.log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    verdict=$(grep -oE 'DONE \([A-Z]+' "$work/$task.log" | tail -1 | cut -c7-)
    printf '%-16s %-8s %5d s  rc %d\n' "$task" "${verdict:-NONE}" "$seconds" "$status"
    [[ $status -eq 0 ]] || failed=1
done
exit $failed
