// Stream checks and counter-block issue
module dpe_counter #(
  parameter int REQUEST_BITS = 66,
  parameter int STAGE_BITS = 114,
  parameter int STAGE_DEPTH = 8,
  parameter int KEYSTREAM_DEPTH = 20,
  parameter int TASK_DEPTH = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    bist_clear,

  input  logic                    request_empty,
  input  logic [REQUEST_BITS-1:0] request_head,
  output logic                    request_pop,
  input  logic                    iv_empty,
  input  logic [95:0]             iv_head,
  output logic                    iv_pop,

  input  logic [511:0]            slot_generation_flat,
  input  logic [511:0]            if_epoch_flat,

  output logic                    ctr_ce,
  output logic                    ctr_we,
  output logic [7:0]              ctr_addr,
  output logic [127:0]            ctr_wdata,
  input  logic [127:0]            ctr_rdata,
  output logic                    len_ce,
  output logic                    len_we,
  output logic [7:0]              len_addr,
  output logic [63:0]             len_wdata,
  input  logic [63:0]             len_rdata,

  output logic                    ks_valid,
  input  logic                    ks_ready,
  output logic [127:0]            ks_block,
  output logic [5:0]              ks_slot,
  input  logic [1:0]              ks_consumed,
  input  logic                    pause_issue,

  input  logic                    stage_pop,
  output logic                    stage_empty,
  output logic [STAGE_BITS-1:0]   stage_head,

  input  logic                    break_active,
  input  logic [7:0]              break_active_stream,
  input  logic [3:0]              break_active_message,
  input  logic                    break_setup,
  input  logic [7:0]              break_setup_stream,
  input  logic [3:0]              break_setup_message,
  input  logic                    closer_done,
  output logic                    break_room,
  input  logic                    slot_commit,
  output logic                    scrub_hold,

  output logic                    busy
);

  // Request record fields
  typedef struct packed {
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
  } request_t;

  // Stream context as held in the two memories
  typedef struct packed {
    logic [95:0] iv;
    logic [31:0] ctr;
    logic [11:0] aad_bytes;
    logic        broken;
    logic [7:0]  generation;
    logic [5:0]  slot;
    logic [7:0]  epoch;
    logic [5:0]  owner;
  } context_t;

  logic [7:0] slot_generation [64];
  logic [7:0] if_epoch [64];

  for (genvar i = 0; i < 64; i++) begin : g_unflat
    assign slot_generation[i] = slot_generation_flat[8*i +: 8];
    assign if_epoch[i] = if_epoch_flat[8*i +: 8];
  end

  // Stream open flags
  logic [255:0] stream_open;
  logic         decide_fresh;

  // Marks kept beside the contexts until the stream is opened again
  // stream_broken: opened under an older key generation. stream_left: the owner has left run since the
  // stream was opened.
  logic [255:0] stream_broken;
  logic [255:0] stream_left;

  // Message numbers
  // Each first-of-stream request that passes starts a new message. A break that the staging unit reports
  // names the message of the request that caused it, and is dropped once the stream has moved on to a newer
  // one. Fewer than 16 requests are decided between a request's decision and its break report, so four bits
  // tell the messages apart.
  logic [3:0] stream_message [256];

  // Lookup stage: one request every second cycle
  logic     lookup_valid;
  logic     memory_valid;
  logic     check_valid;
  request_t lookup_request;
  request_t memory_request;
  request_t check_request;
  logic [95:0] lookup_iv;
  logic [95:0] memory_iv;
  logic [95:0] check_iv;
  logic [31:0] check_blocks_less2;
  logic     lookup_open;
  logic     memory_open;
  logic     check_open;
  logic     lookup_broken;
  logic     memory_broken;
  logic     check_broken;
  logic     lookup_left;
  logic     memory_left;
  logic     check_left;
  logic [3:0] lookup_message;
  logic [3:0] memory_message;
  logic [3:0] check_message;
  logic     lookup_break;
  logic     memory_break;
  logic     check_break;
  logic [3:0] lookup_break_message;
  logic [3:0] memory_break_message;
  logic [3:0] check_break_message;
  logic [3:0] decide_message;
  logic [3:0] fresh_message;
  logic       decide_break;
  logic [3:0] decide_break_message;
  logic     scrub_urgent;
  logic     decide_valid;

  logic [3:0] stage_count;
  logic [3:0] task_count;
  logic [3:0] occupants;
  logic       phase;
  logic       start_lookup;
  logic       start_break;
  logic       start_request;
  logic       head_clear;
  request_t   head_request;
  request_t   break_request;
  logic [3:0] break_count;
  logic [7:0] break_stream_head;
  logic [3:0] break_message_head;

  // Start lookups on one phase only, so reads and write-backs never meet on the port
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign head_request = request_t'(request_head);
  assign occupants = 4'(lookup_valid) + 4'(memory_valid) + 4'(check_valid) + 4'(decide_valid);

  // A queued break report goes ahead of the next request. It needs no room downstream, since it writes
  // only its stream's context.
  assign start_break = phase && (break_count != '0) && !scrub_urgent;
  assign start_request = phase
                      && !start_break
                      && !request_empty
                      && (!head_request.first || (!iv_empty && head_clear))
                      && ((stage_count + occupants) < 4'(STAGE_DEPTH))
                      && ((task_count + occupants) < 4'(TASK_DEPTH))
                      && !scrub_urgent;
  assign start_lookup = start_break || start_request;

  assign request_pop = start_request;
  assign iv_pop = start_request && head_request.first;

  always_comb begin
    break_request = '0;
    break_request.stream = break_stream_head;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      memory_valid <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      lookup_valid <= start_lookup;
      memory_valid <= lookup_valid;
      check_valid <= memory_valid;
    end
  end

  // Capture the stream's flags and message number; an opening decided meanwhile replaces them
  request_t lookup_next;

  assign lookup_next = start_break ? break_request : head_request;

  always_ff @(posedge clk) begin
    if (start_lookup) begin
      lookup_request <= lookup_next;
      lookup_iv <= iv_head;
      lookup_break <= start_break;
      lookup_break_message <= break_message_head;
      lookup_open <= stream_open[lookup_next.stream];
      lookup_broken <= stream_broken[lookup_next.stream] && !reopening(lookup_next.stream);
      lookup_left <= stream_left[lookup_next.stream] && !reopening(lookup_next.stream);
      lookup_message <= reopening(lookup_next.stream) ? fresh_message : stream_message[lookup_next.stream];
    end else begin
      lookup_broken <= lookup_broken && !reopening(lookup_request.stream);
      lookup_left <= lookup_left && !reopening(lookup_request.stream);
      lookup_message <= reopening(lookup_request.stream) ? fresh_message : lookup_message;
    end
    memory_request <= lookup_request;
    memory_iv <= lookup_iv;
    memory_open <= lookup_open;
    memory_broken <= lookup_broken && !reopening(lookup_request.stream);
    memory_left <= lookup_left && !reopening(lookup_request.stream);
    memory_message <= reopening(lookup_request.stream) ? fresh_message : lookup_message;
    memory_break <= lookup_break;
    memory_break_message <= lookup_break_message;
    check_request <= memory_request;
    check_iv <= memory_iv;
    check_blocks_less2 <= 32'(memory_request.data_blocks) - 32'd2;
    check_open <= memory_open;
    check_broken <= memory_broken && !reopening(memory_request.stream);
    check_left <= memory_left && !reopening(memory_request.stream);
    check_message <= reopening(memory_request.stream) ? fresh_message : memory_message;
    check_break <= memory_break;
    check_break_message <= memory_break_message;
  end

  // Register the memory outputs
  context_t memory_context;
  context_t check_read;

  assign memory_context.iv = ctr_rdata[127:32];
  assign memory_context.ctr = ctr_rdata[31:0];
  assign memory_context.aad_bytes = len_rdata[40:29];
  assign memory_context.broken = len_rdata[28];
  assign memory_context.generation = len_rdata[27:20];
  assign memory_context.slot = len_rdata[19:14];
  assign memory_context.epoch = len_rdata[13:6];
  assign memory_context.owner = len_rdata[5:0];

  always_ff @(posedge clk) begin
    if (memory_valid) begin
      check_read <= memory_context;
    end
  end

  // Write-back registers, also the bypass for the next two requests. A request is checked in two
  // cycles (select, then decide), and its context is written back two cycles after the decision,
  // on the phase that lookups leave free. The next request's read comes before that write, so the
  // newest context (write_a) and the one before it (write_b) are both bypassed.
  logic       write_a_valid;
  logic [7:0] write_a_stream;
  context_t   write_a_context;
  logic       write_a_open;
  logic       write_b_valid;
  logic [7:0] write_b_stream;
  context_t   write_b_context;
  logic       write_b_open;

  // Select stage: the newest context of the stream and the epochs and generation that the checks use
  logic       bypass_a;
  logic       bypass_b;
  context_t   current;
  logic       current_open;

  assign current = bypass_a ? write_a_context : (bypass_b ? write_b_context : check_read);
  assign current_open = bypass_a ? write_a_open : (bypass_b ? write_b_open : check_open);

  request_t    decide_request;
  logic [95:0] decide_iv;
  context_t    decide_current;
  logic        decide_open;
  logic        decide_broken;
  logic        decide_left;
  logic [7:0]  owner_epoch;
  logic [7:0]  generation_now;
  logic [7:0]  epoch_now;
  logic [31:0] decide_ctr_blocks;
  logic [31:0] decide_stream_blocks;

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= check_valid;
    end
  end

  // Marks read before an opening decided in this cycle are dropped with it
  function automatic logic reopening(input logic [7:0] stream);
    return decide_valid && decide_fresh && (decide_request.stream == stream);
  endfunction

  // Sum each bypass source before the select, so the stream compare runs beside the adders
  logic [31:0] read_ctr_blocks;
  logic [31:0] read_stream_blocks;
  logic [31:0] write_a_ctr_blocks;
  logic [31:0] write_a_stream_blocks;
  logic [31:0] write_b_ctr_blocks;
  logic [31:0] write_b_stream_blocks;

  assign read_ctr_blocks = check_read.ctr - 32'd2;
  assign read_stream_blocks = check_read.ctr + check_blocks_less2;
  assign write_a_ctr_blocks = write_a_context.ctr - 32'd2;
  assign write_a_stream_blocks = write_a_context.ctr + check_blocks_less2;
  assign write_b_ctr_blocks = write_b_context.ctr - 32'd2;
  assign write_b_stream_blocks = write_b_context.ctr + check_blocks_less2;

  always_ff @(posedge clk) begin
    if (check_valid) begin
      decide_request <= check_request;
      decide_iv <= check_iv;
      decide_current <= current;
      decide_open <= current_open;
      decide_broken <= check_broken && !reopening(check_request.stream);
      decide_left <= check_left && !reopening(check_request.stream);
      decide_message <= reopening(check_request.stream) ? fresh_message : check_message;
      decide_break <= check_break;
      decide_break_message <= check_break_message;
      owner_epoch <= if_epoch[current.owner];
      generation_now <= slot_generation[check_request.slot];
      epoch_now <= if_epoch[check_request.iface];
      decide_ctr_blocks <= bypass_a ? write_a_ctr_blocks : (bypass_b ? write_b_ctr_blocks : read_ctr_blocks);
      decide_stream_blocks <= bypass_a ? write_a_stream_blocks : (bypass_b ? write_b_stream_blocks : read_stream_blocks);
    end
  end

  // Decide stage
  context_t   next_context;
  logic       next_open;
  logic       update;
  logic       write_enable;
  logic [3:0] check_status;
  logic       issue_task;
  logic [31:0] stream_blocks;

  always_comb begin
    next_context = decide_current;
    next_open = decide_open;
    update = 1'b0;
    check_status = decide_request.status;
    issue_task = 1'b0;
    stream_blocks = decide_ctr_blocks;

    if (decide_break) begin
      // Keep the stream open and broken, unless a first-of-stream request has since begun a new message
      if (decide_message == decide_break_message) begin
        next_context.broken = 1'b1;
        next_open = 1'b1;
        update = 1'b1;
      end
    end else if (decide_request.status != 4'd0) begin
      // Break the owner's stream after a rejection at admission
      if (decide_open && (decide_current.owner == decide_request.iface)) begin
        next_context.broken = 1'b1;
        update = 1'b1;
      end
    end else if (decide_request.epoch != epoch_now) begin
      check_status = 4'd8;
    end else if (decide_request.first) begin
      if (decide_open && (decide_current.owner != decide_request.iface) && (owner_epoch == decide_current.epoch)
          && !decide_left) begin
        check_status = 4'd7;
      end else begin
        next_context.iv = decide_iv;
        next_context.ctr = 32'd2 + 32'(decide_request.data_blocks);
        next_context.aad_bytes = decide_request.aad_bytes;
        next_context.broken = 1'b0;
        next_context.generation = generation_now;
        next_context.slot = decide_request.slot;
        next_context.epoch = decide_request.epoch;
        next_context.owner = decide_request.iface;
        next_open = !decide_request.last;
        update = 1'b1;
        issue_task = 1'b1;
        stream_blocks = 32'(decide_request.data_blocks);
      end
    end else if (!decide_open || (decide_current.owner != decide_request.iface)) begin
      check_status = 4'd7;
    end else if (decide_current.broken || decide_broken || decide_left
              || (decide_current.slot != decide_request.slot)
              || (decide_current.generation != generation_now)
              || (decide_current.epoch != decide_request.epoch)) begin
      check_status = 4'd7;
      next_context.broken = 1'b1;
      update = 1'b1;
    end else begin
      next_context.ctr = decide_current.ctr + 32'(decide_request.data_blocks);
      next_open = !decide_request.last;
      update = 1'b1;
      issue_task = 1'b1;
      stream_blocks = decide_stream_blocks;
    end
  end

  // Counter block issue task
  logic [31:0] task_start;

  assign task_start = decide_request.first ? 32'd2 : decide_current.ctr;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_a_valid <= 1'b0;
      write_b_valid <= 1'b0;
    end else if (bist_clear) begin
      write_a_valid <= 1'b0;
      write_b_valid <= 1'b0;
    end else if (write_enable) begin
      write_a_valid <= 1'b1;
      write_b_valid <= write_a_valid;
    end
  end

  // Compare the streams one stage early against the write-back registers as they will be after
  // this edge, so the selects below come straight from flops
  logic match_decide;
  logic match_a;
  logic match_b;

  assign write_enable = decide_valid && update;
  assign decide_fresh = decide_request.first && issue_task;
  assign fresh_message = decide_message + 4'd1;

  // Message numbers
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 256; i++) begin
        stream_message[i] <= '0;
      end
    end else if (decide_valid && decide_fresh) begin
      stream_message[decide_request.stream] <= fresh_message;
    end
  end
  assign match_decide = (decide_request.stream == memory_request.stream);
  assign match_a = write_a_valid && (write_a_stream == memory_request.stream);
  assign match_b = write_b_valid && (write_b_stream == memory_request.stream);

  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_a <= 1'b0;
      bypass_b <= 1'b0;
    end else if (bist_clear) begin
      bypass_a <= 1'b0;
      bypass_b <= 1'b0;
    end else if (write_enable) begin
      bypass_a <= match_decide;
      bypass_b <= match_a;
    end else begin
      bypass_a <= match_a;
      bypass_b <= match_b;
    end
  end

  // The decision's write-back waits a cycle so that it falls on the phase that lookups leave free
  logic write_delay;
  logic write_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_delay <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      write_delay <= decide_valid && update;
      write_pending <= write_delay;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_valid && update) begin
      write_a_stream <= decide_request.stream;
      write_a_context <= next_context;
      write_a_open <= next_open;
      write_b_stream <= write_a_stream;
      write_b_context <= write_a_context;
      write_b_open <= write_a_open;
    end
  end

  // Open flags follow the decide stage
  always_ff @(posedge clk) begin
    if (rst) begin
      stream_open <= '0;
    end else if (bist_clear) begin
      stream_open <= '0;
    end else if (decide_valid && update) begin
      stream_open[decide_request.stream] <= next_open;
    end
  end

  // Break reports from the staging unit
  // The staging unit sees cancels, aborts and its own stream check only after later requests of the stream
  // have been decided here. Each report waits in this queue and then passes through the pipeline like a
  // request, so that it meets the stream as the decisions before it left it. The staging unit starts no
  // request while fewer than five entries are free, which leaves room for the reports still on their way.
  localparam int BREAK_DEPTH = 8;

  logic [7:0] break_stream [BREAK_DEPTH];
  logic [3:0] break_message [BREAK_DEPTH];
  logic [2:0] break_write;
  logic [2:0] break_read;
  logic [3:0] break_pushes;

  assign break_pushes = 4'(break_active) + 4'(break_setup);
  assign break_stream_head = break_stream[break_read];
  assign break_message_head = break_message[break_read];
  assign break_room = (break_count <= 4'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      break_write <= '0;
      break_read <= '0;
      break_count <= '0;
    end else if (bist_clear) begin
      break_write <= '0;
      break_read <= '0;
      break_count <= '0;
    end else begin
      break_write <= break_write + 3'(break_pushes);
      break_read <= break_read + 3'(start_break);
      break_count <= break_count + break_pushes - 4'(start_break);
    end
  end

  // Queue the active request's report ahead of the one for the request that starts after it
  always_ff @(posedge clk) begin
    if (break_active) begin
      break_stream[break_write] <= break_active_stream;
      break_message[break_write] <= break_active_message;
    end
    if (break_setup) begin
      break_stream[break_write + 3'(break_active)] <= break_setup_stream;
      break_message[break_write + 3'(break_active)] <= break_setup_message;
    end
  end

  // Closing requests ahead of the staging unit's checks
  // A last-of-stream request that is not first closes the stream here, but a break reported later can
  // keep it open. Until the staging unit has started it, a first-of-stream request of the stream from
  // another interface waits, so that it meets the stream as the staging unit leaves it. These requests are
  // started in the order decided here, so the list is a FIFO. At most nine decided requests wait for the
  // staging unit, and one more is on its way out.
  localparam int CLOSER_DEPTH = 16;

  logic [7:0]              closer_stream [CLOSER_DEPTH];
  logic [5:0]              closer_iface [CLOSER_DEPTH];
  logic [CLOSER_DEPTH-1:0] closer_valid;
  logic [3:0]              closer_write;
  logic [3:0]              closer_read;
  logic                    closer_push;
  logic                    closer_ahead;

  assign closer_push = decide_valid && !decide_break && issue_task && !decide_request.first && decide_request.last;

  always_ff @(posedge clk) begin
    if (rst) begin
      closer_valid <= '0;
      closer_write <= '0;
      closer_read <= '0;
    end else if (bist_clear) begin
      closer_valid <= '0;
      closer_write <= '0;
      closer_read <= '0;
    end else begin
      if (closer_push) begin
        closer_valid[closer_write] <= 1'b1;
        closer_write <= closer_write + 1'b1;
      end
      if (closer_done) begin
        closer_valid[closer_read] <= 1'b0;
        closer_read <= closer_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (closer_push) begin
      closer_stream[closer_write] <= decide_request.stream;
      closer_iface[closer_write] <= decide_request.iface;
    end
  end

  // Find a closing request of the head's stream from another interface, also among the requests still
  // being checked here
  function automatic logic closing_other(input request_t request, input logic is_break, input request_t head);
    return !is_break && (request.status == 4'd0) && !request.first && request.last
        && (request.stream == head.stream) && (request.iface != head.iface);
  endfunction

  always_comb begin
    closer_ahead = (lookup_valid && closing_other(lookup_request, lookup_break, head_request))
                || (memory_valid && closing_other(memory_request, memory_break, head_request))
                || (check_valid && closing_other(check_request, check_break, head_request))
                || (decide_valid && closing_other(decide_request, decide_break, head_request));
    for (int i = 0; i < CLOSER_DEPTH; i++) begin
      if (closer_valid[i] && (closer_stream[i] == head_request.stream) && (closer_iface[i] != head_request.iface)) begin
        closer_ahead = 1'b1;
      end
    end
  end

  // Judge the head a cycle ahead. Lookups start only on every second cycle, and the head can change in
  // between only by arriving in an empty FIFO.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_clear <= 1'b0;
    end else begin
      head_clear <= !request_empty && !closer_ahead;
    end
  end

  // Scrub the open streams for key loads and run exits that the 8-bit counts no longer show
  // Each open stream is read again at least once a pass, and a pass lets at most 60 key commands start, so
  // its slot's generation cannot come round to the same value between two reads. A leave from run takes
  // three ring writes of several ring cycles each, which keeps 256 of them far longer than two passes. A
  // stream that a request holds in the pipeline is passed over, because that request's own checks see it.
  // The scrub reads only in cycles where no lookup can start, so its port select comes from registers.
  logic [7:0] scrub_stream;
  logic [2:0] scrub_wait;
  logic       scrub_port_free;
  logic       lookup_reads;
  logic       scrub_in_use;
  logic       scrub_read;
  logic       scrub_loaded;
  logic       scrub_marking;
  logic [7:0] scrub_read_stream;
  logic [7:0] scrub_marked_stream;
  logic [7:0] scrub_generation;
  logic [5:0] scrub_slot;
  logic [7:0] scrub_epoch;
  logic [5:0] scrub_owner;
  logic [6:0] scrub_commits;

  assign scrub_port_free = !write_pending && !lookup_reads;
  assign scrub_in_use = (lookup_valid && (lookup_request.stream == scrub_stream))
                     || (memory_valid && (memory_request.stream == scrub_stream))
                     || (check_valid && (check_request.stream == scrub_stream))
                     || (decide_valid && (decide_request.stream == scrub_stream))
                     || ((write_delay || write_pending) && (write_a_stream == scrub_stream));
  assign scrub_read = !phase && stream_open[scrub_stream] && scrub_port_free && !scrub_in_use;
  assign scrub_urgent = (scrub_wait == 3'd7);
  assign scrub_hold = (scrub_commits >= 7'd60);

  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_stream <= '0;
      scrub_wait <= '0;
      scrub_loaded <= 1'b0;
      scrub_marking <= 1'b0;
      scrub_commits <= '0;
    end else if (bist_clear) begin
      scrub_stream <= '0;
      scrub_wait <= '0;
      scrub_loaded <= 1'b0;
      scrub_marking <= 1'b0;
      scrub_commits <= '0;
    end else begin
      // Step past a closed stream, a read or a stream in use
      if (!stream_open[scrub_stream] || scrub_read || (!phase && scrub_in_use)) begin
        scrub_stream <= scrub_stream + 1'b1;
        scrub_wait <= '0;
      end else if (!scrub_urgent) begin
        scrub_wait <= scrub_wait + 1'b1;
      end
      scrub_loaded <= scrub_read;
      scrub_marking <= scrub_loaded;

      // Count key commits in the pass
      if ((scrub_stream == 8'd255) && (!stream_open[scrub_stream] || scrub_read || (!phase && scrub_in_use))) begin
        scrub_commits <= 7'(slot_commit);
      end else if (slot_commit && (scrub_commits != 7'd127)) begin
        scrub_commits <= scrub_commits + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scrub_read) begin
      scrub_read_stream <= scrub_stream;
    end
    if (scrub_loaded) begin
      scrub_marked_stream <= scrub_read_stream;
      scrub_generation <= len_rdata[27:20];
      scrub_slot <= len_rdata[19:14];
      scrub_epoch <= len_rdata[13:6];
      scrub_owner <= len_rdata[5:0];
    end
  end

  // Mark the stream unless it was opened afresh since the read
  logic scrub_reopened;
  logic scrub_reopened_late;

  assign scrub_reopened = reopening(scrub_marked_stream);

  always_ff @(posedge clk) begin
    scrub_reopened_late <= scrub_loaded && reopening(scrub_read_stream);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_broken <= '0;
      stream_left <= '0;
    end else if (bist_clear) begin
      stream_broken <= '0;
      stream_left <= '0;
    end else begin
      if (scrub_marking && !scrub_reopened && !scrub_reopened_late) begin
        if (scrub_generation != slot_generation[scrub_slot]) begin
          stream_broken[scrub_marked_stream] <= 1'b1;
        end
        if (scrub_epoch != if_epoch[scrub_owner]) begin
          stream_left[scrub_marked_stream] <= 1'b1;
        end
      end
      if (decide_valid && decide_fresh) begin
        stream_broken[decide_request.stream] <= 1'b0;
        stream_left[decide_request.stream] <= 1'b0;
      end
    end
  end

  // Memory port: write the newest decision's context, read for the next request or the scrub
  // A break report reads the context of a closed stream too, since it may open the stream again.
  assign lookup_reads = lookup_valid && (lookup_open || lookup_break);
  assign ctr_ce = write_pending || lookup_reads;
  assign ctr_we = write_pending;
  assign ctr_addr = write_pending ? write_a_stream : lookup_request.stream;
  assign ctr_wdata = {write_a_context.iv, write_a_context.ctr};
  assign len_ce = ctr_ce || scrub_read;
  assign len_we = write_pending;
  assign len_addr = scrub_read ? scrub_stream : ctr_addr;
  assign len_wdata = {23'h0, write_a_context.aad_bytes, write_a_context.broken, write_a_context.generation,
                      write_a_context.slot, write_a_context.epoch, write_a_context.owner};

  // Record for the staging unit
  logic [STAGE_BITS-1:0] stage_push_data;
  request_t              staged_request;
  logic                  stage_full_unused;

  always_comb begin
    staged_request = decide_request;
    staged_request.status = check_status;
  end

  assign stage_push_data = {decide_fresh ? fresh_message : decide_message, stream_blocks, next_context.aad_bytes,
                            staged_request};

  logic [$clog2(STAGE_DEPTH+1)-1:0] stage_fill;

  dpe_fifo #(
    .WIDTH (STAGE_BITS),
    .DEPTH (STAGE_DEPTH)
  ) u_stage_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (decide_valid && !decide_break),
    .push_data (stage_push_data),
    .pop       (stage_pop),
    .pop_second (1'b0),
    .head      (stage_head),
    .second     (),
    .empty     (stage_empty),
    .full      (stage_full_unused),
    .count     (stage_fill)
  );

  assign stage_count = 4'(stage_fill);

  // Issue tasks: IV, first counter, block count and the J0 block
  typedef struct packed {
    logic [95:0] iv;
    logic [31:0] start;
    logic [9:0]  blocks;
    logic        j0;
    logic [5:0]  slot;
  } task_t;

  task_t task_word;
  task_t task_second;
  task_t task_push_data;
  logic  task_valid;
  logic  task_empty;
  logic  task_full_unused;
  logic  task_done;
  logic [$clog2(TASK_DEPTH+1)-1:0] task_fill;

  always_comb begin
    task_push_data.iv = next_context.iv;
    task_push_data.start = task_start;
    task_push_data.blocks = decide_request.data_blocks;
    task_push_data.j0 = decide_request.last;
    task_push_data.slot = decide_request.slot;
  end

  dpe_fifo #(
    .WIDTH ($bits(task_t)),
    .DEPTH (TASK_DEPTH)
  ) u_task_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (decide_valid && issue_task),
    .push_data (task_push_data),
    .pop       (task_done),
    .pop_second (1'b0),
    .head      (task_word),
    .second     (task_second),
    .empty     (task_empty),
    .full      (task_full_unused),
    .count     (task_fill)
  );

  assign task_valid = !task_empty;
  assign task_count = 4'(task_fill);

  // Keystream credit: blocks issued and not yet consumed. The consumed count comes late in the
  // cycle from the payload input, so it is registered first and the outstanding count lags it by
  // one edge. The credit check adds the registered count back, which keeps the check exact.
  logic [5:0] outstanding;
  logic [1:0] consumed_late;
  logic       credit_ok;
  logic       issue;
  logic       issuing_j0;
  logic [9:0] issue_left;
  logic [31:0] issue_ctr;

  always_comb begin
    case (consumed_late)
      2'd0: credit_ok = (outstanding < 6'(KEYSTREAM_DEPTH));
      2'd1: credit_ok = (outstanding < 6'(KEYSTREAM_DEPTH + 1));
      default: credit_ok = (outstanding < 6'(KEYSTREAM_DEPTH + 2));
    endcase
  end
  assign ks_valid = task_valid && credit_ok && !pause_issue && (!issuing_j0 || task_word.j0);
  assign ks_block = {task_word.iv, issue_ctr};
  assign ks_slot = task_word.slot;
  assign issue = ks_valid && ks_ready;
  assign task_done = task_valid && ((issuing_j0 && (!task_word.j0 || issue)));

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      consumed_late <= '0;
    end else begin
      consumed_late <= ks_consumed;
      outstanding <= outstanding + 6'(issue) - 6'(consumed_late);
    end
  end

  // Hold the head task's next counter block in flops, so the sum is not formed behind the FIFO
  // head. A new head is loaded from the second entry, or from the entry being pushed when the
  // FIFO holds no other.
  task_t next_head;
  logic  load_head;

  assign load_head = task_done || !task_valid;
  assign next_head = (task_fill >= 2) ? task_second : task_push_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing_j0 <= 1'b0;
      issue_left <= '0;
    end else if (load_head) begin
      issuing_j0 <= (next_head.blocks == '0);
      issue_left <= next_head.blocks;
    end else if (issue) begin
      issuing_j0 <= (issue_left == 10'd1);
      issue_left <= issue_left - 1'b1;
    end
  end

  // Step to J0 (counter 1) after the last data block
  always_ff @(posedge clk) begin
    if (load_head) begin
      issue_ctr <= (next_head.blocks == '0) ? 32'd1 : next_head.start;
    end else if (issue) begin
      issue_ctr <= (issue_left == 10'd1) ? 32'd1 : issue_ctr + 1'b1;
    end
  end

  assign busy = lookup_valid || memory_valid || check_valid || decide_valid || task_valid || write_delay
             || write_pending || (break_count != '0);

endmodule
