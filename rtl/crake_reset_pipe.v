// Reset pipeline

module crake_reset_pipe #(
    parameter STAGES = 2
) (
    input  clk,
    input  rst_n_in,
    output rst_n_out
);

    // Shift the reset through plain flops, no reset of their own
    reg [STAGES-1:0] stage;

    always @(posedge clk) begin : shift
        integer i;
        stage[0] <= rst_n_in;
        for (i = 1; i < STAGES; i = i + 1)
            stage[i] <= stage[i-1];
    end

    assign rst_n_out = stage[STAGES-1];

endmodule
