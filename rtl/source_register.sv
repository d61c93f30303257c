module source_register (
    input  logic          clk,
    input  logic          bx_q,
    input  logic          core_rst,
    input  logic          scan_en,
    input  logic [1023:0] lane_word,
    input  logic [31:0]   entry_select,
    input  logic [191:0]  lane_tdc,
    input  logic          crossing_valid,
    input  logic          crossing_error,
    output logic [703:0]  source,
    output logic          source_valid,
    output logic          source_error
);

    logic         source_clk;
    logic         discard;
    logic [703:0] payload;

    // entry select and zero fill
    assign discard = crossing_error || !crossing_valid;

    always_comb begin
        for (int g = 0; g < 32; g++) begin
            payload[22*g +: 16] = entry_select[g] ? lane_word[32*g+16 +: 16] : lane_word[32*g +: 16];
            payload[22*g+16 +: 6] = lane_tdc[6*g +: 6];
        end
        if (discard) begin
            payload = '0;
        end
    end

    // source registers at E4
    clock_gate u_source_gate (
        .clk        (clk),
        .enable     (!bx_q),
        .test_enable(scan_en),
        .gated_clk  (source_clk)
    );

    always_ff @(posedge source_clk) begin
        source <= payload;
        source_error <= discard;
    end

    always_ff @(posedge clk) begin
        if (core_rst) begin
            source_valid <= 1'b0;
        end else if (!bx_q) begin
            source_valid <= crossing_valid;
        end
    end

endmodule
