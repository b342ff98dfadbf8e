// ============================================================================
// branch_unit.v : branch update lanes and line word queue
// ============================================================================

module branch_unit #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         branch_start,
    output reg          branch_done,
    output wire         active,
    input  wire [8:0]   branch_count,
    input  wire [31:0]  sw_sampled,
    input  wire [31:0]  step_count,
    input  wire [287:0] line_cfg,

    output wire         tx_push,
    output wire [63:0]  tx_word,
    input  wire         tx_full,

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

    // Line words that a fetch may still produce are counted against the
    // local queue, so that no result ever waits for room. Sixteen entries
    // cover the line words that can be in flight at full rate, so packed
    // line ends cost no cycles while the port takes a word per cycle.
    localparam QUEUE_BITS  = 4;
    localparam QUEUE_DEPTH = 1 << QUEUE_BITS;

    // ========================================================================
    // Schedule
    // ========================================================================

    // An 18-cycle pattern holds twelve fetch slots. Lane 0 starts its six
    // branches at offsets 0, 2, 4, 7, 9 and 11 of the pattern and lane 1 one
    // cycle later, which fills every issue cycle of both FMAs and lets the
    // branches finish in ascending order, one per cycle at most. With one
    // lane only the lane 0 slots are used.

    reg                   running;
    reg  [4:0]            position;
    reg  [8:0]            next_branch;
    reg  [QUEUE_BITS:0]   pending;
    reg                   fetched1;
    reg                   fetched2;

    wire                  first_half  = (position <= 5'd5);
    wire                  second_half = (position >= 5'd7) & (position <= 5'd12);
    wire                  slot_lane   = first_half ? position[0] : ~position[0];
    wire                  fetch_slot  = first_half | second_half;

    // A fetch leads the start of its branch by three cycles.
    wire                  lane_match  = (LANES == 1) ? ~slot_lane : (slot_lane == next_branch[0]);
    wire [QUEUE_BITS+1:0] reserved    = pending + fetched1 + fetched2;
    wire                  fetch_room  = (reserved < QUEUE_DEPTH);
    wire                  more        = (next_branch < branch_count);
    wire                  fetch       = running & fetch_slot & lane_match & more & fetch_room;

    assign coef_ce    = fetch;
    assign coef_we    = 1'b0;
    assign coef_addr  = next_branch[7:0];
    assign coef_wdata = 128'b0;

    // ========================================================================
    // Lanes
    // ========================================================================

    wire [LANES-1:0] lane_fetch;
    wire [LANES-1:0] lane_line_start;
    wire [LANES-1:0] lane_node_re;
    wire [6:0]       lane_node1_addr [0:LANES-1];
    wire [6:0]       lane_node2_addr [0:LANES-1];
    wire [LANES-1:0] lane_state_re;
    wire [7:0]       lane_state_raddr [0:LANES-1];
    wire [63:0]      lane_state_rdata [0:LANES-1];
    wire [LANES-1:0] lane_state_we;
    wire [7:0]       lane_state_waddr [0:LANES-1];
    wire [63:0]      lane_state_wdata [0:LANES-1];
    wire [LANES-1:0] lane_line_valid;
    wire [40:0]      lane_line_word [0:LANES-1];
    wire [LANES-1:0] lane_busy;

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            assign lane_fetch[lane] = fetch & ((LANES == 1) | (slot_lane == lane));

            branch_lane u_lane (
                .clk          (clk),
                .rst          (rst),
                .fetch_valid  (lane_fetch[lane]),
                .fetch_branch (next_branch[7:0]),
                .coef_rdata   (coef_rdata),
                .sw_sampled   (sw_sampled),
                .step_slot    (step_count[4:0]),
                .line_cfg     (line_cfg),
                .line_start   (lane_line_start[lane]),
                .node_re      (lane_node_re[lane]),
                .node1_addr   (lane_node1_addr[lane]),
                .node2_addr   (lane_node2_addr[lane]),
                .node1_value  (node0_rdata[31:0]),
                .node2_value  (node1_rdata[31:0]),
                .state_re     (lane_state_re[lane]),
                .state_raddr  (lane_state_raddr[lane]),
                .state_rdata  (lane_state_rdata[lane]),
                .state_we     (lane_state_we[lane]),
                .state_waddr  (lane_state_waddr[lane]),
                .state_wdata  (lane_state_wdata[lane]),
                .line_valid   (lane_line_valid[lane]),
                .line_word    (lane_line_word[lane]),
                .busy         (lane_busy[lane])
            );
        end
    endgenerate

    // ========================================================================
    // Node and state memories
    // ========================================================================

    generate
        if (LANES == 1) begin : g_one
            // One lane keeps even branches in bstate0 and odd ones in bstate1.
            reg read_odd;

            always @(posedge clk)
                read_odd <= lane_state_raddr[0][0];

            assign lane_state_rdata[0] = read_odd ? bstate1_rdata : bstate0_rdata;

            assign bstate0_re    = lane_state_re[0] & ~lane_state_raddr[0][0];
            assign bstate1_re    = lane_state_re[0] &  lane_state_raddr[0][0];
            assign bstate0_raddr = lane_state_raddr[0][7:1];
            assign bstate1_raddr = lane_state_raddr[0][7:1];
            assign bstate0_we    = lane_state_we[0] & ~lane_state_waddr[0][0];
            assign bstate1_we    = lane_state_we[0] &  lane_state_waddr[0][0];
            assign bstate0_waddr = lane_state_waddr[0][7:1];
            assign bstate1_waddr = lane_state_waddr[0][7:1];
            assign bstate0_wdata = lane_state_wdata[0];
            assign bstate1_wdata = lane_state_wdata[0];

            assign node0_re      = lane_node_re[0];
            assign node1_re      = lane_node_re[0];
            assign node0_raddr   = lane_node1_addr[0];
            assign node1_raddr   = lane_node2_addr[0];
        end else begin : g_two
            assign lane_state_rdata[0] = bstate0_rdata;
            assign lane_state_rdata[1] = bstate1_rdata;

            assign bstate0_re    = lane_state_re[0];
            assign bstate1_re    = lane_state_re[1];
            assign bstate0_raddr = lane_state_raddr[0][7:1];
            assign bstate1_raddr = lane_state_raddr[1][7:1];
            assign bstate0_we    = lane_state_we[0];
            assign bstate1_we    = lane_state_we[1];
            assign bstate0_waddr = lane_state_waddr[0][7:1];
            assign bstate1_waddr = lane_state_waddr[1][7:1];
            assign bstate0_wdata = lane_state_wdata[0];
            assign bstate1_wdata = lane_state_wdata[1];

            // The lanes read node voltages in different cycles.
            assign node0_re      = |lane_node_re;
            assign node1_re      = |lane_node_re;
            assign node0_raddr   = lane_node_re[1] ? lane_node1_addr[1] : lane_node1_addr[0];
            assign node1_raddr   = lane_node_re[1] ? lane_node2_addr[1] : lane_node2_addr[0];
        end
    endgenerate

    assign node0_we    = 1'b0;
    assign node0_waddr = 7'd0;
    assign node0_wdata = 64'b0;
    assign node0_wmask = 64'b0;
    assign node1_we    = 1'b0;
    assign node1_waddr = 7'd0;
    assign node1_wdata = 64'b0;
    assign node1_wmask = 64'b0;

    // ========================================================================
    // Line word queue
    // ========================================================================

    // Results leave the lanes in ascending branch order and never two in one
    // cycle, so a plain queue keeps the order.

    reg [40:0]           queue_word [0:QUEUE_DEPTH-1];
    reg [QUEUE_BITS-1:0] queue_write;
    reg [QUEUE_BITS-1:0] queue_read;
    reg [QUEUE_BITS:0]   queue_count;

    wire        result_line = |lane_line_valid;
    wire [40:0] result_word = (LANES == 2 && lane_line_valid[LANES-1]) ? lane_line_word[LANES-1]
                                                                      : lane_line_word[0];

    assign tx_push = (queue_count != 0) & ~tx_full;
    assign tx_word = {23'b0, queue_word[queue_read]};

    always @(posedge clk) begin
        if (result_line)
            queue_word[queue_write] <= result_word;
    end

    always @(posedge clk) begin
        if (rst) begin
            queue_write <= 0;
            queue_read  <= 0;
            queue_count <= 0;
        end else begin
            if (result_line)
                queue_write <= queue_write + 1'b1;
            if (tx_push)
                queue_read <= queue_read + 1'b1;
            queue_count <= queue_count + result_line - tx_push;
        end
    end

    // ========================================================================
    // Control
    // ========================================================================

    wire any_line_start = |lane_line_start;
    wire lanes_busy     = |lane_busy;
    wire finished       = running & ~more & ~lanes_busy & (pending == 0);

    always @(posedge clk) begin
        if (rst) begin
            running     <= 1'b0;
            branch_done <= 1'b0;
            position    <= 5'd0;
            next_branch <= 9'd0;
            pending     <= 0;
            fetched1    <= 1'b0;
            fetched2    <= 1'b0;
        end else begin
            branch_done <= finished;
            fetched1    <= fetch;
            fetched2    <= fetched1;
            pending     <= pending + any_line_start - tx_push;
            if (branch_start) begin
                running     <= 1'b1;
                position    <= 5'd0;
                next_branch <= 9'd0;
            end else begin
                if (finished)
                    running <= 1'b0;
                if (position == 5'd17)
                    position <= 5'd0;
                else
                    position <= position + 5'd1;
                if (fetch)
                    next_branch <= next_branch + 9'd1;
            end
        end
    end

    assign active = rst | running | branch_done;

endmodule
