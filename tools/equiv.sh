#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equiv.sh  Equivalence of a netlist with gatesyn ref and eqcheck
# ----------------------------------------------------------------------------

# Usage: equiv.sh rtl TOP RTL_DIR NETLIST STAGES WORK_DIR
#        equiv.sh netlist TOP GOLDEN_NETLIST NETLIST WORK_DIR
# Environment: EQUIV_LIBS (Liberty files), EQUIV_THREADS, EQUIV_WALL_S,
# EQUIV_RESET (port=level pairs, against RTL), EQUIV_CLOCKS (default clk),
# EQUIV_BLACKBOX (modules compared at their pins, against RTL).
#
# Against RTL, registers are free and the run starts from the reset. Between
# two netlists of the flow, registers pair by name. The candidate of a scan
# flow has its scan outputs and lockup latches taken off and scan_en held
# low, since the golden has no chains.

set -euo pipefail

kind=$1
top=$2
shift 2

# ============================================================================
# Inputs
# ============================================================================

if [[ $kind == rtl ]]; then
    rtl_dir=$(realpath "$1")
    netlist=$(realpath "$2")
    stages=$(realpath "$3")
    work=$(realpath -m "$4")
else
    golden=$(realpath "$1")
    netlist=$(realpath "$2")
    work=$(realpath -m "$3")
fi

# The checker refuses links and inputs in its own folder, so it runs in the
# real folder with its inputs one level down.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

strip_scan() {
    python3 - "$1" "$2" <<'PYTHON'
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
header = re.compile(r"(module\s+\w+\s*\()([^;]*?)(\);)", re.S)
text = header.sub(lambda m: m.group(1) + ",".join(
    p for p in m.group(2).split(",") if p.strip() != "scan_out") + m.group(3), text, count=1)
text = re.sub(r"^(\s*)output(\s+(\[[^]]*\]\s*)?)scan_out\s*;", r"\1wire\2scan_out;", text, flags=re.M)
text = re.sub(r"^\s*DLLx1_ASAP7_75t_R\s+\\?scan_lockup_[0-9_]+\s*\(.*?\);\n", "", text, flags=re.M | re.S)
text = re.sub(r"\.SI\(scan_lockup_[0-9_]+_q\)", ".SI(1'b0)", text)
open(target, "w").write(text)
PYTHON
}

quote_list() {
    local first=1
    printf '['
    for item in "$@"; do
        [[ $first -eq 1 ]] || printf ', '
        printf "'%s'" "$item"
        first=0
    done
    printf ']'
}

if [[ $kind == rtl ]]; then
    ref_args=()
    for library in $EQUIV_LIBS; do
        ref_args+=(--lib "$library")
    done
    for module in ${EQUIV_BLACKBOX:-}; do
        ref_args+=(--blackbox "$module")
    done
    gatesyn ref --top "$top" "${ref_args[@]}" -y "$rtl_dir" +libext+.sv --unit-per-file \
        --findings in/findings.txt -o in/ref.v "$rtl_dir/$top.sv" > ref.log 2>&1
    cp "$netlist" in/net.v
    cp -r "$stages" in/st
else
    strip_scan "$golden" in/golden.v
    strip_scan "$netlist" in/net.v
fi

# ============================================================================
# Job
# ============================================================================

{
    if [[ $kind == rtl ]]; then
        echo "input_paths:"
        echo "  - ['in/ref.v', 'in/ref.v.boxes']"
        echo "  - ['in/net.v', 'in/ref.v.boxes']"
        echo "mode: replace"
        echo "golden_x: free"
        echo "coarse_cells: true"
        echo "hints: ['in/st']"
        resets=()
        for reset in $EQUIV_RESET; do
            resets+=("${reset%=*}: ${reset#*=}")
        done
        echo "reset: {$(IFS=,; echo "${resets[*]}" | sed 's/,/, /g')}"
        echo "reset_cycles: 2"
    else
        echo "input_paths: ['in/golden.v', 'in/net.v']"
        echo "registers: paired"
        echo "constants: {scan_en: 0}"
        # The chains give every flop a reader that the golden lacks.
        echo "control_rule: off"
    fi
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(quote_list $EQUIV_LIBS)"
    clocks=(${EQUIV_CLOCKS:-clk})
    echo "clock: $(quote_list "${clocks[@]}")"
    # With several clocks the control rule would fault every crossing, which
    # the sign-off command's crossing check judges instead.
    if [[ $kind == rtl && ${#clocks[@]} -gt 1 ]]; then
        echo "control_rule: off"
    fi
    echo "threads: ${EQUIV_THREADS:-4}"
    echo "budget_wall_s: ${EQUIV_WALL_S:-1200}"
} > job.yaml

status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
grep -E 'Verdict' equiv.log | sed 's/.*\] //'
exit "$status"
