DPE interface specification
===========================

The DPE encrypts and authenticates assigned-device DMA payload with SM4-GCM for up to 64 trusted device
interfaces. This document specifies everything that can be seen at its ports and registers. A testbench or a
reference model must be able to predict every output from this text alone.

All wide buses are valid/ready. A beat moves on a rising ``clk`` edge at which ``valid`` and ``ready`` are both
high. Once ``valid`` is high it must stay high, with the same data, until the beat moves. The block follows the
same rule on its outputs. Edges are counted on ``clk`` unless a ring edge is named.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - use
   * - ``clk``
     - 1
     - in
     - 
     - core clock, 943 ps
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``ring_clk``
     - 1
     - in
     - 
     - register ring clock, 4 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - ring reset, active low
   * - ``key_valid``, ``key_ready``, ``key_data``
     - 1, 1, 136
     - in, out, in
     - ``clk``
     - key load from the security controller
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - 1, 1, 96
     - in, out, in
     - ``clk``
     - descriptors
   * - ``pay_in_valid``, ``pay_in_ready``, ``pay_in_data``, ``pay_in_side``
     - 1, 1, 128, 16
     - in, out, in, in
     - ``clk``
     - payload in
   * - ``pay_out_valid``, ``pay_out_ready``, ``pay_out_data``, ``pay_out_side``
     - 1, 1, 128, 16
     - out, in, out, out
     - ``clk``
     - payload out
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data``
     - 1, 1, 32
     - out, in, out
     - ``clk``
     - completion and credit records
   * - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data``
     - 1, 1, 8
     - in, out, in
     - ``ring_clk``
     - register ring requests
   * - ``ring_out_valid``, ``ring_out_ready``, ``ring_out_data``
     - 1, 1, 8
     - out, in, out
     - ``ring_clk``
     - register ring responses
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 8, 8
     - in, in, out
     - ``clk``
     - scan shift; hold ``scan_en`` low in functional use

The five wide interfaces sit on the north edge in the order key load, descriptor, payload in, payload out,
completion, west to east. That order stands for the DMA fabric's port order and must be confirmed at integration.

Byte and bit order
------------------

A 128-bit block carries byte 0 in bits [127:120] and byte 15 in bits [7:0], as the GCM and SM4 standards write
their blocks. A partial block of *n* bytes uses bytes 0 to *n*-1. Output bytes beyond the byte count are zero, and
input bytes beyond it are ignored.

Key load
--------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [127:0]
     - key (byte 0 in [127:120])
   * - [133:128]
     - slot
   * - [135:134]
     - command: 0 load, 1 erase, 2 and 3 reserved (accepted and ignored)

A load clears the slot's valid bit, waits until every request that the block holds at that time has left, writes
the round keys
and the hash subkey H = E(K, 0), increments the slot's key generation and sets the valid bit. An erase does the same
with zero key material and leaves the valid bit clear. Descriptors accepted from 4 edges after the key word was
accepted are checked against the cleared valid bit; for descriptors accepted earlier the order is free. The slot is
valid again for descriptors accepted from the edge at which ``key_ready`` is high again. For descriptors accepted in
the 4 edges before that the outcome is free. ``key_ready`` is low while a command is in
progress, and during reset, the register-file sweep and memory BIST. After 60 commands in quick succession a
further command can also wait up to 2,600 edges while the block rechecks its open streams.

Descriptors
-----------

A descriptor is one header beat, followed by one IV beat when it opens a stream.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - [5:0]
     - interface
   * - [13:6]
     - stream (0 to 255)
   * - [19:14]
     - key slot
   * - [20]
     - direction: 0 encrypt, 1 decrypt
   * - [21]
     - first of stream
   * - [22]
     - last of stream
   * - [30:23]
     - request tag, returned in the completion record
   * - [42:31]
     - AAD length in bytes (0 to 4095), first-of-stream requests only
   * - [52:43]
     - data length in 16-byte blocks (0 to 1023); a partial last block counts as one
   * - [95:53]
     - reserved, zero

The IV beat carries the 96-bit IV in [95:0], byte 0 of the IV in [95:88]. Every first-of-stream header is followed
by its IV beat, whether the request is admitted or not. The stream's counter block J0 is
IV || 0x00000001, and data block *k* of the stream (counting from 0 over all its requests) is encrypted with
IV || (2 + *k*). Each stream is one GCM message: its AAD, its data split over its requests in order, and one tag
at the end of its last-of-stream request.

