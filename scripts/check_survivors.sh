#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_survivors.sh  Checks that answer the surviving mutants
# ----------------------------------------------------------------------------

# Usage: scripts/check_survivors.sh WORK_DIR [SURVIVOR[:TEST]...]
#
# The monitors must pass every listed run on the RTL, and each survivor's
# patch must fail with the monitor's own message, so that a patch that breaks
# the build is never taken for a catch. SURVIVOR:TEST runs a patch on another
# test than its own, which shows the script failing on a patch that the test
# does not reach.

set -euo pipefail

work=$(realpath -m "$1")
shift
here=$(cd "$(dirname "$0")/.." && pwd)
cd "$here"
mkdir -p "$work"

declare -A own_test=([13]=rls [22]=ingress [23]=rls [108]=workload)
declare -A message=(
    [13]='reciprocal_valid set at cycle'
    [22]='INGRESS bypass read of'
    [23]='an E result changed the assembly register'
    [108]='evt_tone_done is 1 at cycle'
)
clean_tests=(apb bist latency order pairing peak resets rls rls_long workload ingress)

cases=("$@")
[[ ${#cases[@]} -gt 0 ]] || cases=(clean 13 22 23 108 17 3 94)

failed=0
verdict() {
    printf '%-8s %-10s %-6s %4d s  %s\n' "$1" "$2" "$3" "$4" "$5"
    [[ $3 == PASS ]] || failed=1
}

for case in "${cases[@]}"; do
    survivor=${case%%:*}
    start=$(date +%s)

    # Monitors on the RTL
    if [[ $survivor == clean ]]; then
        status=0
        tools/sim_monitors.sh "$work/clean" "${clean_tests[@]}" > "$work/clean.log" 2>&1 || status=$?
        if [[ $status -eq 0 ]]; then
            verdict clean "${#clean_tests[@]} runs" PASS $(( $(date +%s) - start )) "every run passes"
        else
            verdict clean "${#clean_tests[@]} runs" FAIL $(( $(date +%s) - start )) "$(grep -m1 '^FAIL' "$work/clean.log" || echo "exit $status")"
        fi
        continue
    fi

    # Survivor 17 is answered by a proof, and its probe-stream copy must fail
    if [[ $survivor == 17 ]]; then
        status=0
        rm -rf "$work/proof17_state" "$work/proof17_probe"
        sby -f tests/cases/mutant17/stream_count.sby --prefix "$work/proof17" state probe \
            > "$work/proof17.log" 2>&1 || status=$?
        state=$(cat "$work/proof17_state/status" 2>/dev/null | cut -d' ' -f1)
        probe=$(cat "$work/proof17_probe/status" 2>/dev/null | cut -d' ' -f1)
        if [[ $status -eq 0 && $state == PASS && $probe == FAIL ]]; then
            verdict 17 proof PASS $(( $(date +%s) - start )) "state stream proved, probe stream fails"
        else
            verdict 17 proof FAIL $(( $(date +%s) - start )) "state ${state:-none}, probe ${probe:-none}, exit $status"
        fi
        continue
    fi

    # Survivor 3, of the top's group, is answered by the solver testbench,
    # whose Q values must differ from the model's on the patched RTL.
    # SURVIVOR3_PATCH names another patch, as for the bad input of
    # make check-cases.
    if [[ $survivor == 3 ]]; then
        status=0
        MUTANT_PATCH=${SURVIVOR3_PATCH:-tests/cases/mutant3/survivor3.patch} tools/sim_solver.sh "$work/m3" solver \
            > "$work/m3.log" 2>&1 || status=$?
        line=$(grep -m1 -F ', model (' "$work/m3/solver.log" 2>/dev/null || true)
        if [[ $status -ne 0 && -n $line ]]; then
            verdict 3 solver PASS $(( $(date +%s) - start )) "caught: ${line#ERROR }"
        else
            verdict 3 solver FAIL $(( $(date +%s) - start )) "not caught (exit $status)"
        fi
        continue
    fi

    # Survivor 94, of the top's group, sets a BIST register to 1 at reset
    # and is proved equal to the original from the reset. The copy must
    # differ from the RTL in one line, so that a stale copy is not proved.
    # SURVIVOR94_COPY names another copy, as for the bad input of
    # make check-cases.
    if [[ $survivor == 94 ]]; then
        copy=${SURVIVOR94_COPY:-tests/cases/mutant94/bist_write_reset.sv}
        changed=$(diff rtl/seaway_sram_64x256.sv "$copy" | grep -c '^[<>]' || true)
        status=0
        tools/equiv_mutant.sh seaway_sram_64x256 rtl/seaway_sram_64x256.sv "$copy" "$work/m94" fakeram7_64x256 \
            > "$work/m94.log" 2>&1 || status=$?
        proved=$(grep -c 'Verdict: EQUIVALENT' "$work/m94.log" || true)
        if [[ $changed -eq 2 && $status -eq 0 && $proved -eq 2 ]]; then
            verdict 94 proof PASS $(( $(date +%s) - start )) "proved equal to the original from the reset"
        else
            verdict 94 proof FAIL $(( $(date +%s) - start )) "not proved: exit $status, $proved of 2 proofs, $changed lines changed"
        fi
        continue
    fi

    # Patched RTL must fail on the monitor's message
    patch_file=tests/cases/mutant$survivor/survivor$survivor.patch
    if [[ ! -f $patch_file || -z ${message[$survivor]:-} ]]; then
        verdict "$survivor" - FAIL 0 "no patch or message for this survivor"
        continue
    fi
    test=${case#*:}
    [[ $case == *:* ]] || test=${own_test[$survivor]}
    status=0
    MUTANT_PATCH=$patch_file tools/sim_monitors.sh "$work/m$survivor" "$test" > "$work/m$survivor.log" 2>&1 || status=$?
    line=$(grep -m1 -F "${message[$survivor]}" "$work/m$survivor/$test.log" 2>/dev/null || true)
    if [[ $status -ne 0 && -n $line ]]; then
        verdict "$survivor" "$test" PASS $(( $(date +%s) - start )) "caught: ${message[$survivor]}${line#*"${message[$survivor]}"}"
    else
        verdict "$survivor" "$test" FAIL $(( $(date +%s) - start )) "not caught (exit $status)"
    fi
done
exit $failed
