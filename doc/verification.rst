Gila-TPG verification
=====================

The design is verified by a self-checking top-level testbench written from
the Gila-TPG specification and interface description, by two extra benches,
and by a reference model in Python whose generated cases one run of the
testbench replays. The sign-off command runs the benches on the RTL, with
coverage and mutants, and on the synthesized and final netlists, at both
levels.

Testbench
---------

``tb/gila_tpg_tb.sv`` drives the four links, ``bx_phase`` and an AXI4-Lite
master on the ``aclk`` edges, and keeps its own crossing-level expectation
(``tb/gila_tpg_bench_pkg.sv``): the tables, map and partition configuration
as written over AXI, the aligner's judgement of the link words on the pins,
the tower arithmetic, the peak rule, the compression, the error window of
crossings *n* - 1 to *n* + 2 and the primitive format. It compares
``tp_data`` word 0 of crossing *n* at core edge *t(n)* + 20 and word 1 one
cycle later, requires ``tp_valid`` to be equal in both cycles of every
crossing, and expects zero primitives while the mask is set. An AXI monitor
checks that every accepted transfer gets one response and that no handshake
completes while the logic behind the port is in reset.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - sustained random pulses with tables, map and configuration loaded;
       prints ``FIGURE cycles_per_crossing`` and gives the activity for
       power
   * - ``route``
     - 32 rotated maps written while masked, so that every source reaches
       every slot, with codes whose bit 0 and TDC change every crossing;
       prints ``FIGURE bank_latency_cycles``
   * - ``tables``
     - reset values, table load and read-back in all banks with byte
       strobes, register read-back, SLVERR on misaligned and unmapped
       addresses, accesses refused while running
   * - ``resets``
     - each reset alone in mid-traffic, both together, at their minimum
       lengths, from a random state, in each cycle of a crossing and of an
       AXI write and read, and an access in the first cycle after each
       reset
   * - ``link_errors``
     - CRC errors, missing valids, crossing-number mismatches and a link one
       cycle late, the status registers and the saturation of ERRORS
   * - ``config_writes``
     - map, table and configuration writes while running and while masked,
       the unmasking gap, and a configuration rewrite right after the mask
       is set (Gila-TPG design review, item R15)
   * - ``pulses``
     - isolated pulses, equal neighbours, plateaus, the compression
       breakpoints, the TDC window edges and the fraction thresholds at
       equality
   * - ``model_cases``
     - the reference model's ``random``, ``errors`` and ``extremes`` cases
       from ``tests/cases``, 512 crossings each

The extra bench ``tb/tower_pair_tb.sv`` drives one partition with random
data on its slot inputs in the cycles between loads, which the top never
does (three seeds). The extra bench ``tb/gila_tpg_mode_tb.sv`` checks the
reset bypass in test mode (two seeds) and LAST_BX after a core reset.

Latency figure
--------------

The bench sees only the pins, so the bank access latency (E0 to E7) is
derived. For each pulse of the ``route`` run it finds the crossing whose
primitive carries the pulse and counts the core cycles from link word 0 of
the pulse's crossing on the pins to ``tp_data`` word 0 of that primitive. It
subtracts 13 cycles, which the specification fixes (one from the pins to
E0, 11 in the partition and one to the output register), and requires the
result to be seven for every source and slot. In the release run's
sign-off (run ``gila_tpg-signoff-08``) all 1,024 routes gave seven, on the
RTL and on the final netlist.

Reference model
---------------

``model/gila_tpg_model.py`` computes the expected primitives of a sequence
of crossings from link words, tables, map, partition configuration and
``EF_THRESHOLDS``. ``model/make_cases.py`` writes the cases, and
``model/test_model.py`` checks the model against values worked out by hand
from the specification and checks that the committed cases are current.

Continuous integration
----------------------

``make ci`` (``scripts/ci.sh``) runs the checks of every landing and ends
with one count line. The top's synthesis needs timing views and a LEF of the
partition. In CI it reads early views, written from the partition's
clock-tree database with one corner loaded at a time (``make
tower_pair-early_abstract``, into ``build/tower_pair/early_abstract``), and
the partition is not routed. The top's early sign-off check reads the same
views. The full flow and ``make signoff`` read the views of the routed
partition. The synthesis stage's stamp covers the views it read, and the top
is synthesized again when they change.

The step times below come from ``.ci/run`` in a clean clone of commit
``024b3a0`` with the early views, an empty home folder and three threads,
which gave "ci: 9 passed, 0 failed". With the views of the routed partition
the same run took 2,755 s, 1,185 s of it in the partition's detailed route,
which is why CI reads the early views. CI has not been timed on a later
commit.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - ``model-tests`` and ``lock``
     - 1
   * - ``tower_pair-function``
     - 230
   * - ``gila_tpg-function``
     - 1,017
   * - ``tower_pair-global-place``
     - 153
   * - ``tower_pair-early`` and ``tower_pair-floorplan``
     - 27
   * - ``gila_tpg-synth``
     - 210
   * - ``gila_tpg-early``
     - 24
   * - Total
     - 1,662

