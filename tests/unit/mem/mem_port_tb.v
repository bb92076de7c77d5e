// Unit bench of witham_mem_port: random traffic, an AXI memory with random latency, and resets
`timescale 1ps / 1ps

module mem_port_tb;

    localparam KEYS = 16;
    localparam READ_ERROR_KEY = 15;
    localparam WRITE_ERROR_KEY = 14;

    reg core_clk = 1'b0;
    reg mem_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg mem_rst_n = 1'b0;
    reg traffic = 1'b0;
    reg failed = 1'b0;

    integer seed_value;
    integer core_reset_ps = 16000;
    integer mem_reset_ps = 20000;
    reg verbose = 1'b0;
    reg sweep = 1'b0;
    integer phase;
    integer mem_phase_ps;

    always #500 core_clk = ~core_clk;

    initial begin
        mem_phase_ps = $urandom % 1250;
        #(mem_phase_ps);
        forever #625 mem_clk = ~mem_clk;
    end

    // Reset synchronisers as at the top level
    wire core_rst_n_async;
    wire mem_rst_n_async;

    witham_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (1'b0),
        .rst_n_out (core_rst_n_async)
    );

    witham_reset_sync u_mem_reset (
        .clk       (mem_clk),
        .rst_n_in  (mem_rst_n),
        .test_mode (1'b0),
        .rst_n_out (mem_rst_n_async)
    );

    wire core_rst = ~core_rst_n_async;
    wire mem_rst = ~mem_rst_n_async;

    // Core side
    reg          rd_valid = 1'b0;
    wire         rd_ready;
    reg  [33:0]  rd_key = 34'd0;
    reg  [5:0]   rd_id = 6'd0;
    wire         rdd_valid;
    reg          rdd_ready = 1'b0;
    wire [5:0]   rdd_id;
    wire         rdd_beat;
    wire [255:0] rdd_data;
    wire         rdd_err;
    reg          wr_valid = 1'b0;
    wire         wr_ready;
    reg  [33:0]  wr_key = 34'd0;
    reg          wr_beat = 1'b0;
    reg  [255:0] wr_data = 256'd0;
    wire         wrd_valid;
    wire         wrd_err;
    wire         core_ready;

    // AXI side
    wire         axi_awvalid;
    reg          axi_awready = 1'b0;
    wire [3:0]   axi_awid;
    wire [39:0]  axi_awaddr;
    wire [7:0]   axi_awlen;
    wire [2:0]   axi_awsize;
    wire [1:0]   axi_awburst;
    wire         axi_wvalid;
    reg          axi_wready = 1'b0;
    wire [255:0] axi_wdata;
    wire [31:0]  axi_wstrb;
    wire         axi_wlast;
    reg          axi_bvalid = 1'b0;
    wire         axi_bready;
    reg  [1:0]   axi_bresp = 2'd0;
    wire         axi_arvalid;
    reg          axi_arready = 1'b0;
    wire [3:0]   axi_arid;
    wire [39:0]  axi_araddr;
    wire [7:0]   axi_arlen;
    wire [2:0]   axi_arsize;
    wire [1:0]   axi_arburst;
    reg          axi_rvalid = 1'b0;
    wire         axi_rready;
    reg  [255:0] axi_rdata = 256'd0;
    reg  [1:0]   axi_rresp = 2'd0;
    reg          axi_rlast = 1'b0;

    witham_mem_port dut (
        .core_clk         (core_clk),
        .core_rst         (core_rst),
        .core_rst_n_async (core_rst_n_async),
        .mem_clk          (mem_clk),
        .mem_rst          (mem_rst),
        .mem_rst_n_async  (mem_rst_n_async),
        .test_enable      (1'b0),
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
        .core_ready       (core_ready),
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
        .axi_bid          (4'd0),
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
        .axi_rid          (4'd0),
        .axi_rdata        (axi_rdata),
        .axi_rresp        (axi_rresp),
        .axi_rlast        (axi_rlast)
    );

    // Keys and lines
    function [33:0] key_of;
        input [3:0] index;
        begin
            key_of = {1'b0, 6'd0, index[3:2], 3'd1, 2'd0, index[1:0], 16'h5a00, index};
        end
    endfunction

    function [4:0] index_of;
        input [39:0] address;
        integer k;
        begin
            index_of = 5'd16;
            for (k = 0; k < KEYS; k = k + 1) begin
                if (address == {key_of(k), 6'd0}) begin
                    index_of = k;
                end
            end
        end
    endfunction

    function [511:0] random_line;
        input integer dummy;
        integer k;
        begin
            for (k = 0; k < 16; k = k + 1) begin
                random_line[32 * k +: 32] = $urandom;
            end
        end
    endfunction

    task fail;
        input [8 * 64 - 1:0] text;
        begin
            $display("BENCH FAIL at %0t ps: %0s", $time, text);
            failed = 1'b1;
        end
    endtask

    // Memory model
    reg [511:0] store [0:KEYS - 1];
    integer mem_cycle = 0;

    reg [4:0]   ar_queue [0:63];
    reg [511:0] ar_line [0:63];
    integer     ar_time [0:63];
    integer     ar_head = 0;
    integer     ar_tail = 0;
    integer     r_beat = 0;
    reg [4:0]   aw_queue [0:63];
    integer     aw_head = 0;
    integer     aw_tail = 0;
    reg [511:0] w_queue [0:63];
    integer     w_head = 0;
    integer     w_tail = 0;
    integer     w_beat = 0;
    reg [511:0] w_line;
    integer     b_time [0:63];
    reg [4:0]   b_key [0:63];
    integer     b_head = 0;
    integer     b_tail = 0;
    integer     write_stores = 0;

    integer     stall_percent = 30;
    integer     read_percent = 40;
    integer     write_percent = 30;
    integer     latency_max = 40;

    always @(posedge mem_clk) begin
        mem_cycle = mem_cycle + 1;
        if (!mem_rst_n_async) begin
            ar_head = 0;
            ar_tail = 0;
            aw_head = 0;
            aw_tail = 0;
            w_head = 0;
            w_tail = 0;
            w_beat = 0;
            b_head = 0;
            b_tail = 0;
            r_beat = 0;
            axi_awready <= 1'b0;
            axi_wready <= 1'b0;
            axi_arready <= 1'b0;
            axi_rvalid <= 1'b0;
            axi_bvalid <= 1'b0;
        end else begin
            if (axi_arvalid && axi_arready) begin
                if (axi_arlen != 8'd1 || axi_arsize != 3'd5 || axi_arburst != 2'd1 || axi_arid != 4'd0) fail("AR burst fields");
                if (index_of(axi_araddr) == 5'd16) fail("AR address not a bench key");
                ar_queue[ar_tail % 64] = index_of(axi_araddr);
                ar_line[ar_tail % 64] = store[index_of(axi_araddr)];
                ar_time[ar_tail % 64] = mem_cycle + 2 + $urandom % latency_max;
                ar_tail = ar_tail + 1;
            end
            if (axi_awvalid && axi_awready) begin
                if (axi_awlen != 8'd1 || axi_awsize != 3'd5 || axi_awburst != 2'd1 || axi_awid != 4'd0) fail("AW burst fields");
                if (index_of(axi_awaddr) == 5'd16) fail("AW address not a bench key");
                aw_queue[aw_tail % 64] = index_of(axi_awaddr);
                aw_tail = aw_tail + 1;
            end
            if (axi_wvalid && axi_wready) begin
                if (axi_wstrb != {32{1'b1}}) fail("W strobe");
                if (axi_wlast != (w_beat == 1)) fail("W last");
                if (w_beat == 0) begin
                    w_line[255:0] = axi_wdata;
                    w_beat = 1;
                end else begin
                    w_line[511:256] = axi_wdata;
                    w_queue[w_tail % 64] = w_line;
                    w_tail = w_tail + 1;
                    w_beat = 0;
                end
            end
            if (axi_rvalid && axi_rready) begin
                if (r_beat == 1) begin
                    ar_head = ar_head + 1;
                    r_beat = 0;
                end else begin
                    r_beat = 1;
                end
            end
            if (axi_bvalid && axi_bready) begin
                b_head = b_head + 1;
            end

            // Writes land when both address and data are in
            while (aw_head != aw_tail && w_head != w_tail) begin
                if (verbose) $display("%0t memory stores key %0d line %h", $time, aw_queue[aw_head % 64], w_queue[w_head % 64][31:0]);
                if (aw_queue[aw_head % 64] != WRITE_ERROR_KEY) begin
                    store[aw_queue[aw_head % 64]] = w_queue[w_head % 64];
                    write_stores = write_stores + 1;
                end
                b_key[b_tail % 64] = aw_queue[aw_head % 64];
                b_time[b_tail % 64] = mem_cycle + 1 + $urandom % (latency_max / 2);
                b_tail = b_tail + 1;
                aw_head = aw_head + 1;
                w_head = w_head + 1;
            end

            axi_arready <= ($urandom % 100) >= stall_percent && ar_tail - ar_head < 48;
            axi_awready <= ($urandom % 100) >= stall_percent && aw_tail - aw_head < 48;
            axi_wready <= ($urandom % 100) >= stall_percent && w_tail - w_head < 48;

            if (ar_head != ar_tail && ar_time[ar_head % 64] <= mem_cycle && (($urandom % 100) >= stall_percent || (axi_rvalid && !axi_rready))) begin
                axi_rvalid <= 1'b1;
                axi_rlast <= r_beat == 1;
                axi_rdata <= r_beat == 1 ? ar_line[ar_head % 64][511:256] : ar_line[ar_head % 64][255:0];
                axi_rresp <= (r_beat == 1 && ar_queue[ar_head % 64] == READ_ERROR_KEY) ? 2'd2 : 2'd0;
            end else begin
                axi_rvalid <= 1'b0;
            end

            if (b_head != b_tail && b_time[b_head % 64] <= mem_cycle && (($urandom % 100) >= stall_percent || (axi_bvalid && !axi_bready))) begin
                axi_bvalid <= 1'b1;
                axi_bresp <= b_key[b_head % 64] == WRITE_ERROR_KEY ? 2'd2 : 2'd0;
            end else begin
                axi_bvalid <= 1'b0;
            end
        end
    end

    // AXI master rules
    reg         aw_held = 1'b0;
    reg [39:0]  aw_held_address;
    reg         ar_held = 1'b0;
    reg [39:0]  ar_held_address;
    reg         w_held = 1'b0;
    reg [256:0] w_held_beat;

    always @(posedge mem_clk) begin
        if (!mem_rst_n_async && ((axi_awvalid && axi_awready) || (axi_wvalid && axi_wready) || (axi_arvalid && axi_arready) || (axi_rvalid && axi_rready) || (axi_bvalid && axi_bready))) fail("AXI transfer in memory reset");
        if (mem_rst_n_async && aw_held && (!axi_awvalid || axi_awaddr != aw_held_address)) fail("AW dropped or changed");
        if (mem_rst_n_async && ar_held && (!axi_arvalid || axi_araddr != ar_held_address)) fail("AR dropped or changed");
        if (mem_rst_n_async && w_held && (!axi_wvalid || {axi_wlast, axi_wdata} != w_held_beat)) fail("W dropped or changed");
        aw_held <= axi_awvalid && !axi_awready && mem_rst_n_async;
        aw_held_address <= axi_awaddr;
        ar_held <= axi_arvalid && !axi_arready && mem_rst_n_async;
        ar_held_address <= axi_araddr;
        w_held <= axi_wvalid && !axi_wready && mem_rst_n_async;
        w_held_beat <= {axi_wlast, axi_wdata};
    end

    // Core side model
    reg [511:0] expect_line [0:KEYS - 1];
    reg         expect_known [0:KEYS - 1];
    integer     reads_of_key [0:KEYS - 1];
    reg         id_busy [0:63];
    reg [4:0]   id_key [0:63];
    reg [511:0] id_line [0:63];
    reg         id_known [0:63];
    reg         id_beat [0:63];
    reg [4:0]   write_queue [0:63];
    integer     write_head = 0;
    integer     write_tail = 0;
    integer     reads_open = 0;
    integer     reads_done = 0;
    integer     writes_done = 0;
    integer     checked_lines = 0;
    integer     most_writes = 0;
    integer     most_reads = 0;
    reg [4:0]   write_index;
    reg [511:0] write_line;
    reg [4:0]   read_index;
    integer     free_id;
    integer     k;
    integer     last_key = 0;
    reg         read_issued = 1'b0;

    initial begin
        for (k = 0; k < KEYS; k = k + 1) begin
            store[k] = random_line(k);
            expect_line[k] = store[k];
            expect_known[k] = 1'b1;
            reads_of_key[k] = 0;
        end
        for (k = 0; k < 64; k = k + 1) begin
            id_busy[k] = 1'b0;
        end
    end

    // A core reset abandons open reads and makes the lines of unacknowledged writes unknown.
    always @(negedge core_rst_n_async) begin
        for (k = 0; k < 64; k = k + 1) begin
            id_busy[k] = 1'b0;
        end
        for (k = 0; k < KEYS; k = k + 1) begin
            reads_of_key[k] = 0;
        end
        while (write_head != write_tail) begin
            expect_known[write_queue[write_head % 64]] = 1'b0;
            write_head = write_head + 1;
        end
        if (wr_beat) begin
            expect_known[write_index] = 1'b0;
        end
        reads_open = 0;
        read_issued = 1'b0;
    end

    always @(posedge core_clk) begin
        if (!core_rst_n_async && ((rd_valid && rd_ready) || (wr_valid && wr_ready) || (rdd_valid && rdd_ready) || wrd_valid)) fail("core transfer in core reset");
        if (!core_ready && (rdd_valid || wrd_valid)) fail("output while core side not ready");

        // Requests stay up into the first edge of a core reset, to show that none is taken.
        if (!core_rst_n_async) begin
            rd_valid <= 1'b0;
            wr_valid <= 1'b0;
            wr_beat <= 1'b0;
        end

        // Read data
        if (rdd_valid && rdd_ready) begin
            if (!id_busy[rdd_id]) begin
                fail("read data for an idle id");
            end else begin
                if (rdd_beat != id_beat[rdd_id]) fail("read beat order");
                if (id_known[rdd_id] && rdd_data != (rdd_beat ? id_line[rdd_id][511:256] : id_line[rdd_id][255:0])) begin
                    $display("id %0d key %0d beat %0d got %h", rdd_id, id_key[rdd_id], rdd_beat, rdd_data[31:0]);
                    fail("read data mismatch");
                end
                if (rdd_err != (id_key[rdd_id] == READ_ERROR_KEY)) fail("read error flag");
                if (id_known[rdd_id] && rdd_beat) checked_lines = checked_lines + 1;
                id_beat[rdd_id] = ~id_beat[rdd_id];
                if (rdd_beat) begin
                    id_busy[rdd_id] = 1'b0;
                    reads_of_key[id_key[rdd_id]] = reads_of_key[id_key[rdd_id]] - 1;
                    reads_open = reads_open - 1;
                    reads_done = reads_done + 1;
                end
            end
        end
        rdd_ready <= ($urandom % 100) >= stall_percent;

        // Write acknowledgements
        if (write_tail - write_head > most_writes) most_writes = write_tail - write_head;
        if (reads_open > most_reads) most_reads = reads_open;
        if (wrd_valid) begin
            if (write_head == write_tail) begin
                fail("write done with no write open");
            end else begin
                if (wrd_err != (write_queue[write_head % 64] == WRITE_ERROR_KEY)) fail("write error flag");
                if (verbose) $display("%0t write done key %0d", $time, write_queue[write_head % 64]);
                write_head = write_head + 1;
                writes_done = writes_done + 1;
            end
        end

        // Read requests
        if (rd_valid && rd_ready) begin
            id_busy[rd_id] = 1'b1;
            id_key[rd_id] = read_index;
            id_line[rd_id] = expect_line[read_index];
            id_known[rd_id] = expect_known[read_index];
            id_beat[rd_id] = 1'b0;
            reads_of_key[read_index] = reads_of_key[read_index] + 1;
            reads_open = reads_open + 1;
            rd_valid <= 1'b0;
            read_issued = 1'b0;
        end else if (!rd_valid && traffic && core_ready && ($urandom % 100) < read_percent) begin
            free_id = -1;
            for (k = 0; k < 64; k = k + 1) begin
                if (!id_busy[k] && free_id < 0 && ($urandom % 4) != 0) free_id = k;
            end
            if (free_id >= 0) begin
                read_index = ($urandom % 2) ? last_key : $urandom % KEYS;
            end
            // A read never overtakes the first beat of a write to its key.
            if (free_id >= 0 && !(wr_valid && !wr_beat && write_index == read_index)) begin
                read_issued = 1'b1;
                rd_valid <= 1'b1;
                rd_key <= key_of(read_index);
                rd_id <= free_id;
                id_busy[free_id] = 1'b1;
                id_key[free_id] = read_index;
                id_known[free_id] = 1'b0;
            end
        end

        // Write requests
        if (wr_valid && wr_ready) begin
            if (!wr_beat) begin
                if (write_index != WRITE_ERROR_KEY) begin
                    expect_line[write_index] = write_line;
                    expect_known[write_index] = 1'b1;
                end
                wr_beat <= 1'b1;
                wr_data <= write_line[511:256];
                wr_valid <= ($urandom % 2) != 0;
            end else begin
                if (verbose) $display("%0t write key %0d line %h taken", $time, write_index, write_line[31:0]);
                write_queue[write_tail % 64] = write_index;
                write_tail = write_tail + 1;
                wr_beat <= 1'b0;
                wr_valid <= 1'b0;
            end
        end else if (wr_beat && !wr_valid && core_rst_n_async && ($urandom % 4) == 0) begin
            wr_valid <= 1'b1;
        end else if (!wr_valid && !wr_beat && traffic && core_ready && ($urandom % 100) < write_percent) begin
            write_index = $urandom % KEYS;
            if (reads_of_key[write_index] == 0 && !(read_issued && read_index == write_index)) begin
                write_line = random_line(0);
                last_key = write_index;
                wr_valid <= 1'b1;
                wr_beat <= 1'b0;
                wr_key <= key_of(write_index);
                wr_data <= write_line[255:0];
            end
        end
    end

    // Resets
    // Lengths are 16 cycles of the reset clock by default, or longer at random.
    task core_reset_pulse;
        input integer extra_ps;
        begin
            core_rst_n = 1'b0;
            if (verbose) $display("%0t core reset for %0d ps", $time, core_reset_ps + extra_ps);
            #(core_reset_ps + extra_ps);
            core_rst_n = 1'b1;
        end
    endtask

    task mem_reset_pulse;
        input integer extra_ps;
        begin
            mem_rst_n = 1'b0;
            if (verbose) $display("%0t memory reset for %0d ps", $time, mem_reset_ps + extra_ps);
            #(mem_reset_ps + extra_ps);
            mem_rst_n = 1'b1;
        end
    endtask

    integer choice;
    integer again;
    integer offset_ps;
    integer extra_core_ps;
    integer extra_mem_ps;
    integer wait_cycles;
    integer core_resets = 0;
    integer mem_resets = 0;
    integer both_resets = 0;

    task drain;
        begin
            traffic = 1'b0;
            wait_cycles = 0;
            while ((reads_open != 0 || write_head != write_tail || wr_valid || wr_beat || rd_valid) && wait_cycles < 50000) begin
                @(posedge core_clk);
                wait_cycles = wait_cycles + 1;
            end
            if (wait_cycles >= 50000) fail("traffic did not drain");
            for (k = 0; k < KEYS; k = k + 1) begin
                if (expect_known[k] && store[k] != expect_line[k]) begin
                    $display("key %0d holds %h, model %h", k, store[k][31:0], expect_line[k][31:0]);
                    fail("memory differs from the model");
                end
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
        verbose = $test$plusargs("verbose");
        sweep = $test$plusargs("sweep");
        if ($value$plusargs("core_reset_ps=%d", core_reset_ps)) $display("core reset %0d ps", core_reset_ps);
        if ($value$plusargs("mem_reset_ps=%d", mem_reset_ps)) $display("memory reset %0d ps", mem_reset_ps);
        k = $urandom(seed_value);
        #(30000);
        core_rst_n = 1'b1;
        #(3000);
        mem_rst_n = 1'b1;
        wait_cycles = 0;
        while (!core_ready && wait_cycles < 1000) begin
            @(posedge core_clk);
            wait_cycles = wait_cycles + 1;
        end
        if (!core_ready) fail("core_ready stayed low after power-up");

        // Directed sweep: the second reset starts at every offset from 0 to 64 ns, in steps that
        // fall on every phase of both clocks, so it meets each step of the first reset's handshake.
        for (phase = 0; sweep && phase < 400 && !failed; phase = phase + 1) begin
            traffic = 1'b1;
            #(20000 + $urandom % 20000);
            // Half the steps start from a quiet port, so the handshake has a fixed timing.
            if (phase % 4 < 2) drain;
            offset_ps = (phase / 2) * 321;
            both_resets = both_resets + 1;
            if (phase % 2) begin
                core_reset_pulse(0);
                #(offset_ps);
                mem_reset_pulse(0);
            end else begin
                mem_reset_pulse(0);
                #(offset_ps);
                core_reset_pulse(0);
            end
            wait_cycles = 0;
            while (!core_ready && wait_cycles < 20000) begin
                @(posedge core_clk);
                wait_cycles = wait_cycles + 1;
            end
            if (!core_ready) fail("core_ready stayed low after a reset");
            if (($urandom % 4) == 0) drain;
        end

        for (phase = 0; !sweep && phase < 60 && !failed; phase = phase + 1) begin
            stall_percent = ($urandom % 3) == 0 ? 90 + $urandom % 8 : $urandom % 60;
            latency_max = 4 + $urandom % 60;
            choice = $urandom % 3;
            read_percent = choice == 0 ? 5 + $urandom % 15 : 20 + $urandom % 80;
            write_percent = choice == 1 ? 0 : 10 + $urandom % 40;
            traffic = 1'b1;
            #(50000 + ($urandom % 400000));
            choice = $urandom % 4;
            // Some resets come again while the handshake of the last one is still running.
            for (again = 0; again < 3 && (again == 0 || ($urandom % 3) == 0); again = again + 1) begin
            if (again != 0) begin
                choice = 1 + $urandom % 3;
                #($urandom % 30000);
            end
            extra_core_ps = ($urandom % 2) ? 0 : $urandom % (2 * core_reset_ps);
            extra_mem_ps = ($urandom % 2) ? 0 : $urandom % (2 * mem_reset_ps);
            offset_ps = $urandom % 60000;
            if (choice == 1) begin
                core_resets = core_resets + 1;
                core_reset_pulse(extra_core_ps);
            end else if (choice == 2) begin
                mem_resets = mem_resets + 1;
                mem_reset_pulse(extra_mem_ps);
            end else if (choice == 3) begin
                both_resets = both_resets + 1;
                if ($urandom % 2) begin
                    fork
                        core_reset_pulse(extra_core_ps);
                        begin
                            #(offset_ps);
                            mem_reset_pulse(extra_mem_ps);
                        end
                    join
                end else begin
                    fork
                        mem_reset_pulse(extra_mem_ps);
                        begin
                            #(offset_ps);
                            core_reset_pulse(extra_core_ps);
                        end
                    join
                end
            end
            end
            if (choice != 0) begin
                wait_cycles = 0;
                while (!core_ready && wait_cycles < 20000) begin
                    @(posedge core_clk);
                    wait_cycles = wait_cycles + 1;
                end
                if (!core_ready) fail("core_ready stayed low after a reset");
            end
            if (($urandom % 4) == 0) drain;
        end
        drain;

        $display("reads %0d (%0d lines checked), writes %0d, memory stores %0d", reads_done, checked_lines, writes_done, write_stores);
        $display("resets: core %0d, memory %0d, both %0d; most open: writes %0d, reads %0d", core_resets, mem_resets, both_resets, most_writes, most_reads);
        if (failed) begin
            $display("BENCH FAIL");
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

    initial begin
        #(400000000);
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
