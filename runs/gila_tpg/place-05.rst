Half-width crossbar, first placements (gila_tpg-place-05)
=========================================================

Run ``gila_tpg-place-05`` took the top with the 11-bit crossbar of design
review R16 through ``make gila_tpg-place`` with 8 threads (commit
``58a18ef``), and the clock tree after it. The first global routes were
run by ``flow/gila_tpg/congestion.tcl`` with 4 threads on copies of
``3_place.odb``, with 10 and with 30 rip-up iterations, and timing by
``flow/common/report.sh`` and one corner a session for the tree.

.. image:: place-05.png

The picture shows the crossbar (blue), link inputs (orange), read logic
(green), register block (red) and slot registers (purple).

A first placement of the same netlist, with the half select still taken
from ``bx_q`` and the read registers moved only after global placement,
missed setup by 1.731 ns on the path from ``bx_q`` through ``u_read6`` and
the crossbar (design review R18), and left the entry and half selection
where the read registers had been before they were moved, so its nets
crossed the banks. Run ``place-05`` has the local half select, the read
registers firm at their pins through global placement and the crossbar
output registers moved onto their slices (R17).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - place-04 (22-bit crossbar)
     - first placement
     - place-05
   * - cells placed, without taps
     - 33,326
     - 27,000 (about)
     - 27,542
   * - setup WNS at placement, slow, ideal clocks (ns)
     - +0.377
     - -1.731
     - +1.020
   * - crossbar path (read register to output register) slack (ns)
     - (E4 to E5) +0.842 after the tree
     - -1.731
     - +2.74
   * - first global route, 1 iteration (overflowed gcell edges)
     - 89,508
     - 48,045 (global placement)
     -
   * - global route, 10 iterations
     -
     - 14,166
     - 10,209
   * - global route, 30 iterations
     -
     -
     - 17,765
   * - global route wirelength, 10 iterations (m)
     - 9.54 (5 iterations, after the tree)
     - 6.01
     - about 6

After the clock tree, timed one corner a session, setup is +0.806 ns at
the slow corner and hold +0.081 ns (slow) and -0.012 ns (fast, one
endpoint, ``u_bank3/u_sram/addr0[7]``). The AXI clock's delay string lost
19 buffers and its registers arrive at 5.488 ns against 5.496 ns for
``clk``. The flow's own two-corner session still read -4.39 ns of hold on
the AXI registers' scan pins and inserted 67 buffers (RSZ-0064).

Diagnosis
---------

More rip-up iterations made the overflow worse (10,209 after 10, 17,765
after 30), and almost all of it lies on vertical gcell edges over the
banks, which have no vertical capacity. The nets there were of three
kinds:

- scan links between a flop below a bank and one above it, because the
  chain was stitched in columns of 20 um;
- the table write bus (``din0``, ``wmask0``, the table address), whose
  Steiner trees ran from bank to bank straight up a column, with repair
  buffers placed on either side of a bank;
- the link inputs and the CRC logic in the 60 um west margin, next to the
  port 1 pins of the west banks.

Changes for the next run
------------------------

- The top's chain is stitched in rows (``scan_stitch ... rows``).
- The table write bus has one request register per bank row
  (``table_request``), so that it runs up the band and then along each row.
- A variant with a 120 um west margin (band and east column 60 um further
  east, a 190 um spine) is judged beside it.
