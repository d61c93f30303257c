#!/usr/bin/env bash
# Usage: scripts/handoff.sh [output folder under build/, default build/handoff]
# The SPEF and SDC are those of the sign-off runs in build/signoff/LEVEL, so
# sign-off must have judged the databases handed off.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/handoff}
threads=${HANDOFF_THREADS:-2}
levels=(tower_pair gila_tpg)
partition=tower_pair
modes=(func shift)
declare -A corner_of=([slow]=ss_100C_1v60 [typical]=tt_025C_1v80 [fast]=ff_n40C_1v95)
declare -A conditions_of=([slow]="100.0 1.60" [typical]="25.0 1.80" [fast]="-40.0 1.95")
kit_libs=${PDK_ROOT:?}/sky130A/libs.ref/sky130_fd_sc_hd
tech_lef=$kit_libs/techlef/sky130_fd_sc_hd__nom.tlef
cell_lib=$kit_libs/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sram_lib=build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

fail() {
    echo "handoff: $*" >&2
    exit 1
}

# The folder is emptied, so it must lie under build/.
build=$(realpath build)
target=$(realpath -m "$out")
case $target in
    "$build"/?*) ;;
    *) fail "output folder $out is not under build/" ;;
esac

# every input, before anything is written
missing=()
need() {
    for file in "$@"; do
        [ -s "$file" ] || missing+=("$file")
    done
}
need "$tech_lef" "$cell_lib" "$sram_lib"
[ -x "${PYTHON_EXE:-}" ] || missing+=("PYTHON_EXE, a python with the klayout module")
for level in "${levels[@]}"; do
    need build/$level/results/6_final.odb build/$level/results/6_final.gds
    need build/$level/abstract/$level.lef
    for view in slow typical fast; do
        need build/$level/abstract/${level}_$view.lib
    done
    need build/signoff/$level/report.json
    for view in slow typical fast; do
        need build/signoff/$level/parasitics/${corner_of[$view]}.spef
        for mode in "${modes[@]}"; do
            need build/signoff/$level/timing/$mode/${corner_of[$view]}/effective.sdc
        done
    done
