-- DPE admission and completion protocol

const
  IFACES: 2;
  STREAMS: 2;
  SLOTS: 1;
  QUEUE_DEPTH: 2;
  MAX_LIMIT: 2;
  COUNT_MOD: 3;
  MESSAGE_IDS: 3;

  -- Design choices the interface specification leaves open. Setting either
  -- to false gives the literal reading, and the checker then finds a trace.
  BREAK_OWN_MESSAGE_ONLY: true;
  RECHECK_BROKEN_AT_PAYLOAD: true;

  ST_DONE: 0;
  ST_NOT_RUN: 1;
  ST_WRONG_SLOT: 2;
  ST_NO_KEY: 3;
  ST_TAG_QUOTA: 4;
  ST_STREAM: 7;

type
  IfaceId: scalarset(IFACES);
  StreamId: scalarset(STREAMS);
  SlotId: scalarset(SLOTS);
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  TagCount: 0..MAX_LIMIT;
  TagWrap: 0..MAX_LIMIT;      -- issued and returned wrap at the limit plus one
  Counter: 0..COUNT_MOD-1;
  MessageId: 0..MESSAGE_IDS-1;
  Status: 0..9;
  IfaceState: enum { IF_UNLOCKED, IF_LOCKED, IF_RUN };

  Request: record
    iface: IfaceId;
    stream: StreamId;
    slot: SlotId;
    first: boolean;
    last: boolean;
    beats: 1..1;              -- every request carries one data block
    live: boolean;            -- admitted and still producing output
    charged: boolean;
    current: boolean;         -- interface has stayed in run since the admission
    message: MessageId;       -- ghost: GCM message the request belongs to
    base: Counter;            -- counter of its first data block
    consumed: 0..1;
    key_wait: boolean;        -- ghost: held when the key loader cleared its slot
    drain: array [IfaceId] of boolean;
  end;

  Interface: record
    state: IfaceState;
    slot: SlotId;
    limit: TagCount;
    issued: TagWrap;
    returned: TagWrap;
  end;

  -- admission side of a stream
  StreamCheck: record
    open: boolean;
    owner: IfaceId;
    owner_current: boolean;   -- owner is still in the epoch of the open
    slot: SlotId;
    key_changed: boolean;     -- exact generation compare, no wrap
    broken: boolean;
    message: MessageId;
    next: Counter;
  end;

  -- payload side of a stream: counter and hash context in use
  StreamCrypt: record
    message: MessageId;
    blocks_out: Counter;
    broken: boolean;
  end;

var
  interfaces: array [IfaceId] of Interface;
  slot_valid: array [SlotId] of boolean;
  checks: array [StreamId] of StreamCheck;
  crypt: array [StreamId] of StreamCrypt;
  queue: array [QueueIndex] of Request;
  queue_count: QueueCount;
  loader_busy: boolean;
  loader_slot: SlotId;
  loader_erase: boolean;

function draining(i: IfaceId): boolean;
begin
  for q: QueueIndex do
    if q < queue_count & queue[q].drain[i] then return true; end;
  end;
  return false;
end;

function key_waiting(): boolean;
begin
  for q: QueueIndex do
    if q < queue_count & queue[q].key_wait then return true; end;
  end;
  return false;
end;

function charged_count(i: IfaceId): TagCount;
var n: TagCount;
begin
  n := 0;
  for q: QueueIndex do
    if q < queue_count & queue[q].charged & queue[q].iface = i & queue[q].current then
      n := n + 1;
    end;
  end;
  return n;
end;

function outstanding(i: IfaceId): TagCount;
begin
  return (interfaces[i].issued + MAX_LIMIT + 1 - interfaces[i].returned) % (MAX_LIMIT + 1);
end;

-- Shift tag counts, message numbers and counters so that the returned
-- count and the admission side of each stream read zero. Every check
-- compares them only with each other, so the shift keeps the behaviour
-- and folds equivalent states together.
procedure normalise();
var message_shift: MessageId; counter_shift: Counter;
begin
  for i: IfaceId do
    interfaces[i].issued := outstanding(i);
    interfaces[i].returned := 0;
  end;
  for s: StreamId do
    message_shift := checks[s].message;
    if isundefined(checks[s].next) then counter_shift := 0; else counter_shift := checks[s].next; end;
    checks[s].message := 0;
    if !isundefined(checks[s].next) then checks[s].next := 0; end;
    if !isundefined(crypt[s].message) then
      crypt[s].message := (crypt[s].message + MESSAGE_IDS - message_shift) % MESSAGE_IDS;
      crypt[s].blocks_out := (crypt[s].blocks_out + COUNT_MOD - counter_shift) % COUNT_MOD;
    end;
    for q: QueueIndex do
      if q < queue_count & !isundefined(queue[q].message) then
        if queue[q].stream = s then
          queue[q].message := (queue[q].message + MESSAGE_IDS - message_shift) % MESSAGE_IDS;
          queue[q].base := (queue[q].base + COUNT_MOD - counter_shift) % COUNT_MOD;
        end;
      end;
    end;
  end;
