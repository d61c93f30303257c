#!/usr/bin/env bash
# Timing view and LEF of a level for the level above, one corner a session,
# because with several corners loaded every view gets the slow corner's
# clock-to-output.
set -euo pipefail

level=$1
source=$2
corner=$3

source flow/common/orfs.sh
mkdir -p "build/$level/abstract"
# the typical view is written only here, so it has no corner in the flow
typical=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
orfs "$level" \
    CORNERS="$corner" \
    TYPICAL_LIB_FILES="$typical" \
    ABSTRACT_SOURCE="$source" \
    ABSTRACT_DIR="$PWD/build/$level/abstract" \
    MODE_SDC="$PWD/constraints/$level/func.sdc" \
    RUN_SCRIPT="$PWD/flow/common/abstract.tcl" \
    RUN_LOG_NAME_STEM="abstract_$corner" \
    run
