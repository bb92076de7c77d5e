// Joins three 32x32 partial products and reduces modulo x^64 + x^4 + x^3 + x + 1
module witham_gf64_reduce (
    input  wire [62:0] low_product,
    input  wire [62:0] middle_product,
    input  wire [62:0] high_product,
    output wire [63:0] residue
);

    // Bit p of the mask is set when x^p mod the polynomial has this residue bit set.
    function [126:0] fold_mask;
        input integer residue_bit;
        integer power;
        reg [63:0] remainder;
        begin
            remainder = 64'd1;
            fold_mask = 127'd0;
            for (power = 0; power < 127; power = power + 1) begin
                fold_mask[power] = remainder[residue_bit];
                remainder = {remainder[62:0], 1'b0} ^ (remainder[63] ? 64'h1B : 64'h0);
            end
        end
    endfunction

    genvar residue_bit;

    // Karatsuba join: the full product is low + (middle + low + high) x^32 + high x^64, so a
    // low or high bit that lands twice on one residue bit cancels. At most 19 bits meet per output.
    generate
        for (residue_bit = 0; residue_bit < 64; residue_bit = residue_bit + 1) begin : fold
            localparam [126:0] MASK = fold_mask(residue_bit);
            localparam [62:0] LOW_MASK = MASK[62:0] ^ MASK[94:32];
            localparam [62:0] MIDDLE_MASK = MASK[94:32];
            localparam [62:0] HIGH_MASK = MASK[94:32] ^ MASK[126:64];

            assign residue[residue_bit] = ^{high_product & HIGH_MASK, middle_product & MIDDLE_MASK, low_product & LOW_MASK};
        end
    endgenerate

endmodule
