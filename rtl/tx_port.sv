// ----------------------------------------------------------------------------
// tx_port.sv
// Latest announced transmit index and its valid flag
// ----------------------------------------------------------------------------

module tx_port (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       tx_valid,
    input  logic [3:0] tx_index,
    input  logic       capture_decode,
    output logic       tx_valid_flag,
    output logic [3:0] tx_latest
);

    // The flag is cleared by the decoded capture start, at the first edge
    // after its transfer. An announcement at that edge or later counts for
    // the new capture.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_valid_flag <= 1'b0;
            tx_latest     <= 4'd0;
        end else if (tx_valid) begin
            tx_valid_flag <= 1'b1;
            tx_latest     <= tx_index;
        end else if (capture_decode) begin
            tx_valid_flag <= 1'b0;
        end
    end

endmodule
