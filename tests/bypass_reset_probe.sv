// Core reset in bypassed blocks

// Hold the active configuration at mu 15, every beam enabled and T 0
// T 0 flags every beam of a complete block, because no beam of the generated
// stream sums to zero. Each block would then be cancelled and excised but for
// the bypass. +probe_threshold sets another T, so that a run with no block
// flagged can show the probe failing.
module slc_bypass_config;

    string       test_name;
    logic [14:0] threshold;

    initial begin
        if (!$value$plusargs("test=%s", test_name) || test_name != "reset_core")
            $error("the bypass probe serves the reset_core run only");
        if (!$value$plusargs("probe_threshold=%d", threshold))
            threshold = 15'd0;
        force slc_tb.dut.u_config.active = {30'h0000_4000, threshold, 4'd15, 32'hFFFF_FFFF};
        $display("probe: active configuration held at mu 15, every beam enabled, T %0d", threshold);
    end

endmodule

// Weights, flags and core resets of one partition
module slc_bypass_reset_probe (
    input wire       clk,
    input wire       rst_n,
    input wire       mu_load,
    input wire       start,
    input wire       capture,
    input wire [7:0] flags,
    input wire [3:0] mu_copy,
    input wire [7:0] weight_valid,
    input wire [7:0] banks,
    input wire       running,
    input wire       macro_enable,
    input wire       macro_write
);

    bit loaded = 1'b0;
    bit released = 1'b0;
    bit output_bypassed = 1'b0;
    int flagged_blocks = 0;
    int resets = 0;
    int landed = 0;
    int findings = 0;
    int seen [string];
    string name = $sformatf("%m");
    wire bypassed = loaded && mu_copy == 4'd15;

    // Report a finding, the first of each kind in full
    task automatic finding(input string kind, input string message);
        findings = findings + 1;
        if (!seen.exists(kind)) begin
            seen[kind] = 1;
            $display("error: probe in %s at %0t ps: %s", name, $time, message);
        end
    endtask

    always @(posedge clk) begin
        // Trust mu_copy only after its first load, since it has no reset
        if (mu_load)
            loaded <= 1'b1;

        // Check each core reset against the block in the output
        if (!rst_n) begin
            if (released) begin
                resets = resets + 1;
                if (output_bypassed) begin
                    landed = landed + 1;
                    $display("probe: %s, core reset %0d at %0t ps in a bypassed block with flags, %0d such blocks so far",
                             name, resets, $time, flagged_blocks);
                end else begin
                    finding("reset", $sformatf("core reset %0d lands outside a bypassed block with flags", resets));
                end
            end
            released = 1'b0;
            output_bypassed = 1'b0;
        end else begin
            released = 1'b1;

            // Count the flagged blocks that the engine starts on in bypass
            if (start && bypassed && flags != 8'd0)
                flagged_blocks = flagged_blocks + 1;
            if (capture)
                output_bypassed = bypassed && flags != 8'd0;

            // Check that the weights keep their reset state
            // Every block is bypassed from the first load on, so no beam may
            // ever be stepped or written.
            if (bypassed) begin
                if (macro_enable && macro_write)
                    finding("write", "the weight macro is written in bypass");
                if (weight_valid != 8'd0)
                    finding("valid", $sformatf("weight_valid is %b in bypass", weight_valid));
                if (banks != 8'd0)
                    finding("banks", $sformatf("banks is %b in bypass", banks));
                if (running)
                    finding("step", "the engine steps a beam in bypass");
            end
        end
    end

    // Judge the run
    // Only a failure is printed here, because the bench's verdict must stay
    // the last line of the log.
    final
        if (flagged_blocks == 0 || resets == 0 || findings != 0)
            $error("%0d flagged blocks in bypass, %0d of %0d core resets in a bypassed block, %0d findings",
                   flagged_blocks, landed, resets, findings);

endmodule

bind slc_config slc_bypass_config u_bypass_config ();

bind slc_part slc_bypass_reset_probe u_bypass_probe (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .mu_load      (mu_load),
    .start        (engine_start),
    .capture      (output_start),
    .flags        (flags),
    .mu_copy      (u_weight_engine.mu_copy),
    .weight_valid (u_weight_engine.weight_valid),
    .banks        (banks),
    .running      (u_weight_engine.running),
    .macro_enable (u_weight_engine.wt_enable),
    .macro_write  (u_weight_engine.wt_write)
);
