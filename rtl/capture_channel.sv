// Capture channel

module capture_channel
  import cutter_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  channel_cfg_t cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [23:0]  sample_pair,
  output logic         word_valid,
  output logic [25:0]  word_samples,
  output logic         self_trigger,
  output logic         settled,
  output logic [11:0]  baseline
);

  // Two input stages. The tracker works on the word in the second stage and
  // looks ahead at the next word in the first.
  (* keep *) logic [1:0] live;
  logic        next_valid;
  logic [11:0] next_s0;
  logic [11:0] next_s1;
  logic [12:0] next_sum;
  logic        word_enabled;
  logic [11:0] s0;
  logic [11:0] s1;
  logic signed [13:0] band_low0;
  logic signed [13:0] band_low1;
  logic [12:0] band_high0;
  logic [12:0] band_high1;

  // Wait two cycles after reset for the first word to pass the ADC input
  // stage. Words still in flight from before the reset are not processed.
  // Each channel keeps its own counter, so no flop is shared between channels.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 2'b00;
      next_valid <= 1'b0;
      word_enabled <= 1'b0;
    end else begin
      live <= {live[0], 1'b1};
      next_valid <= live[1] && cfg.enable;
      word_enabled <= next_valid;
    end
  end

  // register the samples and s0 + s1 + 1
  always_ff @(posedge clk) begin
    next_s0 <= sample_pair[11:0];
    next_s1 <= sample_pair[23:12];
    next_sum <= 13'(sample_pair[11:0]) + 13'(sample_pair[23:12]) + 13'd1;
    s0 <= next_s0;
    s1 <= next_s1;
  end

  // Form the veto band limits around each sample ahead of the tracker, so
  // the band test in the loop is a compare against b and nothing more.
  always_ff @(posedge clk) begin
    band_low0 <= $signed({2'b00, next_s0}) - $signed({2'b00, cfg.veto_band});
    band_low1 <= $signed({2'b00, next_s1}) - $signed({2'b00, cfg.veto_band});
    band_high0 <= 13'(next_s0) + 13'(cfg.veto_band);
    band_high1 <= 13'(next_s1) + 13'(cfg.veto_band);
  end

  // The mean register holds m + 128, so b is its upper 12 bits with no adder
  // in the loop, and the target (s0 + s1) << 7 becomes (s0 + s1 + 1) << 7.
  // Note that m + 128 never exceeds (8190 << 7) + 128, so b never needs the
  // clamp at 4095.
  logic [19:0] mean;
  logic [19:0] next_target;

  assign next_target = {next_sum, 7'd0};

  // tracker state
  logic               acquire;
  logic signed [20:0] error;
  logic [11:0]        settle_count;
  logic [7:0]         holdoff_count;
  logic [13:0]        veto_timer;

  // An acquire loads the mean a cycle early, while the word is still in the
  // first stage, so b for every word is the mean's upper bits with no mux.
  logic [11:0] word_baseline;

  assign word_baseline = mean[19:8];

  // check both samples against the veto band
  logic signed [13:0] baseline_signed;
  logic               in_band;

  assign baseline_signed = $signed({2'b00, word_baseline});
  assign in_band = (baseline_signed >= band_low0) && (13'(word_baseline) <= band_high0)
                && (baseline_signed >= band_low1) && (13'(word_baseline) <= band_high1);

  // pick settle or track
  logic settling;
  logic tracking;
  logic holdoff_clear;
  logic update;

  assign settling = word_enabled && !acquire && (settle_count != 12'd0);
  assign tracking = word_enabled && !acquire && (settle_count == 12'd0);
  assign holdoff_clear = holdoff_count == 8'd0;
  assign update = settling || (tracking && in_band && holdoff_clear);

  // The error x - m for this word is kept in a register, and the next word's
  // error is formed beside the update from the next target. This keeps one
  // shift and one carry chain in the loop.
  logic signed [20:0] step;
  logic [19:0]        mean_updated;
  logic signed [20:0] next_error_kept;
  logic signed [20:0] next_error_updated;

  assign step = error >>> cfg.mean_shift;
  assign mean_updated = mean + step[19:0];
  assign next_error_kept = $signed({1'b0, next_target}) - $signed({1'b0, mean});
  assign next_error_updated = $signed({1'b0, next_target}) - $signed({1'b0, mean}) - step;

  // Decide the next word's acquire a cycle ahead, as if this word does not
  // update. An update clears the veto timer or leaves it at 0 while settling,
  // so it always rules out a time-out and the late update only has to
  // cancel the acquire.
  logic [13:0] timeout_words;
  logic        timer_reached;
  logic        timer_next_reached;
  logic        timeout_acquire;
  logic        next_acquire;

  assign timeout_words = {cfg.timeout, 6'd0};
  assign timer_reached = veto_timer >= timeout_words;
  assign timer_next_reached = (veto_timer + 14'd1) >= timeout_words;
  assign timeout_acquire = (cfg.timeout != 8'd0) && !acquire
                        && (tracking ? timer_next_reached : timer_reached);
  assign next_acquire = next_valid && (!word_enabled || timeout_acquire);

  // update or load the mean
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acquire <= 1'b0;
      mean <= '0;
    end else begin
      acquire <= next_acquire && !update;

      if (update) begin
        mean <= mean_updated;
      end else if (next_acquire) begin
        mean <= next_target;
      end
    end
  end

  // advance the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
      holdoff_count <= '0;
      veto_timer <= '0;
    end else begin
      if (acquire) begin
        settle_count <= {cfg.settle, 4'd0};
        holdoff_count <= '0;
        veto_timer <= '0;
      end else begin
        if (settling) begin
          settle_count <= settle_count - 1'b1;
        end

        if (tracking && !in_band) begin
          holdoff_count <= cfg.holdoff;
        end else if (tracking && !holdoff_clear) begin
          holdoff_count <= holdoff_count - 1'b1;
        end

        if (tracking && update) begin
          veto_timer <= '0;
        end else if (tracking) begin
          veto_timer <= veto_timer + 1'b1;
        end
      end
    end
  end

  // Leave the error without reset, because the first word of an enabled
  // channel always acquires and nothing reads the error before that.
  always_ff @(posedge clk) begin
    if (update) begin
      error <= next_error_updated;
    end else begin
      error <= next_error_kept;
    end
  end

  // subtract the baseline, or the samples for negative pulses
  logic [11:0]        minuend0;
  logic [11:0]        minuend1;
  logic [11:0]        subtrahend0;
  logic [11:0]        subtrahend1;
  logic signed [12:0] difference0;
  logic signed [12:0] difference1;

  assign minuend0 = cfg.negative_polarity ? word_baseline : s0;
  assign minuend1 = cfg.negative_polarity ? word_baseline : s1;
  assign subtrahend0 = cfg.negative_polarity ? s0 : word_baseline;
  assign subtrahend1 = cfg.negative_polarity ? s1 : word_baseline;
  assign difference0 = $signed({1'b0, minuend0}) - $signed({1'b0, subtrahend0});
  assign difference1 = $signed({1'b0, minuend1}) - $signed({1'b0, subtrahend1});

  // test for a rising threshold crossing
  logic signed [12:0] threshold;
  logic signed [12:0] previous_difference1;
  logic               crossing;

  assign threshold = $signed({1'b0, cfg.threshold});
  assign previous_difference1 = $signed(word_samples[25:13]);
  assign crossing = ((difference0 >= threshold) && (previous_difference1 < threshold))
                 || ((difference1 >= threshold) && (difference0 < threshold));

  // Register the outputs. The baseline is taken from the same word as the
  // settled flag, so one read of both never mixes two words.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      settled <= 1'b0;
      baseline <= '0;
      self_trigger <= 1'b0;
    end else begin
      word_valid <= word_enabled;
      settled <= tracking;
      baseline <= word_baseline;
      self_trigger <= tracking && cfg.self_trigger_enable && crossing;
    end
  end

  always_ff @(posedge clk) begin
    word_samples <= {difference1, difference0};
  end

endmodule