``desc_ready`` never drops because two descriptors of one interface follow each other, so back-to-back descriptors
are accepted on consecutive edges. It is high whenever fewer than 8 accepted descriptors lack a completion record
accepted on ``cpl``, except during reset, the register-file sweep and BIST, and except for at most two cycles while a ring write
to IF_STATE, IF_QUOTA or IF_TAGS waits for its turn in the quota pipeline. With more descriptors held it may drop.
Every descriptor, admitted or rejected, gets exactly one completion record, in the order the descriptors were
accepted.

Admission checks
~~~~~~~~~~~~~~~~

A descriptor is checked in this order, and the first failing check gives its status.

.. list-table::
   :header-rows: 1

   * - status
     - check
   * - 1
     - the interface is in run
   * - 6
     - well formed: reserved bits zero, and AAD only on a first-of-stream request
   * - 2
     - the descriptor's slot equals the interface's bound slot
   * - 3
     - the slot holds a valid key
   * - 4
     - tag quota: outstanding tags of the interface below its tag limit
   * - 5
     - bandwidth: the interface's bucket holds at least the request's cost

A descriptor that passes is charged: its interface's issued tag count rises by one and its bucket falls by the
cost. A rejected one is charged nothing. The cost is ceil(AAD bytes / 16) + data blocks, in blocks. The
expected-tag beat of a decrypt request is not counted.

The bucket holds tokens in units of 1/256 block. Between two descriptors of an interface it gains *rate* tokens per
edge, up to the burst. For a descriptor whose header beat is accepted at edge *n*, the bucket is the value left by the previous
descriptor of that interface (accepted at edge *m*) plus (*n* - *m*) * *rate*, capped at burst * 256. A quota write
fills the bucket to the burst.

Outstanding tags are the issued count minus the returned count of the interface. A tag is returned when its request
leaves the block (see completion). A descriptor accepted at edge *n* counts every tag returned at edge *n* - 1 or
earlier, and no tag returned at edge *n* or later.

Stream checks
~~~~~~~~~~~~~

A descriptor that passes admission is then checked against its stream. Each stream records, when it is opened,
its owner interface, the owner's run epoch, the slot, the slot's key generation and the AAD length.

- A first-of-stream request opens the stream unless another interface has it open and is still in the epoch in
  which it opened it. It then fails with status 7 and changes nothing. A closed stream has no owner.
- A request that is not first-of-stream fails with status 7 if the stream is not open or belongs to another
  interface; the stream is left alone. It also fails with status 7 if the stream is marked broken, if its slot
  differs from the stream's, or if the slot's key generation has changed since the stream was opened, and then the
  stream is marked broken.
- A request that is not first-of-stream also fails with status 7, and marks the stream broken, if its owner has
  left run since the stream was opened.
- A request of the owner that failed admission (statuses 1 to 6) marks the owner's open stream broken, whether it
  is first-of-stream or not.
- A request that passed admission completes with status 8 (aborted) if its interface leaves run while the
  request is in the block (see aborts and cancels). When the stream checks also reject it, either status 7 or
  status 8 may be reported. A charged request with status 7 returns its tag like any other.
- A broken stream rejects every request until the owner's next first-of-stream request.
- The stream checks are made some cycles after the descriptor is accepted, when the request reaches the counter
  unit, and they see the run state of that later cycle. If an interface leaves run in between, a request that
  depends on it may see either state: a later request of the owner fails with status 7 or is aborted with status 8,
  and another interface's first-of-stream request for the owner's stream passes or fails with status 7.
- The stream closes after a last-of-stream request that passed every check. A rejected last-of-stream request
  does not close it. A cancelled or aborted last-of-stream request also closes it.
- A stream may be reopened by a first-of-stream request while older requests of it are still in the block. Those
  complete with the old IV, counters and tag state.

Payload
-------

