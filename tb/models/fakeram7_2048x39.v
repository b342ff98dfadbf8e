// ============================================================================
// fakeram7_2048x39.v : behavioural model of the 2048 x 39 memory macro
// ============================================================================

module fakeram7_2048x39 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [10:0] addr_in,
    input  wire [38:0] wd_in,
    output reg  [38:0] rd_out
);

    reg [38:0] mem [0:2047];

    // A write replaces the word and leaves rd_out as it was.
    always @(posedge clk) begin
        if (ce_in & we_in)
            mem[addr_in] <= wd_in;
        if (ce_in & ~we_in)
            rd_out <= mem[addr_in];
    end

endmodule
