// ----------------------------------------------------------------------------
// clk_gate.sv
// Latch-based clock gate with scan enable
// ----------------------------------------------------------------------------

module clk_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic gated_clk
);

    sg13g2_slgcp_1 u_cell (
        .GATE (enable),
        .SCE  (scan_en),
        .CLK  (clk),
        .GCLK (gated_clk)
    );

endmodule
