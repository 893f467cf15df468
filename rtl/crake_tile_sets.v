// Tile pose and configuration sets

module crake_tile_sets (
    input              clk,
    input              rst_n,

    input              load_valid,
    input      [1:0]   load_kind,
    input              load_set,
    input      [63:0]  load_data,

    output     [127:0] pose_words,
    output     [115:0] config_a_words,
    output     [121:0] config_b_words
);

    localparam KIND_POSE = 2'd0;
    localparam KIND_CONFIG_A = 2'd1;
    localparam KIND_CONFIG_B = 2'd2;

    // Register the load word

    reg                load_input_valid;
    reg        [1:0]   load_input_kind;
    reg                load_input_set;
    reg        [63:0]  load_input_data;

    always @(posedge clk) begin
        if (!rst_n)
            load_input_valid <= 1'b0;
        else
            load_input_valid <= load_valid;
    end

    always @(posedge clk) begin
        load_input_kind <= load_kind;
        load_input_set <= load_set;
        load_input_data <= load_data;
    end

    // Write the addressed set

    genvar set;

    generate
        for (set = 0; set < 2; set = set + 1) begin : g_set
            reg [63:0] pose_word;
            reg [57:0] config_a_word;
            reg [60:0] config_b_word;

            wire selected = load_input_valid && load_input_set == set;

            always @(posedge clk) begin
                if (selected && load_input_kind == KIND_POSE)
                    pose_word <= load_input_data;
                if (selected && load_input_kind == KIND_CONFIG_A)
                    config_a_word <= load_input_data[57:0];
                if (selected && load_input_kind == KIND_CONFIG_B)
                    config_b_word <= load_input_data[60:0];
            end

            assign pose_words[64 * set +: 64] = pose_word;
            assign config_a_words[58 * set +: 58] = config_a_word;
            assign config_b_words[61 * set +: 61] = config_b_word;
        end
    endgenerate

endmodule
