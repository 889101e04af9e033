// =============================================================================
// rigel_acq_tb.sv
// Self-checking top-level testbench of rigel_acq
// =============================================================================
//
// Review cases covered by each run (labels of the design review record)
//
//   workload       S1, power activity
//   capacity       1, R4
//   latency        6, R4
//   decim2         3
//   decim4         3
//   gates          3
//   hazards        2, 6, R5, S2, M1 to M6, V2, W6
//   reset_lane     4, R1, R2, R6, M7, V2
//   reset_core     4, R1, V2
//   reset_all      R1, R2
//   reset_random   R1, R2
//   short_blocks   R3, R4, S1, V1, W1
//
// Runs outside sign-off's list, which short_blocks repeats as phases:
// short_gates_tight_12, short_gates_tight_12_no_reads, short_gates_12,
// short_gates_13 and wide_gates_129 (make bench-misses, failed by release
// 1.0), transmitter_15_gates_12 and transmitters_14_15_gates_9. The
// capacity run repeats transmitters_0_1_15_gates_12_spaced_12 as its first
// phase, gates ends with tx_after_capture_start and reset_lane with
// lane_reset_edge, and these two also run alone. Runs outside the list
// that no phase repeats, with frames at the least spacing:
// transmitter_15_gates_9_spaced_12, transmitters_14_15_gates_9_spaced_12,
// transmitters_14_15_gates_12_spaced_12, and three transmitters in turn:
// transmitters_1_0_15_gates_12_spaced_12, transmitters_9_8_15_gates_9_spaced_12
// and transmitters_3_1_0_gates_9_spaced_12
//
// Figures
//
//   samples_per_cycle      Lane samples presented at the four lanes' pins
//                          from the first frame of the measured capture to
//                          the last in-gate sample of its last fire, divided
//                          by the core_clk rising edges in that window, less
//                          lost_samples. A dropped pair would shift the
//                          channel order, the filter history and the
//                          baseline, so the count stands only together with
//                          exact pages and a lost_blocks status of zero.
//   lost_samples           In-gate samples of every page pass that reached
//                          the pins but got no notice by the end of the run,
//                          plus 8 x lost_blocks of the final status word.
//   notice_latency_cycles  Core_clk edges from the lane edge that carries a
//                          page's last in-gate sample to the edge at which
//                          host_out_valid is high with its notice, less the
//                          4 cycles of pointer synchronization and FIFO read
//                          register that the specification gives as the
//                          fixed part of the lane-to-front-end path. The
//                          front end's own stages stay in the figure, so it
//                          is an upper bound of the latency from the packer
//                          input. Printed by the latency run only.
//   packer_notice_latency_cycles
//                          Cycles from the one in which a page's last sample
//                          is valid at the packer input to the one in which
//                          host_out_valid is high with its notice. The
//                          packer-input cycle is replayed from the lane pins
//                          along the fixed path of the interface
//                          specification, which rigel_acq_probe_tb confirms
//                          inside the design. Printed by the latency run only.

