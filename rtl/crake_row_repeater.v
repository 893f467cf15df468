// Row repeater

module crake_row_repeater (
    input             clk,
    input             rst_n,

    input  [98:0]     box_in,
    input  [3:0]      load_valid_in,
    input  [1:0]      load_kind_in,
    input             load_set_in,
    input  [63:0]     load_data_in,

    output reg [98:0] box_west,
    output reg [98:0] box_east,
    output reg [3:0]  load_valid_out,
    output reg [1:0]  load_kind_west,
    output reg [1:0]  load_kind_east,
    output reg        load_set_west,
    output reg        load_set_east,
    output reg [63:0] load_data_west,
    output reg [63:0] load_data_east
);

    // Valid bits

    always @(posedge clk) begin
        if (!rst_n) begin
            box_west[98] <= 1'b0;
            box_east[98] <= 1'b0;
            load_valid_out <= 4'd0;
        end else begin
            box_west[98] <= box_in[98];
            box_east[98] <= box_in[98];
            load_valid_out <= load_valid_in;
        end
    end

    // Box and load words, one copy for each side of the central channel.
    // Each copy drives only the two tiles on its side, so neither has to
    // reach across the channel and both outer tiles see half the load.

    always @(posedge clk) begin
        box_west[97:0] <= box_in[97:0];
        box_east[97:0] <= box_in[97:0];
        load_kind_west <= load_kind_in;
        load_kind_east <= load_kind_in;
        load_set_west <= load_set_in;
        load_set_east <= load_set_in;
        load_data_west <= load_data_in;
        load_data_east <= load_data_in;
    end

endmodule
