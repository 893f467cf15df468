// Integrated clock gate model

module ICGx1_ASAP7_75t_L (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    // Hold the enable in a latch that is open while the clock is low
    reg enable_latch;

    /* verilator lint_off LATCH */
    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latch = ENA | SE;
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latch;

endmodule
