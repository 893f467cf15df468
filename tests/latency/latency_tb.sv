// Latency probe of the top level

// Row groups of the design, four unless the build defines CRAKE_TILE_ROWS
`ifndef CRAKE_TILE_ROWS
`define CRAKE_TILE_ROWS 4
`endif

// Name the design by its row groups
`define CRAKE_OCE_TOP_4 crake_oce
`define CRAKE_OCE_TOP_3 crake_oce_12tile
`define CRAKE_OCE_TOP(rows) `CRAKE_OCE_TOP_``rows

module latency_tb;

    localparam integer TILE_ROWS = `CRAKE_TILE_ROWS;
    localparam integer SCAN_WIDTH = TILE_ROWS * 4 * 8 + 24;
    localparam integer WORD_LIMIT = 2048;
    localparam integer CYCLE_LIMIT = 8000;

    // Clock and edge count
    logic clk = 1'b0;
    integer cycle = 0;

    always #1 clk = !clk;

    always @(posedge clk)
        cycle <= cycle + 1;

    // Design under test
    logic rst_n = 1'b0;
    logic in_valid = 1'b0;
    logic [127:0] in_data = 128'd0;
    wire in_ready;
    wire out_valid;
    wire [63:0] out_data;
    logic out_ready = 1'b1;
    wire [SCAN_WIDTH-1:0] scan_out;

    `CRAKE_OCE_TOP(`CRAKE_TILE_ROWS) dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_data   (in_data),
        .in_ready  (in_ready),
        .out_valid (out_valid),
        .out_data  (out_data),
        .out_ready (out_ready),
        .scan_en   (1'b0),
        .scan_in   ({SCAN_WIDTH{1'b0}}),
        .scan_out  (scan_out)
    );

    // Probe settings
    logic [127:0] words [0:WORD_LIMIT-1];
    integer word_count = 0;
    integer chosen_frame = 0;
    integer chosen_step = 0;
    integer chosen_object = 0;
    string word_file;

    initial begin
        if (!$value$plusargs("words=%s", word_file))
            $fatal(1, "latency: no +words file");
        if (!$value$plusargs("count=%d", word_count) || word_count > WORD_LIMIT)
            $fatal(1, "latency: no +count, or over %0d", WORD_LIMIT);
        void'($value$plusargs("frame=%d", chosen_frame));
        void'($value$plusargs("step=%d", chosen_step));
        void'($value$plusargs("object=%d", chosen_object));
        $readmemh(word_file, words, 0, word_count - 1);
        $display("latency: %0d words, box of step %0d, object %0d in frame %0d",
                 word_count, chosen_step, chosen_object, chosen_frame);
    end

    // Send the words after a reset, counting each word taken at a rising
    // edge and changing inputs at the falling edge
    integer sent = 0;

    always @(posedge clk)
        if (in_valid && in_ready)
            sent <= sent + 1;

    always @(negedge clk) begin
        rst_n <= cycle >= 8;
        in_valid <= cycle >= 16 && sent < word_count;
        if (sent < word_count)
            in_data <= words[sent];
    end

    // Find the chosen box's address in a row's bank address register, and
    // take its bank from the rotation that the crossbar applies in that cycle
    integer address_cycle = -1;
    integer address_row = -1;
    wire [7:0] chosen_address = 8'(16 * chosen_step + chosen_object / 4);
    wire [1:0] rotation = dut.u_crossbar.rotation;

    genvar g;
    genvar c;

    generate
        for (g = 0; g < TILE_ROWS; g = g + 1) begin : g_row_probe
            wire       reading = dut.g_row[g].u_sequencer.box_read;
            wire       frame = dut.g_row[g].u_sequencer.box_frame;
            wire [7:0] address = dut.g_row[g].u_sequencer.box_address;
            wire [1:0] bank = 2'(g) + rotation;

            always @(negedge clk)
                if (reading && frame == chosen_frame[0] && address == chosen_address
                    && bank == 2'(chosen_object % 4) && address_cycle < 0) begin
                    address_cycle = cycle;
                    address_row = g;
                    $display("latency: cycle %0d, row %0d addresses bank %0d at %0d",
                             cycle, g, 4 * chosen_frame + chosen_object % 4, address);
                end

            for (c = 0; c < 4; c = c + 1) begin : g_tile_probe
                wire        valid = dut.g_row[g].g_tile[c].u_tile.u_datapath.t11_valid;
                wire        finish = dut.g_row[g].g_tile[c].u_tile.u_datapath.t11_finish;
                wire [23:0] cost = dut.g_row[g].g_tile[c].u_tile.u_datapath.t11_cost;
                logic       costed = 1'b0;
                logic       finished = 1'b0;

                // The chosen box is the only one present, so the first
                // non-zero cost is its update
                always @(negedge clk) begin
                    if (valid && cost != 24'd0 && !costed) begin
                        costed = 1'b1;
                        update_seen(cycle, 4 * g + c, cost);
                    end
                    if (valid && finish && !finished) begin
                        finished = 1'b1;
                        final_seen(cycle, 4 * g + c);
                    end
                end
            end
        end
    endgenerate

    integer update_cycle = -1;
    integer update_tile = -1;
    integer final_cycle = -1;
    integer final_tile = -1;

    task automatic update_seen(input integer at, input integer tile, input logic [23:0] cost);
        if (update_cycle >= 0)
            $error("latency: a second accumulator update, tile %0d", tile);
        update_cycle = at;
        update_tile = tile;
        $display("latency: cycle %0d, tile %0d accumulates cost %0d", at, tile, cost);
    endtask

    task automatic final_seen(input integer at, input integer tile);
        if (final_cycle >= 0)
            $error("latency: a second final update, tile %0d", tile);
        final_cycle = at;
        final_tile = tile;
        $display("latency: cycle %0d, tile %0d makes its final update", at, tile);
    endtask

    // Take the result and report both latencies
    always @(negedge clk) begin
        if (out_valid) begin
            $display("latency: cycle %0d, out_valid with id %h cost %0d collided %0d step %0d row %0d",
                     cycle, out_data[31:0], out_data[55:32], out_data[56], out_data[60:57], out_data[62:61]);
            if (address_cycle < 0 || update_cycle < 0 || final_cycle < 0)
                $fatal(1, "latency: a result without the address, update and final update seen");
            $display("latency: address to update %0d cycles", update_cycle - address_cycle);
            $display("latency: final update to out_valid %0d cycles", cycle - final_cycle);
            $display("latency: probe done at cycle %0d", cycle);
            $finish;
        end
        if (cycle % 1000 == 0 && cycle > 0)
            $display("latency: cycle %0d, %0d of %0d words sent", cycle, sent, word_count);
        if (cycle >= CYCLE_LIMIT)
            $fatal(1, "latency: no result after %0d cycles", CYCLE_LIMIT);
    end

endmodule
