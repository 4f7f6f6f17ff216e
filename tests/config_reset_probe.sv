// Configuration reset probe

module slc_config_reset_probe (
    input wire        clk,
    input wire        rst_n,
    input wire        load,
    input wire [31:0] enables,
    input wire [3:0]  mu,
    input wire [14:0] threshold,
    input wire [29:0] noise
);

    bit armed = 1'b0;
    int resets = 0;
    int checked = 0;

    // Arm on every clock edge in reset, since rst_n may have no falling edge
    always @(posedge clk)
        if (!rst_n) begin
            if (!armed)
                resets = resets + 1;
            armed = 1'b1;
        end else if (load && armed) begin
            armed = 1'b0;
            checked = checked + 1;
            $display("probe: load after core reset %0d at %0t ps: T %0d, N0 %0d, mu %0d, enables %h",
                     resets, $time, threshold, noise, mu, enables);
            if (threshold !== 15'h1000 || noise !== 30'h0000_4000 || mu !== 4'd4 || enables !== 32'd0)
                $error("configuration after core reset %0d is T %0d, N0 %0d, mu %0d, enables %h, expected T 4096, N0 16384, mu 4, enables 0",
                       resets, threshold, noise, mu, enables);
        end

    // Fail a run in which no load after a reset was checked
    final
        if (checked == 0)
            $error("no configuration load after a core reset was seen");

endmodule

bind slc_config slc_config_reset_probe u_reset_probe (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (load),
    .enables   (enables),
    .mu        (mu),
    .threshold (threshold),
    .noise     (noise)
);
