Choice of EF_THRESHOLDS
=======================

The partition was synthesized and placed once for each number of
energy-fraction thresholds, with the flow of commit ``e443777`` (stock ABC
script, adders flattened into the arithmetic units), 2 threads a run. The
value 4 was taken from the flow's own run of that commit. Placed cells count
every instance of ``3_place.odb`` except the 4,002 tap cells.

.. list-table::
   :header-rows: 1

   * - EF_THRESHOLDS
     - Synthesized cells
     - Synthesized area (um2)
     - Placed cells
     - Placed cell area (um2)
   * - 2
     - 7,521
     - 91,900
     - 8,056
     - 105,834
   * - 3
     - 8,895
     - 108,000
     - 9,494
     - 123,761
   * - 4
     - 10,293
     - 124,000
     -
     -
   * - 5
     - 11,723
     - 141,000
     - 12,364
     - 159,977
   * - 6
     - 13,056
     - 157,000
     - 13,785
     - 177,978

Each threshold adds about 1,400 cells. Six thresholds bring the partition
nearest the requirements' 14,000 cells, both synthesized and as placed, and
give a starting utilization of 50% in the 650 x 480 um outline, so
``EF_THRESHOLDS`` defaults to 6. The placed run at 6 (``ef6-place``) had a
worst setup slack of +0.508 ns and a worst hold slack of +0.016 ns at the
slow corner, from ``flow/common/report.sh tower_pair 3_place func``.

The placed count at 4 was not read, because the flow's own database had
moved on to the next stage when the sweep was counted. Timing was read only
at 6.
