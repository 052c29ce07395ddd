T24 and P21: the top's clock estimate, and the request valid branch
===================================================================

T24 is ``make -j2 signoff FLOW_THREADS=8 SIGNOFF_JOBS=8`` in a fresh clone
of 8b59cee. Its ``build/`` link pointed at a cache folder that held the
partition's stages from the clean run of 0f53ccd (P19) and the top's stages
up to scan from the same run, copied there before the start. None of their
inputs had changed, so make reported each of them as "inputs unchanged",
ran the partition's two sign-off runs again (both SIGNOFF PASS) and rebuilt
the top from its clock tree stage on. The partition of this build is P19.

Make was stopped as the top's whole sign-off started, and a run of its
slack, clocks and electrical checks alone showed that setup, clocks and
electrical passed. Sign-off fails a pending row with nothing under it, so
the three rows came out and the others were brought up to date (03d1964).
The clone moved to that commit, and ``make -j2 -o signoff-part signoff``
went on from there: every stage reported "inputs unchanged", and the
partition's sign-off, already run by this make, was not run a third time.
``make own-checks`` then failed on one check alone, ``own_power_sources``,
because the top's floorplan stage writes ``power_sources.toml`` beside its
database and the seeding of the cache folder had not copied it. The file
was copied from the same build as the floorplan database, that one check
was run again (``make own-checks OWN_CHECKS=own-power-sources``, passes),
and ``make ir-maps`` and ``make pictures`` finished the run as make would
have. Trial P21 routed beside it, so the machine was shared throughout.

.. list-table:: Stage times of the top (eight threads)
   :header-rows: 1

   * - stage
     - T21
     - T24
   * - clock tree
     - 448 s
     - 359 s
   * - global route
     - 242 s
     - 233 s
   * - detailed route
     - 5,369 s
     - 5,794 s
   * - ECO, finishing and views
     - 176 s
     - 305 s

Causes found on T21's database
------------------------------

Three misses of T21 had their cause read from its databases before this
run.

Partition pins. The clock tree stage measures the repeater chains to the
partition pins with an M7 estimate, but the nets that ``insert_buffer``
adds are signal nets to the database, and the estimate gave them the signal
wire. Marked as clock nets, the chain to ``u_part7`` read 437.5 ps on T21's
clock tree database in place of 520.2 ps. The registers' mean that sets the
pins' target was estimated on M5. On T21's routed placement:

.. list-table:: Core clock on T21's routed placement, SS
   :header-rows: 1

   * - source
     - top registers' mean
     - ``u_part0/clk``
     - ``u_part4/clk``
     - ``u_part7/clk``
   * - M5 estimate
     - 899.0 ps
     - 575.6 ps
     - 537.7 ps
     - 528.6 ps
   * - M7 estimate
     - 863.4 ps
     - 520.1 ps
     - 516.4 ps
     - 463.1 ps
   * - extracted routing
     - 856.6 ps
     - 509.9 ps
     - 515.9 ps
     - 475.1 ps

So six of T21's pins came out of routing 25 to 81 ps before their due
arrival, more than the ECO could delay (``u_part7`` stayed 31.7 ps early
with its whole chain in RVT), and ``u_part0`` and ``u_part4``, whose chains
are mostly buffers, came out 0.9 and 7.5 ps late. The early ``u_part7``
also took setup from ``req_valid[7]``, which missed by 4.2 ps; with the pin
at its due arrival in T24 the request valid ports pass. The flow now marks every net of the
clock network as a clock net before it is measured, measures the mean on
M7 as well, and aims the pins 10 ps early, since the ECO can slow a pin but
not speed one up (8b59cee).

Walker input hold. The ECO read ``walk_rsp_entry[7]`` at +5.3 ps of hold at
FF and sign-off read -13.4 ps. The capture clock was the same in both
(540.5 ps); the launch was not. The port budgets count from the register
that ``at_mean_arrival`` picks, and a session with SS and FF loaded picks
the one nearest the mean at both corners, which at FF stood at 484.7 ps,
where sign-off's pick, one corner alone, stood at 465.8 ps. The global
route stage and the ECO work with both corners loaded, so their windows for
paths from input ports grew from 5 to 25 ps.

