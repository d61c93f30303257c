Gila-TPG integration notes
==========================

Gila-TPG (``gila_tpg``) is delivered as a hard block for the backend trigger
chip, with four instances of the hardened partition ``tower_pair`` inside.
Its outline is an L of 3376 x 2206 um with the link team's notch
(x 2036 to 3376 um, y 1400 to 2206 um) in the northeast corner. Ports and
registers are given in the Gila-TPG interface description.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - ``gila_tpg`` with the partitions and banks
   * - Partition abstracts
     - ``tower_pair`` LEF, and Liberty at the ss, tt and ff corners
   * - Netlist
     - flat Verilog netlist of ``gila_tpg``
   * - Parasitics
     - SPEF of the routed design, for flat timing
   * - Constraints
     - SDC for each mode, ``func`` and ``shift``
   * - Pin order
     - order of ``tp_data[63:0]`` and ``tp_valid`` on the serializer side

Clocking
--------

The chip drives ``clk`` at 80.16 MHz (12.475 ns) and ``bx_phase``, which must
be high in the word 0 cycle of every crossing and low in the word 1 cycle.
The ``clk`` edge that starts the word 0 cycle must coincide with the rising
edge of the chip's 40.08 MHz clock. The block gates ``clk`` with the
registered ``bx_phase`` to form its AXI clock ``aclk``, so the AXI master must
run on that 40.08 MHz clock, whose edges coincide with those of ``aclk``.
When ``bx_phase`` falls out of step the outputs are unspecified until 24
cycles after it is back in step, and no reset is needed.

The SDC assumes the following time outside the block:

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside the block
   * - ``link0_data`` to ``link3_data``, valid bits
     - ``clk``
     - 5.6 ns input delay
   * - ``tp_data``, ``tp_valid``
     - ``clk``
     - 5.0 ns output delay
   * - AXI4-Lite
     - ``aclk``
     - 12.5 ns each way
   * - ``scan_in``, ``scan_out``
     - ``clk`` at 20 MHz
     - 20 ns each way

Link word 0 of a crossing on the pins is followed by word 0 of its primitives
on ``tp_data`` 20 core cycles later. Word 0 carries primitives 0 to 3 and
word 1 primitives 4 to 7, with ``tp_valid`` high in both cycles.

Resets
------

``rst_n`` and ``axi_rst_n`` are active low and asynchronous at the pins, and
are synchronized inside the block. ``rst_n`` must be held low for at least 16
``clk`` cycles and ``axi_rst_n`` for at least 4 ``aclk`` cycles. Note that
``clk`` and ``bx_phase`` must keep running during a reset, because the core
reset asserts and releases at ``aclk`` edges. The tables are never reset and
the trigger mask is set by ``rst_n``, so software must load the tables after
power-up before it clears the mask.

Test
----

In functional mode ``scan_en`` and ``test_mode`` are both 0. In shift mode
both are 1, ``clk`` runs at 20 MHz, the reset synchronizers are bypassed and
every register shifts on ``clk``. The block has five scan chains on
``scan_in[4:0]`` and ``scan_out[4:0]``. Bit 0 is the chain of the top, and
bit 1 + *p* that of ``u_pair``\ *p*.

Power
-----

The block has one supply pair, ``vccd1`` and ``vssd1``. Its grid is made of
met4 and met5 straps and must be fed at the strap ends on the outline, on
every side, where the chip's core ring meets it. The static IR-drop limit of
3% per rail is shared out as 2.0% on the top and 1.0% inside a partition,
with the supply taken at the strap ends and an estimated 5 mW per SRAM.

Notch
-----

The notch holds the trigger-link serializer and its PLL, which the link team
owns. The primitive outputs leave on its two inner edges next to its corner
(x 2036 um, y 1400 um): ``tp_data[31:0]`` on its south edge, and
``tp_data[63:32]`` and ``tp_valid`` on its west edge. The link inputs enter
on the west edge of the block. AXI4-Lite, the resets, ``bx_phase``, the test
controls and scan are on the south edge below the crossbar band, and ``clk``
on the south edge below the spine (x 1846 to 2036 um).

Open items
----------

Sign-off has not been run, and the hand-off views have not been built yet.
The timing of the SRAM read path rests on the macro's typical view only, so
its figures are estimates. Whether the outline is delivered as a rectilinear
die or as the bounding box with the notch blocked on every layer depends on
what every tool of the flow accepts, and is settled when the views are built.
