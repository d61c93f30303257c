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
of 1.0 ns and a ``sky130_fd_sc_hd__buf_4`` driving every input. In functional
mode the outputs carry the loads measured on the routed top (section Budgets
measured on the routed top), and in shift mode 20 fF. The timing views are
written without drivers (section Timing views).

Port budgets in functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - From
     - To
     - Outside, max (ns)
     - Outside, min (ns)
     - Inside (ns)
   * - ``slot_data``, ``slot_error``
     - slot register in the strip (E6)
     - partition input register (E7)
     - 5.5
     - -0.1
     - 6.6
   * - ``slot_valid``
     - slot register in the strip (E6)
     - partition input register (E7)
     - 5.5
     - -0.6
     - 6.6
   * - ``tp_data``, ``tp_valid``
     - partition ``tp_data`` register (E18)
     - output register at the notch corner (E19)
     - 6.5
     - 0.0
     - 5.6
   * - ``cfg_addr``
     - register block
     - ``cfg_rdata``, through the read select
     - 3.9
     - 0.0
     - 3.3 (to ``cfg_rdata``)
   * - ``cfg_rdata``
     - ``cfg_addr``
     - register block
     - 4.9
     - 0.0
     -
   * - ``cfg_we``
     - register block
     - configuration registers
     - 6.0
     - -0.5
     - 6.1
   * - ``cfg_wdata``, ``scan_en``, ``scan_in``
     - register block, test control
     - configuration registers, scan chain
     - 6.0
     - 0.0
     - 6.1
   * - ``rst_n``
     - core reset
     - every resettable register
     - 7.0
     - 0.0
     - 5.1
   * - ``scan_out``
     - last flop of the chain
     - top
     - 6.0
     - 0.0
     - 6.1

The maximum delays are derived at the slow corner from the figures below,
with wire delays estimated for repeated met3 and met4 routes. Where flat
timing of the routed top needs more, the budget follows the measured
arrival, which sets both legs of the configuration read and ``rst_n``. The
minimum delays are those measured (section Budgets measured on the routed
top).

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
top wire away (``u_pair1`` and ``u_pair3``, Gila-TPG specification, section
Floorplan). Outside: 0.9 for the wire + 0.29 setup + 0.3 skew = 1.49, or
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
     - Derived budget (ns)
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

Only 1.3 ns is left over on this path, and with each outside leg rounded up
to the next 0.5 ns the partition would keep 4.6 ns. The routed top needs
3.85 and 4.83 ns on the two legs, so they are 3.9 and 4.9 ns and the
partition keeps 3.3 ns.

**Configuration write, reset and test controls.** These come from the south
end of the band to all four partitions. Outside: 0.61 + 1.74 for 2.9 mm +
0.5 for the tree to four partitions + 0.3 skew = 3.15, or 3.3 ns derated.
Inside: 0.23 + 1.0 for ``rst_n`` to fan out to every resettable register +
0.4 for the reset gate + 0.97 setup + 0.3 skew = 2.9, or 3.05 ns derated.
The remainder is 5.8 ns, so the outside delay is 3.3 + 2.9 = 6.2, rounded to
6.0 ns. ``scan_out`` takes the same figure. It carries no functional data.
The routed top needs 6.95 ns on ``rst_n``, so its budget is 7.0 ns.

Budgets measured on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets are held against flat timing of the routed top of run
``gila_tpg-route-10``, with the partition netlists expanded and sign-off's
extraction (max RC at slow, min RC at fast). An input's outside delay is its
arrival at the partition pin less the mean clock arrival at the registers of
that instance. An output's outside delay is the period plus that mean
arrival, less the setup uncertainty and the required time at the pin. For
hold the same is taken with the earliest arrival, and for an output with the
hold uncertainty. Each figure is the worst pin over the four instances.

.. list-table::
   :header-rows: 1

   * - Ports
     - Max at slow (ns)
     - Min at slow (ns)
     - Min at fast (ns)
     - Budget, max and min (ns)
   * - ``cfg_addr``
     - 3.85
     - 1.49
     - 0.56
     - 3.9, 0.0
   * - ``cfg_rdata``
     - 4.83
     - 0.95
     - 0.27
     - 4.9, 0.0
   * - ``rst_n``
     - 6.95
     - 4.39
     - 1.45
     - 7.0, 0.0
   * - ``cfg_we``
     - 1.15
     - -0.40
     - -0.13
     - 6.0, -0.5
   * - ``cfg_wdata``
     - 4.89
     - 1.28
     - 0.48
     - 6.0, 0.0
   * - ``slot_data``
     - 1.64
     - 0.12
     - -0.02
     - 5.5, -0.1
   * - ``slot_error``
     - 1.39
     - 0.22
     - 0.02
     - 5.5, -0.1
   * - ``slot_valid``
     - 1.23
     - -0.54
     - -0.18
     - 5.5, -0.6
   * - ``tp_data``
     - 6.26
     - 0.82
     - 0.22
     - 6.5, 0.0
   * - ``tp_valid``
     - 5.53
     - 2.12
     - 0.65
     - 6.5, 0.0
   * - ``scan_in``
     - 7.26
     - 0.17
     - 0.04
     - 6.0, 0.0
   * - ``scan_out``
     - 8.44
     - 1.71
     - 0.63
     - 6.0, 0.0

