// Four-state reset of the top level

// Row groups of the design, four unless the build defines CRAKE_TILE_ROWS
`ifndef CRAKE_TILE_ROWS
`define CRAKE_TILE_ROWS 4
`endif

// Name the design by its row groups
`define CRAKE_OCE_TOP_4 crake_oce
`define CRAKE_OCE_TOP_3 crake_oce_12tile
`define CRAKE_OCE_TOP(rows) `CRAKE_OCE_TOP_``rows

module reset_x_tb;

    localparam integer TILE_ROWS = `CRAKE_TILE_ROWS;
    localparam integer TILES = TILE_ROWS * 4;
    localparam integer SCAN_WIDTH = TILES * 8 + 24;
    localparam integer RESETS = 3 + TILES;
    localparam integer AFTER_RESET = 64;
    localparam integer CYCLE_LIMIT = 200;

    // Clock and edge count
    logic clk = 1'b0;
    integer cycle = 0;

    always #1 clk = !clk;

    always @(posedge clk)
        cycle <= cycle + 1;

    // Design under test, with the stream inputs unknown until the reset ends
    integer reset_cycles = 4;
    logic rst_n = 1'b0;
    logic in_valid = 1'bx;
    logic [127:0] in_data = 128'bx;
    logic out_ready = 1'bx;
    logic [SCAN_WIDTH-1:0] scan_in = {SCAN_WIDTH{1'bx}};
    wire in_ready;
    wire out_valid;
    wire [63:0] out_data;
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
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    initial begin
        void'($value$plusargs("reset_cycles=%d", reset_cycles));
        $display("reset: rst_n low for %0d cycles from an unknown state", reset_cycles);
    end

    // Release the reset after its length, then hold the streams idle
    always @(negedge clk)
        if (cycle == reset_cycles) begin
            rst_n <= 1'b1;
            in_valid <= 1'b0;
            in_data <= 128'd0;
            out_ready <= 1'b1;
        end

    // Control outputs and the registered resets of both levels
    wire [TILES-1:0] result_valid;
    wire [RESETS-1:0] resets;

    reset_x_probes #(
        .TILE_ROWS (TILE_ROWS)
    ) probes (
        .result_valid (result_valid),
        .resets       (resets)
    );

    wire [1:0] stream_controls = {in_ready, out_valid};

    // Check each cycle after its edge
    integer failures = 0;
    integer together = 0;
    integer together_most = 0;
    integer enter_cycle = -1;
    integer left_cycle = -1;
    integer ready_cycle = -1;

    task automatic check_controls(input string name, input logic [TILES-1:0] value, input integer from);
        if (enter_cycle < 0 || cycle < from)
            return;
        if ($isunknown(value)) begin
            $display("reset: FAIL cycle %0d, %s is unknown (%b)", cycle, name, value);
            failures = failures + 1;
        end else if ((left_cycle < 0 || cycle <= left_cycle) && value != 0) begin
            $display("reset: FAIL cycle %0d, %s is not low while the logic is in reset (%b)", cycle, name, value);
            failures = failures + 1;
        end
    endtask

    always @(negedge clk) begin
        if (cycle > 0 && (left_cycle < 0 || cycle <= left_cycle + 1))
            $display("reset: cycle %0d, rst_n %b, resets %b, in_ready %b, out_valid %b, result_valid %b",
                     cycle, rst_n, resets, in_ready, out_valid, result_valid);

        // Count the edges at which every register of both levels is in reset
        if (resets === {RESETS{1'b0}}) begin
            together = together + 1;
            if (together > together_most)
                together_most = together;
            if (enter_cycle < 0) begin
                enter_cycle = cycle;
                $display("reset: cycle %0d, the registered resets of both levels are low", cycle);
            end
        end else begin
            together = 0;
        end

        // Find the cycle in which all the logic has left reset, on one edge
        if (enter_cycle >= 0 && left_cycle < 0 && resets !== {RESETS{1'b0}}) begin
            if (resets !== {RESETS{1'b1}}) begin
                $display("reset: FAIL cycle %0d, the registered resets leave reset on different edges (%b)", cycle, resets);
                failures = failures + 1;
            end
            left_cycle = cycle;
            $display("reset: cycle %0d, the logic of both levels has left reset", cycle);
        end

        // The stream handshakes are reset one edge ahead of the logic, and
        // the tiles' result registers take the reset at the next edge
        check_controls("in_ready and out_valid", TILES'(stream_controls), enter_cycle);
        check_controls("result_valid", result_valid, enter_cycle + 1);

        if (in_ready === 1'b1 && ready_cycle < 0 && left_cycle >= 0) begin
            ready_cycle = cycle;
            $display("reset: cycle %0d, in_ready rises", cycle);
        end

        if (cycle >= CYCLE_LIMIT || (left_cycle >= 0 && cycle == left_cycle + AFTER_RESET))
            finish_run();
    end

    task automatic finish_run();
        if (enter_cycle < 0 || left_cycle < 0) begin
            $display("reset: FAIL the logic never entered or never left reset");
            failures = failures + 1;
        end
        if (together_most < reset_cycles) begin
            $display("reset: FAIL both levels were in reset together for %0d edges, fewer than %0d", together_most, reset_cycles);
            failures = failures + 1;
        end
        if (ready_cycle < 0) begin
            $display("reset: FAIL in_ready never rose after the reset");
            failures = failures + 1;
        end
        $display("reset: both levels in reset together for %0d edges", together_most);
        $display("reset: logic in reset from cycle %0d, out of reset after cycle %0d, in_ready high from cycle %0d",
                 enter_cycle, left_cycle, ready_cycle);
        $display("reset: %0d failures in %0d cycles", failures, cycle);
        if (failures != 0)
            $error("reset: the four-state reset check failed");
        $finish;
    endtask

endmodule
