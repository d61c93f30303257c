module peak_finder (
    input  logic             clk,
    input  logic             load,
    input  logic [3:0][10:0] sum,
    output logic             peak
);

    logic [12:0] partial_sum;
    logic [12:0] partial_carry;
    logic [12:0] total_sum;
    logic [12:0] total_carry;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [13:0] next_sum;
    logic [13:0] rising;
    logic [13:0] falling;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [12:0] later_sum;
    logic [12:0] center_sum;
    logic [12:0] earlier_sum;

    // uncorrected tower sum
    carry_save_adder #(.WIDTH(13)) u_reduce0 (
        .a    (13'(sum[0])),
        .b    (13'(sum[1])),
        .c    (13'(sum[2])),
        .sum  (partial_sum),
        .carry(partial_carry)
    );

    carry_save_adder #(.WIDTH(13)) u_reduce1 (
        .a    (partial_sum),
        .b    (partial_carry),
        .c    (13'(sum[3])),
        .sum  (total_sum),
        .carry(total_carry)
    );

    carry_select_adder #(
        .WIDTH(13),
        .BLOCK(4)
    ) u_total (
        .a       (total_sum),
        .b       (total_carry),
        .carry_in(1'b0),
        .sum     (next_sum)
    );

    always_ff @(posedge clk) begin
        if (load) begin
            later_sum   <= next_sum[12:0];
            center_sum  <= later_sum;
            earlier_sum <= center_sum;
        end
    end

    // center >= earlier and center > later, from the carries of the differences
    carry_select_adder #(
        .WIDTH(13),
        .BLOCK(4)
    ) u_rising (
        .a       (center_sum),
        .b       (~earlier_sum),
        .carry_in(1'b1),
        .sum     (rising)
    );

    carry_select_adder #(
        .WIDTH(13),
        .BLOCK(4)
    ) u_falling (
        .a       (center_sum),
        .b       (~later_sum),
        .carry_in(1'b0),
        .sum     (falling)
    );

    assign peak = rising[13] && falling[13];

endmodule
