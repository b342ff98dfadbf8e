// ============================================================================
// lp_wrap_depth.sv : register file miter at any depth
// ============================================================================

// The register file miter of lp_memory.sv with its address width taken from
// ADDR_BITS, for copies of the wrappers cut to few words. The single-port
// wrappers use lp_memory.sv as it is.

module lp_wrap_depth_register_file (
    input wire                   clk,
    input wire                   read_clock_on,
    input wire                   write_clock_on,
    input wire                   scan_en,
    input wire                   re,
    input wire [`ADDR_BITS-1:0]  raddr,
    input wire                   we,
    input wire [`ADDR_BITS-1:0]  waddr,
    input wire [63:0]            wdata,
    input wire [63:0]            wmask
);

    wire [63:0] rdata_rev2;
    wire [63:0] rdata;

    regfile_128x64_rev2 u_rev2 (
        .clk   (clk),
        .re    (re),
        .raddr (raddr),
        .rdata (rdata_rev2),
        .we    (we),
        .waddr (waddr),
        .wdata (wdata),
        .wmask (wmask)
    );

    regfile_128x64 u_gated (
        .clk            (clk),
        .read_clock_on  (read_clock_on),
        .write_clock_on (write_clock_on),
        .scan_en        (scan_en),
        .re             (re),
        .raddr          (raddr),
        .rdata          (rdata),
        .we             (we),
        .waddr          (waddr),
        .wdata          (wdata),
        .wmask          (wmask)
    );

    reg first = 1'b1;
    always @(posedge clk) first <= 1'b0;

    wire [(1 << `ADDR_BITS) - 1:0] same;

    genvar word;
    generate
        for (word = 0; word < (1 << `ADDR_BITS); word = word + 1) begin : g_word
            assign same[word] = u_rev2.u_macro.mem[word] == u_gated.u_macro.mem[word];
        end
    endgenerate

    always @(*) begin
`ifndef FREE
        assume (!re || read_clock_on);
        assume (!we || write_clock_on);
`endif
        if (first) begin
            assume (&same);
            assume (rdata_rev2 == rdata);
        end else begin
            assert (&same);
            assert (rdata_rev2 == rdata);
        end
    end

endmodule