end;

procedure close_stream(s: StreamId);
var message: MessageId;
begin
  message := checks[s].message;
  undefine checks[s];
  checks[s].open := false;
  checks[s].message := message;
end;

procedure leave_run(i: IfaceId);
begin
  interfaces[i].issued := 0;
  interfaces[i].returned := 0;
  for q: QueueIndex do
    if q < queue_count then
      queue[q].drain[i] := true;
      if !isundefined(queue[q].iface) & queue[q].iface = i then
        queue[q].current := false;
      end;
    end;
  end;
  for s: StreamId do
    if checks[s].open & checks[s].owner = i then checks[s].owner_current := false; end;
  end;
end;

-- Cancel and abort break the stream of the request on both sides.
procedure break_stream(r: Request);
begin
  alias check: checks[r.stream] do
    if check.open then
      if !BREAK_OWN_MESSAGE_ONLY
         | (check.owner = r.iface & check.message = r.message) then
        assert check.owner = r.iface | !check.owner_current
          "ownership: a request broke another interface's live stream";
        check.broken := true;
      end;
    end;
  end;
  if !isundefined(crypt[r.stream].message) & crypt[r.stream].message = r.message then
    crypt[r.stream].broken := true;
  end;
end;

-- Remove the head request and return its credit.
procedure retire_head();
begin
  alias r: queue[0] do
    if r.charged & r.current then
      alias i: interfaces[r.iface] do
        assert i.returned != i.issued "credit returned without an outstanding tag";
        i.returned := (i.returned + 1) % (MAX_LIMIT + 1);
      end;
    end;

    -- Drop the context of a finished message
    if r.live & r.last then undefine crypt[r.stream]; end;
  end;
  for q: QueueIndex do
    if q + 1 < queue_count then queue[q] := queue[q + 1]; end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

startstate "reset"
begin
  for i: IfaceId do
    interfaces[i].state := IF_UNLOCKED;
    undefine interfaces[i].slot;
    interfaces[i].limit := 1;
    interfaces[i].issued := 0;
    interfaces[i].returned := 0;
  end;
  for k: SlotId do slot_valid[k] := false; end;
  for s: StreamId do
    undefine checks[s];
    checks[s].open := false;
    checks[s].message := 0;
    undefine crypt[s];
  end;
  undefine queue;
  queue_count := 0;
  loader_busy := false;
  undefine loader_slot;
  undefine loader_erase;
end;

-- Register ring: IF_STATE writes
ruleset i: IfaceId; k: SlotId do
  rule "lock interface"
    interfaces[i].state = IF_UNLOCKED
  ==>
  begin
    interfaces[i].slot := k;
    interfaces[i].state := IF_LOCKED;
  end;
end;

ruleset i: IfaceId; target: IfaceState do
  rule "write IF_STATE"
    target != interfaces[i].state
    & ((interfaces[i].state = IF_LOCKED & target = IF_RUN & !draining(i))
       | (interfaces[i].state = IF_LOCKED & target = IF_UNLOCKED)
       | (interfaces[i].state = IF_RUN & target = IF_UNLOCKED))
  ==>
  begin
    if interfaces[i].state = IF_RUN then leave_run(i); end;
    interfaces[i].state := target;
    if target = IF_UNLOCKED then undefine interfaces[i].slot; end;
  end;
end;

-- Register ring: IF_TAGS writes
ruleset i: IfaceId; limit: 1..MAX_LIMIT do
  rule "write IF_TAGS"
    interfaces[i].state = IF_UNLOCKED & interfaces[i].limit != limit
  ==>
  begin
    interfaces[i].limit := limit;
  end;
end;

-- Key port
-- Clear the valid bit at once. A descriptor accepted before the clear is
-- held by then, so the wait below covers it.
ruleset k: SlotId; erase: boolean do
  rule "accept key command"
    !loader_busy
  ==>
  begin
    loader_busy := true;
    loader_slot := k;
    loader_erase := erase;
    slot_valid[k] := false;
    for q: QueueIndex do
      if q < queue_count then queue[q].key_wait := true; end;
    end;
  end;
end;

rule "write key"
  loader_busy & !key_waiting()
==>
begin
  for q: QueueIndex do
    if q < queue_count then
      assert !(queue[q].live & queue[q].slot = loader_slot)
        "key written while a request of the slot is held";
    end;
  end;
  for s: StreamId do
    if checks[s].open & checks[s].slot = loader_slot then
      checks[s].key_changed := true;
    end;
  end;
  slot_valid[loader_slot] := !loader_erase;
  loader_busy := false;
  undefine loader_slot;
  undefine loader_erase;
