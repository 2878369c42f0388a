// ===========================================================================
// handoff_equivalence_tb.sv  Handoff unit against its previous version
// ===========================================================================

`timescale 1ns/1ps

module handoff_equivalence_tb;

    localparam int HOST_BEATS = 68;
    localparam int FB_BEATS   = 144;
    localparam int REPORTED   = 10;

    // Copy modes
    localparam int COPY_PASS   = 0;
    localparam int COPY_HALVES = 1;

    // Ready modes
    localparam int READY_HIGH   = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_TOGGLE = 2;
    localparam int READY_HOLD   = 3;
    localparam int READY_STALLS = 4;

    // Job states
    localparam int JOB_GAP   = 0;
    localparam int JOB_COPY  = 1;
    localparam int JOB_DRAIN = 2;

    // ========================================================================
    // Settings and random source
    // ========================================================================

    int unsigned seed;
    int          cycles;
    bit [31:0]   random_state;

    function automatic bit [31:0] next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int below(input int n);
        return int'(next_random() % n);
    endfunction

    function automatic logic [63:0] random_half();
        return {next_random(), next_random()};
    endfunction

    // ========================================================================
    // Clock and branch gates
    // ========================================================================

    // Each unit runs on its own latch gate driven by its own enable, as
    // u_gate_handoff does in bfd_top, so an output that relies on a clock
    // edge while the branch is stopped shows up as a difference.
    reg clk = 1'b0;
    always #5 clk = ~clk;

    wire previous_clock_enable;
    wire current_clock_enable;
    reg  previous_gate_open;
    reg  current_gate_open;

    always @(clk or previous_clock_enable) begin
        if (!clk) previous_gate_open = previous_clock_enable;
    end

    always @(clk or current_clock_enable) begin
        if (!clk) current_gate_open = current_clock_enable;
    end

    wire previous_clk = clk & previous_gate_open;
    wire current_clk  = clk & current_gate_open;

    // ========================================================================
    // Inputs shared by both units
    // ========================================================================

    reg          core_reset = 1'b1;
    reg          copy_start = 1'b0;
    reg          copy_read = 1'b0;
    reg  [7:0]   copy_word = 8'd0;
    reg          copy_low = 1'b0;
    reg          copy_high = 1'b0;
    reg          copy_history = 1'b0;
    reg          copy_write = 1'b0;
    reg          copy_first = 1'b0;
    reg          copy_last = 1'b0;
    reg  [31:0]  copy_status = 32'd0;
    reg  [63:0]  dec0_read_data;
    reg  [63:0]  dec1_read_data;
    reg  [63:0]  his0_read_data;
    reg  [63:0]  his1_read_data;
    reg          host_ready = 1'b0;
    reg          fb_ready = 1'b0;

    // ========================================================================
    // Units and their buffers
    // ========================================================================

    wire         previous_hb_ce;
    wire         previous_hb_we;
    wire [7:0]   previous_hb_addr;
    wire [127:0] previous_hb_wdata;
    wire [127:0] previous_hb_rdata;
    wire         previous_host_valid;
    wire [127:0] previous_host_data;
    wire         previous_host_last;
    wire [31:0]  previous_host_status;
    wire         previous_fb_valid;
    wire [127:0] previous_fb_data;
    wire         previous_fb_last;
    wire [31:0]  previous_fb_status;
    wire         previous_handoff_empty;

    wire         current_hb_ce;
    wire         current_hb_we;
    wire [7:0]   current_hb_addr;
    wire [127:0] current_hb_wdata;
    wire [127:0] current_hb_rdata;
    wire         current_host_valid;
    wire [127:0] current_host_data;
    wire         current_host_last;
    wire [31:0]  current_host_status;
    wire         current_fb_valid;
    wire [127:0] current_fb_data;
    wire         current_fb_last;
    wire [31:0]  current_fb_status;
    wire         current_handoff_empty;

    bfd_handoff_previous u_previous (
        .clk                  (previous_clk),
        .core_reset           (core_reset),
        .copy_start           (copy_start),
        .copy_read            (copy_read),
        .copy_word            (copy_word),
        .copy_low             (copy_low),
        .copy_high            (copy_high),
        .copy_history         (copy_history),
        .copy_write           (copy_write),
        .copy_first           (copy_first),
        .copy_last            (copy_last),
        .copy_status          (copy_status),
        .dec0_read_data       (dec0_read_data),
        .dec1_read_data       (dec1_read_data),
        .his0_read_data       (his0_read_data),
        .his1_read_data       (his1_read_data),
        .hb_ce                (previous_hb_ce),
        .hb_we                (previous_hb_we),
        .hb_addr              (previous_hb_addr),
        .hb_wdata             (previous_hb_wdata),
        .hb_rdata             (previous_hb_rdata),
        .host_valid           (previous_host_valid),
        .host_ready           (host_ready),
        .host_data            (previous_host_data),
        .host_last            (previous_host_last),
        .host_status          (previous_host_status),
        .fb_valid             (previous_fb_valid),
        .fb_ready             (fb_ready),
        .fb_data              (previous_fb_data),
        .fb_last              (previous_fb_last),
        .fb_status            (previous_fb_status),
        .handoff_empty        (previous_handoff_empty),
        .handoff_clock_enable (previous_clock_enable)
    );

    fakeram_256x128 u_previous_hb (
        .clk     (previous_clk),
        .ce_in   (previous_hb_ce),
        .we_in   (previous_hb_we),
        .addr_in (previous_hb_addr),
        .wd_in   (previous_hb_wdata),
        .rd_out  (previous_hb_rdata)
    );

    bfd_handoff u_current (
        .clk                  (current_clk),
        .core_reset           (core_reset),
        .copy_start           (copy_start),
        .copy_read            (copy_read),
        .copy_word            (copy_word),
        .copy_low             (copy_low),
        .copy_high            (copy_high),
        .copy_history         (copy_history),
        .copy_write           (copy_write),
        .copy_first           (copy_first),
        .copy_last            (copy_last),
        .copy_status          (copy_status),
        .dec0_read_data       (dec0_read_data),
        .dec1_read_data       (dec1_read_data),
        .his0_read_data       (his0_read_data),
        .his1_read_data       (his1_read_data),
        .hb_ce                (current_hb_ce),
        .hb_we                (current_hb_we),
        .hb_addr              (current_hb_addr),
        .hb_wdata             (current_hb_wdata),
        .hb_rdata             (current_hb_rdata),
        .host_valid           (current_host_valid),
        .host_ready           (host_ready),
        .host_data            (current_host_data),
        .host_last            (current_host_last),
        .host_status          (current_host_status),
        .fb_valid             (current_fb_valid),
        .fb_ready             (fb_ready),
        .fb_data              (current_fb_data),
        .fb_last              (current_fb_last),
        .fb_status            (current_fb_status),
        .handoff_empty        (current_handoff_empty),
        .handoff_clock_enable (current_clock_enable)
    );

    fakeram_256x128 u_current_hb (
        .clk     (current_clk),
        .ce_in   (current_hb_ce),
        .we_in   (current_hb_we),
        .addr_in (current_hb_addr),
        .wd_in   (current_hb_wdata),
        .rd_out  (current_hb_rdata)
    );

    // ========================================================================
    // Job plan
    // ========================================================================

    // A job is one codeword from copy start to its last beat. The directed
    // jobs come first and random jobs follow until the cycle budget is spent.
    int job_fallback;
    int job_mode;
    int job_gap;
    int job_ready_mode;
    int job_ready_percent;
    int job_hold_beat;
    int job_hold_length;
    int job_reset_beat;
    int job_reset_cycle;
    int job_reset_length;
    bit [31:0] job_status;

    int directed_index;
    int directed_total;

    task automatic plan_defaults(input int fallback);
        job_fallback      = fallback;
        // The iteration-1 slots at 128 lanes drive the same inputs as a pass
        job_mode          = fallback ? COPY_PASS : (below(3) == 2 ? COPY_HALVES : COPY_PASS);
        job_gap           = 0;
        job_ready_mode    = READY_HIGH;
        job_ready_percent = 50;
        job_hold_beat     = 0;
        job_hold_length   = 0;
        job_reset_beat    = -1;
        job_reset_cycle   = -1;
        job_reset_length  = 1 + below(3);
        job_status        = next_random();
        job_status[1:0]   = fallback ? 2'd1 + below(3) : 2'd0;
    endtask

    // Directed jobs, by group
    //   0-47    stalls with both entries and the skid full, each port
    //   48-59   ready low in the cycle of the last beat
    //   60-99   core resets in mid-drain or mid-copy, then a full-rate job
    //   100-131 port swaps without a gap
    localparam int HOLD_JOBS  = 48;
    localparam int LAST_JOBS  = 12;
    localparam int RESET_JOBS = 40;
    localparam int SWAP_JOBS  = 32;

    int hold_beats [6]   = '{0, 1, 2, 30, -2, -1};
    int hold_lengths [4] = '{3, 4, 8, 20};
    int reset_beats [5]  = '{0, 1, 27, -2, -1};

    task automatic plan_directed(input int index);
        int beats;
        if (index < HOLD_JOBS) begin
            plan_defaults(index % 2);
            beats = job_fallback ? FB_BEATS : HOST_BEATS;
            job_ready_mode  = READY_HOLD;
            job_hold_beat   = hold_beats[(index / 2) % 6];
            job_hold_length = hold_lengths[index / 12];
            if (job_hold_beat < 0) job_hold_beat = beats + job_hold_beat;
        end else if (index < HOLD_JOBS + LAST_JOBS) begin
            plan_defaults(index % 2);
            beats = job_fallback ? FB_BEATS : HOST_BEATS;
            job_ready_mode  = READY_HOLD;
            job_hold_beat   = beats - 1;
            job_hold_length = 1 + (index - HOLD_JOBS) / 2;
        end else if (index < HOLD_JOBS + LAST_JOBS + RESET_JOBS) begin
            if (index % 2 == 0) begin
                plan_defaults(((index - HOLD_JOBS - LAST_JOBS) / 2) % 2);
                beats = job_fallback ? FB_BEATS : HOST_BEATS;
                job_ready_mode = ((index - HOLD_JOBS - LAST_JOBS) / 4) % 2 ? READY_RANDOM : READY_HIGH;
                if ((index - HOLD_JOBS - LAST_JOBS) / 2 < 10) begin
                    job_reset_beat = reset_beats[((index - HOLD_JOBS - LAST_JOBS) / 4) % 5];
                    if (job_reset_beat < 0) job_reset_beat = beats + job_reset_beat;
                end else begin
                    job_reset_cycle = below(beats + 8);
                end
            end else begin
                plan_defaults(below(2));
            end
        end else begin
            plan_defaults((index / 2) % 2);
            job_ready_mode = (index / 4) % 3;
        end
    endtask

    task automatic plan_random();
        plan_defaults(below(3) == 0);
        case (below(4))
            0: job_gap = 0;
            1: job_gap = 1 + below(4);
            2: job_gap = 5 + below(30);
            default: job_gap = below(3);
        endcase
        job_ready_mode    = below(5);
        job_ready_percent = below(4) == 0 ? 10 : 20 + below(81);
        job_hold_beat     = below(job_fallback ? FB_BEATS : HOST_BEATS);
        job_hold_length   = 1 + below(below(4) == 0 ? 60 : 6);
        if (below(10) == 0) begin
            if (below(2) == 0) job_reset_beat = below(job_fallback ? FB_BEATS : HOST_BEATS);
            else job_reset_cycle = below((job_fallback ? FB_BEATS : 2 * HOST_BEATS) + 10);
        end
    endtask

    task automatic plan_next();
        if (directed_index < directed_total) begin
            plan_directed(directed_index);
            directed_index++;
        end else begin
            plan_random();
        end
    endtask

    // ========================================================================
    // Stimulus and checks
    // ========================================================================

    int cycle;
    int differences;
    int errors;
    bit comparing;

    int job_state;
    int job_gap_left;
    int copy_index;
    int copy_cycles;
    int since_start;
    int beats_taken;
    int job_beats;
    bit job_checked;
    bit job_reset_done;
    int hold_left;
    bit hold_started;
    int first_valid_cycle;

    int reset_left;
    bit reset_previous;
    bit read_previous;
    bit low_previous;
    bit high_previous;
    bit history_previous;
    bit write_previous;
    bit [7:0] word_previous;

    logic [127:0] copy_mirror;
    logic [127:0] expected_word [256];

    // Port state of the cycle before, for the stall check
    bit           held_valid [2];
    logic [127:0] held_data [2];
    logic         held_last [2];
    logic [31:0]  held_status [2];

    // Coverage
    int host_jobs_done;
    int fb_jobs_done;
    int beats_total;
    int full_cycles;
    int full_release;
    int last_drops;
    int drain_resets;
    int copy_resets;
    int swaps;
    int full_rate_jobs;
    int last_done_port;
    int last_done_cycle;

    task automatic error(input string message);
        errors++;
        if (errors <= REPORTED) $display("ERROR cycle %0d: %s", cycle, message);
    endtask

    task automatic compare(input string name, input logic [127:0] previous_value,
                           input logic [127:0] current_value, input bit known_only);
        if (known_only && $isunknown(previous_value)) return;
        if (previous_value !== current_value) begin
            differences++;
            if (differences <= REPORTED)
                $display("DIFFERENCE cycle %0d %s: previous %h current %h", cycle, name,
                         previous_value, current_value);
        end
    endtask

    task automatic compare_all();
        compare("host_valid", previous_host_valid, current_host_valid, 0);
        compare("host_data", previous_host_data, current_host_data, 1);
        compare("host_last", previous_host_last, current_host_last, 0);
        compare("host_status", previous_host_status, current_host_status, 0);
        compare("fb_valid", previous_fb_valid, current_fb_valid, 0);
        compare("fb_data", previous_fb_data, current_fb_data, 1);
        compare("fb_last", previous_fb_last, current_fb_last, 0);
        compare("fb_status", previous_fb_status, current_fb_status, 0);
        compare("hb_ce", previous_hb_ce, current_hb_ce, 0);
        compare("hb_we", previous_hb_we, current_hb_we, 0);
        compare("hb_addr", previous_hb_addr, current_hb_addr, 0);
        compare("hb_wdata", previous_hb_wdata, current_hb_wdata, 1);
        compare("handoff_empty", previous_handoff_empty, current_handoff_empty, 0);
        compare("handoff_clock_enable", previous_clock_enable, current_clock_enable, 0);
    endtask

    // Interface rules of section 1.1 and the beat order of the specification
    task automatic check_port(input int port, input logic valid, input logic ready,
                              input logic [127:0] data, input logic last,
                              input logic [31:0] status);
        if (valid !== 1'b1 && status !== 32'd0) error($sformatf("port %0d status %h while valid is 0", port, status));
        if (valid !== 1'b1 && last !== 1'b0) error($sformatf("port %0d last while valid is 0", port));
        if (held_valid[port]) begin
            if (valid !== 1'b1) error($sformatf("port %0d valid dropped before its transfer", port));
            else if (data !== held_data[port] || last !== held_last[port] || status !== held_status[port])
                error($sformatf("port %0d beat changed while stalled", port));
        end
        held_valid[port]  = valid === 1'b1 && ready !== 1'b1 && !core_reset;
        held_data[port]   = data;
        held_last[port]   = last;
        held_status[port] = status;

        if (valid !== 1'b1) return;
        if (job_state != JOB_DRAIN || port != job_fallback) begin
            error($sformatf("port %0d valid outside its codeword", port));
            return;
        end
        if (first_valid_cycle < 0) first_valid_cycle = cycle;
        if (ready !== 1'b1 || core_reset) return;

        if (job_checked) begin
            if (data !== expected_word[beats_taken])
                error($sformatf("port %0d beat %0d data %h, expected %h", port, beats_taken, data,
                                expected_word[beats_taken]));
            if (last !== (beats_taken == job_beats - 1))
                error($sformatf("port %0d beat %0d last %b", port, beats_taken, last));
            if (status !== job_status)
                error($sformatf("port %0d beat %0d status %h, expected %h", port, beats_taken, status, job_status));
        end
        beats_taken++;
        beats_total++;
    endtask

    task automatic drive_copy();
        bit [7:0] column;
        copy_start   = 1'b0;
        copy_read    = 1'b0;
        copy_word    = next_random();
        copy_low     = below(2);
        copy_high    = below(2);
        copy_history = below(2);
        copy_write   = below(2);
        copy_first   = below(2);
        copy_last    = below(2);
        copy_status  = next_random();

        if (job_state == JOB_GAP && !core_reset && reset_left == 0) begin
            if (job_gap_left > 0) begin
                job_gap_left--;
            end else if (current_handoff_empty) begin
                copy_start  = 1'b1;
                job_state   = JOB_COPY;
                copy_index  = 0;
                since_start = 0;
                copy_cycles = job_fallback ? FB_BEATS : (job_mode == COPY_HALVES ? 2 * HOST_BEATS : HOST_BEATS);
                if (last_done_port >= 0 && last_done_port != job_fallback && cycle - last_done_cycle <= 2)
                    swaps++;
            end
        end else if (job_state == JOB_COPY) begin
            copy_status = job_status;
            copy_read   = 1'b1;
            if (job_mode == COPY_HALVES) begin
                column       = copy_index / 2;
                copy_word    = column;
                copy_low     = copy_index % 2 == 0;
                copy_high    = copy_index % 2 == 1;
                copy_history = 1'b0;
                copy_write   = copy_index % 2 == 1;
                copy_first   = copy_index == 0;
                copy_last    = copy_index == copy_cycles - 1;
            end else begin
                copy_word    = copy_index;
                copy_low     = 1'b1;
                copy_high    = 1'b1;
                copy_history = copy_index >= 72;
                copy_write   = 1'b1;
                copy_first   = copy_index == 0;
                copy_last    = copy_index == copy_cycles - 1;
            end
            copy_index++;
            if (copy_index == copy_cycles) job_state = JOB_DRAIN;
        end

        // Garbage on the copy inputs during a reset
        if (core_reset) begin
            copy_start = below(2);
            copy_read  = below(2);
        end
    endtask

    // Working memory read data follows the read by one cycle
    task automatic drive_read_data();
        if (read_previous && !reset_previous) begin
            dec0_read_data = random_half();
            dec1_read_data = random_half();
            his0_read_data = random_half();
            his1_read_data = random_half();
            if (low_previous) copy_mirror[63:0] = history_previous ? his0_read_data : dec0_read_data;
            if (high_previous) copy_mirror[127:64] = history_previous ? his1_read_data : dec1_read_data;
            if (write_previous) expected_word[word_previous] = copy_mirror;
        end else begin
            dec0_read_data = 64'bx;
            dec1_read_data = 64'bx;
            his0_read_data = 64'bx;
            his1_read_data = 64'bx;
        end
        read_previous    = copy_read;
        low_previous     = copy_low;
        high_previous    = copy_high;
        history_previous = copy_history;
        write_previous   = copy_write;
        word_previous    = copy_word;
    endtask

    function automatic bit ready_of_job(input bit valid, input bit last);
        case (job_ready_mode)
            READY_HIGH:   return 1'b1;
            READY_RANDOM: return below(100) < job_ready_percent;
            READY_TOGGLE: return cycle % 2;
            READY_HOLD: begin
                if (!hold_started && valid && beats_taken == job_hold_beat) begin
                    hold_started = 1'b1;
                    hold_left    = job_hold_length;
                    if (last) last_drops++;
                end
                if (hold_started && hold_left > 0) begin
                    hold_left--;
                    return 1'b0;
                end
                return 1'b1;
            end
            default: begin
                if (hold_left > 0) begin
                    hold_left--;
                    return 1'b0;
                end
                if (valid && below(20) == 0) begin
                    hold_left = below(40);
                    return 1'b0;
                end
                return 1'b1;
            end
        endcase
    endfunction

    task automatic drive_ready();
        bit valid;
        bit last;
        bit ready;
        valid = job_fallback ? current_fb_valid : current_host_valid;
        last  = job_fallback ? current_fb_last : current_host_last;
        if (job_state == JOB_GAP) ready = below(2);
        else ready = ready_of_job(valid, last);
        if (job_fallback) begin
            fb_ready   = ready;
            host_ready = below(2);
        end else begin
            host_ready = ready;
            fb_ready   = below(2);
        end
    endtask

    task automatic drive_reset();
        if (reset_left > 0) begin
            reset_left--;
            core_reset = 1'b1;
            return;
        end
        core_reset = 1'b0;
        if (job_reset_done) return;
        if (job_reset_beat >= 0 && job_state == JOB_DRAIN && beats_taken == job_reset_beat &&
            (current_host_valid || current_fb_valid)) begin
            drain_resets++;
        end else if (job_reset_cycle >= 0 && job_state != JOB_GAP && since_start == job_reset_cycle) begin
            if (job_state == JOB_COPY) copy_resets++;
            else drain_resets++;
        end else if (job_state == JOB_GAP && below(20000) == 0) begin
        end else begin
            return;
        end
        job_reset_done = 1'b1;
        core_reset     = 1'b1;
        reset_left     = job_reset_length - 1;
    endtask

    task automatic start_job();
        plan_next();
        job_state         = JOB_GAP;
        job_gap_left      = job_gap;
        job_beats         = job_fallback ? FB_BEATS : HOST_BEATS;
        beats_taken       = 0;
        job_checked       = 1'b1;
        job_reset_done    = 1'b0;
        hold_left         = 0;
        hold_started      = 1'b0;
        first_valid_cycle = -1;
    endtask

    task automatic finish_job();
        if (job_checked && job_ready_mode == READY_HIGH && cycle - first_valid_cycle + 1 != job_beats)
            error($sformatf("full-rate codeword took %0d cycles for %0d beats", cycle - first_valid_cycle + 1, job_beats));
        if (job_ready_mode == READY_HIGH) full_rate_jobs++;
        if (job_fallback) fb_jobs_done++;
        else host_jobs_done++;
        last_done_port  = job_fallback;
        last_done_cycle = cycle;
        start_job();
    endtask

    always @(negedge clk) begin
        cycle++;
        if (job_state != JOB_GAP) since_start++;

        drive_reset();
        if (core_reset && job_state != JOB_GAP) begin
            job_checked = 1'b0;
        end
        drive_copy();
        drive_read_data();
        drive_ready();

        #1;
        if (comparing) begin
            compare_all();
            check_port(0, current_host_valid, host_ready, current_host_data, current_host_last, current_host_status);
            check_port(1, current_fb_valid, fb_ready, current_fb_data, current_fb_last, current_fb_status);
            if (current_host_valid && current_fb_valid) error("both valid outputs are 1");
            if (u_current.out_count == 2'd2 && u_current.skid_full) begin
                full_cycles++;
                if ((job_fallback ? fb_ready : host_ready) && !core_reset) full_release++;
            end
        end

        // A job ends with its last beat or with a reset
        if (job_state == JOB_DRAIN && beats_taken == job_beats) begin
            finish_job();
        end else if (core_reset && job_state != JOB_GAP) begin
            start_job();
        end

        reset_previous = core_reset;
        if (core_reset) comparing = 1'b1;
        if (cycle >= cycles) report();
    end

    task automatic report();
        if (differences == 0 && errors == 0)
            $display("PASS seed %0d: %0d cycles, %0d codewords (host %0d, fallback %0d), %0d beats, %0d differences",
                     seed, cycle, host_jobs_done + fb_jobs_done, host_jobs_done, fb_jobs_done, beats_total, differences);
        else
            $display("FAIL seed %0d: %0d cycles, %0d differences, %0d errors", seed, cycle, differences, errors);
        $display("cover: %0d directed jobs, %0d full-rate codewords, %0d cycles with both entries and the skid full (%0d with ready), %0d ready drops at a last beat, %0d resets in mid-drain, %0d in mid-copy, %0d port swaps without a gap",
                 directed_index, full_rate_jobs, full_cycles, full_release, last_drops, drain_resets, copy_resets, swaps);
        $finish;
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
        random_state   = 32'h9e37_79b9 ^ (seed * 32'h0101_0101);
        if (random_state == 0) random_state = 1;
        directed_total = HOLD_JOBS + LAST_JOBS + RESET_JOBS + SWAP_JOBS;
        last_done_port = -1;
        held_valid     = '{0, 0};
        reset_left     = 2;
        start_job();
    end

endmodule
