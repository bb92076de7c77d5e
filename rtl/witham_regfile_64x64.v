// Two-clock FIFO array of the memory port
module witham_regfile_64x64 (
    input  wire        read_clk,
    input  wire        read_enable,
    input  wire [5:0]  read_address,
    output wire [63:0] read_data,
    input  wire        write_clk,
    input  wire        write_enable,
    input  wire [5:0]  write_address,
    input  wire [63:0] write_data
);

    fakeregfile_64x64 u_macro (
        .rclk      (read_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (write_clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
