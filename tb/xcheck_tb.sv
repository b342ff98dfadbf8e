// ============================================================================
// xcheck_tb.sv : unknown-value check of emt_solver control outputs
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam int RUN_CYCLES   = 3000;
  localparam int ACCESS_LIMIT = 200;    // cfg_clk cycles

  // ==========================================================================
  // Design under test, every input driven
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
  logic        vout_ready  = 1'b1;
  wire  [63:0] vout_data;
  wire         lx_tx_valid;
  logic        lx_tx_ready = 1'b1;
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
  // Checks, armed once each reset has reached its domain
  // ==========================================================================

  int  core_low   = 0;
  int  cfg_low    = 0;
  bit  core_armed = 1'b0;
  bit  cfg_armed  = 1'b0;
  int  bad        = 0;

  always @(posedge clk) begin
    if (core_armed && $isunknown({step_busy, step_done, step_error, src_ready,
                                  vout_valid, lx_tx_valid, lx_rx_ready})) begin
      bad++;
      if (bad <= 10)
        $error("unknown output at %0.3f ns: step_busy %b step_done %b step_error %b src_ready %b vout_valid %b lx_tx_valid %b lx_rx_ready %b",
               $realtime, step_busy, step_done, step_error, src_ready, vout_valid, lx_tx_valid, lx_rx_ready);
    end
    if (!rst_n && ++core_low >= 3 && cfg_armed) core_armed = 1'b1;
  end

  always @(posedge cfg_clk) begin
    if (cfg_armed && $isunknown(reg_ack)) begin
      bad++;
      if (bad <= 10) $error("unknown reg_ack at %0.3f ns: %b", $realtime, reg_ack);
    end
    if (!cfg_rst_n && ++cfg_low >= 3) cfg_armed = 1'b1;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic access(input bit we, input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          ok;
    u_driver.access(we, addr, data, unused, ok);
    if (!ok) begin
      bad++;
      $error("register access to 0x%04h not completed", addr);
    end
  endtask

  initial begin
    u_driver.access_limit = ACCESS_LIMIT;
    u_driver.start_clocks();
    u_driver.power_up();
    repeat (8) @(posedge cfg_clk);

    // front-end reads, a core write and read, a refused step
    access(1'b0, 16'h0000, '0);
    access(1'b0, 16'h0001, '0);
    access(1'b1, 16'h0004, 32'h5);
    access(1'b0, 16'h0004, '0);
    @(negedge clk);
    step_start = 1'b1;
    @(negedge clk);
    step_start = 1'b0;

    // a core reset and a configuration reset on their own
    repeat (20) @(posedge clk);
    u_driver.core_reset(20);
    u_driver.cfg_reset(6);

    repeat (RUN_CYCLES) @(posedge clk);
    if (!core_armed || !cfg_armed) begin
      bad++;
      $error("checks never armed");
    end
    if (bad == 0) $display("XCHECK PASS");
    else          $display("XCHECK FAIL with %0d unknown samples", bad);
    $finish;
  end

endmodule
