// Waiting requests as linked lists in the request queue macro.
// List w (0 to 7) is walk w's wait list, list 8 holds requests waiting for a free walk and
// list 9 those held for a configuration packet. Requests stay in the macro, the links in flops.
module witham_walker_queue (
    input  wire        clk,
    input  wire        rst,

    input  wire        push_valid,
    input  wire [3:0]  push_list,
    input  wire [39:0] push_data,

    input  wire        read_request,
    input  wire [3:0]  read_list,
    output wire [39:0] read_data,
    input  wire        pop,

    input  wire        concat_request,
    output wire        concat_done,

    output wire [9:0]  list_nonempty,
    output reg  [5:0]  free_count
);

    localparam LISTS = 10;
    localparam NOWALK = 8;
    localparam HELD = 9;

    genvar i;

    reg [31:0] entry_used;
    reg [4:0]  entry_next [0:31];
    reg [4:0]  list_head [0:LISTS - 1];
    reg [4:0]  list_tail [0:LISTS - 1];
    reg [LISTS - 1:0] list_filled;

    // lowest free entry
    reg [4:0] free_entry;
    integer k;

    always @(*) begin
        free_entry = 5'd0;
        for (k = 31; k >= 0; k = k - 1) begin
            if (!entry_used[k]) begin
                free_entry = k;
            end
        end
    end

    wire [4:0] read_entry;
    wire [4:0] pop_entry;
    wire [4:0] pop_next;
    wire       read_enable;

    assign read_entry = list_head[read_list];
    assign read_enable = read_request && list_filled[read_list];
    assign pop_entry = list_head[read_list];
    assign pop_next = entry_next[pop_entry];
    assign concat_done = concat_request && !push_valid && !pop;

    wire [45:0] macro_read;

    witham_regfile_32x46 u_requests (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_entry),
        .read_data     (macro_read),
        .write_enable  (push_valid),
        .write_address (free_entry),
        .write_data    ({6'd0, push_data})
    );

    assign read_data = macro_read[39:0];

    // entry allocation
    always @(posedge clk) begin
        if (rst) begin
            entry_used <= 32'd0;
            free_count <= 6'd32;
        end else begin
            if (push_valid) begin
                entry_used[free_entry] <= 1'b1;
            end
            if (pop) begin
                entry_used[pop_entry] <= 1'b0;
            end
            free_count <= free_count - {5'd0, push_valid} + {5'd0, pop};
        end
    end

    // list heads and tails
    generate
        for (i = 0; i < LISTS; i = i + 1) begin : list
            wire pop_here;
            wire push_here;
            wire single;
            wire concat_into;
            wire concat_from;

            assign pop_here = pop && read_list == i;
            assign push_here = push_valid && push_list == i;
            assign single = list_head[i] == list_tail[i];
            assign concat_into = concat_done && i == NOWALK && list_filled[HELD];
            assign concat_from = concat_done && i == HELD;

            always @(posedge clk) begin
                if (rst) begin
                    list_filled[i] <= 1'b0;
                end else if (concat_from) begin
                    list_filled[i] <= 1'b0;
                end else if (concat_into) begin
                    list_filled[i] <= 1'b1;
                    list_tail[i] <= list_tail[HELD];
                    if (!list_filled[i]) begin
                        list_head[i] <= list_head[HELD];
                    end
                end else begin
                    if (pop_here) begin
                        if (single) begin
                            list_filled[i] <= 1'b0;
                        end else begin
                            list_head[i] <= pop_next;
                        end
                    end
                    if (push_here) begin
                        list_tail[i] <= free_entry;
                        list_filled[i] <= 1'b1;
                        if (!list_filled[i] || (pop_here && single)) begin
                            list_head[i] <= free_entry;
                        end
                    end
                end
            end
        end
    endgenerate

    // links
    always @(posedge clk) begin
        if (push_valid && list_filled[push_list] && !(pop && read_list == push_list && list_head[push_list] == list_tail[push_list])) begin
            entry_next[list_tail[push_list]] <= free_entry;
        end
        if (concat_done && list_filled[NOWALK] && list_filled[HELD]) begin
            entry_next[list_tail[NOWALK]] <= list_head[HELD];
        end
    end

    assign list_nonempty = list_filled;

endmodule
