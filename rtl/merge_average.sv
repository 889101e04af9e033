// ----------------------------------------------------------------------------
// merge_average.sv
// Unpack a stored block and average it with new samples
// ----------------------------------------------------------------------------

module merge_average (
    input  logic [63:0]  old_mantissas,
    input  logic [5:0]   old_shift_select,
    input  logic [103:0] new_samples,
    output logic [103:0] averaged
);

    logic [12:0] widened;
    logic [12:0] unpacked;
    logic [13:0] sum;
    logic [13:0] addend;

    // A stored exponent above 5 selects no shift and unpacks to zero. The
    // normaliser never writes one.
    always_comb begin
        averaged = '0;
        for (int k = 0; k < 8; k++) begin
            widened  = {{5{old_mantissas[8*k+7]}}, old_mantissas[8*k +: 8]};
            unpacked = '0;
            for (int e = 0; e < 6; e++) begin
                unpacked = unpacked | ((widened << e) & {13{old_shift_select[e]}});
            end
            addend               = {new_samples[13*k+12], new_samples[13*k +: 13]};
            sum                  = {unpacked[12], unpacked} + addend + 14'd1;
            averaged[13*k +: 13] = 13'(sum >> 1);
        end
    end

endmodule
