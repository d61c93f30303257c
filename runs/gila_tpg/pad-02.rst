One site of detailed-placement padding on the repaired global route (gila_tpg-pad-02, trial)
============================================================================================

A trial in a scratch folder (4 threads) read the database of run
``route-12b`` after its repair on the global route (``5_1_grt.odb``),
legalized it again with one site of padding on each side of every cell
(``conb_1`` kept its own one site), and routed it globally (``met1`` to
``met4`` derated by 0.1, ``met5`` not, 30 rip-up iterations) and in detail.
Record ``pad-01`` had tried the same padding on the placement of run
``route-07``, where it lowered the violations by 1 to 3% only.

Where the violations stood
--------------------------

The router's report after iteration 10 of ``route-12b`` (5,976 violations)
was read against that database's cells in 30 um tiles. Tiles at 0.6 to 0.9
of their area in cells (110 of 2,032 tiles with cells) held 938 violations.
The worst tiles were the south strip at the partition ``u_pair2``'s west
corner (908 violations in three tiles at 0.24 to 0.31, beside 25
``nor3b_4`` and 25 ``clkbuf_2`` cells of the output stage and 17 wire
buffers), the band at the exit channel's south edge (1,050 um, 960 um: 344
at 0.68) and the east end of the exit channel at bank 3's corner (1,770 um,
930 to 990 um: 697). Per instance, ``nor3b_4`` (3.1), ``nand2b_1`` (1.4),
``nand3b_1`` (0.62), ``a311oi_1`` (0.51) and ``nand4_1`` (0.47) drew the
most; ``mux2i_1`` drew the most in all (694 on 2,960 cells).

The placement scripts put cells where the placer had not: 860 crossbar
cells onto the edges of their regions, the 352 output registers and their
zeroing gates onto their slice cells, and the 1,024 read registers beside
their banks' ``dout`` pins. With no padding the legalizer packs them edge to
edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-12b``
     - trial
   * - legalization: average and largest displacement
     -
     - 1.0 um, 49.9 um (33,598 cells, none failed)
   * - overflowed gcell edges after 30 iterations
     - 220
     - 457
   * - wirelength
     - 5.62 m
     - 5.73 m
   * - violations after 30% of iteration 0
     - 25,199
     - 18,691
   * - violations after 80% of iteration 0
     - 78,302
     - 55,514
   * - violations after iteration 0
     - 111,612
     - 78,614

The trial was stopped in iteration 1, since run ``route-13`` routes the
same padding from synthesis. The flow now pads every legalization of the
top by one site (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT`` in
``flow/gila_tpg/config.mk``).

Not checked in the trial: timing, which was not repaired after the new
legalization.
