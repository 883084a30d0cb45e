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
  input  logic         in_fresh,

  output logic         idle,
  output logic [127:0] acc,
  output logic         finishing,
  output logic [127:0] last_product,
  output logic         product_select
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
  logic                  fresh_pending;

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

  // Copy of the last step flag for the wide selects
  // This equals busy && last_step. It is a register of its own to keep the 256 select loads off busy and
  // last_step, which start the staging control. A one-step multiplier is in its last step whenever busy, so
  // the flag follows the accept.
  always_ff @(posedge clk) begin
    if (rst) begin
      product_select <= 1'b0;
    end else if (STEPS == 1) begin
      product_select <= accept;
    end else begin
      product_select <= busy && step[(STEPS == 1) ? 0 : STEPS-2];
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
  // The user flags a block that starts a fresh hash with in_fresh, from its
  // own registers, and a block is accepted only while idle or in the last
  // step, so neither select waits for the load or busy strobes.
  always_comb begin
    if (in_fresh || fresh_pending) begin
      hash_input = reflect(load_acc);
    end else if (product_select) begin
      hash_input = step_result;
    end else begin
      hash_input = accumulator;
    end
  end

  assign next_operand = hash_input ^ reflect(in_block);

  // Write a fresh running hash one cycle after its load
  // The load strobe comes late, so it only sets this flag, and the accumulator takes load_acc in the next
  // cycle. Until then the operand path reads load_acc directly. The user holds load_acc for that cycle. A
  // load whose first block is taken at once needs no write, because that block already carries load_acc.
  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_pending <= 1'b0;
    end else begin
      fresh_pending <= load && !load_keep && !accept;
    end
  end

  // Clock gates
  assign key_enable = load;
  assign accumulator_enable = fresh_pending || busy;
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
    if (fresh_pending) begin
      accumulator <= reflect(load_acc);
    end else begin
      accumulator <= step_result;
    end
  end

  // Shift between steps; a block can only be accepted outside them
  always_ff @(posedge operand_clk) begin
    if (busy && !last_step) begin
      operand <= operand << DIGIT_BITS;
    end else begin
      operand <= next_operand;
    end
  end

  assign acc = reflect(accumulator);

  // Product of the block in its last step, for a user that starts the next load in that cycle
  assign finishing = busy && last_step;
  assign last_product = reflect(step_result);

endmodule
