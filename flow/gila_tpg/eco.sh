#!/usr/bin/env bash
# Timing repair on the routed top (eco.tcl): a session at the slow corner,
# then one at the fast corner, from the flow's routed and filled database
# to 5_route.odb, which the final stage reads.
set -euo pipefail

source flow/common/orfs.sh
results=$PWD/build/gila_tpg/results
input=$results/5_3_fillcell.odb
if [ ! -f "$input" ]; then
    echo "eco: no routed database $input" >&2
    exit 1
fi

for corner in slow fast; do
    output=$results/5_eco_$corner.odb
    rm -f "$output"
    orfs gila_tpg \
        CORNERS=$corner \
        ECO_CORNER=$corner \
        ECO_INPUT="$input" \
        ECO_OUTPUT="$output" \
        ECO_SDC="$PWD/constraints/gila_tpg/func.sdc" \
        ECO_HOLD_MARGIN=0.03 \
        RUN_SCRIPT="$PWD/flow/gila_tpg/eco.tcl" \
        RUN_LOG_NAME_STEM="5_eco_$corner" \
        run
    if [ ! -f "$output" ]; then
        echo "eco: the $corner session wrote no database" >&2
        exit 1
    fi
    input=$output
done
cp "$input" "$results/5_route.odb"
