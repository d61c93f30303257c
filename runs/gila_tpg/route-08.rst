Detailed routing of the 240-edge global route (gila_tpg-route-08)
=================================================================

Run ``gila_tpg-route-08`` is ``make gila_tpg-route`` (10 threads) on commit
``5b14d92``: the clock tree of run record ``route-07``, global routing with
``met1`` to ``met4`` derated by 0.1 (240 overflowed gcell edges, as in the
scratch run), and the flow's detailed route of 20 iterations with antenna
repair after it. This record was written while detailed routing ran; the
run had not ended when it was committed.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - violations, ``route-03``
     - 90,727
     - 69,176
     - 66,465
     - 44,354
     - 36,185
     - 33,102
     - 30,813
     - 29,679
   * - violations, ``route-08``
     - 68,176
     - 50,096
     - 48,452
     - 27,234
     - 17,139
     - 12,086
     - 9,760
     - 8,241

Each iteration took 5 to 12 minutes. At iteration 7:

.. code-block:: text

   Viol/Layer        mcon   met1    via   met2   met3   met4   met5
   Cut Spacing         22      0      0      0      0      0      0
   Metal Spacing        0   1079      0    718     99      3      2
   Min Hole             0      2      0      1      0      0      0
   Short                0   4391      1   1733    167     23      0

The router's report after iteration 5 (``5_route_drc.rpt-5.rpt``, 12,086
violations) puts 6,691 of them in the exit channel east of the band, where
7,725 crossbar cells stand, 3,625 in the band between y 800 and 1200 um,
1,339 where the exit channel meets the strip east of the banks, and 36 over
bank 3 (against two thirds over the banks in ``route-03``). Most are
``met1`` shorts (6,571) and ``met2`` shorts (2,386) between nets of the
crossbar, the register block and the map bits. The remaining fault is the
crossbar's cell density in the exit channel, not the banks.
