// Weight engine

module slc_weight_engine (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire [7:0]  flags,
    input  wire        mu_load,
    input  wire [3:0]  mu,
    input  wire        r_valid,
    input  wire [3:0]  r_index,
    input  wire [31:0] r_data,
    input  wire [5:0]  r_exp,
    input  wire        det_feed,
    input  wire [15:0] det_a0,
    input  wire [15:0] det_b0,
    input  wire [15:0] det_a1,
    input  wire [15:0] det_b1,
    output wire [31:0] product_low,
    output wire [31:0] product_high,
    output wire        avg_request,
    output wire [5:0]  avg_addr,
    input  wire        avg_grant,
    input  wire [63:0] avg_data,
    input  wire        cancel_read,
    input  wire [5:0]  cancel_addr,
    output wire [31:0] weight_data,
    output reg  [7:0]  banks,
    output wire        bypass
);

    genvar i;
    genvar s;
    genvar k;

    // Normalised R: diagonal real parts, then (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
    wire [63:0]  diag_bus;
    wire [191:0] cross_bus;
    reg  [5:0]   exponent;

    generate
        for (i = 0; i < 10; i = i + 1) begin : g_entry
            localparam integer ENTRY = i;
            localparam [3:0]   INDEX = ENTRY[3:0];

            wire entry_clk;

            slc_clock_gate u_gate (
                .clk     (clk),
                .enable  (r_valid & (r_index == INDEX)),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            if (i < 4) begin : g_diag
                reg [15:0] value;

                // Diagonal entries are real, so only their real parts are kept
                always @(posedge entry_clk)
                    value <= r_data[15:0];

                assign diag_bus[16*i +: 16] = value;
            end else begin : g_cross
                reg [31:0] value;

                always @(posedge entry_clk)
                    value <= r_data;

                assign cross_bus[32*(i-4) +: 32] = value;
            end
        end
    endgenerate

    always @(posedge clk)
        if (r_valid)
            exponent <= r_exp;

    // Step size of the block that ended
    reg  [3:0] mu_copy;
    reg  [4:0] step_shift;
    reg  [4:0] r_shift;
    wire [5:0] excess;

    assign excess = exponent - 6'd14;

    // mu 15 bypasses the canceller and holds every beam's weights
    assign bypass = &mu_copy;

    always @(posedge clk) begin
        if (mu_load)
            mu_copy <= mu;
        if (start) begin
            step_shift <= {1'b0, mu_copy} + ((exponent > 6'd14) ? 5'd14 : exponent[4:0]);
            r_shift    <= (exponent > 6'd45) ? 5'd31 : (exponent > 6'd14) ? excess[4:0] : 5'd0;
        end
    end

    // Beams left to update
    reg  [7:0] todo;
    wire [2:0] next_beam;

    assign next_beam = todo[0] ? 3'd0 :
                       todo[1] ? 3'd1 :
                       todo[2] ? 3'd2 :
                       todo[3] ? 3'd3 :
                       todo[4] ? 3'd4 :
                       todo[5] ? 3'd5 :
                       todo[6] ? 3'd6 : 3'd7;

    // Fetch of the next beam: four avg_r entries and its last weights
    reg        fetch_busy;
    reg  [2:0] fetch_beam;
    reg  [2:0] avg_sent;
    reg  [2:0] avg_back;
    reg  [2:0] avg_flight;
    reg  [2:0] weight_sent;
    reg  [2:0] weight_back;
    reg  [2:0] weight_flight;
    reg        pre_ready;
    reg  [7:0] weight_valid;
    wire       fetch_start;
    wire       fetch_done;
    wire       weight_request;
    wire       weight_grant;
    wire       begin_beam;
    wire       write_request;
    wire       write_grant;
    reg        write_busy;
    reg  [2:0] write_beam;
    reg  [1:0] write_sent;

    assign fetch_start    = ~fetch_busy & ~pre_ready & (|todo);
    assign fetch_done     = fetch_busy & avg_back[2] & weight_back[2];
    assign avg_request    = fetch_busy & ~avg_sent[2];
    assign avg_addr       = {1'b1, avg_sent[1:0], fetch_beam};
    assign weight_request = fetch_busy & ~weight_sent[2];
    assign write_request  = write_busy;
    assign write_grant    = write_request & ~cancel_read;
    assign weight_grant   = weight_request & ~cancel_read & ~write_request;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            todo          <= 8'd0;
            fetch_busy    <= 1'b0;
            fetch_beam    <= 3'd0;
            avg_sent      <= 3'd0;
            avg_back      <= 3'd0;
            avg_flight    <= 3'd0;
            weight_sent   <= 3'd0;
            weight_back   <= 3'd0;
            weight_flight <= 3'd0;
            pre_ready     <= 1'b0;
        end else begin
            avg_flight    <= {avg_flight[1:0], avg_request & avg_grant};
            weight_flight <= {weight_flight[1:0], weight_grant};
            if (start) begin
                if (!bypass)
                    todo <= flags;
            end else if (fetch_start) begin
                todo[next_beam] <= 1'b0;
                fetch_busy      <= 1'b1;
                fetch_beam      <= next_beam;
                avg_sent        <= 3'd0;
                avg_back        <= 3'd0;
                weight_sent     <= weight_valid[next_beam] ? 3'd0 : 3'd4;
                weight_back     <= weight_valid[next_beam] ? 3'd0 : 3'd4;
            end else begin
                if (avg_request & avg_grant)
                    avg_sent <= avg_sent + 3'd1;
                if (avg_flight[2])
                    avg_back <= avg_back + 3'd1;
                if (weight_grant)
                    weight_sent <= weight_sent + 3'd1;
                if (weight_flight[2])
                    weight_back <= weight_back + 3'd1;
                if (fetch_done)
                    fetch_busy <= 1'b0;
            end
            if (fetch_done)
                pre_ready <= 1'b1;
            else if (begin_beam)
                pre_ready <= 1'b0;
        end

    // Prefetched rn = avg_r >>> s and initial weights
    wire [255:0] rn_next_bus;
    wire [127:0] start_bus;
    wire [31:0]  avg_real;
    wire [31:0]  avg_imag;

    assign avg_real = $signed(avg_data[31:0]) >>> r_shift;
    assign avg_imag = $signed(avg_data[63:32]) >>> r_shift;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_fetch
            localparam integer AUX_INDEX = k;
            localparam [1:0]   AUX = AUX_INDEX[1:0];

            wire       rn_clk;
            wire       start_clk;
            reg [63:0] rn_next;
            reg [31:0] start_weight;

            slc_clock_gate u_rn_gate (
                .clk     (clk),
                .enable  (avg_flight[2] & (avg_back[1:0] == AUX)),
                .scan_en (scan_en),
                .gclk    (rn_clk)
            );

            always @(posedge rn_clk)
                rn_next <= {avg_imag, avg_real};

            slc_clock_gate u_start_gate (
                .clk     (clk),
                .enable  ((weight_flight[2] & (weight_back[1:0] == AUX)) | fetch_start),
                .scan_en (scan_en),
                .gclk    (start_clk)
            );

            always @(posedge start_clk)
                start_weight <= fetch_start ? 32'd0 : weight_data;

            assign rn_next_bus[64*k +: 64] = rn_next;
            assign start_bus[32*k +: 32]   = start_weight;
        end
    endgenerate

    // Step sequence, 128 feeds per beam: step 6:5, k 4:3, l 2:1, imaginary product 0
    reg        running;
    reg  [6:0] count;
    reg        set_select;
    reg  [2:0] step_beam;
    reg  [2:0] final_beam;
    wire [1:0] feed_k;
    wire [1:0] feed_l;
    wire       second;
    wire       read_set;
    wire       group_last;
    wire       beam_last;

    assign begin_beam = pre_ready & (~running | (count == 7'd127));
    assign feed_k     = count[4:3];
    assign feed_l     = count[2:1];
    assign second     = count[0];
    assign read_set   = set_select ^ count[5];
    assign group_last = running & (count[2:0] == 3'd7);
    assign beam_last  = running & (count == 7'd127);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            running    <= 1'b0;
            count      <= 7'd0;
            set_select <= 1'b0;
        end else if (begin_beam) begin
            running    <= 1'b1;
            count      <= 7'd0;
            set_select <= ~set_select;
        end else if (running) begin
            running    <= (count != 7'd127);
            count      <= count + 7'd1;
        end

    always @(posedge clk) begin
        if (begin_beam)
            step_beam <= fetch_beam;
        if (beam_last)
            final_beam <= step_beam;
    end

    // Current rn of the beam
    wire         current_clk;
    reg  [255:0] rn_current;

    slc_clock_gate u_current_gate (
        .clk     (clk),
        .enable  (begin_beam),
        .scan_en (scan_en),
        .gclk    (current_clk)
    );

    always @(posedge current_clk)
        rn_current <= rn_next_bus;

    // Control pipeline to the write-back: final, set, group end, k
    reg [4:0] stage1;
    reg [4:0] stage2;
    reg [4:0] stage3;
    reg [4:0] stage4;
    reg [4:0] stage5;
    reg [1:0] stage6;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            stage1 <= 5'd0;
            stage2 <= 5'd0;
            stage3 <= 5'd0;
            stage4 <= 5'd0;
            stage5 <= 5'd0;
            stage6 <= 2'd0;
        end else begin
            stage1 <= {beam_last, ~read_set, group_last, feed_k};
            stage2 <= stage1;
            stage3 <= stage2;
            stage4 <= stage3;
            stage5 <= stage4;
            stage6 <= stage5[4:3];
        end

    // Two weight sets; a step reads one and writes the other
    wire [255:0] set_bus;
    wire [31:0]  old_pick;
    wire [31:0]  new_weight;
    reg  [31:0]  old_weight;

    // Operand for product l of the step
    wire [31:0] weight_l;

    assign weight_l = set_bus[128*read_set + 32*feed_l +: 32];
    assign old_pick = set_bus[128*read_set + 32*feed_k +: 32];

    // Keep W_k of the read set for the write-back, because the next beam
    // may load that set before the last group of the beam is written.
    always @(posedge clk)
        if (group_last)
            old_weight <= old_pick;

    generate
        for (s = 0; s < 2; s = s + 1) begin : g_set
            for (k = 0; k < 4; k = k + 1) begin : g_weight
                localparam integer AUX_INDEX = k;
                localparam [1:0]   AUX = AUX_INDEX[1:0];
                localparam integer SET_INDEX = s;
                localparam [0:0]   SET = SET_INDEX[0:0];

                wire       weight_clk;
                wire       load;
                wire       put;
                reg [31:0] weight;

                assign load = begin_beam & (set_select == ~SET);
                assign put  = stage5[2] & (stage5[3] == SET) & (stage5[1:0] == AUX);

                slc_clock_gate u_gate (
                    .clk     (clk),
                    .enable  (load | put),
                    .scan_en (scan_en),
                    .gclk    (weight_clk)
                );

                always @(posedge weight_clk)
                    weight <= load ? start_bus[32*k +: 32] : new_weight;

                assign set_bus[128*s + 32*k +: 32] = weight;
            end
        end
    endgenerate

    // Rn_kl operand; for k > l the conjugate of Rn_lk
    reg  [15:0] r_real;
    reg  [15:0] r_imag;
    reg  [2:0]  cross_index;
    reg         on_diag;
    wire        conjugate;
    wire [31:0] cross_entry;

    always @* begin
        on_diag     = 1'b0;
        cross_index = 3'd0;
        case ({feed_k, feed_l})
            4'b0000: on_diag = 1'b1;
            4'b0101: on_diag = 1'b1;
            4'b1010: on_diag = 1'b1;
            4'b1111: on_diag = 1'b1;
            4'b0001: cross_index = 3'd0;
            4'b0100: cross_index = 3'd0;
            4'b0010: cross_index = 3'd1;
            4'b1000: cross_index = 3'd1;
            4'b0011: cross_index = 3'd2;
            4'b1100: cross_index = 3'd2;
            4'b0110: cross_index = 3'd3;
            4'b1001: cross_index = 3'd3;
            4'b0111: cross_index = 3'd4;
            4'b1101: cross_index = 3'd4;
            default: cross_index = 3'd5;
        endcase
    end

    assign cross_entry = cross_bus[32*cross_index +: 32];
    assign conjugate   = feed_k > feed_l;

    always @* begin
        if (on_diag) begin
            r_real = diag_bus[16*feed_k +: 16];
            r_imag = 16'd0;
        end else begin
            r_real = cross_entry[15:0];
            r_imag = cross_entry[31:16];
        end
    end

    // Lane operands
    // Lane 0 forms Dre_k from -Rre Wre + Rim Wim, lane 1 Dim_k from
    // -Rre Wim - Rim Wre, each starting from rn_k << 12.
    wire [15:0] engine_a;
    wire [15:0] engine_b0;
    wire [15:0] engine_b1;
    wire [15:0] lane_a0;
    wire [15:0] lane_b0;
    wire [15:0] lane_a1;
    wire [15:0] lane_b1;
    wire        first;
    wire        negate0;
    wire        negate1;

    assign engine_a  = second ? r_imag : r_real;
    assign engine_b0 = second ? weight_l[31:16] : weight_l[15:0];
    assign engine_b1 = second ? weight_l[15:0] : weight_l[31:16];
    assign first     = (count[2:0] == 3'd0);
    assign negate0   = ~second | conjugate;
    assign negate1   = ~second | ~conjugate;
    assign lane_a0   = det_feed ? det_a0 : engine_a;
    assign lane_b0   = det_feed ? det_b0 : engine_b0;
    assign lane_a1   = det_feed ? det_a1 : engine_a;
    assign lane_b1   = det_feed ? det_b1 : engine_b1;

    // Weight lanes, clocked while they hold work
    reg  [2:0]  lane_active;
    wire        lane_clk;
    wire [63:0] rn_k;
    wire [44:0] init_real;
    wire [44:0] init_imag;
    wire [44:0] acc_real;
    wire [44:0] acc_imag;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            lane_active <= 3'd0;
        else
            lane_active <= {lane_active[1:0], running | det_feed};

    slc_clock_gate u_lane_gate (
        .clk     (clk),
        .enable  (running | det_feed | (|lane_active)),
        .scan_en (scan_en),
        .gclk    (lane_clk)
    );

    assign rn_k      = rn_current[64*stage3[1:0] +: 64];
    assign init_real = {rn_k[31], rn_k[31:0], 12'd0};
    assign init_imag = {rn_k[63], rn_k[63:32], 12'd0};

    slc_lane #(
        .ACC_WIDTH (45)
    ) u_lane_real (
        .clk     (lane_clk),
        .op_a    (lane_a0),
        .op_b    (lane_b0),
        .first   (first),
        .negate  (negate0),
        .init    (init_real),
        .product (product_low),
        .acc     (acc_real)
    );

    slc_lane #(
        .ACC_WIDTH (45)
    ) u_lane_imag (
        .clk     (lane_clk),
        .op_a    (lane_a1),
        .op_b    (lane_b1),
        .first   (first),
        .negate  (negate1),
        .init    (init_imag),
        .product (product_high),
        .acc     (acc_imag)
    );

    // D >>> (mu + min(e, 14)), then W_k + that, saturated
    reg  [44:0] step_real;
    reg  [44:0] step_imag;
    wire [45:0] sum_real;
    wire [45:0] sum_imag;

    always @(posedge clk)
        if (stage4[2]) begin
            step_real <= $signed(acc_real) >>> step_shift;
            step_imag <= $signed(acc_imag) >>> step_shift;
        end

    assign sum_real   = {{30{old_weight[15]}}, old_weight[15:0]} + {step_real[44], step_real};
    assign sum_imag   = {{30{old_weight[31]}}, old_weight[31:16]} + {step_imag[44], step_imag};
    assign new_weight = {saturate(sum_imag), saturate(sum_real)};

    // Write-back of the final weights to the other bank
    wire         final_clk;
    reg  [127:0] final_weights;

    slc_clock_gate u_final_gate (
        .clk     (clk),
        .enable  (stage6[1]),
        .scan_en (scan_en),
        .gclk    (final_clk)
    );

    always @(posedge final_clk)
        final_weights <= set_bus[128*stage6[0] +: 128];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            write_busy   <= 1'b0;
            write_beam   <= 3'd0;
            write_sent   <= 2'd0;
            banks        <= 8'd0;
            weight_valid <= 8'd0;
        end else if (stage6[1]) begin
            write_busy <= 1'b1;
            write_beam <= final_beam;
            write_sent <= 2'd0;
        end else if (write_grant) begin
            write_sent <= write_sent + 2'd1;
            if (write_sent == 2'd3) begin
                write_busy               <= 1'b0;
                banks[write_beam]        <= ~banks[write_beam];
                weight_valid[write_beam] <= 1'b1;
            end
        end

    // Weights macro; canceller reads first, then write-back, then fetch
    reg         wt_enable;
    reg         wt_write;
    reg  [5:0]  wt_addr;
    reg  [31:0] wt_wdata;
    wire [63:0] wt_rdata;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            wt_enable <= 1'b0;
            wt_write  <= 1'b0;
        end else begin
            wt_enable <= cancel_read | write_request | weight_request;
            wt_write  <= ~cancel_read & write_request;
        end

    always @(posedge clk)
        if (cancel_read)
            wt_addr <= cancel_addr;
        else if (write_request) begin
            wt_addr  <= {~banks[write_beam], write_beam, write_sent};
            wt_wdata <= final_weights[32*write_sent +: 32];
        end else if (weight_request)
            wt_addr <= {banks[fetch_beam], fetch_beam, weight_sent[1:0]};

    slc_sram_64x64 u_macro (
        .clk    (clk),
        .enable (wt_enable),
        .write  (wt_write),
        .addr   (wt_addr),
        .wdata  ({32'd0, wt_wdata}),
        .rdata  (wt_rdata)
    );

    assign weight_data = wt_rdata[31:0];

    // Clamp to the 16-bit range
    function [15:0] saturate;
        input [45:0] value;
        begin
            if (~value[45] & (|value[44:15]))
                saturate = 16'h7fff;
            else if (value[45] & ~(&value[44:15]))
                saturate = 16'h8000;
            else
                saturate = value[15:0];
        end
    endfunction

endmodule