done
if [ ${#missing[@]} -gt 0 ]; then
    printf 'handoff: missing %s\n' "${missing[@]}" >&2
    fail "${#missing[@]} inputs missing (views: make LEVEL-abstract; SPEF and SDC: signoff run signoff/LEVEL.toml)"
fi

# views written before their database was
for level in "${levels[@]}"; do
    for view in build/$level/abstract/*; do
        [ "$view" -nt build/$level/results/6_final.odb ] ||
            fail "$view is older than build/$level/results/6_final.odb (make $level-abstract)"
    done
done

partial=$out.partial
rm -rf "$partial"
mkdir -p "$partial"
log=$partial/logs
mkdir -p "$log"

declare -A verdict signoff_run signoff_commit layout_run changed
for level in "${levels[@]}"; do
    results=build/$level/results
    signoff=build/signoff/$level
    views=build/$level/abstract
    folder=$partial/$level
    mkdir -p "$folder"

    # sign-off run that judged this layout
    python3 scripts/handoff_run.py $level $signoff/report.json $results/6_final.odb $results/6_final.gds \
        > "$log/${level}_run.txt" || fail "$level: sign-off run in $signoff is not of this layout"
    while IFS='=' read -r key value; do
        case $key in
            verdict) verdict[$level]=$value ;;
            signoff_run) signoff_run[$level]=$value ;;
            signoff_commit) signoff_commit[$level]=$value ;;
            layout_run) layout_run[$level]=$value ;;
            changed) changed[$level]=$value ;;
        esac
    done < "$log/${level}_run.txt"

    # netlist, and the macros that the GDS must hold
    HANDOFF_DB=$results/6_final.odb HANDOFF_NETLIST=$folder/$level.v \
        openroad -threads "$threads" -no_init -exit scripts/handoff_netlist.tcl > "$log/${level}_netlist.log" 2>&1 ||
        fail "$level: netlist not written ($log/${level}_netlist.log)"
    [ -s "$folder/$level.v" ] || fail "$level: empty netlist"
    macros=$(sed -n 's/^macro //p' "$log/${level}_netlist.log")

    # GDS, with the banks and partitions merged
    cp $results/6_final.gds "$folder/$level.gds"
    "$PYTHON_EXE" scripts/handoff_gds.py "$folder/$level.gds" $level $macros > "$log/${level}_gds.log" 2>&1 ||
        fail "$level: $(tail -1 "$log/${level}_gds.log")"

    # abstract, cut back to the outline
    HANDOFF_DB=$results/6_final.odb HANDOFF_ABSTRACT=$views/$level.lef HANDOFF_LEF=$folder/$level.lef \
    HANDOFF_TECH_LEF=$tech_lef \
        openroad -threads "$threads" -no_init -exit scripts/handoff_lef.tcl > "$log/${level}_lef.log" 2>&1 ||
        fail "$level: LEF not written ($log/${level}_lef.log)"

    # timing views, each checked against its corner
    for view in slow typical fast; do
        corner=${corner_of[$view]}
        read -r temperature voltage <<< "${conditions_of[$view]}"
        lib=$views/${level}_$view.lib
        grep -Eq "nom_temperature *: *$temperature;" "$lib" && grep -Eq "nom_voltage *: *$voltage;" "$lib" ||
            fail "$lib is not characterized at $corner"
        cp "$lib" "$folder/${level}_$corner.lib"
    done

    # parasitics and the constraints as sign-off read them
    for view in slow typical fast; do
        corner=${corner_of[$view]}
        cp $signoff/parasitics/$corner.spef "$folder/${level}_$corner.spef"
        for mode in "${modes[@]}"; do
            cp $signoff/timing/$mode/$corner/effective.sdc "$folder/${level}_${mode}_$corner.sdc"
        done
    done
done

# flat netlist: the top with the partition's netlist below its instances
top=gila_tpg
flat=$partial/$top/${top}_flat.v
cat "$partial/$top/$top.v" "$partial/$partition/$partition.v" > "$flat"
HANDOFF_LIBERTY="$cell_lib $sram_lib" HANDOFF_FLAT=$flat HANDOFF_TOP=$top HANDOFF_PARTITION=$partition \
    sta -threads "$threads" -no_splash -exit scripts/handoff_flat.tcl > "$log/${top}_flat.log" 2>&1 ||
    fail "flat netlist does not link ($log/${top}_flat.log)"
if grep -q 'not found' "$log/${top}_flat.log"; then
    fail "flat netlist refers to undefined cells ($log/${top}_flat.log)"
fi

# serializer-side pin order, and its table in the integration notes
pins=$partial/$top/${top}_pins.csv
table=$log/${top}_pins.rst
HANDOFF_DB=build/$top/results/6_final.odb HANDOFF_PINS=$pins HANDOFF_PIN_TABLE=$table \
    openroad -threads "$threads" -no_init -exit scripts/pin_order.tcl > "$log/${top}_pins.log" 2>&1 ||
    fail "pin order not written: $(grep -m1 -E 'Error|ERROR' "$log/${top}_pins.log")"
documented=$(awk '
    /^\.\. csv-table:: Serializer-side pins/ { inside = 1; next }
    inside && /^[^ ]/ { inside = 0 }
    inside && /^   [^:]/ { sub(/^   /, ""); print }' doc/integration.rst)
if [ "$documented" = "$(cat "$pins")" ]; then
    pin_table="matches $top/${top}_pins.csv"
else
    pin_table="differs from $top/${top}_pins.csv; paste logs/${top}_pins.rst into the integration notes"
    echo "handoff: the pin table in doc/integration.rst $pin_table" >&2
fi

# manifest
commit=$(git rev-parse HEAD)
if git diff --quiet HEAD --; then
    tree="clean"
else
    tree="dirty ($(git diff --name-only HEAD -- | wc -l) files differ from the commit)"
fi
insertion_delay() {
    awk '
        /timing_type : min_clock_tree_path/ { kind = "min" }
        /timing_type : max_clock_tree_path/ { kind = "max" }
        kind && /cell_rise/ { getline; gsub(/[^0-9.]/, ""); delay[kind] = $0; kind = "" }
        END { printf "%s to %s ns", delay["min"], delay["max"] }' "$1"
}
manifest=$partial/manifest.txt
row() {
    printf '%-42s %-34s %-64s %-40s %s\n' "$level/$(basename "$1")" "$2" "$3" "$4" \
        "$(sha256sum "$1" | cut -c1-16)"
}
{
    echo "commit: $commit"
    echo "working tree: $tree"
    echo "written: $(date -u '+%Y-%m-%d %H:%M UTC') by scripts/handoff.sh"
    for level in "${levels[@]}"; do
        echo "$level layout: ${layout_run[$level]}"
        echo "$level sign-off: ${signoff_run[$level]}, SIGNOFF ${verdict[$level]}, commit ${signoff_commit[$level]}," \
            "sources changed since: ${changed[$level]}"
        for view in slow typical fast; do
            echo "$level clk insertion delay in the ${corner_of[$view]} view, rise: $(insertion_delay "$partial/$level/${level}_${corner_of[$view]}.lib")"
        done
    done
    echo "pin table in the integration notes: $pin_table"
    echo
    printf '%-42s %-34s %-64s %-40s %s\n' file view source run sha256
    for level in "${levels[@]}"; do
        folder=$partial/$level
        results=build/$level/results
        views=build/$level/abstract
        signoff=build/signoff/$level
        row "$folder/$level.gds" "layout, macros merged" "$results/6_final.gds" "${layout_run[$level]}"
        row "$folder/$level.lef" "abstract" "$views/$level.lef" "${layout_run[$level]}"
        row "$folder/$level.v" "netlist" "$results/6_final.odb" "${layout_run[$level]}"
        if [ "$level" = "$top" ]; then
            row "$flat" "flat netlist, $partition expanded" "$results/6_final.odb" "${layout_run[$level]}"
            row "$pins" "serializer-side pin order" "$results/6_final.odb" "${layout_run[$level]}"
        fi
        for view in slow typical fast; do
            corner=${corner_of[$view]}
            row "$folder/${level}_$corner.lib" "timing view, $corner" "$views/${level}_$view.lib" "${layout_run[$level]}"
        done
        for view in slow typical fast; do
            corner=${corner_of[$view]}
            row "$folder/${level}_$corner.spef" "parasitics, $corner" "$signoff/parasitics/$corner.spef" "${signoff_run[$level]}"
        done
        for mode in "${modes[@]}"; do
            for view in slow typical fast; do
                corner=${corner_of[$view]}
                row "$folder/${level}_${mode}_$corner.sdc" "constraints, $mode, $corner" \
                    "$signoff/timing/$mode/$corner/effective.sdc" "${signoff_run[$level]}"
            done
        done
    done
} > "$manifest"

rm -rf "$out"
mv "$partial" "$out"
echo "handoff: views in $out"
sed -n '1,/^$/p' "$out/manifest.txt"
