// Behavioural memory port: nodes by key, reads in order after a fixed latency
module engine_memory_model #(
    parameter READ_LATENCY = 40,
    parameter WRITE_LATENCY = 20
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         rd_valid,
    output logic         rd_ready,
    input  logic [33:0]  rd_key,
    input  logic [5:0]   rd_id,
    output logic         rdd_valid,
    input  logic         rdd_ready,
    output logic [5:0]   rdd_id,
    output logic         rdd_beat,
    output logic [255:0] rdd_data,
    output logic         rdd_err,
    input  logic         wr_valid,
    output logic         wr_ready,
    input  logic [33:0]  wr_key,
    input  logic         wr_beat,
    input  logic [255:0] wr_data,
    output logic         wrd_valid,
    output logic         wrd_err
);

    logic [511:0] nodes [logic [33:0]];
    bit           error_keys [logic [33:0]];
    typedef struct packed { logic [33:0] key; logic [5:0] id; longint due; } read_t;
    read_t  reads[$];
    longint writes[$];
    longint cycle;
    logic   second;
    logic [33:0] write_key;
    int     read_count;
    int     write_count;

    assign rd_ready = reads.size() < 32;
    assign wr_ready = 1'b1;

    function automatic logic [511:0] node_of(input logic [33:0] key);
        if (nodes.exists(key)) return nodes[key];
        return {16{32'hdead_beef}};
    endfunction

    assign rdd_valid = reads.size() != 0 && reads[0].due <= cycle;
    assign rdd_id = reads.size() != 0 ? reads[0].id : 6'd0;
    assign rdd_beat = second;
    assign rdd_data = reads.size() != 0 ? (second ? node_of(reads[0].key)[511:256] : node_of(reads[0].key)[255:0]) : 256'd0;
    assign rdd_err = reads.size() != 0 && error_keys.exists(reads[0].key);
    assign wrd_err = 1'b0;

    always_ff @(posedge clk) begin
        if (rst) begin
            reads.delete();
            writes.delete();
            cycle <= 0;
            second <= 1'b0;
            wrd_valid <= 1'b0;
            read_count <= 0;
            write_count <= 0;
        end else begin
            cycle <= cycle + 1;
            if (rd_valid && rd_ready) begin
                reads.push_back('{key: rd_key, id: rd_id, due: cycle + READ_LATENCY});
                read_count <= read_count + 1;
            end
            if (rdd_valid && rdd_ready) begin
                second <= !second;
                if (second) void'(reads.pop_front());
            end
            if (wr_valid && wr_ready) begin
                if (!wr_beat) begin
                    write_key = wr_key;
                    nodes[wr_key][255:0] = wr_data;
                end else begin
                    nodes[write_key][511:256] = wr_data;
                    writes.push_back(cycle + WRITE_LATENCY);
                    write_count <= write_count + 1;
                end
            end
            wrd_valid <= writes.size() != 0 && writes[0] <= cycle;
            if (writes.size() != 0 && writes[0] <= cycle) void'(writes.pop_front());
        end
    end

endmodule
