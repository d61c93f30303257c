Gila-TPG interface
==================

``gila_tpg`` takes four 64-bit links and sends eight primitives a crossing on
one 64-bit output, both on ``clk``, and is configured through a 32-bit
AXI4-Lite slave on ``aclk``. Each of its four ``tower_pair`` partitions takes
eight slot payloads and returns the primitives of two towers. The data
flow's timing, the arithmetic and the latencies are given in the Gila-TPG
specification, sections Pipeline, Tower arithmetic and Latency.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - ``clk``
     - 1
     - in
     -
     - core clock, 80.16 MHz
   * - ``bx_phase``
     - 1
     - in
     - ``clk``
     - high in the word 0 cycle of every crossing
   * - ``rst_n``
     - 1
     - in
     - asynchronous
     - core reset, active low
   * - ``axi_rst_n``
     - 1
     - in
     - asynchronous
     - AXI slave reset, active low
   * - ``link0_data`` to ``link3_data``
     - 64 each
     - in
     - ``clk``
     - link words
   * - ``link0_valid`` to ``link3_valid``
     - 1 each
     - in
     - ``clk``
     - link word valid
   * - ``tp_data``
     - 64
     - out
     - ``clk``
     - primitive words
   * - ``tp_valid``
     - 1
     - out
     - ``clk``
     - high in both cycles of a crossing's primitives
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - 16, 1, 1
     - in, in, out
     - ``aclk``
     - write address channel
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - 32, 4, 1, 1
     - in, in, in, out
     - ``aclk``
     - write data channel
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - 2, 1, 1
     - out, out, in
     - ``aclk``
     - write response channel
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - 16, 1, 1
     - in, in, out
     - ``aclk``
     - read address channel
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - 32, 2, 1, 1
     - out, out, out, in
     - ``aclk``
     - read data channel
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     -
     - test controls, both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - 5 each
     - in, out
     - ``clk``
     - scan chains: bit 0 the top, bit 1 + *p* partition *p*

``aclk`` is not a port. It is the core clock passed by the clock gate at the
first edge of every crossing, so it is in phase with the chip's 40.08 MHz
clock that runs the AXI master. Every AXI port is sampled and driven at
``aclk`` edges.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``clk``
     - 1
     - in
     - core clock
   * - ``rst_n``
     - 1
     - in
     - synchronized core reset from the top, active low, synchronous; in
       functional mode it changes only at crossing boundaries and stays low
       for at least 8 cycles
   * - ``slot_data``
     - 176
     - in
     - eight slot payloads, slot *i* in bits 22 *i* + 21 to 22 *i*, loaded
       at E7
   * - ``slot_valid``
     - 1
     - in
     - high in the cycle before E7, once for every crossing; first high in
       the cycle that starts 7 cycles after ``rst_n`` rises
   * - ``slot_error``
     - 1
     - in
     - the crossing was flagged by the aligner or looked up while masked
   * - ``cfg_we``
     - 1
     - in
     - write enable of this partition's configuration
   * - ``cfg_addr``
     - 4
     - in
     - register number, shared by the four partitions
   * - ``cfg_wdata``
     - 32
     - in
     - write data, shared by the four partitions
   * - ``cfg_rdata``
     - 32
     - out
     - the register that ``cfg_addr`` selects, without a register stage
   * - ``tp_data``
     - 32
     - out
     - primitives of the first tower (bits 15 to 0) and the second tower
       (bits 31 to 16)
   * - ``tp_valid``
     - 1
     - out
     - high in the first of the two cycles that ``tp_data`` holds a crossing
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1 each
     - in, in, out
     - partition scan chain

The partition has no ``test_mode`` port, because it has no synchronizer of
its own to bypass.

Register map
------------

