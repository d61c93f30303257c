Partition GDS with drawn pin metal (tower_pair-signoff-07)
========================================================

The partition's final stage was run again at commit 164c364, whose only
change to it is the GDS layer map (``flow/common/stream.mk``): the kit's
LEF/DEF map, which draws each pin on its metal layer as well as its pin
layer, in place of the platform's, which draws pins on the pin layer alone.
``make tower_pair-final`` kept every earlier stage, and the new
``6_final.odb`` is the same database as before. Then ``signoff run
signoff/tower_pair.toml -j 4 --record`` ended:

.. code-block:: text

   SIGNOFF PASS tower_pair: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

with the figures of run ``tower_pair-signoff-06`` (setup +0.072 ns, hold
+0.077 ns, 19.6 mW), in about 6.5 minutes.

``scripts/pin_metal.py`` measures the drawn metal under each signal pin of
the GDS:

.. list-table::
   :header-rows: 1

   * - GDS
     - signal pins fully drawn
     - worst pin
   * - ``tower_pair-signoff-06``
     - 0 of 285
     - ``cfg_wdata[22]``, ``[23]``, ``[30]``, ``[31]``: no drawn metal
   * - ``tower_pair-signoff-07``
     - 285 of 285
     - all fully drawn

In the merged top GDS of run ``gila_tpg-route-16`` the top's wires reached
0.14 um into each partition pin, so 1,104 of the 1,140 joins missed the
partition's drawn metal by 0.13 to 0.2 um and 16 landed on pins with none.
The top's LVS treats the partition as a black box, so it did not show this.
The top's GDS from the new map has not been signed off yet.

Release bars (tower_pair-release-03)
------------------------------------

``signoff run signoff/tower_pair.toml --release -j 8`` on the same layout,
at commit 98c985f, ended in 4 minutes:

.. code-block:: text

   SIGNOFF PASS tower_pair: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

with the outline goal passing, as in run ``tower_pair-release-02`` on the
GDS of the earlier layer map.
The mutant survivor 92 (``load[0]`` inverted as the condition of the
``error_history`` shift) is still listed, as in release-02: the partition's
bench does not tell it from the right one, which stays a weakness of that
bench.
