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
  logic [63:0] a2_bucket;
  logic [63:0] a2_tags;
  logic [7:0]  a2_returned;
  logic        a2_run;
  logic        a2_bound;
  logic        a2_key_valid;
  logic [7:0]  a2_epoch;

  always_ff @(posedge clk) begin
    a2_epoch <= if_epoch[a1_stage.iface];
    a2_bucket <= bucket_read_data;
    a2_tags <= tagcnt_read_data;
    a2_returned <= returned[a1_stage.iface];
    a2_run <= (if_state[a1_stage.iface] == STATE_RUN);
    a2_bound <= (if_slot[a1_stage.iface] == a1_stage.slot);
    a2_key_valid <= slot_valid[a1_stage.slot];
  end

  // Stage B: refill since the last update
  logic [23:0] b_tokens;
  logic [7:0]  b_rate;
  logic [7:0]  b_issued;
  logic [7:0]  b_limit;
  logic [15:0] b_burst;
  logic [24:0] b_refill;
  logic [7:0]  b_returned;
  logic        b_run;
  logic        b_bound;
  logic        b_key_valid;
  logic [7:0]  b_epoch;
  logic [23:0] a2_elapsed;
  logic [31:0] a2_product;

  assign a2_elapsed = a2_stage.time_stamp - a2_bucket[47:24];
  assign a2_product = a2_elapsed * a2_bucket[55:48];

  always_ff @(posedge clk) begin
    b_tokens <= a2_bucket[23:0];
    b_rate <= a2_bucket[55:48];
    b_issued <= a2_tags[7:0];
    b_limit <= a2_tags[15:8];
    b_burst <= a2_tags[31:16];
    b_refill <= (a2_product[31:24] != '0) ? 25'h1000000 : {1'b0, a2_product[23:0]};
    b_returned <= a2_returned;
    b_run <= a2_run;
    b_bound <= a2_bound;
    b_key_valid <= a2_key_valid;
    b_epoch <= a2_epoch;
  end

  // Results of the last five checks, newest first
  typedef struct packed {
    logic        valid;
    logic [5:0]  iface;
    logic [23:0] tokens;
    logic [7:0]  rate;
    logic [7:0]  issued;
    logic [7:0]  limit;
    logic [15:0] burst;
    logic [24:0] refill;
  } result_t;

  result_t result [5];
  result_t c_result;
  logic [23:0] c_time;

  // Match older results one stage early
  logic [4:0] b_match;
  logic [4:0] c_match;

  always_comb begin
    b_match[0] = c_stage.valid && (c_stage.iface == b_stage.iface);
    for (int d = 1; d < 5; d++) begin
      b_match[d] = result[d-1].valid && (result[d-1].iface == b_stage.iface);
    end
  end

  always_ff @(posedge clk) begin
    c_match <= b_match;
  end

  // Stage C: check and update in one cycle
  logic [23:0] c_tokens_base;
  logic [24:0] c_refill;
  logic [7:0]  c_issued_base;
  logic [7:0]  c_limit_base;
  logic [15:0] c_burst_base;
  logic [7:0]  c_rate_base;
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
  end

  // Carry the stage B operands into stage C
  logic [23:0] c_tokens_read;
  logic [7:0]  c_rate_read;
  logic [7:0]  c_issued_read;
  logic [7:0]  c_limit_read;
  logic [15:0] c_burst_read;
  logic [24:0] c_refill_read;

  always_ff @(posedge clk) begin
    c_tokens_read <= b_tokens;
    c_rate_read <= b_rate;
    c_issued_read <= b_issued;
    c_limit_read <= b_limit;
    c_burst_read <= b_burst;
    c_refill_read <= b_refill;
  end

  // Select the newest value of the interface
  always_comb begin
    c_tokens_base = c_tokens_read;
    c_rate_base = c_rate_read;
    c_issued_base = c_issued_read;
    c_limit_base = c_limit_read;
    c_burst_base = c_burst_read;
    c_refill = c_refill_read;
    for (int d = 4; d >= 0; d--) begin
      if (c_match[d]) begin
        c_tokens_base = result[d].tokens;
        c_rate_base = result[d].rate;
        c_issued_base = result[d].issued;
        c_limit_base = result[d].limit;
        c_burst_base = result[d].burst;
        c_refill = result[d].refill;
      end
    end
  end

  logic [24:0] c_sum;
  logic [23:0] c_cap;
  logic [23:0] c_available;
  logic [23:0] c_charge;
  logic [7:0]  c_outstanding;
  logic        c_tags_ok;
  logic        c_bucket_ok;
  logic [3:0]  c_status;
  logic        c_pass;

  assign c_sum = {1'b0, c_tokens_base} + c_refill;
  assign c_cap = {c_burst_base, 8'h00};
  assign c_available = (c_sum > {1'b0, c_cap}) ? c_cap : c_sum[23:0];
  assign c_charge = {5'b0, c_stage.cost, 8'h00};
  assign c_outstanding = c_issued_base - c_returned;
  assign c_tags_ok = (c_outstanding < c_limit_base);
  assign c_bucket_ok = (c_available >= c_charge);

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

  // Compute the new entry
  always_comb begin
    c_result.valid = c_stage.valid;
    c_result.iface = c_stage.iface;
    c_result.tokens = c_available;
    c_result.rate = c_rate_base;
    c_result.issued = c_issued_base;
    c_result.limit = c_limit_base;
    c_result.burst = c_burst_base;
    case (c_stage.kind)
      KIND_DESC: begin
        if (c_pass) begin
          c_result.tokens = c_available - c_charge;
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
    c_result.refill = {17'b0, c_result.rate};
  end

  // Shift the result history and precompute the refill for its distance
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int d = 0; d < 5; d++) begin
        result[d].valid <= 1'b0;
      end
    end else begin
      result[0].valid <= c_result.valid;
      for (int d = 1; d < 5; d++) begin
        result[d].valid <= result[d-1].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    result[0][$bits(result_t)-2:0] <= c_result[$bits(result_t)-2:0];
    for (int d = 1; d < 5; d++) begin
      result[d][$bits(result_t)-2:0] <= result[d-1][$bits(result_t)-2:0];
      result[d].refill <= result[d-1].refill + {17'b0, result[d-1].rate};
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
  logic [7:0] returned_next;

  assign clear_now = c_stage.valid && (c_stage.kind == KIND_CLEAR);
  // The epoch was compared when the tag left, so a tag that left just before its interface left run still counts
  assign credit_current = credit_valid;

  assign returned_next = returned[credit_iface] + 1'b1;

  for (genvar i = 0; i < 64; i++) begin : g_returned
    always_ff @(posedge clk) begin
      if (rst) begin
        returned[i] <= '0;
      end else if (clear_now && (c_stage.iface == 6'(i))) begin
        returned[i] <= '0;
      end else if (credit_current && (credit_iface == 6'(i))) begin
        returned[i] <= returned_next;
      end
    end
  end

  // Interface states, bindings and run epochs
  logic       leave_run;
  logic [7:0] epoch_next;
  logic [7:0] generation_next;

  assign epoch_next = if_epoch[if_write_index] + 1'b1;
  assign generation_next = slot_generation[slot_index] + 1'b1;
  assign leave_run = if_write && (if_state[if_write_index] == STATE_RUN) && (if_write_state != STATE_RUN);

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
          if_epoch[i] <= epoch_next;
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
        slot_generation[i] <= generation_next;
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

  // Fence: wait until every request admitted so far has retired
  logic        fence_active;
  logic [2:0]  fence_countdown;
  logic [15:0] fence_target;
  logic [63:0] fence_mask;
  logic        fence_key;
  logic [63:0] next_mask;
  logic        next_key;
  logic        fence_event;
  logic [63:0] event_mask;
  logic        fence_complete;

  assign fence_event = leave_run || fence_request;
  assign event_mask = leave_run ? (64'd1 << if_write_index) : '0;
  assign fence_complete = fence_active && (fence_countdown == '0) && (retire_seq == fence_target);

  always_ff @(posedge clk) begin
    if (rst) begin
      fence_active <= 1'b0;
      fence_countdown <= '0;
      fence_target <= '0;
      fence_mask <= '0;
      fence_key <= 1'b0;
      next_mask <= '0;
      next_key <= 1'b0;
      if_draining <= '0;
      fence_done <= 1'b0;
    end else begin
      fence_done <= fence_complete && fence_key;
      if (leave_run) begin
        if_draining[if_write_index] <= 1'b1;
      end

      // Start, extend or queue behind the fence in progress
      if (fence_complete) begin
        if_draining <= (if_draining & ~fence_mask) | event_mask;
        fence_mask <= next_mask | event_mask;
        fence_key <= next_key || fence_request;
        next_mask <= '0;
        next_key <= 1'b0;
        fence_active <= (next_mask != '0) || next_key || fence_event;
        fence_countdown <= 3'd7;
      end else if (fence_event && (!fence_active || (fence_countdown != '0))) begin
        fence_active <= 1'b1;
        fence_countdown <= 3'd7;
        fence_mask <= fence_mask | event_mask;
        fence_key <= fence_key || fence_request;
      end else if (fence_event) begin
        next_mask <= next_mask | event_mask;
        next_key <= next_key || fence_request;
      end else if (fence_active && (fence_countdown != '0)) begin
        fence_countdown <= fence_countdown - 1'b1;
      end

      // Capture the target once the admission pipeline has drained into the queue
      if (fence_active && (fence_countdown == 3'd1) && !fence_event) begin
        fence_target <= admit_seq + 16'(queue_push);
      end
    end
  end

  // Block idle when no request is held
  assign idle = (stage_descriptors == '0) && !expect_iv && (admit_seq == retire_seq) && !queue_push;

endmodule
