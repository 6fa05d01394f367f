// Cutter-WDU test runs

  // Common steps

  task automatic wait_words(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_until_word(longint word);
    while (word_now < word)
      @(negedge clk_core);
  endtask

  task automatic start_bench();
    reset_shadow_registers();
    foreach (store_known[i]) begin
      store_known[i] = 1'b0;
      store_ambiguous[i] = 1'b0;
    end
    for (int c = 0; c < CHANNELS; c++)
      foreach (history_word[c][i])
        history_word[c][i] = -1;
    core_reset_fall = 1;
    cfg_reset_fall = 1;
    add_event(1, EVENT_CORE_RESET, 0, model_config[0]);
    repeat (10) @(posedge clk_core);
    @(posedge clk_cfg);
    release_resets(1'b1, 1'b1);
    repeat (8) @(posedge clk_core);
    read_id();
    $display("filter lanes %0d, window time %0d cycles", filter_lanes, 32 * ((256 + filter_lanes - 1) / filter_lanes));
  endtask

  task automatic load_coefficients(int channel, input int kernel [TAPS], input int template_taps [TAPS]);
    for (int j = 0; j < 16; j++) begin
      write_register(store_address(64 * channel + j), {16'(kernel[2 * j + 1]), 16'(kernel[2 * j])});
      write_register(store_address(64 * channel + 16 + j), {16'(template_taps[2 * j + 1]), 16'(template_taps[2 * j])});
    end
  endtask

  function automatic logic [31:0] trigger_value(int threshold, int pretrigger);
    return 32'(threshold) | (32'(pretrigger) << 16);
  endfunction

  function automatic logic [31:0] baseline_value(int mean_shift, int holdoff, int veto_band);
    return 32'(mean_shift) | (32'(holdoff) << 8) | (32'(veto_band) << 16);
  endfunction

  function automatic logic [31:0] timing_value(int settle, int timeout);
    return 32'(settle) | (32'(timeout) << 8);
  endfunction

  function automatic logic [31:0] unfold_value(int threshold, int peak_index, int shift);
    return 32'(threshold) | (32'(peak_index) << 16) | (32'(shift) << 24);
  endfunction

  // Configure a disabled channel, then enable it with the given control bits
  task automatic setup_channel(int channel, int control, logic [31:0] trigger, logic [31:0] baseline,
                               logic [31:0] timing, logic [31:0] unfold_config);
    write_register(channel_address(channel, CH_TRIGGER), trigger);
    write_register(channel_address(channel, CH_BASELINE_CFG), baseline);
    write_register(channel_address(channel, CH_TIMING), timing);
    write_register(channel_address(channel, CH_UNFOLD), unfold_config);
    if (control != 0)
      write_register(channel_address(channel, CH_CONTROL), 32'(control));
  endtask

  task automatic disable_channel(int channel);
    write_register(channel_address(channel, CH_CONTROL), 32'h0);
  endtask

  // Start a new epoch so that header times count from a word the bench knows
  task automatic anchor_time();
    longint word;
    word = word_now + 4;
    schedule_sync(word);
    wait_until_word(word + MODEL_LAG + 2);
  endtask

  task automatic read_status(output logic [31:0] status);
    int response;
    read_register(STATUS, status, response);
    check(response == OKAY, $sformatf("STATUS answers %0d", response));
  endtask

  // Wait until every window has left the hit stream and the core is idle
  task automatic drain(int max_cycles = 40000);
    logic [31:0] status;
    longint start;
    int quiet;
    start = cycle_count;
    hit_ready_mode = READY_HIGH;
    quiet = 0;
    while (quiet < 2) begin
      wait_words(64);
      read_status(status);
      if (status[2:1] == 2'b00 && status[3] && status[19:16] == 4'h0 && !hit_valid && candidates == 0)
        quiet++;
      else
        quiet = 0;
      if (cycle_count - start > max_cycles) begin
        fail($sformatf("the core did not drain in %0d cycles, STATUS %08h", max_cycles, status));
        return;
      end
    end
    wait_words(MODEL_LAG + 4);
  endtask

  // Counters against the bench's own count since the last core reset
  task automatic check_counters();
    logic [31:0] data;
    int response;
    int lost_low;
    int lost_high;
    for (int c = 0; c < CHANNELS; c++) begin
      read_register(channel_address(c, CH_WINDOWS), data, response);
      check(response == OKAY && int'(data) == headers_since_reset[c],
            $sformatf("channel %0d CH_WINDOWS %0d, expected %0d", c, data, headers_since_reset[c]));
      lost_low = triggers_certain[c] - headers_since_reset[c] - discard_allowance[c];
      lost_high = triggers_certain[c] + triggers_uncertain[c] - headers_since_reset[c];
      if (lost_low < 0)
        lost_low = 0;
      read_register(channel_address(c, CH_LOST), data, response);
      check(response == OKAY && int'(data) >= lost_low && int'(data) <= lost_high,
            $sformatf("channel %0d CH_LOST %0d, expected %0d to %0d", c, data, lost_low, lost_high));
      $display("  channel %0d: %0d windows, %0d lost", c, headers_since_reset[c], data);
    end
    read_register(RECORDS, data, response);
    check(response == OKAY && int'(data) == records_since_reset,
          $sformatf("RECORDS %0d, expected %0d", data, records_since_reset));
  endtask

  function automatic void expect_lost(int channel, longint word);
    foreach (triggers[channel][i])
      if (triggers[channel][i].word == word) begin
        triggers[channel][i].expect_lost = 1'b1;
        return;
      end
    fail($sformatf("channel %0d has no trigger at word %0d", channel, word));
  endfunction

  function automatic bit trigger_matched(int channel, longint word);
    foreach (triggers[channel][i])
      if (triggers[channel][i].word == word)
        return triggers[channel][i].matched;
    return 1'b0;
  endfunction

  function automatic int find_window(int channel, longint trigger_word);
    foreach (window_log[i])
      if (window_log[i].channel == channel && window_log[i].trigger_word == trigger_word)
        return i;
    return -1;
  endfunction

  task automatic standard_channels(int control, int settle = 1);
    int kernel [TAPS];
    int template_taps [TAPS];
    kernel = KERNEL;
    template_taps = TEMPLATE;
    for (int c = 0; c < CHANNELS; c++) begin
      load_coefficients(c, kernel, template_taps);
      setup_channel(c, control, trigger_value(100, 32), baseline_value(4, 16, 20), timing_value(settle, 16),
                    unfold_value(256, 4, 12));
    end
  endtask

  // Sustained single-photoelectron workload

  task automatic test_workload();
    longint start;
    longint trigger_word;
    longint last_trigger_cycle;
    int expected;
    int first;
    int last;
    real mean;
    real limit;
    longint interval;
    longint shortest;
    longint longest;

    start_bench();
    hit_ready_mode = READY_HIGH;
    standard_channels(CONTROL_ENABLE | TRIG_IN);
    wait_words(40);
    anchor_time();

    // Trigger every 260 words, with one photoelectron per channel 8 words later
    $display("workload: trig_in every 260 words, one photoelectron per channel and window");
    start = word_now + 40;
    for (int i = 0; i < 84; i++) begin
      trigger_word = start + 260 * i;
      wait_until_word(trigger_word - 60);
      schedule_trig(trigger_word);
      for (int c = 0; c < CHANNELS; c++)
        add_pulse(c, trigger_word + 8, (i + c) % 2, 500 + 60 * c + 15 * (i % 5));
      if (i % 20 == 19)
        $display("  trigger %0d, %0d windows done", i + 1, windows_done);
    end
    wait_until_word(trigger_word + 100);
    last_trigger_cycle = cycle_count;
    drain();

    // Measure from the third window to the last one before the triggers stop
    expected = 32 * ((256 + filter_lanes - 1) / filter_lanes);
    limit = 8192.0 / filter_lanes + 18.0;
    first = 2;
    last = first;
    while (last + 1 < window_log.size() && window_log[last + 1].done_cycle <= last_trigger_cycle)
      last++;
    check(last - first >= 16, $sformatf("only %0d windows measured, 16 needed", last - first + 1));
    shortest = 64'h7FFF_FFFF;
    longest = 0;
    for (int i = first + 1; i <= last; i++) begin
      interval = window_log[i].done_cycle - window_log[i - 1].done_cycle;
      if (interval < shortest)
        shortest = interval;
      if (interval > longest)
        longest = interval;
    end
    foreach (window_log[i])
      check(window_log[i].records == 1, $sformatf("workload window %0d holds %0d photoelectrons, not 1", i,
                                                  window_log[i].records));
    mean = real'(window_log[last].done_cycle - window_log[first].done_cycle) / real'(last - first);
    $display("workload: %0d windows measured, mean %0.1f cycles (shortest %0d, longest %0d), expected %0d, limit %0.1f",
             last - first + 1, mean, shortest, longest, expected, limit);
    $display("FIGURE window_cycles %0d", $rtoi(mean + 0.5));
    check(mean <= limit, $sformatf("mean window time %0.1f cycles exceeds the limit of %0.1f", mean, limit));
    check(mean >= expected - 1.0 && mean <= expected + 1.0,
          $sformatf("mean window time %0.1f cycles, the specification gives %0d", mean, expected));
    check_counters();
  endtask

  // Random start state and traffic for the reset runs

  int polarity [CHANNELS] = '{1, 1, 1, 1};
  bit traffic_on = 1'b0;
  bit store_traffic_on = 1'b0;

  task automatic random_start();
    int kernel [TAPS];
    int template_taps [TAPS];
    int control;
    int settle;
    kernel = KERNEL;
    template_taps = TEMPLATE;
    for (int w = 0; w < 256; w++)
      write_register(store_address(w), random_word());
    for (int c = 0; c < CHANNELS; c++) begin
      load_coefficients(c, kernel, template_taps);
      polarity[c] = c == 3 || random_word() % 4 == 0 ? -1 : 1;
      pedestal[c] = polarity[c] < 0 ? random_range(3000, 3800) : random_range(150, 600);
      control = CONTROL_ENABLE | SELF_TRIGGER | (polarity[c] < 0 ? NEGATIVE : 0);
      if (c == 0 || random_word() % 2 == 0)
        control |= TRIG_IN;
      settle = c == 0 ? 0 : random_range(0, 2);
      setup_channel(c, control, trigger_value(random_range(150, 600), random_range(4, 64)),
                    baseline_value(random_range(2, 6), random_range(4, 32), random_range(10, 40)),
                    timing_value(settle, random_word() % 3 == 0 ? 0 : random_range(4, 16)),
                    CHANNEL_DEFAULT[CH_UNFOLD]);
    end
    $display("random start: pedestals %0d %0d %0d %0d", pedestal[0], pedestal[1], pedestal[2], pedestal[3]);
  endtask

  // Pulses and trig_in at random, with the pedestal left flat near a reset
  task automatic random_traffic(int words);
    longint stop;
    longint word;
    int channel;
    stop = word_now + words;
    traffic_on = 1'b1;
    while (word_now + 60 < stop) begin
      word = word_now + random_range(20, 120);
      channel = random_range(0, CHANNELS - 1);
      add_pulse(channel, word, random_range(0, 1), polarity[channel] * random_range(300, 2500));
      if (random_word() % 4 == 0)
        schedule_trig(word - random_range(0, 20));
      wait_until_word(word);
    end
    wait_until_word(stop);
    traffic_on = 1'b0;
  endtask

  // Store reads and free-word writes in a loop, with the outcome kept per word
  task automatic store_traffic();
    int word;
    logic [31:0] value;
    logic [31:0] data;
    int response;
    while (store_traffic_on) begin
      word = 64 * random_range(0, 3) + random_range(0, 63);
      @(posedge clk_cfg);
      if (random_word() % 2 == 0 && word % 64 >= 32) begin
        value = random_word();
        axi_write_now(store_address(word), value, 4'hF, response);
        resolve_store_write(word, value, response);
      end else begin
        axi_read_now(store_address(word), data, response);
        resolve_store_read(word, data, response);
      end
    end
  endtask

  function automatic void resolve_store_write(int word, logic [31:0] value, int response);
    case (response)
      OKAY: begin
        shadow_store[word] = value;
        store_known[word] = 1'b1;
        store_ambiguous[word] = 1'b0;
      end
      SLVERR: ;
      DROPPED: begin
        store_other[word] = value;
        store_ambiguous[word] = 1'b1;
      end
      default: fail($sformatf("store write of word %0d answers %0d", word, response));
    endcase
  endfunction

  function automatic void resolve_store_read(int word, logic [31:0] data, int response);
    if (response == SLVERR || response == DROPPED)
      return;
    check(response == OKAY, $sformatf("store read of word %0d answers %0d", word, response));
    if (store_ambiguous[word]) begin
      check(data == shadow_store[word] || data == store_other[word],
            $sformatf("store word %0d reads %08h, expected %08h or %08h", word, data, shadow_store[word],
                      store_other[word]));
      shadow_store[word] = data;
      store_ambiguous[word] = 1'b0;
    end else if (store_known[word]) begin
      check(data == shadow_store[word], $sformatf("store word %0d reads %08h, expected %08h", word, data,
                                                  shadow_store[word]));
    end
  endfunction

  task automatic read_back_store();
    logic [31:0] data;
    int response;
    $display("reading back all 256 store words");
    for (int w = 0; w < 256; w++) begin
      read_register(store_address(w), data, response);
      check(response == OKAY, $sformatf("store read of word %0d answers %0d", w, response));
      resolve_store_read(w, data, response);
    end
  endtask

  task automatic read_back_registers();
    for (int c = 0; c < CHANNELS; c++)
      for (int r = 0; r <= CH_UNFOLD; r++)
        expect_register(channel_address(c, r), shadow_channel[c][r]);
  endtask

  // Reset kinds

  localparam int RESET_CORE = 1;
  localparam int RESET_CFG = 2;
  localparam int RESET_BOTH = 3;

  task automatic apply_reset(int kind);
    assert_resets(kind != RESET_CFG, kind != RESET_CORE);
    for (int cycle = 1; cycle <= 8; cycle++) begin
      @(posedge clk_core);
      if (cycle == 4 && kind != RESET_CFG)
        release_resets(1'b1, 1'b0);
      if (cycle == 8 && kind != RESET_CORE)
        release_resets(1'b0, 1'b1);
    end
  endtask

  // Sweep the reset assertion over every clk_core cycle of a store access
  task automatic sweep_store_access(int kind, bit write);
    int word;
    logic [31:0] value;
    logic [31:0] data;
    int response;
    int answers [4];
    answers = '{0, 0, 0, 0};
    for (int k = 0; k < 48; k++) begin
      word = write ? 64 * (k % 4) + 32 + k % 32 : 64 * (k % 4) + k % 32;
      value = random_word();
      @(posedge clk_cfg);
      fork
        begin
          if (write) begin
            axi_write_now(store_address(word), value, 4'hF, response);
            resolve_store_write(word, value, response);
          end else begin
            axi_read_now(store_address(word), data, response);
            resolve_store_read(word, data, response);
          end
        end
        begin
          repeat (k) @(posedge clk_core);
          apply_reset(kind);
        end
      join
      case (response)
        OKAY: answers[0]++;
        SLVERR: answers[1]++;
        DROPPED: answers[2]++;
        default: answers[3]++;
      endcase
      if (kind != RESET_CORE)
        check(response != SLVERR || core_in_reset_now() || kind == RESET_BOTH,
              "a store access answers SLVERR outside a core reset");
      repeat (12) @(posedge clk_core);
    end
    $display("  %s sweep: %0d OKAY, %0d SLVERR, %0d dropped", write ? "write" : "read", answers[0], answers[1],
             answers[2]);
    check(answers[3] == 0, "a swept store access got neither OKAY, SLVERR nor a drop");
  endtask

  // Accesses while a long core reset is in effect
  task automatic check_core_reset_access();
    logic [31:0] data;
    int response;
    $display("accesses during a core reset");
    @(posedge clk_core);
    assert_resets(1'b1, 1'b0);
    repeat (12) @(posedge clk_core);
    read_register(EPOCH, data, response);
    check(response == SLVERR, $sformatf("EPOCH read in a core reset answers %0d", response));
    read_register(TIME_LOW, data, response);
    check(response == SLVERR, $sformatf("TIME_LOW read in a core reset answers %0d", response));
    read_register(RECORDS, data, response);
    check(response == SLVERR, $sformatf("RECORDS read in a core reset answers %0d", response));
    read_register(channel_address(1, CH_LOST), data, response);
    check(response == SLVERR, $sformatf("CH_LOST read in a core reset answers %0d", response));
    read_register(channel_address(2, CH_BASELINE), data, response);
    check(response == SLVERR, $sformatf("CH_BASELINE read in a core reset answers %0d", response));
    read_register(store_address(5), data, response);
    check(response == SLVERR, $sformatf("store read in a core reset answers %0d", response));
    @(posedge clk_cfg);
    axi_write_now(store_address(40), 32'hA5A5_0F0F, 4'hF, response);
    check(response == SLVERR, $sformatf("store write in a core reset answers %0d", response));
    read_register(STATUS, data, response);
    check(response == OKAY && data == 32'h1, $sformatf("STATUS in a core reset reads %08h (answer %0d)", data,
                                                      response));
    read_register(TIME_HIGH, data, response);
    check(response == OKAY, $sformatf("TIME_HIGH read in a core reset answers %0d", response));
    expect_register(channel_address(0, CH_CONTROL), shadow_channel[0][CH_CONTROL]);
    @(posedge clk_core);
    release_resets(1'b1, 1'b0);
  endtask

  // A TIME_LOW read gives the count of one word from eight clk_core edges before its handshake up to its response,
  // or 0 while that word comes before the first word
  function automatic void check_time_read(logic [31:0] low, logic [31:0] high, longint first_word, longint accepted,
                                          longint answered);
    longint count;
    longint lowest;
    longint highest;
    bit found;
    check(high == 32'h0, $sformatf("TIME_HIGH reads %08h after a TIME_LOW read of %08h, expected 0", high, low));
    found = 1'b0;
    lowest = -1;
    highest = -1;
    for (longint word = accepted - 8; word <= answered; word++) begin
      count = word < first_word ? 0 : word - first_word;
      if (lowest < 0)
        lowest = count;
      highest = count;
      if (longint'(low) == count)
        found = 1'b1;
    end
    check(found, $sformatf("TIME_LOW reads %08h with handshake word %0d and response word %0d, expected %0d to %0d",
                           low, accepted, answered, lowest, highest));
  endfunction

  // TIME_LOW reads timed to land from the last cycles of a core reset to the first words after it
  task automatic time_after_core_reset();
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] data;
    int response;
    longint issued;
    longint release_word;
    longint first_word;
    longint edge_now;
    longint release_edge;
    longint handshake;
    longint accepted;
    longint answered;
    int lead;
    int answers;
    int before_zero;
    $display("TIME_LOW reads across the release of a core reset");
    answers = 0;
    before_zero = 0;
    for (int offset = 0; offset < 6; offset++) begin
      @(posedge clk_cfg);
      fork
        begin
          repeat (2) @(posedge clk_cfg);
          assert_resets(1'b1, 1'b0);
          repeat (4) @(posedge clk_core);
          release_word = word_now + 2;
          first_word = word_now + 4;
          release_resets(1'b1, 1'b0);
        end
        begin
          repeat (offset) @(posedge clk_cfg);
          issued = word_now;
          axi_read_now(TIME_LOW, low, response);
        end
      join
      if (response == SLVERR)
        continue;
      check(response == OKAY, $sformatf("TIME_LOW read after a core reset answers %0d", response));
      accepted = read_accept_word;
      answered = read_response_word;
      read_register(TIME_HIGH, high, response);
      check(response == OKAY, $sformatf("TIME_HIGH read after a core reset answers %0d", response));
      $display("  read issued %0d words before the release reads time %0d", release_word - issued,
               longint'($signed({high[15:0], low})));
      answers++;
      if (accepted < first_word)
        before_zero++;
      check_time_read(low, high, first_word, accepted, answered);
      repeat (16) @(posedge clk_core);
    end
    $display("  %0d TIME_LOW reads answered, %0d of them before the first word", answers, before_zero);
    check(answers > 0, "no TIME_LOW read answered after a core reset");

    // Measure the cycles from the start of a read to its handshake
    @(posedge clk_cfg);
    edge_now = word_now + 1;
    axi_read_now(ID, data, response);
    lead = int'(read_accept_word - edge_now);
    wait_words(8);

    // Release a 10-cycle reset in mid-traffic just after edge n and read TIME_LOW with its handshake at n + k
    $display("TIME_LOW reads with handshakes 1 to 7 cycles after a 10-cycle core reset");
    fork
      random_traffic(700);
    join_none
    for (int k = 1; k <= 7; k++) begin
      @(posedge clk_cfg);
      edge_now = word_now + 1;
      release_edge = edge_now + 12 + lead + k % 2;
      handshake = release_edge + k;
      fork
        begin
          while (word_now + 1 < release_edge - 10)
            @(posedge clk_core);
          assert_resets(1'b1, 1'b0);
          repeat (10) @(posedge clk_core);
          first_word = word_now + 4;
          release_resets(1'b1, 1'b0);
        end
        begin
          while (word_now + 1 < handshake - lead)
            @(posedge clk_cfg);
          axi_read_now(TIME_LOW, low, response);
        end
      join
      check(read_accept_word == handshake, $sformatf("TIME_LOW handshake at word %0d, planned for word %0d",
                                                     read_accept_word, handshake));
      check(response == OKAY, $sformatf("TIME_LOW read with handshake at n + %0d answers %0d", k, response));
      accepted = read_accept_word;
      answered = read_response_word;
      read_register(TIME_HIGH, high, response);
      check(response == OKAY, $sformatf("TIME_HIGH read after a core reset answers %0d", response));
      $display("  handshake at n + %0d, first word at n + %0d: TIME_LOW %08h, TIME_HIGH %08h", accepted - release_edge,
               first_word - release_edge, low, high);
      check_time_read(low, high, first_word, accepted, answered);
      wait_words(30);
    end
    wait (traffic_on == 1'b0);
  endtask

  task automatic reset_campaign(int kind);
    string name;
    int response;
    logic [31:0] data;
    longint release_word;
    name = kind == RESET_CORE ? "core" : kind == RESET_CFG ? "configuration" : "core and configuration";

    start_bench();
    axi_ready_mode = READY_RANDOM;
    hit_ready_mode = READY_RANDOM;
    random_start();
    wait_words(100);
    anchor_time();

    // Reset in mid-traffic, with store accesses running
    for (int round = 0; round < 3; round++) begin
      $display("round %0d: %s reset in mid-traffic", round, name);
      store_traffic_on = 1'b1;
      fork
        store_traffic();
      join_none
      random_traffic(random_range(1500, 2500));
      wait_words(40);
      @(posedge clk_core);
      release_word = word_now + 2 + 4;

      // Open a window in the first words after the reset ends
      if (kind == RESET_CORE)
        for (int i = 0; i < 6; i++)
          schedule_trig(release_word + 2 * i);
      apply_reset(kind);
      store_traffic_on = 1'b0;

      // An access in the first cycle after the reset ends
      @(posedge clk_cfg);
      axi_read_now(kind == RESET_CORE ? store_address(3) : channel_address(1, CH_TRIGGER), data, response);
      if (kind == RESET_CORE) begin
        resolve_store_read(3, data, response);
        check(response == OKAY || response == SLVERR, $sformatf("first store read answers %0d", response));
      end else begin
        check(response == OKAY && data == CHANNEL_DEFAULT[CH_TRIGGER],
              $sformatf("first read after the reset gives %08h (answer %0d)", data, response));
      end
      wait (store_traffic_on == 1'b0);
      hit_ready_mode = READY_RANDOM;
      wait_words(200);
      anchor_time();

      // Configuration reset leaves every channel disabled
      if (kind != RESET_CORE) begin
        read_back_registers();
        drain();
        random_start();
        wait_words(100);
      end
      random_traffic(1000);
      drain();
      if (kind == RESET_CORE)
        check_counters();
    end

    // Sweep the assertion point over a store write and a store read
    $display("sweeping the %s reset over store accesses", name);
    sweep_store_access(kind, 1'b1);
    sweep_store_access(kind, 1'b0);
    if (kind == RESET_CORE) begin
      check_core_reset_access();
      time_after_core_reset();
    end
    read_back_store();
    if (kind == RESET_CORE)
      read_back_registers();
    else
      for (int c = 0; c < CHANNELS; c++)
        for (int r = 0; r <= CH_UNFOLD; r++)
          expect_register(channel_address(c, r), CHANNEL_DEFAULT[r]);

    // Traffic after the last reset
    if (kind != RESET_CORE)
      random_start();
    wait_words(200);
    anchor_time();
    random_traffic(1500);
    drain();
    check_counters();
  endtask

  task automatic test_resets();
    watchdog_cycles = 150000;
    reset_campaign(test_name == "reset_core" ? RESET_CORE : test_name == "reset_cfg" ? RESET_CFG : RESET_BOTH);
  endtask

  // Photoelectron trains

  // Place count photoelectrons from sample first_sample, spacing samples apart
  task automatic add_train(int channel, longint first_sample, int count, int spacing, int low, int high);
    for (int i = 0; i < count; i++) begin
      longint sample;
      sample = first_sample + spacing * i;
      add_pulse(channel, sample / 2, int'(sample % 2), random_range(low, high));
    end
  endtask

  // Hit-stream back-pressure

  task automatic test_backpressure();
    longint word;
    logic [31:0] status;
    int level;
    int counts [12];
    counts = '{24, 24, 24, 24, 24, 24, 24, 24, 24, 5, 24, 24};

    watchdog_cycles = 120000;
    start_bench();
    standard_channels(0);
    for (int c = 0; c < CHANNELS; c++)
      setup_channel(c, CONTROL_ENABLE | SELF_TRIGGER, trigger_value(3000, 4), baseline_value(4, 16, 20),
                    timing_value(1, 0), unfold_value(256, 4, 12));
    wait_words(40);
    anchor_time();
    hit_ready_mode = READY_LOW;

    // One self-triggered train every 1100 words, channels in turn, so that no ring stalls yet
    $display("backpressure: 12 windows with hit_ready low");
    for (int i = 0; i < 12; i++) begin
      word = word_now + 1100;
      add_pulse(i % 4, word, 0, 3500);
      add_train(i % 4, 2 * word + 10, counts[i] - 1, 10, 400, 1500);
      wait_until_word(word + 10);
    end

    // Wait until the FIFO level stops rising, then check that it stays there
    level = -1;
    for (int poll = 0; poll < 40; poll++) begin
      wait_words(1500);
      read_status(status);
      if (int'(status[12:4]) == level)
        break;
      level = int'(status[12:4]);
    end
    $display("  hit FIFO level %0d, STATUS %08h", level, status);
    check(level >= 231, $sformatf("the hit FIFO holds only %0d records with hit_ready low", level));

    // Triggers while everything is full must be lost
    $display("  triggers with the FIFO, queue and rings full");
    for (int i = 0; i < 16; i++) begin
      word = word_now + 150;
      add_pulse(i % 4, word, 1, 3500);
      wait_until_word(word + 10);
    end
    read_status(status);
    check(int'(status[12:4]) == level, $sformatf("FIFO level moved from %0d to %0d with hit_ready low", level,
                                                  status[12:4]));
    check(windows_done == 0, "records left the FIFO with hit_ready low");

    // Resume with random hit_ready, then drain
    $display("  hit_ready toggling");
    hit_ready_mode = READY_RANDOM;
    wait_words(4000);
    drain(60000);
    check_counters();
    for (int i = 0; i < 9; i++)
      check(i < window_log.size() && window_log[i].records == counts[i],
            $sformatf("backpressure window %0d should hold %0d records", i, counts[i]));
  endtask

  // Ring locks and stalls

  task automatic test_rings();
    longint first_trigger;
    longint word;
    longint accepted;
    int index;
    int shortened_after_stall;
    int queued_windows;
    int flood;

    watchdog_cycles = 400000;
    start_bench();
    standard_channels(0);
    for (int c = 1; c < CHANNELS; c++)
      setup_channel(c, CONTROL_ENABLE | SELF_TRIGGER | (c == 2 ? TRIG_IN : 0), trigger_value(300, 32),
                    baseline_value(4, 16, 20), timing_value(1, 0), unfold_value(256, 4, 12));
    setup_channel(0, 0, trigger_value(300, 32), baseline_value(4, 16, 20), timing_value(0, 0),
                  unfold_value(256, 4, 12));
    wait_words(40);
    anchor_time();
    hit_ready_mode = READY_HIGH;

    // trig_in right after enable with settle 0
    $display("rings: trig_in right after enable");
    write_register(channel_address(0, CH_CONTROL), CONTROL_ENABLE | TRIG_IN);
    accepted = write_accept_word;
    word = word_now + 3;
    schedule_trig(word);
    add_pulse(0, word + 6, 0, 800);
    wait_until_word(word + 400);
    drain();
    index = find_window(0, word);
    check(index >= 0, "no window for trig_in right after enable");
    if (index >= 0) begin
      check(window_log[index].shortened, "the window after enable is not shortened");
      check(window_log[index].first_word >= accepted && window_log[index].first_word <= write_response_word + 3,
            $sformatf("the window after enable starts at word %0d, the enable was taken at %0d to %0d",
                      window_log[index].first_word, accepted, write_response_word + 3));
    end
    disable_channel(0);

    // Two windows of one channel that both start at the enable complete in the same word, trig_in first.
    // Every channel is tried, since each keeps its own record of which window is older.
    for (int c = 0; c < CHANNELS; c++) begin
      $display("rings: trig_in and a self-trigger right after enable on channel %0d", c);
      disable_channel(c);
      setup_channel(c, CONTROL_ENABLE | SELF_TRIGGER | TRIG_IN, trigger_value(300, 32), baseline_value(4, 16, 20),
                    timing_value(0, 0), unfold_value(256, 4, 12));
      word = word_now + 3;
      schedule_trig(word);
      add_pulse(c, word + 4, 0, 800);
      wait_until_word(word + 400);
      drain();
      index = find_window(c, word);
      check(index >= 0 && find_window(c, word + 4) == index + 1,
            $sformatf("the two windows of channel %0d that start at the enable did not come out trig_in first", c));
      disable_channel(c);

      // Restore the channel's setting for the parts below
      if (c > 0)
        setup_channel(c, CONTROL_ENABLE | SELF_TRIGGER | (c == 2 ? TRIG_IN : 0), trigger_value(300, 32),
                      baseline_value(4, 16, 20), timing_value(1, 0), unfold_value(256, 4, 12));
    end
    wait_words(40);

    // A trigger 120 words after a window on the same channel
    $display("rings: trigger 120 words after a window");
    first_trigger = word_now + 60;
    add_pulse(1, first_trigger, 0, 1200);
    add_pulse(1, first_trigger + 120, 0, 900);
    add_pulse(1, first_trigger + 160, 0, 700);
    wait_until_word(first_trigger + 400);
    drain();
    check(find_window(1, first_trigger) >= 0 && find_window(1, first_trigger + 120) >= 0,
          "the trigger 120 words after a window did not open its own window");

    // Lock both ranges of channel 2 while channels 1 and 3 keep the filter busy
    $display("rings: all ranges of channel 2 locked, triggers arriving");
    first_trigger = word_now + 100;
    add_pulse(1, first_trigger - 40, 0, 1500);
    add_pulse(2, first_trigger, 0, 1200);
    add_pulse(2, first_trigger + 128, 0, 1000);
    for (int i = 1; i <= 12; i++)
      add_pulse(2, first_trigger + 128 + 60 * i, i % 2, 600 + 40 * i);

    // A window on channel 3 whose remaining words would reach another locked window
    add_pulse(3, first_trigger + 20, 0, 1300);
    add_pulse(3, first_trigger + 160, 0, 1100);
    wait_until_word(first_trigger + 200 + MODEL_LAG);
    expect_lost(3, first_trigger + 160);

    // trig_in edges every other word on channel 2 across the end of the stall
    $display("rings: trig_in every other word across the end of the stall");
    word = first_trigger + 300;
    for (int i = 0; i < 1800; i++) begin
      schedule_trig(word + 2 * i);
      if (i % 100 == 0)
        wait_until_word(word + 2 * i - 50);
    end
    wait_until_word(word + 3700);
    drain();
    check(find_window(2, first_trigger) >= 0 && find_window(2, first_trigger + 128) >= 0,
          "channel 2 did not lock both ranges");
    check(!trigger_matched(3, first_trigger + 160), "the trigger that would reach a locked window was accepted");
    shortened_after_stall = 0;
    foreach (window_log[i])
      if (window_log[i].channel == 2 && window_log[i].shortened && window_log[i].source_trig_in)
        shortened_after_stall++;
    $display("  %0d shortened windows after stalls on channel 2", shortened_after_stall);
    check(shortened_after_stall > 0, "no window opened right after a stall");

    // Each of channels 3, 2 and 1 in turn queues two windows and then stays idle, while the other three
    // channels keep the queue full. A channel's windows must never come back, however often the queue
    // turns over behind them, so the flood lasts 8 windows longer for each lower channel.
    for (int idle = 3; idle >= 1; idle--) begin
      $display("rings: channel %0d idle while the other channels fill the queue", idle);
      for (int c = 0; c < CHANNELS; c++) begin
        disable_channel(c);
        setup_channel(c, CONTROL_ENABLE | (c == idle ? SELF_TRIGGER : TRIG_IN), trigger_value(300, 32),
                      baseline_value(4, 16, 20), timing_value(1, 0), unfold_value(256, 4, 12));
      end
      wait_words(60);
      first_trigger = word_now + 20;
      add_pulse(idle, first_trigger, 0, 900);
      add_pulse(idle, first_trigger + 60, 0, 800);
      word = first_trigger + 100;
      flood = 10 * (8 * (4 - idle) + 3);
      for (int i = 0; i < flood; i++) begin
        wait_until_word(word + 100 * i - 20);
        schedule_trig(word + 100 * i);
        if (i % 3 == 0)
          add_pulse((idle + 1 + i / 3 % 3) % CHANNELS, word + 100 * i + 40, i % 2, 500 + 5 * (i % 64));
      end
      wait_until_word(word + 100 * flood + 200);
      drain();
      queued_windows = 0;
      foreach (window_log[i])
        if (window_log[i].channel != idle && window_log[i].first_word > first_trigger)
          queued_windows++;
      $display("  %0d windows of the other channels behind the two channel %0d windows", queued_windows, idle);
      check(find_window(idle, first_trigger) >= 0 && find_window(idle, first_trigger + 60) >= 0,
            $sformatf("channel %0d did not queue both its windows", idle));
      check(queued_windows >= flood / 10 - 1, $sformatf("only %0d windows followed the channel %0d windows",
                                                        queued_windows, idle));
    end
    pass_end_windows();
    check_counters();
  endtask

  // Windows that complete as the filter ends a pass

  localparam int PAIR_CHANNEL = 3;
  localparam int REFERENCE_CHANNEL = 0;

  // A reference window completes distance words after a window of the pair channel, with the filter idle before.
  // The lead is the older header's word minus the newer window's last word.
  task automatic pass_end_reference(int distance, output longint interval, output longint lead);
    longint trigger_word;
    int older;
    int newer;
    @(posedge clk_cfg);
    trigger_word = word_now + 150;
    add_pulse(PAIR_CHANNEL, trigger_word, 0, 800);
    add_pulse(REFERENCE_CHANNEL, trigger_word + distance, 0, 800);
    wait_until_word(trigger_word + distance + 200);
    drain();
    older = find_window(PAIR_CHANNEL, trigger_word);
    newer = find_window(REFERENCE_CHANNEL, trigger_word + distance);
    interval = -1;
    lead = 0;
    check(older >= 0 && newer >= 0, $sformatf("reference windows %0d words apart did not both come out", distance));
    if (older < 0 || newer < 0)
      return;
    interval = window_log[newer].header_cycle - window_log[older].header_cycle;
    lead = window_log[older].header_cycle - (window_log[newer].first_word + WINDOW_WORDS - 1);
  endtask

  // Two windows of the pair channel. The older one ends offset words after a disable is issued, and the newer
  // one starts at the enable issued gap words after the disable. The newer one fits into the ring only when no
  // word is written between them, and then completes while the older one is still locked. With leading set,
  // a third window opens 60 words before the older one and is released before the newer one arrives.
  task automatic pass_end_pair(int offset, int gap, bit leading, output int older, output int newer,
                               output longint interval, output longint lead);
    longint issue;
    longint trigger_word;
    longint newer_trigger;
    @(posedge clk_cfg);
    issue = word_now + 200;
    trigger_word = issue + offset - (WINDOW_WORDS - 1 - 32);
    if (leading)
      add_pulse(PAIR_CHANNEL, trigger_word - 60, 0, 800);
    add_pulse(PAIR_CHANNEL, trigger_word, 0, 800);
    wait_until_word(issue);
    write_register(channel_address(PAIR_CHANNEL, CH_CONTROL), 32'h0);
    wait_until_word(issue + gap);
    write_register(channel_address(PAIR_CHANNEL, CH_CONTROL), CONTROL_ENABLE | SELF_TRIGGER);
    newer_trigger = word_now + 8;
    add_pulse(PAIR_CHANNEL, newer_trigger, 0, 800);
    wait_until_word(newer_trigger + 300);
    drain();
    older = find_window(PAIR_CHANNEL, trigger_word);
    newer = find_window(PAIR_CHANNEL, newer_trigger);
    interval = -1;
    lead = 0;
    if (older >= 0 && newer >= 0) begin
      interval = window_log[newer].header_cycle - window_log[older].header_cycle;
      lead = window_log[older].header_cycle - (window_log[newer].first_word + WINDOW_WORDS - 1);
    end
  endtask

  // Newer windows of the pair channel around the reference's smallest lead, which must follow the older header
  // by one pass exactly when their lead is no smaller
  task automatic pass_end_newer(int offset, int gap, bit leading, longint reference_lead, longint pass,
                                inout int exact);
    int older;
    int newer;
    longint interval;
    longint lead;
    for (int step = -1; step <= 1; step++) begin
      pass_end_pair(offset, gap + step, leading, older, newer, interval, lead);
      check(older >= 0 && newer >= 0, "a newer window of the pair channel was lost at the end of the filter pass");
      if (older < 0 || newer < 0)
        continue;
      $display("  newer window%s completing %0d words before the older header: interval %0d cycles",
               leading ? " behind a third one" : "", lead, interval);
      if (lead >= reference_lead)
        check(interval == pass, $sformatf("a newer window of channel %0d completed %0d words before the older header, no later than the reference window, but started after an idle filter (interval %0d cycles)",
                                          PAIR_CHANNEL, lead, interval));
      else
        check(interval > pass, $sformatf("a newer window of channel %0d completed %0d words before the older header, later than the reference window, but started with no idle cycle",
                                         PAIR_CHANNEL, lead));
      if (lead == reference_lead)
        exact++;
    end
  endtask

  // The filter starts a queued window with no idle cycle, and a window joins the queue when its last word is
  // written, whatever its channel. A reference window of another channel finds the smallest lead over the older
  // window's header that still follows it by exactly one filter pass, and the newer window of the pair channel
  // must behave the same.
  task automatic pass_end_phase(output int exact);
    int low;
    int high;
    int middle;
    int older;
    int newer;
    int offset;
    longint pass;
    longint interval;
    longint lead;
    longint reference_lead;
    longint probe_lead;
    bit seen_queued;
    bit seen_late;

    pass = 32 * ((256 + filter_lanes - 1) / filter_lanes);
    exact = 0;

    // Reference window
    low = 960;
    high = 1088;
    reference_lead = 0;
    seen_queued = 1'b0;
    seen_late = 1'b0;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      pass_end_reference(middle, interval, lead);
      if (interval == pass) begin
        low = middle;
        reference_lead = lead;
        seen_queued = 1'b1;
      end else begin
        high = middle;
        seen_late = 1'b1;
      end
    end
    $display("  reference: a window completing %0d words or more before the older header follows it by %0d cycles",
             reference_lead, pass);
    check(seen_queued && seen_late, "the reference windows never crossed the end of the filter pass");

    // Largest offset at which the older window completes before the disable acts
    low = 0;
    high = 24;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      pass_end_pair(middle, 40, 1'b0, older, newer, interval, lead);
      if (older >= 0)
        low = middle;
      else
        high = middle;
    end
    offset = low;
    pass_end_pair(offset, 40, 1'b0, older, newer, interval, probe_lead);
    check(older >= 0 && newer >= 0, $sformatf("no disable offset lets both windows of channel %0d through (offset %0d)",
                                              PAIR_CHANNEL, offset));
    if (older < 0 || newer < 0)
      return;
    pass_end_newer(offset, 40 + int'(probe_lead - reference_lead), 1'b0, reference_lead, pass, exact);

    // The same behind a third window, which leaves the older window in the queue's other order of slots
    pass_end_pair(offset, 1000, 1'b1, older, newer, interval, probe_lead);
    check(older >= 0 && newer >= 0, "the windows behind a third one did not both come out");
    if (older < 0 || newer < 0)
      return;
    pass_end_newer(offset, 1000 + int'(probe_lead - reference_lead), 1'b1, reference_lead, pass, exact);
  endtask

  task automatic pass_end_windows();
    int exact;
    int total;
    $display("rings: newer windows completing as the filter ends a pass");
    for (int c = 0; c < CHANNELS; c++)
      disable_channel(c);
    total = 0;
    for (int phase = 0; phase < 2; phase++) begin
      if (phase > 0) begin
        $display("rings: core reset released one clk_core cycle after a clk_cfg edge");
        @(posedge clk_cfg);
        @(posedge clk_core);
        assert_resets(1'b1, 1'b0);
        repeat (4) @(posedge clk_core);
        release_resets(1'b1, 1'b0);
        wait_words(40);
      end
      setup_channel(REFERENCE_CHANNEL, CONTROL_ENABLE | SELF_TRIGGER, trigger_value(300, 32),
                    baseline_value(4, 16, 20), timing_value(0, 0), unfold_value(256, 4, 12));
      setup_channel(PAIR_CHANNEL, CONTROL_ENABLE | SELF_TRIGGER, trigger_value(300, 32), baseline_value(4, 16, 20),
                    timing_value(0, 0), unfold_value(256, 4, 12));
      wait_words(40);
      anchor_time();
      pass_end_phase(exact);
      total += exact;
      disable_channel(REFERENCE_CHANNEL);
      disable_channel(PAIR_CHANNEL);
    end
    check(total > 0, "no newer window completed with exactly the reference's smallest lead");
  endtask

  // Unfolder edge cases

  // Drain after every window, since a locked window stalls its ring 256 words after its first word
  task automatic wait_for_window(longint trigger_word);
    wait_until_word(trigger_word + 180);
    drain();
  endtask

  task automatic test_unfolder();
    longint word;
    longint first;
    int index;
    int kernel [TAPS];
    int template_taps [TAPS];

    watchdog_cycles = 80000;
    start_bench();
    standard_channels(0);
    setup_channel(0, CONTROL_ENABLE | TRIG_IN, trigger_value(100, 32), baseline_value(4, 16, 20), timing_value(1, 0),
                  unfold_value(256, 4, 12));
    pedestal[1] = 2000;
    setup_channel(1, CONTROL_ENABLE | TRIG_IN, trigger_value(100, 32), baseline_value(4, 16, 20), timing_value(1, 0),
                  unfold_value(256, 4, 7));
    wait_words(60);
    anchor_time();

    // Peaks at samples 0 and 255
    $display("unfolder: peaks at samples 0 and 255");
    word = word_now + 100;
    first = word - 32;
    schedule_trig(word);
    add_pulse(0, first - 1, 1, 2000);
    add_pulse(0, first + 127, 0, 1500);
    wait_for_window(word);

    // Exactly 24 photoelectrons, then 30
    $display("unfolder: 24 and 30 photoelectrons");
    word = word_now + 100;
    schedule_trig(word);
    add_train(0, 2 * (word - 32) + 5, 24, 10, 400, 1500);
    wait_for_window(word);
    word = word_now + 100;
    schedule_trig(word);
    add_train(0, 2 * (word - 32) + 2, 30, 8, 400, 1500);
    wait_for_window(word);

    // Pile-up, two photoelectrons 2 samples apart
    $display("unfolder: pile-up");
    word = word_now + 100;
    schedule_trig(word);
    add_pulse(0, word + 20, 0, 900);
    add_pulse(0, word + 21, 0, 600);
    wait_for_window(word);

    // Saturated subtraction, with channel 1 shifting by 7 so that a dip behind a large pulse clamps
    $display("unfolder: saturated subtraction");
    word = word_now + 100;
    schedule_trig(word);
    add_pulse(1, word + 20, 0, 1200);
    add_pulse(1, word + 20, 1, -1900);
    wait_for_window(word);
    drain();

    index = -1;
    foreach (window_log[i])
      if (window_log[i].channel == 0 && window_log[i].first_index >= 0)
        if (index < 0)
          index = i;
    check(index >= 0 && window_log[index].clipped, "no window with a clipped record");
    begin
      bit seen_first;
      bit seen_last;
      bit seen_24;
      bit seen_limit;
      bit seen_saturated;
      seen_first = 1'b0;
      seen_last = 1'b0;
      seen_24 = 1'b0;
      seen_limit = 1'b0;
      seen_saturated = 1'b0;
      foreach (window_log[i]) begin
        if (window_log[i].first_index == 0 || window_log[i].last_index == 0)
          seen_first = 1'b1;
        if (window_log[i].first_index == 255 || window_log[i].last_index == 255)
          seen_last = 1'b1;
        if (window_log[i].records == 24 && !window_log[i].limit)
          seen_24 = 1'b1;
        if (window_log[i].records == 24 && window_log[i].limit)
          seen_limit = 1'b1;
        if (window_log[i].saturated)
          seen_saturated = 1'b1;
      end
      check(seen_first, "no record at sample 0");
      check(seen_last, "no record at sample 255");
      check(seen_24, "no window with exactly 24 photoelectrons and the limit flag clear");
      check(seen_limit, "no window ending with the limit flag");
      check(seen_saturated, "no record with the saturated flag");
    end
    near_tie_windows();
    disable_channel(0);
    disable_channel(1);
    exact_filter_windows();
    check_counters();
  endtask

  // Largest deconvolved value of each segment for two pulses on a flat baseline, with the kernel of channel 0
  function automatic void segment_peaks(int first_start, int first_amplitude, int second_start,
                                        int second_amplitude, output int y [WINDOW_SAMPLES],
                                        output int peaks [32]);
    int x [WINDOW_SAMPLES];
    int kernel [TAPS];
    x = '{default: 0};
    for (int i = 0; i < PULSE_SAMPLES; i++) begin
      if (first_start + i < WINDOW_SAMPLES)
        x[first_start + i] += pulse_value(first_amplitude, PULSE_SHAPE[i]);
      if (second_start + i < WINDOW_SAMPLES)
        x[second_start + i] += pulse_value(second_amplitude, PULSE_SHAPE[i]);
    end
    kernel = KERNEL;
    deconvolve(x, kernel, 12, y);
    for (int s = 0; s < 32; s++) begin
      peaks[s] = y[8 * s];
      for (int n = 1; n < 8; n++)
        if (y[8 * s + n] > peaks[s])
          peaks[s] = y[8 * s + n];
    end
  endfunction

  // One photoelectron peaks in segment 29 at a multiple of 4 and a second one in segment 30 or 31 peaks 0 to 2
  // codes higher. The argmax of the last group of four segments alone then decides which one is found first,
  // and an error in the low two bits of that comparison swaps them.
  task automatic near_tie_windows();
    int later_segments [3];
    int margins [3];
    int y [WINDOW_SAMPLES];
    int peaks [32];
    int first_amplitude;
    int second_amplitude;
    int first_start;
    int second_start;
    int expected;
    int index;
    bit found;
    longint word;

    later_segments = '{30, 31, 30};
    margins = '{1, 2, 0};
    first_start = 8 * 29 + 1;
    for (int n = 0; n < 3; n++) begin
      second_start = 8 * later_segments[n] + 1;

      // Search the amplitudes
      found = 1'b0;
      for (int a = 1000; a < 1200 && !found; a++)
        for (int b = a - 40; b <= a + 40 && !found; b++) begin
          segment_peaks(first_start, a, second_start, b, y, peaks);
          if (peaks[29] % 4 != 0 || peaks[later_segments[n]] != peaks[29] + margins[n])
            continue;
          found = 1'b1;
          for (int s = 0; s < 32; s++)
            if (s != 29 && s != later_segments[n] && peaks[s] >= peaks[29])
              found = 1'b0;
          first_amplitude = a;
          second_amplitude = b;
        end
      check(found, $sformatf("no amplitudes give peaks %0d apart in segments 29 and %0d", margins[n],
                             later_segments[n]));
      if (!found)
        continue;
      segment_peaks(first_start, first_amplitude, second_start, second_amplitude, y, peaks);
      expected = 0;
      foreach (y[i])
        if (y[i] > y[expected])
          expected = i;
      $display("unfolder: near-tie in segments 29 and %0d, pulses of %0d and %0d codes, peaks %0d and %0d",
               later_segments[n], first_amplitude, second_amplitude, peaks[29], peaks[later_segments[n]]);

      // Place both pulses, then check which one came first
      word = word_now + 100;
      schedule_trig(word);
      add_pulse(0, word - 32 + first_start / 2, first_start % 2, first_amplitude);
      add_pulse(0, word - 32 + second_start / 2, second_start % 2, second_amplitude);
      wait_for_window(word);
      index = find_window(0, word);
      check(index >= 0 && window_log[index].first_index == expected,
            $sformatf("the near-tie window in segments 29 and %0d does not start at sample %0d",
                      later_segments[n], expected));
    end
  endtask

  // A kernel of one tap h[k] = +-2^S passes every sample through exactly, and a template of one tap at D = 0
  // clears only the peak, so the records read out the largest filter outputs one by one.
  task automatic exact_filter_windows();
    int kernel [TAPS];
    int template_taps [TAPS];
    int channels [5];
    int tap_positions [5];
    int shifts [5];
    int signs [5];
    int probes;
    int offset;
    int index;
    longint word;
    longint sample;

    channels = '{2, 3, 2, 3, 2};
    tap_positions = '{0, 0, 13, 30, 31};
    shifts = '{12, 0, 5, 14, 8};
    signs = '{1, -1, 1, -1, 1};
    template_taps = '{default: 0};
    template_taps[0] = 32767;
    for (int n = 0; n < 5; n++) begin
      int c;
      c = channels[n];
      $display("unfolder: exact filter, channel %0d, h[%0d] = %0d, S = %0d", c, tap_positions[n],
               signs[n] * (1 << shifts[n]), shifts[n]);
      kernel = '{default: 0};
      kernel[tap_positions[n]] = signs[n] * (1 << shifts[n]);
      load_coefficients(c, kernel, template_taps);
      pedestal[c] = signs[n] > 0 ? 1000 : 3000;
      setup_channel(c, CONTROL_ENABLE | TRIG_IN, trigger_value(100, 32), baseline_value(4, 16, 20),
                    timing_value(1, 0), unfold_value(1, 0, shifts[n]));
      wait_words(60);

      // Place 20 probes on both sample parities, each outside the veto band so the baseline holds
      word = word_now + 60;
      probes = 0;
      while (probes < 20) begin
        sample = 2 * (word - 32) + random_range(0, 200);
        if (sample_offset[c].exists(sample))
          continue;
        offset = signs[n] > 0 ? random_range(100, 3095) : -random_range(100, 3000);
        sample_offset[c][sample] = offset;
        probes++;
      end
      schedule_trig(word);
      wait_for_window(word);
      index = find_window(c, word);
      check(index >= 0 && window_log[index].records == 20,
            $sformatf("channel %0d: the exact filter window does not read out its 20 probes", c));
      sample_offset[c].delete();
      disable_channel(c);
      wait_words(20);
    end
  endtask

  // Registers and the coefficient store

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    int response;
    int responses [2];
    logic [11:0] address;
    logic [11:0] unmapped [6];
    longint word;

    watchdog_cycles = 150000;
    start_bench();
    axi_ready_mode = READY_RANDOM;

    // Defaults
    $display("registers: defaults");
    expect_register(STATUS, 32'h0000_0008);
    expect_register(EPOCH, 32'h0);
    expect_register(TIME_HIGH, 32'h0);
    expect_register(RECORDS, 32'h0);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int r = 0; r <= CH_UNFOLD; r++)
        expect_register(channel_address(c, r), CHANNEL_DEFAULT[r]);
      expect_register(channel_address(c, CH_WINDOWS), 32'h0);
      expect_register(channel_address(c, CH_LOST), 32'h0);
    end

    // Byte strobes and reserved bits
    $display("registers: strobes and reserved bits");
    for (int strobe = 0; strobe < 16; strobe++)
      for (int r = 0; r <= CH_UNFOLD; r++) begin
        address = channel_address(strobe % 4, r);
        write_register(address, random_word(), 4'(strobe));
        expect_register(address, shadow_channel[strobe % 4][r]);
      end

    for (int c = 0; c < CHANNELS; c++)
      disable_channel(c);

    // Read-only registers ignore writes
    $display("registers: read-only and unmapped addresses");
    read_register(ID, data, response);
    write_register(ID, ~data);
    expect_register(ID, data);
    write_register(STATUS, 32'hFFFF_FFFF);
    expect_register(STATUS, 32'h0000_0008);
    write_register(TIME_HIGH, 32'hFFFF_FFFF);
    expect_register(TIME_HIGH, 32'h0);
    write_register(RECORDS, 32'h1234);
    expect_register(RECORDS, 32'h0);
    write_register(channel_address(2, CH_WINDOWS), 32'h55);
    expect_register(channel_address(2, CH_WINDOWS), 32'h0);
    write_register(channel_address(3, CH_LOST), 32'h55);
    expect_register(channel_address(3, CH_LOST), 32'h0);

    // DECERR, reading 0
    unmapped = '{12'h018, 12'h0FC, 12'h180, 12'h3FC, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'h0);
    end

    // Store words and partial strobes
    $display("registers: store words and partial strobes");
    for (int w = 0; w < 256; w++)
      write_register(store_address(w), random_word());
    for (int w = 0; w < 256; w += 7)
      expect_register(store_address(w), shadow_store[w]);
    for (int strobe = 0; strobe < 15; strobe++) begin
      write_register(store_address(17 * strobe + 3), random_word(), 4'(strobe));
      expect_register(store_address(17 * strobe + 3), shadow_store[17 * strobe + 3]);
    end

    // Coefficient writes to a running channel
    $display("registers: coefficient writes to an enabled channel");
    standard_channels(CONTROL_ENABLE | TRIG_IN);
    write_register(store_address(5), 32'h1357_9BDF);
    expect_register(store_address(5), shadow_store[5]);
    write_register(store_address(64 + 20), 32'h1357_9BDF);
    expect_register(store_address(64 + 20), shadow_store[64 + 20]);
    write_register(store_address(64 + 40), 32'h2468_ACE0);
    expect_register(store_address(64 + 40), 32'h2468_ACE0);
    wait_words(40);
    anchor_time();

    // Store reads while the filter runs, after core resets released at both clk_cfg phases
    for (int phase = 0; phase < 3; phase++) begin
      if (phase > 0) begin
        $display("registers: core reset released at clk_cfg phase %0d", phase - 1);
        @(posedge clk_cfg);
        if (phase == 2)
          @(posedge clk_core);
        assert_resets(1'b1, 1'b0);
        repeat (4) @(posedge clk_core);
        release_resets(1'b1, 1'b0);
        wait_words(40);
        anchor_time();
      end
      $display("registers: store reads during filtering");
      word = word_now + 20;
      schedule_trig(word);
      for (int c = 0; c < CHANNELS; c++)
        add_pulse(c, word + 10, c % 2, 700);
      wait_until_word(word + 110);
      for (int i = 0; i < 40; i++) begin
        int w;
        w = 64 * (i % 4) + (i * 5) % 32;
        read_register(store_address(w), data, response);
        check(response == OKAY && data == shadow_store[w],
              $sformatf("store word %0d reads %08h (answer %0d) during filtering, expected %08h", w, data, response,
                        shadow_store[w]));
        check(read_latency <= 80, $sformatf("store read took %0d clk_core cycles", read_latency));
      end
      read_status(data);
      check(data[1], "the filter is not busy during the store reads");
      drain();
    end

    // A kernel write while a complete window of a disabled channel is in flight
    $display("registers: kernel write with a window in flight");
    word = word_now + 20;
    schedule_trig(word);
    for (int c = 0; c < CHANNELS; c++)
      add_pulse(c, word + 10, 0, 700);
    wait_until_word(word + 100);
    write_register(channel_address(3, CH_CONTROL), 32'h0);
    @(posedge clk_cfg);
    axi_write_now(store_address(64 * 3 + 2), 32'h0BAD_0BAD, 4'hF, response);
    check(response == SLVERR, $sformatf("kernel write with a window in flight answers %0d", response));
    drain();
    expect_register(store_address(64 * 3 + 2), shadow_store[64 * 3 + 2]);
    write_register(store_address(64 * 3 + 2), shadow_store[64 * 3 + 2]);

    // A read waiting with a write to the same address sees the new value
    $display("registers: write and read on one address");
    axi_ready_mode = READY_HIGH;
    for (int i = 0; i < 4; i++) begin
      address = i % 2 == 0 ? store_address(64 + 33 + i) : channel_address(3, CH_TRIGGER);
      value = random_word();
      @(posedge clk_cfg);
      fork
        axi_write_now(address, value, 4'hF, responses[0]);
        axi_read_now(address, data, responses[1]);
      join
      check(responses[0] == OKAY && responses[1] == OKAY, "write and read on one address do not both answer OKAY");
      shadow_write(address, value, 4'hF);
      check(data == (i % 2 == 0 ? value : shadow_channel[3][CH_TRIGGER]),
            $sformatf("read waiting with a write to %03h gives %08h", address, data));
    end

    // Back-to-back transactions with the response readies held high
    $display("registers: back-to-back transactions");
    @(posedge clk_cfg);
    for (int i = 0; i < 24; i++) begin
      if (i % 3 == 2) begin
        axi_read_now(store_address(64 + 32 + i), data, response);
        check(response == OKAY && data == shadow_store[64 + 32 + i], "back-to-back read gives a wrong word");
      end else begin
        value = random_word();
        axi_write_now(store_address(64 + 32 + i), value, 4'hF, response);
        check(response == OKAY, "back-to-back write does not answer OKAY");
        shadow_write(store_address(64 + 32 + i), value, 4'hF);
      end
    end
    repeat (4) @(posedge clk_cfg);
    check(writes_outstanding == 0 && reads_outstanding == 0, "responses outstanding after back-to-back transactions");
    test_mode_access();
    check_counters();
  endtask

  // In test_mode the core reset comes straight from its port and every SRAM is held disabled
  task automatic test_mode_access();
    logic [31:0] data;
    logic [31:0] kept;
    int response;
    int word;

    $display("registers: core reset and a store write in test_mode");
    for (int c = 0; c < CHANNELS; c++)
      disable_channel(c);
    drain();
    word = 64 * 2 + 45;
    kept = random_word();
    write_register(store_address(word), kept);

    // Write a free store word, which must keep its value
    @(posedge clk_cfg);
    #(drive_delay);
    test_mode = 1'b1;
    @(posedge clk_cfg);
    axi_write_now(store_address(word), ~kept, 4'hF, response);
    check(response == OKAY || response == SLVERR, $sformatf("store write in test_mode answers %0d", response));

    // Assert the core reset and look for it in STATUS
    @(posedge clk_core);
    assert_resets(1'b1, 1'b0);
    read_register(STATUS, data, response);
    check(response == OKAY && data == 32'h1, $sformatf("STATUS in a test_mode core reset reads %08h (answer %0d)",
                                                      data, response));
    read_register(EPOCH, data, response);
    check(response == SLVERR, $sformatf("EPOCH read in a test_mode core reset answers %0d", response));

    // Leave test_mode with the reset still low, so the synchronizer holds the core in reset, then release it
    @(posedge clk_core);
    #(drive_delay);
    test_mode = 1'b0;
    repeat (4) @(posedge clk_core);
    release_resets(1'b1, 1'b0);
    wait_words(20);
    expect_register(store_address(word), kept);
  endtask

  // Baseline acquisition, re-acquisition and negative polarity

  task automatic test_baseline();
    longint word;
    int index;
    int timeouts [CHANNELS];
    logic [31:0] data;
    int response;

    watchdog_cycles = 60000;
    start_bench();
    standard_channels(0);
    anchor_time();

    // Enable with a 200-code pedestal, pulses and trig_in while settling
    $display("baseline: enable with a 200-code pedestal");
    pedestal[0] = 200;
    setup_channel(0, CONTROL_ENABLE | SELF_TRIGGER | TRIG_IN, trigger_value(100, 32), baseline_value(4, 16, 20),
                  timing_value(8, 2), unfold_value(256, 4, 12));
    word = word_now;
    add_pulse(0, word + 20, 0, 600);
    schedule_trig(word + 40);
    wait_until_word(word + 200);
    check(window_log.size() == 0 && candidates == 0, "a window opened while the channel settles");
    expect_register(channel_address(0, CH_BASELINE), 32'h0001_0000 | 32'(baseline_of(model_state[0].mean)));
    expect_register(channel_address(0, CH_LOST), 32'h0);

    // A pulse after settling
    word = word_now + 20;
    add_pulse(0, word, 1, 700);
    wait_until_word(word + 300);
    drain();
    check(window_log.size() == 1, "the pulse after settling did not open one window");

    // Pedestal step, re-acquired after the veto time-out of 128 words
    $display("baseline: pedestal step from 200 to 400");
    pedestal[0] = 400;
    wait_words(500);
    drain();
    expect_register(channel_address(0, CH_BASELINE), 32'h0001_0190);
    word = word_now + 20;
    add_pulse(0, word, 0, 700);
    wait_until_word(word + 300);
    drain();
    index = window_log.size() - 1;
    check(index >= 0 && window_log[index].first_word < word && window_log[index].first_word + 127 > word,
          "the pulse after the pedestal step did not open a window");

    // Negative polarity, baseline 3800, a pulse down to code 800
    $display("baseline: negative polarity at 3800");
    pedestal[1] = 3800;
    setup_channel(1, CONTROL_ENABLE | SELF_TRIGGER | NEGATIVE, trigger_value(500, 32), baseline_value(4, 16, 20),
                  timing_value(2, 0), unfold_value(256, 4, 12));
    wait_words(80);
    expect_register(channel_address(1, CH_BASELINE), 32'h0001_0000 | 32'd3800);
    word = word_now + 20;
    add_pulse(1, word, 0, -3000);
    wait_until_word(word + 300);
    drain();
    index = window_log.size() - 1;
    check(index >= 0 && window_log[index].channel == 1 && window_log[index].max_amplitude > 2047,
          "the 3000-code negative pulse does not give a full-size record");
    disable_channel(0);
    disable_channel(1);
    wait_words(40);

    // Veto time-out on each channel in turn. The pedestal drops by 600 codes, so d sits at -600 until the
    // re-acquire and the rise back to 0 gives the window's only record, at the re-acquire word itself.
    timeouts = '{1, 5, 3, 6};
    for (int c = 0; c < CHANNELS; c++) begin
      $display("baseline: channel %0d re-acquires after a time-out of %0d words", c, 64 * timeouts[c]);
      pedestal[c] = 1500;
      setup_channel(c, CONTROL_ENABLE | TRIG_IN, trigger_value(100, 32), baseline_value(4, 16, 20),
                    timing_value(1, timeouts[c]), unfold_value(256, 4, 12));
      wait_words(80);
      pedestal[c] = 900;
      word = word_now + 2 + 64 * timeouts[c] - 40;
      schedule_trig(word);
      wait_until_word(word + 200);
      drain();
      index = find_window(c, word);
      check(index >= 0 && window_log[index].records == 1,
            $sformatf("channel %0d: the window across the re-acquire holds no single record", c));
      expect_register(channel_address(c, CH_BASELINE), 32'h0001_0000 | 32'd900);
      disable_channel(c);
      pedestal[c] = 200;
      wait_words(20);
    end
    baseline_reads_across_acquire();
    check_counters();
  endtask

  // CH_BASELINE reads against the model's b and settled state per word

  typedef struct {
    longint accepted;
    longint answered;
    logic [31:0] data;
  } baseline_read_t;

  baseline_read_t baseline_reads [$];

  function automatic logic [31:0] baseline_word(int channel, longint word);
    int slot;
    slot = int'(word % HISTORY);
    return {15'h0, history_settled[channel][slot], 4'h0, 12'(history_baseline[channel][slot])};
  endfunction

  // A read reflects one word from eight clk_core edges before its handshake up to its response
  function automatic void check_baseline_read(int channel, baseline_read_t read);
    string seen;
    logic [31:0] value;
    logic [31:0] previous;
    longint low;
    low = read.accepted - 8;
    seen = "";
    previous = 32'hFFFF_FFFF;
    for (longint word = low; word <= read.answered; word++) begin
      if (history_word[channel][int'(word % HISTORY)] != word || is_uncertain(channel, word)) begin
        fail($sformatf("channel %0d CH_BASELINE read at word %0d: the model does not know word %0d", channel,
                       read.accepted, word));
        return;
      end
      value = baseline_word(channel, word);
      if (value == read.data)
        return;
      if (value != previous)
        seen = $sformatf("%s %08h from %0d", seen, value, word);
      previous = value;
    end
    fail($sformatf("channel %0d CH_BASELINE reads %08h (handshake word %0d, response word %0d), no word from %0d has it:%s",
                   channel, read.data, read.accepted, read.answered, low, seen));
  endfunction

  // Read CH_BASELINE back to back until the given word
  task automatic baseline_read_train(int channel, longint stop);
    baseline_read_t read;
    logic [31:0] data;
    int response;
    @(posedge clk_cfg);
    while (word_now < stop) begin
      axi_read_now(channel_address(channel, CH_BASELINE), data, response);
      check(response == OKAY, $sformatf("channel %0d CH_BASELINE read answers %0d", channel, response));
      read.data = data;
      read.accepted = read_accept_word;
      read.answered = read_response_word;
      baseline_reads.push_back(read);
    end
  endtask

  // Step the input of a settled channel out of the veto band and read CH_BASELINE through the time-out, the
  // re-acquire and the settle words. The step moves by one word in each round, so that over all rounds the reads
  // fall on every phase of the acquire word.
  task automatic baseline_reads_across_acquire();
    int channel;
    longint step;
    longint acquire;
    longint settled_from;
    int rounds;
    int cadence;
    int acquired_reads;
    int tracked_reads;
    int total;
    baseline_read_t read;
    $display("baseline: CH_BASELINE reads across a time-out re-acquire");
    channel = 2;
    later_offset[channel] = 1;
    total = 0;
    acquired_reads = 0;
    tracked_reads = 0;
    cadence = 0;
    rounds = 12;
    for (int round = 0; round < rounds; round++) begin
      pedestal[channel] = 1000;
      setup_channel(channel, CONTROL_ENABLE, trigger_value(100, 32), baseline_value(4, 0, 10), timing_value(2, 1),
                    unfold_value(256, 4, 12));
      wait_words(80);
      expect_register(channel_address(channel, CH_BASELINE), 32'h0001_03E9);

      // step to 2200 and 2201, acquire 64 track words later
      baseline_reads.delete();
      @(posedge clk_cfg);
      step = word_now + 24 + round;
      fork
        begin
          wait_until_word(step - 2);
          pedestal[channel] = 2200;
        end
        baseline_read_train(channel, step + 64 + 33 + 40);
      join
      wait_words(MODEL_LAG + 8);

      // find the acquire word in the model
      acquire = -1;
      for (longint word = step - 4; word < step + 80; word++)
        if (history_word[channel][int'(word % HISTORY)] == word && baseline_word(channel, word) == 32'h0000_0899) begin
          acquire = word;
          break;
        end
      check(acquire >= 0, $sformatf("round %0d: the model has no acquire of b 2201 after the step", round));
      settled_from = acquire + 33;
      foreach (baseline_reads[i]) begin
        read = baseline_reads[i];
        check_baseline_read(channel, read);
        if (read.data == 32'h0000_0899)
          acquired_reads++;
        if (read.data == 32'h0001_0899)
          tracked_reads++;
        if (i > 0 && read.accepted - baseline_reads[i - 1].accepted > cadence)
          cadence = int'(read.accepted - baseline_reads[i - 1].accepted);
      end
      total += baseline_reads.size();
      $display("  round %0d: acquire at word %0d, settled from word %0d, %0d reads from word %0d", round, acquire,
               settled_from, baseline_reads.size(), baseline_reads[0].accepted);
      disable_channel(channel);
      wait_words(20);
    end
    later_offset[channel] = 0;
    pedestal[channel] = 200;
    $display("  %0d reads, at most %0d clk_core cycles apart, %0d read b 2201 unsettled, %0d settled", total, cadence,
             acquired_reads, tracked_reads);
    check(cadence > 0 && cadence <= rounds, $sformatf("CH_BASELINE reads come %0d cycles apart, more than the %0d rounds",
                                                      cadence, rounds));
    check(acquired_reads > 0 && tracked_reads > 0, "no CH_BASELINE read fell in the settle words or after them");
  endtask

  // Sync with windows queued and one window straddling it

  task automatic test_sync();
    longint word;
    int index;
    logic [31:0] data;
    int response;
    int straddling;

    watchdog_cycles = 80000;
    start_bench();
    standard_channels(CONTROL_ENABLE | SELF_TRIGGER);
    wait_words(40);
    anchor_time();

    // Channels 0 and 1 have windows queued at the sync, 2 sees it after its trigger, 3 before
    $display("sync: windows queued across sync_in");
    word = word_now + 40;
    add_pulse(0, word, 0, 700);
    add_pulse(1, word + 2, 0, 750);
    add_pulse(2, word + 120, 0, 800);
    add_pulse(3, word + 160, 0, 850);
    schedule_sync(word + 150);
    wait_until_word(word + 400);
    drain();

    // Epoch wraps after eight more syncs
    for (int i = 0; i < 9; i++)
      schedule_sync(word_now + 4 + 3 * i);
    wait_words(40);
    for (int c = 0; c < CHANNELS; c++)
      add_pulse(c, word_now + 30, 0, 650);
    wait_words(200);
    expect_register(EPOCH, 32'((origin_low.size() - 1) % 8));
    read_register(TIME_LOW, data, response);
    check(response == OKAY && longint'(data) >= word_now - origin_low[origin_low.size() - 1] - 20 &&
          longint'(data) <= word_now - origin_low[origin_low.size() - 1] + 4,
          $sformatf("TIME_LOW reads %0d, the bench counts %0d words since the sync", data,
                    word_now - origin_low[origin_low.size() - 1]));
    expect_register(TIME_HIGH, 32'h0);
    drain();

    straddling = 0;
    foreach (window_log[i])
      if (window_log[i].sync)
        straddling++;
    $display("  %0d windows with a sync in their span, epoch now %0d", straddling, (origin_low.size() - 1) % 8);
    check(straddling == 2, "the windows of channels 2 and 3 should have the sync in their span");

    // Sync 25 words before the trigger, so it falls inside the window's pre-trigger words
    $display("sync: sync_in between a window's first word and its trigger");
    word = word_now + 40;
    schedule_sync(word);
    add_pulse(1, word + 25, 0, 700);
    wait_until_word(word + 300);
    drain();
    index = find_window(1, word + 25);
    check(index >= 0 && window_log[index].sync, "the window with a sync before its trigger has no sync flag");
    check_counters();
  endtask

  // Disabling a channel during an open window

  task automatic test_disable();
    longint word;
    logic [31:0] data;
    logic [31:0] status;
    int response;
    int kernel [TAPS];
    int template_taps [TAPS];

    watchdog_cycles = 60000;
    start_bench();
    standard_channels(CONTROL_ENABLE | SELF_TRIGGER);
    wait_words(40);
    anchor_time();

    // Disable while the window is open
    $display("disable: channel 0 disabled during an open window");
    word = word_now + 30;
    add_pulse(0, word, 0, 900);
    wait_until_word(word + 40);
    disable_channel(0);
    wait_words(100);
    read_status(status);
    check(!status[16], $sformatf("channel 0 still has a window in flight after its disable, STATUS %08h", status));
    expect_register(channel_address(0, CH_LOST), 32'h0);
    expect_register(channel_address(0, CH_WINDOWS), 32'h0);
    check(window_log.size() == 0 && candidates == 0, "the discarded window reached the hit stream");

    // The kernel write then succeeds, and the new kernel is used
    $display("disable: new kernel after the discard");
    kernel = KERNEL;
    kernel[0] = 4096;
    kernel[1] = -2900;
    template_taps = TEMPLATE;
    load_coefficients(0, kernel, template_taps);
    write_register(channel_address(0, CH_CONTROL), CONTROL_ENABLE | SELF_TRIGGER);
    wait_words(80);
    word = word_now + 20;
    add_pulse(0, word, 1, 900);
    wait_until_word(word + 200);
    drain();
    check(window_log.size() == 1 && window_log[0].channel == 0, "no window after the channel was enabled again");

    // A complete window survives the disable, and holds off the kernel write
    $display("disable: channel 1 disabled with a complete window queued");
    word = word_now + 20;
    for (int c = 0; c < CHANNELS; c++)
      add_pulse(c, word, 0, 800);
    wait_until_word(word + 110);
    disable_channel(1);
    @(posedge clk_cfg);
    axi_write_now(store_address(64 + 3), 32'h0BAD_0BAD, 4'hF, response);
    check(response == SLVERR, $sformatf("kernel write with a complete window queued answers %0d", response));
    drain();
    check(find_window(1, word) >= 0 || window_log.size() == 5, "the complete window of the disabled channel is lost");
    check_counters();
  endtask
