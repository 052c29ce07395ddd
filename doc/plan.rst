Galop-OCU design plan
=====================

Galop-OCU checks every coherent request bound for one memory quadrant's eight
home-node slices against page ownership and key-ID before the request is
serialized. The processor carries four of these blocks, one per quadrant. We
build the block as eight copies of one hardened partition, ``ocu_part``
(instances ``u_part0`` to ``u_part7``, one per slice), under the top level
``galop_ocu``. The top's own logic sits on a horizontal spine across the
middle of the die.

The kit is ASAP7, as shipped with OpenROAD-flow-scripts. The core clock runs
at 1.2 GHz, locked 1:2 to the DDR5-4800 controllers, and the fabric clock at
400 MHz, asynchronous to it. Setup is signed off at SS (0.63 V, 100 C) and
hold at SS and FF, with 5% OCV. The block holds about 217,000 cells and 32
SRAMs.

The RTL is frozen at commit e999541, the last commit that changed
``rtl/``. From here on, an RTL change needs a reason from a report, a review
or a failing test, written in its commit message. Figures marked as estimates
rest on the typical-only SRAM model or on cell counts from before synthesis,
and will be replaced by measured ones.

A page number (PPN) is bit 51 to 12 of the 52-bit physical address (4 KiB
pages). The cache set is PPN[7:0] and the tag PPN[39:8]. Domains have 4 bits
and key-IDs 6 bits. The ports, field layouts, register map and the outcome of
collisions are specified in Galop-OCU interface.


Partition
---------

A partition accepts one request per cycle on hits. It looks the page up in a
four-way ownership cache held in four 256x64 SRAMs, corrects the entry,
checks the requester's domain and key-ID against it and sends the flit east
with an 8-bit verdict. A miss waits in the miss buffer while the top fetches
the entry from the ownership-table walker.

.. list-table:: Partition units
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Contents
   * - ``ocu_part_reset``
     - two entry registers on ``rst_n``
   * - ``ocu_ingress``
     - west port register, 8-flit ingress buffer with bypass, request credit
       return
   * - ``ocu_issue``
     - issue priority, reservation counters, issue register with the SRAM
       port fields
   * - ``ocu_sram`` (four)
     - ways W0 to W3, each a ``fakeram_256x64`` with its test observation
       register
   * - ``ocu_lookup``
     - raw read register (4 x 64), SEC-DED correction per way, way compare,
       hit select, domain and key-ID check
   * - ``ocu_key_table``
     - the partition's copy of the key-ID-to-domain table
   * - ``ocu_decision``
     - write-history compare, change compare, miss buffer compare, tracker
       allocation, the SRAM write
   * - ``ocu_miss_buffer``
     - 14 flit slots with a page CAM and slot states, fill request queue
       (2 credits)
   * - ``ocu_tracker``
     - ``TRACKER_ENTRIES`` entries of valid and page, with the change-page
       compare
   * - ``ocu_change_agent``
     - change register, drain, flush, invalidate, acknowledge
   * - ``ocu_fill_response``, ``ocu_scrub_queue``, ``ocu_report_queue``
     - fill responses (2 deep), scrubs (2 deep), violation reports (4 deep)
   * - ``ocu_egress``
     - east port register, egress credit counter, flush port
   * - ``ocu_mbist``
     - March engine for the four SRAMs and the SRAM sweep

Pipeline
~~~~~~~~

Edge 0 is the clock edge at which the west port register captures a flit.
Edge 7 is the one at which the east port register captures it, when the
flit is a hit and meets an empty ingress buffer.

.. list-table:: Pipeline by edge
   :header-rows: 1
   :widths: 8 28 64

   * - Edge
     - Register
     - Work in the cycle before the edge
   * - 0
     - west port register
     - none
   * - 1
     - issue register
     - pick an operation, a replay, the buffer head or the port register
       (bypass when the buffer is empty), decode the set, reserve
   * - 2
     - SRAM address (inside the macro)
     - issue register drives the address, data and enable pins of all four
       SRAMs with no logic between
   * - 3
     - raw read register
     - SRAM clock-to-output and the wire to the register
   * - 4
     - corrected entries
     - SEC-DED syndrome and correction, four ways in parallel
   * - 5
     - hit and check result
     - way compare, hit select, domain and key-ID check
   * - 6
     - decision register
     - hazard, change and miss buffer compare, block decision, tracker
       allocation, the SRAM write
   * - 7
     - east port register
     - verdict into the flit, egress credit use

The 128-bit payload travels west to east beside the lookup in plain pipeline
registers. It is not changed, and ``chk_flit`` equals the accepted
``req_flit``.

Issue and reservation
~~~~~~~~~~~~~~~~~~~~~

Resources are reserved when a request issues, so nothing after the issue
stage stalls. Each cycle the issue stage takes the first of:

#. the pending SRAM write of the last decision (a bubble, nothing else issues),
#. an operation, in the order fill (from the fill response queue),
   invalidate (from the change agent), scrub (from the scrub queue),
#. a replay, the oldest miss buffer slot in state READY,
#. a new request, the ingress buffer head or the west port register.

Nothing issues while the SRAM sweep or MBIST runs. A new request issues only
if all three of these hold:

- free egress credits exceed the requests (new or replay) in registers 1 to 6,
- free tracker entries exceed the requests in registers 1 to 5,
- free miss buffer slots exceed the new requests in registers 1 to 5.

A replay needs the first two conditions and operations need none. The egress
credit is spent at edge 7, which is why a request in the decision register
still counts. A tracker entry is taken at edge 6, and there the decision
register no longer counts. A replay keeps the slot it already holds. The counters
are registered values, not counts over the pipeline, to keep the issue stage
shallow. When the tracker, the miss buffer or the egress credits run out,
issue stops, the ingress buffer fills and no more credits return to the mesh.

Decision stage
~~~~~~~~~~~~~~

A request at the decision stage takes the first outcome that applies:

#. Its set equals the set of an SRAM write decided in any of the six previous
   cycles. It replays (a new request takes a miss buffer slot in state READY,
   a replay returns to its own slot).
#. Its page is the registered change page. It waits in state BLOCKED.
#. Its page matches an older live miss buffer slot. It joins behind it, in
   WAIT if any such slot waits, else BLOCKED if any is blocked, else READY.
   Hit or miss does not matter here.
#. It misses. It takes a slot in WAIT, and that slot owns the page's fill.
#. It hits and is allowed. It takes the lowest free tracker entry and leaves
   east with the entry's index in the verdict.
#. It hits and is denied. It leaves east with a deny verdict and sends a
   report to the violation queue.

For a replay, "older" means older than its own slot. A new request matches
any live slot. A way with an uncorrectable error counts as no match, and an
error in any way of the set queues a scrub.

