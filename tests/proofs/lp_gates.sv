// ============================================================================
// lp_gates.sv : memory clock gates open whenever their ports are used
// ============================================================================

// Gate numbers of the ONLY define, which keeps a single gate's check
`define LU            1
`define YBASE         2
`define ELIM          3
`define COEF          4
`define BSTATE0_READ  5
`define BSTATE0_WRITE 6
`define BSTATE1_READ  7
`define BSTATE1_WRITE 8
`define LINE0         9
`define LINE1         10
`define NODE0_READ    11
`define NODE0_WRITE   12
`define NODE1_READ    13
`define NODE1_WRITE   14

`ifndef ONLY
`define ONLY 0
`endif

// Every unit but the branch unit is cut, and so are the lanes, the clock
// gate cells and the macros, so each check below is combinational.
module lp_gates (
    input wire         clk,
    input wire         rst_n,
    input wire         cfg_clk,
    input wire         cfg_rst_n,
    input wire         reg_req,
    input wire         reg_we,
    input wire [15:0]  reg_addr,
    input wire [31:0]  reg_wdata,
    input wire         step_start,
    input wire [31:0]  sw_state,
    input wire         src_valid,
    input wire [47:0]  src_data,
    input wire         vout_ready,
    input wire         lx_tx_ready,
    input wire         lx_rx_valid,
    input wire [63:0]  lx_rx_data,
    input wire         scan_en,
    input wire [7:0]   scan_in
);

    emt_solver u_top (
        .clk         (clk),
        .rst_n       (rst_n),
        .cfg_clk     (cfg_clk),
        .cfg_rst_n   (cfg_rst_n),
        .reg_req     (reg_req),
        .reg_we      (reg_we),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (),
        .reg_rdata   (),
        .step_start  (step_start),
        .step_busy   (),
        .step_done   (),
        .step_error  (),
        .sw_state    (sw_state),
        .src_valid   (src_valid),
        .src_ready   (),
        .src_data    (src_data),
        .vout_valid  (),
        .vout_ready  (vout_ready),
        .vout_data   (),
        .lx_tx_valid (),
        .lx_tx_ready (lx_tx_ready),
        .lx_tx_data  (),
        .lx_rx_valid (lx_rx_valid),
        .lx_rx_ready (),
        .lx_rx_data  (lx_rx_data),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    ()
    );

    // The inject unit drives a line memory only while its line busy flag is
    // set. This is proved on the unit by the lines task of the same script.
    always @(*) begin
        assume (!u_top.inject_line0_ce || u_top.inject_line_busy);
        assume (!u_top.inject_line1_ce || u_top.inject_line_busy);
    end

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------

    // A port enable at the macro pin implies the enable at its gate's pin.
`define GATE_CHECK(number, used, gate) \
    always @(*) if (`ONLY == 0 || `ONLY == number) assert (!(used) || (gate));

    `GATE_CHECK(`LU,            u_top.u_lu_mem.ce,     u_top.u_lu_mem.u_clock_gate.ENA)
    `GATE_CHECK(`YBASE,         u_top.u_ybase_mem.ce,  u_top.u_ybase_mem.u_clock_gate.ENA)
    `GATE_CHECK(`ELIM,          u_top.u_elim_mem.ce,   u_top.u_elim_mem.u_clock_gate.ENA)
    `GATE_CHECK(`COEF,          u_top.u_coef_mem.ce,   u_top.u_coef_mem.u_clock_gate.ENA)
    `GATE_CHECK(`BSTATE0_READ,  u_top.u_bstate_mem0.re, u_top.u_bstate_mem0.u_read_gate.ENA)
    `GATE_CHECK(`BSTATE0_WRITE, u_top.u_bstate_mem0.we, u_top.u_bstate_mem0.u_write_gate.ENA)
    `GATE_CHECK(`BSTATE1_READ,  u_top.u_bstate_mem1.re, u_top.u_bstate_mem1.u_read_gate.ENA)
    `GATE_CHECK(`BSTATE1_WRITE, u_top.u_bstate_mem1.we, u_top.u_bstate_mem1.u_write_gate.ENA)
    `GATE_CHECK(`LINE0,         u_top.u_line_mem0.ce,  u_top.u_line_mem0.u_clock_gate.ENA)
    `GATE_CHECK(`LINE1,         u_top.u_line_mem1.ce,  u_top.u_line_mem1.u_clock_gate.ENA)
    `GATE_CHECK(`NODE0_READ,    u_top.u_node_mem0.re,  u_top.u_node_mem0.u_read_gate.ENA)
    `GATE_CHECK(`NODE0_WRITE,   u_top.u_node_mem0.we,  u_top.u_node_mem0.u_write_gate.ENA)
    `GATE_CHECK(`NODE1_READ,    u_top.u_node_mem1.re,  u_top.u_node_mem1.u_read_gate.ENA)
    `GATE_CHECK(`NODE1_WRITE,   u_top.u_node_mem1.we,  u_top.u_node_mem1.u_write_gate.ENA)

