Top with its modules kept off the bank-crossing paths (gila_tpg-route-05)
=========================================================================

Run ``gila_tpg-route-05`` took the top from global placement through the
clock tree and global routing with the fixes of run record ``route-04``
(commit ``531a75d``): table access and crossbar cells confined after
global placement, soft blockages in the east strip beside the banks, the
top's scan chain in zones, and the read clock gates cloned for the north
and south edges of each bank. ``make gila_tpg-route`` ran with 10 threads
up to the clock tree and 14 for routing. Detailed routing was stopped after
its track assignment, because the global route was not clean.

The first try with hard blockages in the east strip stopped in detailed
placement (``DPL-0033``: 931 taps of the strip lie under the blockages), so
the blockages are soft. After global placement 4 cells stood in the
blocked strip, against about 1,000 before.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-06`` / ``route-03``
     - ``route-05``
   * - overflowed gcell edges after the tree
     - 6,394
     - 3,819
   * - of them over bank 3 (report sum)
     - 3,263 (at iteration 15 of route-04)
     - 1,771
   * - global route wire length
     - 5,862,384 um
     - 5,739,937 um
   * - nets and bank pairs with pins on both sides of a bank
     - 588
     - 458
   * - register clock pins over 150 ps at tt, placement parasitics
     - 581 (worst 576 ps)
     - 217 (worst 379 ps)

.. code-block:: text

   met1            701516        ...
   Total          2081301        706065           33.92%            12 / 11 / 3819
   [INFO GRT-0018] Total wirelength: 5739937 um

After the flow's repair following the tree, with both corners loaded, setup
was -0.10 ns and hold -2.64 ns on 1,129 endpoints (``u_axi_slave`` scan
inputs); the flow's log put the AXI registers at 3.854 ns against 6.098 ns
for the core registers. These figures mix the corners (run record
``place-06``) and are not the sign-off's.

What is left
------------

Over bank 3 the overflow is now the crossbar's own source wires: the nets
from the read logic at bank 3's south edge (lanes 0 and 2 read from
``dout0``) to crossbar slices and their repair buffers in the exit channel
north of the bank (``u_crossbar/g_bit[8].u_slice/net909`` and the like,
1,097 of the report's entries over bank 3), and ``source_half`` nets.
The repair buffers of placement follow the straight line over the bank and
land on its far side. The remaining register clock pins over 150 ps lie
on the read clock nets that span the band and the east strip, from the
gates' third group of registers beside the bank.

The next run (record ``route-06``) tried buffers at waypoints round the
banks, which made the route worse, and split the read clock gates at the
bank's middle, which is kept.
