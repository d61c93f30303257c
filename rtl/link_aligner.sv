module link_aligner (
    input  logic        clk,
    input  logic        bx_q,
    input  logic        core_rst,
    input  logic        mask,
    input  logic [3:0]  crc_error,
    input  logic [3:0]  missing,
    input  logic [31:0] crossing_number,
    output logic        align_strobe,
    output logic [3:0]  align_crc_error,
    output logic [3:0]  align_missing,
    output logic        align_bx_mismatch,
    output logic [7:0]  align_bx,
    output logic        mask_sample,
    output logic        crossing_valid,
    output logic        crossing_error
);

    logic valid_e0;
    logic valid_e1;
    logic valid_e2;
    logic number_differs;
    logic mismatch;
    logic flag;

    // crossing valid, E0 to E3
    always_ff @(posedge clk) begin
        if (core_rst) begin
            valid_e0 <= 1'b0;
            valid_e1 <= 1'b0;
            valid_e2 <= 1'b0;
            crossing_valid <= 1'b0;
        end else if (bx_q) begin
            valid_e1 <= valid_e0;
            crossing_valid <= valid_e2;
        end else begin
            valid_e0 <= 1'b1;
            valid_e2 <= valid_e1;
        end
    end

    // mask sample at E1
    always_ff @(posedge clk) begin
        if (bx_q) begin
            mask_sample <= mask;
        end
    end

    // crossing judgement at E3
    assign number_differs = crossing_number[15:8] != crossing_number[7:0]
                         || crossing_number[23:16] != crossing_number[7:0]
                         || crossing_number[31:24] != crossing_number[7:0];
    assign mismatch = !(|missing) && number_differs;
    assign flag = |crc_error || |missing || mismatch;

    always_ff @(posedge clk) begin
        if (bx_q) begin
            align_crc_error <= crc_error;
            align_missing <= missing;
            align_bx_mismatch <= mismatch;
            align_bx <= crossing_number[7:0];
            crossing_error <= flag || mask_sample;
        end
    end

    always_ff @(posedge clk) begin
        if (core_rst) begin
            align_strobe <= 1'b0;
        end else begin
            align_strobe <= bx_q && valid_e2;
        end
    end

endmodule
