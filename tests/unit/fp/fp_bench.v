// ============================================================================
// fp_bench.v : multiply-add and adder side by side for the testbench
// ============================================================================

module fp_bench (
    input  wire        clk,
    input  wire        rst,
    input  wire        fma_issue,
    input  wire [31:0] fma_a,
    input  wire [31:0] fma_b,
    input  wire [31:0] fma_c,
    input  wire        fma_bypass_a,
    input  wire        fma_bypass_b,
    input  wire        fma_bypass_c,
    input  wire        fma_negate_a,
    input  wire        fma_negate_c,
    input  wire [15:0] fma_tag,
    output wire [31:0] fma_result,
    output wire        fma_result_valid,
    output wire [15:0] fma_result_tag,
    input  wire        add_issue,
    input  wire [31:0] add_a,
    input  wire [31:0] add_b,
    input  wire        add_negate_b,
    input  wire [15:0] add_tag,
    output wire [31:0] add_result,
    output wire        add_result_valid,
    output wire [15:0] add_result_tag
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

    fp_add u_add (
        .clk          (clk),
        .rst          (rst),
        .issue        (add_issue),
        .a            (add_a),
        .b            (add_b),
        .negate_b     (add_negate_b),
        .tag          (add_tag),
        .result       (add_result),
        .result_valid (add_result_valid),
        .result_tag   (add_result_tag)
    );

endmodule
