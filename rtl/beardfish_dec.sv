// Beardfish-DEC top level

module beardfish_dec #(
  parameter int N_LANES = 9
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_link,
  input  logic        rst_link_n,

  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tdest,
  input  logic        s_axis_tlast,

  output logic        stat_shot_done,
  output logic [3:0]  stat_error,

  output logic [15:0] m_axis_tdata,
  output logic [9:0]  m_axis_tdest,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Reset synchronizers
  logic core_rst_n;
  logic fifo_rst_n;
  logic link_rst_n;

  dec_rst_sync #(.SYNC_ASSERT(1'b1)) u_rst_sync_core (
    .clk         (clk_core),
    .rst_pin_n   (rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  // Assert the core copy of the link reset through its flops as well, because the FIFO registers that
  // it clears feed core registers that only the core reset clears.
  dec_rst_sync #(.SYNC_ASSERT(1'b1)) u_rst_sync_fifo (
    .clk         (clk_core),
    .rst_pin_n   (rst_link_n),
    .test_mode   (test_mode),
    .rst_n       (fifo_rst_n)
  );

  dec_rst_sync #(.SYNC_ASSERT(1'b0)) u_rst_sync_link (
    .clk         (clk_link),
    .rst_pin_n   (rst_link_n),
    .test_mode   (test_mode),
    .rst_n       (link_rst_n)
  );

  // Ingress to the lanes
  logic              bcast_valid;
  logic              bcast_first;
  logic              bcast_complete;
  logic              bcast_shot_end;
  logic              bcast_parity;
  logic [4:0]        bcast_phase;
  logic [9:0]        bcast_channel;
  logic [15:0]       bcast_sample;
  logic [7:0][15:0]  ring_taps;

  // Shot contexts
  logic [1:0][4:0]   context_fir_shift;
  logic [1:0][3:0]   context_cic_shift;
  logic [1:0]        context_first;
  logic [1:0]        context_comb;
  logic [1:0]        context_trigger;
  logic [1:0][3:0]   context_slot;
  logic [1:0][3:0]   context_fill;
  logic [1:0][10:0]  context_channels;
  logic [1:0][15:0]  context_shot;
  logic [1:0]        context_new_sequence;

  // Compensator taps and pass state
  logic              comp_load;
  logic [11:0][15:0] shadow_comp_taps;
  logic [4:0]        shadow_comp_shift;
  logic [11:0][15:0] comp_taps;
  logic [4:0]        comp_shift;
  logic              pass_busy;
  logic              pass_reading;
  logic [9:0]        pass_next_read;
  logic [10:0]       pass_channels;
  logic [3:0]        pass_fill;
  logic [3:0]        pass_slot;

  // Lanes to the CIC and the compensator
  logic              fir_valid;
  logic [15:0]       fir_sample;
  logic [9:0]        fir_channel;
  logic              fir_shot_end;
  logic              fir_parity;
  logic              job_valid;
  logic [1:0]        job_lane;
  logic [11:0][15:0] job_history;
  logic              comp_valid;
  logic [39:0]       comp_result;

  // CIC to the compensator history
  logic              hist_write;
  logic [9:0]        hist_channel;
  logic [3:0]        hist_slot;
  logic [15:0]       hist_sample;
  logic              hist_trigger;
  logic              hist_parity;

  // Compensator to the corner-turn
  logic              wr_valid;
  logic              wr_ready;
  logic [15:0]       wr_data;
  logic [9:0]        wr_channel;
  logic              wr_new_seq;
  logic [10:0]       wr_channels;
  logic [15:0]       wr_shot;

  // Corner-turn to the output
  logic              burst_valid;
  logic              burst_ready;
  logic [9:0]        burst_channel;
  logic [15:0]       burst_shot;
  logic [255:0]      burst_data;
  logic              loss_set;

  dec_ingress u_ingress (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .s_axis_tuser         (s_axis_tuser),
    .s_axis_tdest         (s_axis_tdest),
    .s_axis_tlast         (s_axis_tlast),
    .loss_set             (loss_set),
    .stat_error           (stat_error),
    .pass_busy            (pass_busy),
    .pass_reading         (pass_reading),
    .pass_next_read       (pass_next_read),
    .pass_channels        (pass_channels),
    .bcast_valid          (bcast_valid),
    .bcast_first          (bcast_first),
    .bcast_complete       (bcast_complete),
    .bcast_shot_end       (bcast_shot_end),
    .bcast_parity         (bcast_parity),
    .bcast_phase          (bcast_phase),
    .bcast_channel        (bcast_channel),
    .bcast_sample         (bcast_sample),
    .ring_taps            (ring_taps),
    .context_fir_shift    (context_fir_shift),
    .context_cic_shift    (context_cic_shift),
    .context_first        (context_first),
    .context_comb         (context_comb),
    .context_trigger      (context_trigger),
    .context_slot         (context_slot),
    .context_fill         (context_fill),
    .context_channels     (context_channels),
    .context_shot         (context_shot),
    .context_new_sequence (context_new_sequence),
    .comp_load            (comp_load),
    .shadow_comp_taps     (shadow_comp_taps),
    .shadow_comp_shift    (shadow_comp_shift)
  );

  dec_mac_array #(.N_LANES(N_LANES)) u_array (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .bcast_valid       (bcast_valid),
    .bcast_first       (bcast_first),
    .bcast_complete    (bcast_complete),
    .bcast_shot_end    (bcast_shot_end),
    .bcast_parity      (bcast_parity),
    .bcast_phase       (bcast_phase),
    .bcast_channel     (bcast_channel),
    .bcast_sample      (bcast_sample),
    .ring_taps         (ring_taps),
    .context_fir_shift (context_fir_shift),
    .job_valid         (job_valid),
    .job_lane          (job_lane),
    .job_history       (job_history),
    .pass_fill         (pass_fill),
    .pass_slot         (pass_slot),
    .comp_taps         (comp_taps),
    .comp_shift        (comp_shift),
    .fir_valid         (fir_valid),
    .fir_sample        (fir_sample),
    .fir_channel       (fir_channel),
    .fir_shot_end      (fir_shot_end),
    .fir_parity        (fir_parity),
    .comp_valid        (comp_valid),
    .comp_result       (comp_result)
  );

  dec_cic u_cic (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .fir_valid         (fir_valid),
    .fir_sample        (fir_sample),
    .fir_channel       (fir_channel),
    .fir_shot_end      (fir_shot_end),
    .fir_parity        (fir_parity),
    .context_first     (context_first),
    .context_comb      (context_comb),
    .context_trigger   (context_trigger),
    .context_cic_shift (context_cic_shift),
    .context_slot      (context_slot),
    .hist_write        (hist_write),
    .hist_channel      (hist_channel),
    .hist_slot         (hist_slot),
    .hist_sample       (hist_sample),
    .hist_trigger      (hist_trigger),
    .hist_parity       (hist_parity),
    .stat_shot_done    (stat_shot_done)
  );

  dec_comp #(.N_LANES(N_LANES)) u_comp (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .hist_write           (hist_write),
    .hist_channel         (hist_channel),
    .hist_slot            (hist_slot),
    .hist_sample          (hist_sample),
    .hist_trigger         (hist_trigger),
    .hist_parity          (hist_parity),
    .context_channels     (context_channels),
    .context_fill         (context_fill),
    .context_shot         (context_shot),
    .context_new_sequence (context_new_sequence),
    .comp_load            (comp_load),
    .shadow_comp_taps     (shadow_comp_taps),
    .shadow_comp_shift    (shadow_comp_shift),
    .job_valid            (job_valid),
    .job_lane             (job_lane),
    .job_history          (job_history),
    .pass_fill            (pass_fill),
    .pass_slot            (pass_slot),
    .comp_taps            (comp_taps),
    .comp_shift           (comp_shift),
    .result_valid         (comp_valid),
    .result               (comp_result),
    .pass_busy            (pass_busy),
    .pass_reading         (pass_reading),
    .pass_next_read       (pass_next_read),
    .pass_channels        (pass_channels),
    .wr_valid             (wr_valid),
    .wr_ready             (wr_ready),
    .wr_data              (wr_data),
    .wr_channel           (wr_channel),
    .wr_new_seq           (wr_new_seq),
    .wr_channels          (wr_channels),
    .wr_shot              (wr_shot)
  );

  dec_ctrn u_ctrn (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_data       (wr_data),
    .wr_channel    (wr_channel),
    .wr_new_seq    (wr_new_seq),
    .wr_channels   (wr_channels),
    .wr_shot       (wr_shot),
    .burst_valid   (burst_valid),
    .burst_ready   (burst_ready),
    .burst_channel (burst_channel),
    .burst_shot    (burst_shot),
    .burst_data    (burst_data)
  );

  dec_out u_out (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .rst_fifo_n    (fifo_rst_n),
    .clk_link      (clk_link),
    .rst_link_n    (link_rst_n),
    .scan_en       (scan_en),
    .burst_valid   (burst_valid),
    .burst_ready   (burst_ready),
    .burst_channel (burst_channel),
    .burst_shot    (burst_shot),
    .burst_data    (burst_data),
    .loss_set      (loss_set),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // Chains are stitched after placement, so scan_in has no load in the RTL
  assign scan_out = 8'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] scan_in_unused;
  assign scan_in_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
