# Gila-TPG

Gila-TPG is one trigger-primitive unit of a calorimeter backend trigger chip,
in sky130hd at 80.16 MHz. It takes four 64-bit links that carry 32 channels
(eight towers of four depths), linearizes every ADC code through eight SRAM
table banks, routes the 32 results to 32 tower-depth slots through a
crossbar, and sends eight 16-bit trigger primitives every bunch crossing.
The top level `gila_tpg` is an L-shaped block with the eight banks around
the crossbar band, and four instances of the hardened partition `tower_pair`
form the primitives.

**Release 1.0 is commit `fbd34ba`** (tag `v1.0`), built and checked by one `make signoff`
from an empty build folder (run record `release-1.0`). The partition is
signed off. **The top is not signed off**: its sign-off gives SIGNOFF FAIL
on routing, antennas, DRC, LVS, setup at the slow corner, clock-pin slew and
data-pin slew, and the release is handed off from that routed database with
every miss listed below and in `signoff/pending`.

![top level of release 1.0, cells of the routed database of run gila_tpg-route-19 (crossbar blue, link inputs orange, read logic green)](runs/release-1.0.png)

## Targets and results

Every figure comes from the release run at commit `fbd34ba` (run record
`release-1.0`) unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| sign-off of the partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks, the lock among them; the release bars pass too (29 checks, the outline goal among them) | `tower_pair-signoff-09`, `tower_pair-release-05` |
| core clock, slow corner, partition | 12.475 ns | +0.072 ns setup, +0.077 ns hold at sign-off on the routed layout | `tower_pair-signoff-09` |
| partition outline | 312,000 um2 | 650 x 480 um, 312,000 um2 | `tower_pair-signoff-09` |
| sign-off of the top | SIGNOFF PASS | **not met**: SIGNOFF FAIL, 23 checks pass (hold, port skew, power, IR, gate-level simulation, equivalence and the lock among them); routing, antenna, DRC, LVS, slack, clocks and electrical fail; the release bars fail on the same seven (24 pass, the record among them) | `gila_tpg-signoff-08`, `gila_tpg-release-01` |
| core clock, slow corner, top | 12.475 ns | **not met**: setup -0.161 ns at ss on the routed layout (9 of 9,890 endpoints, `u_read0/entry_b[0]` to `u_crossbar/slot_half[151]`, the crossbar's selection); hold met at every corner and mode (+0.016 ns worst, at tt) | `gila_tpg-signoff-08` |
| top routing | no overflow, no DRC | global route with no overflow (5.47 m); **detailed routing not clean**: 93,857 violations after iteration 0, 345 after iteration 14; sign-off counts 317 routing markers | `gila_tpg-route-19` |
| DRC, LVS, antennas | clean | partition clean; **top not clean**: 66 DRC markers (m1.2 32, m2.2 29), 51 LVS shorts, 487 antenna nets | `tower_pair-signoff-09`, `gila_tpg-signoff-08` |
| clock-pin slew | 150 ps at tt | partition met; **top not met**: 40 of 4,019 register clock pins over, worst 261 ps (`u_crossbar/slot_half[219]`) | `gila_tpg-signoff-08` |
| data-pin slew | 1 ns | **top not met**: 631 pins over at ss, worst 1.636 ns (`u_bank5/u_sram/addr1[5]`), 3 pins over their capacitance limit | `gila_tpg-signoff-08` |
| port skew with macros | 500 ps | 0.448 ns at ss, no port register over | `gila_tpg-signoff-08` |
| top outline | 7,447,500 um2 | the L in its 3376 x 2206 um bounding box | `gila_tpg-signoff-08` |
| bank access latency | 7 core cycles on every route | 7 on all 1,024 source-to-slot routes, on RTL and in the gate-level simulation of the final netlist | `gila_tpg-signoff-08` |
| throughput | 2 core cycles per crossing | 2.0 | `gila_tpg-signoff-08` |
| power | none given | 221.2 mW in the bench's workload at tt, the four partitions' 19.59 mW each and the banks included | `gila_tpg-signoff-08` |
| partition size | near 14,000 cells | 13,056 synthesized | `tower_pair-signoff-09` |
| top size | about 18,000 cells | 21,061 synthesized | `gila_tpg-signoff-08` |
| cells at all levels | about 74,000 | 82,362 as placed (1.11 of the estimate), without taps, fill, decaps and diodes | `scripts/check_targets.tcl` |
| partition starting utilization | 52% | 52.5% synthesized, 57.4% with scan flops | `scripts/check_targets.tcl` |
| plain channels between partitions | at most 40 um | four channels, the widest 40.00 um | `scripts/check_targets.tcl` |
| static IR drop | 3% per rail over both levels | 0.054% on VDD (partition 0.008%, top 0.047%), 0.055% on VSS, with every top strap an ideal source | `scripts/check_targets.tcl` |

Figures of the top rest on the banks' typical-only view and are estimates.
Sign-off times the banks on the kit's typical view with a 10% derate. The
project's slow view, characterized from the macro's netlist, misses the
read path on 15 of the 16 bank ports, worst by 3.314 ns on bank 2 port 1,
on the release's routed layout with the flow's SPEF (pending row
`sram-read-window`).
The RTL changed after its freeze at commit `2a81f4e` only in the table read
return (design review R22, commit b97c450), for the band's wiring.

## Status

The partition `tower_pair` is signed off. Its timing views are written one
corner a session with sign-off's extraction, the top's port slews and
derated input checks, and its port budgets come from the routed top's
arrivals (`runs/tower_pair/signoff-06.rst`). Both levels' GDS are written
with the kit's LEF/DEF layer map, which draws every pin in metal as well as
on its pin layer (`runs/tower_pair/signoff-07.rst`).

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

`make signoff` took 4 h 50 min at 11 threads in the release run, of which
2 h 13 min in the top's detailed routing and 65 min in the read-window
check (time by stage in run record `release-1.0`). Its count line reads
`signoff: 11 passed, 3 failed`: the top's sign-off, flat timing (setup
only) and the read path on the estimated slow view fail.