Each request takes, in admission order, ceil(AAD bytes / 16) AAD beats, its data beats, and on a last-of-stream
decrypt request one more beat with the expected tag. The count depends only on the descriptor, whatever its
status. A rejected request's beats are still sent by the fabric and are consumed and dropped. The fabric must send every beat of every accepted descriptor, in order. When it has no more
data for a request it sends a cancel beat in its place, which ends the request. Payload beats may be offered before
their descriptor is accepted; they move when ``pay_in_ready`` allows.

.. list-table:: ``pay_in_side``
   :header-rows: 1

   * - bits
     - field
   * - [4:0]
     - byte count of the last data beat of a last-of-stream request, 1 to 16 (0 also means 16); ignored on other beats
   * - [5]
     - cancel: the request ends here; this beat's data are ignored
   * - [15:6]
     - reserved, zero; ignored

Output beats follow the input beats one for one, except that a rejected request produces none, and a last-of-stream
encrypt request ends with one extra beat, the tag. AAD passes through unchanged. Data beats leave encrypted (or
decrypted) as keystream XOR input. GHASH takes every data block as ciphertext, the output of an encrypt request and
the input of a decrypt request, so the requests of one stream may differ in direction. On a last-of-stream decrypt request the expected-tag beat is replaced by the
computed tag, with the check result.

.. list-table:: ``pay_out_side``
   :header-rows: 1

   * - bits
     - field
   * - [0]
     - AAD beat
   * - [1]
     - last beat of the request
   * - [2]
     - tag beat
   * - [7:3]
     - valid bytes, 1 to 16
   * - [8]
     - tag mismatch (decrypt tag beat only)
   * - [9]
     - abort: the request ended early; set on its last beat
   * - [15:10]
     - interface

``pay_in_ready`` can be high in consecutive cycles, because the block holds two input beats. Data beats are
processed at the rate of the keystream pipeline and of GHASH, one every 32/``STAGES`` cycles: one per two ``clk``
cycles with ``STAGES`` = 16, and one per cycle with ``STAGES`` = 32. With ``STAGES`` = 16 that is also the
sustained rate of a stream. With ``STAGES`` = 32 it holds within a request, and each request also costs two
cycles, three on a last-of-stream request, so a stream of 16-block requests moves one block per 1.125 cycles.

Throughput
~~~~~~~~~~

With ``STAGES`` = 16, each request costs the multiplier two cycles for every AAD block, every data block and, on a last-of-stream
request, the length block. Back-to-back requests of two or more data blocks keep it busy without a gap. The
following runs of 40 requests are held to the cycle counts in the table. The count is the edge number at which
the last output beat is accepted less the edge number at which the first input beat is accepted. Each run starts
with the block idle. Interfaces 0 to 39 are in run on slots 0 to 39 (interface *i* on slot *i*), with keys loaded
and quotas that never reject. Request *i* is of interface *i* and starts and ends stream 4\ *i*, encrypts, carries
no AAD and, without a cancel, has 16 bytes in its last block. The descriptor beats (header and IV) are offered
back to back, every input beat is offered as soon as ``pay_in_ready`` allows, and ``pay_out_ready`` and
``cpl_ready`` are held high. The limits are the counts of commit 7204285 plus 4 cycles. Requests of one data
block take about 4.6 cycles each, against the 4 cycles of their multiplier slots.

.. list-table::
   :header-rows: 1

   * - data blocks per request
     - cancel
     - at most, cycles
   * - 1
     - none
     - 223
   * - 2
     - none
     - 279
   * - 3
     - none
     - 359
   * - 2
     - second input beat carries the cancel
     - 274
   * - 3
     - third input beat carries the cancel
     - 354

A cancel beat needs no multiplier slot and no keystream block.

Aborts and cancels
~~~~~~~~~~~~~~~~~~

A request is in the block until it leaves it, at the edge given under completion. If its interface leaves run
while it is in the block, the request completes with status 8, except when its last output beat is already on its
way to ``pay_out`` (below). A leave from run after the request has left changes neither its status nor its credit
bit, even while its completion record still waits on ``cpl_ready``. The leave takes effect at an edge after the
ring write starts and before its response is sent. The credit bits and the output beats may see it at different
edges of that window. It has no fixed timing against payload, so whether a given request's output has started is
free.

