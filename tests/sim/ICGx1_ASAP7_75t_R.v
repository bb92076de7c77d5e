// Simulation model of the kit's clock gate, for the project's own Icarus and Verilator runs
module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire CLK,
    input  wire ENA,
    input  wire SE
);

    reg enable_latched;

    always @(*) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
