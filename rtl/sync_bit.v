// ============================================================================
// sync_bit.v : two-stage synchronizer for level signals
// ============================================================================

module sync_bit #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] meta;
    reg [WIDTH-1:0] held;

    always @(posedge clk) begin
        meta <= d;
        held <= meta;
    end

    assign q = held;

endmodule
