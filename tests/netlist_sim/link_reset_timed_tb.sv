// Link reset timing testbench

`timescale 1ns / 1ps

`include "link_reset_timed_probes.svh"

module link_reset_timed_tb;

  localparam real CORE_PERIOD = 9.708;
  localparam real LINK_PERIOD = 16.0;
  localparam int  LINK_RESET_CYCLES = 4;
  localparam int  POSITIONS = 256;
  localparam int  CHANNELS = POSITIONS / 4;
  localparam int  SAMPLES = 16;
  localparam int  BEATS = SAMPLES + 1;
  localparam int  STARTUP_SAMPLES = 6;
  localparam int  LAST_INDEX = 16;
  localparam int  STALL_CYCLES = 8;
  localparam int  STALL_TIMEOUT = 3000;
  localparam int  TRACE_CYCLES = 24;
  localparam int  FRAME_CYCLES = 128 * (POSITIONS + 4);
  localparam int  GROUP_SPATIAL = 1;
  localparam int  GROUP_COMP = 2;
  localparam int  GROUP_SHOT = 3;
  localparam int  FLAG_LOSS = 3;

  logic        clk_core = 1'b0;
  logic        clk_link = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_link_n = 1'b1;
  logic [15:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tdest = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        m_axis_tready = 1'b0;

  wire         s_axis_tready;
  wire         stat_shot_done;
  wire [3:0]   stat_error;
  wire [15:0]  m_axis_tdata;
  wire [9:0]   m_axis_tdest;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  wire [7:0]   scan_out;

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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Run options
  int  first_offset_ps;
  int  offset_step_ps;
  int  offset_count;
  int  speed_cycles;
  real link_phase;

  initial begin
    if (!$value$plusargs("first_offset_ps=%d", first_offset_ps)) first_offset_ps = 0;
    if (!$value$plusargs("offset_step_ps=%d", offset_step_ps)) offset_step_ps = 50;
    if (!$value$plusargs("offset_count=%d", offset_count)) offset_count = 4;
    if (!$value$plusargs("speed_cycles=%d", speed_cycles)) speed_cycles = 0;
    if (!$value$plusargs("link_phase=%f", link_phase)) link_phase = 3.3;
  end

  // Annotate the netlist
`ifdef TIMED_SDF
  initial begin
    $sdf_annotate(`TIMED_SDF, dut);
    $display("link_reset_timed_tb: annotated %s", `TIMED_SDF);
    $fflush();
  end
`endif

  // Run both clocks, the link clock shifted by a chosen phase
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(link_phase);
    forever #(LINK_PERIOD / 2.0) clk_link = ~clk_link;
  end

  longint core_cycles = 0;
  always @(posedge clk_core) core_cycles++;

  // Failures

  function automatic bit unknown(logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("link_reset_timed_tb: FAIL at %0.3f ns: %s", $realtime, message);
    $fflush();
  endfunction

  // Steady output of each channel, from a constant input at its four positions
  // Even values keep the CIC's halved second integrator exact, so the output never moves by one.
  function automatic int steady_input(int channel);
    return 200 * channel - 6400;
  endfunction

  // Input stream

  int config_words[$];
  int position = 0;
  bit word_pending = 1'b0;
  bit ready_seen = 1'b0;
  longint shots_sent = 0;

  // Queue the shot, spatial and compensator packets, each word with its TLAST in bit 16
  // The spatial FIR passes position 4c+3 and the compensator its newest input, so channel c gives
  // exactly its input value once the CIC shift of 5 takes out the CIC gain of 32.
  function automatic void push_word(int word, bit last);
    config_words.push_back(word | (int'(last) << 16));
  endfunction

  function automatic void build_config();
    push_word(GROUP_SHOT, 1'b0);
    push_word(POSITIONS, 1'b0);
    push_word(0, 1'b0);
    push_word(5, 1'b1);
    push_word(GROUP_SPATIAL, 1'b0);
    for (int k = 0; k < 32; k++) push_word(k == 0 ? 1 : 0, k == 31);
    push_word(GROUP_COMP, 1'b0);
    for (int k = 0; k < 13; k++) push_word(k == 0 ? 1 : 0, k == 12);
  endfunction

  // Drive the stream between edges, counting a word as taken when it was offered with ready high
  always @(negedge clk_core) begin
    int word;
    if (rst_core_n) begin
      if (word_pending && ready_seen) begin
        if (s_axis_tdest) begin
          void'(config_words.pop_front());
        end else begin
          if (position == POSITIONS - 1) shots_sent++;
          position = (position + 1) % POSITIONS;
        end
      end
      word_pending = 1'b1;
      if (config_words.size() > 0) begin
        word = config_words[0];
        s_axis_tdata = word[15:0];
        s_axis_tdest = 1'b1;
        s_axis_tuser = 1'b0;
        s_axis_tlast = word[16];
      end else begin
        s_axis_tdata = 16'(steady_input(position / 4));
        s_axis_tdest = 1'b0;
        s_axis_tuser = position == 0;
        s_axis_tlast = 1'b0;
      end
      s_axis_tvalid = 1'b1;
      ready_seen = s_axis_tready === 1'b1;
    end
  end

  // Status flags
  // A well-formed stream sets no flag but the output loss, and that only after a link reset.
  int link_resets = 0;

  always @(negedge clk_core) begin
    if (rst_core_n && core_cycles > 4 && (^stat_error) === 1'bx) begin
      fail($sformatf("stat_error is %b", stat_error));
    end else if (rst_core_n && stat_error[2:0] != 3'b000) begin
      fail($sformatf("stat_error is %b on a well-formed stream", stat_error));
    end else if (rst_core_n && link_resets == 0 && stat_error[FLAG_LOSS]) begin
      fail("stat_error[3] is set before any link reset");
    end
  end

  // Output stream

  int        steady [CHANNELS];
  bit        learned [CHANNELS];
  bit        learning = 1'b1;
  bit [15:0] frame_header;
  bit        frame_known = 1'b0;
  int        frames_seen = 0;
  int        expected_channel = 0;
  int        beat_index = 0;
  bit [15:0] burst_beats [BEATS];
  bit [9:0]  burst_dest [BEATS];
  bit        burst_user [BEATS];
  bit        burst_last [BEATS];
  int        bursts_received = 0;
  int        burst_faults = 0;

  // Trial state shared with the sink
  bit        stall_wanted = 1'b0;
  int        hold_from_burst = 0;
  bit        holding = 1'b0;
  bit        pass_one = 1'b0;
  int        held_channel;
  bit [15:0] held_header;
  int        watched_burst = -1;
  bit        watched_good;
  int        watched_channel;
  string     watched_report;

  function automatic string beats_text();
    string text;
    text = "";
    for (int i = 0; i < BEATS; i++) begin
      text = {text, $sformatf(" %0d:%04h%s%s@%0d", i, burst_beats[i], burst_user[i] ? "u" : "",
                              burst_last[i] ? "l" : "", burst_dest[i])};
    end
    return text;
  endfunction

  // Take the header of a frame from its channel 0, which can also be a header held by a trial
  function automatic void note_frame(bit [15:0] header);
    frame_header = header;
    frame_known = 1'b1;
    frames_seen++;
  endfunction

  // Check one whole burst against the frame it belongs to
  function automatic void check_burst();
    string problems;
    int    channel;
    int    wrong;
    channel = burst_dest[0];
    problems = "";
    for (int i = 0; i < BEATS; i++) begin
      if (burst_dest[i] != burst_dest[0]) problems = {problems, $sformatf(" m_axis_tdest moves on beat %0d;", i)};
      if (burst_user[i] != (i == 0)) problems = {problems, $sformatf(" m_axis_tuser %b on beat %0d;", burst_user[i], i)};
      if (burst_last[i] != (i == LAST_INDEX)) problems = {problems, $sformatf(" m_axis_tlast %b on beat %0d;", burst_last[i], i)};
    end
    if (channel >= CHANNELS) begin
      problems = {problems, $sformatf(" channel %0d is beyond C = %0d;", channel, CHANNELS)};
    end else if (channel != expected_channel) begin
      problems = {problems, $sformatf(" channel %0d where %0d comes next;", channel, expected_channel)};
    end

    if (channel == 0 && channel == expected_channel) note_frame(burst_beats[0]);
    if (!frame_known) begin
      problems = {problems, " no frame header known;"};
    end else if (burst_beats[0] != frame_header) begin
      problems = {problems, $sformatf(" header %04h where the frame's is %04h;", burst_beats[0], frame_header)};
    end

    // Learn the steady values in frame 0, past the start-up samples, then hold every burst to them
    wrong = 0;
    if (channel < CHANNELS && learning) begin
      for (int i = STARTUP_SAMPLES; i < SAMPLES; i++) begin
        if (burst_beats[1 + i] != burst_beats[BEATS - 1]) wrong++;
      end
      if (wrong != 0) begin
        problems = {problems, $sformatf(" %0d samples of frame 0 past z[%0d] are not steady;", wrong, STARTUP_SAMPLES)};
      end else begin
        steady[channel] = burst_beats[BEATS - 1];
        learned[channel] = 1'b1;
      end
    end else if (channel < CHANNELS) begin
      for (int i = 0; i < SAMPLES; i++) begin
        if (burst_beats[1 + i] != 16'(steady[channel])) wrong++;
      end
      if (wrong != 0) begin
        problems = {problems, $sformatf(" %0d samples differ from channel %0d's steady value %04h;", wrong, channel,
                                        16'(steady[channel]))};
      end
    end

    bursts_received++;
    if (problems != "") begin
      burst_faults++;
      fail($sformatf("burst %0d:%s beats%s", bursts_received, problems, beats_text()));
    end
    if (bursts_received == watched_burst) begin
      watched_good = problems == "";
      watched_channel = channel;
      watched_report = problems;
    end

    // Follow the stream from what came, so that one fault is reported once
    if (channel < CHANNELS) expected_channel = (channel + 1) % CHANNELS;
    if (learning && channel == CHANNELS - 1 && frames_seen == 1) finish_learning();
  endfunction

  function automatic void finish_learning();
    int missing;
    int clashes;
    missing = 0;
    clashes = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (!learned[c]) missing++;
      for (int d = 0; d < c; d++) begin
        if (learned[c] && learned[d] && steady[c] == steady[d]) clashes++;
      end
    end
    if (missing != 0 || clashes != 0) begin
      fail($sformatf("frame 0 leaves %0d channels without a steady value and %0d pairs equal", missing, clashes));
    end
    $display("link_reset_timed_tb: frame 0 sent at %0.3f ns, steady values from %04h (channel 0) to %04h (channel %0d)",
             $realtime, 16'(steady[0]), 16'(steady[CHANNELS - 1]), CHANNELS - 1);
    $fflush();
    learning = 1'b0;
  endfunction

  // Take one beat
  function automatic void take_beat();
    if (m_axis_tuser && beat_index != 0) begin
      fail($sformatf("header beat after %0d beats of a burst:%s", beat_index, beats_text()));
      burst_faults++;
      beat_index = 0;
    end
    if (beat_index == 0 && !m_axis_tuser) begin
      fail($sformatf("burst begins without m_axis_tuser (data %04h, dest %0d)", m_axis_tdata, m_axis_tdest));
    end
    burst_beats[beat_index] = m_axis_tdata;
    burst_dest[beat_index] = m_axis_tdest;
    burst_user[beat_index] = m_axis_tuser;
    burst_last[beat_index] = m_axis_tlast;
    if (m_axis_tlast || beat_index == LAST_INDEX) begin
      if (beat_index != LAST_INDEX) begin
        for (int i = beat_index + 1; i < BEATS; i++) begin
          burst_beats[i] = 'x;
          burst_dest[i] = 'x;
          burst_user[i] = 1'bx;
          burst_last[i] = 1'bx;
        end
      end
      check_burst();
      beat_index = 0;
    end else begin
      beat_index++;
    end
  endfunction

  // Sample the outputs between link edges and decide the ready for the next edge
  // A header that a trial wants to hold is left on the bus, which keeps the FIFO full.
  always @(negedge clk_link) begin
    if (rst_link_n && rst_core_n) begin
      if (unknown(m_axis_tvalid) || unknown(m_axis_tuser) || unknown(m_axis_tlast)) begin
        fail($sformatf("m_axis control is %b%b%b", m_axis_tvalid, m_axis_tuser, m_axis_tlast));
      end
      if (stall_wanted && !holding && m_axis_tvalid && m_axis_tuser && beat_index == 0 && !learning
          && bursts_received >= hold_from_burst && m_axis_tdest <= CHANNELS - 4 && m_axis_tdest == expected_channel) begin
        holding = 1'b1;
        held_channel = m_axis_tdest;
        held_header = m_axis_tdata;
        if (held_channel == 0) note_frame(held_header);
        if (m_axis_tdata != frame_header) begin
          fail($sformatf("held header %04h of channel %0d where the frame's is %04h", m_axis_tdata, held_channel,
                         frame_header));
        end
      end
      m_axis_tready = !holding || (pass_one && m_axis_tvalid);
      if (m_axis_tvalid && m_axis_tready) begin
        take_beat();
        pass_one = 1'b0;
      end
    end else begin
      m_axis_tready = 1'b0;
    end
  end

  // Flag an output that changes in the half cycle before the edge that samples it
  always @(m_axis_tvalid or m_axis_tdata or m_axis_tuser or m_axis_tlast or m_axis_tdest) begin
    if (rst_link_n && rst_core_n && !clk_link && $realtime > 0) begin
      fail("an m_axis output changed in the second half of the link cycle, so the sampling point is wrong");
    end
  end

  always @(s_axis_tready) begin
    if (rst_core_n && !clk_core && $realtime > 0) begin
      fail("s_axis_tready changed in the second half of the core cycle, so the sampling point is wrong");
    end
  end

  // Probed registers

  function automatic int word_index();
    logic [4:0] value;
    value = `PROBE_WORD_INDEX;
    return (^value) === 1'bx ? -1 : int'(value);
  endfunction

  function automatic string probe_text();
    return $sformatf("word_index %0d, burst_valid %b", word_index(), `PROBE_BURST_VALID);
  endfunction

  // Record the probed registers after each core edge, for the trace of a failing trial
  bit    tracing = 1'b0;
  int    traced = 0;
  string trace;

  always @(negedge clk_core) begin
    if (tracing && traced < TRACE_CYCLES) begin
      trace = {trace, $sformatf("\n    %10.3f ns  rst_link_n %b  %s  fifo_live %b", $realtime, rst_link_n, probe_text(),
                                `PROBE_FIFO_LIVE)};
      traced++;
    end
  end

  // Delay probes
  // Each measures one annotated delay in the running netlist, so that a missed annotation fails the run.
`ifdef TIMED_SDF
  realtime probe_clk_time = -1.0;
  realtime probe_driver_time = -1.0;
  realtime probe_sram_time = -1.0;
  real     probe_rise = -1.0;
  real     probe_fall = -1.0;
  real     probe_wire = -1.0;
  real     probe_sram = -1.0;
  bit      probe_sram_rising;

  always @(posedge `PROBE_DRIVER) probe_driver_time = $realtime;

  always @(posedge `PROBE_LOAD) begin
    if (probe_wire < 0.0 && probe_driver_time >= 0.0 && core_cycles > 20) probe_wire = $realtime - probe_driver_time;
  end

  always @(posedge `PROBE_FLOP.CLK) probe_clk_time = $realtime;

  always @(`PROBE_FLOP.Q) begin
    if (probe_clk_time >= 0.0 && $realtime - probe_clk_time < 2.0 && core_cycles > 20) begin
      if (`PROBE_FLOP.Q === 1'b1 && probe_rise < 0.0) probe_rise = $realtime - probe_clk_time;
      if (`PROBE_FLOP.Q === 1'b0 && probe_fall < 0.0) probe_fall = $realtime - probe_clk_time;
    end
  end

  always @(posedge `PROBE_SRAM.A_CLK) probe_sram_time = $realtime;

  always @(`PROBE_SRAM_DOUT) begin
    if (probe_sram < 0.0 && probe_sram_time >= 0.0 && core_cycles > 20 && !unknown(`PROBE_SRAM_DOUT)) begin
      probe_sram = $realtime - probe_sram_time;
      probe_sram_rising = `PROBE_SRAM_DOUT;
    end
  end

  function automatic void check_probe(string name, real measured, real low, real high);
    if (measured < 0.0) begin
      fail($sformatf("delay probe %s never measured", name));
    end else if (measured > high + 0.0015 || measured < low - 0.0015) begin
      fail($sformatf("delay probe %s is %0.4f ns, the SDF gives %0.4f to %0.4f ns", name, measured, low, high));
    end else begin
      $display("link_reset_timed_tb: delay probe %s %0.3f ns, SDF %0.4f to %0.4f ns", name, measured, low, high);
      $fflush();
    end
  endfunction

  // The flop probe toggles only once bursts flow, so a speed run checks the other two alone
  function automatic void check_probes(bit bursts_flowed);
    if (bursts_flowed) begin
      check_probe("flop CLK to Q rise", probe_rise, `PROBE_RISE, `PROBE_RISE);
      check_probe("flop CLK to Q fall", probe_fall, `PROBE_FALL, `PROBE_FALL);
    end
    check_probe("wire to a clock pin", probe_wire, `PROBE_WIRE, `PROBE_WIRE);
    if (probe_sram_rising) check_probe("SRAM A_CLK to A_DOUT[0] rise", probe_sram, `PROBE_SRAM_RISE, `PROBE_SRAM_RISE);
    else check_probe("SRAM A_CLK to A_DOUT[0] fall", probe_sram, `PROBE_SRAM_FALL, `PROBE_SRAM_FALL);
  endfunction
`else
  function automatic void check_probes(bit bursts_flowed);
    $display("link_reset_timed_tb: zero-delay run, no delay probes");
    $fflush();
  endfunction
`endif

  // Resets and configuration
  initial begin
    build_config();
    #1.0;
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    repeat (6) @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_link);
    rst_link_n = 1'b1;
    $display("link_reset_timed_tb: resets released at %0.3f ns, P = %0d, %0d channels", $realtime, POSITIONS, CHANNELS);
    $fflush();
  end

  // Trials

  int trials_run = 0;
  int trials_failed = 0;
  int trials_unreached = 0;

  task automatic wait_bursts(int count, int limit_cycles, output bit timed_out);
    int target;
    int waited;
    target = bursts_received + count;
    waited = 0;
    timed_out = 1'b0;
    while (bursts_received < target && waited < limit_cycles) begin
      @(negedge clk_core);
      waited++;
    end
    timed_out = bursts_received < target;
  endtask

  // Wait until the probed registers hold still with a burst waiting
  task automatic wait_stall(output int stable);
    int waited;
    int last;
    stable = 0;
    waited = 0;
    last = -2;
    while (stable < STALL_CYCLES && waited < STALL_TIMEOUT) begin
      @(negedge clk_core);
      waited++;
      if (word_index() == last && `PROBE_BURST_VALID === 1'b1 && m_axis_tvalid) stable++;
      else stable = 0;
      last = word_index();
    end
  endtask

  task automatic run_trial(int trial, real offset, bit last_trial);
    bit     header_passed = 1'b0;
    int     channel;
    int     limit;
    int     stable;
    int     waited;
    bit     timed_out;
    int     resume_channel;
    int     faults_before;
    string  stall_state;
    string  verdict;

    // Hold the next eligible header on the bus, unless the previous trial already holds one
    stall_wanted = 1'b1;
    waited = 0;
    while (!holding && waited < 2 * FRAME_CYCLES) begin
      @(negedge clk_core);
      waited++;
    end
    stall_wanted = 1'b0;
    if (!holding) begin
      trials_unreached++;
      fail($sformatf("trial %0d: no header to hold within two frames", trial));
      return;
    end

    // Wait for the core side to stall on the last word of the next burst
    // A FIFO that counts the beat in its output register as held stalls one word earlier with the header
    // waiting, so the header is then let through and the next beat held.
    wait_stall(stable);
    if (stable >= STALL_CYCLES && word_index() == LAST_INDEX - 1) begin
      header_passed = 1'b1;
      pass_one = 1'b1;
      wait (!pass_one);
      wait_stall(stable);
    end
    stall_state = probe_text();
    if (stable < STALL_CYCLES || word_index() != LAST_INDEX || `PROBE_BURST_VALID !== 1'b1 || !m_axis_tvalid) begin
      trials_unreached++;
      fail($sformatf("trial %0d, offset %0.3f ns: stalled state not reached (%s, m_axis_tvalid %b)", trial, offset,
                     stall_state, m_axis_tvalid));
      holding = 1'b0;
      return;
    end
    if (header_passed) stall_state = {stall_state, ", header taken"};
    channel = held_channel;

    // Drop the link reset at the chosen offset after a core edge, for its minimum length
    @(posedge clk_core);
    #(offset);
    trace = "";
    traced = 0;
    tracing = 1'b1;
    rst_link_n = 1'b0;
    link_resets++;
    beat_index = 0;
    #(LINK_RESET_CYCLES * LINK_PERIOD);
    rst_link_n = 1'b1;
    holding = 1'b0;

    // Expect the first burst that had not begun, whole, then the stream going on
    resume_channel = channel + 2;
    expected_channel = resume_channel;
    faults_before = burst_faults;
    watched_burst = bursts_received + 1;
    watched_good = 1'b0;
    watched_channel = -1;
    watched_report = "";
    wait_bursts(1, STALL_TIMEOUT, timed_out);
    tracing = 1'b0;
    if (!timed_out && !stat_error[FLAG_LOSS]) begin
      fail($sformatf("trial %0d: stat_error[3] is clear after a link reset that cost bursts", trial));
    end
    // Take the burst after it whole at the end of the run, else hold its header for the next trial
    // After a frame's last channel the stream goes on with the next frame, about 128 shots later.
    limit = watched_channel == CHANNELS - 1 ? 2 * FRAME_CYCLES : STALL_TIMEOUT;
    if (!timed_out && last_trial) begin
      wait_bursts(1, limit, timed_out);
    end else if (!timed_out) begin
      hold_from_burst = watched_burst;
      stall_wanted = 1'b1;
      waited = 0;
      while (!(holding || bursts_received > watched_burst) && waited < limit) begin
        @(negedge clk_core);
        waited++;
      end
      timed_out = waited >= limit;
    end

    trials_run++;
    if (watched_channel >= 0 && !watched_good) begin
      verdict = $sformatf("FAIL next burst channel %0d (channel %0d comes next):%s", watched_channel, resume_channel,
                          watched_report);
    end else if (timed_out) begin
      verdict = "FAIL traffic stopped after the reset";
    end else if (burst_faults != faults_before) begin
      verdict = "FAIL a later burst is wrong";
    end else begin
      verdict = $sformatf("ok, channel %0d whole from word 0", resume_channel);
    end
    if (verdict.substr(0, 3) == "FAIL") begin
      trials_failed++;
      failures++;
    end
    if (verdict.substr(0, 3) == "FAIL" || trial == 0) begin
      $display("link_reset_timed_tb: trial %0d offset %0.3f ns: held channel %0d, stalled (%s): %s%s", trial, offset,
               channel, stall_state, verdict, trace);
      $fflush();
    end else begin
      $display("link_reset_timed_tb: trial %0d offset %0.3f ns: held channel %0d, stalled (%s): %s", trial, offset,
               channel, stall_state, verdict);
      $fflush();
    end
  endtask

  initial begin
    bit  timed_out;
    real offset;

    // Measure the simulator's speed only
    if (speed_cycles > 0) begin
      wait (rst_core_n && rst_link_n);
      repeat (20) @(posedge clk_core);
      $display("link_reset_timed_tb: speed start at %0.3f ns", $realtime);
      $fflush();
      repeat (speed_cycles) @(posedge clk_core);
      $display("link_reset_timed_tb: speed end after %0d clk_core cycles at %0.3f ns", speed_cycles, $realtime);
      $fflush();
      check_probes(1'b0);
      if (failures == 0) begin
        $display("link_reset_timed_tb: PASS");
      end else begin
        $display("link_reset_timed_tb: FAIL %0d failures", failures);
      end
      $fflush();
      $finish;
    end

    // Send frame 0, which gives the steady values
    wait (rst_core_n && rst_link_n);
    while (learning && core_cycles < 3 * FRAME_CYCLES) @(negedge clk_core);
    if (learning) begin
      fail("frame 0 never completed");
    end else begin
      for (int trial = 0; trial < offset_count; trial++) begin
        offset = (first_offset_ps + trial * offset_step_ps) / 1000.0;
        run_trial(trial, offset, trial == offset_count - 1);
      end
    end

    check_probes(1'b1);
    $display("link_reset_timed_tb: %0d of %0d trials run, %0d failed, %0d never stalled, %0d bursts, %0d frames, %0d shots",
             trials_run, offset_count, trials_failed, trials_unreached, bursts_received, frames_seen, shots_sent);
    $fflush();
    if (failures == 0 && trials_run == offset_count) begin
      $display("link_reset_timed_tb: PASS");
      $fflush();
    end else begin
      $display("link_reset_timed_tb: FAIL %0d failures", failures);
      $fflush();
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #((4.0 + offset_count / 20.0) * FRAME_CYCLES * CORE_PERIOD);
    $display("link_reset_timed_tb: FAIL simulation limit reached at %0.3f ns", $realtime);
    $fflush();
    $finish;
  end

endmodule