SRAM write point and hazard replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SRAM writes happen only at the decision stage, at most one per cycle, and
come from an operation that went through the pipeline and read its set
first:

- a fill writes the way that already holds the page, else the first invalid
  way (state 00 or uncorrectable), else the way named by the partition's
  2-bit replacement counter (0 after reset), which then advances,
- an invalidate clears the way that holds the page,
- a scrub writes back the lowest way with a correctable error, else clears
  the lowest way with an uncorrectable one.

The SRAMs are single-ported and all SRAM inputs come from the issue
register. The write of an operation decided at edge d is loaded into the
issue register at edge d+1 and reaches the macro at edge d+2. The issue stage
inserts the bubble at d+1 for it.

Six registers hold the sets written by the last six decisions. A request or
operation whose set is among them writes nothing and replays, and an
operation keeps its data for the next attempt. So no write rests on a stale
read and no page sits in two ways. A scrub is queued as an operation instead
of being written by the request that found the error, because a write-back
from a stale read could restore an entry that an invalidate has just cleared.

Miss buffer
~~~~~~~~~~~

The miss buffer has 14 slots that hold full flits, with a page CAM. All 14
slots can hold waiting flits. With eight waiting, six stay free for the
requests between issue and decision, which keeps hits at full rate with four
walks pending. One fill request goes north per page. A slot's age is the
order in which it first entered the buffer, and fill requests go north
oldest slot first.

.. list-table:: Miss buffer slot states
   :header-rows: 1
   :widths: 18 82

   * - State
     - Meaning
   * - FREE
     - unused
   * - WAIT
     - waits for the page's fill
   * - BLOCKED
     - waits for the release of the active change
   * - READY
     - may replay
   * - INFLIGHT
     - its replay is between issue and decision

The slots of page P that wait move together. When P's fill is written its
WAIT and BLOCKED slots become READY. When P's fill is dropped they become
READY, or BLOCKED if P is the change page. At the release of P the BLOCKED
slots become READY, and so does a slot that the decision stage writes BLOCKED
at the same edge, which would otherwise never be released. A slot in READY or
INFLIGHT is left alone by these triggers, and an INFLIGHT slot changes only at its own replay's decision.
Otherwise a fill that lands while a replay is in flight would make the slot
issue twice. A slot is freed when its replay leaves east. A page's entries therefore
stay until the last replay has passed the decision stage.

Tracker
~~~~~~~

The tracker holds the pages of allowed requests between check and completion.
It has ``TRACKER_ENTRIES`` entries, which is the parameter that moves the
partition's size most. It was planned at 32, with 16 to 48 accepted, and is
set to 40 from the first synthesis. An
entry is allocated at the decision stage and freed by a completion
(``chk_cpl_index``), which is registered at the east port first. Each cycle
the page of each valid entry is compared with the registered change page. The
tracker index is 6 bits wide whatever the size. The completion latency that full
rate allows is given in Galop-OCU interface, section Credits and latency.

Change agent
~~~~~~~~~~~~

A block (``chg_valid`` with ``chg_release`` low) sets the change register to
the page P. The decision stage compares with it from the next cycle. The agent
then

#. waits until no tracker entry holds P,
#. sends one flush for P east and waits for ``flush_ack``,
#. issues the invalidate operation and waits until its write has reached the
   macro,
#. waits until no fill request for P is still unsent inside the partition,
#. pulses ``chg_ack``.

A fill for P that arrives while P is blocked is dropped, and its waiting
requests become BLOCKED. A fill response for P is marked stale as it arrives,
at the edge that samples the block or at any later edge before the release is
sampled, and so is every response for P that the partition already holds when
the block is sampled (queued, or waiting to issue again after a hazard). Stale
fills are dropped at the decision stage. Such a fill carries the old entry and
reaches the decision stage some edges after it arrives, later still after
hazards, so a compare made only there could miss the change and write it after
the release. A release clears the register. The blocked requests then replay,
miss and fetch the new entry.

ECC and key-ID check
~~~~~~~~~~~~~~~~~~~~

Cache words carry a SEC-DED (64,57) extended Hamming code. A single-bit error
is corrected before the compare, the verdict uses the corrected entry, and
a scrub writes it back. A double-bit error makes the way count as no match and
the scrub clears it. Any request that is not replayed for a hazard queues a
scrub of its set when a way holds an error, and a request that misses while
a way of its set is uncorrectable also reports reason 3. Operations queue
neither.

Each partition holds a copy of the 64-entry key-ID-to-domain table, written by
broadcast from the top and read at the check stage. A verdict then does not
depend on whether the page happened to be cached.

SRAM sweep and MBIST
~~~~~~~~~~~~~~~~~~~~

``fakeram_256x64`` has no clear and powers up with random contents. After
each core reset and each MBIST run the partition writes zero, which is the
invalid codeword, to all 256 words of its four SRAMs, one word per cycle. It
returns no request credits until the sweep ends.

The MBIST engine runs a March C- test (w0 up, r0 w1 up, r1 w0 up, r0 w1 down,
r1 w0 down, r0 down) over the four SRAMs in parallel at the core clock, with
all-zero and all-one word backgrounds, and then the sweep. Issue stops while
it runs. It is meant for a partition that receives no traffic.

SRAM wrapper and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ocu_sram`` holds the macro and a 64-bit observation register. In test mode
the register captures a compacted XOR of the macro's inputs in each cycle and
drives the read data through a bypass mux, so the logic on both sides of each
macro is covered by scan. Bit i of the compaction is write data bit i XOR
address bit i mod 8, and bits 0 and 1 also take the write enable and the chip
enable. A read in capture mode therefore returns the word of the last access
with these bits mixed in, which the benches predict.

Register groups with an enable are written as plain enables. Synthesis infers
clock gates into ``ocu_clk_gate``, which holds ``ICGx1_ASAP7_75t_R`` with its
test enable on ``scan_en``.


Top
---

.. list-table:: Top units
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Contents
   * - ``ocu_change_seq``
     - one ownership change at a time (block, collect acknowledges, wait for
       stale walks, hold, release)
   * - ``ocu_fill_arbiter``
     - per-partition fill request queues (2 deep), round-robin to the walker,
       outstanding-walk FIFO of 16 IDs with stale flags, response routing
   * - ``ocu_key_master``
     - 64 x 5 master copy of the key table, broadcast of its writes
   * - ``ocu_vio_log``
     - one input register per partition, round-robin, 8-entry FIFO, overflow
       count
   * - ``ocu_ahb_slave``
     - AHB-Lite slave on ``clk_fab``, the fabric half of the register bridge
   * - ``ocu_reg_file``
     - core half of the bridge, control and status registers, ``irq``
   * - ``ocu_clkgen``
     - ``u_clkgen`` on ``clk_test``, four group gates, five clock muxes
   * - ``ocu_reset_sync``
     - one per domain
   * - ``ocu_spine``
     - one register each way on each north-edge signal of each partition,
       and the partitions' reset register
   * - ``ocu_round_robin``
     - the arbiters of the fill queues and the log

