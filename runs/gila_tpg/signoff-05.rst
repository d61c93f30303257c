Sign-off of route-16 (gila_tpg-signoff-05)
==========================================

``signoff run signoff/gila_tpg.toml -j 14 --record`` at commit ``00342f5``
read the routed database of run ``gila_tpg-route-16`` (1,489
detailed-routing violations, antennas repaired after global routing) and
its GDS, with the partition of ``tower_pair-signoff-06``. It took 18
minutes. The top is not signed off.

.. code-block:: text

   SIGNOFF FAIL gila_tpg (not signed off): 23 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-04`` (``route-13``)
     - ``signoff-05`` (``route-16``)
   * - checks passed
     - 21
     - 23 (grid and IR now pass)
   * - setup at ss, ``func``
     - -0.687 ns (26 endpoints)
     - -0.782 ns (2 endpoints)
   * - hold, worst corner
     - -0.039 ns at ff (10 endpoints)
     - -0.072 ns at tt (16 endpoints)
   * - slew misses at ss
     - 30 pins, worst ``u_bank3/u_sram/clk0`` 1.956 ns
     - 579 pins, worst ``u_bank1/wire2952/A`` 2.022 ns
   * - port skew at ss
     - 0.990 ns (456 of 588)
     - 0.894 ns (391 of 588)
   * - clock-pin slew at tt
     - 290 ps (40 pins)
     - 210 ps (32 pins)
   * - antenna nets
     - 1,057
     - 454
   * - DRC markers
     - 470
     - 272
   * - LVS shorts
     - 138
     - 109
   * - static IR drop
     - not computed (grid in two pieces)
     - 0.047% on the top
   * - power
     - 225.6 mW
     - 220.9 mW
   * - bank latency, gate level
     - 7 cycles
     - 7 cycles

The setup miss is a reset path into the partitions. ``u_clock_reset/core_hold``
(on the AXI clock's gated tree) reaches ``u_pair1/rst_n`` through two hold
buffers (``hold6244`` and
``hold6245``, ``dlygate4sd3_1``, 1.15 and 1.29 ns at ss) and a chain of
wire buffers to the inverter ``_05_``:

.. code-block:: text

   Startpoint: u_clock_reset/core_hold$_DFF_P_
   Endpoint: u_pair1 (rising edge-triggered flip-flop clocked by clk)
     3  11.2309  0.1842  0.7744  6.9709 ^ u_clock_reset/core_hold$_DFF_P_/Q (sdfxtp_1)
     1   3.5840  0.1015  1.1533  8.1242 ^ u_clock_reset/hold6244/X (dlygate4sd3_1)
     1   8.4823  0.1604  1.2859  9.5059 v u_clock_reset/hold6245/X (dlygate4sd3_1)
     2 171.2412  0.2221  0.5314 14.0281 v _05_/Y (inv_12)
                                       -0.7822   slack (VIOLATED)

The slew misses sit on the bank address nets behind hold buffers, where a
``dlygate4sd3_1`` drives a long wire (``u_bank1/hold8118``: 135.9 fF
against 100.7 fF). The LVS report names ``VDD`` and ``VSS`` together at
the body pins of ``_05_`` (2,287.35 um, 183.60 um), under ``u_pair2``, the
place of route-13's short too; its cause was not found in this run. The
other shorts and the DRC markers lie where the router left its
violations. The repair on the routed database (``gila_tpg-eco``) has not
run on this layout.

Later reading of this run's databases
-------------------------------------

The two hold buffers on the reset path were put in by the repair at the end
of the clock-tree stage (``flow/gila_tpg/post_cts.tcl``, both corners
loaded), not by the repair on the global route: ``3_place.odb`` has no hold
cells and ``4_1_cts.odb`` has both. That session read the core reset 1.28 ns
short of hold at slow, because the slow corner took the AXI clock's delays
up to its gate from the fast corner; with the slow corner alone the path
has 1.37 ns to spare. The clock-tree repair now fixes setup only (commit
506e05e).

The LVS short between ``VDD`` and ``VSS`` is not at ``_05_``. A metal-only
extraction of the GDS in KLayout joins the two supplies through 42 of the
router's ``met1`` shorts between signal wires and the supply rails, at x
1,019 to 1,860 um and y 940 to 1,210 um in the band and the exit channel
(for example ``VDD`` and ``u_crossbar/g_bit[9].u_slice/_0064_`` at 1,060.9
um, 976.2 um), and the signal-to-signal shorts among them. With those 42
boxes cut out the supplies come out apart. The report names the short at
``_05_`` only because it names the joined group by one of its pins.

Of the 568 pins over 1 ns at ss, most are long two-pin nets driven by wire
buffers, which the global route's estimate had put at 0.55 to 0.78 ns
after its repair: on signal nets over 300 um this run's extraction at ss
gives 1.26 times the estimated wire capacitance and 1.65 times the
resistance (median). The slow repair sessions now use per-layer values
fitted to this extraction (``flow/gila_tpg/slow_layer_rc.tcl``, commit
431d16a).

On the same layout the project's checks gave: scan shift on the final
netlists, the four-state simulation on the RTL, the banks' clock order and
the read window (both with the flow's SPEF), the targets (IR 0.054% on
VDD, 82,312 cells as placed) and the floorplan check pass, except the read
path on the estimated slow view, which fails on 14 of 16 bank ports, worst
-3.687 ns on bank 2 port 1. Flat timing with sign-off's parasitics fails
with the top: setup -0.515 ns on 64 endpoints flat (the reset into the
partitions, seen inside them), hold -0.037 ns at ss and -0.015 ns at ff.
The banks stand 0.33 to 0.54 ns after their ports' latest read registers
at slow and 0.12 to 0.20 ns at fast on the routed layout.
