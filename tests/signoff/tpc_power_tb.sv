// Workload bench with an activity window

`timescale 1ns/1ps

module tpc_power_tb;

  tpc_tb bench ();

  // Record the activity of the design from window_start_ns to window_end_ns
  // into the file given, then stop, since nothing later counts.
  real window_start;
  real window_end;
  string activity_file;

  initial begin
    if ($value$plusargs("window_start_ns=%f", window_start) && $value$plusargs("window_end_ns=%f", window_end)
        && $value$plusargs("activity=%s", activity_file)) begin
      #(window_start);
      $display("POWER window opens at %0.1f ns", $realtime);
      $dumpfile(activity_file);
      $dumpvars(0, bench.dut);
      #(window_end - window_start);
      $display("POWER window closes at %0.1f ns", $realtime);
      $dumpflush;
      $finish;
    end
  end

endmodule
