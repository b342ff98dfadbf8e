// ============================================================================
// emt_solver_tb.sv : self-checking testbench of emt_solver
// ============================================================================

`timescale 1ns/1ps

module emt_solver_tb;

  // ==========================================================================
  // Register map, status bits and script commands
  // ==========================================================================

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_STATUS      = 16'h0001;
  localparam logic [15:0] ADDR_CONTROL     = 16'h0002;
  localparam logic [15:0] ADDR_FACTORED_SW = 16'h0003;
  localparam logic [15:0] ADDR_STEP_COUNT  = 16'h0004;
  localparam logic [15:0] ADDR_NODE_COUNT  = 16'h0005;
  localparam logic [15:0] ADDR_LAST_CYCLES = 16'h0009;
  localparam logic [15:0] ADDR_LINE_CFG    = 16'h0010;
  localparam logic [15:0] ADDR_ROW_START   = 16'h0100;
  localparam logic [15:0] ADDR_LINE_MEM    = 16'h4800;

  localparam logic [31:0] ID_VALUE         = 32'h454D5401;

  localparam int          ST_CORE_RESET    = 0;
  localparam int          ST_BUSY          = 1;
  localparam int          ST_FACTORS_VALID = 2;
  localparam int          ST_STATE_VALID   = 3;
  localparam int          ST_OVERRUN       = 4;
  localparam int          ST_ERROR         = 5;
  localparam int          ST_REFACTORED    = 6;

  localparam logic [7:0]  OP_END           = 8'h00;
  localparam logic [7:0]  OP_WRITE         = 8'h01;
  localparam logic [7:0]  OP_READ          = 8'h02;
  localparam logic [7:0]  OP_SRC           = 8'h03;
  localparam logic [7:0]  OP_RX            = 8'h04;
  localparam logic [7:0]  OP_STEP          = 8'h05;
  localparam logic [7:0]  OP_VOUT          = 8'h06;
  localparam logic [7:0]  OP_TX            = 8'h07;
  localparam logic [7:0]  OP_DONE          = 8'h08;
  localparam logic [7:0]  OP_UNLOADED      = 8'hFF;

  localparam int          SCRIPT_WORDS     = 1 << 17;
  localparam int          MAX_STEPS        = 4096;
  localparam int          ACCESS_LIMIT     = 12000;    // cfg_clk cycles
  localparam int          STATUS_LAG       = 5;        // cfg_clk cycles
  localparam int          MAX_ERRORS       = 10;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  wire         clk;
  wire         rst_n;
  wire         cfg_clk;
  wire         cfg_rst_n;
  wire         reg_req;
  wire         reg_we;
  wire  [15:0] reg_addr;
  wire  [31:0] reg_wdata;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        step_start  = 1'b0;
  wire         step_busy;
  wire         step_done;
  wire         step_error;
  logic [31:0] sw_state    = '0;
  logic        src_valid   = 1'b0;
  wire         src_ready;
  logic [47:0] src_data    = '0;
  wire         vout_valid;
  logic        vout_ready  = 1'b0;
  wire  [63:0] vout_data;
  wire         lx_tx_valid;
  logic        lx_tx_ready = 1'b0;
  wire  [63:0] lx_tx_data;
  logic        lx_rx_valid = 1'b0;
  wire         lx_rx_ready;
  logic [63:0] lx_rx_data  = '0;
  logic        scan_en     = 1'b0;
  logic [7:0]  scan_in     = '0;
  wire  [7:0]  scan_out;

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
    .src_valid   (src_valid),
    .src_ready   (src_ready),
    .src_data    (src_data),
    .vout_valid  (vout_valid),
    .vout_ready  (vout_ready),
    .vout_data   (vout_data),
    .lx_tx_valid (lx_tx_valid),
    .lx_tx_ready (lx_tx_ready),
    .lx_tx_data  (lx_tx_data),
    .lx_rx_valid (lx_rx_valid),
    .lx_rx_ready (lx_rx_ready),
    .lx_rx_data  (lx_rx_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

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

  // ==========================================================================
  // Run settings
  // ==========================================================================

  real   period_ns     = 1.111;
  real   cfg_period_ns = 5.0;
  real   cfg_phase_ns  = 0.3137;
  string case_name     = "small";
  string script_path   = "";
  string test_name     = "plain";
  int    seed          = 0;
  bit    random_flow   = 1'b0;
  int    late_cycles   = 1500;
  int    max_us        = 20000;
  int    watchdog_us   = 60;

  int    src_gap_pct   = 0;
  int    rx_gap_pct    = 0;
  int    vout_stop_pct = 0;
  int    tx_stop_pct   = 0;

  task automatic read_settings();
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cfg_period_ns=%f", cfg_period_ns));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("late_cycles=%d", late_cycles));
    void'($value$plusargs("max_us=%d", max_us));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    if (!$value$plusargs("script=%s", script_path))
      script_path = $sformatf("tests/cases/%s/script.hex", case_name);
    if ($value$plusargs("seed=%d", seed)) begin
      random_flow   = 1'b1;
      void'($urandom(seed));
      src_gap_pct   = 20 + $urandom_range(30);
      rx_gap_pct    = 20 + $urandom_range(30);
      vout_stop_pct = 20 + $urandom_range(40);
      tx_stop_pct   = 20 + $urandom_range(40);
      cfg_phase_ns  = 0.1 + 0.001 * $urandom_range(4800);
    end
    $display("INFO run test=%s case=%s script=%s period_ns=%0.3f seed=%0d",
             test_name, case_name, script_path, period_ns, seed);
  endtask

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int    errors        = 0;
  string stage         = "power-up";
  int    script_pc     = 0;
  real   last_progress = 0.0;
  int    max_plain     = 0;
  int    max_refactor  = 0;
  int    plain_steps   = 0;
  int    refac_steps   = 0;

  bit    finished      = 1'b0;

  // $finish takes effect at the end of the time step, so later calls in the
  // same step must not print a second verdict.
  task automatic finish_bench();
    if (finished) return;
    finished = 1'b1;
    $display("INFO steps plain=%0d longest=%0d refactorizing=%0d longest=%0d",
             plain_steps, max_plain, refac_steps, max_refactor);
    $display("INFO simulated %0.1f us", $realtime / 1000.0);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  function automatic void fail(input string message);
    if (finished) return;
    errors++;
    $display("ERROR %0.3f ns, %s, script line %0d: %s", $realtime, stage, script_pc + 1, message);
  endfunction

  function automatic void progress();
    last_progress = $realtime;
  endfunction

  initial begin : stop_on_errors
    wait (errors >= MAX_ERRORS);
    $display("INFO stopping after %0d errors", errors);
    finish_bench();
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  task automatic start_clocks();
    u_driver.period_ns     = period_ns;
    u_driver.cfg_period_ns = cfg_period_ns;
    u_driver.cfg_phase_ns  = cfg_phase_ns;
    u_driver.access_limit  = ACCESS_LIMIT;
    u_driver.start_clocks();
  endtask

  // ==========================================================================
  // Reset state seen at the pins
  // ==========================================================================

  // Edges since a pin last changed, counted in its own domain. The output
  // checks use them to skip the synchronizer's latency.
  int core_low_edges  = 0;
  int core_high_edges = 0;
  int cfg_low_edges   = 0;
  int cfg_high_edges  = 0;
  int cyc             = 0;

  bit core_seen_reset = 1'b0;
  bit cfg_seen_reset  = 1'b0;

  bit          read_acked = 1'b0;
  logic [31:0] read_data  = '0;

  always @(posedge cfg_clk) begin : cfg_monitor
    bit cfg_quiet;
    bit cfg_judge;
    cfg_quiet = !cfg_rst_n && cfg_low_edges >= 3;
    cfg_judge =  cfg_rst_n && cfg_high_edges >= 3 && cfg_seen_reset;
    if (cfg_quiet && reg_ack !== 1'b0)
      fail($sformatf("reg_ack is %b during the configuration reset", reg_ack));
    if (cfg_judge && $isunknown(reg_ack))
      fail("reg_ack is unknown");

    // read data held for as long as reg_ack stays high
    if (cfg_judge && reg_ack === 1'b1 && !reg_we) begin
      if (read_acked && reg_rdata !== read_data)
        fail($sformatf("reg_rdata of the read of 0x%04h changed from 0x%08h to 0x%08h while reg_ack was high",
                       reg_addr, read_data, reg_rdata));
      read_acked = 1'b1;
      read_data  = reg_rdata;
    end else if (reg_ack !== 1'b1) begin
      read_acked = 1'b0;
    end
    if (!cfg_rst_n) begin
      cfg_high_edges = 0;
      if (cfg_low_edges < 1000000) cfg_low_edges++;
      if (cfg_low_edges >= 3) cfg_seen_reset = 1'b1;
    end else begin
      cfg_low_edges = 0;
      if (cfg_high_edges < 1000000) cfg_high_edges++;
    end
  end

  // ==========================================================================
  // Register host
  // ==========================================================================

  bit          host_owned  = 1'b0;
  int          step_epoch  = 0;

  int          node_count  = 0;

  // expected sticky and state flags of STATUS
  bit          exp_factors_valid = 1'b0;
  bit          exp_state_valid   = 1'b0;
  bit          exp_overrun       = 1'b0;
  bit          exp_error         = 1'b0;
  bit          exp_refactored    = 1'b0;
  bit          factors_known     = 1'b1;

  function automatic bit front_end_read(input bit we, input logic [15:0] addr);
    return !we && (addr == ADDR_ID || addr == ADDR_STATUS);
  endfunction

  task automatic host_lock();
    while (host_owned) @(negedge cfg_clk);
    host_owned = 1'b1;
  endtask

  task automatic host_unlock();
    host_owned = 1'b0;
  endtask

  // One four-phase access. ok is 0 when a configuration reset abandoned it.
  task automatic access(input  bit          we,
                        input  logic [15:0] addr,
                        input  logic [31:0] wdata,
                        output logic [31:0] rdata,
                        output bit          ok);
    bit raised_in_step;
    int epoch;
    bit released;
    bit timed_out;
    rdata = '0;

    u_driver.raise(we, addr, wdata);
    raised_in_step = step_running;
    epoch          = step_epoch;

    u_driver.await_ack(1'b1, ok, timed_out);
    if (timed_out) begin
      fail($sformatf("no reg_ack for %s of 0x%04h", we ? "write" : "read", addr));
      finish_bench();
    end
    rdata = reg_rdata;
    if (ok && raised_in_step && epoch == step_epoch && !front_end_read(we, addr))
      fail($sformatf("access to 0x%04h acknowledged during a step", addr));

    u_driver.lower();
    if (!ok) return;

    u_driver.await_ack(1'b0, released, timed_out);
    if (timed_out) begin
      fail($sformatf("reg_ack stays high after the access to 0x%04h", addr));
      finish_bench();
    end
    progress();
  endtask

  // ==========================================================================
  // Memory words written by the host
  // ==========================================================================

  // Parts of a memory word at each address, and the bits that the memory
  // keeps in each part.
  function automatic int word_parts(input logic [15:0] addr);
    if (addr >= 16'h1000 && addr < 16'h4000) return 2;
    if (addr >= 16'h4000 && addr < 16'h4400) return 4;
    if (addr >= 16'h4400 && addr < 16'h4600) return 2;
    if (addr >= 16'h4800 && addr < 16'h4D00) return 2;
    return 0;
  endfunction

  function automatic int memory_base(input logic [15:0] addr);
    if (addr >= 16'h4800) return 'h4800;
    if (addr >= 16'h4400) return 'h4400;
    if (addr >= 16'h4000) return 'h4000;
    return int'(addr & 16'hF000);
  endfunction

  function automatic logic [31:0] part_mask(input logic [15:0] addr);
    if (addr < 16'h4000 && addr[0]) return 32'h0000_007F;
    if (addr >= 16'h4800 && addr < 16'h4C00 && addr[0]) return 32'h0000_0001;
    return 32'hFFFF_FFFF;
  endfunction

  logic [31:0] staged [3];
  logic [31:0] written [logic [15:0]];
  bit          memories_checked = 1'b0;

  // The last part writes the word, with the lower parts from staging.
  function automatic void note_memory_write(input logic [15:0] addr, input logic [31:0] data);
    int parts = word_parts(addr);
    int part;
    if (parts == 0) return;
    part = int'(addr) % parts;
    if (part < parts - 1) begin
      staged[parts == 4 ? part : 0] = data;
      return;
    end
    for (int p = 0; p < parts - 1; p++)
      written[addr - 16'(parts - 1 - p)] = staged[parts == 4 ? p : 0];
    written[addr] = data;
  endfunction

  // Read back the first two words and every 32nd word of each memory as the
  // script loaded them, part by part in ascending order. This runs before
  // the first stream word is queued, because a received line word changes
  // the line memory.
  task automatic check_memories();
    int count = 0;
    memories_checked = 1'b1;
    foreach (written[addr]) begin
      int word = (int'(addr) - memory_base(addr)) / word_parts(addr);
      if ((word % 32) >= 2 || $isunknown(written[addr])) continue;
      reg_expect(addr, written[addr], part_mask(addr), "memory word read back after loading");
      count++;
    end
    $display("INFO %0d memory parts read back after loading", count);
  endtask

  function automatic void note_write(input logic [15:0] addr, input logic [31:0] data);
    note_memory_write(addr, data);
    if (addr == ADDR_NODE_COUNT)
      node_count = int'(data[7:0]);
    if (addr == ADDR_CONTROL) begin
      if (data[0]) exp_state_valid = 1'b1;
      if (data[1] && data[2]) factors_known = 1'b0;
      else if (data[1]) begin exp_factors_valid = 1'b1; factors_known = 1'b1; end
      else if (data[2]) begin exp_factors_valid = 1'b0; factors_known = 1'b1; end
      if (data[3]) begin exp_overrun = 1'b0; exp_error = 1'b0; end
    end
  endfunction

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          ok;
    host_lock();
    access(1'b1, addr, data, unused, ok);
    host_unlock();
    if (!ok) fail($sformatf("write of 0x%04h abandoned", addr));
    note_write(addr, data);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    bit ok;
    host_lock();
    access(1'b0, addr, '0, data, ok);
    host_unlock();
    if (!ok) fail($sformatf("read of 0x%04h abandoned", addr));
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: read 0x%04h gave 0x%08h, expected 0x%08h (mask 0x%08h)",
                     what, addr, value, expected, mask));
  endtask

  task automatic check_status(input string what, input bit in_reset = 1'b0, input int lag = STATUS_LAG);
    logic [31:0] expected;
    logic [31:0] mask = 32'h7F;
    repeat (lag) @(posedge cfg_clk);
    expected = '0;
    expected[ST_CORE_RESET]    = in_reset;
    expected[ST_FACTORS_VALID] = exp_factors_valid;
    expected[ST_STATE_VALID]   = exp_state_valid;
    expected[ST_OVERRUN]       = exp_overrun;
    expected[ST_ERROR]         = exp_error;
    expected[ST_REFACTORED]    = exp_refactored;
    if (!factors_known) mask[ST_FACTORS_VALID] = 1'b0;
    reg_expect(ADDR_STATUS, expected, mask, {"STATUS ", what});
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================

  logic [47:0] src_q[$];
  logic [63:0] rx_q[$];
  int          rx_step_q[$];
  logic [63:0] vout_exp[$];
  logic [63:0] tx_exp[$];

  bit          streams_off     = 1'b0;   // from a core reset until its end
  int          src_hold_until  = 0;
  int          vout_hold_until = 0;
  int          tx_hold_until   = 0;
  bit          rx_late         = 1'b0;
  bit          rx_offered      = 1'b0;

  int          accept_cyc [MAX_STEPS];

  function automatic bit draw(input int percent);
    return random_flow && ($urandom_range(99) < percent);
  endfunction

  function automatic void flush_streams();
    src_q.delete();
    rx_q.delete();
    rx_step_q.delete();
    vout_exp.delete();
    tx_exp.delete();
  endfunction

  function automatic bit rx_released();
    int step = rx_step_q[0];
    if (!rx_late) return 1'b1;
    if (accept_count <= step) return 1'b0;
    return cyc >= accept_cyc[step % MAX_STEPS] + late_cycles;
  endfunction

  // senders: a word moves at a rising edge with valid and ready high, the
  // next one is offered at the falling edge
  initial begin : source_sender
    bit moved;
    forever begin
      @(posedge clk);
      moved = src_valid && src_ready === 1'b1;
      if (moved) progress();
      @(negedge clk);
      if (streams_off) src_valid = 1'b0;
      else if (moved || !src_valid) begin
        if (src_q.size() > 0 && cyc >= src_hold_until && !draw(src_gap_pct)) begin
          src_valid = 1'b1;
          src_data  = src_q.pop_front();
        end else src_valid = 1'b0;
      end
    end
  end

  initial begin : line_sender
    bit moved;
    forever begin
      @(posedge clk);
      moved = lx_rx_valid && lx_rx_ready === 1'b1;
      if (moved) progress();
      @(negedge clk);
      if (streams_off) lx_rx_valid = 1'b0;
      else if (moved || !lx_rx_valid) begin
        if (rx_q.size() > 0 && rx_released() && !draw(rx_gap_pct)) begin
          lx_rx_valid = 1'b1;
          lx_rx_data  = rx_q.pop_front();
          void'(rx_step_q.pop_front());
          rx_offered  = 1'b1;
        end else lx_rx_valid = 1'b0;
      end
    end
  end

  initial begin : receivers_ready
    forever begin
      @(negedge clk);
      vout_ready  = !(cyc < vout_hold_until) && !draw(vout_stop_pct);
      lx_tx_ready = !(cyc < tx_hold_until)   && !draw(tx_stop_pct);
    end
  end

  // ==========================================================================
  // Step port and stream monitor
  // ==========================================================================

  int          accept_count   = 0;
  int          done_count     = 0;
  bit          step_running   = 1'b0;
  bit          pending_refac  = 1'b0;
  bit          step_refac     = 1'b0;
  int          step_accept    = 0;
  int          step_src_words = 0;
  int          step_outputs   = 0;
  bit          last_error     = 1'b0;
  int          last_cycles    = 0;

  // per-step marks for placing reset events
  int          mark_src_first  [MAX_STEPS];
  int          mark_vout_first [MAX_STEPS];
  int          mark_vout_last  [MAX_STEPS];
  int          mark_done       [MAX_STEPS];
  int          step_vout_words = 0;
  real         done_time       = 0.0;

  // Steps that the testbench adds after a script have no model result, so
  // their voltage and line words are taken without a compare.
  bit          free_outputs    = 1'b0;

  bit          vout_pending   = 1'b0;
  logic [63:0] vout_last      = '0;
  bit          tx_pending     = 1'b0;
  logic [63:0] tx_last        = '0;

  always @(posedge clk) begin : port_monitor
    int          index;
    logic [63:0] expected;
    bit          core_quiet;
    bit          core_judge;
    core_quiet = !rst_n && core_low_edges >= 3;
    core_judge =  rst_n && core_high_edges >= 3 && core_seen_reset;
    cyc++;
    index = (accept_count - 1) % MAX_STEPS;

    // outputs held low by a core reset
    if (core_quiet &&
        {step_busy, step_done, step_error, src_ready, vout_valid, lx_tx_valid, lx_rx_ready} !== 7'b0)
      fail($sformatf("outputs not low in core reset: busy %b done %b error %b src_ready %b vout_valid %b tx_valid %b rx_ready %b",
                     step_busy, step_done, step_error, src_ready, vout_valid, lx_tx_valid, lx_rx_ready));

    // A reset of one cycle at the pin still resets the core, so the step
    // is over from the first low edge.
    if (!rst_n) begin
      if (step_running) begin
        step_running = 1'b0;
        step_epoch++;
        done_count   = accept_count;
      end
      vout_pending = 1'b0;
      tx_pending   = 1'b0;
      rx_offered   = 1'b0;
    end

    if (core_judge) begin
      if ($isunknown({step_busy, step_done, step_error, src_ready, vout_valid, lx_tx_valid, lx_rx_ready}))
        fail($sformatf("unknown control output: busy %b done %b error %b src_ready %b vout_valid %b tx_valid %b rx_ready %b",
                       step_busy, step_done, step_error, src_ready, vout_valid, lx_tx_valid, lx_rx_ready));

      // receive register empty after a reset
      if (core_high_edges == 8 && !rx_offered && lx_rx_ready !== 1'b1)
        fail("lx_rx_ready low after a core reset with no word offered");

      // step handshake
      if (step_running) begin
        if (step_busy !== 1'b1) fail("step_busy low during a step");
        if (src_ready === 1'b1 && mark_src_first[index] < 0) mark_src_first[index] = cyc;
        if (src_valid && src_ready === 1'b1) step_src_words++;
        if (src_ready === 1'b1 || vout_valid === 1'b1 || lx_tx_valid === 1'b1) step_outputs++;
        if (step_done === 1'b1) begin
          step_running  = 1'b0;
          step_epoch++;
          last_error    = step_error;
          last_cycles   = cyc - step_accept + 1;
          mark_done[index] = cyc;
          done_time        = $realtime;
          done_count++;
          progress();
          if (step_error === 1'b1) begin
            if (last_cycles != 2)
              fail($sformatf("refused step ended %0d cycles after acceptance, expected 2", last_cycles));
            if (step_src_words != 0 || step_outputs != 0)
              fail("refused step moved stream words");
          end else begin
            if (step_src_words != node_count)
              fail($sformatf("step took %0d source words, NODE_COUNT is %0d", step_src_words, node_count));
            if (step_refac) begin
              refac_steps++;
              if (last_cycles > max_refactor) max_refactor = last_cycles;
            end else begin
              plain_steps++;
              if (last_cycles > max_plain) max_plain = last_cycles;
            end
          end
        end
      end else begin
        if (step_busy  !== 1'b0) fail("step_busy high with no step accepted");
        if (step_done  !== 1'b0) fail("step_done with no step running");
        if (src_ready  !== 1'b0) fail("src_ready high with no step running");
      end
      if (step_error === 1'b1 && step_done !== 1'b1) fail("step_error without step_done");

      // acceptance, or overrun while a step runs
      if (step_start === 1'b1) begin
        if (step_busy === 1'b0 && !step_running) begin
          step_running   = 1'b1;
          step_accept    = cyc;
          step_refac     = pending_refac;
          step_src_words = 0;
          step_outputs   = 0;
          step_vout_words = 0;
          index          = accept_count % MAX_STEPS;
          accept_cyc[index]      = cyc;
          mark_src_first[index]  = -1;
          mark_vout_first[index] = -1;
          mark_vout_last[index]  = -1;
          mark_done[index]       = -1;
          accept_count++;
        end else if (step_busy === 1'b1) exp_overrun = 1'b1;
      end

      // voltage words: held until taken, then compared in order
      if (vout_pending && (vout_valid !== 1'b1 || vout_data !== vout_last))
        fail($sformatf("vout word 0x%016h withdrawn or changed before it moved", vout_last));
      vout_pending = vout_valid === 1'b1 && !vout_ready;
      vout_last    = vout_data;
      if (vout_valid === 1'b1 && vout_ready && !streams_off) begin
        progress();
        step_vout_words++;
        if (accept_count > 0) begin
          if (mark_vout_first[(accept_count - 1) % MAX_STEPS] < 0)
            mark_vout_first[(accept_count - 1) % MAX_STEPS] = cyc;
          mark_vout_last[(accept_count - 1) % MAX_STEPS] = cyc;
        end
        if (free_outputs) ;
        else if (vout_exp.size() == 0)
          fail($sformatf("unexpected vout word 0x%016h", vout_data));
        else begin
          expected = vout_exp.pop_front();
          if (vout_data !== expected)
            fail($sformatf("vout word 0x%016h, expected 0x%016h (node %0d)",
                           vout_data, expected, expected[38:32]));
        end
      end

      // line words sent to the neighbor
      if (tx_pending && (lx_tx_valid !== 1'b1 || lx_tx_data !== tx_last))
        fail($sformatf("line word 0x%016h withdrawn or changed before it moved", tx_last));
      tx_pending = lx_tx_valid === 1'b1 && !lx_tx_ready;
      tx_last    = lx_tx_data;
      if (lx_tx_valid === 1'b1 && lx_tx_ready && !streams_off) begin
        progress();
        if (free_outputs) ;
        else if (tx_exp.size() == 0)
          fail($sformatf("unexpected line word 0x%016h", lx_tx_data));
        else begin
          expected = tx_exp.pop_front();
          if (lx_tx_data !== expected)
            fail($sformatf("line word 0x%016h, expected 0x%016h", lx_tx_data, expected));
        end
      end
    end else begin
      vout_pending = 1'b0;
      tx_pending   = 1'b0;
    end

    if (!rst_n) begin
      core_high_edges = 0;
      if (core_low_edges < 1000000) core_low_edges++;
      if (core_low_edges >= 3) core_seen_reset = 1'b1;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000000) core_high_edges++;
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin : watchdog
    forever begin
      #1000.0;
      if ($realtime - last_progress > watchdog_us * 1000.0) begin
        fail($sformatf("watchdog: no progress for %0d us (step running %b, %0d vout and %0d line words awaited, %0d source words queued)",
                       watchdog_us, step_running, vout_exp.size(), tx_exp.size(), src_q.size()));
        finish_bench();
      end
      if ($realtime > max_us * 1000.0) begin
        fail($sformatf("run longer than %0d us", max_us));
        finish_bench();
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset(input int cycles);
    u_driver.core_reset_begin();
    streams_off  = 1'b1;
    script_abort = 1'b1;
    flush_streams();
    exp_factors_valid = 1'b0;
    exp_state_valid   = 1'b0;
    exp_overrun       = 1'b0;
    exp_error         = 1'b0;
    exp_refactored    = 1'b0;
    factors_known     = 1'b1;
    u_driver.core_reset_end(cycles);
    streams_off  = 1'b0;
    progress();
  endtask

  task automatic cfg_reset(input int cycles);
    u_driver.cfg_reset(cycles);
    progress();
  endtask

  task automatic power_up();
    u_driver.power_up();
    progress();
  endtask

  // Core-served write and read in the first cfg_clk cycle after power-up.
  task automatic first_access_after_power_up();
    reg_write(ADDR_STEP_COUNT, 32'h5A5A_0001);
    reg_expect(ADDR_STEP_COUNT, 32'h5A5A_0001, 32'hFFFF_FFFF, "first access after power-up");
  endtask

  // ==========================================================================
  // Script
  // ==========================================================================

  logic [95:0] script [SCRIPT_WORDS];
  bit          script_abort   = 1'b0;
  bit          script_running = 1'b0;
  int          pass_base      = 0;
  int          pass_steps     = 0;
  int          script_active_ends [$];
  int          script_node_count  = 0;
  bit          script_refac [MAX_STEPS];
  int          script_good [$];
  int          script_step_total  = 0;

  // hooks of the current test, called by the interpreter
  bit          spare_pending  = 1'b0;
  int          clear_after    = -1;
  logic [15:0] spare_addr     = '0;
  logic [31:0] spare_value    = '0;

  task automatic load_script();
    int fd;
    int last;
    for (int i = 0; i < SCRIPT_WORDS; i++) script[i] = {OP_UNLOADED, 88'h0};
    fd = $fopen(script_path, "r");
    if (fd == 0) begin
      fail($sformatf("script %s not found", script_path));
      finish_bench();
      return;
    end
    $fclose(fd);
    $readmemh(script_path, script);

    // sizes and line ends that the script's load sets up
    last = -1;
    for (int i = 0; i < SCRIPT_WORDS; i++) begin
      logic [7:0]  op   = script[i][95:88];
      logic [15:0] addr = script[i][79:64];
      logic [31:0] data = script[i][31:0];
      if (op == OP_END || op == OP_UNLOADED) begin
        last = i;
        break;
      end
      if (op == OP_WRITE && addr == ADDR_NODE_COUNT) script_node_count = int'(data[7:0]);
      if (op == OP_WRITE && addr >= ADDR_LINE_CFG && addr < ADDR_LINE_CFG + 16 && data[31])
        script_active_ends.push_back(int'(addr[3:0]));
      if (op == OP_STEP) begin
        if (script_step_total < MAX_STEPS) script_refac[script_step_total] = script[i][64];
        script_step_total++;
      end
      if (op == OP_DONE && !script[i][64]) script_good.push_back(script_step_total - 1);
    end
    if (last < 0 || script[last][95:88] != OP_END) begin
      fail($sformatf("script %s has no END command", script_path));
      finish_bench();
      return;
    end
    if (script_good.size() == 0) begin
      fail($sformatf("script %s has no step that completes", script_path));
      finish_bench();
      return;
    end
    $display("INFO script %s: %0d commands, %0d steps, %0d nodes, %0d active line ends",
             script_path, last, script_step_total, script_node_count, script_active_ends.size());
  endtask

  // ==========================================================================
  // Predicted cycles
  // ==========================================================================

  int predicted_plain    = -1;
  int predicted_refactor = -1;

  // The model's case.txt beside the script gives the cycles of a plain and
  // of a refactorizing step.
  task automatic load_prediction();
    string path;
    string line;
    int    fd;
    int    value;
    if (script_path.len() < 10 || script_path.substr(script_path.len() - 10, script_path.len() - 1) != "script.hex") begin
      fail($sformatf("no case.txt beside script %s", script_path));
      return;
    end
    path = {script_path.substr(0, script_path.len() - 11), "case.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("%s not found", path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, " plain step %d", value) == 1) predicted_plain = value;
      else if ($sscanf(line, " refactorizing step %d", value) == 1) predicted_refactor = value;
    end
    $fclose(fd);
    if (predicted_plain <= 0 || predicted_refactor <= 0)
      fail($sformatf("%s gives no predicted cycles", path));
  endtask

  // A step may run an eighth and 32 cycles over the model's cost.
  function automatic int cycle_limit(input int predicted);
    return predicted + predicted / 8 + 32;
  endfunction

  task automatic check_cycles();
    $display("INFO cycles against the model: plain %0d (predicted %0d), refactorizing %0d (predicted %0d)",
             max_plain, predicted_plain, max_refactor, predicted_refactor);
    if (plain_steps > 0 && max_plain > cycle_limit(predicted_plain))
      fail($sformatf("plain step took %0d cycles, model predicts %0d", max_plain, predicted_plain));
    if (refac_steps > 0 && max_refactor > cycle_limit(predicted_refactor))
      fail($sformatf("refactorizing step took %0d cycles, model predicts %0d", max_refactor, predicted_refactor));
  endtask

  task automatic wait_done(input int step_number, input bit expect_error);
    while (done_count < step_number && !script_abort) @(posedge clk);
    if (script_abort) return;
    if (last_error !== expect_error)
      fail($sformatf("step_error %b at step_done, expected %b", last_error, expect_error));
    if (expect_error) exp_error = 1'b1;
    else begin
      exp_factors_valid = 1'b1;
      factors_known     = 1'b1;
    end
    exp_refactored = step_refac && !expect_error;
    check_status("after step_done");
    reg_expect(ADDR_LAST_CYCLES, last_cycles, 32'hFFFFFFFF, "LAST_CYCLES");
  endtask

  task automatic pulse_step(input logic [31:0] sw, input bit refac);
    int accepted = accept_count;
    pending_refac = refac;
    @(negedge clk);
    sw_state   = sw;
    step_start = 1'b1;
    @(negedge clk);
    step_start = 1'b0;
    if (accept_count != accepted + 1)
      fail("step_start not accepted");
  endtask

  // Called before the interpreter and its event process are forked, so that
  // both see the same pass.
  task automatic start_pass();
    script_running = 1'b1;
    script_abort   = 1'b0;
    pass_base      = accept_count;
    pass_steps     = 0;
  endtask

  // Runs the script from its first command to END, or until a core reset
  // cuts it short.
  task automatic interpret();
    int          step_number = 0;
    for (script_pc = 0; script_pc < SCRIPT_WORDS && !script_abort; script_pc++) begin
      logic [7:0]  op   = script[script_pc][95:88];
      logic [23:0] arg  = script[script_pc][87:64];
      logic [63:0] data = script[script_pc][63:0];
      if (op == OP_END) break;
      if (!memories_checked && (op == OP_SRC || op == OP_RX || op == OP_STEP)) check_memories();
      case (op)
        OP_WRITE: reg_write(arg[15:0], data[31:0]);
        OP_READ:  reg_expect(arg[15:0], data[31:0], 32'hFFFFFFFF, "READ");
        OP_SRC:   src_q.push_back(data[47:0]);
        OP_RX: begin
          rx_q.push_back(data);
          rx_step_q.push_back(accept_count);
        end
        OP_STEP: begin
          if (spare_pending) begin
            reg_write(spare_addr, spare_value);
            spare_pending = 1'b0;
          end
          pulse_step(data[31:0], arg[0]);
          step_number = accept_count;
          pass_steps++;
        end
        OP_VOUT:  vout_exp.push_back(data);
        OP_TX:    tx_exp.push_back(data);
        OP_DONE: begin
          wait_done(step_number, arg[0]);
          if (step_number - 1 - pass_base == clear_after && !script_abort) begin
            reg_write(ADDR_CONTROL, 32'h8);
            check_status("after clearing overrun");
          end
        end
        default: begin
          fail($sformatf("unknown script command 0x%02h", op));
          finish_bench();
        end
      endcase
      progress();
    end
    script_running = 1'b0;
  endtask

  // Waits until every queued word has moved and no unexpected word follows.
  task automatic drain(input string what);
    int waited = 0;
    while ((src_q.size() > 0 || src_valid || rx_q.size() > 0 || lx_rx_valid ||
            vout_exp.size() > 0 || tx_exp.size() > 0) && waited < 200000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 200000)
      fail($sformatf("%s: streams not drained: %0d source, %0d line words to send, %0d vout and %0d line words awaited",
                     what, src_q.size(), rx_q.size(), vout_exp.size(), tx_exp.size()));
    repeat (64) @(posedge clk);
  endtask

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  task automatic check_identity();
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    check_status("after reset");
  endtask

  // A step with state_valid clear is refused and moves nothing.
  task automatic refused_step(input string what);
    logic [31:0] count_before;
    int          number;
    string       outer = stage;
    stage = {what, ", refused step"};
    reg_read(ADDR_STEP_COUNT, count_before);
    pulse_step(32'h0, 1'b0);
    number = accept_count;
    repeat (20) if (done_count < number) @(posedge clk);
    if (done_count < number) fail({what, ": no step_done after a step with state_valid clear"});
    else if (last_error !== 1'b1) fail({what, ": step with state_valid clear was not refused"});
    exp_error      = 1'b1;
    exp_refactored = 1'b0;
    check_status({what, ", refused step"});
    reg_expect(ADDR_LAST_CYCLES, 32'd2, 32'hFFFFFFFF, {what, ", LAST_CYCLES of a refused step"});
    reg_expect(ADDR_STEP_COUNT, count_before, 32'hFFFFFFFF, {what, ", STEP_COUNT after a refused step"});
    reg_write(ADDR_CONTROL, 32'h8);
    check_status({what, ", flags cleared"});
    stage = outer;
  endtask

  // A register that the script leaves unused, for held-request checks.
  task automatic pick_spare();
    if (script_node_count > 0 && script_node_count < 128) begin
      spare_addr = ADDR_ROW_START + 16'd127;
      return;
    end
    for (int e = 15; e >= 0; e--) begin
      bit used = 1'b0;
      foreach (script_active_ends[i]) if (script_active_ends[i] == e) used = 1'b1;
      if (!used) begin
        spare_addr = ADDR_LINE_CFG + 16'(e);
        return;
      end
    end
    fail("no unused register for the held-request checks");
    finish_bench();
  endtask

  function automatic logic [31:0] spare_word(input int which);
    if (spare_addr >= ADDR_ROW_START) return 32'h2A5 ^ (which * 32'h1C3);
    return 32'h52A5 ^ (which * 32'h3C3C);
  endfunction

  // bits that the spare register keeps
  function automatic logic [31:0] spare_mask();
    return spare_addr >= ADDR_ROW_START ? 32'h0000_07FF : 32'h8001_FFFF;
  endfunction

  // Section 6 of the interface: restore the line words with their full
  // flags, then the script rewrites branch state, STEP_COUNT and the rest
  // and sets state_valid. Every slot of an active end is cleared first so
  // that no full flag survives from before the reset.
  task automatic clear_line_slots();
    foreach (script_active_ends[i])
      for (int slot = 0; slot < 32; slot++) begin
        logic [15:0] addr = ADDR_LINE_MEM + 16'(2 * (16 * slot + script_active_ends[i]));
        reg_write(addr, 32'h0);
        reg_write(addr + 16'd1, 32'h0);
      end
  endtask

  // The n-th step of the script that is not refused, or the last one.
  function automatic int good_step(input int n);
    return script_good[(n < script_good.size()) ? n : script_good.size() - 1];
  endfunction

  function automatic int pass_index(input int step);
    return (pass_base + step) % MAX_STEPS;
  endfunction

  task automatic wait_accept(input int step);
    while (accept_count <= pass_base + step && script_running) @(posedge clk);
  endtask

  task automatic wait_cycle(input int target);
    while (cyc < target) @(posedge clk);
  endtask

  // ==========================================================================
  // Reset and access sequences
  // ==========================================================================

  // Core reset in forward or in back substitution of a script step. The
  // forward point comes from a calibration pass, the back point is half way
  // through the step's voltage words.
  task automatic reset_in_substitution(input int step, input int at, input bit forward);
    string what = forward ? "forward substitution" : "back substitution";
    stage = {"core reset in ", what};
    clear_line_slots();
    start_pass();
    fork
      interpret();
      begin
        wait_accept(step);
        if (forward) wait_cycle(accept_cyc[pass_index(step)] + at);
        else while (script_running && step_running && step_vout_words < node_count / 2) @(posedge clk);
        if (!step_running || step_src_words != node_count ||
            (forward ? step_vout_words != 0 : step_vout_words == 0 || step_vout_words >= node_count))
          fail($sformatf("core reset missed the %s: %0d source and %0d voltage words moved",
                         what, step_src_words, step_vout_words));
        core_reset(20);
        if (mark_done[pass_index(step)] >= 0) fail({"step ended in ", what, " before the core reset acted"});
        reg_expect(ADDR_NODE_COUNT, 32'(script_node_count), 32'hFF, {"first access after a core reset in ", what});
      end
    join
    check_status({"after core reset in ", what});
    refused_step({"after core reset in ", what});
  endtask

  // Core reset of a single cycle at the pin in a script step, then a
  // refused step. The synchronized reset then lasts one cycle, and the
  // steps of the next pass show any state of the cut step that it missed.
  task automatic short_core_reset(input int step, input int at, input string what);
    stage = {"one-cycle core reset in ", what};
    clear_line_slots();
    start_pass();
    fork
      interpret();
      begin
        wait_accept(step);
        wait_cycle(accept_cyc[pass_index(step)] + at);
        if (!step_running) fail({"one-cycle core reset missed the ", what});
        core_reset(1);
        reg_expect(ADDR_NODE_COUNT, 32'(script_node_count), 32'hFF,
                   {"first access after a one-cycle core reset in ", what});
      end
    join
    check_status({"after a one-cycle core reset in ", what});
    refused_step({"after a one-cycle core reset in ", what});
  endtask

  // Core reset at every cycle of a NODE_COUNT read, so that some land while
  // the acknowledge crosses. The read is either answered before the reset
  // or held and served after it, and never returns another value.
  task automatic reset_during_read_ack();
    stage = "core reset during a read acknowledge";
    for (int delay = 0; delay < 32; delay++) begin
      logic [31:0] value;
      bit          ok;
      host_lock();
      fork
        access(1'b0, ADDR_NODE_COUNT, '0, value, ok);
        begin
          wait (reg_req === 1'b1);
          repeat (delay) @(posedge clk);
          core_reset(4);
        end
      join
      host_unlock();
      if (!ok) fail($sformatf("read abandoned over a core reset %0d cycles after the request", delay));
      else if (value !== 32'(script_node_count))
        fail($sformatf("read over a core reset %0d cycles after the request gave 0x%08h, expected 0x%08h",
                       delay, value, script_node_count));
    end
    check_status("after core resets during read acknowledges");
  endtask

  // Step after the script with the line ends off, one source word per node
  // and no model result.
  task automatic free_step(input logic [31:0] sw);
    for (int n = 0; n < node_count; n++) src_q.push_back({9'd0, 7'(n), 32'h3F80_0000});
    pulse_step(sw, 1'b0);
  endtask

  task automatic lines_off();
    foreach (script_active_ends[i]) reg_write(ADDR_LINE_CFG + 16'(script_active_ends[i]), 32'h0);
  endtask

  // Configuration reset near the end of a step while a write of the spare
  // register waits for it. The step starts 0 to 8 core cycles after a
  // cfg_clk edge and the reset falls 4 to 24 cycles before the step's end,
  // so that the reset meets the start of service at every half-cycle phase
  // of the two clocks. The first access after each reset is raised so that
  // the front end sees it at its first edge out of reset. It reads
  // NODE_COUNT, so that an acknowledge left over from the write would return
  // the wrong word. The spare register
  // must then hold the old or the new word, never a cleared one, and
  // address 0 must still read ID.
  task automatic cfg_reset_at_service();
    logic [31:0] held;
    logic [31:0] factored;
    int          length;
    int          made  = 0;
    int          tries = 0;
    stage = "configuration reset as a held write is served";
    lines_off();
    reg_read(ADDR_FACTORED_SW, factored);
    reg_read(spare_addr, held);
    free_outputs = 1'b1;
    free_step(factored);
    while (done_count < accept_count) @(posedge clk);
    length = mark_done[(accept_count - 1) % MAX_STEPS] - accept_cyc[(accept_count - 1) % MAX_STEPS];

    for (int shift = 0; shift < 9; shift++) begin
      for (int lead = 4; lead <= 24; lead++) begin
        logic [31:0] word = (spare_word(40 + tries) & spare_mask()) | 32'h1;
        logic [31:0] value;
        bit          ok;
        int          number;
        tries++;
        host_lock();
        @(posedge cfg_clk);
        repeat (shift) @(posedge clk);
        free_step(factored);
        number = accept_count - 1;
        fork
          access(1'b1, spare_addr, word, value, ok);
          begin
            wait_cycle(accept_cyc[number % MAX_STEPS] + length - lead);
            cfg_reset(1 + lead % 2);
          end
        join

        access(1'b0, ADDR_NODE_COUNT, '0, value, ok);
        if (!ok) fail("first access after a configuration reset abandoned");
        else if (value !== 32'(script_node_count))
          fail($sformatf("first read after a configuration reset %0d cycles before step end gave 0x%08h, NODE_COUNT is 0x%08h",
                         lead, value, script_node_count));

        access(1'b0, spare_addr, '0, value, ok);
        if (!ok) fail("spare read after a configuration reset abandoned");
        else if (value !== held && value !== word)
          fail($sformatf("spare register 0x%08h after a configuration reset %0d cycles before step end, expected 0x%08h or 0x%08h",
                         value, lead, held, word));
        else if (value === word) begin
          held = word;
          made++;
        end

        access(1'b0, ADDR_ID, '0, value, ok);
        if (!ok || value !== ID_VALUE)
          fail($sformatf("address 0 read 0x%08h after a configuration reset", value));
        host_unlock();
        while (done_count < accept_count) @(posedge clk);
      end
    end
    $display("INFO configuration resets before step end: %0d of %0d held writes made", made, tries);
    if (made == 0 || made == tries) fail("configuration resets never met both outcomes of a held write");
    drain("free steps");
    free_outputs = 1'b0;
  endtask

  // A write raised in a step and withdrawn before its acknowledge is
  // dropped, because the core serves no request while a step runs. The
  // next access waits out the quiet period and gets its own answer.
  task automatic withdrawn_write();
    logic [31:0] held;
    logic [31:0] factored;
    stage = "write withdrawn in a step";
    reg_read(ADDR_FACTORED_SW, factored);
    reg_read(spare_addr, held);
    free_outputs = 1'b1;
    host_lock();
    free_step(factored);
    u_driver.raise(1'b1, spare_addr, (~held & spare_mask()) | 32'h1);
    repeat (6) @(posedge cfg_clk);
    if (!step_running || reg_ack !== 1'b0) fail("step too short to withdraw a write in it");
    u_driver.lower();
    host_unlock();
    reg_expect(ADDR_NODE_COUNT, 32'(script_node_count), 32'hFFFF_FFFF, "first read after a withdrawn write");
    reg_expect(spare_addr, held, 32'hFFFF_FFFF, "spare register after a withdrawn write");
    while (done_count < accept_count) @(posedge clk);
    drain("free step");
    free_outputs = 1'b0;
  endtask

  // Configuration reset while reg_ack is high and reg_req is still raised,
  // for a front-end read and for a core read. The acknowledge must fall in
  // the reset, and the same read afterwards gives the same value.
  task automatic cfg_reset_in_ack();
    logic [15:0] addrs    [2] = '{ADDR_ID, ADDR_NODE_COUNT};
    logic [31:0] expected [2];
    expected[0] = ID_VALUE;
    expected[1] = 32'(script_node_count);
    stage = "configuration reset during an acknowledge";
    for (int i = 0; i < 2; i++) begin
      int waited = 0;
      host_lock();
      u_driver.raise(1'b0, addrs[i], reg_wdata);
      while (reg_ack !== 1'b1) begin
        @(posedge cfg_clk);
        if (++waited > ACCESS_LIMIT) begin
          fail($sformatf("no reg_ack for the read of 0x%04h", addrs[i]));
          finish_bench();
        end
      end
      repeat (3) @(posedge cfg_clk);
      if (reg_ack !== 1'b1) fail($sformatf("reg_ack of 0x%04h fell with reg_req high", addrs[i]));
      fork
        cfg_reset(6);
        begin
          repeat (5) @(posedge cfg_clk);
          if (reg_ack !== 1'b0)
            fail($sformatf("reg_ack of 0x%04h still high in a configuration reset", addrs[i]));
          u_driver.lower();
        end
      join
      host_unlock();
      reg_expect(addrs[i], expected[i], 32'hFFFF_FFFF, "read after a configuration reset in its acknowledge");
    end
  endtask

  // Interface section 7: step_start in the cycles around a read of
  // STEP_COUNT, in steps that follow the script with the line ends off. A
  // read acknowledged before step_done gives the count before the step, one
  // acknowledged after it the count after the step.
  task automatic start_meets_access();
    logic [31:0] count;
    logic [31:0] factored;
    int          began  = 0;
    int          waited = 0;
    stage = "step_start with a host request";
    lines_off();
    reg_read(ADDR_FACTORED_SW, factored);
    reg_read(ADDR_STEP_COUNT, count);
    free_outputs = 1'b1;
    for (int delay = 0; delay < 24; delay++) begin
      logic [31:0] value;
      bit          ok;
      real         ack_time = 0.0;
      host_lock();
      fork
        access(1'b0, ADDR_STEP_COUNT, '0, value, ok);
        begin
          wait (reg_req === 1'b1);
          repeat (delay) @(posedge clk);
          free_step(factored);
        end
        begin
          wait (reg_ack === 1'b1);
          ack_time = $realtime;
        end
      join
      host_unlock();
      while (done_count < accept_count) @(posedge clk);
      if (!ok) fail($sformatf("read with step_start %0d cycles later abandoned", delay));
      else if (ack_time < done_time) begin
        began++;
        if (value !== count)
          fail($sformatf("read served ahead of a step gave 0x%08h, expected 0x%08h", value, count));
      end else begin
        waited++;
        if (value !== count + 1)
          fail($sformatf("read held over a step gave 0x%08h, expected 0x%08h", value, count + 1));
      end
      count = count + 1;
    end
    $display("INFO step_start against a read: %0d reads served first, %0d held over the step", began, waited);
    if (began == 0 || waited == 0) fail("step_start never met both outcomes of a host read");
    drain("free steps");
    free_outputs = 1'b0;
  endtask

  // ==========================================================================
  // Register port at the clock bound
  // ==========================================================================

  // Interface section 6 needs clk at least 1.75 times as fast as cfg_clk.
  // The run gives both periods (+period_ns=1.112 +cfg_period_ns=1.946), so
  // that the ratio is exact in whole picoseconds.
  task automatic check_clock_ratio();
    int  period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    int  cfg_ps    = 2 * $rtoi(cfg_period_ns * 500.0 + 0.5);
    real ratio     = real'(cfg_ps) / real'(period_ps);
    $display("INFO clk period %0d ps, cfg_clk period %0d ps, ratio %0.4f", period_ps, cfg_ps, ratio);
    if (cfg_ps * 4 != period_ps * 7)
      fail($sformatf("clock ratio %0.4f, this test needs exactly 1.75", ratio));
  endtask

  // Core and front-end accesses back to back, each value read at once and
  // again after the burst. The script loads its own values afterwards.
  task automatic back_to_back();
    logic [31:0] row_words  [16];
    logic [31:0] line_words [16];
    logic [31:0] coef_word  [4];
    stage = "back-to-back accesses";
    for (int i = 0; i < 16; i++) begin
      row_words[i]  = (32'h9E37_79B9 * (i + 1)) & 32'h7FF;
      line_words[i] = (32'h7F4A_7C15 * (i + 3)) & 32'h0001_FFFF;
      reg_write(ADDR_ROW_START + 16'(i), row_words[i]);
      reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a core write");
      reg_expect(ADDR_ROW_START + 16'(i), row_words[i], 32'h7FF, "ROW_START after a front-end read");
      check_status("between core accesses", 1'b0, 0);
      reg_write(ADDR_LINE_CFG + 16'(i), line_words[i]);
      reg_expect(ADDR_LINE_CFG + 16'(i), line_words[i], 32'h8001_FFFF, "LINE_CFG written just before");
    end
    for (int p = 0; p < 4; p++) begin
      coef_word[p] = 32'hA5A5_0000 ^ (32'h0101_0101 << p);
      reg_write(16'h4000 + 16'(4 * 255 + p), coef_word[p]);
    end
    for (int p = 0; p < 4; p++)
      reg_expect(16'h4000 + 16'(4 * 255 + p), coef_word[p], 32'hFFFF_FFFF, "coefficient word part");
    reg_write(16'h1000 + 16'(2 * 2047), 32'h1357_9BDF);
    reg_write(16'h1000 + 16'(2 * 2047 + 1), 32'h5B);
    reg_expect(16'h1000 + 16'(2 * 2047), 32'h1357_9BDF, 32'hFFFF_FFFF, "LU word part 0");
    reg_expect(16'h1000 + 16'(2 * 2047 + 1), 32'h5B, 32'h7F, "LU word part 1");
    for (int i = 0; i < 16; i++) begin
      reg_expect(ADDR_ROW_START + 16'(i), row_words[i], 32'h7FF, "ROW_START after the burst");
      reg_expect(ADDR_LINE_CFG + 16'(i), line_words[i], 32'h8001_FFFF, "LINE_CFG after the burst");
    end
  endtask

  // A request withdrawn before its acknowledge, then at once a read of
  // another register, at every delay of the withdrawal and at 16 phases of
  // cfg_clk against clk. The read must return its own register, never the
  // answer to the withdrawn request. A withdrawn write is made or not made.
  task automatic withdrawn_requests();
    logic [31:0] factored = 32'hC3A5_0F1E;
    logic [31:0] count    = 32'h0123_4567;
    int          made     = 0;
    int          writes   = 0;
    int          trials   = 0;
    int          early    = 0;
    int          period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    stage = "requests withdrawn at the clock bound";
    reg_write(ADDR_FACTORED_SW, factored);
    reg_write(ADDR_STEP_COUNT, count);
    for (int phase = 0; phase < 16; phase++) begin
      for (int delay = 0; delay < 10; delay++) begin
        for (int write = 0; write < 2; write++) begin
          logic [31:0] word = count ^ 32'h5A00_0000 ^ 32'(trials);
          logic [31:0] value;
          bit          ok;
          bit          seen;
          bit          timed_out;
          trials++;
          host_lock();
          u_driver.align_cfg_clock((phase * period_ps / 16) / 1000.0);
          if (write) u_driver.raise(1'b1, ADDR_STEP_COUNT, word);
          else       u_driver.raise(1'b0, ADDR_FACTORED_SW, '0);
          repeat (delay) @(posedge cfg_clk);
          if (reg_ack !== 1'b1) early++;
          u_driver.lower();
          u_driver.await_ack(1'b0, seen, timed_out);
          if (!seen) fail("reg_ack stays high after a withdrawn request");
          access(1'b0, write ? ADDR_FACTORED_SW : ADDR_STEP_COUNT, '0, value, ok);
          host_unlock();
          if (!ok) fail("read after a withdrawn request abandoned");
          else if (write && value !== factored)
            fail($sformatf("FACTORED_SW read after a withdrawn write, %0d cycles in, phase %0d/16: 0x%08h, expected 0x%08h",
                           delay, phase, value, factored));
          else if (!write && value !== count)
            fail($sformatf("STEP_COUNT read after a withdrawn read, %0d cycles in, phase %0d/16: 0x%08h, expected 0x%08h",
                           delay, phase, value, count));
          if (write) begin
            writes++;
            reg_read(ADDR_STEP_COUNT, value);
            if (value === word) begin
              made++;
              count = word;
            end else if (value !== count)
              fail($sformatf("STEP_COUNT 0x%08h after a withdrawn write of 0x%08h, held 0x%08h", value, word, count));
          end
        end
      end
    end
    $display("INFO withdrawn requests: %0d trials, %0d withdrawn before reg_ack, %0d of %0d writes made",
             trials, early, made, writes);
    if (early == 0) fail("no request withdrawn before its acknowledge");
  endtask

  // A configuration reset while a write waits for its acknowledge, then at
  // once a read of another register, at 8 delays and 16 phases.
  task automatic cfg_resets_in_access();
    logic [31:0] factored = 32'h3C5A_F0E1;
    logic [31:0] count    = 32'h7654_3210;
    int          made      = 0;
    int          trials    = 0;
    int          abandoned = 0;
    int          period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    stage = "configuration resets at the clock bound";
    reg_write(ADDR_FACTORED_SW, factored);
    reg_write(ADDR_STEP_COUNT, count);
    for (int phase = 0; phase < 16; phase++) begin
      for (int delay = 0; delay < 8; delay++) begin
        logic [31:0] word = count ^ 32'h00A5_0000 ^ 32'(trials);
        logic [31:0] value;
        bit          ok;
        trials++;
        host_lock();
        u_driver.align_cfg_clock((phase * period_ps / 16) / 1000.0);
        fork
          access(1'b1, ADDR_STEP_COUNT, word, value, ok);
          begin
            repeat (delay) @(posedge cfg_clk);
            cfg_reset(1 + delay % 2);
          end
        join
        if (!ok) abandoned++;
        access(1'b0, ADDR_FACTORED_SW, '0, value, ok);
        host_unlock();
        if (!ok) fail("read after a configuration reset abandoned");
        else if (value !== factored)
          fail($sformatf("FACTORED_SW read after a configuration reset %0d cycles into a write, phase %0d/16: 0x%08h, expected 0x%08h",
                         delay, phase, value, factored));
        reg_read(ADDR_STEP_COUNT, value);
        if (value === word) begin
          made++;
          count = word;
        end else if (value !== count)
          fail($sformatf("STEP_COUNT 0x%08h after a configuration reset in a write of 0x%08h, held 0x%08h",
                         value, word, count));
      end
    end
    $display("INFO configuration resets in a write: %0d trials, %0d abandoned, %0d writes made",
             trials, abandoned, made);
    if (abandoned == 0) fail("no write abandoned by a configuration reset");
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Script alone, with the stream behavior of the settings.
  task automatic test_plain();
    start_pass();
    interpret();
    drain("end of script");
    if (!random_flow && !rx_late) check_cycles();
  endtask

  task automatic test_workload();
    test_plain();
    $display("FIGURE step_cycles %0d", max_plain);
    $display("FIGURE refactor_step_cycles %0d", max_refactor);
    if (plain_steps == 0)    fail("workload has no plain step");
    if (refac_steps == 0)    fail("workload has no refactorizing step");
    if (max_plain > 4500)    fail($sformatf("plain step took %0d cycles, limit 4500", max_plain));
    if (max_refactor > 9000) fail($sformatf("refactorizing step took %0d cycles, limit 9000", max_refactor));
  endtask

  // Neighbor words that arrive late, as from a neighbor that refactorizes.
  task automatic test_late_lines();
    if (script_active_ends.size() == 0) begin
      fail("case has no active line end");
      return;
    end
    rx_late = 1'b1;
    test_plain();
  endtask

  // Back-pressure with long stalls on every stream.
  task automatic test_stall();
    bit tx_stalled = 1'b0;
    int accepted;
    start_pass();
    fork
      interpret();
      begin
        // stalled neighbor: lx_tx_ready low for 3000 cycles from the first
        // line word, long enough to fill the queue and hold a later step
        wait_accept(good_step(0));
        while (script_running && !tx_stalled) begin
          @(posedge clk);
          if (lx_tx_valid === 1'b1) begin
            tx_hold_until = cyc + 3000;
            tx_stalled    = 1'b1;
          end
        end
        if (!tx_stalled) fail("no line word to stall: case sends none");
        wait_cycle(tx_hold_until - 1);
        if (!step_running || cyc - step_accept < 1000 || lx_tx_valid !== 1'b1)
          fail("stalled neighbor held no step");
        $display("INFO line port stalled until cycle %0d, step held for %0d cycles",
                 tx_hold_until, cyc - step_accept);

        // source gap of 2000 cycles after the first word of the next step
        accepted = accept_count;
        while (script_running && accept_count == accepted) @(posedge clk);
        while (script_running && step_src_words == 0) @(posedge clk);
        src_hold_until = cyc + 2000;
        wait_cycle(src_hold_until - 1);
        if (script_running && (!step_running || step_src_words >= node_count))
          fail("step did not wait for its source words");

        // voltage sink stopped for 2000 cycles after the first word of the next step
        accepted = accept_count;
        while (script_running && accept_count == accepted) @(posedge clk);
        while (script_running && mark_vout_last[(accept_count - 1) % MAX_STEPS] < 0) @(posedge clk);
        vout_hold_until = cyc + 2000;
        if (!script_running) fail("script ended before the voltage stall");
      end
    join
    drain("end of script");
  endtask

  // Host access during a step, step_start while busy, refused step.
  task automatic test_access();
    int read_step    = good_step(0);
    int overrun_step = good_step(1);
    int status_step  = good_step(2);

    reg_write(ADDR_STEP_COUNT, 32'h13);
    refused_step("after power-up");
    clear_after = overrun_step;

    start_pass();
    fork
      interpret();
      begin
        logic [31:0] value;
        bit          early;

        // access raised in a step waits for step_done
        wait_accept(read_step);
        src_hold_until = cyc + 300;
        while (script_running && step_src_words == 0) @(posedge clk);
        reg_expect(ADDR_NODE_COUNT, 32'(script_node_count), 32'hFF, "NODE_COUNT read during a step");

        // second step_start while busy sets overrun
        wait_accept(overrun_step);
        src_hold_until = cyc + 300;
        repeat (8) @(posedge clk);
        if (step_running) begin
          @(negedge clk);
          step_start = 1'b1;
          @(negedge clk);
          step_start = 1'b0;
          if (!exp_overrun) fail("step_start while busy not seen as an overrun");
        end else fail("step too short for the overrun check");

        // STATUS during a step shows busy
        wait_accept(status_step);
        src_hold_until = cyc + 300;
        repeat (STATUS_LAG) @(posedge cfg_clk);
        early = step_running;
        reg_read(ADDR_STATUS, value);
        if (!early || !step_running) fail("step ended before the STATUS read");
        else if (value[ST_BUSY] !== 1'b1)
          fail($sformatf("STATUS 0x%08h during a step without busy", value));
      end
    join
    drain("end of script");
    start_meets_access();
  endtask

  // Register port with clk exactly 1.75 times as fast as cfg_clk, then the
  // case's script and the withdrawn and reset accesses that need the bound.
  task automatic test_ratio();
    check_clock_ratio();
    back_to_back();
    withdrawn_requests();
    cfg_resets_in_access();
    test_plain();
    pick_spare();
    cfg_reset_in_ack();
    lines_off();
    withdrawn_write();
  endtask

  // Core reset within each kind of traffic, a long core reset with status
  // reads, and a configuration reset during a held request.
  task automatic test_resets();
    int          refac_step      = -1;
    int          plain_inject_at = -1;
    int          branch_step     = good_step(script_good.size() - 1);
    int          held_step       = good_step(0);
    int          refac_at;
    int          branch_at;
    int          subst_step      = good_step(1);
    int          forward_at;
    int          back_at;
    logic [31:0] value;
    bit          ok;

    pick_spare();

    stage = "calibration pass";
    spare_pending = 1'b1;
    spare_value   = spare_word(0);
    start_pass();
    interpret();
    drain("calibration pass");
    foreach (script_good[i]) begin
      int s    = script_good[i];
      int inject_at = mark_src_first[pass_index(s)] - accept_cyc[pass_index(s)];
      if (script_refac[s] && refac_step < 0) begin
        refac_step = s;
        refac_at   = inject_at;
      end
      if (!script_refac[s] && (plain_inject_at < 0 || inject_at < plain_inject_at)) plain_inject_at = inject_at;
    end
    if (refac_step < 0) begin
      fail("case has no refactorizing step to reset");
      return;
    end
    if (plain_inject_at < 0) plain_inject_at = 0;
    forward_at = mark_vout_first[pass_index(subst_step)] - accept_cyc[pass_index(subst_step)] - 10;
    back_at    = (mark_vout_first[pass_index(subst_step)] + mark_vout_last[pass_index(subst_step)]) / 2
               - accept_cyc[pass_index(subst_step)];
    refac_at = (plain_inject_at + refac_at) / 2;
    branch_at = (mark_vout_last[pass_index(branch_step)] + mark_done[pass_index(branch_step)]) / 2
              - accept_cyc[pass_index(branch_step)];
    if (mark_done[pass_index(branch_step)] - mark_vout_last[pass_index(branch_step)] < 10) begin
      fail("branch update too short to place a core reset in it");
      return;
    end
    $display("INFO reset points: refactorization at step %0d cycle %0d, branch update at step %0d cycle %0d",
             refac_step, refac_at, branch_step, branch_at);

    stage = "long core reset";
    fork
      core_reset(3000);
      begin
        repeat (8) @(posedge cfg_clk);
        for (int i = 0; i < 6; i++) begin
          reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during a core reset");
          check_status("during a long core reset", 1'b1);
          if (i == 2) begin
            @(negedge clk);
            step_start = 1'b1;
            @(negedge clk);
            step_start = 1'b0;
          end
          repeat (40) @(posedge cfg_clk);
        end
        if (rst_n !== 1'b0) fail("long core reset ended before the status reads");
      end
    join
    repeat (16) @(posedge clk);
    if (accept_count != done_count) fail("step_start during a core reset started a step");
    check_status("after a long core reset");
    refused_step("after a long core reset");

    stage = "core reset with a held request";
    clear_line_slots();
    spare_pending = 1'b1;
    spare_value   = spare_word(0);
    start_pass();
    fork
      interpret();
      begin
        wait_accept(held_step);
        src_hold_until = cyc + 600;
        while (script_running && step_src_words == 0) @(posedge clk);
        if (!script_running) fail("held-request reset not reached");
        host_lock();
        fork
          access(1'b1, spare_addr, spare_word(1), value, ok);
          begin
            repeat (4) @(posedge cfg_clk);
            if (!step_running) fail("step ended before the core reset of the held request");
            if (reg_ack === 1'b1) fail("held request acknowledged during a step");
            core_reset(40);
          end
        join
        host_unlock();
        if (!ok) fail("held request lost over a core reset");
      end
    join
    check_status("after core reset with a held request");
    reg_expect(spare_addr, spare_word(1), 32'hFFFF_FFFF, "held write served after the core reset");
    refused_step("after core reset with a held request");

    stage = "core reset in a refactorization";
    clear_line_slots();
    start_pass();
    fork
      interpret();
      begin
        wait_accept(refac_step);
        wait_cycle(accept_cyc[pass_index(refac_step)] + refac_at);
        if (!step_running || mark_src_first[pass_index(refac_step)] >= 0)
          fail("core reset missed the refactorization");
        core_reset(30);
        if (mark_done[pass_index(refac_step)] >= 0) fail("refactorizing step ended before the core reset acted");
        reg_expect(ADDR_NODE_COUNT, 32'(script_node_count), 32'hFF, "first access after a core reset");
      end
    join
    check_status("after core reset in a refactorization");
    refused_step("after core reset in a refactorization");

    stage = "core reset in the branch update";
    clear_line_slots();
    start_pass();
    fork
      interpret();
      begin
        wait_accept(branch_step);
        wait_cycle(accept_cyc[pass_index(branch_step)] + branch_at);
        if (!step_running || mark_vout_last[pass_index(branch_step)] < 0)
          fail("core reset missed the branch update");
        core_reset(30);
        if (mark_done[pass_index(branch_step)] >= 0) fail("step ended in the branch update before the core reset acted");
        reg_write(ADDR_STEP_COUNT, 32'h0BAD_0005);
        reg_expect(ADDR_STEP_COUNT, 32'h0BAD_0005, 32'hFFFF_FFFF, "first write after a core reset");
      end
    join
    check_status("after core reset in the branch update");
    refused_step("after core reset in the branch update");

    reset_in_substitution(subst_step, forward_at, 1'b1);
    reset_in_substitution(subst_step, 0, 1'b0);
    reset_during_read_ack();

    // one-cycle resets, each checked by the steps of the next pass
    short_core_reset(subst_step, forward_at, "forward substitution");
    short_core_reset(subst_step, back_at, "back substitution");
    for (int offset = -6; offset <= 6; offset += 6)
      short_core_reset(branch_step, branch_at + offset, "the branch update");

    stage = "configuration reset with a held request";
    clear_line_slots();
    spare_pending = 1'b1;
    spare_value   = spare_word(0);
    start_pass();
    fork
      interpret();
      begin
        wait_accept(branch_step);
        src_hold_until = cyc + 600;
        repeat (4) @(posedge clk);
        if (!step_running) fail("step too short for the configuration reset");
        host_lock();
        fork
          access(1'b1, spare_addr, spare_word(2), value, ok);
          begin
            repeat (4) @(posedge cfg_clk);
            if (!step_running) fail("step ended before the configuration reset");
            cfg_reset(8);
            if (!step_running) fail("step ended during the configuration reset");
          end
        join
        if (ok) fail("write acknowledged across a configuration reset");
        access(1'b0, spare_addr, '0, value, ok);
        if (!ok) fail("first access after the configuration reset abandoned");
        if (value !== spare_word(0))
          fail($sformatf("held write made across a configuration reset: 0x%08h, expected 0x%08h",
                         value, spare_word(0)));
        access(1'b0, ADDR_ID, '0, value, ok);
        host_unlock();
        if (!ok || value !== ID_VALUE)
          fail($sformatf("address 0 read 0x%08h after a configuration reset", value));
      end
    join
    drain("end of script");

    cfg_reset_in_ack();
    cfg_reset_at_service();
    withdrawn_write();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    read_settings();
    load_script();
    load_prediction();
    start_clocks();
    power_up();
    first_access_after_power_up();
    check_identity();
    stage = test_name;
    case (test_name)
      "workload":  test_workload();
      "resets":    test_resets();
      "access":    test_access();
      "stall":     test_stall();
      "latelines": test_late_lines();
      "plain":     test_plain();
      "ratio":     test_ratio();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
