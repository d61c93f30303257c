module tower_pair #(
    parameter int EF_THRESHOLDS = 6
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [175:0] slot_data,
    input  logic         slot_valid,
    input  logic         slot_error,
    input  logic         cfg_we,
    input  logic [3:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic [31:0]  cfg_rdata,
    output logic [31:0]  tp_data,
    output logic         tp_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         scan_en,
    input  logic         scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         scan_out
);

    logic [175:0]                   slot_payload;
    logic [7:0][9:0]                charge;
    logic [7:0][5:0]                factor;
    logic [7:0][5:0]                tdc;
    logic [7:0][9:0]                previous_charge;
    logic [7:0][5:0]                previous_factor;
    logic [3:0]                     error_history;
    logic                           window_error;
    logic [10:0]                    crossing_valid;
    logic [9:0]                     load;
    logic [1:0][15:0]               trigger_primitive;
    logic [3:0][5:0]                prompt_low;
    logic [3:0][5:0]                prompt_high;
    logic [3:0][5:0]                delayed_low;
    logic [3:0][5:0]                delayed_high;
    logic [9:0]                     charge_min;
    logic [EF_THRESHOLDS-1:0][3:0]  fraction_mask;
    logic [EF_THRESHOLDS-1:0][7:0]  fraction;

    // the chain is stitched by the flow
    assign scan_out = 1'b0;

    // crossing tokens, one per pipeline stage
    always_ff @(posedge clk) begin
        if (!rst_n)
            crossing_valid <= 11'h000;
        else
            crossing_valid <= {crossing_valid[9:0], slot_valid};
    end

    // load[k] enables the registers that load k cycles after the input
    // register, so every stage loads once per crossing and holds two cycles
    assign load = {crossing_valid[8:0], slot_valid};

    // input register and previous crossing
    always_ff @(posedge clk) begin
        if (load[0]) begin
            slot_payload    <= slot_data;
            previous_charge <= charge;
            previous_factor <= factor;
        end
    end

    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
        assign charge[slot] = slot_payload[22*slot +: 10];
        assign factor[slot] = slot_payload[22*slot+10 +: 6];
        assign tdc[slot]    = slot_payload[22*slot+16 +: 6];
    end

    // crossings before the first after reset count as errors
    always_ff @(posedge clk) begin
        if (!rst_n)
            error_history <= 4'hf;
        else if (load[0])
            error_history <= {error_history[2:0], slot_error};
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            window_error <= 1'b1;
        else if (load[2])
            window_error <= |error_history;
    end

    config_registers #(
        .EF_THRESHOLDS(EF_THRESHOLDS)
    ) u_config (
        .clk          (clk),
        .rst_n        (rst_n),
        .cfg_we       (cfg_we),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_rdata    (cfg_rdata),
        .prompt_low   (prompt_low),
        .prompt_high  (prompt_high),
        .delayed_low  (delayed_low),
        .delayed_high (delayed_high),
        .charge_min   (charge_min),
        .fraction_mask(fraction_mask),
        .fraction     (fraction)
    );

    for (genvar t = 0; t < 2; t++) begin : g_tower
        tower #(
            .EF_THRESHOLDS(EF_THRESHOLDS)
        ) u_tower (
            .clk            (clk),
            .rst_n          (rst_n),
            .load           (load[9:1]),
            .charge         (charge[4*t +: 4]),
            .tdc            (tdc[4*t +: 4]),
            .previous_charge(previous_charge[4*t +: 4]),
            .previous_factor(previous_factor[4*t +: 4]),
            .window_error   (window_error),
            .charge_min     (charge_min),
            .prompt_low     (prompt_low),
            .prompt_high    (prompt_high),
            .delayed_low    (delayed_low),
            .delayed_high   (delayed_high),
            .fraction_mask  (fraction_mask),
            .fraction       (fraction),
            .trigger_primitive(trigger_primitive[t])
        );
    end

    // primitives of crossing n load with the token of crossing n + 2, and
    // are valid only when crossing n itself was received after reset
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tp_data  <= 32'h0;
            tp_valid <= 1'b0;
        end else begin
            if (load[7])
                tp_data <= trigger_primitive;
            tp_valid <= load[7] && crossing_valid[10];
        end
    end

endmodule
