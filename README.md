# Gila-TPG

Gila-TPG is one trigger-primitive unit of a calorimeter backend trigger chip,
in sky130hd at 80.16 MHz. It takes four 64-bit links that carry 32 channels
(eight towers of four depths), linearizes every ADC code through eight SRAM
table banks, routes the 32 results to 32 tower-depth slots through a
crossbar, and sends eight 16-bit trigger primitives every bunch crossing.
The top level `gila_tpg` is an L-shaped block with the eight banks around
the crossbar band, and four instances of the hardened partition `tower_pair`
form the primitives. The partition is signed off; the top is not.

![top level, cells of the routed database of the rebuild release-1 (crossbar blue, link inputs orange, read logic green)](runs/release-1.png)

## Targets and results

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| sign-off of the partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks, in the rebuild from an empty build folder at 1cc1464, with port budgets from the routed top's arrivals and views written per corner with sign-off's extraction, on a GDS whose pins are all drawn in metal; the release bars pass on the same build (29 checks, the lock and the outline goal among them) | rebuild `release-1` (1cc1464), `tower_pair-signoff-07` (164c364) |
| core clock, slow corner, partition | 12.475 ns | +0.072 ns setup, +0.077 ns hold at sign-off on the routed layout | rebuild `release-1`, `tower_pair-signoff-07` |
| partition outline | 312,000 um2 | 650 x 480 um, 312,000 um2 | same |
| core clock, slow corner, top | 12.475 ns | setup -0.161 ns at sign-off on the routed layout (9 of 9,890 endpoints, crossbar selection), +1.065 ns after repair on the global route | rebuild `release-1` (1cc1464) |
| top routing | no overflow, no DRC | global route with no overflow; detailed routing not clean: 93,857 violations after iteration 0, 345 after iteration 14, in 1 h 57 min at 11 threads, most at bank 3's northeast corner, in the band's north junction and at the notch's corner | rebuild `release-1` (1cc1464) |
| top GDS and sign-off | SIGNOFF PASS | not signed off: in the rebuild `release-1` five feed nets named like their buffers stopped seven checks that read the netlist (SIGNOFF FAIL, 15 checks pass; fixed at f2950e3); with those nets renamed in a copy, 22 checks pass (port skew, hold, power, IR, gate-level simulation and equivalence among them) and routing (317 markers), antenna (487 nets), DRC (66 markers), LVS (51 shorts), setup (-0.161 ns at ss), clock-pin slew (261 ps, 40 pins at tt) and data-pin slew (631 pins at ss) fail | rebuild `release-1` (1cc1464), run record `release-1` |
| top outline | 7,447,500 um2 | the L in its 3376 x 2206 um bounding box | floorplan |
| bank access latency | 7 core cycles on every route | 7 on all 1,024 source-to-slot routes on RTL in the rebuild `release-1`; gate-level 7 on the final netlist of route-17, and on release-1's final netlist with the five feed nets renamed | `gila_tpg-signoff-06` (05bf676), run record `release-1` |
| throughput | 2 core cycles per crossing | 2.0 | bench run `workload` (2a81f4e) |
| partition size | near 14,000 cells | 13,056 synthesized | `tower_pair-signoff-07` |
| top size | about 18,000 cells | 21,061 synthesized | synthesis of `gila_tpg-route-15` |
| partition starting utilization | 52% | 52.5% synthesized, 57.4% with scan flops | `scripts/check_targets.tcl` on `gila_tpg-signoff-06` |
| plain channels between partitions | at most 40 um | four channels, the widest 40.00 um | `scripts/check_targets.tcl` on `gila_tpg-signoff-06` |
| static IR drop | 3% per rail over both levels | 0.054% (VDD: partition 0.008%, top 0.047%), 0.055% (VSS), with every top strap an ideal source | `scripts/check_targets.tcl` on `gila_tpg-signoff-06` |
| DRC, LVS, antennas | clean | partition clean at sign-off; top not clean (66 DRC markers, 51 LVS shorts, 487 antenna nets) | rebuild `release-1` |

