// Reset synchroniser: asserts at once, releases on the second edge
module witham_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg sync_first;
    reg sync_second;

    // The only asynchronous resets in the design.
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            sync_first <= 1'b0;
            sync_second <= 1'b0;
        end else begin
            sync_first <= 1'b1;
            sync_second <= sync_first;
        end
    end

    // Scan test drives the reset straight from the pin.
    assign rst_n_out = test_mode ? rst_n_in : sync_second;

endmodule
