#!/usr/bin/env bash
# Picture of a saved stage of the top. The supply pins run along every strap
# end of the grid, so pin shapes longer than 5 um are left out.
set -euo pipefail

source=$1
picture=$2
shift 2

export PICTURE_ODB=${PICTURE_RESULTS:-build/gila_tpg/results}/$source.odb
export PICTURE_BOXES=build/gila_tpg/picture_$source.txt
export PICTURE_GROUPS="$*"
export PICTURE_PNG=$picture

openroad -no_init -exit flow/common/picture.tcl > /dev/null
awk '$1 != "pin" || ($4 - $2 <= 5000 && $5 - $3 <= 5000)' "$PICTURE_BOXES" > "$PICTURE_BOXES.signal"
mv "$PICTURE_BOXES.signal" "$PICTURE_BOXES"
python3 flow/common/picture.py
