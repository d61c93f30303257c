#!/usr/bin/env bash
# Rebuilds both levels from an empty build folder, runs sign-off on each
# and the project's own checks, writes the hand-off views, and closes with
# one count line. Takes hours.
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-8}
label=signoff
source scripts/steps.sh

step clean make tower_pair-clean gila_tpg-clean
step tower_pair-build make kit tower_pair-abstract NUM_CORES="$cores"
step tower_pair-signoff signoff run signoff/tower_pair.toml -j "$cores" --record
step gila_tpg-build make gila_tpg-abstract NUM_CORES="$cores"
step gila_tpg-signoff signoff run signoff/gila_tpg.toml -j "$cores" --record
step scan-shift scripts/scan_shift.sh
step four-state scripts/four_state.sh
step flat-timing env FLAT_RC=signoff scripts/flat_timing.sh
step targets openroad -no_init -exit scripts/check_targets.tcl
for level in tower_pair gila_tpg; do
    step pin-metal-$level "${PYTHON_EXE:-python3}" scripts/pin_metal.py \
        build/$level/results/6_final.def build/$level/results/6_final.gds $level
done
step sram-read-path scripts/sram_read_window.sh read
step sram-bank-clock scripts/sram_read_window.sh clock
step handoff scripts/handoff.sh

summary
