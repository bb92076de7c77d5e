// Node format, MAC, pad and set functions shared by the bench models
`timescale 1ns/1ps

package witham_tb_pkg;

    localparam int OP_FETCH = 0;
    localparam int OP_INC = 1;
    localparam int OP_CREATE = 2;
    localparam int OP_REPARENT = 3;
    localparam int OP_KEY = 4;

    localparam int STATUS_OK = 0;
    localparam int STATUS_INTEGRITY = 1;
    localparam int STATUS_REFUSED = 2;
    localparam int STATUS_BUS = 3;

    localparam logic [55:0] COUNTER_MAX = {56{1'b1}};

    // A REPARENT to this value or above is refused, which leaves the root room for its write-backs
    localparam logic [55:0] ROOT_LIMIT = 56'h80_0000_0000_0000;

    typedef struct {
        int           epoch;
        logic [5:0]   key_id;
        logic [63:0]  key;
        logic [127:0] nonce;
        logic [63:0]  pad;
        longint       cycle;
    } pad_entry_t;

    typedef struct {
        logic [33:0]  key;
        logic [511:0] data;
        bit           lost;
        longint       cycle;
    } write_record_t;

    // Per-height set constants of the node cache
    localparam logic [5:0] SET_CONSTANT [8] = '{6'd0, 6'd17, 6'd8, 6'd32, 6'd4, 6'd11, 6'd57, 6'd60};

    function automatic logic [63:0] gf_multiply(logic [63:0] a, logic [63:0] b);
        logic [63:0] product;
        logic [63:0] shifted;
        product = '0;
        shifted = a;
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
            if (b[bit_index]) begin
                product = product ^ shifted;
            end
            shifted = {shifted[62:0], 1'b0} ^ (shifted[63] ? 64'h1B : 64'h0);
        end
        return product;
    endfunction

    function automatic logic [63:0] node_hash(logic [511:0] node, logic [63:0] hash_key);
        logic [63:0] accumulator;
        accumulator = '0;
        for (int slot = 0; slot < 8; slot++) begin
            accumulator = gf_multiply(accumulator ^ {8'd0, node[56 * slot +: 56]}, hash_key);
        end
        return accumulator;
    endfunction

    function automatic logic [55:0] node_mac(logic [511:0] node, logic [63:0] hash_key, logic [63:0] pad);
        logic [63:0] full;
        full = node_hash(node, hash_key) ^ pad;
        return full[55:0];
    endfunction

    function automatic logic [511:0] node_signed(logic [511:0] node, logic [63:0] hash_key, logic [63:0] pad);
        logic [511:0] result;
        result = node;
        result[511:504] = '0;
        result[503:448] = node_mac(node, hash_key, pad);
        return result;
    endfunction

    function automatic logic [55:0] node_counter(logic [511:0] node, int slot);
        return node[56 * slot +: 56];
    endfunction

    // The AES engine is stood in for by a keyed 64-bit mix of the nonce block
    function automatic logic [63:0] mix(logic [63:0] value);
        logic [63:0] x;
        x = value;
        x = x ^ (x >> 30);
        x = x * 64'hBF58476D1CE4E5B9;
        x = x ^ (x >> 27);
        x = x * 64'h94D049BB133111EB;
        x = x ^ (x >> 31);
        return x;
    endfunction

    function automatic logic [63:0] pad_of(logic [63:0] key, logic [127:0] nonce);
        return mix(mix(key ^ nonce[63:0]) ^ nonce[127:64] ^ {key[31:0], key[63:32]});
    endfunction

    function automatic logic [63:0] key_value(int seed, int epoch, int key_id);
        return mix({seed[23:0], epoch[23:0], 10'd0, key_id[5:0]} + 64'h9E3779B97F4A7C15);
    endfunction

    function automatic logic [127:0] nonce_of(logic top, logic [9:0] domain, logic [2:0] height,
                                              logic [19:0] index, logic [55:0] parent,
                                              logic [15:0] generation);
        return {top, domain, height, index, parent, generation, 22'd0};
    endfunction

    function automatic logic [33:0] node_key(logic top, logic [9:0] domain, logic [2:0] height,
                                             logic [19:0] index);
        return {top, domain, height, index};
    endfunction

    function automatic logic [39:0] node_address(logic [33:0] key);
        return {key, 6'd0};
    endfunction

    function automatic logic [5:0] node_set(logic [33:0] key);
        logic top;
        logic [9:0] domain;
        logic [2:0] height;
        logic [19:0] index;
        logic [5:0] domain_hash;
        {top, domain, height, index} = key;
        domain_hash = domain[5:0] ^ {domain[9:6], 2'b00} ^ {top, 5'd0};
        return index[5:0] ^ SET_CONSTANT[height] ^ domain_hash;
    endfunction

    // Leaf key of counter index k in domain d
    function automatic logic [33:0] leaf_key(logic [9:0] domain, logic [22:0] k);
        return node_key(1'b0, domain, 3'd0, k[22:3]);
    endfunction

    function automatic logic [33:0] parent_key(logic [33:0] key);
        return {key[33:23], key[22:20] + 3'd1, 3'd0, key[19:3]};
    endfunction

    function automatic logic [127:0] request_word(int opcode, int tag, int domain, int k,
                                                   logic [84:0] payload);
        logic [127:0] word;
        word = '0;
        word[127:124] = opcode[3:0];
        word[123:118] = tag[5:0];
        word[117:108] = domain[9:0];
        word[107:85] = k[22:0];
        word[84:0] = payload;
        return word;
    endfunction

    function automatic string opcode_name(int opcode);
        case (opcode)
            OP_FETCH: return "FETCH";
            OP_INC: return "INC";
            OP_CREATE: return "CREATE";
            OP_REPARENT: return "REPARENT";
            OP_KEY: return "KEY";
            default: return $sformatf("OP%0d", opcode);
        endcase
    endfunction

    function automatic string status_name(int status);
        case (status)
            STATUS_OK: return "OK";
            STATUS_INTEGRITY: return "INTEGRITY";
            STATUS_REFUSED: return "REFUSED";
            default: return "BUS";
        endcase
    endfunction

endpackage
