// AXI4 memory holding the tree region, with the bench's stated latencies
`timescale 1ns/1ps

module witham_tb_memory
    import witham_tb_pkg::*;
(
    input  logic         mem_clk,
    input  logic         mem_rst_n,
    input  logic         core_rst_n,

    input  logic         axi_awvalid,
    output logic         axi_awready,
    input  logic [3:0]   axi_awid,
    input  logic [39:0]  axi_awaddr,
    input  logic [7:0]   axi_awlen,
    input  logic [2:0]   axi_awsize,
    input  logic [1:0]   axi_awburst,
    input  logic         axi_wvalid,
    output logic         axi_wready,
    input  logic [255:0] axi_wdata,
    input  logic [31:0]  axi_wstrb,
    input  logic         axi_wlast,
    output logic         axi_bvalid,
    input  logic         axi_bready,
    output logic [3:0]   axi_bid,
    output logic [1:0]   axi_bresp,
    input  logic         axi_arvalid,
    output logic         axi_arready,
    input  logic [3:0]   axi_arid,
    input  logic [39:0]  axi_araddr,
    input  logic [7:0]   axi_arlen,
    input  logic [2:0]   axi_arsize,
    input  logic [1:0]   axi_arburst,
    output logic         axi_rvalid,
    input  logic         axi_rready,
    output logic [3:0]   axi_rid,
    output logic [255:0] axi_rdata,
    output logic [1:0]   axi_rresp,
    output logic         axi_rlast
);

    typedef struct {
        logic [33:0]  key;
        logic [3:0]   id;
        logic [511:0] data;
        logic [1:0]   resp;
        longint       due;
    } read_t;

    typedef struct {
        logic [33:0] key;
        logic [3:0]  id;
    } address_t;

    typedef struct {
        logic [33:0] key;
        logic [3:0]  id;
        logic [1:0]  resp;
        longint      due;
    } response_t;

    // Settings, written by the bench top
    int read_latency = 40;
    int write_latency = 20;
    int ready_percent = 100;
    int valid_percent = 100;

    // Latency ranges and a slower write address channel, off unless set
    int read_latency_max = 0;
    int write_latency_max = 0;
    int address_ready_percent = 100;

    logic [511:0] image [logic [33:0]];
    logic [511:0] corrupt_mask [logic [33:0]];
    bit read_error [logic [33:0]];
    bit read_error_once [logic [33:0]];
    bit write_error [logic [33:0]];
    int unacknowledged [logic [33:0]];
    bit reissue_due [logic [33:0]];
    longint last_read [logic [33:0]];
    longint last_write [logic [33:0]];

    read_t reads [$];
    address_t write_addresses [$];
    logic [511:0] write_beats [$];
    response_t responses [$];
    int read_beat = 0;
    int write_beat = 0;
    logic [255:0] write_low = '0;

    // Logs and counts read by the bench top
    write_record_t write_log [$];
    longint reads_of [logic [33:0]];
    longint writes_of [logic [33:0]];
    longint cycle = 0;
    longint node_reads = 0;
    longint node_writes = 0;
    longint corrupt_reads = 0;
    longint error_reads = 0;
    longint lost_writes = 0;
    int most_reads_in_flight = 0;
    longint last_activity = 0;
    int errors = 0;
    string first_error = "";

    // Held master outputs, for the AXI stability rule
    logic        held_ar = 0;
    logic [39:0] held_araddr;
    logic        held_aw = 0;
    logic [39:0] held_awaddr;
    logic        held_w = 0;
    logic [255:0] held_wdata;

    function automatic void error(string text);
        errors++;
        if (first_error == "") begin
            first_error = text;
        end
        $display("BENCH FAIL: axi: %s at %t", text, $realtime);
    endfunction

    function automatic logic [511:0] peek(logic [33:0] key);
        if (image.exists(key)) begin
            return image[key];
        end
        return '0;
    endfunction

    // A node written back after its last read cannot be cached unless it was re-parented since
    function automatic bit written_since_read(logic [33:0] key);
        if (!last_write.exists(key)) begin
            return 0;
        end
        return !last_read.exists(key) || last_write[key] > last_read[key];
    endfunction

    function automatic longint read_count(logic [33:0] key);
        if (reads_of.exists(key)) begin
            return reads_of[key];
        end
        return 0;
    endfunction

    function automatic longint write_count(logic [33:0] key);
        if (writes_of.exists(key)) begin
            return writes_of[key];
        end
        return 0;
    endfunction

    function automatic bit idle();
        return reads.size() == 0 && responses.size() == 0 && write_addresses.size() == 0
            && write_beats.size() == 0 && write_beat == 0 && !axi_rvalid && !axi_bvalid;
    endfunction

    // A latency drawn between the setting and its maximum, when the maximum is above it
    function automatic int latency_of(int low, int high);
        if (high > low) begin
            return low + $urandom_range(high - low);
        end
        return low;
    endfunction

    function automatic bit key_legal(logic [33:0] key);
        logic top;
        logic [9:0] domain;
        logic [2:0] height;
        logic [19:0] index;
        {top, domain, height, index} = key;
        if (top) begin
            return domain == 0 && height <= 2 && longint'(index) < (longint'(256) >> (3 * height));
        end
        return longint'(index) < (longint'(1) << (3 * (7 - height)));
    endfunction

    // Under a core reset the engine forgets its write-backs, so none is owed again.
    task automatic clear_transfers();
        foreach (unacknowledged[key]) begin
            if (unacknowledged[key] > 0 && core_rst_n) begin
                reissue_due[key] = 1;
            end
        end
        unacknowledged.delete();
        reads.delete();
        write_addresses.delete();
        write_beats.delete();
        responses.delete();
        read_beat = 0;
        write_beat = 0;
    endtask

    // A core reset forgets every write-back that was not yet started again
    always @(negedge core_rst_n) begin
        reissue_due.delete();
    end

    initial begin
        axi_awready = 1'b0;
        axi_wready = 1'b0;
        axi_arready = 1'b0;
        axi_bvalid = 1'b0;
        axi_bid = '0;
        axi_bresp = '0;
        axi_rvalid = 1'b0;
        axi_rid = '0;
        axi_rdata = '0;
        axi_rresp = '0;
        axi_rlast = 1'b0;
    end

    always @(posedge mem_clk) begin
        logic [33:0] key;
        logic [511:0] data;
        cycle <= cycle + 1;

        if (!mem_rst_n) begin
            clear_transfers();
            held_ar <= 1'b0;
            held_aw <= 1'b0;
            held_w <= 1'b0;
            axi_rvalid <= 1'b0;
            axi_rlast <= 1'b0;
            axi_bvalid <= 1'b0;
            axi_arready <= ($urandom_range(99) < 70);
            axi_awready <= ($urandom_range(99) < 70);
            axi_wready <= ($urandom_range(99) < 70);
        end else begin

            // Stability of held requests
            if (held_ar && !(axi_arvalid && axi_araddr == held_araddr)) begin
                error("ARVALID or ARADDR changed before ARREADY");
            end
            if (held_aw && !(axi_awvalid && axi_awaddr == held_awaddr)) begin
                error("AWVALID or AWADDR changed before AWREADY");
            end
            if (held_w && !(axi_wvalid && axi_wdata == held_wdata)) begin
                error("WVALID or WDATA changed before WREADY");
            end
            held_ar <= axi_arvalid && !axi_arready;
            held_araddr <= axi_araddr;
            held_aw <= axi_awvalid && !axi_awready;
            held_awaddr <= axi_awaddr;
            held_w <= axi_wvalid && !axi_wready;
            held_wdata <= axi_wdata;

            // Read address
            if (axi_arvalid && axi_arready) begin
                key = axi_araddr[39:6];
                if (axi_arlen != 8'd1 || axi_arsize != 3'd5 || axi_arburst != 2'd1 || axi_araddr[5:0] != 0) begin
                    error($sformatf("read burst form len %0d size %0d burst %0d address %h",
                                    axi_arlen, axi_arsize, axi_arburst, axi_araddr));
                end
                if (!key_legal(key)) begin
                    error($sformatf("read of address %h outside the tree", axi_araddr));
                end
                if ((unacknowledged.exists(key) && unacknowledged[key] > 0) || reissue_due.exists(key)) begin
                    error($sformatf("read of node %h before its write was acknowledged", key));
                end
                data = peek(key);
                if (corrupt_mask.exists(key)) begin
                    data = data ^ corrupt_mask[key];
                    corrupt_reads++;
                end
                if (read_error.exists(key) || read_error_once.exists(key)) begin
                    error_reads++;
                end
                reads.push_back('{key: key, id: axi_arid, data: data,
                                  resp: (read_error.exists(key) || read_error_once.exists(key)) ? 2'b10 : 2'b00,
                                  due: cycle + latency_of(read_latency, read_latency_max) - 1});
                if (read_error_once.exists(key)) begin
                    read_error_once.delete(key);
                end
                last_read[key] = cycle;
                if (reads.size() > most_reads_in_flight) begin
                    most_reads_in_flight = reads.size();
                end
                if (reads_of.exists(key)) begin
                    reads_of[key] = reads_of[key] + 1;
                end else begin
                    reads_of[key] = 1;
                end
                node_reads++;
                last_activity <= cycle;
            end

            // Read data
            if (axi_rvalid && axi_rready) begin
                read_beat = read_beat + 1;
                last_activity <= cycle;
                if (read_beat == 2) begin
                    void'(reads.pop_front());
                    read_beat = 0;
                end
            end
            if (axi_rvalid && !axi_rready) begin
                axi_rvalid <= 1'b1;
            end else if (reads.size() > 0 && reads[0].due <= cycle && $urandom_range(99) < valid_percent) begin
                axi_rvalid <= 1'b1;
                axi_rid <= reads[0].id;
                axi_rresp <= reads[0].resp;
                axi_rdata <= (read_beat == 0) ? reads[0].data[255:0] : reads[0].data[511:256];
                axi_rlast <= (read_beat == 1);
            end else begin
                axi_rvalid <= 1'b0;
                axi_rlast <= 1'b0;
            end

            // Write address
            if (axi_awvalid && axi_awready) begin
                key = axi_awaddr[39:6];
                if (axi_awlen != 8'd1 || axi_awsize != 3'd5 || axi_awburst != 2'd1 || axi_awaddr[5:0] != 0) begin
                    error($sformatf("write burst form len %0d size %0d burst %0d address %h",
                                    axi_awlen, axi_awsize, axi_awburst, axi_awaddr));
                end
                if (!key_legal(key)) begin
                    error($sformatf("write of address %h outside the tree", axi_awaddr));
                end
                write_addresses.push_back('{key: key, id: axi_awid});
                if (unacknowledged.exists(key)) begin
                    unacknowledged[key] = unacknowledged[key] + 1;
                end else begin
                    unacknowledged[key] = 1;
                end
                last_activity <= cycle;
            end

            // Write data
            if (axi_wvalid && axi_wready) begin
                if (axi_wstrb != '1) begin
                    error("write strobes not all ones");
                end
                if (axi_wlast != (write_beat == 1)) begin
                    error("WLAST not on the second beat");
                end
                if (write_beat == 0) begin
                    write_low = axi_wdata;
                    write_beat = 1;
                end else begin
                    write_beats.push_back({axi_wdata, write_low});
                    write_beat = 0;
                end
                last_activity <= cycle;
            end

            // Whole write
            if (write_addresses.size() > 0 && write_beats.size() > 0) begin
                address_t address;
                logic [1:0] resp;
                address = write_addresses.pop_front();
                data = write_beats.pop_front();
                resp = 2'b00;
                if (write_error.exists(address.key)) begin
                    write_error.delete(address.key);
                    resp = 2'b10;
                    lost_writes++;
                end else begin
                    image[address.key] = data;
                    if (corrupt_mask.exists(address.key)) begin
                        corrupt_mask.delete(address.key);
                    end
                end
                write_log.push_back('{key: address.key, data: data, lost: resp != 0, cycle: cycle});
                last_write[address.key] = cycle;
                if (writes_of.exists(address.key)) begin
                    writes_of[address.key] = writes_of[address.key] + 1;
                end else begin
                    writes_of[address.key] = 1;
                end
                node_writes++;
                responses.push_back('{key: address.key, id: address.id, resp: resp,
                                      due: cycle + latency_of(write_latency, write_latency_max) - 1});
            end

            // Write response
            if (axi_bvalid && axi_bready) begin
                response_t done;
                done = responses.pop_front();
                if (unacknowledged.exists(done.key) && unacknowledged[done.key] > 0) begin
                    unacknowledged[done.key] = unacknowledged[done.key] - 1;
                end
                if (reissue_due.exists(done.key)) begin
                    reissue_due.delete(done.key);
                end
                last_activity <= cycle;
            end
            if (axi_bvalid && !axi_bready) begin
                axi_bvalid <= 1'b1;
            end else if (responses.size() > 0 && responses[0].due <= cycle && $urandom_range(99) < valid_percent) begin
                axi_bvalid <= 1'b1;
                axi_bid <= responses[0].id;
                axi_bresp <= responses[0].resp;
            end else begin
                axi_bvalid <= 1'b0;
            end

            axi_arready <= ($urandom_range(99) < ready_percent);
            axi_awready <= ($urandom_range(99) < ready_percent);
            axi_wready <= ($urandom_range(99) < ready_percent);
            if (address_ready_percent < 100) begin
                if ($urandom_range(99) >= address_ready_percent) begin
                    axi_awready <= 1'b0;
                end
            end
        end
    end

endmodule
