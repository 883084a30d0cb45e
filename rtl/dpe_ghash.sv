// GHASH multiplier

module dpe_ghash #(
  parameter int DIGIT_BITS = 64
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         load,
  input  logic         load_keep,
  input  logic [127:0] load_h,
  input  logic [127:0] load_acc,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_block,

  output logic         idle,
  output logic [127:0] acc,
  output logic         finishing,
  output logic [127:0] last_product
);

  localparam int STEPS = 128 / DIGIT_BITS;
  localparam int PRODUCT_BITS = 127 + DIGIT_BITS;
  localparam int WIDE_BITS = 128 + DIGIT_BITS;

  // The datapath works in polynomial order (bit i is the coefficient of x^i).
  // A GCM block carries x^0 in its leftmost bit, so ports are bit-reversed.
  function automatic logic [127:0] reflect(input logic [127:0] value);
    logic [127:0] result;
    for (int i = 0; i < 128; i++) begin
      result[i] = value[127 - i];
    end
    return result;
  endfunction

  // Mark the wide coefficients m whose residue x^m mod P holds x^coefficient
  function automatic logic [WIDE_BITS-1:0] fold_mask(input logic [6:0] coefficient);
    logic [WIDE_BITS-1:0] mask;
    logic [127:0]         residue;
    logic                 carry;
    residue = 128'd1;
    for (int m = 0; m < WIDE_BITS; m++) begin
      mask[m] = residue[coefficient];
      carry = residue[127];
      residue = residue << 1;
      if (carry) begin
        residue = residue ^ 128'h87;
      end
    end
    return mask;
  endfunction

  logic                  busy;
  logic [STEPS-1:0]      step;
  logic                  first_step;
  logic                  last_step;
  logic                  accept;

  logic [127:0]          hash_key;
  logic [127:0]          accumulator;
  logic [127:0]          operand;

  logic [127:0]          partial;
  logic [127:0]          hash_input;
  logic [127:0]          next_operand;
  logic [DIGIT_BITS-1:0] digit;
  logic [125+2*DIGIT_BITS:0] key_window;
  logic [PRODUCT_BITS-1:0] product;
  logic [WIDE_BITS-1:0]  wide_sum;
  logic [127:0]          step_result;

  logic                  key_clk;
  logic                  accumulator_clk;
  logic                  operand_clk;
  logic                  key_enable;
  logic                  accumulator_enable;
  logic                  operand_enable;

  // Step control
  assign first_step = step[0];
  assign last_step = step[STEPS-1];
  assign in_ready = !busy || last_step;
  assign accept = in_valid && in_ready;
  assign idle = !busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
    end else if (last_step) begin
      busy <= 1'b0;
    end
  end

  // Rotate the one-hot step while a block is in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= STEPS'(1);
    end else if (busy) begin
      step <= (step << 1) | STEPS'(step[STEPS-1]);
    end
  end

  // Digit select
  // The operand holds X xor B, so every step starts straight from a register.
  // The accumulator carries the running product between steps.
  assign digit = operand[127 -: DIGIT_BITS];
  assign partial = first_step ? '0 : accumulator;

  // Multiply the digit by H without reduction
  // The key is kept in block order, so coefficient k-i of H sits at bit
  // 127-k+i and each product bit ANDs the digit with a plain window of it.
  assign key_window = {{(DIGIT_BITS-1){1'b0}}, hash_key, {(DIGIT_BITS-1){1'b0}}};

  for (genvar k = 0; k < PRODUCT_BITS; k++) begin : product_bit
    assign product[k] = ^(digit & key_window[126 + DIGIT_BITS - k +: DIGIT_BITS]);
  end

  // Shift the running product by one digit and reduce modulo P
  assign wide_sum = {1'b0, product} ^ {partial, {DIGIT_BITS{1'b0}}};

  for (genvar n = 0; n < 128; n++) begin : fold_bit
    localparam logic [WIDE_BITS-1:0] MASK = fold_mask(7'(n));
    assign step_result[n] = ^(wide_sum & MASK);
  end

  // Add the next block to X
  // A block taken on the last step meets the product still being formed,
  // which costs one XOR on the step path but keeps it off the digit fanout.
  // A load that continues the same stream keeps the running hash, so the
  // product never passes the load multiplexer.
  always_comb begin
    if (load && !load_keep) begin
      hash_input = reflect(load_acc);
    end else if (busy) begin
      hash_input = step_result;
    end else begin
      hash_input = accumulator;
    end
  end

  assign next_operand = hash_input ^ reflect(in_block);

  // Clock gates
  assign key_enable = load;
  assign accumulator_enable = (load && !load_keep) || busy;
  assign operand_enable = accept || (busy && !last_step);

  dpe_icg key_gate (
    .clk        (clk),
    .enable     (key_enable),
    .test_enable(scan_en),
    .gated_clk  (key_clk)
  );

  dpe_icg accumulator_gate (
    .clk        (clk),
    .enable     (accumulator_enable),
    .test_enable(scan_en),
    .gated_clk  (accumulator_clk)
  );

  dpe_icg operand_gate (
    .clk        (clk),
    .enable     (operand_enable),
    .test_enable(scan_en),
    .gated_clk  (operand_clk)
  );

  // Datapath registers
  always_ff @(posedge key_clk) begin
    hash_key <= load_h;
  end

  always_ff @(posedge accumulator_clk) begin
    if (load && !load_keep) begin
      accumulator <= reflect(load_acc);
    end else begin
      accumulator <= step_result;
    end
  end

  always_ff @(posedge operand_clk) begin
    if (accept) begin
      operand <= next_operand;
    end else begin
      operand <= operand << DIGIT_BITS;
    end
  end

  assign acc = reflect(accumulator);

  // Product of the block in its last step, for a user that starts the next load in that cycle
  assign finishing = busy && last_step;
  assign last_product = reflect(step_result);

endmodule
