// ============================================================================
// line_copy.sv : line_unit.v mutants beside the original, under the sequencer
// ============================================================================

// every output of line_unit
`define LINE_OUTPUTS(unit) { \
    unit.copy_done, unit.active, unit.lx_rx_ready, unit.lx_tx_valid, unit.lx_tx_data, \
    unit.tx_full, unit.rx_wait, \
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

module line_copy (
    input wire         clk,
    input wire         rst,
    input wire         scan_en,
    input wire         step_start,
    input wire [31:0]  sw_state,
    input wire         refac_done,
    input wire         subst_done,
    input wire         branch_done,
    input wire         core_req,
    input wire         core_we,
    input wire [15:0]  core_addr,
    input wire [31:0]  core_wdata,
    input wire [10:0]  row_rdata,
    input wire         src_valid,
    input wire [47:0]  src_data,
    input wire         lx_rx_valid,
    input wire [63:0]  lx_rx_data,
    input wire         lx_tx_ready,
    input wire         tx_push,
    input wire [63:0]  tx_word,
    input wire [38:0]  lu_rdata,
    input wire [38:0]  ybase_rdata,
    input wire [38:0]  elim_rdata,
    input wire [127:0] coef_rdata,
    input wire [63:0]  bstate0_rdata,
    input wire [63:0]  bstate1_rdata,
    input wire [63:0]  line0_rdata,
    input wire [63:0]  line1_rdata,
    input wire [63:0]  node0_rdata,
    input wire [63:0]  node1_rdata,
    input wire         host_blocked
);

    wire copy_done;
    wire inject_done;

    step_seq u_seq (
        .clk (clk), .rst (rst), .step_start (step_start), .sw_state (sw_state),
        .step_busy (), .step_done (), .step_error (), .factors_valid (), .state_valid (),
        .overrun (), .error (), .refactored (), .node_count (), .branch_count (), .refac_row (),
        .lu_end (), .step_count (), .sw_sampled (), .line_cfg (),
        .copy_start (), .refac_start (), .inject_start (), .subst_start (), .branch_start (),
        .copy_done (copy_done), .refac_done (refac_done), .inject_done (inject_done),
        .subst_done (subst_done), .branch_done (branch_done),
        .phase_host (), .phase_copy (), .phase_refac (), .phase_inject (), .phase_subst (),
        .phase_branch (),
        .core_req (core_req), .core_we (core_we), .core_addr (core_addr), .core_wdata (core_wdata),
        .core_ack (), .core_rdata (),
        .row_we (), .row_addr (), .row_wdata (), .row_raddr (), .row_rdata (row_rdata),
        .host_select (), .host_write (), .line_blocked (), .host_lu_addr (), .host_coef_addr (),
        .host_bstate_addr (), .host_line_addr (), .host_node_addr (), .host_wdata (),
        .host_coef_wdata (),
        .lu_rdata (lu_rdata), .ybase_rdata (ybase_rdata), .elim_rdata (elim_rdata),
        .coef_rdata (coef_rdata), .bstate0_rdata (bstate0_rdata), .bstate1_rdata (bstate1_rdata),
        .line0_rdata (line0_rdata), .line1_rdata (line1_rdata), .node0_rdata (node0_rdata)
    );

    // ------------------------------------------------------------------------
    // Inject unit behind its clock gate
    // ------------------------------------------------------------------------

    wire inject_active;
    wire inject_clk;

    clock_gate u_cg_inject (
        .CLK  (clk),
        .ENA  (inject_active | u_seq.copy_start | u_seq.inject_start | rst),
        .SE   (scan_en),
        .GCLK (inject_clk)
    );

    inject_unit u_inject (
        .clk (inject_clk), .rst (rst), .copy_start (u_seq.copy_start), .copy_done (copy_done),
        .inject_start (u_seq.inject_start), .inject_done (inject_done), .active (inject_active),
        .inject_stalls (), .node_count (u_seq.node_count), .branch_count (u_seq.branch_count),
        .step_count (u_seq.step_count), .line_cfg (u_seq.line_cfg),
        // The host_free tasks let the host take a line memory in any cycle,
        // and must fail.
`ifdef HOST_FREE
        .line_blocked (host_blocked),
