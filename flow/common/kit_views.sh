#!/usr/bin/env bash
# Run-time copies of the SRAM views. The Liberty loses the 0.04 ns pin slew
# limit, which stops repair_design at the slow corner (RSZ-0090). The LEF gets
# a gate area on each input pin, because the kit's LEF has none and the
# flow's antenna check would pass nets that break the rule in the GDS.
set -euo pipefail

kit=$1
sram=sky130_sram_2kbyte_1rw1r_32x512_8
views=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
mkdir -p "$kit"

sed '/max_transition *: *0\.04 *;/d' \
    "$views/lib/${sram}_TT_1p8V_25C.lib" > "$kit/${sram}_TT_1p8V_25C.lib"

awk '
    { print }
    /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }
' "$views/lef/$sram.lef" > "$kit/$sram.lef"

if grep -q 'max_transition *: *0\.04' "$kit/${sram}_TT_1p8V_25C.lib"; then
    echo "slew limit still in $kit/${sram}_TT_1p8V_25C.lib" >&2
    exit 1
fi
inputs=$(grep -c 'DIRECTION INPUT' "$kit/$sram.lef")
antennas=$(grep -c 'ANTENNAGATEAREA' "$kit/$sram.lef")
if [ "$inputs" -ne "$antennas" ] || [ "$inputs" -eq 0 ]; then
    echo "$antennas antenna areas for $inputs input pins" >&2
    exit 1
fi
echo "kit views in $kit: $inputs input pins with antenna gate area"
