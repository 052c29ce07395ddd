Galop-OCU interface
===================

Galop-OCU is seen from outside through the top level ``galop_ocu``. The mesh
sends request flits in on the west side, the home-node slices take checked
flits and flushes on the east side, the ownership-table walker answers fill
requests, and software reaches the registers over AHB-Lite. Each of the eight
partitions ``ocu_part`` serves one slice and has ports of its own, which its
bench drives directly.

Ports on the core side are synchronous to the core clock, and the ``ahb_``
ports and ``irq`` to the fabric clock. An edge below is a rising edge of the
port's clock. A pulse is high for one cycle. A transfer on a credit link
happens in each cycle in which its valid is high, and the sender must hold a
credit for it. Outside reset, the data outputs of the credit links
(``chk_flit``, ``chk_verdict``, ``flush_ppn``, ``fill_req_ppn``,
``fill_req_slot``, ``vio_record``) hold their last value while their valid is
low.


Top ports
---------

Packed vectors carry all eight partitions, partition p in slice [p]. The
``req_``, ``chk_`` and ``flush_`` ports of partition p are the ports of
``u_part{p}`` with no register between them.

.. list-table:: ``galop_ocu`` ports
   :header-rows: 1
   :widths: 22 8 16 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 833.3 ps
   * - ``clk_fab``
     - in
     - 1
     -
     - fabric clock, 2.5 ns, asynchronous to ``clk_core``
   * - ``clk_test``
     - in
     - 1
     -
     - test clock, 1.25 ns
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core domain reset, low active
   * - ``rst_fab_n``
     - in
     - 1
     - async
     - fabric domain reset, low active
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in shift and capture
   * - ``scan_en``
     - in
     - 1
     -
     - 1 in shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - [31:0]
     - test
     - chains 8g to 8g+7 in shift group g
   * - ``req_valid``
     - in
     - [7:0]
     - core
     - flit presented (with a credit held)
   * - ``req_flit``
     - in
     - [7:0][127:0]
     - core
     - request flit
   * - ``req_credit``
     - out
     - [7:0]
     - core
     - one ingress credit returned (pulse)
   * - ``chk_valid``
     - out
     - [7:0]
     - core
     - checked flit valid
   * - ``chk_flit``
     - out
     - [7:0][127:0]
     - core
     - the accepted flit, unchanged
   * - ``chk_verdict``
     - out
     - [7:0][7:0]
     - core
     - verdict
   * - ``chk_credit``
     - in
     - [7:0]
     - core
     - one egress credit returned by the slice (pulse)
   * - ``chk_cpl_valid``
     - in
     - [7:0]
     - core
     - completion of an allowed flit (pulse)
   * - ``chk_cpl_index``
     - in
     - [7:0][5:0]
     - core
     - tracker index of the completed flit
   * - ``flush_valid``
     - out
     - [7:0]
     - core
     - flush request for a page (pulse)
   * - ``flush_ppn``
     - out
     - [7:0][39:0]
     - core
     - page to flush
   * - ``flush_ack``
     - in
     - [7:0]
     - core
     - flush done (pulse)
   * - ``walk_req_valid``, ``walk_req_ready``
     - out, in
     - 1, 1
     - core
     - walker request handshake
   * - ``walk_req_data``
     - out
     - 48
     - core
     - walker request
   * - ``walk_rsp_valid``, ``walk_rsp_ready``
     - in, out
     - 1, 1
     - core
     - walker response handshake
   * - ``walk_rsp_entry``
     - in
     - 64
     - core
     - ownership-table entry
   * - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1, 2, 1, 1
     - fabric
     - AHB-Lite control
   * - ``ahb_haddr``
     - in
     - 12
     - fabric
     - byte offset
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - must be 2 (32 bits)
   * - ``ahb_hwdata``, ``ahb_hrdata``
     - in, out
     - 32, 32
     - fabric
     - write and read data
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1, 1
     - fabric
     - wait state and ERROR response
   * - ``irq``
     - out
     - 1
     - fabric
     - interrupt, high active level

The walker handshakes are valid/ready. A transfer happens at an edge where
both are high, and a valid, once raised, holds with its data until it is
taken. Only a core reset may drop ``walk_req_valid`` early.


Partition ports
---------------

All ``ocu_part`` ports are on ``clk``. The north ports connect to the spine
registers of the top.

