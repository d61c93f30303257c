Repair and antenna diodes on the routed top with the route's guides kept (gila_tpg-eco-05 and eco-07, trials)
=============================================================================================================

Three trials on the routed database of run ``gila_tpg-route-17`` (475
detailed-routing violations), each in a scratch folder at 4 threads, while
the rebuild ``release-1`` used the other cores, and one on that rebuild's
layout. The first three were stopped once their trend was plain.

Detailed routing again on the routed database
---------------------------------------------

``detailed_route`` on route-17's ``5_2_route.odb``, with the database's own
guides and no other change, keeps every wire and works only where the
checker finds violations. Its first iteration read 1,015 violations (the
route stage's last report counts 475), the next two changed nothing, and
iterations 3 to 8 took 2.4 to 3.3 minutes each:

.. code-block:: text

   iteration   0     1     2     3    4    5    6    7    8
   violations  1015  1015  1015  471  458  447  440  425  424

More iterations of the same router take about 5% of the violations away
per iteration on this database, so they are no way to zero.

Guides for the repaired nets only
---------------------------------

The repair on the routed database (``flow/gila_tpg/eco.tcl``) gave every
net fresh guides with a full global route, and the router then started
again on the whole top (9,828 violations after its first iteration on
route-16, run record ``eco-03``). With ``set_nets_to_route`` naming only
the nets whose pins changed or whose cells moved, the global router lays
only those, and every other net keeps the route stage's guides. The slow
session (extraction of its own, ``func``) read setup +0.117 ns and hold
-0.170 ns before the repair, resized 75 cells, added 30 buffers and 2 hold
buffers (107 cells), and laid 310 nets again:

.. code-block:: text

   iteration   0     1     2     3     4    5    6    7    8    9
   violations  7913  2948  2532  1111  890  829  692  637  600  545
   minutes     2.3   1.6   0.9   4.5   3.5  2.7  3.0  3.0  5.6  9.1

It was stopped after iteration 9, 70 violations above the route stage.
Its own extraction found no setup miss, where sign-off reads -0.307 ns on
the same layout (run ``gila_tpg-signoff-06``): the session's parasitics,
from the flow's extraction rules, are not sign-off's, so the repair needs
sign-off's parasitics of the same layout to see the crossbar's misses.

Antenna diodes on the routed wires
----------------------------------

The same session with ``repair_antennas -diode_only`` on the routed wires,
every unchanged cell locked so that the diodes are legalized among them,
put in 1,084 diodes and left no antenna violation on the wires as they
were. The cells to lay again grew to 1,199 and the nets to 809. Two nets
whose cells only moved in the legalization kept their old wires, and the
router stopped on them after iteration 3 (``DRT-0206``, "1 pin not
visited"), so moved cells now count as changed. The second attempt:

.. code-block:: text

   iteration   0      1     2     3     4     5     6     7     8     9
   violations  22886  7161  6316  3905  3342  2941  2626  2395  2076  1876
   minutes     7.2    3.9   2.8   7.2   6.2   6.3   4.4   5.1   7.7   9.8

It was stopped after iteration 9, four times the route stage's count, with
about 10% less each iteration. The diodes stand in the crowded exit
channel and band, where the router was short of ``met1`` already.

Why the global route's antenna repair misses
--------------------------------------------

The flow's repair after global routing leaves about 25 nets, yet 497 break
the rule after detailed routing on route-17. Of those 497, 482 have the
same pins as before the repair sessions on the global route, so the nets
were there when the antenna repair ran. A fresh global route of route-17's
repaired database, diodes in place, finds 1,110 violating nets, of which
172 are among the 497. The violations follow the wiring of each route,
which the repair on the global route does not predict: half of the pins
after detailed routing are over 1.6 times their limit, and a quarter over
2.7 times, so a ratio margin of 30% would cover about 290 of the 640
violating pins.

Repair with sign-off's parasitics (trial eco-07)
-----------------------------------------------

The slow session alone, on the final database of the rebuild
``release-1`` with its five feed nets renamed (``gila_tpg-preview-01``),
read sign-off's parasitics of that layout (``ECO_PARASITICS``) in place of
its own extraction, at 11 threads. It read setup -0.161 ns, as sign-off
did, and hold +0.070 ns; ``repair_design`` resized 101 cells and added 52
buffers, the setup repair mended all 9 endpoints (+0.090 ns), and one hold
buffer went in. 156 cells changed and 398 nets were laid again:

.. code-block:: text

   iteration   0     2     4     6     8    10   11   12   13   14
   violations  9829  2913  1396  1086  880  853  659  322  285  168

The router took 58 minutes, and the session ended below the route stage's
345. The final stage and sign-off at 11 threads then read:

.. code-block:: text

   SIGNOFF FAIL gila_tpg (not signed off): 21 passed; failed: routing, antenna, drc, lvs, parasitics, slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gila_tpg-preview-01``
     - after the repair
   * - setup at ss, ``func``
     - -0.161 ns (9 endpoints)
     - -0.057 ns (3 endpoints, the same path)
   * - hold, every corner and mode
     - met (+0.016 ns)
     - met
   * - routing markers
     - 317
     - 141, and 2 open nets
   * - DRC markers
     - 66
     - 18 (m1.2 10, m2.2 8)
   * - LVS shorts
     - 51
     - 26, and the 2 opens
   * - antenna nets
     - 487
     - 499
   * - data pins over 1 ns of slew at ss
     - 631
     - 478
   * - clock-pin slew at tt
     - 261 ps, 40 pins
     - 259 ps, 39 pins

The two open nets (``u_crossbar/g_bit[2].u_slice/net7704`` and
``u_crossbar/g_bit[10].u_slice/net7719``) are nets of new repair buffers
that the router did not finish, so their parasitics are partial too. The
lock and record items are those of the scratch folder (no locked limits
beside it, and its run table holds route-17's power). The fast session was
not run.

Result
------

``flow/gila_tpg/eco.tcl`` now gives guides to the repaired nets only and
counts moved cells as changed, and ``flow/gila_tpg/eco.sh`` takes sign-off's
parasitics of its input layout for the slow session (``ECO_PARASITICS``)
and the sessions to run (``ECO_CORNERS``); the antenna repair stays out of
it. The stage stays outside the chain to the final stage: its router left
two nets open, and sign-off's parasitics of the routed layout come from a
sign-off run that the chain does not make yet.
