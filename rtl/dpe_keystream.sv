// SM4 keystream pipeline

module dpe_keystream #(
  parameter int STAGES = 16
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          in_valid,
  output logic          in_ready,
  input  logic [127:0]  in_block,
  input  logic [5:0]    in_slot,

  output logic          out_valid,
  output logic [127:0]  out_block,

  output logic [3:0]    bank_read,
  output logic [23:0]   bank_addr,
  input  logic [1023:0] bank_data
);

  // Latency: a block taken at clock edge e is on out_block in the cycle after
  // edge e + 35 with 16 stages, or e + 34 with 32 stages. Two edges go to the
  // bank 0 read, each round takes one, and the recirculation register adds
  // one more for the second pass.
  localparam int PASSES = 32 / STAGES;
  localparam int LAST = STAGES - 1;

  // Keys a stage still carries for the rest of its group
  function automatic int key_count(input int position);
    if (position % 8 != 7) begin
      return 7 - position % 8;
    end
    if (position == STAGES - 1) begin
      return 0;
    end
    return 8;
  endfunction

  logic         take;

  logic         intake_valid;
  logic [5:0]   intake_slot;
  logic [127:0] intake_block;
  logic         staging_valid;
  logic [5:0]   staging_slot;
  logic [127:0] staging_block;

  logic         recirculation_load;
  logic         recirculation_enable;
  logic         recirculation_valid;
  logic         recirculation_pass;
  logic [5:0]   recirculation_slot;
  logic [127:0] recirculation_state;
  logic [255:0] recirculation_keys;

  logic         intake_clk;
  logic         staging_clk;
  logic         recirculation_clk;

  logic         stage_valid [STAGES];
  logic         stage_pass  [STAGES];
  logic [5:0]   stage_slot  [STAGES];
  logic [127:0] stage_state [STAGES];
  logic [255:0] key_chain   [STAGES+1];

  // Accept a block on every cycle, or on every second cycle with two passes
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else if (PASSES == 1) begin
      in_ready <= 1'b1;
    end else begin
      in_ready <= !in_ready;
    end
  end

  assign take = in_valid && in_ready;

  // Intake and bank 0 read
  // A block waits two cycles at the front while bank 0 is read with its slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      intake_valid <= 1'b0;
      staging_valid <= 1'b0;
    end else begin
      intake_valid <= take;
      staging_valid <= intake_valid;
    end
  end

  dpe_icg intake_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (intake_clk)
  );

  dpe_icg staging_gate (
    .clk        (clk),
    .enable     (intake_valid),
    .test_enable(scan_en),
    .gated_clk  (staging_clk)
  );

  always_ff @(posedge intake_clk) begin
    intake_slot <= in_slot;
    intake_block <= in_block;
  end

  always_ff @(posedge staging_clk) begin
    staging_slot <= intake_slot;
    staging_block <= intake_block;
  end

  // Stage 0 input register
  // New blocks from staging and recirculated blocks from the last stage
  // arrive on opposite phases and share this register beside stage 0. The
  // long return wire then ends in a flop, and the stage 0 round starts from
  // a flop like every other stage. The first key group of either pass is
  // registered here too, behind a mux whose select is a flop.
  assign recirculation_load = PASSES == 2 && stage_valid[LAST] && !stage_pass[LAST];
  assign recirculation_enable = staging_valid || recirculation_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      recirculation_valid <= 1'b0;
    end else begin
      recirculation_valid <= recirculation_enable;
    end
  end

  dpe_icg recirculation_gate (
    .clk        (clk),
    .enable     (recirculation_enable),
    .test_enable(scan_en),
    .gated_clk  (recirculation_clk)
  );

  always_ff @(posedge recirculation_clk) begin
    if (staging_valid || PASSES == 1) begin
      recirculation_pass <= 1'b0;
      recirculation_slot <= staging_slot;
      recirculation_state <= staging_block;
      recirculation_keys <= bank_data[255:0];
    end else begin
      recirculation_pass <= 1'b1;
      recirculation_slot <= stage_slot[LAST];
      recirculation_state <= stage_state[LAST];
      recirculation_keys <= bank_data[767:512];
    end
  end

  assign key_chain[0] = recirculation_keys;

  // Round stages
  for (genvar p = 0; p < STAGES; p++) begin : stage
    localparam int KEYS = key_count(p);
    localparam int KEY_BITS = KEYS > 0 ? 32 * KEYS : 32;

    logic         previous_valid;
    logic         previous_pass;
    logic [5:0]   previous_slot;
    logic [127:0] previous_state;
    logic [127:0] round_out;
    logic [KEY_BITS-1:0] keys;
    logic         valid;
    logic         pass;
    logic [5:0]   slot;
    logic [127:0] state;
    logic         stage_clk;

    if (p == 0) begin : from_entry
      assign previous_valid = recirculation_valid;
      assign previous_pass = recirculation_pass;
      assign previous_slot = recirculation_slot;
      assign previous_state = recirculation_state;
    end else begin : from_stage
      assign previous_valid = stage_valid[p-1];
      assign previous_pass = stage_pass[p-1];
      assign previous_slot = stage_slot[p-1];
      assign previous_state = stage_state[p-1];
    end

    sm4_round round (
      .state_in (previous_state),
      .round_key(key_chain[p][31:0]),
      .state_out(round_out)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else begin
        valid <= previous_valid;
      end
    end

    dpe_icg gate (
      .clk        (clk),
      .enable     (previous_valid),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      pass <= previous_pass;
      slot <= previous_slot;
      state <= round_out;
    end

    assign stage_valid[p] = valid;
    assign stage_pass[p] = pass;
    assign stage_slot[p] = slot;
    assign stage_state[p] = state;

    // Take the next key group from its bank, or drop the key just used
    if (KEYS == 8) begin : load_keys
      localparam int GROUP = (p + 1) / 8;

      if (PASSES == 2) begin : by_pass
        always_ff @(posedge stage_clk) begin
          if (previous_pass) begin
            keys <= bank_data[256*(GROUP+2) +: 256];
          end else begin
            keys <= bank_data[256*GROUP +: 256];
          end
        end
      end else begin : single
        always_ff @(posedge stage_clk) begin
          keys <= bank_data[256*GROUP +: 256];
        end
      end
    end else if (KEYS > 0) begin : shift_keys
      always_ff @(posedge stage_clk) begin
        keys <= key_chain[p][32*KEYS+31:32];
      end
    end else begin : no_keys
      assign keys = '0;
    end

    assign key_chain[p+1] = 256'(keys);
  end

  // Bank reads
  // Each bank is read two edges before its key group is registered. With two
  // passes, banks 0 and 1 are read in cycles where in_ready is low and banks
  // 2 and 3 in cycles where it is high.
  assign bank_read[0] = intake_valid;
  assign bank_addr[5:0] = intake_slot;

  if (PASSES == 2) begin : two_pass_reads
    assign bank_read[1] = stage_valid[5] && !stage_pass[5];
    assign bank_addr[11:6] = stage_slot[5];
    assign bank_read[2] = stage_valid[LAST-1] && !stage_pass[LAST-1];
    assign bank_addr[17:12] = stage_slot[LAST-1];
    assign bank_read[3] = stage_valid[5] && stage_pass[5];
    assign bank_addr[23:18] = stage_slot[5];
  end else begin : one_pass_reads
    for (genvar g = 1; g < 4; g++) begin : group
      assign bank_read[g] = stage_valid[8*g-3];
      assign bank_addr[6*g+5:6*g] = stage_slot[8*g-3];
    end
  end

  // Output in SM4 word order (X35, X34, X33, X32)
  assign out_valid = stage_valid[LAST] && (PASSES == 1 || stage_pass[LAST]);
  assign out_block = {stage_state[LAST][31:0],
                      stage_state[LAST][63:32],
                      stage_state[LAST][95:64],
                      stage_state[LAST][127:96]};

endmodule
