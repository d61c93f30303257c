#!/usr/bin/env bash
# Runs every check of a landing and closes with one count line.
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${CI_CORES:-8}
label=ci
source scripts/steps.sh

step model-tests python3 -m unittest discover -s model -p 'test_*.py'
step lock signoff lock
step tower_pair-function signoff run signoff/tower_pair.toml \
    --only lock,design,bench,coverage,mutants -j "$cores" --out build/signoff/ci_tower_pair
step gila_tpg-function signoff run signoff/gila_tpg.toml \
    --only lock,design,bench,coverage,mutants -j "$cores" --out build/signoff/ci_gila_tpg
step tower_pair-global-place make ci-flow NUM_CORES="$cores"
step tower_pair-early signoff run signoff/tower_pair.toml \
    --early build/tower_pair/results/3_3_place_gp.odb -j "$cores" --out build/signoff/ci_tower_pair_early
step tower_pair-floorplan env CHECK_LEVEL=tower_pair CHECK_CONFIG=flow/tower_pair/config.mk \
    CHECK_DB=build/tower_pair/results/3_3_place_gp.odb \
    openroad -no_init -exit scripts/check_floorplan.tcl
step gila_tpg-synth make gila_tpg-synth TOWER_PAIR_ABSTRACT=early_abstract NUM_CORES="$cores"
step gila_tpg-early signoff run signoff/gila_tpg.toml -D pair_views=build/tower_pair/early_abstract \
    --early build/gila_tpg/results/1_2_yosys.v -j "$cores" --out build/signoff/ci_gila_tpg_early

summary
