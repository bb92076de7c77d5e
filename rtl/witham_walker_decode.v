// One-hot node of a walk from its six-bit ID {walk, height}
module witham_walker_decode (
    input  wire        enable,
    input  wire [5:0]  id,
    output wire [63:0] hot
);

    genvar i;

    wire [7:0] walk_hot;
    wire [7:0] height_hot;

    generate
        for (i = 0; i < 8; i = i + 1) begin : half
            assign walk_hot[i] = enable && id[5:3] == i;
            assign height_hot[i] = id[2:0] == i;
        end

        for (i = 0; i < 64; i = i + 1) begin : node
            assign hot[i] = walk_hot[i / 8] && height_hot[i % 8];
        end
    endgenerate

endmodule
