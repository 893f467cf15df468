// East stream egress

module crake_egress #(
    parameter ROWS = 4,
    parameter RESULT_DELAY = 17
) (
    input                 clk,
    input                 rst_first_n,
    input                 rst_n,

    input  [4*ROWS-1:0]   result_valid,
    input  [96*ROWS-1:0]  result_cost,
    input  [4*ROWS-1:0]   result_collided,
    input  [16*ROWS-1:0]  result_step,

    input  [3*ROWS-1:0]   row_slot,

    input                 id_write,
    input  [2:0]          id_slot,
    input  [1:0]          id_lane,
    input  [31:0]         id_value,

    output reg            out_valid,
    output [63:0]         out_data,
    input                 out_ready,

    output reg            free_valid,
    output reg [2:0]      free_slot
);

    localparam TILES = 4 * ROWS;

    // Batch slot of each row's boxes, delayed to the result repeater

    wire [3*ROWS-1:0] result_slot;

    genvar g;
    genvar t;

    generate
        for (g = 0; g < ROWS; g = g + 1) begin : g_row
            reg [2:0] slot_delay [0:RESULT_DELAY-1];

            always @(posedge clk) begin : shift
                integer i;
                slot_delay[0] <= row_slot[3 * g +: 3];
                for (i = 1; i < RESULT_DELAY; i = i + 1)
                    slot_delay[i] <= slot_delay[i-1];
            end

            assign result_slot[3 * g +: 3] = slot_delay[RESULT_DELAY-1];
        end
    endgenerate

    // Two result slots per tile, read in arrival order

    wire [TILES-1:0]    pending;
    wire [32*TILES-1:0] oldest;
    reg  [TILES-1:0]    grant;
    wire                issue;

    generate
        for (t = 0; t < TILES; t = t + 1) begin : g_tile
            reg [1:0]  count;
            reg        write_pointer;
            reg        read_pointer;
            reg [31:0] entry0;
            reg [31:0] entry1;

            wire        push = result_valid[t];
            wire        pop = issue && grant[t];
            wire [31:0] arrival = {result_slot[3 * (t / 4) +: 3], result_step[4 * t +: 4],
                                   result_collided[t], result_cost[24 * t +: 24]};

            always @(posedge clk) begin
                if (!rst_n) begin
                    count <= 2'd0;
                    write_pointer <= 1'b0;
                    read_pointer <= 1'b0;
                end else begin
                    if (push && !pop)
                        count <= count + 2'd1;
                    else if (pop && !push)
                        count <= count - 2'd1;
                    if (push)
                        write_pointer <= !write_pointer;
                    if (pop)
                        read_pointer <= !read_pointer;
                end
            end

            always @(posedge clk) begin
                if (push && !write_pointer)
                    entry0 <= arrival;
                if (push && write_pointer)
                    entry1 <= arrival;
            end

            assign pending[t] = count != 2'd0;
            assign oldest[32 * t +: 32] = read_pointer ? entry1 : entry0;
        end
    endgenerate

    // Trajectory IDs, written a cycle after the ingress sends them

    reg        id_write_q;
    reg [4:0]  id_index_q;
    reg [31:0] id_value_q;
    reg [31:0] id_table [0:31];

    always @(posedge clk) begin
        if (!rst_n)
            id_write_q <= 1'b0;
        else
            id_write_q <= id_write;
    end

    always @(posedge clk) begin
        id_index_q <= {id_slot, id_lane};
        id_value_q <= id_value;
        if (id_write_q)
            id_table[id_index_q] <= id_value_q;
    end

    // Round-robin arbiter over the tiles, with the mask of later tiles kept in a register

    reg [TILES-1:1] later_mask;
    reg [TILES-1:1] later_next;
    reg [3:0]       grant_index;

    always @* begin : arbitrate
        integer i;
        reg [TILES-1:0] later;
        reg [TILES-1:0] chosen;
        later = pending & {later_mask, 1'b0};
        chosen = later != {TILES{1'b0}} ? later : pending;
        grant = chosen & (~chosen + {{(TILES-1){1'b0}}, 1'b1});
        grant_index = 4'd0;
        for (i = 0; i < TILES; i = i + 1)
            if (grant[i])
                grant_index = i[3:0];
        later_next[1] = grant[0];
        for (i = 2; i < TILES; i = i + 1)
            later_next[i] = later_next[i-1] || grant[i-1];
    end

    // Pick register. A pick is made only when the skid buffer is sure to have room for
    // it a cycle later, whatever out_ready does.
    reg        pick_valid;
    reg [30:0] pick_fields;
    reg [2:0]  pick_slot;
    reg [1:0]  pick_lane;
    reg        skid_valid;
    reg [62:0] skid_word;
    reg [62:0] out_word;
    reg [2:0]  skid_slot;
    reg [2:0]  out_slot;

    assign issue = pending != {TILES{1'b0}} && {1'b0, out_valid} + {1'b0, skid_valid} + {1'b0, pick_valid} <= 2'd1;

    reg [31:0] picked;

    always @* begin : select
        integer i;
        picked = 32'd0;
        for (i = 0; i < TILES; i = i + 1)
            picked = picked | ({32{grant[i]}} & oldest[32 * i +: 32]);
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
            later_mask <= {(TILES-1){1'b0}};
        end else begin
            pick_valid <= issue;
            if (issue)
                later_mask <= later_next;
        end
    end

    // The pick register moves on at the next edge, so it loads every cycle.
    always @(posedge clk) begin
        pick_fields <= {grant_index[3:2], picked[28:0]};
        pick_slot <= picked[31:29];
        pick_lane <= grant_index[1:0];
    end

    // Look up the ID between the pick register and the output register
    wire [31:0] pick_id = id_table[{pick_slot, pick_lane}];
    wire [62:0] pick_word = {pick_fields, pick_id};

    // Output register and skid buffer. Only their enables see out_ready, never a registered
    // copy of it, so a taken result is never sent twice.
    wire output_open = !out_valid || out_ready;

    always @(posedge clk) begin
        if (!rst_first_n)
            out_valid <= 1'b0;
        else if (output_open)
            out_valid <= rst_n && (skid_valid || pick_valid);
    end

    always @(posedge clk) begin
        if (output_open) begin
            out_word <= skid_valid ? skid_word : pick_word;
            out_slot <= skid_valid ? skid_slot : pick_slot;
        end
    end

    // A pick needs two of the three registers empty, so the pick and skid registers are
    // never full together. The skid buffer can therefore load whenever it is empty.
    always @(posedge clk) begin
        if (!rst_n)
            skid_valid <= 1'b0;
        else if (output_open)
            skid_valid <= 1'b0;
        else
            skid_valid <= skid_valid || pick_valid;
    end

    always @(posedge clk) begin
        if (!skid_valid) begin
            skid_word <= pick_word;
            skid_slot <= pick_slot;
        end
    end

    assign out_data = {1'b0, out_word};

    // Count results that left, and free a batch slot after its last one

    reg       sent_valid;
    reg [2:0] sent_slot;
    reg [2:0] expected [0:7];
    reg [2:0] sent_count [0:7];

    always @(posedge clk) begin
        if (!rst_n)
            sent_valid <= 1'b0;
        else
            sent_valid <= out_valid && out_ready;
    end

    always @(posedge clk) begin
        sent_slot <= out_slot;
    end

    genvar s;

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slot
            always @(posedge clk) begin
                if (!rst_n) begin
                    expected[s] <= 3'd0;
                    sent_count[s] <= 3'd0;
                end else begin
                    if (id_write_q && id_index_q[4:2] == s)
                        expected[s] <= {1'b0, id_index_q[1:0]} + 3'd1;
                    if (sent_valid && sent_slot == s)
                        sent_count[s] <= sent_count[s] + 3'd1 == expected[s] ? 3'd0 : sent_count[s] + 3'd1;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            free_valid <= 1'b0;
        else
            free_valid <= sent_valid && sent_count[sent_slot] + 3'd1 == expected[sent_slot];
    end

    always @(posedge clk) begin
        free_slot <= sent_slot;
    end

endmodule
