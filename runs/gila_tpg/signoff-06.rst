Sign-off of route-17 (gila_tpg-signoff-06)
==========================================

``signoff run signoff/gila_tpg.toml -j 14 --record`` at commit ``05bf676``
read the routed database of run ``gila_tpg-route-17`` (475
detailed-routing violations) and its GDS, written with the kit's layer map,
with the partition of ``tower_pair-signoff-07``. It took 17 minutes. The
top is not signed off.

.. code-block:: text

   SIGNOFF FAIL gila_tpg (not signed off): 23 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-05`` (``route-16``)
     - ``signoff-06`` (``route-17``)
   * - setup at ss, ``func``
     - -0.782 ns (2 endpoints, reset into ``u_pair1``)
     - -0.307 ns (26 endpoints, crossbar selection)
   * - hold at ss, tt, ff
     - -0.037, -0.072 (16), -0.015 ns
     - -0.074 (7), -0.007 (1), -0.016 (2) ns
   * - port skew at ss
     - 0.894 ns, 391 of 588 over
     - 0.648 ns, 157 of 588 over (``u_read1/read_a[31]`` early)
   * - clock-pin slew at tt
     - 210 ps, 32 pins over 150 ps
     - 263 ps, 39 pins (``u_crossbar/slot_half[219]``)
   * - data pins over 1 ns of slew at ss
     - 579
     - 481 (worst 1.599 ns)
   * - antenna nets
     - 454
     - 497
   * - routing markers
     - 1,382
     - 440 (235 ``met1`` and 69 ``met2`` shorts)
   * - DRC markers
     - 272
     - 80 (m1.2 51, m2.2 23)
   * - LVS shorts
     - 109
     - 57
   * - power
     - 220.9 mW
     - 220.7 mW
   * - gate-level bank latency
     - 7 cycles
     - 7 cycles

The worst setup path runs from ``u_read0/entry_b[0]`` through a chain of
wire buffers of crossbar slice 8 (``wire1909`` to ``wire1908``, 0.76 ns on
one net) to ``u_crossbar/slot_half[305]``. The reset path into the
partitions no longer misses: its two delay cells from the clock tree's
repair are still in this run, whose tree predates commit 506e05e. The hold
misses are a table address into bank 3 at ss and two crossbar inputs at ff.
The port skew is that of the old tree, led now by a read register of bank
1 (``u_read1/read_a[31]`` at 4.891 ns against the core's mean of
5.538 ns); the run has neither the port-register delays nor the feeds round
the banks of commit 0a2bc64.

Project checks on route-17 (logs outside the repository):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/scan_shift.sh``
     - PASS (375 s)
   * - ``scripts/sram_read_window.sh clock``
     - PASS
   * - ``scripts/sram_read_window.sh read``
     - FAIL on 15 of 16 ports on the estimated slow view, worst -3.162 ns
       (bank 2 port 1), flow SPEF
   * - ``scripts/check_targets.tcl``
     - PASS: IR 0.054% (VDD), 0.055% (VSS); 82,362 cells, 1.11 of the
       estimate; widest channel 40.00 um
   * - ``make check-floorplan``
     - PASS
   * - ``scripts/pin_metal.py``
     - PASS: 455 of 455 top pins and 285 of 285 partition pins fully drawn
