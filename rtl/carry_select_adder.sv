module carry_select_adder #(
    parameter int WIDTH = 8,
    parameter int BLOCK = 4
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic             carry_in,
    output logic [WIDTH:0]   sum
);

    localparam int BLOCKS = (WIDTH + BLOCK - 1) / BLOCK;

    logic [BLOCKS:0] carry;

    assign carry[0] = carry_in;

    // each block adds both ways and the incoming carry selects, so a ripple
    // mapping never spans more than one block, and the block carries pass
    // through one and-or gate each
    for (genvar i = 0; i < BLOCKS; i++) begin : g_block
        localparam int LOW  = i * BLOCK;
        localparam int SIZE = (WIDTH - LOW < BLOCK) ? WIDTH - LOW : BLOCK;

        logic [SIZE:0] without_carry;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [SIZE:0] with_carry;
        /* verilator lint_on UNUSEDSIGNAL */
        logic          propagate;

        assign without_carry = {1'b0, a[LOW +: SIZE]} + {1'b0, b[LOW +: SIZE]};
        assign with_carry = {1'b0, a[LOW +: SIZE]} + {1'b0, b[LOW +: SIZE]} + {{SIZE{1'b0}}, 1'b1};
        assign propagate = &(a[LOW +: SIZE] ^ b[LOW +: SIZE]);
        assign carry[i+1] = without_carry[SIZE] | (propagate & carry[i]);
        assign sum[LOW +: SIZE] = carry[i] ? with_carry[SIZE-1:0] : without_carry[SIZE-1:0];
    end

    assign sum[WIDTH] = carry[BLOCKS];

endmodule
