Top with a 120 um west margin and the clock tree (gila_tpg-place-06)
====================================================================

Run ``gila_tpg-place-06`` took the top through ``make gila_tpg-cts`` with
6 threads, with the changes that run record ``place-05`` called for: the
top's scan chain in rows, the table write bus from one request register per
bank row (commit ``2a81f4e``), and the west margin widened to 120 um
(commit ``55d0cae``). The first global routes were run by
``flow/gila_tpg/congestion.tcl`` with 10 rip-up iterations on copies of
``3_place.odb``, and timing one corner a session by
``flow/common/report.sh`` and a list of every hold miss.

.. image:: place-06.png

The picture shows the crossbar (blue), link inputs (orange), read logic
(green), register block and table access (red and brown) and slot
registers (purple).

Global route
------------

With the 60 um west margin the same netlist stopped the router:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 2/10
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (58, 252) usage=65535 limit=3200

With the band and the east column 60 um further east (a 190 um spine) it
finished with:

.. code-block:: text

   met1            701960        245599           34.99%             4 /  1 / 549
   met2            584786        230321           39.39%             1 /  4 / 1032
   met3            443225        137006           30.91%             3 /  1 / 408
   met4            269422         63000           23.38%             1 /  4 / 2159
   met5             83110         17354           20.88%             1 /  1 / 217
   Total          2082503        693280           33.29%            10 / 11 / 4365
   [INFO GRT-0018] Total wirelength: 5600447 um

.. image:: place-06-congestion.png

The west margin no longer overflows. What is left lies over banks 1 and 3
(table read words, crossbar and table access nets that the router sent
across the macros) and at the port 0 corners beside the band.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-05
     - place-06
   * - global route, 10 iterations (overflowed gcell edges)
     - 10,209
     - 4,365
   * - global route wirelength (m)
     - about 6
     - 5.60
   * - setup WNS after the tree, slow corner alone (ns)
     - +0.806
     - +0.726
   * - hold WNS after the tree, slow / fast corner alone (ns)
     - +0.081 / -0.012
     - -0.090 / -0.029 (17 and 18 endpoints, bank 5 and 7 ``din0`` and
       ``wmask0``, link input registers)

AXI clock
---------

A first clock tree of this placement missed hold by 2.515 ns on the AXI
registers in a session with the slow corner alone, with 131 misses in
shift mode:

.. code-block:: text

   u_aclk_gate/delaybuf_38_clk/X (sky130_fd_sc_hd__clkbuf_16)   7.272
   u_aclk_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)         7.612
   clkbuf_3_0__f_aclk/X (sky130_fd_sc_hd__clkbuf_16)            8.331
   u_axi_slave/req_wdata[8]$_DFFE_PP_/CLK

The tree builder had strung 30 delay buffers ahead of the AXI clock gate.
The flow's clock tree script took them out only while the mean AXI register
arrival, read with both corners loaded, was above the core registers', and
that reading mixes the corners (5.8 ns against 8.33 ns with the slow corner
alone), so 15 stayed. The script now takes out the whole string, which
left the AXI registers level with the core registers and the hold misses
above.

Global routing time
-------------------

The first route stage of this placement spent 40 minutes in global
routing: the router dropped the non-default rule of one clock net at a time
to relieve congestion and started its 10 rip-up iterations again after
each, twelve times. The route stage now takes the rules off every net
before global routing (``flow/gila_tpg/global_route.tcl``).
