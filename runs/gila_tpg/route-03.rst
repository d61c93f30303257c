Top routed with the half-width crossbar (gila_tpg-route-03)
===========================================================

Run ``gila_tpg-route-03`` took the placement and clock tree of run
``place-06`` (commit ``55d0cae`` with the clock-tree and global-route
hooks of the commit after it) through ``make gila_tpg-route`` with 10
threads. It reached detailed routing, which was stopped after 9 of its 20
iterations because it did not converge. A second detailed route of the same
``5_1_grt.odb`` in a scratch folder (5 threads, the flow's ``config.mk``
with ``DETAILED_ROUTE_END_ITERATION=3 SKIP_ANTENNA_REPAIR_POST_DRT=1`` on
the make command line) ended after 46 minutes and was taken to the final
stage and GDS, so that every remaining problem of the top is seen. That GDS
is dirty and is not signed off.

Global route
------------

With the clock nets' non-default rules taken off, global routing took
3 minutes and ended with:

.. code-block:: text

   met1            701516        256901           36.62%             5 /  1 / 884
   met2            584786        238677           40.81%             1 /  6 / 1657
   met3            443225        142256           32.10%             3 /  1 / 706
   met4            269422         68162           25.30%             1 /  5 / 2586
   met5             82504         17426           21.12%             2 /  1 / 561
   Total          2081453        723422           34.76%            12 / 14 / 6394
   [INFO GRT-0018] Total wirelength: 5862384 um

Antenna repair after global routing inserted 2,606 diodes, and its
incremental reroute had not ended 13 minutes later, as in run
``route-02``. The route stage now leaves antenna repair to detailed
routing.

Detailed route
--------------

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
     - 8
   * - violations
     - 90,727
     - 69,176
     - 66,465
     - 44,354
     - 36,185
     - 33,102
     - 30,813
     - 29,679
     - 29,045

At iteration 8 two thirds of the violations lay over the banks: 4,521
``met5`` spacing violations beside the grid's ``met5`` straps, and 3,768
``met3``, 1,879 ``met2`` and 1,553 ``met4`` shorts with the macros'
obstructions. These are the nets that global routing left on gcell edges
over the banks, which have no capacity on ``met1`` to ``met4`` (the
overflow of run record ``place-06``). The rest lie in the exit channel and
the band, mostly on ``met1``.

Cause and next step
-------------------

Detailed routing cannot clean what global routing sends across the banks.
The overflow of 6,394 gcell edges has to come down before the next
detailed route: the table read words and the source wires of banks 1 and 3
still cross their bank on the way to the band, and ``met5`` was given no
derating, which the spacing violations beside the straps show to be too
much. The GDS of this run shows the layout's state and is not a candidate
for sign-off.
