Gila-TPG integration notes
==========================

Gila-TPG (``gila_tpg``) is delivered to the backend trigger chip as a hard
block in sky130hd. It holds eight SRAM table banks and four instances of the
hardened partition ``tower_pair``, and its outline is an L of 3376 x 2206 um
whose northeast notch belongs to the link team's serializer and PLL. Ports
and registers are given in the Gila-TPG interface description, and the port
budgets are derived in Timing constraints.

The block as delivered is that of the release run, a ``make signoff`` from
an empty build folder at commit ``fbd34ba`` (run record ``release-1.0``).
The partition is signed off there (run ``tower_pair-signoff-09``, SIGNOFF
PASS) and passes the release bars (run ``tower_pair-release-05``). The top
is not signed off. Sign-off run ``gila_tpg-signoff-08`` gave SIGNOFF FAIL on
its layout ``gila_tpg-route-19``, and the top's release bars (run
``gila_tpg-release-01``) fail with it (section Open items).

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff``, one folder for
each level, with ``manifest.txt`` naming the commit, whether the working
tree differed from it, and for every file its source, its run and its
checksum. The script stops with a message when any input is missing, when
a view is older than its database, or when the sign-off run did not read
the layout being handed off. The views listed below are those of the
release run's build at commit ``fbd34ba``. The manifest names a sign-off
run by its row in ``runs/runs.csv``, which the release run's own commit did
not hold yet, so ``make handoff`` was run again in the release run's clone
once the run table held its rows (run record ``release-1.0``).

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Run
   * - ``gila_tpg.gds``
     - top layout with the banks and the partitions merged
     - ``gila_tpg-route-19``
   * - ``gila_tpg.lef``
     - abstract, with pins and supply straps, obstructed on ``nwell`` to
       ``met5`` over the L only
     - ``gila_tpg-route-19``
   * - ``gila_tpg_CORNER.lib``
     - timing view at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, one
       corner a session
     - ``gila_tpg-route-19``
   * - ``gila_tpg.v``
     - top netlist, partitions as instances
     - ``gila_tpg-route-19``
   * - ``gila_tpg_flat.v``
     - top netlist with the partition's module, so that every instance
       resolves to cells
     - ``gila_tpg-route-19``
   * - ``gila_tpg_CORNER.spef``
     - sign-off's extraction at each corner
     - ``gila_tpg-signoff-08``
   * - ``gila_tpg_MODE_CORNER.sdc``
     - constraints of ``func`` and ``shift`` as sign-off read them at each
       corner
     - ``gila_tpg-signoff-08``
   * - ``gila_tpg_pins.csv``
     - serializer-side pin order
     - ``gila_tpg-route-19``
   * - ``tower_pair.gds``, ``.lef``, ``_CORNER.lib``, ``.v``,
       ``_CORNER.spef``
     - the partition's layout, abstract, timing views, netlist and
       extraction
     - ``tower_pair-signoff-09``
   * - ``tower_pair_MODE_CORNER.sdc``
     - the partition's constraints with its port budgets, ``func`` and
       ``shift``
     - ``tower_pair-signoff-09``

The netlists leave out taps, fill and decap cells and keep the antenna
diodes, because the SPEF routes through them. The flat netlist keeps the
hierarchy of ``u_pair0`` to ``u_pair3``, so that the top's SPEF and the
partition's SPEF (read with ``-path u_pairN``) annotate it together. The
SDC files are written out by the timer, so they need no project script.
Their port delays carry a ``-reference_pin`` on the register nearest the
mean clock arrival at that corner, and the pin differs between corners.
The antenna gate area of every input pin in both LEF files is a nominal
0.06 um2, not an extracted figure.

Outline and notch
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - x (um)
     - y (um)
   * - bounding box
     - 0 to 3376
     - 0 to 2206
   * - notch
     - 2036 to 3376
     - 1400 to 2206
   * - inner corner of the notch
     - 2036
     - 1400

