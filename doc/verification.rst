Gila-TPG verification
=====================

The design is verified by a self-checking top-level testbench written from
the Gila-TPG specification and interface description, by two extra benches,
and by a reference model in Python whose generated cases one run of the
testbench replays. The sign-off command runs the benches on the RTL, with
coverage and mutants, at both levels.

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
       is set (design review R15)
   * - ``pulses``
     - isolated pulses, equal neighbours, plateaus, the compression
       breakpoints, the TDC window edges and the fraction thresholds at
       equality
   * - ``model_cases``
     - the reference model's ``random``, ``errors`` and ``extremes`` cases
       from ``tests/cases``, 512 crossings each

The extra bench ``tb/tower_pair_tb.sv`` drives one partition with random
data on its slot inputs in the cycles between loads, which the top never
does. The extra bench ``tb/gila_tpg_mode_tb.sv`` checks the reset bypass in
test mode and LAST_BX after a core reset.

Latency figure
--------------

The bench sees only the pins, so the bank access latency (E0 to E7) is
derived. For each pulse of the ``route`` run it finds the crossing whose
primitive carries the pulse and counts the core cycles from link word 0 of
the pulse's crossing on the pins to ``tp_data`` word 0 of that primitive. It
subtracts 13 cycles, which the specification fixes (one from the pins to
E0, 11 in the partition and one to the output register), and requires the result to be seven
for every source and slot. In every run so far all 1,024 routes gave seven.

Reference model
---------------

``model/gila_tpg_model.py`` computes the expected primitives of a sequence
of crossings from link words, tables, map, partition configuration and
``EF_THRESHOLDS``. ``model/make_cases.py`` writes the cases, and
``model/test_model.py`` checks the model against values worked out by hand
from the specification and checks that the committed cases are current.

Continuous integration
----------------------

``make ci`` runs the checks of every landing and ends with one count line.
The top's synthesis needs timing views and a LEF of the partition. In CI it
reads early views, written from the partition's clock-tree database one
corner a session (``make tower_pair-early_abstract``, into
``build/tower_pair/early_abstract``), and the partition is not routed. The
top's early sign-off check reads the same views. The full flow and ``make
signoff`` read the views of the routed partition. The synthesis stage's
stamp covers the views it read, and the top is synthesized again when they
change.

The times below come from two runs of ``.ci/run`` in a clean clone with an
empty home folder and three threads. Both gave "ci: 9 passed, 0 failed".
The first is commit ``024b3a0``, which routes the partition for the views,
and the second is the same commit with the early views.

.. list-table::
   :header-rows: 1

   * - Step
     - Routed views (s)
     - Early views (s)
   * - ``model-tests`` and ``lock``
     - 1
     - 1
   * - ``tower_pair-function``
     - 205
     - 230
   * - ``gila_tpg-function``
     - 963
     - 1,017
   * - ``tower_pair-global-place``
     - 116
     - 153
   * - ``tower_pair-early`` and ``tower_pair-floorplan``
     - 21
     - 27
   * - ``gila_tpg-synth``
     - 1,426
     - 210
   * - ``gila_tpg-early``
     - 23
     - 24
   * - Total
     - 2,755
     - 1,662

With routed views, ``gila_tpg-synth`` spends 1,185 s in the partition's
detailed route. The benches with coverage and mutants take most of the
remaining time.

Sign-off results
----------------

The figures below come from ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants`` as ``make ci`` runs it, in a clean
clone of commit ``742ef5f``.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Coverage
     - Mutants
     - Survivors
   * - ``gila_tpg``
     - 8 runs and 3 extra runs pass
     - pass, 100% of lines and 98.2% of branches
     - pass
     - 15, 100, 101, 106, 107, 109
   * - ``tower_pair`` (tested through the top bench and its own)
     - pass
     - pass
     - pass
     - none

The top's figures come from the same command on commit ``55d0cae``, which
has the half-width crossbar. Its six survivors were judged to change
nothing at the pins under any stimulus that the specification allows.
Mutants 15 and 107 change the crossbar's valid bit only in the cycles after
E6 and E4, in which ``bx_q`` is high and the slot register does not read
it. Mutants 101 and 106 hold the partition's input and output registers
loading every cycle, which the top cannot show because its slot registers
load once per crossing; the partition bench catches them at its own level.
Mutants 100 and 109 remove an enable in the aligner's valid pipeline that
is redundant while ``bx_phase`` alternates.

The whole sign-off run of the routed partition (``signoff run
signoff/tower_pair.toml --record``, commit ``c13da69``) gave SIGNOFF PASS
with 27 checks, the gate-level simulation of the benches among them. The
top's whole run is recorded in the README with its open items.

Project checks
--------------

The checks below cover what sign-off does not. Each was seen to fail on a
bad input, given in the table.

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Result
     - Seen to fail on
   * - ``scripts/scan_shift.sh``
     - Shifts a pseudo-random pattern through each chain in Icarus with the
       kit's cell models (flops delayed 1 ns, other cells zero delay), the
       partition alone and the top flat with its four partitions, and
       compares each chain's length with its count of scan flops
     - all six chains pass on the routed partition and the placed top of
       commit ``8240517`` (2,277 and 4,479 flops), 8 minutes
     - a cut, swapped or inverted link, an open ``SCD``, a missing netlist
   * - ``scripts/four_state.sh``
     - Starts both levels from all-X in Icarus, releases each reset after
       its minimum length, and requires every control output and the
       primitives to be known for 200 cycles and through a register write
       and two reads
     - pass, about 10 s
     - a removed reset of ``s_axi_bvalid`` or of the partition's
       ``tp_valid``
   * - ``scripts/flat_timing.sh``
     - Times the top with the four partitions as their own netlists and
       SPEF, one ``sta`` session per mode and corner, and compares the
       boundary with the partition's timing views
     - the routed partition alone reads +0.363 ns setup and +0.067 ns hold
       with sign-off's parasitics; the top is recorded in the README
     - a missing cell, an unannotated net, a missing SPEF, negative slack
   * - ``scripts/check_targets.tcl``
     - Holds the plain channels between the partitions to 40 um and the two
       levels' static drop to 3% per rail, and reports the partition's
       starting utilization (52.5%) and the cells as placed
     - recorded in the README
     - a moved partition, a missing bank, a drop over 3%
   * - ``scripts/check_floorplan.tcl``
     - Holds the placed databases to the floorplan and scan targets of the
       floorplan description
     - passes on both levels in CI
     - a flipped bank, a moved partition

The four-state run has every reset asserted together or ``axi_rst_n``
first. When ``axi_rst_n`` falls 7 or 8 core cycles after ``rst_n``,
``tp_valid`` and ``tp_data`` are unknown for one or two cycles after the
release, because the core reset waits for the AXI slave to be idle, which
is unknown until ``axi_rst_n`` acts. From any two-state start the reset
completes as specified. This is a limit of the four-state run, listed here
as a weakness. The scan shift simulation proves connectivity and the shift
controls, not shift timing, and does not simulate capture.
