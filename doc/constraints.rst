Timing constraints
==================

Each level has one SDC file for each timing mode and a flow SDC, all in
``constraints/LEVEL/``. Port budgets count from the mean arrival of the clock
at the level's own registers (``at_mean_arrival`` from the sign-off command's
``sdc.tcl``), so that they stay right once the clock tree is built. Budgets
name the delay outside the level. The delay left inside is the period less
the setup uncertainty and the outside delay.

Partition tower_pair
--------------------

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - File
     - Used by
     - ``clk`` period
     - ``scan_en``
   * - ``func.sdc``
     - sign-off, functional mode, and the timing views
     - 12.475 ns
     - 0 by case analysis
   * - ``shift.sdc``
     - sign-off, shift mode
     - 50 ns
     - 1 by case analysis
   * - ``flow.sdc``
     - the implementation flow
     - 12.475 ns
     - free

The flow SDC leaves ``scan_en`` free, so that the flow times the functional
paths and the shift paths together at the functional period and repairs hold
on both. ``func.sdc`` and ``flow.sdc`` read the port constraints from
``interface.sdc``. ``shift.sdc`` is complete in itself.

Every mode has a setup uncertainty of 0.35 ns and a hold uncertainty of
0.05 ns, derates of 5% early and late on cells and nets, a maximum transition
of 1.0 ns, a ``sky130_fd_sc_hd__buf_4`` driving every input and 20 fF on every
output. The timing views omit the driver of ``clk``, because
``write_timing_model`` would add its delay to every arc of the view.

Port budgets in functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - From
     - To
     - Outside, max (ns)
     - Inside (ns)
   * - ``slot_data``, ``slot_valid``, ``slot_error``
     - slot register in the strip (E6)
     - partition input register (E7)
     - 5.5
     - 6.6
   * - ``tp_data``, ``tp_valid``
     - partition ``tp_data`` register (E18)
     - output register at the notch corner (E19)
     - 6.5
     - 5.6
   * - ``cfg_addr``
     - register block
     - ``cfg_rdata``, through the read select
     - 3.0
     - 4.6 (to ``cfg_rdata``)
   * - ``cfg_rdata``
     - ``cfg_addr``
     - register block
     - 4.5
     -
   * - ``cfg_we``, ``cfg_wdata``, ``rst_n``, ``scan_en``, ``scan_in``
     - register block, core reset, test control
     - configuration and reset logic
     - 6.0
     - 6.1
   * - ``scan_out``
     - last flop of the chain
     - top
     - 6.0
     - 6.1

Every minimum delay is 0 ns. A register of the top launches no earlier than
its clock-to-output at the fast corner, so this leaves about 0.1 ns of hold
margin at each port.

The budgets are derived at the slow corner from the following figures. Wire
delays are estimates for repeated met3 and met4 routes, because the top is not
routed yet.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - usable time, 12.475 - 0.35
     - 12.125 ns
   * - clock to output, ``dfxtp_2`` at 20 fF
     - 0.61 ns
   * - ``buf_4`` at 20 fF
     - 0.23 ns
   * - setup, ``dfxtp``
     - 0.29 ns
   * - setup, ``sedfxtp`` (scan flop with enable)
     - 0.97 ns
   * - ``mux4_1``
     - 1.2 to 1.4 ns
   * - repeated wire on the top
     - 0.6 ns per mm
   * - clock skew allowance at a port register
     - 0.3 ns at each end

Each side's need is summed and derated by 5%. The top gets its need plus
half of what is left, rounded to the nearest 0.5 ns, and the partition keeps
the rest.

**Slot payload.** The slot register sits in the 200 um strip beside the pins.
Outside: 0.61 + 0.23 + 0.1 for 200 um of wire + 0.3 skew = 1.24, or 1.3 ns
derated. Inside: 0.23 input buffer + 0.8 for ``slot_valid`` to fan out to
about 320 register enables + 0.97 setup + 0.3 skew = 2.3, or 2.4 ns derated.
The remainder is 12.125 - 1.3 - 2.4 = 8.4 ns, so the outside delay is
1.3 + 4.2 = 5.5 ns.

**Primitives.** The output register at the notch corner is up to 1.5 mm of
top wire away (``u_pair1`` and ``u_pair3``, section Floorplan of the
specification). Outside: 0.9 for the wire + 0.29 setup + 0.3 skew = 1.49, or
1.6 ns derated. Inside: 0.61 + 0.23 output buffer + 0.3 skew = 1.14, or
1.2 ns derated. The remainder is 9.3 ns, so the outside delay is
1.6 + 4.65 = 6.25, rounded to 6.5 ns.

**Configuration read.** ``cfg_rdata`` depends on ``cfg_addr`` without a
register, so the path runs from the register block at the south end of the
crossbar band, through the partition and back. The farthest pins, those of
``u_pair1``, lie about 1,700 um east and 1,200 um north of the register
block, or 2.9 mm of wire each way.

.. list-table::
   :header-rows: 1

   * - Part
     - Sum (ns)
     - Derated (ns)
     - Budget (ns)
   * - ``cfg_addr``: 0.61 + 1.74 wire + 0.3 skew
     - 2.65
     - 2.8
     - 3.0
   * - inside: 0.23 + 0.5 fan-out + 2.5 for a 16:1 select + 0.23
     - 3.46
     - 3.65
     - 4.6
   * - ``cfg_rdata``: 1.74 wire + 1.8 select in the register block + 0.29
       setup + 0.3 skew
     - 4.13
     - 4.35
     - 4.5

Only 1.3 ns is left over on this path. Each outside leg is rounded up to the
next 0.5 ns and the partition keeps the rest, 1.0 ns above its need.

**Configuration write, reset and test controls.** These come from the south
end of the band to all four partitions. Outside: 0.61 + 1.74 for 2.9 mm +
0.5 for the tree to four partitions + 0.3 skew = 3.15, or 3.3 ns derated.
Inside: 0.23 + 1.0 for ``rst_n`` to fan out to every resettable register +
0.4 for the reset gate + 0.97 setup + 0.3 skew = 2.9, or 3.05 ns derated.
The remainder is 5.8 ns, so the outside delay is 3.3 + 2.9 = 6.2, rounded to
6.0 ns. ``scan_out`` takes the same figure. It carries no functional data.

Shift mode
~~~~~~~~~~

Every input and output has 20 ns outside in the 50 ns shift cycle, with a
minimum of 0 ns.

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - ``func``
     - The scan multiplexers select the functional data, so the shift paths
       are not timed at the functional period.
   * - ``set_case_analysis 1`` on ``scan_en``
     - ``shift``
     - Every scan flop takes its scan input, so only the shift paths are
       timed.

There are no false paths, multicycle paths or clock groups.
