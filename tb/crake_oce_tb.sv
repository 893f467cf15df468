// crake_oce top-level testbench

`timescale 1ns/1ps

// Row groups of the design, four unless the build defines CRAKE_TILE_ROWS
`ifndef CRAKE_TILE_ROWS
`define CRAKE_TILE_ROWS 4
`endif

// Name the design by its row groups. A count with no top of its own fails to compile.
`define CRAKE_OCE_TOP_4 crake_oce
`define CRAKE_OCE_TOP_3 crake_oce_12tile
`define CRAKE_OCE_TOP(rows) `CRAKE_OCE_TOP_``rows

module crake_oce_tb #(
    parameter integer TILE_ROWS = `CRAKE_TILE_ROWS
);

    localparam integer TILES = TILE_ROWS * 4;

    localparam integer RESET_MIN = 4;
    localparam integer RESET_DEPTH = 5;
    localparam integer LONG_LOW = 3000;
    localparam integer LONG_HIGH = 1000;
    localparam integer DRAIN = 200;
    localparam integer QUEUE_MARGIN = 128;
    localparam integer RESULT_LATENCY = 20;
    localparam integer ERROR_LIMIT = 8;
    localparam integer WORD_REPORT = 2048;
    localparam integer RESULT_REPORT = 16;

    localparam integer HOLD_NEVER = 0;
    localparam integer HOLD_SLOTS = 1;
    localparam integer HOLD_FRAME = 2;
    localparam integer HOLD_CONFIG = 3;
    localparam integer HOLD_UNKNOWN = 4;
    localparam integer HOLD_LIMIT = 64;
    localparam integer SKID_WORDS = 2;
    localparam integer BATCH_SLOTS = 8;

    localparam integer BP_NONE = 0;
    localparam integer BP_TOGGLE = 1;
    localparam integer BP_RANDOM = 2;
    localparam integer BP_LONG = 3;

    // Scan shift run, three passes of one case with the scan_en windows in the second. A first
    // pass fills every SRAM word that the case uses, because in a four-state run a write that a
    // window drops leaves an unknown word, whose costs reach the control state and stall the stream.
    localparam string SHIFT_CASE = "reconfig";
    localparam integer SHIFT_PASSES = 3;
    localparam integer SHIFT_PASS = 1;
    localparam integer SHIFT_WINDOWS = 4;
    localparam integer SHIFT_LONGEST = 300;
    localparam integer SHIFT_LEAD = 16;
    localparam integer WINDOW_BANK = 0;
    localparam integer WINDOW_POSE = 1;
    localparam integer WINDOW_ANY = 2;

    // Clock
    logic clk = 1'b0;
    real period_ns = 0.937;
    real low_ns = 0.469;
    real high_ns = 0.468;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.937;
        low_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
        high_ns = period_ns - low_ns;
        forever begin
            #(low_ns * 1ns) clk = 1'b1;
            #(high_ns * 1ns) clk = 1'b0;
        end
    end

    // Design under test
    logic rst_n = 1'b0;
    logic in_valid = 1'b0;
    logic [127:0] in_data = 128'd0;
    wire in_ready;
    wire out_valid;
    wire [63:0] out_data;
    logic out_ready = 1'b0;
    logic scan_en = 1'b0;

    `CRAKE_OCE_TOP(`CRAKE_TILE_ROWS) dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_data   (in_data),
        .in_ready  (in_ready),
        .out_valid (out_valid),
        .out_data  (out_data),
        .out_ready (out_ready),
        .scan_en   (scan_en),
        .scan_in   ('0),
        .scan_out  ()
    );

    // Values for the next cycle, applied at the falling edge
    logic next_rst_n = 1'b0;
    logic next_in_valid = 1'b0;
    logic [127:0] next_in_data = 128'd0;
    logic next_out_ready = 1'b0;
    logic next_scan_en = 1'b0;

    // Run options
    string test_name = "";
    string case_name = "";
    string case_dir = "tests/cases";
    string bp_name = "none";
    integer bp_mode = BP_NONE;
    integer ready_percent = 50;
    integer stall_percent = 0;
    integer seed = 1;
    integer pass_total = 1;
    integer watchdog_limit = 20000;
    logic [31:0] random_state = 32'd1;

    // West stream events
    integer event_code [$];
    logic [127:0] event_value [$];
    integer event_count = 0;
    integer word_total = 0;
    integer reset_total = 0;
    integer segments_per_pass = 1;

    // Expected results, by case segment
    logic [31:0] expected_id [$];
    logic [23:0] expected_cost [$];
    integer expected_collided [$];
    logic [3:0] expected_step [$];
    integer expected_batch [$];
    integer expected_lane [$];
    integer expected_segment [$];
    integer expected_count = 0;
    integer expected_index [longint];
    integer segment_expected [integer];

    // Trajectories and batches in the stream, by word of the case
    integer trajectory_last_word [longint];
    bit trajectory_end_of_batch [longint];
    integer batch_last_word [integer];
    bit batch_last_end [integer];
    integer batch_size [integer];
    integer batch_queue_word [integer];
    integer batch_last_step [integer];
    integer batch_frame [integer];
    integer batch_parity [integer];
    integer batch_segment [integer];
    integer word_hold [$];
    integer word_hold_value [$];

    // West driver state
    integer event_position = 0;
    integer word_position = 0;
    integer word_cycle [$];
    integer pass_word_base [$];
    integer pass_index = 0;
    bit offering = 1'b0;
    integer idle_left = 0;
    integer reset_left = 0;
    integer input_segment = 0;

    // Rate windows, each over the words that follow its event
    integer rate_index = 0;
    integer rate_words = 0;
    integer rate_cycles = 0;
    integer rate_taken = 0;
    integer rate_first = 0;
    integer rate_missed = 0;

    // Reset tracking
    integer low_edges = 0;
    integer high_edges = 0;
    bit reset_acted = 1'b0;
    bit quiet = 1'b0;
    bit settling = 1'b0;

    // East checker state, by run segment
    integer result_segment = 0;
    bit hold_pending = 1'b0;
    logic [63:0] hold_data = 64'd0;
    integer results_checked = 0;
    bit result_seen [longint];
    integer segment_seen [integer];
    integer batch_row [longint];
    integer batch_before [longint];
    integer batch_results [longint];
    integer batch_result_cycle [longint];
    integer batch_in_use [integer];
    bit usage_uncertain = 1'b0;
    integer segment_first_word = 0;
    integer hold_cycles = 0;
    bit hold_reported = 1'b0;
    integer row_batch [TILE_ROWS];
    integer tile_batch [TILES];
    integer tile_cycle [TILES];
    integer tile_results [TILES];
    integer tile_step [TILES];
    integer tile_wait [TILES];
    integer recent_transfers [$];
    integer result_wait = 0;
    integer long_left = 0;
    integer long_high = LONG_HIGH;

    // Scan windows, each opened after a word of the scan pass
    bit shift_run = 1'b0;
    integer shift_word [SHIFT_WINDOWS];
    integer shift_length [SHIFT_WINDOWS];
    integer shift_kind [SHIFT_WINDOWS];
    integer shift_next = 0;
    integer shift_left = 0;
    integer results_skipped = 0;

    // Throughput and early turnovers
    longint interval_sum = 0;
    integer interval_count = 0;
    integer early_timed = 0;
    integer early_exact = 0;
    integer early_waited = 0;
    integer early_held = 0;

    // Run state
    integer cycle = 0;
    integer last_progress = 0;
    integer error_count = 0;
    integer drain_left = -1;

    // Report and stop
    task automatic report_status();
        $display("progress: cycle %0d, pass %0d of %0d, words sent %0d of %0d, results checked %0d of %0d, early turnovers timed %0d",
                 cycle, pass_index + 1, pass_total, word_position, word_total * pass_total,
                 results_checked, expected_count * pass_total, early_timed);
    endtask

    task automatic finish_fail(input string reason);
        integer shown;
        integer segment;
        longint key;
        $display("stopped at cycle %0d: %s", cycle, reason);
        report_status();
        shown = 0;
        segment = input_segment % segments_per_pass;
        for (int e = 0; e < expected_count; e++) begin
            key = {32'(pass_index), 32'(e)};
            if (!result_seen.exists(key) && expected_segment[e] == segment && shown < 8) begin
                $display("  outstanding: id %08h batch %0d lane %0d segment %0d",
                         expected_id[e], expected_batch[e], expected_lane[e], expected_segment[e]);
                shown++;
            end
        end
        $display("BENCH FAIL");
        $fatal(1, "%0d errors", error_count);
    endtask

    task automatic fail_check(input string message);
        $display("ERROR cycle %0d: %s", cycle, message);
        error_count++;
        if (error_count >= ERROR_LIMIT)
            finish_fail("error limit reached");
    endtask

    // Draw the next pseudo-random number
    task automatic roll(output logic [31:0] value);
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        value = random_state;
    endtask

    // Read the stream events and note each trajectory's last word
    task automatic load_stream(input string path);
        integer fd;
        integer got;
        integer code;
        logic [127:0] value;
        integer remaining;
        integer kind;
        integer segment;
        longint key;
        bit end_of_batch;
        fd = $fopen(path, "r");
        if (fd == 0)
            finish_fail($sformatf("cannot open %s", path));
        remaining = 0;
        kind = 0;
        segment = 0;
        key = 0;
        end_of_batch = 1'b0;
        while (!$feof(fd)) begin
            got = $fscanf(fd, "%d %h\n", code, value);
            if (got <= 0)
                break;
            if (got != 2 || code < 0 || code > 3)
                finish_fail($sformatf("%s: bad line after event %0d", path, event_count));
            if (code == 3 && (value[63:32] == 32'd0 || value[31:0] < value[63:32]))
                finish_fail($sformatf("%s: rate window of %0d words in %0d cycles after event %0d",
                                      path, value[63:32], value[31:0], event_count));
            event_code.push_back(code);
            event_value.push_back(value);
            event_count++;
            if (code == 0) begin
                if (remaining == 0) begin
                    kind = 32'(value[127:124]);
                    case (kind)
                        1: remaining = 1;
                        2: remaining = 1024;
                        3: remaining = 8;
                        default: remaining = 0;
                    endcase
                    key = {32'(segment), value[31:0]};
                    end_of_batch = value[32];
                end else begin
                    remaining--;
                    if (remaining == 0 && kind == 3) begin
                        trajectory_last_word[key] = word_total;
                        trajectory_end_of_batch[key] = end_of_batch;
                    end
                end
                word_total++;
            end else if (code == 1) begin
                remaining = 0;
                segment++;
                reset_total++;
            end
        end
        $fclose(fd);
        segments_per_pass = reset_total + 1;
    endtask

    // Read the expected results
    task automatic load_expected(input string path);
        integer fd;
        integer got;
        logic [31:0] id;
        logic [23:0] cost;
        integer collided;
        logic [3:0] step;
        integer batch;
        integer lane;
        integer segment;
        longint key;
        fd = $fopen(path, "r");
        if (fd == 0)
            finish_fail($sformatf("cannot open %s", path));
        while (!$feof(fd)) begin
            got = $fscanf(fd, "%h %h %d %h %d %d %d\n", id, cost, collided, step, batch, lane, segment);
            if (got <= 0)
                break;
            if (got != 7 || lane < 0 || lane > 3 || collided < 0 || collided > 1 || segment < 0 || segment > reset_total)
                finish_fail($sformatf("%s: bad line after result %0d", path, expected_count));
            key = {32'(segment), id};
            if (expected_index.exists(key))
                finish_fail($sformatf("%s: id %08h twice in segment %0d", path, id, segment));
            if (!trajectory_last_word.exists(key))
                finish_fail($sformatf("%s: id %08h not in the stream of segment %0d", path, id, segment));
            expected_index[key] = expected_count;
            expected_id.push_back(id);
            expected_cost.push_back(cost);
            expected_collided.push_back(collided);
            expected_step.push_back(step);
            expected_batch.push_back(batch);
            expected_lane.push_back(lane);
            expected_segment.push_back(segment);
            expected_count++;
            if (segment_expected.exists(segment))
                segment_expected[segment]++;
            else
                segment_expected[segment] = 1;
            if (!batch_size.exists(batch)) begin
                batch_size[batch] = 0;
                batch_last_word[batch] = -1;
                batch_last_end[batch] = 1'b0;
            end
            batch_size[batch]++;
            batch_segment[batch] = segment;
            if (!batch_last_step.exists(batch) || int'(step) > batch_last_step[batch])
                batch_last_step[batch] = int'(step);
            if (trajectory_last_word[key] > batch_last_word[batch]) begin
                batch_last_word[batch] = trajectory_last_word[key];
                batch_last_end[batch] = trajectory_end_of_batch[key];
            end
        end
        $fclose(fd);

        // A batch of fewer than four without end of batch closes at the next word
        foreach (batch_size[b]) begin
            if (batch_size[b] == 4 || batch_last_end[b])
                batch_queue_word[b] = batch_last_word[b];
            else
                batch_queue_word[b] = batch_last_word[b] + 1;
        end
    endtask

    // Note for each word which hold, if any, may delay it
    task automatic classify_words();
        integer remaining;
        integer kind;
        integer segment;
        integer configs;
        integer frame_select;
        integer target;
        integer hold;
        integer hold_value;
        integer e;
        integer batch;
        longint key;
        remaining = 0;
        kind = 0;
        segment = 0;
        configs = 0;
        frame_select = -1;
        target = 0;
        for (int i = 0; i < event_count; i++) begin
            if (event_code[i] == 1) begin
                remaining = 0;
                segment++;
                configs = 0;
                frame_select = -1;
            end else if (event_code[i] == 0) begin
                hold = HOLD_NEVER;
                hold_value = 0;
                if (remaining == 0) begin
                    kind = 32'(event_value[i][127:124]);
                    case (kind)
                        1: remaining = 1;
                        2: remaining = 1024;
                        3: remaining = 8;
                        default: remaining = 0;
                    endcase
                    if (kind == 2)
                        target = 32'(event_value[i][0]);
                    if (kind == 3) begin
                        key = {32'(segment), event_value[i][31:0]};
                        if (!expected_index.exists(key)) begin
                            hold = HOLD_UNKNOWN;
                        end else if (expected_lane[expected_index[key]] == 0) begin
                            e = expected_index[key];
                            batch = expected_batch[e];
                            hold = HOLD_SLOTS;
                            hold_value = batch;
                            batch_frame[batch] = frame_select;
                            batch_parity[batch] = configs == 0 ? -1 : (configs - 1) % 2;
                        end
                    end
                end else begin
                    remaining--;
                    if (kind == 2 && remaining == 1023) begin
                        hold = HOLD_FRAME;
                        hold_value = target;
                    end
                    if (kind == 1) begin
                        hold = HOLD_CONFIG;
                        hold_value = configs % 2;
                        configs++;
                        frame_select = 32'(event_value[i][118]);
                    end
                end
                word_hold.push_back(hold);
                word_hold_value.push_back(hold_value);
            end
        end
    endtask

    // Decide whether a hold of the specification covers one word now
    function automatic bit hold_applies(input integer hold, input integer hold_value);
        integer others;
        if (hold == HOLD_NEVER)
            return 1'b0;
        if (hold == HOLD_UNKNOWN || usage_uncertain)
            return 1'b1;
        if (hold == HOLD_SLOTS) begin
            others = batch_in_use.size() - (batch_in_use.exists(hold_value) ? 1 : 0);
            return others >= BATCH_SLOTS;
        end
        foreach (batch_in_use[b]) begin
            if (hold == HOLD_FRAME && (batch_frame[b] == hold_value || batch_frame[b] < 0))
                return 1'b1;
            if (hold == HOLD_CONFIG && (batch_parity[b] == hold_value || batch_parity[b] < 0))
                return 1'b1;
        end
        return 1'b0;
    endfunction

    // The skid buffer takes up to two words past the one the engine holds
    function automatic bit hold_allowed(input integer local_word);
        for (int w = local_word; w >= local_word - SKID_WORDS && w >= segment_first_word; w--)
            if (hold_applies(word_hold[w], word_hold_value[w]))
                return 1'b1;
        return 1'b0;
    endfunction

    // Check that a held word was not taken early. Two words pass the skid buffer, so the word
    // two after the held one shows the hold at the pins. A batch reads its frame and uses its
    // configuration for at least 64 cycles for each step up to its last end step.
    task automatic check_hold_kept(input integer local_word);
        integer held;
        integer hold;
        integer hold_value;
        integer segment;
        integer others;
        integer closed;
        integer earliest;
        string resource;
        held = local_word - SKID_WORDS;
        if (held < segment_first_word || usage_uncertain)
            return;
        hold = word_hold[held];
        hold_value = word_hold_value[held];
        segment = input_segment % segments_per_pass;

        if (hold == HOLD_SLOTS) begin
            others = batch_in_use.size() - (batch_in_use.exists(hold_value) ? 1 : 0);
            if (others >= BATCH_SLOTS)
                fail_check($sformatf("word %0d taken while batch %0d waits for a slot, with %0d other batches open",
                                     word_position, hold_value, others));
        end

        if (hold != HOLD_FRAME && hold != HOLD_CONFIG)
            return;
        resource = hold == HOLD_FRAME ? "frame" : "configuration set";
        foreach (batch_queue_word[b]) begin
            if (batch_segment[b] != segment || batch_queue_word[b] >= held)
                continue;
            if (hold == HOLD_FRAME && !(batch_frame.exists(b) && batch_frame[b] == hold_value))
                continue;
            if (hold == HOLD_CONFIG && !(batch_parity.exists(b) && batch_parity[b] == hold_value))
                continue;
            closed = word_cycle[pass_word_base[pass_index] + batch_queue_word[b]];
            earliest = closed + 64 * (batch_last_step[b] + 1) - 1;
            if (cycle < earliest)
                fail_check($sformatf("word %0d taken %0d cycles after batch %0d closed, which still uses the %s that the packet writes until step %0d",
                                     word_position, cycle - closed, b, resource, batch_last_step[b]));
        end
    endtask

    // Follow rst_n as the design samples it
    task automatic track_reset();
        if (rst_n === 1'b0) begin
            low_edges++;
            high_edges = 0;
        end else begin
            high_edges++;
            low_edges = 0;
        end
        if (low_edges >= 3)
            reset_acted = 1'b1;
        settling = low_edges == 1 || low_edges == 2;
        quiet = low_edges >= 3 || (reset_acted && high_edges >= 1 && high_edges <= RESET_DEPTH);

        // Start the next segment once the port registers are in reset
        if (low_edges >= 3 && result_segment != input_segment) begin
            result_segment = input_segment;
            for (int t = 0; t < TILES; t++) begin
                tile_batch[t] = -1;
                tile_results[t] = 0;
            end
            for (int r = 0; r < TILE_ROWS; r++)
                row_batch[r] = -1;
            batch_in_use.delete();
            usage_uncertain = 1'b0;
            hold_cycles = 0;
            segment_first_word = word_position - pass_word_base[pass_index];
        end
    endtask

    // Cycles from the last box of the step in which a batch's last lane ended to the
    // next batch's first box, for a next batch of the given size
    function automatic integer turnover_gap(input integer last_step, input integer trajectories);
        integer loads;
        loads = 3 * trajectories + (trajectories < 4 ? 1 : 0);
        if (last_step == 15)
            return 1;
        if (last_step == 14)
            return loads + 13 < 21 ? 21 : loads + 13;
        return loads + 32;
    endfunction

    // Most cycles that other rows' batch requests and pose reads can add to that gap
    function automatic integer turnover_waits(input integer last_step, input integer trajectories);
        return (TILE_ROWS - 1) * (trajectories + (last_step == 14 ? 1 : 5));
    endfunction

    // Time a tile's result after a batch whose lanes all ended before step 15. A row asks for
    // its next batch no earlier than 4 cycles after the last result of the batch before the
    // ended one has left, so the interval is not timed when that result left too late for the
    // request of the figure. The ended step's last box is placed as early as the tile's
    // previous result allows, so such a late result is never missed.
    task automatic check_early_turnover(input logic [31:0] id, input integer tile, input integer batch,
                                        input integer new_step, input integer interval, input integer pass);
        integer previous;
        integer earlier;
        integer last_step;
        integer old_step;
        integer trajectories;
        integer figure;
        integer waits;
        integer last_box;
        integer request;
        longint earlier_key;
        previous = tile_batch[tile];
        earlier = batch_before[{32'(pass), 32'(previous)}];
        last_step = batch_last_step[previous];
        old_step = tile_step[tile];
        trajectories = batch_size[batch];

        // Skip an interval that the reservation rule may have lengthened
        last_box = tile_cycle[tile] - tile_wait[tile] - RESULT_LATENCY + 64 * (last_step - old_step);
        request = last_box + (last_step == 14 ? 2 : 21);
        if (earlier >= 0) begin
            earlier_key = {32'(pass), 32'(earlier)};
            if (batch_results[earlier_key] < batch_size[earlier] || batch_result_cycle[earlier_key] + 4 > request) begin
                early_held++;
                $display("turnover: cycle %0d, tile %0d batch %0d after batch %0d not timed, batch %0d's last result (%0d of %0d) left at cycle %0d, the request of the figure at cycle %0d",
                         cycle, tile, batch, previous, earlier, batch_results[earlier_key], batch_size[earlier],
                         batch_result_cycle[earlier_key], request);
                return;
            end
        end

        // Allow waits for other rows above the figure and port contention either side
        figure = 64 * (last_step - old_step) + turnover_gap(last_step, trajectories) + 64 * new_step + 63;
        waits = turnover_waits(last_step, trajectories);
        early_timed++;
        if (interval < figure - tile_wait[tile] || interval > figure + waits + result_wait)
            fail_check($sformatf("id %08h: tile %0d result of batch %0d came %0d cycles after its batch %0d result, with S %0d, s_old %0d, s_new %0d, n %0d: expected %0d to %0d (figure %0d, allowing %0d cycles of waits for other rows, %0d and %0d of port contention)",
                                 id, tile, batch, interval, previous, last_step, old_step, new_step, trajectories,
                                 figure - tile_wait[tile], figure + waits + result_wait, figure, waits,
                                 tile_wait[tile], result_wait));
        else if (interval <= figure + result_wait)
            early_exact++;
        else
            early_waited++;
    endtask

    // Check one result word
    task automatic check_result();
        logic [31:0] id;
        logic [23:0] cost;
        logic collided;
        logic [3:0] step;
        integer row;
        integer pass;
        integer segment;
        integer e;
        integer tile;
        integer batch;
        integer queue_word;
        integer interval;
        integer expected_interval;
        longint key;
        longint seen_key;
        longint batch_key;
        id = out_data[31:0];
        cost = out_data[55:32];
        collided = out_data[56];
        step = out_data[60:57];
        row = 32'(out_data[62:61]);
        pass = result_segment / segments_per_pass;
        segment = result_segment % segments_per_pass;
        key = {32'(segment), id};

        if (out_data[63] !== 1'b0)
            fail_check($sformatf("result %016h has bit 63 set", out_data));

        if (row >= TILE_ROWS) begin
            fail_check($sformatf("result %016h names row %0d of a design with %0d rows", out_data, row, TILE_ROWS));
            return;
        end

        if (!expected_index.exists(key)) begin
            fail_check($sformatf("unexpected id %08h in segment %0d (cost %06h collided %0d step %0d row %0d)",
                                 id, segment, cost, collided, step, row));
            return;
        end
        e = expected_index[key];
        seen_key = {32'(pass), 32'(e)};
        if (result_seen.exists(seen_key)) begin
            fail_check($sformatf("id %08h received twice", id));
            return;
        end
        result_seen[seen_key] = 1'b1;
        batch_key = {32'(pass), 32'(expected_batch[e])};
        batch_results[batch_key] = batch_results.exists(batch_key) ? batch_results[batch_key] + 1 : 1;
        batch_result_cycle[batch_key] = cycle;
        if (batch_results[batch_key] == batch_size[expected_batch[e]])
            batch_in_use.delete(expected_batch[e]);
        segment_seen[result_segment] = segment_seen.exists(result_segment) ? segment_seen[result_segment] + 1 : 1;
        results_checked++;
        last_progress = cycle;

        if (trajectory_last_word[key] + pass_word_base[pass] >= word_position)
            fail_check($sformatf("id %08h received before its trajectory was sent", id));

        if (cost !== expected_cost[e] || collided !== expected_collided[e][0] || step !== expected_step[e])
            fail_check($sformatf("id %08h: expected cost %06h collided %0d step %0d, received cost %06h collided %0d step %0d",
                                 id, expected_cost[e], expected_collided[e], expected_step[e], cost, collided, step));

        // Keep a batch on one row and each tile in batch order
        batch = expected_batch[e];
        batch_key = {32'(pass), 32'(batch)};
        tile = row * 4 + expected_lane[e];
        if (batch_row.exists(batch_key) && batch_row[batch_key] != row)
            fail_check($sformatf("id %08h: batch %0d on row %0d, earlier results of it on row %0d",
                                 id, batch, row, batch_row[batch_key]));
        if (!batch_row.exists(batch_key)) begin
            if (row_batch[row] > batch)
                fail_check($sformatf("id %08h: row %0d took batch %0d after batch %0d",
                                     id, row, batch, row_batch[row]));
            batch_before[batch_key] = row_batch[row];
            row_batch[row] = batch;
        end
        batch_row[batch_key] = row;
        if (tile_batch[tile] >= batch)
            fail_check($sformatf("id %08h: tile %0d (row %0d lane %0d) sent batch %0d after batch %0d",
                                 id, tile, row, expected_lane[e], batch, tile_batch[tile]));

        // Count the interval when the batch was queued before the previous one ended
        if (tile_results[tile] > 0) begin
            queue_word = batch_queue_word[batch] + pass_word_base[pass];
            interval = cycle - tile_cycle[tile];
            if (queue_word < word_cycle.size() && word_cycle[queue_word] + QUEUE_MARGIN <= tile_cycle[tile]) begin
                interval_sum += 64'(interval);
                interval_count++;

                // After a batch that ran to step 15 the next one follows with no gap
                expected_interval = 1024 + 64 * (int'(step) - tile_step[tile]);
                if (bp_mode == BP_NONE && batch_before[batch_key] == tile_batch[tile]
                    && batch_last_step[tile_batch[tile]] == 15
                    && (expected_interval < interval - result_wait || expected_interval > interval + tile_wait[tile]))
                    fail_check($sformatf("id %08h: tile %0d result %0d cycles after its batch %0d result, expected %0d (allowing %0d and %0d cycles of port contention)",
                                         id, tile, interval, tile_batch[tile], expected_interval, tile_wait[tile], result_wait));

                // After an early end the next one follows the sequencer's loads
                if (bp_mode == BP_NONE && batch_before[batch_key] == tile_batch[tile]
                    && batch_last_step[tile_batch[tile]] < 15)
                    check_early_turnover(id, tile, batch, int'(step), interval, pass);
            end
        end
        tile_batch[tile] = batch;
        tile_cycle[tile] = cycle;
        tile_step[tile] = int'(step);
        tile_wait[tile] = result_wait;
        tile_results[tile]++;

        if (results_checked % RESULT_REPORT == 0)
            report_status();
    endtask

    // Results and words of the scan pass are not checked, because the logic runs on through a
    // window with the SRAMs held off, so a result in flight across one is meaningless. A
    // reset ends that pass, and the pass after it is checked as any other.
    function automatic bit scan_results();
        return shift_run && result_segment / segments_per_pass == SHIFT_PASS;
    endfunction

    function automatic bit scan_words();
        return shift_run && pass_index == SHIFT_PASS;
    endfunction

    // Check the east stream and both ready/valid outputs
    task automatic check_east();
        if (!reset_acted)
            return;

        if (quiet) begin
            if (out_valid !== 1'b0)
                fail_check("out_valid not low while the logic is in reset");
            if (in_ready !== 1'b0)
                fail_check("in_ready not low while the logic is in reset");
            hold_pending = 1'b0;
            return;
        end

        if ($isunknown(in_ready))
            fail_check("in_ready unknown after reset");
        if ($isunknown(out_valid))
            fail_check("out_valid unknown after reset");
        if (out_valid === 1'b1 && $isunknown(out_data) && !scan_results())
            fail_check($sformatf("out_data unknown while out_valid: %016h", out_data));

        if (hold_pending && (out_valid !== 1'b1 || out_data !== hold_data))
            fail_check($sformatf("result changed while not taken: held %016h, now valid %0d data %016h",
                                 hold_data, out_valid, out_data));

        // Allow a result two cycles of waiting for each result that left just before it
        if (out_valid === 1'b1 && out_ready === 1'b1) begin
            while (recent_transfers.size() > 0 && recent_transfers[0] < cycle - 2 * TILES)
                void'(recent_transfers.pop_front());
            result_wait = 2 * recent_transfers.size();
            recent_transfers.push_back(cycle);
            if (scan_results()) begin
                results_skipped++;
                last_progress = cycle;
            end else begin
                check_result();
            end
        end

        hold_pending = out_valid === 1'b1 && out_ready !== 1'b1;
        hold_data = out_data;
    endtask

    // Account for a west transfer at this edge
    task automatic check_west();
        integer local_word;
        local_word = word_position - pass_word_base[pass_index];

        // Time a word that no hold of the specification covers
        if (in_valid === 1'b1 && in_ready !== 1'b1 && reset_acted && !quiet && !settling && !scan_words()) begin
            if (hold_allowed(local_word))
                hold_cycles = 0;
            else
                hold_cycles++;
            if (hold_cycles > HOLD_LIMIT && !hold_reported) begin
                fail_check($sformatf("word %0d held for %0d cycles with %0d batches open, and no hold applies",
                                     word_position, hold_cycles, batch_in_use.size()));
                hold_reported = 1'b1;
            end
        end

        if (!(in_valid === 1'b1 && in_ready === 1'b1))
            return;

        // A word taken just before the reset reaches the port is lost with its packet
        if (!reset_acted || settling)
            return;
        if (quiet) begin
            fail_check($sformatf("word %0d taken while the logic is in reset", word_position));
            return;
        end

        if (!scan_words())
            check_hold_kept(local_word);
        if (word_hold[local_word] == HOLD_SLOTS)
            batch_in_use[word_hold_value[local_word]] = 1;
        if (word_hold[local_word] == HOLD_UNKNOWN)
            usage_uncertain = 1'b1;
        hold_cycles = 0;
        hold_reported = 1'b0;

        if (rate_words > 0)
            time_rate_word();

        word_cycle.push_back(cycle);
        word_position++;
        event_position++;
        offering = 1'b0;
        last_progress = cycle;
        if (word_position % WORD_REPORT == 0)
            report_status();
    endtask

    // Open a rate window over the words that follow
    task automatic open_rate_window(input logic [63:0] value);
        if (rate_words > 0)
            fail_check($sformatf("rate window %0d opens with %0d words of window %0d still to come",
                                 rate_index + 1, rate_words - rate_taken, rate_index));
        rate_index++;
        rate_words = int'(value[63:32]);
        rate_cycles = int'(value[31:0]);
        rate_taken = 0;
    endtask

    // Count a taken word into the open rate window, and judge the window at its last word. The
    // cycles run from the edge that takes the first word to the edge that takes the last, both
    // included. Gaps that +stall puts into the stream count too, so a run with stalls does not
    // time its windows.
    task automatic time_rate_word();
        integer taken_cycles;
        if (rate_taken == 0)
            rate_first = cycle;
        rate_taken++;
        if (rate_taken < rate_words)
            return;
        taken_cycles = cycle - rate_first + 1;
        if (stall_percent > 0) begin
            $display("rate window %0d: %0d words in %0d cycles, not timed with stalls",
                     rate_index, rate_words, taken_cycles);
        end else begin
            $display("rate window %0d: %0d words in %0d cycles, expected %0d",
                     rate_index, rate_words, taken_cycles, rate_cycles);
            if (taken_cycles != rate_cycles) begin
                rate_missed++;
                fail_check($sformatf("rate window %0d: %0d words taken in %0d cycles, expected %0d",
                                     rate_index, rate_words, taken_cycles, rate_cycles));
            end
        end
        rate_words = 0;
    endtask

    // Start a reset of the given length and offer the next word through it
    task automatic start_reset(input integer length);
        if (rate_words > 0) begin
            fail_check($sformatf("rate window %0d cut by a reset after %0d of its %0d words",
                                 rate_index, rate_taken, rate_words));
            rate_words = 0;
        end
        reset_left = length;
        input_segment++;
        $display("reset: cycle %0d, rst_n low for %0d cycles, segment %0d starts", cycle, reset_left, input_segment);
        report_status();
        if (event_position < event_count && event_code[event_position] == 0)
            offering = 1'b1;
    endtask

    // Take events until one needs a cycle
    task automatic fetch_event();
        logic [31:0] draw;
        bit gap;
        gap = 1'b0;
        while (event_position < event_count && !offering && !gap && reset_left == 0 && idle_left == 0) begin
            case (event_code[event_position])
                0: begin
                    if (stall_percent > 0) begin
                        roll(draw);
                        gap = (draw % 100) < stall_percent;
                    end
                    if (!gap)
                        offering = 1'b1;
                end
                1: begin
                    event_position++;
                    start_reset(event_value[event_position - 1] == 0 ? RESET_MIN : int'(event_value[event_position - 1]));
                end
                3: begin
                    open_rate_window(event_value[event_position][63:0]);
                    event_position++;
                end
                default: begin
                    idle_left = int'(event_value[event_position]);
                    event_position++;
                end
            endcase
        end
    endtask

    // Drive the west stream and rst_n for the next cycle
    task automatic drive_west();
        if (!offering && reset_left == 0 && idle_left == 0)
            fetch_event();

        if (reset_left > 0) begin
            next_rst_n = 1'b0;
            reset_left--;
            last_progress = cycle;
        end else begin
            next_rst_n = 1'b1;
        end

        if (offering) begin
            next_in_valid = 1'b1;
            next_in_data = event_value[event_position];
        end else begin
            next_in_valid = 1'b0;
            if (idle_left > 0) begin
                idle_left--;
                last_progress = cycle;
            end
        end
    endtask

    // Drive out_ready for the next cycle
    task automatic drive_east();
        logic [31:0] draw;
        case (bp_mode)
            BP_TOGGLE: next_out_ready = !out_ready;
            BP_RANDOM: begin
                roll(draw);
                next_out_ready = (draw % 100) < ready_percent;
            end
            BP_LONG: begin
                if (long_left > 0) begin
                    next_out_ready = 1'b0;
                    long_left--;
                    if (long_left == 0)
                        $display("back-pressure: cycle %0d, out_ready released", cycle);
                end else if (out_valid === 1'b1 && long_high >= LONG_HIGH && !quiet) begin
                    next_out_ready = 1'b0;
                    long_left = LONG_LOW - 1;
                    long_high = 0;
                    $display("back-pressure: cycle %0d, out_ready low for %0d cycles", cycle, LONG_LOW);
                end else begin
                    next_out_ready = 1'b1;
                    long_high++;
                end
            end
            default: next_out_ready = 1'b1;
        endcase
    endtask

    // Draw the scan windows of the scan pass, each at least SHIFT_LONGEST + 2 words from the
    // others so that none opens while another is open. The bank window opens after a box word at
    // least SHIFT_LEAD words into its frame, which the engine takes back to back, so its first
    // edge with scan_en high falls on a bank write. The pose window opens after a trajectory
    // header and lasts at least SHIFT_LEAD cycles, which covers the pose writes of its words.
    task automatic plan_windows();
        integer frame_first [$];
        integer trajectory_first [$];
        integer word;
        integer length;
        integer kind;
        integer tries;
        bit apart;
        logic [31:0] draw;

        foreach (word_hold[w])
            if (word_hold[w] == HOLD_FRAME && w + 1023 < word_total)
                frame_first.push_back(w);
        foreach (trajectory_last_word[key])
            trajectory_first.push_back(trajectory_last_word[key] - 8);
        if (frame_first.size() == 0 || trajectory_first.size() == 0)
            finish_fail($sformatf("case %s lacks an object frame or a trajectory for the scan windows", case_name));

        // Place the bank window, the pose window, then the others anywhere
        for (int k = 0; k < SHIFT_WINDOWS; k++) begin
            kind = k < WINDOW_ANY ? k : WINDOW_ANY;
            tries = 0;
            do begin
                roll(draw);
                case (kind)
                    WINDOW_BANK: begin
                        word = frame_first[draw % frame_first.size()];
                        roll(draw);
                        word += SHIFT_LEAD + int'(draw % (1024 - SHIFT_LEAD));
                    end
                    WINDOW_POSE: word = trajectory_first[draw % trajectory_first.size()];
                    default: word = int'(draw % word_total);
                endcase
                apart = 1'b1;
                for (int j = 0; j < k; j++)
                    if (word > shift_word[j] - SHIFT_LONGEST - 2 && word < shift_word[j] + SHIFT_LONGEST + 2)
                        apart = 1'b0;
                tries++;
            end while (!apart && tries < 1000);
            if (!apart)
                finish_fail($sformatf("no place for scan window %0d in %0d words", k + 1, word_total));
            roll(draw);
            shift_word[k] = word;
            shift_kind[k] = kind;
            if (kind == WINDOW_POSE)
                shift_length[k] = SHIFT_LEAD + int'(draw % (SHIFT_LONGEST - SHIFT_LEAD + 1));
            else
                shift_length[k] = 1 + int'(draw % SHIFT_LONGEST);
        end

        // Sort the windows by word
        for (int i = 1; i < SHIFT_WINDOWS; i++)
            for (int j = i; j > 0 && shift_word[j] < shift_word[j - 1]; j--) begin
                word = shift_word[j];
                length = shift_length[j];
                kind = shift_kind[j];
                shift_word[j] = shift_word[j - 1];
                shift_length[j] = shift_length[j - 1];
                shift_kind[j] = shift_kind[j - 1];
                shift_word[j - 1] = word;
                shift_length[j - 1] = length;
                shift_kind[j - 1] = kind;
            end
        for (int k = 0; k < SHIFT_WINDOWS; k++)
            case (shift_kind[k])
                WINDOW_BANK: $display("shift: window %0d of pass %0d after word %0d, %0d cycles, from a bank write",
                                      k + 1, SHIFT_PASS + 1, shift_word[k], shift_length[k]);
                WINDOW_POSE: $display("shift: window %0d of pass %0d after word %0d, %0d cycles, over pose writes",
                                      k + 1, SHIFT_PASS + 1, shift_word[k], shift_length[k]);
                default: $display("shift: window %0d of pass %0d after word %0d, %0d cycles",
                                  k + 1, SHIFT_PASS + 1, shift_word[k], shift_length[k]);
            endcase
    endtask

    // Drive scan_en for the next cycle
    task automatic drive_scan();
        integer local_words;
        if (shift_left > 0) begin
            shift_left--;
            if (shift_left == 0) begin
                next_scan_en = 1'b0;
                $display("shift: cycle %0d, scan_en low after window %0d", cycle, shift_next);
            end
            return;
        end
        if (!scan_words() || shift_next >= SHIFT_WINDOWS)
            return;
        local_words = word_position - pass_word_base[pass_index];
        if (local_words <= shift_word[shift_next])
            return;
        next_scan_en = 1'b1;
        shift_left = shift_length[shift_next];
        shift_next++;
        $display("shift: cycle %0d, scan_en high for %0d cycles, window %0d after word %0d",
                 cycle, shift_left, shift_next, shift_word[shift_next - 1]);
        report_status();
    endtask

    // Send the case again after a reset
    task automatic start_pass();
        drain_left = -1;
        pass_index++;
        event_position = 0;
        pass_word_base.push_back(word_position);
        start_reset(RESET_MIN);
    endtask

    // Main sequence
    initial begin
        integer lost;
        for (int t = 0; t < TILES; t++) begin
            tile_batch[t] = -1;
            tile_cycle[t] = 0;
            tile_results[t] = 0;
            tile_step[t] = 0;
            tile_wait[t] = 0;
        end
        for (int r = 0; r < TILE_ROWS; r++)
            row_batch[r] = -1;

        if (!$value$plusargs("test=%s", test_name))
            finish_fail("no +test=NAME given");
        if (!$value$plusargs("cases=%s", case_dir))
            case_dir = "tests/cases";
        if (!$value$plusargs("bp=%s", bp_name))
            bp_name = "none";
        if (!$value$plusargs("ready=%d", ready_percent))
            ready_percent = 50;
        if (!$value$plusargs("stall=%d", stall_percent))
            stall_percent = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("repeat=%d", pass_total))
            pass_total = 1;
        if (!$value$plusargs("watchdog=%d", watchdog_limit))
            watchdog_limit = 20000;
        case_name = test_name;
        if (test_name == "shift") begin
            shift_run = 1'b1;
            case_name = SHIFT_CASE;
            pass_total = SHIFT_PASSES;
        end
        case (bp_name)
            "none": bp_mode = BP_NONE;
            "toggle": bp_mode = BP_TOGGLE;
            "random": bp_mode = BP_RANDOM;
            "long": bp_mode = BP_LONG;
            default: finish_fail($sformatf("unknown +bp=%s", bp_name));
        endcase
        if (pass_total < 1)
            finish_fail("+repeat must be at least 1");
        random_state = 32'(seed) * 32'd2654435761 ^ 32'h5a5a_1234;
        if (random_state == 32'd0)
            random_state = 32'd1;

        load_stream({case_dir, "/", case_name, ".in"});
        load_expected({case_dir, "/", case_name, ".exp"});
        classify_words();
        $display("case %s: %0d words, %0d resets, %0d results, %0d passes; bp %s, ready %0d%%, stall %0d%%, seed %0d, period %0.3f ns",
                 case_name, word_total, reset_total, expected_count, pass_total, bp_name, ready_percent,
                 stall_percent, seed, period_ns);
        if (shift_run)
            plan_windows();

        // Hold reset from the start and offer the first word through it
        pass_word_base.push_back(0);
        reset_left = RESET_MIN - 1;
        if (event_count > 0 && event_code[0] == 0) begin
            offering = 1'b1;
            in_valid = 1'b1;
            in_data = event_value[0];
        end

        forever begin
            @(posedge clk);
            cycle++;
            track_reset();
            check_east();
            check_west();
            drive_west();
            drive_east();
            drive_scan();

            // End the scan pass with a reset once its stream is sent and its last window has closed
            if (scan_words() && shift_next == SHIFT_WINDOWS && shift_left == 0 && event_position >= event_count
                && !offering && reset_left == 0 && idle_left == 0) begin
                $display("shift: cycle %0d, pass %0d sent with %0d windows, %0d results not checked",
                         cycle, pass_index + 1, SHIFT_WINDOWS, results_skipped);
                start_pass();
            end

            // Finish a pass once its stream is sent and its last segment is complete
            if (drain_left < 0 && event_position >= event_count && !offering && reset_left == 0 && idle_left == 0
                && !quiet && !settling
                && (segment_seen.exists(input_segment) ? segment_seen[input_segment] : 0)
                   == (segment_expected.exists(reset_total) ? segment_expected[reset_total] : 0)) begin
                $display("all results of segment %0d received at cycle %0d, draining", input_segment, cycle);
                drain_left = DRAIN;
            end
            if (drain_left > 0) begin
                drain_left--;
                last_progress = cycle;
            end

            // Send the case again after a reset
            if (drain_left == 0 && pass_index + 1 < pass_total)
                start_pass();
            if (drain_left == 0)
                break;

            if (cycle - last_progress > watchdog_limit)
                finish_fail($sformatf("watchdog, no progress for %0d cycles", watchdog_limit));

            // Change the inputs away from the sampling edge
            @(negedge clk);
            rst_n = next_rst_n;
            in_valid = next_in_valid;
            in_data = next_in_data;
            out_ready = next_out_ready;
            scan_en = next_scan_en;
        end

        // Summary
        lost = expected_count * pass_total - results_checked;
        report_status();
        if (shift_run) begin
            lost -= expected_count;
            $display("%0d results of the scan pass not checked, %0d lost to the reset after it",
                     results_skipped, expected_count - results_skipped);
        end
        $display("%0d results of earlier segments lost to reset", lost);
        $display("turnover: %0d early turnovers timed, %0d at the figure, %0d within the wait allowance, %0d not timed after a late result",
                 early_timed, early_exact, early_waited, early_held);
        if (rate_words > 0)
            fail_check($sformatf("rate window %0d open at the end of the case, %0d of its %0d words taken",
                                 rate_index, rate_taken, rate_words));
        if (rate_index > 0)
            $display("rate: %0d windows, %0d missed", rate_index, rate_missed);
        if (error_count > 0)
            finish_fail($sformatf("%0d errors", error_count));
        if (interval_count > 0) begin
            $display("throughput: %0d intervals, mean %0.1f cycles per trajectory per tile",
                     interval_count, real'(interval_sum) / interval_count);
            if (test_name == "workload" && bp_mode == BP_NONE && stall_percent == 0)
                $display("FIGURE cycles_per_trajectory %0.1f", real'(interval_sum) / interval_count);
        end
        $display("BENCH PASS");
        $finish;
    end

endmodule
