// ============================================================================
// refac_copy.v : base admittance copy into the work row
// ============================================================================

module refac_copy (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire        enable,
    input  wire [6:0]  first_row,
    input  wire [7:0]  node_count,
    input  wire [7:0]  retired_rows,
    input  wire        ybase_free,
    input  wire        write_blocked,
    output wire [6:0]  rt_row,
    input  wire [10:0] rt_start,
    input  wire [10:0] rt_end,
    output wire        ybase_read,
    output wire [10:0] ybase_addr,
    input  wire [38:0] ybase_rdata,
    output wire [7:0]  copied_rows,
    output wire        write_valid,
    output wire        write_slot,
    output wire [6:0]  write_column,
    output wire [31:0] write_value,
    input  wire        range_slot,
    output wire [10:0] range_start,
    output wire [10:0] range_end
);

    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] TABLE = 2'd1;
    localparam [1:0] RANGE = 2'd2;
    localparam [1:0] COPY  = 2'd3;

    // ------------------------------------------------------------------------
    // Row sequence
    // ------------------------------------------------------------------------

    reg  [1:0]  state;
    reg  [7:0]  copy_row;
    reg  [10:0] read_addr;
    reg  [10:0] end_addr;
    reg         read_valid;
    reg  [10:0] arrived_addr;
    reg         found;
    reg         write_pending;

    // A row may be copied once the row two before it, which used the same
    // slot, has retired.
    wire [8:0] slot_limit = {1'b0, retired_rows} + 9'd2;
    wire       row_free   = copy_row < node_count && {1'b0, copy_row} < slot_limit;
    wire       more       = read_addr != end_addr;
    wire       finished   = !more && !read_valid && !write_pending;

    // The row table is held for two cycles before it is sampled, so a table
    // read with or without a register stage both work.
    assign ybase_read = state == COPY && more && ybase_free && !write_blocked;
    assign ybase_addr = read_addr;
    assign rt_row     = copy_row[6:0];

    always @(posedge clk) begin
        if (rst || start) begin
            state      <= IDLE;
            copy_row   <= {1'b0, first_row};
            read_valid <= 1'b0;
        end else begin
            read_valid <= ybase_read;
            case (state)
                IDLE: begin
                    if (enable && row_free) begin
                        state <= TABLE;
                    end
                end
                TABLE: begin
                    state <= RANGE;
                end
                RANGE: begin
                    state <= COPY;
                end
                default: begin
                    if (finished) begin
                        state    <= IDLE;
                        copy_row <= copy_row + 8'd1;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (state == RANGE) begin
            read_addr <= rt_start;
            end_addr  <= rt_end;
        end else if (ybase_read) begin
            read_addr <= read_addr + 11'd1;
        end
        if (ybase_read) begin
            arrived_addr <= read_addr;
        end
    end

    assign copied_rows = copy_row;

    // ------------------------------------------------------------------------
    // Work-row write and store range
    // ------------------------------------------------------------------------

    wire [6:0] column   = ybase_rdata[38:32];
    wire       trailing = read_valid && column >= first_row;

    reg [6:0]  column_reg;
    reg [31:0] value_reg;
    reg [10:0] start_reg [0:1];
    reg [10:0] end_reg   [0:1];

    always @(posedge clk) begin
        if (rst || start) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= trailing;
        end
    end

    always @(posedge clk) begin
        if (trailing) begin
            column_reg <= column;
            value_reg  <= ybase_rdata[31:0];
        end
    end

    // The store walks the row from its first word in a trailing column. It
    // starts at the row end until that word is seen.
    always @(posedge clk) begin
        if (state == RANGE) begin
            found                       <= 1'b0;
            start_reg[copy_row[0]]      <= rt_end;
            end_reg[copy_row[0]]        <= rt_end;
        end else if (trailing && !found) begin
            found                       <= 1'b1;
            start_reg[copy_row[0]]      <= arrived_addr;
        end
    end

    assign write_valid  = write_pending;
    assign write_slot   = copy_row[0];
    assign write_column = column_reg;
    assign write_value  = value_reg;
    assign range_start  = start_reg[range_slot];
    assign range_end    = end_reg[range_slot];

endmodule
