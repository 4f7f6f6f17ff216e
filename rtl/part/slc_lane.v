// Multiplier lane

module slc_lane #(
    parameter integer ACC_WIDTH = 34
) (
    input  wire                        clk,
    input  wire signed [15:0]          op_a,
    input  wire signed [15:0]          op_b,
    input  wire                        first,
    input  wire                        negate,
    input  wire signed [ACC_WIDTH-1:0] init,
    output reg  signed [31:0]          product,
    output reg  signed [ACC_WIDTH-1:0] acc
);

    reg signed [15:0] a_q;
    reg signed [15:0] b_q;
    reg         [1:0] control_e0;
    reg signed [23:0] part_low;
    reg signed [23:0] part_high;
    reg         [1:0] control_e1;
    reg         [1:0] control_e2;

    wire signed [ACC_WIDTH-1:0] addend;
    wire signed [ACC_WIDTH-1:0] base;

    // Operands
    always @(posedge clk) begin
        a_q        <= op_a;
        b_q        <= op_b;
        control_e0 <= {first, negate};
    end

    // Two 16x8 partial products
    always @(posedge clk) begin
        part_low   <= a_q * $signed({1'b0, b_q[7:0]});
        part_high  <= a_q * $signed(b_q[15:8]);
        control_e1 <= control_e0;
    end

    // Product
    always @(posedge clk) begin
        product    <= $signed({part_high, 8'd0}) + $signed({{8{part_low[23]}}, part_low});
        control_e2 <= control_e1;
    end

    // Accumulate
    assign addend = {{(ACC_WIDTH-32){product[31]}}, product};
    assign base   = control_e2[1] ? init : acc;

    always @(posedge clk)
        if (control_e2[0])
            acc <= base - addend;
        else
            acc <= base + addend;

endmodule
