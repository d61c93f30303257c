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
orfs "$level" \
    CORNERS="$corner" \
    ABSTRACT_SOURCE="$source" \
    ABSTRACT_DIR="$PWD/build/$level/abstract" \
    MODE_SDC="$PWD/constraints/$level/func.sdc" \
    RUN_SCRIPT="$PWD/flow/common/abstract.tcl" \
    RUN_LOG_NAME_STEM="abstract_$corner" \
    run