.. list-table:: ``ocu_part`` ports
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     - core clock, or the group clock in test modes
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous reset, low active
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - north
     - test controls, ``scan_en`` is also the test enable of the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - north
     - chains 0 to 3 (``scan_out`` is 0 in RTL, chains are stitched in the
       netlist)
   * - ``req_valid``, ``req_flit``, ``req_credit``
     - in, in, out
     - 1, 128, 1
     - west
     - as at the top
   * - ``chk_valid``, ``chk_flit``, ``chk_verdict``
     - out
     - 1, 128, 8
     - east
     - as at the top
   * - ``chk_credit``, ``chk_cpl_valid``, ``chk_cpl_index``
     - in
     - 1, 1, 6
     - east
     - as at the top
   * - ``flush_valid``, ``flush_ppn``, ``flush_ack``
     - out, out, in
     - 1, 40, 1
     - east
     - as at the top
   * - ``fill_req_valid``
     - out
     - 1
     - north
     - fill request (with a credit held)
   * - ``fill_req_ppn``, ``fill_req_slot``
     - out
     - 40, 4
     - north
     - page, and the miss buffer slot that owns the fill
   * - ``fill_req_credit``
     - in
     - 1
     - north
     - one fill request credit back (pulse)
   * - ``fill_rsp_valid``
     - in
     - 1
     - north
     - fill response (with a credit held)
   * - ``fill_rsp_slot``, ``fill_rsp_entry``, ``fill_rsp_stale``
     - in
     - 4, 64, 1
     - north
     - slot from the request, entry, and 1 if the entry must be dropped
   * - ``fill_rsp_credit``
     - out
     - 1
     - north
     - one fill response credit back (pulse)
   * - ``chg_valid``, ``chg_release``, ``chg_ppn``
     - in
     - 1, 1, 40
     - north
     - change command (pulse), 0 block or 1 release, page
   * - ``chg_ack``
     - out
     - 1
     - north
     - block done, the page is drained, flushed and invalidated (pulse)
   * - ``vio_valid``, ``vio_record``
     - out
     - 1, 56
     - north
     - violation report (with a credit held)
   * - ``vio_credit``
     - in
     - 1
     - north
     - report credit back (pulse)
   * - ``vio_drop``
     - out
     - 1
     - north
     - one report dropped in the partition (pulse)
   * - ``cfg_key_we``, ``cfg_key_index``, ``cfg_key_data``
     - in
     - 1, 6, 5
     - north
     - key table write
   * - ``bist_start``
     - in
     - 1
     - north
     - start MBIST (pulse)
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 1
     - north
     - MBIST finished, and MBIST found a fault (levels, cleared by
       ``bist_start``)

The partition has one parameter, ``TRACKER_ENTRIES`` (default 40, allowed 16
to 48). The top instantiates the partitions with the default.


Field layouts
-------------

Bit 0 is the least significant bit of each field.

.. list-table:: Request flit (``req_flit``, ``chk_flit``)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 51:0
     - physical address, page number PPN = [51:12]
   * - 55:52
     - requester domain
   * - 61:56
     - key-ID
   * - 62
     - 1 write, 0 read
   * - 63
     - reserved, carried
   * - 69:64
     - opcode, carried
   * - 81:70
     - transaction ID, carried
   * - 92:82
     - source ID, carried
   * - 127:93
     - other payload, carried

.. list-table:: Verdict (``chk_verdict``)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 1:0
     - 0 allowed, 1 denied by domain or state, 2 denied by key-ID
       (3 is not used)
   * - 7:2
     - tracker index when allowed, else 0

.. list-table:: Cache word and ownership-table entry (64 bits)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31:0
     - tag, PPN[39:8]
   * - 35:32
     - owning domain
   * - 41:36
     - key-ID
   * - 43:42
     - state, 00 invalid (no entry), 01 read-write, 10 read-only, 11 no access
   * - 56:44
     - reserved, zero
   * - 62:57
     - check bits c[5:0]
   * - 63
     - overall parity c[6]

The cache set of a page is PPN[7:0].

The code is an extended Hamming (64,57) code over d[56:0] = word[56:0].
Hamming positions run from 1 to 63. Data bit d[k] sits at the (k+1)-th
position that is not a power of two, so d[0] is at 3, d[1] at 5, d[2] at 6,
d[3] at 7 and d[4] at 9. Check bit c[i] (i = 0 to 5) sits at position 2^i and
is the XOR of the data bits whose position has bit i set. c[6] is the XOR of
d[56:0] and c[5:0], so the XOR of all 64 stored bits is 0. The all-zero word
is a valid codeword with state 00.

