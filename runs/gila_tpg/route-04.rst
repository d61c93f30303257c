Why the top's global route stops at 6,000 overflowed edges (gila_tpg-route-04)
================================================================================

Run ``gila_tpg-route-04`` took the clock-tree database of run ``place-06``
(``4_cts.odb``, commit ``55d0cae``) through global routing again in two
scratch folders, 4 threads each, with ``-congestion_iterations 60`` in place
of the flow's 10. One kept the flow's layer adjustments (``met1`` to
``met4`` 0.2, ``met5`` 0.0); the other derated ``met5`` by 0.35. Both were
stopped once the router's congestion reports showed that the overflow no
longer fell.

Global route
------------

Overflow is the sum of the overflow figures in the router's congestion
report (``congestion-N.rpt``), split by the region under each gcell.

.. list-table::
   :header-rows: 1

   * - Run
     - Iteration
     - Overflow
     - over bank 3
     - over bank 1
     - over banks 0 and 2
     - rest
   * - ``met5`` 0.0
     - 15
     - 6,603
     - 3,263
     - 1,255
     - 464
     - 1,621
   * - ``met5`` 0.35
     - 10
     - 6,846
     - 3,970
     - 900
     - 285
     - 1,691

The flow's own run (``route-03``, 10 iterations) ended at 6,394; the
figures at iterations 10 and 15 of the first run were 6,015 and 6,033
violation entries. More iterations do not help: the router leaves the same
wires on gcell edges over the banks, where ``met1`` to ``met4`` have no
capacity, instead of taking them round the bank.

Diagnosis
---------

Each net of ``4_cts.odb`` was checked for pins on opposite sides of a bank
(north and south within the bank's width, or west and east within its
height). 588 net and bank pairs have them. Those across banks 1 and 3 from
north to south are:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Cause
   * - ``table_word``
     - 40
     - table access cells placed in the channel south of bank 3
       (``u_table_access/_198_`` at 1218, 524 um, fed from ``u_read5`` at
       1315, 1232 um)
   * - crossbar slice nets
     - 27
     - crossbar cells placed south of bank 3 and beside the east column
   * - ``u_table_access`` nets
     - 18
     - the same table access cells
   * - read clock nets
     - 8
     - each read clock gate clocks registers at both edges of its bank
   * - ``source_half``, read logic, repeaters, scan
     - 18
     - read logic of the far edge, long-wire buffers, scan links

From west to east across bank 3, 67 more: register block, table access and
read logic cells in the 60 um strip between the east column and the spine
(``u_table_access/_105_`` at 1836, 573 um against ``_108_`` at 1044, 573
um), the configuration address to the partitions, and scan links of the
row-wise chain between the band and the strip.

The same placement has 581 register clock pins over the specification's
150 ps at the typical corner with placement parasitics, 538 of them behind
the read clock gates: the tree builder's H-tree for
``u_read5/read_a_clk`` (68 sinks from x 877 to 1839 um and y 1234 to 1691
um) gave an average sink wire of 1,075 um, with leaves that straddle the
bank. Sign-off read 1,625 ps on that net after routing (run record
``signoff-01``).

Fixes put into the next run
---------------------------

- Table access cells are moved into the band, and crossbar cells into the
  band, the exit channel and the spine, after global placement
  (``flow/gila_tpg/confine.tcl``).
- Hard placement blockages cover the strip between the east column and the
  spine beside each bank (``flow/gila_tpg/strip_blockages.tcl``).
- The top's scan chain runs in rows inside four zones whose edges are the
  bank columns' sides (``scan_stitch_zones`` in ``flow/common/scan.tcl``).
- Each read clock gate is cloned before the tree is built, one copy for
  the registers at the bank's north edge and one for its south edge
  (``flow/gila_tpg/pre_cts.tcl``).

The scan port buffer and its net lose the brackets of the port's name
(``scan_in_0_buffer``, ``scan_in_0_buffered``), for the SPEF fault of run
record ``signoff-01``. The partition, whose scan ports have no index, was
rebuilt with this and its four views came out byte-identical.
