// Pose store write monitor

`timescale 1ns/1ps

// Bound by name into the RTL's pose store, so it cannot serve a netlist
module crake_oce_stream_monitor (
    input       clk,
    input       rst_n,
    input       write_pending,
    input       write_ready,
    input       write_now,
    input [1:0] read_now
);
    localparam integer REFUSAL_REPORTS = 4;

    longint writes = 0;
    longint lost = 0;
    longint refused = 0;
    integer run = 0;
    integer longest = 0;

    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            run = 0;
        end else begin
            // Count the writes, and the cycles in which a pending write loses to a read
            if (write_now === 1'b1)
                writes++;
            if (write_pending === 1'b1 && read_now !== 2'b00) begin
                lost++;
                run++;
                if (run > longest)
                    longest = run;
            end else begin
                run = 0;
            end

            // Catch a refusal with no read granted, which holds the stream for nothing
            if (write_pending === 1'b1 && write_ready !== 1'b1 && read_now === 2'b00) begin
                refused++;
                if (refused <= REFUSAL_REPORTS)
                    $error("stream monitor: cycle %0d, pending write refused with no read granted",
                           crake_oce_tb.cycle);
            end
        end
    end

    // Report once the bench drains
    always @(negedge clk)
        if (crake_oce_tb.drain_left == 1)
            $display("stream monitor: %0d writes, %0d cycles lost to reads, longest run %0d, %0d refused with no read",
                     writes, lost, longest, refused);
endmodule

bind crake_pose_store crake_oce_stream_monitor u_stream_monitor (.*);
