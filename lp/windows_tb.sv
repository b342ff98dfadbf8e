// ============================================================================
// windows_tb.sv : step times of the locked testbench's runs
// ============================================================================

`timescale 1ns/1ps

module windows_tb;

  emt_solver_tb u_bench ();

  // Step strobes at the ports
  always @(posedge u_bench.step_start)
    $display("WINDOW start %0.3f", $realtime);

  always @(posedge u_bench.step_done)
    $display("WINDOW done %0.3f", $realtime);

  // The bench takes a step's kind from the case script when it accepts the
  // step and its cycle count when it samples step_done, so both are read
  // once the strobe has fallen.
  always @(negedge u_bench.step_done)
    $display("WINDOW done_end %0.3f refactorizing %0d cycles %0d error %0d",
             $realtime, u_bench.step_refac, u_bench.last_cycles, u_bench.last_error);

  final
    $display("WINDOW finish %0.3f", $realtime);

endmodule
