// Object frame banks

module crake_object_store (
    input          clk,
    input  [7:0]   bank_enable,
    input  [7:0]   bank_write,
    input  [63:0]  bank_address,
    input  [89:0]  write_data,
    output [719:0] read_data
);

    genvar b;

    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            wire [127:0] bank_read;

            crake_sram_256x128 u_bank (
                .clk   (clk),
                .ce    (bank_enable[b]),
                .we    (bank_write[b]),
                .addr  (bank_address[8 * b +: 8]),
                .wdata ({38'd0, write_data}),
                .rdata (bank_read)
            );

            // A box fills bits 89:0 of its word, and the rest is written as zero.
            assign read_data[90 * b +: 90] = bank_read[89:0];

            /* verilator lint_off UNUSEDSIGNAL */
            wire [37:0] spare_bits = bank_read[127:90];
            /* verilator lint_on UNUSEDSIGNAL */
        end
    endgenerate

endmodule
