// =============================================================================
// rigel_acq_lane_probe_tb.sv : lane FIFO write enable timing at lane resets
// =============================================================================

`timescale 1ns/1ps

// =============================================================================
// Write enable counts
// =============================================================================

package lane_probe_log;
  int probes [4] = '{default: 0};
  int falls  [4] = '{default: 0};
  int rises  [4] = '{default: 0};
endpackage

// =============================================================================
// Probe, bound into each lane_fifo
// =============================================================================

module lane_write_enable_probe (
  input logic write_clk,
  input logic write_valid
);

  int      lane      = -1;
  realtime rise_time = -1.0;

  // Lane number from the instance path
  initial begin
    string path;
    path = $sformatf("%m");
    for (int k = 0; k + 7 < path.len(); k++)
      if (path.substr(k, k + 6) == "g_lane[")
        lane = int'(path[k + 7]) - 48;
    if (lane >= 0 && lane < 4)
      lane_probe_log::probes[lane]++;
  end

  always @(posedge write_clk)
    rise_time = $realtime;

  // The write pointer flops take the core reset alone, so a lane reset stops
  // writes through this enable. It must change only at a rising edge of the
  // lane clock, where every pointer flop samples it, or a pointer can take a
  // step in some bits and not in others. Changes before the first edge are
  // the power-on value settling.
  always @(write_valid) begin
    if (lane >= 0 && lane < 4 && rise_time >= 0.0) begin
      if (write_valid)
        lane_probe_log::rises[lane]++;
      else
        lane_probe_log::falls[lane]++;
      if ($realtime != rise_time) begin
        $display("PROBE FAIL: lane %0d FIFO write enable %s at %0.3f ns, %0.3f ns after a rising edge of lane%0d_clk and not at one",
                 lane, write_valid ? "rose" : "fell", $realtime, $realtime - rise_time, lane);
        $fatal(1, "lane %0d FIFO write enable off a lane clock edge", lane);
      end
    end
  end

endmodule

// =============================================================================
// Top
// =============================================================================

module rigel_acq_lane_probe_tb;

  rigel_acq_tb bench ();

  bind lane_fifo lane_write_enable_probe write_enable_probe (
    .write_clk   (write_clk),
    .write_valid (write_valid)
  );

  bit judged = 0;

  // Counts once the lane_reset_edge phase has ended, which is after the
  // run's last lane reset
  initial begin
    int failures;
    failures = 0;
    wait (bench.lane_edge_phase);
    wait (!bench.lane_edge_phase);
    for (int l = 0; l < 4; l++) begin
      if (lane_probe_log::probes[l] != 1) begin
        $display("PROBE FAIL: %0d FIFO write enable probes on lane %0d", lane_probe_log::probes[l], l);
        failures++;
      end else if (bench.lane_resets_applied[l] == 0 || bench.lane_edge_resets[l] == 0) begin
        $display("PROBE FAIL: lane %0d had %0d lane resets, %0d of them at a lane clock edge",
                 l, bench.lane_resets_applied[l], bench.lane_edge_resets[l]);
        failures++;
      end else if (lane_probe_log::falls[l] < bench.lane_resets_applied[l] ||
                   lane_probe_log::rises[l] < bench.lane_resets_applied[l]) begin
        $display("PROBE FAIL: lane %0d FIFO write enable fell %0d and rose %0d times over %0d lane resets",
                 l, lane_probe_log::falls[l], lane_probe_log::rises[l], bench.lane_resets_applied[l]);
        failures++;
      end
    end
    judged = 1;
    if (failures > 0)
      $fatal(1, "%0d lanes failed the write enable counts", failures);
    for (int l = 0; l < 4; l++)
      $display("PROBE PASS: lane %0d FIFO write enable fell %0d and rose %0d times, all at lane%0d_clk edges, over %0d lane resets",
               l, lane_probe_log::falls[l], lane_probe_log::rises[l], l, bench.lane_resets_applied[l]);
  end

  // A failure in a final block leaves exit status 0 in the simulator, so
  // the make target also rejects this line
  final
    if (!judged)
      $display("PROBE FAIL: the lane_reset_edge phase never ended, so no write enable was judged");

endmodule
