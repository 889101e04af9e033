// ----------------------------------------------------------------------------
// lane_fifo.sv
// Eight-pair asynchronous FIFO from lane clock to core
// ----------------------------------------------------------------------------

module lane_fifo (
    // Lane side
    input  logic        write_clk,
    input  logic        write_rst_n,
    input  logic        write_valid,
    input  logic [25:0] write_data,

    // Core side
    input  logic        read_clk,
    input  logic        read_rst_n,
    input  logic        read_clear,
    output logic        rd_valid,
    input  logic        rd_ready,
    output logic [25:0] rd_data,

    input  logic        scan_en
);

    localparam int DEPTH = 8;

    logic [25:0] storage [DEPTH];
    logic [DEPTH-1:0] entry_clock;
    logic [DEPTH-1:0] entry_enable;

    // The top bit of a binary count is the top bit of its Gray code, so each
    // pointer keeps it in the Gray register only
    logic [3:0] write_binary;
    logic [2:0] write_binary_low;
    logic [3:0] write_gray;
    logic [3:0] write_binary_next;
    logic [3:0] read_gray_synced;
    logic       full;
    logic       write_accept;

    logic [3:0] read_binary;
    logic [2:0] read_binary_low;
    logic [3:0] read_gray;
    logic [3:0] read_binary_next;
    logic [3:0] write_gray_synced;
    logic [3:0] write_binary_synced;
    logic       empty;
    logic       read_accept;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    // Full when the pointers differ only in the two top Gray bits
    assign full = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});
    assign write_accept = write_valid & ~full;
    assign write_binary      = {write_gray[3], write_binary_low};
    assign write_binary_next = write_binary + 4'd1;

    // Pointers are cleared by the core reset only, so the core never sees a
    // pointer step of more than one Gray bit. A lane reset stops writes
    // through write_valid, a lane-clock flop in lane_rx.
    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_binary_low <= 3'd0;
            write_gray       <= 4'd0;
        end else if (write_accept) begin
            write_binary_low <= write_binary_next[2:0];
            write_gray       <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // Storage, one gated clock per entry
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        assign entry_enable[entry] = write_accept & (write_binary[2:0] == 3'(entry));

        clk_gate u_entry_gate (
            .clk       (write_clk),
            .enable    (entry_enable[entry]),
            .scan_en   (scan_en),
            .gated_clk (entry_clock[entry])
        );

        logic [25:0] entry_data;

        always_ff @(posedge entry_clock[entry]) begin
            entry_data <= write_data;
        end

        assign storage[entry] = entry_data;
    end

    cdc_sync #(
        .WIDTH (4)
    ) u_read_pointer_sync (
        .clk      (write_clk),
        .rst_n    (write_rst_n),
        .data_in  (read_gray),
        .data_out (read_gray_synced)
    );

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    cdc_sync #(
        .WIDTH (4)
    ) u_write_pointer_sync (
        .clk      (read_clk),
        .rst_n    (read_rst_n),
        .data_in  (write_gray),
        .data_out (write_gray_synced)
    );

    assign write_binary_synced[3] = write_gray_synced[3];
    assign write_binary_synced[2] = write_binary_synced[3] ^ write_gray_synced[2];
    assign write_binary_synced[1] = write_binary_synced[2] ^ write_gray_synced[1];
    assign write_binary_synced[0] = write_binary_synced[1] ^ write_gray_synced[0];

    assign empty = (read_gray == write_gray_synced);
    assign rd_valid = ~empty & ~read_clear;
    assign read_accept = rd_valid & rd_ready;
    assign read_binary      = {read_gray[3], read_binary_low};
    assign read_binary_next = read_binary + 4'd1;

    // A lane clear drops every stored pair by moving the read pointer onto
    // the write pointer. Writes are stopped for the whole clear.
    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_binary_low <= 3'd0;
            read_gray       <= 4'd0;
        end else if (read_clear) begin
            read_binary_low <= write_binary_synced[2:0];
            read_gray       <= write_gray_synced;
        end else if (read_accept) begin
            read_binary_low <= read_binary_next[2:0];
            read_gray       <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    assign rd_data = storage[read_binary[2:0]];

endmodule