The benches with coverage and mutants take most of the time.

Sign-off results
----------------

The function checks below come from the release run's sign-off runs
``gila_tpg-signoff-08`` and ``tower_pair-signoff-09``.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Coverage
     - Mutants
     - Survivors
   * - ``gila_tpg`` (run ``gila_tpg-signoff-08``)
     - 8 runs and 3 extra runs pass
     - pass, 100% of lines and 99.55% of branches
     - pass, 29 of 30 and 15 of 20 in control logic
     - 15, 100, 101, 106, 107, 109
   * - ``tower_pair``, tested through the top bench and its own (run
       ``tower_pair-signoff-09``)
     - pass
     - pass, 100% of lines and of branches
     - pass, 30 of 30 and 20 of 20 in control logic
     - none

The top's six survivors are judged to change nothing at the pins under any
stimulus that the specification allows. Mutants 15 and 107 change the crossbar's valid
bit only in the cycles after E6 and E4, in which ``bx_q`` is high and the
slot register does not read it. Mutants 101 and 106 hold the partition's
input and output registers loading every cycle, which the top cannot show
because its slot registers load once per crossing, and the partition bench
catches them at its own level. Mutants 100 and 109 remove an enable in the
aligner's valid pipeline that is redundant while ``bx_phase`` alternates.

At the release bars only the design's own bench counts, which for the
partition is the top's bench, and there mutant 92 of the partition
survives (run ``tower_pair-release-05``): it shifts ``slot_error`` into
``error_history`` in the cycles where ``load[0]`` is low instead of the
cycle where it is high. It changes nothing at the top's pins. The slot
register loads ``slot_error`` only at the E6 edge, so the flag holds over a
crossing's ``slot_valid`` cycle and the cycle after it; the crossbar sends
the flag for every crossing that is not valid, so from within three cycles
of a core reset until the first crossing ``slot_error`` is 1, and both
versions hold 1111 at the first ``slot_valid``; after it the mutant shifts
the same held flag one cycle later, and ``window_error``, the only reader,
loads one cycle after that, so it reads the same history in every cycle.
This argument is from the RTL and is not a proof. The partition's own bench
kills the mutant: its test ``error_window`` (``+test=error_window``) drives
the flag in the ``slot_valid`` cycle only and its inverse in the next, and
resets the partition in mid-traffic with ``slot_error`` low before the
first crossing, both of which the partition's interface allows. It passes
on the RTL and gives 44 failures on a copy with the mutation made by hand,
and with it sign-off's mutant check catches mutant 92 by that test
(``signoff run signoff/tower_pair.toml --only bench,coverage,mutants`` on
the proposed configuration, run ``xmut92``).

The partition is signed off. Its whole run in the release run
(``signoff run signoff/tower_pair.toml --record``, run
``tower_pair-signoff-09``, commit ``fbd34ba``) gave SIGNOFF PASS with 28
checks, the lock and the gate-level simulation of the benches among them,
with +0.072 ns of setup and +0.077 ns of hold. The release bars pass with
29 checks (run ``tower_pair-release-05``). The top is not signed
off. Its sign-off in the release run, ``gila_tpg-signoff-08`` on the GDS of
run ``gila_tpg-route-19``, gave SIGNOFF FAIL with 23 checks passed, and
routing, antenna, drc, lvs, slack, clocks and electrical failed (run
record ``release-1.0``). Its gate-level runs of the bench's ``route`` test
on the final netlist printed a bank latency of 7 cycles, and every
gate-level run passed. Each miss stands in ``signoff/pending`` with its
figure.

Project checks
--------------

