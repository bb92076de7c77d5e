// Key, set and parent slot of the node at one height on a walk's path
module witham_walker_node (
    input  wire        top,
    input  wire [9:0]  domain,
    input  wire [19:0] leaf_index,
    input  wire [2:0]  height,
    output wire [19:0] index,
    output wire [5:0]  set,
    output wire [2:0]  child_slot,
    output wire [33:0] key
);

    genvar h;

    // index at each height, so the height only picks one of eight
    wire [19:0] level_index [0:7];

    generate
        for (h = 0; h < 8; h = h + 1) begin : level
            assign level_index[h] = leaf_index >> (3 * h);
        end
    endgenerate

    assign index = level_index[height];
    assign child_slot = height == 3'd0 ? 3'd0 : level_index[height - 3'd1][2:0];
    assign key = {top, domain, height, index};

    witham_node_cache_set u_set (
        .top       (top),
        .domain    (domain),
        .height    (height),
        .index_low (index[5:0]),
        .set       (set)
    );

endmodule
