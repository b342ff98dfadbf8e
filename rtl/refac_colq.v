// ============================================================================
// refac_colq.v : store column reader and queue
// ============================================================================

module refac_colq (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire        enable,
    input  wire        range_ready,
    input  wire [10:0] range_start,
    input  wire [10:0] range_end,
    output wire        ybase_read,
    output wire [10:0] ybase_addr,
    input  wire [38:0] ybase_rdata,
    input  wire        pop,
    output wire        head_valid,
    output wire [6:0]  head_column,
    output wire [10:0] head_addr,
    output wire        head_last
);

    localparam DEPTH = 3;

    // ------------------------------------------------------------------------
    // Column reads
    // ------------------------------------------------------------------------

    reg        loaded;
    reg [10:0] read_addr;
    reg [10:0] end_addr;
    reg        read_valid;
    reg [10:0] arrived_addr;
    reg        arrived_last;
    reg [1:0]  queue_count;

    wire [1:0] in_flight = {1'b0, read_valid} + queue_count;
    wire       more      = read_addr != end_addr;
    wire       last_read = read_addr + 11'd1 == end_addr;
    wire       row_done  = pop && head_last;

    assign ybase_read = loaded && more && in_flight < DEPTH;
    assign ybase_addr = read_addr;

    always @(posedge clk) begin
        if (rst || start) begin
            loaded     <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            read_valid <= ybase_read;
            if (row_done) begin
                loaded <= 1'b0;
            end else if (enable && !loaded && range_ready) begin
                loaded <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (!loaded) begin
            read_addr <= range_start;
            end_addr  <= range_end;
        end else if (ybase_read) begin
            read_addr <= read_addr + 11'd1;
        end
        if (ybase_read) begin
            arrived_addr <= read_addr;
            arrived_last <= last_read;
        end
    end

    // ------------------------------------------------------------------------
    // Queue, head in entry 0
    // ------------------------------------------------------------------------

    reg  [18:0] entry [0:DEPTH-1];

    wire        push       = read_valid;
    wire [1:0]  push_slot  = pop ? queue_count - 2'd1 : queue_count;
    wire [18:0] push_entry = {ybase_rdata[38:32], arrived_addr, arrived_last};

    always @(posedge clk) begin
        if (rst || start) begin
            queue_count <= 2'd0;
        end else if (push && !pop) begin
            queue_count <= queue_count + 2'd1;
        end else if (pop && !push) begin
            queue_count <= queue_count - 2'd1;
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

    assign head_valid  = queue_count != 2'd0;
    assign head_column = entry[0][18:12];
    assign head_addr   = entry[0][11:1];
    assign head_last   = entry[0][0];

endmodule
