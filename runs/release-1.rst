Rebuild from an empty build folder (release-1)
==============================================

``make signoff`` (``scripts/signoff.sh``) ran once from a clean clone of
commit ``1cc1464``, with ``NUM_CORES=11``, an empty ``HOME`` and an empty
build folder, from 03:36 to 07:52 UTC (4 h 16 min, 58 minutes of it in the
read-window check). It rebuilt the partition and the top to GDS,
ran ``signoff`` at both levels with ``--record`` and then the project's
checks. The partition signs off again and passes its release bars. The top
does not sign off, and the run found a fault in the top's clock-tree stage
that breaks every tool that reads its netlist, so no release was made from
it. The fault is fixed at commit ``f2950e3``. The run table names the
run's top layout ``gila_tpg-route-18``, its sign-off runs
``tower_pair-signoff-08`` and ``gila_tpg-signoff-07``, the partition's
release bars ``tower_pair-release-04``, and the sign-off of a copy with the
faulty names changed ``gila_tpg-preview-01``.

Time by stage
-------------

From the flow's logs of the run (``scripts/stage_times.py``, whose output
this table is; stages marked "from log times" run through the flow's
``run`` target, which writes no elapsed time):

.. list-table::
   :header-rows: 1

   * - Level
     - Stage or step
     - Minutes
   * - ``tower_pair``
     - synthesis, floorplan, global placement, placement, clock tree
     - 3.0
   * - ``tower_pair``
     - global route
     - 1.3
   * - ``tower_pair``
     - detailed route
     - 5.4
   * - ``tower_pair``
     - fill, final and the three timing views (from log times)
     - 7.0
   * - ``gila_tpg``
     - synthesis, floorplan, global placement
     - 1.5
   * - ``gila_tpg``
     - placement (repair of the placed design, 5,584 buffers)
     - 9.8
   * - ``gila_tpg``
     - clock tree
     - 3.8
   * - ``gila_tpg``
     - hold repair after the tree, four sessions (from log times)
     - 0.7
   * - ``gila_tpg``
     - global route with its antenna repair
     - 8.8
   * - ``gila_tpg``
     - repair on the global route, seven sessions (from log times)
     - 3.3
   * - ``gila_tpg``
     - detailed route, 15 iterations at 11 threads
     - 117.4
   * - ``gila_tpg``
     - fill, final and the three timing views
     - 6.9
   * - ``make signoff``
     - partition build, then its sign-off
     - 12.2, 3.0
   * - ``make signoff``
     - top build, then its sign-off
     - 154.1, 19.1
   * - ``make signoff``
     - scan shift, four-state, flat timing, targets, pin metal
     - 0.3, 0.1, 5.7, 0.1, 2.0
   * - ``make signoff``
     - read path, bank clock order, hand-off
     - 58.3, 0.6, 0.2

Partition
---------

.. code-block:: text

   SIGNOFF PASS tower_pair: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record

The lock check had nothing to compare within the run, since the clone
stood where the specification's locked limits were not beside it. The
release bars, run on the same build with the locked limits in reach
(``signoff run signoff/tower_pair.toml -j 4 --release --out
build/signoff/tower_pair_release``), pass with the lock:

.. code-block:: text

   SIGNOFF PASS tower_pair: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Every figure equals that of ``tower_pair-signoff-07``: setup +0.072 ns and
hold +0.077 ns, 13,056 synthesized cells, 19.6 mW, the bench's latency of 7
cycles.

Top
---

.. code-block:: text

   SIGNOFF FAIL gila_tpg (not signed off): 15 passed; failed: gatesim, equiv, rtl, structure, crossings, routing, antenna, power, ir, drc, lvs, parasitics, slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record

The gate-level simulation, equivalence, RTL comparison, structure,
crossings, power and IR checks stopped where Yosys reads the final netlist:

