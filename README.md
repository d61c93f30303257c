# Gila-TPG

Gila-TPG is one trigger-primitive unit of a calorimeter backend trigger chip,
in sky130hd at 80.16 MHz. It takes four 64-bit links that carry 32 channels
(eight towers of four depths), linearizes every ADC code through eight SRAM
table banks, routes the 32 results to 32 tower-depth slots through a
crossbar, and sends eight 16-bit trigger primitives every bunch crossing.
The top level `gila_tpg` is an L-shaped block with the eight banks around
the crossbar band, and four instances of the hardened partition `tower_pair`
form the primitives. The design is not signed off yet.

![top level after placement](runs/gila_tpg/place-02.png)

## Targets and results

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| core clock, slow corner | 12.475 ns | partition: +0.363 ns setup, +0.067 ns hold at sign-off on the routed layout; top: see the next rows | `tower_pair-route-06` (5172096) |
| top placed timing, slow corner, ideal clocks | worst setup slack no worse than -0.62 ns | +0.315 ns setup (met); hold -0.410 ns before the clock tree | `gila_tpg-place-02` (88b54a6) |
| top first global route | no overflow | 67,814 overflowed gcell edges (open) | `gila_tpg-place-02` (88b54a6) |
| bank access latency | 7 core cycles on every route | 7 on all 1,024 source-to-slot routes | bench run `route` (5261c38) |
| throughput | 2 core cycles per crossing | 2.0 | bench run `workload` (5261c38) |
| partition size | near 14,000 cells | 13,056 synthesized, 13,785 placed (EF_THRESHOLDS = 6) | `ef-sweep` (e443777) |
| top size | about 18,000 cells | 24,989 synthesized (12 of them macros), 34,655 placed without taps | `gila_tpg-place-02` (88b54a6) |
| partition starting utilization | 52% | 50% | `ef-sweep` (e443777) |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | not run | |
| DRC, LVS, antennas | clean | partition: no router violation and no antenna violation after routing; decks not run | `tower_pair-route-06` |

## Status

Closed: the specification and interface description, the review table, the
reference model with its generated cases, the RTL at full size, the
self-checking testbench (eight runs and two extra benches, all passing),
coverage and mutants at both levels, the partition routed with clean
sign-off timing, and the top placed on its floorplan.

Open items are listed in `signoff/pending`. The main ones are the routing
congestion of the crossbar at the top, the clock tree and routing of the
top, the flat timing, the IR-drop, DRC and LVS runs, the hand-off views,
and the project checks for the SRAM read window (design review R10 and
R11).

## Tools

The flow needs OpenROAD-flow-scripts with OpenROAD and Yosys (with its
built-in `read_slang`), Verilator, KLayout, Python 3 and the sky130A kit
with `sky130_fd_sc_hd` and `sky130_sram_macros` in `$PDK_ROOT`. Sign-off is
the installed command `signoff`, configured in `signoff/`.

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
reference model's unit tests, the lock of the specification's limits, the
testbench with coverage and mutants at both levels, the partition through
global placement with its early sign-off and floorplan checks, and the top's
synthesis with its early sign-off check. It ends with a line that counts
the steps passed and failed.

`make tower_pair-final` builds the partition to GDS, `make tower_pair-abstract`
writes its views, and `make gila_tpg-place` places the top. Each stage runs
again only when the content of its inputs changes.

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, floorplan, constraints, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbenches |
| `model/` | reference model, case generator and its tests |
| `tests/cases/` | generated cases for the testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl hooks by level |
| `scripts/` | CI and the floorplan check |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | run table, run records and layout pictures |
