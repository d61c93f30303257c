module axi_slave (
    input  logic        aclk,
    input  logic        axi_rst,
    input  logic        core_rst_req,
    // unused, because core_rst is set only after core_rst_req has been seen at
    // an aclk edge, and core_rst_req already holds the readies low
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        core_rst,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [15:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [15:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic        req_valid,
    output logic        req_write,
    output logic [15:0] req_addr,
    output logic [31:0] req_wdata,
    output logic [3:0]  req_wstrb,
    input  logic        req_ack,
    input  logic        req_error,
    input  logic [31:0] req_rdata,
    output logic        axi_idle
);

    logic write_ready;
    logic read_ready;
    logic write_error;
    logic read_error;
    logic idle;
    logic write_waiting;
    logic accept_write;
    logic accept_read;
    logic complete;

    // one transfer at a time
    assign idle = !write_ready && !read_ready && !req_valid && !req_ack && !s_axi_bvalid && !s_axi_rvalid;
    assign write_waiting = s_axi_awvalid && s_axi_wvalid;

    // raise a ready for one cycle only after its valids were seen, to take one
    // transfer at a time and to serve a complete write ahead of a read
    always_ff @(posedge aclk) begin
        if (axi_rst) begin
            write_ready <= 1'b0;
            read_ready <= 1'b0;
        end else begin
            write_ready <= idle && !core_rst_req && write_waiting;
            read_ready <= idle && !core_rst_req && !write_waiting && s_axi_arvalid;
        end
    end

    // readies drop as soon as the slave reset is seen
    assign s_axi_awready = write_ready && !axi_rst;
    assign s_axi_wready = write_ready && !axi_rst;
    assign s_axi_arready = read_ready && !axi_rst;

    assign accept_write = write_ready && write_waiting;
    assign accept_read = read_ready && s_axi_arvalid;
    assign complete = req_valid && req_ack;

    // hand-over to the register block
    always_ff @(posedge aclk) begin
        if (axi_rst)
            req_valid <= 1'b0;
        else if (accept_write || accept_read)
            req_valid <= 1'b1;
        else if (req_ack)
            req_valid <= 1'b0;
    end

    always_ff @(posedge aclk) begin
        if (accept_write) begin
            req_write <= 1'b1;
            req_addr <= s_axi_awaddr;
            req_wdata <= s_axi_wdata;
            req_wstrb <= s_axi_wstrb;
        end else if (accept_read) begin
            req_write <= 1'b0;
            req_addr <= s_axi_araddr;
        end
    end

    // the core may be reset from the edge at which the answer is taken
    assign axi_idle = !write_ready && !read_ready && (!req_valid || req_ack);

    // write response
    always_ff @(posedge aclk) begin
        if (axi_rst) begin
            s_axi_bvalid <= 1'b0;
            write_error <= 1'b0;
        end else if (complete && req_write) begin
            s_axi_bvalid <= 1'b1;
            write_error <= req_error;
        end else if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
        end
    end

    assign s_axi_bresp = {write_error, 1'b0};

    // read response
    always_ff @(posedge aclk) begin
        if (axi_rst) begin
            s_axi_rvalid <= 1'b0;
            read_error <= 1'b0;
        end else if (complete && !req_write) begin
            s_axi_rvalid <= 1'b1;
            read_error <= req_error;
        end else if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
        end
    end

    always_ff @(posedge aclk) begin
        if (complete && !req_write)
            s_axi_rdata <= req_rdata;
    end

    assign s_axi_rresp = {read_error, 1'b0};

endmodule
