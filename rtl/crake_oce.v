// crake-oce top level

module crake_oce #(
    parameter TILE_ROWS = 4,
    parameter TILE_CHAINS = 8,
    parameter TOP_CHAINS = 24
) (
    input                                             clk,
    input                                             rst_n,

    input                                             in_valid,
    input  [127:0]                                    in_data,
    output                                            in_ready,

    output                                            out_valid,
    output [63:0]                                     out_data,
    input                                             out_ready,

    input                                             scan_en,
    input  [TILE_ROWS*4*TILE_CHAINS+TOP_CHAINS-1:0]   scan_in,
    output [TILE_ROWS*4*TILE_CHAINS+TOP_CHAINS-1:0]   scan_out
);

    localparam ROWS = TILE_ROWS;
    localparam TILE_SCAN = TILE_ROWS * 4 * TILE_CHAINS;

    // Register the reset at the west pins and pipe it four stages to the top logic. The
    // tiles get two stages here and two inside, so both levels leave reset on the same edge.
    reg rst_first_n;

    always @(posedge clk) begin
        rst_first_n <= rst_n;
    end

    wire ingress_rst_n;
    wire core_rst_n;
    wire egress_rst_n;

    crake_reset_pipe #(
        .STAGES (4)
    ) u_reset_ingress (
        .clk       (clk),
        .rst_n_in  (rst_first_n),
        .rst_n_out (ingress_rst_n)
    );

    crake_reset_pipe #(
        .STAGES (4)
    ) u_reset_core (
        .clk       (clk),
        .rst_n_in  (rst_first_n),
        .rst_n_out (core_rst_n)
    );

    crake_reset_pipe #(
        .STAGES (4)
    ) u_reset_egress (
        .clk       (clk),
        .rst_n_in  (rst_first_n),
        .rst_n_out (egress_rst_n)
    );

    // Ingress

    wire [7:0]        bank_write_enable;
    wire [7:0]        bank_write_address;
    wire [89:0]       bank_write_data;
    wire              pose_write;
    wire [7:0]        pose_write_address;
    wire [127:0]      pose_write_data;
    wire              pose_write_ready;
    wire [235:0]      config_sets;
    wire              id_write;
    wire [2:0]        id_slot;
    wire [1:0]        id_lane;
    wire [31:0]       id_value;
    wire [ROWS-1:0]   reserve_request;
    wire [ROWS-1:0]   reserve_grant;
    wire [2:0]        reserve_slot;
    wire [1:0]        reserve_last_lane;
    wire              reserve_frame;
    wire              reserve_config;
    wire [ROWS-1:0]   release_valid;
    wire [3*ROWS-1:0] release_slot;
    wire              free_valid;
    wire [2:0]        free_slot;

    crake_ingress #(
        .ROWS (ROWS)
    ) u_ingress (
        .clk               (clk),
        .rst_first_n       (rst_first_n),
        .rst_n             (ingress_rst_n),
        .in_valid          (in_valid),
        .in_data           (in_data),
        .in_ready          (in_ready),
        .bank_write        (bank_write_enable),
        .bank_address      (bank_write_address),
        .bank_data         (bank_write_data),
        .pose_write        (pose_write),
        .pose_address      (pose_write_address),
        .pose_data         (pose_write_data),
        .pose_write_ready  (pose_write_ready),
        .config_sets       (config_sets),
        .id_write          (id_write),
        .id_slot           (id_slot),
        .id_lane           (id_lane),
        .id_value          (id_value),
        .reserve_request   (reserve_request),
        .reserve_grant     (reserve_grant),
        .reserve_slot      (reserve_slot),
        .reserve_last_lane (reserve_last_lane),
        .reserve_frame     (reserve_frame),
        .reserve_config    (reserve_config),
        .release_valid     (release_valid),
        .release_slot      (release_slot),
        .free_valid        (free_valid),
        .free_slot         (free_slot)
    );

    // Pose buffers

    wire [ROWS-1:0]   pose_request;
    wire [ROWS-1:0]   pose_buffer;
    wire [8*ROWS-1:0] pose_address;
    wire [ROWS-1:0]   pose_grant;
    wire [ROWS-1:0]   pose_done;
    wire [127:0]      pose_data;

    crake_pose_store #(
        .ROWS (ROWS)
    ) u_pose_store (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .read_request  (pose_request),
        .read_buffer   (pose_buffer),
        .read_address  (pose_address),
        .read_grant    (pose_grant),
        .read_done     (pose_done),
        .read_data     (pose_data),
        .write_valid   (pose_write),
        .write_address (pose_write_address),
        .write_data    (pose_write_data),
        .write_ready   (pose_write_ready)
    );

    // Object banks and crossbar

    wire [ROWS-1:0]    read_valid;
    wire [ROWS-1:0]    read_frame;
    wire [8*ROWS-1:0]  read_address;
    wire [4*ROWS-1:0]  read_control;
    wire [3*ROWS-1:0]  read_slot;
    wire [7:0]         bank_enable;
    wire [7:0]         bank_write;
    wire [63:0]        bank_address;
    wire [719:0]       bank_read;
    wire [99*ROWS-1:0] box_bus;

    crake_object_store u_object_store (
        .clk          (clk),
        .bank_enable  (bank_enable),
        .bank_write   (bank_write),
        .bank_address (bank_address),
        .write_data   (bank_write_data),
        .read_data    (bank_read)
    );

    crake_crossbar #(
        .ROWS (ROWS)
    ) u_crossbar (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .read_valid    (read_valid),
        .read_frame    (read_frame),
        .read_address  (read_address),
        .read_control  (read_control),
        .write_enable  (bank_write_enable),
        .write_address (bank_write_address),
        .bank_enable   (bank_enable),
        .bank_write    (bank_write),
        .bank_address  (bank_address),
        .bank_read     (bank_read),
        .box_bus       (box_bus)
    );

    // Tile rows

    wire [4*ROWS-1:0]  tile_result_valid;
    wire [96*ROWS-1:0] tile_result_cost;
    wire [4*ROWS-1:0]  tile_result_collided;
    wire [16*ROWS-1:0] tile_result_step;
    wire [4*ROWS-1:0]  result_valid;
    wire [96*ROWS-1:0] result_cost;
    wire [4*ROWS-1:0]  result_collided;
    wire [16*ROWS-1:0] result_step;

    genvar g;
    genvar c;

    generate
        for (g = 0; g < ROWS; g = g + 1) begin : g_row
            wire [3:0]  load_valid;
            wire [1:0]  load_kind;
            wire        load_set;
            wire [63:0] load_data;
            wire [98:0] box_west;
            wire [98:0] box_east;
            wire [3:0]  row_load_valid;
            wire [1:0]  load_kind_west;
            wire [1:0]  load_kind_east;
            wire        load_set_west;
            wire        load_set_east;
            wire [63:0] load_data_west;
            wire [63:0] load_data_east;

            crake_row_sequencer u_sequencer (
                .clk               (clk),
                .rst_n             (core_rst_n),
                .reserve_request   (reserve_request[g]),
                .reserve_grant     (reserve_grant[g]),
                .reserve_slot      (reserve_slot),
                .reserve_last_lane (reserve_last_lane),
                .reserve_frame     (reserve_frame),
                .reserve_config    (reserve_config),
                .release_valid     (release_valid[g]),
                .release_slot      (release_slot[3 * g +: 3]),
                .free_valid        (free_valid),
                .free_slot         (free_slot),
                .config_sets       (config_sets),
                .pose_request      (pose_request[g]),
                .pose_buffer       (pose_buffer[g]),
                .pose_address      (pose_address[8 * g +: 8]),
                .pose_grant        (pose_grant[g]),
                .pose_done         (pose_done[g]),
                .pose_data         (pose_data),
                .box_read          (read_valid[g]),
                .box_frame         (read_frame[g]),
                .box_address       (read_address[8 * g +: 8]),
                .box_control       (read_control[4 * g +: 4]),
                .box_slot          (read_slot[3 * g +: 3]),
                .load_valid        (load_valid),
                .load_kind         (load_kind),
                .load_set          (load_set),
                .load_data         (load_data),
                .result_valid      (result_valid[4 * g +: 4])
            );

            crake_row_repeater u_repeater (
                .clk            (clk),
                .rst_n          (core_rst_n),
                .box_in         (box_bus[99 * g +: 99]),
                .load_valid_in  (load_valid),
                .load_kind_in   (load_kind),
                .load_set_in    (load_set),
                .load_data_in   (load_data),
                .box_west       (box_west),
                .box_east       (box_east),
                .load_valid_out (row_load_valid),
                .load_kind_west (load_kind_west),
                .load_kind_east (load_kind_east),
                .load_set_west  (load_set_west),
                .load_set_east  (load_set_east),
                .load_data_west (load_data_west),
                .load_data_east (load_data_east)
            );

            // Register the row's results in the central channel, the spare
            // cycle of the result path, so no wire runs from a tile to the
            // egress in one cycle
            crake_result_repeater u_result_repeater (
                .clk          (clk),
                .rst_n        (core_rst_n),
                .valid_in     (tile_result_valid[4 * g +: 4]),
                .cost_in      (tile_result_cost[96 * g +: 96]),
                .collided_in  (tile_result_collided[4 * g +: 4]),
                .step_in      (tile_result_step[16 * g +: 16]),
                .valid_out    (result_valid[4 * g +: 4]),
                .cost_out     (result_cost[96 * g +: 96]),
                .collided_out (result_collided[4 * g +: 4]),
                .step_out     (result_step[16 * g +: 16])
            );

            for (c = 0; c < 4; c = c + 1) begin : g_tile
                localparam T = 4 * g + c;

                wire [98:0] row_box = c < 2 ? box_west : box_east;
                wire [1:0]  row_load_kind = c < 2 ? load_kind_west : load_kind_east;
                wire        row_load_set = c < 2 ? load_set_west : load_set_east;
                wire [63:0] row_load_data = c < 2 ? load_data_west : load_data_east;

                wire tile_rst_n;

                crake_reset_pipe #(
                    .STAGES (2)
                ) u_reset_pipe (
                    .clk       (clk),
                    .rst_n_in  (rst_first_n),
                    .rst_n_out (tile_rst_n)
                );

                crake_tile u_tile (
                    .clk             (clk),
                    .rst_n           (tile_rst_n),
                    .scan_en         (scan_en),
                    .scan_in         (scan_in[T * TILE_CHAINS +: TILE_CHAINS]),
                    .scan_out        (scan_out[T * TILE_CHAINS +: TILE_CHAINS]),
                    .box_valid       (row_box[98]),
                    .box_first       (row_box[90]),
                    .box_last        (row_box[91]),
                    .box_step        (row_box[95:92]),
                    .box_pose_set    (row_box[96]),
                    .box_config_set  (row_box[97]),
                    .box_data        (row_box[89:0]),
                    .load_valid      (row_load_valid[c]),
                    .load_kind       (row_load_kind),
                    .load_set        (row_load_set),
                    .load_data       (row_load_data),
                    .result_valid    (tile_result_valid[T]),
                    .result_cost     (tile_result_cost[24 * T +: 24]),
                    .result_collided (tile_result_collided[T]),
                    .result_step     (tile_result_step[4 * T +: 4])
                );
            end
        end
    endgenerate

    // Egress

    crake_egress #(
        .ROWS (ROWS)
    ) u_egress (
        .clk             (clk),
        .rst_first_n     (rst_first_n),
        .rst_n           (egress_rst_n),
        .result_valid    (result_valid),
        .result_cost     (result_cost),
        .result_collided (result_collided),
        .result_step     (result_step),
        .row_slot        (read_slot),
        .id_write        (id_write),
        .id_slot         (id_slot),
        .id_lane         (id_lane),
        .id_value        (id_value),
        .out_valid       (out_valid),
        .out_data        (out_data),
        .out_ready       (out_ready),
        .free_valid      (free_valid),
        .free_slot       (free_slot)
    );

    // The top's own chains are stitched in layout, so the RTL leaves them open.
    assign scan_out[TILE_SCAN +: TOP_CHAINS] = {TOP_CHAINS{1'b0}};

    /* verilator lint_off UNUSEDSIGNAL */
    wire [TOP_CHAINS-1:0] scan_unused = scan_in[TILE_SCAN +: TOP_CHAINS];
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
