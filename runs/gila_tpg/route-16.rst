Top rebuilt with fewer repair buffers, clock rules and antenna repair (gila_tpg-route-16)
=========================================================================================

Run ``gila_tpg-route-16`` built the top with ``make gila_tpg-final
NUM_CORES=11``. Its synthesis, floorplan and placement come from the first
attempt, ``gila_tpg-route-15`` (commit 56da4c0), and its clock tree onward
from commit b834325. Against run ``gila_tpg-route-13`` it changes:

- the slew margin of every repair from 50% to 20% (trial ``slew-01``);
- the repair sessions bar the kit's dont-use cells, among them
  ``probe_p_8`` and ``probec_p_8``, which had cut a cell off the grid and
  opened a crossbar net in ``route-13``;
- one driver and delay chain for each bank clock pin, from the read clock
  gate of the port's latest read register (design review R26);
- clock nets keep the tree's non-default rules, the flow's
  ``global_route`` procedure is no longer replaced, and the flow's antenna
  repair runs after global routing (trial ``ndr-01``).

``route-15`` stopped in the trim on the global route (``FLW-0844``): with
its chain taken from the read clock gate nearest the pin, bank 0 port 1 came
0.673 ns before its read registers on the global route, beyond three
``clkbuf_2``. The chain now starts at the gate of the port's latest read
register, and the trim pads with delay cells where a pin is far short.

Placement, tree and global route
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-13``
     - ``route-16``
   * - repair buffers after placement
     - 8,852 in 3,246 nets
     - 5,534 in 3,193 nets
   * - legalization after placement repair: average and largest
       displacement
     - 8.9 um, 793.4 um
     - 5.9 um, 522.0 um
   * - overflowed gcell edges after 30 rip-up iterations
     - 170
     - 0
   * - global-route wirelength
     - 5.73 m
     - 5.47 m
   * - antenna diodes after global routing
     - none (repair held back)
     - 2,894 in five rounds, 1,419 violations before
   * - setup before and after repair on the global route (slow, func)
     - -0.996 to +0.017 ns
     - -0.415 to +0.116 ns (421 slew and 146 capacitance misses; 320 cells
       resized, 276 buffers)
   * - hold after the sessions (slow func, slow shift, fast func, fast
       shift)
     - at or above +0.047 ns
     - +0.032, +0.052, +0.049, +0.051 ns (113, 2, 87 and 3 hold buffers)

The trim on the global route held every bank clock pin 0.30 to 0.53 ns
behind its port's latest read register at slow and 0.15 to 0.20 ns at
fast; the fast session added 14 ``clkbuf_2`` on 13 of the 16 pins, and
the pins then stood 0.43 to 0.53 ns behind at slow
(``scripts/sram_read_window.sh clock`` on the global-route database,
placement parasitics); on the routed layout they stand 0.33 to 0.54 ns
behind at slow and 0.12 to 0.20 ns at fast.

Detailed routing
----------------

At 11 threads, from 17:22 (minutes are the router's elapsed time of each
iteration):

.. list-table::
   :header-rows: 1

   * - Iteration
     - ``route-16``
     - minutes
     - ``route-13``
     - minutes
   * - 0
     - 105,070
     - 8.4
     - 116,656
     - 11.5
   * - 1
     - 77,895
     - 7.5
     - 81,109
     - 9.0
   * - 2
     - 71,945
     - 6.6
     - 75,393
     - 9.2
   * - 3
     - 37,301
     - 12.2
     - 44,120
     - 15.3
   * - 4
     - 25,833
     - 8.6
     - 32,889
     - 18.9
   * - 5
     - 18,411
     - 7.2
     - 26,596
     - 10.1
   * - 6
     - 15,312
     - 5.9
     - 22,504
     - 7.8
   * - 7
     - 13,396
     - 5.2
     - 20,343
     - 9.1
   * - 8
     - 11,278
     - 9.1
     - 17,281
     - 16.6
   * - 9
     - 8,644
     - 16.4
     - 14,079
     - 28.5
   * - 10
     - 4,695
     - 18.7
     - 8,721
     - 36.8
   * - 11
     - 2,876
     - 23.3
     - 5,712
     - 36.8
   * - 12
     - 1,997
     - 22.5
     - 4,111
     - 42.0
   * - 13
     - 1,718
     - 28.1
     - 3,193
     - 33.7
   * - 14
     - 1,489
     - 35.8
     - 3,005
     - 32.2

Detailed routing took 3 h 36 min (``detailed_route``: 12,948 s), against
5 h 18 min for ``route-13``, and ended after iteration 14 with 1,489
violations: ``met1`` shorts (802) and spacing (227), ``met2`` shorts (300)
and spacing (130), most on the crossbar slices' own nets. They gather where
the exit channel meets the band (x 960 to 1,200 um, y 1,200 to 1,260 um:
379 in 120 um tiles), along the exit channel's south edge (y 960 to
1,020 um, x 960 to 1,920 um) and in the band beside bank 3's north-west
corner (y 840 to 900 um). The south strip under ``u_pair2``'s pins, which
held 1,800 of 15,067 violations after iteration 5 of ``route-13``, is no
longer among them. From iteration 11 on, each iteration kept only two or three of the 11
threads busy (the router's CPU time over its elapsed time was 2.2 to
3.0).

The flow's antenna repair after global routing left 40 violating nets; after detailed routing ``check_antennas`` counts 454 nets (533
pins), since the router's detours lengthened wires that the repair had
judged on the global route. The final report found every shape of ``VDD``
and ``VSS`` connected, so the cell that ``route-13`` cut off the grid is
gone.

.. image:: route-16.png

The picture (``flow/common/picture.sh gila_tpg 5_2_route`` with the groups
``u_crossbar/*``, ``u_link*``, ``u_read*`` and ``u_table_access/*``) shows
the crossbar (blue), link inputs (orange), read logic (green), table access
(red) and the other cells (grey) of the routed database before fill. The
placement is that of ``route-13`` less 3,318 repair buffers, so the crossbar
still fills the exit channel from the band to the spine and turns south
beside bank 3.
