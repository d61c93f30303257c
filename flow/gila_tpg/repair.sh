#!/usr/bin/env bash
# Timing repair sessions of the top (repair.tcl), one corner and mode each.
#   repair.sh hold   hold after the clock tree, 4_1_cts.odb to 4_cts.odb
#   repair.sh route  bank clock trim (bank_trim.tcl), setup, slew and
#                    capacitance, then hold, on the global route,
#                    5_1_1_grt.odb to 5_1_grt.odb
# REPAIR_WORK names another folder for the databases, logs and reports.
set -euo pipefail

source flow/common/orfs.sh
results=$PWD/build/gila_tpg/results
work=${REPAIR_WORK:-$results}
logs=$PWD/build/gila_tpg/logs
reports=$PWD/build/gila_tpg/reports
if [ -n "${REPAIR_WORK:-}" ]; then
    logs=$work/logs
    reports=$work/reports
    mkdir -p "$logs" "$reports"
fi
stage=$1

case $stage in
    hold)
        input=$work/4_1_cts.odb
        output=$work/4_cts.odb
        sessions="hold:slow:func hold:slow:shift hold:fast:func hold:fast:shift"
        margin=0.1 ;;
    route)
        input=$work/5_1_1_grt.odb
        output=$work/5_1_grt.odb
        [ -f "$work/5_1_grt.odb" ] && mv "$work/5_1_grt.odb" "$input"
        sessions="bank:slow:func bank:fast:func setup:slow:func hold:slow:func hold:slow:shift hold:fast:func hold:fast:shift"
        margin=0.05 ;;
    *)
        echo "repair: unknown stage $stage" >&2
        exit 2 ;;
esac
if [ ! -f "$input" ]; then
    echo "repair: no database $input" >&2
    exit 1
fi

for session in $sessions; do
    IFS=: read -r step corner mode <<< "$session"
    session_output=$work/${stage}_${step}_${corner}_$mode.odb
    rm -f "$session_output"
    orfs gila_tpg \
        CORNERS="$corner" \
        REPAIR_STEP="$step" \
        REPAIR_MODE="$mode" \
        REPAIR_INPUT="$input" \
        REPAIR_OUTPUT="$session_output" \
        REPAIR_SDC="$PWD/constraints/gila_tpg/$mode.sdc" \
        HOLD_MARGIN=$margin \
        RUN_SCRIPT="$PWD/flow/gila_tpg/repair.tcl" \
        RUN_LOG_NAME_STEM="repair_${stage}_${step}_${corner}_$mode" \
        LOG_DIR="$logs" \
        REPORTS_DIR="$reports" \
        run
    if [ ! -f "$session_output" ]; then
        echo "repair: the $step $corner $mode session wrote no database" >&2
        exit 1
    fi
    input=$session_output
done
cp "$input" "$output"