An aborted request none of whose beats is among those on their way produces either no output or every output beat
with zero data, the last with the abort flag; which one is free. Its input beats are dropped. Otherwise up to two of its output beats can already be on their way to ``pay_out``: the beat offered when
the leave takes effect, which must keep its data under the handshake rule, and at most one beat after it. These
leave unchanged. Every later output beat (the tag beat included) still leaves, with zero data, and the last one
carries the abort flag. At most one beat of the request that is first offered after the ring response can
therefore carry data. The fabric must treat the output of a request with status 8 as void, so it does not depend on
whether the beat after the offered one keeps its data. When the last output beat of a request is one of the beats
that leave unchanged, the request completes with its own status (0, 9 or 10) and not 8, and its credit is discarded
because it is returned after the leave.

A zeroed beat keeps the ``pay_out_side`` that the beat would have had (interface, AAD, last, tag and valid bytes),
except that the tag mismatch bit is clear. Only the last zeroed beat carries the abort flag.

A cancel beat ends its request with status 9. The output beats of the input beats before it leave unchanged. If
there were any, the cancel beat produces one last output beat with zero data, and otherwise there is no output.
That beat has the last and abort bits set and the AAD, tag and tag mismatch bits clear. Its valid bytes depend on
the place of the cancel beat in the request.

.. list-table:: Valid bytes of a cancel beat's output
   :header-rows: 1

   * - cancel beat in place of
     - valid bytes
   * - the last AAD beat
     - the AAD length less 16 for each earlier AAD beat
   * - the last data beat of a last-of-stream request
     - the cancel beat's own ``pay_in_side[4:0]`` (0 means 16)
   * - any other beat, the expected-tag beat included
     - 16

A cancelled or aborted request breaks its stream. Every later request of the stream sees the break, also one
accepted before the cancel beat or the leave. A request that the stream checks reject produces no output, and
its cancel beat is consumed and dropped like its other input beats. When these events meet on one request, it
completes with the status in the table. A leave from run counts only if it reaches the request while it is in the
block.

.. list-table:: Status when events meet
   :header-rows: 1

   * - events on one request
     - status
   * - stream-check reject and cancel
     - 7
   * - stream-check reject and leave from run
     - 7 or 8
   * - cancel and leave from run
     - 8 or 9
   * - stream-check reject, cancel and leave from run
     - 7 or 8

Either status of a pair may be reported, because the ring write has no fixed timing against the stream checks or
the cancel beat. A user does not depend on which one is reported, since the request produces no usable output
either way.

Completion
----------

.. list-table:: ``cpl_data``
   :header-rows: 1

   * - bits
     - field
   * - [5:0]
     - interface
   * - [13:6]
     - request tag
   * - [17:14]
     - status
   * - [18]
     - a tag credit is returned with this record
   * - [26:19]
     - stream
   * - [31:27]
     - zero

.. list-table:: Status
   :header-rows: 1

   * - code
     - meaning
   * - 0
     - done
   * - 1 to 6
     - rejected at admission (see admission checks)
   * - 7
     - rejected by the stream checks
   * - 8
     - aborted: the interface left run while the request was in the block
   * - 9
     - cancelled by the fabric
   * - 10
     - decrypt tag mismatch

A request completes at the edge at which it leaves the block, and its status and credit bit are fixed from then
on. A request that was charged a tag returns it when the request leaves the block. For a request with output this is
the edge at which its last output beat is accepted. A charged request without output returns its tag once its last
input beat has been consumed and every earlier request has left. Its tag is counted by descriptors accepted 3 or
more edges after that beat, provided every earlier request had left by then. A request with no input beats at all
returns its tag at an edge that is not visible at the ports. Credits of a request whose interface has left run since it was charged are discarded. The record
is sent after that edge, and its bit 18 says whether a credit was returned. Records of one interface come in
admission order, and so do its credits.

Register ring
-------------

