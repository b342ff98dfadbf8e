--- a/design.json
+++ b/design.json
@@ -73,7 +73,7 @@
       "+test=stall +case=small +seed=7",
       "+case=corners +seed=3",
       "+case=scatter +seed=4",
-      "+case=lines +seed=11",
+      "+test=waits +case=lines +seed=11",
       "+test=latelines +case=lines +seed=5",
       "+case=fulllist",
       "+case=pairs",
--- a/tb/emt_solver_tb.sv
+++ b/tb/emt_solver_tb.sv
@@ -21,7 +21,7 @@
   localparam logic [15:0] ADDR_ROW_START   = 16'h0100;
   localparam logic [15:0] ADDR_LINE_MEM    = 16'h4800;
 
-  localparam logic [31:0] ID_VALUE         = 32'h454D5401;
+  localparam logic [31:0] ID_VALUE         = 32'h454D5402;
 
   localparam int          ST_CORE_RESET    = 0;
   localparam int          ST_BUSY          = 1;
@@ -30,6 +30,8 @@
   localparam int          ST_OVERRUN       = 4;
   localparam int          ST_ERROR         = 5;
   localparam int          ST_REFACTORED    = 6;
+  localparam int          ST_RX_WAIT       = 7;
+  localparam int          ST_TX_WAIT       = 8;
 
   localparam logic [7:0]  OP_END           = 8'h00;
   localparam logic [7:0]  OP_WRITE         = 8'h01;
@@ -159,7 +161,7 @@
     void'($value$plusargs("max_us=%d", max_us));
     void'($value$plusargs("watchdog_us=%d", watchdog_us));
     if (!$value$plusargs("script=%s", script_path))
-      script_path = $sformatf("tests/cases/%s/script.hex", case_name);
+      script_path = $sformatf("tests/cases/rev2/%s/script.hex", case_name);
     if ($value$plusargs("seed=%d", seed)) begin
       random_flow   = 1'b1;
       void'($urandom(seed));
@@ -246,6 +248,10 @@
 
   bit          read_acked = 1'b0;
   logic [31:0] read_data  = '0;
+  bit          ack_before = 1'b0;
+  bit          req_before = 1'b0;
+  bit          rise_due   = 1'b0;
+  bit          fall_due   = 1'b0;
 
   always @(posedge cfg_clk) begin : cfg_monitor
     bit cfg_quiet;
@@ -257,6 +263,22 @@
     if (cfg_judge && $isunknown(reg_ack))
       fail("reg_ack is unknown");
 
