// PLL simulation model

module dm_pll #(
  parameter int LOCK_CYCLES = 32
) (
  input  logic       ref_clk,
  input  logic       reset,
  input  logic       bypass,
  input  logic [6:0] fb_div,
  input  logic [2:0] ref_div,
  output logic       clk_out,
  output logic       lock
);

  // Reference period, measured in this module's time unit
  realtime last_rise = -1.0;
  realtime ref_period = 0.0;
  bit      ref_seen = 1'b0;

  always @(posedge ref_clk) begin
    if (ref_seen) begin
      ref_period = $realtime - last_rise;
    end
    last_rise = $realtime;
    ref_seen = 1'b1;
  end

  // Control inputs change only at a rising reference edge
  logic [11:0] controls;
  logic [11:0] controls_last = 'x;
  realtime     suspect_time = 0.0;
  bit          suspect = 1'b0;

  assign controls = {reset, bypass, fb_div, ref_div};

  // A change in the same time step as the edge was launched by it, whichever
  // of the two events the simulator takes first, so judge it at the next edge.
  always @(controls) begin
    if (ref_seen && !$isunknown(controls_last) && !$isunknown(controls) && controls != controls_last) begin
      if ($realtime != last_rise) begin
        suspect = 1'b1;
        suspect_time = $realtime;
      end
    end
    controls_last = controls;
  end

  always @(posedge ref_clk) begin
    if (suspect && suspect_time != $realtime) begin
      $error("dm_pll: reset, bypass or divider changed at %0t, away from a rising ref_clk edge (200 ps setup, 50 ps hold)", suspect_time);
    end
    suspect = 1'b0;
  end

  // Bypass and dividers change only with reset high on both sides of the edge
  logic [10:0] settings_mid;
  logic       reset_mid;
  bit         mid_seen = 1'b0;

  always @(negedge ref_clk) begin
    if (mid_seen && !$isunknown({settings_mid, reset_mid, bypass, fb_div, ref_div, reset})) begin
      if ({bypass, fb_div, ref_div} != settings_mid && !(reset_mid && reset)) begin
        $error("dm_pll: bypass or divider changed while reset was low (bypass %b, fb_div %0d, ref_div %0d)", bypass, fb_div, ref_div);
      end
    end
    settings_mid = {bypass, fb_div, ref_div};
    reset_mid = reset;
    mid_seen = 1'b1;
  end

  // Oscillator: starts in phase with the first reference edge after reset
  // falls, runs at ref_period * ref_div / fb_div, and stops at once on reset.
  bit      running = 1'b0;
  int      epoch = 0;
  int      lock_count = 0;
  logic    oscillator = 1'b0;
  realtime half_period = 0.0;
  realtime start_time = 0.0;

  initial begin
    lock = 1'b0;
  end

  always @(posedge ref_clk or posedge reset) begin
    if (reset !== 1'b0) begin
      running <= 1'b0;
      lock <= 1'b0;
      lock_count <= 0;
    end else if (!running) begin
      if (ref_period > 0.0 && !$isunknown({fb_div, ref_div}) && fb_div != 0 && ref_div != 0) begin
        half_period = ref_period * ref_div / fb_div / 2.0;
        start_time = $realtime;
        epoch = epoch + 1;
        running <= 1'b1;
        lock_count <= 0;
      end
    end else if (lock_count < LOCK_CYCLES - 1) begin
      lock_count <= lock_count + 1;
    end else begin
      lock <= 1'b1;
    end
  end

  // Edges are placed from the start time, so rounding never accumulates.
  // Each start gets its own thread, which ends at reset or at the next start.
  task automatic oscillate(input int my_epoch);
    longint  edge_count;
    realtime next_edge;

    edge_count = 0;
    oscillator = 1'b1;
    forever begin
      edge_count = edge_count + 1;
      next_edge = start_time + edge_count * half_period;
      if (next_edge > $realtime) begin
        // verilator lint_off ZERODLY
        #(next_edge - $realtime);
        // verilator lint_on ZERODLY
      end
      if (my_epoch != epoch) begin
        break;
      end
      if (!running) begin
        oscillator = 1'b0;
        break;
      end
      oscillator = ~oscillator;
    end
  endtask

  int spawned_epoch = 0;

  always @(epoch) begin
    if (epoch != spawned_epoch) begin
      spawned_epoch = epoch;
      fork
        oscillate(epoch);
      join_none
    end
  end

  // Bypass mux switches while the reference is low, so it makes no runt pulse
  logic bypass_applied = 1'b0;

  always @(negedge ref_clk) begin
    bypass_applied <= (bypass === 1'b1);
  end

  assign clk_out = bypass_applied ? ref_clk : (oscillator & running);

endmodule
