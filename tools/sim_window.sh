#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# sim_window.sh  Directed RLS pause window runs in poppy
# ----------------------------------------------------------------------------

# Usage: sim_window.sh WORK_DIR [CASE...]
#        (default: window after early bad_limit bad_empty_end; also
#        sweep and tone_sweep)
#
# A bad_ case, and early, pass only when the testbench fails on the check
# named below. sweep runs the search grid of SWEEP_BURSTS and SWEEP_OFFSETS
# with no measured tone, and tone_sweep the measured tone at each of
# TONE_OFFSETS, SWEEP_JOBS runs at a time. One run keeps about two cores
# busy, because the simulator builds beside its run.

set -euo pipefail

work=$(realpath -m "$1")
shift
cases=("$@")
[[ ${#cases[@]} -gt 0 ]] || cases=(window after early bad_limit bad_empty_end)
here=$(cd "$(dirname "$0")/.." && pwd)
case_dir=$here/tests/cases/dr2_window
run_limit=${WINDOW_RUN_LIMIT:-600}
mkdir -p "$work"
command -v poppy > /dev/null || { echo "FAIL window       no simulator on PATH"; exit 1; }

# ============================================================================
# Sources
# ============================================================================

"$here/tools/sim_cells.sh" "$work/cells"

# The RTL as it is, and with the partition-empty end of the pause removed
mkdir -p "$work/bad/rtl"
cp "$here/rtl/seaway_sched.sv" "$work/bad/rtl/"
patch -s -d "$work/bad" -p0 < "$here/tests/cases/dr2/no_empty_end.patch"
for variant in good bad; do
    {
        cat "$work/cells/cells.f"
        ls "$here"/sim/fakeram*.sv
        for source_file in "$here"/rtl/*.sv; do
            if [[ $variant == bad && $(basename "$source_file") == seaway_sched.sv ]]; then
                echo "$work/bad/rtl/seaway_sched.sv"
            else
                echo "$source_file"
            fi
        done
        echo "$case_dir/seaway_window_pkg.sv"
        echo "$case_dir/seaway_window_monitor.sv"
        echo "$case_dir/seaway_window_tb.sv"
    } > "$work/$variant.f"
done

# run_one NAME VARIANT PLUSARGS...   (status 0 when the testbench passes)
run_one() {
    local name=$1 variant=$2
    shift 2
    local log=$work/$name.log status=0 start
    start=$(date +%s)
    (cd "$here" && timeout "$run_limit" poppy sim -f "$work/$variant.f" --top seaway_window_tb --seed 1 \
        --threads 1 --build-threads 1 "$@" > "$log" 2>&1) || status=$?
    echo "NOTE $name: simulator exit $status after $(( $(date +%s) - start )) s" >> "$log"
    [[ $status -eq 0 && $(grep -v '^\s*$' "$log" | grep -v '^NOTE .*: simulator exit' | tail -1) == "WINDOW PASS" ]]
}

# ============================================================================
# Search grid
# ============================================================================

sweep() {
    local bursts=(${SWEEP_BURSTS:-3 4 5 6 7 8 12 17 22})
    local offsets=(${SWEEP_OFFSETS:-$(seq -64 191)})
    mkdir -p "$work/sweep"
    export -f run_one
    export work here run_limit
    for burst in "${bursts[@]}"; do
        for offset in "${offsets[@]}"; do
            echo "sweep/b${burst}_d${offset} good +burst=$burst +update_offset=$offset"
        done
    done | xargs -P "${SWEEP_JOBS:-1}" -L 1 bash -c 'run_one "$@" || true' _
    printf '%-6s %-7s %-8s %-7s %s\n' burst offset windows pauses "window cycle, from burst start"
    for burst in "${bursts[@]}"; do
        for offset in "${offsets[@]}"; do
            local log=$work/sweep/b${burst}_d${offset}.log
            [[ -s $log ]] || { echo "FAIL sweep        no log $log"; return 1; }
            grep -q '^NOTE observation at edge' "$log" || { echo "FAIL sweep        run did not finish, $log"; return 1; }
            printf '%-6s %-7s %-8s %-7s %s\n' "$burst" "$offset" \
                "$(grep -oP '^FIGURE window_cycles \K[0-9]+' "$log")" \
                "$(grep -oP '[0-9]+(?= pauses in partition)' "$log")" \
                "$(grep -oP '^NOTE window cycle \K.*' "$log" | tr '\n' ' ')"
        done
    done > "$work/sweep.txt"
    awk '$3 > 0' "$work/sweep.txt"
    echo "NOTE sweep: $(awk '$3 > 0' "$work/sweep.txt" | wc -l) of $(wc -l < "$work/sweep.txt") runs reach the window, table $work/sweep.txt"
}

tone_sweep() {
    local offsets=(${TONE_OFFSETS:-$(seq 316 332)})
    mkdir -p "$work/tone_sweep"
    export -f run_one
    export work here run_limit
    for offset in "${offsets[@]}"; do
        echo "tone_sweep/t${offset} good +tone_offset=$offset"
    done | xargs -P "${SWEEP_JOBS:-1}" -L 1 bash -c 'run_one "$@" || true' _
    printf '%-7s %-12s %-9s %-8s %-8s %s\n' offset "first beat" arrival window latency verdict
    for offset in "${offsets[@]}"; do
        local log=$work/tone_sweep/t${offset}.log
        grep -qE '^[0-9]+ passed, [0-9]+ failed' "$log" || { echo "FAIL tone_sweep   run did not finish, $log"; return 1; }
        printf '%-7s %-12s %-9s %-8s %-8s %s\n' "$offset" \
            "$(grep -oP '^NOTE measured tone .*first beat at edge \K[0-9]+' "$log")" \
            "$(grep -oP '^NOTE measured tone .*arrival at cycle \K[0-9]+' "$log")" \
            "$(grep -oP '^FIGURE window_cycles \K[0-9]+' "$log")" \
            "$(grep -oP '^FIGURE window_latency \K[0-9]+' "$log")" \
            "$(grep -v '^NOTE .*: simulator exit' "$log" | grep -v '^\s*$' | tail -1)"
    done | tee "$work/tone_sweep.txt"
}

# ============================================================================
# Runs
# ============================================================================

failed=0
for name in "${cases[@]}"; do
    variant=good
    reason=""
    case $name in
        window)        plusargs=(+tone_offset=324) ;;
        after)         plusargs=(+tone_offset=325) ;;
        early)         plusargs=(+tone_offset=323); reason='window was never reached' ;;
        bad_limit)     plusargs=(+tone_offset=324 +latency_limit=88); reason='cycles against the limit' ;;
        bad_empty_end) plusargs=(+tone_offset=324); variant=bad
                       reason='cycles against the limit|the cycle after an empty cycle' ;;
        sweep)         sweep || failed=1; continue ;;
        tone_sweep)    tone_sweep || failed=1; continue ;;
        *)             echo "FAIL $name  no such case"; failed=1; continue ;;
    esac
    outcome=failed
    run_one "$name" "$variant" "${plusargs[@]}" && outcome=passed
    log=$work/$name.log
    grep -E '^NOTE (WINDOW|window|measured)|^FIGURE|^ERROR|: simulator exit' "$log" || true

    # A bad input passes only on its own check, in a run that finished
    if ! grep -qE '^[0-9]+ passed, [0-9]+ failed' "$log" || grep -q 'still going after' "$log"; then
        echo "FAIL $name  the testbench did not finish, log $log"
        failed=1
    elif [[ -z $reason && $outcome == passed ]]; then
        echo "PASS $name  log $log"
    elif [[ -n $reason && $outcome == failed ]] && grep -qE "WINDOW FAIL: .*($reason)" "$log"; then
        echo "PASS $name  (failed as it must), log $log"
    else
        echo "FAIL $name  testbench $outcome, log $log"
        failed=1
    fi
done
exit $failed
