#!/usr/bin/env bash
# Timing view and LEF of a level for the level above, one corner a session,
# because with several corners loaded every view gets the slow corner's
# clock-to-output.
set -euo pipefail

level=$1
source=$2
corner=$3
out=${4:-build/$level/abstract}

source flow/common/orfs.sh
mkdir -p "$out"
# the typical view is written only here, so it has no corner in the flow
typical=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
orfs "$level" \
    CORNERS="$corner" \
    TYPICAL_LIB_FILES="$typical" \
    ABSTRACT_SOURCE="$source" \
    ABSTRACT_DIR="$PWD/$out" \
    MODE_SDC="$PWD/constraints/$level/func.sdc" \
    RUN_SCRIPT="$PWD/flow/common/abstract.tcl" \
    RUN_LOG_NAME_STEM="$(basename "$out")_$corner" \
    run

# The abstract has no antenna figures, so nets that the top routes into the
# block could break the rule in the GDS while the flow's check passes. Each
# input pin gets the gate area of the kit's SRAM views.
lef=$out/$level.lef
awk '
    { print }
    /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }
' "$lef" > "$lef.tmp"
mv "$lef.tmp" "$lef"
inputs=$(grep -c 'DIRECTION INPUT' "$lef")
antennas=$(grep -c 'ANTENNAGATEAREA' "$lef")
if [ "$inputs" -ne "$antennas" ] || [ "$inputs" -eq 0 ]; then
    echo "$antennas antenna areas for $inputs input pins in $lef" >&2
    exit 1
fi
