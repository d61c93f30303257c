Repair buffers, placement density, clock rules and antennas on the global route (gila_tpg-slew-01, trials)
==========================================================================================================

Run ``route-13`` placed 8,852 repair buffers in 3,246 nets after global
placement, at a slew margin of 50%. On its routed database 2,059 wire
buffers (26,200 um2) stood in the exit channel, 1,631 in the band and 1,130
in the spine, beside 167,000 um2 of crossbar cells. The tiles along the
exit channel's south edge read 0.53 to 0.71 of their area in cells there,
and they held most of the detailed router's violations: ``met1`` shorts and
spacing between the crossbar slices' own nets.

The trials ran in scratch folders at 5 threads each, from the synthesis,
floorplan and global placement of ``route-13`` (commit 64a5cb9), through
the clock tree, the repairs and the global route, to iteration 1 of
detailed routing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-13``
     - ``slew-01``
     - ``slew-02``
   * - slew margin, placement density
     - 50%, 0.55
     - 20%, 0.55
     - 20%, 0.50
   * - repair buffers after placement
     - 8,852 in 3,246 nets
     - 5,534 in 3,193 nets
     - 5,586 in 3,203 nets
   * - overflowed gcell edges after 30 rip-up iterations
     - 170
     - 0
     - 308
   * - global-route wirelength
     - 5.73 m
     - 5.44 m
     - 5.61 m
   * - setup on the global route before its repair
     - -0.996 ns
     - +0.044 ns
     -
   * - setup and hold after the repair
     - +0.048, +0.047 ns
     - +0.056, +0.050 ns
     -
   * - violations after detailed-routing iterations 0 and 1
     - 116,656, 81,109
     - 88,778, 62,217
     -

``slew-02`` was stopped after its global route. Spreading the cells
lengthened the wires, and the route overflowed again. A third trial with
two sites of padding on each crossbar cell and three on the output stage's
stopped in detailed placement (DPL-0033, padding check failed on 4 cells);
its second version, at a density of 0.45, was stopped before the global
route after ``slew-02``'s result.

After iteration 1 of ``slew-01`` the violations still gather along the exit
channel's south edge (y 960 to 1,080 um, x 840 to 1,800 um), and they are
``met1`` shorts (3,177 of 6,228 there) and spacing between the crossbar
slices' nets, as in ``route-13``, in smaller numbers.

Clock rules and the stock global route (``ndr-01``)
---------------------------------------------------

The global route of ``slew-01``'s clock tree was run again with the clock
nets keeping the tree's non-default rules, the flow's ``global_route``
procedure as shipped and no ``-allow_congestion``. It ended with no
overflow after its 30 rip-up iterations (376 s against 178 s, demand
674,530 against 666,202 track units), and the incremental route after power
recovery passed too. The flow now keeps the rules and the stock procedure.

Antennas on the global route
----------------------------

The flow's antenna repair, run on ``slew-01``'s repaired global route,
took the violating nets from 1,405 to 15 with 2,065 diodes in 96 s,
without an error from its incremental route. In run ``route-12`` the same
repair had stopped in that route (GRT-0232) on a global route that still
overflowed. The flow runs it again after global routing.

Bank clocks (``bclk``)
----------------------

On ``route-13``'s placement, one clock driver for each bank pin, fed from
the read clock gate nearest the pin, puts the estimated slew at the slow
corner at 0.13 to 0.21 ns on the 16 bank clock pins, against 0.43 to 0.46 ns
for one driver at the read gate for both pins, which routed round the bank
in 2.9 mm on bank 3 and read 1.956 ns in sign-off. The trim's sessions,
run on that clock-tree database with placement parasitics (not on a global
route), each from the clock-tree database, held every pin 0.30 to 0.48 ns
behind its read registers at slow and 0.15 to 0.23 ns at fast. Run in the
flow's order, the fast session after the slow one, the fast pads put the
pins 0.43 to 0.75 ns behind at slow, which the read window loses. A first
version with a buffer beside each pin kept the long wire from the driver,
and was replaced.

The gate nearest the pin proved the wrong source. A port's registers hang
on two gate copies that stand close together but whose leaves arrive up to
2.1 ns apart, and in run ``gila_tpg-route-15`` the chain of bank 0 port 1,
0.095 ns behind its registers with placement parasitics, came 0.673 ns
before them on the global route, beyond the trim's three ``clkbuf_2``
(``FLW-0844``). Each chain now starts at the gate of its port's latest read
register, and the trim pads with delay cells where a pin is more than
0.25 ns short.

Not checked
-----------

The trials stopped after two detailed-routing iterations, so their
routing time to zero violations and their routed timing are not known. The
density trial at 0.45 and the padding trial gave no global route.
