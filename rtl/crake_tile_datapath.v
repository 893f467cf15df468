// Tile datapath

module crake_tile_datapath (
    input              clk,
    input              gated_clk,
    input              rst_n,

    input              box_valid,
    input              box_first,
    input              box_last,
    input      [3:0]   box_step,
    input              box_pose_set,
    input              box_config_set,
    input      [89:0]  box_data,

    input      [127:0] pose_words,
    input      [115:0] config_a_words,
    input      [121:0] config_b_words,

    output             busy,

    output reg         result_valid,
    output reg [23:0]  result_cost,
    output reg         result_collided,
    output reg [3:0]   result_step
);

    // Register the box (T0, ungated)

    reg                t0_valid;
    reg                t0_first;
    reg                t0_last;
    reg        [3:0]   t0_step;
    reg                t0_pose_set;
    reg                t0_config_set;
    reg signed [19:0]  t0_box_x;
    reg signed [19:0]  t0_box_y;
    reg signed [11:0]  t0_box_cos;
    reg signed [11:0]  t0_box_sin;
    reg        [10:0]  t0_box_length;
    reg        [10:0]  t0_box_width;
    reg        [2:0]   t0_box_class;
    reg                t0_box_present;

    always @(posedge clk) begin
        if (!rst_n)
            t0_valid <= 1'b0;
        else
            t0_valid <= box_valid;
    end

    always @(posedge clk) begin
        t0_first <= box_first;
        t0_last <= box_last;
        t0_step <= box_step;
        t0_pose_set <= box_pose_set;
        t0_config_set <= box_config_set;
        t0_box_x <= box_data[19:0];
        t0_box_y <= box_data[39:20];
        t0_box_cos <= box_data[51:40];
        t0_box_sin <= box_data[63:52];
        t0_box_length <= box_data[74:64];
        t0_box_width <= box_data[85:75];
        t0_box_class <= box_data[88:86];
        t0_box_present <= box_data[89];
    end

    // Read the pose set
    wire        [63:0] pose_word = t0_pose_set ? pose_words[127:64] : pose_words[63:0];
    wire signed [19:0] pose_x = pose_word[19:0];
    wire signed [19:0] pose_y = pose_word[39:20];
    wire signed [11:0] pose_cos = pose_word[51:40];
    wire signed [11:0] pose_sin = pose_word[63:52];

    // Take the centre offset
    wire signed [20:0] offset_x = t0_box_x - pose_x;
    wire signed [20:0] offset_y = t0_box_y - pose_y;

    // Split box headings at bit 6
    wire signed [5:0]  box_cos_high = t0_box_cos[11:6];
    wire signed [6:0]  box_cos_low = {1'b0, t0_box_cos[5:0]};
    wire signed [5:0]  box_sin_high = t0_box_sin[11:6];
    wire signed [6:0]  box_sin_low = {1'b0, t0_box_sin[5:0]};

    // Form rotation partials (T1)
    wire signed [18:0] rotation_cos_high = pose_cos * box_cos_high + pose_sin * box_sin_high;
    wire signed [18:0] rotation_cos_low = pose_cos * box_cos_low + pose_sin * box_sin_low;
    wire signed [18:0] rotation_sin_high = pose_cos * box_sin_high - pose_sin * box_cos_high;
    wire signed [18:0] rotation_sin_low = pose_cos * box_sin_low - pose_sin * box_cos_low;

    reg                t1_valid;
    reg                t1_start;
    reg                t1_last;
    reg        [3:0]   t1_step;
    reg                t1_config_set;
    reg signed [20:0]  t1_offset_x;
    reg signed [20:0]  t1_offset_y;
    reg signed [18:0]  t1_rotation_cos_high;
    reg signed [18:0]  t1_rotation_cos_low;
    reg signed [18:0]  t1_rotation_sin_high;
    reg signed [18:0]  t1_rotation_sin_low;
    reg signed [11:0]  t1_pose_cos;
    reg signed [11:0]  t1_pose_sin;
    reg signed [11:0]  t1_box_cos;
    reg signed [11:0]  t1_box_sin;
    reg        [10:0]  t1_box_length;
    reg        [10:0]  t1_box_width;
    reg        [2:0]   t1_box_class;
    reg                t1_box_present;

    always @(posedge gated_clk) begin
        if (!rst_n)
            t1_valid <= 1'b0;
        else
            t1_valid <= t0_valid;
    end

    always @(posedge gated_clk) begin
        t1_start <= t0_first && t0_step == 4'd0;
        t1_last <= t0_last;
        t1_step <= t0_step;
        t1_config_set <= t0_config_set;
        t1_offset_x <= offset_x;
        t1_offset_y <= offset_y;
        t1_rotation_cos_high <= rotation_cos_high;
        t1_rotation_cos_low <= rotation_cos_low;
        t1_rotation_sin_high <= rotation_sin_high;
        t1_rotation_sin_low <= rotation_sin_low;
        t1_pose_cos <= pose_cos;
        t1_pose_sin <= pose_sin;
        t1_box_cos <= t0_box_cos;
        t1_box_sin <= t0_box_sin;
        t1_box_length <= t0_box_length;
        t1_box_width <= t0_box_width;
        t1_box_class <= t0_box_class;
        t1_box_present <= t0_box_present;
    end

    // Sum the relative rotation (T2)
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [24:0] rotation_cos_sum = {t1_rotation_cos_high, 6'd0} + {{6{t1_rotation_cos_low[18]}}, t1_rotation_cos_low};
    wire signed [24:0] rotation_sin_sum = {t1_rotation_sin_high, 6'd0} + {{6{t1_rotation_sin_low[18]}}, t1_rotation_sin_low};
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [13:0] relative_cos = rotation_cos_sum[24:11];
    wire signed [13:0] relative_sin = rotation_sin_sum[24:11];
    wire        [12:0] absolute_cos = relative_cos[13] ? 13'd0 - relative_cos[12:0] : relative_cos[12:0];
    wire        [12:0] absolute_sin = relative_sin[13] ? 13'd0 - relative_sin[12:0] : relative_sin[12:0];

    // Split both headings at bit 6
    wire signed [5:0]  pose_cos_high = t1_pose_cos[11:6];
    wire signed [6:0]  pose_cos_low = {1'b0, t1_pose_cos[5:0]};
    wire signed [5:0]  pose_sin_high = t1_pose_sin[11:6];
    wire signed [6:0]  pose_sin_low = {1'b0, t1_pose_sin[5:0]};
    wire signed [5:0]  axis_cos_high = t1_box_cos[11:6];
    wire signed [6:0]  axis_cos_low = {1'b0, t1_box_cos[5:0]};
    wire signed [5:0]  axis_sin_high = t1_box_sin[11:6];
    wire signed [6:0]  axis_sin_low = {1'b0, t1_box_sin[5:0]};

    // Form projection partials (T2)
    wire signed [26:0] projection0_high = t1_offset_x * pose_cos_high + t1_offset_y * pose_sin_high;
    wire signed [27:0] projection0_low = t1_offset_x * pose_cos_low + t1_offset_y * pose_sin_low;
    wire signed [26:0] projection1_high = t1_offset_y * pose_cos_high - t1_offset_x * pose_sin_high;
    wire signed [27:0] projection1_low = t1_offset_y * pose_cos_low - t1_offset_x * pose_sin_low;
    wire signed [26:0] projection2_high = t1_offset_x * axis_cos_high + t1_offset_y * axis_sin_high;
    wire signed [27:0] projection2_low = t1_offset_x * axis_cos_low + t1_offset_y * axis_sin_low;
    wire signed [26:0] projection3_high = t1_offset_y * axis_cos_high - t1_offset_x * axis_sin_high;
    wire signed [27:0] projection3_low = t1_offset_y * axis_cos_low - t1_offset_x * axis_sin_low;

    reg                t2_valid;
    reg                t2_start;
    reg                t2_last;
    reg        [3:0]   t2_step;
    reg                t2_config_set;
    reg        [12:0]  t2_absolute_cos;
    reg        [12:0]  t2_absolute_sin;
    reg signed [26:0]  t2_projection0_high;
    reg signed [27:0]  t2_projection0_low;
    reg signed [26:0]  t2_projection1_high;
    reg signed [27:0]  t2_projection1_low;
    reg signed [26:0]  t2_projection2_high;
    reg signed [27:0]  t2_projection2_low;
    reg signed [26:0]  t2_projection3_high;
    reg signed [27:0]  t2_projection3_low;
    reg        [10:0]  t2_box_length;
    reg        [10:0]  t2_box_width;
    reg        [2:0]   t2_box_class;
    reg                t2_box_present;

    always @(posedge gated_clk) begin
        if (!rst_n)
            t2_valid <= 1'b0;
        else
            t2_valid <= t1_valid;
    end

    always @(posedge gated_clk) begin
        t2_start <= t1_start;
        t2_last <= t1_last;
        t2_step <= t1_step;
        t2_config_set <= t1_config_set;
        t2_absolute_cos <= absolute_cos;
        t2_absolute_sin <= absolute_sin;
        t2_projection0_high <= projection0_high;
        t2_projection0_low <= projection0_low;
        t2_projection1_high <= projection1_high;
        t2_projection1_low <= projection1_low;
        t2_projection2_high <= projection2_high;
        t2_projection2_low <= projection2_low;
        t2_projection3_high <= projection3_high;
        t2_projection3_low <= projection3_low;
        t2_box_length <= t1_box_length;
        t2_box_width <= t1_box_width;
        t2_box_class <= t1_box_class;
        t2_box_present <= t1_box_present;
    end

    // Sum the projections (T3)
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [32:0] projection0_sum = {t2_projection0_high, 6'd0} + {{5{t2_projection0_low[27]}}, t2_projection0_low};
    wire signed [32:0] projection1_sum = {t2_projection1_high, 6'd0} + {{5{t2_projection1_low[27]}}, t2_projection1_low};
    wire signed [32:0] projection2_sum = {t2_projection2_high, 6'd0} + {{5{t2_projection2_low[27]}}, t2_projection2_low};
    wire signed [32:0] projection3_sum = {t2_projection3_high, 6'd0} + {{5{t2_projection3_low[27]}}, t2_projection3_low};

    /* verilator lint_on UNUSEDSIGNAL */

    // Shift down and take magnitudes
    wire signed [21:0] projection0_floor = projection0_sum[32:11];
    wire signed [21:0] projection1_floor = projection1_sum[32:11];
    wire signed [21:0] projection2_floor = projection2_sum[32:11];
    wire signed [21:0] projection3_floor = projection3_sum[32:11];

    wire        [20:0] projection0 = projection0_floor[21] ? 21'd0 - projection0_floor[20:0] : projection0_floor[20:0];
    wire        [20:0] projection1 = projection1_floor[21] ? 21'd0 - projection1_floor[20:0] : projection1_floor[20:0];
    wire        [20:0] projection2 = projection2_floor[21] ? 21'd0 - projection2_floor[20:0] : projection2_floor[20:0];
    wire        [20:0] projection3 = projection3_floor[21] ? 21'd0 - projection3_floor[20:0] : projection3_floor[20:0];

    reg                t3_valid;
    reg                t3_start;
    reg                t3_last;
    reg        [3:0]   t3_step;
    reg                t3_config_set;
    reg        [12:0]  t3_absolute_cos;
    reg        [12:0]  t3_absolute_sin;
    reg        [20:0]  t3_projection0;
    reg        [20:0]  t3_projection1;
    reg        [20:0]  t3_projection2;
    reg        [20:0]  t3_projection3;
    reg        [10:0]  t3_box_length;
    reg        [10:0]  t3_box_width;
    reg        [2:0]   t3_box_class;
    reg                t3_box_present;

    always @(posedge gated_clk) begin
        if (!rst_n)
            t3_valid <= 1'b0;
        else
            t3_valid <= t2_valid;
    end

    always @(posedge gated_clk) begin
        t3_start <= t2_start;
        t3_last <= t2_last;
        t3_step <= t2_step;
        t3_config_set <= t2_config_set;
        t3_absolute_cos <= t2_absolute_cos;
        t3_absolute_sin <= t2_absolute_sin;
        t3_projection0 <= projection0;
        t3_projection1 <= projection1;
        t3_projection2 <= projection2;
        t3_projection3 <= projection3;
        t3_box_length <= t2_box_length;
        t3_box_width <= t2_box_width;
        t3_box_class <= t2_box_class;
        t3_box_present <= t2_box_present;
    end

    // Read the ego extents
    wire        [21:0] extent_radius = t3_config_set ? config_a_words[79:58] : config_a_words[21:0];
    wire        [10:0] ego_length_radius = extent_radius[10:0];
    wire        [10:0] ego_width_radius = extent_radius[21:11];

    // Split magnitudes at bit 6
    wire        [6:0]  cos_high = t3_absolute_cos[12:6];
    wire        [5:0]  cos_low = t3_absolute_cos[5:0];
    wire        [6:0]  sin_high = t3_absolute_sin[12:6];
    wire        [5:0]  sin_low = t3_absolute_sin[5:0];

    // Form radius partials (T4)
    wire        [17:0] radius0_high = t3_box_length * cos_high + t3_box_width * sin_high;
    wire        [17:0] radius0_low = t3_box_length * cos_low + t3_box_width * sin_low;
    wire        [17:0] radius1_high = t3_box_length * sin_high + t3_box_width * cos_high;
    wire        [17:0] radius1_low = t3_box_length * sin_low + t3_box_width * cos_low;
    wire        [17:0] radius2_high = ego_length_radius * cos_high + ego_width_radius * sin_high;
    wire        [17:0] radius2_low = ego_length_radius * cos_low + ego_width_radius * sin_low;
    wire        [17:0] radius3_high = ego_length_radius * sin_high + ego_width_radius * cos_high;
    wire        [17:0] radius3_low = ego_length_radius * sin_low + ego_width_radius * cos_low;

    reg                t4_valid;
    reg                t4_start;
    reg                t4_last;
    reg        [3:0]   t4_step;
    reg                t4_config_set;
    reg        [17:0]  t4_radius0_high;
    reg        [17:0]  t4_radius0_low;
    reg        [17:0]  t4_radius1_high;
    reg        [17:0]  t4_radius1_low;
    reg        [17:0]  t4_radius2_high;
    reg        [17:0]  t4_radius2_low;
    reg        [17:0]  t4_radius3_high;
    reg        [17:0]  t4_radius3_low;
    reg        [20:0]  t4_projection0;
    reg        [20:0]  t4_projection1;
    reg        [20:0]  t4_projection2;
    reg        [20:0]  t4_projection3;
    reg        [10:0]  t4_box_length;
    reg        [10:0]  t4_box_width;
    reg        [2:0]   t4_box_class;
    reg                t4_box_present;

    always @(posedge gated_clk) begin
        if (!rst_n)
            t4_valid <= 1'b0;
        else
            t4_valid <= t3_valid;
    end

    always @(posedge gated_clk) begin
        t4_start <= t3_start;
        t4_last <= t3_last;
        t4_step <= t3_step;
        t4_config_set <= t3_config_set;
        t4_radius0_high <= radius0_high;
        t4_radius0_low <= radius0_low;
        t4_radius1_high <= radius1_high;
        t4_radius1_low <= radius1_low;
        t4_radius2_high <= radius2_high;
        t4_radius2_low <= radius2_low;
        t4_radius3_high <= radius3_high;
        t4_radius3_low <= radius3_low;
        t4_projection0 <= t3_projection0;
        t4_projection1 <= t3_projection1;
        t4_projection2 <= t3_projection2;
        t4_projection3 <= t3_projection3;
        t4_box_length <= t3_box_length;
        t4_box_width <= t3_box_width;
        t4_box_class <= t3_box_class;
        t4_box_present <= t3_box_present;
    end

    // Sum the radii (T5)
    /* verilator lint_off UNUSEDSIGNAL */
    wire        [23:0] radius0_sum = {t4_radius0_high, 6'd0} + {6'd0, t4_radius0_low};
    wire        [23:0] radius1_sum = {t4_radius1_high, 6'd0} + {6'd0, t4_radius1_low};
    wire        [23:0] radius2_sum = {t4_radius2_high, 6'd0} + {6'd0, t4_radius2_low};
    wire        [23:0] radius3_sum = {t4_radius3_high, 6'd0} + {6'd0, t4_radius3_low};
    /* verilator lint_on UNUSEDSIGNAL */

    reg                t5_valid;
    reg                t5_start;
    reg                t5_last;
    reg        [3:0]   t5_step;
    reg                t5_config_set;
    reg        [12:0]  t5_radius0;
    reg        [12:0]  t5_radius1;
    reg        [12:0]  t5_radius2;
    reg        [12:0]  t5_radius3;
    reg        [20:0]  t5_projection0;
    reg        [20:0]  t5_projection1;
    reg        [20:0]  t5_projection2;
    reg        [20:0]  t5_projection3;
    reg        [10:0]  t5_box_length;
    reg        [10:0]  t5_box_width;
    reg        [2:0]   t5_box_class;
    reg                t5_box_present;

    always @(posedge gated_clk) begin
        if (!rst_n)
            t5_valid <= 1'b0;
        else
            t5_valid <= t4_valid;
    end

    always @(posedge gated_clk) begin
        t5_start <= t4_start;
        t5_last <= t4_last;
        t5_step <= t4_step;
        t5_config_set <= t4_config_set;
        t5_radius0 <= radius0_sum[23:11];
        t5_radius1 <= radius1_sum[23:11];
        t5_radius2 <= radius2_sum[23:11];
        t5_radius3 <= radius3_sum[23:11];
        t5_projection0 <= t4_projection0;
        t5_projection1 <= t4_projection1;
        t5_projection2 <= t4_projection2;
        t5_projection3 <= t4_projection3;
        t5_box_length <= t4_box_length;
        t5_box_width <= t4_box_width;
        t5_box_class <= t4_box_class;
        t5_box_present <= t4_box_present;
    end

    // Read the ego extents again
    wire        [21:0] extent_gap = t5_config_set ? config_a_words[79:58] : config_a_words[21:0];
    wire        [10:0] ego_length_gap = extent_gap[10:0];
    wire        [10:0] ego_width_gap = extent_gap[21:11];

    // Subtract extents and radii (T6)
    wire signed [21:0] gap0 = {1'b0, t5_projection0} - {11'd0, ego_length_gap} - {9'd0, t5_radius0};
    wire signed [21:0] gap1 = {1'b0, t5_projection1} - {11'd0, ego_width_gap} - {9'd0, t5_radius1};
    wire signed [21:0] gap2 = {1'b0, t5_projection2} - {11'd0, t5_box_length} - {9'd0, t5_radius2};
    wire signed [21:0] gap3 = {1'b0, t5_projection3} - {11'd0, t5_box_width} - {9'd0, t5_radius3};

    reg                t6_valid;
    reg                t6_start;
    reg                t6_last;
    reg        [3:0]   t6_step;
    reg                t6_config_set;
    reg signed [21:0]  t6_gap0;
    reg signed [21:0]  t6_gap1;
    reg signed [21:0]  t6_gap2;
    reg signed [21:0]  t6_gap3;
    reg        [2:0]   t6_box_class;
    reg                t6_box_present;

    always @(posedge gated_clk) begin
        if (!rst_n)
            t6_valid <= 1'b0;
        else
            t6_valid <= t5_valid;
    end

    always @(posedge gated_clk) begin
        t6_start <= t5_start;
        t6_last <= t5_last;
        t6_step <= t5_step;
        t6_config_set <= t5_config_set;
        t6_gap0 <= gap0;
        t6_gap1 <= gap1;
        t6_gap2 <= gap2;
        t6_gap3 <= gap3;
        t6_box_class <= t5_box_class;
        t6_box_present <= t5_box_present;
    end

    // Take the largest gap (T7)
    wire signed [21:0] margin_ego = t6_gap0 > t6_gap1 ? t6_gap0 : t6_gap1;
    wire signed [21:0] margin_box = t6_gap2 > t6_gap3 ? t6_gap2 : t6_gap3;
    wire signed [21:0] margin = margin_ego > margin_box ? margin_ego : margin_box;

    // Detect overlap on every axis
    wire               overlap0 = t6_gap0[21] || t6_gap0 == 22'd0;
    wire               overlap1 = t6_gap1[21] || t6_gap1 == 22'd0;
    wire               overlap2 = t6_gap2[21] || t6_gap2 == 22'd0;
    wire               overlap3 = t6_gap3[21] || t6_gap3 == 22'd0;

    reg                t7_valid;
    reg                t7_start;
    reg                t7_last;
    reg        [3:0]   t7_step;
    reg                t7_config_set;
    reg signed [21:0]  t7_margin;
    reg                t7_collision;
    reg        [2:0]   t7_box_class;
    reg                t7_box_present;

    always @(posedge gated_clk) begin
        if (!rst_n)
            t7_valid <= 1'b0;
        else
            t7_valid <= t6_valid;
    end

    always @(posedge gated_clk) begin
        t7_start <= t6_start;
        t7_last <= t6_last;
        t7_step <= t6_step;
        t7_config_set <= t6_config_set;
        t7_margin <= margin;
        t7_collision <= overlap0 && overlap1 && overlap2 && overlap3;
        t7_box_class <= t6_box_class;
        t7_box_present <= t6_box_present;
    end

    // Read the class radius
    wire       [35:0]  radii_a = t7_config_set ? config_a_words[115:80] : config_a_words[57:22];
    wire       [60:0]  config_b_word = t7_config_set ? config_b_words[121:61] : config_b_words[60:0];
    wire       [95:0]  class_radii = {config_b_word[59:0], radii_a};
    wire       [11:0]  class_radius = class_radii[12 * t7_box_class +: 12];

    // Compare margin with radius (T8)
    wire signed [22:0] shortfall = $signed({11'd0, class_radius}) - t7_margin;
    wire               shortfall_positive = !shortfall[22] && shortfall != 23'd0;
    wire               shortfall_saturates = !shortfall[22] && shortfall[21:12] != 10'd0;

    reg                t8_valid;
    reg                t8_start;
    reg                t8_last;
    reg        [3:0]   t8_step;
    reg                t8_lane_active;
    reg        [11:0]  t8_shortfall;
    reg                t8_saturate;
    reg                t8_collision;

    always @(posedge gated_clk) begin
        if (!rst_n)
            t8_valid <= 1'b0;
        else
            t8_valid <= t7_valid;
    end

    // Zero the shortfall of an absent or saturating box, so its square adds nothing
    always @(posedge gated_clk) begin
        t8_start <= t7_start;
        t8_last <= t7_last;
        t8_step <= t7_step;
        t8_lane_active <= config_b_word[60];
        t8_shortfall <= t7_box_present && shortfall_positive && !shortfall_saturates ? shortfall[11:0] : 12'd0;
        t8_saturate <= t7_box_present && shortfall_saturates;
        t8_collision <= t7_box_present && t7_collision;
    end

    // Form square partials (T9)

    reg                t9_valid;
    reg                t9_start;
    reg                t9_last;
    reg        [3:0]   t9_step;
    reg                t9_lane_active;
    reg        [17:0]  t9_square_high;
    reg        [17:0]  t9_square_low;
    reg                t9_saturate;
    reg                t9_collision;

    always @(posedge gated_clk) begin
        if (!rst_n)
            t9_valid <= 1'b0;
        else
            t9_valid <= t8_valid;
    end

    always @(posedge gated_clk) begin
        t9_start <= t8_start;
        t9_last <= t8_last;
        t9_step <= t8_step;
        t9_lane_active <= t8_lane_active;
        t9_square_high <= t8_shortfall * t8_shortfall[11:6];
        t9_square_low <= t8_shortfall * t8_shortfall[5:0];
        t9_saturate <= t8_saturate;
        t9_collision <= t8_collision;
    end

    // Sum the square (T10)

    reg                t10_valid;
    reg                t10_start;
    reg                t10_last;
    reg        [3:0]   t10_step;
    reg                t10_lane_active;
    reg        [23:0]  t10_square;
    reg                t10_saturate;
    reg                t10_collision;

    always @(posedge gated_clk) begin
        if (!rst_n)
            t10_valid <= 1'b0;
        else
            t10_valid <= t9_valid;
    end

    always @(posedge gated_clk) begin
        t10_start <= t9_start;
        t10_last <= t9_last;
        t10_step <= t9_step;
        t10_lane_active <= t9_lane_active;
        t10_square <= {t9_square_high, 6'd0} + {6'd0, t9_square_low};
        t10_saturate <= t9_saturate;
        t10_collision <= t9_collision;
    end

    // Accumulate cost and collision (T11)

    reg                t11_valid;
    reg                t11_live;
    reg                t11_finish;
    reg        [23:0]  t11_cost;
    reg                t11_collided;
    reg        [3:0]   t11_step;

    // Restart the record at the first box of step 0
    wire               trajectory_start = t10_valid && t10_start;
    wire               live = trajectory_start ? t10_lane_active : t11_live;
    wire               test = t10_valid && live;
    wire       [23:0]  cost_base = trajectory_start ? 24'd0 : t11_cost;
    wire               collided_base = !trajectory_start && t11_collided;
    wire       [24:0]  cost_sum = cost_base + t10_square;
    wire       [23:0]  cost_added = t10_saturate || cost_sum[24] ? 24'hffffff : cost_sum[23:0];
    wire               collided_added = collided_base || t10_collision;
    wire               finish = test && t10_last && (collided_added || t10_step == 4'd15);

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            t11_valid <= 1'b0;
            t11_live <= 1'b0;
        end else begin
            t11_valid <= t10_valid;
            t11_live <= live && !finish;
        end
    end

    always @(posedge gated_clk) begin
        t11_finish <= finish;
        t11_cost <= test ? cost_added : cost_base;
        t11_collided <= test ? collided_added : collided_base;
        t11_step <= t10_step;
    end

    // Register the result (ungated)
    always @(posedge clk) begin
        if (!rst_n)
            result_valid <= 1'b0;
        else
            result_valid <= t11_valid && t11_finish;
    end

    always @(posedge clk) begin
        result_cost <= t11_cost;
        result_collided <= t11_collided;
        result_step <= t11_step;
    end

    // Keep the gated stages clocked while any stage holds a test
    assign busy = t0_valid || t1_valid || t2_valid || t3_valid || t4_valid || t5_valid
               || t6_valid || t7_valid || t8_valid || t9_valid || t10_valid || t11_valid;

endmodule
