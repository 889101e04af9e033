// ----------------------------------------------------------------------------
// rigel_acq.sv
// Acquisition and compression engine, top level
// ----------------------------------------------------------------------------

module rigel_acq (
    // Core clock and reset
    input  logic        core_clk,
    input  logic        core_rst_n,

    // Lanes
    input  logic        lane0_clk,
    input  logic        lane0_rst_n,
    input  logic [11:0] lane0_data,
    input  logic        lane0_frame,
    input  logic        lane1_clk,
    input  logic        lane1_rst_n,
    input  logic [11:0] lane1_data,
    input  logic        lane1_frame,
    input  logic        lane2_clk,
    input  logic        lane2_rst_n,
    input  logic [11:0] lane2_data,
    input  logic        lane2_frame,
    input  logic        lane3_clk,
    input  logic        lane3_rst_n,
    input  logic [11:0] lane3_data,
    input  logic        lane3_frame,

    // Host input
    input  logic        host_in_valid,
    output logic        host_in_ready,
    input  logic [31:0] host_in_data,

    // Host output
    output logic        host_out_valid,
    input  logic        host_out_ready,
    output logic [63:0] host_out_data,
    output logic [1:0]  host_out_kind,
    output logic        host_out_last,

    // Transmit index
    input  logic        tx_valid,
    input  logic [3:0]  tx_index,

    // Test
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [11:0] scan_in,
    output logic [11:0] scan_out
);

    // Scan chains are stitched after synthesis
    logic [11:0] scan_in_unused;

    assign scan_in_unused = scan_in;
    assign scan_out = 12'd0;

    // ========================================================================
    // Core reset
    // ========================================================================

    logic core_reset_n;

    rst_sync u_core_rst_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_n)
    );

    // ========================================================================
    // Lanes
    // ========================================================================

    logic [3:0]        lane_clock;
    logic [3:0]        lane_reset_port;
    logic [3:0][11:0]  lane_data;
    logic [3:0]        lane_frame;

    assign lane_clock = {lane3_clk, lane2_clk, lane1_clk, lane0_clk};
    assign lane_reset_port = {lane3_rst_n, lane2_rst_n, lane1_rst_n, lane0_rst_n};
    assign lane_data = {lane3_data, lane2_data, lane1_data, lane0_data};
    assign lane_frame = {lane3_frame, lane2_frame, lane1_frame, lane0_frame};

    logic [3:0] lane_clear;
    logic [3:0] lane_released;

    logic [15:0][15:0] cfg_start;
    logic [15:0][7:0]  cfg_len;
    logic [1:0]        cfg_decim;
    logic [1:0]        cfg_window;
    logic              capture_start;
    logic              capture_decode;
    logic              tx_valid_flag;
    logic [3:0]        tx_latest;
    logic [15:0]       tx_gate_start;
    logic [7:0]        tx_gate_len;

    logic [3:0]        dropped_frame;
    logic [3:0]        no_baseline;
    logic [3:0]        lost_block;

    logic [3:0]         blk_valid;
    logic [3:0]         blk_ready;
    logic [3:0][1:0]    blk_channel;
    logic [3:0][4:0]    blk_index;
    logic [3:0]         blk_last;
    logic [3:0]         blk_abandon;
    logic [3:0][7:0]    blk_page;
    logic [3:0]         blk_candidate;
    logic [3:0]         blk_wide;
    logic [3:0][103:0]  blk_samples;
    logic [3:0]         blk_urgent;
    logic [3:0]         blk_held;

    // Each front end selects its output by the decimation setting that its
    // stage 4 read three core cycles before. The delay is the same for every
    // lane, so one copy here serves all four.
    logic [1:0] decim_stage4_q;
    logic [1:0] decim_stage5_q;
    logic [1:0] output_decim;

    always_ff @(posedge core_clk) begin
        decim_stage4_q <= cfg_decim;
        decim_stage5_q <= decim_stage4_q;
        output_decim   <= decim_stage5_q;
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic        lane_reset_n;
        logic        lane_core_reset_n;
        logic        pair_valid;
        logic [25:0] pair_data;
        logic        rd_valid;
        logic        rd_ready;
        logic [25:0] rd_data;

        logic        smp_valid;
        logic [1:0]  smp_channel;
        logic [12:0] smp_data;
        logic        smp_first;
        logic        smp_last;
        logic        smp_abandon;
        logic [7:0]  smp_page;
        logic        smp_candidate;
        logic        smp_wide;

        // Lane domain resets, its own and the core's
        rst_sync u_lane_rst_sync (
            .clk       (lane_clock[lane]),
            .rst_n_in  (lane_reset_port[lane]),
            .test_mode (test_mode),
            .rst_n_out (lane_reset_n)
        );

        rst_sync u_lane_core_rst_sync (
            .clk       (lane_clock[lane]),
            .rst_n_in  (core_rst_n),
            .test_mode (test_mode),
            .rst_n_out (lane_core_reset_n)
        );

        // The lane reset port is sampled as a level in the core and used there
        // as a synchronous clear, so merge and the block queues only ever see
        // the clear at a core edge
        cdc_sync #(
            .WIDTH (1)
        ) u_lane_clear_sync (
            .clk      (core_clk),
            .rst_n    (core_reset_n),
            .data_in  (lane_reset_port[lane]),
            .data_out (lane_released[lane])
        );

        assign lane_clear[lane] = ~lane_released[lane];

        lane_rx u_lane_rx (
            .lane_clk   (lane_clock[lane]),
            .lane_rst_n (lane_reset_n),
            .lane_data  (lane_data[lane]),
            .lane_frame (lane_frame[lane]),
            .pair_valid (pair_valid),
            .pair_data  (pair_data)
        );

        lane_fifo u_lane_fifo (
            .write_clk   (lane_clock[lane]),
            .write_rst_n (lane_core_reset_n),
            .write_valid (pair_valid),
            .write_data  (pair_data),
            .read_clk    (core_clk),
            .read_rst_n  (core_reset_n),
            .read_clear  (lane_clear[lane]),
            .rd_valid    (rd_valid),
            .rd_ready    (rd_ready),
            .rd_data     (rd_data),
            .scan_en     (scan_en)
        );

        chan_fe #(
            .LANE (lane)
        ) u_chan_fe (
            .clk                 (core_clk),
            .rst_n               (core_reset_n),
            .lane_clear          (lane_clear[lane]),
            .scan_en             (scan_en),
            .rd_valid            (rd_valid),
            .rd_ready            (rd_ready),
            .rd_data             (rd_data),
            .receiver_gate_start (cfg_start[4*lane +: 4]),
            .receiver_gate_len   (cfg_len[4*lane +: 4]),
            .tx_gate_start       (tx_gate_start),
            .tx_gate_len         (tx_gate_len),
            .cfg_decim           (cfg_decim),
            .output_decim        (output_decim),
            .cfg_window          (cfg_window),
            .capture_start       (capture_start),
            .tx_valid_flag       (tx_valid_flag),
            .tx_latest           (tx_latest),
            .smp_valid           (smp_valid),
            .smp_channel         (smp_channel),
            .smp_data            (smp_data),
            .smp_first           (smp_first),
            .smp_last            (smp_last),
            .smp_abandon         (smp_abandon),
            .smp_page            (smp_page),
            .smp_candidate       (smp_candidate),
            .smp_wide            (smp_wide),
            .dropped_frame       (dropped_frame[lane]),
            .no_baseline         (no_baseline[lane])
        );

        packer u_packer (
            .clk           (core_clk),
            .rst_n         (core_reset_n),
            .lane_clear    (lane_clear[lane]),
            .capture_start (capture_start),
            .scan_en       (scan_en),
            .smp_valid     (smp_valid),
            .smp_channel   (smp_channel),
            .smp_data      (smp_data),
            .smp_first     (smp_first),
            .smp_last      (smp_last),
            .smp_abandon   (smp_abandon),
            .smp_page      (smp_page),
            .smp_candidate (smp_candidate),
            .smp_wide      (smp_wide),
            .blk_valid     (blk_valid[lane]),
            .blk_ready     (blk_ready[lane]),
            .blk_channel   (blk_channel[lane]),
            .blk_index     (blk_index[lane]),
            .blk_last      (blk_last[lane]),
            .blk_abandon   (blk_abandon[lane]),
            .blk_page      (blk_page[lane]),
            .blk_candidate (blk_candidate[lane]),
            .blk_wide      (blk_wide[lane]),
            .blk_samples   (blk_samples[lane]),
            .blk_urgent    (blk_urgent[lane]),
            .blk_held      (blk_held[lane]),
            .lost_block    (lost_block[lane])
        );
    end

    // ========================================================================
    // Transmit port
    // ========================================================================

    tx_port u_tx_port (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .tx_valid       (tx_valid),
        .tx_index       (tx_index),
        .capture_decode (capture_decode),
        .tx_valid_flag  (tx_valid_flag),
        .tx_latest      (tx_latest)
    );

    // ========================================================================
    // Merge and bank controller
    // ========================================================================

    logic        m0_valid;
    logic        m0_write;
    logic [2:0]  m0_bank;
    logic [8:0]  m0_addr;
    logic [63:0] m0_wdata;
    logic [4:0]  m0_tag;
    logic        m1_valid;
    logic        m1_write;
    logic [2:0]  m1_bank;
    logic [8:0]  m1_addr;
    logic [63:0] m1_wdata;
    logic [4:0]  m1_tag;
    logic        m_ready;

    logic        h_valid;
    logic        h_ready;
    logic [2:0]  h_bank;
    logic [8:0]  h_addr;
    logic [4:0]  h_tag;

    logic        mr_valid;
    logic [4:0]  mr_tag;
    logic [63:0] mr_data;
    logic        hr_valid;
    logic [4:0]  hr_tag;
    logic [63:0] hr_data;

    logic        notice_set;
    logic [7:0]  notice_page;
    logic        notice_merged;
    logic [7:0]  pend_query_page;
    logic        pend_query_busy;
    logic        abandoned_page;

    merge u_merge (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .lane_clear      (lane_clear),
        .capture_start   (capture_start),
        .blk_valid       (blk_valid),
        .blk_ready       (blk_ready),
        .blk_channel     (blk_channel),
        .blk_index       (blk_index),
        .blk_last        (blk_last),
        .blk_abandon     (blk_abandon),
        .blk_page        (blk_page),
        .blk_candidate   (blk_candidate),
        .blk_wide        (blk_wide),
        .blk_samples     (blk_samples),
        .blk_urgent      (blk_urgent),
        .blk_held        (blk_held),
        .m0_valid        (m0_valid),
        .m0_write        (m0_write),
        .m0_bank         (m0_bank),
        .m0_addr         (m0_addr),
        .m0_wdata        (m0_wdata),
        .m0_tag          (m0_tag),
        .m1_valid        (m1_valid),
        .m1_write        (m1_write),
        .m1_bank         (m1_bank),
        .m1_addr         (m1_addr),
        .m1_wdata        (m1_wdata),
        .m1_tag          (m1_tag),
        .m_ready         (m_ready),
        .mr_valid        (mr_valid),
        .mr_tag          (mr_tag),
        .mr_data         (mr_data),
        .notice_set      (notice_set),
        .notice_page     (notice_page),
        .notice_merged   (notice_merged),
        .pend_query_page (pend_query_page),
        .pend_query_busy (pend_query_busy),
        .abandoned_page  (abandoned_page)
    );

    bank_ctrl u_bank_ctrl (
        .clk      (core_clk),
        .rst_n    (core_reset_n),
        .scan_en  (scan_en),
        .m0_valid (m0_valid),
        .m0_write (m0_write),
        .m0_bank  (m0_bank),
        .m0_addr  (m0_addr),
        .m0_wdata (m0_wdata),
        .m0_tag   (m0_tag),
        .m1_valid (m1_valid),
        .m1_write (m1_write),
        .m1_bank  (m1_bank),
        .m1_addr  (m1_addr),
        .m1_wdata (m1_wdata),
        .m1_tag   (m1_tag),
        .m_ready  (m_ready),
        .h_valid  (h_valid),
        .h_ready  (h_ready),
        .h_bank   (h_bank),
        .h_addr   (h_addr),
        .h_tag    (h_tag),
        .mr_valid (mr_valid),
        .mr_tag   (mr_tag),
        .mr_data  (mr_data),
        .hr_valid (hr_valid),
        .hr_tag   (hr_tag),
        .hr_data  (hr_data)
    );

    // ========================================================================
    // Host port
    // ========================================================================

    host_port u_host_port (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .host_in_valid   (host_in_valid),
        .host_in_ready   (host_in_ready),
        .host_in_data    (host_in_data),
        .host_out_valid  (host_out_valid),
        .host_out_ready  (host_out_ready),
        .host_out_data   (host_out_data),
        .host_out_kind   (host_out_kind),
        .host_out_last   (host_out_last),
        .cfg_start       (cfg_start),
        .cfg_len         (cfg_len),
        .cfg_decim       (cfg_decim),
        .cfg_window      (cfg_window),
        .capture_start   (capture_start),
        .capture_decode  (capture_decode),
        .tx_latest       (tx_latest),
        .tx_gate_start   (tx_gate_start),
        .tx_gate_len     (tx_gate_len),
        .h_valid         (h_valid),
        .h_ready         (h_ready),
        .h_bank          (h_bank),
        .h_addr          (h_addr),
        .h_tag           (h_tag),
        .hr_valid        (hr_valid),
        .hr_tag          (hr_tag),
        .hr_data         (hr_data),
        .notice_set      (notice_set),
        .notice_page     (notice_page),
        .notice_merged   (notice_merged),
        .pend_query_page (pend_query_page),
        .pend_query_busy (pend_query_busy),
        .dropped_frame   (dropped_frame),
        .no_baseline     (no_baseline),
        .lost_block      (lost_block),
        .abandoned_page  (abandoned_page)
    );

endmodule
