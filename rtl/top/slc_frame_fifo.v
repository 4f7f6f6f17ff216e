// Frame FIFO

module slc_frame_fifo (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         write_valid,
    input  wire         write_last,
    input  wire [5:0]   write_offset,
    input  wire [63:0]  write_data,
    output wire [3:0]   free_rows,
    output reg  [7:0]   commit_count,
    output reg  [7:0]   take_count,
    output wire         available,
    input  wire         read_load,
    input  wire         read_frame,
    input  wire         read_take,
    output reg  [255:0] main_beats,
    output reg  [255:0] aux_beats
);

    reg  [1:0]    commit_quarter;
    reg  [1:0]    head_quarter;
    reg  [3:0]    main_row;
    reg  [3:0]    unread_rows;
    wire [255:0]  main_read;
    wire [255:0]  aux_read;
    wire          main_clk;
    wire          aux_clk;

    // Place the beat behind the last committed frame
    wire [4:0] row_sum   = {2'b00, commit_quarter, 1'b0} + {3'b000, commit_quarter} + {1'b0, write_offset[5:2]};
    wire [4:0] row_wrap  = row_sum - 5'd12;
    wire [3:0] write_row = row_sum >= 5'd12 ? row_wrap[3:0] : row_sum[3:0];

    // Choose the row of the next main beats
    wire [3:0] first_row = {head_quarter, 1'b0} + {2'b00, head_quarter} + 4'd1;
    wire [3:0] read_row  = read_frame ? first_row : main_row;

    // A frame is 36 beats, so every frame starts on row 0, 3, 6 or 9 and
    // bank p holds auxiliary beam p and the main beats of partition p.
    genvar bank;
    genvar row;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            wire [767:0] rows;
            reg  [63:0]  aux_beat;

            for (row = 0; row < 12; row = row + 1) begin : g_row
                localparam [3:0] ROW  = row;
                localparam [1:0] BANK = bank;
                wire       entry_clk;
                reg [63:0] entry_data;

                slc_clock_gate u_gate (
                    .clk     (clk),
                    .enable  (write_valid && write_row == ROW && write_offset[1:0] == BANK),
                    .scan_en (scan_en),
                    .gclk    (entry_clk)
                );

                always @(posedge entry_clk)
                    entry_data <= write_data;

                assign rows[64*row +: 64] = entry_data;
            end

            // Read the auxiliary beat from the first row of the head frame
            always @* begin
                case (head_quarter)
                    2'd0:    aux_beat = rows[64*0 +: 64];
                    2'd1:    aux_beat = rows[64*3 +: 64];
                    2'd2:    aux_beat = rows[64*6 +: 64];
                    default: aux_beat = rows[64*9 +: 64];
                endcase
            end

            assign aux_read[64*bank +: 64]  = aux_beat;
            assign main_read[64*bank +: 64] = rows[64*read_row +: 64];
        end
    endgenerate

    // Load the beats of the starting slot, zero in a gap frame
    slc_clock_gate u_main_gate (
        .clk     (clk),
        .enable  (read_load),
        .scan_en (scan_en),
        .gclk    (main_clk)
    );

    slc_clock_gate u_aux_gate (
        .clk     (clk),
        .enable  (read_load && read_frame),
        .scan_en (scan_en),
        .gclk    (aux_clk)
    );

    always @(posedge main_clk)
        main_beats <= read_take ? main_read : 256'd0;

    always @(posedge aux_clk)
        aux_beats <= read_take ? aux_read : 256'd0;

    // Track committed and read rows
    wire commit     = write_valid && write_last;
    wire take_frame = read_load && read_frame && read_take;
    wire read_one   = read_load && read_take && !read_frame;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            commit_count   <= 8'd0;
            take_count     <= 8'd0;
            commit_quarter <= 2'd0;
            head_quarter   <= 2'd0;
            main_row       <= 4'd1;
            unread_rows    <= 4'd0;
        end else begin
            if (commit) begin
                commit_count   <= commit_count + 8'd1;
                commit_quarter <= commit_quarter + 2'd3;
            end
            if (take_frame) begin
                take_count   <= take_count + 8'd1;
                head_quarter <= head_quarter + 2'd3;
            end
            if (read_load && read_take)
                main_row <= read_row == 4'd11 ? 4'd0 : read_row + 4'd1;
            unread_rows <= unread_rows + (commit ? 4'd9 : 4'd0) - (take_frame ? 4'd2 : 4'd0) - (read_one ? 4'd1 : 4'd0);
        end

    assign free_rows = 4'd12 - unread_rows;
    assign available = commit_count != take_count;

endmodule
