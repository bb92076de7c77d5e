// Link to the AES engine. Pad requests go out one at a time through a port
// register, and their IDs wait in a 32-entry queue, so the pads, which return in
// request order, are matched to them head first. After reset every pad is dropped
// until aes_pad_valid has been low for 32 cycles, and the first request is then
// the hash subkey H (all-ones nonce under key ID 0).
module witham_pad_link (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_n_async,
    input  wire         test_enable,

    input  wire         pad_req_valid,
    output wire         pad_req_ready,
    input  wire [5:0]   pad_req_key,
    input  wire [127:0] pad_req_nonce,
    input  wire [5:0]   pad_req_id,
    output wire         pad_rsp_valid,
    input  wire         pad_rsp_ready,
    output wire [5:0]   pad_rsp_id,
    output wire [63:0]  pad_rsp_data,
    output reg          h_valid,
    output reg  [63:0]  h_key,
    output reg          pad_error,

    output wire         aes_req_valid,
    input  wire         aes_req_ready,
    output reg  [5:0]   aes_req_key,
    output reg  [127:0] aes_req_data,
    input  wire         aes_pad_valid,
    output wire         aes_pad_ready,
    input  wire [63:0]  aes_pad_data
);

    // Port registers
    reg        request_valid;
    reg        pad_ready;
    reg        pad_seen;
    reg        pad_taken;
    reg [63:0] pad_data;

    // Start-up state
    reg [4:0] quiet_count;
    reg       quiet_done;

    // ID queue
    wire [191:0] id_entries;
    reg [4:0] id_write;
    reg [4:0] id_read;
    reg [5:0] id_count;

    // Pad buffer, a head register and one entry behind it
    reg        head_valid;
    reg [5:0]  head_id;
    reg [63:0] head_data;
    reg        spare_valid;
    reg [5:0]  spare_id;
    reg [63:0] spare_data;
    wire [1:0] buffer_count;

    // No transfer completes at an edge where the core reset is asserted.
    assign aes_req_valid = request_valid & rst_n_async;
    assign aes_pad_ready = pad_ready & rst_n_async;

    // aes_req_ready reaches one flop through one gate. Registering it first would
    // send the held request a second time whenever the engine stays ready.
    wire request_sent = aes_req_valid & aes_req_ready;

    // Handshakes
    wire id_full = id_count[5];
    wire core_push = pad_req_valid & pad_req_ready;
    wire quiet_end = ~quiet_done & ~pad_seen & (quiet_count == 5'd31);
    wire response_pop = pad_rsp_valid & pad_rsp_ready;

    assign pad_req_ready = h_valid & ~request_valid & ~id_full;

    // A pad matches only a request that has left the port register.
    wire awaiting_pad = id_count > {5'd0, request_valid};
    wire h_expected = quiet_done & ~request_valid & ~h_valid;
    wire pad_match = pad_taken & h_valid & awaiting_pad;
    wire pad_unexpected = pad_taken & quiet_done & ~h_expected & ~pad_match;

    // Input registers
    always @(posedge clk) begin
        pad_seen <= aes_pad_valid;
        pad_data <= aes_pad_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            pad_taken <= 1'b0;
        end else begin
            pad_taken <= aes_pad_valid & aes_pad_ready;
        end
    end

    // Quiet period after reset
    always @(posedge clk) begin
        if (rst) begin
            quiet_count <= 5'd0;
            quiet_done <= 1'b0;
        end else begin
            if (pad_seen) begin
                quiet_count <= 5'd0;
            end else if (~quiet_done) begin
                quiet_count <= quiet_count + 5'd1;
            end

            if (quiet_end) begin
                quiet_done <= 1'b1;
            end
        end
    end

    // Request port register, H first
    always @(posedge clk) begin
        if (rst) begin
            request_valid <= 1'b0;
        end else if (quiet_end | core_push) begin
            request_valid <= 1'b1;
        end else if (request_sent) begin
            request_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (~request_valid) begin
            aes_req_key <= h_valid ? pad_req_key : 6'd0;
            aes_req_data <= h_valid ? pad_req_nonce : {128{1'b1}};
        end
    end

    // Hash subkey
    always @(posedge clk) begin
        if (rst) begin
            h_valid <= 1'b0;
        end else if (pad_taken & h_expected) begin
            h_valid <= 1'b1;
        end
    end

    wire h_clk;

    witham_clock_gate u_h_gate (
        .clk         (clk),
        .enable      (pad_taken & h_expected),
        .test_enable (test_enable),
        .gated_clk   (h_clk)
    );

    always @(posedge h_clk) begin
        h_key <= pad_data;
    end

    // Pads with no request behind them are the engine's fault.
    always @(posedge clk) begin
        if (rst) begin
            pad_error <= 1'b0;
        end else if (pad_unexpected) begin
            pad_error <= 1'b1;
        end
    end

    // ID queue, one clock gate per entry in place of 192 load multiplexers
    genvar entry;

    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : id_slot
            wire      entry_clk;
            reg [5:0] id;

            witham_clock_gate u_gate (
                .clk         (clk),
                .enable      (core_push & (id_write == entry)),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                id <= pad_req_id;
            end

            assign id_entries[6 * entry +: 6] = id;
        end
    endgenerate

    wire [5:0] id_head = id_entries[6 * id_read +: 6];

    always @(posedge clk) begin
        if (rst) begin
            id_write <= 5'd0;
            id_read <= 5'd0;
            id_count <= 6'd0;
        end else begin
            if (core_push) begin
                id_write <= id_write + 5'd1;
            end

            if (pad_match) begin
                id_read <= id_read + 5'd1;
            end

            if (core_push & ~pad_match) begin
                id_count <= id_count + 6'd1;
            end else if (pad_match & ~core_push) begin
                id_count <= id_count - 6'd1;
            end
        end
    end

    // Pad buffer
    // The walker sees the head straight from flops, since its pad decisions are long.
    wire head_load_new;
    wire head_load_spare;
    wire spare_load;

    assign head_load_new = pad_match & (~head_valid | (response_pop & ~spare_valid));
    assign head_load_spare = response_pop & spare_valid;
    assign spare_load = pad_match & head_valid & ~(response_pop & ~spare_valid);

    always @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            head_valid <= head_load_new | head_load_spare | (head_valid & ~response_pop);
            spare_valid <= spare_load | (spare_valid & ~response_pop);
        end
    end

    always @(posedge clk) begin
        if (head_load_spare) begin
            head_id <= spare_id;
            head_data <= spare_data;
        end else if (head_load_new) begin
            head_id <= id_head;
            head_data <= pad_data;
        end
    end

    always @(posedge clk) begin
        if (spare_load) begin
            spare_id <= id_head;
            spare_data <= pad_data;
        end
    end

    assign buffer_count = {head_valid & spare_valid, head_valid ^ spare_valid};
    assign pad_rsp_valid = head_valid;
    assign pad_rsp_id = head_id;
    assign pad_rsp_data = head_data;

    // Ready is a flop, so it allows for the pad that may arrive at this edge unseen.
    wire [2:0] buffer_bound = {1'b0, buffer_count} + {2'd0, pad_match} + {2'd0, pad_ready} - {2'd0, response_pop};

    always @(posedge clk) begin
        if (rst) begin
            pad_ready <= 1'b0;
        end else begin
            pad_ready <= buffer_bound <= 3'd1;
        end
    end

endmodule
