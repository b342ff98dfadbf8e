// ============================================================================
// chain_grant.sv : pivot chain grant invariant, free sequencer inputs
// ============================================================================

module chain_grant (
    input wire         clk,
    input wire         rst,
    input wire         refac_start,
    input wire [7:0]   node_count,
    input wire [6:0]   refac_row,
    input wire [31:0]  sw_sampled,
    input wire [10:0]  rt_start,
    input wire [10:0]  rt_end,
    input wire [31:0]  rfma_result,
    input wire         rfma_result_valid,
    input wire [15:0]  rfma_result_tag,
    input wire [38:0]  lu_rdata,
    input wire [38:0]  ybase_rdata,
    input wire [38:0]  elim_rdata,
    input wire [127:0] coef_rdata,
    input wire [63:0]  node0_rdata,
    input wire [63:0]  node1_rdata
);

    reg first = 1'b1;
    always @(posedge clk) first <= 1'b0;

    // The no_reset task leaves the start state unconstrained, and must fail.
`ifndef NO_RESET
    always @(*) if (first) assume (rst);
`endif

    refactor_seq u_seq (
        .clk (clk), .rst (rst), .refac_start (refac_start), .refac_done (),
        .active (), .node_count (node_count), .refac_row (refac_row), .sw_sampled (sw_sampled),
        .rt_row (), .rt_start (rt_start), .rt_end (rt_end),
        .rfma_issue (), .rfma_a (), .rfma_b (), .rfma_c (), .rfma_bypass_a (), .rfma_bypass_b (),
        .rfma_bypass_c (), .rfma_negate_a (), .rfma_negate_c (), .rfma_tag (),
        .rfma_result (rfma_result), .rfma_result_valid (rfma_result_valid),
        .rfma_result_tag (rfma_result_tag),
        .lu_ce (), .lu_we (), .lu_addr (), .lu_wdata (), .lu_rdata (lu_rdata),
        .ybase_ce (), .ybase_we (), .ybase_addr (), .ybase_wdata (), .ybase_rdata (ybase_rdata),
        .elim_ce (), .elim_we (), .elim_addr (), .elim_wdata (), .elim_rdata (elim_rdata),
        .coef_ce (), .coef_we (), .coef_addr (), .coef_wdata (), .coef_rdata (coef_rdata),
        .node0_re (), .node0_raddr (), .node0_rdata (node0_rdata), .node0_we (), .node0_waddr (),
        .node0_wdata (), .node0_wmask (),
        .node1_re (), .node1_raddr (), .node1_rdata (node1_rdata), .node1_we (), .node1_waddr (),
        .node1_wdata (), .node1_wmask ()
    );

    // step_count[2] only while running
    always @(*) begin
        if (!first) begin
            assert (!u_seq.chain[0].u_chain.step_count[2] || u_seq.chain[0].u_chain.running);
            assert (!u_seq.chain[1].u_chain.step_count[2] || u_seq.chain[1].u_chain.running);
        end
    end

endmodule
