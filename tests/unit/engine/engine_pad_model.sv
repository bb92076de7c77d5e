// Behavioural pad link: a keyed mixing function, pads returned in order after a few cycles
module engine_pad_model #(
    parameter LATENCY = 6
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         pad_req_valid,
    output logic         pad_req_ready,
    input  logic [5:0]   pad_req_key,
    input  logic [127:0] pad_req_nonce,
    input  logic [5:0]   pad_req_id,
    output logic         pad_rsp_valid,
    input  logic         pad_rsp_ready,
    output logic [5:0]   pad_rsp_id,
    output logic [63:0]  pad_rsp_data,
    output logic         h_valid,
    output logic [63:0]  h_key
);

    function automatic logic [63:0] mix(input logic [63:0] x);
        x ^= x >> 31;
        x *= 64'h7fb5_d329_728e_a185;
        x ^= x >> 27;
        x *= 64'h81da_def4_bc2d_d44d;
        x ^= x >> 33;
        return x;
    endfunction

    function automatic logic [63:0] pad_of(input logic [5:0] key, input logic [127:0] nonce);
        return mix(nonce[63:0] ^ mix(nonce[127:64] ^ mix({58'd0, key} + 64'h1234)));
    endfunction

    typedef struct packed { logic [5:0] id; logic [63:0] pad; longint due; } entry_t;
    entry_t queue[$];
    longint cycle;

    assign pad_req_ready = queue.size() < 32;
    assign pad_rsp_valid = queue.size() != 0 && queue[0].due <= cycle;
    assign pad_rsp_id = queue.size() != 0 ? queue[0].id : 6'd0;
    assign pad_rsp_data = queue.size() != 0 ? queue[0].pad : 64'd0;
    assign h_key = pad_of(6'd0, {128{1'b1}});

    always_ff @(posedge clk) begin
        if (rst) begin
            queue.delete();
            cycle <= 0;
            h_valid <= 1'b0;
        end else begin
            cycle <= cycle + 1;
            h_valid <= cycle > 40;
            if (pad_rsp_valid && pad_rsp_ready) void'(queue.pop_front());
            if (pad_req_valid && pad_req_ready) begin
                queue.push_back('{id: pad_req_id, pad: pad_of(pad_req_key, pad_req_nonce), due: cycle + LATENCY});
            end
        end
    end

endmodule
