// ----------------------------------------------------------------------------
// bank_if.sv
// Issue and read registers around one SRAM bank
// ----------------------------------------------------------------------------

module bank_if (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        iss_valid,
    input  logic        iss_write,
    input  logic [8:0]  iss_addr,
    input  logic [63:0] iss_wdata,
    output logic [63:0] rd_data
);

    logic        enable_q;
    logic        write_q;
    logic [8:0]  addr_q;
    logic [63:0] wdata_q;
    logic [63:0] sram_rdata;

    // Issue register at the SRAM pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            write_q  <= 1'b0;
        end else begin
            enable_q <= iss_valid;
            write_q  <= iss_write;
        end
    end

    always_ff @(posedge clk) begin
        addr_q  <= iss_addr;
        wdata_q <= iss_wdata;
    end

    sram_512x64 memory (
        .clk   (clk),
        .enable(enable_q),
        .write (write_q),
        .addr  (addr_q),
        .wdata (wdata_q),
        .rdata (sram_rdata)
    );

    // Read register at the DOUT pins
    // It loads every cycle with no enable, so nothing sits between the macro
    // output and the flop. DOUT only changes after a read.
    always_ff @(posedge clk) begin
        rd_data <= sram_rdata;
    end

endmodule
