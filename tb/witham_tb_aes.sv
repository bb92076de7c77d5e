// AES engine stand-in returning keyed pads in request order
`timescale 1ns/1ps

module witham_tb_aes
    import witham_tb_pkg::*;
(
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         aes_req_valid,
    output logic         aes_req_ready,
    input  logic [5:0]   aes_req_key,
    input  logic [127:0] aes_req_data,
    output logic         aes_pad_valid,
    input  logic         aes_pad_ready,
    output logic [63:0]  aes_pad_data
);

    typedef struct {
        logic [63:0] pad;
        longint      due;
        bit          hash_key;
    } pending_pad_t;

    // Settings, written by the bench top
    int seed = 1;
    int ready_percent = 100;
    int valid_percent = 100;
    int latency_min = 4;
    int latency_max = 12;

    // Key values change at every core reset, as the integration notes require
    int epoch = 0;
    longint cycle = 0;
    longint requests = 0;
    longint last_activity = 0;
    bit hash_key_taken = 0;
    int most_in_flight = 0;

    pending_pad_t queue [$];
    longint last_due = 0;
    pad_entry_t log_by_node [logic [33:0]][$];

    function automatic logic [63:0] hash_key(int key_epoch);
        return pad_of(key_value(seed, key_epoch, 0), {128{1'b1}});
    endfunction

    function automatic logic [63:0] key_of(int key_epoch, logic [5:0] key_id);
        return key_value(seed, key_epoch, key_id);
    endfunction

    function automatic bit idle();
        return queue.size() == 0 && !aes_pad_valid;
    endfunction

    always @(negedge core_rst_n) begin
        epoch <= epoch + 1;
        hash_key_taken = 0;
    end

    initial begin
        aes_req_ready = 1'b0;
        aes_pad_valid = 1'b0;
        aes_pad_data = '0;
    end

    always @(posedge core_clk) begin
        logic [63:0] key;
        logic [63:0] pad;
        pad_entry_t entry;
        int latency;
        cycle <= cycle + 1;

        // Pad handed over
        if (aes_pad_valid && aes_pad_ready) begin
            if (queue[0].hash_key && core_rst_n) begin
                hash_key_taken = 1;
            end
            void'(queue.pop_front());
            last_activity <= cycle;
        end

        // Request taken
        if (aes_req_valid && aes_req_ready) begin
            key = key_value(seed, epoch, aes_req_key);
            pad = pad_of(key, aes_req_data);
            latency = latency_min + $urandom_range(latency_max - latency_min);
            if (cycle + latency > last_due) begin
                last_due = cycle + latency;
            end else begin
                last_due = last_due + 1;
            end
            queue.push_back('{pad: pad, due: last_due, hash_key: aes_req_data == {128{1'b1}}});
            entry = '{epoch: epoch, key_id: aes_req_key, key: key, nonce: aes_req_data, pad: pad, cycle: cycle};
            log_by_node[aes_req_data[127:94]].push_back(entry);
            if (log_by_node[aes_req_data[127:94]].size() > 48) begin
                void'(log_by_node[aes_req_data[127:94]].pop_front());
            end
            requests <= requests + 1;
            if (queue.size() > most_in_flight) begin
                most_in_flight = queue.size();
            end
            last_activity <= cycle;
        end

        aes_req_ready <= ($urandom_range(99) < ready_percent);

        // Hold a pad until taken
        if (aes_pad_valid && !aes_pad_ready) begin
            aes_pad_valid <= 1'b1;
        end else begin
            if (queue.size() > 0 && queue[0].due <= cycle && $urandom_range(99) < valid_percent) begin
                aes_pad_valid <= 1'b1;
                aes_pad_data <= queue[0].pad;
            end else begin
                aes_pad_valid <= 1'b0;
                aes_pad_data <= '0;
            end
        end
    end

endmodule
