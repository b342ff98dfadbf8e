// ============================================================================
// regfile_128x64.v : two-port 128 x 64 register file
// ============================================================================

module regfile_128x64 (
    input  wire        clk,
    input  wire        re,
    input  wire [6:0]  raddr,
    output wire [63:0] rdata,
    input  wire        we,
    input  wire [6:0]  waddr,
    input  wire [63:0] wdata,
    input  wire [63:0] wmask
);

    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (re),
        .raddr_in  (raddr),
        .rdata_out (rdata),
        .wclk      (clk),
        .wen_in    (we),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  (wmask)
    );

endmodule
