// Walks for missing nodes, their wait lists, and the slow sequencer for rare events.
// A lookup that misses joins the walk that owns its leaf, or takes a free walk. The sequencer
// sets walks up one at a time (domain root, probes, way reservations with evictions, reads);
// after that every node of every walk moves on by itself: read beats go straight into the
// reserved way, pads follow the parent's counter, a lane checks the MAC, and valid is set top
// down. Configuration packets run in the sequencer once the domain's walks have drained.
module witham_walker #(
    parameter MAC_LANES = 2
) (
    input  wire         clk,
    input  wire         rst,

    // node cache stages
    input  wire         tg_lookup,
    input  wire         tg_top,
    input  wire [9:0]   tg_domain,
    input  wire [2:0]   tg_height,
    input  wire [19:0]  tg_index,
    input  wire         da_lookup,
    input  wire         da_served,
    input  wire         da_increment,
    input  wire         da_queued,
    input  wire [5:0]   da_tag,
    input  wire [9:0]   da_domain,
    input  wire [19:0]  da_index,
    input  wire [2:0]   da_slot,
    input  wire         da_scan,
    input  wire [111:0] da_scan_tags,
    input  wire         rs_result_valid,
    input  wire         rs_result_hit,
    input  wire         rs_result_pending,
    input  wire [1:0]   rs_result_way,
    input  wire [55:0]  rs_result_counter,

    // tokens into LK
    output wire         token_request,
    input  wire         token_grant,
    output wire [2:0]   token_kind,
    output wire         token_increment,
    output wire         token_queued,
    output wire [5:0]   token_tag,
    output wire         token_top,
    output wire [9:0]   token_domain,
    output wire [2:0]   token_height,
    output wire [19:0]  token_index,
    output wire [2:0]   token_slot,
    output wire [1:0]   token_status,
    output wire [55:0]  token_value,
    output wire         port_hold,
    output wire [5:0]   queue_free,

    // line state
    output wire         state_valid,
    output wire [2:0]   state_op,
    output wire [1:0]   state_way,
    output wire [5:0]   state_set,
    output wire         install_valid,
    output wire [1:0]   install_way,
    output wire [5:0]   install_set,
    output wire         install_keep_pending,
    output wire [5:0]   query_set,
    input  wire [3:0]   query_valid,
    input  wire [3:0]   query_pending,
    input  wire [3:0]   query_dirty,
    input  wire [3:0]   query_childless,
    input  wire [2:0]   query_order,

    // auxiliary data port
    output wire         aux_request,
    output wire         aux_write,
    output wire [1:0]   aux_way,
    output wire [5:0]   aux_set,
    output wire         aux_low,
    output wire         aux_high,
    output wire [255:0] aux_write_data,
    input  wire         aux_grant,
    input  wire [511:0] aux_read_line,

    // configuration packets
    input  wire         config_valid,
    input  wire [2:0]   config_opcode,
    input  wire [5:0]   config_tag,
    input  wire [9:0]   config_domain,
    input  wire [55:0]  config_payload,
    output wire         config_take,

    // root store
    output wire         root_lookup_valid,
    output wire [9:0]   root_lookup_domain,
    input  wire         root_lookup_done,
    input  wire         root_lookup_hit,
    input  wire [6:0]   root_lookup_index,
    output wire         root_read_valid,
    output wire [6:0]   root_read_index,
    input  wire [55:0]  root_read_root,
    input  wire [63:0]  root_read_entry,
    output wire         root_write_root_valid,
    output wire         root_write_entry_valid,
    output wire [6:0]   root_write_index,
    output wire [55:0]  root_write_root,
    output wire [63:0]  root_write_entry,
    output wire         root_claim_valid,
    output wire [6:0]   root_claim_index,
    output wire [9:0]   root_claim_domain,
    input  wire         root_free_valid,
    input  wire [6:0]   root_free_index,
    output wire         root_release_valid,
    output wire [6:0]   root_release_index,
    input  wire [127:0] root_entry_used,
    input  wire [1279:0] root_entry_domains,
    output wire         top_increment,
    output wire [1:0]   top_slot,
    input  wire [55:0]  top_counter,

    // pad link
    output wire         pad_req_valid,
    input  wire         pad_req_ready,
    output wire [5:0]   pad_req_key,
    output wire [127:0] pad_req_nonce,
    output wire [5:0]   pad_req_id,
    input  wire         pad_rsp_valid,
    output wire         pad_rsp_ready,
    input  wire [5:0]   pad_rsp_id,
    input  wire [63:0]  pad_rsp_data,

    // memory port
    output wire         rd_valid,
    input  wire         rd_ready,
    output wire [33:0]  rd_key,
    output wire [5:0]   rd_id,
    input  wire         rdd_valid,
    output wire         rdd_ready,
    input  wire [5:0]   rdd_id,
    input  wire         rdd_beat,
    input  wire [255:0] rdd_data,
    input  wire         rdd_err,
    output wire         wr_valid,
    input  wire         wr_ready,
    output wire [33:0]  wr_key,
    output wire         wr_beat,
    output wire [255:0] wr_data,
    input  wire         wrd_valid,
    input  wire         wrd_err,

    // MAC lanes
    output wire [511:0]             lane_start_line,
    output wire [63:0]              lane_start_pad,
    output wire [5:0]               lane_start_id,
    output wire                     lane_start_sign,
    output wire [MAC_LANES-1:0]     lane_start_valid,
    input  wire [MAC_LANES-1:0]     lane_start_ready,
    input  wire [MAC_LANES-1:0]     lane_done_valid,
    input  wire [6*MAC_LANES-1:0]   lane_done_id,
    input  wire [MAC_LANES-1:0]     lane_done_ok,
    input  wire [56*MAC_LANES-1:0]  lane_done_mac,

    // pending re-parent register
    output reg          reparent_pending,
    output reg  [9:0]   reparent_domain
);

    localparam KIND_REQUEST   = 3'd0;
    localparam KIND_REPLAY    = 3'd1;
    localparam KIND_RESPONSE  = 3'd2;
    localparam KIND_PROBE     = 3'd3;
    localparam KIND_INCREMENT = 3'd4;
    localparam KIND_RESERVE   = 3'd5;
    localparam KIND_SCAN      = 3'd7;

    localparam OP_INVALIDATE = 3'd0;
    localparam OP_RELEASE    = 3'd1;
    localparam OP_CLEAN      = 3'd2;
    localparam OP_PARENT     = 3'd3;
    localparam OP_TOUCH      = 3'd5;

    localparam STATUS_OK        = 2'd0;
    localparam STATUS_INTEGRITY = 2'd1;
    localparam STATUS_REFUSED   = 2'd2;
    localparam STATUS_BUS       = 2'd3;

    localparam WALK_FREE   = 3'd0;
    localparam WALK_QUEUED = 3'd1;
    localparam WALK_SETUP  = 3'd2;
    localparam WALK_RETRY  = 3'd3;
    localparam WALK_ACTIVE = 3'd4;
    localparam WALK_DONE   = 3'd5;
    localparam WALK_FAILED = 3'd6;

    localparam LIST_NOWALK = 4'd8;
    localparam LIST_HELD   = 4'd9;

    localparam OPCODE_CREATE   = 3'd2;
    localparam OPCODE_REPARENT = 3'd3;
    localparam OPCODE_KEY      = 3'd4;

    genvar g;
    integer loop_1, loop_2, loop_3, loop_4, loop_5, loop_6, loop_7, loop_8, loop_9, loop_10, loop_11, loop_12, loop_13, loop_14;

    // ------------------------------------------------------------------
    // walk table
    reg  [2:0]  walk_state [0:7];
    reg         walk_top [0:7];
    reg  [9:0]  walk_domain [0:7];
    reg  [19:0] walk_index [0:7];
    reg  [2:0]  walk_last [0:7];
    reg         walk_nodes [0:7];
    reg         walk_owns_leaf [0:7];
    reg  [3:0]  walk_depth [0:7];
    reg  [1:0]  walk_status [0:7];
    reg         walk_internal [0:7];
    reg         walk_phase_top [0:7];
    reg  [7:0]  walk_phase_index [0:7];

    // A walk in its top phase fetches a top leaf in its own node slots before its own path.
    wire        node_top [0:7];
    wire [9:0]  node_domain [0:7];
    wire [19:0] node_index [0:7];

    generate
        for (g = 0; g < 8; g = g + 1) begin : node_key
            assign node_top[g] = walk_phase_top[g] || walk_top[g];
            assign node_domain[g] = walk_phase_top[g] ? 10'd0 : walk_domain[g];
            assign node_index[g] = walk_phase_top[g] ? {12'd0, walk_phase_index[g]} : walk_index[g];
        end
    endgenerate

    wire [7:0] walk_free;
    wire [7:0] walk_queued_setup;
    wire [7:0] walk_retry;
    wire [7:0] walk_live;

    generate
        for (g = 0; g < 8; g = g + 1) begin : walk_flags
            assign walk_free[g] = walk_state[g] == WALK_FREE;
            assign walk_queued_setup[g] = walk_state[g] == WALK_QUEUED;
            assign walk_retry[g] = walk_state[g] == WALK_RETRY;
            assign walk_live[g] = walk_state[g] != WALK_FREE;
        end
    endgenerate

    reg [2:0] free_walk;
    reg [2:0] queued_walk;
    reg [2:0] setup_turn;

    // Walks wait for setup in turn, from the one after the last set up
    always @(*) begin
        free_walk = 3'd0;
        queued_walk = setup_turn;
        for (loop_1 = 7; loop_1 >= 0; loop_1 = loop_1 - 1) begin
            if (walk_free[loop_1]) begin
                free_walk = loop_1[2:0];
            end
            if (walk_queued_setup[(setup_turn + loop_1[2:0]) % 8]) begin
                queued_walk = setup_turn + loop_1[2:0];
            end
        end
    end

    // node flags, node n = {walk, height}
    reg [63:0] node_read;
    reg [63:0] node_data;
    reg [63:0] node_zero;
    reg [63:0] node_pad;
    reg [63:0] node_lane;
    reg [63:0] node_ok;
    reg [63:0] node_installed;
    reg [1:0]  node_way [0:63];

    wire [7:0] walk_outstanding;

    generate
        for (g = 0; g < 8; g = g + 1) begin : walk_busy
            assign walk_outstanding[g] = |(node_read[8 * g +: 8] | node_pad[8 * g +: 8] | node_lane[8 * g +: 8]);
        end
    endgenerate

    // ------------------------------------------------------------------
    // walk CAM, compared in TG and used in DA
    reg [7:0] da_walk_match;

    always @(posedge clk) begin
        for (loop_2 = 0; loop_2 < 8; loop_2 = loop_2 + 1) begin
            da_walk_match[loop_2] <= tg_lookup && walk_live[loop_2] && walk_top[loop_2] == tg_top && walk_domain[loop_2] == tg_domain
                                && walk_index[loop_2] == tg_index && tg_height == 3'd0;
        end
    end

    // walk allocated in the previous cycle, for the lookup one stage behind
    reg         ahead_valid;
    reg  [2:0]  ahead_walk;
    reg  [9:0]  ahead_domain;
    reg  [19:0] ahead_index;

    // ------------------------------------------------------------------
    // DA: a lookup that was not served joins a walk, takes one, or waits
    wire [7:0]  walk_match_now;
    wire        ahead_match;
    wire        join_found;
    reg  [2:0]  join_walk;
    wire        da_miss;
    wire        held;
    wire        allocate;
    wire        nowalk_empty;
    wire [9:0]  list_nonempty;
    reg         hold_active;
    reg  [9:0]  hold_domain;

    assign walk_match_now = da_walk_match & walk_live;
    assign ahead_match = ahead_valid && ahead_domain == da_domain && ahead_index == da_index;
    assign join_found = ahead_match || |walk_match_now;
    assign da_miss = da_lookup && !da_served;
    assign nowalk_empty = !list_nonempty[LIST_NOWALK];
    assign held = hold_active && da_domain == hold_domain;
    assign allocate = da_miss && !join_found && !held && (nowalk_empty || da_queued) && |walk_free;

    always @(*) begin
        join_walk = 3'd0;
        for (loop_3 = 7; loop_3 >= 0; loop_3 = loop_3 - 1) begin
            if (walk_match_now[loop_3]) begin
                join_walk = loop_3;
            end
        end
        if (ahead_match) begin
            join_walk = ahead_walk;
        end
    end

    wire        push_valid;
    reg  [3:0]  push_list;
    wire [39:0] push_data;

    assign push_valid = da_miss;
    assign push_data = {da_increment, da_tag, da_domain, da_index, da_slot};

    always @(*) begin
        if (join_found) begin
            push_list = {1'b0, join_walk};
        end else if (held) begin
            push_list = LIST_HELD;
        end else if (allocate) begin
            push_list = {1'b0, free_walk};
        end else begin
            push_list = LIST_NOWALK;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            ahead_valid <= 1'b0;
        end else begin
            ahead_valid <= allocate;
        end
        ahead_walk <= free_walk;
        ahead_domain <= da_domain;
        ahead_index <= da_index;
    end

    // ------------------------------------------------------------------
    // request queue
    reg         read_request;
    reg  [3:0]  read_list;
    wire [39:0] read_data;
    wire        queue_pop;
    wire        concat_done;
    reg         concat_request;

    witham_walker_queue u_queue (
        .clk            (clk),
        .rst            (rst),
        .push_valid     (push_valid),
        .push_list      (push_list),
        .push_data      (push_data),
        .read_request   (read_request),
        .read_list      (read_list),
        .read_data      (read_data),
        .pop            (queue_pop),
        .concat_request (concat_request),
        .concat_done    (concat_done),
        .list_nonempty  (list_nonempty),
        .free_count     (queue_free)
    );

    // walk state array: key ID and generation for the pads of each walk
    reg         walk_info_write;
    reg  [2:0]  walk_info_address;
    reg  [21:0] walk_info_data;
    wire        walk_info_read;
    wire [45:0] walk_info;

    witham_regfile_32x46 u_walk_info (
        .clk           (clk),
        .read_enable   (walk_info_read),
        .read_address  ({2'b00, rdd_id[5:3]}),
        .read_data     (walk_info),
        .write_enable  (walk_info_write),
        .write_address ({2'b00, walk_info_address}),
        .write_data    ({24'd0, walk_info_data})
    );

    // ------------------------------------------------------------------
    // read beats: registered, then written straight into the reserved way
    reg         beat_valid;
    reg  [5:0]  beat_id;
    reg         beat_second;
    reg  [255:0] beat_data;
    reg         beat_error;
    reg  [55:0] beat_counter;
    wire        beat_consume;

    assign rdd_ready = !beat_valid || beat_consume;
    assign walk_info_read = rdd_valid && rdd_ready && !rdd_beat;

    always @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
        end else if (rdd_ready) begin
            beat_valid <= rdd_valid;
        end
        if (rdd_valid && rdd_ready) begin
            beat_id <= rdd_id;
            beat_second <= rdd_beat;
            beat_data <= rdd_data;
            beat_error <= rdd_err;
        end
    end

    wire [2:0]  beat_walk;
    wire [2:0]  beat_height;
    wire [19:0] beat_node_index;
    wire [5:0]  beat_set;
    wire [2:0]  beat_child_slot;
    wire [33:0] beat_node_key;
    wire        beat_walk_failed;
    wire        beat_zero;
    wire        beat_writes;
    wire [55:0] beat_child_counter;
    wire        beat_has_child;
    wire        beat_child_zero;
    wire        beat_needs_pad;
    wire        beat_aux_request;
    wire        beat_pad_request;

    assign beat_walk = beat_id[5:3];
    assign beat_height = beat_id[2:0];

    witham_walker_node u_beat_node (
        .top        (node_top[beat_walk]),
        .domain     (node_domain[beat_walk]),
        .leaf_index (node_index[beat_walk]),
        .height     (beat_height),
        .index      (beat_node_index),
        .set        (beat_set),
        .child_slot (beat_child_slot),
        .key        (beat_node_key)
    );

    // child counter: slots 0 to 3 from beat 0, slot 4 straddles, 5 to 7 from beat 1
    wire [511:0] beat_view;
    wire [55:0]  beat_first_counter;

    assign beat_view = {beat_data, 256'd0};
    assign beat_first_counter = beat_child_slot == 3'd4 ? {24'd0, beat_data[255:224]} : beat_data[56 * beat_child_slot[1:0] +: 56];
    assign beat_child_counter = beat_child_slot == 3'd4 ? {beat_data[23:0], beat_counter[31:0]}
                              : beat_child_slot[2] ? beat_view[56 * beat_child_slot +: 56] : beat_counter;

    assign beat_walk_failed = walk_state[beat_walk] != WALK_ACTIVE;
    assign beat_zero = node_zero[beat_id];
    assign beat_writes = !beat_walk_failed && !beat_zero;
    assign beat_has_child = beat_second && beat_height != 3'd0 && !beat_walk_failed;
    assign beat_child_zero = beat_has_child && (beat_zero || beat_child_counter == 56'd0);
    assign beat_needs_pad = beat_has_child && !beat_child_zero;
    assign beat_aux_request = beat_valid && beat_writes;
    assign beat_pad_request = beat_valid && beat_needs_pad && (!beat_writes || aux_grant);
    assign beat_consume = beat_valid && (!beat_writes || aux_grant) && (!beat_needs_pad || pad_req_ready);

    always @(posedge clk) begin
        if (beat_valid && !beat_second) begin
            beat_counter <= beat_first_counter;
        end
    end

    // ------------------------------------------------------------------
    // pads and lane starts
    wire [2:0]  pad_walk;
    wire [2:0]  pad_height;
    wire [19:0] pad_node_index;
    wire [5:0]  pad_set;
    wire [2:0]  pad_child_slot;
    wire [33:0] pad_node_key;

    assign pad_walk = pad_rsp_id[5:3];
    assign pad_height = pad_rsp_id[2:0];

    witham_walker_node u_pad_node (
        .top        (node_top[pad_walk]),
        .domain     (node_domain[pad_walk]),
        .leaf_index (node_index[pad_walk]),
        .height     (pad_height),
        .index      (pad_node_index),
        .set        (pad_set),
        .child_slot (pad_child_slot),
        .key        (pad_node_key)
    );

    reg         wb_pad_wait;
    reg         wb_mac_wait;
    reg  [5:0]  wb_id;
    reg  [1:0]  wb_way;
    reg  [5:0]  wb_set;
    reg  [55:0] wb_mac;

    reg         start_pending;
    reg  [1:0]  start_lane;
    reg         start_sign;

    wire        pad_for_writeback;
    wire        pad_drop;
    wire        pad_startable;
    wire        lane_free;
    reg  [1:0]  lane_pick;
    wire        start_aux_request;
    wire [1:0]  start_way;
    wire [5:0]  start_set;

    assign pad_for_writeback = wb_pad_wait && pad_rsp_id == wb_id;
    assign pad_drop = pad_rsp_valid && !pad_for_writeback && walk_state[pad_walk] != WALK_ACTIVE && !start_pending;
    assign pad_startable = pad_rsp_valid && !start_pending
                           && (pad_for_writeback || (walk_state[pad_walk] == WALK_ACTIVE && node_data[pad_rsp_id]));
    assign lane_free = |lane_start_ready;

    always @(*) begin
        lane_pick = 2'd0;
        for (loop_4 = MAC_LANES - 1; loop_4 >= 0; loop_4 = loop_4 - 1) begin
            if (lane_start_ready[loop_4]) begin
                lane_pick = loop_4;
            end
        end
    end

    assign start_aux_request = pad_startable && lane_free;
    assign start_way = pad_for_writeback ? wb_way : node_way[pad_rsp_id];
    assign start_set = pad_for_writeback ? wb_set : pad_set;

    generate
        for (g = 0; g < MAC_LANES; g = g + 1) begin : lane_start
            assign lane_start_valid[g] = start_pending && start_lane == g;
        end
    endgenerate

    assign lane_start_line = aux_read_line;
    assign lane_start_pad = pad_rsp_data;
    assign lane_start_id = pad_rsp_id;
    assign lane_start_sign = start_sign;
    assign pad_rsp_ready = start_pending || pad_drop;

    // ------------------------------------------------------------------
    // zero installs
    reg  [5:0]  zero_node;
    reg         zero_found;

    always @(*) begin
        zero_found = 1'b0;
        zero_node = 6'd0;
        for (loop_5 = 63; loop_5 >= 0; loop_5 = loop_5 - 1) begin
            if (node_zero[loop_5] && !node_read[loop_5] && !node_ok[loop_5] && walk_state[loop_5 / 8] == WALK_ACTIVE) begin
                zero_found = 1'b1;
                zero_node = loop_5;
            end
        end
    end

    wire [19:0] zero_node_index;
    wire [5:0]  zero_set;
    wire [2:0]  zero_child_slot;
    wire [33:0] zero_node_key;

    witham_walker_node u_zero_node (
        .top        (node_top[zero_node[5:3]]),
        .domain     (node_domain[zero_node[5:3]]),
        .leaf_index (node_index[zero_node[5:3]]),
        .height     (zero_node[2:0]),
        .index      (zero_node_index),
        .set        (zero_set),
        .child_slot (zero_child_slot),
        .key        (zero_node_key)
    );

    // ------------------------------------------------------------------
    // install top down
    reg  [5:0]  install_node;
    reg         install_found;
    wire [63:0] installed_above;

    assign installed_above = {1'b0, node_installed[63:1]};

    always @(*) begin
        install_found = 1'b0;
        install_node = 6'd0;
        for (loop_6 = 63; loop_6 >= 0; loop_6 = loop_6 - 1) begin
            if (walk_state[loop_6 / 8] == WALK_ACTIVE && walk_nodes[loop_6 / 8] && (loop_6 % 8) <= walk_last[loop_6 / 8]
                && node_ok[loop_6] && !node_installed[loop_6]
                && ((loop_6 % 8) == walk_last[loop_6 / 8] || installed_above[loop_6])) begin
                install_found = 1'b1;
                install_node = loop_6;
            end
        end
    end

    wire [19:0] install_node_index;
    wire [2:0]  install_child_slot;
    wire [33:0] install_node_key;

    witham_walker_node u_install_node (
        .top        (node_top[install_node[5:3]]),
        .domain     (node_domain[install_node[5:3]]),
        .leaf_index (node_index[install_node[5:3]]),
        .height     (install_node[2:0]),
        .index      (install_node_index),
        .set        (install_set),
        .child_slot (install_child_slot),
        .key        (install_node_key)
    );

    assign install_valid = install_found;
    assign install_way = node_way[install_node];
    assign install_keep_pending = install_node[2:0] == 3'd0 && walk_owns_leaf[install_node[5:3]]
                                  && !walk_internal[install_node[5:3]] && !walk_phase_top[install_node[5:3]];

    // ------------------------------------------------------------------
    // auxiliary port: beats first, then lane reads, zero writes, the sequencer
    reg          seq_aux_request;
    reg  [1:0]   seq_aux_way;
    reg  [5:0]   seq_aux_set;
    reg          seq_aux_high;

    wire beat_aux_selected;
    wire start_aux_selected;
    wire zero_aux_selected;
    wire seq_aux_selected;

    assign beat_aux_selected = beat_aux_request;
    assign start_aux_selected = !beat_aux_selected && start_aux_request;
    assign zero_aux_selected = !beat_aux_selected && !start_aux_request && zero_found;
    assign seq_aux_selected = !beat_aux_selected && !start_aux_request && !zero_found && seq_aux_request;

    assign aux_request = beat_aux_request || start_aux_request || zero_found || seq_aux_request;
    assign aux_write = beat_aux_selected || zero_aux_selected;
    assign aux_way = beat_aux_selected ? node_way[beat_id]
                   : start_aux_selected ? start_way
                   : zero_aux_selected ? node_way[zero_node]
                   : seq_aux_way;
    assign aux_set = beat_aux_selected ? beat_set
                   : start_aux_selected ? start_set
                   : zero_aux_selected ? zero_set
                   : seq_aux_set;
    assign aux_low = beat_aux_selected ? !beat_second : seq_aux_selected ? !seq_aux_high : 1'b1;
    assign aux_high = beat_aux_selected ? beat_second : seq_aux_selected ? seq_aux_high : 1'b1;
    assign aux_write_data = zero_aux_selected ? 256'd0 : beat_data;

    wire start_granted;
    wire zero_granted;
    wire seq_aux_granted;

    assign start_granted = start_aux_selected && aux_grant;
    assign zero_granted = zero_aux_selected && aux_grant;
    assign seq_aux_granted = seq_aux_selected && aux_grant;

    always @(posedge clk) begin
        if (rst) begin
            start_pending <= 1'b0;
        end else begin
            start_pending <= start_granted;
        end
        if (start_granted) begin
            start_lane <= lane_pick;
            start_sign <= pad_for_writeback;
        end
    end

    // ------------------------------------------------------------------
    // lane results
    reg [63:0] done_ok_set;
    reg [63:0] done_clear;
    reg [7:0]  done_fail;
    reg        wb_mac_done;
    reg [55:0] wb_mac_value;

    always @(*) begin
        done_ok_set = 64'd0;
        done_clear = 64'd0;
        done_fail = 8'd0;
        wb_mac_done = 1'b0;
        wb_mac_value = 56'd0;
        for (loop_7 = 0; loop_7 < MAC_LANES; loop_7 = loop_7 + 1) begin
            if (lane_done_valid[loop_7]) begin
                if (wb_mac_wait && lane_done_id[6 * loop_7 +: 6] == wb_id) begin
                    wb_mac_done = 1'b1;
                    wb_mac_value = lane_done_mac[56 * loop_7 +: 56];
                end else begin
                    done_clear[lane_done_id[6 * loop_7 +: 6]] = 1'b1;
                    if (lane_done_ok[loop_7]) begin
                        done_ok_set[lane_done_id[6 * loop_7 +: 6]] = 1'b1;
                    end else begin
                        done_fail[lane_done_id[6 * loop_7 + 3 +: 3]] = 1'b1;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // sequencer outputs, driven from its state machine below
    reg          seq_token_want;
    reg          seq_token_increment;
    reg  [2:0]   seq_token_kind;
    reg          seq_token_top;
    reg  [9:0]   seq_token_domain;
    reg  [2:0]   seq_token_height;
    reg  [19:0]  seq_token_index;
    reg  [2:0]   seq_token_slot;
    reg  [5:0]   seq_token_tag;
    reg  [1:0]   seq_token_status;
    reg  [55:0]  seq_token_value;

    reg          seq_state_want;
    reg  [2:0]   seq_state_op;
    reg  [1:0]   seq_state_way;
    reg  [5:0]   seq_state_set;

    reg          seq_pad_want;
    reg  [5:0]   seq_pad_key;
    reg  [127:0] seq_pad_nonce;
    reg  [5:0]   seq_pad_id;

    // finish engine outputs
    reg          fin_token_want;
    reg          fin_state_want;
    reg  [2:0]   fin_state_op;
    reg  [1:0]   fin_state_way;
    reg  [5:0]   fin_state_set;

    // ------------------------------------------------------------------
    // token arbitration: the owner holds its token until granted
    reg token_owner;
    wire [2:0]  fin_token_kind;
    wire        fin_token_top;
    wire [2:0]  fin_token_height;
    wire        fin_token_increment;
    wire        fin_token_queued;
    wire [5:0]  fin_token_tag;
    wire [9:0]  fin_token_domain;
    wire [19:0] fin_token_index;
    wire [2:0]  fin_token_slot;
    wire [1:0]  fin_token_status;
    wire        seq_token_granted;
    wire        fin_token_granted;

    assign token_request = token_owner ? fin_token_want : seq_token_want;
    assign seq_token_granted = token_grant && !token_owner;
    assign fin_token_granted = token_grant && token_owner;

    always @(posedge clk) begin
        if (rst) begin
            token_owner <= 1'b0;
        end else if (token_grant || !token_request) begin
            if (token_owner ? seq_token_want : fin_token_want) begin
                token_owner <= !token_owner;
            end
        end
    end

    assign token_kind = token_owner ? fin_token_kind : seq_token_kind;
    assign token_increment = token_owner ? fin_token_increment : seq_token_increment;
    assign token_queued = token_owner ? fin_token_queued : 1'b0;
    assign token_tag = token_owner ? fin_token_tag : seq_token_tag;
    assign token_top = token_owner ? fin_token_top : seq_token_top;
    assign token_domain = token_owner ? fin_token_domain : seq_token_domain;
    assign token_height = token_owner ? fin_token_height : seq_token_height;
    assign token_index = token_owner ? fin_token_index : seq_token_index;
    assign token_slot = token_owner ? fin_token_slot : seq_token_slot;
    assign token_status = token_owner ? fin_token_status : seq_token_status;
    assign token_value = token_owner ? 56'd0 : seq_token_value;

    // state operations: the sequencer first
    wire fin_state_granted;

    assign state_valid = seq_state_want || fin_state_want;
    assign state_op = seq_state_want ? seq_state_op : fin_state_op;
    assign state_way = seq_state_want ? seq_state_way : fin_state_way;
    assign state_set = seq_state_want ? seq_state_set : fin_state_set;
    assign fin_state_granted = fin_state_want && !seq_state_want;

    // pad requests: beats first
    wire seq_pad_granted;

    assign pad_req_valid = beat_pad_request || seq_pad_want;
    assign pad_req_key = beat_pad_request ? walk_info[21:16] : seq_pad_key;
    assign pad_req_nonce = beat_pad_request
                           ? {node_top[beat_walk], node_domain[beat_walk], beat_height - 3'd1,
                              node_index[beat_walk] >> (3 * beat_height - 3), beat_child_counter,
                              walk_info[15:0], 22'd0}
                           : seq_pad_nonce;
    assign pad_req_id = beat_pad_request ? beat_id - 6'd1 : seq_pad_id;
    assign seq_pad_granted = seq_pad_want && !beat_pad_request && pad_req_ready;

    // ------------------------------------------------------------------
    // outstanding write-backs: a read of the same key waits for its write's B
    reg  [33:0] guard_key [0:7];
    reg  [7:0]  guard_used;
    reg  [2:0]  guard_head;
    reg  [2:0]  guard_tail;
    wire        guard_push;
    wire        guard_full;
    reg  [33:0] guard_probe;
    reg         guard_hit;

    assign guard_full = &guard_used;

    always @(*) begin
        guard_hit = 1'b0;
        for (loop_8 = 0; loop_8 < 8; loop_8 = loop_8 + 1) begin
            if (guard_used[loop_8] && guard_key[loop_8] == guard_probe) begin
                guard_hit = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            guard_used <= 8'd0;
            guard_head <= 3'd0;
            guard_tail <= 3'd0;
        end else begin
            if (guard_push) begin
                guard_used[guard_tail] <= 1'b1;
                guard_tail <= guard_tail + 3'd1;
            end
            if (wrd_valid) begin
                guard_used[guard_head] <= 1'b0;
                guard_head <= guard_head + 3'd1;
            end
        end
        if (guard_push) begin
            guard_key[guard_tail] <= wr_key;
        end
    end

    // ------------------------------------------------------------------
    // sequencer
    localparam SQ_IDLE          = 7'd0;
    localparam SQ_ROOT_LOOKUP   = 7'd1;
    localparam SQ_ROOT_WAIT     = 7'd2;
    localparam SQ_ROOT_READ     = 7'd3;
    localparam SQ_PROBE         = 7'd4;
    localparam SQ_DECIDE        = 7'd5;
    localparam SQ_SCAN          = 7'd6;
    localparam SQ_SCAN_WAIT     = 7'd7;
    localparam SQ_CHOOSE        = 7'd8;
    localparam SQ_EVICT         = 7'd9;
    localparam SQ_DRAIN         = 7'd10;
    localparam SQ_PARENT_DOWN   = 7'd11;
    localparam SQ_RESERVE       = 7'd12;
    localparam SQ_RESERVE_UP    = 7'd13;
    localparam SQ_RESERVE_TOUCH = 7'd14;
    localparam SQ_GIVE_BACK     = 7'd15;
    localparam SQ_GIVE_PARENT   = 7'd16;
    localparam SQ_ISSUE         = 7'd17;
    localparam SQ_READ          = 7'd18;
    localparam SQ_WB_LOOKUP     = 7'd19;
    localparam SQ_WB_WAIT       = 7'd20;
    localparam SQ_WB_ENTRY      = 7'd21;
    localparam SQ_WB_PARENT     = 7'd22;
    localparam SQ_WB_INCREMENT  = 7'd23;
    localparam SQ_WB_PAD        = 7'd24;
    localparam SQ_WB_MAC        = 7'd25;
    localparam SQ_WB_READ_LOW   = 7'd26;
    localparam SQ_WB_SEND_LOW   = 7'd27;
    localparam SQ_WB_READ_HIGH  = 7'd28;
    localparam SQ_WB_SEND_HIGH  = 7'd29;
    localparam SQ_CFG_LOOKUP    = 7'd30;
    localparam SQ_CFG_WAIT      = 7'd31;
    localparam SQ_CFG_ENTRY     = 7'd32;
    localparam SQ_CFG_APPLY     = 7'd33;
    localparam SQ_CFG_SCAN      = 7'd34;
    localparam SQ_CFG_SCAN_WAIT = 7'd35;
    localparam SQ_CFG_DROP      = 7'd36;
    localparam SQ_CFG_WRITE     = 7'd37;
    localparam SQ_CFG_RESPOND   = 7'd38;
    localparam SQ_CFG_RELEASE   = 7'd39;
    localparam SQ_WB_CAPTURE_LOW  = 7'd40;
    localparam SQ_WB_CAPTURE_HIGH = 7'd41;
    localparam SQ_NO_WAY        = 7'd42;
    localparam SQ_DFS_STEP      = 7'd43;
    localparam SQ_DFS_SELF      = 7'd44;
    localparam SQ_DFS_CHILD     = 7'd45;
    localparam SQ_DFS_CHILD_HIT = 7'd46;
    localparam SQ_DFS_UP        = 7'd47;
    localparam SQ_DFS_NEXT      = 7'd48;
    localparam SQ_FILL_ROOT     = 7'd49;
    localparam SQ_FILL_ENTRY    = 7'd50;
    localparam SQ_FILL_CHECK    = 7'd51;
    localparam SQ_FILL_CLAIM    = 7'd52;
    localparam SQ_TOP_NEED      = 7'd53;
    localparam SQ_SPILL_PICK    = 7'd54;
    localparam SQ_SPILL_READ    = 7'd55;
    localparam SQ_SPILL_ROOT    = 7'd56;
    localparam SQ_SPILL_REREAD  = 7'd57;
    localparam SQ_SPILL_RECORD  = 7'd58;
    localparam SQ_SPILL_TOP     = 7'd59;
    localparam SQ_SPILL_SET     = 7'd60;
    localparam SQ_SPILL_FREE    = 7'd61;
    localparam SQ_SPILL_WAIT    = 7'd62;
    localparam SQ_WAIT_TOP      = 7'd63;
    localparam SQ_CLEAN         = 7'd64;
    localparam SQ_CLEAN_DRAIN   = 7'd65;
    localparam SQ_DFS_SELF_CHECK = 7'd66;
    localparam SQ_RP_PROBE      = 7'd67;
    localparam SQ_RP_FETCH      = 7'd68;
    localparam SQ_RP_ROOT_NODE  = 7'd69;
    localparam SQ_RP_COMMIT     = 7'd70;

    reg  [6:0]   seq;
    reg  [6:0]   seq_return;
    reg  [2:0]   seq_walk;
    reg          seq_top;
    reg  [9:0]   seq_domain;
    reg  [19:0]  seq_index;
    reg  [3:0]   seq_depth;
    reg  [5:0]   seq_key_id;
    reg  [15:0]  seq_generation;
    reg  [55:0]  seq_root;
    reg  [6:0]   seq_root_index;
    reg  [2:0]   seq_height;
    reg  [3:0]   probe_issued;
    reg  [3:0]   probe_count;
    reg          probe_found;
    reg  [2:0]   probe_height;
    reg  [1:0]   probe_way;
    reg  [55:0]  probe_counter;
    reg          probe_blocked;
    reg  [2:0]   seq_last;
    reg  [55:0]  seq_top_counter;
    reg  [111:0] scan_tags;
    reg  [2:0]   drain_count;
    reg  [1:0]   seq_way;
    reg  [6:0]   evict_next;
    reg  [6:0]   dfs_done_next;
    reg  [6:0]   dfs_abort_next;
    reg          dfs_clean;
    reg          wb_given;

    // domain root fill and spill through the top tree
    reg          fill_config;
    reg  [9:0]   fill_domain;
    reg  [55:0]  fill_root;
    reg  [63:0]  fill_entry;
    reg  [7:0]   top_need_index;
    reg  [6:0]   spill_pointer;
    reg  [6:0]   spill_index;
    reg  [9:0]   spill_domain;
    reg  [55:0]  spill_root;
    reg  [63:0]  spill_entry;
    reg          spill_entry_done;
    reg          top_fail_valid;
    reg  [7:0]   top_fail_index;
    reg  [1:0]   top_fail_status;
    reg          config_turn;
    reg          seq_config;

    // descendant eviction, depth first below the line that must go
    reg          dfs_top;
    reg  [9:0]   dfs_domain;
    reg  [2:0]   dfs_height;
    reg  [19:0]  dfs_index;
    reg  [3:0]   dfs_child;
    reg  [2:0]   dfs_root_height;
    reg  [1:0]   dfs_root_way;
    reg  [5:0]   dfs_root_set;
    reg  [1:0]   dfs_hit_way;

    // write-back
    reg          wb_top;
    reg  [9:0]   wb_domain;
    reg  [2:0]   wb_height;
    reg  [19:0]  wb_index;
    reg  [5:0]   wb_key_id;
    reg  [15:0]  wb_generation;
    reg  [3:0]   wb_depth;
    reg  [55:0]  wb_root;
    reg  [63:0]  wb_entry;
    reg  [6:0]   wb_root_index;
    reg  [55:0]  wb_counter;
    reg          wr_valid_q;
    reg          wr_beat_q;
    reg  [255:0] wr_data_q;

    // configuration
    reg          cfg_active;
    reg  [2:0]   cfg_opcode;
    reg  [5:0]   cfg_tag;
    reg  [9:0]   cfg_domain;
    reg  [55:0]  cfg_payload;
    reg          cfg_new;
    reg  [6:0]   cfg_index;
    reg  [63:0]  cfg_entry;
    reg  [55:0]  cfg_root;
    reg  [1:0]   cfg_status;
    reg  [55:0]  cfg_value;
    reg  [5:0]   cfg_set;
    reg  [1:0]   cfg_way;

    // path node at the sequencer's current height
    wire [19:0]  seq_node_index;
    wire [5:0]   seq_node_set;
    wire [2:0]   seq_node_child_slot;
    wire [33:0]  seq_node_key;

    witham_walker_node u_seq_node (
        .top        (seq_top),
        .domain     (seq_domain),
        .leaf_index (seq_index),
        .height     (seq_height),
        .index      (seq_node_index),
        .set        (seq_node_set),
        .child_slot (seq_node_child_slot),
        .key        (seq_node_key)
    );

    // the node above the current height, parent of a reservation
    wire [19:0]  seq_parent_index;
    wire [5:0]   seq_parent_set;
    wire [2:0]   seq_parent_child_slot;
    wire [33:0]  seq_parent_key;

    witham_walker_node u_seq_parent (
        .top        (seq_top),
        .domain     (seq_domain),
        .leaf_index (seq_index),
        .height     (seq_height + 3'd1),
        .index      (seq_parent_index),
        .set        (seq_parent_set),
        .child_slot (seq_parent_child_slot),
        .key        (seq_parent_key)
    );

    // keys of the four lines of the set being reserved, from tag and set
    wire [19:0]  way_index [0:3];
    wire [3:0]   way_on_path;
    wire [3:0]   way_inner;

    generate
        for (g = 0; g < 4; g = g + 1) begin : scanned_way
            wire [27:0] tag;
            wire [5:0]  index_low;
            wire [19:0] path_index;

            assign tag = scan_tags[28 * g +: 28];

            witham_node_cache_set u_index (
                .top       (tag[27]),
                .domain    (tag[26:17]),
                .height    (tag[16:14]),
                .index_low (seq_node_set),
                .set       (index_low)
            );

            assign way_index[g] = {tag[13:0], index_low};
            assign path_index = seq_index >> (3 * tag[16:14]);
            assign way_on_path[g] = tag[27] == seq_top && tag[26:17] == seq_domain && path_index == way_index[g];
            assign way_inner[g] = tag[16:14] != 3'd0;
        end
    endgenerate

    // sets of the descendant search
    wire [19:0]  dfs_child_index;
    wire [5:0]   dfs_child_set;
    wire [5:0]   dfs_set;

    assign dfs_child_index = {dfs_index[16:0], dfs_child[2:0]};

    witham_node_cache_set u_dfs_child_set (
        .top       (dfs_top),
        .domain    (dfs_domain),
        .height    (dfs_height - 3'd1),
        .index_low (dfs_child_index[5:0]),
        .set       (dfs_child_set)
    );

    witham_node_cache_set u_dfs_set (
        .top       (dfs_top),
        .domain    (dfs_domain),
        .height    (dfs_height),
        .index_low (dfs_index[5:0]),
        .set       (dfs_set)
    );

    // index whose leaf of domain 0 falls in the set being scanned
    wire [5:0]   cfg_scan_index;

    witham_node_cache_set u_scan_index (
        .top       (1'b0),
        .domain    (10'd0),
        .height    (3'd0),
        .index_low (cfg_set),
        .set       (cfg_scan_index)
    );

    // way choice in the set being reserved
    wire [3:0] way_free;
    wire [3:0] way_evictable;
    wire [3:0] way_excluded;
    wire [1:0] order_way;
    reg  [1:0] free_way;
    reg  [1:0] evict_way;

    assign query_set = (seq == SQ_DRAIN || seq == SQ_DFS_SELF_CHECK) ? wb_set : seq == SQ_DFS_CHILD_HIT ? dfs_child_set : seq_node_set;
    assign way_free = ~query_valid & ~query_pending;
    assign way_excluded = (seq_height == seq_last && probe_found && seq_parent_set == seq_node_set)
                          ? (4'b0001 << probe_way) : 4'b0000;
    assign way_evictable = query_valid & ~query_pending & query_childless & ~way_excluded;
    assign order_way = query_order[0] ? {1'b1, query_order[2]} : {1'b0, query_order[1]};

    wire [3:0] way_subtree;
    reg  [1:0] subtree_way;

    assign way_subtree = query_valid & ~query_pending & ~way_on_path & way_inner;

    always @(*) begin
        subtree_way = 2'd0;
        for (loop_9 = 3; loop_9 >= 0; loop_9 = loop_9 - 1) begin
            if (way_subtree[loop_9] && (!way_subtree[subtree_way] || scan_tags[28 * loop_9 + 14 +: 3] <= scan_tags[28 * subtree_way + 14 +: 3])) begin
                subtree_way = loop_9;
            end
        end
    end

    always @(*) begin
        free_way = 2'd0;
        evict_way = 2'd0;
        for (loop_10 = 3; loop_10 >= 0; loop_10 = loop_10 - 1) begin
            if (way_free[loop_10]) begin
                free_way = loop_10;
            end
            if (way_evictable[loop_10]) begin
                evict_way = loop_10;
            end
        end
        if (way_evictable[order_way]) begin
            evict_way = order_way;
        end
    end

    // walk whose IDs a write-back may use
    reg [2:0] wb_walk;
    reg       wb_walk_found;

    always @(*) begin
        wb_walk_found = 1'b0;
        wb_walk = 3'd0;
        for (loop_11 = 7; loop_11 >= 0; loop_11 = loop_11 - 1) begin
            if (walk_state[loop_11] != WALK_ACTIVE && !walk_outstanding[loop_11]) begin
                wb_walk_found = 1'b1;
                wb_walk = loop_11[2:0];
            end
        end
        if (!seq_config) begin
            wb_walk_found = 1'b1;
            wb_walk = seq_walk;
        end
    end

    // configuration drain: no walk of the held domain is left
    wire [7:0] walk_of_hold;
    wire       hold_drained;

    generate
        for (g = 0; g < 8; g = g + 1) begin : hold_walks
            assign walk_of_hold[g] = walk_live[g] && !walk_top[g] && walk_domain[g] == hold_domain;
        end
    endgenerate

    assign hold_drained = !(|walk_of_hold);

    // sequencer choice in IDLE: configuration and walk setups take turns
    wire idle_latch;
    wire idle_config;
    wire idle_walk;

    assign idle_latch = seq == SQ_IDLE && config_valid && !cfg_active && !concat_request;
    assign idle_config = seq == SQ_IDLE && !idle_latch && cfg_active && hold_drained
                         && (config_turn || !(|walk_queued_setup));
    assign idle_walk = seq == SQ_IDLE && !idle_latch && !idle_config && |walk_queued_setup;

    // top walks: one per top leaf, started by the sequencer
    wire [7:0] top_walk_match;
    wire       top_walk_exists;
    wire       top_need_fail;
    wire       seq_allocate;

    generate
        for (g = 0; g < 8; g = g + 1) begin : top_walks
            assign top_walk_match[g] = walk_live[g] && node_top[g] && node_index[g][7:0] == top_need_index;
        end
    endgenerate

    assign top_walk_exists = |top_walk_match;
    assign top_need_fail = top_fail_valid && top_fail_index == top_need_index;
    assign seq_allocate = seq == SQ_TOP_NEED && fill_config && !top_need_fail && !top_walk_exists && |walk_free && !allocate;

    // a re-parent whose subtree root is not cached fetches it with a walk of leaf 0
    wire seq_allocate_root;

    assign seq_allocate_root = seq == SQ_RP_FETCH && |walk_free && !allocate;

    // spill candidate: a resident domain with no walk in flight
    wire [9:0] spill_candidate;
    wire [7:0] spill_candidate_walks;
    wire       spill_candidate_free;

    assign spill_candidate = root_entry_domains[10 * spill_pointer +: 10];

    generate
        for (g = 0; g < 8; g = g + 1) begin : spill_walks
            assign spill_candidate_walks[g] = walk_live[g] && !walk_top[g] && walk_domain[g] == spill_candidate;
        end
    endgenerate

    assign spill_candidate_free = root_entry_used[spill_pointer] && !(|spill_candidate_walks)
                                  && !(hold_active && hold_domain == spill_candidate) && spill_candidate != fill_domain;

    wire [5:0] spill_root_set;
    wire [5:0] rp_root_set;

    witham_node_cache_set u_reparent_root_set (
        .top       (1'b0),
        .domain    (cfg_domain),
        .height    (cfg_entry[10:8] - 3'd1),
        .index_low (6'd0),
        .set       (rp_root_set)
    );

    witham_node_cache_set u_spill_root_set (
        .top       (1'b0),
        .domain    (spill_domain),
        .height    (spill_entry[10:8] - 3'd1),
        .index_low (6'd0),
        .set       (spill_root_set)
    );

    // domain entry fields; a top walk has key ID 0, generation 0 and depth 3
    wire [63:0]  setup_entry;
    wire [55:0]  setup_root;
    wire [5:0]   entry_key;
    wire [3:0]   entry_depth;
    wire [15:0]  entry_generation;
    wire         setup_live;
    wire [5:0]   setup_key;
    wire [3:0]   setup_depth;
    wire [15:0]  setup_generation;

    assign entry_key = root_read_entry[7:2];
    assign entry_depth = root_read_entry[11:8];
    assign entry_generation = root_read_entry[27:12];
    assign setup_entry = seq_top ? {52'd0, 4'd3, 6'd0, 2'b01} : root_read_entry;
    assign setup_root = seq_top ? top_counter : root_read_root;
    assign setup_live = setup_entry[0];
    assign setup_key = setup_entry[7:2];
    assign setup_depth = setup_entry[11:8];
    assign setup_generation = setup_entry[27:12];

    // range: leaf index below 8^(depth-1)
    wire [22:0]  range_limit;
    wire         in_range;

    assign range_limit = 23'd1 << (3 * setup_depth - 3);
    assign in_range = seq_top || {3'd0, seq_index} < range_limit;

    // sequencer root store and memory commands
    reg          seq_root_lookup;
    reg  [9:0]   seq_root_domain;
    reg          seq_root_read;
    reg  [6:0]   seq_root_read_index;
    reg          seq_write_root;
    reg          seq_write_entry;
    reg  [6:0]   seq_write_index;
    reg  [55:0]  seq_write_root_value;
    reg  [63:0]  seq_write_entry_value;
    reg          seq_claim;
    reg          seq_top_increment;
    reg          seq_read_want;

    assign root_lookup_valid = seq_root_lookup;
    assign root_lookup_domain = seq_root_domain;
    assign root_read_valid = seq_root_read;
    assign root_read_index = seq_root_read_index;
    assign root_write_root_valid = seq_write_root;
    assign root_write_entry_valid = seq_write_entry;
    assign root_write_index = seq_write_index;
    assign root_write_root = seq_write_root_value;
    assign root_write_entry = seq_write_entry_value;
    assign root_claim_valid = seq_claim;
    assign root_claim_index = seq_write_index;
    assign root_claim_domain = seq == SQ_FILL_CLAIM ? fill_domain : cfg_domain;
    assign root_release_valid = seq == SQ_SPILL_FREE;
    assign root_release_index = spill_index;
    assign top_increment = seq_top_increment;
    assign top_slot = seq == SQ_WB_PARENT ? wb_index[1:0] : seq_index[7:6];

    assign rd_valid = seq_read_want && !guard_hit;
    assign rd_key = seq_node_key;
    assign rd_id = {seq_walk, seq_height};

    assign wr_valid = wr_valid_q;
    assign wr_key = {wb_top, wb_domain, wb_height, wb_index};
    assign wr_beat = wr_beat_q;
    assign wr_data = wr_data_q;
    assign guard_push = wr_valid_q && wr_ready && !wr_beat_q;

    always @(*) begin
        guard_probe = seq_node_key;
    end

    assign config_take = seq == SQ_CFG_RELEASE;
    assign port_hold = list_nonempty[LIST_NOWALK] || concat_request;

    // combinational requests of each sequencer state
    always @(*) begin
        seq_token_want = 1'b0;
        seq_token_increment = 1'b0;
        seq_token_kind = KIND_PROBE;
        seq_token_top = seq_top;
        seq_token_domain = seq_domain;
        seq_token_height = seq_height;
        seq_token_index = seq_node_index;
        seq_token_slot = seq_node_child_slot;
        seq_token_tag = cfg_tag;
        seq_token_status = cfg_status;
        seq_token_value = 56'd0;
        seq_state_want = 1'b0;
        seq_state_op = OP_INVALIDATE;
        seq_state_way = wb_way;
        seq_state_set = wb_set;
        seq_pad_want = 1'b0;
        seq_pad_key = seq_key_id;
        seq_pad_nonce = {seq_node_key, seq_top_counter, seq_generation, 22'd0};
        seq_pad_id = {seq_walk, seq_height};
        seq_aux_request = 1'b0;
        seq_aux_way = wb_way;
        seq_aux_set = wb_set;
        seq_aux_high = 1'b0;
        seq_root_lookup = 1'b0;
        seq_root_domain = seq_domain;
        seq_root_read = 1'b0;
        seq_root_read_index = root_lookup_index;
        seq_write_root = 1'b0;
        seq_write_entry = 1'b0;
        seq_write_index = wb_root_index;
        seq_write_root_value = wb_root + 56'd1;
        seq_write_entry_value = wb_entry | 64'd2;
        seq_claim = 1'b0;
        seq_top_increment = 1'b0;
        seq_read_want = 1'b0;
        case (seq)
            SQ_ROOT_LOOKUP: begin
                seq_root_lookup = !seq_top;
            end
            SQ_FILL_ROOT, SQ_FILL_ENTRY: begin
                seq_token_want = probe_issued == 4'd0;
                seq_token_kind = KIND_PROBE;
                seq_token_top = 1'b1;
                seq_token_domain = 10'd0;
                seq_token_height = 3'd0;
                seq_token_index = {12'd0, fill_domain[9:2]};
                seq_token_slot = {fill_domain[1:0], seq == SQ_FILL_ENTRY};
            end
            SQ_FILL_CLAIM: begin
                seq_write_root = 1'b1;
                seq_write_entry = 1'b1;
                seq_write_index = root_free_index;
                seq_write_root_value = fill_root;
                seq_write_entry_value = fill_entry;
                seq_claim = 1'b1;
            end
            SQ_SPILL_READ, SQ_SPILL_REREAD: begin
                seq_root_read = 1'b1;
                seq_root_read_index = spill_index;
            end
            SQ_SPILL_ROOT: begin
                seq_token_want = probe_issued == 4'd0;
                seq_token_kind = KIND_PROBE;
                seq_token_top = 1'b0;
                seq_token_domain = spill_domain;
                seq_token_height = spill_entry[10:8] - 3'd1;
                seq_token_index = 20'd0;
                seq_token_slot = 3'd0;
            end
            SQ_SPILL_TOP, SQ_SPILL_SET: begin
                seq_token_want = probe_issued == 4'd0;
                seq_token_kind = seq == SQ_SPILL_SET ? KIND_INCREMENT : KIND_PROBE;
                seq_token_increment = seq == SQ_SPILL_SET;
                seq_token_top = 1'b1;
                seq_token_domain = 10'd0;
                seq_token_height = 3'd0;
                seq_token_index = {12'd0, spill_domain[9:2]};
                seq_token_slot = {spill_domain[1:0], spill_entry_done};
                seq_token_value = spill_entry_done ? spill_entry[55:0] : spill_root;
            end
            SQ_ROOT_WAIT: begin
                seq_root_read = root_lookup_done && root_lookup_hit;
            end
            SQ_PROBE: begin
                seq_token_want = probe_issued < seq_depth;
                seq_token_kind = KIND_PROBE;
            end
            SQ_SCAN: begin
                seq_token_want = 1'b1;
                seq_token_kind = KIND_SCAN;
            end
            SQ_EVICT: begin
                seq_state_want = 1'b1;
                seq_state_op = OP_INVALIDATE;
            end
            SQ_CLEAN: begin
                seq_state_want = 1'b1;
                seq_state_op = OP_CLEAN;
            end
            SQ_RP_PROBE: begin
                seq_token_want = probe_issued == 4'd0;
                seq_token_kind = KIND_PROBE;
                seq_token_top = 1'b0;
                seq_token_domain = cfg_domain;
                seq_token_height = cfg_entry[10:8] - 3'd1;
                seq_token_index = 20'd0;
                seq_token_slot = 3'd0;
            end
            SQ_RP_COMMIT: begin
                seq_write_root = 1'b1;
                seq_write_entry = 1'b1;
                seq_write_index = cfg_index;
                seq_write_root_value = cfg_payload;
                seq_write_entry_value = cfg_entry | 64'd2;
            end
            SQ_DFS_CHILD: begin
                seq_token_want = probe_issued == 4'd0;
                seq_token_kind = KIND_PROBE;
                seq_token_top = dfs_top;
                seq_token_domain = dfs_domain;
                seq_token_height = dfs_height - 3'd1;
                seq_token_index = dfs_child_index;
                seq_token_slot = 3'd0;
            end
            SQ_DFS_SELF: begin
                seq_token_want = probe_issued == 4'd0;
                seq_token_kind = KIND_PROBE;
                seq_token_top = dfs_top;
                seq_token_domain = dfs_domain;
                seq_token_height = dfs_height;
                seq_token_index = dfs_index;
                seq_token_slot = 3'd0;
            end
            SQ_RESERVE: begin
                seq_token_want = 1'b1;
                seq_token_kind = KIND_RESERVE;
                seq_token_value = {54'd0, seq_way};
            end
            SQ_RESERVE_UP: begin
                seq_state_want = seq_height != seq_last || probe_found;
                seq_state_op = OP_PARENT;
                seq_state_way = seq_height == seq_last ? probe_way : node_way[{seq_walk, seq_height + 3'd1}];
                seq_state_set = seq_parent_set;
            end
            SQ_RESERVE_TOUCH: begin
                seq_state_want = 1'b1;
                seq_state_op = OP_TOUCH;
                seq_state_way = seq_way;
                seq_state_set = seq_node_set;
            end
            SQ_GIVE_BACK: begin
                seq_state_want = 1'b1;
                seq_state_op = OP_INVALIDATE;
                seq_state_way = node_way[{seq_walk, seq_height}];
                seq_state_set = seq_node_set;
            end
            SQ_ISSUE: begin
                seq_pad_want = 1'b1;
            end
            SQ_READ: begin
                seq_read_want = 1'b1;
            end
            SQ_WB_LOOKUP: begin
                seq_root_lookup = !wb_top && wb_walk_found;
                seq_root_domain = wb_domain;
            end
            SQ_WB_WAIT: begin
                seq_root_read = root_lookup_done;
            end
            SQ_WB_PARENT: begin
                if (wb_given) begin
                end else if (wb_height == wb_depth - 4'd1) begin
                    seq_top_increment = wb_top;
                    seq_write_root = !wb_top;
                    seq_write_entry = !wb_top;
                end else begin
                    seq_write_entry = !wb_top;
                end
            end
            SQ_WB_INCREMENT: begin
                seq_token_want = probe_issued == 4'd0;
                seq_token_kind = KIND_INCREMENT;
                seq_token_top = wb_top;
                seq_token_domain = wb_domain;
                seq_token_height = wb_height + 3'd1;
                seq_token_index = {3'd0, wb_index[19:3]};
                seq_token_slot = wb_index[2:0];
            end
            SQ_WB_PAD: begin
                seq_pad_want = 1'b1;
                seq_pad_key = wb_key_id;
                seq_pad_nonce = {wb_top, wb_domain, wb_height, wb_index, wb_counter, wb_generation, 22'd0};
                seq_pad_id = wb_id;
            end
            SQ_WB_READ_LOW: begin
                seq_aux_request = 1'b1;
                seq_aux_high = 1'b0;
            end
            SQ_WB_READ_HIGH: begin
                seq_aux_request = 1'b1;
                seq_aux_high = 1'b1;
            end
            SQ_CFG_LOOKUP: begin
                seq_root_lookup = 1'b1;
                seq_root_domain = cfg_domain;
            end
            SQ_CFG_WAIT: begin
                seq_root_read = root_lookup_done && root_lookup_hit;
            end
            SQ_CFG_SCAN: begin
                seq_token_want = 1'b1;
                seq_token_kind = KIND_SCAN;
                seq_token_top = 1'b0;
                seq_token_domain = 10'd0;
                seq_token_height = 3'd0;
                seq_token_index = {14'd0, cfg_scan_index};
            end
            SQ_CFG_DROP: begin
                seq_state_want = scan_tags[28 * cfg_way + 27] == 1'b0 && scan_tags[28 * cfg_way + 17 +: 10] == cfg_domain;
                seq_state_op = OP_INVALIDATE;
                seq_state_way = cfg_way;
                seq_state_set = cfg_set;
            end
            SQ_CFG_WRITE: begin
                seq_write_root = cfg_status == STATUS_OK;
                seq_write_entry = cfg_status == STATUS_OK;
                seq_write_index = cfg_index;
                seq_write_root_value = cfg_root;
                seq_write_entry_value = cfg_entry;
                seq_claim = cfg_status == STATUS_OK && cfg_new;
            end
            SQ_CFG_RESPOND: begin
                seq_token_want = 1'b1;
                seq_token_kind = KIND_RESPONSE;
                seq_token_tag = cfg_tag;
                seq_token_status = cfg_status;
                seq_token_value = cfg_value;
            end
            default: begin
            end
        endcase
    end

    // sequencer state machine
    reg [7:0] walk_setup_done;
    reg [7:0] walk_setup_retry;
    reg [7:0] walk_setup_refused;
    reg [7:0] walk_setup_present;
    reg [7:0] walk_setup_failed;
    reg [7:0] walk_setup_phase;
    reg       seq_mark_zero;
    reg       seq_mark_read;
    reg       seq_mark_pad;
    reg       seq_set_way;

    always @(posedge clk) begin
        walk_info_write <= 1'b0;
        if (rst) begin
            seq <= SQ_IDLE;
            setup_turn <= 3'd0;
            config_turn <= 1'b0;
            seq_config <= 1'b0;
            spill_pointer <= 7'd0;
            fill_domain <= 10'd0;
            cfg_active <= 1'b0;
            hold_active <= 1'b0;
            concat_request <= 1'b0;
            wr_valid_q <= 1'b0;
            wb_given <= 1'b0;
            wb_pad_wait <= 1'b0;
            wb_mac_wait <= 1'b0;
            reparent_pending <= 1'b0;
            reparent_domain <= 10'd0;
        end else begin
            if (concat_done) begin
                concat_request <= 1'b0;
            end
            if (wb_mac_done) begin
                wb_mac_wait <= 1'b0;
                wb_mac <= wb_mac_value;
            end
            if (start_granted && pad_for_writeback) begin
                wb_pad_wait <= 1'b0;
                wb_mac_wait <= 1'b1;
            end
            case (seq)
                SQ_IDLE: begin
                    if (idle_latch) begin
                        cfg_active <= 1'b1;
                        hold_active <= 1'b1;
                        hold_domain <= config_domain;
                        cfg_opcode <= config_opcode;
                        cfg_tag <= config_tag;
                        cfg_domain <= config_domain;
                        cfg_payload <= config_payload;
                    end else if (idle_config) begin
                        config_turn <= 1'b0;
                        seq_config <= 1'b1;
                        seq <= SQ_CFG_LOOKUP;
                    end else if (idle_walk) begin
                        config_turn <= 1'b1;
                        seq_config <= 1'b0;
                        setup_turn <= queued_walk + 3'd1;
                        seq_walk <= queued_walk;
                        seq_top <= node_top[queued_walk];
                        seq_domain <= node_domain[queued_walk];
                        seq_index <= node_index[queued_walk];
                        seq <= SQ_ROOT_LOOKUP;
                    end
                end

                // domain root
                SQ_ROOT_LOOKUP: begin
                    seq <= seq_top ? SQ_ROOT_READ : SQ_ROOT_WAIT;
                end
                SQ_ROOT_WAIT: begin
                    if (root_lookup_done) begin
                        seq_root_index <= root_lookup_index;
                        fill_config <= 1'b0;
                        fill_domain <= seq_domain;
                        probe_issued <= 4'd0;
                        seq <= root_lookup_hit ? SQ_ROOT_READ : SQ_FILL_ROOT;
                    end
                end
                SQ_ROOT_READ: begin
                    seq_depth <= setup_depth;
                    seq_key_id <= setup_key;
                    seq_generation <= setup_generation;
                    seq_root <= setup_root;
                    walk_info_write <= 1'b1;
                    walk_info_address <= seq_walk;
                    walk_info_data <= {setup_key, setup_generation};
                    probe_issued <= 4'd0;
                    probe_count <= 4'd0;
                    probe_found <= 1'b0;
                    probe_blocked <= 1'b0;
                    seq_height <= 3'd0;
                    seq <= (setup_live && in_range) ? SQ_PROBE : SQ_IDLE;
                end

                // domain root from its top leaf
                SQ_FILL_ROOT: begin
                    if (seq_token_granted) begin
                        probe_issued <= 4'd1;
                    end
                    if (rs_result_valid) begin
                        fill_root <= rs_result_counter;
                        probe_issued <= 4'd0;
                        top_need_index <= fill_domain[9:2];
                        seq <= rs_result_hit ? SQ_FILL_ENTRY : SQ_TOP_NEED;
                    end
                end
                SQ_FILL_ENTRY: begin
                    if (seq_token_granted) begin
                        probe_issued <= 4'd1;
                    end
                    if (rs_result_valid) begin
                        fill_entry <= {8'd0, rs_result_counter};
                        seq <= rs_result_hit ? SQ_FILL_CHECK : SQ_TOP_NEED;
                    end
                end
                SQ_FILL_CHECK: begin
                    if (!fill_entry[0] && !(fill_config && cfg_opcode == OPCODE_CREATE)) begin
                        cfg_status <= STATUS_REFUSED;
                        seq <= fill_config ? SQ_CFG_RESPOND : SQ_IDLE;
                    end else if (root_free_valid) begin
                        seq <= SQ_FILL_CLAIM;
                    end else begin
                        seq <= SQ_SPILL_PICK;
                    end
                end
                SQ_FILL_CLAIM: begin
                    seq <= fill_config ? SQ_CFG_LOOKUP : SQ_ROOT_LOOKUP;
                end
                SQ_TOP_NEED: begin
                    if (fill_config && top_need_fail) begin
                        cfg_status <= top_fail_status;
                        seq <= SQ_CFG_RESPOND;
                    end else if (!fill_config && !top_walk_exists) begin
                        seq_top <= 1'b1;
                        seq_domain <= 10'd0;
                        seq_index <= {12'd0, top_need_index};
                        seq <= SQ_ROOT_LOOKUP;
                    end else begin
                        seq <= SQ_WAIT_TOP;
                    end
                end
                SQ_WAIT_TOP: begin
                    seq <= SQ_IDLE;
                end

                // spill a resident domain: drop its lines, then its root into the top leaf
                SQ_SPILL_PICK: begin
                    spill_pointer <= spill_pointer + 7'd1;
                    if (spill_candidate_free) begin
                        spill_index <= spill_pointer;
                        spill_domain <= spill_candidate;
                        seq <= SQ_SPILL_READ;
                    end
                end
                SQ_SPILL_READ: begin
                    spill_entry_done <= 1'b0;
                    seq <= SQ_SPILL_RECORD;
                end
                SQ_SPILL_REREAD: begin
                    spill_entry_done <= 1'b1;
                    seq <= SQ_SPILL_RECORD;
                end
                SQ_SPILL_RECORD: begin
                    spill_root <= root_read_root;
                    spill_entry <= root_read_entry;
                    probe_issued <= 4'd0;
                    seq <= spill_entry_done ? SQ_SPILL_TOP : SQ_SPILL_ROOT;
                end
                SQ_SPILL_ROOT: begin
                    if (seq_token_granted) begin
                        probe_issued <= 4'd1;
                    end
                    if (rs_result_valid) begin
                        dfs_top <= 1'b0;
                        dfs_domain <= spill_domain;
                        dfs_height <= spill_entry[10:8] - 3'd1;
                        dfs_index <= 20'd0;
                        dfs_child <= 4'd0;
                        dfs_root_height <= spill_entry[10:8] - 3'd1;
                        dfs_root_way <= rs_result_way;
                        dfs_root_set <= spill_root_set;
                        dfs_done_next <= SQ_SPILL_REREAD;
                        dfs_abort_next <= SQ_WAIT_TOP;
                        dfs_clean <= 1'b0;
                        seq <= rs_result_hit ? SQ_DFS_STEP : SQ_SPILL_REREAD;
                    end
                end
                SQ_SPILL_TOP: begin
                    if (seq_token_granted) begin
                        probe_issued <= 4'd1;
                    end
                    if (rs_result_valid) begin
                        probe_issued <= 4'd0;
                        spill_entry_done <= 1'b0;
                        top_need_index <= spill_domain[9:2];
                        seq <= rs_result_hit ? SQ_SPILL_SET : SQ_TOP_NEED;
                    end
                end
                SQ_SPILL_SET: begin
                    if (seq_token_granted) begin
                        probe_issued <= 4'd1;
                    end
                    if (rs_result_valid) begin
                        probe_issued <= 4'd0;
                        spill_entry_done <= 1'b1;
                        if (spill_entry_done) begin
                            seq <= SQ_SPILL_FREE;
                        end
                    end
                end
                SQ_SPILL_FREE: begin
                    seq <= SQ_SPILL_WAIT;
                end
                SQ_SPILL_WAIT: begin
                    seq <= SQ_FILL_CHECK;
                end

                // probes, bottom up, all in flight together
                SQ_PROBE: begin
                    if (seq_token_granted) begin
                        probe_issued <= probe_issued + 4'd1;
                        seq_height <= seq_height + 3'd1;
                    end
                    if (rs_result_valid) begin
                        probe_count <= probe_count + 4'd1;
                        if (rs_result_hit && !probe_found) begin
                            probe_found <= 1'b1;
                            probe_height <= probe_count[2:0];
                            probe_way <= rs_result_way;
                            probe_counter <= rs_result_counter;
                        end
                        if (rs_result_pending && !probe_found) begin
                            probe_blocked <= 1'b1;
                        end
                        if (probe_count + 4'd1 == seq_depth) begin
                            seq <= SQ_DECIDE;
                        end
                    end
                end
                SQ_DECIDE: begin
                    seq_last <= probe_found ? probe_height - 3'd1 : seq_depth[2:0] - 3'd1;
                    seq_height <= probe_found ? probe_height - 3'd1 : seq_depth[2:0] - 3'd1;
                    seq_top_counter <= probe_found ? probe_counter : seq_root;
                    if (probe_blocked || (probe_found && probe_height == 3'd0)) begin
                        seq <= SQ_IDLE;
                    end else begin
                        seq <= SQ_SCAN;
                    end
                end

                // way reservation, top down
                SQ_SCAN: begin
                    if (seq_token_granted) begin
                        seq <= SQ_SCAN_WAIT;
                    end
                end
                SQ_SCAN_WAIT: begin
                    if (da_scan) begin
                        scan_tags <= da_scan_tags;
                        seq <= SQ_CHOOSE;
                    end
                end
                SQ_CHOOSE: begin
                    if (|way_free) begin
                        seq_way <= free_way;
                        seq <= SQ_RESERVE;
                    end else if (|way_evictable) begin
                        seq_way <= evict_way;
                        wb_top <= scan_tags[28 * evict_way + 27];
                        wb_domain <= scan_tags[28 * evict_way + 17 +: 10];
                        wb_height <= scan_tags[28 * evict_way + 14 +: 3];
                        wb_index <= way_index[evict_way];
                        wb_way <= evict_way;
                        wb_set <= seq_node_set;
                        evict_next <= SQ_RESERVE;
                        seq <= SQ_EVICT;
                    end else if (|way_subtree) begin
                        dfs_top <= scan_tags[28 * subtree_way + 27];
                        dfs_domain <= scan_tags[28 * subtree_way + 17 +: 10];
                        dfs_height <= scan_tags[28 * subtree_way + 14 +: 3];
                        dfs_index <= way_index[subtree_way];
                        dfs_child <= 4'd0;
                        dfs_root_height <= scan_tags[28 * subtree_way + 14 +: 3];
                        dfs_root_way <= subtree_way;
                        dfs_root_set <= seq_node_set;
                        dfs_done_next <= SQ_RESERVE;
                        dfs_abort_next <= SQ_NO_WAY;
                        dfs_clean <= 1'b0;
                        seq <= SQ_DFS_STEP;
                    end else begin
                        seq <= SQ_NO_WAY;
                    end
                end
                SQ_NO_WAY: begin
                    if (seq_height != seq_last) begin
                        seq_height <= seq_height + 3'd1;
                        seq <= SQ_GIVE_BACK;
                    end else begin
                        seq <= SQ_GIVE_PARENT;
                    end
                end

                // descendants first, lowest first, then the line itself
                SQ_DFS_STEP: begin
                    probe_issued <= 4'd0;
                    if (dfs_height == 3'd0 || dfs_child[3]) begin
                        if (dfs_height == dfs_root_height && dfs_clean) begin
                            seq <= dfs_done_next;
                        end else if (dfs_height == dfs_root_height) begin
                            wb_top <= dfs_top;
                            wb_domain <= dfs_domain;
                            wb_height <= dfs_height;
                            wb_index <= dfs_index;
                            wb_way <= dfs_root_way;
                            wb_set <= dfs_root_set;
                            seq_way <= dfs_root_way;
                            evict_next <= dfs_done_next;
                            seq <= SQ_EVICT;
                        end else begin
                            seq <= SQ_DFS_SELF;
                        end
                    end else begin
                        seq <= SQ_DFS_CHILD;
                    end
                end
                SQ_DFS_SELF: begin
                    if (seq_token_granted) begin
                        probe_issued <= 4'd1;
                    end
                    if (rs_result_valid) begin
                        wb_top <= dfs_top;
                        wb_domain <= dfs_domain;
                        wb_height <= dfs_height;
                        wb_index <= dfs_index;
                        wb_way <= rs_result_way;
                        wb_set <= dfs_set;
                        evict_next <= SQ_DFS_UP;
                        seq <= !rs_result_hit ? SQ_DFS_UP : dfs_clean ? SQ_DFS_SELF_CHECK : SQ_EVICT;
                    end
                end
                SQ_DFS_CHILD: begin
                    if (seq_token_granted) begin
                        probe_issued <= 4'd1;
                    end
                    if (rs_result_valid) begin
                        dfs_hit_way <= rs_result_way;
                        if (rs_result_pending) begin
                            seq <= dfs_abort_next;
                        end else if (rs_result_hit) begin
                            seq <= SQ_DFS_CHILD_HIT;
                        end else begin
                            dfs_child <= dfs_child + 4'd1;
                            seq <= SQ_DFS_STEP;
                        end
                    end
                end
                SQ_DFS_SELF_CHECK: begin
                    seq <= query_dirty[wb_way] ? SQ_CLEAN : SQ_DFS_UP;
                end
                SQ_DFS_CHILD_HIT: begin
                    if (query_childless[dfs_hit_way]) begin
                        wb_top <= dfs_top;
                        wb_domain <= dfs_domain;
                        wb_height <= dfs_height - 3'd1;
                        wb_index <= dfs_child_index;
                        wb_way <= dfs_hit_way;
                        wb_set <= dfs_child_set;
                        evict_next <= SQ_DFS_NEXT;
                        seq <= !dfs_clean ? SQ_EVICT : query_dirty[dfs_hit_way] ? SQ_CLEAN : SQ_DFS_NEXT;
                    end else begin
                        dfs_height <= dfs_height - 3'd1;
                        dfs_index <= dfs_child_index;
                        dfs_child <= 4'd0;
                        seq <= SQ_DFS_STEP;
                    end
                end
                SQ_DFS_UP: begin
                    dfs_child <= {1'b0, dfs_index[2:0]} + 4'd1;
                    dfs_height <= dfs_height + 3'd1;
                    dfs_index <= {3'd0, dfs_index[19:3]};
                    seq <= SQ_DFS_STEP;
                end
                SQ_DFS_NEXT: begin
                    dfs_child <= dfs_child + 4'd1;
                    seq <= SQ_DFS_STEP;
                end

                SQ_EVICT: begin
                    drain_count <= 3'd6;
                    seq <= SQ_DRAIN;
                end

                // write-back that keeps the line: clean first, so later increments dirty it again
                SQ_CLEAN: begin
                    drain_count <= 3'd6;
                    seq <= SQ_CLEAN_DRAIN;
                end
                SQ_CLEAN_DRAIN: begin
                    drain_count <= drain_count - 3'd1;
                    if (drain_count == 3'd0) begin
                        seq_return <= evict_next;
                        seq <= SQ_WB_LOOKUP;
                    end
                end
                // lookups already past DA may still write the victim
                SQ_DRAIN: begin
                    drain_count <= drain_count - 3'd1;
                    if (drain_count == 3'd0) begin
                        seq_return <= SQ_PARENT_DOWN;
                        seq <= query_dirty[wb_way] ? SQ_WB_LOOKUP : SQ_PARENT_DOWN;
                    end
                end
                SQ_PARENT_DOWN: begin
                    seq <= evict_next;
                end
                SQ_RESERVE: begin
                    if (seq_token_granted) begin
                        seq <= SQ_RESERVE_UP;
                    end
                end
                SQ_RESERVE_UP: begin
                    seq <= SQ_RESERVE_TOUCH;
                end
                SQ_RESERVE_TOUCH: begin
                    if (seq_height == 3'd0) begin
                        seq_height <= seq_last;
                        seq <= SQ_ISSUE;
                    end else begin
                        seq_height <= seq_height - 3'd1;
                        seq <= SQ_SCAN;
                    end
                end
                SQ_GIVE_BACK: begin
                    if (seq_height == seq_last) begin
                        seq <= SQ_GIVE_PARENT;
                    end else begin
                        seq_height <= seq_height + 3'd1;
                    end
                end
                SQ_GIVE_PARENT: begin
                    seq <= SQ_IDLE;
                end

                // reads and the first pad
                SQ_ISSUE: begin
                    if (seq_top_counter == 56'd0) begin
                        seq <= SQ_IDLE;
                    end else if (seq_pad_granted) begin
                        seq <= SQ_READ;
                    end
                end
                SQ_READ: begin
                    if (rd_valid && rd_ready) begin
                        if (seq_height == 3'd0) begin
                            seq <= SQ_IDLE;
                        end else begin
                            seq_height <= seq_height - 3'd1;
                        end
                    end
                end

                // write-back of a dirty line
                // The write-back borrows the pad and lane ID of a walk with nothing in flight
                SQ_WB_LOOKUP: begin
                    wb_id <= {wb_walk, 3'd0};
                    if (!wb_walk_found) begin
                        seq <= SQ_WB_LOOKUP;
                    end else if (wb_top) begin
                        wb_key_id <= 6'd0;
                        wb_generation <= 16'd0;
                        wb_depth <= 4'd3;
                        seq <= SQ_WB_PARENT;
                    end else begin
                        seq <= SQ_WB_WAIT;
                    end
                end
                SQ_WB_WAIT: begin
                    if (root_lookup_done) begin
                        wb_root_index <= root_lookup_index;
                        seq <= SQ_WB_ENTRY;
                    end
                end
                SQ_WB_ENTRY: begin
                    wb_key_id <= entry_key;
                    wb_generation <= entry_generation;
                    wb_depth <= entry_depth;
                    wb_root <= root_read_root;
                    wb_entry <= root_read_entry;
                    seq <= SQ_WB_PARENT;
                end
                SQ_WB_PARENT: begin
                    probe_issued <= 4'd0;
                    if (wb_given) begin
                        wb_counter <= cfg_payload;
                        seq <= SQ_WB_PAD;
                    end else if (wb_height == wb_depth - 4'd1) begin
                        wb_counter <= wb_top ? top_counter + 56'd1 : wb_root + 56'd1;
                        seq <= SQ_WB_PAD;
                    end else begin
                        seq <= SQ_WB_INCREMENT;
                    end
                end
                SQ_WB_INCREMENT: begin
                    if (seq_token_granted) begin
                        probe_issued <= 4'd1;
                    end
                    if (rs_result_valid) begin
                        wb_counter <= rs_result_counter;
                        seq <= SQ_WB_PAD;
                    end
                end
                SQ_WB_PAD: begin
                    if (seq_pad_granted) begin
                        wb_pad_wait <= 1'b1;
                        seq <= SQ_WB_MAC;
                    end
                end
                SQ_WB_MAC: begin
                    if (wb_mac_done) begin
                        seq <= SQ_WB_READ_LOW;
                    end
                end
                SQ_WB_READ_LOW: begin
                    if (seq_aux_granted && !guard_full) begin
                        seq <= SQ_WB_CAPTURE_LOW;
                    end
                end
                SQ_WB_CAPTURE_LOW: begin
                    wr_valid_q <= 1'b1;
                    wr_beat_q <= 1'b0;
                    wr_data_q <= aux_read_line[255:0];
                    seq <= SQ_WB_SEND_LOW;
                end
                SQ_WB_SEND_LOW: begin
                    if (wr_ready) begin
                        wr_valid_q <= 1'b0;
                        seq <= SQ_WB_READ_HIGH;
                    end
                end
                SQ_WB_READ_HIGH: begin
                    if (seq_aux_granted) begin
                        seq <= SQ_WB_CAPTURE_HIGH;
                    end
                end
                SQ_WB_CAPTURE_HIGH: begin
                    wr_valid_q <= 1'b1;
                    wr_beat_q <= 1'b1;
                    wr_data_q <= {8'd0, wb_mac, aux_read_line[447:256]};
                    seq <= SQ_WB_SEND_HIGH;
                end
                SQ_WB_SEND_HIGH: begin
                    if (wr_ready) begin
                        wr_valid_q <= 1'b0;
                        seq <= seq_return;
                    end
                end

                // configuration packets
                SQ_CFG_LOOKUP: begin
                    cfg_status <= STATUS_OK;
                    seq <= SQ_CFG_WAIT;
                end
                SQ_CFG_WAIT: begin
                    if (root_lookup_done) begin
                        cfg_index <= root_lookup_index;
                        cfg_new <= 1'b0;
                        fill_config <= 1'b1;
                        fill_domain <= cfg_domain;
                        probe_issued <= 4'd0;
                        seq <= root_lookup_hit ? SQ_CFG_ENTRY : SQ_FILL_ROOT;
                    end
                end
                SQ_CFG_ENTRY: begin
                    cfg_entry <= root_read_entry;
                    cfg_root <= root_read_root;
                    seq <= SQ_CFG_APPLY;
                end
                SQ_CFG_APPLY: begin
                    cfg_set <= 6'd0;
                    cfg_way <= 2'd0;
                    seq <= SQ_CFG_WRITE;
                    if (cfg_status != STATUS_OK) begin
                        seq <= SQ_CFG_RESPOND;
                    end else if (cfg_opcode == OPCODE_CREATE) begin
                        cfg_value <= {40'd0, cfg_entry[27:12] + 16'd1};
                        cfg_root <= 56'd0;
                        cfg_entry <= {36'd0, cfg_entry[27:12] + 16'd1, cfg_payload[3:0], cfg_payload[9:4], 2'b01};
                        if (cfg_payload[3:0] == 4'd0 || cfg_payload[3:0] > 4'd8 || cfg_entry[27:12] == 16'hffff) begin
                            cfg_status <= STATUS_REFUSED;
                            seq <= SQ_CFG_RESPOND;
                        end else if (cfg_entry[0]) begin
                            seq <= SQ_CFG_SCAN;
                        end
                    end else if (cfg_opcode == OPCODE_KEY) begin
                        cfg_value <= {50'd0, cfg_payload[5:0]};
                        cfg_entry[7:2] <= cfg_payload[5:0];
                        if (!cfg_entry[0] || cfg_entry[1]) begin
                            cfg_status <= STATUS_REFUSED;
                            seq <= SQ_CFG_RESPOND;
                        end
                    end else begin
                        cfg_value <= cfg_payload;
                        probe_issued <= 4'd0;
                        if (!cfg_entry[0] || cfg_payload <= cfg_root) begin
                            cfg_status <= STATUS_REFUSED;
                            seq <= SQ_CFG_RESPOND;
                        end else begin
                            seq <= SQ_RP_PROBE;
                        end
                    end
                end

                // re-parent: subtree root cached, dirty nodes written back, then the root swap
                SQ_RP_PROBE: begin
                    if (seq_token_granted) begin
                        probe_issued <= 4'd1;
                    end
                    if (rs_result_valid) begin
                        dfs_top <= 1'b0;
                        dfs_domain <= cfg_domain;
                        dfs_height <= cfg_entry[10:8] - 3'd1;
                        dfs_index <= 20'd0;
                        dfs_child <= 4'd0;
                        dfs_root_height <= cfg_entry[10:8] - 3'd1;
                        dfs_root_way <= rs_result_way;
                        dfs_root_set <= rp_root_set;
                        dfs_done_next <= SQ_RP_ROOT_NODE;
                        dfs_abort_next <= SQ_WAIT_TOP;
                        dfs_clean <= 1'b1;
                        if (rs_result_hit) begin
                            reparent_pending <= 1'b1;
                            reparent_domain <= cfg_domain;
                            seq <= SQ_DFS_STEP;
                        end else begin
                            seq <= SQ_RP_FETCH;
                        end
                    end
                end
                SQ_RP_FETCH: begin
                    seq <= SQ_WAIT_TOP;
                end
                SQ_RP_ROOT_NODE: begin
                    wb_top <= 1'b0;
                    wb_domain <= cfg_domain;
                    wb_height <= cfg_entry[10:8] - 3'd1;
                    wb_index <= 20'd0;
                    wb_way <= dfs_root_way;
                    wb_set <= dfs_root_set;
                    wb_given <= 1'b1;
                    evict_next <= SQ_RP_COMMIT;
                    seq <= SQ_CLEAN;
                end
                SQ_RP_COMMIT: begin
                    wb_given <= 1'b0;
                    reparent_pending <= 1'b0;
                    seq <= SQ_CFG_RESPOND;
                end
                SQ_CFG_SCAN: begin
                    if (seq_token_granted) begin
                        seq <= SQ_CFG_SCAN_WAIT;
                    end
                end
                SQ_CFG_SCAN_WAIT: begin
                    if (da_scan) begin
                        scan_tags <= da_scan_tags;
                        cfg_way <= 2'd0;
                        seq <= SQ_CFG_DROP;
                    end
                end
                SQ_CFG_DROP: begin
                    cfg_way <= cfg_way + 2'd1;
                    if (cfg_way == 2'd3) begin
                        cfg_set <= cfg_set + 6'd1;
                        seq <= cfg_set == 6'd63 ? SQ_CFG_WRITE : SQ_CFG_SCAN;
                    end
                end
                SQ_CFG_WRITE: begin
                    seq <= SQ_CFG_RESPOND;
                end
                SQ_CFG_RESPOND: begin
                    if (seq_token_granted) begin
                        seq <= SQ_CFG_RELEASE;
                    end
                end
                SQ_CFG_RELEASE: begin
                    cfg_active <= 1'b0;
                    hold_active <= 1'b0;
                    concat_request <= list_nonempty[LIST_HELD];
                    seq <= SQ_IDLE;
                end
                default: begin
                    seq <= SQ_IDLE;
                end
            endcase
        end
    end

    // walk results of the sequencer
    always @(*) begin
        walk_setup_done = 8'd0;
        walk_setup_retry = 8'd0;
        walk_setup_refused = 8'd0;
        walk_setup_present = 8'd0;
        walk_setup_failed = 8'd0;
        walk_setup_phase = 8'd0;
        seq_mark_zero = 1'b0;
        seq_mark_read = 1'b0;
        seq_mark_pad = 1'b0;
        seq_set_way = 1'b0;
        case (seq)
            SQ_ROOT_READ: begin
                walk_setup_refused[seq_walk] = !(setup_live && in_range);
            end
            SQ_FILL_CHECK: begin
                walk_setup_refused[seq_walk] = !fill_config && !fill_entry[0];
            end
            SQ_TOP_NEED: begin
                walk_setup_phase[seq_walk] = !fill_config && !top_walk_exists;
            end
            SQ_WAIT_TOP: begin
                walk_setup_retry[seq_walk] = !fill_config;
            end
            SQ_DECIDE: begin
                walk_setup_retry[seq_walk] = probe_blocked;
                walk_setup_present[seq_walk] = !probe_blocked && probe_found && probe_height == 3'd0;
            end
            SQ_GIVE_PARENT: begin
                walk_setup_retry[seq_walk] = 1'b1;
            end
            SQ_RESERVE: begin
                seq_set_way = seq_token_granted;
            end
            SQ_ISSUE: begin
                seq_mark_zero = seq_top_counter == 56'd0;
                walk_setup_done[seq_walk] = seq_top_counter == 56'd0;
                seq_mark_pad = seq_pad_granted;
            end
            SQ_READ: begin
                seq_mark_read = rd_valid && rd_ready;
                walk_setup_done[seq_walk] = rd_valid && rd_ready && seq_height == 3'd0;
            end
            default: begin
            end
        endcase
    end

    // ------------------------------------------------------------------
    // finish engine: drop or replay, then free the walk
    localparam FN_IDLE   = 3'd0;
    localparam FN_DROP   = 3'd1;
    localparam FN_REPLAY = 3'd2;
    localparam FN_NOWALK = 3'd3;

    reg  [2:0]  fin;
    reg  [2:0]  fin_walk;
    reg  [2:0]  fin_height;
    reg  [1:0]  fin_status;
    reg         nowalk_in_flight;
    reg  [7:0]  fin_free;

    reg  [2:0]  done_walk;
    reg         done_found;

    always @(*) begin
        done_found = 1'b0;
        done_walk = 3'd0;
        for (loop_12 = 7; loop_12 >= 0; loop_12 = loop_12 - 1) begin
            if (walk_state[loop_12] == WALK_DONE || (walk_state[loop_12] == WALK_FAILED && !walk_outstanding[loop_12])) begin
                done_found = 1'b1;
                done_walk = loop_12;
            end
        end
    end

    wire [19:0] fin_node_index;
    wire [5:0]  fin_node_set;
    wire [2:0]  fin_node_child_slot;
    wire [33:0] fin_node_key;

    witham_walker_node u_fin_node (
        .top        (node_top[fin_walk]),
        .domain     (node_domain[fin_walk]),
        .leaf_index (node_index[fin_walk]),
        .height     (fin_height),
        .index      (fin_node_index),
        .set        (fin_node_set),
        .child_slot (fin_node_child_slot),
        .key        (fin_node_key)
    );

    wire fin_list_filled;
    wire fin_quiet;

    assign fin_list_filled = list_nonempty[{1'b0, fin_walk}];

    // The walk may go only when no lookup can still join_found it in this cycle.
    assign fin_quiet = !fin_list_filled && !(push_valid && push_list == {1'b0, fin_walk})
                       && !token_grant && !da_miss;

    // replay tokens come from the request queue read in the cycle before
    assign fin_token_kind = fin == FN_NOWALK ? KIND_REQUEST
                          : fin_status == STATUS_OK ? KIND_REPLAY : KIND_RESPONSE;
    assign fin_token_increment = read_data[39];
    assign fin_token_queued = fin == FN_NOWALK;
    assign fin_token_tag = read_data[38:33];
    assign fin_token_top = 1'b0;
    assign fin_token_domain = read_data[32:23];
    assign fin_token_height = 3'd0;
    assign fin_token_index = read_data[22:3];
    assign fin_token_slot = read_data[2:0];
    assign fin_token_status = fin_status;
    assign queue_pop = fin_token_granted;

    always @(*) begin
        fin_token_want = 1'b0;
        fin_state_want = 1'b0;
        fin_state_op = OP_INVALIDATE;
        fin_state_way = node_way[{fin_walk, fin_height}];
        fin_state_set = fin_node_set;
        read_request = 1'b0;
        read_list = {1'b0, fin_walk};
        case (fin)
            FN_DROP: begin
                fin_state_want = walk_nodes[fin_walk] && !node_installed[{fin_walk, fin_height}];
            end
            FN_REPLAY: begin
                read_request = fin_list_filled;
                fin_token_want = fin_list_filled;
                fin_state_want = fin_quiet && walk_owns_leaf[fin_walk] && !walk_internal[fin_walk] && fin_status == STATUS_OK;
                fin_state_op = OP_RELEASE;
            end
            FN_NOWALK: begin
                read_list = LIST_NOWALK;
                read_request = 1'b1;
                fin_token_want = 1'b1;
            end
            default: begin
            end
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            fin <= FN_IDLE;
            nowalk_in_flight <= 1'b0;
        end else begin
            if (da_lookup && da_queued) begin
                nowalk_in_flight <= 1'b0;
            end
            case (fin)
                FN_IDLE: begin
                    if (done_found) begin
                        fin_walk <= done_walk;
                        fin_height <= 3'd0;
                        fin_status <= walk_status[done_walk];
                        fin <= walk_state[done_walk] == WALK_FAILED ? FN_DROP : FN_REPLAY;
                    end else if (list_nonempty[LIST_NOWALK] && |walk_free && !nowalk_in_flight) begin
                        fin <= FN_NOWALK;
                    end
                end
                FN_DROP: begin
                    if (!walk_nodes[fin_walk]) begin
                        fin <= FN_REPLAY;
                    end else if (!fin_state_want || fin_state_granted) begin
                        if (fin_height == walk_last[fin_walk]) begin
                            fin_height <= 3'd0;
                            fin <= FN_REPLAY;
                        end else begin
                            fin_height <= fin_height + 3'd1;
                        end
                    end
                end
                FN_REPLAY: begin
                    if (fin_quiet && (!fin_state_want || fin_state_granted)) begin
                        fin <= FN_IDLE;
                    end
                end
                FN_NOWALK: begin
                    if (fin_token_granted) begin
                        nowalk_in_flight <= 1'b1;
                        fin <= FN_IDLE;
                    end
                end
                default: begin
                    fin <= FN_IDLE;
                end
            endcase
        end
    end

    always @(*) begin
        fin_free = 8'd0;
        if (fin == FN_REPLAY && fin_quiet && (!fin_state_want || fin_state_granted)) begin
            fin_free[fin_walk] = 1'b1;
        end
    end

    // a failed top walk is answered to the next walk that needs its leaf
    always @(posedge clk) begin
        if (rst) begin
            top_fail_valid <= 1'b0;
            top_fail_index <= 8'd0;
            top_fail_status <= STATUS_OK;
        end else if (|fin_free && walk_internal[fin_walk] && fin_status != STATUS_OK) begin
            top_fail_valid <= 1'b1;
            top_fail_index <= walk_index[fin_walk][7:0];
            top_fail_status <= fin_status;
        end else if (seq == SQ_TOP_NEED && top_need_fail) begin
            top_fail_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // walk table updates
    wire [7:0] leaf_installed;
    wire [7:0] beat_fail;

    generate
        for (g = 0; g < 8; g = g + 1) begin : walk_events
            assign leaf_installed[g] = install_found && install_node == {g[2:0], 3'd0};
            assign beat_fail[g] = beat_consume && beat_error && beat_walk == g;
        end
    endgenerate

    always @(posedge clk) begin
        for (loop_13 = 0; loop_13 < 8; loop_13 = loop_13 + 1) begin
            if (rst) begin
                walk_state[loop_13] <= WALK_FREE;
                walk_phase_top[loop_13] <= 1'b0;
            end else begin
                if (allocate && free_walk == loop_13) begin
                    walk_state[loop_13] <= WALK_QUEUED;
                    walk_top[loop_13] <= 1'b0;
                    walk_domain[loop_13] <= da_domain;
                    walk_index[loop_13] <= da_index;
                    walk_internal[loop_13] <= 1'b0;
                    walk_phase_top[loop_13] <= 1'b0;
                end
                if (seq_allocate && free_walk == loop_13) begin
                    walk_state[loop_13] <= WALK_QUEUED;
                    walk_top[loop_13] <= 1'b1;
                    walk_domain[loop_13] <= 10'd0;
                    walk_index[loop_13] <= {12'd0, top_need_index};
                    walk_internal[loop_13] <= 1'b1;
                    walk_phase_top[loop_13] <= 1'b0;
                end
                if (seq_allocate_root && free_walk == loop_13) begin
                    walk_state[loop_13] <= WALK_QUEUED;
                    walk_top[loop_13] <= 1'b0;
                    walk_domain[loop_13] <= cfg_domain;
                    walk_index[loop_13] <= 20'd0;
                    walk_internal[loop_13] <= 1'b1;
                    walk_phase_top[loop_13] <= 1'b0;
                end
                if (walk_setup_phase[loop_13]) begin
                    walk_phase_top[loop_13] <= 1'b1;
                    walk_phase_index[loop_13] <= top_need_index;
                end
                if (walk_state[loop_13] == WALK_RETRY && |fin_free) begin
                    walk_state[loop_13] <= WALK_QUEUED;
                end
                if (idle_walk && queued_walk == loop_13) begin
                    walk_state[loop_13] <= WALK_SETUP;
                    walk_nodes[loop_13] <= 1'b0;
                    walk_owns_leaf[loop_13] <= 1'b0;
                    walk_status[loop_13] <= STATUS_OK;
                end
                if (walk_setup_refused[loop_13]) begin
                    walk_state[loop_13] <= WALK_FAILED;
                    walk_status[loop_13] <= STATUS_REFUSED;
                end
                if (walk_setup_retry[loop_13]) begin
                    walk_state[loop_13] <= WALK_RETRY;
                end
                if (walk_setup_failed[loop_13]) begin
                    walk_state[loop_13] <= WALK_FAILED;
                    walk_status[loop_13] <= top_fail_status;
                end
                if (walk_setup_present[loop_13]) begin
                    walk_state[loop_13] <= walk_phase_top[loop_13] ? WALK_QUEUED : WALK_DONE;
                    walk_phase_top[loop_13] <= 1'b0;
                end
                if (seq == SQ_DECIDE && seq_walk == loop_13) begin
                    walk_last[loop_13] <= probe_found ? probe_height - 3'd1 : seq_depth[2:0] - 3'd1;
                    walk_depth[loop_13] <= seq_depth;
                end
                if (seq == SQ_RESERVE && seq_walk == loop_13 && seq_token_granted) begin
                    walk_nodes[loop_13] <= 1'b1;
                    walk_owns_leaf[loop_13] <= 1'b1;
                end
                if (walk_setup_done[loop_13]) begin
                    walk_state[loop_13] <= WALK_ACTIVE;
                end
                if (walk_state[loop_13] == WALK_ACTIVE && (done_fail[loop_13] || beat_fail[loop_13])) begin
                    walk_state[loop_13] <= WALK_FAILED;
                    walk_status[loop_13] <= beat_fail[loop_13] ? STATUS_BUS : STATUS_INTEGRITY;
                end
                if (walk_state[loop_13] == WALK_ACTIVE && leaf_installed[loop_13]) begin
                    walk_state[loop_13] <= walk_phase_top[loop_13] ? WALK_QUEUED : WALK_DONE;
                    walk_phase_top[loop_13] <= 1'b0;
                end
                if (fin_free[loop_13]) begin
                    walk_state[loop_13] <= WALK_FREE;
                end
            end
        end
    end

    // node flag updates
    reg [63:0] node_lane_next;
    reg [63:0] node_ok_next;

    always @(*) begin
        node_lane_next = node_lane & ~done_clear;
        node_ok_next = node_ok | done_ok_set;
        if (start_pending && !start_sign) begin
            node_lane_next[pad_rsp_id] = 1'b1;
        end
        if (zero_granted) begin
            node_ok_next[zero_node] = 1'b1;
        end
        if (seq == SQ_ROOT_LOOKUP) begin
            node_lane_next[8 * seq_walk +: 8] = 8'd0;
            node_ok_next[8 * seq_walk +: 8] = 8'd0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            node_read <= 64'd0;
            node_data <= 64'd0;
            node_zero <= 64'd0;
            node_pad <= 64'd0;
            node_lane <= 64'd0;
            node_ok <= 64'd0;
            node_installed <= 64'd0;
        end else begin
            // new walk
            if (seq == SQ_ROOT_LOOKUP) begin
                node_read[8 * seq_walk +: 8] <= 8'd0;
                node_data[8 * seq_walk +: 8] <= 8'd0;
                node_zero[8 * seq_walk +: 8] <= 8'd0;
                node_pad[8 * seq_walk +: 8] <= 8'd0;
                node_installed[8 * seq_walk +: 8] <= 8'd0;
            end
            if (seq_mark_zero) begin
                for (loop_14 = 0; loop_14 < 8; loop_14 = loop_14 + 1) begin
                    if (loop_14 <= seq_last) begin
                        node_zero[8 * seq_walk + loop_14] <= 1'b1;
                    end
                end
            end
            if (seq_mark_pad) begin
                node_pad[{seq_walk, seq_height}] <= 1'b1;
            end
            if (seq_mark_read) begin
                node_read[{seq_walk, seq_height}] <= 1'b1;
            end

            // beats
            if (beat_consume && beat_second) begin
                node_read[beat_id] <= 1'b0;
                node_data[beat_id] <= 1'b1;
                if (beat_child_zero) begin
                    node_zero[beat_id - 6'd1] <= 1'b1;
                end
                if (beat_needs_pad) begin
                    node_pad[beat_id - 6'd1] <= 1'b1;
                end
            end

            // pads and lanes
            if (pad_drop) begin
                node_pad[pad_rsp_id] <= 1'b0;
            end
            if (start_pending && !start_sign) begin
                node_pad[pad_rsp_id] <= 1'b0;
            end
            node_lane <= node_lane_next;
            node_ok <= node_ok_next;

            // install
            if (install_found) begin
                node_installed[install_node] <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (seq_set_way) begin
            node_way[{seq_walk, seq_height}] <= seq_way;
        end
    end

endmodule
