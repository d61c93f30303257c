Global route with the table read return and balanced read clocks (gila_tpg-route-12)
===================================================================================

Run ``gila_tpg-route-12`` built the top through ``make gila_tpg-final`` at 10
threads from synthesis, with the table read word returned down the band one
bank row at a time (design review R22), each read clock gate moved up the
tree to the core's mean arrival (R23), hold repaired after the tree one
corner and mode a session, and the compact crossbar of run ``route-07``.
``met1`` to ``met4`` were derated by 0.1 and ``met5`` not at all.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-07``
     - ``route-12``
   * - overflowed gcell edges after the last rip-up iteration
     - 240
     - 217 (30 iterations; 173 of them on ``met3``)
   * - wirelength
     -
     - 5.63 m
   * - read registers' mean clock arrival against the core's, slow corner
     - up to 0.92 ns after it (sign-off of ``route-10``)
     - 0.10 ns before to 0.19 ns after
   * - latest read register against the core's mean
     -
     - 0.14 to 0.71 ns after it
   * - setup after the hold stage (placement parasitics)
     - +0.357 ns
     - +0.336 ns
   * - hold after the hold stage, both corners and modes
     - +0.100 ns
     - +0.100 ns

The congestion report after the last iteration lists 35 gcells, 24 of them
in the exit channel east of the band, all horizontal.

The flow's antenna repair after global routing then failed. It found 1,281
violations, inserted 1,581 diodes, and stopped in its own incremental route
after 38 minutes:

.. code-block:: text

   [INFO GRT-0012] Found 1281 antenna violations.
   [INFO GRT-0015] Inserted 1581 diodes.
   [INFO GRT-0012] Found 628 antenna violations.
   [WARNING GRT-0243] Unable to repair antennas on net with diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The incremental route inside the repair does not take ``-allow_congestion``,
and the override that the flow script gives ``global_route`` does not reach
it. Antennas are therefore repaired after detailed routing
(``SKIP_ANTENNA_REPAIR`` set in ``flow/gila_tpg/global_route.tcl``), and the
partition's views changed meanwhile (run record ``tower_pair/signoff-06``),
so the next run rebuilds the top from synthesis.

Not checked: detailed routing and the repair sessions on the global route,
which did not run.
