// ============================================================================
// inject_unit.v : right-hand side injection and line words
// ============================================================================

module inject_unit (
    input  wire         clk,
    input  wire         rst,

    input  wire         copy_start,
    output wire         copy_done,
    input  wire         inject_start,
    output reg          inject_done,
    output wire         active,
    output reg  [15:0]  inject_stalls,

    input  wire [7:0]   node_count,
    input  wire [8:0]   branch_count,
    input  wire [31:0]  step_count,
    input  wire [287:0] line_cfg,
    input  wire         line_blocked,

    input  wire         src_valid,
    output wire         src_ready,
    input  wire [47:0]  src_data,

    input  wire         lx_rx_valid,
    output wire         lx_rx_ready,
    input  wire [63:0]  lx_rx_data,
    output wire         lx_tx_valid,
    input  wire         lx_tx_ready,
    output wire [63:0]  lx_tx_data,

    input  wire         tx_push,
    input  wire [63:0]  tx_word,
    output wire         tx_full,

    output wire         coef_ce,
    output wire         coef_we,
    output wire [7:0]   coef_addr,
    output wire [127:0] coef_wdata,
    input  wire [127:0] coef_rdata,

    output wire         bstate0_re,
    output wire [6:0]   bstate0_raddr,
    input  wire [63:0]  bstate0_rdata,
    output wire         bstate0_we,
    output wire [6:0]   bstate0_waddr,
    output wire [63:0]  bstate0_wdata,

    output wire         bstate1_re,
    output wire [6:0]   bstate1_raddr,
    input  wire [63:0]  bstate1_rdata,
    output wire         bstate1_we,
    output wire [6:0]   bstate1_waddr,
    output wire [63:0]  bstate1_wdata,

    output wire         line0_ce,
    output wire         line0_we,
    output wire [7:0]   line0_addr,
    output wire [63:0]  line0_wdata,
    input  wire [63:0]  line0_rdata,

    output wire         line1_ce,
    output wire         line1_we,
    output wire [7:0]   line1_addr,
    output wire [63:0]  line1_wdata,
    input  wire [63:0]  line1_rdata,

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
    output wire [63:0]  node1_wmask
);

    // ========================================================================
    // Line words
    // ========================================================================

    wire        line_active;
    wire        line_state_re;
    wire [7:0]  line_state_raddr;
    wire [63:0] line_state_rdata;
    wire        line_state_we;
    wire [7:0]  line_state_waddr;
    wire [63:0] line_state_wdata;

    line_unit u_line (
        .clk          (clk),
        .rst          (rst),
        .copy_start   (copy_start),
        .copy_done    (copy_done),
        .active       (line_active),
        .step_slot    (step_count[4:0]),
        .line_cfg     (line_cfg),
        .line_blocked (line_blocked),
        .lx_rx_valid  (lx_rx_valid),
        .lx_rx_ready  (lx_rx_ready),
        .lx_rx_data   (lx_rx_data),
        .lx_tx_valid  (lx_tx_valid),
        .lx_tx_ready  (lx_tx_ready),
        .lx_tx_data   (lx_tx_data),
        .tx_push      (tx_push),
        .tx_word      (tx_word),
        .tx_full      (tx_full),
        .line0_ce     (line0_ce),
        .line0_we     (line0_we),
        .line0_addr   (line0_addr),
        .line0_wdata  (line0_wdata),
        .line0_rdata  (line0_rdata),
        .line1_ce     (line1_ce),
        .line1_we     (line1_we),
        .line1_addr   (line1_addr),
        .line1_wdata  (line1_wdata),
        .line1_rdata  (line1_rdata),
        .state_re     (line_state_re),
        .state_raddr  (line_state_raddr),
        .state_rdata  (line_state_rdata),
        .state_we     (line_state_we),
        .state_waddr  (line_state_waddr),
        .state_wdata  (line_state_wdata)
    );

    // ========================================================================
    // Source words
    // ========================================================================

    reg        running;
    reg [7:0]  sources_left;
    reg        source_write;
    reg [6:0]  source_node;
    reg [31:0] source_value;

    assign src_ready = (sources_left != 8'd0) & ~rst;

    wire source_take = src_valid & src_ready;

    always @(posedge clk) begin
        if (source_take) begin
            source_node  <= src_data[38:32];
            source_value <= src_data[31:0];
        end
    end

    // Updates start once the last source word is written.
    wire sources_done = running & (sources_left == 8'd0) & ~source_write;

    // ========================================================================
    // Branch fetch
    // ========================================================================

    // Two branch records are held in a small ring. A fetch is made only
    // when its record will find room without counting this cycle's
    // departure, which keeps the hazard check off the fetch and write paths.

    reg  [8:0]  fetch_branch;
    reg         fetch_busy;
    reg         fetch_odd;

    reg  [6:0]  record_node1   [0:1];
    reg         record_ground1 [0:1];
    reg  [6:0]  record_node2   [0:1];
    reg         record_ground2 [0:1];
    reg  [31:0] record_history [0:1];
    reg         record_read;
    reg         record_write;
    reg  [1:0]  records;
    reg         head_half;

    wire        head_valid   = (records != 2'd0);
    wire [6:0]  head_node1   = record_node1[record_read];
    wire        head_ground1 = record_ground1[record_read];
    wire [6:0]  head_node2   = record_node2[record_read];
    wire        head_ground2 = record_ground2[record_read];
    wire [31:0] head_history = record_history[record_read];

    wire [63:0] fetch_state   = fetch_odd ? bstate1_rdata : bstate0_rdata;
    wire [6:0]  fetch_node1   = coef_rdata[70:64];
    wire        fetch_ground1 = coef_rdata[71];
    wire [6:0]  fetch_node2   = coef_rdata[78:72];
    wire        fetch_ground2 = coef_rdata[79];

    // ========================================================================
    // Read stage
    // ========================================================================

    // b[n1] = add(b[n1], -Ih) unless n1 is ground, then
    // b[n2] = add(b[n2], Ih) unless n2 is ground
    // Each record takes two issue slots, one for each end, and a ground end
    // leaves its slot empty.

    wire        head_update = head_valid & (head_half ? ~head_ground2 : ~head_ground1);
    wire [6:0]  update_node = head_half ? head_node2 : head_node1;

    // An update read three or fewer cycles after one to the same node would
    // miss that result, so it waits.
    reg         recent_valid [1:3];
    reg  [6:0]  recent_node  [1:3];

    // Every node of both records is compared, so that the choice of the
    // record and of its end comes last.
    reg  [3:0]  near;
    integer     entry;

    always @(*) begin
        for (entry = 0; entry < 2; entry = entry + 1) begin
            near[2 * entry]     = (recent_valid[1] & (recent_node[1] == record_node1[entry]))
                                | (recent_valid[2] & (recent_node[2] == record_node1[entry]))
                                | (recent_valid[3] & (recent_node[3] == record_node1[entry]));
            near[2 * entry + 1] = (recent_valid[1] & (recent_node[1] == record_node2[entry]))
                                | (recent_valid[2] & (recent_node[2] == record_node2[entry]))
                                | (recent_valid[3] & (recent_node[3] == record_node2[entry]));
        end
    end

    wire        hazard1 = record_read ? near[2] : near[0];
    wire        hazard2 = record_read ? near[3] : near[1];
    wire        hazard  = head_half ? hazard2 : hazard1;

    wire        update_read = sources_done & head_update & ~hazard;
    wire        stall       = sources_done & head_update & hazard;
    wire        slot_done   = sources_done & head_valid & ~stall;
    wire        head_leave  = slot_done & head_half;

    // Stall cycles are counted a cycle late, off the hazard path.
    reg         stalled;

    wire        fetch       = running & (fetch_branch < branch_count)
                            & ({1'b0, records} + {2'b00, fetch_busy} < 3'd2);

    assign coef_ce    = fetch;
    assign coef_we    = 1'b0;
    assign coef_addr  = fetch_branch[7:0];
    assign coef_wdata = 128'b0;

    // ========================================================================
    // Issue stage
    // ========================================================================

    reg         issue_valid;
    reg  [6:0]  issue_node;
    reg  [31:0] issue_history;
    reg         issue_negate;

    wire [31:0] add_result;
    wire        add_result_valid;
    wire [15:0] add_result_tag;

    // The adder's result lands in the memory in the cycle it appears, too
    // late for a read in that cycle, so it is also kept for one more cycle.
    reg         last_valid;
    reg  [6:0]  last_node;
    reg  [31:0] last_result;

    wire        forward_new = add_result_valid & (add_result_tag[6:0] == issue_node);
    wire        forward_old = last_valid & (last_node == issue_node);
    wire [31:0] operand_a   = forward_new ? add_result
                            : forward_old ? last_result
                            : node0_rdata[63:32];

    fp_add u_add (
        .clk          (clk),
        .rst          (rst),
        .issue        (issue_valid),
        .a            (operand_a),
        .b            (issue_history),
        .negate_b     (issue_negate),
        .tag          ({9'b0, issue_node}),
        .result       (add_result),
        .result_valid (add_result_valid),
        .result_tag   (add_result_tag)
    );

    // ========================================================================
    // Memories
    // ========================================================================

    wire inject_state_re = fetch;

    assign bstate0_re    = (inject_state_re & ~fetch_branch[0]) | (line_state_re & ~line_state_raddr[0]);
    assign bstate1_re    = (inject_state_re &  fetch_branch[0]) | (line_state_re &  line_state_raddr[0]);
    assign bstate0_raddr = inject_state_re ? fetch_branch[7:1] : line_state_raddr[7:1];
    assign bstate1_raddr = inject_state_re ? fetch_branch[7:1] : line_state_raddr[7:1];
    assign bstate0_we    = line_state_we & ~line_state_waddr[0];
    assign bstate1_we    = line_state_we &  line_state_waddr[0];
    assign bstate0_waddr = line_state_waddr[7:1];
    assign bstate1_waddr = line_state_waddr[7:1];
    assign bstate0_wdata = line_state_wdata;
    assign bstate1_wdata = line_state_wdata;

    reg line_state_odd;

    always @(posedge clk)
        line_state_odd <= line_state_raddr[0];

    assign line_state_rdata = line_state_odd ? bstate1_rdata : bstate0_rdata;

    // Sources and sums go to the right-hand side field of both copies.
    wire        node_write = source_write | add_result_valid;
    wire [6:0]  node_waddr = source_write ? source_node : add_result_tag[6:0];
    wire [31:0] node_value = source_write ? source_value : add_result;

    assign node0_re    = update_read;
    assign node0_raddr = update_node;
    assign node0_we    = node_write;
    assign node0_waddr = node_waddr;
    assign node0_wdata = {node_value, 32'b0};
    assign node0_wmask = {32'hFFFFFFFF, 32'h00000000};

    assign node1_re    = 1'b0;
    assign node1_raddr = 7'd0;
    assign node1_we    = node_write;
    assign node1_waddr = node_waddr;
    assign node1_wdata = {node_value, 32'b0};
    assign node1_wmask = {32'hFFFFFFFF, 32'h00000000};

    // ========================================================================
    // Control
    // ========================================================================

    reg [2:0] in_flight;

    wire finished = sources_done & (fetch_branch >= branch_count) & ~fetch_busy
                  & ~head_valid & ~issue_valid & (in_flight == 3'd0);

    always @(posedge clk) begin
        if (fetch_busy) begin
            record_node1[record_write]   <= fetch_node1;
            record_ground1[record_write] <= fetch_ground1;
            record_node2[record_write]   <= fetch_node2;
            record_ground2[record_write] <= fetch_ground2;
            record_history[record_write] <= fetch_state[63:32];
        end
    end

    always @(posedge clk) begin
        issue_node     <= update_node;
        issue_history  <= head_history;
        issue_negate   <= ~head_half;
        last_node      <= add_result_tag[6:0];
        last_result    <= add_result;
        recent_node[1] <= update_node;
        recent_node[2] <= recent_node[1];
        recent_node[3] <= recent_node[2];
        fetch_odd      <= fetch_branch[0];
    end

    always @(posedge clk) begin
        if (rst) begin
            running         <= 1'b0;
            inject_done     <= 1'b0;
            inject_stalls   <= 16'd0;
            sources_left    <= 8'd0;
            fetch_branch    <= 9'd0;
            fetch_busy      <= 1'b0;
            records         <= 2'd0;
            record_read     <= 1'b0;
            record_write    <= 1'b0;
            head_half       <= 1'b0;
            issue_valid     <= 1'b0;
            source_write    <= 1'b0;
            stalled         <= 1'b0;
            last_valid      <= 1'b0;
            recent_valid[1] <= 1'b0;
            recent_valid[2] <= 1'b0;
            recent_valid[3] <= 1'b0;
            in_flight       <= 3'd0;
        end else begin
            inject_done     <= finished;
            issue_valid     <= update_read;
            last_valid      <= add_result_valid;
            recent_valid[1] <= update_read;
            recent_valid[2] <= recent_valid[1];
            recent_valid[3] <= recent_valid[2];
            fetch_busy      <= fetch;
            source_write    <= source_take;
            stalled         <= stall;
            in_flight       <= in_flight + {2'b00, issue_valid} - {2'b00, add_result_valid};

            if (inject_start) begin
                running       <= 1'b1;
                inject_stalls <= 16'd0;
                sources_left  <= node_count;
                fetch_branch  <= 9'd0;
            end else begin
                if (finished)
                    running <= 1'b0;
                if (source_take)
                    sources_left <= sources_left - 8'd1;
                if (fetch)
                    fetch_branch <= fetch_branch + 9'd1;
                if (stalled)
                    inject_stalls <= inject_stalls + 16'd1;
            end

            records      <= records + {1'b0, fetch_busy} - {1'b0, head_leave};
            record_write <= record_write ^ fetch_busy;
            record_read  <= record_read ^ head_leave;
            if (slot_done)
                head_half <= ~head_half;
        end
    end

    assign active = rst | running | inject_done | line_active;

endmodule
