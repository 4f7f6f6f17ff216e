// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = `SCAN_CHAINS;
    localparam real PERIOD_NS = 40.0;
    localparam int MARGIN_BITS = 64;

    logic              core_clk = 1'b0;
    logic              link_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    int length [CHAINS];
    bit on_link [CHAINS];
    bit pattern [CHAINS][];
    bit observed [CHAINS][];
    int checked [CHAINS];
    int mismatches [CHAINS];
    int cycles;

    // Both clocks at the shift rate, link_clk a quarter period late
    always #(PERIOD_NS / 2) core_clk = ~core_clk;
    initial begin
        #(PERIOD_NS / 4);
        forever #(PERIOD_NS / 2) link_clk = ~link_clk;
    end

    // Shift mode with every reset pin released
`ifdef SCAN_TOP
    slc_top dut (
        .core_clk       (core_clk),
        .core_rst_n     (1'b1),
        .link_clk       (link_clk),
        .link_rst_n     (1'b1),
        .in_valid       (1'b0),
        .in_ready       (),
        .in_data        (64'd0),
        .out_valid      (),
        .out_ready      (1'b0),
        .out_data       (),
        .out_excised    (),
        .out_first      (),
        .out_gap        (),
        .stat_locked    (),
        .stat_frame     (),
        .stat_gap       (),
        .stat_gap_count (),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );
`else
    slc_part dut (
        .core_clk      (core_clk),
        .core_rst_n    (1'b1),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .sch_slot      (1'b0),
        .sch_beam      (3'd0),
        .sch_frame     (5'd0),
        .sch_block     (1'b0),
        .sch_gap       (1'b0),
        .mb_valid      (1'b0),
        .mb_data       (64'd0),
        .bc_aux_valid  (1'b0),
        .bc_aux        (64'd0),
        .bc_r_valid    (1'b0),
        .bc_r_index    (4'd0),
        .bc_r_data     (32'd0),
        .bc_r_exp      (6'd0),
        .cfg_enable    (8'd0),
        .cfg_mu        (4'd0),
        .cfg_threshold (15'd0),
        .cfg_noise     (30'd0),
        .po_valid      (),
        .po_data       (),
        .po_excised    ()
    );
`endif

    // Shift every chain of one clock
    // Each chain takes its next bit on the falling edge and shows, before
    // that, the bit that entered exactly its length in cycles earlier.
    task automatic shift_chains(input bit link_domain);
        for (int n = 0; n < cycles; n++) begin
            if (link_domain)
                @(negedge link_clk);
            else
                @(negedge core_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (on_link[chain] != link_domain)
                    continue;
                observed[chain][n] = scan_out[chain];
                if (n >= length[chain]) begin
                    checked[chain]++;
                    if (scan_out[chain] != pattern[chain][n - length[chain]])
                        mismatches[chain]++;
                end
                scan_in[chain] = pattern[chain][n];
            end
        end
    endtask

    // Return the delay at which a chain's output follows its input, or 0
    function automatic int measured_length(int chain);
        for (int delay = 1; delay <= cycles - MARGIN_BITS; delay++) begin
            bit same = 1'b1;
            for (int n = cycles - MARGIN_BITS; n < cycles; n++)
                if (observed[chain][n] != pattern[chain][n - delay])
                    same = 1'b0;
            if (same)
                return delay;
        end
        return 0;
    endfunction

    initial begin
        int seed;
        string table_name;
        int table_file;
        int longest;
        int failed;

        // Read the chain table
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        if (!$value$plusargs("chains=%s", table_name))
            $fatal(1, "scan: no chain table (+chains=FILE)");
        table_file = $fopen(table_name, "r");
        if (table_file == 0)
            $fatal(1, "scan: cannot open %0s", table_name);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int number;
            int fields;
            string clock;

            // Read the line in a statement of its own
            // In a large model the simulator tested the fields of a combined
            // condition before the call had filled them.
            fields = $fscanf(table_file, "%d %d %s\n", number, length[chain], clock);
            if (fields != 3 || number != chain || length[chain] < 1 || !(clock inside {"core_clk", "link_clk"}))
                $fatal(1, "scan: line %0d of %0s is not chain %0d", chain + 1, table_name, chain);
            on_link[chain] = clock == "link_clk";
            if (length[chain] > longest)
                longest = length[chain];
        end
        $fclose(table_file);

        // Draw a random pattern over twice the longest chain
        cycles = 2 * longest + MARGIN_BITS;
        for (int chain = 0; chain < CHAINS; chain++) begin
            pattern[chain] = new[cycles];
            observed[chain] = new[cycles];
            foreach (pattern[chain][n])
                pattern[chain][n] = 1'($urandom);
        end
        $display("scan: %0d chains, longest %0d flops, %0d cycles at %.0f ns, seed %0d",
                 CHAINS, longest, cycles, PERIOD_NS, seed);

        // Shift both clocks' chains together
        fork
            shift_chains(1'b0);
            shift_chains(1'b1);
        join

        // Judge each chain
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] == 0 && checked[chain] > length[chain]) begin
                $display("scan: chain %2d  %4d flops  %s  %4d bits checked  PASS",
                         chain, length[chain], on_link[chain] ? "link_clk" : "core_clk", checked[chain]);
            end else begin
                failed++;
                $display("scan: chain %2d  %4d flops  %s  %4d of %4d bits wrong, output follows the input after %0d cycles  FAIL",
                         chain, length[chain], on_link[chain] ? "link_clk" : "core_clk",
                         mismatches[chain], checked[chain], measured_length(chain));
            end
        end
        if (failed != 0) begin
            $display("SCAN FAIL, %0d of %0d chains", failed, CHAINS);
            $fatal(1, "scan: %0d chains failed", failed);
        end
        $display("SCAN PASS");
        $finish;
    end

endmodule
