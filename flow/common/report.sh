#!/usr/bin/env bash
# Timing of one saved stage in one mode, both corners in one session.
set -euo pipefail

level=$1
source=$2
mode=$3

source flow/common/orfs.sh
orfs "$level" \
    REPORT_SOURCE="$source" \
    MODE_SDC="$PWD/constraints/$level/$mode.sdc" \
    RUN_SCRIPT="$PWD/flow/common/report_timing.tcl" \
    RUN_LOG_NAME_STEM="timing_${source}_$mode" \
    run
