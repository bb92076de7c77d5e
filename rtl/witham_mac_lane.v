// Hashes nodes for MAC checks and write-backs. Two slots take turns on one
// two-stage Karatsuba multiplier by H, the even slot in even cycles and the odd
// slot in odd cycles, so each step's product is back in time for that slot's
// next step. A node takes eight steps (16 cycles), so the lane finishes one
// every 8 cycles.
module witham_mac_lane (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_enable,
    input  wire [63:0]  h_key,
    input  wire         start_valid,
    output wire         start_ready,
    input  wire [511:0] start_line,
    input  wire [63:0]  start_pad,
    input  wire [5:0]   start_id,
    input  wire         start_sign,
    output reg          done_valid,
    output reg  [5:0]   done_id,
    output reg          done_ok,
    output reg  [55:0]  done_mac
);

    // Slot state
    reg       phase;
    reg       even_loaded;
    reg       odd_loaded;
    reg [2:0] even_step;
    reg [2:0] odd_step;

    // Slot buffers
    reg [447:0] even_line;
    reg [447:0] odd_line;
    reg [55:0]  even_pad;
    reg [55:0]  odd_pad;
    reg [55:0]  even_expected;
    reg [55:0]  odd_expected;
    reg         even_reserved_zero;
    reg         odd_reserved_zero;
    reg [5:0]   even_id;
    reg [5:0]   odd_id;
    reg         even_sign;
    reg         odd_sign;

    // Multiplier stages
    reg [62:0] stage_low;
    reg [62:0] stage_middle;
    reg [62:0] stage_high;
    reg        stage_last;
    reg [63:0] next_operand;
    reg [31:0] next_middle;

    // Slot choice
    wire load_even = start_valid & ~even_loaded & (phase | odd_loaded);
    wire load_odd = start_valid & ~odd_loaded & ~load_even;

    assign start_ready = ~even_loaded | ~odd_loaded;

    // Step issue
    wire       issue_even = ~phase & even_loaded;
    wire       issue_odd = phase & odd_loaded;
    wire       issue = issue_even | issue_odd;
    wire [2:0] issue_step = phase ? odd_step : even_step;
    wire       issue_last = issue_step == 3'd7;

    // Clock gates
    wire lane_active = even_loaded | odd_loaded | stage_last | done_valid;
    wire lane_enable = rst | start_valid | lane_active;
    wire lane_clk;
    wire even_buffer_clk;
    wire odd_buffer_clk;

    witham_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (lane_enable),
        .test_enable (test_enable),
        .gated_clk   (lane_clk)
    );

    witham_clock_gate u_even_buffer_gate (
        .clk         (clk),
        .enable      (load_even),
        .test_enable (test_enable),
        .gated_clk   (even_buffer_clk)
    );

    witham_clock_gate u_odd_buffer_gate (
        .clk         (clk),
        .enable      (load_odd),
        .test_enable (test_enable),
        .gated_clk   (odd_buffer_clk)
    );

    // Slot control
    always @(posedge lane_clk) begin
        if (rst) begin
            phase <= 1'b0;
            even_loaded <= 1'b0;
            odd_loaded <= 1'b0;
            even_step <= 3'd0;
            odd_step <= 3'd0;
        end else begin
            phase <= ~phase;

            if (load_even) begin
                even_loaded <= 1'b1;
            end else if (issue_even & issue_last) begin
                even_loaded <= 1'b0;
            end

            if (load_odd) begin
                odd_loaded <= 1'b1;
            end else if (issue_odd & issue_last) begin
                odd_loaded <= 1'b0;
            end

            if (issue_even) begin
                even_step <= even_step + 3'd1;
            end

            if (issue_odd) begin
                odd_step <= odd_step + 3'd1;
            end
        end
    end

    // Node buffers
    always @(posedge even_buffer_clk) begin
        even_line <= start_line[447:0];
        even_pad <= start_pad[55:0];
        even_expected <= start_line[503:448] ^ start_pad[55:0];
        even_reserved_zero <= start_line[511:504] == 8'd0;
        even_id <= start_id;
        even_sign <= start_sign;
    end

    always @(posedge odd_buffer_clk) begin
        odd_line <= start_line[447:0];
        odd_pad <= start_pad[55:0];
        odd_expected <= start_line[503:448] ^ start_pad[55:0];
        odd_reserved_zero <= start_line[511:504] == 8'd0;
        odd_id <= start_id;
        odd_sign <= start_sign;
    end

    // Karatsuba middle multiplier
    wire [31:0] key_middle = h_key[31:0] ^ h_key[63:32];

    // Stage one, Karatsuba partial products
    wire [62:0] low_product;
    wire [62:0] middle_product;
    wire [62:0] high_product;

    witham_gf64_partial u_low_partial (
        .operand    (next_operand[31:0]),
        .multiplier (h_key[31:0]),
        .product    (low_product)
    );

    witham_gf64_partial u_middle_partial (
        .operand    (next_middle),
        .multiplier (key_middle),
        .product    (middle_product)
    );

    witham_gf64_partial u_high_partial (
        .operand    (next_operand[63:32]),
        .multiplier (h_key[63:32]),
        .product    (high_product)
    );

    always @(posedge lane_clk) begin
        stage_low <= low_product;
        stage_middle <= middle_product;
        stage_high <= high_product;
    end

    always @(posedge lane_clk) begin
        if (rst) begin
            stage_last <= 1'b0;
        end else begin
            stage_last <= issue & issue_last;
        end
    end

    // Stage two, join and reduction
    wire [63:0] residue;

    witham_gf64_reduce u_reduce (
        .low_product    (stage_low),
        .middle_product (stage_middle),
        .high_product   (stage_high),
        .residue        (residue)
    );

    // Counter of the issuing slot's following step, picked a cycle ahead for stage two
    wire [447:0] even_following = {56'd0, even_line[447:56]};
    wire [447:0] odd_following = {56'd0, odd_line[447:56]};
    reg  [55:0]  following_counter;

    always @(posedge lane_clk) begin
        following_counter <= phase ? odd_following[56 * odd_step +: 56] : even_following[56 * even_step +: 56];
    end

    // Stage two serves the slot opposite the phase, which issues next cycle, and forms
    // its next operand. A slot at step 0 drops the product and starts from its first
    // counter, which a node loaded at this edge takes straight from the input.
    wire [2:0]  next_step = phase ? even_step : odd_step;
    wire        next_load = phase ? load_even : load_odd;
    wire [55:0] first_counter = phase ? even_line[55:0] : odd_line[55:0];
    wire [63:0] step_chain = next_step == 3'd0 ? {8'd0, first_counter} : residue ^ {8'd0, following_counter};
    wire [63:0] chain = next_load ? {8'd0, start_line[55:0]} : step_chain;

    // The middle operand is formed here, so stage one starts straight from flops.
    always @(posedge lane_clk) begin
        next_operand <= chain;
        next_middle <= chain[31:0] ^ chain[63:32];
    end

    // Result
    wire [55:0] finish_pad = phase ? even_pad : odd_pad;
    wire [55:0] finish_expected = phase ? even_expected : odd_expected;
    wire        finish_reserved_zero = phase ? even_reserved_zero : odd_reserved_zero;
    wire        finish_sign = phase ? even_sign : odd_sign;
    wire [5:0]  finish_id = phase ? even_id : odd_id;

    always @(posedge lane_clk) begin
        if (rst) begin
            done_valid <= 1'b0;
            done_id <= 6'd0;
            done_ok <= 1'b0;
        end else begin
            done_valid <= stage_last;

            // A write-back has nothing to check, so it always reports ok.
            if (stage_last) begin
                done_id <= finish_id;
                done_ok <= finish_sign | (finish_reserved_zero & (residue[55:0] == finish_expected));
            end
        end
    end

    always @(posedge lane_clk) begin
        if (stage_last) begin
            done_mac <= residue[55:0] ^ finish_pad;
        end
    end

endmodule
