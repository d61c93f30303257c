Top level placed, first global route (gila_tpg-place-01)
========================================================

The first placement of the real top, from the RTL at commit ``7c5c6d9``
with the partition abstract written from its clock-tree database, through
global placement, repair and detailed placement, followed by a global route
of the detailed-placed database (``flow/gila_tpg/congestion.tcl``, three
extra congestion iterations). The scripts are those of commit ``fcd9255``.
The floorplan, pin and grid scripts had first been run on a scratch netlist
with the top's ports, eight SRAMs and four partition stand-ins.

.. image:: place-01.png

The picture shows the crossbar (blue), link inputs (orange), bank read
registers (green), source registers (red), slot registers (purple) and the
output register (brown). The crossbar fills every open region of the die.

Outcome
-------

The floorplan check passes on ``3_place.odb``::

    channel between bank rows 0 and 1: 59.56 um
    channel between bank rows 1 and 2: 301.06 um
    channel between bank rows 2 and 3: 59.56 um
    plain channel: 39.94 um
    cells inside keep-outs: 0, in plain channels: 0
    scan flops: 4479
    check_floorplan gila_tpg: pass

It was seen to fail on a copy of that database with ``u_bank5/u_sram``
turned to ``MY`` and ``u_pair1`` moved 20 um north (exit 1, ten failures,
among them ``u_bank5/u_sram is MY, not R0``, ``port 0 of u_bank5/u_sram does
not face the band`` and ``channel between partitions is 60.00 um, not 40 at
most``).

The flow's own checks at global placement passed (every SDC object exists,
``check_setup`` clean, every supply pin connected, 12 macros legal).

Synthesis gave 72,868 cells at the top, of which 56,292 are in the crossbar,
against the requirements' estimate of 18,000 for the whole top and the
specification's limit of 36,000. The crossbar does not fit in the band, the
placer spreads it over the exit channel, the spine, the strips and the bank
channels, and the global route is far over capacity::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            710304        867634          122.15%            15 /  2 / 286410
    met2            585743        775221          132.35%             2 / 17 / 298661
    met3            443618        429199           96.75%            10 /  2 / 105959
    met4            270453        300037          110.94%             2 /  7 / 116104
    met5             58967         44625           75.68%             3 /  1 / 8588
    Total          2069085       2416716          116.80%            32 / 29 / 815722

.. image:: place-01-congestion.png

The congestion picture marks the first 20,000 overflowed gcells that the
router reports. Marks over the macros and in the notch are wires that the
router pushed through gcells of zero capacity because the demand exceeds the
die's resources. The band, exit channel and strip budgets of the
specification therefore cannot be judged from this run. They can be judged
only once the crossbar is near its planned size.

Timing after placement, ideal clocks and placement parasitics, ``func.sdc``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, slow corner
     - +0.461 ns (``u_reg_block/source[5][0]`` to ``u_crossbar/slot[127]``)
   * - setup TNS
     - 0.000 ns
   * - hold WNS, fast corner
     - -0.379 ns (``u_pair1/tp_data[3]`` to ``u_output/tp_data[35]``)
   * - hold TNS
     - -14.905 ns
   * - standard cells (taps excluded)
     - 85,244 cells, 742,666 um2
   * - design area with macros
     - 4,310,116 um2, 58% of the core

The worst setup path is the crossbar's select fanout, nine buffers from the
map register to the 32:1 selection, then six NAND levels and three wire
buffers to the slot register. The hold misses come from the partition
abstract, whose ``tp_data`` leave 0.488 ns before the ideal clock edge at the
top because the view holds the partition's own clock insertion delay. The
top's clock tree balances the partitions' clock pins against those paths,
so they are not repaired before the tree.

Changes made during the run
---------------------------

Timing-driven global placement ran ``repair_design`` over the whole top at
its first checkpoint and had not finished after five minutes. With
``GPL_TIMING_DRIVEN = 0`` global placement took 99 s.

Detailed placement failed first on one buffer that wire repair had put over
the middle of ``u_pair2`` (``DPL-0036``, ``u_crossbar/wire5727``), and on
three with a reach of 800 x 200 um. With ``DETAIL_PLACEMENT_ARGS =
-max_displacement {800 500}`` it legalized every cell.

Not run or not checked
----------------------

The clock tree, timing repair, detailed routing, the power grid analysis and
``signoff`` were not run. The timing figures rest on the banks' typical-only
view and on the partition abstract, so they are estimates. Detailed routing
has not been tried on the polygon die.
