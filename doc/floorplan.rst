Top-level floorplan
===================

The top level ``gila_tpg`` is an L of 3376 x 2206 um with the link team's
notch (x 2036 to 3376, y 1400 to 2206) cut from its northeast corner. Eight
table banks stand in two columns either side of the crossbar band, and the
four ``tower_pair`` partitions form a 2 x 2 array east of the spine, between
the south and north strips. The regions and their sizes are those of the
Gila-TPG specification, section Floorplan. This document gives how the
scripts in ``flow/gila_tpg/`` place them and the figures that the floorplan
check (``scripts/check_floorplan.tcl``) holds them to.

Outline
-------

The die is drawn as the L itself, a polygon of six vertices given as
``DIE_AREA`` and ``CORE_AREA`` in ``flow/gila_tpg/config.mk``. With the
installed OpenROAD (26Q2) every tool of the flow that was tried accepts it:

.. list-table::
   :header-rows: 1

   * - Step
     - Behaviour with the polygon die
   * - ``initialize_floorplan``
     - ``IFP-0106 Initializing floorplan in polygon mode`` and ``IFP-1002
       Added 811 polygon-aware rows``; rows stop at the notch
   * - database
     - obstructions on every layer from ``nwell`` to ``met5`` and a hard
       placement blockage over the notch, added by the tool
   * - ``tapcell``
     - no tap in the notch
   * - ``pdngen``
     - no strap in the notch, straps end on its edges
   * - ``place_pins``, ``place_pin``
     - pins placed on the notch's inner edges
   * - global placement, detailed placement
     - no cell in the notch
   * - global routing
     - no route through the notch (a test net from the east edge to the
       notch's west edge was routed around it)

This was found on a scratch netlist with the top's ports, eight SRAMs and
four partition stand-ins, before the RTL was complete. Detailed routing has
not yet been run on the polygon die. The floorplan check fails if any of
``met1`` to ``met5`` lacks an obstruction over the notch, or if a cell or a
supply strap lies in it.

The core is the same polygon. The site grid (0.46 um) puts its east edge at
x = 3375.94 um, and the rows end there.

Regions
-------

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - west margin
     - 0 to 119.9
     - 0 to 2206
     - link input registers, CRC checks and aligner
   * - west bank column
     - 119.9 to 803
     - 60.36 to 2146.7
     - banks 0, 2, 4, 6 (mirrored)
   * - crossbar band
     - 803 to 1103
     - 0 to 2206
     - AXI block (south end), table access, crossbar (middle)
   * - east bank column
     - 1103 to 1786.1
     - 60.36 to 2146.7
     - banks 1, 3, 5, 7
   * - exit channel
     - 0 to 1846
     - 953 to 1254.06
     - crossbar outputs on their way to the spine
   * - spine
     - 1846 to 2036
     - 0 to 2206
     - slot payload turning north and south, output register at its north end
   * - south strip
     - 2036 to 3376
     - 0 to 200
     - slot registers of ``u_pair2`` and ``u_pair3``
   * - partition array
     - 2036 to 3375.94
     - 200 to 1200
     - ``u_pair0`` to ``u_pair3``
   * - north strip
     - 2036 to 3376
     - 1200 to 1400
     - slot registers of ``u_pair0`` and ``u_pair1``

Bank columns
~~~~~~~~~~~~

The banks keep the kit's orientation apart from mirroring, so that the
vertical ``met4`` sides of each macro's supply ring stay vertical and the
top's horizontal ``met5`` straps cross them. In the kit's orientation the
port 0 controls (``clk0``, ``csb0``, ``web0``, ``addr0[8:2]``) are on the
macro's west edge and those of port 1 on its east edge. ``dout0`` leaves on
the south edge and ``dout1`` on the north edge, 141 to 531 um from the port 0
edge. Bank 2 *L* is placed west of the band in orientation ``MY``, and bank
2 *L* + 1 east of it in ``R0``, so port 0 of every bank faces the band and
both read buses end within 531 um of it. The columns stand flush with the
band (x = 803 and x = 1103), which leaves 119.9 um of margin west of the west
column and 59.9 um east of the east column. The west margin holds the link
inputs and their CRC checks next to the port 1 pins of the west banks, and
at 60 um it overflowed in global routing (run record ``place-05``), so it
was widened at the cost of the spine, which is 190 um wide.

Bank rows
~~~~~~~~~

Row *L* holds banks 2 *L* and 2 *L* + 1. The rows are stacked from a 60 um
south margin with the channels of the specification (60, 300 and 60 um), and
each row's top edge is then moved to the nearest 6.9 *k* + 0.8 um, an offset
at which the router was seen to reach SRAM pins without overflow.

.. list-table::
   :header-rows: 1

   * - Row
     - Banks
     - Bottom (um)
     - Top (um)
     - Channel above (um)
   * - 0
     - 0, 1
     - 60.36
     - 476.90
     - 59.56
   * - 1
     - 2, 3
     - 536.46
     - 953.00
     - 301.06 (exit channel)
   * - 2
     - 4, 5
     - 1254.06
     - 1670.60
     - 59.56
   * - 3
     - 6, 7
     - 1730.16
     - 2146.70
     - 59.30 (north margin)

Band, exit channel and strips
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The band is 300 um wide. A horizontal cut below the crossbar carries the 176
source wires of bank rows 0 and 1, the 160 map bits, the table write bus
(about 47 wires) and the table read return of 32 wires, about 420 nets.
The table read word comes back down the band one bank row at a time: each
row's return select passes its own bank's word or the word from the row
above, so 32 wires pass between rows in place of up to 128. The band
offers 652 ``met2`` and 326 ``met4`` vertical tracks. The ``met4`` straps
(1.6 um every 27.14 um) take about 22 of them, and with the global router's
10% derating about 860 vertical tracks are left.

The exit channel carries the 352 crossbar outputs and the read data of banks
2 to 5 between rows 1 and 2. Across its 301 um it offers 885 ``met1``, 443
``met3`` and 88 ``met5`` horizontal tracks, about 1,270 after the straps and
the derating. The strips are 200 um tall so that each carries
its 176 slot wires, 66 primitive wires, the shared configuration bus and the
test signals. ``met5`` is the only horizontal layer over the banks and the
partitions. With two of its tracks to a gcell, the stock 20% derating
would leave one, so the global router does not derate ``met5``. On ``met1``
to ``met4`` the stock 20% left the 60 um channels between the bank rows,
which carry the links' and read logic's wires from the west margin to the
band, short of capacity, and their overflow spilled over the banks (run
record ``route-07``: 3,178 overflowed gcell edges with 20%, 240 with 10%).

Crossbar region
~~~~~~~~~~~~~~~

The crossbar's 11 slices hold 13,036 cells (125,200 um2) and its output
registers with their zeroing gates another 1,198 (25,000 um2), about
150,000 um2 in all. They stand in the band beside the exit channel, in the
exit channel east of the band and in the spine at its end, about 1,230 x
285 um inside the keep-outs, or 351,000 um2. At a planned local density of
45% the crossbar needs 333,000 um2, and the read registers of banks 3 and 5
(about 8,000 um2) share the channel's edges.

Each map bit drives the first select stage of its slot in all 11 slices,
so the 160 map nets span the whole crossbar. Giving each slice a region
of its own across the whole exit channel, west of the band included, put
the slices at 36 to 40% of their regions, but it stretched every map net
over 1,700 um and sent the western slices' 160 outputs back across the
band: wirelength grew by 18%, and with the same 10% derating the first
global route overflowed by 7,532 gcell edges against 240 (run record
``route-11``). The crossbar therefore stays compact, where the global placer
puts it.

The banks block every vertical layer, so no net can cross a bank column
from one row to the next. The table write bus therefore has one request
register for each bank row, which the placer puts in the band beside its
row, and the bus reaches each row up the band and then its two banks along
the row. For the same reason (design review R21):

- the top's scan chain runs in rows inside four zones whose edges are the
  bank columns' sides: up the band, down the west column, up the east
  column, down the spine and strips;
- after global placement, table access cells and the table request and
  return cells of every bank row are moved into the band, and crossbar
  cells into the band, the exit channel and the spine;
- soft placement blockages cover the 60 um strip between the east column
  and the spine beside each bank, so that no band or spine logic is placed
  there;
- each read clock gate is cloned before the tree is built, one copy for the
  read registers north of the bank's middle and one for those south of it,
  and after the tree each copy is moved to the nearby tree net that brings
  its registers closest to the core's mean clock arrival.

The crossbar was first built 22 bits wide and loaded once per crossing. Its
16,791 cells, 704 source bits, 704 outputs and 160 map bits did not fit the
band and the exit channel: the first global route of run ``place-04``
overflowed by 89,508 gcell edges, mostly in the exit channel east of the band
and over the macros next to it, and fences and an array placement of the
crossbar in the band did worse (about 97,000 to 118,000, run record
``place-03``). The crossbar is now 11 bits wide and carries the two halves of
each payload in the two cycles of a crossing, which halves the crossbar and
every bus after the read registers (specification, section Pipeline).

Partition array
~~~~~~~~~~~~~~~

A partition is 650 x 480 um. The specification's 150,000 um2 of cells at 52%
utilization needs 288,000 um2 of core, and the partition's core (its die less
5.5 um on each side) is 298,900 um2. The synthesis at ``EF_THRESHOLDS`` = 6 gave
157,000 um2, 52.5% (run record ``ef-sweep`` of the partition).