The top clocks the partition's registers late against its own, by about
1.2 ns at slow and 0.4 ns at fast, which takes the minimum delays of
``slot_valid`` and ``cfg_we`` below zero. One SDC serves both corners, so each
minimum is the lower of the two, rounded down to 0.1 ns. Maximum delays are
the derived ones, or the measured ones rounded up to the next 0.5 ns where
those are larger. The two legs of the configuration read share one cycle
with the read select and are rounded up to the next 0.1 ns instead.
``scan_in`` and ``scan_out`` exceed their functional budget for the same
reason but carry shift data only, which has its own 20 ns budget, so they
keep the derived figure.

The read path leaves the partition 12.125 - 3.9 - 4.9 = 3.3 ns. The two
outside legs are each the worst of four instances, and no instance has both
(the largest sum in one instance is 8.0 ns, in ``u_pair3``). With legs of
4.0 and 5.0 ns the partition missed the read path at sign-off by 0.040 ns,
and by 0.044 ns with setup repaired 0.1 ns past the SDC (runs
``tower_pair-signoff-04`` and ``-05``). The read select ends in an
``a2111o_4``, the largest cell of its footprint, which the flow's repair may
not exchange for another footprint. The flow repairs setup 0.1 ns past the
SDC (``SETUP_SLACK_MARGIN`` in ``flow/tower_pair/config.mk``), because with
the legs of 4.0 and 5.0 ns sign-off read the read path 0.04 ns short where
the flow read it 0.02 ns short (run ``tower_pair-signoff-04``).

The top's loads at the pins are the outputs' loads in the SDC, rounded up.

.. list-table::
   :header-rows: 1

   * - Ports
     - Largest load on the routed top (pF)
     - Load in the SDC (pF)
   * - ``cfg_rdata``
     - 0.270
     - 0.280
   * - ``tp_data``, ``tp_valid``
     - 0.047
     - 0.050
   * - ``scan_out``
     - 0.092
     - 0.100

Built against these budgets, the partition signs off in the release run
(run ``tower_pair-signoff-09``: SIGNOFF PASS, setup +0.072 ns, hold
+0.077 ns).

Timing views
~~~~~~~~~~~~

``flow/common/abstract.sh`` writes the partition's Liberty views from
``6_final.odb`` with ``write_timing_model``, with one corner loaded at a
time, because with several corners loaded the fast view gets the slow
clock-to-output. The views are written with ``func.sdc`` and differ from
sign-off in four ways. Without them the views read 0.2 to 0.4 ns more input
slack than flat timing at slow and about 0.1 ns more at fast (run record
``tower_pair/signoff-06``).

.. list-table::
   :header-rows: 1

   * - Item
     - How the view is written
     - Error it removes
   * - drivers
     - no ``set_driving_cell`` on any port
     - the driver's delay counted into every input arc (about 0.01 ns of
       hold at fast)
   * - port slews
     - the range of slews that the routed top gives the pins, long end for
       setup and short end for hold
     - an ideal slew at every port
   * - parasitics
     - extraction with the kit's rules for the corner
     - the flow's single nominal SPEF, which with the ideal clock slew left
       the partition's clock latency 0.03 ns short at fast and 0.28 ns at
       slow
   * - derates
     - each input setup and hold value measured again with the 5% derates
       on and written over the model's
     - ``write_timing_model`` sets derates aside, and the top derates no
       check arc, so 5% of the partition's own clock latency and data delay
       was missing (0.05 ns of hold at fast)

The slew ranges cover every pin of the four instances in the flat timing of
``gila_tpg-route-10``. The read address reaches 1.23 ns at slow, above the
1.0 ns limit, and the view follows the top as it is routed.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock (ns)
     - ``cfg_addr`` (ns)
     - Other inputs (ns)
   * - slow
     - 0.43 to 0.52
     - 0.38 to 1.23
     - 0.12 to 0.92
   * - fast
     - 0.19 to 0.24
     - 0.22 to 0.58
     - 0.05 to 0.42
   * - typical
     - 0.19 to 0.52
     - 0.22 to 1.23
     - 0.05 to 0.92

The typical view takes the slow and fast ranges together. The table below
gives the difference between the slack read on the views and the flat slack
at the same pins of the routed top of run ``gila_tpg-route-10``, as the
range over the four instances (positive where the view is optimistic). The
kinds of path are inputs to the partition's registers, its registers to
outputs, and inputs through to outputs.

.. list-table::
   :header-rows: 1

   * - Path, check
     - Slow (ns)
     - Fast (ns)
   * - input, setup
     - -0.06 to -0.02
     - -0.02 to +0.02
   * - input, hold
     - -0.11 to -0.02
     - -0.02 to 0.00
   * - output, setup
     - -0.25 to -0.03
     - -0.11
   * - output, hold
     - +0.01 to +0.25
     - 0.00 to +0.18
   * - through, setup
     - -0.14 to -0.10
     - -0.15 to +0.01
   * - through, hold
     - +0.86 to +0.97
     - +0.31 to +0.33

