Stream, drain and 32-stage repairs
==================================

Five faults of the RTL of d593cbf were reported against the interface specification and the requirements: wrong
tags at 32 stages, a 32-stage stream at one block per 1.85 cycles, a stream broken by a cancel and then taken by
another interface, streams that survive 256 key loads or leaves, and draining that outlasts the requests held at
the leave. Each got a check in the bench first (e57d787, 70fa160; runs ``kat``, ``pace``, ``streams`` and
``drain``, and ``make bench-stages32`` for the 32-stage build), seen to fail on the unchanged RTL, and then a
repair (06544ba, f804538).

Before the repairs
------------------

On the RTL of ff1a2a4, from the bench's own lines:

.. code-block:: text

   STAGES=32 kat:   case: output beat 834fe2b14c5323debe56e7b28b720a86 side 2486, file expects 83de3541e4c2b58177e065a9bf7b62ec side 2486
   STAGES=32 kat:   case: completion 026eb2c9, file expects 026c32c9
   STAGES=32 pace:  stream rate: pay_in takes 800 data beats in 1480 cycles (one per 1.850), expected one per 1 at 32 stages
   both streams:    cancel_rejected_last (c) interface 1 first-of-stream: request 2 (if 1 stream 42) ends with status 0, expected 7
   both streams:    key_generation_wrap, 256 loads, last-of-stream: request 25 (if 1 stream 33) ends with status 0, expected 7
   both streams:    epoch_wrap B1, 256 leaves, owner's last-of-stream: request 37 (if 0 stream 44) ends with status 0, expected 7
   both streams:    epoch_wrap B2, 256 leaves, interface 1 first-of-stream: request 49 (if 1 stream 44) ends with status 7, expected 0
   both drain:      drain_leaves, A and B gone: IF_STATE of interface 1 reads 01010100, expected state 0, slot 1, not draining, epoch 1
   both drain:      drain_key_load, A and B gone: IF_STATE of interface 0 reads 02010000, expected state 0, slot 0, not draining, epoch 2

At 32 stages every one of the ten older runs failed too, each on its first tag over AAD or data. The 16-stage
build failed only the ``streams`` and ``drain`` runs. Counts of 255 and 257 loads or leaves passed in both builds,
since the 8-bit compares see them.

Causes and repairs
------------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - repair
   * - 32-stage tags
     - ``product_select`` took ``step[STEPS-2]``, outside the vector for a one-step multiplier, and the length
       block was fed before the last beat's byte count reached it
     - the select follows the accept when ``STEPS`` is 1, and there the length feed waits a cycle after a data beat
   * - 32-stage rate
     - 20 keystream credits for a round trip of about 37 edges
     - 40 credits and FIFO entries at 32 stages
   * - cancel-broken stream
     - a cancel or abort closed the stream only in the staging unit's flags
     - the staging unit reports such breaks, and its own rejects of requests that the counter unit passed, and
       the counter unit keeps the stream open and broken
   * - 256 loads or leaves
     - 8-bit generation and epoch copies in the stream context
     - a scrub of the open streams marks them broken or left in time; key commands wait once 60 have committed
       in a pass
   * - draining
     - one fence at a time; a queued leave or load took its target when it started
     - each leave and load keeps a 5-bit target of the headers accepted up to its edge

The first bench run of the repair (06544ba) still failed two ``streams`` checks at 32 stages:
``cancel_rejected_last (c)``, where the marks were dropped whenever the write-back register held an opening of
the same stream however old, and ``key_generation_wrap, 256 loads``, where the scrub kept one stream number for
its read and its mark, so the reads of streams 33, 34 and 35 in consecutive cycles marked the wrong ones. Both
were mended in f804538.

After the repairs
-----------------

