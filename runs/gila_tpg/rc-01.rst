Wire estimate against sign-off's extraction (trial rc-01)
=========================================================

Of the 568 pins that sign-off found over the 1.0 ns slew limit at ss on the
routed layout of run ``gila_tpg-route-16`` (run ``gila_tpg-signoff-05``),
the repair on its global route had seen 10. Most are long two-pin nets
driven by wire buffers, which the estimate put at 0.55 to 0.78 ns after the
repair and sign-off at 1.00 to 1.18 ns.

Fit
---

Per net, the detailed route's length on each layer and its cut counts (from
route-16's ``6_final.odb``) were fitted by least squares to the wire
capacitance and resistance of sign-off's SPEF, over the 30,256 signal nets
(R2 0.985 for capacitance at ss, 1.000 for resistance). Values per um, with
the kit's (``setRC.tcl``) beside them:

.. list-table::
   :header-rows: 1

   * - Layer
     - C kit (fF)
     - C ss fit (fF)
     - R kit (ohm)
     - R ss fit (ohm)
   * - ``met1``
     - 0.172
     - 0.206
     - 0.893
     - 1.666
   * - ``met2``
     - 0.136
     - 0.180
     - 0.893
     - 1.665
   * - ``met3``
     - 0.215
     - 0.247
     - 0.157
     - 0.232
   * - ``met4``
     - 0.148
     - 0.209
     - 0.157
     - 0.231
   * - ``met5``
     - 0.154
     - 0.281
     - 0.0178
     - 0.0226

On the 4,530 nets whose pins spread over 300 um, sign-off's wire
capacitance is 1.26 times the global route's estimate with the kit's values
(median, 1.05 to 1.44 from the 10th to the 90th percentile) and 1.02 with
the fitted ones, and the resistance 1.65 and 0.97 times. Their routed length
is 0.99 of the global route's, so the difference is in the values per um.
Shorter nets are taken to gcell centres by the global route and come out
too long, so the fitted values make their load high (0.87 of the estimate
against 0.97). The estimated slew of sign-off's 570 failing pins went from
0.62 to 0.91 of sign-off's (median). At ff the kit's values are within 4%
of the extraction, so only the slow sessions would take the fitted ones.

Repair with the fitted values
-----------------------------

On route-16's global route (``repair.sh route``, 1 thread) the slow
sessions started at -1.960 ns of setup, resized 760 cells and added 681
buffers (320 and 276 with the kit's values), ended at +0.140 ns in their
own estimate, and added 2.0% of cell area.

In run ``gila_tpg-route-17`` (commit 431d16a) the setup session stopped at
its first timing move, twice, once with the nets of ``repair_design``
legalized and routed before the timing repair:

.. code-block:: text

   [INFO RSZ-0094] Found 22 endpoints with setup violations.
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (228, 142) usage=65535 limit=2200

The stop is the same at 2 threads, at gcell (168, 73). With the kit's values
the session ran (setup -0.978 to +0.915 ns), so the flow went back to them
for that run (commit 192f624). With the fitted values and the timing
repair's unbuffering move left out (``-sequence
"sizeup,swap,buffer,clone,split"``) the session ran, from -5.391 to
-0.033 ns in its own estimate, so the edge usage that underflows is the
global router's after an unbuffering. The fitted values are kept in the
history (commit 431d16a) and are not in the flow.

The hold sessions that follow ran on that database with the same values at
slow (2 threads, scratch folder): hold at or above +0.047 ns in both modes
and corners, with 165, 82 and 51 hold buffers at slow ``func``, slow
``shift`` and fast ``func``, and no router stop. The estimate then still had
167 pins over the slew limit at slow, led by the scan-enable pins of the
read clock gates (``u_read0/u_read_b_gate/u_cell_north/SCE``, 1.59 ns). None
of this was routed.
