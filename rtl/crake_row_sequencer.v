// Row sequencer

module crake_row_sequencer (
    input             clk,
    input             rst_n,

    output reg        reserve_request,
    input             reserve_grant,
    input  [2:0]      reserve_slot,
    input  [1:0]      reserve_last_lane,
    input             reserve_frame,
    input             reserve_config,

    output reg        release_valid,
    output [2:0]      release_slot,
    input             free_valid,
    input  [2:0]      free_slot,

    input  [235:0]    config_sets,

    output reg        pose_request,
    output reg        pose_buffer,
    output reg [7:0]  pose_address,
    input             pose_grant,
    input             pose_done,
    input  [127:0]    pose_data,

    output reg        box_read,
    output reg        box_frame,
    output reg [7:0]  box_address,
    output reg [3:0]  box_control,
    output reg [2:0]  box_slot,

    output reg [3:0]  load_valid,
    output reg [1:0]  load_kind,
    output reg        load_set,
    output reg [63:0] load_data,

    input  [3:0]      result_valid
);

    localparam [1:0] KIND_POSE = 2'd0;
    localparam [1:0] KIND_CONFIG_A = 2'd1;
    localparam [1:0] KIND_CONFIG_B = 2'd2;

    localparam [2:0] OP_CONFIG_A = 3'd0;
    localparam [2:0] OP_CONFIG_ON = 3'd1;
    localparam [2:0] OP_CONFIG_OFF = 3'd2;
    localparam [2:0] OP_POSE_0 = 3'd4;

    // A set may be loaded once the last box that used it is this many cycles old
    // (pose reads take three cycles from request to load register).
    localparam [3:0] POSE_AGE = 4'd7;
    localparam [3:0] CONFIG_AGE = 4'd10;

    // Results that arrive in a batch's first 32 cycles belong to the batch before it.
    localparam [5:0] SETTLE_CYCLES = 6'd32;

    // Running batch

    reg       run_active;
    reg [2:0] run_slot;
    reg       run_frame;
    reg [1:0] run_last_lane;
    reg       run_config_set;
    reg [3:0] walk_step;
    reg [5:0] walk_object;
    reg       pose_set;
    reg [3:0] loaded_step;
    reg [3:0] lane_ended;
    reg [5:0] run_age;
    reg [3:0] result_seen;

    // Reserved batch

    reg       next_valid;
    reg [2:0] next_slot;
    reg [1:0] next_last_lane;
    reg       next_frame;
    reg       next_config;
    reg       next_loaded;

    // Last two batches, for the reservation rule

    reg [2:0] last_slot;
    reg       last_freed;
    reg [2:0] before_slot;
    reg       before_freed;

    // Set ages

    reg [3:0] pose_age [0:1];
    reg [3:0] config_age [0:1];

    // Load engine

    reg       load_job_active;
    reg       load_job_preload;
    reg [2:0] load_job_op;
    reg [2:0] load_job_slot;
    reg [3:0] load_job_lanes;
    reg [3:0] load_job_step;
    reg       load_job_pose_set;
    reg       load_job_config_set;
    reg       load_job_config_index;
    reg       pose_wait;
    wire      load_job_done;

    // Lanes of the running and reserved batches, filled from lane 0

    wire [3:0] run_lanes = {run_last_lane == 2'd3, run_last_lane >= 2'd2, run_last_lane != 2'd0, 1'b1};
    wire [3:0] next_lanes = {next_last_lane == 2'd3, next_last_lane >= 2'd2, next_last_lane != 2'd0, 1'b1};

    // Walk decisions

    wire [3:0] lanes_done = lane_ended | ~run_lanes;
    wire       settled = run_age == SETTLE_CYCLES;
    wire       abort = run_active && settled && lanes_done == 4'hf;
    wire       pose_ready = loaded_step == walk_step;
    wire       emit = run_active && !abort && (walk_object != 6'd0 || pose_ready);
    wire       step_first = walk_object == 6'd0;
    wire       step_last = walk_object == 6'd63;
    wire       batch_end = emit && step_last && walk_step == 4'd15;
    wire       finish = batch_end || abort;
    wire       start = next_valid && next_loaded && (!run_active || finish);
    wire       emit_pose_set = step_first ? !pose_set : pose_set;

    // Box address register

    always @(posedge clk) begin
        if (!rst_n)
            box_read <= 1'b0;
        else
            box_read <= emit;
    end

    always @(posedge clk) begin
        box_frame <= run_frame;
        box_address <= {walk_step, walk_object[5:2]};
        box_control <= {run_config_set, emit_pose_set, step_last, step_first};
        box_slot <= run_slot;
    end

    // Walk steps and objects, and start the reserved batch

    always @(posedge clk) begin
        if (!rst_n) begin
            run_active <= 1'b0;
            run_config_set <= 1'b0;
            walk_step <= 4'd0;
            walk_object <= 6'd0;
            pose_set <= 1'b0;
            loaded_step <= 4'd0;
            lane_ended <= 4'd0;
            run_age <= 6'd0;
            result_seen <= 4'd0;
        end else begin
            result_seen <= result_valid;
            if (start) begin
                run_active <= 1'b1;
                run_config_set <= !run_config_set;
                walk_step <= 4'd0;
                walk_object <= 6'd0;
                loaded_step <= 4'd0;
                lane_ended <= 4'd0;
                run_age <= 6'd0;
            end else begin
                if (finish)
                    run_active <= 1'b0;
                if (emit) begin
                    walk_object <= walk_object + 6'd1;
                    if (step_last)
                        walk_step <= walk_step + 4'd1;
                end
                if (!settled)
                    run_age <= run_age + 6'd1;
                else
                    lane_ended <= lane_ended | result_seen;
                if (load_job_active && load_job_done && !load_job_preload)
                    loaded_step <= load_job_step;
            end
            if (emit)
                pose_set <= emit_pose_set;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            run_slot <= next_slot;
            run_frame <= next_frame;
            run_last_lane <= next_last_lane;
        end
    end

    // Release the frame and configuration after the last box

    always @(posedge clk) begin
        if (!rst_n)
            release_valid <= 1'b0;
        else
            release_valid <= finish;
    end

    // The box slot register holds the running slot, also in the cycle after the last box
    assign release_slot = box_slot;

    // Track when the last two batches have left the east port

    wire last_free_now = free_valid && free_slot == last_slot;

    always @(posedge clk) begin
        if (!rst_n) begin
            last_slot <= 3'd0;
            last_freed <= 1'b1;
            before_slot <= 3'd0;
            before_freed <= 1'b1;
        end else if (start) begin
            before_slot <= last_slot;
            before_freed <= last_freed || last_free_now;
            last_slot <= next_slot;
            last_freed <= 1'b0;
        end else begin
            if (last_free_now)
                last_freed <= 1'b1;
            if (free_valid && free_slot == before_slot)
                before_freed <= 1'b1;
        end
    end

    // Reserve at step 15 or when idle, once the batch before the running one is out

    wire reserve_window = !run_active || (walk_step == 4'd15 && !step_first);

    always @(posedge clk) begin
        if (!rst_n) begin
            reserve_request <= 1'b0;
            next_valid <= 1'b0;
            next_loaded <= 1'b0;
        end else begin
            if (reserve_grant) begin
                reserve_request <= 1'b0;
                next_valid <= 1'b1;
                next_loaded <= 1'b0;
            end else if (!reserve_request && !next_valid && before_freed && reserve_window) begin
                reserve_request <= 1'b1;
            end
            if (start)
                next_valid <= 1'b0;
            if (load_job_active && load_job_done && load_job_preload)
                next_loaded <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (reserve_grant) begin
            next_slot <= reserve_slot;
            next_last_lane <= reserve_last_lane;
            next_frame <= reserve_frame;
            next_config <= reserve_config;
        end
    end

    // Age each set from its last box

    genvar s;

    generate
        for (s = 0; s < 2; s = s + 1) begin : g_set
            always @(posedge clk) begin
                if (!rst_n) begin
                    pose_age[s] <= 4'hf;
                    config_age[s] <= 4'hf;
                end else begin
                    if (emit && emit_pose_set == s)
                        pose_age[s] <= 4'd0;
                    else if (pose_age[s] != 4'hf)
                        pose_age[s] <= pose_age[s] + 4'd1;
                    if (emit && run_config_set == s)
                        config_age[s] <= 4'd0;
                    else if (config_age[s] != 4'hf)
                        config_age[s] <= config_age[s] + 4'd1;
                end
            end
        end
    endgenerate

    // Load the next step's poses, or the reserved batch's configuration and step-0 poses

    wire        step_job = run_active && !abort && walk_step != 4'd15 && !step_first && pose_ready;
    wire        preload_job = next_valid && !next_loaded;
    wire [1:0]  load_job_lane = load_job_op[1:0];
    wire        load_job_pose = load_job_op[2];
    wire        lane_wanted = load_job_lanes[load_job_lane];
    wire        config_free = config_age[load_job_config_set] >= CONFIG_AGE;
    wire        pose_free = pose_age[load_job_pose_set] >= POSE_AGE;
    wire [117:0] config_word = load_job_config_index ? config_sets[235:118] : config_sets[117:0];

    reg advance;

    assign load_job_done = advance && load_job_pose && load_job_lane == 2'd3;

    always @* begin
        advance = 1'b0;
        if (load_job_pose)
            advance = !lane_wanted || pose_done;
        else if (load_job_op == OP_CONFIG_OFF)
            advance = 1'b1;
        else
            advance = config_free;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            load_job_active <= 1'b0;
            pose_request <= 1'b0;
            pose_wait <= 1'b0;
        end else begin
            if (!load_job_active) begin
                load_job_active <= step_job || preload_job;
            end else if (advance) begin
                if (load_job_done)
                    load_job_active <= 1'b0;
            end
            if (load_job_active && load_job_pose && lane_wanted && !pose_request && !pose_wait && pose_free)
                pose_request <= 1'b1;
            if (pose_grant) begin
                pose_request <= 1'b0;
                pose_wait <= 1'b1;
            end
            if (pose_done)
                pose_wait <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!load_job_active) begin
            load_job_preload <= !step_job;
            load_job_op <= step_job ? OP_POSE_0 : OP_CONFIG_A;
            load_job_slot <= step_job ? run_slot : next_slot;
            load_job_lanes <= step_job ? run_lanes & ~lane_ended : next_lanes;
            load_job_step <= step_job ? walk_step + 4'd1 : 4'd0;
            load_job_pose_set <= !pose_set;
            load_job_config_set <= !run_config_set;
            load_job_config_index <= next_config;
        end else if (advance) begin
            if (load_job_op == OP_CONFIG_ON && load_job_lanes == 4'hf)
                load_job_op <= OP_POSE_0;
            else if (load_job_op == OP_CONFIG_OFF)
                load_job_op <= OP_POSE_0;
            else
                load_job_op <= load_job_op + 3'd1;
        end
        if (load_job_active && load_job_pose && lane_wanted && !pose_request && !pose_wait && pose_free) begin
            pose_buffer <= load_job_step[0];
            pose_address <= {load_job_slot, load_job_lane, load_job_step[3:1]};
        end
    end

    // Load register

    always @(posedge clk) begin
        if (!rst_n) begin
            load_valid <= 4'd0;
        end else begin
            load_valid <= 4'd0;
            if (load_job_active && advance) begin
                if (load_job_op == OP_CONFIG_A)
                    load_valid <= 4'hf;
                else if (load_job_op == OP_CONFIG_ON)
                    load_valid <= load_job_lanes;
                else if (load_job_op == OP_CONFIG_OFF)
                    load_valid <= ~load_job_lanes;
                else if (lane_wanted)
                    load_valid <= 4'd1 << load_job_lane;
            end
        end
    end

    always @(posedge clk) begin
        if (load_job_pose) begin
            load_kind <= KIND_POSE;
            load_set <= load_job_pose_set;
            load_data <= load_job_step[0] ? pose_data[127:64] : pose_data[63:0];
        end else begin
            load_kind <= load_job_op == OP_CONFIG_A ? KIND_CONFIG_A : KIND_CONFIG_B;
            load_set <= load_job_config_set;
            if (load_job_op == OP_CONFIG_A)
                load_data <= {6'd0, config_word[57:0]};
            else
                load_data <= {3'd0, load_job_op == OP_CONFIG_ON, config_word[117:58]};
        end
    end

endmodule
