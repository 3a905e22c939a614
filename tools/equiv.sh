#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equiv.sh  Netlist against RTL with gatesyn ref and eqcheck
# ----------------------------------------------------------------------------

# Usage: equiv.sh TOP RTL_DIR NETLIST STAGES WORK_DIR
# Environment: EQUIV_LIBS (Liberty files), EQUIV_THREADS, EQUIV_WALL_S,
# EQUIV_RESET (port=level), EQUIV_CONSTANTS (port=level ...), EQUIV_REMOVE
# (output ports that the netlist drives for scan alone), EQUIV_OPTIONS (more
# job lines, parted by semicolons).

set -euo pipefail

top=$1
rtl_dir=$(realpath "$2")
netlist=$(realpath "$3")
stages=$(realpath "$4")
work=$(realpath -m "$5")

# The checker refuses links and inputs in its own folder, so it runs in the
# real folder with its inputs one level down.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# ============================================================================
# Reference and candidate
# ============================================================================

ref_args=()
for library in $EQUIV_LIBS; do
    ref_args+=(--lib "$library")
done
for port in ${EQUIV_REMOVE:-}; do
    ref_args+=(--remove-port "$port")
done
gatesyn ref --top "$top" "${ref_args[@]}" -y "$rtl_dir" +libext+.sv --unit-per-file \
    --findings in/findings.txt -o in/ref.v "$rtl_dir/$top.sv" > ref.log 2>&1

# Outputs that only scan drives leave the candidate too: off the port list,
# with their nets kept as plain wires.
python3 - "$netlist" in/net.v ${EQUIV_REMOVE:-} <<'PYTHON'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    header = re.compile(r"(module\s+\w+\s*\()([^;]*?)(\);)", re.S)
    text = header.sub(lambda m: m.group(1) + ",".join(
        p for p in m.group(2).split(",") if p.strip() != port) + m.group(3), text, count=1)
    text = re.sub(r"^(\s*)output(\s+(\[[^]]*\]\s*)?)%s\s*;" % re.escape(port),
                  r"\1wire\2%s;" % port, text, flags=re.M)
open(target, "w").write(text)
PYTHON
cp -r "$stages" in/st

# ============================================================================
# Job
# ============================================================================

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

map_of() {
    local first=1
    printf '{'
    for pair in "$@"; do
        [[ $first -eq 1 ]] || printf ', '
        printf '%s: %s' "${pair%=*}" "${pair#*=}"
        first=0
    done
    printf '}'
}

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(quote_list $EQUIV_LIBS)"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "hints: ['in/st']"
    echo "reset: $(map_of ${EQUIV_RESET})"
    echo "reset_cycles: 2"
    if [[ -n "${EQUIV_CONSTANTS:-}" ]]; then
        echo "constants: $(map_of ${EQUIV_CONSTANTS})"
    fi
    if [[ -n "${EQUIV_OPTIONS:-}" ]]; then
        tr ';' '\n' <<< "$EQUIV_OPTIONS" | sed 's/^ *//'
    fi
    echo "threads: ${EQUIV_THREADS:-4}"
    echo "budget_wall_s: ${EQUIV_WALL_S:-1500}"
} > job.yaml

eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
grep -E 'Verdict' equiv.log | sed 's/.*\] //'
exit "${status:-0}"
