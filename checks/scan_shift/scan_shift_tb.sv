// ============================================================================
// scan_shift_tb.sv : shift a stimulus through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam real PERIOD_NS = 10.0;

    reg        clk     = 1'b0;
    reg        cfg_clk = 1'b0;
    reg  [7:0] scan_in = 8'h00;
    wire [7:0] scan_out;

    emt_solver dut (
        .clk         (clk),
        .rst_n       (1'b1),
        .cfg_clk     (cfg_clk),
        .cfg_rst_n   (1'b1),
        .reg_req     (1'b0),
        .reg_we      (1'b0),
        .reg_addr    (16'h0),
        .reg_wdata   (32'h0),
        .reg_ack     (),
        .reg_rdata   (),
        .step_start  (1'b0),
        .step_busy   (),
        .step_done   (),
        .step_error  (),
        .sw_state    (32'h0),
        .src_valid   (1'b0),
        .src_ready   (),
        .src_data    (48'h0),
        .vout_valid  (),
        .vout_ready  (1'b0),
        .vout_data   (),
        .lx_tx_valid (),
        .lx_tx_ready (1'b0),
        .lx_tx_data  (),
        .lx_rx_valid (1'b0),
        .lx_rx_ready (),
        .lx_rx_data  (64'h0),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    // Both clocks run in phase. The input changes while the clocks are low,
    // and the output is sampled after the falling edge, once the rising
    // edge's shift has settled.
    reg [7:0] stimulus [0:65535];
    integer   cycles;
    integer   cycle;
    integer   response;
    string    stimulus_file;
    string    response_file;

    initial begin
        if (!$value$plusargs("cycles=%d", cycles) ||
            !$value$plusargs("stimulus=%s", stimulus_file) ||
            !$value$plusargs("response=%s", response_file)) begin
            $display("SHIFT FAIL: +cycles, +stimulus and +response are needed");
            $finish;
        end
        $readmemh(stimulus_file, stimulus, 0, cycles - 1);
        response = $fopen(response_file, "w");
        if (response == 0) begin
            $display("SHIFT FAIL: cannot write %s", response_file);
            $finish;
        end

        #(PERIOD_NS);
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            scan_in = stimulus[cycle];
            #(0.2 * PERIOD_NS);
            clk     = 1'b1;
            cfg_clk = 1'b1;
            #(0.5 * PERIOD_NS);
            clk     = 1'b0;
            cfg_clk = 1'b0;
            #(0.1 * PERIOD_NS);
            $fwrite(response, "%02h\n", scan_out);
            #(0.2 * PERIOD_NS);
        end

        $fclose(response);
        $display("SHIFT DONE %0d cycles", cycles);
        $finish;
    end

endmodule
