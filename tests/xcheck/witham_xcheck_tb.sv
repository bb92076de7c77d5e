// Four-state check that no control output is unknown once reset has acted
`timescale 1ns/1ps

module witham_xcheck_tb;

    reg          core_clk = 1'b0;
    reg          core_rst_n = 1'b0;
    reg          mem_clk = 1'b0;
    reg          mem_rst_n = 1'b0;

    reg          req_valid = 1'b0;
    wire         req_ready;
    reg  [127:0] req_data = 128'd0;
    wire         rsp_valid;
    reg          rsp_ready = 1'b1;
    wire [63:0]  rsp_data;

    wire         aes_req_valid;
    reg          aes_req_ready = 1'b1;
    wire [5:0]   aes_req_key;
    wire [127:0] aes_req_data;
    reg          aes_pad_valid = 1'b0;
    wire         aes_pad_ready;
    reg  [63:0]  aes_pad_data = 64'd0;

    wire         axi_awvalid;
    reg          axi_awready = 1'b1;
    wire [3:0]   axi_awid;
    wire [39:0]  axi_awaddr;
    wire [7:0]   axi_awlen;
    wire [2:0]   axi_awsize;
    wire [1:0]   axi_awburst;
    wire         axi_wvalid;
    reg          axi_wready = 1'b1;
    wire [255:0] axi_wdata;
    wire [31:0]  axi_wstrb;
    wire         axi_wlast;
    reg          axi_bvalid = 1'b0;
    wire         axi_bready;
    reg  [3:0]   axi_bid = 4'd0;
    reg  [1:0]   axi_bresp = 2'd0;
    wire         axi_arvalid;
    reg          axi_arready = 1'b1;
    wire [3:0]   axi_arid;
    wire [39:0]  axi_araddr;
    wire [7:0]   axi_arlen;
    wire [2:0]   axi_arsize;
    wire [1:0]   axi_arburst;
    reg          axi_rvalid = 1'b0;
    wire         axi_rready;
    reg  [3:0]   axi_rid = 4'd0;
    reg  [255:0] axi_rdata = 256'd0;
    reg  [1:0]   axi_rresp = 2'd0;
    reg          axi_rlast = 1'b0;

    reg          scan_en = 1'b0;
    reg          test_mode = 1'b0;
    reg  [15:0]  scan_in = 16'd0;
    wire [15:0]  scan_out;

    witham_ite dut (
        .core_clk (core_clk), .core_rst_n (core_rst_n), .mem_clk (mem_clk), .mem_rst_n (mem_rst_n),
        .req_valid (req_valid), .req_ready (req_ready), .req_data (req_data),
        .rsp_valid (rsp_valid), .rsp_ready (rsp_ready), .rsp_data (rsp_data),
        .aes_req_valid (aes_req_valid), .aes_req_ready (aes_req_ready), .aes_req_key (aes_req_key),
        .aes_req_data (aes_req_data), .aes_pad_valid (aes_pad_valid), .aes_pad_ready (aes_pad_ready),
        .aes_pad_data (aes_pad_data),
        .axi_awvalid (axi_awvalid), .axi_awready (axi_awready), .axi_awid (axi_awid), .axi_awaddr (axi_awaddr),
        .axi_awlen (axi_awlen), .axi_awsize (axi_awsize), .axi_awburst (axi_awburst),
        .axi_wvalid (axi_wvalid), .axi_wready (axi_wready), .axi_wdata (axi_wdata), .axi_wstrb (axi_wstrb),
        .axi_wlast (axi_wlast), .axi_bvalid (axi_bvalid), .axi_bready (axi_bready), .axi_bid (axi_bid),
        .axi_bresp (axi_bresp), .axi_arvalid (axi_arvalid), .axi_arready (axi_arready), .axi_arid (axi_arid),
        .axi_araddr (axi_araddr), .axi_arlen (axi_arlen), .axi_arsize (axi_arsize), .axi_arburst (axi_arburst),
        .axi_rvalid (axi_rvalid), .axi_rready (axi_rready), .axi_rid (axi_rid), .axi_rdata (axi_rdata),
        .axi_rresp (axi_rresp), .axi_rlast (axi_rlast),
        .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in), .scan_out (scan_out)
    );

    always #0.5 core_clk = ~core_clk;

    initial begin
        #0.37;
        forever #0.625 mem_clk = ~mem_clk;
    end

    integer errors = 0;
    integer core_edges = 0;
    integer mem_edges = 0;

    // Reset has acted once each clock has seen two edges under it
    always @(posedge core_clk) begin
        core_edges = core_edges + 1;
        if (core_edges > 2) begin
            if ((^{req_ready, rsp_valid, aes_req_valid, aes_pad_ready, scan_out}) === 1'bx) begin
                errors = errors + 1;
                $display("XCHECK FAIL: core control output unknown at %0t: req_ready %b rsp_valid %b aes_req_valid %b aes_pad_ready %b scan_out %b",
                         $time, req_ready, rsp_valid, aes_req_valid, aes_pad_ready, scan_out);
            end
            if (rsp_valid === 1'b1 && (^rsp_data) === 1'bx) begin
                errors = errors + 1;
                $display("XCHECK FAIL: rsp_data unknown while rsp_valid at %0t", $time);
            end
            if (aes_req_valid === 1'b1 && (^{aes_req_key, aes_req_data}) === 1'bx) begin
                errors = errors + 1;
                $display("XCHECK FAIL: pad request unknown while aes_req_valid at %0t", $time);
            end
        end
    end

    always @(posedge mem_clk) begin
        mem_edges = mem_edges + 1;
        if (mem_edges > 2) begin
            if ((^{axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready}) === 1'bx) begin
                errors = errors + 1;
                $display("XCHECK FAIL: AXI control output unknown at %0t: ar %b aw %b w %b rready %b bready %b",
                         $time, axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready);
            end
            if (axi_arvalid === 1'b1 && (^{axi_araddr, axi_arlen, axi_arsize, axi_arburst}) === 1'bx) begin
                errors = errors + 1;
                $display("XCHECK FAIL: read address unknown while axi_arvalid at %0t", $time);
            end
            if (axi_awvalid === 1'b1 && (^{axi_awaddr, axi_awlen, axi_awsize, axi_awburst}) === 1'bx) begin
                errors = errors + 1;
                $display("XCHECK FAIL: write address unknown while axi_awvalid at %0t", $time);
            end
            if (axi_wvalid === 1'b1 && (^{axi_wlast, axi_wstrb}) === 1'bx) begin
                errors = errors + 1;
                $display("XCHECK FAIL: write beat control unknown while axi_wvalid at %0t", $time);
            end
        end
    end

    // Pads two cycles after each request, in order
    reg [63:0] pads_waiting = 64'd0;
    integer pads_owed = 0;

    always @(posedge core_clk) begin
        if (aes_req_valid === 1'b1 && aes_req_ready) begin
            pads_owed = pads_owed + 1;
        end
        if (aes_pad_valid && aes_pad_ready === 1'b1) begin
            pads_owed = pads_owed - 1;
        end
        aes_pad_valid <= pads_owed > 0;
        aes_pad_data <= 64'h0123_4567_89AB_CDEF + pads_owed;
    end

    // Memory answers reads with zeros and acknowledges writes
    integer reads_owed = 0;
    integer read_beat = 0;
    integer writes_owed = 0;

    always @(posedge mem_clk) begin
        if (axi_arvalid === 1'b1 && axi_arready) begin
            reads_owed = reads_owed + 1;
        end
        if (axi_rvalid && axi_rready === 1'b1) begin
            read_beat = read_beat + 1;
            if (read_beat == 2) begin
                read_beat = 0;
                reads_owed = reads_owed - 1;
            end
        end
        axi_rvalid <= reads_owed > 0;
        axi_rlast <= read_beat == 1;
        if (axi_wvalid === 1'b1 && axi_wready && axi_wlast === 1'b1) begin
            writes_owed = writes_owed + 1;
        end
        if (axi_bvalid && axi_bready === 1'b1) begin
            writes_owed = writes_owed - 1;
        end
        axi_bvalid <= writes_owed > 0;
    end

    task send(input [3:0] opcode, input [9:0] domain, input [22:0] k, input [84:0] payload);
        begin
            @(posedge core_clk);
            req_valid <= 1'b1;
            req_data <= {opcode, 6'd1, domain, k, payload};
            @(posedge core_clk);
            while (req_ready !== 1'b1) begin
                @(posedge core_clk);
            end
            req_valid <= 1'b0;
        end
    endtask

    initial begin
        #20.5;
        core_rst_n = 1'b1;
        mem_rst_n = 1'b1;
        repeat (300) @(posedge core_clk);
        send(4'd2, 10'd3, 23'd0, 85'h12);
        send(4'd1, 10'd3, 23'd5, 85'd0);
        send(4'd0, 10'd3, 23'd5, 85'd0);
        send(4'd0, 10'd9, 23'd5, 85'd0);
        repeat (300) @(posedge core_clk);
        if (errors == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL: %0d unknown outputs", errors);
        end
        $finish;
    end

endmodule
