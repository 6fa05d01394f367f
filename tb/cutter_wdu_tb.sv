// Cutter-WDU top-level testbench

`timescale 1ns/1ps

module cutter_wdu_tb;
  import cutter_wdu_ref::*;

  localparam int CHANNELS = 4;
  localparam int HISTORY = 65536;
  localparam int MODEL_LAG = 64;
  localparam int MAX_CANDIDATES = 16;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam int DROPPED = -1;
  localparam int NO_RESPONSE = -2;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] EPOCH = 12'h008;
  localparam logic [11:0] TIME_LOW = 12'h00C;
  localparam logic [11:0] TIME_HIGH = 12'h010;
  localparam logic [11:0] RECORDS = 12'h014;
  localparam int CH_CONTROL = 0;
  localparam int CH_TRIGGER = 1;
  localparam int CH_BASELINE_CFG = 2;
  localparam int CH_TIMING = 3;
  localparam int CH_UNFOLD = 4;
  localparam int CH_BASELINE = 5;
  localparam int CH_WINDOWS = 6;
  localparam int CH_LOST = 7;

  localparam logic [31:0] CHANNEL_DEFAULT [8] = '{32'h0000_0000, 32'h0020_0064, 32'h0014_1004, 32'h0000_1008,
                                                 32'h0C04_0100, 32'h0, 32'h0, 32'h0};
  localparam logic [31:0] CHANNEL_MASK [8] = '{32'h0000_000F, 32'h007F_0FFF, 32'h0FFF_FF0F, 32'h0000_FFFF,
                                              32'h0F1F_7FFF, 32'h0, 32'h0, 32'h0};

  localparam bit CONTROL_ENABLE = 1'b1;
  localparam int SELF_TRIGGER = 2;
  localparam int TRIG_IN = 4;
  localparam int NEGATIVE = 8;

  // Photoelectron pulse, per mille of its peak, and the kernel and template that go with it
  localparam int PULSE_SAMPLES = 20;
  localparam int PULSE_SHAPE [PULSE_SAMPLES] = '{0, 869, 1000, 881, 702, 534, 396, 290, 210, 152,
                                                 109, 78, 56, 40, 29, 21, 15, 11, 8, 5};
  localparam int KERNEL [TAPS] = '{4244, -3041, 0, 0, -9, 0, 0, 6, 0, 0, 0, -4, 0, 0, 0, 0,
                                   3, 0, 0, 0, 0, 0, 0, -2, 0, 0, 0, 0, 0, 0, 0, 1};
  localparam int TEMPLATE [TAPS] = '{0, 0, 0, 0, 32767, 14235, 6189, 2658, 1092, 437, 182, 73, 73, 36, 0, 0,
                                     -36, 0, 0, 0, 36, 36, 0, -109, 0, 0, 0, 0, 0, 0, 0, 0};

  // Clocks and ports

  real period_ns = 7.0;

  // Processes that wait on a clock edge run ahead of the DUT's flops in Verilator, so they drive
  // DUT inputs this long after the edge rather than with a nonblocking assignment on it
  real drive_delay = 0.875;
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  logic [95:0] adc_data = '0;
  logic trig_in = 1'b0;
  logic sync_in = 1'b0;
  wire [31:0] hit_data;
  wire hit_valid;
  logic hit_ready = 1'b0;

  logic [11:0] axi_awaddr = '0;
  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  wire [1:0] axi_bresp;
  wire axi_bvalid;
  logic axi_bready = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rvalid;
  logic axi_rready = 1'b0;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  cutter_wdu dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .adc_data(adc_data),
    .trig_in(trig_in),
    .sync_in(sync_in),
    .hit_data(hit_data),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clk_cfg toggles on every clk_core rising edge, so both rise together
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns / 8.0;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // Run control

  string test_name = "workload";
  int seed = 1;
  int error_count = 0;
  longint watchdog_cycles = 200000;
  bit [31:0] random_state = 32'h1234_5678;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at word %0d: %s", word_now, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // Stimulus

  typedef struct {
    longint start_sample;
    int amplitude;
  } pulse_t;

  longint word_now = 0;
  longint cycle_count = 0;
  int pedestal [CHANNELS] = '{200, 200, 200, 200};
  int later_offset [CHANNELS] = '{0, 0, 0, 0};
  pulse_t pulses [CHANNELS][$];
  int sample_offset [CHANNELS][longint];
  bit trig_schedule [longint];
  bit sync_schedule [longint];
  int hit_ready_mode = 0;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // Place a pulse whose first sample is sample half (0 or 1) of word
  function automatic void add_pulse(int channel, longint word, int half, int amplitude);
    pulse_t pulse;
    pulse.start_sample = 2 * word + half;
    pulse.amplitude = amplitude;
    pulses[channel].push_back(pulse);
  endfunction

  function automatic void schedule_trig(longint word);
    check(word > word_now + 1, $sformatf("trig_in scheduled too late for word %0d", word));
    trig_schedule[word] = 1'b1;
  endfunction

  function automatic void schedule_sync(longint word);
    check(word > word_now + 1, $sformatf("sync_in scheduled too late for word %0d", word));
    sync_schedule[word] = 1'b1;
  endfunction

  function automatic int pulse_value(int amplitude, int shape);
    if (amplitude >= 0)
      return (amplitude * shape + 500) / 1000;
    return -((-amplitude * shape + 500) / 1000);
  endfunction

  function automatic int sample_value(int channel, longint sample);
    int value;
    value = pedestal[channel] + (sample % 2 == 1 ? later_offset[channel] : 0);
    foreach (pulses[channel][i])
      if (sample >= pulses[channel][i].start_sample && sample < pulses[channel][i].start_sample + PULSE_SAMPLES)
        value += pulse_value(pulses[channel][i].amplitude, PULSE_SHAPE[sample - pulses[channel][i].start_sample]);
    if (sample_offset[channel].exists(sample))
      value += sample_offset[channel][sample];
    if (value < 0)
      value = 0;
    if (value > 4095)
      value = 4095;
    return value;
  endfunction

  function automatic void drive_word(longint word);
    logic [95:0] bus;
    for (int c = 0; c < CHANNELS; c++) begin
      bus[24 * c +: 12] = 12'(sample_value(c, 2 * word));
      bus[24 * c + 12 +: 12] = 12'(sample_value(c, 2 * word + 1));
      while (pulses[c].size() > 0 && pulses[c][0].start_sample + PULSE_SAMPLES < 2 * word - 4)
        void'(pulses[c].pop_front());
    end
    adc_data <= bus;
    trig_in <= trig_schedule.exists(word);
    sync_in <= sync_schedule.exists(word);
    if (trig_schedule.exists(word - 8))
      trig_schedule.delete(word - 8);
    if (sync_schedule.exists(word - 8))
      sync_schedule.delete(word - 8);
  endfunction

  `include "cutter_wdu_model.svh"
  `include "cutter_wdu_axi.svh"
  `include "cutter_wdu_tests.svh"

  // Step the model and check the hit stream each word
  always @(posedge clk_core) begin
    longint word;
    word = word_now + 1;
    cycle_count++;
    record_bus(word, adc_data, trig_in, sync_in);
    model_step(word - MODEL_LAG);
    if (word >= 4) begin
      watch_core_reset(word);
      watch_hit_stream(word);
    end
    drive_word(word + 1);
    case (hit_ready_mode)
      READY_HIGH: hit_ready <= 1'b1;
      READY_LOW: hit_ready <= 1'b0;
      default: hit_ready <= random_word() % 3 != 0;
    endcase
    word_now <= word;
    if (cycle_count > watchdog_cycles) begin
      $display("ERROR: watchdog, no end of %s after %0d cycles", test_name, cycle_count);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // Run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;
    $display("cutter_wdu_tb: test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);
    check_vectors();
    case (test_name)
      "workload": test_workload();
      "reset_core", "reset_cfg", "reset_both": test_resets();
      "backpressure": test_backpressure();
      "rings": test_rings();
      "unfolder": test_unfolder();
      "registers": test_registers();
      "baseline": test_baseline();
      "sync": test_sync();
      "disable": test_disable();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    repeat (4) @(posedge clk_core);
    $display("%s: %0d windows, %0d records checked, %0d errors", test_name, windows_done, records_received,
             error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
    $finish;
  endtask

endmodule
