// Signed compares with zero, original and with one bit of the difference forced.
module sign_compare (
    input  logic [15:0] difference,
    output logic        original,
    output logic        bit14_high,
    output logic        bit8_low
);

    logic signed [15:0] plain;
    logic signed [15:0] forced14;
    logic signed [15:0] forced8;

    assign plain      = difference;
    assign forced14   = {difference[15], 1'b1, difference[13:0]};
    assign forced8    = {difference[15:9], 1'b0, difference[7:0]};
    assign original   = plain < 0;
    assign bit14_high = forced14 < 0;
    assign bit8_low   = forced8 < 0;

endmodule
