// ============================================================================
// refac_tb.v : refactor sequencer with the FMA for the unit test
// ============================================================================

module refac_tb (
    input  wire         clk,
    input  wire         rst,
    input  wire         refac_start,
    output wire         refac_done,
    output wire         active,
    input  wire [7:0]   node_count,
    input  wire [6:0]   refac_row,
    input  wire [31:0]  sw_sampled,
    output wire [6:0]   rt_row,
    input  wire [10:0]  rt_start,
    input  wire [10:0]  rt_end,
    output wire         lu_ce,
    output wire         lu_we,
    output wire [10:0]  lu_addr,
    output wire [38:0]  lu_wdata,
    input  wire [38:0]  lu_rdata,
    output wire         ybase_ce,
    output wire         ybase_we,
    output wire [10:0]  ybase_addr,
    output wire [38:0]  ybase_wdata,
    input  wire [38:0]  ybase_rdata,
    output wire         elim_ce,
    output wire         elim_we,
    output wire [10:0]  elim_addr,
    output wire [38:0]  elim_wdata,
    input  wire [38:0]  elim_rdata,
    output wire         coef_ce,
    output wire         coef_we,
    output wire [7:0]   coef_addr,
    output wire [127:0] coef_wdata,
    input  wire [127:0] coef_rdata,
    output wire         node0_re,
    output wire [6:0]   node0_raddr,
    input  wire [63:0]  node0_rdata,
    output wire         node0_we,
    output wire [6:0]   node0_waddr,
    output wire [63:0]  node0_wdata,
    output wire [63:0]  node0_wmask,
    output wire         node1_re,
    output wire [6:0]   node1_raddr,
    input  wire [63:0]  node1_rdata,
    output wire         node1_we,
    output wire [6:0]   node1_waddr,
    output wire [63:0]  node1_wdata,
    output wire [63:0]  node1_wmask,
    output wire         fma_issue,
    output wire         fma_bypass,
    output reg  [14:0]  covered,
    output reg          chain_fault
);

    wire        issue;
    wire [31:0] a;
    wire [31:0] b;
    wire [31:0] c;
    wire        bypass_a;
    wire        bypass_b;
    wire        bypass_c;
    wire        negate_a;
    wire        negate_c;
    wire [15:0] tag;
    wire [31:0] result;
    wire        result_valid;
    wire [15:0] result_tag;

    refactor_seq u_refac (
        .clk               (clk),
        .rst               (rst),
        .refac_start       (refac_start),
        .refac_done        (refac_done),
        .active            (active),
        .node_count        (node_count),
        .refac_row         (refac_row),
        .sw_sampled        (sw_sampled),
        .rt_row            (rt_row),
        .rt_start          (rt_start),
        .rt_end            (rt_end),
        .rfma_issue        (issue),
        .rfma_a            (a),
        .rfma_b            (b),
        .rfma_c            (c),
        .rfma_bypass_a     (bypass_a),
        .rfma_bypass_b     (bypass_b),
        .rfma_bypass_c     (bypass_c),
        .rfma_negate_a     (negate_a),
        .rfma_negate_c     (negate_c),
        .rfma_tag          (tag),
        .rfma_result       (result),
        .rfma_result_valid (result_valid),
        .rfma_result_tag   (result_tag),
        .lu_ce             (lu_ce),
        .lu_we             (lu_we),
        .lu_addr           (lu_addr),
        .lu_wdata          (lu_wdata),
        .lu_rdata          (lu_rdata),
        .ybase_ce          (ybase_ce),
        .ybase_we          (ybase_we),
        .ybase_addr        (ybase_addr),
        .ybase_wdata       (ybase_wdata),
        .ybase_rdata       (ybase_rdata),
        .elim_ce           (elim_ce),
        .elim_we           (elim_we),
        .elim_addr         (elim_addr),
        .elim_wdata        (elim_wdata),
        .elim_rdata        (elim_rdata),
        .coef_ce           (coef_ce),
        .coef_we           (coef_we),
        .coef_addr         (coef_addr),
        .coef_wdata        (coef_wdata),
        .coef_rdata        (coef_rdata),
        .node0_re          (node0_re),
        .node0_raddr       (node0_raddr),
        .node0_rdata       (node0_rdata),
        .node0_we          (node0_we),
        .node0_waddr       (node0_waddr),
        .node0_wdata       (node0_wdata),
        .node0_wmask       (node0_wmask),
        .node1_re          (node1_re),
        .node1_raddr       (node1_raddr),
        .node1_rdata       (node1_rdata),
        .node1_we          (node1_we),
        .node1_waddr       (node1_waddr),
        .node1_wdata       (node1_wdata),
        .node1_wmask       (node1_wmask)
    );

    fp_fma u_fma (
        .clk          (clk),
        .rst          (rst),
        .issue        (issue),
        .a            (a),
        .b            (b),
        .c            (c),
        .bypass_a     (bypass_a),
        .bypass_b     (bypass_b),
        .bypass_c     (bypass_c),
        .negate_a     (negate_a),
        .negate_c     (negate_c),
        .tag          (tag),
        .result       (result),
        .result_valid (result_valid),
        .result_tag   (result_tag)
    );

    // ------------------------------------------------------------------------
    // Cover points, sticky from reset
    // ------------------------------------------------------------------------

    wire list_load   = u_refac.load_write || u_refac.load_mult || u_refac.load_pivot;
    wire store_wait  = u_refac.store_open && u_refac.store_lower &&
                       !({1'b0, u_refac.column_head} < u_refac.retired_rows);
    wire copy_wait   = u_refac.u_copy.state == 2'd3 && u_refac.u_copy.more && u_refac.hist_recip[4];
    wire [14:0] event_now;

    assign event_now[0]  = issue && !tag[15] && (bypass_a || bypass_c);
    assign event_now[1]  = list_load && u_refac.hit_result;
    assign event_now[2]  = list_load && !u_refac.hit_result && u_refac.hit_wb;
    assign event_now[3]  = list_load && !u_refac.hit_result && !u_refac.hit_wb && u_refac.hit_old;
    assign event_now[4]  = u_refac.mult_snoop && u_refac.mult_valid && !u_refac.load_mult;
    assign event_now[5]  = u_refac.mult_ahead;
    assign event_now[6]  = u_refac.grant_fused;
    assign event_now[7]  = u_refac.list_pivot && !u_refac.grant_fused;
    assign event_now[8]  = store_wait;
    assign event_now[9]  = copy_wait;
    assign event_now[10] = u_refac.u_fetch.word_hold && u_refac.u_fetch.fetch_valid;
    assign event_now[11] = u_refac.u_fetch.word_go && u_refac.u_fetch.store_hit;
    assign event_now[12] = u_refac.busy && u_refac.hist_lu[4] && !u_refac.u_fetch.word_hold &&
                           u_refac.u_fetch.in_flight < 3'd5;
    assign event_now[13] = issue && tag[15:14] == 2'd3 && bypass_b;
    assign event_now[14] = issue && tag[15:14] == 2'd3 && !bypass_b && u_refac.issue_a != 32'h3F800000;

    initial begin
        covered     = 15'd0;
        chain_fault = 1'b0;
    end

    always @(posedge clk) begin
        covered <= covered | event_now;
    end

    // Steps one to three of a chain take the step before from the bypass, so
    // each must issue exactly six cycles after it.
    integer cycle;
    integer last_chain [0:1];

    initial begin
        cycle         = 0;
        last_chain[0] = 0;
        last_chain[1] = 0;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (issue && tag[15:14] == 2'd2) begin
            last_chain[tag[13]] <= cycle;
            if (tag[1:0] != 2'd0 && (cycle - last_chain[tag[13]] != 6 || !bypass_b)) begin
                chain_fault <= 1'b1;
            end
        end
    end

    assign fma_issue  = issue;
    assign fma_bypass = issue && (bypass_a || bypass_b || bypass_c);

endmodule
