// DPE top-level testbench

`timescale 1ns/1ps

module dpe_tb;
  import dpe_tb_pkg::*;

  // Ports
  logic         clk = 1'b0, rst_n = 1'b0, ring_clk = 1'b0, ring_rst_n = 1'b0;
  logic         key_valid = 1'b0, key_ready;
  logic [135:0] key_data = '0;
  logic         desc_valid = 1'b0, desc_ready;
  logic [95:0]  desc_data = '0;
  logic         pay_in_valid = 1'b0, pay_in_ready;
  logic [127:0] pay_in_data = '0;
  logic [15:0]  pay_in_side = '0;
  logic         pay_out_valid, pay_out_ready = 1'b0;
  logic [127:0] pay_out_data;
  logic [15:0]  pay_out_side;
  logic         cpl_valid, cpl_ready = 1'b0;
  logic [31:0]  cpl_data;
  logic         ring_in_valid = 1'b0, ring_in_ready;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid, ring_out_ready = 1'b0;
  logic [7:0]   ring_out_data;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  dpe dut (.*);

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
  localparam int ID_VALUE = 32'h44504531;
  localparam string DEFAULT_CASES = {
    "rfc8998_encrypt,rfc8998_decrypt,gcm_encrypt,gcm_decrypt,gcm_decrypt_bad_tag,stream_three,interleave,",
    "bandwidth_stream,wrong_slot,not_run,aad_not_first,aad_partial_data,partial_data,partial_data_decrypt,aad_only,",
    "data_only,stream_partial,stream_partial_decrypt"};

  // Clocks
  real period_ns = 0.943;
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever #2.0 ring_clk = ~ring_clk;
  end

  // Run control
  string test_name = "workload";

  // Round stages of the build under test, named by +stages since the bench does not look inside dut
  int    stages = 16;
  int    seed = 1;
  int    errors = 0;
  string first_error = "";
  longint edge_count = 0;
  longint ring_edge_count = 0;

  function automatic void finish_run();
    foreach (repeat_count[kind])
      if (repeat_count[kind] > 1) $display("ERROR rule '%s' broken %0d times in all", kind, repeat_count[kind]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  endfunction

  // Port rules that can break on every cycle are reported once per run and counted after that
  int repeat_count [string];

  function automatic void fail_once(string kind, string msg);
    if (repeat_count.exists(kind)) repeat_count[kind]++;
    else begin
      repeat_count[kind] = 1;
      fail(msg);
    end
  endfunction

  function automatic void fail(string msg);
    errors++;
    if (errors == 1) first_error = msg;
    $display("ERROR edge %0d (%0t): %s", edge_count, $time, msg);
    if (errors >= 20) finish_run();
  endfunction

  // Requests as planned and as seen at acceptance
  class req_c;
    int id;
    logic [95:0] header, iv_beat;
    int  iface, stream, slot, tag, aad, blocks;
    bit  decrypt, first, last, has_iv, malformed;
    logic [127:0] in_data [$];
    logic [15:0]  in_side [$];
    int  cancel_at = -1;
    bit  planned = 1'b1;
    int  in_sent = 0;
    longint accept_edge = -1, iv_edge = -1, last_in_edge = -1;
    longint load_edge = -1;
    int  run_seen, valid_seen, bound_seen, gen_seen, epoch_seen;
    int  tag_limit, rate, burst, quota_version;
    block_t key_seen;
    int  epochs_seen [64];
    bit  epochs_moving [64];
    int  want_status = -1;
    int  status = -1;
    bit  credit, done;
    bit  aborted;
    longint return_lo = NEVER, return_hi = NEVER;
    longint cpl_edge = -1;
    longint in_edges [$];

    function int in_beats();
      return (aad + 15) / 16 + blocks + ((last && decrypt) ? 1 : 0);
    endfunction

    function int cost();
      return (aad + 15) / 16 + blocks;
    endfunction
  endclass

  // Model state per interface
  class iface_c;
    int state = 0, slot = 0, epoch = 0;
    int rate = 0, burst = 0, tag_limit = 0, quota_version = 0;
    bit pending = 0;
    int pending_state = 0;
    longint pending_edge = 0;
    int leave_epoch [$];
    longint leave_start [$], leave_end [$], leave_response [$];
    int charged_epoch [$];
    longint charged_lo [$], charged_hi [$];
  endclass

  class slot_c;
    bit valid = 0;
    int generation = 0;
    block_t key = '0;
    bit busy = 0, saw_low = 0;
    longint command_edge = 0, ready_edge = -1, ready_command_edge = -1;
    bit new_valid = 0;
    block_t new_key = '0;
  endclass

  class stream_c;
    bit open = 0, broken = 0;
    int owner = 0, owner_epoch = 0, slot = 0, generation = 0;
    bit decrypt = 0;
    gcm_c gcm;
  endclass

  iface_c  ifaces [64];
  slot_c   slots [64];
  stream_c streams [256];
  longint  bucket [64];
  longint  bucket_edge [64];
  int      bucket_version [64];

  // Latest departure bounds of the requests retired so far, in acceptance order
  longint  leave_lo_max = 0, leave_hi_max = 0;

  // Bench traffic state
  block_t  bench_key [64];
  gcm_c    shadow [256];
  int      gen_outstanding [64];
  int      next_id = 0;

  // Driver and monitor queues
  req_c    desc_q [$];
  req_c    req_list [$];
  req_c    in_q [$];
  logic [135:0] key_q [$];
  logic [127:0] out_data_q [$];
  logic [15:0]  out_side_q [$];
  longint       out_edge_q [$];
  longint       out_offer_q [$];
  logic [31:0]  cpl_q [$];
  longint       cpl_edge_q [$];
  req_c    desc_cur = null;
  bit      desc_iv_phase = 0;

  // Port behaviour knobs
  int out_ready_mode = 0;          // 0 random, 1 low, 2 high, 3 release out_release beats
  int out_release = 0;
  int out_ready_pct = 90;
  int cpl_ready_pct = 95;
  int in_gap_pct = 0;
  int ring_out_ready_pct = 100;
  bit desc_rate_check = 1'b0;

  // Known-answer mode
  bit kat_active = 0;
  logic [127:0] kat_out_data [$];
  logic [15:0]  kat_out_side [$];
  logic [31:0]  kat_cpl [$];

  // Counters for progress lines
  int retired_count = 0, beats_checked = 0;
  int stat_count [16];
  int credit_bound_checks = 0, credit_reuse_seen = 0, stream_reject_credit = 0;
  // Requests aborted by the leave-run sweep. The count is cleared only here, because Verilator folded a clear
  // inside the sweep task into the value read after its loop.
  int sweep_aborts = 0;

  // Cancelled requests of the cancel-and-abort sweep that were aborted, by status
  int cancel_abort_status [16];

  // Non-first requests met by a leave after acceptance
  int late_leaves = 0, late_leave_status [16];
  int owner_leaves = 0, owner_leave_status [16];

  // Outcomes of the held-output, record-wait and rejected-cancel sweeps
  int held_own_status = 0, held_aborted = 0;
  int record_waits = 0, record_wait_status [16];
  int reject_cancel_status [16];

  longint window_start = -1, window_end = -1, window_bytes = 0;

  // Leaves from run of interface 0 in the stream checks, and the ring writes they took
  int leave_cycles = 0, leave_writes = 0;

  // Output beat edges of the long-stream rate check
  bit     rate_track = 0;
  longint rate_out_edges [$];
  longint last_out_edge = -1;

  // Output beat on offer, with the edge at which it was first offered
  bit           out_offered = 0;
  longint       out_offer_edge = -1;
  logic [127:0] out_offer_data;
  logic [15:0]  out_offer_side;

  // Core reset tracking
  int  core_low_edges = 0, core_after_rise = 0;
  bit  core_was_reset = 1'b1;
  int  ring_low_edges = 0, ring_after_rise = 0;
  bit  ring_was_reset = 1'b1;
  realtime rst_fall_time = 0, rst_rise_time = 0;
  bit  desc_seen_high = 0, key_seen_high = 0;
  int  desc_high_after = 0, key_high_after = 0, ring_high_after = 0;
  bit  core_in_effect = 1'b1;
  int  ring_edges_in_core_reset = 0;
  bit  ring_rise_pending = 1'b1, ring_seen_high = 0;
  int  ring_edges_since_release = 0;
  int  ring_reset_low_checks = 0;
  bit  ring_frame_open = 0;

  // Ignore the outputs of a domain until its first reset has acted, because they are undefined before that
  bit  core_reset_acted = 0, ring_reset_acted = 0;

  int  bucket_near_pass = 0, bucket_near_reject = 0;

  // Ring writes that may hold desc_ready low while they wait for the quota pipeline
  bit  quota_write_open = 0;
  int  quota_write_stalls = 0;

  // ---------------------------------------------------------------------------
  // Reference model

  function automatic void model_reset();
    foreach (ifaces[i]) begin
      int old_epoch = (ifaces[i] == null) ? 0 : ifaces[i].epoch;
      ifaces[i] = new();
      ifaces[i].epoch = old_epoch + 1;
      gen_outstanding[i] = 0;
    end
    foreach (slots[i]) slots[i] = new();
    foreach (streams[i]) streams[i] = new();
    for (int i = 0; i < 64; i++) begin
      bucket[i] = 0;
      bucket_edge[i] = 0;
      bucket_version[i] = -1;
    end
    leave_lo_max = 0;
    leave_hi_max = 0;
  endfunction

  // After BIST the interfaces return to their reset values and every stream closes
  function automatic void model_bist();
    foreach (ifaces[i]) begin
      ifaces[i].state = 0;
      ifaces[i].slot = 0;
      ifaces[i].rate = 0;
      ifaces[i].burst = 0;
      ifaces[i].tag_limit = 0;
      ifaces[i].quota_version++;
    end
    foreach (slots[i]) slots[i].valid = 0;
    foreach (streams[i]) streams[i].open = 0;
  endfunction

  // Record what the descriptor sees at its acceptance edge
  function automatic void snapshot(req_c r);
    iface_c f = ifaces[r.iface];
    slot_c  s = slots[r.slot];
    if (f.pending && ((f.state == 2) != (f.pending_state == 2))) r.run_seen = 2;
    else r.run_seen = (f.state == 2);
    r.bound_seen = f.slot;
    r.epoch_seen = f.epoch;
    foreach (ifaces[i]) begin
      r.epochs_seen[i] = ifaces[i].epoch;
      r.epochs_moving[i] = ifaces[i].pending && ifaces[i].state == 2 && ifaces[i].pending_state != 2;
    end
    r.tag_limit = f.tag_limit;
    r.rate = f.rate;
    r.burst = f.burst;
    r.quota_version = f.quota_version;
    r.gen_seen = s.generation;
    r.key_seen = s.key;
    if (!s.busy) r.valid_seen = s.valid;
    else if (edge_count <= s.command_edge + 3) r.valid_seen = s.valid ? 2 : 0;
    else begin
      r.valid_seen = 0;
      if (s.new_valid) r.load_edge = s.command_edge;
    end
  endfunction

  // Tags of the request's epoch still out for a descriptor accepted at edge n, at least or at most
  function automatic int outstanding(req_c r, longint n, bit most = 0);
    iface_c f = ifaces[r.iface];
    int count = 0;
    foreach (f.charged_epoch[k])
      if (f.charged_epoch[k] == r.epoch_seen && (most ? f.charged_hi[k] : f.charged_lo[k]) >= n) count++;
    return count;
  endfunction

  function automatic longint bucket_level(req_c r, longint n);
    longint cap = longint'(r.burst) * 256;
    longint level;
    if (bucket_version[r.iface] != r.quota_version) return cap;
    level = bucket[r.iface] + (n - bucket_edge[r.iface]) * longint'(r.rate);
    return (level > cap) ? cap : level;
  endfunction

  // Possible admission results: bit 0 passes, bit k rejects with status k
  function automatic int admission_mask(req_c r);
    longint n = r.accept_edge;
    int outcome [6];
    int code [6] = '{1, 6, 2, 3, 4, 5};
    int mask = 0;
    outcome[0] = r.run_seen;
    outcome[1] = !r.malformed;
    outcome[2] = (r.slot == r.bound_seen);
    outcome[3] = r.valid_seen;
    if (outstanding(r, n, 1) < r.tag_limit) outcome[4] = 1;
    else if (outstanding(r, n, 0) >= r.tag_limit) outcome[4] = 0;
    else outcome[4] = 2;
    outcome[5] = (bucket_level(r, n) >= longint'(r.cost()) * 256);
    for (int k = 0; k < 6; k++) begin
      if (outcome[k] == 0) return mask | (1 << code[k]);
      if (outcome[k] == 2) mask |= (1 << code[k]);
    end
    return mask | 1;
  endfunction

  // Stream checks: 0 passes, 7 rejects, 2 either
  function automatic int stream_check(req_c r);
    stream_c s = streams[r.stream];
    if (r.first) begin
      if (s.open && s.owner != r.iface && r.epochs_seen[s.owner] == s.owner_epoch)
        return r.epochs_moving[s.owner] ? 2 : 7;
      return 0;
    end
    if (!s.open || s.owner != r.iface) return 7;
    if (s.broken || s.slot != r.slot || s.generation != r.gen_seen || s.owner_epoch != r.epoch_seen) return 7;
    return 0;
  endfunction

  function automatic void stream_reject(req_c r);
    stream_c s = streams[r.stream];
    if (!r.first && s.open && s.owner == r.iface) s.broken = 1;
  endfunction

  // A request of the owner that fails admission breaks the owner's open stream
  function automatic void owner_reject(req_c r);
    stream_c s = streams[r.stream];
    if (s.open && s.owner == r.iface) s.broken = 1;
  endfunction

  function automatic void stream_open(req_c r);
    stream_c s = streams[r.stream];
    s.open = 1;
    s.broken = 0;
    s.owner = r.iface;
    s.owner_epoch = r.epoch_seen;
    s.slot = r.slot;
    s.generation = r.gen_seen;
    s.decrypt = r.decrypt;
    s.gcm = new();
    s.gcm.start(r.key_seen, r.iv_beat);
  endfunction

  // Expected output beats of a request that passed every check
  function automatic void expected_beats(req_c r, ref logic [127:0] data [$], ref logic [15:0] side [$],
                                         output bit mismatch);
    stream_c s = streams[r.stream];
    int aad_beats = (r.aad + 15) / 16;
    int total = r.in_beats();
    int out_total = total + ((r.last && !r.decrypt) ? 1 : 0);
    int stop = (r.cancel_at >= 0) ? r.cancel_at : total;
    logic [15:0] sd;
    block_t d, result;
    int n;
    mismatch = 0;
    for (int k = 0; k < stop; k++) begin
      d = r.in_data[k];
      sd = '0;
      sd[15:10] = r.iface[5:0];
      sd[1] = (k == out_total - 1);
      if (k < aad_beats) begin
        n = (k == aad_beats - 1) ? r.aad - 16 * k : 16;
        s.gcm.add_aad(d, n);
        result = d & byte_mask(n);
        sd[0] = 1'b1;
        sd[7:3] = 5'(n);
      end else if (k < aad_beats + r.blocks) begin
        n = 16;
        if (r.last && k == aad_beats + r.blocks - 1) begin
          n = r.in_side[k][4:0];
          if (n == 0) n = 16;
        end
        result = s.gcm.crypt(d, n, r.decrypt);
        sd[7:3] = 5'(n);
      end else begin
        result = s.gcm.tag();
        mismatch = (result !== d);
        sd[2] = 1'b1;
        sd[7:3] = 5'd16;
        sd[8] = mismatch;
      end
      data.push_back(result);
      side.push_back(sd);
    end
    if (r.cancel_at < 0 && r.last && !r.decrypt) begin
      sd = '0;
      sd[15:10] = r.iface[5:0];
      sd[1] = 1'b1;
      sd[2] = 1'b1;
      sd[7:3] = 5'd16;
      data.push_back(s.gcm.tag());
      side.push_back(sd);
    end
  endfunction

  // Did the interface leave run after the request was accepted, and where. The response edge is the last clock
  // edge before the write's ring response was offered, or -1 if it is not known yet.
  function automatic bit left_run(req_c r, output longint start, output longint finish, output longint response);
    iface_c f = ifaces[r.iface];
    start = NEVER;
    finish = NEVER;
    response = -1;
    foreach (f.leave_epoch[k])
      if (f.leave_epoch[k] == r.epoch_seen) begin
        start = f.leave_start[k];
        finish = f.leave_end[k];
        response = f.leave_response[k];
        return 1;
      end
    if (f.pending && f.state == 2 && f.pending_state != 2 && f.epoch == r.epoch_seen) begin
      start = f.pending_edge;
      return 1;
    end
    return (f.epoch != r.epoch_seen);
  endfunction

  // Did the interface leave run in the given epoch, with the ring write begun by the given edge
  function automatic bit left_by(int iface, int epoch, longint limit);
    iface_c f = ifaces[iface];
    foreach (f.leave_epoch[k])
      if (f.leave_epoch[k] == epoch) return f.leave_start[k] <= limit;
    return f.pending && f.state == 2 && f.pending_state != 2 && f.epoch == epoch && f.pending_edge <= limit;
  endfunction

  function automatic void pop_out();
    void'(out_data_q.pop_front());
    void'(out_side_q.pop_front());
    void'(out_edge_q.pop_front());
    void'(out_offer_q.pop_front());
  endfunction

  // Side of a beat zeroed by a leave from run: as the beat would have been, without the tag check result, and with
  // the abort flag on the last beat only
  function automatic logic [15:0] zeroed_side(logic [15:0] sd);
    sd[8] = 1'b0;
    sd[9] = sd[1];
    return sd;
  endfunction

  // Side of the zero beat that a cancel beat leaves. It takes the byte count of the input beat it replaces, which for
  // the last data beat of a last-of-stream request is the cancel beat's own byte count field.
  function automatic logic [15:0] cancel_side(req_c r);
    int aad_beats = (r.aad + 15) / 16;
    int k = r.cancel_at;
    int n = 16;
    logic [15:0] sd = '0;
    if (k == aad_beats - 1) n = r.aad - 16 * k;
    else if (r.last && k == aad_beats + r.blocks - 1) begin
      n = r.in_side[k][4:0];
      if (n == 0) n = 16;
    end
    sd[15:10] = r.iface[5:0];
    sd[9] = 1'b1;
    sd[7:3] = 5'(n);
    sd[1] = 1'b1;
    return sd;
  endfunction

  // Set the edges between which the request left the block and its tag, if any, was returned
  function automatic void depart(req_c r, longint last_out, longint cpl_edge);
    longint lo, hi;
    if (last_out >= 0) begin
      lo = last_out;
      hi = last_out;
    end else if (r.last_in_edge < 0) begin
      // The record came ahead of the input beats, and every later request leaves after those beats anyway
      lo = leave_lo_max;
      hi = leave_hi_max;
    end else begin
      lo = (r.last_in_edge > leave_lo_max) ? r.last_in_edge : leave_lo_max;
      // A request without input beats leaves at an edge the ports do not show, so only its record bounds it
      if (r.in_data.size() == 0) hi = cpl_edge - 1;
      else hi = (r.last_in_edge + 2 > leave_hi_max) ? r.last_in_edge + 2 : leave_hi_max;
      if (hi < lo) hi = lo;
    end
    r.return_lo = lo;
    r.return_hi = hi;
    if (lo > leave_lo_max) leave_lo_max = lo;
    if (hi > leave_hi_max) leave_hi_max = hi;
  endfunction

  // Was the request accepted in the 4 edges before key_ready rose after the load it met, and with which key
  function automatic bit key_ready_window(req_c r, output block_t key, output int generation);
    slot_c s = slots[r.slot];
    key = s.key;
    generation = s.generation;
    if (r.load_edge < 0) return 0;
    if (s.busy && s.command_edge == r.load_edge) begin
      key = s.new_key;
      generation = s.generation + 1;
      return r.accept_edge >= edge_count - 3;
    end
    return s.ready_command_edge == r.load_edge && r.accept_edge >= s.ready_edge - 4;
  endfunction

  // Retire the oldest request against the oldest completion record
  function automatic void retire_one();
    req_c r = req_list.pop_front();
    logic [31:0] cpl = cpl_q.pop_front();
    longint cpl_edge = cpl_edge_q.pop_front();
    int status = cpl[17:14];
    bit credit = cpl[18];
    bit admitted = !(status inside {[1:6]});
    int result_bit = admitted ? 1 : (1 << status);
    int mask;
    bit left, late_leave, both, took;
    bit abort_seen = 0;
    longint leave_start, leave_end, leave_response;
    longint last_out = -1;
    longint offered_after = NEVER;
    int late_data = 0;
    string who;
    logic [127:0] exp_data [$];
    logic [15:0]  exp_side [$];
    bit mismatch;
    int check;
    bit near_ready;
    block_t new_key;
    int new_generation;

    who = $sformatf("request %0d (if %0d stream %0d tag %0d)", r.id, r.iface, r.stream, r.tag);
    r.status = status;
    r.credit = credit;
    r.cpl_edge = cpl_edge;
    r.done = 1;
    retired_count++;
    stat_count[status]++;
    if (gen_outstanding[r.iface] > 0) gen_outstanding[r.iface]--;

    // Record fields
    if (cpl[5:0] != r.iface[5:0] || cpl[13:6] != r.tag[7:0] || cpl[26:19] != r.stream[7:0] || cpl[31:27] != 0)
      fail($sformatf("%s: completion record %h has wrong fields", who, cpl));
    if (r.want_status >= 0 && status != r.want_status)
      fail($sformatf("%s: status %0d, test expects %0d", who, status, r.want_status));

    // Admission, free in the 4 edges before key_ready rises at the end of a load
    near_ready = key_ready_window(r, new_key, new_generation);
    if (near_ready) r.valid_seen = 2;
    mask = admission_mask(r);
    if ((mask & result_bit) == 0) begin
      string returns = "";
      foreach (ifaces[r.iface].charged_epoch[k])
        if (ifaces[r.iface].charged_epoch[k] == r.epoch_seen)
          returns = {returns, $sformatf(" %0d..%0d", ifaces[r.iface].charged_lo[k], ifaces[r.iface].charged_hi[k])};
      fail($sformatf("%s: status %0d not allowed by the admission rules (mask %h), accepted at edge %0d, credits return at%s",
                     who, status, mask, r.accept_edge, returns));
    end

    // Credit bound: a credit returned 4 edges before a descriptor must count for it
    if (status == 4) begin
      iface_c f = ifaces[r.iface];
      int relaxed = 0;
      foreach (f.charged_epoch[k])
        if (f.charged_epoch[k] == r.epoch_seen && f.charged_hi[k] > r.accept_edge - 4) relaxed++;
      credit_bound_checks++;
      if (relaxed < r.tag_limit)
        fail($sformatf("%s: rejected for tag quota at edge %0d though a credit returned 4 or more edges earlier",
                       who, r.accept_edge));
    end else if (admitted && r.tag_limit > 0) begin
      iface_c f = ifaces[r.iface];
      int recent = 0;
      foreach (f.charged_epoch[k])
        if (f.charged_epoch[k] == r.epoch_seen && f.charged_lo[k] == f.charged_hi[k] &&
            f.charged_hi[k] >= r.accept_edge - 4 && f.charged_hi[k] < r.accept_edge) recent++;
      if (recent > 0 && outstanding(r, r.accept_edge - 4, 1) >= r.tag_limit) credit_reuse_seen++;
    end

    // Bucket follows the block's result
    begin
      longint level = bucket_level(r, r.accept_edge);
      if (admitted) level -= longint'(r.cost()) * 256;
      bucket[r.iface] = level;
      bucket_edge[r.iface] = r.accept_edge;
      bucket_version[r.iface] = r.quota_version;
    end

    // Prune returned credits that no later descriptor can count
    begin
      iface_c f = ifaces[r.iface];
      for (int k = f.charged_epoch.size() - 1; k >= 0; k--)
        if (f.charged_epoch[k] != r.epoch_seen || f.charged_hi[k] < r.accept_edge - 8) begin
          f.charged_epoch.delete(k);
          f.charged_lo.delete(k);
          f.charged_hi.delete(k);
        end
    end

    if (!admitted) begin
      if (credit) fail($sformatf("%s: rejected at admission but returns a credit", who));
      owner_reject(r);
      depart(r, -1, cpl_edge);
      return;
    end

    // Admitted just before key_ready rose, so it runs on the new key
    if (near_ready) begin
      r.key_seen = new_key;
      r.gen_seen = new_generation;
    end

    left = left_run(r, leave_start, leave_end, leave_response);
    check = stream_check(r);

    // Beats sampled on offer from two edges after the response were put on the port after it
    if (left && leave_response >= 0) offered_after = leave_response + 1;

    // The stream checks have no fixed edge, so a non-first request whose interface leaves run after it was accepted
    // may see the leave there and end with status 7 instead of 8
    late_leave = check == 0 && !r.first && left && leave_start <= cpl_edge;
    if (late_leave && (status == 7 || status == 8)) begin
      late_leaves++;
      late_leave_status[status]++;
    end

    // For the same reason a first-of-stream request may open a stream whose owner leaves run after the acceptance
    if (check == 7 && r.first && left_by(streams[r.stream].owner, streams[r.stream].owner_epoch, cpl_edge)) begin
      check = 2;
      owner_leaves++;
      owner_leave_status[status]++;
    end

    if (status == 7) begin
      if (check == 0 && !late_leave) fail($sformatf("%s: status 7 but the stream checks pass", who));
      if (r.last_in_edge < 0 || r.last_in_edge >= cpl_edge)
        fail($sformatf("%s: status 7 record before its input was consumed", who));
      stream_reject(r);
      if (credit) stream_reject_credit++;
    end else begin
      if (check == 7 && !(left && status == 8))
        fail($sformatf("%s: status %0d but the stream checks reject it", who, status));
      took = !(check == 7 || (check == 2 && status == 8));
      if (!took) begin
        // Aborted before the stream was taken: no output expected
      end else begin
        if (r.first) stream_open(r);
        expected_beats(r, exp_data, exp_side, mismatch);
      end

      // A request both cancelled and aborted may report either status, so a cancelled request of an interface that
      // has left run is held to the abort rules with status 9 as well
      both = r.cancel_at >= 0 && left;
      if (status == 8 || (status == 9 && both)) begin
        int k = 0;
        bit zeroed = 0, ended = 0;
        bit cancel_end = r.cancel_at > 0 && exp_data.size() > 0;
        if (!left) fail($sformatf("%s: status 8 but its interface has not left run", who));

        // Add the zero beat of the cancel beat, which stays the last beat of a cancelled request
        if (cancel_end) begin
          exp_data.push_back('0);
          exp_side.push_back(cancel_side(r));
        end

        // Expect correct beats and then zero beats with the side they would have had. The output may also be all
        // zero or absent.
        while (out_data_q.size() > 0 && !ended && k < exp_data.size()) begin
          if (cancel_end && k == exp_data.size() - 1) begin
            if (out_data_q[0] !== '0 || out_side_q[0] !== exp_side[k])
              fail($sformatf("%s: aborted request gives %h side %h for its cancel beat, expected zero data side %h",
                             who, out_data_q[0], out_side_q[0], exp_side[k]));
            zeroed = 1;
            ended = 1;
          end else if (!zeroed && out_data_q[0] === exp_data[k] && out_side_q[0] === exp_side[k]) begin
            if (exp_side[k][1]) begin
              fail($sformatf("%s: status 8 after its whole output left", who));
              ended = 1;
            end
          end else if (out_data_q[0] === '0 && out_side_q[0][15:10] == r.iface[5:0]) begin
            zeroed = 1;
            abort_seen = 1;
            if (out_side_q[0] !== zeroed_side(exp_side[k]))
              fail($sformatf("%s: aborted beat %0d of %0d has side %h, expected %h", who, k, exp_data.size(),
                             out_side_q[0], zeroed_side(exp_side[k])));
            if (exp_side[k][1] || out_side_q[0][1]) ended = 1;
          end else if (k > 0 || zeroed) begin
            fail($sformatf("%s: aborted request gives beat %0d %h side %h, neither correct nor zero", who, k,
                           out_data_q[0], out_side_q[0]));
          end else break;
          if (out_data_q[0] !== '0 && out_offer_q[0] > offered_after) late_data++;
          beats_checked++;
          last_out = out_edge_q[0];
          k++;
          pop_out();
        end
        if (k > 0 && !ended)
          fail($sformatf("%s: aborted request's record came after %0d of its %0d output beats", who, k,
                         exp_data.size()));
        if (k == 0 && exp_data.size() > 0) abort_seen = 1;
        if (status == 8) abort_seen = 1;
        if (both && k == 0 && (r.last_in_edge < 0 || r.last_in_edge >= cpl_edge))
          fail($sformatf("%s: status %0d record of a cancelled request without output before its input was consumed", who,
                         status));

        if (abort_seen && credit) fail($sformatf("%s: aborted request returns a credit", who));
        // A last-of-stream request that passed the stream checks closes its stream however it ends
        if (streams[r.stream].open && streams[r.stream].owner == r.iface) begin
          if (r.last && took) streams[r.stream].open = 0;
          else streams[r.stream].broken = 1;
        end
      end else begin
        int want = 0;
        if (r.cancel_at >= 0) want = 9;
        else if (mismatch) want = 10;
        if (status != want) fail($sformatf("%s: status %0d, model expects %0d", who, status, want));
        if (r.cancel_at > 0) begin
          exp_data.push_back('0);
          exp_side.push_back(cancel_side(r));
        end
        if (out_data_q.size() < exp_data.size())
          fail($sformatf("%s: record came after %0d of %0d output beats", who, out_data_q.size(), exp_data.size()));
        foreach (exp_data[k]) begin
          if (out_data_q.size() == 0) break;
          if (out_data_q[0] !== exp_data[k] || out_side_q[0] !== exp_side[k])
            fail($sformatf("%s: beat %0d is %h side %h, expected %h side %h", who, k, out_data_q[0],
                           out_side_q[0], exp_data[k], exp_side[k]));
          if (out_data_q[0] !== '0 && out_offer_q[0] > offered_after) late_data++;
          beats_checked++;
          last_out = out_edge_q[0];
          pop_out();
        end
        if (exp_data.size() == 0 && (r.last_in_edge < 0 || r.last_in_edge >= cpl_edge))
          fail($sformatf("%s: record before its input was consumed", who));
        if (r.last) streams[r.stream].open = 0;
        else if (status == 9 || (left && status != 0 && status != 10)) streams[r.stream].broken = 1;
      end
    end

    depart(r, last_out, cpl_edge);

    // The beat on offer when the leave takes effect and at most one more keep their data. The leave takes effect
    // before its ring response, so at most one beat first offered after the response may carry data.
    if (late_data > 1)
      fail($sformatf("%s: %0d beats with data first offered after the ring response of the leave from run (edge %0d), at most 1 allowed",
                     who, late_data, leave_response));

    // A request that left the block before the leave-run write began cannot be aborted, even if its record waited
    if ((abort_seen || status == 8) && leave_start != NEVER && r.return_hi < leave_start)
      fail($sformatf("%s: status %0d with an abort though it left the block by edge %0d, before the leave-run write began at %0d",
                     who, status, r.return_hi, leave_start));

    // A request still in the block when its interface leaves run must end with status 8, 7 or, if cancelled, 9. One
    // with output may keep its own status if its last beats were among those that keep their data, as bounded above.
    if (abort_seen || (left && leave_end < r.return_lo)) r.aborted = 1;
    if (r.aborted && last_out < 0 && status != 7 && status != 8 && !(status == 9 && r.cancel_at >= 0))
      fail($sformatf("%s: status %0d though its interface left run by edge %0d and the request left at %0d", who,
                     status, leave_end, r.return_lo));

    // Credit bit set only when the tag came back before the interface left run
    if (!abort_seen) begin
      bit want_credit = !left || r.return_hi < leave_start;
      bit either = left && r.return_hi >= leave_start && r.return_lo <= leave_end;
      if (!either && credit != want_credit)
        fail($sformatf("%s: credit bit %0d, expected %0d (left at %0d..%0d, leave run at %0d..%0d)", who, credit,
                       want_credit, r.return_lo, r.return_hi, leave_start, leave_end));
    end
    ifaces[r.iface].charged_epoch.push_back(r.epoch_seen);
    ifaces[r.iface].charged_lo.push_back(abort_seen ? NEVER : r.return_lo);
    ifaces[r.iface].charged_hi.push_back(abort_seen ? NEVER : r.return_hi);

    // Data bytes of completed requests taken in during the throughput window
    if (status == 0 || status == 10) begin
      int aad_beats = (r.aad + 15) / 16;
      foreach (r.in_edges[k])
        if (k >= aad_beats && k < aad_beats + r.blocks && r.in_edges[k] >= window_start && r.in_edges[k] < window_end) begin
          int n = 16;
          if (r.last && k == aad_beats + r.blocks - 1) begin
            n = r.in_side[k][4:0];
            if (n == 0) n = 16;
          end
          window_bytes += n;
        end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Core clock engine: monitors, model hooks and drivers

  function automatic bit core_inputs_blocked();
    return (!rst_n && core_low_edges >= 3) || (rst_n && core_was_reset && core_after_rise <= 64);
  endfunction

  function automatic void flush_core();
    desc_q.delete();
    req_list.delete();
    in_q.delete();
    key_q.delete();
    out_data_q.delete();
    out_side_q.delete();
    out_edge_q.delete();
    out_offer_q.delete();
    out_offered = 0;
    cpl_q.delete();
    cpl_edge_q.delete();
    kat_out_data.delete();
    kat_out_side.delete();
    kat_cpl.delete();
    desc_cur = null;
    desc_iv_phase = 0;
    model_reset();
    foreach (shadow[i]) shadow[i] = null;
  endfunction

  function automatic void queue_payload(req_c r);
    if (r.planned && r.in_data.size() == 0) r.last_in_edge = edge_count;
    else in_q.push_back(r);
  endfunction

  function automatic void accept_header(req_c r);
    r.accept_edge = edge_count;
    r.iv_edge = edge_count;
    snapshot(r);
    req_list.push_back(r);
    if (!r.has_iv) queue_payload(r);
  endfunction

  function automatic void key_accepted(logic [135:0] word);
    int s = word[133:128];
    int command = word[135:134];
    if (command > 1) return;
    slots[s].busy = 1;
    slots[s].saw_low = 0;
    slots[s].command_edge = edge_count;
    slots[s].new_valid = (command == 0);
    slots[s].new_key = (command == 0) ? word[127:0] : '0;
  endfunction

  function automatic void key_progress();
    foreach (slots[s])
      if (slots[s].busy) begin
        if (!key_ready) slots[s].saw_low = 1;
        else if (slots[s].saw_low) begin
          slots[s].busy = 0;
          slots[s].ready_edge = edge_count;
          slots[s].ready_command_edge = slots[s].command_edge;
          slots[s].valid = slots[s].new_valid;
          slots[s].key = slots[s].new_key;
          slots[s].generation++;
        end
      end
  endfunction

  always @(posedge clk) begin : engine
    bit desc_fire, key_fire, in_fire, out_fire, cpl_fire;
    bit in_next;
    edge_count++;
    desc_fire = desc_valid && desc_ready;
    key_fire  = key_valid && key_ready;
    in_fire   = pay_in_valid && pay_in_ready;
    out_fire  = pay_out_valid && pay_out_ready;
    cpl_fire  = cpl_valid && cpl_ready;

    // Reset bookkeeping
    if (!rst_n) begin
      core_low_edges++;
      core_after_rise = 0;
      core_was_reset = 1;
    end else if (core_after_rise < 1000000) core_after_rise++;
    if (rst_n && core_after_rise == 1) core_low_edges = 0;
    if (!rst_n && core_low_edges == 2) core_in_effect = 1;
    if (rst_n && core_after_rise == 2) core_in_effect = 0;
    if (!rst_n && core_low_edges >= 3) core_reset_acted = 1;

    // Readies stay low for 64 edges after the rise and come up by edge 80
    if (!rst_n) begin
      desc_seen_high = 0;
      key_seen_high = 0;
    end else if (core_was_reset && core_after_rise <= 64) begin
      if (desc_ready || key_ready || pay_in_ready)
        fail_once("ready in sweep", $sformatf("ready high %0d edges after the reset rise (desc %0d key %0d pay_in %0d)",
                                              core_after_rise, desc_ready, key_ready, pay_in_ready));
    end else if (core_was_reset && core_after_rise <= 81) begin
      if (desc_ready && !desc_seen_high) desc_high_after = core_after_rise;
      if (key_ready && !key_seen_high) key_high_after = core_after_rise;
      if (desc_ready) desc_seen_high = 1;
      if (key_ready) key_seen_high = 1;
      if (core_after_rise == 81 && !(desc_seen_high && key_seen_high))
        fail_once("ready after sweep", $sformatf("desc_ready %0s, key_ready %0s high by edge 80 after the reset rise",
                                                 desc_seen_high ? "was" : "was not", key_seen_high ? "was" : "was not"));
    end

    if (core_inputs_blocked() && (desc_fire || key_fire || in_fire))
      fail_once("core reset", $sformatf("transfer accepted while the core is in reset (desc %0d key %0d pay_in %0d, %0d edges after the fall, %0d after the rise)",
                     desc_fire, key_fire, in_fire, rst_n ? 0 : core_low_edges, core_after_rise));
    if (!rst_n && core_low_edges >= 3 && (out_fire || cpl_fire))
      fail($sformatf("output transfer while the core is in reset (pay_out %0d cpl %0d, %0d edges after the fall)", out_fire,
                     cpl_fire, core_low_edges));
    if (!rst_n && core_low_edges == 3) flush_core();

    // Known-answer comparison
    if (kat_active && out_fire) begin
      if (kat_out_data.size() == 0) fail($sformatf("case: unexpected output beat %h", pay_out_data));
      else begin
        if (pay_out_data !== kat_out_data[0] || pay_out_side !== kat_out_side[0])
          fail($sformatf("case: output beat %h side %h, file expects %h side %h", pay_out_data, pay_out_side,
                         kat_out_data[0], kat_out_side[0]));
        void'(kat_out_data.pop_front());
        void'(kat_out_side.pop_front());
      end
    end
    if (kat_active && cpl_fire) begin
      if (kat_cpl.size() == 0) fail($sformatf("case: unexpected completion %h", cpl_data));
      else begin
        if (cpl_data !== kat_cpl[0]) fail($sformatf("case: completion %h, file expects %h", cpl_data, kat_cpl[0]));
        void'(kat_cpl.pop_front());
      end
    end

    if (core_reset_acted && !(!rst_n && core_low_edges >= 3)) begin
      key_progress();
      if (key_fire) begin
        key_accepted(key_data);
        void'(key_q.pop_front());
      end

      // With fewer than 8 descriptors held the port must take the descriptor
      if (desc_rate_check && desc_valid && !desc_ready && rst_n && core_after_rise > 80 && req_list.size() < 8) begin
        if (quota_write_open && quota_write_stalls < 2) quota_write_stalls++;
        else fail_once("desc rate", $sformatf("desc_ready low with only %0d descriptors held%0s", req_list.size(),
                                              quota_write_open ? " for a third cycle of a ring write" : ""));
      end

      if (desc_fire) begin
        if (desc_cur == null) fail("descriptor accepted with no descriptor offered");
        else if (!desc_iv_phase) begin
          accept_header(desc_cur);
          if (desc_cur.has_iv) desc_iv_phase = 1;
          else desc_cur = null;
        end else begin
          desc_cur.iv_edge = edge_count;
          queue_payload(desc_cur);
          desc_iv_phase = 0;
          desc_cur = null;
        end
      end

      if (in_fire) begin
        if (in_q.size() == 0) fail("payload beat accepted with none offered");
        else begin
          req_c r;
          r = in_q[0];
          r.in_edges.push_back(edge_count);
          r.in_sent++;
          if (r.in_sent == r.in_data.size() && r.planned) begin
            r.last_in_edge = edge_count;
            void'(in_q.pop_front());
          end
        end
      end

      // Check that a beat on offer keeps its data and side until it moves
      if (rst_n && out_offered &&
          (!pay_out_valid || pay_out_data !== out_offer_data || pay_out_side !== out_offer_side)) begin
        fail_once("pay_out handshake", $sformatf("pay_out beat offered at edge %0d changed before it moved: valid %0d, %h side %h, offered as %h side %h",
                                                 out_offer_edge, pay_out_valid, pay_out_data, pay_out_side,
                                                 out_offer_data, out_offer_side));
        out_offered = 0;
      end
      if (pay_out_valid && !out_offered) begin
        out_offered = 1;
        out_offer_edge = edge_count;
        out_offer_data = pay_out_data;
        out_offer_side = pay_out_side;
      end

      if (out_fire) begin
        last_out_edge = edge_count;
        if (rate_track) rate_out_edges.push_back(edge_count);
        out_data_q.push_back(pay_out_data);
        out_side_q.push_back(pay_out_side);
        out_edge_q.push_back(edge_count);
        out_offer_q.push_back(out_offer_edge);
        out_offered = 0;
      end
      if (cpl_fire) begin
        cpl_q.push_back(cpl_data);
        cpl_edge_q.push_back(edge_count);
      end

      while (cpl_q.size() > 0) begin
        if (req_list.size() == 0) begin
          fail($sformatf("completion record %h with no request outstanding", cpl_q[0]));
          void'(cpl_q.pop_front());
          void'(cpl_edge_q.pop_front());
        end else retire_one();
      end
    end

    // Descriptor driver
    if (desc_cur == null && desc_q.size() > 0) desc_cur = desc_q.pop_front();
    if (desc_cur != null) begin
      desc_valid <= 1'b1;
      desc_data <= desc_iv_phase ? desc_cur.iv_beat : desc_cur.header;
    end else begin
      desc_valid <= 1'b0;
      desc_data <= '0;
    end

    // Key driver
    key_valid <= (key_q.size() > 0);
    key_data <= (key_q.size() > 0) ? key_q[0] : '0;

    // Payload driver
    in_next = 0;
    if (in_q.size() > 0)
      if (in_q[0].in_sent < in_q[0].in_data.size())
        in_next = pay_in_valid && !in_fire ? 1'b1 : ($urandom_range(99) >= in_gap_pct);
    if (in_next) begin
      pay_in_valid <= 1'b1;
      pay_in_data <= in_q[0].in_data[in_q[0].in_sent];
      pay_in_side <= in_q[0].in_side[in_q[0].in_sent];
    end else begin
      pay_in_valid <= 1'b0;
      pay_in_data <= '0;
      pay_in_side <= '0;
    end

    if (out_fire && out_ready_mode == 3 && out_release > 0) out_release--;
    case (out_ready_mode)
      1: pay_out_ready <= 1'b0;
      2: pay_out_ready <= 1'b1;
      3: pay_out_ready <= (out_release > 0);
      default: pay_out_ready <= ($urandom_range(99) < out_ready_pct);
    endcase
    cpl_ready <= ($urandom_range(99) < cpl_ready_pct);
  end

  // ---------------------------------------------------------------------------
  // Register ring engine

  logic [7:0] ring_tx_q [$];
  logic [7:0] ring_rx_q [$];
  realtime    ring_in_times [$];
  realtime    ring_rx_times [$];
  realtime    ring_out_valid_time = -1;

  // Note the clock edge count when the response of the frame in flight is first offered
  longint     ring_response_edge = -1;
  always @(posedge ring_out_valid) if (ring_response_edge < 0) ring_response_edge = edge_count;

  always @(posedge ring_clk) begin : ring_engine
    bit in_fire, out_fire, blocked, ring_blocked;
    ring_edge_count++;
    in_fire = ring_in_valid && ring_in_ready;
    out_fire = ring_out_valid && ring_out_ready;

    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_after_rise = 0;
      ring_was_reset = 1;
    end else if (ring_after_rise < 1000000) ring_after_rise++;
    if (!ring_rst_n && ring_low_edges >= 3) ring_reset_acted = 1;
    if (core_in_effect) ring_edges_in_core_reset++;
    else ring_edges_in_core_reset = 0;

    // The ring reset acts on its second edge, the core reset reaches the ring side within 3 ring edges
    ring_blocked = (!ring_rst_n && ring_low_edges >= 3) || (ring_rst_n && ring_was_reset && ring_after_rise <= 2);
    blocked = ring_blocked || (core_in_effect && ring_edges_in_core_reset >= 4);
    if (core_in_effect && ring_edges_in_core_reset >= 4) ring_reset_low_checks++;
    if (blocked && ring_in_ready)
      fail_once("ring ready in reset", $sformatf("ring_in_ready high %0d ring edges into the core reset, %0d into the ring reset",
                                                 ring_edges_in_core_reset, ring_low_edges));
    if (blocked && in_fire)
      fail($sformatf("ring request byte accepted while a reset is active (%0d ring edges into the core reset, %0d into the ring reset)",
                     ring_edges_in_core_reset, ring_low_edges));
    // A frame caught by a core reset still gets its status 0x01, so only the ring reset stops responses
    if (ring_blocked && out_fire) fail("ring response byte sent while the ring is in reset");

    // ring_in_ready rises within 6 ring edges after both resets are released, unless a whole frame awaits its response
    if (!rst_n || !ring_rst_n) begin
      ring_rise_pending = 1;
      ring_seen_high = 0;
      ring_edges_since_release = 0;
    end else if (ring_rise_pending) begin
      ring_edges_since_release++;
      if (ring_in_ready && !ring_seen_high) ring_high_after = ring_edges_since_release;
      if (ring_in_ready) ring_seen_high = 1;
      if (ring_edges_since_release == 7) begin
        if (!ring_seen_high && !(ring_frame_open && ring_tx_q.size() == 0))
          fail_once("ring ready after reset", "ring_in_ready not high within 6 ring edges after both resets were released");
        ring_rise_pending = 0;
      end
    end
    if (ring_rst_n && ring_after_rise == 3) ring_low_edges = 0;

    // Collect ring traffic
    if (ring_reset_acted && in_fire) begin
      if (ring_tx_q.size() > 0) void'(ring_tx_q.pop_front());
      ring_in_times.push_back($realtime);
    end
    if (ring_reset_acted && out_fire) begin
      ring_rx_q.push_back(ring_out_data);
      ring_rx_times.push_back($realtime);
    end

    ring_in_valid <= (ring_tx_q.size() > 0);
    ring_in_data <= (ring_tx_q.size() > 0) ? ring_tx_q[0] : 8'h00;
    if (ring_reset_acted && ring_out_valid && ring_out_valid_time < 0) ring_out_valid_time = $realtime;
    ring_out_ready <= ($urandom_range(99) < ring_out_ready_pct);
  end

  function automatic bit state_write_allowed(int from, int to);
    if (from == to) return 1;
    case ({from[1:0], to[1:0]})
      4'b00_01, 4'b01_10, 4'b01_00, 4'b10_00, 4'b10_11, 4'b01_11, 4'b11_00: return 1;
      default: return 0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Test helpers

  function automatic block_t random_block();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Random reserved pay_in_side bits, which the block must ignore
  function automatic logic [15:0] reserved_side();
    logic [15:0] sd = '0;
    sd[15:6] = $urandom_range(1023);
    return sd;
  endfunction

  // Plan one request and its payload beats
  function automatic req_c make_request(int iface, int stream, int slot, bit decrypt, bit first, bit last, int aad,
                                        int blocks, int byte_count = 16, int cancel_at = -1, bit bad_tag = 0,
                                        int tag = -1);
    req_c r = new();
    int aad_beats = (aad + 15) / 16;
    logic [127:0] d;
    logic [15:0] sd;
    int n;
    r.id = next_id++;
    r.iface = iface;
    r.stream = stream;
    r.slot = slot;
    r.decrypt = decrypt;
    r.first = first;
    r.last = last;
    r.aad = aad;
    r.blocks = blocks;
    r.tag = (tag >= 0) ? tag : $urandom_range(255);
    r.has_iv = first;
    r.header = '0;
    r.header[5:0] = iface[5:0];
    r.header[13:6] = stream[7:0];
    r.header[19:14] = slot[5:0];
    r.header[20] = decrypt;
    r.header[21] = first;
    r.header[22] = last;
    r.header[30:23] = r.tag[7:0];
    r.header[42:31] = aad[11:0];
    r.header[52:43] = blocks[9:0];
    r.malformed = (aad != 0 && !first);
    r.iv_beat = {$urandom, $urandom, $urandom};
    if (first || shadow[stream] == null) begin
      shadow[stream] = new();
      shadow[stream].start(bench_key[slot], r.iv_beat);
    end
    for (int k = 0; k < aad_beats; k++) begin
      d = random_block();
      n = (k == aad_beats - 1) ? aad - 16 * k : 16;
      shadow[stream].add_aad(d, n);
      sd = reserved_side();
      sd[4:0] = $urandom_range(31);
      r.in_data.push_back(d);
      r.in_side.push_back(sd);
    end
    for (int k = 0; k < blocks; k++) begin
      d = random_block();
      sd = reserved_side();
      sd[4:0] = $urandom_range(31);
      n = 16;
      if (last && k == blocks - 1) begin
        n = byte_count;
        sd[4:0] = (n == 16 && $urandom_range(1)) ? 5'd0 : 5'(n);
      end
      void'(shadow[stream].crypt(d, n, decrypt));
      r.in_data.push_back(d);
      r.in_side.push_back(sd);
    end
    if (last && decrypt) begin
      sd = reserved_side();
      sd[4:0] = $urandom_range(31);
      d = shadow[stream].tag();
      if (bad_tag) d ^= 128'h1 << $urandom_range(127);
      r.in_data.push_back(d);
      r.in_side.push_back(sd);
    end
    if (cancel_at >= 0 && cancel_at < r.in_data.size()) begin
      while (r.in_data.size() > cancel_at) begin
        void'(r.in_data.pop_back());
        void'(r.in_side.pop_back());
      end
      sd = reserved_side();
      sd[5] = 1'b1;
      sd[4:0] = $urandom_range(16);
      r.in_data.push_back(random_block());
      r.in_side.push_back(sd);
      r.cancel_at = cancel_at;
    end
    return r;
  endfunction

  task automatic send(req_c r, int want_status = -1);
    r.want_status = want_status;
    gen_outstanding[r.iface]++;
    desc_q.push_back(r);
  endtask

  // Traffic generator state per interface
  int tr_stream [64];
  int tr_left [64];
  bit tr_decrypt [64];
  int tr_next_stream [64];
  int tr_limit [64];
  int tr_slot [64];
  int tr_blocks [64][$];
  bit traffic_cancels = 0;

  function automatic void traffic_reset();
    foreach (tr_left[i]) begin
      tr_left[i] = 0;
      tr_next_stream[i] = 0;
      tr_blocks[i].delete();
    end
  endfunction

  // Next request of an interface's current stream; each interface owns streams 4i to 4i+3
  function automatic req_c traffic_request(int iface);
    int blocks, aad, byte_count, cancel_at;
    bit first = 0, last;
    if (tr_left[iface] == 0) begin
      int total, parts, choice;
      tr_stream[iface] = 4 * iface + tr_next_stream[iface];
      tr_next_stream[iface] = (tr_next_stream[iface] + 1) % 4;
      tr_decrypt[iface] = $urandom_range(1);
      choice = $urandom_range(9);
      total = (choice < 3) ? 16 : (choice < 6) ? $urandom_range(1, 4) : $urandom_range(1, 24);
      parts = $urandom_range(1, (total < 3) ? total : 3);
      tr_blocks[iface].delete();
      for (int p = 0; p < parts; p++) begin
        int share = (p == parts - 1) ? total : $urandom_range(1, total - (parts - 1 - p));
        tr_blocks[iface].push_back(share);
        total -= share;
      end
      tr_left[iface] = parts;
      first = 1;
    end
    blocks = tr_blocks[iface].pop_front();
    tr_left[iface]--;
    last = (tr_left[iface] == 0);
    aad = first ? (($urandom_range(3) == 0) ? 0 : $urandom_range(1, 48)) : 0;
    byte_count = $urandom_range(1, 16);
    cancel_at = (traffic_cancels && $urandom_range(99) == 0) ? $urandom_range(blocks) : -1;
    if (cancel_at >= 0) tr_left[iface] = 0;
    return make_request(iface, tr_stream[iface], tr_slot[iface], tr_decrypt[iface], first, last, aad, blocks,
                        byte_count, cancel_at, ($urandom_range(19) == 0));
  endfunction

  bit traffic_on = 0;
  int traffic_ifaces [$];

  // Offer descriptors on every cycle while traffic is on
  initial begin : traffic_source
    forever begin
      @(negedge clk);
      if (traffic_on && rst_n && desc_q.size() < 2) begin
        int pick [$];
        pick.delete();
        foreach (traffic_ifaces[k])
          if (gen_outstanding[traffic_ifaces[k]] < tr_limit[traffic_ifaces[k]]) pick.push_back(traffic_ifaces[k]);
        if (pick.size() > 0) send(traffic_request(pick[$urandom_range(pick.size() - 1)]));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tests

  function automatic void progress(string what);
    $display("test %s: %s (edge %0d, %0d completions, %0d beats checked)", test_name, what, edge_count,
             retired_count, beats_checked);
  endfunction

  // Ready edges seen while STATUS is polled through BIST and the sweep
  bit bist_track = 0;
  realtime bist_any_high [$], bist_key_high [$];
  always @(posedge clk)
    if (bist_track) begin
      if ((desc_ready || key_ready || pay_in_ready) && bist_any_high.size() < 4000) bist_any_high.push_back($realtime);
      if (key_ready && bist_key_high.size() < 4000) bist_key_high.push_back($realtime);
    end

  // BIST poll window: readies must stay low while BIST runs
  bit bist_window = 0;
  int bist_ready_edges = 0;
  always @(posedge clk) if (bist_window && (desc_ready || key_ready || pay_in_ready)) bist_ready_edges++;

  // ---------------------------------------------------------------------------
  // Known-answer cases

  logic [255:0] case_records [0:4095];

  // Timed steps live in a class because a module task is inlined into every caller, which makes the main
  // process take many minutes to compile. A class task is compiled once.
  class bench_tasks;

    // Ring frames

    // Offer one frame on the ring
    static task automatic ring_start(input logic [7:0] command, input logic [7:0] address, input logic [31:0] data);
      @(negedge ring_clk);
      if (ring_rx_q.size() > 0) begin
        fail($sformatf("%0d unexpected ring response bytes", ring_rx_q.size()));
        ring_rx_q.delete();
      end
      ring_in_times.delete();
      ring_rx_times.delete();
      ring_out_valid_time = -1;
      ring_response_edge = -1;
      ring_frame_open = 1;
      ring_tx_q.push_back(command);
      ring_tx_q.push_back(address);
      if (command[0]) for (int i = 0; i < 4; i++) ring_tx_q.push_back(data[8 * i +: 8]);
    endtask

    // Collect the response of the frame in flight
    static task automatic ring_collect(input logic [7:0] command, output logic [7:0] status, output logic [31:0] read_data,
                                input int limit = 3000);
      int need = command[0] ? 1 : 5;
      int waited = 0;
      while (ring_rx_q.size() < need && waited < limit) begin
        @(negedge ring_clk);
        waited++;
      end
      status = 8'hff;
      read_data = '0;
      ring_frame_open = 0;
      if (ring_rx_q.size() < need) begin
        fail($sformatf("ring frame with command %h gets no response", command));
        ring_tx_q.delete();
        return;
      end
      status = ring_rx_q.pop_front();
      if (need == 5) for (int i = 0; i < 4; i++) read_data[8 * i +: 8] = ring_rx_q.pop_front();
    endtask

    static task automatic ring_frame(input logic [7:0] command, input logic [7:0] address, input logic [31:0] data,
                              output logic [7:0] status, output logic [31:0] read_data);
      ring_start(command, address, data);
      ring_collect(command, status, read_data);
    endtask

    static task automatic reg_read(input logic [7:0] address, output logic [31:0] value, input int want_status = 0);
      logic [7:0] status;
      ring_frame(8'h00, address, '0, status, value);
      if (want_status >= 0 && status != want_status)
        fail($sformatf("read of register %h gives status %h, expected %h", address, status, want_status));
    endtask

    // Write a register and keep the model in step; want_status -1 accepts either done or refused
    static task automatic reg_write(input logic [7:0] address, input logic [31:0] value, input int want_status = -2,
                             output logic [7:0] status);
      logic [31:0] unused;
      int i = address[5:0];
      bit is_state = (address >= 8'h40 && address < 8'h80);
      bit is_quota = (address >= 8'h80 && address < 8'hc0);
      bit is_tags = (address >= 8'hc0);
      if (want_status == -2) begin
        want_status = 0;
        if (is_state) begin
          if (!state_write_allowed(ifaces[i].state, value[1:0])) want_status = 1;
          else if (ifaces[i].state == 1 && value[1:0] == 2) want_status = -1;
        end
        if ((is_quota || is_tags) && ifaces[i].state == 2) want_status = 1;
        if (address == 8'h00 || address == 8'h01 || address == 8'h10 || address == 8'h11 || address == 8'h13)
          want_status = 1;
      end
      if (is_state) begin
        ifaces[i].pending = 1;
        ifaces[i].pending_state = value[1:0];
        ifaces[i].pending_edge = edge_count;
      end
      quota_write_open = is_state || is_quota || is_tags;
      quota_write_stalls = 0;
      ring_frame(8'h01, address, value, status, unused);
      quota_write_open = 0;
      if (want_status >= 0 && status != want_status)
        fail($sformatf("write of %h to register %h gives status %h, expected %h", value, address, status, want_status));
      if (is_state) begin
        ifaces[i].pending = 0;
        if (status == 0) begin
          int from = ifaces[i].state;
          int to = value[1:0];
          if (from == 0 && to == 1) ifaces[i].slot = value[13:8];
          if (from == 2 && to != 2) begin
            ifaces[i].leave_epoch.push_back(ifaces[i].epoch);
            ifaces[i].leave_start.push_back(ifaces[i].pending_edge);
            ifaces[i].leave_end.push_back(edge_count);
            ifaces[i].leave_response.push_back(ring_response_edge);
            ifaces[i].epoch++;
          end
          ifaces[i].state = to;
        end
      end
      if (status == 0 && is_quota) begin
        ifaces[i].rate = value[7:0];
        ifaces[i].burst = value[23:8];
        ifaces[i].quota_version++;
      end
      if (status == 0 && is_tags) ifaces[i].tag_limit = value[7:0];
    endtask

    static task automatic wr(input logic [7:0] address, input logic [31:0] value, input int want_status = -2);
      logic [7:0] status;
      reg_write(address, value, want_status, status);
    endtask

    // Test steps

    static task automatic cycles(int n);
      repeat (n) @(negedge clk);
    endtask

    static task automatic load_key(int slot, block_t key, int command = 0, int limit = 20000);
      int waited = 0;
      @(negedge clk);
      key_q.push_back({command[1:0], slot[5:0], key});
      if (command == 0) bench_key[slot] = key;
      while ((key_q.size() > 0 || slots[slot].busy) && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= limit) fail($sformatf("key command to slot %0d does not complete in %0d edges", slot, limit));
      while (!key_ready && waited < limit) begin
        @(negedge clk);
        waited++;
      end
    endtask

    static task automatic configure(int iface, int slot, int rate, int burst, int tag_limit);
      if (ifaces[iface].state != 0) wr(8'h40 + iface, 32'h0, 0);
      wr(8'h80 + iface, {8'h00, burst[15:0], rate[7:0]}, 0);
      wr(8'hc0 + iface, tag_limit, 0);
      wr(8'h40 + iface, 32'h1 | (slot << 8), 0);
      wr(8'h40 + iface, 32'h2, 0);
    endtask

    // Wait until every queued descriptor is accepted
    static task automatic wait_sent(int limit = 20000);
      int waited = 0;
      while ((desc_q.size() > 0 || desc_cur != null) && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= limit) fail("descriptors not accepted in time");
    endtask

    // Wait until every request has its completion
    static task automatic drain(int limit = 40000);
      int waited = 0;
      while ((desc_q.size() > 0 || desc_cur != null || req_list.size() > 0 || in_q.size() > 0) && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= limit)
        fail($sformatf("traffic does not drain: %0d requests without completion, %0d awaiting payload",
                       req_list.size(), in_q.size()));
      cycles(20);
      if (out_data_q.size() > 0) fail($sformatf("%0d output beats belong to no request", out_data_q.size()));
      out_data_q.delete();
      out_side_q.delete();
      out_edge_q.delete();
      out_offer_q.delete();
    endtask

    static task automatic wait_done(req_c r, int limit = 20000);
      int waited = 0;
      while (!r.done && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (!r.done) fail($sformatf("request %0d gets no completion", r.id));
    endtask

    // Core reset held for exactly the minimum number of edges
    static task automatic core_reset_pulse(int edges = 16);
      @(negedge clk);
      rst_n = 1'b0;
      rst_fall_time = $realtime;
      desc_rate_check = 0;
      repeat (edges) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      rst_rise_time = $realtime;
    endtask

    static task automatic ring_reset_pulse(int edges = 4);
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      ring_tx_q.delete();
      ring_frame_open = 0;
      repeat (edges) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
    endtask

    // Both resets asserted at the same instant, each released after its own minimum
    static task automatic both_reset_pulse();
      @(negedge clk);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      rst_fall_time = $realtime;
      desc_rate_check = 0;
      ring_tx_q.delete();
      ring_frame_open = 0;
      fork
        begin
          repeat (16) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
          rst_rise_time = $realtime;
        end
        begin
          repeat (4) @(posedge ring_clk);
          @(negedge ring_clk);
          ring_rst_n = 1'b1;
        end
        begin
          repeat (3) @(posedge ring_clk);
          @(negedge ring_clk);
          ring_rx_q.delete();
        end
      join
    endtask

    static task automatic wait_key_ready(int limit = 5000);
      int waited = 0;
      while (!key_ready && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (!key_ready) fail("key_ready does not rise");
    endtask

    static task automatic power_on();
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      repeat (20) @(posedge clk);
      @(negedge clk);
      ring_rst_n = 1'b1;
      rst_n = 1'b1;
      wait_key_ready();
      cycles(5);
    endtask

    // Load keys and configure a set of interfaces, interface i on slot i
    static task automatic traffic_setup(int count, int tag_limit = 3, int rate = 64, int burst = 512);
      traffic_ifaces.delete();
      traffic_reset();
      for (int i = 0; i < count; i++) begin
        load_key(i, random_block());
        configure(i, i, rate, burst, tag_limit);
        tr_limit[i] = tag_limit;
        tr_slot[i] = i;
        traffic_ifaces.push_back(i);
      end
    endtask

    // Tests

    static task automatic test_workload();
      real gbps;
      // Measure over 120,000 cycles by default. Shorter windows move the figure by more than 0.5 Gb/s with the seed.
      longint window = 120000;
      void'($value$plusargs("window=%d", window));
      if (window < 1) begin
        fail($sformatf("window of %0d cycles", window));
        return;
      end
      traffic_cancels = 0;
      for (int i = 0; i < 64; i++) begin
        bit slow = (i >= 60);
        load_key(i, random_block());
        configure(i, i, slow ? 2 : 64, slow ? 8 : 1024, 2);
        tr_limit[i] = 2;
        tr_slot[i] = i;
        traffic_ifaces.push_back(i);
      end
      progress("64 interfaces configured and in run");
      desc_rate_check = 1;
      out_ready_pct = 90;
      traffic_on = 1;
      cycles(1000);
      window_start = edge_count + 1;
      window_end = window_start + window;
      window_bytes = 0;
      cycles(int'(window));
      progress($sformatf("throughput window of %0d cycles closed", window));
      cycles(1000);
      traffic_on = 0;
      drain();
      progress($sformatf("%0d data bytes of completed requests taken in over the %0d-cycle window", window_bytes, window));
      gbps = real'(window_bytes) * 8.0 / (real'(window) * period_ns);
      $display("FIGURE payload_gbps %0.2f", gbps);
      progress($sformatf("statuses: done %0d, bandwidth %0d, mismatch %0d", stat_count[0], stat_count[5], stat_count[10]));
      if (stat_count[0] < 100) fail("workload completed fewer than 100 requests");
    endtask

    // Five runs of 40 whole-stream requests, one per interface, timed from the first input beat to the last output beat
    static task automatic test_pace();
      int blocks [5] = '{1, 2, 3, 2, 3};
      int cancel_at [5] = '{-1, -1, -1, 1, 2};
      int limit [5] = '{223, 279, 359, 274, 354};
      traffic_setup(40, 8, 255, 4000);
      progress("interfaces 0 to 39 in run on slots 0 to 39");
      desc_rate_check = 1;
      out_ready_mode = 2;
      cpl_ready_pct = 100;
      in_gap_pct = 0;
      stream_rate();

      foreach (blocks[run]) begin
        req_c batch [$];
        longint first_in = NEVER;
        longint count;
        int unfinished = 0;
        string shape;
        drain();
        last_out_edge = -1;

        // Queue all 40 so that the descriptor port sees them back to back
        @(negedge clk);
        for (int i = 0; i < 40; i++) begin
          batch.push_back(make_request(i, 4 * i, i, 0, 1, 1, 0, blocks[run], 16, cancel_at[run]));
          send(batch[i], (cancel_at[run] >= 0) ? 9 : 0);
        end
        drain(5000);

        // Measure at the ports
        foreach (batch[i]) begin
          if (!batch[i].done || batch[i].in_edges.size() == 0) unfinished++;
          else if (batch[i].in_edges[0] < first_in) first_in = batch[i].in_edges[0];
        end
        shape = (blocks[run] == 1) ? "1 data block" : $sformatf("%0d data blocks", blocks[run]);
        if (cancel_at[run] < 0) shape = {shape, ", no cancel"};
        else shape = {shape, $sformatf(", cancel on input beat %0d", cancel_at[run] + 1)};
        if (unfinished > 0 || last_out_edge < 0) begin
          fail($sformatf("pace run %0d (%s): %0d of 40 requests did not complete", run + 1, shape, unfinished));
          continue;
        end
        count = last_out_edge - first_in;
        progress($sformatf("pace run %0d (%s): %0d cycles from edge %0d to %0d, limit %0d", run + 1, shape, count,
                           first_in, last_out_edge, limit[run]));
        if (count > limit[run])
          fail($sformatf("pace run %0d (%s) takes %0d cycles, limit %0d", run + 1, shape, count, limit[run]));
      end

      out_ready_mode = 0;
      cpl_ready_pct = 95;
    endtask

    // One stream of 1023 data blocks with every port free. A stream moves one block every 32 / STAGES cycles, so
    // from the 100th to the 900th data beat the input accepts and the output beats must each span 800 periods,
    // within 1% (8 cycles at 32 stages, 16 at 16), which leaves room for a stray bubble but not for a slower rate.
    static task automatic stream_rate();
      req_c r;
      int period = 32 / stages;
      longint in_span, out_span, expected = 800 * period;
      longint tolerance = (expected + 99) / 100;
      drain();
      rate_out_edges.delete();
      rate_track = 1;
      r = make_request(0, 1, 0, 0, 1, 1, 0, 1023);
      send(r, 0);
      wait_done(r, 40000);
      rate_track = 0;
      if (!r.done || r.in_edges.size() < 900 || rate_out_edges.size() < 900) begin
        fail($sformatf("stream rate: 1023-block request gives %0d input and %0d output beats", r.in_edges.size(),
                       rate_out_edges.size()));
        return;
      end
      in_span = r.in_edges[899] - r.in_edges[99];
      out_span = rate_out_edges[899] - rate_out_edges[99];
      progress($sformatf("stream rate at %0d stages: data beats 100 to 900 accepted over %0d cycles (%0.3f a beat), output over %0d (%0.3f a beat), expected %0d +- %0d",
                         stages, in_span, real'(in_span) / 800.0, out_span, real'(out_span) / 800.0, expected,
                         tolerance));
      if (in_span < expected - tolerance || in_span > expected + tolerance)
        fail($sformatf("stream rate: pay_in takes 800 data beats in %0d cycles (one per %0.3f), expected one per %0d at %0d stages",
                       in_span, real'(in_span) / 800.0, period, stages));
      if (out_span < expected - tolerance || out_span > expected + tolerance)
        fail($sformatf("stream rate: pay_out gives 800 data beats in %0d cycles (one per %0.3f), expected one per %0d at %0d stages",
                       out_span, real'(out_span) / 800.0, period, stages));
      drain();
    endtask

    // Admit exactly the tag limit while no tag can return
    static task automatic exact_tag_limit(int iface, int slot, int limit, int stream);
      out_ready_mode = 1;
      for (int k = 0; k < limit; k++) send(make_request(iface, stream + k, slot, 0, 1, 1, 0, 1), 0);
      send(make_request(iface, stream + limit, slot, 0, 1, 1, 0, 1), 4);
      wait_sent();
      cycles(40);
      send(make_request(iface, stream + limit + 1, slot, 0, 1, 1, 0, 1), 4);
      wait_sent();
      cycles(10);
      out_ready_mode = 0;
      drain();
      send(make_request(iface, stream + limit + 2, slot, 0, 1, 1, 0, 1), 0);
      drain();
      progress($sformatf("interface %0d admits exactly its tag limit of %0d, then one more after its tags return",
                         iface, limit));
    endtask

    // Read IF_STATE of every interface and compare with the model
    static task automatic check_if_table(string when, bit epoch_zero);
      logic [31:0] value;
      int wrong = 0;
      for (int i = 0; i < 64; i++) begin
        reg_read(8'h40 + i, value);
        if (value[1:0] != ifaces[i].state || value[13:8] != ifaces[i].slot || value[16] ||
            (epoch_zero && value[31:24] != 0)) begin
          wrong++;
          if (wrong <= 4)
            fail($sformatf("IF_STATE of interface %0d reads %h %s, expected state %0d, slot %0d, not draining%0s", i,
                           value, when, ifaces[i].state, ifaces[i].slot, epoch_zero ? ", epoch 0" : ""));
        end
      end
      progress($sformatf("IF_STATE of all 64 interfaces read %s, %0d wrong", when, wrong));
    endtask

    // Offer a descriptor so that its header is accepted at the given edge
    static task automatic send_at(req_c r, longint target, int want_status);
      while (edge_count < target - 2) @(negedge clk);
      if (desc_q.size() > 0 || edge_count > target - 2)
        fail($sformatf("descriptor for edge %0d cannot be offered in time (now edge %0d)", target, edge_count));
      send(r, want_status);
    endtask

    // Send one-block descriptors at chosen gaps and check them against the bucket arithmetic. Each is a non-first
    // request on a stream that is never opened, so it has no IV beat, and passing admission shows as status 7.
    static task automatic bucket_boundary(int iface, int slot, int stream, int rate, int burst, int gaps [$],
                                   inout int near_pass, inout int near_reject);
      longint cap = longint'(burst) * 256;
      longint level = cap;
      longint target, previous;
      longint planned [$];
      req_c sent [$];
      int passes = 0, rejects = 0;
      cycles(4);
      target = edge_count + 4;
      previous = target;
      foreach (gaps[k]) begin
        bit pass;
        target += gaps[k];
        level += (target - previous) * longint'(rate);
        if (level > cap) level = cap;
        previous = target;
        pass = (level >= 256);
        if (pass && level < 256 + rate) near_pass++;
        if (!pass && level >= 256 - rate) near_reject++;
        if (pass) begin
          level -= 256;
          passes++;
        end else rejects++;
        sent.push_back(make_request(iface, stream, slot, 0, 0, 0, 0, 1));
        planned.push_back(target);
        send_at(sent[k], target, pass ? 7 : 5);
      end
      drain();
      foreach (sent[k])
        if (sent[k].accept_edge != planned[k])
          fail($sformatf("request %0d accepted at edge %0d, offered for edge %0d", sent[k].id, sent[k].accept_edge,
                         planned[k]));
      progress($sformatf("bucket at rate %0d, burst %0d: %0d descriptors admitted and %0d refused as planned", rate,
                         burst, passes, rejects));
    endtask

    static task automatic test_quota();
      req_c r [$];
      req_c b;
      int returns_during;
      load_key(1, random_block());
      load_key(2, random_block());
      load_key(3, random_block());
      configure(1, 1, 0, 40, 8);
      configure(2, 2, 255, 4000, 4);
      configure(3, 3, 255, 4000, 2);
      desc_rate_check = 1;

      // Back-to-back descriptors of one stream while another interface's tags return
      for (int k = 0; k < 4; k++) send(make_request(2, 40 + k, 2, k[0], 1, 1, 0, 3), 0);
      wait_sent();
      cycles(6);
      r.push_back(make_request(1, 10, 1, 0, 1, 0, 20, 2));
      r.push_back(make_request(1, 10, 1, 0, 0, 0, 0, 3));
      r.push_back(make_request(1, 10, 1, 0, 0, 0, 0, 1));
      r.push_back(make_request(1, 10, 1, 0, 0, 1, 0, 2, 9));
      foreach (r[k]) send(r[k], 0);
      drain();
      for (int k = 1; k < 4; k++)
        if (r[k].accept_edge != r[k - 1].iv_edge + 1)
          fail($sformatf("back-to-back descriptor %0d accepted at edge %0d, previous at %0d", k, r[k].accept_edge,
                         r[k - 1].iv_edge));
      returns_during = 0;
      progress("back-to-back descriptors of one stream accepted on consecutive edges");

      // Quota reject in mid-stream: bucket 40 blocks at rate 0, 10 used
      r.delete();
      r.push_back(make_request(1, 11, 1, 0, 1, 0, 0, 2));
      r.push_back(make_request(1, 11, 1, 0, 0, 0, 0, 29));
      r.push_back(make_request(1, 11, 1, 0, 0, 0, 0, 2));
      r.push_back(make_request(1, 11, 1, 0, 0, 1, 0, 1));
      r.push_back(make_request(1, 11, 1, 0, 1, 0, 0, 1));
      r.push_back(make_request(1, 11, 1, 0, 0, 0, 0, 1));
      send(r[0], 0); send(r[1], 5); send(r[2], 7); send(r[3], 7);
      send(make_request(2, 11, 2, 0, 1, 1, 0, 1), 7);
      send(r[4], 0); send(r[5], 0);
      drain();
      progress("bandwidth reject in mid-stream breaks the stream, a rejected last-of-stream leaves it open");

      // Slot invalid while a key command waits for a held request
      out_ready_mode = 1;
      b = make_request(2, 44, 2, 0, 1, 1, 0, 4);
      send(b, 0);
      wait_sent();
      cycles(20);
      key_q.push_back({2'd0, 6'd1, random_block()});
      while (!slots[1].busy || edge_count < slots[1].command_edge + 6) @(negedge clk);
      send(make_request(1, 11, 1, 0, 0, 0, 0, 1), 3);
      wait_sent();
      cycles(10);
      out_ready_mode = 0;
      while (slots[1].busy) @(negedge clk);
      bench_key[1] = slots[1].key;
      wait_key_ready();
      send(make_request(1, 11, 1, 0, 0, 0, 0, 1), 7);
      send(make_request(1, 11, 1, 0, 0, 1, 0, 1), 7);
      send(make_request(1, 11, 1, 0, 1, 0, 0, 1), 0);
      send(make_request(1, 11, 1, 0, 0, 0, 0, 1), 0);
      drain();

      // Key reload in mid-stream
      load_key(1, random_block());
      send(make_request(1, 11, 1, 0, 0, 0, 0, 1), 7);
      send(make_request(1, 11, 1, 0, 0, 0, 0, 1), 7);
      send(make_request(1, 11, 1, 1, 1, 1, 16, 2, 7), 0);
      drain();
      progress("key reload in mid-stream rejects the stream until a new first-of-stream");

      // Load a key while requests of its slot are held. Later descriptors are refused until key_ready rises, and
      // the held requests finish under the old key.
      begin
        req_c held [$];
        req_c late [$];
        block_t new_key = random_block();
        int waited = 0, refused = 0;
        configure(1, 1, 255, 4000, 8);
        out_ready_mode = 1;
        held.push_back(make_request(1, 12, 1, 0, 1, 0, 16, 2));
        held.push_back(make_request(1, 12, 1, 0, 0, 1, 0, 2, 7));
        held.push_back(make_request(1, 13, 1, 1, 1, 1, 0, 3));
        foreach (held[k]) send(held[k], 0);
        wait_sent();
        cycles(20);
        key_q.push_back({2'd0, 6'd1, new_key});
        while (!slots[1].busy && waited < 200) begin
          @(negedge clk);
          waited++;
        end
        if (!slots[1].busy) fail("key word for slot 1 not accepted");
        for (int k = 0; k < 4; k++) begin
          late.push_back(make_request(1, 160 + k, 1, 0, 1, 1, 0, 0));
          send_at(late[k], slots[1].command_edge + 4 + 2 * k, 3);
        end
        wait_sent();
        cycles(30);
        if (!slots[1].busy) fail("key load of slot 1 finished while requests of the slot were held");
        out_ready_mode = 0;
        waited = 0;
        while (slots[1].busy && waited < 400) begin
          req_c r = make_request(1, 164 + waited % 60, 1, 0, 1, 1, 0, 0);
          late.push_back(r);
          send(r);
          wait_sent();
          cycles(3);
          waited++;
        end
        drain();
        foreach (late[k])
          // The specification leaves the outcome free for the 4 edges before key_ready is high again
          if (late[k].accept_edge < slots[1].ready_edge - 4) begin
            refused++;
            if (late[k].status != 3)
              fail($sformatf("request %0d accepted at edge %0d, key word at %0d, key_ready back at %0d: status %0d, expected 3",
                             late[k].id, late[k].accept_edge, slots[1].command_edge, slots[1].ready_edge, late[k].status));
          end
        if (refused < 5) fail($sformatf("only %0d descriptors seen while the key load waited", refused));
        bench_key[1] = new_key;
        progress($sformatf("key load waited for 3 held requests of its slot, %0d descriptors refused with status 3 until key_ready rose",
                           refused));
      end

      // Interleaved streams, encrypt then decrypt
      for (int pass = 0; pass < 2; pass++) begin
        send(make_request(2, 5, 2, pass[0], 1, 0, 24, 4), 0);
        send(make_request(2, 6, 2, pass[0], 1, 1, 0, 4, 11), 0);
        send(make_request(2, 5, 2, pass[0], 0, 1, 0, 4, 3), 0);
        drain();
      end
      progress("interleaved streams 5, 6, 5 checked against the model");

      // Check that a credit counts only for its own interface
      configure(10, 2, 255, 4000, 1);
      configure(11, 2, 255, 4000, 1);
      for (int pass = 0; pass < 2; pass++) begin
        int quick = pass ? 11 : 10;
        int slow = pass ? 10 : 11;
        int base = 120 + 8 * pass;
        int waited = 0;
        req_c first_out;
        out_ready_mode = 1;
        first_out = make_request(quick, base, 2, 0, 1, 1, 0, 0);
        send(first_out, 0);
        send(make_request(slow, base + 1, 2, 0, 1, 1, 0, 6), 0);
        wait_sent();
        cycles(30);

        // Release the output for the tag beat of the first request only
        out_ready_mode = 2;
        while (out_data_q.size() == 0 && !first_out.done && waited < 500) begin
          @(negedge clk);
          waited++;
        end
        out_ready_mode = 1;
        if (waited >= 500) fail("tag beat of the first request never left");
        cycles(6);
        for (int k = 0; k < 3; k++) begin
          send(make_request(slow, base + 2 + k, 2, 0, 1, 1, 0, 1), 4);
          send(make_request(quick, base + 5 + k, 2, 0, 1, 1, 0, 1), (k == 0) ? 0 : 4);
        end
        wait_sent();
        cycles(20);
        out_ready_mode = 0;
        drain();
      end
      progress("a credit of interface 10 or 11 never counts for the other");

      // Release one tag beat for a single edge and offer the next descriptor 1, 2 or 3 edges after it. With a tag
      // limit of 1 the descriptor passes only if the returned tag counts.
      configure(15, 2, 255, 4000, 1);
      for (int gap = 1; gap <= 3; gap++) begin
        req_c held = make_request(15, 170 + gap, 2, 0, 1, 1, 0, 0);
        req_c next = make_request(15, 175 + gap, 2, 0, 1, 1, 0, 0);
        longint release_edge;
        int waited = 0;
        out_ready_mode = 1;
        send(held, 0);
        wait_sent();
        while (!pay_out_valid && waited < 2000) begin
          @(negedge clk);
          waited++;
        end
        if (!pay_out_valid) fail("tag beat of interface 15 never offered");
        out_ready_mode = 2;
        @(negedge clk);
        out_ready_mode = 1;
        release_edge = edge_count + 1;
        send_at(next, release_edge + gap, 0);
        wait_sent();
        cycles(10);
        out_ready_mode = 0;
        drain();
        if (held.return_hi != release_edge)
          fail($sformatf("tag beat released for edge %0d left at %0d", release_edge, held.return_hi));
      end
      progress("a tag returned 1, 2 or 3 edges before a descriptor counts for it");

      // Hold eight or more finished requests behind cpl_ready
      begin
        int retired_before = retired_count;
        int held;
        configure(12, 2, 255, 4000, 16);
        cpl_ready_pct = 0;
        cycles(2);
        for (int k = 0; k < 12; k++)
          if (k % 3 == 2) send(make_request(12, 140 + k, 3, 0, 1, 1, 0, 1), 2);
          else send(make_request(12, 140 + k, 2, k[0], 1, 1, 8 * (k % 3), 1 + k % 4), 0);
        cycles(800);
        held = req_list.size();
        if (held < 8 || !cpl_valid || retired_count != retired_before)
          fail($sformatf("with cpl_ready low: %0d descriptors held, cpl_valid %0d, %0d records taken", held, cpl_valid,
                         retired_count - retired_before));
        cpl_ready_pct = 95;
        drain();
        if (retired_count - retired_before != 12) fail($sformatf("%0d records for 12 descriptors", retired_count - retired_before));
        progress($sformatf("%0d finished requests waited on the completion port, records checked in order", held));
      end

      // Refill the bucket to the admission boundary
      begin
        int gaps_fast [$] = '{1, 1, 1, 29, 1, 31, 1, 32, 31, 1, 30, 2, 64, 1, 1};
        int gaps_slow [$] = '{1, 1, 84, 1, 85, 85, 2, 170, 1, 1, 85};
        configure(13, 2, 8, 2, 32);
        configure(14, 2, 3, 1, 32);
        bucket_boundary(13, 2, 150, 8, 2, gaps_fast, bucket_near_pass, bucket_near_reject);
        bucket_boundary(14, 2, 151, 3, 1, gaps_slow, bucket_near_pass, bucket_near_reject);
      end

      // Credit bound: interface 3 at its tag limit under a descriptor on every cycle. Each request is a whole
      // stream, so a tag-quota reject breaks nothing and every admitted request returns its tag with its output.
      // Half of them carry no data and leave only their tag beat, which keeps the descriptor port busy.
      out_ready_pct = 70;
      for (int k = 0; k < 600; k++) begin
        @(negedge clk);
        if (desc_q.size() < 2) send(make_request(3, 50 + k % 8, 3, 0, 1, 1, 0, k % 2));
      end
      drain();
      progress($sformatf("credits with output: %0d tag-quota rejects checked, %0d credits reused within 4 edges",
                         credit_bound_checks, credit_reuse_seen));

      // Credits without output, from non-first requests on a stream never opened (status 7)
      begin
        int rejects = credit_bound_checks;
        for (int k = 0; k < 300; k++) begin
          @(negedge clk);
          if (desc_q.size() < 2) send(make_request(3, 70, 3, 0, 0, 0, 0, 1));
        end
        drain();
        progress($sformatf("credits without output: %0d tag-quota rejects checked", credit_bound_checks - rejects));
      end
      out_ready_pct = 90;
      progress($sformatf("credit bound: %0d tag-quota rejects checked, %0d credits reused within 4 edges",
                         credit_bound_checks, credit_reuse_seen));
      if (credit_bound_checks == 0 || credit_reuse_seen == 0) fail("credit bound not exercised");
      if (stream_reject_credit == 0) fail("no stream-check reject returned a credit");

      // Idle across edge 2^17 and repeat, so the refill spans a carry into the upper time-stamp bits
      begin
        int gaps_fast [$] = '{1, 1, 1, 29, 1, 31, 1, 32, 31, 1, 30, 2, 64, 1, 1};
        int gaps_slow [$] = '{1, 1, 84, 1, 85, 85, 2, 170, 1, 1, 85};
        while (edge_count < 131072 + 100) cycles(1000);
        progress("idle past edge 2^17");
        bucket_boundary(13, 2, 150, 8, 2, gaps_fast, bucket_near_pass, bucket_near_reject);
        bucket_boundary(14, 2, 151, 3, 1, gaps_slow, bucket_near_pass, bucket_near_reject);
      end
      progress($sformatf("bucket boundary: %0d descriptors admitted within one edge of refill, %0d refused one edge short",
                         bucket_near_pass, bucket_near_reject));
      if (bucket_near_pass < 8 || bucket_near_reject < 8) fail("bucket boundary not reached often enough");
      progress($sformatf("%0d descriptors checked", retired_count));
    endtask

    // Take interface 9 out of run around the output of a lone one-block request, with a request of interface 8 right
    // behind it and two more after it. The leave-run write always starts at the same ring edge and the request is
    // sent one edge later in each trial, so the write lands from a few edges after its tag beat to before its data
    // beat. The write's response comes some edges after it takes effect, so the sweep starts slack edges further out
    // and stops after four trials in a row aborted before the data beat.
    static task automatic abort_output_sweep();
      int slack = 20;
      req_c victim;
      logic [127:0] beat_data [$];
      logic [15:0] beat_side [$];
      longint beat_edge [$];
      longint fork_edge, send_edge = -1, write_edges = -1;
      int data_after = 0, tag_after = 0, ring_wait = 0, low = 0, planned = 0;
      int trials = 0, early = 0, between = 0, late = 0, early_run = 0;
      configure(9, 9, 255, 4000, 16);
      out_ready_mode = 2;
      in_gap_pct = 0;

      // Step 0 times the request alone, step 1 times the write alone, later steps sweep
      for (int step = 0; step < 2 + planned && early_run < 4; step++) begin
        bit leave, request;
        int offset;
        leave = (step != 0);
        request = (step != 1);
        offset = (step < 2) ? 0 : low + step - 2;

        // Return the interface to run, then let the pipeline empty
        if (ifaces[9].state != 2) begin
          wr(8'h49, 32'h1 | (9 << 8), 0);
          wr(8'h49, 32'h2, 0);
        end
        cycles(16);

        victim = make_request(9, 96, 9, 0, 1, 1, 0, 1, 1 + step % 16);
        beat_data.delete();
        beat_side.delete();
        beat_edge.delete();
        @(negedge ring_clk);
        @(negedge clk);
        fork_edge = edge_count;
        fork
          if (leave) begin
            repeat (ring_wait) @(negedge ring_clk);
            wr(8'h49, 32'h0, 0);
            write_edges = edge_count - fork_edge;
          end
          if (request) begin
            cycles(offset);
            send_edge = edge_count;
            send(victim, leave ? -1 : 0);
            send(make_request(8, 97, 8, 0, 1, 1, 0, 1, 16), 0);
          end
          // Note the victim's beats one cycle ahead, while they wait on the port
          if (request) begin
            int waited = 0;
            while (!victim.done && waited < 4000) begin
              @(negedge clk);
              waited++;
              if (pay_out_valid && pay_out_ready && pay_out_side[15:10] == 6'd9) begin
                beat_data.push_back(pay_out_data);
                beat_side.push_back(pay_out_side);
                beat_edge.push_back(edge_count + 1);
              end
            end
          end
        join

        // Follow with more requests of interface 8
        if (request) begin
          send(make_request(8, 98, 8, 1, 1, 1, 16, 2, 7), 0);
          send(make_request(8, 99, 8, 0, 1, 1, 0, 3, 16), 0);
        end
        drain();

        // Time the request and the write
        if (step == 0) begin
          if (victim.status != 0 || beat_edge.size() != 2) begin
            fail($sformatf("lone request of interface 9 gives status %0d and %0d beats, expected 0 and 2", victim.status,
                           beat_edge.size()));
            break;
          end
          data_after = beat_edge[0] - send_edge;
          tag_after = beat_edge[1] - send_edge;
          ring_wait = (tag_after + slack + 11) / 4;
        end else if (step == 1) begin
          low = write_edges - slack - tag_after - 4;
          if (low < 0) low = 0;
          planned = write_edges - data_after + 4 - low + 1;
        end else begin
          trials++;
          if (victim.status == 0) begin
            late++;
            early_run = 0;
          end else if (beat_edge.size() == 2 && beat_data[0] !== '0 && beat_data[1] === '0) begin
            between++;
            early_run = 0;
            // Check every side bit of the zeroed tag beat: interface, last, tag, 16 bytes and abort
            if (beat_side[1] !== 16'h2686)
              fail($sformatf("aborted tag beat of interface 9 has side %h, expected 2686", beat_side[1]));
          end else begin
            early++;
            early_run++;
          end
        end
      end

      out_ready_mode = 0;
      progress($sformatf("leave-run write at %0d points around a lone request's data beat (%0d edges after sending) and tag beat (%0d): %0d aborted between the two, %0d before the data beat, %0d after the tag beat",
                         trials, data_after, tag_after, between, early, late));
      if (between == 0) fail("no leave-run write landed between the data beat and the tag beat");
      if (early == 0 || late == 0) fail("leave-run sweep does not span the request's output");
    endtask

    static task automatic test_abort();
      req_c ra [$];
      req_c rb;
      logic [31:0] value;
      int epoch;
      load_key(4, random_block());
      load_key(5, random_block());
      configure(4, 4, 255, 4000, 8);
      configure(5, 5, 255, 4000, 1);
      desc_rate_check = 1;

      // Cancel beats
      send(make_request(4, 20, 4, 0, 1, 0, 0, 3, 16, 2), 9);
      send(make_request(4, 20, 4, 0, 0, 1, 0, 2), 7);
      send(make_request(4, 21, 4, 1, 1, 1, 16, 2, 16, 0), 9);
      drain();
      progress("cancel beats checked");

      // Another interface naming a stream it does not own
      send(make_request(4, 22, 4, 0, 1, 0, 20, 2), 0);
      wait_sent();
      rb = make_request(5, 22, 5, 0, 1, 1, 0, 1);
      send(rb, 7);
      wait_done(rb);
      rb = make_request(5, 22, 5, 0, 0, 1, 0, 1);
      send(rb, 7);
      wait_done(rb);
      send(make_request(5, 30, 5, 0, 1, 1, 0, 1), 0);
      send(make_request(4, 22, 4, 0, 0, 1, 0, 2, 13), 0);
      drain();
      send(make_request(5, 22, 5, 1, 1, 1, 16, 1), 0);
      drain();
      progress("foreign descriptors leave the stream intact, a closed stream opens for another interface");

      // Owner's first-of-stream refused at admission breaks its open stream
      send(make_request(4, 26, 4, 0, 1, 0, 0, 1), 0);
      send(make_request(4, 26, 5, 0, 1, 0, 0, 1), 2);
      send(make_request(4, 26, 4, 0, 0, 0, 0, 1), 7);
      send(make_request(4, 26, 4, 0, 1, 1, 0, 1), 0);
      drain();

      // Owner leaves run and comes back with nothing in flight, so its open stream is refused
      send(make_request(5, 32, 5, 0, 1, 0, 0, 2), 0);
      drain();
      configure(5, 5, 255, 4000, 1);
      send(make_request(5, 32, 5, 0, 0, 1, 0, 1), 7);
      drain();
      progress("refused first-of-stream and a run epoch change both break the owner's stream");

      // Leave run with requests held and pay_out_ready low
      out_ready_mode = 1;
      ra.push_back(make_request(4, 23, 4, 0, 1, 0, 0, 4));
      ra.push_back(make_request(4, 23, 4, 0, 0, 0, 0, 4));
      ra.push_back(make_request(4, 24, 4, 1, 1, 1, 16, 2));
      send(ra[0], 8);
      send(ra[1], -1);
      send(ra[2], 8);
      send(make_request(5, 31, 5, 0, 1, 1, 0, 3), 0);
      wait_sent();
      cycles(200);
      reg_read(8'h44, value);
      epoch = value[31:24];
      if (value[1:0] != 2) fail($sformatf("IF_STATE reads %h before leaving run", value));
      wr(8'h44, 32'h0, 0);
      reg_read(8'h44, value);
      if (value[1:0] != 0 || !value[16] || value[31:24] != 8'(epoch + 1))
        fail($sformatf("IF_STATE reads %h after leaving run, expected unlocked, draining, epoch %0d", value, epoch + 1));
      send(make_request(4, 25, 4, 0, 1, 1, 0, 1), 1);
      wr(8'h44, 32'h2, 1);
      wr(8'h44, 32'h1 | (4 << 8), 0);
      wr(8'h44, 32'h2, 1);
      wr(8'h84, {8'h0, 16'd4000, 8'd255}, 0);
      cycles(20);
      out_ready_mode = 0;
      drain();
      reg_read(8'h44, value);
      if (value[16]) fail($sformatf("IF_STATE reads %h after the block drained", value));
      wr(8'h44, 32'h2, 0);
      progress("aborted requests checked, run refused while draining");

      // Full tag quota after re-entering run
      out_ready_mode = 1;
      for (int k = 0; k < 8; k++) send(make_request(4, 100 + k, 4, 0, 1, 1, 0, 1), 0);
      send(make_request(4, 108, 4, 0, 1, 1, 0, 1), 4);
      wait_sent();
      cycles(50);
      out_ready_mode = 0;
      drain();
      send(make_request(4, 23, 4, 0, 0, 1, 0, 1), 7);
      drain();
      progress("full tag quota used after re-entering run");

      // Leave run with credits returned and tags still out, then use exactly a new limit
      out_ready_mode = 2;
      for (int k = 0; k < 5; k++) send(make_request(4, 110 + k, 4, 0, 1, 1, 0, 1), 0);
      drain();
      out_ready_mode = 1;
      for (int k = 0; k < 3; k++) send(make_request(4, 115 + k, 4, 0, 1, 1, 0, 2));
      wait_sent();
      cycles(30);
      wr(8'h44, 32'h0, 0);
      out_ready_mode = 0;
      drain();
      wr(8'hc4, 32'd3, 0);
      wr(8'h44, 32'h1 | (4 << 8), 0);
      wr(8'h44, 32'h2, 0);
      exact_tag_limit(4, 4, 3, 118);
      wr(8'hc4, 32'd8, 1);

      // Cancel beat in place of the expected tag
      send(make_request(4, 21, 4, 1, 1, 1, 0, 2, 5, 2), 9);
      drain();

      load_key(8, random_block());
      configure(8, 8, 255, 4000, 32);
      cancel_shapes();
      load_key(9, random_block());
      abort_sweep();

      // The overlap run repeats only the leave-run sweep, since these two sweeps give the same points in both runs
      if (!$test$plusargs("abort_overlap")) begin
        cancel_abort_sweep();
        late_leave_sweep();
        held_output_sweep();
        record_wait_sweep();
        reject_cancel_sweep();
      end
      empty_pipeline(8, 8, 9);
      progress($sformatf("%0d descriptors checked", retired_count));
      abort_output_sweep();
    endtask

    // Poll STATUS until BIST and the sweep after it have ended. A poll that sees BIST running was sampled after its
    // address byte, so every ready is low up to that byte, and key_ready stays low for the 64-cycle sweep after it.
    // Both key_ready limits give up 16 edges to a status bit that reaches the ring side through a synchronizer.
    static task automatic bist_sweep_polls();
      realtime first_poll = -1, last_bist = -1, last_sweep = -1, previous = -1, poll_time, widest = 0, key_limit;
      int sweep_polls = 0, status_polls = 0, bist_polls = 0, overlap_polls = 0;
      logic [31:0] state, last_state = '0;
      bist_any_high.delete();
      bist_key_high.delete();
      bist_track = 1;
      do begin
        reg_read(8'h01, state);
        poll_time = (ring_in_times.size() > 1) ? ring_in_times[1] : $realtime;
        if (first_poll < 0) first_poll = poll_time;
        if (previous >= 0 && poll_time - previous > widest) widest = poll_time - previous;
        previous = poll_time;
        if (state[1]) begin
          last_bist = poll_time;
          bist_polls++;
        end
        if (state[0]) begin
          last_sweep = poll_time;
          sweep_polls++;
        end
        // A poll at the hand-over may see both bits, so only a later poll with BIST still running counts
        if (last_state[1:0] == 2'b11 && state[1]) overlap_polls++;
        last_state = state;
        status_polls++;
      end while (state[1:0] != 0 && status_polls < 4000);
      bist_track = 0;
      if (state[1:0] != 0) fail($sformatf("STATUS reads %h after %0d polls", state, status_polls));
      if (last_bist < 0) fail("STATUS never showed BIST running");
      if (overlap_polls > 0) fail($sformatf("STATUS showed the sweep running during BIST on %0d polls", overlap_polls));
      key_limit = last_bist + 48.0 * period_ns;
      if (last_sweep - 16.0 * period_ns > key_limit) key_limit = last_sweep - 16.0 * period_ns;
      foreach (bist_any_high[k])
        if (bist_any_high[k] >= first_poll && bist_any_high[k] <= last_bist) begin
          fail($sformatf("a ready is high at %0t, BIST still running at %0t", bist_any_high[k], last_bist));
          break;
        end
      begin
        int early = 0;
        realtime first_early = -1;
        foreach (bist_key_high[k])
          if (bist_key_high[k] >= first_poll && bist_key_high[k] <= key_limit) begin
            if (first_early < 0) first_early = bist_key_high[k];
            early++;
          end
        if (early > 0)
          fail($sformatf("key_ready high on %0d edges from %0t, before the sweep after BIST could end (last BIST poll %0t, last sweep poll %0t)",
                         early, first_early, last_bist, last_sweep));
      end
      if (sweep_polls == 0 && widest < 56.0 * period_ns)
        fail($sformatf("STATUS never showed the sweep running, polls at most %0.0f edges apart", widest / period_ns));
      progress($sformatf("STATUS polled %0d times, BIST seen running %0d times and the sweep %0d times, polls up to %0.0f edges apart",
                         status_polls, bist_polls, sweep_polls, widest / period_ns));
    endtask

    static task automatic test_bist();
      int probe [$] = '{0, 1, 2, 4, 8, 16, 32, 33, 62, 63};
      logic [31:0] value;
      logic [7:0] status;
      int generation, polls;
      load_key(6, random_block());
      load_key(7, random_block());
      configure(6, 6, 255, 4000, 8);
      for (int k = 0; k < 3; k++) send(make_request(6, 60 + k, 6, k[0], 1, 1, 16, 2), 0);
      drain();

      // Registers
      reg_read(8'h00, value);
      if (value != ID_VALUE) fail($sformatf("ID reads %h", value));
      wr(8'h00, 32'h1234, 1);
      reg_read(8'h30, value, 2);
      wr(8'h30, 32'h1, 2);
      reg_read(8'h86, value);
      if (value != 0) fail($sformatf("IF_QUOTA reads %h, write-only registers read zero", value));
      wr(8'h86, 32'h100, 1);
      reg_read(8'h01, value);
      if (!value[4]) fail($sformatf("STATUS reads %h with an interface in run", value));

      // Key generations start at 0 and step once per load
      wr(8'h12, 9, 0);
      reg_read(8'h13, value);
      if (value[7:0] != 0) fail($sformatf("generation of slot 9 is %0d, never loaded since reset", value[7:0]));
      wr(8'h12, 6, 0);
      reg_read(8'h13, value);
      if (value[7:0] != 8'(slots[6].generation))
        fail($sformatf("generation of slot 6 is %0d after %0d loads", value[7:0], slots[6].generation));

      // Leave non-zero settings on locked interfaces for the sweep to clear
      wr(8'h80 + 33, {8'h00, 16'd3, 8'd17}, 0);
      wr(8'hc0 + 33, 32'd5, 0);
      wr(8'h40 + 33, 32'h1 | (7 << 8), 0);
      wr(8'h80 + 63, {8'h00, 16'd9, 8'd200}, 0);
      wr(8'hc0 + 63, 32'd12, 0);
      wr(8'h40 + 63, 32'h1 | (6 << 8), 0);

      // Lock every other idle interface on a slot other than 0, which BIST must clear
      for (int i = 0; i < 64; i++)
        if (ifaces[i].state == 0) wr(8'h40 + i, 32'h1 | ((63 - i % 63) << 8), 0);

      // Start refused while an interface is in run
      wr(8'h02, 32'h8000_03ff, 1);
      wr(8'h46, 32'h0, 0);
      drain();
      reg_read(8'h01, value);
      if (!value[3] || value[4]) fail($sformatf("STATUS reads %h with the block idle and no interface in run", value));

      // BIST on all ten macros
      desc_rate_check = 0;
      reg_write(8'h02, 32'h8000_03ff, 0, status);
      if (status == 0) model_bist();
      bist_ready_edges = 0;
      bist_window = 1;
      ring_start(8'h00, 8'h02, '0);
      bist_window = 0;
      ring_collect(8'h00, status, value);
      if (value[17] && bist_ready_edges > 0)
        fail($sformatf("desc, key or payload ready high on %0d edges while BIST runs", bist_ready_edges));
      if (!value[17]) progress("BIST finished before the first poll, ready check not applied");
      bist_sweep_polls();
      polls = 0;
      while (!value[16] && polls < 2000) begin
        reg_read(8'h02, value);
        polls++;
      end
      if (!value[16]) fail("BIST does not finish");
      if (value[9:0] != 0 || value[17]) fail($sformatf("BIST reads %h at the end", value));
      progress($sformatf("BIST done after %0d polls, fail bits %h", polls, value[9:0]));
      wait_key_ready();
      cycles(10);
      reg_read(8'h10, value);
      if (value != 0) fail($sformatf("SLOT_VALID0 reads %h after BIST", value));
      reg_read(8'h11, value);
      if (value != 0) fail($sformatf("SLOT_VALID1 reads %h after BIST", value));
      reg_read(8'h46, value);
      if (value[1:0] != 0 || value[13:8] != 0) fail($sformatf("IF_STATE reads %h after BIST", value));

      // Check the swept register files: unlocked on slot 0, no tag limit, no rate and no burst
      check_if_table("after BIST", 0);
      load_key(0, random_block());
      foreach (probe[k]) begin
        int i = probe[k];
        send(make_request(i, 180 + k, 0, 0, 1, 1, 0, 1), 1);
        drain();
        wr(8'h40 + i, 32'h1, 0);
        wr(8'h40 + i, 32'h2, 0);
        send(make_request(i, 180 + k, 0, 0, 1, 1, 0, 1), 4);
        drain();
        wr(8'h40 + i, 32'h0, 0);
        wr(8'hc0 + i, 32'h1, 0);
        wr(8'h40 + i, 32'h1, 0);
        wr(8'h40 + i, 32'h2, 0);
        send(make_request(i, 180 + k, 0, 0, 1, 1, 0, 1), 5);
        send(make_request(i, 180 + k, 0, 0, 1, 1, 0, 0), 0);
        drain();
        wr(8'h40 + i, 32'h0, 0);
      end
      progress($sformatf("%0d interfaces refuse with status 1, then 4 in run, then 5 with a tag limit but no quota",
                         probe.size()));

      // Slots stay invalid until loaded again
      configure(6, 6, 255, 4000, 8);
      desc_rate_check = 1;
      send(make_request(6, 60, 6, 0, 1, 1, 0, 2), 3);
      drain();
      wr(8'h12, 6, 0);
      reg_read(8'h13, value);
      generation = value[7:0];
      if (generation != slots[6].generation)
        fail($sformatf("generation of slot 6 is %0d after BIST, was %0d before", generation, slots[6].generation));
      load_key(6, random_block());
      reg_read(8'h13, value);
      if (value[7:0] != 8'(generation + 1)) fail($sformatf("key generation %0d after load, was %0d", value[7:0], generation));
      reg_read(8'h10, value);
      if (!value[6]) fail($sformatf("SLOT_VALID0 reads %h after loading slot 6", value));
      for (int k = 0; k < 6; k++) send(make_request(6, 60 + (k % 4), 6, k[0], 1, 1, 8 * k, 1 + k, 1 + 2 * k), 0);
      drain();
      progress("traffic after BIST and key reload");

      // Run streams and a slot on every address bit
      load_key(63, random_block());
      configure(63, 63, 255, 4000, 64);
      for (int b = 0; b < 8; b++)
        for (int side = 0; side < 2; side++) begin
          int stream = side ? (255 - (1 << b)) : (1 << b);
          send(make_request(63, stream, 63, side[0] ^ b[0], 1, 0, 5 + 3 * b, 2), 0);
          send(make_request(63, stream, 63, side[0] ^ b[0], 0, 1, 0, 1 + b % 3, 1 + b), 0);
        end
      drain();
      progress("32 requests on 16 streams spread over every stream address bit");

      // Erase and reserved commands
      load_key(6, '0, 1);
      send(make_request(6, 61, 6, 0, 1, 1, 0, 1), 3);
      drain();
      reg_read(8'h13, value);
      if (value[7:0] != 8'(generation + 2)) fail($sformatf("key generation %0d after erase", value[7:0]));
      load_key(7, random_block());
      load_key(7, random_block(), 2);
      cycles(50);
      reg_read(8'h10, value);
      if (value[6] || !value[7]) fail($sformatf("SLOT_VALID0 reads %h after erase of 6 and reserved command on 7", value));

      // Repeat BIST twice at other phases against the polls
      wr(8'h46, 32'h0, 0);
      wr(8'h7f, 32'h0, 0);
      drain();
      for (int pass = 0; pass < 2; pass++) begin
        cycles(1 + $urandom_range(60));
        desc_rate_check = 0;
        reg_write(8'h02, 32'h8000_03ff, 0, status);
        if (status == 0) model_bist();
        bist_sweep_polls();
        reg_read(8'h02, value);
        if (!value[16] || value[17] || value[9:0] != 0) fail($sformatf("BIST reads %h at the end", value));
        wait_key_ready();
      end

      // Run BIST on one macro at a time, each over contents that traffic left behind
      for (int macro = 0; macro < 10; macro++) begin
        int slot = 16 + 5 * macro;
        load_key(slot, random_block());
        configure(slot, slot, 255, 4000, 8);
        for (int k = 0; k < 3; k++) send(make_request(slot, 16 + macro + 32 * k, slot, k[0], 1, 1, 16 * k, 1 + k), 0);
        drain();
        wr(8'h40 + slot, 32'h0, 0);
        desc_rate_check = 0;
        reg_write(8'h02, 32'h8000_0000 | (1 << macro), 0, status);
        if (status == 0) model_bist();
        bist_sweep_polls();
        reg_read(8'h02, value);
        if (!value[16] || value[17] || value[9:0] != 0)
          fail($sformatf("BIST of macro %0d alone reads %h at the end", macro, value));
        wait_key_ready();
      end
      progress("BIST passed on each of the 10 macros alone");
      check_if_table("after the last BIST", 0);
      progress($sformatf("%0d descriptors checked", retired_count));
    endtask

    // Cancel beats on AAD-only, last-of-stream and expected-tag beats of interface 8, each followed at once by a whole
    // request on another stream, then the cancelled streams opened again
    static task automatic cancel_shapes();
      for (int pass = 0; pass < 2; pass++) begin
        out_ready_mode = pass ? 0 : 2;
        in_gap_pct = pass ? 30 : 0;
        send(make_request(8, 200, 8, 0, 1, 1, 40, 0, 16, 1), 9);
        send(make_request(8, 210, 8, 0, 1, 1, 16, 2, 11), 0);
        send(make_request(8, 201, 8, 0, 1, 1, 40, 0, 16, 0), 9);
        send(make_request(8, 211, 8, 1, 1, 1, 16, 2, 3), 0);
        send(make_request(8, 202, 8, 0, 1, 0, 20, 0, 16, 1), 9);
        send(make_request(8, 212, 8, 0, 1, 1, 0, 1, 16), 0);
        send(make_request(8, 203, 8, 0, 1, 0, 16, 1), 0);
        send(make_request(8, 203, 8, 0, 0, 1, 0, 3, 7, 2), 9);
        send(make_request(8, 213, 8, 1, 1, 1, 32, 1, 5), 0);
        send(make_request(8, 204, 8, 0, 1, 0, 0, 2), 0);
        send(make_request(8, 204, 8, 0, 0, 1, 0, 2, 16, 0), 9);
        send(make_request(8, 214, 8, 0, 1, 1, 0, 0), 0);
        send(make_request(8, 205, 8, 0, 1, 1, 16, 2, 9, 2), 9);
        send(make_request(8, 215, 8, 0, 1, 1, 16, 1, 2), 0);
        send(make_request(8, 206, 8, 1, 1, 1, 32, 0, 16, 2), 9);
        send(make_request(8, 216, 8, 1, 1, 1, 0, 2, 13), 0);
        send(make_request(8, 207, 8, 1, 1, 1, 0, 1, 16, 1), 9);
        send(make_request(8, 217, 8, 0, 1, 1, 8, 0), 0);
        send(make_request(8, 208, 8, 0, 1, 1, 0, 1, 16, 0), 9);
        send(make_request(8, 218, 8, 1, 1, 1, 0, 1, 4), 0);
        drain();
        for (int k = 0; k < 9; k++) send(make_request(8, 200 + k, 8, k[0], 1, 1, 8 * (k % 3), k % 3, 1 + k), 0);
        drain();
      end
      out_ready_mode = 0;
      in_gap_pct = 0;
      progress("cancels on AAD-only, last-of-stream and tag beats, each followed by a checked request");
    endtask

    // Take interface 9 out of run at one point around one of its requests, with requests of interface 8 right
    // behind it. A negative offset starts the ring write after the victim is sent. The victim's payload or output
    // is held in some passes, so that it is aborted before any output.
    static task automatic abort_point(int hold, int offset, int shape);
      req_c victim;
      configure(9, 9, 255, 4000, 16);
      case (shape)
        0: victim = make_request(9, 90, 9, 0, 1, 1, 0, 0);
        1: victim = make_request(9, 90, 9, 0, 1, 1, 16, 6, 7);
        2: victim = make_request(9, 90, 9, 1, 1, 1, 0, 3, 5);
        default: victim = make_request(9, 90, 9, 0, 1, 0, 16, 3);
      endcase
      in_gap_pct = (hold == 1) ? 100 : 0;
      out_ready_mode = (hold == 2) ? 1 : 2;
      fork
        begin
          if (offset < 0) cycles(-offset);
          wr(8'h49, 32'h0, 0);
        end
        begin
          if (offset > 0) cycles(offset);
          send(victim);
          send(make_request(8, 91 + shape, 8, shape[0], 1, 0, 30, 7, 9), 0);
          send(make_request(8, 95, 8, 0, 1, 1, 0, 0), 0);
        end
      join
      in_gap_pct = 0;
      out_ready_mode = 0;
      drain();
      if (victim.status == 8) sweep_aborts++;
    endtask

    // Sweep the leave-run write in single edges across the admission and keystream issue of the victim while its
    // payload or its output is held, so that it is aborted before any output. With +abort_overlap the ports also
    // run freely and the write also starts after the victim, so that the leave meets its output beats.
    static task automatic abort_sweep();
      bit overlap = $test$plusargs("abort_overlap");
      for (int hold = 1; hold < 3; hold++)
        for (int offset = 0; offset <= 44; offset++) abort_point(hold, offset, offset % 4);
      if (overlap)
        for (int offset = -40; offset <= 44; offset++)
          for (int shape = 0; shape < 4; shape++) abort_point(0, offset, shape);
      progress($sformatf("interface 9 left run at %0d points around its request, %0d of them aborted it",
                         overlap ? 430 : 90, sweep_aborts));
      if (sweep_aborts < 40) fail($sformatf("only %0d requests aborted by the sweep", sweep_aborts));
    endtask

    // Take interface 9 out of run once a given number of output beats of its cancelled request have left, with the
    // rest of its output held. With hold_input the payload also stops after those beats, so the cancel beat comes
    // in after the leave. A request of interface 8 follows on the same ports. The request is still in the block when
    // the ring response arrives, so it is both cancelled and aborted and may end with status 8 or 9.
    static task automatic cancel_abort_point(int shape, int released, bit hold_input);
      req_c victim;
      int waited = 0;
      configure(9, 9, 255, 4000, 16);
      case (shape)
        0: victim = make_request(9, 96, 9, 0, 1, 1, 16, 6, 7, 4);
        1: victim = make_request(9, 96, 9, 1, 1, 1, 0, 3, 5, 3);
        2: victim = make_request(9, 96, 9, 0, 1, 0, 32, 4, 16, 2);
        default: victim = make_request(9, 96, 9, 0, 1, 1, 0, 2, 16, 1);
      endcase
      out_release = released;
      out_ready_mode = 3;
      in_gap_pct = (hold_input && released == 0) ? 100 : 0;
      send(victim);
      send(make_request(8, 97, 8, shape[0], 1, 1, 16, 2, 9), 0);

      // Stop the payload once the released beats have gone in
      while (hold_input && victim.in_sent < released && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      if (hold_input) in_gap_pct = 100;
      while (out_data_q.size() < released && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      if (out_data_q.size() < released)
        fail($sformatf("only %0d of %0d output beats of request %0d left before the leave", out_data_q.size(), released,
                       victim.id));
      cycles(4);
      wr(8'h49, 32'h0, 0);
      in_gap_pct = 0;
      out_ready_mode = 2;
      drain();
      out_ready_mode = 0;
      if (victim.aborted) cancel_abort_status[victim.status]++;
    endtask

    // Abort cancelled requests of four shapes after 0 to all of their output beats before the cancel
    static task automatic cancel_abort_sweep();
      int cancel_at [4] = '{4, 3, 2, 1};
      int points = 0, aborted = 0;
      for (int hold_input = 0; hold_input < 2; hold_input++)
        foreach (cancel_at[shape])
          for (int released = 0; released <= cancel_at[shape]; released++)
            cancel_abort_point(shape, released, hold_input[0]);

      // Count after the loop, because Verilator lost a local counter across the timed calls inside it
      foreach (cancel_at[shape]) points += 2 * (cancel_at[shape] + 1);
      foreach (cancel_abort_status[status]) aborted += cancel_abort_status[status];
      progress($sformatf("%0d of %0d cancelled requests were also aborted: %0d ended with status 8, %0d with 9, %0d with another status",
                         aborted, points, cancel_abort_status[8], cancel_abort_status[9],
                         aborted - cancel_abort_status[8] - cancel_abort_status[9]));
      if (aborted < 20) fail($sformatf("only %0d cancelled requests were also aborted", aborted));
    endtask

    // Open a stream of interface 9 and let its first request finish, then send the next request of the stream with
    // its payload or output held, and take the interface out of run at a given offset. A negative offset starts
    // the ring write after the request is sent.
    static task automatic late_leave_point(int hold, int offset, bit foreign);
      req_c later;
      configure(9, 9, 255, 4000, 16);
      send(make_request(9, 98, 9, hold[0], 1, 0, 16, 2), 0);
      drain();
      if (foreign) later = make_request(8, 98, 8, hold[0], 1, 1, 0, 3, 11);
      else later = make_request(9, 98, 9, hold[0], 0, 1, 0, 3, 11);
      in_gap_pct = (hold == 1) ? 100 : 0;
      out_ready_mode = (hold == 2) ? 1 : 2;
      fork
        begin
          if (offset < 0) cycles(-offset);
          wr(8'h49, 32'h0, 0);
        end
        begin
          if (offset > 0) cycles(offset);
          send(later);
          send(make_request(8, 99, 8, 0, 1, 1, 0, 2, 6), 0);
        end
      join
      in_gap_pct = 0;
      out_ready_mode = 0;
      drain();
    endtask

    static task automatic late_leave_sweep();
      for (int foreign = 0; foreign < 2; foreign++)
        for (int hold = 1; hold < 3; hold++)
          for (int offset = -30; offset <= 44; offset += 2) late_leave_point(hold, offset, foreign[0]);
      progress($sformatf("%0d non-first requests met a leave from run after acceptance: %0d ended with status 7, %0d with 8",
                         late_leaves, late_leave_status[7], late_leave_status[8]));
      progress($sformatf("%0d first-of-stream requests met their stream owner's leave from run after acceptance: %0d ended with status 0, %0d with 7",
                         owner_leaves, owner_leave_status[0], owner_leave_status[7]));
      if (late_leaves < 20) fail($sformatf("only %0d non-first requests met a leave from run after acceptance", late_leaves));
      if (owner_leaves < 20) fail($sformatf("only %0d first-of-stream requests met their owner's leave after acceptance", owner_leaves));
    endtask

    // Hold the output of a request of interface 9 after a given number of its beats, take the interface out of run
    // and then release the port. The beat on offer and at most one more keep their data, and a request whose last
    // beat is among them keeps its own status.
    static task automatic held_output_point(int shape, int released);
      req_c victim;
      int waited = 0;
      configure(9, 9, 255, 4000, 16);
      case (shape)
        0: victim = make_request(9, 96, 9, 0, 1, 1, 0, 2, 7);
        1: victim = make_request(9, 96, 9, 1, 1, 1, 0, 2, 5, -1, 1);
        2: victim = make_request(9, 96, 9, 1, 1, 1, 32, 1, 9);
        default: victim = make_request(9, 96, 9, 1, 1, 1, 40, 2, 3, -1, 1);
      endcase
      out_release = released;
      out_ready_mode = 3;
      send(victim);
      send(make_request(8, 97, 8, shape[0], 1, 1, 16, 2, 9), 0);
      while (out_data_q.size() < released && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      cycles(4);
      wr(8'h49, 32'h0, 0);
      out_ready_mode = 2;
      drain();
      out_ready_mode = 0;
      if (victim.status == 8) held_aborted++;
      else if (victim.aborted) held_own_status++;
    endtask

    static task automatic held_output_sweep();
      int beats [4] = '{3, 3, 4, 6};
      foreach (beats[shape])
        for (int released = 0; released < beats[shape]; released++) held_output_point(shape, released);
      progress($sformatf("leave from run with a request's output held: %0d aborted, %0d kept their own status with their last beats on the way to pay_out",
                         held_aborted, held_own_status));
      if (held_aborted < 4 || held_own_status < 4)
        fail($sformatf("held-output sweep gives only %0d aborted and %0d own-status requests", held_aborted,
                       held_own_status));
    endtask

    // Take interface 9 out of run a given number of edges after one of its requests is sent, while completion
    // records wait on cpl_ready. A request that left the block before the write began keeps its status and credit.
    static task automatic record_wait_point(int shape, int delay);
      req_c victim;
      longint start;
      configure(9, 9, 255, 4000, 16);
      case (shape)
        0: victim = make_request(9, 90, 9, 0, 1, 1, 0, 2, 7);
        1: victim = make_request(9, 89, 9, 0, 0, 0, 0, 2);
        2: victim = make_request(9, 90, 9, 0, 1, 1, 0, 3, 16, 0);
        default: victim = make_request(9, 90, 9, 1, 1, 1, 0, 3, 16, 2);
      endcase
      cpl_ready_pct = 0;
      out_ready_mode = 2;
      send(victim);
      cycles(delay);
      wr(8'h49, 32'h0, 0);
      cycles(20);
      cpl_ready_pct = 95;
      out_ready_mode = 0;
      drain();
      start = ifaces[9].leave_start[ifaces[9].leave_start.size() - 1];
      if (victim.return_hi < start && victim.cpl_edge > start) begin
        record_waits++;
        record_wait_status[victim.status]++;
      end
    endtask

    static task automatic record_wait_sweep();
      for (int shape = 0; shape < 4; shape++)
        for (int delay = 10; delay <= 90; delay += 8) record_wait_point(shape, delay);
      progress($sformatf("%0d requests left the block before a leave from run while their records waited: %0d with status 0, %0d with 7, %0d with 9, %0d with 8",
                         record_waits, record_wait_status[0], record_wait_status[7], record_wait_status[9],
                         record_wait_status[8]));
      if (record_waits < 20) fail($sformatf("only %0d records waited across a leave from run", record_waits));
    endtask

    // Send interface 9 a cancelled request that the stream checks reject, on a stream never opened or on a broken
    // one, and start a leave-run write a given number of edges before it. With a negative offset the interface
    // stays in run. The cancel beat of a rejected request is dropped with its other beats, so the request ends with
    // status 7, or 8 if the leave reaches its stream checks first.
    static task automatic reject_cancel_point(bit broken, int cancel_at, bit hold, int offset);
      req_c victim;
      bit leave = (offset >= 0);
      configure(9, 9, 255, 4000, 16);
      if (broken) begin
        send(make_request(9, 88, 9, 0, 1, 0, 0, 1), 0);
        send(make_request(9, 88, 8, 0, 0, 0, 0, 1), 2);
        drain();
      end
      victim = make_request(9, broken ? 88 : 87, 9, 0, 0, 1, 0, 3, 16, cancel_at);
      in_gap_pct = hold ? 100 : 0;
      fork
        if (leave) wr(8'h49, 32'h0, 0);
        begin
          if (leave) cycles(offset);
          send(victim, leave ? -1 : 7);
          send(make_request(8, 85, 8, 0, 1, 1, 0, 2, 9), 0);
        end
      join
      in_gap_pct = 0;
      drain();
      if (leave && victim.status > 6) reject_cancel_status[victim.status]++;
    endtask

    static task automatic reject_cancel_sweep();
      int cancel_at [2] = '{0, 2};
      int met = 0;
      for (int broken = 0; broken < 2; broken++)
        foreach (cancel_at[c])
          for (int hold = 0; hold < 2; hold++) begin
            reject_cancel_point(broken[0], cancel_at[c], hold[0], -1);
            for (int offset = 22; offset <= 38; offset += 2) reject_cancel_point(broken[0], cancel_at[c], hold[0], offset);
          end
      foreach (reject_cancel_status[status]) met += reject_cancel_status[status];
      progress($sformatf("%0d cancelled requests rejected by the stream checks met a leave from run: %0d ended with status 7, %0d with 8, %0d with another status",
                         met, reject_cancel_status[7], reject_cancel_status[8],
                         met - reject_cancel_status[7] - reject_cancel_status[8]));
      if (reject_cancel_status[7] < 8 || reject_cancel_status[8] < 8)
        fail($sformatf("rejected-cancel sweep gives only %0d requests with status 7 and %0d with 8",
                       reject_cancel_status[7], reject_cancel_status[8]));
    endtask

    // Requests that meet an empty keystream pipeline: each is sent alone after the block drained, right after a key
    // load of its slot, or while another slot's key load runs
    static task automatic empty_pipeline(int iface, int slot, int other_slot);
      for (int pass = 0; pass < 3; pass++)
        for (int shape = 0; shape < 5; shape++) begin
          req_c r;
          out_ready_mode = 2;
          if (pass == 1) load_key(slot, random_block());
          case (shape)
            0: r = make_request(iface, 230, slot, 0, 1, 1, 0, 0);
            1: r = make_request(iface, 230, slot, 0, 1, 1, 16, 0);
            2: r = make_request(iface, 230, slot, 1, 1, 1, 0, 0);
            3: r = make_request(iface, 230, slot, 0, 1, 1, 0, 1, 6);
            default: r = make_request(iface, 230, slot, 1, 1, 1, 0, 2, 16);
          endcase
          if (pass == 2) begin
            bench_key[other_slot] = random_block();
            key_q.push_back({2'd0, other_slot[5:0], bench_key[other_slot]});
          end
          send(r, 0);
          drain();
          wait_key_ready();
        end
      out_ready_mode = 0;
      progress("requests alone in the keystream pipeline, after a key load of their slot and beside another slot's load");
    endtask

    // A descriptor and a ring read offered in the first cycle after a reset ends
    static task automatic first_cycle_access(int iface, int want_status);
      req_c r;
      logic [7:0] status;
      logic [31:0] value;
      r = make_request(iface, 4 * iface + 3, iface, 0, 1, 1, 0, 1);
      fork
        send(r, want_status);
        begin
          ring_start(8'h00, 8'h00, '0);
          ring_collect(8'h00, status, value);
          if (status != 0 || value != ID_VALUE)
            fail($sformatf("first ring read after reset gives status %h data %h", status, value));
        end
      join
      wait_done(r);
      progress($sformatf("first-cycle access after reset: descriptor accepted at edge %0d, status %0d",
                         r.accept_edge, r.status));
      progress($sformatf("after the release desc_ready rose at edge %0d, key_ready at %0d, ring_in_ready at ring edge %0d",
                         desc_high_after, key_high_after, ring_high_after));
    endtask

    // Random traffic on a few interfaces, then stop the generator
    static task automatic random_traffic(int count, int length);
      traffic_setup(count);
      traffic_cancels = 1;
      desc_rate_check = 1;
      traffic_on = 1;
      cycles(length);
    endtask

    static task automatic quiet_traffic(int count, int length);
      random_traffic(count, length);
      traffic_on = 0;
      drain();
    endtask

    // Frame length in ring cycles, from the first byte offered to the last response byte
    static task automatic frame_length(input logic [7:0] command, input logic [7:0] address, input logic [31:0] data,
                                output int length);
      logic [7:0] status;
      logic [31:0] value;
      realtime start;
      ring_start(command, address, data);
      start = $realtime;
      ring_collect(command, status, value);
      length = int'(($realtime - start) / 4.0) + 1;
    endtask

    // Core reset at every ring cycle of a frame
    static task automatic core_reset_sweep(input logic [7:0] command, input logic [7:0] address, input logic [31:0] data);
      int length;
      logic [7:0] status;
      logic [31:0] value;
      realtime last_in, status_time;
      int frame_bytes = command[0] ? 6 : 2;
      frame_length(command, address, data, length);
      for (int k = 0; k <= length; k++) begin
        ring_start(command, address, data);
        repeat (k) @(negedge ring_clk);
        core_reset_pulse();
        ring_collect(command, status, value);
        last_in = (ring_in_times.size() >= frame_bytes) ? ring_in_times[frame_bytes - 1] : 0;
        status_time = (ring_rx_times.size() > 0) ? ring_rx_times[0] : 0;
        if (last_in > rst_rise_time) begin
          if (status != 8'h01)
            fail($sformatf("frame %h at offset %0d in flight across a core reset gives status %h", command, k, status));
        end else if (status_time < rst_fall_time) begin
          if (status != 8'h00) fail($sformatf("frame %h finished before the core reset gives status %h", command, status));
        end else if (status != 8'h00 && status != 8'h01)
          fail($sformatf("frame %h at offset %0d gives status %h", command, k, status));
        if (!command[0] && status == 8'h00 && value != ID_VALUE)
          fail($sformatf("ID read across a core reset returns %h", value));
        wait_key_ready();
      end
      progress($sformatf("core reset swept over the %0d ring cycles of a frame %h", length + 1, command));
    endtask

    // Core reset at clock steps over a frame, held long enough for the ring side to act on it. A frame whose last
    // request byte moved before rst_n fell, and whose response was not offered before the reset took effect, was in
    // flight. It must end with status 0x01, except that a response offered within 4 ring edges of the reset taking
    // effect may still carry the result from before the reset.
    static task automatic core_reset_in_flight(input logic [7:0] command, input logic [7:0] address, input logic [31:0] data,
                                               input int step = 3, input int edges = 64, input bit check_link = 0);
      int length, in_flight = 0, ended = 0, steps = 0;
      logic [7:0] status;
      logic [31:0] value;
      realtime last_in, effect_time;
      int frame_bytes = command[0] ? 6 : 2;
      frame_length(command, address, data, length);
      for (int k = 0; k < 5 * length; k += step) begin
        ring_start(command, address, data);
        cycles(k);
        core_reset_pulse(edges);
        ring_collect(command, status, value);
        last_in = (ring_in_times.size() >= frame_bytes) ? ring_in_times[frame_bytes - 1] : -1;
        effect_time = rst_fall_time + 2.0 * period_ns;
        if (last_in >= 0 && last_in < rst_fall_time && (ring_out_valid_time < 0 || ring_out_valid_time > effect_time)) begin
          in_flight++;
          if (status == 8'h01) ended++;
          else if (ring_out_valid_time < 0 || ring_out_valid_time > effect_time + 4.0 * 4.0)
            fail($sformatf("frame %h in flight when the core reset took effect gives status %h (last byte at %0t, reset at %0t, response at %0t)",
                           command, status, last_in, rst_fall_time, ring_out_valid_time));
        end else if (last_in > rst_rise_time && status != 8'h01)
          fail($sformatf("frame %h completed after a core reset gives status %h", command, status));
        steps++;
        wait_key_ready();

        // Check that the next frame is answered normally
        if (check_link) begin
          reg_read(8'h00, value);
          if (value != ID_VALUE) fail($sformatf("ID reads %h after a core reset at step %0d of a frame %h", value, k, command));
        end
      end
      progress($sformatf("core reset of %0d edges at %0d points of a frame %h, %0d of them with the frame in flight, %0d ended with 0x01",
                         edges, steps, command, in_flight, ended));
      if (ended == 0) fail($sformatf("no frame %h in flight ended with 0x01 at a core reset", command));
    endtask

    static task automatic ring_reset_now();
      fork
        ring_reset_pulse();
        begin
          wait (!ring_rst_n);
          repeat (3) @(posedge ring_clk);
          @(negedge ring_clk);
          ring_rx_q.delete();
        end
      join
    endtask

    // Ring reset at every ring cycle of a frame; the frame is dropped without a response
    static task automatic ring_reset_sweep(input logic [7:0] command, input logic [7:0] address, input logic [31:0] data);
      int length;
      logic [7:0] status;
      logic [31:0] value;
      frame_length(command, address, data, length);
      for (int k = 0; k <= length; k++) begin
        wr(8'h12, 32'h2a, 0);
        ring_start(command, address, data);
        repeat (k) @(negedge ring_clk);
        ring_reset_now();
        ring_start(8'h00, 8'h00, '0);
        ring_collect(8'h00, status, value);
        if (status != 0 || value != ID_VALUE)
          fail($sformatf("read after a ring reset at offset %0d gives status %h data %h", k, status, value));
        if (command[0] && address == 8'h12) begin
          reg_read(8'h12, value);
          if (value[5:0] != 6'h2a && value[5:0] != data[5:0])
            fail($sformatf("SLOT_SELECT reads %h after a dropped write", value));
        end
      end
      progress($sformatf("ring reset swept over the %0d ring cycles of a frame %h", length + 1, command));
    endtask

    // Bind every interface to a slot other than 0 and put it in run. With no key in that slot the bound slot gives
    // status 3, and any other slot status 2. The interfaces are left unlocked on those slots.
    static task automatic all_bound_slots(string when);
      for (int i = 0; i < 64; i++) begin
        if (ifaces[i].state != 0) wr(8'h40 + i, 32'h0, 0);
        wr(8'h40 + i, 32'h1 | ((63 - i % 63) << 8), 0);
        wr(8'h40 + i, 32'h2, 0);
      end
      for (int i = 0; i < 64; i++) begin
        int bound = 63 - i % 63;
        send(make_request(i, 128 + i, bound, 0, 1, 1, 0, 0), slots[bound].valid ? -1 : 3);
        send(make_request(i, 192 + i, (64 - i) % 64, 0, 1, 1, 0, 0), 2);
      end
      drain();
      for (int i = 0; i < 64; i++) wr(8'h40 + i, 32'h0, 0);
      progress($sformatf("every interface checked against its own bound slot %s", when));
    endtask

    // With every interface in run on one slot at a tag limit of 1, each admits one descriptor and refuses the next
    // while its tag is held, four interfaces at a time
    static task automatic all_tag_limits(int slot, string when);
      for (int base = 0; base < 64; base += 4) begin
        out_ready_mode = 1;
        for (int i = base; i < base + 4; i++) begin
          send(make_request(i, 128 + 2 * i, slot, 0, 1, 1, 0, 0), 0);
          send(make_request(i, 129 + 2 * i, slot, 0, 1, 1, 0, 0), 4);
        end
        wait_sent();
        cycles(40);
        out_ready_mode = 0;
        drain();
      end
      progress($sformatf("every interface held to its tag limit of 1 %s", when));
    endtask

    // Every interface on one slot with a tag limit of 1
    static task automatic all_in_run(int slot);
      load_key(slot, random_block());
      for (int i = 0; i < 64; i++) configure(i, slot, 255, 4000, 1);
    endtask

    // Leave run and come back on the same slot
    static task automatic rerun(int iface);
      wr(8'h40 + iface, 32'h0, 0);
      wr(8'h40 + iface, 32'h1 | (ifaces[iface].slot << 8), 0);
      wr(8'h40 + iface, 32'h2, 0);
    endtask

    static task automatic test_core_reset();
      logic [31:0] value;

      // Return tags on every interface, with other interfaces' tags coming back and one other interface leaving run
      // in between. Every interface is left on slot 17 with tags returned for the core reset to clear.
      desc_rate_check = 1;
      all_in_run(17);
      all_tag_limits(17, "after its own tags returned");
      rerun(63);
      all_tag_limits(17, "after interface 63 left run");
      rerun(0);
      all_tag_limits(17, "after interface 0 left run");
      for (int i = 0; i < 64; i++) rerun(i);
      all_tag_limits(17, "after leaving run and coming back");

      random_traffic(8, 1500 + $urandom_range(500));
      traffic_on = 0;
      // Hold this reset well past the minimum so ring_in_ready is seen low on the ring side
      core_reset_pulse(48);
      first_cycle_access(0, 1);
      wait_key_ready();
      wr(8'h12, 3, 0);
      reg_read(8'h13, value);
      if (value[7:0] != 0) fail($sformatf("generation of slot 3 is %0d after a core reset", value[7:0]));
      progress("core reset in mid-traffic");

      // Check reset values: unlocked on slot 0, epoch 0, no tags counted
      check_if_table("after a core reset in mid-traffic", 1);

      // The first key load after the reset still waits for a request that the block holds. The request is refused
      // on an unlocked interface, and its payload is held back.
      begin
        req_c held = make_request(9, 36, 9, 0, 1, 1, 0, 4);
        int waited = 0;
        drain();
        in_gap_pct = 100;
        send(held, 1);
        wait_sent();
        cycles(20);
        bench_key[9] = random_block();
        key_q.push_back({2'd0, 6'd9, bench_key[9]});
        while (!slots[9].busy && waited < 200) begin
          @(negedge clk);
          waited++;
        end
        if (!slots[9].busy) fail("key word for slot 9 not accepted after the core reset");
        cycles(300);
        if (!slots[9].busy) fail("first key load after a core reset finished while a request was held");
        in_gap_pct = 0;
        drain();
        waited = 0;
        while (slots[9].busy && waited < 20000) begin
          @(negedge clk);
          waited++;
        end
        if (slots[9].busy || slots[9].ready_edge <= held.last_in_edge)
          fail($sformatf("key load of slot 9 ended at edge %0d, the held request's last beat at %0d",
                         slots[9].ready_edge, held.last_in_edge));
        progress("first key load after the reset waited for the held request");
      end

      load_key(5, random_block());
      load_key(37, random_block());
      configure(5, 5, 255, 4000, 3);
      configure(37, 37, 255, 4000, 2);
      desc_rate_check = 1;
      check_if_table("with interfaces 5 and 37 in run", 1);
      exact_tag_limit(5, 5, 3, 200);
      exact_tag_limit(37, 37, 2, 210);
      empty_pipeline(37, 37, 5);

      // Every interface's tag count after the reset
      all_in_run(0);
      all_tag_limits(0, "after a core reset");
      quiet_traffic(6, 1200);

      // Every interface's bound slot, then slot 0 again after the resets of the sweep
      all_bound_slots("after a core reset and traffic");
      core_reset_sweep(8'h00, 8'h00, '0);
      core_reset_sweep(8'h01, 8'h12, 32'h15);
      check_if_table("after the core resets of the sweep", 1);
      core_reset_in_flight(8'h00, 8'h41, '0);
      core_reset_in_flight(8'h01, 8'h12, 32'h15);

      // Repeat at every clock step with the shortest reset, while the response port stalls
      ring_out_ready_pct = 40;
      core_reset_in_flight(8'h00, 8'h41, '0, 1, 16, 1);
      core_reset_in_flight(8'h01, 8'h12, 32'h15, 1, 16, 1);
      ring_out_ready_pct = 100;
      quiet_traffic(4, 800);
      progress($sformatf("ring_in_ready checked low on %0d ring edges of core reset", ring_reset_low_checks));
      if (ring_reset_low_checks == 0) fail("ring_in_ready never checked during a core reset");
    endtask

    static task automatic test_ring_reset();
      logic [31:0] value;
      random_traffic(8, 1000 + $urandom_range(500));
      ring_reset_now();
      first_cycle_access(1, -1);
      progress("ring reset in mid-traffic");
      reg_read(8'h41, value);
      if (value[1:0] != 2 || value[13:8] != 1) fail($sformatf("IF_STATE reads %h after a ring reset", value));
      ring_reset_sweep(8'h00, 8'h41, '0);
      ring_reset_sweep(8'h01, 8'h12, 32'h15);
      traffic_on = 0;
      drain();
      quiet_traffic(4, 600);
    endtask

    static task automatic test_both_reset();
      for (int pass = 0; pass < 2; pass++) begin
        random_traffic(8, 800 + $urandom_range(1200));
        traffic_on = 0;
        both_reset_pulse();
        first_cycle_access(0, 1);
        wait_key_ready();
        progress("both resets together in mid-traffic");
      end
      quiet_traffic(6, 1000);
    endtask


    // Stream and drain checks

    // Wait for a request and hold its status to the value that the named check expects
    static task automatic expect_status(string check, req_c r, int want);
      wait_done(r);
      progress($sformatf("%s: request %0d (if %0d stream %0d) ends with status %0d, expected %0d", check, r.id, r.iface,
                         r.stream, r.status, want));
      if (r.done && r.status != want)
        fail($sformatf("%s: request %0d (if %0d stream %0d) ends with status %0d, expected %0d", check, r.id, r.iface,
                       r.stream, r.status, want));
    endtask

    static task automatic send_expect(string check, req_c r, int want);
      send(r);
      expect_status(check, r, want);
    endtask

    // Close a stream through its owner's next first-of-stream request, which must pass. It carries neither AAD nor
    // data, so its tag is E(K, J0) alone.
    static task automatic owner_reopens(string check, int iface, int stream);
      send_expect({check, ", owner reopens"}, make_request(iface, stream, ifaces[iface].slot, 0, 1, 1, 0, 0), 0);
    endtask

    // Interface 0 opens a stream and sends a last-of-stream request that admission rejects. The stream stays open,
    // broken and owned, so interface 1 cannot take it.
    static task automatic rejected_last(string check, int stream, int reject_status);
      req_c r;
      send_expect({check, ", open"}, make_request(0, stream, 0, 0, 1, 0, 0, 2), 0);
      case (reject_status)
        2: r = make_request(0, stream, 1, 0, 0, 1, 0, 1);
        default: r = make_request(0, stream, 0, 0, 0, 1, 16, 1);
      endcase
      send_expect({check, ", rejected last-of-stream"}, r, reject_status);
      send_expect({check, ", other interface's first-of-stream"}, make_request(1, stream, 1, 0, 1, 1, 0, 1), 7);
      drain();
      send_expect({check, ", owner's next request"}, make_request(0, stream, 0, 0, 0, 1, 0, 1), 7);
      owner_reopens(check, 0, stream);
    endtask

    // A request of interface 2, tag limit 1, holds its only tag while its output waits, so its last-of-stream
    // request is refused for tag quota
    static task automatic quota_rejected_last(string check, int stream);
      req_c opener, last, other;
      configure(2, 0, 255, 4000, 1);
      out_ready_mode = 1;
      opener = make_request(2, stream, 0, 0, 1, 0, 0, 1);
      send(opener);
      wait_sent();
      cycles(60);
      last = make_request(2, stream, 0, 0, 0, 1, 0, 1);
      other = make_request(1, stream, 1, 0, 1, 1, 0, 1);
      send(last);
      send(other);
      wait_sent();
      cycles(60);

      // Release the opener's output; the records follow in order
      out_ready_mode = 0;
      expect_status({check, ", open"}, opener, 0);
      expect_status({check, ", rejected last-of-stream"}, last, 4);
      expect_status({check, ", other interface's first-of-stream"}, other, 7);
      drain();
      send_expect({check, ", owner's next request"}, make_request(2, stream, 0, 0, 0, 1, 0, 1), 7);
      owner_reopens(check, 2, stream);
    endtask

    // Open a stream of the interface with a request that completes
    static task automatic open_stream(string check, int iface, int stream);
      send_expect({check, ", open"}, make_request(iface, stream, ifaces[iface].slot, 0, 1, 0, 0, 2), 0);
    endtask

    // Take interface 0 out of run and back, every seventh time through error, with every response checked
    static task automatic leave_and_return(int count);
      repeat (count) begin
        leave_cycles++;
        if (leave_cycles % 7 == 0) begin
          wr(8'h40, 32'h3, 0);
          wr(8'h40, 32'h0, 0);
          leave_writes++;
        end else wr(8'h40, 32'h0, 0);
        wr(8'h40, 32'h1, 0);
        wr(8'h40, 32'h2, 0);
        leave_writes += 3;
      end
    endtask

    // Interface 1 opens stream 36 on slot 3, which is then loaded 256 times while interface 0 floods its open stream
    // 37 on slot 0 with requests that carry no payload. The block takes them at its full rate of one record every
    // third edge, which the set-up of each request in the staging unit limits, so a stream check and its context
    // write-back follow every third edge while the generation of slot 3 comes round.
    static task automatic key_generation_wrap_busy();
      // Load time allowed: about 140 edges idle, the wait for the held flood requests, and 2,600 for the recheck
      int load_limit = 3000;
      string check = "key_generation_wrap_busy";
      int saved_cpl_ready_pct = cpl_ready_pct;
      req_c flood [$];
      req_c next;
      bit loads_running = 0, loads_done = 0;
      int longest = 0, offer_gaps = 0, window_records = 0, loads = 0, good = 0;
      longint loads_start = 0, loads_end = 0, previous = -1;
      real interval;

      // Raise interface 0's tag limit above what the flood holds, then open both streams
      configure(0, 0, 255, 4000, 255);
      open_stream(check, 1, 36);
      open_stream({check, ", busy stream"}, 0, 37);
      drain();

      // Flood and load
      cpl_ready_pct = 100;
      fork
        begin
          while (!loads_done) begin
            // Keep two flood descriptors queued so that one is offered on every edge
            while (desc_q.size() < 2) begin
              next = make_request(0, 37, 0, 0, 0, 0, 0, 0, 16, -1, 0, flood.size() % 256);
              send(next, 0);
              flood.push_back(next);
            end
            @(negedge clk);
            if (loads_running && !desc_valid) offer_gaps++;
          end
        end
        begin
          // Let the flood fill the block before the first load
          cycles(64);
          progress($sformatf("%s: flood of interface 0 on stream 37 running, %0d requests offered", check, flood.size()));
          loads_start = edge_count;
          loads_running = 1;
          for (int k = 0; k < 256; k++) begin
            longint start = edge_count;
            int took;
            load_key(3, random_block(), 0, load_limit + 1);
            took = int'(edge_count - start);
            if (took > longest) longest = took;
            loads++;
            if (took > load_limit) begin
              fail($sformatf("%s: load %0d of slot 3 takes %0d edges, more than %0d", check, k + 1, took, load_limit));
              break;
            end
            if ((k + 1) % 64 == 0)
              progress($sformatf("%s: %0d loads of slot 3 done, %0d flood requests offered", check, k + 1, flood.size()));
          end
          loads_end = edge_count;
          loads_running = 0;
          loads_done = 1;
        end
      join

      // Collect every record
      drain();
      cpl_ready_pct = saved_cpl_ready_pct;

      // Check every flood record
      foreach (flood[k]) begin
        if (!flood[k].done || flood[k].status != 0) begin
          fail($sformatf("%s: flood request %0d of %0d %0s", check, k, flood.size(),
                         flood[k].done ? $sformatf("ends with status %0d", flood[k].status) : "has no record"));
          break;
        end
        if (flood[k].cpl_edge <= previous) begin
          fail($sformatf("%s: flood request %0d completes at edge %0d, not after the one before", check, k,
                         flood[k].cpl_edge));
          break;
        end
        previous = flood[k].cpl_edge;
        good++;
        if (flood[k].cpl_edge > loads_start && flood[k].cpl_edge <= loads_end) window_records++;
      end

      // Measure the flood rate and the load times
      interval = real'(loads_end - loads_start) / real'((window_records > 0) ? window_records : 1);
      progress($sformatf("%s: %0d of %0d flood requests completed with status 0 in order; %0d loads in %0d edges, %0d flood records among them, one every %0.3f edges, %0d edges without a flood offer",
                         check, good, flood.size(), loads, loads_end - loads_start, window_records, interval, offer_gaps));
      progress($sformatf("%s: longest load %0d edges, limit %0d", check, longest, load_limit));
      if (loads != 256) fail($sformatf("%s: %0d of 256 loads done", check, loads));
      if (offer_gaps > 0) fail($sformatf("%s: no flood descriptor on offer at %0d edges during the loads", check, offer_gaps));
      // Fail a flood slower than the block's full rate, because it would leave the recheck of open streams more free
      // cycles than the busiest traffic does
      if (interval > 3.05)
        fail($sformatf("%s: one flood record every %0.3f edges during the loads, expected one every 3", check, interval));

      // Check the wrapped stream and the busy stream
      send_expect({check, ", 256 loads, last-of-stream"}, make_request(1, 36, 3, 0, 0, 1, 0, 2), 7);
      send_expect({check, ", busy stream last-of-stream"}, make_request(0, 37, 0, 0, 0, 1, 0, 1), 0);
      drain();
      owner_reopens(check, 1, 36);
      configure(0, 0, 255, 4000, 16);
    endtask

    // Send a batch with all payload held back, and let the payload follow 20 edges after its last descriptor beat
    static task automatic send_payload_late(req_c batch [$]);
      req_c final_request = batch[batch.size() - 1];
      in_gap_pct = 100;
      foreach (batch[k]) send(batch[k]);
      wait_sent();
      while (edge_count < ((final_request.iv_edge >= 0) ? final_request.iv_edge : final_request.accept_edge) + 20)
        @(negedge clk);
      in_gap_pct = 0;
    endtask

    // Cancels and an abort that the staging unit reports after later requests of the stream have passed the
    // stream checks. Each break belongs to the stream as it stood when the broken request was accepted.
    static task automatic late_breaks();
      req_c batch [$];
      req_c opener, taker;
      string check;
      load_key(2, random_block());
      configure(2, 2, 255, 4000, 16);
      progress("late_break: interfaces 0, 1 and 2 in run on slots 0, 1 and 2");

      // Owner reopens behind the cancel
      check = "late_break_reopen";
      batch.push_back(make_request(0, 72, 0, 0, 1, 0, 0, 3, 16, 1));
      batch.push_back(make_request(0, 72, 0, 0, 1, 0, 0, 1));
      send_payload_late(batch);
      expect_status({check, " (a) cancelled opener"}, batch[0], 9);
      expect_status({check, " (b) second opener"}, batch[1], 0);
      send_expect({check, " (c) owner's last-of-stream"}, make_request(0, 72, 0, 0, 0, 1, 0, 1), 0);
      drain();

      // Second opener closes the stream
      check = "late_break_closed";
      batch.delete();
      batch.push_back(make_request(0, 60, 0, 0, 1, 0, 0, 3, 16, 1));
      batch.push_back(make_request(0, 60, 0, 0, 1, 1, 0, 1));
      send_payload_late(batch);
      expect_status({check, " (a) cancelled opener"}, batch[0], 9);
      expect_status({check, " (b) whole-stream opener"}, batch[1], 0);
      batch.delete();
      batch.push_back(make_request(2, 99, 2, 0, 1, 1, 0, 1));
      batch.push_back(make_request(2, 98, 2, 0, 1, 1, 0, 1));
      batch.push_back(make_request(1, 60, 1, 0, 1, 1, 0, 1));
      foreach (batch[k]) send(batch[k]);
      expect_status({check, " (c) interface 2 stream 99"}, batch[0], 0);
      expect_status({check, " (d) interface 2 stream 98"}, batch[1], 0);
      expect_status({check, " (e) interface 1 first-of-stream"}, batch[2], 0);
      drain();

      // Aborted opener, stream retaken
      check = "late_abort_closed";
      opener = make_request(2, 64, 2, 0, 1, 0, 0, 3);
      in_gap_pct = 100;
      send(opener);
      wait_sent();
      cycles(60);
      wr(8'h42, 32'h0, 0);
      batch.delete();
      taker = make_request(1, 64, 1, 0, 1, 1, 0, 1);
      batch.push_back(taker);
      send_payload_late(batch);
      expect_status({check, " (a) aborted opener"}, opener, 8);
      expect_status({check, " (b) interface 1 whole stream"}, taker, 0);
      batch.delete();
      batch.push_back(make_request(1, 99, 1, 0, 1, 1, 0, 1));
      batch.push_back(make_request(1, 98, 1, 0, 1, 1, 0, 1));
      batch.push_back(make_request(0, 64, 0, 0, 1, 1, 0, 1));
      foreach (batch[k]) send(batch[k]);
      expect_status({check, " (c) interface 1 stream 99"}, batch[0], 0);
      expect_status({check, " (d) interface 1 stream 98"}, batch[1], 0);
      expect_status({check, " (e) interface 0 first-of-stream"}, batch[2], 0);
      drain();
      wr(8'h42, 32'h1 | (2 << 8), 0);
      wr(8'h42, 32'h2, 0);

      // Rejected last-of-stream behind the cancel, 16 passes
      // Each pass also opens and closes a spare stream, so that it adds three entries to the counter unit's 16-entry
      // list of closing requests and (b) lands once in every entry. Each pass takes new streams, so that the entries
      // beside (b) never hold its stream.
      for (int pass = 0; pass < 16; pass++) begin
        int stream = 100 + pass;
        int spare = 116 + pass;
        check = $sformatf("late_break_rejected_last, stream %0d", stream);
        batch.delete();
        batch.push_back(make_request(0, stream, 0, 0, 1, 0, 0, 3, 16, 1));
        batch.push_back(make_request(0, stream, 0, 0, 0, 1, 0, 1));
        batch.push_back(make_request(1, stream, 1, 0, 1, 1, 0, 1));
        send_payload_late(batch);
        expect_status({check, " (a) cancelled opener"}, batch[0], 9);
        expect_status({check, " (b) owner's last-of-stream"}, batch[1], 7);
        expect_status({check, " (c) interface 1 first-of-stream"}, batch[2], 7);
        drain();
        send_expect({check, " (d) owner reopens"}, make_request(0, stream, 0, 0, 1, 0, 0, 1), 0);
        send_expect({check, " (e) owner's last-of-stream"}, make_request(0, stream, 0, 0, 0, 1, 0, 1), 0);
        drain();

        // Spare stream of interface 2
        send_expect({check, " (f) interface 2 spare opener"}, make_request(2, spare, 2, 0, 1, 0, 0, 1), 0);
        send_expect({check, " (g) interface 2 spare last-of-stream"}, make_request(2, spare, 2, 0, 0, 1, 0, 1), 0);
        drain();
      end
    endtask

    // A cancelled last-of-stream request closes its stream. A closed stream has no owner, so interface 1 may open
    // it at once, and the old owner's requests then meet a stream that is not its own.
    static task automatic cancelled_last();
      req_c batch [$];
      string check = "cancelled_last_taken";

      // Interface 1 takes the stream, the old owner is refused
      send_expect({check, " (a) owner opens"}, make_request(0, 50, 0, 0, 1, 0, 0, 2), 0);
      send_expect({check, " (b) owner's cancelled last-of-stream"}, make_request(0, 50, 0, 0, 0, 1, 0, 2, 16, 1), 9);
      send_expect({check, " (c) interface 1 first-of-stream"}, make_request(1, 50, 1, 0, 1, 0, 0, 1), 0);
      send_expect({check, " (d) owner's next request"}, make_request(0, 50, 0, 0, 0, 0, 0, 1), 7);
      send_expect({check, " (e) owner's first-of-stream"}, make_request(0, 50, 0, 0, 1, 1, 0, 1), 7);
      send_expect({check, " (f) interface 1 last-of-stream"}, make_request(1, 50, 1, 0, 0, 1, 0, 2, 9), 0);
      owner_reopens(check, 0, 50);
      drain();

      // The owner's next request finds the stream closed and leaves it so
      check = "cancelled_last_owner_first";
      send_expect({check, " (a) owner opens"}, make_request(0, 51, 0, 1, 1, 0, 20, 1), 0);
      send_expect({check, " (b) owner's last-of-stream cancelled on its tag beat"},
                  make_request(0, 51, 0, 1, 0, 1, 0, 1, 16, 1), 9);
      send_expect({check, " (c) owner's next request"}, make_request(0, 51, 0, 0, 0, 1, 0, 1), 7);
      send_expect({check, " (d) interface 1 whole stream"}, make_request(1, 51, 1, 0, 1, 1, 0, 1, 5), 0);
      owner_reopens(check, 0, 51);
      drain();

      // Interface 1 opens the stream before the cancel beat arrives, which must not break the new stream. Each pass
      // closes three streams, so that (b) lands once in every entry of the counter unit's 16-entry list of closing
      // requests.
      for (int pass = 0; pass < 16; pass++) begin
        int stream = 136 + pass;
        int cancel_at = pass % 3;
        check = $sformatf("cancelled_last_late, stream %0d, cancel on input beat %0d", stream, cancel_at + 1);
        batch.delete();
        batch.push_back(make_request(0, stream, 0, 0, 1, 0, 0, 1));
        batch.push_back(make_request(0, stream, 0, 0, 0, 1, 0, 3, 6, cancel_at));
        batch.push_back(make_request(1, stream, 1, 0, 1, 0, 16, 2));
        batch.push_back(make_request(1, stream, 1, 1, 0, 0, 0, 1));
        send_payload_late(batch);
        expect_status({check, " (a) owner opens"}, batch[0], 0);
        expect_status({check, " (b) owner's cancelled last-of-stream"}, batch[1], 9);
        if (batch[3].accept_edge < 0 || batch[3].accept_edge >= batch[1].last_in_edge)
          fail($sformatf("%s: interface 1's requests accepted by edge %0d, not before the cancel beat at %0d", check,
                         batch[3].accept_edge, batch[1].last_in_edge));
        expect_status({check, " (c) interface 1 first-of-stream"}, batch[2], 0);
        expect_status({check, " (d) interface 1 next request"}, batch[3], 0);
        send_expect({check, " (e) interface 1 last-of-stream"}, make_request(1, stream, 1, 0, 0, 1, 0, 1, 12), 0);
        send_expect({check, " (f) owner's first-of-stream"}, make_request(0, stream, 0, 0, 1, 1, 0, 1), 0);
        drain();
      end
    endtask

    // The owner's last-of-stream request is aborted with its payload held, cancelled as well in the second pass, and
    // closes its stream. Interface 1's first-of-stream request accepted behind it, before the leave, opens the stream.
    static task automatic aborted_last();
      for (int pass = 0; pass < 2; pass++) begin
        int stream = 54 + pass;
        string check = pass ? "cancelled_aborted_last" : "aborted_last";
        string want = pass ? "8 or 9" : "8";
        req_c last, taker;
        send_expect({check, " (a) owner opens"}, make_request(0, stream, 0, 0, 1, 0, 0, 1), 0);
        last = make_request(0, stream, 0, 0, 0, 1, 0, 2, 16, pass ? 1 : -1);
        taker = make_request(1, stream, 1, 0, 1, 0, 0, 1);
        in_gap_pct = 100;
        send(last);
        send(taker);
        wait_sent();
        cycles(60);
        wr(8'h40, 32'h0, 0);
        in_gap_pct = 0;
        wait_done(last);
        progress($sformatf("%s (b) owner's last-of-stream: request %0d (if 0 stream %0d) ends with status %0d, expected %s",
                           check, last.id, stream, last.status, want));
        if (!(last.status == 8 || (pass && last.status == 9)))
          fail($sformatf("%s (b) owner's last-of-stream: request %0d (if 0 stream %0d) ends with status %0d, expected %s",
                         check, last.id, stream, last.status, want));
        expect_status({check, " (c) interface 1 first-of-stream"}, taker, 0);
        wr(8'h40, 32'h1, 0);
        wr(8'h40, 32'h2, 0);
        send_expect({check, " (d) owner's next request"}, make_request(0, stream, 0, 0, 0, 1, 0, 1), 7);
        send_expect({check, " (e) owner's first-of-stream"}, make_request(0, stream, 0, 0, 1, 1, 0, 1), 7);
        send_expect({check, " (f) interface 1 last-of-stream"}, make_request(1, stream, 1, 0, 0, 1, 0, 2), 0);
        owner_reopens(check, 0, stream);
        drain();
      end
    endtask

    // Random requests of interfaces 0, 1 and 2 on streams 80 to 84, checked by the model in request order. Each
    // interface mostly works through a stream of its own choosing, and three requests in ten take a random stream
    // and random flags. Most batches hold their payload back, so that later requests pass the stream checks before
    // an earlier cancel beat arrives. In two batches an interface leaves run with requests held, most of them on a
    // stream of that batch alone (85 or 86), which the other two interfaces then try to take. Any request may carry
    // a cancel beat, so some are both cancelled and aborted, and some cancelled last-of-stream requests are
    // followed by another interface's first-of-stream request on the closed stream.
    static task automatic random_streams(int batches, int per_batch);
      req_c plan [$];
      int batch_end [$], leave_iface [$], leave_at [$];
      bit held [$];
      int current [3] = '{-1, -1, -1};
      int count [16];
      int late = 0, next = 0, leaving_openers = 0;
      int cancelled_last = 0, taken_after_cancel = 0, cancel_aborts = 0, cancel_abort_status [16];
      string check = "random_streams";

      // Plan every request before any time passes, so that the traffic depends on the seed alone and not on
      // the block's timing
      void'($urandom(seed));
      for (int b = 0; b < batches; b++) begin
        int leaving = (b == batches / 3) ? 1 : (b == 2 * batches / 3) ? 2 : -1;
        int spare = (leaving >= 0) ? 84 + leaving : -1;
        held.push_back(leaving >= 0 || $urandom_range(99) < 70);
        leave_iface.push_back(leaving);
        leave_at.push_back((leaving >= 0) ? plan.size() + 8 : -1);
        for (int k = 0; k < per_batch; k++) begin
          int iface, stream, aad, blocks, beats, cancel_at = -1;
          bit first, last, decrypt;
          if (leaving >= 0 && (k == 0 || k == 8)) current[leaving] = -1;
          if (leaving >= 0 && k >= 8) iface = (leaving + 1 + $urandom_range(1)) % 3;
          else if (leaving >= 0 && $urandom_range(3) != 0) iface = leaving;
          else iface = $urandom_range(2);
          if (leaving >= 0 && k >= 8 && $urandom_range(2) == 0) begin
            stream = spare;
            first = $urandom_range(1);
            last = $urandom_range(1);
          end else if ($urandom_range(9) < 3) begin
            stream = 80 + $urandom_range(4);
            first = ($urandom_range(99) < 40);
            last = ($urandom_range(99) < 35);
          end else begin
            first = (current[iface] < 0);
            if (first) current[iface] = (iface == leaving) ? spare : 80 + $urandom_range(4);
            stream = current[iface];
            last = ($urandom_range(99) < 35);
          end
          aad = (first && $urandom_range(3) == 0) ? $urandom_range(1, 40) : 0;
          blocks = $urandom_range(3);
          decrypt = ($urandom_range(3) == 0);
          beats = (aad + 15) / 16 + blocks + ((last && decrypt) ? 1 : 0);
          if (beats > 0 && $urandom_range(99) < 15) cancel_at = $urandom_range(beats - 1);

          // Every second opener of the leaving interface is cancelled, so that it is both cancelled and aborted
          if (iface == leaving && k < 8 && first && beats > 0) begin
            if (leaving_openers % 2 == 0) cancel_at = $urandom_range(beats - 1);
            leaving_openers++;
          end
          if (stream == current[iface] && (last || cancel_at >= 0)) current[iface] = -1;
          plan.push_back(make_request(iface, stream, iface, decrypt, first, last, aad, blocks, $urandom_range(1, 16),
                                      cancel_at));
        end
        batch_end.push_back(plan.size());
      end
      configure(0, 0, 255, 4000, 64);
      configure(1, 1, 255, 4000, 64);
      configure(2, 2, 255, 4000, 64);
      progress($sformatf("%s: %0d requests planned in %0d batches", check, plan.size(), batches));

      for (int b = 0; b < batches; b++) begin
        int waited = 0;
        in_gap_pct = held[b] ? 100 : 0;
        while (next < batch_end[b]) begin
          send(plan[next]);
          next++;

          // Leave run mid-batch
          if (next == leave_at[b]) begin
            wait_sent();
            cycles(30);
            wr(8'h40 + leave_iface[b], 32'h0, 0);
          end
        end

        // Release the held payload
        while ((desc_q.size() > 0 || desc_cur != null) && waited < 300) begin
          @(negedge clk);
          waited++;
        end
        cycles(20);
        in_gap_pct = 0;
        drain();
        if (leave_iface[b] >= 0) begin
          wr(8'h40 + leave_iface[b], 32'h1 | (leave_iface[b] << 8), 0);
          wr(8'h40 + leave_iface[b], 32'h2, 0);
        end
      end

      // Statuses, late requests and the cases a cancel meets
      foreach (plan[i]) begin
        if (!plan[i].done) continue;
        count[plan[i].status]++;
        if (plan[i].status == 9 && plan[i].cancel_at >= 0)
          for (int j = i + 1; j < plan.size(); j++)
            if (plan[j].stream == plan[i].stream && plan[j].accept_edge < plan[i].last_in_edge) late++;
        if (plan[i].cancel_at >= 0 && plan[i].aborted) begin
          cancel_aborts++;
          cancel_abort_status[plan[i].status]++;
        end

        // Next request of the stream after a cancelled last-of-stream request
        if (plan[i].status == 9 && plan[i].last) begin
          cancelled_last++;
          for (int j = i + 1; j < plan.size(); j++)
            if (plan[j].stream == plan[i].stream) begin
              if (plan[j].first && plan[j].iface != plan[i].iface && plan[j].status == 0) taken_after_cancel++;
              break;
            end
        end
      end
      progress($sformatf("%s: %0d requests, status 0: %0d, 7: %0d, 8: %0d, 9: %0d, 10: %0d; %0d accepted before an earlier cancel beat of their stream",
                         check, plan.size(), count[0], count[7], count[8], count[9], count[10], late));
      progress($sformatf("%s: %0d cancelled last-of-stream requests, %0d of their streams next taken by another interface; %0d cancelled requests met a leave from run, %0d ended with status 7, %0d with 8, %0d with 9",
                         check, cancelled_last, taken_after_cancel, cancel_aborts, cancel_abort_status[7],
                         cancel_abort_status[8], cancel_abort_status[9]));
      if (count[0] + count[7] + count[8] + count[9] + count[10] != plan.size())
        fail($sformatf("%s: %0d of %0d requests completed with a stream-check status", check,
                       count[0] + count[7] + count[8] + count[9] + count[10], plan.size()));
      if (count[7] < 20 || count[8] < 2 || count[9] < 5 || late < 10)
        fail($sformatf("%s: traffic too tame: %0d stream-check rejects, %0d aborts, %0d cancels, %0d requests behind a cancel",
                       check, count[7], count[8], count[9], late));
      if (cancelled_last < 5 || taken_after_cancel < 2 || cancel_abort_status[8] + cancel_abort_status[9] < 3)
        fail($sformatf("%s: traffic too tame: %0d cancelled last-of-stream requests, %0d streams taken after one, %0d cancelled requests aborted",
                       check, cancelled_last, taken_after_cancel, cancel_abort_status[8] + cancel_abort_status[9]));
    endtask

    static task automatic test_streams();
      int counts [3] = '{256, 255, 257};
      int key_streams [3] = '{33, 34, 35};
      int run_streams [3] = '{44, 45, 46};
      longint start;
      load_key(0, random_block());
      load_key(1, random_block());
      load_key(3, random_block());
      configure(0, 0, 255, 4000, 16);
      configure(1, 1, 255, 4000, 16);
      desc_rate_check = 1;
      progress("interfaces 0 and 1 in run on slots 0 and 1");

      // Break stream 42 with a cancel, then reject its last-of-stream request
      send_expect("cancel_rejected_last (a) cancel", make_request(0, 42, 0, 0, 1, 0, 0, 3, 16, 1), 9);
      send_expect("cancel_rejected_last (b) last-of-stream", make_request(0, 42, 0, 0, 0, 1, 0, 1), 7);
      send_expect("cancel_rejected_last (c) interface 1 first-of-stream", make_request(1, 42, 1, 0, 1, 1, 0, 1), 7);
      drain();
      owner_reopens("cancel_rejected_last", 0, 42);
      cancelled_last();
      aborted_last();

      // Abort the opening request; the owner's leave from run frees the stream for another interface
      begin
        req_c victim = make_request(0, 43, 0, 0, 1, 0, 0, 3);
        in_gap_pct = 100;
        send(victim);
        wait_sent();
        cycles(60);
        wr(8'h40, 32'h0, 0);
        in_gap_pct = 0;
        expect_status("abort_rejected_last (a) abort", victim, 8);
        wr(8'h40, 32'h1, 0);
        wr(8'h40, 32'h2, 0);
        send_expect("abort_rejected_last (b) last-of-stream", make_request(0, 43, 0, 0, 0, 1, 0, 1), 7);
        send_expect("abort_rejected_last (c) interface 1 first-of-stream", make_request(1, 43, 1, 0, 1, 1, 0, 0), 0);
      end

      // Reject last-of-stream requests at admission
      rejected_last("wrong_slot_rejected_last", 47, 2);
      rejected_last("malformed_rejected_last", 48, 6);
      quota_rejected_last("quota_rejected_last", 49);
      drain();

      // Load slot 3 between stream openings, so that stream 35 sees 257 loads, stream 33 256 and stream 34 255
      configure(1, 3, 255, 4000, 16);
      start = edge_count;
      open_stream("key_generation_wrap", 1, 35);
      load_key(3, random_block());
      open_stream("key_generation_wrap", 1, 33);
      load_key(3, random_block());
      open_stream("key_generation_wrap", 1, 34);
      for (int k = 0; k < 255; k++) load_key(3, random_block());
      progress($sformatf("key_generation_wrap: 257 loads of slot 3 in %0d edges", edge_count - start));
      foreach (key_streams[k]) begin
        string check = $sformatf("key_generation_wrap, %0d loads", counts[k]);
        send_expect({check, ", last-of-stream"}, make_request(1, key_streams[k], 3, 0, 0, 1, 0, 2), 7);
        drain();
        send_expect({check, ", broken"}, make_request(1, key_streams[k], 3, 0, 0, 0, 0, 1), 7);
        owner_reopens(check, 1, key_streams[k]);
      end
      key_generation_wrap_busy();

      // Take the owner out of run as often; its next request fails (B1) or interface 1 takes the stream (B2)
      configure(1, 1, 255, 4000, 16);
      for (int pass = 0; pass < 2; pass++) begin
        string name = pass ? "epoch_wrap B2" : "epoch_wrap B1";
        longint writes_start;
        int writes;
        open_stream(name, 0, 46);
        leave_and_return(1);
        open_stream(name, 0, 44);
        leave_and_return(1);
        open_stream(name, 0, 45);
        writes_start = edge_count;
        writes = leave_writes;
        leave_and_return(255);
        writes = leave_writes - writes;
        progress($sformatf("%s: 257 leaves from run of interface 0, the last 255 by %0d ring writes in %0d edges (%0.1f edges, %0.1f ns a write)",
                           name, writes, edge_count - writes_start, real'(edge_count - writes_start) / real'(writes),
                           real'(edge_count - writes_start) * period_ns / real'(writes)));
        foreach (run_streams[k]) begin
          string check = $sformatf("%s, %0d leaves", name, counts[k]);
          if (pass == 0) begin
            send_expect({check, ", owner's last-of-stream"}, make_request(0, run_streams[k], 0, 0, 0, 1, 0, 1), 7);
            drain();
            send_expect({check, ", broken"}, make_request(0, run_streams[k], 0, 0, 0, 0, 0, 1), 7);
            owner_reopens(check, 0, run_streams[k]);
          end else begin
            send_expect({check, ", interface 1 first-of-stream"}, make_request(1, run_streams[k], 1, 0, 1, 1, 0, 0), 0);
            drain();
          end
        end
      end
      drain();

      // Late stream breaks
      late_breaks();
      random_streams(12, 24);
      progress($sformatf("%0d descriptors checked", retired_count));
    endtask

    // Read IF_STATE and check the state, bound slot, draining bit and run epoch
    static task automatic expect_state(string check, int iface, int state, bit draining, int epoch);
      logic [31:0] value;
      string want;
      want = $sformatf("state %0d, slot %0d, %0s, epoch %0d", state, ifaces[iface].slot,
                       draining ? "draining" : "not draining", epoch);
      reg_read(8'h40 + iface, value);
      progress($sformatf("%s: IF_STATE of interface %0d reads %h, expected %s", check, iface, value, want));
      if (value[1:0] != state || value[13:8] != ifaces[iface].slot || value[16] != draining || value[31:24] != 8'(epoch))
        fail($sformatf("%s: IF_STATE of interface %0d reads %h, expected %s", check, iface, value, want));
    endtask

    static task automatic read_epoch(int iface, output int epoch);
      logic [31:0] value;
      reg_read(8'h40 + iface, value);
      epoch = value[31:24];
    endtask

    // Release exactly the given number of output beats, then hold pay_out_ready low again
    static task automatic release_beats(int count);
      int waited = 0;
      int beats_before = rate_out_edges.size();
      rate_track = 1;
      out_release = count;
      out_ready_mode = 3;
      while (out_release > 0 && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      out_ready_mode = 1;
      rate_track = 0;
      if (rate_out_edges.size() - beats_before != count)
        fail($sformatf("%0d output beats left, %0d released", rate_out_edges.size() - beats_before, count));
    endtask

    // Send a one-block whole-stream request of interface 2 and wait until its descriptor is taken
    static task automatic send_held(ref req_c held [$], input int stream);
      held.push_back(make_request(2, stream, 2, 0, 1, 1, 0, 1));
      send(held[held.size() - 1], 0);
      wait_sent();
    endtask

    // Request A of interface 2 keeps its output in the block while pay_out_ready is low, and locked interface 3
    // fills the block behind it with descriptors that are refused with status 1 and carry no payload
    static task automatic fill_behind(ref req_c held [$], input int count, input int stream);
      held.push_back(make_request(2, stream, 2, 0, 1, 1, 0, 1));
      send(held[held.size() - 1], 0);
      for (int k = 1; k < count; k++) begin
        held.push_back(make_request(3, 250, 3, 0, 0, 0, 0, 0));
        send(held[held.size() - 1], 1);
      end
    endtask

    // Interface 0 leaves run while the given number of requests of other interfaces are held
    static task automatic drain_full(int count);
      string check = $sformatf("drain_full, %0d held", count);
      req_c held [$];
      int epoch, taken = 0;
      read_epoch(0, epoch);
      out_ready_mode = 1;
      fill_behind(held, count, 5);
      wait_sent(2000);
      cycles(100);
      foreach (held[k]) if (held[k].accept_edge >= 0 && !held[k].done) taken++;
      progress($sformatf("%s: %0d descriptors accepted and held, pay_out_ready low", check, taken));
      if (taken != count) fail($sformatf("%s: %0d of %0d descriptors held in the block", check, taken, count));

      wr(8'h40, 32'h0, 0);
      expect_state({check, ", after leaving run"}, 0, 0, 1, epoch + 1);
      wr(8'h40, 32'h1, 0);
      wr(8'h40, 32'h2, 1);

      // Release the held requests
      out_ready_mode = 2;
      drain();
      expect_state({check, ", held requests gone"}, 0, ifaces[0].state, 0, epoch + 1);
      wr(8'h40, 32'h2, 0);
      out_ready_mode = 0;
    endtask

    // A load of slot 1 waits behind 32 held requests, eight of them on slot 1, which finish under the old key
    static task automatic key_load_full();
      string check = "key_load_full";
      req_c held [$];
      block_t new_key = random_block();
      int waited = 0, high_edges = 0, done_ok = 0;
      longint first_high = -1, left_edge = -1;
      out_ready_mode = 1;
      fill_behind(held, 24, 11);
      for (int k = 0; k < 8; k++) begin
        held.push_back(make_request(1, 64 + k, 1, 0, 1, 1, 0, 1));
        send(held[held.size() - 1], 0);
      end
      wait_sent(2000);
      cycles(100);
      key_q.push_back({2'd0, 6'd1, new_key});
      while (!slots[1].busy && waited < 200) begin
        @(negedge clk);
        waited++;
      end
      if (!slots[1].busy) fail($sformatf("%s: key word for slot 1 not accepted", check));

      // Hold the output for three times as long as a load takes on an idle block
      for (int k = 0; k < 400; k++) begin
        @(negedge clk);
        if (key_ready) begin
          if (first_high < 0) first_high = edge_count + 1;
          high_edges++;
        end
      end
      progress($sformatf("%s: load of slot 1 accepted at edge %0d with 32 requests held, key_ready high on %0d of the next 400 edges",
                         check, slots[1].command_edge, high_edges));
      if (high_edges > 0)
        fail($sformatf("%s: key_ready high again at edge %0d, %0d edges after the load of slot 1, with all 32 requests held",
                       check, first_high, first_high - slots[1].command_edge));

      // Release and finish the load
      out_ready_mode = 2;
      waited = 0;
      while (slots[1].busy && waited < 4000) begin
        @(negedge clk);
        waited++;
      end
      bench_key[1] = new_key;
      if (slots[1].busy) fail($sformatf("%s: load of slot 1 does not end once the output is released", check));
      foreach (held[k]) wait_done(held[k]);
      foreach (held[k]) begin
        if (held[k].return_hi > left_edge) left_edge = held[k].return_hi;
        if (k >= 24 && held[k].status == 0) done_ok++;
      end
      progress($sformatf("%s: the 32 requests left by edge %0d, key_ready high again at edge %0d; %0d of the 8 requests of slot 1 done",
                         check, left_edge, slots[1].ready_edge, done_ok));
      if (high_edges == 0 && slots[1].ready_edge <= left_edge)
        fail($sformatf("%s: key_ready high again at edge %0d, before the last held request left at edge %0d", check,
                       slots[1].ready_edge, left_edge));
      out_ready_mode = 0;
      drain();
    endtask

    static task automatic test_drain();
      req_c held [$];
      longint released_edge;
      block_t new_key = random_block();
      int waited = 0;
      int epoch [2];
      for (int i = 0; i < 3; i++) begin
        load_key(i, random_block());
        configure(i, i, 255, 4000, 16);
      end
      read_epoch(0, epoch[0]);
      read_epoch(1, epoch[1]);
      desc_rate_check = 1;
      out_ready_mode = 1;
      progress("interfaces 0, 1 and 2 in run on slots 0, 1 and 2, pay_out_ready low");

      // Take interfaces 0 and 1 out of run with different requests held
      send_held(held, 5);
      cycles(150);
      wr(8'h40, 32'h0, 0);
      send_held(held, 6);
      cycles(150);
      wr(8'h41, 32'h0, 0);
      expect_state("drain_leaves, before release", 1, 0, 1, epoch[1] + 1);
      send_held(held, 7);
      cycles(150);
      release_beats(4);
      released_edge = rate_out_edges[rate_out_edges.size() - 1];
      cycles(50);
      progress($sformatf("drain_leaves: requests A and B left by edge %0d, C still held: %0d completions of 3",
                         released_edge, int'(held[0].done) + int'(held[1].done) + int'(held[2].done)));
      if (!held[0].done || !held[1].done || held[2].done)
        fail("drain_leaves: requests A and B should have left and C should be held");
      expect_state("drain_leaves, A and B gone", 0, 0, 0, epoch[0] + 1);
      expect_state("drain_leaves, A and B gone", 1, 0, 0, epoch[1] + 1);
      wr(8'h41, 32'h1 | (1 << 8), 0);
      wr(8'h41, 32'h2, 0);
      expect_state("drain_leaves, run again with C held", 1, 2, 0, epoch[1] + 1);
      out_ready_mode = 0;
      drain();
      wr(8'h40, 32'h1, 0);
      wr(8'h40, 32'h2, 0);

      // Start a key load of slot 1 behind A, then take interface 0 out of run with A and B held and C following
      held.delete();
      out_ready_mode = 1;
      send_held(held, 8);
      cycles(150);
      key_q.push_back({2'd0, 6'd1, new_key});
      while (!slots[1].busy && waited < 200) begin
        @(negedge clk);
        waited++;
      end
      if (!slots[1].busy) fail("drain_key_load: key word for slot 1 not accepted");
      send_held(held, 9);
      cycles(150);
      wr(8'h40, 32'h0, 0);
      send_held(held, 10);
      cycles(150);
      if (!slots[1].busy) fail("drain_key_load: load of slot 1 ended while request A was held");
      release_beats(4);
      waited = 0;
      while (slots[1].busy && waited < 4000) begin
        @(negedge clk);
        waited++;
      end
      bench_key[1] = new_key;
      if (slots[1].busy) fail("drain_key_load: load of slot 1 does not end once A has left");
      cycles(50);
      progress($sformatf("drain_key_load: load of slot 1 ended at edge %0d after A and B left by %0d, C still held: %0d completions of 3",
                         slots[1].ready_edge, rate_out_edges[rate_out_edges.size() - 1],
                         int'(held[0].done) + int'(held[1].done) + int'(held[2].done)));
      if (!held[0].done || !held[1].done || held[2].done)
        fail("drain_key_load: requests A and B should have left and C should be held");
      expect_state("drain_key_load, A and B gone", 0, 0, 0, epoch[0] + 2);
      wr(8'h40, 32'h1, 0);
      wr(8'h40, 32'h2, 0);
      expect_state("drain_key_load, run again with C held", 0, 2, 0, epoch[0] + 2);
      out_ready_mode = 0;
      drain();

      // Block at its fullest
      wr(8'h43, 32'h1 | (3 << 8), 0);
      for (int count = 30; count <= 33; count++) drain_full(count);
      key_load_full();
      progress($sformatf("%0d descriptors checked", retired_count));
    endtask

    // Known-answer cases

    static task automatic sends_idle(int limit = 20000);
      int waited = 0;
      bit busy = 1;
      while (busy && waited < limit) begin
        busy = (desc_q.size() > 0 || desc_cur != null || key_q.size() > 0);
        foreach (in_q[k]) if (in_q[k].in_sent < in_q[k].in_data.size()) busy = 1;
        if (busy) begin
          @(negedge clk);
          waited++;
        end
      end
      if (busy) fail("case sends do not complete");
    endtask

    static task automatic run_case(string name);
      string path = {"tests/cases/", name, ".hex"};
      int fd, records = 0, waited = 0;
      int outputs = 0, completions = 0;
      req_c need [$];
      req_c last_header = null;
      fd = $fopen(path, "r");
      if (fd == 0) begin
        fail($sformatf("case file %s is missing", path));
        return;
      end
      $fclose(fd);
      foreach (case_records[i]) case_records[i] = '0;
      $readmemh(path, case_records);

      // Start from a block just out of reset
      both_reset_pulse();
      wait_key_ready();
      cycles(5);

      // Expected outputs are known before anything is sent
      for (int i = 0; i < 4096; i++) begin
        if (case_records[i][255:248] == 8'hff) break;
        if (case_records[i][255:248] == 8'h06) begin
          kat_out_data.push_back(case_records[i][127:0]);
          kat_out_side.push_back(case_records[i][143:128]);
          outputs++;
        end
        if (case_records[i][255:248] == 8'h07) begin
          kat_cpl.push_back(case_records[i][31:0]);
          completions++;
        end
      end
      kat_active = 1;

      for (int i = 0; i < 4096; i++) begin
        logic [255:0] rec = case_records[i];
        logic [7:0] kind = rec[255:248];
        records++;
        if (kind == 8'hff) break;
        case (kind)
          8'h01: begin
            int waited_key = 0;
            @(negedge clk);
            key_q.push_back(rec[135:0]);
            while ((key_q.size() > 0 || slots[rec[133:128]].busy || !key_ready) && waited_key < 20000) begin
              @(negedge clk);
              waited_key++;
            end
            if (waited_key >= 20000) fail("case key command does not complete");
          end
          8'h02: configure(rec[5:0], rec[13:8], rec[23:16], rec[39:24], rec[47:40]);
          8'h03: begin
            req_c r = new();
            logic [95:0] h = rec[95:0];
            r.id = next_id++;
            r.header = h;
            r.iface = h[5:0];
            r.stream = h[13:6];
            r.slot = h[19:14];
            r.decrypt = h[20];
            r.first = h[21];
            r.last = h[22];
            r.tag = h[30:23];
            r.aad = h[42:31];
            r.blocks = h[52:43];
            r.has_iv = h[21];
            r.malformed = (h[95:53] != 0) || (r.aad != 0 && !r.first);
            r.iv_beat = '0;
            r.planned = (r.in_beats() == 0);
            if (!r.planned) need.push_back(r);
            desc_q.push_back(r);
            last_header = r;
          end
          8'h04: if (last_header != null) last_header.iv_beat = rec[95:0];
          8'h05: begin
            if (need.size() == 0) fail($sformatf("case record %0d: payload beat with no descriptor", i));
            else begin
              req_c r = need[0];
              r.in_data.push_back(rec[127:0]);
              r.in_side.push_back(rec[143:128]);
              if (rec[133]) r.cancel_at = r.in_data.size() - 1;
              if (rec[133] || r.in_data.size() == r.in_beats()) begin
                r.planned = 1;
                void'(need.pop_front());
              end
            end
          end
          8'h06, 8'h07: ;
          8'h08: begin
            sends_idle();
            cycles(rec[31:0]);
          end
          default: fail($sformatf("case %s record %0d has unknown type %h", name, i, kind));
        endcase
      end
      if (case_records[records - 1][255:248] != 8'hff) fail($sformatf("case %s has no end record", name));
      if (need.size() > 0) fail($sformatf("case %s leaves %0d descriptors without all their payload", name, need.size()));
      while ((kat_out_data.size() > 0 || kat_cpl.size() > 0) && waited < 40000) begin
        @(negedge clk);
        waited++;
      end
      if (kat_out_data.size() > 0 || kat_cpl.size() > 0)
        fail($sformatf("case %s: %0d output beats and %0d completions never came", name, kat_out_data.size(),
                       kat_cpl.size()));
      drain();
      kat_active = 0;
      progress($sformatf("case %s: %0d records, %0d output beats and %0d completions match", name, records, outputs,
                         completions));
    endtask

    static task automatic test_kat();
      string list = "";
      string names [$];
      string item = "";
      if (!$value$plusargs("cases=%s", list)) list = DEFAULT_CASES;
      foreach (list[i]) begin
        if (list[i] == ",") begin
          if (item.len() > 0) names.push_back(item);
          item = "";
        end else item = {item, list[i]};
      end
      if (item.len() > 0) names.push_back(item);
      if (names.size() == 0) fail("no known-answer cases named");
      foreach (names[k]) run_case(names[k]);
    endtask

  endclass

  // ---------------------------------------------------------------------------
  // Run

  initial begin : watchdog
    longint limit_ns;
    limit_ns = 400000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1.0ns);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, limit_ns));
    finish_run();
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stages=%d", stages));
    void'($urandom(seed));
    model_reset();
    if (model_selftest() != 0) begin
      fail("SM4-GCM model fails its known answers");
      finish_run();
    end
    $display("test %s: model self-test passed (SM4 example, SM4-GCM example)", test_name);
    if (stages != 16 && stages != 32) begin
      fail($sformatf("+stages=%0d names no build; 16 and 32 are the choices", stages));
      finish_run();
    end
    $display("test %s: judging a %0d-stage build", test_name, stages);
    bench_tasks::power_on();
    case (test_name)
      "workload": bench_tasks::test_workload();
      "pace": bench_tasks::test_pace();
      "kat": bench_tasks::test_kat();
      "quota": bench_tasks::test_quota();
      "abort": bench_tasks::test_abort();
      "bist": bench_tasks::test_bist();
      "core_reset": bench_tasks::test_core_reset();
      "ring_reset": bench_tasks::test_ring_reset();
      "both_reset": bench_tasks::test_both_reset();
      "streams": bench_tasks::test_streams();
      "drain": bench_tasks::test_drain();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    traffic_on = 0;
    bench_tasks::drain();
    if (req_list.size() > 0 || in_q.size() > 0 || kat_out_data.size() > 0 || kat_cpl.size() > 0)
      fail("requests or expected outputs left at the end");
    $display("FIGURE cycles %0d", edge_count);
    progress($sformatf("finished with %0d errors", errors));
    finish_run();
  end

endmodule
