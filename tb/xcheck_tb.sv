// Four-state testbench of slc_top

`timescale 1ns / 1ps

module xcheck_tb;

    localparam real CORE_NS = 8.695;
    localparam real LINK_NS = 10.0;
    localparam real RESET_NS = 80.0;
    localparam int ERROR_LIMIT = 20;

    logic        core_clk = 1'b0;
    logic        link_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        link_rst_n = 1'b0;
    logic        in_valid = 1'b0;
    logic [63:0] in_data = 64'd0;
    logic        out_ready = 1'b0;
    wire         in_ready;
    wire         out_valid;
    wire  [63:0] out_data;
    wire         out_excised;
    wire         out_first;
    wire         out_gap;
    wire         stat_locked;
    wire         stat_frame;
    wire         stat_gap;
    wire  [15:0] stat_gap_count;
    wire  [20:0] scan_out;

    bit          checking = 1'b0;
    int          errors = 0;
    int          core_cycle = 0;
    int          beats_in = 0;
    int          beats_out = 0;
    int          frames_sent = 0;
    bit          locked_seen = 1'b0;
    logic [63:0] stream [$];

    always #(CORE_NS / 2) core_clk = ~core_clk;
    always #(LINK_NS / 2) link_clk = ~link_clk;

    slc_top dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .link_clk       (link_clk),
        .link_rst_n     (link_rst_n),
        .in_valid       (in_valid),
        .in_ready       (in_ready),
        .in_data        (in_data),
        .out_valid      (out_valid),
        .out_ready      (out_ready),
        .out_data       (out_data),
        .out_excised    (out_excised),
        .out_first      (out_first),
        .out_gap        (out_gap),
        .stat_locked    (stat_locked),
        .stat_frame     (stat_frame),
        .stat_gap       (stat_gap),
        .stat_gap_count (stat_gap_count),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (21'd0),
        .scan_out       (scan_out)
    );

    // Report an unknown output
    task automatic unknown(input string name, input string value, input string clock);
        errors++;
        $error("xcheck: %0s is %0s at %.3f ns (%0s edge, core cycle %0d)", name, value, $realtime, clock, core_cycle);
        if (errors >= ERROR_LIMIT) begin
            $display("XCHECK FAIL, stopped after %0d unknown outputs", errors);
            $fatal(1, "xcheck: too many unknown outputs");
        end
    endtask

    // Queue a frame of 37 beats with random samples
    task automatic queue_frame();
        logic [31:0] header = {16'hF7A5, 16'(frames_sent)};
        stream.push_back({header, ~header});
        repeat (36)
            stream.push_back({$urandom, $urandom});
        frames_sent++;
    endtask

    // Queue a configuration packet enabling every beam
    task automatic queue_configuration();
        logic [31:0] header = {16'hC3D2, 16'h0002};
        stream.push_back({header, ~header});
        stream.push_back({13'd0, 15'h1000, 4'd4, 32'hFFFF_FFFF});
        stream.push_back({34'd0, 30'h4000});
    endtask

    // Offer the stream on link_clk
    // The beamformer pauses now and then, which valid/ready allows.
    always @(negedge link_clk) begin
        if (link_rst_n) begin
            if (in_valid && in_ready) begin
                void'(stream.pop_front());
                beats_in++;
            end
            if (stream.size() == 0) begin
                queue_frame();
                if (frames_sent == 2)
                    queue_configuration();
            end
            in_valid <= ($urandom_range(15) != 0);
            in_data <= stream[0];
        end
    end

    // Hold the correlator back now and then
    always @(negedge core_clk)
        if (core_rst_n)
            out_ready <= ($urandom_range(7) != 0);

    // Check the core_clk outputs
    always @(negedge core_clk) begin
        if (checking) begin
            if ($isunknown(out_valid))
                unknown("out_valid", $sformatf("%b", out_valid), "core_clk");
            if ($isunknown(out_first))
                unknown("out_first", $sformatf("%b", out_first), "core_clk");
            if ($isunknown(out_gap))
                unknown("out_gap", $sformatf("%b", out_gap), "core_clk");
            if ($isunknown(out_excised))
                unknown("out_excised", $sformatf("%b", out_excised), "core_clk");
            if ($isunknown(stat_locked))
                unknown("stat_locked", $sformatf("%b", stat_locked), "core_clk");
            if ($isunknown(stat_frame))
                unknown("stat_frame", $sformatf("%b", stat_frame), "core_clk");
            if ($isunknown(stat_gap))
                unknown("stat_gap", $sformatf("%b", stat_gap), "core_clk");
            if ($isunknown(stat_gap_count))
                unknown("stat_gap_count", $sformatf("%b", stat_gap_count), "core_clk");
            if ($isunknown(scan_out))
                unknown("scan_out", $sformatf("%b", scan_out), "core_clk");
            if (stat_locked === 1'b1)
                locked_seen = 1'b1;
            if (out_valid === 1'b1 && out_ready)
                beats_out++;
        end
        core_cycle++;
    end

    // Check the link_clk output
    always @(negedge link_clk)
        if (checking && $isunknown(in_ready))
            unknown("in_ready", $sformatf("%b", in_ready), "link_clk");

    initial begin
        int cycles;

        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 6500;
        $display("xcheck: slc_top from unknown state, %0d core cycles of traffic", cycles);

        // Check from the moment both resets have been low for their minimum length
        #(RESET_NS);
        @(negedge core_clk);
        checking = 1'b1;
        $display("xcheck: resets low for %.0f ns, checking the control outputs", RESET_NS);

        // Release the resets away from the rising edges
        @(negedge link_clk);
        link_rst_n = 1'b1;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        $display("xcheck: resets released at %.3f ns", $realtime);

        // Run the traffic
        for (int cycle = 1; cycle <= cycles; cycle++) begin
            @(negedge core_clk);
            if (cycle % 1000 == 0)
                $display("xcheck: cycle %0d, %0d beats in, %0d beats out, locked %b, %0d unknown outputs",
                         cycle, beats_in, beats_out, stat_locked, errors);
        end

        // Judge the run
        if (!locked_seen) begin
            $display("XCHECK FAIL, the decoder never locked, so the traffic did not reach the core");
            $fatal(1, "xcheck: no lock");
        end
        if (errors != 0) begin
            $display("XCHECK FAIL, %0d unknown outputs", errors);
            $fatal(1, "xcheck: unknown outputs");
        end
        $display("xcheck: %0d frames sent, %0d beats in, %0d beats out", frames_sent, beats_in, beats_out);
        $display("XCHECK PASS");
        $finish;
    end

endmodule
