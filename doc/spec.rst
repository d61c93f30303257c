Gila-TPG specification
======================

Gila-TPG is one trigger-primitive unit of the backend trigger chip. It takes
four front-end links that carry 32 calorimeter channels (eight towers of four
depths), linearizes each ADC code through a table lookup, routes the 32
results to 32 tower-depth slots through a crossbar and forms eight 16-bit
trigger primitives for every bunch crossing. The unit is built in sky130hd
with OpenROAD-flow-scripts. The top level ``gila_tpg`` holds the link aligner,
eight table banks, the crossbar, the AXI4-Lite register block and the output
stage. Four instances of the hardened partition ``tower_pair`` (``u_pair0`` to
``u_pair3``) each process two towers.

Ports and registers are specified in the Gila-TPG interface description.

The RTL was frozen at commit ``2a81f4e``. It has changed since only in the
table read return (Gila-TPG design review, item R22, commit ``b97c450``).
Any further change to the RTL needs a reason from a report, a review or a
failing test, named in its commit.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 12.475 ns (80.16 MHz)
     - port ``clk``
   * - ``aclk``
     - 24.95 ns (40.08 MHz)
     - generated clock on the output of the clock gate ``u_aclk_gate``
   * - ``clk`` in shift mode
     - 50 ns (20 MHz)
     - port ``clk``

A bunch crossing lasts two core cycles. Crossing *n* starts at core edge
*t(n)*, the edge at which ``aclk`` rises, and its two cycles are called the
word 0 cycle and the word 1 cycle. The chip drives ``bx_phase`` high in the
word 0 cycle of every crossing. The unit registers it (``bx_q``, high in the
word 1 cycle) and uses ``bx_q`` as the enable of the clock gate
``u_aclk_gate`` (sky130_fd_sc_hd__sdlclkp behind the wrapper ``clock_gate``),
so ``aclk`` passes every core edge *t(n)*. No reset touches ``bx_q`` or the
gate, so ``aclk`` runs whenever ``clk`` and ``bx_phase`` do. Paths between
``clk`` and ``aclk`` are synchronous and are timed at one core period.

Pipeline edges are counted from E0 = *t(n)* + 1, the edge that captures link
word 0 of crossing *n*, so that Ek = *t(n)* + 1 + k.

