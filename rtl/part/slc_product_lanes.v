// Product lanes for cross-covariance and canceller

module slc_product_lanes (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [31:0]  tick,
    input  wire         aux_valid,
    input  wire [63:0]  aux_pair,
    input  wire [63:0]  main_beat,
    input  wire [31:0]  weight_data,
    input  wire         cancel_used,
    output wire [135:0] cov_real,
    output wire [135:0] cov_imag,
    output wire [135:0] cancel_low,
    output wire [135:0] cancel_high
);

    `include "slc_params.vh"
    `include "part/slc_schedule.vh"

    localparam integer LANE_COUNT = 2 * PAIRS;
    localparam integer LAST = SLOT - 1;
    localparam [3:0]   LAST_FEED = LAST[3:0];
    localparam [3:0]   PAIR_STRIDE = PAIRS[3:0];

    wire [255:0]              live_bus;
    wire [255:0]              delayed_bus;
    wire [127:0]              weight_bus;
    wire [34*LANE_COUNT-1:0]  acc_bus;
    wire                      beat_clk;
    wire [1:0]                feed_round;
    wire [1:0]                feed_step;

    reg  [63:0]               beat;
    reg                       feed_on;
    reg                       cancel_on;
    reg  [3:0]                feed_count;

    genvar c;
    genvar k;
    genvar lane;
    genvar p;

    // Auxiliary pairs, live sample in 31:0 and delayed one in 63:32
    generate
        for (c = 0; c < 8; c = c + 1) begin : g_pair
            wire       pair_clk;
            reg [31:0] live;
            reg [31:0] delayed;

            slc_clock_gate u_gate (
                .clk     (clk),
                .enable  (tick[c] & aux_valid),
                .scan_en (scan_en),
                .gclk    (pair_clk)
            );

            always @(posedge pair_clk) begin
                live    <= aux_pair[31:0];
                delayed <= aux_pair[63:32];
            end

            assign live_bus[32*c +: 32]    = live;
            assign delayed_bus[32*c +: 32] = delayed;
        end
    endgenerate

    // Main beat copy, kept past the slot end
    slc_clock_gate u_beat_gate (
        .clk     (clk),
        .enable  (tick[X_LOAD]),
        .scan_en (scan_en),
        .gclk    (beat_clk)
    );

    always @(posedge beat_clk)
        beat <= main_beat;

    // Canceller weights from the weights macro
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_weight
            wire       weight_clk;
            reg [31:0] weight;

            slc_clock_gate u_gate (
                .clk     (clk),
                .enable  (tick[WT_READ + 2 + weight_position(k)]),
                .scan_en (scan_en),
                .gclk    (weight_clk)
            );

            always @(posedge weight_clk)
                weight <= weight_data;

            assign weight_bus[32*k +: 32] = weight;
        end
    endgenerate

    // Feed sequence, one slot of four-cycle rounds
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            feed_on    <= 1'b0;
            feed_count <= 4'd0;
        end else if (tick[LANE_START-1]) begin
            feed_on    <= 1'b1;
            feed_count <= 4'd0;
        end else if (feed_on) begin
            feed_on    <= (feed_count != LAST_FEED);
            feed_count <= feed_count + 4'd1;
        end

    // Take the beat's canceller flag for the whole feed, which runs into
    // the next slot with 8 lanes.
    always @(posedge clk)
        if (tick[LANE_START-1])
            cancel_on <= cancel_used;

    assign feed_round = feed_count[3:2];
    assign feed_step  = feed_count[1:0];

    // Lanes
    generate
        for (lane = 0; lane < LANE_COUNT; lane = lane + 1) begin : g_lane
            localparam integer PAIR = lane / 2;
            localparam integer HALF = lane % 2;
            localparam [3:0]   PAIR_INDEX = PAIR[3:0];
            localparam [0:0]   HALF_BIT = HALF[0:0];

            wire [3:0]  job;
            wire        second;
            wire        later;
            wire [1:0]  cancel_k;
            wire [2:0]  cancel_index;
            wire [31:0] cancel_weight;
            wire [31:0] cancel_aux;
            wire [2:0]  cov_index;
            wire [31:0] cov_aux;
            wire [31:0] cov_main;

            reg  [15:0] op_a;
            reg  [15:0] op_b;
            reg         negate;

            assign job    = {2'b00, feed_round} * PAIR_STRIDE + PAIR_INDEX;
            assign second = feed_step[0];
            assign later  = feed_step[1];

            // Canceller half: auxiliary beams 2 HALF and 2 HALF + 1 at time job[1]
            assign cancel_k      = {HALF_BIT, later};
            assign cancel_index  = {cancel_k, job[1]};
            assign cancel_weight = weight_bus[32*cancel_k +: 32];
            assign cancel_aux    = delayed_bus[32*cancel_index +: 32];

            // Cross-covariance: auxiliary beam job[1:0] at time later
            assign cov_index = {job[1:0], later};
            assign cov_aux   = live_bus[32*cov_index +: 32];
            assign cov_main  = later ? beat[63:32] : beat[31:0];

            always @* begin
                op_a   = 16'd0;
                op_b   = 16'd0;
                negate = 1'b0;
                // Hold the operands at zero through the canceller jobs of a
                // beat that leaves unchanged, so that the lanes do not toggle
                // for sums that the canceller drops.
                if (feed_on && job < 4'd4) begin
                    if (cancel_on) begin
                        op_a   = second ? cancel_weight[31:16] : cancel_weight[15:0];
                        op_b   = (second ^ job[0]) ? cancel_aux[31:16] : cancel_aux[15:0];
                        negate = second & job[0];
                    end
                end else if (feed_on && job < 4'd8) begin
                    op_a   = (second ^ HALF_BIT) ? cov_aux[31:16] : cov_aux[15:0];
                    op_b   = second ? cov_main[31:16] : cov_main[15:0];
                    negate = second & HALF_BIT;
                end
            end

            slc_lane #(
                .ACC_WIDTH (34)
            ) u_lane (
                .clk     (clk),
                .op_a    (op_a),
                .op_b    (op_b),
                .first   (feed_step == 2'd0),
                .negate  (negate),
                .init    (34'sd0),
                .product (),
                .acc     (acc_bus[34*lane +: 34])
            );
        end
    endgenerate

    // Results by job pair
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_result
            assign cancel_low[34*p +: 34]  = acc_bus[34*(2*(p % PAIRS)) +: 34];
            assign cancel_high[34*p +: 34] = acc_bus[34*(2*(p % PAIRS) + 1) +: 34];
            assign cov_real[34*p +: 34]    = acc_bus[34*(2*((p + 4) % PAIRS)) +: 34];
            assign cov_imag[34*p +: 34]    = acc_bus[34*(2*((p + 4) % PAIRS) + 1) +: 34];
        end
    endgenerate

endmodule
