Release 1.0 (make signoff at fbd34ba)
=====================================

``make signoff`` (``scripts/signoff.sh``) ran once from a clean clone of
commit ``fbd34ba``, with ``NUM_CORES=11`` and an empty build folder, from
09:21 to 14:11 UTC (4 h 50 min, 65 minutes of it in the read-window check). The clone stood beside the
specification's locked limits, so the lock check ran inside it. The run
rebuilt the partition and the top to GDS, ran ``signoff`` at both levels
with ``--record``, the project's checks and ``make handoff``. The release
bars were then run at each level on the same build (``signoff run
signoff/NAME.toml --release``, each with its own ``--out``). The machine
also ran two 4-thread trials during the top's detailed routing (run
records ``eco-06`` and ``cts-02``), which made that stage slower than in
release-1.

The run table names the top's layout ``gila_tpg-route-19``, the sign-off
runs ``tower_pair-signoff-09`` and ``gila_tpg-signoff-08``, and the release
bars ``tower_pair-release-05`` and ``gila_tpg-release-01``. The partition
is signed off. The top is not. Every figure of the top equals that of
release-1's copy with its five feed nets renamed (``gila_tpg-preview-01``),
and its global route and detailed routing repeat release-1's figure for
figure, so the fix at ``f2950e3`` changed nothing else.

Time by stage
-------------

From the flow's logs of the run and its step lines (``scripts/stage_times.py
build LOG``, whose rows are summed here by stage; stages marked "from log
times" run through the flow's ``run`` target, which writes no elapsed
time):

.. list-table::
   :header-rows: 1

   * - Level
     - Stage or step
     - Minutes
   * - ``tower_pair``
     - synthesis, floorplan, global placement, placement, clock tree
     - 3.2
   * - ``tower_pair``
     - global route
     - 1.5
   * - ``tower_pair``
     - detailed route
     - 5.9
   * - ``tower_pair``
     - fill, final and the three timing views (from log times)
     - 7.8
   * - ``gila_tpg``
     - synthesis, floorplan, global placement
     - 1.4
   * - ``gila_tpg``
     - placement (repair of the placed design)
     - 9.6
   * - ``gila_tpg``
     - clock tree
     - 3.7
   * - ``gila_tpg``
     - hold repair after the tree, four sessions (from log times)
     - 0.7
   * - ``gila_tpg``
     - global route with its antenna repair
     - 9.2
   * - ``gila_tpg``
     - repair on the global route, seven sessions (from log times)
     - 3.4
   * - ``gila_tpg``
     - detailed route, 15 iterations at 11 threads
     - 133.3
   * - ``gila_tpg``
     - fill, final and the three timing views
     - 6.5
   * - ``make signoff``
     - partition build, then its sign-off
     - 12.9, 3.8
   * - ``make signoff``
     - top build, then its sign-off
     - 169.9, 20.4
   * - ``make signoff``
     - scan shift, four-state, flat timing, targets, pin metal
     - 8.9, 0.1, 6.2, 0.0, 2.4
   * - ``make signoff``
     - read path, bank clock order, hand-off
     - 64.6, 0.6, 0.2

The count line of ``make signoff`` reads ``signoff: 11 passed, 3 failed``.
The three failures are the top's sign-off, flat timing (setup only) and the
read path on the estimated slow view of the banks.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS tower_pair: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS tower_pair: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL gila_tpg (not signed off): 23 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record
   SIGNOFF FAIL gila_tpg (not signed off): 24 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, faults

The first two lines are the partition's sign-off and its release bars,
the last two the top's. The partition's figures equal those of
``tower_pair-signoff-07``: setup +0.072 ns and hold +0.077 ns, 13,056
synthesized cells, 19.6 mW, the bench's latency of 7 cycles, 100% of lines
and branches covered.

