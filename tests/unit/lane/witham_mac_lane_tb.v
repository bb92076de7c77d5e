// Unit test of the MAC lane against a plain GF(2^64) model
`timescale 1ns / 1ps

module witham_mac_lane_tb;

    localparam NODES = 64;

    reg          clk = 1'b0;
    reg          rst = 1'b1;
    reg  [63:0]  h_key = 64'd0;
    reg          start_valid = 1'b0;
    reg  [511:0] start_line = 512'd0;
    reg  [63:0]  start_pad = 64'd0;
    reg  [5:0]   start_id = 6'd0;
    reg          start_sign = 1'b0;
    wire         start_ready;
    wire         done_valid;
    wire [5:0]   done_id;
    wire         done_ok;
    wire [55:0]  done_mac;

    always #0.5 clk = ~clk;

    witham_mac_lane dut (
        .clk         (clk),
        .rst         (rst),
        .test_enable (1'b0),
        .h_key       (h_key),
        .start_valid (start_valid),
        .start_ready (start_ready),
        .start_line  (start_line),
        .start_pad   (start_pad),
        .start_id    (start_id),
        .start_sign  (start_sign),
        .done_valid  (done_valid),
        .done_id     (done_id),
        .done_ok     (done_ok),
        .done_mac    (done_mac)
    );

    function [63:0] gf_multiply;
        input [63:0] a;
        input [63:0] b;
        integer i;
        reg [63:0] shifted;
        begin
            gf_multiply = 64'd0;
            shifted = a;
            for (i = 0; i < 64; i = i + 1) begin
                if (b[i])
                    gf_multiply = gf_multiply ^ shifted;
                shifted = {shifted[62:0], 1'b0} ^ (shifted[63] ? 64'h1B : 64'h0);
            end
        end
    endfunction

    function [55:0] node_mac;
        input [447:0] counters;
        input [63:0] pad;
        input [63:0] hash_key;
        integer i;
        reg [63:0] acc;
        begin
            acc = 64'd0;
            for (i = 0; i < 8; i = i + 1)
                acc = gf_multiply(acc ^ {8'd0, counters[56 * i +: 56]}, hash_key);
            node_mac = acc[55:0] ^ pad[55:0];
        end
    endfunction

    integer errors = 0;
    integer cycle = 0;
    integer done_count = 0;
    integer sent = 0;
    integer first_start = 0;
    integer last_done = 0;
    integer worst_latency = 0;
    integer gated_cycles = 0;
    integer kind;
    reg [55:0] expected_mac [0:63];
    reg        expected_ok [0:63];
    reg        outstanding [0:63];
    integer    start_cycle [0:63];
    reg [447:0] counters;
    reg [55:0] good_mac;
    reg [511:0] line;
    reg [63:0] pad;
    integer flip;

    always @(posedge clk) cycle <= cycle + 1;

    // Scoreboard
    always @(negedge clk) begin
        if (!rst && done_valid) begin
            if (!outstanding[done_id]) begin
                $display("ERROR cycle %0d: done for idle id %0d", cycle, done_id);
                errors = errors + 1;
            end else begin
                if (done_mac !== expected_mac[done_id] || done_ok !== expected_ok[done_id]) begin
                    $display("ERROR cycle %0d: id %0d mac %h ok %b, expected %h %b", cycle, done_id,
                             done_mac, done_ok, expected_mac[done_id], expected_ok[done_id]);
                    errors = errors + 1;
                end
                if (cycle - start_cycle[done_id] > worst_latency)
                    worst_latency = cycle - start_cycle[done_id];
                outstanding[done_id] = 1'b0;
                done_count = done_count + 1;
                last_done = cycle;
            end
        end
    end

    // Known vectors typed in from an independent model
    task check_vector;
        input [63:0] hash_key;
        input [447:0] vector_counters;
        input [63:0] vector_pad;
        input [55:0] vector_mac;
        begin
            if (node_mac(vector_counters, vector_pad, hash_key) !== vector_mac) begin
                $display("ERROR model disagrees with vector for H %h", hash_key);
                errors = errors + 1;
            end
        end
    endtask

    // Drive one node from a falling edge and wait for its handshake; ready comes from flops
    task send_node;
        input [5:0] id;
        input [511:0] node_line;
        input [63:0] node_pad;
        input sign;
        input [55:0] mac;
        input ok;
        begin
            start_valid = 1'b1;
            start_line = node_line;
            start_pad = node_pad;
            start_id = id;
            start_sign = sign;
            while (!start_ready)
                @(negedge clk);
            expected_mac[id] = mac;
            expected_ok[id] = ok;
            outstanding[id] = 1'b1;
            start_cycle[id] = cycle;
            if (sent == 0)
                first_start = cycle;
            sent = sent + 1;
            @(negedge clk);
            start_valid = 1'b0;
        end
    endtask

    // Node of a given kind: 0 good, 1 bad MAC, 2 counter 7 and MAC bit 0 flipped, 3 reserved bit, 4 write-back
    task make_node;
        input integer node_kind;
        begin
            counters = {$random, $random, $random, $random, $random, $random, $random, $random,
                        $random, $random, $random, $random, $random, $random};
            pad = {$random, $random};
            good_mac = node_mac(counters, pad, h_key);
            line = {8'd0, good_mac, counters};
            flip = {$random} % 56;
            if (node_kind == 1)
                line[448 + flip] = ~line[448 + flip];
            if (node_kind == 2)
                line = line ^ {8'd0, 56'd1, 56'd1, 392'd0};
            if (node_kind == 3)
                line[504 + ({$random} % 8)] = 1'b1;
            if (node_kind == 4)
                line[503:448] = {$random, $random};
        end
    endtask

    integer i;
    integer gap;

    initial begin
        for (i = 0; i < 64; i = i + 1)
            outstanding[i] = 1'b0;

        check_vector(64'h2, 448'h1, 64'h0, 56'h100);
        check_vector(64'h6b0d549b6f03675a,
                     448'h953f48f1a09f76b5a170b33839263059f28c105d1fb17c2390c192cfd3ac94af0f21ddb66cad4a268d116ece1738f7d93d9c172411e20b8f,
                     64'h0fd630f1f29d0da9, 56'h55ff2f9d7b7b26);
        check_vector(64'h95e60af593bd04cf,
                     448'h922766581e27a1c08a6a63ec24ede6a46b4cb2424a23d5962217beaddbc496cb8e81973e0becd7b03898d190f9ebdacc0cb1e29c658cda14,
                     64'h8f6d05584ef8aa38, 56'heef940746acf4c);
        if (gf_multiply(64'h8000000000000000, 64'h2) !== 64'h1B || gf_multiply(~64'd0, ~64'd0) !== 64'h5555555555555513) begin
            $display("ERROR model multiply");
            errors = errors + 1;
        end

        h_key = {$random, $random};
        repeat (4) @(negedge clk);
        rst = 1'b0;
        repeat (3) @(negedge clk);

        // Back-to-back stream, every kind of node
        for (i = 0; i < NODES; i = i + 1) begin
            kind = i % 5;
            make_node(kind);
            send_node(i, line, pad, kind == 4, node_mac(line[447:0], pad, h_key), kind == 0 || kind == 4);
        end

        while (done_count < NODES && cycle < 2000)
            @(negedge clk);

        $display("stream: %0d nodes in %0d cycles, worst latency %0d", NODES, last_done - first_start, worst_latency);
        if (last_done - first_start > 8 * NODES + 20) begin
            $display("ERROR lane slower than one node every 8 cycles");
            errors = errors + 1;
        end
        if (worst_latency > 20) begin
            $display("ERROR latency %0d", worst_latency);
            errors = errors + 1;
        end

        // Idle lane stops its clock
        repeat (4) @(negedge clk);
        gated_cycles = 0;
        for (i = 0; i < 20; i = i + 1) begin
            @(posedge clk);
            #0.1;
            if (dut.lane_clk === 1'b0)
                gated_cycles = gated_cycles + 1;
        end
        if (gated_cycles != 20) begin
            $display("ERROR idle lane clock ran %0d of 20 cycles", 20 - gated_cycles);
            errors = errors + 1;
        end
        @(negedge clk);

        // Reset with two nodes in flight; neither may finish
        for (i = 0; i < 2; i = i + 1) begin
            make_node(0);
            send_node(i, line, pad, 1'b0, node_mac(line[447:0], pad, h_key), 1'b1);
        end
        repeat (5) @(negedge clk);
        rst = 1'b1;
        repeat (2) @(negedge clk);
        rst = 1'b0;
        for (i = 0; i < 2; i = i + 1)
            outstanding[i] = 1'b0;
        repeat (30) @(negedge clk);

        // Random gaps and a new subkey
        h_key = {$random, $random};
        done_count = 0;
        for (i = 0; i < NODES; i = i + 1) begin
            kind = {$random} % 5;
            make_node(kind);
            gap = {$random} % 12;
            repeat (gap) @(negedge clk);
            send_node(i, line, pad, kind == 4, node_mac(line[447:0], pad, h_key), kind == 0 || kind == 4);
        end

        while (done_count < NODES && cycle < 5000)
            @(negedge clk);

        if (done_count != NODES) begin
            $display("ERROR %0d of %0d nodes done", done_count, NODES);
            errors = errors + 1;
        end

        if (errors == 0)
            $display("TEST PASS");
        else
            $display("TEST FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #20000;
        $display("TEST FAIL (watchdog)");
        $finish;
    end

endmodule
