module link_input (
    input  logic        clk,
    input  logic        bx_q,
    input  logic        scan_en,
    input  logic [63:0] link_data,
    input  logic        link_valid,
    output logic [63:0] code,
    output logic [47:0] tdc,
    output logic [7:0]  crossing_number,
    output logic        crc_error,
    output logic        missing
);

    logic        word0_clk;
    logic        word1_clk;
    logic [63:0] word1;
    logic        word0_valid;
    logic        word1_valid;
    logic [7:0]  crc;

    // Each CRC bit is built as the parity of its own set of message bits,
    // because the serial form of the polynomial synthesizes to a chain of
    // about 30 XOR gates.
    function automatic logic [119:0] crc_tap(input logic [2:0] bit_index);
        logic [119:0] taps;
        logic [7:0]   remainder;
        logic         feedback;
        for (int k = 0; k < 120; k++) begin
            remainder = 8'h00;
            for (int i = 119; i >= 0; i--) begin
                feedback = remainder[7] ^ (i == k);
                remainder = {remainder[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
            end
            taps[k] = remainder[bit_index];
        end
        return taps;
    endfunction

    // word 0 at E0, word 1 at E1
    clock_gate u_word0_gate (
        .clk        (clk),
        .enable     (!bx_q),
        .test_enable(scan_en),
        .gated_clk  (word0_clk)
    );

    clock_gate u_word1_gate (
        .clk        (clk),
        .enable     (bx_q),
        .test_enable(scan_en),
        .gated_clk  (word1_clk)
    );

    always_ff @(posedge word0_clk) begin
        code <= link_data;
        word0_valid <= link_valid;
    end

    always_ff @(posedge word1_clk) begin
        word1 <= link_data;
        word1_valid <= link_valid;
    end

    assign tdc = word1[47:0];
    assign crossing_number = word1[55:48];

    // link judgement at E2
    for (genvar i = 0; i < 8; i++) begin : g_crc
        localparam logic [119:0] TAP = crc_tap(3'(i));
        assign crc[i] = ^({code, word1[55:0]} & TAP);
    end

    always_ff @(posedge word0_clk) begin
        missing <= !(word0_valid && word1_valid);
        crc_error <= word0_valid && word1_valid && crc != word1[63:56];
    end

endmodule
