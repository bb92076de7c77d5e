// Shift through every scan chain of the gate-level netlist
`timescale 1ns / 1ps

module scan_shift_tb;

    parameter CHAINS = 16;
    parameter PATTERN_LENGTH = 1024;
    parameter MAXIMUM_LENGTH = 1024;
    parameter TABLE = "chains.hex";

    localparam CYCLES = MAXIMUM_LENGTH + PATTERN_LENGTH;

    reg core_clk;
    reg mem_clk;
    reg [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;

    reg [31:0] chain_table [0:CHAINS-1];
    reg pattern [0:CHAINS*PATTERN_LENGTH-1];
    reg [31:0] state;
    integer mismatches [0:CHAINS-1];
    integer unknowns [0:CHAINS-1];
    integer first_fault [0:CHAINS-1];
    integer chain;
    integer cycle;
    integer length;
    integer index;
    reg expected;

    witham_ite dut (
        .core_clk      (core_clk),
        .core_rst_n    (1'b1),
        .mem_clk       (mem_clk),
        .mem_rst_n     (1'b1),
        .req_valid     (1'b0),
        .req_data      (128'd0),
        .rsp_ready     (1'b0),
        .aes_req_ready (1'b0),
        .aes_pad_valid (1'b0),
        .aes_pad_data  (64'd0),
        .axi_awready   (1'b0),
        .axi_wready    (1'b0),
        .axi_bvalid    (1'b0),
        .axi_bid       (4'd0),
        .axi_bresp     (2'd0),
        .axi_arready   (1'b0),
        .axi_rvalid    (1'b0),
        .axi_rid       (4'd0),
        .axi_rdata     (256'd0),
        .axi_rresp     (2'd0),
        .axi_rlast     (1'b0),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Both clocks at 10 ns and in phase, rising at 5 ns
    initial begin
        core_clk = 1'b0;
        mem_clk = 1'b0;
        forever begin
            #5 core_clk = 1'b1;
            mem_clk = 1'b1;
            #5 core_clk = 1'b0;
            mem_clk = 1'b0;
        end
    end

    // Patterns from one xorshift generator per chain
    initial begin
        $readmemh(TABLE, chain_table);
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            state = 32'h2545f491 ^ (chain * 32'h9e3779b9);
            for (index = 0; index < PATTERN_LENGTH; index = index + 1) begin
                state = state ^ (state << 13);
                state = state ^ (state >> 17);
                state = state ^ (state << 5);
                pattern[chain * PATTERN_LENGTH + index] = state[0];
            end
            mismatches[chain] = 0;
            unknowns[chain] = 0;
            first_fault[chain] = -1;
        end

        // Drive after the falling edge, sample just before the rising edge.
        // The bit that enters before edge m leaves a chain of n flops between edges m+n-1 and m+n.
        scan_in = {CHAINS{1'b0}};
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle < PATTERN_LENGTH) begin
                    scan_in[chain] = pattern[chain * PATTERN_LENGTH + cycle];
                end else begin
                    scan_in[chain] = 1'b0;
                end
            end
            #4;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                length = chain_table[chain][15:0];
                if (length > 0 && cycle >= length && cycle < length + PATTERN_LENGTH) begin
                    expected = pattern[chain * PATTERN_LENGTH + cycle - length] ^ chain_table[chain][16];
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain] = mismatches[chain] + 1;
                        if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
                            unknowns[chain] = unknowns[chain] + 1;
                        end
                        if (first_fault[chain] < 0) begin
                            first_fault[chain] = cycle;
                        end
                    end
                end
            end
            #6;
        end

        // One line per chain
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length = chain_table[chain][15:0];
            if (length > 0 && mismatches[chain] == 0) begin
                $display("shift: chain %0d length %0d parity %0d PASS", chain, length, chain_table[chain][16]);
            end else begin
                $display("shift: chain %0d length %0d parity %0d FAIL %0d of %0d bits wrong, %0d unknown, first at cycle %0d",
                    chain, length, chain_table[chain][16], mismatches[chain], PATTERN_LENGTH, unknowns[chain], first_fault[chain]);
            end
        end
        $display("shift: done");
        $finish;
    end

endmodule
