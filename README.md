# Gila-TPG

Gila-TPG is one trigger-primitive unit of a calorimeter backend trigger chip,
in sky130hd at 80.16 MHz. It takes four 64-bit links that carry 32 channels
(eight towers of four depths), linearizes every ADC code through eight SRAM
table banks, routes the 32 results to 32 tower-depth slots through a
crossbar, and sends eight 16-bit trigger primitives every bunch crossing.
The top level `gila_tpg` is an L-shaped block with the eight banks around
the crossbar band, and four instances of the hardened partition `tower_pair`
form the primitives. The partition is signed off; the top is not.

![top level, cells of the routed database of run gila_tpg-route-16 (crossbar blue, link inputs orange, read logic green)](runs/gila_tpg/route-16.png)

## Targets and results

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| sign-off of the partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks, with port budgets from the routed top's arrivals and views written per corner with sign-off's extraction; the release bars pass too (29 checks, the outline goal among them) | `tower_pair-signoff-06` (6fc19a3), `tower_pair-release-02` (7467422) |
| core clock, slow corner, partition | 12.475 ns | +0.072 ns setup, +0.077 ns hold at sign-off on the routed layout | same |
| partition outline | 312,000 um2 | 650 x 480 um, 312,000 um2 | same |
| core clock, slow corner, top | 12.475 ns | setup -0.782 ns at sign-off on the routed layout (2 of 9,890 endpoints, a reset path into `u_pair1`), +0.116 ns after repair on the global route | `gila_tpg-signoff-05`, `gila_tpg-route-16` |
| top routing | no overflow, no DRC | global route with no overflow; detailed routing not clean: 105,070 violations after iteration 0, 1,489 after iteration 14, in 3 h 36 min at 11 threads, where the exit channel meets the band and along its south edge | `gila_tpg-route-16` (b834325) |
| top GDS and sign-off | SIGNOFF PASS | not signed off: on route-16's GDS setup -0.782 ns (2 endpoints) at ss, hold -0.072 ns (16) at tt, port skew 0.894 ns, clock-pin slew 210 ps at tt, 579 slew misses at ss, 454 antenna nets, 1,382 routing markers, 272 DRC markers, 109 LVS shorts (SIGNOFF FAIL, 23 checks pass, grid and IR among them) | `gila_tpg-signoff-05` (00342f5) |
| top outline | 7,447,500 um2 | the L in its 3376 x 2206 um bounding box | floorplan |
| bank access latency | 7 core cycles on every route | 7 on all 1,024 source-to-slot routes, RTL and gate-level on the final netlist of route-16 | `gila_tpg-signoff-05` (00342f5) |
| throughput | 2 core cycles per crossing | 2.0 | bench run `workload` (2a81f4e) |
| partition size | near 14,000 cells | 13,056 synthesized | `tower_pair-signoff-06` |
| top size | about 18,000 cells | 21,061 synthesized | synthesis of `gila_tpg-route-15` |
| partition starting utilization | 52% | 52.5% synthesized, 57.4% with scan flops | `scripts/check_targets.tcl` on `gila_tpg-signoff-05` |
| plain channels between partitions | at most 40 um | four channels, the widest 40.00 um | `scripts/check_targets.tcl` on `gila_tpg-signoff-05` |
| static IR drop | 3% per rail over both levels | 0.054% (VDD: partition 0.008%, top 0.047%), 0.055% (VSS), with every top strap an ideal source | `scripts/check_targets.tcl` on `gila_tpg-signoff-05` |
| DRC, LVS, antennas | clean | partition clean at sign-off; top not clean (272 DRC markers, 109 LVS shorts, 454 antenna nets) | `tower_pair-signoff-06`, `gila_tpg-signoff-05` |

Figures of the top rest on the banks' typical-only view and are estimates.
Sign-off times the banks on the kit's typical view with a 10% derate. The
project's slow view, characterized from the macro's netlist, misses the
read path on 14 of the 16 bank ports, worst by 3.687 ns on bank 2 port 1,
on the routed layout of run `gila_tpg-route-16` with the flow's SPEF
(pending row `sram-read-window`).
The RTL changed after its freeze at commit `2a81f4e` only in the table read
return (design review R22, commit b97c450), for the band's wiring.

