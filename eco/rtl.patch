
--- a/rtl/branch_unit.v
+++ b/rtl/branch_unit.v
@@ -19,6 +19,7 @@
     output wire         tx_push,
     output wire [63:0]  tx_word,
     input  wire         tx_full,
+    output reg          tx_wait,
 
     output wire         coef_ce,
     output wire         coef_we,
@@ -250,6 +251,14 @@
         end
     end
 
+    // a line word held by a full transmit queue
+    always @(posedge clk) begin
+        if (rst)
+            tx_wait <= 1'b0;
+        else
+            tx_wait <= (queue_count != 0) & tx_full;
+    end
+
     // ========================================================================
     // Control
     // ========================================================================

--- a/rtl/emt_solver.v
+++ b/rtl/emt_solver.v
@@ -83,6 +83,8 @@
     wire        overrun;
     wire        error;
     wire        refactored;
+    wire        rx_wait;
+    wire        tx_wait;
 
     reg_port u_reg_port (
         .cfg_clk    (cfg_clk),
@@ -100,7 +102,7 @@
         .core_wdata (core_wdata),
         .core_ack   (core_ack),
         .core_rdata (core_rdata),
-        .status     ({refactored, error, overrun, state_valid, factors_valid, seq_busy, core_rst})
+        .status     ({tx_wait, rx_wait, refactored, error, overrun, state_valid, factors_valid, seq_busy, core_rst})
     );
 
     // ========================================================================
@@ -594,6 +596,7 @@
         .tx_push       (tx_push),
         .tx_word       (tx_word),
         .tx_full       (tx_full),
+        .rx_wait       (rx_wait),
         .coef_ce       (inject_coef_ce),
         .coef_we       (inject_coef_we),
         .coef_addr     (inject_coef_addr),
@@ -677,6 +680,7 @@
         .step_count    (step_count),
         .line_cfg      (line_cfg),
         .tx_full       (tx_full),
+        .tx_wait       (tx_wait),
         .tx_push       (tx_push),
         .tx_word       (tx_word),
         .coef_ce       (branch_coef_ce),

--- a/rtl/inject_unit.v
+++ b/rtl/inject_unit.v
@@ -33,6 +33,7 @@
     input  wire         tx_push,
     input  wire [63:0]  tx_word,
     output wire         tx_full,
+    output wire         rx_wait,
 
     output wire         coef_ce,
     output wire         coef_we,
@@ -113,6 +114,7 @@
         .tx_push      (tx_push),
         .tx_word      (tx_word),
         .tx_full      (tx_full),
+        .rx_wait      (rx_wait),
         .line0_ce     (line0_ce),
         .line0_we     (line0_we),
         .line0_addr   (line0_addr),

--- a/rtl/line_unit.v
+++ b/rtl/line_unit.v
@@ -23,6 +23,7 @@
     input  wire         tx_push,
     input  wire [63:0]  tx_word,
     output wire         tx_full,
+    output reg          rx_wait,
 
     output wire         line0_ce,
     output wire         line0_we,
@@ -152,6 +153,7 @@
     wire [63:0] copy_word   = copy_end[3] ? line1_rdata : line0_rdata;
     wire        rx_store    = rx_read & ~read_blocked & ~rx_word[32] & ~line_blocked;
     wire        copy_clear  = copy_read & ~read_blocked & copy_word[32] & ~line_blocked;
+    wire        copy_miss   = copy_read & ~read_blocked & ~copy_word[32] & ~line_blocked;
 
     wire [7:0]  rx_addr     = {rx_slot, rx_end[2:0]};
     wire [7:0]  copy_addr   = {step_slot, copy_end[2:0]};
@@ -218,6 +220,8 @@
         copy_branch <= want_cfg[7:0];
     end
 
+    wire copy_finish = copy_run & (copy_pending == 16'b0) & ~copy_read;
+
     always @(posedge clk) begin
         if (rst) begin
             rx_full         <= 1'b0;
@@ -246,12 +250,12 @@
                       | (rx_read & read_blocked);
 
             // copy
-            copy_done <= copy_run & (copy_pending == 16'b0) & ~copy_read;
+            copy_done <= copy_finish;
             if (copy_start) begin
                 copy_run     <= 1'b1;
                 copy_pending <= active_ends;
             end else begin
-                if (copy_run & (copy_pending == 16'b0) & ~copy_read)
+                if (copy_finish)
                     copy_run <= 1'b0;
                 if (copy_clear)
                     copy_pending <= copy_pending & ~(16'b1 << copy_end);
@@ -259,6 +263,14 @@
         end
     end
 
+    // wait for a line word
+    always @(posedge clk) begin
+        if (rst | copy_finish)
+            rx_wait <= 1'b0;
+        else if (copy_miss)
+            rx_wait <= 1'b1;
+    end
+
     // ========================================================================
     // Transmit queue
     // ========================================================================

--- a/rtl/reg_port.v
+++ b/rtl/reg_port.v
@@ -22,10 +22,10 @@
     output wire [31:0] core_wdata,
     input  wire        core_ack,
     input  wire [31:0] core_rdata,
-    input  wire [6:0]  status
+    input  wire [8:0]  status
 );
 
-    localparam ID_VALUE = 32'h454D5401;
+    localparam ID_VALUE = 32'h454D5402;
 
     localparam F_IDLE = 2'd0;
     localparam F_PASS = 2'd1;
@@ -40,7 +40,7 @@
     reg  [2:0]  quiet_count;
 
     wire        ack_seen;
-    wire [6:0]  status_seen;
+    wire [8:0]  status_seen;
     wire        req_seen;
     wire        cfg_reset_seen;
 
@@ -55,7 +55,7 @@
     );
 
     sync_bit #(
-        .WIDTH (7)
+        .WIDTH (9)
     ) u_sync_status (
         .clk (cfg_clk),
         .d   (status),
@@ -140,7 +140,7 @@
 
     always @(posedge cfg_clk) begin
         if ((front_state == F_IDLE) & reg_req & local_hit)
-            reg_rdata <= reg_addr[0] ? {25'd0, status_seen} : ID_VALUE;
+            reg_rdata <= reg_addr[0] ? {23'd0, status_seen} : ID_VALUE;
         else if ((front_state == F_PASS) & ack_seen)
             reg_rdata <= core_rdata;
     end
