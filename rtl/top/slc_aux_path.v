// Auxiliary sample path

module slc_aux_path (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [255:0] live,
    input  wire [2:0]   slot,
    input  wire [3:0]   slot_cycle,
    input  wire [4:0]   frame,
    input  wire         block,
    output wire         bc_aux_valid,
    output wire [63:0]  bc_aux
);

    `include "slc_params.vh"

    localparam [4:0] DELAY = KFRAMES[4:0];

    reg          ram_enable;
    reg          ram_write;
    reg  [8:0]   ram_addr;
    reg  [31:0]  ram_wdata;
    wire [31:0]  ram_rdata;
    wire [255:0] delayed;
    wire         request_clk;

    // Broadcast pair c in cycle c of every slot
    // The word stays at 7 in cycles 8 to 15, where bc_aux_valid is low, so
    // that bc_aux holds its last pair along the spine instead of stepping
    // through all eight pairs a second time.
    wire [2:0]  word         = slot_cycle[3] ? 3'd7 : slot_cycle[2:0];
    wire [31:0] live_word    = live[32*word +: 32];
    wire [31:0] delayed_word = delayed[32*word +: 32];

    assign bc_aux_valid = !slot_cycle[3];
    assign bc_aux       = {delayed_word, live_word};

    // Write the live pairs in slot 1 and fetch the next delayed ones in slot 7
    wire write_phase = slot == 3'd1 && !slot_cycle[3];
    wire read_phase  = slot == 3'd7 && !slot_cycle[3];

    // Locate the frame that the next timer frame outputs
    wire [4:0] next_frame    = frame + 5'd1;
    wire       next_block    = block ^ (frame == 5'd31);
    wire [4:0] delayed_frame = next_frame - DELAY;
    wire       delayed_block = next_block ^ (next_frame >= DELAY);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            ram_enable <= 1'b0;
            ram_write  <= 1'b0;
        end else begin
            ram_enable <= write_phase || read_phase;
            ram_write  <= write_phase;
        end

    slc_clock_gate u_request_gate (
        .clk     (clk),
        .enable  (write_phase || read_phase),
        .scan_en (scan_en),
        .gclk    (request_clk)
    );

    always @(posedge request_clk) begin
        ram_addr  <= write_phase ? {block, word[2:1], frame, word[0]} : {delayed_block, word[2:1], delayed_frame, word[0]};
        ram_wdata <= live_word;
    end

    slc_sram_512x32 u_buffer (
        .clk    (clk),
        .enable (ram_enable),
        .write  (ram_write),
        .addr   (ram_addr),
        .wdata  (ram_wdata),
        .rdata  (ram_rdata)
    );

    // Catch each delayed pair three cycles after its read
    genvar pair;
    generate
        for (pair = 0; pair < 8; pair = pair + 1) begin : g_delayed
            localparam [3:0] LOAD_CYCLE = pair + 3;
            wire       pair_clk;
            reg [31:0] pair_data;

            slc_clock_gate u_gate (
                .clk     (clk),
                .enable  (slot == 3'd7 && slot_cycle == LOAD_CYCLE),
                .scan_en (scan_en),
                .gclk    (pair_clk)
            );

            always @(posedge pair_clk)
                pair_data <= ram_rdata;

            assign delayed[32*pair +: 32] = pair_data;
        end
    endgenerate

endmodule
