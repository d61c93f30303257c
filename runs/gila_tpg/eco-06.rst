Repair on the routed top with every repaired net laid again (gila_tpg-eco-08, trial)
====================================================================================

Trial ``gila_tpg-eco-08`` repeated trial ``gila_tpg-eco-07`` (run record
``eco-05``) at commit ``dc31715``: the slow session on the renamed copy of
release-1's layout, with sign-off's parasitics of that layout, at 4 threads,
detailed routing to iteration 14, then the final stage and sign-off.

Cause of the two open nets
--------------------------

In eco-07 the repair named 398 nets to lay again, and the timer warned that
222 of them did not exist:

.. code-block:: text

   [WARNING STA-0361] net 'u_crossbar/g_bit\\[10\\].u_slice/net7719' not found.
   [WARNING STA-0361] net 'u_crossbar/g_bit\\[2\\].u_slice/net7704' not found.

``set_nets_to_route`` looks its list up through ``get_nets``, which finds a
name with escaped brackets on its own but not inside the list, so none of
those 222 nets got new guides. Old nets kept the route stage's guides and
were laid along them. The two nets of new repair buffers had no guides and
no wires after the router (``getGuides`` and ``getWire`` on eco-07's
database), which sign-off read as the two opens.

``eco.tcl`` now hands each net to the global router as a database object
(``grt::add_net_to_route``), and stops with an error on a net of two or
more pins without guides after the global route or without wires after the
detailed route (``flow/gila_tpg/eco_checks.tcl``). Both checks fail on
eco-07's database with the two nets named and pass on its input.

Result
------

The repair made the same 156 changes as in eco-07 (setup -0.161 to +0.090
ns, hold +0.070 ns on its own timer), and the global route gave guides to
all 398 nets. Detailed routing:

.. code-block:: text

   iteration   0     2     4     6     8    10   12   14
   violations  9335  2821  1339  1149  981  580  268  227

The router's own end was left at its default in a first attempt, which
went on to 204, 203 and 276 after iterations 15 to 17 and was stopped.
Every connected net had wires after iteration 14.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - release run (``gila_tpg-signoff-08``)
     - eco-07
     - this trial
   * - setup at ss
     - -0.161 ns (9 endpoints)
     - -0.057 ns (3)
     - -0.111 ns (6, the same path)
   * - hold
     - met, +0.016 ns
     - met
     - -0.038 ns at tt, -0.021 ns at ff (``u_read3/lane_tdc[1]`` to
       ``u_read3/entry_a[0]``, scan path)
   * - routing markers (router)
     - 317 (345)
     - 141 (168)
     - 205 (227), among them 9 ``met5`` spacing at bank 3
   * - DRC markers
     - 66
     - 18
     - 34 (m1.2 16, m5.2 9, m2.2 6)
   * - LVS
     - 51 shorts
     - 26 shorts, 2 opens
     - 20 shorts, no open, 5 wires touching bank 3's inner met2 and met3
   * - antenna nets
     - 487
     - 499
     - 513
   * - register clock pins over 150 ps at tt
     - 40, worst 261 ps
     - 39, worst 259 ps
     - 50, worst 286 ps (``u_read3/entry_a[0]``)
   * - data pins over 1 ns of slew at ss
     - 631
     - 478
     - 533

The opens are gone. Laying the 222 nets again on fresh guides put wires
over bank 3's northeast corner, where sign-off finds met5 spacing and
wires touching the macro's inner metal, and it moved the clock of
``u_read3``'s registers, which costs hold on a scan path and clock-pin
slew there. The repair also timed its nets on estimates of the wires
before they were laid again. The stage stays outside the chain. Its
extraction now uses the kit's rules for the corner (commit ``cf87ccb``),
which read release-1's layout at sign-off's own -0.161 ns, so a session in
the chain no longer needs sign-off's parasitics.
