// ============================================================================
// lp_line_busy.sv : line unit busy flag terms from a reset
// ============================================================================

// every output of line_unit
`define LINE_OUTPUTS(unit) { \
    unit.copy_done, unit.active, unit.memory_busy, unit.lx_rx_ready, unit.lx_tx_valid, \
    unit.lx_tx_data, unit.tx_full, unit.rx_wait, \
    unit.line0_ce, unit.line0_we, unit.line0_addr, unit.line0_wdata, \
    unit.line1_ce, unit.line1_we, unit.line1_addr, unit.line1_wdata, \
    unit.state_re, unit.state_raddr, unit.state_we, unit.state_waddr, unit.state_wdata}

// registers that are not outputs
`define LINE_STATE(unit) { \
    unit.rx_full, unit.rx_retry, unit.rx_value, unit.rx_end, unit.rx_slot, \
    unit.copy_run, unit.copy_pending, unit.rx_read, unit.copy_read, unit.read_blocked, \
    unit.copy_end, unit.copy_branch, unit.candidate_valid, unit.candidate, unit.candidate_end, \
    unit.visited, unit.in_flight, unit.tx_entry0, unit.tx_entry1, unit.tx_entry2, \
    unit.tx_entry3, unit.tx_count}

// The line unit of release 1.3 on free inputs, with a reset in the first
// cycle as the core reset gives at power-up. The unit's flops share one
// clock, so the inject unit's clock gate only repeats states that these
// runs reach, and each property below holds behind the gate as well. The
// miter tasks put a copy with one term dropped from memory_busy beside it,
// from one common state after the reset.

module lp_line_busy (
    input wire          clk,
    input wire          rst,
    input wire          copy_start,
    input wire [4:0]    step_slot,
    input wire [287:0]  line_cfg,
    input wire          line_blocked,
    input wire          lx_rx_valid,
    input wire [63:0]   lx_rx_data,
    input wire          lx_tx_ready,
    input wire          tx_push,
    input wire [63:0]   tx_word,
    input wire [63:0]   line0_rdata,
    input wire [63:0]   line1_rdata,
    input wire [63:0]   state_rdata
);

    line_unit u_line (
        .clk (clk), .rst (rst), .copy_start (copy_start), .copy_done (), .active (),
        .memory_busy (), .step_slot (step_slot), .line_cfg (line_cfg),
        .line_blocked (line_blocked),
        .lx_rx_valid (lx_rx_valid), .lx_rx_ready (), .lx_rx_data (lx_rx_data),
        .lx_tx_valid (), .lx_tx_ready (lx_tx_ready), .lx_tx_data (),
        .tx_push (tx_push), .tx_word (tx_word), .tx_full (), .rx_wait (),
        .line0_ce (), .line0_we (), .line0_addr (), .line0_wdata (), .line0_rdata (line0_rdata),
        .line1_ce (), .line1_we (), .line1_addr (), .line1_wdata (), .line1_rdata (line1_rdata),
        .state_re (), .state_raddr (), .state_rdata (state_rdata), .state_we (),
        .state_waddr (), .state_wdata ()
    );

`ifdef MUTANT
    line_unit_mutant u_mutant (
        .clk (clk), .rst (rst), .copy_start (copy_start), .copy_done (), .active (),
        .memory_busy (), .step_slot (step_slot), .line_cfg (line_cfg),
        .line_blocked (line_blocked),
        .lx_rx_valid (lx_rx_valid), .lx_rx_ready (), .lx_rx_data (lx_rx_data),
        .lx_tx_valid (), .lx_tx_ready (lx_tx_ready), .lx_tx_data (),
        .tx_push (tx_push), .tx_word (tx_word), .tx_full (), .rx_wait (),
        .line0_ce (), .line0_we (), .line0_addr (), .line0_wdata (), .line0_rdata (line0_rdata),
        .line1_ce (), .line1_we (), .line1_addr (), .line1_wdata (), .line1_rdata (line1_rdata),
        .state_re (), .state_raddr (), .state_rdata (state_rdata), .state_we (),
        .state_waddr (), .state_wdata ()
    );

    wire [300:0] outputs        = `LINE_OUTPUTS(u_line);
    wire [300:0] mutant_outputs = `LINE_OUTPUTS(u_mutant);
    wire [294:0] state          = `LINE_STATE(u_line);
    wire [294:0] mutant_state   = `LINE_STATE(u_mutant);

`include "miter.svh"
`else
    reg first = 1'b1;
    always @(posedge clk) first <= 1'b0;

`ifndef NO_RESET
    always @(*) if (first) assume (rst);
`endif
`endif

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------

    // each read term covered by another term
    always @(*) begin
`ifdef POWER_UP
        begin
`else
        if (!first) begin
`endif
`ifdef RX_READ
            assert (!u_line.rx_read || u_line.rx_full);
`endif
`ifdef COPY_READ
            assert (!u_line.copy_read || u_line.copy_run);
`endif
        end
    end

endmodule
