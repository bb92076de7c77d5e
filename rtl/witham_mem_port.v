// The memory port moves node reads and write-backs between the core and the AXI4 bus on mem_clk.
// Line data crosses in two 64-beat FIFOs of two-clock macros, and only Gray pointers and two
// handshake bits pass through synchronisers. Node keys stay in core flops, and the memory side reads
// a slot's key only once its synchronised pointer shows the slot filled. A memory reset keeps the
// retire and read-data pointers, so it only reissues what was not finished.
module witham_mem_port (
    input  wire         core_clk,
    input  wire         core_rst,
    input  wire         core_rst_n_async,
    input  wire         mem_clk,
    input  wire         mem_rst,
    input  wire         mem_rst_n_async,
    input  wire         test_enable,

    input  wire         rd_valid,
    output wire         rd_ready,
    input  wire [33:0]  rd_key,
    input  wire [5:0]   rd_id,

    output wire         rdd_valid,
    input  wire         rdd_ready,
    output wire [5:0]   rdd_id,
    output wire         rdd_beat,
    output wire [255:0] rdd_data,
    output wire         rdd_err,

    input  wire         wr_valid,
    output wire         wr_ready,
    input  wire [33:0]  wr_key,
    input  wire         wr_beat,
    input  wire [255:0] wr_data,

    output wire         wrd_valid,
    output wire         wrd_err,

    output wire         core_ready,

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
    input  wire         axi_rlast
);

    localparam CORE_HALT = 2'd0;
    localparam CORE_ZERO = 2'd1;
    localparam CORE_RELEASE = 2'd2;
    localparam CORE_RUN = 2'd3;

    localparam MEM_START = 3'd0;
    localparam MEM_RUN = 3'd1;
    localparam MEM_DRAIN = 3'd2;
    localparam MEM_ZERO = 3'd3;
    localparam MEM_ACK = 3'd4;

    function [5:0] to_gray;
        input [5:0] value;
        begin
            to_gray = value ^ (value >> 1);
        end
    endfunction

    function [5:0] from_gray;
        input [5:0] gray;
        integer bit_index;
        begin
            from_gray[5] = gray[5];
            for (bit_index = 4; bit_index >= 0; bit_index = bit_index - 1) begin
                from_gray[bit_index] = from_gray[bit_index + 1] ^ gray[bit_index];
            end
        end
    endfunction

    // Crossing words
    reg         core_halt;
    reg  [5:0]  write_gray;
    reg  [5:0]  request_gray;
    reg         mem_ack;
    reg  [5:0]  retire_gray;
    reg  [5:0]  filled_gray;

    wire        halt_sync;
    wire [5:0]  write_gray_sync;
    wire [5:0]  request_gray_sync;
    wire        ack_sync;
    wire [5:0]  retire_gray_sync;
    wire [5:0]  filled_gray_sync;

    witham_sync #(
        .WIDTH (13)
    ) u_sync_to_mem (
        .clk (mem_clk),
        .d   ({core_halt, write_gray, request_gray}),
        .q   ({halt_sync, write_gray_sync, request_gray_sync})
    );

    witham_sync #(
        .WIDTH (13)
    ) u_sync_to_core (
        .clk (core_clk),
        .d   ({mem_ack, retire_gray, filled_gray}),
        .q   ({ack_sync, retire_gray_sync, filled_gray_sync})
    );

    // Core side state
    reg  [1:0]   core_state;
    reg  [1:0]   core_wait;
    reg  [5:0]   write_node;
    reg  [5:0]   retire_seen;
    reg  [5:0]   request_node;
    reg  [5:0]   deliver_node;
    reg          deliver_beat;
    reg  [5:0]   retire_core;
    reg  [5:0]   filled_core;
    reg          key_stage_valid;
    reg  [4:0]   key_stage_entry;
    reg  [33:0]  key_stage;
    wire [33:0]  write_key [0:31];
    reg  [31:0]  write_pending;
    wire [33:0]  read_key [0:31];
    wire [5:0]   read_id [0:31];

    reg          rd_ready_q;
    reg  [1:0]   hold_count;
    reg  [33:0]  hold_key [0:1];
    reg  [5:0]   hold_id [0:1];
    reg          wr_ready_q;
    reg          rdd_valid_q;
    reg  [5:0]   rdd_id_q;
    reg          rdd_beat_q;
    reg          rdd_err_q;
    reg          wrd_valid_q;
    reg          wrd_err_q;
    reg          core_ready_q;

    // Memory side state
    reg  [2:0]   mem_state;
    reg  [1:0]   zero_wait;
    reg  [5:0]   retire_node;
    reg  [5:0]   filled_node;
    reg  [31:0]  write_error;
    reg  [31:0]  read_error;
    reg          beat_error;
    reg  [5:0]   write_mem;
    reg  [5:0]   request_mem;
    reg  [5:0]   address_node;
    reg  [6:0]   data_beat;
    reg  [5:0]   read_node;
    reg  [5:0]   writes_open;
    reg  [5:0]   reads_open;

    reg          awvalid_q;
    reg  [33:0]  awkey_q;
    reg          wvalid_q;
    reg  [255:0] wdata_q;
    reg          wlast_q;
    reg          fetch_pending;
    reg          fetch_last;
    reg          arvalid_q;
    reg  [33:0]  arkey_q;
    reg          rready_q;
    reg          bready_q;
    reg          r_taken;
    reg  [255:0] r_data;
    reg          r_error;
    reg          r_last;
    reg          b_taken;
    reg          b_error;

    wire core_run = core_state == CORE_RUN;
    wire mem_run = mem_state == MEM_RUN;

    // Core side port handshakes
    assign rd_ready = rd_ready_q & core_rst_n_async;
    assign wr_ready = wr_ready_q & core_rst_n_async;
    assign rdd_valid = rdd_valid_q & core_rst_n_async;
    assign wrd_valid = wrd_valid_q & core_rst_n_async;
    assign core_ready = core_ready_q & core_rst_n_async;
    assign rdd_id = rdd_id_q;
    assign rdd_beat = rdd_beat_q;
    assign rdd_err = rdd_err_q;
    assign wrd_err = wrd_err_q;

    wire read_accept = rd_valid & rd_ready;
    wire write_accept = wr_valid & wr_ready;
    wire deliver_accept = rdd_valid & rdd_ready;

    // Core reset handshake
    always @(posedge core_clk) begin
        if (core_rst) begin
            core_state <= CORE_HALT;
            core_wait <= 2'd0;
            core_halt <= 1'b1;
            core_ready_q <= 1'b0;
        end else begin
            case (core_state)
                CORE_HALT: begin
                    if (ack_sync) begin
                        core_state <= CORE_ZERO;
                    end
                end
                // The zeroed pointers lead the halt release by four cycles, so the memory side
                // has them before it starts again. The wait also covers the memory side's zeroed
                // pointers when a memory reset cuts the acknowledge short.
                CORE_ZERO: begin
                    core_wait <= core_wait + 2'd1;
                    if (core_wait == 2'd3) begin
                        core_state <= CORE_RELEASE;
                        core_halt <= 1'b0;
                    end
                end
                CORE_RELEASE: begin
                    if (!ack_sync) begin
                        core_state <= CORE_RUN;
                        core_ready_q <= 1'b1;
                    end
                end
                default: begin
                    core_state <= CORE_RUN;
                end
            endcase
        end
    end

    // The outgoing pointers keep their last value through a core reset and are zeroed only once
    // the memory side has stopped reading them, so it never samples a Gray word mid-reset.
    always @(posedge core_clk) begin
        if (core_state == CORE_HALT && ack_sync) begin
            write_gray <= 6'd0;
            request_gray <= 6'd0;
        end else if (core_run) begin
            write_gray <= to_gray(write_node);
            request_gray <= to_gray(request_node);
        end
    end

    always @(posedge core_clk) begin
        retire_core <= from_gray(retire_gray_sync);
        filled_core <= from_gray(filled_gray_sync);
    end

    // Write beats into the FIFO
    wire [5:0] write_node_next = write_node + {5'd0, write_accept & wr_beat};
    wire [5:0] write_used_next = write_node_next - retire_seen;

    always @(posedge core_clk) begin
        if (core_rst) begin
            write_node <= 6'd0;
            wr_ready_q <= 1'b0;
        end else begin
            write_node <= write_node_next;
            wr_ready_q <= core_run & ~write_used_next[5];
        end
    end

    // The key reaches its table entry one cycle after the handshake, so the entry's clock gate
    // is enabled from flops. Until then the compare below checks the staged key.
    always @(posedge core_clk) begin
        key_stage_valid <= write_accept & ~wr_beat;
        key_stage_entry <= write_node[4:0];
        key_stage <= wr_key;
    end

    // Write acknowledgements
    wire retire_step = core_run & (retire_seen != retire_core);

    always @(posedge core_clk) begin
        if (core_rst) begin
            retire_seen <= 6'd0;
            wrd_valid_q <= 1'b0;
            wrd_err_q <= 1'b0;
        end else begin
            wrd_valid_q <= retire_step;
            if (retire_step) begin
                retire_seen <= retire_seen + 6'd1;
                wrd_err_q <= write_error[retire_seen[4:0]];
            end
        end
    end

    // Write-address table
    wire [31:0] key_match;
    wire        stage_match = key_stage_valid && key_stage == hold_key[0];

    genvar entry;

    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : table_entry
            wire        key_clk;
            reg  [33:0] key;

            witham_clock_gate u_key_gate (
                .clk         (core_clk),
                .enable      (key_stage_valid && key_stage_entry == entry),
                .test_enable (test_enable),
                .gated_clk   (key_clk)
            );

            always @(posedge key_clk) begin
                key <= key_stage;
            end

            assign write_key[entry] = key;

            always @(posedge core_clk) begin
                if (core_rst) begin
                    write_pending[entry] <= 1'b0;
                end else if (key_stage_valid && key_stage_entry == entry) begin
                    write_pending[entry] <= 1'b1;
                end else if (retire_step && retire_seen[4:0] == entry) begin
                    write_pending[entry] <= 1'b0;
                end
            end

            assign key_match[entry] = write_pending[entry] && key == hold_key[0];
        end
    endgenerate

    // The compare is registered, so a new queue head waits one cycle. A write that arrives in that
    // cycle cannot be to the head's key, since every write is taken before any read of its key.
    reg head_checked;
    reg head_clear;

    always @(posedge core_clk) begin
        head_clear <= key_match == 32'd0 && !stage_match;
    end

    // Read request queue
    wire [5:0] request_used = request_node - deliver_node;
    wire read_move = core_run && head_checked && head_clear && !request_used[5];
    wire head_change = read_move || (read_accept && hold_count == 2'd0);

    reg [1:0] hold_count_next;

    always @(*) begin
        hold_count_next = hold_count;
        if (read_accept && !read_move) begin
            hold_count_next = hold_count + 2'd1;
        end else if (read_move && !read_accept) begin
            hold_count_next = hold_count - 2'd1;
        end
    end

    always @(posedge core_clk) begin
        if (core_rst) begin
            hold_count <= 2'd0;
            head_checked <= 1'b0;
            rd_ready_q <= 1'b0;
        end else begin
            hold_count <= hold_count_next;
            head_checked <= hold_count != 2'd0 && !head_change;
            rd_ready_q <= core_run & ~hold_count_next[1];
        end
    end

    always @(posedge core_clk) begin
        if (read_move) begin
            hold_key[0] <= hold_key[1];
            hold_id[0] <= hold_id[1];
        end
        if (read_accept) begin
            if (hold_count_next == 2'd2) begin
                hold_key[1] <= rd_key;
                hold_id[1] <= rd_id;
            end else begin
                hold_key[0] <= rd_key;
                hold_id[0] <= rd_id;
            end
        end
    end

    // Outstanding-read list
    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : read_entry
            wire        list_clk;
            reg  [33:0] key;
            reg  [5:0]  id;

            witham_clock_gate u_list_gate (
                .clk         (core_clk),
                .enable      (read_move && request_node[4:0] == entry),
                .test_enable (test_enable),
                .gated_clk   (list_clk)
            );

            always @(posedge list_clk) begin
                key <= hold_key[0];
                id <= hold_id[0];
            end

            assign read_key[entry] = key;
            assign read_id[entry] = id;
        end
    endgenerate

    always @(posedge core_clk) begin
        if (core_rst) begin
            request_node <= 6'd0;
        end else if (read_move) begin
            request_node <= request_node + 6'd1;
        end
    end

    // Read data out of the FIFO
    wire deliver_start = core_run && deliver_node != filled_core && (!rdd_valid_q || deliver_accept);

    always @(posedge core_clk) begin
        if (core_rst) begin
            deliver_node <= 6'd0;
            deliver_beat <= 1'b0;
            rdd_valid_q <= 1'b0;
        end else if (deliver_start) begin
            rdd_valid_q <= 1'b1;
            deliver_beat <= ~deliver_beat;
            if (deliver_beat) begin
                deliver_node <= deliver_node + 6'd1;
            end
        end else if (deliver_accept) begin
            rdd_valid_q <= 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (deliver_start) begin
            rdd_id_q <= read_id[deliver_node[4:0]];
            rdd_beat_q <= deliver_beat;
            rdd_err_q <= read_error[deliver_node[4:0]];
        end
    end

    // AXI side fixed fields
    assign axi_awid = 4'd0;
    assign axi_awlen = 8'd1;
    assign axi_awsize = 3'd5;
    assign axi_awburst = 2'd1;
    assign axi_wstrb = {32{1'b1}};
    assign axi_arid = 4'd0;
    assign axi_arlen = 8'd1;
    assign axi_arsize = 3'd5;
    assign axi_arburst = 2'd1;

    assign axi_awvalid = awvalid_q & mem_rst_n_async;
    assign axi_awaddr = {awkey_q, 6'd0};
    assign axi_wvalid = wvalid_q & mem_rst_n_async;
    assign axi_wdata = wdata_q;
    assign axi_wlast = wlast_q;
    assign axi_arvalid = arvalid_q & mem_rst_n_async;
    assign axi_araddr = {arkey_q, 6'd0};
    assign axi_rready = rready_q & mem_rst_n_async;
    assign axi_bready = bready_q & mem_rst_n_async;

    wire aw_accept = axi_awvalid & axi_awready;
    wire w_accept = axi_wvalid & axi_wready;
    wire ar_accept = axi_arvalid & axi_arready;

    // Burst starts
    // An address waits for the previous one to be taken, so axi_awready reaches only awvalid_q. The
    // two data beats of a burst take as long, so this costs no write bandwidth.
    wire aw_start = mem_run && address_node != write_mem && !awvalid_q;
    wire w_load = fetch_pending && (!wvalid_q || w_accept);
    wire fetch_start = data_beat != {address_node, 1'b0} && (!fetch_pending || w_load);
    wire ar_start = mem_run && read_node != request_mem && (!arvalid_q || ar_accept);

    // FIFO arrays
    wire [255:0] fetch_data;

    genvar lane;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : fifo
            witham_regfile_64x64 u_read_data (
                .read_clk      (core_clk),
                .read_enable   (deliver_start),
                .read_address  ({deliver_node[4:0], deliver_beat}),
                .read_data     (rdd_data[64 * lane + 63:64 * lane]),
                .write_clk     (mem_clk),
                .write_enable  (r_taken & mem_run),
                .write_address ({filled_node[4:0], r_last}),
                .write_data    (r_data[64 * lane + 63:64 * lane])
            );

            witham_regfile_64x64 u_write_data (
                .read_clk      (mem_clk),
                .read_enable   (fetch_start),
                .read_address  (data_beat[5:0]),
                .read_data     (fetch_data[64 * lane + 63:64 * lane]),
                .write_clk     (core_clk),
                .write_enable  (write_accept),
                .write_address ({write_node[4:0], wr_beat}),
                .write_data    (wr_data[64 * lane + 63:64 * lane])
            );
        end
    endgenerate

    // Memory reset and core reset handshake
    wire mem_drained = writes_open == 6'd0 && reads_open == 6'd0 && !awvalid_q && !arvalid_q && !wvalid_q && !fetch_pending;

    always @(posedge mem_clk) begin
        if (mem_rst) begin
            mem_state <= MEM_START;
            zero_wait <= 2'd0;
            mem_ack <= 1'b0;
        end else begin
            case (mem_state)
                MEM_START: begin
                    mem_state <= halt_sync ? MEM_DRAIN : MEM_RUN;
                end
                MEM_RUN: begin
                    if (halt_sync) begin
                        mem_state <= MEM_DRAIN;
                    end
                end
                MEM_DRAIN: begin
                    if (mem_drained) begin
                        mem_state <= MEM_ZERO;
                    end
                end
                // The pointers are zeroed two cycles after the last commit and acknowledged once
                // their Gray copies are zero, so no late bit of the last step follows the zero.
                MEM_ZERO: begin
                    zero_wait <= zero_wait + 2'd1;
                    if (zero_wait == 2'd3) begin
                        mem_state <= MEM_ACK;
                        mem_ack <= 1'b1;
                    end
                end
                default: begin
                    if (!halt_sync) begin
                        mem_state <= MEM_START;
                        mem_ack <= 1'b0;
                    end
                end
            endcase
        end
    end

    always @(posedge mem_clk) begin
        write_mem <= from_gray(write_gray_sync);
        request_mem <= from_gray(request_gray_sync);
    end

    // Held pointers
    // These take no memory reset, so a burst taken in the reset's first edge is still counted and
    // the pointers the core side reads never jump. The core reset handshake zeroes them.
    wire zero_pointers = mem_state == MEM_ZERO && zero_wait == 2'd1;

    always @(posedge mem_clk) begin
        if (zero_pointers) begin
            retire_node <= 6'd0;
            filled_node <= 6'd0;
        end else begin
            if (b_taken) begin
                retire_node <= retire_node + 6'd1;
            end
            if (r_taken && r_last && mem_run) begin
                filled_node <= filled_node + 6'd1;
            end
        end
    end

    always @(posedge mem_clk) begin
        retire_gray <= to_gray(retire_node);
        filled_gray <= to_gray(filled_node);
    end

    always @(posedge mem_clk) begin
        if (b_taken) begin
            write_error[retire_node[4:0]] <= b_error;
        end
        if (r_taken && !r_last) begin
            beat_error <= r_error;
        end
        if (r_taken && r_last) begin
            read_error[filled_node[4:0]] <= r_error | beat_error;
        end
    end

    // Response capture
    always @(posedge mem_clk) begin
        b_taken <= axi_bvalid & axi_bready;
        b_error <= axi_bresp[1];
        r_taken <= axi_rvalid & axi_rready;
        r_data <= axi_rdata;
        r_error <= axi_rresp[1];
        r_last <= axi_rlast;
    end

    always @(posedge mem_clk) begin
        if (mem_rst) begin
            rready_q <= 1'b0;
            bready_q <= 1'b0;
        end else begin
            rready_q <= 1'b1;
            bready_q <= 1'b1;
        end
    end

    // Write address issue
    always @(posedge mem_clk) begin
        if (mem_rst) begin
            awvalid_q <= 1'b0;
        end else if (aw_start) begin
            awvalid_q <= 1'b1;
        end else if (aw_accept) begin
            awvalid_q <= 1'b0;
        end
    end

    // The key was written at least a core cycle before the synchronised write pointer passed
    // this slot.
    always @(posedge mem_clk) begin
        if (aw_start) begin
            awkey_q <= write_key[address_node[4:0]];
        end
    end

    always @(posedge mem_clk) begin
        if (mem_rst) begin
            writes_open <= 6'd0;
        end else begin
            writes_open <= writes_open + {5'd0, aw_start} - {5'd0, b_taken};
        end
    end

    // Write data issue
    always @(posedge mem_clk) begin
        if (mem_rst) begin
            fetch_pending <= 1'b0;
            wvalid_q <= 1'b0;
        end else begin
            if (fetch_start) begin
                fetch_pending <= 1'b1;
            end else if (w_load) begin
                fetch_pending <= 1'b0;
            end
            if (w_load) begin
                wvalid_q <= 1'b1;
            end else if (w_accept) begin
                wvalid_q <= 1'b0;
            end
        end
    end

    always @(posedge mem_clk) begin
        if (fetch_start) begin
            fetch_last <= data_beat[0];
        end
        if (w_load) begin
            wdata_q <= fetch_data;
            wlast_q <= fetch_last;
        end
    end

    // Read address issue
    always @(posedge mem_clk) begin
        if (mem_rst) begin
            arvalid_q <= 1'b0;
        end else if (ar_start) begin
            arvalid_q <= 1'b1;
        end else if (ar_accept) begin
            arvalid_q <= 1'b0;
        end
    end

    always @(posedge mem_clk) begin
        if (ar_start) begin
            arkey_q <= read_key[read_node[4:0]];
        end
    end

    always @(posedge mem_clk) begin
        if (mem_rst) begin
            reads_open <= 6'd0;
        end else begin
            reads_open <= reads_open + {5'd0, ar_start} - {5'd0, r_taken & r_last};
        end
    end

    // Issue pointers
    // A memory reset restarts them from the held pointers, so every write without a B and every
    // read without its last beat is sent again.
    always @(posedge mem_clk) begin
        if (mem_rst) begin
            address_node <= retire_node;
            data_beat <= {retire_node, 1'b0};
            read_node <= filled_node;
        end else if (zero_pointers) begin
            address_node <= 6'd0;
            data_beat <= 7'd0;
            read_node <= 6'd0;
        end else begin
            if (aw_start) begin
                address_node <= address_node + 6'd1;
            end
            if (fetch_start) begin
                data_beat <= data_beat + 7'd1;
            end
            if (ar_start) begin
                read_node <= read_node + 6'd1;
            end
        end
    end

endmodule