There are two timing modes. ``func`` has ``scan_en`` = 0 and ``test_mode`` =
0. ``shift`` has ``scan_en`` = 1 and ``test_mode`` = 1, with ``clk`` at 50 ns,
the reset synchronizers bypassed so that the resets come straight from their
pins, and ``aclk`` equal to ``clk`` because the test enable of the clock gates
is ``scan_en``. Scan is full scan on both levels, with the kit's scan flops and
clock gates with test enable. The top has one chain of its own and each
partition one, so ``scan_in`` and ``scan_out`` are five bits wide at the top
(bit 0 the top's chain, bit 1 + *p* that of ``u_pair``\ *p*).

Resets
------

Both resets are active low and asynchronous at the pins. ``rst_n`` is sampled
by a two-stage synchronizer on ``clk`` and ``axi_rst_n`` by one on ``aclk``
(wrapper ``sync_cell``), so both assert and release on clock edges. Logic
behind them uses a synchronous reset.

``rst_n`` resets the core: pipeline valid bits clear, the trigger mask is set,
the crossbar map and the partition configuration return to their defaults and
status clears. Tables are kept. The synchronized request first reaches the AXI
slave, which stops accepting transfers at the next ``aclk`` edge. Every
transfer that the slave had already accepted is then answered by the register
block: a transfer whose access had started completes normally, and one that
had not started completes with SLVERR and changes nothing. The core reset
itself asserts at the first ``aclk`` edge at which no accepted transfer is
outstanding in the core, at most three ``aclk`` cycles after the request
reaches the slave. It releases at an ``aclk`` edge after ``rst_n`` is
synchronized high, and the slave accepts transfers again from the next
``aclk`` edge.

``axi_rst_n`` resets only the AXI slave. Tables, configuration and the
trigger keep running. A core access that the slave had handed over before the
reset is finished by the register block, whose answer is dropped.

``tp_valid`` marks both words of a crossing or neither. The output stage
applies the core reset only at crossing boundaries, so a crossing whose word
0 has left is always followed by its word 1.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Made up of
   * - ``rst_n``
     - 16 ``clk`` cycles
     - 2 synchronizer stages, up to 6 cycles until the core reset asserts,
       and 8 cycles to clear the pipeline valid bits and the partitions'
       error history at a crossing boundary
   * - ``axi_rst_n``
     - 4 ``aclk`` cycles
     - 2 synchronizer stages and 2 cycles for the slave to drop its
       handshake with the register block

Link words
----------

Each link carries two 64-bit words per crossing on ``linkL_data`` with
``linkL_valid`` high in both cycles. Global channel *g* = 8 *L* + *c* is
channel *c* of link *L*.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 8 *c* + 7 to 8 *c*
     - ADC code of channel *c* (8 bits)
   * - 1
     - 6 *c* + 5 to 6 *c*
     - TDC of channel *c* (6 bits)
   * - 1
     - 55 to 48
     - crossing number
   * - 1
     - 63 to 56
     - CRC-8

The CRC uses the polynomial x^8 + x^2 + x + 1 (0x07), an initial value of
zero, no reflection and no final inversion. It runs over 120 bits, most
significant bit first: word 0 bits 63 to 0, then word 1 bits 55 to 0. For each
bit *b* the register is updated as ``fb = crc[7] ^ b; crc = {crc[6:0], 1'b0}
^ (fb ? 8'h07 : 8'h00)``.

The aligner judges each crossing. Link *L* is missing when ``linkL_valid`` is
low in either cycle of the crossing. It has a CRC error when it is not
missing and its CRC differs from the one computed. The crossing numbers
mismatch when no link is missing and the four crossing numbers are not all
equal, whether or not a CRC failed. A crossing with any of these faults is flagged: its payload is forced
to zero (charge, factor and TDC) at the crossbar output register, without a
change of latency, and the fault is recorded in the status registers. The unit does not
realign links. A link one cycle out of phase is flagged only through these
checks, which its misaligned words pass when the codes of its channels 6 and
7 happen to equal the crossing number and the CRC (about one crossing in
65,536 with random codes).

Table banks
-----------

The banks are eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros (683.1 x
416.54 um, 1RW+1R, typical Liberty only), each behind the wrapper
``table_bank`` (instances ``u_bank0`` to ``u_bank7``). Both ports are clocked
by ``clk``. Read data settles after the falling edge and is valid until just
after the next rising edge.

Sign-off times the banks on the kit's typical view with a 10% derate, early
and late. On the project's slow view, characterized from the macro's
netlist (``scripts/sram_slow_view.tcl``), the read path misses on 15 of the
16 bank ports, worst by 3.314 ns on bank 2 port 1, while the derated
typical view passes it by at least 1.304 ns (routed layout of run
``gila_tpg-route-19``, the flow's parasitics). Every figure of the read path
is therefore an estimate, and the miss is a known weakness, listed as the
open item ``sram-read-window``.

Bank *b* holds the tables of channels 4 *b* to 4 *b* + 3, so link *L* feeds
banks 2 *L* and 2 *L* + 1. Channel *g* uses lane *g* mod 4 of bank *g* / 4.
The word address is {lane[1:0], code[7:1]} and code[0] selects the 16-bit
entry (bits 15 to 0 when code[0] is 0, bits 31 to 16 when it is 1).

.. list-table:: Table entry
   :header-rows: 1

   * - Bits
     - Field
   * - 9 to 0
     - pedestal-subtracted charge *q* (unsigned)
   * - 15 to 10
     - pulse-containment factor *f* (unsigned)

Port 0 looks up lanes 0 and 2, port 1 lanes 1 and 3. Tables are written and
read over AXI4-Lite through port 0, and only while the trigger mask is set.
While the mask is set port 0 serves no lookups, port 1 keeps reading and its
data is discarded, because every crossing looked up while masked is marked in
error. An AXI write on port 0 and a lookup on port 1 to the same word in one
cycle can therefore occur only while masked, and the lookup's data is unused.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Edge
     - Register or event
     - Place
   * - E0
     - link input register captures word 0 of all four links
     - west margin
   * - E1
     - banks latch the addresses of lanes 0 and 1, the word 1 register
       captures TDC, crossing number and CRC, the mask is sampled for the
       crossing
     - bank pins, west margin
   * - E1 + half
     - read data of lanes 0 and 1 settles after the falling edge
     -
   * - E2
     - read register A captures lanes 0 and 1, banks latch lanes 2 and 3
     - channel beside the dout pins
   * - E3
     - read register B captures lanes 2 and 3, the aligner's flag is ready
     - same
   * - E4
     - crossbar output register captures the lower half of every slot
       (32:1 selection for each bit)
     - band, at the exit channel
   * - E5
     - crossbar output register captures the upper half of every slot, the
       holding register in each strip captures the lower half
     - band, north and south strips
   * - E6
     - slot register joins both halves beside each partition
     - north and south strips
   * - E7
     - partition input register
     - inside ``tower_pair``

The link input register reloads at E2 and the word 1 register at E3, so a
side pipeline carries code[0], the TDC and the aligner's flag of each crossing
to E5. The bank access latency, from a code in the link input register to its
entry in the partition input register, is seven core cycles for every channel
and slot. Long paths are shortened in the RTL, never by multicycle
exceptions. Registers that load once per crossing are enabled from ``bx_q``
or sit behind a clock gate whose enable is derived from it.

The payload of a source is its charge, factor and TDC, 22 bits packed as
{tdc[5:0], f[5:0], q[9:0]}. The crossbar is 11 bits wide and is used in both
cycles of a crossing: the lower half (payload bits 10 to 0) in the cycle
before E4 and the upper half (bits 21 to 11) in the cycle before E5. Each
bank's read logic selects the entry and the half of its four sources beside
the bank. Read register A reloads at E4, so the factor bits 5 to 1 of lanes 0
and 1, and the entry selects of lanes 2 and 3, are kept from E3 to E5. Source *g* is channel *g*. Slot *s* = 4 *t* + *d*
is depth *d* of tower *t*, and its map register holds the source it takes
(reset value *s*). Partition *p* takes slots 8 *p* to 8 *p* + 7 on
``slot_data``, slot 8 *p* + *i* in bits 22 *i* + 21 to 22 *i*.

With each crossing the partition receives ``slot_valid`` (high in the cycle
before E7, once for every crossing after reset) and ``slot_error``. The
error bit is set for a crossing that the aligner flagged and for a crossing
whose E1 fell while the trigger mask was set.

Tower arithmetic
----------------

For tower *t*, depth *d* and crossing *n*, the slot gives *q_d(n)*, *f_d(n)*
and *tdc_d(n)*. All quantities are unsigned integers and every width below
holds its largest value without overflow.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
     - Width
   * - two-sample sum
     - S_d(n) = q_d(n) + q_d(n+1)
     - 11
   * - corrected sum
     - C_d(n) = floor(S_d(n) * (64 + f_d(n)) / 64)
     - 12
   * - tower sum
     - U(n) = S_0(n) + S_1(n) + S_2(n) + S_3(n)
     - 13
   * - corrected tower energy
     - E(n) = C_0(n) + C_1(n) + C_2(n) + C_3(n)
     - 14
   * - prompt bit of a depth
     - p_d(n) = q_d(n) >= QMIN and PLO_d <= tdc_d(n) <= PHI_d
     - 1
   * - delayed bit of a depth
     - l_d(n) = q_d(n) >= QMIN and DLO_d <= tdc_d(n) <= DHI_d
     - 1
   * - masked energy of threshold *k*
     - M_k(n) = sum of C_d(n) over the depths *d* set in MASK_k
     - 14
   * - energy-fraction bit *k*
     - EF_k(n) = M_k(n) > 0 and 256 * M_k(n) >= FRAC_k * E(n)
     - 1

The peak finder works on the uncorrected tower sums. Crossing *n* is a peak
when U(n) >= U(n-1) and U(n) > U(n+1), so an isolated pulse, a pair of equal
neighbours and a plateau each give exactly one peak. A plateau of U peaks on
its last crossing. The primitive of
crossing *n* is zero unless *n* is a peak. At a peak it is

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15 to 8
     - ET = compress(E(n))
   * - 7
     - delayed = OR of l_d(n) over the four depths
   * - 6
     - prompt = OR of p_d(n) over the four depths
   * - 5 to 0
     - EF_k(n) for *k* < ``EF_THRESHOLDS``, zero above

The primitive of crossing *n* depends on the charges of crossings *n* - 1 to
*n* + 2. It is sent as zero when any crossing in that window arrived with
``slot_error`` set. Crossings before the first one after a core reset count
as errors.

The compression of E to ET is piecewise linear with truncation:

.. list-table::
   :header-rows: 1

   * - E
     - ET
   * - 0 to 127
     - E
   * - 128 to 1151
     - 128 + (E - 128) / 16
   * - 1152 to 9343
     - 192 + (E - 1152) / 128
   * - 9344 and above
     - 255

``EF_THRESHOLDS`` is a parameter of ``tower_pair`` with a range of 2 to 6.
Its default of 6 brings the partition nearest 14,000 cells (13,056
synthesized and 13,785 placed, run record ``ef-sweep`` of the partition),
and every instance takes the default.

Latency
-------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Core cycles
   * - link input register (E0)
     - partition input register (E7)
     - 7 (bank access latency)
   * - partition input register (E7)
     - partition ``tp_data`` register
     - 11
   * - partition ``tp_data`` register
     - ``tp_data`` word 0 register
     - 1
   * - link word 0 of crossing *n* on the pins
     - ``tp_data`` word 0 of crossing *n* on the pins
     - 20

The partition's output register loads the primitives of crossing *n* at
E7 + 11 = E18, seven cycles after crossing *n* + 2 reached E7, and holds them
for two cycles with ``tp_valid`` high in the first. The top's output
register sends word 0 (partitions 0 and 1) from E19, which is *t(n)* + 20,
and word 1 (partitions 2 and 3) one cycle later. Lane *j* (bits 16 *j* + 15
to 16 *j*) carries primitive *j* in word 0 and primitive 4 + *j* in word 1,
where primitive *t* is that of tower *t*, and a partition's ``tp_data``
carries its first tower in bits 15 to 0.

A testbench sees only the pins. It measures the bank access latency as the
cycle count from link word 0 to ``tp_data`` word 0 less 13 cycles: one from
the pins to E0 and 12 from E7 to the launch of word 0, all fixed by this
document.

Throughput is one crossing (32 channels in, 8 primitives out) every two core
cycles, with no stall.

Configuration and the trigger mask
----------------------------------

Tables, the crossbar map and the partition configuration change only while
the trigger mask is set. A write to any of them, or a table read, while the
trigger runs completes with SLVERR and changes nothing. The mask is sampled
at E1 and travels with each crossing as ``slot_error``, so the unit sends
zero primitives while masked and, after the mask is cleared, until every
crossing in a primitive's window was looked up with the new tables and map.
A configuration write takes effect before the mask-clearing write that
follows it, because the slave serves one transfer at a time. The output
stage also sends zero primitives while the mask itself is set, because
crossings looked up before the mask rose are still in the partitions for up
to 18 cycles and could otherwise leave with a configuration written after
it. Because the slave takes at most one transfer in 10 core cycles, setting
the mask, writing and clearing it keep the mask set for at least 20 cycles.
The output stage takes the mask with word 0, so it zeroes both words of a
crossing or neither. Status, the error counter and the mask itself can be
accessed at any time.

The partition's configuration port is a write bus shared by all four
partitions (``cfg_addr``, ``cfg_wdata``) with a write enable for each
(``cfg_we``), and a read port on which each partition returns the register
that ``cfg_addr`` selects on ``cfg_rdata``, without a register stage.

Floorplan
---------

The outline is an L with the link team's notch in its northeast corner.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
   * - bounding box
     - 0 to 3376
     - 0 to 2206
   * - notch (serializer and PLL)
     - 2036 to 3376
     - 1400 to 2206
   * - west column of banks, 120 um west margin
     - 0 to 803
     - 60 to 2146
   * - crossbar band
     - 803 to 1103
     - 0 to 2206
   * - east column of banks, 60 um east margin
     - 1103 to 1846
     - 60 to 2146
   * - exit channel between bank rows 1 and 2
     - 0 to 1846
     - 953 to 1253
   * - spine
     - 1846 to 2036
     - 0 to 2206
   * - partition array, 2 x 2
     - 2036 to 3376
     - 200 to 1200
   * - south and north strips
     - 2036 to 3376
     - 0 to 200 and 1200 to 1400

Banks keep the kit's orientation, so that the top's horizontal met5 straps
cross the vertical met4 sides of each macro's ring. They stand in two columns
of four beside the crossbar band, row *L* holding bank 2 *L* (west column,
mirrored) and bank 2 *L* + 1 (east column). Port 0 of every bank faces the
band. The read registers sit in the horizontal channels next to the dout
pins. The channels between bank rows are 60 um, except the 300 um exit
channel between rows 1 and 2.

Link *L* enters on the west edge at row *L*. Its input register and CRC check
sit in the west margin beside its two banks. The band holds the AXI block at
its south end under the AXI pins. The crossbar stands where the band meets
the exit channel, in the band, in the exit channel east of it and in the
spine at the channel's end. The 352 source wires (32 sources of 11 bits) run
from the read logic beside the banks to the crossbar. The table read word
comes back down the band one bank row at a time. Each row's request
register also holds whether the request's bank is in its row and which of
the row's two banks it is, and the row passes that bank's word or the word
from the row above, so 32 table read wires pass between rows. All 352
crossbar outputs leave through the exit channel to the spine, which turns
176 bits north and 176 south into the strips. The output register sits at
the spine's north end, at the corner of the notch.

The partitions are 650 um wide and 480 um tall with 40 um plain channels
between them. Their payload and primitive pins lie on one long edge.
``u_pair2`` and ``u_pair3`` face the south strip, and ``u_pair0`` and
``u_pair1`` are mirrored to face the north strip, where each strip's slot
registers sit. ``tp_data[31:0]`` leaves on the notch's south edge and
``tp_data[63:32]`` and ``tp_valid`` on its west edge, next to its corner.
AXI4-Lite, the resets, ``bx_phase``, the test controls and scan are on the
south edge below the band, and ``clk`` on the south edge below the spine.

Partitions route on met1 to met4 and carry met4 straps. The top routes on
met1 to met5 and carries met4 and met5 straps. Only the met5 straps pass
over the banks and the partitions, where they join the banks' met4 ring
sides and the partitions' met4 straps. The grid is fed at the strap ends on
the outer edges of the outline. The straps stop short of the notch's edges,
which carry no supply pin.

The clock enters below the spine. The read registers stand in the rows just
outside each bank's keep-out, each at the x of the dout pin it samples, and
are clocked no later than their bank, because the macro holds its read data
only until just after its next rising edge. Each read clock gate has one
copy for the registers north of its bank's middle and one for those south
of it. After the tree is built, each copy is moved to the nearby tree net
that brings its registers closest to the core registers' mean arrival,
because registers on port paths must lie within 500 ps of that mean. The
bank's clock pins are left off the tree while it is built. Each pin is
then driven from the tree net that feeds the read clock gate above its
port's latest read register, through a buffer of its own and a chain of
delay cells. The chain is set on the global route so that the pin comes at
least 0.3 ns after that register at the slow corner and 0.15 ns after it at
the fast corner, and the fast margin, about 0.43 ns at slow, decides most
chains. The partitions' clock pins are
balanced, with the partition's own insertion delay from its timing view,
against the slot registers in the strips. The AXI clock gate stands on a
leaf of the tree like a core register, with no delay buffer ahead of it.

Budgets
-------

Usable time per stage at the slow corner is about (12.475 - 0.35 - 1.2) /
1.05 = 10.4 ns, where 0.35 ns is the setup uncertainty, 1.2 ns the register
overhead and 1.05 the derate. A full adder or a mux4 takes about 1.2 ns at
that corner, so a stage holds about eight such levels and its wire.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - link pin to link input register
     - 12.475 - 5.6 - 0.35 - setup, about 6.1 ns
   * - link input register to bank address (E0 to E1)
     - one cycle, up to 1.8 mm of wire
   * - bank read data to read register (falling edge to E2)
     - 6.24 - 0.58 (read at typical, derated 10%) - 0.81, about 4.8 ns for
       wire. This is an estimate, because the macro has a typical view
       only, and on the slow view characterized from its netlist the path
       misses on 15 of the 16 ports (section Table banks)
   * - read register through the crossbar (E3 to E4, E4 to E5)
     - one cycle for the entry and half selection, up to about 1 mm of wire,
       three mux levels and a fanout of 32
   * - crossbar output register to the strips (E4 to E5, E5 to E6)
     - one cycle for up to 2.5 mm of wire
   * - output register to ``tp_data``
     - 12.475 - 5.0 - 0.35 - clock to output, about 6.4 ns
   * - AXI ports
     - 24.95 - 12.5 - 0.35, about 12.1 ns inside
   * - scan shift
     - 20 ns outside each way in a 50 ns cycle

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - partition cells
     - 14,000, about 150,000 um2, 52% starting utilization in 650 x 480 um
   * - top cells
     - 18,000, mostly crossbar and pipeline registers
   * - band cut below the crossbar
     - about 420 nets (176 source wires of rows 0 and 1, 160 map bits, the
       table write bus and the 32 wires of the table read return) against
       about 860 vertical tracks after the straps and the global router's
       10% derating (Top-level floorplan, section Band, exit channel and
       strips)
   * - exit channel
     - about 500 nets (352 slot wires and the source and table read wires
       of banks 3 and 5) against about 1,270 horizontal tracks after the
       straps and the derating
   * - strips
     - about 350 nets at the spine end (176 slot wires, 66 primitive wires,
       the configuration buses and test signals) against about 620
       horizontal tracks
   * - static IR drop
     - 3% per rail, 1.0% inside a partition and 2.0% on the top, with 5 mW
       per SRAM
