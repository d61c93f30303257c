Gila-TPG design review
======================

The plan was reviewed twice against the requirements by working concrete
cases through it (R1 to R10 in the first review, R11 to R14 in the second, R15 found while
the RTL was written, R16 and R20 found by the first global routes of the top, R17 to R19 in
the review of the fix of R16, and R21 to R26 found by the top's routes and
sign-off runs),
and every fault found is listed below with the fix that the Gila-TPG
specification now carries and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A map that sends the 16 sources of bank rows 0 and 1 to the upper
       slots, or its mirror, puts 704 crossbar nets and about 80 table-bus
       nets across the 250 um band between rows 1 and 2. The band offers
       about 610 vertical tracks after straps and derating.
     - high
     - One 300 um exit channel between bank rows 1 and 2, with the crossbar
       beside it in the middle of a 300 um band. Sources flow towards the
       middle and no cut carries more than about 450 nets (specification,
       sections Floorplan and Budgets).
     - top-level global routes (runs ``gila_tpg-place-03`` and
       ``gila_tpg-place-04``: the band's middle overflows whenever the
       crossbar is placed in the band, and the exit channel east of it when
       it is not, so the fix is not shown to hold and the item is open;
       detailed routing of the top is not clean in runs ``gila_tpg-route-09``
       and ``gila_tpg-route-10``, and R22 and R24 follow from it) and the
       floorplan check ``scripts/check_floorplan`` (passes)
   * - R2
     - The 120 um north strip (about 370 usable tracks) was the only way in
       for about 600 nets: 352 slot bits, 66 primitive wires, up to 144
       configuration wires and the test signals.
     - high
     - Partitions of the same area reshaped to 650 x 480 um, 200 um strips,
       one configuration write bus shared by the four partitions, and
       ``tp_data[31:0]`` placed next to the corner of the notch
       (specification, sections Floorplan and Configuration and the trigger
       mask).
     - top-level global route with the slot registers fenced in the strips
       (run ``gila_tpg-place-03``: no overflow in the strips or the spine),
       and ``scripts/check_floorplan`` for strip widths and pin sides
       (passes)
   * - R3
     - The slave accepts AW and W of a table write at an ``aclk`` edge, then
       ``rst_n`` falls. The reset cleared the clock divider, ``aclk_out``
       stopped and the slave went idle, while the master, not in reset,
       waited for BVALID indefinitely.
     - high
     - ``aclk`` is gated from ``bx_phase`` and no reset touches the gate.
       ``aclk_out`` is removed. During a core reset the slave accepts
       nothing new and answers every transfer it had accepted
       (specification, sections Clocks and crossings and Resets).
     - testbench run ``resets`` (passes)
   * - R4
     - The divider started at the synchronized release of ``rst_n``. A
       release inside the synchronizer's window shifted every crossing by
       one core cycle from one reset to the next, and word 1 of links framed
       by the bunch clock was then read as ADC codes.
     - medium
     - The crossing phase is taken from ``bx_phase`` (specification, section
       Clocks and crossings).
     - testbench run ``resets`` (passes)
   * - R5
     - ``rst_n`` falling in the word 1 cycle cleared ``tp_valid`` after word
       0 had left. ``axi_rst_n`` falling inside the setup window of a map
       write could leave the map register half written.
     - medium
     - Both resets are synchronized and assert and release on clock edges.
       The output stage applies the core reset only at crossing boundaries,
       and a register write is done whole or not at all (specification,
       section Resets).
     - testbench run ``resets`` (passes)
   * - R6
     - Slot 22 remapped from source 9 to source 17 between crossings n and
       n+1 gave tower 5 primitives built from both channels with
       ``tp_valid`` high. Swapping two slots took two writes, with a mixed
       map in between.
     - medium
     - Tables, map and partition configuration are written only while the
       trigger is masked, and get SLVERR otherwise. Zero primitives follow
       the unmasking until every crossing in a primitive's window used the
       new map (specification, section Configuration and the trigger mask).
     - testbench run ``config_writes`` (passes)
   * - R7
     - One depth with charges 10, 60, 25 and 5 in crossings n-1 to n+2 peaks
       at n with a sum of 85. A CRC error at n forced its charges to zero
       and moved the peak to n+1 with 30.
     - medium
     - The aligner's flag travels with the crossing as ``slot_error``, and a
       primitive whose window holds a flagged crossing is sent as zero
       (window corrected by R12, specification, sections Link words and
       Tower arithmetic).
     - testbench runs ``link_errors`` and ``model_cases`` (pass)
   * - R8
     - The link input register reloads at E2 and the word 1 register at E3,
       but code[0] was used at E3 and the TDC at E4. Lanes 2 and 3 took the
       next crossing's code[0], and every TDC went with the next crossing.
     - medium
     - A side pipeline carries code[0], the TDC and the aligner's flag to E4
       (specification, section Pipeline).
     - testbench run ``route`` (passes), with codes whose bit 0 and TDC change
       every crossing
   * - R9
     - An isolated pulse of 200 in crossing n gives equal two-sample sums at
       n-1 and n, so the peak finder reported the energy twice or not at
       all. At n-1 the sum was scaled by the factor of a pedestal code.
     - medium
     - The peak is found on uncorrected sums with U(n) >= U(n-1) and
       U(n) > U(n+1), and the corrected energy at the peak is reported
       (specification, section Tower arithmetic).
     - reference model unit tests and testbench run ``pulses`` (pass)
   * - R10
     - Read data settles after the falling edge and must reach its register
       by the next rising edge. The 2 KB macro has a typical view only, and
       the 1 KB macro of the same compiler reads much slower in its 100 C
       view.
     - medium
     - No structural fix, because the macro holds its data only until just
       after the next rising edge. Read registers are placed beside the dout
       pins and the read-path figures are marked as estimates
       (specification, sections Floorplan and Budgets).
     - ``scripts/sram_read_window.sh read``, which times every bank port's
       read path against a slow view characterized from the kit's netlist
       in ngspice and against the derated typical view. On the clock-tree
       database of run ``gila_tpg-cts-01`` it fails by -0.374 ns (bank 6,
       port 1) with the estimate and passes by +4.24 ns with the typical
       view, which reads 5 to 6 times faster than the netlist at tt. The
       finding is open.
   * - R11
     - With each bank clocked 1 ns ahead of its read registers, the read
       data is gone before the registers capture it, because the macro holds
       it only until just after its next rising edge. STA launches the read
       data from the falling edge and reports half a cycle of hold slack,
       and a zero-skew simulation passes.
     - high
     - No clock advance. Each read register is clocked no later than its
       bank (specification, section Floorplan), which leaves about 4.8 ns
       for wire (section Budgets).
     - ``scripts/sram_read_window.sh clock``, which compares each bank's
       clock-pin arrival with its latest read register, one corner a
       session (passes on run ``gila_tpg-cts-01``, with 39 ps to spare on
       bank 0 at the fast corner)
   * - R12
     - With U(n) = q(n) + q(n+1) and a peak test on U(n-1) to U(n+1),
       primitive n depends on crossings n-1 to n+2, but the plan checked
       n-2 to n+1. For q(9..13) = 0, 10, 20, 100, 0 the sums U(9..12) are
       10, 30, 120, 100 with the peak at 11. A CRC error at 12 forces q(12)
       to zero, so U(10) = 30 and U(11) = 20, and crossing 10 becomes a
       false peak whose window 8 to 11 holds no flag.
     - high
     - Suppression window n-1 to n+2 (specification, section Tower
       arithmetic).
     - reference model unit test with a flagged crossing at each
       position n-2 to n+3, and testbench run ``link_errors`` (pass)
   * - R13
     - A table read while the trigger runs had no defined outcome, and port 0
       has no free cycle then (lane 0 in one cycle, lane 2 in the other). A
       read that steals a cycle corrupts one channel, and a read that waits
       for the mask hangs the master.
     - medium
     - A table read while the trigger runs gets SLVERR without accessing
       port 0. Transfers are served one at a time, so a write that clears
       the mask cannot overtake an accepted table access (interface
       description, section AXI4-Lite behaviour).
     - testbench runs ``tables`` and ``config_writes`` (pass)
   * - R14
     - With ``aclk`` edges at 0 and 24.95 ns and ready high from 0, the core
       reset synchronized on ``clk`` can assert at 12.475 ns and the
       handshake still completes at 24.95 ns, one core cycle into the reset.
       Gating ready with the core reset leaves 12.475 ns before the ``aclk``
       edge against a 12.5 ns output budget.
     - high
     - The synchronized request reaches the AXI slave first, which stops
       accepting at the next ``aclk`` edge. The core reset asserts only at an
       ``aclk`` edge with no accepted transfer outstanding, which the
       16-cycle minimum of ``rst_n`` includes (specification, section
       Resets).
     - testbench run ``resets`` (passes), asserting ``rst_n`` in each cycle of an
       AXI write and of a read
   * - R15
     - The mask is set at cycle T while crossings looked up unmasked are
       still in the partitions, whose primitives leave up to 18 cycles
       later. A partition configuration write allowed from about T + 8
       then changes the fraction registers while such a primitive is being
       formed, and it leaves with ``tp_valid`` high, built from two
       configurations.
     - medium
     - The output stage also sends zero primitives while the live mask is
       set, so every primitive that could see a write made while masked is
       zero (specification, section Configuration and the trigger mask).
     - testbench run ``config_writes`` (passes), writing the
       configuration right after the mask is set
   * - R16
     - The crossbar as first built, 22 bits wide and loaded once per
       crossing, mapped to 16,791 cells with 704 source bits, 704 outputs
       and 160 map bits fanned out to 22 slices. The first global routes of
       the placed top overflowed by 89,508 gcell edges at placement and
       101,927 after the clock tree, in the exit channel east of the band and
       over the macros beside it.
     - high
     - The crossbar is 11 bits wide and carries the lower and upper half of
       each payload in the two cycles of a crossing. The source register is
       removed, each bank's read logic selects the entry and the half, and
       each strip holds the lower half until the slot register joins both
       (specification, section Pipeline). The latency stays at seven
       cycles.
     - testbench runs ``route`` and ``workload`` (pass, latency 7 on every
       route), and the top's global route (run ``gila_tpg-place-05``)
   * - R17
     - With the output registers left by the global placer next to the
       strips, the new path from bank 6's read registers through the
       crossbar carried about 1.7 mm of wire to the slices and 5.6 ns of
       wire from the slices to the output registers, about 13.4 ns against
       11.7 ns.
     - high
     - The output registers and their zeroing gates are moved onto the
       slice cells that drive them after global placement, so that the wire
       to the strips falls in the two cycles after E4
       (``flow/gila_tpg/crossbar_registers.tcl``).
     - setup at placement and after the clock tree (run
       ``gila_tpg-place-05``)
   * - R18
     - The half select taken from ``bx_q``, registered at the south end of
       the band, reached bank 6 after 4.97 ns and then had to pass the
       crossbar in the same cycle (-1.73 ns at placement).
     - medium
     - Each bank's read logic keeps its own copy of the phase, registered
       one cycle late and inverted, which equals ``bx_q`` because
       ``bx_phase`` is high in one cycle of every crossing.
     - setup at placement (run ``gila_tpg-place-05``) and the testbench
       runs (pass)
   * - R19
     - Without the source register the eight port 0 words for table reads
       need 256 wires of their own to the table access block, which the
       first count of 352 source wires left out.
     - low
     - The choice between read registers A and B is made in each bank's
       read logic (one word per bank instead of two), and the table read
       wires are counted in the band and exit channel budgets
       (specification, section Budgets).
     - the top's global route (run ``gila_tpg-place-05``)
   * - R20
     - The 60 um west margin held the four links' input registers and CRC
       checks, about 780 cells beside each bank row, next to the port 1 pins
       of the west banks, with about 150 vertical tracks. The global routes
       of run ``gila_tpg-place-05`` overflowed there and spilled over the
       west banks, and with the other fixes of that run in place the router
       stopped with GRT-0228 at its second rip-up iteration.
     - medium
     - The west margin is 120 um. The band and the east column stand 60 um
       further east, and the spine is 190 um wide, about 480 vertical tracks
       against about 300 nets (specification, section Floorplan).
     - the top's global route (run ``gila_tpg-place-06``: 4,365 overflowed
       gcell edges after 10 iterations) and the floorplan check
   * - R21
     - Nets with pins on both sides of a bank: cells of table access and
       the crossbar placed south of bank 3 or beside the east column,
       register block and read logic cells in the strip between the east
       column and the spine, scan links of the row-wise chain, and read
       clock gates whose registers sit at both edges of their bank. Global
       routing leaves such wires over the banks, where ``met1`` to ``met4``
       have no capacity (about 4,500 of 6,600 overflowed gcell edges over
       banks 1 and 3), and more rip-up iterations did not lower them; the
       read clock nets gave 581 register clock pins over 150 ps.
     - high
     - Table access and crossbar cells are kept to their regions after
       global placement, soft blockages cover the east strip beside the
       banks, the top's scan chain runs in zones bounded by the bank
       columns, and each read clock gate is cloned for each bank edge.
     - the top's global route after the clock tree (run records
       ``route-04`` to ``route-07``: 6,394 to 240 overflowed gcell edges,
       with the derating of ``met1`` to ``met4`` lowered to 0.1), the clock
       pins over 150 ps with placement parasitics (581 to 42) and the scan
       shift simulation on the clock-tree database (4,015 flops, pass)
   * - R22
     - All eight banks' table read words (256 wires) ran to the table access
       logic in the band, up to 128 of them across each cut between bank
       rows. With the map and the source wires, the cut below the crossbar
       carried about 510 nets, and detailed routing left ``met1`` and
       ``met2`` shorts in the band between y 800 and 1000 um.
     - medium
     - The table read word comes back down the band one bank row at a time.
       Each row's request register also holds whether the request's bank is
       in its row and which of its two banks it is, and the row passes its
       bank's word or the word from the row above. Function and latency are
       unchanged, and 32 wires pass between rows (specification, section
       Floorplan).
     - the testbench (all runs pass, bank latency 7 cycles, run
       ``rtl_return``), a proof of equivalence of the old and new read select
       on ``tbl_rdata`` over every bank number, and the band cut counts on
       the clock-tree database (about 33 table read nets against 128 to
       130); the routed result is run ``gila_tpg-route-12``
   * - R23
     - Each read clock gate stood on a leaf of the tree, so its registers
       came a gate and a subtree after the core's registers: at the slow
       corner, 182 registers on port paths stood up to 0.924 ns from the
       mean (``u_read1/read_a[31]``), against sign-off's 500 ps with macros
       (run ``gila_tpg-signoff-03``).
     - medium
     - After the tree, each read clock gate is moved to the nearby tree net
       that brings its registers closest to the core's mean arrival, and
       each bank clock pin is then clocked through delay cells until it is
       no earlier than its port's latest read register, which keeps R11's
       order (R26). Each gate copy is moved on its own, so a port's two
       copies can arrive far apart (``read_a`` at 4.04 ns and ``read_b`` at
       6.74 ns on bank 2 port 1 at slow, run ``gila_tpg-route-16``), and
       the earlier half loses that time from its read window.
     - the clock-tree stage (read registers' means within +0.39 and -0.15 ns
       of the core's, latest within 0.79 ns, with placement parasitics) and
       the sign-off clocks check of run ``gila_tpg-signoff-04``
   * - R24
     - The crossbar's cells stood at about half the area in the exit channel
       east of the band, where detailed routing left ``met1`` and ``met2``
       shorts after 13 iterations (run ``gila_tpg-route-09``). Spreading the
       11 slices over the whole exit channel, each in a region of its own,
       stretched the 160 map nets over 1,700 um and sent half the outputs
       back across the band.
     - medium
     - No change: the spread placement added 18% of wire and overflowed by
       7,532 gcell edges against 240 (run record ``route-11``), so the
       crossbar stays compact. The item stays open until a route of the top
       is clean.
     - the top's global routes of run record ``route-11``
   * - R25
     - The repairs after the tree move the read registers' clocks, and each
       bank's delay chain stayed as the tree stage set it: on the repaired
       global route of run ``gila_tpg-route-13`` the banks stood 0.26 to
       1.40 ns behind their read registers at slow, time that the read
       path loses. The chain was judged on ``clk0`` against every register
       of the bank's read module, so a port could come before its own read
       registers: a first trim left ``clk1`` of bank 3 0.087 ns before
       ``read_a[63]``.
     - medium
     - The repair on the global route sets each chain again, one corner a
       session, holding each port to the 64 registers its ``dout`` pins
       reach against its own clock pin, 0.3 ns behind at slow and 0.15 ns
       at fast, and checks the order again after the incremental route
       (Top-level floorplan, section Clock tree).
     - trial ``trim-01`` (clock check passes with both parasitic estimates,
       estimated-view read misses from 13 to 11 on that database) and
       ``scripts/sram_read_window.sh clock`` on the routed layout of run
       ``gila_tpg-route-19`` (every bank after its port's latest read
       register at both corners)
   * - R26
     - One clock driver at the read clock gate drove both clock pins of a
       bank, which stand at opposite corners of the macro. The net was
       routed round bank 3 in 2.9 mm and read 1.956 ns of slew at the slow
       corner against the 1.0 ns limit (run ``gila_tpg-signoff-04``). A
       buffer beside each pin kept the long wire in front of it, and a
       chain from the gate nearest each pin came 0.673 ns before its read
       registers on the global route (run ``gila_tpg-route-15``), because a
       port's two gate copies stand close together while their leaves
       arrive up to 2.1 ns apart.
     - medium
     - Each clock pin has its own driver and delay chain, fed from the gate
       of its port's latest read register, and the trim on the global route
       pads with a delay cell where a pin is more than 0.25 ns short and with
       ``clkbuf_2`` cells after that (Top-level floorplan, section Clock
       tree). A fast margin of 0.15 ns is about 0.43 ns at slow, so the
       fast session decides most chains: in run ``gila_tpg-route-16`` it
       added 14 ``clkbuf_2`` on 13 of the 16 pins, and on the routed layout
       the pins stand 0.33 to 0.54 ns after their registers at slow and
       0.12 to 0.20 ns at fast. The first two versions
       each had an independent review against R11 and R25, which found the
       long wire and the choice of gate; the review of the present version
       is open. The trim at fast adds delay that the slow corner also sees,
       which costs read window.
     - run ``gila_tpg-route-16`` (every pin after its port's latest
       register at both corners on the global route,
       ``scripts/sram_read_window.sh clock``) and its sign-off
   * - R27
     - Detailed routing of the top did not converge where the buses of the
       band and the spine turn into the exit channel: after iteration 14 of
       run ``gila_tpg-route-16``, 1,013 of the 1,489 violations lay in three
       boxes of 39,600 um2 at the band's two junctions with the channel and
       at the channel's east end, 665 of them on ``met1`` and 329 on
       ``met2``, with the cells there about as dense as the rest of the
       crossbar.
     - high
     - Soft blockages limit the global placer to 25% in the three boxes
       (Top-level floorplan, section Keep-outs, blockages and padding), and
       the global route runs 50 rip-up iterations. Run ``gila_tpg-route-17``
       ended detailed routing at 475 violations in 2 h 8 min against 1,489
       in 3 h 36 min, 127 of them in the boxes at bank corners where no
       cell stands. An independent review found the counts right and the
       outline, scan zones and floorplan check unaffected; it found that
       some violations moved just outside the boxes, that the boxes were
       drawn round one run's clusters, and that the crossbar's selection
       stage has less margin on route-17 (+0.12 ns with the flow's SPEF
       against +0.43 ns), partly through a launch register that took the
       other copy of its read clock gate.
     - run ``gila_tpg-route-17``, and the release run's route
       ``gila_tpg-route-19`` (345 violations after iteration 14, 82 of them
       in the boxes) with its sign-off run ``gila_tpg-signoff-08`` (setup
       -0.161 ns on the crossbar selection stage, 317 routing markers)
