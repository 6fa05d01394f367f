// Filter multiply-accumulate lane

module mac_lane
  import cutter_pkg::*;
#(
  parameter int SUM_BITS = 34
) (
  input  logic                         clk,
  input  logic signed [SAMPLE_BITS-1:0] sample,
  input  logic [TAP_BITS/2-1:0]         tap_negative,
  input  logic [TAP_BITS/2-1:0]         tap_one,
  input  logic [TAP_BITS/2-1:0]         tap_two,
  input  logic                         clear,
  output logic [SUM_BITS-1:0]          sum
);

  localparam int DIGITS = TAP_BITS / 2;
  localparam int TERM_BITS = SAMPLE_BITS + 2;
  localparam int PRODUCT_BITS = TERM_BITS + 2 * (DIGITS - 1);

  // Each term is biased by 2^(TERM_BITS-1) to avoid sign extension, so the
  // biases are taken back here as one constant, modulo 2^SUM_BITS.
  localparam logic [SUM_BITS-1:0] BIAS_CORRECTION = bias_correction();

  function automatic logic [SUM_BITS-1:0] bias_correction();
    logic [SUM_BITS-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (SUM_BITS'(1) << (TERM_BITS - 1 + 2 * digit));
    end
    return total;
  endfunction

  task automatic compress(
    input  logic [SUM_BITS-1:0] a,
    input  logic [SUM_BITS-1:0] b,
    input  logic [SUM_BITS-1:0] c,
    output logic [SUM_BITS-1:0] save,
    output logic [SUM_BITS-1:0] carry
  );
    save = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
  endtask

  logic [SUM_BITS-1:0] operand [DIGITS+1];
  logic [SUM_BITS-1:0] level1 [6];
  logic [SUM_BITS-1:0] level2 [4];
  logic [SUM_BITS-1:0] level3 [2];
  logic [SUM_BITS-1:0] product_save_next;
  logic [SUM_BITS-1:0] product_carry_next;
  logic [PRODUCT_BITS-1:0] product_save;
  logic [PRODUCT_BITS-1:0] product_carry;
  logic [SUM_BITS-1:0] product_save_word;
  logic [SUM_BITS-1:0] product_carry_word;

  // Select the Booth partial products
  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [TERM_BITS-1:0] magnitude;
      logic [TERM_BITS-1:0] term;

      if (tap_two[digit]) begin
        magnitude = {sample[SAMPLE_BITS-1], sample, 1'b0};
      end else if (tap_one[digit]) begin
        magnitude = {{2{sample[SAMPLE_BITS-1]}}, sample};
      end else begin
        magnitude = '0;
      end
      term = magnitude ^ {TERM_BITS{tap_negative[digit]}};
      operand[digit] = SUM_BITS'({~term[TERM_BITS-1], term[TERM_BITS-2:0]}) << (2 * digit);
    end

    // Place each negation's +1 in a free low bit of the next operand
    for (int digit = 1; digit < DIGITS; digit++) begin
      operand[digit][2 * digit - 2] = tap_negative[digit - 1];
    end
    operand[DIGITS] = BIAS_CORRECTION + (SUM_BITS'(tap_negative[DIGITS - 1]) << (2 * DIGITS - 2));
  end

  // Reduce nine operands to two
  always_comb begin
    compress(operand[0], operand[1], operand[2], level1[0], level1[1]);
    compress(operand[3], operand[4], operand[5], level1[2], level1[3]);
    compress(operand[6], operand[7], operand[8], level1[4], level1[5]);
    compress(level1[0], level1[1], level1[2], level2[0], level2[1]);
    compress(level1[3], level1[4], level1[5], level2[2], level2[3]);
    compress(level2[0], level2[1], level2[2], level3[0], level3[1]);
    compress(level3[0], level3[1], level2[3], product_save_next, product_carry_next);
  end

  // Register the product in carry-save form. Above the operands' span the
  // tree gives save bits of one and carry bits of zero for every input, and
  // its lowest carry bit there is the inverse of the top stored save bit.
  // Those bits are rebuilt rather than stored, because synthesis drops such
  // flops and the RTL would keep registers that the netlist lacks.
  always_ff @(posedge clk) begin
    product_save <= product_save_next[PRODUCT_BITS-1:0];
    product_carry <= product_carry_next[PRODUCT_BITS-1:0];
  end

  assign product_save_word = {{(SUM_BITS - PRODUCT_BITS){1'b1}}, product_save};
  assign product_carry_word = {{(SUM_BITS - PRODUCT_BITS - 1){1'b0}}, !product_save[PRODUCT_BITS-1], product_carry};

  // Accumulate in carry-save form, restarting on clear. A carry-propagate
  // add inside the loop missed 7.0 ns after placement, so the loop holds
  // only two compressor levels and the sum is resolved one cycle later.
  logic [SUM_BITS-1:0] accumulator_save;
  logic [SUM_BITS-1:0] accumulator_carry;
  logic [SUM_BITS-1:0] partial_save;
  logic [SUM_BITS-1:0] partial_carry;
  logic [SUM_BITS-1:0] next_save;
  logic [SUM_BITS-1:0] next_carry;

  assign partial_save = accumulator_save ^ accumulator_carry ^ product_save_word;
  assign partial_carry = ((accumulator_save & accumulator_carry) | (accumulator_save & product_save_word) |
                          (accumulator_carry & product_save_word)) << 1;
  assign next_save = partial_save ^ partial_carry ^ product_carry_word;
  assign next_carry = ((partial_save & partial_carry) | (partial_save & product_carry_word) |
                       (partial_carry & product_carry_word)) << 1;

  always_ff @(posedge clk) begin
    if (clear) begin
      accumulator_save <= product_save_word;
      accumulator_carry <= product_carry_word;
    end else begin
      accumulator_save <= next_save;
      accumulator_carry <= next_carry;
    end
  end

  // Resolve the sum
  always_ff @(posedge clk) begin
    sum <= accumulator_save + accumulator_carry;
  end

  // fixed product bits
  assert property (@(posedge clk)
    product_save_next[SUM_BITS-1:PRODUCT_BITS] == '1
    && product_carry_next[SUM_BITS-1:PRODUCT_BITS+1] == '0
    && product_carry_next[PRODUCT_BITS] == !product_save_next[PRODUCT_BITS-1]);

endmodule
