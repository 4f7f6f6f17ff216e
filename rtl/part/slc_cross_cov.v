// Cross-covariance accumulator

module slc_cross_cov (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [31:0]  tick,
    input  wire [14:0]  tag,
    input  wire [135:0] cov_real,
    input  wire [135:0] cov_imag,
    input  wire         read_request,
    input  wire [5:0]   read_addr,
    input  wire [7:0]   pending,
    output wire         read_grant,
    output wire [63:0]  rdata
);

    `include "slc_params.vh"
    `include "part/slc_schedule.vh"

    // Accesses of auxiliary beam k, in cycles after CC_BASE
    //
    //   k   read cur_r   read avg_r   write
    //   0   0            2            6
    //   1   1            4            9
    //   2   3            7            10
    //   3   5            8            11
    //
    // The twelve accesses of a slot stay within twelve consecutive cycles, so
    // two slots never meet on the port, however long a hold makes the gap.
    // Frame 0 skips the reads of cur_r, frames 1 to 30 the reads of avg_r.
    function integer cur_offset;
        input integer k;
        begin
            if (k == 0)
                cur_offset = CC_BASE;
            else if (k == 1)
                cur_offset = CC_BASE + 1;
            else if (k == 2)
                cur_offset = CC_BASE + 3;
            else
                cur_offset = CC_BASE + 5;
        end
    endfunction

    function integer avg_offset;
        input integer k;
        begin
            if (k == 0)
                avg_offset = CC_BASE + 2;
            else if (k == 1)
                avg_offset = CC_BASE + 4;
            else if (k == 2)
                avg_offset = CC_BASE + 7;
            else
                avg_offset = CC_BASE + 8;
        end
    endfunction

    function integer write_offset;
        input integer k;
        begin
            if (k == 0)
                write_offset = CC_BASE + 6;
            else if (k == 1)
                write_offset = CC_BASE + 9;
            else if (k == 2)
                write_offset = CC_BASE + 10;
            else
                write_offset = CC_BASE + 11;
        end
    endfunction

    // Tag fields: beam 4:2, frame 0 in bit 1, frame 31 in bit 0
    function [4:0] tag_at;
        input [14:0]  tags;
        input integer offset;
        begin
            tag_at = tags[5*(offset/SLOT) +: 5];
        end
    endfunction

    wire [3:0]   cur_read;
    wire [3:0]   avg_read;
    wire [3:0]   put;
    wire [3:0]   sum_tick;
    wire [3:0]   fold_tick;
    wire [23:0]  access_addr;
    wire [19:0]  fold_tags;
    wire [215:0] hold_bus;
    wire         slot_access;
    wire         slot_write;

    reg  [5:0]   slot_addr;
    reg  [4:0]   fold_tag;
    reg          enable_q;
    reg          write_q;
    reg  [5:0]   addr_q;
    reg  [63:0]  wdata_q;
    reg  [7:0]   r_valid;
    reg  [7:0]   restart;
    reg  [63:0]  sum0;
    reg  [63:0]  sum1;
    wire [53:0]  hold_even;
    wire [53:0]  hold_odd;
    wire [4:0]   even_tag;
    wire [4:0]   odd_tag;
    wire [31:0]  even_real;
    wire [31:0]  even_imag;
    wire [31:0]  odd_real;
    wire [31:0]  odd_imag;
    wire         fold_any;
    wire [63:0]  sum_sel;
    wire         fold;
    wire         folded_before;
    wire         restarting;
    wire [32:0]  blend_real;
    wire [32:0]  blend_imag;

    genvar k;
    integer j;

    // Slot accesses and finished sums
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_aux
            localparam integer CUR = cur_offset(k);
            localparam integer AVG = avg_offset(k);
            localparam integer PUT = write_offset(k);
            localparam integer DONE = pair_done(4 + k);
            localparam integer AUX_INDEX = k;
            localparam [1:0]   AUX = AUX_INDEX[1:0];

            wire [4:0]  cur_tag;
            wire [4:0]  avg_tag;
            wire [4:0]  put_tag;
            wire        hold_clk;
            reg  [26:0] hold_real;
            reg  [26:0] hold_imag;

            assign cur_tag = tag_at(tag, CUR - 1);
            assign avg_tag = tag_at(tag, AVG - 1);
            assign put_tag = tag_at(tag, PUT - 1);

            assign cur_read[k] = tick[CUR-1] & ~cur_tag[1];
            assign avg_read[k] = tick[AVG-1] & avg_tag[0];
            assign put[k]      = tick[PUT-1];

            assign access_addr[6*k +: 6] = cur_read[k] ? {1'b0, AUX, cur_tag[4:2]} :
                                           avg_read[k] ? {1'b1, AUX, avg_tag[4:2]} :
                                           put[k]      ? {put_tag[0], AUX, put_tag[4:2]} : 6'd0;

            assign sum_tick[k]          = tick[CUR+2];
            assign fold_tick[k]         = tick[AVG+2];
            assign fold_tags[5*k +: 5]  = tag_at(tag, AVG + 2);

            // Hold the finished sum (pr >>> 7, pi >>> 7)
            slc_clock_gate u_hold_gate (
                .clk     (clk),
                .enable  (tick[DONE]),
                .scan_en (scan_en),
                .gclk    (hold_clk)
            );

            always @(posedge hold_clk) begin
                hold_real <= cov_real[34*k + 7 +: 27];
                hold_imag <= cov_imag[34*k + 7 +: 27];
            end

            assign hold_bus[54*k +: 54] = {hold_imag, hold_real};
        end
    endgenerate

    assign slot_access = |{cur_read, avg_read, put};
    assign slot_write  = |put;
    assign read_grant  = read_request & ~slot_access;

    always @* begin
        slot_addr = 6'd0;
        fold_tag  = 5'd0;
        for (j = 0; j < 4; j = j + 1) begin
            slot_addr = slot_addr | access_addr[6*j +: 6];
            fold_tag  = fold_tag | (fold_tags[5*j +: 5] & {5{fold_tick[j]}});
        end
    end

    // Request register, slot accesses before the engine
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            enable_q <= 1'b0;
            write_q  <= 1'b0;
        end else begin
            enable_q <= slot_access | read_request;
            write_q  <= slot_write;
        end

    always @(posedge clk)
        if (slot_access)
            addr_q <= slot_addr;
        else if (read_request)
            addr_q <= read_addr;

    slc_sram_64x64 u_macro (
        .clk    (clk),
        .enable (enable_q),
        .write  (write_q),
        .addr   (addr_q),
        .wdata  (wdata_q),
        .rdata  (rdata)
    );

    // Running sums cur_r + (pr >>> 7, pi >>> 7), from zero in frame 0.
    // Beams 0 and 2 share one sum register, beams 1 and 3 the other.
    assign hold_even = sum_tick[0] ? hold_bus[53:0] : hold_bus[161:108];
    assign hold_odd  = sum_tick[1] ? hold_bus[107:54] : hold_bus[215:162];
    assign even_tag  = sum_tick[0] ? tag_at(tag, cur_offset(0) + 2) : tag_at(tag, cur_offset(2) + 2);
    assign odd_tag   = sum_tick[1] ? tag_at(tag, cur_offset(1) + 2) : tag_at(tag, cur_offset(3) + 2);
    assign even_real = even_tag[1] ? 32'd0 : rdata[31:0];
    assign even_imag = even_tag[1] ? 32'd0 : rdata[63:32];
    assign odd_real  = odd_tag[1] ? 32'd0 : rdata[31:0];
    assign odd_imag  = odd_tag[1] ? 32'd0 : rdata[63:32];

    always @(posedge clk) begin
        if (sum_tick[0] | sum_tick[2]) begin
            sum0[31:0]  <= even_real + {{5{hold_even[26]}}, hold_even[26:0]};
            sum0[63:32] <= even_imag + {{5{hold_even[53]}}, hold_even[53:27]};
        end
        if (sum_tick[1] | sum_tick[3]) begin
            sum1[31:0]  <= odd_real + {{5{hold_odd[26]}}, hold_odd[26:0]};
            sum1[63:32] <= odd_imag + {{5{hold_odd[53]}}, hold_odd[53:27]};
        end
    end

    // Write data, and in frame 31 the fold into avg_r
    assign fold_any      = |fold_tick;
    assign sum_sel       = (fold_tick[1] | fold_tick[3]) ? sum1 : sum0;
    assign fold          = fold_tag[0];
    assign folded_before = r_valid[fold_tag[4:2]];
    assign restarting    = restart[fold_tag[4:2]];

    // avg + ((sum - avg) >>> 1) equals (sum + avg) >>> 1
    assign blend_real = {sum_sel[31], sum_sel[31:0]} + {rdata[31], rdata[31:0]};
    assign blend_imag = {sum_sel[63], sum_sel[63:32]} + {rdata[63], rdata[63:32]};

    // A beam whose noise estimate the block before updated restarts from the sum
    always @(posedge clk)
        if (fold_any) begin
            if (fold & folded_before & ~restarting)
                wdata_q <= {blend_imag[32:1], blend_real[32:1]};
            else
                wdata_q <= sum_sel;
        end

    // Mark the average valid after its last entry, auxiliary beam 3
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            r_valid <= 8'd0;
        else if (fold_tick[3] & fold)
            r_valid[fold_tag[4:2]] <= 1'b1;

    // The detector's pending bit becomes the restart bit of the next block's
    // fold at the same last entry, after that entry has read the old bit
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            restart <= 8'd0;
        else if (fold_tick[3] & fold)
            restart[fold_tag[4:2]] <= pending[fold_tag[4:2]];

endmodule
