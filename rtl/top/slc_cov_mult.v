// Covariance multiplier

module slc_cov_mult (
    input  wire               clk,
    input  wire signed [15:0] x,
    input  wire signed [15:0] y,
    output reg  signed [31:0] product
);

    wire signed [8:0]  y_low  = {1'b0, y[7:0]};
    wire signed [7:0]  y_high = y[15:8];
    reg  signed [23:0] partial_low;
    reg  signed [23:0] partial_high;

    // Form the two 16x8 partial products
    always @(posedge clk) begin
        partial_low  <= x * y_low;
        partial_high <= x * y_high;
    end

    // Add them, the high one weighted by 256
    wire signed [31:0] high_weighted = {partial_high, 8'd0};
    wire signed [31:0] low_extended  = {{8{partial_low[23]}}, partial_low};

    always @(posedge clk)
        product <= high_weighted + low_extended;

endmodule
