Wires that the router misreads after extraction (gila_tpg-eco-02)
================================================================

Trials of the ``gila_tpg-eco`` stage on the routed and filled top of run
``route-10`` (``5_route.odb``), in a scratch folder, at 3 threads or fewer
and with ``-droute_end_iter 1`` (two iterations). Six
``sky130_fd_sc_hd__buf_2`` cells were upsized to ``buf_8`` in place of the
repair, so that the round (legalization, wires destroyed, global route,
detailed route, fill) ran on 11 nets. The figures say how the stage works,
not how the top times.

Cause
-----

The routed databases hold no diagonal wire. Every signal net's ``dbWire``
was decoded, and no two consecutive points of a path differ in both x and
y, in ``5_2_route.odb`` and ``5_route.odb`` of run ``route-10`` and in the
database of run ``route-03`` that run record eco-01 used. The same wires
were then read the way the detailed router reads them
(``io::Parser::updateNetRouting``), and none comes out diagonal either.

``extract_parasitics``, which the session runs to time the design before
the repair, rewrites every signal wire in place. The router writes each
segment as a path of its own. Extraction orders them into one path per net,
and a turn is then followed by a point that carries its own extension, such
as a wire cut short at an SRAM pin (``bank_addr0[11]``, coordinates in
database units):

.. code-block:: text

   as routed                          after extract_parasitics
   PATH met3                          ...
     (1099860 201310)                   M2M3_PR
     (1099860 201620)                   (1099860 201620)
   PATH met3                            (1099860 201310)
     (1099860 201310)                   (1103080 201310 0)
     (1103080 201310 0)                 iterm u_bank1/u_sram/addr0[2]

The router's reader ends a segment at a turn only when the next point is a
plain point. A point with an extension is not checked, so the two legs are
read as one segment from (1099.86, 201.62) to (1103.08, 201.31). The first
attempt of run record eco-01 stopped on it, and the trial without the fix
below stopped on others of the same kind at the start of its first
iteration:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1103.08, 201.31) end=(1099.86, 201.62), layer met3 on net bank_addr0\[11\]
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(120.06, 128.55) end=(117.3, 128.86), layer met3 on net bank_addr1\[6\]
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(41.17, 322.49) end=(42.55, 321.81), layer met1 on net u_read1/_075_

This is a fault of OpenROAD (26Q2). Extraction rewrites wires that it is
only asked to measure, and the router misreads an encoding that the
database allows. After extraction, 801 segments in 757 nets of the
``route-10`` top are read as diagonals, and 803 in 761 nets of the
``route-03`` top. All 178 DRT-1010 messages of the three attempts in run
record eco-01 (177 nets) are among the 803, with the same ends and layer.
Each attempt listed only the nets that its threads reached before the
error ended the session. Those nets were not new faults, so destroying them
attempt by attempt could never finish. The merged geometry of the rewritten
wires equals the route's in 129,503 of 129,504 net and layer groups (a
0.07 um square differs on ``net3639``, met2).

Fix
---

``eco.tcl`` copies every signal wire (``odb::dbWire_create``, ``append``)
before each extraction, and puts the copies back (``attach``) once the SPEF
is read, so the router reads back only wires that it wrote. After the
round trip the wire shapes are identical to the route's, and none is read
as a diagonal. The retry in ``eco.sh`` on the nets named by DRT-1010, and the
list that ``eco.tcl`` read, are gone. With ``ECO_WORK`` set, ``eco.sh`` also
writes its logs and reports there.

A second fault showed once the router got past DRT-1010. The stage repaired
antennas and routed again, and ``repair_antennas`` took every violating net
of the top, not only the 11 rerouted ones:

.. code-block:: text

   [WARNING GRT-0121] repair_antennas should perform only one iteration when the routing source is detailed routing.
   [INFO GRT-0012] Found 1939 antenna violations.
   [INFO GRT-0015] Inserted 7475 diodes.
   [INFO GRT-0302] Inserted 422 jumpers for 323 nets.
   [INFO GRT-0015] Inserted 974 diodes.
   [ERROR DRT-0352] Input route guides are congested.

Legalization of the diodes moved 35,254 cells. The route stage had left
1,369 nets with antenna violations, so the session now counts antennas with
``check_antennas`` after detailed routing and does not repair them.

Figures
-------

Both sessions of the working form ran to their databases, the fast one from
the slow one's, each with six cells upsized and 11 nets laid again. Each
took 11 minutes, 8 of them in detailed routing. Slack comes from the
sessions' own extraction.

.. list-table::
   :header-rows: 1

   * - Database or session
     - Segments read as diagonals
     - DRT-1010 messages
   * - ``route-10`` route, as written
     - 0
     - none
   * - ``route-10`` route, after ``extract_parasitics``
     - 801 in 757 nets
     - 90 in the trial without the copy, all among the 801
   * - ``route-10`` route, extraction with the copy put back
     - 0
     - none
   * - slow session with the copy, written database
     - 0
     - none
   * - fast session on the slow one's database, written database
     - 0
     - none
   * - ``route-03`` route, after ``extract_parasitics``
     - 803 in 761 nets
     - 178 in eco-01, all among the 803

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Router violations
     - Antenna nets / pins
   * - route stage, ``route-10``
     -
     -
     -
     - 1,454
     - 1,369 / 1,882
   * - slow, before
     - -0.776
     - -18.895
     - -0.952
     -
     -
   * - slow, after
     - -0.776
     - -18.889
     - -0.952
     - 1,570
     - 1,369 / 1,882
   * - fast, before and after
     - +4.257
     - 0.000
     - -0.416
     - 1,625
     - 1,369 / 1,882

Unchecked
---------

The real repair (``repair_design`` and ``repair_timing`` on some thousand
nets) was not run, nor ``eco.sh`` itself. The rerouted nets' antennas are
counted but not repaired. The detailed router also reworks the route's own
violations, and with two iterations a session these grew from 1,454 to
1,570 and then 1,625. Some lie on the rerouted nets (20 on ``map[42]``,
none before), so the stage needs the flow's full iteration count, whose run
time on the top was not measured. The extraction still leaves its
resistance segments in the written database, attached to wires that are no
longer there. Any other session that extracts and then writes a database
that a router reads later has the same hazard, and none was searched for.
