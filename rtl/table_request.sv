module table_request (
    input  logic        clk,
    input  logic        tbl_req,
    input  logic        tbl_write,
    input  logic [8:0]  tbl_addr,
    input  logic [31:0] tbl_wdata,
    input  logic [3:0]  tbl_wstrb,
    output logic        table_write,
    output logic [8:0]  table_addr,
    output logic [31:0] table_wdata,
    output logic [3:0]  table_wstrb
);

    // request register of one bank row
    always_ff @(posedge clk) begin
        if (tbl_req) begin
            table_write <= tbl_write;
            table_addr <= tbl_addr;
            table_wdata <= tbl_wdata;
            table_wstrb <= tbl_wstrb;
        end
    end

endmodule
