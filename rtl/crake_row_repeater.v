// Row repeater

module crake_row_repeater (
    input             clk,
    input             rst_n,

    input  [98:0]     box_in,
    input  [3:0]      load_valid_in,
    input  [1:0]      load_kind_in,
    input             load_set_in,
    input  [63:0]     load_data_in,

    output reg [98:0] box_out,
    output reg [3:0]  load_valid_out,
    output reg [1:0]  load_kind_out,
    output reg        load_set_out,
    output reg [63:0] load_data_out
);

    // Valid bits

    always @(posedge clk) begin
        if (!rst_n) begin
            box_out[98] <= 1'b0;
            load_valid_out <= 4'd0;
        end else begin
            box_out[98] <= box_in[98];
            load_valid_out <= load_valid_in;
        end
    end

    // Box and load words

    always @(posedge clk) begin
        box_out[97:0] <= box_in[97:0];
        load_kind_out <= load_kind_in;
        load_set_out <= load_set_in;
        load_data_out <= load_data_in;
    end

endmodule
