// Beardfish-DEC reference model

package dec_model_pkg;

  localparam int SPATIAL_TAPS = 32;
  localparam int COMP_TAPS = 12;
  localparam int BURST_SAMPLES = 16;
  localparam int FRAME_ROWS = 16;
  localparam int MAX_POSITIONS = 4096;

  localparam int GROUP_SPATIAL = 1;
  localparam int GROUP_COMP = 2;
  localparam int GROUP_SHOT = 3;
  localparam int GROUP_CLEAR = 4;

  localparam int FLAG_SHORT = 0;
  localparam int FLAG_LONG = 1;
  localparam int FLAG_PACKET = 2;
  localparam int FLAG_LOSS = 3;

  typedef struct {
    int unsigned channel;
    bit [15:0]   header;
    bit [15:0]   samples[BURST_SAMPLES];
    int          sequence_id;
    int          frame;
  } dec_burst_t;

  // Wrap to a signed register of the given width
  function automatic longint wrap(longint value, int width);
    longint mask;
    longint result;
    mask = (longint'(1) << width) - 1;
    result = value & mask;
    if (result[width-1]) begin
      result = result - (longint'(1) << width);
    end
    return result;
  endfunction

  // Round half up on the discarded bits, then clamp to 16 bits
  function automatic longint scale16(longint value, int shift, ref int saturations);
    longint rounded;
    rounded = value;
    if (shift > 0) begin
      rounded = (value + (longint'(1) << (shift - 1))) >>> shift;
    end
    if (rounded > 32767) begin
      saturations++;
      return 32767;
    end
    if (rounded < -32768) begin
      saturations++;
      return -32768;
    end
    return rounded;
  endfunction

  function automatic int payload_length(int group);
    case (group)
      GROUP_SPATIAL: return SPATIAL_TAPS;
      GROUP_COMP:    return COMP_TAPS + 1;
      GROUP_SHOT:    return 3;
      GROUP_CLEAR:   return 1;
      default:       return 0;
    endcase
  endfunction

  class dec_model;

    // Shadow registers
    int shadow_taps[SPATIAL_TAPS];
    int shadow_comp_taps[COMP_TAPS];
    int shadow_comp_shift;
    int shadow_positions;
    int shadow_fir_shift;
    int shadow_cic_shift;

    // Packet parser
    bit in_packet;
    bit dropping;
    int group;
    int received;
    int staging[SPATIAL_TAPS];

    // Shot framing: 0 before the first start, 1 inside a shot, 2 after a complete shot
    int framing;
    int position;
    int shot_length;
    int samples[MAX_POSITIONS];
    int shot_taps[SPATIAL_TAPS];
    int shot_fir_shift;
    int shot_cic_shift;
    int shot_index;
    bit [15:0] shot_number;
    bit [15:0] shot_count;

    // Sequence
    int sequence_id;
    int positions;
    int channels;
    int next_shot;
    longint integrator1[];
    longint integrator2[];
    longint integrator3[];
    longint delay1[];
    longint delay2[];
    longint delay3[];
    int history[];
    int comp_taps[COMP_TAPS];
    int comp_shift;
    int frame_rows[];
    bit [15:0] frame_header;

    // Results
    bit [3:0] flags;
    bit loss_unknown;
    dec_burst_t bursts[$];
    int shots_done;
    int shots_filled;
    int frames_done;
    int packets_good;
    int packets_bad;
    int saturations;
    longint checksum;

    // Per-word results for the testbench
    bit word_completed_shot;
    bit word_filled_shot;
    bit word_started_shot;
    bit word_started_sequence;
    bit word_dropped;
    int fill_length;

    function new();
      checksum = 0;
      reset();
    endfunction

    // Return to the reset configuration and drop all state
    function void reset();
      foreach (shadow_taps[k]) shadow_taps[k] = 0;
      foreach (shadow_comp_taps[k]) shadow_comp_taps[k] = 0;
      shadow_comp_shift = 0;
      shadow_positions = MAX_POSITIONS;
      shadow_fir_shift = 0;
      shadow_cic_shift = 0;
      foreach (comp_taps[k]) comp_taps[k] = 0;
      comp_shift = 0;
      in_packet = 0;
      dropping = 0;
      group = 0;
      received = 0;
      framing = 0;
      position = 0;
      shot_length = 0;
      shot_count = 0;
      flags = 0;
      loss_unknown = 0;
      bursts.delete();
      shots_done = 0;
      shots_filled = 0;
      frames_done = 0;
      packets_good = 0;
      packets_bad = 0;
      saturations = 0;
      sequence_id = -1;
      start_sequence(MAX_POSITIONS);
    endfunction

    function void start_sequence(int new_positions);
      sequence_id++;
      positions = new_positions;
      channels = new_positions / 4;
      next_shot = 0;
      integrator1 = new[channels];
      integrator2 = new[channels];
      integrator3 = new[channels];
      delay1 = new[channels];
      delay2 = new[channels];
      delay3 = new[channels];
      history = new[channels * COMP_TAPS];
      frame_rows = new[channels * FRAME_ROWS];
      foreach (history[k]) history[k] = 0;
    endfunction

    // Take one accepted word
    function void put_word(bit [15:0] data, bit dest, bit user, bit last);
      word_completed_shot = 0;
      word_filled_shot = 0;
      word_started_shot = 0;
      word_started_sequence = 0;
      word_dropped = 0;
      fill_length = 0;
      if (dest) begin
        put_config(data, last);
      end else begin
        put_sample(data, user);
      end
    endfunction

    function void put_sample(bit [15:0] data, bit user);
      if (user) begin
        if (framing == 1) begin
          flags[FLAG_SHORT] = 1;
          while (position < shot_length) begin
            fill_length++;
            store_sample(0);
          end
          word_filled_shot = 1;
          shots_filled++;
          finish_shot();
        end
        start_shot();
        framing = 1;
        store_sample(int'($signed(data)));
      end else if (framing == 1) begin
        store_sample(int'($signed(data)));
      end else begin
        if (framing == 2) begin
          flags[FLAG_LONG] = 1;
        end
        word_dropped = 1;
        return;
      end
      if (position == shot_length) begin
        word_completed_shot = 1;
        finish_shot();
        framing = 2;
      end
    endfunction

    // A channel completes on its own last sample, so run it then
    function void store_sample(int value);
      samples[position] = value;
      position++;
      if (position % 4 == 0) begin
        run_channel(position / 4 - 1);
      end
    endfunction

    // Load the shadows that apply at a shot start
    function void start_shot();
      word_started_shot = 1;
      if (shadow_positions != positions) begin
        start_sequence(shadow_positions);
        word_started_sequence = 1;
      end
      shot_taps = shadow_taps;
      shot_fir_shift = shadow_fir_shift;
      shot_cic_shift = shadow_cic_shift;
      shot_index = next_shot;
      next_shot++;
      if (shot_index % 8 == 7) begin
        comp_taps = shadow_comp_taps;
        comp_shift = shadow_comp_shift;
      end
      shot_number = shot_count;
      shot_count++;
      shot_length = positions;
      position = 0;
    endfunction

    function void finish_shot();
      if (shot_index % 8 == 7 && ((shot_index - 7) / 8) % FRAME_ROWS == FRAME_ROWS - 1) begin
        frames_done++;
      end
      shots_done++;
    endfunction

    function void run_channel(int c);
      longint sum;
      longint fir_out;
      longint value;
      longint comb1;
      longint comb2;
      longint cic_out;
      int q;
      int m;
      int row;
      int newest;

      // Run the spatial FIR and its scaling
      sum = 0;
      for (int k = 0; k < SPATIAL_TAPS; k++) begin
        if (4 * c + 3 - k >= 0) begin
          sum += longint'(shot_taps[k]) * longint'(samples[4 * c + 3 - k]);
        end
      end
      fir_out = scale16(sum, shot_fir_shift, saturations);

      // Update the pruned integrators
      integrator1[c] = wrap(integrator1[c] + fir_out, 22);
      integrator2[c] = wrap(integrator2[c] + integrator1[c], 22);
      integrator3[c] = wrap(integrator3[c] + (integrator2[c] >>> 1), 21);
      if (shot_index % 4 != 3) begin
        return;
      end

      // Run the combs on a comb shot
      q = (shot_index - 3) / 4;
      comb1 = wrap(integrator3[c] - delay1[c], 21);
      delay1[c] = integrator3[c];
      comb2 = wrap(comb1 - delay2[c], 21);
      delay2[c] = comb1;
      value = wrap(comb2 - delay3[c], 21);
      delay3[c] = comb2;
      cic_out = scale16(value, shot_cic_shift, saturations);
      history[c * COMP_TAPS + q % COMP_TAPS] = int'(cic_out);
      if (shot_index % 8 != 7) begin
        return;
      end

      // Run the compensator job
      m = (q - 1) / 2;
      row = m % FRAME_ROWS;
      // Put the first-frame bit above the shot count, modulo 32,768
      if (row == 0 && c == 0) begin
        frame_header = {m < FRAME_ROWS, shot_number[14:0]};
      end
      sum = 0;
      for (int k = 0; k < COMP_TAPS; k++) begin
        newest = 2 * m + 1 - k;
        if (newest >= 0) begin
          sum += longint'(comp_taps[k]) * longint'(history[c * COMP_TAPS + newest % COMP_TAPS]);
        end
      end
      frame_rows[row * channels + c] = int'(scale16(sum, comp_shift, saturations));
      if (row == FRAME_ROWS - 1) begin
        emit_burst(c, m / FRAME_ROWS);
      end
    endfunction

    // Queue a burst once row 15 of its channel exists, which is when the corner-turn may release it
    function void emit_burst(int c, int frame);
      dec_burst_t burst;
      burst.channel = c;
      burst.header = frame_header;
      burst.sequence_id = sequence_id;
      burst.frame = frame;
      for (int r = 0; r < FRAME_ROWS; r++) begin
        burst.samples[r] = 16'(frame_rows[r * channels + c]);
        checksum = checksum * 31 + longint'(frame_rows[r * channels + c]);
      end
      bursts.push_back(burst);
    endfunction

    function void put_config(bit [15:0] data, bit last);
      int length;
      if (dropping) begin
        if (last) begin
          dropping = 0;
        end
        return;
      end

      // Decode the header
      if (!in_packet) begin
        group = int'(data[3:0]);
        received = 0;
        length = payload_length(group);
        if (length == 0) begin
          flags[FLAG_PACKET] = 1;
          packets_bad++;
          dropping = !last;
          return;
        end
        if (last) begin
          flags[FLAG_PACKET] = 1;
          packets_bad++;
          return;
        end
        in_packet = 1;
        return;
      end

      // Stage the payload
      length = payload_length(group);
      staging[received] = int'(data);
      received++;
      if (received < length) begin
        if (last) begin
          flags[FLAG_PACKET] = 1;
          packets_bad++;
          in_packet = 0;
        end
        return;
      end
      in_packet = 0;
      if (!last) begin
        flags[FLAG_PACKET] = 1;
        packets_bad++;
        dropping = 1;
        return;
      end
      commit();
    endfunction

    // Move a well-formed packet to its shadow
    function void commit();
      case (group)
        GROUP_SPATIAL: begin
          for (int k = 0; k < SPATIAL_TAPS; k++) begin
            shadow_taps[k] = int'($signed(16'(staging[k])));
          end
        end
        GROUP_COMP: begin
          for (int k = 0; k < COMP_TAPS; k++) begin
            shadow_comp_taps[k] = int'($signed(16'(staging[k])));
          end
          shadow_comp_shift = staging[COMP_TAPS] & 31;
        end
        GROUP_SHOT: begin
          if (staging[0] < 256 || staging[0] > MAX_POSITIONS || staging[0] % 4 != 0) begin
            flags[FLAG_PACKET] = 1;
            packets_bad++;
            return;
          end
          shadow_positions = staging[0];
          shadow_fir_shift = staging[1] & 31;
          shadow_cic_shift = staging[2] & 15;
        end
        GROUP_CLEAR: begin
          flags = flags & ~4'(staging[0]);
          if (staging[0][FLAG_LOSS]) begin
            loss_unknown = 0;
          end
        end
        default: ;
      endcase
      packets_good++;
    endfunction

    // Record an output loss seen by the testbench (0, 1, or 2 when either is allowed)
    function void set_output_loss(int state);
      if (state == 1) begin
        flags[FLAG_LOSS] = 1;
        loss_unknown = 0;
      end else if (state == 2 && !flags[FLAG_LOSS]) begin
        loss_unknown = 1;
      end
    endfunction

    function bit flags_match(bit [3:0] observed);
      if (loss_unknown) begin
        return observed[2:0] == flags[2:0];
      end
      return observed == flags;
    endfunction

  endclass

endpackage
