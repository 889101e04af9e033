// ----------------------------------------------------------------------------
// chan_fe.sv
// Gate, half-band decimation and baseline removal for one lane
// ----------------------------------------------------------------------------

module chan_fe #(
    parameter int LANE = 0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             lane_clear,
    input  logic             scan_en,

    // Lane FIFO
    input  logic             rd_valid,
    output logic             rd_ready,
    input  logic [25:0]      rd_data,

    // Working gates of the lane's receivers and of the latest transmitter
    input  logic [3:0][15:0] receiver_gate_start,
    input  logic [3:0][7:0]  receiver_gate_len,
    input  logic [15:0]      tx_gate_start,
    input  logic [7:0]       tx_gate_len,
    input  logic [1:0]       cfg_decim,
    input  logic [1:0]       output_decim,   // cfg_decim three cycles later, for stage 6
    input  logic [1:0]       cfg_window,
    input  logic             capture_start,

    // Transmit index
    input  logic             tx_valid_flag,
    input  logic [3:0]       tx_latest,

    // Samples to the packer
    output logic             smp_valid,
    output logic [1:0]       smp_channel,
    output logic [12:0]      smp_data,
    output logic             smp_first,
    output logic             smp_last,
    output logic             smp_abandon,
    output logic [7:0]       smp_page,
    output logic             smp_candidate,
    output logic             smp_wide,

    // Status increments
    output logic             dropped_frame,
    output logic             no_baseline
);

    localparam logic [1:0] LANE_INDEX = 2'(LANE);
    localparam int         FRAME_SPACING = 12;

    // ========================================================================
    // Pair register
    // ========================================================================

    logic        pair_full;
    logic        pair_phase;
    logic [24:0] pair_data;
    logic        pair_fall_frame_unused;

    logic        sample_valid;
    logic [11:0] sample_value;
    logic        sample_frame;

    // One sample leaves per cycle, the rising one first. A frame bit on a
    // falling sample is ignored, so it is not kept. The next pair is
    // taken while the falling one leaves, so a full lane never stalls.
    assign rd_ready = ~pair_full | pair_phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_full  <= 1'b0;
            pair_phase <= 1'b0;
        end else if (lane_clear) begin
            pair_full  <= 1'b0;
            pair_phase <= 1'b0;
        end else if (rd_valid & rd_ready) begin
            pair_full  <= 1'b1;
            pair_phase <= 1'b0;
        end else if (pair_full & pair_phase) begin
            pair_full <= 1'b0;
        end else if (pair_full) begin
            pair_phase <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rd_valid & rd_ready) begin
            pair_data <= {rd_data[25:13], rd_data[11:0]};
        end
    end

    assign pair_fall_frame_unused = rd_data[12];

    assign sample_valid = pair_full;
    assign sample_value = pair_phase ? pair_data[11:0] : pair_data[23:12];
    assign sample_frame = ~pair_phase & pair_data[24];

    // ========================================================================
    // Channel label and raw index
    // ========================================================================

    logic [1:0]  slot_counter;
    logic [16:0] group_count;
    logic        group_at_frame;

    logic [1:0]  sample_slot;
    logic [16:0] group_next;
    logic [16:0] sample_index;
    logic        sample_frame_group;

    // The slot runs from the first sample after a lane clear and is forced to
    // zero by every frame. State is kept in arrival order, so a wrong slot
    // before the first frame does no harm.
    assign sample_slot = sample_frame ? 2'd0 : slot_counter;
    assign group_next = (group_count == '1) ? group_count : group_count + 17'd1;

    always_comb begin
        if (sample_frame) begin
            sample_index = '0;
        end else if (sample_slot == 2'd0) begin
            sample_index = group_next;
        end else begin
            sample_index = group_count;
        end
    end

    assign sample_frame_group = sample_frame | ((sample_slot != 2'd0) & group_at_frame);

    // A frame less than FRAME_SPACING sample groups after the lane's previous
    // frame breaks the transmit rule. It is dropped like a frame that finds
    // no transmit index, so the fire before it keeps its bandwidth.
    logic sample_early;

    assign sample_early = sample_frame & (group_next < 17'(FRAME_SPACING));

    // The group count starts saturated, so no sample looks like a frame group
    // before the first frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_counter   <= 2'd0;
            group_count    <= '1;
            group_at_frame <= 1'b0;
        end else if (lane_clear) begin
            slot_counter   <= 2'd0;
            group_count    <= '1;
            group_at_frame <= 1'b0;
        end else if (sample_valid) begin
            slot_counter   <= sample_slot + 2'd1;
            group_count    <= sample_index;
            group_at_frame <= sample_frame_group;
        end
    end

    // ========================================================================
    // First half-band history
    // ========================================================================

    logic              history1_clock;
    logic [23:0][11:0] history1;
    logic [4:0]        history1_count;

    logic [11:0] tap1_minus2;
    logic [11:0] tap1_minus3;
    logic [11:0] tap1_minus4;
    logic [11:0] tap1_minus6;

    clk_gate u_history1_gate (
        .clk       (clk),
        .enable    (sample_valid),
        .scan_en   (scan_en),
        .gated_clk (history1_clock)
    );

    always_ff @(posedge history1_clock) begin
        history1 <= {history1[22:0], sample_value};
    end

    // The history is not cleared. Taps older than the samples seen since the
    // lane clear read as zero instead.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history1_count <= 5'd0;
        end else if (lane_clear) begin
            history1_count <= 5'd0;
        end else if (sample_valid && (history1_count != 5'd24)) begin
            history1_count <= history1_count + 5'd1;
        end
    end

    assign tap1_minus2 = (history1_count >= 5'd8) ? history1[7] : 12'd0;
    assign tap1_minus3 = (history1_count >= 5'd12) ? history1[11] : 12'd0;
    assign tap1_minus4 = (history1_count >= 5'd16) ? history1[15] : 12'd0;
    assign tap1_minus6 = (history1_count >= 5'd24) ? history1[23] : 12'd0;

    // ========================================================================
    // Stage 1
    // ========================================================================

    logic        stage1_valid;
    logic [11:0] stage1_sample;
    logic [1:0]  stage1_slot;
    logic [16:0] stage1_index;
    logic        stage1_frame;
    logic        stage1_early;
    logic        stage1_frame_group;
    logic [12:0] stage1_near;
    logic [12:0] stage1_far;
    logic [11:0] stage1_centre;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= sample_valid & ~lane_clear;
        end
    end

    always_ff @(posedge clk) begin
        stage1_sample      <= sample_value;
        stage1_slot        <= sample_slot;
        stage1_index       <= sample_index;
        stage1_frame       <= sample_frame;
        stage1_early       <= sample_early;
        stage1_frame_group <= sample_frame_group;
        stage1_near        <= {tap1_minus2[11], tap1_minus2} + {tap1_minus4[11], tap1_minus4};
        stage1_far         <= {sample_value[11], sample_value} + {tap1_minus6[11], tap1_minus6};
        stage1_centre      <= tap1_minus3;
    end

    // ------------------------------------------------------------------------
    // Transmit index at the frame
    // ------------------------------------------------------------------------

    logic        fire_valid;
    logic [3:0]  fire_index;
    logic [15:0] fire_start;
    logic [7:0]  fire_len;
    logic        fire_ok;
    logic        frame_indexed;
    logic [3:0]  fire_transmitter;
    logic [3:0]  receiver;
    logic        receiver_below;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fire_valid    <= 1'b0;
            fire_index    <= 4'd0;
            fire_start    <= 16'd0;
            fire_len      <= 8'd0;
            dropped_frame <= 1'b0;
        end else if (lane_clear) begin
            fire_valid    <= 1'b0;
            dropped_frame <= 1'b0;
        end else begin
            if (stage1_valid & stage1_frame) begin
                fire_valid <= frame_indexed & ~capture_start;
                fire_index <= tx_latest;
                fire_start <= tx_gate_start;
                fire_len   <= tx_gate_len;
            end else if (capture_start) begin
                fire_valid <= 1'b0;
            end
            dropped_frame <= stage1_valid & stage1_frame & ~frame_indexed;
        end
    end

    assign frame_indexed = tx_valid_flag & ~stage1_early;
    assign fire_ok = stage1_frame ? frame_indexed : fire_valid;
    assign fire_transmitter = stage1_frame ? tx_latest : fire_index;
    assign receiver = {LANE_INDEX, stage1_slot};
    assign receiver_below = receiver < fire_transmitter;

    // The gate row is min(i, j). Row i is the fire's own transmitter, whose
    // gate comes looked up already, so only the lane's four rows are
    // selected here.
    logic [15:0] row_start;
    logic [7:0]  row_len;

    assign row_start = receiver_below ? receiver_gate_start[stage1_slot] : (stage1_frame ? tx_gate_start : fire_start);
    assign row_len = receiver_below ? receiver_gate_len[stage1_slot] : (stage1_frame ? tx_gate_len : fire_len);

    // ------------------------------------------------------------------------
    // Baseline windows, one ring entry per channel in arrival order
    // ------------------------------------------------------------------------

    logic             ring_clock;
    logic [3:0][17:0] ring_accumulator;
    logic [3:0][17:0] ring_last_sum;
    logic [3:0][5:0]  ring_count;
    logic [3:0]       ring_have;

    logic [5:0]  window_last_count;
    logic [5:0]  window_count;
    logic [17:0] window_base;
    logic [17:0] window_sum;
    logic        window_complete;

    always_comb begin
        case (cfg_window)
            2'd0:    window_last_count = 6'd7;
            2'd1:    window_last_count = 6'd15;
            2'd2:    window_last_count = 6'd31;
            default: window_last_count = 6'd63;
        endcase
    end

    // The frame sample opens a new window
    assign window_count = stage1_frame_group ? 6'd0 : ring_count[3];
    assign window_base = (window_count == 6'd0) ? 18'd0 : ring_accumulator[3];
    assign window_sum = window_base + {{6{stage1_sample[11]}}, stage1_sample};
    assign window_complete = window_count >= window_last_count;

    clk_gate u_ring_gate (
        .clk       (clk),
        .enable    (stage1_valid | lane_clear),
        .scan_en   (scan_en),
        .gated_clk (ring_clock)
    );

    always_ff @(posedge ring_clock or negedge rst_n) begin
        if (!rst_n) begin
            ring_count <= '0;
            ring_have  <= '0;
        end else if (lane_clear) begin
            ring_count <= '0;
            ring_have  <= '0;
        end else begin
            ring_count[3:1] <= ring_count[2:0];
            ring_have[3:1]  <= ring_have[2:0];
            ring_count[0]   <= window_complete ? 6'd0 : window_count + 6'd1;
            ring_have[0]    <= window_complete | ring_have[3];
        end
    end

    always_ff @(posedge ring_clock) begin
        ring_accumulator[3:1] <= ring_accumulator[2:0];
        ring_last_sum[3:1]    <= ring_last_sum[2:0];
        ring_accumulator[0]   <= window_sum;
        ring_last_sum[0]      <= window_complete ? window_sum : ring_last_sum[3];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            no_baseline <= 1'b0;
        end else begin
            no_baseline <= stage1_valid & stage1_frame & ~(&ring_have) & ~lane_clear;
        end
    end

    // ========================================================================
    // Stage 2
    // ========================================================================

    logic        stage2_valid;
    logic [11:0] stage2_sample;
    logic [1:0]  stage2_slot;
    logic [16:0] stage2_index;
    logic        stage2_frame_group;
    logic        stage2_fire_ok;
    logic [3:0]  stage2_row;
    logic [3:0]  stage2_column;
    logic [15:0] stage2_row_start;
    logic [7:0]  stage2_row_len;
    logic        stage2_candidate;
    logic [17:2] stage2_last_sum;
    logic        stage2_have;
    logic [13:0] stage2_t1;
    logic [13:0] stage2_r1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid & ~lane_clear;
        end
    end

    always_ff @(posedge clk) begin
        stage2_sample      <= stage1_sample;
        stage2_slot        <= stage1_slot;
        stage2_index       <= stage1_index;
        stage2_frame_group <= stage1_frame_group;
        stage2_fire_ok     <= fire_ok & ~capture_start;
        stage2_row         <= receiver_below ? receiver : fire_transmitter;
        stage2_column      <= receiver_below ? fire_transmitter : receiver;
        stage2_candidate   <= receiver_below;
        stage2_row_start   <= row_start;
        stage2_row_len     <= row_len;
        stage2_last_sum    <= ring_last_sum[3][17:2];
        stage2_have        <= ring_have[3];
        stage2_t1          <= {{1{stage1_centre[11]}}, stage1_centre, 1'b0} + {stage1_near[12], stage1_near};
        stage2_r1          <= {stage1_near[12], stage1_near} - {stage1_far[12], stage1_far};
    end

    // ------------------------------------------------------------------------
    // Gate lookup, page index and baseline
    // ------------------------------------------------------------------------

    logic [15:0] lookup_start;
    logic [7:0]  lookup_length;
    logic [15:0] lookup_start_aligned;
    logic [7:0]  row_base;
    logic [7:0]  lookup_page;
    logic [11:0] lookup_baseline;

    assign lookup_start = stage2_row_start;
    assign lookup_length = stage2_row_len;

    always_comb begin
        case (cfg_decim)
            2'd1:    lookup_start_aligned = {lookup_start[15:1], 1'b0};
            2'd2:    lookup_start_aligned = {lookup_start[15:2], 2'b00};
            default: lookup_start_aligned = lookup_start;
        endcase
    end

    // First page of each row, 16a - a(a-1)/2
    always_comb begin
        case (stage2_row)
            4'd0:    row_base = 8'd0;
            4'd1:    row_base = 8'd16;
            4'd2:    row_base = 8'd31;
            4'd3:    row_base = 8'd45;
            4'd4:    row_base = 8'd58;
            4'd5:    row_base = 8'd70;
            4'd6:    row_base = 8'd81;
            4'd7:    row_base = 8'd91;
            4'd8:    row_base = 8'd100;
            4'd9:    row_base = 8'd108;
            4'd10:   row_base = 8'd115;
            4'd11:   row_base = 8'd121;
            4'd12:   row_base = 8'd126;
            4'd13:   row_base = 8'd130;
            4'd14:   row_base = 8'd133;
            default: row_base = 8'd135;
        endcase
    end

    assign lookup_page = row_base + {4'd0, stage2_column - stage2_row};

    // Mean of the last window, rounded half up, as (floor(sum / 2^(W-1)) + 1) / 2
    logic [15:0] baseline_half;
    logic [15:0] baseline_rounded;
    logic [3:0]  baseline_rounded_unused;
    logic [11:0] baseline_shifted;

    always_comb begin
        case (cfg_window)
            2'd0:    baseline_half = stage2_last_sum[17:2];
            2'd1:    baseline_half = {{1{stage2_last_sum[17]}}, stage2_last_sum[17:3]};
            2'd2:    baseline_half = {{2{stage2_last_sum[17]}}, stage2_last_sum[17:4]};
            default: baseline_half = {{3{stage2_last_sum[17]}}, stage2_last_sum[17:5]};
        endcase
    end

    assign baseline_rounded = baseline_half + 16'd1;
    assign {baseline_rounded_unused[3:1], baseline_shifted, baseline_rounded_unused[0]} = baseline_rounded;

    assign lookup_baseline = stage2_have ? baseline_shifted : 12'd0;

    // ========================================================================
    // Stage 3
    // ========================================================================

    logic        stage3_valid;
    logic [11:0] stage3_sample;
    logic [1:0]  stage3_slot;
    logic [16:0] stage3_index;
    logic        stage3_frame_group;
    logic        stage3_fire_ok;
    logic [15:0] stage3_fresh_start;
    logic [7:0]  stage3_fresh_last;
    logic        stage3_fresh_single;
    logic [7:0]  stage3_fresh_page;
    logic        stage3_fresh_candidate;
    logic [11:0] stage3_fresh_baseline;
    logic [12:0] stage3_y1;
    logic [12:0] stage2_y1;
    logic [4:0]  stage2_fraction_unused;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid & ~lane_clear;
        end
    end

    // Half-band sum of stage 1 with rounding, 16 x3 + 9 (x2 + x4) - (x0 + x6) + 16
    assign {stage2_y1, stage2_fraction_unused} = {stage2_t1[13], stage2_t1, 3'b000} + {{4{stage2_r1[13]}}, stage2_r1} + 18'd16;

    always_ff @(posedge clk) begin
        stage3_sample          <= stage2_sample;
        stage3_slot            <= stage2_slot;
        stage3_index           <= stage2_index;
        stage3_frame_group     <= stage2_frame_group;
        stage3_fire_ok         <= stage2_fire_ok & ~capture_start;
        stage3_fresh_start     <= lookup_start_aligned;
        stage3_fresh_last      <= lookup_length - 8'd1;
        stage3_fresh_single    <= lookup_length == 8'd1;
        stage3_fresh_page      <= lookup_page;
        stage3_fresh_candidate <= stage2_candidate;
        stage3_fresh_baseline  <= lookup_baseline;
        stage3_y1              <= stage2_y1;
    end

    // ------------------------------------------------------------------------
    // Second half-band history
    // ------------------------------------------------------------------------

    logic              history2_clock;
    logic [47:0][12:0] history2;
    logic [5:0]        history2_count;

    logic [12:0] tap2_minus4;
    logic [12:0] tap2_minus6;
    logic [12:0] tap2_minus8;
    logic [12:0] tap2_minus12;

    clk_gate u_history2_gate (
        .clk       (clk),
        .enable    (stage3_valid),
        .scan_en   (scan_en),
        .gated_clk (history2_clock)
    );

    always_ff @(posedge history2_clock) begin
        history2 <= {history2[46:0], stage3_y1};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history2_count <= 6'd0;
        end else if (lane_clear) begin
            history2_count <= 6'd0;
        end else if (stage3_valid && (history2_count != 6'd48)) begin
            history2_count <= history2_count + 6'd1;
        end
    end

    assign tap2_minus4 = (history2_count >= 6'd16) ? history2[15] : 13'd0;
    assign tap2_minus6 = (history2_count >= 6'd24) ? history2[23] : 13'd0;
    assign tap2_minus8 = (history2_count >= 6'd32) ? history2[31] : 13'd0;
    assign tap2_minus12 = (history2_count >= 6'd48) ? history2[47] : 13'd0;

    // ------------------------------------------------------------------------
    // Channel gate state
    // ------------------------------------------------------------------------

    logic [3:0]       gate_params_clock;
    logic [3:0][15:0] gate_start;
    logic [3:0][7:0]  gate_last;
    logic [3:0][7:0]  gate_page;
    logic [3:0]       gate_candidate;
    logic [3:0][11:0] gate_baseline;

    logic [3:0]       gate_armed;
    logic [3:0]       gate_open;
    logic [3:0]       gate_pending;
    logic [3:0][7:0]  gate_count;

    logic [15:0] stored_start;
    logic [7:0]  stored_last;
    logic [1:0]  decim_mask;

    // Parameters are written once per frame group, so each channel bank has
    // its own gated clock
    for (genvar channel = 0; channel < 4; channel++) begin : g_gate_params
        clk_gate u_params_gate (
            .clk       (clk),
            .enable    (stage3_valid & stage3_frame_group & (stage3_slot == 2'(channel))),
            .scan_en   (scan_en),
            .gated_clk (gate_params_clock[channel])
        );

        logic [15:0] params_start;
        logic [7:0]  params_last;
        logic [7:0]  params_page;
        logic        params_candidate;
        logic [11:0] params_baseline;

        always_ff @(posedge gate_params_clock[channel]) begin
            params_start     <= stage3_fresh_start;
            params_last      <= stage3_fresh_last;
            params_page      <= stage3_fresh_page;
            params_candidate <= stage3_fresh_candidate;
            params_baseline  <= stage3_fresh_baseline;
        end

        assign gate_start[channel] = params_start;
        assign gate_last[channel] = params_last;
        assign gate_page[channel] = params_page;
        assign gate_candidate[channel] = params_candidate;
        assign gate_baseline[channel] = params_baseline;
    end

    assign stored_start = gate_start[stage3_slot];
    assign stored_last = gate_last[stage3_slot];

    always_comb begin
        case (cfg_decim)
            2'd1:    decim_mask = 2'b01;
            2'd2:    decim_mask = 2'b11;
            default: decim_mask = 2'b00;
        endcase
    end

    // ========================================================================
    // Stage 4
    // ========================================================================

    logic        stage4_valid;
    logic [1:0]  stage4_slot;
    logic        stage4_frame_group;
    logic        stage4_fire_ok;
    logic        stage4_start_match;
    logic        stage4_single;
    logic        stage4_count_last;
    logic        stage4_phase_zero;
    logic        stage4_armed;
    logic        stage4_open;
    logic        stage4_pending;
    logic [7:0]  stage4_count;
    logic [7:0]  stage4_page;
    logic        stage4_candidate;
    logic        stage4_wide;
    logic [11:0] stage4_baseline;
    logic [12:0] stage4_value;
    logic [13:0] stage4_near;
    logic [13:0] stage4_far;
    logic [12:0] stage4_centre;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage4_valid <= 1'b0;
        end else begin
            stage4_valid <= stage3_valid & ~lane_clear;
        end
    end

    // State is read one stage ahead of its update. The next sample of the
    // same channel is four samples behind, so it always sees the update.
    // A capture start in between is applied to the copy as well.
    always_ff @(posedge clk) begin
        stage4_slot        <= stage3_slot;
        stage4_frame_group <= stage3_frame_group;
        stage4_fire_ok     <= stage3_fire_ok & ~capture_start;
        stage4_start_match <= stage3_frame_group ? (stage3_fresh_start == 16'd0) : (stage3_index == {1'b0, stored_start});
        stage4_single      <= stage3_frame_group ? stage3_fresh_single : (stored_last == 8'd0);
        stage4_count_last  <= gate_count[stage3_slot] == stored_last;
        stage4_phase_zero  <= (stage3_index[1:0] & decim_mask) == 2'b00;
        stage4_armed       <= gate_armed[stage3_slot] & ~capture_start;
        stage4_open        <= gate_open[stage3_slot] & ~capture_start;
        stage4_pending     <= gate_pending[stage3_slot] | (gate_open[stage3_slot] & capture_start);
        stage4_count       <= gate_count[stage3_slot];
        stage4_page        <= stage3_frame_group ? stage3_fresh_page : gate_page[stage3_slot];
        stage4_candidate   <= stage3_frame_group ? stage3_fresh_candidate : gate_candidate[stage3_slot];
        stage4_wide        <= stage3_frame_group ? stage3_fresh_last[7] : stored_last[7];
        stage4_baseline    <= stage3_frame_group ? stage3_fresh_baseline : gate_baseline[stage3_slot];
        stage4_value       <= (cfg_decim == 2'd0) ? {stage3_sample[11], stage3_sample} : stage3_y1;
        stage4_near        <= {tap2_minus4[12], tap2_minus4} + {tap2_minus8[12], tap2_minus8};
        stage4_far         <= {stage3_y1[12], stage3_y1} + {tap2_minus12[12], tap2_minus12};
        stage4_centre      <= tap2_minus6;
    end

    // ------------------------------------------------------------------------
    // Gate decision
    // ------------------------------------------------------------------------

    logic       decide_open;
    logic       decide_pending;
    logic       decide_armed;
    logic       decide_marker;
    logic       decide_open_after;
    logic       decide_arm_after;
    logic       decide_start;
    logic       decide_step;
    logic       decide_emit;
    logic       decide_last;
    logic [7:0] decide_count;

    assign decide_open = stage4_open & ~capture_start;
    assign decide_pending = stage4_pending | (stage4_open & capture_start);
    assign decide_armed = stage4_armed & ~capture_start;

    // A frame or capture start that finds the gate open abandons its page
    assign decide_marker = stage4_valid & (decide_pending | (decide_open & stage4_frame_group));
    assign decide_open_after = decide_open & ~stage4_frame_group;
    assign decide_arm_after = stage4_frame_group ? (stage4_fire_ok & ~capture_start) : decide_armed;
    assign decide_start = decide_arm_after & stage4_start_match;
    assign decide_step = decide_open_after & stage4_phase_zero;
    assign decide_emit = stage4_valid & (decide_start | decide_step);
    assign decide_last = decide_start ? stage4_single : stage4_count_last;
    assign decide_count = decide_start ? 8'd1 : stage4_count + 8'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_armed   <= '0;
            gate_open    <= '0;
            gate_pending <= '0;
        end else if (lane_clear) begin
            gate_armed   <= '0;
            gate_open    <= '0;
            gate_pending <= '0;
        end else begin
            for (int channel = 0; channel < 4; channel++) begin
                if (stage4_valid && (stage4_slot == 2'(channel))) begin
                    gate_armed[channel]   <= decide_arm_after & ~decide_start;
                    gate_open[channel]    <= decide_emit ? ~decide_last : decide_open_after;
                    gate_pending[channel] <= 1'b0;
                end else if (capture_start) begin
                    gate_armed[channel]   <= 1'b0;
                    gate_open[channel]    <= 1'b0;
                    gate_pending[channel] <= gate_pending[channel] | gate_open[channel];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int channel = 0; channel < 4; channel++) begin
            if (decide_emit && (stage4_slot == 2'(channel))) begin
                gate_count[channel] <= decide_count;
            end
        end
    end

    // ========================================================================
    // Stages 5 and 6
    // ========================================================================

    logic        stage5_emit;
    logic        stage5_marker;
    logic        stage5_first;
    logic        stage5_last;
    logic [1:0]  stage5_slot;
    logic [7:0]  stage5_page;
    logic        stage5_candidate;
    logic        stage5_wide;
    logic [11:0] stage5_baseline;
    logic [12:0] stage5_value;
    logic [14:0] stage5_t2;
    logic [14:0] stage5_r2;

    logic        stage6_emit;
    logic        stage6_marker;
    logic        stage6_first;
    logic        stage6_last;
    logic [1:0]  stage6_slot;
    logic [7:0]  stage6_page;
    logic        stage6_candidate;
    logic        stage6_wide;
    logic [11:0] stage6_baseline;
    logic [12:0] stage6_value;
    logic [12:0] stage6_y2;
    logic [12:0] stage5_y2;
    logic [5:0]  stage5_fraction_unused;

    // Samples already past the gate decision are dropped at a capture start.
    // Markers go on, because they close pages that merge may hold open.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage5_emit   <= 1'b0;
            stage5_marker <= 1'b0;
            stage6_emit   <= 1'b0;
            stage6_marker <= 1'b0;
        end else begin
            stage5_emit   <= decide_emit & ~lane_clear;
            stage5_marker <= decide_marker & ~lane_clear;
            stage6_emit   <= stage5_emit & ~lane_clear & ~capture_start;
            stage6_marker <= stage5_marker & ~lane_clear;
        end
    end

    // Half-band sum of stage 2 on the outputs of stage 1, two raw samples apart
    assign {stage5_fraction_unused[5], stage5_y2, stage5_fraction_unused[4:0]} = {{1{stage5_t2[14]}}, stage5_t2, 3'b000} + {{4{stage5_r2[14]}}, stage5_r2} + 19'd16;

    always_ff @(posedge clk) begin
        stage5_first     <= decide_start;
        stage5_last      <= decide_last;
        stage5_slot      <= stage4_slot;
        stage5_page      <= stage4_page;
        stage5_candidate <= stage4_candidate;
        stage5_wide      <= stage4_wide;
        stage5_baseline  <= stage4_baseline;
        stage5_value     <= stage4_value;
        stage5_t2        <= {{1{stage4_centre[12]}}, stage4_centre, 1'b0} + {stage4_near[13], stage4_near};
        stage5_r2        <= {stage4_near[13], stage4_near} - {stage4_far[13], stage4_far};

        stage6_first     <= stage5_first;
        stage6_last      <= stage5_last;
        stage6_slot      <= stage5_slot;
        stage6_page      <= stage5_page;
        stage6_candidate <= stage5_candidate;
        stage6_wide      <= stage5_wide;
        stage6_baseline  <= stage5_baseline;
        stage6_value     <= stage5_value;
        stage6_y2        <= stage5_y2;
    end

    // ------------------------------------------------------------------------
    // Baseline removal with saturation to 13 bits
    // ------------------------------------------------------------------------

    logic [12:0] output_value;
    logic [13:0] output_difference;
    logic [12:0] output_saturated;

    // The setting that stage 4 read is delayed once at the top for all lanes
    assign output_value = (output_decim == 2'd2) ? stage6_y2 : stage6_value;
    assign output_difference = {output_value[12], output_value} - {{2{stage6_baseline[11]}}, stage6_baseline};

    always_comb begin
        if (output_difference[13] == output_difference[12]) begin
            output_saturated = output_difference[12:0];
        end else if (output_difference[13]) begin
            output_saturated = 13'h1000;
        end else begin
            output_saturated = 13'h0fff;
        end
    end

    // ========================================================================
    // Stage 7, packer interface
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_valid   <= 1'b0;
            smp_abandon <= 1'b0;
        end else begin
            smp_valid   <= stage6_emit & ~lane_clear & ~capture_start;
            smp_abandon <= stage6_marker & ~lane_clear;
        end
    end

    always_ff @(posedge clk) begin
        smp_channel   <= stage6_slot;
        smp_data      <= output_saturated;
        smp_first     <= stage6_first;
        smp_last      <= stage6_last;
        smp_page      <= stage6_page;
        smp_candidate <= stage6_candidate;
        smp_wide      <= stage6_wide;
    end

endmodule
