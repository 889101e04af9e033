// ----------------------------------------------------------------------------
// host_port.sv
// Host packets, configuration, page reads, notices and status
// ----------------------------------------------------------------------------

module host_port (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    // Host input
    input  logic              host_in_valid,
    output logic              host_in_ready,
    input  logic [31:0]       host_in_data,

    // Host output
    output logic              host_out_valid,
    input  logic              host_out_ready,
    output logic [63:0]       host_out_data,
    output logic [1:0]        host_out_kind,
    output logic              host_out_last,

    // Working configuration
    output logic [15:0][15:0] cfg_start,
    output logic [15:0][7:0]  cfg_len,
    output logic [1:0]        cfg_decim,
    output logic [1:0]        cfg_window,
    output logic              capture_start,
    output logic              capture_decode,

    // Working gate of the latest announced transmitter
    input  logic [3:0]        tx_latest,
    output logic [15:0]       tx_gate_start,
    output logic [7:0]        tx_gate_len,

    // Host reads to the bank controller
    output logic              h_valid,
    input  logic              h_ready,
    output logic [2:0]        h_bank,
    output logic [8:0]        h_addr,
    output logic [4:0]        h_tag,
    input  logic              hr_valid,
    input  logic [4:0]        hr_tag,
    input  logic [63:0]       hr_data,

    // Notices and pending-write list from merge
    input  logic              notice_set,
    input  logic [7:0]        notice_page,
    input  logic              notice_merged,
    output logic [7:0]        pend_query_page,
    input  logic              pend_query_busy,

    // Status increments
    input  logic [3:0]        dropped_frame,
    input  logic [3:0]        no_baseline,
    input  logic [3:0]        lost_block,
    input  logic              abandoned_page
);

    localparam logic [3:0] OPCODE_GATE          = 4'h1;
    localparam logic [3:0] OPCODE_MODE          = 4'h2;
    localparam logic [3:0] OPCODE_PAGE_READ     = 4'h3;
    localparam logic [3:0] OPCODE_CAPTURE_START = 4'h4;
    localparam logic [3:0] OPCODE_STATUS_READ   = 4'h5;

    localparam logic [1:0] KIND_PAGE   = 2'd0;
    localparam logic [1:0] KIND_NOTICE = 2'd1;
    localparam logic [1:0] KIND_STATUS = 2'd2;

    localparam int PAGES = 136;
    localparam int OUTPUT_DEPTH = 8;

    // ========================================================================
    // Packet input
    // ========================================================================

    logic        input_accept;
    logic        page_read_push;
    logic        command_valid;
    logic [31:0] command_word;
    logic [3:0]  command_opcode;

    assign input_accept = host_in_valid & host_in_ready;

    // Page reads enter their queue straight from the port, so that
    // host_in_ready falls in the cycle after the queue fills
    assign page_read_push = input_accept & (host_in_data[31:28] == OPCODE_PAGE_READ) & (host_in_data[7:0] < 8'(PAGES));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_valid <= 1'b0;
        end else begin
            command_valid <= input_accept;
        end
    end

    // The word is taken every cycle and used only with command_valid, which
    // keeps the port's late input off a wide enable
    always_ff @(posedge clk) begin
        command_word <= host_in_data;
    end

    assign command_opcode = command_word[31:28];

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    logic       command_gate;
    logic       command_mode;
    logic       command_capture;
    logic       command_status;
    logic       command_bad;
    logic [3:0] gate_transmitter;
    logic [7:0] gate_length;

    assign gate_transmitter = command_word[27:24];
    assign gate_length = command_word[7:0];

    always_comb begin
        command_gate = 1'b0;
        command_mode = 1'b0;
        command_capture = 1'b0;
        command_status = 1'b0;
        command_bad = 1'b0;
        if (command_valid) begin
            case (command_opcode)
                OPCODE_GATE: begin
                    command_gate = (gate_length != 8'd0) && (gate_length <= 8'd224);
                    command_bad = ~command_gate;
                end
                OPCODE_MODE: begin
                    command_mode = command_word[1:0] != 2'd3;
                    command_bad = ~command_mode;
                end
                OPCODE_PAGE_READ: begin
                    command_bad = command_word[7:0] >= 8'(PAGES);
                end
                OPCODE_CAPTURE_START: begin
                    command_capture = 1'b1;
                end
                OPCODE_STATUS_READ: begin
                    command_status = 1'b1;
                end
                default: begin
                    command_bad = 1'b1;
                end
            endcase
        end
    end

    // ========================================================================
    // Configuration
    // ========================================================================

    logic [15:0]       shadow_clock;
    logic [15:0][15:0] shadow_start;
    logic [15:0][7:0]  shadow_len;
    logic [1:0]        shadow_decim;
    logic [1:0]        shadow_window;
    logic              working_clock;

    for (genvar transmitter = 0; transmitter < 16; transmitter++) begin : g_shadow
        clk_gate u_shadow_gate (
            .clk       (clk),
            .enable    (command_gate & (gate_transmitter == 4'(transmitter))),
            .scan_en   (scan_en),
            .gated_clk (shadow_clock[transmitter])
        );

        logic [15:0] entry_start;
        logic [7:0]  entry_len;

        always_ff @(posedge shadow_clock[transmitter] or negedge rst_n) begin
            if (!rst_n) begin
                entry_start <= 16'd0;
                entry_len   <= 8'd224;
            end else begin
                entry_start <= command_word[23:8];
                entry_len   <= gate_length;
            end
        end

        assign shadow_start[transmitter] = entry_start;
        assign shadow_len[transmitter] = entry_len;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_decim  <= 2'd0;
            shadow_window <= 2'd3;
        end else if (command_mode) begin
            shadow_decim  <= command_word[1:0];
            shadow_window <= command_word[5:4];
        end
    end

    // Working registers change only at capture start
    clk_gate u_working_gate (
        .clk       (clk),
        .enable    (command_capture),
        .scan_en   (scan_en),
        .gated_clk (working_clock)
    );

    always_ff @(posedge working_clock or negedge rst_n) begin
        if (!rst_n) begin
            for (int transmitter = 0; transmitter < 16; transmitter++) begin
                cfg_start[transmitter] <= 16'd0;
                cfg_len[transmitter]   <= 8'd224;
            end
            cfg_decim  <= 2'd0;
            cfg_window <= 2'd3;
        end else begin
            cfg_start  <= shadow_start;
            cfg_len    <= shadow_len;
            cfg_decim  <= shadow_decim;
            cfg_window <= shadow_window;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_start <= 1'b0;
        end else begin
            capture_start <= command_capture;
        end
    end

    // The transmit index flag is cleared in the decode cycle, at the first
    // edge after the transfer, so that an announcement at that edge or later
    // counts for the new capture. capture_start comes one edge later.
    assign capture_decode = command_capture;

    // One lookup serves every lane, since all lanes take the same index
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_gate_start <= 16'd0;
            tx_gate_len   <= 8'd224;
        end else begin
            tx_gate_start <= cfg_start[tx_latest];
            tx_gate_len   <= cfg_len[tx_latest];
        end
    end

    // ========================================================================
    // Page-read queue and host_in_ready
    // ========================================================================

    logic [1:0][7:0] queue_page;
    logic [1:0]      queue_count;
    logic [1:0]      queue_count_next;
    logic            queue_pop;

    assign queue_count_next = queue_count + 2'(page_read_push) - 2'(queue_pop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count   <= 2'd0;
            host_in_ready <= 1'b0;
        end else begin
            queue_count   <= queue_count_next;
            host_in_ready <= queue_count_next != 2'd2;
        end
    end

    // Entry 0 is the head
    always_ff @(posedge clk) begin
        if (queue_pop) begin
            queue_page[0] <= (queue_count == 2'd2) ? queue_page[1] : host_in_data[7:0];
        end else if (page_read_push && (queue_count == 2'd0)) begin
            queue_page[0] <= host_in_data[7:0];
        end

        if (page_read_push) begin
            queue_page[1] <= host_in_data[7:0];
        end
    end

    // ========================================================================
    // Page read sequencer
    // ========================================================================

    typedef enum logic [1:0] {
        SEQUENCE_IDLE,
        SEQUENCE_QUERY,
        SEQUENCE_CHECK,
        SEQUENCE_ISSUE
    } sequence_state_t;

    sequence_state_t sequence_state;
    logic [7:0]      sequence_page;
    logic [8:0]      sequence_addr;
    logic [4:0]      sequence_word;
    logic            query_busy;
    logic [3:0]      output_reserved;
    logic            read_issue;
    logic            output_pop;
    logic [8:0]      page_base;

    assign queue_pop = (sequence_state == SEQUENCE_IDLE) & (queue_count != 2'd0);

    // Address of word 0 is 30 times the slot
    assign page_base = {queue_page[0][7:3], 4'd0} + {queue_page[0][7:3], 4'd0} - {3'd0, queue_page[0][7:3], 1'b0};

    // The query result is registered, so the first answer for a new page is
    // read one cycle after the page is presented. A busy page is asked again
    // every cycle until its final write has entered the bank controller.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sequence_state <= SEQUENCE_IDLE;
            sequence_word  <= 5'd0;
            query_busy     <= 1'b0;
        end else begin
            query_busy <= pend_query_busy;
            case (sequence_state)
                SEQUENCE_IDLE: begin
                    if (queue_pop) begin
                        sequence_state <= SEQUENCE_QUERY;
                    end
                end
                SEQUENCE_QUERY: begin
                    sequence_state <= SEQUENCE_CHECK;
                end
                SEQUENCE_CHECK: begin
                    if (!query_busy) begin
                        sequence_state <= SEQUENCE_ISSUE;
                        sequence_word  <= 5'd0;
                    end
                end
                default: begin
                    if (read_issue) begin
                        sequence_word <= sequence_word + 5'd1;
                        if (sequence_word == 5'd29) begin
                            sequence_state <= SEQUENCE_IDLE;
                        end
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (queue_pop) begin
            sequence_page <= queue_page[0];
            sequence_addr <= page_base;
        end else if (read_issue) begin
            sequence_addr <= sequence_addr + 9'd1;
        end
    end

    assign pend_query_page = sequence_page;

    // A read is issued only when its word has a place in the output FIFO,
    // counting the words still in flight
    assign h_valid = (sequence_state == SEQUENCE_ISSUE) & (output_reserved != 4'(OUTPUT_DEPTH));
    assign h_bank = sequence_page[2:0];
    assign h_addr = sequence_addr;
    assign h_tag = sequence_word;
    assign read_issue = h_valid & h_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_reserved <= 4'd0;
        end else begin
            output_reserved <= output_reserved + 4'(read_issue) - 4'(output_pop);
        end
    end

    // ------------------------------------------------------------------------
    // Output FIFO for page words
    // ------------------------------------------------------------------------

    logic [OUTPUT_DEPTH-1:0]       output_clock;
    logic [OUTPUT_DEPTH-1:0][64:0] output_entry;
    logic [2:0]                    output_write_pointer;
    logic [2:0]                    output_read_pointer;
    logic [3:0]                    output_count;
    logic                          output_available;
    logic [63:0]                   output_head_data;
    logic                          output_head_last;

    for (genvar index = 0; index < OUTPUT_DEPTH; index++) begin : g_output
        clk_gate u_output_gate (
            .clk       (clk),
            .enable    (hr_valid & (output_write_pointer == 3'(index))),
            .scan_en   (scan_en),
            .gated_clk (output_clock[index])
        );

        logic [64:0] entry_data;

        always_ff @(posedge output_clock[index]) begin
            entry_data <= {hr_tag == 5'd29, hr_data};
        end

        assign output_entry[index] = entry_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_write_pointer <= 3'd0;
            output_read_pointer  <= 3'd0;
            output_count         <= 4'd0;
        end else begin
            if (hr_valid) begin
                output_write_pointer <= output_write_pointer + 3'd1;
            end
            if (output_pop) begin
                output_read_pointer <= output_read_pointer + 3'd1;
            end
            output_count <= output_count + 4'(hr_valid) - 4'(output_pop);
        end
    end

    assign output_available = output_count != 4'd0;
    assign {output_head_last, output_head_data} = output_entry[output_read_pointer];

    // ========================================================================
    // Pending notices
    // ========================================================================

    logic [PAGES-1:0] notice_pending;
    logic [PAGES-1:0] notice_merged_flag;
    logic             candidate_valid;
    logic [7:0]       candidate_page;
    logic             candidate_merged;
    logic             candidate_taken;
    logic             candidate_sent;
    logic             candidate_combine;
    logic             search_found;
    logic [7:0]       search_page;
    logic             search_merged;
    logic             search_take;
    logic [PAGES-1:0] candidate_clear;
    logic             previous_joins;

    // A notice for the page that is already waiting to go out joins it,
    // unless that word leaves in this cycle
    assign candidate_combine = notice_set & candidate_valid & ~candidate_sent & (notice_page == candidate_page);
    assign search_take = search_found & (~candidate_valid | candidate_sent);

    // The page taken in the last cycle is still in the set, so it is masked
    // out of the search and cleared at the end of this cycle. Its index is
    // kept decoded in two parts to keep the decoder out of the search path.
    logic [8:0]  candidate_high;
    logic [15:0] candidate_low;

    always_comb begin
        for (int page = 0; page < PAGES; page++) begin
            candidate_clear[page] = candidate_taken & candidate_high[page / 16] & candidate_low[page % 16];
        end
    end

    // Lowest pending page, by a tree of four-way priority nodes
    logic [255:0]      level0_found;
    logic [255:0]      level0_merged;
    logic [63:0]       level1_found;
    logic [63:0][1:0]  level1_index;
    logic [63:0]       level1_merged;
    logic [15:0]       level2_found;
    logic [15:0][3:0]  level2_index;
    logic [15:0]       level2_merged;
    logic [3:0]        level3_found;
    logic [3:0][5:0]   level3_index;
    logic [3:0]        level3_merged;

    assign level0_found = {120'd0, notice_pending & ~candidate_clear};
    assign level0_merged = {120'd0, notice_merged_flag};

    always_comb begin
        for (int node = 0; node < 64; node++) begin
            level1_found[node] = |level0_found[4*node +: 4];
            level1_index[node] = 2'd3;
            for (int child = 3; child >= 0; child--) begin
                if (level0_found[4*node + child]) begin
                    level1_index[node] = 2'(child);
                end
            end
            level1_merged[node] = level0_merged[{6'(node), level1_index[node]}];
        end

        for (int node = 0; node < 16; node++) begin
            level2_found[node] = |level1_found[4*node +: 4];
            level2_index[node] = {2'd3, level1_index[4*node + 3]};
            level2_merged[node] = level1_merged[4*node + 3];
            for (int child = 3; child >= 0; child--) begin
                if (level1_found[4*node + child]) begin
                    level2_index[node] = {2'(child), level1_index[4*node + child]};
                    level2_merged[node] = level1_merged[4*node + child];
                end
            end
        end

        for (int node = 0; node < 4; node++) begin
            level3_found[node] = |level2_found[4*node +: 4];
            level3_index[node] = {2'd3, level2_index[4*node + 3]};
            level3_merged[node] = level2_merged[4*node + 3];
            for (int child = 3; child >= 0; child--) begin
                if (level2_found[4*node + child]) begin
                    level3_index[node] = {2'(child), level2_index[4*node + child]};
                    level3_merged[node] = level2_merged[4*node + child];
                end
            end
        end

        search_found = |level3_found;
        search_page = {2'd3, level3_index[3]};
        search_merged = level3_merged[3];
        for (int child = 3; child >= 0; child--) begin
            if (level3_found[child]) begin
                search_page = {2'(child), level3_index[child]};
                search_merged = level3_merged[child];
            end
        end
    end

    // The page taken for sending is cleared from the set one cycle later. A
    // notice for that page that arrived while it was taken joins the
    // candidate in that cycle, which then waits one cycle before it goes out.
    // A notice that arrives while the candidate goes out stays in the set.
    logic       previous_set;
    logic [7:0] previous_page;
    logic       previous_merged;

    assign previous_joins = candidate_taken & previous_set & (previous_page == candidate_page);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            notice_pending     <= '0;
            notice_merged_flag <= '0;
            candidate_valid    <= 1'b0;
            candidate_taken    <= 1'b0;
            previous_set       <= 1'b0;
        end else if (capture_start) begin
            notice_pending     <= '0;
            notice_merged_flag <= '0;
            candidate_valid    <= 1'b0;
            candidate_taken    <= 1'b0;
            previous_set       <= 1'b0;
        end else begin
            candidate_taken <= search_take;
            previous_set    <= notice_set & ~candidate_combine;
            for (int page = 0; page < PAGES; page++) begin
                if (notice_set && !candidate_combine && (notice_page == 8'(page))) begin
                    notice_pending[page]     <= 1'b1;
                    notice_merged_flag[page] <= notice_merged | (notice_merged_flag[page] & ~candidate_clear[page]);
                end else if (candidate_clear[page]) begin
                    notice_pending[page]     <= 1'b0;
                    notice_merged_flag[page] <= 1'b0;
                end
            end
            if (search_take) begin
                candidate_valid <= 1'b1;
            end else if (candidate_sent) begin
                candidate_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        previous_page   <= notice_page;
        previous_merged <= notice_merged;
        if (search_take) begin
            candidate_page   <= search_page;
            candidate_merged <= search_merged;
            candidate_high   <= 9'd1 << search_page[7:4];
            candidate_low    <= 16'd1 << search_page[3:0];
        end else begin
            candidate_merged <= candidate_merged | (candidate_combine & notice_merged) | (previous_joins & previous_merged);
        end
    end

    // ========================================================================
    // Status counters
    // ========================================================================

    logic [3:0]  dropped_pulse;
    logic [3:0]  baseline_pulse;
    logic [3:0]  lost_pulse;
    logic        abandoned_pulse;
    logic        bad_pulse;
    logic [2:0]  dropped_increment;
    logic [2:0]  baseline_increment;
    logic [2:0]  lost_increment;
    logic [16:0] dropped_sum;
    logic [16:0] baseline_sum;
    logic [16:0] abandoned_sum;
    logic [8:0]  lost_sum;
    logic [8:0]  bad_sum;

    logic [15:0] status_dropped_frames;
    logic [15:0] status_no_baseline;
    logic [15:0] status_abandoned_pages;
    logic [7:0]  status_lost_blocks;
    logic [7:0]  status_bad_packets;
    logic [63:0] status_word;
    logic [3:0]  status_requests;
    logic        status_sent;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_pulse   <= 4'd0;
            baseline_pulse  <= 4'd0;
            lost_pulse      <= 4'd0;
            abandoned_pulse <= 1'b0;
            bad_pulse       <= 1'b0;
        end else begin
            dropped_pulse   <= dropped_frame;
            baseline_pulse  <= no_baseline;
            lost_pulse      <= lost_block;
            abandoned_pulse <= abandoned_page;
            bad_pulse       <= command_bad;
        end
    end

    assign dropped_increment = 3'(dropped_pulse[0]) + 3'(dropped_pulse[1]) + 3'(dropped_pulse[2]) + 3'(dropped_pulse[3]);
    assign baseline_increment = 3'(baseline_pulse[0]) + 3'(baseline_pulse[1]) + 3'(baseline_pulse[2]) + 3'(baseline_pulse[3]);
    assign lost_increment = 3'(lost_pulse[0]) + 3'(lost_pulse[1]) + 3'(lost_pulse[2]) + 3'(lost_pulse[3]);

    assign dropped_sum = {1'b0, status_dropped_frames} + 17'(dropped_increment);
    assign baseline_sum = {1'b0, status_no_baseline} + 17'(baseline_increment);
    assign abandoned_sum = {1'b0, status_abandoned_pages} + 17'(abandoned_pulse);
    assign lost_sum = {1'b0, status_lost_blocks} + 9'(lost_increment);
    assign bad_sum = {1'b0, status_bad_packets} + 9'(bad_pulse);

    // Saturating counts, cleared by capture start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_dropped_frames  <= 16'd0;
            status_no_baseline     <= 16'd0;
            status_abandoned_pages <= 16'd0;
            status_lost_blocks     <= 8'd0;
            status_bad_packets     <= 8'd0;
        end else if (capture_start) begin
            status_dropped_frames  <= 16'd0;
            status_no_baseline     <= 16'd0;
            status_abandoned_pages <= 16'd0;
            status_lost_blocks     <= 8'd0;
            status_bad_packets     <= 8'd0;
        end else begin
            status_dropped_frames  <= dropped_sum[16] ? 16'hffff : dropped_sum[15:0];
            status_no_baseline     <= baseline_sum[16] ? 16'hffff : baseline_sum[15:0];
            status_abandoned_pages <= abandoned_sum[16] ? 16'hffff : abandoned_sum[15:0];
            status_lost_blocks     <= lost_sum[8] ? 8'hff : lost_sum[7:0];
            status_bad_packets     <= bad_sum[8] ? 8'hff : bad_sum[7:0];
        end
    end

    assign status_word = {status_bad_packets, status_lost_blocks, status_abandoned_pages, status_no_baseline, status_dropped_frames};

    // Status reads wait in a count, up to fifteen
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_requests <= 4'd0;
        end else if (command_status && !status_sent && (status_requests != 4'hf)) begin
            status_requests <= status_requests + 4'd1;
        end else if (status_sent && !command_status) begin
            status_requests <= status_requests - 4'd1;
        end
    end

    // ========================================================================
    // Output arbitration
    // ========================================================================

    typedef enum logic [1:0] {
        SELECT_NONE,
        SELECT_STATUS,
        SELECT_NOTICE,
        SELECT_PAGE
    } output_select_t;

    output_select_t output_select;
    logic           page_message;
    logic           output_advance;
    logic [63:0]    notice_word;

    // Messages change only between messages: status, then notices, then
    // page data
    always_comb begin
        if (page_message && output_available) begin
            output_select = SELECT_PAGE;
        end else if (page_message) begin
            output_select = SELECT_NONE;
        end else if (status_requests != 4'd0) begin
            output_select = SELECT_STATUS;
        end else if (candidate_valid && !previous_joins) begin
            output_select = SELECT_NOTICE;
        end else if (output_available) begin
            output_select = SELECT_PAGE;
        end else begin
            output_select = SELECT_NONE;
        end
    end

    assign notice_word = {55'd0, candidate_merged, candidate_page};
    assign output_advance = ~host_out_valid | host_out_ready;
    assign status_sent = output_advance & (output_select == SELECT_STATUS);
    assign candidate_sent = output_advance & (output_select == SELECT_NOTICE);
    assign output_pop = output_advance & (output_select == SELECT_PAGE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_out_valid <= 1'b0;
            host_out_kind  <= KIND_PAGE;
            host_out_last  <= 1'b0;
            page_message   <= 1'b0;
        end else if (output_advance) begin
            host_out_valid <= output_select != SELECT_NONE;
            case (output_select)
                SELECT_STATUS: begin
                    host_out_kind <= KIND_STATUS;
                    host_out_last <= 1'b1;
                end
                SELECT_NOTICE: begin
                    host_out_kind <= KIND_NOTICE;
                    host_out_last <= 1'b1;
                end
                SELECT_PAGE: begin
                    host_out_kind <= KIND_PAGE;
                    host_out_last <= output_head_last;
                    page_message  <= ~output_head_last;
                end
                default: begin
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (output_advance) begin
            case (output_select)
                SELECT_STATUS: host_out_data <= status_word;
                SELECT_NOTICE: host_out_data <= notice_word;
                SELECT_PAGE:   host_out_data <= output_head_data;
                default:       host_out_data <= host_out_data;
            endcase
        end
    end

endmodule
