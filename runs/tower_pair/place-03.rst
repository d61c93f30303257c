tower_pair first placement
==========================

Runs ``tower_pair-place-01`` to ``tower_pair-place-03``, ``tower_pair-atsize-01``
and ``tower_pair-cts-03`` took the partition RTL of commit ``fb9e91b``
(``EF_THRESHOLDS`` = 4) through the flow with 4 threads. Place-02 used the
flow of commit ``c8c2d4d``, and place-03 and cts-03 that of commit ``c951e7c``
(``make tower_pair-route``, which passes both). Place-01 and
atsize-01 ran an earlier, uncommitted state of the same scripts. Timing was read
by ``flow/common/report.sh tower_pair 3_place func`` (and ``4_cts``, and
``shift``), at both corners in one session with placement parasitics, 5%
derates and the uncertainties of ``func.sdc``. Clocks are ideal at placement
and propagated after the tree.

.. image:: place-03.png

The picture shows place-03, with the first tower in blue, the second in
orange, the configuration registers in green, other cells in grey, and the
south-edge signal pins and met4 supply pins in red.

Synthesis
---------

The settings that usually suit sky130hd at size (``ABC_AREA`` = 1, an empty
``ADDER_MAP_FILE`` and ``SYNTH_ARGS`` = ``-noabc``) were tried first. On this
RTL, whose adders are already written as carry-save trees and carry-select
adders, they tripled the cell count:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells (Yosys)
     - Cell area (um2)
     - Utilization in 650 x 480 um
   * - stock ABC script and adder map, hierarchical
     - 12,658
     - 165,000
     - 53.7% at the floorplan
   * - ``ABC_AREA`` = 1, stock adder map
     - 17,381
     - 173,000
     - not placed
   * - ``ABC_AREA`` = 1, no adder map, ``-noabc``
     - 41,208
     - 230,000
     - 77%, does not fit

The energy-fraction units take 22,816 of the 41,208 cells and the depth units
14,192. Run atsize-01 placed that netlist in an enlarged 820 x 620 um outline
to compare timing. It reached a worst setup slack of +0.511 ns at placement,
against +0.582 ns for the stock netlist in place-03, at 259,680 um2 of design
area. The stock mapping was kept, so the outline stays at 650 x 480 um. The
first synthesis of the committed flow has 12,658 cells and 12,132 instances
after the netlist is read, at a starting utilization of 53.7%.

Placed timing
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Design area (um2)
   * - place-01
     - detailed placement
     - +0.090
     - 0
     - +0.018
     - 186,740
   * - place-02
     - detailed placement
     - +0.623
     - 0
     - +0.016
     - 186,787
   * - place-03
     - detailed placement
     - +0.582
     - 0
     - +0.015
     - 186,847
   * - cts-03
     - clock tree and repair
     - +0.360
     - 0
     - +0.067
     - 194,326

Place-01 had the pins packed into the western 523 um of the edge and 6.5 ns
budgets on the configuration write bus and the reset. Place-02 spread the
pins over the whole edge with the budgets of the constraints description, but
each pin stood half outside the die (``9750 -500 met2 scan_in``, a pin box
from y = -0.5 um), because ``place_pin`` takes the pin's centre. Place-03
puts the centre 0.5 um inside, and the global placement step now checks that
every pin lies inside the die. Shift mode had +5.748 ns of setup slack and
the same hold slack as functional mode in place-03. Placement reported no violations (``[INFO FLW-0012] Placement
violations .``), and the checks of the global placement step passed:

.. code-block:: text

   scan: 2013 flops replaced by scan flops
   scan: chain of 2013 flops in 32 columns
   check: every object named in /work/main/constraints/tower_pair/flow.sdc exists
   check: no unconstrained endpoint, unclocked register or loop
   check: every supply pin is connected
   check: 0 macros legal
   check: every pin lies inside the die

Every slow-corner path within 1.3 ns of failing ends in an energy-fraction
unit (``product`` register, 22-bit ``u_product`` carry-select adder) or at
``cfg_rdata``:

.. code-block:: text

   g_tower[1].u_tower/g_fraction[0].g_used.u_fraction/product[21]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)   11.17   10.54    0.62 (MET)
   g_tower[1].u_tower/g_fraction[1].g_used.u_fraction/product[21]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)   11.16   10.43    0.73 (MET)
   cfg_rdata[3] (output)                   7.62    6.83    0.79 (MET)

These lines are from place-02. In place-03 the worst path is the same one in
``g_fraction[1]`` of the second tower:

.. code-block:: text

   g_tower[1].u_tower/g_fraction[1].g_used.u_fraction/product[21]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)   11.16   10.58    0.58 (MET)

The worst path runs from ``product_sum[1]`` through 24 cells of
``u_product``, mostly ``fa_1`` and ``ha_1`` carries of about 0.4 to 1.0 ns
each, and arrives at 10.54 ns. The scan flop with enable (``sedfxtp_1``)
takes 0.97 ns of setup at the slow corner, against 0.29 ns for ``dfxtp``.
After the tree the worst path has +0.360 ns (cts-03). The tree's latency at the slow
corner lies between 1.95 and 2.24 ns.

The ``cfg_rdata`` paths use 3.8 ns inside the partition, against the 4.6 ns
that the budget leaves.

Runtimes
--------

Synthesis took 10 s, the floorplan 18 s, global placement 93 s, repair 25 s,
detailed placement 25 s and the clock tree with its repair 30 s.

What failed or was not checked
------------------------------

- Atsize-01 stopped in detailed placement with ``[ERROR DPL-0033] detailed
  placement checks failed`` after ``[WARNING DPL-0011] Padding check failed
  (2).``, two ``conb_1`` ties moved against their padding by the placement
  optimizer. Place-02 did not meet it, but the same can happen on another
  netlist.
- ``signoff run signoff/tower_pair.toml --early`` on the place-02 database
  passed lock, placement (taps), exceptions and constrained, and failed sdc,
  because the partition's sign-off configuration gives no port budgets,
  drivers or loads yet (``no [[timing.port]] gives input_ns``).
- Nothing was routed, so overflow and DRC counts do not exist. Parasitics
  are placement estimates, and no sign-off timing was run.
- The scan chain was not simulated.
