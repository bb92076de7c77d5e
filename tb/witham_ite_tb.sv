// Self-checking top-level testbench of witham_ite
`timescale 1ns/1ps

module witham_ite_tb;

    import witham_tb_pkg::*;
    import witham_tb_reference_pkg::*;

    localparam int CHECK_EXACT = 0;
    localparam int CHECK_NONE = 1;
    localparam int HIT_LIMIT = 7;
    localparam int HIT_UNDISTURBED = 5;
    localparam int THRASH_DOMAIN = 1023;
    localparam int THRASH_DEPTH = 5;
    localparam int RESET_CORE_CYCLES = 16;
    localparam int RESET_MEM_CYCLES = 16;
    localparam int H_QUIET_CYCLES = 32;
    localparam longint STALL_LIMIT = 20000;
    localparam longint PREDICTOR_WINDOW = 3000;

    // Clocks, resets and ports
    real core_period_ns = 1.0;
    real mem_period_ns = 1.25;

    logic         core_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         mem_clk = 1'b0;
    logic         mem_rst_n = 1'b0;

    logic         req_valid = 1'b0;
    logic         req_ready;
    logic [127:0] req_data = '0;
    logic         rsp_valid;
    logic         rsp_ready = 1'b0;
    logic [63:0]  rsp_data;

    logic         aes_req_valid;
    logic         aes_req_ready;
    logic [5:0]   aes_req_key;
    logic [127:0] aes_req_data;
    logic         aes_pad_valid;
    logic         aes_pad_ready;
    logic [63:0]  aes_pad_data;

    logic         axi_awvalid;
    logic         axi_awready;
    logic [3:0]   axi_awid;
    logic [39:0]  axi_awaddr;
    logic [7:0]   axi_awlen;
    logic [2:0]   axi_awsize;
    logic [1:0]   axi_awburst;
    logic         axi_wvalid;
    logic         axi_wready;
    logic [255:0] axi_wdata;
    logic [31:0]  axi_wstrb;
    logic         axi_wlast;
    logic         axi_bvalid;
    logic         axi_bready;
    logic [3:0]   axi_bid;
    logic [1:0]   axi_bresp;
    logic         axi_arvalid;
    logic         axi_arready;
    logic [3:0]   axi_arid;
    logic [39:0]  axi_araddr;
    logic [7:0]   axi_arlen;
    logic [2:0]   axi_arsize;
    logic [1:0]   axi_arburst;
    logic         axi_rvalid;
    logic         axi_rready;
    logic [3:0]   axi_rid;
    logic [255:0] axi_rdata;
    logic [1:0]   axi_rresp;
    logic         axi_rlast;

    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;

    witham_ite dut (.*);

    witham_tb_aes u_aes (.*);

    witham_tb_memory u_memory (.*);

    // Run settings
    string test_name = "basic";
    int seed = 1;
    int mac_lanes = 0;
    bit debug = 0;
    bit leaf_order = 0;
    bit grouped = 0;
    int rsp_ready_percent = 100;
    int req_valid_percent = 100;
    longint core_cycle = 0;
    int errors = 0;
    int reset_count = 0;
    bit scratch_clean = 0;

    witham_tb_reference reference;

    function automatic void fail(string text);
        errors++;
        $display("BENCH FAIL: %s (core cycle %0d, %t)", text, core_cycle, $realtime);
    endfunction

    task automatic finish_run();
        repeat (4) @(posedge core_clk);
        $display("bench: %0d core cycles, %0d requests, %0d responses, %0d hits timed (longest %0d cycles), %0d node reads, %0d node writes, %0d pads (%0d under a zero parent counter)",
                 core_cycle, accepted_count, response_count, hits_timed, longest_hit, u_memory.node_reads,
                 u_memory.node_writes, u_aes.requests, zero_parent_pads);
        if (errors + u_memory.errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors + u_memory.errors);
        end
        $finish(0);
    endtask

    // Requests and their expected responses
    typedef struct {
        longint      id;
        int          opcode;
        int          domain;
        int          k;
        logic [84:0] payload;
        int          check;
    } request_t;

    typedef struct {
        bit          busy;
        longint      id;
        int          opcode;
        int          domain;
        int          k;
        logic [84:0] payload;
        int          check;
        int          expected_status;
        logic [55:0] expected_value;
        longint      accept_cycle;
        bit          sure_hit;
        int          stall;
    } slot_t;

    typedef struct {
        longint      accept;
        longint      done;
        int          opcode;
        int          domain;
        int          k;
        int          depth;
        bit          top_path;
        logic [63:0] sets;
    } activity_t;

    request_t send_queue [$];
    request_t staged;
    bit staged_valid = 0;
    int staged_tag = 0;
    slot_t slots [64];
    longint next_id = 1;

    int result_status [longint];
    logic [55:0] result_value [longint];
    int result_latency [longint];
    bit result_hit [longint];
    longint result_rank [longint];

    longint accepted_count = 0;
    longint last_accepted_id = 0;
    longint domain_last_accept [1024];
    longint zero_parent_pads = 0;
    longint response_count = 0;
    longint hits_timed = 0;
    int longest_hit = 0;
    longint last_response_cycle = 0;
    longint first_accept_in_window = -1;

    // Hit prediction from the set function and recent traffic
    activity_t activity [longint];
    longint leaf_done [logic [33:0]];
    int leaf_unsure [logic [33:0]];
    bit created_since_reset [1024];
    int live_since_reset = 0;
    longint predictor_horizon = 0;
    logic [15:0] leaf_generation [logic [33:0]];
    bit set_member [logic [33:0]];
    int set_size [64];
    int reparent_pending [1024];
    int config_pending [1024];
    longint reparent_done [1024];

    // Nodes that may have taken a way in each set since the core reset
    function automatic void note_set_use(logic [33:0] node);
        if (!set_member.exists(node)) begin
            set_member[node] = 1;
            set_size[node_set(node)]++;
        end
    endfunction

    // With at most four nodes ever placed in a set, none of them was evicted
    function automatic bit sets_roomy(logic [63:0] sets);
        for (int set_index = 0; set_index < 64; set_index++) begin
            if (sets[set_index] && set_size[set_index] > 4) begin
                return 0;
            end
        end
        return 1;
    endfunction

    function automatic int leaf_count(int domain);
        int depth;
        depth = reference.depth[domain];
        if (depth >= 8) begin
            return 1 << 20;
        end
        return 1 << (3 * (depth - 1));
    endfunction

    function automatic logic [33:0] path_node(int domain, int k, int height);
        logic [22:0] counter_index;
        counter_index = k[22:0];
        return node_key(1'b0, domain[9:0], height[2:0], 20'(counter_index[22:3] >> (3 * height)));
    endfunction

    function automatic logic [63:0] path_sets(int domain, int k, int depth);
        logic [63:0] sets;
        sets = '0;
        for (int height = 0; height < depth; height++) begin
            sets[node_set(path_node(domain, k, height))] = 1'b1;
        end
        return sets;
    endfunction

    // A request may walk the top tree to find its domain's root
    function automatic logic [33:0] top_node(int domain, int height);
        return node_key(1'b1, 10'd0, height[2:0], 20'(domain >> (2 + 3 * height)));
    endfunction

    function automatic bit on_path(logic [33:0] node, int domain, int k, int depth);
        if (node[33] || node[32:23] != domain[9:0] || node[22:20] >= depth) begin
            return 0;
        end
        return node == path_node(domain, k, node[22:20]);
    endfunction

    // A request is timed as a hit when its leaf answered since the last event that could evict it
    function automatic bit predict_hit(int opcode, int domain, int k, int status);
        logic [33:0] leaf;
        logic [63:0] danger;
        longint since;
        int depth;
        if ((opcode != OP_FETCH && opcode != OP_INC) || status != STATUS_OK) begin
            return 0;
        end
        leaf = leaf_key(domain[9:0], k[22:0]);
        if (!leaf_done.exists(leaf)) begin
            return 0;
        end
        if (leaf_unsure.exists(leaf) && leaf_unsure[leaf] > 0) begin
            return 0;
        end
        if (leaf_generation[leaf] != reference.generation[domain] || reparent_pending[domain] > 0
            || config_pending[domain] > 0
            || reparent_done[domain] >= leaf_done[leaf]) begin
            return 0;
        end
        since = leaf_done[leaf];
        depth = reference.depth[domain];
        danger = path_sets(domain, k, depth);
        if (live_since_reset <= 128 && sets_roomy(danger)) begin
            return 1;
        end
        if (leaf_done[leaf] < predictor_horizon) begin
            return 0;
        end
        foreach (activity[id]) begin
            activity_t other;
            other = activity[id];
            if (other.done >= 0 && other.done <= since) begin
                continue;
            end
            if (other.opcode == OP_CREATE || other.opcode == OP_REPARENT || other.opcode == OP_KEY) begin
                if (other.domain == domain) begin
                    return 0;
                end
            end
            if (live_since_reset > 128 && other.domain != domain) begin
                return 0;
            end
            if ((other.sets & danger) == 0) begin
                continue;
            end
            if (other.top_path) begin
                for (int height = 0; height < 3; height++) begin
                    if (danger[node_set(top_node(other.domain, height))]) begin
                        return 0;
                    end
                end
            end
            for (int height = 0; height < other.depth; height++) begin
                logic [33:0] node;
                if (other.opcode == OP_REPARENT && height != other.depth - 1) begin
                    continue;
                end
                node = path_node(other.domain, other.k, height);
                if (danger[node_set(node)] && !on_path(node, domain, k, depth)) begin
                    return 0;
                end
            end
        end
        return 1;
    endfunction

    bit domain_seen [1024];
    longint create_cycle [1024];

    function automatic void note_activity(slot_t slot);
        activity_t entry;
        int depth;
        bit walks;
        bit fills;
        walks = slot.expected_status == STATUS_OK && !slot.sure_hit
            && (slot.opcode == OP_FETCH || slot.opcode == OP_INC || slot.opcode == OP_REPARENT);
        fills = slot.opcode == OP_CREATE || !reference.live[slot.domain] || !domain_seen[slot.domain];
        domain_seen[slot.domain] = 1;
        if (slot.opcode == OP_CREATE || slot.opcode == OP_KEY) begin
            config_pending[slot.domain]++;
        end
        if (slot.opcode == OP_CREATE) begin
            create_cycle[slot.domain] = core_cycle;
        end
        if (!walks && !fills && slot.opcode != OP_KEY) begin
            return;
        end
        depth = reference.depth[slot.domain];
        entry.accept = core_cycle;
        entry.done = -1;
        entry.opcode = slot.opcode;
        entry.domain = slot.domain;
        entry.k = (slot.opcode == OP_REPARENT) ? 0 : slot.k;
        entry.depth = walks ? depth : 0;
        entry.top_path = fills;
        entry.sets = '0;
        if (walks && slot.opcode != OP_REPARENT) begin
            entry.sets = path_sets(slot.domain, slot.k, depth);
            for (int height = 0; height < depth; height++) begin
                note_set_use(path_node(slot.domain, slot.k, height));
            end
        end else if (walks) begin
            entry.sets[node_set(path_node(slot.domain, 0, depth - 1))] = 1'b1;
            note_set_use(path_node(slot.domain, 0, depth - 1));
            reparent_pending[slot.domain]++;
        end
        if (fills) begin
            for (int height = 0; height < 3; height++) begin
                entry.sets[node_set(top_node(slot.domain, height))] = 1'b1;
                note_set_use(top_node(slot.domain, height));
            end
        end
        activity[slot.id] = entry;
    endfunction

    function automatic void prune_predictor();
        longint remove [$];
        predictor_horizon = core_cycle - PREDICTOR_WINDOW;
        foreach (activity[id]) begin
            if (activity[id].done >= 0 && activity[id].done < predictor_horizon) begin
                remove.push_back(id);
            end
        end
        foreach (remove[index]) begin
            activity.delete(remove[index]);
        end
    endfunction

    // Request acceptance, in handshake order
    function automatic void accept_request();
        slot_t slot;
        int status;
        logic [55:0] value;
        logic [33:0] leaf;
        reference.accept(staged.opcode, staged.domain, staged.k, staged.payload, status, value);
        slot.busy = 1;
        slot.id = staged.id;
        slot.opcode = staged.opcode;
        slot.domain = staged.domain;
        slot.k = staged.k;
        slot.payload = staged.payload;
        slot.check = staged.check;
        slot.expected_status = status;
        slot.expected_value = value;
        slot.accept_cycle = core_cycle;
        slot.stall = 0;
        slot.sure_hit = predict_hit(staged.opcode, staged.domain, staged.k, status);
        if (staged.opcode == OP_CREATE && status == STATUS_OK && !created_since_reset[staged.domain]) begin
            created_since_reset[staged.domain] = 1;
            live_since_reset++;
        end
        leaf = leaf_key(staged.domain[9:0], staged.k[22:0]);
        if ((staged.opcode == OP_FETCH || staged.opcode == OP_INC) && status == STATUS_OK && !slot.sure_hit) begin
            if (leaf_unsure.exists(leaf)) begin
                leaf_unsure[leaf] = leaf_unsure[leaf] + 1;
            end else begin
                leaf_unsure[leaf] = 1;
            end
        end
        note_activity(slot);
        slots[staged_tag] = slot;
        accepted_count++;
        last_accepted_id = staged.id;
        domain_last_accept[staged.domain] = core_cycle;
        if (first_accept_in_window < 0) begin
            first_accept_in_window = core_cycle;
        end
    endfunction

    function automatic void take_response(logic [63:0] word);
        int tag;
        int status;
        logic [55:0] value;
        int latency;
        slot_t slot;
        logic [33:0] leaf;
        tag = word[63:58];
        status = word[57:56];
        value = word[55:0];
        if (!slots[tag].busy) begin
            fail($sformatf("response with tag %0d, which has no request outstanding, but every accepted request gets exactly one response", tag));
            return;
        end
        slot = slots[tag];
        slots[tag].busy = 0;

        // Responses to one leaf leave in acceptance order
        if (leaf_order && slot.check == CHECK_EXACT && slot.expected_status == STATUS_OK
            && (slot.opcode == OP_FETCH || slot.opcode == OP_INC)) begin
            for (int other = 0; other < 64; other++) begin
                if (slots[other].busy && slots[other].id < slot.id && slots[other].check == CHECK_EXACT
                    && slots[other].expected_status == STATUS_OK
                    && (slots[other].opcode == OP_FETCH || slots[other].opcode == OP_INC)
                    && slots[other].domain == slot.domain && (slots[other].k >> 3) == (slot.k >> 3)) begin
                    fail($sformatf("%s domain %0d k %0d answered before the earlier %s of k %0d on its leaf",
                                   opcode_name(slot.opcode), slot.domain, slot.k,
                                   opcode_name(slots[other].opcode), slots[other].k));
                end
            end
        end

        // A response counts from the edge that registers rsp_valid, one before the edge that takes it
        latency = core_cycle - slot.accept_cycle - 1;
        if (slot.check == CHECK_EXACT) begin
            if (status != slot.expected_status) begin
                fail($sformatf("%s domain %0d k %0d payload %h: status %s, expected %s (value %h)",
                               opcode_name(slot.opcode), slot.domain, slot.k, slot.payload,
                               status_name(status), status_name(slot.expected_status), value));
            end else if (status == STATUS_OK && value != slot.expected_value) begin
                fail($sformatf("%s domain %0d k %0d: value %0d, expected %0d",
                               opcode_name(slot.opcode), slot.domain, slot.k, value, slot.expected_value));
            end
        end
        if (status != STATUS_OK && value != 0) begin
            fail($sformatf("%s domain %0d k %0d: status %s with nonzero value %h",
                           opcode_name(slot.opcode), slot.domain, slot.k, status_name(status), value));
        end
        if (slot.sure_hit) begin
            hits_timed++;
            if (latency > longest_hit) begin
                longest_hit = latency;
            end
            if (latency > HIT_LIMIT + slot.stall) begin
                fail($sformatf("%s hit on domain %0d k %0d answered after %0d cycles (%0d with rsp_ready low), over %0d",
                               opcode_name(slot.opcode), slot.domain, slot.k, latency, slot.stall, HIT_LIMIT));
                if (debug) begin
                    explain_hit(slot);
                end
            end
        end
        result_status[slot.id] = status;
        result_value[slot.id] = value;
        result_latency[slot.id] = latency;
        result_hit[slot.id] = slot.sure_hit;
        result_rank[slot.id] = response_count;
        response_count++;
        last_response_cycle = core_cycle;

        // Hit prediction bookkeeping
        leaf = leaf_key(slot.domain[9:0], slot.k[22:0]);
        if (activity.exists(slot.id)) begin
            activity[slot.id].done = core_cycle;
        end
        if (slot.opcode == OP_CREATE || slot.opcode == OP_KEY) begin
            config_pending[slot.domain]--;
        end
        if (slot.opcode == OP_REPARENT && slot.expected_status == STATUS_OK) begin
            reparent_pending[slot.domain]--;
            reparent_done[slot.domain] = core_cycle;
        end
        if ((slot.opcode == OP_FETCH || slot.opcode == OP_INC) && slot.expected_status == STATUS_OK) begin
            if (!slot.sure_hit && leaf_unsure.exists(leaf)) begin
                leaf_unsure[leaf] = leaf_unsure[leaf] - 1;
            end
            if (status == STATUS_OK) begin
                leaf_done[leaf] = core_cycle;
                leaf_generation[leaf] = reference.generation[slot.domain];
            end else begin
                leaf_done.delete(leaf);
            end
        end
    endfunction

    function automatic void explain_hit(slot_t slot);
        logic [33:0] leaf;
        logic [63:0] danger;
        leaf = leaf_key(slot.domain[9:0], slot.k[22:0]);
        danger = path_sets(slot.domain, slot.k, reference.depth[slot.domain]);
        $display("bench: leaf %h accepted at %0d, last answered at %0d, danger sets %h, live domains %0d",
                 leaf, slot.accept_cycle, leaf_done.exists(leaf) ? leaf_done[leaf] : -1, danger, live_since_reset);
        for (int set_index = 0; set_index < 64; set_index++) begin
            if (danger[set_index]) begin
                $display("bench:   set %0d has held %0d nodes", set_index, set_size[set_index]);
                foreach (set_member[node]) begin
                    if (node_set(node) == set_index) begin
                        $display("bench:     node %h", node);
                    end
                end
            end
        end
        foreach (activity[id]) begin
            if (activity[id].done < 0 || activity[id].done > slot.accept_cycle - 3000) begin
                $display("bench:   activity %0d: %s domain %0d k %0d accepted %0d done %0d sets %h",
                         id, opcode_name(activity[id].opcode), activity[id].domain, activity[id].k,
                         activity[id].accept, activity[id].done, activity[id].sets);
            end
        end
        for (int tag = 0; tag < 64; tag++) begin
            if (slots[tag].busy) begin
                $display("bench:   outstanding %s domain %0d k %0d accepted %0d", opcode_name(slots[tag].opcode),
                         slots[tag].domain, slots[tag].k, slots[tag].accept_cycle);
            end
        end
    endfunction

    function automatic bit tag_free(int tag);
        return !slots[tag].busy && !(staged_valid && staged_tag == tag);
    endfunction

    function automatic int busy_count();
        int count;
        count = 0;
        for (int tag = 0; tag < 64; tag++) begin
            if (slots[tag].busy) begin
                count++;
            end
        end
        return count;
    endfunction

    // Request and response links
    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;

        if (rsp_valid && rsp_ready && core_rst_n) begin
            take_response(rsp_data);
        end

        if (req_valid && req_ready && core_rst_n) begin
            accept_request();
            staged_valid = 0;
        end

        if (!staged_valid && send_queue.size() > 0 && $urandom_range(99) < req_valid_percent) begin
            int start;
            start = $urandom_range(63);
            for (int offset = 0; offset < 64; offset++) begin
                if (!staged_valid && tag_free((start + offset) % 64)) begin
                    staged_tag = (start + offset) % 64;
                    staged = send_queue.pop_front();
                    staged_valid = 1;
                end
            end
        end
        req_valid <= staged_valid;
        if (staged_valid) begin
            req_data <= request_word(staged.opcode, staged_tag, staged.domain, staged.k, staged.payload);
        end else begin
            req_data <= {$urandom, $urandom, $urandom, $urandom};
        end

        if (!rsp_ready) begin
            for (int tag = 0; tag < 64; tag++) begin
                if (slots[tag].busy) begin
                    slots[tag].stall++;
                end
            end
        end
        rsp_ready <= ($urandom_range(99) < rsp_ready_percent);

        if (core_cycle % 256 == 0) begin
            prune_predictor();
        end
    end

    // No handshake while its domain's reset is asserted
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            if (req_valid && req_ready) begin
                fail("request accepted at an edge with core_rst_n asserted");
            end
            if (rsp_valid && rsp_ready) begin
                fail("response taken at an edge with core_rst_n asserted");
            end
            if (aes_req_valid && aes_req_ready) begin
                fail("pad request taken at an edge with core_rst_n asserted");
            end
            if (aes_pad_valid && aes_pad_ready) begin
                fail("pad accepted at an edge with core_rst_n asserted");
            end
            if (req_ready || aes_pad_ready || rsp_valid || aes_req_valid) begin
                fail($sformatf("core port handshake signal high under core_rst_n (req_ready %b aes_pad_ready %b rsp_valid %b aes_req_valid %b)",
                               req_ready, aes_pad_ready, rsp_valid, aes_req_valid));
            end
        end
    end

    always @(posedge mem_clk) begin
        if (!mem_rst_n) begin
            if ((axi_arvalid && axi_arready) || (axi_awvalid && axi_awready) || (axi_wvalid && axi_wready)
                || (axi_rvalid && axi_rready) || (axi_bvalid && axi_bready)) begin
                fail("AXI handshake at an edge with mem_rst_n asserted");
            end
            if (axi_arvalid || axi_awvalid || axi_wvalid || axi_rready || axi_bready) begin
                fail($sformatf("AXI handshake signal high under mem_rst_n (ar %b aw %b w %b rready %b bready %b)",
                               axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready));
            end
        end
    end

    // Hash subkey load after a core reset
    longint last_pad_valid_cycle = 0;
    bit h_requested = 0;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            h_requested = 0;
            last_pad_valid_cycle = core_cycle;
        end else begin
            if (aes_pad_valid) begin
                last_pad_valid_cycle = core_cycle;
            end
            if (req_ready && !u_aes.hash_key_taken) begin
                fail("req_ready high before the hash subkey was loaded");
            end
            if (aes_req_valid && aes_req_ready && aes_req_data == {128{1'b1}}) begin
                if (h_requested) begin
                    fail("hash subkey requested twice after one reset");
                end
                if (core_cycle - last_pad_valid_cycle <= H_QUIET_CYCLES) begin
                    fail($sformatf("hash subkey requested %0d cycles after the last pad, before %0d quiet cycles",
                                   core_cycle - last_pad_valid_cycle, H_QUIET_CYCLES));
                end
                if (aes_req_key != 0) begin
                    fail("hash subkey requested under a key ID other than 0");
                end
                h_requested = 1;
            end
        end
    end

    // Pad requests
    always @(posedge core_clk) begin
        if (aes_req_valid && aes_req_ready && core_rst_n && aes_req_data != {128{1'b1}}) begin
            check_pad_request(aes_req_key, aes_req_data);
        end
    end

    function automatic void check_pad_request(logic [5:0] key_id, logic [127:0] nonce);
        logic top;
        logic [9:0] domain;
        logic [2:0] height;
        logic [19:0] index;
        logic [55:0] parent;
        logic [15:0] generation;
        {top, domain, height, index, parent, generation} = nonce[127:22];
        if (nonce[21:0] != 0) begin
            fail($sformatf("pad nonce %h has nonzero fill bits", nonce));
        end
        if (!u_aes.hash_key_taken) begin
            fail("pad requested before the hash subkey was loaded");
        end
        if (parent == 0) begin
            zero_parent_pads++;
        end
        if (top) begin
            if (key_id != 0 || generation != 0 || domain != 0 || height > 2) begin
                fail($sformatf("top-tree pad request key %0d nonce %h", key_id, nonce));
            end
            if (height == 2 && parent != top_root[index[1:0]] && parent != top_root[index[1:0]] + 56'd1) begin
                fail($sformatf("pad for top node %0d at height 2 under top root counter %0d after %0d write-backs",
                               index, parent, top_root[index[1:0]]));
            end
            return;
        end
        if (!reference.live[domain] || generation > reference.generation[domain]) begin
            fail($sformatf("pad requested for domain %0d generation %0d, which does not exist", domain, generation));
            return;
        end
        if (generation != reference.generation[domain]) begin
            if (generation + 16'd1 != reference.generation[domain] || core_cycle - create_cycle[domain] > 3000) begin
                fail($sformatf("pad for domain %0d under generation %0d, but the domain is at generation %0d",
                               domain, generation, reference.generation[domain]));
            end
            return;
        end
        if (key_id != reference.key_id[domain]) begin
            fail($sformatf("pad for domain %0d under key ID %0d, expected %0d", domain, key_id, reference.key_id[domain]));
        end
        if (height >= reference.depth[domain]) begin
            fail($sformatf("pad for domain %0d node at height %0d, above its depth %0d", domain, height, reference.depth[domain]));
        end
        if (height == reference.depth[domain] - 1 && index == 0 && parent > reference.root_seen[domain]) begin
            reference.root_seen[domain] = parent;
        end
    endfunction

    // Every written node carries the MAC of a pad requested for it, under a nonce used once
    typedef struct {
        int          epoch;
        logic [63:0] pad;
        logic [127:0] nonce;
        logic [5:0]  key_id;
    } signature_t;

    logic [511:0] signed_images [string];

    // Each write-back of a top node at height 2 advances its counter in the top root by one
    logic [55:0] top_root [4];
    logic [511:0] top_root_image [4];
    logic [55:0] write_parent [logic [33:0]][$];
    longint write_cycle [logic [33:0]][$];
    signature_t last_signature [logic [33:0]];

    always @(posedge core_clk) begin
        while (u_memory.write_log.size() > 0) begin
            write_record_t record;
            record = u_memory.write_log.pop_front();
            check_write(record);
        end
    end

    function automatic void check_write(write_record_t record);
        logic [33:0] key;
        logic [511:0] data;
        logic top;
        logic [9:0] domain;
        logic [2:0] height;
        logic [19:0] index;
        int found;
        logic [55:0] parent;
        logic [15:0] generation;
        string use_key;
        key = record.key;
        data = record.data;
        {top, domain, height, index} = key;
        note($sformatf("write of node %h", key));
        if (data[511:504] != 0) begin
            fail($sformatf("node %h written with reserved bits %h", key, data[511:504]));
        end
        if (!u_aes.log_by_node.exists(key)) begin
            fail($sformatf("node %h written back, but no pad was requested for it", key));
            return;
        end
        found = -1;
        for (int entry = u_aes.log_by_node[key].size() - 1; entry >= 0; entry--) begin
            if (found < 0 && node_mac(data, u_aes.hash_key(u_aes.log_by_node[key][entry].epoch),
                                      u_aes.log_by_node[key][entry].pad) == data[503:448]) begin
                found = entry;
            end
        end
        if (found < 0) begin
            fail($sformatf("node %h written with MAC %h, which no pad requested for it gives", key, data[503:448]));
            return;
        end
        parent = u_aes.log_by_node[key][found].nonce[93:38];
        generation = u_aes.log_by_node[key][found].nonce[37:22];
        use_key = $sformatf("%h%h", u_aes.log_by_node[key][found].key, u_aes.log_by_node[key][found].nonce);
        if (signed_images.exists(use_key)) begin
            if (signed_images[use_key] != data) begin
                fail($sformatf("nonce %h signed two different images of node %h under one key value",
                               u_aes.log_by_node[key][found].nonce, key));
            end
        end
        signed_images[use_key] = data;
        write_parent[key].push_back(parent);
        write_cycle[key].push_back(core_cycle);
        last_signature[key] = '{epoch: u_aes.log_by_node[key][found].epoch, pad: u_aes.log_by_node[key][found].pad,
                                nonce: u_aes.log_by_node[key][found].nonce,
                                key_id: u_aes.log_by_node[key][found].key_id};
        if (u_aes.log_by_node[key][found].epoch != u_aes.epoch) begin
            return;
        end

        // Root values held in a top leaf
        if (top) begin
            if (height == 2) begin
                if (parent == top_root[index[1:0]] + 56'd1) begin
                    top_root[index[1:0]] = parent;
                    top_root_image[index[1:0]] = data;
                end else if (parent != top_root[index[1:0]] || data != top_root_image[index[1:0]]) begin
                    fail($sformatf("top node %h written under top root counter %0d after %0d write-backs",
                                   key, parent, top_root[index[1:0]]));
                end
            end
            if (height == 0) begin
                for (int pair = 0; pair < 4; pair++) begin
                    int spilled;
                    logic [55:0] entry;
                    logic [55:0] root;
                    spilled = index * 4 + pair;
                    root = node_counter(data, 2 * pair);
                    entry = node_counter(data, 2 * pair + 1);
                    if (spilled < 1024 && entry[0] && entry[27:12] == reference.generation[spilled]
                        && root > reference.root_seen[spilled]) begin
                        reference.root_seen[spilled] = root;
                    end
                end
            end
            return;
        end

        if (!reference.live[domain] || generation != reference.generation[domain]) begin
            return;
        end
        reference.written[domain] = 1;
        if (height == reference.depth[domain] - 1 && index == 0 && parent > reference.root_seen[domain]) begin
            reference.root_seen[domain] = parent;
        end
        if (height == 0) begin
            for (int slot = 0; slot < 8; slot++) begin
                int k;
                k = index * 8 + slot;
                if (node_counter(data, slot) > reference.counter(domain, k)) begin
                    fail($sformatf("leaf of domain %0d written with counter %0d = %0d, above the reference %0d",
                                   domain, k, node_counter(data, slot), reference.counter(domain, k)));
                end
            end
        end
    endfunction

    // Core reset takes every domain and every outstanding request with it
    always @(negedge core_rst_n) begin
        on_core_reset();
    end

    function automatic void on_core_reset();
        for (int tag = 0; tag < 64; tag++) begin
            if (slots[tag].busy) begin
                result_status[slots[tag].id] = -1;
                result_value[slots[tag].id] = '0;
                result_latency[slots[tag].id] = 0;
                result_hit[slots[tag].id] = 0;
                slots[tag].busy = 0;
            end
        end
        reference.reset();
        activity.delete();
        leaf_done.delete();
        leaf_unsure.delete();
        leaf_generation.delete();
        set_member.delete();
        for (int set_index = 0; set_index < 64; set_index++) begin
            set_size[set_index] = 0;
        end
        for (int domain = 0; domain < 1024; domain++) begin
            created_since_reset[domain] = 0;
            reparent_pending[domain] = 0;
            reparent_done[domain] = -1;
            domain_seen[domain] = 0;
            config_pending[domain] = 0;
        end
        live_since_reset = 0;
        scratch_clean = 0;
        for (int slot = 0; slot < 4; slot++) begin
            top_root[slot] = '0;
            top_root_image[slot] = '0;
        end
        reset_count++;
    endfunction

    // Resets at their minimum length, asserted between edges
    localparam real CORE_FIRST_EDGE = 0.0;
    localparam real MEM_FIRST_EDGE = 0.37;

    // Keep an asynchronous edge of a reset at least 20 ps from every clock edge
    function automatic bit near_edge(real at);
        real core_phase;
        real mem_phase;
        core_phase = (at - core_period_ns / 2.0) - core_period_ns * $floor((at - core_period_ns / 2.0) / core_period_ns);
        mem_phase = (at - MEM_FIRST_EDGE - mem_period_ns / 2.0)
            - mem_period_ns * $floor((at - MEM_FIRST_EDGE - mem_period_ns / 2.0) / mem_period_ns);
        return core_phase < 0.02 || core_phase > core_period_ns - 0.02
            || mem_phase < 0.02 || mem_phase > mem_period_ns - 0.02;
    endfunction

    task automatic clear_of_edges();
        while (near_edge($realtime)) begin
            #(0.025);
        end
    endtask

    // Both clocks' edges counted, as a fork here breaks Verilator's line coverage build
    longint mem_edges = 0;

    always @(posedge mem_clk) begin
        mem_edges <= mem_edges + 1;
    end

    task automatic wait_edges(int count);
        longint core_start;
        longint mem_start;
        core_start = core_cycle;
        mem_start = mem_edges;
        wait (core_cycle - core_start >= count && mem_edges - mem_start >= count);
    endtask

    task automatic pulse_reset(bit core, bit memory);
        clear_of_edges();
        if (core) begin
            core_rst_n = 1'b0;
        end
        if (memory) begin
            mem_rst_n = 1'b0;
        end
        wait_edges(core ? RESET_CORE_CYCLES : RESET_MEM_CYCLES);
        #($urandom_range(30, 200) * 0.001);
        clear_of_edges();
        if (core) begin
            core_rst_n = 1'b1;
        end
        if (memory) begin
            mem_rst_n = 1'b1;
        end
    endtask

    task automatic reset_at_phase(bit core, bit memory);
        @(posedge core_clk);
        #($urandom_range(20, 980) * 0.001 * core_period_ns);
        pulse_reset(core, memory);
    endtask

    // Sending and waiting
    function automatic longint send(int opcode, int domain, int k, logic [84:0] payload, int check = CHECK_EXACT);
        request_t request;
        request.id = next_id;
        request.opcode = opcode;
        request.domain = domain;
        request.k = k;
        request.payload = payload;
        request.check = check;
        next_id++;
        send_queue.push_back(request);
        return request.id;
    endfunction

    task automatic wait_result(longint id);
        longint started;
        started = core_cycle;
        while (!result_status.exists(id)) begin
            @(posedge core_clk);
            if (core_cycle - started > STALL_LIMIT) begin
                fail($sformatf("request %0d unanswered after %0d cycles", id, STALL_LIMIT));
                finish_run();
            end
        end
    endtask

    task automatic request(int opcode, int domain, int k, logic [84:0] payload);
        longint id;
        id = send(opcode, domain, k, payload, CHECK_EXACT);
        wait_result(id);
    endtask

    task automatic transact(int opcode, int domain, int k, logic [84:0] payload,
                            output int status, output logic [55:0] value, output longint id);
        id = send(opcode, domain, k, payload, CHECK_NONE);
        wait_result(id);
        status = result_status[id];
        value = result_value[id];
    endtask

    task automatic create(int domain, int depth, int key_id);
        request(OP_CREATE, domain, 0, {75'd0, key_id[5:0], depth[3:0]});
    endtask

    task automatic throttle(int depth);
        while (send_queue.size() > depth) begin
            @(posedge core_clk);
        end
    endtask

    task automatic drain();
        longint started;
        started = core_cycle;
        while (send_queue.size() > 0 || staged_valid || busy_count() > 0) begin
            @(posedge core_clk);
            if (core_cycle - started > STALL_LIMIT && core_cycle - last_response_cycle > STALL_LIMIT) begin
                fail($sformatf("%0d requests outstanding and no response for %0d cycles", busy_count(), STALL_LIMIT));
                finish_run();
            end
        end
    endtask

    task automatic settle(int quiet);
        int count;
        drain();
        count = 0;
        while (count < quiet) begin
            @(posedge core_clk);
            if (u_memory.idle() && u_aes.idle() && !axi_arvalid && !axi_awvalid && !axi_wvalid && !aes_req_valid) begin
                count++;
            end else begin
                count = 0;
            end
        end
    endtask

    task automatic expect_hit(int opcode, int domain, int k, bit undisturbed);
        longint id;
        if (undisturbed) begin
            drain();
            repeat (3) @(posedge core_clk);
        end
        id = send(opcode, domain, k, '0, CHECK_EXACT);
        wait_result(id);
        if (!result_hit[id]) begin
            fail($sformatf("bench could not show %s domain %0d k %0d to be a hit", opcode_name(opcode), domain, k));
        end else if (undisturbed && result_latency[id] != HIT_UNDISTURBED) begin
            fail($sformatf("undisturbed %s hit answered after %0d cycles, expected %0d",
                           opcode_name(opcode), result_latency[id], HIT_UNDISTURBED));
        end
    endtask

    function automatic void note(string text);
        if (debug) begin
            $display("bench: cycle %0d: %s", core_cycle, text);
        end
    endfunction

    // The scratch domain is created again after each use, which drops its lines, so a use that
    // follows another needs no CREATE of its own
    task automatic scratch_start();
        if (!scratch_clean) begin
            create(THRASH_DOMAIN, THRASH_DEPTH, 63);
        end
        scratch_clean = 0;
    endtask

    task automatic scratch_end();
        create(THRASH_DOMAIN, THRASH_DEPTH, 63);
        scratch_clean = 1;
    endtask

    // Cache pressure from a scratch domain whose nodes are never written
    task automatic thrash(int passes);
        note($sformatf("thrash %0d", passes));
        scratch_start();
        for (int leaf = 0; leaf < 320 * passes; leaf++) begin
            void'(send(OP_FETCH, THRASH_DOMAIN, (leaf % 4096) * 8 + $urandom_range(7), '0, CHECK_EXACT));
            throttle(16);
        end
        drain();
        scratch_end();
    endtask

    // New scratch domains take every root store entry, and each domain pushed out writes back and
    // drops all its cached lines. The range moves at each flush, as a CREATE of a domain that is
    // still resident pushes nothing out.
    int flush_count = 0;

    task automatic flush_roots();
        int first;
        first = 512 + 128 * (flush_count % 3);
        note($sformatf("flush roots through domains %0d to %0d", first, first + 127));
        for (int number = 0; number < 128; number++) begin
            void'(send(OP_CREATE, first + number, 0, {75'd0, 6'd62, 4'd1}, CHECK_EXACT));
            throttle(4);
        end
        drain();
        flush_count++;
    endtask

    // Eight scratch leaves into one set, each touched twice so that the replacement order moves past them
    task automatic crowd_set(logic [5:0] set_index);
        logic [5:0] low;
        note($sformatf("crowd set %0d", set_index));
        low = node_set(node_key(1'b0, THRASH_DOMAIN[9:0], 3'd0, 20'd0)) ^ set_index;
        scratch_start();
        for (int way = 0; way < 8; way++) begin
            request(OP_FETCH, THRASH_DOMAIN, (way * 64 + low) * 8, '0);
            request(OP_FETCH, THRASH_DOMAIN, (way * 64 + low) * 8 + 1, '0);
        end
        scratch_end();
    endtask

    // Evict a dirty node, its cached descendants first, so that its next use must read it
    task automatic evict_node(logic [33:0] key, output bit evicted);
        longint writes;
        logic [63:0] level_sets [8];
        int count;
        writes = u_memory.write_count(key);
        count = 0;
        for (int height = 0; height < 8; height++) begin
            level_sets[height] = '0;
        end
        foreach (touched_domain[index]) begin
            if (touched_domain[index] == key[32:23] && reference.depth[key[32:23]] > key[22:20]
                && path_node(touched_domain[index], touched_k[index], key[22:20]) == key) begin
                for (int height = 0; height < key[22:20]; height++) begin
                    level_sets[height][node_set(path_node(touched_domain[index], touched_k[index], height))] = 1'b1;
                end
            end
        end
        level_sets[key[22:20]][node_set(key)] = 1'b1;
        for (int height = 0; height < 8; height++) begin
            count += $countones(level_sets[height]);
        end
        evicted = 0;
        note($sformatf("evict node %h through %0d sets", key, count));
        for (int round = 0; round < 3 && !evicted; round++) begin
            if (count <= 8) begin
                for (int height = 0; height <= key[22:20]; height++) begin
                    for (int set_index = 0; set_index < 64; set_index++) begin
                        if (level_sets[height][set_index]) begin
                            crowd_set(set_index);
                        end
                    end
                end
                if (key[22:20] > 0) begin
                    crowd_set(node_set(key));
                end
            end else begin
                // Crowding this many sets takes longer than pushing every domain out of the root store
                flush_roots();
            end
            settle(100);
            evicted = u_memory.write_count(key) > writes && u_memory.written_since_read(key);
        end
        if (!evicted) begin
            fail($sformatf("node %h could not be evicted", key));
        end
    endtask

    // Random FETCH and INC traffic
    int hot_domain [$];
    int hot_k [$];

    task automatic traffic(int count, int inc_percent, int domains [$], int leaf_span, int hot_percent);
        for (int number = 0; number < count; number++) begin
            int domain;
            int k;
            int leaves;
            if (hot_domain.size() > 0 && $urandom_range(99) < hot_percent) begin
                int pick;
                pick = $urandom_range(hot_domain.size() - 1);
                domain = hot_domain[pick];
                k = hot_k[pick];
            end else begin
                domain = domains[$urandom_range(domains.size() - 1)];
                leaves = leaf_count(domain);
                if (leaves > leaf_span) begin
                    leaves = leaf_span;
                end
                k = $urandom_range(leaves - 1) * 8 + $urandom_range(7);
                if (reference.depth[domain] == 8 && leaf_span >= (1 << 20)) begin
                    k = $urandom_range(23'h7FFFFF);
                end
                hot_domain.push_back(domain);
                hot_k.push_back(k);
                if (hot_domain.size() > 24) begin
                    void'(hot_domain.pop_front());
                    void'(hot_k.pop_front());
                end
            end
            void'(send(($urandom_range(99) < inc_percent) ? OP_INC : OP_FETCH, domain, k, '0, CHECK_EXACT));
            throttle(6);
        end
    endtask

    // Counters touched since creation, for later read-back
    int touched_domain [$];
    int touched_k [$];

    task automatic touch(int domain, int k);
        touched_domain.push_back(domain);
        touched_k.push_back(k);
    endtask

    task automatic read_back(int first = 0);
        for (int index = first; index < touched_domain.size(); index++) begin
            void'(send(OP_FETCH, touched_domain[index], touched_k[index], '0, CHECK_EXACT));
            throttle(8);
        end
        drain();
    endtask

    // Tests
    task automatic test_basic();
        int status;
        logic [55:0] value;
        longint id;
        longint reads;

        // Refusals
        request(OP_FETCH, 5, 0, '0);
        for (int opcode = 5; opcode < 16; opcode++) begin
            request(opcode, 5, 0, '0);
        end
        request(OP_CREATE, 5, 0, 85'h10);
        request(OP_CREATE, 5, 0, 85'h19);
        request(OP_CREATE, 5, 0, 85'h1F);
        request(OP_KEY, 6, 0, 85'd3);
        request(OP_REPARENT, 6, 0, 85'd5);
        request(OP_INC, 6, 0, '0);

        create(1, 3, 1);
        create(2, 8, 2);
        create(3, 1, 3);
        create(4, 2, 4);
        request(OP_FETCH, 1, 512, '0);
        request(OP_INC, 1, 23'h7FFFFF, '0);
        request(OP_FETCH, 3, 8, '0);
        request(OP_FETCH, 3, 7, '0);
        request(OP_FETCH, 4, 64, '0);
        request(OP_FETCH, 2, 23'h7FFFFF, '0);
        for (int opcode = 5; opcode < 16; opcode++) begin
            request(opcode, 1, 0, '0);
        end

        // Misses, then hits
        request(OP_FETCH, 1, 100, '0);
        expect_hit(OP_FETCH, 1, 100, 1);
        expect_hit(OP_INC, 1, 101, 1);
        expect_hit(OP_FETCH, 1, 101, 1);
        request(OP_INC, 2, 23'h123456, '0);
        expect_hit(OP_INC, 2, 23'h123456, 1);
        expect_hit(OP_FETCH, 2, 23'h123457, 1);
        request(OP_INC, 3, 5, '0);
        expect_hit(OP_INC, 3, 5, 1);
        request(OP_INC, 4, 9, '0);
        expect_hit(OP_FETCH, 4, 9, 1);
        request(OP_INC, 4, 17, '0);

        // KEY before any write-back
        settle(50);
        request(OP_KEY, 4, 0, 85'd12);
        request(OP_INC, 4, 17, '0);

        // Back-to-back hits while the sets still have room
        hit_burst(2, 16, 64);
        hit_burst(1, 8, 48);

        // Pipelined traffic
        traffic(400, 50, '{1, 2, 3, 4}, 64, 40);
        drain();

        // Written back and read again
        for (int leaf = 0; leaf < 16; leaf++) begin
            int k;
            k = ($urandom_range(20'hFFFFF) * 8) + $urandom_range(7);
            void'(send(OP_INC, 2, k, '0, CHECK_EXACT));
            touch(2, k);
        end
        drain();
        flush_roots();
        reads = u_memory.node_reads;
        read_back();
        if (u_memory.node_reads == reads) begin
            fail("no node was read back from memory after the cache was thrashed");
        end

        // KEY refused once the domain wrote back
        settle(100);
        if (!reference.written[2]) begin
            fail("domain 2 wrote back no node");
        end
        request(OP_KEY, 2, 0, 85'd7);

        // REPARENT at the boundary
        settle(100);
        request(OP_REPARENT, 2, 0, {29'd0, reference.root_floor(2)});
        request(OP_REPARENT, 2, 0, {29'd0, reference.root_floor(2) + 56'd1});
        read_back();

        // CREATE twice
        create(2, 8, 2);
        read_back();
        request(OP_INC, 2, touched_k[0], '0);
        expect_hit(OP_INC, 2, touched_k[0], 1);
    endtask

    task automatic hit_burst(int domain, int leaves, int count);
        int hits_before;
        int saved_ready;
        saved_ready = rsp_ready_percent;
        rsp_ready_percent = 100;
        drain();
        for (int leaf = 0; leaf < leaves; leaf++) begin
            request(OP_FETCH, domain, leaf * 8, '0);
        end
        hits_before = hits_timed;
        for (int number = 0; number < count; number++) begin
            void'(send(($urandom_range(1) == 0) ? OP_INC : OP_FETCH, domain,
                       $urandom_range(leaves - 1) * 8 + $urandom_range(7), '0, CHECK_EXACT));
        end
        drain();
        if (hits_timed - hits_before != count) begin
            fail($sformatf("only %0d of %0d burst requests could be shown to be hits", hits_timed - hits_before, count));
        end
        rsp_ready_percent = saved_ready;
    endtask

    task automatic test_order();
        int hits_before;
        longint reads;

        create(10, 4, 5);
        create(11, 6, 6);

        // One missing leaf, back to back
        void'(send(OP_FETCH, 10, 80, '0, CHECK_EXACT));
        void'(send(OP_INC, 10, 80, '0, CHECK_EXACT));
        void'(send(OP_INC, 10, 81, '0, CHECK_EXACT));
        void'(send(OP_FETCH, 10, 80, '0, CHECK_EXACT));
        void'(send(OP_INC, 10, 80, '0, CHECK_EXACT));
        void'(send(OP_INC, 10, 80, '0, CHECK_EXACT));
        void'(send(OP_FETCH, 10, 81, '0, CHECK_EXACT));
        void'(send(OP_INC, 10, 87, '0, CHECK_EXACT));
        drain();

        // Sibling leaves, back to back
        for (int round = 0; round < 4; round++) begin
            int base;
            base = 512 + round * 64;
            for (int number = 0; number < 12; number++) begin
                int k;
                k = base + ($urandom_range(7) * 8) + $urandom_range(1);
                void'(send(($urandom_range(1) == 0) ? OP_INC : OP_FETCH, 10, k, '0, CHECK_EXACT));
                touch(10, k);
            end
            drain();
        end

        // The same on leaves that must be read from memory
        flush_roots();
        reads = u_memory.node_reads;
        for (int round = 0; round < 4; round++) begin
            int base;
            base = 512 + round * 64;
            for (int number = 0; number < 12; number++) begin
                int k;
                k = base + ($urandom_range(7) * 8) + $urandom_range(1);
                void'(send(($urandom_range(1) == 0) ? OP_INC : OP_FETCH, 10, k, '0, CHECK_EXACT));
            end
            drain();
        end
        if (u_memory.node_reads == reads) begin
            fail("back-to-back requests to written-back leaves read nothing from memory");
        end

        // INCs hitting way 0 of different sets, in an empty cache
        rsp_ready_percent = 100;
        reset_at_phase(1, 0);
        create(12, 2, 7);
        for (int leaf = 0; leaf < 8; leaf++) begin
            request(OP_FETCH, 12, leaf * 8, '0);
        end
        hits_before = hits_timed;
        for (int leaf = 0; leaf < 5; leaf++) begin
            void'(send(OP_INC, 12, leaf * 8 + 1, '0, CHECK_EXACT));
        end
        drain();
        for (int leaf = 0; leaf < 8; leaf++) begin
            void'(send(OP_INC, 12, leaf * 8 + 1, '0, CHECK_EXACT));
        end
        for (int leaf = 0; leaf < 8; leaf++) begin
            void'(send(OP_INC, 12, leaf * 8 + 1, '0, CHECK_EXACT));
            void'(send(OP_FETCH, 12, ((leaf + 3) % 8) * 8 + 1, '0, CHECK_EXACT));
        end
        drain();
        if (hits_timed - hits_before != 29) begin
            fail($sformatf("only %0d of 29 way-0 requests could be shown to be hits", hits_timed - hits_before));
        end

        // Eight INCs to one leaf among FETCHes of its set
        create(10, 4, 5);
        request(OP_FETCH, 10, 3 * 8, '0);
        request(OP_FETCH, 10, 67 * 8, '0);
        request(OP_FETCH, 10, 131 * 8, '0);
        hits_before = hits_timed;
        for (int number = 0; number < 8; number++) begin
            void'(send(OP_INC, 10, 3 * 8 + 2, '0, CHECK_EXACT));
            void'(send(OP_FETCH, 10, ((number % 2 == 0) ? 67 : 131) * 8 + number % 8, '0, CHECK_EXACT));
            if (number % 3 == 0) begin
                void'(send(OP_FETCH, 10, 3 * 8 + 2, '0, CHECK_EXACT));
            end
        end
        drain();
        if (hits_timed - hits_before != 19) begin
            fail($sformatf("only %0d of 19 same-set requests could be shown to be hits", hits_timed - hits_before));
        end

    endtask

    task automatic test_reparent();
        logic [55:0] root;
        bit evicted;
        longint reads;

        create(20, 4, 8);
        create(21, 3, 9);
        slow_walks_setup();

        // Dirty nodes of the domain, with traffic to it and to another
        for (int number = 0; number < 40; number++) begin
            int k;
            k = $urandom_range(511) * 8 + $urandom_range(7);
            void'(send(OP_INC, 20, k, '0, CHECK_EXACT));
            touch(20, k);
        end
        drain();
        for (int number = 0; number < 30; number++) begin
            if (number == 10) begin
                void'(send(OP_REPARENT, 20, 0, {29'd0, reference.root_floor(20) + 56'h100_0000}));
            end
            if (number == 20) begin
                void'(send(OP_REPARENT, 20, 0, 85'd1));
            end
            void'(send(OP_INC, 20, touched_k[number], '0, CHECK_EXACT));
            void'(send(OP_FETCH, 21, $urandom_range(511), '0, CHECK_EXACT));
            void'(send(OP_FETCH, 20, touched_k[number + 5], '0, CHECK_EXACT));
        end
        drain();
        flush_roots();
        read_back();
        reparent_beside_slow_walks();

        for (int number = 0; number < 4; number++) begin
            request(OP_INC, 20, touched_k[number], '0);
        end
        flush_roots();
        read_back();

        // Refused unless above the current root
        settle(200);
        root = reference.root_floor(20);
        request(OP_REPARENT, 20, 0, {29'd0, root});
        request(OP_REPARENT, 20, 0, {29'd0, root - 56'd1});
        request(OP_REPARENT, 20, 0, {29'd0, root + 56'd1});
        void'(send(OP_REPARENT, 20, 0, {29'd0, root + 56'd9}));
        void'(send(OP_REPARENT, 20, 0, {29'd0, root + 56'd9}));
        void'(send(OP_REPARENT, 20, 0, {29'd0, root + 56'd8}));
        void'(send(OP_REPARENT, 20, 0, {29'd0, root + 56'd10}));
        drain();
        read_back();

        // A new domain: its subtree root is signed under the new root and read back
        create(22, 2, 10);
        request(OP_REPARENT, 22, 0, 85'd0);
        request(OP_REPARENT, 22, 0, 85'd1);
        settle(100);
        request(OP_KEY, 22, 0, 85'd11);
        crowd_set(node_set(path_node(22, 0, 1)));
        crowd_set(node_set(path_node(22, 0, 1)));
        request(OP_FETCH, 22, 9, '0);
        request(OP_INC, 22, 9, '0);

        // CREATE twice on one domain
        create(20, 4, 8);
        read_back();
        traffic(80, 60, '{20, 21}, 512, 20);
        drain();
        flush_roots();
        traffic(40, 20, '{20, 21}, 512, 50);
        drain();
    endtask

    // Leaves of domain 23 and the single nodes of domains 24 and 25 are made dirty, to be written
    // back by the next flush. Each walk first takes a leaf, so walk 7 holds a leaf's index.
    task automatic slow_walks_setup();
        create(23, 3, 12);
        create(24, 1, 13);
        create(25, 1, 14);
        for (int leaf = 0; leaf < 8; leaf++) begin
            void'(send(OP_FETCH, 23, leaf * 8 + 1, '0, CHECK_EXACT));
        end
        drain();
        for (int leaf = 1; leaf < 10; leaf++) begin
            request(OP_INC, 23, leaf * 8 + 2, '0);
        end
        request(OP_INC, 24, 3, '0);
        request(OP_INC, 25, 3, '0);
    endtask

    // Walks of domain 23 wait on slow reads of written-back leaves while a REPARENT of another
    // domain, whose subtree root was written back and is not cached, takes the next free walk.
    // With two walks waiting that is walk 2, and with seven it is walk 7. Either way the subtree
    // root must be read while the other reads are still held.
    task automatic reparent_beside_slow_walks();
        request(OP_FETCH, 23, 1, '0);
        request(OP_KEY, 24, 0, 85'd20);
        request(OP_KEY, 25, 0, 85'd21);
        reparent_after_walks(8, 2, 24);
        reparent_after_walks(1, 7, 25);
    endtask

    task automatic reparent_after_walks(int first_leaf, int walks, int domain);
        longint ids [$];
        longint reads;
        logic [33:0] root;
        bit answered;
        root = path_node(domain, 0, 0);
        settle(50);
        reads = u_memory.read_count(root);
        u_memory.read_latency = 400;
        for (int leaf = first_leaf; leaf < first_leaf + walks; leaf++) begin
            ids.push_back(send(OP_FETCH, 23, leaf * 8 + 2, '0, CHECK_EXACT));
        end
        void'(send(OP_REPARENT, domain, 0, {29'd0, reference.root_floor(domain) + 56'd1}, CHECK_EXACT));
        answered = 0;
        while (!answered && core_cycle - last_response_cycle < STALL_LIMIT) begin
            @(posedge core_clk);
            foreach (ids[index]) begin
                if (result_status.exists(ids[index])) begin
                    answered = 1;
                end
            end
        end
        if (u_memory.read_count(root) == reads) begin
            fail($sformatf("REPARENT of domain %0d did not read its subtree root while %0d walks waited on memory",
                           domain, walks));
        end
        drain();
        u_memory.read_latency = 40;
    endtask

    task automatic test_evict();
        int domains [$];
        int top_quarters [6];
        int read_first;
        top_quarters = '{420, 470, 650, 700, 900, 1010};
        for (int domain = 100; domain < 240; domain++) begin
            void'(send(OP_CREATE, domain, 0, {75'd0, 6'(domain % 64), 4'(1 + domain % 4)}, CHECK_EXACT));
            domains.push_back(domain);
            throttle(4);
        end

        // A few domains under each of the other three top root counters
        foreach (top_quarters[index]) begin
            void'(send(OP_CREATE, top_quarters[index], 0, {75'd0, 6'(index), 4'(1 + index % 4)}, CHECK_EXACT));
            domains.push_back(top_quarters[index]);
        end
        drain();
        for (int number = 0; number < 300; number++) begin
            int domain;
            int k;
            domain = domains[$urandom_range(domains.size() - 1)];
            k = $urandom_range(leaf_count(domain) > 16 ? 15 : leaf_count(domain) - 1) * 8 + $urandom_range(7);
            void'(send(($urandom_range(99) < 75) ? OP_INC : OP_FETCH, domain, k, '0, CHECK_EXACT));
            if (number % 4 == 0) begin
                touch(domain, k);
            end
            throttle(6);
        end
        drain();
        read_back();
        read_first = touched_domain.size();

        // REPARENT of spilled domains, whose subtree roots must be read again
        begin
            int uncached;
            uncached = 0;
            for (int domain = 100; domain < 106; domain++) begin
                longint reads;
                reads = u_memory.read_count(path_node(domain, 0, reference.depth[domain] - 1));
                void'(send(OP_REPARENT, domain, 0, {29'd0, reference.root_floor(domain) + 56'h100_0000}));
                for (int number = 0; number < 6; number++) begin
                    int k;
                    k = $urandom_range(leaf_count(domain) - 1) * 8 + number;
                    void'(send(OP_INC, domain, k, '0, CHECK_EXACT));
                    touch(domain, k);
                    void'(send(OP_FETCH, 200 + number, 0, '0, CHECK_EXACT));
                end
                drain();
                if (u_memory.read_count(path_node(domain, 0, reference.depth[domain] - 1)) > reads) begin
                    uncached++;
                end
            end
            if (uncached == 0) begin
                fail("no REPARENT found its subtree root uncached");
            end
            $display("bench: %0d of 6 REPARENTs found the subtree root uncached", uncached);
        end

        case_generation_limit(domains);

        // More leaves than the cache holds
        create(300, 5, 33);
        for (int leaf = 0; leaf < 260; leaf++) begin
            int k;
            k = (leaf * 9 % 4096) * 8 + $urandom_range(7);
            void'(send(OP_INC, 300, k, '0, CHECK_EXACT));
            if (leaf % 2 == 0) begin
                touch(300, k);
            end
            throttle(6);
        end
        drain();

        // Counters already read back once are left out, those changed around the REPARENTs are not
        read_back(read_first);

        // A new domain under the fourth top root counter, after write-backs under the others
        if (top_root[0] == 0 && top_root[1] == 0 && top_root[2] == 0) begin
            fail("no top node at height 2 was written back");
        end
        create(800, 2, 35);
        request(OP_INC, 800, 3, '0);
        request(OP_FETCH, 800, 3, '0);
    endtask

    // A CREATE that would wrap the generation is refused. The limit is reached through a spilled
    // domain entry whose top leaf is signed again with the pad the engine gave for that leaf.
    task automatic case_generation_limit(int domains [$]);
        int limited;
        int tried;
        limited = -1;
        tried = 0;

        // Least recently used domains first, as they are the likeliest to have left the root store
        domains.sort() with (domain_last_accept[item]);
        foreach (domains[index]) begin
            int domain;
            logic [33:0] top;
            logic [511:0] image;
            logic [511:0] original;
            logic [55:0] entry;
            logic [15:0] generation;
            signature_t signature;
            longint reads;
            longint writes;
            longint id;
            int status;
            domain = domains[index];
            top = top_node(domain, 0);
            if (limited >= 0 || tried >= 6 || !reference.live[domain] || !last_signature.exists(top)) begin
                continue;
            end

            // Push the top leaf out of the cache, then look for the domain's entry in memory
            crowd_set(node_set(top));
            crowd_set(node_set(top));
            settle(100);
            if (!u_memory.image.exists(top) || !last_signature.exists(top)) begin
                continue;
            end
            original = u_memory.peek(top);
            entry = node_counter(original, 2 * (domain % 4) + 1);
            generation = reference.generation[domain];
            if (!entry[0] || entry[27:12] != generation) begin
                continue;
            end
            tried++;
            signature = last_signature[top];
            image = original;
            image[56 * (2 * (domain % 4) + 1) + 12 +: 16] = 16'hFFFE;
            u_memory.image[top] = node_signed(image, u_aes.hash_key(signature.epoch), signature.pad);
            reads = u_memory.read_count(top);
            writes = u_memory.write_count(top);
            reference.generation[domain] = 16'hFFFE;
            id = send(OP_CREATE, domain, 0, {75'd0, 6'd40, 4'd2}, CHECK_NONE);
            wait_result(id);
            status = result_status[id];
            if (status == STATUS_OK && result_value[id] == 56'hFFFF && u_memory.read_count(top) > reads) begin
                limited = domain;
            end else if (status == STATUS_OK && result_value[id] == generation + 16'd1) begin
                // The entry was still in the root store, so the image in memory was stale
                reference.generation[domain] = generation + 16'd1;
                if (u_memory.write_count(top) == writes) begin
                    u_memory.image[top] = original;
                end
            end else begin
                fail($sformatf("CREATE of domain %0d from generation 0xFFFE gave %s %h", domain,
                               status_name(status), result_value[id]));
                reference.generation[domain] = generation;
            end
        end
        if (limited < 0) begin
            fail($sformatf("no domain entry could be brought to generation 0xFFFE (%0d tried)", tried));
            return;
        end

        // At the limit: CREATE is refused and changes nothing, other requests go on
        request(OP_INC, limited, 5, '0);
        request(OP_CREATE, limited, 0, {75'd0, 6'd41, 4'd3});
        request(OP_FETCH, limited, 5, '0);
        request(OP_INC, limited, 13, '0);
        request(OP_KEY, limited, 0, 85'd42);
        touch(limited, 5);
        touch(limited, 13);
        begin
            bit evicted;
            evict_node(path_node(limited, 5, 0), evicted);
        end
        request(OP_FETCH, limited, 5, '0);
        request(OP_FETCH, limited, 13, '0);
        request(OP_CREATE, limited, 0, {75'd0, 6'd40, 4'd2});
        if (reference.generation[limited] != 16'hFFFF) begin
            fail($sformatf("domain %0d left generation 0xFFFF", limited));
        end
        $display("bench: domain %0d held at generation 0xFFFF, CREATE refused", limited);
        top_leaf_failure(domains, limited);
    endtask

    // A KEY whose domain entry must come back through a corrupted top leaf answers INTEGRITY and
    // changes nothing. The leaf is then restored and the domain is used again.
    task automatic top_leaf_failure(int domains [$], int skip);
        int done;
        done = 0;
        domains.sort() with (domain_last_accept[item]);
        foreach (domains[index]) begin
            int domain;
            logic [33:0] top;
            logic [511:0] original;
            logic [511:0] mask;
            logic [5:0] key_before;
            longint reads;
            longint id;
            int status;
            domain = domains[index];
            top = top_node(domain, 0);
            if (done > 0 || domain == skip || !reference.live[domain] || (top_node(skip, 0) == top)) begin
                continue;
            end
            crowd_set(node_set(top));
            settle(100);
            if (!u_memory.image.exists(top)) begin
                continue;
            end
            original = u_memory.peek(top);
            mask = '0;
            mask[56 * (2 * (domain % 4)) + 9] = 1'b1;
            u_memory.corrupt_mask[top] = mask;
            reads = u_memory.read_count(top);
            key_before = reference.key_id[domain];
            id = send(OP_KEY, domain, 0, 85'd44, CHECK_NONE);
            wait_result(id);
            status = result_status[id];
            u_memory.corrupt_mask.delete(top);
            if (u_memory.read_count(top) > reads) begin
                done++;
                reference.key_id[domain] = key_before;
                if (status != STATUS_INTEGRITY) begin
                    fail($sformatf("KEY of domain %0d through a corrupted top leaf gave %s", domain, status_name(status)));
                end
                $display("bench: KEY of domain %0d through a corrupted top leaf gave %s", domain, status_name(status));

                // The domain afterwards, down to a write-back of its leaf
                request(OP_FETCH, domain, 0, '0);
                request(OP_INC, domain, 1, '0);
                touch(domain, 1);
                begin
                    bit evicted;
                    evict_node(path_node(domain, 1, 0), evicted);
                end
                request(OP_FETCH, domain, 1, '0);
            end else if (status == STATUS_OK) begin
                reference.key_id[domain] = 6'd44;
            end
        end
        if (done == 0) begin
            fail("no KEY met a corrupted top leaf");
        end
    endtask

    // Corrupt one node of memory and expect the FETCH through it to fail. The node is not cached.
    task automatic corrupt_case(string name, int domain, int k, int height, logic [511:0] mask, int expected);
        logic [33:0] key;
        int status;
        logic [55:0] value;
        longint id;
        longint reads;
        note(name);
        key = path_node(domain, k, height);
        if (expected == STATUS_BUS) begin
            u_memory.read_error[key] = 1;
        end else begin
            u_memory.corrupt_mask[key] = mask;
        end
        reads = u_memory.read_count(key);
        transact(OP_FETCH, domain, k, '0, status, value, id);
        if (u_memory.read_count(key) == reads) begin
            fail($sformatf("%s: node %h was not read", name, key));
        end else if (status != expected) begin
            fail($sformatf("%s: FETCH through node %h gave %s %0d, expected %s", name, key,
                           status_name(status), value, status_name(expected)));
        end
        if (u_memory.read_error.exists(key)) begin
            u_memory.read_error.delete(key);
        end
        if (u_memory.corrupt_mask.exists(key)) begin
            u_memory.corrupt_mask.delete(key);
        end
        $display("bench: %s gave %s", name, status_name(status));
    endtask

    task automatic test_integrity();
        logic [511:0] mask;
        logic [511:0] image;
        logic [33:0] key;
        int status;
        logic [55:0] value;
        longint id;
        longint reads;
        signature_t signature;

        // Dirty paths, one refused by memory when written back
        create(30, 4, 13);
        create(31, 2, 14);
        for (int leaf = 0; leaf < 8; leaf++) begin
            request(OP_INC, 30, leaf * 72 + 7, '0);
            touch(30, leaf * 72 + 7);
        end
        request(OP_INC, 31, 20, '0);
        touch(31, 20);
        request(OP_INC, 30, 600, '0);
        touch(30, 600);
        request(OP_INC, 31, 40, '0);
        touch(31, 40);
        u_memory.write_error[path_node(31, 40, 0)] = 1;

        // Every path written back at once. The eight paths of domain 30 above have their own leaves
        // and height-1 nodes but share the height-2 node and the subtree root, so the cases through
        // those come first, and no path is read again until every case has failed.
        flush_roots();
        mask = '0;
        mask[56 * 1 + 40] = 1'b1;
        corrupt_case("counter bit of the subtree root", 30, 360 + 7, 3, mask, STATUS_INTEGRITY);
        corrupt_case("read error on a height-2 node", 30, 504 + 7, 2, '0, STATUS_BUS);
        mask = '0;
        mask[56 * 2 + 5] = 1'b1;
        corrupt_case("counter bit of a leaf", 30, 7, 0, mask, STATUS_INTEGRITY);
        mask = '0;
        mask[448 + 17] = 1'b1;
        corrupt_case("MAC bit of a leaf", 30, 72 + 7, 0, mask, STATUS_INTEGRITY);
        mask = '0;
        mask[509] = 1'b1;
        corrupt_case("reserved bit of a leaf", 30, 144 + 7, 0, mask, STATUS_INTEGRITY);
        mask = '0;
        mask[56 * 7] = 1'b1;
        mask[448] = 1'b1;
        corrupt_case("bit 0 of counter 7 and of the MAC", 30, 216 + 7, 0, mask, STATUS_INTEGRITY);
        mask = '0;
        mask[448 + 3] = 1'b1;
        corrupt_case("MAC bit of a height-1 node", 30, 288 + 7, 1, mask, STATUS_INTEGRITY);
        corrupt_case("read error on a leaf", 30, 432 + 7, 0, '0, STATUS_BUS);

        // Two requests waiting on one failing walk
        key = path_node(31, 20, 0);
        u_memory.corrupt_mask[key] = {511'd0, 1'b1};
        begin
            longint first;
            longint second;
            first = send(OP_FETCH, 31, 20, '0, CHECK_NONE);
            second = send(OP_INC, 31, 21, '0, CHECK_NONE);
            wait_result(first);
            wait_result(second);
            if (result_status[first] != STATUS_INTEGRITY || result_status[second] != STATUS_INTEGRITY) begin
                fail($sformatf("requests waiting on a failed walk gave %s and %s",
                               status_name(result_status[first]), status_name(result_status[second])));
            end
            if (result_status[second] == STATUS_OK) begin
                reference.undo_inc(31, 21);
            end
            reference.undo_inc(31, 21);
        end
        u_memory.corrupt_mask.delete(key);

        // A write-back refused by memory is lost, so its next read fails
        key = path_node(31, 40, 0);
        reads = u_memory.read_count(key);
        transact(OP_FETCH, 31, 40, '0, status, value, id);
        if (u_memory.read_count(key) == reads || status != STATUS_INTEGRITY) begin
            fail($sformatf("FETCH of a leaf whose write-back failed gave %s", status_name(status)));
        end

        // A counter at its limit, under a MAC made with the engine's own pad
        key = path_node(30, 600, 0);
        signature = last_signature[key];
        image = u_memory.peek(key);
        image[56 * 0 +: 56] = COUNTER_MAX;
        image[56 * 1 +: 56] = COUNTER_MAX - 56'd1;
        u_memory.image[key] = node_signed(image, u_aes.hash_key(signature.epoch), signature.pad);
        reads = u_memory.read_count(key);
        transact(OP_FETCH, 30, 600, '0, status, value, id);
        if (u_memory.read_count(key) == reads) begin
            fail("counter-limit case: leaf was not read");
        end
        if (status != STATUS_OK || value != COUNTER_MAX) begin
            fail($sformatf("FETCH of a counter at its limit gave %s %h", status_name(status), value));
        end
        reference.set_counter(30, 600, COUNTER_MAX);
        reference.set_counter(30, 601, COUNTER_MAX - 56'd1);
        request(OP_INC, 30, 600, '0);
        request(OP_INC, 30, 601, '0);
        request(OP_INC, 30, 601, '0);
        request(OP_FETCH, 30, 601, '0);

        // Every failed path read again
        for (int leaf = 0; leaf < 8; leaf++) begin
            request(OP_FETCH, 30, leaf * 72 + 7, '0);
        end
        request(OP_FETCH, 31, 20, '0);
        request(OP_FETCH, 31, 21, '0);

        // A created domain's subtree root written back and read again
        create(31, 2, 14);
        request(OP_FETCH, 31, 40, '0);
        request(OP_INC, 31, 40, '0);
        key = path_node(31, 40, 1);
        flush_roots();
        reads = u_memory.read_count(key);
        request(OP_FETCH, 31, 40, '0);
        if (u_memory.read_count(key) == reads) begin
            fail("subtree root of the created domain was not read back");
        end
    endtask

    // Up to three leaves of each background domain share one set, so that soon after a core reset
    // their lines are written back and read again
    localparam logic [5:0] BACKGROUND_SET = 6'd37;

    function automatic int crowded_leaf(int domain, int pick);
        int low;
        low = node_set(node_key(1'b0, domain[9:0], 3'd0, 20'd0)) ^ BACKGROUND_SET;
        return low + 64 * (pick % (leaf_count(domain) > 64 ? 3 : 1));
    endfunction

    // Background traffic that survives core resets
    bit background_run = 0;
    int background_domains [$];

    task automatic background();
        int seen;
        seen = -1;
        while (background_run) begin
            if (!core_rst_n) begin
                @(posedge core_clk);
                continue;
            end
            if (seen != reset_count) begin
                longint ids [$];
                seen = reset_count;
                foreach (background_domains[index]) begin
                    int domain;
                    domain = background_domains[index];
                    ids.push_back(send(OP_CREATE, domain, 0, {75'd0, 6'(domain), 4'(3 + domain % 3)}, CHECK_EXACT));
                end
                foreach (ids[index]) begin
                    wait_result(ids[index]);
                end
            end
            begin
                int domain;
                int k;
                domain = background_domains[$urandom_range(background_domains.size() - 1)];
                if (reference.live[domain]) begin
                    k = $urandom_range((leaf_count(domain) > 600 ? 600 : leaf_count(domain)) - 1) * 8 + $urandom_range(7);
                    if ($urandom_range(99) < 30) begin
                        k = crowded_leaf(domain, $urandom_range(2)) * 8 + $urandom_range(7);
                    end
                    void'(send(($urandom_range(99) < 60) ? OP_INC : OP_FETCH, domain, k, '0, CHECK_EXACT));
                end
            end
            throttle(4);
            @(posedge core_clk);
        end
    endtask

    initial begin
        forever begin
            wait (background_run);
            background();
        end
    end

    // Wait for a transfer of the given kind, or give up after a while
    task automatic wait_traffic(int kind);
        for (int count = 0; count < 4000; count++) begin
            @(posedge mem_clk);
            if (kind == 0 && u_memory.reads.size() > 0 && u_memory.responses.size() > 0) begin
                return;
            end
            if (kind == 1 && axi_rvalid && axi_rready) begin
                return;
            end
            if (kind == 2 && axi_bvalid && axi_bready) begin
                return;
            end
            if (kind == 3 && axi_awvalid && axi_awready) begin
                return;
            end
        end
        $display("bench: no transfer of kind %0d seen, resetting anyway", kind);
    endtask

    task automatic test_reset_core();
        background_domains = '{40, 41, 42};
        background_run = 1;
        for (int round = 0; round < 5; round++) begin
            repeat (1500) @(posedge core_clk);
            if (round == 2) begin
                // Pads still in flight come back after the reset
                u_aes.latency_min = 24;
                u_aes.latency_max = 30;
                for (int count = 0; count < 2000 && u_aes.queue.size() < 2; count++) begin
                    @(posedge core_clk);
                end
            end
            wait_traffic(round % 2);
            void'(send(OP_FETCH, 40, 8, '0, CHECK_EXACT));
            reset_at_phase(1, 0);
            u_aes.latency_min = 4;
            u_aes.latency_max = 12;
        end
        repeat (1000) @(posedge core_clk);
        background_run = 0;
        drain();
    endtask

    task automatic test_reset_mem();
        background_domains = '{44, 45, 46, 47};
        background_run = 1;
        repeat (1000) @(posedge core_clk);
        for (int round = 0; round < 6; round++) begin
            repeat (750) @(posedge core_clk);
            wait_traffic((round % 2 == 0) ? 0 : 1 + round % 3);
            void'(send(OP_FETCH, 44, 8, '0, CHECK_EXACT));
            void'(send(OP_INC, 45, 16, '0, CHECK_EXACT));
            pulse_reset(0, 1);
        end
        repeat (1000) @(posedge core_clk);
        background_run = 0;
        drain();
    endtask

    task automatic test_reset_sweep();
        bit short_waits;

        short_waits = !$test$plusargs("long_reset_waits");
        background_domains = '{50, 51, 52};
        background_run = 1;
        repeat (short_waits ? 1000 : 2500) @(posedge core_clk);
        for (int kind = 0; kind < 3; kind++) begin
            for (int offset = 0; offset < 6; offset++) begin
                repeat ((short_waits ? 200 : 300) + $urandom_range(short_waits ? 400 : 700)) @(posedge core_clk);
                wait_traffic(1 + (offset % 3));
                repeat (offset) @(posedge mem_clk);
                #($urandom_range(50, 1200) * 0.001);
                void'(send(OP_FETCH, 50, 8 * offset, '0, CHECK_EXACT));
                pulse_reset(kind != 1, kind != 0);
                if (kind != 1) begin
                    repeat (short_waits ? 400 : 1500) @(posedge core_clk);
                end
            end
        end
        repeat (short_waits ? 500 : 2000) @(posedge core_clk);
        background_run = 0;
        drain();
    endtask

    // Every node on the touched paths of a domain, each touched counter and each child's counter at 1,
    // signed as the engine signs a write-back. A REPARENT to the same root wrote back the subtree root
    // and the paths of the first INCs, and their images are replaced here before the lines leave the
    // cache.
    task automatic preload_paths(int domain, logic [55:0] root);
        logic [511:0] nodes [logic [33:0]];
        logic [63:0] hash_key;
        logic [63:0] key;
        hash_key = u_aes.hash_key(u_aes.epoch);
        key = u_aes.key_of(u_aes.epoch, reference.key_id[domain]);
        foreach (touched_domain[index]) begin
            if (touched_domain[index] == domain) begin
                logic [33:0] child;
                child = '0;
                for (int height = 0; height < reference.depth[domain]; height++) begin
                    logic [33:0] node;
                    int slot;
                    node = path_node(domain, touched_k[index], height);
                    slot = (height == 0) ? touched_k[index] % 8 : int'(child[2:0]);
                    if (!nodes.exists(node)) begin
                        nodes[node] = '0;
                    end
                    nodes[node][56 * slot +: 56] = 56'd1;
                    child = node;
                end
                reference.set_counter(domain, touched_k[index], 56'd1);
            end
        end
        foreach (nodes[node]) begin
            logic [55:0] parent;
            logic [127:0] nonce;
            parent = (node[22:20] == reference.depth[domain] - 1) ? root : 56'd1;
            nonce = nonce_of(1'b0, domain[9:0], node[22:20], node[19:0], parent, reference.generation[domain]);
            u_memory.image[node] = node_signed(nodes[node], hash_key, pad_of(key, nonce));
        end
    endtask

    task automatic test_workload();
        int leaves [$];
        longint reads;
        longint pads;
        longint window;
        real node_cycles;
        real start_ns;
        real end_ns;

        u_aes.latency_min = 8;
        u_aes.latency_max = 8;
        for (int domain = 60; domain < 64; domain++) begin
            create(domain, 8, domain);
        end

        // Two fresh paths of each domain at once, then the rest of the deep paths written back to
        // memory as 160 INCs and a flush would leave them
        for (int number = 0; number < 8; number++) begin
            int k;
            k = ($urandom_range(20'hFFFFF) * 8) + $urandom_range(7);
            void'(send(OP_INC, 60 + number % 4, k, '0, CHECK_EXACT));
            touch(60 + number % 4, k);
        end
        drain();
        for (int number = 8; number < 160; number++) begin
            touch(60 + number % 4, ($urandom_range(20'hFFFFF) * 8) + $urandom_range(7));
        end
        for (int domain = 60; domain < 64; domain++) begin
            request(OP_REPARENT, domain, 0, {29'd0, reference.root_floor(domain) + 56'd1000});
        end
        settle(100);
        for (int domain = 60; domain < 64; domain++) begin
            preload_paths(domain, reference.root_set[domain]);
        end
        flush_roots();
        settle(200);

        // Measured window
        reads = u_memory.node_reads;
        pads = u_aes.requests;
        u_memory.most_reads_in_flight = 0;
        u_aes.most_in_flight = 0;
        first_accept_in_window = -1;
        start_ns = $realtime;
        // In turn from the four domains, or with +grouped all of one domain before the next
        for (int group = 0; group < (grouped ? 4 : 1); group++) begin
            for (int index = 0; index < touched_domain.size(); index++) begin
                if (!grouped || touched_domain[index] == 60 + group) begin
                    void'(send(OP_FETCH, touched_domain[index], touched_k[index], '0, CHECK_EXACT));
                end
            end
        end
        drain();
        end_ns = $realtime;
        window = last_response_cycle - first_accept_in_window;
        reads = u_memory.node_reads - reads;
        pads = u_aes.requests - pads;
        if (reads == 0) begin
            fail("the workload read no node");
            return;
        end
        node_cycles = real'(window) / real'(reads);
        $display("bench: workload %0d FETCHes, %0d cycles, %0d nodes read and verified, %0d pads, at most %0d reads and %0d pads in flight",
                 touched_domain.size(), window, reads, pads, u_memory.most_reads_in_flight, u_aes.most_in_flight);
        $display("FIGURE node_cycles %0.2f", node_cycles);
        if (mac_lanes > 0) begin
            $display("FIGURE mac_lanes %0d", mac_lanes);
        end
        $display("FIGURE workload_start_ns %0d", longint'(start_ns));
        $display("FIGURE workload_end_ns %0d", longint'(end_ns));
    endtask

    task automatic test_random();
        int domains [$];
        u_aes.ready_percent = 70;
        u_aes.valid_percent = 80;
        u_aes.latency_min = 2;
        u_aes.latency_max = 20;
        u_memory.ready_percent = 70;
        u_memory.valid_percent = 80;
        rsp_ready_percent = 75;
        req_valid_percent = 80;
        for (int domain = 70; domain < 82; domain++) begin
            create(domain, 1 + $urandom_range(7), $urandom_range(63));
            domains.push_back(domain);
        end
        for (int round = 0; round < 5; round++) begin
            int choice;
            traffic(120, 50, domains, 256, 30);
            choice = $urandom_range(4);
            if (choice == 0) begin
                int domain;
                domain = domains[$urandom_range(domains.size() - 1)];
                void'(send(OP_REPARENT, domain, 0, {29'd0, reference.root_floor(domain) + 56'h100_0000}));
                traffic(40, 50, '{domain}, 64, 30);
            end else if (choice == 1) begin
                int domain;
                domain = domains[$urandom_range(domains.size() - 1)];
                drain();
                create(domain, 1 + $urandom_range(7), $urandom_range(63));
                request(OP_KEY, domain, 0, {79'd0, 6'($urandom_range(63))});
            end else if (choice == 2) begin
                thrash(1);
            end else if (choice == 3) begin
                void'(send($urandom_range(5, 15), domains[0], 0, '0, CHECK_EXACT));
                void'(send(OP_FETCH, 1000, 0, '0, CHECK_EXACT));
                void'(send(OP_REPARENT, domains[1], 0, '0, CHECK_EXACT));
            end
        end
        drain();
    endtask

    // CREATE and KEY take effect before any later request of the domain is looked up, also while
    // the walker is busy with misses of other domains, some of which wait in the queue for a walk
    task automatic test_config_order();
        create(99, 3, 55);
        create(98, 5, 56);
        for (int round = 0; round < 16; round++) begin
            request(OP_INC, 99, round % 8, '0);
            for (int walk = 0; walk < 3 * (round % 6); walk++) begin
                void'(send(OP_FETCH, 98, ((round * 37 + walk * 101) % 4096) * 8, '0, CHECK_EXACT));
            end
            void'(send(OP_CREATE, 99, 0, {75'd0, 6'(55 + round % 2), 4'd3}, CHECK_EXACT));
            void'(send(OP_FETCH, 99, round % 8, '0, CHECK_EXACT));
            void'(send(OP_INC, 99, 8 + round, '0, CHECK_EXACT));
            void'(send(OP_KEY, 99, 0, {79'd0, 6'(round)}, CHECK_EXACT));
            void'(send(OP_INC, 99, 8 + round, '0, CHECK_EXACT));
            void'(send(OP_CREATE, 200 + round, 0, 85'h13, CHECK_EXACT));
            void'(send(OP_INC, 200 + round, round % 8, '0, CHECK_EXACT));
            drain();
        end
    endtask

    // Read latencies in mem_clk cycles for the REPARENT cases with a failure below the subtree root
    localparam int BELOW_ROOT_READS [4][2] = '{'{30, 50}, '{30, 50}, '{5, 5}, '{400, 400}};

    // Cases from the design review, each after a core reset so the cache starts empty
    task automatic test_cases();
        case_deep_leaf();
        fresh_start("five_roots_one_set");
        case_five_roots();
        fresh_start("queued_inc_then_fetch");
        case_queued_inc();
        fresh_start("reparent_root_overtaken");
        case_root_overtaken();
        fresh_start("recent_line_kept");
        case_recent_kept(6'd10);
        case_recent_kept(6'd11);
        case_install_kept(6'd24);
        fresh_start("response_backpressure");
        case_backpressure();
        fresh_start("reparent_root_corrupt");
        case_reparent_fetch_fails(0);
        fresh_start("reparent_root_error_once");
        case_reparent_fetch_fails(1);
        fresh_start("reparent_root_error_always");
        case_reparent_fetch_fails(2);
        fresh_start("root_limit");
        case_root_limit();
        fresh_start("create_behind_fetch");
        case_config_behind_fetch(OP_CREATE);
        fresh_start("key_behind_fetch");
        case_config_behind_fetch(OP_KEY);
        fresh_start("replay_into_full_queue");
        case_full_queue_replay();
        fresh_start("retry_after_last_finish");
        case_retry_after_finish();
        fresh_start("top_leaf_pair");
        case_top_leaf_pair();
        fresh_start("retry_on_top_phase");
        case_retry_on_top_phase();
        fresh_start("reparent_held_misses");
        case_reparent_held();
        foreach (BELOW_ROOT_READS[index]) begin
            fresh_start($sformatf("reparent_error_below_root_%0d", index));
            case_reparent_failure_below(0, BELOW_ROOT_READS[index][0], BELOW_ROOT_READS[index][1]);
        end
        fresh_start("reparent_mac_failure_below_root");
        case_reparent_failure_below(1, BELOW_ROOT_READS[0][0], BELOW_ROOT_READS[0][1]);
    endtask


    task automatic fresh_start(string name);
        settle(50);
        $display("bench: %s from core cycle %0d", name, core_cycle);
        reset_at_phase(1, 0);
        touched_domain.delete();
        touched_k.delete();
    endtask

    function automatic int crowded_set(int domain, int k, int depth, output int count);
        int best;
        count = 0;
        best = 0;
        for (int set_index = 0; set_index < 64; set_index++) begin
            int members;
            members = 0;
            for (int height = 0; height < depth; height++) begin
                if (node_set(path_node(domain, k, height)) == set_index) begin
                    members++;
                end
            end
            if (members > count) begin
                count = members;
                best = set_index;
            end
        end
        return best;
    endfunction

    // Leaf 274759 put five path nodes in one set under the first height table; leaf 232764 puts four
    // in one set under the present one, the subtree root among them
    task automatic case_deep_leaf();
        int leaves [2];
        int most [2];
        int sets [2];
        longint reads [2][8];
        leaves = '{274759, 232764};
        create(90, 8, 21);
        create(91, 5, 22);
        foreach (leaves[index]) begin
            int k;
            k = leaves[index] * 8 + 3;
            sets[index] = crowded_set(90, k, 8, most[index]);

            // Valid lines of another domain in the crowded set, so the walk must evict them
            for (int way = 0; way < 4; way++) begin
                request(OP_FETCH, 91, ((way + 1) * 64 + (sets[index] ^ node_set(node_key(1'b0, 10'd91, 3'd0, 20'd0)))) * 8, '0);
            end
            request(OP_INC, 90, k, '0);
            request(OP_INC, 90, k + 4, '0);
            expect_hit(OP_FETCH, 90, k, 1);
            expect_hit(OP_INC, 90, k + 4, 1);
            touch(90, k);
            touch(90, k + 4);
        end
        if (most[1] != 4) begin
            fail($sformatf("leaf %0d puts %0d path nodes in one set, expected four", leaves[1], most[1]));
        end

        // More domains than the root store holds push the domain out, writing back every level
        root_store_sweep(400, 130);
        settle(100);
        if (u_memory.write_count(path_node(90, 0, 7)) == 0) begin
            fail("the deep domain's subtree root was not written back when its root left the root store");
        end
        foreach (leaves[index]) begin
            for (int height = 0; height < 8; height++) begin
                reads[index][height] = u_memory.read_count(path_node(90, leaves[index] * 8, height));
            end
        end
        read_back();
        foreach (leaves[index]) begin
            for (int height = 0; height < 8; height++) begin
                logic [33:0] node;
                node = path_node(90, leaves[index] * 8, height);
                if (u_memory.read_count(node) == reads[index][height]) begin
                    fail($sformatf("deep leaf %0d: node %h at height %0d was not read back", leaves[index], node, height));
                end
            end
            timed_hit(OP_FETCH, 90, leaves[index] * 8 + 3, "deep leaf read back");
        end
        $display("bench: deep leaves %0d and %0d, most path nodes in one set %0d and %0d", leaves[0], leaves[1], most[0], most[1]);
    endtask

    // Each root store entry claimed and matched: more domains than entries, each used at once, then
    // the newest used again while every entry is taken. The CREATE is answered before the domain's
    // traffic is sent, as requests sent right behind it can be looked up before it takes effect
    // (test config_order).
    task automatic root_store_sweep(int first, int count);
        for (int number = 0; number < count; number++) begin
            create(first + number, 1 + number % 3, number);
            void'(send(OP_INC, first + number, number % 8, '0, CHECK_EXACT));
            void'(send(OP_FETCH, first + number, number % 8, '0, CHECK_EXACT));
            throttle(6);

            // With the deep domain and its neighbour, the root store now holds exactly 128 domains, so
            // no root has spilled yet and neither subtree root, which has cached children, is written
            if (number == count - 5) begin
                settle(100);
                if (u_memory.write_count(path_node(90, 0, 7)) != 0 || u_memory.write_count(path_node(91, 0, 4)) != 0) begin
                    fail("a root left the root store while it held 128 domains");
                end
            end

            // Memory and pad links stalled while the first roots spill with their dirty lines
            if (number == count - 4) begin
                repeat (30) @(posedge core_clk);
                u_memory.ready_percent = 0;
                u_aes.ready_percent = 0;
                repeat (150) @(posedge core_clk);
                u_aes.ready_percent = 100;
                repeat (250) @(posedge core_clk);
                u_memory.ready_percent = 100;
            end
        end
        drain();
        for (int number = count - 1; number >= count - 40; number--) begin
            void'(send(OP_INC, first + number, number % 8, '0, CHECK_EXACT));
            throttle(6);
        end
        drain();
    endtask

    // Five depth-2 domains whose subtree roots share one set; four hold it, each with dirty leaves elsewhere
    task automatic case_five_roots();
        int domains [5];
        int first_k [5];
        int second_k [5];
        logic [33:0] root;
        logic [33:0] leaf;
        logic [5:0] set_index;
        int sealed;
        domains = '{5, 65, 141, 201, 277};
        set_index = node_set(path_node(domains[0], 0, 1));
        foreach (domains[index]) begin
            if (node_set(path_node(domains[index], 0, 1)) != set_index) begin
                fail($sformatf("domain %0d has its subtree root outside set %0d", domains[index], set_index));
            end
            first_k[index] = index * 8 + 3;
            second_k[index] = ((index + 5) % 8) * 8 + 2;
            create(domains[index], 2, 30 + index);
        end
        for (int index = 0; index < 4; index++) begin
            request(OP_INC, domains[index], first_k[index], '0);
            request(OP_INC, domains[index], second_k[index], '0);
            touch(domains[index], first_k[index]);
            touch(domains[index], second_k[index]);
        end

        // The fifth finds no way until one line's descendants have gone
        request(OP_INC, domains[4], first_k[4], '0);
        request(OP_FETCH, domains[4], first_k[4], '0);
        touch(domains[4], first_k[4]);
        settle(100);
        sealed = 0;
        for (int index = 0; index < 4; index++) begin
            root = path_node(domains[index], 0, 1);
            if (u_memory.write_count(root) > 0) begin
                sealed++;
                foreach (touched_k[entry]) begin
                    if (touched_domain[entry] == domains[index]) begin
                        leaf = path_node(domains[index], touched_k[entry], 0);
                        if (u_memory.write_count(leaf) == 0 || write_cycle[leaf][0] > write_cycle[root][0]) begin
                            fail($sformatf("subtree root %h written back before its dirty leaf %h", root, leaf));
                        end
                    end
                end
            end
        end
        if (sealed == 0) begin
            fail("no subtree root left its set for the fifth domain");
        end

        // Round robin over the five
        for (int round = 0; round < 3; round++) begin
            foreach (domains[index]) begin
                void'(send(OP_INC, domains[index], first_k[index] + round, '0, CHECK_EXACT));
                void'(send(OP_FETCH, domains[index], second_k[index], '0, CHECK_EXACT));
            end
            drain();
        end
        read_back();
        $display("bench: five roots in set %0d, %0d of the first four written back for the fifth", set_index, sealed);
    endtask

    task automatic timed_hit(int opcode, int domain, int k, string what);
        longint id;
        drain();
        repeat (3) @(posedge core_clk);
        id = send(opcode, domain, k, '0, CHECK_EXACT);
        wait_result(id);
        if (result_latency[id] != HIT_UNDISTURBED) begin
            fail($sformatf("%s: %s domain %0d k %0d answered after %0d cycles, not as an undisturbed hit",
                           what, opcode_name(opcode), domain, k, result_latency[id]));
        end
    endtask

    // The line used last in a set is never the next victim. Four clean leaves fill the set. For each
    // leaf X and each choice of the last of the other three, X is used, then the others, then X again,
    // and a fifth leaf comes in. Whatever the way of each leaf, X is the replacement choice until it is
    // used again in at least one of two orders, as only one of the other three shares its pair.
    task automatic case_recent_kept(logic [5:0] set_index);
        int domain;
        int leaf [$];
        domain = 96;
        for (int candidate = 0; candidate < 4096 && leaf.size() < 8; candidate++) begin
            bit clear;
            clear = node_set(node_key(1'b0, domain[9:0], 3'd0, 20'(candidate))) == set_index;
            for (int height = 1; height < 5; height++) begin
                if (node_set(path_node(domain, candidate * 8, height)) == set_index) begin
                    clear = 0;
                end
            end
            if (clear) begin
                leaf.push_back(candidate);
            end
        end
        for (int recent = 0; recent < 4; recent++) begin
            for (int last = 0; last < 3; last++) begin
                int order [$];
                if (last == recent) begin
                    continue;
                end
                create(domain, 5, 52);
                for (int way = 0; way < 4; way++) begin
                    request(OP_FETCH, domain, leaf[way] * 8, '0);
                end
                order.push_back(recent);
                for (int way = 0; way < 4; way++) begin
                    if (way != recent && way != last) begin
                        order.push_back(way);
                    end
                end
                order.push_back(last);
                order.push_back(recent);
                foreach (order[step]) begin
                    timed_hit(OP_FETCH, domain, leaf[order[step]] * 8 + step, $sformatf("set %0d", set_index));
                end
                request(OP_FETCH, domain, leaf[4 + last] * 8, '0);
                timed_hit(OP_FETCH, domain, leaf[recent] * 8 + 7, $sformatf("set %0d, line used last before a fill", set_index));
            end
        end
    endtask

    // Responses held back for long stretches while hits and misses keep coming
    task automatic case_backpressure();
        int saved_ready;
        saved_ready = rsp_ready_percent;
        create(97, 2, 53);
        create(98, 4, 54);
        for (int leaf = 0; leaf < 8; leaf++) begin
            request(OP_FETCH, 97, leaf * 8, '0);
        end
        for (int round = 0; round < 3; round++) begin
            rsp_ready_percent = 0;
            for (int number = 0; number < 40; number++) begin
                if (number % 8 == 5) begin
                    void'(send(OP_FETCH, 98, $urandom_range(511) * 8, '0, CHECK_EXACT));
                end else begin
                    void'(send((number % 3 == 0) ? OP_INC : OP_FETCH, 97, $urandom_range(63), '0, CHECK_EXACT));
                end
            end
            repeat (200 + 100 * round) @(posedge core_clk);
            rsp_ready_percent = 10 * round;
            repeat (300) @(posedge core_clk);
            rsp_ready_percent = 100;
            drain();
        end
        rsp_ready_percent = saved_ready;
    endtask

    // Leaves of a depth-5 domain in one set whose other path nodes stay out of two sets
    function automatic void leaves_in_set(int domain, logic [5:0] set_index, logic [5:0] avoid, int count,
                                          ref int leaf [$]);
        leaf.delete();
        for (int candidate = 0; candidate < 4096 && leaf.size() < count; candidate++) begin
            bit clear;
            clear = node_set(node_key(1'b0, domain[9:0], 3'd0, 20'(candidate))) == set_index;
            for (int height = 1; height < 5; height++) begin
                if (node_set(path_node(domain, candidate * 8, height)) == set_index
                    || node_set(path_node(domain, candidate * 8, height)) == avoid) begin
                    clear = 0;
                end
            end
            if (clear) begin
                leaf.push_back(candidate);
            end
        end
    endfunction

    // A node installed by a walk, with no lookup of its own, counts as used. Its only child leaves,
    // then a fifth line comes into its set and must take another way. The node is a subtree root
    // that was written back, so a second read of it would show at the memory.
    task automatic case_install_kept(logic [5:0] set_index);
        int domain;
        int child_k;
        logic [33:0] root;
        logic [5:0] child_set;
        int lines [$];
        int crowd [$];
        longint reads;
        bit evicted;
        domain = -1;
        for (int candidate = 600; candidate < 1000 && domain < 0; candidate++) begin
            if (node_set(path_node(candidate, 0, 1)) == set_index) begin
                domain = candidate;
            end
        end
        root = path_node(domain, 0, 1);
        create(domain, 2, 57);
        request(OP_INC, domain, 3, '0);
        touch(domain, 3);
        evict_node(root, evicted);

        // Four scratch leaves fill the set, each used once more in order
        child_k = 8 * 5 + 1;
        child_set = node_set(path_node(domain, child_k, 0));
        leaves_in_set(96, set_index, child_set, 5, lines);
        create(96, 5, 52);
        for (int way = 0; way < 4; way++) begin
            request(OP_FETCH, 96, lines[way] * 8, '0);
        end
        for (int way = 0; way < 4; way++) begin
            request(OP_FETCH, 96, lines[way] * 8 + 1, '0);
        end

        // The subtree root comes in for a child in another set, then the child is pushed out
        reads = u_memory.read_count(root);
        request(OP_FETCH, domain, child_k, '0);
        if (u_memory.read_count(root) == reads) begin
            fail($sformatf("set %0d: subtree root %h was not read for its child", set_index, root));
        end
        leaves_in_set(86, child_set, set_index, 8, crowd);
        create(86, 5, 58);
        for (int round = 0; round < 2; round++) begin
            foreach (crowd[index]) begin
                request(OP_FETCH, 86, crowd[index] * 8 + round, '0);
            end
        end
        create(86, 5, 58);

        // A fifth line for the set, then the child again: its parent must still be cached
        request(OP_FETCH, 96, lines[4] * 8, '0);
        reads = u_memory.read_count(root);
        request(OP_FETCH, domain, child_k, '0);
        if (u_memory.read_count(root) != reads) begin
            fail($sformatf("set %0d: subtree root %h, installed last, was the next victim", set_index, root));
        end
    endtask

    task automatic wait_accepted(longint id);
        while (last_accepted_id < id) begin
            @(posedge core_clk);
        end
    endtask

    // An INC that waits in the queue, for a walk or for a way, then a FETCH of its leaf after a gap
    task automatic case_queued_inc();
        int gaps [12];
        gaps = '{0, 1, 2, 3, 4, 6, 9, 14, 20, 30, 45, 65};
        create(92, 4, 25);
        create(93, 3, 26);

        // Four leaves written back and read again with a long memory latency, so their ways stay
        // pending while the INC's walk looks for one and gives its reservations back
        for (int slow = 0; slow < 2; slow++) begin
            int leaf;
            longint id;
            leaf = 40 + slow * 7;
            for (int way = 1; way <= 4; way++) begin
                request(OP_INC, 92, (leaf + 64 * way) * 8 + way, '0);
            end
            crowd_set(node_set(leaf_key(10'd92, 23'(leaf * 8))));
            settle(50);
            u_memory.read_latency = 400;
            for (int way = 1; way <= 4; way++) begin
                void'(send(OP_FETCH, 92, (leaf + 64 * way) * 8 + way, '0, CHECK_EXACT));
            end
            id = send(OP_INC, 92, leaf * 8 + 5, '0, CHECK_EXACT);
            wait_accepted(id);
            repeat (1 + slow * 20) @(posedge core_clk);
            void'(send(OP_FETCH, 92, leaf * 8 + 5, '0, CHECK_EXACT));
            void'(send(OP_INC, 92, leaf * 8 + 5, '0, CHECK_EXACT));
            void'(send(OP_FETCH, 92, leaf * 8 + 6, '0, CHECK_EXACT));
            drain();
            u_memory.read_latency = 40;
        end
        foreach (gaps[round]) begin
            int leaf;
            longint id;
            leaf = (round * 5 + 1) % 64;

            // Four walks whose leaves take every way of the INC's set, and walks of another domain
            for (int way = 1; way <= 4; way++) begin
                void'(send(OP_FETCH, 92, (leaf + 64 * way) * 8 + way, '0, CHECK_EXACT));
            end
            for (int walk = 0; walk < 6; walk++) begin
                void'(send(OP_FETCH, 93, ((round * 7 + walk * 11) % 64) * 8 + walk, '0, CHECK_EXACT));
            end
            id = send(OP_INC, 92, leaf * 8 + 5, '0, CHECK_EXACT);
            wait_accepted(id);
            repeat (gaps[round]) @(posedge core_clk);
            void'(send(OP_FETCH, 92, leaf * 8 + 5, '0, CHECK_EXACT));
            void'(send(OP_INC, 92, leaf * 8 + 5, '0, CHECK_EXACT));
            void'(send(OP_FETCH, 92, leaf * 8 + 6, '0, CHECK_EXACT));
            drain();
            if (round % 4 == 3) begin
                create(92, 4, 25);
                create(93, 3, 26);
            end
        end
    endtask

    // A REPARENT to root + 1 accepted during the setup of a miss in its subtree root's set. Even
    // rounds leave the PLRU order at the dirty subtree root, so the miss evicts it and raises the
    // root before the REPARENT pins it. Odd rounds touch the subtree root last.
    task automatic case_root_overtaken();
        int reached;
        int refused;
        int lines [$];
        logic [5:0] set_index;
        logic [33:0] root_node;
        create(94, 1, 27);
        root_node = path_node(94, 0, 0);
        set_index = node_set(root_node);
        leaves_in_set(95, set_index, set_index, 4, lines);
        reached = 0;
        refused = 0;
        for (int round = 0; round < 8; round++) begin
            logic [55:0] root_before;
            logic [55:0] wanted;
            logic [55:0] kept;
            int writes;
            int status;
            longint id;
            longint miss;
            longint accepted;

            // Subtree root dirty, three more lines in its set
            create(95, 5, 28);
            if (round % 2 == 0) begin
                request(OP_INC, 94, round % 8, '0);
            end
            for (int line = 0; line < 3; line++) begin
                request(OP_FETCH, 95, lines[line] * 8, '0);
            end

            // Touching the second line again leaves the order at the subtree root, whichever way it holds
            if (round % 2 == 0) begin
                request(OP_FETCH, 95, lines[1] * 8 + 1, '0);
            end else begin
                request(OP_INC, 94, round % 8, '0);
            end
            root_before = reference.root_floor(94);
            wanted = root_before + 56'd1;
            kept = reference.root_set[94];
            writes = write_parent.exists(root_node) ? write_parent[root_node].size() : 0;

            // A fourth line misses. The REPARENT follows 8 cycles later, once the miss's setup has
            // started, because a packet that reaches an idle walker beside a queued setup goes first.
            miss = send(OP_FETCH, 95, lines[3] * 8, '0, CHECK_EXACT);
            wait_accepted(miss);
            repeat (8) @(posedge core_clk);
            id = send(OP_REPARENT, 94, 0, {29'd0, wanted}, CHECK_NONE);
            void'(send(OP_FETCH, 95, lines[0] * 8 + 2, '0, CHECK_EXACT));
            wait_accepted(id);
            accepted = core_cycle;
            wait_result(id);
            status = result_status[id];
            settle(50);

            // Writes of the subtree root sealed under the wanted root or above
            begin
                int sealed;
                int sealed_before;
                bit overtaken;
                sealed = 0;
                sealed_before = 0;
                overtaken = 0;
                for (int entry = writes; write_parent.exists(root_node) && entry < write_parent[root_node].size(); entry++) begin
                    if (write_parent[root_node][entry] >= wanted) begin
                        sealed++;
                        if (write_parent[root_node][entry] != wanted) begin
                            sealed_before++;
                        end
                        if (write_cycle[root_node][entry] >= accepted) begin
                            overtaken = 1;
                        end
                    end
                end
                if (status == STATUS_REFUSED) begin
                    refused++;
                    reference.root_set[94] = kept;
                    if (sealed == 0) begin
                        fail($sformatf("REPARENT to %0d refused while the root was %0d", wanted, reference.root_floor(94)));
                    end
                    if (overtaken) begin
                        reached++;
                    end
                end else if (status == STATUS_OK) begin
                    reference.root_set[94] = wanted;
                    if (result_value[id] != wanted || sealed != 1 || sealed_before != 0) begin
                        fail($sformatf("REPARENT to %0d answered %0d, with %0d writes of its subtree root sealed at or above it",
                                       wanted, result_value[id], sealed));
                    end
                end else begin
                    fail($sformatf("REPARENT to %0d answered %s", wanted, status_name(status)));
                end
            end
            drain();
            request(OP_FETCH, 94, round % 8, '0);
        end
        $display("bench: %0d of 8 REPARENTs refused, %0d overtaken by their own root", refused, reached);
        if (reached == 0) begin
            fail("no REPARENT was overtaken by its root");
        end
    endtask

    // Bounds on the cases below, well above the slowest correct answer
    localparam int CASE_LIMIT = 3000;
    localparam int SLOW_READ_CYCLES = 600;
    localparam int SLOW_CASE_LIMIT = 6000;

    // A case that finds the block stuck, or answering so that the reference no longer holds, ends
    // with a core reset so that the next case starts clean
    task automatic abandon_case();
        send_queue.delete();
        u_memory.read_latency = 40;
        u_memory.read_latency_max = 0;
        u_memory.address_ready_percent = 100;
        u_memory.corrupt_mask.delete();
        u_memory.read_error.delete();
        u_memory.read_error_once.delete();
        reset_at_phase(1, 0);
    endtask

    task automatic wait_answers(longint ids [$], int limit, output bit answered);
        longint started;
        started = core_cycle;
        answered = 0;
        while (!answered && core_cycle - started < limit) begin
            @(posedge core_clk);
            answered = 1;
            foreach (ids[index]) begin
                if (!result_status.exists(ids[index])) begin
                    answered = 0;
                end
            end
        end
    endtask

    task automatic ask(int opcode, int domain, int k, logic [84:0] payload, int check, int limit,
                       output longint id, output bit answered);
        id = send(opcode, domain, k, payload, check);
        wait_answers('{id}, limit, answered);
        if (!answered) begin
            fail($sformatf("%s of domain %0d k %0d payload %h unanswered after %0d cycles, req_ready %b: every accepted request gets exactly one response",
                           opcode_name(opcode), domain, k, payload, limit, req_ready));
        end
    endtask

    // A REPARENT whose read of its subtree root fails its MAC check (fault 0), returns SLVERR once
    // (fault 1) or on every read (fault 2) is answered INTEGRITY or BUS and changes nothing. The
    // FETCH of another domain offered right behind it is taken and answered.
    task automatic case_reparent_fetch_fails(int fault);
        string what;
        int expected;
        logic [33:0] root;
        logic [55:0] kept;
        logic [511:0] mask;
        longint reparent;
        longint other;
        longint id;
        longint reads;
        bit evicted;
        bit answered;
        what = (fault == 0) ? "fails its MAC check" : (fault == 1) ? "returns SLVERR once" : "returns SLVERR on every read";
        expected = (fault == 0) ? STATUS_INTEGRITY : STATUS_BUS;
        root = path_node(77, 0, 2);
        create(77, 3, 9);
        create(78, 1, 10);
        request(OP_INC, 77, 5, '0);
        request(OP_FETCH, 78, 3, '0);
        touch(77, 5);
        evict_node(root, evicted);
        if (!evicted) begin
            abandon_case();
            return;
        end

        // Subtree root spoilt in memory
        if (fault == 0) begin
            mask = '0;
            mask[448] = 1'b1;
            u_memory.corrupt_mask[root] = mask;
        end else if (fault == 1) begin
            u_memory.read_error_once[root] = 1;
        end else begin
            u_memory.read_error[root] = 1;
        end
        kept = reference.root_set[77];
        reads = u_memory.read_count(root);
        reparent = send(OP_REPARENT, 77, 0, {29'd0, 56'd1 << 30}, CHECK_NONE);
        other = send(OP_FETCH, 78, 3, '0, CHECK_EXACT);
        wait_answers('{reparent, other}, CASE_LIMIT, answered);
        if (!result_status.exists(reparent)) begin
            fail($sformatf("REPARENT of domain 77 whose subtree root %s unanswered after %0d cycles, %0d reads of that node, the FETCH of domain 78 behind it %s, req_ready %b: every accepted request gets exactly one response",
                           what, CASE_LIMIT, u_memory.read_count(root) - reads,
                           (last_accepted_id >= other) ? "taken" : "never taken", req_ready));
            abandon_case();
            return;
        end
        if (u_memory.read_count(root) == reads) begin
            fail($sformatf("REPARENT of domain 77 did not read its subtree root %h", root));
        end
        if (result_status[reparent] != expected) begin
            fail($sformatf("REPARENT of domain 77 whose subtree root %s gave %s %0d after %0d reads of that node, expected %s: a failed MAC check on the request's path gives INTEGRITY, an SLVERR gives BUS, and the request has no effect",
                           what, status_name(result_status[reparent]), result_value[reparent],
                           u_memory.read_count(root) - reads, status_name(expected)));
            abandon_case();
            return;
        end
        reference.root_set[77] = kept;
        if (!answered) begin
            fail($sformatf("FETCH of domain 78 offered behind the failed REPARENT of domain 77 %s after %0d cycles: every accepted request gets exactly one response",
                           (last_accepted_id >= other) ? "unanswered" : "not taken", CASE_LIMIT));
            abandon_case();
            return;
        end

        // A new walk while the node is still spoilt, then one after it is repaired, finds the old root
        if (fault != 1) begin
            reads = u_memory.read_count(root);
            ask(OP_FETCH, 77, 5, '0, CHECK_NONE, CASE_LIMIT, id, answered);
            if (!answered) begin
                abandon_case();
                return;
            end
            if (result_status[id] != expected || u_memory.read_count(root) == reads) begin
                fail($sformatf("FETCH of domain 77 while its subtree root %s gave %s after %0d reads of that node, expected %s from a new walk",
                               what, status_name(result_status[id]), u_memory.read_count(root) - reads, status_name(expected)));
            end
        end
        u_memory.corrupt_mask.delete(root);
        u_memory.read_error.delete(root);
        reads = u_memory.read_count(root);
        ask(OP_FETCH, 77, 5, '0, CHECK_EXACT, CASE_LIMIT, id, answered);
        if (answered && u_memory.read_count(root) == reads) begin
            fail("FETCH of domain 77 after the failed REPARENT did not read its subtree root again: the failing walk's lines must be dropped");
        end
        $display("bench: REPARENT whose subtree root %s gave %s", what, status_name(result_status[reparent]));
    endtask

    // A REPARENT is answered from its subtree root S alone: when S reads and verifies, a read error
    // (fault 0) or a failed MAC check (fault 1) of leaf (0,0) below it, on the walk that fetches S,
    // does not concern it, at any read and pad latency. Reads take read_low to read_high mem_clk
    // cycles from this REPARENT on, pads 2 to 6 core cycles and B responses 5 to 30.
    task automatic case_reparent_failure_below(int fault, int read_low, int read_high);
        string what;
        logic [33:0] leaf;
        logic [33:0] nodes [5];
        logic [511:0] mask;
        longint reparent;
        longint id;
        longint reads;
        bit evicted;
        bit answered;
        if (fault == 0) begin
            what = "SLVERR on every read of leaf (0,0)";
        end else begin
            what = "leaf (0,0) failing its MAC check";
        end
        what = $sformatf("%s, reads after %0d to %0d mem_clk cycles", what, read_low, read_high);
        leaf = path_node(81, 0, 0);
        nodes[0] = leaf;
        nodes[1] = path_node(81, 72, 0);
        nodes[2] = path_node(81, 0, 1);
        nodes[3] = path_node(81, 72, 1);
        nodes[4] = path_node(81, 0, 2);
        create(81, 3, 9);
        request(OP_INC, 81, 0, '0);
        request(OP_INC, 81, 72, '0);
        touch(81, 0);
        touch(81, 72);
        foreach (nodes[index]) begin
            evict_node(nodes[index], evicted);
            if (!evicted) begin
                abandon_case();
                return;
            end
        end

        // The leaf spoilt in memory; S and node (1,0) read normally
        if (fault == 0) begin
            u_memory.read_error[leaf] = 1;
        end else begin
            mask = '0;
            mask[448] = 1'b1;
            u_memory.corrupt_mask[leaf] = mask;
        end
        u_memory.read_latency = read_low;
        u_memory.read_latency_max = read_high;
        u_memory.write_latency = 5;
        u_memory.write_latency_max = 30;
        u_aes.latency_min = 2;
        u_aes.latency_max = 6;
        reads = u_memory.read_count(nodes[4]);
        reparent = send(OP_REPARENT, 81, 0, {29'd0, 56'd1 << 31}, CHECK_EXACT);
        wait_answers('{reparent}, SLOW_CASE_LIMIT, answered);
        u_memory.read_latency = 40;
        u_memory.read_latency_max = 0;
        u_memory.write_latency = 20;
        u_memory.write_latency_max = 0;
        u_aes.latency_min = 4;
        u_aes.latency_max = 12;
        if (!answered) begin
            fail($sformatf("REPARENT of domain 81 with %s unanswered after %0d cycles: every accepted request gets exactly one response",
                           what, SLOW_CASE_LIMIT));
            abandon_case();
            return;
        end
        if (u_memory.read_count(nodes[4]) == reads) begin
            fail($sformatf("REPARENT of domain 81 did not read its subtree root %h", nodes[4]));
        end
        if (result_status[reparent] != STATUS_OK) begin
            fail($sformatf("REPARENT of domain 81 with %s gave %s %0d, expected OK: a failure below the subtree root does not concern a REPARENT",
                           what, status_name(result_status[reparent]), result_value[reparent]));
            abandon_case();
            return;
        end

        // Under the new root the spoilt leaf still fails, and reads back once repaired
        ask(OP_FETCH, 81, 0, '0, CHECK_NONE, CASE_LIMIT, id, answered);
        if (!answered) begin
            abandon_case();
            return;
        end
        if (result_status[id] != ((fault == 0) ? STATUS_BUS : STATUS_INTEGRITY)) begin
            fail($sformatf("FETCH of domain 81 k 0 with %s gave %s after the REPARENT, expected %s",
                           what, status_name(result_status[id]), status_name((fault == 0) ? STATUS_BUS : STATUS_INTEGRITY)));
        end
        u_memory.read_error.delete(leaf);
        u_memory.corrupt_mask.delete(leaf);
        request(OP_FETCH, 81, 0, '0);
        request(OP_FETCH, 81, 72, '0);
        $display("bench: REPARENT with %s gave %s", what, status_name(result_status[reparent]));
    endtask

    // REPARENT values from the root limit up are refused. Below it the root rises past the REPARENT
    // value as the subtree root is written back, and the counter reads back unchanged.
    task automatic case_root_limit();
        logic [33:0] root;
        logic [55:0] values [3];
        logic [55:0] parent;
        longint id;
        longint reads;
        int expected;
        bit evicted;
        bit answered;
        values = '{COUNTER_MAX, ROOT_LIMIT, ROOT_LIMIT - 56'd1};
        root = path_node(95, 0, 1);
        create(95, 2, 28);
        request(OP_INC, 95, 5, '0);
        foreach (values[index]) begin
            expected = (values[index] < ROOT_LIMIT) ? STATUS_OK : STATUS_REFUSED;
            ask(OP_REPARENT, 95, 0, {29'd0, values[index]}, CHECK_NONE, CASE_LIMIT, id, answered);
            if (!answered) begin
                abandon_case();
                return;
            end
            if (result_status[id] != expected || (expected == STATUS_OK && result_value[id] != values[index])) begin
                fail($sformatf("REPARENT of domain 95 to %h gave %s %h, expected %s: r must be below 2^55 (%h), so that the root never wraps",
                               values[index], status_name(result_status[id]), result_value[id],
                               status_name(expected), ROOT_LIMIT));
                abandon_case();
                return;
            end
        end

        // Leaf and subtree root written back, then read again
        request(OP_INC, 95, 5, '0);
        touch(95, 5);
        reads = u_memory.read_count(root);
        evict_node(root, evicted);
        if (!evicted) begin
            abandon_case();
            return;
        end
        parent = write_parent[root][write_parent[root].size() - 1];
        if (parent < ROOT_LIMIT - 56'd1) begin
            fail($sformatf("subtree root of domain 95 written back under root %h after a REPARENT to %h: the root wrapped",
                           parent, ROOT_LIMIT - 56'd1));
        end
        ask(OP_FETCH, 95, 5, '0, CHECK_NONE, CASE_LIMIT, id, answered);
        if (!answered) begin
            abandon_case();
            return;
        end
        if (u_memory.read_count(root) == reads) begin
            fail("FETCH of domain 95 did not read its subtree root back");
        end
        if (result_status[id] != STATUS_OK || result_value[id] != reference.counter(95, 5)) begin
            fail($sformatf("FETCH of domain 95 k 5 read back through a root near the limit gave %s %0d, expected OK %0d",
                           status_name(result_status[id]), result_value[id], reference.counter(95, 5)));
        end
    endtask

    // Nine slow misses of domain 641 hold every walk. A FETCH of domain 321 waits for a walk and a
    // CREATE or KEY of 321 is accepted right behind it. The FETCH must be answered first, and under
    // the old configuration its counter is in range.
    task automatic case_config_behind_fetch(int opcode);
        int groups [3];
        int slow [$];
        longint ids [$];
        longint fetch;
        longint change;
        longint started;
        int waiting;
        bit answered;
        groups = '{0, 16, 24};
        create(641, 4, 40);
        create(321, 7, 41);

        // Four dirty leaves in each of three sets, pushed out by four clean ones, so that the slow
        // walks find clean victims and need no write-back
        foreach (groups[group]) begin
            for (int way = 0; way < 8; way++) begin
                request((way < 4) ? OP_INC : OP_FETCH, 641, (groups[group] + 64 * way) * 8 + group, '0);
            end
        end
        settle(50);
        foreach (groups[group]) begin
            int taken;
            taken = 0;
            for (int way = 0; way < 4; way++) begin
                logic [33:0] leaf;
                leaf = leaf_key(10'd641, 23'((groups[group] + 64 * way) * 8));
                if (taken < 3 && u_memory.write_count(leaf) > 0 && u_memory.written_since_read(leaf)) begin
                    slow.push_back((groups[group] + 64 * way) * 8 + group);
                    taken++;
                end
            end
        end
        if (slow.size() != 9) begin
            fail($sformatf("only %0d leaves of domain 641 were written back where nine were needed", slow.size()));
            return;
        end

        u_memory.read_latency = SLOW_READ_CYCLES;
        foreach (slow[index]) begin
            ids.push_back(send(OP_FETCH, 641, slow[index], '0, CHECK_EXACT));
        end
        fetch = send(OP_FETCH, 321, 262149, '0, CHECK_EXACT);
        if (opcode == OP_CREATE) begin
            change = send(OP_CREATE, 321, 0, {75'd0, 6'd42, 4'd6}, CHECK_EXACT);
        end else begin
            change = send(OP_KEY, 321, 0, 85'd42, CHECK_EXACT);
        end
        started = core_cycle;
        while (last_accepted_id < fetch && core_cycle - started < SLOW_CASE_LIMIT) begin
            @(posedge core_clk);
        end
        waiting = 0;
        foreach (ids[index]) begin
            if (!result_status.exists(ids[index])) begin
                waiting++;
            end
        end
        wait_answers('{fetch, change}, SLOW_CASE_LIMIT, answered);
        u_memory.read_latency = 40;
        if (!answered) begin
            fail($sformatf("FETCH of domain 321 and the %s behind it not both answered after %0d cycles: every accepted request gets exactly one response",
                           opcode_name(opcode), SLOW_CASE_LIMIT));
            abandon_case();
            return;
        end
        if (waiting < 8) begin
            fail($sformatf("FETCH of domain 321 accepted while only %0d slow misses held walks, so it did not wait for a walk", waiting));
        end
        if (result_rank[change] < result_rank[fetch]) begin
            fail($sformatf("%s of domain 321 answered before the FETCH of domain 321 accepted ahead of it: a %s takes effect only after every earlier request of its domain has been answered",
                           opcode_name(opcode), opcode_name(opcode)));
        end
        drain();
    endtask

    // Bounded wait on the requests of a case. One left unanswered breaks the rule that every
    // accepted request gets exactly one response, and a core reset then clears the block for the
    // cases that follow.
    task automatic expect_answers(longint ids [$], int limit, string what, output bit answered);
        longint started;
        started = core_cycle;
        answered = 0;
        while (!answered && core_cycle - started <= limit) begin
            @(posedge core_clk);
            answered = 1;
            foreach (ids[index]) begin
                if (!result_status.exists(ids[index])) begin
                    answered = 0;
                end
            end
        end
        if (answered) begin
            return;
        end
        for (int tag = 0; tag < 64; tag++) begin
            if (slots[tag].busy && slots[tag].id inside {ids}) begin
                fail($sformatf("%s: %s domain %0d k %0d (tag %0d) unanswered %0d cycles after its acceptance, but every accepted request gets exactly one response",
                               what, opcode_name(slots[tag].opcode), slots[tag].domain, slots[tag].k, tag,
                               core_cycle - slots[tag].accept_cycle));
            end
        end
        staged_valid = 0;
        rsp_ready_percent = 100;
        u_memory.write_latency = 20;
        u_memory.write_latency_max = 0;
        u_aes.latency_min = 4;
        u_aes.latency_max = 12;
        abandon_case();
    endtask

    // Walks finish while the response queue is full, each while the sequencer streams the probes of
    // the next walk. Every miss installs its leaf and the node above it as zero lines, which puts its
    // replay right inside those probes. Hits to other leaves fill the queue around the misses.
    task automatic case_full_queue_replay();
        longint ids [$];
        bit answered;
        create(30, 2, 40);
        create(31, 8, 41);
        for (int leaf = 0; leaf < 8; leaf++) begin
            void'(send(OP_FETCH, 30, leaf * 8, '0, CHECK_EXACT));
        end
        request(OP_FETCH, 31, 0, '0);
        settle(20);
        rsp_ready_percent = 0;
        repeat (4) @(posedge core_clk);
        for (int leaf = 0; leaf < 7; leaf++) begin
            ids.push_back(send(OP_FETCH, 30, leaf * 8 + 1, '0, CHECK_EXACT));
        end
        for (int leaf = 8; leaf <= 32; leaf += 8) begin
            ids.push_back(send(OP_FETCH, 31, leaf * 8, '0, CHECK_EXACT));
        end
        ids.push_back(send(OP_FETCH, 30, 7 * 8 + 1, '0, CHECK_EXACT));
        repeat (150) @(posedge core_clk);
        rsp_ready_percent = 100;
        expect_answers(ids, 1000, "replays behind a full response queue", answered);
    endtask

    // Four depth-2 domains hold every way of their subtree roots' set, each line with a cached leaf.
    // A FETCH reads a written-back leaf below the first of them, and an INC of a fifth domain then
    // needs a way in that set. Its search meets the pending leaf and gives up in the cycles in which
    // that leaf's walk, the last one in flight, finishes.
    task automatic case_retry_after_finish();
        int domains [5];
        int single;
        logic [33:0] leaf;
        longint ids [$];
        bit answered;
        domains = '{5, 65, 141, 201, 277};
        single = 336;
        leaf = path_node(domains[0], 8, 0);
        foreach (domains[index]) begin
            if (node_set(path_node(domains[index], 0, 1)) != node_set(path_node(domains[0], 0, 1))) begin
                fail($sformatf("domain %0d has its subtree root outside the shared set", domains[index]));
            end
            create(domains[index], 2, 30 + index);
        end
        create(single, 1, 35);
        for (int index = 0; index < 4; index++) begin
            request(OP_FETCH, domains[index], 0, '0);
        end

        // Leaf 1 of the first domain pushed out of its set dirty by three others and a depth-1 domain
        request(OP_INC, domains[0], 8, '0);
        for (int index = 1; index < 4; index++) begin
            request(OP_FETCH, domains[index], 8, '0);
        end
        request(OP_FETCH, single, 0, '0);
        settle(20);
        if (u_memory.write_count(leaf) == 0) begin
            fail($sformatf("leaf %h was not written back to set up the late retry", leaf));
        end

        u_memory.read_latency = 5;
        ids.push_back(send(OP_FETCH, domains[0], 9, '0, CHECK_EXACT));
        ids.push_back(send(OP_INC, domains[4], 3, '0, CHECK_EXACT));
        expect_answers(ids, 1500, "walk put back after the last finish", answered);
        u_memory.read_latency = 40;
        if (answered) begin
            if (u_memory.read_count(leaf) == 0) begin
                fail($sformatf("leaf %h was not read back for the late retry", leaf));
            end
            ids.delete();
            ids.push_back(send(OP_FETCH, domains[4], 3, '0, CHECK_EXACT));
            ids.push_back(send(OP_FETCH, domains[1], 8, '0, CHECK_EXACT));
            expect_answers(ids, 1500, "traffic after the late retry", answered);
        end
    endtask

    // Two FETCHes of spilled domains whose top leaves share a set. Three ways there hold lines
    // without children and the fourth a subtree root with two leaves below it, and the replacement
    // order points at that root. Reads take one mem_clk cycle and pads two core_clk cycles, so each
    // top leaf arrives just before the other walk chooses its way.
    task automatic case_top_leaf_pair();
        int first;
        int second;
        logic [5:0] set_index;
        longint ids [$];
        bit answered;
        first = 537;
        second = 793;
        set_index = node_set(top_node(first, 0));
        if (node_set(top_node(second, 0)) != set_index || node_set(path_node(38, 0, 0)) != set_index
            || node_set(path_node(98, 0, 0)) != set_index || node_set(path_node(174, 0, 0)) != set_index
            || node_set(path_node(55, 0, 1)) != set_index) begin
            fail($sformatf("the lines of the top leaf pair are not all in set %0d", set_index));
        end
        u_memory.read_latency = 1;
        u_memory.write_latency = 1;
        u_memory.write_latency_max = 60;
        u_aes.latency_min = 2;
        u_aes.latency_max = 2;

        // The two domains first in the root store, spilled by the 129th and 130th
        create(first, 1, 1);
        create(second, 1, 2);
        create(38, 1, 3);
        create(98, 1, 4);
        create(174, 1, 5);
        create(55, 2, 6);
        for (int number = 0; number < 124; number++) begin
            void'(send(OP_CREATE, 300 + number, 0, {75'd0, 6'd7, 4'd1}, CHECK_EXACT));
            throttle(4);
        end
        drain();

        // The set filled in an order that writes both top leaves back
        request(OP_FETCH, 38, 0, '0);
        request(OP_FETCH, 55, 0, '0);
        request(OP_FETCH, 55, 8, '0);
        request(OP_FETCH, 38, 1, '0);
        request(OP_FETCH, 98, 0, '0);
        request(OP_FETCH, 38, 2, '0);
        request(OP_FETCH, 174, 0, '0);
        settle(20);
        if (u_memory.write_count(top_node(first, 0)) == 0 || u_memory.write_count(top_node(second, 0)) == 0) begin
            fail($sformatf("top leaves %h and %h were not both written back", top_node(first, 0), top_node(second, 0)));
        end

        ids.push_back(send(OP_FETCH, first, 0, '0, CHECK_EXACT));
        ids.push_back(send(OP_FETCH, second, 0, '0, CHECK_EXACT));
        expect_answers(ids, 1500, "top leaves of one set", answered);
        u_memory.read_latency = 40;
        u_memory.write_latency = 20;
        u_memory.write_latency_max = 0;
        u_aes.latency_min = 4;
        u_aes.latency_max = 12;
    endtask

    // Two FETCHes of spilled domains whose top leaves share their parent, with the leaves and the
    // parent written back. The first walk reserves both top nodes, so the second finds the parent
    // pending and waits. Back in its own setup, the first must spill the next root, whose top leaf
    // is the second walk's, so it waits too. Neither walk has finished in the meantime.
    task automatic case_retry_on_top_phase();
        int first;
        int second;
        int resident;
        logic [33:0] evicted [3];
        longint ids [$];
        bit answered;
        first = 64;
        second = 68;
        resident = 69;
        evicted[0] = top_node(first, 0);
        evicted[1] = top_node(second, 0);
        evicted[2] = top_node(first, 1);
        if (top_node(second, 1) != evicted[2] || top_node(resident, 0) != evicted[1]) begin
            fail("the top nodes of the retry case are not shared as intended");
        end

        // The two domains first in the root store, spilled by the 129th and 130th, and the next
        // root to spill under the second one's top leaf
        create(first, 1, 1);
        create(second, 1, 2);
        create(resident, 1, 3);
        for (int number = 0; number < 127; number++) begin
            void'(send(OP_CREATE, 300 + number, 0, {75'd0, 6'd7, 4'd2}, CHECK_EXACT));
            throttle(4);
        end
        drain();

        // Leaves of resident domains pushed through the sets of both top leaves, then their parent's
        foreach (evicted[node]) begin
            int taken;
            taken = 0;
            for (int domain = 300; domain < 427 && taken < 6; domain++) begin
                for (int leaf = 0; leaf < 8 && taken < 6; leaf++) begin
                    if (node_set(path_node(domain, leaf * 8, 0)) == node_set(evicted[node])
                        && node_set(path_node(domain, 0, 1)) != node_set(evicted[node])) begin
                        request(OP_FETCH, domain, leaf * 8, '0);
                        taken++;
                    end
                end
            end
        end
        settle(20);
        foreach (evicted[node]) begin
            if (u_memory.write_count(evicted[node]) == 0) begin
                fail($sformatf("top node %h was not written back for the retry case", evicted[node]));
            end
        end

        ids.push_back(send(OP_FETCH, first, 0, '0, CHECK_EXACT));
        ids.push_back(send(OP_FETCH, second, 0, '0, CHECK_EXACT));
        expect_answers(ids, 1500, "walks waiting on each other's top leaves", answered);
    endtask

    // Misses of a domain that wait for a walk when its REPARENT is taken are held until the root
    // swap commits. Eight walks of the domain fill the walker, so the REPARENT waits for them while
    // the two misses behind them move to the held list as walks free. The misses then walk again
    // and must leave after the REPARENT, in acceptance order, with the counters written back before.
    task automatic case_reparent_held();
        longint held [$];
        longint ids [$];
        longint reparent;
        bit evicted;
        bit answered;
        create(96, 3, 29);

        // Two counters of leaf 8 raised and written back
        request(OP_INC, 96, 65, '0);
        request(OP_INC, 96, 65, '0);
        request(OP_INC, 96, 66, '0);
        evict_node(leaf_key(10'd96, 23'd64), evicted);
        if (!evicted) begin
            abandon_case();
            return;
        end
        settle(20);

        // Eight walks, then two misses of leaf 8 and the REPARENT right behind them
        for (int walk = 0; walk < 8; walk++) begin
            ids.push_back(send(OP_FETCH, 96, walk * 8 + 3, '0, CHECK_EXACT));
        end
        held.push_back(send(OP_FETCH, 96, 65, '0, CHECK_EXACT));
        held.push_back(send(OP_FETCH, 96, 66, '0, CHECK_EXACT));
        reparent = send(OP_REPARENT, 96, 0, {29'd0, reference.root_floor(96) + 56'h100}, CHECK_EXACT);
        ids.push_back(held[0]);
        ids.push_back(held[1]);
        ids.push_back(reparent);
        expect_answers(ids, CASE_LIMIT, "misses queued behind eight walks and a REPARENT of their domain", answered);
        if (!answered) begin
            return;
        end
        foreach (held[index]) begin
            if (result_rank[held[index]] < result_rank[reparent]) begin
                fail($sformatf("FETCH of domain 96 k %0d, queued for a walk when the REPARENT was taken, answered before it: such a request waits until the root swap commits",
                               65 + index));
            end
        end
        if (result_rank[held[1]] < result_rank[held[0]]) begin
            fail("FETCHes of one leaf of domain 96 released after a REPARENT answered out of acceptance order");
        end

        // No second answer, and the leaf reads the same under the new root
        settle(50);
        request(OP_FETCH, 96, 65, '0);
        request(OP_INC, 96, 66, '0);
    endtask

    // Clocks
    initial begin
        if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
            core_period_ns = 1.0;
        end
        forever begin
            #(core_period_ns / 2.0);
            core_clk = ~core_clk;
        end
    end

    initial begin
        #(MEM_FIRST_EDGE);
        forever begin
            #(mem_period_ns / 2.0);
            mem_clk = ~mem_clk;
        end
    end

    // Watchdog
    initial begin
        real limit_us;
        if (!$value$plusargs("limit_us=%f", limit_us)) begin
            limit_us = 400.0;
        end
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run still going after %0.0f us", limit_us));
        finish_run();
    end

    // No progress while work is outstanding
    longint last_progress_cycle = 0;
    longint progress_marker = 0;

    always @(posedge core_clk) begin
        if (accepted_count + response_count != progress_marker || !core_rst_n
            || (send_queue.size() == 0 && !staged_valid && busy_count() == 0)) begin
            progress_marker = accepted_count + response_count;
            last_progress_cycle = core_cycle;
        end else if (core_cycle - last_progress_cycle > STALL_LIMIT) begin
            fail($sformatf("no request taken and no response for %0d cycles: %0d outstanding, %0d waiting to be sent, req_ready %b",
                           STALL_LIMIT, busy_count(), send_queue.size() + staged_valid, req_ready));
            $display("bench: memory idle %b (last activity at mem cycle %0d of %0d), pads idle %b (last at %0d), aes_req_valid %b, arvalid %b awvalid %b wvalid %b",
                     u_memory.idle(), u_memory.last_activity, u_memory.cycle, u_aes.idle(), u_aes.last_activity,
                     aes_req_valid, axi_arvalid, axi_awvalid, axi_wvalid);
            for (int tag = 0; tag < 64; tag++) begin
                if (slots[tag].busy) begin
                    $display("bench: outstanding tag %0d: %s domain %0d k %0d accepted at cycle %0d",
                             tag, opcode_name(slots[tag].opcode), slots[tag].domain, slots[tag].k, slots[tag].accept_cycle);
                end
            end
            finish_run();
        end
    end

    always @(posedge core_clk) begin
        if (errors > 20) begin
            $display("BENCH FAIL: stopping after %0d errors", errors);
            $finish(0);
        end
    end

    // Run
    initial begin
        $timeformat(-9, 1, " ns", 1);
        reference = new();
        for (int tag = 0; tag < 64; tag++) begin
            slots[tag].busy = 0;
        end
        for (int set_index = 0; set_index < 64; set_index++) begin
            set_size[set_index] = 0;
        end
        for (int domain = 0; domain < 1024; domain++) begin
            created_since_reset[domain] = 0;
            reparent_pending[domain] = 0;
            reparent_done[domain] = -1;
            domain_seen[domain] = 0;
            config_pending[domain] = 0;
        end
        for (int slot = 0; slot < 4; slot++) begin
            top_root[slot] = '0;
            top_root_image[slot] = '0;
        end
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("mac_lanes=%d", mac_lanes));
        debug = $test$plusargs("debug");
        leaf_order = $test$plusargs("leaf_order");
        grouped = $test$plusargs("grouped");
        void'($urandom(seed));
        u_aes.seed = seed;

        core_rst_n = 1'b0;
        mem_rst_n = 1'b0;
        wait_edges(RESET_CORE_CYCLES);
        // An access waits from the first cycle after reset
        void'(send(OP_FETCH, 1, 0, '0, CHECK_EXACT));
        #(0.1);
        core_rst_n = 1'b1;
        mem_rst_n = 1'b1;

        case (test_name)
            "basic": test_basic();
            "order": test_order();
            "reparent": test_reparent();
            "evict": test_evict();
            "integrity": test_integrity();
            "reset_core": test_reset_core();
            "reset_mem": test_reset_mem();
            "reset_sweep": test_reset_sweep();
            "workload": test_workload();
            "random": test_random();
            "cases": test_cases();
            "config_order": test_config_order();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        drain();
        finish_run();
    end

endmodule
