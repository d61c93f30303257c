Port registers to the core's mean arrival (trial skew-01)
=========================================================

Sign-off compares each register on a port path with the mean clock arrival
of all 3,924 registers on ``clk`` (5.692 ns at ss on run
``gila_tpg-signoff-05``), not with the port registers' own mean. On the
routed top of run ``gila_tpg-route-16`` 391 of the 588 port registers on
``clk`` were more than 500 ps from it at ss, none at tt or ff. Listed one
corner a session with the flow's ``6_final.spef`` (mean offset from the
core's mean, ns):

.. list-table::
   :header-rows: 1

   * - Group
     - ss
     - ff
     - Tree path
   * - ``u_link0`` to ``u_link2``
     - -0.54 to -0.86
     - -0.21 to -0.34
     - gates on leaves of the macro tree at 3.5 to 3.9 ns
   * - ``u_link3`` code, word1
     - +0.17, -0.34
     - +0.05, -0.15
     - code gate fed through two long-wire buffers
   * - ``tp_data``, ``tp_valid``
     - -0.21
     - -0.05
     - ungated leaves of the register tree
   * - ``u_read1/read_a[31]``
     - +0.61
     - +0.38
     - read gate fed across bank 1

The tree builder hangs the link clock gates on leaves of the macro tree,
while the core registers sit under a register tree of five levels. The
placement's estimate also misses about 0.3 ns: clock wires that cross a
bank are routed round it, and from the clock tree to the routed top the
link registers moved 0.27 to 0.36 ns earlier against the core, and bank 1's
south read registers 0.94 ns later.

``flow/gila_tpg/post_cts.tcl`` now legalizes the long-wire buffers before
it reads the tree, puts a buffer at the bank corner in front of each read
clock gate whose feed crosses a bank (six gates), and delays each group of
port registers until its mean is 0.05 to 0.35 ns after the core's at slow:
delay cells ahead of a clock gate whose registers are mostly port registers,
or a buffer of their own with delay cells for port registers on an ungated
leaf (45 cells in all on route-16's placement).

Trials
------

On route-16's placement (clock tree and hold stage, scratch folder), port
registers against the core's mean at ss went from -0.59 to +0.33 ns (65 over
500 ps) to -0.28 to +0.22 ns with placement parasitics, and on a global
route of that database from -0.93 to +0.48 ns (260 over) to -0.10 to
+0.32 ns (none over). The hold repair added 302 buffers against 636.

Trial ``next-01`` ran the flow at commit b8deb56 with this change on the
placement of run ``gila_tpg-route-17`` (junction blockages) at 4 threads:
clock tree, hold stage, the global-route stage with its antenna repair
(0 overflowed gcell edges, 5.47 m) and its repair sessions (setup +1.065 ns
at slow, hold at or above +0.050 ns in every session). On that global
route's estimate:

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - ff
   * - core registers' mean
     - 5.322 ns
     - 2.104 ns
   * - port registers over 500 ps from it
     - 0 of 588
     - 0 of 588
   * - earliest and latest port register against it
     - -0.071 (``u_read1/read_a[31]``), +0.468 (``u_link3``)
     - -0.050, +0.163
   * - AXI registers on ``aclk``, spread
     - 0.014
     - 0.009

``scripts/sram_read_window.sh clock`` passes on that database (each bank
clock pin 0.36 to 0.44 ns after its latest read register at slow, 0.12 to
0.16 ns at fast, placement parasitics). Not checked: the read path
(``scripts/sram_read_window.sh read``), clock-pin slew after routing, and
anything after detailed routing. ``u_link3`` stands nearest the limit and
relies on the 0.3 ns shift that route-16 showed.
