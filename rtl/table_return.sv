module table_return (
    input  logic        return_select,
    input  logic        return_odd,
    input  logic [31:0] word_even,
    input  logic [31:0] word_odd,
    input  logic [31:0] word_above,
    output logic [31:0] word
);

    assign word = !return_select ? word_above : return_odd ? word_odd : word_even;

endmodule