``u_pair2`` and ``u_pair3`` form the south row (y 200 to 680) and ``u_pair0``
and ``u_pair1`` the north row (y 720 to 1200), with ``u_pair0`` and
``u_pair2`` against the spine. The macro placement script reads the side of
the partition's LEF that holds its signal pins and orients each row so that
those pins face its strip: the abstract has them on its south edge, so the
south row is ``R0`` and the north row ``MX``. The east column stands flush
with the core's east edge, so the channel between the columns is 39.94 um and
the one between the rows 40 um. Both are plain: they have no rows, so no
cell, tap or filler can be put in them, and they carry a hard placement
blockage as well.

Keep-outs and blockages
~~~~~~~~~~~~~~~~~~~~~~~

Rows are cut 8 um around every macro, which leaves pin access around the
banks and partitions and keeps cells off the banks' supply rings. The 60 um
channels between bank rows 0 and 1 and rows 2 and 3 carry soft placement
blockages, which keep the global placer from packing logic into them. Repair
and legalization may still put cells there. The exit channel, the band,
the spine, the strips and the west margin are open.

Global placement pads every cell by two sites on each side
(``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT``), which spreads the crossbar.
After global placement ``flow/gila_tpg/read_registers.tcl`` moves the read
registers of each bank into the rows just outside its keep-out, each at the
x of the dout pin that it samples, filling the rows outward from the bank
edge, and detailed placement legalizes them there.

