// Beardfish-DEC top-level testbench

`timescale 1ns / 1ps

module beardfish_dec_tb;

  import dec_model_pkg::*;

  localparam real LINK_PERIOD = 16.0;
  localparam int LATENCY_LIMIT = 12;
  localparam int SHOT_CYCLE_LIMIT = 4112;
  localparam int ERRORS_SHOWN = 25;
  localparam int RESYNC_WINDOW = 4;
  localparam int SOURCE_DEPTH = 6000;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_TO_HEADER = 3;

  localparam int CAUSE_RESET = 0;
  localparam int CAUSE_CHANGE = 1;
  localparam int FRAME_SHOTS = 128;
  localparam int PASS_SHOTS = 8;
  localparam int STARTUP_SAMPLES = 6;
  localparam int SWEEP_REACH = 10;
  localparam int SWEEP_GAP = 15;
  localparam int SWEEP_CHANNELS = 52;
  localparam int HOLD_GAP = 40;
  localparam int RELEASE_EDGES[3] = '{0, 1, 3};

  typedef struct {
    bit [15:0] data;
    bit        dest;
    bit        user;
    bit        last;
    int        gap;
  } word_t;

  typedef struct {
    longint handshake;
    longint deadline;
    int     kind;
  } completion_t;

  // Ports
  logic        clk_core;
  logic        rst_core_n;
  logic        clk_link;
  logic        rst_link_n;
  logic [15:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tuser;
  logic        s_axis_tdest;
  logic        s_axis_tlast;
  logic        stat_shot_done;
  logic [3:0]  stat_error;
  logic [15:0] m_axis_tdata;
  logic [9:0]  m_axis_tdest;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  beardfish_dec dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_link       (clk_link),
    .rst_link_n     (rst_link_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tdest   (s_axis_tdest),
    .s_axis_tlast   (s_axis_tlast),
    .stat_shot_done (stat_shot_done),
    .stat_error     (stat_error),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tdest   (m_axis_tdest),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run settings
  string test_name;
  int seed;
  real core_period;
  real time_limit_ns;
  real last_progress;
  dec_model model;
  int errors;

  // Input stream
  word_t source[$];
  word_t bus_word;
  bit bus_valid;
  longint bus_offer;
  bit have_next;
  word_t next_word;
  int gap_left;
  int gap_percent;
  int gap_longest;
  int sample_amplitude;
  int stream_positions;
  int shots_pushed;
  bit traffic_on;

  // Core side state
  longint core_cycle;
  real last_core_edge;
  int core_low_edges;
  int core_high_edges;
  longint words_taken;
  longint last_handshake;
  longint last_completion;
  longint shot_offer;
  bit shot_back_to_back;
  bit shot_gapless;
  completion_t completions[$];
  longint pulses;
  int latency_worst;
  int latency_after_shot;
  int latency_after_idle;
  int latency_at_end;
  bit stream_ended;
  int shot_cycles_worst;
  int shot_cycles_count;
  int core_resets;
  longint stall_cycles;
  bit restart_pending;
  int link_high_core_edges;

  // Link side state
  longint link_cycle;
  real last_link_edge;
  int link_low_edges;
  int link_high_edges;
  int ready_mode;
  int ready_percent;
  int ready_low_run;
  bit hold_pending;
  logic [15:0] held_data;
  logic [9:0] held_dest;
  logic held_user;
  logic held_last;
  int rx_beats;
  int rx_channel;
  bit [15:0] rx_header;
  bit [15:0] rx_samples[BURST_SAMPLES];
  real rx_header_time;
  longint last_beat_cycle;
  longint bursts_checked;
  longint bursts_lost;
  longint frames_checked;
  bit resync;
  int resync_limit;
  dec_burst_t old_bursts[$];
  real old_deadline;
  real last_core_reset;
  int old_bursts_taken;
  int link_resets;
  bit rx_header_expected;
  int resync_found;
  int resync_exact;
  longint link_core_edges[8];
  event header_taken;
  event burst_taken;

  // Sequence starts and first frames
  int sequence_cause[int];
  int sequence_positions[int];
  int sequence_shots;
  int shots_since_reset;
  int previous_cause;
  int header_beats;
  int marker_bursts;
  int plain_bursts;
  int first_frames_after_reset;
  int first_frames_after_change;
  int later_frames;
  int early_ends;
  int quick_changes;
  int two_frame_changes;
  int core_resets_in_rows;
  int core_resets_in_bursts;
  int link_resets_in_bursts;
  int count_wraps;
  int frame_count_sequence;
  int frame_count_frame;
  int frame_count;
  bit constant_input;
  int constant_sample;
  int settle_sequence;
  int settled_channels;
  int quick_release_losses;

  // Link reset sweep over a burst's first FIFO write
  bit sweep_on;
  longint release_cycles[int];
  bit swept[int];
  longint delay_least;
  longint delay_most;
  int sweep_delays_checked;
  int sweep_kept;
  int sweep_lost_late;
  int sweep_lost_early;

  // Link resets that lose a waiting last beat, or follow a core reset closely
  int hold_last_channel;
  int last_beat_losses;
  int release_point;
  int release_resets_clear;
  int release_resets_set;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("ERROR %0d ns: %s", longint'($realtime), message);
    end
  endfunction

  function automatic string header_text(bit [15:0] header);
    return $sformatf("first frame %0d count %0d", header[15], header[14:0]);
  endfunction

  function automatic bit header_matches(bit [15:0] expected, bit [15:0] received);
    return expected[15] == received[15] && expected[14:0] == received[14:0];
  endfunction

  // Clocks
  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 9.708;
    end
    #(1.0 + 0.001 * $urandom_range(3000));
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_link = 1'b0;
    #(1.0 + 0.001 * $urandom_range(7000));
    forever begin
      #(LINK_PERIOD / 2.0);
      clk_link = ~clk_link;
    end
  end

  // Input stream driver and core-side checks
  always @(posedge clk_core) begin
    bit handshake;
    bit blocked;
    core_cycle++;
    last_core_edge = $realtime;

    // Count edges through the core reset
    if (!rst_core_n) begin
      if (core_high_edges > 0) begin
        core_low_edges = 0;
      end
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
    end
    blocked = (!rst_core_n && core_low_edges >= 3) || (rst_core_n && core_high_edges <= 2);
    if (!rst_core_n && core_low_edges == 3) begin
      core_reset_acted();
    end
    if (rst_link_n) begin
      link_high_core_edges++;
    end else begin
      link_high_core_edges = 0;
    end

    // Check that the word waiting on s_axis is taken in the second cycle after the core reset,
    // since s_axis_tready rises one edge after the core registers leave reset
    if (rst_core_n && core_high_edges == 4 && core_low_edges >= 4) begin
      if (s_axis_tready !== 1'b1) begin
        fail("s_axis_tready did not rise in the second cycle after the core reset ended");
      end
      if (!bus_valid) begin
        fail("no word was waiting on s_axis in the second cycle after the core reset ended");
      end
    end

    // Take the word on the bus
    handshake = bus_valid && s_axis_tready === 1'b1;
    if (handshake && (blocked || (rst_core_n && core_high_edges == 3))) begin
      fail("s_axis word accepted while the core reset is in effect");
    end else if (handshake) begin
      take_word();
    end
    if (bus_valid && !handshake && rst_core_n && core_high_edges > 2) begin
      stall_cycles++;
    end

    check_shot_done(blocked);
    drive_source(handshake);
  end

  function automatic void drive_source(bit handshake);
    if (restart_pending) begin
      bus_valid = 1'b0;
      restart_pending = 1'b0;
    end
    if (bus_valid && !handshake) begin
      return;
    end
    bus_valid = 1'b0;
    // Skip the gap of a word drawn during the core reset, so that it waits at the release
    if (!have_next && source.size() > 0) begin
      next_word = source.pop_front();
      have_next = 1'b1;
      gap_left = (!rst_core_n || core_high_edges <= 2) ? 0 : next_word.gap;
    end
    if (have_next) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        bus_word = next_word;
        bus_valid = 1'b1;
        bus_offer = core_cycle + 1;
        have_next = 1'b0;
      end
    end
    s_axis_tvalid <= bus_valid;
    s_axis_tdata <= bus_valid ? bus_word.data : 16'h0;
    s_axis_tdest <= bus_valid ? bus_word.dest : 1'b0;
    s_axis_tuser <= bus_valid ? bus_word.user : 1'b0;
    s_axis_tlast <= bus_valid ? bus_word.last : 1'b0;
  endfunction

  function automatic void take_word();
    completion_t entry;
    int queued;
    queued = model.bursts.size();
    model.put_word(bus_word.data, bus_word.dest, bus_word.user, bus_word.last);
    words_taken++;

    // Note the sample that releases a burst
    if (sweep_on && model.bursts.size() > queued) begin
      release_cycles[model.bursts[model.bursts.size() - 1].channel] = core_cycle;
    end
    last_progress = $realtime;
    if (model.word_started_shot) begin
      if (model.word_started_sequence || shots_since_reset == 0) begin
        sequence_started();
      end
      sequence_shots++;
      shots_since_reset++;
    end

    // Track gapless, back-to-back shots for the throughput figure
    if (model.word_started_shot) begin
      shot_offer = bus_offer;
      shot_back_to_back = bus_offer == last_completion + 1;
      shot_gapless = 1'b1;
    end else if (bus_offer != last_handshake + 1) begin
      shot_gapless = 1'b0;
    end

    // Queue the expected stat_shot_done pulses. The zero completion of a short shot may wait for
    // the compensator under backpressure, so only its pulse count is checked.
    if (model.word_filled_shot) begin
      entry.handshake = -1;
      entry.deadline = 64'h7fffffffffffffff;
      entry.kind = 0;
      completions.push_back(entry);
    end
    if (model.word_completed_shot) begin
      entry.handshake = core_cycle;
      entry.deadline = core_cycle + LATENCY_LIMIT + 1;
      entry.kind = 0;
      completions.push_back(entry);
      if (shot_gapless && shot_back_to_back && model.shot_length == MAX_POSITIONS) begin
        shot_cycles_count++;
        if (core_cycle - shot_offer + 1 > shot_cycles_worst) begin
          shot_cycles_worst = int'(core_cycle - shot_offer + 1);
        end
        if (core_cycle - shot_offer + 1 > SHOT_CYCLE_LIMIT) begin
          fail($sformatf("4,096-position shot took %0d cycles from its first sample offered to its last accepted",
                         core_cycle - shot_offer + 1));
        end
      end
      last_completion = core_cycle;
    end
    last_handshake = core_cycle;
  endfunction

  // Note how the sequence began and how the previous one ended
  function automatic void sequence_started();
    int cause;
    string reason;
    cause = shots_since_reset == 0 ? CAUSE_RESET : CAUSE_CHANGE;
    reason = "a change of P";
    if (cause == CAUSE_RESET) begin
      reason = "a core reset";
    end
    if (cause == CAUSE_CHANGE && sequence_shots < FRAME_SHOTS) begin
      early_ends++;
      $display("[%0d ns] %s: sequence of P = %0d ends after %0d shots, before its first frame is complete",
               longint'($realtime), test_name, sequence_positions[model.sequence_id - 1], sequence_shots);
      if (previous_cause == CAUSE_CHANGE && sequence_shots < PASS_SHOTS) begin
        quick_changes++;
        $display("[%0d ns] %s: two changes of P %0d shots apart", longint'($realtime), test_name, sequence_shots);
      end
    end
    sequence_cause[model.sequence_id] = cause;
    sequence_positions[model.sequence_id] = model.positions;
    previous_cause = cause;
    sequence_shots = 0;
    $display("[%0d ns] %s: sequence %0d starts with P = %0d after %s, at shot count %0d", longint'($realtime),
             test_name, model.sequence_id, model.positions, reason, model.shot_number);
  endfunction

  function automatic void check_shot_done(bit blocked);
    completion_t entry;
    int latency;
    if (stat_shot_done === 1'b1) begin
      if (blocked && !(!rst_core_n && core_low_edges <= 4)) begin
        fail("stat_shot_done pulsed while the core reset is in effect");
      end else if (completions.size() == 0) begin
        if (rst_core_n) begin
          fail("stat_shot_done pulsed without a completed shot");
        end
      end else begin
        entry = completions.pop_front();
        pulses++;
        if (entry.handshake >= 0) begin
          latency = int'(core_cycle - 1 - entry.handshake);
          begin
            if (latency > LATENCY_LIMIT) begin
              fail($sformatf("stat_shot_done came %0d cycles after the last sample handshake at cycle %0d",
                             latency, entry.handshake));
            end
            if (latency > latency_worst) latency_worst = latency;
            if (last_handshake > entry.handshake) begin
              if (latency > latency_after_shot) latency_after_shot = latency;
            end else if (stream_ended) begin
              if (latency > latency_at_end) latency_at_end = latency;
            end else begin
              if (latency > latency_after_idle) latency_after_idle = latency;
            end
          end
        end
      end
    end

    // Report a pulse that is overdue, once
    if (completions.size() > 0 && completions[0].kind == 0 && core_cycle > completions[0].deadline && rst_core_n) begin
      completions[0].kind = 1;
      fail($sformatf("no stat_shot_done within %0d cycles of the last sample handshake at cycle %0d",
                     LATENCY_LIMIT, completions[0].handshake));
    end
  endfunction

  // Restart the model once the core reset has reached the logic
  function automatic void core_reset_acted();
    bit first_frame_waiting;
    completions.delete();

    // Classify a reset that meets the first frame of a sequence
    first_frame_waiting = rx_beats > 0 && rx_header[15];
    foreach (model.bursts[i]) begin
      if (model.bursts[i].frame == 0) begin
        first_frame_waiting = 1'b1;
      end
    end
    if (core_cycle > 40 && first_frame_waiting) begin
      core_resets_in_bursts++;
      $display("[%0d ns] %s: core reset while bursts of the first frame of sequence %0d are read", longint'($realtime),
               test_name, model.sequence_id);
    end else if (core_cycle > 40 && sequence_shots > PASS_SHOTS && sequence_shots <= FRAME_SHOTS) begin
      core_resets_in_rows++;
      $display("[%0d ns] %s: core reset while rows of the first frame of sequence %0d are written (%0d shots)",
               longint'($realtime), test_name, model.sequence_id, sequence_shots);
    end
    sequence_cause.delete();
    sequence_positions.delete();
    sequence_shots = 0;
    shots_since_reset = 0;
    frame_count_sequence = -1;
    // Two core resets close together may leave bursts from before the first one on their way out
    if (rst_link_n && link_high_edges > 2) begin
      if ($realtime - last_core_reset > 40.0 * LINK_PERIOD) begin
        old_bursts.delete();
      end
      foreach (model.bursts[i]) begin
        old_bursts.push_back(model.bursts[i]);
      end
      old_deadline = 1.0e18;
    end
    last_core_reset = $realtime;
    model.reset();
    pulses = 0;
    last_completion = -10;
    if (core_cycle > 40) begin
      core_resets++;
    end
  endfunction

  always @(posedge rst_core_n) begin
    if (old_bursts.size() > 0) begin
      old_deadline = $realtime + 8 * LINK_PERIOD;
    end
  end

  // Output stream receiver and link-side checks
  always @(posedge clk_link) begin
    bit blocked;
    bit burst_end;
    link_cycle++;
    burst_end = 1'b0;
    last_link_edge = $realtime;

    // Count the clk_core edges before this one
    link_core_edges[link_cycle % 8] = last_core_edge < $realtime ? core_cycle : core_cycle - 1;
    if (!rst_link_n) begin
      if (link_high_edges > 0) begin
        link_low_edges = 0;
      end
      link_low_edges++;
      link_high_edges = 0;
    end else begin
      link_high_edges++;
    end
    blocked = !rst_link_n || link_high_edges <= 2;

    if (blocked) begin
      if (m_axis_tvalid !== 1'b0 && link_cycle > 1) begin
        fail("m_axis_tvalid high while the link reset is in effect");
      end
      hold_pending = 1'b0;
    end else begin
      // Check that a stalled beat is held unchanged
      if (hold_pending) begin
        if (m_axis_tvalid !== 1'b1) begin
          fail("m_axis_tvalid fell before its beat was taken");
        end else if (m_axis_tdata !== held_data || m_axis_tdest !== held_dest
                     || m_axis_tuser !== held_user || m_axis_tlast !== held_last) begin
          fail($sformatf("m_axis beat changed while stalled: data %h -> %h, dest %0d -> %0d, user %b -> %b, last %b -> %b",
                         held_data, m_axis_tdata, held_dest, m_axis_tdest, held_user, m_axis_tuser,
                         held_last, m_axis_tlast));
        end
      end
      burst_end = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && m_axis_tlast === 1'b1;
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        take_beat();
        if (rx_beats == BURST_SAMPLES && rx_channel == hold_last_channel) begin
          ready_mode = READY_LOW;
          hold_last_channel = -1;
        end
      end
      hold_pending = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      held_data = m_axis_tdata;
      held_dest = m_axis_tdest;
      held_user = m_axis_tuser;
      held_last = m_axis_tlast;
    end

    // Drive the next m_axis_tready; READY_TO_HEADER stops at the next burst's header
    if (ready_mode == READY_TO_HEADER && burst_end) begin
      ready_mode = READY_LOW;
    end
    case (ready_mode)
      READY_HIGH: m_axis_tready <= 1'b1;
      READY_LOW: m_axis_tready <= 1'b0;
      READY_TO_HEADER: m_axis_tready <= 1'b1;
      default: m_axis_tready <= $urandom_range(99) < ready_percent;
    endcase
    if (m_axis_tready === 1'b1) begin
      ready_low_run = 0;
    end else begin
      ready_low_run++;
    end
  end

  function automatic void take_beat();
    last_beat_cycle = link_cycle;
    last_progress = $realtime;
    if (rx_beats == 0) begin
      if (m_axis_tuser !== 1'b1) begin
        fail($sformatf("burst starts without m_axis_tuser (dest %0d data %h)", m_axis_tdest, m_axis_tdata));
      end
      rx_channel = int'(m_axis_tdest);
      rx_header = m_axis_tdata;
      rx_header_time = $realtime;
      rx_header_expected = header_expected();
      header_beats++;
      if (sweep_on) begin
        check_write_delay();
      end
      -> header_taken;
    end else begin
      if (m_axis_tuser !== 1'b0) begin
        fail($sformatf("m_axis_tuser high on beat %0d of a burst", rx_beats));
      end
      if (int'(m_axis_tdest) != rx_channel) begin
        fail($sformatf("m_axis_tdest changed within a burst: %0d on the header, %0d on beat %0d",
                       rx_channel, m_axis_tdest, rx_beats));
      end
      rx_samples[rx_beats - 1] = m_axis_tdata;
    end
    if (m_axis_tlast !== (rx_beats == BURST_SAMPLES)) begin
      fail($sformatf("m_axis_tlast %b on beat %0d of a burst (channel %0d)", m_axis_tlast, rx_beats, rx_channel));
      if (m_axis_tlast === 1'b1) begin
        rx_beats = 0;
        resync = 1'b1;
        resync_limit = RESYNC_WINDOW;
        return;
      end
    end
    rx_beats++;
    if (rx_beats == BURST_SAMPLES + 1) begin
      rx_beats = 0;
      check_burst();
      -> burst_taken;
    end
  endfunction

  // Compare the header beat with every burst that may come next, in both fields. A burst that a
  // link reset cuts short has only this check.
  function automatic bit header_expected();
    int limit;
    if (old_bursts.size() > 0 && old_bursts[0].channel == rx_channel && header_matches(old_bursts[0].header, rx_header)) begin
      return 1'b1;
    end
    limit = resync ? resync_limit : 0;
    for (int i = 0; i < model.bursts.size() && i <= limit; i++) begin
      if (model.bursts[i].channel == rx_channel && header_matches(model.bursts[i].header, rx_header)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit same_burst(dec_burst_t expected);
    if (expected.channel != rx_channel || !header_matches(expected.header, rx_header)) begin
      return 1'b0;
    end
    foreach (expected.samples[k]) begin
      if (expected.samples[k] != rx_samples[k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Compare a received burst with the next expected one
  function automatic void check_burst();
    dec_burst_t expected;
    int found;
    int last_channel;
    string differences;

    // Accept bursts that were already published before a core reset
    if (old_bursts.size() > 0) begin
      if (same_burst(old_bursts[0])) begin
        if (rx_header_time > old_deadline) begin
          fail($sformatf("burst of channel %0d from before the core reset started %0d ns after the reset ended",
                         rx_channel, longint'(rx_header_time - old_deadline + 8 * LINK_PERIOD)));
        end
        void'(old_bursts.pop_front());
        bursts_checked++;
        old_bursts_taken++;
        $display("[%0d ns] %s: burst of channel %0d from before the core reset completed", longint'($realtime),
                 test_name, rx_channel);
        return;
      end
      old_bursts.delete();
    end

    // Find the burst again after a link reset
    if (resync) begin
      found = -1;
      foreach (model.bursts[i]) begin
        if (model.bursts[i].channel == rx_channel && header_matches(model.bursts[i].header, rx_header)) begin
          found = i;
          break;
        end
      end
      if (found < 0 || found > resync_limit) begin
        fail($sformatf("burst of channel %0d, header %s after the link reset is not among the next %0d expected",
                       rx_channel, header_text(rx_header), resync_limit + 1));
      end
      if (resync_exact >= 0 && found != resync_exact) begin
        fail($sformatf("burst of channel %0d after two link resets is burst %0d of those expected, %0d bursts lost, %0d expected",
                       rx_channel, found + 1, found, resync_exact));
      end else if (resync_exact >= 0) begin
        quick_release_losses++;
      end
      resync_exact = -1;
      resync_found = found;

      // Carry on from the burst received, so that one miss is reported once
      if (found < 0) begin
        return;
      end
      repeat (found) begin
        void'(model.bursts.pop_front());
        bursts_lost++;
      end
      resync = 1'b0;
    end

    if (model.bursts.size() == 0) begin
      fail($sformatf("unexpected burst of channel %0d, header %s", rx_channel, header_text(rx_header)));
      return;
    end
    expected = model.bursts.pop_front();
    if (!same_burst(expected)) begin
      differences = "";
      foreach (expected.samples[k]) begin
        if (expected.samples[k] != rx_samples[k]) begin
          differences = {differences, $sformatf(" z%0d %0d/%0d", k, $signed(expected.samples[k]), $signed(rx_samples[k]))};
        end
      end
      fail($sformatf("burst mismatch: expected channel %0d header %s (sequence %0d frame %0d), received channel %0d header %s;%s",
                     expected.channel, header_text(expected.header), expected.sequence_id, expected.frame,
                     rx_channel, header_text(rx_header), differences));
    end
    bursts_checked++;
    if (expected.header[15]) begin
      marker_bursts++;
    end else begin
      plain_bursts++;
    end
    if (expected.sequence_id == settle_sequence && expected.frame == 0) begin
      check_settled(expected.channel);
    end
    check_count_wrap(expected);
    last_channel = expected.channel;
    if (sequence_positions.exists(expected.sequence_id)) begin
      last_channel = sequence_positions[expected.sequence_id] / 4 - 1;
    end
    if (expected.channel == last_channel && (model.bursts.size() == 0 || model.bursts[0].channel == 0)) begin
      frames_checked++;
      if (expected.frame > 0) begin
        later_frames++;
      end else if (sequence_cause.exists(expected.sequence_id) && sequence_cause[expected.sequence_id] == CAUSE_CHANGE) begin
        first_frames_after_change++;
      end else if (sequence_cause.exists(expected.sequence_id)) begin
        first_frames_after_reset++;
      end
      $display("[%0d ns] %s: frame %0d of sequence %0d received, %0d bursts checked, first-frame bit %0d", longint'($realtime),
               test_name, expected.frame, expected.sequence_id, bursts_checked, expected.header[15]);
    end
  endfunction

  // A constant input must give z[6] and every later sample of frame 0, while the start-up samples
  // z[0] to z[5] stay below it (all taps and samples are positive)
  function automatic void check_settled(int channel);
    logic signed [15:0] steady;
    steady = rx_samples[STARTUP_SAMPLES];
    for (int m = 0; m < BURST_SAMPLES; m++) begin
      if (m < STARTUP_SAMPLES && $signed(rx_samples[m]) >= steady) begin
        fail($sformatf("constant input, channel %0d: start-up sample z[%0d] = %0d is not below z[%0d] = %0d",
                       channel, m, $signed(rx_samples[m]), STARTUP_SAMPLES, steady));
      end else if (m > STARTUP_SAMPLES && $signed(rx_samples[m]) != steady) begin
        fail($sformatf("constant input, channel %0d: z[%0d] = %0d differs from z[%0d] = %0d",
                       channel, m, $signed(rx_samples[m]), STARTUP_SAMPLES, steady));
      end
    end
    settled_channels++;
  endfunction

  // Follow the count field from frame to frame of a sequence, and note its wrap
  function automatic void check_count_wrap(dec_burst_t expected);
    if (expected.channel != 0) begin
      return;
    end
    if (expected.sequence_id == frame_count_sequence && expected.frame == frame_count_frame + 1
        && int'(expected.header[14:0]) < frame_count) begin
      count_wraps++;
      $display("[%0d ns] %s: shot count wraps at 32,768, frame %0d carries count %0d after %0d", longint'($realtime),
               test_name, expected.frame, expected.header[14:0], frame_count);
    end
    frame_count_sequence = expected.sequence_id;
    frame_count_frame = expected.frame;
    frame_count = int'(expected.header[14:0]);
  endfunction

  // Drop the burst in progress and decide what flag 3 must show
  always @(negedge rst_link_n) begin
    if ($realtime > 0) begin
      link_reset_began();
      #1;
      if (m_axis_tvalid !== 1'b0) begin
        fail("m_axis_tvalid did not fall at once when rst_link_n was asserted");
      end
    end
  end

  function automatic void link_reset_began();
    bit quiet;
    bit loaded;
    int limit;
    string state;
    quiet = model.bursts.size() == 0 && old_bursts.size() == 0 && rx_beats == 0 && link_cycle - last_beat_cycle > 10;
    loaded = hold_pending && held_user === 1'b1 && ready_low_run >= 100;

    // Bound the bursts that this reset may cost. With a header stalled, the FIFO holds that
    // burst and part of the next, and no third burst can begin. A release of fewer clk_core edges
    // than a burst has words lets the write side run for as many cycles, which begins at most one
    // burst and publishes none, so the second reset adds that burst to the first one's loss.
    limit = loaded ? 2 : RESYNC_WINDOW;
    if (resync && link_high_core_edges <= BURST_SAMPLES) begin
      limit = resync_limit + 1;
    end else if (resync) begin
      limit = resync_limit + limit;
    end
    resync_limit = limit;

    // A beat waiting in the output register is a word that the core side still counts as held
    if (rst_core_n && core_high_edges > 1) begin
      if (hold_pending) begin
        model.set_output_loss(1);
      end else if (!quiet) begin
        model.set_output_loss(2);
      end
    end
    if ((rx_beats > 0 && rx_header[15]) || (!quiet && model.bursts.size() > 0 && model.bursts[0].frame == 0)) begin
      link_resets_in_bursts++;
      $display("[%0d ns] %s: link reset during the bursts of the first frame of sequence %0d", longint'($realtime),
               test_name, model.sequence_id);
    end
    if (rx_beats > 0) begin
      bursts_lost++;
      if (!rx_header_expected) begin
        fail($sformatf("burst of channel %0d cut by the link reset had header %s, which is not among the next expected",
                       rx_channel, header_text(rx_header)));
      end
    end
    rx_beats = 0;
    resync = !quiet;
    resync_exact = -1;
    old_bursts.delete();
    link_resets++;
    state = "words may be waiting";
    if (loaded) begin
      state = "header stalled";
    end else if (hold_pending) begin
      state = "beat waiting";
    end else if (quiet) begin
      state = "nothing waiting";
    end
    $display("[%0d ns] %s: rst_link_n asserted (%s, at most %0d bursts lost)", longint'($realtime), test_name,
             state, resync_limit);
  endfunction

  // Stimulus

  function automatic int draw_gap();
    if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      return $urandom_range(gap_longest, 1);
    end
    return 0;
  endfunction

  function automatic void push_word(bit [15:0] data, bit dest, bit user, bit last);
    word_t word;
    word.data = data;
    word.dest = dest;
    word.user = user;
    word.last = last;
    word.gap = draw_gap();
    source.push_back(word);
  endfunction

  function automatic void push_packet(int words[$]);
    foreach (words[i]) begin
      push_word(16'(words[i]), 1'b1, 1'b0, i == words.size() - 1);
    end
  endfunction

  function automatic bit [15:0] next_sample();
    if (constant_input) begin
      return 16'(constant_sample);
    end
    return 16'($signed($urandom_range(2 * sample_amplitude)) - sample_amplitude);
  endfunction

  function automatic void push_shot(int length);
    int none[$];
    push_shot_with(length, none, 0, 1);
  endfunction

  // Queue one shot, with a packet spread over it from position at (one word every spread samples)
  function automatic void push_shot_with(int length, int words[$], int at, int spread);
    int next;
    shots_pushed++;
    next = 0;
    for (int n = 0; n < length; n++) begin
      while (next < words.size() && n >= at + next * spread) begin
        push_word(16'(words[next]), 1'b1, 1'b0, next == words.size() - 1);
        next++;
      end
      push_word(next_sample(), 1'b0, n == 0, 1'b0);
    end
    while (next < words.size()) begin
      push_word(16'(words[next]), 1'b1, 1'b0, next == words.size() - 1);
      next++;
    end
  endfunction

  function automatic int junk(int bits_low);
    return int'($urandom_range(65535)) & ~((1 << bits_low) - 1) & 16'hffff;
  endfunction

  function automatic void spatial_packet(ref int words[$], input int amplitude);
    words = {GROUP_SPATIAL | junk(4)};
    repeat (SPATIAL_TAPS) words.push_back(int'($urandom_range(2 * amplitude)) - amplitude);
  endfunction

  function automatic void comp_packet(ref int words[$], input int amplitude, input int shift);
    words = {GROUP_COMP | junk(4)};
    repeat (COMP_TAPS) words.push_back(int'($urandom_range(2 * amplitude)) - amplitude);
    words.push_back(shift | junk(5));
  endfunction

  function automatic void shot_packet(ref int words[$], input int positions, input int fir_shift, input int cic_shift);
    words = {GROUP_SHOT | junk(4), positions, fir_shift | junk(5), cic_shift | junk(4)};
  endfunction

  function automatic void configure(int positions);
    int words[$];
    shot_packet(words, positions, 14, 5);
    push_packet(words);
    spatial_packet(words, 4000);
    push_packet(words);
    comp_packet(words, 20000, 15);
    push_packet(words);
    if (positions != stream_positions) begin
      shots_pushed = 0;
    end
    stream_positions = positions;
  endfunction

  // Positive taps throughout, so that no start-up sample can reach the steady value by chance
  function automatic void configure_constant(int positions);
    int words[$];
    shot_packet(words, positions, 14, 5);
    push_packet(words);
    words = {GROUP_SPATIAL};
    repeat (SPATIAL_TAPS) words.push_back(2000);
    push_packet(words);
    words = {GROUP_COMP};
    repeat (COMP_TAPS) words.push_back($urandom_range(4000, 1000));
    words.push_back(15);
    push_packet(words);
    shots_pushed = 0;
    stream_positions = positions;
    constant_sample = 3000;
    constant_input = 1'b1;
  endfunction

  function automatic void clear_status(int mask);
    push_packet({GROUP_CLEAR | junk(4), mask | junk(4)});
  endfunction

  // Put a packet ahead of the queued samples, after any packet already begun
  function automatic void insert_packet(int words[$]);
    word_t word;
    int index;
    bit open;
    open = (bus_valid && bus_word.dest && !bus_word.last) || (have_next && next_word.dest && !next_word.last);
    index = 0;
    while (open && index < source.size()) begin
      if (source[index].dest && source[index].last) begin
        open = 1'b0;
      end
      index++;
    end
    for (int i = words.size() - 1; i >= 0; i--) begin
      word.data = 16'(words[i]);
      word.dest = 1'b1;
      word.user = 1'b0;
      word.last = i == words.size() - 1;
      word.gap = 0;
      source.insert(index, word);
    end
  endfunction

  task automatic wait_room();
    while (source.size() > SOURCE_DEPTH) begin
      @(posedge clk_core);
    end
  endtask

  task automatic run_shots(int count);
    repeat (count) begin
      wait_room();
      push_shot(stream_positions);
    end
  endtask

  // Keep whole shots queued until traffic_on falls
  task automatic keep_traffic();
    traffic_on = 1'b1;
    while (traffic_on) begin
      wait_room();
      if (traffic_on) begin
        push_shot(stream_positions);
      end
    end
  endtask

  task automatic wait_source_empty();
    while (source.size() > 0 || have_next || bus_valid) begin
      @(posedge clk_core);
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Wait for the stream to settle, then compare status with the model
  task automatic checkpoint(string label);
    int waited;
    wait_source_empty();
    idle(40);
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < 50000) begin
      @(posedge clk_core);
      waited++;
    end
    idle(40);
    if (s_axis_tready !== 1'b1) begin
      $display("[%0d ns] %s: %s: input still stalled, status compared later", longint'($realtime), test_name, label);
      return;
    end
    if (!model.flags_match(stat_error)) begin
      fail($sformatf("%s: stat_error %b, expected %b%s", label, stat_error, model.flags,
                     model.loss_unknown ? " (bit 3 either)" : ""));
    end
    if (pulses != model.shots_done) begin
      fail($sformatf("%s: %0d stat_shot_done pulses for %0d completed shots", label, pulses, model.shots_done));
    end
    $display("[%0d ns] %s: %s: %0d words, %0d shots done, stat_error %b, %0d bursts checked", longint'($realtime),
             test_name, label, words_taken, model.shots_done, stat_error, bursts_checked);
  endtask

  // Wait until every expected burst has arrived
  task automatic drain(string label, int limit_cycles = 100000);
    int waited;
    waited = 0;
    while ((model.bursts.size() > 0 || rx_beats > 0) && waited < limit_cycles) begin
      @(posedge clk_link);
      waited++;
    end
    if (model.bursts.size() > 0) begin
      fail($sformatf("%s: %0d expected bursts never arrived (next channel %0d, header %s)", label,
                     model.bursts.size(), model.bursts[0].channel, header_text(model.bursts[0].header)));
      model.bursts.delete();
    end
  endtask

  // Move a reset pin change away from both clock edges, so that no edge sees it race
  task automatic clear_of_edges();
    real now;
    now = $realtime;
    while (now - last_core_edge < 0.3 || last_core_edge + core_period - now < 0.3
           || now - last_link_edge < 0.3 || last_link_edge + LINK_PERIOD - now < 0.3) begin
      #0.25;
      now = $realtime;
    end
  endtask

  // Reset pulses, lengthened only by the edge clearance. The new stream is queued once no word
  // can be taken any more, so that its first word waits on the bus for the first ready cycle.
  task automatic core_reset(real length_ns, int positions);
    real start;
    #(0.001 * $urandom_range(int'(core_period * 1000.0)));
    clear_of_edges();
    $display("[%0d ns] %s: rst_core_n asserted for %0.1f ns", longint'($realtime), test_name, length_ns);
    start = $realtime;
    rst_core_n = 1'b0;
    repeat (3) @(posedge clk_core);
    restart_stream(positions);
    #(start + length_ns - $realtime);
    clear_of_edges();
    rst_core_n = 1'b1;
  endtask

  task automatic link_reset(real length_ns);
    clear_of_edges();
    rst_link_n = 1'b0;
    #(length_ns);
    clear_of_edges();
    rst_link_n = 1'b1;
  endtask

  // Two link resets with the pin high for exactly this many clk_core edges between them
  task automatic link_reset_twice(real first_ns, int high_edges);
    link_reset(first_ns);
    repeat (high_edges) @(posedge clk_core);
    #(core_period / 2.0);
    link_reset(link_reset_length());
    $display("[%0d ns] %s: rst_link_n released for %0d clk_core edges between two resets", longint'($realtime),
             test_name, high_edges);
  endtask

  task automatic both_reset(real length_ns, int positions);
    real start;
    clear_of_edges();
    $display("[%0d ns] %s: rst_core_n and rst_link_n asserted for %0.1f ns", longint'($realtime), test_name, length_ns);
    start = $realtime;
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    repeat (3) @(posedge clk_core);
    restart_stream(positions);
    #(start + length_ns - $realtime);
    clear_of_edges();
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
  endtask

  function automatic real core_reset_length();
    return 4.0 * core_period + 0.1;
  endfunction

  function automatic real link_reset_length();
    return 4.0 * LINK_PERIOD + 0.1;
  endfunction

  // Replace the stream: the word held on the bus gives way to a new configuration, whose first
  // word waits on the bus for the first ready cycle, so that losing it would be seen
  function automatic void restart_stream(int positions);
    source.delete();
    have_next = 1'b0;
    restart_pending = 1'b1;
    stream_positions = MAX_POSITIONS;
    shots_pushed = 0;
    configure(positions);
  endfunction

  // Release each reset after its minimum length, counted from its clock's first rising edge.
  // The link minimum is the longer one, so a joint release follows the link clock.
  task automatic power_up(bit together);
    fork
      begin
        if (together) begin
          @(posedge clk_link);
          #(link_reset_length() - LINK_PERIOD);
        end else begin
          @(posedge clk_core);
          #(core_reset_length() - core_period);
        end
        clear_of_edges();
        rst_core_n = 1'b1;
        if (together) begin
          rst_link_n = 1'b1;
        end
      end
      begin
        if (!together) begin
          @(posedge clk_link);
          #(link_reset_length() - LINK_PERIOD);
          clear_of_edges();
          rst_link_n = 1'b1;
        end
      end
    join
    $display("[%0d ns] %s: resets released after their minimum length%s", longint'($realtime), test_name,
             together ? ", together" : "");
  endtask

  task automatic wait_bursts(int count);
    longint target;
    target = bursts_checked + count;
    while (bursts_checked < target) begin
      @(burst_taken);
    end
  endtask

  // Tests

  task automatic test_workload();
    int shots;
    if (!$value$plusargs("shots=%d", shots)) begin
      shots = 16;
    end
    configure(MAX_POSITIONS);
    $display("[%0d ns] workload: %0d shots of 4,096 positions back to back", longint'($realtime), shots);
    for (int s = 0; s < shots; s++) begin
      wait_room();
      push_shot(MAX_POSITIONS);
      if (s % 8 == 7) begin
        $display("[%0d ns] workload: shot %0d queued, %0d words taken", longint'($realtime), s, words_taken);
      end
    end
    checkpoint("after the back-to-back shots");

    // Follow one shot by idle cycles and end the stream with another
    push_shot(MAX_POSITIONS);
    wait_source_empty();
    idle(300);
    push_shot(MAX_POSITIONS);
    push_shot(MAX_POSITIONS);
    stream_ended = 1'b1;
    checkpoint("end of the stream");
    drain("workload");
    $display("FIGURE shot_cycles %0d", shot_cycles_worst);
    $display("workload: state write latency %0d after the next shot, %0d after idle cycles, %0d at the end of the stream",
             latency_after_shot, latency_after_idle, latency_at_end);
    $display("FIGURE state_write_latency %0d", latency_worst);
  endtask

  task automatic test_small();
    int frames;
    int words[$];
    if (!$value$plusargs("frames=%d", frames)) begin
      frames = 8;
    end
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    configure(256);
    for (int f = 0; f < frames; f++) begin
      // Change taps and shifts in the middle of a shot now and then
      for (int s = 0; s < 128; s++) begin
        wait_room();
        if (s == 40 && f % 2 == 1) begin
          spatial_packet(words, 4000);
          push_shot_with(stream_positions, words, 100, 3);
        end else if (s == 71 && f % 3 == 2) begin
          comp_packet(words, 16000, 14);
          push_shot_with(stream_positions, words, 17, 1);
        end else if (s == 90 && f % 4 == 0) begin
          shot_packet(words, 256, 13 + f % 3, 4 + f % 3);
          push_shot_with(stream_positions, words, 250, 1);
        end else begin
          push_shot(stream_positions);
        end
      end
      $display("[%0d ns] small: frame %0d queued", longint'($realtime), f);
    end
    checkpoint("all frames sent");
    drain("small");
  endtask

  // Shots at a 24 kHz rate leave long idle stretches after their last sample
  task automatic test_gaps();
    int frames;
    if (!$value$plusargs("frames=%d", frames)) begin
      frames = 1;
    end
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    configure(256);
    for (int s = 0; s < 128 * frames + 8; s++) begin
      gap_percent = s % 3 == 0 ? 5 : 0;
      gap_longest = 40;
      wait_room();
      push_shot(stream_positions);
      if (s % 16 == 5) begin
        wait_source_empty();
        idle(4036);
      end else if (s % 16 == 9) begin
        wait_source_empty();
        idle(13);
      end
    end
    stream_ended = 1'b1;
    checkpoint("end of the stream");
    drain("gaps");
    $display("gaps: state write latency %0d after the next shot, %0d after idle cycles, %0d at the end of the stream",
             latency_after_shot, latency_after_idle, latency_at_end);
    $display("FIGURE state_write_latency %0d", latency_worst);
  endtask

  task automatic test_pchange();
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    gap_percent = 1;
    gap_longest = 8;

    // Stop an odd channel count right after its first pass, so that later passes start at another parity
    configure(260);
    run_shots(8);
    configure(256);
    run_shots(120);

    // Change P while frame 0 is still unread
    wait_source_empty();
    ready_mode = READY_LOW;
    run_shots(10);
    configure(1000);
    $display("[%0d ns] pchange: P changes to 1,000 with frame 0 unread", longint'($realtime));
    fork
      run_shots(40);
    join_none
    wait_stall(2000);
    idle(2000);
    ready_mode = READY_RANDOM;
    checkpoint("P = 1,000 after the stall");
    run_shots(100);
    checkpoint("first frame of P = 1,000 sent");

    // Shots of 2,048 positions, too few for a frame
    configure(2048);
    run_shots(8);
    checkpoint("P = 2,048");

    // Change P twice within three shots, the first time right after the shot that triggers the first pass of P = 2,048
    configure(1000);
    run_shots(3);

    // Let frame 0 be read to channel 8 or beyond, then hold m_axis_tready low through frame 1
    configure(256);
    ready_mode = READY_HIGH;
    run_shots(FRAME_SHOTS);
    wait_bursts(8);
    ready_mode = READY_TO_HEADER;
    run_shots(FRAME_SHOTS + 2);
    wait_source_empty();
    change_with_frames_waiting();

    // The new sequence waits for both old frames, so the input stalls
    fork
      run_shots(FRAME_SHOTS + PASS_SHOTS);
    join_none
    wait_stall(2000);
    ready_mode = READY_RANDOM;
    checkpoint("first frame of the constant input sent");
    constant_input = 1'b0;
    drain("pchange");
    $display("[%0d ns] pchange: constant input settled from z[%0d] on, in %0d channels", longint'($realtime),
             STARTUP_SAMPLES, settled_channels);
  endtask

  // Send P = 260 with a constant input while frames 0 and 1 of P = 256 wait under backpressure
  task automatic change_with_frames_waiting();
    int waiting[2];
    waiting = '{0, 0};
    foreach (model.bursts[i]) begin
      if (model.bursts[i].sequence_id == model.sequence_id && model.bursts[i].frame < 2) begin
        waiting[model.bursts[i].frame]++;
      end
    end
    configure_constant(260);
    settle_sequence = model.sequence_id + 1;
    if (waiting[0] > 0 && waiting[1] == model.channels && m_axis_tready !== 1'b1) begin
      two_frame_changes++;
    end
    $display("[%0d ns] pchange: P changes to 260 with %0d bursts of frame 0 and %0d of frame 1 waiting, m_axis_tready %b",
             longint'($realtime), waiting[0], waiting[1], m_axis_tready);
  endtask

  // Wait until s_axis_tready has been low for this many offered cycles
  task automatic wait_stall(int cycles);
    longint start;
    int waited;
    start = stall_cycles;
    waited = 0;
    while (stall_cycles - start < cycles && waited < 400000) begin
      @(posedge clk_core);
      waited++;
    end
    if (stall_cycles - start < cycles) begin
      fail("s_axis_tready never fell while m_axis_tready was held low");
    end else begin
      $display("[%0d ns] %s: s_axis_tready held low for %0d offered cycles", longint'($realtime), test_name, cycles);
    end
  endtask

  task automatic test_backpressure();
    ready_mode = READY_RANDOM;
    ready_percent = 20;
    configure(256);
    run_shots(132);
    checkpoint("frame 0 sent under short backpressure");
    drain("frame 0");

    // Hold m_axis_tready low until the input stalls, then release
    ready_mode = READY_LOW;
    $display("[%0d ns] backpressure: m_axis_tready held low", longint'($realtime));
    fork
      run_shots(150);
    join_none
    wait_stall(3000);
    ready_mode = READY_HIGH;
    $display("[%0d ns] backpressure: m_axis_tready released", longint'($realtime));
    checkpoint("recovered from long backpressure");

    // Short stalls once more
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    run_shots(120);
    checkpoint("frame 2 sent");
    drain("backpressure");
  endtask

  task automatic test_config();
    int words[$];
    int bad_positions[$];
    gap_percent = 2;
    gap_longest = 5;

    // Drop samples before the first shot start
    repeat (20) push_word(next_sample(), 1'b0, 1'b0, 1'b0);
    configure(256);
    run_shots(4);
    checkpoint("samples before the first shot");

    // Malformed packets: unknown groups, early and missing tlast, P out of range
    push_packet({0, 1, 2});
    push_packet({5});
    push_packet({15 | junk(4), 7});
    checkpoint("unknown groups");
    clear_status(4);
    spatial_packet(words, 4000);
    words = words[0:20];
    push_packet(words);
    checkpoint("short spatial packet");
    clear_status(4);
    comp_packet(words, 20000, 15);
    words.push_back(3);
    words.push_back(4);
    foreach (words[i]) begin
      push_word(16'(words[i]), 1'b1, 1'b0, i == words.size() - 1);
    end
    run_shots(1);
    checkpoint("compensator packet without tlast");
    clear_status(4);
    bad_positions = {252, 4100, 258, 0, 8188};
    foreach (bad_positions[i]) begin
      shot_packet(words, bad_positions[i], 12, 5);
      push_packet(words);
    end
    run_shots(1);
    checkpoint("P out of range");

    // A packet spread over a shot start governs the next shot, one ending before it this one
    clear_status(4);
    spatial_packet(words, 4000);
    push_shot_with(stream_positions, words, 240, 1);
    run_shots(1);
    spatial_packet(words, 4000);
    push_shot_with(stream_positions, words, 0, 0);
    run_shots(3);

    // Short and long shots
    push_shot(100);
    push_shot(stream_positions);
    push_shot(1);
    checkpoint("short shots");
    clear_status(1);
    push_shot(stream_positions + 3);
    checkpoint("long shot");

    // Status clear meeting new errors in the next word
    gap_percent = 0;
    push_packet({GROUP_CLEAR, 7});
    push_word(next_sample(), 1'b0, 1'b0, 1'b0);
    checkpoint("clear followed by a long-shot sample");
    push_packet({GROUP_CLEAR, 15});
    push_packet({9});
    checkpoint("clear followed by a bad packet");
    clear_status(15);
    gap_percent = 2;

    // Run frames with compensator taps sent during and just before comb shots
    for (int s = 0; s < 300; s++) begin
      wait_room();
      if (shots_pushed % 8 == 7 && s % 16 < 8) begin
        comp_packet(words, 18000, 14 + s % 3);
        push_shot_with(stream_positions, words, 120, 2);
      end else if (shots_pushed % 8 == 7) begin
        comp_packet(words, 18000, 14 + s % 3);
        push_shot_with(stream_positions, words, 0, 0);
      end else if (s == 150) begin
        push_shot(30);
      end else begin
        push_shot(stream_positions);
      end
    end
    checkpoint("frames with compensator changes");
    drain("config");
  endtask

  task automatic test_rst_core();
    int points;
    int offset;
    if (!$value$plusargs("points=%d", points)) begin
      points = 4;
    end
    ready_mode = READY_HIGH;
    gap_percent = 1;
    gap_longest = 10;
    configure(256);

    // Reset the core with the FIFO empty, in the middle of a shot
    run_shots(3);
    push_shot(100);
    wait_source_empty();
    core_reset(core_reset_length(), 256);
    checkpoint("core reset with the FIFO empty");

    // Reset the core while rows 0 to 4 of the first frame are in the corner-turn
    run_shots(5 * PASS_SHOTS);
    push_shot(100);
    wait_source_empty();
    core_reset(core_reset_length(), 256);
    checkpoint("core reset during the first frame's rows");
    fork
      keep_traffic();
    join_none

    // Reset the core in the middle of a burst held by m_axis_tready
    wait_bursts(3);
    @(header_taken);
    repeat (5) @(posedge clk_link);
    ready_mode = READY_LOW;
    repeat (3) @(posedge clk_link);
    core_reset(core_reset_length(), 256);
    repeat (40) @(posedge clk_link);
    ready_mode = READY_HIGH;

    // Sweep the assertion over the hand-over of a burst
    for (int point = 0; point < points; point++) begin
      offset = (point + seed) % 28;
      wait_bursts(2);
      @(header_taken);
      repeat (offset) @(posedge clk_core);
      core_reset(core_reset_length(), 256);
      $display("[%0d ns] rst_core: point %0d, %0d core cycles after a header beat", longint'($realtime),
               point, offset);
    end
    wait_bursts(2);
    traffic_on = 1'b0;
    checkpoint("after the sweep");
    drain("rst_core");
  endtask

  // Hold m_axis_tready low until a header has waited 100 link cycles, with two more bursts behind it
  task automatic stall_header();
    int waited;
    while (model.bursts.size() < 4) begin
      wait_bursts(1);
    end
    ready_mode = READY_TO_HEADER;
    waited = 0;
    while (!(hold_pending && held_user === 1'b1 && ready_low_run >= 100) && waited < 60000) begin
      @(posedge clk_link);
      waited++;
    end
    if (waited >= 60000) begin
      fail("no header stalled on m_axis while m_axis_tready was held low");
    end
  endtask

  task automatic test_rst_link();
    int points;
    int offset;
    if (!$value$plusargs("points=%d", points)) begin
      points = 32;
    end
    ready_mode = READY_HIGH;
    gap_percent = 1;
    gap_longest = 10;
    configure(256);

    // Reset the link with nothing waiting, with a burst stalled and with a header stalled
    run_shots(20);
    idle(2000);
    link_reset(link_reset_length());
    checkpoint("link reset with nothing waiting");
    fork
      keep_traffic();
    join_none
    wait_bursts(1);
    ready_mode = READY_LOW;
    repeat (200) @(posedge clk_link);
    link_reset(link_reset_length());
    ready_mode = READY_HIGH;
    idle(100);
    if (stat_error[FLAG_LOSS] !== 1'b1) begin
      fail("stat_error[3] not set by a link reset with a burst waiting");
    end
    insert_packet({GROUP_CLEAR, 8});
    stall_header();
    link_reset(link_reset_length());
    ready_mode = READY_HIGH;
    idle(100);
    if (stat_error[FLAG_LOSS] !== 1'b1) begin
      fail("stat_error[3] not set by a link reset with a header stalled");
    end
    insert_packet({GROUP_CLEAR, 8});

    // Release the link for one to three clk_core edges between two resets, with a header stalled
    // and the next bursts waiting in the corner-turn. The write side runs while the copy is released
    // and begins the third burst, which the second reset costs as well.
    for (int edges = 1; edges <= 3; edges++) begin
      stall_header();
      link_reset_twice(8.0 * LINK_PERIOD, edges);
      resync_exact = 3;
      ready_mode = READY_HIGH;
      idle(100);
      if (stat_error[FLAG_LOSS] !== 1'b1) begin
        fail("stat_error[3] not set by a link reset with a burst waiting");
      end
      insert_packet({GROUP_CLEAR, 8});
    end

    // Sweep the assertion over the hand-over of a burst. A point that could cost a frame's last
    // burst waits for the next frame, and the frame's tail takes a link reset after a core reset
    // while such points remain.
    for (int point = 0; point < points; point++) begin
      offset = (point + seed) % 32;
      wait_bursts(2);
      while (model.bursts.size() > 0 && model.bursts[0].channel + RESYNC_WINDOW >= model.channels) begin
        if (release_point < $size(RELEASE_EDGES)) begin
          reset_link_after_core();
          wait_bursts(2);
        end else begin
          wait_bursts(1);
        end
      end
      @(header_taken);
      repeat (offset) @(posedge clk_core);
      #(0.001 * $urandom_range(int'(core_period * 1000.0)));
      link_reset(link_reset_length());
      insert_packet({GROUP_CLEAR, 8});
    end
    wait_bursts(2);
    hold_frame_tail();
    traffic_on = 1'b0;
    checkpoint("after the sweep");
    drain("rst_link");
    sweep_first_write();

    // Run whole frames for any core release points left
    while (release_point < $size(RELEASE_EDGES)) begin
      run_shots(FRAME_SHOTS - model.next_shot % FRAME_SHOTS);
      wait_bursts(1);
      hold_frame_tail();
      checkpoint("after a core release point");
      drain("core release points");
    end
  endtask

  // Take the next core release point at the tail of the frame being read, if it is not over
  task automatic hold_frame_tail();
    if (release_point >= $size(RELEASE_EDGES)) begin
      return;
    end
    while (model.bursts.size() > 0 && model.bursts[0].channel + RESYNC_WINDOW < model.channels) begin
      wait_bursts(1);
    end
    if (model.bursts.size() > 0) begin
      reset_link_after_core();
    end
  endtask

  // Assert rst_link_n for its minimum length and note the clk_core edge after the fall on which flag 3
  // rises, or 0
  task automatic watch_link_reset(output int rise_edge);
    int edge_seen;
    edge_seen = 0;
    fork
      link_reset(link_reset_length());
      begin
        for (int step = 1; step <= 12; step++) begin
          @(negedge clk_core);
          if (edge_seen == 0 && stat_error[FLAG_LOSS] === 1'b1) begin
            edge_seen = step;
          end
        end
      end
    join
    rise_edge = edge_seen;
  endtask

  // Hold a burst on m_axis through a core reset of minimum length, then assert rst_link_n after the
  // next offset in clk_core edges with rst_core_n high. A fall that the link synchronizer's first
  // stage takes on the first or second of those edges leaves flag 3 as the core reset cleared it.
  task automatic reset_link_after_core();
    int edges;
    int waited;
    int rise_edge;
    int seen_edges;
    bit reached;
    real start;
    edges = RELEASE_EDGES[release_point];
    release_point++;

    // Stall whatever beat comes next
    ready_mode = READY_LOW;
    waited = 0;
    while (!(hold_pending && ready_low_run >= 20) && waited < 5000) begin
      @(posedge clk_link);
      waited++;
    end
    if (!hold_pending) begin
      fail($sformatf("no beat waited on m_axis for the link reset %0d clk_core edges after a core reset", edges));
    end

    // Assert the core reset from a falling clk_core edge, so that its release comes mid-cycle
    @(negedge clk_core);
    clear_of_edges();
    $display("[%0d ns] %s: rst_core_n asserted for %0.1f ns with a beat of channel %0d waiting", longint'($realtime),
             test_name, core_reset_length(), rx_channel);
    start = $realtime;
    rst_core_n = 1'b0;
    repeat (3) @(posedge clk_core);
    restart_stream(256);
    #(start + core_reset_length() - $realtime);
    clear_of_edges();
    rst_core_n = 1'b1;

    // Let the link pin fall after the chosen number of edges
    if (edges == 0) begin
      #1.0;
    end else begin
      repeat (edges) @(negedge clk_core);
    end
    clear_of_edges();
    seen_edges = core_high_edges;
    reached = seen_edges == edges && hold_pending;
    if (!reached) begin
      fail($sformatf("link reset after a core reset fell %0d clk_core edges after the release, %0d intended, beat waiting %b",
                     seen_edges, edges, hold_pending));
    end
    watch_link_reset(rise_edge);
    ready_mode = READY_HIGH;
    $display("[%0d ns] %s: link reset %0d clk_core edges after the core reset ended: stat_error[3] %s", longint'($realtime),
             test_name, seen_edges, rise_edge > 0 ? $sformatf("set on edge %0d", rise_edge) : "low");

    // Judge the flag by the edge on which the first stage took the fall
    if (seen_edges < 2 && rise_edge > 0) begin
      fail($sformatf("link reset taken on clk_core edge %0d after rst_core_n rose: stat_error[3] set on edge %0d, expected clear",
                     seen_edges + 1, rise_edge));
    end else if (seen_edges >= 2 && rise_edge != 6) begin
      fail($sformatf("link reset taken on clk_core edge %0d after rst_core_n rose cost a burst: stat_error[3] %s, expected on the sixth edge",
                     seen_edges + 1, rise_edge > 0 ? $sformatf("set on edge %0d", rise_edge) : "stayed low"));
    end
    if (reached && seen_edges < 2) begin
      release_resets_clear++;
    end else if (reached) begin
      release_resets_set++;
    end
    if (rise_edge > 0) begin
      insert_packet({GROUP_CLEAR, 8});
    end
  endtask

  // Narrow the delay from a burst's releasing sample to its first FIFO write. The count crosses in two
  // clk_link flops and m_axis_tvalid rises on the next edge, so a burst written into an empty FIFO had its
  // last word written between the link edges four and three edges before its header's handshake. That
  // window holds one or two clk_core edges, and bursts at other phases pin the delay down.
  function automatic void check_write_delay();
    longint least;
    longint most;
    if (!release_cycles.exists(rx_channel) || swept.exists(rx_channel) || rx_channel >= SWEEP_CHANNELS) begin
      return;
    end
    least = link_core_edges[(link_cycle - 4) % 8] + 1 - BURST_SAMPLES - release_cycles[rx_channel];
    most = link_core_edges[(link_cycle - 3) % 8] - BURST_SAMPLES - release_cycles[rx_channel];
    if (least > delay_least) begin
      delay_least = least;
    end
    if (most < delay_most) begin
      delay_most = most;
    end
    if (delay_least > delay_most) begin
      fail($sformatf("burst of channel %0d written %0d to %0d clk_core edges after its last sample, which no other burst allows",
                     rx_channel, least, most));
      delay_least = most;
      delay_most = most;
    end
    sweep_delays_checked++;
  endfunction

  // Sweep a link reset over the first FIFO write of a burst, one clk_core cycle per point. The first
  // channels of a frame's last shot are paced so that each of their bursts finds the FIFO empty. Odd
  // channels take the points once the bursts in between have pinned down when a burst is first written.
  task automatic sweep_first_write();
    int shots;
    int offset;
    int channel;
    int target;
    longint first_write;
    longint fall_edge;
    int waited;
    int rise_edge;
    bit lost;
    bit expected_loss;
    string outcome;
    string flag_later;
    string write_side;

    // Run to the last shot of a frame
    ready_mode = READY_HIGH;
    gap_percent = 0;
    clear_status(8);
    shots = (2 * FRAME_SHOTS - 1 - model.next_shot % FRAME_SHOTS) % FRAME_SHOTS;
    $display("[%0d ns] %s: %0d shots to the last shot of frame %0d", longint'($realtime), test_name, shots,
             (model.next_shot + shots) / FRAME_SHOTS);
    run_shots(shots);
    release_cycles.delete();
    swept.delete();
    delay_least = 0;
    delay_most = 1000;
    sweep_on = 1'b1;
    for (int n = 0; n < stream_positions; n++) begin
      push_word(next_sample(), 1'b0, n == 0, 1'b0);
      // Pace one more channel for the waiting last beat, and hold the next one back
      if (n < 4 * SWEEP_CHANNELS + 4) begin
        source[source.size() - 1].gap = SWEEP_GAP;
      end else if (n < 4 * SWEEP_CHANNELS + 8) begin
        source[source.size() - 1].gap = HOLD_GAP;
      end
    end
    hold_last_channel = SWEEP_CHANNELS;
    $display("[%0d ns] %s: last shot of the frame queued, channels 0 to %0d at one sample every %0d cycles",
             longint'($realtime), test_name, SWEEP_CHANNELS, SWEEP_GAP + 1);

    channel = 1;
    for (int point = 0; point <= 2 * SWEEP_REACH; point++) begin
      offset = point - SWEEP_REACH;

      // Take the next odd channel released once the delay is known
      forever begin
        waited = 0;
        while (!release_cycles.exists(channel) && waited < 100000) begin
          @(negedge clk_core);
          waited++;
        end
        if (delay_least == delay_most || !release_cycles.exists(channel)) begin
          break;
        end
        channel += 2;
      end
      if (delay_least != delay_most || channel >= SWEEP_CHANNELS) begin
        fail($sformatf("first writes not known by channel %0d (%0d to %0d cycles after the last sample)", channel,
                       delay_least, delay_most));
        break;
      end
      if (point == 0) begin
        $display("[%0d ns] %s: bursts are written from %0d clk_core edges after their last sample", longint'($realtime),
                 test_name, delay_least);
      end
      target = channel;
      swept[target] = 1'b1;
      channel += 2;

      // Let the pin fall between edges fall_edge and fall_edge + 1
      first_write = release_cycles[target] + delay_least;
      fall_edge = first_write + offset;
      if (core_cycle >= fall_edge) begin
        fail($sformatf("the link reset for channel %0d comes too late, at clk_core edge %0d", target, core_cycle));
        continue;
      end
      while (core_cycle < fall_edge) begin
        @(negedge clk_core);
      end
      clear_of_edges();
      if (stat_error[FLAG_LOSS] !== 1'b0) begin
        fail("stat_error[3] still set before the next link reset");
      end

      // Note the edge on which the flag rises
      rise_edge = 0;
      fork
        link_reset(link_reset_length());
        begin
          for (int step = 1; step <= 6; step++) begin
            @(negedge clk_core);
            if (rise_edge == 0 && stat_error[FLAG_LOSS] === 1'b1) begin
              rise_edge = step;
            end
          end
        end
      join
      if (rise_edge > 0) begin
        insert_packet({GROUP_CLEAR, 8});
      end

      // Wait for the next burst to tell whether this one was lost
      waited = 0;
      while (resync && waited < 2000) begin
        @(negedge clk_core);
        waited++;
      end
      if (resync) begin
        fail($sformatf("no burst arrived after the link reset at channel %0d", target));
        continue;
      end
      // Judge the loss and the flag. The core side writes for the last time on the fourth clk_core edge
      // after the pin falls, so a burst begun by then is lost, and the flag rises on the sixth edge.
      lost = resync_found > 0;
      expected_loss = first_write <= fall_edge + 4;
      outcome = "burst kept";
      if (lost) begin
        outcome = "burst lost";
      end
      flag_later = "stayed low";
      if (stat_error[FLAG_LOSS] === 1'b1) begin
        flag_later = "rose after the sixth clk_core edge";
      end
      write_side = "after";
      if (expected_loss) begin
        write_side = "not after";
      end
      if (lost && rise_edge == 0) begin
        fail($sformatf("link reset %0d cycles from the first write of channel %0d: the burst was lost and stat_error[3] %s",
                       offset, target, flag_later));
      end else if (lost && rise_edge < 6) begin
        fail($sformatf("link reset %0d cycles from the first write of channel %0d: stat_error[3] rose on clk_core edge %0d after the pin fell, not the sixth",
                       offset, target, rise_edge));
      end else if (!lost && (rise_edge > 0 || stat_error[FLAG_LOSS] !== 1'b0)) begin
        fail($sformatf("link reset %0d cycles from the first write of channel %0d cost no burst but set stat_error[3]",
                       offset, target));
      end
      if (lost != expected_loss) begin
        fail($sformatf("link reset %0d cycles from the first write of channel %0d: %s, though the write on edge %0d is %s the fourth edge after the pin fell",
                       offset, target, outcome, first_write, write_side));
      end
      if (resync_found > 1) begin
        fail($sformatf("link reset at channel %0d cost %0d bursts, at most 1 expected", target, resync_found));
      end
      if (!lost) begin
        sweep_kept++;
      end else if (first_write > fall_edge) begin
        sweep_lost_late++;
      end else begin
        sweep_lost_early++;
      end
      $display("[%0d ns] %s: link reset %0d cycles from the first write of channel %0d: %s, stat_error[3] %s", longint'($realtime),
               test_name, offset, target, outcome, rise_edge > 0 ? $sformatf("set on edge %0d", rise_edge) : "low");
    end

    lose_last_beat();
    hold_frame_tail();

    // Let the rest of the frame out
    checkpoint("after the first-write sweep");
    drain("first-write sweep");
    sweep_on = 1'b0;
  endtask

  // Reset the link while the last beat of the only published burst waits for m_axis_tready. The next
  // channel's samples come slowly, so that no burst has begun. The core side counts that beat as held
  // until it is transferred, so the burst is lost with flag 3 set on the sixth clk_core edge.
  task automatic lose_last_beat();
    int waited;
    int rise_edge;
    bit reached;
    waited = 0;
    while (!(hold_pending && held_last === 1'b1 && ready_low_run >= 12) && waited < 20000) begin
      @(posedge clk_link);
      waited++;
    end
    reached = hold_pending && held_last === 1'b1 && rx_channel == SWEEP_CHANNELS && model.bursts.size() == 1 && !resync;
    if (!reached) begin
      fail($sformatf("the last beat of channel %0d never waited alone on m_axis (%0d bursts expected)", SWEEP_CHANNELS,
                     model.bursts.size()));
      hold_last_channel = -1;
      ready_mode = READY_HIGH;
      return;
    end
    @(negedge clk_core);
    clear_of_edges();
    if (stat_error[FLAG_LOSS] !== 1'b0) begin
      fail("stat_error[3] set before the link reset under a waiting last beat");
    end
    watch_link_reset(rise_edge);
    ready_mode = READY_HIGH;
    if (rise_edge != 6) begin
      fail($sformatf("link reset with the last beat of channel %0d waiting: stat_error[3] %s, expected on the sixth clk_core edge",
                     SWEEP_CHANNELS, rise_edge > 0 ? $sformatf("set on edge %0d", rise_edge) : "stayed low"));
    end
    last_beat_losses++;
    $display("[%0d ns] %s: link reset with the last beat of channel %0d waiting: stat_error[3] %s", longint'($realtime),
             test_name, SWEEP_CHANNELS, rise_edge > 0 ? $sformatf("set on edge %0d", rise_edge) : "low");
    if (rise_edge > 0) begin
      insert_packet({GROUP_CLEAR, 8});
    end
  endtask

  task automatic test_rst_both();
    int points;
    int offset;
    if (!$value$plusargs("points=%d", points)) begin
      points = 3;
    end
    ready_mode = READY_HIGH;
    gap_percent = 1;
    gap_longest = 10;
    configure(256);
    fork
      keep_traffic();
    join_none

    // Sweep the assertion over every second cycle of the hand-over of a burst
    for (int point = 0; point < points; point++) begin
      offset = (2 * point + seed) % 28;
      wait_bursts(2);
      @(header_taken);
      repeat (offset) @(posedge clk_core);
      #(0.001 * $urandom_range(int'(core_period * 1000.0)));
      both_reset(link_reset_length(), 256);
      $display("[%0d ns] rst_both: point %0d, %0d core cycles after a header beat", longint'($realtime),
               point, offset);
    end
    wait_bursts(2);
    traffic_on = 1'b0;
    checkpoint("after the sweep");
    drain("rst_both");
  endtask

  task automatic test_random();
    int shots;
    int words[$];
    int choice;
    int positions[$];
    positions = {256, 260, 300};
    if (!$value$plusargs("shots=%d", shots)) begin
      shots = 400;
    end
    gap_percent = $urandom_range(3);
    gap_longest = $urandom_range(30, 1);
    ready_mode = READY_RANDOM;
    ready_percent = $urandom_range(90, 10);
    configure(positions[$urandom_range(positions.size() - 1)]);
    for (int s = 0; s < shots; s++) begin
      wait_room();
      choice = $urandom_range(999);
      if (choice < 5) begin
        shot_packet(words, positions[$urandom_range(positions.size() - 1)], $urandom_range(15, 12), $urandom_range(6, 3));
        push_shot_with(stream_positions, words, $urandom_range(stream_positions - 1), $urandom_range(3));
        if (words[1] != stream_positions) begin
          shots_pushed = 0;
        end
        stream_positions = words[1];
      end else if (choice < 30) begin
        spatial_packet(words, 4000);
        push_shot_with(stream_positions, words, $urandom_range(stream_positions - 1), $urandom_range(3));
      end else if (choice < 50) begin
        comp_packet(words, 20000, $urandom_range(16, 13));
        push_shot_with(stream_positions, words, $urandom_range(stream_positions - 1), $urandom_range(3));
      end else if (choice < 55) begin
        push_shot($urandom_range(stream_positions - 1, 1));
      end else if (choice < 60) begin
        push_shot(stream_positions + $urandom_range(4, 1));
      end else if (choice < 65) begin
        push_shot_with(stream_positions, {$urandom_range(15, 5), $urandom_range(65535)}, $urandom_range(stream_positions - 1), 1);
      end else if (choice < 70) begin
        wait_source_empty();
        idle($urandom_range(3000));
        push_shot(stream_positions);
      end else if (choice < 73) begin
        core_reset(core_reset_length() + 0.001 * $urandom_range(20000), positions[$urandom_range(positions.size() - 1)]);
      end else if (choice < 76) begin
        #(0.001 * $urandom_range(100000));
        link_reset(link_reset_length() + 0.001 * $urandom_range(20000));
        insert_packet({GROUP_CLEAR, 8});
      end else if (choice < 78) begin
        both_reset(link_reset_length() + 0.001 * $urandom_range(20000), positions[$urandom_range(positions.size() - 1)]);
      end else if (choice < 85) begin
        ready_mode = $urandom_range(1);
        ready_percent = $urandom_range(90, 5);
        push_shot(stream_positions);
      end else begin
        push_shot(stream_positions);
      end
    end
    checkpoint("end of the random stream");
    ready_mode = READY_HIGH;
    drain("random");
  endtask

  // Run the shot count past 32,768 with back-to-back shots of 256 positions
  task automatic test_wrap();
    int frames;
    if (!$value$plusargs("frames=%d", frames)) begin
      frames = 257;
    end
    configure(256);
    for (int f = 0; f < frames; f++) begin
      run_shots(FRAME_SHOTS);
      if (f % 16 == 15) begin
        $display("[%0d ns] wrap: frame %0d queued, %0d bursts checked", longint'($realtime), f, bursts_checked);
      end
    end
    run_shots(PASS_SHOTS);
    checkpoint("end of the stream");
    drain("wrap");
  endtask

  // Fail a run that never reached a case it was written for
  function automatic void expect_case(string name, int count, int least);
    $display("%s: %s: %0d", test_name, name, count);
    if (count < least) begin
      fail($sformatf("%s happened %0d times, at least %0d expected", name, count, least));
    end
  endfunction

  function automatic void check_cases();
    case (test_name)
      "small", "backpressure", "config", "wrap": begin
        expect_case("first frames after a core reset", first_frames_after_reset, 1);
        expect_case("later frames", later_frames, 1);
      end
      "gaps", "rst_link": begin
        expect_case("first frames after a core reset", first_frames_after_reset, 1);
      end
      "pchange": begin
        expect_case("first frames after a change of P", first_frames_after_change, 4);
        expect_case("sequences ended before their first frame", early_ends, 3);
        expect_case("changes of P in quick succession", quick_changes, 1);
        expect_case("changes of P with two frames waiting", two_frame_changes, 1);
        expect_case("channels settled under a constant input", settled_channels, 65);
      end
      "rst_core", "rst_both": begin
        expect_case("first frames after a core reset", first_frames_after_reset, 1);
      end
      default: ;
    endcase
    case (test_name)
      "rst_core": begin
        expect_case("core resets during the first frame's rows", core_resets_in_rows, 1);
        expect_case("core resets during the first frame's bursts", core_resets_in_bursts, 1);
      end
      "rst_link": begin
        expect_case("link resets during the first frame's bursts", link_resets_in_bursts, 1);
        expect_case("quick second link resets that cost the burst begun in between", quick_release_losses, 3);
        expect_case("bursts that gave the cycle of their first write", sweep_delays_checked, 2 * SWEEP_REACH + 2);
        expect_case("link resets that cost no burst", sweep_kept, 1);
        expect_case("link resets that cost a burst begun after the pin fell", sweep_lost_late, 4);
        expect_case("link resets that cost a burst begun before the pin fell", sweep_lost_early, 1);
        expect_case("link resets with the last beat waiting alone", last_beat_losses, 1);
        expect_case("link resets taken on the first two edges after a core reset", release_resets_clear, 2);
        expect_case("link resets taken later after a core reset", release_resets_set, 1);
      end
      "wrap": begin
        expect_case("shot count wraps", count_wraps, 1);
      end
      default: ;
    endcase
  endfunction

  // Stop a run that hangs: no word or beat for 2 ms, or 8 ms in all (120 ms for the wrap)
  initial begin
    if (!$value$plusargs("limit_ns=%f", time_limit_ns)) begin
      time_limit_ns = $test$plusargs("test=wrap") ? 1.2e8 : 8.0e6;
    end
    last_progress = 0.0;
    while ($realtime < time_limit_ns && $realtime - last_progress < 2.0e6) begin
      #(10.0e3);
    end
    fail($sformatf("watchdog: %s", $realtime < time_limit_ns ? "no word taken and no beat received for 2 ms"
                                                             : "the run did not finish in time"));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    errors = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    model = new();
    source.delete();
    completions.delete();
    old_bursts.delete();
    bus_valid = 1'b0;
    have_next = 1'b0;
    gap_left = 0;
    gap_percent = 0;
    gap_longest = 1;
    sample_amplitude = 20000;
    stream_positions = MAX_POSITIONS;
    shots_pushed = 0;
    traffic_on = 1'b0;
    core_cycle = 0;
    last_core_edge = 0.0;
    last_link_edge = 0.0;
    core_low_edges = 0;
    core_high_edges = 0;
    words_taken = 0;
    last_handshake = -10;
    last_completion = -10;
    shot_offer = 0;
    shot_back_to_back = 1'b0;
    shot_gapless = 1'b0;
    pulses = 0;
    latency_worst = 0;
    latency_after_shot = 0;
    latency_after_idle = 0;
    latency_at_end = 0;
    stream_ended = 1'b0;
    shot_cycles_worst = 0;
    shot_cycles_count = 0;
    core_resets = 0;
    stall_cycles = 0;
    link_cycle = 0;
    link_low_edges = 0;
    link_high_edges = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    ready_low_run = 0;
    hold_pending = 1'b0;
    rx_beats = 0;
    rx_channel = 0;
    rx_header = 0;
    rx_header_time = 0.0;
    last_beat_cycle = 0;
    bursts_checked = 0;
    bursts_lost = 0;
    frames_checked = 0;
    resync = 1'b0;
    old_deadline = 1.0e18;
    last_core_reset = -1.0e9;
    old_bursts_taken = 0;
    link_resets = 0;
    restart_pending = 1'b0;
    link_high_core_edges = 0;
    resync_limit = RESYNC_WINDOW;
    rx_header_expected = 1'b1;
    sequence_cause.delete();
    sequence_positions.delete();
    sequence_shots = 0;
    shots_since_reset = 0;
    previous_cause = CAUSE_RESET;
    header_beats = 0;
    marker_bursts = 0;
    plain_bursts = 0;
    first_frames_after_reset = 0;
    first_frames_after_change = 0;
    later_frames = 0;
    early_ends = 0;
    quick_changes = 0;
    two_frame_changes = 0;
    core_resets_in_rows = 0;
    core_resets_in_bursts = 0;
    link_resets_in_bursts = 0;
    count_wraps = 0;
    frame_count_sequence = -1;
    frame_count_frame = 0;
    frame_count = 0;
    constant_input = 1'b0;
    constant_sample = 0;
    settle_sequence = -1;
    settled_channels = 0;
    quick_release_losses = 0;
    resync_found = 0;
    resync_exact = -1;
    sweep_on = 1'b0;
    delay_least = 0;
    delay_most = 0;
    sweep_delays_checked = 0;
    sweep_kept = 0;
    sweep_lost_late = 0;
    sweep_lost_early = 0;
    hold_last_channel = -1;
    last_beat_losses = 0;
    release_point = 0;
    release_resets_clear = 0;
    release_resets_set = 0;

    // Hold both resets from the start
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 16'h0;
    s_axis_tuser = 1'b0;
    s_axis_tdest = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    $display("[0 ns] %s: seed %0d, clk_core %0.3f ns, clk_link %0.3f ns", test_name, seed, core_period, LINK_PERIOD);

    // Start the stimulus once the core reset has reached the logic, so that the first word waits
    // on the bus through the release
    fork
      power_up(test_name == "rst_both");
    join_none
    while (core_low_edges < 3) begin
      @(posedge clk_core);
    end

    case (test_name)
      "workload": test_workload();
      "small": test_small();
      "gaps": test_gaps();
      "pchange": test_pchange();
      "backpressure": test_backpressure();
      "config": test_config();
      "rst_core": test_rst_core();
      "rst_link": test_rst_link();
      "rst_both": test_rst_both();
      "random": test_random();
      "wrap": test_wrap();
      default: fail({"unknown test ", test_name});
    endcase

    // Final comparison
    checkpoint("final");
    repeat (200) @(posedge clk_link);
    check_cases();
    $display("%s: %0d words taken, %0d shots done, %0d bursts checked (%0d frames), %0d bursts lost to link resets",
             test_name, words_taken, model.shots_done, bursts_checked, frames_checked, bursts_lost);
    $display("%s: %0d core resets (%0d bursts finished across them), %0d link resets, %0d stalled input cycles",
             test_name, core_resets, old_bursts_taken, link_resets, stall_cycles);
    $display("%s: %0d model saturations since the last core reset, worst state write latency %0d", test_name,
             model.saturations, latency_worst);
    $display("%s: %0d header beats compared in both fields, %0d bursts checked with the first-frame bit set and %0d without",
             test_name, header_beats, marker_bursts, plain_bursts);
    if (errors > 0) begin
      $display("%s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
