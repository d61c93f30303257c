module slot_register (
    input  logic         clk,
    input  logic         bx_q,
    input  logic         core_rst,
    input  logic         scan_en,
    input  logic [87:0]  slot_half,
    input  logic         crossing_valid,
    input  logic         crossing_error,
    output logic [175:0] slot_data,
    output logic         slot_valid,
    output logic         slot_error
);

    logic        lower_clk;
    logic        slot_clk;
    logic [87:0] lower_half;

    // lower halves at E5
    clock_gate u_lower_gate (
        .clk        (clk),
        .enable     (bx_q),
        .test_enable(scan_en),
        .gated_clk  (lower_clk)
    );

    always_ff @(posedge lower_clk) begin
        lower_half <= slot_half;
    end

    // slot registers at E6
    clock_gate u_slot_gate (
        .clk        (clk),
        .enable     (!bx_q),
        .test_enable(scan_en),
        .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
        for (int s = 0; s < 8; s++) begin
            slot_data[22*s +: 22] <= {slot_half[11*s +: 11], lower_half[11*s +: 11]};
        end
        slot_error <= crossing_error;
    end

    // valid pulse in the cycle before E7
    always_ff @(posedge clk) begin
        if (core_rst) begin
            slot_valid <= 1'b0;
        end else begin
            slot_valid <= !bx_q && crossing_valid;
        end
    end

endmodule
