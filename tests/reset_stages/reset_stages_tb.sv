// Reset release stages of slc_top

`timescale 1ns / 1ps

module reset_stages_tb;

    localparam real CORE_NS = 7.692;
    localparam real LINK_NS = 10.0;
    localparam int REGIONS = 11;
    localparam int PARTS = 4;
    localparam int ERROR_LIMIT = 20;

    logic core_clk = 1'b0;
    logic link_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic link_rst_n = 1'b0;
    logic test_mode = 1'b0;
    wire  in_ready;
    wire  out_valid;

    int   errors = 0;
    int   checks = 0;
    int   assertions = 0;
    int   releases = 0;
    int   core_cycle = 0;
    real  last_core_edge = 0.0;
    real  synced_fell = 0.0;
    bit   armed = 1'b0;

    always #(CORE_NS / 2) core_clk = ~core_clk;
    always #(LINK_NS / 2) link_clk = ~link_clk;

    always @(posedge core_clk) begin
        core_cycle++;
        last_core_edge = $realtime;
    end

    slc_top dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .link_clk       (link_clk),
        .link_rst_n     (link_rst_n),
        .in_valid       (1'b0),
        .in_ready       (in_ready),
        .in_data        (64'd0),
        .out_valid      (out_valid),
        .out_ready      (1'b1),
        .out_data       (),
        .out_excised    (),
        .out_first      (),
        .out_gap        (),
        .stat_locked    (),
        .stat_frame     (),
        .stat_gap       (),
        .stat_gap_count (),
        .scan_en        (1'b0),
        .test_mode      (test_mode),
        .scan_in        (21'd0),
        .scan_out       ()
    );

    // Resets as the registers of each region and partition see them
    wire [REGIONS-1:0] region_n = {
        dut.u_decoder.rst_n, dut.u_frame_fifo.rst_n, dut.u_config.rst_n, dut.u_scheduler.rst_n,
        dut.u_aux_path.rst_n, dut.u_aux_cov.rst_n, dut.u_output_merge.rst_n,
        dut.u_spine0.reset_n, dut.u_spine1.reset_n, dut.u_spine2.reset_n, dut.u_spine3.reset_n
    };
    wire [PARTS-1:0] part_n = {dut.u_part3.rst_n, dut.u_part2.rst_n, dut.u_part1.rst_n, dut.u_part0.rst_n};
    wire synced_n = dut.core_reset_n;

    // Report a failed check
    task automatic fail(input string what);
        errors++;
        $error("reset_stages: %0s at %.3f ns, core cycle %0d, regions %b, partitions %b",
               what, $realtime, core_cycle, region_n, part_n);
        if (errors >= ERROR_LIMIT) begin
            $display("RESET STAGES FAIL, stopped after %0d errors", errors);
            $fatal(1, "reset_stages: too many errors");
        end
    endtask

    // Compare every region with one value
    task automatic expect_regions(input logic value, input string when);
        checks++;
        if (region_n !== {REGIONS{value}})
            fail($sformatf("regions not all %b %0s", value, when));
    endtask

    task automatic expect_parts(input logic value, input string when);
        checks++;
        if (part_n !== {PARTS{value}})
            fail($sformatf("partitions not all %b %0s", value, when));
    endtask

    // Every region follows the pin in test mode
    always @(core_rst_n or posedge core_clk)
        if (armed && test_mode) begin
            #1ps;
            expect_regions(core_rst_n, "in test mode");
            expect_parts(core_rst_n, "in test mode");
        end

    // Every region asserts with the synchronized reset, before any edge
    always @(negedge synced_n)
        if (armed && !test_mode) begin
            synced_fell = $realtime;
            assertions++;
            #1ps;
            if (last_core_edge >= synced_fell)
                fail("core_clk edge within 1 ps of the synchronized reset");
            expect_regions(1'b0, "1 ps after the synchronized reset asserted");
        end

    // Released partitions assert on the second edge after it
    always @(negedge synced_n)
        if (armed && !test_mode && part_n === '1) begin
            @(posedge core_clk);
            #1ps;
            if (!test_mode) begin
                expect_parts(1'b1, "on the first edge after the synchronized reset asserted");
                @(posedge core_clk);
                #1ps;
                if (!test_mode)
                    expect_parts(1'b0, "on the second edge after the synchronized reset asserted");
            end
        end

    // Every region releases on the first edge after the synchronizer, the
    // partitions two edges later
    always @(posedge synced_n)
        if (armed && !test_mode) begin
            releases++;
            #1ps;
            expect_regions(1'b0, "at the edge that released the synchronized reset");
            @(posedge core_clk);
            #1ps;
            if (!test_mode && synced_n === 1'b1) begin
                expect_regions(1'b1, "on the first edge after the synchronized reset released");
                expect_parts(1'b0, "on the first edge after the synchronized reset released");
                @(posedge core_clk);
                #1ps;
                if (!test_mode && synced_n === 1'b1) begin
                    expect_parts(1'b0, "on the first edge after the regions released");
                    @(posedge core_clk);
                    #1ps;
                    if (!test_mode && synced_n === 1'b1)
                        expect_parts(1'b1, "on the second edge after the regions released");
                end
            end
        end

    // No region leaves the others between these events
    always @(posedge core_clk)
        if (armed && !test_mode) begin
            #1ps;
            checks++;
            if (region_n !== '0 && region_n !== '1)
                fail("regions differ after a core_clk edge");
        end

    // Move to a random point of a core cycle, 1 ns away from both edges
    task automatic core_phase();
        @(posedge core_clk);
        #(1.0 + (CORE_NS - 2.0) * $urandom_range(1000) / 1000.0);
    endtask

    // Pulse core_rst_n for a number of core cycles
    task automatic pulse_core(input int cycles);
        core_phase();
        core_rst_n = 1'b0;
        repeat (cycles)
            @(posedge core_clk);
        #(1.0 + (CORE_NS - 2.0) * $urandom_range(1000) / 1000.0);
        core_rst_n = 1'b1;
    endtask

    initial begin
        int seed;
        int pulses;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("pulses=%d", pulses))
            pulses = 200;
        void'($urandom(seed));
        $display("reset_stages: slc_top, %0d core resets in func and test mode, seed %0d", pulses, seed);

        // Release the initial resets
        // The checks start once every reset register has been cleared.
        #80.0;
        core_phase();
        expect_regions(1'b0, "during the initial reset");
        expect_parts(1'b0, "during the initial reset");
        armed = 1'b1;
        link_rst_n = 1'b1;
        core_rst_n = 1'b1;
        repeat (8)
            @(posedge core_clk);
        expect_regions(1'b1, "after the initial reset");
        expect_parts(1'b1, "after the initial reset");

        // Core resets in func mode, 1 to 25 core cycles long
        for (int pulse = 1; pulse <= pulses; pulse++) begin
            pulse_core(1 + $urandom_range(24));
            repeat (4 + $urandom_range(12))
                @(posedge core_clk);
            if (pulse % 50 == 0)
                $display("reset_stages: func, %0d core resets, %0d checks, %0d errors", pulse, checks, errors);
        end

        // A link reset alone leaves every region released
        repeat (20) begin
            core_phase();
            link_rst_n = 1'b0;
            repeat (2 + $urandom_range(12)) begin
                @(posedge core_clk);
                #1ps;
                expect_regions(1'b1, "during a link reset");
                expect_parts(1'b1, "during a link reset");
            end
            link_rst_n = 1'b1;
        end
        $display("reset_stages: func, 20 link resets, %0d checks, %0d errors", checks, errors);

        // Core resets in test mode, then back to func
        core_phase();
        test_mode = 1'b1;
        for (int pulse = 1; pulse <= pulses / 4; pulse++) begin
            pulse_core(1 + $urandom_range(24));
            repeat (2 + $urandom_range(6))
                @(posedge core_clk);
        end
        core_phase();
        test_mode = 1'b0;
        repeat (8)
            @(posedge core_clk);
        expect_regions(1'b1, "after test mode");
        expect_parts(1'b1, "after test mode");
        for (int pulse = 1; pulse <= pulses / 4; pulse++) begin
            pulse_core(1 + $urandom_range(24));
            repeat (4 + $urandom_range(12))
                @(posedge core_clk);
        end
        $display("reset_stages: test mode and back, %0d checks, %0d errors", checks, errors);

        // Judge the run
        $display("reset_stages: %0d assertions and %0d releases of the synchronized reset in func mode",
                 assertions, releases);
        if (errors == 0 && assertions > 0 && releases > 0)
            $display("RESET STAGES PASS, %0d checks over %0d core cycles", checks, core_cycle);
        else
            $display("RESET STAGES FAIL, %0d errors in %0d checks", errors, checks);
        $finish;
    end

endmodule
