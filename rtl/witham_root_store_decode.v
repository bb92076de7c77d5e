// One-hot root store entry from a seven-bit index, decoded from a three-bit and a four-bit half
module witham_root_store_decode (
    input  wire         enable,
    input  wire [6:0]   index,
    output wire [127:0] hot
);

    genvar i;

    wire [7:0]  high_hot;
    wire [15:0] low_hot;

    generate
        for (i = 0; i < 8; i = i + 1) begin : high
            assign high_hot[i] = enable && index[6:4] == i;
        end

        for (i = 0; i < 16; i = i + 1) begin : low
            assign low_hot[i] = index[3:0] == i;
        end

        for (i = 0; i < 128; i = i + 1) begin : entry
            assign hot[i] = high_hot[i / 16] && low_hot[i % 16];
        end
    endgenerate

endmodule
