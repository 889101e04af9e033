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

    logic [QUEUE_DEPTH-1:0]                  entry_clock;
    logic [QUEUE_DEPTH-1:0][ENTRY_WIDTH-1:0] entry;
    logic [2:0]                              write_pointer;
    logic [2:0]                              read_pointer;
    logic [3:0]                              queue_count;
    logic                                    queue_pop;

    assign queue_full = queue_count == 4'(QUEUE_DEPTH);
    assign queue_pop = blk_valid & blk_ready;

    for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
        clk_gate u_entry_gate (
            .clk       (clk),
            .enable    (move_grant & (write_pointer == 3'(index))),
            .scan_en   (scan_en),
            .gated_clk (entry_clock[index])
        );

        logic [ENTRY_WIDTH-1:0] entry_data;

        always_ff @(posedge entry_clock[index]) begin
            entry_data <= move_entry;
        end

        assign entry[index] = entry_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            queue_count   <= 4'd0;
        end else if (flush) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            queue_count   <= 4'd0;
        end else begin
            if (move_grant) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (queue_pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            queue_count <= queue_count + 4'(move_grant) - 4'(queue_pop);
        end
    end

    assign blk_valid = queue_count != 4'd0;

    // A full queue with a completed block or marker still waiting, which is
    // lost when its channel's next sample arrives
    assign blk_urgent = queue_full & |move_request;
    assign {blk_channel, blk_index, blk_last, blk_abandon, blk_page, blk_candidate, blk_wide, blk_samples} = entry[read_pointer];

endmodule
