Design review
=============

The plan was reviewed against the requirements before design work started, by reviewers who had no part in it
and worked from those two documents alone. A second review of the plan added cases 12 to 17. Each row gives the
failing case, its severity, the fix that the design carries, and the test or run that covers it. Bench runs are
named by their ``+test`` argument (see the README for how to run them).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Interface 3 sends a descriptor every cycle while interface 5's tag leaves. Credit returns need a
       register-file port that admission already uses, so the credit waits past 4 cycles or interface 3 stalls.
     - serious
     - Returned tags are counted in a 64-entry flop array that the credit path increments directly. The check
       uses issued minus returned, and the register files carry only admission's accesses.
     - bench ``quota`` (consecutive admission and the 4-cycle credit bound, asserted); pipeline model
   * - 2
     - Two one-block requests of stream 9 in consecutive cycles both read counter X from the context memory,
       which reuses keystream and drops a block from the tag.
     - serious
     - The counter unit takes the previous request's new context from its write-back register when the stream
       matches, and the tag path keeps the GHASH accumulator across requests of one stream.
     - bench ``streams``; known-answer case ``stream_three``; pipeline model
   * - 3
     - R1 (first) is admitted, R2 fails the bucket check, R3 (last) closes a tag over R1 and R3 only. A key load
       between R1 and R2 runs R2 under a new key on state built under the old one.
     - serious
     - A rejected request of the owner marks the stream broken. The stream records the slot's key generation at
       first-of-stream, and a later request with another generation is rejected and breaks the stream.
     - known-answer case ``bandwidth_stream``; bench ``streams`` (key reload in mid-stream); protocol model
   * - 4
     - Leaving run races the quota pipeline: a count update in flight lands after the clear, or an aborted
       request's credit returns after re-entry, so the count sticks or wraps.
     - serious
     - The clear is an operation of the quota pipeline and is forwarded like any update. Requests carry the run
       epoch and old-epoch credits are discarded. Re-entry to run is refused while the interface is draining.
     - bench ``abort``; protocol model
   * - 5
     - After a completed ring access both toggles are 1. A core reset clears ack, so the core repeats the access.
       A ring reset clears the held bus, so the core writes 0 to address 0.
     - serious
     - Each synchronized reset is carried into the other domain and clears that side of the handshake. An access
       in flight at a core reset ends with status 0x01, and ``ring_in_ready`` stays low until both domains are out
       of reset.
     - bench ``resets``
   * - 6
     - After a core reset the tag counts hold credits that never return, and at power-up the register files read
       X. BIST in traffic corrupts keys in use, and scan shift writes random words.
     - serious
     - Slot valid bits, generations and bindings are flops. Both register files are swept after every core reset
       and BIST run. BIST starts only when the block is idle. The wrappers hold the macro enables low in scan.
     - bench ``resets`` and ``bist``; four-state reset simulation
   * - 7
     - With the IV on the first payload beat the pipeline empties at each stream start, so 256-byte streams run
       at 32 Gb/s, below the 50 Gb/s that eight engines need.
     - serious
     - The IV is a second descriptor beat, and counter blocks are issued from admitted descriptors into a
       20-block keystream FIFO.
     - bench ``workload`` (``FIGURE payload_gbps``)
   * - 8
     - The GCM length block has no AAD byte count, and a partial block that is not last-of-stream breaks GCM.
     - serious
     - The first-of-stream descriptor carries the AAD length in bytes, the last data beat carries its byte count,
       and only a last-of-stream request may end in a partial block.
     - known-answer cases ``gcm_encrypt`` and ``gcm_decrypt``; the reference model is checked against the SM4
       and SM4-GCM of the ``cryptography`` package
   * - 9
     - A round stage with a composite-field S-box of about 16 levels misses 943 ps, before wires and the long
       return into stage 0.
     - serious
     - A flat S-box, and a recirculation register beside stage 0 so that the return ends in a register.
     - placed timing at SS (runs/)
   * - 10
     - The estimates leave out the GHASH digit and the hold buffers, so the planned outline is too small.
     - minor
     - ``STAGES`` and the outline follow the measured cell count and area.
     - first synthesis count (runs/)
   * - 11
     - Withholding the last beats of a request aborted in mid-output frames the next request's beats into it.
     - minor
     - A started request finishes with zeroed data and the abort flag on its last beat.
     - bench ``abort``
   * - 12
     - BIST overwrites the keys of a valid slot, and the slot stays valid, so payload leaves under a known key.
       A key load in progress at the BIST start is lost.
     - serious
     - A BIST start is refused while the key loader is busy, and it clears every slot valid bit and closes every
       stream.
     - bench ``bist``
   * - 13
     - An aborted request's missing payload blocks every interface, or its late payload is taken by the next
       request.
     - serious
     - The fabric must send every beat of an accepted descriptor and sends a cancel beat when data will not
       come. The block consumes beats up to the last or cancel beat.
     - bench ``abort`` (cancel beat)
   * - 14
     - R1 (stream 5), R2 (stream 6), R3 (stream 5): R3 reads the context before R1's GHASH has begun and starts
       from R1's initial partial tag.
     - serious
     - The context is split. The counter is read and updated at counter issue. The partial tag is read when a
       request starts GHASH and written when it ends, with its own bypass.
     - bench ``streams`` (interleaved requests); known-answer case ``interleave``; pipeline model
   * - 15
     - A request aborted after three beats leaves stream 5 usable, so a later request reuses its counters or
       tags data that never left.
     - serious
     - Every aborted or cancelled request breaks its stream, and a stream opened before its owner last left run
       is rejected.
     - bench ``abort``; protocol model
   * - 16
     - A shut-out interface rejects descriptors naming another interface's open stream and so breaks it.
     - serious
     - Only a request of the stream's owner can change or break it, and a first-of-stream request on a stream
       that another interface holds open in its current epoch is rejected without effect.
     - bench ``streams``; protocol model
   * - 17
     - A request charged a tag and then rejected by the stream checks never returns it, so the interface runs
       out of tags.
     - serious
     - Each request carries whether it was charged. A charged request returns its tag when it leaves, output or
       not.
     - known-answer case ``bandwidth_stream``; bench ``streams``
