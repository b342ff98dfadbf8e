// ============================================================================
// refac_fetch.v : elimination list reader and operation queue
// ============================================================================

module refac_fetch (
    input  wire         clk,
    input  wire         rst,
    input  wire         start,
    input  wire         enable,
    input  wire [6:0]   first_row,
    input  wire [7:0]   copied_rows,
    input  wire [7:0]   stored_rows,
    input  wire         lu_busy,
    input  wire         lu_busy_later,
    input  wire [10:0]  store_addr,
    input  wire [38:0]  store_word,
    input  wire [31:0]  sw_sampled,
    output wire         elim_ce,
    output wire [10:0]  elim_addr,
    input  wire [38:0]  elim_rdata,
    output wire         lu_read,
    output wire [10:0]  lu_read_addr,
    input  wire [38:0]  lu_rdata,
    output wire         coef_ce,
    output wire [7:0]   coef_addr,
    input  wire [127:0] coef_rdata,
    input  wire         pop,
    output wire         head_valid,
    output wire [1:0]   head_type,
    output wire [6:0]   head_column,
    output wire [6:0]   head_pivot,
    output wire [31:0]  head_value,
    output wire         head_negate,
    output wire         ahead_valid,
    output wire [6:0]   ahead_pivot
);

    localparam [1:0] OP_UPDATE = 2'd0;
    localparam [1:0] OP_PATCH  = 2'd1;
    localparam [1:0] OP_END    = 2'd2;
    localparam       DEPTH     = 5;

    // ------------------------------------------------------------------------
    // Word in decode
    // ------------------------------------------------------------------------

    reg        fetch_valid;
    reg [10:0] fetch_addr;
    reg        word_valid;
    reg [38:0] word;
    reg [10:0] next_addr;
    reg [7:0]  list_row;

    wire [1:0] word_op     = word[38:37];
    wire [6:0] word_node   = word[6:0];
    wire       word_update = word_op == OP_UPDATE;
    wire       word_patch  = word_op == OP_PATCH;
    wire       word_end    = word_op[1];

    // An update reads row k of u_lu_mem, so it waits until that row is
    // stored, and it yields the port to a store write. A store write of the
    // very word it needs is taken instead of the read.
    wire row_ready   = list_row < copied_rows;
    wire store_hit   = lu_busy && store_addr == word[36:26];
    wire pivot_wait  = word_update && !store_hit && ({1'b0, word_node} >= stored_rows || lu_busy);
    wire word_hold   = word_valid && (!row_ready || pivot_wait);
    wire word_go     = word_valid && !word_hold;

    // ------------------------------------------------------------------------
    // Queue credit and list read
    // ------------------------------------------------------------------------

    reg        decode_valid;
    reg [2:0]  queue_count;

    wire [2:0] in_flight = {2'b00, fetch_valid} + {2'b00, word_valid} + {2'b00, decode_valid} + queue_count;
    wire       launch    = enable && !word_hold && !lu_busy_later && in_flight < DEPTH;

    assign elim_ce   = launch;
    assign elim_addr = next_addr;

    // A held word drops the word arriving behind it, and the pointer steps
    // back to fetch that word again.
    always @(posedge clk) begin
        if (rst || start) begin
            fetch_valid <= 1'b0;
            word_valid  <= 1'b0;
            next_addr   <= 11'd0;
            list_row    <= {1'b0, first_row};
        end else begin
            fetch_valid <= launch;
            if (launch) begin
                next_addr <= next_addr + 11'd1;
            end else if (word_hold && fetch_valid) begin
                next_addr <= fetch_addr;
            end
            if (!word_hold) begin
                word_valid <= fetch_valid;
            end
            if (word_go && word_end) begin
                list_row <= list_row + 8'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (launch) begin
            fetch_addr <= next_addr;
        end
        if (!word_hold) begin
            word <= elim_rdata;
        end
    end

    assign lu_read      = word_go && word_update && !store_hit;
    assign lu_read_addr = word[36:26];
    assign coef_ce      = word_go && word_patch;
    assign coef_addr    = word[25:18];

    // ------------------------------------------------------------------------
    // Operand decode
    // ------------------------------------------------------------------------

    reg [1:0]  decode_type;
    reg [6:0]  decode_node;
    reg        decode_negate;
    reg [6:0]  decode_row;
    reg        decode_hit;
    reg [38:0] decode_store;

    always @(posedge clk) begin
        if (rst || start) begin
            decode_valid <= 1'b0;
        end else begin
            decode_valid <= word_go;
        end
    end

    always @(posedge clk) begin
        if (word_go) begin
            decode_type   <= word_end ? OP_END : word_op;
            decode_node   <= word_node;
            decode_negate <= word[7];
            decode_row    <= list_row[6:0];
            decode_hit    <= store_hit;
            decode_store  <= store_word;
        end
    end

    // Switch conductance: closed when the sampled bit is 1
    wire [4:0]  switch_number = coef_rdata[87:83];
    wire        switch_closed = sw_sampled[switch_number];
    wire [31:0] conductance   = switch_closed ? coef_rdata[31:0] : coef_rdata[63:32];

    wire [38:0] scaled      = decode_hit ? decode_store : lu_rdata;
    wire [6:0]  push_column = decode_type == OP_UPDATE ? scaled[38:32] :
                              decode_type == OP_PATCH  ? decode_node : decode_row;
    wire [31:0] push_value  = decode_type == OP_UPDATE ? scaled[31:0] : conductance;
    wire [48:0] push_entry  = {decode_type, push_column, decode_node, push_value, decode_negate};

    // ------------------------------------------------------------------------
    // Operation queue, head in entry 0
    // ------------------------------------------------------------------------

    reg [48:0] entry [0:DEPTH-1];

    wire       push      = decode_valid;
    wire [2:0] push_slot = pop ? queue_count - 3'd1 : queue_count;

    always @(posedge clk) begin
        if (rst || start) begin
            queue_count <= 3'd0;
        end else if (push && !pop) begin
            queue_count <= queue_count + 3'd1;
        end else if (pop && !push) begin
            queue_count <= queue_count - 3'd1;
        end
    end

    integer position;
    always @(posedge clk) begin
        for (position = 0; position < DEPTH; position = position + 1) begin
            if (push && push_slot == position) begin
                entry[position] <= push_entry;
            end else if (pop && position < DEPTH - 1) begin
                entry[position] <= entry[position + 1];
            end
        end
    end

    // With nothing older left to issue, the update waiting here is the next
    // operation, so its multiplier can be read ahead.
    assign ahead_valid = word_valid && word_update && row_ready && !decode_valid && queue_count == 3'd0;
    assign ahead_pivot = word_node;

    assign head_valid  = queue_count != 3'd0;
    assign head_type   = entry[0][48:47];
    assign head_column = entry[0][46:40];
    assign head_pivot  = entry[0][39:33];
    assign head_value  = entry[0][32:1];
    assign head_negate = entry[0][0];

endmodule
