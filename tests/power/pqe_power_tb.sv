`timescale 1ns/1ps

// $dumpoff is ignored by Verilator, so every window is a run of its own,
// ended by $finish at the end of the window.
module pqe_power_tb;

  localparam int IDLE_SKIP = 100;
  localparam int IDLE_CYCLES = 250;

  pqe_engine_tb bench ();

  string window = "";
  string dump_file = "";
  realtime window_start = 0;
  int disturbances = 0;
  bit dumping = 0;

  task automatic start_dump();
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    window_start = $realtime;
    dumping = 1;
  endtask

  task automatic end_window();
    $display("POWER window %0s from %0d to %0d ps, %0d bench errors, %0d disturbances",
             window, longint'(window_start * 1000), longint'($realtime * 1000),
             pqe_bench_pkg::error_count, disturbances);
    $finish;
  endtask

  // an idle window sees no register access, no query and no fetch request
  always @(posedge bench.core_clk)
    if (dumping && window == "idle" &&
        (bench.reg_req !== 1'b0 || bench.engine_idle !== 1'b1 || bench.fetch_req_valid !== '0))
      disturbances++;

  initial begin
    if (!$value$plusargs("power_window=%s", window) || !$value$plusargs("power_vcd=%s", dump_file)) begin
      $display("POWER FAIL +power_window and +power_vcd are required");
      $finish;
    end

    case (window)
      "workload": begin
        wait (bench.collect_figures);
        start_dump();
        wait (!bench.collect_figures);
        end_window();
      end

      // The bench idles for 400 cycles after the workload's closing register
      // read. The window starts 100 cycles after the workload, past that
      // read, and ends inside the stretch.
      "idle": begin
        wait (bench.collect_figures);
        wait (!bench.collect_figures);
        repeat (IDLE_SKIP) @(posedge bench.core_clk);
        start_dump();
        repeat (IDLE_CYCLES) @(posedge bench.core_clk);
        end_window();
      end

      default: begin
        $display("POWER FAIL unknown window %0s", window);
        $finish;
      end
    endcase
  end

endmodule