Ownership change
~~~~~~~~~~~~~~~~

Software writes the page to ``CHG_PAGE_LO`` and ``CHG_PAGE_HI`` and sets
``CHG_CTRL.start``. The sequencer then

#. broadcasts the block to all eight partitions in one cycle,
#. marks stale the walks for the page that are queued or outstanding in the
   arbiter, and any walk request for the page that reaches the arbiter from
   then until the release,
#. collects eight acknowledges and waits until no stale walk is queued or
   outstanding,
#. sets ``held``.

Software updates the ownership table in memory while the sequencer is held
and then sets ``CHG_CTRL.release``. The sequencer broadcasts the release and
clears ``busy`` and ``held``. A new change waits for the release.

Fill arbiter and walker
~~~~~~~~~~~~~~~~~~~~~~~

Each partition's fill requests enter a 2-deep queue at the top. A round-robin
arbiter passes them to ``walk_req`` with an 8-bit request ID that names the
partition and the miss buffer slot. The walker answers in request order, so
a FIFO of at most 16 outstanding IDs with their stale flags routes each
response back. The top holds ``walk_rsp_ready`` low while the target partition
has no fill response credit.

Key table, violation log and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The key table's master copy sits in the register file. Each write to it is
broadcast through ``cfg_key_*`` to all eight partitions in the same cycle.

The violation log takes one report per cycle from the eight partitions'
input registers by round-robin. When it is full the record is dropped and the
overflow count rises, as it does for each ``vio_drop`` pulse. A partition
does not stall for the log.

Core-side state is reached from the AHB-Lite port through one four-phase
request/acknowledge bridge with held address and data. The slave raises the
request at a launch and inserts wait states until the acknowledge rises. The
request then falls, and the acknowledge after it. Each half acts only on a
rise of the other half's line, and a reset only lowers its own half's line,
so a reset of either domain can end a transfer but never start or complete
one, whatever order the crossings resolve in. The fabric half also takes the
core domain's reset through a synchronizer, to answer ERROR while the core
domain is in reset, and neither half starts a transfer until it sees the
other half idle.

Spine registers
~~~~~~~~~~~~~~~

Each north-edge signal between a partition and the top's logic passes one
spine register in each direction, and each crossing of the die takes one
core cycle. The spine registers are top registers on the output of clock mux 0,
so they belong to shift group 0 whatever partition they serve. The ``req_``,
``chk_`` and ``flush_`` ports go straight from the top's ports to the
partitions with no register on the top.

A broadcast (the change page and its controls, the fill response, the
key-table write and the partition reset) has one spine register for each
partition, and each copy stands at its own partition's north pins. Synthesis
would merge the eight copies into one register driving all eight partitions,
up to 400 um of wire, so the synthesis setup names them as kept registers.
The crossing of the die then lies between the source register on the spine
and the copy.


Clocks and modes
----------------

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk_core`` 833.3 ps, ``clk_fab`` 2.5 ns, asynchronous
   * - shift
     - 1
     - 1
     - ``clk_test`` 1.25 ns, ``clk_grp0`` to ``clk_grp3`` at 5 ns rising at 0,
       1.25, 2.5 and 3.75 ns
   * - capture
     - 1
     - 0
     - ``clk_test`` 1.25 ns, ``clk_grp0`` to ``clk_grp3`` at 5 ns in phase

The SDC period of ``clk_core`` is 833.3 ps, 1.2 GHz rounded down, because the
sign-off period bound leaves no room for 833.33 ps.

The clock generator ``u_clkgen`` sits on the spine. A one-hot four-state
counter on ``clk_test`` enables four clock gates. In shift mode gate g opens
in counter phase g, and in capture mode all four open in phase 0. The counter
is cleared to phase 0 while ``test_mode`` is low. It and the two frame
registers are kept out of the scan chains. The gates' test enables are tied
low, because ``scan_en`` must not open all four groups together in shift.

``scan_en`` is sampled only when the counter wraps from phase 3 to phase 0.
All gates close as soon as ``scan_en`` differs from the sampled value, and
when the sampled value changes they stay closed for the whole next
frame of four test cycles. The first frame after ``test_mode`` rises is closed
too, while the clock muxes settle. Without this, a change of ``scan_en`` in
mid-frame lets some groups shift and others capture in the same frame. The
tester must run ``clk_test`` for at least four cycles with ``test_mode`` low
before raising it, and may then change ``scan_en`` in any test cycle.

A gate enabled in phase g pulses at the next test clock edge. In shift mode
group g rises at the edge that enters phase g+1 (group 3 at the wrap), and in
capture mode all groups rise at the edge that enters phase 1.

.. list-table:: Clock muxes (``ocu_clk_mux``, select ``test_mode``)
   :header-rows: 1
   :widths: 10 24 24 42

   * - Mux
     - Functional clock
     - Test clock
     - Drives
   * - 0
     - ``clk_core``
     - group 0
     - ``u_part0``, ``u_part4``, the top's core registers
   * - 1
     - ``clk_core``
     - group 1
     - ``u_part1``, ``u_part5``
   * - 2
     - ``clk_core``
     - group 2
     - ``u_part2``, ``u_part6``
   * - 3
     - ``clk_core``
     - group 3
     - ``u_part3``, ``u_part7``
   * - 4
     - ``clk_fab``
     - group 0
     - the top's fabric registers

Because ASAP7 has no clock mux cell, ``ocu_clk_mux`` is built from an
``INVx1`` and an ``AO22x1``.


Scan
----

We use full scan with four chains per partition, stitched inside the
partition after synthesis. The top's registers are spread evenly over the
front of group 0's eight chains, so the chains of one group have equal length
to one flop and no chain crosses a group.

.. list-table:: Shift groups and chains
   :header-rows: 1
   :widths: 10 28 30 32

   * - Group
     - Members
     - Chains (``scan_in``, ``scan_out`` bits)
     - Group clock rises at
   * - 0
     - ``u_part0``, ``u_part4``, all top registers
     - 0 to 7
     - 0 ns
   * - 1
     - ``u_part1``, ``u_part5``
     - 8 to 15
     - 1.25 ns
   * - 2
     - ``u_part2``, ``u_part6``
     - 16 to 23
     - 2.5 ns
   * - 3
     - ``u_part3``, ``u_part7``
     - 24 to 31
     - 3.75 ns

