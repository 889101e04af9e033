// ----------------------------------------------------------------------------
// merge.sv
// Block pick, reciprocal merge, normaliser and page bookkeeping
// ----------------------------------------------------------------------------

module merge (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              capture_start,
    input  logic [3:0]        lane_clear,

    // Packer block queues, one per lane
    input  logic [3:0]        blk_valid,
    output logic [3:0]        blk_ready,
    input  logic [3:0][1:0]   blk_channel,
    input  logic [3:0][4:0]   blk_index,
    input  logic [3:0]        blk_last,
    input  logic [3:0]        blk_abandon,
    input  logic [3:0][7:0]   blk_page,
    input  logic [3:0]        blk_candidate,
    input  logic [3:0]        blk_wide,
    input  logic [3:0][103:0] blk_samples,
    input  logic [3:0]        blk_urgent,
    output logic [3:0]        blk_held,

    // Bank controller requests and read return
    output logic              m0_valid,
    output logic              m0_write,
    output logic [2:0]        m0_bank,
    output logic [8:0]        m0_addr,
    output logic [63:0]       m0_wdata,
    output logic [4:0]        m0_tag,
    output logic              m1_valid,
    output logic              m1_write,
    output logic [2:0]        m1_bank,
    output logic [8:0]        m1_addr,
    output logic [63:0]       m1_wdata,
    output logic [4:0]        m1_tag,
    input  logic              m_ready,
    input  logic              mr_valid,
    input  logic [4:0]        mr_tag,
    input  logic [63:0]       mr_data,

    // Host port
    output logic              notice_set,
    output logic [7:0]        notice_page,
    output logic              notice_merged,
    input  logic [7:0]        pend_query_page,
    output logic              pend_query_busy,
    output logic              abandoned_page
);

    localparam int SLOTS      = 16;
    localparam int SLOT_BITS  = 4;
    localparam int READ_LIMIT = 15;
    localparam int PAGES      = 136;
    localparam int CHANNELS   = 16;

    function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
        if (slot == SLOT_BITS'(SLOTS - 1)) begin
            return '0;
        end
        return slot + 1'b1;
    endfunction

    // First word of the page in bank slot page / 8, 30 words a slot
    function automatic logic [8:0] page_base(input logic [4:0] bank_slot);
        return {bank_slot[3:0], 5'd0} - {3'd0, bank_slot, 1'b0};
    endfunction

    // ------------------------------------------------------------------------
    // Lane pick
    // ------------------------------------------------------------------------

    logic [1:0]          last_lane_q;
    logic [3:0]          lane_blocked;
    logic [3:0]          pick_hit;
    logic                capture_start_q;
    logic [3:0]          lane_request;
    logic [1:0]          grant_lane;
    logic                pick_enable;
    logic                pick_fire;
    logic                slot_space;
    logic [CHANNELS-1:0] clear_pending_q;

    // No block is taken in the cycle of a capture start or the cycle after,
    // while the pages still open from before it are closed.
    assign lane_request = blk_valid & ~lane_clear & ~lane_blocked & {4{~capture_start & ~capture_start_q}};

    // Round robin, starting after the lane taken last. A lane that would
    // lose a block goes ahead of the others.
    logic [3:0] urgent_request;
    logic [3:0] grant_request;

    assign urgent_request = lane_request & blk_urgent;
    assign grant_request  = |urgent_request ? urgent_request : lane_request;

    // The lane looked at is an unsigned two-bit sum, so that it wraps from
    // lane 3 to lane 0 and always selects within grant_request
    logic [1:0] grant_step_lane;

    always_comb begin
        grant_lane = last_lane_q;
        grant_step_lane = last_lane_q;
        for (int step = 4; step >= 1; step--) begin
            grant_step_lane = last_lane_q + 2'(unsigned'(step));
            if (grant_request[grant_step_lane]) begin
                grant_lane = grant_step_lane;
            end
        end
    end

    assign pick_enable = slot_space & ~|clear_pending_q;
    assign pick_fire   = pick_enable & |lane_request;

    always_comb begin
        blk_ready             = '0;
        blk_ready[grant_lane] = pick_fire;
    end

    logic         pick_valid_q;
    logic [1:0]   pick_channel_q;
    logic [4:0]   pick_index_q;
    logic         pick_last_q;
    logic         pick_abandon_q;
    logic [7:0]   pick_page_q;
    logic         pick_candidate_q;
    logic         pick_wide_q;
    logic [103:0] pick_samples_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_valid_q     <= 1'b0;
            capture_start_q  <= 1'b0;
            last_lane_q      <= '0;
            pick_channel_q   <= '0;
            pick_index_q     <= '0;
            pick_last_q      <= 1'b0;
            pick_abandon_q   <= 1'b0;
            pick_page_q      <= '0;
            pick_candidate_q <= 1'b0;
            pick_wide_q      <= 1'b0;
        end else begin
            pick_valid_q    <= pick_fire;
            capture_start_q <= capture_start;
            if (pick_fire) begin
                last_lane_q      <= grant_lane;
                pick_channel_q   <= blk_channel[grant_lane];
                pick_index_q     <= blk_index[grant_lane];
                pick_last_q      <= blk_last[grant_lane];
                pick_abandon_q   <= blk_abandon[grant_lane];
                pick_page_q      <= blk_page[grant_lane];
                pick_candidate_q <= blk_candidate[grant_lane];
                pick_wide_q      <= blk_wide[grant_lane];
            end
        end
    end

    // Wide data registers load on gated clocks instead of through hold muxes
    logic pick_clock;

    clk_gate pick_gate (
        .clk      (clk),
        .enable   (pick_fire),
        .scan_en  (scan_en),
        .gated_clk(pick_clock)
    );

    always_ff @(posedge pick_clock) begin
        pick_samples_q <= blk_samples[grant_lane];
    end

    // ------------------------------------------------------------------------
    // Page state
    // ------------------------------------------------------------------------

    logic [PAGES-1:0]    page_map_q;
    logic [CHANNELS-1:0] channel_open_q;
    logic [CHANNELS-1:0] channel_merged_q;
    logic [7:0]          channel_page_q [CHANNELS];

    logic [3:0] pick_channel_id;
    logic       pick_first;
    logic       pick_map_hit;
    logic       pick_merged;
    logic       block_take;
    logic       marker_take;

    // The arbiter's last grant is also the lane of the block in the pick stage
    assign pick_channel_id = {last_lane_q, pick_channel_q};
    assign pick_first      = pick_index_q == 5'd0;
    assign pick_map_hit    = (pick_page_q < 8'(PAGES)) & page_map_q[pick_page_q];
    assign pick_merged     = pick_first ? (pick_candidate_q & pick_map_hit) : channel_merged_q[pick_channel_id];
    assign block_take      = pick_valid_q & ~pick_abandon_q;
    assign marker_take     = pick_valid_q & pick_abandon_q;

    // Abandon of an open page, by marker block, lane clear or capture start.
    // A clear is served one channel a cycle while no block is in this stage.
    logic       serve_valid;
    logic [3:0] serve_channel;
    logic       abandon_event;
    logic [3:0] abandon_channel;
    logic       abandon_hit;
    logic [7:0] abandon_page_index;

    always_comb begin
        serve_channel = '0;
        for (int c = CHANNELS - 1; c >= 0; c--) begin
            if (clear_pending_q[c]) begin
                serve_channel = 4'(c);
            end
        end
    end

    assign serve_valid        = ~pick_valid_q & |clear_pending_q;
    assign abandon_event      = marker_take | serve_valid;
    assign abandon_channel    = marker_take ? pick_channel_id : serve_channel;
    assign abandon_hit        = abandon_event & channel_open_q[abandon_channel];
    assign abandon_page_index = channel_page_q[abandon_channel];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_pending_q  <= '0;
            channel_open_q   <= '0;
            channel_merged_q <= '0;
            for (int c = 0; c < CHANNELS; c++) begin
                channel_page_q[c] <= '0;
            end
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                clear_pending_q[c] <= (clear_pending_q[c] | ((lane_clear[c / 4] | capture_start_q) & channel_open_q[c])) & ~(abandon_event & (abandon_channel == 4'(c)));
                if (block_take && pick_channel_id == 4'(c)) begin
                    if (pick_first) begin
                        channel_page_q[c]   <= pick_page_q;
                        channel_merged_q[c] <= pick_merged;
                        channel_open_q[c]   <= ~pick_last_q;
                    end else if (pick_last_q) begin
                        channel_open_q[c] <= 1'b0;
                    end
                end else if (abandon_hit && abandon_channel == 4'(c)) begin
                    channel_open_q[c] <= 1'b0;
                end
            end
        end
    end

    // Page-valid map
    logic map_set;

    assign map_set = block_take & pick_last_q & ~pick_merged;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            page_map_q <= '0;
        end else if (capture_start) begin
            page_map_q <= '0;
        end else begin
            for (int p = 0; p < PAGES; p++) begin
                if (map_set && pick_page_q == 8'(p)) begin
                    page_map_q[p] <= 1'b1;
                end else if (abandon_hit && abandon_page_index == 8'(p)) begin
                    page_map_q[p] <= 1'b0;
                end
            end
        end
    end

    // Notice and status pulses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            notice_set     <= 1'b0;
            notice_page    <= '0;
            notice_merged  <= 1'b0;
            abandoned_page <= 1'b0;
        end else begin
            notice_set     <= block_take & pick_last_q & ~capture_start;
            abandoned_page <= abandon_hit;
            if (block_take && pick_last_q) begin
                notice_page   <= pick_page_q;
                notice_merged <= pick_merged;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Merge slots
    // ------------------------------------------------------------------------

    // Every taken block holds a slot from its pick until the normaliser takes
    // it. A last block is on the pending-write list while it holds its slot,
    // and the normaliser, the write stage, the exponent buffer and the
    // request register carry the entry on until its exponent words enter the
    // reorder buffer.
    logic [SLOTS-1:0] slot_occupied_q;
    logic [SLOTS-1:0] slot_passed_q;
    logic [SLOTS-1:0] slot_ready_q;
    logic [SLOTS-1:0] slot_pend_q;
    logic [SLOTS-1:0] slot_word29_q;
    logic [SLOTS-1:0] slot_last_q;
    logic [SLOTS-1:0] slot_merged_q;
    logic [SLOTS-1:0] slot_wide_q;
    logic [3:0]       slot_channel_q [SLOTS];
    logic [4:0]       slot_index_q   [SLOTS];
    logic [7:0]       slot_page_q    [SLOTS];
    logic [103:0]     slot_samples   [SLOTS];
    logic [SLOTS-1:0] slot_busy;

    logic [SLOT_BITS-1:0] tail_q;
    logic [SLOT_BITS-1:0] tail_next;

    assign slot_busy  = slot_occupied_q | slot_pend_q;
    assign tail_next  = next_slot(tail_q);
    assign slot_space = ~slot_busy[tail_q] & ~slot_busy[tail_next];

    // Block 0 of a page waits at the pick while the page is on the
    // pending-write list or open on another channel, and a merge candidate's
    // block 0 also while an older block of its channel is in a slot, the
    // normaliser or the write stage. Its exponent words then include the
    // previous pass's final writes, no two passes of one page are open at
    // once, and its exponent reads never wait at the read sender. The
    // compare is registered, so a new head of a lane's queue waits one
    // cycle, and the block in the pick register is compared directly. A head
    // is new after a pop and when the queue shows another channel's head.
    // blk_held tells the queue that the head it shows is held, so that it
    // can show another channel's head (packer.sv).
    logic [3:0] page_hit;
    logic [3:0] channel_hit;
    logic [3:0] stage_listed;
    logic [7:0] stage_page    [4];

    // Registers of the later stages that the hold reads, declared here
    // ahead of their first use (Icarus binds no name declared after it)
    logic       normalise_valid_q;
    logic [3:0] normalise_channel_q;
    logic [7:0] normalise_page_q;
    logic       normalise_last_q;
    logic       write_valid_q;
    logic [3:0] write_channel_q;
    logic [7:0] write_page_q;
    logic       write_last_q;
    logic [7:0] exponent_page_q;
    logic       exponent_pending;
    logic       request_final_q;
    logic [7:0] request_final_page_q;

    // A last block that has left its slot stays on the pending-write list
    // in the normaliser, the write stage, the exponent buffer and the
    // request register, until its exponent words are accepted
    assign stage_listed     = {m0_valid & request_final_q, exponent_pending, write_valid_q & write_last_q, normalise_valid_q & normalise_last_q};
    assign stage_page[0]    = normalise_page_q;
    assign stage_page[1]    = write_page_q;
    assign stage_page[2]    = exponent_page_q;
    assign stage_page[3]    = request_final_page_q;
    logic [3:0] page_blocked_q;
    logic [3:0] head_new_q;
    logic [3:0][1:0] head_channel_q;
    logic [3:0] head_new;
    logic [3:0] own_channel [4];

    for (genvar l = 0; l < 4; l++) begin : lane_channel
        assign own_channel[l] = {2'(l), blk_channel[l]};
    end

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            page_hit[l] = pick_hit[l];
            for (int k = 0; k < SLOTS; k++) begin
                page_hit[l] = page_hit[l] | (slot_pend_q[k] & (slot_page_q[k] == blk_page[l]));
            end
            for (int t = 0; t < 4; t++) begin
                page_hit[l] = page_hit[l] | (stage_listed[t] & (stage_page[t] == blk_page[l]));
            end
            for (int c = 0; c < CHANNELS; c++) begin
                page_hit[l] = page_hit[l] | (channel_open_q[c] & (channel_page_q[c] == blk_page[l]) & (4'(c) != own_channel[l]));
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            page_blocked_q <= '0;
            head_new_q     <= '0;
            head_channel_q <= '0;
        end else begin
            page_blocked_q <= page_hit | channel_hit;
            head_new_q     <= ~blk_valid | blk_ready;
            head_channel_q <= blk_channel;
        end
    end

    // A merge candidate's block 0 waits while an older block of its channel
    // is between the pick and the write stage, because its exponent words
    // reload that channel's register. At the read sender the same wait
    // would stop the reads of every lane.
    always_comb begin
        for (int l = 0; l < 4; l++) begin
            channel_hit[l] = (normalise_valid_q & (normalise_channel_q == own_channel[l])) |
                             (write_valid_q & (write_channel_q == own_channel[l]));
            for (int k = 0; k < SLOTS; k++) begin
                channel_hit[l] = channel_hit[l] | (slot_busy[k] & (slot_channel_q[k] == own_channel[l]));
            end
            channel_hit[l] = channel_hit[l] & blk_candidate[l];
        end
    end

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            pick_hit[l]     = block_take & (pick_page_q == blk_page[l]) & (pick_last_q | (pick_first & (pick_channel_id != own_channel[l])));
            pick_hit[l]     = pick_hit[l] | (block_take & blk_candidate[l] & (pick_channel_id == own_channel[l]));
            head_new[l]     = head_new_q[l] | (blk_channel[l] != head_channel_q[l]);
            lane_blocked[l] = (blk_index[l] == 5'd0) & ~blk_abandon[l] & (page_blocked_q[l] | head_new[l] | pick_hit[l]);
            blk_held[l]     = blk_valid[l] & (blk_index[l] == 5'd0) & ~blk_abandon[l] & ~head_new[l] & (page_blocked_q[l] | pick_hit[l]);
        end
    end

    // ------------------------------------------------------------------------
    // Read sender
    // ------------------------------------------------------------------------

    // Slots send their reads in pick order: words 28 and 29 then the old
    // mantissa word for block 0 of a merged page, the old word alone for
    // other merged blocks, nothing for direct blocks. A pass that ends by
    // block 15 leaves word 29 as stored, so it neither reads nor writes it.
    logic [SLOT_BITS-1:0] send_ptr_q;
    logic [SLOTS-1:0]     send_select_q;
    logic [1:0]           send_count_q;
    logic                 send_live;
    logic                 send_merged;
    logic                 send_wide;
    logic                 send_first;
    logic [3:0]           send_channel;
    logic [7:0]           send_page;
    logic [8:0]           send_base;
    logic [4:0]           send_index;
    logic [1:0]           send_total;
    logic [1:0]           send_remaining;
    logic [1:0]           send_position;
    logic [1:0]           next_position;
    logic                 send_hazard;
    logic                 exponent_wait;
    logic [1:0]           offer_count;
    logic                 send_done;

    logic [2:0] write_bank_q;

    // A direct block at the pointer sends nothing, so the slot after it is
    // served in the same cycle
    logic [SLOTS-1:0]     after_select;
    logic                 pointer_live;
    logic                 pointer_merged;
    logic [3:0]           pointer_channel;
    logic                 after_live;
    logic                 after_merged;
    logic                 after_wide;
    logic [3:0]           after_channel;
    logic [7:0]           after_page;
    logic [4:0]           after_index;
    logic                 pointer_wide;
    logic [7:0]           pointer_page;
    logic [4:0]           pointer_index;
    logic                 send_skip;
    logic [SLOT_BITS-1:0] send_slot;

    assign after_select = {send_select_q[SLOTS-2:0], send_select_q[SLOTS-1]};

    always_comb begin
        pointer_live    = 1'b0;
        pointer_merged  = 1'b0;
        pointer_wide    = 1'b0;
        pointer_channel = '0;
        pointer_page    = '0;
        pointer_index   = '0;
        after_live      = 1'b0;
        after_merged    = 1'b0;
        after_wide      = 1'b0;
        after_channel   = '0;
        after_page      = '0;
        after_index     = '0;
        for (int k = 0; k < SLOTS; k++) begin
            pointer_live    = pointer_live | (send_select_q[k] & slot_occupied_q[k] & ~slot_passed_q[k]);
            pointer_merged  = pointer_merged | (send_select_q[k] & slot_merged_q[k]);
            pointer_wide    = pointer_wide | (send_select_q[k] & slot_wide_q[k]);
            pointer_channel = pointer_channel | (slot_channel_q[k] & {4{send_select_q[k]}});
            pointer_page    = pointer_page | (slot_page_q[k] & {8{send_select_q[k]}});
            pointer_index   = pointer_index | (slot_index_q[k] & {5{send_select_q[k]}});
            after_live      = after_live | (after_select[k] & slot_occupied_q[k] & ~slot_passed_q[k]);
            after_merged    = after_merged | (after_select[k] & slot_merged_q[k]);
            after_wide      = after_wide | (after_select[k] & slot_wide_q[k]);
            after_channel   = after_channel | (slot_channel_q[k] & {4{after_select[k]}});
            after_page      = after_page | (slot_page_q[k] & {8{after_select[k]}});
            after_index     = after_index | (slot_index_q[k] & {5{after_select[k]}});
        end
    end

    assign send_skip    = pointer_live & ~pointer_merged & after_live;
    assign send_live    = send_skip ? after_live : pointer_live;
    assign send_merged  = send_skip ? after_merged : pointer_merged;
    assign send_wide    = send_skip ? after_wide : pointer_wide;
    assign send_channel = send_skip ? after_channel : pointer_channel;
    assign send_page    = send_skip ? after_page : pointer_page;
    assign send_index   = send_skip ? after_index : pointer_index;
    assign send_slot    = send_skip ? next_slot(send_ptr_q) : send_ptr_q;

    assign send_base  = page_base(send_page[7:3]);
    assign send_first = send_index == 5'd0;

    always_comb begin
        if (!send_merged) begin
            send_total = 2'd0;
        end else if (send_first && send_wide) begin
            send_total = 2'd3;
        end else if (send_first) begin
            send_total = 2'd2;
        end else begin
            send_total = 2'd1;
        end
    end

    assign send_remaining = send_total - send_count_q;
    assign send_position  = (send_first && (send_wide || send_count_q == 2'd0)) ? send_count_q : 2'd2;
    assign next_position  = (send_position == 2'd0 && !send_wide) ? 2'd2 : send_position + 2'd1;

    // Words 28 and 29 are loaded into the channel's exponent register when
    // they return, so they are read only after every older block of the
    // channel has left the normaliser and the write stage. The hold at the
    // pick already keeps block 0 back until then, so this check is only a
    // guard. The exponent buffer holds its own copy of the register and does
    // not hold the reads back.
    always_comb begin
        send_hazard = 1'b0;
        for (int k = 0; k < SLOTS; k++) begin
            if (slot_busy[k] && slot_passed_q[k] && slot_channel_q[k] == send_channel) begin
                send_hazard = 1'b1;
            end
        end
        if (normalise_valid_q && normalise_channel_q == send_channel) begin
            send_hazard = 1'b1;
        end
        if (write_valid_q && write_channel_q == send_channel) begin
            send_hazard = 1'b1;
        end
        if (send_skip && pointer_channel == send_channel) begin
            send_hazard = 1'b1;
        end
    end

    assign exponent_wait = send_merged & send_first & (send_count_q == 2'd0) & send_hazard;

    always_comb begin
        if (!send_live || exponent_wait) begin
            offer_count = 2'd0;
        end else if (send_remaining > 2'd2) begin
            offer_count = 2'd2;
        end else begin
            offer_count = send_remaining;
        end
    end

    // Read request at a list position
    function automatic logic [8:0] read_address(input logic [8:0] base, input logic [4:0] index, input logic [1:0] position);
        logic [4:0] word;
        if (position == 2'd0) begin
            word = 5'd28;
        end else if (position == 2'd1) begin
            word = 5'd29;
        end else begin
            word = index;
        end
        return base + {4'd0, word};
    endfunction

    logic [8:0] offer0_addr;
    logic [8:0] offer1_addr;
    logic [4:0] offer0_tag;
    logic [4:0] offer1_tag;

    assign offer0_addr = read_address(send_base, send_index, send_position);
    assign offer1_addr = read_address(send_base, send_index, next_position);
    assign offer0_tag  = {send_position != 2'd2, send_slot};
    assign offer1_tag  = {next_position != 2'd2, send_slot};

    // ------------------------------------------------------------------------
    // Request ports
    // ------------------------------------------------------------------------

    logic                 request_free;
    logic [3:0]           outstanding_q;
    logic [1:0]           read_ports;
    logic [1:0]           read_budget;
    logic [1:0]           reads_sent;

    logic                 write_merged_q;
    logic                 write_wide_q;
    logic [8:0]           write_base_q;
    logic [4:0]           write_index_q;
    logic [63:0]          write_mantissa_q;
    logic                 write_leave;
    logic                 write_free;
    logic [111:0]         write_exponents;

    // Exponent words of the last page that left the write stage
    logic                 exponent_low_q;
    logic                 exponent_high_q;
    logic [2:0]           exponent_bank_q;
    logic [8:0]           exponent_base_q;
    logic [111:0]         exponent_words_q;
    logic                 exponent_both;
    logic                 mantissa_now;
    logic [1:0]           exponent_sent;
    logic                 exponent_done;
    logic                 exponent_capture;
    logic [63:0]          exponent_low_word;
    logic [63:0]          exponent_high_word;

    assign request_free       = ~m0_valid | m_ready;
    assign exponent_pending   = exponent_low_q | exponent_high_q;
    assign exponent_both      = exponent_low_q & exponent_high_q;
    assign exponent_low_word  = exponent_words_q[63:0];
    assign exponent_high_word = {16'd0, exponent_words_q[111:64]};

    // The write stage sends one mantissa word a cycle on port 0. The
    // exponent words of the page before it take the ports left free, after
    // the reads, which keep the merge slots moving. A last block leaves only
    // when the buffer can take its own words, and it waits while a word of
    // the page before still competes with reads.
    logic reads_offered;
    logic read_first;

    assign reads_offered    = (offer_count != 2'd0) & (read_budget != 2'd0);
    assign mantissa_now     = write_valid_q & ~(write_last_q & (exponent_both | (exponent_pending & reads_offered)));
    assign read_first       = mantissa_now & reads_offered & ~write_last_q;
    assign exponent_sent    = mantissa_now ? ((read_first | ~exponent_pending) ? 2'd0 : 2'd1) : 2'(exponent_low_q) + 2'(exponent_high_q);
    assign exponent_done    = exponent_sent == 2'(exponent_low_q) + 2'(exponent_high_q);
    assign exponent_capture = request_free & mantissa_now & write_last_q;
    assign write_leave      = request_free & mantissa_now;
    assign write_free       = ~write_valid_q | write_leave;

    always_comb begin
        read_ports = 2'd2 - 2'(mantissa_now) - exponent_sent;

        if (outstanding_q >= 4'(READ_LIMIT)) begin
            read_budget = 2'd0;
        end else if (outstanding_q == 4'(READ_LIMIT - 1)) begin
            read_budget = 2'd1;
        end else begin
            read_budget = 2'd2;
        end

        reads_sent = offer_count;
        if (read_ports < reads_sent) begin
            reads_sent = read_ports;
        end
        if (read_budget < reads_sent) begin
            reads_sent = read_budget;
        end
        if (!request_free) begin
            reads_sent = 2'd0;
        end
    end

    assign send_done = send_live & (send_remaining == reads_sent) & ~exponent_wait;

    // Exponent buffer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            exponent_low_q  <= 1'b0;
            exponent_high_q <= 1'b0;
            exponent_bank_q <= '0;
            exponent_base_q <= '0;
            exponent_page_q <= '0;
        end else if (exponent_capture) begin
            exponent_low_q  <= 1'b1;
            exponent_high_q <= write_wide_q;
            exponent_bank_q <= write_bank_q;
            exponent_base_q <= write_base_q;
            exponent_page_q <= write_page_q;
        end else if (request_free) begin
            if (exponent_sent == 2'd2) begin
                exponent_low_q  <= 1'b0;
                exponent_high_q <= 1'b0;
            end else if (exponent_sent == 2'd1 && exponent_low_q) begin
                exponent_low_q <= 1'b0;
            end else if (exponent_sent == 2'd1) begin
                exponent_high_q <= 1'b0;
            end
        end
    end

    logic exponent_clock;

    clk_gate exponent_gate (
        .clk      (clk),
        .enable   (exponent_capture),
        .scan_en  (scan_en),
        .gated_clk(exponent_clock)
    );

    always_ff @(posedge exponent_clock) begin
        exponent_words_q <= write_exponents;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m0_valid             <= 1'b0;
            m0_write             <= 1'b0;
            m0_bank              <= '0;
            m0_addr              <= '0;
            m0_tag               <= '0;
            m1_valid             <= 1'b0;
            m1_write             <= 1'b0;
            m1_bank              <= '0;
            m1_addr              <= '0;
            m1_tag               <= '0;
            request_final_q      <= 1'b0;
            request_final_page_q <= '0;
            outstanding_q        <= '0;
            send_ptr_q           <= '0;
            send_select_q        <= SLOTS'(1);
            send_count_q         <= '0;
        end else begin
            outstanding_q <= outstanding_q + 4'(reads_sent) - 4'(mr_valid);

            if (send_done && send_skip) begin
                send_ptr_q    <= next_slot(next_slot(send_ptr_q));
                send_select_q <= {after_select[SLOTS-2:0], after_select[SLOTS-1]};
                send_count_q  <= '0;
            end else if (send_done || send_skip) begin
                send_ptr_q    <= next_slot(send_ptr_q);
                send_select_q <= after_select;
                send_count_q  <= send_done ? 2'd0 : reads_sent;
            end else begin
                send_count_q <= send_count_q + reads_sent;
            end

            if (request_free) begin
                request_final_q      <= exponent_pending & exponent_done;
                request_final_page_q <= exponent_page_q;

                // Port 0
                if (mantissa_now) begin
                    m0_valid <= 1'b1;
                    m0_write <= 1'b1;
                    m0_bank  <= write_bank_q;
                    m0_addr  <= write_base_q + {4'd0, write_index_q};
                    m0_tag   <= '0;
                end else if (exponent_pending) begin
                    m0_valid <= 1'b1;
                    m0_write <= 1'b1;
                    m0_bank  <= exponent_bank_q;
                    m0_addr  <= exponent_base_q + (exponent_low_q ? 9'd28 : 9'd29);
                    m0_tag   <= '0;
                end else begin
                    m0_valid <= reads_sent != 2'd0;
                    m0_write <= 1'b0;
                    m0_bank  <= send_page[2:0];
                    m0_addr  <= offer0_addr;
                    m0_tag   <= offer0_tag;
                end

                // Port 1
                if ((mantissa_now && exponent_pending && !read_first) || (!mantissa_now && exponent_both)) begin
                    m1_valid <= 1'b1;
                    m1_write <= 1'b1;
                    m1_bank  <= exponent_bank_q;
                    m1_addr  <= exponent_base_q + ((mantissa_now && exponent_low_q) ? 9'd28 : 9'd29);
                    m1_tag   <= '0;
                end else if (mantissa_now || exponent_pending) begin
                    m1_valid <= reads_sent != 2'd0;
                    m1_write <= 1'b0;
                    m1_bank  <= send_page[2:0];
                    m1_addr  <= offer0_addr;
                    m1_tag   <= offer0_tag;
                end else begin
                    m1_valid <= reads_sent == 2'd2;
                    m1_write <= 1'b0;
                    m1_bank  <= send_page[2:0];
                    m1_addr  <= offer1_addr;
                    m1_tag   <= offer1_tag;
                end
            end
        end
    end

    logic request_clock;

    clk_gate request_gate (
        .clk      (clk),
        .enable   (request_free),
        .scan_en  (scan_en),
        .gated_clk(request_clock)
    );

    always_ff @(posedge request_clock) begin
        if (mantissa_now) begin
            m0_wdata <= write_mantissa_q;
        end else if (exponent_low_q) begin
            m0_wdata <= exponent_low_word;
        end else begin
            m0_wdata <= exponent_high_word;
        end
        if (mantissa_now && exponent_low_q) begin
            m1_wdata <= exponent_low_word;
        end else begin
            m1_wdata <= exponent_high_word;
        end
    end

    // ------------------------------------------------------------------------
    // Read return
    // ------------------------------------------------------------------------

    logic [SLOT_BITS-1:0] return_slot;
    logic                 return_exponent;
    logic [3:0]           return_channel;
    logic [4:0]           return_index;
    logic                 exponent_load;
    logic [111:0]         exponent_q [CHANNELS];
    logic [3:0]           old_exponent;
    logic                 load_low_q;
    logic                 load_high_q;
    logic [5:0]           old_shift_select;

    assign return_slot     = mr_tag[SLOT_BITS-1:0];
    assign return_exponent = mr_tag[4];
    assign return_channel  = slot_channel_q[return_slot];
    assign return_index    = slot_index_q[return_slot];
    assign exponent_load   = mr_valid & return_exponent;

    always_comb begin
        for (int e = 0; e < 6; e++) begin
            old_shift_select[e] = old_exponent == 4'(e);
        end
    end

    logic                 average_valid_q;
    logic [SLOT_BITS-1:0] average_slot_q;
    logic [5:0]           average_shift_q;
    logic [63:0]          average_old_q;
    logic [103:0]         averaged;

    // Merge reads return in request order, so a page's exponent words are in
    // its register before an old mantissa word needs them. Without word 29
    // the old word of block 0 returns in the cycle word 28 loads, and takes
    // nibble 0 from the load.
    logic old_bypass;

    assign old_bypass   = load_low_q & (average_slot_q == return_slot);
    assign old_exponent = old_bypass ? average_old_q[3:0] : exponent_q[return_channel][4*return_index +: 4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            average_valid_q <= 1'b0;
            average_slot_q  <= '0;
            average_shift_q <= '0;
        end else begin
            average_valid_q <= mr_valid & ~return_exponent;
            average_slot_q  <= return_slot;
            average_shift_q <= old_shift_select;
        end
    end

    always_ff @(posedge clk) begin
        average_old_q <= mr_data;
    end

    merge_average average_unit (
        .old_mantissas   (average_old_q),
        .old_shift_select(average_shift_q),
        .new_samples     (slot_samples[average_slot_q]),
        .averaged        (averaged)
    );

    // ------------------------------------------------------------------------
    // Normaliser
    // ------------------------------------------------------------------------

    logic [SLOT_BITS-1:0] head_q;
    logic [SLOTS-1:0]     head_select_q;
    logic [103:0]         head_samples;
    logic [3:0]           head_channel;
    logic [4:0]           head_index;
    logic [7:0]           head_page;
    logic                 head_last;
    logic                 head_merged;
    logic                 head_wide;
    logic                 head_ok;
    logic                 pop;
    logic                 normalise_free;
    logic                 normalise_advance;
    logic                 normalise_conflict;
    logic [5:0]           head_shift_select;

    logic [103:0]         normalise_samples_q;
    logic [5:0]           normalise_shift_q;
    logic [4:0]           normalise_index_q;
    logic                 normalise_merged_q;
    logic                 normalise_wide_q;
    logic [63:0]          normalise_mantissas;
    logic [3:0]           normalise_exponent;

    always_comb begin
        head_ok      = 1'b0;
        head_samples = '0;
        head_channel = '0;
        head_index   = '0;
        head_page    = '0;
        head_last    = 1'b0;
        head_merged  = 1'b0;
        head_wide    = 1'b0;
        for (int k = 0; k < SLOTS; k++) begin
            head_ok      = head_ok | (head_select_q[k] & slot_occupied_q[k] & slot_passed_q[k] & slot_ready_q[k]);
            head_samples = head_samples | (slot_samples[k] & {104{head_select_q[k]}});
            head_channel = head_channel | (slot_channel_q[k] & {4{head_select_q[k]}});
            head_index   = head_index | (slot_index_q[k] & {5{head_select_q[k]}});
            head_page    = head_page | (slot_page_q[k] & {8{head_select_q[k]}});
            head_last    = head_last | (head_select_q[k] & slot_last_q[k]);
            head_merged  = head_merged | (head_select_q[k] & slot_merged_q[k]);
            head_wide    = head_wide | (head_select_q[k] & slot_wide_q[k]);
        end
    end

    // A block writes its exponent nibble while it is in this stage. It waits
    // here while the write stage holds the last block of an older page of
    // its channel, whose final words still read the register.
    assign normalise_conflict = write_valid_q & write_last_q & (write_channel_q == normalise_channel_q);
    assign normalise_advance  = normalise_valid_q & write_free & ~normalise_conflict;
    assign normalise_free     = ~normalise_valid_q | normalise_advance;
    assign pop                = head_ok & normalise_free;

    merge_exponent exponent_unit (
        .samples     (head_samples),
        .shift_select(head_shift_select)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_q              <= '0;
            head_select_q       <= SLOTS'(1);
            normalise_valid_q   <= 1'b0;
            normalise_shift_q   <= '0;
            normalise_channel_q <= '0;
            normalise_index_q   <= '0;
            normalise_last_q    <= 1'b0;
            normalise_merged_q  <= 1'b0;
            normalise_wide_q    <= 1'b0;
            normalise_page_q    <= '0;
        end else begin
            if (pop) begin
                head_q              <= next_slot(head_q);
                head_select_q       <= {head_select_q[SLOTS-2:0], head_select_q[SLOTS-1]};
                normalise_valid_q   <= 1'b1;
                normalise_shift_q   <= head_shift_select;
                normalise_channel_q <= head_channel;
                normalise_index_q   <= head_index;
                normalise_last_q    <= head_last;
                normalise_merged_q  <= head_merged;
                normalise_wide_q    <= head_wide | ~head_merged;
                normalise_page_q    <= head_page;
            end else if (normalise_advance) begin
                normalise_valid_q <= 1'b0;
            end
        end
    end

    logic normalise_clock;

    clk_gate normalise_gate (
        .clk      (clk),
        .enable   (pop),
        .scan_en  (scan_en),
        .gated_clk(normalise_clock)
    );

    always_ff @(posedge normalise_clock) begin
        normalise_samples_q <= head_samples;
    end

    merge_round round_unit (
        .samples     (normalise_samples_q),
        .shift_select(normalise_shift_q),
        .mantissas   (normalise_mantissas)
    );

    always_comb begin
        normalise_exponent = '0;
        for (int e = 0; e < 6; e++) begin
            if (normalise_shift_q[e]) begin
                normalise_exponent = 4'(e);
            end
        end
    end

    // Write stage: one mantissa word a cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid_q   <= 1'b0;
            write_channel_q <= '0;
            write_bank_q    <= '0;
            write_base_q    <= '0;
            write_index_q   <= '0;
            write_last_q    <= 1'b0;
            write_merged_q  <= 1'b0;
            write_wide_q    <= 1'b0;
            write_page_q    <= '0;
        end else begin
            if (normalise_advance) begin
                write_valid_q   <= 1'b1;
                write_channel_q <= normalise_channel_q;
                write_bank_q    <= normalise_page_q[2:0];
                write_base_q    <= page_base(normalise_page_q[7:3]);
                write_index_q   <= normalise_index_q;
                write_last_q    <= normalise_last_q;
                write_merged_q  <= normalise_merged_q;
                write_wide_q    <= normalise_wide_q;
                write_page_q    <= normalise_page_q;
            end else if (write_leave) begin
                write_valid_q <= 1'b0;
            end
        end
    end

    logic write_clock;

    clk_gate write_gate (
        .clk      (clk),
        .enable   (normalise_advance),
        .scan_en  (scan_en),
        .gated_clk(write_clock)
    );

    always_ff @(posedge write_clock) begin
        write_mantissa_q <= normalise_mantissas;
    end

    // A direct page owns nibbles 0 to its last block and writes zero above.
    // A merged page keeps the stored nibbles above its last block.
    logic [111:0] channel_exponents;

    assign channel_exponents = exponent_q[write_channel_q];

    always_comb begin
        for (int b = 0; b < 28; b++) begin
            if (write_merged_q || 5'(b) <= write_index_q) begin
                write_exponents[4*b +: 4] = channel_exponents[4*b +: 4];
            end else begin
                write_exponents[4*b +: 4] = 4'd0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Exponent registers
    // ------------------------------------------------------------------------

    // A merged page loads the register from words 28 and 29 at block 0, and
    // each block then replaces its own nibble. The words load one cycle after
    // they return. The old word of block 0 can return in the cycle word 29
    // loads, and it only uses nibble 0.
    logic [3:0]           load_channel;
    logic [3:0]           load_nibble [28];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_low_q  <= 1'b0;
            load_high_q <= 1'b0;
        end else begin
            load_low_q  <= exponent_load & ~slot_word29_q[return_slot];
            load_high_q <= exponent_load & slot_word29_q[return_slot];
        end
    end

    // The slot of the returned word, one cycle later, is the averager's slot
    assign load_channel = slot_channel_q[average_slot_q];

    always_comb begin
        for (int b = 0; b < 16; b++) begin
            load_nibble[b] = average_old_q[4*b +: 4];
        end
        for (int b = 16; b < 28; b++) begin
            load_nibble[b] = average_old_q[4*(b-16) +: 4];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < CHANNELS; c++) begin
                exponent_q[c] <= '0;
            end
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                for (int b = 0; b < 28; b++) begin
                    if (normalise_valid_q && !normalise_conflict && normalise_channel_q == 4'(c) && normalise_index_q == 5'(b)) begin
                        exponent_q[c][4*b +: 4] <= normalise_exponent;
                    end else if (load_channel == 4'(c) && (b < 16 ? load_low_q : load_high_q)) begin
                        exponent_q[c][4*b +: 4] <= load_nibble[b];
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slot update
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_q          <= '0;
            slot_occupied_q <= '0;
            slot_passed_q   <= '0;
            slot_ready_q    <= '0;
            slot_pend_q     <= '0;
            slot_word29_q   <= '0;
            slot_last_q     <= '0;
            slot_merged_q   <= '0;
            slot_wide_q     <= '0;
            for (int k = 0; k < SLOTS; k++) begin
                slot_channel_q[k] <= '0;
                slot_index_q[k]   <= '0;
                slot_page_q[k]    <= '0;
            end
        end else begin
            if (block_take) begin
                tail_q <= tail_next;
            end
            for (int k = 0; k < SLOTS; k++) begin
                if (block_take && tail_q == SLOT_BITS'(k)) begin
                    slot_occupied_q[k] <= 1'b1;
                    slot_passed_q[k]   <= 1'b0;
                    slot_ready_q[k]    <= ~pick_merged;
                    slot_pend_q[k]     <= pick_last_q;
                    slot_word29_q[k]   <= 1'b0;
                    slot_last_q[k]     <= pick_last_q;
                    slot_merged_q[k]   <= pick_merged;
                    slot_wide_q[k]     <= pick_wide_q;
                    slot_channel_q[k]  <= pick_channel_id;
                    slot_index_q[k]    <= pick_index_q;
                    slot_page_q[k]     <= pick_page_q;
                end else begin
                    if ((send_skip && send_select_q[k]) || (send_done && (send_skip ? after_select[k] : send_select_q[k]))) begin
                        slot_passed_q[k] <= 1'b1;
                    end
                    if (exponent_load && return_slot == SLOT_BITS'(k)) begin
                        slot_word29_q[k] <= 1'b1;
                    end
                    if (average_valid_q && average_slot_q == SLOT_BITS'(k)) begin
                        slot_ready_q[k] <= 1'b1;
                    end
                    if (pop && head_select_q[k]) begin
                        slot_occupied_q[k] <= 1'b0;
                    end
                    if (pop && head_select_q[k]) begin
                        slot_pend_q[k] <= 1'b0;
                    end
                end
            end
        end
    end

    for (genvar k = 0; k < SLOTS; k++) begin : slot_data
        logic allocate;
        logic write;
        logic slot_clock;

        assign allocate = block_take & (tail_q == SLOT_BITS'(k));
        assign write    = allocate | (average_valid_q & (average_slot_q == SLOT_BITS'(k)));

        clk_gate slot_gate (
            .clk      (clk),
            .enable   (write),
            .scan_en  (scan_en),
            .gated_clk(slot_clock)
        );

        logic [103:0] samples_q;

        always_ff @(posedge slot_clock) begin
            samples_q <= allocate ? pick_samples_q : averaged;
        end

        assign slot_samples[k] = samples_q;
    end

    // ------------------------------------------------------------------------
    // Pending-write query
    // ------------------------------------------------------------------------

    always_comb begin
        pend_query_busy = 1'b0;
        for (int k = 0; k < SLOTS; k++) begin
            if (slot_pend_q[k] && slot_page_q[k] == pend_query_page) begin
                pend_query_busy = 1'b1;
            end
        end
        for (int t = 0; t < 4; t++) begin
            if (stage_listed[t] && stage_page[t] == pend_query_page) begin
                pend_query_busy = 1'b1;
            end
        end
    end

endmodule
