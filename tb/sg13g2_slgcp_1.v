// Clock gate model for simulation

module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latch;

    // Pass the enable while the clock is low
    always @(CLK or GATE or SCE)
        if (!CLK)
            enable_latch <= GATE | SCE;

    assign GCLK = CLK & enable_latch;

endmodule
