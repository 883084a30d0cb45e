// Payload staging, keystream XOR and tag handling
module dpe_staging #(
  parameter int STAGE_BITS = 114,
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

  output logic                  break_active,
  output logic [7:0]            break_active_stream,
  output logic [3:0]            break_active_message,
  output logic                  break_setup,
  output logic [7:0]            break_setup_stream,
  output logic [3:0]            break_setup_message,
  output logic                  closer_done,
  input  logic                  break_room,

  output logic                  busy
);

  typedef struct packed {
    logic [3:0]  message;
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
    logic        check;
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
  logic         j0_waiting;
  logic [$clog2(KEYSTREAM_DEPTH+1)-1:0] ks_count;

  dpe_fifo #(
    .WIDTH (128),
    .DEPTH (KEYSTREAM_DEPTH),
    .ONE_HOT_READ (1'b1)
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
  // Take the next record in the cycle that the ready one starts, so a short request waits less for its setup
  assign stage_pop = ((setup_state == SETUP_EMPTY) || ((setup_state == SETUP_READY) && activate)) && !stage_empty;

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
            setup_state <= stage_empty ? SETUP_EMPTY : SETUP_READ;
          end
        end
      endcase
    end
  end

  // Setup record on its own clock gate, because activate can pop the stage
  logic setup_clk;

  dpe_icg setup_gate (
    .clk         (clk),
    .enable      (stage_pop),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    setup_record <= head_record;
    setup_accepted <= (head_record.status == 4'd0);
    setup_tag_needed <= (head_record.status == 4'd0) && !head_record.first;
  end

  always_ff @(posedge clk) begin
    // Capture right after the read, before a later write can move the outputs
    if (setup_state == SETUP_WAIT) begin
      setup_h <= hk_rdata[127:0];
      setup_acc <= setup_tag_needed ? tag_rdata : 128'h0;
    end
  end

  // Beats of the setup request still to come at the port
  logic [8:0]   setup_aad_left;
  logic [9:0]   setup_data_left;
  logic         setup_tag_left;
  logic         setup_cancelled;
  logic [8:0]   head_aad_beats;

  assign head_aad_beats = 9'(head_record.aad_bytes[11:4]) + 9'(head_record.aad_bytes[3:0] != 4'd0);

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
  logic          discard_zero;
  logic          discard_drain;
  logic [10:0]   discard_sum;
  logic [10:0]   setup_ks_blocks;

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
  logic         ghash_fresh;
  logic         ghash_product_select;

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
    .in_fresh (ghash_fresh),
    .idle      (ghash_idle),
    .acc       (ghash_acc),
    .finishing    (ghash_finishing),
    .last_product (ghash_result),
    .product_select (ghash_product_select)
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

  // Spare entry behind the beat register
  logic         spare_valid;
  logic         spare_next;
  logic [127:0] spare_data;
  logic [1:0]   spare_kind;
  logic         spare_cancel;
  logic [4:0]   spare_bytes;
  logic         spare_final;
  logic         head_free;
  logic         head_load;
  logic         spare_load;
  logic         load_next;
  logic         active_held;

  // A beat is taken for the active request, or ahead for the next one once the active has all its beats
  logic         ready_ahead;
  logic         in_next;
  logic         next_select;
  logic [8:0]   source_aad_left;
  logic [9:0]   source_data_left;
  logic         source_tag_left;
  logic [11:0]  source_aad_bytes;
  logic         source_last;

  assign in_accept = pay_in_valid && pay_in_ready;
  assign source_aad_left = ready_ahead ? setup_aad_left : aad_left;
  assign source_data_left = ready_ahead ? setup_data_left : data_left;
  assign source_tag_left = ready_ahead ? setup_tag_left : tag_left;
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

  // Move a beat into the register when it is empty or its beat is processed, from the spare entry first
  // The spare entry lets the port take a beat in every cycle, so a beat is waiting whenever the multiplier
  // frees up. Beats of one request stay in order, and beats of the next request follow the active one's.
  // Beats of a request that admission rejected are dropped at the port once the active request has all its
  // beats, so that they pass while the multiplier still works on the active one.
  logic         sink_beat;
  logic         stored_accept;

  assign sink_beat = in_accept && ready_ahead && !setup_accepted;
  assign stored_accept = in_accept && !sink_beat;
  assign head_free = !in_valid || in_process;
  assign head_load = head_free && (spare_valid || stored_accept);
  assign spare_load = stored_accept && (spare_valid || !head_free);
  assign load_next = spare_valid ? spare_next : ready_ahead;
  assign active_held = (in_valid && !in_next) || (spare_valid && !spare_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_next <= 1'b0;
      spare_valid <= 1'b0;
      spare_next <= 1'b0;
    end else begin
      if (head_free) begin
        in_valid <= spare_valid || stored_accept;
      end
      if (head_load) begin
        in_next <= load_next && !activate;
      end else if (activate) begin
        in_next <= 1'b0;
      end
      if (spare_load) begin
        spare_valid <= 1'b1;
      end else if (head_free) begin
        spare_valid <= 1'b0;
      end
      if (spare_load) begin
        spare_next <= ready_ahead && !activate;
      end else if (activate) begin
        spare_next <= 1'b0;
      end
    end
  end

  // Copy of in_next for the data selects
  // It needs no reset, because it is written with every loaded beat and read only while one is held.
  always_ff @(posedge clk) begin
    if (head_load) begin
      next_select <= load_next && !activate;
    end else if (activate) begin
      next_select <= 1'b0;
    end
  end

  // Take every stored beat into the spare entry; it only counts while spare_valid is set
  // A dropped beat can arrive while the spare entry holds a beat, so it must not be written then.
  always_ff @(posedge clk) begin
    if (stored_accept) begin
      spare_data <= pay_in_data;
      spare_kind <= next_kind;
      spare_cancel <= pay_in_side[5];
      spare_bytes <= accept_bytes;
      spare_final <= accept_final;
    end
  end

  // Beat register on its own clock gate, so that the late in_process strobe drives one cell
  logic beat_clk;

  dpe_icg beat_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    in_data <= spare_valid ? spare_data : pay_in_data;
    in_kind <= spare_valid ? spare_kind : next_kind;
    in_cancel <= spare_valid ? spare_cancel : pay_in_side[5];
    in_bytes <= spare_valid ? spare_bytes : accept_bytes;
    in_final <= spare_valid ? spare_final : accept_final;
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
  logic [15:0]  out_groups;
  logic [15:0]  skid_groups;
  logic [15:0]  push_groups;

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
      out_groups <= skid_valid ? skid_groups : push_groups;
    end
    // Load the skid entry whenever it is free or drains, so that its enable never waits for out_push
    if (!skid_valid || out_accept) begin
      skid_data <= push_data;
      skid_side <= push_side;
      skid_groups <= push_groups;
    end
  end

  assign pay_out_valid = out_valid;
  assign pay_out_data = out_data;
  assign pay_out_side = {out_side[15:9], out_side[8] || (out_groups != '0), out_side[7:0]};

  // Process the registered beat
  logic         need_ghash;
  logic         need_ks;
  logic [127:0] keystream_xor;
  logic [127:0] kept;
  logic [127:0] kept_input;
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
  logic [127:0] tag_target;
  logic         tag_checked;
  logic [15:0]  tag_groups;
  logic [63:0]  aad_bits;
  logic [63:0]  data_bits;
  logic [127:0] length_block;
  logic         just_activated;
  logic         data_fed;
  logic         length_feed;
  logic         save_tag;
  logic         finish_wait;
  logic         epoch_valid;
  logic         retired;

  // The final hash of the active request, one cycle before the multiplier goes idle
  assign ghash_done = ghash_idle || ghash_finishing;
  // The hash is read only once the multiplier is done, where the product select equals finishing
  assign ghash_final = ghash_product_select ? ghash_result : ghash_acc;

  // A beat taken ahead is processed in the cycle its request starts
  record_t      current;
  logic         current_accepted;
  logic         current_last;
  logic         current_dropping;
  logic         current_aborted;
  logic         current_out_started;
  logic         current_retired;
  logic [3:0]   current_status;
  logic         start_beat;
  logic         pair_room;
  logic         defer;
  logic         leftover_zero;
  logic         discard_clear;
  logic         start_pushes;
  logic         start_need_ks;
  logic         start_need_ghash;
  logic         start_go;
  logic         active_pushes;
  logic         active_need_ks;
  logic         active_need_ghash;
  logic         active_go;
  logic         start_ks_ready;

  assign pair_room = (out_count == 2'd0);
  assign start_beat = activate && in_valid && in_next && (!old_pushes || (tag_send && pair_room));
  assign defer = start_beat && tag_send;
  // Select the beat's request
  // A beat marked in_next is processed only with start_beat, and an unmarked one never with it, so the
  // registered flag can replace start_beat here. The wide selects use next_select, a copy of in_next that
  // keeps their load off the control paths.
  assign current = next_select ? setup_record : active;
  assign current_last = in_next ? setup_record.last : active.last;
  assign current_accepted = in_next ? setup_pass : active_accepted;
  assign current_dropping = in_next ? (!setup_pass || setup_stale) : dropping;
  // A start beat of a stale request is dropped, never pushed, so its data need not be zeroed
  assign current_aborted = !next_select && aborted;
  assign current_out_started = in_next ? 1'b0 : out_started;
  assign current_retired = in_next ? 1'b0 : retired;
  assign current_status = next_select ? setup_status : active_status;
  assign leftover_zero = j0_waiting ? (ks_left == 11'd1) : (ks_left == '0);
  assign discard_clear = discard_zero && ((active_state == ACTIVE_IDLE) || leftover_zero);

  // The J0 block of the finishing request and the next request's first block can leave in one cycle
  assign j0_pop = tag_send && !aborted;

  // Pick the keystream block behind J0 from registered state
  // A data beat that uses the keystream in the tag state is always the next request's first beat, taken
  // beside the tag beat, so the state stands in for j0_pop here.
  assign j0_waiting = (active_state == ACTIVE_TAG) && !aborted;
  assign keystream_xor = in_data ^ (j0_waiting ? ks_second : ks_head);
  assign kept = keep_bytes((in_kind == KIND_DATA) ? keystream_xor : in_data, in_bytes);
  assign kept_input = keep_bytes(in_data, in_bytes);
  assign out_room = (out_count < 2'd2);

  // Needs of a beat of the active request
  assign active_need_ks = (in_kind == KIND_DATA) && !in_cancel && active_accepted;
  assign active_need_ghash = active_accepted && !dropping && !aborted && !in_cancel && (in_kind != KIND_TAG);
  assign active_pushes = active_accepted && !dropping && ((in_kind != KIND_TAG) || in_cancel)
                      && (!in_cancel || out_started);

  // Needs of the next request's first beat, which never follows a started output
  assign start_need_ks = (in_kind == KIND_DATA) && !in_cancel && setup_pass;
  assign start_need_ghash = setup_pass && !setup_stale && !in_cancel && (in_kind != KIND_TAG);
  assign start_pushes = start_need_ghash;

  assign need_ks = in_next ? start_need_ks : active_need_ks;
  assign need_ghash = in_next ? start_need_ghash : active_need_ghash;
  assign beat_pushes = in_next ? start_pushes : active_pushes;

  // A beat waits for its keystream block and the multiplier
  // The active request's beat is never processed in a cycle that finishes or activates, because beats_done
  // is clear while it waits, so its terms come from registers alone. Only the next request's first beat
  // depends on activate, and there finish_done equals a busy active state and j0_pop the tag state.
  assign active_go = in_valid && !in_next
                  && ((active_state == ACTIVE_BEATS) || (active_state == ACTIVE_LENGTH) || (active_state == ACTIVE_TAG))
                  && (!active_pushes || out_room)
                  && (!active_need_ks || (!ks_empty && discard_zero))
                  && (!active_need_ghash || ghash_in_ready);
  assign start_ks_ready = (j0_waiting ? (ks_count >= 2) : !ks_empty) && discard_clear;
  assign start_go = start_beat
                 && (!start_pushes || out_room)
                 && (!start_need_ks || start_ks_ready)
                 && (!start_need_ghash || ghash_in_ready);
  assign in_process = start_go || active_go;

  // Last output beat of a request without a tag beat
  assign beat_is_last_out = (in_final && !current_last) || in_cancel;
  assign zero_output = current_aborted || in_cancel;

  // GCM length block in bits
  assign aad_bits = {49'h0, active.stream_aad, 3'b000};
  assign data_bits = {25'h0, active.stream_blocks, 7'b0000000} - {56'h0, 8'd128 - {final_bytes, 3'b000}};

  // Register the length block a cycle ahead of its feed
  // final_bytes settles at the edge after the last data beat and the length block one edge later. A two-step
  // multiplier is busy in between. A one-step multiplier is free at once, so there the feed waits a cycle
  // after each data beat. The record is not settled in the cycle after a start either, so the feed waits
  // out that cycle too.
  always_ff @(posedge clk) begin
    length_block <= {aad_bits, data_bits};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      just_activated <= 1'b0;
      data_fed <= 1'b0;
    end else begin
      just_activated <= activate;
      data_fed <= (DIGIT_BITS == 128) && in_process && (in_kind == KIND_DATA);
    end
  end

  // Feed the length block in the first free multiplier slot after the last beat.
  // A beat for the active request is accepted only while it still expects beats (pay_in_ready is set
  // only then, and drops after the final accept), so no term for a beat arriving this cycle is needed
  // here, and pay_in_valid stays off the tag and length paths.
  assign beats_done = !beats_remaining && !active_held;
  // AAD and data are done; a decrypt request's expected tag may still be on its way
  assign payload_done = (aad_left == '0) && (data_left == '0)
                     && !(in_valid && !in_next && (in_kind != KIND_TAG))
                     && !(spare_valid && !spare_next && (spare_kind != KIND_TAG));
  assign length_now = !just_activated && !data_fed
                   && ((active_state == ACTIVE_LENGTH)
                       || ((active_state == ACTIVE_BEATS) && payload_done && active_accepted && active.last
                           && !cancelled && !dropping && !aborted));
  assign length_feed = length_now && ghash_in_ready;

  // Send the tag beat as soon as the multiplier and the J0 block are ready
  assign tag_value = ghash_final ^ ks_head;
  assign tag_ready = aborted || (ghash_done && discard_zero && !ks_empty);
  // The AAD and data counts are zero in the tag state, so only the expected tag beat can still be missing
  assign tag_send = (active_state == ACTIVE_TAG) && tag_ready && out_room && (out_started || !aborted)
                 && !tag_left && !active_held && !cancelled;
  // Check the tag against expected tag xor J0, in byte groups
  // The target is ready long before the product, so the last step only adds one byte-wide comparison. The
  // groups travel with the tag beat and are reduced at pay_out_side and at the retire record, a cycle later.
  assign tag_target = expected_tag ^ ks_head;
  assign tag_checked = !aborted && active.decrypt;

  for (genvar g = 0; g < 16; g++) begin : g_tag_group
    assign tag_groups[g] = tag_checked
                        && (ghash_product_select ? (ghash_result[8*g +: 8] != tag_target[8*g +: 8])
                                                 : (ghash_acc[8*g +: 8] != tag_target[8*g +: 8]));
  end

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
  logic         tag_slot;
  logic         finish_slot;
  logic [15:0]  tag_side;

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
                   && !(current_accepted && !current_dropping && current_last && !in_cancel));
  end

  assign finish_retire = (active_state == ACTIVE_FINISH) && !finish_wait && !out_started && !retired;

  // A rejected request whose beats were all dropped sends its record as it starts, unless the old one pushes
  logic    sunk_slot;
  logic    sunk_start;
  retire_t sunk_record;

  assign sunk_slot = ((active_state == ACTIVE_IDLE) || (active_state == ACTIVE_FINISH))
                  && (setup_state == SETUP_READY) && !setup_accepted
                  && (setup_aad_left == '0) && (setup_data_left == '0) && !setup_tag_left
                  && !finish_slot && !tag_slot && !deferred_valid;
  assign sunk_start = activate && sunk_slot;

  // Push and pop strobes
  always_comb begin
    out_push = 1'b0;
    retire_push = 1'b0;
    ghash_in_valid = 1'b0;

    ks_pop = discard_drain || (active_go && active_need_ks) || (start_go && start_need_ks) || j0_pop;
    ks_pop_second = j0_pop && start_go && start_need_ks;

    if (in_process && need_ghash) begin
      ghash_in_valid = 1'b1;
    end
    if (beat_out && !defer) begin
      out_push = 1'b1;
    end
    if (beat_retire && !defer) begin
      retire_push = 1'b1;
    end
    if (deferred_valid) begin
      out_push = deferred_out;
      retire_push = deferred_retire;
    end
    if (length_feed) begin
      ghash_in_valid = 1'b1;
    end
    if (tag_send) begin
      out_push = 1'b1;
      retire_push = 1'b1;
    end
    if (finish_retire) begin
      retire_push = 1'b1;
    end
    if (sunk_start) begin
      retire_push = 1'b1;
    end
  end

  // Data selects from registered state
  // The strobes above come late in the cycle, so the wide multiplexers below must not wait for them. A
  // deferred beat owns its cycle. In the tag state the only other push is a cancel beat of the active request,
  // which sits in the input register without in_next. In the finish state a request that has not retired yet
  // pushes only its finish record.
  assign tag_slot = (active_state == ACTIVE_TAG) && !active_held;
  assign finish_slot = (active_state == ACTIVE_FINISH) && !out_started && !retired;

  always_comb begin
    tag_side = '0;
    tag_side[1] = 1'b1;
    tag_side[2] = 1'b1;
    tag_side[7:3] = 5'd16;
    tag_side[9] = aborted;
    tag_side[15:10] = active.iface;
  end

  assign push_groups = (tag_slot && !deferred_valid) ? tag_groups : '0;

  always_comb begin
    if (deferred_valid) begin
      push_data = deferred_data;
      push_side = deferred_side;
    end else if (tag_slot) begin
      push_data = aborted ? 128'h0 : tag_value;
      push_side = tag_side;
    end else begin
      push_data = beat_data;
      push_side = beat_side;
    end
  end

  always_comb begin
    if (finish_slot) begin
      retire_push_data = finish_record;
    end else if (deferred_valid) begin
      retire_push_data = deferred_record;
    end else if (tag_slot) begin
      retire_push_data = tag_record;
    end else if (sunk_slot) begin
      retire_push_data = sunk_record;
    end else begin
      retire_push_data = beat_record;
    end
  end

  // The length block is fed only when no payload beat of the active request is left
  assign ghash_in_block = length_now ? length_block
                        : (((in_kind == KIND_DATA) && current.decrypt) ? kept_input : kept);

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
    end
  end

  // Capture the beat every cycle; only the copy taken in a defer cycle is ever pushed
  always_ff @(posedge clk) begin
    deferred_data <= beat_data;
    deferred_side <= beat_side;
    deferred_record <= beat_record;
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
  logic         start_closing;
  logic         setup_open;
  logic         setup_flag;
  logic         close_pending;
  logic         open_pending;
  logic [7:0]   close_stream;
  logic [7:0]   open_stream;
  logic         setup_chain;
  logic         start_chain_valid;
  logic [7:0]   start_chain_stream;

  // Stream check of the request being started
  // setup_pass only matters in a cycle that activates, where finish_done equals a busy active state, so the
  // registered state is used in place of finish_done.
  assign start_closing = (active_state != ACTIVE_IDLE) && active_accepted && (active.last || cancelled || aborted);
  assign setup_pass = setup_accepted
                   && (setup_record.first
                       || (setup_open && !(start_closing && (active.stream == setup_record.stream))));

  // Stream flag updates wait one cycle in registers, so that activate and finish_done drive a few flops
  // instead of the decoders of all 256 flags
  always_ff @(posedge clk) begin
    close_stream <= active.stream;
    open_stream <= setup_record.stream;
  end

  // Open flag of the setup stream, one cycle old
  // The setup record is held from the read state on, at least two cycles before it can start, and until
  // then the flags only change by a close or a BIST clear, which this follows, pending writes included.
  assign setup_flag = (open_pending && (open_stream == setup_record.stream))
                   || (tag_open[setup_record.stream] && !(close_pending && (close_stream == setup_record.stream)));

  always_ff @(posedge clk) begin
    setup_open <= setup_flag && !(closing && (active.stream == setup_record.stream)) && !bist_clear;
  end
  // Chain test for a start, from registers
  // A request starts only from the idle state or in the cycle the active one finishes, so the active state
  // stands in for finish_done here.
  assign start_chain_valid = (active_state == ACTIVE_IDLE) ? chain_valid : (save_tag || (chain_valid && !active_accepted));
  assign start_chain_stream = ((active_state != ACTIVE_IDLE) && save_tag) ? active.stream : chain_stream;
  assign setup_chain = start_chain_valid && (start_chain_stream == setup_record.stream) && !setup_record.first;
  assign setup_stale = (if_epoch[setup_record.iface] != setup_record.epoch);
  // The next request starts in the cycle the previous one finishes
  assign finish_done = ((active_state == ACTIVE_FINISH) && !finish_wait) || tag_send;
  assign old_pushes = tag_send || ((active_state == ACTIVE_FINISH) && !finish_wait && !out_started && !retired);
  assign chain_valid_now = finish_done ? (save_tag || (chain_valid && !active_accepted)) : chain_valid;
  assign chain_stream_now = (finish_done && save_tag) ? active.stream : chain_stream;
  assign closing = finish_done && active_accepted && (active.last || cancelled || aborted);
  assign activate = ((active_state == ACTIVE_IDLE) || finish_done) && (setup_state == SETUP_READY) && cpl_room
                 && break_room;
  assign reserve = activate;
  assign ghash_load = activate && setup_pass && !setup_stale;
  assign ghash_keep = setup_chain;

  // A block sent with a load is the next request's first beat. That beat waits with in_next set, possibly
  // while the active request still feeds its length block.
  assign ghash_fresh = in_next && !setup_chain && !length_now;
  assign ghash_load_acc = setup_acc;

  // The beat taken ahead for the request being started
  logic       ahead_taken;
  logic       ahead_accept;
  logic       ahead_cancel;
  logic [8:0] setup_aad_next;
  logic [9:0] setup_data_next;
  logic       setup_tag_next;
  logic       setup_cancel_next;
  logic       setup_more_next;

  assign ahead_taken = (in_valid && in_next) || (spare_valid && spare_next) || (in_accept && ready_ahead);
  assign ahead_accept = in_accept && ready_ahead;
  assign ahead_cancel = ahead_accept && pay_in_side[5];

  // Count the beats taken for the setup request, this cycle's included
  always_comb begin
    setup_aad_next = setup_aad_left;
    setup_data_next = setup_data_left;
    setup_tag_next = setup_tag_left;
    if (ahead_cancel) begin
      setup_aad_next = '0;
      setup_data_next = '0;
      setup_tag_next = 1'b0;
    end else if (ahead_accept && (next_kind == KIND_AAD)) begin
      setup_aad_next = setup_aad_left - 1'b1;
    end else if (ahead_accept && (next_kind == KIND_DATA)) begin
      setup_data_next = setup_data_left - 1'b1;
    end else if (ahead_accept) begin
      setup_tag_next = 1'b0;
    end
  end

  assign setup_cancel_next = setup_cancelled || ahead_cancel;
  assign setup_more_next = (setup_aad_next != '0) || (setup_data_next != '0) || setup_tag_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_aad_left <= '0;
      setup_data_left <= '0;
      setup_tag_left <= 1'b0;
      setup_cancelled <= 1'b0;
    end else if (stage_pop) begin
      setup_aad_left <= head_aad_beats;
      setup_data_left <= head_record.data_blocks;
      setup_tag_left <= head_record.decrypt && head_record.last;
      setup_cancelled <= 1'b0;
    end else begin
      setup_aad_left <= setup_aad_next;
      setup_data_left <= setup_data_next;
      setup_tag_left <= setup_tag_next;
      setup_cancelled <= setup_cancel_next;
    end
  end

  // Interface left run since the request was admitted
  logic abort_now;

  assign abort_now = active_accepted
                  && epoch_valid
                  && epoch_stale
                  && !aborted
                  && ((active_state == ACTIVE_BEATS) || (active_state == ACTIVE_LENGTH) || (active_state == ACTIVE_TAG));

  // Keystream blocks to drop when the request ends
  // Only the discard counter itself pops while it is not zero, because a beat and J0 both wait for it.

  assign discard_drain = !discard_zero && !ks_empty;
  assign discard_sum = discard + ks_left - 11'(discard_drain);
  assign setup_ks_blocks = setup_accepted ? (11'(setup_record.data_blocks) + 11'(setup_record.last)) : '0;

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
      discard_zero <= 1'b1;
      chain_valid <= 1'b0;
      tag_open <= '0;
      close_pending <= 1'b0;
      open_pending <= 1'b0;
    end else begin
      // Keep a zero flag beside the counter, because the tag and beat paths start from it
      if (discard_drain) begin
        discard <= discard - 1'b1;
        discard_zero <= (discard == 11'd1);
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
        discard <= j0_pop ? (discard_sum - 1'b1) : discard_sum;
        discard_zero <= j0_pop ? (discard_sum == 11'd1) : (discard_sum == '0);
        chain_valid <= chain_valid_now;
        chain_stream <= chain_stream_now;
      end

      // Stop output for good once the interface has left run
      // A beat pushed in this cycle still carries data and counts as started output, so the rest must follow it
      // as zero beats. A start in the same cycle overrides both flags below, because the old request has sent its
      // last beat or record by then.
      if (abort_now) begin
        aborted <= 1'b1;
        dropping <= dropping || !(out_started || out_push);
      end

      // Start the next request, counting a beat already taken ahead for it
      if (activate) begin
        // A rejected request whose beats were all dropped at the port only sends its record
        active_state <= (!setup_accepted && !setup_more_next) ? ACTIVE_FINISH : ACTIVE_BEATS;
        aad_left <= setup_aad_next;
        data_left <= setup_data_next;
        tag_left <= setup_tag_next;
        ks_left <= (start_go && start_need_ks) ? (setup_ks_blocks - 1'b1) : setup_ks_blocks;
        out_started <= start_beat && beat_pushes;
        retired <= (start_beat && beat_retire) || sunk_slot;
        dropping <= !setup_pass || setup_stale;
        aborted <= setup_pass && setup_stale;
        cancelled <= setup_cancel_next;
      end

      // Apply last cycle's close and open to the stream flags; an open of the same stream wins
      close_pending <= closing;
      open_pending <= activate && setup_pass && !setup_stale && setup_record.first;
      if (close_pending) begin
        tag_open[close_stream] <= 1'b0;
      end
      if (open_pending) begin
        tag_open[open_stream] <= 1'b1;
      end

      if (bist_clear) begin
        tag_open <= '0;
        close_pending <= 1'b0;
        open_pending <= 1'b0;
        chain_valid <= 1'b0;
      end
    end
  end

  // Report the breaks that only this unit sees to the counter unit
  // A cancelled or aborted request that leaves its stream open breaks it there, and a request that passed the
  // counter unit but fails the check here keeps its stream open and broken, also a last-of-stream request.
  // Each report names the request's message, and the counter unit drops it once a newer message has begun.
  // The counter unit also hears when a closing request that it passed has been started here.
  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      break_active <= 1'b0;
      break_setup <= 1'b0;
      closer_done <= 1'b0;
    end else begin
      break_active <= closing && (cancelled || aborted) && !active.last;
      break_setup <= activate && setup_accepted && !setup_pass;
      closer_done <= activate && setup_accepted && !setup_record.first && setup_record.last;
    end
  end

  always_ff @(posedge clk) begin
    break_active_stream <= active.stream;
    break_active_message <= active.message;
    break_setup_stream <= setup_record.stream;
    break_setup_message <= setup_record.message;
  end

  // Active record on its own clock gate, so that activate drives one cell instead of the whole record
  logic active_clk;

  dpe_icg active_gate (
    .clk         (clk),
    .enable      (activate),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active <= setup_record;
  end

  always_ff @(posedge clk) begin
    if (activate) begin
      active_accepted <= setup_pass;
      active_status <= (start_beat && in_cancel && (setup_status == 4'd0)) ? 4'd9 : setup_status;
    end else begin
      if (active_go && in_cancel && (active_status == 4'd0)) begin
        active_status <= 4'd9;
      end
      if (abort_now && (active_status == 4'd0)) begin
        active_status <= 4'd8;
      end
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

  // Expected tag on its own clock gate, so the late in_process strobe drives one cell
  logic expected_tag_clk;

  dpe_icg expected_tag_gate (
    .clk         (clk),
    .enable      (in_process && (in_kind == KIND_TAG)),
    .test_enable (scan_en),
    .gated_clk   (expected_tag_clk)
  );

  always_ff @(posedge expected_tag_clk) begin
    expected_tag <= in_data;
  end

  // Payload-in ready, while the request expects beats and the two input entries have room
  logic       more_beats;
  logic       ready_normal;
  logic       ready_early;
  logic       ready_sink;

  // Take the next request's first beat while the active one finishes its tag, or every beat of a rejected one
  assign ready_normal = activate ? setup_more_next
                      : ((active_state != ACTIVE_IDLE) && (active_state != ACTIVE_FINISH) && more_beats);
  assign ready_early = !activate
                    && (active_state != ACTIVE_IDLE)
                    && !beats_remaining
                    && (setup_state != SETUP_EMPTY)
                    && setup_more_next;
  assign ready_sink = ready_early && !setup_accepted;

  // Beats still expected after this cycle's accept
  always_comb begin
    more_beats = beats_remaining;
    if (in_accept) begin
      more_beats = !ready_ahead && !accept_final;
    end
  end

  // Room for one more beat after this cycle
  logic input_full_next;

  assign input_full_next = head_free ? (spare_valid && stored_accept) : (spare_valid || stored_accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      pay_in_ready <= 1'b0;
      ready_ahead <= 1'b0;
    end else begin
      pay_in_ready <= !hold
                   && (((ready_normal || (ready_early && !ahead_taken)) && !input_full_next) || ready_sink);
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
    if (in_cancel && (current_status == 4'd0)) begin
      final_status = 4'd9;
    end
  end

  assign beat_record.check = 1'b0;
  assign beat_record.has_output = beat_pushes;
  assign beat_record.credit = current.charged;
  assign beat_record.epoch = current.epoch;
  assign beat_record.record = {5'b00000, current.stream, 1'b0, final_status, current.tag, current.iface};

  assign tag_record.check = tag_checked && (active_status == 4'd0);
  assign tag_record.has_output = 1'b1;
  assign tag_record.credit = active.charged;
  assign tag_record.epoch = active.epoch;
  assign tag_record.record = {5'b00000, active.stream, 1'b0, active_status, active.tag, active.iface};

  assign sunk_record.check = 1'b0;
  assign sunk_record.has_output = 1'b0;
  assign sunk_record.credit = setup_record.charged;
  assign sunk_record.epoch = setup_record.epoch;
  assign sunk_record.record = {5'b00000, setup_record.stream, 1'b0, setup_record.status, setup_record.tag, setup_record.iface};

  assign finish_record.check = 1'b0;
  assign finish_record.has_output = 1'b0;
  assign finish_record.credit = active.charged;
  assign finish_record.epoch = active.epoch;
  assign finish_record.record = {5'b00000, active.stream, 1'b0, active_status, active.tag, active.iface};

  dpe_fifo #(
    .WIDTH ($bits(retire_t)),
    .DEPTH (RETIRE_DEPTH),
    .ONE_HOT_READ (1'b1)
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

  // Tag check result of each retire slot
  // The byte groups of a tag beat are reduced in the cycle after it is pushed, and written beside the
  // slot of its record. A record read in that cycle takes the result straight from the group register.
  localparam int SLOT_BITS = $clog2(RETIRE_DEPTH);

  logic [SLOT_BITS-1:0]    retire_write_slot;
  logic [SLOT_BITS-1:0]    retire_read_slot;
  logic                    check_late;
  logic [SLOT_BITS-1:0]    check_slot;
  logic [15:0]             check_groups;
  logic [RETIRE_DEPTH-1:0] slot_failed;
  logic                    retire_failed;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_write_slot <= '0;
      retire_read_slot <= '0;
      check_late <= 1'b0;
    end else begin
      if (retire_push) begin
        retire_write_slot <= (retire_write_slot == SLOT_BITS'(RETIRE_DEPTH - 1)) ? '0 : retire_write_slot + 1'b1;
      end
      if (retire_pop) begin
        retire_read_slot <= (retire_read_slot == SLOT_BITS'(RETIRE_DEPTH - 1)) ? '0 : retire_read_slot + 1'b1;
      end
      check_late <= tag_send;
    end
  end

  always_ff @(posedge clk) begin
    check_slot <= retire_write_slot;
    check_groups <= tag_groups;
    if (check_late) begin
      slot_failed[check_slot] <= (check_groups != '0);
    end
  end

  assign retire_failed = retire_head.check
                      && ((check_late && (check_slot == retire_read_slot)) ? (check_groups != '0)
                                                                           : slot_failed[retire_read_slot]);

  assign retire_record = {retire_head.record[31:19], retire_credit,
                          (retire_failed ? 4'd10 : retire_head.record[17:14]), retire_head.record[13:0]};
  assign retire_credit = retire_head.credit && retire_current;

  assign busy = (active_state != ACTIVE_IDLE) || (setup_state != SETUP_EMPTY) || in_valid || spare_valid || out_valid
             || !retire_empty || !discard_zero || save_late;

endmodule
