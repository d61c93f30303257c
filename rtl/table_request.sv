module table_request #(
    parameter logic [1:0] ROW = 2'd0
) (
    input  logic        clk,
    input  logic        tbl_req,
    input  logic        tbl_write,
    input  logic [2:0]  tbl_bank,
    input  logic [8:0]  tbl_addr,
    input  logic [31:0] tbl_wdata,
    input  logic [3:0]  tbl_wstrb,
    output logic        table_write,
    output logic [8:0]  table_addr,
    output logic [31:0] table_wdata,
    output logic [3:0]  table_wstrb,
    output logic        return_select,
    output logic        return_odd
);

    // request register of one bank row
    always_ff @(posedge clk) begin
        if (tbl_req) begin
            table_write <= tbl_write;
            table_addr <= tbl_addr;
            table_wdata <= tbl_wdata;
            table_wstrb <= tbl_wstrb;
            return_select <= tbl_bank[2:1] == ROW;
            return_odd <= tbl_bank[0];
        end
    end

endmodule
