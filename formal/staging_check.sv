// Staging equivalence environment

module staging_check (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic           hold,
  input  logic           bist_clear,
  input  logic           stage_empty,
  input  logic [113:0]   stage_head,
  input  logic           ks_out_valid,
  input  logic [127:0]   ks_out_block,
  input  logic [511:0]   if_epoch_flat,
  input  logic [255:0]   hk_rdata,
  input  logic [127:0]   tag_rdata,
  input  logic           pay_in_valid,
  input  logic [127:0]   pay_in_data,
  input  logic [15:0]    pay_in_side,
  input  logic           pay_out_ready,
  input  logic           cpl_room,
  input  logic           break_room
);

  (* gclk *) logic step;

  logic       trigger;
  logic [1:0] ks_consumed;

  equal_check check (
    .in_clk           (clk),
    .in_rst           (rst),
    .in_scan_en       (scan_en),
    .in_hold          (hold),
    .in_bist_clear    (bist_clear),
    .in_stage_empty   (stage_empty),
    .in_stage_head    (stage_head),
    .in_ks_out_valid  (ks_out_valid),
    .in_ks_out_block  (ks_out_block),
    .in_if_epoch_flat (if_epoch_flat),
    .in_hk_rdata      (hk_rdata),
    .in_tag_rdata     (tag_rdata),
    .in_pay_in_valid  (pay_in_valid),
    .in_pay_in_data   (pay_in_data),
    .in_pay_in_side   (pay_in_side),
    .in_pay_out_ready (pay_out_ready),
    .in_cpl_room      (cpl_room),
    .in_break_room    (break_room),
    .gold_ks_consumed (ks_consumed),
    .trigger          (trigger)
  );

  // Step history
  logic        started = 1'b0;
  logic [1:0]  steps = '0;
  logic        past_clk;
  logic        rising;
  logic [1291:0] inputs;
  logic [1291:0] past_inputs;

  assign inputs = {rst, scan_en, hold, bist_clear, stage_empty, stage_head, ks_out_valid, ks_out_block,
                   if_epoch_flat, hk_rdata, tag_rdata, pay_in_valid, pay_in_data, pay_in_side, pay_out_ready,
                   cpl_room, break_room};
  assign rising = started && clk && !past_clk;

  always_ff @(posedge step) begin
    started <= 1'b1;
    if (steps != 2'd3) steps <= steps + 1'b1;
    past_clk <= clk;
    past_inputs <= inputs;
  end

  // Toggle the clock in every step
  always_comb begin
    if (started) assume (clk != past_clk);
  end

  // Change inputs only at a rising edge, as flops on clk do
  always_comb begin
    if (started && !rising) assume (inputs == past_inputs);
  end

  // Start inside a reset, in functional mode
  always_comb begin
    if (steps != 2'd3) assume (rst);
    assume (!scan_en);
    assume (!hold);
  end

  // Push a keystream block only with a free entry, as the counter's credit does
  logic [5:0] ks_level;

  always_ff @(posedge clk) begin
    if (rst) begin
      ks_level <= '0;
    end else begin
      ks_level <= ks_level + 6'(ks_out_valid) - 6'(ks_consumed);
    end
  end

  always_comb begin
    if (ks_level >= 6'd20) assume (!ks_out_valid);
  end

  // Compare every output of the two copies in every step
  always_comb begin
    assert (!trigger);
  end

endmodule

// Keystream pops of one copy

module staging_pop_check (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic           hold,
  input  logic           bist_clear,
  input  logic           stage_empty,
  input  logic [113:0]   stage_head,
  input  logic           ks_out_valid,
  input  logic [127:0]   ks_out_block,
  input  logic [511:0]   if_epoch_flat,
  input  logic [255:0]   hk_rdata,
  input  logic [127:0]   tag_rdata,
  input  logic           pay_in_valid,
  input  logic [127:0]   pay_in_data,
  input  logic [15:0]    pay_in_side,
  input  logic           pay_out_ready,
  input  logic           cpl_room,
  input  logic           break_room
);

  (* gclk *) logic step;

  logic [1:0] ks_consumed;
  logic       ks_pop;
  logic       ks_empty;

  popped staging (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .hold          (hold),
    .bist_clear    (bist_clear),
    .stage_empty   (stage_empty),
    .stage_head    (stage_head),
    .stage_pop     (),
    .ks_out_valid  (ks_out_valid),
    .ks_out_block  (ks_out_block),
    .ks_consumed   (ks_consumed),
    .if_epoch_flat (if_epoch_flat),
    .hk_read       (),
    .hk_addr       (),
    .hk_rdata      (hk_rdata),
    .tag_ce        (),
    .tag_we        (),
    .tag_addr      (),
    .tag_wdata     (),
    .tag_rdata     (tag_rdata),
    .pay_in_valid  (pay_in_valid),
    .pay_in_ready  (),
    .pay_in_data   (pay_in_data),
    .pay_in_side   (pay_in_side),
    .pay_out_valid (),
    .pay_out_ready (pay_out_ready),
    .pay_out_data  (),
    .pay_out_side  (),
    .cpl_room      (cpl_room),
    .break_room    (break_room),
    .reserve       (),
    .retire_valid  (),
    .retire_record (),
    .retire_credit (),
    .busy          (),
    .ks_pop        (ks_pop),
    .ks_empty      (ks_empty)
  );

  // Step history
  logic        started = 1'b0;
  logic [1:0]  steps = '0;
  logic        past_clk;
  logic        rising;
  logic [1291:0] inputs;
  logic [1291:0] past_inputs;

  assign inputs = {rst, scan_en, hold, bist_clear, stage_empty, stage_head, ks_out_valid, ks_out_block,
                   if_epoch_flat, hk_rdata, tag_rdata, pay_in_valid, pay_in_data, pay_in_side, pay_out_ready,
                   cpl_room, break_room};
  assign rising = started && clk && !past_clk;

  logic past_rst;
  logic reset_done = 1'b0;

  always_ff @(posedge step) begin
    started <= 1'b1;
    if (steps != 2'd3) steps <= steps + 1'b1;
    past_clk <= clk;
    past_rst <= rst;
    past_inputs <= inputs;
    if (rising && past_rst) reset_done <= 1'b1;
  end

  // Toggle the clock in every step
  always_comb begin
    if (started) assume (clk != past_clk);
  end

  // Change inputs only at a rising edge, as flops on clk do
  always_comb begin
    if (started && !rising) assume (inputs == past_inputs);
  end

  // Start inside a reset, in functional mode
  always_comb begin
    if (steps != 2'd3) assume (rst);
    assume (!scan_en);
    assume (!hold);
  end

  // Push a keystream block only with a free entry, as the counter's credit does
  logic [5:0] ks_level;

  always_ff @(posedge clk) begin
    if (rst) begin
      ks_level <= '0;
    end else begin
      ks_level <= ks_level + 6'(ks_out_valid) - 6'(ks_consumed);
    end
  end

  always_comb begin
    if (ks_level >= 6'd20) assume (!ks_out_valid);
  end

  // Check that the keystream FIFO is never popped while empty
  always_comb begin
    if (reset_done) assert (!(ks_pop && ks_empty));
  end

endmodule