At ``u_pair0``'s ``slot_valid`` the fast hold slack is 0.006 ns on the view
and 0.008 ns flat. The input checks come out up to 0.11 ns pessimistic where
a pin's slew lies inside the range. The clock-to-output and input-to-output
arcs of ``write_timing_model`` carry only the latest delay, which the top
then uses for hold too, so on that layout output and through hold read
optimistic by up to 0.25 ns and 0.97 ns at slow and 0.18 ns and 0.33 ns at
fast (open item ``partition-view-boundary``). Output setup reads pessimistic
because the top times a view's output against the pin's whole load, where
flat timing sees the wire's resistance shield part of it. The read select's arcs are not
unate, so through setup also reads pessimistic.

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

Top level gila_tpg
------------------

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - File
     - Used by
     - Clocks
     - ``scan_en``, ``test_mode``
   * - ``func.sdc``
     - sign-off, functional mode, and the flow's repair steps in
       functional mode
     - ``clk`` 12.475 ns, ``aclk`` 24.95 ns
     - 0 by case analysis
   * - ``shift.sdc``
     - sign-off, shift mode, and the flow's hold repair in shift mode
     - ``clk`` 50 ns
     - 1 by case analysis
   * - ``flow.sdc``
     - the implementation flow
     - ``clk`` 12.475 ns, ``aclk`` 24.95 ns
     - free up to the clock tree, then 0

``clk`` is defined on its port. ``aclk`` is a generated clock on the output
pin of the clock gate, ``u_aclk_gate/u_cell/GCLK``. The gate passes one core
pulse at the first core edge of every crossing, so the clock is described by
the edges of ``clk`` that it keeps: it rises with edge 1, falls with edge 2
and rises again with edge 5, which gives a 24.95 ns period with a 6.24 ns
high phase, in phase with the crossing start. Paths between ``clk`` and
``aclk`` are then timed at one core period, as the specification requires.
``func.sdc`` and ``flow.sdc`` both read the clocks from ``clocks.sdc`` and
the port constraints from ``interface.sdc``. ``shift.sdc`` is complete in
itself. In shift mode the clock gates are open, so ``aclk`` is ``clk`` itself
and needs no clock of its own.

Uncertainties, derates and the ``sky130_fd_sc_hd__buf_4`` driving every
input are those of the partition, and every output carries 20 fF. The
banks have a typical view only, so their cells carry a 10% derate early and
late (``set_timing_derate`` on the library cell
``sky130_sram_2kbyte_1rw1r_32x512_8``). The kit gives the banks' address and
write mask pins a 0.04 ns transition limit that no cell meets at the slow
corner. The run-time copy of the view from ``make kit`` leaves it out, and
those pins are held to the design's 1.0 ns limit instead, as sign-off's
configuration lists them.

Port budgets in functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outside delays are those of the specification's limits. The inside
figure is the period of the port's clock less the setup uncertainty and the
outside delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, max (ns)
     - Inside (ns)
   * - ``link*_data``, ``link*_valid``
     - ``clk``
     - 5.6
     - 12.475 - 0.35 - 5.6 = 6.525
   * - ``tp_data``, ``tp_valid``
     - ``clk``
     - 5.0
     - 12.475 - 0.35 - 5.0 = 7.125
   * - ``s_axi_*`` inputs and outputs
     - ``aclk``
     - 12.5
     - 24.95 - 0.35 - 12.5 = 12.1
   * - ``axi_rst_n``
     - ``aclk``
     - 5.6
     - 24.95 - 0.35 - 5.6 = 19.0
   * - ``bx_phase``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``
     - ``clk``
     - 5.6
     - 6.525
   * - ``scan_out``
     - ``clk``
     - 5.0
     - 7.125

Every minimum delay is 0 ns. ``axi_rst_n`` is given against ``aclk``
because its synchronizer runs on ``aclk``. Both reset pins are asynchronous
at the chip and are sampled by two-stage synchronizers, so their budgets only
bound the first stage.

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
   * - ``create_generated_clock aclk`` on ``u_aclk_gate/u_cell/GCLK``
     - ``func``, flow
     - The gate output is the only source of ``aclk``, and the generated
       clock keeps its phase to ``clk`` exact.
   * - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - ``func``
     - The scan multiplexers select the functional data and the resets come
       through their synchronizers.
   * - ``set_case_analysis 1`` on ``scan_en`` and ``test_mode``
     - ``shift``
     - Every scan flop takes its scan input, the clock gates are open and
       the synchronizers are bypassed, so only the shift paths are timed.
   * - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - flow, from the clock tree on (``flow/gila_tpg/post_cts.tcl``)
     - With both corners loaded, the latency of ``aclk`` mixes the corners,
       and the paths from the test controls into the AXI registers read up
       to 11 ns short. The repair after the tree therefore times the
       functional mode only, and repairs setup alone. The hold stage and
       the repair on the global route load one corner and one mode at a
       time, with ``func.sdc`` or ``shift.sdc``, so hold in both modes is
       repaired there.

There are no false paths, multicycle paths or clock groups at the top.
