// Row result repeater

module crake_result_repeater (
    input             clk,
    input             rst_n,

    input  [3:0]      valid_in,
    input  [95:0]     cost_in,
    input  [3:0]      collided_in,
    input  [15:0]     step_in,

    output reg [3:0]  valid_out,
    output reg [95:0] cost_out,
    output reg [3:0]  collided_out,
    output reg [15:0] step_out
);

    // Valid bits

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_out <= 4'd0;
        end else begin
            valid_out <= valid_in;
        end
    end

    // Result fields

    always @(posedge clk) begin
        cost_out <= cost_in;
        collided_out <= collided_in;
        step_out <= step_in;
    end

endmodule
