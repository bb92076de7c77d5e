// Control core: front end, node cache with its hit pipeline, walker and root store.
// Requests enter the node cache pipeline from the front end; misses, fills, evictions and
// configuration packets run in the walker, which reaches the MAC lanes, the pad link and
// the memory port. req_ready stays low until the hash subkey is loaded and memory is up.
module witham_engine #(
    parameter MAC_LANES = 2
) (
    input  wire                     clk,
    input  wire                     rst,
    input  wire                     core_rst_n_async,

    input  wire                     req_valid,
    output wire                     req_ready,
    input  wire [127:0]             req_data,
    output wire                     rsp_valid,
    input  wire                     rsp_ready,
    output wire [63:0]              rsp_data,

    input  wire                     h_valid,
    input  wire [63:0]              h_key,

    output wire                     pad_req_valid,
    input  wire                     pad_req_ready,
    output wire [5:0]               pad_req_key,
    output wire [127:0]             pad_req_nonce,
    output wire [5:0]               pad_req_id,
    input  wire                     pad_rsp_valid,
    output wire                     pad_rsp_ready,
    input  wire [5:0]               pad_rsp_id,
    input  wire [63:0]              pad_rsp_data,

    output wire                     rd_valid,
    input  wire                     rd_ready,
    output wire [33:0]              rd_key,
    output wire [5:0]               rd_id,
    input  wire                     rdd_valid,
    output wire                     rdd_ready,
    input  wire [5:0]               rdd_id,
    input  wire                     rdd_beat,
    input  wire [255:0]             rdd_data,
    input  wire                     rdd_err,
    output wire                     wr_valid,
    input  wire                     wr_ready,
    output wire [33:0]              wr_key,
    output wire                     wr_beat,
    output wire [255:0]             wr_data,
    input  wire                     wrd_valid,
    input  wire                     wrd_err,
    input  wire                     mem_core_ready,

    output wire [511:0]             lane_start_line,
    output wire [63:0]              lane_start_pad,
    output wire [5:0]               lane_start_id,
    output wire                     lane_start_sign,
    output wire [MAC_LANES-1:0]     lane_start_valid,
    input  wire [MAC_LANES-1:0]     lane_start_ready,
    input  wire [MAC_LANES-1:0]     lane_done_valid,
    input  wire [6*MAC_LANES-1:0]   lane_done_id,
    input  wire [MAC_LANES-1:0]     lane_done_ok,
    input  wire [56*MAC_LANES-1:0]  lane_done_mac
);

    // walker tokens
    wire         token_request;
    wire         token_stream;
    wire         token_grant;
    wire [2:0]   token_kind;
    wire         token_increment;
    wire         token_queued;
    wire [5:0]   token_tag;
    wire         token_top;
    wire [9:0]   token_domain;
    wire [2:0]   token_height;
    wire [19:0]  token_index;
    wire [2:0]   token_slot;
    wire [1:0]   token_status;
    wire [55:0]  token_value;
    wire         port_hold;
    wire [5:0]   queue_free;

    // LK
    wire         lk_valid;
    wire [2:0]   lk_kind;
    wire         lk_increment;
    wire         lk_queued;
    wire [5:0]   lk_tag;
    wire         lk_top;
    wire [9:0]   lk_domain;
    wire [2:0]   lk_height;
    wire [19:0]  lk_index;
    wire [2:0]   lk_slot;
    wire [1:0]   lk_status;
    wire [55:0]  lk_value;

    wire [3:0]   stage_respond;
    wire [1:0]   stage_lookup;
    wire         response_valid;
    wire [63:0]  response_data;

    wire         config_valid;
    wire [2:0]   config_opcode;
    wire [5:0]   config_tag;
    wire [9:0]   config_domain;
    wire [55:0]  config_payload;
    wire         config_take;

    witham_front_end u_front_end (
        .clk              (clk),
        .rst              (rst),
        .core_rst_n_async (core_rst_n_async),
        .req_valid        (req_valid),
        .req_ready        (req_ready),
        .req_data         (req_data),
        .rsp_valid        (rsp_valid),
        .rsp_ready        (rsp_ready),
        .rsp_data         (rsp_data),
        .accept_enable    (h_valid && mem_core_ready),
        .port_hold        (port_hold),
        .queue_free       (queue_free),
        .walker_request   (token_request),
        .walker_stream    (token_stream),
        .walker_grant     (token_grant),
        .walker_kind      (token_kind),
        .walker_increment (token_increment),
        .walker_queued    (token_queued),
        .walker_tag       (token_tag),
        .walker_top       (token_top),
        .walker_domain    (token_domain),
        .walker_height    (token_height),
        .walker_index     (token_index),
        .walker_slot      (token_slot),
        .walker_status    (token_status),
        .walker_value     (token_value),
        .lk_valid         (lk_valid),
        .lk_kind          (lk_kind),
        .lk_increment     (lk_increment),
        .lk_queued        (lk_queued),
        .lk_tag           (lk_tag),
        .lk_top           (lk_top),
        .lk_domain        (lk_domain),
        .lk_height        (lk_height),
        .lk_index         (lk_index),
        .lk_slot          (lk_slot),
        .lk_status        (lk_status),
        .lk_value         (lk_value),
        .stage_respond    (stage_respond),
        .stage_lookup     (stage_lookup),
        .response_valid   (response_valid),
        .response_data    (response_data),
        .config_valid     (config_valid),
        .config_opcode    (config_opcode),
        .config_tag       (config_tag),
        .config_domain    (config_domain),
        .config_payload   (config_payload),
        .config_take      (config_take)
    );

    // node cache
    wire [55:0]  response_value;
    wire [55:0]  set_value;
    wire         reparent_pending;
    wire [9:0]   reparent_domain;
    wire         tg_lookup;
    wire         tg_top;
    wire [9:0]   tg_domain;
    wire [2:0]   tg_height;
    wire [19:0]  tg_index;
    wire         da_lookup;
    wire         da_served;
    wire         da_increment;
    wire         da_queued;
    wire [5:0]   da_tag;
    wire [9:0]   da_domain;
    wire [19:0]  da_index;
    wire [2:0]   da_slot;
    wire         da_scan;
    wire [111:0] da_scan_tags;
    wire         rs_result_valid;
    wire         rs_result_hit;
    wire         rs_result_pending;
    wire [1:0]   rs_result_way;
    wire [55:0]  rs_result_counter;
    wire         state_valid;
    wire [2:0]   state_op;
    wire [1:0]   state_way;
    wire [5:0]   state_set;
    wire         install_valid;
    wire [1:0]   install_way;
    wire [5:0]   install_set;
    wire         install_keep_pending;
    wire [5:0]   query_set;
    wire [3:0]   query_valid;
    wire [3:0]   query_pending;
    wire [3:0]   query_dirty;
    wire [3:0]   query_childless;
    wire [3:0]   query_shared;
    wire [2:0]   query_order;
    wire         aux_request;
    wire         aux_write;
    wire [1:0]   aux_way;
    wire [5:0]   aux_set;
    wire         aux_low;
    wire         aux_high;
    wire [255:0] aux_write_data;
    wire         aux_grant;
    wire [511:0] aux_read_line;

    witham_node_cache u_node_cache (
        .clk                  (clk),
        .rst                  (rst),
        .lk_valid             (lk_valid),
        .lk_kind              (lk_kind),
        .lk_increment         (lk_increment),
        .lk_queued            (lk_queued),
        .lk_tag               (lk_tag),
        .lk_top               (lk_top),
        .lk_domain            (lk_domain),
        .lk_height            (lk_height),
        .lk_index             (lk_index),
        .lk_slot              (lk_slot),
        .lk_status            (lk_status),
        .lk_value             (lk_value),
        .response_value_in    (response_value),
        .set_value            (set_value),
        .reparent_pending     (reparent_pending),
        .reparent_domain      (reparent_domain),
        .stage_respond        (stage_respond),
        .stage_lookup         (stage_lookup),
        .tg_lookup            (tg_lookup),
        .tg_top               (tg_top),
        .tg_domain            (tg_domain),
        .tg_height            (tg_height),
        .tg_index             (tg_index),
        .da_lookup            (da_lookup),
        .da_served            (da_served),
        .da_increment         (da_increment),
        .da_queued            (da_queued),
        .da_tag               (da_tag),
        .da_domain            (da_domain),
        .da_index             (da_index),
        .da_slot              (da_slot),
        .da_scan              (da_scan),
        .da_scan_tags         (da_scan_tags),
        .rs_response_valid    (response_valid),
        .rs_response_data     (response_data),
        .rs_result_valid      (rs_result_valid),
        .rs_result_hit        (rs_result_hit),
        .rs_result_pending    (rs_result_pending),
        .rs_result_way        (rs_result_way),
        .rs_result_counter    (rs_result_counter),
        .state_valid          (state_valid),
        .state_op             (state_op),
        .state_way            (state_way),
        .state_set            (state_set),
        .install_valid        (install_valid),
        .install_way          (install_way),
        .install_set          (install_set),
        .install_keep_pending (install_keep_pending),
        .query_set            (query_set),
        .query_valid          (query_valid),
        .query_pending        (query_pending),
        .query_dirty          (query_dirty),
        .query_childless      (query_childless),
        .query_shared         (query_shared),
        .query_order          (query_order),
        .aux_request          (aux_request),
        .aux_write            (aux_write),
        .aux_way              (aux_way),
        .aux_set              (aux_set),
        .aux_low              (aux_low),
        .aux_high             (aux_high),
        .aux_write_data       (aux_write_data),
        .aux_grant            (aux_grant),
        .aux_read_line        (aux_read_line)
    );

    // root store
    wire         root_lookup_valid;
    wire [9:0]   root_lookup_domain;
    wire         root_lookup_done;
    wire         root_lookup_hit;
    wire [6:0]   root_lookup_index;
    wire         root_read_valid;
    wire [6:0]   root_read_index;
    wire [55:0]  root_read_root;
    wire [63:0]  root_read_entry;
    wire         root_write_root_valid;
    wire         root_write_entry_valid;
    wire [6:0]   root_write_index;
    wire [55:0]  root_write_root;
    wire [63:0]  root_write_entry;
    wire         root_claim_valid;
    wire [6:0]   root_claim_index;
    wire [9:0]   root_claim_domain;
    wire         root_free_valid;
    wire [6:0]   root_free_index;
    wire         top_increment;
    wire [1:0]   top_slot;
    wire [55:0]  top_counter;

    witham_root_store u_root_store (
        .clk               (clk),
        .rst               (rst),
        .lookup_valid      (root_lookup_valid),
        .lookup_domain     (root_lookup_domain),
        .lookup_done       (root_lookup_done),
        .lookup_hit        (root_lookup_hit),
        .lookup_index      (root_lookup_index),
        .read_valid        (root_read_valid),
        .read_index        (root_read_index),
        .read_root         (root_read_root),
        .read_entry        (root_read_entry),
        .write_root_valid  (root_write_root_valid),
        .write_entry_valid (root_write_entry_valid),
        .write_index       (root_write_index),
        .write_root        (root_write_root),
        .write_entry       (root_write_entry),
        .claim_valid       (root_claim_valid),
        .claim_index       (root_claim_index),
        .claim_domain      (root_claim_domain),
        .free_valid        (root_free_valid),
        .free_index        (root_free_index),
        .top_increment     (top_increment),
        .top_slot          (top_slot),
        .top_counter       (top_counter)
    );

    // walker

    witham_walker #(
        .MAC_LANES (MAC_LANES)
    ) u_walker (
        .clk                    (clk),
        .rst                    (rst),
        .tg_lookup              (tg_lookup),
        .tg_top                 (tg_top),
        .tg_domain              (tg_domain),
        .tg_height              (tg_height),
        .tg_index               (tg_index),
        .da_lookup              (da_lookup),
        .da_served              (da_served),
        .da_increment           (da_increment),
        .da_queued              (da_queued),
        .da_tag                 (da_tag),
        .da_domain              (da_domain),
        .da_index               (da_index),
        .da_slot                (da_slot),
        .da_scan                (da_scan),
        .da_scan_tags           (da_scan_tags),
        .rs_result_valid        (rs_result_valid),
        .rs_result_hit          (rs_result_hit),
        .rs_result_pending      (rs_result_pending),
        .rs_result_way          (rs_result_way),
        .rs_result_counter      (rs_result_counter),
        .token_request          (token_request),
        .token_stream           (token_stream),
        .token_grant            (token_grant),
        .token_kind             (token_kind),
        .token_increment        (token_increment),
        .token_queued           (token_queued),
        .token_tag              (token_tag),
        .token_top              (token_top),
        .token_domain           (token_domain),
        .token_height           (token_height),
        .token_index            (token_index),
        .token_slot             (token_slot),
        .token_status           (token_status),
        .token_value            (token_value),
        .port_hold              (port_hold),
        .queue_free             (queue_free),
        .state_valid            (state_valid),
        .state_op               (state_op),
        .state_way              (state_way),
        .state_set              (state_set),
        .install_valid          (install_valid),
        .install_way            (install_way),
        .install_set            (install_set),
        .install_keep_pending   (install_keep_pending),
        .query_set              (query_set),
        .query_valid            (query_valid),
        .query_pending          (query_pending),
        .query_dirty            (query_dirty),
        .query_childless        (query_childless),
        .query_shared           (query_shared),
        .query_order            (query_order),
        .aux_request            (aux_request),
        .aux_write              (aux_write),
        .aux_way                (aux_way),
        .aux_set                (aux_set),
        .aux_low                (aux_low),
        .aux_high               (aux_high),
        .aux_write_data         (aux_write_data),
        .aux_grant              (aux_grant),
        .aux_read_line          (aux_read_line),
        .config_valid           (config_valid),
        .config_opcode          (config_opcode),
        .config_tag             (config_tag),
        .config_domain          (config_domain),
        .config_payload         (config_payload),
        .config_take            (config_take),
        .root_lookup_valid      (root_lookup_valid),
        .root_lookup_domain     (root_lookup_domain),
        .root_lookup_done       (root_lookup_done),
        .root_lookup_hit        (root_lookup_hit),
        .root_lookup_index      (root_lookup_index),
        .root_read_valid        (root_read_valid),
        .root_read_index        (root_read_index),
        .root_read_root         (root_read_root),
        .root_read_entry        (root_read_entry),
        .root_write_root_valid  (root_write_root_valid),
        .root_write_entry_valid (root_write_entry_valid),
        .root_write_index       (root_write_index),
        .root_write_root        (root_write_root),
        .root_write_entry       (root_write_entry),
        .root_claim_valid       (root_claim_valid),
        .root_claim_index       (root_claim_index),
        .root_claim_domain      (root_claim_domain),
        .root_free_valid        (root_free_valid),
        .root_free_index        (root_free_index),
        .top_increment          (top_increment),
        .top_slot               (top_slot),
        .top_counter            (top_counter),
        .pad_req_valid          (pad_req_valid),
        .pad_req_ready          (pad_req_ready),
        .pad_req_key            (pad_req_key),
        .pad_req_nonce          (pad_req_nonce),
        .pad_req_id             (pad_req_id),
        .pad_rsp_valid          (pad_rsp_valid),
        .pad_rsp_ready          (pad_rsp_ready),
        .pad_rsp_id             (pad_rsp_id),
        .pad_rsp_data           (pad_rsp_data),
        .rd_valid               (rd_valid),
        .rd_ready               (rd_ready),
        .rd_key                 (rd_key),
        .rd_id                  (rd_id),
        .rdd_valid              (rdd_valid),
        .rdd_ready              (rdd_ready),
        .rdd_id                 (rdd_id),
        .rdd_beat               (rdd_beat),
        .rdd_data               (rdd_data),
        .rdd_err                (rdd_err),
        .wr_valid               (wr_valid),
        .wr_ready               (wr_ready),
        .wr_key                 (wr_key),
        .wr_beat                (wr_beat),
        .wr_data                (wr_data),
        .wrd_valid              (wrd_valid),
        .wrd_err                (wrd_err),
        .lane_start_line        (lane_start_line),
        .lane_start_pad         (lane_start_pad),
        .lane_start_id          (lane_start_id),
        .lane_start_sign        (lane_start_sign),
        .lane_start_valid       (lane_start_valid),
        .lane_start_ready       (lane_start_ready),
        .lane_done_valid        (lane_done_valid),
        .lane_done_id           (lane_done_id),
        .lane_done_ok           (lane_done_ok),
        .lane_done_mac          (lane_done_mac),
        .response_value         (response_value),
        .set_value              (set_value),
        .reparent_pending       (reparent_pending),
        .reparent_domain        (reparent_domain)
    );

endmodule
