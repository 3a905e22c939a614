#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equiv_mutant.sh  Proof that a mutated RTL module equals the original
# ----------------------------------------------------------------------------

# Usage: equiv_mutant.sh TOP ORIGINAL MUTATED WORK_DIR [BLACKBOX...]
#
# The checker reads word-level references only as the golden side, so the
# mutated module is synthesized and the netlist is proved twice: against the
# reference of the mutated RTL and against that of the original. Both proofs
# start from the reset and compare every output and every pin of the boxes.

set -euo pipefail

top=$1
original=$(realpath "$2")
mutated=$(realpath "$3")
work=$(realpath -m "$4")
shift 4
boxes=("$@")
here=$(cd "$(dirname "$0")/.." && pwd)

libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
cell_libs=("$libs"/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
           "$libs"/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
           "$libs"/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
           "$libs"/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
           "$libs"/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz)
box_libs=()
box_models=()
box_options=()
for box in "${boxes[@]}"; do
    box_libs+=("$libs/$box.lib")
    box_models+=("$here/sim/$box.sv")
    box_options+=(--blackbox "$box")
done

# The checker refuses links and inputs in its own folder. The boxes are
# cells of their Liberty files, so the references' box lists are not read.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# ============================================================================
# References and the netlist of the mutated module
# ============================================================================

gatesyn ref --top "$top" "${box_options[@]}" -o in/original.v --findings original.findings \
    "${box_models[@]}" "$original" > ref_original.log 2>&1
gatesyn ref --top "$top" "${box_options[@]}" -o in/mutated_ref.v --findings mutated.findings \
    "${box_models[@]}" "$mutated" > ref_mutated.log 2>&1

lib_options=()
for lib in "${cell_libs[@]}" "${box_libs[@]}"; do
    lib_options+=(--lib "$lib")
done
gatesyn --top "$top" "${lib_options[@]}" --threads 1 --same-polarity "${box_options[@]}" \
    -o in/mutated.v "${box_models[@]}" "$mutated" > synth.log 2>&1

# ============================================================================
# Proofs
# ============================================================================

lib_list=$(printf "'%s', " "${cell_libs[@]}" "${box_libs[@]}")
status=0
for golden in mutated_ref original; do
    cat > "$golden.yaml" <<JOB
input_paths:
  - 'in/$golden.v'
  - 'in/mutated.v'
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
coarse_cells: true
golden_x: free
registers: free
mode: reset
reset: {rst_n: 0}
reset_cycles: 1
clock: ['clk']
report_json: '$golden.json'
log_file: '$golden.log'
JOB
    result=0
    eqcheck --config "$golden.yaml" > "$golden.out" 2>&1 || result=$?
    grep -E 'Verdict' "$golden.out" | sed "s/^.*Verdict/$golden: Verdict/" || true
    [[ $result -eq 0 ]] || status=1
done
exit $status
