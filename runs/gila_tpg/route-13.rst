Top rebuilt with one site of padding, routed to iteration 14 (gila_tpg-route-13)
================================================================================

Run ``gila_tpg-route-13`` built the top from synthesis through
``make gila_tpg-final NUM_CORES=11`` at commit ``fe449ae``, with one site of
padding in every legalization (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT`` = 1,
trial ``pad-02``), the long clock nets of the read-gate tree buffered after
the tree (``repair_clock_nets -max_wire_length 600``), and detailed routing
ended after its iteration 14 with the antenna repair after it held back
(``flow/gila_tpg/route.mk``). The partition's views are those of run
``tower_pair-signoff-06``.

Placement, tree and global route
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-12b``
     - ``route-13``
   * - legalization after placement repair: average and largest
       displacement
     -
     - 8.9 um, 793.4 um
   * - overflowed gcell edges after 30 rip-up iterations
     - 220
     - 170
   * - wirelength
     - 5.62 m
     - 5.73 m
   * - setup before and after repair on the global route (slow, func)
     - -0.716 to +0.054 ns
     - -0.996 to +0.017 ns (1,004 slew and 145 capacitance misses; 817
       cells resized, 524 buffers)
   * - hold before and after, slow, func
     - -1.166 to +0.054 ns
     - -1.504 to +0.052 ns (208 hold buffers)
   * - hold before and after, slow, shift
     -
     - -0.143 to +0.052 ns (24)
   * - hold before and after, fast, func
     - -0.315 to -0.019 ns
     - -0.187 to +0.047 ns (242)
   * - hold before and after, fast, shift
     - -0.043 to +0.050 ns
     - -0.021 to +0.051 ns (7)

Every hold session ended above zero, against one endpoint left at the fast
corner in ``route-12b``.

Detailed routing
----------------

At 11 threads, from 09:26 (minutes are the router's elapsed time of each
iteration; other jobs ran on the remaining cores until about 10:40):

.. list-table::
   :header-rows: 1

   * - Iteration
     - ``route-13``
     - minutes
     - ``route-12b``
   * - 0
     - 116,656
     - 11.5
     - 111,612
   * - 1
     - 81,109
     - 9.0
     - 78,961
   * - 2
     - 75,393
     - 9.2
     - 70,688
   * - 3
     - 44,120
     - 15.3
     - 40,201
   * - 4
     - 32,889
     - 18.9
     - 28,305
   * - 5
     - 26,596
     - 10.1
     - 22,360
   * - 6
     - 22,504
     - 7.8
     - 17,936
   * - 7
     - 20,343
     - 9.1
     - 15,492
   * - 8
     - 17,281
     - 16.6
     - 12,656
   * - 9
     - 14,079
     - 28.5
     - 10,503
   * - 10
     - 8,721
     - 36.8
     - 5,976
   * - 11
     - 5,712
     - 36.8
     -
   * - 12
     - 4,111
     - 42.0
     -
   * - 13
     - 3,193
     - 33.7
     -
   * - 14
     - 3,005
     - 32.2
     -

From iteration 9 on, most of each iteration ran on two to four cores while
a few workers in the densest regions finished, so more threads would not
have shortened it. Detailed routing ended after iteration 14 with 3,005
violations, 5 h 18 min after it started (443% of a core on average):
``met1`` shorts 1,526, ``met2`` shorts 768, ``met1`` spacing 356, ``met2``
spacing 212, and 2,299 of them in the exit channel east of the band, the
most at its east end beside bank 3's corner (479 in two 30 um tiles at x
1,770 um), then in its first rows above bank 3 and at the band's corner
where the exit channel meets bank row 2 (212 in one tile).

The final stage then stopped in its report: the power-grid check found the
supply pin of one cell, ``u_read1/_148_`` at (956.3, 67.7) um, not joined
to ``VDD`` (``PSM-0039``, ``PSM-0069``), so the flow wrote the final
database but no GDS. The GDS was merged from that database by the flow's
``do-gds`` step, run by hand, for sign-off run ``gila_tpg-signoff-04``; the
stage's stamp was not written, so the next ``make`` builds the final stage
again.

Padding did not carry over from the trial: legalized again on the repaired
global route of ``route-12b`` it lowered iteration 0 from 111,612 to 78,614
violations (record ``pad-02``), but built from synthesis it gave 116,656,
and the run stayed 16 to 46% behind ``route-12b`` from iteration 4 on.

The router's report after iteration 5 (15,067 markers listed) puts the
most in 30 um tiles along the exit channel's south edge, y 960 to 990 um,
from x 1,050 to 1,800 um, at 0.55 to 0.69 of their area in cells: crossbar
slices 7 and 10 and the read registers of bank 3. ``mux2i_1`` (1,788),
``mux4_2`` (1,114, 1.6 per cell) and ``mux4_1`` (666) draw the most; the
south strip at ``u_pair2``'s west corner again holds 606 in one tile, beside
the output stage's ``nor3b_4`` cells (5.3 per cell). They are ``met1`` shorts
(6,550), ``met2`` shorts (2,905), ``met1`` spacing (2,690) and ``met2``
spacing (1,939).

Trial: heavier derating with the padding
----------------------------------------

The global route of this run, routed again in a scratch folder with
``met1`` derated by 0.3 and ``met2`` by 0.2 (``met3`` and ``met4`` 0.1,
``met5`` none), overflowed by 7,146 gcell edges with 6.40 m of wire, and
its detailed routing had 66,228 violations after 80% of iteration 0,
against 92,476 for this run at the same point. The same derating on the
global route of ``route-12b`` without padding gave 89,430 after iteration 0
against 111,612. Two copies of the trial were started by mistake at 4
threads each and wrote one log; the router repeats itself at a fixed thread
count, so the figure stands. The trial was stopped there; the 12% of extra wire and the
overflow make it no better a start.

Where to look next
------------------

The violations are local, and the global route does not see them. Two
clusters stand out in the router's report after iteration 5: the first
rows of the exit channel above bank 3 (crossbar slices 7 and 10 with bank
3's read registers, at up to 0.69 of their area in cells after padding),
and the output stage's 26 ``nor3b_4`` cells and the buffers beside them,
packed under the ``tp_data`` pins at ``u_pair2``'s west corner, whose ``met2`` pins
stand 2.3 um apart on the partition's edge (10 violations per
``nor3b_4`` there, 1.8 elsewhere). A deeper keep-out along the partitions'
pin edges and a density limit on the exit channel's first rows are the
next changes to judge, at iteration 0 and 1 of detailed routing.


.. image:: route-13.png

The picture (``flow/common/picture.sh gila_tpg 5_2_route`` with the groups
``u_crossbar/*``, ``u_link*``, ``u_read*`` and ``u_table_access/*``) shows
the crossbar (blue), link inputs (orange), read logic (green), table access
(red) and the other cells (grey) of the routed database before fill. The
crossbar fills the exit channel from the band to the spine and turns south
into the spine beside bank 3, where the router's last violations gather.
