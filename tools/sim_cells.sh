#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# sim_cells.sh  Run-time copies of the kit's cell models for poppy
# ----------------------------------------------------------------------------

# Usage: sim_cells.sh OUT_DIR   (writes OUT_DIR/cells.f)
#
# The kit models only its RVT cells, so the LVT and SLVT models are the RVT
# ones renamed. Flip-flop and latch outputs get 10 ps of delay. With
# -nospecify every other cell is a zero-delay gate, and without it a flop
# behind more clock buffers than its neighbour could take the neighbour's
# new value on the same edge, as the simulator orders its events.

set -euo pipefail

out=$(realpath -m "$1")
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

files=()
for group in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020; do
    source_file=$models/asap7sc7p5t_$group.v
    [[ -r $source_file ]] || { echo "FAIL cells          no model $source_file"; exit 1; }
    for flavour in R L SL; do
        target=$out/${group%%_*}_$flavour.v
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' "$source_file" > "$target"
        files+=("$target")
    done
done
printf '%s\n' "${files[@]}" > "$out/cells.f"