Pins
----

Pins are placed by ``flow/gila_tpg/pins.tcl`` with ``place_pin`` at computed
positions, ``met2`` on horizontal edges and ``met3`` on vertical edges, each
on its track grid.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Position
   * - ``link``\ *L*\ ``_data``, ``link``\ *L*\ ``_valid``
     - west (x = 0)
     - centred on bank row *L*, 4.08 um pitch
   * - ``tp_data[31:0]``
     - notch south edge (y = 1400)
     - from x = 2046 eastward, 2.76 um pitch
   * - ``tp_data[63:32]``, ``tp_valid``
     - notch west edge (x = 2036)
     - from y = 1410 northward, 2.72 um pitch
   * - AXI4-Lite, ``rst_n``, ``axi_rst_n``, ``bx_phase``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - south (y = 0)
     - below the band, from x = 806, 2.3 um pitch
   * - ``clk``
     - south (y = 0)
     - x = 1941, below the spine

Power grid
----------

``flow/gila_tpg/pdn.tcl`` builds one grid on ``VDD`` and ``VSS``. The
standard-cell rows get ``met1`` rails. Vertical ``met4`` straps (1.6 um wide,
27.14 um pitch) and horizontal ``met5`` straps (1.6 um, 27.2 um pitch) cover
the core, and both layers are pins where the straps end on the outline, so
the chip's core ring feeds the grid on every side, the notch's inner edges
included. Over each bank and partition the ``met4`` straps stop at the 8 um
keep-out and only ``met5`` crosses. Macro grids join ``met5`` to the banks'
``vccd1`` and ``vssd1`` ring sides and to the partitions' ``met4`` supply
straps. The grid's static drop has not been analysed yet.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads a placed database and the level's
``config.mk`` and fails, with a line for each fault, when any of the
following does not hold. ``make check-floorplan`` runs it on the partition
after global placement (``3_3_place_gp.odb``, where its chain is stitched)
and on the top after detailed placement (``3_place.odb``), because global
placement alone leaves cells overlapping keep-outs and channels until they
are legalized.

.. list-table::
   :header-rows: 1

   * - Level
     - Item
     - Figure
   * - ``tower_pair``
     - outline
     - 650 x 480 um
   * - ``tower_pair``
     - placed utilization (cells and taps over the core)
     - 50 to 66%
   * - ``tower_pair``
     - payload and primitive pins
     - on the south edge
   * - both
     - scan
     - every flop a scan flop, ``scan_in`` reaching an ``SCD`` pin and
       ``scan_out`` driven by a flop through buffers at most
   * - ``tower_pair``
     - routing
     - ``MAX_ROUTING_LAYER`` = ``met4``, no pin above ``met4``
   * - ``gila_tpg``
     - outline and notch
     - bounding box 3376 x 2206 um, notch obstructed on ``met1`` to ``met5``,
       no cell or strap in it
   * - ``gila_tpg``
     - banks
     - eight, even banks ``MY`` against x = 803, odd banks ``R0`` against
       x = 1103, ``clk0`` within 2 um of the band side, top edges 0.8 um
       (within 0.05 um) above a multiple of 6.9 um, both banks of a row level
   * - ``gila_tpg``
     - bank channels
     - 60, 300 and 60 um, within 1.5 um, and margins of at least 58.5 um
   * - ``gila_tpg``
     - partitions
     - four of 650 x 480 um, ``u_pair0`` and ``u_pair2`` against x = 2036,
       north row ending at y = 1200, south row starting at y = 200,
       ``slot_data`` pins within 10 um of the edge facing the strip
   * - ``gila_tpg``
     - plain channels
     - 39 to 40 um, no instance in them
   * - ``gila_tpg``
     - keep-outs
     - no cell within 8 um of a macro
   * - ``gila_tpg``
     - pin sides
     - as in the pin table above
   * - ``gila_tpg``
     - scan
     - the top's chain on bit 0, and ``scan_in`` and ``scan_out`` bits 1 to 4
       joined to ``u_pair0`` to ``u_pair3``
   * - ``gila_tpg``
     - routing
     - ``MAX_ROUTING_LAYER`` = ``met5``, no partition pin above ``met4``
