// ----------------------------------------------------------------------------
// merge_round.sv
// Rounded, saturated 8-bit mantissas of one block
// ----------------------------------------------------------------------------

module merge_round (
    input  logic [103:0] samples,
    input  logic [5:0]   shift_select,
    output logic [63:0]  mantissas
);

    logic [12:0] sample;
    logic [7:0]  quotient;
    logic        round_up;

    // The shift is the block maximum, so every quotient fits 8 bits. Rounding
    // half up can only overflow at +127, where the result saturates.
    always_comb begin
        mantissas = '0;
        for (int k = 0; k < 8; k++) begin
            sample   = samples[13*k +: 13];
            quotient = sample[7:0] & {8{shift_select[0]}};
            round_up = 1'b0;
            for (int e = 1; e < 6; e++) begin
                quotient = quotient | (sample[e +: 8] & {8{shift_select[e]}});
                round_up = round_up | (sample[e-1] & shift_select[e]);
            end
            if (round_up && quotient != 8'h7f) begin
                mantissas[8*k +: 8] = quotient + 8'd1;
            end else begin
                mantissas[8*k +: 8] = quotient;
            end
        end
    end

endmodule
