// Unit bench of the control core with behavioural lane, pad link and memory port
module engine_tb;

    localparam LANES = 2;

    logic clk = 1'b0;
    always #0.5 clk = ~clk;

    logic rst = 1'b1;
    logic core_rst_n_async = 1'b0;

    logic         req_valid = 1'b0;
    logic         req_ready;
    logic [127:0] req_data = '0;
    logic         rsp_valid;
    logic         rsp_ready = 1'b1;
    logic [63:0]  rsp_data;
    logic         h_valid;
    logic [63:0]  h_key;
    logic         pad_req_valid, pad_req_ready;
    logic [5:0]   pad_req_key, pad_req_id;
    logic [127:0] pad_req_nonce;
    logic         pad_rsp_valid, pad_rsp_ready;
    logic [5:0]   pad_rsp_id;
    logic [63:0]  pad_rsp_data;
    logic         rd_valid, rd_ready;
    logic [33:0]  rd_key;
    logic [5:0]   rd_id;
    logic         rdd_valid, rdd_ready, rdd_beat, rdd_err;
    logic [5:0]   rdd_id;
    logic [255:0] rdd_data;
    logic         wr_valid, wr_ready, wr_beat;
    logic [33:0]  wr_key;
    logic [255:0] wr_data;
    logic         wrd_valid, wrd_err;
    logic [511:0]          lane_start_line;
    logic [63:0]           lane_start_pad;
    logic [5:0]            lane_start_id;
    logic                  lane_start_sign;
    logic [LANES-1:0]      lane_start_valid, lane_start_ready;
    logic [LANES-1:0]      lane_done_valid, lane_done_ok;
    logic [6*LANES-1:0]    lane_done_id;
    logic [56*LANES-1:0]   lane_done_mac;

    witham_engine #(.MAC_LANES(LANES)) dut (
        .clk (clk), .rst (rst), .core_rst_n_async (core_rst_n_async),
        .req_valid (req_valid), .req_ready (req_ready), .req_data (req_data),
        .rsp_valid (rsp_valid), .rsp_ready (rsp_ready), .rsp_data (rsp_data),
        .h_valid (h_valid), .h_key (h_key),
        .pad_req_valid (pad_req_valid), .pad_req_ready (pad_req_ready), .pad_req_key (pad_req_key),
        .pad_req_nonce (pad_req_nonce), .pad_req_id (pad_req_id),
        .pad_rsp_valid (pad_rsp_valid), .pad_rsp_ready (pad_rsp_ready), .pad_rsp_id (pad_rsp_id),
        .pad_rsp_data (pad_rsp_data),
        .rd_valid (rd_valid), .rd_ready (rd_ready), .rd_key (rd_key), .rd_id (rd_id),
        .rdd_valid (rdd_valid), .rdd_ready (rdd_ready), .rdd_id (rdd_id), .rdd_beat (rdd_beat),
        .rdd_data (rdd_data), .rdd_err (rdd_err),
        .wr_valid (wr_valid), .wr_ready (wr_ready), .wr_key (wr_key), .wr_beat (wr_beat), .wr_data (wr_data),
        .wrd_valid (wrd_valid), .wrd_err (wrd_err), .mem_core_ready (1'b1),
        .lane_start_line (lane_start_line), .lane_start_pad (lane_start_pad), .lane_start_id (lane_start_id),
        .lane_start_sign (lane_start_sign), .lane_start_valid (lane_start_valid), .lane_start_ready (lane_start_ready),
        .lane_done_valid (lane_done_valid), .lane_done_id (lane_done_id), .lane_done_ok (lane_done_ok),
        .lane_done_mac (lane_done_mac)
    );

    for (genvar l = 0; l < LANES; l++) begin : lanes
        engine_lane_model u_lane (
            .clk (clk), .rst (rst), .h_key (h_key),
            .start_valid (lane_start_valid[l]), .start_ready (lane_start_ready[l]),
            .start_line (lane_start_line), .start_pad (lane_start_pad), .start_id (lane_start_id),
            .start_sign (lane_start_sign),
            .done_valid (lane_done_valid[l]), .done_id (lane_done_id[6*l +: 6]),
            .done_ok (lane_done_ok[l]), .done_mac (lane_done_mac[56*l +: 56])
        );
    end

    engine_pad_model u_pads (
        .clk (clk), .rst (rst),
        .pad_req_valid (pad_req_valid), .pad_req_ready (pad_req_ready), .pad_req_key (pad_req_key),
        .pad_req_nonce (pad_req_nonce), .pad_req_id (pad_req_id),
        .pad_rsp_valid (pad_rsp_valid), .pad_rsp_ready (pad_rsp_ready), .pad_rsp_id (pad_rsp_id),
        .pad_rsp_data (pad_rsp_data), .h_valid (h_valid), .h_key (h_key)
    );

    engine_memory_model u_memory (
        .clk (clk), .rst (rst),
        .rd_valid (rd_valid), .rd_ready (rd_ready), .rd_key (rd_key), .rd_id (rd_id),
        .rdd_valid (rdd_valid), .rdd_ready (rdd_ready), .rdd_id (rdd_id), .rdd_beat (rdd_beat),
        .rdd_data (rdd_data), .rdd_err (rdd_err),
        .wr_valid (wr_valid), .wr_ready (wr_ready), .wr_key (wr_key), .wr_beat (wr_beat), .wr_data (wr_data),
        .wrd_valid (wrd_valid), .wrd_err (wrd_err)
    );

    // reference model
    localparam int OP_FETCH = 0, OP_INC = 1, OP_CREATE = 2, OP_REPARENT = 3, OP_KEY = 4;
    localparam int ST_OK = 0, ST_INTEGRITY = 1, ST_REFUSED = 2, ST_BUS = 3;

    longint unsigned counters [longint unsigned];
    bit       dom_live [0:1023];
    int       dom_depth [0:1023];
    int       dom_gen [0:1023];
    bit       dom_written_maybe [0:1023];
    longint unsigned dom_root [0:1023];

    typedef struct { int status; longint unsigned value; bit any_status; bit allow_integrity; longint issued; int opcode; } expect_t;
    expect_t expected [0:63];
    bit      tag_busy [0:63];
    int      outstanding;
    longint  cycle;
    int      errors;
    int      responses;
    int      latency_hist [0:63];
    int      hit_latency_max;
    bit      corrupt_mode;
    longint  last_latency;
    int      error_statuses;

    always_ff @(posedge clk) cycle <= rst ? 0 : cycle + 1;

    function automatic longint unsigned counter_key(int domain, int k);
        return (longint'(domain) << 32) | longint'(k);
    endfunction

    function automatic expect_t model(int opcode, int domain, int k, longint unsigned payload);
        expect_t e;
        longint unsigned stale[$];
        e.any_status = 0;
        e.allow_integrity = corrupt_mode;
        e.opcode = opcode;
        e.value = 0;
        e.status = ST_OK;
        case (opcode)
            OP_FETCH, OP_INC: begin
                if (!dom_live[domain] || (dom_depth[domain] < 8 && k >= (1 << (3 * dom_depth[domain])))) begin
                    e.status = ST_REFUSED;
                end else begin
                    longint unsigned c = counters.exists(counter_key(domain, k)) ? counters[counter_key(domain, k)] : 0;
                    if (opcode == OP_INC) begin
                        dom_written_maybe[domain] = 1;
                        c = c + 1;
                        counters[counter_key(domain, k)] = c;
                    end
                    e.value = c;
                end
            end
            OP_CREATE: begin
                int depth = int'(payload[3:0]);
                if (depth < 1 || depth > 8 || dom_gen[domain] == 16'hffff) begin
                    e.status = ST_REFUSED;
                end else begin
                    dom_gen[domain]++;
                    dom_live[domain] = 1;
                    dom_depth[domain] = depth;
                    dom_written_maybe[domain] = 0;
                    dom_root[domain] = 0;
                    foreach (counters[key]) if ((key >> 32) == domain) stale.push_back(key);
                    foreach (stale[i]) counters.delete(stale[i]);
                    e.value = dom_gen[domain];
                end
            end
            OP_KEY: begin
                if (!dom_live[domain]) e.status = ST_REFUSED;
                else begin
                    e.value = payload[5:0];
                    e.any_status = dom_written_maybe[domain];
                end
            end
            OP_REPARENT: begin
                if (!dom_live[domain] || payload <= dom_root[domain]) e.status = ST_REFUSED;
                else if (payload >= dom_root[domain] + 1000000) begin
                    e.value = payload;
                    dom_root[domain] = payload;
                end else e.any_status = 1;
            end
            default: e.status = ST_REFUSED;
        endcase
        return e;
    endfunction

    // request driver
    task automatic send(int opcode, int domain, int k, longint unsigned payload = 0);
        int tag;
        int waited = 0;
        do begin
            tag = $urandom_range(0, 63);
            if (tag_busy[tag]) begin
                @(negedge clk);
                waited++;
                if (waited > 20000) begin
                    $display("BENCH FAIL no free tag");
                    $finish;
                end
            end
        end while (tag_busy[tag]);
        req_valid = 1'b1;
        req_data = {4'(opcode), 6'(tag), 10'(domain), 23'(k), 85'(payload)};
        while (!req_ready) @(negedge clk);
        tag_busy[tag] = 1;
        outstanding++;
        expected[tag] = model(opcode, domain, k, payload);
        expected[tag].issued = cycle;
        @(negedge clk);
        req_valid = 1'b0;
    endtask

    // trace
    bit trace;
    int prev_state [0:7];
    int prev_seq;
    initial trace = $test$plusargs("trace");
    always @(posedge clk) begin
        if (trace && dut.lk_valid)
            $display("%0d LK kind %0d inc %0d tag %0d dom %0d h %0d idx %0d slot %0d", cycle, dut.lk_kind, dut.lk_increment,
                     dut.lk_tag, dut.lk_domain, dut.lk_height, dut.lk_index, dut.lk_slot);
        if (trace && dut.u_node_cache.da_lookup)
            $display("%0d DA served %0d tag %0d push %0d list %0d", cycle, dut.da_served, dut.da_tag,
                     dut.u_walker.push_valid, dut.u_walker.push_list);
        if (trace && rsp_valid && rsp_ready)
            $display("%0d RSP tag %0d status %0d value %0d", cycle, rsp_data[63:58], rsp_data[57:56], rsp_data[55:0]);
        for (int w = 0; w < 8; w++)
            if (trace && dut.u_walker.walk_state[w] != prev_state[w]) begin
                $display("%0d WALK %0d state %0d -> %0d idx %0d seq %0d fin %0d", cycle, w, prev_state[w], dut.u_walker.walk_state[w],
                         dut.u_walker.walk_index[w], dut.u_walker.step, dut.u_walker.finish);
                prev_state[w] = dut.u_walker.walk_state[w];
            end
        if (trace && pad_req_valid && pad_req_ready)
            $display("%0d PADREQ id %0d key %0d nonce %h", cycle, pad_req_id, pad_req_key, pad_req_nonce);
        if (trace && pad_rsp_valid && pad_rsp_ready)
            $display("%0d PADRSP id %0d lane %b sign %0d", cycle, pad_rsp_id, lane_start_valid, lane_start_sign);
        if (trace && |lane_done_valid)
            $display("%0d DONE %b ids %0d %0d ok %b", cycle, lane_done_valid, lane_done_id[5:0], lane_done_id[11:6], lane_done_ok);
        if (trace && dut.u_walker.step != prev_seq) begin
            $display("%0d SEQ %0d -> %0d", cycle, prev_seq, dut.u_walker.step);
            prev_seq = dut.u_walker.step;
        end
        if (trace && dut.u_walker.queue_pop)
            $display("%0d POP list %0d", cycle, dut.u_walker.read_list);
    end

    // response checker
    bit backpressure;
    bit backpressure_used;
    always @(negedge clk) if (backpressure) backpressure_used = 1;

    always @(negedge clk) begin
        rsp_ready = backpressure ? ($urandom_range(0, 3) != 0) : 1'b1;
        if (!rst && rsp_valid && rsp_ready) begin
            int tag;
            int status;
            longint unsigned value;
            longint latency;
            tag = rsp_data[63:58];
            status = rsp_data[57:56];
            value = rsp_data[55:0];
            latency = cycle - expected[tag].issued;
            responses++;
            if (!tag_busy[tag]) begin
                $display("ERROR response for idle tag %0d at %0d", tag, cycle);
                errors++;
            end else if (expected[tag].allow_integrity && (status == ST_INTEGRITY || status == ST_BUS)) begin
                $display("note: status %0d on tag %0d as allowed", status, tag);
                error_statuses++;
            end else if (!expected[tag].any_status && (status != expected[tag].status ||
                         (status == ST_OK && value != expected[tag].value))) begin
                $display("ERROR tag %0d opcode %0d: got status %0d value %0d, expected status %0d value %0d (cycle %0d)",
                         tag, expected[tag].opcode, status, value, expected[tag].status, expected[tag].value, cycle);
                errors++;
            end
            // With rsp_ready always high so far, a hit answers at the fifth edge exactly.
            if (!backpressure_used && latency > 6 && latency < 13 && expected[tag].opcode <= OP_INC) begin
                $display("ERROR hit on tag %0d answered after %0d edges", tag, latency);
                errors++;
            end
            if (latency < 64) latency_hist[latency]++;
            last_latency = latency;
            tag_busy[tag] = 0;
            outstanding--;
        end
    end

    task automatic drain(int limit = 100000);
        int waited = 0;
        while (outstanding != 0 && waited < limit) begin
            @(negedge clk);
            waited++;
        end
        if (outstanding != 0) begin
            $display("BENCH FAIL %0d requests without a response at cycle %0d", outstanding, cycle);
            $finish;
        end
    endtask

    // single request, its latency returned
    task automatic single(int opcode, int domain, int k, output longint latency, input longint unsigned payload = 0);
        send(opcode, domain, k, payload);
        drain();
        latency = last_latency;
    endtask

    task automatic check(bit condition, string message);
        if (!condition) begin
            $display("ERROR %s", message);
            errors++;
        end
    endtask

    string test;
    longint latency;
    int seed;

    initial begin
        if (!$value$plusargs("test=%s", test)) test = "all";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        for (int d = 0; d < 1024; d++) begin
            dom_live[d] = 0;
            dom_gen[d] = 0;
            dom_depth[d] = 0;
            dom_written_maybe[d] = 0;
            dom_root[d] = 0;
        end
        errors = 0;
        error_statuses = 0;
        outstanding = 0;
        corrupt_mode = 0;
        repeat (4) @(posedge clk);
        core_rst_n_async = 1'b1;
        repeat (4) @(posedge clk);
        rst = 1'b0;
        repeat (60) @(posedge clk);
        @(negedge clk);

        if (test == "basic" || test == "all") begin
            // refusals before any domain exists
            single(OP_FETCH, 3, 5, latency);
            single(7, 3, 5, latency);
            single(OP_CREATE, 3, 0, latency, 0);
            single(OP_KEY, 3, 0, latency, 9);
            // create, miss, hit
            single(OP_CREATE, 1, 0, latency, {6'd5, 4'd3});
            single(OP_FETCH, 1, 17, latency);
            $display("first miss latency %0d", latency);
            single(OP_FETCH, 1, 17, latency);
            $display("hit latency %0d", latency);
            check(latency == 6, "undisturbed hit: rsp_valid not raised at the fifth edge");
            single(OP_INC, 1, 17, latency);
            single(OP_INC, 1, 17, latency);
            single(OP_FETCH, 1, 16, latency);
            single(OP_FETCH, 1, 17, latency);
            single(OP_FETCH, 1, 511, latency);
            single(OP_FETCH, 1, 512, latency);
            single(OP_KEY, 1, 0, latency, 7);
            // back to back to one missing leaf and its siblings
            for (int i = 0; i < 8; i++) send(i % 2 ? OP_INC : OP_FETCH, 1, 40 + (i % 3), 0);
            drain();
            for (int i = 0; i < 6; i++) send(OP_INC, 1, 200, 0);
            drain();
            $display("basic done, responses %0d errors %0d", responses, errors);
        end

        if (test == "reparent" || test == "all") begin
            for (int d = 32; d < 35; d++) single(OP_CREATE, d, 0, latency, {6'd3, 4'd5});
        end

        if (test == "random" || test == "all") begin
            // several domains, more leaves than the cache holds, so dirty lines are written back
            single(OP_CREATE, 2, 0, latency, {6'd1, 4'd4});
            single(OP_CREATE, 5, 0, latency, {6'd2, 4'd5});
            single(OP_CREATE, 9, 0, latency, {6'd3, 4'd8});
            for (int i = 0; i < 6000; i++) begin
                int domain;
                int range;
                int pick = $urandom_range(0, 2);
                domain = pick == 0 ? 2 : pick == 1 ? 5 : 9;
                range = domain == 2 ? 4096 : domain == 5 ? 32768 : 8388608;
                if ($urandom_range(0, 3) == 0) range = 64;
                send($urandom_range(0, 1), domain, $urandom_range(0, range - 1), 0);
                backpressure = i > 3000;
            end
            backpressure = 0;
            drain();
            $display("random done, responses %0d errors %0d, reads %0d writes %0d",
                     responses, errors, u_memory.read_count, u_memory.write_count);
            // everything again, now mostly from memory
            verified_start = verified;
            cycle_start = cycle;
            foreach (counters[key]) begin
                if ($urandom_range(0, 7) == 0) send(OP_FETCH, int'(key >> 32), int'(key & 32'hffff_ffff), 0);
            end
            drain();
            $display("reread done, responses %0d errors %0d, reads %0d writes %0d",
                     responses, errors, u_memory.read_count, u_memory.write_count);
            $display("reread verified %0d nodes in %0d cycles, %0d cycles per node", verified - verified_start,
                     cycle - cycle_start, (cycle - cycle_start) / (verified - verified_start + 1));
            // a second pass, with the dirty lines mostly written back by the first
            busy_start = busy_cycles;
            setups_start = setups;
            verified_start = verified;
            cycle_start = cycle;
            foreach (counters[key]) begin
                if ($urandom_range(0, 7) == 1) send(OP_FETCH, int'(key >> 32), int'(key & 32'hffff_ffff), 0);
            end
            drain();
            $display("second pass verified %0d nodes in %0d cycles, %0d cycles per node", verified - verified_start,
                     cycle - cycle_start, (cycle - cycle_start) / (verified - verified_start + 1));
            $display("second pass: sequencer busy %0d cycles over %0d walk setups", busy_cycles - busy_start, setups - setups_start);
        end

        if (test == "create" || test == "all") begin
            single(OP_CREATE, 11, 0, latency, {6'd4, 4'd2});
            for (int i = 0; i < 20; i++) send(OP_INC, 11, i, 0);
            drain();
            single(OP_CREATE, 11, 0, latency, {6'd4, 4'd3});
            single(OP_FETCH, 11, 3, latency);
            single(OP_FETCH, 11, 300, latency);
            single(OP_CREATE, 11, 0, latency, {6'd4, 4'd0});
            single(OP_CREATE, 11, 0, latency, {6'd4, 4'd9});
            $display("create done, responses %0d errors %0d", responses, errors);
        end

        if (test == "integrity" || test == "all") begin
            logic [33:0] victim;
            bit found = 0;
            single(OP_CREATE, 20, 0, latency, {6'd6, 4'd3});
            for (int i = 0; i < 64; i++) send(OP_INC, 20, i * 8, 0);
            drain();
            // push domain 20 out of the cache with other traffic
            single(OP_CREATE, 21, 0, latency, {6'd7, 4'd6});
            for (int i = 0; i < 1500; i++) send(OP_INC, 21, $urandom_range(0, 262143), 0);
            drain();
            foreach (u_memory.nodes[key]) begin
                if (!found && key[33] == 1'b0 && key[32:23] == 10'd20 && key[22:20] == 3'd0) begin
                    victim = key;
                    found = 1;
                end
            end
            check(found, "no leaf of domain 20 was written back");
            if (found) begin
                u_memory.nodes[victim][0] = !u_memory.nodes[victim][0];
                corrupt_mode = 1;
                send(OP_FETCH, 20, int'(victim[19:0]) * 8, 0);
                drain();
                corrupt_mode = 0;
                check(error_statuses == 1, "corrupted node not reported");
                $display("integrity done on key %h, responses %0d errors %0d", victim, responses, errors);
            end
            // a read error on another written-back leaf
            found = 0;
            foreach (u_memory.nodes[key]) begin
                if (!found && key != victim && key[33] == 1'b0 && key[32:23] == 10'd20 && key[22:20] == 3'd0) begin
                    victim = key;
                    found = 1;
                end
            end
            if (found) begin
                u_memory.error_keys[victim] = 1;
                for (int i = 0; i < 1500; i++) send(OP_INC, 21, $urandom_range(0, 262143), 0);
                drain();
                corrupt_mode = 1;
                send(OP_FETCH, 20, int'(victim[19:0]) * 8, 0);
                drain();
                corrupt_mode = 0;
                u_memory.error_keys.delete(victim);
                $display("bus error done on key %h, responses %0d errors %0d", victim, responses, errors);
            end
        end

        if (test == "reset" || test == "all") begin
            single(OP_CREATE, 40, 0, latency, {6'd4, 4'd4});
            for (int i = 0; i < 20; i++) send(OP_INC, 40, $urandom_range(0, 4095), 0);
            // reset with walks, reads and pads in flight
            core_rst_n_async = 1'b0;
            @(negedge clk);
            check(!req_ready && !rsp_valid, "a port stays open while its reset is asserted");
            rst = 1'b1;
            repeat (16) begin
                @(negedge clk);
                check(!req_ready && !rsp_valid, "a port opened during reset");
            end
            for (int g = 0; g < 64; g++) tag_busy[g] = 0;
            outstanding = 0;
            counters.delete();
            for (int d = 0; d < 1024; d++) begin
                dom_live[d] = 0;
                dom_gen[d] = 0;
                dom_root[d] = 0;
            end
            core_rst_n_async = 1'b1;
            repeat (2) @(negedge clk);
            rst = 1'b0;
            single(OP_FETCH, 40, 3, latency);
            single(OP_CREATE, 40, 0, latency, {6'd4, 4'd4});
            single(OP_INC, 40, 3, latency);
            single(OP_FETCH, 40, 3, latency);
            $display("reset done, responses %0d errors %0d", responses, errors);
        end

        if (test == "domains" || test == "all") begin
            // more live domains than the root store holds, so roots spill to the top tree and come back
            for (int d = 100; d < 300; d++) send(OP_CREATE, d, 0, {6'(d % 7), 4'(1 + d % 4)});
            drain();
            $display("creates done, responses %0d errors %0d", responses, errors);
            for (int r = 0; r < 3; r++) begin
                for (int d = 100; d < 300; d++) send(OP_INC, d, $urandom_range(0, 7), 0);
                drain();
            end
            for (int d = 100; d < 300; d += 3) send(OP_FETCH, d, $urandom_range(0, 7), 0);
            drain();
            single(OP_KEY, 150, 0, latency, 3);
            single(OP_CREATE, 151, 0, latency, {6'd2, 4'd2});
            single(OP_FETCH, 151, 1, latency);
            for (int d = 100; d < 300; d += 7) send(OP_FETCH, d, $urandom_range(0, 7), 0);
            drain();
            $display("domains done, responses %0d errors %0d, reads %0d writes %0d", responses, errors,
                     u_memory.read_count, u_memory.write_count);
        end

        if (test == "reparent" || test == "all") begin
            single(OP_CREATE, 30, 0, latency, {6'd8, 4'd3});
            for (int i = 0; i < 40; i++) send(OP_INC, 30, i * 5, 0);
            drain();
            single(OP_REPARENT, 30, 0, latency, 56'd5000000);
            single(OP_REPARENT, 30, 0, latency, 56'd10);
            for (int i = 0; i < 40; i++) send(i % 2 ? OP_INC : OP_FETCH, 30, i * 5, 0);
            drain();
            // a second domain whose subtree root is not cached any more
            single(OP_CREATE, 31, 0, latency, {6'd9, 4'd2});
            for (int i = 0; i < 20; i++) send(OP_INC, 31, i * 3, 0);
            drain();
            for (int i = 0; i < 1500; i++) send(OP_INC, 32 + (i % 3), $urandom_range(0, 4095), 0);
            drain();
            single(OP_REPARENT, 31, 0, latency, 56'd9000000);
            single(OP_REPARENT, 30, 0, latency, 56'd19000000);
            // push both out again, then read everything back through the new roots
            for (int i = 0; i < 1500; i++) send(OP_INC, 32 + (i % 3), $urandom_range(0, 4095), 0);
            drain();
            for (int i = 0; i < 40; i++) send(OP_FETCH, 30, i * 5, 0);
            for (int i = 0; i < 20; i++) send(OP_FETCH, 31, i * 3, 0);
            drain();
            $display("reparent done, responses %0d errors %0d", responses, errors);
        end

        $display("latency histogram:");
        for (int i = 0; i < 12; i++) $display("  %0d: %0d", i, latency_hist[i]);
        $display("write-back MACs %0d, nonce repeats among them %0d", wb_count, wb_repeats);
        check(wb_repeats == 0, "a write-back nonce was repeated under one key");
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

    // nonces of MACs computed for write-backs never repeat under one key
    int wb_nonce_seen [string];
    int wb_repeats;
    int wb_count;
    always @(posedge clk) begin
        if (!rst && pad_req_valid && pad_req_ready && !dut.u_walker.beat_pad_request && dut.u_walker.step == dut.u_walker.STEP_WB_PAD) begin
            string text;
            text = $sformatf("%0d:%032x", pad_req_key, pad_req_nonce);
            if (wb_nonce_seen.exists(text)) wb_repeats++;
            wb_nonce_seen[text] = 1;
            wb_count++;
        end
    end

    // sequencer occupancy
    longint busy_cycles;
    int     setups;
    always @(posedge clk) begin
        if (rst) begin
            busy_cycles <= 0;
            setups <= 0;
        end else begin
            if (dut.u_walker.step != 0) busy_cycles <= busy_cycles + 1;
            if (dut.u_walker.idle_walk) setups <= setups + 1;
        end
    end

    // nodes verified by a lane
    int     verified;
    int     verified_start;
    longint cycle_start;
    longint busy_start;
    int     setups_start;
    always @(posedge clk) begin
        if (rst) verified <= 0;
        else if (|lane_start_valid && !lane_start_sign) verified <= verified + 1;
    end

    // every pad is requested under a nonzero parent counter
    always @(posedge clk) begin
        if (!rst && pad_req_valid && pad_req_ready && pad_req_nonce[93:38] == 56'd0) begin
            $display("ERROR pad for id %0d under a zero parent counter, nonce %h", pad_req_id, pad_req_nonce);
            errors++;
        end
    end

    // hang detector
    longint last_response_cycle;
    int last_responses;
    always @(negedge clk) begin
        if (responses != last_responses || outstanding == 0) begin
            last_responses = responses;
            last_response_cycle = cycle;
        end else if (cycle - last_response_cycle > 200000) begin
            $display("BENCH FAIL hang at cycle %0d, outstanding %0d, sequencer %0d, finish %0d, nowalk %0d, req_ready %0d",
                     cycle, outstanding, dut.u_walker.step, dut.u_walker.finish, dut.u_walker.list_nonempty, req_ready);
            for (int w = 0; w < 8; w++)
                $display("  walk %0d state %0d dom %0d idx %0d last %0d nodes %0d read %b data %b zero %b pad %b lane %b ok %b inst %b way0 %0d",
                         w, dut.u_walker.walk_state[w], dut.u_walker.walk_domain[w], dut.u_walker.walk_index[w],
                         dut.u_walker.walk_last[w], dut.u_walker.walk_nodes[w],
                         dut.u_walker.node_read[8*w +: 8], dut.u_walker.node_data[8*w +: 8], dut.u_walker.node_zero[8*w +: 8],
                         dut.u_walker.node_pad[8*w +: 8], dut.u_walker.node_lane[8*w +: 8], dut.u_walker.node_ok[8*w +: 8],
                         8'(dut.u_walker.walk_next[w]), dut.u_walker.node_way[8*w]);
            for (int g = 0; g < 64; g++) if (tag_busy[g]) $display("  tag %0d issued %0d opcode %0d", g, expected[g].issued, expected[g].opcode);
            $display("  pad head valid %0d id %0d, beat valid %0d id %0d", pad_rsp_valid, pad_rsp_id, dut.u_walker.beat_valid, dut.u_walker.beat_id);
            $display("  wb pad wait %0d mac wait %0d id %0d way %0d set %0d, lane ready %b, pads queued %0d, wb key %0d/%0d/%0d/%0d",
                     dut.u_walker.writeback_pad_wait, dut.u_walker.writeback_mac_wait, dut.u_walker.writeback_id, dut.u_walker.writeback_way, dut.u_walker.writeback_set,
                     lane_start_ready, u_pads.queue.size(), dut.u_walker.writeback_top, dut.u_walker.writeback_domain, dut.u_walker.writeback_height, dut.u_walker.writeback_index);
            $finish;
        end
    end

    initial begin
        #5000000;
        $display("BENCH FAIL watchdog, outstanding %0d", outstanding);
        $finish;
    end

endmodule
