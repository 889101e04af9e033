// =============================================================================
// rigel_acq_trace_tb.sv : cycle trace of the block and request pipeline
// =============================================================================

`timescale 1ns/1ps

module rigel_acq_trace_tb;

  rigel_acq_tb bench ();

  int trace_file = 0;
  longint edges  = 0;

  initial begin
    string path;
    if ($value$plusargs("trace=%s", path)) begin
      trace_file = $fopen(path, "w");
      $fwrite(trace_file, "cycle,time_ns,queue0,queue1,queue2,queue3,complete,last_waiting,lost,move,ready,");
      $fwrite(trace_file, "request,blocked,slot_space,slots_busy,slots_occupied,slots_pending,");
      $fwrite(trace_file, "send_live,exponent_wait,offer,reads_sent,read_ports,read_budget,outstanding,");
      $fwrite(trace_file, "request_free,m_ready,m0,m1,m0_write,m1_write,read_return,normalise,normalise_conflict,write_stage,exponent_words,");
      $fwrite(trace_file, "entries,issues,host_valid,host_ready,pick_block,pick_index,pick_last,pick_merged,lost_channel,merge_reads_waiting,merge_read_issue,write_issue\n");
    end
  end

  // Per-cycle state, sampled just before each rising core edge acts
  always @(posedge bench.core_clk) begin
    if (trace_file != 0) begin
      logic [15:0] complete;
      logic [15:0] last_waiting;
      logic [3:0]  lost;
      logic [3:0]  move;
      logic [3:0]  queue [4];
      int          lost_channel;
      lost_channel = -1;
      complete     = {bench.dut.g_lane[3].u_packer.block_complete, bench.dut.g_lane[2].u_packer.block_complete,
                      bench.dut.g_lane[1].u_packer.block_complete, bench.dut.g_lane[0].u_packer.block_complete};
      last_waiting = complete & {bench.dut.g_lane[3].u_packer.block_complete_last, bench.dut.g_lane[2].u_packer.block_complete_last,
                                 bench.dut.g_lane[1].u_packer.block_complete_last, bench.dut.g_lane[0].u_packer.block_complete_last};
      lost         = {bench.dut.g_lane[3].u_packer.lost_now, bench.dut.g_lane[2].u_packer.lost_now,
                      bench.dut.g_lane[1].u_packer.lost_now, bench.dut.g_lane[0].u_packer.lost_now};
      move         = {bench.dut.g_lane[3].u_packer.move_grant, bench.dut.g_lane[2].u_packer.move_grant,
                      bench.dut.g_lane[1].u_packer.move_grant, bench.dut.g_lane[0].u_packer.move_grant};
      queue[0]     = 4'($countones(bench.dut.g_lane[0].u_packer.entry_held));
      queue[1]     = 4'($countones(bench.dut.g_lane[1].u_packer.entry_held));
      queue[2]     = 4'($countones(bench.dut.g_lane[2].u_packer.entry_held));
      queue[3]     = 4'($countones(bench.dut.g_lane[3].u_packer.entry_held));
      if (bench.dut.g_lane[0].u_packer.lost_now) lost_channel = 0  + int'(bench.dut.g_lane[0].u_packer.smp_channel);
      if (bench.dut.g_lane[1].u_packer.lost_now) lost_channel = 4  + int'(bench.dut.g_lane[1].u_packer.smp_channel);
      if (bench.dut.g_lane[2].u_packer.lost_now) lost_channel = 8  + int'(bench.dut.g_lane[2].u_packer.smp_channel);
      if (bench.dut.g_lane[3].u_packer.lost_now) lost_channel = 12 + int'(bench.dut.g_lane[3].u_packer.smp_channel);
      $fwrite(trace_file, "%0d,%0.3f,%0d,%0d,%0d,%0d,%04h,%04h,%01h,%01h,%01h,",
              edges, $realtime, queue[0], queue[1], queue[2], queue[3], complete, last_waiting, lost, move,
              bench.dut.u_merge.blk_ready);
      $fwrite(trace_file, "%01h,%01h,%0d,%0d,%0d,%0d,",
              bench.dut.u_merge.lane_request, bench.dut.u_merge.lane_blocked, bench.dut.u_merge.slot_space,
              $countones(bench.dut.u_merge.slot_busy), $countones(bench.dut.u_merge.slot_occupied_q),
              $countones(bench.dut.u_merge.slot_pend_q));
      $fwrite(trace_file, "%0d,%0d,%0d,%0d,%0d,%0d,%0d,",
              bench.dut.u_merge.send_live, bench.dut.u_merge.exponent_wait, bench.dut.u_merge.offer_count,
              bench.dut.u_merge.reads_sent, bench.dut.u_merge.read_ports, bench.dut.u_merge.read_budget,
              bench.dut.u_merge.outstanding_q);
      $fwrite(trace_file, "%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,",
              bench.dut.u_merge.request_free, bench.dut.u_merge.m_ready, bench.dut.u_merge.m0_valid,
              bench.dut.u_merge.m1_valid, bench.dut.u_merge.m0_write, bench.dut.u_merge.m1_write,
              bench.dut.u_merge.mr_valid, bench.dut.u_merge.normalise_valid_q, bench.dut.u_merge.normalise_conflict,
              bench.dut.u_merge.write_valid_q, bench.dut.u_merge.exponent_pending);
      $fwrite(trace_file, "%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d\n",
              $countones(bench.dut.u_bank_ctrl.entry_valid_q), $countones(bench.dut.u_bank_ctrl.issue),
              bench.dut.u_bank_ctrl.h_valid, bench.dut.u_bank_ctrl.h_ready,
              bench.dut.u_merge.pick_valid_q, bench.dut.u_merge.pick_index_q, bench.dut.u_merge.pick_last_q,
              bench.dut.u_merge.pick_merged, lost_channel,
              $countones(bench.dut.u_bank_ctrl.merge_read), $countones(bench.dut.u_bank_ctrl.merge_read & bench.dut.u_bank_ctrl.issue),
              $countones(bench.dut.u_bank_ctrl.entry_write_q & bench.dut.u_bank_ctrl.entry_valid_q & bench.dut.u_bank_ctrl.issue));
    end
    edges++;
  end

  final
    if (trace_file != 0)
      $fclose(trace_file);

endmodule
