Detour buffers round the banks (gila_tpg-route-06), not kept
============================================================

Run ``gila_tpg-route-06`` took the placement of run ``route-05`` through a
new clock-tree stage and global routing, 14 threads. Before the tree, the
stage put a buffer at a waypoint on each net whose driver and some of its
loads stood on opposite sides of a bank: in the band beside the bank's
middle for a net from one edge to the other, in the nearer channel for a
net from one side of an east column bank to the other (208 buffers). The
read clock gates were split at the bank's middle, into two halves, in place
of the north, south and beside groups of ``route-05``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-05``
     - ``route-06``
   * - overflowed gcell edges after the tree
     - 3,819
     - 5,391
   * - over bank 3 / bank 1 (report sum)
     - 1,771 / 69
     - 1,929 / 765
   * - in the exit channel east of the band / the band at y 800 to 1000 um
     - 579 / 398
     - 800 / 551
   * - global route wire length
     - 5,739,937 um
     - 5,889,702 um
   * - register clock pins over 150 ps at tt, placement parasitics
     - 217 (worst 379 ps)
     - 42 (worst 373 ps)

.. code-block:: text

   Total          2081332        724752           34.82%            12 / 17 / 5391
   [INFO GRT-0018] Total wirelength: 5889702 um

The detour nets themselves were left over the banks (573 report entries
over bank 3, 384 over bank 1), although each had a path round the bank
inside its own bounding box. The band and the channels that the detours
use were already overflowing (exit channel, band, channel south of bank
3), so the router saw no cheaper path there, and the extra wire length
added to them. The overflow over the banks is the spill of saturated
channels, not a search limit of the router. The detour buffers were taken
out again; the split at the bank's middle is kept. Detailed routing was not
started.
