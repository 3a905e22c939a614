#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# sim_solver.sh  Solver testbench runs against the model's cases
# ----------------------------------------------------------------------------

# Usage: sim_solver.sh WORK_DIR [CASES...]
#
# Each CASES is a folder of tests/cases. The solver's own cases carry their
# EPSILON, and the chains' versions.hex run at the reset EPSILON of 256, with
# the partitions' answers delayed by up to 6 more cycles. With no CASES all
# of them run.

set -euo pipefail

work=$(realpath -m "$1")
shift
cases=("$@")
if [[ ${#cases[@]} -eq 0 ]]; then
    cases=(solver chain chain_clip chain_c_clip chain_long)
fi
here=$(cd "$(dirname "$0")/.." && pwd)
rm -rf "$work"
mkdir -p "$work"

# MUTANT_PATCH names a patch from tests/cases/, applied to a copy of the
# RTL, to show the cases failing on a mutant.
rtl_dir=$here/rtl
if [[ -n ${MUTANT_PATCH:-} ]]; then
    cp -r "$here/rtl" "$work/rtl"
    patch -s -d "$work" -p0 < "$(realpath "$MUTANT_PATCH")"
    rtl_dir=$work/rtl
fi

{
    ls "$rtl_dir"/seaway_solver*.sv
    echo "$here/tests/sim/seaway_solver_tb.sv"
} > "$work/solver.f"

# ============================================================================
# Runs
# ============================================================================

failed=0
cd "$here"
for name in "${cases[@]}"; do
    log=$work/$name.log
    if [[ $name == solver ]]; then
        options=(+cases=tests/cases/solver/cases.hex)
    else
        options=(+cases=tests/cases/$name/versions.hex +epsilon=256 +jitter=6)
    fi
    status=0
    poppy sim -f "$work/solver.f" --top seaway_solver_tb --seed 1 --threads 1 --build-threads 1 \
        "${options[@]}" +period_ns=0.833 > "$log" 2>&1 || status=$?
    grep -E '^ERROR' "$log" | head -n 6 || true
    grep -E '^FIGURE' "$log" | sed "s/^/$name /" || true
    if [[ $status -ne 0 ]] || [[ $(grep -v '^\s*$' "$log" | tail -1) != "BENCH PASS" ]]; then
        echo "FAIL $name          simulator exit $status, log $log"
        failed=1
    else
        echo "PASS $name"
    fi
done
exit $failed
