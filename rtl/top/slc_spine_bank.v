// Spine register bank

module slc_spine_bank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        pin_rst_n,
    input  wire        scan_en,
    input  wire        sch_slot,
    input  wire [2:0]  sch_beam,
    input  wire [4:0]  sch_frame,
    input  wire        sch_block,
    input  wire        sch_gap,
    input  wire        mb_valid,
    input  wire [63:0] mb_data,
    input  wire        bc_aux_valid,
    input  wire [63:0] bc_aux,
    input  wire        bc_r_valid,
    input  wire [3:0]  bc_r_index,
    input  wire [31:0] bc_r_data,
    input  wire [5:0]  bc_r_exp,
    input  wire        cfg_load,
    input  wire [7:0]  cfg_enable,
    input  wire [3:0]  cfg_mu,
    input  wire [14:0] cfg_threshold,
    input  wire [29:0] cfg_noise,
    output reg         part_sch_slot,
    output reg  [2:0]  part_sch_beam,
    output reg  [4:0]  part_sch_frame,
    output reg         part_sch_block,
    output reg         part_sch_gap,
    output reg         part_mb_valid,
    output reg  [63:0] part_mb_data,
    output reg         part_bc_aux_valid,
    output reg  [63:0] part_bc_aux,
    output reg         part_bc_r_valid,
    output reg  [3:0]  part_bc_r_index,
    output reg  [31:0] part_bc_r_data,
    output reg  [5:0]  part_bc_r_exp,
    output reg  [7:0]  part_cfg_enable,
    output reg  [3:0]  part_cfg_mu,
    output reg  [14:0] part_cfg_threshold,
    output reg  [29:0] part_cfg_noise,
    input  wire        part_po_valid,
    input  wire [63:0] part_po_data,
    input  wire        part_po_excised,
    output reg         po_valid,
    output reg  [63:0] po_data,
    output reg         po_excised
);

    wire reset_n;
    wire slot_clk;
    wire aux_clk;
    wire r_clk;
    wire cfg_clk;
    wire po_clk;

    // Release stage of the bank
    // It lies inside the bank so that placement keeps it in the bank's region
    // beside the registers that it resets.
    slc_reset_stage u_reset (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .pin_rst_n   (pin_rst_n),
        .stage_rst_n (reset_n)
    );

    // Pass the strobes on every cycle
    always @(posedge clk or negedge reset_n)
        if (!reset_n) begin
            part_sch_slot     <= 1'b0;
            part_bc_aux_valid <= 1'b0;
            part_bc_r_valid   <= 1'b0;
            po_valid          <= 1'b0;
        end else begin
            part_sch_slot     <= sch_slot;
            part_bc_aux_valid <= bc_aux_valid;
            part_bc_r_valid   <= bc_r_valid;
            po_valid          <= part_po_valid;
        end

    // Gate each group by its own strobe
    slc_clock_gate u_slot_gate (
        .clk     (clk),
        .enable  (sch_slot),
        .scan_en (scan_en),
        .gclk    (slot_clk)
    );

    slc_clock_gate u_aux_gate (
        .clk     (clk),
        .enable  (bc_aux_valid),
        .scan_en (scan_en),
        .gclk    (aux_clk)
    );

    slc_clock_gate u_r_gate (
        .clk     (clk),
        .enable  (bc_r_valid),
        .scan_en (scan_en),
        .gclk    (r_clk)
    );

    slc_clock_gate u_cfg_gate (
        .clk     (clk),
        .enable  (cfg_load),
        .scan_en (scan_en),
        .gclk    (cfg_clk)
    );

    slc_clock_gate u_po_gate (
        .clk     (clk),
        .enable  (part_po_valid),
        .scan_en (scan_en),
        .gclk    (po_clk)
    );

    // Slot markers and the main beat
    always @(posedge slot_clk or negedge reset_n)
        if (!reset_n) begin
            part_sch_beam  <= 3'd0;
            part_sch_frame <= 5'd0;
            part_sch_block <= 1'b0;
            part_sch_gap   <= 1'b0;
            part_mb_valid  <= 1'b0;
        end else begin
            part_sch_beam  <= sch_beam;
            part_sch_frame <= sch_frame;
            part_sch_block <= sch_block;
            part_sch_gap   <= sch_gap;
            part_mb_valid  <= mb_valid;
        end

    always @(posedge slot_clk)
        part_mb_data <= mb_data;

    // Auxiliary pairs
    always @(posedge aux_clk)
        part_bc_aux <= bc_aux;

    // Normalised covariance entries
    always @(posedge r_clk) begin
        part_bc_r_index <= bc_r_index;
        part_bc_r_data  <= bc_r_data;
        part_bc_r_exp   <= bc_r_exp;
    end

    // Configuration of the block that starts
    always @(posedge cfg_clk) begin
        part_cfg_enable    <= cfg_enable;
        part_cfg_mu        <= cfg_mu;
        part_cfg_threshold <= cfg_threshold;
        part_cfg_noise     <= cfg_noise;
    end

    // Output beat on its way back
    always @(posedge po_clk or negedge reset_n)
        if (!reset_n)
            po_excised <= 1'b0;
        else
            po_excised <= part_po_excised;

    always @(posedge po_clk)
        po_data <= part_po_data;

endmodule
