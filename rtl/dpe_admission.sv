// Descriptor admission and quota pipeline
module dpe_admission #(
  parameter int REQUEST_BITS = 66,
  parameter int REQUEST_DEPTH = 16,
  parameter int IV_DEPTH = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    desc_valid,
  output logic                    desc_ready,
  input  logic [95:0]             desc_data,

  input  logic                    hold,
  input  logic                    sweep_start,
  output logic                    sweep_busy,
  input  logic                    bist_clear,

  input  logic                    slot_invalidate,
  input  logic                    slot_commit,
  input  logic                    commit_valid,
  input  logic [5:0]              slot_index,
  input  logic                    fence_request,
  output logic                    fence_done,

  input  logic                    if_write,
  input  logic [5:0]              if_write_index,
  input  logic [1:0]              if_write_state,
  input  logic [5:0]              if_write_slot,
  input  logic                    op_request,
  input  logic [1:0]              op_kind,
  input  logic [5:0]              op_iface,
  input  logic [23:0]             op_data,
  output logic                    op_taken,

  output logic [127:0]            if_state_flat,
  output logic [383:0]            if_slot_flat,
  output logic [511:0]            if_epoch_flat,
  output logic [63:0]             if_draining,
  output logic [63:0]             slot_valid,
  output logic [511:0]            slot_generation_flat,

  input  logic                    credit_valid,
  input  logic [5:0]              credit_iface,
  input  logic [15:0]             retire_seq,
  output logic                    idle,

  input  logic                    request_pop,
  output logic                    request_empty,
  output logic [REQUEST_BITS-1:0] request_head,
  input  logic                    iv_pop,
  output logic                    iv_empty,
  output logic [95:0]             iv_head,

  output logic                    rf_read,
  output logic [5:0]              rf_read_addr,
  input  logic [63:0]             bucket_read_data,
  input  logic [63:0]             tagcnt_read_data,
  output logic                    rf_write,
  output logic [5:0]              rf_write_addr,
  output logic [63:0]             bucket_write_data,
  output logic [63:0]             tagcnt_write_data
);

  localparam logic [1:0] STATE_RUN = 2'd2;

  localparam logic [2:0] KIND_DESC = 3'd0;
  localparam logic [2:0] KIND_CLEAR = 3'd1;
  localparam logic [2:0] KIND_QUOTA = 3'd2;
  localparam logic [2:0] KIND_TAGS = 3'd3;
  localparam logic [2:0] KIND_REFRESH = 3'd4;
  localparam logic [2:0] KIND_SWEEP = 3'd5;

  localparam int QUEUE_COUNT_BITS = $clog2(REQUEST_DEPTH + 1);
  localparam int IV_COUNT_BITS = $clog2(IV_DEPTH + 1);

  // Per-interface and per-slot state
  logic [1:0] if_state [64];
  logic [5:0] if_slot [64];
  logic [7:0] if_epoch [64];
  logic [7:0] returned [64];
  logic [7:0] slot_generation [64];

  for (genvar i = 0; i < 64; i++) begin : g_flat
    assign if_state_flat[2*i +: 2] = if_state[i];
    assign if_slot_flat[6*i +: 6] = if_slot[i];
    assign if_epoch_flat[8*i +: 8] = if_epoch[i];
    assign slot_generation_flat[8*i +: 8] = slot_generation[i];
  end

  // Free-running time base for the token buckets
  logic [23:0] now;

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // Pipeline stage records
  typedef struct packed {
    logic        valid;
    logic [2:0]  kind;
    logic [5:0]  iface;
    logic [7:0]  stream;
    logic [5:0]  slot;
    logic        decrypt;
    logic        first;
    logic        last;
    logic [7:0]  tag;
    logic [11:0] aad_bytes;
    logic [9:0]  data_blocks;
    logic        malformed;
    logic [10:0] cost;
    logic [23:0] op_data;
    logic [23:0] time_stamp;
  } stage_t;

  stage_t p_stage;
  stage_t a1_stage;
  stage_t a2_stage;
  stage_t b_stage;
  stage_t c_stage;

  // Descriptor port
  logic expect_iv;
  logic header_accept;
  logic iv_accept;
  logic iv_push_full;
  logic [IV_COUNT_BITS-1:0] iv_count;
  logic [QUEUE_COUNT_BITS-1:0] queue_count;
  logic queue_push;
  logic [REQUEST_BITS-1:0] queue_push_data;

  assign header_accept = desc_valid && desc_ready && !expect_iv;
  assign iv_accept = desc_valid && desc_ready && expect_iv;

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_iv <= 1'b0;
    end else if (header_accept) begin
      expect_iv <= desc_data[21];
    end else if (iv_accept) begin
      expect_iv <= 1'b0;
    end
  end

  dpe_fifo #(
    .WIDTH (96),
    .DEPTH (IV_DEPTH)
  ) u_iv_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (iv_accept),
    .push_data (desc_data),
    .pop       (iv_pop),
    .pop_second (1'b0),
    .head      (iv_head),
    .second     (),
    .empty     (iv_empty),
    .full      (iv_push_full),
    .count     (iv_count)
  );

  // Register-file sweep after reset and after BIST
  logic       sweep_active;
  logic [5:0] sweep_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_index <= '0;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
      sweep_index <= '0;
    end else if (sweep_active) begin
      sweep_index <= sweep_index + 1'b1;
      if (sweep_index == 6'd63) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign sweep_busy = sweep_active;

  // Operation slot: inserted in cycles without a header
  logic [5:0] refresh_index;
  logic       op_waiting;
  logic [2:0] op_wait_count;
  logic       insert_op;

  assign insert_op = !header_accept && !sweep_active && !hold && op_request;
  assign op_taken = insert_op;

  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_index <= '0;
      op_wait_count <= '0;
    end else begin
      if (!header_accept && !sweep_active && !op_request) begin
        refresh_index <= refresh_index + 1'b1;
      end
      if (op_request && !insert_op) begin
        op_wait_count <= (op_wait_count == 3'd7) ? op_wait_count : op_wait_count + 1'b1;
      end else begin
        op_wait_count <= '0;
      end
    end
  end

  // Hold descriptors back once an operation has waited too long
  assign op_waiting = (op_wait_count >= 3'd3);

  // Decode header fields
  logic [11:0] header_aad_bytes;
  logic [9:0]  header_data_blocks;
  logic [8:0]  header_aad_beats;
  logic        header_malformed;

  assign header_aad_bytes = desc_data[42:31];
  assign header_data_blocks = desc_data[52:43];
  assign header_aad_beats = 9'(header_aad_bytes[11:4]) + 9'(header_aad_bytes[3:0] != 4'd0);
  assign header_malformed = (desc_data[95:53] != '0) || (!desc_data[21] && (header_aad_bytes != '0));

  // Stage P: descriptor or operation
  always_ff @(posedge clk) begin
    if (rst) begin
      p_stage.valid <= 1'b0;
    end else begin
      p_stage.valid <= !hold;
    end
  end

  always_ff @(posedge clk) begin
    p_stage.time_stamp <= now;
    if (header_accept) begin
      p_stage.kind <= KIND_DESC;
      p_stage.iface <= desc_data[5:0];
      p_stage.stream <= desc_data[13:6];
      p_stage.slot <= desc_data[19:14];
      p_stage.decrypt <= desc_data[20];
      p_stage.first <= desc_data[21];
      p_stage.last <= desc_data[22];
      p_stage.tag <= desc_data[30:23];
      p_stage.aad_bytes <= header_aad_bytes;
      p_stage.data_blocks <= header_data_blocks;
      p_stage.malformed <= header_malformed;
      p_stage.cost <= 11'(header_aad_beats) + 11'(header_data_blocks);
    end else if (sweep_active) begin
      p_stage.kind <= KIND_SWEEP;
      p_stage.iface <= sweep_index;
    end else if (insert_op) begin
      p_stage.kind <= {1'b0, op_kind} + 3'd1;
      p_stage.iface <= op_iface;
      p_stage.op_data <= op_data;
    end else begin
      p_stage.kind <= KIND_REFRESH;
      p_stage.iface <= refresh_index;
    end
  end

  // Stage A1: register files read
  assign rf_read = p_stage.valid;
  assign rf_read_addr = p_stage.iface;

  always_ff @(posedge clk) begin
    if (rst) begin
      a1_stage.valid <= 1'b0;
      a2_stage.valid <= 1'b0;
      b_stage.valid <= 1'b0;
      c_stage.valid <= 1'b0;
    end else begin
      a1_stage.valid <= p_stage.valid;
      a2_stage.valid <= a1_stage.valid;
      b_stage.valid <= a2_stage.valid;
      c_stage.valid <= b_stage.valid;
    end
  end

  always_ff @(posedge clk) begin
    a1_stage[$bits(stage_t)-2:0] <= p_stage[$bits(stage_t)-2:0];
    a2_stage[$bits(stage_t)-2:0] <= a1_stage[$bits(stage_t)-2:0];
    b_stage[$bits(stage_t)-2:0] <= a2_stage[$bits(stage_t)-2:0];
    c_stage[$bits(stage_t)-2:0] <= b_stage[$bits(stage_t)-2:0];
  end

  // Stage A2: register the macro outputs and sample interface state
  logic [63:0] a1_iface_select;
  logic [63:0] a1_slot_select;

  // Decode the indices one stage early so that A1 only selects
  always_ff @(posedge clk) begin
    a1_iface_select <= 64'd1 << p_stage.iface;
    a1_slot_select <= 64'd1 << p_stage.slot;
  end

  logic [7:0] a1_epoch;
  logic [7:0] a1_returned;
  logic       a1_run;
  logic [5:0] a1_bound_slot;
  logic       a1_key_valid;

  always_comb begin
    a1_epoch = '0;
    a1_returned = '0;
    a1_run = 1'b0;
    a1_bound_slot = '0;
    a1_key_valid = 1'b0;
    for (int i = 0; i < 64; i++) begin
      a1_epoch = a1_epoch | (if_epoch[i] & {8{a1_iface_select[i]}});
      a1_returned = a1_returned | (returned[i] & {8{a1_iface_select[i]}});
      a1_run = a1_run | ((if_state[i] == STATE_RUN) && a1_iface_select[i]);
      a1_bound_slot = a1_bound_slot | (if_slot[i] & {6{a1_iface_select[i]}});
      a1_key_valid = a1_key_valid | (slot_valid[i] && a1_slot_select[i]);
    end
  end

  logic [63:0] a2_bucket;
  logic [63:0] a2_tags;
  logic [23:0] a2_elapsed;
  logic [7:0]  a2_returned;
  logic        a2_run;
  logic        a2_bound;
  logic        a2_key_valid;
  logic [7:0]  a2_epoch;

  always_ff @(posedge clk) begin
    a2_epoch <= a1_epoch;
    a2_bucket <= bucket_read_data;
    a2_tags <= tagcnt_read_data;
    a2_elapsed <= a1_stage.time_stamp - bucket_read_data[47:24];
    a2_returned <= a1_returned;
    a2_run <= a1_run;
    a2_bound <= (a1_bound_slot == a1_stage.slot);
    a2_key_valid <= a1_key_valid;
  end

  // Reduce the tokens and the eight partial products of elapsed * rate to a sum word and a carry
  // word, which stage B adds. The total is below 2^33, so both words fit in 33 bits.
  logic [32:0] refill_row [9];
  logic [32:0] refill_sum;
  logic [32:0] refill_carry;

  always_comb begin
    logic [32:0] sum_a;
    logic [32:0] carry_a;
    logic [32:0] sum_b;
    logic [32:0] carry_b;
    logic [32:0] sum_c;
    logic [32:0] carry_c;
    logic [32:0] sum_d;
    logic [32:0] carry_d;
    logic [32:0] sum_e;
    logic [32:0] carry_e;
    logic [32:0] sum_f;
    logic [32:0] carry_f;
    for (int i = 0; i < 8; i++) begin
      refill_row[i] = 33'(a2_elapsed & {24{a2_bucket[48+i]}}) << i;
    end
    refill_row[8] = 33'(a2_bucket[23:0]);
    sum_a = refill_row[0] ^ refill_row[1] ^ refill_row[2];
    carry_a = ((refill_row[0] & refill_row[1]) | (refill_row[0] & refill_row[2]) | (refill_row[1] & refill_row[2])) << 1;
    sum_b = refill_row[3] ^ refill_row[4] ^ refill_row[5];
    carry_b = ((refill_row[3] & refill_row[4]) | (refill_row[3] & refill_row[5]) | (refill_row[4] & refill_row[5])) << 1;
    sum_c = refill_row[6] ^ refill_row[7] ^ refill_row[8];
    carry_c = ((refill_row[6] & refill_row[7]) | (refill_row[6] & refill_row[8]) | (refill_row[7] & refill_row[8])) << 1;
    sum_d = sum_a ^ carry_a ^ sum_b;
    carry_d = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
    sum_e = carry_b ^ sum_c ^ carry_c;
    carry_e = ((carry_b & sum_c) | (carry_b & carry_c) | (sum_c & carry_c)) << 1;
    sum_f = sum_d ^ carry_d ^ sum_e;
    carry_f = ((sum_d & carry_d) | (sum_d & sum_e) | (carry_d & sum_e)) << 1;
    refill_sum = sum_f ^ carry_f ^ carry_e;
    refill_carry = ((sum_f & carry_f) | (sum_f & carry_e) | (carry_f & carry_e)) << 1;
  end

  // Stage B: refill since the last update
  logic [7:0]  b_rate;
  logic [7:0]  b_issued;
  logic [7:0]  b_limit;
  logic [15:0] b_burst;
  logic [32:0] b_refill_sum;
  logic [32:0] b_refill_carry;
  logic [7:0]  b_returned;
  logic        b_run;
  logic        b_bound;
  logic        b_key_valid;
  logic [7:0]  b_epoch;

  always_ff @(posedge clk) begin
    b_rate <= a2_bucket[55:48];
    b_issued <= a2_tags[7:0];
    b_limit <= a2_tags[15:8];
    b_burst <= a2_tags[31:16];
    b_refill_sum <= refill_sum;
    b_refill_carry <= refill_carry;
    b_returned <= a2_returned;
    b_run <= a2_run;
    b_bound <= a2_bound;
    b_key_valid <= a2_key_valid;
    b_epoch <= a2_epoch;
  end

  // Results of the last checks, newest first. Each entry also carries the refill that a request
  // matching it in stage B will see in stage C, (distance + 2) * rate.
  typedef struct packed {
    logic        valid;
    logic [5:0]  iface;
    logic [23:0] tokens;
    logic [7:0]  rate;
    logic [7:0]  issued;
    logic [7:0]  limit;
    logic [15:0] burst;
    logic [10:0] refill;
  } result_t;

  result_t result [4];
  result_t c_result;
  logic [23:0] c_time;
  logic [7:0]  c_rate_base;
  logic [7:0]  c_issued_base;
  logic [7:0]  c_limit_base;
  logic [15:0] c_burst_base;
  logic        c_bucket_ok;
  logic        c_tags_ok;
  logic [3:0]  c_status;
  logic        c_pass;

  // Match the older results in stage A2, against the entries that will hold them in stage B.
  // The request that will be in stage C is left to stage C, which takes it from result[0].
  logic       a2_near;
  logic [3:0] a2_match;
  logic       b_near;
  logic [3:0] b_pick;
  logic       b_from_file;

  always_comb begin
    a2_near = b_stage.valid && (b_stage.iface == a2_stage.iface);
    a2_match[0] = c_stage.valid && (c_stage.iface == a2_stage.iface);
    for (int k = 1; k < 4; k++) begin
      a2_match[k] = result[k-1].valid && (result[k-1].iface == a2_stage.iface);
    end
  end

  always_ff @(posedge clk) begin
    b_near <= a2_near;
    b_pick[0] <= a2_match[0];
    b_pick[1] <= a2_match[1] && !a2_match[0];
    b_pick[2] <= a2_match[2] && (a2_match[1:0] == '0);
    b_pick[3] <= a2_match[3] && (a2_match[2:0] == '0);
    b_from_file <= (a2_match == '0);
  end

  // Select the newest older result, or the register-file values
  logic [32:0] b_base_low;
  logic [32:0] b_base_high;
  logic [7:0]  b_base_rate;
  logic [7:0]  b_base_issued;
  logic [7:0]  b_base_limit;
  logic [15:0] b_base_burst;

  always_comb begin
    if (b_from_file) begin
      b_base_low = b_refill_sum;
      b_base_high = b_refill_carry;
      b_base_rate = b_rate;
      b_base_issued = b_issued;
      b_base_limit = b_limit;
      b_base_burst = b_burst;
    end else begin
      b_base_low = '0;
      b_base_high = '0;
      b_base_rate = '0;
      b_base_issued = '0;
      b_base_limit = '0;
      b_base_burst = '0;
    end
    for (int k = 0; k < 4; k++) begin
      b_base_low = b_base_low | (33'(result[k].tokens) & {33{b_pick[k]}});
      b_base_high = b_base_high | (33'(result[k].refill) & {33{b_pick[k]}});
      b_base_rate = b_base_rate | (result[k].rate & {8{b_pick[k]}});
      b_base_issued = b_base_issued | (result[k].issued & {8{b_pick[k]}});
      b_base_limit = b_base_limit | (result[k].limit & {8{b_pick[k]}});
      b_base_burst = b_base_burst | (result[k].burst & {16{b_pick[k]}});
    end
  end

  // Bucket of an older result or of the register files: tokens plus refill in full width, and
  // the same sum less the cap and less the charge
  logic [23:0] b_charge;
  logic [23:0] b_far_cap;
  logic [34:0] b_far_sum;

  assign b_charge = {5'b0, b_stage.cost, 8'h00};
  assign b_far_cap = {b_base_burst, 8'h00};
  assign b_far_sum = 35'(b_base_low) + 35'(b_base_high);

  // Reduce each three-term difference to a sum and a carry word, so that one carry chain
  // settles it. The charge is subtracted as its complement plus a carry in at bit 0.
  logic [34:0] b_excess_sum;
  logic [34:0] b_excess_carry;
  logic [34:0] b_margin_sum;
  logic [34:0] b_margin_carry;

  always_comb begin
    logic [34:0] low;
    logic [34:0] high;
    logic [34:0] cap_term;
    logic [34:0] charge_term;
    low = 35'(b_base_low);
    high = 35'(b_base_high);
    cap_term = ~35'(b_far_cap);
    charge_term = ~35'(b_charge);
    b_excess_sum = low ^ high ^ cap_term;
    b_excess_carry = ((low & high) | (low & cap_term) | (high & cap_term)) << 1;
    b_margin_sum = low ^ high ^ charge_term;
    b_margin_carry = (((low & high) | (low & charge_term) | (high & charge_term)) << 1) | 35'd1;
  end

  // Add the low 24 bits, and beside them the upper bits for either carry out, so that stage C
  // picks each sign with the registered carry
  logic [24:0] b_excess_low;
  logic [24:0] b_margin_low;
  logic [10:0] b_excess_high;
  logic [10:0] b_excess_high_carried;
  logic [10:0] b_margin_high;
  logic [10:0] b_margin_high_carried;

  assign b_excess_low = 25'(b_excess_sum[23:0]) + 25'(b_excess_carry[23:0]);
  assign b_margin_low = 25'(b_margin_sum[23:0]) + 25'(b_margin_carry[23:0]);
  assign b_excess_high = b_excess_sum[34:24] + b_excess_carry[34:24];
  assign b_excess_high_carried = b_excess_sum[34:24] + b_excess_carry[34:24] + 11'd1;
  assign b_margin_high = b_margin_sum[34:24] + b_margin_carry[34:24];
  assign b_margin_high_carried = b_margin_sum[34:24] + b_margin_carry[34:24] + 11'd1;

  // Bucket terms of the request now in stage C, for a request of the same interface behind it
  logic        x_rate_nonzero;
  logic [25:0] b_near_charge_less_rate;

  assign x_rate_nonzero = (c_result.rate != '0);
  assign b_near_charge_less_rate = {{7'b0, b_stage.cost} - 18'(x_rate_nonzero), 8'(-c_result.rate)};

  // Precompute the tag check of both sources. For the request in stage C both of its outcomes
  // are checked, and its pass bit picks one a cycle later.
  logic [7:0] x_issued_kept;
  logic [7:0] x_issued_charged;
  logic       b_far_tags_ok;
  logic       b_near_tags_kept;
  logic       b_near_tags_charged;

  assign x_issued_kept = ((c_stage.kind == KIND_CLEAR) || (c_stage.kind == KIND_SWEEP)) ? '0 : c_issued_base;
  assign x_issued_charged = (c_stage.kind == KIND_DESC) ? (c_issued_base + 1'b1) : x_issued_kept;
  assign b_far_tags_ok = ((b_base_issued - b_returned) < b_base_limit);
  assign b_near_tags_kept = ((x_issued_kept - b_returned) < c_result.limit);
  assign b_near_tags_charged = ((x_issued_charged - b_returned) < c_result.limit);

  // Stage C: check and update in one cycle
  logic        c_near;
  logic [23:0] c_far_sum;
  logic [1:0]  c_excess_signs;
  logic        c_excess_carry_in;
  logic [1:0]  c_margin_signs;
  logic        c_margin_carry_in;
  logic        c_far_saturate;
  logic        c_far_enough;
  logic [23:0] c_far_left;
  logic        c_far_cap_ok;
  logic [15:0] c_far_cap_net;
  logic        c_near_cap_ok;
  logic [15:0] c_near_cap_net;
  logic [25:0] c_near_charge_less_rate;
  logic        c_near_saturate;
  logic        c_near_enough;
  logic        c_far_tags_ok;
  logic        c_near_tags_kept;
  logic        c_near_tags_charged;
  logic        c_previous_pass;
  logic [7:0]  c_far_rate;
  logic [7:0]  c_far_issued;
  logic [7:0]  c_far_limit;
  logic [15:0] c_far_burst;
  logic [7:0]  c_returned;
  logic        c_run;
  logic        c_bound;
  logic        c_key_valid;
  logic [7:0]  c_epoch;

  always_ff @(posedge clk) begin
    c_epoch <= b_epoch;
    c_returned <= b_returned;
    c_run <= b_run;
    c_bound <= b_bound;
    c_key_valid <= b_key_valid;
    c_near <= b_near;
    c_far_sum <= b_far_sum[23:0];
    c_excess_signs <= {b_excess_high_carried[10], b_excess_high[10]};
    c_excess_carry_in <= b_excess_low[24];
    c_margin_signs <= {b_margin_high_carried[10], b_margin_high[10]};
    c_margin_carry_in <= b_margin_low[24];
    c_far_left <= b_margin_low[23:0];
    c_far_cap_ok <= (b_base_burst >= 16'(b_stage.cost));
    c_far_cap_net <= b_base_burst - 16'(b_stage.cost);
    c_near_cap_ok <= (c_result.burst >= 16'(b_stage.cost));
    c_near_cap_net <= c_result.burst - 16'(b_stage.cost);
    c_near_charge_less_rate <= b_near_charge_less_rate;
    c_far_tags_ok <= b_far_tags_ok;
    c_near_tags_kept <= b_near_tags_kept;
    c_near_tags_charged <= b_near_tags_charged;
    c_previous_pass <= c_pass;
    c_far_rate <= b_base_rate;
    c_far_issued <= b_base_issued;
    c_far_limit <= b_base_limit;
    c_far_burst <= b_base_burst;
  end

  // Bucket from the result of the previous cycle: tokens + rate, capped, against the charge.
  // Both checks were settled in the cycle that wrote result[0] and come from flops.
  logic [23:0] near_tokens;
  logic [24:0] near_sum;
  logic        near_saturate;
  logic        near_enough;
  logic [23:0] near_left;
  logic [23:0] near_available;
  logic        near_ok;
  logic [23:0] near_net;

  assign near_tokens = result[0].tokens;
  assign near_sum = 25'(near_tokens) + 25'(result[0].rate);
  assign near_saturate = c_near_saturate;
  assign near_enough = c_near_enough;
  assign near_left = near_tokens - c_near_charge_less_rate[23:0];
  assign near_available = near_saturate ? {result[0].burst, 8'h00} : near_sum[23:0];
  assign near_ok = near_saturate ? c_near_cap_ok : near_enough;
  assign near_net = near_saturate ? {c_near_cap_net, 8'h00} : near_left;

  // Bucket from an older result or from the register files, settled in stage B
  logic [23:0] far_available;
  logic        far_ok;
  logic [23:0] far_net;

  assign c_far_saturate = !c_excess_signs[c_excess_carry_in];
  assign c_far_enough = !c_margin_signs[c_margin_carry_in];
  assign far_available = c_far_saturate ? {c_far_burst, 8'h00} : c_far_sum;
  assign far_ok = c_far_saturate ? c_far_cap_ok : c_far_enough;
  assign far_net = c_far_saturate ? {c_far_cap_net, 8'h00} : c_far_left;

  // Select the newest value of the interface
  assign c_bucket_ok = c_near ? near_ok : far_ok;
  assign c_rate_base = c_near ? result[0].rate : c_far_rate;
  assign c_issued_base = c_near ? result[0].issued : c_far_issued;
  assign c_limit_base = c_near ? result[0].limit : c_far_limit;
  assign c_burst_base = c_near ? result[0].burst : c_far_burst;
  assign c_tags_ok = c_near ? (c_previous_pass ? c_near_tags_charged : c_near_tags_kept) : c_far_tags_ok;

  always_comb begin
    if (!c_run) begin
      c_status = 4'd1;
    end else if (c_stage.malformed) begin
      c_status = 4'd6;
    end else if (!c_bound) begin
      c_status = 4'd2;
    end else if (!c_key_valid) begin
      c_status = 4'd3;
    end else if (!c_tags_ok) begin
      c_status = 4'd4;
    end else if (!c_bucket_ok) begin
      c_status = 4'd5;
    end else begin
      c_status = 4'd0;
    end
  end

  assign c_pass = (c_status == 4'd0);

  // Charge the bucket on each source before the final select, so the late bucket check of the
  // near source meets only two multiplexers
  logic        c_may_charge;
  logic [23:0] near_tokens_next;
  logic [23:0] far_tokens_next;
  logic [23:0] c_tokens_next;

  assign c_may_charge = (c_stage.kind == KIND_DESC) && c_run && !c_stage.malformed && c_bound && c_key_valid
                     && c_tags_ok;
  assign near_tokens_next = (c_may_charge && near_ok) ? near_net : near_available;
  assign far_tokens_next = (c_may_charge && far_ok) ? far_net : far_available;
  assign c_tokens_next = c_near ? near_tokens_next : far_tokens_next;

  // Check the next request of the interface one cycle early against every value that
  // c_tokens_next can take. It will see those tokens plus its rate against its cap (saturate)
  // and against its charge (enough). The rate and cap are the ones written with the tokens.
  // Sums and lefts are checked in carry-save form, and capped values reduce to small compares.
  logic [27:0] next_charge_term;
  logic        near_sum_saturate;
  logic        near_sum_enough;
  logic        near_left_saturate;
  logic        near_left_enough;
  logic        far_sum_saturate;
  logic        far_sum_enough;
  logic        far_left_saturate;
  logic        far_left_enough;

  assign next_charge_term = ~{9'b0, b_stage.cost, 8'h00};

  always_comb begin
    logic [27:0] tokens;
    logic [27:0] rate;
    logic [27:0] cap_term;
    logic [27:0] charge_less_rate_term;
    logic [27:0] sum;
    logic [27:0] carry;
    logic [27:0] left_sum;
    logic [27:0] left_carry;
    logic [27:0] total;

    // Near source: result[0] with its own rate added twice, or its charged left plus the rate
    tokens = 28'(result[0].tokens);
    rate = 28'(result[0].rate);
    cap_term = ~{4'b0, result[0].burst, 8'h00};
    charge_less_rate_term = ~{{2{c_near_charge_less_rate[25]}}, c_near_charge_less_rate};

    sum = tokens ^ (rate << 1) ^ cap_term;
    carry = ((tokens & (rate << 1)) | (tokens & cap_term) | ((rate << 1) & cap_term)) << 1;
    total = sum + carry;
    near_sum_saturate = !total[27];
    sum = tokens ^ (rate << 1) ^ next_charge_term;
    carry = (((tokens & (rate << 1)) | (tokens & next_charge_term) | ((rate << 1) & next_charge_term)) << 1) | 28'd1;
    total = sum + carry;
    near_sum_enough = !total[27];

    left_sum = tokens ^ rate ^ charge_less_rate_term;
    left_carry = (((tokens & rate) | (tokens & charge_less_rate_term) | (rate & charge_less_rate_term)) << 1) | 28'd1;
    sum = left_sum ^ left_carry ^ cap_term;
    carry = ((left_sum & left_carry) | (left_sum & cap_term) | (left_carry & cap_term)) << 1;
    total = sum + carry;
    near_left_saturate = !total[27];
    sum = left_sum ^ left_carry ^ next_charge_term;
    carry = (((left_sum & left_carry) | (left_sum & next_charge_term) | (left_carry & next_charge_term)) << 1) | 28'd1;
    total = sum + carry;
    near_left_enough = !total[27];

    // Far source: the sum and left settled in stage B, plus the rate
    rate = 28'(c_far_rate);
    cap_term = ~{4'b0, c_far_burst, 8'h00};

    tokens = 28'(c_far_sum);
    sum = tokens ^ rate ^ cap_term;
    carry = ((tokens & rate) | (tokens & cap_term) | (rate & cap_term)) << 1;
    total = sum + carry;
    far_sum_saturate = !total[27];
    sum = tokens ^ rate ^ next_charge_term;
    carry = (((tokens & rate) | (tokens & next_charge_term) | (rate & next_charge_term)) << 1) | 28'd1;
    total = sum + carry;
    far_sum_enough = !total[27];

    tokens = 28'(c_far_left);
    sum = tokens ^ rate ^ cap_term;
    carry = ((tokens & rate) | (tokens & cap_term) | (rate & cap_term)) << 1;
    total = sum + carry;
    far_left_saturate = !total[27];
    sum = tokens ^ rate ^ next_charge_term;
    carry = (((tokens & rate) | (tokens & next_charge_term) | (rate & next_charge_term)) << 1) | 28'd1;
    total = sum + carry;
    far_left_enough = !total[27];
  end

  // Select the checks as c_tokens_next selects its value. A capped value of burst * 256 saturates
  // again exactly when the rate is nonzero, and a charged cap only when the charge was zero.
  logic near_next_saturate;
  logic near_next_enough;
  logic far_next_saturate;
  logic far_next_enough;
  logic next_saturate;
  logic next_enough;

  always_comb begin
    if (c_may_charge && near_ok) begin
      near_next_saturate = near_saturate ? ((c_stage.cost == '0) && (result[0].rate != '0)) : near_left_saturate;
      near_next_enough = near_saturate ? (c_near_cap_net >= 16'(b_stage.cost)) : near_left_enough;
    end else begin
      near_next_saturate = near_saturate ? (result[0].rate != '0) : near_sum_saturate;
      near_next_enough = near_saturate ? (result[0].burst >= 16'(b_stage.cost)) : near_sum_enough;
    end
    if (c_may_charge && far_ok) begin
      far_next_saturate = c_far_saturate ? ((c_stage.cost == '0) && (c_far_rate != '0)) : far_left_saturate;
      far_next_enough = c_far_saturate ? (c_far_cap_net >= 16'(b_stage.cost)) : far_left_enough;
    end else begin
      far_next_saturate = c_far_saturate ? (c_far_rate != '0) : far_sum_saturate;
      far_next_enough = c_far_saturate ? (c_far_burst >= 16'(b_stage.cost)) : far_sum_enough;
    end
    case (c_stage.kind)
      KIND_QUOTA: begin
        next_saturate = (c_stage.op_data[7:0] != '0);
        next_enough = (c_stage.op_data[23:8] >= 16'(b_stage.cost));
      end
      KIND_SWEEP: begin
        next_saturate = 1'b0;
        next_enough = (b_stage.cost == '0);
      end
      default: begin
        next_saturate = c_near ? near_next_saturate : far_next_saturate;
        next_enough = c_near ? near_next_enough : far_next_enough;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    c_near_saturate <= next_saturate;
    c_near_enough <= next_enough;
  end

  // Compute the new entry
  always_comb begin
    c_result.valid = c_stage.valid;
    c_result.iface = c_stage.iface;
    c_result.tokens = c_tokens_next;
    c_result.rate = c_rate_base;
    c_result.issued = c_issued_base;
    c_result.limit = c_limit_base;
    c_result.burst = c_burst_base;
    case (c_stage.kind)
      KIND_DESC: begin
        if (c_pass) begin
          c_result.issued = c_issued_base + 1'b1;
        end
      end
      KIND_CLEAR: begin
        c_result.issued = '0;
      end
      KIND_QUOTA: begin
        c_result.rate = c_stage.op_data[7:0];
        c_result.burst = c_stage.op_data[23:8];
        c_result.tokens = {c_stage.op_data[23:8], 8'h00};
      end
      KIND_TAGS: begin
        c_result.limit = c_stage.op_data[7:0];
      end
      KIND_SWEEP: begin
        c_result.tokens = '0;
        c_result.rate = '0;
        c_result.issued = '0;
        c_result.limit = '0;
        c_result.burst = '0;
      end
      default: begin
      end
    endcase
    c_result.refill = {2'b0, c_result.rate, 1'b0};
  end

  // Shift the result history and step the refill for its distance
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 4; k++) begin
        result[k].valid <= 1'b0;
      end
    end else begin
      result[0].valid <= c_result.valid;
      for (int k = 1; k < 4; k++) begin
        result[k].valid <= result[k-1].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    result[0][$bits(result_t)-2:0] <= c_result[$bits(result_t)-2:0];
    for (int k = 1; k < 4; k++) begin
      result[k][$bits(result_t)-2:0] <= result[k-1][$bits(result_t)-2:0];
      result[k].refill <= result[k-1].refill + 11'(result[k-1].rate);
    end
    c_time <= c_stage.time_stamp;
  end

  // Write back one edge after the check
  assign rf_write = result[0].valid;
  assign rf_write_addr = result[0].iface;
  assign bucket_write_data = {8'h00, result[0].rate, c_time, result[0].tokens};
  assign tagcnt_write_data = {32'h0, result[0].burst, result[0].limit, result[0].issued};

  // Push the request record
  assign queue_push = c_stage.valid && (c_stage.kind == KIND_DESC);
  assign queue_push_data = {
    c_epoch,
    c_pass,
    c_status,
    c_stage.data_blocks,
    c_stage.aad_bytes,
    c_stage.tag,
    c_stage.last,
    c_stage.first,
    c_stage.decrypt,
    c_stage.slot,
    c_stage.stream,
    c_stage.iface
  };

  logic queue_full;

  dpe_fifo #(
    .WIDTH (REQUEST_BITS),
    .DEPTH (REQUEST_DEPTH)
  ) u_request_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (queue_push),
    .push_data (queue_push_data),
    .pop       (request_pop),
    .pop_second (1'b0),
    .head      (request_head),
    .second     (),
    .empty     (request_empty),
    .full      (queue_full),
    .count     (queue_count)
  );

  // Count descriptors between the port and the queue
  logic [2:0] stage_descriptors;

  always_comb begin
    stage_descriptors = '0;
    stage_descriptors = stage_descriptors + 3'((p_stage.valid && (p_stage.kind == KIND_DESC)));
    stage_descriptors = stage_descriptors + 3'((a1_stage.valid && (a1_stage.kind == KIND_DESC)));
    stage_descriptors = stage_descriptors + 3'((a2_stage.valid && (a2_stage.kind == KIND_DESC)));
    stage_descriptors = stage_descriptors + 3'((b_stage.valid && (b_stage.kind == KIND_DESC)));
    stage_descriptors = stage_descriptors + 3'((c_stage.valid && (c_stage.kind == KIND_DESC)));
  end

  // Ready for the next beat when the queue can hold everything in flight
  logic [QUEUE_COUNT_BITS+1:0] queue_claim;
  logic                        queue_room;
  logic                        iv_room;

  assign queue_claim = (QUEUE_COUNT_BITS+2)'(queue_count) + (QUEUE_COUNT_BITS+2)'(stage_descriptors) + (QUEUE_COUNT_BITS+2)'(header_accept);
  assign queue_room = (queue_claim < (QUEUE_COUNT_BITS+2)'(REQUEST_DEPTH));
  assign iv_room = ((IV_COUNT_BITS+1)'(iv_count) + (IV_COUNT_BITS+1)'(iv_accept)) < (IV_COUNT_BITS+1)'(IV_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= !hold && !sweep_active && !sweep_start && !op_waiting && queue_room && iv_room;
    end
  end

  // Returned tags, cleared when the interface leaves run
  logic       clear_now;
  logic       credit_current;

  assign clear_now = c_stage.valid && (c_stage.kind == KIND_CLEAR);
  // The epoch was compared when the tag left, so a tag that left just before its interface left run still counts
  assign credit_current = credit_valid;

  // Step each counter with its own incrementer, so that the index only enables
  for (genvar i = 0; i < 64; i++) begin : g_returned
    always_ff @(posedge clk) begin
      if (rst) begin
        returned[i] <= '0;
      end else if (clear_now && (c_stage.iface == 6'(i))) begin
        returned[i] <= '0;
      end else if (credit_current && (credit_iface == 6'(i))) begin
        returned[i] <= returned[i] + 1'b1;
      end
    end
  end

  // Interface states, bindings and run epochs
  logic        leave_run;
  logic [63:0] leave_vector;

  // Decode the run exit per interface and reduce it, rather than select the state by index
  for (genvar i = 0; i < 64; i++) begin : g_leave
    assign leave_vector[i] = if_write && (if_write_index == 6'(i)) && (if_state[i] == STATE_RUN)
                          && (if_write_state != STATE_RUN);
  end

  assign leave_run = |leave_vector;

  for (genvar i = 0; i < 64; i++) begin : g_interface
    always_ff @(posedge clk) begin
      if (rst) begin
        if_state[i] <= '0;
        if_slot[i] <= '0;
        if_epoch[i] <= '0;
      end else if (bist_clear) begin
        if_state[i] <= '0;
        if_slot[i] <= '0;
      end else if (if_write && (if_write_index == 6'(i))) begin
        if_state[i] <= if_write_state;
        if ((if_state[i] == 2'd0) && (if_write_state == 2'd1)) begin
          if_slot[i] <= if_write_slot;
        end
        if ((if_state[i] == STATE_RUN) && (if_write_state != STATE_RUN)) begin
          if_epoch[i] <= if_epoch[i] + 1'b1;
        end
      end
    end
  end

  // Slot valid bits and key generations
  for (genvar i = 0; i < 64; i++) begin : g_slot
    always_ff @(posedge clk) begin
      if (rst) begin
        slot_valid[i] <= 1'b0;
        slot_generation[i] <= '0;
      end else if (bist_clear) begin
        slot_valid[i] <= 1'b0;
      end else if (slot_invalidate && (slot_index == 6'(i))) begin
        slot_valid[i] <= 1'b0;
      end else if (slot_commit && (slot_index == 6'(i))) begin
        slot_valid[i] <= commit_valid;
        slot_generation[i] <= slot_generation[i] + 1'b1;
      end
    end
  end

  // Admission sequence
  logic [15:0] admit_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      admit_seq <= '0;
    end else if (queue_push) begin
      admit_seq <= admit_seq + 1'b1;
    end
  end

  // Fences: each leave and key load waits for the requests held at its edge
  // Headers are counted as they are accepted, and a header accepted at the event's edge counts as held. At most
  // 33 requests are held between acceptance and retirement, so six bits of both counts identify the target,
  // and each waiter keeps its own.
  logic [5:0]  accept_seq;
  logic [5:0]  accept_seq_next;
  logic [5:0]  held_target;
  logic [5:0]  drain_target [64];
  logic [5:0]  key_target;
  logic        key_waiting;

  assign held_target = header_accept ? accept_seq_next : accept_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_seq <= '0;
      accept_seq_next <= 6'd1;
    end else if (header_accept) begin
      accept_seq <= accept_seq_next;
      accept_seq_next <= accept_seq_next + 1'b1;
    end
  end

  for (genvar i = 0; i < 64; i++) begin : g_drain
    always_ff @(posedge clk) begin
      if (rst) begin
        if_draining[i] <= 1'b0;
        drain_target[i] <= '0;
      end else if (leave_vector[i]) begin
        if_draining[i] <= 1'b1;
        drain_target[i] <= held_target;
      end else if (retire_seq[5:0] == drain_target[i]) begin
        if_draining[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      key_waiting <= 1'b0;
      key_target <= '0;
      fence_done <= 1'b0;
    end else begin
      fence_done <= key_waiting && !fence_request && (retire_seq[5:0] == key_target);
      if (fence_request) begin
        key_waiting <= 1'b1;
        key_target <= held_target;
      end else if (retire_seq[5:0] == key_target) begin
        key_waiting <= 1'b0;
      end
    end
  end

  // Block idle when no request is held
  assign idle = (stage_descriptors == '0) && !expect_iv && (admit_seq == retire_seq) && !queue_push;

endmodule
