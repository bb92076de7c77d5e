// One-hot way and set of a line state write or read, the set decoded from two three-bit halves.
// The all input selects every way and set, for the line reset.
module witham_node_cache_decode (
    input  wire        all,
    input  wire        enable,
    input  wire [1:0]  way,
    input  wire [5:0]  set,
    output wire [3:0]  way_hot,
    output wire [63:0] set_hot
);

    genvar i;

    wire [7:0] high_hot;
    wire [7:0] low_hot;

    generate
        for (i = 0; i < 8; i = i + 1) begin : half
            assign high_hot[i] = all || set[5:3] == i;
            assign low_hot[i] = all || set[2:0] == i;
        end

        for (i = 0; i < 64; i = i + 1) begin : line_set
            assign set_hot[i] = high_hot[i / 8] && low_hot[i % 8];
        end

        for (i = 0; i < 4; i = i + 1) begin : line_way
            assign way_hot[i] = all || (enable && way == i);
        end
    endgenerate

endmodule
