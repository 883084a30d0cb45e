Design review
=============

The plan was reviewed against the requirements before design work started, by reviewers who had no part in it
and worked from those two documents alone. A second review of the plan added cases 12 to 17. The Murphi models
in ``model/murphi`` found seven more hazards in the admission and context pipelines, rows 18 to 24. Each row gives the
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
     - bench ``quota`` (consecutive admission and the 4-cycle credit bound, asserted); Murphi pipeline model
   * - 2
     - Two one-block requests of stream 9 in consecutive cycles both read counter X from the context memory,
       which reuses keystream and drops a block from the tag.
     - serious
     - The counter unit takes the previous request's new context from its write-back register when the stream
       matches, and the tag path keeps the GHASH accumulator across requests of one stream.
     - bench ``quota`` (back-to-back requests of one stream); known-answer case ``stream_three``; Murphi
       pipeline model
   * - 3
     - R1 (first) is admitted, R2 fails the bucket check, R3 (last) closes a tag over R1 and R3 only. A key load
       between R1 and R2 runs R2 under a new key on state built under the old one.
     - serious
     - A rejected request of the owner marks the stream broken. The stream records the slot's key generation at
       first-of-stream, and a later request with another generation is rejected and breaks the stream.
     - known-answer case ``bandwidth_stream``; bench ``quota`` (bandwidth reject and key reload in mid-stream);
       Murphi protocol model
   * - 4
     - Leaving run races the quota pipeline: a count update in flight lands after the clear, or an aborted
       request's credit returns after re-entry, so the count sticks or wraps.
     - serious
     - The clear is an operation of the quota pipeline and is forwarded like any update. Requests carry the run
       epoch and old-epoch credits are discarded. Re-entry to run is refused while the interface is draining.
     - bench ``abort``; Murphi protocol model
   * - 5
     - After a completed ring access both toggles are 1. A core reset clears ack, so the core repeats the access.
       A ring reset clears the held bus, so the core writes 0 to address 0.
     - serious
     - Each synchronized reset is carried into the other domain and clears that side of the handshake. An access
       in flight at a core reset ends with status 0x01, and ``ring_in_ready`` stays low until both domains are out
       of reset.
     - bench ``core_reset``, ``ring_reset`` and ``both_reset`` (each reset swept over every ring edge of a read and
       a write frame, then an access in the first cycle after it)
   * - 6
     - After a core reset the tag counts hold credits that never return, and at power-up the register files read
       X. BIST in traffic corrupts keys in use, and scan shift writes random words.
     - serious
     - Slot valid bits, generations and bindings are flops. Both register files are swept after every core reset
       and BIST run. BIST starts only when the block is idle. The wrappers hold the macro enables low in scan.
     - bench ``core_reset`` and ``bist``; the four-state reset simulation is not written yet
   * - 7
     - With the IV on the first payload beat the pipeline empties at each stream start, so 256-byte streams run
       at 32 Gb/s, below the 50 Gb/s that eight engines need.
     - serious
     - The IV is a second descriptor beat, and counter blocks are issued from admitted descriptors into a
       20-block keystream FIFO.
     - bench ``workload`` (``FIGURE payload_gbps``); see runs/ for the figure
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
     - bench ``abort``, and ``abort`` with ``+abort_overlap`` (the interface leaves run at every edge around a
       request while a request of another interface follows; it found two faults, fixed in d7c86d8)
   * - 12
     - BIST overwrites the keys of a valid slot, and the slot stays valid, so payload leaves under a known key.
       A key load in progress at the BIST start is lost.
     - serious
     - A BIST start is refused while the key loader is busy, and it clears every slot valid bit and closes every
       stream.
     - bench ``bist`` (slots invalid after BIST, start refused while an interface is in run)
   * - 13
     - An aborted request's missing payload blocks every interface, or its late payload is taken by the next
       request.
     - serious
     - The fabric must send every beat of an accepted descriptor and sends a cancel beat when data will not
       come. The block consumes beats up to the last or cancel beat.
     - bench ``abort`` (cancel beats)
   * - 14
     - R1 (stream 5), R2 (stream 6), R3 (stream 5): R3 reads the context before R1's GHASH has begun and starts
       from R1's initial partial tag.
     - serious
     - The context is split. The counter is read and updated at counter issue. The partial tag is read when a
       request starts GHASH and written when it ends, with its own bypass.
     - bench ``quota`` (interleaved streams 5, 6, 5); known-answer case ``interleave``; Murphi pipeline model
   * - 15
     - A request aborted after three beats leaves stream 5 usable, so a later request reuses its counters or
       tags data that never left.
     - serious
     - Every aborted or cancelled request breaks its stream, and a stream opened before its owner last left run
       is rejected.
     - bench ``abort`` (refused first-of-stream and a run epoch change break the stream); Murphi protocol
       model
   * - 16
     - A shut-out interface rejects descriptors naming another interface's open stream and so breaks it.
     - serious
     - Only a request of the stream's owner can change or break it, and a first-of-stream request on a stream
       that another interface holds open in its current epoch is rejected without effect.
     - bench ``abort`` (foreign descriptors leave the stream intact); Murphi protocol model
   * - 17
     - A request charged a tag and then rejected by the stream checks never returns it, so the interface runs
       out of tags.
     - serious
     - Each request carries whether it was charged. A charged request returns its tag when it leaves, output or
       not.
     - known-answer case ``bandwidth_stream``; bench ``quota`` (stream-rejected requests on every cycle, tags
       reused)
   * - 18
     - Interface 1 opens and closes stream 1 in one request, then interface 0 opens it. Cancelling interface
       1's request breaks interface 0's stream.
     - serious
     - A cancel or abort closes the stream on the tag path, and the next first-of-stream request reopens it in
       the same cycle order, so the later owner is not touched.
     - Murphi protocol model (``BREAK_OWN_MESSAGE_ONLY``)
   * - 19
     - A first-of-stream request is cancelled after the stream's second request was admitted, which leaves a
       hole in the counters.
     - serious
     - The tag path rejects (status 7) a request whose stream was closed by a cancel or abort.
     - Murphi protocol model (``RECHECK_BROKEN_AT_PAYLOAD``); bench ``abort``
   * - 20
     - A tag leaves at edge e and its interface leaves run at e+1. Comparing the epoch at e+2 discards the
       tag, so a descriptor accepted in between is refused on the tag quota.
     - minor
     - The epoch is compared when the tag leaves, and admission counts every credit it receives.
     - Murphi pipeline model (``TAG_EPOCH_AT_LEAVE``)
   * - 21
     - A clear delayed behind descriptors lands after the interface has re-entered run and been charged.
     - serious
     - The ring write that leaves run is answered only after the clear has entered the quota pipeline, so a
       later re-entry is always behind it.
     - Murphi pipeline model (``CLEAR_BEFORE_RUN``)
   * - 22
     - A first-of-stream request and the next request of the stream, two edges apart, read a stale open flag.
     - serious
     - The check stage takes the open flag from the previous request's write-back register when the stream
       matches.
     - Murphi pipeline model (``OPEN_AT_CHECK``)
   * - 23
     - A context read three edges after the previous read meets that request's write on the single-port memory.
     - serious
     - Lookups start on one phase of a two-cycle rhythm, so reads and write-backs never share a cycle.
     - Murphi pipeline model (``STALL_READ_ON_WRITE``)
   * - 24
     - A stream-1 request refused by the stream checks, then an admitted stream-1 request, which takes stream 0's
       accumulator.
     - serious
     - The accumulator is taken over only from a request that updated it.
     - Murphi pipeline model (``BYPASS_AFTER_UPDATE``)
