// Unit test of the pad link with an in-order AES engine model
`timescale 1ns / 1ps

module witham_pad_link_tb;

    reg          clk = 1'b0;
    reg          rst = 1'b1;
    reg          rst_n_async = 1'b0;
    reg          pad_req_valid = 1'b0;
    wire         pad_req_ready;
    reg  [5:0]   pad_req_key = 6'd0;
    reg  [127:0] pad_req_nonce = 128'd0;
    reg  [5:0]   pad_req_id = 6'd0;
    wire         pad_rsp_valid;
    reg          pad_rsp_ready = 1'b0;
    wire [5:0]   pad_rsp_id;
    wire [63:0]  pad_rsp_data;
    wire         h_valid;
    wire [63:0]  h_key;
    wire         pad_error;
    wire         aes_req_valid;
    reg          aes_req_ready = 1'b0;
    wire [5:0]   aes_req_key;
    wire [127:0] aes_req_data;
    reg          aes_pad_valid = 1'b0;
    wire         aes_pad_ready;
    reg  [63:0]  aes_pad_data = 64'd0;

    always #0.5 clk = ~clk;

    witham_pad_link dut (
        .clk           (clk),
        .rst           (rst),
        .rst_n_async   (rst_n_async),
        .test_enable   (1'b0),
        .pad_req_valid (pad_req_valid),
        .pad_req_ready (pad_req_ready),
        .pad_req_key   (pad_req_key),
        .pad_req_nonce (pad_req_nonce),
        .pad_req_id    (pad_req_id),
        .pad_rsp_valid (pad_rsp_valid),
        .pad_rsp_ready (pad_rsp_ready),
        .pad_rsp_id    (pad_rsp_id),
        .pad_rsp_data  (pad_rsp_data),
        .h_valid       (h_valid),
        .h_key         (h_key),
        .pad_error     (pad_error),
        .aes_req_valid (aes_req_valid),
        .aes_req_ready (aes_req_ready),
        .aes_req_key   (aes_req_key),
        .aes_req_data  (aes_req_data),
        .aes_pad_valid (aes_pad_valid),
        .aes_pad_ready (aes_pad_ready),
        .aes_pad_data  (aes_pad_data)
    );

    localparam [63:0] SUBKEY = 64'hC3A5_0F1E_9B7D_2468;

    function [63:0] pad_of;
        input [5:0] key;
        input [127:0] nonce;
        begin
            pad_of = nonce[63:0] ^ {nonce[100:37], 58'd0} ^ {key, 58'd0} ^ 64'h5A5A_0000_1234_0001;
            if (key == 6'd0 && nonce == {128{1'b1}})
                pad_of = SUBKEY;
        end
    endfunction

    integer errors = 0;
    integer cycle = 0;

    // AES engine: requests in a queue, pads out in order after a random delay
    reg [63:0] engine_pad [0:255];
    integer engine_head = 0;
    integer engine_tail = 0;
    integer engine_wait = 0;
    integer h_requests = 0;
    integer h_request_cycle = 0;
    integer last_stale_cycle = 0;
    reg     engine_hold = 1'b0;
    integer ready_percent = 50;

    always @(posedge clk) begin
        cycle <= cycle + 1;

        if (aes_req_valid && aes_req_ready) begin
            engine_pad[engine_tail % 256] = pad_of(aes_req_key, aes_req_data);
            engine_tail = engine_tail + 1;
            if (aes_req_key == 6'd0 && aes_req_data == {128{1'b1}})
                h_requests = h_requests + 1;
        end
        aes_req_ready <= ({$random} % 100) < ready_percent;

        if (aes_pad_valid && aes_pad_ready) begin
            engine_head = engine_head + 1;
            engine_wait = {$random} % 6;
        end
        if (engine_wait > 0)
            engine_wait = engine_wait - 1;
        if (engine_head < engine_tail && engine_wait == 0 && !engine_hold) begin
            aes_pad_valid <= 1'b1;
            aes_pad_data <= engine_pad[engine_head % 256];
        end else begin
            aes_pad_valid <= 1'b0;
        end
    end

    // First cycle of the H request
    always @(negedge clk) begin
        if (aes_req_valid && aes_req_key == 6'd0 && aes_req_data == {128{1'b1}} && !h_valid && h_requests == 0)
            if (h_request_cycle <= last_stale_cycle)
                h_request_cycle = cycle;
    end

    // No transfer while the reset is asserted
    always @(posedge clk) begin
        if (!rst_n_async && (aes_req_valid || aes_pad_ready)) begin
            $display("ERROR cycle %0d: port open during reset", cycle);
            errors = errors + 1;
        end
    end

    // Core side: expected pads in order, sampled between edges
    reg [69:0] expected [0:255];
    integer expected_head = 0;
    integer expected_tail = 0;
    integer responses = 0;
    integer rsp_percent = 70;

    always @(negedge clk) begin
        pad_rsp_ready = ({$random} % 100) < rsp_percent;
        if (pad_rsp_valid && pad_rsp_ready) begin
            if (expected_head >= expected_tail) begin
                $display("ERROR cycle %0d: response with none expected", cycle);
                errors = errors + 1;
            end else if ({pad_rsp_id, pad_rsp_data} !== expected[expected_head % 256]) begin
                $display("ERROR cycle %0d: response %h %h, expected %h", cycle, pad_rsp_id, pad_rsp_data,
                         expected[expected_head % 256]);
                errors = errors + 1;
            end
            expected_head = expected_head + 1;
            responses = responses + 1;
        end
    end

    integer sent = 0;

    // Requests are driven from falling edges; pad_req_ready comes from flops.
    task send_request;
        input [5:0] id;
        begin
            pad_req_valid = 1'b1;
            pad_req_id = id;
            pad_req_key = $random;
            pad_req_nonce = {$random, $random, $random, $random};
            while (!pad_req_ready)
                @(negedge clk);
            expected[expected_tail % 256] = {pad_req_id, pad_of(pad_req_key, pad_req_nonce)};
            expected_tail = expected_tail + 1;
            sent = sent + 1;
            @(negedge clk);
            pad_req_valid = 1'b0;
        end
    endtask

    // Reset with stale pads from before it still queued in the engine
    task reset_link;
        input integer stale;
        integer i;
        begin
            rst_n_async = 1'b0;
            @(negedge clk);
            rst = 1'b1;
            pad_req_valid = 1'b0;
            engine_hold = 1'b1;
            for (i = 0; i < stale; i = i + 1) begin
                engine_pad[engine_tail % 256] = {$random, $random};
                engine_tail = engine_tail + 1;
            end
            h_requests = 0;
            repeat (16) @(negedge clk);
            expected_head = expected_tail;
            rst_n_async = 1'b1;
            rst = 1'b0;
            engine_hold = 1'b0;
        end
    endtask

    task wait_for_h;
        begin
            while (!h_valid && cycle < 20000) begin
                @(negedge clk);
                if (aes_pad_valid && h_requests == 0)
                    last_stale_cycle = cycle;
            end
            if (h_requests != 1 || h_key !== SUBKEY) begin
                $display("ERROR H: %0d requests, key %h", h_requests, h_key);
                errors = errors + 1;
            end
            // A pad valid in cycle n makes the earliest request valid in cycle n + 34.
            if (h_request_cycle < last_stale_cycle + 34) begin
                $display("ERROR H requested at %0d, %0d cycles after the last stale pad", h_request_cycle,
                         h_request_cycle - last_stale_cycle);
                errors = errors + 1;
            end
            if (pad_error) begin
                $display("ERROR pad_error after start-up");
                errors = errors + 1;
            end
        end
    endtask

    task drain;
        begin
            while (responses < sent && cycle < 20000)
                @(negedge clk);
            repeat (10) @(negedge clk);
            if (responses != sent) begin
                $display("ERROR %0d of %0d pads returned", responses, sent);
                errors = errors + 1;
            end
        end
    endtask

    integer i;
    integer accepted;

    initial begin
        // Start-up with stale pads
        reset_link(5);
        wait_for_h;
        $display("H loaded at cycle %0d, requested %0d cycles after the last stale pad", cycle,
                 h_request_cycle - last_stale_cycle);

        // Random traffic
        for (i = 0; i < 200; i = i + 1) begin
            repeat ({$random} % 3) @(negedge clk);
            send_request(i % 64);
        end
        drain;

        // Queue depth: the engine stops returning pads
        engine_hold = 1'b1;
        ready_percent = 100;
        accepted = 0;
        pad_req_valid = 1'b1;
        for (i = 0; i < 80; i = i + 1) begin
            pad_req_id = accepted;
            pad_req_key = $random;
            pad_req_nonce = {$random, $random, $random, $random};
            if (pad_req_ready) begin
                expected[expected_tail % 256] = {pad_req_id, pad_of(pad_req_key, pad_req_nonce)};
                expected_tail = expected_tail + 1;
                sent = sent + 1;
                accepted = accepted + 1;
            end
            @(negedge clk);
        end
        pad_req_valid = 1'b0;
        if (accepted != 32) begin
            $display("ERROR %0d requests accepted with no pads returned", accepted);
            errors = errors + 1;
        end
        engine_hold = 1'b0;
        ready_percent = 50;
        drain;

        // Unsolicited pad
        engine_pad[engine_tail % 256] = 64'h0BAD;
        engine_tail = engine_tail + 1;
        repeat (20) @(negedge clk);
        if (!pad_error || responses != sent) begin
            $display("ERROR unsolicited pad: pad_error %b, %0d responses for %0d", pad_error, responses, sent);
            errors = errors + 1;
        end

        // A pad ahead of a request that has not left the port
        ready_percent = 0;
        repeat (2) @(negedge clk);
        send_request(6'd9);
        engine_pad[engine_tail % 256] = 64'h0BAD_0002;
        engine_tail = engine_tail + 1;
        repeat (20) @(negedge clk);
        ready_percent = 50;
        drain;

        // Reset in mid-traffic
        for (i = 0; i < 20; i = i + 1)
            send_request(i);
        reset_link(3);
        sent = responses;
        if (pad_error) begin
            $display("ERROR pad_error survived reset");
            errors = errors + 1;
        end
        last_stale_cycle = cycle;
        wait_for_h;
        for (i = 0; i < 50; i = i + 1) begin
            repeat ({$random} % 2) @(negedge clk);
            send_request(i);
        end
        drain;

        if (errors == 0)
            $display("TEST PASS");
        else
            $display("TEST FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #30000;
        $display("TEST FAIL (watchdog)");
        $finish;
    end

endmodule
