Release bars on the partition (tower_pair-release-01)
=====================================================

``signoff run signoff/tower_pair.toml --release -j 4`` at commit ``fe449ae``,
on the layout of run ``tower_pair-signoff-06`` (its GDS, netlist and views,
built at commit ``6fc19a3``; no partition input changed between the two
commits), took about 8 minutes and ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 463 s
           note: survivor 92 (control): rtl/tower_pair.sv:76: load[0] inverted as the condition of 'error_history <= {error_history[2:0], slot_error};', in the logic of error_history
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   figures: ... bench_bank_latency_cycles=7 synth_cells=13056 die_area_um2=3.12e+05 ... setup_slack_ns=0.071608 hold_slack_ns=0.076568 timed_endpoints=13324 ...
   SIGNOFF PASS tower_pair: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Against the whole run of ``tower_pair-signoff-06`` (28 checks) the release
bars add the check ``goals`` (the outline's 312,000 um2), which passes.

The mutant survivor 92 inverts the load condition of ``error_history``.
The check passes with it, and until a test tells the inverted load from the
right one it is listed as a weakness of the partition's bench.

Again with the test ``error_window`` (tower_pair-release-02)
------------------------------------------------------------

The same run at commit ``7467422``, whose partition bench adds the test
``error_window`` to the sign-off configuration, ended the same way:
``SIGNOFF PASS tower_pair: 29 passed``, with survivor 92 still listed at
the release bars, where only the top's bench counts (Gila-TPG verification, section Sign-off results: the mutant changes
nothing at the top's pins).
