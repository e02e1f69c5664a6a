`timescale 1ns/1ps

module mbist_march_tb;

// The bench's own mbist test drives the chip. This level opens the dump when
// the first March run starts and ends the simulation when that run ends.
vireo_tb bench ();

// CONTROLLER STATE IN THE NETLIST
wire       running = bench.dut.\u_core/bist_running ;
wire       done    = bench.dut.\u_core/bist_done ;
wire       failed  = bench.dut.\u_core/bist_fail ;
wire [8:0] fail_map = {bench.dut.\u_core/bist_map[8] , bench.dut.\u_core/bist_map[7] , bench.dut.\u_core/bist_map[6] ,
                       bench.dut.\u_core/bist_map[5] , bench.dut.\u_core/bist_map[4] , bench.dut.\u_core/bist_map[3] ,
                       bench.dut.\u_core/bist_map[2] , bench.dut.\u_core/bist_map[1] , bench.dut.\u_core/bist_map[0] };

// March C- makes ten passes over the 512 words.
localparam integer MARCH_CYCLES = 10 * 512;

string  vcd_file;
real    window_start;
real    window_end;
longint first_cycle;
longint cycles;
int     errors;

// MARCH WINDOW
initial begin
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
        $display("MBIST MARCH FAIL: no +vcd= file given");
        $finish;
    end

    // The dump opens and closes 1 ns after a falling clk edge, when no net moves.
    @(posedge running);
    @(negedge bench.clk);
    #1;
    window_start = $realtime;
    first_cycle = bench.cycle;
    $dumpfile(vcd_file);
    $dumpvars(1, bench.dut);

    // The simulation ends with the window, because Verilator has no $dumpoff.
    @(negedge running);
    @(negedge bench.clk);
    #1;
    window_end = $realtime;
    cycles = bench.cycle - first_cycle;

    // SUMMARY
    errors = bench.errors;
    if (done !== 1'b1) begin
        errors++;
        $display("ERROR the controller left the March run without done");
    end
    if (failed !== 1'b0 || fail_map !== 9'd0) begin
        errors++;
        $display("ERROR fail %b, fail map %b", failed, fail_map);
    end
    if (cycles < MARCH_CYCLES) begin
        errors++;
        $display("ERROR the run took %0d clk cycles, March C- needs %0d", cycles, MARCH_CYCLES);
    end
    $display("VCD %0s: %0.1f to %0.1f ns, %0d clk cycles", vcd_file, window_start, window_end, cycles);
    $display("MBIST MARCH %0s: first March C- run of test mbist, %0d clk cycles, done %b, fail map %b, %0d errors",
             errors ? "FAIL" : "PASS", cycles, done, fail_map, errors);
    $finish;
end

endmodule