## Status

The partition `tower_pair` is signed off (run `tower_pair-signoff-06`). Its
timing views are written one corner a session with sign-off's extraction,
the top's port slews and derated input checks, and its port budgets come
from the routed top's arrivals (`runs/tower_pair/signoff-06.rst`).

The top is not signed off, and its route is not clean. The crossbar stays
compact beside the exit channel: spreading its slices over the whole exit
channel added 18% of wire and overflowed by 7,532 gcell edges against 240
(run record `route-11`). With the repair buffers after placement set at a
slew margin of 20% in place of 50% (5,534 buffers against 8,852, most of
them in the crossbar's region), the global route has no overflow, with the
clock nets on the tree's non-default rules, the flow's own global-route
procedure and its antenna repair after global routing (run records
`slew-01` and `route-16`). Each bank clock pin has its own driver and delay
chain from the read clock gate of its port's latest read register, set
again on the global route (design review R26). Setup, slew and hold are
repaired on the global route, one corner and mode a session. The repair on
the routed database (`make gila_tpg-eco`) improved setup on route-16 in a
trial, but its fast session stops (run record `eco-03`), so it stays
outside the chain to the final stage. Detailed routing of run `route-16` reached
1,489 violations after iteration 14, against 3,005 for run `route-13`,
in 3 h 36 min at 11 threads (run record `route-16`); the violations gather
where the exit channel meets the band and along its south edge, `met1`
shorts among the crossbar slices' own nets.

The project's own checks are written and were each seen to fail on a bad
input: the scan shift simulation (`scripts/scan_shift.sh`), the four-state
simulation (`scripts/four_state.sh`), flat timing across the hierarchy
(`scripts/flat_timing.sh`), the targets that sign-off does not measure
(`scripts/check_targets.tcl`) and the SRAM read window
(`scripts/sram_read_window.sh`). On the routed top of run `route-16`, scan
shift, the four-state simulation, the banks' clock order, the targets and
the floorplan check pass; the read path on the estimated slow view fails on
14 of 16 bank ports, and flat timing with sign-off's parasitics of run
`gila_tpg-signoff-05` fails with the top (setup -0.515 ns on 64 endpoints,
hold -0.037 ns). `make signoff` has not yet been run end to end from an empty build
folder, and no release has been made: the best routed top database is that
of route-16, which is not clean. Every open item is listed in
`signoff/pending`.

## Tools

The flow needs OpenROAD-flow-scripts with OpenROAD and Yosys (with its
built-in `read_slang`), Verilator, KLayout, Python 3 and the sky130A kit
with `sky130_fd_sc_hd` and `sky130_sram_macros` in `$PDK_ROOT`, Icarus
Verilog 13 for the scan shift and four-state simulations, OpenSTA (`sta`)
for flat timing, and ngspice for the estimated slow view of the banks.
Sign-off is the installed command `signoff`, configured in `signoff/`.

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
reference model's unit tests, the lock of the specification's limits, the
testbench with coverage and mutants at both levels, the partition through
global placement with its early sign-off and floorplan checks, and the top's
synthesis with its early sign-off check. In CI the top's synthesis reads
early views of the partition, written from its clock-tree database
(`make tower_pair-early_abstract`), so CI does not route the partition. It
ends with a line that counts the steps passed and failed.

`make tower_pair-final` builds the partition to GDS, `make tower_pair-abstract`
writes its views from the routed layout, one corner a session, and
`make gila_tpg-final` builds the top, with hold repaired after the clock
tree (`gila_tpg-hold`) and setup, slew and hold repaired on the global route
(`gila_tpg-grt`), one corner and mode a session. The repair on the routed
database (`make gila_tpg-eco`) is outside that chain: on route-16 its fast
session stops at its first repair command (run record `eco-03`). Each
stage runs again only when the content of its inputs changes. `make signoff` rebuilds both levels from an
empty build folder, runs `signoff` at both levels with `--record` and the
project's checks, and prints each step's time, and
`make handoff` writes the hand-off views (GDS, LEF, Liberty at three
corners, netlists, SPEF, SDC and the pin order) into `build/handoff`.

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