To decode, s[5:0] is the recomputed c[5:0] XOR the stored c[5:0], and p is the
XOR of all 64 stored bits.

.. list-table:: SEC-DED decode
   :header-rows: 1
   :widths: 30 70

   * - Syndrome
     - Meaning
   * - p = 0, s = 0
     - clean
   * - p = 1
     - single-bit error at position s (s = 0 means bit 63), corrected
   * - p = 0, s != 0
     - double-bit error, uncorrectable

.. list-table:: Walker request (``walk_req_data``, 48 bits)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 39:0
     - PPN
   * - 47:40
     - request ID = {partition[2:0], 0, slot[3:0]}

The walker response (``walk_rsp_entry``) is one ownership-table entry in the
cache word layout above, check bits included. Responses come back in request
order. The walker never returns state 00 (an unowned page has state 11) and
always returns the tag of the requested page. It may deliver a word with one
or two flipped bits.

.. list-table:: Violation record (``vio_record``, 56 bits)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 39:0
     - PPN
   * - 43:40
     - requester domain
   * - 49:44
     - key-ID
   * - 51:50
     - reason, 1 domain or state, 2 key-ID, 3 uncorrectable ECC error
   * - 55:52
     - zero

A log entry is 64 bits. It holds the record in [55:0] with the partition
number in [54:52], and [63:56] are zero.

A denied hit sends one report with its reason. A request that misses while a
way of its set holds an uncorrectable error sends a reason 3 report, which
carries the PPN, domain and key-ID of that request. No other case reports.

.. list-table:: Key table entry (5 bits)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 3:0
     - domain
   * - 4
     - enable

Check rule
~~~~~~~~~~

A hit is checked against the corrected entry E and the partition's key table
copy K. R is the request. The first rule that applies gives the verdict:

#. key-ID fault (reason 2) if E.keyid differs from R.keyid, or
   K[R.keyid].enable is 0, or K[R.keyid].domain differs from R.domain,
#. domain fault (reason 1) if E.domain differs from R.domain, or E.state is
   11, or E.state is 10 and R is a write,
#. else allowed (reason 0).

A miss is not checked. It waits for its fill and is checked when it replays.


Transfers, credits and latency
------------------------------

.. list-table:: Credit links
   :header-rows: 1
   :widths: 26 12 30 32

   * - Link
     - Credits
     - Held after reset by
     - Return
   * - ``req_`` (mesh to partition)
     - 8
     - the partition, which grants them as 8 ``req_credit`` pulses when the
       SRAM sweep ends
     - one ``req_credit`` when a request leaves the ingress buffer for issue
   * - ``chk_`` (partition to slice)
     - 16
     - the partition (counter at 16)
     - one ``chk_credit`` from the slice
   * - ``fill_req`` (partition to top)
     - 2
     - the partition
     - one ``fill_req_credit`` when the arbiter takes the request from the
       partition's queue at the top
   * - ``fill_rsp`` (top to partition)
     - 2 per partition
     - the top
     - one ``fill_rsp_credit`` when the fill has passed the decision stage,
       written or dropped
   * - ``vio`` (partition to top)
     - 1
     - the partition
     - one ``vio_credit`` when the log takes the report from its input
       register

The receivers of all links but ``req_`` are empty after a core reset, so
their senders start with full counters and no grant is needed.

A hit presented at ``req_`` while the ingress buffer is empty appears at
``chk_`` 7 cycles later, when nothing stalls. Each partition takes one request
per cycle on hits, and 8 request credits are enough for the mesh to keep that
rate.

Completion latency is counted from the edge at which an allowed flit is
registered in the east port register (the first edge with ``chk_valid`` high)
to the edge at which its completion is registered at the partition's
completion input. Full rate needs it to be at most ``TRACKER_ENTRIES`` - 8
cycles, which is 32 with 40 entries. A slower slice lowers the rate but loses
nothing. A slice must complete each allowed flit once, with the index it
carried.

A tracker index whose completion is registered at edge c may be given out
again by a decision at edge c+1 at the earliest, and is free for all
decisions from edge c+3. Allocation takes the lowest free index. A completion
whose index is not held, or is not below ``TRACKER_ENTRIES``, is ignored.