The block places no cell, strap or wire in the notch, and its database
obstructs the notch on every layer. Cells and wires reach to within
0.04 um of the notch's west edge. The nwell of the row ends reaches 0.15 um
into the notch along its west edge (y 1400 to 2206 um), 0.19 um past the
west edge, 0.13 um past the east edge and 0.11 um past the north edge (GDS
of run ``gila_tpg-route-16``; the rows are the same in later runs), so the serializer's layout must keep its own
well spacing from those edges.

Pins
----

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Position (um)
     - Layer
   * - ``link0_data`` to ``link3_data``, ``linkN_valid``
     - west (x = 0)
     - link *N* centred on bank row *N*, 4.08 pitch: y 138.4 to 399.5,
       614.4 to 875.5, 1331.8 to 1592.9 and 1807.8 to 2068.9
     - ``met3``
   * - ``tp_data[31:0]``
     - notch south (y = 1400)
     - x 2045.85 to 2131.41, 2.76 pitch
     - ``met2``
   * - ``tp_data[63:32]``, ``tp_valid``
     - notch west (x = 2036)
     - y 1409.98 to 1497.02, 2.72 pitch
     - ``met3``
   * - AXI4-Lite, ``rst_n``, ``axi_rst_n``, ``bx_phase``, ``scan_en``,
       ``test_mode``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - south (y = 0)
     - x 806.15 to 1100.55 in that order, 2.3 pitch
     - ``met2``
   * - ``clk``
     - south (y = 0)
     - x 1940.97
     - ``met2``

Pins on horizontal edges are 0.28 x 1.0 um and those on vertical edges
1.0 x 0.3 um, each at the outline. Positions are those of the routed
database of run ``gila_tpg-route-19``, as its abstract gives them. The GDS
of both levels is written with the kit's LEF/DEF layer map, so each pin is
drawn in metal over its full rectangle as well as on its pin layer
(``met2.pin``, ``met3.pin``): all 455 signal pins of the top and all 285 of
the partition (``scripts/pin_metal.py`` on runs ``gila_tpg-route-19`` and
``tower_pair-signoff-09``). With the platform's map of earlier runs the
drawn metal covered 5% to 54% of a top pin and stopped short of the
outline.

Serializer-side pin order
~~~~~~~~~~~~~~~~~~~~~~~~~

The primitive outputs leave on the notch's two inner edges. The order
column counts from the notch's inner corner, and the offset is the distance
along the edge from that corner to the pin's centre, so ``tp_data[0]``
(9.85 um) and ``tp_data[32]`` (9.98 um) sit next to the corner. Lane *j*
of ``tp_data`` (bits 16 *j* + 15 to 16 *j*) carries the primitive of tower
*j* in word 0 and of tower 4 + *j* in word 1, each {ET[7:0], delayed,
prompt, EF[5:0]} (Gila-TPG specification, sections Tower arithmetic and
Latency). ``tp_valid`` is high in both cycles of a crossing's primitives.

The table is generated by ``scripts/pin_order.tcl`` from the routed
database of the top. ``make handoff`` writes the same rows as
``gila_tpg_pins.csv`` and reports in its manifest whether this table still
matches them, and for the views of run ``gila_tpg-route-19`` it does.

