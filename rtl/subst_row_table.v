// ============================================================================
// subst_row_table.v : ROW_START registers with three read ports
// ============================================================================

module subst_row_table (
    input  wire        clk,
    input  wire        write,
    input  wire [6:0]  write_row,
    input  wire [10:0] write_data,
    input  wire [6:0]  read_row,
    output wire [10:0] read_data,
    input  wire [6:0]  rt_row,
    input  wire [7:0]  node_count,
    input  wire [11:0] lu_end,
    output wire [10:0] rt_start,
    output wire [10:0] rt_end
);

    reg [10:0] row_start [0:127];

    always @(posedge clk) begin
        if (write)
            row_start[write_row] <= write_data;
    end

    // ========================================================================
    // Read ports
    // ========================================================================

    wire [6:0] rt_next = rt_row + 7'd1;
    wire       rt_last = (rt_row == 7'd127) | ({1'b0, rt_row} == node_count - 8'd1);

    assign read_data = row_start[read_row];
    assign rt_start  = row_start[rt_row];
    assign rt_end    = rt_last ? lu_end[10:0] : row_start[rt_next];

endmodule
