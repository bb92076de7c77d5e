// Carry-less product of two 32-bit operands
module witham_gf64_partial (
    input  wire [31:0] operand,
    input  wire [31:0] multiplier,
    output wire [62:0] product
);

    genvar column;
    genvar row;

    // One balanced XOR tree of at most 32 terms per column
    generate
        for (column = 0; column < 63; column = column + 1) begin : column_sum
            wire [31:0] terms;

            for (row = 0; row < 32; row = row + 1) begin : term
                if (column - row >= 0 && column - row < 32) begin : used
                    assign terms[row] = operand[row] & multiplier[column - row];
                end else begin : unused
                    assign terms[row] = 1'b0;
                end
            end

            assign product[column] = ^terms;
        end
    endgenerate

endmodule