`timescale 1ns/1ps

module rigel_acq_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int PAGES          = 136;
  localparam int PAGE_WORDS     = 30;
  localparam int LANE_TO_PACKER = 4;
  localparam int SETTLE_CYCLES  = 300;
  localparam int NOTICE_CYCLES  = 10;
  localparam int FRAME_SPACING  = 12;
  localparam int FRAME_FAR      = 1000000;
  localparam int MERGE_READ_CYCLES = 40;
  localparam int MARK_NOTICE_CYCLES = 11;

  // ===========================================================================
  // Records
  // ===========================================================================

  class PageVersion;
    int              page;
    longint unsigned word  [PAGE_WORDS];
    bit              known [PAGE_WORDS];
    bit              free  [PAGE_WORDS];
    bit              done;
    bit              noticed;
    realtime         start_time;
    realtime         done_time;
    realtime         notice_time;

    function new();
      for (int w = 0; w < PAGE_WORDS; w++) begin
        word[w]  = 0;
        known[w] = 0;
        free[w]  = 0;
      end
      done        = 0;
      noticed     = 0;
      start_time  = 0;
      done_time   = 0;
      notice_time = 0;
    endfunction

    function void make_undefined();
      for (int w = 0; w < PAGE_WORDS; w++)
        free[w] = 1;
    endfunction

    function bit fits(int w, longint unsigned value);
      return free[w] || (known[w] && word[w] == value);
    endfunction
  endclass

  class Completion;
    int         page;
    bit         merged;
    int         length;
    realtime    done_time;
    longint     pin_cycle;
    int         lane;
    longint     pair;
    bit         falling;
    bit         single_block;
    PageVersion version;
  endclass

  typedef PageVersion version_queue[$];

  typedef struct packed {
    int length;
    int frame_groups;
    bit host_reads;
    int even_transmitter;
    int odd_transmitter;
    int third_transmitter;
    int spread;
    int fires;
    int phase_seed;
  } capacity_load;

  class PageRead;
    int      page;
    realtime request_time;
  endclass

  // ===========================================================================
  // Ports and design
  // ===========================================================================

  logic        core_clk;
  logic        core_rst_n;
  logic        lane_clk   [4];
  logic        lane_rst_n [4];
  logic [11:0] lane_data  [4];
  logic        lane_frame [4];
  logic        host_in_valid;
  wire         host_in_ready;
  logic [31:0] host_in_data;
  wire         host_out_valid;
  logic        host_out_ready;
  wire  [63:0] host_out_data;
  wire  [1:0]  host_out_kind;
  wire         host_out_last;
  logic        tx_valid;
  logic [3:0]  tx_index;
  wire  [11:0] scan_out;

  rigel_acq dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lane0_clk      (lane_clk[0]),
    .lane0_rst_n    (lane_rst_n[0]),
    .lane0_data     (lane_data[0]),
    .lane0_frame    (lane_frame[0]),
    .lane1_clk      (lane_clk[1]),
    .lane1_rst_n    (lane_rst_n[1]),
    .lane1_data     (lane_data[1]),
    .lane1_frame    (lane_frame[1]),
    .lane2_clk      (lane_clk[2]),
    .lane2_rst_n    (lane_rst_n[2]),
    .lane2_data     (lane_data[2]),
    .lane2_frame    (lane_frame[2]),
    .lane3_clk      (lane_clk[3]),
    .lane3_rst_n    (lane_rst_n[3]),
    .lane3_data     (lane_data[3]),
    .lane3_frame    (lane_frame[3]),
    .host_in_valid  (host_in_valid),
    .host_in_ready  (host_in_ready),
    .host_in_data   (host_in_data),
    .host_out_valid (host_out_valid),
    .host_out_ready (host_out_ready),
    .host_out_data  (host_out_data),
    .host_out_kind  (host_out_kind),
    .host_out_last  (host_out_last),
    .tx_valid       (tx_valid),
    .tx_index       (tx_index),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Run settings
  // ===========================================================================

  string   test_name    = "workload";
  real     core_period  = 8.695;
  real     lane_period [4];
  real     lane_phase  [4];
  real     lane_duty   [4];
  real     run_limit_us = 400.0;
  bit      in_spec      = 1;
  longint  cycle        = 0;

  // ===========================================================================
  // Random source
  // ===========================================================================

  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'(random_word() % 100000) / 100000.0;
  endfunction

  // ===========================================================================
  // Error reporting
  // ===========================================================================

  int    errors       = 0;
  string first_error  = "";

  function automatic void fail(string text);
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors <= 60)
      $display("ERROR at %0.3f us: %s", $realtime / 1000.0, text);
  endfunction

  // ===========================================================================
  // Reference model state
  // ===========================================================================

  // Configuration
  int shadow_start [16];
  int shadow_length[16];
  int shadow_decim_code  = 0;
  int shadow_window_code = 3;
  int work_start [16];
  int work_length[16];
  int work_decim_code  = 0;
  int work_window_code = 3;

  // Transmit port and merge
  bit tx_flag    = 0;
  int tx_latest  = 0;
  bit page_valid [PAGES];

  // Raw index of each lane's latest group since its previous frame
  int frame_distance [4];
  int early_frames   = 0;

  // Status counters
  int count_dropped   = 0;
  int count_baseline  = 0;
  int count_abandoned = 0;
  int count_lost      = 0;
  int count_bad       = 0;

  // Front end, per receiver
  int      history_x [16][7];
  int      history_y [16][13];
  int      window_sum  [16];
  int      window_count[16];
  int      last_sum    [16];
  bit      have        [16];

  // Gate and page in progress, per receiver
  bit         gate_armed  [16];
  bit         gate_open   [16];
  int         gate_first  [16];
  int         gate_length [16];
  int         gate_step   [16];
  int         gate_count  [16];
  int         gate_base   [16];
  int         gate_page   [16];
  bit         gate_candidate[16];
  bit         gate_merged [16];
  int         gate_blocks [16];
  int         gate_block  [16];
  int         block_fill  [16];
  int         block_data  [16][8];
  bit         held_first  [16];
  int         held_block  [16][8];
  int         later_count [16];
  int         held_abandoned [16] = '{default: -1};
  bit         later_last  [16];
  int         later_block [16][28][8];
  int         exponent    [16][28];
  realtime    gate_frame_time[16];
  PageVersion gate_version[16];

  // Page memory as the model knows it
  longint unsigned memory_word [PAGES][PAGE_WORDS];
  bit              memory_known[PAGES][PAGE_WORDS];
  // The versions of all pages share one list, because an array of 136
  // queues of class handles loses entries in Verilator 5.046.
  PageVersion      version_list[$];

  // Expected notices and outstanding host traffic. Bit c of a page's
  // notice options says that its c oldest passes in completions may be in a
  // notice already sent.
  Completion       completions[$];
  longint unsigned notice_options[PAGES];
  PageRead         reads_accepted[$];
  longint unsigned status_expected[$];
  int              unnoticed_samples = 0;
  int              saturated_samples = 0;

  bit model_on   = 0;
  bit monitor_on = 0;

  // Signal generator
  int  dc_level   [16];
  int  noise_level[16];
  int  echo_count [16];
  real echo_center[16][6];
  real echo_amp   [16][6];
  real echo_width [16][6];
  real echo_freq  [16][6];
  real echo_phase [16][6];
  bit  echo_strong[16];
  int  spike_count[16];
  int  spike_at   [16][6];
  int  spike_value[16][6];
  int  first_spike[16];
  bit  lane_quiet [4];
  int  quiet_groups[4];
  bit  lane_garbage = 0;
  bit  stray_frames = 0;

  // Lane FIFO overrun, out of spec: every lane sample carries its own edge
  // number from the frame, and the model is off
  bit              overrun          = 0;
  longint          ramp_edge  [4];
  bit              overrun_noticed [16];
  bit              overrun_read    [16];
  longint unsigned overrun_words   [16][PAGE_WORDS];

  // Lane drivers
  bit     fire_request [4];
  bit     frame_announced  = 0;
  int     lane_group   [4];
  int     lane_rising  [4];
  longint lane_frames  [4];
  longint lane_groups_seen[4];
  longint window_frame_ok [4];
  longint frame_cycle     [4];
  longint group_cycle     [4];
  longint pair_count      [4];
  longint pair_load       [4][64];
  longint pair_load_last  [4];
  int     sample_lane      = 0;
  longint sample_pair      = 0;
  bit     sample_falling   = 0;
  longint samples_counted  = 0;
  bit     counting         = 0;

  // Host port
  int unsigned packet_queue[$];
  bit          presenting     = 0;
  int          host_gap       = 0;
  int          host_gap_max   = 2;
  int          ready_mode     = 0;
  int          ready_percent  = 100;
  bit          read_on_notice = 0;
  bit          read_at_once   = 0;
  bit          background_reads = 0;
  int          background_pages[$];
  int          reads_at_once  = 0;
  int          reads_checked  = 0;
  int          reads_meeting  = 0;
  int          words_older    = 0;
  int          words_newer    = 0;
  int          notices_seen   = 0;
  longint      notice_cycle[PAGES];
  int          core_up_edges  = 0;
  int          first_ready_edge = 0;
  bit          core_reset_at_drive = 0;
  bit          tx_request     = 0;
  int          tx_hold        = 1;
  int          tx_left        = 0;
  int          tx_request_index = 0;
  bit          tx_garbage     = 0;
  int          latency_max    = -1;
  int          packer_latency_max = -1;
  int          packer_latency_checked = 0;
  bit          measure_latency = 0;
  int          pair_before_latency_of[PAGES];
  int          latest_notice_page    = -1;
  int          latest_packer_latency = -1;
  bit          order_check    = 0;
  bit          status_first   = 0;
  int          order_prefix   = 0;
  longint unsigned last_status = 0;
  int          drained[$];
  bit          status_seen    = 0;

  bit              timing_capture = 0;
  longint          timing_words[$];

  bit              output_stalled = 0;
  longint unsigned held_data      = 0;
  logic [1:0]      held_kind      = 0;
  logic            held_last      = 0;
  int              page_word      = 0;
  bit              page_orphan    = 0;
  PageRead         page_request;
  longint unsigned page_buffer[PAGE_WORDS];


  // ===========================================================================
  // Arithmetic of the specification
  // ===========================================================================

  function automatic int page_index(int row, int column);
    int swap;
    if (row > column) begin
      swap   = row;
      row    = column;
      column = swap;
    end
    return 16 * row - row * (row - 1) / 2 + (column - row);
  endfunction

  function automatic int half_band(int newest, int delay2, int delay3, int delay4, int delay6);
    int accumulator;
    accumulator = -newest + 9 * delay2 + 16 * delay3 + 9 * delay4 - delay6;
    return (accumulator + 16) >>> 5;
  endfunction

  function automatic int saturate(int value, int bits);
    int high;
    int low;
    high = (1 << (bits - 1)) - 1;
    low  = -(1 << (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic int block_exponent(int samples[8]);
    int shifted;
    bit fits;
    for (int e = 0; e < 5; e++) begin
      fits = 1;
      for (int k = 0; k < 8; k++) begin
        shifted = samples[k] >>> e;
        if (shifted < -128 || shifted > 127)
          fits = 0;
      end
      if (fits)
        return e;
    end
    return 5;
  endfunction

  function automatic longint unsigned pack_block(int samples[8], int e);
    longint unsigned word;
    int rounding;
    int mantissa;
    word     = 0;
    rounding = (e > 0) ? (1 << (e - 1)) : 0;
    for (int k = 0; k < 8; k++) begin
      mantissa = saturate((samples[k] + rounding) >>> e, 8);
      word |= longint'(mantissa & 255) << (8 * k);
    end
    return word;
  endfunction

  function automatic int mantissa_of(longint unsigned word, int k);
    int byte_value;
    byte_value = int'((word >> (8 * k)) & 64'hff);
    return (byte_value > 127) ? byte_value - 256 : byte_value;
  endfunction

  function automatic longint unsigned status_word();
    return {8'(count_bad), 8'(count_lost), 16'(count_abandoned), 16'(count_baseline), 16'(count_dropped)};
  endfunction

  function automatic void count_up(ref int counter, input int limit);
    if (counter < limit)
      counter++;
  endfunction

  function automatic int decimation(int code);
    return 1 << code;
  endfunction

  function automatic int window_bits(int code);
    return 3 + code;
  endfunction

  // ===========================================================================
  // Model: configuration, resets and capture start
  // ===========================================================================

  function automatic void add_version(int page, PageVersion version);
    version.page = page;
    version_list.push_back(version);
  endfunction

  function automatic version_queue history_of(int page);
    version_queue history;
    foreach (version_list[k])
      if (version_list[k].page == page)
        history.push_back(version_list[k]);
    return history;
  endfunction

  function automatic void clear_front_end(int receiver);
    for (int d = 0; d < 7; d++)
      history_x[receiver][d] = 0;
    for (int d = 0; d < 13; d++)
      history_y[receiver][d] = 0;
    window_sum[receiver]   = 0;
    window_count[receiver] = 0;
    last_sum[receiver]     = 0;
    have[receiver]         = 0;
    gate_armed[receiver]   = 0;
    gate_open[receiver]    = 0;
  endfunction

  // A block 0 held at the pick is still taken ahead of its channel's
  // marker once the other pass of its page ends, and the marker then
  // abandons the page
  function automatic void abandon(int receiver);
    int page;
    if (gate_armed[receiver] && held_first[receiver])
      held_abandoned[receiver] = gate_page[receiver];
    if (gate_armed[receiver] && gate_open[receiver]) begin
      page = gate_page[receiver];
      page_valid[page] = 0;
      count_up(count_abandoned, 65535);
      gate_version[receiver].make_undefined();
      gate_version[receiver].done      = 1;
      gate_version[receiver].done_time = $realtime;
      for (int w = 0; w < PAGE_WORDS; w++)
        memory_known[page][w] = 0;
      gate_open[receiver] = 0;
      release_held(page);
    end
    gate_armed[receiver] = 0;
    gate_open[receiver]  = 0;
    held_first[receiver] = 0;
  endfunction

  function automatic bit open_elsewhere(int page, int receiver);
    for (int j = 0; j < 16; j++)
      if (j != receiver && gate_armed[j] && gate_open[j] && gate_page[j] == page)
        return 1;
    return 0;
  endfunction

  // Block 0 of a page that another receiver has open waits at the pick, and
  // is taken once that pass has ended, followed by the blocks of its channel
  // that completed meanwhile
  function automatic void release_held(int page);
    int later;
    bit ends;
    for (int j = 0; j < 16; j++)
      if (held_abandoned[j] == page) begin
        held_abandoned[j] = -1;
        page_valid[page]  = 0;
        count_up(count_abandoned, 65535);
        spoil_page(page);
      end
    for (int j = 0; j < 16; j++)
      if (held_first[j] && gate_page[j] == page) begin
        held_first[j] = 0;
        later = later_count[j];
        ends  = later_last[j];
        model_block(j, 0, 0, held_block[j]);
        for (int b = 1; b <= later; b++)
          model_block(j, b, ends && b == later, later_block[j][b]);
      end
  endfunction

  // A page written or read in the cycle of a core reset may be corrupted, so
  // every page with traffic near the reset loses its known content.
  function automatic void spoil_page(int page);
    PageVersion version;
    version = new();
    version.make_undefined();
    version.done       = 1;
    version.start_time = $realtime;
    version.done_time  = $realtime;
    add_version(page, version);
    for (int w = 0; w < PAGE_WORDS; w++)
      memory_known[page][w] = 0;
  endfunction

  function automatic void model_reset_configuration();
    for (int i = 0; i < 16; i++) begin
      shadow_start[i]  = 0;
      shadow_length[i] = 224;
      work_start[i]    = 0;
      work_length[i]   = 224;
    end
    shadow_decim_code  = 0;
    shadow_window_code = 3;
    work_decim_code    = 0;
    work_window_code   = 3;
  endfunction

  function automatic void model_core_reset();
    version_queue history;
    model_reset_configuration();
    for (int p = 0; p < PAGES; p++)
      page_valid[p] = 0;
    tx_flag         = 0;
    count_dropped   = 0;
    count_baseline  = 0;
    count_abandoned = 0;
    count_lost      = 0;
    count_bad       = 0;
    for (int j = 0; j < 16; j++) begin
      if (gate_armed[j] && gate_open[j])
        spoil_page(gate_page[j]);
      clear_front_end(j);
      held_abandoned[j] = -1;
    end
    foreach (completions[c])
      if (completions[c].done_time > $realtime - SETTLE_CYCLES * core_period)
        spoil_page(completions[c].page);
    clear_completions();
    for (int l = 0; l < 4; l++)
      frame_distance[l] = FRAME_FAR;
    foreach (reads_accepted[r])
      spoil_page(reads_accepted[r].page);
    for (int p = 0; p < PAGES; p++) begin
      history = history_of(p);
      if (history.size() > 0)
        if (history[history.size() - 1].done_time > $realtime - SETTLE_CYCLES * core_period)
          spoil_page(p);
    end
    if (page_word != 0 && !page_orphan)
      spoil_page(page_request.page);
    page_word      = 0;
    output_stalled = 0;
    reads_accepted.delete();
    status_expected.delete();
  endfunction

  function automatic void model_lane_reset(int lane);
    for (int c = 0; c < 4; c++) begin
      abandon(4 * lane + c);
      clear_front_end(4 * lane + c);
      held_abandoned[4 * lane + c] = -1;
    end
    frame_distance[lane] = FRAME_FAR;
  endfunction

  function automatic void clear_completions();
    completions.delete();
    for (int p = 0; p < PAGES; p++)
      notice_options[p] = 1;
  endfunction

  function automatic void model_capture_start();
    bit window_changed;
    window_changed = (shadow_window_code != work_window_code);
    for (int i = 0; i < 16; i++) begin
      work_start[i]  = shadow_start[i];
      work_length[i] = shadow_length[i];
    end
    work_decim_code  = shadow_decim_code;
    work_window_code = shadow_window_code;
    for (int p = 0; p < PAGES; p++)
      page_valid[p] = 0;
    // A pass without its notice yet may have lost its last block to the
    // flush, so its page content is unknown and no notice may follow
    foreach (completions[c])
      spoil_page(completions[c].page);
    clear_completions();
    tx_flag         = 0;
    count_dropped   = 0;
    count_baseline  = 0;
    count_abandoned = 0;
    count_lost      = 0;
    count_bad       = 0;
    for (int j = 0; j < 16; j++) begin
      abandon(j);
      held_abandoned[j] = -1;
    end

    // After a new window length the first frame comes at least 2^W + 1
    // samples of each channel after the packet
    if (window_changed)
      for (int l = 0; l < 4; l++)
        window_frame_ok[l] = lane_groups_seen[l] + (1 << window_bits(work_window_code)) + 1;
  endfunction

  // ===========================================================================
  // Model: front end, packer and merge at the lane pins
  // ===========================================================================

  function automatic void model_frame(int lane);
    int  receiver;
    int  transmitter;
    int  row;
    int  step;
    int  base [4];
    bit  missing;
    bit  early;
    int  bits;
    bits    = window_bits(work_window_code);
    missing = 0;

    // A frame before raw index 12 of the lane's previous frame, dropped or
    // not, is dropped
    early = frame_distance[lane] + 1 < FRAME_SPACING;
    frame_distance[lane] = 0;
    for (int c = 0; c < 4; c++) begin
      receiver = 4 * lane + c;
      abandon(receiver);
      if (have[receiver])
        base[c] = (last_sum[receiver] + (1 << (bits - 1))) >>> bits;
      else begin
        base[c] = 0;
        missing = 1;
      end
      window_sum[receiver]   = 0;
      window_count[receiver] = 0;
    end
    if (missing)
      count_up(count_baseline, 65535);
    if (early)
      early_frames++;
    if (!tx_flag || early) begin
      count_up(count_dropped, 65535);
      return;
    end
    transmitter = tx_latest;
    step        = decimation(work_decim_code);
    for (int c = 0; c < 4; c++) begin
      receiver = 4 * lane + c;
      row      = (transmitter < receiver) ? transmitter : receiver;
      gate_armed[receiver]      = 1;
      gate_open[receiver]       = 0;
      gate_first[receiver]      = work_start[row] & ~(step - 1);
      gate_length[receiver]     = work_length[row];
      gate_step[receiver]       = step;
      gate_count[receiver]      = 0;
      gate_base[receiver]       = base[c];
      gate_page[receiver]       = page_index(transmitter, receiver);
      gate_candidate[receiver]  = receiver < transmitter;
      gate_blocks[receiver]     = (work_length[row] + 7) / 8;
      gate_block[receiver]      = 0;
      block_fill[receiver]      = 0;
      gate_frame_time[receiver] = $realtime;
    end
  endfunction

  function automatic void model_block(int receiver, int b, bit last, int block[8]);
    int              page;
    int              e;
    int              old_exponent;
    int              samples [8];
    longint unsigned word;
    longint unsigned low;
    longint unsigned high;
    PageVersion      version;
    Completion       completion;
    page = gate_page[receiver];

    // Block 0 waits at the pick while another receiver has the page open,
    // and the later blocks of its channel wait behind it
    if (b == 0 && open_elsewhere(page, receiver)) begin
      if (last)
        fail("bench: a single-block page waits at the pick, which the model leaves out");
      held_first[receiver]  = 1;
      held_block[receiver]  = block;
      later_count[receiver] = 0;
      later_last[receiver]  = 0;
      return;
    end
    if (b > 0 && held_first[receiver]) begin
      later_block[receiver][b] = block;
      later_count[receiver]    = b;
      later_last[receiver]     = last;
      return;
    end

    // Page decision at block 0
    if (b == 0) begin
      gate_merged[receiver] = gate_candidate[receiver] && page_valid[page];
      version = new();
      version.start_time = gate_frame_time[receiver];
      for (int w = gate_blocks[receiver]; w < 28; w++)
        version.free[w] = 1;
      if (gate_merged[receiver]) begin
        if (!memory_known[page][28] || !memory_known[page][29])
          fail($sformatf("bench: merge into page %0d from unknown exponent words", page));
        for (int k = 0; k < 28; k++)
          exponent[receiver][k] = (k < 16) ? int'((memory_word[page][28] >> (4 * k)) & 15)
                                           : int'((memory_word[page][29] >> (4 * (k - 16))) & 15);
      end else
        for (int k = 0; k < 28; k++)
          exponent[receiver][k] = 0;
      add_version(page, version);
      gate_version[receiver] = version;
      gate_open[receiver]    = 1;
    end
    version = gate_version[receiver];

    // Average with the stored pass
    for (int k = 0; k < 8; k++)
      samples[k] = block[k];
    if (gate_merged[receiver]) begin
      if (!memory_known[page][b])
        fail($sformatf("bench: merge into page %0d from unknown block %0d", page, b));
      old_exponent = exponent[receiver][b];
      for (int k = 0; k < 8; k++)
        samples[k] = ((mantissa_of(memory_word[page][b], k) <<< old_exponent) + samples[k] + 1) >>> 1;
    end

    // Normalise and store
    e    = block_exponent(samples);
    word = pack_block(samples, e);
    exponent[receiver][b] = e;
    version.word[b]  = word;
    version.known[b] = 1;
    memory_word[page][b]  = word;
    memory_known[page][b] = 1;

    // Exponent words and notice after the last block
    if (last) begin
      low  = 0;
      high = 0;
      for (int k = 0; k < 16; k++)
        low |= longint'(exponent[receiver][k]) << (4 * k);
      for (int k = 16; k < 28; k++)
        high |= longint'(exponent[receiver][k]) << (4 * (k - 16));
      version.word[28]  = low;
      version.word[29]  = high;
      version.known[28] = 1;
      version.known[29] = 1;
      version.done      = 1;
      version.done_time = $realtime;
      memory_word[page][28]  = low;
      memory_word[page][29]  = high;
      memory_known[page][28] = 1;
      memory_known[page][29] = 1;
      if (!gate_merged[receiver])
        page_valid[page] = 1;
      completion = new();
      completion.page      = page;
      completion.merged    = gate_merged[receiver];
      completion.length    = gate_length[receiver];
      completion.done_time = $realtime;
      completion.pin_cycle = cycle;
      completion.lane      = sample_lane;
      completion.pair      = sample_pair;
      completion.falling   = sample_falling;
      completion.single_block = gate_blocks[receiver] == 1;
      completion.version   = version;
      completions.push_back(completion);
      gate_open[receiver]  = 0;
      gate_armed[receiver] = 0;
      release_held(page);
    end
  endfunction

  function automatic void model_sample(int lane, int channel, int value, bit frame, int raw_index);
    int receiver;
    int first_stage;
    int filtered;
    int bits;
    receiver = 4 * lane + channel;
    if (channel == 0) begin
      if (frame)
        model_frame(lane);
      else if (frame_distance[lane] < FRAME_FAR)
        frame_distance[lane]++;
    end

    // Filter history
    for (int d = 6; d > 0; d--)
      history_x[receiver][d] = history_x[receiver][d - 1];
    history_x[receiver][0] = value;
    first_stage = half_band(history_x[receiver][0], history_x[receiver][2], history_x[receiver][3],
                            history_x[receiver][4], history_x[receiver][6]);
    for (int d = 12; d > 0; d--)
      history_y[receiver][d] = history_y[receiver][d - 1];
    history_y[receiver][0] = first_stage;

    // Baseline window
    bits = window_bits(work_window_code);
    window_sum[receiver]   += value;
    window_count[receiver] += 1;
    if (window_count[receiver] >= (1 << bits)) begin
      last_sum[receiver]     = window_sum[receiver];
      have[receiver]         = 1;
      window_sum[receiver]   = 0;
      window_count[receiver] = 0;
    end

    // Gate output
    if (gate_armed[receiver] && gate_count[receiver] < gate_length[receiver] &&
        raw_index == gate_first[receiver] + gate_count[receiver] * gate_step[receiver]) begin
      case (gate_step[receiver])
        1:       filtered = value;
        2:       filtered = first_stage;
        default: filtered = half_band(history_y[receiver][0], history_y[receiver][4], history_y[receiver][6],
                                      history_y[receiver][8], history_y[receiver][12]);
      endcase
      block_data[receiver][block_fill[receiver]] = saturate(filtered - gate_base[receiver], 13);
      if (filtered - gate_base[receiver] != block_data[receiver][block_fill[receiver]])
        saturated_samples++;
      block_fill[receiver]++;
      gate_count[receiver]++;
      if (block_fill[receiver] == 8 || gate_count[receiver] == gate_length[receiver]) begin
        for (int k = block_fill[receiver]; k < 8; k++)
          block_data[receiver][k] = 0;
        model_block(receiver, gate_block[receiver], gate_count[receiver] == gate_length[receiver], block_data[receiver]);
        block_fill[receiver] = 0;
        gate_block[receiver]++;
      end
    end
  endfunction

  function automatic int highest_option(int page);
    for (int c = 63; c > 0; c--)
      if (notice_options[page][c])
        return c;
    return 0;
  endfunction

  // A pass is owed a notice unless a notice already sent may hold it
  function automatic bit owed(int index);
    int position;
    position = 0;
    for (int c = 0; c < index; c++)
      if (completions[c].page == completions[index].page)
        position++;
    return position >= highest_option(completions[index].page);
  endfunction

  function automatic int unannounced();
    int position [PAGES];
    int count;
    count = 0;
    foreach (completions[c]) begin
      if (position[completions[c].page] >= highest_option(completions[c].page))
        count++;
      position[completions[c].page]++;
    end
    return count;
  endfunction

  function automatic int first_owed();
    foreach (completions[c])
      if (owed(c))
        return c;
    return -1;
  endfunction

  function automatic bit any_gate_armed();
    for (int j = 0; j < 16; j++)
      if (gate_armed[j])
        return 1;
    return 0;
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  task automatic core_clock();
    real next_edge;
    next_edge = 0.0;
    core_clk  = 0;
    forever begin
      next_edge += core_period / 2.0;
      #(next_edge - $realtime);
      core_clk = ~core_clk;
    end
  endtask

  // ===========================================================================
  // Signal generator
  // ===========================================================================

  function automatic void new_echoes(int receiver);
    int count;
    count = random_range(2, 5);
    echo_center[receiver][0] = random_real(0.5, 2.5);
    echo_amp[receiver][0]    = random_real(900.0, 1800.0) * ((random_word() & 1) ? 1.0 : -1.0);
    echo_width[receiver][0]  = random_real(1.2, 2.4);
    echo_freq[receiver][0]   = 0.2;
    echo_phase[receiver][0]  = 0.0;
    for (int e = 1; e < count; e++) begin
      echo_center[receiver][e] = random_real(6.0, 210.0);
      echo_amp[receiver][e]    = random_real(40.0, 1500.0);
      echo_width[receiver][e]  = random_real(1.5, 7.0);
      echo_freq[receiver][e]   = random_real(0.12, 0.3);
      echo_phase[receiver][e]  = random_real(0.0, 6.28);
    end
    if (echo_strong[receiver]) begin
      echo_center[receiver][count - 1] = random_real(30.0, 44.0);
      echo_amp[receiver][count - 1]    = 12000.0;
      echo_width[receiver][count - 1]  = 14.0;
      echo_freq[receiver][count - 1]   = 0.045;
    end
    echo_count[receiver] = count;

    // Single large samples among small ones, mostly next to an exponent
    // boundary, so that one sample sets a block's exponent
    spike_count[receiver] = random_range(3, 6);
    for (int k = 0; k < spike_count[receiver]; k++) begin
      spike_at[receiver][k]    = random_range(0, 250);
      spike_value[receiver][k] = spike_magnitude() * ((random_word() & 1) ? 1 : -1);
    end
    if (first_spike[receiver] != 0) begin
      spike_at[receiver][0]    = 0;
      spike_value[receiver][0] = first_spike[receiver];
    end
  endfunction

  function automatic int spike_magnitude();
    if (random_word() % 3 == 0)
      return random_range(96, 2400);
    return (128 << random_range(0, 4)) + random_range(-6, 5);
  endfunction

  function automatic int generate_sample(int receiver, int raw_index);
    real value;
    real offset;
    int  result;
    value = dc_level[receiver];
    if (!lane_quiet[receiver / 4]) begin
      value += real'(random_range(-noise_level[receiver], noise_level[receiver]))
             + real'(random_range(-noise_level[receiver], noise_level[receiver]));
      for (int e = 0; e < echo_count[receiver]; e++) begin
        offset = (real'(raw_index) - echo_center[receiver][e]) / echo_width[receiver][e];
        if (offset > -4.0 && offset < 4.0)
          value += echo_amp[receiver][e] * $exp(-offset * offset)
                 * $cos(6.2831853 * echo_freq[receiver][e] * real'(raw_index) + echo_phase[receiver][e]);
      end
      for (int k = 0; k < spike_count[receiver]; k++)
        if (raw_index == spike_at[receiver][k])
          value = dc_level[receiver] + spike_value[receiver][k];
    end
    result = $rtoi(value + ((value >= 0.0) ? 0.5 : -0.5));
    return saturate(result, 12);
  endfunction

  // ===========================================================================
  // Lane drivers
  // ===========================================================================

  task automatic lane_drive(int lane);
    real     next_edge;
    real     high_time;
    real     low_time;
    real     present_time;
    int      edge_count;
    int      channel;
    int      value;
    bit      frame;
    bit      rising;
    longint  load;
    next_edge  = lane_phase[lane];
    edge_count = 0;
    forever begin
      high_time    = lane_period[lane] * lane_duty[lane];
      low_time     = lane_period[lane] - high_time;
      rising       = (edge_count % 2) == 0;
      channel      = edge_count % 4;
      present_time = next_edge - (rising ? low_time : high_time) / 2.0;
      if (present_time > $realtime)
        #(present_time - $realtime);

      // Data for the coming edge. Samples that the design must drop, from
      // the reset up to the lane clock's first edge after the release, carry
      // random data and frame bits.
      frame = 0;
      if (lane_garbage) begin
        value = random_range(-2048, 2047);
        frame = (random_word() % 13) == 0;
      end else if (!lane_rst_n[lane] || !core_rst_n || lane_rising[lane] == 0 ||
                   (lane_rising[lane] == 1 && !rising)) begin
        value = random_range(-2048, 2047);
        frame = rising || (random_word() & 1);
        if (channel == 0 && lane_group[lane] < 1000000)
          lane_group[lane]++;
      end else begin
        if (channel == 0) begin
          if (fire_request[lane] && lane_rising[lane] >= 3) begin
            frame              = 1;
            fire_request[lane] = 0;
            lane_group[lane]   = 0;
            for (int c = 0; c < 4; c++)
              new_echoes(4 * lane + c);
            if (frame_announced)
              lane_quiet[lane] = 0;
          end else if (lane_group[lane] < 1000000)
            lane_group[lane]++;
        end else if (stray_frames && !rising)
          frame = (random_word() % 29) == 0;
        value = generate_sample(4 * lane + channel, lane_group[lane]);
        if (overrun) begin
          if (frame)
            ramp_edge[lane] = 0;
          value = 0;
          if (ramp_edge[lane] >= 0) begin
            value = int'(ramp_edge[lane] % 200) - 100;
            ramp_edge[lane]++;
          end
        end
      end
      lane_data[lane]  = 12'(value);
      lane_frame[lane] = frame;

      // Edge, and the sample as the design takes it
      #(next_edge - $realtime);
      lane_clk[lane] = rising;
      if (!lane_rst_n[lane] || !core_rst_n)
        lane_rising[lane] = 0;
      else if (rising && lane_rising[lane] < 1000)
        lane_rising[lane]++;

      // A rising edge writes the pair of the two samples before it. The pair
      // register takes it at the third core edge after this one, and no
      // sooner than two edges after the pair before it. Its rising sample
      // reaches the packer input 7 edges later, its falling sample 8.
      if (rising) begin
        load = cycle + 3;
        if (load < pair_load_last[lane] + 2)
          load = pair_load_last[lane] + 2;
        pair_load[lane][pair_count[lane] % 64] = load;
        pair_load_last[lane] = load;
        pair_count[lane]++;
      end
      sample_lane    = lane;
      sample_pair    = pair_count[lane];
      sample_falling = !rising;

      if (frame && channel == 0 && lane_rising[lane] >= 3) begin
        lane_frames[lane]++;
        frame_cycle[lane] = cycle;
      end
      if (channel == 0) begin
        lane_groups_seen[lane]++;
        group_cycle[lane] = cycle;
      end
      if (model_on && !lane_garbage && !overrun && lane_rising[lane] >= 3) begin
        model_sample(lane, channel, value, frame, lane_group[lane]);
        if (channel == 0 && lane_quiet[lane])
          quiet_groups[lane]++;
      end
      if (counting)
        samples_counted++;
      next_edge += rising ? high_time : low_time;
      edge_count++;
    end
  endtask

  // ===========================================================================
  // Host port: driver and output monitor
  // ===========================================================================

  function automatic bit is_page_read(int unsigned word);
    return word[31:28] == 4'h3 && word[7:0] <= 8'd135;
  endfunction

  function automatic int reads_outstanding();
    int count;
    count = reads_accepted.size();
    if (page_word != 0 && !page_orphan)
      count++;
    foreach (packet_queue[k])
      if (is_page_read(packet_queue[k]))
        count++;
    if (presenting && is_page_read(host_in_data))
      count++;
    return count;
  endfunction

  function automatic void send(int unsigned word);
    packet_queue.push_back(word);
  endfunction

  function automatic int unsigned gate_packet(int transmitter, int start, int length);
    return {4'h1, 4'(transmitter), 16'(start), 8'(length)};
  endfunction

  function automatic int unsigned mode_packet(int decim_code, int window_code);
    return {4'h2, 22'd0, 2'(window_code), 2'd0, 2'(decim_code)};
  endfunction

  function automatic int unsigned read_packet(int page);
    return {4'h3, 20'd0, 8'(page)};
  endfunction

  function automatic void packet_accepted(int unsigned word);
    PageRead read;
    int      length;
    case (word[31:28])
      4'h1: begin
        length = int'(word[7:0]);
        if (length == 0 || length > 224)
          count_up(count_bad, 255);
        else begin
          shadow_start[word[27:24]]  = int'(word[23:8]);
          shadow_length[word[27:24]] = length;
        end
      end
      4'h2: begin
        if (word[1:0] == 2'd3)
          count_up(count_bad, 255);
        else begin
          shadow_decim_code  = int'(word[1:0]);
          shadow_window_code = int'(word[5:4]);
        end
      end
      4'h3: begin
        if (word[7:0] > 135)
          count_up(count_bad, 255);
        else begin
          read = new();
          read.page         = int'(word[7:0]);
          read.request_time = $realtime;
          reads_accepted.push_back(read);
        end
      end
      4'h4: model_capture_start();
      4'h5: status_expected.push_back(status_word());
      default: count_up(count_bad, 255);
    endcase
  endfunction

  // Words of a page read are checked against the pass that was final when the
  // read was accepted and every later pass that had begun before the last
  // word arrived, word by word, since a read that meets a merge may return
  // either age of each word.
  function automatic void check_page(PageRead read);
    PageVersion   version;
    version_queue history;
    int         base;
    int         newest;
    int         differing;
    bit         matched;
    realtime    settle;
    string      detail;
    begin
      settle  = SETTLE_CYCLES * core_period;
      history = history_of(read.page);
      base    = -1;
      for (int v = 0; v < history.size(); v++) begin
        version = history[v];
        if ((version.noticed && version.notice_time < read.request_time) ||
            (version.done && version.done_time < read.request_time - settle))
          base = v;
      end
      reads_checked++;
      if (base < 0)
        return;
      newest = base;
      for (int v = base + 1; v < history.size(); v++)
        if (history[v].start_time < $realtime)
          newest = v;
      if (newest > base)
        reads_meeting++;
      differing = 0;
      detail    = "";
      for (int w = 0; w < PAGE_WORDS; w++) begin
        matched = 0;
        for (int v = base; v <= newest; v++)
          if (history[v].fits(w, page_buffer[w]))
            matched = 1;
        if (newest > base && history[base].known[w] && history[newest].known[w] &&
            history[base].word[w] != history[newest].word[w]) begin
          if (history[newest].word[w] == page_buffer[w])
            words_newer++;
          else if (history[base].word[w] == page_buffer[w])
            words_older++;
        end
        if (!matched) begin
          version = history[newest];
          differing++;
          if (differing <= 3)
            detail = {detail, $sformatf(", word %0d got 0x%016h expected 0x%016h", w, page_buffer[w], version.word[w])};
        end
      end
      if (differing > 0)
        fail($sformatf("page %0d read accepted at %0.3f us: %0d words differ%s",
                       read.page, read.request_time / 1000.0, differing, detail));
    end
  endfunction

  function automatic longint packer_cycle(Completion completion);
    return pair_load[completion.lane][completion.pair % 64] + 7 + longint'(completion.falling);
  endfunction

  function automatic void notice_received(longint unsigned word);
    int              page;
    bit              merged;
    bit              flag;
    int              first;
    int              covered;
    int              latency;
    int              ready;
    int              passes[$];
    longint unsigned starts;
    longint unsigned ends;
    string           detail;
    page     = int'(word[7:0]);
    merged   = word[8];
    notices_seen++;
    if (word[63:9] != 0)
      fail($sformatf("notice word 0x%016h has bits above 8 set", word));
    if (page >= PAGES) begin
      fail($sformatf("notice for page %0d, beyond the last page", page));
      return;
    end
    if (order_check)
      drained.push_back(page);
    notice_cycle[page] = cycle;
    if (overrun) begin
      if (page >= 16 || overrun_noticed[page])
        fail($sformatf("notice for page %0d during the lane FIFO overrun", page));
      else begin
        overrun_noticed[page] = 1;
        send(read_packet(page));
      end
      return;
    end

    // The page's passes without a notice, oldest first, and how many of them
    // reached the pins early enough to be in this one
    ready = 0;
    foreach (completions[c])
      if (completions[c].page == page) begin
        passes.push_back(c);
        if (completions[c].done_time < $realtime - NOTICE_CYCLES * core_period)
          ready = passes.size();
      end
    if (passes.size() > 60)
      fail($sformatf("bench: page %0d has %0d passes without a notice", page, passes.size()));
    if (ready == 0) begin
      fail($sformatf("notice for page %0d with no finished pass waiting for one", page));
      return;
    end

    // Requests combine per page while the notice is pending, so a notice
    // holds the passes from the oldest one that no earlier notice held up to
    // a later one, with their merged flags ORed. Where an earlier notice may
    // have held a pass, both cases are kept until a later notice decides.
    starts = 0;
    ends   = 0;
    for (int c = 0; c < ready; c++)
      if (notice_options[page][c]) begin
        flag = 0;
        for (int e = c; e < ready; e++) begin
          flag |= completions[passes[e]].merged;
          if (flag == merged) begin
            starts[c]   = 1;
            ends[e + 1] = 1;
          end
        end
      end
    if (ends == 0) begin
      detail = "";
      for (int k = 0; k < ready && k < 6; k++)
        detail = {detail, $sformatf(" %0d", completions[passes[k]].merged)};
      fail($sformatf("notice for page %0d has merged flag %0d, expected %0d (passes waiting:%s)",
                     page, merged, !merged, detail));
      starts = 1;
      ends   = 2;
    end
    first = 0;
    while (!starts[first])
      first++;
    covered = 1;
    while (!ends[covered])
      covered++;
    if (measure_latency && starts != 1)
      fail($sformatf("bench: notice for page %0d may start at more than one pass", page));
    first = passes[first];

    latency = int'(cycle - completions[first].pin_cycle) - LANE_TO_PACKER;
    if (measure_latency && latency > latency_max)
      latency_max = latency;

    // Cycles from the last sample at the packer input to host_out_valid with
    // the notice. Both are counted from the edge that starts their cycle.
    latest_notice_page    = page;
    latest_packer_latency = int'(cycle - 1 - packer_cycle(completions[first]));
    // From the falling sample of the pair before, receiver 1's in hazards
    pair_before_latency_of[page] = int'(cycle - 1 - pair_load[completions[first].lane][(completions[first].pair + 63) % 64] - 8);
    if (measure_latency) begin
      if (latest_packer_latency > packer_latency_max)
        packer_latency_max = latest_packer_latency;
      packer_latency_checked++;
      if (latest_packer_latency != (completions[first].single_block ? 8 : 7))
        fail($sformatf("notice for page %0d %0d cycles after its last sample at the packer input, expected %0d",
                       page, latest_packer_latency, completions[first].single_block ? 8 : 7));
    end

    // Passes held by this notice or an earlier one leave the list
    for (int k = covered - 1; k >= 0; k--) begin
      if (!completions[passes[k]].version.noticed) begin
        completions[passes[k]].version.noticed     = 1;
        completions[passes[k]].version.notice_time = $realtime;
      end
      completions.delete(passes[k]);
    end
    notice_options[page] = ends >> covered;

    // Host reaction
    if (read_on_notice) begin
      if (read_at_once && !presenting && packet_queue.size() == 0) begin
        packet_queue.push_front(read_packet(page));
        reads_at_once++;
      end else
        send(read_packet(page));
    end
  endfunction

  function automatic void output_word(logic [1:0] kind, longint unsigned data, logic last);
    if (status_first) begin
      if (kind != 2'd2)
        fail($sformatf("kind %0d word before the waiting status word", kind));
      status_first = 0;
    end
    case (kind)
      2'd0: begin
        if (page_word == 0) begin
          page_orphan = (reads_accepted.size() == 0);
          if (page_orphan)
            fail("page data with no page read outstanding");
          else
            page_request = reads_accepted.pop_front();
          if (timing_capture && !page_orphan)
            timing_words.push_back(cycle - notice_cycle[page_request.page]);
        end
        if (last != (page_word == PAGE_WORDS - 1))
          fail($sformatf("host_out_last is %0d on page word %0d", last, page_word));
        page_buffer[page_word] = data;
        page_word++;
        if (page_word == PAGE_WORDS) begin
          page_word = 0;
          if (!page_orphan && overrun && page_request.page < 16) begin
            overrun_read[page_request.page] = 1;
            for (int w = 0; w < PAGE_WORDS; w++)
              overrun_words[page_request.page][w] = page_buffer[w];
          end else if (!page_orphan)
            check_page(page_request);
        end
      end
      2'd1: begin
        if (page_word != 0)
          fail($sformatf("notice inside page data at word %0d", page_word));
        if (!last)
          fail("notice word without host_out_last");
        notice_received(data);
      end
      2'd2: begin
        if (page_word != 0)
          fail($sformatf("status word inside page data at word %0d", page_word));
        if (!last)
          fail("status word without host_out_last");
        status_seen = 1;
        if (status_expected.size() == 0)
          fail($sformatf("status word 0x%016h with no status read outstanding", data));
        else if (status_expected[0] != data)
          fail($sformatf("status word 0x%016h, expected 0x%016h", data, status_expected.pop_front()));
        else
          void'(status_expected.pop_front());
        last_status = data;
      end
      default: fail("host_out_kind 3");
    endcase
  endfunction

  function automatic void sample_ports();
    bit accepted;
    bit in_reset;

    // Reset rules at the ports, judged once the reset has been low since the
    // last drive point
    if (!core_rst_n)
      core_up_edges = 0;
    else if (core_up_edges < 100000)
      core_up_edges++;
    in_reset = !core_rst_n && core_reset_at_drive;
    if (monitor_on) begin
      if (in_reset && host_out_valid)
        fail("host_out_valid high during core reset");
      if ((in_reset || (core_rst_n && core_up_edges <= 2)) && host_in_ready)
        fail($sformatf("host_in_ready high %0d edges after core reset release", core_up_edges));
      if (core_rst_n && core_up_edges == 4 && !host_in_ready)
        fail("host_in_ready still low at the fourth edge after core reset release");
      if (core_rst_n && host_in_ready && first_ready_edge == 0)
        first_ready_edge = core_up_edges;
    end

    // Host input transfer
    accepted = host_in_valid && host_in_ready;
    if (accepted && !lane_garbage) begin
      presenting = 0;
      if (model_on)
        packet_accepted(host_in_data);
    end

    // Transmit port
    if (tx_valid && core_rst_n && core_up_edges > 2 && model_on && !tx_garbage) begin
      tx_flag   = 1;
      tx_latest = int'(tx_index);
    end

    // Host output
    if (monitor_on) begin
      if (!core_rst_n) begin
        output_stalled = 0;
        page_word      = 0;
      end else begin
        if (output_stalled) begin
          if (!host_out_valid)
            fail("host_out_valid fell before its word was taken");
          else if (host_out_data != held_data || host_out_kind != held_kind || host_out_last != held_last)
            fail("host_out word changed before it was taken");
        end
        output_stalled = host_out_valid && !host_out_ready;
        held_data      = host_out_data;
        held_kind      = host_out_kind;
        held_last      = host_out_last;
        if (host_out_valid && host_out_ready)
          output_word(host_out_kind, host_out_data, host_out_last);
      end
    end
  endfunction

  function automatic void drive_ports();
    int page;
    core_reset_at_drive = !core_rst_n;
    if (lane_garbage) begin
      host_in_valid  = random_word() % 3 == 0;
      host_in_data   = random_word();
      tx_valid       = random_word() % 40 == 0;
      tx_index       = 4'(random_word());
      host_out_ready = random_word() % 2 == 0;
      presenting     = 0;
      return;
    end

    // Background reads keep the host port busy
    if (background_reads && reads_outstanding() < 2 && packet_queue.size() == 0) begin
      if (background_pages.size() > 0)
        page = background_pages[random_range(0, background_pages.size() - 1)];
      else
        page = random_range(0, PAGES - 1);
      send(read_packet(page));
    end

    // Host input
    if (!presenting) begin
      if (host_gap > 0)
        host_gap--;
      if (host_gap == 0 && packet_queue.size() > 0) begin
        host_in_data  = packet_queue.pop_front();
        host_in_valid = 1;
        presenting    = 1;
        host_gap      = random_range(0, host_gap_max);
      end else
        host_in_valid = 0;
    end

    // Transmit announcement
    if (tx_request) begin
      tx_left    = tx_hold;
      tx_request = 0;
    end
    if (tx_left > 0) begin
      tx_valid = 1;
      tx_index = 4'(tx_request_index);
      tx_left--;
    end else
      tx_valid = 0;

    // Host output ready
    case (ready_mode)
      0:       host_out_ready = 1;
      1:       host_out_ready = random_range(0, 99) < ready_percent;
      default: host_out_ready = 0;
    endcase
  endfunction

  task automatic core_loop();
    forever begin
      @(posedge core_clk);
      cycle++;
      sample_ports();
      #(core_period * 0.2);
      drive_ports();
    end
  endtask

  // ===========================================================================
  // Scenario helpers
  // ===========================================================================

  longint last_frames_cycle = 0;
  int     announce_spread   = 16;
  int     fire_margin       = 6;
  int     fire_spacing      = 64;
  int     fires_done        = 0;
  longint count_start_cycle = 0;
  longint count_end_cycle   = 0;

  // Lane resets alone after power-on, and those of lane_reset_edge, read
  // by rigel_acq_lane_probe_tb
  int lane_resets_applied [4] = '{default: 0};
  int lane_edge_resets    [4] = '{default: 0};
  bit lane_edge_phase         = 0;

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_groups(int count);
    int target [4];
    for (int l = 0; l < 4; l++)
      target[l] = lane_group[l] + count;
    while (lane_group[0] < target[0] || lane_group[1] < target[1] ||
           lane_group[2] < target[2] || lane_group[3] < target[3])
      @(posedge core_clk);
  endtask

  task automatic wait_sent();
    while (packet_queue.size() > 0 || presenting)
      @(posedge core_clk);
  endtask

  task automatic configure(int decim_code, int window_code, int starts[16], int lengths[16]);
    int gap;
    gap          = host_gap_max;
    host_gap_max = 0;
    send(mode_packet(decim_code, window_code));
    for (int i = 0; i < 16; i++)
      send(gate_packet(i, starts[i], lengths[i]));
    send(32'h4000_0000);
    wait_sent();
    host_gap_max = gap;
  endtask

  task automatic configure_all(int decim_code, int window_code, int start, int length);
    int starts [16];
    int lengths[16];
    for (int i = 0; i < 16; i++) begin
      starts[i]  = start;
      lengths[i] = length;
    end
    configure(decim_code, window_code, starts, lengths);
  endtask

  function automatic int quiet_need();
    return (1 << (window_bits(work_window_code) + 1)) + 24;
  endfunction

  task automatic announce(int transmitter);
    longint earliest;
    earliest = last_frames_cycle + 32 + random_range(0, announce_spread);
    while (cycle < earliest)
      @(posedge core_clk);
    tx_request_index = transmitter;
    tx_request       = 1;
    while (tx_request || tx_left > 0)
      @(posedge core_clk);
    wait_cycles(2);
  endtask

  // A late lane frames late_groups of its own sample groups after the call.
  // With a lead lane, only that lane frames at once and the other three
  // follow lead_groups of its sample groups after its frame.
  task automatic request_frames(bit announced, int late_lane = -1, int late_groups = 0,
                                int lead_lane = -1, int lead_groups = 0);
    longint seen [4];
    bit     requested [4];
    longint release_group;
    longint lead_release;
    frame_announced = announced;
    for (int l = 0; l < 4; l++) begin
      seen[l]         = lane_frames[l];
      requested[l]    = (l != late_lane) && (lead_lane < 0 || l == lead_lane);
      fire_request[l] = requested[l];
    end
    release_group = (late_lane >= 0) ? lane_groups_seen[late_lane] + late_groups : 0;
    lead_release  = -1;

    // A lane is asked once. The driver takes the request at the frame sample
    // and counts the frame only after its edge, so asking again until the
    // count moves would frame twice.
    while (lane_frames[0] == seen[0] || lane_frames[1] == seen[1] ||
           lane_frames[2] == seen[2] || lane_frames[3] == seen[3]) begin
      if (late_lane >= 0 && !requested[late_lane] && lane_groups_seen[late_lane] >= release_group) begin
        requested[late_lane]    = 1;
        fire_request[late_lane] = 1;
      end
      if (lead_lane >= 0 && lead_release < 0 && lane_frames[lead_lane] != seen[lead_lane])
        lead_release = lane_groups_seen[lead_lane] + lead_groups;
      if (lead_release >= 0 && lane_groups_seen[lead_lane] >= lead_release)
        for (int l = 0; l < 4; l++)
          if (!requested[l]) begin
            requested[l]    = 1;
            fire_request[l] = 1;
          end
      @(posedge core_clk);
    end
    last_frames_cycle = cycle;
    fires_done++;
  endtask

  // Each lane frames at raw index groups of its own previous frame, or at
  // its next group if it is already past it
  task automatic request_frames_at(bit announced, int groups);
    longint seen [4];
    bit     requested [4];
    frame_announced = announced;
    for (int l = 0; l < 4; l++) begin
      seen[l]      = lane_frames[l];
      requested[l] = 0;
    end
    while (lane_frames[0] == seen[0] || lane_frames[1] == seen[1] ||
           lane_frames[2] == seen[2] || lane_frames[3] == seen[3]) begin
      for (int l = 0; l < 4; l++)
        if (!requested[l] && lane_group[l] >= groups - 1) begin
          requested[l]    = 1;
          fire_request[l] = 1;
        end
      @(posedge core_clk);
    end
    last_frames_cycle = cycle;
    fires_done++;
  endtask

  // The next frame waits for every open gate to close, then for the margin,
  // the minimum spacing and, after a reset, two full baseline windows of
  // quiet samples. After a capture start that changes the window length it
  // waits for 2^W + 1 samples of each channel.
  task automatic wait_frame_allowed(int frame_at, bit quiet_rule);
    int  target [4];
    bit  closed;
    bit  allowed;
    closed = 0;
    forever begin
      allowed = 1;
      if (frame_at >= 0) begin
        for (int l = 0; l < 4; l++)
          if (lane_group[l] < frame_at)
            allowed = 0;
      end else if (!closed) begin
        allowed = 0;
        if (!any_gate_armed()) begin
          closed = 1;
          for (int l = 0; l < 4; l++) begin
            target[l] = lane_group[l] + fire_margin;
            if (target[l] < fire_spacing)
              target[l] = fire_spacing;
          end
        end
      end else
        for (int l = 0; l < 4; l++)
          if (lane_group[l] < target[l])
            allowed = 0;
      if (quiet_rule)
        for (int l = 0; l < 4; l++)
          if (lane_quiet[l] && quiet_groups[l] < quiet_need())
            allowed = 0;
      for (int l = 0; l < 4; l++)
        if (lane_groups_seen[l] < window_frame_ok[l])
          allowed = 0;
      if (allowed)
        break;
      @(posedge core_clk);
    end
  endtask

  task automatic fire(int transmitter, bit announced = 1, int frame_at = -1);
    if (announced)
      announce(transmitter);
    else
      wait_cycles(34);
    wait_frame_allowed(frame_at, 1);
    request_frames(announced);
  endtask

  task automatic wait_gates_closed();
    while (any_gate_armed())
      @(posedge core_clk);
  endtask

  task automatic wait_notices(int limit_cycles);
    longint deadline;
    wait_gates_closed();
    deadline = cycle + limit_cycles;
    while (unannounced() > 0 && cycle < deadline)
      @(posedge core_clk);
    if (unannounced() > 0)
      fail($sformatf("time-out: %0d finished page passes have no notice, first page %0d finished at %0.3f us",
                     unannounced(), completions[first_owed()].page,
                     completions[first_owed()].done_time / 1000.0));
  endtask

  task automatic wait_reads(int limit_cycles);
    longint deadline;
    deadline = cycle + limit_cycles;
    while (reads_outstanding() > 0 && cycle < deadline)
      @(posedge core_clk);
    if (reads_outstanding() > 0)
      fail($sformatf("time-out: %0d page reads not answered", reads_outstanding()));
  endtask

  task automatic check_status(string when);
    longint deadline;
    wait_gates_closed();
    wait_cycles(60);
    send(32'h5000_0000);
    wait_sent();
    deadline = cycle + 400;
    while (status_expected.size() > 0 && cycle < deadline)
      @(posedge core_clk);
    if (status_expected.size() > 0) begin
      fail($sformatf("time-out: no status word (%s)", when));
      status_expected.delete();
    end
  endtask

  // The status word read last must also show the frames dropped since the
  // capture start as the scenario placed them, which checks the model too
  task automatic check_dropped(int expected, string when);
    check_status(when);
    if (int'(last_status[15:0]) != expected)
      fail($sformatf("dropped_frames %0d %s, expected %0d", int'(last_status[15:0]), when, expected));
  endtask

  task automatic read_all_pages();
    for (int p = 0; p < PAGES; p++)
      if (history_of(p).size() > 0)
        send(read_packet(p));
    wait_reads(PAGES * 40 + 2000);
  endtask

  task automatic power_on(int length_ns);
    model_on   = 1;
    monitor_on = 1;
    core_rst_n = 0;
    for (int l = 0; l < 4; l++) begin
      lane_rst_n[l]   = 0;
      lane_quiet[l]   = 1;
      quiet_groups[l] = 0;
    end
    model_core_reset();
    for (int l = 0; l < 4; l++)
      model_lane_reset(l);
    #(length_ns);
    for (int l = 0; l < 4; l++)
      lane_rst_n[l] = 1;
    core_rst_n = 1;
    wait_cycles(3);
  endtask

  task automatic lane_reset(int lane, real length_ns);
    lane_rst_n[lane]   = 0;
    lane_quiet[lane]   = 1;
    quiet_groups[lane] = 0;
    model_lane_reset(lane);
    lane_resets_applied[lane]++;
    #(length_ns);
    lane_rst_n[lane] = 1;
  endtask

  task automatic core_reset(real length_ns);
    core_rst_n = 0;
    for (int l = 0; l < 4; l++) begin
      lane_quiet[l]   = 1;
      quiet_groups[l] = 0;
    end
    model_core_reset();
    #(length_ns);
    core_rst_n = 1;
  endtask

  task automatic all_reset(real length_ns);
    core_rst_n = 0;
    for (int l = 0; l < 4; l++) begin
      lane_rst_n[l]   = 0;
      lane_quiet[l]   = 1;
      quiet_groups[l] = 0;
      model_lane_reset(l);
    end
    model_core_reset();
    #(length_ns);
    for (int l = 0; l < 4; l++)
      lane_rst_n[l] = 1;
    core_rst_n = 1;
  endtask

  // Waits for the lane's raw counter, then places the reset start at a random
  // point of a lane period.
  task automatic lane_reset_at(int lane, int raw_index, real length_ns);
    while (lane_group[lane] < raw_index)
      @(posedge core_clk);
    #(random_real(0.0, lane_period[lane]));
    lane_reset(lane, length_ns);
  endtask

  function automatic void start_counting();
    samples_counted   = 0;
    count_start_cycle = cycle;
    counting          = 1;
  endfunction

  task automatic stop_counting();
    wait_gates_closed();
    counting        = 0;
    count_end_cycle = cycle;
  endtask

  function automatic void random_permutation(ref int order[16], input int last);
    int pick;
    int swap;
    for (int i = 0; i < 16; i++)
      order[i] = i;
    for (int i = 15; i > 0; i--) begin
      pick     = random_range(0, i);
      swap     = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    if (last >= 0)
      for (int i = 0; i < 16; i++)
        if (order[i] == last) begin
          order[i]  = order[15];
          order[15] = last;
        end
  endfunction

  // ===========================================================================
  // Runs
  // ===========================================================================

  task automatic run_throughput(bit capacity);
    int          order[16];
    int unsigned stream;

    // Lane 0's held channels first. The stream is put back so that the
    // measured capture keeps its fire order and host pattern.
    if (capacity) begin
      stream = random_state;
      capacity_phase("transmitters_0_1_15_gates_12_spaced_12");
      random_state = stream;
    end

    random_permutation(order, capacity ? 15 : -1);
    configure_all(0, 3, random_range(0, 16), 224);
    read_on_notice = 1;
    ready_mode     = 1;
    ready_percent  = capacity ? 95 : 85;
    if (capacity)
      background_reads = 1;
    fire(order[0]);
    start_counting();
    for (int f = 1; f < 16; f++)
      fire(order[f]);
    stop_counting();
    background_reads = 0;
    wait_notices(2000);
    wait_reads(5000);
    check_status("end of capture");
  endtask

  task automatic run_latency();
    int lengths[16] = '{1, 8, 9, 16, 17, 129, 2, 24, 33, 7, 15, 136, 64, 3, 40, 224};
    int starts [16];
    int position;
    position = 0;
    for (int j = 0; j < 16; j++) begin
      starts[j] = position;
      position += lengths[j] + 6;
    end
    configure(0, 3, starts, lengths);
    ready_mode      = 0;
    measure_latency = 1;
    fire(15);
    start_counting();
    fire(15);
    stop_counting();
    wait_notices(2000);
    measure_latency = 0;
    read_all_pages();
    check_status("end of capture");

    latency_merge_timing();
  endtask

  // The sixteen one-block pages of a fire of transmitter 15 end together,
  // fifteen of them merged, and each is read from the cycle after its
  // notice. The first read waits on the pending-write list for its page's
  // final writes, so its first word fixes the merge unit's own timing, which
  // the specification leaves free. The expected count is that of the RTL of
  // release 2.0, 35 in release 1.0, and a change of the merge unit's timing
  // must record it again.
  task automatic latency_merge_timing();
    string cycles;
    configure_all(0, 3, 0, 8);
    read_on_notice = 0;
    ready_mode     = 0;
    fire(15);
    wait_notices(2000);
    read_on_notice = 1;
    read_at_once   = 1;
    timing_words.delete();
    timing_capture = 1;
    fire(15);
    wait_notices(2000);
    wait_reads(5000);
    timing_capture = 0;
    read_at_once   = 0;
    cycles = "";
    foreach (timing_words[k])
      cycles = {cycles, $sformatf(" %0d", timing_words[k])};
    $display("run %s: cycles from notice to first page word:%s", test_name, cycles);
    if (timing_words.size() != 16)
      fail($sformatf("%0d of 16 pages read after their notices", timing_words.size()));
    else if (timing_words[0] != MERGE_READ_CYCLES)
      fail($sformatf("first page word %0d cycles after its notice, expected %0d as recorded for release 2.0",
                     timing_words[0], MERGE_READ_CYCLES));
    check_status("after the merge timing fire");
  endtask

  task automatic run_decimation(int decim_code);
    int step;
    int starts [16];
    int lengths[16];
    int order  [5] = '{0, 10, 15, 3, 12};
    step = decimation(decim_code);
    for (int i = 0; i < 16; i++) begin
      starts[i]  = random_range(0, 60);
      lengths[i] = random_range(1, 224);
    end
    starts[0]  = 0;
    lengths[0] = 224;
    starts[1]  = 1;
    lengths[1] = 1;
    starts[2]  = step + 1;
    lengths[2] = 224;
    starts[3]  = 3;
    lengths[3] = 1;
    starts[7]  = 2;
    lengths[7] = 217;
    starts[5]  = 0;
    lengths[5] = 224;
    starts[10] = 0;
    lengths[10] = 224;
    starts[15] = (decim_code == 1) ? 512 : 256;
    lengths[15] = 224;
    echo_strong[5]  = 1;
    echo_strong[10] = 1;
    dc_level[5]     = -1990;
    dc_level[10]    = 1985;
    configure(decim_code, decim_code + 3, starts, lengths);
    read_on_notice = 1;
    ready_mode     = 1;
    ready_percent  = 90;
    fire(order[0]);
    start_counting();
    for (int f = 1; f < ((decim_code == 2) ? 4 : 5); f++)
      fire(order[f]);
    stop_counting();
    wait_notices(3000);
    wait_reads(5000);
    check_status("end of capture");
  endtask

  task automatic run_gates();
    int starts [16];
    int lengths[16];
    int first_order [6] = '{5, 11, 0, 15, 7, 3};
    int second_order[4] = '{2, 14, 6, 15};
    for (int i = 0; i < 16; i++) begin
      starts[i]  = random_range(0, 48);
      lengths[i] = random_range(1, 160);
    end
    lengths[0]  = 224;
    lengths[3]  = 1;
    lengths[5]  = 217;
    lengths[11] = 130;
    configure(0, 0, starts, lengths);
    read_on_notice = 1;
    ready_mode     = 1;
    ready_percent  = 90;
    stray_frames   = 1;
    start_counting();
    for (int f = 0; f < 6; f++) begin

      // A held tx_valid, and an announcement replaced before the frame
      if (f == 1) begin
        tx_hold = 3;
        announce((first_order[f] + 5) % 16);
        tx_hold = 1;
      end
      fire(first_order[f]);

      // Next capture's configuration and bad packets in mid-capture
      if (f == 2) begin
        for (int i = 0; i < 16; i++) begin
          starts[i]  = random_range(0, 40);
          lengths[i] = random_range(1, 120);
        end
        send(mode_packet(1, 3));
        for (int i = 0; i < 16; i++)
          send(gate_packet(i, starts[i], lengths[i]));
        send(gate_packet(6, 4, 77));
        send(32'h0000_0000);
        send(32'h6123_4567);
        send(32'hf000_0001);
        send(gate_packet(3, 8, 0));
        send(gate_packet(4, 8, 225));
        send(mode_packet(3, 0));
        send(read_packet(136));
        send(read_packet(255));
      end
    end
    stop_counting();
    wait_notices(2000);
    wait_reads(5000);
    check_status("end of first capture");

    // Second capture with a longer window, and a third with a shorter one
    window_change_fire(9);
    for (int f = 0; f < 4; f++)
      fire(second_order[f]);
    wait_notices(2000);
    wait_reads(5000);
    check_status("end of second capture");
    send(mode_packet(1, 0));
    window_change_fire(14);
    fire(3);
    wait_notices(2000);
    wait_reads(5000);
    for (int k = 0; k < 260; k++)
      send(32'h7000_0000 + k);
    wait_sent();
    check_status("end of third capture");

    // Transmit index announced near a capture start
    tx_after_capture_start();
  endtask

  // Capture start that changes the window length, and the first fire at
  // 2^W + 2 samples of each channel after it, the earliest that the
  // interface allows. The lanes carry their DC level alone from a few sample
  // groups before the capture start, so every window of the right length
  // holds the same sum in the design and the model, wherever its bounds.
  task automatic window_change_fire(int transmitter);
    for (int l = 0; l < 4; l++)
      lane_quiet[l] = 1;
    wait_groups(12);
    send(32'h4000_0000);
    wait_sent();
    announce(transmitter);
    wait_frame_allowed(-1, 0);
    request_frames(1);
  endtask

  task automatic run_hazards();
    int stalled_reads;
    configure_all(0, 3, 0, 224);
    fire_margin    = 2;
    read_on_notice = 1;
    read_at_once   = 1;
    ready_mode     = 1;
    ready_percent  = 95;
    start_counting();
    for (int f = 0; f < 8; f++)
      fire(f);

    // Reads of the pages that transmitter 15 merges, while it merges them
    for (int j = 0; j < 8; j++)
      background_pages.push_back(page_index(j, 15));
    background_reads = 1;
    read_on_notice   = 0;
    fire(15);
    wait_gates_closed();
    background_reads = 0;
    background_pages.delete();
    read_on_notice   = 1;
    wait_notices(2000);
    wait_reads(3000);

    // Output held while fires continue, with three status reads waiting
    ready_mode    = 2;
    read_at_once  = 0;
    read_on_notice = 0;
    stalled_reads = 0;
    wait_cycles(4);
    for (int k = 0; k < 3; k++)
      send(32'h5000_0000);
    for (int k = 0; k < 6; k++)
      send(read_packet(page_index(k, 15)));
    for (int k = 0; k < 200 && (packet_queue.size() > 0 || presenting); k++)
      @(posedge core_clk);
    stalled_reads = 6 - packet_queue.size() - (presenting ? 1 : 0);
    if (status_expected.size() != 3)
      fail($sformatf("%0d of 3 status reads accepted while the output was held", status_expected.size()));
    if (stalled_reads < 2 || stalled_reads > 5)
      fail($sformatf("%0d page reads accepted while the output was held, expected 2 to 5", stalled_reads));
    fire(8);
    fire(9);
    fire(8);
    wait_gates_closed();
    stop_counting();
    wait_cycles(200);
    order_check    = 1;
    status_first   = 1;
    ready_mode     = 0;
    while (reads_accepted.size() > 0 || packet_queue.size() > 0 || presenting || page_word != 0)
      @(posedge core_clk);
    wait_cycles(300);
    order_check = 0;

    // Notices already in the output path when it stopped leave first, in
    // the order they were raised, and the rest lowest page first.
    order_prefix = 0;
    for (int k = 1; k < drained.size(); k++)
      if (drained[k] <= drained[k - 1])
        order_prefix = k;
    if (order_prefix > 6)
      fail($sformatf("notices drained out of page order after %0d of %0d", order_prefix, drained.size()));
    if (unannounced() > 0)
      fail($sformatf("%0d page passes not announced after the output moved again", unannounced()));
    read_on_notice = 1;
    ready_mode     = 1;
    wait_reads(3000);
    check_status("end of capture");

    hazards_short_gates();
    hazards_early_frames();
    hazards_open_page();
    hazards_held_capture();
    hazards_notice_groups();
    hazards_normaliser_hold();
    hazards_held_channel();
    hazards_held_direct();
    hazards_held_twice();
    hazards_held_marks();
    hazards_fire_order();
    hazards_held_pair();
    hazards_held_entries();
  endtask

  // Receiver 1's merged page (1, 15) has its block 0 held at the pick on
  // lane 0 while receiver 15's direct pass of the page, on lane 3, is still
  // open. Lane 3 frames 28 sample groups after the other lanes in both
  // fires, and the fire of transmitter 15 comes 13 groups after lane 3's
  // frame, once the 40-sample gates of lanes 0 to 2 have closed. Blocks 1
  // and 2 of receiver 1 complete behind its held block 0 and must keep
  // their order, while the last block of receiver 2, which completes with
  // block 1, passes them.
  task automatic hazards_held_channel();
    int starts [16];
    int lengths[16];
    for (int i = 0; i < 16; i++) begin
      starts[i]  = 0;
      lengths[i] = 8;
    end
    lengths[1] = 40;
    lengths[2] = 16;
    configure(0, 3, starts, lengths);
    read_on_notice  = 0;
    ready_mode      = 1;
    ready_percent   = 95;
    announce_spread = 0;
    fire(15);
    announce(1);
    wait_frame_allowed(-1, 1);
    request_frames(1, 3, 28);
    announce(15);
    while (lane_group[0] < 41 || lane_group[1] < 41 || lane_group[2] < 41)
      @(posedge core_clk);
    request_frames(1, 3, 28);
    announce_spread = 16;
    wait_notices(2000);
    for (int j = 0; j < 16; j++) begin
      send(read_packet(page_index(1, j)));
      send(read_packet(page_index(j, 15)));
    end
    wait_reads(5000);
    check_status("after block 0 held with later blocks of its channel behind it");
  endtask

  // Receiver 13's direct page (1, 13) has its block 0 held at the pick on
  // lane 3 while receiver 1's merged pass of the page, on lane 0, is open.
  // Lane 0 frames 28 sample groups after the other lanes for transmitter
  // 13, and lanes 1 to 3 frame for transmitter 1 about 35 groups after
  // their own frames, so the block waits for some 40 groups. Every receiver
  // of lane 3 has a 56-sample gate in that fire. Blocks of receiver 13
  // collect behind its held block 0, and the other three channels of the
  // lane must pass them without a lost block.
  task automatic hazards_held_direct();
    int starts [16];
    int lengths[16];
    for (int i = 0; i < 16; i++) begin
      starts[i]  = 0;
      lengths[i] = 8;
    end
    lengths[1] = 56;
    configure(0, 3, starts, lengths);
    read_on_notice  = 0;
    ready_mode      = 0;
    announce_spread = 0;
    fire_spacing    = 64;
    fire_margin     = 6;
    fire(1);
    announce(13);
    wait_frame_allowed(-1, 1);
    request_frames(1, 0, 28);
    announce(1);
    while (lane_group[1] < 35 || lane_group[2] < 35 || lane_group[3] < 35)
      @(posedge core_clk);
    request_frames(1, 0, 50);
    announce_spread = 16;
    wait_notices(2000);
    for (int j = 0; j < 16; j++) begin
      send(read_packet(page_index(1, j)));
      send(read_packet(page_index(j, 13)));
    end
    wait_reads(5000);
    check_status("after a direct block 0 held with later blocks of its channel behind it");
  endtask

  // The fires of hazards_held_channel with 40-sample gates on receivers 0
  // and 1 and 16-sample gates on receivers 2 and 3. Receivers 2 and 3 end
  // their pages with block 1, in the sample group in which receiver 1's
  // block 1 joins its held block 0. The marks were cleared while that block
  // 0 was the only entry of the queue, so the queue first chooses receiver
  // 1's block 1, keeps the shown block because both are of one channel, and
  // marks the channel a cycle later before it shows receiver 2's block. The
  // notices are timed from receiver 1's sample at the packer input in that
  // group, because the pair register's idle cycle may fall before or after
  // receivers 2 and 3 with the lane clock phase. Page (2, 15) is noticed
  // MARK_NOTICE_CYCLES later and page (3, 15) a cycle after it, the count
  // of the RTL of revision 2.0, which a change of the queue's or merge's
  // timing must record again. A mark left from before the clear would show
  // receiver 2's block a cycle sooner.
  task automatic hazards_held_marks();
    int starts [16];
    int lengths[16];
    int page;
    for (int i = 0; i < 16; i++) begin
      starts[i]  = 0;
      lengths[i] = 8;
    end
    lengths[0] = 40;
    lengths[1] = 40;
    lengths[2] = 16;
    lengths[3] = 16;
    configure(0, 3, starts, lengths);
    read_on_notice  = 0;
    ready_mode      = 0;
    announce_spread = 0;
    fire(15);
    announce(1);
    wait_frame_allowed(-1, 1);
    request_frames(1, 3, 28);
    announce(15);
    for (int j = 2; j < 4; j++)
      pair_before_latency_of[page_index(j, 15)] = -1;
    while (lane_group[0] < 41 || lane_group[1] < 41 || lane_group[2] < 41)
      @(posedge core_clk);
    request_frames(1, 3, 28);
    announce_spread = 16;
    wait_notices(2000);
    for (int j = 2; j < 4; j++) begin
      page = page_index(j, 15);
      if (pair_before_latency_of[page] != MARK_NOTICE_CYCLES + j - 2)
        fail($sformatf("notice for page %0d %0d cycles after receiver 1's sample at the packer input, expected %0d with its block 0 held",
                       page, pair_before_latency_of[page], MARK_NOTICE_CYCLES + j - 2));
    end
    for (int j = 0; j < 16; j++) begin
      send(read_packet(page_index(1, j)));
      send(read_packet(page_index(j, 15)));
    end
    wait_reads(5000);
    check_status("after block 0 held with every channel of its lane busy");
  endtask

  // Receiver 9's direct page (1, 9) has its block 0 held at the pick on
  // lane 2 while receiver 1's merged pass of the page, on lane 0, is open.
  // Lanes 1 to 3 then frame for two fires of transmitter 1, 12 sample
  // groups apart, and lane 0 frames for both only once its gate has closed.
  // The second frame abandons receiver 9's first pass, so two block 0s of
  // the page wait in lane 2's queue with the marker between them. They are
  // taken in order once the row pass ends, and the first is abandoned.
  // With the least frame spacing the two block 0s take entries 1 and 3 of
  // the queue. Lane 0's first late frame comes after the second
  // announcement, which changes nothing, since both fires are of
  // transmitter 1.
  task automatic hazards_held_twice();
    int starts [16];
    int lengths[16];
    for (int i = 0; i < 16; i++) begin
      starts[i]  = 0;
      lengths[i] = 8;
    end
    lengths[1] = 40;
    configure(0, 3, starts, lengths);
    read_on_notice  = 0;
    ready_mode      = 0;
    announce_spread = 0;
    fire(1);
    announce(9);
    wait_frame_allowed(-1, 1);
    request_frames(1, 0, 4);
    announce(1);
    frame_lanes(4'b1110, 14);
    announce(1);
    frame_lanes(4'b1110, 12);
    frame_lanes(4'b0001, 41);
    frame_lanes(4'b0001, 12);
    announce_spread = 16;
    wait_notices(2000);
    for (int j = 0; j < 16; j++) begin
      send(read_packet(page_index(1, j)));
      send(read_packet(page_index(j, 9)));
    end
    wait_reads(5000);
    check_status("after two passes of a page held on one channel");
  endtask

  // Receiver 7's direct page (1, 7) has its block 0 held at the pick on
  // lane 1 while receiver 1's merged pass of the page, on lane 0, is open.
  // Lane 1 alone then frames for transmitters 4 and 7. Receiver 7's block 0
  // of page (4, 7) waits in the queue behind its held block 0 and marker,
  // and receiver 4's block 0 of the same page arrives with its last block
  // one group behind it. The last block is not a head while its block 0
  // waits for the older block 0 of the page, so the page is merged in the
  // model's order once the row pass ends. Where the second block 0 lands
  // in the queue depends on the lane clock phases, so the fires are
  // repeated with lane 1's first frame 14, 15 and 16 groups after the
  // frame for transmitter 1, and one of them puts it in entry 1.
  task automatic hazards_held_pair();
    int starts [16];
    int lengths[16];
    for (int i = 0; i < 16; i++) begin
      starts[i]  = 0;
      lengths[i] = 8;
    end
    lengths[1] = 56;
    lengths[4] = 9;
    configure(0, 3, starts, lengths);
    read_on_notice  = 0;
    ready_mode      = 0;
    for (int groups = 14; groups <= 16; groups++) begin
      announce_spread = 0;
      fire(1);
      announce(7);
      wait_frame_allowed(-1, 1);
      request_frames(1, 0, 4);
      announce(1);
      frame_lanes(4'b1110, 14);
      announce(4);
      frame_lanes(4'b0010, groups);
      announce(7);
      frame_lanes(4'b0010, 12);
      announce_spread = 16;
      wait_notices(2000);
      for (int j = 0; j < 16; j++) begin
        send(read_packet(page_index(1, j)));
        send(read_packet(page_index(j, 7)));
        send(read_packet(page_index(4, j)));
      end
      wait_reads(5000);
      check_status("after two block 0s of one page on two channels of lane 1");
    end
  endtask

  // Receiver 5's block 0 of page (5, 8) is held at the pick on lane 1 while
  // receiver 8's 64-sample direct pass of the page on lane 2 is open. Lane 1
  // alone then frames for transmitters 4 and 5, and once more 10 groups later,
  // a frame that is dropped but abandons the open gates. The queue entries
  // follow from the rule that a block takes the lowest free entry, not from the
  // lane clock phases: the held block comes alone into the empty queue, and
  // each later entry of receiver 5 up to its last block of page (4, 5) comes
  // one cycle after an entry of receiver 4 from the same sample pair, which
  // takes the lowest free entry and has left before the next. Receiver 5's held
  // block takes entry 0, its marker entry 2, and its block 0 and last block of
  // page (4, 5) entries 3 and 4. Receiver 4's block 0 of page (4, 5) then takes
  // entry 1, where it waits for the older block 0 of the page, and the dropped
  // frame's marker behind it takes entry 5. Taken ahead of the block 0, that
  // marker would leave the page uncounted in abandoned_pages.
  task automatic hazards_held_entries();
    int starts [16];
    int lengths[16];
    for (int i = 0; i < 16; i++) begin
      starts[i]  = 0;
      lengths[i] = 8;
    end
    lengths[4] = 16;
    starts[5]  = 4;
    lengths[5] = 64;
    lengths[6] = 1;
    lengths[7] = 1;
    configure(0, 3, starts, lengths);
    read_on_notice  = 0;
    ready_mode      = 0;
    announce_spread = 0;
    announce(5);
    wait_frame_allowed(-1, 1);
    frame_lanes(4'b0100, 0);
    announce(8);
    frame_lanes(4'b0010, 0);
    announce(4);
    frame_lanes(4'b0010, 13);
    announce(5);
    frame_lanes(4'b0010, 18);
    announce(5);
    frame_lanes(4'b0010, 10);
    announce_spread = 16;
    wait_notices(2000);
    for (int j = 0; j < 16; j++) begin
      send(read_packet(page_index(4, j)));
      send(read_packet(page_index(5, j)));
    end
    wait_reads(5000);
    check_status("after a marker in entry 5 of lane 1 behind its block 0 in entry 1");
  endtask

  // The lanes in mask frame at raw index groups of their own previous frame
  task automatic frame_lanes(bit [3:0] mask, int groups);
    longint seen [4];
    bit     requested [4];
    bit     waiting;
    frame_announced = 1;
    for (int l = 0; l < 4; l++) begin
      seen[l]      = lane_frames[l];
      requested[l] = !mask[l];
    end
    forever begin
      waiting = 0;
      for (int l = 0; l < 4; l++) begin
        if (!requested[l] && lane_group[l] >= groups - 1) begin
          requested[l]    = 1;
          fire_request[l] = 1;
        end
        if (mask[l] && lane_frames[l] == seen[l])
          waiting = 1;
      end
      if (!waiting)
        break;
      @(posedge core_clk);
    end
    last_frames_cycle = cycle;
  endtask

  // A fire of transmitter 15 with 12-sample gates after a direct pass of
  // every page. Each block 1 is shown while the block 0 of its merged page
  // still waits for its reads. No block 0 is held and no channel is
  // marked, so every lane's queue is taken in the order in which the
  // blocks came, and the four pages of a lane get their notices in
  // receiver order.
  task automatic hazards_fire_order();
    int receiver [PAGES];
    int previous [4];
    int count    [PAGES];
    int lane;
    configure_all(0, 3, 0, 12);
    read_on_notice = 0;
    ready_mode     = 0;
    for (int f = 0; f < 16; f++)
      fire(f);
    wait_notices(2000);
    drained.delete();
    order_check = 1;
    fire(15);
    wait_notices(2000);
    wait_cycles(20);
    order_check = 0;
    for (int p = 0; p < PAGES; p++) begin
      receiver[p] = -1;
      count[p]    = 0;
    end
    for (int j = 0; j < 16; j++)
      receiver[page_index(j, 15)] = j;
    for (int l = 0; l < 4; l++)
      previous[l] = -1;
    foreach (drained[k]) begin
      if (receiver[drained[k]] < 0)
        continue;
      count[drained[k]]++;
      lane = receiver[drained[k]] / 4;
      if (receiver[drained[k]] < previous[lane])
        fail($sformatf("notice for page %0d of receiver %0d after receiver %0d's in a fire of transmitter 15",
                       drained[k], receiver[drained[k]], previous[lane]));
      previous[lane] = receiver[drained[k]];
    end
    for (int j = 0; j < 16; j++)
      if (count[page_index(j, 15)] != 1)
        fail($sformatf("%0d notices for page %0d in a fire of transmitter 15", count[page_index(j, 15)], page_index(j, 15)));
    check_status("after a merged fire of transmitter 15 in queue order");
  endtask

  // Receiver 12 writes its merged page (12, 15) last in a fire of
  // transmitter 15 whose 14 other merged pages hold about 30 reads, so the
  // page reaches the write stage some 30 cycles after its pick. The direct
  // page (15, 15) ends one sample group before it and reaches the write
  // stage just ahead of it, so its two exponent words hold the exponent
  // buffer and page (12, 15) waits in the write stage. Lane 3 then frames
  // first in a fire of transmitter 0, three sample groups ahead of the other
  // lanes, and receiver 12's direct page (0, 12) is the next block taken. It
  // reaches the normaliser while page (12, 15) still waits to copy its
  // exponent word, whose nibble 0 the normaliser must not replace.
  task automatic hazards_normaliser_hold();
    int starts [16];
    int lengths[16];
    for (int i = 0; i < 16; i++) begin
      starts[i]  = 0;
      lengths[i] = 8;
    end
    lengths[0]  = 1;
    starts[15]  = 9;
    lengths[15] = 1;
    starts[12]  = 10;
    lengths[12] = 1;
    configure(0, 3, starts, lengths);
    read_on_notice  = 1;
    read_at_once    = 0;
    ready_mode      = 0;
    first_spike[12] = 1500;
    fire(15);
    wait_notices(2000);
    wait_reads(3000);
    fire(15);
    announce(0);
    wait_frame_allowed(11, 1);
    request_frames(1, -1, 0, 3, 3);
    wait_notices(2000);
    wait_reads(3000);
    first_spike[12] = 0;
    check_status("after a page behind its own channel's last block");
  endtask

  // For every low index k, the notice of page k (0, k) is raised right
  // after the notice of page 16m + k, with no other notice between them.
  // The earlier page is the last of its fire because its gate is the
  // longest. Page (0, k) is the first of the next fire, since its receiver
  // uses the single-sample gate of row 0 (for k = 0 every receiver does).
  task automatic hazards_notice_groups();
    int starts [16];
    int lengths[16];
    int earlier;
    int row;
    read_on_notice = 0;
    ready_mode     = 0;
    for (int low = 0; low < 16; low++) begin
      earlier = 15;
      row     = -1;
      for (int j = 0; j < 16; j++)
        if (page_index(j, 15) % 16 == low && page_index(j, 15) >= 16)
          row = j;
      if (row < 0) begin
        earlier = 5;
        row     = 3;
      end
      for (int i = 0; i < 16; i++) begin
        starts[i]  = 0;
        lengths[i] = 8;
      end
      lengths[0]   = 1;
      lengths[row] = 16;
      configure(0, 3, starts, lengths);
      fire(earlier);
      wait_notices(2000);
      fire(low);
      wait_notices(2000);
    end
    check_status("after notices of every low page index");
  endtask

  // Single-block pages with frames as close as the interface allows
  task automatic hazards_short_gates();
    int notice_offset;
    configure_all(0, 3, 0, 8);
    fire_spacing   = 12;
    fire_margin    = 1;
    read_on_notice = 0;
    read_at_once   = 0;
    ready_mode     = 0;
    for (int f = 0; f < 15; f++)
      fire(f);
    wait_notices(2000);

    // A second merge pass of each page (j, 15) starts while the first one's
    // final writes wait behind the read backlog of 15 block-0 merges. The
    // direct row pages of transmitter 0 then follow at once, on the channels
    // whose merged blocks are still in that backlog. Each frame comes at raw
    // index 12 of the one before, the least spacing.
    fire(15);
    fire(15, 1, 11);
    fire(15, 1, 11);
    fire(0, 1, 11);
    fire(15, 1, 11);
    fire(0, 1, 11);
    wait_notices(2000);
    for (int j = 0; j < 16; j++)
      send(read_packet(page_index(j, 15)));
    wait_reads(3000);

    // Page (0, 1) read while transmitter 1 merges into it, the read starting
    // one cycle later each fire. Over the sweep every host word read meets
    // the merge unit's read or write of the same word on the idle bank in the
    // cycle before and the cycle after.
    host_gap_max = 0;
    measure_notice_offset(1, notice_offset);
    for (int offset = notice_offset - 40; offset <= notice_offset + 2; offset++)
      fire_with_read(1, page_index(0, 1), offset);
    wait_notices(2000);
    wait_reads(3000);
    host_gap_max = 2;
    check_status("after short gates");
  endtask

  // Frames less than 12 sample groups after the lane's previous frame,
  // dropped or not, are dropped. Each comes with a new index, so a frame
  // taken would write pages. The announcements come 32 cycles after the
  // frames, as early as the transmit rule allows.
  task automatic hazards_early_frames();
    announce_spread = 0;
    configure_all(0, 3, 0, 8);
    read_on_notice = 0;
    read_at_once   = 0;
    ready_mode     = 1;
    ready_percent  = 95;

    // Every lane 10 groups after a fire of transmitter 15, then 8 after that
    // dropped frame. Pages (0, j) keep the first fire's content and pages
    // (j, 15) the second's.
    fire(0);
    fire(15);
    early_fire(0, 10);
    early_fire(0, 8);
    wait_notices(2000);
    for (int j = 0; j < 16; j++) begin
      send(read_packet(page_index(0, j)));
      send(read_packet(page_index(j, 15)));
    end
    wait_reads(5000);
    check_dropped(8, "after frames 10 and 8 sample groups apart");

    // At raw index 11 of the previous frame the frame is dropped, and at 12
    // of that dropped frame the next one is taken. The count runs on from
    // the 8 frames above.
    fire(2);
    early_fire(7, 11);
    announce(7);
    request_frames_at(1, 12);
    wait_notices(2000);
    for (int j = 0; j < 16; j++) begin
      send(read_packet(page_index(2, j)));
      send(read_packet(page_index(7, j)));
    end
    wait_reads(5000);
    check_dropped(12, "after frames 11 and 12 sample groups apart");

    // A dropped frame abandons the 24-sample gates of the fire before it
    // once their block 0 is taken, and page (0, 3) loses its valid bit, so
    // the next pass of transmitter 3 writes it directly
    configure_all(0, 3, 0, 24);
    fire(0);
    fire(3);
    early_fire(5, 10);
    fire(3);
    wait_notices(2000);
    for (int j = 0; j < 16; j++)
      send(read_packet(page_index(3, j)));
    wait_reads(5000);
    check_status("after a dropped frame in open gates");
    if (int'(last_status[15:0]) != 4 || int'(last_status[47:32]) != 16)
      fail($sformatf("dropped_frames %0d and abandoned_pages %0d after a dropped frame in open gates, expected 4 and 16",
                     int'(last_status[15:0]), int'(last_status[47:32])));

    // Lane 3 frames 5 groups after the other lanes, and the next fire comes
    // 13 groups after lanes 0 to 2, 8 after lane 3, so lane 3 alone drops it
    // and pages (12, 15) to (15, 15) keep their content
    configure_all(0, 3, 0, 8);
    announce(0);
    wait_frame_allowed(-1, 1);
    request_frames(1, 3, 5);
    announce(15);
    while (lane_group[0] < 12 || lane_group[1] < 12 || lane_group[2] < 12)
      @(posedge core_clk);
    request_frames(1);
    wait_notices(2000);
    for (int j = 0; j < 16; j++)
      send(read_packet(page_index(j, 15)));
    wait_reads(5000);
    check_dropped(1, "after a fire that lane 3 alone drops");
    fire(15);
    wait_notices(2000);
    for (int j = 0; j < 16; j++)
      send(read_packet(page_index(j, 15)));
    wait_reads(5000);
    check_dropped(1, "after the fire behind it");
    announce_spread = 16;
  endtask

  task automatic early_fire(int transmitter, int groups);
    announce(transmitter);
    request_frames_at(1, groups);
  endtask

  // Page (11, 15) with both passes open at once. Lane 3's frames come 12
  // sample groups after the other lanes', which the transmit rule allows, so
  // the row pass (receiver 15 on lane 3) is still open when the column pass
  // (receiver 11 on lane 2) completes its block 0. That block waits at the
  // pick until the row pass has ended, and the page ends merged.
  task automatic hazards_open_page();
    int starts [16];
    int lengths[16];
    for (int i = 0; i < 16; i++) begin
      starts[i]  = 0;
      lengths[i] = (i >= 8 && i < 11) ? 1 : 24;
    end
    configure(0, 3, starts, lengths);
    read_on_notice = 0;
    ready_mode     = 1;
    ready_percent  = 95;
    announce(11);
    wait_frame_allowed(-1, 1);
    request_frames(1, 3, 12);
    announce(15);
    while (lane_group[0] < 24 || lane_group[1] < 24 || lane_group[2] < 24)
      @(posedge core_clk);
    request_frames(1, 3, 12);
    wait_notices(2000);
    for (int j = 8; j < 16; j++)
      send(read_packet(page_index(j, 15)));
    wait_reads(3000);
    check_status("after two passes of one page open at once");
  endtask

  // Output held through a whole capture, so that every page's notice is
  // pending at once, across all groups of 16 pages
  task automatic hazards_held_capture();
    configure_all(0, 3, 0, 8);
    read_on_notice = 0;
    ready_mode     = 2;
    for (int f = 0; f < 16; f++)
      fire(f);
    wait_gates_closed();
    wait_cycles(100);
    drained.delete();
    order_check = 1;
    ready_mode  = 0;
    wait_notices(2000);
    wait_cycles(20);
    order_check = 0;

    // The word on the output and the selected notice leave first, and may
    // come again for a later pass of their page
    order_prefix = 0;
    for (int k = 1; k < drained.size(); k++)
      if (drained[k] <= drained[k - 1])
        order_prefix = k;
    for (int p = 0; p < PAGES; p++) begin
      int count;
      count = 0;
      foreach (drained[k])
        if (drained[k] == p)
          count++;
      if (count == 0)
        fail($sformatf("no notice for page %0d after a held capture", p));
    end
    if (order_prefix > 2)
      fail($sformatf("notices drained out of page order after %0d of %0d", order_prefix, drained.size()));
    read_on_notice = 1;
    ready_mode     = 1;
    check_status("after a held capture");
  endtask

  // Core cycles from the frame on lane 0 to the notice of page (0, i)
  task automatic measure_notice_offset(int transmitter, output int offset);
    int page;
    page = page_index(0, transmitter);
    fire(transmitter);
    wait_notices(2000);
    offset = int'(notice_cycle[page] - frame_cycle[0]);
  endtask

  // Fire with a page read accepted a given number of cycles after the frame
  // on lane 0
  task automatic fire_with_read(int transmitter, int page, int offset);
    longint frames_before;
    announce(transmitter);
    wait_frame_allowed(-1, 1);
    frames_before = lane_frames[0];
    fork
      request_frames(1);
      begin
        while (lane_frames[0] == frames_before)
          @(posedge core_clk);
        while (cycle < frame_cycle[0] + offset - 1)
          @(posedge core_clk);
        #(0.1 * core_period);
        packet_queue.push_front(read_packet(page));
      end
    join
  endtask

  task automatic run_reset_lane();
    configure_all(0, 2, 0, 224);
    read_on_notice = 1;
    ready_mode     = 1;
    ready_percent  = 90;
    fire(4);

    // Lane 1 reset while receiver 4 merges into page (4, 12)
    fire(12);
    lane_reset_at(1, 84, 200.0 + random_real(0.0, 60.0));
    send(read_packet(page_index(4, 4)));

    // The lanes' first fires after their resets have a baseline
    fire(7);
    lane_reset_at(0, 100, 200.0);
    fire(9);
    lane_reset_at(2, 60, 230.0);
    fire(2);
    lane_reset_at(3, 150, 200.0);
    fire(11);

    // Page (4, 12) lost its valid bit with the lane 1 reset, so it is written
    // directly this time
    fire(12);
    wait_notices(2000);
    check_status("after lane resets");

    // Frame in the first allowed lane cycle after a lane reset, with no window
    announce(6);
    wait_frame_allowed(-1, 0);
    lane_reset(3, 200.0);
    request_frames(1);
    wait_notices(2000);
    check_status("after the frame at the end of a lane reset");

    // Lane 3 reset at a fire's frames, and the next frames about 8 groups
    // later. Lanes 0 to 2 drop them and abandon their open gates, and lane 3
    // takes its first frame after the reset.
    fire(1);
    lane_reset(3, 200.0);
    announce_spread = 0;
    announce(14);
    announce_spread = 16;
    request_frames(1);
    wait_notices(2000);
    check_dropped(3, "after frames soon after a lane reset");

    // Frame during open gates of pages that were valid, whose bits must clear
    fire(3);
    fire(3);
    fire(10, 1, 100);
    wait_notices(2000);
    check_status("after a frame in open gates");

    // Capture start during open gates
    fire(13);
    while (lane_group[0] < 120)
      @(posedge core_clk);
    send(32'h4000_0000);
    wait_sent();
    wait_gates_closed();
    fire(5);
    wait_notices(2000);
    wait_reads(5000);
    check_status("after a capture start in open gates");

    // Frame once block 0 of each page has been taken and block 1 has not.
    // The abandoned passes clear their own pages' valid bits, so page (3, 5)
    // and the column pages of transmitter 3 are written directly next time.
    fire(3);
    fire(10, 1, 12);
    fire(5);
    fire(3);
    wait_notices(2000);
    check_status("after a frame behind block 0");

    reset_lane_capture_start();

    // Lane resets just before a lane clock edge
    lane_reset_edge();
  endtask

  // Capture start accepted from the edge after which the last sample of
  // direct pages (14, 14) and (14, 15) is at the packer input to three
  // edges later. Neither page gets a notice or keeps its valid bit, so the
  // column fire of the new capture writes page (14, 15) directly.
  task automatic reset_lane_capture_start();
    int starts [16];
    int lengths[16];
    for (int i = 0; i < 16; i++) begin
      starts[i]  = 0;
      lengths[i] = 1;
    end
    starts[14]  = 16;
    lengths[14] = 8;
    starts[15]  = 16;
    lengths[15] = 8;
    configure(0, 2, starts, lengths);
    read_on_notice = 0;
    host_gap_max   = 0;
    for (int offset = 11; offset <= 14; offset++) begin
      fire_with_capture_start(14, 3, 23, offset);
      fire(15);
      wait_notices(2000);
    end
    host_gap_max = 2;
    check_status("after capture starts behind direct pages");
  endtask

  // CAPTURE_START accepted a given number of core edges after the lane edge
  // that writes the pair holding a sample of the given raw index on the
  // lane's channel 3. That sample is valid at the packer input after the
  // 11th edge.
  task automatic fire_with_capture_start(int transmitter, int lane, int raw_index, int offset);
    longint frames_before;
    longint pair_group;
    longint pair_cycle;
    announce(transmitter);
    wait_frame_allowed(-1, 1);
    frames_before = lane_frames[lane];
    fork
      request_frames(1);
      begin
        while (lane_frames[lane] == frames_before)
          @(posedge core_clk);
        pair_group = lane_groups_seen[lane] + raw_index + 1;
        while (lane_groups_seen[lane] < pair_group)
          @(posedge core_clk);
        pair_cycle = group_cycle[lane];
        while (cycle < pair_cycle + offset - 1)
          @(posedge core_clk);
        #(0.1 * core_period);
        packet_queue.push_front(32'h4000_0000);
      end
    join
    wait_sent();
  endtask

  task automatic run_reset_core();
    configure_all(0, 1, 0, 224);
    read_on_notice = 1;
    ready_mode     = 1;
    ready_percent  = 90;
    fire(3);
    fire(8);
    while (lane_group[0] < 90)
      @(posedge core_clk);
    send(read_packet(page_index(3, 3)));
    send(read_packet(page_index(3, 5)));
    wait_cycles(5);

    // Core reset with a status read held at the port and a tx_valid inside
    fork
      core_reset(200.0 + random_real(0.0, 40.0));
      begin
        wait_cycles(2);
        send(32'h5000_0000);
        wait_cycles(6);
        tx_request_index = 11;
        tx_request       = 1;
      end
    join
    first_ready_edge = 0;
    wait_cycles(12);
    if (first_ready_edge == 0 || first_ready_edge > 4)
      fail($sformatf("host_in_ready first high %0d edges after core reset release", first_ready_edge));
    wait_cycles(400);

    // Frame with the index announced in reset only, then reset values
    fire(0, 0);
    check_status("after the dropped frame");
    fire(6);
    fire(2);
    wait_notices(2000);
    wait_reads(5000);
    check_status("end of capture");

    // Core reset two groups after a fire's frames, the index in the first
    // core cycle after it and frames at the first lane cycles, some 6 groups
    // after the fire. Every lane takes them as its first after the reset.
    fire(5);
    wait_groups(2);
    core_reset(200.0);
    while (core_up_edges < 2)
      @(posedge core_clk);
    tx_request_index = 12;
    tx_request       = 1;
    request_frames(1);
    wait_notices(2000);
    wait_reads(5000);
    check_dropped(0, "after frames soon after a core reset");

    reset_core_overrun();
  endtask

  // All four lanes at 12 ns, faster than the core can read, for one fire of
  // transmitter 0 with 224-sample gates at D = 1. Each sample is its edge
  // number from the frame, modulo 200, less 100, after 24 sample groups of
  // zeros, so the baseline is 0, every block exponent is 0 and the four row
  // pages of a lane hold the samples that its front end took, in order. The
  // FIFO of every lane fills, and its write side must drop whole pairs at
  // full, never write over a pair not yet read and never lose its count.
  task automatic reset_core_overrun();
    real saved_period [4];
    int  dropped;
    configure_all(0, 0, 0, 224);
    read_on_notice = 0;
    ready_mode     = 0;
    for (int p = 0; p < 16; p++) begin
      overrun_noticed[p] = 0;
      overrun_read[p]    = 0;
    end
    for (int l = 0; l < 4; l++)
      ramp_edge[l] = -1;
    overrun = 1;
    wait_groups(24);
    announce(0);
    for (int l = 0; l < 4; l++) begin
      saved_period[l] = lane_period[l];
      lane_period[l]  = 12.0;
    end
    request_frames(1);
    for (int k = 0; k < 4000 && (unnoticed_overrun() > 0 || reads_outstanding() > 0); k++)
      @(posedge core_clk);
    for (int l = 0; l < 4; l++)
      lane_period[l] = saved_period[l];
    if (unnoticed_overrun() > 0)
      fail($sformatf("time-out: %0d of 16 pages of the overrun fire have no notice", unnoticed_overrun()));
    for (int l = 0; l < 4; l++) begin
      dropped = overrun_drops(l);
      if (dropped >= 0)
        $display("run %s: lane %0d dropped %0d pairs at a full FIFO", test_name, l, dropped);
      if (dropped >= 0 && dropped < 20)
        fail($sformatf("lane %0d dropped %0d pairs, so its FIFO never stayed full", l, dropped));
    end

    // Lane resets give the model and the design the same front-end state
    // again, and a capture start clears the valid bits of the row pages.
    for (int l = 0; l < 4; l++)
      lane_reset(l, 200.0);
    overrun = 0;
    for (int p = 0; p < 16; p++)
      spoil_page(p);
    send(32'h4000_0000);
    wait_sent();
    fire(0);
    fire(9);
    wait_notices(2000);
    wait_reads(5000);
    check_status("after a lane FIFO overrun");
  endtask

  function automatic int unnoticed_overrun();
    int count;
    count = 0;
    for (int p = 0; p < 16; p++)
      if (!overrun_noticed[p] || !overrun_read[p])
        count++;
    return count;
  endfunction

  // Rebuilds the samples that a lane's front end took from its four row
  // pages (output k of channel c is the lane's sample 4k + c after the
  // frame) and returns the pairs dropped. Each pair must follow the one
  // before it with at most two pairs missing, its rising sample on an even
  // edge and its falling sample on the next one.
  function automatic int overrun_drops(int lane);
    int     value;
    int     residue;
    int     previous_residue;
    int     step;
    longint edge_number;
    longint pair_start;
    int     dropped;
    string  where;
    dropped          = 0;
    edge_number      = 0;
    pair_start       = 0;
    previous_residue = 0;
    for (int c = 0; c < 4; c++)
      if (overrun_words[4 * lane + c][28] != 0 || overrun_words[4 * lane + c][29] != 0) begin
        fail($sformatf("overrun page %0d has exponents 0x%016h 0x%016h, expected 0", 4 * lane + c,
                       overrun_words[4 * lane + c][28], overrun_words[4 * lane + c][29]));
        return -1;
      end
    for (int e = 0; e < 896; e++) begin
      value   = mantissa_of(overrun_words[4 * lane + e % 4][e / 32], (e / 4) % 8);
      residue = value + 100;
      where   = $sformatf("lane %0d sample %0d after the frame", lane, e);
      if (residue < 0 || residue > 199) begin
        fail($sformatf("%s is %0d, no sample sent", where, value));
        return -1;
      end
      if (e == 0) begin
        if (residue != 0) begin
          fail($sformatf("%s is the sample of edge %0d, not the frame's", where, residue));
          return -1;
        end
      end else begin
        step = (residue - previous_residue + 200) % 200;
        edge_number += step;
        if (e % 2 == 1 && step != 1) begin
          fail($sformatf("%s: falling sample of edge %0d after the rising one of edge %0d, so a pair was split",
                         where, edge_number, edge_number - step));
          return -1;
        end
        if (e % 2 == 0) begin
          if (step == 0 || step % 2 == 0 || edge_number - pair_start > 6) begin
            fail($sformatf("%s: pair of edge %0d follows the pair of edge %0d, so pairs were repeated, overwritten or lost",
                           where, edge_number, pair_start));
            return -1;
          end
          dropped   += int'((edge_number - pair_start) / 2) - 1;
          pair_start = edge_number;
        end
      end
      previous_residue = residue;
    end
    return dropped;
  endfunction

  task automatic run_reset_all();
    configure_all(0, 3, 0, 64);
    read_on_notice = 1;
    ready_mode     = 1;
    ready_percent  = 90;
    fire(1);
    for (int step = 0; step < 10; step++) begin
      fire(step % 16);
      while (lane_group[0] < 20)
        @(posedge core_clk);
      send(read_packet(page_index(1, 1)));
      wait_cycles(3);
      @(posedge lane_clk[0]);
      #(2.0 * step);
      fork
        all_reset(200.0);
        begin
          #(1.0);
          send(32'h5000_0000);
        end
      join

      // Index at the first core cycle out of reset, frames at the first
      // lane cycles, with no baseline window yet
      if (step % 2 == 0) begin
        while (core_up_edges < 2)
          @(posedge core_clk);
        tx_request_index = step;
        tx_request       = 1;
        request_frames(1);
        wait_notices(3000);
        check_status("after a fire in the first cycles after the resets");
      end else begin

        // Frames with no index and no baseline window count in both counters
        request_frames(0);
        check_status("after frames in the first cycles after the resets");
      end
      wait_sent();
      configure_all(0, 3, 0, 64);
      wait_cycles(60);
      fire((step + 3) % 16);
      wait_notices(2000);
    end
    wait_reads(3000);
    check_status("end of run");
  endtask

  task automatic run_reset_random();
    real  start [5];
    real  length[5];
    int   decim_code;
    int   first;
    int   second;
    for (int round = 0; round < 3; round++) begin

      // Random inputs from whatever state the design is in
      monitor_on   = 0;
      model_on     = 0;
      lane_garbage = 1;
      tx_garbage   = 1;
      #(random_real(600.0, 2500.0));

      // Resets at random times, each at least the minimum length
      for (int r = 0; r < 5; r++) begin
        start[r]  = random_real(0.0, 300.0);
        length[r] = random_real(200.0, 450.0);
      end
      fork
        begin
          #(start[0]);
          core_reset_random(length[0]);
        end
        begin
          #(start[1]);
          lane_reset_random(0, length[1]);
        end
        begin
          #(start[2]);
          lane_reset_random(1, length[2]);
        end
        begin
          #(start[3]);
          lane_reset_random(2, length[3]);
        end
        begin
          #(start[4]);
          lane_reset_random(3, length[4]);
        end
      join
      wait_cycles(4);
      tx_garbage = 0;

      // An exact capture
      read_on_notice = 1;
      ready_mode     = 1;
      ready_percent  = 80;
      decim_code = random_range(0, 2);
      configure_all(decim_code, 0, random_range(0, 12), random_range(1, 64));
      first  = random_range(0, 7);
      second = random_range(8, 15);
      fire(first);
      fire(second);
      wait_notices(2000);
      wait_reads(3000);
      check_status("after random resets");
    end
  endtask

  // Inputs stop being random at the first reset of a round, and the model
  // starts from a cleared state there.
  function automatic void random_round_reset();
    if (lane_garbage) begin
      lane_garbage = 0;
      host_in_valid = 0;
      presenting    = 0;
      packet_queue.delete();
      version_list.delete();
      for (int p = 0; p < PAGES; p++) begin
        for (int w = 0; w < PAGE_WORDS; w++)
          memory_known[p][w] = 0;
      end
      for (int l = 0; l < 4; l++) begin
        lane_quiet[l]   = 1;
        quiet_groups[l] = 0;
        fire_request[l] = 0;
      end
      model_on = 1;
      model_core_reset();
      for (int l = 0; l < 4; l++)
        model_lane_reset(l);
    end
  endfunction

  task automatic core_reset_random(real length_ns);
    random_round_reset();
    core_rst_n = 0;
    monitor_on = 1;
    output_stalled = 0;
    page_word  = 0;
    for (int l = 0; l < 4; l++) begin
      lane_quiet[l]   = 1;
      quiet_groups[l] = 0;
    end
    model_core_reset();
    #(length_ns);
    core_rst_n = 1;
  endtask

  task automatic lane_reset_random(int lane, real length_ns);
    random_round_reset();
    lane_reset(lane, length_ns);
  endtask

  task automatic run_short_blocks();
    int lengths[16] = '{217, 218, 129, 130, 131, 132, 133, 134, 135, 136, 217, 218, 209, 210, 224, 217};
    int starts [16];
    for (int i = 0; i < 16; i++)
      starts[i] = 0;
    configure(0, 3, starts, lengths);
    read_on_notice = 1;
    ready_mode     = 1;
    ready_percent  = 95;
    fire(0);
    start_counting();
    for (int f = 1; f < 16; f++)
      fire(f);
    stop_counting();
    wait_notices(2000);
    wait_reads(5000);
    check_status("end of capture");

    // 20-sample gates with each frame in the sample group after the last
    // gate closes, the shortest gate whose buffer entries fit in its own
    // length at capacity. Transmitter 15 then merges 15 pages each fire,
    // alternating with the direct row pages of transmitter 0.
    configure_all(0, 3, 0, 20);
    read_on_notice = 0;
    ready_mode     = 1;
    ready_percent  = 95;
    background_reads = 1;
    fire(0);
    for (int f = 1; f < 16; f++)
      fire(f, 1, 20);
    for (int k = 0; k < 6; k++)
      fire((k % 2 == 0) ? 0 : 15, 1, 20);
    fire(15, 1, 20);
    background_reads = 0;
    wait_notices(2000);
    for (int j = 0; j < 16; j++)
      send(read_packet(page_index(j, 15)));
    wait_reads(5000);
    check_status("end of back-to-back capture");

    // Short and wide gates back to back, the runs of make bench-misses
    capacity_phase("short_gates_tight_12");
    capacity_phase("short_gates_tight_12_no_reads");
    capacity_phase("short_gates_12");
    capacity_phase("short_gates_13");
    capacity_phase("wide_gates_129");

    // Transmitter 15 alone, then 14 and 15 in turn
    capacity_phase("transmitter_15_gates_12");
    capacity_phase("transmitters_14_15_gates_9");
  endtask

  task automatic capacity_phase(string name);
    capacity_load load;
    void'(capacity_miss(name, load));
    if (load.phase_seed != 0)
      random_state = 32'(load.phase_seed) ^ 32'h9e37_79b9;
    run_capacity_miss({test_name, " ", name}, load, 0);
  endtask

  // Short and wide gates back to back at capacity, which section 13.4
  // counts as sustained. They run alone with +test= and as phases of
  // short_blocks, except the loads spaced_12. Of those, only transmitters
  // 0, 1 and 15 is also a phase, the first of the capacity run. From fire
  // 16 on the fires alternate between even_transmitter and odd_transmitter,
  // or take the three transmitters in turn when third_transmitter is set. A
  // spread of 0 announces each index 32 cycles after the frames before, so
  // that nearly every frame comes at the least spacing.
  //
  // Transmitters 0, 1 and 15 in turn hold block 0s of lane 0 at the pick
  // on more than one channel, and release them one by one. A channel whose
  // block 0 was held and released stays marked until no unmarked head may
  // be shown, when the marks are cleared (section 7). If the marks were
  // kept, that channel would wait behind another held page and the queue
  // would fill. The load reaches the case from the lane phases at the start
  // of a run, so the capacity run takes it first.
  //
  // As a phase, transmitters 14 and 15 in turn restart the random stream
  // from phase_seed. At that seed a later pass's block 0 of page (14, 15)
  // reaches lane 3's queue while the block 0 of the pass before it still
  // waits there, which about one seed in twenty gives.
  function automatic bit capacity_miss(string name, output capacity_load load);
    load.length            = 0;
    load.frame_groups      = 12;
    load.host_reads        = 1;
    load.even_transmitter  = 0;
    load.odd_transmitter   = 15;
    load.third_transmitter = -1;
    load.spread            = 16;
    load.fires             = 27;
    load.phase_seed        = 0;
    case (name)
      "short_gates_tight_12":          load.length = 12;
      "short_gates_tight_12_no_reads": begin load.length = 12;  load.host_reads = 0; end
      "short_gates_12":                begin load.length = 12;  load.frame_groups = 14; end
      "short_gates_13":                begin load.length = 13;  load.frame_groups = 14; end
      "wide_gates_129":                begin load.length = 129; load.frame_groups = 130; end
      "transmitter_15_gates_12":       begin load.length = 12;  load.even_transmitter = 15; end
      "transmitters_14_15_gates_9":    begin load.length = 9;   load.even_transmitter = 14;
                                             load.fires = 43;   load.phase_seed = 1753536851; end
      "transmitter_15_gates_9_spaced_12":
                                       begin load.length = 9;   load.even_transmitter = 15;
                                             load.spread = 0;   load.fires = 43; end
      "transmitters_14_15_gates_9_spaced_12":
                                       begin load.length = 9;   load.even_transmitter = 14;
                                             load.spread = 0;   load.fires = 43; end
      "transmitters_14_15_gates_12_spaced_12":
                                       begin load.length = 12;  load.even_transmitter = 14;
                                             load.spread = 0;   load.fires = 43; end
      "transmitters_0_1_15_gates_12_spaced_12":
                                       begin load.length = 12;  load.even_transmitter = 0;
                                             load.odd_transmitter = 1;
                                             load.third_transmitter = 15;
                                             load.spread = 0;   load.fires = 95; end
      "transmitters_1_0_15_gates_12_spaced_12":
                                       begin load.length = 12;  load.even_transmitter = 1;
                                             load.odd_transmitter = 0;
                                             load.third_transmitter = 15;
                                             load.spread = 0;   load.fires = 95; end
      "transmitters_9_8_15_gates_9_spaced_12":
                                       begin load.length = 9;   load.even_transmitter = 9;
                                             load.odd_transmitter = 8;
                                             load.third_transmitter = 15;
                                             load.spread = 0;   load.fires = 95; end
      "transmitters_3_1_0_gates_9_spaced_12":
                                       begin load.length = 9;   load.even_transmitter = 3;
                                             load.odd_transmitter = 1;
                                             load.third_transmitter = 0;
                                             load.spread = 0;   load.fires = 95; end
      default: return 0;
    endcase
    return 1;
  endfunction

  // A direct pass of every page, then the two transmitters in turn. fire()
  // frames in the sample group after the one that it waits for, so each
  // frame comes frame_groups groups after the one before, or later where the
  // transmit rule holds it back. The spacing seen at the lanes is printed.
  task automatic run_capacity_miss(string name, capacity_load load, bit measure);
    int     order[128];
    longint previous[4];
    int     groups;
    int     closest;
    int     widest;
    int     lost_blocks;
    bit     read_back[PAGES];
    for (int f = 0; f < 16; f++)
      order[f] = f;
    for (int f = 16; f < load.fires; f++)
      if (load.third_transmitter >= 0)
        case ((f - 16) % 3)
          0:       order[f] = load.even_transmitter;
          1:       order[f] = load.odd_transmitter;
          default: order[f] = load.third_transmitter;
        endcase
      else
        order[f] = (f % 2 == 0) ? load.even_transmitter : load.odd_transmitter;
    configure_all(0, 3, 0, load.length);
    read_on_notice   = 0;
    ready_mode       = 1;
    ready_percent    = 95;
    background_reads = load.host_reads;
    announce_spread  = load.spread;

    closest = 1000000;
    widest  = 0;
    fire(order[0]);
    if (measure)
      start_counting();
    for (int f = 1; f < load.fires; f++) begin
      for (int l = 0; l < 4; l++)
        previous[l] = frame_cycle[l];
      fire(order[f], 1, load.frame_groups - 1);
      for (int l = 0; l < 4; l++) begin
        groups = $rtoi(real'(frame_cycle[l] - previous[l]) * core_period / (2.0 * lane_period[l]) + 0.5);
        if (groups < closest)
          closest = groups;
        if (groups > widest)
          widest = groups;
      end
    end
    if (measure)
      stop_counting();
    else
      wait_gates_closed();
    background_reads = 0;
    announce_spread  = 16;
    wait_notices(2000);

    // Pages of transmitter 15 and of the alternating transmitters
    for (int p = 0; p < PAGES; p++)
      read_back[p] = 0;
    for (int j = 0; j < 16; j++) begin
      read_back[page_index(j, 15)]                    = 1;
      read_back[page_index(j, load.even_transmitter)] = 1;
      read_back[page_index(j, load.odd_transmitter)]  = 1;
      if (load.third_transmitter >= 0)
        read_back[page_index(j, load.third_transmitter)] = 1;
    end
    for (int p = 0; p < PAGES; p++)
      if (read_back[p])
        send(read_packet(p));
    wait_reads(5000);

    // Every frame is at or beyond the least spacing, so none is dropped
    check_dropped(0, {"at the end of capacity fires, ", name});

    // Section 13.4 allows no lost sample at this load
    if (status_seen) begin
      lost_blocks = int'(last_status[55:48]);
      $display("run %s: lost_blocks %0d, %0d-sample gates, transmitters %s in turn, frames %0d to %0d sample groups apart, host reads %s",
               name, lost_blocks, load.length,
               (load.third_transmitter >= 0) ? $sformatf("%0d, %0d and %0d", load.even_transmitter, load.odd_transmitter,
                                                         load.third_transmitter)
                                             : $sformatf("%0d and %0d", load.even_transmitter, load.odd_transmitter),
               closest, widest, load.host_reads ? string'("on") : string'("off"));
      if (lost_blocks != 0)
        fail($sformatf("%0d blocks lost at a load that section 13.4 counts as sustained", lost_blocks));
    end
  endtask

  // ===========================================================================
  // Phases: transmit index at a capture start, lane reset at a lane edge
  // ===========================================================================

  // CAPTURE_START transferred at core edge E and tx_valid high at edge
  // E + offset alone. The host input idles around it, so that the packet is
  // presented in the cycle before E, and the run fails if it is not
  // transferred at E.
  task automatic announce_near_capture_start(int transmitter, int offset);
    longint capture_edge;
    longint announce_edge;
    longint last_edge;
    @(posedge core_clk);
    #(0.1 * core_period);
    capture_edge  = cycle + 1 + ((offset < 0) ? -offset : 0);
    announce_edge = capture_edge + offset;
    last_edge     = ((announce_edge > capture_edge) ? announce_edge : capture_edge) + 2;
    forever begin
      if (cycle == capture_edge - 1)
        packet_queue.push_front(32'h4000_0000);
      if (cycle == announce_edge - 1) begin
        tx_request_index = transmitter;
        tx_request       = 1;
      end
      if (cycle == capture_edge && (presenting || packet_queue.size() > 0))
        fail("CAPTURE_START not transferred at its planned core edge");
      if (tx_valid != (cycle == announce_edge))
        fail($sformatf("bench: tx_valid %0d at core edge E%s%0d", tx_valid,
                       (cycle >= capture_edge) ? string'("+") : string'(""), int'(cycle - capture_edge)));
      if (cycle == last_edge)
        break;
      @(posedge core_clk);
      #(0.1 * core_period);
    end
    while (cycle < capture_edge + 40)
      @(posedge core_clk);
  endtask

  // One fire with the index announced at E + offset. From E + 1 on the index
  // counts for the new capture, and before E the capture start clears it.
  task automatic capture_start_step(int transmitter, int offset);
    string edge_name;
    bit    taken;
    int    notices_before;
    int    noticed;
    edge_name      = $sformatf("E%s%0d", (offset >= 0) ? string'("+") : string'(""), offset);
    taken          = offset > 0;
    notices_before = notices_seen;
    wait_frame_allowed(-1, 1);
    announce_near_capture_start(transmitter, offset);
    request_frames(1);
    wait_gates_closed();
    wait_cycles(100);
    noticed = notices_seen - notices_before;
    $display("run %s: index %0d announced at %s of a capture start at E, %0d notices",
             test_name, transmitter, edge_name, noticed);
    if (noticed != (taken ? 16 : 0))
      fail($sformatf("index %0d announced at edge %s of a CAPTURE_START transferred at E: %0d notices, expected %0d",
                     transmitter, edge_name, noticed, taken ? 16 : 0));
    wait_notices(2000);
    if (taken) begin
      for (int j = 0; j < 16; j++)
        send(read_packet(page_index(transmitter, j)));
      wait_reads(3000);
    end
    check_dropped(taken ? 0 : 4, {"with the index announced at edge ", edge_name});
  endtask

  // At E itself the order is free (interface specification, section 7), so
  // the model is set aside and the ports must show one of the two outcomes:
  // the fire with 16 notices and no dropped frame, or 4 dropped frames and
  // no notice
  task automatic capture_start_step_free(int transmitter);
    int              noticed;
    int              status_words;
    longint unsigned status;
    noticed      = 0;
    status_words = 0;
    status       = 0;
    wait_frame_allowed(-1, 1);
    model_on   = 0;
    monitor_on = 0;
    announce_near_capture_start(transmitter, 0);
    request_frames(1);
    for (int k = 0; k < 300; k++) begin
      if (k == 200)
        send(32'h5000_0000);
      @(posedge core_clk);
      if (host_out_valid && host_out_ready && host_out_kind == 2'd1)
        noticed++;
      if (host_out_valid && host_out_ready && host_out_kind == 2'd2) begin
        status_words++;
        status = host_out_data;
      end
    end
    $display("run %s: index %0d announced at E, the edge of the capture start, %0d notices, dropped_frames %0d",
             test_name, transmitter, noticed, int'(status[15:0]));
    if (status_words != 1)
      fail($sformatf("%0d status words for one STATUS_READ", status_words));
    else if (!(noticed == 16 && status[15:0] == 0) && !(noticed == 0 && status[15:0] == 4))
      fail($sformatf("index %0d announced at edge E of a CAPTURE_START transferred at E: %0d notices and dropped_frames %0d, expected 16 and 0 or 0 and 4",
                     transmitter, noticed, int'(status[15:0])));
  endtask

  // Last phase of gates. The lanes carry their DC level alone across the
  // capture start that sets the power-on mode again, as in
  // window_change_fire.
  task automatic tx_after_capture_start();
    int offsets     [10] = '{1, -1, 2, -2, 3, -3, 4, 6, 9, -6};
    int transmitters[10] = '{5, 15, 0, 9, 12, 3, 7, 10, 1, 14};
    ready_mode     = 0;
    read_on_notice = 0;
    host_gap_max   = 0;
    stray_frames   = 0;
    for (int l = 0; l < 4; l++)
      lane_quiet[l] = 1;
    wait_groups(12);
    send(mode_packet(0, 3));
    for (int i = 0; i < 16; i++)
      send(gate_packet(i, 0, 8));
    send(32'h4000_0000);
    wait_sent();
    for (int step = 0; step < 10; step++)
      capture_start_step(transmitters[step], offsets[step]);
    capture_start_step_free(6);
  endtask

  // Lane reset asserted lead_ns before a rising edge of the lane clock, once
  // the lane's raw counter has reached raw_index
  task automatic lane_reset_before_edge(int lane, int raw_index, real lead_ns, real length_ns);
    realtime edge_time;
    realtime asserted;
    realtime lead;
    while (lane_group[lane] < raw_index)
      @(posedge core_clk);
    @(posedge lane_clk[lane]);
    edge_time = $realtime + lane_period[lane];
    #(edge_time - lead_ns - $realtime);
    lane_rst_n[lane]   = 0;
    lane_quiet[lane]   = 1;
    quiet_groups[lane] = 0;
    model_lane_reset(lane);
    lane_resets_applied[lane]++;
    lane_edge_resets[lane]++;
    asserted = $realtime;
    @(posedge lane_clk[lane]);
    lead = $realtime - asserted;
    $display("run %s: lane %0d reset asserted at %0.3f ns, %0.3f ns before a rising edge of lane%0d_clk",
             test_name, lane, asserted, lead, lane);
    if (lead > lead_ns + 0.01)
      fail($sformatf("bench: lane %0d reset asserted %0.3f ns before a lane clock edge, planned %0.3f ns",
                     lane, lead, lead_ns));
    #(length_ns - lead);
    lane_rst_n[lane] = 1;
  endtask

  // Last phase of reset_lane. Each lane reset starts 0.1 ns, then 0.4 ns,
  // before a rising lane clock edge inside open gates, and the lane's next
  // fire is read back from its own pairs only. The FIFO write enable's
  // timing at that edge is checked inside the design by
  // rigel_acq_lane_probe_tb, because a simulation without delays cannot
  // show a split write pointer at the ports.
  task automatic lane_reset_edge();
    int  transmitters[8] = '{9, 2, 14, 6, 11, 0, 13, 5};
    real leads       [2] = '{0.1, 0.4};
    lane_edge_phase = 1;
    configure_all(0, 2, 0, 64);
    read_on_notice = 1;
    ready_mode     = 1;
    ready_percent  = 90;
    fire(4);
    for (int round = 0; round < 2; round++)
      for (int lane = 0; lane < 4; lane++) begin
        fire(transmitters[4 * round + lane]);
        lane_reset_before_edge(lane, 30, leads[round], 200.0);
      end
    fire(7);
    wait_notices(2000);
    wait_reads(5000);
    check_status("after lane resets just before a lane clock edge");
    lane_edge_phase = 0;
  endtask

  // ===========================================================================
  // Watchdog, figures and verdict
  // ===========================================================================

  task automatic watchdog();
    #(run_limit_us * 1000.0);
    fail($sformatf("watchdog: run %s exceeded %0.0f us of simulated time", test_name, run_limit_us));
    finish_run();
  endtask

  function automatic void finish_run();
    int     lost;
    real    rate;
    longint window;
    if (model_on && monitor_on) begin
      foreach (completions[c]) begin
        if (!owed(c))
          continue;
        unnoticed_samples += completions[c].length;
        fail($sformatf("page %0d finished at %0.3f us and was never announced",
                       completions[c].page, completions[c].done_time / 1000.0));
      end
    end
    if (in_spec) begin
      lost   = unnoticed_samples + 8 * int'(last_status[55:48]);
      window = count_end_cycle - count_start_cycle;
      rate   = (window > 0) ? (real'(samples_counted) - real'(lost)) / real'(window) : 0.0;
      $display("FIGURE samples_per_cycle %0.4f", rate);
      $display("FIGURE lost_samples %0d", lost);
      if (!status_seen)
        fail("no status word was read, so lost_blocks is unknown");
    end
    if (test_name == "latency") begin
      $display("FIGURE notice_latency_cycles %0d", latency_max);
      $display("FIGURE packer_notice_latency_cycles %0d", packer_latency_max);
      if (packer_latency_checked != 32)
        fail($sformatf("%0d of 32 notices timed from the packer input", packer_latency_checked));
    end
    $display("run %s: %0d fires, %0d notices, %0d page reads checked, %0d of them in the cycle after a notice",
             test_name, fires_done, notices_seen, reads_checked, reads_at_once);
    $display("run %s: %0d page reads met a later pass of their page, %0d words came back old and %0d new",
             test_name, reads_meeting, words_older, words_newer);
    $display("run %s: %0d output samples saturated", test_name, saturated_samples);
    $display("run %s: %0d lane frames less than %0d sample groups after the previous one", test_name,
             early_frames, FRAME_SPACING);
    if (errors > 0) begin
      $display("reason: %0d errors, first: %s", errors, first_error);
      $display("BENCH FAIL");
    end else begin
      $display("reason: every page, notice and status word matched the model");
      $display("BENCH PASS");
    end
    $finish(0);
  endfunction

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    int           seed;
    real          base_period;
    bit           miss;
    capacity_load miss_load;

    // Ports idle
    core_clk       = 0;
    core_rst_n     = 0;
    host_in_valid  = 0;
    host_in_data   = 0;
    host_out_ready = 0;
    tx_valid       = 0;
    tx_index       = 0;
    for (int l = 0; l < 4; l++) begin
      lane_clk[l]     = 0;
      lane_rst_n[l]   = 0;
      lane_data[l]    = 0;
      lane_frame[l]   = 0;
      lane_group[l]   = 1000;
      frame_distance[l] = FRAME_FAR;
      lane_frames[l]  = 0;
      lane_groups_seen[l] = 0;
      window_frame_ok[l]  = 0;
      frame_cycle[l]      = 0;
      group_cycle[l]      = 0;
      pair_count[l]       = 0;
      ramp_edge[l]        = -1;
      pair_load_last[l]   = 0;
      lane_rising[l]  = 0;
      fire_request[l] = 0;
      lane_quiet[l]   = 1;
      quiet_groups[l] = 0;
    end
    for (int p = 0; p < PAGES; p++) begin
      page_valid[p]     = 0;
      notice_options[p] = 1;
      for (int w = 0; w < PAGE_WORDS; w++) begin
        memory_word[p][w]  = 0;
        memory_known[p][w] = 0;
      end
    end
    for (int j = 0; j < 16; j++)
      clear_front_end(j);
    model_reset_configuration();

    // Plusargs
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    seed = 1;
    for (int k = 0; k < test_name.len(); k++)
      seed = seed * 31 + int'(test_name[k]);
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) ^ 32'h9e37_79b9;
    if (random_state == 0)
      random_state = 1;

    // Lane clocks: phases and small drifts, never above the capacity rate.
    // At capacity each lane slips through a whole core period every 15 to
    // 50 us, so the FIFO pointers cross the core clock at every phase.
    miss        = capacity_miss(test_name, miss_load);
    base_period = (test_name == "capacity" || test_name == "short_blocks" || miss) ? 17.391 : 20.0;
    for (int l = 0; l < 4; l++) begin
      lane_phase[l] = 1.3 + 4.7 * l + random_real(0.0, 2.0);
      lane_duty[l]  = random_real(0.47, 0.53);
    end
    if (base_period < 18.0) begin
      lane_period[0] = base_period * 1.0002;
      lane_period[1] = base_period * 1.0006;
      lane_period[2] = base_period * 1.0004;
      lane_period[3] = base_period * 1.0009;
    end else begin
      lane_period[0] = base_period;
      lane_period[1] = base_period * 1.00015;
      lane_period[2] = base_period * 0.99990;
      lane_period[3] = base_period * 1.00006;
    end

    // Channels
    for (int j = 0; j < 16; j++) begin
      dc_level[j]    = random_range(-350, 350);
      noise_level[j] = random_range(1, 6);
      echo_count[j]  = 0;
      echo_strong[j] = 0;
      spike_count[j] = 0;
      first_spike[j] = 0;
    end
    echo_strong[6] = 1;
    dc_level[13]   = 1200;

    case (test_name)
      "workload":     run_limit_us = 300.0;
      "capacity":     run_limit_us = 260.0;
      "latency":      run_limit_us = 120.0;
      "decim2":       run_limit_us = 200.0;
      "decim4":       run_limit_us = 300.0;
      "gates":        run_limit_us = 420.0;
      "hazards":      run_limit_us = 500.0;
      "reset_lane":   begin run_limit_us = 420.0; in_spec = 0; end
      "reset_core":   begin run_limit_us = 120.0; in_spec = 0; end
      "reset_all":    begin run_limit_us = 320.0; in_spec = 0; end
      "reset_random": begin run_limit_us = 150.0; in_spec = 0; end
      "tx_after_capture_start": begin run_limit_us = 200.0; in_spec = 0; end
      "lane_reset_edge":        begin run_limit_us = 250.0; in_spec = 0; end
      "short_blocks": run_limit_us = 600.0;
      "short_gates_tight_12", "short_gates_tight_12_no_reads", "short_gates_12", "short_gates_13",
      "transmitter_15_gates_12", "transmitters_14_15_gates_9", "transmitter_15_gates_9_spaced_12",
      "transmitters_14_15_gates_9_spaced_12", "transmitters_14_15_gates_12_spaced_12",
      "transmitters_0_1_15_gates_12_spaced_12", "transmitters_1_0_15_gates_12_spaced_12",
      "transmitters_9_8_15_gates_9_spaced_12", "transmitters_3_1_0_gates_9_spaced_12":
                      run_limit_us = 100.0;
      "wide_gates_129": run_limit_us = 250.0;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    fork
      core_clock();
      core_loop();
      lane_drive(0);
      lane_drive(1);
      lane_drive(2);
      lane_drive(3);
      watchdog();
    join_none

    if (test_name == "reset_random") begin
      for (int l = 0; l < 4; l++)
        lane_rst_n[l] = 1;
      core_rst_n = 1;
      run_reset_random();
    end else begin
      power_on(300);
      case (test_name)
        "workload":     run_throughput(0);
        "capacity":     run_throughput(1);
        "latency":      run_latency();
        "decim2":       run_decimation(1);
        "decim4":       run_decimation(2);
        "gates":        run_gates();
        "hazards":      run_hazards();
        "reset_lane":   run_reset_lane();
        "reset_core":   run_reset_core();
        "reset_all":    run_reset_all();
        "short_blocks": run_short_blocks();
        "tx_after_capture_start": tx_after_capture_start();
        "lane_reset_edge":        lane_reset_edge();
        default:
          if (miss)
            run_capacity_miss(test_name, miss_load, 1);
      endcase
    end
    wait_cycles(100);
    finish_run();
  end

endmodule
