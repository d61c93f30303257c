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
    output logic         csb0,
    output logic         web0,
    output logic [8:0]   addr0,
    output logic [8:0]   addr1,
    input  logic [31:0]  dout0,
    input  logic [31:0]  dout1,
    output logic [127:0] lane_word,
    output logic [3:0]   entry_select,
    output logic [23:0]  lane_tdc
);

    logic        read_a_clk;
    logic        read_b_clk;
    logic [8:0]  lookup_addr0;
    logic        lookup_off;
    logic [63:0] read_a;
    logic [63:0] read_b;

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
        entry_select <= {code[24], code[16], code[8], code[0]};
    end

    always_ff @(posedge read_b_clk) begin
        read_b <= {dout1, dout0};
        lane_tdc <= tdc;
    end

    assign lane_word = {read_b, read_a};

endmodule
