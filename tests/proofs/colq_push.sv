// ============================================================================
// colq_push.sv : refac_colq.v:95 mutant beside the original queue
// ============================================================================

module colq_push (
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

    // ------------------------------------------------------------------------
    // Mutant queue, same inputs
    // ------------------------------------------------------------------------

    refac_colq_mutant u_mutant (
        .clk         (clk),
        .rst         (u_seq.u_colq.rst),
        .start       (u_seq.u_colq.start),
        .enable      (u_seq.u_colq.enable),
        .range_ready (u_seq.u_colq.range_ready),
        .range_start (u_seq.u_colq.range_start),
        .range_end   (u_seq.u_colq.range_end),
        .ybase_read  (),
        .ybase_addr  (),
        .ybase_rdata (u_seq.u_colq.ybase_rdata),
        .pop         (u_seq.u_colq.pop),
        .head_valid  (),
        .head_column (),
        .head_addr   (),
        .head_last   ()
    );

    wire [37:0] control = {u_seq.u_colq.loaded, u_seq.u_colq.read_addr, u_seq.u_colq.end_addr,
                           u_seq.u_colq.read_valid, u_seq.u_colq.arrived_addr,
                           u_seq.u_colq.arrived_last, u_seq.u_colq.queue_count};
    wire [37:0] mutant_control = {u_mutant.loaded, u_mutant.read_addr, u_mutant.end_addr,
                                  u_mutant.read_valid, u_mutant.arrived_addr,
                                  u_mutant.arrived_last, u_mutant.queue_count};

    wire [1:0]  count = u_seq.u_colq.queue_count;
    wire [18:0] entry_0 = u_seq.u_colq.entry[0];
    wire [18:0] entry_1 = u_seq.u_colq.entry[1];
    wire [18:0] entry_2 = u_seq.u_colq.entry[2];
    wire [18:0] mutant_0 = u_mutant.entry[0];
    wire [18:0] mutant_1 = u_mutant.entry[1];
    wire [18:0] mutant_2 = u_mutant.entry[2];

    // one common start state
    reg first = 1'b1;
    always @(posedge clk) first <= 1'b0;

    always @(*) begin
        if (first) begin
            assume (mutant_control == control);
            assume (mutant_0 == entry_0);
            assume (mutant_1 == entry_1);
            assume (mutant_2 == entry_2);
        end
    end

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------

    reg was_valid;
    always @(posedge clk) was_valid <= u_seq.column_valid;

    // The head_while_empty task keeps only the head comparison, which must
    // fail because the mutant writes the head of an empty queue.
`ifdef HEAD_WHILE_EMPTY
    always @(*) assert (mutant_0 == entry_0);
`else
    // entries in use equal, no pop of an empty queue
    always @(*) begin
        assert (mutant_control == control);
        assert (!u_seq.u_colq.pop || count != 2'd0);
        if (count > 2'd0) assert (mutant_0 == entry_0);
        if (count > 2'd1) assert (mutant_1 == entry_1);
        if (count > 2'd2) assert (mutant_2 == entry_2);
    end

    // head read only with column_valid high
    always @(*) begin
        assert (!u_seq.store_open || u_seq.column_valid);
        assert (!u_seq.grant_store || u_seq.column_valid);
        if (!first) assert (u_seq.load_source != u_seq.SRC_STORE || was_valid);
    end
`endif

endmodule
