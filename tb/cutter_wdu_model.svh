// Cutter-WDU scoreboard

  // Bus history

  logic [95:0] bus_adc [HISTORY];
  bit bus_trig [HISTORY];
  bit bus_sync [HISTORY];
  longint bus_word [HISTORY];

  function automatic void record_bus(longint word, logic [95:0] adc, logic trig, logic sync);
    int slot;
    slot = int'(word % HISTORY);
    bus_adc[slot] = adc;
    bus_trig[slot] = trig;
    bus_sync[slot] = sync;
    bus_word[slot] = word;
  endfunction

  // Model state and events

  localparam int EVENT_ENABLE = 0;
  localparam int EVENT_DISABLE = 1;
  localparam int EVENT_CONFIG = 2;
  localparam int EVENT_CORE_RESET = 3;
  localparam int EVENT_CORE_RELEASE = 4;

  typedef struct {
    longint word;
    int kind;
    int channel;
    capture_config_t settings;
  } model_event_t;

  typedef struct {
    longint word;
    bit source_trig_in;
    bit uncertain;
    bit matched;
    bit expect_lost;
    int epoch_index;
    int pretrigger;
  } trigger_t;

  typedef struct {
    longint low;
    longint high;
  } span_t;

  model_event_t model_events [$];
  capture_state_t model_state [CHANNELS];
  capture_config_t model_config [CHANNELS];
  bit model_enabled [CHANNELS] = '{0, 0, 0, 0};
  bit model_paused = 1'b1;
  bit model_previous_trig = 1'b0;
  bit model_previous_sync = 1'b0;
  longint model_word = -1;
  span_t uncertain_spans [CHANNELS][$];

  int history_d0 [CHANNELS][HISTORY];
  int history_d1 [CHANNELS][HISTORY];
  int history_baseline [CHANNELS][HISTORY];
  bit history_settled [CHANNELS][HISTORY];
  longint history_word [CHANNELS][HISTORY];

  trigger_t triggers [CHANNELS][$];
  int triggers_certain [CHANNELS] = '{0, 0, 0, 0};
  int triggers_uncertain [CHANNELS] = '{0, 0, 0, 0};
  int discard_allowance [CHANNELS] = '{0, 0, 0, 0};

  // Time base origins since the last core reset, epoch k from origin_low[k]
  longint origin_low [$];
  longint origin_high [$];
  int syncs_ignored = 0;

  function automatic void add_event(longint word, int kind, int channel, capture_config_t settings);
    model_event_t item;
    int position;
    item.word = word;
    item.kind = kind;
    item.channel = channel;
    item.settings = settings;
    check(word > model_word, $sformatf("model event %0d for word %0d is already past", kind, word));
    position = model_events.size();
    while (position > 0 && model_events[position - 1].word > word)
      position--;
    model_events.insert(position, item);
  endfunction

  function automatic void add_uncertain(int channel, longint low, longint high);
    span_t span;
    span.low = low;
    span.high = high;
    uncertain_spans[channel].push_back(span);
  endfunction

  function automatic bit is_uncertain(int channel, longint word);
    foreach (uncertain_spans[channel][i])
      if (word >= uncertain_spans[channel][i].low && word <= uncertain_spans[channel][i].high)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void clear_trigger_counts();
    for (int c = 0; c < CHANNELS; c++) begin
      triggers[c].delete();
      triggers_certain[c] = 0;
      triggers_uncertain[c] = 0;
      discard_allowance[c] = 0;
    end
  endfunction

  function automatic void apply_event(model_event_t item);
    case (item.kind)
      EVENT_ENABLE: begin
        model_enabled[item.channel] = 1'b1;
        model_config[item.channel] = item.settings;
        model_state[item.channel].acquire_pending = 1'b1;
      end
      EVENT_DISABLE:
        model_enabled[item.channel] = 1'b0;
      EVENT_CONFIG:
        model_config[item.channel] = item.settings;
      EVENT_CORE_RESET: begin
        model_paused = 1'b1;
        clear_trigger_counts();
      end
      EVENT_CORE_RELEASE: begin
        model_paused = 1'b0;
        origin_low.delete();
        origin_high.delete();
        origin_low.push_back(item.word);
        origin_high.push_back(item.word + 8);
        for (int c = 0; c < CHANNELS; c++)
          model_state[c].acquire_pending = 1'b1;
      end
      default: ;
    endcase
  endfunction

  function automatic void model_step(longint word);
    int slot;
    bit trig_edge;
    bit sync_edge;
    capture_word_t result;
    trigger_t trigger;
    int s0;
    int s1;

    if (word < 0)
      return;
    model_word = word;
    slot = int'(word % HISTORY);
    while (model_events.size() > 0 && model_events[0].word <= word)
      apply_event(model_events.pop_front());

    trig_edge = bus_trig[slot] && !model_previous_trig;
    sync_edge = bus_sync[slot] && !model_previous_sync;
    model_previous_trig = bus_trig[slot];
    model_previous_sync = bus_sync[slot];

    if (model_paused) begin
      for (int c = 0; c < CHANNELS; c++)
        history_word[c][slot] = -1;
      if (sync_edge)
        syncs_ignored++;
      return;
    end

    // advance the epoch
    if (sync_edge) begin
      origin_low.push_back(word);
      origin_high.push_back(word);
    end

    for (int c = 0; c < CHANNELS; c++) begin
      while (uncertain_spans[c].size() > 0 && uncertain_spans[c][0].high < word - 4096)
        void'(uncertain_spans[c].pop_front());
      if (!model_enabled[c]) begin
        history_word[c][slot] = -1;
        continue;
      end
      s0 = int'(bus_adc[slot][24 * c +: 12]);
      s1 = int'(bus_adc[slot][24 * c + 12 +: 12]);
      result = capture_step(model_state[c], model_config[c], s0, s1, trig_edge);
      history_d0[c][slot] = result.d0;
      history_d1[c][slot] = result.d1;
      history_baseline[c][slot] = result.baseline;
      history_settled[c][slot] = result.settled;
      history_word[c][slot] = word;
      if (result.trigger) begin
        trigger.word = word;
        trigger.source_trig_in = result.source_trig_in;
        trigger.uncertain = is_uncertain(c, word);
        trigger.matched = 1'b0;
        trigger.expect_lost = 1'b0;
        trigger.epoch_index = origin_low.size() - 1;
        trigger.pretrigger = model_config[c].pretrigger;
        triggers[c].push_back(trigger);
        if (trigger.uncertain)
          triggers_uncertain[c]++;
        else
          triggers_certain[c]++;
      end
    end
  endfunction

  function automatic int epoch_index_at(longint word);
    for (int k = origin_low.size() - 1; k >= 0; k--)
      if (origin_low[k] <= word)
        return k;
    return 0;
  endfunction

  function automatic bit sync_in_span(longint first);
    for (int k = 1; k < origin_low.size(); k++)
      if (origin_low[k] >= first && origin_low[k] <= first + WINDOW_WORDS - 1)
        return 1'b1;
    return 1'b0;
  endfunction

  // Shadow of the registers and the coefficient store

  logic [31:0] shadow_channel [CHANNELS][8];
  logic [31:0] shadow_store [256];
  bit store_known [256];
  logic [31:0] store_other [256];
  bit store_ambiguous [256];

  function automatic int pretrigger_of(int channel);
    return int'(shadow_channel[channel][CH_TRIGGER][22:16]);
  endfunction

  function automatic capture_config_t config_of(int channel);
    capture_config_t settings;
    logic [31:0] control;
    logic [31:0] trigger;
    logic [31:0] baseline;
    logic [31:0] timing;
    control = shadow_channel[channel][CH_CONTROL];
    trigger = shadow_channel[channel][CH_TRIGGER];
    baseline = shadow_channel[channel][CH_BASELINE_CFG];
    timing = shadow_channel[channel][CH_TIMING];
    settings.threshold = int'(trigger[11:0]);
    settings.pretrigger = int'(trigger[22:16]);
    settings.mean_shift = int'(baseline[3:0]);
    settings.holdoff = int'(baseline[15:8]);
    settings.veto_band = int'(baseline[27:16]);
    settings.settle = int'(timing[7:0]);
    settings.timeout = int'(timing[15:8]);
    settings.negative_polarity = control[3];
    settings.self_trigger_enable = control[1];
    settings.trig_in_enable = control[2];
    return settings;
  endfunction

  function automatic void reset_shadow_registers();
    for (int c = 0; c < CHANNELS; c++)
      for (int r = 0; r < 8; r++)
        shadow_channel[c][r] = CHANNEL_DEFAULT[r];
  endfunction

  // Window prediction

  function automatic int signed16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic bit window_known(int channel, longint first);
    for (longint word = first; word < first + WINDOW_WORDS; word++)
      if (word < 0 || history_word[channel][int'(word % HISTORY)] != word)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int predict_window(int channel, longint first, output bit [31:0] records [MAX_RECORDS + 1]);
    int x [WINDOW_SAMPLES];
    int y [WINDOW_SAMPLES];
    int taps [TAPS];
    int template_taps [TAPS];
    logic [31:0] unfold_config;
    int slot;

    for (int j = 0; j < WINDOW_WORDS; j++) begin
      slot = int'((first + j) % HISTORY);
      x[2 * j] = history_d0[channel][slot];
      x[2 * j + 1] = history_d1[channel][slot];
    end
    for (int j = 0; j < 16; j++) begin
      check(store_known[64 * channel + j] && store_known[64 * channel + 16 + j],
            $sformatf("channel %0d coefficient word %0d was never written", channel, j));
      taps[2 * j] = signed16(shadow_store[64 * channel + j][15:0]);
      taps[2 * j + 1] = signed16(shadow_store[64 * channel + j][31:16]);
      template_taps[2 * j] = signed16(shadow_store[64 * channel + 16 + j][15:0]);
      template_taps[2 * j + 1] = signed16(shadow_store[64 * channel + 16 + j][31:16]);
    end
    unfold_config = shadow_channel[channel][CH_UNFOLD];
    deconvolve(x, taps, int'(unfold_config[27:24]), y);
    return unfold(y, template_taps, int'(unfold_config[20:16]), int'(unfold_config[14:0]), channel, records);
  endfunction

  // Hit stream checker

  typedef struct {
    int channel;
    longint first_word;
    longint trigger_word;
    bit source_trig_in;
    bit shortened;
    bit sync;
    int epoch;
    int records;
    int max_amplitude;
    int first_index;
    int last_index;
    bit limit;
    bit clipped;
    bit saturated;
    longint header_cycle;
    longint done_cycle;
  } window_log_t;

  window_log_t window_log [$];
  int windows_done = 0;
  int records_received = 0;
  int records_since_reset = 0;
  int headers_since_reset [CHANNELS] = '{0, 0, 0, 0};

  bit [31:0] candidate_records [MAX_CANDIDATES][MAX_RECORDS + 1];
  int candidate_count [MAX_CANDIDATES];
  longint candidate_first [MAX_CANDIDATES];
  longint candidate_trigger [MAX_CANDIDATES];
  bit candidate_alive [MAX_CANDIDATES];
  int candidates = 0;
  int window_position = 0;
  bit [31:0] open_header = '0;
  bit open_time_exact = 1'b0;
  longint open_header_cycle = 0;

  // Queue order of the last window closed, as completion word, channel and trigger word
  bit order_known = 1'b0;
  longint order_completion = 0;
  int order_channel = 0;
  longint order_trigger = 0;

  function automatic string record_text(bit [31:0] record);
    if (record[31:30] == 2'b10)
      return $sformatf("header %08h (channel %0d, source %0d, shortened %0d, sync %0d, epoch %0d, time %0d)", record,
                       record[29:28], record[27], record[26], record[25], record[24:22], record[21:0]);
    if (record[31:30] == 2'b01)
      return $sformatf("record %08h (channel %0d, index %0d, amplitude %0d, last %0d, limit %0d, clipped %0d, saturated %0d)",
                       record, record[29:28], record[27:20], signed16(record[19:4]), record[3], record[2], record[1],
                       record[0]);
    return $sformatf("word %08h of no record type", record);
  endfunction

  // Match with the pre-trigger length in force at the trigger word
  function automatic int find_trigger(int channel, longint first, bit shortened, bit source);
    int pretrigger;
    foreach (triggers[channel][i]) begin
      if (triggers[channel][i].matched || triggers[channel][i].source_trig_in != source)
        continue;
      pretrigger = triggers[channel][i].pretrigger;
      if (!shortened && triggers[channel][i].word == first + pretrigger)
        return i;
      if (shortened && triggers[channel][i].word >= first && triggers[channel][i].word < first + pretrigger)
        return i;
    end
    return -1;
  endfunction

  function automatic string nearby_triggers(int channel, longint first);
    string text;
    int shown;
    text = "triggers near it:";
    shown = 0;
    foreach (triggers[channel][i])
      if (triggers[channel][i].word >= first - 200 && triggers[channel][i].word <= first + 200 && shown < 6) begin
        text = $sformatf("%s %0d%s%s", text, triggers[channel][i].word, triggers[channel][i].source_trig_in ? "t" : "s",
                         triggers[channel][i].matched ? "m" : "");
        shown++;
      end
    return shown == 0 ? $sformatf("no trigger within 200 words, %0d in all", triggers[channel].size()) : text;
  endfunction

  // Windows leave in the order they completed, channel order within a word, older trigger first
  function automatic void check_queue_order(int channel, longint first, longint trigger_word);
    longint completion;
    bit earlier;
    completion = first + WINDOW_WORDS - 1;
    earlier = completion < order_completion ||
              (completion == order_completion && (channel < order_channel ||
               (channel == order_channel && trigger_word < order_trigger)));
    if (order_known && open_time_exact && earlier)
      fail($sformatf("channel %0d window completed at word %0d follows channel %0d window completed at word %0d",
                     channel, completion, order_channel, order_completion));
    order_known = open_time_exact;
    order_completion = completion;
    order_channel = channel;
    order_trigger = trigger_word;
  endfunction

  function automatic void close_window(int winner);
    window_log_t entry;
    int channel;
    int trigger_index;
    int amplitude;
    bit [31:0] record;
    channel = int'(open_header[29:28]);
    check_queue_order(channel, candidate_first[winner], candidate_trigger[winner]);
    entry.channel = channel;
    entry.first_word = candidate_first[winner];
    entry.trigger_word = candidate_trigger[winner];
    entry.source_trig_in = open_header[27];
    entry.shortened = open_header[26];
    entry.sync = open_header[25];
    entry.epoch = int'(open_header[24:22]);
    entry.records = candidate_count[winner];
    entry.max_amplitude = 0;
    entry.first_index = -1;
    entry.last_index = -1;
    entry.limit = 1'b0;
    entry.clipped = 1'b0;
    entry.saturated = 1'b0;
    for (int i = 0; i < candidate_count[winner]; i++) begin
      record = candidate_records[winner][i];
      amplitude = signed16(record[19:4]);
      if (amplitude > entry.max_amplitude)
        entry.max_amplitude = amplitude;
      if (i == 0)
        entry.first_index = int'(record[27:20]);
      entry.last_index = int'(record[27:20]);
      entry.limit |= record[2];
      entry.clipped |= record[1];
      entry.saturated |= record[0];
    end
    entry.header_cycle = open_header_cycle;
    entry.done_cycle = cycle_count;
    window_log.push_back(entry);
    windows_done++;
    candidates = 0;
  endfunction

  // Close the open window once every candidate that still matches has no record left
  function automatic void try_close();
    int winner;
    winner = -1;
    for (int i = 0; i < candidates; i++) begin
      if (!candidate_alive[i])
        continue;
      if (candidate_count[i] > window_position)
        return;
      if (winner < 0)
        winner = i;
    end
    if (winner >= 0)
      close_window(winner);
  endfunction

  function automatic void open_window(bit [31:0] header);
    int channel;
    int epoch;
    int k;
    int pretrigger;
    int stamp;
    int trigger_index;
    longint first;
    string reason;
    bit [31:0] records [MAX_RECORDS + 1];
    int count;
    int matched_trigger;

    channel = int'(header[29:28]);
    epoch = int'(header[24:22]);
    stamp = int'({{10{header[21]}}, header[21:0]});
    open_header = header;
    open_header_cycle = cycle_count;
    candidates = 0;
    window_position = 0;
    headers_since_reset[channel]++;
    reason = "no epoch since the last core reset has this number";

    k = -1;
    for (int i = origin_low.size() - 1; i >= 0; i--)
      if (i % 8 == epoch) begin
        k = i;
        break;
      end

    matched_trigger = -1;
    open_time_exact = k >= 0 && origin_high[k] == origin_low[k];
    if (k >= 0)
      for (longint origin = origin_low[k]; origin <= origin_high[k]; origin++) begin
        first = origin + stamp;
        if (!window_known(channel, first)) begin
          reason = $sformatf("first word %0d: the window holds words that the channel did not write", first);
          continue;
        end
        trigger_index = find_trigger(channel, first, header[26], header[27]);
        if (trigger_index < 0) begin
          reason = $sformatf("first word %0d: no trigger of this source at %s (%s)", first,
                             header[26] ? "the window's first P words" : "first word + P", nearby_triggers(channel, first));
          continue;
        end
        if (epoch_index_at(triggers[channel][trigger_index].word) != k) begin
          reason = $sformatf("first word %0d: trigger word %0d is in another epoch", first,
                             triggers[channel][trigger_index].word);
          continue;
        end
        if (sync_in_span(first) != header[25]) begin
          reason = $sformatf("first word %0d: sync flag should be %0d", first, !header[25]);
          continue;
        end
        count = predict_window(channel, first, records);
        candidate_records[candidates] = records;
        candidate_count[candidates] = count;
        candidate_first[candidates] = first;
        candidate_trigger[candidates] = triggers[channel][trigger_index].word;
        candidate_alive[candidates] = 1'b1;
        if (matched_trigger < 0)
          matched_trigger = trigger_index;
        candidates++;
        if (candidates == MAX_CANDIDATES)
          break;
      end

    if (candidates == 0) begin
      fail($sformatf("%s fits no trigger: %s", record_text(header), reason));
      return;
    end
    triggers[channel][matched_trigger].matched = 1'b1;
    if (triggers[channel][matched_trigger].expect_lost)
      fail($sformatf("channel %0d trigger at word %0d opened a window but must be lost", channel,
                     triggers[channel][matched_trigger].word));
    try_close();
  endfunction

  function automatic void take_record(bit [31:0] record);
    bit matched;
    int first_alive;
    records_received++;
    records_since_reset++;

    if (candidates > 0) begin
      matched = 1'b0;
      first_alive = -1;
      for (int i = 0; i < candidates; i++) begin
        if (!candidate_alive[i])
          continue;
        if (first_alive < 0)
          first_alive = i;
        if (window_position < candidate_count[i] && candidate_records[i][window_position] == record)
          matched = 1'b1;
        else
          candidate_alive[i] = 1'b0;
      end
      if (matched) begin
        window_position++;
        try_close();
        return;
      end
      if (first_alive >= 0 && window_position < candidate_count[first_alive])
        fail($sformatf("channel %0d window at word %0d, record %0d: got %s, expected %s", open_header[29:28],
                       candidate_first[first_alive], window_position + 1, record_text(record),
                       record_text(candidate_records[first_alive][window_position])));
      else
        fail($sformatf("channel %0d window at word %0d: %s after its last record", open_header[29:28],
                       candidate_first[first_alive < 0 ? 0 : first_alive], record_text(record)));
      candidates = 0;
      if (record[31:30] != 2'b10)
        return;
    end

    if (record[31:30] != 2'b10) begin
      fail($sformatf("expected a header, got %s", record_text(record)));
      return;
    end
    open_window(record);
  endfunction

  // Core reset and hit stream watch

  longint core_reset_fall = -1000;
  longint core_reset_rise = -1000;
  bit previous_hit_stall = 1'b0;
  logic [31:0] previous_hit_data = '0;

  function automatic bit core_reset_window(longint word, int lead, int trail);
    return word >= core_reset_fall + lead && word <= core_reset_rise + trail;
  endfunction

  function automatic void watch_core_reset(longint word);
    if (word == core_reset_fall + 3) begin
      if (candidates > 0)
        $display("  core reset cuts channel %0d window at word %0d after %0d records", open_header[29:28],
                 candidate_first[0], window_position);
      candidates = 0;
      order_known = 1'b0;
      records_since_reset = 0;
      headers_since_reset = '{0, 0, 0, 0};
    end
    if (core_reset_window(word, 3, 2))
      check(!hit_valid, "hit_valid is high while the core is in reset");
  endfunction

  function automatic void watch_hit_stream(longint word);
    if (previous_hit_stall && !core_reset_window(word, 1, 2)) begin
      check(hit_valid, "hit_valid fell without a transfer");
      check(hit_data == previous_hit_data, $sformatf("hit_data changed from %08h to %08h while stalled",
                                                     previous_hit_data, hit_data));
    end
    previous_hit_stall = hit_valid && !hit_ready;
    previous_hit_data = hit_data;
    if (hit_valid && hit_ready)
      take_record(hit_data);
  endfunction

  // Reference functions against the committed vectors

  localparam int VECTOR_WORDS = 1 << 16;
  logic [31:0] vectors [VECTOR_WORDS];

  function automatic bit load_vectors(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    $fclose(handle);
    foreach (vectors[i])
      vectors[i] = 32'hDEAD_BEEF;
    $readmemh(path, vectors);
    return 1'b1;
  endfunction

  function automatic int vector_int(int index);
    check(index < VECTOR_WORDS && vectors[index] !== 32'hDEAD_BEEF, $sformatf("vector file ends before word %0d", index));
    return int'(vectors[index]);
  endfunction

  function automatic void check_deconv_vectors();
    int cases;
    int base;
    int x [WINDOW_SAMPLES];
    int y [WINDOW_SAMPLES];
    int taps [TAPS];
    int shift;
    int wrong;
    if (!load_vectors("tests/cases/vectors/deconv.hex"))
      return;
    cases = vector_int(0);
    check(cases > 0, "deconv.hex holds no case");
    wrong = 0;
    for (int n = 0; n < cases; n++) begin
      base = 1 + n * 545;
      shift = vector_int(base);
      for (int k = 0; k < TAPS; k++)
        taps[k] = vector_int(base + 1 + k);
      for (int i = 0; i < WINDOW_SAMPLES; i++)
        x[i] = vector_int(base + 33 + i);
      deconvolve(x, taps, shift, y);
      for (int i = 0; i < WINDOW_SAMPLES; i++)
        if (y[i] != vector_int(base + 289 + i)) begin
          if (wrong++ < 3)
            fail($sformatf("deconv.hex case %0d sample %0d: reference gives %0d, vector %0d", n, i, y[i],
                           vector_int(base + 289 + i)));
        end
    end
    $display("  deconv.hex: %0d cases, %0d samples differ", cases, wrong);
  endfunction

  function automatic void check_unfold_vectors();
    int cases;
    int base;
    int residual [WINDOW_SAMPLES];
    int template_taps [TAPS];
    bit [31:0] records [MAX_RECORDS + 1];
    int count;
    int wrong;
    if (!load_vectors("tests/cases/vectors/unfold.hex"))
      return;
    cases = vector_int(0);
    check(cases > 0, "unfold.hex holds no case");
    wrong = 0;
    for (int n = 0; n < cases; n++) begin
      base = 1 + n * 317;
      for (int k = 0; k < TAPS; k++)
        template_taps[k] = vector_int(base + 3 + k);
      for (int i = 0; i < WINDOW_SAMPLES; i++)
        residual[i] = vector_int(base + 35 + i);
      count = unfold(residual, template_taps, vector_int(base + 1), vector_int(base), vector_int(base + 2), records);
      if (count != vector_int(base + 291)) begin
        wrong++;
        fail($sformatf("unfold.hex case %0d: reference gives %0d records, vector %0d", n, count,
                       vector_int(base + 291)));
        continue;
      end
      for (int i = 0; i < count; i++)
        if (records[i] != vectors[base + 292 + i]) begin
          wrong++;
          fail($sformatf("unfold.hex case %0d record %0d: reference %08h, vector %08h", n, i, records[i],
                         vectors[base + 292 + i]));
        end
    end
    $display("  unfold.hex: %0d cases, %0d differ", cases, wrong);
  endfunction

  function automatic void check_capture_vectors();
    int cases;
    int base;
    int words;
    int wrong;
    int total;
    capture_config_t settings;
    capture_state_t state;
    capture_word_t result;
    if (!load_vectors("tests/cases/vectors/capture.hex"))
      return;
    cases = vector_int(0);
    check(cases > 0, "capture.hex holds no case");
    base = 1;
    wrong = 0;
    total = 0;
    for (int n = 0; n < cases; n++) begin
      settings.mean_shift = vector_int(base);
      settings.holdoff = vector_int(base + 1);
      settings.veto_band = vector_int(base + 2);
      settings.settle = vector_int(base + 3);
      settings.timeout = vector_int(base + 4);
      settings.negative_polarity = vector_int(base + 5) != 0;
      settings.threshold = vector_int(base + 6);
      settings.self_trigger_enable = vector_int(base + 7) != 0;
      settings.trig_in_enable = 1'b0;
      words = vector_int(base + 8);
      base += 9;
      state = '{acquire_pending: 1'b1, mean: 0, settle_count: 0, holdoff_count: 0, veto_timer: 0, previous_d1: 0};
      for (int w = 0; w < words; w++) begin
        result = capture_step(state, settings, vector_int(base), vector_int(base + 1), 1'b0);
        total++;
        if (result.d0 != vector_int(base + 2) || result.d1 != vector_int(base + 3) ||
            int'(result.settled) != vector_int(base + 4) || int'(result.self_trigger) != vector_int(base + 5) ||
            result.baseline != vector_int(base + 6)) begin
          if (wrong++ < 3)
            fail($sformatf("capture.hex case %0d word %0d: reference d %0d %0d settled %0d trigger %0d b %0d, vector %0d %0d %0d %0d %0d",
                           n, w, result.d0, result.d1, result.settled, result.self_trigger, result.baseline,
                           vector_int(base + 2), vector_int(base + 3), vector_int(base + 4), vector_int(base + 5),
                           vector_int(base + 6)));
        end
        base += 7;
      end
    end
    $display("  capture.hex: %0d cases, %0d words, %0d differ", cases, total, wrong);
  endfunction

  function automatic void check_vectors();
    $display("checking the reference functions against the committed vectors");
    check_deconv_vectors();
    check_unfold_vectors();
    check_capture_vectors();
  endfunction
