-- DPE quota and stream context pipeline

const
  IFACES: 2;
  STREAMS: 2;
  FIFO_DEPTH: 2;
  MAX_IN_FLIGHT: 2;
  COUNT_MOD: 3;     -- issued and returned counters
  CHAIN_MOD: 3;     -- stream counters and partial-tag chain
  LIMIT_0: 1;
  LIMIT_1: 2;

  -- The quota pipeline and the counter unit with the partial tag are
  -- checked one at a time. Each sees an environment that can do anything
  -- the other part can, so the state count stays small.
  CHECK_QUOTA: true;

  -- Design choices. Setting one to false gives the pipeline as first
  -- specified, and the checker then finds a trace.
  TAG_EPOCH_AT_LEAVE: true;
  CLEAR_BEFORE_RUN: true;
  OPEN_AT_CHECK: true;
  STALL_READ_ON_WRITE: true;
  BYPASS_AFTER_UPDATE: true;

type
  IfaceId: 0..IFACES-1;
  StreamId: 0..STREAMS-1;
  Count: 0..COUNT_MOD-1;
  Chain: 0..CHAIN_MOD-1;
  FifoIndex: 0..FIFO_DEPTH-1;
  FifoCount: 0..FIFO_DEPTH;
  OpKind: enum { OP_NONE, OP_DESC, OP_CLEAR };

  QuotaOp: record
    kind: OpKind;
    iface: IfaceId;
    in_run: boolean;
    epoch: boolean;
    expect_charged: boolean;   -- ghost: sequential decision
    expect_issued: Count;      -- ghost: sequential issued count after the op
    clear_value: Count;
    issued_read: Count;
    returned_read: Count;
  end;

  Result: record
    valid: boolean;
    iface: IfaceId;
    issued: Count;
  end;

  TagReturn: record
    valid: boolean;
    iface: IfaceId;
    epoch: boolean;
    current: boolean;
  end;

  Context: record
    owner: IfaceId;
    counter: Chain;
  end;

  Request: record
    iface: IfaceId;
    stream: StreamId;
    first: boolean;
    last: boolean;
    ok: boolean;
    expect_open: boolean;      -- ghost: sequential context before the check
    expect_context: Context;
    expect_chain: Chain;       -- ghost: partial tag before the request
  end;

  ReadStage: record
    valid: boolean;
    age: 0..1;
    request: Request;
    open: boolean;
    data: Context;
  end;

  WriteRegister: record
    valid: boolean;
    pending: boolean;
    stream: StreamId;
    context: Context;
  end;

var
  -- interfaces and ghost sequential quota
  run: array [IfaceId] of boolean;
  epoch: array [IfaceId] of boolean;
  clear_pending: array [IfaceId] of boolean;
  clear_value: array [IfaceId] of Count;
  ghost_issued: array [IfaceId] of Count;
  ghost_returned: array [IfaceId] of Count;
  held_current: array [IfaceId] of 0..LIMIT_1;
  held_old: array [IfaceId] of 0..LIMIT_1;

  -- quota pipeline
  stage_p: QuotaOp;
  stage_a1: QuotaOp;
  stage_a2: QuotaOp;
  results: array [1..3] of Result;
  rf_issued: array [IfaceId] of Count;
  returned: array [IfaceId] of Count;
  tag_0: TagReturn;
  tag_1: TagReturn;

  -- counter unit
  unit_fifo: array [FifoIndex] of Request;
  unit_count: FifoCount;
  read_stage: ReadStage;
  write_register: WriteRegister;
  context_memory: array [StreamId] of Context;
  open_flag: array [StreamId] of boolean;
  ghost_open: array [StreamId] of boolean;
  ghost_context: array [StreamId] of Context;

  -- payload side and partial tag
  pay_fifo: array [FifoIndex] of Request;
  pay_count: FifoCount;
  current_valid: boolean;
  current: Request;
  beat_gap: boolean;
  accumulator: Chain;
  previous_valid: boolean;
  previous_stream: StreamId;
  previous_ok: boolean;
  prefetch_valid: boolean;
  prefetch: Chain;
  tag_write_pending: boolean;
  tag_write_stream: StreamId;
  tag_write_value: Chain;
  partial_tag: array [StreamId] of Chain;
  pay_open: array [StreamId] of boolean;
  ghost_chain: array [StreamId] of Chain;

function limit(i: IfaceId): Count;
begin
  if i = 0 then return LIMIT_0; else return LIMIT_1; end;
end;

