Repair on the routed top of route-16 (gila_tpg-eco-03, trial)
=============================================================

A trial of the ``gila_tpg-eco`` stage (``flow/gila_tpg/eco.sh`` at commit
59cd997) on the routed and filled database of run ``gila_tpg-route-16``,
in a scratch folder at 8 threads, with its detailed route ended after
iteration 3 (``ECO_END_ITERATION`` = 3) in place of the stage's 14, so that
it would fit the working day. Slack is the session's own extraction at the
slow or fast corner alone.

Slow session
------------

The repair resized or added 122 cells, and 340 nets were laid again. The
session took about 15 minutes, 8.6 of them in detailed routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - setup, slow, ``func``
     - -0.313 ns
     - -0.082 ns
   * - hold, slow, ``func``
     - -0.073 ns
     - +0.031 ns
   * - detailed-routing violations
     - 1,489 (route stage)
     - 9,828, 4,596, 4,202 and 2,859 after iterations 0 to 3

The router starts again from its first iteration on the whole top. Its
iterations took 2.0, 1.2, 0.8 and 4.7 minutes, far less than those of the
route stage, but three of them left 2,859 violations, against 1,489 before
the session.

Fast session
------------

The fast session stopped at its hold repair:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state
   Error: eco.tcl, 86 EST-0104

A second try of the fast session on the slow session's database, with
``repair_design`` run first as in the slow session (a scratch copy of
``eco.tcl``), stopped the same way at ``repair_design``. So the fast session
stops at its first repair command, whichever it is, while the slow session,
which reads the route stage's database, did not. In OpenROAD's source the
error comes from the guard that opens an incremental repair, when the
parasitics estimator still holds nets that database edits invalidated since
its last estimate. The session's copy and restore of every signal wire
around the extraction are such edits. Why the slow session passed the same
guard was not traced, and the stage does not yet run to its end on the
top.

A third try, with ``estimate_parasitics -placement`` called again after the
read-back and before the repair, ran to its end. On placement estimates the
hold repair saw almost nothing to mend (one hold buffer), and the session's
extraction read hold at the fast corner -0.200 ns before and -0.203 ns
after, so estimating again is no fix: the repair must time the unchanged
nets on their extracted parasitics.

Extraction in a session of its own (trial eco-04)
-------------------------------------------------

``flow/gila_tpg/eco.sh`` at commit 9121f22 extracts each corner in a
session of its own (``flow/gila_tpg/eco_extract.tcl``), which writes the
SPEF and no database, and the repair session reads that SPEF with no wire
edits. The fast session of that version still stopped (``EST-0104``) on the
slow session's database, at its hold repair. With ``remove_fillers`` moved
ahead of ``estimate_parasitics -placement`` and ``read_spef``, it ran to its
end, so the instance deletions of the filler removal, made while the
estimator was active, are what left it inconsistent. The slow session
passed because ``repair_design`` runs first there.

The trial ran on the same route-16 database in a scratch folder at 4
threads, three router iterations a session (``ECO_END_ITERATION`` = 3).
Slack is the extraction session's at one corner, ``func`` mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after both sessions
   * - setup WNS, slow
     - -0.313 ns (TNS -0.607)
     - -0.081 ns (TNS -0.144)
   * - hold WNS, slow
     - -0.073 ns
     - +0.039 ns
   * - hold WNS, fast
     - -0.200 ns
     - +0.031 ns
   * - cells added or resized (slow, fast)
     -
     - 122, 71
   * - routing violations after the session's three iterations
     - 1,489 (route stage)
     - 4,202 (slow), 2,783 (fast)

An extraction session that did not read its own SPEF back timed with no
parasitics (setup +2.239 ns, hold -0.108 ns at slow on the same database),
so ``eco_extract.tcl`` writes the SPEF and reads it back before it
reports.

The repair is now complete at both corners. What keeps the stage out of the
chain to the final stage is its routing: each session gives every net fresh
guides and the detailed router starts again from 9,828 violations, and
three iterations a session end well above the route stage's count. The
stage's own 14 iterations were not run.
