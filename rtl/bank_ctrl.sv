// ----------------------------------------------------------------------------
// bank_ctrl.sv
// Reorder buffer, bank issue and tagged read return
// ----------------------------------------------------------------------------

module bank_ctrl #(
    parameter int DEPTH = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Merge requests
    input  logic        m0_valid,
    input  logic        m0_write,
    input  logic [2:0]  m0_bank,
    input  logic [8:0]  m0_addr,
    input  logic [63:0] m0_wdata,
    input  logic [4:0]  m0_tag,
    input  logic        m1_valid,
    input  logic        m1_write,
    input  logic [2:0]  m1_bank,
    input  logic [8:0]  m1_addr,
    input  logic [63:0] m1_wdata,
    input  logic [4:0]  m1_tag,
    output logic        m_ready,

    // Host reads
    input  logic        h_valid,
    output logic        h_ready,
    input  logic [2:0]  h_bank,
    input  logic [8:0]  h_addr,
    input  logic [4:0]  h_tag,

    // Read returns
    output logic        mr_valid,
    output logic [4:0]  mr_tag,
    output logic [63:0] mr_data,
    output logic        hr_valid,
    output logic [4:0]  hr_tag,
    output logic [63:0] hr_data
);

    localparam int BANKS      = 8;
    localparam int PAIRS      = DEPTH * (DEPTH - 1) / 2;
    localparam int COUNT_BITS = $clog2(DEPTH + 1);
    localparam int TREE       = 1 << $clog2(DEPTH);

    // Whether two or more bits are set, as a balanced tree
    function automatic logic two_or_more(input logic [DEPTH-1:0] bits);
        logic [TREE-1:0] one;
        logic [TREE-1:0] two;
        one = TREE'(bits);
        two = '0;
        for (int width = TREE / 2; width >= 1; width = width / 2) begin
            for (int k = 0; k < width; k++) begin
                two[k] = two[2*k] | two[2*k+1] | (one[2*k] & one[2*k+1]);
                one[k] = one[2*k] | one[2*k+1];
            end
        end
        return two[0];
    endfunction

    // Position of the age bit of entries first < second
    function automatic int pair_index(input int first, input int second);
        return first * DEPTH - (first * (first + 1)) / 2 + (second - first - 1);
    endfunction

    // ------------------------------------------------------------------------
    // Entry storage
    // ------------------------------------------------------------------------

    logic [DEPTH-1:0] entry_valid_q;
    logic [DEPTH-1:0] entry_write_q;
    logic [DEPTH-1:0] entry_host_q;
    logic [BANKS-1:0] entry_bank_q  [DEPTH];
    logic [8:0]       entry_addr_q  [DEPTH];
    logic [4:0]       entry_tag_q   [DEPTH];
    logic [63:0]      entry_wdata_q [DEPTH];

    // wait_q[i][j]: entry i holds the same address as the older entry j
    logic [DEPTH-1:0] wait_q [DEPTH];

    // Bit of pair i < j is set when entry i entered before entry j
    logic [PAIRS-1:0] older_q;

    // ahead[i][j]: entry j entered before entry i
    logic [DEPTH-1:0] ahead     [DEPTH];
    logic [DEPTH-1:0] same_bank [DEPTH];

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            for (int j = 0; j < DEPTH; j++) begin
                if (i < j) begin
                    ahead[i][j] = ~older_q[pair_index(i, j)];
                end else if (i > j) begin
                    ahead[i][j] = older_q[pair_index(j, i)];
                end else begin
                    ahead[i][j] = 1'b0;
                end
                same_bank[i][j] = |(entry_bank_q[i] & entry_bank_q[j]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Issue selection
    // ------------------------------------------------------------------------

    logic [DEPTH-1:0] entry_ready;
    logic [DEPTH-1:0] merge_read;
    logic [DEPTH-1:0] host_read;
    logic [DEPTH-1:0] oldest_merge_read;
    logic [DEPTH-1:0] oldest_host_read;
    logic [DEPTH-1:0] eligible;
    logic [DEPTH-1:0] bank_claimed;
    logic [DEPTH-1:0] merge_pick;
    logic [DEPTH-1:0] host_pick;
    logic [DEPTH-1:0] write_pick;
    logic [DEPTH-1:0] write_first;
    logic [DEPTH-1:0] write_second;
    logic [DEPTH-1:0] issue;

    // Merge reads issue in age order among themselves, as host reads do, so
    // merge sees its read data in request order. A host read yields only to a
    // merge request that can issue in this cycle.
    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            entry_ready[i] = entry_valid_q[i] & ~|wait_q[i];
            merge_read[i]  = entry_valid_q[i] & ~entry_write_q[i] & ~entry_host_q[i];
            host_read[i]   = entry_valid_q[i] & entry_host_q[i];
        end

        for (int i = 0; i < DEPTH; i++) begin
            oldest_merge_read[i] = merge_read[i] & ~|(merge_read & ahead[i]);
            oldest_host_read[i]  = host_read[i] & ~|(host_read & ahead[i]);
            eligible[i]          = entry_ready[i] & ~entry_host_q[i] & (entry_write_q[i] | oldest_merge_read[i]);
        end

        for (int i = 0; i < DEPTH; i++) begin
            merge_pick[i]   = eligible[i] & ~|(eligible & ahead[i] & same_bank[i]);
            bank_claimed[i] = |(eligible & same_bank[i]);
            host_pick[i]    = oldest_host_read[i] & entry_ready[i] & ~bank_claimed[i];
            write_pick[i]   = merge_pick[i] & entry_write_q[i];
        end
    end

    // The two oldest picked writes issue, so two write data buses serve the
    // eight banks. Merge enters at most two requests a cycle.
    logic [DEPTH-1:0] older_write;
    logic [DEPTH-1:0] two_older_writes;

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            older_write[i]      = |(write_pick & ahead[i]);
            two_older_writes[i] = two_or_more(write_pick & ahead[i]);
            write_first[i]      = write_pick[i] & ~older_write[i];
            write_second[i]     = write_pick[i] & older_write[i] & ~two_older_writes[i];
            issue[i]            = (merge_pick[i] & ~entry_write_q[i]) | write_first[i] | write_second[i] | host_pick[i];
        end
    end

    // ------------------------------------------------------------------------
    // Entry ports
    // ------------------------------------------------------------------------

    // The entries that the next cycle's requests go into are chosen one
    // cycle ahead from the entries free now and not filled now, so the
    // search stays off the entry write path. An entry freed by an issue is
    // offered one cycle later.
    logic [DEPTH-1:0]      available;
    logic [DEPTH-1:0]      free_below;
    logic [DEPTH-1:0]      two_free_below;
    logic [DEPTH-1:0]      slot_a_q;
    logic [DEPTH-1:0]      slot_b_q;
    logic [COUNT_BITS-1:0] available_count;
    logic                  m_ready_q;
    logic                  three_free_q;
    logic                  four_free_q;
    logic [DEPTH-1:0]      new_entry;

    assign available       = ~entry_valid_q & ~new_entry;
    assign available_count = $countones(available);

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            free_below[i]     = 1'b0;
            two_free_below[i] = 1'b0;
            for (int j = 0; j < i; j++) begin
                free_below[i] = free_below[i] | available[j];
            end
        end
        for (int i = 0; i < DEPTH; i++) begin
            for (int j = 0; j < i; j++) begin
                two_free_below[i] = two_free_below[i] | (available[j] & free_below[j]);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_a_q     <= '0;
            slot_b_q     <= '0;
            m_ready_q    <= 1'b0;
            three_free_q <= 1'b0;
            four_free_q  <= 1'b0;
        end else begin
            slot_a_q     <= available & ~free_below;
            slot_b_q     <= available & free_below & ~two_free_below;
            m_ready_q    <= available_count >= COUNT_BITS'(2);
            three_free_q <= available_count >= COUNT_BITS'(3);
            four_free_q  <= available_count >= COUNT_BITS'(4);
        end
    end

    // Merge owns both ports when it has two requests, and m1 is only used
    // together with m0. The host read goes into the next free port, and only
    // while two entries stay free after it, so host reads can never hold
    // merge out of the buffer.
    logic merge_accept;
    logic merge_second;
    logic host_accept;

    assign m_ready      = m_ready_q;
    assign merge_accept = m_ready & m0_valid;
    assign merge_second = merge_accept & m1_valid;
    assign h_ready      = merge_accept ? (~m1_valid & four_free_q) : three_free_q;
    assign host_accept  = h_valid & h_ready;

    // New request A (older) and B
    logic       new_a_valid;
    logic       new_a_write;
    logic       new_a_host;
    logic [2:0] new_a_bank;
    logic [8:0] new_a_addr;
    logic [4:0] new_a_tag;
    logic       new_b_valid;
    logic       new_b_write;
    logic       new_b_host;
    logic [2:0] new_b_bank;
    logic [8:0] new_b_addr;
    logic [4:0] new_b_tag;

    assign new_a_valid = merge_accept | host_accept;
    assign new_a_write = merge_accept & m0_write;
    assign new_a_host  = ~merge_accept;
    assign new_a_bank  = merge_accept ? m0_bank : h_bank;
    assign new_a_addr  = merge_accept ? m0_addr : h_addr;
    assign new_a_tag   = merge_accept ? m0_tag : h_tag;

    assign new_b_valid = merge_second | (merge_accept & host_accept);
    assign new_b_write = merge_second & m1_write;
    assign new_b_host  = ~merge_second;
    assign new_b_bank  = merge_second ? m1_bank : h_bank;
    assign new_b_addr  = merge_second ? m1_addr : h_addr;
    assign new_b_tag   = merge_second ? m1_tag : h_tag;

    logic [DEPTH-1:0] alloc_a;
    logic [DEPTH-1:0] alloc_b;

    assign alloc_a   = slot_a_q & {DEPTH{new_a_valid}};
    assign alloc_b   = slot_b_q & {DEPTH{new_b_valid}};
    assign new_entry = alloc_a | alloc_b;

    // Address compare against every entry that stays, and B against A
    logic [DEPTH-1:0] match_a;
    logic [DEPTH-1:0] match_b;
    logic             match_pair;

    always_comb begin
        for (int j = 0; j < DEPTH; j++) begin
            match_a[j] = entry_valid_q[j] & ~issue[j] & entry_bank_q[j][new_a_bank] & (entry_addr_q[j] == new_a_addr);
            match_b[j] = entry_valid_q[j] & ~issue[j] & entry_bank_q[j][new_b_bank] & (entry_addr_q[j] == new_b_addr);
        end
    end

    assign match_pair = new_a_valid & (new_a_bank == new_b_bank) & (new_a_addr == new_b_addr);

    // ------------------------------------------------------------------------
    // Entry update
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid_q <= '0;
            entry_write_q <= '0;
            entry_host_q  <= '0;
            for (int i = 0; i < DEPTH; i++) begin
                entry_bank_q[i] <= '0;
                wait_q[i]       <= '0;
            end
        end else begin
            for (int i = 0; i < DEPTH; i++) begin
                if (alloc_a[i]) begin
                    entry_valid_q[i] <= 1'b1;
                    entry_write_q[i] <= new_a_write;
                    entry_host_q[i]  <= new_a_host;
                    entry_bank_q[i]  <= BANKS'(1) << new_a_bank;
                    wait_q[i]        <= match_a;
                end else if (alloc_b[i]) begin
                    entry_valid_q[i] <= 1'b1;
                    entry_write_q[i] <= new_b_write;
                    entry_host_q[i]  <= new_b_host;
                    entry_bank_q[i]  <= BANKS'(1) << new_b_bank;
                    wait_q[i]        <= match_b | (slot_a_q & {DEPTH{match_pair}});
                end else begin
                    entry_valid_q[i] <= entry_valid_q[i] & ~issue[i];
                    wait_q[i]        <= wait_q[i] & ~issue;
                end
            end
        end
    end

    // Entry payload loads on a gated clock, so it needs no hold mux
    for (genvar i = 0; i < DEPTH; i++) begin : payload
        logic        entry_clock;
        logic [8:0]  addr_q;
        logic [4:0]  tag_q;
        logic [63:0] wdata_q;

        clk_gate entry_gate (
            .clk      (clk),
            .enable   (new_entry[i]),
            .scan_en  (scan_en),
            .gated_clk(entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            addr_q  <= alloc_a[i] ? new_a_addr : new_b_addr;
            tag_q   <= alloc_a[i] ? new_a_tag : new_b_tag;
            wdata_q <= alloc_a[i] ? m0_wdata : m1_wdata;
        end

        assign entry_addr_q[i]  = addr_q;
        assign entry_tag_q[i]   = tag_q;
        assign entry_wdata_q[i] = wdata_q;
    end

    // Age order, with A older than B when both enter
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            older_q <= '0;
        end else begin
            for (int i = 0; i < DEPTH; i++) begin
                for (int j = i + 1; j < DEPTH; j++) begin
                    if (new_entry[i] && new_entry[j]) begin
                        older_q[pair_index(i, j)] <= alloc_a[i];
                    end else if (new_entry[j]) begin
                        older_q[pair_index(i, j)] <= 1'b1;
                    end else if (new_entry[i]) begin
                        older_q[pair_index(i, j)] <= 1'b0;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bank issue
    // ------------------------------------------------------------------------

    logic [BANKS-1:0] bank_iss_valid;
    logic [BANKS-1:0] bank_iss_write;
    logic [8:0]       bank_iss_addr  [BANKS];
    logic [63:0]      bank_iss_wdata [BANKS];
    logic [63:0]      bank_rd_data   [BANKS];

    // The pick is one-hot within a bank, so the entry fields are AND-OR
    // selected. Address and write flag follow the pick, which is known before
    // the write limit, and only the valid bit waits for the issue.
    logic [DEPTH-1:0] bank_pick   [BANKS];
    logic [DEPTH-1:0] bank_select [BANKS];
    logic [63:0]      first_wdata;
    logic [63:0]      second_wdata;
    logic [BANKS-1:0] first_bank;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            for (int i = 0; i < DEPTH; i++) begin
                bank_pick[b][i]   = (merge_pick[i] | host_pick[i]) & entry_bank_q[i][b];
                bank_select[b][i] = issue[i] & entry_bank_q[i][b];
            end
        end
    end

    always_comb begin
        first_wdata  = '0;
        second_wdata = '0;
        first_bank   = '0;
        for (int i = 0; i < DEPTH; i++) begin
            first_wdata  = first_wdata | (entry_wdata_q[i] & {64{write_first[i]}});
            second_wdata = second_wdata | (entry_wdata_q[i] & {64{write_second[i]}});
            first_bank   = first_bank | (entry_bank_q[i] & {BANKS{write_first[i]}});
        end
    end

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            bank_iss_valid[b] = 1'b0;
            bank_iss_write[b] = 1'b0;
            bank_iss_addr[b]  = '0;
            for (int i = 0; i < DEPTH; i++) begin
                bank_iss_valid[b] = bank_iss_valid[b] | bank_select[b][i];
                bank_iss_write[b] = bank_iss_write[b] | (bank_pick[b][i] & entry_write_q[i]);
                bank_iss_addr[b]  = bank_iss_addr[b] | (entry_addr_q[i] & {9{bank_pick[b][i]}});
            end
            bank_iss_wdata[b] = first_bank[b] ? first_wdata : second_wdata;
        end
    end

    for (genvar b = 0; b < BANKS; b++) begin : bank
        bank_if interface_unit (
            .clk      (clk),
            .rst_n    (rst_n),
            .iss_valid(bank_iss_valid[b]),
            .iss_write(bank_iss_write[b]),
            .iss_addr (bank_iss_addr[b]),
            .iss_wdata(bank_iss_wdata[b]),
            .rd_data  (bank_rd_data[b])
        );
    end

    // ------------------------------------------------------------------------
    // Read return
    // ------------------------------------------------------------------------

    // Stage 1 is the issue register, 2 the SRAM, 3 the read register, and the
    // output register behind the bank mux is stage 4.
    logic             merge_issue_valid;
    logic [4:0]       merge_issue_tag;
    logic [BANKS-1:0] merge_issue_bank;
    logic             host_issue_valid;
    logic [4:0]       host_issue_tag;
    logic [BANKS-1:0] host_issue_bank;

    logic [DEPTH-1:0] merge_read_issue;

    assign merge_read_issue = merge_pick & merge_read;

    always_comb begin
        merge_issue_valid = 1'b0;
        merge_issue_tag   = '0;
        merge_issue_bank  = '0;
        host_issue_valid  = 1'b0;
        host_issue_tag    = '0;
        host_issue_bank   = '0;
        for (int i = 0; i < DEPTH; i++) begin
            merge_issue_valid = merge_issue_valid | merge_read_issue[i];
            merge_issue_tag   = merge_issue_tag | (entry_tag_q[i] & {5{merge_read_issue[i]}});
            merge_issue_bank  = merge_issue_bank | (entry_bank_q[i] & {BANKS{merge_read_issue[i]}});
            host_issue_valid  = host_issue_valid | host_pick[i];
            host_issue_tag    = host_issue_tag | (entry_tag_q[i] & {5{host_pick[i]}});
            host_issue_bank   = host_issue_bank | (entry_bank_q[i] & {BANKS{host_pick[i]}});
        end
    end

    logic [2:0]       merge_stage_valid_q;
    logic [4:0]       merge_stage_tag_q  [3];
    logic [BANKS-1:0] merge_stage_bank_q [3];
    logic [2:0]       host_stage_valid_q;
    logic [4:0]       host_stage_tag_q   [3];
    logic [BANKS-1:0] host_stage_bank_q  [3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_stage_valid_q <= '0;
            host_stage_valid_q  <= '0;
            mr_valid            <= 1'b0;
            hr_valid            <= 1'b0;
        end else begin
            merge_stage_valid_q <= {merge_stage_valid_q[1:0], merge_issue_valid};
            host_stage_valid_q  <= {host_stage_valid_q[1:0], host_issue_valid};
            mr_valid            <= merge_stage_valid_q[2];
            hr_valid            <= host_stage_valid_q[2];
        end
    end

    always_ff @(posedge clk) begin
        merge_stage_tag_q[0]  <= merge_issue_tag;
        merge_stage_bank_q[0] <= merge_issue_bank;
        host_stage_tag_q[0]   <= host_issue_tag;
        host_stage_bank_q[0]  <= host_issue_bank;
        for (int s = 1; s < 3; s++) begin
            merge_stage_tag_q[s]  <= merge_stage_tag_q[s-1];
            merge_stage_bank_q[s] <= merge_stage_bank_q[s-1];
            host_stage_tag_q[s]   <= host_stage_tag_q[s-1];
            host_stage_bank_q[s]  <= host_stage_bank_q[s-1];
        end
    end

    // Bank mux
    logic [63:0] merge_return_data;
    logic [63:0] host_return_data;

    always_comb begin
        merge_return_data = '0;
        host_return_data  = '0;
        for (int b = 0; b < BANKS; b++) begin
            merge_return_data = merge_return_data | (bank_rd_data[b] & {64{merge_stage_bank_q[2][b]}});
            host_return_data  = host_return_data | (bank_rd_data[b] & {64{host_stage_bank_q[2][b]}});
        end
    end

    always_ff @(posedge clk) begin
        mr_tag  <= merge_stage_tag_q[2];
        mr_data <= merge_return_data;
        hr_tag  <= host_stage_tag_q[2];
        hr_data <= host_return_data;
    end

endmodule
