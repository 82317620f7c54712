// Activity window of the workload run

module dm_power_tb;

  dm_tb bench ();

  real   window_start_ns;
  real   window_end_ns;
  string activity_file;

  // Record the design's activity over one window, then end the run
  //   Without a window the bench runs to its end and prints its windows' times.
  initial begin
    if (!$value$plusargs("window_start_ns=%f", window_start_ns)
        || !$value$plusargs("window_end_ns=%f", window_end_ns)
        || !$value$plusargs("activity_file=%s", activity_file)) begin
      $display("power bench: no window given, recording nothing");
    end else begin
      record();
    end
  end

  task automatic record();
    #(window_start_ns * 1ns);
    $display("power bench: recording from %0.1f ns", $realtime);
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);
    #((window_end_ns - window_start_ns) * 1ns);
    $display("power bench: window ends at %0.1f ns", $realtime);
    $finish;
  endtask

endmodule