Addresses are byte addresses of 32-bit registers. Every access uses the whole
word. ``s_axi_wstrb`` selects the bytes of a table write and is ignored by
register writes. An address whose bits 1 to 0 are not zero, and an address
outside the map, gets SLVERR. A read with SLVERR returns zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000 to 0x3FFF
     - TABLE
     - read, write while masked
     - not reset
     - table word of bank addr[13:11], word addr[10:2]
   * - 0x4000
     - CTRL
     - read, write
     - 0x0000_0001
     - bit 0 MASK (1: trigger masked)
   * - 0x4004
     - STATUS
     - read, write 1 to clear
     - 0
     - bits 3 to 0 CRC error seen on link *L*, bits 7 to 4 link *L* missing,
       bit 8 crossing numbers mismatched
   * - 0x4008
     - ERRORS
     - read, any write clears
     - 0
     - bits 15 to 0 count of flagged crossings, saturating at 0xFFFF
   * - 0x400C
     - LAST_BX
     - read
     - 0
     - bits 7 to 0 crossing number on link 0 of the last crossing, taken at
       every crossing, whether or not link 0 is valid
   * - 0x4100 + 4 *s*
     - MAP[*s*]
     - read, write while masked
     - *s*
     - bits 4 to 0 source of slot *s* (0 to 31)
   * - 0x4200 + 0x40 *p* + 4 *r*
     - PCFG[*p*][*r*]
     - read, write while masked
     - see below
     - register *r* of partition *p* (0 to 3)

Writes to LAST_BX are ignored and answered OKAY. Bits that a register does
not define read as zero and ignore writes. Status bits and the error counter
are updated once per crossing, after the aligner's judgement, whatever the
mask. A fault that arrives in the cycle of a clearing write leaves its
status bit set, and a flagged crossing in the cycle of a write to ERRORS
leaves the count at one.

.. list-table:: Partition configuration registers
   :header-rows: 1

   * - *r*
     - Name
     - Reset
     - Content
   * - 0 to 3
     - TDC_WIN[*d*]
     - 0x3114_1300
     - bits 5 to 0 PLO_d, 13 to 8 PHI_d, 21 to 16 DLO_d, 29 to 24 DHI_d
   * - 4
     - QMIN
     - 0x0000_0010
     - bits 9 to 0 QMIN
   * - 8 + *k*, *k* < ``EF_THRESHOLDS``
     - EF[*k*]
     - 0
     - bits 3 to 0 MASK_k (bit *d* selects depth *d*), bits 15 to 8 FRAC_k
   * - others (5 to 7, 8 + ``EF_THRESHOLDS`` to 15)
     -
     - 0
     - read as zero, writes ignored with OKAY while masked and answered
       SLVERR while the trigger runs

The TDC windows and QMIN apply to both towers of the partition.

AXI4-Lite behaviour
-------------------

The slave serves one transfer at a time. A write is taken once both its
address and its data have been received, in either order: the slave raises
AWREADY and WREADY together once both valids are high. A request waits from
the first ``aclk`` edge at which its valid, or both valids of a write, is
high. When a read and a complete write are both waiting at one ``aclk``
edge, the write is served first, so a read waits while complete writes keep
arriving. Responses are OKAY (0b00) or SLVERR (0b10).

An idle slave raises its ready at the first ``aclk`` edge at which a request
waits and takes it at the next. BVALID or RVALID rises two ``aclk`` cycles
after the request is taken, four for a table access while masked, and one or
two for a transfer that the core reset refuses, and the next request is
taken at the second ``aclk`` edge after the response handshake at the
earliest.

.. list-table:: Requests that meet
   :header-rows: 1

   * - Case
     - Outcome
   * - read and write waiting at the same edge
     - the write is served first, then the read
   * - table, map or partition write while the trigger runs
     - SLVERR, nothing changes
   * - table read while the trigger runs
     - SLVERR, port 0 is not accessed, read data zero
   * - table word written by AXI and looked up in the same cycle
     - occurs only while masked, on port 1, whose data is discarded
   * - write that clears the mask, with a table access accepted before it
     - the table access completes first, because transfers are served one at
       a time
   * - write or read during ``axi_rst_n``
     - not accepted (ready low) until the slave leaves reset
   * - write or read during the core reset
     - not accepted until the core leaves reset
   * - transfer accepted just before the core reset
     - completes with OKAY if its access was done, else with SLVERR and no
       change
   * - ``axi_rst_n`` during an accepted transfer
     - the core finishes the access if it had started, the response is lost
   * - ``bx_phase`` out of step (not high in exactly every other cycle)
     - outside the operating conditions: ``aclk`` follows ``bx_phase``,
       outputs are unspecified until 24 cycles after it is back in step, and
       no reset is needed
   * - a link one cycle out of phase
     - flagged by its CRC, valid or crossing-number check, unless its codes
       happen to pass them (Gila-TPG specification, section Link words)
