#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# sim_monitors.sh  Bench runs with RTL monitors, and the ingress testbench
# ----------------------------------------------------------------------------

# Usage: sim_monitors.sh WORK_DIR TEST...
#
# A test named ingress runs tests/sim/seaway_ingress_tb.sv on the ingress and
# its tone buffer. Every other name is a run of the top-level testbench with
# the RLS and tone-done monitors bound in. MUTANT_PATCH names a patch from
# tests/cases/, applied as sim_mutant.sh applies it, to show a check failing,
# and MONITOR_OPTIONS adds plusargs to the bench runs.

set -euo pipefail

work=$(realpath -m "$1")
shift
tests=("$@")
here=$(cd "$(dirname "$0")/.." && pwd)
rm -rf "$work"
mkdir -p "$work"

# ============================================================================
# Sources
# ============================================================================

cp -r "$here/rtl" "$work/rtl"
if [[ -n ${MUTANT_PATCH:-} ]]; then
    patch -s -d "$work" -p0 < "$(realpath "$MUTANT_PATCH")"
fi

rtl_files=()
for original in "$here"/rtl/*.sv; do
    changed=$work/rtl/$(basename "$original")
    if cmp -s "$original" "$changed"; then
        rtl_files+=("$original")
    elif [[ $(grep -m1 '^module' "$original") == $(grep -m1 '^module' "$changed") ]]; then
        rtl_files+=("$changed")
    else
        rtl_files+=("$original" "$changed")
    fi
done

"$here/tools/sim_cells.sh" "$work/cells"
{
    cat "$work/cells/cells.f"
    ls "$here"/sim/fakeram*.sv
    printf '%s\n' "${rtl_files[@]}"
    echo "$here/tests/sim/seaway_rls_monitor.sv"
    echo "$here/tests/sim/seaway_tone_done_monitor.sv"
    echo "$here/tb/seaway_tb.sv"
} > "$work/bench.f"

{
    echo "$here/sim/fakeram7_128x64.sv"
    printf '%s\n' "${rtl_files[@]}" | grep -E '/seaway_(ingress|sram_128x64)\.sv$'
    echo "$here/tests/sim/seaway_ingress_tb.sv"
} > "$work/ingress.f"

# ============================================================================
# Runs
# ============================================================================

failed=0
cd "$here"
for test in "${tests[@]}"; do
    log=$work/$test.log
    status=0
    if [[ $test == ingress ]]; then
        poppy sim -f "$work/ingress.f" --top seaway_ingress_tb --seed 1 --threads 1 --build-threads 1 \
            +period_ns=0.833 > "$log" 2>&1 || status=$?
    else
        poppy sim -f "$work/bench.f" --top seaway_tb --seed 1 --threads 1 --build-threads 1 +test="$test" \
            ${MONITOR_OPTIONS:-} +period_ns=0.833 > "$log" 2>&1 || status=$?
    fi
    grep -E '^ERROR' "$log" | head -n 6 || true
    grep -E '^(NOTE (RLS|TONE DONE|ingress)|CHECK (tone words|write order)|BENCH)' "$log" || true
    if [[ $status -ne 0 ]] || [[ $(grep -v '^\s*$' "$log" | tail -1) != "BENCH PASS" ]]; then
        echo "FAIL $test          simulator exit $status, log $log"
        failed=1
    else
        echo "PASS $test"
    fi
done
exit $failed
