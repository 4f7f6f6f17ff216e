// Sample buffer

module slc_sample_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [31:0] tick,
    input  wire [2:0]  beam,
    input  wire [4:0]  frame,
    input  wire        block,
    input  wire [63:0] main_beat,
    output wire [63:0] held_beat
);

    `include "slc_params.vh"
    `include "part/slc_schedule.vh"

    localparam [4:0] DELAY = KFRAMES[4:0];

    wire [4:0]  out_frame;
    wire        out_block;
    wire        write_first;
    wire        write_second;
    wire        read_first;
    wire        read_second;
    wire        access;
    wire [31:0] rdata0;
    wire [31:0] rdata1;
    wire [31:0] rdata_out;
    wire        low_clk;
    wire        high_clk;

    reg  [1:0]  enable_q;
    reg  [1:0]  write_q;
    reg  [8:0]  addr0_q;
    reg  [8:0]  addr1_q;
    reg  [31:0] wdata0_q;
    reg  [31:0] wdata1_q;
    wire [8:0]  addr;
    wire [31:0] wdata;
    reg  [31:0] held_low;
    reg  [31:0] held_high;

    // Output block, K frames behind the input
    assign out_frame = frame - DELAY;
    assign out_block = (frame >= DELAY) ? ~block : block;

    // Requests
    assign write_first  = tick[SB_WRITE-1];
    assign write_second = tick[SB_WRITE];
    assign read_first   = tick[SB_READ-1];
    assign read_second  = tick[SB_READ];
    assign access       = write_first | write_second | read_first | read_second;

    assign addr  = {beam, (read_first | read_second) ? out_frame : frame, write_second | read_second};
    assign wdata = write_second ? main_beat[63:32] : main_beat[31:0];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            enable_q <= 2'b00;
            write_q  <= 2'b00;
        end else begin
            enable_q[0] <= ((write_first | write_second) & ~block) | ((read_first | read_second) & ~out_block);
            enable_q[1] <= ((write_first | write_second) & block) | ((read_first | read_second) & out_block);
            write_q     <= {2{write_first | write_second}};
        end

    // Register address and data once for each macro
    // The two macros stand in opposite corners of the partition. One shared
    // set drove both across the die through four slew buffers a net (run
    // record Release 1.1, Where the layout spent cells), so each macro has
    // its own set, placed at its pins.
    always @(posedge clk)
        if (access) begin
            addr0_q  <= addr;
            wdata0_q <= wdata;
            addr1_q  <= addr;
            wdata1_q <= wdata;
        end

    // Macros, one block each
    slc_sram_512x32 u_buffer0 (
        .clk    (clk),
        .enable (enable_q[0]),
        .write  (write_q[0]),
        .addr   (addr0_q),
        .wdata  (wdata0_q),
        .rdata  (rdata0)
    );

    slc_sram_512x32 u_buffer1 (
        .clk    (clk),
        .enable (enable_q[1]),
        .write  (write_q[1]),
        .addr   (addr1_q),
        .wdata  (wdata1_q),
        .rdata  (rdata1)
    );

    // Held output beat
    assign rdata_out = out_block ? rdata1 : rdata0;

    slc_clock_gate u_low_gate (
        .clk     (clk),
        .enable  (tick[SB_READ+2]),
        .scan_en (scan_en),
        .gclk    (low_clk)
    );

    slc_clock_gate u_high_gate (
        .clk     (clk),
        .enable  (tick[SB_READ+3]),
        .scan_en (scan_en),
        .gclk    (high_clk)
    );

    always @(posedge low_clk)
        held_low <= rdata_out;

    always @(posedge high_clk)
        held_high <= rdata_out;

    assign held_beat = {held_high, held_low};

endmodule