.. csv-table:: Serializer-side pins
   :header-rows: 1

   pin,edge,order,offset_um,x_um,y_um,layer,word_0,word_1
   tp_data[0],notch_south,1,9.850,2045.850,1399.500,met2,tower 0 EF[0],tower 4 EF[0]
   tp_data[1],notch_south,2,12.610,2048.610,1399.500,met2,tower 0 EF[1],tower 4 EF[1]
   tp_data[2],notch_south,3,15.370,2051.370,1399.500,met2,tower 0 EF[2],tower 4 EF[2]
   tp_data[3],notch_south,4,18.130,2054.130,1399.500,met2,tower 0 EF[3],tower 4 EF[3]
   tp_data[4],notch_south,5,20.890,2056.890,1399.500,met2,tower 0 EF[4],tower 4 EF[4]
   tp_data[5],notch_south,6,23.650,2059.650,1399.500,met2,tower 0 EF[5],tower 4 EF[5]
   tp_data[6],notch_south,7,26.410,2062.410,1399.500,met2,tower 0 prompt,tower 4 prompt
   tp_data[7],notch_south,8,29.170,2065.170,1399.500,met2,tower 0 delayed,tower 4 delayed
   tp_data[8],notch_south,9,31.930,2067.930,1399.500,met2,tower 0 ET[0],tower 4 ET[0]
   tp_data[9],notch_south,10,34.690,2070.690,1399.500,met2,tower 0 ET[1],tower 4 ET[1]
   tp_data[10],notch_south,11,37.450,2073.450,1399.500,met2,tower 0 ET[2],tower 4 ET[2]
   tp_data[11],notch_south,12,40.210,2076.210,1399.500,met2,tower 0 ET[3],tower 4 ET[3]
   tp_data[12],notch_south,13,42.970,2078.970,1399.500,met2,tower 0 ET[4],tower 4 ET[4]
   tp_data[13],notch_south,14,45.730,2081.730,1399.500,met2,tower 0 ET[5],tower 4 ET[5]
   tp_data[14],notch_south,15,48.490,2084.490,1399.500,met2,tower 0 ET[6],tower 4 ET[6]
   tp_data[15],notch_south,16,51.250,2087.250,1399.500,met2,tower 0 ET[7],tower 4 ET[7]
   tp_data[16],notch_south,17,54.010,2090.010,1399.500,met2,tower 1 EF[0],tower 5 EF[0]
   tp_data[17],notch_south,18,56.770,2092.770,1399.500,met2,tower 1 EF[1],tower 5 EF[1]
   tp_data[18],notch_south,19,59.530,2095.530,1399.500,met2,tower 1 EF[2],tower 5 EF[2]
   tp_data[19],notch_south,20,62.290,2098.290,1399.500,met2,tower 1 EF[3],tower 5 EF[3]
   tp_data[20],notch_south,21,65.050,2101.050,1399.500,met2,tower 1 EF[4],tower 5 EF[4]
   tp_data[21],notch_south,22,67.810,2103.810,1399.500,met2,tower 1 EF[5],tower 5 EF[5]
   tp_data[22],notch_south,23,70.570,2106.570,1399.500,met2,tower 1 prompt,tower 5 prompt
   tp_data[23],notch_south,24,73.330,2109.330,1399.500,met2,tower 1 delayed,tower 5 delayed
   tp_data[24],notch_south,25,76.090,2112.090,1399.500,met2,tower 1 ET[0],tower 5 ET[0]
   tp_data[25],notch_south,26,78.850,2114.850,1399.500,met2,tower 1 ET[1],tower 5 ET[1]
   tp_data[26],notch_south,27,81.610,2117.610,1399.500,met2,tower 1 ET[2],tower 5 ET[2]
   tp_data[27],notch_south,28,84.370,2120.370,1399.500,met2,tower 1 ET[3],tower 5 ET[3]
   tp_data[28],notch_south,29,87.130,2123.130,1399.500,met2,tower 1 ET[4],tower 5 ET[4]
   tp_data[29],notch_south,30,89.890,2125.890,1399.500,met2,tower 1 ET[5],tower 5 ET[5]
   tp_data[30],notch_south,31,92.650,2128.650,1399.500,met2,tower 1 ET[6],tower 5 ET[6]
   tp_data[31],notch_south,32,95.410,2131.410,1399.500,met2,tower 1 ET[7],tower 5 ET[7]
   tp_data[32],notch_west,1,9.980,2035.500,1409.980,met3,tower 2 EF[0],tower 6 EF[0]
   tp_data[33],notch_west,2,12.700,2035.500,1412.700,met3,tower 2 EF[1],tower 6 EF[1]
   tp_data[34],notch_west,3,15.420,2035.500,1415.420,met3,tower 2 EF[2],tower 6 EF[2]
   tp_data[35],notch_west,4,18.140,2035.500,1418.140,met3,tower 2 EF[3],tower 6 EF[3]
   tp_data[36],notch_west,5,20.860,2035.500,1420.860,met3,tower 2 EF[4],tower 6 EF[4]
   tp_data[37],notch_west,6,23.580,2035.500,1423.580,met3,tower 2 EF[5],tower 6 EF[5]
   tp_data[38],notch_west,7,26.300,2035.500,1426.300,met3,tower 2 prompt,tower 6 prompt
   tp_data[39],notch_west,8,29.020,2035.500,1429.020,met3,tower 2 delayed,tower 6 delayed
   tp_data[40],notch_west,9,31.740,2035.500,1431.740,met3,tower 2 ET[0],tower 6 ET[0]
   tp_data[41],notch_west,10,34.460,2035.500,1434.460,met3,tower 2 ET[1],tower 6 ET[1]
   tp_data[42],notch_west,11,37.180,2035.500,1437.180,met3,tower 2 ET[2],tower 6 ET[2]
   tp_data[43],notch_west,12,39.900,2035.500,1439.900,met3,tower 2 ET[3],tower 6 ET[3]
   tp_data[44],notch_west,13,42.620,2035.500,1442.620,met3,tower 2 ET[4],tower 6 ET[4]
   tp_data[45],notch_west,14,45.340,2035.500,1445.340,met3,tower 2 ET[5],tower 6 ET[5]
   tp_data[46],notch_west,15,48.060,2035.500,1448.060,met3,tower 2 ET[6],tower 6 ET[6]
   tp_data[47],notch_west,16,50.780,2035.500,1450.780,met3,tower 2 ET[7],tower 6 ET[7]
   tp_data[48],notch_west,17,53.500,2035.500,1453.500,met3,tower 3 EF[0],tower 7 EF[0]
   tp_data[49],notch_west,18,56.220,2035.500,1456.220,met3,tower 3 EF[1],tower 7 EF[1]
   tp_data[50],notch_west,19,58.940,2035.500,1458.940,met3,tower 3 EF[2],tower 7 EF[2]
   tp_data[51],notch_west,20,61.660,2035.500,1461.660,met3,tower 3 EF[3],tower 7 EF[3]
   tp_data[52],notch_west,21,64.380,2035.500,1464.380,met3,tower 3 EF[4],tower 7 EF[4]
   tp_data[53],notch_west,22,67.100,2035.500,1467.100,met3,tower 3 EF[5],tower 7 EF[5]
   tp_data[54],notch_west,23,69.820,2035.500,1469.820,met3,tower 3 prompt,tower 7 prompt
   tp_data[55],notch_west,24,72.540,2035.500,1472.540,met3,tower 3 delayed,tower 7 delayed
   tp_data[56],notch_west,25,75.260,2035.500,1475.260,met3,tower 3 ET[0],tower 7 ET[0]
   tp_data[57],notch_west,26,77.980,2035.500,1477.980,met3,tower 3 ET[1],tower 7 ET[1]
   tp_data[58],notch_west,27,80.700,2035.500,1480.700,met3,tower 3 ET[2],tower 7 ET[2]
   tp_data[59],notch_west,28,83.420,2035.500,1483.420,met3,tower 3 ET[3],tower 7 ET[3]
   tp_data[60],notch_west,29,86.140,2035.500,1486.140,met3,tower 3 ET[4],tower 7 ET[4]
   tp_data[61],notch_west,30,88.860,2035.500,1488.860,met3,tower 3 ET[5],tower 7 ET[5]
   tp_data[62],notch_west,31,91.580,2035.500,1491.580,met3,tower 3 ET[6],tower 7 ET[6]
   tp_data[63],notch_west,32,94.300,2035.500,1494.300,met3,tower 3 ET[7],tower 7 ET[7]
   tp_valid,notch_west,33,97.020,2035.500,1497.020,met3,valid,valid

