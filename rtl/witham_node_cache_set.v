// Node cache set of a node key
module witham_node_cache_set (
    input  wire        top,
    input  wire [9:0]  domain,
    input  wire [2:0]  height,
    input  wire [5:0]  index_low,
    output wire [5:0]  set
);

    // One six-bit constant per height, entry h in bits 6h+5:6h
    localparam [47:0] HEIGHT_HASH = {6'd60, 6'd57, 6'd11, 6'd4, 6'd32, 6'd8, 6'd17, 6'd0};

    wire [5:0] height_hash;
    wire [5:0] domain_hash;

    assign height_hash = HEIGHT_HASH[6 * height +: 6];
    assign domain_hash = domain[5:0] ^ {domain[9:6], 2'b00} ^ {top, 5'b00000};
    assign set = index_low ^ height_hash ^ domain_hash;

endmodule
