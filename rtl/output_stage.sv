module output_stage (
    input  logic         clk,
    input  logic         bx_q,
    input  logic         core_rst,
    input  logic         mask,
    input  logic [127:0] pair_tp_data,
    input  logic [3:0]   pair_tp_valid,
    output logic [63:0]  tp_data,
    output logic         tp_valid
);

    logic masked_crossing;

    // The live mask zeroes primitives as well as the sampled one, so that a
    // primitive still in the partitions when the mask is set never leaves with
    // a configuration written after it.
    always_ff @(posedge clk) begin
        if (bx_q) begin
            masked_crossing <= mask;
        end
    end

    // word 0 at E19 from partitions 0 and 1, word 1 at E20 from partitions 2 and 3
    always_ff @(posedge clk) begin
        if (bx_q) begin
            tp_data <= mask ? 64'd0 : pair_tp_data[63:0];
        end else begin
            tp_data <= masked_crossing ? 64'd0 : pair_tp_data[127:64];
        end
    end

    // Valid and its reset load only with word 0, so that both words of a
    // crossing are marked or neither.
    always_ff @(posedge clk) begin
        if (bx_q) begin
            tp_valid <= &pair_tp_valid && !core_rst;
        end
    end

endmodule
