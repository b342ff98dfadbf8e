// ============================================================================
// refactor_seq.v : trailing-block refactorization sequencer
// ============================================================================

module refactor_seq (
    input  wire         clk,
    input  wire         rst,

    input  wire         refac_start,
    output reg          refac_done,
    output wire         active,
    input  wire [7:0]   node_count,
    input  wire [6:0]   refac_row,
    input  wire [31:0]  sw_sampled,

    output wire [6:0]   rt_row,
    input  wire [10:0]  rt_start,
    input  wire [10:0]  rt_end,

    output wire         rfma_issue,
    output wire [31:0]  rfma_a,
    output wire [31:0]  rfma_b,
    output wire [31:0]  rfma_c,
    output wire         rfma_bypass_a,
    output wire         rfma_bypass_b,
    output wire         rfma_bypass_c,
    output wire         rfma_negate_a,
    output wire         rfma_negate_c,
    output wire [15:0]  rfma_tag,
    input  wire [31:0]  rfma_result,
    input  wire         rfma_result_valid,
    input  wire [15:0]  rfma_result_tag,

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
    output wire [63:0]  node1_wmask
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam [31:0] ONE        = 32'h3F800000;
    localparam [31:0] MINUS_ZERO = 32'h80000000;
    localparam [63:0] MASK_WORK  = 64'h00000000_FFFFFFFF;
    localparam [63:0] MASK_RECIP = 64'hFFFFFFFF_00000000;

    localparam [1:0]  OP_UPDATE  = 2'd0;
    localparam [1:0]  OP_PATCH   = 2'd1;
    localparam [1:0]  OP_END     = 2'd2;

    localparam [1:0]  TAG_LIST   = 2'd1;
    localparam [1:0]  TAG_CHAIN  = 2'd2;
    localparam [1:0]  TAG_STORE  = 2'd3;

    localparam [1:0]  SRC_LIST   = 2'd0;
    localparam [1:0]  SRC_STORE  = 2'd1;
    localparam [1:0]  SRC_CHAIN  = 2'd2;

    // ------------------------------------------------------------------------
    // Run control and row pointers
    // ------------------------------------------------------------------------

    reg        busy;
    reg  [7:0] list_row;
    reg  [7:0] store_row;
    reg  [7:0] retired_rows;
    reg  [7:0] stored_rows;
    reg  [1:0] recip_written;

    wire [7:0] copied_rows;
    wire       list_slot   = list_row[0];
    wire       store_slot  = store_row[0];
    wire       retire_slot = retired_rows[0];

    // ------------------------------------------------------------------------
    // Issue records
    // ------------------------------------------------------------------------

    // Decision in cycle D, operand load in D+1, issue in D+2, result in D+8
    // and the memory write in D+9. A list operation writes its work-row
    // column, and the scoreboard compares that column against every older
    // operation that has not yet reached its result. The result on the FMA
    // pins belongs to the operation issued six cycles earlier, so every
    // decision about it is taken from the history, and the pins feed data
    // multiplexers only.
    reg        load_write;
    reg        load_slot;
    reg [6:0]  load_column;
    reg        issue_write;
    reg        issue_slot;
    reg [6:0]  issue_column;
    reg        issue_lu;
    reg        issue_recip;
    reg [5:0]  hist_write;
    reg [5:0]  hist_slot;
    reg [41:0] hist_column;
    reg [4:0]  hist_lu;
    reg [5:0]  hist_recip;

    // ------------------------------------------------------------------------
    // Sub-units
    // ------------------------------------------------------------------------

    wire        head_valid;
    wire [1:0]  head_type;
    wire [6:0]  head_column;
    wire [6:0]  head_pivot;
    wire [31:0] head_value;
    wire        head_negate;
    wire        ahead_valid;
    wire [6:0]  ahead_pivot;
    wire        list_pop;
    wire        fetch_lu_read;
    wire [10:0] fetch_lu_addr;

    wire        copy_ybase_read;
    wire [10:0] copy_ybase_addr;
    wire        copy_write;
    wire        copy_slot;
    wire [6:0]  copy_column;
    wire [31:0] copy_value;
    wire [10:0] range_start;
    wire [10:0] range_end;

    wire        column_ybase_read;
    wire [10:0] column_ybase_addr;
    wire        column_valid;
    wire [6:0]  column_head;
    wire [10:0] column_addr;
    wire        column_last;
    wire        column_pop;

    reg         wb_lu;
    reg  [10:0] wb_addr;
    reg  [6:0]  wb_column;
    reg  [31:0] wb_value;

    refac_fetch u_fetch (
        .clk           (clk),
        .rst           (rst),
        .start         (refac_start),
        .enable        (busy),
        .first_row     (refac_row),
        .copied_rows   (copied_rows),
        .stored_rows   (stored_rows),
        .lu_busy       (wb_lu),
        .lu_busy_later (hist_lu[4]),
        .store_addr    (wb_addr),
        .store_word    (lu_wdata),
        .sw_sampled    (sw_sampled),
        .elim_ce       (elim_ce),
        .elim_addr     (elim_addr),
        .elim_rdata    (elim_rdata),
        .lu_read       (fetch_lu_read),
        .lu_read_addr  (fetch_lu_addr),
        .lu_rdata      (lu_rdata),
        .coef_ce       (coef_ce),
        .coef_addr     (coef_addr),
        .coef_rdata    (coef_rdata),
        .pop           (list_pop),
        .head_valid    (head_valid),
        .head_type     (head_type),
        .head_column   (head_column),
        .head_pivot    (head_pivot),
        .head_value    (head_value),
        .head_negate   (head_negate),
        .ahead_valid   (ahead_valid),
        .ahead_pivot   (ahead_pivot)
    );

    refac_copy u_copy (
        .clk           (clk),
        .rst           (rst),
        .start         (refac_start),
        .enable        (busy),
        .first_row     (refac_row),
        .node_count    (node_count),
        .retired_rows  (retired_rows),
        .ybase_free    (!column_ybase_read),
        .write_blocked (hist_recip[4]),
        .rt_row        (rt_row),
        .rt_start      (rt_start),
        .rt_end        (rt_end),
        .ybase_read    (copy_ybase_read),
        .ybase_addr    (copy_ybase_addr),
        .ybase_rdata   (ybase_rdata),
        .copied_rows   (copied_rows),
        .write_valid   (copy_write),
        .write_slot    (copy_slot),
        .write_column  (copy_column),
        .write_value   (copy_value),
        .range_slot    (store_slot),
        .range_start   (range_start),
        .range_end     (range_end)
    );

    refac_colq u_colq (
        .clk           (clk),
        .rst           (rst),
        .start         (refac_start),
        .enable        (busy),
        .range_ready   (store_row < copied_rows),
        .range_start   (range_start),
        .range_end     (range_end),
        .ybase_read    (column_ybase_read),
        .ybase_addr    (column_ybase_addr),
        .ybase_rdata   (ybase_rdata),
        .pop           (column_pop),
        .head_valid    (column_valid),
        .head_column   (column_head),
        .head_addr     (column_addr),
        .head_last     (column_last)
    );

    assign ybase_ce    = column_ybase_read || copy_ybase_read;
    assign ybase_we    = 1'b0;
    assign ybase_addr  = column_ybase_read ? column_ybase_addr : copy_ybase_addr;
    assign ybase_wdata = 39'd0;
    assign elim_we     = 1'b0;
    assign elim_wdata  = 39'd0;
    assign coef_we     = 1'b0;
    assign coef_wdata  = 128'd0;

    // ------------------------------------------------------------------------
    // Pivot chains, one per slot
    // ------------------------------------------------------------------------

    wire [1:0]  result_kind = rfma_result_tag[15:14];
    wire        result_slot = rfma_result_tag[13];
    wire        result_last = rfma_result_tag[12];
    wire [10:0] result_low  = rfma_result_tag[10:0];
    wire        result_list  = rfma_result_valid && result_kind == TAG_LIST;
    wire        result_chain = rfma_result_valid && result_kind == TAG_CHAIN;
    wire        result_store = rfma_result_valid && result_kind == TAG_STORE;

    wire [1:0]  chain_request;
    wire [1:0]  chain_started;
    wire [3:0]  chain_step;
    wire [1:0]  chain_age_six;
    wire [1:0]  chain_age_ok;
    wire [1:0]  chain_recip;
    wire [13:0] chain_row;
    wire [63:0] chain_pivot;
    wire [63:0] chain_x;
    wire [63:0] chain_r;
    wire [1:0]  chain_clear;
    wire [1:0]  chain_start;
    wire [1:0]  chain_grant;
    wire [1:0]  chain_load;
    wire [31:0] forward_value;
    wire [31:0] seed_value;

    // The seed is formed as the pivot is loaded, so the first Newton step can
    // issue in the next cycle.
    recip_seed u_seed (
        .pivot (forward_value),
        .seed  (seed_value)
    );

    genvar slot;
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : chain
            refac_chain u_chain (
                .clk           (clk),
                .rst           (rst),
                .clear         (chain_clear[slot]),
                .start         (chain_start[slot]),
                .start_row     (list_row[6:0]),
                .grant         (chain_grant[slot]),
                .load_pivot    (chain_load[slot]),
                .pivot_value   (forward_value),
                .seed_value    (seed_value),
                .take_x        (result_chain && result_slot == slot && result_low[1:0] == 2'd1),
                .take_r        (hist_recip[5] && hist_slot[5] == slot),
                .result        (rfma_result),
                .request       (chain_request[slot]),
                .started       (chain_started[slot]),
                .step          (chain_step[slot * 2 +: 2]),
                .age_six       (chain_age_six[slot]),
                .age_ok        (chain_age_ok[slot]),
                .recip_granted (chain_recip[slot]),
                .row           (chain_row[slot * 7 +: 7]),
                .pivot         (chain_pivot[slot * 32 +: 32]),
                .x             (chain_x[slot * 32 +: 32]),
                .r_next        (chain_r[slot * 32 +: 32])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Scoreboard on the queue head
    // ------------------------------------------------------------------------

    reg  [5:0] match_column;
    reg  [5:0] match_pivot;
    integer    age;

    // Bit 0 is the operation in load, bit 1 the one in issue, bits 2 to 5 the
    // operations issued one to four cycles ago.
    always @(*) begin
        match_column[0] = load_write && load_slot == list_slot && load_column == head_column;
        match_pivot[0]  = load_write && load_slot == list_slot && load_column == head_pivot;
        match_column[1] = issue_write && issue_slot == list_slot && issue_column == head_column;
        match_pivot[1]  = issue_write && issue_slot == list_slot && issue_column == head_pivot;
        for (age = 0; age < 4; age = age + 1) begin
            match_column[age + 2] = hist_write[age] && hist_slot[age] == list_slot &&
                                    hist_column[age * 7 +: 7] == head_column;
            match_pivot[age + 2]  = hist_write[age] && hist_slot[age] == list_slot &&
                                    hist_column[age * 7 +: 7] == head_pivot;
        end
    end

    // ------------------------------------------------------------------------
    // Multiplier register
    // ------------------------------------------------------------------------

    // The multiplier w[k] of an update run is read once and then follows
    // every result written to its column, so a patch of column k in the
    // middle of a run still reaches the later updates.
    reg        mult_valid;
    reg [6:0]  mult_column;
    reg [31:0] mult_value;
    reg        load_mult;

    wire mult_snoop = hist_write[5] && hist_slot[5] == list_slot && hist_column[41:35] == mult_column;
    wire [31:0] mult_next = load_mult ? forward_value : mult_snoop ? rfma_result : mult_value;

    always @(posedge clk) begin
        mult_value <= mult_next;
    end

    // ------------------------------------------------------------------------
    // Issue decision
    // ------------------------------------------------------------------------

    wire head_update = head_valid && head_type == OP_UPDATE;
    wire head_patch  = head_valid && head_type == OP_PATCH;
    wire head_end    = head_valid && head_type == OP_END;

    wire column_stall  = |match_column[4:0];
    wire pivot_stall   = |match_pivot[4:0];
    wire column_bypass = match_column[5];
    wire pivot_bypass  = match_pivot[5];

    wire need_mult     = head_update && !(mult_valid && mult_column == head_pivot);
    wire mult_ahead    = ahead_valid && !(mult_valid && mult_column == ahead_pivot);
    wire load_new_mult = need_mult || mult_ahead;
    wire list_ready    = (head_update && !need_mult && !column_stall && !pivot_stall) ||
                         (head_patch && !column_stall);
    wire list_pivot    = head_end && !(|match_column);

    // A store word is L, diagonal or U by its column against the row. An L
    // word needs r of its column in the node memory, which holds once that
    // row has retired. The diagonal goes through the FMA as r times one,
    // which returns r unchanged for every value the FMA can produce, so all
    // writes of a row leave in order.
    wire [7:0] column_wide = {1'b0, column_head};
    wire store_lower  = column_wide < store_row;
    wire store_diag   = column_wide == store_row;
    wire store_open   = busy && column_valid && chain_recip[store_slot];
    wire store_ready  = store_open && (store_lower ? column_wide < retired_rows : chain_age_ok[store_slot]);

    // A pivot read takes the first Newton step along, with the pivot and its
    // seed straight from the load stage, unless a chain step holds the slot.
    // The first step then issues in the next cycle, which that chain leaves
    // free. A begun chain also goes ahead of a first step, so two chains
    // never fall into the same phase, and steps one to three each issue
    // exactly six cycles after the step before and take it from the bypass.
    wire [1:0] chain_running = chain_request & chain_started;
    wire grant_chain0 = chain_request[0] && !chain_running[1];
    wire grant_chain1 = chain_request[1] && !grant_chain0;
    wire grant_chain  = grant_chain0 || grant_chain1;
    wire grant_fused  = list_pivot && !grant_chain;
    wire grant_store  = store_ready && !grant_chain && !grant_fused;
    wire grant_list   = list_ready && !grant_chain && !store_ready;
    wire grant_any    = grant_chain || grant_store || grant_list || grant_fused;
    wire chain_slot   = grant_fused ? list_slot : grant_chain1;

    assign chain_grant = {grant_chain1 || (grant_fused && list_slot),
                          grant_chain0 || (grant_fused && !list_slot)};
    assign column_pop  = grant_store;
    assign list_pop    = grant_list || list_pivot;
    assign chain_start = {list_pivot && list_slot, list_pivot && !list_slot};

    wire [6:0] list_read_column = !head_valid ? ahead_pivot : need_mult ? head_pivot : head_column;

    // ------------------------------------------------------------------------
    // Operand load stage
    // ------------------------------------------------------------------------

    reg        load_valid;
    reg [1:0]  load_source;
    reg        load_update;
    reg        load_pivot;
    reg [31:0] load_value;
    reg        load_negate;
    reg        load_bypass_column;
    reg        load_bypass_pivot;
    reg        load_store_lower;
    reg        load_store_diag;
    reg        load_store_slot;
    reg        load_store_bypass;
    reg [6:0]  load_store_column;
    reg [10:0] load_store_addr;
    reg        load_store_last;
    reg        load_chain_slot;
    reg [1:0]  load_chain_step;
    reg        load_fused;

    always @(posedge clk) begin
        if (rst || refac_start) begin
            load_valid  <= 1'b0;
            load_write  <= 1'b0;
            load_mult   <= 1'b0;
            load_pivot  <= 1'b0;
            load_fused  <= 1'b0;
        end else begin
            load_valid  <= grant_any;
            load_write  <= grant_list;
            load_mult   <= load_new_mult;
            load_pivot  <= list_pivot;
            load_fused  <= grant_fused;
        end
    end

    always @(posedge clk) begin
        load_source        <= grant_chain || grant_fused ? SRC_CHAIN : grant_store ? SRC_STORE : SRC_LIST;
        load_slot          <= list_slot;
        load_column        <= list_read_column;
        load_update        <= head_type == OP_UPDATE;
        load_value         <= head_value;
        load_negate        <= head_negate;
        load_bypass_column <= column_bypass;
        load_bypass_pivot  <= pivot_bypass;
        load_store_lower   <= store_lower;
        load_store_diag    <= store_diag;
        load_store_slot    <= store_slot;
        load_store_bypass  <= chain_age_six[store_slot];
        load_store_column  <= column_head;
        load_store_addr    <= column_addr;
        load_store_last    <= column_last;
        load_chain_slot    <= chain_slot;
        load_chain_step    <= grant_fused ? 2'd0 : chain_step[chain_slot * 2 +: 2];
    end

    // Forwarding for a work-row read: the result on the FMA pins, then the
    // two write-back registers, then the node memory.
    reg        wb_node;
    reg        wb_recip;
    reg        wb_slot;
    reg        wb_last;
    reg        old_node;
    reg        old_slot;
    reg [6:0]  old_column;
    reg [31:0] old_value;

    wire [63:0] list_rdata  = load_slot ? node1_rdata : node0_rdata;
    wire [63:0] store_rdata = load_store_slot ? node1_rdata : node0_rdata;
    wire hit_result = hist_write[5] && hist_slot[5] == load_slot && hist_column[41:35] == load_column;
    wire hit_wb     = wb_node && wb_slot == load_slot && wb_column == load_column;
    wire hit_old    = old_node && old_slot == load_slot && old_column == load_column;

    assign forward_value = hit_result ? rfma_result :
                           hit_wb     ? wb_value :
                           hit_old    ? old_value : list_rdata[31:0];

    assign chain_load = {load_pivot && load_slot, load_pivot && !load_slot};

    // Operands of the operation in load
    wire [31:0] chain_pivot_sel = load_fused ? forward_value : chain_pivot[load_chain_slot * 32 +: 32];
    wire [31:0] chain_x_sel     = load_fused ? seed_value : chain_x[load_chain_slot * 32 +: 32];
    wire [31:0] store_r_sel     = chain_r[load_store_slot * 32 +: 32];
    wire        chain_even      = !load_chain_step[0];

    reg  [31:0] next_a;
    reg  [31:0] next_b;
    reg  [31:0] next_c;
    reg         next_bypass_a;
    reg         next_bypass_b;
    reg         next_bypass_c;
    reg         next_negate_a;
    reg         next_negate_c;
    reg  [15:0] next_tag;
    reg         next_lu;
    reg         next_recip;
    reg         next_slot;
    reg  [6:0]  next_column;

    always @(*) begin
        next_bypass_a = 1'b0;
        next_bypass_b = 1'b0;
        next_bypass_c = 1'b0;
        next_negate_a = 1'b0;
        next_negate_c = 1'b0;
        next_lu       = 1'b0;
        next_recip    = 1'b0;
        next_slot     = load_slot;
        next_column   = load_column;
        case (load_source)
            SRC_CHAIN: begin
                // e = fma(-d, x, 1.0) on even steps, x' = fma(x, e, x) on odd
                next_a        = chain_even ? chain_pivot_sel : chain_x_sel;
                next_b        = chain_x_sel;
                next_c        = chain_even ? ONE : chain_x_sel;
                next_negate_a = chain_even;
                next_bypass_b = load_chain_step != 2'd0;
                next_recip    = load_chain_step == 2'd3;
                next_slot     = load_chain_slot;
                next_tag      = {TAG_CHAIN, load_chain_slot, 11'd0, load_chain_step};
            end
            SRC_STORE: begin
                next_a        = load_store_diag ? ONE : store_rdata[31:0];
                next_b        = load_store_lower ? store_rdata[63:32] : store_r_sel;
                next_c        = MINUS_ZERO;
                next_bypass_b = !load_store_lower && load_store_bypass;
                next_lu       = 1'b1;
                next_slot     = load_store_slot;
                next_column   = load_store_column;
                next_tag      = {TAG_STORE, load_store_slot, load_store_last, 1'b0, load_store_addr};
            end
            default: begin
                if (load_update) begin
                    next_a        = mult_next;
                    next_b        = load_value;
                    next_c        = forward_value;
                    next_negate_a = 1'b1;
                    next_bypass_a = load_bypass_pivot;
                    next_bypass_c = load_bypass_column;
                end else begin
                    next_a        = forward_value;
                    next_b        = ONE;
                    next_c        = load_value;
                    next_negate_c = load_negate;
                    next_bypass_a = load_bypass_column;
                end
                next_tag = {TAG_LIST, load_slot, 6'd0, load_column};
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Issue stage
    // ------------------------------------------------------------------------

    reg        issue_valid;
    reg [31:0] issue_a;
    reg [31:0] issue_b;
    reg [31:0] issue_c;
    reg        issue_bypass_a;
    reg        issue_bypass_b;
    reg        issue_bypass_c;
    reg        issue_negate_a;
    reg        issue_negate_c;
    reg [15:0] issue_tag;

    always @(posedge clk) begin
        if (rst || refac_start) begin
            issue_valid    <= 1'b0;
            issue_write    <= 1'b0;
            issue_lu       <= 1'b0;
            issue_recip    <= 1'b0;
        end else begin
            issue_valid    <= load_valid;
            issue_write    <= load_valid && load_write;
            issue_lu       <= load_valid && next_lu;
            issue_recip    <= load_valid && next_recip;
        end
    end

    always @(posedge clk) begin
        issue_a        <= next_a;
        issue_b        <= next_b;
        issue_c        <= next_c;
        issue_bypass_a <= next_bypass_a;
        issue_bypass_b <= next_bypass_b;
        issue_bypass_c <= next_bypass_c;
        issue_negate_a <= next_negate_a;
        issue_negate_c <= next_negate_c;
        issue_tag      <= next_tag;
        issue_slot     <= next_slot;
        issue_column   <= next_column;
    end

    assign rfma_issue    = issue_valid;
    assign rfma_a        = issue_a;
    assign rfma_b        = issue_b;
    assign rfma_c        = issue_c;
    assign rfma_bypass_a = issue_bypass_a;
    assign rfma_bypass_b = issue_bypass_b;
    assign rfma_bypass_c = issue_bypass_c;
    assign rfma_negate_a = issue_negate_a;
    assign rfma_negate_c = issue_negate_c;
    assign rfma_tag      = issue_tag;

    // ------------------------------------------------------------------------
    // Issue history, one to six cycles back
    // ------------------------------------------------------------------------

    // The scoreboard looks four cycles back, the lu and reciprocal writes are
    // foreseen five cycles back, and the result on the pins is described six
    // cycles back.

    always @(posedge clk) begin
        if (rst || refac_start) begin
            hist_write <= 6'd0;
            hist_lu    <= 5'd0;
            hist_recip <= 6'd0;
        end else begin
            hist_write <= {hist_write[4:0], issue_write};
            hist_lu    <= {hist_lu[3:0], issue_lu};
            hist_recip <= {hist_recip[4:0], issue_recip};
        end
    end

    always @(posedge clk) begin
        hist_slot   <= {hist_slot[4:0], issue_slot};
        hist_column <= {hist_column[34:0], issue_column};
    end

    // ------------------------------------------------------------------------
    // Write-back
    // ------------------------------------------------------------------------

    // A store result takes its column from the history, a reciprocal its row
    // from the chain of its slot.
    wire [6:0] result_row    = chain_row[result_slot * 7 +: 7];
    wire       result_recip  = result_chain && result_low[1:0] == 2'd3;
    wire [6:0] result_column = result_list ? result_low[6:0] :
                               result_store ? hist_column[41:35] : result_row;

    always @(posedge clk) begin
        if (rst || refac_start) begin
            wb_node  <= 1'b0;
            wb_recip <= 1'b0;
            wb_lu    <= 1'b0;
            old_node <= 1'b0;
        end else begin
            wb_node  <= result_list;
            wb_recip <= result_recip;
            wb_lu    <= result_store;
            old_node <= wb_node;
        end
    end

    always @(posedge clk) begin
        wb_slot    <= result_slot;
        wb_column  <= result_column;
        wb_addr    <= result_low;
        wb_last    <= result_last;
        wb_value   <= rfma_result;
        old_slot   <= wb_slot;
        old_column <= wb_column;
        old_value  <= wb_value;
    end

    assign lu_ce    = wb_lu || fetch_lu_read;
    assign lu_we    = wb_lu;
    assign lu_addr  = wb_lu ? wb_addr : fetch_lu_addr;
    assign lu_wdata = {wb_column, wb_value};

    // ------------------------------------------------------------------------
    // Node memories
    // ------------------------------------------------------------------------

    // Slot s keeps its work row in the low half of node memory s. Both
    // memories keep every reciprocal in the high half, so a store of an L
    // word reads w[c] and r_c in one word. An open store owns the read port
    // of its slot, because the list row can already point at the row two
    // ahead, which shares that slot but is not yet copied.
    wire wb_to0 = (wb_node && !wb_slot) || wb_recip;
    wire wb_to1 = (wb_node && wb_slot) || wb_recip;

    assign node0_re    = busy;
    assign node0_raddr = store_open && !store_slot ? column_head : list_read_column;
    assign node0_we    = wb_to0 || (copy_write && !copy_slot);
    assign node0_waddr = wb_to0 ? wb_column : copy_column;
    assign node0_wdata = wb_to0 ? {wb_value, wb_value} : {copy_value, copy_value};
    assign node0_wmask = wb_recip ? MASK_RECIP : MASK_WORK;

    assign node1_re    = busy;
    assign node1_raddr = store_open && store_slot ? column_head : list_read_column;
    assign node1_we    = wb_to1 || (copy_write && copy_slot);
    assign node1_waddr = wb_to1 ? wb_column : copy_column;
    assign node1_wdata = wb_to1 ? {wb_value, wb_value} : {copy_value, copy_value};
    assign node1_wmask = wb_recip ? MASK_RECIP : MASK_WORK;

    // ------------------------------------------------------------------------
    // Row progress and completion
    // ------------------------------------------------------------------------

    wire retire = busy && retired_rows < store_row && recip_written[retire_slot];

    assign chain_clear = {2{rst || refac_start}} |
                         {retire && retire_slot, retire && !retire_slot};

    always @(posedge clk) begin
        if (rst) begin
            busy          <= 1'b0;
            refac_done    <= 1'b0;
            list_row      <= 8'd0;
            store_row     <= 8'd0;
            retired_rows  <= 8'd0;
            stored_rows   <= 8'd0;
            mult_valid    <= 1'b0;
            recip_written <= 2'b00;
        end else if (refac_start) begin
            busy          <= 1'b1;
            refac_done    <= 1'b0;
            list_row      <= {1'b0, refac_row};
            store_row     <= {1'b0, refac_row};
            retired_rows  <= {1'b0, refac_row};
            stored_rows   <= {1'b0, refac_row};
            mult_valid    <= 1'b0;
            recip_written <= 2'b00;
        end else begin
            refac_done <= busy && stored_rows >= node_count;
            if (stored_rows >= node_count) begin
                busy <= 1'b0;
            end
            if (list_pivot) begin
                list_row   <= list_row + 8'd1;
                mult_valid <= 1'b0;
            end else if (load_new_mult) begin
                mult_valid <= 1'b1;
            end
            if (grant_store && column_last) begin
                store_row <= store_row + 8'd1;
            end
            if (retire) begin
                retired_rows <= retired_rows + 8'd1;
            end
            if (wb_lu && wb_last) begin
                stored_rows <= stored_rows + 8'd1;
            end
            if (wb_recip) begin
                recip_written[wb_slot] <= 1'b1;
            end
            if (retire) begin
                recip_written[retire_slot] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (load_new_mult) begin
            mult_column <= list_read_column;
        end
    end

    assign active = busy || refac_done;

endmodule
