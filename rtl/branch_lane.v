// ============================================================================
// branch_lane.v : companion-model branch update, one FMA
// ============================================================================

module branch_lane (
    input  wire         clk,
    input  wire         rst,

    input  wire         fetch_valid,
    input  wire [7:0]   fetch_branch,
    input  wire [127:0] coef_rdata,
    input  wire [31:0]  sw_sampled,
    input  wire [4:0]   step_slot,
    input  wire [287:0] line_cfg,
    output wire         line_start,

    output wire         node_re,
    output wire [6:0]   node1_addr,
    output wire [6:0]   node2_addr,
    input  wire [31:0]  node1_value,
    input  wire [31:0]  node2_value,

    output wire         state_re,
    output wire [7:0]   state_raddr,
    input  wire [63:0]  state_rdata,
    output wire         state_we,
    output wire [7:0]   state_waddr,
    output wire [63:0]  state_wdata,

    output wire         line_valid,
    output wire [40:0]  line_word,

    output wire         busy
);

    // ========================================================================
    // Fetch pipeline
    // ========================================================================

    // The coefficient word arrives one cycle after the fetch, the node
    // voltages are read in the next cycle and the branch starts in the one
    // after. Fetches for one lane must be at least two cycles apart, because
    // the captured word is used until the start cycle.

    reg       word_valid;
    reg [7:0] word_branch;
    reg       read_valid;
    reg [7:0] read_branch;
    reg       start_valid;
    reg [7:0] start_branch;

    always @(posedge clk) begin
        if (rst) begin
            word_valid  <= 1'b0;
            read_valid  <= 1'b0;
            start_valid <= 1'b0;
        end else begin
            word_valid  <= fetch_valid;
            read_valid  <= word_valid;
            start_valid <= read_valid;
        end
    end

    always @(posedge clk) begin
        word_branch  <= fetch_branch;
        read_branch  <= word_branch;
        start_branch <= read_branch;
    end

    // coefficient decode
    wire [2:0]  coef_type   = coef_rdata[82:80];
    wire [4:0]  coef_switch = coef_rdata[87:83];
    wire        switch_open = (coef_type == 3'd3) & ~sw_sampled[coef_switch];
    wire        type_plus   = (coef_type == 3'd1);
    wire        type_minus  = (coef_type == 3'd2) | (coef_type == 3'd4);

    // A line end sends a word only while its end is active.
    wire [17:0] coef_cfg    = line_cfg[coef_rdata[91:88] * 18 +: 18];
    wire        type_line   = (coef_type == 3'd4) & coef_cfg[17];

    reg  [31:0] word_g;
    reg  [6:0]  word_node1;
    reg  [6:0]  word_node2;
    reg         word_ground1;
    reg         word_ground2;
    reg         word_negative;
    reg         word_zero;
    reg         word_line;
    reg  [3:0]  word_end;

    always @(posedge clk) begin
        if (word_valid) begin
            word_g        <= switch_open ? coef_rdata[63:32] : coef_rdata[31:0];
            word_node1    <= coef_rdata[70:64];
            word_ground1  <= coef_rdata[71];
            word_node2    <= coef_rdata[78:72];
            word_ground2  <= coef_rdata[79];
            word_negative <= type_minus;
            word_zero     <= ~type_plus & ~type_minus;
            word_line     <= type_line;
            word_end      <= coef_rdata[91:88];
        end
    end

    assign node_re    = read_valid;
    assign node1_addr = word_node1;
    assign node2_addr = word_node2;
    assign line_start = read_valid & word_line;

    // ========================================================================
    // Slot ring
    // ========================================================================

    // Six branches rotate through the FMA. Slot 0 is at the head and meets
    // the result of its own previous operation: stage 1 has v in hand and
    // issues i, stage 2 issues h, stage 3 writes the state word back.

    reg [1:0]  ring_stage    [0:5];
    reg [7:0]  ring_branch   [0:5];
    reg [31:0] ring_g        [0:5];
    reg [31:0] ring_v        [0:5];
    reg        ring_negative [0:5];
    reg        ring_zero     [0:5];
    reg        ring_line     [0:5];
    reg [3:0]  ring_end      [0:5];

    wire        head_i        = (ring_stage[0] == 2'd1);
    wire        head_h        = (ring_stage[0] == 2'd2);
    wire        head_w        = (ring_stage[0] == 2'd3);
    wire        head_zero     = ring_zero[0];
    wire        head_negative = ring_negative[0];

    wire [31:0] fma_result;
    wire        fma_result_valid;
    wire [15:0] fma_result_tag;

    reg  [1:0]  next_stage;

    always @(*) begin
        if (start_valid)
            next_stage = 2'd1;
        else if (head_i)
            next_stage = 2'd2;
        else if (head_h)
            next_stage = 2'd3;
        else
            next_stage = 2'd0;
    end

    integer slot;

    always @(posedge clk) begin
        if (rst) begin
            for (slot = 0; slot < 6; slot = slot + 1)
                ring_stage[slot] <= 2'd0;
        end else begin
            for (slot = 0; slot < 5; slot = slot + 1)
                ring_stage[slot] <= ring_stage[slot + 1];
            ring_stage[5] <= next_stage;
        end
    end

    always @(posedge clk) begin
        for (slot = 0; slot < 5; slot = slot + 1) begin
            ring_branch[slot]   <= ring_branch[slot + 1];
            ring_g[slot]        <= ring_g[slot + 1];
            ring_v[slot]        <= ring_v[slot + 1];
            ring_negative[slot] <= ring_negative[slot + 1];
            ring_zero[slot]     <= ring_zero[slot + 1];
            ring_line[slot]     <= ring_line[slot + 1];
            ring_end[slot]      <= ring_end[slot + 1];
        end
        ring_branch[5]   <= start_valid ? start_branch  : ring_branch[0];
        ring_g[5]        <= start_valid ? word_g        : ring_g[0];
        ring_negative[5] <= start_valid ? word_negative : ring_negative[0];
        ring_zero[5]     <= start_valid ? word_zero     : ring_zero[0];
        ring_line[5]     <= start_valid ? word_line     : ring_line[0];
        ring_end[5]      <= start_valid ? word_end      : ring_end[0];
        ring_v[5]        <= head_i      ? fma_result    : ring_v[0];
    end

    // ========================================================================
    // Operands
    // ========================================================================

    // v = fma(V(n1), 1.0, -V(n2))
    // i = fma(G, v, Ih)
    // h = fma(s*G, v, s*i), and fma(+0.0, v, +0.0) when s is 0

    wire [31:0] volt1 = word_ground1 ? 32'h00000000 : node1_value;
    wire [31:0] volt2 = word_ground2 ? 32'h00000000 : node2_value;

    reg  [31:0] operand_a;
    reg  [31:0] operand_b;
    reg  [31:0] operand_c;

    always @(*) begin
        if (start_valid) begin
            operand_a = volt1;
            operand_b = 32'h3F800000;
            operand_c = volt2;
        end else if (head_i) begin
            operand_a = ring_g[0];
            operand_b = 32'h00000000;
            operand_c = state_rdata[63:32];
        end else begin
            operand_a = head_zero ? 32'h00000000 : ring_g[0];
            operand_b = ring_v[0];
            operand_c = 32'h00000000;
        end
    end

    wire fma_issue    = start_valid | head_i | head_h;
    wire fma_bypass_b = head_i;
    wire fma_bypass_c = head_h & ~head_zero;
    wire fma_negate_a = head_h & head_negative;
    wire fma_negate_c = start_valid | (head_h & head_negative);

    fp_fma u_fma (
        .clk          (clk),
        .rst          (rst),
        .issue        (fma_issue),
        .a            (operand_a),
        .b            (operand_b),
        .c            (operand_c),
        .bypass_a     (1'b0),
        .bypass_b     (fma_bypass_b),
        .bypass_c     (fma_bypass_c),
        .negate_a     (fma_negate_a),
        .negate_c     (fma_negate_c),
        .tag          (16'h0000),
        .result       (fma_result),
        .result_valid (fma_result_valid),
        .result_tag   (fma_result_tag)
    );

    // ========================================================================
    // State read and write-back
    // ========================================================================

    // The history is read one cycle before the slot issues i.
    assign state_re    = (ring_stage[1] == 2'd1);
    assign state_raddr = ring_branch[1];

    assign state_we    = head_w;
    assign state_waddr = ring_branch[0];
    assign state_wdata = {fma_result, ring_v[0]};

    // The line word header is formed from the slot behind the head a cycle
    // early, so that it leaves the lane from registers. The slot is
    // (step_count + delay) mod 32, where delay 0 stands for 32.
    wire [17:0] next_cfg = line_cfg[ring_end[1] * 18 +: 18];

    reg         line_next;
    reg  [4:0]  line_slot;
    reg  [3:0]  line_far_end;

    always @(posedge clk) begin
        if (rst)
            line_next <= 1'b0;
        else
            line_next <= (ring_stage[1] == 2'd3) & ring_line[1];
        line_slot    <= step_slot + next_cfg[16:12];
        line_far_end <= next_cfg[11:8];
    end

    assign line_valid = line_next;
    assign line_word  = {line_slot, line_far_end, fma_result};

    // ========================================================================
    // Activity
    // ========================================================================

    wire ring_busy = (ring_stage[0] != 2'd0) | (ring_stage[1] != 2'd0)
                   | (ring_stage[2] != 2'd0) | (ring_stage[3] != 2'd0)
                   | (ring_stage[4] != 2'd0) | (ring_stage[5] != 2'd0);

    assign busy = word_valid | read_valid | start_valid | ring_busy;

endmodule
