// ============================================================================
// line_unit.v : line word receive, copy and transmit queue
// ============================================================================

module line_unit (
    input  wire         clk,
    input  wire         rst,

    input  wire         copy_start,
    output reg          copy_done,
    output wire         active,
    input  wire [4:0]   step_slot,
    input  wire [287:0] line_cfg,
    input  wire         line_blocked,

    input  wire         lx_rx_valid,
    output wire         lx_rx_ready,
    input  wire [63:0]  lx_rx_data,

    output wire         lx_tx_valid,
    input  wire         lx_tx_ready,
    output wire [63:0]  lx_tx_data,
    input  wire         tx_push,
    input  wire [63:0]  tx_word,
    output wire         tx_full,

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

    output wire         state_re,
    output wire [7:0]   state_raddr,
    input  wire [63:0]  state_rdata,
    output wire         state_we,
    output wire [7:0]   state_waddr,
    output wire [63:0]  state_wdata
);

    // ========================================================================
    // Receive register
    // ========================================================================

    reg        rx_full;
    reg        rx_retry;
    reg [31:0] rx_value;
    reg [3:0]  rx_end;
    reg [4:0]  rx_slot;

    assign lx_rx_ready = ~rx_full & ~rst;

    wire rx_take = lx_rx_valid & lx_rx_ready;

    always @(posedge clk) begin
        if (rx_take) begin
            rx_value <= lx_rx_data[31:0];
            rx_end   <= lx_rx_data[35:32];
            rx_slot  <= lx_rx_data[40:36];
        end
    end

    // ========================================================================
    // Line memory access
    // ========================================================================

    // Every access is a read followed by a possible write in the next cycle,
    // and a memory takes no other request in between. A cycle with
    // line_blocked high ignores the requests to both memories, so the whole
    // read and write is repeated.

    reg        copy_run;
    reg [15:0] copy_pending;

    reg        rx_read;
    reg        copy_read;
    reg        read_blocked;
    reg [3:0]  copy_end;
    reg [7:0]  copy_branch;

    wire       busy0 = (rx_read & ~rx_end[3]) | (copy_read & ~copy_end[3]);
    wire       busy1 = (rx_read &  rx_end[3]) | (copy_read &  copy_end[3]);

    // Ends are visited in the order 0, 8, 1, 9 .. 7, 15, which alternates
    // the two memories. Copies to different branches commute, so the
    // result is that of ascending order. The next end is chosen a cycle
    // ahead and held in a register, which keeps the search off the memory
    // address paths. An end offered in this round, whether the memory took
    // the read or not, is skipped until every pending end has had its turn,
    // and an end whose word is in flight until its outcome is known.
    integer     cfg_index;
    reg  [15:0] active_ends;

    always @(*) begin
        for (cfg_index = 0; cfg_index < 16; cfg_index = cfg_index + 1)
            active_ends[cfg_index] = line_cfg[cfg_index * 18 + 17];
    end

    reg         candidate_valid;
    reg  [15:0] candidate;
    reg  [3:0]  candidate_end;
    reg  [15:0] visited;
    reg  [15:0] in_flight;

    wire [15:0] pending_ends = copy_start ? active_ends : copy_pending;
    wire [15:0] visit_pending;

    genvar end_index;

    generate
        for (end_index = 0; end_index < 8; end_index = end_index + 1) begin : g_visit
            assign visit_pending[2 * end_index]     = pending_ends[end_index];
            assign visit_pending[2 * end_index + 1] = pending_ends[end_index + 8];
        end
    endgenerate

    wire [3:0]  want_end    = candidate_end;
    wire [17:0] want_cfg    = line_cfg[want_end * 18 +: 18];
    wire        want_copy   = copy_run & candidate_valid;
    wire        want_rx     = rx_full & rx_retry;

    wire        rx_grant    = want_rx & ~(rx_end[3] ? busy1 : busy0);
    wire        copy_grant  = want_copy & ~(want_end[3] ? busy1 : busy0)
                            & ~(rx_grant & (rx_end[3] == want_end[3]));

    wire [15:0] granted      = {16{copy_grant}} & candidate;
    wire [15:0] offered      = {16{candidate_valid}} & candidate;
    wire [15:0] visited_next = copy_start ? 16'b0 : visited | offered;
    wire [15:0] search       = visit_pending & ~visited_next & ~in_flight;
    wire [15:0] first        = search & (~search + 16'd1);
    wire [3:0]  first_visit;

    assign first_visit[0] = |(first & 16'hAAAA);
    assign first_visit[1] = |(first & 16'hCCCC);
    assign first_visit[2] = |(first & 16'hF0F0);
    assign first_visit[3] = |(first & 16'hFF00);

    always @(posedge clk) begin
        candidate     <= first;
        candidate_end <= {first_visit[0], first_visit[3:1]};
        in_flight     <= granted;
    end

    // read results of the previous cycle
    wire [63:0] rx_word     = rx_end[3]   ? line1_rdata : line0_rdata;
    wire [63:0] copy_word   = copy_end[3] ? line1_rdata : line0_rdata;
    wire        rx_store    = rx_read & ~read_blocked & ~rx_word[32] & ~line_blocked;
    wire        copy_clear  = copy_read & ~read_blocked & copy_word[32] & ~line_blocked;

    wire [7:0]  rx_addr     = {rx_slot, rx_end[2:0]};
    wire [7:0]  copy_addr   = {step_slot, copy_end[2:0]};
    wire [7:0]  want_addr   = {step_slot, want_end[2:0]};

    wire        rx_on0      = ~rx_end[3];
    wire        rx_on1      =  rx_end[3];
    wire        copy_on0    = ~copy_end[3];
    wire        copy_on1    =  copy_end[3];
    wire        want_on0    = ~want_end[3];
    wire        want_on1    =  want_end[3];

    wire [63:0] rx_wdata    = {31'b0, 1'b1, rx_value};
    wire [63:0] clear_wdata = {31'b0, 1'b0, copy_word[31:0]};

    // line memory 0
    wire        write0      = (rx_store & rx_on0) | (copy_clear & copy_on0);
    wire        grant_rx0   = rx_grant & rx_on0;
    wire        grant_copy0 = copy_grant & want_on0;

    assign line0_ce    = write0 | grant_rx0 | grant_copy0;
    assign line0_we    = write0;
    assign line0_addr  = (rx_store & rx_on0) ? rx_addr
                       : (copy_clear & copy_on0) ? copy_addr
                       : grant_rx0 ? rx_addr
                       : want_addr;
    assign line0_wdata = (rx_store & rx_on0) ? rx_wdata : clear_wdata;

    // line memory 1
    wire        write1      = (rx_store & rx_on1) | (copy_clear & copy_on1);
    wire        grant_rx1   = rx_grant & rx_on1;
    wire        grant_copy1 = copy_grant & want_on1;

    assign line1_ce    = write1 | grant_rx1 | grant_copy1;
    assign line1_we    = write1;
    assign line1_addr  = (rx_store & rx_on1) ? rx_addr
                       : (copy_clear & copy_on1) ? copy_addr
                       : grant_rx1 ? rx_addr
                       : want_addr;
    assign line1_wdata = (rx_store & rx_on1) ? rx_wdata : clear_wdata;

    // ========================================================================
    // History write
    // ========================================================================

    // The branch state is read with the line word, and its voltage field is
    // written back with the received history.
    assign state_re    = copy_grant;
    assign state_raddr = want_cfg[7:0];
    assign state_we    = copy_clear;
    assign state_waddr = copy_branch;
    assign state_wdata = {copy_word[31:0], state_rdata[31:0]};

    // ========================================================================
    // Sequencing
    // ========================================================================

    // A word that found its slot full waits until a copy clears a flag or
    // the host touches a line memory.
    wire rx_wake = copy_clear | line_blocked;

    always @(posedge clk) begin
        copy_end    <= want_end;
        copy_branch <= want_cfg[7:0];
    end

    always @(posedge clk) begin
        if (rst) begin
            rx_full         <= 1'b0;
            rx_retry        <= 1'b0;
            rx_read         <= 1'b0;
            copy_read       <= 1'b0;
            read_blocked    <= 1'b0;
            copy_run        <= 1'b0;
            copy_done       <= 1'b0;
            copy_pending    <= 16'b0;
            candidate_valid <= 1'b0;
            visited         <= 16'b0;
        end else begin
            rx_read         <= rx_grant;
            copy_read       <= copy_grant;
            read_blocked    <= line_blocked;
            candidate_valid <= (search != 16'b0) & (copy_start | copy_run);
            visited         <= (search == 16'b0) ? 16'b0 : visited_next;

            // receive register
            if (rx_take)
                rx_full <= 1'b1;
            else if (rx_store)
                rx_full <= 1'b0;
            rx_retry <= (lx_rx_valid & ~rx_full) | rx_wake | (rx_retry & ~rx_grant)
                      | (rx_read & read_blocked);

            // copy
            copy_done <= copy_run & (copy_pending == 16'b0) & ~copy_read;
            if (copy_start) begin
                copy_run     <= 1'b1;
                copy_pending <= active_ends;
            end else begin
                if (copy_run & (copy_pending == 16'b0) & ~copy_read)
                    copy_run <= 1'b0;
                if (copy_clear)
                    copy_pending <= copy_pending & ~(16'b1 << copy_end);
            end
        end
    end

    // ========================================================================
    // Transmit queue
    // ========================================================================

    // The head word always sits in entry 0, so the port is driven straight
    // from a register.
    reg [40:0] tx_entry0;
    reg [40:0] tx_entry1;
    reg [40:0] tx_entry2;
    reg [40:0] tx_entry3;
    reg [2:0]  tx_count;

    wire tx_take = lx_tx_valid & lx_tx_ready;
    wire tx_put  = tx_push & ~tx_full;

    assign lx_tx_valid = (tx_count != 3'd0) & ~rst;
    assign lx_tx_data  = {23'b0, tx_entry0};
    assign tx_full     = tx_count[2];

    // place of a pushed word once this cycle's departure is counted
    wire [2:0] tx_place = tx_count - {2'b00, tx_take};

    always @(posedge clk) begin
        if (tx_put & (tx_place == 3'd0))
            tx_entry0 <= tx_word[40:0];
        else if (tx_take)
            tx_entry0 <= tx_entry1;

        if (tx_put & (tx_place == 3'd1))
            tx_entry1 <= tx_word[40:0];
        else if (tx_take)
            tx_entry1 <= tx_entry2;

        if (tx_put & (tx_place == 3'd2))
            tx_entry2 <= tx_word[40:0];
        else if (tx_take)
            tx_entry2 <= tx_entry3;

        if (tx_put & (tx_place == 3'd3))
            tx_entry3 <= tx_word[40:0];
    end

    always @(posedge clk) begin
        if (rst)
            tx_count <= 3'd0;
        else
            tx_count <= tx_count + {2'b00, tx_put} - {2'b00, tx_take};
    end

    // ========================================================================
    // Activity
    // ========================================================================

    assign active = rst | copy_run | copy_done | rx_full | rx_read | (tx_count != 3'd0)
                  | lx_rx_valid | tx_push;

endmodule
