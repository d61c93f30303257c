module crossbar (
    input  logic         clk,
    input  logic         bx_q,
    input  logic         core_rst,
    input  logic [351:0] source_half,
    input  logic [159:0] map,
    input  logic         crossing_valid,
    input  logic         crossing_error,
    output logic [351:0] slot_half,
    output logic         slot_valid,
    output logic         slot_error
);

    logic         discard;
    logic [351:0] selected;

    // One slice per bit of the half payload, kept apart in synthesis, so
    // that each slice is placed as one compact block and only the map
    // crosses slices.
    for (genvar b = 0; b < 11; b++) begin : g_bit
        logic [31:0] source_bit;
        logic [31:0] slot_bit;

        for (genvar g = 0; g < 32; g++) begin : g_source
            assign source_bit[g] = source_half[11*g + b];
        end

        crossbar_slice u_slice (
            .source_bit(source_bit),
            .map       (map),
            .slot_bit  (slot_bit)
        );

        for (genvar s = 0; s < 32; s++) begin : g_slot
            assign selected[11*s + b] = slot_bit[s];
        end
    end

    // zero payload for a flagged or missing crossing
    assign discard = crossing_error || !crossing_valid;

    // crossbar output register, lower half at E4 and upper half at E5
    always_ff @(posedge clk) begin
        slot_half <= discard ? '0 : selected;
    end

    always_ff @(posedge clk) begin
        if (bx_q) begin
            slot_error <= discard;
        end
    end

    always_ff @(posedge clk) begin
        if (core_rst) begin
            slot_valid <= 1'b0;
        end else if (bx_q) begin
            slot_valid <= crossing_valid;
        end
    end

endmodule