`else
        .line_blocked (u_seq.line_blocked),
`endif
        .src_valid (src_valid), .src_ready (), .src_data (src_data),
        .lx_rx_valid (lx_rx_valid), .lx_rx_ready (), .lx_rx_data (lx_rx_data),
        .lx_tx_valid (), .lx_tx_ready (lx_tx_ready), .lx_tx_data (),
        .tx_push (tx_push), .tx_word (tx_word), .tx_full (), .rx_wait (),
        .coef_ce (), .coef_we (), .coef_addr (), .coef_wdata (), .coef_rdata (coef_rdata),
        .bstate0_re (), .bstate0_raddr (), .bstate0_rdata (bstate0_rdata), .bstate0_we (),
        .bstate0_waddr (), .bstate0_wdata (),
        .bstate1_re (), .bstate1_raddr (), .bstate1_rdata (bstate1_rdata), .bstate1_we (),
        .bstate1_waddr (), .bstate1_wdata (),
        .line0_ce (), .line0_we (), .line0_addr (), .line0_wdata (), .line0_rdata (line0_rdata),
        .line1_ce (), .line1_we (), .line1_addr (), .line1_wdata (), .line1_rdata (line1_rdata),
        .node0_re (), .node0_raddr (), .node0_rdata (node0_rdata), .node0_we (), .node0_waddr (),
        .node0_wdata (), .node0_wmask (),
        .node1_re (), .node1_raddr (), .node1_rdata (node1_rdata), .node1_we (), .node1_waddr (),
        .node1_wdata (), .node1_wmask ()
    );

    // ------------------------------------------------------------------------
    // Mutant line unit, same clock and inputs
    // ------------------------------------------------------------------------

    line_unit_mutant u_mutant (
        .clk          (inject_clk),
        .rst          (u_inject.u_line.rst),
        .copy_start   (u_inject.u_line.copy_start),
        .copy_done    (),
        .active       (),
        .step_slot    (u_inject.u_line.step_slot),
        .line_cfg     (u_inject.u_line.line_cfg),
        .line_blocked (u_inject.u_line.line_blocked),
        .lx_rx_valid  (u_inject.u_line.lx_rx_valid),
        .lx_rx_ready  (),
        .lx_rx_data   (u_inject.u_line.lx_rx_data),
        .lx_tx_valid  (),
        .lx_tx_ready  (u_inject.u_line.lx_tx_ready),
        .lx_tx_data   (),
        .tx_push      (u_inject.u_line.tx_push),
        .tx_word      (u_inject.u_line.tx_word),
        .tx_full      (),
        .rx_wait      (),
        .line0_ce     (),
        .line0_we     (),
        .line0_addr   (),
        .line0_wdata  (),
        .line0_rdata  (u_inject.u_line.line0_rdata),
        .line1_ce     (),
        .line1_we     (),
        .line1_addr   (),
        .line1_wdata  (),
        .line1_rdata  (u_inject.u_line.line1_rdata),
        .state_re     (),
        .state_raddr  (),
        .state_rdata  (u_inject.u_line.state_rdata),
        .state_we     (),
        .state_waddr  (),
        .state_wdata  ()
    );

    wire [299:0] outputs        = `LINE_OUTPUTS(u_inject.u_line);
    wire [299:0] mutant_outputs = `LINE_OUTPUTS(u_mutant);
    wire [294:0] state          = `LINE_STATE(u_inject.u_line);
    wire [294:0] mutant_state   = `LINE_STATE(u_mutant);

    // a reset in the first cycle, then one common state
`include "miter.svh"

    // The no_reset and host_free tasks keep only the comparison, and must
    // fail. Without a reset any start state is allowed.
`ifndef NO_RESET
`ifndef HOST_FREE
    wire copy_run  = u_inject.u_line.copy_run;
    wire copy_read = u_inject.u_line.copy_read;
    wire copying   = u_seq.step_state == u_seq.S_COPY;
    wire settled   = u_seq.step_state >= u_seq.S_COPY && u_seq.step_state <= u_seq.S_BRANCH;
    wire host_idle = u_seq.host_state == u_seq.H_IDLE || u_seq.host_state == u_seq.H_ACKED;

    // line copy only in S_COPY
    always @(*) begin
        if (!first) begin
            assert (!copy_run || copying);
            assert (!copy_done || copying);
            assert (!u_seq.copy_start || (copying && !copy_run && !copy_done));
            assert (!u_inject.u_line.rx_wait || copy_run);
        end
    end

    // no host access to a line memory past S_HOLD
    always @(*) begin
        if (!first) begin
            assert (!settled || host_idle);
            assert (!u_seq.line_blocked || u_seq.host_state == u_seq.H_ACCESS);
            assert (!(copy_read && u_inject.u_line.read_blocked));
        end
    end

    // a copy read is of an end still pending
    always @(*) begin
        if (!first)
            assert (!copy_read || (copy_run && u_inject.u_line.copy_pending[u_inject.u_line.copy_end]));
    end
`endif
`endif

endmodule
