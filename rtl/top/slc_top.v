// Strawberry-SLC top level

module slc_top (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        link_clk,
    input  wire        link_rst_n,
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [63:0] in_data,
    output wire        out_valid,
    input  wire        out_ready,
    output wire [63:0] out_data,
    output wire        out_excised,
    output wire        out_first,
    output wire        out_gap,
    output wire        stat_locked,
    output wire        stat_frame,
    output wire        stat_gap,
    output wire [15:0] stat_gap_count,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [20:0] scan_in,
    output wire [20:0] scan_out
);

    wire           core_reset_n;
    wire           read_reset_n;
    wire           link_reset_n;
    wire           decoder_reset_n;
    wire           frame_fifo_reset_n;
    wire           config_reset_n;
    wire           scheduler_reset_n;
    wire           aux_path_reset_n;
    wire           aux_cov_reset_n;
    wire           merge_reset_n;
    wire           part_stage_n;
    reg            part_reset_q;
    wire           part_reset_n;
    wire           beat_valid;
    wire [63:0]    beat;
    wire           pop;
    wire [3:0]     free_rows;
    wire           write_valid;
    wire           write_last;
    wire [5:0]     write_offset;
    wire [63:0]    write_data;
    wire           packet_done;
    wire [80:0]    packet_fields;
    wire [7:0]     commit_count;
    wire [7:0]     take_count;
    wire           available;
    wire           room;
    wire           start_next;
    wire           frame_next;
    wire           take_next;
    wire           boundary_next;
    wire           slot_start;
    wire [3:0]     slot_cycle;
    wire [2:0]     slot;
    wire [4:0]     frame;
    wire           block;
    wire           taken;
    wire           output_enabled;
    wire           output_gap;
    wire [255:0]   main_beats;
    wire [255:0]   aux_beats;
    wire           bc_aux_valid;
    wire [63:0]    bc_aux;
    wire           bc_r_valid;
    wire [3:0]     bc_r_index;
    wire [31:0]    bc_r_data;
    wire [5:0]     bc_r_exp;
    wire           cfg_load;
    wire [31:0]    cfg_enables;
    wire [3:0]     cfg_mu;
    wire [14:0]    cfg_threshold;
    wire [29:0]    cfg_noise;
    wire [31:0]    part_enables;
    wire [3:0]     po_valid;
    wire [255:0]   po_data;
    wire [3:0]     po_excised;
    wire [3:0]     part_sch_slot;
    wire [11:0]    part_sch_beam;
    wire [19:0]    part_sch_frame;
    wire [3:0]     part_sch_block;
    wire [3:0]     part_sch_gap;
    wire [3:0]     part_mb_valid;
    wire [255:0]   part_mb_data;
    wire [3:0]     part_bc_aux_valid;
    wire [255:0]   part_bc_aux;
    wire [3:0]     part_bc_r_valid;
    wire [15:0]    part_bc_r_index;
    wire [127:0]   part_bc_r_data;
    wire [23:0]    part_bc_r_exp;
    wire [31:0]    part_cfg_enable;
    wire [15:0]    part_cfg_mu;
    wire [59:0]    part_cfg_threshold;
    wire [119:0]   part_cfg_noise;
    wire [3:0]     part_po_valid;
    wire [255:0]   part_po_data;
    wire [3:0]     part_po_excised;

    // Synchronize the resets, the read side also on a link reset
    wire any_reset_n = core_rst_n & link_rst_n;

    slc_reset_sync u_core_reset (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_reset_n)
    );

    slc_reset_sync u_read_reset (
        .clk        (core_clk),
        .rst_n      (any_reset_n),
        .test_mode  (test_mode),
        .rst_sync_n (read_reset_n)
    );

    slc_reset_sync u_link_reset (
        .clk        (link_clk),
        .rst_n      (any_reset_n),
        .test_mode  (test_mode),
        .rst_sync_n (link_reset_n)
    );

    // Release stages, one for each unit of the top region
    // Each stage is cleared by core_reset_n and releases its unit one edge
    // later, as the stage in each spine bank does, so that every core
    // register of the top leaves reset on the same edge. The read side keeps
    // read_reset_n without a stage and leaves reset one edge earlier, which
    // is harmless because the decoder hands nothing on before it has locked.
    slc_reset_stage u_decoder_reset (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .test_mode   (test_mode),
        .pin_rst_n   (core_rst_n),
        .stage_rst_n (decoder_reset_n)
    );

    slc_reset_stage u_frame_fifo_reset (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .test_mode   (test_mode),
        .pin_rst_n   (core_rst_n),
        .stage_rst_n (frame_fifo_reset_n)
    );

    slc_reset_stage u_config_reset (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .test_mode   (test_mode),
        .pin_rst_n   (core_rst_n),
        .stage_rst_n (config_reset_n)
    );

    slc_reset_stage u_scheduler_reset (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .test_mode   (test_mode),
        .pin_rst_n   (core_rst_n),
        .stage_rst_n (scheduler_reset_n)
    );

    slc_reset_stage u_aux_path_reset (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .test_mode   (test_mode),
        .pin_rst_n   (core_rst_n),
        .stage_rst_n (aux_path_reset_n)
    );

    slc_reset_stage u_aux_cov_reset (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .test_mode   (test_mode),
        .pin_rst_n   (core_rst_n),
        .stage_rst_n (aux_cov_reset_n)
    );

    slc_reset_stage u_merge_reset (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .test_mode   (test_mode),
        .pin_rst_n   (core_rst_n),
        .stage_rst_n (merge_reset_n)
    );

    // Partition reset
    // A stage of the same depth comes first, then a register here and one in
    // each partition, so that a core reset reaches the partitions' flip-flops
    // two edges after the top's both when it asserts and when it releases.
    // The partitions' schedule runs from the slot pulse, which first comes
    // long after a release, so only the specified order depends on the stage.
    slc_reset_stage u_part_reset (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .test_mode   (test_mode),
        .pin_rst_n   (core_rst_n),
        .stage_rst_n (part_stage_n)
    );

    always @(posedge core_clk)
        part_reset_q <= part_stage_n;

    assign part_reset_n = test_mode ? core_rst_n : part_reset_q;

    // Link FIFO
    slc_link_fifo u_link_fifo (
        .link_clk   (link_clk),
        .link_rst_n (link_reset_n),
        .in_valid   (in_valid),
        .in_ready   (in_ready),
        .in_data    (in_data),
        .core_clk   (core_clk),
        .read_rst_n (read_reset_n),
        .scan_en    (scan_en),
        .pop        (pop),
        .beat_valid (beat_valid),
        .beat       (beat)
    );

    // Packet decoder and frame FIFO
    slc_decoder u_decoder (
        .clk           (core_clk),
        .read_rst_n    (read_reset_n),
        .rst_n         (decoder_reset_n),
        .scan_en       (scan_en),
        .beat_valid    (beat_valid),
        .beat          (beat),
        .pop           (pop),
        .free_rows     (free_rows),
        .write_valid   (write_valid),
        .write_last    (write_last),
        .write_offset  (write_offset),
        .write_data    (write_data),
        .packet_done   (packet_done),
        .packet_fields (packet_fields),
        .locked        (stat_locked)
    );

    slc_frame_fifo u_frame_fifo (
        .clk          (core_clk),
        .rst_n        (frame_fifo_reset_n),
        .scan_en      (scan_en),
        .write_valid  (write_valid),
        .write_last   (write_last),
        .write_offset (write_offset),
        .write_data   (write_data),
        .free_rows    (free_rows),
        .commit_count (commit_count),
        .take_count   (take_count),
        .available    (available),
        .read_load    (start_next),
        .read_frame   (frame_next),
        .read_take    (take_next),
        .main_beats   (main_beats),
        .aux_beats    (aux_beats)
    );

    // Active configuration
    slc_config u_config (
        .clk           (core_clk),
        .rst_n         (config_reset_n),
        .scan_en       (scan_en),
        .packet_done   (packet_done),
        .packet_fields (packet_fields),
        .commit_count  (commit_count),
        .take_count    (take_count),
        .boundary      (boundary_next),
        .load          (cfg_load),
        .enables       (cfg_enables),
        .mu            (cfg_mu),
        .threshold     (cfg_threshold),
        .noise         (cfg_noise)
    );

    // Give partition p the enables of main beams 4b + p
    genvar part;
    genvar beam;
    generate
        for (part = 0; part < 4; part = part + 1) begin : g_enable_part
            for (beam = 0; beam < 8; beam = beam + 1) begin : g_enable_beam
                assign part_enables[8*part + beam] = cfg_enables[4*beam + part];
            end
        end
    endgenerate

    // Slot scheduler
    slc_scheduler u_scheduler (
        .clk            (core_clk),
        .rst_n          (scheduler_reset_n),
        .scan_en        (scan_en),
        .available      (available),
        .room           (room),
        .start_next     (start_next),
        .frame_next     (frame_next),
        .take_next      (take_next),
        .boundary_next  (boundary_next),
        .slot_start     (slot_start),
        .slot_cycle     (slot_cycle),
        .slot           (slot),
        .frame          (frame),
        .block          (block),
        .taken          (taken),
        .output_enabled (output_enabled),
        .output_gap     (output_gap),
        .stat_frame     (stat_frame),
        .stat_gap       (stat_gap),
        .stat_gap_count (stat_gap_count)
    );

    // Auxiliary samples and their covariance
    slc_aux_path u_aux_path (
        .clk          (core_clk),
        .rst_n        (aux_path_reset_n),
        .scan_en      (scan_en),
        .live         (aux_beats),
        .slot         (slot),
        .slot_cycle   (slot_cycle),
        .frame        (frame),
        .block        (block),
        .bc_aux_valid (bc_aux_valid),
        .bc_aux       (bc_aux)
    );

    slc_aux_cov u_aux_cov (
        .clk         (core_clk),
        .rst_n       (aux_cov_reset_n),
        .scan_en     (scan_en),
        .frame_start (stat_frame),
        .frame       (frame),
        .block       (block),
        .live        (aux_beats),
        .bc_r_valid  (bc_r_valid),
        .bc_r_index  (bc_r_index),
        .bc_r_data   (bc_r_data),
        .bc_r_exp    (bc_r_exp)
    );

    // Output merge
    slc_output_merge u_output_merge (
        .clk         (core_clk),
        .rst_n       (merge_reset_n),
        .scan_en     (scan_en),
        .slot_start  (slot_start),
        .tag_enabled (output_enabled),
        .tag_first   (slot == 3'd0),
        .tag_gap     (output_gap),
        .po_valid    (po_valid),
        .po_data     (po_data),
        .po_excised  (po_excised),
        .out_ready   (out_ready),
        .out_valid   (out_valid),
        .out_data    (out_data),
        .out_excised (out_excised),
        .out_first   (out_first),
        .out_gap     (out_gap),
        .room        (room)
    );

    // Spine banks, one beside each partition

    slc_spine_bank u_spine0 (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .test_mode          (test_mode),
        .pin_rst_n          (core_rst_n),
        .scan_en            (scan_en),
        .sch_slot           (slot_start),
        .sch_beam           (slot),
        .sch_frame          (frame),
        .sch_block          (block),
        .sch_gap            (!taken),
        .mb_valid           (taken),
        .mb_data            (main_beats[0 +: 64]),
        .bc_aux_valid       (bc_aux_valid),
        .bc_aux             (bc_aux),
        .bc_r_valid         (bc_r_valid),
        .bc_r_index         (bc_r_index),
        .bc_r_data          (bc_r_data),
        .bc_r_exp           (bc_r_exp),
        .cfg_load           (cfg_load),
        .cfg_enable         (part_enables[0 +: 8]),
        .cfg_mu             (cfg_mu),
        .cfg_threshold      (cfg_threshold),
        .cfg_noise          (cfg_noise),
        .part_sch_slot      (part_sch_slot[0]),
        .part_sch_beam      (part_sch_beam[0 +: 3]),
        .part_sch_frame     (part_sch_frame[0 +: 5]),
        .part_sch_block     (part_sch_block[0]),
        .part_sch_gap       (part_sch_gap[0]),
        .part_mb_valid      (part_mb_valid[0]),
        .part_mb_data       (part_mb_data[0 +: 64]),
        .part_bc_aux_valid  (part_bc_aux_valid[0]),
        .part_bc_aux        (part_bc_aux[0 +: 64]),
        .part_bc_r_valid    (part_bc_r_valid[0]),
        .part_bc_r_index    (part_bc_r_index[0 +: 4]),
        .part_bc_r_data     (part_bc_r_data[0 +: 32]),
        .part_bc_r_exp      (part_bc_r_exp[0 +: 6]),
        .part_cfg_enable    (part_cfg_enable[0 +: 8]),
        .part_cfg_mu        (part_cfg_mu[0 +: 4]),
        .part_cfg_threshold (part_cfg_threshold[0 +: 15]),
        .part_cfg_noise     (part_cfg_noise[0 +: 30]),
        .part_po_valid      (part_po_valid[0]),
        .part_po_data       (part_po_data[0 +: 64]),
        .part_po_excised    (part_po_excised[0]),
        .po_valid           (po_valid[0]),
        .po_data            (po_data[0 +: 64]),
        .po_excised         (po_excised[0])
    );

    slc_spine_bank u_spine1 (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .test_mode          (test_mode),
        .pin_rst_n          (core_rst_n),
        .scan_en            (scan_en),
        .sch_slot           (slot_start),
        .sch_beam           (slot),
        .sch_frame          (frame),
        .sch_block          (block),
        .sch_gap            (!taken),
        .mb_valid           (taken),
        .mb_data            (main_beats[64 +: 64]),
        .bc_aux_valid       (bc_aux_valid),
        .bc_aux             (bc_aux),
        .bc_r_valid         (bc_r_valid),
        .bc_r_index         (bc_r_index),
        .bc_r_data          (bc_r_data),
        .bc_r_exp           (bc_r_exp),
        .cfg_load           (cfg_load),
        .cfg_enable         (part_enables[8 +: 8]),
        .cfg_mu             (cfg_mu),
        .cfg_threshold      (cfg_threshold),
        .cfg_noise          (cfg_noise),
        .part_sch_slot      (part_sch_slot[1]),
        .part_sch_beam      (part_sch_beam[3 +: 3]),
        .part_sch_frame     (part_sch_frame[5 +: 5]),
        .part_sch_block     (part_sch_block[1]),
        .part_sch_gap       (part_sch_gap[1]),
        .part_mb_valid      (part_mb_valid[1]),
        .part_mb_data       (part_mb_data[64 +: 64]),
        .part_bc_aux_valid  (part_bc_aux_valid[1]),
        .part_bc_aux        (part_bc_aux[64 +: 64]),
        .part_bc_r_valid    (part_bc_r_valid[1]),
        .part_bc_r_index    (part_bc_r_index[4 +: 4]),
        .part_bc_r_data     (part_bc_r_data[32 +: 32]),
        .part_bc_r_exp      (part_bc_r_exp[6 +: 6]),
        .part_cfg_enable    (part_cfg_enable[8 +: 8]),
        .part_cfg_mu        (part_cfg_mu[4 +: 4]),
        .part_cfg_threshold (part_cfg_threshold[15 +: 15]),
        .part_cfg_noise     (part_cfg_noise[30 +: 30]),
        .part_po_valid      (part_po_valid[1]),
        .part_po_data       (part_po_data[64 +: 64]),
        .part_po_excised    (part_po_excised[1]),
        .po_valid           (po_valid[1]),
        .po_data            (po_data[64 +: 64]),
        .po_excised         (po_excised[1])
    );

    slc_spine_bank u_spine2 (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .test_mode          (test_mode),
        .pin_rst_n          (core_rst_n),
        .scan_en            (scan_en),
        .sch_slot           (slot_start),
        .sch_beam           (slot),
        .sch_frame          (frame),
        .sch_block          (block),
        .sch_gap            (!taken),
        .mb_valid           (taken),
        .mb_data            (main_beats[128 +: 64]),
        .bc_aux_valid       (bc_aux_valid),
        .bc_aux             (bc_aux),
        .bc_r_valid         (bc_r_valid),
        .bc_r_index         (bc_r_index),
        .bc_r_data          (bc_r_data),
        .bc_r_exp           (bc_r_exp),
        .cfg_load           (cfg_load),
        .cfg_enable         (part_enables[16 +: 8]),
        .cfg_mu             (cfg_mu),
        .cfg_threshold      (cfg_threshold),
        .cfg_noise          (cfg_noise),
        .part_sch_slot      (part_sch_slot[2]),
        .part_sch_beam      (part_sch_beam[6 +: 3]),
        .part_sch_frame     (part_sch_frame[10 +: 5]),
        .part_sch_block     (part_sch_block[2]),
        .part_sch_gap       (part_sch_gap[2]),
        .part_mb_valid      (part_mb_valid[2]),
        .part_mb_data       (part_mb_data[128 +: 64]),
        .part_bc_aux_valid  (part_bc_aux_valid[2]),
        .part_bc_aux        (part_bc_aux[128 +: 64]),
        .part_bc_r_valid    (part_bc_r_valid[2]),
        .part_bc_r_index    (part_bc_r_index[8 +: 4]),
        .part_bc_r_data     (part_bc_r_data[64 +: 32]),
        .part_bc_r_exp      (part_bc_r_exp[12 +: 6]),
        .part_cfg_enable    (part_cfg_enable[16 +: 8]),
        .part_cfg_mu        (part_cfg_mu[8 +: 4]),
        .part_cfg_threshold (part_cfg_threshold[30 +: 15]),
        .part_cfg_noise     (part_cfg_noise[60 +: 30]),
        .part_po_valid      (part_po_valid[2]),
        .part_po_data       (part_po_data[128 +: 64]),
        .part_po_excised    (part_po_excised[2]),
        .po_valid           (po_valid[2]),
        .po_data            (po_data[128 +: 64]),
        .po_excised         (po_excised[2])
    );

    slc_spine_bank u_spine3 (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .test_mode          (test_mode),
        .pin_rst_n          (core_rst_n),
        .scan_en            (scan_en),
        .sch_slot           (slot_start),
        .sch_beam           (slot),
        .sch_frame          (frame),
        .sch_block          (block),
        .sch_gap            (!taken),
        .mb_valid           (taken),
        .mb_data            (main_beats[192 +: 64]),
        .bc_aux_valid       (bc_aux_valid),
        .bc_aux             (bc_aux),
        .bc_r_valid         (bc_r_valid),
        .bc_r_index         (bc_r_index),
        .bc_r_data          (bc_r_data),
        .bc_r_exp           (bc_r_exp),
        .cfg_load           (cfg_load),
        .cfg_enable         (part_enables[24 +: 8]),
        .cfg_mu             (cfg_mu),
        .cfg_threshold      (cfg_threshold),
        .cfg_noise          (cfg_noise),
        .part_sch_slot      (part_sch_slot[3]),
        .part_sch_beam      (part_sch_beam[9 +: 3]),
        .part_sch_frame     (part_sch_frame[15 +: 5]),
        .part_sch_block     (part_sch_block[3]),
        .part_sch_gap       (part_sch_gap[3]),
        .part_mb_valid      (part_mb_valid[3]),
        .part_mb_data       (part_mb_data[192 +: 64]),
        .part_bc_aux_valid  (part_bc_aux_valid[3]),
        .part_bc_aux        (part_bc_aux[192 +: 64]),
        .part_bc_r_valid    (part_bc_r_valid[3]),
        .part_bc_r_index    (part_bc_r_index[12 +: 4]),
        .part_bc_r_data     (part_bc_r_data[96 +: 32]),
        .part_bc_r_exp      (part_bc_r_exp[18 +: 6]),
        .part_cfg_enable    (part_cfg_enable[24 +: 8]),
        .part_cfg_mu        (part_cfg_mu[12 +: 4]),
        .part_cfg_threshold (part_cfg_threshold[45 +: 15]),
        .part_cfg_noise     (part_cfg_noise[90 +: 30]),
        .part_po_valid      (part_po_valid[3]),
        .part_po_data       (part_po_data[192 +: 64]),
        .part_po_excised    (part_po_excised[3]),
        .po_valid           (po_valid[3]),
        .po_data            (po_data[192 +: 64]),
        .po_excised         (po_excised[3])
    );

    // Partitions

    slc_part u_part0 (
        .core_clk      (core_clk),
        .core_rst_n    (part_reset_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[0 +: 4]),
        .scan_out      (scan_out[0 +: 4]),
        .sch_slot      (part_sch_slot[0]),
        .sch_beam      (part_sch_beam[0 +: 3]),
        .sch_frame     (part_sch_frame[0 +: 5]),
        .sch_block     (part_sch_block[0]),
        .sch_gap       (part_sch_gap[0]),
        .mb_valid      (part_mb_valid[0]),
        .mb_data       (part_mb_data[0 +: 64]),
        .bc_aux_valid  (part_bc_aux_valid[0]),
        .bc_aux        (part_bc_aux[0 +: 64]),
        .bc_r_valid    (part_bc_r_valid[0]),
        .bc_r_index    (part_bc_r_index[0 +: 4]),
        .bc_r_data     (part_bc_r_data[0 +: 32]),
        .bc_r_exp      (part_bc_r_exp[0 +: 6]),
        .cfg_enable    (part_cfg_enable[0 +: 8]),
        .cfg_mu        (part_cfg_mu[0 +: 4]),
        .cfg_threshold (part_cfg_threshold[0 +: 15]),
        .cfg_noise     (part_cfg_noise[0 +: 30]),
        .po_valid      (part_po_valid[0]),
        .po_data       (part_po_data[0 +: 64]),
        .po_excised    (part_po_excised[0])
    );

    slc_part u_part1 (
        .core_clk      (core_clk),
        .core_rst_n    (part_reset_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[4 +: 4]),
        .scan_out      (scan_out[4 +: 4]),
        .sch_slot      (part_sch_slot[1]),
        .sch_beam      (part_sch_beam[3 +: 3]),
        .sch_frame     (part_sch_frame[5 +: 5]),
        .sch_block     (part_sch_block[1]),
        .sch_gap       (part_sch_gap[1]),
        .mb_valid      (part_mb_valid[1]),
        .mb_data       (part_mb_data[64 +: 64]),
        .bc_aux_valid  (part_bc_aux_valid[1]),
        .bc_aux        (part_bc_aux[64 +: 64]),
        .bc_r_valid    (part_bc_r_valid[1]),
        .bc_r_index    (part_bc_r_index[4 +: 4]),
        .bc_r_data     (part_bc_r_data[32 +: 32]),
        .bc_r_exp      (part_bc_r_exp[6 +: 6]),
        .cfg_enable    (part_cfg_enable[8 +: 8]),
        .cfg_mu        (part_cfg_mu[4 +: 4]),
        .cfg_threshold (part_cfg_threshold[15 +: 15]),
        .cfg_noise     (part_cfg_noise[30 +: 30]),
        .po_valid      (part_po_valid[1]),
        .po_data       (part_po_data[64 +: 64]),
        .po_excised    (part_po_excised[1])
    );

    slc_part u_part2 (
        .core_clk      (core_clk),
        .core_rst_n    (part_reset_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[8 +: 4]),
        .scan_out      (scan_out[8 +: 4]),
        .sch_slot      (part_sch_slot[2]),
        .sch_beam      (part_sch_beam[6 +: 3]),
        .sch_frame     (part_sch_frame[10 +: 5]),
        .sch_block     (part_sch_block[2]),
        .sch_gap       (part_sch_gap[2]),
        .mb_valid      (part_mb_valid[2]),
        .mb_data       (part_mb_data[128 +: 64]),
        .bc_aux_valid  (part_bc_aux_valid[2]),
        .bc_aux        (part_bc_aux[128 +: 64]),
        .bc_r_valid    (part_bc_r_valid[2]),
        .bc_r_index    (part_bc_r_index[8 +: 4]),
        .bc_r_data     (part_bc_r_data[64 +: 32]),
        .bc_r_exp      (part_bc_r_exp[12 +: 6]),
        .cfg_enable    (part_cfg_enable[16 +: 8]),
        .cfg_mu        (part_cfg_mu[8 +: 4]),
        .cfg_threshold (part_cfg_threshold[30 +: 15]),
        .cfg_noise     (part_cfg_noise[60 +: 30]),
        .po_valid      (part_po_valid[2]),
        .po_data       (part_po_data[128 +: 64]),
        .po_excised    (part_po_excised[2])
    );

    slc_part u_part3 (
        .core_clk      (core_clk),
        .core_rst_n    (part_reset_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[12 +: 4]),
        .scan_out      (scan_out[12 +: 4]),
        .sch_slot      (part_sch_slot[3]),
        .sch_beam      (part_sch_beam[9 +: 3]),
        .sch_frame     (part_sch_frame[15 +: 5]),
        .sch_block     (part_sch_block[3]),
        .sch_gap       (part_sch_gap[3]),
        .mb_valid      (part_mb_valid[3]),
        .mb_data       (part_mb_data[192 +: 64]),
        .bc_aux_valid  (part_bc_aux_valid[3]),
        .bc_aux        (part_bc_aux[192 +: 64]),
        .bc_r_valid    (part_bc_r_valid[3]),
        .bc_r_index    (part_bc_r_index[12 +: 4]),
        .bc_r_data     (part_bc_r_data[96 +: 32]),
        .bc_r_exp      (part_bc_r_exp[18 +: 6]),
        .cfg_enable    (part_cfg_enable[24 +: 8]),
        .cfg_mu        (part_cfg_mu[12 +: 4]),
        .cfg_threshold (part_cfg_threshold[45 +: 15]),
        .cfg_noise     (part_cfg_noise[90 +: 30]),
        .po_valid      (part_po_valid[3]),
        .po_data       (part_po_data[192 +: 64]),
        .po_excised    (part_po_excised[3])
    );

    // Top chains are stitched by the flow
    assign scan_out[20:16] = 5'd0;

endmodule
