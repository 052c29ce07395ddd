Galop-OCU design review
=======================

The plan was reviewed before design work began, by reviewers who had no part
in it and worked from the requirements and the plan alone. Each fault below
came with a case that fails, and the plan was changed for each. A second
review of the plan and its port rules found cases S1 to S6, and the protocol
models found the cases listed last.

A run is named by its bench and plusarg, for example ``part/fills`` for
``+test=fills`` in ``tb/part`` and ``top/change`` for ``+test=change`` in
``tb/top``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 9 37 30 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A fill for page P is written while a newer request to P, which read
       the set before the write, is between read and decision. The request
       either joins the miss buffer after the replay has fired and hangs, or
       sends a second fill. P then lands in two ways, and a later invalidate
       clears only one.
     - One SRAM write point at the decision stage. Fills, invalidates and
       write-backs read the set first, a fill overwrites the way that holds
       the page, and whatever read a set that has since been written
       replays. A page's slots stay until the last replay has passed
       decision.
     - ``model/pipeline.m``, ``part/fills``, ``top/races``
   * - R2
     - high
     - A walk for P outlasts a change on P and comes back stale after the
       release. It is dropped, nothing replays its waiters and no new walk is
       sent. The partition deadlocks on P.
     - The sequencer holds the release until all walks it marked stale have
       returned, and a dropped fill replays its waiters.
     - ``model/change.m``, ``part/change``, ``top/change``
   * - R3
     - high
     - During a change a request reads P's word with a single-bit error just
       after the invalidate read it. The invalidate clears the way and the
       request's write-back then restores the old entry, and the old owner
       is allowed after the release.
     - Covered by the R1 rule. A write-back or invalidate whose set was
       written since its read writes nothing and replays.
     - ``model/pipeline.m``, ``part/ecc``, ``top/races``
   * - R4
     - medium
     - With 8 miss buffer slots and six requests between issue and decision,
       hits drop to 0.67 to 0.8 per cycle with two to four walks pending,
       and eight blocked requests stop issue altogether. The tracker reserve
       does the same against a slow completion.
     - 14 slots (8 waiting and 6 held for issue), replays keep their slot,
       operations reserve nothing. The completion latency that full rate
       allows is specified.
     - ``part/walks_pending``, ``top/workload``, ``top/races``
   * - R5
     - medium
     - The key-ID table was checked only at fill. After a remap, a request
       that hits in one partition is allowed while the same request that
       misses in another is denied.
     - Each partition keeps a copy of the key table, written by broadcast,
       and checks each request against it.
     - ``part/deny``, ``top/keyremap``
   * - R6
     - high
     - The SRAM has no clear. A core reset in mid-change leaves the old entry
       valid in a partition that had not invalidated it yet, and after
       power-up or MBIST random words decode as errors or as well-formed
       entries.
     - After each core reset and MBIST run the partition writes the invalid
       codeword to all words and returns no request credits until then.
     - ``part/resets``, ``part/mbist``, ``top/core_reset``,
       ``top/reset_min``, gate-level runs from random SRAM contents
   * - R7
     - high
     - A fabric reset in the middle of a bridge handshake leaves the core
       half's acknowledge pending, and the next transfer completes against it
       with the wrong data or loses a write. A core reset does the same from
       the other side.
     - A four-phase bridge in which each half acts only on a rise of the
       other's line and a reset only lowers its own, a transfer in flight
       ends with ERROR, neither half starts until the other is idle, and
       each reset's minimum length covers one round trip.
     - ``top/reset_xfer``, ``top/reset_min``, the bridge bench
   * - R8
     - medium
     - Partitions leave reset some cycles after ``rst_core_n`` rises.
       Credits, completions or flits sent in those cycles are lost, and a
       slice that then grants all its credits leaves the partition unable to
       issue.
     - Egress counters reset to the slice depth, request credits follow the
       sweep, inputs without a handshake are ignored in reset, and the
       cycles to each port's first transfer are specified.
     - ``part/resets``, ``top/core_reset``
   * - R9
     - low
     - Power and static IR were computed at the typical corner, about 10%
       low against targets set at SS.
     - The power corner is SS in the limits of both levels.
     - sign-off power and IR at SS, functional and shift

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 9 37 30 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - The sequencer released as soon as the acknowledges and stale walks
       were in. Software had no window to update the ownership table, so a
       request that missed after the release could fetch the old entry and
       be allowed for the old owner.
     - The sequencer stops in a held state after the block, software updates
       the table, then writes ``CHG_CTRL.release``.
     - ``model/change.m``, ``top/change``
   * - S2
     - medium
     - A core reset alone clears the partitions' credit counters and the
       arbiter's walk FIFO, but a slice still returns credits and
       completions for flits from before the reset and the walker still
       answers old walks. Counters overflow and responses reach the wrong
       slot.
     - The mesh, the slices and the walker reset their side of the links
       with ``rst_core_n`` and drop traffic from before its release.
     - ``top/core_reset``
   * - S3
     - high
     - A fill request for P waits inside the partition for a credit when the
       change on P starts. It reaches the arbiter after the stale marking, is
       walked before the table update and returns after the release, and the
       old entry is written.
     - The arbiter also marks stale any request for P that arrives until
       the release, and the partition acknowledges only when no request for
       P is left unsent.
     - ``model/change.m``, ``part/change``, ``top/change``
   * - S4
     - medium
     - The clock generator's counter is not scanned or reset, so its phase
       at the start of a test is unknown, and a change of ``scan_en`` in
       mid-frame lets some groups shift while others capture.
     - The counter is cleared while ``test_mode`` is low, ``scan_en`` is
       sampled at the counter wrap, and all gates stay closed for one frame
       after it changes. The tester follows this sequence.
     - ``top/shift``
   * - S5
     - high
     - Two slots of page P are READY. The older one's replay meets a write to
       its set and goes back to READY, then the newer one's replay matches it
       and joins behind it, while the older one's next replay matches the
       newer one. The two wait for each other.
     - A replay joins only slots older than its own, and a new request any
       live slot.
     - ``model/pipeline.m``, ``part/fills``
   * - S6
     - high
     - The reservation counted five requests in flight, but a request in the
       decision register has not spent its egress credit yet. Seven requests
       can then compete for six credits, and the last reaches the east port
       with none.
     - Egress credits are counted against registers 1 to 6, tracker entries
       against 1 to 5, and miss buffer slots against new requests in 1 to 5.
     - ``model/pipeline.m``, ``part/credits``

