// ============================================================================
// lp_wrap_word.sv : gated wrappers against revision 2's, one word
// ============================================================================

// Both wrappers hold the same macro model, so a miter that tracks every word
// is needlessly large. Each miter below tracks one word, chosen freely by
// the solver through the probe input and held from then on, and the read
// data of reads of that word. The tracked flag is high while the last read
// was of the probe word, or while no read has happened yet.

// The single-port miter is read only with a wrapper's defines.
`ifdef MEMORY
module lp_wrap_single (
    input wire                   clk,
    input wire                   clock_on,
    input wire                   scan_en,
    input wire                   ce,
    input wire                   we,
    input wire [`ADDR_BITS-1:0]  addr,
    input wire [`DATA_BITS-1:0]  wdata,
    input wire [`ADDR_BITS-1:0]  probe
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

    // probe word
    wire [`DATA_BITS-1:0] word_rev2 = u_rev2.u_macro.mem[probe];
    wire [`DATA_BITS-1:0] word      = u_gated.u_macro.mem[probe];

    reg                   first   = 1'b1;
    reg                   tracked = 1'b1;
    reg [`ADDR_BITS-1:0]  probe_held;

    always @(posedge clk) begin
        first      <= 1'b0;
        probe_held <= probe;
        if (ce && !we)
            tracked <= addr == probe;
    end

    // The twin's flag covers writes only.
    always @(*) begin
`ifdef READS_FREE
        assume (!(ce && we) || clock_on);
`else
        assume (!ce || clock_on);
`endif
        if (first) begin
            assume (word_rev2 == word);
            assume (rdata_rev2 == rdata);
        end else begin
            assume (probe == probe_held);
            assert (word_rev2 == word);
            assert (!tracked || rdata_rev2 == rdata);
        end
    end

endmodule
`endif

module lp_wrap_register_file (
    input wire         clk,
    input wire         read_clock_on,
    input wire         write_clock_on,
    input wire         scan_en,
    input wire         re,
    input wire [6:0]   raddr,
    input wire         we,
    input wire [6:0]   waddr,
    input wire [63:0]  wdata,
    input wire [63:0]  wmask,
    input wire [6:0]   probe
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

    // probe word
    wire [63:0] word_rev2 = u_rev2.u_macro.mem[probe];
    wire [63:0] word      = u_gated.u_macro.mem[probe];

    reg        first   = 1'b1;
    reg        tracked = 1'b1;
    reg [6:0]  probe_held;

    always @(posedge clk) begin
        first      <= 1'b0;
        probe_held <= probe;
        if (re)
            tracked <= raddr == probe;
    end

    // Each twin drops one gate's flag.
    always @(*) begin
`ifndef READS_FREE
        assume (!re || read_clock_on);
`endif
`ifndef WRITES_FREE
        assume (!we || write_clock_on);
`endif
        if (first) begin
            assume (word_rev2 == word);
            assume (rdata_rev2 == rdata);
        end else begin
            assume (probe == probe_held);
            assert (word_rev2 == word);
            assert (!tracked || rdata_rev2 == rdata);
        end
    end

endmodule