The checks below cover what sign-off does not. ``make signoff``
(``scripts/signoff.sh``) rebuilds both levels from an empty build folder and
runs sign-off and every check below but the floorplan check. Each check was
seen to fail on the input given in the table. The results in the table are
those of the release run at commit ``fbd34ba`` (run record
``release-1.0``), except the four-state simulation, which runs on the RTL,
and the floorplan check.

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Last result
     - Seen to fail on
   * - ``scripts/scan_shift.sh``
     - Shifts a pseudo-random pattern through each chain in Icarus with the
       kit's cell models (flops switch 1 ns after their clock, other cells
       have no delay), the partition alone and the top flat with its four
       partitions, and compares each chain's length with its count of scan
       flops
     - all six chains pass on the final netlists of run
       ``gila_tpg-route-19`` and of the partition of
       ``tower_pair-signoff-09`` (4,019 and 2,277 flops)
     - a cut, swapped or inverted link, an open ``SCD``, a missing netlist
   * - ``scripts/four_state.sh``
     - Starts both levels from all-X in Icarus, releases each reset after
       its minimum length, and requires every control output and the
       primitives to be known for 200 cycles and through a register write
       and two reads
     - all six runs pass on the RTL, two of the partition and four of the
       top
     - a removed reset of ``s_axi_bvalid`` or of the partition's
       ``tp_valid``
   * - ``scripts/flat_timing.sh``
     - Times the top with the four partitions as their own netlists and
       SPEF, one ``sta`` run for each mode and corner, and compares the
       boundary with the partition's timing views
     - fails on the final netlists of run ``gila_tpg-route-19`` with the
       parasitics of ``gila_tpg-signoff-08``, as the top does: setup
       -0.161 ns at slow in ``func`` (9 endpoints, the same through the
       partition's views), with hold met at slow and fast in both modes
     - a missing cell, an unannotated net, a missing SPEF, negative slack
   * - ``scripts/check_targets.tcl``
     - Holds the plain channels between the partitions to 40 um and the two
       levels' static drop to 3% per rail, and reports the partition's
       starting utilization and the cells as placed
     - passes on runs ``gila_tpg-signoff-08`` and
       ``tower_pair-signoff-09``: drop 0.054% on ``VDD`` and 0.055% on
       ``VSS``, channels 40.00 um, 82,362 cells at all levels (1.11 of the
       estimate of 74,000)
     - a moved partition, a missing bank, a drop over 3%
   * - ``scripts/check_floorplan.tcl``
     - Holds the placed databases to the targets of the Top-level
       floorplan, section Floorplan check
     - passes on the partition in CI, and on the placement that run
       ``gila_tpg-route-17`` was built from (4,019 scan flops, no cell in
       a keep-out or plain channel). ``make signoff`` does not run it, so
       it has no result on the release run
     - a flipped bank, a moved partition (run record ``place-01``)
   * - ``scripts/sram_read_window.sh read``
     - Times every bank port's read path at the slow corner on a slow view
       characterized from the kit's netlist in ngspice and on the derated
       typical view
     - fails on the routed layout of run ``gila_tpg-route-19`` (the flow's
       parasitics): 15 of the 16 ports miss on the estimated view, worst
       -3.314 ns on bank 2 port 1, and the typical view passes by at least
       +1.304 ns
     - the design itself, on the estimated view
   * - ``scripts/sram_read_window.sh clock``
     - Compares each bank's clock-pin arrival with its latest read
       register, slow and fast corner each loaded alone
     - passes on the routed layout of run ``gila_tpg-route-19`` (the
       flow's parasitics): every bank 0.392 to 0.465 ns after its latest
       read register at slow and 0.129 to 0.170 ns at fast
     - the clock-tree database of run ``gila_tpg-route-13`` with bank 3's
       clock pins moved ahead of its five delay cells: bank 3 clocked 1.581
       ns (slow) and 0.567 ns (fast) before its latest read register, two
       failures, exit status 1
   * - ``scripts/pin_metal.py``
     - Measures the drawn metal under every signal pin of a level's GDS
       against the pin's rectangle in the DEF
     - passes on the GDS of run ``gila_tpg-route-19`` (455 of 455 pins fully
       drawn) and of the partition of ``tower_pair-signoff-09`` (285 of 285)
     - the partition's GDS of ``tower_pair-signoff-06``, written with the
       platform's layer map: 0 of 285 pins fully drawn, exit status 1

The four-state run has every reset asserted together or ``axi_rst_n``
first, the order that the Gila-TPG integration notes (section Resets)
require of a four-state simulation, because the core reset waits for the
AXI slave to be idle, which is unknown until ``axi_rst_n`` acts. If
``axi_rst_n`` acts only after the synchronized ``rst_n`` has risen again,
as when ``rst_n`` is low for 16 cycles and ``axi_rst_n`` falls 12 cycles
after it, the core reset never asserts in such a simulation, and the AXI
responses, ``s_axi_rdata`` and ``tp_data`` stay unknown after the resets.
From any two-state start the reset completes as specified. This is a limit
of four-state simulation, listed here as a weakness. The run simulates a
copy of the kit's SRAM model that declares its memory before the first use
and prints nothing at each access, because Icarus 13 rejects the original,
and behaves as the original otherwise.

The scan shift simulation proves connectivity and the shift controls, not
shift timing, and does not simulate capture. No chain passes through the
banks, which it simulates as a stand-in with unknown read data, so the
result also shows that shifting does not depend on them.
