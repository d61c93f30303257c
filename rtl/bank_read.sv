module bank_read (
    input  logic         clk,
    input  logic         bx_q,
    input  logic         scan_en,
    input  logic         mask,
    input  logic         mask_sample,
    input  logic [31:0]  code,
    input  logic [23:0]  tdc,
    input  logic         table_select,
    input  logic         table_write,
    input  logic [8:0]   table_addr,
    input  logic         table_from_b,
    output logic         csb0,
    output logic         web0,
    output logic [8:0]   addr0,
    output logic [8:0]   addr1,
    input  logic [31:0]  dout0,
    input  logic [31:0]  dout1,
    output logic [43:0]  source_half,
    output logic [31:0]  table_word
);

    logic        read_a_clk;
    logic        read_b_clk;
    logic [8:0]  lookup_addr0;
    logic        lookup_off;
    logic [63:0] read_a;
    logic [63:0] read_b;
    logic [1:0]  entry_a;
    logic [1:0]  entry_late;
    logic [1:0]  entry_b;
    logic [9:0]  factor_a;
    logic [23:0] lane_tdc;
    logic [63:0] entry;
    logic        upper_half;

    // lanes 0 and 1 latch at E1, lanes 2 and 3 at E2
    assign lookup_addr0 = bx_q ? {2'd0, code[7:1]} : {2'd2, code[23:17]};
    assign addr1 = bx_q ? {2'd1, code[15:9]} : {2'd3, code[31:25]};

    // Lane 2 is gated by the E1 mask sample rather than the live mask, to keep
    // both lookups of a crossing that was sampled unmasked.
    assign lookup_off = bx_q ? mask : mask_sample;

    // port 0 taken by table access
    assign addr0 = table_select ? table_addr : lookup_addr0;
    assign csb0 = !table_select && lookup_off;
    assign web0 = !(table_select && table_write);

    // read register A at E2, read register B at E3
    clock_gate u_read_a_gate (
        .clk        (clk),
        .enable     (!bx_q),
        .test_enable(scan_en),
        .gated_clk  (read_a_clk)
    );

    clock_gate u_read_b_gate (
        .clk        (clk),
        .enable     (bx_q),
        .test_enable(scan_en),
        .gated_clk  (read_b_clk)
    );

    always_ff @(posedge read_a_clk) begin
        read_a <= {dout1, dout0};
        entry_a <= {code[8], code[0]};
        entry_late <= {code[24], code[16]};
    end

    // entry of each lane, chosen by code bit 0
    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            entry[16*lane +: 16] = entry_a[lane] ? read_a[32*lane+16 +: 16] : read_a[32*lane +: 16];
            entry[16*lane+32 +: 16] = entry_b[lane] ? read_b[32*lane+16 +: 16] : read_b[32*lane +: 16];
        end
    end

    // Read register A and the entry selects reload at E4, while the upper
    // halves are still to be sent, so the factor bits of lanes 0 and 1 and
    // the entry selects of lanes 2 and 3 are kept from E3 to E5.
    always_ff @(posedge read_b_clk) begin
        read_b <= {dout1, dout0};
        entry_b <= entry_late;
        lane_tdc <= tdc;
        factor_a <= {entry[31:27], entry[15:11]};
    end

    // The half select is a local copy of bx_q, one cycle late and inverted,
    // because bx_q itself reaches the far banks too late to pass the
    // crossbar in the same cycle. bx_phase is high in one cycle of every
    // crossing, so both are equal.
    always_ff @(posedge clk) begin
        upper_half <= !bx_q;
    end

    // half payloads: bits 10:0 in the cycle to E4, bits 21:11 in the cycle to E5
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            if (!upper_half) begin
                source_half[11*lane +: 11] = entry[16*lane +: 11];
            end else if (lane < 2) begin
                source_half[11*lane +: 11] = {lane_tdc[6*lane +: 6], factor_a[5*lane +: 5]};
            end else begin
                source_half[11*lane +: 11] = {lane_tdc[6*lane +: 6], entry[16*lane+11 +: 5]};
            end
        end
    end

    // port 0 word for table reads
    assign table_word = table_from_b ? read_b[31:0] : read_a[31:0];

endmodule