The top keeps at most 16 walks outstanding. The walker must answer in request
order.


Registers
---------

The AHB-Lite slave accepts 32-bit accesses only (``ahb_hsize`` = 2). It
inserts wait states (``ahb_hreadyout`` low) until the core side has done the
access. An access of another size, to an unaligned or unmapped offset, or while
either domain is in reset gets an ERROR response of two cycles, the first
with ``ahb_hresp`` high and ``ahb_hreadyout`` low, the second with both high.
Reads of write-only registers and of reserved bits return 0, and writes to
read-only registers are ignored with an OKAY response.

.. list-table:: Register map
   :header-rows: 1
   :widths: 13 17 10 60

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - R
     - 0x4F435531
   * - 0x004
     - ``STATUS``
     - R
     - [0] core domain ready, which is out of reset, each partition has
       returned a ``req_credit`` since, and no MBIST run is pending (started
       and not yet done)
   * - 0x010
     - ``CHG_PAGE_LO``
     - RW
     - PPN[31:0] of the next change
   * - 0x014
     - ``CHG_PAGE_HI``
     - RW
     - [7:0] PPN[39:32]
   * - 0x018
     - ``CHG_CTRL``
     - R, W
     - write [0] start and [1] release, read [0] busy and [1] held
   * - 0x020
     - ``LOG_HEAD_LO``
     - R
     - oldest log entry [31:0]
   * - 0x024
     - ``LOG_HEAD_HI``
     - R
     - oldest log entry [63:32]
   * - 0x028
     - ``LOG_POP``
     - W
     - any write removes the oldest entry
   * - 0x02C
     - ``LOG_STATUS``
     - R, W
     - read [3:0] entries and [31:16] overflow count (saturating), and any
       write clears the overflow count
   * - 0x030
     - ``IRQ_EN``
     - RW
     - [0] log not empty, [1] change held
   * - 0x040
     - ``BIST_CTRL``
     - W
     - [7:0] start MBIST in partition p
   * - 0x044
     - ``BIST_STATUS``
     - R
     - [7:0] done, [15:8] fail, one bit per partition
   * - 0x100 + 4i
     - ``KEY[i]``, i = 0 to 63
     - RW
     - [3:0] domain, [4] enable

``irq`` is (``IRQ_EN[0]`` and log not empty) or (``IRQ_EN[1]`` and held). It
is computed on the core side and follows a change of its sources within 16
``clk_fab`` cycles. All registers live in the core domain and are cleared by
the core reset. A fabric reset alone leaves the register values as they are.

A write to ``KEY[i]`` applies to all requests registered at a west port 16
or more core cycles after its AHB transfer completes.

Ownership change
~~~~~~~~~~~~~~~~

Software writes the page to ``CHG_PAGE_LO`` and ``CHG_PAGE_HI`` and then
writes ``CHG_CTRL`` with start set. The block goes to all eight partitions in
one cycle. Each partition drains its allowed requests to the page, sends one
flush for it, clears it from its cache and acknowledges. Once all eight have
acknowledged and no walk marked stale is left, ``held`` reads 1. Software
updates the ownership table in memory while held, then writes ``CHG_CTRL``
with release set, which clears ``busy`` and ``held``.

At a partition's ports the change shows as follows:

- A flit to the page may still enter the east port register up to 2 edges
  after the edge that samples the block. From then on none does until 3 edges
  after the edge that samples the release.
- Each partition sends one ``flush_valid`` pulse per block, with the page on
  ``flush_ppn`` in that cycle, and only after the completions of all allowed
  flits to the page have been registered.
- ``chg_ack`` comes at least 5 cycles after ``flush_ack``.
- The top sends no block while a change is active, and a partition's
  response to one is not specified.


MBIST
~~~~~

``BIST_CTRL`` bit p pulses ``bist_start`` of partition p once partition p has
returned a ``req_credit`` since the core reset and while no run of partition p
is pending, and is ignored otherwise. A start
is taken only while the engine is idle, after the sweep that follows a reset,
and software must keep traffic away from the partition until ``bist_done``. The
partition stops issuing, lets the pipeline drain for 8 cycles, runs March C-
(2,560 cycles) and the sweep (256 cycles). ``bist_done`` rises 2,825 cycles
after the edge that samples ``bist_start``, and ``bist_fail`` is valid with
it. Both are cleared by the next start.


