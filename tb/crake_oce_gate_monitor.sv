// Tile clock gate monitor, bound into the top-level testbench
//
// The specification (Clocks, reset and modes) opens each tile's clock gate
// while the tile's registered reset is low, and opens it otherwise only while
// one of T0 to T11 holds a test. This monitor judges the gated clock at the
// gate cell's GCLK pin, which keeps its name when a design is flattened, and
// takes the clock, the reset and the drain count from the bench:
//
// * open: every edge at which the logic is in reset, that is 5 edges after
//   rst_n was sampled low (the pin register and the two stages of each level),
//   must reach GCLK;
// * closed: no edge may reach GCLK in the last GATE_IDLE cycles of a drain,
//   when every result of the stream has left the east port at least 100
//   cycles earlier and no tile holds a test;
// * no GCLK edge while the bench's clock is low.
//
// The bench itself reads only the ports. This file reaches inside the design,
// so it is used only as an extra bench of the mutant draws, where it counts
// toward the bars outside a release.

`timescale 1ns/1ps

package crake_oce_gate_census;
    int gates = 0;
    int open_edges = 0;
    int closed_edges = 0;
    int misses = 0;
endpackage

module crake_oce_gate_monitor (
    input GCLK
);
    import crake_oce_gate_census::*;

    localparam integer GATE_IDLE = 100;
    localparam integer RESET_EDGES = 5;
    localparam integer MISS_REPORTS = 4;

    logic [RESET_EDGES-1:0] reset_history = '0;
    bit pulsed = 1'b0;
    bit want_open = 1'b0;
    bit want_closed = 1'b0;
    bit reset_seen = 1'b0;
    string where;

    initial begin
        gates++;
        where = $sformatf("%m");
    end

    task automatic miss(input string what);
        misses++;
        if (misses <= MISS_REPORTS)
            $error("gate monitor: %s: %s at cycle %0d", where, what, crake_oce_tb.cycle);
    endtask

    always @(posedge GCLK) begin
        pulsed = 1'b1;
        if (reset_seen && crake_oce_tb.clk !== 1'b1)
            miss("gated clock rose while clk was low");
    end

    // rst_n as the pin register samples it
    always @(posedge crake_oce_tb.clk)
        reset_history <= {reset_history[RESET_EDGES-2:0], crake_oce_tb.rst_n === 1'b0};

    // Judge the edge that has passed, then set the expectation for the next one
    always @(negedge crake_oce_tb.clk) begin
        if (want_open) begin
            open_edges++;
            if (!pulsed)
                miss("gated clock closed at an edge with the logic in reset");
        end
        if (want_closed) begin
            closed_edges++;
            if (pulsed)
                miss("gated clock open at an edge with every tile idle");
        end
        pulsed = 1'b0;
        if (reset_history[RESET_EDGES-1])
            reset_seen = 1'b1;
        want_open = reset_history[RESET_EDGES-1];
        want_closed = reset_seen && !reset_history[RESET_EDGES-1]
            && crake_oce_tb.drain_left > 0 && crake_oce_tb.drain_left <= GATE_IDLE;
    end
endmodule

// Reports the counts at the last cycle of each drain, ahead of the bench's
// BENCH PASS line, which must stay the last line of a passing run, and fails a
// run in which the monitors judged nothing
module crake_oce_gate_report;
    import crake_oce_gate_census::*;

    always @(negedge crake_oce_tb.clk)
        if (crake_oce_tb.drain_left == 1)
            $display("gate monitor: %0d gates, %0d edges in reset seen open, %0d idle edges seen closed, %0d misses",
                     gates, open_edges, closed_edges, misses);

    final begin
        if (gates != crake_oce_tb.TILES)
            $error("gate monitor: %0d clock gate cells found, expected one in each of %0d tiles",
                   gates, crake_oce_tb.TILES);
        else if (open_edges == 0 || closed_edges == 0)
            $error("gate monitor: %0d edges in reset and %0d idle edges judged, and both must be more than 0",
                   open_edges, closed_edges);
    end
endmodule

bind ICGx1_ASAP7_75t_L crake_oce_gate_monitor u_gate_monitor (
    .GCLK (GCLK)
);

bind crake_oce_tb crake_oce_gate_report u_gate_report ();
