// Collision test tile

module crake_tile #(
    parameter TILE_CHAINS = 8
) (
    input                    clk,
    input                    rst_n,
    input                    scan_en,
    input  [TILE_CHAINS-1:0] scan_in,
    output [TILE_CHAINS-1:0] scan_out,

    input                    box_valid,
    input                    box_first,
    input                    box_last,
    input  [3:0]             box_step,
    input                    box_pose_set,
    input                    box_config_set,
    input  [89:0]            box_data,

    input                    load_valid,
    input  [1:0]             load_kind,
    input                    load_set,
    input  [63:0]            load_data,

    output                   result_valid,
    output [23:0]            result_cost,
    output                   result_collided,
    output [3:0]             result_step
);

    // Register the reset

    wire tile_rst_n;

    crake_reset_pipe #(
        .STAGES (2)
    ) u_reset_pipe (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .rst_n_out (tile_rst_n)
    );

    // Gate the clock of T1 to T11
    // Hold the gate open during reset, so every gated valid bit is cleared.
    wire pipe_busy;
    wire gated_clk;

    crake_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (pipe_busy || !tile_rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Hold the pose and configuration sets

    wire [127:0] pose_words;
    wire [115:0] config_a_words;
    wire [121:0] config_b_words;

    crake_tile_sets u_sets (
        .clk            (clk),
        .rst_n          (tile_rst_n),
        .load_valid     (load_valid),
        .load_kind      (load_kind),
        .load_set       (load_set),
        .load_data      (load_data),
        .pose_words     (pose_words),
        .config_a_words (config_a_words),
        .config_b_words (config_b_words)
    );

    // Run the separating-axis pipeline

    crake_tile_datapath u_datapath (
        .clk             (clk),
        .gated_clk       (gated_clk),
        .rst_n           (tile_rst_n),
        .box_valid       (box_valid),
        .box_first       (box_first),
        .box_last        (box_last),
        .box_step        (box_step),
        .box_pose_set    (box_pose_set),
        .box_config_set  (box_config_set),
        .box_data        (box_data),
        .pose_words      (pose_words),
        .config_a_words  (config_a_words),
        .config_b_words  (config_b_words),
        .busy            (pipe_busy),
        .result_valid    (result_valid),
        .result_cost     (result_cost),
        .result_collided (result_collided),
        .result_step     (result_step)
    );

    // Scan chains are stitched in layout, so the RTL leaves scan_in unread.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [TILE_CHAINS-1:0] scan_unused = scan_in;
    /* verilator lint_on UNUSEDSIGNAL */

    assign scan_out = {TILE_CHAINS{1'b0}};

endmodule
