// CIC filter in slow time

module dec_cic (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            fir_valid,
  input  logic [15:0]     fir_sample,
  input  logic [9:0]      fir_channel,
  input  logic            fir_shot_end,
  input  logic            fir_parity,

  input  logic [1:0]      context_first,
  input  logic [1:0]      context_comb,
  input  logic [1:0]      context_trigger,
  input  logic [1:0][3:0] context_cic_shift,
  input  logic [1:0][3:0] context_slot,

  output logic            hist_write,
  output logic [9:0]      hist_channel,
  output logic [3:0]      hist_slot,
  output logic [15:0]     hist_sample,
  output logic            hist_trigger,
  output logic            hist_parity,

  output logic            stat_shot_done
);

  // State read from both macros, one channel ahead
  logic [63:0] read_data0;
  logic [63:0] read_data1;
  logic [63:0] capture0;
  logic [63:0] capture1;
  logic        capture_clk;
  logic        read_done;

  // Macro inputs
  logic        ram_read;
  logic        ram_write;
  logic [9:0]  ram_address0;
  logic [9:0]  ram_address1;
  logic [63:0] ram_data0;
  logic [63:0] ram_data1;
  logic        write_shot_end;

  // Pipeline stages after the FIR result
  logic        s1_valid;
  logic        s1_first;
  logic        s1_shot_end;
  logic        s1_parity;
  logic [9:0]  s1_channel;
  logic [21:0] s1_integrator1;
  logic [21:0] s1_integrator2;
  logic        s2_valid;
  logic        s2_first;
  logic        s2_shot_end;
  logic        s2_parity;
  logic [9:0]  s2_channel;
  logic [20:0] s2_integrator3;
  logic [20:0] s2_comb1;
  logic        s3_valid;
  logic        s3_comb;
  logic        s3_shot_end;
  logic        s3_parity;
  logic [9:0]  s3_channel;
  logic [20:0] s3_comb2;
  logic [20:0] s3_value;

  // Unpack the captured state; the first shot of a sequence reads zeros
  logic [21:0] state_integrator1;
  logic [21:0] state_integrator2;
  logic [20:0] state_integrator3;
  logic [20:0] state_delay1;
  logic [20:0] state_delay2;
  logic [20:0] state_delay3;
  logic        zero_stage1;
  logic        zero_stage2;
  logic        zero_stage3;

  assign zero_stage1 = context_first[fir_parity];
  assign zero_stage2 = s1_first;
  assign zero_stage3 = s2_first;

  assign state_integrator1 = zero_stage1 ? 22'd0 : capture0[21:0];
  assign state_integrator2 = zero_stage1 ? 22'd0 : capture1[21:0];
  assign state_integrator3 = zero_stage2 ? 21'd0 : capture0[42:22];
  assign state_delay1      = zero_stage2 ? 21'd0 : capture0[63:43];
  assign state_delay2      = zero_stage3 ? 21'd0 : capture1[42:22];
  assign state_delay3      = zero_stage3 ? 21'd0 : capture1[63:43];

  // Stage markers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= fir_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // Integrators I1 and I2
  logic        s1_clk;
  logic [21:0] sample_wide;
  logic [21:0] integrator1_next;

  assign sample_wide      = {{6{fir_sample[15]}}, fir_sample};
  assign integrator1_next = state_integrator1 + sample_wide;

  dec_icg u_icg_s1 (
    .clk         (clk),
    .enable      (fir_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_first       <= zero_stage1;
    s1_shot_end    <= fir_shot_end;
    s1_parity      <= fir_parity;
    s1_channel     <= fir_channel;
    s1_integrator1 <= integrator1_next;
    s1_integrator2 <= state_integrator2 + integrator1_next;
  end

  // Integrator I3 takes I2 at an LSB weight of 2, then the first comb
  logic        s2_clk;
  logic [20:0] integrator3_next;

  assign integrator3_next = state_integrator3 + s1_integrator2[21:1];

  dec_icg u_icg_s2 (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_first       <= s1_first;
    s2_shot_end    <= s1_shot_end;
    s2_parity      <= s1_parity;
    s2_channel     <= s1_channel;
    s2_integrator3 <= integrator3_next;
    s2_comb1       <= integrator3_next - state_delay1;
  end

  // Second and third combs
  logic        s3_clk;
  logic [20:0] comb2_next;

  assign comb2_next = s2_comb1 - state_delay2;

  dec_icg u_icg_s3 (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_comb     <= context_comb[s2_parity];
    s3_shot_end <= s2_shot_end;
    s3_parity   <= s2_parity;
    s3_channel  <= s2_channel;
    s3_comb2    <= comb2_next;
    s3_value    <= comb2_next - state_delay3;
  end

  // CIC scaling to the compensator input
  logic [3:0]         cic_shift;
  logic [14:0]        shift_unit;
  logic signed [21:0] rounded;
  logic signed [21:0] shifted;

  assign cic_shift  = context_cic_shift[s3_parity];
  assign shift_unit = 15'((16'd1 << cic_shift) >> 1);
  assign rounded    = $signed({s3_value[20], s3_value}) + $signed({7'd0, shift_unit});
  assign shifted    = rounded >>> cic_shift;

  always_comb begin
    if (shifted > 22'sd32767) begin
      hist_sample = 16'h7fff;
    end else if (shifted < -22'sd32768) begin
      hist_sample = 16'h8000;
    end else begin
      hist_sample = shifted[15:0];
    end
  end

  assign hist_write   = s3_valid & s3_comb;
  assign hist_channel = s3_channel;
  assign hist_slot    = context_slot[s3_parity];
  assign hist_trigger = context_trigger[s3_parity];
  assign hist_parity  = s3_parity;

  // Macro port: read the next channel two cycles after the FIR result, write this one two cycles later
  logic [9:0]  next_channel;
  logic [20:0] delay1_next;
  logic [20:0] delay2_next;
  logic [20:0] delay3_next;
  logic        address_clk;
  logic        data_clk;

  assign next_channel = s1_shot_end ? 10'd0 : s1_channel + 10'd1;
  assign delay1_next  = s3_comb ? s2_integrator3 : state_delay1;
  assign delay2_next  = s3_comb ? s2_comb1 : state_delay2;
  assign delay3_next  = s3_comb ? s3_comb2 : state_delay3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_read       <= 1'b0;
      ram_write      <= 1'b0;
      read_done      <= 1'b0;
      stat_shot_done <= 1'b0;
    end else begin
      ram_read       <= s1_valid;
      ram_write      <= s3_valid;
      read_done      <= ram_read;
      stat_shot_done <= ram_write & write_shot_end;
    end
  end

  dec_icg u_icg_address (
    .clk         (clk),
    .enable      (s1_valid | s3_valid),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    ram_address0 <= s3_valid ? s3_channel : next_channel;
    ram_address1 <= s3_valid ? s3_channel : next_channel;
  end

  dec_icg u_icg_data (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    ram_data0      <= {delay1_next, s2_integrator3, s1_integrator1};
    ram_data1      <= {delay3_next, delay2_next, s1_integrator2};
    write_shot_end <= s3_shot_end;
  end

  dec_sram u_cic_ram0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (ram_read),
    .write      (ram_write),
    .address    (ram_address0),
    .write_data (ram_data0),
    .write_mask ({64{1'b1}}),
    .read_data  (read_data0)
  );

  dec_sram u_cic_ram1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (ram_read),
    .write      (ram_write),
    .address    (ram_address1),
    .write_data (ram_data1),
    .write_mask ({64{1'b1}}),
    .read_data  (read_data1)
  );

  // Capture the read at the macro pins
  dec_icg u_icg_capture (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture0 <= read_data0;
    capture1 <= read_data1;
  end

endmodule