Clocks
------

The chip drives ``clk`` at 80.16 MHz (12.475 ns) into the pin below the
spine, and ``bx_phase`` high in the word 0 cycle of every crossing and low
in the word 1 cycle. The block registers ``bx_phase`` and uses it as the
enable of the clock gate ``u_aclk_gate``, whose output is the AXI clock
``aclk`` (40.08 MHz). The AXI master must therefore run on the chip's
40.08 MHz clock with its rising edge on the ``clk`` edge that starts the
word 0 cycle. No reset touches the gate, so ``clk`` and ``bx_phase`` must
keep running through every reset. When ``bx_phase`` falls out of step the
outputs are unspecified until 24 cycles after it is back in step, and no
reset is needed. In shift mode ``clk`` runs at 20 MHz and ``aclk`` equals
``clk``.

Both levels' timing views carry their own clock insertion delay as the clock
tree path of ``clk``. The top's tree was built with the partition's
figure, which balances the partitions' clock pins against the slot
registers in the strips. The chip's tree must balance the block's ``clk``
pin with the top's figure. The views give the spread over the level's
registers, and sign-off gives their mean with the SDC's driver on ``clk``
and its derates.

.. list-table:: Clock insertion delay (ns, rising edge)
   :header-rows: 1

   * - Level
     - Corner
     - Timing view, min to max
     - Mean register arrival at sign-off
   * - ``tower_pair``
     - ss_100C_1v60
     - 1.760 to 1.968
     - 1.984
   * - ``tower_pair``
     - tt_025C_1v80
     - 0.961 to 1.130
     - 1.113
   * - ``tower_pair``
     - ff_n40C_1v95
     - 0.649 to 0.715
     - 0.744
   * - ``gila_tpg``
     - ss_100C_1v60
     - 3.855 to 6.908
     - 5.592 (``aclk`` 5.669)
   * - ``gila_tpg``
     - tt_025C_1v80
     - 2.123 to 3.673
     - 3.111 (``aclk`` 3.139)
   * - ``gila_tpg``
     - ff_n40C_1v95
     - 1.401 to 2.517
     - 2.043 (``aclk`` 2.038)