On `main` the repair on the routed database (`gila_tpg-eco`) is the stage
before the final one, a slow session and then a fast one, each repairing
setup, slew and hold on the kit's extraction rules for its corner. The
slow session moves the cells off the notch's west edge and splits the
register clock nets whose register pins read over 0.2 ns in its
extraction, with the clone beside its driver. The fast session puts one
antenna diode beside each input that breaks the antenna rule on the routed
wires. No release has been built with the stage. Buffers halfway on long
nets (`ECO_SLEW_LIMIT`) and clock nets split in the clock-tree stage
(`CLOCK_SPLIT_SLEW`) are options that are off, because the first left the
router far above its count without them (run record `eco-08`) and the
second lost setup or overflowed the global route (run records `cts-02`,
`cts-03`).

`make signoff` at commit `cdf8925`, at 12 threads, built the partition in
14 min and the top in 6 h 1 min (run record `make-signoff-01`). The partition gives SIGNOFF PASS
(`tower_pair-signoff-11`). The top's sign-off (`gila_tpg-signoff-10`)
passes 23 checks, hold among them (+0.020 ns), and fails routing, antenna,
DRC, LVS, slack, clocks and electrical: 225 routing markers and 80 shorts
between nets, 37 DRC markers, 37 LVS shorts, 109 antenna nets, setup
-0.085 ns at ss on 5 endpoints, 2 register clock pins over 150 ps (229 ps),
540 data pins over 1 ns of slew at ss and 4 over their capacitance limit.
Each of these items stands in `signoff/pending` under its sign-off key
(`gila_tpg:CHECK:ITEM`) with its figure and cause, and each miss of the
project's own checks under the check's name.

The project's own checks are written and were each seen to fail on a bad
input: the scan shift simulation (`scripts/scan_shift.sh`), the four-state
simulation (`scripts/four_state.sh`), flat timing across the hierarchy
(`scripts/flat_timing.sh`), the targets that sign-off does not measure
(`scripts/check_targets.tcl`), the SRAM read window
(`scripts/sram_read_window.sh`) and the drawn metal under every signal pin
(`scripts/pin_metal.py`). In the release run scan shift, the four-state
simulation, the targets, the pin metal and the banks' clock order pass,
and flat timing and the read path on the estimated view fail. Every open
item is listed in `signoff/pending`.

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
(`gila_tpg-grt`), one corner and mode a session, and the repair on the
routed database (`gila_tpg-eco`), a slow session and then a fast one, as
the last stage before the final one. Each stage runs again only when the
content of its inputs changes.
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
