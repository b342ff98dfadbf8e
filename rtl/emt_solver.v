// ============================================================================
// emt_solver.v : network solver partition, top level
// ============================================================================

module emt_solver (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cfg_clk,
    input  wire        cfg_rst_n,

    // register port
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    // step port
    input  wire        step_start,
    output wire        step_busy,
    output wire        step_done,
    output wire        step_error,
    input  wire [31:0] sw_state,

    // sources and voltages
    input  wire        src_valid,
    output wire        src_ready,
    input  wire [47:0] src_data,
    output wire        vout_valid,
    input  wire        vout_ready,
    output wire [63:0] vout_data,

    // line exchange
    output wire        lx_tx_valid,
    input  wire        lx_tx_ready,
    output wire [63:0] lx_tx_data,
    input  wire        lx_rx_valid,
    output wire        lx_rx_ready,
    input  wire [63:0] lx_rx_data,

    // scan
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // ========================================================================
    // Resets
    // ========================================================================

    wire core_rst;
    wire cfg_rst;

    reset_sync u_sync_core_rst (
        .clk   (clk),
        .rst_n (rst_n),
        .rst   (core_rst)
    );

    reset_sync u_sync_cfg_rst (
        .clk   (cfg_clk),
        .rst_n (cfg_rst_n),
        .rst   (cfg_rst)
    );

    // ========================================================================
    // Register port
    // ========================================================================

    wire        core_req;
    wire        core_we;
    wire [15:0] core_addr;
    wire [31:0] core_wdata;
    wire        core_ack;
    wire [31:0] core_rdata;

    wire        seq_busy;
    wire        seq_done;
    wire        seq_error;
    wire        factors_valid;
    wire        state_valid;
    wire        overrun;
    wire        error;
    wire        refactored;

    reg_port u_reg_port (
        .cfg_clk    (cfg_clk),
        .cfg_rst    (cfg_rst),
        .clk        (clk),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .core_req   (core_req),
        .core_we    (core_we),
        .core_addr  (core_addr),
        .core_wdata (core_wdata),
        .core_ack   (core_ack),
        .core_rdata (core_rdata),
        .status     ({refactored, error, overrun, state_valid, factors_valid, seq_busy, core_rst})
    );

    // ========================================================================
    // Step sequencer
    // ========================================================================

    wire [7:0]   node_count;
    wire [8:0]   branch_count;
    wire [6:0]   refac_row;
    wire [11:0]  lu_end;
    wire [31:0]  step_count;
    wire [31:0]  sw_sampled;
    wire [287:0] line_cfg;

    wire         copy_start;
    wire         refac_start;
    wire         inject_start;
    wire         subst_start;
    wire         branch_start;
    wire         copy_done;
    wire         refac_done;
    wire         inject_done;
    wire         subst_done;
    wire         branch_done;

    wire         phase_host;
    wire         phase_copy;
    wire         phase_refac;
    wire         phase_inject;
    wire         phase_subst;
    wire         phase_branch;

    wire         row_we;
    wire [6:0]   row_addr;
    wire [10:0]  row_wdata;
    wire [6:0]   row_raddr;
    wire [10:0]  row_rdata;

    wire [9:0]   host_select;
    wire         host_write;
    wire         line_blocked;
    wire [10:0]  host_lu_addr;
    wire [7:0]   host_coef_addr;
    wire [6:0]   host_bstate_addr;
    wire [7:0]   host_line_addr;
    wire [6:0]   host_node_addr;
    wire [63:0]  host_wdata;
    wire [127:0] host_coef_wdata;

    wire [38:0]  lu_rdata;
    wire [38:0]  ybase_rdata;
    wire [38:0]  elim_rdata;
    wire [127:0] coef_rdata;
    wire [63:0]  bstate0_rdata;
    wire [63:0]  bstate1_rdata;
    wire [63:0]  line0_rdata;
    wire [63:0]  line1_rdata;
    wire [63:0]  node0_rdata;
    wire [63:0]  node1_rdata;

    step_seq u_step_seq (
        .clk              (clk),
        .rst              (core_rst),
        .step_start       (step_start),
        .sw_state         (sw_state),
        .step_busy        (seq_busy),
        .step_done        (seq_done),
        .step_error       (seq_error),
        .factors_valid    (factors_valid),
        .state_valid      (state_valid),
        .overrun          (overrun),
        .error            (error),
        .refactored       (refactored),
        .node_count       (node_count),
        .branch_count     (branch_count),
        .refac_row        (refac_row),
        .lu_end           (lu_end),
        .step_count       (step_count),
        .sw_sampled       (sw_sampled),
        .line_cfg         (line_cfg),
        .copy_start       (copy_start),
        .refac_start      (refac_start),
        .inject_start     (inject_start),
        .subst_start      (subst_start),
        .branch_start     (branch_start),
        .copy_done        (copy_done),
        .refac_done       (refac_done),
        .inject_done      (inject_done),
        .subst_done       (subst_done),
        .branch_done      (branch_done),
        .phase_host       (phase_host),
        .phase_copy       (phase_copy),
        .phase_refac      (phase_refac),
        .phase_inject     (phase_inject),
        .phase_subst      (phase_subst),
        .phase_branch     (phase_branch),
        .core_req         (core_req),
        .core_we          (core_we),
        .core_addr        (core_addr),
        .core_wdata       (core_wdata),
        .core_ack         (core_ack),
        .core_rdata       (core_rdata),
        .row_we           (row_we),
        .row_addr         (row_addr),
        .row_wdata        (row_wdata),
        .row_raddr        (row_raddr),
        .row_rdata        (row_rdata),
        .host_select      (host_select),
        .host_write       (host_write),
        .line_blocked     (line_blocked),
        .host_lu_addr     (host_lu_addr),
        .host_coef_addr   (host_coef_addr),
        .host_bstate_addr (host_bstate_addr),
        .host_line_addr   (host_line_addr),
        .host_node_addr   (host_node_addr),
        .host_wdata       (host_wdata),
        .host_coef_wdata  (host_coef_wdata),
        .lu_rdata         (lu_rdata),
        .ybase_rdata      (ybase_rdata),
        .elim_rdata       (elim_rdata),
        .coef_rdata       (coef_rdata),
        .bstate0_rdata    (bstate0_rdata),
        .bstate1_rdata    (bstate1_rdata),
        .line0_rdata      (line0_rdata),
        .line1_rdata      (line1_rdata),
        .node0_rdata      (node0_rdata)
    );

    // The step and stream outputs are low from the first cycle of a core
    // reset, before the flops behind them have been cleared.
    wire        subst_vout_valid;
    wire        inject_src_ready;
    wire        inject_lx_rx_ready;
    wire        inject_lx_tx_valid;

    assign step_busy   = seq_busy & ~core_rst;
    assign step_done   = seq_done & ~core_rst;
    assign step_error  = seq_error & ~core_rst;
    assign src_ready   = inject_src_ready & ~core_rst;
    assign vout_valid  = subst_vout_valid & ~core_rst;
    assign lx_tx_valid = inject_lx_tx_valid & ~core_rst;
    assign lx_rx_ready = inject_lx_rx_ready & ~core_rst;

    // ========================================================================
    // Clock gates
    // ========================================================================

    // Each gate also opens during a core reset, so that a unit whose active
    // came up low after power-up still sees its reset.
    wire subst_active;
    wire refac_active;
    wire inject_active;
    wire branch_active;

    wire subst_enable  = subst_active | subst_start | core_rst;
    wire refac_enable  = refac_active | refac_start | core_rst;
    wire inject_enable = inject_active | copy_start | inject_start | core_rst;
    wire branch_enable = branch_active | branch_start | core_rst;
    wire fma_enable    = subst_enable | refac_enable;

    wire subst_clk;
    wire refac_clk;
    wire inject_clk;
    wire branch_clk;
    wire fma_clk;

    clock_gate u_cg_subst (
        .CLK  (clk),
        .ENA  (subst_enable),
        .SE   (scan_en),
        .GCLK (subst_clk)
    );

    clock_gate u_cg_refac (
        .CLK  (clk),
        .ENA  (refac_enable),
        .SE   (scan_en),
        .GCLK (refac_clk)
    );

    clock_gate u_cg_inject (
        .CLK  (clk),
        .ENA  (inject_enable),
        .SE   (scan_en),
        .GCLK (inject_clk)
    );

    clock_gate u_cg_branch (
        .CLK  (clk),
        .ENA  (branch_enable),
        .SE   (scan_en),
        .GCLK (branch_clk)
    );

    clock_gate u_cg_fma (
        .CLK  (clk),
        .ENA  (fma_enable),
        .SE   (scan_en),
        .GCLK (fma_clk)
    );

    // ========================================================================
    // Shared multiply-add
    // ========================================================================

    wire        sfma_issue;
    wire [31:0] sfma_a;
    wire [31:0] sfma_b;
    wire [31:0] sfma_c;
    wire        sfma_bypass_a;
    wire        sfma_bypass_b;
    wire        sfma_bypass_c;
    wire        sfma_negate_a;
    wire        sfma_negate_c;
    wire [15:0] sfma_tag;

    wire        rfma_issue;
    wire [31:0] rfma_a;
    wire [31:0] rfma_b;
    wire [31:0] rfma_c;
    wire        rfma_bypass_a;
    wire        rfma_bypass_b;
    wire        rfma_bypass_c;
    wire        rfma_negate_a;
    wire        rfma_negate_c;
    wire [15:0] rfma_tag;

    // operand mux, refactor_seq in a refactorization and subst_engine otherwise
    wire        fma_issue    = (phase_subst & sfma_issue) | (phase_refac & rfma_issue);
    wire [31:0] fma_a        = phase_refac ? rfma_a : sfma_a;
    wire [31:0] fma_b        = phase_refac ? rfma_b : sfma_b;
    wire [31:0] fma_c        = phase_refac ? rfma_c : sfma_c;
    wire        fma_bypass_a = phase_refac ? rfma_bypass_a : sfma_bypass_a;
    wire        fma_bypass_b = phase_refac ? rfma_bypass_b : sfma_bypass_b;
    wire        fma_bypass_c = phase_refac ? rfma_bypass_c : sfma_bypass_c;
    wire        fma_negate_a = phase_refac ? rfma_negate_a : sfma_negate_a;
    wire        fma_negate_c = phase_refac ? rfma_negate_c : sfma_negate_c;
    wire [15:0] fma_tag      = phase_refac ? rfma_tag : sfma_tag;

    wire [31:0] fma_result;
    wire        fma_result_valid;
    wire [15:0] fma_result_tag;

    fp_fma u_subst_fma (
        .clk          (fma_clk),
        .rst          (core_rst),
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

    // ========================================================================
    // Units
    // ========================================================================

    wire [6:0]  rt_row;
    wire [10:0] rt_start;
    wire [10:0] rt_end;
    wire        tx_push;
    wire [63:0] tx_word;
    wire        tx_full;

    wire        subst_lu_ce;
    wire        subst_lu_we;
    wire [10:0] subst_lu_addr;
    wire [38:0] subst_lu_wdata;
    wire        subst_node0_re;
    wire [6:0]  subst_node0_raddr;
    wire        subst_node0_we;
    wire [6:0]  subst_node0_waddr;
    wire [63:0] subst_node0_wdata;
    wire [63:0] subst_node0_wmask;
    wire        subst_node1_re;
    wire [6:0]  subst_node1_raddr;
    wire        subst_node1_we;
    wire [6:0]  subst_node1_waddr;
    wire [63:0] subst_node1_wdata;
    wire [63:0] subst_node1_wmask;

    subst_engine u_subst_engine (
        .clk               (subst_clk),
        .rst               (core_rst),
        .subst_start       (subst_start),
        .subst_done        (subst_done),
        .active            (subst_active),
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
        .sfma_issue        (sfma_issue),
        .sfma_a            (sfma_a),
        .sfma_b            (sfma_b),
        .sfma_c            (sfma_c),
        .sfma_bypass_a     (sfma_bypass_a),
        .sfma_bypass_b     (sfma_bypass_b),
        .sfma_bypass_c     (sfma_bypass_c),
        .sfma_negate_a     (sfma_negate_a),
        .sfma_negate_c     (sfma_negate_c),
        .sfma_tag          (sfma_tag),
        .sfma_result       (fma_result),
        .sfma_result_valid (fma_result_valid),
        .sfma_result_tag   (fma_result_tag),
        .lu_ce             (subst_lu_ce),
        .lu_we             (subst_lu_we),
        .lu_addr           (subst_lu_addr),
        .lu_wdata          (subst_lu_wdata),
        .lu_rdata          (lu_rdata),
        .node0_re          (subst_node0_re),
        .node0_raddr       (subst_node0_raddr),
        .node0_rdata       (node0_rdata),
        .node0_we          (subst_node0_we),
        .node0_waddr       (subst_node0_waddr),
        .node0_wdata       (subst_node0_wdata),
        .node0_wmask       (subst_node0_wmask),
        .node1_re          (subst_node1_re),
        .node1_raddr       (subst_node1_raddr),
        .node1_rdata       (node1_rdata),
        .node1_we          (subst_node1_we),
        .node1_waddr       (subst_node1_waddr),
        .node1_wdata       (subst_node1_wdata),
        .node1_wmask       (subst_node1_wmask),
        .vout_valid        (subst_vout_valid),
        .vout_ready        (vout_ready),
        .vout_data         (vout_data)
    );

    wire         refac_lu_ce;
    wire         refac_lu_we;
    wire [10:0]  refac_lu_addr;
    wire [38:0]  refac_lu_wdata;
    wire         refac_ybase_ce;
    wire         refac_ybase_we;
    wire [10:0]  refac_ybase_addr;
    wire [38:0]  refac_ybase_wdata;
    wire         refac_elim_ce;
    wire         refac_elim_we;
    wire [10:0]  refac_elim_addr;
    wire [38:0]  refac_elim_wdata;
    wire         refac_coef_ce;
    wire         refac_coef_we;
    wire [7:0]   refac_coef_addr;
    wire [127:0] refac_coef_wdata;
    wire         refac_node0_re;
    wire [6:0]   refac_node0_raddr;
    wire         refac_node0_we;
    wire [6:0]   refac_node0_waddr;
    wire [63:0]  refac_node0_wdata;
    wire [63:0]  refac_node0_wmask;
    wire         refac_node1_re;
    wire [6:0]   refac_node1_raddr;
    wire         refac_node1_we;
    wire [6:0]   refac_node1_waddr;
    wire [63:0]  refac_node1_wdata;
    wire [63:0]  refac_node1_wmask;

    refactor_seq u_refactor_seq (
        .clk               (refac_clk),
        .rst               (core_rst),
        .refac_start       (refac_start),
        .refac_done        (refac_done),
        .active            (refac_active),
        .node_count        (node_count),
        .refac_row         (refac_row),
        .sw_sampled        (sw_sampled),
        .rt_row            (rt_row),
        .rt_start          (rt_start),
        .rt_end            (rt_end),
        .rfma_issue        (rfma_issue),
        .rfma_a            (rfma_a),
        .rfma_b            (rfma_b),
        .rfma_c            (rfma_c),
        .rfma_bypass_a     (rfma_bypass_a),
        .rfma_bypass_b     (rfma_bypass_b),
        .rfma_bypass_c     (rfma_bypass_c),
        .rfma_negate_a     (rfma_negate_a),
        .rfma_negate_c     (rfma_negate_c),
        .rfma_tag          (rfma_tag),
        .rfma_result       (fma_result),
        .rfma_result_valid (fma_result_valid),
        .rfma_result_tag   (fma_result_tag),
        .lu_ce             (refac_lu_ce),
        .lu_we             (refac_lu_we),
        .lu_addr           (refac_lu_addr),
        .lu_wdata          (refac_lu_wdata),
        .lu_rdata          (lu_rdata),
        .ybase_ce          (refac_ybase_ce),
        .ybase_we          (refac_ybase_we),
        .ybase_addr        (refac_ybase_addr),
        .ybase_wdata       (refac_ybase_wdata),
        .ybase_rdata       (ybase_rdata),
        .elim_ce           (refac_elim_ce),
        .elim_we           (refac_elim_we),
        .elim_addr         (refac_elim_addr),
        .elim_wdata        (refac_elim_wdata),
        .elim_rdata        (elim_rdata),
        .coef_ce           (refac_coef_ce),
        .coef_we           (refac_coef_we),
        .coef_addr         (refac_coef_addr),
        .coef_wdata        (refac_coef_wdata),
        .coef_rdata        (coef_rdata),
        .node0_re          (refac_node0_re),
        .node0_raddr       (refac_node0_raddr),
        .node0_rdata       (node0_rdata),
        .node0_we          (refac_node0_we),
        .node0_waddr       (refac_node0_waddr),
        .node0_wdata       (refac_node0_wdata),
        .node0_wmask       (refac_node0_wmask),
        .node1_re          (refac_node1_re),
        .node1_raddr       (refac_node1_raddr),
        .node1_rdata       (node1_rdata),
        .node1_we          (refac_node1_we),
        .node1_waddr       (refac_node1_waddr),
        .node1_wdata       (refac_node1_wdata),
        .node1_wmask       (refac_node1_wmask)
    );

    wire         inject_coef_ce;
    wire         inject_coef_we;
    wire [7:0]   inject_coef_addr;
    wire [127:0] inject_coef_wdata;
    wire         inject_bstate0_re;
    wire [6:0]   inject_bstate0_raddr;
    wire         inject_bstate0_we;
    wire [6:0]   inject_bstate0_waddr;
    wire [63:0]  inject_bstate0_wdata;
    wire         inject_bstate1_re;
    wire [6:0]   inject_bstate1_raddr;
    wire         inject_bstate1_we;
    wire [6:0]   inject_bstate1_waddr;
    wire [63:0]  inject_bstate1_wdata;
    wire         inject_line0_ce;
    wire         inject_line0_we;
    wire [7:0]   inject_line0_addr;
    wire [63:0]  inject_line0_wdata;
    wire         inject_line1_ce;
    wire         inject_line1_we;
    wire [7:0]   inject_line1_addr;
    wire [63:0]  inject_line1_wdata;
    wire         inject_node0_re;
    wire [6:0]   inject_node0_raddr;
    wire         inject_node0_we;
    wire [6:0]   inject_node0_waddr;
    wire [63:0]  inject_node0_wdata;
    wire [63:0]  inject_node0_wmask;
    wire         inject_node1_re;
    wire [6:0]   inject_node1_raddr;
    wire         inject_node1_we;
    wire [6:0]   inject_node1_waddr;
    wire [63:0]  inject_node1_wdata;
    wire [63:0]  inject_node1_wmask;

    inject_unit u_inject_unit (
        .clk           (inject_clk),
        .rst           (core_rst),
        .copy_start    (copy_start),
        .inject_start  (inject_start),
        .copy_done     (copy_done),
        .inject_done   (inject_done),
        .active        (inject_active),
        .inject_stalls (),
        .node_count    (node_count),
        .branch_count  (branch_count),
        .step_count    (step_count),
        .line_cfg      (line_cfg),
        .line_blocked  (line_blocked),
        .src_valid     (src_valid),
        .src_ready     (inject_src_ready),
        .src_data      (src_data),
        .lx_rx_valid   (lx_rx_valid),
        .lx_rx_ready   (inject_lx_rx_ready),
        .lx_rx_data    (lx_rx_data),
        .lx_tx_valid   (inject_lx_tx_valid),
        .lx_tx_ready   (lx_tx_ready),
        .lx_tx_data    (lx_tx_data),
        .tx_push       (tx_push),
        .tx_word       (tx_word),
        .tx_full       (tx_full),
        .coef_ce       (inject_coef_ce),
        .coef_we       (inject_coef_we),
        .coef_addr     (inject_coef_addr),
        .coef_wdata    (inject_coef_wdata),
        .coef_rdata    (coef_rdata),
        .bstate0_re    (inject_bstate0_re),
        .bstate0_raddr (inject_bstate0_raddr),
        .bstate0_rdata (bstate0_rdata),
        .bstate0_we    (inject_bstate0_we),
        .bstate0_waddr (inject_bstate0_waddr),
        .bstate0_wdata (inject_bstate0_wdata),
        .bstate1_re    (inject_bstate1_re),
        .bstate1_raddr (inject_bstate1_raddr),
        .bstate1_rdata (bstate1_rdata),
        .bstate1_we    (inject_bstate1_we),
        .bstate1_waddr (inject_bstate1_waddr),
        .bstate1_wdata (inject_bstate1_wdata),
        .line0_ce      (inject_line0_ce),
        .line0_we      (inject_line0_we),
        .line0_addr    (inject_line0_addr),
        .line0_wdata   (inject_line0_wdata),
        .line0_rdata   (line0_rdata),
        .line1_ce      (inject_line1_ce),
        .line1_we      (inject_line1_we),
        .line1_addr    (inject_line1_addr),
        .line1_wdata   (inject_line1_wdata),
        .line1_rdata   (line1_rdata),
        .node0_re      (inject_node0_re),
        .node0_raddr   (inject_node0_raddr),
        .node0_rdata   (node0_rdata),
        .node0_we      (inject_node0_we),
        .node0_waddr   (inject_node0_waddr),
        .node0_wdata   (inject_node0_wdata),
        .node0_wmask   (inject_node0_wmask),
        .node1_re      (inject_node1_re),
        .node1_raddr   (inject_node1_raddr),
        .node1_rdata   (node1_rdata),
        .node1_we      (inject_node1_we),
        .node1_waddr   (inject_node1_waddr),
        .node1_wdata   (inject_node1_wdata),
        .node1_wmask   (inject_node1_wmask)
    );

    wire         branch_coef_ce;
    wire         branch_coef_we;
    wire [7:0]   branch_coef_addr;
    wire [127:0] branch_coef_wdata;
    wire         branch_bstate0_re;
    wire [6:0]   branch_bstate0_raddr;
    wire         branch_bstate0_we;
    wire [6:0]   branch_bstate0_waddr;
    wire [63:0]  branch_bstate0_wdata;
    wire         branch_bstate1_re;
    wire [6:0]   branch_bstate1_raddr;
    wire         branch_bstate1_we;
    wire [6:0]   branch_bstate1_waddr;
    wire [63:0]  branch_bstate1_wdata;
    wire         branch_node0_re;
    wire [6:0]   branch_node0_raddr;
    wire         branch_node0_we;
    wire [6:0]   branch_node0_waddr;
    wire [63:0]  branch_node0_wdata;
    wire [63:0]  branch_node0_wmask;
    wire         branch_node1_re;
    wire [6:0]   branch_node1_raddr;
    wire         branch_node1_we;
    wire [6:0]   branch_node1_waddr;
    wire [63:0]  branch_node1_wdata;
    wire [63:0]  branch_node1_wmask;

    branch_unit #(
        .LANES (2)
    ) u_branch_unit (
        .clk           (branch_clk),
        .rst           (core_rst),
        .branch_start  (branch_start),
        .branch_done   (branch_done),
        .active        (branch_active),
        .branch_count  (branch_count),
        .sw_sampled    (sw_sampled),
        .step_count    (step_count),
        .line_cfg      (line_cfg),
        .tx_full       (tx_full),
        .tx_push       (tx_push),
        .tx_word       (tx_word),
        .coef_ce       (branch_coef_ce),
        .coef_we       (branch_coef_we),
        .coef_addr     (branch_coef_addr),
        .coef_wdata    (branch_coef_wdata),
        .coef_rdata    (coef_rdata),
        .bstate0_re    (branch_bstate0_re),
        .bstate0_raddr (branch_bstate0_raddr),
        .bstate0_rdata (bstate0_rdata),
        .bstate0_we    (branch_bstate0_we),
        .bstate0_waddr (branch_bstate0_waddr),
        .bstate0_wdata (branch_bstate0_wdata),
        .bstate1_re    (branch_bstate1_re),
        .bstate1_raddr (branch_bstate1_raddr),
        .bstate1_rdata (bstate1_rdata),
        .bstate1_we    (branch_bstate1_we),
        .bstate1_waddr (branch_bstate1_waddr),
        .bstate1_wdata (branch_bstate1_wdata),
        .node0_re      (branch_node0_re),
        .node0_raddr   (branch_node0_raddr),
        .node0_rdata   (node0_rdata),
        .node0_we      (branch_node0_we),
        .node0_waddr   (branch_node0_waddr),
        .node0_wdata   (branch_node0_wdata),
        .node0_wmask   (branch_node0_wmask),
        .node1_re      (branch_node1_re),
        .node1_raddr   (branch_node1_raddr),
        .node1_rdata   (node1_rdata),
        .node1_we      (branch_node1_we),
        .node1_waddr   (branch_node1_waddr),
        .node1_wdata   (branch_node1_wdata),
        .node1_wmask   (branch_node1_wmask)
    );

    // ========================================================================
    // Memories
    // ========================================================================

    // Each memory is connected to the unit that owns it in the current
    // phase and to the host access engine between steps. A host access to a
    // line memory takes it from inject_unit for one cycle (line_blocked).
    wire own_bstate_inject = phase_copy | phase_inject;
    wire inject_line_owner = ~line_blocked;

    wire host_bstate0_read  = host_select[4] & ~host_write;
    wire host_bstate0_write = host_select[4] & host_write;
    wire host_bstate1_read  = host_select[5] & ~host_write;
    wire host_bstate1_write = host_select[5] & host_write;
    wire host_node0_read    = host_select[8] & ~host_write;
    wire host_node0_write   = host_select[8] & host_write;
    wire host_node1_read    = host_select[9] & ~host_write;
    wire host_node1_write   = host_select[9] & host_write;

    // lu
    wire        lu_ce;
    wire        lu_we;
    wire [10:0] lu_addr;
    wire [38:0] lu_wdata;

    assign lu_ce          = (phase_refac & refac_lu_ce)
                          | (phase_subst & subst_lu_ce)
                          | host_select[0];

    assign lu_we          = (phase_refac & refac_lu_we)
                          | (phase_subst & subst_lu_we)
                          | (phase_host  & host_write);

    assign lu_addr        = ({11{phase_refac}} & refac_lu_addr)
                          | ({11{phase_subst}} & subst_lu_addr)
                          | ({11{phase_host}}  & host_lu_addr);

    assign lu_wdata       = ({39{phase_refac}} & refac_lu_wdata)
                          | ({39{phase_subst}} & subst_lu_wdata)
                          | ({39{phase_host}}  & host_wdata[38:0]);

    sram_2048x39 u_lu_mem (
        .clk   (clk),
        .ce    (lu_ce),
        .we    (lu_we),
        .addr  (lu_addr),
        .wdata (lu_wdata),
        .rdata (lu_rdata)
    );

    // ybase
    wire        ybase_ce;
    wire        ybase_we;
    wire [10:0] ybase_addr;
    wire [38:0] ybase_wdata;

    assign ybase_ce       = (phase_refac & refac_ybase_ce)
                          | host_select[1];

    assign ybase_we       = (phase_refac & refac_ybase_we)
                          | (phase_host  & host_write);

    assign ybase_addr     = ({11{phase_refac}} & refac_ybase_addr)
                          | ({11{phase_host}}  & host_lu_addr);

    assign ybase_wdata    = ({39{phase_refac}} & refac_ybase_wdata)
                          | ({39{phase_host}}  & host_wdata[38:0]);

    sram_2048x39 u_ybase_mem (
        .clk   (clk),
        .ce    (ybase_ce),
        .we    (ybase_we),
        .addr  (ybase_addr),
        .wdata (ybase_wdata),
        .rdata (ybase_rdata)
    );

    // elim
    wire        elim_ce;
    wire        elim_we;
    wire [10:0] elim_addr;
    wire [38:0] elim_wdata;

    assign elim_ce        = (phase_refac & refac_elim_ce)
                          | host_select[2];

    assign elim_we        = (phase_refac & refac_elim_we)
                          | (phase_host  & host_write);

    assign elim_addr      = ({11{phase_refac}} & refac_elim_addr)
                          | ({11{phase_host}}  & host_lu_addr);

    assign elim_wdata     = ({39{phase_refac}} & refac_elim_wdata)
                          | ({39{phase_host}}  & host_wdata[38:0]);

    sram_2048x39 u_elim_mem (
        .clk   (clk),
        .ce    (elim_ce),
        .we    (elim_we),
        .addr  (elim_addr),
        .wdata (elim_wdata),
        .rdata (elim_rdata)
    );

    // coef
    wire         coef_ce;
    wire         coef_we;
    wire [7:0]   coef_addr;
    wire [127:0] coef_wdata;

    assign coef_ce        = (phase_refac  & refac_coef_ce)
                          | (phase_inject & inject_coef_ce)
                          | (phase_branch & branch_coef_ce)
                          | host_select[3];

    assign coef_we        = (phase_refac  & refac_coef_we)
                          | (phase_inject & inject_coef_we)
                          | (phase_branch & branch_coef_we)
                          | (phase_host   & host_write);

    assign coef_addr      = ({8{phase_refac}}  & refac_coef_addr)
                          | ({8{phase_inject}} & inject_coef_addr)
                          | ({8{phase_branch}} & branch_coef_addr)
                          | ({8{phase_host}}   & host_coef_addr);

    assign coef_wdata     = ({128{phase_refac}}  & refac_coef_wdata)
                          | ({128{phase_inject}} & inject_coef_wdata)
                          | ({128{phase_branch}} & branch_coef_wdata)
                          | ({128{phase_host}}   & host_coef_wdata);

    sram_256x128 u_coef_mem (
        .clk   (clk),
        .ce    (coef_ce),
        .we    (coef_we),
        .addr  (coef_addr),
        .wdata (coef_wdata),
        .rdata (coef_rdata)
    );

    // bstate0
    wire        bstate0_re;
    wire [6:0]  bstate0_raddr;
    wire        bstate0_we;
    wire [6:0]  bstate0_waddr;
    wire [63:0] bstate0_wdata;

    assign bstate0_re     = (own_bstate_inject & inject_bstate0_re)
                          | (phase_branch      & branch_bstate0_re)
                          | host_bstate0_read;

    assign bstate0_raddr  = ({7{own_bstate_inject}} & inject_bstate0_raddr)
                          | ({7{phase_branch}}      & branch_bstate0_raddr)
                          | ({7{phase_host}}        & host_bstate_addr);

    assign bstate0_we     = (own_bstate_inject & inject_bstate0_we)
                          | (phase_branch      & branch_bstate0_we)
                          | host_bstate0_write;

    assign bstate0_waddr  = ({7{own_bstate_inject}} & inject_bstate0_waddr)
                          | ({7{phase_branch}}      & branch_bstate0_waddr)
                          | ({7{phase_host}}        & host_bstate_addr);

    assign bstate0_wdata  = ({64{own_bstate_inject}} & inject_bstate0_wdata)
                          | ({64{phase_branch}}      & branch_bstate0_wdata)
                          | ({64{phase_host}}        & host_wdata);

    regfile_128x64 u_bstate_mem0 (
        .clk   (clk),
        .re    (bstate0_re),
        .raddr (bstate0_raddr),
        .rdata (bstate0_rdata),
        .we    (bstate0_we),
        .waddr (bstate0_waddr),
        .wdata (bstate0_wdata),
        .wmask ({64{1'b1}})
    );

    // bstate1
    wire        bstate1_re;
    wire [6:0]  bstate1_raddr;
    wire        bstate1_we;
    wire [6:0]  bstate1_waddr;
    wire [63:0] bstate1_wdata;

    assign bstate1_re     = (own_bstate_inject & inject_bstate1_re)
                          | (phase_branch      & branch_bstate1_re)
                          | host_bstate1_read;

    assign bstate1_raddr  = ({7{own_bstate_inject}} & inject_bstate1_raddr)
                          | ({7{phase_branch}}      & branch_bstate1_raddr)
                          | ({7{phase_host}}        & host_bstate_addr);

    assign bstate1_we     = (own_bstate_inject & inject_bstate1_we)
                          | (phase_branch      & branch_bstate1_we)
                          | host_bstate1_write;

    assign bstate1_waddr  = ({7{own_bstate_inject}} & inject_bstate1_waddr)
                          | ({7{phase_branch}}      & branch_bstate1_waddr)
                          | ({7{phase_host}}        & host_bstate_addr);

    assign bstate1_wdata  = ({64{own_bstate_inject}} & inject_bstate1_wdata)
                          | ({64{phase_branch}}      & branch_bstate1_wdata)
                          | ({64{phase_host}}        & host_wdata);

    regfile_128x64 u_bstate_mem1 (
        .clk   (clk),
        .re    (bstate1_re),
        .raddr (bstate1_raddr),
        .rdata (bstate1_rdata),
        .we    (bstate1_we),
        .waddr (bstate1_waddr),
        .wdata (bstate1_wdata),
        .wmask ({64{1'b1}})
    );

    // line0
    wire        line0_ce;
    wire        line0_we;
    wire [7:0]  line0_addr;
    wire [63:0] line0_wdata;

    assign line0_ce       = (inject_line_owner & inject_line0_ce)
                          | host_select[6];

    assign line0_we       = (inject_line_owner & inject_line0_we)
                          | (host_select[6]    & host_write);

    assign line0_addr     = ({8{inject_line_owner}} & inject_line0_addr)
                          | ({8{host_select[6]}}    & host_line_addr);

    assign line0_wdata    = ({64{inject_line_owner}} & inject_line0_wdata)
                          | ({64{host_select[6]}}    & host_wdata);

    sram_256x64 u_line_mem0 (
        .clk   (clk),
        .ce    (line0_ce),
        .we    (line0_we),
        .addr  (line0_addr),
        .wdata (line0_wdata),
        .rdata (line0_rdata)
    );

    // line1
    wire        line1_ce;
    wire        line1_we;
    wire [7:0]  line1_addr;
    wire [63:0] line1_wdata;

    assign line1_ce       = (inject_line_owner & inject_line1_ce)
                          | host_select[7];

    assign line1_we       = (inject_line_owner & inject_line1_we)
                          | (host_select[7]    & host_write);

    assign line1_addr     = ({8{inject_line_owner}} & inject_line1_addr)
                          | ({8{host_select[7]}}    & host_line_addr);

    assign line1_wdata    = ({64{inject_line_owner}} & inject_line1_wdata)
                          | ({64{host_select[7]}}    & host_wdata);

    sram_256x64 u_line_mem1 (
        .clk   (clk),
        .ce    (line1_ce),
        .we    (line1_we),
        .addr  (line1_addr),
        .wdata (line1_wdata),
        .rdata (line1_rdata)
    );

    // node0
    wire        node0_re;
    wire [6:0]  node0_raddr;
    wire        node0_we;
    wire [6:0]  node0_waddr;
    wire [63:0] node0_wdata;
    wire [63:0] node0_wmask;

    assign node0_re       = (phase_refac  & refac_node0_re)
                          | (phase_inject & inject_node0_re)
                          | (phase_subst  & subst_node0_re)
                          | (phase_branch & branch_node0_re)
                          | host_node0_read;

    assign node0_raddr    = ({7{phase_refac}}  & refac_node0_raddr)
                          | ({7{phase_inject}} & inject_node0_raddr)
                          | ({7{phase_subst}}  & subst_node0_raddr)
                          | ({7{phase_branch}} & branch_node0_raddr)
                          | ({7{phase_host}}   & host_node_addr);

    assign node0_we       = (phase_refac  & refac_node0_we)
                          | (phase_inject & inject_node0_we)
                          | (phase_subst  & subst_node0_we)
                          | (phase_branch & branch_node0_we)
                          | host_node0_write;

    assign node0_waddr    = ({7{phase_refac}}  & refac_node0_waddr)
                          | ({7{phase_inject}} & inject_node0_waddr)
                          | ({7{phase_subst}}  & subst_node0_waddr)
                          | ({7{phase_branch}} & branch_node0_waddr)
                          | ({7{phase_host}}   & host_node_addr);

    assign node0_wdata    = ({64{phase_refac}}  & refac_node0_wdata)
                          | ({64{phase_inject}} & inject_node0_wdata)
                          | ({64{phase_subst}}  & subst_node0_wdata)
                          | ({64{phase_branch}} & branch_node0_wdata)
                          | ({64{phase_host}}   & host_wdata);

    assign node0_wmask    = ({64{phase_refac}}  & refac_node0_wmask)
                          | ({64{phase_inject}} & inject_node0_wmask)
                          | ({64{phase_subst}}  & subst_node0_wmask)
                          | ({64{phase_branch}} & branch_node0_wmask)
                          | {64{phase_host}};

    regfile_128x64 u_node_mem0 (
        .clk   (clk),
        .re    (node0_re),
        .raddr (node0_raddr),
        .rdata (node0_rdata),
        .we    (node0_we),
        .waddr (node0_waddr),
        .wdata (node0_wdata),
        .wmask (node0_wmask)
    );

    // node1
    wire        node1_re;
    wire [6:0]  node1_raddr;
    wire        node1_we;
    wire [6:0]  node1_waddr;
    wire [63:0] node1_wdata;
    wire [63:0] node1_wmask;

    assign node1_re       = (phase_refac  & refac_node1_re)
                          | (phase_inject & inject_node1_re)
                          | (phase_subst  & subst_node1_re)
                          | (phase_branch & branch_node1_re)
                          | host_node1_read;

    assign node1_raddr    = ({7{phase_refac}}  & refac_node1_raddr)
                          | ({7{phase_inject}} & inject_node1_raddr)
                          | ({7{phase_subst}}  & subst_node1_raddr)
                          | ({7{phase_branch}} & branch_node1_raddr)
                          | ({7{phase_host}}   & host_node_addr);

    assign node1_we       = (phase_refac  & refac_node1_we)
                          | (phase_inject & inject_node1_we)
                          | (phase_subst  & subst_node1_we)
                          | (phase_branch & branch_node1_we)
                          | host_node1_write;

    assign node1_waddr    = ({7{phase_refac}}  & refac_node1_waddr)
                          | ({7{phase_inject}} & inject_node1_waddr)
                          | ({7{phase_subst}}  & subst_node1_waddr)
                          | ({7{phase_branch}} & branch_node1_waddr)
                          | ({7{phase_host}}   & host_node_addr);

    assign node1_wdata    = ({64{phase_refac}}  & refac_node1_wdata)
                          | ({64{phase_inject}} & inject_node1_wdata)
                          | ({64{phase_subst}}  & subst_node1_wdata)
                          | ({64{phase_branch}} & branch_node1_wdata)
                          | ({64{phase_host}}   & host_wdata);

    assign node1_wmask    = ({64{phase_refac}}  & refac_node1_wmask)
                          | ({64{phase_inject}} & inject_node1_wmask)
                          | ({64{phase_subst}}  & subst_node1_wmask)
                          | ({64{phase_branch}} & branch_node1_wmask)
                          | {64{phase_host}};

    regfile_128x64 u_node_mem1 (
        .clk   (clk),
        .re    (node1_re),
        .raddr (node1_raddr),
        .rdata (node1_rdata),
        .we    (node1_we),
        .waddr (node1_waddr),
        .wdata (node1_wdata),
        .wmask (node1_wmask)
    );

    // ========================================================================
    // Scan
    // ========================================================================

    // The chains are stitched in the layout.
    assign scan_out = 8'd0;

endmodule
