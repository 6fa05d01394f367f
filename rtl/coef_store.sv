// Coefficient store

module coef_store
  import cutter_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  output logic                filter_phase,
  input  logic                tap_read,
  input  logic [7:0]          tap_address,
  output logic [31:0]         tap_data,

  input  logic                template_request,
  input  logic [1:0]          template_channel,
  output logic                template_valid,
  output logic [3:0]          template_index,
  output logic [31:0]         template_data,

  input  logic                store_request,
  input  logic                store_write,
  input  logic [7:0]          store_address,
  input  logic [31:0]         store_wdata,
  output logic                store_ack,
  output logic [31:0]         store_rdata,
  output logic [1:0]          store_resp,

  input  logic [CHANNELS-1:0] channel_enabled,
  input  logic [CHANNELS-1:0] in_flight
);

  // An AXI access that has waited this many cycles goes ahead of a template
  // load, so that its acknowledge is raised at most 29 cycles after the
  // request is seen.
  localparam logic [4:0] AXI_WAIT_LIMIT = 5'd24;

  typedef enum logic [1:0] {
    AXI_IDLE,
    AXI_WAIT,
    AXI_READ,
    AXI_DONE
  } axi_state_t;

  axi_state_t  axi_state;
  logic [4:0]  axi_age;
  logic        axi_pending;
  logic        axi_overdue;
  logic        axi_protected;
  logic        axi_turn;
  logic        template_turn;
  logic        tap_turn;

  logic        template_active;
  logic [1:0]  template_load_channel;
  logic [3:0]  template_next;
  logic [2:0]  template_pipe;
  logic [3:0]  template_pipe_index [3];
  logic [2:0]  axi_read_pipe;

  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [31:0] sram_wdata;
  logic [31:0] sram_rdata;
  logic [31:0] read_word;

  // Alternate filter and shared cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_phase <= 1'b0;
    end else begin
      filter_phase <= !filter_phase;
    end
  end

  // Arbitrate, templates before AXI unless the AXI access is overdue
  assign axi_pending = (axi_state == AXI_WAIT) || ((axi_state == AXI_IDLE) && store_request);
  assign axi_overdue = (axi_state == AXI_WAIT) && (axi_age >= AXI_WAIT_LIMIT);
  assign tap_turn = filter_phase && tap_read;
  assign template_turn = !filter_phase && template_active && !(axi_pending && axi_overdue);
  assign axi_turn = !filter_phase && axi_pending && !template_turn;

  // Refuse kernel and template writes of a channel that is enabled or busy
  assign axi_protected = store_write && !store_address[5]
                         && (channel_enabled[store_address[7:6]] || in_flight[store_address[7:6]]);

  // Run the AXI handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_state <= AXI_IDLE;
      axi_age <= '0;
      store_ack <= 1'b0;
      store_resp <= RESP_OKAY;
    end else begin
      case (axi_state)
        AXI_IDLE: begin
          axi_age <= '0;
          if (store_request) begin
            axi_state <= AXI_WAIT;
          end
        end

        AXI_WAIT: begin
          axi_age <= axi_age + 5'd1;
        end

        AXI_READ: begin
          if (axi_read_pipe[2]) begin
            axi_state <= AXI_DONE;
            store_ack <= 1'b1;
          end
        end

        AXI_DONE: begin
          if (!store_request) begin
            axi_state <= AXI_IDLE;
            store_ack <= 1'b0;
          end
        end
      endcase

      // Writes answer at once, reads when the word is back
      if (axi_turn) begin
        if (store_write) begin
          axi_state <= AXI_DONE;
          store_ack <= 1'b1;
        end else begin
          axi_state <= AXI_READ;
        end
        store_resp <= axi_protected ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

  // Load templates, one word per shared cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      template_active <= 1'b0;
      template_load_channel <= '0;
      template_next <= '0;
    end else if (template_request) begin
      template_active <= 1'b1;
      template_load_channel <= template_channel;
      template_next <= '0;
    end else if (template_turn) begin
      template_next <= template_next + 4'd1;
      if (template_next == 4'd15) begin
        template_active <= 1'b0;
      end
    end
  end

  // Drive the macro pins from flops. The enable is cleared synchronously,
  // like the other pin flops kept free of an asynchronous reset, so the
  // reset reaches A_MEN only through a timed data path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
    end else begin
      sram_enable <= tap_turn || template_turn || (axi_turn && !axi_protected);
    end
  end

  always_ff @(posedge clk) begin
    sram_write <= axi_turn && store_write;
    sram_wdata <= store_wdata;
    if (tap_turn) begin
      sram_address <= tap_address;
    end else if (template_turn) begin
      sram_address <= {template_load_channel, 2'b01, template_next};
    end else begin
      sram_address <= store_address;
    end
  end

  sram_1p_256x32 u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (sram_enable),
    .write     (sram_write),
    .address   (sram_address),
    .wdata     (sram_wdata),
    .rdata     (sram_rdata)
  );

  // Register the macro output with no logic in front
  always_ff @(posedge clk) begin
    read_word <= sram_rdata;
  end

  assign tap_data = read_word;
  assign template_data = read_word;

  // Follow template and AXI reads to their data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      template_pipe <= '0;
      axi_read_pipe <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        template_pipe_index[stage] <= '0;
      end
    end else begin
      template_pipe <= {template_pipe[1:0], template_turn};
      axi_read_pipe <= {axi_read_pipe[1:0], axi_turn && !store_write};
      template_pipe_index[0] <= template_next;
      template_pipe_index[1] <= template_pipe_index[0];
      template_pipe_index[2] <= template_pipe_index[1];
    end
  end

  assign template_valid = template_pipe[2];
  assign template_index = template_pipe_index[2];

  // Hold the AXI read word until the request falls
  always_ff @(posedge clk) begin
    if (axi_read_pipe[2]) begin
      store_rdata <= read_word;
    end
  end

  one_access_per_cycle : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({tap_turn, template_turn, axi_turn}));

  template_not_restarted : assert property (@(posedge clk) disable iff (!rst_n)
    template_request |-> !template_active);

endmodule
