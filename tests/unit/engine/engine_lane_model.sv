// Behavioural MAC lane: the MAC computed in one step, answered after a fixed latency
module engine_lane_model #(
    parameter LATENCY = 18
) (
    input  logic         clk,
    input  logic         rst,
    input  logic [63:0]  h_key,
    input  logic         start_valid,
    output logic         start_ready,
    input  logic [511:0] start_line,
    input  logic [63:0]  start_pad,
    input  logic [5:0]   start_id,
    input  logic         start_sign,
    output logic         done_valid,
    output logic [5:0]   done_id,
    output logic         done_ok,
    output logic [55:0]  done_mac
);

    function automatic logic [63:0] gf_multiply(input logic [63:0] a, input logic [63:0] b);
        logic [63:0] result;
        logic [63:0] shifted;
        result = 64'd0;
        shifted = a;
        for (int i = 0; i < 64; i++) begin
            if (b[i]) result ^= shifted;
            shifted = shifted[63] ? ((shifted << 1) ^ 64'h1b) : (shifted << 1);
        end
        return result;
    endfunction

    function automatic logic [55:0] node_mac(input logic [511:0] line, input logic [63:0] pad, input logic [63:0] h);
        logic [63:0] acc;
        acc = 64'd0;
        for (int i = 0; i < 8; i++) begin
            acc = gf_multiply(acc ^ {8'd0, line[56 * i +: 56]}, h);
        end
        return 56'((acc ^ pad) & 64'h00ff_ffff_ffff_ffff);
    endfunction

    logic        pipe_valid [0:LATENCY-1];
    logic [5:0]  pipe_id    [0:LATENCY-1];
    logic        pipe_ok    [0:LATENCY-1];
    logic [55:0] pipe_mac   [0:LATENCY-1];
    int          busy;

    assign start_ready = busy == 0;

    always_ff @(posedge clk) begin
        logic [55:0] mac;
        if (rst) begin
            for (int i = 0; i < LATENCY; i++) pipe_valid[i] <= 1'b0;
            busy <= 0;
        end else begin
            for (int i = 1; i < LATENCY; i++) begin
                pipe_valid[i] <= pipe_valid[i - 1];
                pipe_id[i] <= pipe_id[i - 1];
                pipe_ok[i] <= pipe_ok[i - 1];
                pipe_mac[i] <= pipe_mac[i - 1];
            end
            pipe_valid[0] <= start_valid && start_ready;
            if (start_valid && start_ready) begin
                mac = node_mac(start_line, start_pad, h_key);
                pipe_id[0] <= start_id;
                pipe_mac[0] <= mac;
                pipe_ok[0] <= mac == start_line[503:448] && start_line[511:504] == 8'd0;
                busy <= 3;
            end else if (busy != 0) begin
                busy <= busy - 1;
            end
        end
    end

    assign done_valid = pipe_valid[LATENCY - 1];
    assign done_id = pipe_id[LATENCY - 1];
    assign done_ok = pipe_ok[LATENCY - 1];
    assign done_mac = pipe_mac[LATENCY - 1];

endmodule
