// Detector

module slc_detector (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [31:0] tick,
    input  wire [2:0]  beam,
    input  wire [4:0]  frame,
    input  wire        gap,
    input  wire [63:0] main_beat,
    input  wire [7:0]  enable,
    input  wire [14:0] threshold,
    input  wire [29:0] noise,
    input  wire [31:0] product_low,
    input  wire [31:0] product_high,
    output wire        lane_feed,
    output wire [15:0] lane_a0,
    output wire [15:0] lane_b0,
    output wire [15:0] lane_a1,
    output wire [15:0] lane_b1,
    output reg  [7:0]  flags,
    output reg  [7:0]  pending
);

    `include "slc_params.vh"
    `include "part/slc_schedule.vh"

    localparam [29:0] POWER_LIMIT = 30'h3fffffff;

    wire        frame_first;
    wire        frame_last;
    wire        block_start;
    wire [351:0] sum_bus;
    wire [239:0] noise_bus;
    wire [43:0] sum_stored;
    wire [43:0] sum_next;
    wire [21:0] sum_real;
    wire [21:0] sum_imag;
    wire [15:0] scaled_real;
    wire [15:0] scaled_imag;
    wire        feed_power;
    wire        feed_scaled;
    wire        above;
    wire [29:0] power_clipped;
    wire [30:0] noise_next;

    reg         gap_seen;
    reg  [43:0] sum_run;
    reg  [16:0] beat_real;
    reg  [16:0] beat_imag;
    reg  [29:0] noise_used;
    reg  [31:0] power;
    reg  [44:0] scaled_noise;
    reg  [30:0] noise_step;
    reg         update;
    reg  [7:0]  noise_valid;

    genvar b;

    assign frame_first = (frame == 5'd0);
    assign frame_last  = (frame == 5'd31);
    assign block_start = frame_first & (beam == 3'd0);

    // Block completeness
    // Reset marks the block incomplete, so a block that the timer enters part
    // way through can never flag a beam.
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            gap_seen <= 1'b1;
        else if (tick[0])
            gap_seen <= (gap_seen & ~block_start) | gap;

    // Coherent sums, 22 bits for each part
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_sum
            localparam integer BEAM_INDEX = b;
            localparam [2:0]   BEAM = BEAM_INDEX[2:0];

            wire       sum_clk;
            reg [43:0] sum;

            slc_clock_gate u_gate (
                .clk     (clk),
                .enable  (tick[1] & (beam == BEAM)),
                .scan_en (scan_en),
                .gclk    (sum_clk)
            );

            always @(posedge sum_clk)
                sum <= sum_next;

            assign sum_bus[44*b +: 44] = sum;
        end
    endgenerate

    assign sum_stored = sum_bus[44*beam +: 44];
    assign sum_next   = {sum_run[43:22] + {{5{beat_imag[16]}}, beat_imag}, sum_run[21:0] + {{5{beat_real[16]}}, beat_real}};

    always @(posedge clk) begin
        if (tick[0]) begin
            sum_run   <= frame_first ? 44'd0 : sum_stored;
            beat_real <= {main_beat[15], main_beat[15:0]} + {main_beat[47], main_beat[47:32]};
            beat_imag <= {main_beat[31], main_beat[31:16]} + {main_beat[63], main_beat[63:48]};
        end else if (tick[1]) begin
            sum_run <= sum_next;
        end
    end

    // Lane feeds in frame 31: Sn * Sn, then T * N in two 15-bit halves
    assign sum_real    = sum_run[21:0];
    assign sum_imag    = sum_run[43:22];
    assign scaled_real = saturate(sum_real[21:3]);
    assign scaled_imag = saturate(sum_imag[21:3]);
    assign feed_power  = frame_last & tick[DET_FEED];
    assign feed_scaled = frame_last & tick[DET_FEED+1];
    assign lane_feed   = feed_power | feed_scaled;
    assign lane_a0     = feed_power ? scaled_real : {1'b0, threshold};
    assign lane_b0     = feed_power ? scaled_real : {1'b0, noise_used[14:0]};
    assign lane_a1     = feed_power ? scaled_imag : {1'b0, threshold};
    assign lane_b1     = feed_power ? scaled_imag : {1'b0, noise_used[29:15]};

    // Noise in use
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_noise
            localparam integer BEAM_INDEX = b;
            localparam [2:0]   BEAM = BEAM_INDEX[2:0];

            wire       noise_clk;
            reg [29:0] estimate;

            slc_clock_gate u_gate (
                .clk     (clk),
                .enable  (tick[DET_FEED+6] & update & (beam == BEAM)),
                .scan_en (scan_en),
                .gclk    (noise_clk)
            );

            always @(posedge noise_clk)
                estimate <= noise_next[29:0];

            assign noise_bus[30*b +: 30] = estimate;
        end
    endgenerate

    always @(posedge clk)
        if (tick[DET_FEED] & frame_last)
            noise_used <= noise_valid[beam] ? noise_bus[30*beam +: 30] : noise;

    // Power and threshold products, three cycles after their feed
    always @(posedge clk) begin
        if (tick[DET_FEED+3])
            power <= product_low + product_high;
        if (tick[DET_FEED+4])
            scaled_noise <= {product_high[29:0], 15'd0} + {13'd0, product_low};
    end

    // Decision
    assign above         = {5'd0, power, 8'd0} > scaled_noise;
    assign power_clipped = (power > {2'b00, POWER_LIMIT}) ? POWER_LIMIT : power[29:0];

    always @(posedge clk)
        if (tick[DET_FEED+5])
            noise_step <= {1'b0, power_clipped} - {1'b0, noise_used};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            flags  <= 8'd0;
            update <= 1'b0;
        end else if (tick[DET_FEED+5]) begin
            update <= frame_last & enable[beam] & ~gap_seen & ~above;
            if (frame_last)
                flags[beam] <= enable[beam] & ~gap_seen & above;
        end

    // Pending restart of avg_r: set where this block updates the beam's noise
    // estimate, that is enabled, complete and not flagged; written at the
    // decision in frame 31, before the fold of the same beam reads its bits
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            pending <= 8'd0;
        else if (tick[DET_FEED+5] & frame_last)
            pending[beam] <= enable[beam] & ~gap_seen & ~above;

    // Noise update N + ((Ps - N) >>> 3)
    assign noise_next = {1'b0, noise_used} + {{3{noise_step[30]}}, noise_step[30:3]};

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            noise_valid <= 8'd0;
        else if (tick[DET_FEED+6] & update)
            noise_valid[beam] <= 1'b1;

    // Clamp to the 16-bit range
    function [15:0] saturate;
        input [18:0] value;
        begin
            if (~value[18] & (|value[17:15]))
                saturate = 16'h7fff;
            else if (value[18] & ~(&value[17:15]))
                saturate = 16'h8000;
            else
                saturate = value[15:0];
        end
    endfunction

endmodule
