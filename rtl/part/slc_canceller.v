// Canceller

module slc_canceller (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [31:0]  tick,
    input  wire [2:0]   beam,
    input  wire         capture,
    input  wire [7:0]   flags,
    input  wire [7:0]   banks,
    input  wire         bypass,
    input  wire [135:0] cancel_low,
    input  wire [135:0] cancel_high,
    input  wire [63:0]  held_beat,
    output wire         weight_read,
    output wire [5:0]   weight_addr,
    output wire         cancel_used,
    output reg          po_valid,
    output wire [63:0]  po_data,
    output reg          po_excised
);

    `include "slc_params.vh"
    `include "part/slc_schedule.vh"

    reg  [7:0] out_flags;
    reg  [7:0] out_banks;
    reg        out_bypass;
    reg        beat_flag;
    wire [3:0] read_weight;
    wire [1:0] weight_index;

    genvar k;
    genvar p;

    // Flags and banks of the output block
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            out_flags <= 8'd0;
            out_banks <= 8'd0;
        end else if (capture) begin
            out_flags <= flags;
            out_banks <= banks;
        end

    // Bypass of the output block
    // Left without a reset, like mu_copy. A core reset clears out_flags, so
    // beat_flag stays low until the next capture loads both registers.
    always @(posedge clk)
        if (capture)
            out_bypass <= bypass;

    // Weight reads of the beam
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_read
            assign read_weight[k] = tick[WT_READ - 1 + weight_position(k)];
        end
    endgenerate

    assign weight_read  = |read_weight;
    assign weight_index = {read_weight[2] | read_weight[3], read_weight[1] | read_weight[3]};
    assign weight_addr  = {out_banks[beam], beam, weight_index};

    // Flag of the beat
    // The lanes take cancel_used before beat_flag loads and skip the
    // canceller jobs of a beat that leaves unchanged.
    assign cancel_used = out_flags[beam] & ~out_bypass;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            beat_flag <= 1'b0;
        else if (tick[FLAG_LOAD])
            beat_flag <= cancel_used;

    // Corrections and output parts; part p is time p / 2, imaginary for odd p
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_part
            localparam integer DONE = pair_done(p);

            wire signed [34:0] total;
            wire signed [15:0] sample;
            wire signed [23:0] difference;
            wire               correction_clk;
            wire               part_clk;
            reg  signed [22:0] correction;
            reg  signed [15:0] cancelled;
            reg         [15:0] part_out;

            assign total = {cancel_low[34*p + 33], cancel_low[34*p +: 34]} + {cancel_high[34*p + 33], cancel_high[34*p +: 34]} + 35'sd2048;

            // Load the correction of a flagged beat only, the one that uses it
            slc_clock_gate u_correction_gate (
                .clk     (clk),
                .enable  (tick[DONE] & beat_flag),
                .scan_en (scan_en),
                .gclk    (correction_clk)
            );

            always @(posedge correction_clk)
                correction <= total[34:12];

            assign sample     = held_beat[16*p +: 16];
            assign difference = {{8{sample[15]}}, sample} - {correction[22], correction};

            always @* begin
                if (difference > 24'sd32767)
                    cancelled = 16'sh7fff;
                else if (difference < -24'sd32768)
                    cancelled = 16'sh8000;
                else
                    cancelled = difference[15:0];
            end

            slc_clock_gate u_part_gate (
                .clk     (clk),
                .enable  (tick[DONE+1]),
                .scan_en (scan_en),
                .gclk    (part_clk)
            );

            always @(posedge part_clk)
                part_out <= beat_flag ? cancelled : sample;

            assign po_data[16*p +: 16] = part_out;
        end
    endgenerate

    // Output pulse
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            po_valid   <= 1'b0;
            po_excised <= 1'b0;
        end else begin
            po_valid <= tick[PO_LOAD];
            if (tick[PO_LOAD])
                po_excised <= beat_flag;
        end

endmodule
