Partition views and port budgets from the routed top (tower_pair-signoff-04 to -06)
===================================================================================

Flat timing of the routed top of run ``gila_tpg-route-10`` read less slack
at the partitions' boundary than the partition's timing views. The 2.56 ns
of input setup first reported there compared two different paths: flat
timing took the configuration read-back path through the partition pins,
while the view's figure was the ``rst_n`` check. Compared path for path,
the views were 0.2 to 0.4 ns optimistic at slow and about 0.1 ns at fast,
from four causes in the session that writes them:

- ``write_timing_model`` sets the SDC's derates aside, so the 5% on the
  partition's own clock and data paths was missing from every input check;
- the clock port had an ideal slew, where the top gives it 0.44 to 0.51 ns
  at slow, and the session read the flow's nominal SPEF, so the tree's
  latency read 1.61 ns against 1.89 ns;
- the inputs' ``buf_4`` driving cell was counted into every input arc.

``flow/common/abstract.tcl`` now extracts each corner with the kit's rules,
sets the top's measured slew ranges on the ports, and measures every input
check again with the derates on. Against flat timing the input checks now
agree within 0.06 ns at slow and 0.02 ns at fast. Output and through hold
stay optimistic by up to 0.18 and 0.33 ns, because the model keeps only the
latest delay of a clock-to-output or through arc (listed in
``signoff/pending``).

The port budgets in ``constraints/tower_pair/interface.sdc`` were then set
from the top's measured arrivals (Timing constraints, section Budgets
measured on the routed top), and the partition was built again.

.. list-table::
   :header-rows: 1

   * - Run
     - Read-path legs (ns)
     - Setup slack (ns)
     - Hold slack (ns)
     - Result
   * - ``tower_pair-signoff-03``
     - 3.0, 4.5 (before)
     - +0.363
     - +0.067
     - SIGNOFF PASS
   * - ``tower_pair-signoff-04``
     - 4.0, 5.0
     - -0.040 (``cfg_addr[3]`` to ``cfg_rdata[0]``)
     -
     - SIGNOFF FAIL, slack only
   * - ``tower_pair-signoff-05``
     - 4.0, 5.0, setup repaired 0.1 ns past the SDC
     - -0.044 (``cfg_addr[0]`` to ``cfg_rdata[8]``)
     -
     - SIGNOFF FAIL, slack only
   * - ``tower_pair-signoff-06``
     - 3.9, 4.9, setup margin kept
     - +0.072
     - +0.077
     - SIGNOFF PASS, 28 checks

The read select ends in an ``a2111o_4`` (1.07 ns at slow), the largest cell
of its footprint, which the flow's repair may not exchange for another
footprint, so the 0.1 ns setup margin alone did not close it. The legs are
now rounded to 0.1 ns above the measured 3.85 and 4.83 ns. The die is
650 x 480 um (312,000 um2, the specification's goal).
