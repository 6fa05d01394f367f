// Trigger control and window queue

module trigger_control
  import cutter_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  channel_cfg_t [CHANNELS-1:0]     cfg,
  input  logic [CHANNELS-1:0]             word_valid,
  input  logic [CHANNELS-1:0][25:0]       word_samples,
  input  logic [CHANNELS-1:0]             self_trigger,
  input  logic [CHANNELS-1:0]             settled,
  input  logic                            trig_aligned,
  input  logic [STAMP_BITS-1:0]           time_now,
  input  logic [EPOCH_BITS-1:0]           epoch,
  input  logic                            sync_pulse,
  output logic [CHANNELS-1:0]             ring_write,
  output logic [CHANNELS-1:0][7:0]        ring_write_address,
  output logic [CHANNELS-1:0][25:0]       ring_write_data,
  output logic                            window_valid,
  output window_t                         window_head,
  input  logic                            window_take,
  input  logic                            window_release,
  input  logic [1:0]                      release_channel,
  input  logic                            release_slot,
  output logic [CHANNELS-1:0]             channel_locked,
  output logic [CHANNELS-1:0][31:0]       windows_count,
  output logic [CHANNELS-1:0][31:0]       lost_count
);

  localparam int SLOTS = 2;
  localparam int QUEUE_BITS = $clog2(CHANNELS * SLOTS + 1);

  // Distance from the write address to a window's first word. It counts
  // down by one per written word, so 0 stalls the ring and 129 marks the
  // window's last word.
  localparam logic [7:0] LAST_WORD_DISTANCE = 8'd129;

  // per channel
  logic [7:0] write_address [CHANNELS];
  logic [6:0] run_length_next [CHANNELS];
  logic       older_slot [CHANNELS];

  // A second copy of the run drives the clash compare alone, so that no
  // drive-1 flop carries both the compare and the header captures. Both
  // are kept, because synthesis merges equal flops and keeps whichever is
  // marked.
  (* keep *) logic [CHANNELS-1:0][6:0] run_length;
  (* keep *) logic [CHANNELS-1:0][6:0] run_length_copy;

  // per locked window
  logic                  locked [CHANNELS][SLOTS];
  logic                  open [CHANNELS][SLOTS];
  logic                  pending [CHANNELS][SLOTS];
  logic                  queued [CHANNELS][SLOTS];
  logic [2:0]            position [CHANNELS][SLOTS];
  logic [7:0]            distance [CHANNELS][SLOTS];
  logic [7:0]            first_word [CHANNELS][SLOTS];
  logic                  source [CHANNELS][SLOTS];
  logic                  shortened [CHANNELS][SLOTS];
  logic                  sync_in_span [CHANNELS][SLOTS];
  logic [EPOCH_BITS-1:0] window_epoch [CHANNELS][SLOTS];
  logic [STAMP_BITS-1:0] time_stamp [CHANNELS][SLOTS];

  // shared
  logic                  trig_previous;
  logic [6:0]            since_sync;
  logic [QUEUE_BITS-1:0] queue_count;

  // find the trig_in rising edge
  logic trig_rise;

  assign trig_rise = trig_aligned && !trig_previous;

  // stall, write and accept, per channel
  logic stall [CHANNELS];
  logic written [CHANNELS];
  logic trigger [CHANNELS];
  logic clash [CHANNELS][SLOTS];
  logic accept [CHANNELS];
  logic lost [CHANNELS];
  logic free_slot [CHANNELS];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      stall[c] = word_valid[c]
              && ((locked[c][0] && distance[c][0] == 8'd0) || (locked[c][1] && distance[c][1] == 8'd0));
      written[c] = word_valid[c] && !stall[c];
      trigger[c] = self_trigger[c] || (settled[c] && trig_rise && cfg[c].trig_in_enable);

      // A locked first word within the 127 - min(P, R) words still to come
      // would stall the new window before it completes.
      for (int s = 0; s < SLOTS; s++) begin
        clash[c][s] = locked[c][s] && ((9'(distance[c][s]) + 9'(run_length_copy[c])) <= 9'd127);
      end

      accept[c] = trigger[c] && written[c] && !(locked[c][0] && locked[c][1])
               && !clash[c][0] && !clash[c][1];
      lost[c] = trigger[c] && !accept[c];
      free_slot[c] = locked[c][0];
    end
  end

  // drive the rings
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      ring_write[c] = written[c];
      ring_write_address[c] = write_address[c];
      ring_write_data[c] = word_samples[c];
      channel_locked[c] = locked[c][0] || locked[c][1];
    end
  end

  // Queue places for windows completed in the previous cycle. They enter
  // behind the queue in channel order, and the older window of a channel
  // goes first.
  logic                  pop;
  logic [QUEUE_BITS-1:0] queue_base;
  logic [QUEUE_BITS-1:0] queue_next_count;
  logic [2:0]            entry_position [CHANNELS][SLOTS];
  logic [1:0]            pending_count [CHANNELS];

  assign pop = window_take;
  assign queue_base = queue_count - QUEUE_BITS'(pop);

  always_comb begin
    logic [QUEUE_BITS-1:0] offset;

    offset = queue_base;
    for (int c = 0; c < CHANNELS; c++) begin
      pending_count[c] = 2'(pending[c][0]) + 2'(pending[c][1]);
      for (int s = 0; s < SLOTS; s++) begin
        entry_position[c][s] = 3'(offset);
        if (s != 32'(older_slot[c]) && pending[c][older_slot[c]]) begin
          entry_position[c][s] = 3'(offset + 1'b1);
        end
      end
      offset = offset + QUEUE_BITS'(pending_count[c]);
    end
    queue_next_count = offset;
  end

  // Find the next head without the place adders. It is the queued window
  // behind the one taken, or the first entering window when the queue runs
  // empty.
  logic    next_queued [CHANNELS][SLOTS];
  logic    next_position_zero [CHANNELS][SLOTS];
  logic    head_in_queue;
  logic    earlier_pending;
  logic    head_found;
  window_t next_head;

  assign head_in_queue = queue_count > QUEUE_BITS'(pop);

  always_comb begin
    earlier_pending = 1'b0;
    head_found = 1'b0;
    next_head = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < SLOTS; s++) begin
        next_queued[c][s] = pending[c][s] || (queued[c][s] && !(pop && position[c][s] == 3'd0));
        if (head_in_queue) begin
          next_position_zero[c][s] = queued[c][s] && position[c][s] == 3'(pop);
        end else begin
          next_position_zero[c][s] = pending[c][s] && !earlier_pending
                                  && (s == 32'(older_slot[c]) || !pending[c][older_slot[c]]);
        end

        if (next_position_zero[c][s]) begin
          head_found = 1'b1;
          next_head.channel = 2'(c);
          next_head.ring_slot = 1'(s);
          next_head.first_word = first_word[c][s];
          next_head.source = source[c][s];
          next_head.shortened = shortened[c][s];
          next_head.sync_in_span = sync_in_span[c][s];
          next_head.epoch = window_epoch[c][s];
          next_head.time_stamp = time_stamp[c][s];
        end
      end
      earlier_pending = earlier_pending || pending[c][0] || pending[c][1];
    end
  end

  // keep the queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      window_valid <= 1'b0;
      window_head <= '0;
    end else begin
      queue_count <= queue_next_count;
      window_valid <= head_found;
      window_head <= next_head;
    end
  end

  // Hold the run at P, since only min(P, R) is ever used.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!written[c]) begin
        run_length_next[c] = '0;
      end else if (run_length[c] >= cfg[c].pretrigger) begin
        run_length_next[c] = cfg[c].pretrigger;
      end else begin
        run_length_next[c] = run_length[c] + 1'b1;
      end
    end
  end

  // write pointer, run and trig_in history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_previous <= 1'b1;
      since_sync <= 7'd127;
      for (int c = 0; c < CHANNELS; c++) begin
        write_address[c] <= '0;
        run_length[c] <= '0;
        run_length_copy[c] <= '0;
      end
    end else begin
      trig_previous <= trig_aligned;

      if (sync_pulse) begin
        since_sync <= '0;
      end else if (since_sync != 7'd127) begin
        since_sync <= since_sync + 1'b1;
      end

      for (int c = 0; c < CHANNELS; c++) begin
        run_length[c] <= run_length_next[c];
        run_length_copy[c] <= run_length_next[c];

        if (written[c]) begin
          write_address[c] <= write_address[c] + 1'b1;
        end
      end
    end
  end

  // lock, complete, queue and release windows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        older_slot[c] <= 1'b0;
        for (int s = 0; s < SLOTS; s++) begin
          locked[c][s] <= 1'b0;
          open[c][s] <= 1'b0;
          pending[c][s] <= 1'b0;
          queued[c][s] <= 1'b0;
          position[c][s] <= '0;
          distance[c][s] <= '0;
        end
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int s = 0; s < SLOTS; s++) begin
          queued[c][s] <= next_queued[c][s];
          if (pending[c][s]) begin
            position[c][s] <= entry_position[c][s];
          end else begin
            position[c][s] <= position[c][s] - 3'(pop);
          end
          pending[c][s] <= 1'b0;

          if (written[c]) begin
            distance[c][s] <= distance[c][s] - 1'b1;
          end

          // complete or discard an open window
          if (open[c][s] && !word_valid[c]) begin
            locked[c][s] <= 1'b0;
            open[c][s] <= 1'b0;
          end else if (open[c][s] && written[c] && distance[c][s] == LAST_WORD_DISTANCE) begin
            open[c][s] <= 1'b0;
            pending[c][s] <= 1'b1;
          end

          if (window_release && release_channel == 2'(c) && release_slot == 1'(s)) begin
            locked[c][s] <= 1'b0;
          end

          // Lock the new window. With min(P, R) = 127 the trigger word is
          // also its last word, so it completes at once.
          if (accept[c] && free_slot[c] == 1'(s)) begin
            locked[c][s] <= 1'b1;
            open[c][s] <= run_length[c] != 7'd127;
            pending[c][s] <= run_length[c] == 7'd127;
            distance[c][s] <= ~{1'b0, run_length[c]};
            older_slot[c] <= locked[c][1 - s] ? 1'(1 - s) : 1'(s);
          end
        end
      end
    end
  end

  // record the header fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int s = 0; s < SLOTS; s++) begin
          first_word[c][s] <= '0;
          source[c][s] <= 1'b0;
          shortened[c][s] <= 1'b0;
          sync_in_span[c][s] <= 1'b0;
          window_epoch[c][s] <= '0;
          time_stamp[c][s] <= '0;
        end
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (open[c][s] && sync_pulse) begin
            sync_in_span[c][s] <= 1'b1;
          end

          if (accept[c] && free_slot[c] == 1'(s)) begin
            first_word[c][s] <= write_address[c] - 8'(run_length[c]);
            source[c][s] <= !self_trigger[c];
            shortened[c][s] <= run_length[c] < cfg[c].pretrigger;
            sync_in_span[c][s] <= sync_pulse || (since_sync < run_length[c]);
            window_epoch[c][s] <= epoch;
            time_stamp[c][s] <= time_now - STAMP_BITS'(run_length[c]);
          end
        end
      end
    end
  end

  // Count lost triggers a cycle late, to keep the accept decision off the
  // counters' carry chains.
  logic lost_delayed [CHANNELS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        lost_delayed[c] <= 1'b0;
        windows_count[c] <= '0;
        lost_count[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        lost_delayed[c] <= lost[c];
        windows_count[c] <= windows_count[c] + 32'(pending_count[c]);
        if (lost_delayed[c]) begin
          lost_count[c] <= lost_count[c] + 1'b1;
        end
      end
    end
  end

  // invariants
  for (genvar c = 0; c < CHANNELS; c++) begin : g_check
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assert property (@(posedge clk) disable iff (!rst_n)
        !(ring_write[c] && locked[c][s] && ring_write_address[c] == first_word[c][s]));
    end

    assert property (@(posedge clk) disable iff (!rst_n)
      !(accept[c] && locked[c][0] && locked[c][1]));
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    queue_next_count <= QUEUE_BITS'(CHANNELS * SLOTS));

  assert property (@(posedge clk) disable iff (!rst_n)
    !window_take || window_valid);

endmodule
