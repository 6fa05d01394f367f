// Time base

module time_base
  import cutter_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  sync_aligned,
  output logic [TIME_BITS-1:0]  time_now,
  output logic [TIME_BITS-1:0]  time_read,
  output logic [EPOCH_BITS-1:0] epoch,
  output logic                  sync_pulse
);

  localparam int CHUNK_BITS = TIME_BITS / 3;

  // The first word after a core reset reaches this unit's outputs
  // 2 + CAPTURE_LATENCY cycles after the reset releases, so the count starts
  // that far below zero and reads 0 at that word.
  localparam logic [TIME_BITS-1:0] TIME_START = '0 - TIME_BITS'(2 + CAPTURE_LATENCY);

  logic time_started;
  logic sync_previous;
  logic sync_edge;
  logic low_full;
  logic middle_full;

  assign sync_edge = sync_aligned && !sync_previous;

  // Count in three chunks. The carry into each upper chunk comes from a flag
  // set one cycle ahead, so no carry chain runs more than one chunk.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_previous <= 1'b1;
      sync_pulse <= 1'b0;
      time_now <= TIME_START;
      time_started <= 1'b0;
      low_full <= &TIME_START[CHUNK_BITS-1:0];
      middle_full <= &TIME_START[2*CHUNK_BITS-1:0];
      epoch <= '0;
    end else begin
      sync_previous <= sync_aligned;
      sync_pulse <= sync_edge;
      time_started <= time_started || sync_edge || low_full;

      if (sync_edge) begin
        time_now <= '0;
        low_full <= 1'b0;
        middle_full <= 1'b0;
        epoch <= epoch + 1'b1;
      end else begin
        time_now[CHUNK_BITS-1:0] <= time_now[CHUNK_BITS-1:0] + 1'b1;
        low_full <= time_now[CHUNK_BITS-1:0] == {{(CHUNK_BITS-1){1'b1}}, 1'b0};
        middle_full <= time_now[2*CHUNK_BITS-1:0] == {{(2*CHUNK_BITS-1){1'b1}}, 1'b0};
        if (low_full) begin
          time_now[2*CHUNK_BITS-1:CHUNK_BITS] <= time_now[2*CHUNK_BITS-1:CHUNK_BITS] + 1'b1;
        end
        if (middle_full) begin
          time_now[TIME_BITS-1:2*CHUNK_BITS] <= time_now[TIME_BITS-1:2*CHUNK_BITS] + 1'b1;
        end
      end
    end
  end

  // Give register reads 0 until the count reaches 0 at the first word, or a
  // sync clears it. low_full is first set while the count stands at -1.
  assign time_read = time_started ? time_now : '0;

endmodule