function outstanding(issued: Count; back: Count): Count;
begin
  return (issued + COUNT_MOD - back) % COUNT_MOD;
end;

function empty_op(): QuotaOp;
var op: QuotaOp;
begin
  undefine op;
  op.kind := OP_NONE;
  return op;
end;

-- Count requests of an interface that are still held anywhere
function held(i: IfaceId): boolean;
begin
  if (stage_p.kind = OP_DESC & stage_p.iface = i)
     | (stage_a1.kind = OP_DESC & stage_a1.iface = i)
     | (stage_a2.kind = OP_DESC & stage_a2.iface = i) then
    return true;
  end;
  return held_current[i] > 0 | held_old[i] > 0;
end;

-- Count requests that may reach the counter unit
function in_flight(): 0..8;
var n: 0..8;
begin
  n := unit_count + pay_count;
  if read_stage.valid then n := n + 1; end;
  if current_valid then n := n + 1; end;
  if stage_p.kind = OP_DESC & stage_p.in_run then n := n + 1; end;
  if stage_a1.kind = OP_DESC & stage_a1.in_run then n := n + 1; end;
  if stage_a2.kind = OP_DESC & stage_a2.in_run then n := n + 1; end;
  return n;
end;

-- Shift every count of an interface so that its sequential returned count
-- reads zero. Counts are only compared with each other, and a clear writes
-- its own carried value, so the shift keeps the behaviour.
procedure shift(var value: Count; amount: Count);
begin
  if !isundefined(value) then value := (value + COUNT_MOD - amount) % COUNT_MOD; end;
end;

procedure shift_op(var op: QuotaOp; i: IfaceId; amount: Count);
begin
  if op.kind != OP_NONE then
    if op.iface = i then
      shift(op.expect_issued, amount);
      shift(op.clear_value, amount);
      shift(op.issued_read, amount);
      shift(op.returned_read, amount);
    end;
  end;
end;

procedure normalise();
var amount: Count;
begin
  for i: IfaceId do
    amount := ghost_returned[i];
    shift(ghost_issued[i], amount);
    shift(ghost_returned[i], amount);
    shift(rf_issued[i], amount);
    shift(returned[i], amount);
    shift(clear_value[i], amount);
    for w: 1..3 do
      if results[w].valid then
        if results[w].iface = i then shift(results[w].issued, amount); end;
      end;
    end;
    shift_op(stage_p, i, amount);
    shift_op(stage_a1, i, amount);
    shift_op(stage_a2, i, amount);
  end;
end;

function clear_in_flight(i: IfaceId): boolean;
begin
  return clear_pending[i]
    | (stage_p.kind = OP_CLEAR & stage_p.iface = i)
    | (stage_a1.kind = OP_CLEAR & stage_a1.iface = i)
    | (stage_a2.kind = OP_CLEAR & stage_a2.iface = i);
end;

startstate "reset"
begin
  for i: IfaceId do
    run[i] := false;
    epoch[i] := false;
    clear_pending[i] := false;
    undefine clear_value[i];
    ghost_issued[i] := 0;
    ghost_returned[i] := 0;
    held_current[i] := 0;
    held_old[i] := 0;
    rf_issued[i] := 0;
    returned[i] := 0;
  end;
  stage_p := empty_op();
  stage_a1 := empty_op();
  stage_a2 := empty_op();
  for w: 1..3 do undefine results[w]; results[w].valid := false; end;
  undefine tag_0; tag_0.valid := false;
  undefine tag_1; tag_1.valid := false;

  undefine unit_fifo;
  unit_count := 0;
  undefine read_stage; read_stage.valid := false;
  undefine write_register; write_register.valid := false; write_register.pending := false;
  undefine context_memory;
  for s: StreamId do
    open_flag[s] := false;
    ghost_open[s] := false;
    pay_open[s] := false;
    partial_tag[s] := 0;
    ghost_chain[s] := 0;
  end;
  undefine ghost_context;

  undefine pay_fifo;
  pay_count := 0;
  current_valid := false;
  undefine current;
  beat_gap := false;
  accumulator := 0;
  previous_valid := false;
  undefine previous_stream;
  undefine previous_ok;
  prefetch_valid := false;
  undefine prefetch;
  tag_write_pending := false;
  undefine tag_write_stream;
  undefine tag_write_value;
end;

-- Move a request into a queue
procedure push(var fifo: array [FifoIndex] of Request; var count: FifoCount; request: Request);
begin
  assert count < FIFO_DEPTH "request queue overflow";
  fifo[count] := request;
  count := count + 1;
end;

