// Record FIFO equivalence environment

module record_fifo_check (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        pop,
  input  logic        pop_second
);

  (* gclk *) logic step;

  logic [31:0] gold_head;
  logic [31:0] gate_head;
  logic [31:0] gold_second;
  logic [31:0] gate_second;
  logic        gold_empty;
  logic        gate_empty;
  logic        gold_full;
  logic        gate_full;
  logic [3:0]  gold_count;
  logic [3:0]  gate_count;
  logic [2:0]  gold_write;
  logic [2:0]  gate_write;
  logic [2:0]  gold_read;
  logic [2:0]  gate_read;
  logic [31:0] gold_words [8];
  logic [31:0] gate_words [8];

  equal_check check (
    .in_clk                 (clk),
    .in_rst                 (rst),
    .in_scan_en             (scan_en),
    .in_push                (push),
    .in_push_data           (push_data),
    .in_pop                 (pop),
    .in_pop_second          (pop_second),
    .gold_head              (gold_head),
    .gate_head              (gate_head),
    .gold_second            (gold_second),
    .gate_second            (gate_second),
    .gold_empty             (gold_empty),
    .gate_empty             (gate_empty),
    .gold_full              (gold_full),
    .gate_full              (gate_full),
    .gold_count             (gold_count),
    .gate_count             (gate_count),
    .gold_write_pointer     (gold_write),
    .gate_write_pointer     (gate_write),
    .gold_read_pointer      (gold_read),
    .gate_read_pointer      (gate_read),
    .\gold_slot_words[0]    (gold_words[0]),
    .\gold_slot_words[1]    (gold_words[1]),
    .\gold_slot_words[2]    (gold_words[2]),
    .\gold_slot_words[3]    (gold_words[3]),
    .\gold_slot_words[4]    (gold_words[4]),
    .\gold_slot_words[5]    (gold_words[5]),
    .\gold_slot_words[6]    (gold_words[6]),
    .\gold_slot_words[7]    (gold_words[7]),
    .\gate_slot_words[0]    (gate_words[0]),
    .\gate_slot_words[1]    (gate_words[1]),
    .\gate_slot_words[2]    (gate_words[2]),
    .\gate_slot_words[3]    (gate_words[3]),
    .\gate_slot_words[4]    (gate_words[4]),
    .\gate_slot_words[5]    (gate_words[5]),
    .\gate_slot_words[6]    (gate_words[6]),
    .\gate_slot_words[7]    (gate_words[7]),
    .trigger                ()
  );

  // Step history
  logic        started = 1'b0;
  logic [1:0]  steps = '0;
  logic        past_clk;
  logic        past_rst;
  logic [36:0] past_inputs;
  logic [36:0] inputs;
  logic        rising;
  logic        reset_done = 1'b0;

  assign inputs = {rst, scan_en, push, push_data, pop, pop_second};
  assign rising = started && clk && !past_clk;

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

  // Start inside a reset
  always_comb begin
    if (steps != 2'd3) assume (rst);
  end

  // Leave reset with the same slot contents in both copies when the head is compared while empty, so
  // that a difference can only come from the edit
  logic past_reset_done = 1'b0;

  always_ff @(posedge step) begin
    past_reset_done <= reset_done;
  end

  always_comb begin
    if (reset_done && !past_reset_done && `HEAD_WHILE_EMPTY) begin
      for (int i = 0; i < 8; i++) assume (gold_words[i] == gate_words[i]);
    end
  end

  // Keep scan_en low outside scan test
  always_comb begin
    if (!`SCAN_FREE) assume (!scan_en);
  end

  // Drive the FIFO as dpe_completion does
  // The record FIFO is never pushed while full, because every record holds one of the DEPTH completion
  // slots reserved at activation and the output register holds another whenever the FIFO is pushed. The
  // room task below proves this inside dpe_completion.
  always_comb begin
    if (gold_full) assume (!push);
    if (gold_empty) assume (!pop);
    if (pop && pop_second) assume (gold_count >= 4'd2);
  end

  // Compare what a consumer samples
  // Every step is compared, which covers the step before each rising edge.
  always_comb begin
    if (reset_done) begin
      assert (gold_empty == gate_empty);
      assert (gold_full == gate_full);
      assert (gold_count == gate_count);
      if (!gold_empty || `HEAD_WHILE_EMPTY) assert (gold_head == gate_head);
      if (gold_count >= 4'd2) assert (gold_second == gate_second);
    end
  end

  // Strengthen the induction with the pointers and every occupied slot
  logic [2:0] write_expected;
  logic [2:0] offset [8];

  assign write_expected = gold_read + gold_count[2:0];

  for (genvar i = 0; i < 8; i++) begin : g_offset
    assign offset[i] = 3'(i) - gold_read;
  end

  always_comb begin
    if (reset_done && `HELPERS) begin
      assert (gold_write == gate_write);
      assert (gold_read == gate_read);
      assert (gold_count <= 4'd8);
      assert (gold_write == write_expected);
      for (int i = 0; i < 8; i++) begin
        if ({1'b0, offset[i]} < gold_count) assert (gold_words[i] == gate_words[i]);
      end
    end
  end

endmodule

// Record FIFO occupancy inside dpe_completion

module record_fifo_room_check (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        reserve,
  input  logic        retire_valid,
  input  logic [31:0] retire_record,
  input  logic        retire_credit,
  input  logic        cpl_ready
);

  (* gclk *) logic step;

  logic       cpl_room;
  logic       cpl_valid;
  logic       fifo_full;
  logic       fifo_empty;
  logic       fifo_push;
  logic       fifo_pop;
  logic [3:0] fifo_count;
  logic [3:0] reserved;
  logic       record_valid;

  dpe_completion completion (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .reserve           (reserve),
    .cpl_room          (cpl_room),
    .retire_valid      (retire_valid),
    .retire_record     (retire_record),
    .retire_credit     (retire_credit),
    .cpl_valid         (cpl_valid),
    .cpl_ready         (cpl_ready),
    .cpl_data          (),
    .credit_valid      (),
    .credit_iface      (),
    .retire_seq        (),
    .fifo_full_unused  (fifo_full),
    .fifo_empty        (fifo_empty),
    .fifo_push         (fifo_push),
    .fifo_pop          (fifo_pop),
    .fifo_count_unused (fifo_count),
    .reserved          (reserved),
    .record_valid      (record_valid)
  );

  // Step history
  logic        started = 1'b0;
  logic [1:0]  steps = '0;
  logic        past_clk;
  logic        past_rst;
  logic [37:0] past_inputs;
  logic [37:0] inputs;
  logic        rising;
  logic        reset_done = 1'b0;

  assign inputs = {rst, scan_en, reserve, retire_valid, retire_record, retire_credit, cpl_ready};
  assign rising = started && clk && !past_clk;

  always_ff @(posedge step) begin
    started <= 1'b1;
    if (steps != 2'd3) steps <= steps + 1'b1;
    past_clk <= clk;
    past_rst <= rst;
    past_inputs <= inputs;
    if (rising && past_rst) reset_done <= 1'b1;
  end

  always_comb begin
    if (started) assume (clk != past_clk);
    if (started && !rising) assume (inputs == past_inputs);
    if (steps != 2'd3) assume (rst);
    assume (!scan_en);
  end

  // Model the staging side
  // A slot is reserved only with cpl_room, and every record retires a request reserved in an earlier cycle.
  logic [3:0] outstanding;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 4'(reserve) - 4'(retire_valid);
    end
  end

  always_comb begin
    if (reserve) assume (cpl_room);
    if (retire_valid && `RETIRE_RESERVED) assume (outstanding != '0);
  end

  // Check that the record FIFO is never pushed while full nor popped while empty
  always_comb begin
    if (reset_done) begin
      assert (!(fifo_push && fifo_full));
      assert (!(fifo_pop && fifo_empty));
    end
  end

  // Strengthen the induction with the slot accounting
  always_comb begin
    if (reset_done && `HELPERS) begin
      assert (reserved <= 4'd8);
      assert (outstanding <= 4'd8);
      assert (fifo_count <= 4'd7);
      assert (5'(reserved) == 5'(outstanding) + 5'(fifo_count) + 5'(record_valid) + 5'(cpl_valid));
      assert (fifo_empty || cpl_valid);
    end
  end

endmodule
