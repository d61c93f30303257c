module energy_fraction (
    input  logic             clk,
    input  logic [7:4]       load,
    input  logic [3:0][11:0] corrected,
    input  logic [13:0]      energy,
    input  logic [3:0]       mask,
    input  logic [7:0]       fraction,
    output logic             above
);

    logic [3:0][13:0] selected;
    logic [13:0]      partial_sum;
    logic [13:0]      partial_carry;
    logic [13:0]      total_sum;
    logic [13:0]      total_carry;
    logic [13:0]      masked_sum;
    logic [13:0]      masked_carry;
    logic [13:0]      masked;
    logic [7:0][21:0] row;
    logic [5:0][21:0] reduce_sum;
    logic [5:0][21:0] reduce_carry;
    logic [21:0]      product_sum;
    logic [21:0]      product_carry;
    logic             exact;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [14:0]      next_masked;
    logic [22:0]      next_product;
    logic [14:0]      difference;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [21:0]      product;

    // masked depth sum
    for (genvar d = 0; d < 4; d++) begin : g_select
        assign selected[d] = mask[d] ? 14'(corrected[d]) : 14'h0;
    end

    carry_save_adder #(.WIDTH(14)) u_mask0 (
        .a    (selected[0]),
        .b    (selected[1]),
        .c    (selected[2]),
        .sum  (partial_sum),
        .carry(partial_carry)
    );

    carry_save_adder #(.WIDTH(14)) u_mask1 (
        .a    (partial_sum),
        .b    (partial_carry),
        .c    (selected[3]),
        .sum  (total_sum),
        .carry(total_carry)
    );

    always_ff @(posedge clk) begin
        if (load[4]) begin
            masked_sum   <= total_sum;
            masked_carry <= total_carry;
        end
    end

    carry_select_adder #(
        .WIDTH(14),
        .BLOCK(4)
    ) u_masked (
        .a       (masked_sum),
        .b       (masked_carry),
        .carry_in(1'b0),
        .sum     (next_masked)
    );

    always_ff @(posedge clk) begin
        if (load[5])
            masked <= next_masked[13:0];
    end

    // fraction * energy, eight rows reduced to a carry-save pair
    for (genvar i = 0; i < 8; i++) begin : g_row
        assign row[i] = fraction[i] ? 22'(energy) << i : 22'h0;
    end

    carry_save_adder #(.WIDTH(22)) u_reduce0 (
        .a    (row[0]),
        .b    (row[1]),
        .c    (row[2]),
        .sum  (reduce_sum[0]),
        .carry(reduce_carry[0])
    );

    carry_save_adder #(.WIDTH(22)) u_reduce1 (
        .a    (row[3]),
        .b    (row[4]),
        .c    (row[5]),
        .sum  (reduce_sum[1]),
        .carry(reduce_carry[1])
    );

    carry_save_adder #(.WIDTH(22)) u_reduce2 (
        .a    (reduce_sum[0]),
        .b    (reduce_carry[0]),
        .c    (reduce_sum[1]),
        .sum  (reduce_sum[2]),
        .carry(reduce_carry[2])
    );

    carry_save_adder #(.WIDTH(22)) u_reduce3 (
        .a    (reduce_carry[1]),
        .b    (row[6]),
        .c    (row[7]),
        .sum  (reduce_sum[3]),
        .carry(reduce_carry[3])
    );

    carry_save_adder #(.WIDTH(22)) u_reduce4 (
        .a    (reduce_sum[2]),
        .b    (reduce_carry[2]),
        .c    (reduce_sum[3]),
        .sum  (reduce_sum[4]),
        .carry(reduce_carry[4])
    );

    carry_save_adder #(.WIDTH(22)) u_reduce5 (
        .a    (reduce_sum[4]),
        .b    (reduce_carry[4]),
        .c    (reduce_carry[3]),
        .sum  (reduce_sum[5]),
        .carry(reduce_carry[5])
    );

    always_ff @(posedge clk) begin
        if (load[5]) begin
            product_sum   <= reduce_sum[5];
            product_carry <= reduce_carry[5];
        end
    end

    carry_select_adder #(
        .WIDTH(22),
        .BLOCK(5)
    ) u_product (
        .a       (product_sum),
        .b       (product_carry),
        .carry_in(1'b0),
        .sum     (next_product)
    );

    always_ff @(posedge clk) begin
        if (load[6])
            product <= next_product[21:0];
    end

    // 256 * masked >= product, as masked >= ceil(product / 256)
    assign exact = product[7:0] == 8'h00;

    carry_select_adder #(
        .WIDTH(14),
        .BLOCK(5)
    ) u_compare (
        .a       (masked),
        .b       (~product[21:8]),
        .carry_in(exact),
        .sum     (difference)
    );

    always_ff @(posedge clk) begin
        if (load[7])
            above <= masked != 14'h0 && difference[14];
    end

endmodule
