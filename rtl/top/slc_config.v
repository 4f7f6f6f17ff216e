// Configuration registers

module slc_config (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        packet_done,
    input  wire [80:0] packet_fields,
    input  wire [7:0]  commit_count,
    input  wire [7:0]  take_count,
    input  wire        boundary,
    output reg         load,
    output wire [31:0] enables,
    output wire [3:0]  mu,
    output wire [14:0] threshold,
    output wire [29:0] noise
);

    // Reset values of N0, T, mu and the enables
    localparam [80:0] RESET_FIELDS = {30'h0000_4000, 15'h1000, 4'd4, 32'd0};

    reg        newer_valid;
    reg [7:0]  newer_stamp;
    reg [80:0] newer_fields;
    reg        older_valid;
    reg [80:0] older_fields;
    reg [80:0] active;
    wire       newer_clk;
    wire       older_clk;
    wire       active_clk;

    // Apply the newest packet whose stamp the taken frames have reached
    wire [7:0] lead        = take_count - newer_stamp;
    wire       newer_ready = newer_valid && lead < 8'd128;
    wire       apply_newer = boundary && newer_ready;
    wire       apply_older = boundary && !newer_ready && older_valid;

    // Replace a packet of the same stamp, otherwise move the newer one down
    wire newer_kept = newer_valid && !apply_newer;
    wire same_stamp = newer_kept && newer_stamp == commit_count;
    wire move_down  = packet_done && newer_kept && !same_stamp;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            newer_valid <= 1'b0;
            newer_stamp <= 8'd0;
            older_valid <= 1'b0;
            load        <= 1'b0;
        end else begin
            newer_valid <= packet_done || newer_kept;
            if (packet_done)
                newer_stamp <= commit_count;
            older_valid <= move_down || (older_valid && !apply_newer && !apply_older);
            load        <= boundary;
        end

    // Gate the wide field registers
    slc_clock_gate u_newer_gate (
        .clk     (clk),
        .enable  (packet_done),
        .scan_en (scan_en),
        .gclk    (newer_clk)
    );

    slc_clock_gate u_older_gate (
        .clk     (clk),
        .enable  (move_down),
        .scan_en (scan_en),
        .gclk    (older_clk)
    );

    // Open the gate in reset too, so that a clock edge applies the reset value
    // when rst_n has no falling edge, as with a reset held from power-up.
    // Release 1.2's review found T and N0 at 0 in block 0's configuration.
    slc_clock_gate u_active_gate (
        .clk     (clk),
        .enable  (apply_newer || apply_older || !rst_n),
        .scan_en (scan_en),
        .gclk    (active_clk)
    );

    always @(posedge newer_clk)
        newer_fields <= packet_fields;

    always @(posedge older_clk)
        older_fields <= newer_fields;

    always @(posedge active_clk or negedge rst_n)
        if (!rst_n)
            active <= RESET_FIELDS;
        else
            active <= apply_newer ? newer_fields : older_fields;

    assign enables   = active[31:0];
    assign mu        = active[35:32];
    assign threshold = active[50:36];
    assign noise     = active[80:51];

endmodule
