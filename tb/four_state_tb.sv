// ----------------------------------------------------------------------------
// four_state_tb.sv
// Known control outputs from unknown state, then contended traffic
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

    localparam realtime CORE_PERIOD  = 8.695;
    localparam realtime RESET_START  = 1.0;
    localparam realtime RESET_LENGTH = 200.0;

    // Traffic
    localparam realtime GROUP_TIME     = 40.0;
    localparam realtime BASELINE_WAIT  = 3000.0;
    localparam int      GATE_LENGTH    = 8;
    localparam int      ANNOUNCE_LEAD  = 40;
    localparam int      SETTLE_CYCLES  = 150;
    localparam int      READY_TIMEOUT  = 200;
    localparam int      STATUS_TIMEOUT = 200;
    localparam int      DETAIL_LINES   = 4;
    localparam realtime TIME_LIMIT     = 40000.0;

    // Host packet opcodes
    localparam logic [3:0] OPCODE_GATE          = 4'h1;
    localparam logic [3:0] OPCODE_CAPTURE_START = 4'h4;
    localparam logic [3:0] OPCODE_STATUS_READ   = 4'h5;

    // Output message kinds
    localparam logic [1:0] KIND_PAGE   = 2'd0;
    localparam logic [1:0] KIND_NOTICE = 2'd1;
    localparam logic [1:0] KIND_STATUS = 2'd2;


    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic       core_clk;
    logic [3:0] lane_clk;
    logic       reset_n;
    wire        core_rst_n;
    wire  [3:0] lane_rst_n;

    initial begin
        core_clk = 1'b0;
        forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end

    // Lane clocks at or above 50 MHz, apart in phase and rate because they
    // are asynchronous to the core and to each other
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
        localparam realtime PERIOD = 20.0 - 0.2 * lane;
        localparam realtime PHASE  = 1.3 + 1.6 * lane;

        initial begin
            lane_clk[lane] = 1'b0;
            #(PHASE);
            forever #(PERIOD / 2) lane_clk[lane] = ~lane_clk[lane];
        end
    end

    // Every reset starts unknown, is asserted for the minimum length with the
    // clocks running, and is released with the others
    initial begin
        reset_n = 1'bx;
        #(RESET_START);
        reset_n = 1'b0;
        #(RESET_LENGTH);
        reset_n = 1'b1;
    end

`ifdef FOUR_STATE_UNDRIVEN_RESET
    assign core_rst_n = 1'bz;
`else
    assign core_rst_n = reset_n;
