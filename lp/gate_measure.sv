// ============================================================================
// gate_measure.sv : cycles each memory clock gate is open against port use
// ============================================================================

// A clock edge counts as open when the gate's enable is high before it, as
// the gate's latch holds it, and as used when the port enable is high.
// Test enable edges are counted apart.
module gate_measure;

    emt_solver_tb bench ();

    localparam GATES = 14;

    wire [GATES-1:0] used = {
        bench.dut.u_node_mem1.we,   bench.dut.u_node_mem1.re,
        bench.dut.u_node_mem0.we,   bench.dut.u_node_mem0.re,
        bench.dut.u_line_mem1.ce,   bench.dut.u_line_mem0.ce,
        bench.dut.u_bstate_mem1.we, bench.dut.u_bstate_mem1.re,
        bench.dut.u_bstate_mem0.we, bench.dut.u_bstate_mem0.re,
        bench.dut.u_coef_mem.ce,    bench.dut.u_elim_mem.ce,
        bench.dut.u_ybase_mem.ce,   bench.dut.u_lu_mem.ce};

    wire [GATES-1:0] open = {
        bench.dut.node1_write_on,   bench.dut.node1_read_on,
        bench.dut.node0_write_on,   bench.dut.node0_read_on,
        bench.dut.line1_clock_on,   bench.dut.line0_clock_on,
        bench.dut.bstate1_write_on, bench.dut.bstate1_read_on,
        bench.dut.bstate0_write_on, bench.dut.bstate0_read_on,
        bench.dut.coef_clock_on,    bench.dut.elim_clock_on,
        bench.dut.ybase_clock_on,   bench.dut.lu_clock_on};

    string names [GATES] = '{"lu", "ybase", "elim", "coef", "bstate0 read", "bstate0 write",
                             "bstate1 read", "bstate1 write", "line0", "line1", "node0 read",
                             "node0 write", "node1 read", "node1 write"};

    longint cycles;
    longint test_cycles;
    longint open_cycles [GATES];
    longint used_cycles [GATES];
    longint used_closed [GATES];

    initial begin
        cycles = 0;
        test_cycles = 0;
        for (int gate = 0; gate < GATES; gate++) begin
            open_cycles[gate] = 0;
            used_cycles[gate] = 0;
            used_closed[gate] = 0;
        end
    end

    always @(posedge bench.dut.clk) begin
        cycles++;
        if (bench.dut.scan_en === 1'b1)
            test_cycles++;
        for (int gate = 0; gate < GATES; gate++) begin
            if (open[gate] === 1'b1)
                open_cycles[gate]++;
            if (used[gate] === 1'b1)
                used_cycles[gate]++;
            if (used[gate] === 1'b1 && open[gate] !== 1'b1)
                used_closed[gate]++;
        end
    end

    final begin
        $display("MEASURE cycles %0d, test enable %0d", cycles, test_cycles);
        $display("MEASURE %-14s %10s %10s %8s %12s", "gate", "open", "used", "open %", "used closed");
        for (int gate = 0; gate < GATES; gate++)
            $display("MEASURE %-14s %10d %10d %8.2f %12d", names[gate], open_cycles[gate],
                     used_cycles[gate], 100.0 * open_cycles[gate] / cycles, used_closed[gate]);
    end

endmodule