The views are those that the release run's ``make handoff`` wrote from the
layouts of ``gila_tpg-route-19`` and ``tower_pair-signoff-09``, and the
arrivals those of its sign-off runs ``gila_tpg-signoff-08`` and
``tower_pair-signoff-09``.

Port timing
-----------

The delays outside the block count from the mean clock arrival at the
block's own registers, not from the ``clk`` pin. Every minimum is 0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, max (ns)
   * - ``link*_data``, ``link*_valid``, ``bx_phase``, ``rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in``
     - ``clk``
     - 5.6
   * - ``tp_data``, ``tp_valid``, ``scan_out``
     - ``clk``
     - 5.0
   * - AXI4-Lite inputs and outputs
     - ``aclk``
     - 12.5
   * - ``axi_rst_n``
     - ``aclk``
     - 5.6
   * - every port in shift mode
     - ``clk`` at 20 MHz
     - 20.0

Link word 0 of a crossing on the pins is followed by word 0 of its
primitives on ``tp_data`` 20 core cycles later. Word 0 carries primitives 0
to 3 and word 1 primitives 4 to 7.

Resets
------

``rst_n`` and ``axi_rst_n`` are active low and asynchronous at the pins, and
each is synchronized inside the block. ``rst_n`` must be held low for at
least 16 ``clk`` cycles and ``axi_rst_n`` for at least 4 ``aclk`` cycles
(Gila-TPG specification, section Resets). The tables are never reset and
``rst_n`` sets the trigger mask, so software loads the tables after
power-up before it clears the mask. In shift mode the synchronizers are
bypassed and the resets act straight from their pins. A four-state
simulation must assert ``axi_rst_n`` no later than ``rst_n``, because the
core reset waits for the AXI slave to be idle, which is unknown until
``axi_rst_n`` acts.

Test and scan
-------------

In functional mode ``scan_en`` and ``test_mode`` are both 0. In shift mode
both are 1, ``clk`` runs at 20 MHz, every clock gate is open and every
register shifts on ``clk``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Scan flops
   * - top
     - ``scan_in[0]``, ``scan_out[0]``
     - 4,019
   * - ``u_pair``\ *p*, *p* = 0 to 3
     - ``scan_in[1 + p]``, ``scan_out[1 + p]``
     - 2,277 each

