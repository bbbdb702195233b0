// Kit clock gate for the proofs. The enable is taken in every solver step while CLK is low, so at a
// rising edge it holds the value from just before the edge, as the cell's latch does. Sampling it
// on the solver clock avoids a structural loop through the open latch.
module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire CLK,
    input  wire ENA,
    input  wire SE
);

    reg enable_latched = 1'b0;

    always @($global_clock) begin
        if (!CLK) begin
            enable_latched <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
