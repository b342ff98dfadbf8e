// ============================================================================
// refac_chain.v : Newton reciprocal chain of one work-row slot
// ============================================================================

module refac_chain (
    input  wire        clk,
    input  wire        rst,
    input  wire        clear,
    input  wire        start,
    input  wire [6:0]  start_row,
    input  wire        grant,
    input  wire        load_pivot,
    input  wire [31:0] pivot_value,
    input  wire [31:0] seed_value,
    input  wire        take_x,
    input  wire        take_r,
    input  wire [31:0] result,
    output wire        request,
    output wire        started,
    output wire [1:0]  step,
    output wire        age_six,
    output wire        age_ok,
    output wire        recip_granted,
    output wire [6:0]  row,
    output wire [31:0] pivot,
    output wire [31:0] x,
    output wire [31:0] r_next
);

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    reg        running;
    reg [2:0]  step_count;
    reg [2:0]  age;
    reg [6:0]  row_number;

    // The age counts cycles since this slot's last grant. A start without a
    // grant sets it to six so that the first operation can be granted in the
    // next cycle.
    always @(posedge clk) begin
        if (rst || clear) begin
            running    <= 1'b0;
            step_count <= 3'd0;
            age        <= 3'd0;
        end else begin
            if (start) begin
                running <= 1'b1;
            end
            if (start) begin
                step_count <= {2'b00, grant};
            end else if (grant) begin
                step_count <= step_count + 3'd1;
            end
            if (grant) begin
                age <= 3'd1;
            end else if (start) begin
                age <= 3'd6;
            end else if (age != 3'd7) begin
                age <= age + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            row_number <= start_row;
        end
    end

    assign request       = running && !step_count[2] && age_ok;
    assign started       = step_count != 3'd0;
    assign step          = step_count[1:0];
    assign age_six       = age == 3'd6;
    assign age_ok        = age[2] && age[1];
    assign recip_granted = running && step_count[2];
    assign row           = row_number;

    // ------------------------------------------------------------------------
    // Chain values
    // ------------------------------------------------------------------------

    reg  [31:0] pivot_reg;
    reg  [31:0] x_reg;
    reg  [31:0] r_reg;

    // The error terms e0 and e1 are taken only on the bypass, since steps
    // one to three always issue exactly six cycles after the step before.
    assign r_next = take_r ? result : r_reg;
    assign pivot  = pivot_reg;
    assign x      = x_reg;

    always @(posedge clk) begin
        if (load_pivot) begin
            pivot_reg <= pivot_value;
        end
        if (load_pivot) begin
            x_reg <= seed_value;
        end else if (take_x) begin
            x_reg <= result;
        end
        r_reg <= r_next;
    end

endmodule