In group g, bits 8g to 8g+3 go to ``u_part{g}`` chains 0 to 3 and bits 8g+4
to 8g+7 to ``u_part{g+4}``. The first synthesis gave 7,621 flops per
partition at 32 tracker entries (about 7,950 at 40) and 4,398 on the top.
The chains are then about 1,990 flops long in groups 1 to 3 and 2,540 in
group 0.

The synchronizer first stages, the reset synchronizers and the clock
generator's counter are kept out of the chains. ``ocu_sram`` makes the logic
at the SRAM pins controllable and observable.

In shift mode a path crosses groups only where no scan mux blocks it, at clock
gate enables and at the SRAM wrapper inputs. The edges of two groups are at
least 1.25 ns apart in either direction, which is the hold window on these
paths. Hold on them is fixed on the test side, never by delay on a functional
path, because that delay would cost setup at 1.2 GHz.

Clock trees
~~~~~~~~~~~

The partition has one tree on ``clk``, built by the tree builder with the
SRAM clock pins taken off and hung two levels above the leaves, each through
a buffer of its own. Before the tree is built, a clock gate whose registers
spread over more than 40 um in x is copied once for every 40 um, and each
copy drives an equal share of the registers, taken in order of x, from the
register nearest the middle of its share. Left whole, such a gate starts its
tree at one end of its registers. The gate of the raw read registers drove
256 registers over 130 um and put them at 456.0 to 510.7 ps, where the 90th
percentile of all registers was 465.7 ps (P24). P29 has 82 copies.
The builder leaves the registers behind clock gates 60 to 120 ps after the
free ones (331.7 to 462.8 ps at SS on the placement
estimate), which puts port registers outside the port window of 41.7 ps (5%
of the period). Each leaf is therefore given the delay it lacks against the
90th percentile of the leaves, taken as high in the tree as all the leaves
below a buffer allow, so that one buffer moves many registers. The first
round counts in whole steps of 30 ps. The later rounds count with the delay
that the buffers placed so far show (29 to 31 ps), and a cell owed two thirds
of a step takes one more, so no leaf stays a whole step early and none passes
the target by more than a third of a step. Counted in whole steps only, two
branches of P25 stayed 30 ps early. On the same tree this took the leaves to
422.9 to 458.1 ps with 373 buffers. The tree is legalized before the
balancing. The builder leaves buffers on their Steiner points, some over the
SRAMs, and the stage's closing legalization moved cells by up to 18.6 um
after the balancing had measured them (P15). Legalized first, the routed
tree held its registers within 63.5 ps, against 74.0 ps (trial P17), and
within 54.8 ps in the clean run P19, at 404.9 to 459.8 ps from ``clk``. A
buffer that drives registers and, through further buffers, other registers
is owed only what its latest leaf is owed, so the balancing cannot delay the
registers that it drives itself. After the balancing, registers still two
thirds of a step or more early get a delay chain of their own, one for each
driver (two registers of P27 sat 36 ps below the rest without it). The
routed tree of P29 held its registers within 43.7 ps, at 386.0 to 429.7 ps
from ``clk``.

The top builds its tree in steps, because the builder, left to itself,
balanced the top's registers against the partitions' insertion delay on one
tree and spread them over 470 ps:

- The tree builder sees only the top's registers and clock gates. The
  partition pins are off the net while it runs.
- Every group mux output gets a BUFx16f. Each partition pin gets a repeater
  chain of its own, one BUFx16f on the spine below it and one in every
  channel that its M7 wire crosses.
- The leaves of the core clock are balanced as in the partition, toward the
  latest leaf. The latest are the spine copies at the north edges of
  ``u_part0`` and ``u_part7``, 350 um from the spine, and balancing toward
  the 95th percentile left them a tail 130 ps behind.
- The register tree is delayed at its roots until the top's mean register
  arrival equals the latest partition pin plus the partition's mean tree
  delay. The other partition pins are then delayed to the latest one, so
  that all eight partitions' registers and the top's see the core clock
  together. The pins are measured with M7 wires, where the chains run, and
  so is the registers' mean that sets their target. On T21's routed
  placement the M7 estimate read that mean at 863.4 ps, the M5 estimate at
  899.0 ps and the extracted layout at 856.6 ps. The pins aim 10 ps early,
  because the ECO can delay a pin but cannot speed one up.
- Nets that ``insert_buffer`` adds to the clock network are signal nets to
  the database, and the placement estimate gives them the signal wire in
  place of the clock layer. Every net from a clock port through buffers,
  clock gates and the clock muxes is therefore marked as a clock net before
  it is measured. Unmarked, the repeater chains to the far partitions read
  up to 105 ps slow at the clock tree stage of T21, and after routing those
  pins came 25 to 81 ps before their due arrival, more than the ECO could
  delay (``u_part7`` stayed 31.7 ps early).
- The four group gates and the five muxes are placed together in the middle
  of the spine before the tree is built, and held there. Gate 0 drives mux 0
  and mux 4, and where the placer left them 115 um apart, its ICGx1 drove
  that wire with 288 ps of slew, so group 0 left its mux 200 ps after the
  other groups (T12). Placed together, every mux output sees its group clock
  within 8 ps of the others in capture mode (trial T13t), as the muxes
  already did in the functional mode. The middle of the spine is also the
  root from which the core tree reaches both ends of the spine and all eight
  partition pins soonest.
- The fabric tree is matched to the core tree from the mux outputs down. In
  the test modes group 0 reaches both muxes from one clock gate, so equal
  delays below the muxes make the core and fabric registers see group 0
  together. The target is the mean of the core registers that exchange data
  with fabric registers (the register bridge), 82 registers within 25 ps of
  each other, not the whole core tree, whose leaves spread over 130 ps. In
  the functional mode the two clocks are asynchronous and only their own
  port budgets count.
- Long leaf wires are repeated every 40 um, which keeps the clock pins
  within the 60 ps slew limit at the typical corner.
- Such a repeater drives the registers near it and, through the next
  repeater, the rest of its net. The balancing delays whole branches, so it
  cannot delay those near registers without the far ones, and they stayed
  early: the walker port registers sat 127 ps before the target and set the
  top's port skew (T13). After the balancing, every core register still a
  balancing step (28 ps) or more before the target gets a delay chain of its
  own, one chain for each driver.
- The stage's closing legalization moves the cells that the builder and the
  wire repair left on their Steiner points, some over the partitions. The
  log's clock gate stood inside ``u_part2`` during the balancing and was
  moved by up to 45 um into the channel afterwards, which left the heads of
  scan chains 0 to 3, the log's report registers, 70 ps before the port
  registers' mean after routing (T19). The port registers, those on paths
  from the data and scan inputs and to the outputs, are therefore measured
  again on the legal tree, and each driver's group more than 15 ps before
  their mean gets one more BUFx4 ahead of it, a round at a time, until none
  is. Legalizing the tree before the balancing put the heads in place but
  split the walker's port registers by 75 ps on the global route estimate
  (trial T20), so the tree is corrected after legalization instead. In
  trial T23, built with this step from T19's scan database on P16's views,
  the heads' three register groups got three BUFx4 each, and sign-off read
  the top's port skew at 32.4, 24.9 and 20.7 ps at SS, TT and FF, against
  74.6, 57.1 and 46.6 ps in T21.

