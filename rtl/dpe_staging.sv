// Payload staging, keystream XOR and tag handling
module dpe_staging #(
  parameter int STAGE_BITS = 110,
  parameter int KEYSTREAM_DEPTH = 20,
  parameter int DIGIT_BITS = 64,
  parameter int RETIRE_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  hold,
  input  logic                  bist_clear,

  input  logic                  stage_empty,
  input  logic [STAGE_BITS-1:0] stage_head,
  output logic                  stage_pop,

  input  logic                  ks_out_valid,
  input  logic [127:0]          ks_out_block,
  output logic [1:0]            ks_consumed,

  input  logic [511:0]          if_epoch_flat,

  output logic                  hk_read,
  output logic [5:0]            hk_addr,
  input  logic [255:0]          hk_rdata,

  output logic                  tag_ce,
  output logic                  tag_we,
  output logic [7:0]            tag_addr,
  output logic [127:0]          tag_wdata,
  input  logic [127:0]          tag_rdata,

  input  logic                  pay_in_valid,
  output logic                  pay_in_ready,
  input  logic [127:0]          pay_in_data,
  input  logic [15:0]           pay_in_side,

  output logic                  pay_out_valid,
  input  logic                  pay_out_ready,
  output logic [127:0]          pay_out_data,
  output logic [15:0]           pay_out_side,

  input  logic                  cpl_room,
  output logic                  reserve,
  output logic                  retire_valid,
  output logic [31:0]           retire_record,
  output logic                  retire_credit,

  output logic                  busy
);

  typedef struct packed {
    logic [31:0] stream_blocks;
    logic [11:0] stream_aad;
    logic [7:0]  epoch;
    logic        charged;
    logic [3:0]  status;
    logic [9:0]  data_blocks;
    logic [11:0] aad_bytes;
    logic [7:0]  tag;
    logic        last;
    logic        first;
    logic        decrypt;
    logic [5:0]  slot;
    logic [7:0]  stream;
    logic [5:0]  iface;
  } record_t;

  typedef struct packed {
    logic        has_output;
    logic        credit;
    logic [7:0]  epoch;
    logic [31:0] record;
  } retire_t;

  retire_t retire_push_data;

  localparam logic [1:0] KIND_AAD = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_TAG = 2'd2;
  logic         finish_done;

  logic [7:0] if_epoch [64];

  for (genvar i = 0; i < 64; i++) begin : g_unflat
    assign if_epoch[i] = if_epoch_flat[8*i +: 8];
  end

  // Keep only the first count bytes of a block
  function automatic logic [127:0] keep_bytes(input logic [127:0] value, input logic [4:0] count);
    logic [127:0] result;
    for (int j = 0; j < 16; j++) begin
      result[127 - 8*j -: 8] = (5'(j) < count) ? value[127 - 8*j -: 8] : 8'h00;
    end
    return result;
  endfunction

  // Keystream FIFO
  logic         ks_pop;
  logic         ks_empty;
  logic         ks_full_unused;
  logic [127:0] ks_head;
  logic [127:0] ks_second;
  logic         ks_pop_second;
  logic         j0_pop;
  logic         ks_enough;
  logic [$clog2(KEYSTREAM_DEPTH+1)-1:0] ks_count;

  dpe_fifo #(
    .WIDTH (128),
    .DEPTH (KEYSTREAM_DEPTH)
  ) u_keystream_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (ks_out_valid),
    .push_data (ks_out_block),
    .pop       (ks_pop),
    .pop_second (ks_pop_second),
    .head      (ks_head),
    .second     (ks_second),
    .empty     (ks_empty),
    .full      (ks_full_unused),
    .count     (ks_count)
  );

  assign ks_consumed = 2'(ks_pop) + 2'((ks_pop && ks_pop_second));

  // Stream open flags as seen by the tag path
  logic [255:0] tag_open;

  // Setup of the next request: hash subkey and saved partial tag
  typedef enum logic [2:0] {
    SETUP_EMPTY,
    SETUP_READ,
    SETUP_WAIT,
    SETUP_READY
  } setup_state_t;

  setup_state_t setup_state;
  record_t      setup_record;
  record_t      head_record;
  logic         setup_accepted;
  logic         setup_tag_needed;
  logic [127:0] setup_h;
  logic [127:0] setup_acc;
  logic         activate;
  logic         tag_write;
  logic         save_now;
  logic         save_late;
  logic [7:0]   save_stream;
  logic [127:0] save_hash;

  assign head_record = record_t'(stage_head);
  assign stage_pop = (setup_state == SETUP_EMPTY) && !stage_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_state <= SETUP_EMPTY;
    end else begin
      case (setup_state)
        SETUP_EMPTY: begin
          if (!stage_empty) begin
            setup_state <= SETUP_READ;
          end
        end
        SETUP_READ: begin
          if (!tag_write) begin
            setup_state <= SETUP_WAIT;
          end
        end
        SETUP_WAIT: begin
          setup_state <= SETUP_READY;
        end
        default: begin
          if (activate) begin
            setup_state <= SETUP_EMPTY;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (stage_pop) begin
      setup_record <= head_record;
      setup_accepted <= (head_record.status == 4'd0);
      setup_tag_needed <= (head_record.status == 4'd0) && !head_record.first;
    end
    // Capture right after the read, before a later write can move the outputs
    if (setup_state == SETUP_WAIT) begin
      setup_h <= hk_rdata[127:0];
      setup_acc <= setup_tag_needed ? tag_rdata : 128'h0;
    end
  end

  logic [8:0]   setup_aad_beats;

  assign setup_aad_beats = 9'(setup_record.aad_bytes[11:4]) + 9'(setup_record.aad_bytes[3:0] != 4'd0);

  // Status of the request being started
  logic [3:0]   setup_status;
  logic         setup_pass;
  logic         setup_stale;
  logic         old_pushes;

  assign setup_status = setup_accepted ? (setup_pass ? (setup_stale ? 4'd8 : 4'd0) : 4'd7) : setup_record.status;

  // Read both memories in one cycle; the tag write of the active request goes first
  assign hk_read = (setup_state == SETUP_READ) && !tag_write && setup_accepted;
  assign hk_addr = setup_record.slot;

  // Active request
  typedef enum logic [2:0] {
    ACTIVE_IDLE,
    ACTIVE_BEATS,
    ACTIVE_LENGTH,
    ACTIVE_TAG,
    ACTIVE_FINISH
  } active_state_t;

  active_state_t active_state;
  record_t       active;
  logic          active_accepted;
  logic [3:0]    active_status;
  logic          out_started;
  logic          dropping;
  logic          aborted;
  logic          cancelled;
  logic [8:0]    aad_left;
  logic [9:0]    data_left;
  logic          tag_left;
  logic [10:0]   ks_left;
  logic [4:0]    final_bytes;
  logic [127:0]  expected_tag;
  logic          epoch_stale;
  logic [10:0]   discard;

  // Chain the partial tag when the previous request of the tag path was the same stream
  logic          chain_valid;
  logic [7:0]    chain_stream;

  // GHASH
  logic         ghash_load;
  logic         ghash_keep;
  logic [127:0] ghash_load_acc;
  logic         ghash_in_valid;
  logic         ghash_in_ready;
  logic [127:0] ghash_in_block;
  logic         ghash_idle;
  logic [127:0] ghash_acc;
  logic         ghash_finishing;
  logic [127:0] ghash_result;
  logic         ghash_done;
  logic [127:0] ghash_final;

  dpe_ghash #(
    .DIGIT_BITS (DIGIT_BITS)
  ) u_ghash (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .load     (ghash_load),
    .load_keep (ghash_keep),
    .load_h   (setup_h),
    .load_acc (ghash_load_acc),
    .in_valid (ghash_in_valid),
    .in_ready (ghash_in_ready),
    .in_block (ghash_in_block),
    .idle      (ghash_idle),
    .acc       (ghash_acc),
    .finishing    (ghash_finishing),
    .last_product (ghash_result)
  );

  // Input beat register
  logic         in_valid;
  logic [127:0] in_data;
  logic [1:0]   in_kind;
  logic         in_cancel;
  logic [4:0]   in_bytes;
  logic         in_final;
  logic         in_accept;
  logic         in_process;
  logic [1:0]   next_kind;
  logic         beats_remaining;
  logic         request_started;

  // A beat is taken for the active request, or ahead for the next one once the active has all its beats
  logic         ready_ahead;
  logic         in_next;
  logic [8:0]   source_aad_left;
  logic [9:0]   source_data_left;
  logic         source_tag_left;
  logic [11:0]  source_aad_bytes;
  logic         source_last;

  assign in_accept = pay_in_valid && pay_in_ready;
  assign source_aad_left = ready_ahead ? setup_aad_beats : aad_left;
  assign source_data_left = ready_ahead ? setup_record.data_blocks : data_left;
  assign source_tag_left = ready_ahead ? (setup_record.decrypt && setup_record.last) : tag_left;
  assign source_aad_bytes = ready_ahead ? setup_record.aad_bytes : active.aad_bytes;
  assign source_last = ready_ahead ? setup_record.last : active.last;
  assign next_kind = (source_aad_left != '0) ? KIND_AAD : ((source_data_left != '0) ? KIND_DATA : KIND_TAG);
  assign beats_remaining = (aad_left != '0) || (data_left != '0) || tag_left;

  // Byte count of the beat being taken
  logic [4:0] aad_tail;
  logic [4:0] data_tail;
  logic [4:0] accept_bytes;
  logic       accept_final;

  assign aad_tail = (source_aad_bytes[3:0] == 4'd0) ? 5'd16 : {1'b0, source_aad_bytes[3:0]};
  assign data_tail = ((pay_in_side[4:0] == 5'd0) || (pay_in_side[4:0] > 5'd16)) ? 5'd16 : pay_in_side[4:0];

  always_comb begin
    accept_bytes = 5'd16;
    if ((next_kind == KIND_AAD) && (source_aad_left == 9'd1)) begin
      accept_bytes = aad_tail;
    end else if ((next_kind == KIND_DATA) && (source_data_left == 10'd1) && source_last) begin
      accept_bytes = data_tail;
    end
  end

  // The final input beat of the request, or a cancel
  assign accept_final = pay_in_side[5]
                     || ((next_kind == KIND_AAD) && (source_aad_left == 9'd1) && (source_data_left == '0)
                         && !source_tag_left)
                     || ((next_kind == KIND_DATA) && (source_data_left == 10'd1) && !source_tag_left)
                     || (next_kind == KIND_TAG);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_next <= 1'b0;
    end else begin
      if (in_accept) begin
        in_valid <= 1'b1;
      end else if (in_process) begin
        in_valid <= 1'b0;
      end
      if (in_accept) begin
        in_next <= ready_ahead && !activate;
      end else if (activate) begin
        in_next <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_accept) begin
      in_data <= pay_in_data;
      in_kind <= next_kind;
      in_cancel <= pay_in_side[5];
      in_bytes <= accept_bytes;
      in_final <= accept_final;
    end
  end

  // Output register with one skid entry. Room for a push is judged on the registered count alone, so
  // that pay_out_ready reaches only this register pair and the retire step.
  logic         out_valid;
  logic [127:0] out_data;
  logic [15:0]  out_side;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [15:0]  skid_side;
  logic         out_push;
  logic [127:0] push_data;
  logic [15:0]  push_side;
  logic         out_accept;
  logic [1:0]   out_count;

  assign out_accept = out_valid && pay_out_ready;
  assign out_count = 2'(out_valid) + 2'(skid_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_accept || !out_valid) begin
        out_valid <= skid_valid || out_push;
        skid_valid <= skid_valid && out_push;
      end else if (out_push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_accept || !out_valid) begin
      out_data <= skid_valid ? skid_data : push_data;
      out_side <= skid_valid ? skid_side : push_side;
    end
    if (out_push && (skid_valid || (out_valid && !out_accept))) begin
      skid_data <= push_data;
      skid_side <= push_side;
    end
  end

  assign pay_out_valid = out_valid;
  assign pay_out_data = out_data;
  assign pay_out_side = out_side;

  // Process the registered beat
  logic         need_ghash;
  logic         need_ks;
  logic [127:0] keystream_xor;
  logic [127:0] kept;
  logic [127:0] kept_input;
  logic         beat_output;
  logic         beat_pushes;
  logic         zero_output;
  logic         beat_is_last_out;
  logic         retire_push;
  logic         out_room;
  logic         tag_ready;
  logic [127:0] tag_value;
  logic         beats_done;
  logic         payload_done;
  logic         length_now;
  logic         tag_send;
  logic         tag_mismatch;
  logic [63:0]  aad_bits;
  logic [63:0]  data_bits;
  logic         length_feed;
  logic         save_tag;
  logic         finish_wait;
  logic         epoch_valid;
  logic         retired;

  // The final hash of the active request, one cycle before the multiplier goes idle
  assign ghash_done = ghash_idle || ghash_finishing;
  assign ghash_final = ghash_idle ? ghash_acc : ghash_result;

  // A beat taken ahead is processed in the cycle its request starts
  record_t      current;
  logic         current_accepted;
  logic         current_dropping;
  logic         current_aborted;
  logic         current_out_started;
  logic         current_retired;
  logic [3:0]   current_status;
  logic         start_beat;
  logic         pair_room;
  logic         defer;
  logic [10:0]  leftover;
  logic         discard_clear;

  assign pair_room = (out_count == 2'd0);
  assign start_beat = activate && in_valid && in_next && (!old_pushes || (tag_send && pair_room));
  assign defer = start_beat && tag_send;
  assign current = start_beat ? setup_record : active;
  assign current_accepted = start_beat ? setup_pass : active_accepted;
  assign current_dropping = start_beat ? (!setup_pass || setup_stale) : dropping;
  assign current_aborted = start_beat ? (setup_pass && setup_stale) : aborted;
  assign current_out_started = start_beat ? 1'b0 : out_started;
  assign current_retired = start_beat ? 1'b0 : retired;
  assign current_status = start_beat ? setup_status : active_status;
  assign leftover = ks_left - 11'((tag_send && !aborted));
  assign discard_clear = (discard == '0) && !(finish_done && (leftover != '0));

  // The J0 block of the finishing request and the next request's first block can leave in one cycle
  assign j0_pop = tag_send && !aborted;
  assign ks_enough = j0_pop ? (ks_count >= 2) : !ks_empty;
  assign keystream_xor = in_data ^ (j0_pop ? ks_second : ks_head);
  assign kept = keep_bytes((in_kind == KIND_DATA) ? keystream_xor : in_data, in_bytes);
  assign kept_input = keep_bytes(in_data, in_bytes);
  assign need_ks = (in_kind == KIND_DATA) && !in_cancel && current_accepted;
  assign need_ghash = current_accepted && !current_dropping && !current_aborted && !in_cancel && (in_kind != KIND_TAG);
  assign beat_output = current_accepted && !current_dropping;
  assign beat_pushes = beat_output && ((in_kind != KIND_TAG) || in_cancel) && (!in_cancel || current_out_started);
  assign out_room = (out_count < 2'd2);

  // A beat waits for its keystream block and the multiplier
  assign in_process = (start_beat || (in_valid && !in_next && !activate && (active_state != ACTIVE_IDLE)
                                     && (active_state != ACTIVE_FINISH)))
                   && (!beat_pushes || out_room)
                   && (!need_ks || (ks_enough && discard_clear))
                   && (!need_ghash || ghash_in_ready);

  // Last output beat of a request without a tag beat
  assign beat_is_last_out = (in_final && !current.last) || in_cancel;
  assign zero_output = current_aborted || in_cancel;

  // GCM length block in bits
  assign aad_bits = {49'h0, active.stream_aad, 3'b000};
  assign data_bits = {25'h0, active.stream_blocks, 7'b0000000} - {56'h0, 8'd128 - {final_bytes, 3'b000}};

  // Feed the length block in the first free multiplier slot after the last beat.
  // A beat for the active request is accepted only while it still expects beats (pay_in_ready is set
  // only then, and drops after each accept), so no term for a beat arriving this cycle is needed here,
  // and pay_in_valid stays off the tag and length paths.
  assign beats_done = !beats_remaining && !(in_valid && !in_next);
  // AAD and data are done; a decrypt request's expected tag may still be on its way
  assign payload_done = (aad_left == '0) && (data_left == '0)
                     && !(in_valid && !in_next && (in_kind != KIND_TAG));
  assign length_now = (active_state == ACTIVE_LENGTH)
                   || ((active_state == ACTIVE_BEATS) && payload_done && active_accepted && active.last
                       && !cancelled && !dropping && !aborted);
  assign length_feed = length_now && ghash_in_ready;

  // Send the tag beat as soon as the multiplier and the J0 block are ready
  assign tag_value = ghash_final ^ ks_head;
  assign tag_ready = aborted || (ghash_done && (discard == '0) && !ks_empty);
  assign tag_send = (active_state == ACTIVE_TAG) && tag_ready && out_room && (out_started || !aborted) && beats_done
                 && !cancelled;
  assign tag_mismatch = !aborted && active.decrypt && (tag_value != expected_tag);

  // A beat started in the tag cycle pushes its output and retire record one cycle later
  logic         deferred_valid;
  logic         deferred_out;
  logic         deferred_retire;
  logic [127:0] deferred_data;
  logic [15:0]  deferred_side;
  retire_t      deferred_record;
  logic         beat_out;
  logic [127:0] beat_data;
  logic [15:0]  beat_side;
  logic         beat_retire;
  logic         finish_retire;
  retire_t      beat_record;
  retire_t      tag_record;
  retire_t      finish_record;

  always_comb begin
    beat_out = in_process && beat_pushes;
    beat_data = zero_output ? 128'h0 : kept;
    beat_side = '0;
    beat_side[0] = (in_kind == KIND_AAD) && !in_cancel;
    beat_side[1] = beat_is_last_out;
    beat_side[7:3] = in_bytes;
    beat_side[9] = zero_output && beat_is_last_out;
    beat_side[15:10] = current.iface;
    beat_retire = (beat_out && beat_is_last_out)
               || (in_process && in_final && !beat_pushes && !current_out_started && !current_retired
                   && !(current_accepted && !current_dropping && current.last && !in_cancel));
  end

  assign finish_retire = (active_state == ACTIVE_FINISH) && !finish_wait && !out_started && !retired;

  always_comb begin
    out_push = 1'b0;
    push_data = '0;
    push_side = '0;
    ghash_in_valid = 1'b0;
    ghash_in_block = '0;
    retire_push = 1'b0;
    retire_push_data = beat_record;

    ks_pop = ((discard != '0) && !ks_empty) || (in_process && need_ks) || j0_pop;
    ks_pop_second = j0_pop && in_process && need_ks;

    if (in_process) begin
      if (need_ghash) begin
        ghash_in_valid = 1'b1;
        ghash_in_block = ((in_kind == KIND_DATA) && current.decrypt) ? kept_input : kept;
      end
    end

    if (beat_out && !defer) begin
      out_push = 1'b1;
      push_data = beat_data;
      push_side = beat_side;
    end
    if (beat_retire && !defer) begin
      retire_push = 1'b1;
      retire_push_data = beat_record;
    end

    if (deferred_valid) begin
      out_push = deferred_out;
      push_data = deferred_data;
      push_side = deferred_side;
      retire_push = deferred_retire;
      retire_push_data = deferred_record;
    end

    if (length_feed) begin
      ghash_in_valid = 1'b1;
      ghash_in_block = {aad_bits, data_bits};
    end

    if (tag_send) begin
      out_push = 1'b1;
      push_data = aborted ? 128'h0 : tag_value;
      push_side = '0;
      push_side[1] = 1'b1;
      push_side[2] = 1'b1;
      push_side[7:3] = 5'd16;
      push_side[8] = tag_mismatch;
      push_side[9] = aborted;
      push_side[15:10] = active.iface;
      retire_push = 1'b1;
      retire_push_data = tag_record;
    end

    if (finish_retire) begin
      retire_push = 1'b1;
      retire_push_data = finish_record;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      deferred_valid <= 1'b0;
    end else begin
      deferred_valid <= defer && (beat_out || beat_retire);
    end
  end

  always_ff @(posedge clk) begin
    if (defer) begin
      deferred_out <= beat_out;
      deferred_retire <= beat_retire;
      deferred_data <= beat_data;
      deferred_side <= beat_side;
      deferred_record <= beat_record;
    end
  end

  // Finish waits for the multiplier before saving the partial tag

  assign save_tag = active_accepted && !dropping && !aborted && !cancelled && !active.last;
  assign finish_wait = save_tag && !ghash_done;
  // Write the partial tag one cycle after the finish, from a held copy of the hash
  assign save_now = (active_state == ACTIVE_FINISH) && save_tag && ghash_done;
  assign tag_write = save_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      save_late <= 1'b0;
    end else begin
      save_late <= save_now;
    end
  end

  always_ff @(posedge clk) begin
    if (save_now) begin
      save_hash <= ghash_final;
      save_stream <= active.stream;
    end
  end

  assign tag_ce = tag_write || ((setup_state == SETUP_READ) && setup_tag_needed && !tag_write);
  assign tag_we = tag_write;
  assign tag_addr = tag_write ? save_stream : setup_record.stream;
  assign tag_wdata = save_hash;

  // Activation of the next request
  logic         chain_valid_now;
  logic [7:0]   chain_stream_now;
  logic         closing;
  logic         setup_chain;

  assign setup_pass = setup_accepted
                   && (setup_record.first
                       || (tag_open[setup_record.stream] && !(closing && (active.stream == setup_record.stream))));
  assign setup_chain = chain_valid_now && (chain_stream_now == setup_record.stream) && !setup_record.first;
  assign setup_stale = (if_epoch[setup_record.iface] != setup_record.epoch);
  // The next request starts in the cycle the previous one finishes
  assign finish_done = ((active_state == ACTIVE_FINISH) && !finish_wait) || tag_send;
  assign old_pushes = tag_send || ((active_state == ACTIVE_FINISH) && !finish_wait && !out_started && !retired);
  assign chain_valid_now = finish_done ? (save_tag || (chain_valid && !active_accepted)) : chain_valid;
  assign chain_stream_now = (finish_done && save_tag) ? active.stream : chain_stream;
  assign closing = finish_done && active_accepted && (active.last || cancelled || aborted);
  assign activate = ((active_state == ACTIVE_IDLE) || finish_done) && (setup_state == SETUP_READY) && cpl_room;
  assign reserve = activate;
  assign ghash_load = activate && setup_pass && !setup_stale;
  assign ghash_keep = setup_chain;
  assign ghash_load_acc = setup_acc;

  // The beat taken ahead for the request being started
  logic       ahead_taken;
  logic [1:0] ahead_kind;
  logic       ahead_cancel;

  assign ahead_taken = (in_valid && in_next) || (in_accept && ready_ahead);
  assign ahead_kind = (in_valid && in_next) ? in_kind : next_kind;
  assign ahead_cancel = (in_valid && in_next) ? in_cancel : pay_in_side[5];

  // Interface left run since the request was admitted
  logic abort_now;

  assign abort_now = active_accepted
                  && epoch_valid
                  && epoch_stale
                  && !aborted
                  && ((active_state == ACTIVE_BEATS) || (active_state == ACTIVE_LENGTH) || (active_state == ACTIVE_TAG));

  // Active request state
  always_ff @(posedge clk) begin
    if (rst) begin
      active_state <= ACTIVE_IDLE;
      aad_left <= '0;
      data_left <= '0;
      tag_left <= 1'b0;
      out_started <= 1'b0;
      retired <= 1'b0;
      dropping <= 1'b0;
      aborted <= 1'b0;
      cancelled <= 1'b0;
      ks_left <= '0;
      discard <= '0;
      chain_valid <= 1'b0;
      tag_open <= '0;
    end else begin
      if (ks_pop && (discard != '0)) begin
        discard <= discard - 1'b1;
      end

      // Count the active request's beats
      if (active_state != ACTIVE_IDLE) begin
        if (in_accept && !ready_ahead) begin
          if (pay_in_side[5]) begin
            aad_left <= '0;
            data_left <= '0;
            tag_left <= 1'b0;
            cancelled <= 1'b1;
          end else if (next_kind == KIND_AAD) begin
            aad_left <= aad_left - 1'b1;
          end else if (next_kind == KIND_DATA) begin
            data_left <= data_left - 1'b1;
          end else begin
            tag_left <= 1'b0;
          end
        end
        if (in_process && need_ks) begin
          ks_left <= ks_left - 1'b1;
        end
        if (out_push) begin
          out_started <= 1'b1;
        end
        if (retire_push) begin
          retired <= 1'b1;
        end
      end

      case (active_state)
        ACTIVE_IDLE: begin
        end

        ACTIVE_BEATS: begin
          if (length_feed) begin
            active_state <= ACTIVE_TAG;
          end else if (beats_done) begin
            if (cancelled || dropping || !active_accepted || !active.last) begin
              active_state <= ACTIVE_FINISH;
            end else if (aborted) begin
              active_state <= ACTIVE_TAG;
            end else begin
              active_state <= ACTIVE_LENGTH;
            end
          end
        end

        ACTIVE_LENGTH: begin
          if (length_feed) begin
            active_state <= ACTIVE_TAG;
          end
        end

        // The expected tag of a decrypt request can still arrive here
        ACTIVE_TAG: begin
          if (tag_send) begin
            active_state <= ACTIVE_IDLE;
          end else if ((aborted && !out_started) || cancelled) begin
            if (beats_done) begin
              active_state <= ACTIVE_FINISH;
            end
          end
        end

        default: begin
          if (!finish_wait) begin
            active_state <= ACTIVE_IDLE;
          end
        end
      endcase

      // End the request: drop its unused keystream, save the tag chain, close the stream
      if (finish_done) begin
        discard <= discard + ks_left - 11'((tag_send && !aborted)) - 11'((ks_pop && (discard != '0)));
        chain_valid <= chain_valid_now;
        chain_stream <= chain_stream_now;
        if (closing) begin
          tag_open[active.stream] <= 1'b0;
        end
      end

      // Start the next request, counting a beat already taken ahead for it
      if (activate) begin
        active_state <= ACTIVE_BEATS;
        aad_left <= setup_aad_beats;
        data_left <= setup_record.data_blocks;
        tag_left <= setup_record.decrypt && setup_record.last;
        if (ahead_taken && ahead_cancel) begin
          aad_left <= '0;
          data_left <= '0;
          tag_left <= 1'b0;
        end else if (ahead_taken && (ahead_kind == KIND_AAD)) begin
          aad_left <= setup_aad_beats - 1'b1;
        end else if (ahead_taken && (ahead_kind == KIND_DATA)) begin
          data_left <= setup_record.data_blocks - 1'b1;
        end else if (ahead_taken) begin
          tag_left <= 1'b0;
        end
        ks_left <= (setup_accepted ? (11'(setup_record.data_blocks) + 11'(setup_record.last)) : '0)
                   - 11'((in_process && need_ks));
        out_started <= start_beat && beat_pushes;
        retired <= start_beat && beat_retire;
        dropping <= !setup_pass || setup_stale;
        aborted <= setup_pass && setup_stale;
        cancelled <= ahead_taken && ahead_cancel;
        if (setup_pass && !setup_stale && setup_record.first) begin
          tag_open[setup_record.stream] <= 1'b1;
        end
      end

      // Stop output for good once the interface has left run
      if (abort_now) begin
        aborted <= 1'b1;
        dropping <= dropping || !out_started;
      end

      if (bist_clear) begin
        tag_open <= '0;
        chain_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (activate) begin
      active <= setup_record;
      active_accepted <= setup_pass;
      active_status <= (in_process && in_cancel && (setup_status == 4'd0)) ? 4'd9 : setup_status;
    end else begin
      if (in_process && in_cancel && (active_status == 4'd0)) begin
        active_status <= 4'd9;
      end
      if (abort_now && (active_status == 4'd0)) begin
        active_status <= 4'd8;
      end
      if (tag_send && tag_mismatch && (active_status == 4'd0)) begin
        active_status <= 4'd10;
      end
    end
    if (in_process && (in_kind == KIND_TAG)) begin
      expected_tag <= in_data;
    end
    if (in_process && (in_kind == KIND_DATA)) begin
      final_bytes <= in_bytes;
    end
    if (activate && !(in_process && (in_kind == KIND_DATA))) begin
      final_bytes <= 5'd16;
    end
    epoch_stale <= (if_epoch[active.iface] != active.epoch);
    epoch_valid <= !activate;
  end

  // Payload-in ready, one beat every second cycle at most
  logic       more_beats;
  logic       setup_has_beats;
  logic       ready_normal;
  logic [10:0] setup_beat_count;
  logic       setup_more_beats;
  logic       ready_early;

  // Take the next request's first beat while the active one finishes its tag
  assign setup_beat_count = 11'(setup_aad_beats) + 11'(setup_record.data_blocks) + 11'((setup_record.decrypt && setup_record.last));
  assign setup_more_beats = ahead_taken ? (!ahead_cancel && (setup_beat_count > 11'd1)) : setup_has_beats;
  assign ready_normal = activate ? setup_more_beats
                      : ((active_state != ACTIVE_IDLE) && (active_state != ACTIVE_FINISH) && more_beats);
  assign ready_early = !activate
                    && (active_state != ACTIVE_IDLE)
                    && !beats_remaining
                    && (setup_state == SETUP_READY)
                    && setup_has_beats
                    && !(in_valid && in_next);

  assign setup_has_beats = (setup_aad_beats != '0) || (setup_record.data_blocks != '0)
                        || (setup_record.decrypt && setup_record.last);

  always_comb begin
    more_beats = beats_remaining;
    if (in_accept) begin
      more_beats = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pay_in_ready <= 1'b0;
      ready_ahead <= 1'b0;
    end else begin
      pay_in_ready <= !hold
                   && !in_accept
                   && (ready_normal || ready_early)
                   && (!in_valid || in_process)
                   && ((2'(out_count) + 2'(out_push)) <= 2'd1);
      ready_ahead <= !ready_normal;
    end
  end

  // Retire records in order; one with output leaves with its last beat

  retire_t retire_head;
  logic    retire_empty;
  logic    retire_full_unused;
  logic    retire_pop;
  logic [3:0] last_beats;
  logic    last_beat_accepted;
  logic [3:0] final_status;
  logic [$clog2(RETIRE_DEPTH+1)-1:0] retire_count;

  always_comb begin
    final_status = current_status;
    if (in_process && in_cancel && (current_status == 4'd0)) begin
      final_status = 4'd9;
    end
  end

  assign beat_record.has_output = beat_pushes;
  assign beat_record.credit = current.charged;
  assign beat_record.epoch = current.epoch;
  assign beat_record.record = {5'b00000, current.stream, 1'b0, final_status, current.tag, current.iface};

  assign tag_record.has_output = 1'b1;
  assign tag_record.credit = active.charged;
  assign tag_record.epoch = active.epoch;
  assign tag_record.record = {5'b00000, active.stream, 1'b0,
                              ((tag_mismatch && (active_status == 4'd0)) ? 4'd10 : active_status),
                              active.tag, active.iface};

  assign finish_record.has_output = 1'b0;
  assign finish_record.credit = active.charged;
  assign finish_record.epoch = active.epoch;
  assign finish_record.record = {5'b00000, active.stream, 1'b0, active_status, active.tag, active.iface};

  dpe_fifo #(
    .WIDTH ($bits(retire_t)),
    .DEPTH (RETIRE_DEPTH)
  ) u_retire_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (retire_push),
    .push_data (retire_push_data),
    .pop       (retire_pop),
    .pop_second (1'b0),
    .head      (retire_head),
    .second     (),
    .empty     (retire_empty),
    .full      (retire_full_unused),
    .count     (retire_count)
  );

  assign last_beat_accepted = out_accept && out_side[1];
  assign retire_pop = !retire_empty && (!retire_head.has_output || (last_beats != '0) || last_beat_accepted);

  always_ff @(posedge clk) begin
    if (rst) begin
      last_beats <= '0;
    end else begin
      last_beats <= last_beats + 4'(last_beat_accepted) - 4'((retire_pop && retire_head.has_output));
    end
  end

  // Drop the credit of an interface that has left run since the request was admitted
  logic retire_current;

  assign retire_current = (if_epoch[retire_head.record[5:0]] == retire_head.epoch);
  assign retire_valid = retire_pop;
  assign retire_record = {retire_head.record[31:19], retire_credit, retire_head.record[17:0]};
  assign retire_credit = retire_head.credit && retire_current;

  assign busy = (active_state != ACTIVE_IDLE) || (setup_state != SETUP_EMPTY) || in_valid || out_valid
             || !retire_empty || (discard != '0) || save_late;

endmodule
