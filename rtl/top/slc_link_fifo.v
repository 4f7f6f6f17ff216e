// Link clock FIFO

module slc_link_fifo (
    input  wire        link_clk,
    input  wire        link_rst_n,
    input  wire        in_valid,
    output reg         in_ready,
    input  wire [63:0] in_data,
    input  wire        core_clk,
    input  wire        read_rst_n,
    input  wire        scan_en,
    input  wire        pop,
    output reg         beat_valid,
    output reg  [63:0] beat
);

    reg  [63:0]   held_data;
    reg           held_valid;
    reg  [4:0]    write_ptr;
    reg  [4:0]    write_gray;
    reg  [4:0]    read_ptr;
    reg  [4:0]    read_gray;
    reg           read_alive;
    wire [1023:0] storage;
    wire [4:0]    read_gray_sync;
    wire [4:0]    write_gray_sync;
    wire          read_alive_sync;
    wire          held_clk;

    function [4:0] to_binary;
        input [4:0] gray;
        integer bit_index;
        begin
            to_binary[4] = gray[4];
            for (bit_index = 3; bit_index >= 0; bit_index = bit_index - 1)
                to_binary[bit_index] = to_binary[bit_index + 1] ^ gray[bit_index];
        end
    endfunction

    // Register the accepted beat at the pins
    wire accept = in_valid & in_ready;

    slc_clock_gate u_held_gate (
        .clk     (link_clk),
        .enable  (accept),
        .scan_en (scan_en),
        .gclk    (held_clk)
    );

    always @(posedge held_clk)
        held_data <= in_data;

    always @(posedge link_clk or negedge link_rst_n)
        if (!link_rst_n)
            held_valid <= 1'b0;
        else
            held_valid <= accept;

    // Advance the write pointer
    wire [4:0] write_next = write_ptr + {4'd0, held_valid};

    always @(posedge link_clk or negedge link_rst_n)
        if (!link_rst_n) begin
            write_ptr  <= 5'd0;
            write_gray <= 5'd0;
        end else begin
            write_ptr  <= write_next;
            write_gray <= write_next ^ {1'b0, write_next[4:1]};
        end

    // Store each beat in its own gated entry
    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
            localparam [3:0] INDEX = entry;
            wire       entry_clk;
            reg [63:0] entry_data;

            slc_clock_gate u_gate (
                .clk     (link_clk),
                .enable  (held_valid && write_ptr[3:0] == INDEX),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk)
                entry_data <= held_data;

            assign storage[64*entry +: 64] = entry_data;
        end
    endgenerate

    // Bring the read side into the link domain
    slc_sync #(.WIDTH(5)) u_read_gray_sync (
        .clk   (link_clk),
        .rst_n (link_rst_n),
        .d     (read_gray),
        .q     (read_gray_sync)
    );

    slc_sync #(.WIDTH(1)) u_read_alive_sync (
        .clk   (link_clk),
        .rst_n (link_rst_n),
        .d     (read_alive),
        .q     (read_alive_sync)
    );

    // Offer a beat only with room for it and the held one
    wire [4:0] used = write_next - to_binary(read_gray_sync);

    always @(posedge link_clk or negedge link_rst_n)
        if (!link_rst_n)
            in_ready <= 1'b0;
        else
            in_ready <= read_alive_sync && used <= 5'd14;

    // Bring the write pointer into the core domain
    slc_sync #(.WIDTH(5)) u_write_gray_sync (
        .clk   (core_clk),
        .rst_n (read_rst_n),
        .d     (write_gray),
        .q     (write_gray_sync)
    );

    // Keep the next beat ready for the decoder
    wire       empty     = read_ptr == to_binary(write_gray_sync);
    wire       load      = !empty && (!beat_valid || pop);
    wire [4:0] read_next = read_ptr + {4'd0, load};

    always @(posedge core_clk or negedge read_rst_n)
        if (!read_rst_n) begin
            read_ptr   <= 5'd0;
            read_gray  <= 5'd0;
            beat_valid <= 1'b0;
            read_alive <= 1'b0;
        end else begin
            read_ptr   <= read_next;
            read_gray  <= read_next ^ {1'b0, read_next[4:1]};
            beat_valid <= load || (beat_valid && !pop);
            read_alive <= 1'b1;
        end

    always @(posedge core_clk)
        if (load)
            beat <= storage[64*read_ptr[3:0] +: 64];

endmodule