endmodule

// ============================================================================
// Inject unit behind its clock gate, as the top connects it
// ============================================================================

module lp_lines (
    input wire          clk,
    input wire          rst,
    input wire          scan_en,
    input wire          copy_start,
    input wire          inject_start,
    input wire [7:0]    node_count,
    input wire [8:0]    branch_count,
    input wire [31:0]   step_count,
    input wire [287:0]  line_cfg,
    input wire          line_blocked,
    input wire          src_valid,
    input wire [47:0]   src_data,
    input wire          lx_rx_valid,
    input wire [63:0]   lx_rx_data,
    input wire          lx_tx_ready,
    input wire          tx_push,
    input wire [63:0]   tx_word,
    input wire [127:0]  coef_rdata,
    input wire [63:0]   bstate0_rdata,
    input wire [63:0]   bstate1_rdata,
    input wire [63:0]   line0_rdata,
    input wire [63:0]   line1_rdata,
    input wire [63:0]   node0_rdata,
    input wire [63:0]   node1_rdata
);

    wire active;
    wire line_busy;
    wire inject_clk;
    wire line0_ce;
    wire line1_ce;

    clock_gate u_cg_inject (
        .CLK  (clk),
        .ENA  (active | copy_start | inject_start | rst),
        .SE   (scan_en),
        .GCLK (inject_clk)
    );

    inject_unit u_inject (
        .clk (inject_clk), .rst (rst), .copy_start (copy_start), .inject_start (inject_start),
        .copy_done (), .inject_done (), .active (active), .line_busy (line_busy), .inject_stalls (),
        .node_count (node_count), .branch_count (branch_count), .step_count (step_count),
        .line_cfg (line_cfg), .line_blocked (line_blocked),
        .src_valid (src_valid), .src_ready (), .src_data (src_data),
        .lx_rx_valid (lx_rx_valid), .lx_rx_ready (), .lx_rx_data (lx_rx_data),
        .lx_tx_valid (), .lx_tx_ready (lx_tx_ready), .lx_tx_data (),
        .tx_push (tx_push), .tx_word (tx_word), .tx_full (), .rx_wait (),
        .coef_ce (), .coef_we (), .coef_addr (), .coef_wdata (), .coef_rdata (coef_rdata),
        .bstate0_re (), .bstate0_raddr (), .bstate0_rdata (bstate0_rdata), .bstate0_we (),
        .bstate0_waddr (), .bstate0_wdata (),
        .bstate1_re (), .bstate1_raddr (), .bstate1_rdata (bstate1_rdata), .bstate1_we (),
        .bstate1_waddr (), .bstate1_wdata (),
        .line0_ce (line0_ce), .line0_we (), .line0_addr (), .line0_wdata (), .line0_rdata (line0_rdata),
        .line1_ce (line1_ce), .line1_we (), .line1_addr (), .line1_wdata (), .line1_rdata (line1_rdata),
        .node0_re (), .node0_raddr (), .node0_rdata (node0_rdata), .node0_we (), .node0_waddr (),
        .node0_wdata (), .node0_wmask (),
        .node1_re (), .node1_raddr (), .node1_rdata (node1_rdata), .node1_we (), .node1_waddr (),
        .node1_wdata (), .node1_wmask ()
    );

    reg first = 1'b1;
    always @(posedge clk) first <= 1'b0;

    // reset in the first cycle, as the core reset does at power-up
    always @(*) begin
        if (first)
            assume (rst);
        else begin
            assert (!line0_ce || line_busy);
            assert (!line1_ce || line_busy);
        end
    end

endmodule
