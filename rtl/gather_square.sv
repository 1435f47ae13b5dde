// Gather 8-bit square
module gather_square (
    input  logic [7:0]  value,
    output logic [15:0] square
);

    // add one row per bit, each cross product taken once
    // Row i adds value[i] * (2**(2i) + sum over j > i of value[j] * 2**(i+j+1)), which is smaller
    // and shallower than a full 8 x 8 multiply.
    always_comb begin
        square = '0;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            square = square
                + ({16{value[bit_index]}} & ((16'(value >> (bit_index + 1)) << (2 * bit_index + 2)) | (16'd1 << (2 * bit_index))));
        end
    end

endmodule
