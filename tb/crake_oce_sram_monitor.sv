// SRAM enable monitor for scan shift

`timescale 1ns/1ps

package crake_oce_sram_census;
    int macros = 0;
    int shift_edges = 0;
    int misses = 0;
endpackage

module crake_oce_sram_monitor (
    input clk,
    input ce_in,
    input we_in
);
    import crake_oce_sram_census::*;

    localparam integer MISS_REPORTS = 4;

    bit missed = 1'b0;
    logic ce_seen = 1'b0;
    logic we_seen = 1'b0;
    string where;

    initial begin
        macros++;
        where = $sformatf("%m");
    end

    // Sample the enables as the macro takes them, X or Z counting as asserted
    always @(posedge clk) begin
        ce_seen = ce_in;
        we_seen = we_in;
        missed = crake_oce_tb.scan_en === 1'b1 && (ce_in !== 1'b0 || we_in !== 1'b0);
    end

    // Report away from the edge, where the bench's cycle count is settled
    always @(negedge crake_oce_tb.clk)
        if (missed) begin
            missed = 1'b0;
            misses++;
            if (misses <= MISS_REPORTS)
                $error("sram monitor: %s: ce_in %b we_in %b at an edge with scan_en high, cycle %0d",
                       where, ce_seen, we_seen, crake_oce_tb.cycle);
        end
endmodule

// Counts the edges with scan_en high and prints the counts at the last cycle of each drain,
// ahead of the bench's BENCH PASS line. At the last pass it hands a miss, a wrong macro count or
// a shift run without a window to the bench as an error, which ends the run with BENCH FAIL.
module crake_oce_sram_report;
    import crake_oce_sram_census::*;

    localparam integer MACROS = 10;

    always @(posedge crake_oce_tb.clk)
        if (crake_oce_tb.scan_en === 1'b1)
            shift_edges++;

    always @(negedge crake_oce_tb.clk)
        if (crake_oce_tb.drain_left == 1) begin
            $display("sram monitor: %0d macros, %0d edges with scan_en high, %0d misses",
                     macros, shift_edges, misses);
            if (crake_oce_tb.pass_index + 1 == crake_oce_tb.pass_total) begin
                if (macros != MACROS)
                    crake_oce_tb.fail_check($sformatf("sram monitor: %0d SRAM instances found, expected %0d",
                                                      macros, MACROS));
                if (misses > 0)
                    crake_oce_tb.fail_check($sformatf("sram monitor: %0d enables asserted at edges with scan_en high",
                                                      misses));
                if (crake_oce_tb.test_name == "shift" && shift_edges == 0)
                    crake_oce_tb.fail_check("sram monitor: no edge with scan_en high in test=shift");
            end
        end
endmodule

bind fakeram_256x128 crake_oce_sram_monitor u_sram_monitor (
    .clk   (clk),
    .ce_in (ce_in),
    .we_in (we_in)
);

bind fakeram_256x64 crake_oce_sram_monitor u_sram_monitor (
    .clk   (clk),
    .ce_in (ce_in),
    .we_in (we_in)
);

bind crake_oce_tb crake_oce_sram_report u_sram_report ();
