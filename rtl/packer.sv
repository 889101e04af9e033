// ----------------------------------------------------------------------------
// packer.sv
// Eight-sample block assembly and block queue for one lane
// ----------------------------------------------------------------------------

module packer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         lane_clear,
    input  logic         capture_start,
    input  logic         scan_en,

    // Samples from the front end
    input  logic         smp_valid,
    input  logic [1:0]   smp_channel,
    input  logic [12:0]  smp_data,
    input  logic         smp_first,
    input  logic         smp_last,
    input  logic         smp_abandon,
    input  logic [7:0]   smp_page,
    input  logic         smp_candidate,
    input  logic         smp_wide,

    // Blocks to merge
    output logic         blk_valid,
    input  logic         blk_ready,
    output logic [1:0]   blk_channel,
    output logic [4:0]   blk_index,
    output logic         blk_last,
    output logic         blk_abandon,
    output logic [7:0]   blk_page,
    output logic         blk_candidate,
    output logic         blk_wide,
    output logic [103:0] blk_samples,
    output logic         blk_urgent,
    input  logic         blk_held,

    // Status increment
    output logic         lost_block
);

    localparam int QUEUE_DEPTH = 8;
    localparam int ENTRY_WIDTH = 123;

    // Capture start empties the lane like a lane reset
    logic flush;

    assign flush = lane_clear | capture_start;

    // ========================================================================
    // Channel state
    // ========================================================================

    logic [3:0]      page_open;
    logic [3:0][7:0] page_index;
    logic [3:0]      page_candidate;
    logic [3:0]      page_wide;
    logic [3:0][4:0] block_count;
    logic [3:0][2:0] fill_position;

    logic [3:0]      block_complete;
    logic [3:0]      block_complete_last;
    logic [3:0][2:0] block_complete_position;

    logic [3:0]      marker_waiting;
    logic [3:0][7:0] marker_page;
    logic [3:0]      marker_candidate;

    // Current sample
    logic       sample_accept;
    logic [2:0] sample_position;
    logic       sample_done;
    logic [4:0] sample_block;

    assign sample_accept = smp_valid & (smp_first | page_open[smp_channel]);
    assign sample_position = smp_first ? 3'd0 : fill_position[smp_channel];
    assign sample_done = (sample_position == 3'd7) | smp_last;
    assign sample_block = smp_first ? 5'd0 : block_count[smp_channel];

    // Move to the queue
    logic [3:0] move_request;
    logic [1:0] move_priority;
    logic [1:0] move_channel;
    logic       move_grant;
    logic       move_marker;
    logic [3:0] move_block;
    logic [3:0] move_marker_taken;
    logic       queue_full;

    // ========================================================================
    // Assembly registers, one gated clock per sample slot
    // ========================================================================

    logic [3:0][7:0]        slot_clock;
    logic [3:0][7:0][12:0]  assembly;

    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
        for (genvar position = 0; position < 8; position++) begin : g_slot
            clk_gate u_slot_gate (
                .clk       (clk),
                .enable    (sample_accept & (smp_channel == 2'(channel)) & (sample_position == 3'(position))),
                .scan_en   (scan_en),
                .gated_clk (slot_clock[channel][position])
            );

            logic [12:0] slot_data;

            always_ff @(posedge slot_clock[channel][position]) begin
                slot_data <= smp_data;
            end

            assign assembly[channel][position] = slot_data;
        end
    end

    // ========================================================================
    // Channel control
    // ========================================================================

    logic lost_now;

    // A waiting block is lost when its channel starts the next block before
    // the queue takes it. An abandon drops the waiting block without a count.
    // A waiting marker that is overwritten is counted as well.
    always_comb begin
        lost_now = 1'b0;
        if (sample_accept && !smp_abandon && block_complete[smp_channel] && !move_block[smp_channel]) begin
            lost_now = 1'b1;
        end
        if (smp_abandon && marker_waiting[smp_channel] && !move_marker_taken[smp_channel]) begin
            lost_now = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            page_open      <= '0;
            fill_position  <= '0;
            block_complete <= '0;
            marker_waiting <= '0;
            lost_block     <= 1'b0;
        end else if (flush) begin
            page_open      <= '0;
            fill_position  <= '0;
            block_complete <= '0;
            marker_waiting <= '0;
            lost_block     <= 1'b0;
        end else begin
            lost_block <= lost_now;
            for (int channel = 0; channel < 4; channel++) begin
                if (smp_abandon && (smp_channel == 2'(channel))) begin
                    marker_waiting[channel] <= 1'b1;
                end else if (move_marker_taken[channel]) begin
                    marker_waiting[channel] <= 1'b0;
                end

                if (sample_accept && (smp_channel == 2'(channel))) begin
                    block_complete[channel] <= sample_done;
                    fill_position[channel]  <= sample_done ? 3'd0 : sample_position + 3'd1;
                    page_open[channel]      <= ~smp_last;
                end else if (smp_abandon && (smp_channel == 2'(channel))) begin
                    block_complete[channel] <= 1'b0;
                    fill_position[channel]  <= 3'd0;
                    page_open[channel]      <= 1'b0;
                end else if (move_block[channel]) begin
                    block_complete[channel] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int channel = 0; channel < 4; channel++) begin
            if (smp_abandon && (smp_channel == 2'(channel))) begin
                marker_page[channel]      <= page_index[channel];
                marker_candidate[channel] <= page_candidate[channel];
            end

            if (smp_valid && smp_first && (smp_channel == 2'(channel))) begin
                page_index[channel]     <= smp_page;
                page_candidate[channel] <= smp_candidate;
                page_wide[channel]      <= smp_wide;
            end

            if (sample_accept && (smp_channel == 2'(channel))) begin
                block_count[channel] <= sample_block + 5'(sample_done);
            end

            if (sample_accept && sample_done && (smp_channel == 2'(channel))) begin
                block_complete_last[channel]     <= smp_last;
                block_complete_position[channel] <= sample_position;
            end
        end
    end

    // ========================================================================
    // Round-robin move into the block queue
    // ========================================================================

    // A marker always leaves ahead of its channel's block, since it closes
    // the page that was open before the block's page began
    assign move_request = marker_waiting | block_complete;

    always_comb begin
        move_grant = 1'b0;
        move_channel = move_priority;
        for (int offset = 3; offset >= 0; offset--) begin
            if (move_request[2'(move_priority + 2'(offset))]) begin
                move_grant = 1'b1;
                move_channel = 2'(move_priority + 2'(offset));
            end
        end
        move_grant = move_grant & ~queue_full;
    end

    assign move_marker = marker_waiting[move_channel];

    always_comb begin
        move_block = '0;
        move_marker_taken = '0;
        if (move_grant) begin
            move_block[move_channel] = ~move_marker;
            move_marker_taken[move_channel] = move_marker;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            move_priority <= 2'd0;
        end else if (flush) begin
            move_priority <= 2'd0;
        end else if (move_grant) begin
            move_priority <= move_channel + 2'd1;
        end
    end

    // Zero padding past the last sample of a short block
    logic [7:0][12:0]       move_assembly;
    logic [2:0]             move_position;
    logic [103:0]           move_samples;
    logic [ENTRY_WIDTH-1:0] move_entry;

    assign move_assembly = assembly[move_channel];
    assign move_position = block_complete_position[move_channel];

    always_comb begin
        for (int position = 0; position < 8; position++) begin
            if (3'(position) <= move_position) begin
                move_samples[13*position +: 13] = move_assembly[position];
            end else begin
                move_samples[13*position +: 13] = 13'd0;
            end
        end
    end

    always_comb begin
        if (move_marker) begin
            move_entry = {move_channel, 5'd0, 1'b1, 1'b1, marker_page[move_channel], marker_candidate[move_channel], 1'b1, move_samples};
        end else begin
            move_entry = {move_channel, block_count[move_channel] - 5'd1, block_complete_last[move_channel], 1'b0, page_index[move_channel], page_candidate[move_channel], page_wide[move_channel], move_samples};
        end
    end

    // ========================================================================
    // Block queue
    // ========================================================================

    // Eight entries, taken by the blocks and markers of any channel. An age
    // matrix over the entries keeps each channel's order and tells which
    // entry came first: when an entry is written, every entry then held is
    // marked older than it. Without a held head the queue shows its oldest
    // entry, in the order in which the entries came, as a FIFO would.
    logic [QUEUE_DEPTH-1:0]                  entry_clock;
    logic [QUEUE_DEPTH-1:0][ENTRY_WIDTH-1:0] entry;
    logic [QUEUE_DEPTH-1:0]                  entry_held;
    logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] entry_older;
    logic [2:0]                              write_slot;
    logic [2:0]                              shown_slot;
    logic                                    queue_pop;

    assign queue_full = &entry_held;
    assign queue_pop  = blk_valid & blk_ready;

    // The lowest free entry takes the next block
    always_comb begin
        write_slot = 3'd0;
        for (int index = QUEUE_DEPTH - 1; index >= 0; index--) begin
            if (!entry_held[index]) begin
                write_slot = 3'(index);
            end
        end
    end

    for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
        clk_gate u_entry_gate (
            .clk       (clk),
            .enable    (move_grant & (write_slot == 3'(index))),
            .scan_en   (scan_en),
            .gated_clk (entry_clock[index])
        );

        logic [ENTRY_WIDTH-1:0] entry_data;

        always_ff @(posedge entry_clock[index]) begin
            entry_data <= move_entry;
        end

        assign entry[index] = entry_data;
    end

    // entry_older[j][i]: entry j was written before entry i while both are held
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_held  <= '0;
        end else if (flush) begin
            entry_held  <= '0;
        end else begin
            for (int index = 0; index < QUEUE_DEPTH; index++) begin
                if (move_grant && write_slot == 3'(index)) begin
                    entry_held[index] <= 1'b1;
                end else if (queue_pop && shown_slot == 3'(index)) begin
                    entry_held[index] <= 1'b0;
                end
            end
        end
    end

    // One row a block, so that each row's index is a constant: Icarus takes
    // no variable index on the outer dimension of a packed array
    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_older
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_older[j] <= '0;
            end else if (!flush && move_grant) begin
                entry_older[j][write_slot] <= entry_held[j] & ~(queue_pop && shown_slot == 3'(j));
                // The written entry's own row is cleared, its diagonal too
                if (write_slot == 3'(j)) begin
                    entry_older[j] <= '0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Entry shown to merge
    // ------------------------------------------------------------------------

    // Merge holds block 0 of a page at the pick while the page's previous
    // pass is still being written (specification, section 8.1). The queue
    // then shows merge the head of another channel, so that one held page
    // does not stop the lane's other channels. A channel whose head merge
    // has reported held is marked and passed over while an unmarked head
    // may be shown; when none may, the marks are cleared and the oldest head
    // is shown again. A block 0 is never shown while an older block 0 of the
    // same page is in the queue, so that passes of one page on two channels
    // of the lane keep their order.
    //
    // The next entry is chosen a cycle ahead from the entries other than the
    // one shown, and registered, so that the choice adds no logic to merge's
    // page compare. It is shown after a pop, and after merge has reported
    // the shown head held if it is of another channel. Every older block 0
    // of the page in the queue, heads or not and the shown one among them,
    // keeps a block 0 from being shown. The marks are cleared when no
    // unmarked entry other than the shown one may be shown.
    logic [QUEUE_DEPTH-1:0][1:0] entry_channel;
    logic [QUEUE_DEPTH-1:0][7:0] entry_page;
    logic [QUEUE_DEPTH-1:0]      entry_first;
    logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] entry_same_page;
    logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] entry_same_channel;
    logic [QUEUE_DEPTH-1:0]      shown_onehot;
    logic [3:0]                  channel_mark;
    logic                        shown_valid_q;
    logic [1:0]                  shown_channel;
    logic                        next_eligible;
    logic                        next_found;
    logic [2:0]                  next_slot;
    logic [QUEUE_DEPTH-1:0]      entry_others;

    // Entry layout: channel 2, index 5, last 1, abandon 1, page 8, ...
    for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_fields
        assign entry_channel[index] = entry[index][ENTRY_WIDTH-1 -: 2];
        assign entry_page[index]    = entry[index][ENTRY_WIDTH-10 -: 8];
        assign entry_first[index]   = (entry[index][ENTRY_WIDTH-3 -: 5] == 5'd0) & ~entry[index][ENTRY_WIDTH-9];
        assign shown_onehot[index]  = shown_valid_q & (shown_slot == 3'(index));
    end

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_pair_column
        for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_pair
            assign entry_same_channel[j][i] = entry_older[j][i] & (entry_channel[j] == entry_channel[i]);
            assign entry_same_page[j][i]    = entry_older[j][i] & entry_first[j] & entry_first[i] &
                                              (entry_page[j] == entry_page[i]);
        end
    end

    // Oldest entry that may be shown, among the entries in held, and whether
    // an unmarked one may be shown
    function automatic logic [4:0] choose(input logic [QUEUE_DEPTH-1:0] held,
                                          input logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] older,
                                          input logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] same_channel,
                                          input logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] same_page,
                                          input logic [QUEUE_DEPTH-1:0] queued,
                                          input logic [QUEUE_DEPTH-1:0][1:0] channel,
                                          input logic [3:0] mark);
        logic [QUEUE_DEPTH-1:0] head;
        logic [QUEUE_DEPTH-1:0] shown_ok;
        logic [QUEUE_DEPTH-1:0] eligible;
        logic [QUEUE_DEPTH-1:0] set;
        logic [4:0]             result;
        // Flat copies: bit j * QUEUE_DEPTH + i is [j][i], since Icarus takes
        // no variable index on the outer dimension of a packed array
        logic [QUEUE_DEPTH*QUEUE_DEPTH-1:0] older_bits;
        logic [QUEUE_DEPTH*QUEUE_DEPTH-1:0] same_channel_bits;
        logic [QUEUE_DEPTH*QUEUE_DEPTH-1:0] same_page_bits;

        older_bits        = older;
        same_channel_bits = same_channel;
        same_page_bits    = same_page;
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            head[i] = held[i];
            for (int j = 0; j < QUEUE_DEPTH; j++) begin
                if (held[j] && same_channel_bits[j*QUEUE_DEPTH + i]) begin
                    head[i] = 1'b0;
                end
            end
        end
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            shown_ok[i] = head[i];
            for (int j = 0; j < QUEUE_DEPTH; j++) begin
                if (queued[j] && same_page_bits[j*QUEUE_DEPTH + i]) begin
                    shown_ok[i] = 1'b0;
                end
            end
            eligible[i] = shown_ok[i] & ~mark[channel[i]];
        end
        set = |eligible ? eligible : shown_ok;

        result = {|eligible, 4'd0};
        for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
            logic older_in_set;
            older_in_set = 1'b0;
            for (int j = 0; j < QUEUE_DEPTH; j++) begin
                older_in_set = older_in_set | (set[j] & older_bits[j*QUEUE_DEPTH + i]);
            end
            if (set[i] && !older_in_set) begin
                result = {|eligible, 1'b1, 3'(i)};
            end
        end
        return result;
    endfunction

    assign entry_others = entry_held & ~shown_onehot;
    assign {next_eligible, next_found, next_slot} = choose(entry_others, entry_older, entry_same_channel, entry_same_page,
                                                           entry_held, entry_channel, channel_mark);

    assign shown_channel = entry_channel[shown_slot];
    assign blk_valid     = shown_valid_q;

    // After a pop that leaves only a block 0 behind the same-page rule, no
    // entry is shown for a cycle, and the choice is made again without it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shown_valid_q <= 1'b0;
            shown_slot    <= 3'd0;
        end else if (flush) begin
            shown_valid_q <= 1'b0;
            shown_slot    <= 3'd0;
        end else if (!shown_valid_q || queue_pop) begin
            if (next_found) begin
                shown_valid_q <= 1'b1;
                shown_slot    <= next_slot;
            end else if (!(|entry_others)) begin
                shown_valid_q <= move_grant;
                shown_slot    <= write_slot;
            end else begin
                shown_valid_q <= 1'b0;
            end
        end else if (blk_held && next_found && entry_channel[next_slot] != shown_channel) begin
            shown_slot <= next_slot;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            channel_mark <= '0;
        end else if (flush || !next_eligible) begin
            channel_mark <= '0;
        end else begin
            for (int c = 0; c < 4; c++) begin
                if (queue_pop && shown_channel == 2'(c)) begin
                    channel_mark[c] <= 1'b0;
                end else if (blk_held && shown_channel == 2'(c)) begin
                    channel_mark[c] <= 1'b1;
                end
            end
        end
    end

    // A full queue with a completed block or marker still waiting, which is
    // lost when its channel's next sample arrives
    assign blk_urgent = queue_full & |move_request;
    assign {blk_channel, blk_index, blk_last, blk_abandon, blk_page, blk_candidate, blk_wide, blk_samples} = entry[shown_slot];

endmodule
