// Pose buffer wrapper

module crake_sram_256x64 (
    input          clk,
    input          ce,
    input          we,
    input  [7:0]   addr,
    input  [63:0]  wdata,
    output [63:0]  rdata
);

    fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
