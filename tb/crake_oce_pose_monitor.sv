// Pose buffer write monitor, bound into the top-level testbench
//
// The specification (Memories) writes each trajectory word into both pose
// buffers in the same cycle, and gives the sequencers' reads priority over
// that write. This monitor samples the write strobe (ce_in and we_in) of each
// fakeram_256x64 instance at every edge of the bench's clock, and fails when
// the two buffers are not written at the same edges once the logic has been
// reset. Like the clock gate monitor, it judges a macro's pins, which keep
// their names when a design is flattened, so it is used only in the extra
// bench of the mutant draws.

`timescale 1ns/1ps

package crake_oce_pose_census;
    int buffers = 0;
    bit written [2] = '{1'b0, 1'b0};
    int write_edges = 0;
    int misses = 0;
endpackage

module crake_oce_pose_monitor (
    input ce_in,
    input we_in
);
    import crake_oce_pose_census::*;

    int index;

    initial begin
        index = buffers;
        buffers++;
    end

    // The strobe as the macro takes it at this edge
    always @(posedge crake_oce_tb.clk)
        if (index < 2)
            written[index] = ce_in === 1'b1 && we_in === 1'b1;
endmodule

// Compares the two buffers' strobes after each edge, and fails a run in which
// there were not two buffers or no write was seen
module crake_oce_pose_report;
    import crake_oce_pose_census::*;

    localparam integer RESET_EDGES = 5;
    localparam integer MISS_REPORTS = 4;

    logic [RESET_EDGES-1:0] reset_history = '0;
    bit reset_seen = 1'b0;

    always @(posedge crake_oce_tb.clk)
        reset_history <= {reset_history[RESET_EDGES-2:0], crake_oce_tb.rst_n === 1'b0};

    always @(negedge crake_oce_tb.clk) begin
        if (reset_seen && buffers == 2) begin
            if (written[0] || written[1])
                write_edges++;
            if (written[0] != written[1]) begin
                misses++;
                if (misses <= MISS_REPORTS)
                    $error("pose monitor: buffer %0d written alone at cycle %0d", written[0] ? 0 : 1,
                           crake_oce_tb.cycle);
            end
        end
        if (reset_history[RESET_EDGES-1])
            reset_seen = 1'b1;
        if (crake_oce_tb.drain_left == 1)
            $display("pose monitor: %0d buffers, %0d edges with a write, %0d misses", buffers, write_edges, misses);
    end

    final begin
        if (buffers != 2)
            $error("pose monitor: %0d pose buffer instances found, expected 2", buffers);
        else if (write_edges == 0)
            $error("pose monitor: no write to the pose buffers was seen");
    end
endmodule

bind fakeram_256x64 crake_oce_pose_monitor u_pose_monitor (
    .ce_in (ce_in),
    .we_in (we_in)
);

bind crake_oce_tb crake_oce_pose_report u_pose_report ();