The ring runs on ``ring_clk``. A request frame is a command byte (0x00 read, 0x01 write), an address byte and, for
a write, four data bytes, least significant first. The response is a status byte (0x00 done, 0x01 error, 0x02 no
such register) followed, for a read, by four data bytes, least significant first. A command byte with other bits set
gives status 0x01 after a frame of the length that bit 0 selects. A frame of read length is answered with four
data bytes whatever its status; after an error they are zero. The slave takes one frame at a time.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x00
     - ID
     - RO
     - 0x44504531
   * - 0x01
     - STATUS
     - RO
     - [0] sweep running, [1] BIST running, [2] key loader busy, [3] block idle (no request held), [4] an
       interface is in state 2 (run)
   * - 0x02
     - BIST
     - RW
     - write: [9:0] macro select, [31] start; bits [30:10] are ignored, and a start with select 0 runs only the
       sweep. Read: [9:0] fail, [16] done, [17] running
   * - 0x10, 0x11
     - SLOT_VALID0, SLOT_VALID1
     - RO
     - valid bits of slots 0 to 31 and 32 to 63
   * - 0x12
     - SLOT_SELECT
     - RW
     - [5:0] slot for SLOT_GENERATION
   * - 0x13
     - SLOT_GENERATION
     - RO
     - [7:0] key generation of the selected slot: 0 after reset, incremented by every load and erase, kept by BIST
   * - 0x40 + *i*
     - IF_STATE
     - RW
     - [1:0] state, [13:8] bound slot, [16] draining (RO), [31:24] run epoch (RO)
   * - 0x80 + *i*
     - IF_QUOTA
     - WO
     - [7:0] rate (tokens per edge), [23:8] burst (blocks)
   * - 0xC0 + *i*
     - IF_TAGS
     - WO
     - [7:0] tag limit

Write-only registers read as zero. The run epochs and the BIST register read 0 after reset, and BIST keeps the
epochs. Bits outside the named fields read 0. A write to a read-only register, or a write that a rule below refuses, returns
status 0x01 and changes nothing. Any other address returns 0x02.

Interface states
~~~~~~~~~~~~~~~~

States are 0 unlocked, 1 locked, 2 run and 3 error. The allowed writes are unlocked to locked (the write's slot
field becomes the bound slot), locked to run, locked to unlocked, run to unlocked, run to error, locked to error and
error to unlocked. Writing the current state is allowed and changes nothing. Locked to run is refused while the
interface is draining. Leaving run increments the run epoch, clears the interface's issued and returned tag counts,
and sets draining until every request held by the block at that time has left. Draining clears at most 2 edges
after the last of those requests has left. The bound slot changes only with an unlocked-to-locked write. Reset and
BIST set it to 0. A state write takes effect before
its ring response is sent, so every descriptor accepted after the response sees it.

IF_QUOTA and IF_TAGS writes are refused while the interface is in run. After reset, and from a BIST start on, every
interface is unlocked, bound to slot 0, with rate 0, burst 0 and tag limit 0. A ring write accepted while BIST or
its sweep runs takes effect and is kept.

Memory BIST
~~~~~~~~~~~

A start is accepted only when no interface is in run, the block holds no request, the key loader is idle, no
sweep is running and BIST is not running; otherwise the write returns 0x01. A start clears every slot's valid bit and closes every stream.
While BIST runs, ``desc_ready``, ``key_ready`` and ``pay_in_ready`` are low. The macros are numbered 0 to 9: the
four round-key banks, the hash-subkey memory, the counter memory, the partial-tag memory, the length memory and the
two register files. After BIST the register files are swept as after reset.

Resets
------

Both resets are asynchronous to assert and are synchronized in their own domain, so each acts two of its own edges
after it changes. ``rst_n`` must stay low for at least 16 ``clk`` edges, and ``ring_rst_n`` for at least 4
``ring_clk`` edges, with both clocks running. A shorter reset is not supported.

A core reset clears every request, the interface states, slots, streams and the quota pipeline. After ``rst_n``
rises the register files are swept for 64 cycles. ``desc_ready``, ``key_ready`` and ``pay_in_ready`` stay low for
at least 64 ``clk`` edges after the rise, and ``desc_ready`` and ``key_ready`` are high again by 80 edges after it
unless another rule holds them low. A ring access in flight when the core reset arrives ends with status 0x01.
``ring_in_ready`` falls within 3 ring edges after the core reset takes effect (2 ``clk`` edges after ``rst_n``
falls), is low while either reset is active, and rises again within 6 ring edges after both have been released.

A ring reset clears the ring slave and drops a ring access in flight without a response. An access that had
already crossed to the core before the reset may still take effect. It leaves the core
domain's own state running: traffic goes on, and the registers keep their values.

No port accepts a transfer while the logic behind it is in reset.
