// Slot scheduler

module slc_scheduler (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        available,
    input  wire        room,
    output wire        start_next,
    output wire        frame_next,
    output wire        take_next,
    output wire        boundary_next,
    output reg         slot_start,
    output reg  [3:0]  slot_cycle,
    output reg  [2:0]  slot,
    output reg  [4:0]  frame,
    output reg         block,
    output reg         taken,
    output reg         output_enabled,
    output reg         output_gap,
    output reg         stat_frame,
    output reg         stat_gap,
    output reg  [15:0] stat_gap_count
);

    `include "slc_params.vh"

    localparam integer HISTORY      = 32 + KFRAMES;
    localparam integer LAST_SLOT    = SLOT - 1;
    localparam [3:0]   LAST_CYCLE   = LAST_SLOT[3:0];
    localparam [5:0]   FIRST_OUTPUT = HISTORY[5:0];

    reg               running;
    reg [5:0]         frame_count;
    reg [HISTORY-1:0] gap_history;

    // Start a slot when its time is up and the output has room
    wire due          = slot_cycle == LAST_CYCLE && (running || available);
    wire enabled_next = frame_next ? frame_count == FIRST_OUTPUT : output_enabled;

    assign frame_next    = slot == 3'd7;
    assign start_next    = due && (room || !enabled_next);
    assign take_next     = frame_next ? available : taken;
    assign boundary_next = start_next && frame_next && frame == 5'd31;

    wire frame_start = start_next && frame_next;

    // Reset to the last slot of block 1, so that the first start opens slot 0
    // of frame 0 of block 0.
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            running        <= 1'b0;
            slot_start     <= 1'b0;
            slot_cycle     <= LAST_CYCLE;
            slot           <= 3'd7;
            frame          <= 5'd31;
            block          <= 1'b1;
            taken          <= 1'b0;
            output_enabled <= 1'b0;
        end else begin
            slot_start <= start_next;
            if (start_next) begin
                running        <= 1'b1;
                slot_cycle     <= 4'd0;
                slot           <= slot + 3'd1;
                output_enabled <= enabled_next;
            end else if (slot_cycle != LAST_CYCLE) begin
                slot_cycle <= slot_cycle + 4'd1;
            end
            if (frame_start) begin
                frame <= frame + 5'd1;
                taken <= available;
                if (frame == 5'd31)
                    block <= !block;
            end
        end

    // Keep the gap history of the frames still to be output
    wire history_clk;

    slc_clock_gate u_history_gate (
        .clk     (clk),
        .enable  (frame_start),
        .scan_en (scan_en),
        .gclk    (history_clk)
    );

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            frame_count <= 6'd0;
            output_gap  <= 1'b0;
        end else if (frame_start) begin
            if (frame_count != FIRST_OUTPUT)
                frame_count <= frame_count + 6'd1;
            output_gap  <= gap_history[HISTORY-1];
        end

    always @(posedge history_clk or negedge rst_n)
        if (!rst_n)
            gap_history <= {HISTORY{1'b0}};
        else
            gap_history <= {gap_history[HISTORY-2:0], !available};

    // Report frames and gaps
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            stat_frame     <= 1'b0;
            stat_gap       <= 1'b0;
            stat_gap_count <= 16'd0;
        end else begin
            stat_frame <= frame_start;
            stat_gap   <= frame_start && !available;
            if (frame_start && !available && stat_gap_count != 16'hFFFF)
                stat_gap_count <= stat_gap_count + 16'd1;
        end

endmodule
