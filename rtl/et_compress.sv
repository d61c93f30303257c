module et_compress (
    input  logic [13:0] energy,
    output logic [7:0]  et
);

    // the offsets fold in each segment's start (1152 / 128 = 9, 128 / 16 = 8)
    always_comb begin
        if (energy >= 14'd9344)
            et = 8'd255;
        else if (energy >= 14'd1152)
            et = {1'b0, energy[13:7]} + 8'd183;
        else if (energy >= 14'd128)
            et = {1'b0, energy[10:4]} + 8'd120;
        else
            et = energy[7:0];
    end

endmodule