+    // the acknowledge rises only while a request is up
+    if (cfg_judge && reg_ack === 1'b1 && !ack_before && !req_before && reg_req !== 1'b1)
+      fail("reg_ack rose while reg_req was low");
+
+    // front end latency: an ID or STATUS read is acknowledged, and reg_ack
+    // falls after a request, in the cfg_clk cycle after the one that sees it
+    if (cfg_judge && rise_due && reg_ack !== 1'b1)
+      fail($sformatf("the read of 0x%04h was not acknowledged in the cfg_clk cycle after its request", reg_addr));
+    if (cfg_judge && fall_due && reg_ack !== 1'b0)
+      fail("reg_ack did not fall in the cfg_clk cycle after reg_req fell");
+    rise_due   = cfg_judge && reg_req === 1'b1 && !req_before && reg_ack === 1'b0 && !reg_we
+                 && reg_addr[15:1] == 15'd0;
+    fall_due   = cfg_judge && reg_req === 1'b0 && reg_ack === 1'b1;
+    ack_before = reg_ack === 1'b1;
+    req_before = reg_req === 1'b1;
+
     // read data held for as long as reg_ack stays high
     if (cfg_judge && reg_ack === 1'b1 && !reg_we) begin
       if (read_acked && reg_rdata !== read_data)
@@ -445,9 +467,11 @@
                      what, addr, value, expected, mask));
   endtask
 
+  // Every bit is compared: no wait can be in progress where this is called,
+  // so both wait bits and the unused bits 31:9 read 0.
   task automatic check_status(input string what, input bit in_reset = 1'b0, input int lag = STATUS_LAG);
     logic [31:0] expected;
-    logic [31:0] mask = 32'h7F;
+    logic [31:0] mask = 32'hFFFF_FFFF;
     repeat (lag) @(posedge cfg_clk);
     expected = '0;
     expected[ST_CORE_RESET]    = in_reset;
@@ -460,6 +484,25 @@
     reg_expect(ADDR_STATUS, expected, mask, {"STATUS ", what});
   endtask
 
+  // STATUS with busy and the wait bits given, the other flags as the bench
+  // expects them, and the bits of skip left out.
+  task automatic status_expect(input string what, input bit busy, input bit rx_wait, input bit tx_wait,
+                               input logic [31:0] skip = '0, input int lag = STATUS_LAG);
+    logic [31:0] expected = '0;
+    logic [31:0] mask     = ~skip;
+    repeat (lag) @(posedge cfg_clk);
+    expected[ST_BUSY]          = busy;
+    expected[ST_FACTORS_VALID] = exp_factors_valid;
+    expected[ST_STATE_VALID]   = exp_state_valid;
+    expected[ST_OVERRUN]       = exp_overrun;
+    expected[ST_ERROR]         = exp_error;
+    expected[ST_REFACTORED]    = exp_refactored;
+    expected[ST_RX_WAIT]       = rx_wait;
+    expected[ST_TX_WAIT]       = tx_wait;
+    if (!factors_known) mask[ST_FACTORS_VALID] = 1'b0;
+    reg_expect(ADDR_STATUS, expected, mask, {"STATUS ", what});
+  endtask
+
   // ==========================================================================
   // Streams
   // ==========================================================================
@@ -476,6 +519,7 @@
   int          tx_hold_until   = 0;
   bit          rx_late         = 1'b0;
   bit          rx_offered      = 1'b0;
+  int          rx_hold_from    = -1;     // words queued from this step on wait
 
   int          accept_cyc [MAX_STEPS];
 
@@ -493,6 +537,7 @@
 
   function automatic bit rx_released();
     int step = rx_step_q[0];
+    if (rx_hold_from >= 0 && step >= rx_hold_from) return 1'b0;
     if (!rx_late) return 1'b1;
     if (accept_count <= step) return 1'b0;
     return cyc >= accept_cyc[step % MAX_STEPS] + late_cycles;
@@ -1357,6 +1402,229 @@
   endtask
 
   // ==========================================================================
+  // Wait bits of STATUS
+  // ==========================================================================
+
+  // Steps of a script pass that meet the held neighbors. The line words
+  // queued before a step are those that the next step copies, so holding
+  // them from step WAIT_RX_STEP - 1 on makes step WAIT_RX_STEP wait in line
+  // copy. Step WAIT_TX_STEP leaves its line words in the transmit queue and
+  // step WAIT_TX_STEP + 1 waits behind them.
+  localparam int    WAIT_RX_STEP  = 3;
+  localparam int    WAIT_TX_STEP  = 5;
+  localparam int    WAIT_LIMIT    = 20000;    // clk cycles
+  localparam int    POLL_SHIFTS   = 18;       // clk cycles in four cfg_clk cycles
+  localparam int    WAIT_READS    = 8;        // STATUS reads in each wait
+
+  // flags that a step may change while it runs
+  localparam logic [31:0] IN_STEP_SKIP = (32'h1 << ST_FACTORS_VALID) | (32'h1 << ST_REFACTORED);
+
+  // Waits until step of the pass has been held in line copy for 100
+  // cycles, then reads STATUS with rx_wait set.
+  task automatic await_rx_wait(input int step);
+    int index;
+    wait_accept(step);
+    index = pass_index(step);
+    repeat (100) @(posedge clk);
+    if (!script_running || !step_running || accept_count != pass_base + step + 1 ||
+        mark_src_first[index] >= 0 || rx_q.size() == 0)
+      fail($sformatf("step %0d of the pass did not wait in line copy for the held line words", step));
+    wait_reads(1'b0);
+  endtask
+
+  // STATUS reads through a wait. Before each, cfg_clk is moved to another
+  // eighth of a clk period, and the reads lie 4 to 6 cfg_clk cycles apart,
+  // so that they sample the core in every cycle of a short pattern that
+  // repeats while the step waits. Each read shows the wait.
+  task automatic wait_reads(input bit tx);
+    string kind;
+    if (tx) kind = "transmit";
+    else    kind = "line copy";
+    for (int i = 0; i < WAIT_READS; i++) begin
+      u_driver.align_cfg_clock(period_ns * i / WAIT_READS);
+      status_expect($sformatf("in a %s wait, read %0d", kind, i + 1), 1'b1, !tx, tx, IN_STEP_SKIP,
+                    i == 0 ? STATUS_LAG : i % 3);
+    end
+  endtask
+
+  // Holds lx_tx_ready low from the acceptance of step on. The step ends
+  // with its line words in the transmit queue, where the STATUS read after
+  // its step_done sees them; the next step's branch update then waits
+  // behind them, and STATUS is read with tx_wait set.
+  task automatic await_tx_wait(input int step);
+    int sitting;
+    wait_accept(step);
+    tx_hold_until = cyc + 10 * WAIT_LIMIT;
+    while (script_running && done_count < pass_base + step + 1) @(posedge clk);
+    sitting = tx_exp.size();
+    if (!script_running || lx_tx_valid !== 1'b1 || sitting < 1 || sitting > 4)
+      fail($sformatf("step %0d did not end with line words in the transmit queue (%0d left)", step, sitting));
+    // the interpreter reads STATUS after step_done before it starts the next step
+    wait_accept(step + 1);
+    if (!script_running || lx_tx_valid !== 1'b1 || tx_exp.size() < sitting)
+      fail("line words left the transmit queue before the next step");
+    else
+      $display("INFO %0d line words sat in the transmit queue at the STATUS read after step_done", sitting);
+    while (script_running && step_running && step_vout_words < node_count) @(posedge clk);
+    repeat (150) @(posedge clk);
+    if (!script_running || !step_running || lx_tx_valid !== 1'b1 || lx_tx_ready !== 1'b0)
+      fail($sformatf("step %0d of the pass did not wait behind the full transmit queue", step + 1));
+    wait_reads(1'b1);
+  endtask
+
+  // A configuration reset in a wait, then at once a STATUS read that still
+  // shows the wait.
+  task automatic cfg_reset_in_wait(input bit tx);
+    string kind;
+    if (tx) kind = "transmit";
+    else    kind = "line copy";
+    host_lock();
+    cfg_reset(8);
+    host_unlock();
+    status_expect({"after a configuration reset in a ", kind, " wait"}, 1'b1, !tx, tx, IN_STEP_SKIP, 0);
+  endtask
+
+  // Script pass with a line copy wait and a transmit wait, each met by a
+  // configuration reset and then ended by the neighbor. Every step still
+  // matches the model.
+  task automatic waits_in_script();
+    stage = "waits in a script pass";
+    clear_line_slots();
+    start_pass();
+    rx_hold_from = pass_base + WAIT_RX_STEP - 1;
+    fork
+      interpret();
+      begin
+        int waited = 0;
+        int index;
+
+        // line copy wait, ended by the held words
+        await_rx_wait(WAIT_RX_STEP);
+        cfg_reset_in_wait(1'b0);
+        index          = pass_index(WAIT_RX_STEP);
+        src_hold_until = cyc + 10 * WAIT_LIMIT;
+        rx_hold_from   = -1;
+        while (mark_src_first[index] < 0 && step_running && waited < WAIT_LIMIT) begin
+          @(posedge clk);
+          waited++;
+        end
+        if (mark_src_first[index] < 0) fail("line copy did not end after the held line words were sent");
+        status_expect("after the held line words were copied", 1'b1, 1'b0, 1'b0, IN_STEP_SKIP);
+        if (!step_running) fail("step ended before the STATUS read after its line copy");
+        src_hold_until = 0;
+
+        // transmit wait, ended by the neighbor taking words
+        await_tx_wait(WAIT_TX_STEP);
+        cfg_reset_in_wait(1'b1);
+        tx_hold_until = 0;
+        waited = 0;
+        while (tx_exp.size() > 0 && waited < WAIT_LIMIT) begin
+          @(posedge clk);
+          waited++;
+        end
+        if (tx_exp.size() > 0) fail("held line words not taken after the neighbor became ready");
+        status_expect("after the neighbor took the held line words", 1'b0, 1'b0, 1'b0,
+                      IN_STEP_SKIP | (32'h1 << ST_BUSY));
+      end
+    join
+    drain("waits in a script pass");
+  endtask
+
+  // Core reset of cycles in a line copy or a transmit wait, with a STATUS
+  // read in the first cfg_clk cycle after a long reset ends, which may
+  // still show the reset in bit 0. A one-cycle reset is judged after the
+  // status lag. The neighbors keep holding their words until then, so the
+  // wait's conditions stand while the reset acts. The host then restores
+  // the state as after every core reset.
+  task automatic core_reset_in_wait(input bit tx, input int cycles);
+    string what;
+    if (tx) what = $sformatf("%0d-cycle core reset in a transmit wait", cycles);
+    else    what = $sformatf("%0d-cycle core reset in a line copy wait", cycles);
+    stage = what;
+    clear_line_slots();
+    start_pass();
+    if (!tx) rx_hold_from = pass_base + WAIT_RX_STEP - 1;
+    fork
+      interpret();
+      begin
+        logic [31:0] value;
+        bit          ok;
+        if (tx) await_tx_wait(WAIT_TX_STEP);
+        else    await_rx_wait(WAIT_RX_STEP);
+        host_lock();
+        core_reset(cycles);
+        if (cycles > 1) begin
+          access(1'b0, ADDR_STATUS, '0, value, ok);
+          if (!ok) fail("STATUS read after a core reset abandoned");
+          else if ((value & ~32'h1) !== 32'h0)
+            fail($sformatf("STATUS 0x%08h in the first cfg_clk cycle after a %s, expected 0 apart from bit 0",
+                           value, what));
+        end
+        host_unlock();
+      end
+    join
+    check_status({"after a ", what});
+    rx_hold_from  = -1;
+    tx_hold_until = 0;
+    refused_step({"after a ", what});
+  endtask
+
+  // Free steps with every active end's slot full and the neighbor always
+  // ready, so that no step waits. STATUS is read back to back from before
+  // each step to after its end and must show neither wait. Each step starts
+  // one clk cycle later against the reads, which come every four cfg_clk
+  // cycles, so that the reads meet every cycle of a step.
+  task automatic polled_free_steps();
+    logic [31:0] factored;
+    logic [31:0] count;
+    int          polls = 0;
+    stage = "STATUS read through free steps that never wait";
+    if (script_active_ends.size() == 0) begin
+      fail("case has no active line end for the polled steps");
+      return;
+    end
+    reg_read(ADDR_FACTORED_SW, factored);
+    reg_read(ADDR_STEP_COUNT, count);
+    free_outputs = 1'b1;
+    for (int shift = 0; shift < POLL_SHIFTS; shift++) begin
+      int slot = (int'(count) + shift) % 32;
+      bit stop = 1'b0;
+      foreach (script_active_ends[i]) begin
+        logic [15:0] addr = ADDR_LINE_MEM + 16'(2 * (16 * slot + script_active_ends[i]));
+        reg_write(addr, 32'h3F80_0000 + 32'(shift));
+        reg_write(addr + 16'd1, 32'h1);
+      end
+      host_lock();
+      @(posedge cfg_clk);
+      fork
+        while (!stop) begin
+          logic [31:0] value;
+          bit          ok;
+          access(1'b0, ADDR_STATUS, '0, value, ok);
+          polls++;
+          if (!ok) fail("STATUS read in a free step abandoned");
+          else if (value[ST_TX_WAIT] !== 1'b0 || value[ST_RX_WAIT] !== 1'b0 || value[31:9] !== 23'd0)
+            fail($sformatf("STATUS 0x%08h in a free step that cannot wait (start shifted %0d cycles)",
+                           value, shift));
+        end
+        begin
+          int number;
+          repeat (4 + shift) @(posedge clk);
+          free_step(factored);
+          number = accept_count;
+          while (done_count < number) @(posedge clk);
+          repeat (8) @(posedge cfg_clk);
+          stop = 1'b1;
+        end
+      join
+      host_unlock();
+    end
+    drain("polled free steps");
+    free_outputs = 1'b0;
+    $display("INFO %0d STATUS reads through %0d free steps", polls, POLL_SHIFTS);
+  endtask
+
+  // ==========================================================================
   // Register port at the clock bound
   // ==========================================================================
 
@@ -1633,12 +1901,37 @@
         if (!early || !step_running) fail("step ended before the STATUS read");
         else if (value[ST_BUSY] !== 1'b1)
           fail($sformatf("STATUS 0x%08h during a step without busy", value));
+        // the random gaps of the line stream may still hold the line copy,
+        // so bit 7 is left out; the branch update has not begun
+        else if (value[ST_TX_WAIT] !== 1'b0 || value[31:9] !== 23'd0)
+          fail($sformatf("STATUS 0x%08h before the branch update: transmit wait or unused bits set", value));
       end
     join
     drain("end of script");
     start_meets_access();
   endtask
 
+  // The case's script as the plain run plays it, then with the streams
+  // steady: a line copy wait and a transmit wait in a script pass, STATUS
+  // read through free steps that cannot wait, and a long and a one-cycle
+  // core reset in each wait.
+  task automatic test_waits();
+    if (script_active_ends.size() == 0) begin
+      fail("case has no active line end");
+      return;
+    end
+    test_plain();
+    $display("INFO plain part ended at %0.1f us with steps plain=%0d refactorizing=%0d",
+             $realtime / 1000.0, plain_steps, refac_steps);
+    random_flow = 1'b0;
+    waits_in_script();
+    polled_free_steps();
+    core_reset_in_wait(1'b0, 20);
+    core_reset_in_wait(1'b0, 1);
+    core_reset_in_wait(1'b1, 20);
+    core_reset_in_wait(1'b1, 1);
+  endtask
+
   // Register port with clk exactly 1.75 times as fast as cfg_clk, then the
   // case's script and the withdrawn and reset accesses that need the bound.
   task automatic test_ratio();
@@ -1866,6 +2159,7 @@
       "latelines": test_late_lines();
       "plain":     test_plain();
       "ratio":     test_ratio();
+      "waits":     test_waits();
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
