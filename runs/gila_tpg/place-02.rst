Top level placed with a sliced crossbar (gila_tpg-place-02)
===========================================================

Run ``gila_tpg-place-02`` took the top of commit ``88b54a6`` through
``make gila_tpg-place`` with 4 threads, using the partition abstract of run
``tower_pair-route-06``. Timing was read by ``flow/common/report.sh gila_tpg
3_place func`` (ideal clocks, placement parasitics, 5% derates, the
uncertainties of ``func.sdc``), and the first global route by
``flow/gila_tpg/congestion.tcl`` with three extra congestion iterations.

.. image:: place-02.png

The picture shows the crossbar (blue), link inputs (orange), bank read
registers (green), source registers (red), slot registers (purple) and the
output register (brown).

Cause
-----

Run ``gila_tpg-place-01`` overflowed its first global route by 815,722
gcell edges. Its synthesis used the settings for arithmetic at size
(``ABC_AREA`` = 1, no adder map, ``-noabc``), which mapped the crossbar to
56,292 cells, and the crossbar then filled every open region of the die.
With the stock ABC script the top fell to 29,332 cells, but the global route
still overflowed by 449,503 with a total wirelength of 12.6 m. The
half-perimeter wirelength of that placement, summed by net name, put
3.1 m of 6.6 m on nets inside the crossbar: synthesis had shared the select
decoding of each slot across its 22 payload bits, so every slot tied its
bits together, and no placement could keep both the bits of a slot and the
sources of a bit close.

Fix
---

The crossbar is now 22 one-bit slices (``crossbar_slice``) that synthesis
keeps apart, so only the 160 map bits cross slices and each slice can be
placed as one block. Global placement runs without its routability passes,
which inflated the crossbar and had not converged after 5,000 iterations
(overflow stayed near 0.73). The inner crossbar nets fell from 3.1 m to
1.2 m of half-perimeter wirelength.

.. list-table::
   :header-rows: 1

   * - Run
     - Top cells (synthesis)
     - Setup WNS, slow (ns)
     - Hold WNS, fast, ideal clocks (ns)
     - Global route overflow
     - Routing usage
   * - place-01, at-size mapping
     - 72,868
     - +0.461
     - -0.379
     - 815,722
     - 116.8%
   * - stock mapping, one crossbar (global placement only)
     - 29,332
     - +0.854 (after placement)
     - -0.406
     - 449,503
     - 76.8%
   * - place-02, sliced crossbar
     - 24,989
     - +0.315
     - -0.410
     - 67,814
     - 42.4%

The worst setup path of place-02 is the configuration read, from
``cfg_addr`` through a partition to ``u_reg_block/config_data[13]``, at
+0.315 ns. The hold misses are the partition outputs against an ideal top
clock, which the clock tree is to balance. Placed, the top has 34,655
standard cells (520,448 um2) and 34,481 tap cells. The floorplan check
passed on the placed database (``make check-floorplan``).

Remaining congestion
--------------------

.. image:: place-02-congestion.png

The overflow that is left lies in the exit channel east of the band, in the
spine and along the north strip next to the notch. Two placements were
judged at global placement to find its cause, with the first global route
of each:

.. list-table::
   :header-rows: 1

   * - Change from place-02
     - Overflow at global placement
   * - none
     - 60,374
   * - placement density 0.40 instead of 0.55
     - 54,463
   * - soft blockage over the exit channel east of the band
     - 59,143

Neither is a fix. The blockage emptied the exit channel and moved the
crossbar into the band, but the overflow moved to the spine and the north
strip, where the 704 slot bits turn into the strips beside the slot
registers and the partitions' pins. The spine and strip budgets of the
specification (about 620 horizontal tracks for about 520 nets in a strip)
are therefore the next item to check, with the slot registers kept in the
strips and the slot bits ordered along the partition edges. Neither change
was kept.

Not run: clock tree, detailed routing and every sign-off check of the top.
All figures rest on the banks' typical-only view and the partition
abstract, so they are estimates.
