Top with junction blockages (gila_tpg-route-17)
===============================================

On the routed top of run ``gila_tpg-route-16``, 1,013 of the 1,489
violations left after detailed-routing iteration 14 lay in three boxes of
39,600 um2 in all, where the buses of the band and the spine turn into the
exit channel (378 at the band's south junction, 377 at its north junction,
258 at the spine's). The cells there were at densities of 0.29 to 0.41, no
higher than the crossbar's 0.45, so the router ran out of ``met1`` and
``met2`` for the turning wires among the cells' pins rather than of sites.
Run ``gila_tpg-route-17`` puts a soft blockage with a 25% density limit on
each box (``flow/gila_tpg/strip_blockages.tcl``), and the global placer
leaves them at 0.07.

The run was built with ``make gila_tpg-final NUM_CORES=11`` in four
attempts:

.. list-table::
   :header-rows: 1

   * - Attempt (commit)
     - Stopped at
     - Cause and change
   * - b442ca3
     - detailed placement, ``DPL-0004`` on 465 tap cells
     - ``create_blockage -max_density`` left the taps in the boxes outside
       the rows for the check; the boxes are made as soft database
       blockages with a density limit (95d967b)
   * - 95d967b
     - the flow's incremental route after power recovery, ``GRT-0116``
     - one gcell edge left after 30 rip-up iterations (69 units over in
       the layer assignment); 50 iterations (a082d0f)
   * - a082d0f
     - stopped by hand in the antenna repair
     - to take in the slow sessions' fitted wire values (431d16a)
   * - 431d16a
     - setup session on the global route, ``GRT-0229`` (edge usage 65535)
     - with the slow sessions on wire values fitted to sign-off's
       extraction; back to the kit's values (192f624, run record ``rc-01``)
   * - 192f624
     - ran to the end
     -

Synthesis and floorplan are route-16's, kept by their stamps. Global
placement, placement, the clock tree and the hold stage are those of the
second attempt (commit 95d967b). The global route and its antenna repair
are those of the attempt at commit 431d16a (50 rip-up iterations), whose
repair sessions were then run again by hand with
``flow/gila_tpg/repair.sh route`` at commit 4d859fe and the kit's wire
values (the setup session legalizes and routes the nets of
``repair_design`` before its timing repair), and the detailed route and
final stage are the make's at 192f624. The clock tree predates the
setup-only repair of commit 506e05e and the port-register change of commit
0a2bc64, and the run has neither.

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-16``
     - ``route-17``
   * - repair buffers after placement
     - 5,534
     - 5,584 in 3,208 nets
   * - overflowed gcell edges after the rip-up iterations
     - 0 (30)
     - 0 (50)
   * - global-route wirelength
     - 5.47 m
     - 5.44 m
   * - antenna repair after global routing
     - 2,894 diodes, 40 nets left
     - 2,527 diodes and 1,526 jumpers, 25 nets left
   * - setup before and after the repair on the global route (slow, ``func``)
     - -0.415 to +0.116 ns
     - -0.978 to +0.915 ns (324 cells resized, 271 buffers)
   * - hold after the sessions (slow func, slow shift, fast func, fast shift)
     - +0.032 to +0.052 ns
     - +0.053, +0.053, +0.052, +0.052 ns (122, 35, 70 and 2 hold buffers)

Detailed routing
----------------

At 11 threads, from 00:15 (minutes are the router's elapsed time of each
iteration):

.. list-table::
   :header-rows: 1

   * - Iteration
     - ``route-16``
     - minutes
     - ``route-17``
     - minutes
   * - 0
     - 105,070
     - 8.4
     - 98,112
     - 6.1
   * - 2
     - 71,945
     - 6.6
     - 65,238
     - 6.6
   * - 4
     - 25,833
     - 8.6
     - 17,622
     - 8.2
   * - 6
     - 15,312
     - 5.9
     - 10,060
     - 4.9
   * - 8
     - 11,278
     - 9.1
     - 6,040
     - 6.6
   * - 10
     - 4,695
     - 18.7
     - 2,415
     - 15.1
   * - 12
     - 1,997
     - 22.5
     - 887
     - 11.4
   * - 13
     - 1,718
     - 28.1
     - 623
     - 10.6
   * - 14
     - 1,489
     - 35.8
     - 475
     - 10.6
   * - all 15
     - 
     - 3 h 36 min
     - 
     - 2 h 8 min

The 475 violations left are 323 shorts, 137 metal spacing and 15 cut
spacing, 354 of them on ``met1`` and 106 on ``met2``. 127 lie in the boxes
(none at the band's south junction, 53 at its north junction, 74 at the
spine's). The largest groups are just east of the band's south box along
the exit channel's south edge (x 1,160 to 1,200 um, y 960 to 1,000 um: 72),
in the spine's box (x 1,760 to 1,800 um, y 920 to 960 um: 65) and at the
notch's corner (x 2,000 to 2,040 um, y 1,400 to 1,440 um: 33). After
detailed routing 497 nets break the antenna rule (612 pins), against 454
on route-16.

.. image:: route-17.png

The picture (``flow/common/picture.sh gila_tpg 5_2_route`` with the groups
``u_crossbar/*``, ``u_link*``, ``u_read*`` and ``u_table_access/*``) shows
the crossbar (blue), link inputs (orange), read logic (green), table access
(red) and the other cells (grey) of the routed database before fill.

Antenna repair after detailed routing (trial on route-16)
---------------------------------------------------------

On route-16's routed database in a scratch folder at 4 threads, the flow's
repair after detailed routing (``repair_antennas``, then the router again,
three iterations) put in 913 diodes and took the antenna nets from 454 to
74, but the router started again from 19,132 violations and stood at 5,714
after three iterations (21 minutes). The repair stays held back
(``SKIP_ANTENNA_REPAIR_POST_DRT``) until detailed routing ends near zero.

Review
------

An independent review of the change, from the requirements and the plan,
counted route-16's reports again and agreed with the figures above. It
found that:

- some violations moved rather than went away: 73 lie just east of the
  band's south box (x 1,150 to 1,210 um, y 955 to 1,010 um), against none
  on route-16, and 49 west of the east box (x 1,690 to 1,745 um), against
  7; the 74 left in the east box lie within about 30 um of bank 3's
  northeast corner (1,786.1 um, 953.0 um) and the north box's 53 at bank
  5's southwest corner, where a density limit has no cells to move;
- the crossbar spread into the band south of the exit channel (461 cells
  against 177 on the repaired global route) and the spine (3,069 against
  2,846);
- the crossbar's selection stage has less margin: with the flow's SPEF at
  slow its worst slack is +0.12 ns against +0.43 ns on route-16 (50
  endpoints under 1 ns against 28). On the worst path, from
  ``u_read3/entry_a[0]`` to ``u_crossbar/slot_half[244]``, the data path is
  unchanged (10.28 against 10.24 ns) but the launch register moved 5 um
  north, past bank 3's middle, so ``pre_cts.tcl`` gave it the north copy of
  its read clock gate, whose leaf stands in the exit channel, and its clock
  came 0.80 ns later. Whether the blockages caused either is not settled,
  since the run also changed the global-route repair;
- the bank 3 and bank 5 read registers at the exit channel's edges did not
  move, and the floorplan check, the scan zones and the outline are
  unaffected.