Port budgets are then read from the mean arrival of the finished tree.

Hold is repaired at the clock tree stage and again before global routing,
both times with clock wires estimated on M5, as when the tree was aligned.
Before global routing it keeps 30 ps in hand, since with 15 ps the routed
paths into the spine's fill response copies came out up to 31.5 ps shorter
than their estimates (T13: -16.5 ps at SS, -14.2 ps at FF). That margin is
for paths whose two clocks part above their leaves. A register input driven,
through buffers only, by a register on the same leaf net shares its whole
clock path, so it keeps 10 ps. These are nearly all scan links: 3,109 of
them carried 3,910 of T14's 15,223 hold buffers. Hold is padded with the
kit's HB4xp67 delay cells in RVT, which give about 35 ps at FF for the area
of 1.4 BUFx2 (14 ps). They are weak drivers, so a delay cell whose net spans
more than 25 um is made a BUFx2 and the paths through it are repaired again
with buffers alone.

Inputs need more. An input's hold check launches at its reference
register's early clock and captures at the port register's late clock, and
no clock reconvergence credit applies between a port and its reference pin,
so the 5% derate takes some 45 ps at FF on a tree of 500 ps. The repair
declines these endpoints (``u_fill.port_entry[16]_reg/D`` kept -22.3 ps on
its own, with 98.8 ps of setup), so the global route stage adds delay cells
itself on every path from an input port to a top register that is within
25 ps of a miss on the estimate, growing each cell from BUFx2 to HB4xp67
while setup through it keeps 10 ps. The margin is for the port budgets'
reference register. The flow's sessions load SS and FF together and take
the register nearest the mean at both corners, while sign-off takes the one
nearest the mean at each corner alone. On T21's route the two stood 18.9 ps
apart at FF, so the ECO read ``walk_rsp_entry[7]`` at +5.3 ps of hold where
sign-off read -13.4 ps. With a margin of 5 ps the walker inputs passed in
T18 and T19 and missed by up to 13.4 ps in T21. The ECO's hold swaps take
the same 25 ps window on paths from input ports. Partition inputs are left to the ECO, since the
estimate reads the far partitions' pins late until it aligns them. The
request valid ports cannot be slowed at the top, because their setup into
the partitions at SS leaves no room. Inside the partition ``req_valid`` has
a long path, to the port registers' clock gate, and a short one, to the west
port register, and only the short one is tight for hold. The partition's
flow constraints therefore hold ``req_valid`` for an input 30 ps early, for
the hold repair to pad the short path. In trial P17 the view's hold at
``req_valid`` at FF fell from 168.4 to 144.3 ps, and in the clean run T21
every request valid port passes hold at the top. The repair put its three
BUFx2 ahead of the input's fork, though, so the long path carries them too,
and ``req_valid[7]`` misses setup into ``u_part7`` by 4.2 ps at sign-off
(-33.2 ps to the port registers' clock gate in flat timing). The delay
belongs on the branch to the west port register alone; that is open.

The flow's
constraints leave scan_en and test_mode free, so that the scan links are
timed, but cut every path from the two ports themselves. Sign-off holds both
constant in every mode, and the clock generator closes the group gates in the
cycle in which scan_en changes, so no path from them is real.
On the platform's average clock wire the far partition pins read up to
180 ps late, and the repair padded their inputs with 7,143 buffers (T11).

The clock generator's scan_en inputs have a buffer of their own on the
port's net. At the end of the scan_en tree the compare that closes the group
gates saw a change 316.9 ps after one test cycle (T11e).

The scan stage's repair builds the rest of the scan_en tree. In T21 it left
one leaf of 60 enables over 111 um, across ``u_part3``, which read 170 ps on
the placement estimate and 339.9 ps routed, against the library's 320 ps;
the other leaves came out of routing at 1.0 to 1.6 times their estimate.
Before the global route stage's repair, every leaf whose enables span more
than 40 um is therefore cut by place, halving the longer side until a group
holds at most 48 enables within 20 um, and each group gets a BUFx12 at its
centre (T24: 13 of 98 leaves, 76 groups).

After routing, the ECO stage extracts the layout, measures each partition
pin and moves the early ones toward the top's mean arrival less the
partition's mean tree delay. It swaps the LVT buffers of a pin's own chain to RVT, nearest the
pin first. The two flavours differ only in the VT layer, so no wire changes.
In run T11e this took the pins from 372 to 492 ps down to 419 to 492 ps.
The chain of ``u_part7`` has only five buffers, and in T13 all five in RVT
left its pin at 440.0 ps against 490.8 ps due. In T24, with the chains
measured as clock nets and aimed 10 ps early, the eight pins came out of
routing 13.7 to 49.3 ps before their due 473.3 ps, and the swaps moved all
of them to 470.2 to 476.7 ps.

After the alignment the top's ECO swaps flavours for timing, with both
corners loaded. RVT cells on paths within 10 ps of a setup miss go to LVT
where hold keeps 2 ps, and LVT cells on paths within 5 ps of a hold miss go
to RVT where setup keeps 10 ps. A partition whose inputs still miss hold with
no cell left to slow, such as a request valid behind its one port buffer,
gets buffers of its chain back to LVT while setup into it keeps 5 ps. The
windows are wider than a miss, because sign-off read the port paths about
4 ps worse than the ECO's session did (T14e).

The port budgets count from the register that ``at_mean_arrival`` picks as
the constraints are read. The ECO's timing step reads them after the
parasitics: read first, as the other stages still do, the pick rested on
unloaded nets, and the step read the request inputs at FF 6 ps better than
sign-off (T26). Read after them, it reads these ports within 1.3 ps of
sign-off, on the safe side in both checks.

A register endpoint whose hold path has no LVT cell left is helped through
its clocks. Its launch register goes to RVT, then the capture register's
clock cells (mostly the leaf's clock gate) go from RVT to LVT, and the launch
register's from LVT to RVT, nearest the register first. A clock cell moves
every register behind it, so each swap is kept only where the endpoint
improves and no path to or from those registers enters its window or gets
worse inside it, in hold or in setup. Swaps keep the routing, as the
flavours share their layout.

A hold miss that is still left, typically a request input whose only cell is
its RVT port buffer, takes HB2xp67 in place of a BUFx2 on its path. The two
cells have the same width and input pin, and the hold cell's output pin is
the right end of the buffer's. The step reads the routed wires of the cell
and swaps it only where every VIA12 lands on the new cell's pin and keeps
18 nm from its other M1 shapes, so the routing stays as it is. The swap adds
about 12 ps at FF and takes about 30 ps of setup at SS. Partition inputs
are taken to 11 ps, 6 ps above the other endpoints, because flat timing
reads hold inside a partition up to 6 ps worse than its view. In T27 the
step swapped 239 buffers and left 43 whose output via sits on the part of
the buffer's pin that the hold cell lacks.

The partition has an ECO stage of the same kind. It swaps every RVT cell on
a path within 5 ps of a setup miss, and the driver of every pin within 5% of
the slew limit, to LVT (P13: 45 cells, setup from -1.9 to +5.7 ps). The swap
cannot help where the wire, not the driver, sets the slew, as on a scan_en
leaf of 70 loads in P13 (322.7 ps at FF against 320 ps). Neither a split of
that net in the ECO (P14t) nor a repair margin of 40% before detailed routing
(P14) gave a clean route. Leaves cut to 40 enables after placement (P17)
removed that leaf, but their 202 BUFx12 pushed the nets above them to
336 ps. In P19, the first clean run with the partition's tree legalized
before its balancing, the worst scan_en pin read 314.3 ps at FF
(``_39685_/SE``), so the slew passes, with 5.7 ps in hand. The change was not
aimed at the leaves, and how it moved their wires was not traced. The leaves are still those of the scan stage's repair, about
70 enables strung over up to 80 um. Grouping the enables by place before
that repair, at most 48 within 20 um under one BUFx12 at their centre, gave
262 groups and cost no setup at global route (trial P20: +28.4 ps against
+22.2 ps in P19), but that trial was stopped in detailed routing and is not
part of the flow.

Hold between the core and fabric registers of group 0 gets a repair of its
own before global routing. The flow's constraints keep the two clocks
asynchronous, as in the functional mode, so those paths have no hold check
there. In the test modes group 0 clocks both trees, which share only the path
to the clock muxes, and below the muxes each runs about 650 ps on its own, so
the 5% derates alone take some 65 ps from every such path (T13: -82.0 ps in
capture). The repair reads the functional constraints with the hold cuts
between the two clocks taken out and the fabric clock 20 ps later, which is
how far the two muxes' edges move apart between the functional mode and
capture. The test modes' own constraints served badly for this: on placement
estimates they showed 3,271 hold misses, mostly between partitions and
spine, where sign-off had found 9 on the routed T13.


Resets
------

Each domain's reset (``rst_core_n``, ``rst_fab_n``) is asserted
asynchronously and released through an ``ocu_reset_sync`` on the top. All
other registers use synchronous reset, because the ASAP7 scan flops have no
asynchronous reset. Each partition's ``rst_n`` comes from the core reset
through one spine register and is registered twice on entry for fan-out.
Datapath registers that need no reset get none, but all control registers
and valid bits are reset.

The egress credit counters reset to the slices' depth, so the slices need not
grant credits after a reset. The minimum reset lengths and what each reset
does at the ports are specified in Galop-OCU interface, section Resets.


Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition area is set at 54% utilization, counted as standard cells, taps
and macros over the core. We take 25,000 cells at an average ASAP7 cell area
of 0.19 um² with scan flops. That average is measured on the first synthesis
(24,216 cells at 32 tracker entries, 4,596 um² once its 7,621 flops are
swapped to ``SDFHx1``). Taps, scan ties and timing repair get an allowance of
10% of the cell area.

.. list-table:: Partition area
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um²)
   * - 25,000 cells at 0.19 um²
     - 4,750
   * - taps, ties and repair (10%)
     - 475
   * - four macros of 16.72 x 42 um
     - 2,809
   * - total
     - 8,034
   * - core at 54%
     - 14,878

At 2:1 the core is about 172.5 x 86.3 um. The flow computes the outline from
the synthesized netlist in the same way, on rows of 0.27 um and sites of
0.054 um, with a core margin of 1.08 um. At 40 entries the synthesis gave
25,088 cells (4,220 um² before the scan swap) and the flow a block of
174.37 x 89.10 um at 54%. Each tracker entry adds about 21 um² of cells.

.. code-block:: text

    north: fill_ chg_ vio_ bist_ cfg_, clk, rst_n, test ports
    +------------------------------------------------------------------+
    | req_  | ingress, | change agent, tracker CAM, miss buffer  | egr- | chk_
    | west  | issue    | payload pipeline ---------------------> | ess  | flush_
    |       |          | ECC, way compare, check, decision       |      | east
    |       |          | [W0 MY]|pins|[W1 R0]  [W2 MY]|pins|[W3 R0]|      |
    +------------------------------------------------------------------+
    south: no pins

- The four SRAMs stand upright in a row on the south core edge in two facing
  pairs (W0 MY, W1 R0, W2 MY, W3 R0). Each pair's pin edges share a 10.8 um
  channel, the pairs are 2 um apart, and the read data rises into the lookup
  logic above. The row is 90.5 um wide and 42 um tall and is centred, since
  the payload passes above it from west to east. A 1 um halo with a placement
  blockage surrounds each macro.
- The SRAM pins need about 55 ps of hold (50 ps typical with the 10%
  derate) and are driven straight from the issue register, so the pin
  channels keep room for about five hold buffers per input.
- The payload pipeline runs above the macros. West and east port registers
  sit at their edges, north port registers along the north edge.
- Pins are on M4 on the west and east edges and on M5 on the north edge.
  Routing uses M2 to M6, and the power pins are on the M6 straps.

.. list-table:: Partition pins by edge
   :header-rows: 1
   :widths: 14 50 12 24

   * - Edge
     - Ports
     - Pins
     - Edge length per pin
   * - west
     - ``req_``
     - 130
     - 0.67 um
   * - east
     - ``chk_``, ``flush_``
     - 187
     - 0.46 um
   * - north
     - ``fill_``, ``chg_``, ``vio_``, ``cfg_``, ``bist_``, clock, reset, test
     - 246
     - 0.70 um

Top outline
~~~~~~~~~~~

The top is a single column of the eight partitions with the spine in the
middle. Each partition spans the die from west to east, so flits enter and
leave over short wires. The partitions above the spine are mirrored (MX) so
that all north edges face the spine.

.. code-block:: text

    west (mesh)                                         east (slices, walker)
    +---------------------------------------------------+
    | u_part0 (MX)                                      |
    |    channel 10.8 um, repeaters                     |
    | u_part1 (MX) ... u_part3 (MX)                     |
    |== spine: sequencer, fill arbiter, key table,    ==| walk_
    |== log, AHB, clock generator and muxes, resets   ==|
    | u_part4 (R0) ... u_part7 (R0)                     |
    +---------------------------------------------------+

- The core is 184.79 um wide, the partition's 173.99 um and a 5.4 um column
  on the west and east edges for the port buffers.
- The spine is sized for the wires along it, not for its cells. About
  2,000 north lines of the eight partitions run along it to the fill
  arbiter, the log and the key table. A 29.7 um band, enough for the cells at
  50% utilization, holds about 1,200 horizontal tracks after the global
  router's adjustments, and the top's first global route ran out of them
  (``runs/top_clock_route.rst``). The spine therefore holds the top's cells
  at 25% utilization with the same 10% allowance: 2,440 um² of cells (13,035
  after synthesis, with scan flops) need 2,440 x 1.1 / 0.25 / 184.79 = 58.1 um,
  rounded up to a 58.32 um band. The spine registers and their repeaters sit
  in it, under the M7 lines that come down from the partitions.
- The specification bounds the outline at 158,300 um². Once synthesis kept
  the spine's per-partition copies, the top's cells (2,794 um²) asked for a
  66.96 um band and a die of 158,340 um² (T12). The floorplan now holds the
  spine to the largest band that the bound leaves, 66.42 um, and the spine's
  utilization rises from 22.6% to 22.8% of its area.
- Six plain channels of 10.8 um separate the partitions. The one next to the
  spine repeats the north signals of three partitions (about 700 lines,
  50 um² of buffers), which needs far less than its width. The width is set
  by the M7 via stacks and the rows for the repeaters, and stays under the
  12 um limit.
- The core height is 8 x 89.10 + 6 x 10.8 + 66.42 = 844.02 um plus one row,
  so the die is 186.95 x 846.45 um (158,243 um²) with its 1.08 um margins.
- Signals of partitions away from the spine run vertically on M7 over the
  partitions nearer to it. The farthest (``u_part0``) runs about 320 um. At
  the platform's M7 RC (12.5 ohm/um, 0.147 fF/um) the wire alone is about
  70 ps, and with its repeaters about 0.2 ns (estimate). The 700 lines use
  about a third of the M7 signal tracks over ``u_part3``.
- ``req_`` pins sit on the west edge at each partition's row, ``chk_`` and
  ``flush_`` on the east edge at each row. ``walk_`` sits at the east end of
  the spine, and ``ahb_``, ``irq``, clocks, resets, test and scan ports at its
  west end.
- The top routes on M2 to M7.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The partitions carry rails on M1 and M2, M5 strap pairs every 2.7 um and M6
strap pairs every 5.4 um. The SRAMs' supply pins are M4 bars, joined by the
M5 straps that cross them. Rows in an SRAM pin channel end at the macro halos
and reach the grid only where an M5 pair crosses the channel, so the M5
offset is chosen so that both channels hold at least two pairs. With one pair
in the channel between ``u_sram2`` and ``u_sram3``, the SRAM clock buffers at
its far end gave the partition's worst drop (P10). At a 5.4 um M5 pitch the
drop that remained (0.806% in P11) sat in the via stacks from the M2 rails
to the M5 straps, single cuts on 18 nm rails, about 20 ohm a stack, each
feeding 5.4 um of rail on either side. Trial P12 moved the pairs toward the
core edges and read the same drop within 0.4 um of a pair. Halving the M5
pitch halves the current of each stack and the length of rail that it
feeds; M5 carries 12% of the partition's routing demand, so the second pair
costs little.

The top repeats the M1 to M6 grid in its own rows and lays M7 straps at
a 10.8 um pitch over everything, landing on the partitions' M6 pins. One M7
pair is centred on the partitions' middle line, with a rail on either side of
it, because sign-off's solver draws each partition's current from the middle
of each of its M6 pins. With the first offset that point lay 3 um of M6 pin
from the nearest VDD strap, and 2.9 mA over that stretch (1.3 ohm/um) read
11 mV, most of the top's 3.04% in T12. With the pair centred, the end
partitions still read 2.19% (VDD, ``u_part7``) and 1.85% (VSS, ``u_part0``),
because a whole partition's current then entered the mesh on one line, 50 um
from the nearest bumps of its net. A partition draws its current along the
whole strap, so its abstract gives each M6 supply pin as pieces one M7 pitch
long, centred on the middle line and every 10.8 um from it, under the top's
pairs. The pieces abut and the metal is unchanged. On P11's views and T12's
instance powers the worst drop at the top's floorplan fell to 0.51% (VDD)
and 0.44% (VSS). M8 and
M9 form a mesh under a 50 um bump array with VDD and VSS alternating. On the
186.95 x 846.45 um die the array has 3 columns and 16 rows, 24 VDD and 24 VSS
bumps in a checkerboard. We take each bump pad as 16 um square, since the
specification gives only the pitch. A pad feeds the M9 straps of its net under
it along the pad's height, and these points are the power sources for the IR
analysis. The top's M1 to M6 grid runs up to the partition edges, so that the
rail of every row beside a partition has its vias to the M5 straps.

The mesh is sized from the bump current. At the functional peak the block
draws 232 mW (T11e), 368 mA a rail, so each of a rail's 24 bumps feeds about
15 mA and each partition takes 44 mA. A bump serves 5,000 um2 of its rail,
about 40 um around it. Spreading a current I from a 16 um pad over a sheet of
resistance Rs drops about I Rs / 2 pi (ln(40 / 8) - 1/2) = 0.18 I Rs. M8 and
M9 read 0.4 ohm a square at sign-off, so a rail's sheet is 0.4 / f for a
layer that covers a fraction f of it:

.. list-table::
   :header-rows: 1

   * - mesh
     - M9 cover per rail
     - Rs (ohm/sq)
     - spreading drop
   * - 1.6 um straps, 25 um pair pitch (T11e)
     - 6.4%
     - 6.3
     - 17 mV
   * - 2 um straps, 6.25 um pair pitch
     - 32%
     - 1.25
     - 3.4 mV

The first alone is over the top's share of 11.3 mV. M8 allows straps of
2 um at most, and straps of 1 um and more need 1 um of spacing over a long
run, so both layers take 2 um straps with 1.125 um between them, a pair
every eighth of the bump pitch, centred on the bump columns and rows. Each
pad then has three straps of its net under it. Every M8 and M9 crossing of
a rail has a 4 x 4 via array, 0.4 ohm, which carries a bump's share near
the pad at under 1 mV. Below M8 the current per strap is small: an M7
strap over a partition carries 32 uA per um of its length and is fed every
6.25 um, which drops 0.1 mV, and the partition's M6 straps, fed every
10.8 um, drop 0.3 mV.


Budgets
-------

Stage delays
~~~~~~~~~~~~

A stage has 833.3 ps less 25 ps of setup uncertainty. The 5% OCV derates the
data and launch clock late and the capture clock early. With about 60 ps of
clock path that the two flops do not share, that costs about 6 ps more, and
the data path then gets (808.3 - 6) / 1.05 = 764 ps. Flops and clock
buffers are LVT. An LVT ``SDFHx1`` at SS takes about 80 ps clock-to-output
and 28 ps setup, which leaves 656 ps of logic and wire, or 12 to 14 gate
levels. The SRAM has only a typical view, so its 218 ps clock-to-output and
50 ps setup carry a 10% derate.

.. list-table:: Stage delays at SS (estimates before synthesis)
   :header-rows: 1
   :widths: 8 52 20 20

   * - Edge
     - Path
     - Data path (ps)
     - Slack (ps)
   * - 1
     - port register or buffer head, four-way select, reservation compare
     - 410
     - 354
   * - 2
     - issue register to the pins of four macros, hold buffers, SRAM setup
       (55)
     - 355
     - 409
   * - 3
     - SRAM clock-to-output (240), bypass mux, wire to the raw read register
     - 350
     - 414
   * - 4
     - SEC-DED syndrome (6 XOR levels), decode and correct
     - 560
     - 204
   * - 5
     - 32-bit tag compare, hit select, domain and key-ID check
     - 590
     - 174
   * - 6
     - hazard, change and CAM compare, decision order, tracker allocation
       (LVT cells)
     - 710
     - 54
   * - 7
     - verdict into the flit, credit count, wire to the east edge
     - 360
     - 404

The decision stage is the tightest. The page compares with the change
register and the miss buffer are made a stage earlier, and the decision stage
only corrects for what changed in the last cycle.

The first placement at 40 tracker entries (SS, ideal clocks) misses these
estimates in three places. The issue register is 88 ps short at the SRAM
address, behind the operation pick. The decision stage is 79 ps short in the
search for the lowest free entry over 40 tracker entries, and the east port
register 71 ps short in the verdict. We restructure the first two in the RTL,
with the operation pick registered before the SRAM address mux and a
two-level (8 x 5) search for the free entry.

In shift mode a group clock has 5 ns less 3% (150 ps), and capture uses the
same 3%. Hold uncertainty is 8 ps in all modes.

Port budgets
~~~~~~~~~~~~

A port budget is the part of the cycle taken outside the block, counted from
the mean clock arrival at the registers. The ``req_``, ``chk_`` and ``flush_``
ports run from the top's port to the partition's pin through a port buffer
and a short wire. We allow them 30 ps, and a partition budget is the top's
plus these 30 ps. The top's other ports (clocks, resets, test and scan) keep the
default of 45% of the period for inputs and 40% for outputs. In shift and
capture each top port takes these shares of its group clock, and the
partition adds 30 ps for the ``req_``, ``chk_`` and ``flush_`` ports and
400 ps of spine wire for the north and scan ports (2,280 ps in and 2,030 ps
out, and 2,650 ps in and 2,400 ps out).

The top's ports count from the mean arrival of their clock at the top's own
registers, and only group 0 has any. In capture mode the four group clocks
are in phase, so every port counts from group 0's registers. In shift mode a
port of groups 1 to 3 has no register on the top to count from, and its
budget starts at the ideal edge of its group clock, about 850 ps ahead of the
partitions' registers. Flat timing gives these ports their real reference
for the partitions' registers outside clock gates. Registers behind clock
gates load their scan input in shift, and flat timing does not time them
there.

The north ports run between the partition's north port registers and the
spine registers. We give the top 450 ps of the cycle toward the partition
and 500 ps from it, because the wire from ``u_part0`` is long. That leaves
the partition 308 ps between its registers and its output pins, for paths
that are a clock-to-output and a buffer, and 358 ps from its input pins. The
inputs need the larger share, because a few of them (``fill_rsp_valid``)
drive a clock gate's enable, whose clock runs about 160 ps ahead of the
registers. The first routed partition missed setup there by 17 ps at 500 ps.
The top's side needs about 320 ps for the farthest partition.

.. list-table:: Port budgets (input and output delay, ps)
   :header-rows: 1
   :widths: 30 18 18 17 17

   * - Ports
     - Top in
     - Top out
     - Partition in
     - Partition out
   * - ``req_``
     - 375
     - 375
     - 405
     - 405
   * - ``chk_``
     - 300
     - 300
     - 330
     - 330
   * - ``flush_``
     - 335
     - 335
     - 365
     - 365
   * - ``walk_``
     - 415
     - 415
     - none
     - none
   * - ``ahb_``, ``irq`` (``clk_fab``)
     - 1,250
     - 1,250
     - none
     - none
   * - north (``fill_``, ``chg_``, ``vio_``, ``cfg_``, ``bist_``, ``rst_n``,
       test and scan ports)
     - none
     - none
     - 450
     - 500

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% per rail at 1.25 times peak power, at SS. Static drop is
linear in current, so at the workload's power it is 3% / 1.25 = 2.4% (15.1 mV
at 0.63 V). The drops of the two levels add, and we split the 2.4% between them. The partition gets 0.6%
(3.8 mV) from its M6 pins down, and the top 1.8% (11.3 mV), since it carries
the current of the whole die from the bumps through M9, M8 and M7.

