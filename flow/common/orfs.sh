# ORFS on one level, with its results, logs, reports and objects directly
# under build/LEVEL, where the sign-off configuration looks for them.
orfs() {
    local level=$1
    shift
    make --no-print-directory -f "$FLOW_HOME/Makefile" \
        DESIGN_CONFIG="$PWD/flow/$level/config.mk" \
        WORK_HOME="$PWD/build/$level" \
        RESULTS_DIR="$PWD/build/$level/results" \
        LOG_DIR="$PWD/build/$level/logs" \
        REPORTS_DIR="$PWD/build/$level/reports" \
        OBJECTS_DIR="$PWD/build/$level/objects" \
        NUM_CORES="${NUM_CORES:-4}" \
        "$@"
}
