// Reference model of the request semantics, updated in acceptance order
`timescale 1ns/1ps

package witham_tb_reference_pkg;

    import witham_tb_pkg::*;

    class witham_tb_reference;

        bit live [1024];
        bit written [1024];
        logic [5:0] key_id [1024];
        logic [3:0] depth [1024];
        logic [15:0] generation [1024];
        logic [55:0] root_set [1024];
        logic [55:0] root_seen [1024];
        logic [55:0] counters [longint];

        function new();
            reset();
        endfunction

        function void reset();
            for (int domain = 0; domain < 1024; domain++) begin
                live[domain] = 0;
                written[domain] = 0;
                key_id[domain] = '0;
                depth[domain] = '0;
                generation[domain] = '0;
                root_set[domain] = '0;
                root_seen[domain] = '0;
            end
            counters.delete();
        endfunction

        function longint counter_index(int domain, int k);
            return {15'd0, generation[domain], domain[9:0], k[22:0]};
        endfunction

        function logic [55:0] counter(int domain, int k);
            longint index;
            index = counter_index(domain, k);
            if (counters.exists(index)) begin
                return counters[index];
            end
            return '0;
        endfunction

        function void set_counter(int domain, int k, logic [55:0] value);
            counters[counter_index(domain, k)] = value;
        endfunction

        function bit in_range(int domain, int k);
            if (depth[domain] >= 8) begin
                return 1;
            end
            return k < (1 << (3 * depth[domain]));
        endfunction

        // Lowest value the domain root can hold now, as it rises whenever the subtree root is written back
        function logic [55:0] root_floor(int domain);
            return (root_seen[domain] > root_set[domain]) ? root_seen[domain] : root_set[domain];
        endfunction

        function void accept(int opcode, int domain, int k, logic [84:0] payload,
                             output int status, output logic [55:0] value);
            logic [55:0] current;
            status = STATUS_REFUSED;
            value = '0;
            case (opcode)
                OP_FETCH, OP_INC: begin
                    if (live[domain] && in_range(domain, k)) begin
                        current = counter(domain, k);
                        if (opcode == OP_FETCH) begin
                            status = STATUS_OK;
                            value = current;
                        end else if (current != COUNTER_MAX) begin
                            status = STATUS_OK;
                            value = current + 56'd1;
                            set_counter(domain, k, value);
                        end
                    end
                end
                OP_CREATE: begin
                    if (payload[3:0] >= 1 && payload[3:0] <= 8 && generation[domain] != 16'hFFFF) begin
                        live[domain] = 1;
                        written[domain] = 0;
                        generation[domain] = generation[domain] + 16'd1;
                        depth[domain] = payload[3:0];
                        key_id[domain] = payload[9:4];
                        root_set[domain] = '0;
                        root_seen[domain] = '0;
                        status = STATUS_OK;
                        value = {40'd0, generation[domain]};
                    end
                end
                OP_REPARENT: begin
                    if (live[domain] && payload[55:0] > root_floor(domain) && payload[55:0] < ROOT_LIMIT) begin
                        root_set[domain] = payload[55:0];
                        status = STATUS_OK;
                        value = payload[55:0];
                    end
                end
                OP_KEY: begin
                    if (live[domain] && !written[domain]) begin
                        key_id[domain] = payload[5:0];
                        status = STATUS_OK;
                        value = {50'd0, payload[5:0]};
                    end
                end
                default: begin
                end
            endcase
        endfunction

        // An INC that the bench saw fail leaves its counter as it was
        function void undo_inc(int domain, int k);
            set_counter(domain, k, counter(domain, k) - 56'd1);
        endfunction

    endclass

endpackage
