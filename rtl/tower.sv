module tower #(
    parameter int EF_THRESHOLDS = 4
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic [9:1]                    load,
    input  logic [3:0][9:0]               charge,
    input  logic [3:0][5:0]               tdc,
    input  logic [3:0][9:0]               previous_charge,
    input  logic [3:0][5:0]               previous_factor,
    input  logic                          window_error,
    input  logic [9:0]                    charge_min,
    input  logic [3:0][5:0]               prompt_low,
    input  logic [3:0][5:0]               prompt_high,
    input  logic [3:0][5:0]               delayed_low,
    input  logic [3:0][5:0]               delayed_high,
    input  logic [EF_THRESHOLDS-1:0][3:0] fraction_mask,
    input  logic [EF_THRESHOLDS-1:0][7:0] fraction,
    output logic [15:0]                   trigger_primitive
);

    logic [3:0]        prompt;
    logic [3:0]        delayed;
    logic [3:0][10:0]  sum;
    logic [3:0][11:0]  corrected;
    logic [13:0]       partial_sum;
    logic [13:0]       partial_carry;
    logic [13:0]       total_sum;
    logic [13:0]       total_carry;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [14:0]       next_energy;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [13:0]       energy;
    logic [7:0]        et;
    logic [7:0]        et_early;
    logic [7:0]        et_late;
    logic              peak;
    logic              keep;
    logic              keep_late;
    logic [4:0][1:0]   timing;
    logic [5:0]        fraction_bits;

    for (genvar d = 0; d < 4; d++) begin : g_depth
        depth u_depth (
            .clk            (clk),
            .load           (load[3:1]),
            .charge         (charge[d]),
            .tdc            (tdc[d]),
            .previous_charge(previous_charge[d]),
            .previous_factor(previous_factor[d]),
            .charge_min     (charge_min),
            .prompt_low     (prompt_low[d]),
            .prompt_high    (prompt_high[d]),
            .delayed_low    (delayed_low[d]),
            .delayed_high   (delayed_high[d]),
            .prompt         (prompt[d]),
            .delayed        (delayed[d]),
            .sum            (sum[d]),
            .corrected      (corrected[d])
        );
    end

    // prompt and delayed bits wait for the peak decision
    always_ff @(posedge clk) begin
        if (load[1])
            timing[0] <= {|delayed, |prompt};
        if (load[3])
            timing[1] <= timing[0];
        if (load[5])
            timing[2] <= timing[1];
        if (load[7])
            timing[3] <= timing[2];
        if (load[9])
            timing[4] <= timing[3];
    end

    // corrected tower energy
    carry_save_adder #(.WIDTH(14)) u_reduce0 (
        .a    (14'(corrected[0])),
        .b    (14'(corrected[1])),
        .c    (14'(corrected[2])),
        .sum  (partial_sum),
        .carry(partial_carry)
    );

    carry_save_adder #(.WIDTH(14)) u_reduce1 (
        .a    (partial_sum),
        .b    (partial_carry),
        .c    (14'(corrected[3])),
        .sum  (total_sum),
        .carry(total_carry)
    );

    carry_select_adder #(
        .WIDTH(14),
        .BLOCK(4)
    ) u_energy (
        .a       (total_sum),
        .b       (total_carry),
        .carry_in(1'b0),
        .sum     (next_energy)
    );

    always_ff @(posedge clk) begin
        if (load[4])
            energy <= next_energy[13:0];
    end

    et_compress u_compress (
        .energy(energy),
        .et    (et)
    );

    always_ff @(posedge clk) begin
        if (load[6])
            et_early <= et;
        if (load[8])
            et_late <= et_early;
    end

    // energy-fraction bits
    for (genvar k = 0; k < 6; k++) begin : g_fraction
        if (k < EF_THRESHOLDS) begin : g_used
            energy_fraction u_fraction (
                .clk      (clk),
                .load     (load[7:4]),
                .corrected(corrected),
                .energy   (energy),
                .mask     (fraction_mask[k]),
                .fraction (fraction[k]),
                .above    (fraction_bits[k])
            );
        end else begin : g_unused
            assign fraction_bits[k] = 1'b0;
        end
    end

    // peak and error window
    peak_finder u_peak (
        .clk (clk),
        .load(load[2]),
        .sum (sum),
        .peak(peak)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            keep      <= 1'b0;
            keep_late <= 1'b0;
        end else begin
            if (load[4])
                keep <= peak && !window_error;
            if (load[6])
                keep_late <= keep;
        end
    end

    assign trigger_primitive = keep_late ? {et_late, timing[4], fraction_bits} : 16'h0000;

endmodule
