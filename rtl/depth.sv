module depth (
    input  logic        clk,
    input  logic [3:1]  load,
    input  logic [9:0]  charge,
    input  logic [5:0]  tdc,
    input  logic [9:0]  previous_charge,
    input  logic [5:0]  previous_factor,
    input  logic [9:0]  charge_min,
    input  logic [5:0]  prompt_low,
    input  logic [5:0]  prompt_high,
    input  logic [5:0]  delayed_low,
    input  logic [5:0]  delayed_high,
    output logic        prompt,
    output logic        delayed,
    output logic [10:0] sum,
    output logic [11:0] corrected
);

    logic             above_min;
    logic [10:0]      next_sum;
    logic [6:0][17:0] row;
    logic [4:0][17:0] reduce_sum;
    logic [4:0][17:0] reduce_carry;
    logic [17:0]      scaled_sum;
    logic [17:0]      scaled_carry;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [18:0]      scaled;
    /* verilator lint_on UNUSEDSIGNAL */

    // timing windows of the newest crossing
    assign above_min = charge >= charge_min;
    assign prompt = above_min && tdc >= prompt_low && tdc <= prompt_high;
    assign delayed = above_min && tdc >= delayed_low && tdc <= delayed_high;

    // two-sample sum
    carry_select_adder #(
        .WIDTH(10),
        .BLOCK(5)
    ) u_sum (
        .a       (previous_charge),
        .b       (charge),
        .carry_in(1'b0),
        .sum     (next_sum)
    );

    always_ff @(posedge clk) begin
        if (load[1])
            sum <= next_sum;
    end

    // sum * (64 + f), kept as a carry-save pair
    for (genvar i = 0; i < 6; i++) begin : g_row
        assign row[i] = previous_factor[i] ? 18'(sum) << i : 18'h0;
    end

    assign row[6] = 18'(sum) << 6;

    carry_save_adder #(.WIDTH(18)) u_reduce0 (
        .a    (row[0]),
        .b    (row[1]),
        .c    (row[2]),
        .sum  (reduce_sum[0]),
        .carry(reduce_carry[0])
    );

    carry_save_adder #(.WIDTH(18)) u_reduce1 (
        .a    (row[3]),
        .b    (row[4]),
        .c    (row[5]),
        .sum  (reduce_sum[1]),
        .carry(reduce_carry[1])
    );

    carry_save_adder #(.WIDTH(18)) u_reduce2 (
        .a    (reduce_sum[0]),
        .b    (reduce_carry[0]),
        .c    (reduce_sum[1]),
        .sum  (reduce_sum[2]),
        .carry(reduce_carry[2])
    );

    carry_save_adder #(.WIDTH(18)) u_reduce3 (
        .a    (reduce_sum[2]),
        .b    (reduce_carry[2]),
        .c    (reduce_carry[1]),
        .sum  (reduce_sum[3]),
        .carry(reduce_carry[3])
    );

    carry_save_adder #(.WIDTH(18)) u_reduce4 (
        .a    (reduce_sum[3]),
        .b    (reduce_carry[3]),
        .c    (row[6]),
        .sum  (reduce_sum[4]),
        .carry(reduce_carry[4])
    );

    always_ff @(posedge clk) begin
        if (load[2]) begin
            scaled_sum   <= reduce_sum[4];
            scaled_carry <= reduce_carry[4];
        end
    end

    carry_select_adder #(
        .WIDTH(18),
        .BLOCK(5)
    ) u_scale (
        .a       (scaled_sum),
        .b       (scaled_carry),
        .carry_in(1'b0),
        .sum     (scaled)
    );

    always_ff @(posedge clk) begin
        if (load[3])
            corrected <= scaled[17:6];
    end

endmodule
