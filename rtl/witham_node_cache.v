// Four-way node cache with its hit pipeline (TG, DA, SE, RS after the LK register).
// Tags and data sit in macros, line state in flops, so a reset clears the cache at once.
// Every token from LK flows down the same stages: lookups read the hit way's line, increments
// write it back from RS, and walker tokens probe, reserve or read tags.
// Each way's data pair has one port, shared by lookups, RS writes and the auxiliary port.
module witham_node_cache (
    input  wire         clk,
    input  wire         rst,

    // token in LK
    input  wire         lk_valid,
    input  wire [2:0]   lk_kind,
    input  wire         lk_increment,
    input  wire         lk_queued,
    input  wire [5:0]   lk_tag,
    input  wire         lk_top,
    input  wire [9:0]   lk_domain,
    input  wire [2:0]   lk_height,
    input  wire [19:0]  lk_index,
    input  wire [2:0]   lk_slot,
    input  wire [1:0]   lk_status,
    input  wire [55:0]  lk_value,
    input  wire [55:0]  response_value_in,
    input  wire [55:0]  set_value,

    // pending re-parent register, for the domain compare of a later revision's hit term
    input  wire         reparent_pending,
    input  wire [9:0]   reparent_domain,

    // stage occupancy
    output wire [3:0]   stage_respond,
    output wire [1:0]   stage_lookup,

    // token in TG
    output wire         tg_lookup,
    output wire         tg_top,
    output wire [9:0]   tg_domain,
    output wire [2:0]   tg_height,
    output wire [19:0]  tg_index,

    // token in DA
    output wire         da_lookup,
    output wire         da_served,
    output wire         da_increment,
    output wire         da_queued,
    output wire [5:0]   da_tag,
    output wire [9:0]   da_domain,
    output wire [19:0]  da_index,
    output wire [2:0]   da_slot,
    output wire         da_scan,
    output wire [111:0] da_scan_tags,

    // token leaving RS
    output wire         rs_response_valid,
    output wire [63:0]  rs_response_data,
    output wire         rs_result_valid,
    output wire         rs_result_hit,
    output wire         rs_result_pending,
    output wire [1:0]   rs_result_way,
    output wire [55:0]  rs_result_counter,

    // line state operations
    input  wire         state_valid,
    input  wire [2:0]   state_op,
    input  wire [1:0]   state_way,
    input  wire [5:0]   state_set,
    input  wire         install_valid,
    input  wire [1:0]   install_way,
    input  wire [5:0]   install_set,
    input  wire         install_keep_pending,

    // line state of one set
    input  wire [5:0]   query_set,
    output wire [3:0]   query_valid,
    output wire [3:0]   query_pending,
    output wire [3:0]   query_dirty,
    output wire [3:0]   query_childless,
    output wire [3:0]   query_shared,
    output wire [2:0]   query_order,

    // auxiliary data port
    input  wire         aux_request,
    input  wire         aux_write,
    input  wire [1:0]   aux_way,
    input  wire [5:0]   aux_set,
    input  wire         aux_low,
    input  wire         aux_high,
    input  wire [255:0] aux_write_data,
    output wire         aux_grant,
    output wire [511:0] aux_read_line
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

    localparam STATUS_OK      = 2'd0;
    localparam STATUS_REFUSED = 2'd2;

    genvar w;
    genvar l;
    genvar s;

    // line state
    wire [255:0]  line_valid;
    wire          state_late_valid;
    wire          state_late_clears;
    reg  [2:0]    state_late_op;
    reg  [1:0]    state_late_way;
    reg  [5:0]    state_late_set;
    wire [255:0]  line_pending;
    wire [255:0]  line_dirty;
    wire [255:0]  line_parent;
    wire [255:0]  line_many;
    wire [191:0]  set_order;

    // LK: set and tag address
    wire [5:0]  lk_set;
    wire [27:0] lk_line_tag;
    wire        lk_reads_tags;

    witham_node_cache_set u_lookup_set (
        .top       (lk_top),
        .domain    (lk_domain),
        .height    (lk_height),
        .index_low (lk_index[5:0]),
        .set       (lk_set)
    );

    assign lk_line_tag = {lk_top, lk_domain, lk_height, lk_index[19:6]};
    assign lk_reads_tags = lk_valid && lk_kind != KIND_RESPONSE && lk_kind != KIND_RESERVE;

    wire [27:0] tag_read [0:3];
    wire        reserve_token;

    assign reserve_token = lk_valid && lk_kind == KIND_RESERVE;

    generate
        for (w = 0; w < 4; w = w + 1) begin : tag_way
            wire reserve_here;

            assign reserve_here = lk_valid && lk_kind == KIND_RESERVE && lk_value[1:0] == w;

            witham_sram_64x28 u_tags (
                .clk        (clk),
                .enable     (lk_reads_tags || reserve_here),
                .write      (reserve_here),
                .address    (lk_set),
                .write_data (lk_line_tag),
                .read_data  (tag_read[w])
            );
        end
    endgenerate

    // TG registers
    reg         tg_valid;
    reg  [2:0]  tg_kind;
    reg         tg_increment;
    reg         tg_queued;
    reg  [5:0]  tg_tag;
    reg         tg_top_q;
    reg  [9:0]  tg_domain_q;
    reg  [2:0]  tg_height_q;
    reg  [19:0] tg_index_q;
    reg  [2:0]  tg_slot;
    reg  [1:0]  tg_status;
    reg  [5:0]  tg_set;

    always @(posedge clk) begin
        if (rst) begin
            tg_valid <= 1'b0;
        end else begin
            tg_valid <= lk_valid && lk_kind != KIND_RESERVE;
        end
        tg_kind <= lk_kind;
        tg_increment <= lk_increment;
        tg_queued <= lk_queued;
        tg_tag <= lk_tag;
        tg_top_q <= lk_top;
        tg_domain_q <= lk_domain;
        tg_height_q <= lk_height;
        tg_index_q <= lk_index;
        tg_slot <= lk_slot;
        tg_status <= lk_status;
        tg_set <= lk_set;
    end

    assign tg_lookup = tg_valid && (tg_kind == KIND_REQUEST || tg_kind == KIND_REPLAY);
    assign tg_top = tg_top_q;
    assign tg_domain = tg_domain_q;
    assign tg_height = tg_height_q;
    assign tg_index = tg_index_q;

    // TG: four-way tag compare, registered as the way hit
    wire [27:0] tg_line_tag;
    wire        tg_compares;

    assign tg_line_tag = {tg_top_q, tg_domain_q, tg_height_q, tg_index_q[19:6]};
    assign tg_compares = tg_valid && tg_kind != KIND_RESPONSE && tg_kind != KIND_SCAN;

    wire [3:0] tg_way_valid;
    wire [3:0] tg_way_pending;

    // Line state of the set in TG, read through a one-hot set select. The set's two halves are
    // decoded in LK, which keeps most of the decode off the path to the way-hit flops.
    reg  [7:0]  tg_set_high_hot;
    reg  [7:0]  tg_set_low_hot;
    wire [63:0] tg_set_hot;

    always @(posedge clk) begin
        tg_set_high_hot <= 8'b00000001 << lk_set[5:3];
        tg_set_low_hot <= 8'b00000001 << lk_set[2:0];
    end

    generate
        for (s = 0; s < 64; s = s + 1) begin : tg_set_select
            assign tg_set_hot[s] = tg_set_high_hot[s / 8] && tg_set_low_hot[s % 8];
        end
    endgenerate

    generate
        for (w = 0; w < 4; w = w + 1) begin : tg_state
            wire late_here;
            wire stored_valid;
            wire stored_pending;

            assign late_here = state_late_clears && state_late_way == w && state_late_set == tg_set;
            assign stored_valid = |(line_valid[64 * w +: 64] & tg_set_hot);
            assign stored_pending = |(line_pending[64 * w +: 64] & tg_set_hot);
            assign tg_way_valid[w] = stored_valid && !(late_here && state_late_op == OP_INVALIDATE);
            assign tg_way_pending[w] = stored_pending
                                       && !(late_here && (state_late_op == OP_INVALIDATE || state_late_op == OP_RELEASE));
        end
    endgenerate

    wire present_way0 = tg_way_valid[0] | tg_way_pending[0];
    wire present_way1 = tg_way_valid[1] | tg_way_pending[1];
    wire present_way2 = tg_way_valid[2] | tg_way_pending[2];
    wire present_way3 = tg_way_valid[3] | tg_way_pending[3];

    // Hit term of each way; nothing may follow the compare before the way-hit flop
    wire hit_term_way0 = tag_read[0] == tg_line_tag && present_way0;
    wire hit_term_way1 = tag_read[1] == tg_line_tag && present_way1;
    wire hit_term_way2 = tag_read[2] == tg_line_tag && present_way2;
    wire hit_term_way3 = tag_read[3] == tg_line_tag && present_way3;

    // Line state of the four ways for DA, read here and passed through any state write at
    // the same edge, so DA needs no 256:1 select.
    wire [3:0] next_way_valid;
    wire [3:0] next_way_pending;

    generate
        for (w = 0; w < 4; w = w + 1) begin : next_state
            wire reserve_same;
            wire install_same;
            wire state_same;
            wire invalidate_same;
            wire release_same;

            assign reserve_same = reserve_token && lk_value[1:0] == w && lk_set == tg_set;
            assign install_same = install_valid && install_way == w && install_set == tg_set;
            assign state_same = state_valid && state_way == w && state_set == tg_set;
            assign invalidate_same = state_same && state_op == OP_INVALIDATE;
            assign release_same = state_same && state_op == OP_RELEASE;

            assign next_way_valid[w] = !reserve_same && !invalidate_same && (install_same || tg_way_valid[w]);
            assign next_way_pending[w] = reserve_same
                                         || (!invalidate_same && !release_same
                                             && (install_same ? install_keep_pending : tg_way_pending[w]));
        end
    endgenerate

    // Hit way outcomes per way, so DA decides a hit with one gate after the way-hit flops.
    // A replay reads its own line while the walk still holds it pending.
    wire       tg_replay;
    wire       tg_internal;
    wire [3:0] next_way_served;
    wire [3:0] next_way_read;

    assign tg_replay = tg_kind == KIND_REPLAY;
    assign tg_internal = tg_valid && (tg_kind == KIND_PROBE || tg_kind == KIND_INCREMENT);
    assign next_way_served = {4{tg_lookup}} & next_way_valid & (~next_way_pending | {4{tg_replay}});
    assign next_way_read = next_way_served | ({4{tg_internal}} & next_way_valid & ~next_way_pending);

    // DA registers
    reg         da_valid;
    reg  [2:0]  da_kind;
    reg         da_increment_q;
    reg         da_queued_q;
    reg  [5:0]  da_tag_q;
    reg  [9:0]  da_domain_q;
    reg  [19:0] da_index_q;
    reg  [2:0]  da_slot_q;
    reg  [1:0]  da_status;
    reg  [5:0]  da_set;
    reg  [3:0]  da_way_hit;
    reg  [3:0]  da_way_valid;
    reg  [3:0]  da_way_pending;
    reg  [3:0]  da_way_served;
    reg  [3:0]  da_way_read;
    reg  [111:0] da_tags;

    always @(posedge clk) begin
        if (rst) begin
            da_valid <= 1'b0;
            da_way_hit <= 4'b0000;
        end else begin
            da_valid <= tg_valid;
            da_way_hit <= {hit_term_way3, hit_term_way2, hit_term_way1, hit_term_way0} & {4{tg_compares}};
        end
        da_kind <= tg_kind;
        da_increment_q <= tg_increment;
        da_queued_q <= tg_queued;
        da_tag_q <= tg_tag;
        da_domain_q <= tg_domain_q;
        da_index_q <= tg_index_q;
        da_slot_q <= tg_slot;
        da_status <= tg_status;
        da_set <= tg_set;
        da_way_valid <= next_way_valid;
        da_way_pending <= next_way_pending;
        da_way_served <= next_way_served;
        da_way_read <= next_way_read;
        if (tg_valid && tg_kind == KIND_SCAN) begin
            da_tags <= {tag_read[3], tag_read[2], tag_read[1], tag_read[0]};
        end
    end

    // DA: line state of the hit way, then the data read
    wire [1:0] da_way;
    wire       da_tag_hit;
    wire       da_hit_pending;
    wire       da_is_lookup;
    wire       da_is_internal;
    wire       da_read;

    assign da_way = {da_way_hit[3] | da_way_hit[2], da_way_hit[3] | da_way_hit[1]};
    assign da_tag_hit = |da_way_hit;
    assign da_hit_pending = |(da_way_hit & da_way_pending);
    assign da_is_lookup = da_valid && (da_kind == KIND_REQUEST || da_kind == KIND_REPLAY);
    assign da_is_internal = da_valid && (da_kind == KIND_PROBE || da_kind == KIND_INCREMENT);

    wire [3:0] da_way_reads;

    assign da_way_reads = da_way_hit & da_way_read;
    assign da_served = |(da_way_hit & da_way_served);
    assign da_read = |da_way_reads;

    assign da_lookup = da_is_lookup;
    assign da_increment = da_increment_q;
    assign da_queued = da_queued_q;
    assign da_tag = da_tag_q;
    assign da_domain = da_domain_q;
    assign da_index = da_index_q;
    assign da_slot = da_slot_q;
    assign da_scan = da_valid && da_kind == KIND_SCAN;
    assign da_scan_tags = da_tags;

    // SE registers
    reg         se_valid;
    reg  [2:0]  se_kind;
    reg         se_increment;
    reg  [5:0]  se_tag;
    reg  [2:0]  se_slot;
    reg  [1:0]  se_status;
    reg  [5:0]  se_set;
    reg  [1:0]  se_way;
    reg         se_hit;
    reg         se_pending;
    reg  [31:0] se_pick;

    always @(posedge clk) begin
        if (rst) begin
            se_valid <= 1'b0;
            se_hit <= 1'b0;
        end else begin
            se_valid <= da_valid && da_kind != KIND_SCAN;
            se_hit <= da_read;
        end
        se_kind <= da_kind;
        se_increment <= da_increment_q;
        se_tag <= da_tag_q;
        se_slot <= da_slot_q;
        se_status <= da_status;
        se_set <= da_set;
        se_way <= da_way;
        se_pending <= da_tag_hit && da_hit_pending;
    end

    // one flop per way and slot for the counter select
    wire [31:0] da_pick;

    generate
        for (w = 0; w < 4; w = w + 1) begin : pick_way
            for (s = 0; s < 8; s = s + 1) begin : pick_slot
                assign da_pick[8 * w + s] = da_way_hit[w] && da_slot_q == s;
            end
        end
    endgenerate

    always @(posedge clk) begin
        se_pick <= da_pick;
    end

    // data macros
    wire [255:0] data_low_read  [0:3];
    wire [255:0] data_high_read [0:3];

    // SE: counter select straight from the macro outputs
    wire [55:0]  se_counter;
    wire [447:0] se_candidates;
    wire         se_increments;
    wire [511:0] line_read;
    reg  [3:0]   line_way_hot;
    wire [511:0] way_line [0:3];

    assign way_line[0] = {data_high_read[0], data_low_read[0]};
    assign way_line[1] = {data_high_read[1], data_low_read[1]};
    assign way_line[2] = {data_high_read[2], data_low_read[2]};
    assign way_line[3] = {data_high_read[3], data_low_read[3]};

    // One way select serves the RS write and the auxiliary port's read data. An increment in RS
    // leaves SE empty, as LK took nothing in the two cycles after it, and holds back every auxiliary
    // read in its SE cycle, so the select is registered one-hot a cycle ahead for either user.
    assign line_read = (way_line[0] & {512{line_way_hot[0]}})
                       | (way_line[1] & {512{line_way_hot[1]}})
                       | (way_line[2] & {512{line_way_hot[2]}})
                       | (way_line[3] & {512{line_way_hot[3]}});

    generate
        for (s = 0; s < 8; s = s + 1) begin : candidate_slot
            assign se_candidates[56 * s +: 56] = (way_line[0][56 * s +: 56] & {56{se_pick[s]}})
                                                 | (way_line[1][56 * s +: 56] & {56{se_pick[8 + s]}})
                                                 | (way_line[2][56 * s +: 56] & {56{se_pick[16 + s]}})
                                                 | (way_line[3][56 * s +: 56] & {56{se_pick[24 + s]}});
        end
    endgenerate

    assign se_counter = se_candidates[55:0] | se_candidates[111:56] | se_candidates[167:112] | se_candidates[223:168]
                        | se_candidates[279:224] | se_candidates[335:280] | se_candidates[391:336] | se_candidates[447:392];

    // Carries within each byte and bytes of all ones, registered for the increment in RS
    wire [6:0]  se_byte_full;
    wire [55:0] se_prefix;

    generate
        for (s = 0; s < 7; s = s + 1) begin : counter_byte
            assign se_byte_full[s] = &se_counter[8 * s +: 8];

            for (l = 0; l < 8; l = l + 1) begin : counter_bit
                if (l == 0) begin : first
                    assign se_prefix[8 * s] = 1'b1;
                end else begin : later
                    assign se_prefix[8 * s + l] = &se_counter[8 * s +: l];
                end
            end
        end
    endgenerate

    assign se_increments = se_valid && se_hit
                           && (((se_kind == KIND_REQUEST || se_kind == KIND_REPLAY) && se_increment)
                               || se_kind == KIND_INCREMENT);

    // Every increment writes its line in RS, a refused one with the counter unchanged, so the
    // write enables come from flops and not from the counter read in this cycle.
    wire       se_writes;
    wire [7:0] se_slot_hot;

    assign se_writes = se_increments;
    assign se_slot_hot = 8'b00000001 << se_slot;

    always @(posedge clk) begin
        if (se_increments) begin
            line_way_hot <= 4'b0001 << se_way;
        end else if (aux_grant && !aux_write) begin
            line_way_hot <= 4'b0001 << aux_way;
        end
    end

    // RS registers
    reg         rs_valid;
    reg  [2:0]  rs_kind;
    reg         rs_increment;
    reg  [5:0]  rs_tag;
    reg  [1:0]  rs_status;
    reg  [5:0]  rs_set;
    reg  [1:0]  rs_way;
    reg         rs_hit;
    reg         rs_pending;
    reg  [55:0] rs_counter;
    reg         rs_writes;
    reg         rs_write_low;
    reg         rs_write_high;
    reg  [3:0]  rs_way_writes;
    reg  [7:0]  rs_slot_put;
    reg  [4:0]  rs_keep_low;
    reg  [7:4]  rs_keep_high;
    reg         rs_sets;
    reg  [6:0]  rs_byte_full;
    reg  [55:0] rs_prefix;

    always @(posedge clk) begin
        if (rst) begin
            rs_valid <= 1'b0;
            rs_hit <= 1'b0;
            rs_writes <= 1'b0;
            rs_write_low <= 1'b0;
            rs_write_high <= 1'b0;
            rs_way_writes <= 4'b0000;
        end else begin
            rs_valid <= se_valid;
            rs_hit <= se_hit;
            rs_writes <= se_writes;
            rs_write_low <= se_writes && se_slot <= 3'd4;
            rs_write_high <= se_writes && se_slot >= 3'd4;
            rs_way_writes <= {4{se_writes}} & (4'b0001 << se_way);
        end
        rs_slot_put <= {8{se_writes}} & se_slot_hot;
        rs_keep_low <= {5{se_writes && se_slot <= 3'd4}} & ~se_slot_hot[4:0];
        rs_keep_high <= {4{se_writes && se_slot >= 3'd4}} & ~se_slot_hot[7:4];
        rs_kind <= se_kind;
        rs_increment <= se_increment;
        rs_tag <= se_tag;
        rs_status <= se_status;
        rs_set <= se_set;
        rs_way <= se_way;
        rs_pending <= se_pending;
        rs_counter <= se_counter;
        rs_sets <= se_kind == KIND_INCREMENT && se_increment;
        rs_byte_full <= se_byte_full;
        rs_prefix <= se_prefix;
    end

    // RS: increment, write back, response
    wire [55:0]  rs_counter_plus;
    wire         rs_counter_full;
    wire [55:0]  rs_counter_next;
    wire         rs_is_lookup;
    wire         rs_updates;
    wire [511:0] rs_line;

    // Increment from the registered carries. A full counter gets no carry, so a refused
    // increment writes it back unchanged.
    wire [6:0]  byte_carry;
    wire [55:0] rs_carry;

    assign rs_counter_full = &rs_byte_full;

    generate
        for (s = 0; s < 7; s = s + 1) begin : increment_byte
            if (s == 0) begin : lowest
                assign byte_carry[s] = !rs_counter_full;
            end else begin : higher
                assign byte_carry[s] = &rs_byte_full[s - 1:0] && !rs_counter_full;
            end

            assign rs_carry[8 * s +: 8] = rs_prefix[8 * s +: 8] & {8{byte_carry[s]}};
        end
    endgenerate

    assign rs_counter_plus = rs_counter ^ rs_carry;

    // An internal increment with its flag set writes the token's value instead.
    assign rs_counter_next = rs_sets ? set_value : rs_counter_plus;
    assign rs_is_lookup = rs_kind == KIND_REQUEST || rs_kind == KIND_REPLAY;
    assign rs_updates = rs_writes && (!rs_counter_full || rs_sets);

    // The line read in DA is still at the macro outputs, since nothing reads this way in SE.
    assign rs_line = line_read;

    // Write data of both halves, one AND-OR per bit under registered selects: the new counter in
    // its slot, the rest of the line as read, or the auxiliary data when RS leaves that half alone.
    wire [511:0] write_keep;
    wire [511:0] write_put;
    wire [511:0] write_aux;
    wire [511:0] write_line;

    generate
        for (l = 0; l < 512; l = l + 1) begin : write_bit
            if (l < 256) begin : low
                assign write_aux[l] = !rs_write_low;
                assign write_keep[l] = rs_keep_low[l / 56];
                assign write_put[l] = rs_slot_put[l / 56];
            end else if (l < 448) begin : high
                assign write_aux[l] = !rs_write_high;
                assign write_keep[l] = rs_keep_high[l / 56];
                assign write_put[l] = rs_slot_put[l / 56];
            end else begin : mac
                assign write_aux[l] = !rs_write_high;
                assign write_keep[l] = rs_write_high;
                assign write_put[l] = 1'b0;
            end
        end
    endgenerate

    assign write_line = ({2{aux_write_data}} & write_aux)
                        | (rs_line & write_keep)
                        | ({64'd0, {8{rs_counter_next}}} & write_put);

    reg  [1:0]  response_status;
    reg  [55:0] response_value;

    always @(*) begin
        response_status = STATUS_OK;
        response_value = rs_counter;
        if (rs_kind == KIND_RESPONSE) begin
            response_status = rs_status;
            response_value = rs_status == STATUS_OK ? response_value_in : 56'd0;
        end else if (rs_increment && rs_counter_full && rs_kind != KIND_INCREMENT) begin
            response_status = STATUS_REFUSED;
            response_value = 56'd0;
        end else if (rs_increment) begin
            response_value = rs_counter_next;
        end
    end

    assign rs_response_valid = rs_valid && ((rs_is_lookup && rs_hit) || rs_kind == KIND_RESPONSE);
    assign rs_response_data = {rs_tag, response_status, response_value};
    assign rs_result_valid = rs_valid && (rs_kind == KIND_PROBE || rs_kind == KIND_INCREMENT);
    assign rs_result_hit = rs_hit;
    assign rs_result_pending = rs_pending;
    assign rs_result_way = rs_way;
    assign rs_result_counter = rs_kind == KIND_INCREMENT ? rs_counter_next : rs_counter;

    // data port of each way
    wire [3:0]   aux_blocked;
    wire [3:0]   aux_granted;
    wire         aux_read_held;
    wire [255:0] low_write_data;
    wire [255:0] high_write_data;

    assign aux_read_held = !aux_write && se_increments;
    assign low_write_data = write_line[255:0];
    assign high_write_data = write_line[511:256];

    generate
        for (w = 0; w < 4; w = w + 1) begin : data_way
            wire lookup_read;
            wire write_low;
            wire write_high;
            wire aux_here;
            wire aux_low_here;
            wire aux_high_here;
            wire [5:0] address;

            assign lookup_read = da_way_reads[w];
            assign write_low = rs_write_low && rs_way_writes[w];
            assign write_high = rs_write_high && rs_way_writes[w];

            // A tag hit in DA blocks its way whether or not it reads, so the grant waits for no
            // line state. The SE increment keeps its way's outputs for the RS write.
            assign aux_blocked[w] = (da_is_lookup || da_is_internal) && da_way_hit[w] || rs_way_writes[w] || (se_increments && se_way == w);

            // Writes share one data bus per half, so an auxiliary write also yields to any RS write.
            assign aux_here = aux_request && aux_way == w && !aux_blocked[w] && !(aux_write && rs_writes) && !aux_read_held;
            assign aux_granted[w] = aux_here;
            assign aux_low_here = aux_here && aux_low;
            assign aux_high_here = aux_here && aux_high;
            assign address = lookup_read ? da_set : rs_way_writes[w] ? rs_set : aux_set;

            witham_sram_64x256 u_low (
                .clk        (clk),
                .enable     (lookup_read || write_low || aux_low_here),
                .write      (write_low || (aux_low_here && aux_write)),
                .address    (address),
                .write_data (low_write_data),
                .read_data  (data_low_read[w])
            );

            witham_sram_64x256 u_high (
                .clk        (clk),
                .enable     (lookup_read || write_high || aux_high_here),
                .write      (write_high || (aux_high_here && aux_write)),
                .address    (address),
                .write_data (high_write_data),
                .read_data  (data_high_read[w])
            );
        end
    endgenerate

    assign aux_grant = |aux_granted;

    assign aux_read_line = line_read;

    // line state flops, written through one-hot decoders of way and set

    // Line state and replacement order take the reset one cycle late, from a register and not
    // from the pin's long net. The line flops take it through the state port, as an invalidate
    // and clean of every line, so they need no reset term of their own. The other write ports
    // are held off meanwhile, so the reset still wins over them.
    reg line_reset;

    always @(posedge clk) begin
        line_reset <= rst;
    end

    wire [3:0]  reserve_way_hot;
    wire [3:0]  install_way_hot;
    wire [3:0]  state_way_hot;
    wire [3:0]  lookup_way_hot;
    wire [3:0]  dirty_way_hot;
    wire [63:0] reserve_set_hot;
    wire [63:0] install_set_hot;
    wire [63:0] state_set_hot;
    wire [63:0] da_set_hot;
    wire [63:0] rs_set_hot;

    witham_node_cache_decode u_reserve_decode (
        .all      (1'b0),
        .enable   (reserve_token && !line_reset),
        .way      (lk_value[1:0]),
        .set      (lk_set),
        .way_hot  (reserve_way_hot),
        .set_hot  (reserve_set_hot)
    );

    witham_node_cache_decode u_install_decode (
        .all      (1'b0),
        .enable   (install_valid && !line_reset),
        .way      (install_way),
        .set      (install_set),
        .way_hot  (install_way_hot),
        .set_hot  (install_set_hot)
    );

    // State writes land one cycle late, so the walker's request reaches the 256 lines
    // from flops. Every reader adds the waiting write, and a reserve or dirty write in the
    // request cycle cancels it where the same-cycle write would have lost. The cancelling
    // writes are compared in the late cycle, away from the walker's logic, so a reserve's set
    // is then in tg_set and a touch's in se_set.
    reg         state_late_request;
    reg         cancel_reserve;
    reg  [1:0]  cancel_reserve_way;
    reg         cancel_dirty;
    reg  [1:0]  cancel_dirty_way;
    reg  [5:0]  cancel_dirty_set;
    reg         cancel_touch;

    always @(posedge clk) begin
        if (rst) begin
            state_late_request <= 1'b0;
        end else begin
            state_late_request <= state_valid;
        end
        state_late_op <= state_op;
        state_late_way <= state_way;
        state_late_set <= state_set;
        cancel_reserve <= reserve_token;
        cancel_reserve_way <= lk_value[1:0];
        cancel_dirty <= rs_updates;
        cancel_dirty_way <= rs_way;
        cancel_dirty_set <= rs_set;
        cancel_touch <= da_served;
    end

    wire state_reserved;
    wire state_dirtied;
    wire state_touched;

    assign state_reserved = cancel_reserve && cancel_reserve_way == state_late_way && tg_set == state_late_set
                            && state_late_op != OP_TOUCH;
    assign state_dirtied = cancel_dirty && cancel_dirty_way == state_late_way && cancel_dirty_set == state_late_set
                           && state_late_op == OP_CLEAN;
    assign state_touched = cancel_touch && se_set == state_late_set && state_late_op == OP_TOUCH;

    assign state_late_valid = state_late_request && !state_reserved && !state_dirtied && !state_touched;

    // Only a reserve cancels an invalidate or release, so TG's line state read, which looks at
    // those two alone, leaves the other cancels and their set compares off its path.
    assign state_late_clears = state_late_request && !state_reserved;

    witham_node_cache_decode u_state_decode (
        .all      (line_reset),
        .enable   (state_late_valid),
        .way      (state_late_way),
        .set      (state_late_set),
        .way_hot  (state_way_hot),
        .set_hot  (state_set_hot)
    );

    witham_node_cache_decode u_lookup_decode (
        .all      (1'b0),
        .enable   (da_served),
        .way      (da_way),
        .set      (da_set),
        .way_hot  (lookup_way_hot),
        .set_hot  (da_set_hot)
    );

    witham_node_cache_decode u_dirty_decode (
        .all      (1'b0),
        .enable   (rs_updates && !line_reset),
        .way      (rs_way),
        .set      (rs_set),
        .way_hot  (dirty_way_hot),
        .set_hot  (rs_set_hot)
    );

    wire state_invalidate;
    wire state_release;
    wire state_clean;
    wire state_parent;
    wire state_unparent;

    assign state_invalidate = line_reset || state_late_op == OP_INVALIDATE;
    assign state_release = state_late_op == OP_RELEASE;
    assign state_clean = line_reset || state_late_op == OP_CLEAN;
    assign state_parent = !line_reset && state_late_op == OP_PARENT;
    assign state_unparent = state_late_op == OP_UNPARENT;

    generate
        for (l = 0; l < 256; l = l + 1) begin : line_state
            wire reserve_here;
            wire install_here;
            wire state_here;
            wire dirty_here;

            assign reserve_here = reserve_way_hot[l / 64] && reserve_set_hot[l % 64];
            assign install_here = install_way_hot[l / 64] && install_set_hot[l % 64];
            assign state_here = state_way_hot[l / 64] && state_set_hot[l % 64];
            assign dirty_here = dirty_way_hot[l / 64] && rs_set_hot[l % 64];

            reg valid_q;
            reg pending_q;
            reg dirty_q;
            reg parent_q;
            reg many_q;

            // parent_q is set once a child is reserved below the line, so a line without it has
            // no cached children. many_q marks a second reservation below it. While many_q is
            // clear, the eviction of the one child clears parent_q again.
            always @(posedge clk) begin
                if (reserve_here) begin
                    valid_q <= 1'b0;
                    pending_q <= 1'b1;
                    dirty_q <= 1'b0;
                    parent_q <= 1'b0;
                    many_q <= 1'b0;
                end else begin
                    // dirty stays, so a write-back can follow the drain of older lookups
                    if (state_here && state_invalidate) begin
                        valid_q <= 1'b0;
                        pending_q <= 1'b0;
                        parent_q <= 1'b0;
                        many_q <= 1'b0;
                    end
                    if (state_here && state_release) begin
                        pending_q <= 1'b0;
                    end
                    if (state_here && state_clean) begin
                        dirty_q <= 1'b0;
                    end
                    if (state_here && state_parent) begin
                        parent_q <= 1'b1;
                        many_q <= parent_q;
                    end
                    if (state_here && state_unparent && !many_q) begin
                        parent_q <= 1'b0;
                    end
                    if (install_here) begin
                        valid_q <= 1'b1;
                        pending_q <= install_keep_pending;
                    end
                    if (dirty_here) begin
                        dirty_q <= 1'b1;
                    end
                end
            end

            assign line_valid[l] = valid_q;
            assign line_pending[l] = pending_q;
            assign line_dirty[l] = dirty_q;
            assign line_parent[l] = parent_q;
            assign line_many[l] = many_q;
        end
    endgenerate

    // replacement order, a three-bit tree per set
    generate
        for (s = 0; s < 64; s = s + 1) begin : set_state
            wire touch_lookup;
            wire touch_state;

            assign touch_lookup = |lookup_way_hot && da_set_hot[s];
            assign touch_state = state_late_valid && state_late_op == OP_TOUCH && state_set_hot[s];

            reg [2:0] order_q;

            // the late touch is older, so the lookup's touch is applied over it
            always @(posedge clk) begin
                if (line_reset) begin
                    order_q <= 3'b000;
                end else begin
                    if (touch_state) begin
                        order_q[0] <= !state_late_way[1];
                        if (state_late_way[1]) begin
                            order_q[2] <= !state_late_way[0];
                        end else begin
                            order_q[1] <= !state_late_way[0];
                        end
                    end
                    if (touch_lookup) begin
                        order_q[0] <= !da_way[1];
                        if (da_way[1]) begin
                            order_q[2] <= !da_way[0];
                        end else begin
                            order_q[1] <= !da_way[0];
                        end
                    end
                end
            end

            assign set_order[s] = order_q[0];
            assign set_order[64 + s] = order_q[1];
            assign set_order[128 + s] = order_q[2];
        end
    endgenerate

    // state of one set, read through a one-hot set select
    wire [63:0] query_set_hot;

    witham_node_cache_decode u_query_decode (
        .all      (1'b0),
        .enable   (1'b0),
        .way      (2'd0),
        .set      (query_set),
        .way_hot  (),
        .set_hot  (query_set_hot)
    );

    generate
        for (w = 0; w < 4; w = w + 1) begin : query_way
            wire late_here;
            wire late_invalidate;
            wire stored_valid;
            wire stored_pending;
            wire stored_dirty;
            wire stored_many;
            wire stored_parent;

            assign late_here = state_late_valid && state_late_way == w && state_late_set == query_set;
            assign late_invalidate = late_here && state_late_op == OP_INVALIDATE;

            assign stored_valid = |(line_valid[64 * w +: 64] & query_set_hot);
            assign stored_pending = |(line_pending[64 * w +: 64] & query_set_hot);
            assign stored_dirty = |(line_dirty[64 * w +: 64] & query_set_hot);
            assign stored_many = |(line_many[64 * w +: 64] & query_set_hot);
            assign stored_parent = |(line_parent[64 * w +: 64] & query_set_hot);

            assign query_valid[w] = stored_valid && !late_invalidate;
            assign query_pending[w] = stored_pending && !late_invalidate && !(late_here && state_late_op == OP_RELEASE);
            assign query_dirty[w] = stored_dirty && !(late_here && state_late_op == OP_CLEAN);
            assign query_shared[w] = stored_many;
            assign query_childless[w] = late_invalidate || (!stored_parent && !(late_here && state_late_op == OP_PARENT));
        end
    endgenerate

    // replacement order of the queried set with a waiting touch applied
    wire [2:0] query_order_stored;
    wire       query_touch;

    assign query_order_stored[0] = |(set_order[63:0] & query_set_hot);
    assign query_order_stored[1] = |(set_order[127:64] & query_set_hot);
    assign query_order_stored[2] = |(set_order[191:128] & query_set_hot);
    assign query_touch = state_late_valid && state_late_op == OP_TOUCH && state_late_set == query_set;
    assign query_order[0] = query_touch ? !state_late_way[1] : query_order_stored[0];
    assign query_order[1] = query_touch && !state_late_way[1] ? !state_late_way[0] : query_order_stored[1];
    assign query_order[2] = query_touch && state_late_way[1] ? !state_late_way[0] : query_order_stored[2];

    // occupancy for the front end's credits
    wire tg_responds = tg_valid && (tg_kind == KIND_REQUEST || tg_kind == KIND_REPLAY || tg_kind == KIND_RESPONSE);
    wire da_responds = da_valid && (da_kind == KIND_REQUEST || da_kind == KIND_REPLAY || da_kind == KIND_RESPONSE);
    wire se_responds = se_valid && (se_kind == KIND_REQUEST || se_kind == KIND_REPLAY || se_kind == KIND_RESPONSE);
    wire rs_responds = rs_valid && (rs_kind == KIND_REQUEST || rs_kind == KIND_REPLAY || rs_kind == KIND_RESPONSE);

    assign stage_respond = {rs_responds, se_responds, da_responds, tg_responds};
    assign stage_lookup = {da_is_lookup, tg_lookup};

endmodule
