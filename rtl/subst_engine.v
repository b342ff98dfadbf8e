// ============================================================================
// subst_engine.v : forward and back substitution, six-row rotation
// ============================================================================

module subst_engine (
    input  wire        clk,
    input  wire        rst,

    input  wire        subst_start,
    output reg         subst_done,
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

    output wire        sfma_issue,
    output wire [31:0] sfma_a,
    output wire [31:0] sfma_b,
    output wire [31:0] sfma_c,
    output wire        sfma_bypass_a,
    output wire        sfma_bypass_b,
    output wire        sfma_bypass_c,
    output wire        sfma_negate_a,
    output wire        sfma_negate_c,
    output wire [15:0] sfma_tag,
    input  wire [31:0] sfma_result,
    input  wire        sfma_result_valid,
    input  wire [15:0] sfma_result_tag,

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
    output wire [63:0] vout_data
);

    // result kinds carried in the FMA tag
    localparam [1:0] KIND_ACC = 2'd0;
    localparam [1:0] KIND_Z   = 2'd1;
    localparam [1:0] KIND_X   = 2'd2;

    localparam [31:0] NEG_ZERO = 32'h80000000;

    // ========================================================================
    // Phase control
    // ========================================================================

    reg        running;
    reg        back;
    reg  [7:0] rows_left;
    reg  [6:0] next_row;
    reg  [6:0] look_row;
    reg        look_last;
    reg  [2:0] in_flight;
    reg  [6:0] read_row;
    reg  [7:0] read_left;
    reg        read_wait;
    reg  [6:0] read_wait_row;

    wire       quiet;
    wire       take;
    wire       read_go;

    wire       forward_end = running & ~back & quiet;
    wire       back_end    = running & back & quiet & (read_left == 8'd0) & ~read_wait;
    wire [7:0] last_row    = node_count - 8'd1;

    always @(posedge clk) begin
        if (rst) begin
            running    <= 1'b0;
            back       <= 1'b0;
            subst_done <= 1'b0;
            rows_left  <= 8'd0;
            read_left  <= 8'd0;
        end else begin
            subst_done <= back_end;
            if (subst_start & ~running) begin
                running   <= 1'b1;
                back      <= 1'b0;
                rows_left <= node_count;
            end else if (forward_end) begin
                back      <= 1'b1;
                rows_left <= node_count;
                read_left <= node_count;
            end else if (back_end) begin
                running   <= 1'b0;
            end else begin
                if (take)
                    rows_left <= rows_left - 8'd1;
                if (read_go)
                    read_left <= read_left - 8'd1;
            end
        end
    end

    // next row to hand to a slot, and the table row that gives its address
    always @(posedge clk) begin
        if (subst_start & ~running) begin
            next_row  <= 7'd0;
            look_row  <= 7'd0;
            look_last <= 1'b0;
        end else if (forward_end) begin
            next_row  <= last_row[6:0];
            look_row  <= node_count[6:0];
            look_last <= 1'b1;
        end else if (take & back) begin
            next_row  <= next_row - 7'd1;
            look_row  <= next_row;
            look_last <= 1'b0;
        end else if (take) begin
            next_row  <= next_row + 7'd1;
            look_row  <= next_row + 7'd1;
        end
    end

    // ========================================================================
    // Row table
    // ========================================================================

    wire [6:0]  table_row = running ? look_row : row_raddr;
    wire [10:0] table_start;

    subst_row_table u_row_table (
        .clk        (clk),
        .write      (row_we),
        .write_row  (row_addr),
        .write_data (row_wdata),
        .read_row   (table_row),
        .read_data  (table_start),
        .rt_row     (rt_row),
        .node_count (node_count),
        .lu_end     (lu_end),
        .rt_start   (rt_start),
        .rt_end     (rt_end)
    );

    assign row_rdata = table_start;

    // forward reads a row upwards from its start, back downwards from its end
    wire [11:0] row_end    = look_last ? lu_end : {1'b0, table_start};
    wire [11:0] back_first = row_end - 12'd1;
    wire [10:0] first_addr = back ? back_first[10:0] : table_start;

    // ========================================================================
    // Slot ring
    // ========================================================================

    // Six slots rotate through positions 0 to 5, one step per cycle. A slot
    // decides at position 2 and issues at 3, so its result returns when it
    // reaches position 3 again. An idle slot takes a row at position 0.
    reg        ring_busy   [0:5];
    reg        ring_ending [0:5];
    reg [6:0]  ring_row    [0:5];
    reg [10:0] ring_ptr    [0:5];
    reg        ring_first  [0:5];
    reg        ring_pend   [0:5];
    reg        ring_have   [0:5];
    reg        ring_diag   [0:5];
    reg [38:0] ring_word   [0:5];
    reg [31:0] ring_acc    [0:5];

    // ========================================================================
    // LU reads
    // ========================================================================

    // The slot at position 0 reads the word it needs next. When it needs
    // none, the slot at position 3 reads its next word early, so that a
    // back row's end is seen before its turn and the slot can start the next
    // row in that turn.
    reg         read_at_0;
    reg         read_at_3;

    assign take = ~ring_busy[0] & (rows_left != 8'd0);

    wire        need_0   = take | (ring_busy[0] & ~ring_have[0]);
    wire        need_3   = ring_busy[3] & ~ring_have[3];
    wire        early    = ~need_0 & need_3;
    wire [10:0] read_ptr = take ? first_addr : ring_ptr[0];

    always @(posedge clk) begin
        if (rst) begin
            read_at_0 <= 1'b0;
            read_at_3 <= 1'b0;
        end else begin
            read_at_0 <= need_0;
            read_at_3 <= early;
        end
    end

    // arriving word at positions 1 and 4
    wire [6:0] arrive_column = lu_rdata[38:32];
    wire       diag_1        = arrive_column == ring_row[1];
    wire       diag_4        = arrive_column == ring_row[4];
    wire       end_1         = read_at_0 & back & diag_1 & ~ring_first[1];
    wire       end_4         = read_at_3 & back & diag_4 & ~ring_first[4];

    // ========================================================================
    // Decision (position 2)
    // ========================================================================

    reg  [127:0] final_bits;
    reg          w_valid;
    reg  [6:0]   w_row;
    reg          w_low;
    reg          w_high;
    reg  [31:0]  w_low_value;
    reg  [31:0]  w_high_value;

    wire         wn_valid;
    wire [6:0]   wn_row;
    wire         wn_low;
    wire [31:0]  wn_low_value;

    wire         first2 = ring_first[2];
    wire         pend2  = ring_pend[2];
    wire [38:0]  word2  = ring_word[2];
    wire [6:0]   column = word2[38:32];

    // back rows end on arrival, so a diagonal word here is forward or a row
    // without U entries
    wire entry = ring_busy[2] & ring_have[2] & ~ring_diag[2];
    wire diag  = ring_busy[2] & ring_have[2] & ring_diag[2];
    wire pass  = diag & back;

    // a solution value is final in memory, being written, or about to be
    wire hit_next = wn_valid & wn_low & (wn_row == column);
    wire hit_held = w_valid & w_low & (w_row == column);
    wire ready    = final_bits[column] | hit_next | hit_held;

    wire issue_entry = entry & ready;
    wire issue_now   = issue_entry | diag;

    wire [10:0] ptr_step = back ? ring_ptr[2] - 11'd1 : ring_ptr[2] + 11'd1;

    // issue registers (position 3)
    reg        s3_issue;
    reg        s3_final;
    reg        s3_no_lower;
    reg [1:0]  s3_kind;
    reg [6:0]  s3_row;
    reg [31:0] s3_a;
    reg        s3_negate_a;
    reg        s3_b_memory;
    reg        s3_b_upper;
    reg        s3_bypass_b;
    reg [31:0] s3_b_held;
    reg        s3_c_upper;
    reg        s3_bypass_c;
    reg [31:0] s3_c_held;

    always @(posedge clk) begin
        if (rst) begin
            s3_issue <= 1'b0;
            s3_final <= 1'b0;
        end else begin
            s3_issue <= issue_now;
            s3_final <= diag & ~back & ~first2;
        end
    end

    always @(posedge clk) begin
        s3_no_lower <= diag & ~back & first2;
        s3_kind     <= entry ? KIND_ACC : (back ? KIND_X : KIND_Z);
        s3_row      <= ring_row[2];
        s3_a        <= pass ? 32'd0 : word2[31:0];
        s3_negate_a <= entry | pass;
        s3_b_memory <= entry & ~(hit_next | hit_held);
        s3_b_upper  <= diag & ~back & first2;
        s3_bypass_b <= diag & ~back & ~first2;
        s3_b_held   <= pass ? 32'd0 : (hit_next ? wn_low_value : w_low_value);
        s3_c_upper  <= first2 & (entry | back);
        s3_bypass_c <= entry & ~first2 & pend2;
        s3_c_held   <= diag ? NEG_ZERO : ring_acc[2];
    end

    // ========================================================================
    // Ring shift
    // ========================================================================

    wire [31:0] acc_capture;

    always @(posedge clk) begin
        if (rst) begin
            ring_busy[0]   <= 1'b0;
            ring_busy[1]   <= 1'b0;
            ring_busy[2]   <= 1'b0;
            ring_busy[3]   <= 1'b0;
            ring_busy[4]   <= 1'b0;
            ring_busy[5]   <= 1'b0;
            ring_ending[0] <= 1'b0;
            ring_ending[1] <= 1'b0;
            ring_ending[2] <= 1'b0;
            ring_ending[3] <= 1'b0;
            ring_ending[4] <= 1'b0;
            ring_ending[5] <= 1'b0;
            ring_have[0]   <= 1'b0;
            ring_have[1]   <= 1'b0;
            ring_have[2]   <= 1'b0;
            ring_have[3]   <= 1'b0;
            ring_have[4]   <= 1'b0;
            ring_have[5]   <= 1'b0;
        end else begin
            ring_busy[0]   <= ring_busy[5];
            ring_busy[1]   <= ring_busy[0] | take;
            ring_busy[2]   <= ring_busy[1] & ~end_1;
            ring_busy[3]   <= ring_busy[2] & ~diag;
            ring_busy[4]   <= ring_busy[3];
            ring_busy[5]   <= ring_busy[4] & ~end_4;

            ring_ending[0] <= ring_ending[5];
            ring_ending[1] <= ring_ending[0];
            ring_ending[2] <= ring_ending[1] | end_1;
            ring_ending[3] <= ring_ending[2];
            ring_ending[4] <= 1'b0;
            ring_ending[5] <= end_4;

            ring_have[0]   <= ring_have[5];
            ring_have[1]   <= ring_have[0];
            ring_have[2]   <= read_at_0 ? ~end_1 : ring_have[1];
            ring_have[3]   <= ring_have[2] & ~issue_now;
            ring_have[4]   <= ring_have[3];
            ring_have[5]   <= read_at_3 ? ~end_4 : ring_have[4];
        end
    end

    always @(posedge clk) begin
        ring_row[0]   <= ring_row[5];
        ring_row[1]   <= take ? next_row : ring_row[0];
        ring_row[2]   <= ring_row[1];
        ring_row[3]   <= ring_row[2];
        ring_row[4]   <= ring_row[3];
        ring_row[5]   <= ring_row[4];

        ring_ptr[0]   <= ring_ptr[5];
        ring_ptr[1]   <= read_ptr;
        ring_ptr[2]   <= ring_ptr[1];
        ring_ptr[3]   <= issue_entry ? ptr_step : ring_ptr[2];
        ring_ptr[4]   <= ring_ptr[3];
        ring_ptr[5]   <= ring_ptr[4];

        ring_first[0] <= ring_first[5];
        ring_first[1] <= ring_first[0] | take;
        ring_first[2] <= ring_first[1];
        ring_first[3] <= first2 & ~issue_entry;
        ring_first[4] <= ring_first[3];
        ring_first[5] <= ring_first[4];

        ring_pend[0]  <= ring_pend[5];
        ring_pend[1]  <= ring_pend[0];
        ring_pend[2]  <= ring_pend[1];
        ring_pend[3]  <= issue_entry;
        ring_pend[4]  <= ring_pend[3];
        ring_pend[5]  <= ring_pend[4];

        ring_word[0]  <= ring_word[5];
        ring_word[1]  <= ring_word[0];
        ring_word[2]  <= read_at_0 ? lu_rdata : ring_word[1];
        ring_word[3]  <= ring_word[2];
        ring_word[4]  <= ring_word[3];
        ring_word[5]  <= read_at_3 ? lu_rdata : ring_word[4];

        ring_diag[0]  <= ring_diag[5];
        ring_diag[1]  <= ring_diag[0];
        ring_diag[2]  <= read_at_0 ? diag_1 : ring_diag[1];
        ring_diag[3]  <= ring_diag[2];
        ring_diag[4]  <= ring_diag[3];
        ring_diag[5]  <= read_at_3 ? diag_4 : ring_diag[4];

        ring_acc[0]   <= ring_acc[5];
        ring_acc[1]   <= ring_acc[0];
        ring_acc[2]   <= ring_acc[1];
        ring_acc[3]   <= ring_acc[2];
        ring_acc[4]   <= acc_capture;
        ring_acc[5]   <= ring_acc[4];
    end

    // ========================================================================
    // Issue and results (position 3)
    // ========================================================================

    wire [31:0] upper1 = node1_rdata[63:32];

    assign sfma_issue    = s3_issue;
    assign sfma_a        = s3_a;
    assign sfma_b        = s3_b_memory ? node0_rdata[31:0] : (s3_b_upper ? upper1 : s3_b_held);
    assign sfma_c        = s3_c_upper ? upper1 : s3_c_held;
    assign sfma_bypass_a = 1'b0;
    assign sfma_bypass_b = s3_bypass_b;
    assign sfma_bypass_c = s3_bypass_c;
    assign sfma_negate_a = s3_negate_a;
    assign sfma_negate_c = 1'b0;
    assign sfma_tag      = {6'd0, s3_no_lower, s3_kind, s3_row};

    wire       land          = sfma_result_valid & running;
    wire [1:0] land_kind     = sfma_result_tag[8:7];
    wire [6:0] land_row      = sfma_result_tag[6:0];
    wire       land_no_lower = sfma_result_tag[9];
    wire       land_acc      = land & (land_kind == KIND_ACC);
    wire       land_z        = land & (land_kind == KIND_Z);
    wire       land_x        = land & (land_kind == KIND_X);

    // A row without L entries parks b[i] in its accumulator until z[i]
    // lands, so that y[i] and z[i] go to memory in one write.
    assign acc_capture = s3_no_lower ? upper1 : (land_acc ? sfma_result : ring_acc[3]);

    always @(posedge clk) begin
        if (rst)
            in_flight <= 3'd0;
        else
            in_flight <= in_flight + {2'd0, s3_issue} - {2'd0, land};
    end

    // ========================================================================
    // Node memory writes
    // ========================================================================

    // Every write comes from a result landing, at most one per cycle, so y,
    // z and x never compete for the write port.
    wire   final_now    = s3_final | ring_ending[3];

    assign wn_valid     = final_now | land_z | land_x;
    assign wn_row       = land_row;
    assign wn_low       = final_now | land_x | (land_z & land_no_lower);
    assign wn_low_value = land_z ? ring_acc[3] : sfma_result;

    always @(posedge clk) begin
        if (rst)
            w_valid <= 1'b0;
        else
            w_valid <= wn_valid;
    end

    always @(posedge clk) begin
        w_row        <= wn_row;
        w_low        <= wn_low;
        w_high       <= land_z;
        w_low_value  <= wn_low_value;
        w_high_value <= sfma_result;
    end

    always @(posedge clk) begin
        if ((subst_start & ~running) | forward_end)
            final_bits <= 128'd0;
        else if (w_valid & w_low)
            final_bits[w_row] <= 1'b1;
    end

    // ========================================================================
    // Voltage reader
    // ========================================================================

    wire busy_any   = ring_busy[0] | ring_busy[1] | ring_busy[2]
                    | ring_busy[3] | ring_busy[4] | ring_busy[5];
    wire ending_any = ring_ending[0] | ring_ending[1] | ring_ending[2]
                    | ring_ending[3] | ring_ending[4] | ring_ending[5];

    assign quiet = ~busy_any & ~ending_any & (rows_left == 8'd0) & (in_flight == 3'd0)
                 & ~s3_issue & ~wn_valid & ~w_valid;

    // x is in both memories, so the reader takes whichever read port the
    // slot at position 2 leaves free
    wire upper_read = ring_busy[2] & ring_have[2] & first2;
    wire free_1     = ~upper_read;
    wire free_0     = ~entry;
    wire room_one;
    wire room_two;
    reg  read_wait_1;

    assign read_go = running & back & (read_left != 8'd0) & final_bits[read_row]
                   & (free_1 | free_0) & (read_wait ? room_two : room_one);

    always @(posedge clk) begin
        if (rst)
            read_wait <= 1'b0;
        else
            read_wait <= read_go;
    end

    always @(posedge clk) begin
        read_wait_row <= read_row;
        read_wait_1   <= free_1;
        if (forward_end)
            read_row <= last_row[6:0];
        else if (read_go)
            read_row <= read_row - 7'd1;
    end

    wire [31:0] read_value = read_wait_1 ? node1_rdata[31:0] : node0_rdata[31:0];

    subst_vout_queue u_vout_queue (
        .clk        (clk),
        .rst        (rst),
        .push       (read_wait),
        .push_word  ({read_wait_row, read_value}),
        .room_two   (room_two),
        .room_one   (room_one),
        .vout_valid (vout_valid),
        .vout_ready (vout_ready),
        .vout_data  (vout_data)
    );

    // ========================================================================
    // Memory pins
    // ========================================================================

    assign lu_ce       = need_0 | early;
    assign lu_we       = 1'b0;
    assign lu_addr     = need_0 ? read_ptr : ring_ptr[3];
    assign lu_wdata    = 39'd0;

    assign node0_re    = entry | (read_go & free_0 & ~free_1);
    assign node0_raddr = entry ? column : read_row;
    assign node1_re    = upper_read | (read_go & free_1);
    assign node1_raddr = upper_read ? ring_row[2] : read_row;

    assign node0_we    = w_valid;
    assign node0_waddr = w_row;
    assign node0_wdata = {w_high_value, w_low_value};
    assign node0_wmask = {{32{w_high}}, {32{w_low}}};
    assign node1_we    = w_valid;
    assign node1_waddr = w_row;
    assign node1_wdata = {w_high_value, w_low_value};
    assign node1_wmask = {{32{w_high}}, {32{w_low}}};

    assign active = running | subst_done | vout_valid | row_we;

endmodule
