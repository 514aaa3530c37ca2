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
  dec_burst_t old_bursts[$];
  real old_deadline;
  real last_core_reset;
  int old_bursts_taken;
  int link_resets;
  event header_taken;
  event burst_taken;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("ERROR %0t ns: %s", longint'($realtime), message);
    end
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

    // Check that s_axis_tready rises in the first cycle after the core reset
    if (rst_core_n && core_high_edges == 3 && core_low_edges >= 4 && s_axis_tready !== 1'b1) begin
      fail("s_axis_tready did not rise in the first cycle after the core reset ended");
    end

    // Take the word on the bus
    handshake = bus_valid && s_axis_tready === 1'b1;
    if (handshake && blocked) begin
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
    if (bus_valid && !handshake) begin
      return;
    end
    bus_valid = 1'b0;
    if (!have_next && source.size() > 0) begin
      next_word = source.pop_front();
      have_next = 1'b1;
      gap_left = next_word.gap;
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
    model.put_word(bus_word.data, bus_word.dest, bus_word.user, bus_word.last);
    words_taken++;
    last_progress = $realtime;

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
    completions.delete();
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
    link_cycle++;
    last_link_edge = $realtime;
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
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        take_beat();
      end
      hold_pending = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      held_data = m_axis_tdata;
      held_dest = m_axis_tdest;
      held_user = m_axis_tuser;
      held_last = m_axis_tlast;
    end

    // Drive the next m_axis_tready
    case (ready_mode)
      READY_HIGH: m_axis_tready <= 1'b1;
      READY_LOW: m_axis_tready <= 1'b0;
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

  function automatic bit same_burst(dec_burst_t expected);
    if (expected.channel != rx_channel || expected.header != rx_header) begin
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
    string differences;

    // Accept bursts that were already published before a core reset
    if (old_bursts.size() > 0) begin
      if (same_burst(old_bursts[0])) begin
        if (rx_header_time > old_deadline) begin
          fail($sformatf("burst of channel %0d from before the core reset started %0t ns after the reset ended",
                         rx_channel, longint'(rx_header_time - old_deadline + 8 * LINK_PERIOD)));
        end
        void'(old_bursts.pop_front());
        bursts_checked++;
        old_bursts_taken++;
        $display("[%0t ns] %s: burst of channel %0d from before the core reset completed", longint'($realtime),
                 test_name, rx_channel);
        return;
      end
      old_bursts.delete();
    end

    // Find the burst again after a link reset
    if (resync) begin
      found = -1;
      for (int i = 0; i < model.bursts.size() && i <= RESYNC_WINDOW; i++) begin
        if (model.bursts[i].channel == rx_channel && model.bursts[i].header == rx_header) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("burst of channel %0d, header %0d after the link reset is not among the next %0d expected",
                       rx_channel, rx_header, RESYNC_WINDOW + 1));
        return;
      end
      repeat (found) begin
        void'(model.bursts.pop_front());
        bursts_lost++;
      end
      resync = 1'b0;
    end

    if (model.bursts.size() == 0) begin
      fail($sformatf("unexpected burst of channel %0d, header %0d", rx_channel, rx_header));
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
      fail($sformatf("burst mismatch: expected channel %0d header %0d (sequence %0d frame %0d), received channel %0d header %0d;%s",
                     expected.channel, expected.header, expected.sequence_id, expected.frame,
                     rx_channel, rx_header, differences));
    end
    bursts_checked++;
    if (model.bursts.size() == 0 || model.bursts[0].channel == 0) begin
      frames_checked++;
      $display("[%0t ns] %s: frame %0d of sequence %0d received, %0d bursts checked", longint'($realtime),
               test_name, expected.frame, expected.sequence_id, bursts_checked);
    end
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
    quiet = model.bursts.size() == 0 && old_bursts.size() == 0 && rx_beats == 0 && link_cycle - last_beat_cycle > 10;
    loaded = hold_pending && held_user === 1'b1 && ready_low_run >= 100;
    if (rst_core_n && core_high_edges > 2) begin
      if (loaded) begin
        model.set_output_loss(1);
      end else if (!quiet) begin
        model.set_output_loss(2);
      end
    end
    if (rx_beats > 0) begin
      bursts_lost++;
    end
    rx_beats = 0;
    resync = !quiet;
    old_bursts.delete();
    link_resets++;
    $display("[%0t ns] %s: rst_link_n asserted (%s)", longint'($realtime), test_name,
             loaded ? "words waiting" : quiet ? "nothing waiting" : "words may be waiting");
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
      $display("[%0t ns] %s: %s: input still stalled, status compared later", longint'($realtime), test_name, label);
      return;
    end
    if (!model.flags_match(stat_error)) begin
      fail($sformatf("%s: stat_error %b, expected %b%s", label, stat_error, model.flags,
                     model.loss_unknown ? " (bit 3 either)" : ""));
    end
    if (pulses != model.shots_done) begin
      fail($sformatf("%s: %0d stat_shot_done pulses for %0d completed shots", label, pulses, model.shots_done));
    end
    $display("[%0t ns] %s: %s: %0d words, %0d shots done, stat_error %b, %0d bursts checked", longint'($realtime),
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
      fail($sformatf("%s: %0d expected bursts never arrived (next channel %0d, header %0d)", label,
                     model.bursts.size(), model.bursts[0].channel, model.bursts[0].header));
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
    $display("[%0t ns] %s: rst_core_n asserted for %0.1f ns", longint'($realtime), test_name, length_ns);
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

  task automatic both_reset(real length_ns, int positions);
    real start;
    clear_of_edges();
    $display("[%0t ns] %s: rst_core_n and rst_link_n asserted for %0.1f ns", longint'($realtime), test_name, length_ns);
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

  // Queue what a stream restart needs: end any packet left open, clear the flags, configure
  function automatic void restart_stream(int positions);
    source.delete();
    have_next = 1'b0;
    stream_positions = MAX_POSITIONS;
    shots_pushed = 0;
    push_packet({0});
    clear_status(15);
    configure(positions);
  endfunction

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
    $display("[%0t ns] workload: %0d shots of 4,096 positions back to back", longint'($realtime), shots);
    for (int s = 0; s < shots; s++) begin
      wait_room();
      push_shot(MAX_POSITIONS);
      if (s % 8 == 7) begin
        $display("[%0t ns] workload: shot %0d queued, %0d words taken", longint'($realtime), s, words_taken);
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
      $display("[%0t ns] small: frame %0d queued", longint'($realtime), f);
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
    $display("[%0t ns] pchange: P changes to 1,000 with frame 0 unread", longint'($realtime));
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
    drain("pchange");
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
      $display("[%0t ns] %s: s_axis_tready held low for %0d offered cycles", longint'($realtime), test_name, cycles);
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
    $display("[%0t ns] backpressure: m_axis_tready held low", longint'($realtime));
    fork
      run_shots(150);
    join_none
    wait_stall(3000);
    ready_mode = READY_HIGH;
    $display("[%0t ns] backpressure: m_axis_tready released", longint'($realtime));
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
      offset = (point * 7 + seed) % 28;
      wait_bursts(2);
      @(header_taken);
      repeat (offset) @(posedge clk_core);
      core_reset(core_reset_length(), 256);
      $display("[%0t ns] rst_core: point %0d, %0d core cycles after a header beat", longint'($realtime),
               point, offset);
    end
    wait_bursts(2);
    traffic_on = 1'b0;
    checkpoint("after the sweep");
    drain("rst_core");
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

    // Reset the link with nothing waiting, then with a header stalled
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

    // Sweep the assertion over the hand-over of a burst
    for (int point = 0; point < points; point++) begin
      offset = (point + seed) % 32;
      wait_bursts(2);
      @(header_taken);
      repeat (offset) @(posedge clk_core);
      #(0.001 * $urandom_range(int'(core_period * 1000.0)));
      link_reset(link_reset_length());
      insert_packet({GROUP_CLEAR, 8});
    end
    wait_bursts(2);
    traffic_on = 1'b0;
    checkpoint("after the sweep");
    drain("rst_link");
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
    for (int point = 0; point < points; point++) begin
      offset = (point * 9 + seed) % 28;
      wait_bursts(2);
      @(header_taken);
      repeat (offset) @(posedge clk_core);
      #(0.001 * $urandom_range(int'(core_period * 1000.0)));
      both_reset(link_reset_length(), 256);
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

  // Stop a run that hangs: no word or beat for 2 ms, or 8 ms in all
  initial begin
    if (!$value$plusargs("limit_ns=%f", time_limit_ns)) begin
      time_limit_ns = 8.0e6;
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
    #(10.0 * LINK_PERIOD + 0.001 * $urandom_range(9000));
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;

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
      default: fail({"unknown test ", test_name});
    endcase

    // Final comparison
    checkpoint("final");
    repeat (200) @(posedge clk_link);
    $display("%s: %0d words taken, %0d shots done, %0d bursts checked (%0d frames), %0d bursts lost to link resets",
             test_name, words_taken, model.shots_done, bursts_checked, frames_checked, bursts_lost);
    $display("%s: %0d core resets (%0d bursts finished across them), %0d link resets, %0d stalled input cycles",
             test_name, core_resets, old_bursts_taken, link_resets, stall_cycles);
    $display("%s: %0d model saturations since the last core reset, worst state write latency %0d", test_name,
             model.saturations, latency_worst);
    if (errors > 0) begin
      $display("%s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
