// Hit record FIFO

module hit_fifo
  import cutter_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [31:0] write_data,
  output logic        room,
  output logic [8:0]  level,
  output logic        empty,
  output logic [31:0] records_count,
  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        out_ready
);

  localparam int DEPTH = 256;
  localparam int PREFETCH_DEPTH = 4;

  // Occupancy counts a record from its write until the stream takes it, so a
  // prefetched record still holds its place.
  logic       pop;
  logic [8:0] level_next;

  assign pop = out_valid && out_ready;
  assign level_next = level + 9'(write_enable) - 9'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
      room <= 1'b1;
      records_count <= '0;
    end else begin
      level <= level_next;
      room <= level_next <= 9'(DEPTH - WINDOW_RECORDS);
      records_count <= records_count + 32'(write_enable);
    end
  end

  assign empty = level == 9'd0;

  // Write port pins
  logic       write_pin_enable;
  logic [7:0] write_pin_address;
  logic [31:0] write_pin_data;
  logic [8:0] write_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 9'(write_enable);
    end
  end

  // Clear the pin enables synchronously, so the reset reaches the macro's
  // enables only through timed data paths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pin_enable <= 1'b0;
    end else begin
      write_pin_enable <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    write_pin_address <= write_pointer[7:0];
    write_pin_data <= write_data;
  end

  // Read ahead while the prefetch buffer has a free place for every word in
  // flight. A word written in cycle n is in the macro at the end of n+1, and a
  // read issued from n+1 on samples it at the end of n+2 or later.
  logic       read_issue;
  logic [8:0] read_pointer;
  logic [2:0] prefetch_count;
  logic [2:0] reserved;
  logic       read_pin_enable;
  logic [7:0] read_pin_address;
  logic       read_access;
  logic       read_landed;

  assign reserved = prefetch_count + 3'(read_pin_enable) + 3'(read_access) + 3'(read_landed) - 3'(pop);
  assign read_issue = read_pointer != write_pointer && reserved < 3'(PREFETCH_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_access <= 1'b0;
      read_landed <= 1'b0;
    end else begin
      read_pointer <= read_pointer + 9'(read_issue);
      read_access <= read_pin_enable;
      read_landed <= read_access;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pin_enable <= 1'b0;
    end else begin
      read_pin_enable <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_pin_address <= read_pointer[7:0];
  end

  // Macro, port A write and port B read
  logic [31:0] macro_rdata;
  logic [31:0] read_data;

  sram_2p_256x32 u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .a_enable  (write_pin_enable),
    .a_write   (1'b1),
    .a_address (write_pin_address),
    .a_wdata   (write_pin_data),
    .a_rdata   (),
    .b_enable  (read_pin_enable),
    .b_write   (1'b0),
    .b_address (read_pin_address),
    .b_wdata   (32'd0),
    .b_rdata   (macro_rdata)
  );

  // Capture DOUT with no logic in front
  always_ff @(posedge clk) begin
    read_data <= macro_rdata;
  end

  // Prefetch buffer
  logic [31:0] prefetch_data [PREFETCH_DEPTH];
  logic [1:0]  prefetch_head;
  logic [1:0]  prefetch_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_head <= '0;
      prefetch_tail <= '0;
      prefetch_count <= '0;
    end else begin
      prefetch_head <= prefetch_head + 2'(pop);
      prefetch_tail <= prefetch_tail + 2'(read_landed);
      prefetch_count <= prefetch_count + 3'(read_landed) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (read_landed) begin
      prefetch_data[prefetch_tail] <= read_data;
    end
  end

  assign out_valid = prefetch_count != 3'd0;
  assign out_data = prefetch_data[prefetch_head];

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n)
    write_enable |-> level != 9'(DEPTH));

endmodule
