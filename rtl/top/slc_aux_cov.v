// Auxiliary covariance

module slc_aux_cov (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         frame_start,
    input  wire [4:0]   frame,
    input  wire         block,
    input  wire [255:0] live,
    output reg          bc_r_valid,
    output reg  [3:0]   bc_r_index,
    output reg  [31:0]  bc_r_data,
    output reg  [5:0]   bc_r_exp
);

    localparam [5:0] IDLE = 6'd48;

    reg        [5:0]  step;
    reg               average_valid;
    reg               scaled_valid;
    reg        [1:0]  row_beam;
    reg        [1:0]  column_beam;
    reg signed [15:0] real_x;
    reg signed [15:0] imag_x;
    reg signed [15:0] shared_y;
    reg signed [33:0] real_sum;
    reg signed [33:0] imag_sum;
    reg signed [31:0] real_total;
    reg signed [31:0] imag_total;
    reg signed [32:0] real_diff;
    reg signed [32:0] imag_diff;
    reg signed [31:0] real_average;
    reg signed [31:0] imag_average;
    reg        [32:0] trace;
    reg        [4:0]  scale;
    reg signed [31:0] real_scaled;
    reg signed [31:0] imag_scaled;
    reg        [3:0]  scaled_index;
    reg               ram_enable;
    reg               ram_write;
    reg        [5:0]  ram_addr;
    reg        [63:0] ram_wdata;
    wire       [63:0] ram_rdata;
    wire signed [31:0] real_product;
    wire signed [31:0] imag_product;
    wire              step_clk;

    function [5:0] leading_one;
        input [32:0] value;
        integer bit_index;
        begin
            leading_one = 6'd0;
            for (bit_index = 0; bit_index < 33; bit_index = bit_index + 1)
                if (value[bit_index])
                    leading_one = bit_index[5:0];
        end
    endfunction

    function [15:0] saturate;
        input [31:0] value;
        begin
            if (value[31:15] == {17{1'b0}} || value[31:15] == {17{1'b1}})
                saturate = value[15:0];
            else if (value[31])
                saturate = 16'h8000;
            else
                saturate = 16'h7FFF;
        end
    endfunction

    // Count the steps of one frame
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            step <= IDLE;
        else if (frame_start)
            step <= 6'd0;
        else if (step != IDLE)
            step <= step + 6'd1;

    slc_clock_gate u_step_gate (
        .clk     (clk),
        .enable  (step != IDLE),
        .scan_en (scan_en),
        .gclk    (step_clk)
    );

    wire first_frame = frame == 5'd0;
    wire last_frame  = frame == 5'd31;

    // Map entries 0 to 9 to beam pairs, diagonal first
    wire [3:0] entry = step[5:2];

    always @* begin
        case (entry)
            4'd0:    {row_beam, column_beam} = {2'd0, 2'd0};
            4'd1:    {row_beam, column_beam} = {2'd1, 2'd1};
            4'd2:    {row_beam, column_beam} = {2'd2, 2'd2};
            4'd3:    {row_beam, column_beam} = {2'd3, 2'd3};
            4'd4:    {row_beam, column_beam} = {2'd0, 2'd1};
            4'd5:    {row_beam, column_beam} = {2'd0, 2'd2};
            4'd6:    {row_beam, column_beam} = {2'd0, 2'd3};
            4'd7:    {row_beam, column_beam} = {2'd1, 2'd2};
            4'd8:    {row_beam, column_beam} = {2'd1, 2'd3};
            default: {row_beam, column_beam} = {2'd2, 2'd3};
        endcase
    end

    // Select the operands of product 4e + 2t + h
    wire [2:0]  row_pair    = {row_beam, step[1]};
    wire [2:0]  column_pair = {column_beam, step[1]};
    wire [31:0] row_word    = live[32*row_pair +: 32];
    wire [31:0] column_word = live[32*column_pair +: 32];

    always @(posedge step_clk) begin
        real_x   <= step[0] ? row_word[31:16] : row_word[15:0];
        imag_x   <= step[0] ? row_word[15:0] : row_word[31:16];
        shared_y <= step[0] ? column_word[31:16] : column_word[15:0];
    end

    slc_cov_mult u_real_mult (
        .clk     (step_clk),
        .x       (real_x),
        .y       (shared_y),
        .product (real_product)
    );

    slc_cov_mult u_imag_mult (
        .clk     (step_clk),
        .x       (imag_x),
        .y       (shared_y),
        .product (imag_product)
    );

    // Sum the four products of each entry, subtracting aI_k aQ_l
    wire accumulate = step >= 6'd3 && step <= 6'd42;
    wire restart    = step[1:0] == 2'd3;

    wire signed [33:0] real_term     = {{2{real_product[31]}}, real_product};
    wire signed [33:0] imag_extended = {{2{imag_product[31]}}, imag_product};
    wire signed [33:0] imag_term     = step[0] ? imag_extended : -imag_extended;
    wire signed [33:0] real_base     = restart ? 34'sd0 : real_sum;
    wire signed [33:0] imag_base     = restart ? 34'sd0 : imag_sum;

    always @(posedge step_clk)
        if (accumulate) begin
            real_sum <= real_base + real_term;
            imag_sum <= imag_base + imag_term;
        end

    // Entry e reads its current sum at step 4e+4 and its average at 4e+5
    // and writes at 4e+10, each request standing at the macro one step
    // later. The three fall on different phases of the step, so entries never
    // meet on the port, and the averages read back for the broadcast in steps
    // 0 to 9 of frame 0 are done before the first write.
    wire current_read = step >= 6'd4 && step <= 6'd40 && step[1:0] == 2'd0 && !first_frame;
    wire average_read = step >= 6'd5 && step <= 6'd41 && step[1:0] == 2'd1 && last_frame;
    wire total_stage  = step >= 6'd7 && step <= 6'd43 && step[1:0] == 2'd3;
    wire diff_stage   = step >= 6'd8 && step <= 6'd44 && step[1:0] == 2'd0 && last_frame;
    wire write_stage  = step >= 6'd10 && step <= 6'd46 && step[1:0] == 2'd2;
    wire broadcast    = first_frame && average_valid;
    wire spread_read  = broadcast && step <= 6'd9;
    wire spread_data  = broadcast && step >= 6'd3 && step <= 6'd12;

    // Add the scaled sum to the current entry, from zero in frame 0
    wire signed [31:0] real_increment = {{5{real_sum[33]}}, real_sum[33:7]};
    wire signed [31:0] imag_increment = {{5{imag_sum[33]}}, imag_sum[33:7]};
    wire signed [31:0] real_current   = first_frame ? 32'sd0 : ram_rdata[31:0];
    wire signed [31:0] imag_current   = first_frame ? 32'sd0 : ram_rdata[63:32];

    always @(posedge step_clk)
        if (total_stage) begin
            real_total <= real_current + real_increment;
            imag_total <= imag_current + imag_increment;
        end

    // Fold the block sum into the average in frame 31
    wire signed [32:0] real_total_wide = {real_total[31], real_total};
    wire signed [32:0] imag_total_wide = {imag_total[31], imag_total};
    wire signed [32:0] real_read_wide  = {ram_rdata[31], ram_rdata[31:0]};
    wire signed [32:0] imag_read_wide  = {ram_rdata[63], ram_rdata[63:32]};

    always @(posedge step_clk)
        if (diff_stage) begin
            real_diff    <= real_total_wide - real_read_wide;
            imag_diff    <= imag_total_wide - imag_read_wide;
            real_average <= ram_rdata[31:0];
            imag_average <= ram_rdata[63:32];
        end

    wire signed [32:0] real_average_wide = {real_average[31], real_average};
    wire signed [32:0] imag_average_wide = {imag_average[31], imag_average};
    wire signed [32:0] real_fold         = real_average_wide + (real_diff >>> 1);
    wire signed [32:0] imag_fold         = imag_average_wide + (imag_diff >>> 1);
    wire               folding           = last_frame && average_valid;

    // Drive the macro requests from registers
    wire [3:0] read_entry  = step[5:2] - 4'd1;
    wire [3:0] write_entry = step[5:2] - 4'd2;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            ram_enable <= 1'b0;
            ram_write  <= 1'b0;
        end else begin
            ram_enable <= current_read || average_read || write_stage || spread_read;
            ram_write  <= write_stage;
        end

    always @(posedge step_clk)
        if (write_stage) begin
            ram_addr  <= {last_frame, !last_frame && block, write_entry};
            ram_wdata <= folding ? {imag_fold[31:0], real_fold[31:0]} : {imag_total, real_total};
        end else if (spread_read) begin
            ram_addr <= {2'b10, step[3:0]};
        end else if (average_read) begin
            ram_addr <= {2'b10, read_entry};
        end else begin
            ram_addr <= {1'b0, block, read_entry};
        end

    slc_sram_64x64 u_covariance (
        .clk    (clk),
        .enable (ram_enable),
        .write  (ram_write),
        .addr   (ram_addr),
        .wdata  (ram_wdata),
        .rdata  (ram_rdata)
    );

    // Add the new diagonal averages into the trace as they are written
    wire trace_stage = last_frame && step >= 6'd11 && step <= 6'd23 && step[1:0] == 2'd3;

    always @(posedge step_clk)
        if (trace_stage)
            trace <= (step == 6'd11 ? 33'd0 : trace) + {1'b0, ram_wdata[31:0]};

    // Derive e and the normalising shift once the trace is complete
    wire [5:0] exponent = leading_one(trace);

    always @(posedge step_clk or negedge rst_n)
        if (!rst_n) begin
            bc_r_exp <= 6'd0;
            scale    <= 5'd0;
        end else if (last_frame && step == 6'd24) begin
            bc_r_exp <= exponent;
            scale    <= exponent > 6'd14 ? exponent[4:0] - 5'd14 : 5'd0;
        end

    // Mark the average valid after the first fold
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            average_valid <= 1'b0;
        else if (last_frame && step == 6'd46)
            average_valid <= 1'b1;

    // Scale and saturate the averages read back in frame 0
    wire signed [31:0] real_read = ram_rdata[31:0];
    wire signed [31:0] imag_read = ram_rdata[63:32];

    always @(posedge step_clk)
        if (spread_data) begin
            real_scaled  <= real_read >>> scale;
            imag_scaled  <= imag_read >>> scale;
            scaled_index <= step[3:0] - 4'd3;
        end

    always @(posedge step_clk)
        if (scaled_valid) begin
            bc_r_data  <= {saturate(imag_scaled), saturate(real_scaled)};
            bc_r_index <= scaled_index;
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            scaled_valid <= 1'b0;
            bc_r_valid   <= 1'b0;
        end else begin
            scaled_valid <= spread_data;
            bc_r_valid   <= scaled_valid;
        end

endmodule
