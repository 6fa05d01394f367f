// Cutter-WDU top level

module cutter_wdu
  import cutter_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,

  input  logic [95:0] adc_data,
  input  logic        trig_in,
  input  logic        sync_in,

  output logic [31:0] hit_data,
  output logic        hit_valid,
  input  logic        hit_ready,

  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic cfg_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_cfg_reset (
    .clk       (clk_cfg),
    .rst_n_in  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_n)
  );

  // configuration, from the register file
  channel_cfg_t [CHANNELS-1:0] channel_cfg;

  // ADC bus, trigger and sync
  logic [95:0] sample_word;
  logic        trig_aligned;
  logic        sync_aligned;

  adc_input u_adc_input (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .adc_data     (adc_data),
    .trig_in      (trig_in),
    .sync_in      (sync_in),
    .sample_word  (sample_word),
    .trig_aligned (trig_aligned),
    .sync_aligned (sync_aligned)
  );

  // time base
  logic [TIME_BITS-1:0]  time_now;
  logic [TIME_BITS-1:0]  time_read;
  logic [EPOCH_BITS-1:0] epoch;
  logic                  sync_pulse;

  time_base u_time_base (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .sync_aligned (sync_aligned),
    .time_now     (time_now),
    .time_read    (time_read),
    .epoch        (epoch),
    .sync_pulse   (sync_pulse)
  );

  // capture, one per channel
  logic [CHANNELS-1:0]       word_valid;
  logic [CHANNELS-1:0][25:0] word_samples;
  logic [CHANNELS-1:0]       self_trigger;
  logic [CHANNELS-1:0]       settled;
  logic [CHANNELS-1:0][11:0] baseline;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_capture
    capture_channel u_capture (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .cfg          (channel_cfg[c]),
      .sample_pair  (sample_word[24*c +: 24]),
      .word_valid   (word_valid[c]),
      .word_samples (word_samples[c]),
      .self_trigger (self_trigger[c]),
      .settled      (settled[c]),
      .baseline     (baseline[c])
    );
  end

  // trigger control and window queue
  logic [CHANNELS-1:0]       ring_write;
  logic [CHANNELS-1:0][7:0]  ring_write_address;
  logic [CHANNELS-1:0][25:0] ring_write_data;
  logic                      window_valid;
  window_t                   window_head;
  logic                      window_take;
  logic                      window_release;
  logic [1:0]                release_channel;
  logic                      release_slot;
  logic [CHANNELS-1:0]       channel_locked;
  logic [CHANNELS-1:0][31:0] windows_count;
  logic [CHANNELS-1:0][31:0] lost_count;

  trigger_control u_trigger_control (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .cfg                (channel_cfg),
    .word_valid         (word_valid),
    .word_samples       (word_samples),
    .self_trigger       (self_trigger),
    .settled            (settled),
    .trig_aligned       (trig_aligned),
    .time_now           (time_now[STAMP_BITS-1:0]),
    .epoch              (epoch),
    .sync_pulse         (sync_pulse),
    .ring_write         (ring_write),
    .ring_write_address (ring_write_address),
    .ring_write_data    (ring_write_data),
    .window_valid       (window_valid),
    .window_head        (window_head),
    .window_take        (window_take),
    .window_release     (window_release),
    .release_channel    (release_channel),
    .release_slot       (release_slot),
    .channel_locked     (channel_locked),
    .windows_count      (windows_count),
    .lost_count         (lost_count)
  );

  // rings
  logic [CHANNELS-1:0]       ring_read;
  logic [7:0]                ring_read_address;
  logic [CHANNELS-1:0][31:0] ring_read_data;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_ring
    ring_buffer u_ring (
      .clk           (clk_core),
      .test_mode     (test_mode),
      .write_enable  (ring_write[c]),
      .write_address (ring_write_address[c]),
      .write_data    (ring_write_data[c]),
      .read_enable   (ring_read[c]),
      .read_address  (ring_read_address),
      .read_data     (ring_read_data[c])
    );
  end

  // coefficient store
  logic                      filter_phase;
  logic                      tap_read;
  logic [7:0]                tap_address;
  logic [31:0]               tap_data;
  logic                      template_request;
  logic [1:0]                template_channel;
  logic                      template_valid;
  logic [3:0]                template_index;
  logic [31:0]               template_data;
  logic                      store_request;
  logic                      store_write;
  logic [7:0]                store_address;
  logic [31:0]               store_wdata;
  logic                      store_ack;
  logic [31:0]               store_rdata;
  logic [1:0]                store_resp;
  logic [CHANNELS-1:0]       channel_enabled;
  logic [CHANNELS-1:0]       in_flight;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_enabled
    assign channel_enabled[c] = channel_cfg[c].enable;
  end

  coef_store u_coef_store (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .filter_phase     (filter_phase),
    .tap_read         (tap_read),
    .tap_address      (tap_address),
    .tap_data         (tap_data),
    .template_request (template_request),
    .template_channel (template_channel),
    .template_valid   (template_valid),
    .template_index   (template_index),
    .template_data    (template_data),
    .store_request    (store_request),
    .store_write      (store_write),
    .store_address    (store_address),
    .store_wdata      (store_wdata),
    .store_ack        (store_ack),
    .store_rdata      (store_rdata),
    .store_resp       (store_resp),
    .channel_enabled  (channel_enabled),
    .in_flight        (in_flight)
  );

  // deconvolution filter
  logic                      work_filter_write;
  logic                      work_filter_odd;
  logic [7:0]                work_filter_address;
  logic [31:0]               work_filter_data;
  logic                      work_filter_accept;
  logic                      window_ready;
  window_t                   ready_window;
  logic                      ready_slot;
  logic                      slot_release;
  logic                      filter_busy;
  logic [CHANNELS-1:0]       filter_channel_busy;
  logic [CHANNELS-1:0][3:0]  output_shift;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_filter_cfg
    assign output_shift[c] = channel_cfg[c].output_shift;
  end

  deconv_filter u_deconv_filter (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .output_shift      (output_shift),
    .window_valid      (window_valid),
    .window_head       (window_head),
    .window_take       (window_take),
    .window_release    (window_release),
    .release_channel   (release_channel),
    .release_slot      (release_slot),
    .ring_read         (ring_read),
    .ring_read_address (ring_read_address),
    .ring_read_data    (ring_read_data),
    .filter_phase      (filter_phase),
    .tap_read          (tap_read),
    .tap_address       (tap_address),
    .tap_data          (tap_data),
    .work_write        (work_filter_write),
    .work_write_odd    (work_filter_odd),
    .work_write_address(work_filter_address),
    .work_write_data   (work_filter_data),
    .work_write_accept (work_filter_accept),
    .window_ready      (window_ready),
    .ready_window      (ready_window),
    .ready_slot        (ready_slot),
    .slot_release      (slot_release),
    .busy              (filter_busy),
    .channel_busy      (filter_channel_busy)
  );

  // work buffers, even and odd words
  logic        work_read;
  logic [7:0]  work_read_address;
  logic [31:0] work_even_rdata;
  logic [31:0] work_odd_rdata;
  logic        work_unfold_write;
  logic [7:0]  work_unfold_address;
  logic [31:0] work_even_wdata;
  logic [31:0] work_odd_wdata;
  logic        work_even_accept;
  logic        work_odd_accept;

  work_buffer u_work_even_buffer (
    .clk            (clk_core),
    .test_mode      (test_mode),
    .read_enable    (work_read),
    .read_address   (work_read_address),
    .read_data      (work_even_rdata),
    .unfold_write   (work_unfold_write),
    .unfold_address (work_unfold_address),
    .unfold_data    (work_even_wdata),
    .filter_write   (work_filter_write && !work_filter_odd),
    .filter_address (work_filter_address),
    .filter_data    (work_filter_data),
    .filter_accept  (work_even_accept)
  );

  work_buffer u_work_odd_buffer (
    .clk            (clk_core),
    .test_mode      (test_mode),
    .read_enable    (work_read),
    .read_address   (work_read_address),
    .read_data      (work_odd_rdata),
    .unfold_write   (work_unfold_write),
    .unfold_address (work_unfold_address),
    .unfold_data    (work_odd_wdata),
    .filter_write   (work_filter_write && work_filter_odd),
    .filter_address (work_filter_address),
    .filter_data    (work_filter_data),
    .filter_accept  (work_odd_accept)
  );

  assign work_filter_accept = work_filter_odd ? work_odd_accept : work_even_accept;

  // unfolder
  logic                       record_write;
  logic [31:0]                record_data;
  logic                       fifo_room;
  logic                       unfolder_busy;
  logic [CHANNELS-1:0]        unfolder_channel_busy;
  logic [CHANNELS-1:0][14:0]  residual_threshold;
  logic [CHANNELS-1:0][4:0]   template_peak;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_unfold_cfg
    assign residual_threshold[c] = channel_cfg[c].residual_threshold;
    assign template_peak[c] = channel_cfg[c].template_peak;
  end

  unfolder u_unfolder (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .residual_threshold (residual_threshold),
    .template_peak      (template_peak),
    .window_ready       (window_ready),
    .ready_window       (ready_window),
    .ready_slot         (ready_slot),
    .slot_release       (slot_release),
    .work_read          (work_read),
    .work_read_address  (work_read_address),
    .work_even_rdata    (work_even_rdata),
    .work_odd_rdata     (work_odd_rdata),
    .work_write         (work_unfold_write),
    .work_write_address (work_unfold_address),
    .work_even_wdata    (work_even_wdata),
    .work_odd_wdata     (work_odd_wdata),
    .template_request   (template_request),
    .template_channel   (template_channel),
    .template_valid     (template_valid),
    .template_index     (template_index),
    .template_data      (template_data),
    .fifo_room          (fifo_room),
    .record_write       (record_write),
    .record_data        (record_data),
    .busy               (unfolder_busy),
    .channel_busy       (unfolder_channel_busy)
  );

  assign in_flight = channel_locked | filter_channel_busy | unfolder_channel_busy;

  // hit FIFO and stream
  logic        stream_valid;
  logic [31:0] stream_data;
  logic        stream_ready;
  logic [8:0]  fifo_level;
  logic        fifo_empty;
  logic [31:0] records_count;

  hit_fifo u_hit_fifo (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .write_enable  (record_write),
    .write_data    (record_data),
    .room          (fifo_room),
    .level         (fifo_level),
    .empty         (fifo_empty),
    .records_count (records_count),
    .out_valid     (stream_valid),
    .out_data      (stream_data),
    .out_ready     (stream_ready)
  );

  hit_stream u_hit_stream (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .in_valid  (stream_valid),
    .in_data   (stream_data),
    .in_ready  (stream_ready),
    .hit_data  (hit_data),
    .hit_valid (hit_valid),
    .hit_ready (hit_ready)
  );

  // register interface, clk_cfg
  logic        reg_request;
  logic        reg_write;
  logic [11:0] reg_address;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_wstrb;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic [1:0]  reg_resp;
  logic        core_in_reset;

  assign core_in_reset = !core_rst_n;

  axi_lite_slave u_axi_lite_slave (
    .clk         (clk_cfg),
    .rst_n       (cfg_rst_n),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .reg_request (reg_request),
    .reg_write   (reg_write),
    .reg_address (reg_address),
    .reg_wdata   (reg_wdata),
    .reg_wstrb   (reg_wstrb),
    .reg_done    (reg_done),
    .reg_rdata   (reg_rdata),
    .reg_resp    (reg_resp)
  );

  register_file u_register_file (
    .clk             (clk_cfg),
    .rst_n           (cfg_rst_n),
    .scan_en         (scan_en),
    .reg_request     (reg_request),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_wdata       (reg_wdata),
    .reg_wstrb       (reg_wstrb),
    .reg_done        (reg_done),
    .reg_rdata       (reg_rdata),
    .reg_resp        (reg_resp),
    .channel_cfg     (channel_cfg),
    .store_request   (store_request),
    .store_write     (store_write),
    .store_address   (store_address),
    .store_wdata     (store_wdata),
    .store_ack       (store_ack),
    .store_rdata     (store_rdata),
    .store_resp      (store_resp),
    .core_in_reset   (core_in_reset),
    .filter_busy     (filter_busy),
    .unfolder_busy   (unfolder_busy),
    .fifo_empty      (fifo_empty),
    .fifo_level      (fifo_level),
    .in_flight       (in_flight),
    .epoch           (epoch),
    .time_read       (time_read),
    .records_count   (records_count),
    .baseline        (baseline),
    .settled         (settled),
    .windows_count   (windows_count),
    .lost_count      (lost_count)
  );

endmodule
