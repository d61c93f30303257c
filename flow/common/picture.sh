#!/usr/bin/env bash
# Picture of a saved stage, with the cells coloured by the group that their
# instance name matches (groups as glob patterns, first match wins).
set -euo pipefail

level=$1
source=$2
picture=$3
shift 3

export PICTURE_ODB=build/$level/results/$source.odb
export PICTURE_BOXES=build/$level/picture_$source.txt
export PICTURE_GROUPS="$*"
export PICTURE_PNG=$picture

openroad -no_init -exit flow/common/picture.tcl > /dev/null
python3 flow/common/picture.py
