// Request and response ports, LK slot scheduling and the configuration queue.
// The LK register is loaded either from the request port or from a walker token; a walker
// token takes LK by holding req_ready low in the cycle before, so an accepted request never
// waits. Credits for the response queue, the request queue and the configuration queue are
// checked before req_ready rises, so nothing that enters LK can overflow them.
module witham_front_end (
    input  wire         clk,
    input  wire         rst,
    input  wire         core_rst_n_async,

    input  wire         req_valid,
    output wire         req_ready,
    input  wire [127:0] req_data,
    output wire         rsp_valid,
    input  wire         rsp_ready,
    output wire [63:0]  rsp_data,

    input  wire         accept_enable,
    input  wire         port_hold,
    input  wire [5:0]   queue_free,

    // walker token
    input  wire         walker_request,
    input  wire         walker_stream,
    output wire         walker_grant,
    input  wire [2:0]   walker_kind,
    input  wire         walker_increment,
    input  wire         walker_queued,
    input  wire [5:0]   walker_tag,
    input  wire         walker_top,
    input  wire [9:0]   walker_domain,
    input  wire [2:0]   walker_height,
    input  wire [19:0]  walker_index,
    input  wire [2:0]   walker_slot,
    input  wire [1:0]   walker_status,
    input  wire [55:0]  walker_value,

    // token in LK
    output reg          lk_valid,
    output reg  [2:0]   lk_kind,
    output reg          lk_increment,
    output reg          lk_queued,
    output reg  [5:0]   lk_tag,
    output reg          lk_top,
    output reg  [9:0]   lk_domain,
    output reg  [2:0]   lk_height,
    output reg  [19:0]  lk_index,
    output reg  [2:0]   lk_slot,
    output reg  [1:0]   lk_status,
    output reg  [55:0]  lk_value,

    input  wire [3:0]   stage_respond,
    input  wire [1:0]   stage_lookup,
    input  wire         response_valid,
    input  wire [63:0]  response_data,

    // configuration packets
    output wire         config_valid,
    output wire [2:0]   config_opcode,
    output wire [5:0]   config_tag,
    output wire [9:0]   config_domain,
    output wire [55:0]  config_payload,
    input  wire         config_take
);

    localparam KIND_REQUEST   = 3'd0;
    localparam KIND_REPLAY    = 3'd1;
    localparam KIND_RESPONSE  = 3'd2;
    localparam KIND_INCREMENT = 3'd4;

    localparam STATUS_REFUSED = 2'd2;

    localparam RESPONSE_DEPTH = 8;
    localparam RESPONSE_ENTRIES = 4'd8;

    reg req_ready_q;
    reg walker_grant_q;

    assign req_ready = req_ready_q && core_rst_n_async;
    assign walker_grant = walker_grant_q;

    // port decode
    wire [3:0] opcode;
    wire       port_accept;
    wire       port_lookup;
    wire       port_config;

    assign opcode = req_data[127:124];
    // A transfer at an edge where the reset is asserted lands in LK and is cleared there.
    assign port_accept = req_valid && req_ready_q;
    assign port_lookup = opcode == 4'd0 || opcode == 4'd1;
    assign port_config = opcode == 4'd2 || opcode == 4'd3 || opcode == 4'd4;

    wire walker_responds;
    wire walker_lookup;
    wire walker_increments;

    assign walker_responds = walker_kind == KIND_REQUEST || walker_kind == KIND_REPLAY || walker_kind == KIND_RESPONSE;
    assign walker_lookup = walker_kind == KIND_REQUEST || walker_kind == KIND_REPLAY;
    assign walker_increments = (walker_lookup && walker_increment) || walker_kind == KIND_INCREMENT;

    wire loading_increment;
    wire loading_responds;
    wire loading_lookup;
    wire loading_config;

    assign loading_increment = (port_accept && opcode == 4'd1) || (walker_grant_q && walker_increments);
    assign loading_responds = (port_accept && !port_config) || (walker_grant_q && walker_responds);
    assign loading_lookup = (port_accept && port_lookup) || (walker_grant_q && walker_lookup);
    assign loading_config = port_accept && port_config;

    // LK register
    reg lk_config;

    always @(posedge clk) begin
        if (rst) begin
            lk_valid <= 1'b0;
            lk_config <= 1'b0;
        end else begin
            lk_valid <= (port_accept && !port_config) || walker_grant_q;
            lk_config <= port_accept && port_config;
        end
        // The port and the walker never load LK in one cycle, so the data select is the ready flop.
        if (req_ready_q) begin
            lk_kind <= port_lookup ? KIND_REQUEST : KIND_RESPONSE;
            lk_increment <= opcode == 4'd1;
            lk_queued <= 1'b0;
            lk_tag <= req_data[123:118];
            lk_top <= 1'b0;
            lk_domain <= req_data[117:108];
            lk_height <= 3'd0;
            lk_index <= req_data[107:88];
            lk_slot <= req_data[87:85];
            lk_status <= STATUS_REFUSED;
            lk_value <= req_data[55:0];
        end else begin
            lk_kind <= walker_kind;
            lk_increment <= walker_increment;
            lk_queued <= walker_queued;
            lk_tag <= walker_tag;
            lk_top <= walker_top;
            lk_domain <= walker_domain;
            lk_height <= walker_height;
            lk_index <= walker_index;
            lk_slot <= walker_slot;
            lk_status <= walker_status;
            lk_value <= walker_value;
        end
    end

    reg [2:0] lk_opcode;

    always @(posedge clk) begin
        if (req_ready_q) begin
            lk_opcode <= opcode[2:0];
        end
    end

    wire lk_increments;
    wire lk_responds;
    wire lk_lookup;

    assign lk_increments = lk_valid && (((lk_kind == KIND_REQUEST || lk_kind == KIND_REPLAY) && lk_increment) || lk_kind == KIND_INCREMENT);
    assign lk_responds = lk_valid && (lk_kind == KIND_REQUEST || lk_kind == KIND_REPLAY || lk_kind == KIND_RESPONSE);
    assign lk_lookup = lk_valid && (lk_kind == KIND_REQUEST || lk_kind == KIND_REPLAY);

    // configuration queue, two entries
    reg  [74:0] config_entry [0:1];
    reg  [1:0]  config_count;
    wire        config_push;
    wire [74:0] config_in;

    assign config_push = lk_config;
    assign config_in = {lk_opcode, lk_tag, lk_domain, lk_value};

    always @(posedge clk) begin
        if (rst) begin
            config_count <= 2'd0;
        end else begin
            config_count <= config_count + {1'b0, config_push} - {1'b0, config_take};
        end
        if (config_take) begin
            config_entry[0] <= config_entry[1];
        end
        if (config_push) begin
            if (config_count == 2'd0 || (config_count == 2'd1 && config_take)) begin
                config_entry[0] <= config_in;
            end else begin
                config_entry[1] <= config_in;
            end
        end
    end

    assign config_valid = config_count != 2'd0;
    assign config_opcode = config_entry[0][74:72];
    assign config_tag = config_entry[0][71:66];
    assign config_domain = config_entry[0][65:56];
    assign config_payload = config_entry[0][55:0];

    // response queue: output register and seven entries behind it
    reg         rsp_valid_q;
    reg  [63:0] rsp_data_q;
    reg  [63:0] response_entry [0:7];
    reg  [2:0]  response_head;
    reg  [2:0]  response_tail;
    reg  [3:0]  response_count;
    wire        rsp_pop;
    wire        output_free;
    wire        queue_pop;
    wire        queue_push;

    assign rsp_valid = rsp_valid_q && core_rst_n_async;
    assign rsp_data = rsp_data_q;
    assign rsp_pop = rsp_valid && rsp_ready;
    assign output_free = !rsp_valid_q || rsp_pop;
    // The credit never lets the queue fill. A full queue still refuses a write rather than
    // overwrite its oldest entry.
    assign queue_pop = output_free && response_count != 4'd0;
    assign queue_push = response_valid && !(output_free && response_count == 4'd0)
                        && response_count != RESPONSE_ENTRIES;

    always @(posedge clk) begin
        if (rst) begin
            rsp_valid_q <= 1'b0;
            response_head <= 3'd0;
            response_tail <= 3'd0;
            response_count <= 4'd0;
        end else begin
            if (output_free) begin
                rsp_valid_q <= response_count != 4'd0 || response_valid;
            end
            if (queue_pop) begin
                response_head <= response_head + 3'd1;
            end
            if (queue_push) begin
                response_tail <= response_tail + 3'd1;
            end
            response_count <= response_count + {3'd0, queue_push} - {3'd0, queue_pop};
        end
        if (output_free) begin
            rsp_data_q <= response_count != 4'd0 ? response_entry[response_head] : response_data;
        end
        if (queue_push) begin
            response_entry[response_tail] <= response_data;
        end
    end

    // credits
    wire [3:0] responses_held;
    wire [3:0] lookups_held;
    wire [2:0] configs_held;
    wire       response_room;
    wire       queue_room;
    wire       config_room;
    wire       block;

    // The counts leave out the request at the port, which arrives late, so it only picks
    // between two compares at the end.
    assign responses_held = response_count + {3'd0, rsp_valid_q} + {3'd0, lk_responds}
                            + {3'd0, stage_respond[0]} + {3'd0, stage_respond[1]}
                            + {3'd0, stage_respond[2]} + {3'd0, stage_respond[3]};
    assign lookups_held = {3'd0, lk_lookup} + {3'd0, stage_lookup[0]} + {3'd0, stage_lookup[1]};
    assign configs_held = {1'b0, config_count} + {2'd0, lk_config};
    assign response_room = loading_responds ? responses_held < RESPONSE_DEPTH - 1 : responses_held < RESPONSE_DEPTH;
    assign queue_room = loading_lookup ? {2'd0, lookups_held} + 6'd1 < queue_free : {2'd0, lookups_held} < queue_free;
    assign config_room = loading_config ? configs_held == 3'd0 : configs_held <= 3'd1;

    // An increment keeps LK empty for two cycles, so its RS write meets no DA read.
    assign block = loading_increment || lk_increments;

    // A configuration packet stops the port until the walker releases it, so no later request
    // is looked up against the state before the packet.
    wire config_busy;

    assign config_busy = loading_config || lk_config || config_count != 2'd0;

    wire walker_grant_next;
    wire req_ready_next;

    // A walker lookup is a replay that gave back its own queue entry, so only responses count.
    // Only a streaming walker source has its next token ready in the cycle of a grant.
    // Outside a grant the walker holds the token it shows until granted, so its kind decides the
    // credit. A grant that follows a grant loads a token not yet shown, the next probe or, if the
    // walker switches source at that edge, a replay or response, so it always needs response room.
    assign walker_grant_next = walker_request && !block
                               && (walker_grant_q ? walker_stream && response_room
                                                  : response_room || !walker_responds);
    assign req_ready_next = accept_enable && !port_hold && !block && response_room && queue_room
                            && config_room && !config_busy && !walker_grant_next;

    always @(posedge clk) begin
        if (rst) begin
            req_ready_q <= 1'b0;
            walker_grant_q <= 1'b0;
        end else begin
            req_ready_q <= req_ready_next;
            walker_grant_q <= walker_grant_next;
        end
    end

endmodule
