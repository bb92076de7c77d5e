// Live domain roots: a 128-entry CAM on domain ID in flops, root counters and domain
// entries in two macros, and the top root's four counters in flops.
// A lookup registers the 128 compares, encodes them in the next cycle and answers in the third.
module witham_root_store (
    input  wire         clk,
    input  wire         rst,

    input  wire         lookup_valid,
    input  wire [9:0]   lookup_domain,
    output reg          lookup_done,
    output reg          lookup_hit,
    output reg  [6:0]   lookup_index,

    input  wire         read_valid,
    input  wire [6:0]   read_index,
    output wire [55:0]  read_root,
    output wire [63:0]  read_entry,

    input  wire         write_root_valid,
    input  wire         write_entry_valid,
    input  wire [6:0]   write_index,
    input  wire [55:0]  write_root,
    input  wire [63:0]  write_entry,

    input  wire         claim_valid,
    input  wire [6:0]   claim_index,
    input  wire [9:0]   claim_domain,
    output wire         free_valid,
    output wire [6:0]   free_index,

    input  wire         top_increment,
    input  wire [1:0]   top_slot,
    output wire [55:0]  top_counter
);

    genvar i;
    genvar b;

    wire [127:0] match;
    wire [127:0] claim_hot;
    reg          lookup_stage;
    reg  [7:0]   claim_pointer;

    witham_root_store_decode u_claim_decode (
        .enable (claim_valid),
        .index  (claim_index),
        .hot    (claim_hot)
    );


    // CAM compare, registered
    generate
        for (i = 0; i < 128; i = i + 1) begin : cam
            reg       used_q;
            reg [9:0] domain_q;
            reg       match_q;

            always @(posedge clk) begin
                if (rst) begin
                    used_q <= 1'b0;
                end else if (claim_hot[i]) begin
                    used_q <= 1'b1;
                end
                if (claim_hot[i]) begin
                    domain_q <= claim_domain;
                end
                match_q <= used_q && domain_q == lookup_domain;
            end

            assign match[i] = match_q;
        end
    endgenerate


    // encode: at most one entry matches, so each index bit is a plain OR
    wire [6:0] match_index;

    generate
        for (b = 0; b < 7; b = b + 1) begin : encode
            wire [127:0] members;

            for (i = 0; i < 128; i = i + 1) begin : member
                assign members[i] = ((i >> b) & 1) ? match[i] : 1'b0;
            end

            assign match_index[b] = |members;
        end
    endgenerate

    // Entries are claimed in order; once all are used, a spill frees one and reclaims it at once.
    assign free_valid = !claim_pointer[7];
    assign free_index = claim_pointer[6:0];

    always @(posedge clk) begin
        if (rst) begin
            lookup_stage <= 1'b0;
            lookup_done <= 1'b0;
            claim_pointer <= 8'd0;
        end else begin
            lookup_stage <= lookup_valid;
            lookup_done <= lookup_stage;
            if (claim_valid && free_valid && claim_index == free_index) begin
                claim_pointer <= claim_pointer + 8'd1;
            end
        end
        lookup_hit <= |match;
        lookup_index <= match_index;
    end

    // counters and entries
    wire [63:0] root_word;

    witham_sram_128x64 u_roots (
        .clk        (clk),
        .enable     (read_valid || write_root_valid),
        .write      (write_root_valid),
        .address    (write_root_valid ? write_index : read_index),
        .write_data ({8'd0, write_root}),
        .read_data  (root_word)
    );

    witham_sram_128x64 u_entries (
        .clk        (clk),
        .enable     (read_valid || write_entry_valid),
        .write      (write_entry_valid),
        .address    (write_entry_valid ? write_index : read_index),
        .write_data (write_entry),
        .read_data  (read_entry)
    );

    assign read_root = root_word[55:0];

    // top root
    // Each counter's successor is formed from its own flops, so the late slot and increment
    // only pick which counter loads.
    wire [223:0] top_roots;

    generate
        for (i = 0; i < 4; i = i + 1) begin : top
            reg [55:0] root_q;

            always @(posedge clk) begin
                if (rst) begin
                    root_q <= 56'd0;
                end else if (top_increment && top_slot == i) begin
                    root_q <= root_q + 56'd1;
                end
            end

            assign top_roots[56 * i +: 56] = root_q;
        end
    endgenerate

    assign top_counter = top_roots[56 * top_slot +: 56];

endmodule