.. code-block:: text

   final.v:111293: ERROR: Cannot add cell `\u_read0/u_read_b_gate/u_cell_north_feed' because a signal with the same name was already created

The clock-tree stage (``flow/gila_tpg/post_cts.tcl``) names each buffer
that feeds a read clock gate round a bank after the gate, and gave its
output net the same name. Five such buffers were placed. In the written
netlist a cell and a wire then share a name, which Yosys and Icarus refuse,
and sign-off's parasitics did not map onto those five nets ("5 of 30628
loaded nets have no or partial parasitics"). On the feed of
``u_read0/u_read_b_gate/u_cell_north`` the missing wire made the launch
clock of ``u_read0/lane_tdc[13]`` 1.26 ns earlier than its neighbour's in
the scan chain, which sign-off read as the worst hold miss (-0.344 ns at
ss). Commit ``f2950e3`` names the nets apart, and the clock-tree and final
stages now stop on any net that shares a cell's name
(``check_unique_names`` in ``flow/common/checks.tcl``, seen to fail on this
run's final database with the five nets, and to pass on route-17's).

To see what the run would give without the fault, the five nets were
renamed in a scratch copy of the final database (nothing else changed, and
the GDS is the run's) and signed off there at 4 threads
(``build/signoff/preview`` of that copy, not a release run):

.. code-block:: text

   SIGNOFF FAIL gila_tpg (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical, levels, record; not applicable: frozen, rebuilt, faults

``levels`` and ``record`` fail there only because the copy has no sign-off
of the partition beside it and its run table holds route-17's power.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-06`` (``route-17``)
     - this run, final database
     - this run, nets renamed
   * - setup at ss, ``func``
     - -0.307 ns (26 endpoints)
     - -0.161 ns (9 endpoints, ``u_read0/entry_b[0]`` to
       ``u_crossbar/slot_half[151]``)
     - the same
   * - hold at ss, tt, ff
     - -0.074, -0.007, -0.016 ns
     - -0.344, -0.254, -0.150 ns (scan path across the feed)
     - +0.016 ns worst, every corner and mode met
   * - port skew at ss
     - 0.648 ns, 157 of 588 over
     - met
     - met
   * - clock-pin slew at tt
     - 263 ps, 39 pins
     - 261 ps, 40 pins (``u_crossbar/slot_half[219]``)
     - the same
   * - data pins over 1 ns of slew at ss
     - 481
     - 631 (worst 1.636 ns, ``u_bank5/u_sram/addr1[5]``)
     - the same
   * - antenna nets
     - 497
     - 487
     - the same
   * - routing markers (router's count)
     - 440 (475)
     - 317 (345)
     - the same
   * - DRC markers
     - 80
     - 66 (m1.2 32, m2.2 29, m1.7 4, ct.2 1)
     - the same
   * - LVS shorts
     - 57
     - 51
     - 51
   * - power
     - 220.7 mW
     - not measured
     - 142.9 mW
   * - gate-level bank latency
     - 7 cycles
     - not run
     - 7 cycles (gate-level simulation passed)

The bench's latency on RTL is 7 cycles on every route in both runs.

Route
-----

The global route had no overflow after its 50 rip-up iterations (5.47 m,
2,959 diodes and 1,637 jumpers from the antenna repair, 21 violations left
there). The repair on the global route took setup at slow from -0.774 to
+1.065 ns and left hold at +0.063 ns (slow) and +0.050 ns (fast) or more,
the same as trial ``next-01``. Detailed routing:

.. code-block:: text

   iteration   0      2      4      6     8     10    12    13   14
   violations  93857  61983  17120  8955  5314  1869  868   475  345

345 violations remain after iteration 14 (228 shorts, 103 metal spacing, 14
cut spacing; 198 on ``met1`` and 130 on ``met2``), 82 of them in the three
junction boxes: 65 in the band's north box, about 86 in and west of the
spine's box at bank 3's northeast corner, and 33 at the notch's corner.
487 nets break the antenna rule.

The 33 at the notch's corner stand where route-17 had them too: metal and
contact spacing to the notch's obstruction at x = 2,035.8 um, from cells
whose rows end at the notch's west edge (output buffers and output
registers of ``tp_data``). Rows ending two sites short of that edge kept
every cell 0.96 um from it in a trial from the floorplan, but its global
route then ended with 75 overflowed gcell edges in a channel between banks
far from the notch (x 718 um, y 511 um) and the flow stopped (GRT-0116), so
the change was not kept.

.. image:: release-1.png

The picture (``flow/common/picture.sh gila_tpg 5_2_route`` with the groups
``u_crossbar/*``, ``u_link*``, ``u_read*`` and ``u_table_access/*``) shows
the routed database before fill.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/scan_shift.sh``
     - FAIL: Icarus refused the top's netlist (the five names)
   * - ``scripts/four_state.sh``
     - PASS
   * - ``scripts/flat_timing.sh`` with sign-off's parasitics
     - FAIL: five nets partly annotated; setup -0.161 ns, hold -0.344 ns
       at slow and -0.150 ns at fast
   * - ``scripts/check_targets.tcl``
     - FAIL: no IR figure of the top, since the IR check had stopped; the
       cell count is 82,362
   * - ``scripts/pin_metal.py``
     - PASS: 285 of 285 partition pins and 455 of 455 top pins fully drawn
   * - ``scripts/sram_read_window.sh read``
     - FAIL: the estimated slow view (28 minutes to characterize) misses
       15 of the 16 bank ports, worst -3.314 ns on bank 2 port 1 (route-17:
       -3.162 ns); the timer's warnings on the clashing names fail it too
   * - ``scripts/sram_read_window.sh clock``
     - FAIL on the timer's 1,001 warnings about the clashing names; the
       order itself holds, every bank clock pin after its port's latest
       read register (by 0.265 to 0.459 ns at slow, 0.086 to 0.163 ns at
       fast)
   * - ``make handoff``
     - wrote every view, from a working tree that ``--record`` had changed
       (``runs/signoff.csv``); the top's views carry the faulty names and
       are not handed off

What is open
------------

No release was made from this run. The next rebuild from an empty folder,
at a commit with the fix, is the release run. Without the fault the top
still fails routing, antenna, DRC, LVS (router shorts to the rails),
setup at ss on the crossbar's selection stage, clock-pin slew and data-pin
slew, each listed in ``signoff/pending``.
