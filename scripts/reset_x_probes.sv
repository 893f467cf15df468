// Reset probes of the RTL

module reset_x_probes #(
    parameter TILE_ROWS = 4
) (
    output [TILE_ROWS*4-1:0] result_valid,
    output [TILE_ROWS*4+2:0] resets
);

    assign resets[0] = reset_x_tb.dut.ingress_rst_n;
    assign resets[1] = reset_x_tb.dut.core_rst_n;
    assign resets[2] = reset_x_tb.dut.egress_rst_n;

    genvar g;
    genvar c;

    generate
        for (g = 0; g < TILE_ROWS; g = g + 1) begin : g_row_probe
            for (c = 0; c < 4; c = c + 1) begin : g_tile_probe
                assign result_valid[4 * g + c] = reset_x_tb.dut.g_row[g].g_tile[c].u_tile.result_valid;
                assign resets[3 + 4 * g + c] = reset_x_tb.dut.g_row[g].g_tile[c].u_tile.tile_rst_n;
            end
        end
    endgenerate

endmodule
