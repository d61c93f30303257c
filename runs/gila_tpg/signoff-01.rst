First whole sign-off run of the top (gila_tpg-signoff-01)
=========================================================

``signoff run signoff/gila_tpg.toml -j 8`` (26 minutes, commit
``ad4d788``) read the layout of run ``route-03``: the 3-iteration detailed
route with 44,354 violations, its final stage and GDS, copied into
``build/gila_tpg/results``. The run was made to see every remaining
problem of the top, not as a candidate for sign-off. It was not run with
``--record``, so ``runs/signoff.csv`` has no row for the top and the check
``record`` reports an error.

.. code-block:: text

   SIGNOFF FAIL gila_tpg (not signed off): 19 passed; failed: crossings, routing,
   antenna, power, ir, drc, lvs, parasitics, slack, clocks, electrical, record

Passed: lock, size, design, structure, equiv, bench, placement, coverage,
grid, corners, macros, gatesim, rtl, exceptions, constrained, sdc, mutants,
levels, goals.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, setup
     - -1.481 ns at ss (30 of 9,862 endpoints), ``u_reg_block/cfg_addr[2]``
       to ``config_data[8]``
     - the configuration read-back from the partitions, with slews up to
       3.8 ns on nets that the dirty route detours
   * - slack, hold
     - -0.832 ns at ss, -0.316 ns at ff (306 to 389 endpoints), worst
       ``u_read5/read_b[7]`` to ``read_a[7]/SCD``
     - scan links beside the banks, whose clock pins reach 1.6 ns of slew
       on the dirty route; no hold ECO was run
   * - output hold, shift
     - -0.071 ns at ff on ``s_axi_bvalid`` (37 of 109)
     - AXI outputs now clocked level with the core
   * - clocks
     - port skew 0.569 ns (at most 0.5) on ``u_output/tp_data``; clock-pin
       slew 1,625 ps at tt (692 pins over 150 ps)
     - clock nets cut by shorts and detours of the dirty route
   * - electrical
     - 3,572 pins over the 1 ns slew limit and 135 over capacitance at ss
     - long detours of the dirty route, no repair after routing
   * - crossings
     - 16 unlisted crossings from ``u_pairN.cfg_rdata[31]`` (and the other
       reserved bits) into ``u_reg_block``
     - the partition drives its reserved configuration bits as constants,
       which its timing view shows without a clock
   * - parasitics, power, ir
     - ``scan_in[0]`` and ``scan_in[0]_buffered`` without parasitics; power
       and IR stopped: ``instance scan_in\[0\]_buffer:A not found``
     - the scan port buffer's instance name holds brackets, which the SPEF
       escapes differently
   * - antenna
     - 1,423 nets break the rule, worst ratio 6,698 on ``bank_addr0[13]``
     - antenna repair after detailed routing was left out of this run
   * - routing, drc, lvs
     - 2,508 ``met1`` and 1,042 ``met2`` spacing faults; 1,792 of ``m1.2``
       and more in the deck; 349 shorts and 6,817 wires inside the banks'
       edges at LVS
     - the unconverged detailed route (run record ``route-03``)

Not run: the top's static IR drop and power, because of the SPEF name
above. The partition is a black box here and passed its own run.
