Global-route derating on met1 to met4 (gila_tpg-route-07)
=========================================================

Run ``gila_tpg-route-07`` built the clock tree again with the read clock
gates split at each bank's middle and without detour buffers (run record
``route-06``), then routed the same ``4_cts.odb`` globally in two scratch
folders at 7 threads each: one with the flow's layer adjustments (0.2 on
``met1`` to ``met4``), one with 0.1. Both kept ``met5`` at 0.0 and 10
rip-up iterations.

.. list-table::
   :header-rows: 1

   * - Adjustment on met1 to met4
     - 0.2
     - 0.1
   * - overflowed gcell edges
     - 3,178
     - 240
   * - over bank 3 (report sum)
     - 1,609
     - 81
   * - exit channel east of the band
     - 563
     - 38
   * - band, y 800 to 1000 um
     - 386
     - 74
   * - wire length
     - 5,688,856 um
     - 5,445,935 um

With 0.1:

.. code-block:: text

   met1            783814        238656           30.45%             1 /  1 / 22
   met2            643023        219710           34.17%             1 /  5 / 58
   met3            503062        137902           27.41%             3 /  1 / 90
   met4            320248         64592           20.17%             1 /  2 / 56
   met5             82504         16134           19.56%             1 /  1 / 14
   Total          2332651        676994           29.02%             7 / 10 / 240
   [INFO GRT-0018] Total wirelength: 5445935 um

A third global route of the same database with 0.5 on ``met1`` and 0.1 on
``met2`` to ``met4`` (4 threads), to keep ``met1`` freer for detailed
routing, overflowed by 13,899 gcell edges (``met1`` 3,806, ``met3`` 3,454):
the channels need the horizontal tracks of ``met1``.

The band and the channels were just short of capacity at 0.2, and what did
not fit went over the banks (run record ``route-06``). The flow now derates
``met1`` to ``met4`` by 0.1. The register clock pins over 150 ps at the
typical corner, with placement parasitics, are 42 (worst 373 ps, on
``u_crossbar/slot_half[44]``), against 217 in run ``route-05``.

.. figure:: route-07-congestion.png

   Overflowed gcells of the global route with 0.1 (from the router's
   ``congestion-10.rpt``): at the exit channel's south edge beside the band
   and at the mouths of the channels beside bank 3.