On f804538 all 12 runs pass in both builds: at 16 stages through ``signoff run --only design,bench`` (payload
50.47 Gb/s and 146,450 cycles, as before the repairs), and at 32 stages through ``make bench-stages32`` (26.8 s of
runs; the bench's own workload reads 74.11 Gb/s there). The stream rate check reads 1,600 cycles for 800 beats at
16 stages and 800 at 32, against one beat every 32/STAGES cycles within 1%.

The mutant run at f804538 (``signoff run --only design,bench,coverage,mutants``) passed both bars, with one new
survivor: the scrub's seven-cycle wait inverted, so that it never holds back a lookup. The check
``key_generation_wrap_busy`` (1e90467) then floods the stream checks with empty requests, one record every 3.000
edges, during 256 loads of the wrapped stream's slot, with the longest load at 188 edges (186 at 32 stages). On
scratch copies of the counter unit it failed without the 60-command hold (the wrapped stream ended with status 0)
and with a scrub that reads only while the pipeline is empty (load 60 took 3,002 edges against a bound of 3,000),
and it passed with the hold-back removed. The staging unit's three-cycle setup keeps lookups to one every third
edge, so the port is free in two cycles of six and the hold-back is never needed. The survivor stays listed.

That left one window open: a first-of-stream request of another interface, checked by the counter unit after the
owner's last-of-stream request but before the staging unit had rejected that request on a break, passed and took
the stream.

Late breaks and full fences
---------------------------

Two more faults of aee9789 were reported. The staging unit's break reports (f804538) were applied to the stream as
it stood when they arrived, not as it stood for the request that caused them: a stream that a later first-of-stream
request had reopened was marked broken, one that a later request had closed was reopened broken, and the window
above stayed open. The leave and key-load fences compared five bits of the accepted and retired counts, on the
plan's bound of fewer than 32 held requests, but the block holds up to 33. The bench gained the four directed cases
and a random part of 288 requests in the ``streams`` run, and leaves with 30 to 33 held requests and a key load
behind 32 in the ``drain`` run (cd0af97). On aee9789 they failed in both builds:

.. code-block:: text

   late_break_reopen (c) owner's last-of-stream: request 15975 (if 0 stream 72) ends with status 7, expected 0
   late_break_closed (e) interface 1 first-of-stream: request 15980 (if 1 stream 60) ends with status 7, expected 0
   late_abort_closed (e) interface 0 first-of-stream: request 15985 (if 0 stream 64) ends with status 7, expected 0
   late_break_rejected_last (c) interface 1 first-of-stream: request 15988 (if 1 stream 68) ends with status 0, expected 7
   random_streams: requests 16081, 16099 and 16202: status 7 but the stream checks pass
   drain_full, 32 held, after leaving run: IF_STATE of interface 0 reads 05000000, expected state 0, slot 0, draining, epoch 5
   key_load_full: key_ready high again at edge 6496, 136 edges after the load of slot 1, with all 32 requests held

The mend (7c4a1c8) gives each stream a 4-bit message number, advanced by every first-of-stream request that
passes. A report carries the message of the request that caused it, waits in an 8-entry queue and passes down the
counter unit's pipeline like a request, ahead of the next one, so the write-back bypass and the open flags see it;
it is dropped when the stream has begun a newer message. A first-of-stream request of another interface waits at
the head of the request FIFO while a closing request of its stream, passed by the counter unit, has not yet been
started in the staging unit. The fence targets have six bits, and the plan states the bound of 33.

With the mend all 12 runs pass in both builds, and the added checks pass (random part: status 0 137 times, 7 127
times, 8 4, 9 16, 10 4; 26 requests accepted before an earlier cancel beat of their stream). The workload reads
50.47 Gb/s at 16 stages and 74.11 at 32, as before. Synthesis of run X counts 162,626 cells, 145,715 of them
logic cells with buffers and ties aside against the ceiling of 150,000 (``signoff`` size), against 153,736 cells
in run W: the message numbers of the 256 streams are 1,024 flops with their write and read selects.

A mutant run on this RTL with the bench of cd0af97 (``signoff run --only lock,design,bench,coverage,mutants``)
left one new survivor: one entry of the closing-request list compared with its neighbour's stream. The directed
case with the owner's rejected last-of-stream request then ran 16 times, with a spare closing request in each
pass, so that the rejected request sits once in every list entry (980ad0c). Scratch copies with each of the 16
entries miswired all failed the streams run, and the mutant run again passed (28 of 30 caught, 19 of 20 in
control; survivors 10, 15 and 101, as listed in the README).

The random part sends no cancelled last-of-stream request, because the bench's model keeps such a stream open and
broken, where the interface specification (Stream checks) closes it, and no request both cancelled and aborted.
