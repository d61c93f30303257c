tower_pair at six thresholds, routed and timed at sign-off
==========================================================

Runs ``tower_pair-route-05`` and ``tower_pair-route-06`` took the partition
RTL of commit ``1bf26cf`` (``EF_THRESHOLDS`` = 6, 13,056 cells and 2,277
registers after synthesis) through ``make tower_pair-final`` with 4 threads.
Route-05 used the flow of commit ``7c3ecbc`` with the scan-port buffers of
commit ``5172096``, and route-06 the flow of commit ``5172096``. Timing by
``signoff run signoff/tower_pair.toml --only timing`` read the routed
``6_final.odb`` with sign-off's own extraction, both modes and both corners.
The other figures come from ``flow/common/report.sh`` as in the earlier
records.

.. image:: place-06.png

Cause and fix
-------------

The first sign-off timing run, on route-04, failed the port-buffer check:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out

The chain stitching connected the last flop straight to ``scan_out``, and
``scan_in`` straight to the first flop, because ``buffer_ports`` had found
those ports driven by a tie or without a load. The stitching now adds a
``buf_4`` at each bare scan port. Route-05 then failed only on slew:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 2 pins over; worst g_tower[1].u_tower.g_fraction[3].g_used.u_fraction/masked[1]$_DFFE_PP_/D 1.021 ns (at most 1)

The flow's repair aimed at the SDC's 1.0 ns limit on estimated parasitics.
Route-06 repairs with ``SLEW_MARGIN`` = 20, and every timing group passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 20 s
   PASS  slack        30 of 30 items passed, 20 s
   PASS  clocks       10 of 10 items passed, 45 s
   PASS  sdc          20 of 20 items passed, 46 s
   figures: period_ns=12.475 setup_slack_ns=0.36329 hold_slack_ns=0.066665 timed_endpoints=13324 exceptions=2 excepted_endpoints=0

.. list-table::
   :header-rows: 1

   * - Run
     - Placed setup (ns)
     - After the tree (ns)
     - Sign-off setup (ns)
     - Sign-off hold (ns)
     - Router violations
     - Design area (um2)
   * - route-04 (4 thresholds)
     - +0.592
     - +0.455
     - +0.512
     - +0.071
     - 0
     - 153,899
   * - route-05
     - +0.440
     - +0.426
     - +0.354
     - +0.058
     - 0
     - 191,412
   * - route-06
     - +0.470
     - +0.405
     - +0.363
     - +0.067
     - 0
     - 191,775

TNS was 0 everywhere. Route-06 used 49.4% of the derated global-routing
resources with no overflow, 499,516 um of wire and no antenna violation, and
detailed routing took 12 min 19 s. The final utilization is 64%.

At six thresholds the worst placed path is the configuration read, which
uses 4.15 ns inside the partition (``cfg_rdata[10]``, 7.15 ns against
7.62 ns required with the 3.0 ns input budget), against the 3.65 ns estimated
in the constraints description. After the tree the tower's corrected-energy
sum (``energy[12]``) is the worst path again.

What was not checked
--------------------

Only the timing groups of sign-off were run. DRC, LVS, IR drop, power, the
grid and antenna checks, equivalence and the scan shift simulation were not.
