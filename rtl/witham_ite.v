// Witham-ITE memory integrity tree engine for one DDR5 channel
module witham_ite #(
    parameter MAC_LANES = 1
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         mem_clk,
    input  wire         mem_rst_n,

    input  wire         req_valid,
    output wire         req_ready,
    input  wire [127:0] req_data,
    output wire         rsp_valid,
    input  wire         rsp_ready,
    output wire [63:0]  rsp_data,

    output wire         aes_req_valid,
    input  wire         aes_req_ready,
    output wire [5:0]   aes_req_key,
    output wire [127:0] aes_req_data,
    input  wire         aes_pad_valid,
    output wire         aes_pad_ready,
    input  wire [63:0]  aes_pad_data,

    output wire         axi_awvalid,
    input  wire         axi_awready,
    output wire [3:0]   axi_awid,
    output wire [39:0]  axi_awaddr,
    output wire [7:0]   axi_awlen,
    output wire [2:0]   axi_awsize,
    output wire [1:0]   axi_awburst,
    output wire         axi_wvalid,
    input  wire         axi_wready,
    output wire [255:0] axi_wdata,
    output wire [31:0]  axi_wstrb,
    output wire         axi_wlast,
    input  wire         axi_bvalid,
    output wire         axi_bready,
    input  wire [3:0]   axi_bid,
    input  wire [1:0]   axi_bresp,
    output wire         axi_arvalid,
    input  wire         axi_arready,
    output wire [3:0]   axi_arid,
    output wire [39:0]  axi_araddr,
    output wire [7:0]   axi_arlen,
    output wire [2:0]   axi_arsize,
    output wire [1:0]   axi_arburst,
    input  wire         axi_rvalid,
    output wire         axi_rready,
    input  wire [3:0]   axi_rid,
    input  wire [255:0] axi_rdata,
    input  wire [1:0]   axi_rresp,
    input  wire         axi_rlast,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // Resets
    wire core_rst_n_async;
    wire mem_rst_n_async;

    witham_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n_async)
    );

    witham_reset_sync u_mem_reset_sync (
        .clk       (mem_clk),
        .rst_n_in  (mem_rst_n),
        .test_mode (test_mode),
        .rst_n_out (mem_rst_n_async)
    );

    wire core_rst = ~core_rst_n_async;
    wire mem_rst = ~mem_rst_n_async;

    // Chains are stitched after synthesis.
    assign scan_out = 16'd0;

    // Hash subkey and pads
    wire         h_valid;
    wire [63:0]  h_key;
    wire         pad_req_valid;
    wire         pad_req_ready;
    wire [5:0]   pad_req_key;
    wire [127:0] pad_req_nonce;
    wire [5:0]   pad_req_id;
    wire         pad_rsp_valid;
    wire         pad_rsp_ready;
    wire [5:0]   pad_rsp_id;
    wire [63:0]  pad_rsp_data;
    wire         pad_error;

    witham_pad_link u_pad_link (
        .clk            (core_clk),
        .rst            (core_rst),
        .rst_n_async    (core_rst_n_async),
        .test_enable    (scan_en),
        .pad_req_valid  (pad_req_valid),
        .pad_req_ready  (pad_req_ready),
        .pad_req_key    (pad_req_key),
        .pad_req_nonce  (pad_req_nonce),
        .pad_req_id     (pad_req_id),
        .pad_rsp_valid  (pad_rsp_valid),
        .pad_rsp_ready  (pad_rsp_ready),
        .pad_rsp_id     (pad_rsp_id),
        .pad_rsp_data   (pad_rsp_data),
        .h_valid        (h_valid),
        .h_key          (h_key),
        .pad_error      (pad_error),
        .aes_req_valid  (aes_req_valid),
        .aes_req_ready  (aes_req_ready),
        .aes_req_key    (aes_req_key),
        .aes_req_data   (aes_req_data),
        .aes_pad_valid  (aes_pad_valid),
        .aes_pad_ready  (aes_pad_ready),
        .aes_pad_data   (aes_pad_data)
    );

    // MAC lanes
    wire [511:0]            lane_start_line;
    wire [63:0]             lane_start_pad;
    wire [5:0]              lane_start_id;
    wire                    lane_start_sign;
    wire [MAC_LANES-1:0]    lane_start_valid;
    wire [MAC_LANES-1:0]    lane_start_ready;
    wire [MAC_LANES-1:0]    lane_done_valid;
    wire [6*MAC_LANES-1:0]  lane_done_id;
    wire [MAC_LANES-1:0]    lane_done_ok;
    wire [56*MAC_LANES-1:0] lane_done_mac;

    genvar lane;
    generate
        for (lane = 0; lane < MAC_LANES; lane = lane + 1) begin : g_lane
            witham_mac_lane u_lane (
                .clk         (core_clk),
                .rst         (core_rst),
                .test_enable (scan_en),
                .h_key       (h_key),
                .start_valid (lane_start_valid[lane]),
                .start_ready (lane_start_ready[lane]),
                .start_line  (lane_start_line),
                .start_pad   (lane_start_pad),
                .start_id    (lane_start_id),
                .start_sign  (lane_start_sign),
                .done_valid  (lane_done_valid[lane]),
                .done_id     (lane_done_id[6*lane +: 6]),
                .done_ok     (lane_done_ok[lane]),
                .done_mac    (lane_done_mac[56*lane +: 56])
            );
        end
    endgenerate

    // Memory port
    wire         rd_valid;
    wire         rd_ready;
    wire [33:0]  rd_key;
    wire [5:0]   rd_id;
    wire         rdd_valid;
    wire         rdd_ready;
    wire [5:0]   rdd_id;
    wire         rdd_beat;
    wire [255:0] rdd_data;
    wire         rdd_err;
    wire         wr_valid;
    wire         wr_ready;
    wire [33:0]  wr_key;
    wire         wr_beat;
    wire [255:0] wr_data;
    wire         wrd_valid;
    wire         wrd_err;
    wire         mem_core_ready;

    witham_mem_port u_mem_port (
        .core_clk         (core_clk),
        .core_rst         (core_rst),
        .core_rst_n_async (core_rst_n_async),
        .mem_clk          (mem_clk),
        .mem_rst          (mem_rst),
        .mem_rst_n_async  (mem_rst_n_async),
        .test_enable      (scan_en),
        .rd_valid         (rd_valid),
        .rd_ready         (rd_ready),
        .rd_key           (rd_key),
        .rd_id            (rd_id),
        .rdd_valid        (rdd_valid),
        .rdd_ready        (rdd_ready),
        .rdd_id           (rdd_id),
        .rdd_beat         (rdd_beat),
        .rdd_data         (rdd_data),
        .rdd_err          (rdd_err),
        .wr_valid         (wr_valid),
        .wr_ready         (wr_ready),
        .wr_key           (wr_key),
        .wr_beat          (wr_beat),
        .wr_data          (wr_data),
        .wrd_valid        (wrd_valid),
        .wrd_err          (wrd_err),
        .core_ready       (mem_core_ready),
        .axi_awvalid      (axi_awvalid),
        .axi_awready      (axi_awready),
        .axi_awid         (axi_awid),
        .axi_awaddr       (axi_awaddr),
        .axi_awlen        (axi_awlen),
        .axi_awsize       (axi_awsize),
        .axi_awburst      (axi_awburst),
        .axi_wvalid       (axi_wvalid),
        .axi_wready       (axi_wready),
        .axi_wdata        (axi_wdata),
        .axi_wstrb        (axi_wstrb),
        .axi_wlast        (axi_wlast),
        .axi_bvalid       (axi_bvalid),
        .axi_bready       (axi_bready),
        .axi_bid          (axi_bid),
        .axi_bresp        (axi_bresp),
        .axi_arvalid      (axi_arvalid),
        .axi_arready      (axi_arready),
        .axi_arid         (axi_arid),
        .axi_araddr       (axi_araddr),
        .axi_arlen        (axi_arlen),
        .axi_arsize       (axi_arsize),
        .axi_arburst      (axi_arburst),
        .axi_rvalid       (axi_rvalid),
        .axi_rready       (axi_rready),
        .axi_rid          (axi_rid),
        .axi_rdata        (axi_rdata),
        .axi_rresp        (axi_rresp),
        .axi_rlast        (axi_rlast)
    );

    // Control: front end, root store, node cache and walker
    witham_engine #(
        .MAC_LANES (MAC_LANES)
    ) u_engine (
        .clk              (core_clk),
        .rst              (core_rst),
        .core_rst_n_async (core_rst_n_async),
        .req_valid        (req_valid),
        .req_ready        (req_ready),
        .req_data         (req_data),
        .rsp_valid        (rsp_valid),
        .rsp_ready        (rsp_ready),
        .rsp_data         (rsp_data),
        .h_valid          (h_valid),
        .h_key            (h_key),
        .pad_req_valid    (pad_req_valid),
        .pad_req_ready    (pad_req_ready),
        .pad_req_key      (pad_req_key),
        .pad_req_nonce    (pad_req_nonce),
        .pad_req_id       (pad_req_id),
        .pad_rsp_valid    (pad_rsp_valid),
        .pad_rsp_ready    (pad_rsp_ready),
        .pad_rsp_id       (pad_rsp_id),
        .pad_rsp_data     (pad_rsp_data),
        .rd_valid         (rd_valid),
        .rd_ready         (rd_ready),
        .rd_key           (rd_key),
        .rd_id            (rd_id),
        .rdd_valid        (rdd_valid),
        .rdd_ready        (rdd_ready),
        .rdd_id           (rdd_id),
        .rdd_beat         (rdd_beat),
        .rdd_data         (rdd_data),
        .rdd_err          (rdd_err),
        .wr_valid         (wr_valid),
        .wr_ready         (wr_ready),
        .wr_key           (wr_key),
        .wr_beat          (wr_beat),
        .wr_data          (wr_data),
        .wrd_valid        (wrd_valid),
        .wrd_err          (wrd_err),
        .mem_core_ready   (mem_core_ready),
        .lane_start_line  (lane_start_line),
        .lane_start_pad   (lane_start_pad),
        .lane_start_id    (lane_start_id),
        .lane_start_sign  (lane_start_sign),
        .lane_start_valid (lane_start_valid),
        .lane_start_ready (lane_start_ready),
        .lane_done_valid  (lane_done_valid),
        .lane_done_id     (lane_done_id),
        .lane_done_ok     (lane_done_ok),
        .lane_done_mac    (lane_done_mac)
    );

endmodule
