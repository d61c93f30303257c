make signoff at cdf8925 (tower_pair-signoff-11; gila_tpg-route-21, eco-17, signoff-10)
========================================================================================

``make signoff NUM_CORES=12`` ran at commit ``cdf8925`` from an empty build
folder, with the repair on the routed database in the chain and its fast
session putting antenna diodes in. It is the first ``make signoff`` with
that stage.

Time and results
----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Result
   * - partition build, then its sign-off
     - 13.8, 3.2
     - SIGNOFF PASS, 28 checks (``tower_pair-signoff-11``), setup +0.072 ns,
       hold +0.077 ns, antenna clean
   * - top build
     - 360.8
     - detailed route 345 violations after iteration 14 in 2 h 18 min
       (``gila_tpg-route-21``), repair on the routed database 140 after its
       slow session and 236 after its fast one (``gila_tpg-eco-17``)
   * - top sign-off
     - 26.0
     - SIGNOFF FAIL, 23 checks passed (``gila_tpg-signoff-10``)
   * - scan shift, four-state
     - 8.1, 0.2
     - pass
   * - flat timing
     - 7.2
     - fails on setup at ss in ``func``, -0.085 ns on 5 endpoints, TNS
       -0.224 ns, flat and through the partitions' views alike
   * - targets, pin metal of both levels
     - 0.05, 2.9
     - pass
   * - read path, bank clock order
     - 1.0, 1.0
     - the read path misses the estimated slow view on 15 of 16 ports,
       worst -3.361 ns on bank 2 port 1; the clock order passes
   * - hand-off
     - 0.4
     - views written

The detailed route began at 93,857 violations after iteration 0 and ended
at 345 after iteration 14, as in the release run's ``gila_tpg-route-19``
at 11 threads. The slow session of the repair split 10 register clock nets
and read +0.090 ns of setup at ss on its own estimate, and its router ended
at 140 violations, as in trial ``gila_tpg-eco-14s``. The fast session put
602 antenna diodes in, 211 of them outside their nets' guides, and its
router ended at 236, where trial ``gila_tpg-ant-03`` had ended at 45 from
a layout with 82.

The count line reads ``signoff: 11 passed, 3 failed``: the top's sign-off,
flat timing and the read path on the estimated slow view fail, as in the
release run. The read path took one minute because the estimated slow view
had been made beforehand in the same build folder, by the same generator
(``scripts/sram_slow_view.tcl``), while the top was being built.

Sign-off of the top
-------------------

.. code-block:: text

   SIGNOFF FAIL gila_tpg (not signed off): 23 passed; failed: routing; open: antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record

The open items were those already keyed in ``signoff/pending``. The routing
item ``shorts`` (80 shorts between nets) had no row, so the verdict was
FAIL, and a row now covers it.

.. list-table::
   :header-rows: 1

   * - Item
     - ``gila_tpg-signoff-10``
   * - routing markers
     - 225 (135 ``met1`` shorts, 43 ``met2`` shorts, 29 ``met2`` spacing,
       18 ``met1`` spacing), 172 of them at x 1,450 to 1,800 um in the
       crossbar's slices; 80 shorts between nets
   * - DRC markers
     - 37 (18 ``m1.2``, 16 ``m2.2``, 2 ``m1.7``, 1 ``m2.7``)
   * - LVS
     - 37 shorts
   * - antenna nets
     - 109, worst ``bank_csb0[5]`` on ``met3`` at ``u_bank5/u_sram/csb0``
       (4,120.67 against 3,444.56)
   * - setup at ss, ``func``
     - -0.085 ns on 5 of 9,890 endpoints, 0.224 ns in all
       (``u_read0/entry_b[0]`` to ``u_crossbar/slot_half[151]``)
   * - hold
     - met, +0.020 ns
   * - register clock pins over 150 ps at tt
     - 2 of 4,019, 229 ps at ``u_read3/entry_a[0]``
   * - data pins over 1 ns of slew
     - 540 at ss, 52 at tt, worst ``u_read5/_312_/S`` 1.797 ns at ss
   * - pins over their capacitance limit
     - 4 at ss, 1 at tt and at ff, worst ``u_bank3/u_sram/dout1[24]``
       73.63 fF against 27.56 fF
   * - power at tt
     - 221.6 mW

.. image:: gila_tpg/signoff-10.png

The picture (``flow/gila_tpg/picture.sh 6_final`` with the groups
``u_crossbar/*``, ``u_link*``, ``u_read*`` and ``u_table_access/*``) shows
the final database with fill, so the free rows are grey.
