// Pose buffers and read arbiter

module crake_pose_store #(
    parameter ROWS = 4
) (
    input                 clk,
    input                 rst_n,

    input  [ROWS-1:0]     read_request,
    input  [ROWS-1:0]     read_buffer,
    input  [8*ROWS-1:0]   read_address,
    output reg [ROWS-1:0] read_grant,
    output reg [ROWS-1:0] read_done,
    output reg [127:0]    read_data,

    input                 write_valid,
    input  [7:0]          write_address,
    input  [127:0]        write_data,
    output                write_ready
);

    // Pending ingress write

    reg         write_pending;
    reg [7:0]   pending_address;
    reg [127:0] pending_data;

    wire [1:0] read_now;
    wire       write_now = write_pending && read_now == 2'b00;

    assign write_ready = !write_pending;

    always @(posedge clk) begin
        if (!rst_n)
            write_pending <= 1'b0;
        else if (write_valid)
            write_pending <= 1'b1;
        else if (write_now)
            write_pending <= 1'b0;
    end

    // Load the write while none is pending, so the enable comes from a register
    always @(posedge clk) begin
        if (!write_pending) begin
            pending_address <= write_address;
            pending_data <= write_data;
        end
    end

    // One arbiter and one buffer per step parity

    wire [2*ROWS-1:0] grant_now;

    genvar p;

    generate
        for (p = 0; p < 2; p = p + 1) begin : g_buffer
            // Skip a row whose grant is still registered, because its request drops one cycle later.
            wire [ROWS-1:0] eligible = read_request & ~read_grant & (p == 1 ? read_buffer : ~read_buffer);

            reg [ROWS-1:0] grant;
            reg [1:0]      last_row;
            reg [1:0]      next_row;
            reg            found;
            reg [7:0]      address;

            // Pick the next eligible row after the last one served
            always @* begin : pick
                integer offset;
                integer row;
                integer turn;
                found = 1'b0;
                next_row = last_row;
                grant = {ROWS{1'b0}};
                for (offset = 1; offset <= ROWS; offset = offset + 1) begin
                    turn = {30'd0, last_row} + offset;
                    if (turn >= ROWS)
                        turn = turn - ROWS;
                    for (row = 0; row < ROWS; row = row + 1) begin
                        if (!found && eligible[row] && turn == row) begin
                            found = 1'b1;
                            next_row = row[1:0];
                            grant[row] = 1'b1;
                        end
                    end
                end
            end

            always @(posedge clk) begin
                if (!rst_n)
                    last_row <= 2'd0;
                else if (found)
                    last_row <= next_row;
            end

            // Select the granted row's address
            always @* begin : select
                integer row;
                address = 8'd0;
                for (row = 0; row < ROWS; row = row + 1)
                    address = address | ({8{grant[row]}} & read_address[8 * row +: 8]);
            end

            wire [63:0] buffer_read;

            assign read_now[p] = found;
            assign grant_now[ROWS * p +: ROWS] = grant;

            crake_sram_256x64 u_buffer (
                .clk   (clk),
                .ce    (found || write_now),
                .we    (write_now),
                .addr  (found ? address : pending_address),
                .wdata (pending_data[64 * p +: 64]),
                .rdata (buffer_read)
            );

            // Register the read word for the sequencers, which take it in the cycle of read_done
            always @(posedge clk) begin
                read_data[64 * p +: 64] <= buffer_read;
            end
        end
    endgenerate

    // Grant, then data one cycle later

    always @(posedge clk) begin
        if (!rst_n) begin
            read_grant <= {ROWS{1'b0}};
            read_done <= {ROWS{1'b0}};
        end else begin
            read_grant <= grant_now[ROWS-1:0] | grant_now[2*ROWS-1:ROWS];
            read_done <= read_grant;
        end
    end

endmodule
