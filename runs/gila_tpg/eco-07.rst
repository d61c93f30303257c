Repair on the routed top with new guides only where pins changed (gila_tpg-eco-09, trial)
=========================================================================================

Trial ``gila_tpg-eco-09`` repeated trial ``gila_tpg-eco-08`` (run record
``eco-06``) on the same renamed copy of release-1's layout, with sign-off's
parasitics and the slow session only, at 6 threads, detailed routing to
iteration 14, then the final stage and sign-off. The one change: of the 398
nets laid again, only the 106 whose pins changed (nets the repair made,
split or joined) get new guides from the global router. The 292 nets of
cells that were only resized or moved keep the route stage's guides and
are laid again along them. Every net had guides before the detailed route
and wires after it.

.. code-block:: text

   iteration   0     2     4     6    8    10   12   13   14
   violations  9529  3204  1352  988  849  606  298  154  135

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - release run (``gila_tpg-signoff-08``)
     - eco-08, every net new guides
     - this trial
   * - setup at ss
     - -0.161 ns (9 endpoints)
     - -0.111 ns (6)
     - -0.031 ns (3, the same path)
   * - hold
     - met, +0.016 ns
     - -0.038 ns at tt
     - met, +0.013 ns
   * - routing markers (router)
     - 317 (345)
     - 205 (227)
     - 120 (135), no open net
   * - DRC markers
     - 66
     - 34
     - 13 (m1.2 7, m2.2 6)
   * - LVS
     - 51 shorts
     - 20 shorts, 5 wires at bank 3's inner metal
     - 16 shorts
   * - antenna nets
     - 487
     - 513
     - 499
   * - register clock pins over 150 ps at tt
     - 40, worst 261 ps
     - 50, worst 286 ps
     - 40, worst 261 ps
   * - data pins over 1 ns of slew at ss
     - 631
     - 533
     - 491

This is the best routed top so far on every count but antennas, and it is
still not clean. The fast session was not run, the sign-off ran in a
scratch folder without the partition's sign-off beside it (``levels`` and
``record`` fail there for that reason only), and the stage is still
outside the chain to the final stage: putting it in adds about an hour to
``make signoff``, which already takes 4 h 50 min.
