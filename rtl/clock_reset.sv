module clock_reset (
    input  logic clk,
    input  logic aclk,
    input  logic bx_phase,
    input  logic rst_n,
    input  logic axi_rst_n,
    // unused, because test_mode alone selects the reset pins
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic scan_en,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic test_mode,
    input  logic axi_idle,
    output logic bx_q,
    output logic core_rst_req,
    output logic core_rst,
    output logic axi_rst
);

    logic core_sync_n;
    logic axi_sync_n;
    logic core_hold;

    // crossing phase
    always_ff @(posedge clk) begin
        bx_q <= bx_phase;
    end

    // reset synchronizers
    sync_cell u_core_sync (
        .clk(clk),
        .d  (rst_n),
        .q  (core_sync_n)
    );

    sync_cell u_axi_sync (
        .clk(aclk),
        .d  (axi_rst_n),
        .q  (axi_sync_n)
    );

    assign core_rst_req = test_mode ? !rst_n : !core_sync_n;
    assign axi_rst = test_mode ? !axi_rst_n : !axi_sync_n;

    // hold the core reset off while an access is outstanding in the core, to
    // avoid cutting a register or table write in half
    always_ff @(posedge aclk) begin
        core_hold <= core_rst_req && (core_hold || axi_idle);
    end

    assign core_rst = test_mode ? !rst_n : core_hold;

endmodule
