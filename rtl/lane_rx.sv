// ----------------------------------------------------------------------------
// lane_rx.sv
// DDR capture of one AFE lane into sample pairs
// ----------------------------------------------------------------------------

module lane_rx (
    input  logic        lane_clk,
    input  logic        lane_rst_n,
    input  logic [11:0] lane_data,
    input  logic        lane_frame,
    output logic        pair_valid,
    output logic [25:0] pair_data
);

    logic        lane_clock_inverted;
    logic [12:0] rise_capture;
    logic [12:0] fall_capture;

    // Falling-edge flops run on a local inverted clock, since the kit has no
    // negative-edge flop. The inverter is part of their clock path.
    assign lane_clock_inverted = ~lane_clk;

    // Capture at the pins
    always_ff @(posedge lane_clk) begin
        rise_capture <= {lane_frame, lane_data};
    end

    always_ff @(posedge lane_clock_inverted) begin
        fall_capture <= {lane_frame, lane_data};
    end

    // pair_valid is the FIFO's write enable. It has no asynchronous reset and
    // takes the lane reset at a lane clock edge, so that every write-pointer
    // flop of the FIFO sees the writes stop at the same edge. The first pair
    // after reset release is written one cycle after the release, when both
    // halves hold samples taken out of reset.
    always_ff @(posedge lane_clk) begin
        pair_valid <= lane_rst_n;
    end

    assign pair_data = {rise_capture, fall_capture};

endmodule
