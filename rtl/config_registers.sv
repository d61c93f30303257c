module config_registers #(
    parameter int EF_THRESHOLDS = 4
) (
    input  logic                              clk,
    input  logic                              rst_n,
    input  logic                              cfg_we,
    input  logic [3:0]                        cfg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]                       cfg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0]                       cfg_rdata,
    output logic [3:0][5:0]                   prompt_low,
    output logic [3:0][5:0]                   prompt_high,
    output logic [3:0][5:0]                   delayed_low,
    output logic [3:0][5:0]                   delayed_high,
    output logic [9:0]                        charge_min,
    output logic [EF_THRESHOLDS-1:0][3:0]     fraction_mask,
    output logic [EF_THRESHOLDS-1:0][7:0]     fraction
);

    localparam logic [3:0] QMIN_ADDR = 4'd4;
    localparam logic [3:0] EF_BASE   = 4'd8;

    // tdc windows
    for (genvar d = 0; d < 4; d++) begin : g_window
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                prompt_low[d]   <= 6'h00;
                prompt_high[d]  <= 6'h13;
                delayed_low[d]  <= 6'h14;
                delayed_high[d] <= 6'h31;
            end else if (cfg_we && cfg_addr == 4'(d)) begin
                prompt_low[d]   <= cfg_wdata[5:0];
                prompt_high[d]  <= cfg_wdata[13:8];
                delayed_low[d]  <= cfg_wdata[21:16];
                delayed_high[d] <= cfg_wdata[29:24];
            end
        end
    end

    // charge threshold
    always_ff @(posedge clk) begin
        if (!rst_n)
            charge_min <= 10'h010;
        else if (cfg_we && cfg_addr == QMIN_ADDR)
            charge_min <= cfg_wdata[9:0];
    end

    // energy-fraction thresholds
    for (genvar k = 0; k < EF_THRESHOLDS; k++) begin : g_fraction
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                fraction_mask[k] <= 4'h0;
                fraction[k]      <= 8'h00;
            end else if (cfg_we && cfg_addr == EF_BASE + 4'(k)) begin
                fraction_mask[k] <= cfg_wdata[3:0];
                fraction[k]      <= cfg_wdata[15:8];
            end
        end
    end

    // read port
    always_comb begin
        cfg_rdata = 32'h0;
        for (int d = 0; d < 4; d++) begin
            if (cfg_addr == 4'(d))
                cfg_rdata = {2'b00, delayed_high[d], 2'b00, delayed_low[d],
                             2'b00, prompt_high[d], 2'b00, prompt_low[d]};
        end
        if (cfg_addr == QMIN_ADDR)
            cfg_rdata = {22'h0, charge_min};
        for (int k = 0; k < EF_THRESHOLDS; k++) begin
            if (cfg_addr == EF_BASE + 4'(k))
                cfg_rdata = {16'h0, fraction[k], 4'h0, fraction_mask[k]};
        end
    end

endmodule
