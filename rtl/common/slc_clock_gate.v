// Clock gate wrapper

module slc_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gclk
);

    // Kit gate with test enable
    sg13g2_slgcp_1 u_gate (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (scan_en),
        .GCLK (gclk)
    );

endmodule
