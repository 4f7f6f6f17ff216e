// Packet decoder

module slc_decoder (
    input  wire        clk,
    input  wire        read_rst_n,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        beat_valid,
    input  wire [63:0] beat,
    output wire        pop,
    input  wire [3:0]  free_rows,
    output reg         write_valid,
    output reg         write_last,
    output reg  [5:0]  write_offset,
    output reg  [63:0] write_data,
    output reg         packet_done,
    output wire [80:0] packet_fields,
    output reg         locked
);

    localparam [1:0] SEARCH  = 2'd0;
    localparam [1:0] HEADER  = 2'd1;
    localparam [1:0] BODY    = 2'd2;
    localparam [1:0] PAYLOAD = 2'd3;

    reg [1:0]  state;
    reg [5:0]  count;
    reg [15:0] number;
    reg [50:0] packet_head;
    reg [29:0] packet_noise;

    // Classify the beat
    wire inverse_ok    = beat[31:0] == ~beat[63:32];
    wire frame_header  = beat[63:48] == 16'hF7A5 && inverse_ok;
    wire config_header = beat[63:32] == 32'hC3D2_0002 && inverse_ok;
    wire in_sequence   = beat[47:32] == number + 16'd1;
    wire writing       = state == BODY && locked;
    wire body_end      = count == 6'd35;
    wire at_header     = state == SEARCH || state == HEADER;

    // Hold a frame beat until its row is free
    assign pop = beat_valid && (!writing || count[5:2] < free_rows);

    // Follow frames and packets
    always @(posedge clk or negedge read_rst_n)
        if (!read_rst_n) begin
            state  <= SEARCH;
            locked <= 1'b0;
            count  <= 6'd0;
        end else if (pop) begin
            case (state)
                SEARCH:
                    if (frame_header) begin
                        state <= BODY;
                        count <= 6'd0;
                    end
                HEADER: begin
                    count <= 6'd0;
                    if (frame_header && in_sequence) begin
                        state  <= BODY;
                        locked <= 1'b1;
                    end else if (config_header) begin
                        state <= PAYLOAD;
                    end else if (frame_header) begin
                        state  <= BODY;
                        locked <= 1'b0;
                    end else begin
                        state  <= SEARCH;
                        locked <= 1'b0;
                    end
                end
                BODY: begin
                    count <= count + 6'd1;
                    if (body_end)
                        state <= HEADER;
                end
                default: begin
                    count <= count + 6'd1;
                    if (count[0])
                        state <= HEADER;
                end
            endcase
        end

    // Remember the number of the last frame header
    wire number_clk;

    slc_clock_gate u_number_gate (
        .clk     (clk),
        .enable  (pop && at_header && frame_header),
        .scan_en (scan_en),
        .gclk    (number_clk)
    );

    always @(posedge number_clk)
        number <= beat[47:32];

    // Keep the first payload beat of a packet
    wire head_clk;

    slc_clock_gate u_head_gate (
        .clk     (clk),
        .enable  (pop && state == PAYLOAD && locked && !count[0]),
        .scan_en (scan_en),
        .gclk    (head_clk)
    );

    always @(posedge head_clk)
        packet_head <= beat[50:0];

    // Load the noise field and the frame beat without an enable, so that a
    // link reset asserted at this edge cannot leave a partly loaded word
    // behind a completed packet or frame.
    always @(posedge clk) begin
        packet_noise <= beat[29:0];
        write_data   <= beat;
        write_offset <= count;
    end

    assign packet_fields = {packet_noise, packet_head};

    // Hand completed work to the core reset domain
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_last  <= 1'b0;
            packet_done <= 1'b0;
        end else begin
            write_valid <= pop && writing;
            write_last  <= pop && writing && body_end;
            packet_done <= pop && state == PAYLOAD && locked && count[0];
        end

endmodule
