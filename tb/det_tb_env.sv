`timescale 1ns/1ps
module det_tb_env #(
  parameter int NUM_TILES = 16
) (
  output logic        core_clk,
  output logic        core_rst_n,
  output logic        cfg_clk,
  output logic        cfg_rst_n,
  output logic [63:0] in_data,
  output logic        in_first,
  output logic        in_last,
  output logic        in_valid,
  input  logic        in_ready,
  input  logic [63:0] out_data,
  input  logic        out_first,
  input  logic        out_last,
  input  logic        out_valid,
  output logic        out_ready,
  output logic        reg_req,
  output logic        reg_write,
  output logic [3:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_ack,
  output logic        scan_en,
  output logic        test_mode,
  output logic [16:0] scan_in,
  input  logic [16:0] scan_out
);

  import det_tb_model_pkg::*;
  import det_tb_status_pkg::*;
  import det_tb_stimulus_pkg::*;

  localparam int ROWS = NUM_TILES / 4;
  localparam int RB_INTERVAL_LIMIT = NUM_TILES == 16 ? 128 : 176;
  localparam int LATENCY_LIMIT = 14;
  localparam int LATENCY_EXPECTED = 9 + ROWS;
  localparam int PRODUCT_PASSES = (8 + ROWS - 1) / ROWS;
  localparam int APPLY_PASSES = (12 + ROWS - 1) / ROWS;
  localparam int PAIR_CYCLES = 8 * (12 * PRODUCT_PASSES + 2 * APPLY_PASSES);
  localparam int SEED_CYCLES = 80;
  localparam bit [7:0] ID_REVISION = 8'h04;
  localparam bit [31:0] ID_VALUE = {16'h5A0D, ID_REVISION, 8'(NUM_TILES)};
  localparam int SLACK_CYCLES = 24;
  localparam int ERROR_LIMIT = 40;
  localparam int ACCESS_CYCLES = 8;

  // reset minimums, and the edges after a release that still reset a domain
  localparam int CORE_RESET_CORE_CYCLES = 16;
  localparam int CORE_RESET_CFG_CYCLES = 3;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int RELEASE_EDGES = 3;

  // With test_mode at 1 a pulse must span one edge of each clock. The tiles
  // stay in reset for two core_clk edges after the release, the crossing for none.
  localparam int TEST_CORE_RELEASE_EDGES = 2;
  localparam int TEST_PORT_RELEASE_EDGES = 1;

  localparam bit [3:0] CTRL = 4'h0;
  localparam bit [3:0] RB_COUNT = 4'h1;
  localparam bit [3:0] RB_DONE = 4'h2;
  localparam bit [3:0] SAT_COUNT = 4'h3;
  localparam bit [3:0] STATUS = 4'h4;
  localparam bit [3:0] ID = 4'h5;
  localparam bit [3:0] ERR_COUNT = 4'h6;

  localparam bit [31:0] START = 32'h1;
  localparam bit [31:0] CLEAR = 32'h2;

  // SETTINGS

  real    period_ns;
  longint period_ps;
  longint cfg_period_ps;
  longint cfg_offset_ps;
  real    watchdog_ns;
  string  test_name;
  int     seed;
  bit     verbose;
  bit     start_random;                  // the simulator starts the design's registers at random values

  function automatic void read_settings();
    period_ns = 1.0;
    cfg_period_ps = 10030;
    cfg_offset_ps = 3322;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    watchdog_ns = test_name == "xfer_reset" || test_name == "slot_b_drop" || test_name == "framing" ? 400000.0 :
                  test_name == "regs" || test_name == "reg_rerun" ? 200000.0 :
                  test_name == "core_reset" || test_name == "lone" ? 100000.0 : 60000.0;
    start_random = $test$plusargs("start=random");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cfg_offset_ps=%d", cfg_offset_ps));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    verbose = $test$plusargs("verbose");
    period_ps = longint'(period_ns * 1000.0);
    if (cfg_offset_ps % 10 == 0)
      cfg_offset_ps += 3;
    void'($urandom(seed));
  endfunction

  function automatic longint now_ps();
    real now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // ERRORS

  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH ERROR: %0d ps: %s", now_ps(), message);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // STATE

  bit     checking;
  longint first_edge_ps;
  longint core_edges;
  longint cfg_first_edge_ps;
  longint cfg_edges;
  event   core_drive_slot;
  event   cfg_drive_slot;

  // resets as the bench drives them
  longint core_fall_ps;
  longint cfg_fall_ps;
  longint released_ps;                   // last release of either reset
  int     core_release_edges;            // core_clk edges since core_rst_n rose
  int     port_release_edges;            // cfg_clk edges since both resets are high
  int     core_release_limit;            // edges after a release that must keep the ports at 0
  longint core_release_index;            // core_clk edges before the last core release
  int     port_release_limit;
  longint core_fall_edges [2];           // core_clk and cfg_clk edges at the assertion
  longint cfg_fall_edges [2];
  int     pulses_at_minimum;
  int     pulses_longer;
  int     test_pulses_at_minimum;        // with test_mode at 1
  int     test_pulses_longer;
  int     ports_checked [2][3][3];       // by test_mode, reset kind and port, assertions that met the port at 1

  // run as the bench sees it
  bit     run_busy;                      // START acted and frames are still to be sent
  bit     accept_open;                   // in_ready may be 1
  int     run_length;
  int     run_accepted;
  int     run_sent;
  longint egress_starts [$];             // core edge of every egress header

  // reference cases and figures
  int     reference_frame;
  int     reference_count;
  bit     reference_active;
  bit     print_latency;

  // register fields
  field_model rb_count_field;
  field_model busy_field;
  field_model done_field;
  field_model frame_error_field;
  field_model beat_drop_field;
  field_model start_ignored_field;
  field_model seed_sat_field;
  field_model err_lost_field;
  count_model rb_done_count;
  count_model sat_count;
  count_model err_count;
  longint     err_read_low;              // range of the last ERR_COUNT read
  longint     err_read_high;
  longint     err_full_until_ps;         // a START that clears ERR_COUNT from 0xFFFF may land until then

  class frame_record;
    beat_t       beats [49];
    int          number;
    int unsigned saturated;
    bit          seed_saturated;
    field_change seed_change;
    count_part   saturation;
  endclass

  function automatic void reset_fields(longint t_lo, longint t_hi);
    rb_count_field.reset(0, t_lo, t_hi);
    busy_field.reset(0, t_lo, t_hi);
    done_field.reset(0, t_lo, t_hi);
    frame_error_field.reset(0, t_lo, t_hi);
    beat_drop_field.reset(0, t_lo, t_hi);
    start_ignored_field.reset(0, t_lo, t_hi);
    seed_sat_field.reset(0, t_lo, t_hi);
    err_lost_field.reset(0, t_lo, t_hi);
    err_full_until_ps = -1;
    rb_done_count.clear();
    sat_count.clear();
    err_count.clear();
  endfunction

  // CLOCKS

  // The core_clk edges fall on whole nanoseconds, so that an access record
  // that keeps only whole nanoseconds still names its edge.
  initial begin : core_clock
    core_clk = 1'b0;
    #(0.001);
    #(period_ns / 2.0 - 0.001);
    forever begin
      #(period_ns / 2.0 - 0.005);
      core_sample();
      #(0.005);
      core_clk = 1'b1;
      if (core_edges == 0)
        first_edge_ps = now_ps();
      core_edges++;
      #(0.1);
      core_drive();
      ->core_drive_slot;
      #(period_ns / 2.0 - 0.1);
      core_clk = 1'b0;
    end
  end

  // The cfg_clk edges never fall on a whole nanosecond, so they never meet a
  // core_clk edge. The period is 0.3% long, so the phase between the clocks
  // drifts through every value.
  initial begin : cfg_clock
    cfg_clk = 1'b0;
    #(0.002);
    #((cfg_offset_ps - 2) / 1000.0);
    forever begin
      cfg_clk = 1'b1;
      if (cfg_edges == 0)
        cfg_first_edge_ps = now_ps();
      cfg_edges++;
      #(0.2);
      cfg_drive();
      ->cfg_drive_slot;
      #(cfg_period_ps / 2000.0 - 0.2);
      cfg_clk = 1'b0;
      #(cfg_period_ps / 2000.0 - 0.005);
      cfg_sample();
      #(0.005);
    end
  end

  function automatic bit near_edge(longint t);
    longint core_offset = (t - first_edge_ps) % period_ps;
    longint cfg_offset = (t - cfg_first_edge_ps) % cfg_period_ps;
    if (core_offset < 0)
      core_offset += period_ps;
    if (cfg_offset < 0)
      cfg_offset += cfg_period_ps;
    return core_offset < 60 || core_offset > period_ps - 60 || cfg_offset < 60 || cfg_offset > cfg_period_ps - 60;
  endfunction

  task automatic away_from_edges();
    while (near_edge(now_ps()))
      #(0.037);
  endtask

  // INGRESS DRIVER

  typedef struct {
    beat_t data;
    bit    first;
    bit    last;
    int    idle;                         // cycles without a beat after the beat ahead is taken
  } link_beat_t;

  link_beat_t ingress_queue [$];
  bit ingress_offered;
  bit ingress_taken;
  int ingress_gap_left;
  int ingress_gap_percent;

  // EGRESS DRIVER

  int egress_ready_percent;
  int egress_stall_left;

  function automatic void core_drive();
    if (ingress_taken) begin
      void'(ingress_queue.pop_front());
      ingress_offered = 1'b0;
      ingress_taken = 1'b0;
      if (ingress_gap_percent > 0 && $urandom_range(99) < ingress_gap_percent)
        ingress_gap_left = $urandom_range(4, 1);
      if (ingress_queue.size() > 0 && ingress_queue[0].idle > ingress_gap_left)
        ingress_gap_left = ingress_queue[0].idle;
    end
    if (!ingress_offered && ingress_queue.size() > 0) begin
      if (ingress_gap_left > 0)
        ingress_gap_left--;
      else
        ingress_offered = 1'b1;
    end
    if (ingress_offered) begin
      in_valid = 1'b1;
      in_data = ingress_queue[0].data;
      in_first = ingress_queue[0].first;
      in_last = ingress_queue[0].last;
    end else begin
      in_valid = 1'b0;
      in_data = {$urandom, $urandom};
      in_first = 1'($urandom);
      in_last = 1'($urandom);
    end

    if (egress_stall_left > 0) begin
      egress_stall_left--;
      out_ready = 1'b0;
    end else if (egress_ready_percent < 100) begin
      out_ready = $urandom_range(99) < egress_ready_percent;
      if ($urandom_range(999) < 4)
        egress_stall_left = $urandom_range(160, 40);
    end else begin
      out_ready = 1'b1;
    end
  endfunction

  function automatic void ingress_flush();
    ingress_queue.delete();
    ingress_offered = 1'b0;
    ingress_taken = 1'b0;
    ingress_gap_left = 0;
  endfunction

  function automatic void push_beat(beat_t data, bit first, bit last, int idle = 0);
    link_beat_t beat;
    beat.data = data;
    beat.first = first;
    beat.last = last;
    beat.idle = idle;
    ingress_queue.push_back(beat);
  endfunction

  // The first `length` beats of a frame, with in_last moved to beat last_at
  // and `idle` cycles without a beat ahead of the header.
  function automatic void push_frame(rb_input_t rb, int length = 81, int last_at = 80, beat_t header_flip = '0,
                                     int idle = 0);
    beat_t beats [81];
    rb_maker::frame(rb, beats);
    beats[0] ^= header_flip;
    for (int i = 0; i < length; i++)
      push_beat(i < 81 ? beats[i] : beat_t'({$urandom, $urandom}), i == 0, i == last_at, i == 0 ? idle : 0);
  endfunction

  // INGRESS MONITOR

  typedef enum {WAITING, INSIDE, DISCARDING} link_state_t;

  link_state_t link_state;
  beat_t       frame_beats [81];
  int          frame_position;           // beats of the current frame taken so far
  int          frames_seen;
  field_change gram_seed_change;
  bit          header_was_bad;
  int          discard_beats;            // beats taken since a bad header
  longint      error_event_ps;           // beat of the last frame_error event
  longint      header_taken_ps;          // beat of the last header, good or bad
  longint      header_follows_ps;        // the beat taken before that header
  longint      beat_taken_ps;
  frame_record expected_frames [$];

  function automatic bit header_bad(beat_t header);
    return header[63:56] != 8'hC3 || header[55:16] != 40'h0 || header[7:0] == 8'h80;
  endfunction

  function automatic rb_input_t frame_input(bit with_vectors);
    rb_input_t rb;
    rb.tag = frame_beats[0][15:8];
    rb.exponent = frame_beats[0][7:0];
    for (int i = 0; i < 8; i++)
      rb.gram[i] = {frame_beats[4*i + 4], frame_beats[4*i + 3], frame_beats[4*i + 2], frame_beats[4*i + 1]};
    for (int j = 0; j < 12; j++)
      rb.vectors[j] = with_vectors ? {frame_beats[4*j + 36], frame_beats[4*j + 35], frame_beats[4*j + 34],
                                      frame_beats[4*j + 33]} : '0;
    return rb;
  endfunction

  // A frame cut short by a bad header and the header itself are one event.
  // An event that finds ERR_COUNT at 0xFFFF goes uncounted and sets
  // err_lost. While a START that clears a full count may still land, the
  // event may go either way.
  function automatic void frame_bad(longint t);
    frame_error_field.forget(read_horizon(t));
    frame_error_field.set(1, t, t + SLACK_CYCLES * period_ps);
    if (t != error_event_ps) begin
      err_count.settle(read_horizon(t));
      if (err_count.total() == err_count.limit || t <= err_full_until_ps) begin
        err_lost_field.forget(read_horizon(t));
        err_lost_field.set(1, t, t + SLACK_CYCLES * period_ps, err_count.total() != err_count.limit);
      end
      void'(err_count.add(1, t, t + SLACK_CYCLES * period_ps));
    end
    error_event_ps = t;
    if (gram_seed_change != null) begin
      // the seed of a discarded frame may or may not run
      gram_seed_change.add(0);
      gram_seed_change.t_hi = t + 400 * period_ps;
      gram_seed_change = null;
    end
    link_state = DISCARDING;
    header_was_bad = 1'b0;
  endfunction

  function automatic void gram_complete(longint t);
    rb_input_t rb = frame_input(1'b0);
    rb_result_t result = rb_maker::compute(rb);
    foreach (result.seed[i])
      det_tb_sram_check_pkg::add_word(result.seed[i], det_tb_sram_check_pkg::WORD_SEED);
    for (int k = 0; k < 3; k++)
      for (int i = 0; i < 8; i++) begin
        det_tb_sram_check_pkg::add_word(result.iterate[k][i], det_tb_sram_check_pkg::WORD_ITERATE);
        det_tb_sram_check_pkg::add_word(result.product[k][i], det_tb_sram_check_pkg::WORD_PRODUCT);
      end
    gram_seed_change = result.seed_saturated ? seed_sat_field.set(1, t, NEVER) : null;
  endfunction

  function automatic void frame_good(longint t);
    rb_input_t rb = frame_input(1'b1);
    rb_result_t result = rb_maker::compute(rb);
    frame_record record = new;
    egress_beats(rb, result, record.beats);
    foreach (result.symbols[j])
      det_tb_sram_check_pkg::add_word(result.symbols[j], det_tb_sram_check_pkg::WORD_SYMBOL);
    record.number = frames_seen;
    if (verbose)
      $display("%0d ps: frame %0d accepted, %0d saturated parts", t, frames_seen, result.saturated);
    record.saturated = result.saturated;
    record.seed_saturated = result.seed_saturated;
    record.seed_change = gram_seed_change;
    record.saturation = sat_count.add(result.saturated, t, NEVER);
    gram_seed_change = null;
    if (reference_active)
      compare_reference(record);
    expected_frames.push_back(record);
    frames_seen++;
    run_accepted++;
    if (run_accepted >= run_length)
      accept_open = 1'b0;
    link_state = WAITING;
  endfunction

  function automatic void ingress_beat(beat_t data, bit first, bit last);
    longint t = now_ps();
    if (first) begin
      header_follows_ps = beat_taken_ps;
      header_taken_ps = t;
      beat_taken_ps = t;
      if (link_state == INSIDE)
        frame_bad(t);
      frame_beats[0] = data;
      frame_position = 1;
      gram_seed_change = null;
      if (header_bad(data)) begin
        frame_bad(t);
        header_was_bad = 1'b1;
        discard_beats = 0;
      end else if (last) begin
        frame_bad(t);
      end else begin
        link_state = INSIDE;
      end
      return;
    end

    beat_taken_ps = t;
    case (link_state)
      WAITING: begin
        beat_drop_field.set(1, t, t + SLACK_CYCLES * period_ps);
      end
      DISCARDING: begin
        // whether beats dropped after a bad frame count as beat_drop is left open
        beat_drop_field.set(1, t, t + SLACK_CYCLES * period_ps, 1'b1);
        discard_beats++;
      end
      default: begin
        int position = frame_position;
        frame_beats[position] = data;
        frame_position++;
        if (position % 4 == 0) begin
          det_tb_model_pkg::word_t word = {frame_beats[position], frame_beats[position - 1], frame_beats[position - 2],
                                           frame_beats[position - 3]};
          det_tb_sram_check_pkg::add_word(word, position <= 32 ? det_tb_sram_check_pkg::WORD_GRAM :
                                                                 det_tb_sram_check_pkg::WORD_MATCHED);
        end
        if (position == 32)
          gram_complete(t);
        if (position < 80 && last)
          frame_bad(t);
        else if (position == 80 && last)
          frame_good(t);
        else if (position == 80)
          frame_bad(t);
      end
    endcase
  endfunction

  // EGRESS MONITOR

  int     egress_beat;
  bit     egress_hold;
  beat_t  held_data;
  bit     held_first;
  bit     held_last;
  bit     egress_orphan_reported;
  bit     one_error_per_frame;           // report only the first wrong beat of a frame
  bit     frame_reported;
  int     wrong_beats;                   // taken beats of the frame that differ from the model

  function automatic void egress_sample();
    longint t = now_ps();
    frame_record frame;
    if (out_valid !== 1'b1) begin
      if (egress_hold)
        fail($sformatf("out_valid fell before egress beat %0d was taken", egress_beat));
      egress_hold = 1'b0;
      return;
    end
    if ($isunknown({out_first, out_last, out_data}))
      fail($sformatf("egress beat %0d is unknown while out_valid is 1", egress_beat));
    if (egress_hold && (out_data !== held_data || out_first !== held_first || out_last !== held_last))
      fail($sformatf("egress beat %0d changed before it was taken", egress_beat));
    egress_hold = !out_ready;
    held_data = out_data;
    held_first = out_first;
    held_last = out_last;
    if (expected_frames.size() == 0) begin
      if (!egress_orphan_reported)
        fail("out_valid is 1 while no accepted frame is outstanding");
      egress_orphan_reported = 1'b1;
      return;
    end
    frame = expected_frames[0];
    if (out_first !== (egress_beat == 0) || out_last !== (egress_beat == 48))
      fail($sformatf("egress frame %0d beat %0d: out_first %b out_last %b", frame.number, egress_beat, out_first,
                     out_last));
    if (out_data !== frame.beats[egress_beat]) begin
      if (!one_error_per_frame || !frame_reported)
        fail($sformatf("egress frame %0d beat %0d: out_data %h, expected %h", frame.number, egress_beat, out_data,
                       frame.beats[egress_beat]));
      frame_reported = 1'b1;
      if (out_ready)
        wrong_beats++;
    end
    if (!out_ready)
      return;

    if (egress_beat == 0) begin
      egress_starts.push_back(core_edges);
      if (frame.seed_change != null)
        frame.seed_change.t_hi = t;
      frame.saturation.t_hi = t;
    end
    egress_beat++;
    if (egress_beat == 49) begin
      if (verbose)
        $display("%0d ps: egress frame %0d sent", t, frame.number);
      if (one_error_per_frame && wrong_beats > 1)
        $display("egress frame %0d: %0d of 49 beats differ from the model", frame.number, wrong_beats);
      frame_reported = 1'b0;
      wrong_beats = 0;
      egress_beat = 0;
      void'(expected_frames.pop_front());
      rb_done_count.add(1, t, t + SLACK_CYCLES * period_ps);
      run_sent++;
      if (run_busy && run_sent >= run_length) begin
        run_busy = 1'b0;
        busy_field.set(0, t, t + SLACK_CYCLES * period_ps);
        done_field.set(1, t, t + SLACK_CYCLES * period_ps);
      end
    end
  endfunction

  // CORE SAMPLE

  bit discard_check;                     // discarded beats must be taken at full rate
  int discard_cycles_checked;

  function automatic void core_sample();
    bit transfer;
    if (!checking)
      return;
    if (core_rst_n !== 1'b1) begin
      if (in_ready !== 1'b0)
        fail("in_ready is not 0 while core_rst_n is asserted");
      if (out_valid !== 1'b0)
        fail("out_valid is not 0 while core_rst_n is asserted");
      core_release_edges = 0;
      return;
    end
    if (core_release_edges < core_release_limit) begin
      core_release_edges++;
      if (in_ready !== 1'b0 || out_valid !== 1'b0)
        fail($sformatf("in_ready %b out_valid %b at core_clk edge %0d after core_rst_n rose, with the %s still in reset",
                       in_ready, out_valid, core_release_edges, core_release_limit == RELEASE_EDGES ? "core" : "tiles"));
    end
    if ($isunknown({in_ready, out_valid, out_first, out_last})) begin
      fail($sformatf("in_ready %b out_valid %b out_first %b out_last %b are unknown after reset", in_ready, out_valid,
                     out_first, out_last));
      return;
    end
    if (in_ready && !accept_open)
      fail(run_busy ? "in_ready is 1 after the run has accepted all its frames" : "in_ready is 1 while no run is active");
    if (discard_check && in_valid && link_state == DISCARDING && header_was_bad && discard_beats >= 2 &&
        accept_open && run_accepted == run_sent && expected_frames.size() == 0) begin
      discard_cycles_checked++;
      if (!in_ready)
        fail($sformatf("in_ready is 0 while the beats of a bad frame are discarded (beat %0d after the header)",
                       discard_beats));
    end
    egress_sample();
    transfer = in_valid && in_ready;
    if (transfer)
      ingress_beat(in_data, in_first, in_last);
    ingress_taken = transfer;
  endfunction

  // REGISTER PORT

  typedef enum {ACCESS_IDLE, ACCESS_WAIT_ACK, ACCESS_ACKED, ACCESS_WAIT_DROP, ACCESS_DONE, ACCESS_ABANDONED} access_state_t;

  access_state_t access_state;
  bit            access_write;
  bit [3:0]      access_address;
  bit [31:0]     access_data;
  bit [31:0]     access_rdata;
  longint        access_start_ps;
  bit            access_core_reset;      // the core was reset while the access waited
  bit            access_start_acts;
  int            ack_count;
  int            usable_cycles;
  int            ack_wait;
  int            access_limit;           // cfg_clk cycles allowed from reg_req to reg_ack
  int            slowest_access;         // cfg_clk cycles from reg_req to reg_ack
  longint        access_first_edge;      // first cfg_clk edge that samples the request
  longint        access_ack_edge;        // cfg_clk edge that samples its reg_ack
  bit            master_keeps_request;   // the master is not reset by cfg_rst_n
  int            drop_wait;
  bit            prev_ack;
  bit            prev_req;
  bit            first_timed;            // raised in the instant a reset was released
  int            first_wait;
  int            slowest_first;

  function automatic void cfg_drive();
    if (access_state == ACCESS_IDLE || access_state == ACCESS_ABANDONED) begin
      reg_write = 1'($urandom);
      reg_addr = 4'($urandom);
      reg_wdata = $urandom;
    end
  endfunction

  function automatic void check_value(string name, bit [31:0] data, int unsigned values[$]);
    string text = "";
    if (contains(values, data))
      return;
    foreach (values[i])
      text = {text, $sformatf(" %h", values[i])};
    fail($sformatf("%s read %h, expected one of%s", name, data, text));
  endfunction

  function automatic void check_bit(string name, bit data, field_model field, longint a, longint b);
    int unsigned values[$];
    field.allowed(a, b, values);
    if (!contains(values, data))
      fail($sformatf("STATUS.%s read %b, expected %0d", name, data, values[0]));
  endfunction

  function automatic void check_count(string name, bit [31:0] data, count_model count, longint a, longint b);
    longint low;
    longint high;
    count.range(a, b, low, high);
    if (data < low || data > high)
      fail($sformatf("%s read %0d, expected %0d to %0d", name, data, low, high));
  endfunction

  function automatic void check_read(bit [3:0] address, bit [31:0] data, longint a, longint b);
    int unsigned values[$];
    case (address)
      RB_COUNT: begin
        rb_count_field.allowed(a, b, values);
        check_value("RB_COUNT", data, values);
      end
      RB_DONE: check_count("RB_DONE", data, rb_done_count, a, b);
      SAT_COUNT: check_count("SAT_COUNT", data, sat_count, a, b);
      STATUS: begin
        if (data[31:7] != 0)
          fail($sformatf("STATUS read %h, bits 31:7 set", data));
        check_bit("busy", data[0], busy_field, a, b);
        check_bit("done", data[1], done_field, a, b);
        check_bit("frame_error", data[2], frame_error_field, a, b);
        check_bit("beat_drop", data[3], beat_drop_field, a, b);
        check_bit("start_ignored", data[4], start_ignored_field, a, b);
        check_bit("seed_sat", data[5], seed_sat_field, a, b);
        check_bit("err_lost", data[6], err_lost_field, a, b);
      end
      ID: begin
        values.push_back(ID_VALUE);
        check_value("ID", data, values);
      end
      ERR_COUNT: begin
        if (data[31:16] != 0)
          fail($sformatf("ERR_COUNT read %h, bits 31:16 set", data));
        check_count("ERR_COUNT", data, err_count, a, b);
        err_count.range(a, b, err_read_low, err_read_high);
      end
      default: begin
        values.push_back(0);
        check_value($sformatf("register %h", address), data, values);
      end
    endcase
  endfunction

  // The earliest time that a read still to be checked can start from.
  function automatic longint read_horizon(longint t);
    return access_state == ACCESS_WAIT_ACK && access_start_ps < t ? access_start_ps : t;
  endfunction

  // Decided when the request is raised, since the run may start at any
  // core_clk edge before the acknowledge.
  function automatic void start_requested();
    int unsigned length;
    access_start_acts = !run_busy;
    if (!access_start_acts)
      return;
    if (!rb_count_field.certain(now_ps(), length))
      fail("bench: START written while RB_COUNT is not known");
    run_length = length;
    run_accepted = 0;
    run_sent = 0;
    if (err_count.total() == err_count.limit)
      err_full_until_ps = NEVER;
    err_count.clear();
    run_busy = length != 0;
    accept_open = length != 0;
  endfunction

  function automatic void apply_write(bit [3:0] address, bit [31:0] data, longint a, longint b);
    case (address)
      RB_COUNT: rb_count_field.set(data[15:0], a, b);
      STATUS: begin
        if (data[2])
          frame_error_field.set(0, a, b);
        if (data[3])
          beat_drop_field.set(0, a, b);
        if (data[4])
          start_ignored_field.set(0, a, b);
        if (data[5])
          seed_sat_field.set(0, a, b);
        if (data[6])
          err_lost_field.set(0, a, b);
      end
      CTRL: begin
        if (data[1]) begin
          frame_error_field.set(0, a, b);
          beat_drop_field.set(0, a, b);
          start_ignored_field.set(0, a, b);
          seed_sat_field.set(0, a, b);
          err_lost_field.set(0, a, b);
        end
        if (data[0]) begin
          if (access_core_reset)
            start_requested();
          if (access_start_acts) begin
            if (err_full_until_ps == NEVER)
              err_full_until_ps = b;
            rb_done_count.clear();
            sat_count.clear();
            busy_field.set(1, a, b);
            done_field.set(0, a, b);
            if (run_length == 0) begin
              busy_field.set(0, a, b + SLACK_CYCLES * period_ps, 1'b0, 1'b1);
              done_field.set(1, a, b + SLACK_CYCLES * period_ps, 1'b0, 1'b1);
            end
          end else begin
            start_ignored_field.set(1, a, b);
          end
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void access_acked();
    longint b = now_ps();
    ack_count++;
    if (verbose)
      $display("%0d ps: register %h %s %h", b, access_address, access_write ? "written" : "reads",
               access_write ? access_data : access_rdata);
    if (access_write)
      apply_write(access_address, access_data, access_start_ps, b);
    else
      check_read(access_address, access_rdata, access_start_ps, b);
  endfunction

  function automatic void cfg_sample();
    bit ack;
    if (!checking)
      return;
    if (cfg_rst_n !== 1'b1 || core_rst_n !== 1'b1) begin
      if (reg_ack !== 1'b0)
        fail("reg_ack is not 0 while a reset is asserted");
      usable_cycles = 0;
      prev_ack = 1'b0;
      prev_req = reg_req;
      ack_wait = 0;
      drop_wait = 0;
      port_release_edges = 0;
      return;
    end
    if (port_release_edges < port_release_limit) begin
      port_release_edges++;
      if (reg_ack !== 1'b0)
        fail($sformatf("reg_ack %b at cfg_clk edge %0d after the resets were released, with the crossing still in reset",
                       reg_ack, port_release_edges));
    end
    if ($isunknown(reg_ack)) begin
      fail("reg_ack is unknown after reset");
      return;
    end
    usable_cycles++;
    ack = reg_ack;

    // The synchronizers count against the first access, since it is
    // acknowledged normally.
    if (first_timed && reg_req && !ack) begin
      first_wait++;
      if (first_wait == ACCESS_CYCLES + 1)
        fail($sformatf("no reg_ack within %0d cfg_clk cycles of the first request after a reset (address %h)",
                       ACCESS_CYCLES, access_address));
    end else if (first_timed && ack) begin
      if (first_wait > slowest_first)
        slowest_first = first_wait;
      first_timed = 1'b0;
    end
    if (ack && !prev_ack && !prev_req)
      fail("reg_ack rose while reg_req was 0");
    if (!ack && prev_ack && prev_req)
      fail("reg_ack fell while reg_req was 1");

    if (reg_req && !ack && usable_cycles > 3) begin
      ack_wait++;
      if (ack_wait == access_limit + 1)
        fail($sformatf("no reg_ack within %0d cfg_clk cycles (address %h)", access_limit, access_address));
      if (ack_wait == 40)
        access_state = ACCESS_ABANDONED;
    end else if (ack) begin
      if (ack_wait > slowest_access)
        slowest_access = ack_wait;
      ack_wait = 0;
    end else if (!reg_req) begin
      ack_wait = 0;
    end
    if (!reg_req && ack) begin
      drop_wait++;
      if (drop_wait == 9)
        fail("reg_ack still 1 8 cfg_clk cycles after reg_req fell");
    end else begin
      drop_wait = 0;
    end

    case (access_state)
      ACCESS_WAIT_ACK:
        if (ack) begin
          access_ack_edge = cfg_edges + 1;
          access_rdata = reg_rdata;
          if (!access_write && $isunknown(reg_rdata))
            fail("reg_rdata is unknown while reg_ack is 1");
          access_state = ACCESS_ACKED;
          access_acked();
        end
      ACCESS_ACKED, ACCESS_WAIT_DROP: begin
        if (ack && !access_write && reg_rdata !== access_rdata)
          fail("reg_rdata changed while reg_ack is 1");
        if (!ack && access_state == ACCESS_WAIT_DROP)
          access_state = ACCESS_DONE;
      end
      default: ;
    endcase
    prev_ack = ack;
    prev_req = reg_req;
  endfunction

  // With hold the master keeps reg_req at 1 after reg_ack, until
  // lower_request.
  task automatic reg_access(input bit write, input bit [3:0] address, input bit [31:0] data,
                            output bit [31:0] rdata, output bit completed, input bit at_once = 1'b0,
                            input bit hold = 1'b0);
    if (!at_once) begin
      @(cfg_drive_slot);
      while (cfg_rst_n !== 1'b1)
        @(cfg_drive_slot);
    end
    access_write = write;
    access_address = address;
    access_data = data;
    access_start_ps = now_ps();
    access_core_reset = core_rst_n !== 1'b1;
    access_start_acts = 1'b0;
    if (write && address == CTRL && data[0] && !access_core_reset)
      start_requested();
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    access_first_edge = cfg_edges + 1;
    access_state = ACCESS_WAIT_ACK;
    wait (access_state != ACCESS_WAIT_ACK);
    if (access_state == ACCESS_ABANDONED) begin
      completed = 1'b0;
      rdata = '0;
      reg_req = 1'b0;
      access_state = ACCESS_IDLE;
      return;
    end
    rdata = access_rdata;
    completed = 1'b1;
    if (hold)
      return;
    @(cfg_drive_slot);
    if (access_state == ACCESS_ACKED) begin
      reg_req = 1'b0;
      access_state = ACCESS_WAIT_DROP;
      wait (access_state != ACCESS_WAIT_DROP);
    end
    access_state = ACCESS_IDLE;
  endtask

  // The master lowers a request that it holds and waits for reg_ack at 0.
  task automatic lower_request();
    reg_req = 1'b0;
    if (access_state == ACCESS_ACKED) begin
      access_state = ACCESS_WAIT_DROP;
      wait (access_state != ACCESS_WAIT_DROP);
    end
    access_state = ACCESS_IDLE;
  endtask

  task automatic write_reg(bit [3:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit completed;
    reg_access(1'b1, address, data, rdata, completed);
    if (!completed)
      fail($sformatf("write of register %h was not acknowledged", address));
  endtask

  task automatic read_reg(bit [3:0] address, output bit [31:0] data);
    bit completed;
    reg_access(1'b0, address, 0, data, completed);
    if (!completed)
      fail($sformatf("read of register %h was not acknowledged", address));
  endtask

  task automatic read_check(bit [3:0] address);
    bit [31:0] data;
    read_reg(address, data);
  endtask

  // Raised in the instant of a release, so that the first cfg_clk edge after
  // it already sees the request.
  task automatic first_access(bit write, bit [3:0] address, bit [31:0] data = 0);
    bit [31:0] rdata;
    bit completed;
    first_timed = 1'b1;
    first_wait = 0;
    reg_access(write, address, data, rdata, completed, 1'b1);
    first_timed = 1'b0;
    if (!completed)
      fail($sformatf("first access after a reset (register %h) was not acknowledged", address));
  endtask

  // RESETS

  function automatic void core_reset_asserted();
    longint t = now_ps();
    if (det_tb_sram_check_pkg::epoch_end_ps.size() > 0)
      det_tb_sram_check_pkg::epoch_end_ps[det_tb_sram_check_pkg::epoch_end_ps.size() - 1] = t;
    reset_fields(t, t + 3 * period_ps);
    ingress_flush();
    link_state = WAITING;
    frame_position = 0;
    gram_seed_change = null;
    header_was_bad = 1'b0;
    expected_frames.delete();
    egress_beat = 0;
    egress_hold = 1'b0;
    frame_reported = 1'b0;
    wrong_beats = 0;
    run_busy = 1'b0;
    accept_open = 1'b0;
    run_length = 0;
    run_accepted = 0;
    run_sent = 0;
    if (access_state == ACCESS_WAIT_ACK)
      access_core_reset = 1'b1;
  endfunction

  // An abandoned write may or may not have landed. A core reset in the same
  // instant clears it either way, so it must be called ahead of
  // core_reset_asserted.
  function automatic void cfg_reset_asserted(bit with_core);
    if (master_keeps_request && !with_core)
      return;
    reg_req = 1'b0;
    if (access_state == ACCESS_WAIT_ACK) begin
      if (!with_core && access_write && access_address == RB_COUNT)
        rb_count_field.set(access_data[15:0], access_start_ps, now_ps(), 1'b1);
      else if (!with_core && access_write && access_address inside {CTRL, STATUS})
        fail("bench: a CTRL or STATUS write must not be abandoned");
      access_state = ACCESS_ABANDONED;
    end else if (access_state inside {ACCESS_ACKED, ACCESS_WAIT_DROP}) begin
      access_state = ACCESS_DONE;
    end
  endfunction

  // PORTS AT AN ASSERTION

  function automatic logic port_value(int port);
    case (port)
      0: return in_ready;
      1: return out_valid;
      default: return reg_ack;
    endcase
  endfunction

  function automatic bit [2:0] port_levels();
    return {reg_ack === 1'b1, out_valid === 1'b1, in_ready === 1'b1};
  endfunction

  // One picosecond after the assertion, with no clock edge between, every
  // port that the reset gates is 0 and every other port is unchanged.
  task automatic check_ports(int kind, bit [2:0] levels, bit [2:0] gated, string reset_name);
    string names [3] = '{"in_ready", "out_valid", "reg_ack"};
    bit [2:0] now_levels;
    #(0.001);
    now_levels = port_levels();
    for (int port = 0; port < 3; port++) begin
      if (gated[port] && port_value(port) !== 1'b0)
        fail($sformatf("%s did not fall with %s", names[port], reset_name));
      else if (!gated[port] && now_levels[port] != levels[port])
        fail($sformatf("%s changed with %s alone", names[port], reset_name));
      else if (levels[port])
        ports_checked[test_mode === 1'b1][kind][port]++;
    end
  endtask

  function automatic void require_ports(int kind, bit [2:0] ports, bit in_test_mode = 1'b0);
    string names [3] = '{"in_ready", "out_valid", "reg_ack"};
    string kinds [3] = '{"core_rst_n", "cfg_rst_n", "both resets"};
    for (int port = 0; port < 3; port++)
      if (ports[port] && ports_checked[in_test_mode][kind][port] == 0)
        fail($sformatf("bench: no assertion of %s%s met %s at 1", kinds[kind], in_test_mode ? " with test_mode at 1" : "",
                       names[port]));
  endfunction

  // ASSERTION

  task automatic assert_core_reset();
    bit [2:0] levels;
    away_from_edges();
    levels = port_levels();
    core_rst_n = 1'b0;
    core_fall_ps = now_ps();
    core_fall_edges = '{core_edges, cfg_edges};
    core_reset_asserted();
    check_ports(0, levels, 3'b111, "core_rst_n");
  endtask

  task automatic assert_cfg_reset();
    bit [2:0] levels;
    away_from_edges();
    levels = port_levels();
    cfg_rst_n = 1'b0;
    cfg_fall_ps = now_ps();
    cfg_fall_edges = '{core_edges, cfg_edges};
    cfg_reset_asserted(1'b0);
    check_ports(1, levels, 3'b100, "cfg_rst_n");
  endtask

  task automatic assert_both_resets();
    bit [2:0] levels;
    away_from_edges();
    levels = port_levels();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_fall_ps = now_ps();
    cfg_fall_ps = core_fall_ps;
    core_fall_edges = '{core_edges, cfg_edges};
    cfg_fall_edges = core_fall_edges;
    cfg_reset_asserted(1'b1);
    core_reset_asserted();
    check_ports(2, levels, 3'b111, "both resets");
  endtask

  // RELEASE

  function automatic longint core_reset_minimum_ps();
    longint core_part = CORE_RESET_CORE_CYCLES * period_ps;
    longint cfg_part = CORE_RESET_CFG_CYCLES * cfg_period_ps;
    return core_part > cfg_part ? core_part : cfg_part;
  endfunction

  function automatic longint cfg_reset_minimum_ps();
    return CFG_RESET_CYCLES * cfg_period_ps;
  endfunction

  // A pulse within 0.2 ns of its minimum counts as one at the minimum, which
  // leaves room for the step away from the clock edges at the release.
  function automatic void count_pulse(string name, longint length_ps, longint minimum_ps);
    if (length_ps < minimum_ps)
      fail($sformatf("bench: %s low for %0d ps, below its minimum of %0d ps", name, length_ps, minimum_ps));
    else if (length_ps < minimum_ps + 200)
      pulses_at_minimum++;
    else
      pulses_longer++;
  endfunction

  // With test_mode at 1 a pulse is counted in edges, and one core_clk edge
  // with one cfg_clk edge is the minimum of either reset.
  function automatic void count_test_pulse(string name, longint fall_edges [2]);
    longint core_span = core_edges - fall_edges[0];
    longint cfg_span = cfg_edges - fall_edges[1];
    if (core_span < 1 || cfg_span < 1)
      fail($sformatf("bench: %s low across %0d core_clk and %0d cfg_clk edges with test_mode at 1, below one of each",
                     name, core_span, cfg_span));
    else if (core_span == 1 && cfg_span == 1)
      test_pulses_at_minimum++;
    else
      test_pulses_longer++;
  endfunction

  task automatic release_core_reset();
    away_from_edges();
    core_rst_n = 1'b1;
    released_ps = now_ps();
    core_release_index = core_edges;
    core_release_limit = test_mode === 1'b1 ? TEST_CORE_RELEASE_EDGES : RELEASE_EDGES;
    port_release_limit = test_mode === 1'b1 ? TEST_PORT_RELEASE_EDGES : RELEASE_EDGES;
    if (test_mode === 1'b1)
      count_test_pulse("core_rst_n", core_fall_edges);
    else
      count_pulse("core_rst_n", now_ps() - core_fall_ps, core_reset_minimum_ps());
    det_tb_sram_check_pkg::epoch_start_ps.push_back(now_ps());
    det_tb_sram_check_pkg::epoch_end_ps.push_back(NEVER);
    if (access_state == ACCESS_WAIT_ACK && access_core_reset)
      access_start_ps = now_ps();
  endtask

  task automatic release_cfg_reset();
    away_from_edges();
    cfg_rst_n = 1'b1;
    released_ps = now_ps();
    port_release_limit = test_mode === 1'b1 ? TEST_PORT_RELEASE_EDGES : RELEASE_EDGES;
    if (test_mode === 1'b1)
      count_test_pulse("cfg_rst_n", cfg_fall_edges);
    else
      count_pulse("cfg_rst_n", now_ps() - cfg_fall_ps, cfg_reset_minimum_ps());
  endtask

  task automatic wait_until_ps(longint t);
    if (t > now_ps())
      #((t - now_ps()) / 1000.0);
  endtask

  // Held for the minimum, one picosecond for rounding, and extra_ps more.
  // With test_mode at 1 the minimum is an edge of each clock, and the
  // release comes 100 ps after the later of the two.
  task automatic hold_test_reset(longint fall_edges [2], longint extra_ps);
    wait (core_edges > fall_edges[0] && cfg_edges > fall_edges[1]);
    #((100 + extra_ps) / 1000.0);
  endtask

  task automatic hold_core_reset(longint extra_ps = 0);
    if (test_mode === 1'b1)
      hold_test_reset(core_fall_edges, extra_ps);
    else
      wait_until_ps(core_fall_ps + core_reset_minimum_ps() + 1 + extra_ps);
    release_core_reset();
  endtask

  task automatic hold_cfg_reset(longint extra_ps = 0);
    if (test_mode === 1'b1)
      hold_test_reset(cfg_fall_edges, extra_ps);
    else
      wait_until_ps(cfg_fall_ps + cfg_reset_minimum_ps() + 1 + extra_ps);
    release_cfg_reset();
  endtask

  task automatic wait_core_phase(int phase_ps);
    @(core_drive_slot);
    if (phase_ps > 100)
      #((phase_ps - 100) / 1000.0);
  endtask

  task automatic wait_cfg_phase(int phase_ps);
    @(cfg_drive_slot);
    if (phase_ps > 200)
      #((phase_ps - 200) / 1000.0);
  endtask

  task automatic core_reset_pulse(int phase_ps, longint extra_ps = 0);
    wait_core_phase(phase_ps);
    assert_core_reset();
    hold_core_reset(extra_ps);
  endtask

  task automatic cfg_reset_pulse(int phase_ps, longint extra_ps = 0);
    wait_cfg_phase(phase_ps);
    assert_cfg_reset();
    hold_cfg_reset(extra_ps);
  endtask

  // Both asserted in one instant, each released after its own minimum.
  task automatic both_reset_pulse(int phase_ps, longint core_extra_ps = 0, longint cfg_extra_ps = 0);
    wait_cfg_phase(phase_ps);
    assert_both_resets();
    fork
      hold_core_reset(core_extra_ps);
      hold_cfg_reset(cfg_extra_ps);
    join
  endtask

  // kind 0 is core_rst_n alone, 1 is cfg_rst_n alone and 2 is both
  task automatic reset_of_kind(int kind, longint extra_ps = 0);
    case (kind)
      0: begin
        assert_core_reset();
        hold_core_reset(extra_ps);
      end
      1: begin
        assert_cfg_reset();
        hold_cfg_reset(extra_ps);
      end
      default: begin
        assert_both_resets();
        fork
          hold_core_reset(extra_ps);
          hold_cfg_reset(extra_ps);
        join
      end
    endcase
  endtask

  // The reset lands while reg_ack is 1 and before the master has seen it.
  task automatic reset_on_ack(int kind, bit write, bit [3:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit completed;
    fork
      reg_access(write, address, data, rdata, completed);
      begin
        @(posedge reg_ack);
        #(3.3);
        reset_of_kind(kind);
      end
    join
    if (kind == 0 && !completed)
      fail($sformatf("an access to register %h whose reg_ack a core reset took was not performed again", address));
  endtask

  function automatic void offer_now();
    if (ingress_offered || ingress_queue.size() == 0)
      return;
    ingress_offered = 1'b1;
    ingress_gap_left = 0;
    in_valid = 1'b1;
    in_data = ingress_queue[0].data;
    in_first = ingress_queue[0].first;
    in_last = ingress_queue[0].last;
  endfunction

  function automatic void pulse_summary();
    $display("reset pulses: %0d at the minimum, %0d longer; first access after a reset took up to %0d cfg_clk cycles",
             pulses_at_minimum, pulses_longer, slowest_first);
    if (pulses_at_minimum == 0 || pulses_longer == 0)
      fail("bench: the resets were not driven both at their minimum and longer");
  endfunction

  // TEST MODE

  // The bench changes test_mode only with both resets high and every
  // synchronizer refilled, three edges of each clock after the last release,
  // and the change must leave every port as it was. scan_en stays 0.
  task automatic set_test_mode(bit value);
    bit [2:0] levels;
    if (core_rst_n !== 1'b1 || cfg_rst_n !== 1'b1)
      fail("bench: test_mode changed while a reset is asserted");
    wait_until_ps(released_ps + RELEASE_EDGES * cfg_period_ps + 1);
    away_from_edges();
    levels = port_levels();
    test_mode = value;
    #(0.001);
    if (port_levels() != levels)
      fail($sformatf("in_ready, out_valid and reg_ack went from %b to %b as test_mode changed to %b", levels,
                     port_levels(), value));
    $display("%0d ps: test_mode %b, scan_en %b, with frames %0d accepted and %0d sent in the run", now_ps(), test_mode,
             scan_en, run_accepted, run_sent);
  endtask

  // A pulse with test_mode at 1 across one coming cfg_clk edge and core_count
  // core_clk edges, from the one nearest to it. A phase of 0 to 7 picks the
  // first core_clk edge in reset by its place among the eight edges of a
  // window, counted from the last core release.
  task automatic test_pulse(int kind, int core_count = 1, int phase = -1);
    longint cfg_edge = cfg_first_edge_ps + ((now_ps() + 2000 - cfg_first_edge_ps) / cfg_period_ps + 1) * cfg_period_ps;
    longint core_index;
    longint core_edge;
    longint last_core;
    if (test_mode !== 1'b1)
      fail("bench: a test_mode reset pulse with test_mode at 0");
    forever begin
      longint below = (cfg_edge - first_edge_ps) / period_ps;
      bit found = 1'b0;
      if (phase < 0) begin
        core_index = (cfg_edge - first_edge_ps + period_ps / 2) / period_ps;
        break;
      end
      // either core_clk edge beside the cfg_clk edge, if the pulse still
      // spans no other
      for (longint index = below; index <= below + 1; index++) begin
        longint first = first_edge_ps + index * period_ps;
        longint apart = first > cfg_edge ? first - cfg_edge : cfg_edge - first - (core_count - 1) * period_ps;
        if ((index + 1 - core_release_index) % 8 == phase && apart < 800) begin
          core_index = index;
          found = 1'b1;
        end
      end
      if (found)
        break;
      cfg_edge += cfg_period_ps;
    end
    core_edge = first_edge_ps + core_index * period_ps;
    last_core = core_edge + (core_count - 1) * period_ps;
    wait_until_ps((core_edge < cfg_edge ? core_edge : cfg_edge) - 100);
    case (kind)
      0: assert_core_reset();
      1: assert_cfg_reset();
      default: assert_both_resets();
    endcase
    wait_until_ps((last_core > cfg_edge ? last_core : cfg_edge) + 100);
    if (kind != 1)
      release_core_reset();
    if (kind != 0)
      release_cfg_reset();
  endtask

  // Frames in flight on both links and a read of STATUS waiting for its
  // reg_ack when the pulse lands. A core reset holds the read and performs it
  // again, and a cfg reset abandons it.
  task automatic test_reset_in_traffic(int kind, int core_count);
    bit [31:0] data;
    bit completed;
    wait_links_busy(6000);
    fork
      reg_access(1'b0, STATUS, 0, data, completed);
      begin
        wait (access_state == ACCESS_WAIT_ACK);
        test_pulse(kind, core_count);
      end
    join
    if (kind == 0 && !completed)
      fail("a read held over a core reset with test_mode at 1 was not performed");
  endtask

  function automatic void test_pulse_summary();
    $display("test_mode resets: %0d across one edge of each clock, %0d longer", test_pulses_at_minimum,
             test_pulses_longer);
    if (test_pulses_at_minimum == 0 || test_pulses_longer == 0)
      fail("bench: the resets with test_mode at 1 were not driven both at their minimum and longer");
  endfunction

  // STIMULUS

  bit [7:0] next_tag;

  function automatic void send_random(int count);
    repeat (count) begin
      push_frame(rb_maker::random_rb(next_tag));
      next_tag++;
    end
  endfunction

  // RUN CONTROL

  task automatic wait_core(int cycles);
    repeat (cycles)
      @(core_drive_slot);
  endtask

  task automatic start_run(int count);
    write_reg(RB_COUNT, count);
    write_reg(CTRL, START);
  endtask

  task automatic wait_run_end(int limit_cycles);
    longint deadline = core_edges + limit_cycles;
    while (run_busy && core_edges < deadline)
      @(core_drive_slot);
    if (run_busy)
      fail($sformatf("run did not end within %0d cycles (%0d of %0d frames accepted, %0d sent)", limit_cycles,
                     run_accepted, run_length, run_sent));
    wait_core(SLACK_CYCLES);
  endtask

  task automatic wait_accepted(int count, int limit_cycles);
    longint deadline = core_edges + limit_cycles;
    while (run_accepted < count && core_edges < deadline)
      @(core_drive_slot);
    if (run_accepted < count)
      fail($sformatf("only %0d of %0d frames accepted", run_accepted, count));
  endtask

  task automatic wait_sent(int count, int limit_cycles);
    longint deadline = core_edges + limit_cycles;
    while (run_sent < count && core_edges < deadline)
      @(core_drive_slot);
    if (run_sent < count)
      fail($sformatf("only %0d of %0d frames sent within %0d cycles", run_sent, count, limit_cycles));
  endtask

  task automatic run_frames(int count, int limit_cycles = 0);
    start_run(count);
    send_random(count);
    wait_run_end(limit_cycles > 0 ? limit_cycles : 600 * count + 3000);
  endtask

  task automatic check_registers();
    for (int address = 0; address <= 6; address++)
      read_check(4'(address));
  endtask

  // IDLE GAPS

  // Each pair of RBs is held back from the pair before by a delay that grows
  // in steps of 2 cycles, so that the next pair starts after 0 to
  // GAP_WINDOWS idle windows, most at several phases. The SRAM trace gives
  // the gaps that were run, and finish_run fails on one that is missing.
  // No delay of the sweep gives a gap from GAP_HOLE_FIRST to GAP_HOLE_LAST
  // windows, so those are not asked for.
  localparam int GAP_HOLE_FIRST = NUM_TILES == 16 ? 1 : 3;
  localparam int GAP_HOLE_LAST = NUM_TILES == 16 ? 2 : 7;
  localparam int GAP_WINDOWS = NUM_TILES == 16 ? 8 : 11;
  localparam int GAP_STEPS = 50;

  bit gap_sweep_run;

  task automatic gap_sweep();
    start_run(2 * GAP_STEPS + 1);
    for (int step = 0; step < GAP_STEPS; step++) begin
      send_random(2);
      wait_accepted(2 * step + 2, 2 * PAIR_CYCLES + 400);
      wait_core(PAIR_CYCLES - 176 + 2 * step);
    end
    send_random(1);
    wait_run_end(2 * PAIR_CYCLES + 1000);
    check_registers();
    gap_sweep_run = 1'b1;
  endtask

  function automatic void check_gaps();
    string seen = "";
    foreach (det_tb_sram_check_pkg::idle_gaps[gap])
      seen = {seen, $sformatf(" %0d:%0d", gap, det_tb_sram_check_pkg::idle_gaps[gap])};
    $display("idle windows before a pair (windows:pairs)%s, %0d pairs with slot B idle", seen,
             det_tb_sram_check_pkg::lone_pairs);
    if (!gap_sweep_run)
      return;
    for (int gap = 0; gap <= GAP_WINDOWS; gap++)
      if ((gap < GAP_HOLE_FIRST || gap > GAP_HOLE_LAST) && !det_tb_sram_check_pkg::idle_gaps.exists(gap))
        fail($sformatf("bench: no pair started after exactly %0d idle windows", gap));
    if (det_tb_sram_check_pkg::lone_pairs == 0)
      fail("bench: no pair ran with slot B idle");
  endfunction

  // TESTS

  task automatic test_workload();
    int count = NUM_TILES == 16 ? 20 : 10;
    int pairs = (count - 3) / 2;
    real interval;
    start_run(count);
    send_random(count);
    wait_run_end(300 * count + 3000);
    check_registers();
    if (egress_starts.size() != count) begin
      fail($sformatf("%0d egress frames seen, expected %0d", egress_starts.size(), count));
      return;
    end
    interval = real'(egress_starts[2 + 2 * pairs] - egress_starts[2]) / real'(2 * pairs);
    $display("FIGURE rb_interval_cycles %0d", int'($ceil(interval)));
    if (interval > RB_INTERVAL_LIMIT)
      fail($sformatf("RB interval %0.2f cycles is above %0d", interval, RB_INTERVAL_LIMIT));
    print_latency = 1'b1;
  endtask

  bit background_reads;
  bit background_done;

  // One RB alone, so slot B runs idle passes, then every register, then the
  // gap sweep.
  task automatic test_lone();
    int short_lasts [2] = '{12, 40};
    int limit;
    run_frames(1);
    for (int address = 0; address < 16; address++)
      read_check(4'(address));

    // A header cuts a frame after its Gram part, and the good frame behind it
    // fills the same buffer while the seed of the first may still run. Only
    // the seed of the good frame may mark the buffer seeded.
    for (int cut = 40; cut <= 60; cut += 10) begin
      start_run(1);
      push_frame(rb_maker::random_rb(next_tag), cut, 80);
      next_tag++;
      send_random(1);
      wait_run_end(2000);
    end

    // A short frame leaves slot B empty, so the good frame before it must
    // leave without waiting for another. The bound allows for the seed, two
    // windows to the start, a whole pair with its pass latency and the 49
    // egress beats.
    limit = SEED_CYCLES + 16 + PAIR_CYCLES + LATENCY_LIMIT + 49 + SLACK_CYCLES;
    foreach (short_lasts[i]) begin
      start_run(2);
      send_random(1);
      push_frame(rb_maker::random_rb(next_tag), short_lasts[i] + 1, short_lasts[i]);
      next_tag++;
      wait (ingress_queue.size() == 0);
      wait_sent(1, limit);
      send_random(1);
      wait_run_end(2000);
    end

    // The second header is sent at every delay over six windows, so that one
    // of them lands on the edge where the pair decides to start with slot B
    // idle.
    start_run(96);
    for (int delay = 0; delay < 48; delay++) begin
      send_random(1);
      wait (ingress_queue.size() == 0);
      wait_core(delay);
      send_random(1);
      wait_sent(2 * delay + 2, 2000);
    end
    wait_run_end(2000);
    check_registers();

    gap_sweep();
  endtask

  task automatic test_traffic();
    int lengths [5] = '{1, 3, 8, 5, 1};
    ingress_gap_percent = 30;
    egress_ready_percent = 60;
    foreach (lengths[i]) begin
      if (i == 2) begin
        ingress_gap_percent = 0;
        egress_ready_percent = 35;
      end else if (i == 3) begin
        ingress_gap_percent = 60;
        egress_ready_percent = 100;
      end
      start_run(lengths[i]);
      send_random(lengths[i]);
      background_reads = 1'b1;
      fork
        begin
          while (background_reads) begin
            read_check(STATUS);
            read_check(RB_DONE);
            read_check(SAT_COUNT);
          end
          background_done = 1'b1;
        end
      join_none
      wait_run_end(3000 * lengths[i] + 4000);
      background_reads = 1'b0;
      wait (background_done);
      background_done = 1'b0;
      wait_core(40);
      check_registers();
    end

    // With the egress stopped, two pairs run and two more fill all four
    // buffers, after which no header is taken. The pair that starts once the
    // egress resumes must keep its input regions until its last window. The
    // lone RB between the two rounds is one pair, so the stopped pair has
    // parity 0 in one round and parity 1 in the other.
    ingress_gap_percent = 0;
    for (int round = 0; round < 2; round++) begin
      egress_ready_percent = 0;
      start_run(12);
      send_random(12);
      wait_accepted(8, 4000);
      wait_core(400);
      if (run_accepted != 8)
        fail($sformatf("%0d frames accepted while the egress was stopped, expected 8", run_accepted));
      egress_ready_percent = 100;
      wait_run_end(4000);
      if (round == 0)
        run_frames(1);
    end
    check_registers();
  endtask

  task automatic test_framing();
    rb_input_t rb;
    int good = 18;
    int reserved_bits [3] = '{16, 37, 55};
    discard_check = 1'b1;
    ingress_gap_percent = 10;
    start_run(good);

    // stray beats while waiting for a header
    push_beat(64'h1234, 1'b0, 1'b0);
    push_beat(64'h5678, 1'b0, 1'b1);
    send_random(1);

    // short frames
    push_frame(rb_maker::random_rb(8'hA0), 41, 40);
    send_random(1);
    push_frame(rb_maker::random_rb(8'hA1), 13, 12);
    send_random(1);
    push_frame(rb_maker::random_rb(8'hA2), 71, 70);
    send_random(1);
    push_frame(rb_maker::random_rb(8'hA3), 1, 0);
    send_random(1);

    // a long frame: beat 80 without in_last, then one beat more
    push_frame(rb_maker::random_rb(8'hA4), 82, 81);
    send_random(1);

    // bad headers
    push_frame(rb_maker::random_rb(8'hA5), 81, 80, 64'h0100_0000_0000_0000);
    send_random(1);
    foreach (reserved_bits[i]) begin
      push_frame(rb_maker::random_rb(8'hA6 + 8'(i)), 81, 80, 64'h1 << reserved_bits[i]);
      send_random(1);
    end
    rb = rb_maker::random_rb(8'hA9);
    rb.exponent = 8'h80;
    push_frame(rb);
    send_random(1);

    // in_first inside a frame starts the next frame
    push_frame(rb_maker::random_rb(8'hB0), 50, 80);
    send_random(1);
    push_frame(rb_maker::random_rb(8'hB1), 5, 80);
    send_random(1);
    push_frame(rb_maker::random_rb(8'hB2), 80, 80);
    send_random(1);

    // exponent limits
    rb = rb_maker::random_rb(8'hFF);
    rb.exponent = 8'd127;
    push_frame(rb);
    rb = rb_maker::random_rb(8'h00);
    rb.exponent = 8'h81;
    push_frame(rb);

    // stray beats after a good frame, then the last frame
    push_beat(64'h9ABC, 1'b0, 1'b0);
    send_random(1);

    // a bad header on an idle node, whose beats must be taken at full rate
    wait (run_accepted == good - 1);
    wait (expected_frames.size() == 0);
    ingress_gap_percent = 0;
    push_frame(rb_maker::random_rb(8'hC0), 81, 80, 64'h0000_0000_0001_0000);
    send_random(1);

    wait_run_end(40000);
    check_registers();
    if (run_accepted != good)
      fail($sformatf("%0d good frames accepted, expected %0d", run_accepted, good));
    if (discard_cycles_checked < 70)
      fail($sformatf("bench: only %0d cycles of discarded beats were checked for full rate", discard_cycles_checked));

    // W1C, one bit at a time, and the read-only bits
    write_reg(STATUS, 32'h4);
    read_check(STATUS);
    write_reg(STATUS, 32'h8);
    read_check(STATUS);
    write_reg(STATUS, 32'h3);
    read_check(STATUS);
    write_reg(STATUS, 32'hFFFF_FFC0);
    read_check(STATUS);

    discard_counts();
    discard_saturation();
  endtask

  // ERR_COUNT

  localparam int SATURATING_HEADERS = 65600;
  localparam int ERR_COUNT_FULL = 32'hFFFF;
  localparam beat_t BAD_CODE_HEADER = 64'hC200_0000_0000_0000;

  task automatic expect_err_count(string after, int unsigned expected);
    bit [31:0] data;
    if (err_count.total() != expected)
      fail($sformatf("bench: ERR_COUNT model holds %0d after %s, expected %0d", err_count.total(), after, expected));
    wait_core(SLACK_CYCLES);
    read_reg(ERR_COUNT, data);
    if (data != expected)
      fail($sformatf("ERR_COUNT after %s read %0d, expected %0d", after, data, expected));
  endtask

  // One kind at a time, each followed by a good frame so that the read comes
  // after the discard has been counted.
  task automatic discard_counts();
    ingress_gap_percent = 0;
    start_run(4);
    expect_err_count("START", 0);

    push_frame(rb_maker::random_rb(8'hD0), 41, 40);
    send_random(1);
    wait_accepted(1, 4000);
    expect_err_count("a short frame", 1);

    push_frame(rb_maker::random_rb(8'hD1), 82, 81);
    send_random(1);
    wait_accepted(2, 4000);
    expect_err_count("a long frame", 2);

    push_frame(rb_maker::random_rb(8'hD2), 81, 80, 64'h0100_0000_0000_0000);
    send_random(1);
    wait_accepted(3, 4000);
    expect_err_count("a bad header", 3);

    push_frame(rb_maker::random_rb(8'hD3), 30, 80);
    push_frame(rb_maker::random_rb(8'hD4), 81, 80, 64'h0000_0000_0001_0000);
    send_random(1);
    wait_run_end(6000);
    expect_err_count("a frame cut by a bad header", 4);
  endtask

  // Back-to-back bad headers are one event a beat. ERR_COUNT is read all
  // through the burst, and START is written once in the middle of it. The
  // burst stops where the count reaches 0xFFFF, and single bad headers then
  // set err_lost between its clears.
  task automatic discard_saturation();
    bit [31:0] data;
    bit [31:0] before_start;
    bit [31:0] after_start;
    int reads = 0;
    int reads_between = 0;
    bit start_written = 1'b0;
    ingress_gap_percent = 0;
    start_run(1);
    repeat (ERR_COUNT_FULL)
      push_beat(BAD_CODE_HEADER, 1'b1, 1'b0);

    while (ingress_queue.size() > 0) begin
      read_reg(ERR_COUNT, data);
      if (data < err_read_low || data > err_read_high)
        fail($sformatf("ERR_COUNT read %0d during a burst of discards, expected %0d to %0d", data, err_read_low,
                       err_read_high));
      reads++;
      if (data > 0 && data < ERR_COUNT_FULL)
        reads_between++;
      if (!start_written && ingress_queue.size() < ERR_COUNT_FULL / 2) begin
        read_reg(ERR_COUNT, before_start);
        write_reg(CTRL, START);
        read_reg(ERR_COUNT, after_start);
        read_check(STATUS);
        if (after_start < before_start)
          fail($sformatf("ERR_COUNT fell from %0d to %0d across a START written while busy", before_start,
                         after_start));
        if (ingress_queue.size() < 1000)
          fail("bench: the discards ended before START was written");
        start_written = 1'b1;
      end
    end
    expect_err_count($sformatf("%0d bad headers", ERR_COUNT_FULL), ERR_COUNT_FULL);
    expect_err_lost("ERR_COUNT reached 0xFFFF", 1'b0);
    $display("ERR_COUNT: %0d reads during %0d discards, %0d of them between 0 and 65535", reads, ERR_COUNT_FULL,
             reads_between);
    if (!start_written || reads_between < 100)
      fail($sformatf("bench: %0d of %0d reads fell inside the burst of discards", reads_between, reads));

    lost_event();
    expect_err_lost("the first uncounted event", 1'b1);
    expect_err_count("the first uncounted event", ERR_COUNT_FULL);
    write_reg(CTRL, CLEAR);
    expect_err_lost("CLEAR", 1'b0);
    lost_event();
    expect_err_lost("an uncounted event after CLEAR", 1'b1);
    write_reg(STATUS, 32'hFFFF_FFBF);
    expect_err_lost("a write of STATUS with bit 6 at 0", 1'b1);
    write_reg(RB_COUNT, 32'h40);
    expect_err_lost("a write of 0x40 to RB_COUNT", 1'b1);
    expect_err_lost("a write of 0x40 to RB_COUNT and a read", 1'b1);
    write_reg(RB_COUNT, 1);
    write_reg(STATUS, 32'h40);
    expect_err_lost("a write of 1 to bit 6", 1'b0);
    lost_event_sweeps();

    // the rest of the burst, then START while busy
    repeat (SATURATING_HEADERS - ERR_COUNT_FULL - 2)
      push_beat(BAD_CODE_HEADER, 1'b1, 1'b0);
    wait (ingress_queue.size() == 0);
    expect_err_count($sformatf("%0d bad headers", SATURATING_HEADERS), ERR_COUNT_FULL);
    expect_err_lost($sformatf("%0d bad headers", SATURATING_HEADERS), 1'b1);
    write_reg(CTRL, START);
    expect_err_lost("a START written while busy", 1'b1);
    send_random(1);
    wait_run_end(4000);
    read_check(STATUS);

    start_run(1);
    expect_err_count("START", 0);
    expect_err_lost("a START that begins a run", 1'b1);
    send_random(1);
    wait_run_end(4000);
    check_registers();

    assert_core_reset();
    hold_core_reset();
    expect_err_lost("a core reset", 1'b0);
    check_registers();
  endtask

  task automatic lost_event();
    push_beat(BAD_CODE_HEADER, 1'b1, 1'b0);
    wait (ingress_queue.size() == 0);
  endtask

  // ERR_LOST AT THE EDGE OF AN ACCESS

  localparam int SWEEP_OFFSETS = 24;

  // The access and one uncounted event, offered after the given number of
  // core_clk edges. The edges are counted from a whole number of core_clk
  // periods before the cfg_clk edge that samples the request, because the
  // access lands at a fixed core_clk edge after that sample, whatever the
  // phase between the clocks.
  task automatic event_beside_access(bit write, bit [3:0] address, bit [31:0] data, int offset,
                                     output bit [31:0] rdata);
    longint lead_ps = (cfg_period_ps - 200) % period_ps;  // the request is raised 200 ps after a cfg_clk edge
    rdata = '0;
    fork
      begin
        if (write)
          write_reg(address, data);
        else
          read_reg(address, rdata);
      end
      begin
        @(cfg_drive_slot);
        #(lead_ps / 1000.0);
        repeat (offset + 1)
          @(posedge core_clk);
        @(core_drive_slot);
        push_beat(BAD_CODE_HEADER, 1'b1, 1'b0);
      end
    join
    wait (ingress_queue.size() == 0);
    wait_core(SLACK_CYCLES);
  endtask

  function automatic void check_sweep(string name, int ones, int zeros);
    $display("err_lost sweep of %s: %0d offsets read 1, %0d read 0", name, ones, zeros);
    if (ones == 0 || zeros == 0)
      fail($sformatf("bench: the sweep of %s never moved the event across the access", name));
  endfunction

  // ERR_COUNT stays at 0xFFFF, so every event sets frame_error and err_lost
  // at the same edge, and 0x44 or CLEAR clears both at the same edge. Bit 6
  // must therefore equal bit 2 in every read, wherever the access lands.
  task automatic sweep_clear(string name, bit [3:0] address, bit [31:0] data);
    bit [31:0] rdata;
    int ones = 0;
    int zeros = 0;
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      event_beside_access(1'b1, address, data, offset, rdata);
      read_reg(STATUS, rdata);
      if (rdata[6] != rdata[2])
        fail($sformatf("STATUS read %h after %s met an uncounted event at offset %0d, bits 6 and 2 differ",
                       rdata, name, offset));
      if (rdata[2])
        ones++;
      else
        zeros++;
    end
    check_sweep(name, ones, zeros);
  endtask

  task automatic sweep_read();
    bit [31:0] rdata;
    int ones = 0;
    int zeros = 0;
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      write_reg(STATUS, 32'h44);
      wait_core(SLACK_CYCLES);
      event_beside_access(1'b0, STATUS, 0, offset, rdata);
      if (rdata[6] != rdata[2])
        fail($sformatf("STATUS read %h met an uncounted event at offset %0d, bits 6 and 2 differ", rdata,
                       offset));
      if (rdata[2])
        ones++;
      else
        zeros++;
    end
    check_sweep("a read of STATUS", ones, zeros);
  endtask

  // START while busy leaves err_lost, so the event must set it at every offset.
  task automatic sweep_ignored_start();
    bit [31:0] rdata;
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      write_reg(STATUS, 32'h40);
      wait_core(SLACK_CYCLES);
      event_beside_access(1'b1, CTRL, START, offset, rdata);
      read_reg(STATUS, rdata);
      if (!rdata[6])
        fail($sformatf("STATUS.err_lost read 0 after a START written while busy met an uncounted event at offset %0d",
                       offset));
    end
  endtask

  task automatic lost_event_sweeps();
    sweep_clear("a write of 0x44 to STATUS", STATUS, 32'h44);
    sweep_clear("CLEAR", CTRL, CLEAR);
    sweep_read();
    sweep_ignored_start();
    write_reg(STATUS, 32'h54);
    expect_err_lost("the sweeps", 1'b0);
  endtask

  task automatic expect_err_lost(string after, bit expected);
    bit [31:0] data;
    int unsigned modelled;
    wait_core(SLACK_CYCLES);
    if (!err_lost_field.certain(now_ps(), modelled) || modelled != expected)
      fail($sformatf("bench: the err_lost model is not %0d after %s", expected, after));
    read_reg(STATUS, data);
    if (data[6] != expected)
      fail($sformatf("STATUS.err_lost after %s read %b, expected %b", after, data[6], expected));
  endtask

  task automatic test_arith();
    // corners without seed saturation, both slots full
    start_run(4);
    for (int kind = 0; kind < 4; kind++)
      push_frame(rb_maker::corner_rb(kind, 8'(kind)));
    wait_run_end(8000);
    check_registers();
    if (sat_count.total() == 0)
      fail("bench: the arithmetic corners saturate nothing");

    // seed saturation, one RB per run, with CLEAR between
    for (int kind = 4; kind < 8; kind++) begin
      start_run(1);
      push_frame(rb_maker::corner_rb(kind, 8'(kind)));
      wait_run_end(4000);
      check_registers();
      write_reg(CTRL, CLEAR);
      read_check(STATUS);
    end

    // an odd count mixing both
    start_run(3);
    push_frame(rb_maker::corner_rb(1, 8'h11));
    push_frame(rb_maker::corner_rb(4, 8'h12));
    push_frame(rb_maker::corner_rb(0, 8'h13));
    wait_run_end(8000);
    check_registers();
  endtask

  task automatic test_regs();
    bit [31:0] data;
    for (int address = 0; address < 16; address++)
      read_check(4'(address));

    // writes that must not land
    for (int address = 2; address < 16; address++)
      if (address != STATUS)
        write_reg(4'(address), 32'hFFFF_FFFF);
    write_reg(RB_COUNT, 32'hFFFF_1234);
    for (int address = 0; address < 16; address++)
      read_check(4'(address));

    // a run of zero RBs ends at once
    write_reg(RB_COUNT, 0);
    write_reg(CTRL, START);
    read_check(STATUS);
    read_check(RB_DONE);

    // START while busy, and RB_COUNT written during the run
    start_run(3);
    send_random(1);
    write_reg(CTRL, START);
    read_check(STATUS);
    write_reg(RB_COUNT, 5);
    read_check(RB_COUNT);
    send_random(2);
    wait_accepted(3, 4000);
    send_random(1);                      // must wait, the run takes only three
    wait_run_end(6000);
    check_registers();
    if (run_accepted != 3)
      fail($sformatf("run of 3 accepted %0d frames", run_accepted));
    ingress_flush();

    // the next START latches 5; START with CLEAR while busy clears, then is ignored
    write_reg(CTRL, START);
    send_random(1);
    write_reg(CTRL, CLEAR);
    read_check(STATUS);
    push_beat(64'h0, 1'b1, 1'b1);        // short frame sets frame_error
    send_random(1);
    wait_accepted(2, 4000);
    read_check(STATUS);
    write_reg(CTRL, START | CLEAR);
    read_check(STATUS);
    send_random(3);
    read_check(RB_DONE);
    read_check(SAT_COUNT);
    wait_run_end(8000);
    check_registers();

    // START with CLEAR while idle
    write_reg(STATUS, 32'h10);
    read_check(STATUS);
    push_beat(64'h0, 1'b1, 1'b1);
    write_reg(RB_COUNT, 2);
    write_reg(CTRL, START);
    send_random(1);
    wait_accepted(1, 4000);
    read_check(STATUS);
    write_reg(CTRL, CLEAR | START);
    read_check(STATUS);
    send_random(1);
    wait_run_end(6000);
    check_registers();
    write_reg(CTRL, CLEAR | START);
    read_check(STATUS);
    send_random(2);
    wait_run_end(6000);
    for (int address = 0; address < 16; address++)
      read_check(4'(address));
    read_reg(ID, data);
  endtask

  // First accesses after a core reset: every register at its reset value
  // before START, and a header offered before in_ready rises. With at_once
  // the request and the header start in the instant of the release.
  task automatic after_core_reset(int count, bit at_once = 1'b0);
    send_random(count);
    if (at_once) begin
      offer_now();
      first_access(1'b0, STATUS);
    end else begin
      read_check(STATUS);
    end
    check_registers();
    start_run(count);
    wait_run_end(800 * count + 3000);
    check_registers();
  endtask

  // The master raises a write and drops it again after `cycles` cfg_clk
  // edges, with reg_ack still 0.
  task automatic withdrawn_write(bit [3:0] address, bit [31:0] data, int cycles);
    @(cfg_drive_slot);
    access_write = 1'b1;
    access_address = address;
    access_data = data;
    access_start_ps = now_ps();
    access_core_reset = core_rst_n !== 1'b1;
    access_state = ACCESS_WAIT_ACK;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    repeat (cycles)
      @(cfg_drive_slot);
    reg_req = 1'b0;
    access_state = ACCESS_IDLE;
  endtask

  // Waits for a cycle in which one frame is part way into the ingress with
  // in_ready at 1 and another part way out of the egress with out_valid at 1.
  task automatic wait_links_busy(int limit_cycles);
    longint deadline = core_edges + limit_cycles;
    do
      @(core_drive_slot);
    while (!(link_state == INSIDE && frame_position >= 8 && in_valid && in_ready && egress_beat >= 4 && out_valid) &&
           core_edges < deadline);
    if (core_edges >= deadline)
      fail("bench: no cycle with frames in flight on both links");
  endtask

  task automatic test_core_reset();
    int phases [4] = '{150, 420, 660, 910};
    bit [31:0] data;
    bit completed;
    egress_ready_percent = 70;

    // during ingress of a frame, then of the vectors
    start_run(6);
    send_random(6);
    wait (run_accepted == 1 && frame_position == 20);
    core_reset_pulse(phases[0]);
    after_core_reset(2, 1'b1);

    start_run(4);
    send_random(4);
    wait (run_accepted == 2 && frame_position == 60);
    core_reset_pulse(phases[1]);
    after_core_reset(1);

    // during compute, before any egress
    start_run(2);
    send_random(2);
    wait (run_accepted == 2);
    wait_core(30);
    core_reset_pulse(phases[2], 2 * cfg_period_ps + 4700);
    after_core_reset(2, 1'b1);

    // during the second egress frame, held by back-pressure
    egress_ready_percent = 30;
    start_run(3);
    send_random(3);
    wait (run_sent == 1 && egress_beat == 10);
    core_reset_pulse(phases[3]);
    egress_ready_percent = 100;
    after_core_reset(3);

    // frames in flight on both links while the run is busy
    start_run(8);
    send_random(8);
    wait_links_busy(6000);
    #(0.4);
    reset_of_kind(0);
    after_core_reset(2, 1'b1);

    // with the link idle while the run waits for frames, then one complete frame
    start_run(3);
    send_random(1);
    wait (run_sent == 1);
    wait_core(20);
    core_reset_pulse(phases[1], 40 * period_ps);
    after_core_reset(1);

    // a write raised and withdrawn while core_rst_n is low is never performed
    wait_core_phase(phases[0]);
    assert_core_reset();
    withdrawn_write(RB_COUNT, 32'h55, 2);
    hold_core_reset();
    read_check(RB_COUNT);
    read_check(STATUS);

    // A START whose reg_ack the reset takes before the master has seen it is
    // performed again. The reset has cleared RB_COUNT by then, so the second
    // START is a run of no RBs, which ends at once.
    write_reg(RB_COUNT, 2);
    reset_on_ack(0, 1'b1, CTRL, START);
    read_check(STATUS);
    read_check(RB_DONE);
    after_core_reset(1);

    // START written while core_rst_n is held low, and a header offered in
    // the instant of the release
    wait_core_phase(phases[2]);
    assert_core_reset();
    fork
      begin
        int acks = ack_count;
        reg_access(1'b1, CTRL, START, data, completed);
        if (!completed || ack_count != acks + 1)
          fail("START held over a core reset was not acknowledged exactly once");
      end
      begin
        repeat (30) @(posedge cfg_clk);
        if (access_state != ACCESS_WAIT_ACK)
          fail("START was acknowledged while core_rst_n was asserted");
        #(phases[3] / 1000.0);
        release_core_reset();
        send_random(2);
        offer_now();
      end
    join
    read_check(STATUS);
    read_check(RB_DONE);
    check_registers();
    start_run(2);
    wait_run_end(4600);
    check_registers();

    // TEST MODE
    // test_mode rises in mid-traffic with scan_en at 0. Each pulse spans one
    // edge of each clock or more, and every run after it must be bit-exact.
    start_run(8);
    send_random(8);
    wait_links_busy(6000);
    set_test_mode(1'b1);
    test_reset_in_traffic(0, 1);
    after_core_reset(2);

    start_run(8);
    send_random(8);
    test_reset_in_traffic(0, 3);
    after_core_reset(1);

    // a header and a register request in the instant of the release
    start_run(6);
    send_random(6);
    wait_links_busy(6000);
    test_pulse(0);
    after_core_reset(2, 1'b1);

    // the one core_clk edge in reset at each edge of a window during compute
    for (int phase = 0; phase < 8; phase++) begin
      start_run(2);
      send_random(2);
      wait (run_accepted == 2);
      wait_core(30);
      test_pulse(0, 1, phase);
      after_core_reset(1, phase % 2 == 0);
    end

    write_reg(RB_COUNT, 2);
    reset_on_ack(0, 1'b1, CTRL, START);
    read_check(STATUS);
    read_check(RB_DONE);
    after_core_reset(1);

    // across three cfg_clk edges
    start_run(8);
    send_random(8);
    wait_links_busy(6000);
    assert_core_reset();
    hold_core_reset(25000);
    after_core_reset(1, 1'b1);

    // test_mode falls again in mid-traffic
    start_run(8);
    send_random(8);
    wait_links_busy(6000);
    set_test_mode(1'b0);
    wait_run_end(8000);
    check_registers();

    require_ports(0, 3'b111);
    require_ports(0, 3'b111, 1'b1);
    pulse_summary();
    test_pulse_summary();
  endtask

  task automatic test_cfg_reset();
    int phases [4] = '{300, 2700, 5100, 8800};
    egress_ready_percent = 70;
    ingress_gap_percent = 20;
    start_run(10);
    send_random(10);
    for (int i = 0; i < 4; i++) begin
      wait (run_accepted >= 1 + 2 * i);
      cfg_reset_pulse(phases[i], i == 3 ? 6100 : 0);
      if (i % 2 == 0)
        first_access(1'b0, STATUS);
      else
        read_check(STATUS);
      read_check(RB_DONE);
    end
    wait (run_sent >= 8 && egress_beat >= 20);
    cfg_reset_pulse(phases[1], 5 * cfg_period_ps);
    read_check(RB_COUNT);
    wait_run_end(20000);
    check_registers();

    // frames in flight on both links, which a cfg reset leaves alone
    start_run(6);
    send_random(6);
    wait_links_busy(6000);
    #(0.4);
    reset_of_kind(1);
    first_access(1'b0, RB_DONE);
    wait_run_end(6000);
    check_registers();

    // a header offered in the instant of the release, with the ingress waiting
    ingress_gap_percent = 0;
    start_run(2);
    send_random(1);
    wait (run_accepted == 1);
    cfg_reset_pulse(phases[3]);
    send_random(1);
    offer_now();
    first_access(1'b0, STATUS);
    wait_run_end(4000);

    // accesses whose reg_ack the reset takes are abandoned, and the write may
    // or may not have landed
    write_reg(RB_COUNT, 4);
    reset_on_ack(1, 1'b1, RB_COUNT, 7);
    first_access(1'b0, RB_COUNT);
    reset_on_ack(1, 1'b0, STATUS, 0);
    read_check(STATUS);

    // a new run after a cfg reset that hit an idle node
    cfg_reset_pulse(phases[2]);
    first_access(1'b1, RB_COUNT, 3);
    write_reg(CTRL, START);
    send_random(3);
    wait_run_end(6000);
    check_registers();

    // TEST MODE
    // cfg_rst_n with test_mode at 1 and scan_en at 0, in a run that must go
    // on through every pulse and stay bit-exact
    start_run(10);
    send_random(10);
    wait_links_busy(6000);
    set_test_mode(1'b1);
    test_reset_in_traffic(1, 1);
    first_access(1'b0, RB_DONE);
    test_reset_in_traffic(1, 5);
    read_check(STATUS);
    reset_on_ack(1, 1'b0, STATUS, 0);
    read_check(RB_COUNT);

    // across three cfg_clk edges
    wait_links_busy(6000);
    assert_cfg_reset();
    hold_cfg_reset(25000);
    first_access(1'b0, STATUS);
    wait_run_end(20000);
    check_registers();

    // test_mode falls again in mid-traffic
    start_run(8);
    send_random(8);
    wait_links_busy(6000);
    set_test_mode(1'b0);
    wait_run_end(8000);
    check_registers();

    require_ports(1, 3'b111);
    require_ports(1, 3'b111, 1'b1);
    pulse_summary();
    test_pulse_summary();
  endtask

  task automatic test_both_reset();
    int phases [3] = '{700, 4400, 9100};
    longint core_extra [3] = '{0, 12000, 0};
    longint cfg_extra [3] = '{0, 0, 3700};
    egress_ready_percent = 60;
    for (int i = 0; i < 3; i++) begin
      start_run(4);
      send_random(4);
      case (i)
        0: wait (run_accepted == 1 && frame_position == 30);
        1: wait (run_accepted == 3);
        default: wait (run_sent == 1 && egress_beat == 5);
      endcase
      both_reset_pulse(phases[i], core_extra[i], cfg_extra[i]);
      after_core_reset(2, i != 1);
    end

    // frames in flight on both links while the run is busy
    start_run(8);
    send_random(8);
    wait_links_busy(6000);
    #(0.4);
    reset_of_kind(2);
    after_core_reset(1, 1'b1);

    // a write whose reg_ack both resets take is cleared with the rest
    write_reg(RB_COUNT, 6);
    reset_on_ack(2, 1'b1, RB_COUNT, 9);
    first_access(1'b0, RB_COUNT);

    // cfg_rst_n first, core_rst_n a little later, released in the other order
    start_run(3);
    send_random(3);
    wait (run_accepted == 1);
    wait_cfg_phase(1500);
    assert_cfg_reset();
    #(3.3);
    assert_core_reset();
    fork
      hold_core_reset();
      begin
        repeat (4) @(posedge cfg_clk);
        #(6.0);
        release_cfg_reset();
      end
    join
    after_core_reset(1, 1'b1);

    // TEST MODE
    // both resets with test_mode at 1 and scan_en at 0, in mid-traffic
    start_run(8);
    send_random(8);
    wait_links_busy(6000);
    set_test_mode(1'b1);
    test_reset_in_traffic(2, 1);
    after_core_reset(2, 1'b1);

    start_run(8);
    send_random(8);
    test_reset_in_traffic(2, 7);
    after_core_reset(1, 1'b1);

    write_reg(RB_COUNT, 6);
    reset_on_ack(2, 1'b1, RB_COUNT, 9);
    first_access(1'b0, RB_COUNT);

    // cfg_rst_n first, core_rst_n a little later, released in the other order
    start_run(3);
    send_random(3);
    wait (run_accepted == 1);
    wait_cfg_phase(1500);
    assert_cfg_reset();
    #(3.3);
    assert_core_reset();
    fork
      hold_core_reset();
      begin
        wait (core_rst_n === 1'b1);
        #(2.3);
        release_cfg_reset();
      end
    join
    after_core_reset(1, 1'b1);

    // across three cfg_clk edges
    start_run(8);
    send_random(8);
    wait_links_busy(6000);
    reset_of_kind(2, 25000);
    after_core_reset(1, 1'b1);

    // test_mode falls again in mid-traffic
    start_run(8);
    send_random(8);
    wait_links_busy(6000);
    set_test_mode(1'b0);
    wait_run_end(8000);
    check_registers();

    require_ports(2, 3'b111);
    require_ports(2, 3'b111, 1'b1);
    pulse_summary();
    test_pulse_summary();
  endtask

  // A reset lands in every core_clk cycle of one register access, from before
  // the request to after reg_ack has fallen, so that it meets every cfg_clk
  // cycle of the crossing as well. The access is a write of RB_COUNT or a
  // read of STATUS. Every fourth pulse is longer than the minimum.
  task automatic test_xfer_reset();
    string kinds [3] = '{"core_rst_n", "cfg_rst_n", "both resets"};
    string stages [5] = '{"before the request", "while reg_req waits", "while reg_req and reg_ack are 1",
                          "while reg_ack waits for reg_req to fall", "after the access"};
    for (int mode = 0; mode < 2; mode++)
    for (int kind = 0; kind < 3; kind++) begin
      int stages_hit [5] = '{0, 0, 0, 0, 0};
      if (mode == 1 && kind == 0)
        set_test_mode(1'b1);
      for (int pass = 0; pass < 2; pass++) begin
        bit write = pass == 0;
        int after_end = 0;
        for (int step = -3; after_end < 2; step++) begin
          bit [31:0] data;
          bit completed;
          bit [31:0] value = 32'h1000 * (kind + 1) + step + 8;
          longint extra_ps = step % 4 == 3 ? 1700 + 2900 * kind : 0;
          longint raise_ps;
          longint reset_ps;
          int stage;
          if (step > 160) begin
            fail($sformatf("bench: the %s sweep with test_mode at %0d did not reach the end of the access", kinds[kind],
                           mode));
            break;
          end
          @(cfg_drive_slot);
          raise_ps = now_ps() + cfg_period_ps;
          reset_ps = first_edge_ps + ((raise_ps - first_edge_ps) / period_ps + step) * period_ps + 300 + 200 * kind +
                     100 * pass;
          fork
            reg_access(write, write ? RB_COUNT : STATUS, value, data, completed);
            begin
              wait_until_ps(reset_ps);
              away_from_edges();
              if (now_ps() < raise_ps)
                stage = 0;
              else if (reg_req && !reg_ack)
                stage = 1;
              else if (reg_req && reg_ack)
                stage = 2;
              else if (reg_ack)
                stage = 3;
              else
                stage = 4;
              stages_hit[stage]++;
              if (stage == 4)
                after_end++;
              reset_of_kind(kind, extra_ps);
            end
          join
          if (kind == 0 && !completed)
            fail("an access held over a core reset was not performed");
          if (now_ps() == released_ps)
            first_access(1'b0, RB_COUNT);
          else
            read_check(RB_COUNT);
          read_check(STATUS);
        end
      end
      foreach (stages_hit[stage])
        if (stages_hit[stage] == 0)
          fail($sformatf("bench: no %s with test_mode at %0d landed %s", kinds[kind], mode, stages[stage]));
      if (verbose)
        $display("%s sweep: %0d, %0d, %0d, %0d and %0d resets by stage", kinds[kind], stages_hit[0], stages_hit[1],
                 stages_hit[2], stages_hit[3], stages_hit[4]);
      run_frames(1);
      require_ports(kind, 3'b100, mode == 1);
    end
    set_test_mode(1'b0);
    pulse_summary();
    test_pulse_summary();
  endtask

  // From a random start the reset inputs have no falling edge to act on, so
  // both pulses are timed from the first edge of the later clock. The data
  // outputs are not gated, so their values at the start show whether the
  // start is random at all.
  task automatic power_up_random();
    logic [97:0] data_outputs;
    checking = 1'b1;
    #(0.001);
    data_outputs = {out_data, out_first, out_last, reg_rdata};
    if ($isunknown(data_outputs) || data_outputs == '0)
      fail($sformatf("bench: +start=random, but the data outputs start at %h", data_outputs));
    if (in_ready !== 1'b0 || out_valid !== 1'b0 || reg_ack !== 1'b0)
      fail($sformatf("in_ready %b out_valid %b reg_ack %b at the start, with both resets asserted", in_ready, out_valid,
                     reg_ack));
    wait (core_edges > 0 && cfg_edges > 0);
    core_fall_ps = first_edge_ps > cfg_first_edge_ps ? first_edge_ps : cfg_first_edge_ps;
    cfg_fall_ps = core_fall_ps;
    fork
      hold_core_reset();
      hold_cfg_reset();
    join
    after_core_reset(1, 1'b1);
  endtask

  // REFERENCE CASES

  logic [31:0] case_info [4];
  logic [65:0] case_stream [4096];
  logic [65:0] case_egress [2048];
  logic [32:0] case_saturation [64];

  // Every frame that the bench accepts is held against the reference model's
  // frame of the same order, beside the check of the design against the bench.
  function automatic void compare_reference(frame_record record);
    if (reference_frame >= reference_count) begin
      fail($sformatf("frame %0d is beyond the %0d frames of the case", reference_frame, reference_count));
      return;
    end
    for (int beat = 0; beat < 49; beat++) begin
      logic [65:0] line = case_egress[49 * reference_frame + beat];
      if (line !== {beat == 0, beat == 48, record.beats[beat]})
        fail($sformatf("case frame %0d beat %0d: bench model %h, reference model %h", reference_frame, beat,
                       record.beats[beat], line[63:0]));
    end
    if (case_saturation[reference_frame] !== {record.seed_saturated, record.saturated})
      fail($sformatf("case frame %0d: bench model seed_sat %b and %0d saturated parts, reference model %h",
                     reference_frame, record.seed_saturated, record.saturated, case_saturation[reference_frame]));
    reference_frame++;
  endfunction

  task automatic run_case(string name);
    string path = {"tests/cases/", name};
    bit [31:0] status;
    bit [31:0] saturated;
    foreach (case_info[i])
      case_info[i] = 'x;
    foreach (case_stream[i])
      case_stream[i] = 'x;
    foreach (case_egress[i])
      case_egress[i] = 'x;
    foreach (case_saturation[i])
      case_saturation[i] = 'x;
    $readmemh({path, "_info.hex"}, case_info);
    if ($isunknown(case_info[0]) || $isunknown(case_info[3]) || case_info[0] > 4096 || case_info[1] > 40) begin
      fail($sformatf("cannot read %s_info.hex", path));
      return;
    end
    $readmemh({path, "_in.hex"}, case_stream);
    $readmemh({path, "_out.hex"}, case_egress);
    $readmemh({path, "_sat.hex"}, case_saturation);
    if ($isunknown(case_stream[case_info[0] - 1]) || $isunknown(case_egress[49 * case_info[1] - 1]) ||
        $isunknown(case_saturation[case_info[1] - 1])) begin
      fail($sformatf("case files of %s are shorter than %s_info.hex says", path, path));
      return;
    end

    reference_frame = 0;
    reference_count = case_info[1];
    reference_active = 1'b1;
    write_reg(CTRL, CLEAR);
    start_run(reference_count);
    for (int i = 0; i < case_info[0]; i++)
      push_beat(case_stream[i][63:0], case_stream[i][65], case_stream[i][64]);
    wait_run_end(800 * reference_count + 3000);
    check_registers();
    read_reg(STATUS, status);
    read_reg(SAT_COUNT, saturated);
    if (status[6:2] != case_info[2][6:2] || saturated != case_info[3])
      fail($sformatf("case %s: STATUS %h and SAT_COUNT %0d after the run, reference model %h and %0d", name, status,
                     saturated, case_info[2], case_info[3]));
    if (reference_frame != reference_count)
      fail($sformatf("case %s: %0d of %0d frames accepted", name, reference_frame, reference_count));
    reference_active = 1'b0;
    ingress_flush();
  endtask

  task automatic test_cases();
    egress_ready_percent = 80;
    run_case("random");
    egress_ready_percent = 100;
    ingress_gap_percent = 15;
    run_case("corner");
    run_case("framing");
  endtask

  // SLOT B DISCARDED AT THE PAIR START

  // Frame A fills buffer 0, and frame B begins buffer 1 after an idle gap.
  // Beat 20 of B discards it at edge E, by in_last or by a header with
  // e = -128. Edge E+1 takes an idle cycle or a stray beat, and edge E+2 the
  // header of frame C. Each point starts from a core reset, which restarts
  // the windows, and A is offered at the same edge of a window every time,
  // with the same Gram part, so that its seed ends at the same place. The
  // gap moves E across every edge of four windows.
  localparam int DROP_GAPS = 32;
  localparam int DROP_BEATS = 20;        // beats of B ahead of the one that discards it

  // The sequencer decides to start a pair 10 edges before T of the pair's
  // first window: its held-row reads are two edges behind the decision.
  localparam int PAIR_DECISION_LEAD = 10;

  typedef struct {
    int     form;                        // -1 for A alone
    int     gap;
    int     epoch;
    longint offer_edge;                  // edge at which A's header is first offered
    longint discard_edge;                // E
    longint stray_edge;                  // the beat taken before C's header
    longint header_edge;                 // the edge that took C's header
    int     errors;
  } drop_point_t;

  drop_point_t drop_points [$];
  string       drop_forms [4] = '{"in_last, then an idle cycle", "in_last, then a stray beat",
                                  "a bad header, then an idle cycle", "a bad header, then a stray beat"};

  function automatic longint edge_of(longint t);
    return (t - first_edge_ps + period_ps / 2) / period_ps;
  endfunction

  function automatic string edge_offset(longint edges);
    return $sformatf("%s%0d", edges < 0 ? "-" : "+", edges < 0 ? -edges : edges);
  endfunction

  // The first point sends A alone, so that the pair of parity 0 starts at
  // the first edge at which A is complete and seeded.
  task automatic test_slot_b_drop();
    rb_input_t frame_a = rb_maker::random_rb(next_tag);
    one_error_per_frame = 1'b1;
    for (int form = -1; form < 4; form++)
      for (int gap = 0; gap < (form < 0 ? 1 : DROP_GAPS); gap++) begin
        bit by_header = form >= 2;
        bit stray = form == 1 || form == 3;
        int errors_before = errors;
        drop_point_t point;

        assert_core_reset();
        hold_core_reset();
        start_run(form < 0 ? 1 : 2);
        while ((core_edges - core_release_index) % 8 != 0)
          @(core_drive_slot);
        point.offer_edge = core_edges;

        frame_a.tag = next_tag;
        push_frame(frame_a);
        if (form >= 0) begin
          if (by_header) begin
            push_frame(rb_maker::random_rb(next_tag + 1), DROP_BEATS, 80, '0, gap);
            push_beat({8'hC3, 40'h0, 8'(next_tag + 1), 8'h80}, 1'b1, 1'b0);
          end else begin
            push_frame(rb_maker::random_rb(next_tag + 1), DROP_BEATS + 1, DROP_BEATS, '0, gap);
          end
          if (stray)
            push_beat({$urandom, $urandom}, 1'b0, 1'b0);
          push_frame(rb_maker::random_rb(next_tag + 2), 81, 80, '0, stray ? 0 : 1);
        end
        next_tag += 3;
        wait_run_end(4000);
        read_check(STATUS);
        read_check(ERR_COUNT);

        point.form = form;
        point.gap = gap;
        point.epoch = det_tb_sram_check_pkg::epoch_start_ps.size() - 1;
        point.discard_edge = edge_of(error_event_ps);
        point.stray_edge = edge_of(header_follows_ps);
        point.header_edge = edge_of(header_taken_ps);
        point.errors = errors - errors_before;
        drop_points.push_back(point);
      end
    one_error_per_frame = 1'b0;
  endtask

  function automatic longint first_decision(int epoch, output bit lone);
    lone = 1'b0;
    foreach (det_tb_sram_check_pkg::pairs[k])
      if (det_tb_sram_check_pkg::pairs[k].epoch == epoch) begin
        lone = det_tb_sram_check_pkg::pairs[k].lone;
        return det_tb_sram_check_pkg::pairs[k].start_edge - PAIR_DECISION_LEAD;
      end
    return -1;
  endfunction

  // Run after the SRAM check, which gives the edge at which each pair
  // started. A point reaches the window when C's header is offered at E+2,
  // E+2 is an edge at which the pair of parity 0 can start with A seeded,
  // and the pair has not started before it. Whether the pair starts there
  // or waits for C is left to the design.
  function automatic void check_drop_points();
    string slot_text [2] = '{"busy", "idle"};
    longint ready_lead;
    bit lone;
    int reached = 0;
    int on_start = 0;
    int failed = 0;
    if (drop_points.size() == 0)
      return;
    ready_lead = first_decision(drop_points[0].epoch, lone) - drop_points[0].offer_edge;
    $display("A alone: the pair of parity 0 started %0d edges after A was offered", ready_lead);
    if (ready_lead < 0 || !lone)
      fail("bench: A sent alone did not start a pair with slot B idle");
    for (int i = 1; i < drop_points.size(); i++) begin
      drop_point_t point = drop_points[i];
      longint target = point.discard_edge + 2;
      longint ready = point.offer_edge + ready_lead;
      longint decision = first_decision(point.epoch, lone);
      bit offered = point.form % 2 == 0 ? point.stray_edge == point.discard_edge : point.stray_edge == target - 1;
      bit in_window = offered && target >= ready && (target - ready) % 8 == 0 && decision >= target;
      if (in_window)
        reached++;
      if (point.header_edge == decision)
        on_start++;
      if (point.errors > 0)
        failed++;
      if (in_window || point.errors > 0)
        $display("slot B cut by %s, gap %0d: C's header at E%s, pair of parity 0 started at E%s with slot B %s, errors %0d",
                 drop_forms[point.form], point.gap, edge_offset(point.header_edge - point.discard_edge),
                 edge_offset(decision - point.discard_edge), slot_text[lone], point.errors);
    end
    $display("slot B discards: %0d points, %0d with C's header offered at E+2 on a start edge of the pair, %0d with C's header taken where the pair started, %0d with errors",
             drop_points.size() - 1, reached, on_start, failed);
    if (reached == 0)
      fail("bench: no point offered C's header at E+2 on an edge at which the pair of parity 0 could start");
  endfunction

  // REPEATED ACCESS AFTER A RESET

  // A request raised behind an access that a reset made the node perform
  // again has a bound of its own, since it may have to wait for that access.
  localparam int RERUN_FOLLOW_CYCLES = 8;
  localparam int RERUN_DELAYS = 13;

  // The master writes RB_COUNT = 7 and holds reg_req after reg_ack. A reset
  // falls 2 ns after the next cfg_clk edge and is held for its minimum. The
  // master lowers reg_req `delay` cfg_clk edges after the release and raises
  // the next access as soon as it samples reg_ack at 0. Kind 0 is core_rst_n
  // alone, kind 1 cfg_rst_n alone with a master that keeps its request.
  task automatic rerun_point(int kind, int follow, int delay, output int cycles, output bit repeated);
    string kinds [2] = '{"core_rst_n", "cfg_rst_n"};
    bit [31:0] data;
    bit completed;
    bit [31:0] value = 32'h100 + 32'h20 * kind + delay;
    field_change repeated_write = null;
    repeated = 1'b0;

    reg_access(1'b1, RB_COUNT, 7, data, completed, 1'b0, 1'b1);
    @(posedge cfg_clk);
    #(2.0);
    if (kind == 0) begin
      assert_core_reset();
      hold_core_reset();
      repeated_write = rb_count_field.set(7, now_ps(), NEVER, 1'b1);
    end else begin
      master_keeps_request = 1'b1;
      assert_cfg_reset();
      hold_cfg_reset();
      master_keeps_request = 1'b0;
    end

    repeat (delay) begin
      @(cfg_drive_slot);
      if (reg_ack === 1'b1)
        repeated = 1'b1;
    end
    lower_request();
    @(cfg_drive_slot);
    if (repeated_write != null)
      repeated_write.t_hi = now_ps();

    access_limit = RERUN_FOLLOW_CYCLES;
    case (follow)
      0: reg_access(1'b0, ID, 0, data, completed, 1'b1);
      1: reg_access(1'b1, RB_COUNT, value, data, completed, 1'b1);
      default: reg_access(1'b1, CTRL, START, data, completed, 1'b1);
    endcase
    access_limit = ACCESS_CYCLES;
    cycles = int'(access_ack_edge - access_first_edge);
    if (!completed)
      fail($sformatf("access behind a repeated write was not acknowledged (%s, k %0d)", kinds[kind], delay));
    else if (cycles > RERUN_FOLLOW_CYCLES)
      fail($sformatf("access behind a repeated write acknowledged after %0d cfg_clk cycles, above %0d (%s, k %0d)",
                     cycles, RERUN_FOLLOW_CYCLES, kinds[kind], delay));

    case (follow)
      1: begin
        read_reg(RB_COUNT, data);
        if (data != value)
          fail($sformatf("RB_COUNT read %h after a write of %h behind a repeated write (%s, k %0d)", data, value,
                         kinds[kind], delay));
      end
      2: begin
        // a START that was not performed leaves the run to a core reset
        read_reg(STATUS, data);
        if (data[0]) begin
          send_random(7);
          wait_run_end(5000);
        end else begin
          assert_core_reset();
          hold_core_reset();
        end
      end
      default: ;
    endcase
  endtask

  // RB_COUNT after a core reset depends on whether the write was performed
  // again, so START follows only the cfg reset, where RB_COUNT stays 7.
  task automatic test_reg_rerun();
    string kinds [2] = '{"core_rst_n", "cfg_rst_n"};
    string follows [3] = '{"a read of ID", "a write of RB_COUNT", "START"};
    int slowest = 0;
    for (int kind = 0; kind < 2; kind++) begin
      int repeated_points = 0;
      for (int follow = 0; follow < 3; follow++) begin
        string text = "";
        if (kind == 0 && follow == 2)
          continue;
        for (int delay = 0; delay < RERUN_DELAYS; delay++) begin
          int cycles;
          bit repeated;
          int errors_before = errors;
          rerun_point(kind, follow, delay, cycles, repeated);
          if (errors > errors_before)
            $display("%s, then %s, k %0d: errors %0d", kinds[kind], follows[follow], delay, errors - errors_before);
          text = {text, $sformatf(" %0d", cycles)};
          if (cycles > slowest)
            slowest = cycles;
          if (repeated)
            repeated_points++;
        end
        $display("write repeated after %s, then %s: acknowledged after%s cfg_clk cycles for k 0 to %0d", kinds[kind],
                 follows[follow], text, RERUN_DELAYS - 1);
      end
      if (repeated_points == 0)
        fail($sformatf("bench: no repeated write after %s was acknowledged before the master lowered reg_req",
                       kinds[kind]));
    end
    $display("FIGURE rerun_follow_access_cycles %0d", slowest);
  endtask

  // END OF A RUN

  task automatic finish_run();
    wait (access_state == ACCESS_IDLE);
    if (run_busy || expected_frames.size() != 0)
      fail($sformatf("%0d frames still outstanding at the end", expected_frames.size()));
    det_tb_sram_check_pkg::tiles = NUM_TILES;
    det_tb_sram_check_pkg::edge_origin_ps = first_edge_ps;
    det_tb_sram_check_pkg::period_ps = period_ps;
    det_tb_sram_check_pkg::check();
    errors += det_tb_sram_check_pkg::errors;
    $display("SRAM check: %0d passes in %0d pairs, largest latency %0d", det_tb_sram_check_pkg::passes_seen,
             det_tb_sram_check_pkg::pairs_seen, det_tb_sram_check_pkg::max_latency);
    if (frames_seen > 0 && det_tb_sram_check_pkg::passes_seen == 0)
      fail("frames were processed but the SRAM trace holds no pass");
    check_gaps();
    check_drop_points();
    if (det_tb_sram_check_pkg::passes_seen > 0 && det_tb_sram_check_pkg::max_latency != LATENCY_EXPECTED)
      fail($sformatf("largest pass latency %0d, expected %0d", det_tb_sram_check_pkg::max_latency, LATENCY_EXPECTED));
    if (print_latency) begin
      $display("FIGURE pass_latency_cycles %0d", det_tb_sram_check_pkg::max_latency);
      if (det_tb_sram_check_pkg::max_latency > LATENCY_LIMIT || det_tb_sram_check_pkg::passes_seen == 0)
        fail($sformatf("pass latency %0d is above %0d", det_tb_sram_check_pkg::max_latency, LATENCY_LIMIT));
    end
    $display("%0d frames checked, %0d register accesses of up to %0d cfg_clk cycles, %0d core_clk cycles", frames_seen,
             ack_count, slowest_access, core_edges);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // MAIN

  initial begin : main
    read_settings();
    rb_count_field = new("RB_COUNT", 0);
    busy_field = new("busy", 0);
    done_field = new("done", 0);
    frame_error_field = new("frame_error", 0);
    beat_drop_field = new("beat_drop", 0);
    start_ignored_field = new("start_ignored", 0);
    seed_sat_field = new("seed_sat", 0);
    err_lost_field = new("err_lost", 0);
    err_full_until_ps = -1;
    rb_done_count = new("RB_DONE", 64'hFFFF);
    sat_count = new("SAT_COUNT", 64'hFFFF_FFFF);
    err_count = new("ERR_COUNT", 64'hFFFF);
    errors = 0;
    checking = 1'b0;
    core_edges = 0;
    cfg_edges = 0;
    first_edge_ps = 0;
    cfg_first_edge_ps = 0;
    run_busy = 1'b0;
    accept_open = 1'b0;
    run_length = 0;
    run_accepted = 0;
    run_sent = 0;
    ingress_gap_percent = 0;
    egress_ready_percent = 100;
    egress_stall_left = 0;
    link_state = WAITING;
    frame_position = 0;
    frames_seen = 0;
    gram_seed_change = null;
    header_was_bad = 1'b0;
    discard_beats = 0;
    error_event_ps = -1;
    discard_check = 1'b0;
    discard_cycles_checked = 0;
    egress_beat = 0;
    egress_hold = 1'b0;
    egress_orphan_reported = 1'b0;
    one_error_per_frame = 1'b0;
    frame_reported = 1'b0;
    wrong_beats = 0;
    header_taken_ps = -1;
    header_follows_ps = -1;
    beat_taken_ps = -1;
    access_state = ACCESS_IDLE;
    ack_count = 0;
    usable_cycles = 0;
    ack_wait = 0;
    access_limit = ACCESS_CYCLES;
    slowest_access = 0;
    access_first_edge = 0;
    access_ack_edge = 0;
    master_keeps_request = 1'b0;
    drop_wait = 0;
    prev_ack = 1'b0;
    prev_req = 1'b0;
    first_timed = 1'b0;
    first_wait = 0;
    slowest_first = 0;
    core_fall_ps = 0;
    cfg_fall_ps = 0;
    released_ps = -1;
    core_release_edges = RELEASE_EDGES;
    port_release_edges = RELEASE_EDGES;
    core_release_limit = RELEASE_EDGES;
    port_release_limit = RELEASE_EDGES;
    core_release_index = 0;
    core_fall_edges = '{0, 0};
    cfg_fall_edges = '{0, 0};
    pulses_at_minimum = 0;
    pulses_longer = 0;
    test_pulses_at_minimum = 0;
    test_pulses_longer = 0;
    foreach (ports_checked[mode, kind, port])
      ports_checked[mode][kind][port] = 0;
    next_tag = 8'h40;
    print_latency = 1'b0;
    reference_active = 1'b0;
    background_reads = 1'b0;
    background_done = 1'b0;
    gap_sweep_run = 1'b0;
    ingress_flush();
    det_tb_sram_check_pkg::epoch_start_ps.delete();
    det_tb_sram_check_pkg::epoch_end_ps.delete();

    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_first = 1'b0;
    in_last = 1'b0;
    out_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL: watchdog at %0.0f ns, %0d of %0d frames accepted, %0d sent", watchdog_ns, run_accepted,
                 run_length, run_sent);
        $finish;
      end
    join_none

    if (start_random) begin
      power_up_random();
    end else begin
      // both resets long enough to act before any output is judged
      wait (core_edges >= 24 && cfg_edges >= 5);
      checking = 1'b1;
      wait_cfg_phase(1700);
      release_cfg_reset();
      wait_core_phase(330);
      release_core_reset();
      wait_core(8);
      pulses_longer = 0;
    end

    case (test_name)
      "workload": test_workload();
      "traffic": test_traffic();
      "lone": test_lone();
      "framing": begin
        test_framing();
        test_slot_b_drop();
      end
      "arith": test_arith();
      "regs": begin
        test_regs();
        test_reg_rerun();
      end
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "both_reset": test_both_reset();
      "xfer_reset": test_xfer_reset();
      "cases": test_cases();
      "slot_b_drop": test_slot_b_drop();
      "reg_rerun": test_reg_rerun();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
