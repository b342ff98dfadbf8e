// ============================================================================
// top_tb.sv : smoke test of the top level and its ports
// ============================================================================

module top_tb;

    localparam ID_VALUE  = 32'h454D5401;
    localparam TIMEOUT   = 400;

    wire        clk;
    wire        cfg_clk;
    wire        rst_n;
    wire        cfg_rst_n;

    wire        reg_req;
    wire        reg_we;
    wire [15:0] reg_addr;
    wire [31:0] reg_wdata;
    wire        reg_ack;
    wire [31:0] reg_rdata;

    reg         step_start = 1'b0;
    reg  [31:0] sw_state   = 32'd0;
    wire        step_busy;
    wire        step_done;
    wire        step_error;

    wire        src_ready;
    wire        vout_valid;
    wire [63:0] vout_data;
    wire        lx_tx_valid;
    wire [63:0] lx_tx_data;
    wire        lx_rx_ready;
    wire [7:0]  scan_out;

    tb_driver u_driver (
        .clk       (clk),
        .rst_n     (rst_n),
        .cfg_clk   (cfg_clk),
        .cfg_rst_n (cfg_rst_n),
        .reg_req   (reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata)
    );

    emt_solver dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .cfg_clk     (cfg_clk),
        .cfg_rst_n   (cfg_rst_n),
        .reg_req     (reg_req),
        .reg_we      (reg_we),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .step_start  (step_start),
        .step_busy   (step_busy),
        .step_done   (step_done),
        .step_error  (step_error),
        .sw_state    (sw_state),
        .src_valid   (1'b0),
        .src_ready   (src_ready),
        .src_data    (48'd0),
        .vout_valid  (vout_valid),
        .vout_ready  (1'b1),
        .vout_data   (vout_data),
        .lx_tx_valid (lx_tx_valid),
        .lx_tx_ready (1'b1),
        .lx_tx_data  (lx_tx_data),
        .lx_rx_valid (1'b0),
        .lx_rx_ready (lx_rx_ready),
        .lx_rx_data  (64'd0),
        .scan_en     (1'b0),
        .scan_in     (8'd0),
        .scan_out    (scan_out)
    );

    // ========================================================================
    // Checks
    // ========================================================================

    integer passed = 0;
    integer failed = 0;

    task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
        if (got === want) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("FAIL %s: got %h, expected %h", what, got, want);
        end
    endtask

    // ========================================================================
    // Register port host
    // ========================================================================

    task automatic request(input logic we, input logic [15:0] addr, input logic [31:0] data);
        bit seen;
        bit timed_out;
        if (reg_ack !== 1'b0)
            u_driver.await_ack(1'b0, seen, timed_out);
        u_driver.raise(we, addr, data);
    endtask

    task automatic finish_request(input string what, output logic [31:0] data);
        bit acked;
        bit released;
        bit timed_out;
        u_driver.await_ack(1'b1, acked, timed_out);
        if (!acked) begin
            failed = failed + 1;
            $display("FAIL %s: no acknowledge", what);
        end
        data = reg_rdata;
        u_driver.lower();
        u_driver.await_ack(1'b0, released, timed_out);
    endtask

    task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        request(1'b1, addr, data);
        finish_request($sformatf("write %h", addr), unused);
    endtask

    task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
        request(1'b0, addr, 32'd0);
        finish_request($sformatf("read %h", addr), data);
    endtask

    task automatic expect_read(input string what, input logic [15:0] addr, input logic [31:0] want);
        logic [31:0] data;
        reg_read(addr, data);
        check(what, {32'd0, data}, {32'd0, want});
    endtask

    task automatic write_word(input logic [15:0] base, input integer parts, input logic [127:0] word);
        for (integer p = 0; p < parts; p = p + 1)
            reg_write(base + p[15:0], word[32*p +: 32]);
    endtask

    task automatic expect_word(input string what, input logic [15:0] base, input integer parts, input logic [127:0] want);
        logic [31:0] data;
        for (integer p = 0; p < parts; p = p + 1) begin
            reg_read(base + p[15:0], data);
            check($sformatf("%s part %0d", what, p), {32'd0, data}, {32'd0, want[32*p +: 32]});
        end
    endtask

    task automatic cfg_cycles(input integer count);
        repeat (count) @(posedge cfg_clk);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    logic [31:0] data;
    integer      ack_seen;
    integer      busy_cycles;
    logic        done_seen;
    logic        error_seen;
    logic        busy_seen;
    logic        count_begins   = 1'b0;
    integer      begins_counted = 0;

    // accesses that the core begins to serve
    always @(posedge clk) begin
        if (count_begins && dut.u_step_seq.host_state == 3'd1)
            begins_counted = begins_counted + 1;
    end

    initial begin
        u_driver.period_ns    = 1.112;
        u_driver.access_limit = TIMEOUT;
        u_driver.start_clocks();
        u_driver.power_up();
        cfg_cycles(12);

        // identification and status
        expect_read("ID", 16'h0000, ID_VALUE);
        expect_read("STATUS after reset", 16'h0001, 32'h0000_0000);

        // configuration registers
        reg_write(16'h0003, 32'hA5C3_0F12);
        reg_write(16'h0004, 32'h0000_0021);
        reg_write(16'h0005, 32'hFFFF_FF80);
        reg_write(16'h0006, 32'hFFFF_FFFE);
        reg_write(16'h0007, 32'hFFFF_FF85);
        reg_write(16'h0008, 32'hFFFF_F7FF);
        reg_write(16'h0010, 32'hFFFF_FFFF);
        reg_write(16'h001F, 32'h8000_9A42);
        reg_write(16'h0100, 32'h0000_0000);
        reg_write(16'h017F, 32'hFFFF_F7F5);
        expect_read("FACTORED_SW", 16'h0003, 32'hA5C3_0F12);
        expect_read("STEP_COUNT", 16'h0004, 32'h0000_0021);
        expect_read("NODE_COUNT", 16'h0005, 32'h0000_0080);
        expect_read("BRANCH_COUNT", 16'h0006, 32'h0000_01FE);
        expect_read("REFAC_ROW", 16'h0007, 32'h0000_0005);
        expect_read("LU_END", 16'h0008, 32'h0000_07FF);
        expect_read("LINE_CFG[0]", 16'h0010, 32'h8001_FFFF);
        expect_read("LINE_CFG[15]", 16'h001F, 32'h8000_9A42);
        expect_read("ROW_START[0]", 16'h0100, 32'h0000_0000);
        expect_read("ROW_START[127]", 16'h017F, 32'h0000_07F5);
        expect_read("LAST_CYCLES before a step", 16'h0009, 32'h0000_0000);
        expect_read("CONTROL reads 0", 16'h0002, 32'h0000_0000);
        expect_read("unmapped", 16'h5000, 32'h0000_0000);
        check("line_cfg export end 15", {46'd0, dut.line_cfg[287:270]}, {46'd0, 18'h2_9A42});

        // a word of every memory, through the staging register
        write_word(16'h1000 + 2 * 16'd1234, 2, {64'd0, 32'h0000_005B, 32'h1357_9BDF});
        write_word(16'h2000 + 2 * 16'd2047, 2, {64'd0, 32'h0000_0011, 32'h2468_ACE0});
        write_word(16'h3000 + 2 * 16'd7, 2, {64'd0, 32'h0000_0066, 32'hFEDC_BA98});
        write_word(16'h4000 + 4 * 16'd200, 4, 128'h0123_4567_89AB_CDEF_F0E1_D2C3_B4A5_9687);
        write_word(16'h4400 + 2 * 16'd10, 2, {64'd0, 64'h3F80_0000_BF80_0000});
        write_word(16'h4400 + 2 * 16'd255, 2, {64'd0, 64'h4000_0000_C000_0000});
        write_word(16'h4800 + 2 * (16 * 16'd31 + 16'd5), 2, {64'd0, 64'h0000_0001_4120_0000});
        write_word(16'h4800 + 2 * (16 * 16'd3 + 16'd12), 2, {64'd0, 64'h0000_0001_C120_0000});
        write_word(16'h4C00 + 2 * 16'd127, 2, {64'd0, 64'h4040_0000_C040_0000});

        expect_word("lu", 16'h1000 + 2 * 16'd1234, 2, {64'd0, 32'h0000_005B, 32'h1357_9BDF});
        expect_word("ybase", 16'h2000 + 2 * 16'd2047, 2, {64'd0, 32'h0000_0011, 32'h2468_ACE0});
        expect_word("elim", 16'h3000 + 2 * 16'd7, 2, {64'd0, 32'h0000_0066, 32'hFEDC_BA98});
        expect_word("coef", 16'h4000 + 4 * 16'd200, 4, 128'h0123_4567_89AB_CDEF_F0E1_D2C3_B4A5_9687);
        expect_word("bstate even", 16'h4400 + 2 * 16'd10, 2, {64'd0, 64'h3F80_0000_BF80_0000});
        expect_word("bstate odd", 16'h4400 + 2 * 16'd255, 2, {64'd0, 64'h4000_0000_C000_0000});
        expect_word("line end 5", 16'h4800 + 2 * (16 * 16'd31 + 16'd5), 2, {64'd0, 64'h0000_0001_4120_0000});
        expect_word("line end 12", 16'h4800 + 2 * (16 * 16'd3 + 16'd12), 2, {64'd0, 64'h0000_0001_C120_0000});
        expect_word("node", 16'h4C00 + 2 * 16'd127, 2, {64'd0, 64'h4040_0000_C040_0000});

        // the words sit at the addresses of the data formats
        check("lu macro word", {25'd0, dut.u_lu_mem.u_macro.mem[1234]}, {25'd0, 39'h5B_1357_9BDF});
        check("ybase macro word", {25'd0, dut.u_ybase_mem.u_macro.mem[2047]}, {25'd0, 39'h11_2468_ACE0});
        check("elim macro word", {25'd0, dut.u_elim_mem.u_macro.mem[7]}, {25'd0, 39'h66_FEDC_BA98});
        check("coef macro word high", dut.u_coef_mem.u_macro.mem[200][127:64], 64'h0123_4567_89AB_CDEF);
        check("coef macro word low", dut.u_coef_mem.u_macro.mem[200][63:0], 64'hF0E1_D2C3_B4A5_9687);
        check("bstate0 macro word", dut.u_bstate_mem0.u_macro.mem[5], 64'h3F80_0000_BF80_0000);
        check("bstate1 macro word", dut.u_bstate_mem1.u_macro.mem[127], 64'h4000_0000_C000_0000);
        check("line0 macro word", dut.u_line_mem0.u_macro.mem[31 * 8 + 5], 64'h0000_0001_4120_0000);
        check("line1 macro word", dut.u_line_mem1.u_macro.mem[3 * 8 + 4], 64'h0000_0001_C120_0000);
        check("node0 macro word", dut.u_node_mem0.u_macro.mem[127], 64'h4040_0000_C040_0000);
        check("node1 macro word", dut.u_node_mem1.u_macro.mem[127], 64'h4040_0000_C040_0000);

        // a part written alone stays in the staging register
        reg_write(16'h1000 + 2 * 16'd1234, 32'hDEAD_BEEF);
        check("staged part leaves the memory", {25'd0, dut.u_lu_mem.u_macro.mem[1234]}, {25'd0, 39'h5B_1357_9BDF});

        // refused step: done and error in the cycle after acceptance
        @(posedge clk);
        #100;
        step_start = 1'b1;
        sw_state   = 32'h0000_0003;
        @(posedge clk);
        #100;
        step_start = 1'b0;
        busy_seen  = step_busy;
        done_seen  = step_done;
        error_seen = step_error;
        @(posedge clk);
        #100;
        check("refused step busy", {63'd0, busy_seen}, 64'd1);
        check("refused step done", {63'd0, done_seen}, 64'd1);
        check("refused step error", {63'd0, error_seen}, 64'd1);
        check("refused step ends", {61'd0, step_busy, step_done, step_error}, 64'd0);
        cfg_cycles(4);
        expect_read("STATUS error", 16'h0001, 32'h0000_0020);
        expect_read("STEP_COUNT after refusal", 16'h0004, 32'h0000_0021);
        expect_read("LAST_CYCLES of a refusal", 16'h0009, 32'h0000_0002);
        reg_write(16'h0002, 32'h0000_0008);
        cfg_cycles(4);
        expect_read("STATUS error cleared", 16'h0001, 32'h0000_0000);

        // a request waits while a step runs; this step waits in line copy for
        // the word of end 0, slot 1, which never comes
        reg_write(16'h0002, 32'h0000_0001);
        cfg_cycles(4);
        expect_read("STATUS state_valid", 16'h0001, 32'h0000_0008);
        @(posedge clk);
        #100;
        step_start = 1'b1;
        @(posedge clk);
        #100;
        step_start = 1'b0;
        repeat (3) @(posedge clk);
        #100;
        step_start = 1'b1;
        @(posedge clk);
        #100;
        step_start = 1'b0;
        check("step runs", {63'd0, step_busy}, 64'd1);
        cfg_cycles(4);
        expect_read("STATUS busy and overrun", 16'h0001, 32'h0000_001A);
        request(1'b0, 16'h0004, 32'd0);
        ack_seen = 0;
        repeat (40) begin
            @(posedge cfg_clk);
            if (reg_ack)
                ack_seen = 1;
        end
        check("no acknowledge during a step", ack_seen, 0);
        check("line copy holds the step", {63'd0, dut.u_step_seq.phase_copy}, 64'd1);
        @(posedge clk);
        #100;
        u_driver.set_core_reset(1'b1);
        repeat (3) @(posedge clk);
        #100;
        check("step_busy low in core reset", {63'd0, step_busy}, 64'd0);
        u_driver.set_core_reset(1'b0);
        finish_request("read after the step was reset", data);
        check("STEP_COUNT after a reset step", {32'd0, data}, {32'd0, 32'h0000_0021});
        expect_read("STATUS after a reset step", 16'h0001, 32'h0000_0000);

        // a request held through a core reset, with a status read in it
        u_driver.set_core_reset(1'b1);
        cfg_cycles(4);
        expect_read("STATUS in core reset", 16'h0001, 32'h0000_0001);
        request(1'b1, 16'h0005, 32'h0000_0042);
        ack_seen = 0;
        repeat (40) begin
            @(posedge cfg_clk);
            if (reg_ack)
                ack_seen = 1;
        end
        check("no acknowledge in core reset", ack_seen, 0);
        u_driver.set_core_reset(1'b0);
        finish_request("write held through core reset", data);
        expect_read("NODE_COUNT after core reset", 16'h0005, 32'h0000_0042);
        expect_read("STATUS after core reset", 16'h0001, 32'h0000_0000);

        // configuration reset while a write waits in a core reset
        u_driver.set_core_reset(1'b1);
        cfg_cycles(4);
        begins_counted = 0;
        count_begins   = 1'b1;
        request(1'b1, 16'h0003, 32'h0BAD_F00D);
        cfg_cycles(10);
        u_driver.set_cfg_reset(1'b1);
        cfg_cycles(4);
        check("no acknowledge in cfg reset", {63'd0, reg_ack}, 64'd0);
        u_driver.lower();
        u_driver.set_core_reset(1'b0);
        cfg_cycles(3);
        u_driver.set_cfg_reset(1'b0);
        @(posedge cfg_clk);
        expect_read("FACTORED_SW kept", 16'h0003, 32'hA5C3_0F12);
        count_begins = 1'b0;
        check("only the read served after the cfg reset", begins_counted, 1);
        check("FACTORED_SW register", {32'd0, dut.u_step_seq.factored_sw}, {32'd0, 32'hA5C3_0F12});

        // a core reset while the read acknowledge crosses
        request(1'b0, 16'h0005, 32'd0);
        wait (dut.u_step_seq.core_ack === 1'b1);
        @(posedge clk);
        #100;
        u_driver.set_core_reset(1'b1);
        repeat (2) @(posedge clk);
        #100;
        u_driver.set_core_reset(1'b0);
        finish_request("read across a core reset", data);
        check("NODE_COUNT across a core reset", {32'd0, data}, {32'd0, 32'h0000_0042});
        expect_read("NODE_COUNT next", 16'h0005, 32'h0000_0042);

        // a request that falls in a core reset is dropped
        u_driver.set_core_reset(1'b1);
        cfg_cycles(4);
        begins_counted = 0;
        count_begins   = 1'b1;
        request(1'b1, 16'h0003, 32'h0BAD_F00D);
        cfg_cycles(6);
        u_driver.lower();
        cfg_cycles(2);
        u_driver.set_core_reset(1'b0);
        cfg_cycles(20);
        count_begins = 1'b0;
        check("no access served after the request fell", begins_counted, 0);
        expect_read("FACTORED_SW kept after the fall", 16'h0003, 32'hA5C3_0F12);

        expect_read("ID again", 16'h0000, ID_VALUE);
        expect_read("lu after resets", 16'h1000 + 2 * 16'd1234 + 1, 32'h0000_005B);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "top smoke test failed");
        $finish;
    end

    // guard against a hang
    initial begin
        #(64'd400_000_000);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "top smoke test timed out");
    end

endmodule
