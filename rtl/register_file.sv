// Register file

module register_file
  import cutter_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             reg_request,
  input  logic                             reg_write,
  // Ignore the byte offset bits, since every register is a whole aligned word.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                      reg_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                      reg_wdata,
  input  logic [3:0]                       reg_wstrb,
  output logic                             reg_done,
  output logic [31:0]                      reg_rdata,
  output logic [1:0]                       reg_resp,

  output channel_cfg_t [CHANNELS-1:0]      channel_cfg,

  output logic                             store_request,
  output logic                             store_write,
  output logic [7:0]                       store_address,
  output logic [31:0]                      store_wdata,
  input  logic                             store_ack,
  input  logic [31:0]                      store_rdata,
  input  logic [1:0]                       store_resp,

  input  logic                             core_in_reset,
  input  logic                             filter_busy,
  input  logic                             unfolder_busy,
  input  logic                             fifo_empty,
  input  logic [8:0]                       fifo_level,
  input  logic [CHANNELS-1:0]              in_flight,
  input  logic [EPOCH_BITS-1:0]            epoch,
  input  logic [TIME_BITS-1:0]             time_read,
  input  logic [31:0]                      records_count,
  input  logic [CHANNELS-1:0][11:0]        baseline,
  input  logic [CHANNELS-1:0]              settled,
  input  logic [CHANNELS-1:0][31:0]        windows_count,
  input  logic [CHANNELS-1:0][31:0]        lost_count
);

  // fixed values
  localparam logic [31:0] ID_VALUE = {16'h5744, 8'h01, 8'(FILTER_LANES)};

  // pack a channel register
  function automatic logic [31:0] settings_word(channel_cfg_t settings, logic [2:0] index);
    logic [31:0] word;
    word = '0;
    case (index)
      3'd0: begin
        word[0] = settings.enable;
        word[1] = settings.self_trigger_enable;
        word[2] = settings.trig_in_enable;
        word[3] = settings.negative_polarity;
      end
      3'd1: begin
        word[11:0] = settings.threshold;
        word[22:16] = settings.pretrigger;
      end
      3'd2: begin
        word[3:0] = settings.mean_shift;
        word[15:8] = settings.holdoff;
        word[27:16] = settings.veto_band;
      end
      3'd3: begin
        word[7:0] = settings.settle;
        word[15:8] = settings.timeout;
      end
      3'd4: begin
        word[14:0] = settings.residual_threshold;
        word[20:16] = settings.template_peak;
        word[27:24] = settings.output_shift;
      end
      default: begin
        word = '0;
      end
    endcase
    return word;
  endfunction

  // address decode
  logic       global_space;
  logic       channel_space;
  logic       store_space;
  logic [1:0] channel_index;
  logic [2:0] register_index;

  assign global_space = reg_address[11:5] == 7'h00;
  assign channel_space = reg_address[11:7] == 5'h02;
  assign store_space = reg_address[11:10] == 2'b01;
  assign channel_index = reg_address[6:5];
  assign register_index = reg_address[4:2];

  // status word
  logic [31:0] status_word;

  always_comb begin
    status_word = '0;
    status_word[0] = core_in_reset;
    if (!core_in_reset) begin
      status_word[1] = filter_busy;
      status_word[2] = unfolder_busy;
      status_word[3] = fifo_empty;
      status_word[12:4] = fifo_level;
      status_word[19:16] = in_flight;
    end
  end

  // read value and response
  channel_cfg_t selected_settings;
  logic [15:0]  time_high;
  logic [31:0]  access_data;
  logic [1:0]   access_resp;
  logic         core_access;

  assign selected_settings = channel_cfg[channel_index];

  always_comb begin
    access_data = '0;
    access_resp = RESP_OKAY;
    core_access = 1'b0;

    if (global_space) begin
      case (register_index)
        3'd0: begin
          access_data = ID_VALUE;
        end
        3'd1: begin
          access_data = status_word;
        end
        3'd2: begin
          access_data[EPOCH_BITS-1:0] = epoch;
          core_access = 1'b1;
        end
        3'd3: begin
          access_data = time_read[31:0];
          core_access = 1'b1;
        end
        3'd4: begin
          access_data[15:0] = time_high;
        end
        3'd5: begin
          access_data = records_count;
          core_access = 1'b1;
        end
        default: begin
          access_resp = RESP_DECERR;
        end
      endcase
    end else if (channel_space) begin
      case (register_index)
        3'd5: begin
          access_data[11:0] = baseline[channel_index];
          access_data[16] = settled[channel_index];
          core_access = 1'b1;
        end
        3'd6: begin
          access_data = windows_count[channel_index];
          core_access = 1'b1;
        end
        3'd7: begin
          access_data = lost_count[channel_index];
          core_access = 1'b1;
        end
        default: begin
          access_data = settings_word(selected_settings, register_index);
        end
      endcase
    end else if (store_space) begin
      core_access = 1'b1;
      if (reg_write && reg_wstrb != 4'hF) begin
        access_resp = RESP_SLVERR;
      end
    end else begin
      access_resp = RESP_DECERR;
    end

    if (core_access && core_in_reset) begin
      access_data = '0;
      access_resp = RESP_SLVERR;
    end
  end

  // store handshake conditions
  logic       store_busy;
  logic       store_start;
  logic       store_raise;
  logic       store_abort;
  logic       store_finish;
  logic [4:0] store_holdoff;

  assign store_start = reg_request && store_space && access_resp == RESP_OKAY;
  assign store_abort = store_busy && core_in_reset;
  assign store_finish = store_busy && !core_in_reset && store_request && store_ack;

  // Raise the request only once the previous acknowledge has fallen, so an
  // acknowledge left over from the last access is never taken for this one.
  assign store_raise = store_busy && !core_in_reset && !store_request && !store_ack && store_holdoff == 5'd0;

  // Hold the store off for 16 cycles (32 clk_core cycles, the store's answer
  // limit) after a configuration reset. An access dropped by the reset may
  // still be served in that time, and it must see its own fields and must not
  // answer the next access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_holdoff <= 5'd16;
    end else if (store_holdoff != 5'd0) begin
      store_holdoff <= store_holdoff - 5'd1;
    end
  end

  // response and store request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
      reg_resp <= RESP_OKAY;
      store_busy <= 1'b0;
      store_request <= 1'b0;
    end else begin
      reg_done <= (reg_request && !store_start) || store_abort || store_finish;

      if (reg_request) begin
        reg_resp <= access_resp;
      end else if (store_abort) begin
        reg_resp <= RESP_SLVERR;
      end else if (store_finish) begin
        reg_resp <= store_resp;
      end

      if (store_start) begin
        store_busy <= 1'b1;
      end else if (store_abort || store_finish) begin
        store_busy <= 1'b0;
      end

      if (store_abort || store_finish) begin
        store_request <= 1'b0;
      end else if (store_raise) begin
        store_request <= 1'b1;
      end
    end
  end

  // Copy the store fields as the request rises. The slave holds its request
  // fields until the response, and the store may still read these after a
  // configuration reset.
  always_ff @(posedge clk) begin
    if (store_raise) begin
      store_write <= reg_write;
      store_address <= reg_address[9:2];
      store_wdata <= reg_wdata;
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (reg_request) begin
      reg_rdata <= access_data;
    end else if (store_finish) begin
      reg_rdata <= store_rdata;
    end
  end

  // time base high word
  logic time_low_read;

  assign time_low_read = reg_request && !reg_write && global_space && register_index == 3'd3 && !core_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_high <= '0;
    end else if (time_low_read) begin
      time_high <= time_read[47:32];
    end
  end

  // byte writes of each channel register
  logic       control_write;
  logic [2:0] trigger_write;
  logic [3:0] baseline_cfg_write;
  logic [1:0] timing_write;
  logic [3:0] unfold_write;

  assign control_write = register_index == 3'd0 && reg_wstrb[0];
  assign trigger_write = register_index == 3'd1 ? reg_wstrb[2:0] : 3'b000;
  assign baseline_cfg_write = register_index == 3'd2 ? reg_wstrb : 4'b0000;
  assign timing_write = register_index == 3'd3 ? reg_wstrb[1:0] : 2'b00;
  assign unfold_write = register_index == 3'd4 ? reg_wstrb : 4'b0000;

  // channel register banks
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic         bank_write;
    logic         bank_enable;
    logic         bank_clock;
    channel_cfg_t settings;

    assign bank_write = reg_request && reg_write && channel_space && channel_index == 2'(c)
                        && register_index <= 3'd4;

    // Open the gate during reset, which the bank takes at a clock edge. The
    // reset then reaches the values that the core reads through timed paths,
    // not through the flops' clear arcs.
    assign bank_enable = bank_write || !rst_n;

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (scan_en),
      .gated_clock (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      if (!rst_n) begin
        settings.enable <= 1'b0;
        settings.self_trigger_enable <= 1'b0;
        settings.trig_in_enable <= 1'b0;
        settings.negative_polarity <= 1'b0;
        settings.threshold <= 12'd100;
        settings.pretrigger <= 7'd32;
        settings.mean_shift <= 4'd4;
        settings.holdoff <= 8'd16;
        settings.veto_band <= 12'd20;
        settings.settle <= 8'd8;
        settings.timeout <= 8'd16;
        settings.residual_threshold <= 15'd256;
        settings.template_peak <= 5'd4;
        settings.output_shift <= 4'd12;
      end else begin
        if (control_write) begin
          settings.enable <= reg_wdata[0];
          settings.self_trigger_enable <= reg_wdata[1];
          settings.trig_in_enable <= reg_wdata[2];
          settings.negative_polarity <= reg_wdata[3];
        end

        if (trigger_write[0]) begin
          settings.threshold[7:0] <= reg_wdata[7:0];
        end
        if (trigger_write[1]) begin
          settings.threshold[11:8] <= reg_wdata[11:8];
        end
        if (trigger_write[2]) begin
          settings.pretrigger <= reg_wdata[22:16];
        end

        if (baseline_cfg_write[0]) begin
          settings.mean_shift <= reg_wdata[3:0];
        end
        if (baseline_cfg_write[1]) begin
          settings.holdoff <= reg_wdata[15:8];
        end
        if (baseline_cfg_write[2]) begin
          settings.veto_band[7:0] <= reg_wdata[23:16];
        end
        if (baseline_cfg_write[3]) begin
          settings.veto_band[11:8] <= reg_wdata[27:24];
        end

        if (timing_write[0]) begin
          settings.settle <= reg_wdata[7:0];
        end
        if (timing_write[1]) begin
          settings.timeout <= reg_wdata[15:8];
        end

        if (unfold_write[0]) begin
          settings.residual_threshold[7:0] <= reg_wdata[7:0];
        end
        if (unfold_write[1]) begin
          settings.residual_threshold[14:8] <= reg_wdata[14:8];
        end
        if (unfold_write[2]) begin
          settings.template_peak <= reg_wdata[20:16];
        end
        if (unfold_write[3]) begin
          settings.output_shift <= reg_wdata[27:24];
        end
      end
    end

    assign channel_cfg[c] = settings;
  end

endmodule
