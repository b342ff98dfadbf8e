// ============================================================================
// subst_tb.v : substitution engine with its FMA, for the unit test
// ============================================================================

module subst_tb (
    input  wire        clk,
    input  wire        rst,

    input  wire        subst_start,
    output wire        subst_done,
    output wire        active,
    input  wire [7:0]  node_count,
    input  wire [11:0] lu_end,

    input  wire        row_we,
    input  wire [6:0]  row_addr,
    input  wire [10:0] row_wdata,
    input  wire [6:0]  row_raddr,
    output wire [10:0] row_rdata,
    input  wire [6:0]  rt_row,
    output wire [10:0] rt_start,
    output wire [10:0] rt_end,

    output wire        lu_ce,
    output wire        lu_we,
    output wire [10:0] lu_addr,
    output wire [38:0] lu_wdata,
    input  wire [38:0] lu_rdata,

    output wire        node0_re,
    output wire [6:0]  node0_raddr,
    input  wire [63:0] node0_rdata,
    output wire        node0_we,
    output wire [6:0]  node0_waddr,
    output wire [63:0] node0_wdata,
    output wire [63:0] node0_wmask,

    output wire        node1_re,
    output wire [6:0]  node1_raddr,
    input  wire [63:0] node1_rdata,
    output wire        node1_we,
    output wire [6:0]  node1_waddr,
    output wire [63:0] node1_wdata,
    output wire [63:0] node1_wmask,

    output wire        vout_valid,
    input  wire        vout_ready,
    output wire [63:0] vout_data,

    output wire        fma_issue
);

    wire [31:0] fma_a;
    wire [31:0] fma_b;
    wire [31:0] fma_c;
    wire        fma_bypass_a;
    wire        fma_bypass_b;
    wire        fma_bypass_c;
    wire        fma_negate_a;
    wire        fma_negate_c;
    wire [15:0] fma_tag;
    wire [31:0] fma_result;
    wire        fma_result_valid;
    wire [15:0] fma_result_tag;

    subst_engine u_engine (
        .clk               (clk),
        .rst               (rst),
        .subst_start       (subst_start),
        .subst_done        (subst_done),
        .active            (active),
        .node_count        (node_count),
        .lu_end            (lu_end),
        .row_we            (row_we),
        .row_addr          (row_addr),
        .row_wdata         (row_wdata),
        .row_raddr         (row_raddr),
        .row_rdata         (row_rdata),
        .rt_row            (rt_row),
        .rt_start          (rt_start),
        .rt_end            (rt_end),
        .sfma_issue        (fma_issue),
        .sfma_a            (fma_a),
        .sfma_b            (fma_b),
        .sfma_c            (fma_c),
        .sfma_bypass_a     (fma_bypass_a),
        .sfma_bypass_b     (fma_bypass_b),
        .sfma_bypass_c     (fma_bypass_c),
        .sfma_negate_a     (fma_negate_a),
        .sfma_negate_c     (fma_negate_c),
        .sfma_tag          (fma_tag),
        .sfma_result       (fma_result),
        .sfma_result_valid (fma_result_valid),
        .sfma_result_tag   (fma_result_tag),
        .lu_ce             (lu_ce),
        .lu_we             (lu_we),
        .lu_addr           (lu_addr),
        .lu_wdata          (lu_wdata),
        .lu_rdata          (lu_rdata),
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
        .node1_wmask       (node1_wmask),
        .vout_valid        (vout_valid),
        .vout_ready        (vout_ready),
        .vout_data         (vout_data)
    );

    fp_fma u_fma (
        .clk          (clk),
        .rst          (rst),
        .issue        (fma_issue),
        .a            (fma_a),
        .b            (fma_b),
        .c            (fma_c),
        .bypass_a     (fma_bypass_a),
        .bypass_b     (fma_bypass_b),
        .bypass_c     (fma_bypass_c),
        .negate_a     (fma_negate_a),
        .negate_c     (fma_negate_c),
        .tag          (fma_tag),
        .result       (fma_result),
        .result_valid (fma_result_valid),
        .result_tag   (fma_result_tag)
    );

endmodule
