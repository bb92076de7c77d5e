// Bench model of witham_sync in which each changing bit may resolve one edge late
module witham_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] sync_first;
    reg [WIDTH-1:0] sync_second;
    reg [WIDTH-1:0] held;
    reg [WIDTH-1:0] late;

    initial held = {WIDTH{1'b0}};

    // A bit held late once takes the new value at the next edge, as a resolved flop would.
    integer bit_index;

    always @(posedge clk) begin
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin
            late[bit_index] = (d[bit_index] ^ sync_first[bit_index]) === 1'b1 && held[bit_index] === 1'b0 && ($urandom % 2) == 1;
        end
        held <= late;
        sync_first <= (d & ~late) | (sync_first & late);
        sync_second <= sync_first;
    end

    assign q = sync_second;

endmodule
