Bank clock trim on the global route (gila_tpg-trim-01, trial)
=============================================================

Three trials in scratch folders read the global route of run
``gila_tpg-route-13`` before its repair (``5_1_1_grt.odb``) and ran
``flow/gila_tpg/repair.sh route`` on it with the databases, logs and
reports redirected (``REPAIR_WORK``, 4 threads): the bank sessions of
``flow/gila_tpg/bank_trim.tcl`` at slow and then at fast, then the setup
and hold sessions as in the flow. Each output was then checked by
``scripts/sram_read_window.sh read`` and ``clock``, which estimate
parasitics from placement. The trim judges each bank against its global
route's parasitics.

The first version compared only ``clk0`` and took every register of
``u_readN`` for the bank's read registers. An independent review of it
found that ``clk1`` of bank 3 came 0.087 ns before a read register after
its slow session, and that the register set held registers on the core's
tree. The script now holds each port to the 64 registers its ``dout`` pins
reach, against its own clock pin (``flow/gila_tpg/bank_clock.tcl``, shared
with the clock-tree stage), checks the order again after the incremental
route, and walks the chain from the driver.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-13`` (no trim)
     - trim, margins 0.1 / 0.05 ns
     - trim, margins 0.3 / 0.15 ns
   * - delay cells taken out, made ``clkbuf_2``, ``clkbuf_2`` added
     -
     - 6, 6, 0
     - 5, 2, 4
   * - banks behind their read registers, slow, global route
     - 0.26 to 1.40 ns
     - 0.18 to 0.33 ns
     - 0.31 to 0.49 ns
   * - banks behind their read registers, fast, global route
     -
     - 0.07 to 0.26 ns
     - 0.16 to 0.34 ns
   * - clock check (placement parasitics)
     - not run
     - fails: bank 2's latest read register 0.057 ns (slow) and 0.015 ns
       (fast) after the bank
     - passes (worst 0.153 ns at slow, bank 2)
   * - read ports missing on the estimated slow view, worst
     - 13, -1.741 ns (bank 5 port 1)
     - 9, -1.362 ns (bank 5 port 1)
     - 11, -1.741 ns (bank 5 port 1)
   * - setup after the last slow ``func`` session
     - +0.048 ns
     - +0.048 ns
     - +0.023 ns
   * - hold after the repair, worst of the four sessions
     - +0.047 ns
     - +0.047 ns
     - +0.047 ns
   * - hold buffers
     - 481
     - 339
     - 403

On the same database the two estimates disagree by more than 0.1 ns: with
the margins of 0.1 and 0.05 ns the global route put bank 2 0.275 ns behind
its read registers at slow and placement 0.057 ns before. The flow keeps
0.3 ns at slow and 0.15 ns at fast, which passes the clock check on both
estimates; the order on the routed and extracted layout is still to be
measured (``scripts/sram_read_window.sh clock`` in ``make signoff``).

The ``route-13`` column is that run's own repair on the global route
(record ``route-13``); its read figures come from the same script on its
repaired global route, and its bank figures from the first trim session's
reading before it changed anything.