`endif
    assign lane_rst_n = {4{reset_n}};

    // ========================================================================
    // Lane samples
    // ========================================================================

    logic [3:0][11:0] lane_data;
    logic [3:0]       lane_frame;
    int               frame_requests [4];
    int               frames_sent    [4];

    // The AFE of each lane sends channels 0 to 3 on successive edges from a
    // rising one, with pseudo-random samples. A requested frame goes on the
    // next channel-0 sample. Each sample is driven a quarter period after
    // the edge before its own, in the middle of the lane's valid window.
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_samples
        localparam realtime PERIOD = 20.0 - 0.2 * lane;

        logic [31:0] noise;
        int          position;

        initial begin
            frame_requests[lane] = 0;
            frames_sent[lane]    = 0;
            lane_data[lane]      = 12'd0;
            lane_frame[lane]     = 1'b0;
            noise                = 32'd1 + lane;

            // The zero sample at the first rising edge is channel 0
            position = 1;
            @(posedge lane_clk[lane]);

            forever begin
                #(PERIOD / 4);

                noise           = noise * 32'd1664525 + 32'd1013904223;
                lane_data[lane] = noise[27:16];

                if (position == 0 && frames_sent[lane] < frame_requests[lane]) begin
                    lane_frame[lane] = 1'b1;
                    frames_sent[lane]++;
                end else begin
                    lane_frame[lane] = 1'b0;
                end
                position = (position + 1) % 4;
                @(lane_clk[lane]);
            end
        end
    end

    // ========================================================================
    // Device under test
    // ========================================================================

    logic        host_in_valid;
    logic [31:0] host_in_data;
    logic        tx_valid;
    logic [3:0]  tx_index;

    wire        host_in_ready;
    wire        host_out_valid;
    wire [63:0] host_out_data;
    wire [1:0]  host_out_kind;
    wire        host_out_last;
    wire [11:0] scan_out;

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
        .host_out_ready (1'b1),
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

    // ========================================================================
    // Host output record
    // ========================================================================

    // Filled by the check below, which samples mid-cycle. host_out_ready is
    // held high, so every word seen valid there is taken at the next edge.
    int          notice_count  [136];
    logic        notice_merged [136];
    int          bad_notices;
    int          page_words;
    int          status_words;
    logic [63:0] status_word;

    function automatic int page_index(int row, int column);
        return 16 * row - row * (row - 1) / 2 + (column - row);
    endfunction

    task automatic clear_notices();
        for (int page = 0; page < 136; page++) begin
            notice_count[page]  = 0;
            notice_merged[page] = 1'b0;
        end
    endtask

    task automatic record_output();
        if (host_out_valid !== 1'b1) begin
            return;
        end

        if (host_out_kind === KIND_NOTICE && host_out_last === 1'b1
                && host_out_data[63:9] === '0 && host_out_data[7:0] < 136) begin
            notice_count[host_out_data[7:0]]++;
            notice_merged[host_out_data[7:0]] = host_out_data[8];
        end else if (host_out_kind === KIND_STATUS && host_out_last === 1'b1) begin
            status_words++;
            status_word = host_out_data;
        end else if (host_out_kind === KIND_PAGE) begin
            page_words++;
        end else begin
            bad_notices++;
            if (bad_notices <= DETAIL_LINES) begin
                $display("host_out_notice   malformed word at %0.3f ns, kind %b, last %b, data %h  FAIL",
                         $realtime, host_out_kind, host_out_last, host_out_data);
            end
        end
    endtask

    // ========================================================================
    // Traffic
    // ========================================================================

    int   traffic_failures;
    int   packets_refused;
    int   notices_total;
    int   notices_expected;
    logic traffic_done;
    logic fired [16];

    // Held at each mid-cycle until host_in_ready is seen high, so the packet
    // is taken at the next rising edge
    task automatic send_packet(logic [31:0] packet);
        int waited;

        // After one refusal no further packet is tried, to keep the run short
        if (packets_refused != 0) begin
            packets_refused++;
            return;
        end

        @(negedge core_clk);
        host_in_valid = 1'b1;
        host_in_data  = packet;
        waited        = 0;
        while (host_in_ready !== 1'b1 && waited < READY_TIMEOUT) begin
            @(negedge core_clk);
            waited++;
        end
        if (host_in_ready !== 1'b1) begin
            packets_refused++;
            if (packets_refused == 1) begin
                $display("host_in_ready     not high in %0d cycles, packet %h not sent  FAIL",
                         READY_TIMEOUT, packet);
            end
        end

        @(negedge core_clk);
        host_in_valid = 1'b0;
        host_in_data  = '0;
    endtask

    // One fire of a transmitter, each lane's frame delayed by its own number
    // of sample groups. Every receiver writes its own page, so the fire gives
    // exactly 16 notices, merged where the transmitter of the page's row
    // has fired before in this capture.
    task automatic fire(int number, int transmitter, int delay0, int delay1, int delay2, int delay3);
        int delay [4];
        int waited;
        int received;
        int merged;
        int merged_expected;
        int errors;

        delay[0] = delay0;
        delay[1] = delay1;
        delay[2] = delay2;
        delay[3] = delay3;
        clear_notices();

        // Announcement
        @(negedge core_clk);
        tx_valid = 1'b1;
        tx_index = 4'(transmitter);
        @(negedge core_clk);
        tx_valid = 1'b0;
        tx_index = 4'd0;
        repeat (ANNOUNCE_LEAD) @(negedge core_clk);

        // Skewed frames
        for (int group = 0; group < 16; group++) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (delay[lane] == group) begin
                    frame_requests[lane]++;
                end
            end
            #(GROUP_TIME);
        end

        // Frames out, then the fire's pages
        waited = 0;
        while (waited < 100 && (frames_sent[0] != frame_requests[0] || frames_sent[1] != frame_requests[1]
                                || frames_sent[2] != frame_requests[2] || frames_sent[3] != frame_requests[3])) begin
            @(negedge core_clk);
            waited++;
        end
        repeat (SETTLE_CYCLES) @(negedge core_clk);

        // Notices of this fire
        received        = 0;
        merged          = 0;
        merged_expected = 0;
        errors          = 0;
        for (int receiver = 0; receiver < 16; receiver++) begin
            int   row;
            int   column;
            int   page;
            logic merge_expected;

            row            = receiver < transmitter ? receiver : transmitter;
            column         = receiver < transmitter ? transmitter : receiver;
            page           = page_index(row, column);
            merge_expected = receiver < transmitter && fired[receiver];
            merged_expected += merge_expected;

            if (notice_count[page] == 1) begin
                received++;
                merged += notice_merged[page];
                if (notice_merged[page] !== merge_expected) begin
                    errors++;
                    if (errors <= DETAIL_LINES) begin
                        $display("host_out_notice   fire %0d page %0d (%0d, %0d) merged %b, expected %b  FAIL",
                                 number, page, row, column, notice_merged[page], merge_expected);
                    end
                end
            end else begin
                errors++;
                if (errors <= DETAIL_LINES) begin
                    $display("host_out_notice   fire %0d page %0d (%0d, %0d) received %0d times, expected once  FAIL",
                             number, page, row, column, notice_count[page]);
                end
            end
            notice_count[page] = 0;
        end
        for (int page = 0; page < 136; page++) begin
            if (notice_count[page] != 0) begin
                errors++;
                if (errors <= DETAIL_LINES) begin
                    $display("host_out_notice   fire %0d page %0d not written by the fire, received %0d times  FAIL",
                             number, page, notice_count[page]);
                end
            end
        end

        fired[transmitter] = 1'b1;
        notices_total     += received;
        notices_expected  += 16;
        traffic_failures  += errors;
        $write("host_out_notices  fire %0d, transmitter %2d, lane delays %0d %0d %0d %0d groups: %0d of 16 pages, %0d of %0d merged",
               number, transmitter, delay[0], delay[1], delay[2], delay[3], received, merged, merged_expected);
        if (errors != 0) begin
            $write("  FAIL");
        end
        $write("\n");
    endtask

    initial begin
        logic [15:0] dropped_frames;
        logic [15:0] no_baseline;
        logic [15:0] abandoned_pages;
        logic [7:0]  lost_blocks;
        logic [7:0]  bad_packets;
        int          waited;

        host_in_valid    = 1'b0;
        host_in_data     = '0;
        tx_valid         = 1'b0;
        tx_index         = 4'd0;
        traffic_done     = 1'b0;
        traffic_failures = 0;
        packets_refused  = 0;
        notices_total    = 0;
        notices_expected = 0;
        for (int transmitter = 0; transmitter < 16; transmitter++) begin
            fired[transmitter] = 1'b0;
        end
        wait (reset_n === 1'b1);
        repeat (8) @(negedge core_clk);

        // Gates of every transmitter, S = 0
        for (int transmitter = 0; transmitter < 16; transmitter++) begin
            send_packet({OPCODE_GATE, 4'(transmitter), 16'd0, 8'(GATE_LENGTH)});
        end
        send_packet({OPCODE_CAPTURE_START, 28'd0});

        // Baseline windows of 64 samples, 2.6 us, before the first frame
        #(BASELINE_WAIT);

        // Lanes 2 and 3 asking for merge together and alone, after lane 0,
        // 1, 2 or 3 was taken last. With 8-sample gates a lane's four blocks
        // come within one sample group, and merge takes one block a cycle,
        // so a lane framed three groups later finds the earlier lanes served.
        fire(1, 0,  0, 0, 0, 0);
        fire(2, 15, 0, 0, 0, 0);
        fire(3, 5,  0, 0, 3, 3);
        fire(4, 10, 0, 0, 3, 6);
        fire(5, 12, 0, 0, 6, 3);
        fire(6, 3,  3, 0, 0, 3);
        fire(7, 9,  6, 6, 0, 3);

        // Status
        status_words = 0;
        send_packet({OPCODE_STATUS_READ, 28'd0});
        waited = 0;
        while (status_words == 0 && waited < STATUS_TIMEOUT) begin
            @(negedge core_clk);
            waited++;
        end

        $display("host_out_notices  %0d of %0d", notices_total, notices_expected);
        if (packets_refused != 0) begin
            traffic_failures++;
            $display("host_in_ready     %0d packets not taken  FAIL", packets_refused);
        end
        if (bad_notices != 0) begin
            traffic_failures++;
            $display("host_out_notice   %0d malformed words  FAIL", bad_notices);
        end
        if (page_words != 0) begin
            traffic_failures++;
            $display("host_out_kind     %0d page words without a page read  FAIL", page_words);
        end
        if (status_words != 1) begin
            traffic_failures++;
            $display("host_out_status   %0d status words for one status read  FAIL", status_words);
        end else begin
            dropped_frames  = status_word[15:0];
            no_baseline     = status_word[31:16];
            abandoned_pages = status_word[47:32];
            lost_blocks     = status_word[55:48];
            bad_packets     = status_word[63:56];
            $write("host_out_status   dropped_frames %0d, no_baseline %0d, abandoned_pages %0d, lost_blocks %0d, bad_packets %0d",
                   dropped_frames, no_baseline, abandoned_pages, lost_blocks, bad_packets);
            if (status_word !== '0) begin
                traffic_failures++;
                $write("  FAIL");
            end
            $write("\n");
        end

        traffic_done = 1'b1;
    end

    // Bound on the whole run, for a design that holds the traffic
    initial begin
        #(TIME_LIMIT);
        $display("FOUR STATE FAIL traffic not finished in %0.0f ns", TIME_LIMIT);
        $finish;
    end

    // ========================================================================
    // Check
    // ========================================================================

    // Handshake and message qualifiers of the host port. host_out_data is
    // qualified by host_out_valid and is not checked.
    localparam int OUTPUTS = 5;

    function automatic string output_name(int index);
        case (index)
            0:       return "host_in_ready";
            1:       return "host_out_valid";
            2:       return "host_out_last";
            3:       return "host_out_kind[0]";
            default: return "host_out_kind[1]";
        endcase
    endfunction

    logic [OUTPUTS-1:0] control;
    int                 unknown_cycles [OUTPUTS];
    realtime            first_unknown  [OUTPUTS];
    int                 checked_cycles;
    int                 failed;

    assign control = {host_out_kind[1], host_out_kind[0], host_out_last, host_out_valid, host_in_ready};

    initial begin
        for (int index = 0; index < OUTPUTS; index++) begin
            unknown_cycles[index] = 0;
            first_unknown[index]  = 0.0;
        end
        clear_notices();
        bad_notices    = 0;
        page_words     = 0;
        status_words   = 0;
        status_word    = '0;
        checked_cycles = 0;
        wait (reset_n === 1'b1);

        // Sampled mid-cycle, at the falling edge of core_clk, from reset
        // release to the end of the traffic
        while (traffic_done !== 1'b1) begin
            @(negedge core_clk);
            checked_cycles++;
            for (int index = 0; index < OUTPUTS; index++) begin
                if ($isunknown(control[index])) begin
                    if (unknown_cycles[index] == 0) begin
                        first_unknown[index] = $realtime;
                    end
                    unknown_cycles[index]++;
                end
            end
            record_output();
        end

        failed = 0;
        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknown_cycles[index] != 0) begin
                failed++;
                $display("%-17s unknown in %0d of %0d cycles, first at %0.3f ns, last value %b  FAIL",
                         output_name(index), unknown_cycles[index], checked_cycles, first_unknown[index], control[index]);
            end else begin
                $display("%-17s known in all %0d cycles, last value %b", output_name(index), checked_cycles, control[index]);
            end
        end
        if (failed == 0 && traffic_failures == 0) begin
            $display("FOUR STATE PASS");
        end else begin
            $display("FOUR STATE FAIL %0d outputs, %0d traffic checks", failed, traffic_failures);
        end
        $finish;
    end

endmodule
