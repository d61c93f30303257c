module reg_block (
    input  logic         clk,
    input  logic         core_rst,
    input  logic         core_rst_req,
    input  logic         req_valid,
    input  logic         req_write,
    input  logic [15:0]  req_addr,
    input  logic [31:0]  req_wdata,
    input  logic [3:0]   req_wstrb,
    output logic         req_ack,
    output logic         req_error,
    output logic [31:0]  req_rdata,
    output logic         mask,
    output logic [159:0] map,
    output logic         tbl_req,
    output logic         tbl_write,
    output logic [2:0]   tbl_bank,
    output logic [8:0]   tbl_addr,
    output logic [31:0]  tbl_wdata,
    output logic [3:0]   tbl_wstrb,
    input  logic         tbl_done,
    input  logic [31:0]  tbl_rdata,
    output logic [3:0]   cfg_we,
    output logic [3:0]   cfg_addr,
    output logic [31:0]  cfg_wdata,
    input  logic [127:0] cfg_rdata,
    input  logic         align_strobe,
    input  logic [3:0]   align_crc_error,
    input  logic [3:0]   align_missing,
    input  logic         align_bx_mismatch,
    input  logic [7:0]   align_bx
);

    typedef enum logic [1:0] {
        IDLE,
        DECODE,
        TABLE,
        CONFIG
    } state_t;

    state_t      state;
    logic        start;
    logic        finish;
    logic        live;
    logic [15:0] request_address;
    logic        request_write;
    logic [31:0] request_data;
    logic [1:0]  table_wait;
    logic [31:0] config_data;
    logic [31:0] read_data;

    logic [1:0]  register_index;
    logic [4:0]  slot_index;
    logic [1:0]  partition_index;
    logic        in_table;
    logic        in_control;
    logic        in_map;
    logic        in_config;
    logic        misaligned;
    logic        mapped;
    logic        locked;
    logic        refused;
    logic        config_read;
    logic        immediate;
    logic        register_write;
    logic        control_write;
    logic        map_write;

    logic [4:0]  source [32];
    logic [8:0]  status;
    logic [8:0]  status_set;
    logic [8:0]  status_clear;
    logic        flagged;
    logic [15:0] errors;
    logic [7:0]  last_bx;

    // request capture
    // req_valid is seen at two clk edges in every aclk cycle, so a request is
    // taken only from IDLE with req_ack low and its answer is held until
    // req_valid falls
    assign start = state == IDLE && req_valid && !req_ack;

    always_ff @(posedge clk) begin
        if (start) begin
            request_address <= req_addr;
            request_write <= req_write;
            request_data <= req_wdata;
            tbl_wstrb <= req_wstrb;
            cfg_addr <= req_addr[5:2];
        end
    end

    assign tbl_write = request_write;
    assign tbl_bank = request_address[13:11];
    assign tbl_addr = request_address[10:2];
    assign tbl_wdata = request_data;
    assign cfg_wdata = request_data;

    // a request dropped by the slave reset is finished without an answer
    always_ff @(posedge clk) begin
        if (start)
            live <= 1'b1;
        else if (!req_valid)
            live <= 1'b0;
    end

    // address decode
    assign register_index = request_address[3:2];
    assign slot_index = request_address[6:2];
    assign partition_index = request_address[7:6];
    assign in_table = request_address[15:14] == 2'b00;
    assign in_control = request_address[15:4] == 12'h400;
    assign in_map = request_address[15:7] == 9'h082;
    assign in_config = request_address[15:8] == 8'h42;
    assign misaligned = request_address[1:0] != 2'b00;
    assign mapped = in_table || in_control || in_map || in_config;
    assign locked = !mask && (in_table || (request_write && (in_map || in_config)));
    assign refused = misaligned || !mapped || locked || core_rst_req;
    assign config_read = in_config && !request_write;
    assign immediate = refused || !(in_table || config_read);

    // access sequence
    always_ff @(posedge clk) begin
        if (core_rst) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (start && !core_rst_req)
                        state <= DECODE;
                end
                DECODE: begin
                    if (immediate)
                        state <= IDLE;
                    else if (in_table)
                        state <= TABLE;
                    else
                        state <= CONFIG;
                end
                TABLE: begin
                    if (table_wait == 2'd3)
                        state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // answer a table access a fixed four cycles after tbl_req, the longest that
    // tbl_done can take, so that a pending core reset does not depend on the
    // datapath
    always_ff @(posedge clk) begin
        if (state == TABLE)
            table_wait <= table_wait + 2'd1;
        else
            table_wait <= 2'd0;
    end

    assign finish = (state == DECODE && immediate) || (state == TABLE && table_wait == 2'd3) || state == CONFIG;

    // answer
    always_ff @(posedge clk) begin
        if (core_rst)
            req_ack <= 1'b0;
        else if (start && core_rst_req)
            req_ack <= 1'b1;
        else if (finish)
            req_ack <= live && req_valid;
        else if (!req_valid)
            req_ack <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (start && core_rst_req) begin
            req_error <= 1'b1;
            req_rdata <= 32'd0;
        end else if (state == DECODE) begin
            req_error <= refused;
            req_rdata <= refused ? 32'd0 : read_data;
        end else if (state == TABLE && tbl_done) begin
            req_rdata <= tbl_rdata;
        end else if (state == CONFIG) begin
            req_rdata <= config_data;
        end
    end

    always_comb begin
        read_data = 32'd0;
        if (in_map)
            read_data[4:0] = source[slot_index];
        else if (register_index == 2'd0)
            read_data[0] = mask;
        else if (register_index == 2'd1)
            read_data[8:0] = status;
        else if (register_index == 2'd2)
            read_data[15:0] = errors;
        else
            read_data[7:0] = last_bx;
    end

    // partition configuration read-back, one cycle after cfg_addr is set
    always_ff @(posedge clk) begin
        config_data <= cfg_rdata[32 * partition_index +: 32];
    end

    // table and configuration strobes
    always_ff @(posedge clk) begin
        if (core_rst) begin
            tbl_req <= 1'b0;
            cfg_we <= 4'd0;
        end else begin
            tbl_req <= state == DECODE && !refused && in_table;
            for (int partition = 0; partition < 4; partition++) begin
                cfg_we[partition] <= state == DECODE && !refused && in_config && request_write && partition_index == 2'(partition);
            end
        end
    end

    // register writes
    assign register_write = state == DECODE && !refused && request_write;
    assign control_write = register_write && in_control;
    assign map_write = register_write && in_map;

    always_ff @(posedge clk) begin
        if (core_rst)
            mask <= 1'b1;
        else if (control_write && register_index == 2'd0)
            mask <= request_data[0];
    end

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 32; slot++) begin
            if (core_rst)
                source[slot] <= 5'(slot);
            else if (map_write && slot_index == 5'(slot))
                source[slot] <= request_data[4:0];
        end
    end

    always_comb begin
        for (int slot = 0; slot < 32; slot++) begin
            map[5 * slot +: 5] = source[slot];
        end
    end

    // crossing status
    // a fault that arrives with a clearing write is kept and counted
    assign status_set = align_strobe ? {align_bx_mismatch, align_missing, align_crc_error} : 9'd0;
    assign status_clear = control_write && register_index == 2'd1 ? request_data[8:0] : 9'd0;
    assign flagged = |status_set;

    always_ff @(posedge clk) begin
        if (core_rst)
            status <= 9'd0;
        else
            status <= (status & ~status_clear) | status_set;
    end

    always_ff @(posedge clk) begin
        if (core_rst)
            errors <= 16'd0;
        else if (control_write && register_index == 2'd2)
            errors <= {15'd0, flagged};
        else if (flagged && errors != 16'hffff)
            errors <= errors + 16'd1;
    end

    always_ff @(posedge clk) begin
        if (core_rst)
            last_bx <= 8'd0;
        else if (align_strobe)
            last_bx <= align_bx;
    end

endmodule
