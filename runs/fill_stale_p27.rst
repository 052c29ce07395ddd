P27, P28, T36x and T37x: the stale mark of a late fill, and early registers on shared leaves
============================================================================================

The partition wrote a fill for a page under change when the fill reached
its north port one to five edges before the release. This record mends the
partition's stale mark and lays the partition out again from synthesis with
every RTL mend (P27). P27's tree left two registers 74 ps early, so the
clock tree stage gained a step for registers that a shared leaf leaves
early, and P28 carries P27's scan database through it. The clock gate
copies of P26 were also tried on the top's tree (T36x, not kept), and the
top was taken to global route on P28's pre-route views (T37x).

A fill that arrives late in a change
------------------------------------

The fill response queue marked a response stale on arrival only in the
cycle of a block of its page, and a held response only on the block pulse.
A response that arrived later, while its page was blocked, was dropped only
by the decision stage's compare with the change register. That compare is
made when the fill reaches the decision stage, about six edges after the
north port sampled it. If the release took effect before then, the compare
missed and the fill wrote the old entry, so the requests that waited for it
left with the old entry's verdict and no new fill request went out. At the
top the sequencer marks every walk for the page from the block to the
release, so only the partition's own ports show it.

The arrival term now compares the response's page with the change
register's value after the edge (``change_next_active`` and
``change_next_page``), the same value that the decision stage compares
requests with. A response for the page of the active change is marked
stale whenever it arrives.

The partition bench's ``change_races`` run gains the step
``unmarked_fill_before_release``. A page is missed twice, its walk is held
at the walker across a block, the entry changes, and the fill, unmarked and
carrying the old entry, is sampled 1 to 12 edges before the release. After
the release the step checks that a second fill request for the page goes
out, and the reference model checks both requests' verdicts against the
new entry. With the RTL of 96689de, started at each offset in turn:

.. list-table::
   :header-rows: 1

   * - fill sampled before the release
     - RTL of 96689de
     - with the mend
   * - 1 to 5 edges
     - fails: ``verdict 0, expected 2 (entry domain 7 key 7 state 10)``
     - passes
   * - 6 to 12 edges
     - passes
     - passes

With the mend all 12 partition runs and all 13 top runs pass, and the
landing checks passed on a clean clone of 4c2a07e with an empty HOME in
27 min 42 s.

T36x: clock gate copies on the top's tree (trial)
-------------------------------------------------

The top's clock stage copies no gates. On T35's scan database three of its
gates drive registers more than 40 um apart (one over 232 um in y, between
the spine and a channel). T36x took T35's scan database (P24's views, four
threads) through the clock tree and global route stages with a copy of the
gate for every run of at most 40 um of its registers along the axis of
larger spread. The stage made 5 copies. The own clock check on the global
route databases, on the placement estimate:

.. list-table::
   :header-rows: 1

   * - figure
     - T35
     - T36x
   * - core clock skew, latest register
     - 143.4 ps, ``north_chg_ppn[50]_reg``
     - 145.7 ps, ``north_chg_ppn[50]_reg``
   * - insertion
     - 984.6 to 1,128.0 ps
     - 982.1 to 1,127.8 ps
   * - setup at the stage's estimate (TNS)
     - -82.5 ps (-2,885.9 ps)
     - -74.8 ps (-4,550.7 ps)
   * - hold at the stage's estimate
     - -13.0 ps
     - -10.9 ps

The latest register, ``north_chg_ppn[50]_reg`` at y = 653 um in the
channel at the far end of the die, is on the ungated tree (its clock net
is driven by the core clock mux in the scan database). Skew and insertion
moved by 2.3 ps or less, while both TNS figures read worse, so gates with
spread registers do not set the top's skew. The change is not kept.

P26's sign-off
--------------

While P27 was routed, P26's functional variant was signed off from a
separate work tree at 96689de on P26's build, as an early look at how
sign-off takes the gate copies. It read SIGNOFF PASS with 28 checks (the
lock was not compared there, since that work tree has no lock beside it):
setup +5.5 ps at SS, hold +4.0 ps at FF, equivalence and LVS passed with
the 74 copies. Its shift variant was not run, and its figures were not
recorded, since P28 replaces it.