The flop counts are those of the final netlists of run
``gila_tpg-route-19`` and of the partition of ``tower_pair-signoff-09``,
where every register is a scan flop. The chains have no lockup latches.
Every scan flop is a rising-edge flop on ``clk``, and the flow stops on a
falling-edge flop, so the shift paths are covered by hold timing in mode
``shift`` instead. Shift through every chain was simulated on the same
final netlists (``scripts/scan_shift.sh``), and all six chains passed. The
top's route is not clean, so this is not a sign-off result.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, which joins the banks'
``vccd1`` and ``vssd1``. The top's grid is made of horizontal ``met5``
straps (1.6 um wide, 27.2 um pitch) and vertical ``met4`` straps (1.6 um,
27.14 um pitch), and every strap is a pin over its whole length. The chip
must feed the grid at the strap ends on the outline (routed database of
run ``gila_tpg-route-16``; the grid is the same in later runs):

.. list-table::
   :header-rows: 1

   * - Edge
     - Strap ends for each net
   * - west
     - 81 ``met5``
   * - east, below the notch
     - 51 ``met5``, ending at x = 3375.94 um
   * - south
     - 124 ``met4``, reaching 0.24 um below the outline
   * - north, west of the notch
     - 74 (``VDD``) or 75 (``VSS``) ``met4``, reaching 0.16 um above it

The grid has no strap end on the notch's edges. The ``met5`` straps north
of y = 1400 um stop 1.6 um short of its west edge, and the ``met4`` straps
east of x = 2036 um stop 0.3 um short of its south edge. The static IR
drop of 3% per rail is shared out between the levels, and each level's
sign-off holds it to its own share:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Drop at sign-off (``VDD``, ``VSS``)
     - Run
   * - ``tower_pair``
     - 1.0%
     - 0.0077%, 0.0082%
     - ``tower_pair-signoff-09``
   * - ``gila_tpg``
     - 2.0%
     - 0.047%, 0.046%
     - ``gila_tpg-signoff-08``

Sign-off takes every pin shape of the level as an ideal supply (162
``met5`` shapes for each net on the top, 23 ``met4`` straps in the
partition), and those shapes are whole straps. Its figures therefore leave
out the drop along a strap from the chip's ring, which the chip's own
analysis must include. The top's power in sign-off run
``gila_tpg-signoff-08`` is 221.2 mW in the testbench's workload at tt, with
each partition counted at the 19.59 mW of run ``tower_pair-signoff-09``.
The banks count only with what their timing view states, so the figure is
an estimate.

SRAM banks
----------

The banks are ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. Their read data
settles after the falling edge of ``clk`` and is held only until just after
the next rising edge, where the read registers beside the dout pins capture
it.

Each bank clock pin has a ``clkbuf_16`` driver and a chain of delay cells of
its own, fed from the tree net that feeds the read clock gate above the
latest of its port's read registers (Top-level floorplan, section Clock tree).
The repair on the global route trims each chain so that the pin comes at
least 0.3 ns after that register at the slow corner and 0.15 ns after it
at the fast corner. On the routed layout of run ``gila_tpg-route-19``, with
the flow's parasitics, the banks stand 0.392 to 0.465 ns after their latest
read registers at slow and 0.129 to 0.170 ns after them at fast, so the
order holds at both corners (``scripts/sram_read_window.sh clock``). Five
banks at fast (0.129 to 0.147 ns) stay under the trim's margin there, which
the trim meets on the global route's parasitics. The delay at slow is taken
from the read window.

The kit has a typical view of the macro only. Sign-off times the banks on
that view with a 10% derate, early and late, which the SDC sets on the
library cell, and a chip-level analysis must do the same. On the routed
layout of run ``gila_tpg-route-19``, with the same parasitics, the read path
passes the derated typical view at slow by at least 1.304 ns (bank 2
port 1). It misses on 15 of the 16 ports on a slow view that the project
characterized from the macro's netlist, worst by 3.314 ns on bank 2 port 1,
and that view reads 4.9 to 6.0 times slower than the typical view at tt.
Every figure of the read path is therefore an estimate. The run-time copy
of the view that the block was built and checked with leaves out the kit's 0.04 ns
transition limit on the address and write mask pins, which no cell meets,
and holds them to 1.0 ns.

Open items
----------

