module crossbar (
    input  logic         clk,
    input  logic         bx_q,
    input  logic         core_rst,
    input  logic         scan_en,
    input  logic [703:0] source,
    input  logic [159:0] map,
    input  logic         source_valid,
    input  logic         source_error,
    output logic [703:0] slot,
    output logic         slot_valid,
    output logic         slot_error
);

    logic         crossbar_clk;
    logic [703:0] selected;

    // One slice per payload bit, kept apart in synthesis, so that each
    // slice is placed as one compact block and only the map crosses slices.
    for (genvar b = 0; b < 22; b++) begin : g_bit
        logic [31:0] source_bit;
        logic [31:0] slot_bit;

        for (genvar g = 0; g < 32; g++) begin : g_source
            assign source_bit[g] = source[22*g + b];
        end

        crossbar_slice u_slice (
            .source_bit(source_bit),
            .map       (map),
            .slot_bit  (slot_bit)
        );

        for (genvar s = 0; s < 32; s++) begin : g_slot
            assign selected[22*s + b] = slot_bit[s];
        end
    end

    // crossbar output register at E5
    clock_gate u_crossbar_gate (
        .clk        (clk),
        .enable     (bx_q),
        .test_enable(scan_en),
        .gated_clk  (crossbar_clk)
    );

    always_ff @(posedge crossbar_clk) begin
        slot <= selected;
        slot_error <= source_error;
    end

    always_ff @(posedge clk) begin
        if (core_rst) begin
            slot_valid <= 1'b0;
        end else if (bx_q) begin
            slot_valid <= source_valid;
        end
    end

endmodule
