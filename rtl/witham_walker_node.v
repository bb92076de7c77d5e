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

    wire [19:0] below;

    assign index = leaf_index >> (3 * height);
    assign below = leaf_index >> (3 * height - 3);
    assign child_slot = height == 3'd0 ? 3'd0 : below[2:0];
    assign key = {top, domain, height, index};

    witham_node_cache_set u_set (
        .top       (top),
        .domain    (domain),
        .height    (height),
        .index_low (index[5:0]),
        .set       (set)
    );

endmodule