The functional peak is every partition hitting every cycle while an ownership
change flushes. The shift peak is random patterns in all four groups. An SRAM
counts 3 mW when it reads in each cycle and 0.3 mW idle. The 32 SRAMs add
96 mW at the functional peak.

Cells and throughput
~~~~~~~~~~~~~~~~~~~~

We planned about 25,000 cells per partition and 17,000 on the top, 217,000
in all. The first synthesis gave 24,216 cells per partition at 32 tracker
entries and 22,574 at 16, so an entry costs 102.6 cells. ``TRACKER_ENTRIES``
is therefore 40, which brings the partition to about 25,040 cells. The top's
own logic came to 13,168 cells, and the block to about 213,500. SLVT cells
stay at or below 28% of cells, and hold buffers below 8% of cell area.

Eight partitions at one check per core cycle give 8 checks per cycle, which is
9.6 G checks/s at 833.3 ps. The bench measures it over a steady all-hit window
of at least 2,000 cycles and prints ``FIGURE checks_per_cycle N``.


Releases
--------

Release 1.0 is commit e2982d3, with the figures of runs P22 and T29, a
``make signoff`` from a clean checkout that repeated P19 and T28 figure for
figure. It is not signed off. The partition passes sign-off, also with
``--release``. The top does not: its release run fails on the shift ports of
groups 1 to 3 alone, which sign-off times from the ideal edge of their group
clock, and the own checks of clock skew and insertion, top hold cells and
flat timing stay open. The README gives each with its figure. The hand-off
is built from that run.