Protocol models
---------------

The message model of the change protocol (``model/change.m``) found no fault.
The pipeline model (``model/pipeline.m``) found the three cases below in the
rules as first written, one after the other, and passes with all three
fixes. Galop-OCU protocol models describes what each model holds and
leaves out.

.. list-table::
   :header-rows: 1
   :widths: 6 9 37 30 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - high
     - Pages P and Q share a set. A request B to P is replayed for a hazard
       from Q's fill while an older request A to P waits for P's fill. P's
       fill lands while B's replay is between issue and decision, and the
       trigger sets B's slot READY again. B is issued a second time and
       leaves twice.
     - The fill, drop and release triggers change only slots in WAIT or
       BLOCKED. An INFLIGHT slot changes only at its own replay's decision,
       which replays it once more because its read came before the fill.
     - ``model/pipeline.m``, ``part/inflight_trigger``, ``top/findings``
   * - M2
     - high
     - A request to P misses and its walk is marked stale. The dropped fill
       is decided in the cycle in which the release of P takes effect, so its
       slot is written BLOCKED after the release has turned the BLOCKED slots
       READY. The slot is never released, and all later requests to P join
       behind it.
     - A release also turns READY all slots of P that the decision stage
       writes BLOCKED at the same edge.
     - ``model/pipeline.m``, ``part/change_races``, ``top/findings``
   * - M3
     - high
     - A fill of P answered before the block carries the old entry and is not
       stale. It meets a hazard on a scrub, then another on a second fill to
       its set, and reaches the decision stage after the release, where it
       writes the old owner into the cache.
     - When the block is sampled, all fill responses for P held in the
       partition are marked stale and dropped at the decision stage.
     - ``model/pipeline.m``, ``part/change_races``, ``top/findings``
