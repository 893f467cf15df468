// Bank rotation crossbar

module crake_crossbar #(
    parameter ROWS = 4
) (
    input                 clk,
    input                 rst_n,

    input  [ROWS-1:0]     read_valid,
    input  [ROWS-1:0]     read_frame,
    input  [8*ROWS-1:0]   read_address,
    input  [4*ROWS-1:0]   read_control,

    input  [7:0]          write_enable,
    input  [7:0]          write_address,

    output [7:0]          bank_enable,
    output [7:0]          bank_write,
    output [63:0]         bank_address,
    input  [719:0]        bank_read,

    output [99*ROWS-1:0]  box_bus
);

    // Global rotation

    reg [1:0] rotation;
    reg [1:0] rotation_read;

    always @(posedge clk) begin
        if (!rst_n) begin
            rotation <= 2'd0;
            rotation_read <= 2'd0;
        end else begin
            rotation <= rotation + 2'd1;
            rotation_read <= rotation;
        end
    end

    // Give bank 4f + ((g + rotation) mod 4) to row g

    genvar b;
    genvar g;

    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            localparam [2:0] BANK = b;
            localparam       FRAME = BANK[2];
            localparam [1:0] BANK_LOW = BANK[1:0];

            reg       reading;
            reg [7:0] address;

            always @* begin : pick
                integer row;
                reg [1:0] row_bank;
                reading = 1'b0;
                address = 8'd0;
                for (row = 0; row < ROWS; row = row + 1) begin
                    row_bank = row[1:0] + rotation;
                    if (read_valid[row] && read_frame[row] == FRAME && row_bank == BANK_LOW) begin
                        reading = 1'b1;
                        address = address | read_address[8 * row +: 8];
                    end
                end
            end

            // The ingress writes only a frame that no row reads, so a read never displaces a write.
            assign bank_enable[b] = reading || write_enable[b];
            assign bank_write[b] = !reading && write_enable[b];
            assign bank_address[8 * b +: 8] = reading ? address : write_address;
        end
    endgenerate

    // Read stage and box register per row

    generate
        for (g = 0; g < ROWS; g = g + 1) begin : g_row
            localparam [1:0] ROW_INDEX = g;

            reg        read_valid_q;
            reg        read_frame_q;
            reg [3:0]  read_step_q;
            reg [3:0]  read_control_q;
            reg        box_valid;
            reg [3:0]  box_step;
            reg [3:0]  box_control;
            reg [89:0] box_data;

            // Select the bank that the rotation gave this row a cycle earlier
            wire [1:0] bank_low = ROW_INDEX + rotation_read;
            wire [2:0] bank = {read_frame_q, bank_low};

            always @(posedge clk) begin
                if (!rst_n) begin
                    read_valid_q <= 1'b0;
                    box_valid <= 1'b0;
                end else begin
                    read_valid_q <= read_valid[g];
                    box_valid <= read_valid_q;
                end
            end

            always @(posedge clk) begin
                read_frame_q <= read_frame[g];
                read_step_q <= read_address[8 * g + 4 +: 4];
                read_control_q <= read_control[4 * g +: 4];
                box_step <= read_step_q;
                box_control <= read_control_q;
                box_data <= bank_read[90 * bank +: 90];
            end

            // Box bus: valid, configuration set, pose set, step, last, first, box
            assign box_bus[99 * g +: 99] = {box_valid, box_control[3:2], box_step, box_control[1:0], box_data};
        end
    endgenerate

endmodule
