// Walks for missing nodes, their wait lists, and one slow sequencer for everything rare.
// The sequencer sets up one walk at a time (domain root, probes, way reservations with their
// evictions) and hands its reads to a read issuer; from then on each node moves by itself from
// read beats to pad, lane and install, top down. Configuration packets, spills and fills also
// run in the sequencer.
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
    output wire         token_stream,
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
    input  wire [3:0]   query_shared,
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
    output wire [55:0]  response_value,
    output wire [55:0]  set_value,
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
    localparam OP_UNPARENT   = 3'd4;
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
    integer loop_1, loop_2, loop_3, loop_4, loop_5, loop_7, loop_8, loop_9, loop_10, loop_11, loop_12, loop_13, loop_15, loop_16, loop_17, loop_18, loop_19, loop_20, loop_21, loop_22, loop_23, loop_24;

    // walk table
    reg  [2:0]  walk_state [0:7];
    reg         walk_top [0:7];
    reg  [9:0]  walk_domain [0:7];
    reg  [19:0] walk_index [0:7];
    reg  [2:0]  walk_last [0:7];
    reg         walk_nodes [0:7];
    reg         walk_owns_leaf [0:7];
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
    wire [7:0] walk_live;

    generate
        for (g = 0; g < 8; g = g + 1) begin : walk_flags
            assign walk_free[g] = walk_state[g] == WALK_FREE;
            assign walk_queued_setup[g] = walk_state[g] == WALK_QUEUED;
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

    // node flags, node n = {walk, height}; node_hash spans the pad request and the lane hash;
    // node_bad marks a node that failed its MAC check or whose read failed, node_bus the latter
    reg [63:0] node_read;
    reg [63:0] node_zero;
    reg [63:0] node_hash;
    reg [63:0] node_ok;
    reg [63:0] node_bad;
    reg [63:0] node_bus;
    reg [1:0]  node_way [0:63];

    wire [7:0] walk_outstanding;

    generate
        for (g = 0; g < 8; g = g + 1) begin : walk_busy
            assign walk_outstanding[g] = |(node_read[8 * g +: 8] | node_hash[8 * g +: 8]);
        end
    endgenerate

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
    reg         hold_requests;
    reg         push_q_valid;
    reg  [3:0]  push_q_list;
    reg  [39:0] push_q_data;
    wire [5:0]  queue_free_count;

    assign walk_match_now = da_walk_match & walk_live;
    assign ahead_match = ahead_valid && ahead_domain == da_domain && ahead_index == da_index;
    assign join_found = ahead_match || |walk_match_now;
    assign da_miss = da_lookup && !da_served;
    assign nowalk_empty = !list_nonempty[LIST_NOWALK] && !(push_q_valid && push_q_list == LIST_NOWALK);
    assign held = hold_active && hold_requests && da_domain == hold_domain;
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

    // A waiting request enters its list one cycle after DA, so the hit result reaches no list
    // pointer. Until then the pending push counts wherever the lists are tested.
    always @(posedge clk) begin
        if (rst) begin
            push_q_valid <= 1'b0;
        end else begin
            push_q_valid <= push_valid;
        end
        push_q_list <= push_list;
        push_q_data <= push_data;
    end

    assign queue_free = queue_free_count - {5'd0, push_q_valid};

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
        .push_valid     (push_q_valid),
        .push_list      (push_q_list),
        .push_data      (push_q_data),
        .read_request   (read_request),
        .read_list      (read_list),
        .read_data      (read_data),
        .pop            (queue_pop),
        .concat_request (concat_request),
        .concat_done    (concat_done),
        .list_nonempty  (list_nonempty),
        .free_count     (queue_free_count)
    );

    // key ID and generation of each walk, for its pads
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

    // Read beats, registered in a two-entry buffer, then written straight into the reserved
    // way. Entries are written by arrival alone and read through a pointer, so taking a beat
    // moves only the pointers and rdd_ready comes from a flop.
    reg  [1:0]  beat_count;
    reg         beat_slot;
    // A kept copy of beat_slot drives only the 256-bit data select, to split the pointer's fanout.
    (* keep *)
    reg         beat_data_slot;
    reg         fill_slot;
    reg  [5:0]  slot_id [0:1];
    reg         slot_second [0:1];
    reg  [255:0] slot_data [0:1];
    reg         slot_error [0:1];
    reg  [5:0]  slot_set [0:1];
    reg  [2:0]  slot_child_slot [0:1];
    reg  [1:0]  slot_way [0:1];
    reg  [21:0] slot_info [0:1];
    reg  [33:0] slot_child_key [0:1];
    reg  [55:0] beat_counter;
    reg         rdd_ready_q;

    wire        beat_valid;
    wire [5:0]  beat_id;
    wire        beat_second;
    wire [255:0] beat_data;
    wire        beat_error;
    wire [5:0]  beat_set;
    wire [2:0]  beat_child_slot;
    wire [1:0]  beat_way;
    wire [21:0] beat_info;
    wire [33:0] beat_child_key;
    wire        beat_consume;

    assign beat_valid = beat_count != 2'd0;
    assign beat_id = slot_id[beat_slot];
    assign beat_second = slot_second[beat_slot];
    assign beat_data = slot_data[beat_data_slot];
    assign beat_error = slot_error[beat_slot];
    assign beat_set = slot_set[beat_slot];
    assign beat_child_slot = slot_child_slot[beat_slot];
    assign beat_way = slot_way[beat_slot];
    assign beat_info = slot_info[beat_slot];
    assign beat_child_key = slot_child_key[beat_slot];

    // set, way and child slot of the arriving node, looked up ahead of the beat register
    wire [19:0] arrival_index;
    wire [5:0]  arrival_set;
    wire [2:0]  arrival_child_slot;

    witham_walker_node u_arrival_node (
        .top        (node_top[rdd_id[5:3]]),
        .domain     (node_domain[rdd_id[5:3]]),
        .leaf_index (node_index[rdd_id[5:3]]),
        .height     (rdd_id[2:0]),
        .index      (arrival_index),
        .set        (arrival_set),
        .child_slot (arrival_child_slot),
        .key        ()
    );

    wire arrival_take;
    wire [1:0] beat_count_next;

    assign rdd_ready = rdd_ready_q;
    assign arrival_take = rdd_valid && rdd_ready_q;
    assign beat_count_next = beat_count + {1'b0, arrival_take} - {1'b0, beat_consume};

    // The info read with beat 0 is still at the macro output when beat 1 arrives, since the
    // two beats of a node come back to back; it travels with beat 1 from there.
    assign walk_info_read = arrival_take && !rdd_beat;

    always @(posedge clk) begin
        if (rst) begin
            beat_count <= 2'd0;
            beat_slot <= 1'b0;
            beat_data_slot <= 1'b0;
            fill_slot <= 1'b0;
            rdd_ready_q <= 1'b1;
        end else begin
            beat_count <= beat_count_next;
            if (beat_consume) begin
                beat_slot <= !beat_slot;
                beat_data_slot <= !beat_data_slot;
            end
            if (arrival_take) begin
                fill_slot <= !fill_slot;
            end
            rdd_ready_q <= beat_count_next != 2'd2;
        end

        if (arrival_take) begin
            slot_id[fill_slot] <= rdd_id;
            slot_second[fill_slot] <= rdd_beat;
            slot_data[fill_slot] <= rdd_data;
            slot_error[fill_slot] <= rdd_err;
            slot_set[fill_slot] <= arrival_set;
            slot_child_slot[fill_slot] <= arrival_child_slot;
            slot_way[fill_slot] <= node_way[rdd_id];
            slot_info[fill_slot] <= walk_info[21:0];
            slot_child_key[fill_slot] <= {node_top[rdd_id[5:3]], node_domain[rdd_id[5:3]], rdd_id[2:0] - 3'd1,
                                          arrival_index[16:0], arrival_child_slot};
        end
    end

    wire [2:0]  beat_walk;
    wire [2:0]  beat_height;
    wire        beat_walk_failed;
    wire        beat_zero;
    wire        beat_writes;
    wire [55:0] beat_child_counter;
    wire        beat_has_child;
    wire        beat_child_zero;
    wire        beat_needs_pad;
    wire        beat_pad_request;
    wire        beat_granted;
    wire        pad_slot;

    assign beat_walk = beat_id[5:3];
    assign beat_height = beat_id[2:0];

    // Slots 0 to 3 come from beat 0, slot 4 straddles both beats, 5 to 7 come from beat 1.
    wire [55:0]  beat_first_counter;

    wire [55:0] beat_low_counter;
    wire [55:0] beat_high_counter;

    assign beat_low_counter = beat_child_slot[1] ? (beat_child_slot[0] ? beat_data[223:168] : beat_data[167:112])
                                                 : (beat_child_slot[0] ? beat_data[111:56] : beat_data[55:0]);
    assign beat_high_counter = beat_child_slot[1] ? (beat_child_slot[0] ? beat_data[191:136] : beat_data[135:80])
                                                  : (beat_child_slot[0] ? beat_data[79:24] : {beat_data[23:0], beat_counter[31:0]});
    assign beat_first_counter = beat_child_slot[2] ? {24'd0, beat_data[255:224]} : beat_low_counter;
    assign beat_child_counter = beat_child_slot[2] ? beat_high_counter : beat_counter;

    assign beat_walk_failed = walk_state[beat_walk] == WALK_FAILED;
    assign beat_zero = node_zero[beat_id];
    assign beat_writes = !beat_walk_failed && !beat_zero;
    assign beat_has_child = beat_second && beat_height != 3'd0 && !beat_walk_failed;
    assign beat_child_zero = beat_has_child && (beat_zero || beat_child_counter == 56'd0);
    assign beat_needs_pad = beat_has_child && !beat_child_zero;
    // A beat is taken in the cycle after its write is granted, so the grant reaches only one flop.
    reg beat_written;

    assign beat_pad_request = beat_valid && beat_needs_pad && (!beat_writes || beat_written);
    assign beat_consume = beat_valid && (!beat_writes || beat_written) && (!beat_needs_pad || pad_slot);

    always @(posedge clk) begin
        if (rst) begin
            beat_written <= 1'b0;
        end else if (beat_consume) begin
            beat_written <= 1'b0;
        end else if (beat_granted) begin
            beat_written <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (beat_valid && !beat_second) begin
            beat_counter <= beat_first_counter;
        end
    end

    // pads and lane starts
    // held pad
    reg         pad_valid;
    reg  [5:0]  pad_id;
    reg  [63:0] pad_data;
    reg  [1:0]  pad_way;
    reg  [5:0]  pad_set;
    reg         start_pending;
    wire        pad_drop;
    wire [5:0]  arriving_pad_set;

    witham_walker_node u_pad_node (
        .top        (node_top[pad_rsp_id[5:3]]),
        .domain     (node_domain[pad_rsp_id[5:3]]),
        .leaf_index (node_index[pad_rsp_id[5:3]]),
        .height     (pad_rsp_id[2:0]),
        .index      (),
        .set        (arriving_pad_set),
        .child_slot (),
        .key        ()
    );

    assign pad_rsp_ready = !pad_valid || start_pending;

    always @(posedge clk) begin
        if (rst) begin
            pad_valid <= 1'b0;
        end else if (pad_rsp_ready) begin
            pad_valid <= pad_rsp_valid;
        end else if (pad_drop) begin
            pad_valid <= 1'b0;
        end
        if (pad_rsp_ready && pad_rsp_valid) begin
            pad_id <= pad_rsp_id;
            pad_data <= pad_rsp_data;
            pad_way <= node_way[pad_rsp_id];
            pad_set <= arriving_pad_set;
        end
    end

    wire [2:0]  pad_walk;

    assign pad_walk = pad_id[5:3];

    reg         writeback_pad_wait;
    reg         writeback_mac_wait;
    reg  [5:0]  writeback_id;
    reg  [1:0]  writeback_way;
    reg  [5:0]  writeback_set;

    reg  [1:0]  start_lane;
    reg         start_sign;

    wire        pad_for_writeback;
    wire        pad_startable;
    wire        lane_free;
    reg  [1:0]  lane_pick;
    wire        start_aux_request;
    wire [1:0]  start_way;
    wire [5:0]  start_set;

    assign pad_for_writeback = writeback_pad_wait && pad_id == writeback_id;
    // A pad or a read beat can come back while its walk is still issuing reads in setup.
    // The held pad is checked against its node one cycle before it asks for the port. A walk
    // that fails in that cycle still hashes the node, and its finish waits for the lane.
    // An active walk has issued all its reads, so a node with no read outstanding has its beats.
    reg         pad_check;
    wire        start_granted;

    always @(posedge clk) begin
        if (rst) begin
            pad_check <= 1'b0;
        end else begin
            pad_check <= pad_valid && !pad_rsp_ready && !start_granted
                         && (pad_for_writeback || (walk_state[pad_walk] == WALK_ACTIVE && !node_read[pad_id]));
        end
    end

    assign pad_drop = pad_valid && !pad_check && !pad_for_writeback && walk_state[pad_walk] == WALK_FAILED && !start_pending;
    assign pad_startable = pad_valid && pad_check && !start_pending;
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
    assign start_way = pad_for_writeback ? writeback_way : pad_way;
    assign start_set = pad_for_writeback ? writeback_set : pad_set;

    generate
        for (g = 0; g < MAC_LANES; g = g + 1) begin : lane_start
            assign lane_start_valid[g] = start_pending && start_lane == g;
        end
    endgenerate

    assign lane_start_line = aux_read_line;
    assign lane_start_pad = pad_data;
    assign lane_start_id = pad_id;
    assign lane_start_sign = start_sign;

    // install top down, each walk pointing at its next node
    // A walk fails only when its next node is a failed one, so every node above a failure is
    // installed first, whatever order the reads and lane results come back in.
    reg  [2:0]  walk_next [0:7];
    wire [7:0]  walk_installing;
    wire [7:0]  walk_zeroing;
    wire [7:0]  walk_failing;
    wire [7:0]  walk_failing_bus;

    generate
        for (g = 0; g < 8; g = g + 1) begin : install_turn
            wire [7:0] ok;
            wire [7:0] zero;
            wire [7:0] reading;
            wire [7:0] bad;
            wire [7:0] bus;

            assign ok = node_ok[8 * g +: 8];
            assign zero = node_zero[8 * g +: 8];
            assign reading = node_read[8 * g +: 8];
            assign bad = node_bad[8 * g +: 8];
            assign bus = node_bus[8 * g +: 8];
            assign walk_installing[g] = walk_state[g] == WALK_ACTIVE && walk_nodes[g] && ok[walk_next[g]] && !bad[walk_next[g]];
            assign walk_zeroing[g] = walk_state[g] == WALK_ACTIVE && walk_nodes[g] && zero[walk_next[g]]
                                     && !reading[walk_next[g]] && !ok[walk_next[g]] && !bad[walk_next[g]];
            assign walk_failing[g] = walk_state[g] == WALK_ACTIVE && bad[walk_next[g]];
            assign walk_failing_bus[g] = bus[walk_next[g]];
        end
    endgenerate

    reg  [2:0] service_walk;
    reg        install_found;
    reg  [2:0] zero_walk;
    reg        zero_pick;

    always @(*) begin
        service_walk = 3'd0;
        install_found = |walk_installing;
        zero_walk = 3'd0;
        zero_pick = |walk_zeroing;
        for (loop_5 = 7; loop_5 >= 0; loop_5 = loop_5 - 1) begin
            if (walk_installing[loop_5]) begin
                service_walk = loop_5[2:0];
            end
            if (walk_zeroing[loop_5]) begin
                zero_walk = loop_5[2:0];
            end
        end
    end

    wire [5:0]  service_node;
    wire [5:0]  service_set;

    assign service_node = {service_walk, walk_next[service_walk]};

    witham_walker_node u_service_node (
        .top        (node_top[service_walk]),
        .domain     (node_domain[service_walk]),
        .leaf_index (node_index[service_walk]),
        .height     (walk_next[service_walk]),
        .index      (),
        .set        (service_set),
        .child_slot (),
        .key        ()
    );

    // install, registered
    reg         install_valid_q;
    reg  [1:0]  install_way_q;
    reg  [5:0]  install_set_q;
    reg         install_keep_pending_q;

    always @(posedge clk) begin
        if (rst) begin
            install_valid_q <= 1'b0;
        end else begin
            install_valid_q <= install_found;
        end
        install_way_q <= node_way[service_node];
        install_set_q <= service_set;
        install_keep_pending_q <= walk_next[service_walk] == 3'd0 && walk_owns_leaf[service_walk]
                                  && !walk_internal[service_walk] && !walk_phase_top[service_walk];
    end

    // zero line writes, registered
    // A pick made while the previous one is granted is dropped, so no node is zeroed twice.
    wire [5:0]  zero_pick_set;
    reg         zero_found;
    reg  [5:0]  zero_node;
    reg  [1:0]  zero_way;
    reg  [5:0]  zero_set;
    wire        zero_granted;

    witham_walker_node u_zero_node (
        .top        (node_top[zero_walk]),
        .domain     (node_domain[zero_walk]),
        .leaf_index (node_index[zero_walk]),
        .height     (walk_next[zero_walk]),
        .index      (),
        .set        (zero_pick_set),
        .child_slot (),
        .key        ()
    );

    always @(posedge clk) begin
        if (rst) begin
            zero_found <= 1'b0;
        end else begin
            zero_found <= zero_pick && !zero_granted;
        end
        zero_node <= {zero_walk, walk_next[zero_walk]};
        zero_way <= node_way[{zero_walk, walk_next[zero_walk]}];
        zero_set <= zero_pick_set;
    end

    assign install_valid = install_valid_q;
    assign install_way = install_way_q;
    assign install_set = install_set_q;
    assign install_keep_pending = install_keep_pending_q;

    // auxiliary port, beats first, then lane reads, zero writes and the sequencer
    reg          step_aux_request;
    reg  [1:0]   step_aux_way;
    reg  [5:0]   step_aux_set;
    reg          step_aux_high;

    wire beat_aux_selected;
    wire start_aux_selected;
    wire zero_aux_selected;
    wire step_aux_selected;

    // A held beat takes the port even when it does not write, so the others wait one cycle.
    // A written beat that waits for the pad register lets the others in, because that wait can
    // depend on a lane start through this port.
    assign beat_aux_selected = beat_valid && (!beat_written || beat_consume);
    assign start_aux_selected = !beat_aux_selected && start_aux_request && !start_granted;
    assign zero_aux_selected = !beat_aux_selected && !start_aux_selected && zero_found && !zero_granted;
    assign step_aux_selected = !beat_aux_selected && !start_aux_selected && !zero_aux_selected && step_aux_request;

    // The owner of the port is chosen one cycle ahead and registered, and each owner is checked
    // against its own flops in the cycle it asks. A beat whose write was granted is taken in this
    // cycle, so the beat behind it is chosen now and asks in the next.
    wire        beat_next_slot;
    wire [5:0]  beat_next_id;
    wire        beat_next_writes;
    wire        beat_next_request;

    assign beat_next_slot = beat_written ? !beat_slot : beat_slot;
    assign beat_next_id = slot_id[beat_next_slot];
    assign beat_next_writes = walk_state[beat_next_id[5:3]] != WALK_FAILED && !node_zero[beat_next_id];
    assign beat_next_request = beat_written ? beat_consume && beat_count == 2'd2 && beat_next_writes
                                            : beat_valid && beat_next_writes;

    reg          aux_beat_q;
    reg          aux_start_q;
    reg          aux_zero_q;
    reg          aux_step_q;
    reg  [1:0]   aux_way_q;
    reg  [5:0]   aux_set_q;
    reg          aux_low_q;
    reg          aux_high_q;
    reg  [1:0]   aux_lane_q;

    always @(posedge clk) begin
        if (rst) begin
            aux_beat_q <= 1'b0;
            aux_start_q <= 1'b0;
            aux_zero_q <= 1'b0;
            aux_step_q <= 1'b0;
        end else begin
            aux_beat_q <= beat_next_request;
            aux_start_q <= start_aux_selected;
            aux_zero_q <= zero_aux_selected;
            aux_step_q <= step_aux_selected;
        end
        aux_way_q <= beat_aux_selected ? slot_way[beat_next_slot] : start_aux_selected ? start_way : step_aux_way;
        aux_set_q <= beat_aux_selected ? slot_set[beat_next_slot] : start_aux_selected ? start_set : step_aux_set;
        aux_low_q <= beat_aux_selected ? !slot_second[beat_next_slot] : !(step_aux_selected && step_aux_high);
        aux_high_q <= beat_aux_selected ? slot_second[beat_next_slot] : !step_aux_selected || step_aux_high;
        aux_lane_q <= lane_pick;
    end

    wire beat_aux_live;
    wire start_aux_live;
    wire zero_aux_live;
    wire step_aux_live;

    assign beat_aux_live = aux_beat_q && !beat_written;
    assign start_aux_live = aux_start_q && pad_startable;
    assign zero_aux_live = aux_zero_q && zero_found;
    assign step_aux_live = aux_step_q && step_aux_request;

    assign aux_request = beat_aux_live || start_aux_live || zero_aux_live || step_aux_live;
    assign aux_write = aux_beat_q || aux_zero_q;
    assign aux_way = aux_zero_q ? zero_way : aux_way_q;
    assign aux_set = aux_zero_q ? zero_set : aux_set_q;
    assign aux_low = aux_low_q;
    assign aux_high = aux_high_q;
    assign aux_write_data = aux_zero_q ? 256'd0 : beat_data;

    wire step_aux_granted;

    assign beat_granted = beat_aux_live && aux_grant;
    assign start_granted = start_aux_live && aux_grant;
    assign zero_granted = zero_aux_live && aux_grant;
    assign step_aux_granted = step_aux_live && aux_grant;

    always @(posedge clk) begin
        if (rst) begin
            start_pending <= 1'b0;
        end else begin
            start_pending <= start_granted;
        end
        if (start_granted) begin
            start_lane <= aux_lane_q;
            start_sign <= pad_for_writeback;
        end
    end

    // lane results
    wire [63:0] done_ok_set;
    wire [63:0] done_clear;
    wire [MAC_LANES-1:0] lane_writeback;
    wire [MAC_LANES-1:0] lane_node;
    wire [64*MAC_LANES-1:0] lane_done_hot;
    wire        writeback_mac_done;
    reg  [55:0] writeback_mac_value;

    generate
        for (g = 0; g < MAC_LANES; g = g + 1) begin : lane_done
            assign lane_writeback[g] = lane_done_valid[g] && writeback_mac_wait && lane_done_id[6 * g +: 6] == writeback_id;
            assign lane_node[g] = lane_done_valid[g] && !lane_writeback[g];

            witham_walker_decode u_done (
                .enable (lane_node[g]),
                .id     (lane_done_id[6 * g +: 6]),
                .hot    (lane_done_hot[64 * g +: 64])
            );
        end
    endgenerate

    reg [63:0] done_ok_any;
    reg [63:0] done_any;
    reg [63:0] done_bad;

    always @(*) begin
        done_ok_any = 64'd0;
        done_any = 64'd0;
        done_bad = 64'd0;
        writeback_mac_value = 56'd0;
        for (loop_7 = 0; loop_7 < MAC_LANES; loop_7 = loop_7 + 1) begin
            done_any = done_any | lane_done_hot[64 * loop_7 +: 64];
            if (lane_done_ok[loop_7]) begin
                done_ok_any = done_ok_any | lane_done_hot[64 * loop_7 +: 64];
            end else begin
                done_bad = done_bad | lane_done_hot[64 * loop_7 +: 64];
            end
            if (lane_writeback[loop_7]) begin
                writeback_mac_value = lane_done_mac[56 * loop_7 +: 56];
            end
        end
    end

    assign writeback_mac_done = |lane_writeback;
    assign done_ok_set = done_ok_any;
    assign done_clear = done_any;


    // sequencer states and registers
    localparam STEP_IDLE          = 7'd0;
    localparam STEP_ROOT_LOOKUP   = 7'd1;
    localparam STEP_ROOT_WAIT     = 7'd2;
    localparam STEP_ROOT_READ     = 7'd3;
    localparam STEP_PROBE         = 7'd4;
    localparam STEP_DECIDE        = 7'd5;
    localparam STEP_SCAN          = 7'd6;
    localparam STEP_SCAN_WAIT     = 7'd7;
    localparam STEP_CHOOSE        = 7'd8;
    localparam STEP_EVICT         = 7'd9;
    localparam STEP_DRAIN         = 7'd10;
    localparam STEP_RESERVE       = 7'd12;
    localparam STEP_RESERVE_UP    = 7'd13;
    localparam STEP_RESERVE_TOUCH = 7'd14;
    localparam STEP_GIVE_BACK     = 7'd15;
    localparam STEP_GIVE_PARENT   = 7'd16;
    localparam STEP_ISSUE         = 7'd17;
    localparam STEP_WB_LOOKUP     = 7'd19;
    localparam STEP_WB_WAIT       = 7'd20;
    localparam STEP_WB_ENTRY      = 7'd21;
    localparam STEP_WB_PARENT     = 7'd22;
    localparam STEP_WB_INCREMENT  = 7'd23;
    localparam STEP_WB_PAD        = 7'd24;
    localparam STEP_WB_MAC        = 7'd25;
    localparam STEP_WB_READ_LOW   = 7'd26;
    localparam STEP_WB_SEND_LOW   = 7'd27;
    localparam STEP_WB_READ_HIGH  = 7'd28;
    localparam STEP_WB_SEND_HIGH  = 7'd29;
    localparam STEP_CFG_LOOKUP    = 7'd30;
    localparam STEP_CFG_WAIT      = 7'd31;
    localparam STEP_CFG_ENTRY     = 7'd32;
    localparam STEP_CFG_APPLY     = 7'd33;
    localparam STEP_CFG_SCAN      = 7'd34;
    localparam STEP_CFG_SCAN_WAIT = 7'd35;
    localparam STEP_CFG_DROP      = 7'd36;
    localparam STEP_CFG_WRITE     = 7'd37;
    localparam STEP_CFG_RESPOND   = 7'd38;
    localparam STEP_CFG_RELEASE   = 7'd39;
    localparam STEP_WB_CAPTURE_LOW  = 7'd40;
    localparam STEP_WB_CAPTURE_HIGH = 7'd41;
    localparam STEP_NO_WAY        = 7'd42;
    localparam STEP_DFS_STEP      = 7'd43;
    localparam STEP_DFS_CHILD     = 7'd45;
    localparam STEP_DFS_CHILD_HIT = 7'd46;
    localparam STEP_DFS_UP        = 7'd47;
    localparam STEP_DFS_NEXT      = 7'd48;
    localparam STEP_FILL_ROOT     = 7'd49;
    localparam STEP_FILL_ENTRY    = 7'd50;
    localparam STEP_FILL_CHECK    = 7'd51;
    localparam STEP_FILL_CLAIM    = 7'd52;
    localparam STEP_TOP_NEED      = 7'd53;
    localparam STEP_SPILL_PICK    = 7'd54;
    localparam STEP_SPILL_CHECK   = 7'd55;
    localparam STEP_SPILL_ROOT    = 7'd56;
    localparam STEP_SPILL_REREAD  = 7'd57;
    localparam STEP_SPILL_RECORD  = 7'd58;
    localparam STEP_SPILL_TOP     = 7'd59;
    localparam STEP_SPILL_SET     = 7'd60;
    localparam STEP_SPILL_FREE    = 7'd61;
    localparam STEP_WAIT_TOP      = 7'd63;
    localparam STEP_CLEAN         = 7'd64;
    localparam STEP_CLEAN_DRAIN   = 7'd65;
    localparam STEP_DFS_SELF_CHECK = 7'd66;
    localparam STEP_RP_PROBE      = 7'd67;
    localparam STEP_RP_FETCH      = 7'd68;
    localparam STEP_RP_ROOT_NODE  = 7'd69;
    localparam STEP_RP_COMMIT     = 7'd70;
    localparam STEP_CFG_SETTLE    = 7'd71;
    localparam STEP_SCAN_GATHER   = 7'd62;
    localparam STEP_TAKE_WAY      = 7'd72;
    localparam STEP_DFS_CHILD_TAKE = 7'd73;
    localparam STEP_SETUP_LOAD    = 7'd74;
    localparam STEP_FREE_WAIT     = 7'd75;
    localparam STEP_FREE_GATHER   = 7'd76;
    localparam STEP_FREE_CHECK    = 7'd77;
    localparam STEPS              = 78;

    // one-hot sequencer state
    function [STEPS-1:0] state_hot;
        input [6:0] state;
        begin
            state_hot = {{(STEPS - 1){1'b0}}, 1'b1} << state;
        end
    endfunction

    // states that a search, an eviction or a write-back returns to
    localparam JUMP_RESERVE      = 4'd0;
    localparam JUMP_DFS_UP       = 4'd1;
    localparam JUMP_DFS_NEXT     = 4'd2;
    localparam JUMP_RP_COMMIT    = 4'd3;
    localparam JUMP_SPILL_REREAD = 4'd4;
    localparam JUMP_RP_ROOT_NODE = 4'd5;
    localparam JUMP_WAIT_TOP     = 4'd6;
    localparam JUMP_SCAN_GATHER  = 4'd7;
    localparam JUMP_NO_WAY       = 4'd8;

    function [STEPS-1:0] jump_hot;
        input [3:0] jump;
        begin
            jump_hot = ({STEPS{jump == JUMP_RESERVE}} & state_hot(STEP_RESERVE))
                     | ({STEPS{jump == JUMP_DFS_UP}} & state_hot(STEP_DFS_UP))
                     | ({STEPS{jump == JUMP_DFS_NEXT}} & state_hot(STEP_DFS_NEXT))
                     | ({STEPS{jump == JUMP_RP_COMMIT}} & state_hot(STEP_RP_COMMIT))
                     | ({STEPS{jump == JUMP_SPILL_REREAD}} & state_hot(STEP_SPILL_REREAD))
                     | ({STEPS{jump == JUMP_RP_ROOT_NODE}} & state_hot(STEP_RP_ROOT_NODE))
                     | ({STEPS{jump == JUMP_WAIT_TOP}} & state_hot(STEP_WAIT_TOP))
                     | ({STEPS{jump == JUMP_SCAN_GATHER}} & state_hot(STEP_SCAN_GATHER))
                     | ({STEPS{jump == JUMP_NO_WAY}} & state_hot(STEP_NO_WAY));
        end
    endfunction

    reg  [STEPS-1:0] step;
    reg  [2:0]   step_walk;
    reg          step_top;
    reg  [9:0]   step_domain;
    reg  [19:0]  step_index;
    reg  [3:0]   step_depth;
    reg  [5:0]   step_key_id;
    reg  [15:0]  step_generation;
    reg  [2:0]   step_height;
    reg  [3:0]   probe_issued;
    reg  [3:0]   probe_count;
    reg          probe_found;
    reg  [2:0]   probe_height;
    reg  [1:0]   probe_way;
    reg  [55:0]  probe_counter;
    reg          probe_blocked;
    reg  [2:0]   step_last;
    reg  [2:0]   drain_count;
    reg  [1:0]   step_way;
    reg  [3:0]   evict_next;
    reg  [3:0]   search_done_next;
    reg  [3:0]   search_abort_next;
    reg          search_clean;
    reg          writeback_given;

    // parent of a victim, whose child flag is cleared once the victim has gone
    reg          unparent_want;
    reg          unparent_done;
    reg          unparent_hit;
    reg  [1:0]   unparent_way;
    reg  [5:0]   unparent_set;

    // domain root fill and spill through the top tree
    reg          fill_config;
    reg  [9:0]   fill_domain;
    reg  [55:0]  fill_root;
    reg  [63:0]  fill_entry;
    reg  [6:0]   fill_index;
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
    reg          root_fetch_failed;
    reg  [1:0]   root_fetch_status;
    reg          config_turn;
    reg          step_config;

    // descendant eviction, depth first below the line that must go
    reg          search_top;
    reg  [9:0]   search_domain;
    reg  [2:0]   search_height;
    reg  [19:0]  search_index;
    reg  [3:0]   search_child;
    reg  [2:0]   search_root_height;
    reg  [1:0]   search_root_way;
    reg  [5:0]   search_root_set;
    reg  [1:0]   search_hit_way;
    reg          child_childless;
    reg          child_dirty;
    reg          search_gathered;
    reg          search_check;
    reg          search_checked;
    reg          check_reusable;
    reg  [1:0]   check_way;
    reg  [7:0]   search_hits;
    reg  [7:0]   search_pendings;
    reg  [1:0]   search_ways [0:7];

    // children found at each height above the one being searched, kept while the search is
    // below, since nothing else reserves or fills a line in the meantime
    reg  [7:0]   level_hits [1:7];
    reg  [15:0]  level_ways [1:7];
    wire [15:0]  search_ways_packed;
    wire [7:0]   parent_level_hits;
    wire [15:0]  parent_level_ways;
    wire [1:0]   search_own_way;

    assign search_ways_packed = {search_ways[7], search_ways[6], search_ways[5], search_ways[4],
                                 search_ways[3], search_ways[2], search_ways[1], search_ways[0]};
    assign parent_level_hits = level_hits[search_height + 3'd1];
    assign parent_level_ways = level_ways[search_height + 3'd1];
    assign search_own_way = parent_level_ways[2 * search_index[2:0] +: 2];

    reg  [2:0]   search_next;
    reg          search_next_found;

    // sequencer outputs, driven from its state machine below
    reg          step_token_want;
    reg          step_token_increment;
    reg  [2:0]   step_token_kind;
    reg          step_token_top;
    reg  [9:0]   step_token_domain;
    reg  [2:0]   step_token_height;
    reg  [19:0]  step_token_index;
    reg  [2:0]   step_token_slot;
    reg  [5:0]   step_token_tag;
    reg  [1:0]   step_token_status;
    reg  [55:0]  step_token_value;

    reg          step_state_want;
    reg  [2:0]   step_state_op;
    reg  [1:0]   step_state_way;
    reg  [5:0]   step_state_set;

    reg          step_pad_want;
    reg  [5:0]   step_pad_key;
    reg  [127:0] step_pad_nonce;
    reg  [5:0]   step_pad_id;

    // finish engine outputs
    reg          finish_token_want;
    reg          finish_state_want;
    reg  [2:0]   finish_state_op;
    reg  [1:0]   finish_state_way;
    reg  [5:0]   finish_state_set;

    // token owner, which holds its token until granted
    reg token_owner;
    wire [2:0]  finish_token_kind;
    wire        finish_token_top;
    wire [2:0]  finish_token_height;
    wire        finish_token_increment;
    wire        finish_token_queued;
    wire [5:0]  finish_token_tag;
    wire [9:0]  finish_token_domain;
    wire [19:0] finish_token_index;
    wire [2:0]  finish_token_slot;
    wire [1:0]  finish_token_status;
    wire        step_token_granted;
    wire        finish_token_granted;

    assign token_request = token_owner ? finish_token_want : step_token_want;

    // Probes stream: in a grant cycle the request already stands for the next probe.
    assign token_stream = !token_owner && (step[STEP_PROBE] || (step[STEP_DFS_CHILD] && !search_gathered));
    assign step_token_granted = token_grant && !token_owner;
    assign finish_token_granted = token_grant && token_owner;

    always @(posedge clk) begin
        if (rst) begin
            token_owner <= 1'b0;
        end else if (token_grant || !token_request) begin
            if (token_owner ? step_token_want : finish_token_want) begin
                token_owner <= !token_owner;
            end
        end
    end

    assign token_kind = token_owner ? finish_token_kind : step_token_kind;
    assign token_increment = token_owner ? finish_token_increment : step_token_increment;
    assign token_queued = token_owner ? finish_token_queued : 1'b0;
    assign token_tag = token_owner ? finish_token_tag : step_token_tag;
    assign token_top = token_owner ? finish_token_top : step_token_top;
    assign token_domain = token_owner ? finish_token_domain : step_token_domain;
    assign token_height = token_owner ? finish_token_height : step_token_height;
    assign token_index = token_owner ? finish_token_index : step_token_index;
    assign token_slot = token_owner ? finish_token_slot : step_token_slot;
    assign token_status = token_owner ? finish_token_status : step_token_status;
    assign token_value = token_owner ? 56'd0 : step_token_value;

    // state operations, the sequencer first
    wire finish_state_granted;

    assign state_valid = step_state_want || finish_state_want;
    assign state_op = step_state_want ? step_state_op : finish_state_op;
    assign state_way = step_state_want ? step_state_way : finish_state_way;
    assign state_set = step_state_want ? step_state_set : finish_state_set;
    assign finish_state_granted = finish_state_want && !step_state_want;

    // pad requests, beats first, through one output register
    wire step_pad_granted;
    wire pad_load;
    reg  pad_out_valid;
    reg  [5:0]   pad_out_key;
    reg  [127:0] pad_out_nonce;
    reg  [5:0]   pad_out_id;

    wire beat_pad_turn;

    assign pad_slot = !pad_out_valid || pad_req_ready;

    // A second beat of an inner node holds the pad register for itself, whether or not it asks
    // this cycle, so the data select and load come from flops.
    assign beat_pad_turn = beat_valid && beat_second && beat_height != 3'd0;
    assign pad_load = pad_slot;
    assign step_pad_granted = step_pad_want && !beat_pad_turn && pad_slot;

    always @(posedge clk) begin
        if (rst) begin
            pad_out_valid <= 1'b0;
        end else if (pad_slot) begin
            pad_out_valid <= beat_pad_turn ? beat_pad_request : step_pad_want;
        end
        if (pad_load) begin
            pad_out_key <= beat_pad_turn ? beat_info[21:16] : step_pad_key;
            pad_out_nonce <= beat_pad_turn
                             ? {beat_child_key, beat_child_counter, beat_info[15:0], 22'd0}
                             : step_pad_nonce;
            pad_out_id <= beat_pad_turn ? beat_id - 6'd1 : step_pad_id;
        end
    end

    assign pad_req_valid = pad_out_valid;
    assign pad_req_key = pad_out_key;
    assign pad_req_nonce = pad_out_nonce;
    assign pad_req_id = pad_out_id;

    // A read of a key waits for the B response of its write, so read data returns in order.
    reg  [33:0] guard_key [0:3];
    reg  [3:0]  guard_used;
    reg  [1:0]  guard_head;
    reg  [1:0]  guard_tail;
    wire        guard_push;
    wire        guard_full;
    reg  [33:0] guard_probe;
    reg         guard_hit;

    assign guard_full = &guard_used;

    always @(*) begin
        guard_hit = 1'b0;
        for (loop_8 = 0; loop_8 < 4; loop_8 = loop_8 + 1) begin
            if (guard_used[loop_8] && guard_key[loop_8] == guard_probe) begin
                guard_hit = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            guard_used <= 4'd0;
            guard_head <= 2'd0;
            guard_tail <= 2'd0;
        end else begin
            if (guard_push) begin
                guard_used[guard_tail] <= 1'b1;
                guard_tail <= guard_tail + 2'd1;
            end
            if (wrd_valid) begin
                guard_used[guard_head] <= 1'b0;
                guard_head <= guard_head + 2'd1;
            end
        end
        if (guard_push) begin
            guard_key[guard_tail] <= wr_key;
        end
    end

    // write-back
    reg          writeback_top;
    reg  [9:0]   writeback_domain;
    reg  [2:0]   writeback_height;
    reg  [19:0]  writeback_index;
    reg  [5:0]   writeback_key_id;
    reg  [15:0]  writeback_generation;
    reg  [3:0]   writeback_depth;
    reg  [6:0]   writeback_root_index;
    reg  [55:0]  writeback_counter;
    reg          write_valid_q;
    reg          write_beat_q;
    reg  [255:0] write_data_q;

    // configuration
    reg          packet_active;
    reg  [2:0]   packet_opcode;
    reg  [5:0]   packet_tag;
    reg  [9:0]   packet_domain;
    reg  [55:0]  packet_payload;
    reg          packet_new;
    reg  [6:0]   packet_index;
    reg  [63:0]  packet_entry;
    reg  [55:0]  packet_root;
    reg  [1:0]   packet_status;
    reg  [5:0]   packet_set;
    reg  [1:0]   packet_way;
    reg  [3:0]   packet_drop;

    // path node at the sequencer's current height, registered
    reg  [19:0]  step_node_index;
    reg  [5:0]   step_node_set;
    reg  [2:0]   step_node_child_slot;
    wire [33:0]  step_node_key;

    // the node above the current height, parent of a reservation, whose way was reserved just before
    reg  [5:0]   step_parent_set;
    reg  [1:0]   step_node_way;
    reg  [1:0]   step_above_way;

    assign step_node_key = {step_top, step_domain, step_height, step_node_index};

    // keys of the four lines of the set being reserved, from tag and set
    wire [19:0]  way_index [0:3];
    wire [3:0]   way_on_path;
    wire [3:0]   way_inner;

    generate
        for (g = 0; g < 4; g = g + 1) begin : scanned_way
            wire [27:0] tag;
            wire [5:0]  index_low;
            wire [19:0] path_index;

            assign tag = da_scan_tags[28 * g +: 28];

            witham_node_cache_set u_index (
                .top       (tag[27]),
                .domain    (tag[26:17]),
                .height    (tag[16:14]),
                .index_low (step_node_set),
                .set       (index_low)
            );

            assign way_index[g] = {tag[13:0], index_low};
            wire [19:0] path_index_1;
            wire [19:0] path_index_2;

            assign path_index_1 = tag[14] ? step_index >> 3 : step_index;
            assign path_index_2 = tag[15] ? path_index_1 >> 6 : path_index_1;
            assign path_index = tag[16] ? path_index_2 >> 12 : path_index_2;
            assign way_on_path[g] = tag[27] == step_top && tag[26:17] == step_domain && path_index == way_index[g];
            assign way_inner[g] = tag[16:14] != 3'd0;
        end
    endgenerate

    // next cached child at or after the current one
    always @(*) begin
        search_next = 3'd0;
        search_next_found = 1'b0;
        for (loop_15 = 7; loop_15 >= 0; loop_15 = loop_15 - 1) begin
            if (search_hits[loop_15] && loop_15 >= search_child) begin
                search_next = loop_15[2:0];
                search_next_found = 1'b1;
            end
        end
    end

    // sets of the descendant search
    wire [19:0]  search_child_index;
    wire [5:0]   search_child_set;
    wire [5:0]   search_set;

    assign search_child_index = {search_index[16:0], search_child[2:0]};

    witham_node_cache_set u_dfs_child_set (
        .top       (search_top),
        .domain    (search_domain),
        .height    (search_height - 3'd1),
        .index_low (search_child_index[5:0]),
        .set       (search_child_set)
    );

    witham_node_cache_set u_dfs_set (
        .top       (search_top),
        .domain    (search_domain),
        .height    (search_height),
        .index_low (search_index[5:0]),
        .set       (search_set)
    );

    // index whose leaf of domain 0 falls in the set being scanned
    wire [5:0]   packet_scan_index;

    witham_node_cache_set u_scan_index (
        .top       (1'b0),
        .domain    (10'd0),
        .height    (3'd0),
        .index_low (packet_set),
        .set       (packet_scan_index)
    );

    // way choice in the set being reserved
    // The set's line state is registered one cycle before the choice, and the chosen way's
    // tag is loaded one cycle after it.
    reg  [3:0] scan_valid;
    reg  [3:0] scan_pending;
    reg  [3:0] scan_childless;
    reg  [3:0] scan_shared;
    reg  [2:0] scan_order;
    reg  [3:0] scan_excluded;
    reg  [3:0] scan_on_path;
    reg  [3:0] scan_inner;
    reg  [15:0] scan_lower;
    reg  [1:0] choose_way;
    reg        choose_check;
    reg        choose_evict;

    wire [3:0] way_excluded;
    wire [3:0] held_ways;
    wire [5:0] held_query_set;

    // The queried set is a flop, loaded in the state before each state that reads line state.
    reg  [5:0] query_set_q;
    wire [5:0] step_child_set_next;
    reg  [5:0] step_child_set;
    wire [5:0] next_child_set;

    witham_node_cache_set u_dfs_next_set (
        .top       (search_top),
        .domain    (search_domain),
        .height    (search_height - 3'd1),
        .index_low ({search_index[2:0], search_next}),
        .set       (next_child_set)
    );

    // set of the child whose probe result arrives, checked against the held top leaves
    wire [5:0] result_child_set;

    witham_node_cache_set u_dfs_result_set (
        .top       (search_top),
        .domain    (search_domain),
        .height    (search_height - 3'd1),
        .index_low ({search_index[2:0], probe_count[2:0]}),
        .set       (result_child_set)
    );

    assign held_query_set = step[STEP_DFS_CHILD] ? result_child_set : step_node_set;

    always @(posedge clk) begin
        if (step[STEP_EVICT] || step[STEP_DRAIN]) begin
            query_set_q <= writeback_set;
        end else if (step[STEP_DFS_STEP]) begin
            query_set_q <= search_set;
        end else if (step[STEP_RESERVE_UP]) begin
            query_set_q <= step_child_set;
        end else if (step[STEP_DFS_CHILD] && search_gathered && !(search_check && |search_hits) && !(|search_pendings)) begin
            query_set_q <= next_child_set;
        end else begin
            query_set_q <= step_node_set;
        end
    end

    assign query_set = query_set_q;
    assign way_excluded = (step_height == step_last && probe_found && step_parent_set == step_node_set)
                          ? (4'b0001 << probe_way) : 4'b0000;

    always @(posedge clk) begin
        if (step[STEP_SCAN_GATHER]) begin
            scan_valid <= query_valid;
            scan_pending <= query_pending;
            scan_childless <= query_childless;
            scan_shared <= query_shared;
            scan_order <= query_order;
            scan_excluded <= way_excluded | held_ways;
            scan_on_path <= way_on_path;
            scan_inner <= way_inner;
            for (loop_17 = 0; loop_17 < 4; loop_17 = loop_17 + 1) begin
                for (loop_18 = 0; loop_18 < 4; loop_18 = loop_18 + 1) begin
                    scan_lower[4 * loop_17 + loop_18] <= da_scan_tags[28 * loop_17 + 14 +: 3] < da_scan_tags[28 * loop_18 + 14 +: 3];
                end
            end
        end
    end

    reg  [3:0] free_ways;
    reg  [1:0] free_pick;
    wire [3:0] way_free;
    wire [3:0] way_evictable;
    wire [1:0] order_way;
    reg  [1:0] free_way;
    reg  [1:0] evict_way;

    assign way_free = ~scan_valid & ~scan_pending;
    assign way_evictable = scan_valid & ~scan_pending & scan_childless & ~scan_excluded;
    assign order_way = scan_order[0] ? {1'b1, scan_order[2]} : {1'b0, scan_order[1]};

    wire [3:0] way_subtree;
    reg  [3:0] subtree_hot;
    wire [1:0] subtree_way;
    wire       order_flagged;

    // A line that has had more than one child keeps its child flag after they have gone. When
    // the replacement order points at such a line, its children are probed, and it goes if none
    // is cached.
    assign order_flagged = scan_valid[order_way] && !scan_pending[order_way] && !scan_childless[order_way]
                           && scan_shared[order_way] && !scan_excluded[order_way] && !scan_on_path[order_way];

    assign way_subtree = scan_valid & ~scan_pending & ~scan_on_path & scan_inner;

    // lowest subtree line, the lowest way among equals
    always @(*) begin
        for (loop_9 = 0; loop_9 < 4; loop_9 = loop_9 + 1) begin
            subtree_hot[loop_9] = way_subtree[loop_9];
            for (loop_19 = 0; loop_19 < 4; loop_19 = loop_19 + 1) begin
                if (loop_19 < loop_9 && way_subtree[loop_19] && !scan_lower[4 * loop_9 + loop_19]) begin
                    subtree_hot[loop_9] = 1'b0;
                end
                if (loop_19 > loop_9 && way_subtree[loop_19] && scan_lower[4 * loop_19 + loop_9]) begin
                    subtree_hot[loop_9] = 1'b0;
                end
            end
        end
    end

    assign subtree_way = {subtree_hot[3] | subtree_hot[2], subtree_hot[3] | subtree_hot[1]};

    always @(*) begin
        free_pick = 2'd0;
        for (loop_20 = 3; loop_20 >= 0; loop_20 = loop_20 - 1) begin
            if (free_ways[loop_20]) begin
                free_pick = loop_20;
            end
        end
    end

    // The victim is the evictable way nearest the replacement order: the way it points at, the
    // other way of that pair, then the other pair in its own order. Falling back to the lowest
    // evictable way would take the line touched last whenever the order points at a line that
    // cannot go.
    wire [1:0] order_pair_way;
    wire [1:0] other_way;

    assign order_pair_way = order_way ^ 2'b01;
    assign other_way = {!order_way[1], order_way[1] ? scan_order[1] : scan_order[2]};

    always @(*) begin
        free_way = 2'd0;
        for (loop_10 = 3; loop_10 >= 0; loop_10 = loop_10 - 1) begin
            if (way_free[loop_10]) begin
                free_way = loop_10;
            end
        end
        evict_way = other_way ^ 2'b01;
        if (way_evictable[other_way]) begin
            evict_way = other_way;
        end
        if (way_evictable[order_pair_way]) begin
            evict_way = order_pair_way;
        end
        if (way_evictable[order_way]) begin
            evict_way = order_way;
        end
    end

    // tag fields of the chosen way
    wire [27:0] choose_tag;

    assign choose_tag = da_scan_tags[28 * choose_way +: 28];

    // walk whose IDs a write-back may use
    reg [2:0] writeback_walk;
    reg       writeback_walk_found;

    always @(*) begin
        writeback_walk_found = 1'b0;
        writeback_walk = 3'd0;
        for (loop_11 = 7; loop_11 >= 0; loop_11 = loop_11 - 1) begin
            if (walk_state[loop_11] != WALK_ACTIVE && !walk_outstanding[loop_11]) begin
                writeback_walk_found = 1'b1;
                writeback_walk = loop_11[2:0];
            end
        end
        if (!step_config) begin
            writeback_walk_found = 1'b1;
            writeback_walk = step_walk;
        end
    end

    // walks of one domain, the spill candidate while it is checked and the held domain otherwise
    wire [9:0] walk_check_domain;
    wire [7:0] walk_of_domain;
    wire       hold_drained;
    wire       queue_drained;
    wire [9:0] spill_candidate;

    assign walk_check_domain = ({10{step[STEP_SPILL_CHECK]}} & spill_candidate) | ({10{!step[STEP_SPILL_CHECK]}} & hold_domain);

    generate
        for (g = 0; g < 8; g = g + 1) begin : domain_walks
            assign walk_of_domain[g] = walk_live[g] && !walk_top[g] && walk_domain[g] == walk_check_domain;
        end
    endgenerate

    // A CREATE or KEY must follow every earlier request of its domain. The request queue is not
    // searched by domain, so the packet waits until no request waits there for a walk. A
    // REPARENT holds its domain's queued requests in the held list instead.
    assign hold_drained = !(|walk_of_domain) && (hold_requests || queue_drained);

    // configuration packets and walk setups take turns
    wire idle_latch;
    wire idle_config;
    wire idle_walk;

    assign idle_latch = step[STEP_IDLE] && config_valid && !packet_active && !concat_request;
    assign idle_config = step[STEP_IDLE] && !idle_latch && packet_active && hold_drained
                         && (config_turn || !(|walk_queued_setup));
    assign idle_walk = step[STEP_IDLE] && !idle_latch && !idle_config && |walk_queued_setup;

    // one top walk per top leaf
    wire [7:0] top_walk_match;
    wire       top_walk_exists;
    wire       top_need_fail;
    wire       step_allocate;

    generate
        for (g = 0; g < 8; g = g + 1) begin : top_walks
            assign top_walk_match[g] = walk_live[g] && node_top[g] && node_index[g][7:0] == top_need_index;
        end
    endgenerate

    assign top_walk_exists = |top_walk_match;
    assign top_need_fail = top_fail_valid && top_fail_index == top_need_index;
    assign step_allocate = step[STEP_TOP_NEED] && fill_config && !top_need_fail && !top_walk_exists && |walk_free && !allocate;

    // a re-parent whose subtree root is not cached fetches it with a walk of leaf 0
    wire step_allocate_root;

    assign step_allocate_root = step[STEP_RP_FETCH] && !root_fetch_failed && |walk_free && !allocate;

    // key of a walk that the sequencer starts, a top leaf or a subtree root
    wire        internal_allocate;
    wire [9:0]  internal_domain;
    wire [19:0] internal_index;

    assign internal_allocate = step_allocate || step_allocate_root;
    assign internal_domain = {10{step_allocate_root}} & packet_domain;
    assign internal_index = {12'd0, {8{step_allocate}} & top_need_index};

    // spill candidate, a resident domain with no walk in flight
    // The root store keeps each entry's domain in bits 63:54 of the entry word.
    wire       spill_candidate_free;

    assign spill_candidate = root_read_entry[63:54];
    assign spill_candidate_free = !(|walk_of_domain)
                                  && !(hold_active && hold_domain == spill_candidate) && spill_candidate != fill_domain;

    wire [5:0] spill_root_set;
    wire [5:0] rp_root_set;

    witham_node_cache_set u_reparent_root_set (
        .top       (1'b0),
        .domain    (packet_domain),
        .height    (packet_entry[10:8] - 3'd1),
        .index_low (6'd0),
        .set       (rp_root_set)
    );

    // A victim taken for a reservation clears its parent's child flag, unless the parent is a
    // domain root or the top root. The write-back that may follow still finds the parent, since
    // only the sequencer evicts.
    wire       victim_parent_line;
    wire       drain_end;
    wire [5:0] victim_parent_set;

    assign victim_parent_line = evict_next == JUMP_RESERVE && writeback_height != 3'd7
                                && !(writeback_top && writeback_height == 3'd2);
    assign drain_end = drain_count == 3'd0 && (!unparent_want || unparent_done);

    witham_node_cache_set u_victim_parent_set (
        .top       (writeback_top),
        .domain    (writeback_domain),
        .height    (writeback_height + 3'd1),
        .index_low (writeback_index[8:3]),
        .set       (victim_parent_set)
    );

    witham_node_cache_set u_spill_root_set (
        .top       (1'b0),
        .domain    (spill_domain),
        .height    (spill_entry[10:8] - 3'd1),
        .index_low (6'd0),
        .set       (spill_root_set)
    );

    // domain entry fields, key ID 0, generation 0 and depth 3 for a top walk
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
    assign setup_entry = step_top ? {52'd0, 4'd3, 6'd0, 2'b01} : root_read_entry;
    assign setup_root = step_top ? top_counter : root_read_root;
    assign setup_live = setup_entry[0];
    assign setup_key = setup_entry[7:2];
    assign setup_depth = setup_entry[11:8];
    assign setup_generation = setup_entry[27:12];

    // leaf index below 8^(depth-1)
    // index_within[d] is set when the leaf index has no bit at or above 3(d-1); depths outside 1 to 8 never fit.
    wire [15:0]  index_within;
    wire         in_range;

    assign index_within[0] = 1'b0;
    assign index_within[8] = 1'b1;
    assign index_within[7] = index_within[8] && step_index[19:18] == 2'd0;

    generate
        for (g = 1; g < 7; g = g + 1) begin : depth_range
            assign index_within[g] = index_within[g + 1] && step_index[3 * g - 1 -: 3] == 3'd0;
        end
    endgenerate

    assign index_within[15:9] = 7'd0;
    assign in_range = step_top || index_within[setup_depth];

    // new counter of a written-back subtree root in its domain root or the top root
    // The domain's root and entry are taken from the root store's read data, which holds from the
    // read in STEP_WB_WAIT to the write in STEP_WB_PARENT, since nothing else reads the store.
    wire [55:0] writeback_parent_next;

    assign writeback_parent_next = (writeback_top ? top_counter : root_read_root) + 56'd1;

    // sequencer root store and memory commands
    reg          step_root_lookup;
    reg  [9:0]   step_root_domain;
    reg          step_root_read;
    reg  [6:0]   step_root_read_index;
    reg          step_write_root;
    reg          step_write_entry;
    reg  [6:0]   step_write_index;
    reg  [55:0]  step_write_root_value;
    reg  [63:0]  step_write_entry_value;
    reg          step_claim;
    reg          step_top_increment;

    assign root_lookup_valid = step_root_lookup;
    assign root_lookup_domain = step_root_domain;
    assign root_read_valid = step_root_read;
    assign root_read_index = step_root_read_index;
    assign root_write_root_valid = step_write_root;
    assign root_write_entry_valid = step_write_entry;
    assign root_write_index = step_write_index;
    assign root_write_root = step_write_root_value;
    assign root_write_entry = step_write_entry_value;
    assign root_claim_valid = step_claim;
    assign root_claim_index = step_write_index;
    assign root_claim_domain = step[STEP_FILL_CLAIM] ? fill_domain : packet_domain;
    assign top_increment = step_top_increment;
    assign top_slot = step[STEP_WB_PARENT] ? writeback_index[1:0] : step_index[7:6];

    // reads of a walk that has been set up, top down, while the sequencer goes on
    reg          issue_valid;
    reg  [2:0]   issue_walk;
    reg  [2:0]   issue_height;
    reg  [33:0]  issue_key;
    reg  [20:0]  issue_leaf;
    wire         issue_accept;
    wire         issue_handoff;
    wire [33:0]  issue_key_below;

    // index one level down, the leaf's next three bits under the current index
    wire [2:0]   issue_digit [0:7];

    generate
        for (g = 0; g < 7; g = g + 1) begin : issue_digits
            assign issue_digit[g + 1] = issue_leaf[3 * g +: 3];
        end
    endgenerate

    assign issue_digit[0] = 3'd0;
    assign issue_key_below = {issue_key[33:23], issue_height - 3'd1, issue_key[16:0], issue_digit[issue_height]};

    assign rd_valid = issue_valid && !guard_hit;
    assign rd_key = issue_key;
    assign rd_id = {issue_walk, issue_height};
    assign issue_accept = rd_valid && rd_ready;
    assign issue_handoff = step[STEP_ISSUE] && step_pad_granted;

    always @(posedge clk) begin
        if (rst) begin
            issue_valid <= 1'b0;
        end else if (issue_handoff) begin
            issue_valid <= 1'b1;
        end else if (issue_accept && issue_height == 3'd0) begin
            issue_valid <= 1'b0;
        end
        if (issue_handoff) begin
            issue_walk <= step_walk;
            issue_height <= step_height;
            issue_key <= step_node_key;
            issue_leaf <= {1'b0, step_index};
        end else if (issue_accept) begin
            issue_height <= issue_height - 3'd1;
            issue_key <= issue_key_below;
        end
    end

    assign wr_valid = write_valid_q;
    assign wr_key = {writeback_top, writeback_domain, writeback_height, writeback_index};
    assign wr_beat = write_beat_q;
    assign wr_data = write_data_q;
    assign guard_push = write_valid_q && wr_ready && !write_beat_q;

    always @(*) begin
        guard_probe = issue_key;
    end

    assign config_take = step[STEP_CFG_RELEASE];

    // values that stay put while their token runs down the pipeline
    assign response_value = packet_opcode == OPCODE_CREATE ? {40'd0, packet_entry[27:12]}
                          : packet_opcode == OPCODE_KEY ? {50'd0, packet_payload[5:0]} : packet_payload;
    assign set_value = spill_entry_done ? {28'd0, spill_entry[27:0]} : spill_root;
    assign port_hold = list_nonempty[LIST_NOWALK] || (push_q_valid && push_q_list == LIST_NOWALK) || concat_request;

    // combinational requests of each sequencer state
    always @(*) begin
        step_token_want = 1'b0;
        step_token_increment = 1'b0;
        step_token_kind = KIND_PROBE;
        step_token_top = step_top;
        step_token_domain = step_domain;
        step_token_height = step_height;
        step_token_index = step_node_index;
        step_token_slot = step_node_child_slot;
        step_token_tag = packet_tag;
        step_token_status = packet_status;
        step_token_value = 56'd0;
        step_state_want = 1'b0;
        step_state_op = OP_INVALIDATE;
        step_state_way = writeback_way;
        step_state_set = writeback_set;
        step_pad_want = 1'b0;
        step_pad_key = step_key_id;
        step_pad_nonce = {step_node_key, probe_counter, step_generation, 22'd0};
        step_pad_id = {step_walk, step_height};
        step_aux_request = 1'b0;
        step_aux_way = writeback_way;
        step_aux_set = writeback_set;
        step_aux_high = 1'b0;
        step_root_lookup = 1'b0;
        step_root_domain = step_domain;
        step_root_read = 1'b0;
        step_root_read_index = root_lookup_index;
        step_write_root = 1'b0;
        step_write_entry = 1'b0;
        step_write_index = writeback_root_index;
        step_write_root_value = writeback_parent_next;
        step_write_entry_value = root_read_entry | 64'd2;
        step_claim = 1'b0;
        step_top_increment = 1'b0;
        (* parallel_case *)
        case (1'b1)
            step[STEP_ROOT_LOOKUP]: begin
                step_root_lookup = !step_top;
            end
            step[STEP_FILL_ROOT], step[STEP_FILL_ENTRY]: begin
                step_token_want = probe_issued == 4'd0;
                step_token_kind = KIND_PROBE;
                step_token_top = 1'b1;
                step_token_domain = 10'd0;
                step_token_height = 3'd0;
                step_token_index = {12'd0, fill_domain[9:2]};
                step_token_slot = {fill_domain[1:0], step[STEP_FILL_ENTRY]};
            end
            step[STEP_FILL_CLAIM]: begin
                step_write_root = 1'b1;
                step_write_entry = 1'b1;
                step_write_index = fill_index;
                step_write_root_value = fill_root;
                step_write_entry_value = {fill_domain, fill_entry[53:0]};
                step_claim = 1'b1;
            end
            step[STEP_SPILL_PICK]: begin
                step_root_read = 1'b1;
                step_root_read_index = spill_pointer;
            end
            step[STEP_SPILL_REREAD]: begin
                step_root_read = 1'b1;
                step_root_read_index = spill_index;
            end
            step[STEP_SPILL_ROOT]: begin
                step_token_want = probe_issued == 4'd0;
                step_token_kind = KIND_PROBE;
                step_token_top = 1'b0;
                step_token_domain = spill_domain;
                step_token_height = spill_entry[10:8] - 3'd1;
                step_token_index = 20'd0;
                step_token_slot = 3'd0;
            end
            step[STEP_SPILL_TOP], step[STEP_SPILL_SET]: begin
                step_token_want = probe_issued == 4'd0;
                step_token_kind = step[STEP_SPILL_SET] ? KIND_INCREMENT : KIND_PROBE;
                step_token_increment = step[STEP_SPILL_SET];
                step_token_top = 1'b1;
                step_token_domain = 10'd0;
                step_token_height = 3'd0;
                step_token_index = {12'd0, spill_domain[9:2]};
                step_token_slot = {spill_domain[1:0], spill_entry_done};
                step_token_value = 56'd0;
            end
            step[STEP_ROOT_WAIT]: begin
                step_root_read = root_lookup_done && root_lookup_hit;
            end
            step[STEP_PROBE]: begin
                step_token_want = probe_issued + {3'd0, step_token_granted} < step_depth;
                step_token_kind = KIND_PROBE;
            end
            step[STEP_SCAN]: begin
                step_token_want = 1'b1;
                step_token_kind = KIND_SCAN;
            end
            step[STEP_EVICT]: begin
                step_state_want = 1'b1;
                step_state_op = OP_INVALIDATE;
                step_token_want = victim_parent_line;
                step_token_kind = KIND_PROBE;
                step_token_top = writeback_top;
                step_token_domain = writeback_domain;
                step_token_height = writeback_height + 3'd1;
                step_token_index = {3'd0, writeback_index[19:3]};
                step_token_slot = 3'd0;
            end
            step[STEP_DRAIN]: begin
                step_token_want = unparent_want && probe_issued == 4'd0;
                step_token_kind = KIND_PROBE;
                step_token_top = writeback_top;
                step_token_domain = writeback_domain;
                step_token_height = writeback_height + 3'd1;
                step_token_index = {3'd0, writeback_index[19:3]};
                step_token_slot = 3'd0;
                step_state_want = drain_end && unparent_want && unparent_hit;
                step_state_op = OP_UNPARENT;
                step_state_way = unparent_way;
                step_state_set = unparent_set;
            end
            step[STEP_CLEAN]: begin
                step_state_want = 1'b1;
                step_state_op = OP_CLEAN;
            end
            step[STEP_RP_PROBE]: begin
                step_token_want = probe_issued == 4'd0;
                step_token_kind = KIND_PROBE;
                step_token_top = 1'b0;
                step_token_domain = packet_domain;
                step_token_height = packet_entry[10:8] - 3'd1;
                step_token_index = 20'd0;
                step_token_slot = 3'd0;
            end
            step[STEP_RP_COMMIT]: begin
                step_write_root = 1'b1;
                step_write_entry = 1'b1;
                step_write_index = packet_index;
                step_write_root_value = packet_payload;
                step_write_entry_value = packet_entry | 64'd2;
            end
            step[STEP_DFS_CHILD]: begin
                step_token_want = !search_gathered && probe_issued + {3'd0, step_token_granted} < 4'd8;
                step_token_kind = KIND_PROBE;
                step_token_top = search_top;
                step_token_domain = search_domain;
                step_token_height = search_height - 3'd1;
                step_token_index = {search_index[16:0], probe_issued[2:0]};
                step_token_slot = 3'd0;
            end
            step[STEP_FREE_CHECK]: begin
                step_token_want = |free_ways;
                step_token_kind = KIND_RESERVE;
                step_token_value = {54'd0, free_pick};
            end
            step[STEP_RESERVE]: begin
                step_token_want = 1'b1;
                step_token_kind = KIND_RESERVE;
                step_token_value = {54'd0, step_way};
            end
            step[STEP_RESERVE_UP]: begin
                step_state_want = step_height != step_last || probe_found;
                step_state_op = OP_PARENT;
                step_state_way = step_height == step_last ? probe_way : step_above_way;
                step_state_set = step_parent_set;
            end
            step[STEP_RESERVE_TOUCH]: begin
                step_state_want = 1'b1;
                step_state_op = OP_TOUCH;
                step_state_way = step_way;
                step_state_set = step_node_set;
            end
            step[STEP_GIVE_BACK]: begin
                step_state_want = 1'b1;
                step_state_op = OP_INVALIDATE;
                step_state_way = step_node_way;
                step_state_set = step_node_set;
            end
            step[STEP_ISSUE]: begin
                step_pad_want = probe_counter != 56'd0 && !issue_valid;
            end
            step[STEP_WB_LOOKUP]: begin
                step_root_lookup = !writeback_top && writeback_walk_found;
                step_root_domain = writeback_domain;
            end
            step[STEP_WB_WAIT]: begin
                step_root_read = root_lookup_done;
            end
            step[STEP_WB_PARENT]: begin
                if (writeback_given) begin
                end else if (writeback_height == writeback_depth - 4'd1) begin
                    step_top_increment = writeback_top;
                    step_write_root = !writeback_top;
                    step_write_entry = !writeback_top;
                end else begin
                    step_write_entry = !writeback_top;
                end
            end
            step[STEP_WB_INCREMENT]: begin
                step_token_want = probe_issued == 4'd0;
                step_token_kind = KIND_INCREMENT;
                step_token_top = writeback_top;
                step_token_domain = writeback_domain;
                step_token_height = writeback_height + 3'd1;
                step_token_index = {3'd0, writeback_index[19:3]};
                step_token_slot = writeback_index[2:0];
            end
            step[STEP_WB_PAD]: begin
                step_pad_want = 1'b1;
                step_pad_key = writeback_key_id;
                step_pad_nonce = {writeback_top, writeback_domain, writeback_height, writeback_index, writeback_counter, writeback_generation, 22'd0};
                step_pad_id = writeback_id;
            end
            step[STEP_WB_READ_LOW]: begin
                step_aux_request = 1'b1;
                step_aux_high = 1'b0;
            end
            step[STEP_WB_READ_HIGH]: begin
                step_aux_request = 1'b1;
                step_aux_high = 1'b1;
            end
            step[STEP_CFG_LOOKUP]: begin
                step_root_lookup = 1'b1;
                step_root_domain = packet_domain;
            end
            step[STEP_CFG_WAIT]: begin
                step_root_read = root_lookup_done && root_lookup_hit;
            end
            step[STEP_CFG_SCAN]: begin
                step_token_want = 1'b1;
                step_token_kind = KIND_SCAN;
                step_token_top = 1'b0;
                step_token_domain = 10'd0;
                step_token_height = 3'd0;
                step_token_index = {14'd0, packet_scan_index};
            end
            step[STEP_CFG_DROP]: begin
                step_state_want = packet_drop[packet_way];
                step_state_op = OP_INVALIDATE;
                step_state_way = packet_way;
                step_state_set = packet_set;
            end
            step[STEP_CFG_WRITE]: begin
                step_write_root = packet_status == STATUS_OK;
                step_write_entry = packet_status == STATUS_OK;
                step_write_index = packet_index;
                step_write_root_value = packet_root;
                step_write_entry_value = packet_entry;
                step_claim = packet_status == STATUS_OK && packet_new;
            end
            step[STEP_CFG_RESPOND]: begin
                step_token_want = 1'b1;
                step_token_kind = KIND_RESPONSE;
                step_token_tag = packet_tag;
                step_token_status = packet_status;
                step_token_value = 56'd0;
            end
            default: begin
            end
        endcase
    end

    // next path position of the sequencer
    // The node index and sets at the current height feed hundreds of flops and the memory
    // port, so they are computed here from the next height and leaf and held in flops.
    reg          step_top_next;
    reg  [9:0]   step_domain_next;
    reg  [19:0]  step_index_next;
    reg  [2:0]   step_height_next;
    wire [19:0]  step_node_index_next;
    wire [5:0]   step_node_set_next;
    wire [2:0]   step_node_child_slot_next;
    wire [5:0]   step_parent_set_next;

    always @(*) begin
        step_top_next = step_top;
        step_domain_next = step_domain;
        step_index_next = step_index;
        if (!rst && step[STEP_SETUP_LOAD]) begin
            step_top_next = node_top[step_walk];
            step_domain_next = node_domain[step_walk];
            step_index_next = node_index[step_walk];
        end
        if (!rst && step[STEP_TOP_NEED] && !fill_config && !top_walk_exists) begin
            step_top_next = 1'b1;
            step_domain_next = 10'd0;
            step_index_next = {12'd0, top_need_index};
        end
    end

    always @(*) begin
        step_height_next = step_height;
        if (!rst) begin
            (* parallel_case *)
            case (1'b1)
                step[STEP_ROOT_READ]: begin
                    step_height_next = 3'd0;
                end
                step[STEP_PROBE]: begin
                    if (step_token_granted) begin
                        step_height_next = step_height + 3'd1;
                    end
                end
                step[STEP_DECIDE]: begin
                    step_height_next = probe_found ? probe_height - 3'd1 : step_depth[2:0] - 3'd1;
                end
                step[STEP_NO_WAY]: begin
                    if (step_height != step_last) begin
                        step_height_next = step_height + 3'd1;
                    end
                end
                step[STEP_RESERVE_TOUCH]: begin
                    step_height_next = step_height == 3'd0 ? step_last : step_height - 3'd1;
                end
                step[STEP_GIVE_BACK]: begin
                    if (step_height != step_last) begin
                        step_height_next = step_height + 3'd1;
                    end
                end
                default: begin
                    step_height_next = step_height;
                end
            endcase
        end
    end

    witham_walker_node u_seq_node (
        .top        (step_top_next),
        .domain     (step_domain_next),
        .leaf_index (step_index_next),
        .height     (step_height_next),
        .index      (step_node_index_next),
        .set        (step_node_set_next),
        .child_slot (step_node_child_slot_next),
        .key        ()
    );

    witham_walker_node u_seq_parent (
        .top        (step_top_next),
        .domain     (step_domain_next),
        .leaf_index (step_index_next),
        .height     (step_height_next + 3'd1),
        .index      (),
        .set        (step_parent_set_next),
        .child_slot (),
        .key        ()
    );

    // set of the node below, queried for a free way while the current one is reserved
    witham_walker_node u_seq_child (
        .top        (step_top_next),
        .domain     (step_domain_next),
        .leaf_index (step_index_next),
        .height     (step_height_next - 3'd1),
        .index      (),
        .set        (step_child_set_next),
        .child_slot (),
        .key        ()
    );

    always @(posedge clk) begin
        step_child_set <= step_child_set_next;
    end

    // reserved ways at the next height
    always @(posedge clk) begin
        step_node_way <= node_way[{step_walk, step_height_next}];
    end

    always @(posedge clk) begin
        step_top <= step_top_next;
        step_domain <= step_domain_next;
        step_index <= step_index_next;
        step_height <= step_height_next;
        step_node_index <= step_node_index_next;
        step_node_set <= step_node_set_next;
        step_node_child_slot <= step_node_child_slot_next;
        step_parent_set <= step_parent_set_next;
    end

    // sequencer state machine
    reg [7:0] walk_setup_done;
    reg [7:0] walk_setup_retry;
    reg [7:0] walk_setup_refused;
    reg [7:0] walk_setup_present;
    reg [7:0] walk_setup_failed;
    reg [7:0] walk_setup_phase;
    reg       step_mark_zero;
    reg       step_mark_pad;
    reg       step_set_way;

    always @(posedge clk) begin
        walk_info_write <= 1'b0;
        if (rst) begin
            step <= state_hot(STEP_IDLE);
            setup_turn <= 3'd0;
            config_turn <= 1'b0;
            step_config <= 1'b0;
            spill_pointer <= 7'd0;
            fill_domain <= 10'd0;
            packet_active <= 1'b0;
            hold_active <= 1'b0;
            concat_request <= 1'b0;
            write_valid_q <= 1'b0;
            writeback_given <= 1'b0;
            search_check <= 1'b0;
            search_checked <= 1'b0;
            writeback_pad_wait <= 1'b0;
            writeback_mac_wait <= 1'b0;
            reparent_pending <= 1'b0;
            reparent_domain <= 10'd0;
        end else begin
            if (concat_done) begin
                concat_request <= 1'b0;
            end
            if (writeback_mac_done) begin
                writeback_mac_wait <= 1'b0;
            end
            if (start_granted && pad_for_writeback) begin
                writeback_pad_wait <= 1'b0;
                writeback_mac_wait <= 1'b1;
            end
            (* parallel_case *)
            case (1'b1)
                step[STEP_IDLE]: begin
                    if (idle_latch) begin
                        packet_active <= 1'b1;
                        hold_active <= 1'b1;
                        hold_domain <= config_domain;
                        hold_requests <= config_opcode == OPCODE_REPARENT;
                        packet_opcode <= config_opcode;
                        packet_tag <= config_tag;
                        packet_domain <= config_domain;
                        packet_payload <= config_payload;
                    end else if (idle_config) begin
                        config_turn <= 1'b0;
                        step_config <= 1'b1;
                        step <= state_hot(STEP_CFG_LOOKUP);
                    end else if (idle_walk) begin
                        config_turn <= 1'b1;
                        step_config <= 1'b0;
                        setup_turn <= queued_walk + 3'd1;
                        step_walk <= queued_walk;
                        step <= state_hot(STEP_SETUP_LOAD);
                    end
                end

                // domain root
                step[STEP_SETUP_LOAD]: begin
                    step <= state_hot(STEP_ROOT_LOOKUP);
                end
                step[STEP_ROOT_LOOKUP]: begin
                    step <= step_top ? state_hot(STEP_ROOT_READ) : state_hot(STEP_ROOT_WAIT);
                end
                step[STEP_ROOT_WAIT]: begin
                    if (root_lookup_done) begin
                        fill_config <= 1'b0;
                        fill_domain <= step_domain;
                        probe_issued <= 4'd0;
                        step <= root_lookup_hit ? state_hot(STEP_ROOT_READ) : state_hot(STEP_FILL_ROOT);
                    end
                end
                step[STEP_ROOT_READ]: begin
                    step_depth <= setup_depth;
                    step_key_id <= setup_key;
                    step_generation <= setup_generation;
                    probe_counter <= setup_root;
                    walk_info_write <= 1'b1;
                    walk_info_address <= step_walk;
                    walk_info_data <= {setup_key, setup_generation};
                    probe_issued <= 4'd0;
                    probe_count <= 4'd0;
                    probe_found <= 1'b0;
                    probe_blocked <= 1'b0;
                    step <= (setup_live && in_range) ? state_hot(STEP_PROBE) : state_hot(STEP_IDLE);
                end

                // domain root from its top leaf
                step[STEP_FILL_ROOT]: begin
                    if (step_token_granted) begin
                        probe_issued <= 4'd1;
                    end
                    if (rs_result_valid) begin
                        fill_root <= rs_result_counter;
                        probe_issued <= 4'd0;
                        top_need_index <= fill_domain[9:2];
                        step <= rs_result_hit ? state_hot(STEP_FILL_ENTRY) : state_hot(STEP_TOP_NEED);
                    end
                end
                step[STEP_FILL_ENTRY]: begin
                    if (step_token_granted) begin
                        probe_issued <= 4'd1;
                    end
                    if (rs_result_valid) begin
                        fill_entry <= {8'd0, rs_result_counter};
                        step <= rs_result_hit ? state_hot(STEP_FILL_CHECK) : state_hot(STEP_TOP_NEED);
                    end
                end
                step[STEP_FILL_CHECK]: begin
                    if (!fill_entry[0] && !(fill_config && packet_opcode == OPCODE_CREATE)) begin
                        packet_status <= STATUS_REFUSED;
                        step <= fill_config ? state_hot(STEP_CFG_RESPOND) : state_hot(STEP_IDLE);
                    end else if (root_free_valid) begin
                        fill_index <= root_free_index;
                        step <= state_hot(STEP_FILL_CLAIM);
                    end else begin
                        step <= state_hot(STEP_SPILL_PICK);
                    end
                end
                step[STEP_FILL_CLAIM]: begin
                    step <= fill_config ? state_hot(STEP_CFG_LOOKUP) : state_hot(STEP_ROOT_LOOKUP);
                end
                step[STEP_TOP_NEED]: begin
                    if (fill_config && top_need_fail) begin
                        packet_status <= top_fail_status;
                        step <= state_hot(STEP_CFG_RESPOND);
                    end else if (!fill_config && !top_walk_exists) begin
                        step <= state_hot(STEP_ROOT_LOOKUP);
                    end else begin
                        step <= state_hot(STEP_WAIT_TOP);
                    end
                end
                step[STEP_WAIT_TOP]: begin
                    step <= state_hot(STEP_IDLE);
                end

                // spill of a resident domain, its lines dropped and its root put in the top leaf
                step[STEP_SPILL_PICK]: begin
                    spill_index <= spill_pointer;
                    spill_pointer <= spill_pointer + 7'd1;
                    step <= state_hot(STEP_SPILL_CHECK);
                end
                step[STEP_SPILL_CHECK]: begin
                    spill_domain <= spill_candidate;
                    spill_root <= root_read_root;
                    spill_entry <= root_read_entry;
                    spill_entry_done <= 1'b0;
                    probe_issued <= 4'd0;
                    step <= spill_candidate_free ? state_hot(STEP_SPILL_ROOT) : state_hot(STEP_SPILL_PICK);
                end
                step[STEP_SPILL_REREAD]: begin
                    spill_entry_done <= 1'b1;
                    step <= state_hot(STEP_SPILL_RECORD);
                end
                step[STEP_SPILL_RECORD]: begin
                    spill_root <= root_read_root;
                    spill_entry <= root_read_entry;
                    probe_issued <= 4'd0;
                    step <= state_hot(STEP_SPILL_TOP);
                end
                step[STEP_SPILL_ROOT]: begin
                    if (step_token_granted) begin
                        probe_issued <= 4'd1;
                    end
                    if (rs_result_valid) begin
                        search_top <= 1'b0;
                        search_domain <= spill_domain;
                        search_height <= spill_entry[10:8] - 3'd1;
                        search_index <= 20'd0;
                        search_child <= 4'd0;
                        search_gathered <= 1'b0;
                        search_root_height <= spill_entry[10:8] - 3'd1;
                        search_root_way <= rs_result_way;
                        search_root_set <= spill_root_set;
                        search_done_next <= JUMP_SPILL_REREAD;
                        search_abort_next <= JUMP_WAIT_TOP;
                        search_check <= 1'b0;
                        search_clean <= 1'b0;
                        step <= rs_result_hit ? state_hot(STEP_DFS_STEP) : state_hot(STEP_SPILL_REREAD);
                    end
                end
                step[STEP_SPILL_TOP]: begin
                    if (step_token_granted) begin
                        probe_issued <= 4'd1;
                    end
                    if (rs_result_valid) begin
                        probe_issued <= 4'd0;
                        spill_entry_done <= 1'b0;
                        top_need_index <= spill_domain[9:2];
                        step <= rs_result_hit ? state_hot(STEP_SPILL_SET) : state_hot(STEP_TOP_NEED);
                    end
                end
                step[STEP_SPILL_SET]: begin
                    if (step_token_granted) begin
                        probe_issued <= 4'd1;
                    end
                    if (rs_result_valid) begin
                        probe_issued <= 4'd0;
                        spill_entry_done <= 1'b1;
                        if (spill_entry_done) begin
                            step <= state_hot(STEP_SPILL_FREE);
                        end
                    end
                end
                // the spilled entry is claimed again at once, for the domain being filled
                step[STEP_SPILL_FREE]: begin
                    fill_index <= spill_index;
                    step <= state_hot(STEP_FILL_CLAIM);
                end

                // probes, bottom up, all in flight together
                step[STEP_PROBE]: begin
                    if (step_token_granted) begin
                        probe_issued <= probe_issued + 4'd1;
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
                        if (probe_count + 4'd1 == step_depth) begin
                            step <= state_hot(STEP_DECIDE);
                        end
                    end
                end
                step[STEP_DECIDE]: begin
                    step_last <= probe_found ? probe_height - 3'd1 : step_depth[2:0] - 3'd1;
                    if (probe_blocked || (probe_found && probe_height == 3'd0)) begin
                        step <= state_hot(STEP_IDLE);
                    end else begin
                        step <= state_hot(STEP_FREE_WAIT);
                    end
                end

                // A set with a free way needs no tag scan, since only the sequencer fills a free way.
                // The reservation is asked for as the way is picked.
                step[STEP_FREE_WAIT]: begin
                    step <= state_hot(STEP_FREE_GATHER);
                end
                step[STEP_FREE_GATHER]: begin
                    free_ways <= ~query_valid & ~query_pending;
                    step <= state_hot(STEP_FREE_CHECK);
                end
                step[STEP_FREE_CHECK]: begin
                    step_way <= free_pick;
                    step <= |free_ways ? state_hot(STEP_RESERVE) : state_hot(STEP_SCAN);
                end

                // way reservation, top down
                step[STEP_SCAN]: begin
                    search_checked <= 1'b0;
                    if (step_token_granted) begin
                        step <= state_hot(STEP_SCAN_WAIT);
                    end
                end
                step[STEP_SCAN_WAIT]: begin
                    if (da_scan) begin
                        step <= state_hot(STEP_SCAN_GATHER);
                    end
                end
                step[STEP_SCAN_GATHER]: begin
                    step <= state_hot(STEP_CHOOSE);
                end
                step[STEP_CHOOSE]: begin
                    search_check <= 1'b0;
                    choose_check <= 1'b0;
                    choose_evict <= 1'b0;
                    if (|way_free) begin
                        step_way <= free_way;
                        step <= state_hot(STEP_RESERVE);
                    end else if (order_flagged && !search_checked) begin
                        choose_way <= order_way;
                        choose_check <= 1'b1;
                        step <= state_hot(STEP_TAKE_WAY);
                    end else if (|way_evictable) begin
                        choose_way <= evict_way;
                        choose_evict <= 1'b1;
                        step <= state_hot(STEP_TAKE_WAY);
                    end else if (|way_subtree) begin
                        choose_way <= subtree_way;
                        step <= state_hot(STEP_TAKE_WAY);
                    end else begin
                        step <= state_hot(STEP_NO_WAY);
                    end
                end
                step[STEP_TAKE_WAY]: begin
                    if (choose_evict) begin
                        step_way <= choose_way;
                        writeback_top <= choose_tag[27];
                        writeback_domain <= choose_tag[26:17];
                        writeback_height <= choose_tag[16:14];
                        writeback_index <= way_index[choose_way];
                        writeback_way <= choose_way;
                        writeback_set <= step_node_set;
                        evict_next <= JUMP_RESERVE;
                        step <= state_hot(STEP_EVICT);
                    end else begin
                        search_check <= choose_check;
                        search_top <= choose_tag[27];
                        search_domain <= choose_tag[26:17];
                        search_height <= choose_tag[16:14];
                        search_index <= way_index[choose_way];
                        search_child <= 4'd0;
                        // the children of a line just checked are not probed again
                        search_gathered <= search_checked && check_reusable && choose_way == check_way;
                        search_root_height <= choose_tag[16:14];
                        search_root_way <= choose_way;
                        search_root_set <= step_node_set;
                        search_done_next <= JUMP_RESERVE;
                        search_abort_next <= choose_check ? JUMP_SCAN_GATHER : JUMP_NO_WAY;
                        search_clean <= 1'b0;
                        step <= state_hot(STEP_DFS_STEP);
                    end
                end
                step[STEP_NO_WAY]: begin
                    if (step_height != step_last) begin
                        step <= state_hot(STEP_GIVE_BACK);
                    end else begin
                        step <= state_hot(STEP_GIVE_PARENT);
                    end
                end

                // descendants first, lowest first, then the line itself
                step[STEP_DFS_STEP]: begin
                    probe_issued <= 4'd0;
                    probe_count <= 4'd0;
                    if (search_height == 3'd0 || search_child[3]) begin
                        if (search_height == search_root_height && search_clean) begin
                            step <= jump_hot(search_done_next);
                        end else if (search_height == search_root_height) begin
                            writeback_top <= search_top;
                            writeback_domain <= search_domain;
                            writeback_height <= search_height;
                            writeback_index <= search_index;
                            writeback_way <= search_root_way;
                            writeback_set <= search_root_set;
                            step_way <= search_root_way;
                            evict_next <= search_done_next;
                            step <= state_hot(STEP_EVICT);
                        end else begin
                            writeback_top <= search_top;
                            writeback_domain <= search_domain;
                            writeback_height <= search_height;
                            writeback_index <= search_index;
                            writeback_way <= search_own_way;
                            writeback_set <= search_set;
                            evict_next <= JUMP_DFS_UP;
                            step <= search_clean ? state_hot(STEP_DFS_SELF_CHECK) : state_hot(STEP_EVICT);
                        end
                    end else begin
                        step <= state_hot(STEP_DFS_CHILD);
                    end
                end
                // all eight children probed back to back, then taken in order
                step[STEP_DFS_CHILD]: begin
                    if (!search_gathered) begin
                        if (step_token_granted) begin
                            probe_issued <= probe_issued + 4'd1;
                        end
                        if (rs_result_valid) begin
                            probe_count <= probe_count + 4'd1;
                            search_hits[probe_count[2:0]] <= rs_result_hit;
                            search_pendings[probe_count[2:0]] <= rs_result_pending || (rs_result_hit && held_ways[rs_result_way]);
                            search_ways[probe_count[2:0]] <= rs_result_way;
                            if (probe_count == 4'd7) begin
                                search_gathered <= 1'b1;
                            end
                        end
                    end else if (search_check && (|search_hits || |search_pendings)) begin
                        search_checked <= 1'b1;
                        check_reusable <= !(|search_pendings);
                        check_way <= search_root_way;
                        step <= state_hot(STEP_SCAN_GATHER);
                    end else if (|search_pendings) begin
                        step <= jump_hot(search_abort_next);
                    end else if (search_next_found) begin
                        search_child <= {1'b0, search_next};
                        search_hit_way <= search_ways[search_next];
                        step <= state_hot(STEP_DFS_CHILD_HIT);
                    end else begin
                        search_child <= 4'd8;
                        step <= state_hot(STEP_DFS_STEP);
                    end
                end
                step[STEP_DFS_SELF_CHECK]: begin
                    step <= query_dirty[writeback_way] ? state_hot(STEP_CLEAN) : state_hot(STEP_DFS_UP);
                end
                step[STEP_DFS_CHILD_HIT]: begin
                    child_childless <= query_childless[search_hit_way];
                    child_dirty <= query_dirty[search_hit_way];
                    step <= state_hot(STEP_DFS_CHILD_TAKE);
                end
                step[STEP_DFS_CHILD_TAKE]: begin
                    if (child_childless) begin
                        writeback_top <= search_top;
                        writeback_domain <= search_domain;
                        writeback_height <= search_height - 3'd1;
                        writeback_index <= search_child_index;
                        writeback_way <= search_hit_way;
                        writeback_set <= search_child_set;
                        evict_next <= JUMP_DFS_NEXT;
                        step <= !search_clean ? state_hot(STEP_EVICT) : child_dirty ? state_hot(STEP_CLEAN) : state_hot(STEP_DFS_NEXT);
                    end else begin
                        level_hits[search_height] <= search_hits;
                        level_ways[search_height] <= search_ways_packed;
                        search_height <= search_height - 3'd1;
                        search_index <= search_child_index;
                        search_child <= 4'd0;
                        search_gathered <= 1'b0;
                        step <= state_hot(STEP_DFS_STEP);
                    end
                end
                step[STEP_DFS_UP]: begin
                    search_gathered <= 1'b1;
                    search_hits <= parent_level_hits;
                    search_pendings <= 8'd0;
                    for (loop_21 = 0; loop_21 < 8; loop_21 = loop_21 + 1) begin
                        search_ways[loop_21] <= parent_level_ways[2 * loop_21 +: 2];
                    end
                    search_child <= {1'b0, search_index[2:0]} + 4'd1;
                    search_height <= search_height + 3'd1;
                    search_index <= {3'd0, search_index[19:3]};
                    step <= state_hot(STEP_DFS_STEP);
                end
                step[STEP_DFS_NEXT]: begin
                    search_child <= search_child + 4'd1;
                    step <= state_hot(STEP_DFS_STEP);
                end

                // Only a domain leaf can be written by a lookup still in the pipeline. The victim's
                // parent is probed during the drain.
                step[STEP_EVICT]: begin
                    drain_count <= (writeback_height == 3'd0 && !writeback_top) ? 3'd6 : 3'd0;
                    probe_issued <= 4'd0;
                    unparent_want <= victim_parent_line;
                    unparent_done <= 1'b0;
                    unparent_hit <= 1'b0;
                    unparent_set <= victim_parent_set;
                    step <= state_hot(STEP_DRAIN);
                end

                // Write-back that keeps the line: it is cleaned first, so later increments dirty it again.
                step[STEP_CLEAN]: begin
                    drain_count <= 3'd6;
                    step <= state_hot(STEP_CLEAN_DRAIN);
                end
                step[STEP_CLEAN_DRAIN]: begin
                    drain_count <= drain_count - 3'd1;
                    if (drain_count == 3'd0) begin
                        step <= state_hot(STEP_WB_LOOKUP);
                    end
                end
                // lookups already past DA may still write the victim
                step[STEP_DRAIN]: begin
                    if (drain_count != 3'd0) begin
                        drain_count <= drain_count - 3'd1;
                    end
                    if (step_token_granted) begin
                        probe_issued <= 4'd1;
                    end
                    if (rs_result_valid) begin
                        unparent_done <= 1'b1;
                        unparent_hit <= rs_result_hit;
                        unparent_way <= rs_result_way;
                    end
                    if (drain_end) begin
                        step <= query_dirty[writeback_way] ? state_hot(STEP_WB_LOOKUP) : jump_hot(evict_next);
                    end
                end
                step[STEP_RESERVE]: begin
                    if (step_token_granted) begin
                        step <= state_hot(STEP_RESERVE_UP);
                    end
                end
                step[STEP_RESERVE_UP]: begin
                    step <= state_hot(STEP_RESERVE_TOUCH);
                end
                // The set below was queried in the cycle before, after this reservation had landed.
                step[STEP_RESERVE_TOUCH]: begin
                    free_ways <= ~query_valid & ~query_pending;
                    step_above_way <= step_way;
                    if (step_height == 3'd0) begin
                        step <= state_hot(STEP_ISSUE);
                    end else begin
                        step <= state_hot(STEP_FREE_CHECK);
                    end
                end
                step[STEP_GIVE_BACK]: begin
                    if (step_height == step_last) begin
                        step <= state_hot(STEP_GIVE_PARENT);
                    end
                end
                step[STEP_GIVE_PARENT]: begin
                    step <= state_hot(STEP_IDLE);
                end

                // first pad, then the reads go to the read issuer
                step[STEP_ISSUE]: begin
                    if (probe_counter == 56'd0 || step_pad_granted) begin
                        step <= state_hot(STEP_IDLE);
                    end
                end

                // write-back of a dirty line
                // The write-back borrows the pad and lane ID of a walk with nothing in flight
                step[STEP_WB_LOOKUP]: begin
                    writeback_id <= {writeback_walk, 3'd0};
                    if (!writeback_walk_found) begin
                        step <= state_hot(STEP_WB_LOOKUP);
                    end else if (writeback_top) begin
                        writeback_key_id <= 6'd0;
                        writeback_generation <= 16'd0;
                        writeback_depth <= 4'd3;
                        step <= state_hot(STEP_WB_PARENT);
                    end else begin
                        step <= state_hot(STEP_WB_WAIT);
                    end
                end
                step[STEP_WB_WAIT]: begin
                    if (root_lookup_done) begin
                        writeback_root_index <= root_lookup_index;
                        step <= state_hot(STEP_WB_ENTRY);
                    end
                end
                step[STEP_WB_ENTRY]: begin
                    writeback_key_id <= entry_key;
                    writeback_generation <= entry_generation;
                    writeback_depth <= entry_depth;
                    step <= state_hot(STEP_WB_PARENT);
                end
                step[STEP_WB_PARENT]: begin
                    probe_issued <= 4'd0;
                    if (writeback_given) begin
                        writeback_counter <= packet_payload;
                        step <= state_hot(STEP_WB_PAD);
                    end else if (writeback_height == writeback_depth - 4'd1) begin
                        writeback_counter <= writeback_parent_next;
                        step <= state_hot(STEP_WB_PAD);
                    end else begin
                        step <= state_hot(STEP_WB_INCREMENT);
                    end
                end
                step[STEP_WB_INCREMENT]: begin
                    if (step_token_granted) begin
                        probe_issued <= 4'd1;
                    end
                    if (rs_result_valid) begin
                        writeback_counter <= rs_result_counter;
                        step <= state_hot(STEP_WB_PAD);
                    end
                end
                step[STEP_WB_PAD]: begin
                    if (step_pad_granted) begin
                        writeback_pad_wait <= 1'b1;
                        step <= state_hot(STEP_WB_MAC);
                    end
                end
                step[STEP_WB_MAC]: begin
                    if (writeback_mac_done) begin
                        writeback_counter <= writeback_mac_value;
                        step <= state_hot(STEP_WB_READ_LOW);
                    end
                end
                step[STEP_WB_READ_LOW]: begin
                    if (step_aux_granted && !guard_full) begin
                        step <= state_hot(STEP_WB_CAPTURE_LOW);
                    end
                end
                step[STEP_WB_CAPTURE_LOW]: begin
                    write_valid_q <= 1'b1;
                    write_beat_q <= 1'b0;
                    write_data_q <= aux_read_line[255:0];
                    step <= state_hot(STEP_WB_SEND_LOW);
                end
                step[STEP_WB_SEND_LOW]: begin
                    if (wr_ready) begin
                        write_valid_q <= 1'b0;
                        step <= state_hot(STEP_WB_READ_HIGH);
                    end
                end
                step[STEP_WB_READ_HIGH]: begin
                    if (step_aux_granted) begin
                        step <= state_hot(STEP_WB_CAPTURE_HIGH);
                    end
                end
                step[STEP_WB_CAPTURE_HIGH]: begin
                    write_valid_q <= 1'b1;
                    write_beat_q <= 1'b1;
                    write_data_q <= {8'd0, writeback_counter, aux_read_line[447:256]};
                    step <= state_hot(STEP_WB_SEND_HIGH);
                end
                step[STEP_WB_SEND_HIGH]: begin
                    if (wr_ready) begin
                        write_valid_q <= 1'b0;
                        step <= jump_hot(evict_next);
                    end
                end

                // configuration packets
                step[STEP_CFG_LOOKUP]: begin
                    packet_status <= STATUS_OK;
                    step <= state_hot(STEP_CFG_WAIT);
                end
                step[STEP_CFG_WAIT]: begin
                    if (root_lookup_done) begin
                        packet_index <= root_lookup_index;
                        packet_new <= 1'b0;
                        fill_config <= 1'b1;
                        fill_domain <= packet_domain;
                        probe_issued <= 4'd0;
                        step <= root_lookup_hit ? state_hot(STEP_CFG_ENTRY) : state_hot(STEP_FILL_ROOT);
                    end
                end
                step[STEP_CFG_ENTRY]: begin
                    packet_entry <= root_read_entry;
                    packet_root <= root_read_root;
                    step <= state_hot(STEP_CFG_APPLY);
                end
                step[STEP_CFG_APPLY]: begin
                    packet_set <= 6'd0;
                    packet_way <= 2'd0;
                    step <= state_hot(STEP_CFG_WRITE);
                    if (packet_status != STATUS_OK) begin
                        step <= state_hot(STEP_CFG_RESPOND);
                    end else if (packet_opcode == OPCODE_CREATE) begin
                        packet_root <= 56'd0;
                        packet_entry <= {packet_domain, 26'd0, packet_entry[27:12] + 16'd1, packet_payload[3:0], packet_payload[9:4], 2'b01};
                        if (packet_payload[3:0] == 4'd0 || packet_payload[3:0] > 4'd8 || packet_entry[27:12] == 16'hffff) begin
                            packet_status <= STATUS_REFUSED;
                            step <= state_hot(STEP_CFG_RESPOND);
                        end else if (packet_entry[0]) begin
                            step <= state_hot(STEP_CFG_SCAN);
                        end
                    end else if (packet_opcode == OPCODE_KEY) begin
                        packet_entry[7:2] <= packet_payload[5:0];
                        if (!packet_entry[0] || packet_entry[1]) begin
                            packet_status <= STATUS_REFUSED;
                            step <= state_hot(STEP_CFG_RESPOND);
                        end
                    end else begin
                        probe_issued <= 4'd0;
                        if (!packet_entry[0] || packet_payload <= packet_root || packet_payload[55]) begin
                            packet_status <= STATUS_REFUSED;
                            step <= state_hot(STEP_CFG_RESPOND);
                        end else begin
                            step <= state_hot(STEP_RP_PROBE);
                        end
                    end
                end

                // re-parent with the subtree root cached and the dirty nodes written back
                step[STEP_RP_PROBE]: begin
                    if (step_token_granted) begin
                        probe_issued <= 4'd1;
                    end
                    if (rs_result_valid) begin
                        search_top <= 1'b0;
                        search_domain <= packet_domain;
                        search_height <= packet_entry[10:8] - 3'd1;
                        search_index <= 20'd0;
                        search_child <= 4'd0;
                        search_gathered <= 1'b0;
                        search_root_height <= packet_entry[10:8] - 3'd1;
                        search_root_way <= rs_result_way;
                        search_root_set <= rp_root_set;
                        search_done_next <= JUMP_RP_ROOT_NODE;
                        search_abort_next <= JUMP_WAIT_TOP;
                        search_check <= 1'b0;
                        search_clean <= 1'b1;
                        if (rs_result_hit) begin
                            reparent_pending <= 1'b1;
                            reparent_domain <= packet_domain;
                            step <= state_hot(STEP_DFS_STEP);
                        end else begin
                            step <= state_hot(STEP_RP_FETCH);
                        end
                    end
                end
                step[STEP_RP_FETCH]: begin
                    if (root_fetch_failed) begin
                        packet_status <= root_fetch_status;
                        step <= state_hot(STEP_CFG_RESPOND);
                    end else begin
                        step <= state_hot(STEP_WAIT_TOP);
                    end
                end
                step[STEP_RP_ROOT_NODE]: begin
                    writeback_top <= 1'b0;
                    writeback_domain <= packet_domain;
                    writeback_height <= packet_entry[10:8] - 3'd1;
                    writeback_index <= 20'd0;
                    writeback_way <= search_root_way;
                    writeback_set <= search_root_set;
                    writeback_given <= 1'b1;
                    evict_next <= JUMP_RP_COMMIT;
                    step <= state_hot(STEP_CLEAN);
                end
                step[STEP_RP_COMMIT]: begin
                    writeback_given <= 1'b0;
                    reparent_pending <= 1'b0;
                    step <= state_hot(STEP_CFG_RESPOND);
                end
                step[STEP_CFG_SCAN]: begin
                    if (step_token_granted) begin
                        step <= state_hot(STEP_CFG_SCAN_WAIT);
                    end
                end
                step[STEP_CFG_SCAN_WAIT]: begin
                    if (da_scan) begin
                        packet_way <= 2'd0;
                        for (loop_16 = 0; loop_16 < 4; loop_16 = loop_16 + 1) begin
                            packet_drop[loop_16] <= da_scan_tags[28 * loop_16 + 27] == 1'b0 && da_scan_tags[28 * loop_16 + 17 +: 10] == packet_domain;
                        end
                        step <= state_hot(STEP_CFG_DROP);
                    end
                end
                step[STEP_CFG_DROP]: begin
                    packet_way <= packet_way + 2'd1;
                    if (packet_way == 2'd3) begin
                        packet_set <= packet_set + 6'd1;
                        step <= packet_set == 6'd63 ? state_hot(STEP_CFG_WRITE) : state_hot(STEP_CFG_SCAN);
                    end
                end
                step[STEP_CFG_WRITE]: begin
                    step <= state_hot(STEP_CFG_RESPOND);
                end
                // the response value is read in RS, so the packet stays until its token has passed
                step[STEP_CFG_RESPOND]: begin
                    drain_count <= 3'd5;
                    if (step_token_granted) begin
                        step <= state_hot(STEP_CFG_SETTLE);
                    end
                end
                step[STEP_CFG_SETTLE]: begin
                    drain_count <= drain_count - 3'd1;
                    if (drain_count == 3'd0) begin
                        step <= state_hot(STEP_CFG_RELEASE);
                    end
                end
                step[STEP_CFG_RELEASE]: begin
                    packet_active <= 1'b0;
                    hold_active <= 1'b0;
                    concat_request <= list_nonempty[LIST_HELD] || (push_q_valid && push_q_list == LIST_HELD);
                    step <= state_hot(STEP_IDLE);
                end
                default: begin
                    step <= state_hot(STEP_IDLE);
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
        step_mark_zero = 1'b0;
        step_mark_pad = 1'b0;
        step_set_way = 1'b0;
        (* parallel_case *)
        case (1'b1)
            step[STEP_ROOT_READ]: begin
                walk_setup_refused[step_walk] = !(setup_live && in_range);
            end
            step[STEP_FILL_CHECK]: begin
                walk_setup_refused[step_walk] = !fill_config && !fill_entry[0];
            end
            step[STEP_TOP_NEED]: begin
                walk_setup_phase[step_walk] = !fill_config && !top_walk_exists;
            end
            step[STEP_WAIT_TOP]: begin
                walk_setup_retry[step_walk] = !fill_config;
            end
            step[STEP_DECIDE]: begin
                walk_setup_retry[step_walk] = probe_blocked;
                walk_setup_present[step_walk] = !probe_blocked && probe_found && probe_height == 3'd0;
            end
            step[STEP_GIVE_PARENT]: begin
                walk_setup_retry[step_walk] = 1'b1;
            end
            step[STEP_RESERVE]: begin
                step_set_way = step_token_granted;
            end
            step[STEP_ISSUE]: begin
                step_mark_zero = probe_counter == 56'd0;
                walk_setup_done[step_walk] = probe_counter == 56'd0;
                step_mark_pad = step_pad_granted;
            end
            default: begin
            end
        endcase
        if (issue_accept && issue_height == 3'd0) begin
            walk_setup_done[issue_walk] = 1'b1;
        end
    end

    // finish engine, which drops or replays and then frees a walk
    localparam FINISH_IDLE   = 3'd0;
    localparam FINISH_DROP   = 3'd1;
    localparam FINISH_REPLAY = 3'd2;
    localparam FINISH_NOWALK = 3'd3;

    reg  [2:0]  finish;
    reg  [2:0]  finish_walk;
    reg  [2:0]  finish_height;
    reg  [1:0]  finish_status;
    reg         nowalk_in_flight;
    reg  [7:0]  finish_free;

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

    // state operation of the next node, prepared as the finish engine moves to it
    reg         finish_drop_want;
    reg         finish_release;
    reg  [1:0]  finish_way;
    reg  [5:0]  finish_set;
    wire [2:0]  finish_walk_load;
    wire [2:0]  finish_height_load;
    wire [5:0]  finish_load_set;

    assign finish_walk_load = finish == FINISH_IDLE ? done_walk : finish_walk;
    assign finish_height_load = finish == FINISH_IDLE ? 3'd0 : finish_height + 3'd1;

    witham_walker_node u_fin_node (
        .top        (node_top[finish_walk_load]),
        .domain     (node_domain[finish_walk_load]),
        .leaf_index (node_index[finish_walk_load]),
        .height     (finish_height_load),
        .index      (),
        .set        (finish_load_set),
        .child_slot (),
        .key        ()
    );

    wire finish_list_filled;
    wire finish_quiet;

    assign finish_list_filled = list_nonempty[{1'b0, finish_walk}];

    // The walk may go only when no lookup can still join it in this cycle. The release also
    // waits until the last replay has left LK, because a request accepted just before the replay
    // would otherwise see the line released in TG and be answered ahead of it.
    reg token_granted_before;

    always @(posedge clk) begin
        if (rst) begin
            token_granted_before <= 1'b0;
        end else begin
            token_granted_before <= token_grant;
        end
    end

    assign finish_quiet = !finish_list_filled && !(push_q_valid && push_q_list == {1'b0, finish_walk})
                       && !token_grant && !token_granted_before && !da_miss;

    // replay tokens come from the request queue read in the cycle before
    assign finish_token_kind = finish == FINISH_NOWALK ? KIND_REQUEST
                          : finish_status == STATUS_OK ? KIND_REPLAY : KIND_RESPONSE;
    assign finish_token_increment = read_data[39];
    assign finish_token_queued = finish == FINISH_NOWALK;
    assign finish_token_tag = read_data[38:33];
    assign finish_token_top = 1'b0;
    assign finish_token_domain = read_data[32:23];
    assign finish_token_height = 3'd0;
    assign finish_token_index = read_data[22:3];
    assign finish_token_slot = read_data[2:0];
    assign finish_token_status = finish_status;
    assign queue_pop = finish_token_granted;

    always @(*) begin
        finish_token_want = 1'b0;
        finish_state_want = 1'b0;
        finish_state_op = OP_INVALIDATE;
        finish_state_way = finish_way;
        finish_state_set = finish_set;
        read_request = 1'b0;
        read_list = {1'b0, finish_walk};
        case (finish)
            FINISH_DROP: begin
                finish_state_want = finish_drop_want;
            end
            FINISH_REPLAY: begin
                read_request = finish_list_filled;
                finish_token_want = finish_list_filled;
                finish_state_want = finish_quiet && finish_release;
                finish_state_op = OP_RELEASE;
            end
            FINISH_NOWALK: begin
                read_list = LIST_NOWALK;
                read_request = 1'b1;
                finish_token_want = 1'b1;
            end
            default: begin
            end
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            finish <= FINISH_IDLE;
            nowalk_in_flight <= 1'b0;
        end else begin
            if (da_lookup && da_queued) begin
                nowalk_in_flight <= 1'b0;
            end
            case (finish)
                FINISH_IDLE: begin
                    if (done_found) begin
                        finish_walk <= done_walk;
                        finish_height <= 3'd0;
                        finish_status <= walk_status[done_walk];
                        finish_drop_want <= walk_nodes[done_walk];
                        finish_release <= walk_owns_leaf[done_walk] && !walk_internal[done_walk] && walk_status[done_walk] == STATUS_OK;
                        finish_way <= node_way[{finish_walk_load, finish_height_load}];
                        finish_set <= finish_load_set;
                        finish <= walk_state[done_walk] == WALK_FAILED ? FINISH_DROP : FINISH_REPLAY;
                    end else if (list_nonempty[LIST_NOWALK] && |walk_free && !nowalk_in_flight) begin
                        finish <= FINISH_NOWALK;
                    end
                end
                FINISH_DROP: begin
                    if (!walk_nodes[finish_walk]) begin
                        finish <= FINISH_REPLAY;
                    end else if (!finish_state_want || finish_state_granted) begin
                        if (finish_height == walk_last[finish_walk]) begin
                            finish_height <= 3'd0;
                            finish <= FINISH_REPLAY;
                        end else begin
                            finish_height <= finish_height + 3'd1;
                            finish_drop_want <= finish_height + 3'd1 <= walk_next[finish_walk];
                            finish_way <= node_way[{finish_walk_load, finish_height_load}];
                            finish_set <= finish_load_set;
                        end
                    end
                end
                FINISH_REPLAY: begin
                    if (finish_quiet && (!finish_state_want || finish_state_granted)) begin
                        finish <= FINISH_IDLE;
                    end
                end
                FINISH_NOWALK: begin
                    if (finish_token_granted) begin
                        nowalk_in_flight <= 1'b1;
                        finish <= FINISH_IDLE;
                    end
                end
                default: begin
                    finish <= FINISH_IDLE;
                end
            endcase
        end
    end

    // nothing waiting for a walk, none of the held domain in DA
    assign queue_drained = nowalk_empty && !nowalk_in_flight && !(da_lookup && da_domain == hold_domain);

    always @(*) begin
        finish_free = 8'd0;
        if (finish == FINISH_REPLAY && finish_quiet && (!finish_state_want || finish_state_granted)) begin
            finish_free[finish_walk] = 1'b1;
        end
    end

    // A failed top walk is answered to the packet that started it, when the packet next needs its
    // leaf. Only that packet takes the record, since a walk that needs the leaf fetches it itself,
    // and the record goes with the packet.
    always @(posedge clk) begin
        if (rst) begin
            top_fail_valid <= 1'b0;
            top_fail_index <= 8'd0;
            top_fail_status <= STATUS_OK;
        end else if ((step[STEP_TOP_NEED] && fill_config && top_need_fail) || step[STEP_CFG_RELEASE]) begin
            top_fail_valid <= 1'b0;
        end else if (|finish_free && walk_internal[finish_walk] && walk_top[finish_walk] && finish_status != STATUS_OK && packet_active) begin
            top_fail_valid <= 1'b1;
            top_fail_index <= walk_index[finish_walk][7:0];
            top_fail_status <= finish_status;
        end
    end

    // A failed fetch of a subtree root is answered to its re-parent. The walk is of the held
    // domain, so the packet runs again only after the walk has gone and finds the record set.
    // Only a failure of the subtree root itself counts: a walk fails at its next node, so one that
    // fails below the subtree root has installed it, and the packet finds it cached.
    always @(posedge clk) begin
        if (rst) begin
            root_fetch_failed <= 1'b0;
            root_fetch_status <= STATUS_OK;
        end else if (|finish_free && walk_internal[finish_walk] && !walk_top[finish_walk] && finish_status != STATUS_OK
                     && walk_next[finish_walk] == packet_entry[10:8] - 3'd1) begin
            root_fetch_failed <= 1'b1;
            root_fetch_status <= finish_status;
        end else if (step[STEP_RP_FETCH] || step[STEP_CFG_RELEASE]) begin
            root_fetch_failed <= 1'b0;
        end
    end

    // walk table updates
    wire [7:0] leaf_installed;

    generate
        for (g = 0; g < 8; g = g + 1) begin : walk_events
            assign leaf_installed[g] = install_found && service_walk == g && walk_next[g] == 3'd0;
        end
    endgenerate

    // top leaves held for the walk or packet that fetched them
    // A top leaf fetched for a walk's root fill or spill is no victim for other walks until that
    // walk's next setup ends, and one fetched by a packet's top walk until the packet is released.
    // Otherwise two walks that need top leaves of one set can take each other's leaf before it is
    // used, for ever.
    reg  [7:0]  walk_held;
    reg  [5:0]  walk_held_set [0:7];
    reg  [1:0]  walk_held_way [0:7];
    reg         packet_held;
    reg  [5:0]  packet_held_set;
    reg  [1:0]  packet_held_way;
    reg  [3:0]  held_ways_found;
    wire [7:0]  walk_setup_end;
    wire        packet_leaf_installed;
    wire        held_release;

    assign walk_setup_end = walk_setup_done | walk_setup_retry | walk_setup_refused | walk_setup_present | walk_setup_failed;
    assign packet_leaf_installed = install_found && walk_next[service_walk] == 3'd0 && walk_state[service_walk] == WALK_ACTIVE
                                   && walk_internal[service_walk] && walk_top[service_walk];
    assign held_release = |(walk_held & walk_setup_end) || (packet_held && step[STEP_CFG_RELEASE]);

    always @(posedge clk) begin
        if (rst || step[STEP_CFG_RELEASE]) begin
            packet_held <= 1'b0;
        end else if (packet_active && packet_leaf_installed) begin
            packet_held <= 1'b1;
        end
        if (packet_leaf_installed) begin
            packet_held_set <= service_set;
            packet_held_way <= node_way[service_node];
        end
        for (loop_22 = 0; loop_22 < 8; loop_22 = loop_22 + 1) begin
            if (rst || walk_setup_end[loop_22]) begin
                walk_held[loop_22] <= 1'b0;
            end else if (walk_state[loop_22] == WALK_ACTIVE && leaf_installed[loop_22] && walk_phase_top[loop_22]) begin
                walk_held[loop_22] <= 1'b1;
                walk_held_set[loop_22] <= service_set;
                walk_held_way[loop_22] <= node_way[service_node];
            end
        end
    end

    // held ways of the queried set, the walk being set up excepted
    always @(*) begin
        held_ways_found = 4'd0;
        for (loop_23 = 0; loop_23 < 8; loop_23 = loop_23 + 1) begin
            if (walk_held[loop_23] && (step_config || step_walk != loop_23[2:0]) && walk_held_set[loop_23] == held_query_set) begin
                held_ways_found[walk_held_way[loop_23]] = 1'b1;
            end
        end
        if (packet_held && !step_config && !walk_internal[step_walk] && packet_held_set == held_query_set) begin
            held_ways_found[packet_held_way] = 1'b1;
        end
    end

    assign held_ways = held_ways_found;

    // retry wake
    // A walk in retry waits for a walk to finish or a held top leaf to be released. Such an event
    // from the start of its setup on is kept, because the walk may give up after it. When no walk
    // is in setup or in flight, no such event can come, so every waiting walk tries again.
    reg  [7:0]  walk_woken;
    reg         walks_quiet;
    wire        wake_event;
    wire [7:0]  walk_busy_setup;

    assign wake_event = |finish_free || held_release;

    generate
        for (g = 0; g < 8; g = g + 1) begin : walk_busy_flags
            assign walk_busy_setup[g] = walk_state[g] == WALK_SETUP || walk_state[g] == WALK_ACTIVE;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            walks_quiet <= 1'b0;
        end else begin
            walks_quiet <= !(|walk_busy_setup);
        end
        for (loop_24 = 0; loop_24 < 8; loop_24 = loop_24 + 1) begin
            if (rst || (idle_walk && queued_walk == loop_24)) begin
                walk_woken[loop_24] <= 1'b0;
            end else if (wake_event) begin
                walk_woken[loop_24] <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        for (loop_13 = 0; loop_13 < 8; loop_13 = loop_13 + 1) begin
            if (rst) begin
                walk_state[loop_13] <= WALK_FREE;
                walk_phase_top[loop_13] <= 1'b0;
            end else begin
                if (walk_setup_phase[loop_13]) begin
                    walk_phase_top[loop_13] <= 1'b1;
                    walk_phase_index[loop_13] <= top_need_index;
                end
                if (walk_state[loop_13] == WALK_RETRY && (wake_event || walk_woken[loop_13] || walks_quiet)) begin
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
                if (install_found && service_walk == loop_13 && walk_next[loop_13] != 3'd0) begin
                    walk_next[loop_13] <= walk_next[loop_13] - 3'd1;
                end
                if (step[STEP_DECIDE] && step_walk == loop_13) begin
                    walk_last[loop_13] <= probe_found ? probe_height - 3'd1 : step_depth[2:0] - 3'd1;
                    walk_next[loop_13] <= probe_found ? probe_height - 3'd1 : step_depth[2:0] - 3'd1;
                end
                if (step[STEP_RESERVE] && step_walk == loop_13 && step_token_granted) begin
                    walk_nodes[loop_13] <= 1'b1;
                    walk_owns_leaf[loop_13] <= 1'b1;
                end
                if (walk_setup_done[loop_13]) begin
                    walk_state[loop_13] <= WALK_ACTIVE;
                end
                if (walk_failing[loop_13]) begin
                    walk_state[loop_13] <= WALK_FAILED;
                    walk_status[loop_13] <= walk_failing_bus[loop_13] ? STATUS_BUS : STATUS_INTEGRITY;
                end
                if (walk_state[loop_13] == WALK_ACTIVE && leaf_installed[loop_13]) begin
                    walk_state[loop_13] <= walk_phase_top[loop_13] ? WALK_QUEUED : WALK_DONE;
                    walk_phase_top[loop_13] <= 1'b0;
                end
                if (finish_free[loop_13]) begin
                    walk_state[loop_13] <= WALK_FREE;
                end

                // Allocations only take a free walk, which no other update touches, so they come
                // last and the late lookup result passes through one select.
                if (internal_allocate && free_walk == loop_13) begin
                    walk_state[loop_13] <= WALK_QUEUED;
                    walk_top[loop_13] <= step_allocate;
                    walk_domain[loop_13] <= internal_domain;
                    walk_index[loop_13] <= internal_index;
                    walk_internal[loop_13] <= 1'b1;
                    walk_phase_top[loop_13] <= 1'b0;
                end
                if (allocate && free_walk == loop_13) begin
                    walk_state[loop_13] <= WALK_QUEUED;
                    walk_top[loop_13] <= 1'b0;
                    walk_domain[loop_13] <= da_domain;
                    walk_index[loop_13] <= da_index;
                    walk_internal[loop_13] <= 1'b0;
                    walk_phase_top[loop_13] <= 1'b0;
                end
            end
        end
    end

    // node flag updates through one-hot node decoders
    wire [63:0] step_hot;
    wire [63:0] beat_hot;
    wire [63:0] pad_hot;
    wire [63:0] service_hot;
    wire [63:0] child_hot;
    wire [63:0] walk_clear;
    wire [63:0] zero_mark;

    witham_walker_decode u_seq_decode (
        .enable (1'b1),
        .id     ({step_walk, step_height}),
        .hot    (step_hot)
    );

    wire [63:0] read_hot;

    witham_walker_decode u_read_decode (
        .enable (issue_accept),
        .id     ({issue_walk, issue_height}),
        .hot    (read_hot)
    );

    // A taken beat marks its node and child one cycle later, so the beat's counter compare
    // reaches only these flops. The node still reads as outstanding in that cycle.
    reg         beat_mark_valid;
    reg  [5:0]  beat_mark_id;
    reg         beat_mark_pad;
    reg         beat_mark_zero;

    always @(posedge clk) begin
        if (rst) begin
            beat_mark_valid <= 1'b0;
        end else begin
            beat_mark_valid <= beat_consume && beat_second;
        end
        beat_mark_id <= beat_id;
        beat_mark_pad <= beat_needs_pad;
        beat_mark_zero <= beat_child_zero;
    end

    witham_walker_decode u_beat_decode (
        .enable (beat_mark_valid),
        .id     (beat_mark_id),
        .hot    (beat_hot)
    );

    // A beat with a bus error marks its node once written, without waiting for the pad register.
    wire [63:0] error_hot;

    witham_walker_decode u_error_decode (
        .enable (beat_valid && beat_error && (!beat_writes || beat_written)),
        .id     (beat_id),
        .hot    (error_hot)
    );

    witham_walker_decode u_pad_decode (
        .enable (pad_drop),
        .id     (pad_id),
        .hot    (pad_hot)
    );

    witham_walker_decode u_service_decode (
        .enable (zero_granted),
        .id     (zero_node),
        .hot    (service_hot)
    );

    assign child_hot = {1'b0, beat_hot[63:1]};

    wire [7:0] path_heights;

    assign path_heights[0] = 1'b1;

    generate
        for (g = 1; g < 8; g = g + 1) begin : path_height
            assign path_heights[g] = step_last >= g;
        end

        for (g = 0; g < 64; g = g + 1) begin : node_marks
            assign walk_clear[g] = step[STEP_ROOT_LOOKUP] && step_walk == g / 8;
            assign zero_mark[g] = step_mark_zero && step_walk == g / 8 && path_heights[g % 8];
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            node_read <= 64'd0;
            node_zero <= 64'd0;
            node_hash <= 64'd0;
            node_ok <= 64'd0;
            node_bad <= 64'd0;
            node_bus <= 64'd0;
        end else begin
            node_read <= (node_read & ~beat_hot & ~walk_clear) | read_hot;
            node_zero <= (node_zero | zero_mark | (beat_mark_zero ? child_hot : 64'd0)) & ~walk_clear;
            node_hash <= ((node_hash & ~pad_hot & ~done_clear) | (step_mark_pad ? step_hot : 64'd0) | (beat_mark_pad ? child_hot : 64'd0))
                         & ~walk_clear;
            node_ok <= (node_ok | done_ok_set | service_hot) & ~walk_clear;
            node_bad <= (node_bad | done_bad | error_hot) & ~walk_clear;
            node_bus <= (node_bus | error_hot) & ~walk_clear;
        end
    end

    always @(posedge clk) begin
        if (step_set_way) begin
            node_way[{step_walk, step_height}] <= step_way;
        end
    end

endmodule
