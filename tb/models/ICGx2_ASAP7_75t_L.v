//==============================================================================
// ICGx2_ASAP7_75t_L.v : behavioural model of the ASAP7 clock gate
//==============================================================================
`default_nettype none

module ICGx2_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latched;

    // Latch open while the clock is low
    always @(CLK or ENA or SE) begin
        enable_latched <= CLK ? enable_latched : (ENA | SE);
    end

    assign GCLK = CLK & enable_latched;

endmodule

`default_nettype wire
