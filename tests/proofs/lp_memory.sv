// ============================================================================
// lp_memory.sv : gated memory wrappers against revision 2's
// ============================================================================

// Revision 2's wrapper and release 1.3's side by side, each with the macro
// model and the clock gate model inside, on the same inputs. Both start
// with equal contents and read data, and the contents and read data must
// stay equal in every cycle. Each port enable implies its gate flag.
// The free twins drop that implication and must fail.

module lp_single_port (
    input wire                   clk,
    input wire                   clock_on,
    input wire                   scan_en,
    input wire                   ce,
    input wire                   we,
    input wire [`ADDR_BITS-1:0]  addr,
    input wire [`DATA_BITS-1:0]  wdata
);

    wire [`DATA_BITS-1:0] rdata_rev2;
    wire [`DATA_BITS-1:0] rdata;

    `MEMORY_REV2 u_rev2 (
        .clk   (clk),
        .ce    (ce),
        .we    (we),
        .addr  (addr),
        .wdata (wdata),
        .rdata (rdata_rev2)
    );

    `MEMORY u_gated (
        .clk      (clk),
        .clock_on (clock_on),
        .scan_en  (scan_en),
        .ce       (ce),
        .we       (we),
        .addr     (addr),
        .wdata    (wdata),
        .rdata    (rdata)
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
        assume (!ce || clock_on);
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

module lp_register_file (
    input wire         clk,
    input wire         read_clock_on,
    input wire         write_clock_on,
    input wire         scan_en,
    input wire         re,
    input wire [6:0]   raddr,
    input wire         we,
    input wire [6:0]   waddr,
    input wire [63:0]  wdata,
    input wire [63:0]  wmask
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

    wire [127:0] same;

    genvar word;
    generate
        for (word = 0; word < 128; word = word + 1) begin : g_word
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