procedure pop(var fifo: array [FifoIndex] of Request; var count: FifoCount);
begin
  for q: FifoIndex do
    if q + 1 < count then fifo[q] := fifo[q + 1]; end;
  end;
  count := count - 1;
  undefine fifo[count];
end;

-- One clk edge. The quota part takes a descriptor of an interface (1 or
-- 2, 0 for none), a tag leaving (1 or 2 for a request charged in the
-- current epoch, 3 or 4 for one of an old epoch) and a ring write (1 or 2
-- leave run, 3 or 4 enter run). The context part takes a charged request
-- (1 to 12: interface, stream, and first or last packed in bits) and sees
-- a payload beat offered on every edge. Every register takes its next
-- value from the values before the edge.
ruleset descriptor: 0..12; leaving: 0..4; ring: 0..4 do
  rule "clk edge"
    (CHECK_QUOTA
     & descriptor <= 2
     & (leaving = 0
        | (leaving <= 2 & held_current[leaving - 1] > 0)
        | (leaving >= 3 & held_old[leaving - 3] > 0))
     & (ring = 0
        | (ring <= 2 & run[ring - 1])
        | (ring >= 3 & !run[ring - 3] & !held(ring - 3)
           & (!CLEAR_BEFORE_RUN | !clear_in_flight(ring - 3)))))
    | (!CHECK_QUOTA & leaving = 0 & ring = 0
       & (descriptor = 0 | in_flight() < MAX_IN_FLIGHT))
  ==>
  var
    old_run: array [IfaceId] of boolean;
    old_epoch: array [IfaceId] of boolean;
    old_returned: array [IfaceId] of Count;
    old_rf: array [IfaceId] of Count;
    old_results: array [1..3] of Result;
    old_a2: QuotaOp;
    old_tag_1: TagReturn;
    old_read: ReadStage;
    old_write: WriteRegister;
    old_memory: array [StreamId] of Context;
    old_open: array [StreamId] of boolean;
    old_unit_count: FifoCount;
    old_pay_count: FifoCount;
    old_partial: array [StreamId] of Chain;
    old_current_valid: boolean;
    old_accumulator: Chain;

    op: QuotaOp;
    i: IfaceId;
    s: StreamId;
    base: Count;
    charged: boolean;
    found: boolean;
    new_result: Result;
    request: Request;
    context_in: Context;
    open_in: boolean;
    ok: boolean;
    new_context: Context;
    read_port_busy: boolean;
    tag_port_busy: boolean;
    leave: TagReturn;
    started: boolean;
    ready: boolean;
    value: Chain;
  begin
    old_run := run;
    old_epoch := epoch;
    old_returned := returned;
    old_rf := rf_issued;
    old_results := results;
    old_a2 := stage_a2;
    old_tag_1 := tag_1;
    old_read := read_stage;
    old_write := write_register;
    old_memory := context_memory;
    old_open := open_flag;
    old_unit_count := unit_count;
    old_pay_count := pay_count;
    old_partial := partial_tag;
    old_current_valid := current_valid;
    old_accumulator := accumulator;

    if CHECK_QUOTA then
      -- Increment returned counts from the second tag register
      if old_tag_1.valid then
        i := old_tag_1.iface;
        if (TAG_EPOCH_AT_LEAVE & old_tag_1.current)
           | (!TAG_EPOCH_AT_LEAVE & old_tag_1.epoch = old_epoch[i]) then
          returned[i] := (returned[i] + 1) % COUNT_MOD;
        end;
      end;

      -- Check and update in A3, bypassing from the newest matching result
      undefine new_result;
      new_result.valid := false;
      if old_a2.kind != OP_NONE then
        i := old_a2.iface;
        found := false;
        for w: 1..3 do
          if !found & old_results[w].valid & old_results[w].iface = i then
            base := old_results[w].issued;
            found := true;
          end;
        end;
        if !found & old_a2.kind = OP_DESC & old_a2.in_run then base := old_a2.issued_read; end;
        new_result.valid := true;
        new_result.iface := i;
        if old_a2.kind = OP_CLEAR then
          new_result.issued := old_a2.clear_value;
          returned[i] := old_a2.clear_value;
        else
          charged := old_a2.in_run;
          if charged then charged := outstanding(base, old_a2.returned_read) < limit(i); end;
          assert charged = old_a2.expect_charged
            "quota: tag check differs from the sequential model";
          if found | old_a2.in_run then new_result.issued := base;
          else new_result.issued := old_rf[i]; end;
          if charged then
            new_result.issued := (base + 1) % COUNT_MOD;
            assert new_result.issued = old_a2.expect_issued
              "quota: issued count differs from the sequential model";
            if old_a2.epoch = old_epoch[i] then
              held_current[i] := held_current[i] + 1;
            else
              held_old[i] := held_old[i] + 1;
            end;
          end;
        end;
      end;

      -- Write the register file from W1 and shift the results
      if old_results[1].valid then
        rf_issued[old_results[1].iface] := old_results[1].issued;
      end;
      results[3] := old_results[2];
      results[2] := old_results[1];
      results[1] := new_result;

      -- Register the A1 read data and the returned count in A2
      op := stage_a1;
      if op.kind = OP_DESC & op.in_run then
        op.issued_read := old_rf[op.iface];
        op.returned_read := old_returned[op.iface];
      end;
      stage_a2 := op;
      stage_a1 := stage_p;

      -- Register a descriptor in P, or else a pending clear
      if descriptor > 0 then
        undefine op;
        op.kind := OP_DESC;
        op.iface := descriptor - 1;
        op.in_run := old_run[op.iface];
        op.epoch := old_epoch[op.iface];
        i := op.iface;
        op.expect_charged := op.in_run
          & outstanding(ghost_issued[i], ghost_returned[i]) < limit(i);
        if op.expect_charged then
          ghost_issued[i] := (ghost_issued[i] + 1) % COUNT_MOD;
          op.expect_issued := ghost_issued[i];
        else
          undefine op.epoch;
        end;
        stage_p := op;
      elsif clear_pending[0] | clear_pending[1] then
        undefine op;
        op.kind := OP_CLEAR;
        if clear_pending[0] then op.iface := 0; else op.iface := 1; end;
        op.clear_value := clear_value[op.iface];
        clear_pending[op.iface] := false;
        undefine clear_value[op.iface];
        stage_p := op;
      else
        stage_p := empty_op();
      end;

      -- Register a leaving tag
      undefine leave;
      leave.valid := false;
      if leaving > 0 then
        leave.valid := true;
        if leaving <= 2 then
          leave.iface := leaving - 1;
          leave.epoch := old_epoch[leave.iface];
          leave.current := true;
          held_current[leave.iface] := held_current[leave.iface] - 1;
          ghost_returned[leave.iface] := (ghost_returned[leave.iface] + 1) % COUNT_MOD;
        else
          leave.iface := leaving - 3;
          leave.epoch := !old_epoch[leave.iface];
          leave.current := false;
          held_old[leave.iface] := held_old[leave.iface] - 1;
        end;
      end;
      tag_1 := tag_0;
      tag_0 := leave;

      -- Apply the ring write after the descriptor and tag of this edge
      if ring >= 1 & ring <= 2 then
        i := ring - 1;
        run[i] := false;
        epoch[i] := !epoch[i];
        ghost_issued[i] := 0;
        ghost_returned[i] := 0;
        clear_pending[i] := true;
        clear_value[i] := 0;
        held_old[i] := held_old[i] + held_current[i];
        held_current[i] := 0;
      elsif ring >= 3 then
        run[ring - 3] := true;
      end;

      normalise();
    else
      -- Write the context of the previous check
      read_port_busy := old_write.pending;
      if old_write.pending then
        context_memory[old_write.stream] := old_write.context;
        write_register.pending := false;
      end;

      -- Check the request whose read data arrive at this edge
      if old_read.valid & old_read.age = 1 then
        request := old_read.request;
        s := request.stream;
        if OPEN_AT_CHECK then open_in := old_open[s]; else open_in := old_read.open; end;
        if old_write.valid & old_write.stream = s then
          context_in := old_write.context;
        else
          context_in := old_read.data;
        end;

        assert open_in = request.expect_open
          "context: open flag differs from the sequential model";
        if open_in then
          assert context_in = request.expect_context
            "context: stream context differs from the sequential model";
        end;

        if request.first then
          ok := !open_in | context_in.owner = request.iface;
          new_context.owner := request.iface;
          new_context.counter := 1;
        else
          ok := open_in & context_in.owner = request.iface;
          if ok then
            new_context.owner := request.iface;
            new_context.counter := (context_in.counter + 1) % CHAIN_MOD;
          end;
        end;

        if ok then
          write_register.valid := true;
          write_register.pending := true;
          write_register.stream := s;
          write_register.context := new_context;
          open_flag[s] := !request.last;
        end;
        undefine new_context;

        -- Chain the partial tag in request order
        request.ok := ok;
        if ok then
          if request.first then request.expect_chain := 0;
          else request.expect_chain := ghost_chain[s]; end;
          ghost_chain[s] := (request.expect_chain + 1) % CHAIN_MOD;
        end;
        push(pay_fifo, pay_count, request);
        read_stage.valid := false;
        undefine read_stage.request;
        undefine read_stage.open;
        undefine read_stage.data;
        undefine read_stage.age;
      elsif old_read.valid then
        read_stage.age := 1;
      end;

      -- Read the context of the next request
      if old_unit_count > 0 & (!old_read.valid | old_read.age = 1) then
        if read_port_busy & STALL_READ_ON_WRITE then
          -- Hold the read for one cycle
        else
          assert !read_port_busy "context memory read and written in one cycle";
          request := unit_fifo[0];
          pop(unit_fifo, unit_count);
          s := request.stream;

          -- Run the sequential model in read order
          request.expect_open := ghost_open[s];
          if ghost_open[s] then request.expect_context := ghost_context[s]; end;
          if request.first then
            ok := !ghost_open[s] | ghost_context[s].owner = request.iface;
            if ok then
              ghost_context[s].owner := request.iface;
              ghost_context[s].counter := 1;
            end;
          else
            ok := ghost_open[s] & ghost_context[s].owner = request.iface;
            if ok then
              ghost_context[s].counter := (ghost_context[s].counter + 1) % CHAIN_MOD;
            end;
          end;
          if ok then
            ghost_open[s] := !request.last;
            if request.last then undefine ghost_context[s]; end;
          end;

          read_stage.valid := true;
          read_stage.age := 0;
          read_stage.request := request;
          read_stage.open := old_open[s];
          if old_open[s] then read_stage.data := old_memory[s]; end;
        end;
      end;

      -- Write the partial tag of the previous request
      tag_port_busy := tag_write_pending;
      if tag_write_pending then
        partial_tag[tag_write_stream] := tag_write_value;
        tag_write_pending := false;
        undefine tag_write_stream;
        undefine tag_write_value;
      end;

      -- Take a beat of the current request, one every second edge
      if old_current_valid & !beat_gap then
        if current.ok then
          accumulator := (old_accumulator + 1) % CHAIN_MOD;
          if !current.last then
            tag_write_pending := true;
            tag_write_stream := current.stream;
            tag_write_value := accumulator;
          end;
        end;
        previous_valid := true;
        previous_stream := current.stream;
        previous_ok := current.ok;
        current_valid := false;
        undefine current;
        beat_gap := true;
      else
        beat_gap := false;
      end;

      -- Start the next request with its partial tag
      started := false;
      if !old_current_valid & old_pay_count > 0 then
        request := pay_fifo[0];
        ready := true;
        if request.ok then
          if request.first then
            value := 0;
          elsif previous_valid & previous_stream = request.stream
                & (!BYPASS_AFTER_UPDATE | previous_ok) then
            value := old_accumulator;
          elsif prefetch_valid then
            value := prefetch;
          else
            ready := false;
          end;
          if ready then
            assert value = request.expect_chain
              "partial tag: request does not continue its stream's chain";
            accumulator := value;
          end;
        end;
        if ready then
          pop(pay_fifo, pay_count);
          current := request;
          current_valid := true;
          beat_gap := false;
          prefetch_valid := false;
          undefine prefetch;
          started := true;
        end;
      end;

      -- Prefetch the partial tag of the next request when the port is free
      if !started & old_pay_count > 0 & !prefetch_valid & !tag_port_busy then
        prefetch := old_partial[pay_fifo[0].stream];
        prefetch_valid := true;
      end;

      -- Take a charged request from the quota pipeline
      if descriptor > 0 then
        undefine request;
        request.iface := (descriptor - 1) % 2;
        request.stream := ((descriptor - 1) / 2) % 2;
        request.first := ((descriptor - 1) / 4) % 2 = 1;
        request.last := (descriptor - 1) / 8 = 1;
        push(unit_fifo, unit_count, request);
      end;
    end;
  end;
end;

invariant "outstanding tags never exceed the limit"
  forall i: IfaceId do
    outstanding(ghost_issued[i], ghost_returned[i]) <= limit(i)
  end;

-- The liveness search is too slow for the quota part, which drains
-- within three edges by construction, so it is run on the context part.
liveness "every request can leave"
  CHECK_QUOTA | unit_count = 0 & pay_count = 0 & !read_stage.valid & !current_valid
  & stage_p.kind = OP_NONE & stage_a1.kind = OP_NONE & stage_a2.kind = OP_NONE;