end;

-- Descriptor port: admission and stream checks
ruleset i: IfaceId; s: StreamId; k: SlotId; first: boolean; last: boolean do
  rule "accept descriptor"
    queue_count < QUEUE_DEPTH
  ==>
  var r: Request; status: Status; admitted: boolean;
  begin
    undefine r;
    r.iface := i;
    r.stream := s;
    r.slot := k;
    r.first := first;
    r.last := last;
    r.beats := 1;
    r.current := true;
    r.consumed := 0;
    r.key_wait := false;
    for j: IfaceId do r.drain[j] := false; end;
    r.charged := false;
    r.live := false;
    admitted := false;

    -- Check admission in order
    if interfaces[i].state != IF_RUN then
      status := ST_NOT_RUN;
    elsif k != interfaces[i].slot then
      status := ST_WRONG_SLOT;
    elsif !slot_valid[k] then
      status := ST_NO_KEY;
    elsif outstanding(i) >= interfaces[i].limit then
      status := ST_TAG_QUOTA;
    else
      status := ST_DONE;
      r.charged := true;
      interfaces[i].issued := (interfaces[i].issued + 1) % (MAX_LIMIT + 1);
    end;

    -- Break the owner's stream on a failed admission
    if status >= ST_WRONG_SLOT & checks[s].open & checks[s].owner = i then
      checks[s].broken := true;
    end;

    -- Check the stream
    if r.charged then
      alias check: checks[s] do
        if first then
          if check.open & check.owner != i & check.owner_current then
            status := ST_STREAM;
          else
            check.open := true;
            check.owner := i;
            check.owner_current := true;
            check.slot := k;
            check.key_changed := false;
            check.broken := false;
            check.message := (check.message + 1) % MESSAGE_IDS;
            check.next := 1;
            r.base := 0;
            r.message := check.message;
            admitted := true;
          end;
        elsif !check.open | check.owner != i then
          status := ST_STREAM;
        elsif check.broken | check.slot != k | check.key_changed then
          status := ST_STREAM;
          check.broken := true;
        else
          r.base := check.next;
          r.message := check.message;
          check.next := (check.next + 1) % COUNT_MOD;
          admitted := true;
        end;
        if admitted & last then close_stream(s); end;
      end;
    end;

    r.live := admitted;

    -- Undefine what a rejected request no longer needs
    if !admitted then
      undefine r.stream;
      undefine r.slot;
      undefine r.first;
      undefine r.last;
      if !r.charged then
        undefine r.iface;
        undefine r.current;
      end;
    end;
    queue[queue_count] := r;
    queue_count := queue_count + 1;
    normalise();
  end;
end;

-- Payload in and out: one input beat of the head request
ruleset cancel: boolean do
  rule "payload beat"
    queue_count > 0
  ==>
  begin
    alias r: queue[0] do
      -- Load or check the stream context on the first beat
      if r.live & r.consumed = 0 then
        if r.first then
          crypt[r.stream].message := r.message;
          crypt[r.stream].blocks_out := r.base;
          crypt[r.stream].broken := false;
        else
          assert !isundefined(crypt[r.stream].message) & crypt[r.stream].message = r.message
            "data order: request processed in another message's context";
          if RECHECK_BROKEN_AT_PAYLOAD & crypt[r.stream].broken then
            r.live := false;
          end;
        end;
      end;

      if r.live & !r.current then
        -- Abort: the interface left run
        r.live := false;
        break_stream(r);
        r.consumed := r.consumed + 1;

      elsif r.live & cancel then
        r.live := false;
        break_stream(r);
        r.consumed := r.beats;

      elsif r.live then
        assert r.base = crypt[r.stream].blocks_out
          "data order: counter does not follow the blocks that left";
        crypt[r.stream].blocks_out := (crypt[r.stream].blocks_out + 1) % COUNT_MOD;
        r.consumed := r.consumed + 1;
        if r.last & r.consumed = r.beats then
          assert crypt[r.stream].message = r.message
                 & crypt[r.stream].blocks_out = (r.base + 1) % COUNT_MOD
            "data order: tag does not cover exactly the blocks that left";
        end;

      else
        r.consumed := r.consumed + 1;
      end;

      if r.consumed = r.beats then retire_head(); end;
    end;
    normalise();
  end;
end;

-- Credit conservation
invariant "outstanding tags match charged requests"
  forall i: IfaceId do
    outstanding(i) = charged_count(i) & outstanding(i) <= interfaces[i].limit
  end;

invariant "idle fields stay undefined"
  forall q: QueueIndex do q >= queue_count -> isundefined(queue[q].beats) end;
