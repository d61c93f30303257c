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

Rebuilt from synthesis (gila_tpg-route-12b)
-------------------------------------------

Run ``gila_tpg-route-12b`` is the same flow from synthesis on the views of
the partition of ``tower_pair-signoff-06``, with antennas left to the repair
after detailed routing. The repair sessions on the global route ran in
10 minutes:

.. list-table::
   :header-rows: 1

   * - Session
     - Before (ns)
     - After (ns)
   * - setup, slew and capacitance, slow, func
     - setup -0.716 (TNS -5.39), 936 slew and 139 capacitance misses
     - setup +0.054, 29 slew misses left, all but six on clock nets
   * - hold, slow, func
     - -1.166
     - +0.054
   * - hold, slow, shift
     - +0.054
     - +0.054
   * - hold, fast, func
     - -0.315
     - -0.019 (one endpoint, RSZ-0064)
   * - hold, fast, shift
     - -0.043
     - +0.050

The global route overflowed by 220 gcell edges (172 on ``met3``) after 30
iterations, with 5.62 m of wire. Its congestion report lists four gcells
after the last iteration:

.. image:: route-12b-congestion.png

Detailed routing at 10 threads, from 05:49, against run ``route-09`` on
the 240-edge global route of ``route-07``:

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
   * - ``route-12b``
     - 111,612
     - 78,961
     - 70,688
     - 40,201
     - 28,305
     - 22,360
     - 17,936
   * - ``route-09``
     - 68,176
     - 50,096
     - 48,452
     - 27,234
     - 17,139
     - 12,086
     - 9,760

Its first seven iterations took 63 minutes, 8 to 12 each. The router's
report after iteration 5 places half of its violations in the exit channel
east of the band (7,410 of 14,775 listed), then the south strip (2,490),
the band beside the exit channel (2,289), the north strip (912) and the
spine (820). They are ``met1`` shorts (6,957), ``met1`` spacing (2,914),
``met2`` shorts (2,655) and ``met2`` spacing (1,627). The global route is
nearly clean, so what the detailed router meets is local: the pins of the
crossbar's cells, of the slot registers in the strips and of the repair
and hold buffers beside them, and the ``met1`` and ``met2`` wires among
them. It went on to 15,492, 12,656, 10,503 and 5,976 violations after
iterations 7 to 10 (about 10 minutes each, 14 for iteration 10), and was
stopped in iteration 11, at 4,654 violations after 90% of it, 1 h 55 min
into detailed routing. The router writes no database before its last
iteration, so the run left none.

Crossbar spread evenly beside the exit channel (trial)
------------------------------------------------------

A trial in a scratch folder moved each slice after global placement into
a strip of its own, 110.6 x 285 um, side by side from the band's west edge
to the spine's east edge, each cell by its rank in x and y among its
slice's cells, so that the slices stood at about 43% everywhere instead of
the placer's clusters. It then ran the same stages at 4 and 5 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-12b``
     - trial
   * - overflowed gcell edges after 30 iterations
     - 220
     - 129
   * - wirelength
     - 5.62 m
     - 5.50 m
   * - setup after repair on the global route (slow)
     - +0.054 ns
     - +0.024 ns
   * - detailed-routing violations after iterations 0 and 1
     - 111,612 and 78,961
     - 115,251 and 85,273

The even spread cleared part of the global overflow but not the detailed
router's violations, so the local crowding that stops the router is not
only the crossbar's clustering. The trial was not taken.

A derating of 0.6 on ``met1`` and 0.45 on ``met2`` over the crossbar alone,
by ``set_global_routing_region_adjustment`` on this clock-tree database,
gave the router capacities far above the layers' own (``met1`` 2,167,321
against 901,738 and ``met2`` 13,445,381 against 757,508 in its resource
table), as in run record ``route-11``, so the command cannot serve here.

The clock nets that repair leaves are the tree under the read clock gates:
one net of it runs 4 mm with nine ``clkbuf_16`` loads (1.57 ns of slew at the
slow corner). A trial of ``repair_clock_nets -max_wire_length 600`` on that
tree buffered 17 nets with 42 cells and left no clock pin over 1.0 ns, and
the clock-tree stage now runs it first.
