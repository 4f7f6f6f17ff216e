// Reset release stage

module slc_reset_stage (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    input  wire pin_rst_n,
    output wire stage_rst_n
);

    reg released;

    // Assert with the synchronized reset, release one edge after it
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            released <= 1'b0;
        else
            released <= 1'b1;

    // Take the pin in test mode so that shifting never resets
    assign stage_rst_n = test_mode ? pin_rst_n : released;

endmodule
