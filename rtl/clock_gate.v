// ============================================================================
// clock_gate.v : integrated clock gate of the kit
// ============================================================================

module clock_gate (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (CLK),
        .ENA  (ENA),
        .SE   (SE),
        .GCLK (GCLK)
    );

endmodule
