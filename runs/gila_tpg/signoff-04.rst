Sign-off of route-13 (gila_tpg-signoff-04)
==========================================

``signoff run signoff/gila_tpg.toml -j 14 --record`` at commit ``5344b51``
read the routed database of run ``gila_tpg-route-13`` (3,005
detailed-routing violations, no antenna repair) and the GDS merged from it
by the flow's ``do-gds`` step, with the partition of
``tower_pair-signoff-06``. The top is not signed off.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, equiv, bench, crossings, parasitics,
       corners, gatesim, placement, coverage, macros, exceptions,
       constrained, sdc, power, rtl, mutants
     - pass
   * - slack
     - setup -0.687 ns at ss in ``func`` (26 of 9,890 endpoints, 7.417 ns
       in all; worst ``u_read1/entry_a[0]`` to
       ``u_crossbar/slot_half[261]``); hold -0.039 ns at ff and -0.037 ns
       at tt (10 and 3 endpoints, ``u_link2/code[57]`` to
       ``u_bank5/u_sram/addr1[0]``)
   * - electrical
     - 30 pins over the slew limit at ss, worst ``u_bank3/u_sram/clk0``
       1.956 ns and ``u_bank6/u_sram/clk0`` 1.812 ns against 1 ns; four
       bank ``dout`` pins over their capacitance, worst 33.86 fF against
       27.56 fF
   * - clocks
     - port registers 0.990 ns from the mean at ss (456 of 588 over 0.5 ns)
       and 0.550 ns at tt (65), worst ``u_link1/word1[12]``, early; clock-pin
       slew 290 ps at tt (40 of 4,019 pins over 150 ps, worst
       ``u_read3/lane_tdc[20]``)
   * - grid
     - the supply pins of ``u_read1/_148_`` cut off from ``VDD`` and
       ``VSS``
   * - antenna
     - 1,057 nets over the rule (no repair ran)
   * - routing
     - 2,833 rule markers (``met1`` shorts 1,406, ``met2`` shorts 735,
       ``met1`` spacing 343, ``met2`` spacing 207) and 989 shorts
   * - lvs
     - 138 shorts, one of them ``VDD`` to ``VSS`` at (2309.4, 189.0) um in
       the south strip, and one open in ``u_crossbar/g_bit[2]``
   * - drc
     - 470 markers of the kit's deck: ``m1.2`` 252, ``m2.2`` 145, ``m1.7``
       25, ``m3.2`` 17, ``m2.7`` 13 and 18 of six other rules; the GDS holds
       every shape and cell of the database
   * - ir
     - not computed: ``VDD`` and ``VSS`` are not in one piece (check grid)

The run ended, in 23 minutes at 14 jobs:

.. code-block:: text

   SIGNOFF FAIL gila_tpg (not signed off): 21 passed; failed: grid, routing, antenna, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record

Its figures are in ``runs/signoff.csv``: setup -0.687 ns, hold -0.039 ns,
225.6 mW, 4.86 m of wire, 455,059 um2 of cells, 21,061 cells synthesized.

Against ``gila_tpg-signoff-03`` (route-10): setup from -1.376 to -0.687 ns,
hold from -0.974 to -0.039 ns, the slew misses from 3,841 to 30 pins at
ss, the antenna nets from 1,369 to 1,057 and the LVS shorts from 99 to
138. The port skew is 0.990 ns against 0.924 ns, now led by the link
registers, which come early, and no longer by the read registers.

The gate-level simulation of the bench's ``route`` test on the final
netlist printed ``FIGURE bank_latency_cycles 7`` in all four runs (seeds 1
to 3 and the all-ones run), as on the synthesized netlist and the RTL.

The banks' clock order holds on the routed layout with its SPEF
(``scripts/sram_read_window.sh clock``: every bank 0.07 to 1.37 ns after
its latest read register, both corners), and ``scripts/scan_shift.sh``
passes on the final netlists of both levels.

Project checks on the same layout
---------------------------------

``FLAT_RC=signoff scripts/flat_timing.sh`` (sign-off's parasitics, both
modes, ss and ff) fails with the top itself: setup -0.687 ns at ss in
``func`` (25 endpoints flat, 27 through the partition's views) and hold
-0.039 ns at ff in both modes (16 endpoints flat, 10 through the views).
At the partitions' boundary the flat netlist reads hold on ``u_pair0``'s
outputs 0.032 ns worse than the views (-0.027 ns on ``tp_data[31]`` into
the output register), the optimism listed in row
``partition-view-boundary`` of the open items.

``scripts/check_targets.tcl`` fails: sign-off computed no IR drop, since
the grid is in two pieces, and the cells as placed are 85,630 at all
levels, 1.16 of the estimate of 74,000 (136,300 with physical cells).
