// Cutter-WDU AXI4-Lite master and resets

  localparam int AXI_TIMEOUT = 200;

  int axi_ready_mode = READY_HIGH;
  longint cfg_edge = 0;
  bit write_busy = 1'b0;
  bit read_busy = 1'b0;
  int writes_outstanding = 0;
  int reads_outstanding = 0;
  longint write_accept_word = 0;
  longint write_response_word = 0;
  longint read_accept_word = 0;
  longint read_response_word = 0;
  int write_latency = 0;
  int read_latency = 0;
  int filter_lanes = 0;

  longint cfg_reset_fall = -1000;
  longint cfg_reset_rise = -1000;

  function automatic bit cfg_reset_window(longint cfg_index, int lead, int trail);
    return cfg_index >= cfg_reset_fall + lead && cfg_index <= cfg_reset_rise + trail;
  endfunction

  function automatic void watch_axi(longint cfg_index);
    if (axi_bvalid && axi_bready) begin
      check(writes_outstanding > 0, "write response with no write outstanding");
      if (writes_outstanding > 0)
        writes_outstanding--;
    end
    if (axi_rvalid && axi_rready) begin
      check(reads_outstanding > 0, "read response with no read outstanding");
      if (reads_outstanding > 0)
        reads_outstanding--;
    end
    if ((axi_awready || axi_wready) && !cfg_reset_window(cfg_index, 0, 2))
      check(axi_awready && axi_wready && axi_awvalid && axi_wvalid,
            "awready and wready are not raised together for a write with both channels valid");
    if (axi_awvalid && axi_awready)
      writes_outstanding++;
    if (axi_arvalid && axi_arready)
      reads_outstanding++;
    if (cfg_reset_window(cfg_index, 3, 2)) begin
      check(!axi_awready && !axi_wready && !axi_arready && !axi_bvalid && !axi_rvalid,
            "an AXI ready or valid is high while the register interface is in reset");
      writes_outstanding = 0;
      reads_outstanding = 0;
    end
  endfunction

  // Watch handshakes and drive the response readies
  always @(posedge clk_cfg) begin
    longint cfg_index;
    cfg_index = cfg_edge + 1;

    // Judge nothing before the first reset has acted, since a netlist starts from random state
    if (cfg_index >= 4)
      watch_axi(cfg_index);
    if (axi_ready_mode == READY_HIGH) begin
      axi_bready <= 1'b1;
      axi_rready <= 1'b1;
    end else begin
      axi_bready <= random_word() % 2 == 0;
      axi_rready <= random_word() % 2 == 0;
    end
    cfg_edge <= cfg_index;
  end

  // Write and read engines, each serving one request at a time
  bit write_request = 1'b0;
  logic [11:0] request_write_address = '0;
  logic [31:0] request_write_data = '0;
  logic [3:0] request_write_strobe = '0;
  int request_write_response = 0;
  bit read_request = 1'b0;
  logic [11:0] request_read_address = '0;
  logic [31:0] request_read_data = '0;
  int request_read_response = 0;

  initial forever begin
    int waited;
    bit taken;
    longint accepted;
    wait (write_request);
    #(drive_delay);
    axi_awaddr = request_write_address;
    axi_awvalid = 1'b1;
    axi_wdata = request_write_data;
    axi_wstrb = request_write_strobe;
    axi_wvalid = 1'b1;
    taken = 1'b0;
    waited = 0;
    request_write_response = NO_RESPONSE;
    accepted = word_now;
    forever begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) begin
        request_write_response = DROPPED;
        break;
      end
      if (axi_bvalid && axi_bready && taken) begin
        request_write_response = int'(axi_bresp);
        write_response_word = word_now + 1;
        write_latency = int'(word_now + 1 - accepted);
        break;
      end
      if (axi_awvalid && axi_awready) begin
        taken = 1'b1;
        accepted = word_now + 1;
        write_accept_word = accepted;
        #(drive_delay);
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %03h: no response in %0d clk_cfg cycles", request_write_address, AXI_TIMEOUT));
        break;
      end
    end
    if (axi_awvalid) begin
      #(drive_delay);
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
    end
    write_request = 1'b0;
  end

  initial forever begin
    int waited;
    bit taken;
    longint accepted;
    wait (read_request);
    #(drive_delay);
    axi_araddr = request_read_address;
    axi_arvalid = 1'b1;
    taken = 1'b0;
    waited = 0;
    request_read_response = NO_RESPONSE;
    request_read_data = '0;
    accepted = word_now;
    forever begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) begin
        request_read_response = DROPPED;
        break;
      end
      if (axi_rvalid && axi_rready && taken) begin
        request_read_response = int'(axi_rresp);
        request_read_data = axi_rdata;
        read_response_word = word_now + 1;
        read_latency = int'(word_now + 1 - accepted);
        break;
      end
      if (axi_arvalid && axi_arready) begin
        taken = 1'b1;
        accepted = word_now + 1;
        read_accept_word = accepted;
        #(drive_delay);
        axi_arvalid = 1'b0;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %03h: no response in %0d clk_cfg cycles", request_read_address, AXI_TIMEOUT));
        break;
      end
    end
    if (axi_arvalid) begin
      #(drive_delay);
      axi_arvalid = 1'b0;
    end
    read_request = 1'b0;
  end

  // A transaction starts on the clk_cfg edge that the caller resumed on
  task automatic axi_write_now(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               output int response);
    while (write_busy)
      @(posedge clk_cfg);
    write_busy = 1'b1;
    request_write_address = address;
    request_write_data = data;
    request_write_strobe = strobe;
    write_request = 1'b1;
    wait (!write_request);
    response = request_write_response;
    write_busy = 1'b0;
  endtask

  task automatic axi_read_now(input logic [11:0] address, output logic [31:0] data, output int response);
    while (read_busy)
      @(posedge clk_cfg);
    read_busy = 1'b1;
    request_read_address = address;
    read_request = 1'b1;
    wait (!read_request);
    data = request_read_data;
    response = request_read_response;
    read_busy = 1'b0;

    // Error answers carry no data
    if (response == SLVERR || response == DECERR)
      check(data == '0, $sformatf("read of %03h answers %s with data %08h", address,
                                  response == SLVERR ? "SLVERR" : "DECERR", data));
  endtask

  // Expected responses and read data

  function automatic bit is_store(logic [11:0] address);
    return address >= 12'h400 && address <= 12'h7FC;
  endfunction

  function automatic bit is_channel_register(logic [11:0] address);
    return address >= 12'h100 && address < 12'h180;
  endfunction

  function automatic bit is_core_resource(logic [11:0] address);
    if (is_store(address))
      return 1'b1;
    if (address == EPOCH || address == TIME_LOW || address == RECORDS)
      return 1'b1;
    return is_channel_register(address) && address[4:2] >= 3'(CH_BASELINE);
  endfunction

  function automatic bit is_mapped(logic [11:0] address);
    return address <= RECORDS || is_channel_register(address) || is_store(address);
  endfunction

  function automatic bit core_in_reset_now();
    return core_reset_window(word_now + 1, 2, 2);
  endfunction

  function automatic int expected_write_response(logic [11:0] address, logic [3:0] strobe);
    int word;
    int channel;
    if (!is_mapped(address))
      return DECERR;
    if (!is_store(address))
      return OKAY;
    if (strobe != 4'hF)
      return SLVERR;
    word = int'((address - 12'h400) >> 2);
    channel = word / 64;
    if (word % 64 < 32 && shadow_channel[channel][CH_CONTROL][0])
      return SLVERR;
    return OKAY;
  endfunction

  function automatic void shadow_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    int channel;
    int index;
    logic [31:0] mask;
    if (is_store(address)) begin
      shadow_store[(address - 12'h400) >> 2] = data;
      store_known[(address - 12'h400) >> 2] = 1'b1;
      store_ambiguous[(address - 12'h400) >> 2] = 1'b0;
      return;
    end
    if (!is_channel_register(address))
      return;
    channel = int'((address - 12'h100) >> 5);
    index = int'(address[4:2]);
    mask = CHANNEL_MASK[index];
    for (int b = 0; b < 4; b++)
      if (!strobe[b])
        mask[8 * b +: 8] = 8'h00;
    shadow_channel[channel][index] = (shadow_channel[channel][index] & ~mask) | (data & mask);
  endfunction

  // Register access with the response checked and the model kept up to date

  function automatic void written(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int response,
                                  int expected);
    int channel;
    bit was_enabled;
    capture_config_t settings;
    check(response == expected, $sformatf("write %08h to %03h (strobe %h) answers %0d, expected %0d", data, address,
                                          strobe, response, expected));
    if (response != OKAY)
      return;
    channel = int'((address - 12'h100) >> 5);
    was_enabled = is_channel_register(address) ? shadow_channel[channel][CH_CONTROL][0] : 1'b0;
    shadow_write(address, data, strobe);
    if (!is_channel_register(address) || address[4:2] > 3'(CH_UNFOLD))
      return;

    // An enable acts from a word between the write's acceptance and two cycles after its response
    settings = config_of(channel);
    if (!was_enabled && shadow_channel[channel][CH_CONTROL][0]) begin
      add_event(write_accept_word, EVENT_ENABLE, channel, settings);
      add_uncertain(channel, write_accept_word, write_response_word + 6 + 16 * settings.settle);
    end else if (was_enabled && !shadow_channel[channel][CH_CONTROL][0]) begin
      add_event(write_response_word + 4, EVENT_DISABLE, channel, settings);
      add_uncertain(channel, write_accept_word, write_response_word + 4);
      discard_allowance[channel] += 2;
    end else if (was_enabled) begin
      add_event(write_response_word + 4, EVENT_CONFIG, channel, settings);
    end
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    int response;
    int expected;
    expected = expected_write_response(address, strobe);
    @(posedge clk_cfg);
    axi_write_now(address, data, strobe, response);
    written(address, data, strobe, response, expected);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output int response);
    @(posedge clk_cfg);
    axi_read_now(address, data, response);
  endtask

  // Read and compare with the shadow, for registers and store words with a known value
  function automatic void compare_read(logic [11:0] address, logic [31:0] data, int response, logic [31:0] expected,
                                       logic [31:0] mask);
    int expected_response;
    expected_response = is_mapped(address) ? OKAY : DECERR;
    check(response == expected_response, $sformatf("read of %03h answers %0d, expected %0d", address, response,
                                                   expected_response));
    check((data & mask) == (expected & mask), $sformatf("read of %03h gives %08h, expected %08h (mask %08h)",
                                                        address, data, expected, mask));
  endfunction

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    int response;
    read_register(address, data, response);
    compare_read(address, data, response, expected, mask);
  endtask

  function automatic logic [11:0] channel_address(int channel, int index);
    return 12'(12'h100 + 12'h20 * channel + 4 * index);
  endfunction

  function automatic logic [11:0] store_address(int word);
    return 12'(12'h400 + 4 * word);
  endfunction

  task automatic read_id();
    logic [31:0] data;
    int response;
    read_register(ID, data, response);
    check(response == OKAY && data[31:8] == 24'h5744_01, $sformatf("ID reads %08h", data));
    filter_lanes = int'(data[7:0]);
    check(filter_lanes > 0, "ID reports no filter lanes");
  endtask

  // Resets, each low for the given number of its own clock cycles

  // Mark the reset edges and model events, then drive the ports. Call on a clk_core edge.
  task automatic assert_resets(bit core, bit cfg);
    if (core) begin
      core_reset_fall = word_now + 2;
      core_reset_rise = 64'h7FFF_FFFF_FFFF;
      add_event(core_reset_fall, EVENT_CORE_RESET, 0, model_config[0]);
    end
    if (cfg) begin
      cfg_reset_fall = clk_cfg ? cfg_edge + 2 : cfg_edge + 1;
      cfg_reset_rise = 64'h7FFF_FFFF_FFFF;
      for (int c = 0; c < CHANNELS; c++)
        if (shadow_channel[c][CH_CONTROL][0]) begin
          add_event(word_now + 16, EVENT_DISABLE, c, model_config[c]);
          add_uncertain(c, word_now, word_now + 16);
          discard_allowance[c] += 2;
        end
      reset_shadow_registers();
    end
    #(drive_delay);
    if (core)
      rst_core_n = 1'b0;
    if (cfg)
      rst_cfg_n = 1'b0;
  endtask

  task automatic release_resets(bit core, bit cfg);
    if (core) begin
      core_reset_rise = word_now + 2;
      add_event(core_reset_rise, EVENT_CORE_RELEASE, 0, model_config[0]);
      for (int c = 0; c < CHANNELS; c++)
        if (shadow_channel[c][CH_CONTROL][0])
          add_uncertain(c, core_reset_rise, core_reset_rise + 12 + 16 * model_config[c].settle);
    end
    if (cfg)
      cfg_reset_rise = clk_cfg ? cfg_edge + 2 : cfg_edge + 1;
    #(drive_delay);
    if (core)
      rst_core_n = 1'b1;
    if (cfg)
      rst_cfg_n = 1'b1;
  endtask

