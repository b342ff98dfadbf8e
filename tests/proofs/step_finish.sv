// ============================================================================
// step_finish.sv : step_seq.v:302 mutant beside the original sequencer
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
    unit.step_state, unit.host_state, unit.cycle_count, unit.last_cycles, unit.factored_sw, \
    unit.need_refac, unit.addr_r, unit.we_r, unit.data_r, unit.staging, \
    unit.write_factored_sw, unit.write_step_count, unit.write_node_count, \
    unit.write_branch_count, unit.write_refac_row, unit.write_lu_end, unit.write_line_cfg, \
    unit.write_control, unit.write_staging}

module step_finish (
    input wire         clk,
    input wire         rst,
    input wire         scan_en,
    input wire         step_start,
    input wire [31:0]  sw_state,
    input wire         copy_done,
    input wire         refac_done,
    input wire         inject_done,
    input wire         subst_done,
    input wire         core_req,
    input wire         core_we,
    input wire [15:0]  core_addr,
    input wire [31:0]  core_wdata,
    input wire [10:0]  row_rdata,
    input wire         tx_full,
    input wire [38:0]  lu_rdata,
    input wire [38:0]  ybase_rdata,
    input wire [38:0]  elim_rdata,
    input wire [127:0] coef_rdata,
    input wire [63:0]  bstate0_rdata,
    input wire [63:0]  bstate1_rdata,
    input wire [63:0]  line0_rdata,
    input wire [63:0]  line1_rdata,
    input wire [63:0]  node0_rdata,
    input wire [63:0]  node1_rdata
);

    wire branch_done;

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
    // Branch unit behind its clock gate
    // ------------------------------------------------------------------------

    wire branch_active;
    wire branch_clk;

    clock_gate u_cg_branch (
        .CLK  (clk),
        .ENA  (branch_active | u_seq.branch_start | rst),
        .SE   (scan_en),
        .GCLK (branch_clk)
    );

    branch_unit #(
        .LANES (2)
    ) u_branch (
        .clk (branch_clk), .rst (rst), .branch_start (u_seq.branch_start),
        .branch_done (branch_done), .active (branch_active), .branch_count (u_seq.branch_count),
        .sw_sampled (u_seq.sw_sampled), .step_count (u_seq.step_count), .line_cfg (u_seq.line_cfg),
        .tx_push (), .tx_word (), .tx_full (tx_full), .tx_wait (),
        .coef_ce (), .coef_we (), .coef_addr (), .coef_wdata (), .coef_rdata (coef_rdata),
        .bstate0_re (), .bstate0_raddr (), .bstate0_rdata (bstate0_rdata), .bstate0_we (),
        .bstate0_waddr (), .bstate0_wdata (),
        .bstate1_re (), .bstate1_raddr (), .bstate1_rdata (bstate1_rdata), .bstate1_we (),
        .bstate1_waddr (), .bstate1_wdata (),
        .node0_re (), .node0_raddr (), .node0_rdata (node0_rdata), .node0_we (), .node0_waddr (),
        .node0_wdata (), .node0_wmask (),
        .node1_re (), .node1_raddr (), .node1_rdata (node1_rdata), .node1_we (), .node1_waddr (),
        .node1_wdata (), .node1_wmask ()
    );

    // ------------------------------------------------------------------------
    // Mutant sequencer, same inputs
    // ------------------------------------------------------------------------

    step_seq_mutant u_mutant (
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

    wire [710:0]  outputs        = `STEP_OUTPUTS(u_seq);
    wire [710:0]  mutant_outputs = `STEP_OUTPUTS(u_mutant);
    wire [256:0]  state          = `STEP_STATE(u_seq);
    wire [256:0]  mutant_state   = `STEP_STATE(u_mutant);

    // A reset in the first cycle, then one common state. The state is made
    // common after the reset cycle, not before it, because a branch_done
    // left high at power-up makes the mutant count that cycle into
    // step_count. step_count has no reset, so its value after reset is
    // undefined in both.
`include "miter.svh"

    // The no_reset task keeps only the comparison, which must fail because
    // an unreset branch unit can finish outside S_BRANCH.
`ifndef NO_RESET
    // branch unit busy only in S_BRANCH
    always @(*) begin
        if (!first) begin
            assert (!u_branch.running || u_seq.step_state == u_seq.S_BRANCH);
            assert (!branch_done || u_seq.step_state == u_seq.S_BRANCH);
        end
    end
`endif

endmodule
