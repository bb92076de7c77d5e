// Behavioural model of fakeram7_64x28: one-cycle registered read, plain write
module fakeram7_64x28 (
    input  wire           clk,
    input  wire           ce_in,
    input  wire           we_in,
    input  wire [5:0]     addr_in,
    input  wire [27:0]   wd_in,
    output reg  [27:0]   rd_out
);

    reg [27:0] mem [0:63];

    // A write leaves the read data unchanged, as the macro's read port is idle then.
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
        end
        if (ce_in && !we_in) begin
            rd_out <= mem[addr_in];
        end
    end

endmodule