Collisions
----------

The table gives the outcome wherever two requests or operations meet on one
page, set or resource. Where it says the order is free, either outcome is
correct and a testbench must accept both.

.. list-table:: Outcomes of collisions
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - two requests to one page in one partition, hit or miss
     - they leave east in the order in which they were accepted
   * - requests to one page in two partitions
     - independent, the order between partitions is free, and each partition
       sends its own fill request
   * - a request to a page whose fill is already requested
     - it waits behind the first miss, and no second fill request goes out
   * - a fill or other SRAM write to a set while a request to that set is
       between read and decision
     - the request replays, with its order kept behind older requests to its
       page
   * - a fill for a page under change, including one that the partition
       holds when the block is sampled
     - the fill is dropped, its waiting requests stay blocked until the
       release, then miss and fetch the new entry
   * - a request to the change page blocked in the cycle in which the
       release takes effect
     - released with the others, it replays and leaves
   * - a stale fill (walk started before the change)
     - dropped, its waiting requests replay and send a new fill request
   * - a request to the change page
     - decided before the block takes effect, it is allowed and drained
       before the flush. Decided after, it waits and leaves after the
       release with the new entry
   * - invalidate and ECC write-back on one set
     - whichever is decided second writes nothing and reads the set again, so
       after ``chg_ack`` no way holds the page
   * - a report while the partition's report queue is full (4 queued and one
       sent)
     - the report is dropped and ``vio_drop`` pulses, the verdict is
       unchanged
   * - a report while the log holds 8 entries
     - the record is dropped and the overflow count rises by one, as it does
       for each ``vio_drop``
   * - a report into a full log in the cycle of a ``LOG_POP``
     - the record is dropped and counted, because fullness is judged before
       the pop
   * - a drop in the cycle of a ``LOG_STATUS`` write
     - the count is cleared and that drop still counts. A drop reaches the
       count two cycles after the event
   * - ``LOG_POP`` on an empty log
     - no effect. ``LOG_HEAD_LO`` and ``LOG_HEAD_HI`` read 0 while the log is
       empty
   * - a key table write against checks in flight
     - A write sampled at the partition's ``cfg_key_`` port at edge w applies
       to all flits that enter the east port register after edge w+10.
       A flit that enters it up to edge w+10 may carry the verdict of either
       mapping. All eight copies are written in the same cycle
   * - ``CHG_CTRL`` start while busy, or release while not held
     - ignored
   * - ``CHG_CTRL`` written with start and release together
     - starts a change when idle, releases when held
   * - a register access while the core domain is in reset
     - ERROR, no effect
   * - a register access while the fabric domain is in reset
     - ERROR, no effect
   * - a register access whose address phase falls while the fabric half is
       leaving its reset
     - it ends with ERROR or completes correctly, and never returns wrong data
       or hangs
   * - a register access in its data phase when the fabric domain resets
     - ERROR, unless its OKAY response is already on the bus when
       ``rst_fab_n`` falls. A write that the core half took before the
       request fell still takes effect, and whether the write lands is free
   * - a register access in flight when the core domain resets
     - It may still complete OKAY up to 3 ``clk_fab`` edges after
       ``rst_core_n`` is asserted, before the fabric half has seen the reset.
       A later completion is ERROR. The core state it touched is reset
       anyway
   * - a walker response for a partition without a fill response credit
     - ``walk_rsp_ready`` stays low until the credit returns


Resets
------

``rst_core_n`` and ``rst_fab_n`` are asserted asynchronously and released
through a synchronizer on the top. ``ocu_part`` takes ``rst_n`` as a
synchronous reset.

A core reset alone clears the whole core domain. That is the pipelines,
ingress buffers, miss buffers, trackers and change registers of the
partitions, the sequencer (a change in progress is abandoned), the fill
arbiter with its outstanding walks, the violation log and its overflow count,
and the core-side registers. The key table and its copies reset to zero,
which disables all key-IDs, and hits are denied with reason 2 until software
writes ``KEY[i]``. Each partition then sweeps its SRAMs and grants its 8
request credits. The fabric half answers accesses with ERROR while the core
domain is in reset and ends a transfer in flight with ERROR.

