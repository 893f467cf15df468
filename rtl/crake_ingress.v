// West stream ingress

module crake_ingress #(
    parameter ROWS = 4
) (
    input                 clk,
    input                 rst_first_n,
    input                 rst_n,

    input                 in_valid,
    input  [127:0]        in_data,
    output reg            in_ready,

    output reg [7:0]      bank_write,
    output reg [7:0]      bank_address,
    output reg [89:0]     bank_data,

    output                pose_write,
    output [7:0]          pose_address,
    output [127:0]        pose_data,
    input                 pose_write_ready,

    output [235:0]        config_sets,

    output reg            id_write,
    output reg [2:0]      id_slot,
    output reg [1:0]      id_lane,
    output reg [31:0]     id_value,

    input  [ROWS-1:0]     reserve_request,
    output reg [ROWS-1:0] reserve_grant,
    output reg [2:0]      reserve_slot,
    output reg [1:0]      reserve_last_lane,
    output reg            reserve_frame,
    output reg            reserve_config,

    input  [ROWS-1:0]     release_valid,
    input  [3*ROWS-1:0]   release_slot,

    input                 free_valid,
    input  [2:0]          free_slot
);

    localparam [3:0] KIND_CONFIG = 4'd1;
    localparam [3:0] KIND_FRAME = 4'd2;
    localparam [3:0] KIND_TRAJECTORY = 4'd3;

    localparam [1:0] STATE_HEADER = 2'd0;
    localparam [1:0] STATE_CONFIG = 2'd1;
    localparam [1:0] STATE_FRAME = 2'd2;
    localparam [1:0] STATE_POSE = 2'd3;

    // Pin registers

    reg         pin_valid;
    reg [127:0] pin_data;
    reg         pin_ready;

    always @(posedge clk) begin
        if (!rst_n)
            pin_valid <= 1'b0;
        else
            pin_valid <= in_valid;
    end

    always @(posedge clk) begin
        pin_data <= in_data;
    end

    always @(posedge clk) begin
        if (!rst_first_n)
            pin_ready <= 1'b0;
        else
            pin_ready <= in_ready;
    end

    wire pin_word = pin_valid && pin_ready;

    // Skid buffer, bypassed by the pin word while empty

    reg [1:0]   skid_count;
    reg [127:0] skid_word0;
    reg [127:0] skid_word1;

    wire         head_valid = skid_count != 2'd0 || pin_word;
    wire [127:0] head = skid_count != 2'd0 ? skid_word0 : pin_data;
    wire [3:0]   head_kind = head[127:124];
    wire         take;

    wire skid_push = pin_word && (skid_count != 2'd0 || !take);
    wire skid_pop = take && skid_count != 2'd0;

    reg [1:0] skid_count_next;

    always @* begin
        skid_count_next = skid_count;
        if (skid_push && !skid_pop)
            skid_count_next = skid_count + 2'd1;
        else if (skid_pop && !skid_push)
            skid_count_next = skid_count - 2'd1;
    end

    always @(posedge clk) begin
        if (!rst_n)
            skid_count <= 2'd0;
        else
            skid_count <= skid_count_next;
    end

    always @(posedge clk) begin
        if (skid_pop)
            skid_word0 <= skid_count == 2'd2 ? skid_word1 : pin_data;
        else if (skid_push && skid_count == 2'd0)
            skid_word0 <= pin_data;
        if (skid_push && skid_count_next == 2'd2)
            skid_word1 <= pin_data;
    end

    // The word taken at this edge, if in_ready was high, lands in the pin register, so
    // ready stays high only while the buffer can take that word and the next one.
    always @(posedge clk) begin
        if (!rst_first_n)
            in_ready <= 1'b0;
        else
            in_ready <= rst_n && (skid_count_next == 2'd0 || (skid_count_next == 2'd1 && !in_ready));
    end

    // Parser state

    reg [1:0] state;
    reg [9:0] word_index;
    reg       frame_target;
    reg       end_of_batch;

    // Open batch

    reg       open_valid;
    reg [2:0] open_slot;
    reg [2:0] open_count;
    reg       close_pending;

    // Batch slots and configuration sets

    reg [7:0]   slot_used;
    reg [7:0]   slot_reading;
    reg [7:0]   slot_frame;
    reg [7:0]   slot_config;
    reg [15:0]  slot_last_lane;
    reg         config_current;
    reg [1:0]   config_frame;
    reg [117:0] config_word0;
    reg [117:0] config_word1;

    assign config_sets = {config_word1, config_word0};

    wire frame_busy0 = |(slot_reading & ~slot_frame);
    wire frame_busy1 = |(slot_reading & slot_frame);
    wire config_busy0 = |(slot_reading & ~slot_config);
    wire config_busy1 = |(slot_reading & slot_config);

    // Lowest free slot

    reg       slot_available;
    reg [2:0] free_index;

    always @* begin : find_free
        integer i;
        slot_available = 1'b0;
        free_index = 3'd0;
        for (i = 7; i >= 0; i = i - 1) begin
            if (!slot_used[i]) begin
                slot_available = 1'b1;
                free_index = i[2:0];
            end
        end
    end

    // Holds

    reg head_accept;

    always @* begin
        head_accept = 1'b0;
        if (!close_pending) begin
            case (state)
                STATE_HEADER:
                    head_accept = head_kind != KIND_TRAJECTORY || open_valid || slot_available;
                STATE_CONFIG:
                    head_accept = config_current ? !config_busy0 : !config_busy1;
                STATE_FRAME:
                    head_accept = word_index != 10'd0 || !(frame_target ? frame_busy1 : frame_busy0);
                default:
                    head_accept = pose_write_ready;
            endcase
        end
    end

    assign take = head_valid && head_accept;

    wire new_batch = !open_valid;
    wire [2:0] trajectory_slot = open_valid ? open_slot : free_index;

    // Parse packets

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_HEADER;
            word_index <= 10'd0;
            open_valid <= 1'b0;
            open_count <= 3'd0;
            close_pending <= 1'b0;
            config_current <= 1'b0;
        end else begin
            if (take) begin
                case (state)
                    STATE_HEADER: begin
                        word_index <= 10'd0;
                        if (head_kind == KIND_CONFIG) begin
                            state <= STATE_CONFIG;
                            close_pending <= open_valid;
                        end else if (head_kind == KIND_FRAME) begin
                            state <= STATE_FRAME;
                            close_pending <= open_valid;
                        end else if (head_kind == KIND_TRAJECTORY) begin
                            state <= STATE_POSE;
                            if (new_batch) begin
                                open_valid <= 1'b1;
                                open_count <= 3'd0;
                            end
                        end
                    end
                    STATE_CONFIG: begin
                        state <= STATE_HEADER;
                        config_current <= !config_current;
                    end
                    STATE_FRAME: begin
                        word_index <= word_index + 10'd1;
                        if (word_index == 10'd1023)
                            state <= STATE_HEADER;
                    end
                    default: begin
                        word_index <= word_index + 10'd1;
                        if (word_index[2:0] == 3'd7) begin
                            state <= STATE_HEADER;
                            open_count <= open_count + 3'd1;
                            close_pending <= open_count == 3'd3 || end_of_batch;
                        end
                    end
                endcase
            end

            // Close once the last pose word is in the buffers
            if (close_pending && pose_write_ready) begin
                close_pending <= 1'b0;
                open_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (take && state == STATE_HEADER) begin
            frame_target <= head[0];
            end_of_batch <= head[32];
            if (head_kind == KIND_TRAJECTORY && new_batch)
                open_slot <= free_index;
        end
    end

    // Write the configuration set that is not current

    always @(posedge clk) begin
        if (take && state == STATE_CONFIG) begin
            if (config_current) begin
                config_word0 <= head[117:0];
                config_frame[0] <= head[118];
            end else begin
                config_word1 <= head[117:0];
                config_frame[1] <= head[118];
            end
        end
    end

    // Batch slot table

    wire close_now = close_pending && pose_write_ready;
    wire open_now = take && state == STATE_HEADER && head_kind == KIND_TRAJECTORY && new_batch;

    genvar b;

    generate
        for (b = 0; b < 8; b = b + 1) begin : g_slot
            reg released;

            always @* begin : any_release
                integer row;
                released = 1'b0;
                for (row = 0; row < ROWS; row = row + 1)
                    if (release_valid[row] && release_slot[3 * row +: 3] == b)
                        released = 1'b1;
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    slot_used[b] <= 1'b0;
                    slot_reading[b] <= 1'b0;
                end else begin
                    if (open_now && free_index == b)
                        slot_used[b] <= 1'b1;
                    else if (free_valid && free_slot == b)
                        slot_used[b] <= 1'b0;
                    if (close_now && open_slot == b)
                        slot_reading[b] <= 1'b1;
                    else if (released)
                        slot_reading[b] <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (open_now && free_index == b) begin
                    slot_frame[b] <= config_frame[config_current];
                    slot_config[b] <= config_current;
                end
                if (close_now && open_slot == b)
                    slot_last_lane[2 * b +: 2] <= open_count[1:0] - 2'd1;
            end
        end
    endgenerate

    // Write box (s, o) to bank 4f + (o mod 4) at address 16s + o/4

    always @(posedge clk) begin
        if (!rst_n)
            bank_write <= 8'd0;
        else if (take && state == STATE_FRAME)
            bank_write <= 8'd1 << {frame_target, word_index[1:0]};
        else
            bank_write <= 8'd0;
    end

    always @(posedge clk) begin
        bank_address <= {word_index[9:6], word_index[5:2]};
        bank_data <= head[89:0];
    end

    // Write each trajectory word to both pose buffers

    assign pose_write = take && state == STATE_POSE;
    assign pose_address = {open_slot, open_count[1:0], word_index[2:0]};
    assign pose_data = head;

    // Copy the trajectory ID to the egress

    always @(posedge clk) begin
        if (!rst_n)
            id_write <= 1'b0;
        else
            id_write <= take && state == STATE_HEADER && head_kind == KIND_TRAJECTORY;
    end

    always @(posedge clk) begin
        id_slot <= trajectory_slot;
        id_lane <= new_batch ? 2'd0 : open_count[1:0];
        if (take && state == STATE_HEADER)
            id_value <= head[31:0];
    end

    // Closed-batch queue

    reg [2:0] queue_slot [0:7];
    reg [2:0] queue_head;
    reg [2:0] queue_tail;
    reg [3:0] queue_count;

    reg [ROWS-1:0] grant_next;

    always @* begin : pick_row
        integer row;
        reg found;
        found = 1'b0;
        grant_next = {ROWS{1'b0}};
        for (row = 0; row < ROWS; row = row + 1) begin
            if (!found && reserve_request[row] && !reserve_grant[row] && queue_count != 4'd0) begin
                found = 1'b1;
                grant_next[row] = 1'b1;
            end
        end
    end

    wire pop = grant_next != {ROWS{1'b0}};

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_head <= 3'd0;
            queue_tail <= 3'd0;
            queue_count <= 4'd0;
            reserve_grant <= {ROWS{1'b0}};
        end else begin
            reserve_grant <= grant_next;
            if (close_now)
                queue_tail <= queue_tail + 3'd1;
            if (pop)
                queue_head <= queue_head + 3'd1;
            if (close_now && !pop)
                queue_count <= queue_count + 4'd1;
            else if (pop && !close_now)
                queue_count <= queue_count - 4'd1;
        end
    end

    always @(posedge clk) begin
        if (close_now)
            queue_slot[queue_tail] <= open_slot;
    end

    wire [2:0] head_slot = queue_slot[queue_head];

    always @(posedge clk) begin
        if (pop) begin
            reserve_slot <= head_slot;
            reserve_last_lane <= slot_last_lane[2 * head_slot +: 2];
            reserve_frame <= slot_frame[head_slot];
            reserve_config <= slot_config[head_slot];
        end
    end

endmodule
