// Strawberry-SLC top-level testbench

`timescale 1ns / 1ps

module slc_tb;

    // Limits of the bench
    localparam integer LINK_PS = 10000;
    localparam integer MAX_STREAM = 32768;
    localparam integer MAX_EXPECT = 32768;
    localparam integer MAX_TIMER_FRAMES = 8192;
    localparam integer MAX_CASE_FRAMES = 1024;
    localparam integer MAX_EVENTS = 64;
    localparam integer MAX_NAMED_HOLDS = 16;
    localparam integer MAX_ERRORS = 20;

    // A frame whose last beat was followed by this many accepted beats must
    // have left the 16-entry link FIFO before a link reset, so it is committed.
    localparam integer COMMIT_MARGIN = 24;

    // Ports
    logic        core_clk;
    logic        core_rst_n;
    logic        link_clk;
    logic        link_rst_n;
    logic        in_valid;
    wire         in_ready;
    logic [63:0] in_data;
    wire         out_valid;
    logic        out_ready;
    wire  [63:0] out_data;
    wire         out_excised;
    wire         out_first;
    wire         out_gap;
    wire         stat_locked;
    wire         stat_frame;
    wire         stat_gap;
    wire  [15:0] stat_gap_count;
    logic        scan_en;
    logic        test_mode;
    logic [20:0] scan_in;
    wire  [20:0] scan_out;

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
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Run settings
    string       test_name;
    string       case_name;
    integer      seed;
    real         period_ns;
    bit          case_mode;
    bit          hold_mode;
    bit          holds_active;
    integer      core_ps;
    integer      core_high_ps;
    integer      link_phase_ps;
    integer      reset_ps;
    integer      watchdog_cycles;
    logic [31:0] random_state;

    // Clock counts and errors
    integer core_cycle;
    integer link_cycle;
    integer errors;
    bit     reporting;
    bit     finishing;
    bit     clocks_on;
    bit     stop_requested;
    event   run_ended;
    integer judge_core_from;
    integer judge_link_from;
    bit     core_first_after_reset;
    bit     link_first_after_reset;

    // Case files
    logic [63:0] stream_mem [0:MAX_STREAM-1];
    logic [67:0] expect_mem [0:MAX_EXPECT-1];
    logic [31:0] count_mem [0:1];
    integer      stream_beats;
    integer      expect_beats;
    integer      case_frames;
    integer      case_frame_start [0:MAX_CASE_FRAMES-1];
    integer      case_timer_frames;
    integer      timer_input [0:MAX_CASE_FRAMES-1];

    // Holds that make the gap frames of a case
    integer      hold_count;
    integer      hold_next;
    integer      hold_frame [0:MAX_CASE_FRAMES-1];
    integer      hold_position [0:MAX_CASE_FRAMES-1];
    integer      hold_reached;
    integer      header_holds;
    integer      named_holds;
    integer      named_frame [0:MAX_NAMED_HOLDS-1];
    integer      named_position [0:MAX_NAMED_HOLDS-1];

    // Source
    integer      source_index;
    integer      source_serial;
    integer      source_position;
    integer      source_spacing;
    integer      source_idle;
    bit          source_stopped;
    bit          stop_at_boundary;
    integer      pause_position;
    integer      pause_cycles;
    logic [15:0] first_number;
    integer      accepted_beats;
    integer      last_full_serial;
    integer      last_full_beat;
    bit          await_header;
    bit          await_for_core;
    integer      await_event;

    // Beats put between two generated frames
    logic [63:0] insert_beat [0:2];
    integer      insert_count;
    integer      insert_next;
    integer      insert_hold_at;
    bit          insert_holding;
    bit          offering_insert;

    // Timer frames of the current core reset epoch
    integer timer_frames;
    integer timer_start [0:MAX_TIMER_FRAMES-1];
    bit     timer_gap [0:MAX_TIMER_FRAMES-1];
    integer timer_low [0:MAX_TIMER_FRAMES-1];
    integer taken_frames;
    integer gaps_seen;
    integer gap_check_cycle;
    bit     stat_frame_before;

    // Frame geometry, measured from stat_frame
    integer frame_cycles;
    integer slot_cycles;
    integer output_frames;
    integer lanes;

    // Output beats of the current epoch
    integer epoch_beats;
    integer out_frames_done;
    integer case_beats;
    bit     presented;
    integer present_cycle;
    logic [66:0] present_beat;
    integer low_count;
    integer latency_ref;
    integer exit_ref;
    integer epoch_header;
    integer previous_serial;
    integer frame_serial;
    integer last_output_serial;
    bit     run_done;

    // Link resets waiting to be seen in the output
    integer event_count;
    integer event_next;
    integer event_cycle [0:MAX_EVENTS-1];
    integer event_min [0:MAX_EVENTS-1];
    integer event_max [0:MAX_EVENTS-1];
    integer event_header [0:MAX_EVENTS-1];
    integer link_reset_cycle;
    bit     link_reset_on;

    // Directed expectations of the stop run
    integer expect_gap_frame;
    integer expect_serial_frame;
    integer expect_serial_value;
    bit     expect_seen;

    // Figures
    integer rate_first_cycle;
    integer rate_first_frame;
    integer rate_last_cycle;
    integer rate_last_frame;
    real    project_in_real [0:1023];
    real    project_in_imag [0:1023];
    real    project_out_real [0:1023];
    real    project_out_imag [0:1023];
    bit     project_used [0:1023];
    integer reference_aux [0:31];
    integer echo_beats;
    real    suppression_bound;
    integer max_timer_hold;
    integer hold_left;
    integer run_left;
    integer burst_left;
    integer quiet_left;
    integer exact_checks;

    // Report an error and stop after too many
    task automatic error(input string message);
        if (finishing)
            return;
        errors = errors + 1;
        if (errors <= MAX_ERRORS)
            $display("error: %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
        if (errors == MAX_ERRORS) begin
            $display("bench: stopping after %0d errors", MAX_ERRORS);
            stop_requested = 1;
        end
    endtask

    // Print progress, but never after the verdict
    task automatic note(input string text);
        if (!finishing)
            $display("bench: %s", text);
    endtask

    // Draw a seeded number below a limit
    function automatic integer random_below(input integer limit);
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return integer'(random_state % limit);
    endfunction

    // Beat encodings
    function automatic logic [63:0] frame_header(input logic [15:0] number);
        return {16'hF7A5, number, ~{16'hF7A5, number}};
    endfunction

    function automatic logic [63:0] sample_beat(input integer beam, input logic [15:0] number);
        logic [7:0] beam_code;
        beam_code = beam[7:0];
        return {8'h5A, beam_code, number, 8'hA5, beam_code, ~number};
    endfunction

    function automatic logic [63:0] generated_beat(input integer serial, input integer position);
        logic [15:0] number;
        number = first_number + serial[15:0];
        if (position == 0)
            return frame_header(number);
        else if (position < 5)
            return sample_beat(32 + position - 1, number);
        else
            return sample_beat(position - 5, number);
    endfunction

    function automatic bit is_frame_header(input logic [63:0] beat);
        return beat[63:48] == 16'hF7A5 && beat[31:0] == ~beat[63:32];
    endfunction

    function automatic bit is_config_header(input logic [63:0] beat);
        return beat[63:48] == 16'hC3D2 && beat[47:32] == 16'h0002 && beat[31:0] == ~beat[63:32];
    endfunction

    // Finish with figures and the verdict
    task automatic finish_run();
        real rate;
        if (reporting)
            @(run_ended);
        reporting = 1;
        stop_requested = 0;
        $display("FIGURE cycles %0d", core_cycle);
        if (test_name == "workload" && !(rate_first_frame >= 0 && rate_last_frame > rate_first_frame))
            error("no window of whole output frames to measure the rate on");
        else if (test_name == "workload") begin
            rate = 2.0 * (rate_last_frame - rate_first_frame) * 1.0e6
                   / ((rate_last_cycle - rate_first_cycle) * period_ns);
            $display("bench: rate window of %0d output frames over %0d cycles",
                     rate_last_frame - rate_first_frame, rate_last_cycle - rate_first_cycle);
            $display("FIGURE beam_rate_ksps %0.1f", rate);
            $display("FIGURE lanes %0d", 768 / frame_cycles);
        end
        if (latency_ref >= 0)
            $display("FIGURE latency_cycles %0d", latency_ref);
        if (hold_mode) begin
            $display("bench: out_ready low for %0d cycles, %0d beats left with no hold in their window",
                     low_count, exact_checks);
            $display("FIGURE max_timer_hold_cycles %0d", max_timer_hold);
        end
        if (test_name == "leak90" || test_name == "echo_range")
            report_suppression();
        $display("bench: %s finished at %0.3f ns with %0d errors", test_name, $realtime, errors);
        finishing = 1;
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");

        // Stop the clocks and park this process, so the run ends with the verdict
        clocks_on = 0;
        @(run_ended);
    endtask

    // Echo suppression over the excised beats
    task automatic report_suppression();
        real    power_in;
        real    power_out;
        real    total_in;
        real    total_out;
        real    suppression;
        real    least;
        total_in = 0.0;
        total_out = 0.0;
        least = 200.0;
        for (integer entry = 0; entry < 1024; entry++) begin
            if (project_used[entry]) begin
                power_in = project_in_real[entry] ** 2 + project_in_imag[entry] ** 2;
                power_out = project_out_real[entry] ** 2 + project_out_imag[entry] ** 2;
                total_in = total_in + power_in;
                total_out = total_out + power_out;
                suppression = power_out > 0.0 ? 10.0 * $log10(power_in / power_out) : 200.0;
                if (suppression < least)
                    least = suppression;
                $display("bench: beam %0d block %0d, echo suppression %0.1f dB against auxiliary beam %0d",
                         entry / 32, entry % 32, suppression, 32 + reference_aux[entry % 32]);
            end
        end
        if (echo_beats == 0 || total_out <= 0.0) begin
            error("no excised beat to measure the echo suppression on");
            return;
        end
        $display("bench: %0d excised beats, bound %0.1f dB for every flagged block", echo_beats, suppression_bound);
        $display("FIGURE %s_suppression_db %0.2f", test_name, least);
        $display("FIGURE %s_mean_suppression_db %0.2f", test_name, 10.0 * $log10(total_in / total_out));
        if (least < suppression_bound)
            error($sformatf("echo suppression %0.2f dB is below the bound of %0.1f dB", least, suppression_bound));
    endtask

    // Set the geometry from the first frame length
    task automatic set_geometry(input integer length);
        if (length == 128) begin
            output_frames = 32 + 12;
        end else if (length == 96) begin
            output_frames = 32 + 16;
        end else begin
            error($sformatf("timer frame of %0d cycles fits neither 6 nor 8 lanes", length));
            stop_requested = 1;
            return;
        end
        frame_cycles = length;
        slot_cycles = length / 8;
        lanes = 768 / length;
        $display("bench: frame of %0d cycles, %0d lanes, output %0d frames after entry",
                 frame_cycles, lanes, output_frames);
    endtask

    // Start a new core reset epoch
    task automatic clear_epoch();
        timer_frames = 0;
        taken_frames = 0;
        gaps_seen = 0;
        gap_check_cycle = -1;
        stat_frame_before = 0;
        epoch_beats = 0;
        out_frames_done = 0;
        presented = 0;
        epoch_header = -1;
        previous_serial = -1;
        frame_serial = -1;
        event_count = 0;
        event_next = 0;
        holds_active = 0;
    endtask

    // Check one timer frame start
    task automatic timer_frame_started(input integer now);
        integer length;
        integer extra;
        timer_start[timer_frames] = now;
        timer_gap[timer_frames] = stat_gap;
        timer_low[timer_frames] = low_count;
        if ($isunknown(stat_gap))
            error("stat_gap unknown with stat_frame");
        if (timer_frames == 0) begin
            if (stat_gap)
                error("first timer frame after a core reset is a gap frame");
            if (stat_locked !== 1'b1)
                error("timer started while stat_locked is low");
        end else begin
            length = now - timer_start[timer_frames - 1];
            if (frame_cycles == 0)
                set_geometry(length);
            else if (!hold_mode && length != frame_cycles)
                error($sformatf("timer frame %0d lasted %0d cycles, expected %0d",
                                timer_frames - 1, length, frame_cycles));
            else if (hold_mode && length < frame_cycles)
                error($sformatf("timer frame %0d lasted only %0d cycles", timer_frames - 1, length));
        end
        if (hold_mode && frame_cycles != 0) begin
            extra = now - timer_start[0] - timer_frames * frame_cycles;
            if (extra > max_timer_hold)
                max_timer_hold = extra;
            if (extra > low_count - timer_low[0])
                error($sformatf("timer held %0d cycles in total, but out_ready was low for only %0d",
                                extra, low_count - timer_low[0]));
        end
        if (stat_gap)
            gaps_seen = gaps_seen + 1;
        else
            taken_frames = taken_frames + 1;
        if (case_mode && timer_frames < case_timer_frames && timer_input[timer_frames] < 0)
            case_gap_started();
        gap_check_cycle = now + 8;
        timer_frames = timer_frames + 1;
        if (timer_frames >= MAX_TIMER_FRAMES) begin
            error("too many timer frames");
            timer_frames = MAX_TIMER_FRAMES - 1;
            stop_requested = 1;
        end
        if (timer_frames % 32 == 0)
            $display("bench: timer frame %0d at core cycle %0d, %0d gap frames so far",
                     timer_frames, now, gaps_seen);
    endtask

    // Check that a gap frame of the case comes from its hold, and release the hold
    task automatic case_gap_started();
        if (stat_gap !== 1'b1)
            error($sformatf("timer frame %0d is taken, but the case runs it as a gap", timer_frames));
        if (hold_next >= hold_count || source_index != hold_position[hold_next])
            error($sformatf("timer frame %0d started before the stream reached its hold", timer_frames));
        if (hold_next < hold_count && hold_frame[hold_next] == timer_frames) begin
            note($sformatf("gap frame %0d started, beat %0d released after %0d link cycles held",
                           timer_frames, hold_position[hold_next], link_cycle - hold_reached));
            hold_next = hold_next + 1;
            hold_reached = -1;
        end
    endtask

    // Check the sequence of taken frames in the generated stream
    task automatic check_sequence(input integer frame, input integer serial);
        if (previous_serial < 0) begin
            if (serial != epoch_header + 1)
                error($sformatf("first frame after core reset is serial %0d, expected %0d",
                                serial, epoch_header + 1));
        end else if (serial == previous_serial + 1) begin
            if (event_next < event_count && event_cycle[event_next] < timer_start[frame]
                    && serial > event_max[event_next])
                error($sformatf("frame serial %0d was in progress at link reset %0d but was not dropped",
                                serial, event_next));
        end else if (event_next < event_count && event_cycle[event_next] < timer_start[frame]) begin
            if (serial != event_header[event_next] + 1)
                error($sformatf("after link reset %0d the frames resume at serial %0d, expected %0d",
                                event_next, serial, event_header[event_next] + 1));
            else if (previous_serial < event_min[event_next])
                error($sformatf("frames %0d to %0d were committed before link reset %0d but never left",
                                previous_serial + 1, event_min[event_next], event_next));
            $display("bench: output resumes at serial %0d after link reset %0d, serials %0d to %0d dropped",
                     serial, event_next, previous_serial + 1, serial - 1);
            event_next = event_next + 1;
        end else begin
            error($sformatf("frame serial jumps from %0d to %0d without a reset", previous_serial, serial));
        end
        previous_serial = serial;
    endtask

    // Check a beat of the generated stream
    task automatic check_generated_beat(input integer frame, input integer beam);
        integer serial;
        if (timer_gap[frame]) begin
            if (out_data !== 64'd0 || out_excised !== 1'b0)
                error($sformatf("gap beat of output frame %0d beam %0d is %h, excised %b",
                                frame, beam, out_data, out_excised));
        end else begin
            serial = integer'((out_data[47:32] - first_number) & 16'hFFFF);
            if (out_data !== sample_beat(beam, out_data[47:32]))
                error($sformatf("output frame %0d beam %0d carries %h, not a beat of that beam",
                                frame, beam, out_data));
            if (out_excised !== 1'b0)
                error($sformatf("output frame %0d beam %0d excised, but no block of a generated stream may be flagged",
                                frame, beam));
            if (beam == 0) begin
                check_sequence(frame, serial);
                frame_serial = serial;
            end else if (serial != frame_serial) begin
                error($sformatf("output frame %0d beam %0d is from serial %0d, beam 0 from %0d",
                                frame, beam, serial, frame_serial));
            end
            last_output_serial = frame_serial;
        end
        if (beam == 0 && frame == expect_gap_frame && !timer_gap[frame])
            error($sformatf("timer frame %0d was expected to be a gap after the paused resume", frame));
        if (beam == 0 && frame == expect_serial_frame) begin
            expect_seen = 1;
            if (timer_gap[frame] || serial != expect_serial_value)
                error($sformatf("timer frame %0d should take the paused frame, serial %0d",
                                frame, expect_serial_value));
            else
                note($sformatf("the paused frame left whole from timer frame %0d, after a gap frame", frame));
        end
    endtask

    // Check a beat of a model case
    task automatic check_case_beat(input integer frame, input integer beam);
        logic [67:0] got;
        got = {1'b0, out_gap, out_first, out_excised, out_data};
        if (case_beats < expect_beats) begin
            if (got !== expect_mem[case_beats])
                error($sformatf("beat %0d (output frame %0d, beam %0d): got %h, expected %h",
                                case_beats, frame, beam, got, expect_mem[case_beats]));
            if (out_excised === 1'b1 && frame < case_timer_frames && timer_input[frame] >= 0)
                add_projection(frame, beam);
            if (beam == 0 && frame >= 1 && !out_gap) begin
                if (rate_first_frame < 0) begin
                    rate_first_frame = frame;
                    rate_first_cycle = present_cycle;
                end
                rate_last_frame = frame;
                rate_last_cycle = present_cycle;
            end
        end else if (got !== {4'b0100 | {2'b00, beam == 0, 1'b0}, 64'd0}) begin
            error($sformatf("beat %0d after the case (beam %0d) is %h, expected a gap beat", case_beats, beam, got));
        end
        case_beats = case_beats + 1;
        if (case_beats == expect_beats + 32)
            run_done = 1;
    endtask

    // Find the strongest auxiliary beam of a block
    function automatic integer strongest_aux(input integer block);
        real    power [0:3];
        integer best;
        logic [63:0] beat;
        for (integer aux = 0; aux < 4; aux++) begin
            power[aux] = 0.0;
            for (integer frame = 32 * block; frame < 32 * block + 32 && frame < case_timer_frames; frame++) begin
                if (timer_input[frame] < 0)
                    continue;
                beat = stream_mem[case_frame_start[timer_input[frame]] + 1 + aux];
                for (integer part = 0; part < 4; part++)
                    power[aux] = power[aux] + $itor($signed(beat[16 * part +: 16])) ** 2;
            end
        end
        best = 0;
        for (integer aux = 1; aux < 4; aux++)
            if (power[aux] > power[best])
                best = aux;
        return best;
    endfunction

    // Project the input and output beat on the block's echo reference
    task automatic add_projection(input integer frame, input integer beam);
        integer      block;
        integer      entry;
        logic [63:0] x;
        logic [63:0] a;
        real         x_real;
        real         x_imag;
        real         a_real;
        real         a_imag;
        real         y_real;
        real         y_imag;
        block = frame / 32;
        entry = 32 * beam + block;
        if (reference_aux[block] < 0)
            reference_aux[block] = strongest_aux(block);
        x = stream_mem[case_frame_start[timer_input[frame]] + 5 + beam];
        a = stream_mem[case_frame_start[timer_input[frame]] + 1 + reference_aux[block]];
        for (integer sample = 0; sample < 2; sample++) begin
            x_real = $itor($signed(x[32 * sample +: 16]));
            x_imag = $itor($signed(x[32 * sample + 16 +: 16]));
            a_real = $itor($signed(a[32 * sample +: 16]));
            a_imag = $itor($signed(a[32 * sample + 16 +: 16]));
            y_real = $itor($signed(out_data[32 * sample +: 16]));
            y_imag = $itor($signed(out_data[32 * sample + 16 +: 16]));
            project_in_real[entry] = project_in_real[entry] + x_real * a_real + x_imag * a_imag;
            project_in_imag[entry] = project_in_imag[entry] + x_imag * a_real - x_real * a_imag;
            project_out_real[entry] = project_out_real[entry] + y_real * a_real + y_imag * a_imag;
            project_out_imag[entry] = project_out_imag[entry] + y_imag * a_real - y_real * a_imag;
        end
        project_used[entry] = 1;
        echo_beats = echo_beats + 1;
    endtask

    // Check one output beat
    task automatic check_beat(input integer now);
        integer frame;
        integer beam;
        integer slot;
        integer place;
        integer exit_frame;
        integer latency;
        integer exit_offset;
        integer window_low;
        frame = epoch_beats / 32;
        beam = epoch_beats % 32;
        slot = beam / 4;
        place = beam % 4;
        exit_frame = frame + output_frames;
        if ($isunknown({out_first, out_gap, out_excised}) || (!out_gap && $isunknown(out_data)))
            error($sformatf("output frame %0d beam %0d has unknown bits", frame, beam));
        if (exit_frame >= timer_frames) begin
            error($sformatf("output frame %0d beam %0d left before timer frame %0d began",
                            frame, beam, exit_frame));
            return;
        end

        // Flags
        if (out_first !== (beam == 0))
            error($sformatf("out_first is %b on beam %0d of output frame %0d", out_first, beam, frame));
        if (out_gap !== timer_gap[frame])
            error($sformatf("out_gap is %b on output frame %0d, but that timer frame was %s",
                            out_gap, frame, timer_gap[frame] ? "a gap" : "taken"));

        // Latency against the entry and exit frames
        latency = now - timer_start[frame] - slot * slot_cycles - place;
        exit_offset = now - timer_start[exit_frame] - slot * slot_cycles - place;
        if (latency_ref < 0) begin
            latency_ref = latency;
            exit_ref = exit_offset;
            $display("bench: latency %0d cycles, %0d after the exit slot starts", latency, exit_offset);
            if (exit_offset < 1 || exit_offset > 35)
                error($sformatf("beat leaves %0d cycles after its exit slot starts, allowed 1 to 35",
                                exit_offset));
        end else if (!hold_mode) begin
            if (latency != latency_ref)
                error($sformatf("output frame %0d beam %0d has latency %0d, others %0d",
                                frame, beam, latency, latency_ref));
        end else begin
            window_low = low_count - timer_low[exit_frame - 1];
            if (exit_offset < exit_ref)
                error($sformatf("output frame %0d beam %0d left %0d cycles early",
                                frame, beam, exit_ref - exit_offset));
            else if (exit_offset > exit_ref + window_low)
                error($sformatf("output frame %0d beam %0d is %0d cycles late, out_ready was low for %0d",
                                frame, beam, exit_offset - exit_ref, window_low));
            if (window_low == 0)
                exact_checks = exact_checks + 1;
        end

        // Data
        if (case_mode)
            check_case_beat(frame, beam);
        else
            check_generated_beat(frame, beam);

        epoch_beats = epoch_beats + 1;
        if (beam == 31) begin
            out_frames_done = frame + 1;
            if (out_frames_done % 32 == 0)
                $display("bench: %0d output frames checked", out_frames_done);
        end
        if (epoch_beats == 32 && hold_mode)
            holds_active = 1;
    endtask

    // Sample the core side just before a core_clk edge
    task automatic core_sample();
        integer now;
        now = core_cycle;
        if (now >= watchdog_cycles && !stop_requested) begin
            error($sformatf("watchdog: no result after %0d core cycles", watchdog_cycles));
            stop_requested = 1;
            return;
        end
        if (!core_rst_n) begin
            if (now >= judge_core_from && out_valid !== 1'b0)
                error("out_valid is not low during a core reset");
            core_first_after_reset = 1;
            return;
        end
        if (core_first_after_reset) begin
            core_first_after_reset = 0;
            if (out_ready !== 1'b1)
                error("bench: no out_ready in the first cycle after a core reset");
        end
        if ($isunknown({out_valid, stat_frame, stat_locked})) begin
            error($sformatf("control output unknown: out_valid %b stat_frame %b stat_locked %b",
                            out_valid, stat_frame, stat_locked));
            return;
        end

        // Lock during a link reset
        if (link_reset_on && now >= link_reset_cycle + 3 && stat_locked)
            error("stat_locked is high during a link reset");

        // Timer frames
        if (stat_frame) begin
            if (stat_frame_before)
                error("stat_frame is longer than one cycle");
            timer_frame_started(now);
        end
        stat_frame_before = stat_frame;
        if (now == gap_check_cycle && stat_gap_count !== gaps_seen[15:0])
            error($sformatf("stat_gap_count is %0d after %0d gap frames", stat_gap_count, gaps_seen));

        // Output beats
        if (out_valid) begin
            if (frame_cycles == 0 || timer_frames <= output_frames) begin
                error($sformatf("out_valid in timer frame %0d, before the first frame reached the output",
                                timer_frames - 1));
            end else begin
                if (!presented) begin
                    presented = 1;
                    present_cycle = now;
                    present_beat = {out_gap, out_first, out_excised, out_data};
                end else if ({out_gap, out_first, out_excised, out_data} !== present_beat) begin
                    error($sformatf("output beat changed from %h to %h while it waited for out_ready",
                                    present_beat, {out_gap, out_first, out_excised, out_data}));
                end
                if (out_ready) begin
                    check_beat(present_cycle);
                    presented = 0;
                end
            end
        end else if (presented) begin
            error("out_valid fell before its beat was taken");
            presented = 0;
        end
        if (!out_ready)
            low_count = low_count + 1;
    endtask

    // Drive out_ready after a core_clk edge
    task automatic core_drive();
        if (!(hold_mode && holds_active)) begin
            out_ready = 1'b1;
        end else if (quiet_left > 0) begin
            out_ready = 1'b1;
            quiet_left = quiet_left - 1;
            if (quiet_left == 0)
                burst_left = 200 + random_below(600);
        end else if (hold_left > 0) begin
            out_ready = 1'b0;
            hold_left = hold_left - 1;
        end else if (run_left > 0) begin
            out_ready = 1'b1;
            run_left = run_left - 1;
        end else begin
            if (random_below(16) == 0)
                hold_left = 150 + random_below(250);
            else
                hold_left = 1 + random_below(40);
            run_left = 1 + random_below(120);
            out_ready = 1'b0;
            hold_left = hold_left - 1;
        end

        // End a burst of holds with a quiet stretch
        if (hold_mode && holds_active && quiet_left == 0 && hold_left == 0 && run_left == 0) begin
            if (burst_left <= 0)
                quiet_left = 300 + random_below(500);
        end
        if (burst_left > 0)
            burst_left = burst_left - 1;
    endtask

    // Take one accepted beat into the bookkeeping
    task automatic beat_accepted();
        accepted_beats = accepted_beats + 1;
        if (case_mode) begin
            source_index = source_index + 1;
            return;
        end
        if (offering_insert) begin
            insert_next = insert_next + 1;
            source_idle = source_spacing;
            return;
        end
        if (source_position == 0 && await_header) begin
            await_header = 0;
            if (await_for_core)
                epoch_header = source_serial;
            else
                event_header[await_event] = source_serial;
        end
        if (source_position == 36) begin
            last_full_serial = source_serial;
            last_full_beat = accepted_beats;
        end
        source_position = source_position + 1;
        if (source_position == 37) begin
            source_position = 0;
            source_serial = source_serial + 1;
            if (stop_at_boundary) begin
                source_stopped = 1;
                stop_at_boundary = 0;
            end
        end
        if (pause_cycles > 0 && source_position == pause_position) begin
            source_idle = pause_cycles;
            pause_cycles = 0;
        end else begin
            source_idle = source_spacing;
        end
    endtask

    // Sample the link side just before a link_clk edge
    task automatic link_sample();
        if (!link_rst_n || !core_rst_n) begin
            if (link_cycle >= judge_link_from && in_ready !== 1'b0)
                error("in_ready is not low during a reset");
            link_first_after_reset = 1;
            return;
        end
        if (link_first_after_reset) begin
            link_first_after_reset = 0;
            if (in_valid !== 1'b1)
                error("bench: no beat offered in the first link cycle after a reset");
        end
        if ($isunknown(in_ready)) begin
            error("in_ready unknown");
            return;
        end
        if (in_valid && in_ready)
            beat_accepted();
    endtask

    // Drive the stream after a link_clk edge
    task automatic link_drive();
        offering_insert = 0;
        if (source_idle > 0) begin
            in_valid = 1'b0;
            source_idle = source_idle - 1;
        end else if (case_mode) begin
            in_valid = source_index < stream_beats
                       && !(hold_next < hold_count && source_index == hold_position[hold_next]);
            if (hold_next < hold_count && source_index == hold_position[hold_next] && hold_reached < 0)
                hold_reached = link_cycle;
            if (source_index < stream_beats)
                in_data = stream_mem[source_index];
        end else if (insert_next < insert_count && source_position == 0) begin
            offering_insert = !(insert_holding && insert_next == insert_hold_at);
            in_valid = offering_insert;
            in_data = insert_beat[insert_next];
        end else if (source_stopped) begin
            in_valid = 1'b0;
        end else begin
            in_valid = 1'b1;
            in_data = generated_beat(source_serial, source_position);
        end
    endtask

    // Run the core clock with a sample point 1 ps before each rising edge
    task automatic core_clock();
        while (clocks_on) begin
            #((core_ps - core_high_ps - 1) / 1000.0);
            core_sample();
            if (stop_requested)
                finish_run();
            #0.001;
            core_clk = 1'b1;
            core_cycle = core_cycle + 1;
            #(core_high_ps / 1000.0);
            core_clk = 1'b0;
            core_drive();
        end
    endtask

    // Run the link clock the same way
    task automatic link_clock();
        #(link_phase_ps / 1000.0);
        link_drive();
        while (clocks_on) begin
            #((LINK_PS / 2 - 1) / 1000.0);
            link_sample();
            if (stop_requested)
                finish_run();
            #0.001;
            link_clk = 1'b1;
            link_cycle = link_cycle + 1;
            #(LINK_PS / 2000.0);
            link_clk = 1'b0;
            link_drive();
        end
    endtask

    // Distance in ps from a time to the nearest rising edge of either clock
    function automatic longint edge_distance(input longint at_ps);
        longint core_offset;
        longint link_offset;
        longint core_distance;
        longint link_distance;
        core_offset = (at_ps - (core_ps - core_high_ps)) % core_ps;
        if (core_offset < 0)
            core_offset = core_offset + core_ps;
        core_distance = core_offset < core_ps - core_offset ? core_offset : core_ps - core_offset;
        link_offset = (at_ps - link_phase_ps - LINK_PS / 2) % LINK_PS;
        if (link_offset < 0)
            link_offset = link_offset + LINK_PS;
        link_distance = link_offset < LINK_PS - link_offset ? link_offset : LINK_PS - link_offset;
        return core_distance < link_distance ? core_distance : link_distance;
    endfunction

    // Move a reset pulse until its edges keep clear of the clock edges
    task automatic clear_reset_edges(input integer second_offset_ps);
        longint start_ps;
        start_ps = longint'($realtime * 1000.0 + 0.5);
        while (edge_distance(start_ps) < 100 || edge_distance(start_ps + reset_ps) < 100
               || edge_distance(start_ps + second_offset_ps) < 100
               || edge_distance(start_ps + second_offset_ps + reset_ps) < 100) begin
            #0.15;
            start_ps = start_ps + 150;
        end
    endtask

    // Note a core reset in the bookkeeping
    task automatic core_reset_asserted();
        clear_epoch();
        await_header = 1;
        await_for_core = 1;
        link_reset_on = 0;
        note($sformatf("core reset asserted at %0.3f ns, core cycle %0d", $realtime, core_cycle));
    endtask

    // Note a link reset in the bookkeeping
    task automatic link_reset_asserted();
        integer committed;
        committed = accepted_beats - last_full_beat >= COMMIT_MARGIN ? last_full_serial : last_full_serial - 1;
        event_cycle[event_count] = core_cycle;
        event_max[event_count] = last_full_serial;
        event_min[event_count] = committed;
        event_header[event_count] = -1;
        if (core_rst_n) begin
            await_header = 1;
            await_for_core = 0;
            await_event = event_count;
        end
        event_count = event_count + 1;
        link_reset_on = 1;
        link_reset_cycle = core_cycle;
        note($sformatf("link reset asserted at %0.3f ns, core cycle %0d, last whole frame %0d, surely committed %0d",
                       $realtime, core_cycle, last_full_serial, committed));
    endtask

    // Pulse the resets, the second one after an offset, each at the minimum length
    task automatic pulse_resets(input bit core_first, input bit use_core, input bit use_link,
                                input integer offset_ps);
        clear_reset_edges(offset_ps);
        fork
            begin
                if (use_core) begin
                    if (!core_first)
                        #(offset_ps / 1000.0);
                    core_rst_n = 1'b0;
                    core_reset_asserted();
                    #(reset_ps / 1000.0);
                    core_rst_n = 1'b1;
                end
            end
            begin
                if (use_link) begin
                    if (core_first && use_core)
                        #(offset_ps / 1000.0);
                    link_rst_n = 1'b0;
                    if (core_rst_n)
                        link_reset_asserted();
                    #(reset_ps / 1000.0);
                    link_rst_n = 1'b1;
                end
            end
        join
        link_reset_on = 0;
    endtask

    // Wait for core_clk falling edges
    task automatic core_wait(input integer cycles);
        repeat (cycles) @(negedge core_clk);
    endtask

    // Wait until the next timer frame starts
    task automatic wait_timer_frame();
        integer seen;
        seen = timer_frames;
        while (timer_frames == seen)
            @(negedge core_clk);
    endtask

    // Wait until some more frames are taken
    task automatic wait_taken(input integer count);
        integer target;
        target = taken_frames + count;
        while (taken_frames < target)
            @(negedge core_clk);
    endtask

    // Wait for the decoder to lock again and two frames to be taken
    task automatic wait_relock();
        integer start;
        start = core_cycle;
        while (!(core_rst_n && stat_locked === 1'b1))
            @(negedge core_clk);
        note($sformatf("locked again after %0d core cycles", core_cycle - start));
        wait_taken(2);
    endtask

    // Stop the source, wait for every taken frame to leave and finish
    task automatic drain_and_finish();
        integer target;
        stop_at_boundary = 1;
        while (!source_stopped)
            @(negedge core_clk);
        note($sformatf("source stopped after serial %0d", last_full_serial));
        target = timer_frames + 3;
        while (timer_frames < target)
            @(negedge core_clk);
        target = timer_frames + 1;
        while (out_frames_done < target)
            @(negedge core_clk);
        if (last_output_serial != last_full_serial)
            error($sformatf("last frame to leave is serial %0d, but serial %0d was accepted whole",
                            last_output_serial, last_full_serial));
        if (event_next != event_count)
            error($sformatf("only %0d of %0d link resets were seen in the output", event_next, event_count));
        if (expect_serial_frame >= 0 && !expect_seen)
            error("the frame of the paused resume was never checked");
        finish_run();
    endtask

    // Release the resets of time 0
    task automatic initial_reset();
        #300;
        clear_reset_edges(0);
        core_rst_n = 1'b1;
        link_rst_n = 1'b1;
        note($sformatf("initial reset released at %0.3f ns", $realtime));
    endtask

    // Tell whether a line holds a word
    function automatic bit holds_word(input string line, input string word);
        for (integer place = 0; place + word.len() <= line.len(); place++)
            if (line.substr(place, place + word.len() - 1) == word)
                return 1;
        return 0;
    endfunction

    // Take the figure before " dB" from a line that states a bound
    function automatic real stated_bound(input string line);
        integer mark;
        integer start;
        mark = -1;
        for (integer place = 0; place + 3 <= line.len() && mark < 0; place++)
            if (line.substr(place, place + 2) == " dB")
                mark = place;
        if (mark < 1 || !(holds_word(line, "at least") || holds_word(line, "or more")))
            return -1.0;
        start = mark;
        while (start > 0 && ((line[start - 1] >= 8'd48 && line[start - 1] <= 8'd57) || line[start - 1] == 8'd46))
            start = start - 1;
        if (start == mark)
            return -1.0;
        return line.substr(start, mark - 1).atoreal();
    endfunction

    // Read the suppression bound from info.txt
    task automatic read_bound(input string path);
        integer file;
        integer length;
        string  line;
        real    value;
        file = $fopen(path, "r");
        suppression_bound = -1.0;
        if (file == 0) begin
            error($sformatf("cannot open %s", path));
            return;
        end
        while (!$feof(file) && suppression_bound < 0.0) begin
            line = "";
            length = $fgets(line, file);
            if (length > 0) begin
                value = stated_bound(line);
                if (value >= 0.0)
                    suppression_bound = value;
            end
        end
        $fclose(file);
        if (suppression_bound < 0.0)
            error($sformatf("%s states no suppression bound", path));
        else
            $display("bench: %s states a bound of %0.1f dB", path, suppression_bound);
    endtask

    // Find the accepted frames of a case stream as the decoder must
    task automatic find_case_frames();
        integer position;
        integer state;
        logic [15:0] number;
        position = 0;
        state = 0;
        case_frames = 0;
        number = 16'd0;
        while (position < stream_beats) begin
            if (state == 0) begin
                if (is_frame_header(stream_mem[position])) begin
                    state = 1;
                    number = stream_mem[position][47:32] + 16'd1;
                    position = position + 37;
                end else begin
                    position = position + 1;
                end
            end else if (is_config_header(stream_mem[position])) begin
                position = position + 3;
            end else if (is_frame_header(stream_mem[position]) && stream_mem[position][47:32] == number) begin
                if (position + 37 <= stream_beats && case_frames < MAX_CASE_FRAMES) begin
                    case_frame_start[case_frames] = position;
                    case_frames = case_frames + 1;
                end
                number = number + 16'd1;
                position = position + 37;
            end else begin
                state = 0;
            end
        end
    endtask

    // Place the input frames on timer frames and find the holds for the gap frames
    // A gap is made by holding back the last beat before the delayed frame's header,
    // or the header itself when the frame before ends right there.
    task automatic find_case_gaps();
        integer taken;
        integer delayed;
        integer previous_end;
        integer named_used;
        case_timer_frames = expect_beats / 32;
        taken = 0;
        named_used = 0;
        hold_count = 0;
        hold_next = 0;
        hold_reached = -1;
        header_holds = 0;
        for (integer frame = 0; frame < case_timer_frames; frame++) begin
            if (expect_mem[32 * frame][66]) begin
                timer_input[frame] = -1;
            end else begin
                timer_input[frame] = taken;
                taken = taken + 1;
            end
        end
        if (expect_beats % 32 != 0 || taken != case_frames) begin
            error($sformatf("the stream holds %0d accepted frames, but the case expects %0d beats",
                            case_frames, expect_beats));
            stop_requested = 1;
            return;
        end
        for (integer frame = 0; frame < case_timer_frames; frame++) begin
            if (timer_input[frame] >= 0 || (frame + 1 < case_timer_frames && timer_input[frame + 1] < 0))
                continue;
            delayed = frame + 1 < case_timer_frames ? timer_input[frame + 1] : 0;
            if (delayed == 0) begin
                error($sformatf("case gap frame %0d has no frame before or after it", frame));
                stop_requested = 1;
                return;
            end
            previous_end = case_frame_start[delayed - 1] + 36;
            hold_frame[hold_count] = frame;
            hold_position[hold_count] = case_frame_start[delayed] - 1 > previous_end
                                        ? case_frame_start[delayed] - 1 : case_frame_start[delayed];

            // Take a hold that the case names instead, if it still stands between the two frames
            for (integer index = 0; index < named_holds; index++) begin
                if (named_frame[index] != frame)
                    continue;
                if (named_position[index] <= previous_end || named_position[index] > case_frame_start[delayed])
                    error($sformatf("named hold of beat %0d lies outside beats %0d to %0d before frame %0d",
                                    named_position[index], previous_end + 1, case_frame_start[delayed], delayed));
                hold_position[hold_count] = named_position[index];
                named_used = named_used + 1;
            end
            if (is_config_header(stream_mem[hold_position[hold_count] - 1]))
                header_holds = header_holds + 1;
            $display("bench: gap frame %0d, %s %0d held until it starts, frame %0d taken after it",
                     frame, held_beat_kind(hold_position[hold_count], case_frame_start[delayed]),
                     hold_position[hold_count], delayed);
            hold_count = hold_count + 1;
        end
        if (named_used != named_holds)
            error($sformatf("%0d of the %0d named holds end no run of gap frames", named_holds - named_used,
                            named_holds));
    endtask

    // Name a held beat for the log
    function automatic string held_beat_kind(input integer position, input integer header);
        if (position == header)
            return "frame header";
        else if (is_config_header(stream_mem[position - 1]))
            return "first payload beat";
        else if (is_config_header(stream_mem[position - 2]))
            return "second payload beat";
        else
            return "beat";
    endfunction

    // Read the holds that a case names in holds.hex
    task automatic read_named_holds(input string path);
        integer      file;
        integer      length;
        string       line;
        logic [63:0] value;
        named_holds = 0;
        file = $fopen(path, "r");
        if (file == 0)
            return;
        while (!$feof(file)) begin
            line = "";
            length = $fgets(line, file);
            if (length < 16 || line.substr(0, 1) == "//")
                continue;
            if ($sscanf(line, "%h", value) != 1 || named_holds >= MAX_NAMED_HOLDS) begin
                error($sformatf("%s: unusable line %s", path, line));
                continue;
            end
            named_frame[named_holds] = integer'(value[63:32]);
            named_position[named_holds] = integer'(value[31:0]);
            named_holds = named_holds + 1;
        end
        $fclose(file);
    endtask

    // Load a model case
    task automatic load_case();
        string  path;
        integer file;
        path = {"tests/cases/", case_name, "/"};
        file = $fopen({path, "count.hex"}, "r");
        if (file == 0) begin
            error($sformatf("case %s is missing", case_name));
            stop_requested = 1;
            return;
        end
        $fclose(file);
        $readmemh({path, "count.hex"}, count_mem);
        stream_beats = integer'(count_mem[0]);
        expect_beats = integer'(count_mem[1]);
        if ($isunknown({count_mem[0], count_mem[1]}) || stream_beats <= 0 || expect_beats <= 0
                || stream_beats > MAX_STREAM || expect_beats > MAX_EXPECT) begin
            error($sformatf("case %s has unusable counts", case_name));
            stop_requested = 1;
            return;
        end
        $readmemh({path, "stream.hex"}, stream_mem, 0, stream_beats - 1);
        $readmemh({path, "expect.hex"}, expect_mem, 0, expect_beats - 1);
        read_named_holds({path, "holds.hex"});
        find_case_frames();
        find_case_gaps();
        $display("bench: case %s, %0d stream beats, %0d expected beats, %0d frames, %0d gap frames",
                 case_name, stream_beats, expect_beats, case_frames, case_timer_frames - case_frames);
        if (case_name == "leak90" || case_name == "echo_range")
            read_bound({path, "info.txt"});
    endtask

    // Run a model case at full link rate
    task automatic run_case();
        case_mode = 1;
        load_case();
        if (stop_requested)
            finish_run();
        if (test_name == "gap_middle")
            check_inner_gaps();
        watchdog_cycles = (expect_beats / 32 + 64) * 128 * (hold_mode ? 3 : 1) + 20000;
        initial_reset();
        while (!run_done)
            @(negedge core_clk);
        finish_run();
    endtask

    // Check that the case has gaps inside a block and a pause after a packet header
    task automatic check_inner_gaps();
        integer inner;
        inner = 0;
        for (integer frame = 0; frame < case_timer_frames; frame++)
            if (timer_input[frame] < 0 && frame % 32 != 0 && frame % 32 != 31)
                inner = inner + 1;
        $display("bench: %0d gap frames inside blocks, %0d held after a configuration header",
                 inner, header_holds);
        if (inner == 0)
            error("the case has no gap frame between the first and last frame of a block");
        if (header_holds == 0)
            error("the case holds no beat right after a configuration header");
    endtask

    // Queue a configuration packet for the next frame boundary of the generated stream
    task automatic queue_packet(input logic [31:0] enables, input logic [14:0] threshold, input bit hold);
        insert_beat[0] = {16'hC3D2, 16'h0002, ~{16'hC3D2, 16'h0002}};
        insert_beat[1] = {13'd0, threshold, 4'd4, enables};
        insert_beat[2] = 64'd0;
        insert_count = 3;
        insert_next = 0;
        insert_hold_at = 2;
        insert_holding = hold;
    endtask

    // Generated stream slower than the core, with every beam enabled at T 0
    task automatic run_slow_input();
        // Five blocks reach one with both ends taken at every stream phase, at 115 and 130 MHz
        localparam integer JUDGED_BLOCKS = 5;
        integer block_gaps;
        integer taken_ends;
        integer taken_edges;
        bit     first_gap;
        bit     last_gap;
        source_spacing = 3;

        // Allow blocks 0 to 5 and frame 192, 2 frames to stop the source, 3 to wait
        // and 45 to drain the output, with 8 frames for the start and margin
        watchdog_cycles = (32 * (JUDGED_BLOCKS + 1) + 1 + 2 + 3 + 45 + 8) * 128;
        initial_reset();

        // Enable every beam from block 1 on, which leaves only the gap frames to keep blocks unflagged
        wait_taken(2);
        queue_packet(32'hFFFF_FFFF, 15'd0, 0);
        while (insert_next < insert_count)
            @(negedge core_clk);
        note($sformatf("packet enabling every beam with T 0 accepted in timer frame %0d", timer_frames - 1));
        if (timer_frames - 1 > 28)
            error($sformatf("the packet was accepted in timer frame %0d, too late for block 1", timer_frames - 1));

        // Run until the gap flags of the last judged block are known
        while (timer_frames <= 32 * (JUDGED_BLOCKS + 1))
            @(negedge core_clk);
        if (gaps_seen < 2)
            error($sformatf("only %0d gap frames with the slow input", gaps_seen));
        note($sformatf("%0d frames taken, %0d gap frames", taken_frames, gaps_seen));

        // Check the judged blocks
        // One must end on a taken frame and one must have both ends taken, because a core
        // that judged a block by those frames alone would flag every beam there.
        taken_ends = 0;
        taken_edges = 0;
        for (integer block = 1; block <= JUDGED_BLOCKS; block++) begin
            block_gaps = 0;
            for (integer frame = 32 * block; frame < 32 * block + 32; frame++)
                block_gaps = block_gaps + timer_gap[frame];
            first_gap = timer_gap[32 * block];
            last_gap = timer_gap[32 * block + 31];
            note($sformatf("block %0d has %0d gap frames, its first frame is %s, its last frame is %s",
                           block, block_gaps, first_gap ? "a gap" : "taken", last_gap ? "a gap" : "taken"));
            if (block_gaps == 0)
                error($sformatf("block %0d has no gap frame at the slow input rate", block));
            if (!last_gap)
                taken_ends = taken_ends + 1;
            if (!first_gap && !last_gap)
                taken_edges = taken_edges + 1;
        end
        if (taken_ends == 0)
            error("no enabled block ends on a taken frame, so the run cannot show a partial completeness rule");
        if (taken_edges == 0)
            error({"no enabled block has both its first and last frame taken, ",
                   "so the run cannot show a core that judges a block by its edges"});
        drain_and_finish();
    endtask

    // Switch from a played case to the generated stream
    task automatic start_generated_source();
        case_mode = 0;
        source_serial = 0;
        source_position = 0;
        source_idle = 0;
        source_stopped = 0;
        last_full_serial = -1;
        last_full_beat = accepted_beats;
    endtask

    // Gap frames held into a case, then a generated stream with a pause and a long stop
    task automatic run_stop_input();
        integer gaps_before;
        integer stop_frame;

        // Play the gap case with the input held for each gap frame
        case_name = "gap_frame";
        case_mode = 1;
        load_case();
        if (stop_requested)
            finish_run();
        watchdog_cycles = (expect_beats / 32 + 64) * 128 + 60000;
        initial_reset();
        while (!run_done)
            @(negedge core_clk);
        if (hold_next != hold_count)
            error($sformatf("only %0d of %0d holds of the case were released", hold_next, hold_count));
        note($sformatf("case %s done with %0d gap frames, core reset for the generated stream",
                       case_name, gaps_seen));

        // Restart the core on the generated stream
        wait_timer_frame();
        core_wait(slot_cycles / 2);
        fork
            pulse_resets(1, 1, 0, 0);
            begin
                wait (core_rst_n === 1'b0);
                start_generated_source();
            end
        join
        wait_taken(4);

        // Pause mid-frame in steady traffic
        pause_position = 18;
        pause_cycles = 70;
        note("pause of 70 link cycles in the next frame");
        wait_taken(4);

        // Stop at a frame boundary
        stop_at_boundary = 1;
        while (!source_stopped)
            @(negedge core_clk);
        gaps_before = gaps_seen;
        stop_frame = timer_frames;
        note($sformatf("input stopped after serial %0d", last_full_serial));
        while (timer_frames < stop_frame + 8)
            @(negedge core_clk);
        if (gaps_seen - gaps_before < 5)
            error($sformatf("only %0d gap frames during a stop of 8 timer frames", gaps_seen - gaps_before));

        // Resume a quarter frame into a timer frame, with a pause in the first frame
        wait_timer_frame();
        core_wait(frame_cycles / 4);
        expect_gap_frame = timer_frames;
        expect_serial_frame = timer_frames + 1;
        expect_serial_value = source_serial;
        pause_position = 19;
        pause_cycles = 70;
        source_stopped = 0;
        note($sformatf("input resumed with serial %0d, paused mid-frame, expected in timer frame %0d",
                       source_serial, expect_serial_frame));
        wait_taken(4);
        drain_and_finish();
    endtask

    // Core reset alone at every slot phase
    task automatic run_reset_core();
        watchdog_cycles = 80000;
        initial_reset();
        for (integer phase = 0; phase < 8; phase++) begin
            while (out_frames_done < 2)
                @(negedge core_clk);
            wait_timer_frame();
            core_wait(phase * slot_cycles + slot_cycles / 2);
            note($sformatf("core reset in slot %0d", phase));
            pulse_resets(1, 1, 0, 0);
        end
        wait_relock();
        wait_taken(4);
        drain_and_finish();
    endtask

    // Link reset alone at every slot phase, then one inside a packet
    task automatic run_reset_link();
        integer gaps_before;
        integer block_start;
        integer block_gaps;
        watchdog_cycles = 60000;
        initial_reset();
        while (out_frames_done < 1)
            @(negedge core_clk);
        for (integer phase = 0; phase < 8; phase++) begin
            wait_timer_frame();
            core_wait(phase * slot_cycles + slot_cycles / 2);
            note($sformatf("link reset in slot %0d", phase));
            gaps_before = gaps_seen;
            pulse_resets(0, 0, 1, 0);
            wait_relock();
            note($sformatf("%0d gap frames after the link reset", gaps_seen - gaps_before));
        end

        // Send a packet that enables every beam with T 0, and hold its second payload beat
        queue_packet(32'hFFFF_FFFF, 15'd0, 1);
        note("packet enabling every beam with T 0, held after its first payload beat");
        while (insert_next < 2)
            @(negedge core_clk);

        // Wait for a gap frame, so the frame FIFO is empty and the decoder has read both beats
        gaps_before = gaps_seen;
        while (gaps_seen == gaps_before)
            @(negedge core_clk);
        if (stat_locked !== 1'b1)
            error("the decoder is not locked while the packet is in progress");

        // Cut the packet, and offer its last beat first after the reset
        note("link reset inside the packet");
        fork
            pulse_resets(0, 0, 1, 0);
            begin
                wait (link_rst_n === 1'b0);
                insert_holding = 0;
            end
        join
        wait_relock();
        if (insert_next != insert_count)
            error("the last payload beat was not accepted after the link reset");

        // Run one whole block after the lock, which the cut packet must not flag
        while (timer_frames % 32 != 1)
            @(negedge core_clk);
        block_start = timer_frames - 1;
        while (timer_frames < block_start + 33)
            @(negedge core_clk);
        block_gaps = 0;
        for (integer frame = block_start; frame < block_start + 32; frame++)
            block_gaps = block_gaps + timer_gap[frame];
        if (block_gaps != 0)
            error($sformatf("the block from timer frame %0d has %0d gap frames, so it cannot show the cut packet",
                            block_start, block_gaps));
        else
            note($sformatf("timer frames %0d to %0d form a whole block after the cut packet",
                           block_start, block_start + 31));
        drain_and_finish();
    endtask

    // Both resets, together and overlapping, swept over link and core cycles
    task automatic run_reset_both();
        integer kind;
        integer shift;
        watchdog_cycles = 40000;
        initial_reset();
        wait_taken(2);
        for (integer step = 0; step < 13; step++) begin
            kind = step % 3;

            // Place the first assertion in a beat transfer or after a frame start
            if (step < 5) begin
                shift = step - 1;
                @(negedge link_clk);
                while (!(in_valid && in_ready === 1'b1))
                    @(negedge link_clk);
                repeat (shift + 1) @(negedge link_clk);
                note($sformatf("reset step %0d, kind %0d, %0d link cycles after a transfer",
                               step, kind, shift));
            end else begin
                shift = step - 5;
                wait_timer_frame();
                core_wait(shift);
                note($sformatf("reset step %0d, kind %0d, %0d core cycles after a frame start",
                               step, kind, shift));
            end
            if (kind == 0)
                pulse_resets(1, 1, 1, 0);
            else
                pulse_resets(kind == 1, 1, 1, reset_ps / 2);
            wait_relock();
            core_wait(random_below(frame_cycles));
        end
        run_test_mode_resets();
        wait_taken(4);
        drain_and_finish();
    endtask

    // Wait for lock after a reset in test_mode, and name the fault if none comes
    // Two headers arrive within 74 beats at full link rate, so 8 frames leave a
    // wide margin for the FIFO and the decoder.
    task automatic wait_test_mode_lock(input string what);
        integer start;
        start = core_cycle;
        while (!(core_rst_n && stat_locked === 1'b1) && core_cycle < start + 8 * frame_cycles)
            @(negedge core_clk);
        if (stat_locked !== 1'b1) begin
            error($sformatf("no lock within 8 frames after %s in test_mode, in_ready %b",
                            what, in_ready));
            stop_requested = 1;
        end
        wait_relock();
    endtask

    // Take every reset from its pin in test_mode, with scan_en low
    task automatic run_test_mode_resets();
        // Raise test_mode while both resets are asserted
        wait_timer_frame();
        core_wait(random_below(frame_cycles));
        note("both resets with test_mode raised while they are asserted");
        fork
            pulse_resets(1, 1, 1, 0);
            begin
                wait (core_rst_n === 1'b0);
                #(reset_ps / 2000.0);
                test_mode = 1'b1;
            end
        join

        // Check that traffic flows after the release from the pins
        wait_test_mode_lock("both resets");
        while (out_frames_done < 2)
            @(negedge core_clk);
        note("output flows in test_mode");

        // Assert each reset alone
        wait_timer_frame();
        core_wait(random_below(frame_cycles));
        note("core reset alone in test_mode");
        pulse_resets(1, 1, 0, 0);
        wait_test_mode_lock("the core reset");
        wait_timer_frame();
        core_wait(random_below(frame_cycles));
        note("link reset alone in test_mode");
        pulse_resets(0, 0, 1, 0);
        wait_test_mode_lock("the link reset");

        // Return to func with both resets released for several frames
        @(negedge core_clk);
        test_mode = 1'b0;
        note("test_mode lowered");
    endtask

    initial begin
        // Drive every input from time 0
        core_clk = 1'b0;
        link_clk = 1'b0;
        core_rst_n = 1'b0;
        link_rst_n = 1'b0;
        in_valid = 1'b0;
        in_data = 64'd0;
        out_ready = 1'b1;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 21'd0;

        // Clear the bench state
        core_cycle = 0;
        link_cycle = 0;
        errors = 0;
        reporting = 0;
        finishing = 0;
        clocks_on = 1;
        stop_requested = 0;
        judge_core_from = 3;
        judge_link_from = 3;
        core_first_after_reset = 0;
        link_first_after_reset = 0;
        case_mode = 0;
        hold_mode = 0;
        holds_active = 0;
        hold_left = 0;
        run_left = 0;
        burst_left = 400;
        quiet_left = 0;
        exact_checks = 0;
        stream_beats = 0;
        expect_beats = 0;
        case_frames = 0;
        source_index = 0;
        source_serial = 0;
        source_position = 0;
        source_spacing = 0;
        source_idle = 0;
        source_stopped = 0;
        stop_at_boundary = 0;
        pause_position = 0;
        pause_cycles = 0;
        accepted_beats = 0;
        last_full_serial = -1;
        last_full_beat = 0;
        await_header = 1;
        await_for_core = 1;
        await_event = 0;
        insert_count = 0;
        insert_next = 0;
        insert_hold_at = 0;
        insert_holding = 0;
        offering_insert = 0;
        case_timer_frames = 0;
        hold_count = 0;
        hold_next = 0;
        hold_reached = -1;
        header_holds = 0;
        named_holds = 0;
        frame_cycles = 0;
        slot_cycles = 0;
        output_frames = 0;
        lanes = 0;
        case_beats = 0;
        low_count = 0;
        latency_ref = -1;
        exit_ref = -1;
        last_output_serial = -1;
        run_done = 0;
        link_reset_cycle = 0;
        link_reset_on = 0;
        expect_gap_frame = -1;
        expect_serial_frame = -1;
        expect_serial_value = -1;
        expect_seen = 0;
        rate_first_cycle = 0;
        rate_first_frame = -1;
        rate_last_cycle = 0;
        rate_last_frame = -1;
        echo_beats = 0;
        suppression_bound = 0.0;
        max_timer_hold = 0;
        for (integer entry = 0; entry < 1024; entry++) begin
            project_in_real[entry] = 0.0;
            project_in_imag[entry] = 0.0;
            project_out_real[entry] = 0.0;
            project_out_imag[entry] = 0.0;
            project_used[entry] = 0;
        end
        for (integer block = 0; block < 32; block++)
            reference_aux[block] = -1;
        clear_epoch();

        // Read the run's plusargs
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 8.695;
        random_state = 32'h9E3779B9 ^ seed;
        if (random_state == 32'd0)
            random_state = 32'h1;
        void'(random_below(2));

        // Set the clocks and the minimum reset length
        core_ps = $rtoi(period_ns * 1000.0 + 0.5);
        core_high_ps = core_ps / 2;
        link_phase_ps = test_name == "reset_both" ? 100 + random_below(LINK_PS - 200) : 3300;
        reset_ps = 8 * (core_ps > LINK_PS ? core_ps : LINK_PS);
        first_number = test_name == "reset_both" ? random_below(65536) : 16'h0100;
        source_position = test_name == "reset_both" ? random_below(37) : 0;
        $display("bench: test %s, seed %0d, core_clk %0d ps, link_clk %0d ps, link phase %0d ps, reset %0d ps",
                 test_name, seed, core_ps, LINK_PS, link_phase_ps, reset_ps);
        watchdog_cycles = 20000;

        fork
            core_clock();
            link_clock();
        join_none

        case (test_name)
            "workload", "leak90", "echo_range", "first_block", "config", "lookalike", "gap_middle": begin
                case_name = test_name;
                run_case();
            end
            "out_hold": begin
                hold_mode = 1;
                case_name = "workload";
                run_case();
            end
            "slow_input":
                run_slow_input();
            "stop_input":
                run_stop_input();
            "reset_core":
                run_reset_core();
            "reset_link":
                run_reset_link();
            "reset_both":
                run_reset_both();
            default: begin
                error({"unknown test ", test_name});
                finish_run();
            end
        endcase
    end

endmodule
