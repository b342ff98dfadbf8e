// ============================================================================
// rev3_waits.sv : wait flags of revision 3, top lemma and sequencer miter
// ============================================================================

// every output of step_seq
`define STEP_OUTPUTS(unit) { \
    unit.step_busy, unit.step_done, unit.step_error, unit.factors_valid, unit.state_valid, \
    unit.overrun, unit.error, unit.refactored, unit.node_count, unit.branch_count, \
    unit.refac_row, unit.lu_end, unit.step_count, unit.sw_sampled, unit.line_cfg, \
    unit.copy_start, unit.refac_start, unit.inject_start, unit.subst_start, unit.branch_start, \
    unit.phase_host, unit.phase_copy, unit.phase_refac, unit.phase_inject, unit.phase_subst, \
    unit.phase_branch, unit.core_ack, unit.core_rdata, unit.row_we, unit.row_addr, \
    unit.row_wdata, unit.row_raddr, unit.host_select, unit.host_write, unit.line_blocked, \
    unit.host_lu_addr, unit.host_coef_addr, unit.host_bstate_addr, unit.host_line_addr, \
    unit.host_node_addr, unit.host_wdata, unit.host_coef_wdata}

// registers that are not outputs
`define STEP_STATE(unit) { \
    unit.step_state, unit.host_state, unit.cycle_count, unit.last_cycles, unit.rx_late, \
    unit.tx_late, unit.factored_sw, unit.need_refac, unit.addr_r, unit.we_r, unit.data_r, \
    unit.staging, unit.write_factored_sw, unit.write_step_count, unit.write_node_count, \
    unit.write_branch_count, unit.write_refac_row, unit.write_lu_end, unit.write_line_cfg, \
    unit.write_control, unit.write_staging}

// ============================================================================
// Waits low while no step can be accepted, on the top
// ============================================================================

// The register port, the reset synchronizers, the solve and refactorization
// units, the FMAs and the memory wrappers are cut, so their outputs are free.
module rev3_quiet (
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

    wire core_rst = u_top.core_rst;

    reg first = 1'b1;
    always @(posedge clk) first <= 1'b0;

    // A core reset in the first cycle, as the host must give after
    // power-up. The no_reset task leaves it out and must fail.
`ifndef NO_RESET
    always @(*) if (first) assume (core_rst);
`endif

    // ------------------------------------------------------------------------
    // Sequencer, line unit and branch unit at rest
    // ------------------------------------------------------------------------

    wire [2:0] step_state = u_top.u_step_seq.step_state;

    wire seq_quiet = (step_state == u_top.u_step_seq.S_IDLE || step_state == u_top.u_step_seq.S_DONE)
                   && !u_top.u_step_seq.copy_start && !u_top.u_step_seq.refac_start
                   && !u_top.u_step_seq.inject_start && !u_top.u_step_seq.subst_start
                   && !u_top.u_step_seq.branch_start;

    wire line_quiet = !u_top.u_inject_unit.u_line.copy_run
                    && !u_top.u_inject_unit.u_line.candidate_valid
                    && !u_top.u_inject_unit.u_line.copy_read
                    && !u_top.u_inject_unit.u_line.rx_wait;

    wire branch_quiet = !u_top.u_branch_unit.running
                      && u_top.u_branch_unit.queue_count == 0
                      && !u_top.u_branch_unit.g_lane[0].u_lane.busy
                      && !u_top.u_branch_unit.g_lane[1].u_lane.busy
                      && !u_top.u_branch_unit.g_lane[0].u_lane.line_next
                      && !u_top.u_branch_unit.g_lane[1].u_lane.line_next
                      && !u_top.u_branch_unit.tx_wait;

    // no step accepted since the last core reset, or a step just refused
    wire refusing = !u_top.u_step_seq.state_valid || u_top.u_step_seq.step_error;

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------

    // the lemma, and the waits that rev3_clear assumes from it
    always @(*) begin
        if (!first) begin
            assert (!refusing || (seq_quiet && line_quiet && branch_quiet));
            assert (!refusing || (!u_top.u_step_seq.rx_wait && !u_top.u_step_seq.tx_wait));
        end
    end

endmodule

// ============================================================================
// Sequencer beside its mutant, waits from the top lemma
// ============================================================================

module rev3_clear (
    input wire         clk,
    input wire         rst,
    input wire         step_start,
    input wire [31:0]  sw_state,
    input wire         rx_wait,
    input wire         tx_wait,
    input wire         copy_done,
    input wire         refac_done,
    input wire         inject_done,
    input wire         subst_done,
    input wire         branch_done,
    input wire         core_req,
    input wire         core_we,
    input wire [15:0]  core_addr,
    input wire [31:0]  core_wdata,
    input wire [10:0]  row_rdata,
    input wire [38:0]  lu_rdata,
    input wire [38:0]  ybase_rdata,
    input wire [38:0]  elim_rdata,
    input wire [127:0] coef_rdata,
    input wire [63:0]  bstate0_rdata,
    input wire [63:0]  bstate1_rdata,
    input wire [63:0]  line0_rdata,
    input wire [63:0]  line1_rdata,
    input wire [63:0]  node0_rdata
);

    step_seq u_seq (
        .clk (clk), .rst (rst), .step_start (step_start), .sw_state (sw_state),
        .step_busy (), .step_done (), .step_error (), .factors_valid (), .state_valid (),
        .overrun (), .error (), .refactored (), .rx_wait (rx_wait), .tx_wait (tx_wait),
        .node_count (), .branch_count (), .refac_row (), .lu_end (), .step_count (),
        .sw_sampled (), .line_cfg (),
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

    step_seq_mutant u_mutant (
        .clk (clk), .rst (rst), .step_start (step_start), .sw_state (sw_state),
        .step_busy (), .step_done (), .step_error (), .factors_valid (), .state_valid (),
        .overrun (), .error (), .refactored (), .rx_wait (rx_wait), .tx_wait (tx_wait),
        .node_count (), .branch_count (), .refac_row (), .lu_end (), .step_count (),
        .sw_sampled (), .line_cfg (),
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

    wire [710:0] outputs        = `STEP_OUTPUTS(u_seq);
    wire [710:0] mutant_outputs = `STEP_OUTPUTS(u_mutant);
    wire [258:0] state          = `STEP_STATE(u_seq);
    wire [258:0] mutant_state   = `STEP_STATE(u_mutant);

    // a reset in the first cycle, then one common state
`include "miter.svh"

    wire refusing = !u_seq.state_valid || u_seq.step_error;

    // The waits are low while refusing, which the quiet task proves on the
    // top. The free_waits task drops this and the flag lemma, and must fail.
`ifndef FREE_WAITS
    always @(*) if (!first) assume (!refusing || (!rx_wait && !tx_wait));

    // flags low while refusing
    always @(*) begin
        if (!first)
            assert (!refusing || (!u_seq.rx_late && !u_seq.tx_late));
    end
`endif

endmodule