P27: the partition from synthesis
---------------------------------

P27 ran ``make views-final-part`` at eight threads on the RTL of 4c2a07e
with the flow of 96689de. Synthesis gave 25,083 cells, and the clock tree
stage made 82 gate copies. At global route the stage read setup +11.8 ps
and hold +14.9 ps, but the own clock check on that database read:

::

    FAIL own_clock_skew_ocu_part func clk_core, 7911 registers: skew 82.5 ps, at most 60, latest u_ingress.buffer[6][42]_reg/CLK
    FAIL own_clock_insertion_ocu_part func clk_core, 7911 registers: insertion 368.9 to 451.4 ps, at most 450

Two registers, ``chk_flit[60]_reg`` and ``chk_flit[61]_reg``, arrived at
368.9 ps, and the next at 405.1 ps. Their leaf buffer sits below the first
copy of the ``chk_flit`` gate and drives them and one further buffer,
which clocks the other 32 registers of that copy at about 430 ps. The
balancing gives a tree cell what the latest leaf below it is owed, so this
buffer was owed nothing, and the log shows the earliest leaf stuck through
every round:

::

    clock: balance round 1, target 430.0 ps, 130 buffers, leaves from 355.6 to 442.6 ps, 10th to 90th percentile 411.6 to 433.1 ps
    clock: balance round 3, target 430.0 ps, 15 buffers, leaves from 355.6 to 441.9 ps, 10th to 90th percentile 414.2 to 433.3 ps

P26 had no such leaf by chance. The top's clock stage already gave
registers on shared leaves a delay chain of their own. That step is now a
procedure of the balancing library, which the top calls as before (a whole
step owed) and the partition calls after its balancing with the two-thirds
rule of the later rounds. P27's detailed route was stopped an hour in.

P28: early registers on shared leaves
-------------------------------------

P28 ran P27's scan database through the clock tree stage with the new step,
at eight threads:

::

    clock: 68 registers on 8 drivers early, 9 buffers, leaves now from 406.0 to 445.6 ps
    clock: 4 registers on 2 drivers early, 2 buffers, leaves now from 410.0 to 445.6 ps

.. list-table::
   :header-rows: 1

   * - at global route
     - P26
     - P27
     - P28
   * - own clock check, skew
     - 43.4 ps
     - 82.5 ps
     - 46.4 ps
   * - insertion
     - 416.7 to 460.1 ps
     - 368.9 to 451.4 ps
     - 409.5 to 456.0 ps
   * - setup, hold at the stage estimate
     - +30.2, +14.5 ps
     - +11.8, +14.9 ps
     - +11.7, +15.0 ps

P28's detailed route, started from its global route database at eight
threads, reached 23 violations after its fifth iteration and was still in
its stubborn-tile iterations when this record was written (P26 went from
82 violations to 0 in the same iterations). Its routed clock figures,
views, own checks and sign-off were not reached in this session.

The top's clock stage with the step moved into the library was run again
on T35's scan database at four threads, the thread count of T35. Every
``clock:`` line of its log equals T35's, so the move leaves the top's tree
as it was.

T37x: the top on P28's global route views (trial)
-------------------------------------------------

To see the top of this RTL on the new partition tree before the partition
is routed, P28's global route database was written out as views
(``VIEW_STAGE=global_route``) and the top was run from synthesis through
global route on them, at four threads, with the flow of a63e73a. It is a
trial: a top balanced to a partition's pre-route views misses its routed
latency.

::

    clock: top registers at 916.3 ps on average, partition pins up to 451.3 ps, insertion 377.6 ps
    worst slack max -82.4
    tns max -2832.7
    worst slack min -9.0

The global route is without overflow. The setup figure equals T35's on
P24's views (-82.5 ps), so the partition's views do not set it. The worst
path runs from ``key_index[3]_reg`` into ``u_keys.table_entry[70]_reg``,
the key table's write decode: its capture clock arrives 103 ps before its
launch clock (892.4 ps against 995.8 ps), and two hold cells on the path
add 281 ps. This is the top's register tree skew that stands in the
pending list, now costing setup, and it is the first thing for the top's
next run. The top was not routed.
