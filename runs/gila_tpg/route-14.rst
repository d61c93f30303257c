The flow with the bank trim, from the clock tree to detailed routing (gila_tpg-route-14, trial)
===============================================================================================

A scratch worktree at commit ``3a5a30a`` took the synthesis and placement
of run ``gila_tpg-route-13`` (same inputs, so their stamps held) and ran the
committed stages from the clock tree on (``flow/common/stage.sh`` for
``cts``, ``hold`` and ``grt``, 6 threads, at low priority beside
``route-13``), then two detailed-routing iterations. It shows that the
clock-tree stage with the bank order of ``flow/gila_tpg/bank_clock.tcl``
and the repair with the bank trim run through.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-13``
     - ``route-14``
   * - bank delay cells after the tree
     - 2 to 6 a bank
     - 2 to 5 a bank, each bank 0.13 to 0.33 ns behind its read registers
       (placement parasitics, slow)
   * - bank trim on the global route
     -
     - slow: 1 cell taken out, 2 made faster, 2 ``clkbuf_2`` added, banks
       0.31 to 0.47 ns behind; fast: 2 ``clkbuf_2`` added, banks 0.16 to
       0.28 ns behind
   * - overflowed gcell edges after 30 iterations
     - 170
     - 191
   * - wirelength
     - 5.73 m
     - 5.71 m
   * - setup after repair, slow, func
     - +0.048 ns
     - +0.054 ns
   * - hold after repair, worst session
     - +0.047 ns
     - +0.048 ns
   * - hold buffers
     - 481
     - 411
   * - detailed-routing violations after iterations 0 and 1
     - 116,656 and 81,109
     - 118,323 and 83,233

The trim does not change the router's start. The trial was stopped in
iteration 2.
