#!/usr/bin/env bash
# Runs one stage of a level through ORFS, unless the content of its inputs
# and of every earlier stage is unchanged since the last run.
set -euo pipefail

level=$1
stage=$2
previous=$3
shift 3

source flow/common/orfs.sh
stamps=build/$level/stamps
results=build/$level/results
mkdir -p "$stamps"

inputs=("$@")
if [ "$stage" = synth ]; then
    read -r -a rtl <<< "$(orfs "$level" print-VERILOG_FILES | sed 's/^VERILOG_FILES: //')"
    inputs+=("${rtl[@]}")
fi

case $stage in
    synth)        output=1_synth.odb ;;
    floorplan)    output=2_floorplan.odb ;;
    global_place) output=3_3_place_gp.odb ;;
    place)        output=3_place.odb ;;
    cts)          output=4_cts.odb ;;
    hold)         output=4_cts.odb ;;
    grt)          output=5_1_grt.odb ;;
    route)        output=5_route.odb ;;
    eco)          output=5_route.odb ;;
    final)        output=6_final.gds ;;
    *) echo "unknown stage $stage" >&2; exit 2 ;;
esac

input_hash() {
    {
        if [ "$previous" != - ]; then cat "$stamps/$previous.sha256"; fi
        if [ "$stage" = synth ]; then openroad -version; yosys -V; fi
        for file in "${inputs[@]}"; do
            echo "$file"
            sha256sum < "$file"
        done
    } | sha256sum | cut -d' ' -f1
}
hash=$(input_hash)

if [ -f "$stamps/$stage.sha256" ] && [ -f "$results/$output" ] &&
    [ "$(cat "$stamps/$stage.sha256")" = "$hash" ]; then
    echo "$level $stage: inputs unchanged, kept"
    exit 0
fi
rm -f "$stamps/$stage.sha256"

case $stage in
    synth)
        rm -f "$results/clock_period.txt"
        orfs "$level" do-yosys-canonicalize do-yosys do-1_synth ;;
    floorplan)
        orfs "$level" do-floorplan ;;
    global_place)
        orfs "$level" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp ;;
    place)
        orfs "$level" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc ;;
    cts)
        orfs "$level" do-cts ;;
    hold)
        "flow/$level/repair.sh" hold ;;
    grt)
        orfs "$level" do-5_1_grt
        "flow/$level/repair.sh" route ;;
    route)
        if [ "$previous" = grt ]; then
            orfs "$level" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
        else
            orfs "$level" do-route
        fi ;;
    eco)
        "flow/$level/eco.sh" ;;
    final)
        orfs "$level" do-finish do-gds ;;
esac

# an input edited while the stage ran leaves no stamp, so the next run redoes it
if [ "$(input_hash)" = "$hash" ]; then
    echo "$hash" > "$stamps/$stage.sha256"
else
    echo "$level $stage: inputs changed during the run, not stamped" >&2
fi
