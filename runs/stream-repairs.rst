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

Not covered: a first-of-stream request of another interface that the counter unit checks after the owner's
last-of-stream request but before the staging unit has rejected that request on a break passes and takes the
stream. The bench sends each step after the previous completion record, so it never reaches that window.