Figures of the top rest on the banks' typical-only view and are estimates.
Sign-off times the banks on the kit's typical view with a 10% derate. The
project's slow view, characterized from the macro's netlist, misses the
read path on 15 of the 16 bank ports, worst by 3.314 ns on bank 2 port 1,
on the routed layout of the rebuild `release-1` with the flow's SPEF
(pending row `sram-read-window`).
The RTL changed after its freeze at commit `2a81f4e` only in the table read
return (design review R22, commit b97c450), for the band's wiring.

## Status

The partition `tower_pair` is signed off (run `tower_pair-signoff-07`, and
again in the rebuild `release-1`, where its release bars pass too). Its
timing views are written one corner a session with sign-off's extraction,
the top's port slews and derated input checks, and its port budgets come
from the routed top's arrivals (`runs/tower_pair/signoff-06.rst`). Both
levels' GDS are written with the kit's LEF/DEF layer map, which draws every
pin in metal as well as on its pin layer (`runs/tower_pair/signoff-07.rst`).

The top is not signed off, and its route is not clean. The crossbar stays
compact beside the exit channel (run record `route-11`). The repair buffers
after placement are set at a slew margin of 20% (run record `slew-01`), so
the global route has no overflow with the clock nets on the tree's
non-default rules and the flow's own antenna repair after global routing.
Soft blockages at 25% density keep the global placer out of the three
junctions where the band's and the spine's buses turn into the exit
channel (run record `route-17`). Each bank clock pin has its own driver and
delay chain from the read clock gate of its port's latest read register
(design review R26). The clock tree's repair fixes setup only, the port
registers are delayed to the core's mean arrival, and read clock feeds that
cross a bank are buffered round it (run record `skew-01`). Setup, slew and
hold are repaired on the global route, one corner and mode a session.

`make signoff` ran once end to end from an empty build folder, at commit
1cc1464 (run record `release-1`): 4 h 16 min at 11 threads, 1 h 57 min of
it in the top's detailed routing, which ended at 345 violations, and 58
minutes in the read-window check. The port skew is met there. The run found that the
buffers feeding the read clock gates round the banks had output nets of
their own names, which stopped every netlist reader of sign-off and of the
scan shift simulation; the fault is fixed at f2950e3, and the clock-tree and
final stages now stop on such names. With those five nets renamed in a copy
of the final database, hold, port skew, power, IR and the gate-level
simulation pass, and routing, antennas, DRC, LVS shorts, setup at ss
(-0.161 ns, crossbar selection), clock-pin slew and data-pin slew fail. No
release has been made: the release run of `make signoff` at a commit with
the fix is the next step.

The repair on the routed database (`make gila_tpg-eco`) now lays only the
nets it changed, and every other net keeps the route stage's guides. With
sign-off's parasitics of release-1's layout its slow session took setup
from -0.161 to -0.057 ns at sign-off and its router ended at 168
violations against the route stage's 345, but it left two nets of new
buffers open, so it stays outside the chain to the final stage (run record
`eco-05`). Wire values fitted to
sign-off's extraction stopped the global router on an unbuffering move and
are not in the flow (run record `rc-01`).

The project's own checks are written and were each seen to fail on a bad
input: the scan shift simulation (`scripts/scan_shift.sh`), the four-state
simulation (`scripts/four_state.sh`), flat timing across the hierarchy
(`scripts/flat_timing.sh`), the targets that sign-off does not measure
(`scripts/check_targets.tcl`), the SRAM read window
(`scripts/sram_read_window.sh`) and the drawn metal under every signal pin
(`scripts/pin_metal.py`). In the rebuild `release-1` the four-state
simulation and the pin metal pass, and scan shift, flat timing and the
targets fail on the netlist's clashing names. On route-17 scan shift, the
banks' clock order, the targets, the floorplan check and the pin metal
passed, and the read path on the estimated slow view failed on 15 of 16
bank ports (run record `signoff-06`). Every open item is listed in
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
database (`make gila_tpg-eco`) is outside that chain while its router
leaves more violations than the route stage's (run record `eco-05`). Each
stage runs again only when the content of its inputs changes.
`make signoff` rebuilds both levels from an empty build folder, runs
`signoff` at both levels with `--record` and the project's checks, and
prints each step's time; `scripts/stage_times.py build LOG` turns the
flow's logs and that output into a table of minutes by stage.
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
