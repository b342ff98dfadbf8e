// ============================================================================
// reset_sync.v : reset synchronizer, active-high synchronous output
// ============================================================================

module reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire rst
);

    reg meta;
    reg held;

    // The pin is sampled like any other asynchronous level, so the domain
    // enters and leaves reset on a clock edge and needs a running clock.
    always @(posedge clk) begin
        meta <= ~rst_n;
        held <= meta;
    end

    assign rst = held;

endmodule
