// Behavioural model of fakeregfile_32x46: separate read and write clocks, masked write
module fakeregfile_32x46 (
    input  wire           rclk,
    input  wire           ren_in,
    input  wire [4:0]     raddr_in,
    output reg  [45:0]    rdata_out,
    input  wire           wclk,
    input  wire           wen_in,
    input  wire [4:0]     waddr_in,
    input  wire [45:0]    wdata_in,
    input  wire [45:0]    wmask_in
);

    reg [45:0] mem [0:31];

    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
        end
    end

    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end
    end

endmodule
