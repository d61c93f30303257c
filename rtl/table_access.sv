module table_access (
    input  logic         clk,
    input  logic         bx_q,
    input  logic         core_rst,
    input  logic         tbl_req,
    input  logic [2:0]   tbl_bank,
    output logic         tbl_done,
    output logic [7:0]   table_select,
    output logic         table_from_b
);

    logic [1:0] pending;

    // port 0 in the cycle after the request, done three cycles after it
    always_ff @(posedge clk) begin
        if (core_rst) begin
            table_select <= '0;
            pending <= '0;
            tbl_done <= 1'b0;
        end else begin
            for (int b = 0; b < 8; b++) begin
                table_select[b] <= tbl_req && tbl_bank == 3'(b);
            end
            pending <= {pending[0], tbl_req};
            tbl_done <= pending[1];
        end
    end

    // The port 0 word is taken from read register A or B, whichever loads on
    // the edge after the bank latched the address.
    always_ff @(posedge clk) begin
        if (pending[1]) begin
            table_from_b <= bx_q;
        end
    end

endmodule
