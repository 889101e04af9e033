// ----------------------------------------------------------------------------
// merge_exponent.sv
// Block exponent choice for eight 13-bit samples
// ----------------------------------------------------------------------------

module merge_exponent (
    input  logic [103:0] samples,
    output logic [5:0]   shift_select
);

    // needs[e]: some sample does not fit 8 bits after a shift of e - 1
    logic [5:1]  needs;
    logic [12:7] high_bits;
    logic [11:7] differ;

    always_comb begin
        needs = '0;
        for (int k = 0; k < 8; k++) begin
            high_bits = samples[13*k+7 +: 6];
            differ    = high_bits[11:7] ^ {5{high_bits[12]}};
            needs[1]  = needs[1] | (|differ[11:7]);
            needs[2]  = needs[2] | (|differ[11:8]);
            needs[3]  = needs[3] | (|differ[11:9]);
            needs[4]  = needs[4] | (|differ[11:10]);
            needs[5]  = needs[5] | differ[11];
        end
    end

    assign shift_select[0] = ~needs[1];
    assign shift_select[1] = needs[1] & ~needs[2];
    assign shift_select[2] = needs[2] & ~needs[3];
    assign shift_select[3] = needs[3] & ~needs[4];
    assign shift_select[4] = needs[4] & ~needs[5];
    assign shift_select[5] = needs[5];

endmodule