Slew. The one miss, ``_21823_/SE`` at 339.9 ps, ends a scan_en leaf of 60
enables over 111 um. It read 170 ps on the placement estimate; the other
leaves came out of routing at 1.0 to 1.6 times their estimate. The global
route stage now cuts every leaf whose enables span more than 40 um into
groups of at most 48 within 20 um, with a BUFx12 at each centre. In T24 it
cut 13 of 98 leaves into 76 groups, and the repair after it found the same
180 slew violations and inserted the same 326 buffers as in T21.

T24: the top signs off but for hold
-----------------------------------

The partition pins, early after routing as intended, were moved by the ECO
into a window of 6.5 ps around their due arrival::

    eco: top registers at 854.9 ps, partition pins due at 473.3 ps
    eco: u_part0/clk from 427.7 to 476.3 ps, 7 buffers in its chain
    eco: u_part4/clk from 433.9 to 470.7 ps, 9 buffers in its chain
    eco: u_part7/clk from 442.8 to 472.0 ps, 7 buffers in its chain

The whole run reads OPEN with slack the only open check. Setup, clocks
and electrical pass. The port skew passes with the port registers' step of
aaee058, which trial T23 had shown and which has its first ``make signoff``
here::

    SIGNOFF OPEN galop_ocu-func (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record
    fail hold/func/SS: -0.001468 ns (at least 0), scan_in[4] to u_fill.back_ppn[100]_reg/SI; 1 of 12702 endpoints miss
    fail hold/func/FF: -0.002381 ns (at least 0), u_fill.port_entry[52]_reg/QN to arb_fill_rsp_entry[52]_reg/D; 4 of 12702 endpoints miss
    fail hold/capture/FF: -0.002381 ns (at least 0), u_fill.port_entry[52]_reg/QN to arb_fill_rsp_entry[52]_reg/D; 2 of 12763 endpoints miss

The hold misses left are small. At SS, ``scan_in[4]`` reaches its chain
head through two RVT wire repeaters and got no delay cell at the global
route stage, whose estimate read it more than 25 ps from a miss; its head
is clocked 134.6 ps after the reference register's early edge. At FF, two
walker port registers feed the fill arbiter's response copy through one
RVT buffer and one RVT inverter, so the ECO had no cell left to slow, and
two request flits into ``u_part7`` and ``u_part1`` miss by under 1 ps. In
shift mode the 852 ports of groups 1 to 3 miss against the ideal edge as
before; at TT they are now the only shift misses, so that row is a 'tool:'
row too.

.. list-table:: Top, sign-off at SS unless marked
   :header-rows: 1

   * - figure
     - T21 (0f53ccd)
     - T24 (8b59cee)
   * - setup (func)
     - -4.2 ps (1, ``req_valid[7]``)
     - +10.4 ps
   * - hold (func, SS, TT, FF)
     - -12.9 (5), -13.0 (4), -13.4 ps (24)
     - -1.5 (1), +10.2, -2.4 ps (4)
   * - hold (capture, SS, TT, FF)
     - +1.5, -2.0 (1), -5.8 ps (5)
     - +12.7, +10.2, -2.4 ps (2)
   * - hold (shift, SS, TT, FF)
     - -629.4, -472.4, -388.4 ps (852, 853, 857)
     - -641.5, -475.9, -393.6 ps (852, 852, 854)
   * - port skew (func, SS, TT, FF)
     - 74.6, 57.1, 46.6 ps
     - 29.4, 21.0, 16.1 ps
   * - worst slew
     - 339.9 ps (1 pin)
     - 280.5 ps at ``wire15890/A``
   * - IR, func (VDD, VSS, power)
     - 0.759%, 0.726%, 238.4 mW
     - 0.760%, 0.726%, 238.4 mW
   * - IR, shift (VDD, VSS, power)
     - 0.311%, 0.327%, 88.5 mW
     - 0.325%, 0.352%, 88.5 mW
   * - drc, lvs
     - pass (323 of 1,615 windows)
     - pass (323 of 1,615 windows)
   * - verdict
     - FAIL (electrical), slack and clocks open
     - OPEN, slack

The project's own checks on T24 (with P19's partition):

