// Output merge

module slc_output_merge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         slot_start,
    input  wire         tag_enabled,
    input  wire         tag_first,
    input  wire         tag_gap,
    input  wire [3:0]   po_valid,
    input  wire [255:0] po_data,
    input  wire [3:0]   po_excised,
    input  wire         out_ready,
    output reg          out_valid,
    output reg  [63:0]  out_data,
    output reg          out_excised,
    output reg          out_first,
    output reg          out_gap,
    output wire         room
);

    `include "slc_params.vh"

    localparam integer ROWS       = OUT_DEPTH / 4;
    localparam integer LAST_ROWS  = ROWS - 1;
    localparam integer LAST_DEPTH = OUT_DEPTH - 1;
    localparam integer ROOM_DEPTH = OUT_DEPTH - 4;
    localparam [1:0]   LAST_ROW   = LAST_ROWS[1:0];
    localparam [3:0]   LAST_ENTRY = LAST_DEPTH[3:0];
    localparam [5:0]   ROOM_LIMIT = ROOM_DEPTH[5:0];

    wire [11:0]             tag_store;
    reg  [1:0]              tag_write;
    reg  [1:0]              tag_read;
    reg  [2:0]              in_flight;
    reg  [4:0]              count;
    reg  [1:0]              write_row;
    reg  [3:0]              read_entry;
    wire [67*OUT_DEPTH-1:0] storage;

    // Pair the returning beats with the tags of their slot
    wire [2:0] tag_head     = tag_store[3*tag_read +: 3];
    wire       head_enabled = tag_head[2];
    wire       head_first   = tag_head[1];
    wire       head_gap     = tag_head[0];
    wire       strobe       = &po_valid;
    wire       row_write    = strobe && head_enabled;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            tag_write <= 2'd0;
            tag_read  <= 2'd0;
        end else begin
            if (slot_start)
                tag_write <= tag_write + 2'd1;
            if (strobe)
                tag_read <= tag_read + 2'd1;
        end

    // Keep one tag register per place, written by a decoded select
    // A write through a computed part-select index was read with too narrow
    // an index by one synthesis front end, so each place has its own enable.
    genvar place;
    generate
        for (place = 0; place < 4; place = place + 1) begin : g_tag
            localparam [1:0] PLACE = place;
            reg [2:0] tag_entry;

            always @(posedge clk or negedge rst_n)
                if (!rst_n)
                    tag_entry <= 3'd0;
                else if (slot_start && tag_write == PLACE)
                    tag_entry <= {tag_enabled, tag_first, tag_gap};

            assign tag_store[3*place +: 3] = tag_entry;
        end
    endgenerate

    // Build a row of four beats, beam 4s first
    wire [267:0] row_input;

    genvar column;
    generate
        for (column = 0; column < 4; column = column + 1) begin : g_column
            localparam LEADS = column == 0;
            assign row_input[67*column +: 67] = {head_gap, head_first && LEADS, po_excised[column], po_data[64*column +: 64]};
        end
    endgenerate

    // Write the row into the next free place
    genvar row;
    generate
        for (row = 0; row < ROWS; row = row + 1) begin : g_row
            localparam [1:0] ROW = row;
            wire        row_clk;
            reg [267:0] row_data;

            slc_clock_gate u_gate (
                .clk     (clk),
                .enable  (row_write && write_row == ROW),
                .scan_en (scan_en),
                .gclk    (row_clk)
            );

            always @(posedge row_clk)
                row_data <= row_input;

            assign storage[268*row +: 268] = row_data;
        end
    endgenerate

    // Move one beat a cycle into the output register
    wire        read  = count != 5'd0 && (!out_valid || out_ready);
    wire [66:0] entry = storage[67*read_entry +: 67];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            out_valid   <= 1'b0;
            out_excised <= 1'b0;
            out_first   <= 1'b0;
            out_gap     <= 1'b0;
        end else begin
            out_valid <= read || (out_valid && !out_ready);
            if (read) begin
                out_excised <= entry[64];
                out_first   <= entry[65];
                out_gap     <= entry[66];
            end
        end

    always @(posedge clk)
        if (read)
            out_data <= entry[63:0];

    // Count stored beats and slots in flight for the credits
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            in_flight  <= 3'd0;
            count      <= 5'd0;
            write_row  <= 2'd0;
            read_entry <= 4'd0;
        end else begin
            in_flight <= in_flight + {2'd0, slot_start && tag_enabled} - {2'd0, row_write};
            count     <= count + (row_write ? 5'd4 : 5'd0) - {4'd0, read};
            if (row_write)
                write_row <= write_row == LAST_ROW ? 2'd0 : write_row + 2'd1;
            if (read)
                read_entry <= read_entry == LAST_ENTRY ? 4'd0 : read_entry + 4'd1;
        end

    assign room = {1'b0, in_flight, 2'b00} + {1'b0, count} <= ROOM_LIMIT;

endmodule
