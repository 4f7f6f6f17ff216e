// Strawberry-SLC partition

module slc_part (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out,
    input  wire        sch_slot,
    input  wire [2:0]  sch_beam,
    input  wire [4:0]  sch_frame,
    input  wire        sch_block,
    input  wire        sch_gap,
    input  wire        mb_valid,
    input  wire [63:0] mb_data,
    input  wire        bc_aux_valid,
    input  wire [63:0] bc_aux,
    input  wire        bc_r_valid,
    input  wire [3:0]  bc_r_index,
    input  wire [31:0] bc_r_data,
    input  wire [5:0]  bc_r_exp,
    input  wire [7:0]  cfg_enable,
    input  wire [3:0]  cfg_mu,
    input  wire [14:0] cfg_threshold,
    input  wire [29:0] cfg_noise,
    output wire        po_valid,
    output wire [63:0] po_data,
    output wire        po_excised
);

    `include "slc_params.vh"
    `include "part/slc_schedule.vh"

    localparam [4:0] OUTPUT_FRAME = KFRAMES[4:0];

    // Reset, registered once more and taken from the pin in test mode
    reg  reset_q;
    wire rst_n;

    always @(posedge core_clk)
        reset_q <= core_rst_n;

    assign rst_n = test_mode ? core_rst_n : reset_q;

    // Scan chains are inserted by the flow
    assign scan_out = 4'd0;

    // Slot inputs and configuration, loaded with the slot pulse
    wire        slot_clk;
    reg  [2:0]  slot_beam;
    reg  [4:0]  slot_frame;
    reg         slot_block;
    reg         slot_gap;
    reg         main_valid;
    reg  [63:0] main_data;
    reg  [7:0]  enable_q;
    reg  [3:0]  mu_q;
    reg  [14:0] threshold_q;
    reg  [29:0] noise_q;
    wire [63:0] main_beat;

    slc_clock_gate u_slot_gate (
        .clk     (core_clk),
        .enable  (sch_slot),
        .scan_en (scan_en),
        .gclk    (slot_clk)
    );

    always @(posedge slot_clk) begin
        slot_beam   <= sch_beam;
        slot_frame  <= sch_frame;
        slot_block  <= sch_block;
        slot_gap    <= sch_gap;
        main_valid  <= mb_valid;
        main_data   <= mb_data;
        enable_q    <= cfg_enable;
        mu_q        <= cfg_mu;
        threshold_q <= cfg_threshold;
        noise_q     <= cfg_noise;
    end

    // Zero samples in a gap frame
    assign main_beat = main_valid ? main_data : 64'd0;

    // Broadcast inputs, loaded with their valid bits
    wire        aux_clk;
    wire        r_clk;
    reg         slot_pulse;
    reg         aux_valid;
    reg  [63:0] aux_pair;
    reg         r_valid;
    reg  [3:0]  r_index;
    reg  [31:0] r_data;
    reg  [5:0]  r_exp;

    always @(posedge core_clk or negedge rst_n)
        if (!rst_n) begin
            slot_pulse <= 1'b0;
            aux_valid  <= 1'b0;
            r_valid    <= 1'b0;
        end else begin
            slot_pulse <= sch_slot;
            aux_valid  <= bc_aux_valid;
            r_valid    <= bc_r_valid;
        end

    slc_clock_gate u_aux_gate (
        .clk     (core_clk),
        .enable  (bc_aux_valid),
        .scan_en (scan_en),
        .gclk    (aux_clk)
    );

    always @(posedge aux_clk)
        aux_pair <= bc_aux;

    slc_clock_gate u_r_gate (
        .clk     (core_clk),
        .enable  (bc_r_valid),
        .scan_en (scan_en),
        .gclk    (r_clk)
    );

    always @(posedge r_clk) begin
        r_index <= bc_r_index;
        r_data  <= bc_r_data;
        r_exp   <= bc_r_exp;
    end

    // Slot tick line
    reg  [TICKS-1:1] tick_line;
    wire [31:0]      tick;

    always @(posedge core_clk or negedge rst_n)
        if (!rst_n)
            tick_line <= {(TICKS-1){1'b0}};
        else
            tick_line <= {tick_line[TICKS-2:1], slot_pulse};

    generate
        if (TICKS < 32) begin : g_tick_short
            assign tick = {{(32-TICKS){1'b0}}, tick_line, slot_pulse};
        end else begin : g_tick_full
            assign tick = {tick_line, slot_pulse};
        end
    endgenerate

    // Slot tags for work past the slot end: beam, frame 0, frame 31
    // Stage t is loaded at offset t*SLOT - 1 and holds the tag of its slot for
    // offsets t*SLOT to (t+1)*SLOT - 1, however long the next slot waits.
    wire [14:0] tag;

    assign tag[4:0] = {slot_beam, slot_frame == 5'd0, slot_frame == 5'd31};

    genvar t;

    generate
        for (t = 1; t < 3; t = t + 1) begin : g_tag
            if (t < TAGS) begin : g_stage
                reg [4:0] stage;

                always @(posedge core_clk)
                    if (tick[t*SLOT-1])
                        stage <= tag[5*(t-1) +: 5];

                assign tag[5*t +: 5] = stage;
            end else begin : g_unused
                assign tag[5*t +: 5] = 5'd0;
            end
        end
    endgenerate

    // Block events
    // The engine starts in slot 2 of frame 0, when the R entries have arrived
    // and the fold of beam 7 has been written.
    wire engine_start;
    wire bypass;
    wire output_start;
    wire mu_load;

    assign engine_start = slot_pulse & (slot_frame == 5'd0) & (slot_beam == 3'd2);
    assign output_start = slot_pulse & (slot_frame == OUTPUT_FRAME) & (slot_beam == 3'd0);
    assign mu_load      = slot_pulse & (slot_frame == 5'd31);

    // Units
    wire [63:0]  held_beat;
    wire [135:0] cov_real;
    wire [135:0] cov_imag;
    wire [135:0] cancel_low;
    wire [135:0] cancel_high;
    wire [31:0]  weight_data;
    wire         avg_request;
    wire [5:0]   avg_addr;
    wire         avg_grant;
    wire [63:0]  cov_rdata;
    wire [31:0]  product_low;
    wire [31:0]  product_high;
    wire         det_feed;
    wire [15:0]  det_a0;
    wire [15:0]  det_b0;
    wire [15:0]  det_a1;
    wire [15:0]  det_b1;
    wire [7:0]   flags;
    wire [7:0]   restart_pending;
    wire [7:0]   banks;
    wire         weight_read;
    wire [5:0]   weight_addr;
    wire         cancel_used;

    slc_sample_buffer u_sample_buffer (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .tick      (tick),
        .beam      (slot_beam),
        .frame     (slot_frame),
        .block     (slot_block),
        .main_beat (main_beat),
        .held_beat (held_beat)
    );

    slc_product_lanes u_product_lanes (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .tick        (tick),
        .aux_valid   (aux_valid),
        .aux_pair    (aux_pair),
        .main_beat   (main_beat),
        .weight_data (weight_data),
        .cancel_used (cancel_used),
        .cov_real    (cov_real),
        .cov_imag    (cov_imag),
        .cancel_low  (cancel_low),
        .cancel_high (cancel_high)
    );

    slc_cross_cov u_cross_cov (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .tick         (tick),
        .tag          (tag),
        .cov_real     (cov_real),
        .cov_imag     (cov_imag),
        .read_request (avg_request),
        .read_addr    (avg_addr),
        .pending      (restart_pending),
        .read_grant   (avg_grant),
        .rdata        (cov_rdata)
    );

    slc_detector u_detector (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .tick         (tick),
        .beam         (slot_beam),
        .frame        (slot_frame),
        .gap          (slot_gap),
        .main_beat    (main_beat),
        .enable       (enable_q),
        .threshold    (threshold_q),
        .noise        (noise_q),
        .product_low  (product_low),
        .product_high (product_high),
        .lane_feed    (det_feed),
        .lane_a0      (det_a0),
        .lane_b0      (det_b0),
        .lane_a1      (det_a1),
        .lane_b1      (det_b1),
        .flags        (flags),
        .pending      (restart_pending)
    );

    slc_weight_engine u_weight_engine (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .start        (engine_start),
        .flags        (flags),
        .mu_load      (mu_load),
        .mu           (mu_q),
        .r_valid      (r_valid),
        .r_index      (r_index),
        .r_data       (r_data),
        .r_exp        (r_exp),
        .det_feed     (det_feed),
        .det_a0       (det_a0),
        .det_b0       (det_b0),
        .det_a1       (det_a1),
        .det_b1       (det_b1),
        .product_low  (product_low),
        .product_high (product_high),
        .avg_request  (avg_request),
        .avg_addr     (avg_addr),
        .avg_grant    (avg_grant),
        .avg_data     (cov_rdata),
        .cancel_read  (weight_read),
        .cancel_addr  (weight_addr),
        .weight_data  (weight_data),
        .banks        (banks),
        .bypass       (bypass)
    );

    slc_canceller u_canceller (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .tick        (tick),
        .beam        (slot_beam),
        .capture     (output_start),
        .flags       (flags),
        .banks       (banks),
        .bypass      (bypass),
        .cancel_low  (cancel_low),
        .cancel_high (cancel_high),
        .held_beat   (held_beat),
        .weight_read (weight_read),
        .weight_addr (weight_addr),
        .cancel_used (cancel_used),
        .po_valid    (po_valid),
        .po_data     (po_data),
        .po_excised  (po_excised)
    );

endmodule
