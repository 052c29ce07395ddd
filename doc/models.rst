Galop-OCU protocol models
=========================

The ownership change and the partition pipeline are checked by two Murphi
models under ``model/``, run by rumur. ``model/change.m`` follows the change
protocol as messages between the sequencer, the fill arbiter, the walker,
software and two partitions. ``model/pipeline.m`` follows one partition cycle
by cycle, from the issue stage to the SRAM write, with the top reduced to the
behaviour its ports show. Both are written from Galop-OCU design plan and
Galop-OCU interface, and use the names found there.

``make model`` translates each model, compiles the verifier with
``cc -O2 -mcx16`` and runs it on 4 threads under ``build/model/``. It fails
when a verifier reports an error, a deadlock or a violated liveness property,
and when a run takes more than five minutes. It is not part of CI.


Change protocol model
---------------------

The model holds:

- The sequencer with block broadcast, acknowledge collection, the wait for
  stale walks, the held state and release
- Software, which starts a change on any page when the sequencer is idle and
  flips the page's owner in the ownership table only while held
- The fill arbiter with a queue per partition, stale marking of queued and
  outstanding walks at the block and of walks that arrive until the release
- A walker that reads the table at any time after a request and answers in
  request order, so a walk can read before a change and answer after it
- Per partition the change register and agent (drain, flush, flush
  acknowledge, invalidate, wait for unsent fill requests, acknowledge), the
  tracker with completions, a miss buffer with ages and fill ownership, the
  fill response queue, and a one-page cache
- Ordered channels for each direction of the spine, so that a fill response
  and a change command keep the order in which the top sent them

A request decides in one step with the decision rules of the plan. Fills
issue ahead of the invalidate, as the issue priority gives. A message that
arrives in a state that does not expect it stops the run: a block during a
change, a release without a finished block, a flush acknowledge without a
flush, a change acknowledge outside a block, and a fill for a slot that does
not own its page.

Checks:

- Every hit decides on the entry that the table holds now, so no partition
  allows the old owner after a release
- A cached entry equals the table unless its page is under change, and no
  partition holds the page while software may rewrite it
- A partition never sends a second fill for a page
- From every state, every request can still leave and the sequencer can
  return to idle (rumur liveness), and no state is without a successor

It runs at 2 partitions, 1 page, 2 miss-buffer slots, 1 tracker entry, 1 fill
credit each way and 2 walks outstanding. With two pages the run passed 45
million states in five minutes without an error and without finishing, so we
cut it to one page. It leaves out:

- Core and fabric resets, MBIST and the SRAM sweep
- The pipeline's timing, hazards and replays, which the pipeline model covers
- Cache eviction, since one page fits the cache
- ECC errors, the key table, violation reports and egress credits
- Round-robin order at the arbiter, which may pick either partition
- The register port and its bridge, so software acts in one step


Pipeline model
--------------

The model holds one partition's registers from issue (edge 1) to the
decision register (edge 6) and the SRAM write two edges later. Every cycle
is one rule, and the inputs of the cycle (a request, a walker answer, a
completion, a flush acknowledge, a block or release) are its parameters. The
partition side holds:

- Issue priority (pending write, fill, invalidate, scrub, oldest READY slot,
  new request) and the reservation rule for new requests and replays
- The issue bubble for the single write point one edge after the decision
- The write history of the six previous decisions and the hazard replay for
  requests, replays, fills, invalidates and scrubs
- The change register, registered one edge after the command, and the
  change agent
- The miss buffer with the five slot states, ages and the older-slot match
  rule for replays
- The fill response queue, where an entry stays until its fill passes the
  decision stage, and the scrub queue
- Fill placement (the way that holds the page, the first unusable way, the
  replacement counter), invalidate and scrub write-back
- SEC-DED outcome per word (clean, single-bit, double-bit), with the
  double-bit word counting as no match
- The tracker with completions

The top is reduced to what the partition sees: a walker that answers in
order at any cycle with the table's current entry, stale marking as in the
change model, the sequencer's wait for the change acknowledge and for stale
walks, and a release at any cycle after that. The table's owner flips at the
release.

Checks:

- No page is valid in two ways
- No decision or SRAM write rests on a read older than a write to its set
- Every hit decides on the table's current entry
- A cached entry equals the table unless its page is under change
- Requests to one page leave in arrival order, and every request leaves
  exactly once
- A fill arrives only for the slot that owns its page
- A BLOCKED slot belongs to the active change, and every WAIT slot has its
  page's fill unsent, at the walker or in the fill response queue
- No state is without a successor

The two invariants on slot states stand in for liveness at this size. Rumur's
liveness proof runs on one thread and had more than 2 million constraints
left after four minutes, so ``pipeline.m`` has no liveness property. With the
liveness property at 2 slots instead of 3, the model passed (378,055 states,
66 s on one thread).

It runs at 1 set, 2 ways, 2 pages, 3 miss-buffer slots, 1 tracker entry, 2
walks outstanding, one walker answer with flipped bits and one ownership
change per run. With one set every write is a hazard to every read in
flight, which is the case that matters. The change count is kept at one
because a second change of the same page would release a slot that the
first one lost. The model leaves out:

- Resets, MBIST and the sweep
- The ingress buffer, as a request is offered only in a cycle in which it
  issues
- Egress credits, as the slice always has room
- Denied verdicts, violation reports and the key table, since a denied hit
  leaves like an allowed one without a tracker entry
- A second request in flight between issue and decision, which the single
  tracker entry excludes through the reservation rule

With 2 tracker entries the model also passes, in 19,250,879 states and
280 s on 4 threads. That is too close to the five-minute limit for
``make model``.


Results
-------

Measured by ``make model`` on 4 threads. Times are the verifier's own, without
translation and compilation (about 30 s for both).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 12 28

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``change.m``
     - 467,996
     - 2,664,888
     - 16 s
     - no error, liveness holds
   * - ``pipeline.m``
     - 2,320,799
     - 3,601,827
     - 26 s
     - no error


Findings
--------

The change model found no fault. The pipeline model, run with the rules as
first written, stopped three times:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Id
     - Check that failed
     - States explored
   * - M1
     - replay of a slot that is not in flight
     - 833,286 (2 tracker entries)
   * - M2
     - a BLOCKED slot outside its change, and liveness
     - 4,166 (2 slots, 1 walk)
   * - M3
     - cached entry equals the table outside a change
     - 5,675,984 (M1 and M2 fixed)

Each failing case, its fix and the test that covers it are listed in
Galop-OCU design review. In short, the miss-buffer triggers change only WAIT
and BLOCKED slots, a slot that is blocked at the edge of the release is
written READY, and a block marks every fill response for its page that the
partition holds as stale. The models hold these rules and pass with them.
