module gila_tpg (
    input  logic        clk,
    input  logic        bx_phase,
    input  logic        rst_n,
    input  logic        axi_rst_n,
    input  logic [63:0] link0_data,
    input  logic [63:0] link1_data,
    input  logic [63:0] link2_data,
    input  logic [63:0] link3_data,
    input  logic        link0_valid,
    input  logic        link1_valid,
    input  logic        link2_valid,
    input  logic        link3_valid,
    output logic [63:0] tp_data,
    output logic        tp_valid,
    input  logic [15:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [15:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    input  logic        scan_en,
    input  logic        test_mode,
    // scan_in[0] is left open because the flow stitches the top's own chain
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [4:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [4:0]  scan_out
);

    logic          aclk;
    logic          bx_q;
    logic          core_rst_req;
    logic          core_rst;
    logic          core_rst_n;
    logic          axi_rst;
    logic          axi_idle;

    logic          req_valid;
    logic          req_write;
    logic [15:0]   req_addr;
    logic [31:0]   req_wdata;
    logic [3:0]    req_wstrb;
    logic          req_ack;
    logic          req_error;
    logic [31:0]   req_rdata;

    logic          mask;
    logic [159:0]  map;
    logic          tbl_req;
    logic          tbl_write;
    logic [2:0]    tbl_bank;
    logic [8:0]    tbl_addr;
    logic [31:0]   tbl_wdata;
    logic [3:0]    tbl_wstrb;
    logic          tbl_done;
    logic [31:0]   tbl_rdata;
    logic [3:0]    cfg_we;
    logic [3:0]    cfg_addr;
    logic [31:0]   cfg_wdata;
    logic [127:0]  cfg_rdata;

    logic [255:0]  code;
    logic [191:0]  tdc;
    logic [31:0]   crossing_number;
    logic [3:0]    crc_error;
    logic [3:0]    missing;
    logic          align_strobe;
    logic [3:0]    align_crc_error;
    logic [3:0]    align_missing;
    logic          align_bx_mismatch;
    logic [7:0]    align_bx;
    logic          mask_sample;
    logic          crossing_valid;
    logic          crossing_error;

    logic [7:0]    table_select;
    logic [3:0]    table_write;
    logic [35:0]   table_addr;
    logic [127:0]  table_wdata;
    logic [15:0]   table_wstrb;
    logic          table_from_b;
    logic [255:0]  table_word;
    logic [3:0]    return_select;
    logic [3:0]    return_odd;
    logic [127:0]  return_word;

    logic [7:0]    bank_csb0;
    logic [7:0]    bank_web0;
    logic [71:0]   bank_addr0;
    logic [71:0]   bank_addr1;
    logic [255:0]  bank_dout0;
    logic [255:0]  bank_dout1;
    logic [351:0]  source_half;

    logic [351:0]  crossbar_slot;
    logic          crossbar_valid;
    logic          crossbar_error;
    logic [703:0]  slot_data;
    logic [3:0]    slot_valid;
    logic [3:0]    slot_error;
    logic [127:0]  pair_tp_data;
    logic [3:0]    pair_tp_valid;

    // clocks and resets
    clock_gate u_aclk_gate (
        .clk        (clk),
        .enable     (bx_q),
        .test_enable(scan_en),
        .gated_clk  (aclk)
    );

    clock_reset u_clock_reset (
        .clk         (clk),
        .aclk        (aclk),
        .bx_phase    (bx_phase),
        .rst_n       (rst_n),
        .axi_rst_n   (axi_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .axi_idle    (axi_idle),
        .bx_q        (bx_q),
        .core_rst_req(core_rst_req),
        .core_rst    (core_rst),
        .axi_rst     (axi_rst)
    );

    assign core_rst_n = !core_rst;

    // control
    axi_slave u_axi_slave (
        .aclk         (aclk),
        .axi_rst      (axi_rst),
        .core_rst_req (core_rst_req),
        .core_rst     (core_rst),
        .s_axi_awaddr (s_axi_awaddr),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_wdata  (s_axi_wdata),
        .s_axi_wstrb  (s_axi_wstrb),
        .s_axi_wvalid (s_axi_wvalid),
        .s_axi_wready (s_axi_wready),
        .s_axi_bresp  (s_axi_bresp),
        .s_axi_bvalid (s_axi_bvalid),
        .s_axi_bready (s_axi_bready),
        .s_axi_araddr (s_axi_araddr),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_rdata  (s_axi_rdata),
        .s_axi_rresp  (s_axi_rresp),
        .s_axi_rvalid (s_axi_rvalid),
        .s_axi_rready (s_axi_rready),
        .req_valid    (req_valid),
        .req_write    (req_write),
        .req_addr     (req_addr),
        .req_wdata    (req_wdata),
        .req_wstrb    (req_wstrb),
        .req_ack      (req_ack),
        .req_error    (req_error),
        .req_rdata    (req_rdata),
        .axi_idle     (axi_idle)
    );

    reg_block u_reg_block (
        .clk              (clk),
        .core_rst         (core_rst),
        .core_rst_req     (core_rst_req),
        .req_valid        (req_valid),
        .req_write        (req_write),
        .req_addr         (req_addr),
        .req_wdata        (req_wdata),
        .req_wstrb        (req_wstrb),
        .req_ack          (req_ack),
        .req_error        (req_error),
        .req_rdata        (req_rdata),
        .mask             (mask),
        .map              (map),
        .tbl_req          (tbl_req),
        .tbl_write        (tbl_write),
        .tbl_bank         (tbl_bank),
        .tbl_addr         (tbl_addr),
        .tbl_wdata        (tbl_wdata),
        .tbl_wstrb        (tbl_wstrb),
        .tbl_done         (tbl_done),
        .tbl_rdata        (tbl_rdata),
        .cfg_we           (cfg_we),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_rdata        (cfg_rdata),
        .align_strobe     (align_strobe),
        .align_crc_error  (align_crc_error),
        .align_missing    (align_missing),
        .align_bx_mismatch(align_bx_mismatch),
        .align_bx         (align_bx)
    );

    // link inputs and aligner
    link_input u_link0 (
        .clk            (clk),
        .bx_q           (bx_q),
        .scan_en        (scan_en),
        .link_data      (link0_data),
        .link_valid     (link0_valid),
        .code           (code[63:0]),
        .tdc            (tdc[47:0]),
        .crossing_number(crossing_number[7:0]),
        .crc_error      (crc_error[0]),
        .missing        (missing[0])
    );

    link_input u_link1 (
        .clk            (clk),
        .bx_q           (bx_q),
        .scan_en        (scan_en),
        .link_data      (link1_data),
        .link_valid     (link1_valid),
        .code           (code[127:64]),
        .tdc            (tdc[95:48]),
        .crossing_number(crossing_number[15:8]),
        .crc_error      (crc_error[1]),
        .missing        (missing[1])
    );

    link_input u_link2 (
        .clk            (clk),
        .bx_q           (bx_q),
        .scan_en        (scan_en),
        .link_data      (link2_data),
        .link_valid     (link2_valid),
        .code           (code[191:128]),
        .tdc            (tdc[143:96]),
        .crossing_number(crossing_number[23:16]),
        .crc_error      (crc_error[2]),
        .missing        (missing[2])
    );

    link_input u_link3 (
        .clk            (clk),
        .bx_q           (bx_q),
        .scan_en        (scan_en),
        .link_data      (link3_data),
        .link_valid     (link3_valid),
        .code           (code[255:192]),
        .tdc            (tdc[191:144]),
        .crossing_number(crossing_number[31:24]),
        .crc_error      (crc_error[3]),
        .missing        (missing[3])
    );

    link_aligner u_aligner (
        .clk              (clk),
        .bx_q             (bx_q),
        .core_rst         (core_rst),
        .mask             (mask),
        .crc_error        (crc_error),
        .missing          (missing),
        .crossing_number  (crossing_number),
        .align_strobe     (align_strobe),
        .align_crc_error  (align_crc_error),
        .align_missing    (align_missing),
        .align_bx_mismatch(align_bx_mismatch),
        .align_bx         (align_bx),
        .mask_sample      (mask_sample),
        .crossing_valid   (crossing_valid),
        .crossing_error   (crossing_error)
    );

    // table access through port 0
    table_access u_table_access (
        .clk         (clk),
        .bx_q        (bx_q),
        .core_rst    (core_rst),
        .tbl_req     (tbl_req),
        .tbl_bank    (tbl_bank),
        .tbl_done    (tbl_done),
        .table_select(table_select),
        .table_from_b(table_from_b)
    );

    // The request register stands once for each bank row, so that the write
    // bus runs up the band to each row and then out to its two banks, rather
    // than from bank to bank across the macros.
    for (genvar row = 0; row < 4; row++) begin : g_table_row
        table_request #(.ROW(2'(row))) u_request (
            .clk          (clk),
            .tbl_req      (tbl_req),
            .tbl_write    (tbl_write),
            .tbl_bank     (tbl_bank),
            .tbl_addr     (tbl_addr),
            .tbl_wdata    (tbl_wdata),
            .tbl_wstrb    (tbl_wstrb),
            .table_write  (table_write[row]),
            .table_addr   (table_addr[9*row +: 9]),
            .table_wdata  (table_wdata[32*row +: 32]),
            .table_wstrb  (table_wstrb[4*row +: 4]),
            .return_select(return_select[row]),
            .return_odd   (return_odd[row])
        );
    end

    // The table read word comes back down the band one bank row at a time,
    // so that 32 wires pass each row rather than all eight banks' words.
    // The top row always returns its own word.
    assign return_word[127:96] = return_odd[3] ? table_word[255:224] : table_word[223:192];

    for (genvar row = 0; row < 3; row++) begin : g_table_return
        table_return u_return (
            .return_select(return_select[row]),
            .return_odd   (return_odd[row]),
            .word_even    (table_word[64*row +: 32]),
            .word_odd     (table_word[64*row + 32 +: 32]),
            .word_above   (return_word[32*(row + 1) +: 32]),
            .word         (return_word[32*row +: 32])
        );
    end

    assign tbl_rdata = return_word[31:0];

    // banks and read registers
    table_bank u_bank0 (
        .clk   (clk),
        .csb0  (bank_csb0[0]),
        .web0  (bank_web0[0]),
        .wmask0(table_wstrb[3:0]),
        .addr0 (bank_addr0[8:0]),
        .din0  (table_wdata[31:0]),
        .dout0 (bank_dout0[31:0]),
        .csb1  (1'b0),
        .addr1 (bank_addr1[8:0]),
        .dout1 (bank_dout1[31:0])
    );

    bank_read u_read0 (
        .clk         (clk),
        .bx_q        (bx_q),
        .scan_en     (scan_en),
        .mask        (mask),
        .mask_sample (mask_sample),
        .code        (code[31:0]),
        .tdc         (tdc[23:0]),
        .table_select(table_select[0]),
        .table_write (table_write[0]),
        .table_addr  (table_addr[8:0]),
        .table_from_b(table_from_b),
        .csb0        (bank_csb0[0]),
        .web0        (bank_web0[0]),
        .addr0       (bank_addr0[8:0]),
        .addr1       (bank_addr1[8:0]),
        .dout0       (bank_dout0[31:0]),
        .dout1       (bank_dout1[31:0]),
        .source_half (source_half[43:0]),
        .table_word  (table_word[31:0])
    );

    table_bank u_bank1 (
        .clk   (clk),
        .csb0  (bank_csb0[1]),
        .web0  (bank_web0[1]),
        .wmask0(table_wstrb[3:0]),
        .addr0 (bank_addr0[17:9]),
        .din0  (table_wdata[31:0]),
        .dout0 (bank_dout0[63:32]),
        .csb1  (1'b0),
        .addr1 (bank_addr1[17:9]),
        .dout1 (bank_dout1[63:32])
    );

    bank_read u_read1 (
        .clk         (clk),
        .bx_q        (bx_q),
        .scan_en     (scan_en),
        .mask        (mask),
        .mask_sample (mask_sample),
        .code        (code[63:32]),
        .tdc         (tdc[47:24]),
        .table_select(table_select[1]),
        .table_write (table_write[0]),
        .table_addr  (table_addr[8:0]),
        .table_from_b(table_from_b),
        .csb0        (bank_csb0[1]),
        .web0        (bank_web0[1]),
        .addr0       (bank_addr0[17:9]),
        .addr1       (bank_addr1[17:9]),
        .dout0       (bank_dout0[63:32]),
        .dout1       (bank_dout1[63:32]),
        .source_half (source_half[87:44]),
        .table_word  (table_word[63:32])
    );

    table_bank u_bank2 (
        .clk   (clk),
        .csb0  (bank_csb0[2]),
        .web0  (bank_web0[2]),
        .wmask0(table_wstrb[7:4]),
        .addr0 (bank_addr0[26:18]),
        .din0  (table_wdata[63:32]),
        .dout0 (bank_dout0[95:64]),
        .csb1  (1'b0),
        .addr1 (bank_addr1[26:18]),
        .dout1 (bank_dout1[95:64])
    );

    bank_read u_read2 (
        .clk         (clk),
        .bx_q        (bx_q),
        .scan_en     (scan_en),
        .mask        (mask),
        .mask_sample (mask_sample),
        .code        (code[95:64]),
        .tdc         (tdc[71:48]),
        .table_select(table_select[2]),
        .table_write (table_write[1]),
        .table_addr  (table_addr[17:9]),
        .table_from_b(table_from_b),
        .csb0        (bank_csb0[2]),
        .web0        (bank_web0[2]),
        .addr0       (bank_addr0[26:18]),
        .addr1       (bank_addr1[26:18]),
        .dout0       (bank_dout0[95:64]),
        .dout1       (bank_dout1[95:64]),
        .source_half (source_half[131:88]),
        .table_word  (table_word[95:64])
    );

    table_bank u_bank3 (
        .clk   (clk),
        .csb0  (bank_csb0[3]),
        .web0  (bank_web0[3]),
        .wmask0(table_wstrb[7:4]),
        .addr0 (bank_addr0[35:27]),
        .din0  (table_wdata[63:32]),
        .dout0 (bank_dout0[127:96]),
        .csb1  (1'b0),
        .addr1 (bank_addr1[35:27]),
        .dout1 (bank_dout1[127:96])
    );

    bank_read u_read3 (
        .clk         (clk),
        .bx_q        (bx_q),
        .scan_en     (scan_en),
        .mask        (mask),
        .mask_sample (mask_sample),
        .code        (code[127:96]),
        .tdc         (tdc[95:72]),
        .table_select(table_select[3]),
        .table_write (table_write[1]),
        .table_addr  (table_addr[17:9]),
        .table_from_b(table_from_b),
        .csb0        (bank_csb0[3]),
        .web0        (bank_web0[3]),
        .addr0       (bank_addr0[35:27]),
        .addr1       (bank_addr1[35:27]),
        .dout0       (bank_dout0[127:96]),
        .dout1       (bank_dout1[127:96]),
        .source_half (source_half[175:132]),
        .table_word  (table_word[127:96])
    );

    table_bank u_bank4 (
        .clk   (clk),
        .csb0  (bank_csb0[4]),
        .web0  (bank_web0[4]),
        .wmask0(table_wstrb[11:8]),
        .addr0 (bank_addr0[44:36]),
        .din0  (table_wdata[95:64]),
        .dout0 (bank_dout0[159:128]),
        .csb1  (1'b0),
        .addr1 (bank_addr1[44:36]),
        .dout1 (bank_dout1[159:128])
    );

    bank_read u_read4 (
        .clk         (clk),
        .bx_q        (bx_q),
        .scan_en     (scan_en),
        .mask        (mask),
        .mask_sample (mask_sample),
        .code        (code[159:128]),
        .tdc         (tdc[119:96]),
        .table_select(table_select[4]),
        .table_write (table_write[2]),
        .table_addr  (table_addr[26:18]),
        .table_from_b(table_from_b),
        .csb0        (bank_csb0[4]),
        .web0        (bank_web0[4]),
        .addr0       (bank_addr0[44:36]),
        .addr1       (bank_addr1[44:36]),
        .dout0       (bank_dout0[159:128]),
        .dout1       (bank_dout1[159:128]),
        .source_half (source_half[219:176]),
        .table_word  (table_word[159:128])
    );

    table_bank u_bank5 (
        .clk   (clk),
        .csb0  (bank_csb0[5]),
        .web0  (bank_web0[5]),
        .wmask0(table_wstrb[11:8]),
        .addr0 (bank_addr0[53:45]),
        .din0  (table_wdata[95:64]),
        .dout0 (bank_dout0[191:160]),
        .csb1  (1'b0),
        .addr1 (bank_addr1[53:45]),
        .dout1 (bank_dout1[191:160])
    );

    bank_read u_read5 (
        .clk         (clk),
        .bx_q        (bx_q),
        .scan_en     (scan_en),
        .mask        (mask),
        .mask_sample (mask_sample),
        .code        (code[191:160]),
        .tdc         (tdc[143:120]),
        .table_select(table_select[5]),
        .table_write (table_write[2]),
        .table_addr  (table_addr[26:18]),
        .table_from_b(table_from_b),
        .csb0        (bank_csb0[5]),
        .web0        (bank_web0[5]),
        .addr0       (bank_addr0[53:45]),
        .addr1       (bank_addr1[53:45]),
        .dout0       (bank_dout0[191:160]),
        .dout1       (bank_dout1[191:160]),
        .source_half (source_half[263:220]),
        .table_word  (table_word[191:160])
    );

    table_bank u_bank6 (
        .clk   (clk),
        .csb0  (bank_csb0[6]),
        .web0  (bank_web0[6]),
        .wmask0(table_wstrb[15:12]),
        .addr0 (bank_addr0[62:54]),
        .din0  (table_wdata[127:96]),
        .dout0 (bank_dout0[223:192]),
        .csb1  (1'b0),
        .addr1 (bank_addr1[62:54]),
        .dout1 (bank_dout1[223:192])
    );

    bank_read u_read6 (
        .clk         (clk),
        .bx_q        (bx_q),
        .scan_en     (scan_en),
        .mask        (mask),
        .mask_sample (mask_sample),
        .code        (code[223:192]),
        .tdc         (tdc[167:144]),
        .table_select(table_select[6]),
        .table_write (table_write[3]),
        .table_addr  (table_addr[35:27]),
        .table_from_b(table_from_b),
        .csb0        (bank_csb0[6]),
        .web0        (bank_web0[6]),
        .addr0       (bank_addr0[62:54]),
        .addr1       (bank_addr1[62:54]),
        .dout0       (bank_dout0[223:192]),
        .dout1       (bank_dout1[223:192]),
        .source_half (source_half[307:264]),
        .table_word  (table_word[223:192])
    );

    table_bank u_bank7 (
        .clk   (clk),
        .csb0  (bank_csb0[7]),
        .web0  (bank_web0[7]),
        .wmask0(table_wstrb[15:12]),
        .addr0 (bank_addr0[71:63]),
        .din0  (table_wdata[127:96]),
        .dout0 (bank_dout0[255:224]),
        .csb1  (1'b0),
        .addr1 (bank_addr1[71:63]),
        .dout1 (bank_dout1[255:224])
    );

    bank_read u_read7 (
        .clk         (clk),
        .bx_q        (bx_q),
        .scan_en     (scan_en),
        .mask        (mask),
        .mask_sample (mask_sample),
        .code        (code[255:224]),
        .tdc         (tdc[191:168]),
        .table_select(table_select[7]),
        .table_write (table_write[3]),
        .table_addr  (table_addr[35:27]),
        .table_from_b(table_from_b),
        .csb0        (bank_csb0[7]),
        .web0        (bank_web0[7]),
        .addr0       (bank_addr0[71:63]),
        .addr1       (bank_addr1[71:63]),
        .dout0       (bank_dout0[255:224]),
        .dout1       (bank_dout1[255:224]),
        .source_half (source_half[351:308]),
        .table_word  (table_word[255:224])
    );

    // crossbar
    crossbar u_crossbar (
        .clk           (clk),
        .bx_q          (bx_q),
        .core_rst      (core_rst),
        .source_half   (source_half),
        .map           (map),
        .crossing_valid(crossing_valid),
        .crossing_error(crossing_error),
        .slot_half     (crossbar_slot),
        .slot_valid    (crossbar_valid),
        .slot_error    (crossbar_error)
    );

    // slot registers and partitions
    slot_register u_slot0 (
        .clk           (clk),
        .bx_q          (bx_q),
        .core_rst      (core_rst),
        .scan_en       (scan_en),
        .slot_half     (crossbar_slot[87:0]),
        .crossing_valid(crossbar_valid),
        .crossing_error(crossbar_error),
        .slot_data     (slot_data[175:0]),
        .slot_valid    (slot_valid[0]),
        .slot_error    (slot_error[0])
    );

    slot_register u_slot1 (
        .clk           (clk),
        .bx_q          (bx_q),
        .core_rst      (core_rst),
        .scan_en       (scan_en),
        .slot_half     (crossbar_slot[175:88]),
        .crossing_valid(crossbar_valid),
        .crossing_error(crossbar_error),
        .slot_data     (slot_data[351:176]),
        .slot_valid    (slot_valid[1]),
        .slot_error    (slot_error[1])
    );

    slot_register u_slot2 (
        .clk           (clk),
        .bx_q          (bx_q),
        .core_rst      (core_rst),
        .scan_en       (scan_en),
        .slot_half     (crossbar_slot[263:176]),
        .crossing_valid(crossbar_valid),
        .crossing_error(crossbar_error),
        .slot_data     (slot_data[527:352]),
        .slot_valid    (slot_valid[2]),
        .slot_error    (slot_error[2])
    );

    slot_register u_slot3 (
        .clk           (clk),
        .bx_q          (bx_q),
        .core_rst      (core_rst),
        .scan_en       (scan_en),
        .slot_half     (crossbar_slot[351:264]),
        .crossing_valid(crossbar_valid),
        .crossing_error(crossbar_error),
        .slot_data     (slot_data[703:528]),
        .slot_valid    (slot_valid[3]),
        .slot_error    (slot_error[3])
    );

    tower_pair u_pair0 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .slot_data (slot_data[175:0]),
        .slot_valid(slot_valid[0]),
        .slot_error(slot_error[0]),
        .cfg_we    (cfg_we[0]),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_rdata (cfg_rdata[31:0]),
        .tp_data   (pair_tp_data[31:0]),
        .tp_valid  (pair_tp_valid[0]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[1]),
        .scan_out  (scan_out[1])
    );

    tower_pair u_pair1 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .slot_data (slot_data[351:176]),
        .slot_valid(slot_valid[1]),
        .slot_error(slot_error[1]),
        .cfg_we    (cfg_we[1]),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_rdata (cfg_rdata[63:32]),
        .tp_data   (pair_tp_data[63:32]),
        .tp_valid  (pair_tp_valid[1]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[2]),
        .scan_out  (scan_out[2])
    );

    tower_pair u_pair2 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .slot_data (slot_data[527:352]),
        .slot_valid(slot_valid[2]),
        .slot_error(slot_error[2]),
        .cfg_we    (cfg_we[2]),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_rdata (cfg_rdata[95:64]),
        .tp_data   (pair_tp_data[95:64]),
        .tp_valid  (pair_tp_valid[2]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[3]),
        .scan_out  (scan_out[3])
    );

    tower_pair u_pair3 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .slot_data (slot_data[703:528]),
        .slot_valid(slot_valid[3]),
        .slot_error(slot_error[3]),
        .cfg_we    (cfg_we[3]),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_rdata (cfg_rdata[127:96]),
        .tp_data   (pair_tp_data[127:96]),
        .tp_valid  (pair_tp_valid[3]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[4]),
        .scan_out  (scan_out[4])
    );

    assign scan_out[0] = 1'b0;

    // primitive words
    output_stage u_output (
        .clk            (clk),
        .bx_q           (bx_q),
        .core_rst       (core_rst),
        .mask           (mask),
        .pair_tp_data   (pair_tp_data),
        .pair_tp_valid(pair_tp_valid),
        .tp_data        (tp_data),
        .tp_valid       (tp_valid)
    );

endmodule