A fabric reset alone clears the AHB slave and the fabric half of the bridge,
which lowers its request. The core half takes an access only on a rise of the
request, so the reset can cut a handshake short but never start one. A
transfer in its data phase ends with ERROR, unless its OKAY response is
already on the bus when ``rst_fab_n`` falls, and any transfer started while
``rst_fab_n`` is low ends with ERROR. Checking, changes in progress, the register values and
the log go on untouched, and ``irq`` is low while the fabric domain is in
reset.

No port accepts a transfer while the logic behind it is in reset. In the
partition, E is the first edge that samples ``rst_n`` high and L the first
edge that samples it low. Inputs sampled at E and E+1 are ignored, and so is
any input sampled while ``rst_n`` is low. The output registers carry no
transfer from edge L+1 until the first transfer after the reset. The sweep
writes the SRAMs from E+2 to E+257.

.. list-table:: First accepted transfer after a reset
   :header-rows: 1
   :widths: 40 60

   * - Port
     - First transfer
   * - partition east and north inputs
     - sampled at edge E+2
   * - partition ``req_credit``
     - first pulse sampled by the mesh at edge E+260, then one in each of the
       next 7 cycles
   * - partition ``req_valid``
     - the cycle after the mesh samples its first ``req_credit``

At the top, the core domain leaves reset at the second ``clk_core`` edge after
``rst_core_n`` rises, and each partition's ``rst_n`` one edge later, so E is
the fourth ``clk_core`` edge after the rise. A fall of ``rst_core_n`` reaches
each partition's ``rst_n`` at the next ``clk_core`` edge, so L is the second
``clk_core`` edge after it. The fabric domain leaves reset at
the second ``clk_fab`` edge after ``rst_fab_n`` rises. Each count is one edge
later when the release falls in the first synchronizer flop's sampling
window.

.. list-table:: First accepted transfer at the top
   :header-rows: 1
   :widths: 40 60

   * - Port
     - First transfer, counted from the rise of the reset
   * - ``chk_``, ``flush_ack`` of each partition
     - sampled at the sixth ``clk_core`` edge after ``rst_core_n`` rises
   * - ``req_credit`` of each partition
     - first pulse at the 264th ``clk_core`` edge after ``rst_core_n``
       rises, then 7 more in consecutive cycles
   * - ``walk_rsp_``
     - ``walk_rsp_ready`` stays low until the first walk request is
       presented
   * - ``ahb_`` after ``rst_core_n``
     - an access whose address phase is sampled at the third ``clk_fab``
       edge after the core domain leaves reset, or later, completes OKAY,
       and an earlier one gets ERROR
   * - ``ahb_`` after ``rst_fab_n``
     - an address phase sampled at the third ``clk_fab`` edge after
       ``rst_fab_n`` rises, or later, is accepted, and an earlier one gets
       ERROR

Minimum lengths
~~~~~~~~~~~~~~~

With both clocks running, ``rst_core_n`` must stay low for at least 16
``clk_fab`` cycles (40 ns, 48 core cycles) and ``rst_fab_n`` for at least 16
``clk_fab`` cycles. A partition's ``rst_n`` must stay low for at least 48
``clk`` cycles, which is what the top gives it for the shortest
``rst_core_n``.

Each length covers what the reset must clear. The other half of the bridge
sees the reset, through a two-flop synchronizer or through the request's
fall, within 3 of its cycles (7.5 ns on the fabric side), and a handshake that was in flight then needs one round
trip of about 5 core and 3 fabric cycles (12 ns) to settle. The partitions'
reset reaches them through the spine register and their two entry registers
in 3 core cycles. The sum is about 22 ns, and 40 ns leaves a margin for the
synchronizers' extra cycle.

Neighbours
~~~~~~~~~~

The mesh, the slices and the walker reset their side of the ``req_``,
``chk_``, ``flush_`` and ``walk_`` links with ``rst_core_n`` and discard all
traffic from before its release. Otherwise a credit, completion or walk
response from before the reset would meet counters and queues that have been
cleared.

.. list-table:: Reset duty of the neighbours
   :header-rows: 1
   :widths: 20 80

   * - Neighbour
     - On ``rst_core_n``
   * - mesh
     - holds no ingress credits, sends nothing until it receives
       ``req_credit`` pulses
   * - slice
     - empties its 16-entry buffer, returns no credit and sends no completion
       or ``flush_ack`` for anything from before the release
   * - walker
     - drops outstanding walks and sends no response to a request from before
       the release
