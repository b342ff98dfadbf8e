// ============================================================================
// miter.svh : reset, common state and comparison of a miter
// ============================================================================

    reg first = 1'b1;
    reg start = 1'b0;
    always @(posedge clk) begin
        first <= 1'b0;
        start <= first;
    end

`ifndef NO_RESET
    always @(*) if (first) assume (rst);
`endif

    always @(*) begin
        if (start) begin
            assume (mutant_outputs == outputs);
            assume (mutant_state == state);
        end
    end

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------

    always @(*) begin
        if (!first) begin
            assert (mutant_outputs == outputs);
            assert (mutant_state == state);
        end
    end
