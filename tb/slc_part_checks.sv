// Partition internal checks

// Pair registers of the product lanes load only with a broadcast pair
module slc_pair_load_check (
    input wire       clk,
    input wire       aux_valid,
    input wire [7:0] enable
);

    always @(posedge clk)
        if ((enable & ~{8{aux_valid}}) != 8'd0)
            $error("pair registers %b load while aux_valid is low", enable);

endmodule

// The block-incomplete flag describes the frames of the current block
module slc_block_flag_check (
    input wire       clk,
    input wire       rst_n,
    input wire       slot_tick,
    input wire [2:0] beam,
    input wire [4:0] frame,
    input wire       gap,
    input wire       gap_seen
);

    reg known;
    reg expected;

    // Follow the gaps from the first slot of a block, since the flag is not
    // defined before the timer reaches one after a reset.
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            known    <= 1'b0;
            expected <= 1'b0;
        end else if (slot_tick) begin
            if (frame == 5'd0 && beam == 3'd0) begin
                known    <= 1'b1;
                expected <= gap;
            end else begin
                expected <= expected | gap;
            end
        end

    always @(negedge clk)
        if (rst_n && known && gap_seen !== expected)
            $error("block-incomplete flag is %b in slot %0d of frame %0d, expected %b",
                   gap_seen, beam, frame, expected);

endmodule

bind slc_product_lanes slc_pair_load_check u_pair_load_check (
    .clk       (clk),
    .aux_valid (aux_valid),
    .enable    ({g_pair[7].u_gate.enable, g_pair[6].u_gate.enable, g_pair[5].u_gate.enable,
                 g_pair[4].u_gate.enable, g_pair[3].u_gate.enable, g_pair[2].u_gate.enable,
                 g_pair[1].u_gate.enable, g_pair[0].u_gate.enable})
);

bind slc_detector slc_block_flag_check u_block_flag_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .slot_tick (tick[0]),
    .beam      (beam),
    .frame     (frame),
    .gap       (gap),
    .gap_seen  (gap_seen)
);
