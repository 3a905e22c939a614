#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# sim_mutant.sh  One bench run on RTL changed by a mutant patch
# ----------------------------------------------------------------------------

# Usage: sim_mutant.sh WORK_DIR PATCH TEST [PLUSARG...]
#
# The patch applies to a copy of rtl/. A changed file whose first module keeps
# its name replaces the original, and one that renames it is added beside it.

set -euo pipefail

work=$(realpath -m "$1")
patch_file=$(realpath "$2")
test=$3
shift 3
here=$(cd "$(dirname "$0")/.." && pwd)
rm -rf "$work"
mkdir -p "$work"

# ============================================================================
# Sources
# ============================================================================

cp -r "$here/rtl" "$work/rtl"
patch -s -d "$work" -p0 < "$patch_file"

"$here/tools/sim_cells.sh" "$work/cells"
{
    cat "$work/cells/cells.f"
    ls "$here"/sim/fakeram*.sv
    for original in "$here"/rtl/*.sv; do
        changed=$work/rtl/$(basename "$original")
        if cmp -s "$original" "$changed"; then
            echo "$original"
        elif [[ $(grep -m1 '^module' "$original") == $(grep -m1 '^module' "$changed") ]]; then
            echo "$changed"
        else
            echo "$original"
            echo "$changed"
        fi
    done
    echo "$here/tb/seaway_tb.sv"
} > "$work/mutant.f"

# ============================================================================
# Run
# ============================================================================

log=$work/$test.log
status=0
cd "$here"
poppy sim -f "$work/mutant.f" --top seaway_tb --seed 1 --threads 1 --build-threads 1 +test="$test" "$@" \
    +period_ns=0.833 > "$log" 2>&1 || status=$?
grep -E '^(NOTE|ERROR|BENCH)' "$log" || true
if [[ $status -ne 0 ]] || [[ $(grep -v '^\s*$' "$log" | tail -1) != "BENCH PASS" ]]; then
    echo "FAIL $test  simulator exit $status, log $log"
    exit 1
fi
echo "PASS $test  log $log"