The top is not signed off. Sign-off run ``gila_tpg-signoff-08`` on the
layout of ``gila_tpg-route-19`` gave SIGNOFF FAIL with 23 checks passed,
and routing, antenna, DRC, LVS, slack, clocks and electrical failed. Each
item below stands in ``signoff/pending`` under the key given. The figures
here are the release run's, and those of the repair on the routed
database, which no release has yet been built with, stand in the pending
rows.

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - ``gila_tpg:routing:rules/*``,
       ``gila_tpg:drc:rule/*``,
       ``gila_tpg:lvs:shorts``
     - Detailed routing of the top is not clean. It ended after iteration 14
       with 345 violations (228 shorts, 103 metal spacing and 14 cut
       spacing, 198 of them on ``met1`` and 130 on ``met2``), 82 of them in
       the three junction boxes and 33 at the notch's corner, where cells
       abut the notch's west edge (``gila_tpg-route-19``). Sign-off of its
       GDS counts 317 routing markers, 66 DRC markers (32 of ``m1.2`` and
       29 of ``m2.2``) and 51 LVS shorts. Among them ``VDD`` is joined to
       ``VSS`` through the router's ``met1`` shorts to the supply rails
       (``gila_tpg-signoff-08``).
   * - ``gila_tpg:antenna:nets``
     - The antenna repair after global routing left 21 violating nets with
       2,959 diodes and 1,637 jumpers, and after detailed routing 487 nets
       break the antenna rule (``gila_tpg-signoff-08``). On ``main`` the
       fast session of the repair on the routed database puts a diode
       beside each input that breaks the rule on the routed wires.
   * - ``gila_tpg:slack:setup/func/ss_100C_1v60``
     - Setup is -0.161 ns at ss on 9 of 9,890 endpoints of the crossbar's
       selection stage (``u_read0/entry_b[0]`` to
       ``u_crossbar/slot_half[151]``), and hold is met at every corner and
       mode by +0.016 ns or more (``gila_tpg-signoff-08``). The repair on
       the routed database is now the stage before the final one. On a copy
       of release-1's layout it read setup -0.052 ns on 3 endpoints of the
       same stage with hold met (+0.031 ns), 70 routing markers, 14 DRC
       markers and 12 LVS shorts (trial ``gila_tpg-eco-14``, run record
       ``eco-08``). No release has yet been built with it.
   * - ``gila_tpg:clocks:slew/*``,
       ``gila_tpg:electrical:slew/*``,
       ``gila_tpg:electrical:capacitance/*``
     - 40 register clock pins are over 150 ps at tt, worst 261 ps on
       ``u_crossbar/slot_half[219]``. 631 data pins are over 1 ns of slew
       at ss, worst 1.636 ns on ``u_bank5/u_sram/addr1[5]``, and 3 are over
       their capacitance limit (``gila_tpg-signoff-08``). With the repair on
       the routed database splitting the heavy register clock nets, 2
       register clock pins stay over 150 ps (242 ps worst), and 556 data
       pins over 1 ns (trial ``gila_tpg-eco-14``, run record ``eco-08``).
   * - flat-timing
     - Flat timing with sign-off's parasitics fails on the final netlists of
       ``gila_tpg-route-19`` with setup -0.161 ns at slow in ``func`` (9
       endpoints, flat and through the partitions' views alike), and hold
       is met at slow and fast in both modes (``scripts/flat_timing.sh``).
   * - partition-view-boundary
     - In run ``tower_pair-signoff-06`` the views agree with flat timing on
       input setup and hold within 0.06 ns. In the top of
       ``gila_tpg-route-19`` at slow in ``func`` the views read output
       hold up to 0.440 ns (``u_pair2``), through hold up to 0.391 ns
       (``u_pair2``) and input setup up to 0.296 ns (``u_pair1``)
       optimistic, and every boundary slack stays positive
       (``scripts/flat_timing.sh`` with the parasitics of
       ``gila_tpg-signoff-08``).
   * - sram-read-window
     - The read path misses the estimated slow view on 15 of 16 ports,
       worst -3.314 ns on bank 2 port 1 (``gila_tpg-route-19``, section
       SRAM banks). The banks' clock order holds at both corners.
   * - handoff-views
     - The views come from ``gila_tpg-route-19`` and
       ``gila_tpg-signoff-08`` and from ``tower_pair-signoff-09``, the
       release run's build. The top's views are not signed off.