Top
---

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gila_tpg-signoff-08``
   * - setup at ss, ``func``
     - -0.161 ns, 9 of 9,890 endpoints, TNS -0.623 ns
       (``u_read0/entry_b[0]`` to ``u_crossbar/slot_half[151]``)
   * - hold
     - met at every corner and mode, worst +0.016 ns at tt
   * - port skew at ss
     - 0.448 ns (``u_link3/code[27]``), no port register over 500 ps
   * - register clock pins over 150 ps at tt
     - 40 of 4,019, worst 261 ps (``u_crossbar/slot_half[219]``)
   * - data pins over 1 ns of slew at ss
     - 631, worst 1.636 ns (``u_bank5/u_sram/addr1[5]``); 3 pins over
       their capacitance limit
   * - routing markers (router's count)
     - 317 (345): met1 shorts 132, met2 shorts 79, met2 spacing 45, met1
       spacing 44, mcon spacing 14; no open net
   * - DRC markers
     - 66 (m1.2 32, m2.2 29, m1.7 4, ct.2 1)
   * - LVS
     - 51 shorts, the router's met1 and met2 shorts to the rails among them
   * - antenna nets
     - 487
   * - power, bench workload at tt
     - 221.2 mW (banks and partitions 154.5 mW, clock tree 18.1 mW)
   * - static IR drop
     - 0.047% on ``VDD``, 0.046% on ``VSS`` (top only)
   * - bank latency
     - 7 cycles on all 1,024 routes, RTL and gate-level
   * - cells
     - 21,061 synthesized, 32,846 placed in the top

Route
-----

The global route had no overflow after its rip-up iterations (5,474,742
um, as in release-1). The repair on the global route took setup at slow
from -0.774 to +1.065 ns and left hold at +0.063 ns (slow) and +0.050 ns
(fast) or more. Detailed routing, 15 iterations at 11 threads in 2 h 13
min:

.. code-block:: text

   iteration   0      2      4      6     8     10    12   13   14
   violations  93857  61983  17120  8955  5314  1869  868  475  345

The violations lie where release-1's did (run record ``release-1``): the
band's north junction, bank 3's northeast corner and the notch's corner.

.. image:: release-1.0.png

The picture (``flow/common/picture.sh gila_tpg 5_2_route`` with the groups
``u_crossbar/*``, ``u_link*``, ``u_read*`` and ``u_table_access/*``) shows
the routed database before fill. It is the same file as release-1's.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/scan_shift.sh``
     - PASS: six chains on the final netlists, 4,019 flops in the top's
       chain and 2,277 in each partition's, 536 s
   * - ``scripts/four_state.sh``
     - PASS
   * - ``scripts/flat_timing.sh`` with sign-off's parasitics
     - FAIL on setup only: -0.161 ns at slow in ``func`` (TNS -0.623 ns, 9
       endpoints), the same through the partitions' views; hold +0.070 ns
       at slow and +0.020 ns at fast in both modes; at slow the views read
       output hold up to 0.440 ns, through hold up to 0.391 ns and input
       setup up to 0.296 ns more kindly than the flat netlist, every
       boundary slack positive
   * - ``scripts/check_targets.tcl``
     - PASS: static drop 0.054% on ``VDD`` and 0.055% on ``VSS`` over both
       levels, channels 40.00 um at most, 82,362 cells as placed (1.11 of
       the estimate)
   * - ``scripts/pin_metal.py``
     - PASS: 285 of 285 partition pins and 455 of 455 top pins fully drawn
   * - ``scripts/sram_read_window.sh read``
     - FAIL: the estimated slow view misses 15 of the 16 bank ports, worst
       -3.314 ns on bank 2 port 1 (only bank 6 port 0 passes, +0.119 ns);
       the derated typical view passes by +1.304 ns or more
   * - ``scripts/sram_read_window.sh clock``
     - PASS: every bank clock pin after its port's latest read register, by
       0.392 to 0.465 ns at slow and 0.129 to 0.170 ns at fast
   * - ``make handoff``
     - wrote every view from a working tree that ``--record`` had changed
       (``runs/signoff.csv``); its manifest could not name the top's
       sign-off run, which the run table did not hold yet, and named the
       partition's by its figures as ``tower_pair-signoff-08``. It was run
       again in the clone once the run table named this run's rows (see
       below)

Hand-off
--------

After the run table held this run's rows (commit ``badef3a``), the clone
was brought to that commit and ``make handoff`` was run again on the same
build. Its views equal those that the run wrote, file for file (sha256),
and its manifest names the runs:

.. code-block:: text

   commit: badef3a73c4fe7a79a612122be9b9e2a161cb716
   working tree: clean
   tower_pair layout: layout judged by tower_pair-signoff-09
   tower_pair sign-off: tower_pair-signoff-09, SIGNOFF PASS, commit fbd34ba, sources changed since: none
   tower_pair clk insertion delay in the ss_100C_1v60 view, rise: 1.76002 to 1.96797 ns
   gila_tpg layout: gila_tpg-route-19
   gila_tpg sign-off: gila_tpg-signoff-08, SIGNOFF FAIL, commit fbd34ba, sources changed since: none
   gila_tpg clk insertion delay in the ss_100C_1v60 view, rise: 3.85459 to 6.90834 ns
   pin table in the integration notes: matches gila_tpg/gila_tpg_pins.csv

What is open
------------

The top is not signed off. Its misses are those of release-1's renamed
copy: routing, antennas, DRC, LVS shorts, setup at ss on the crossbar's
selection stage, clock-pin slew and data-pin slew, each listed in
``signoff/pending``, with the read window on the estimated slow view of the
banks. The release is handed off from this routed database with those
misses.