.. list-table:: Top, own checks
   :header-rows: 1

   * - figure
     - T21
     - T24
   * - hold cells
     - 4,640, 470.23 um2, 11.28%
     - 4,397, 444.81 um2, 10.65%
   * - core skew, insertion
     - 134.3 ps, 831.6 to 965.9 ps
     - 112.6 ps, 831.2 to 943.8 ps
   * - partition alignment
     - ``u_part4`` 31.6 ps from the top's mean
     - every partition within 30 ps (up to 27.1 ps)
   * - flat setup (func SS)
     - -33.2 ps
     - -16.0 ps (``req_valid[1]`` to ``u_part1``'s port clock gate)
   * - flat hold (func SS, FF; capture FF)
     - -3.7, -7.3; -6.0 ps
     - +8.9, -7.5; -7.5 ps
   * - flat hold (shift SS, FF)
     - +7.5, +3.9 ps
     - +33.5, +3.6 ps
   * - routed cells (own count)
     - 286,658
     - 286,505

Flat timing still sees the request valid fork. The setup miss there moved
from ``u_part7`` to ``u_part1`` and shrank with the aligned pins, but the
three hold buffers ahead of the fork in every partition remain, which is
what P21 removes. Flat hold at FF reads ``req_flit[984]`` into ``u_part7``
at -7.5 ps, where sign-off, on the partition's view, reads -0.9 ps.

P21: the request valid branch (trial)
-------------------------------------

P21 is the partition's flow of 2acfeca, built from P19's clock tree
database (six threads, beside T24). The global route stage now moves the
hold buffers that its repair put on the request valid port's own net onto
the branch of the port buffer that leads to the west port register::

    request valid: 3 buffers moved from the port's net to the branch of BUFx2_ASAP7_75t_L input11236 without the clock gate: BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R

It routed to 0 violations. Sign-off's slack, clocks and electrical checks
alone pass on it (setup +5.5 ps, where P19 read +10.4 ps; the path that
moved was not traced; hold +9.2 ps). Its views change the request valid
arcs as intended:

.. list-table:: ``req_valid`` in the partition's views
   :header-rows: 1

   * - arc
     - P19
     - P21
   * - setup, SS
     - -93.9 ps
     - -158.7 ps
   * - hold, SS
     - 193.6 ps
     - 213.7 ps
   * - setup, FF
     - -72.5 ps
     - -109.2 ps
   * - hold, FF
     - 137.6 ps
     - 138.4 ps

A timing session on T24's routed top, one corner at a time with
sign-off's parasitics and the functional constraints, read the request
valid ports with each partition's views. It read the constraints before the
parasitics, so its port budgets' reference register is not quite
sign-off's, and its absolute figures are a few ps off (with P19's views it
read +7.8 ps, where sign-off's worst setup anywhere is +10.4 ps); the two
columns compare the views in the same session:

.. list-table:: Worst request valid port at the top, T24's layout
   :header-rows: 1

   * - check
     - P19's views
     - P21's views
   * - setup, SS
     - +7.8 ps (``req_valid[1]``)
     - +60.5 ps
   * - hold, SS
     - +116.6 ps
     - +96.9 ps
   * - hold, FF
     - +27.0 ps (``req_valid[7]``)
     - +26.3 ps

The change landed after T24 and has had no ``make signoff``; the next
clean run rebuilds the partition with it and the top on its views.

``signoff run --release`` on the same build, where nothing may be open,
fails on slack alone::

    SIGNOFF FAIL galop_ocu-func (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

What was not done or not checked
--------------------------------

- The hold misses of T24 (up to 2.4 ps) were not repaired. The ECO swaps
  flavours only, and the cells on those paths are RVT already; a path from
  ``scan_in[4]`` runs through two wire repeaters that the global route
  stage's estimate left without a delay cell.
- Lowering the 30 ps hold margin between leaves was looked at and not
  tried: on T21, routing read paths into the spine's fill and log
  registers up to 32.5 ps worse at FF than the global route estimate, with
  either an M5 or an M7 clock estimate.
- The top's clock tree is still balanced on the M5 estimate, which reads
  the registers' mean 42 ps slow against the routed tree (T21); only the
  partition pins' target moved to M7.
