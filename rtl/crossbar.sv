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
    logic [21:0]  source_word [32];
    logic [703:0] selected;

    function automatic logic [21:0] mux4(
        input logic [1:0]  select,
        input logic [21:0] in0,
        input logic [21:0] in1,
        input logic [21:0] in2,
        input logic [21:0] in3
    );
        logic [21:0] low;
        logic [21:0] high;
        low = select[0] ? in1 : in0;
        high = select[0] ? in3 : in2;
        return select[1] ? high : low;
    endfunction

    for (genvar g = 0; g < 32; g++) begin : g_source
        assign source_word[g] = source[22*g +: 22];
    end

    // 32:1 select per slot as mux4, mux4, mux2
    for (genvar s = 0; s < 32; s++) begin : g_slot
        logic [4:0]  select;
        logic [21:0] quarter [8];
        logic [21:0] half [2];

        assign select = map[5*s +: 5];

        for (genvar j = 0; j < 8; j++) begin : g_quarter
            assign quarter[j] = mux4(select[1:0], source_word[4*j], source_word[4*j+1], source_word[4*j+2], source_word[4*j+3]);
        end

        for (genvar k = 0; k < 2; k++) begin : g_half
            assign half[k] = mux4(select[3:2], quarter[4*k], quarter[4*k+1], quarter[4*k+2], quarter[4*k+3]);
        end

        assign selected[22*s +: 22] = select[4] ? half[1] : half[0];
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
