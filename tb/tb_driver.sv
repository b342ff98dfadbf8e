// ============================================================================
// tb_driver.sv : clocks, resets and register port host of the testbenches
// ============================================================================

`timescale 1ns/1ps

module tb_driver (
  output logic        clk       = 1'b0,
  output logic        rst_n     = 1'b0,
  output logic        cfg_clk   = 1'b0,
  output logic        cfg_rst_n = 1'b0,
  output logic        reg_req   = 1'b0,
  output logic        reg_we    = 1'b0,
  output logic [15:0] reg_addr  = '0,
  output logic [31:0] reg_wdata = '0,
  input  wire         reg_ack,
  input  wire  [31:0] reg_rdata
);

  // ==========================================================================
  // Settings
  // ==========================================================================

  real period_ns      = 1.111;
  real cfg_period_ns  = 5.0;
  real cfg_phase_ns   = 0.3137;
  real cfg_stretch_ns = 0.0;
  int  access_limit   = 12000;    // cfg_clk cycles

  // set by a configuration reset, ends a wait for reg_ack
  bit  abort          = 1'b0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  task automatic run_clock();
    int period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    int high_ps   = period_ps / 2;
    forever begin
      #(high_ps / 1000.0)               clk = 1'b1;
      #((period_ps - high_ps) / 1000.0) clk = 1'b0;
    end
  endtask

  // A stretch lengthens one low phase of cfg_clk, which moves the phase of
  // the two clocks without ever making cfg_clk faster.
  task automatic run_cfg_clock();
    real stretch;
    #(cfg_phase_ns);
    forever begin
      cfg_clk = 1'b1;
      #(cfg_period_ns / 2.0);
      cfg_clk = 1'b0;
      stretch        = cfg_stretch_ns;
      cfg_stretch_ns = 0.0;
      #(cfg_period_ns / 2.0 + stretch);
    end
  endtask

  task automatic start_clocks();
    fork
      run_clock();
      run_cfg_clock();
    join_none
  endtask

  // Puts the next rising edge of cfg_clk offset_ns after a rising edge of
  // clk, by a stretch shorter than one clk period.
  task automatic align_cfg_clock(input real offset_ns);
    longint period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    longint high_ps   = period_ps / 2;
    longint cfg_ps    = 2 * $rtoi(cfg_period_ns * 500.0 + 0.5);
    longint offset_ps = $rtoi(offset_ns * 1000.0 + 0.5) % period_ps;
    real    now_ns;
    longint next_ps;
    longint wanted_ps;
    @(posedge cfg_clk);
    now_ns    = $realtime;
    next_ps   = $rtoi(now_ns * 1000.0 + 0.5) + cfg_ps;
    wanted_ps = next_ps - (next_ps - high_ps) % period_ps + offset_ps;
    if (wanted_ps < next_ps) wanted_ps += period_ps;
    cfg_stretch_ns = (wanted_ps - next_ps) / 1000.0;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // A reset pin changes away from both clocks' rising edges.
  task automatic power_up();
    fork
      begin
        repeat (24) @(posedge clk);
        #(0.3 * period_ns);
        rst_n = 1'b1;
      end
      begin
        repeat (6) @(posedge cfg_clk);
        #(0.2 * cfg_period_ns);
        cfg_rst_n = 1'b1;
      end
    join
  endtask

  task automatic core_reset_begin();
    @(negedge clk);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_end(input int cycles);
    repeat (cycles) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic core_reset(input int cycles);
    core_reset_begin();
    core_reset_end(cycles);
  endtask

  // For a bench that places the reset edges itself.
  task automatic set_core_reset(input bit asserted);
    rst_n = !asserted;
  endtask

  task automatic set_cfg_reset(input bit asserted);
    cfg_rst_n = !asserted;
  endtask

  // A raised request stays up until the second cfg_clk edge after the pin
  // falls, so that the synchronized reset meets it in the front end.
  task automatic cfg_reset(input int cycles);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    fork
      begin
        repeat (cycles) @(posedge cfg_clk);
        #(0.2 * cfg_period_ns);
        cfg_rst_n = 1'b1;
      end
      begin
        @(negedge cfg_clk);
        abort = 1'b1;
      end
    join
    @(negedge cfg_clk);
    abort = 1'b0;
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  // The host drives at the falling edge of cfg_clk and samples at the
  // rising edge.
  task automatic raise(input bit we, input logic [15:0] addr, input logic [31:0] wdata);
    @(negedge cfg_clk);
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
  endtask

  task automatic lower();
    @(negedge cfg_clk);
    reg_req = 1'b0;
  endtask

  // Waits for reg_ack to reach a level. seen is 0 when a configuration reset
  // ended the wait or access_limit edges passed.
  task automatic await_ack(input logic level, output bit seen, output bit timed_out);
    int waited = 0;
    seen      = 1'b0;
    timed_out = 1'b0;
    forever begin
      @(posedge cfg_clk);
      if (abort) return;
      if (reg_ack === level) begin
        seen = 1'b1;
        return;
      end
      waited++;
      if (waited > access_limit) begin
        timed_out = 1'b1;
        return;
      end
    end
  endtask

  // One whole four-phase access. ok is 1 when reg_ack rose and fell again.
  task automatic access(input  bit          we,
                        input  logic [15:0] addr,
                        input  logic [31:0] wdata,
                        output logic [31:0] rdata,
                        output bit          ok);
    bit acked;
    bit released;
    bit timed_out;
    raise(we, addr, wdata);
    await_ack(1'b1, acked, timed_out);
    rdata = reg_rdata;
    lower();
    released = 1'b0;
    if (acked) await_ack(1'b0, released, timed_out);
    ok = acked && released;
  endtask

endmodule
