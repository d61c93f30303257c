tower_pair with flattened adders, placed and routed
===================================================

Runs ``tower_pair-place-04``, ``tower_pair-cts-04`` and ``tower_pair-route-04``
took the partition RTL of commit ``fb9e91b`` (``EF_THRESHOLDS`` = 4) through
``make tower_pair-route`` with the flow of commit ``e443777`` and 4 threads.
``tower_pair-route-03`` is the same run with the flow of commit ``c951e7c``,
whose netlist kept every module, adders included. Timing was read by
``flow/common/report.sh`` in functional and shift mode at both corners, with
placement parasitics up to the clock tree and with parasitics extracted by
the platform's ``rcx_patterns.rules`` after routing.

.. image:: place-04.png

The picture shows place-04. The energy-fraction, depth and peak-finder units
of the first tower are blue and those of the second orange, the
configuration registers green, and all other cells grey. The signal pins on
the south edge and the met4 supply pins are red.

Cause and fix
-------------

The netlist of place-03 kept every module, so the constant operand bits of
the carry-save and carry-select adders (zero-extended sums, shifted partial
products) could not propagate across module boundaries, and the floorplan
step inserted 1,187 tie cells for them. Flattening the adders into the
units that use them, while the units keep their hierarchy, removed that
logic. It also removed 164 registers that hold a constant, 160 constant
bits of the carry-save pairs in the depth and energy-fraction units and the
four ``tp_data`` bits above ``EF_THRESHOLDS``. No register was merged with
another.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells (Yosys)
     - Cell area (um2)
     - Registers
     - Starting utilization
   * - every module kept (place-03)
     - 12,658
     - 165,000
     - 2,013
     - 53.7%
   * - adders flattened into the units (place-04)
     - 10,293
     - 124,500
     - 1,849
     - 41.6%

Each energy-fraction unit now has 661 cells, so each threshold costs 1,322
cells for the two towers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Router violations
     - Design area (um2)
   * - route-03
     - routed
     - +1.556
     - +0.065
     - 0
     - 0
     - 194,603
   * - place-04
     - detailed placement
     - +0.592
     - +0.025
     -
     -
     - 146,972
   * - cts-04
     - clock tree and repair
     - +0.455
     - +0.060
     -
     -
     - 153,532
   * - route-04
     - routed
     - +1.545
     - +0.096
     - 0
     - 0
     - 153,899

TNS was 0 in every stage and mode, and shift mode had +6.624 ns of setup
slack after routing. Global routing used 37.6% of the derated resources
(52.2% on met1, 14.7% on met4), detailed routing ended with
``[INFO DRT-0199]   Number of violations = 0.`` and 386,762 um of wire, none
on met5, and the antenna check found ``0 net violations``.

The worst slow-corner path of place-04 and route-04 ends at the tower's
corrected energy:

.. code-block:: text

   g_tower[0].u_tower.energy[12]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_4)   11.61   11.02    0.59 (MET)

It starts at a depth's ``corrected`` register and runs through the two
carry-save levels and the carry-select adder that sum the four corrected
depths (15 cells, the full adders at 1.1 to 1.3 ns each), with 0.52 ns of
setup on the ``sedfxtp_4``. The energy-fraction product adder is the next
group of paths. The clock tree's latency at the slow corner is 1.9 to 2.2 ns
on placement parasitics and 1.07 to 1.23 ns on extracted ones.

Runtimes of route-04: global routing with its repair 97 s, detailed routing
9 min 16 s, the earlier stages about 4 min together.

What failed or was not checked
------------------------------

- The routed slack rests on the platform's single extraction corner, not on
  sign-off's maximum and minimum RC rules, and is better than the placed
  slack by about 1 ns for that reason and because of the repair after global
  routing. It is not a sign-off figure.
- The abstract in ``build/tower_pair/abstract`` was written from the
  ``4_cts`` database of this run, one corner a session. Its arcs include the
  tree's latency on placement parasitics.
- No DRC deck, LVS, IR drop or sign-off run was made on the routed
  database, and the scan chain was not simulated.
