module crossbar_slice (
    input  logic [31:0]  source_bit,
    input  logic [159:0] map,
    output logic [31:0]  slot_bit
);

    // 32:1 select per slot as mux4, mux4, mux2
    for (genvar s = 0; s < 32; s++) begin : g_slot
        logic [4:0] select;
        logic [7:0] quarter;
        logic [1:0] half;

        assign select = map[5*s +: 5];

        for (genvar j = 0; j < 8; j++) begin : g_quarter
            assign quarter[j] = source_bit[4*j + select[1:0]];
        end

        for (genvar k = 0; k < 2; k++) begin : g_half
            assign half[k] = quarter[4*k + select[3:2]];
        end

        assign slot_bit[s] = half[select[4]];
    end

endmodule
