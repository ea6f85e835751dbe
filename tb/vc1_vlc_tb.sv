`timescale 1ns/1ps
// Self-checking bench of vc1_vlc: replays a case from tests/cases/ and checks every f_ word
module vc1_vlc_tb;

  localparam int IN_MAX = 65536;
  localparam int EXP_MAX = 65536;
  localparam int PIC_MAX = 1024;
  localparam int CTL_MAX = 64;
  localparam int RX_MAX = 65536;
  localparam int PHASES = 16;
  localparam int FAB_EVENTS = 8;
  localparam int MEASURES = 10;
  localparam int GAPS = 32;
  // words a fab reset can lose: the crossing buffer's 32 and the f_ register
  localparam int FAB_RESET_WORDS = 33;
  localparam int ERRORS_SHOWN = 12;
  localparam int PROGRESS_CYCLES = 150000;
  // longest wait of a presented beat out of order
  localparam int BROKEN_WAIT_CYCLES = 5000;
  localparam real RESET_NS = 10.0;
  localparam real FAB_PERIOD_NS = 1.25;
  localparam real FAB_OFFSET_NS = 0.3;

  // control event kinds and reset trigger modes
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_SLOW = 9;
  localparam int CORE_RESET = 3;
  localparam int FAB_RESET = 4;
  localparam int BOTH_RESET = 5;
  localparam int MEASURE = 6;
  localparam int WATCHDOG = 7;
  localparam int AFTER_TAKEN = 0;
  localparam int IN_HANDSHAKE = 1;
  localparam int WHEN_STALLED = 2;

  // worst-case macroblock bound of mb_cycles
  localparam int MB_CYCLES_LIMIT = 224;

  // ports
  logic         core_clk;
  logic         fab_clk;
  logic         scan_clk;
  logic         core_rst_n;
  logic         fab_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  logic [127:0] q_tdata;
  logic [3:0]   q_tuser;
  logic         q_tlast;
  logic         q_tvalid;
  wire          q_tready;
  wire  [63:0]  f_tdata;
  wire  [7:0]   f_tkeep;
  wire  [1:0]   f_tdest;
  wire          f_tlast;
  wire          f_tvalid;
  logic         f_tready;

  vc1_vlc dut (
    .core_clk   (core_clk),
    .fab_clk    (fab_clk),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .fab_rst_n  (fab_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .q_tdata    (q_tdata),
    .q_tuser    (q_tuser),
    .q_tlast    (q_tlast),
    .q_tvalid   (q_tvalid),
    .q_tready   (q_tready),
    .f_tdata    (f_tdata),
    .f_tkeep    (f_tkeep),
    .f_tdest    (f_tdest),
    .f_tlast    (f_tlast),
    .f_tvalid   (f_tvalid),
    .f_tready   (f_tready)
  );

  // case files
  logic [159:0] in_mem [IN_MAX];
  logic [79:0]  exp_mem [EXP_MAX];
  logic [63:0]  pic_mem [PIC_MAX];
  logic [63:0]  ctl_mem [CTL_MAX];

  string test_name;
  int    n_in;
  int    n_phases;
  int    phase_start [PHASES];
  bit    phase_free [PHASES];
  bit    phase_tail [PHASES];
  int    phase_begin [PHASES];
  int    exp_base [PHASES][3];
  int    exp_len [PHASES][3];
  int    pic_base [PHASES];
  int    pic_count [PHASES];
  int    n_ctl;
  int    ev_kind [CTL_MAX];
  int    ev_rec [CTL_MAX];
  int    ev_a [CTL_MAX];
  int    ev_b [CTL_MAX];
  logic [63:0] final_status;
  real   watchdog_us;

  // received words in arrival order
  logic [63:0] rx_data [RX_MAX];
  logic [7:0]  rx_keep [RX_MAX];
  logic        rx_last [RX_MAX];
  logic [1:0]  rx_dest [RX_MAX];
  int          rx_time [RX_MAX];
  int          n_rx;

  // state shared by the processes
  int    core_cycle;
  int    fab_cycle;
  int    n_err;
  string first_error;
  bit    started;
  bit    in_done;
  bit    done_seen;
  int    done_cycle;
  int    q_taken;
  int    mb_taken;
  int    last_progress;

  int    core_resets;
  bit    core_in_reset;
  // clock edges since a reset edge; an edge at the same instant counts for the release only
  int    core_since_assert;
  int    core_since_release;
  real   core_assert_time;
  real   core_release_time;
  real   core_edge_time;
  bit    phase_switched;
  bit    expect_rise;
  bit    fab_in_reset;
  int    fab_since_assert;
  int    fab_since_release;
  real   fab_assert_time;
  real   fab_release_time;
  real   fab_edge_time;
  int    fab_forced_high;
  int    n_fab_events;
  int    fab_event_time [FAB_EVENTS];
  int    fab_event_words [FAB_EVENTS];
  int    stall_armed;

  int    ready_pct;
  int    ready_burst;
  int    ready_left;
  bit    ready_state;
  int    low_request;
  int    low_left;
  bit    low_active;
  int    low_until;
  int    gaps_ended;
  int    q_low_cycles;
  logic [31:0] lfsr;

  // slow fabric: f_tready low until q_tready has been low slow_hold core cycles, then
  // high one fab cycle in slow_period until slow_words words are taken
  int    slow_state;
  int    slow_hold;
  int    slow_period;
  int    slow_words;
  int    slow_phase;
  int    q_low_run;

  int    measure_state [MEASURES];
  int    measure_n [MEASURES];
  int    measure_start_mb [MEASURES];
  int    measure_start_cycle [MEASURES];
  int    measure_cycles [MEASURES];
  int    measure_limit [MEASURES];
  int    measure_gap [MEASURES];
  bit    measure_figure [MEASURES];
  int    n_measure;
  bit    mb_trace;

  // core-side presentation
  int    rec;
  bit    core_running;
  int    phase;
  int    sub;
  int    gap_left;
  int    held_cycles;

  task automatic fail(input string message);
    if (n_err == 0)
      first_error = message;
    if (n_err < ERRORS_SHOWN)
      $display("ERROR %0.1f ns: %s", $realtime, message);
    n_err++;
  endtask

  function automatic logic [31:0] next_random();
    lfsr = lfsr ^ (lfsr << 13);
    lfsr = lfsr ^ (lfsr >> 17);
    lfsr = lfsr ^ (lfsr << 5);
    return lfsr;
  endfunction

  // loading

  task automatic load_case();
    string path;
    int p;
    int t;
    int k;
    logic [79:0] e;
    for (k = 0; k < IN_MAX; k++)
      in_mem[k] = '0;
    for (k = 0; k < EXP_MAX; k++)
      exp_mem[k] = '0;
    for (k = 0; k < PIC_MAX; k++)
      pic_mem[k] = '0;
    for (k = 0; k < CTL_MAX; k++)
      ctl_mem[k] = '0;
    path = {"tests/cases/", test_name, "_in.hex"};
    $readmemh(path, in_mem);
    path = {"tests/cases/", test_name, "_exp.hex"};
    $readmemh(path, exp_mem);
    path = {"tests/cases/", test_name, "_pic.hex"};
    $readmemh(path, pic_mem);
    path = {"tests/cases/", test_name, "_ctl.hex"};
    $readmemh(path, ctl_mem);

    for (p = 0; p < PHASES; p++) begin
      phase_start[p] = -1;
      phase_free[p] = 1'b0;
      phase_tail[p] = 1'b0;
      phase_begin[p] = 0;
      pic_base[p] = 0;
      pic_count[p] = 0;
      for (t = 0; t < 3; t++) begin
        exp_base[p][t] = 0;
        exp_len[p][t] = 0;
      end
    end
    n_in = 0;
    n_phases = 1;
    phase_start[0] = 0;
    while (n_in < IN_MAX && !in_mem[n_in][159]) begin
      p = int'(in_mem[n_in][155:152]);
      if (p >= n_phases) begin
        n_phases = p + 1;
        phase_start[p] = n_in;
      end
      if (in_mem[n_in][157])
        phase_free[p] = 1'b1;
      if (in_mem[n_in][158])
        phase_tail[p] = 1'b1;
      n_in++;
    end
    k = 0;
    while (k < EXP_MAX && exp_mem[k][79:76] != 4'hF) begin
      e = exp_mem[k];
      p = int'(e[79:76]);
      t = int'(e[74:73]);
      if (exp_len[p][t] == 0)
        exp_base[p][t] = k;
      exp_len[p][t]++;
      k++;
    end
    k = 0;
    while (k < PIC_MAX && pic_mem[k][63:60] != 4'hF) begin
      p = int'(pic_mem[k][63:60]);
      if (pic_count[p] == 0)
        pic_base[p] = k;
      pic_count[p]++;
      k++;
    end
    n_ctl = 0;
    watchdog_us = 200.0;
    while (n_ctl < CTL_MAX && ctl_mem[n_ctl][3:0] != 4'h0) begin
      ev_kind[n_ctl] = int'(ctl_mem[n_ctl][3:0]);
      ev_rec[n_ctl] = int'(ctl_mem[n_ctl][23:4]);
      ev_a[n_ctl] = int'(ctl_mem[n_ctl][43:24]);
      ev_b[n_ctl] = int'(ctl_mem[n_ctl][63:44]);
      if (ev_kind[n_ctl] == WATCHDOG)
        watchdog_us = real'(ev_a[n_ctl]);
      n_ctl++;
    end
    p = n_phases - 1;
    final_status = exp_mem[exp_base[p][2] + exp_len[p][2] - 1][63:0];
    $display("RUN %s: %0d records, %0d phases, %0d events, %0d expected status words", test_name,
             n_in, n_phases, n_ctl, exp_len[p][2]);
    if (n_in == 0 || exp_len[p][2] == 0)
      fail("case files missing or empty");
  endtask

  // clocks and power-up reset

  initial begin : clocks
    real period_ns;
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888889;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    core_clk = 1'b0;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      core_clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin : fabric_clock
    real offset_ns;
    if (!$value$plusargs("fab_offset_ns=%f", offset_ns))
      offset_ns = FAB_OFFSET_NS;
    fab_clk = 1'b0;
    #(offset_ns);
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD_NS / 2.0);
      fab_clk = 1'b0;
      #(FAB_PERIOD_NS / 2.0);
    end
  end

  initial begin : power_up
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    core_in_reset = 1'b1;
    fab_in_reset = 1'b1;
    #(RESET_NS);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    core_in_reset = 1'b0;
    fab_in_reset = 1'b0;
  end

  // resets during the run

  task automatic core_reset_pulse(input bit both);
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_since_assert = 0;
    core_assert_time = $realtime;
    core_resets++;
    phase_switched = 1'b0;
    if (both)
      fab_reset_start(1'b0);
    $display("INFO %0.1f ns: %s reset at record %0d, q_tvalid %b q_tready %b, f_ %b %b",
             $realtime, both ? "both" : "core", rec, q_tvalid, q_tready, f_tvalid, f_tready);
    #(RESET_NS);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_since_release = core_edge_time == $realtime ? 1 : 0;
    core_release_time = $realtime;
    expect_rise = 1'b1;
    if (both)
      fab_reset_end();
  endtask

  task automatic fab_reset_start(input bit alone);
    fab_rst_n = 1'b0;
    fab_in_reset = 1'b1;
    fab_since_assert = 0;
    fab_assert_time = $realtime;
    if (alone && n_fab_events < FAB_EVENTS) begin
      fab_event_time[n_fab_events] = fab_cycle;
      fab_event_words[n_fab_events] = 0;
      n_fab_events++;
    end
  endtask

  task automatic fab_reset_end();
    fab_rst_n = 1'b1;
    fab_in_reset = 1'b0;
    fab_since_release = fab_edge_time == $realtime ? 1 : 0;
    fab_release_time = $realtime;
    fab_forced_high = 32;
  endtask

  task automatic fab_reset_pulse();
    fab_reset_start(1'b1);
    $display("INFO %0.1f ns: fab reset asserted in fab cycle %0d, f_tvalid %b f_tready %b",
             $realtime, fab_cycle, f_tvalid, f_tready);
    #(RESET_NS);
    fab_reset_end();
  endtask

  task automatic start_reset(input int kind);
    case (kind)
      CORE_RESET: fork core_reset_pulse(1'b0); join_none
      BOTH_RESET: fork core_reset_pulse(1'b1); join_none
      default:    fork fab_reset_pulse(); join_none
    endcase
  endtask

  // reset edges stay clear of the clock edges of their own domain
  task automatic delayed_reset(input int kind, input int cycles);
    fork
      begin
        repeat (cycles) @(posedge core_clk);
        @(negedge core_clk);
        start_reset(kind);
      end
    join_none
  endtask

  task automatic stalled_reset(input int kind);
    fork
      begin
        #(FAB_PERIOD_NS / 4.0);
        start_reset(kind);
      end
    join_none
  endtask

  // events of a record that has just been taken

  task automatic record_taken(input int index);
    int e;
    int j;
    for (e = 0; e < n_ctl; e++) begin
      if (ev_rec[e] != index || ev_kind[e] == WATCHDOG)
        continue;
      case (ev_kind[e])
        READY_RANDOM: begin
          ready_pct = ev_a[e];
          ready_burst = ev_b[e] < 1 ? 1 : ev_b[e];
        end
        // argument b: the gap also ends once q_tready has been low for b core cycles
        READY_LOW: begin
          low_request = ev_a[e];
          low_until = ev_b[e];
        end
        // argument a: core cycles of q_tready low that end the hold; b: bits 7:0 the
        // period in fab cycles, bits 19:8 the words taken at that rate
        READY_SLOW: begin
          slow_state = 1;
          slow_hold = ev_a[e];
          slow_period = ev_b[e] & 8'hFF;
          slow_words = ev_b[e] >> 8;
          slow_phase = 0;
        end
        CORE_RESET, FAB_RESET, BOTH_RESET: begin
          if (ev_a[e] == AFTER_TAKEN)
            delayed_reset(ev_kind[e], ev_b[e]);
          else if (ev_a[e] == WHEN_STALLED)
            stall_armed = ev_kind[e];
        end
        MEASURE: begin
          if (n_measure == MEASURES) begin
            fail($sformatf("more than %0d mb_cycles measurements", MEASURES));
            continue;
          end
          j = n_measure;
          n_measure = j + 1;
          // argument b: bit 0 starts the window after the next f_tready gap, bit 1 leaves
          // it out of the figure, bits 19:8 give a tighter limit than the worst-case bound
          measure_n[j] = ev_a[e];
          measure_limit[j] = (ev_b[e] >> 8) == 0 ? MB_CYCLES_LIMIT : ev_b[e] >> 8;
          measure_state[j] = ev_b[e][0] == 1'b0 ? 1 : 3;
          measure_gap[j] = gaps_ended + 1;
          measure_figure[j] = ev_b[e][1] == 1'b0;
          if (ev_b[e][0] == 1'b0) begin
            measure_start_mb[j] = mb_taken;
            measure_start_cycle[j] = core_cycle;
          end
        end
        default: ;
      endcase
    end
  endtask

  task automatic mb_beat_taken();
    int j;
    mb_taken++;
    if (mb_trace)
      $display("INFO macroblock %0d taken in core cycle %0d", mb_taken, core_cycle);
    for (j = 0; j < n_measure; j++) begin
      if (measure_state[j] == 3 && gaps_ended >= measure_gap[j] && !low_active &&
          low_request == 0) begin
        measure_state[j] = 1;
        measure_start_mb[j] = mb_taken;
        measure_start_cycle[j] = core_cycle;
      end else if (measure_state[j] == 1 && mb_taken == measure_start_mb[j] + measure_n[j]) begin
        measure_state[j] = 2;
        measure_cycles[j] = core_cycle - measure_start_cycle[j];
        $display("INFO mb_cycles measurement %0d: %0d cycles over %0d macroblocks", j,
                 measure_cycles[j], measure_n[j]);
      end
    end
  endtask

  // q_ driver

  function automatic bit zero_beat_last(input int index, input int count);
    return count == int'(in_mem[index][151:144]) && in_mem[index][133];
  endfunction

  task automatic present();
    if (in_done || rec >= n_in || int'(in_mem[rec][155:152]) != phase || gap_left > 0) begin
      q_tvalid = 1'b0;
      if (gap_left > 0)
        gap_left--;
      return;
    end
    q_tvalid = 1'b1;
    if (sub == 0) begin
      q_tdata = in_mem[rec][127:0];
      q_tuser = in_mem[rec][131:128];
      q_tlast = in_mem[rec][132];
    end else begin
      q_tdata = '0;
      q_tuser = 4'd4;
      q_tlast = zero_beat_last(rec, sub);
    end
  endtask

  task automatic advance();
    if (sub == 0) begin
      if (rec == phase_start[phase])
        phase_begin[phase] = fab_cycle;
      if (in_mem[rec][131:128] == 4'd3)
        mb_beat_taken();
      record_taken(rec);
    end
    if (sub < int'(in_mem[rec][151:144])) begin
      sub++;
      return;
    end
    sub = 0;
    rec++;
    if (rec < n_in)
      gap_left = int'(in_mem[rec][143:136]);
    if (rec >= n_in && phase == n_phases - 1) begin
      in_done = 1'b1;
      $display("INFO %0.1f ns: input done, %0d beats taken", $realtime, q_taken);
    end
  endtask

  task automatic in_handshake_trigger();
    int e;
    if (sub != 0)
      return;
    for (e = 0; e < n_ctl; e++)
      if (ev_rec[e] == rec && ev_a[e] == IN_HANDSHAKE &&
          (ev_kind[e] == CORE_RESET || ev_kind[e] == FAB_RESET || ev_kind[e] == BOTH_RESET))
        start_reset(ev_kind[e]);
  endtask

  // Inputs change on the falling edge and outputs are sampled on the rising edge, so neither
  // races with clocks that the design derives through its clock gates.
  bit core_handshake;

  initial begin : core_init
    q_tvalid = 1'b0;
    q_tdata = '0;
    q_tuser = '0;
    q_tlast = 1'b0;
    rec = 0;
    sub = 0;
    phase = 0;
    gap_left = 0;
    held_cycles = 0;
    core_cycle = 0;
    q_taken = 0;
    mb_taken = 0;
    q_low_run = 0;
    in_done = 1'b0;
    core_resets = 0;
    core_since_assert = 0;
    core_since_release = 0;
    core_assert_time = 0.0;
    core_release_time = RESET_NS;
    core_edge_time = -1.0;
    phase_switched = 1'b1;
    expect_rise = 1'b0;
    core_handshake = 1'b0;
    core_running = 1'b0;
    n_measure = 0;
    q_low_cycles = 0;
    for (int j = 0; j < MEASURES; j++) begin
      measure_state[j] = 0;
      measure_n[j] = 1;
      measure_start_mb[j] = 0;
      measure_start_cycle[j] = 0;
      measure_cycles[j] = 0;
      measure_limit[j] = MB_CYCLES_LIMIT;
      measure_gap[j] = 0;
      measure_figure[j] = 1'b1;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    q_low_run <= q_tready === 1'b0 ? q_low_run + 1 : 0;
    core_handshake <= q_tvalid === 1'b1 && q_tready === 1'b1;
    if ($realtime > core_assert_time)
      core_since_assert = core_since_assert + 1;
    if ($realtime >= core_release_time)
      core_since_release = core_since_release + 1;
    core_edge_time = $realtime;
  end

  always @(negedge core_clk) begin : core_side
    if (started && core_rst_n === 1'b1 && !core_running) begin
      core_running = 1'b1;
      gap_left = int'(in_mem[0][143:136]);
      present();
    end else if (core_running) begin
      if ($isunknown(q_tready) && !core_in_reset && core_since_release > 4)
        fail("q_tready is unknown");
      if (core_resets > 0 && q_tready !== 1'b0 &&
          ((core_in_reset && core_since_assert >= 3) ||
           (!core_in_reset && core_since_release <= 1)))
        fail($sformatf("q_tready high %0d edges after a core reset edge",
                       core_in_reset ? core_since_assert : core_since_release));
      if (expect_rise && q_tready === 1'b1) begin
        expect_rise = 1'b0;
        $display("INFO %0.1f ns: q_tready rose %0d cycles after the core reset ended", $realtime,
                 core_since_release);
      end
      if (expect_rise && !core_in_reset && core_since_release > 100) begin
        fail("q_tready did not rise within 100 cycles after a core reset");
        expect_rise = 1'b0;
      end
      if (q_tready === 1'b0)
        q_low_cycles++;
      else
        q_low_cycles = 0;
      if (core_handshake) begin
        q_taken++;
        last_progress = core_cycle;
        held_cycles = 0;
        advance();
      end else if (q_tvalid === 1'b1 && !core_in_reset) begin
        held_cycles++;
      end
      // a beat out of order is taken within a bounded time, never held for good
      if (held_cycles > BROKEN_WAIT_CYCLES && (in_mem[rec][157] || in_mem[rec][158])) begin
        fail($sformatf("q_tready low for %0d cycles on record %0d of a stream out of order",
                       held_cycles, rec));
        finish_run();
      end
      if (!phase_switched && core_since_assert >= 4) begin
        phase_switched = 1'b1;
        if (phase + 1 < n_phases) begin
          phase++;
          rec = phase_start[phase];
          sub = 0;
          gap_left = 0;
          held_cycles = 0;
          $display("INFO %0.1f ns: phase %0d starts at record %0d", $realtime, phase, rec);
        end else begin
          fail("a core reset after the last phase");
        end
      end
      present();
      if (q_tvalid === 1'b1 && q_tready === 1'b1)
        in_handshake_trigger();
    end
  end

  // f_ side: f_tready, received words, stream rules

  function automatic bit keep_ok(input logic [7:0] keep, input logic [63:0] data);
    int k;
    bit seen_zero;
    seen_zero = 1'b0;
    for (k = 0; k < 8; k++) begin
      if (!keep[k])
        seen_zero = 1'b1;
      else if (seen_zero)
        return 1'b0;
      if (!keep[k] && data[8*k +: 8] != 8'h00)
        return 1'b0;
    end
    return keep[0];
  endfunction

  task automatic receive(input logic [63:0] data, input logic [7:0] keep, input logic last,
                         input logic [1:0] dest);
    if (n_rx >= RX_MAX) begin
      fail("too many words received");
      return;
    end
    rx_data[n_rx] = data;
    rx_keep[n_rx] = keep;
    rx_last[n_rx] = last;
    rx_dest[n_rx] = dest;
    rx_time[n_rx] = fab_cycle;
    n_rx++;
    if (slow_state == 2) begin
      slow_words--;
      if (slow_words <= 0) begin
        slow_state = 0;
        $display("INFO %0.1f ns: slow fabric ends", $realtime);
      end
    end
    last_progress = core_cycle;
    if (dest == 2'd3)
      fail($sformatf("word %0d on TDEST 3", n_rx - 1));
    if (!last && keep != 8'hFF)
      fail($sformatf("word %0d on TDEST %0d: tkeep %02x without tlast", n_rx - 1, dest, keep));
    if (last && !keep_ok(keep, data))
      fail($sformatf("word %0d on TDEST %0d: last word tkeep %02x data %016x", n_rx - 1, dest,
                     keep, data));
    if (dest == 2'd2 && (keep != 8'hFF || !last))
      fail($sformatf("status word %0d: tkeep %02x tlast %0d", n_rx - 1, keep, last));
    if (in_done && dest == 2'd2 && data == final_status && !done_seen) begin
      done_seen = 1'b1;
      done_cycle = fab_cycle;
    end
  endtask

  task automatic next_ready();
    if (fab_forced_high > 0) begin
      fab_forced_high--;
      f_tready = 1'b1;
      return;
    end
    if (low_request > 0) begin
      low_left = low_request;
      low_request = 0;
      low_active = 1'b1;
    end
    if (low_left > 1 && low_until > 0 && q_low_cycles >= low_until)
      low_left = 1;
    if (low_left > 0) begin
      low_left--;
      if (low_left == 0) begin
        low_active = 1'b0;
        gaps_ended++;
        if (low_until > 0 && q_low_cycles < low_until)
          fail($sformatf("f_tready gap ended before q_tready was low %0d cycles", low_until));
        low_until = 0;
      end
      f_tready = 1'b0;
      return;
    end
    if (slow_state == 1 && q_low_run >= slow_hold) begin
      slow_state = 2;
      $display("INFO %0.1f ns: slow fabric starts, q_tready low %0d core cycles", $realtime,
               q_low_run);
    end
    if (slow_state != 0) begin
      f_tready = slow_state == 2 && slow_phase == 0;
      if (slow_state == 2)
        slow_phase = (slow_phase + 1) % slow_period;
      return;
    end
    if (ready_left == 0) begin
      ready_state = (next_random() % 100) < ready_pct;
      ready_left = 1 + int'(next_random() % (2 * ready_burst));
    end
    ready_left--;
    f_tready = ready_state;
  endtask

  logic        fab_held;
  logic [74:0] fab_held_word;

  initial begin : fab_init
    f_tready = 1'b1;
    fab_cycle = 0;
    n_rx = 0;
    done_seen = 1'b0;
    done_cycle = 0;
    fab_since_assert = 0;
    fab_since_release = 0;
    fab_assert_time = 0.0;
    fab_release_time = RESET_NS;
    fab_edge_time = -1.0;
    fab_forced_high = 0;
    n_fab_events = 0;
    stall_armed = 0;
    ready_pct = 100;
    ready_burst = 1;
    ready_left = 0;
    ready_state = 1'b1;
    low_request = 0;
    low_left = 0;
    low_active = 1'b0;
    low_until = 0;
    gaps_ended = 0;
    slow_state = 0;
    slow_hold = 0;
    slow_period = 1;
    slow_words = 0;
    slow_phase = 0;
    lfsr = 32'h1234_5678;
    fab_held = 1'b0;
    fab_held_word = '0;
  end

  always @(posedge fab_clk) begin : fab_side
    bit reset_near;
    fab_cycle <= fab_cycle + 1;
    reset_near = fab_in_reset || fab_since_release <= 3;
    if (started && fab_cycle > 12) begin
      if (!fab_in_reset && $isunknown(f_tvalid))
        fail("f_tvalid is unknown");
      if (f_tvalid === 1'b1 && $isunknown({f_tdata, f_tkeep, f_tlast, f_tdest}))
        fail("f_ word with unknown bits");
      if (fab_in_reset && fab_since_assert >= 3 && f_tvalid !== 1'b0)
        fail($sformatf("f_tvalid high %0d edges into a fab reset", fab_since_assert));
      if (!fab_in_reset && fab_since_release <= 1 && f_tvalid !== 1'b0)
        fail("f_tvalid high while the fab reset synchronizer still holds");
      if (fab_held && !reset_near) begin
        if (f_tvalid !== 1'b1)
          fail("f_tvalid dropped before the word was taken");
        else if ({f_tdest, f_tlast, f_tkeep, f_tdata} !== fab_held_word)
          fail($sformatf("presented word changed before it was taken: %019x to %019x",
                         fab_held_word, {f_tdest, f_tlast, f_tkeep, f_tdata}));
      end
      fab_held = f_tvalid === 1'b1 && f_tready === 1'b0;
      fab_held_word = {f_tdest, f_tlast, f_tkeep, f_tdata};
      if (f_tvalid === 1'b1 && f_tready === 1'b1)
        receive(f_tdata, f_tkeep, f_tlast, f_tdest);
      if (stall_armed != 0 && f_tvalid === 1'b1 && f_tready === 1'b0) begin
        stalled_reset(stall_armed);
        stall_armed = 0;
      end
    end
    if ($realtime > fab_assert_time)
      fab_since_assert = fab_since_assert + 1;
    if ($realtime >= fab_release_time)
      fab_since_release = fab_since_release + 1;
    fab_edge_time = $realtime;
  end

  always @(negedge fab_clk)
    next_ready();

  // checks of the received streams against the expected ones

  int    map_phase [RX_MAX];
  int    map_index [RX_MAX];
  int    by_dest [3][RX_MAX];
  int    n_by_dest [3];
  int    dest_gaps [3][FAB_EVENTS];
  int    gap_dest [GAPS];
  int    gap_phase [GAPS];
  int    gap_index [GAPS];
  int    gap_words [GAPS];
  int    gap_low [GAPS];
  int    gap_high [GAPS];
  int    n_gaps;

  function automatic logic [72:0] expected_word(input int p, input int t, input int x);
    return exp_mem[exp_base[p][t] + x][72:0];
  endfunction

  function automatic logic [72:0] received_word(input int g);
    return {rx_last[g], rx_keep[g], rx_data[g]};
  endfunction

  // words lost in a fab reset: the reset falls between the words received around the gap
  task automatic note_gap(input int t, input int p, input int x, input int words, input int low,
                          input int high);
    if (n_gaps >= GAPS) begin
      fail("too many gaps in the received streams");
      return;
    end
    gap_dest[n_gaps] = t;
    gap_phase[n_gaps] = p;
    gap_index[n_gaps] = x;
    gap_words[n_gaps] = words;
    gap_low[n_gaps] = low;
    gap_high[n_gaps] = high;
    n_gaps++;
  endtask

  task automatic assign_gaps();
    int k;
    int e;
    int best;
    int candidates;
    int round;
    bit done [GAPS];
    for (e = 0; e < FAB_EVENTS; e++) begin
      fab_event_words[e] = 0;
      for (k = 0; k < 3; k++)
        dest_gaps[k][e] = 0;
    end
    for (k = 0; k < n_gaps; k++)
      done[k] = 1'b0;
    // gaps with a single possible reset first, then the others on the least loaded one
    for (round = 0; round < 2; round++) begin
      for (k = 0; k < n_gaps; k++) begin
        if (done[k])
          continue;
        candidates = 0;
        best = -1;
        for (e = 0; e < n_fab_events; e++) begin
          // words still pass in the cycles before the synchronized reset acts
          if (fab_event_time[e] + 4 < gap_low[k] || fab_event_time[e] > gap_high[k])
            continue;
          candidates++;
          if (best < 0 || dest_gaps[gap_dest[k]][e] < dest_gaps[gap_dest[k]][best] ||
              (dest_gaps[gap_dest[k]][e] == dest_gaps[gap_dest[k]][best] &&
               fab_event_words[e] < fab_event_words[best]))
            best = e;
        end
        if (candidates == 0) begin
          fail($sformatf("TDEST %0d phase %0d: %0d words lost at %0d (fab %0d to %0d), no fab reset",
                         gap_dest[k], gap_phase[k], gap_words[k], gap_index[k], gap_low[k],
                         gap_high[k]));
          done[k] = 1'b1;
        end else if (candidates == 1 || round == 1) begin
          done[k] = 1'b1;
          dest_gaps[gap_dest[k]][best]++;
          fab_event_words[best] += gap_words[k];
          $display("INFO TDEST %0d phase %0d: %0d words from index %0d lost in fab reset %0d",
                   gap_dest[k], gap_phase[k], gap_words[k], gap_index[k], best);
          if (dest_gaps[gap_dest[k]][best] > 1)
            fail($sformatf("TDEST %0d: fab reset %0d lost words in two places", gap_dest[k], best));
        end
      end
    end
  endtask

  task automatic match_dest(input int t);
    int y;
    int p;
    int x;
    int q;
    int g;
    int gap;
    int i;
    int last_phase;
    int first_fit;
    bit ok;
    logic [72:0] w;
    y = 0;
    p = 0;
    x = 0;
    while (y < n_by_dest[t]) begin
      g = by_dest[t][y];
      w = received_word(g);
      if (x < exp_len[p][t] && w == expected_word(p, t, x)) begin
        map_phase[g] = p;
        map_index[g] = x;
        x++;
        y++;
        continue;
      end
      // a later phase may begin here, since a core reset can cut a phase at any word
      q = p + 1;
      while (q < n_phases && !(!phase_free[q] && exp_len[q][t] > 0 && w == expected_word(q, t, 0)))
        q++;
      if (q == n_phases && p + 1 < n_phases && phase_free[p + 1] &&
          rx_time[g] >= phase_begin[p + 1])
        q = p + 1;
      if ((phase_free[p] || (phase_tail[p] && x == exp_len[p][t])) && q == n_phases) begin
        y++;
        continue;
      end
      if (q < n_phases) begin
        // the checked part of a phase with a tail is received whole
        if (phase_tail[p] && x < exp_len[p][t])
          fail($sformatf("TDEST %0d phase %0d: %0d of %0d words before the tail's reset", t, p,
                         x, exp_len[p][t]));
        else if (x < exp_len[p][t])
          $display("INFO TDEST %0d phase %0d: %0d of %0d words before the reset", t, p, x,
                   exp_len[p][t]);
        p = q;
        x = 0;
        continue;
      end
      // the shortest gap after which the word fits; when the word repeats nearby, the one
      // that the next three words confirm as well
      gap = 0;
      first_fit = 0;
      for (int d = 1; d <= FAB_RESET_WORDS && gap == 0; d++) begin
        if (x + d >= exp_len[p][t] || w != expected_word(p, t, x + d))
          continue;
        if (first_fit == 0)
          first_fit = d;
        ok = 1'b1;
        for (i = 1; i < 4 && ok && x + d + i < exp_len[p][t] && y + i < n_by_dest[t]; i++)
          if (received_word(by_dest[t][y + i]) != expected_word(p, t, x + d + i))
            ok = 1'b0;
        if (ok)
          gap = d;
      end
      if (gap == 0)
        gap = first_fit;
      if (gap > 0) begin
        note_gap(t, p, x, gap, y > 0 ? rx_time[by_dest[t][y - 1]] : 0, rx_time[g]);
        x += gap;
        continue;
      end
      if (x < exp_len[p][t])
        fail($sformatf("TDEST %0d word %0d (phase %0d index %0d, fab %0d): expected %019x seen %019x",
                       t, y, p, x, rx_time[g], expected_word(p, t, x), w));
      else
        fail($sformatf("TDEST %0d word %0d (phase %0d, fab %0d): %019x beyond %0d expected words",
                       t, y, p, rx_time[g], w, exp_len[p][t]));
      return;
    end
    last_phase = -1;
    for (q = 0; q < n_phases; q++)
      if (exp_len[q][t] > 0)
        last_phase = q;
    if (last_phase < 0)
      return;
    if (p < last_phase)
      fail($sformatf("TDEST %0d: no word of phase %0d received", t, last_phase));
    else if (x < exp_len[p][t]) begin
      if (exp_len[p][t] - x <= FAB_RESET_WORDS && n_fab_events > 0)
        note_gap(t, p, x, exp_len[p][t] - x,
                 n_by_dest[t] > 0 ? rx_time[by_dest[t][n_by_dest[t] - 1]] : 0, fab_cycle);
      else
        fail($sformatf("TDEST %0d: %0d of %0d words of the last phase received, next %019x",
                       t, x, exp_len[p][t], expected_word(p, t, x)));
    end
  endtask

  // a status word comes after every word of both of its picture's segments
  task automatic check_status_order();
    int y;
    int g;
    int p;
    int j;
    int t;
    int limit;
    int k;
    int h;
    for (y = 0; y < n_by_dest[2]; y++) begin
      g = by_dest[2][y];
      if (map_phase[g] < 0)
        continue;
      p = map_phase[g];
      j = map_index[g];
      for (t = 0; t < 2; t++) begin
        limit = t == 0 ? int'(pic_mem[pic_base[p] + j][59:40])
                       : int'(pic_mem[pic_base[p] + j][39:20]);
        for (k = 0; k < n_by_dest[t]; k++) begin
          h = by_dest[t][k];
          if (map_phase[h] == p && map_index[h] < limit && h > g)
            fail($sformatf("status word of phase %0d picture %0d before word %0d of TDEST %0d",
                           p, j, map_index[h], t));
        end
      end
    end
  endtask

  task automatic final_checks();
    int g;
    int t;
    int e;
    int worst;
    int average;
    for (t = 0; t < 3; t++)
      n_by_dest[t] = 0;
    for (g = 0; g < n_rx; g++) begin
      map_phase[g] = -1;
      map_index[g] = -1;
      t = int'(rx_dest[g]);
      if (t < 3) begin
        by_dest[t][n_by_dest[t]] = g;
        n_by_dest[t]++;
      end
    end
    n_gaps = 0;
    for (t = 0; t < 3; t++)
      match_dest(t);
    assign_gaps();
    for (e = 0; e < n_fab_events; e++) begin
      if (fab_event_words[e] > FAB_RESET_WORDS)
        fail($sformatf("fab reset %0d lost %0d words", e, fab_event_words[e]));
    end
    check_status_order();
    $display("INFO received %0d header, %0d data, %0d status words; %0d beats taken",
             n_by_dest[0], n_by_dest[1], n_by_dest[2], q_taken);
    if (n_measure > 0) begin
      worst = 0;
      for (e = 0; e < n_measure; e++) begin
        if (measure_state[e] != 2) begin
          fail($sformatf("mb_cycles measurement %0d did not complete", e));
          continue;
        end
        average = (measure_cycles[e] + measure_n[e] - 1) / measure_n[e];
        if (average > measure_limit[e])
          fail($sformatf("mb_cycles measurement %0d: %0d cycles a macroblock, limit %0d", e,
                         average, measure_limit[e]));
        if (measure_figure[e] && average > worst)
          worst = average;
      end
      $display("FIGURE mb_cycles %0d", worst);
    end
  endtask

  task automatic finish_run();
    final_checks();
    $display("INFO %0.1f ns: %0d core cycles, %0d fab cycles", $realtime, core_cycle, fab_cycle);
    if (n_err == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", n_err, first_error);
    $finish;
  endtask

  initial begin : control
    n_err = 0;
    first_error = "";
    last_progress = 0;
    started = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    mb_trace = $test$plusargs("mb_trace");
    load_case();
    started = 1'b1;
    fork
      begin
        wait (done_seen);
        while (fab_cycle - done_cycle < 400)
          @(posedge fab_clk);
        finish_run();
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: %0.1f us without the final status word", watchdog_us));
        finish_run();
      end
      begin
        forever begin
          #(1000.0);
          if (core_cycle - last_progress > PROGRESS_CYCLES) begin
            fail($sformatf("watchdog: no transfer on either stream for %0d core cycles",
                           PROGRESS_CYCLES));
            finish_run();
          end
        end
      end
    join_none
  end

endmodule
