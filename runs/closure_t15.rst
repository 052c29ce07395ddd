T14e, T15 and T16: hold repair by leaf, delay cells and timing swaps
====================================================================

T15 was built in the working checkout, with ``build/`` linked to the cache
folder, and T16 in a clone of the checkout with a cache folder of its own,
both at eight threads for every stage and on the partition views of P13,
which stays the partition of record. T14e is an ECO trial on a copy
of T14's routed database, timed by sign-off's slack and clocks checks only.

Cause
-----

The hold buffers of T14 were broken down by the net that each one delays,
traced through chains of hold buffers to the first register or port on each
side (a script on T14's routed database, not kept):

.. list-table:: T14, hold buffers by path
   :header-rows: 1

   * - path
     - buffers
   * - scan links between top registers on one leaf net
     - 3,910 on 3,109 links
   * - scan links between registers on different leaves
     - 3,790 on 2,125 links
   * - other paths from top cells, into top registers and partition pins
     - about 4,200
   * - input ports (1,192 on ``req_flit``, 236 on ``walk_rsp_entry``)
     - 1,884
   * - partition outputs into spine registers
     - 1,459

A scan link on one leaf shares the whole clock path of its two registers,
so on-chip variation takes nothing from it and the placement estimate errs
only on its short data wire. Yet the 30 ps margin of T14's repair gave
almost every such link one or two BUFx2. Sign-off read these links at 28.4
ps or more at FF with one buffer, and those without a buffer at 25.6 ps or
more. The margin is for paths whose clocks part above their leaves.

Fix
---

- Hold repair by leaf (``flow/galop_ocu/hold.tcl``). An input driven,
  through buffers alone, by a register on the same leaf net takes a 10 ps
  margin, every other endpoint 30 ps (15 at the clock tree stage). The
  repair runs twice, first with the one-leaf links cut for hold, then with
  the cut taken away.
- Delay cells. Hold repair may use the kit's HB delay cells in RVT, which
  the kit's dont-use list otherwise bars: HB4xp67 gives 34 to 36 ps at FF
  for 0.102 um2, where BUFx2 gives 13 to 15 ps for 0.073 um2.
- ECO timing step (``flow/galop_ocu/eco_timing.tcl``), with SS and FF
  loaded: RVT cells on paths within 10 ps of a setup miss go to LVT where
  hold keeps 2 ps (a hold buffer 5 ps); LVT cells on paths within 5 ps of a
  hold miss go to RVT, one per path and round, where setup keeps 10 ps; a
  partition whose inputs still miss hold gets buffers of its clock chain
  back to LVT while setup into it keeps 5 ps; and a last setup pass follows.
  The alignment of partition pins now stops at the swap nearest the target.

T14e: the ECO on T14's route
----------------------------

The timing step was tried on a copy of T14's routed database, with sign-off's
slack and clocks checks on the result. Its first version read a path's
points for the cells to change and crashed in ``PathExpanded`` once swaps
had invalidated the paths found, so the paths are now read in full first.
T14's own ECO had read clock pins on its setup paths, and had swapped
clock mux 0 (``u_clkgen.u_mux0.u_select_ao``) to LVT, which moved group 0's
whole tree; with the mux back in RVT as routed, ``change_ppn[21]_reg``
launched 23 ps later and setup read -6.6 ps until a second setup pass was
added after the hold swaps. The last version gave:

.. list-table:: T14 and T14e, sign-off
   :header-rows: 1

   * - figure
     - T14
     - T14e
   * - setup (func, SS)
     - -2.9 ps, 5 endpoints
     - passes
   * - hold (func, SS and FF)
     - -2.2 ps (1) and -6.5 ps (31)
     - passes and -2.4 ps (1, ``req_valid[0]`` into ``u_part0``)
   * - hold (capture, SS and FF)
     - passes and -3.2 ps (26)
     - -3.4 ps and -2.2 ps (1 each, ``u_part7/vio_record[38]`` into
       ``spine_vio_record[430]_reg``, a bare wire)
   * - port skew (func, SS)
     - 71.0 ps
     - 71.3 ps

T15
---

T15 ran from the floorplan with the flow of bf0092f. The partition views
were those of P13, and the floorplan ran again since the views' stamp had
changed with P14's attempts.

.. list-table:: Top at global route (estimates)
   :header-rows: 1

   * - figure
     - T14
     - T15
   * - hold cells
     - 15,661 (1,260.0 um2)
     - 4,565 (465.6 um2)
   * - setup WNS, TNS
     - -115.8 ps, -35,858 ps
     - -98.6 ps, -9,879 ps
   * - hold WNS, TNS
     - -64.8 ps, -3,569 ps
     - -49.9 ps, -2,222 ps

The T14 column is from the build folder's second T14 run (the same scripts on
P14t's views), whose logs the folder kept. Detailed routing took 4,195 s and
ended with no violation. The ECO aligned the pins (36 buffers to RVT), then
swapped 148 cells for setup, 127 for hold, took 16 chain buffers back to LVT
and 2 more cells for setup. On the routed T15, the scan links within one
leaf carry no hold cell and those between leaves 1,928 (T14: 3,910 and
3,790).

Sign-off of T15 (whole, with ``--record``) failed on slack and electrical:

::

    fail slew/func/SS: 6 pins over; worst spine_vio_record[421]_reg/D 0.457 ns (at most 0.32), hold22249/Y 0.454 ns (at most 0.32)
    fail hold/func/SS: -0.018521 ns (at least 0), walk_rsp_valid to walk_rsp_ready_reg/D; 37 of 12702 endpoints miss, by 0.2648 ns in all
    fail hold/func/FF: -0.015827 ns (at least 0), walk_rsp_valid to walk_rsp_ready_reg/D; 51 of 12702 endpoints miss, by 0.474 ns in all

- Slew. Three HB4xp67 cells at the north pins of ``u_part7`` and
  ``u_part1`` drive spine registers 91 um away. The repair placed them at
  the driving pin, and a weak cell on that wire reaches 454 ps at SS. An LVT
  swap would take some 19% off, not enough, so the flow now makes every
  delay cell on a net of more than 25 um a BUFx2 and repairs the paths
  through it again with buffers (T16).
- Walker inputs. Every func hold miss at SS is a walker input
  (``walk_rsp_entry``, ``walk_rsp_valid``), and at FF all but one. The port
  registers' leaf sits behind five balancing buffers, and after routing
  ``u_fill.port_entry[16]_reg`` was clocked 60.6 ps after the reference
  register at FF (531.2 against 470.6 ps), where T14's walker registers had
  come out early. The input path already holds one delay cell and an RVT
  port buffer, so no swap is left on it. At ``u_fill.port_entry[16]_reg``
  the ECO's session, with both corners loaded, read -17.8 ps, a session with
  FF alone -8.5 ps, and sign-off -12.8 ps. Why the three differ was not
  looked into.
- Setup missed by 0.8 ps at one request port into ``u_part6``.

Own checks of T15 (``make own-checks``, on sign-off's extraction):

.. list-table:: Top, own checks
   :header-rows: 1

   * - figure
     - T14
     - T15
   * - hold buffers
     - 15,223, 1,204.98 um2, 24.61%
     - 4,565, 465.64 um2, 11.22%
   * - core clock skew, insertion
     - 116.4 ps, 848.3 to 964.7 ps
     - 119.6 ps, 857.7 to 977.3 ps
   * - partition alignment
     - ``u_part2`` 38.0 ps late (fails)
     - every partition within 30 ps (passes)
   * - flat setup (func SS)
     - -26.5 ps
     - -7.1 ps
   * - flat hold (func SS and FF)
     - -14.9 and -14.3 ps
     - -30.0 and -22.5 ps
   * - flat hold (capture SS and FF)
     - -22.9 and -12.0 ps
     - -36.1 and -14.7 ps

Scan shift passes on all 32 chains, scan_en settles, the cell count passes
(284,346 routed cells) and SLVT stays at 0%. IR at the top: VDD 0.784% and
VSS 0.756% at 237.4 mW in func, 0.310% and 0.310% at 88.3 mW in shift. The
flat hold paths were not broken down by class.

T16
---

T16 started from T15's placement, in a build folder of its own, with the
flow of 0370689: a delay cell on a net over 25 um becomes a BUFx2, and a
second repair with buffers only makes up the delay on the paths through it,
every other endpoint cut from that repair. A first try ran the second repair
over every endpoint and added 1,800 buffers at global route (6,402 hold
cells, 681.0 um2), where setup had left no room for a delay cell; it was
stopped before detailed routing. The second try replaced 7 delay cells at
the clock tree stage and 17 before global routing and read 4,583 hold cells
(466.3 um2), setup -107.0 ps and hold -56.3 ps on the estimate. Detailed
routing ended with no violation. The ECO aligned the pins, swapped cells for
setup and hold and took 12 chain buffers back to LVT (267 cells changed).

.. list-table:: Top, sign-off at SS unless marked
   :header-rows: 1

   * - figure
     - T14
     - T15
     - T16
   * - setup (func)
     - -2.9 ps, 5 endpoints
     - -0.8 ps, 1
     - passes
   * - hold (func, SS, TT, FF)
     - -2.2, passes, -6.5 ps
     - -18.5, -13.7, -15.8 ps
     - -5.4 (1), -6.0 (30), -11.0 ps (48)
   * - hold (capture, SS and FF)
     - passes and -3.2 ps (26)
     - -3.7 (2) and -8.0 ps (35)
     - passes and -3.5 ps (5)
   * - hold (shift, SS and TT)
     - the 852 ports of groups 1 to 3 only
     - the ports and walker inputs
     - the 852 ports of groups 1 to 3 only
   * - slew
     - passes
     - 457 ps at 6 pins
     - passes
   * - port skew (func, SS)
     - 71.0 ps
     - 73.9 ps
     - 69.7 ps
   * - hold buffers (own check)
     - 24.61%
     - 11.22%
     - 11.23%

The misses left in func are the walker inputs again (walk_rsp_valid
-5.4 ps at SS, 45 walker inputs at FF down to -10.2 ps) and three request
valid ports into ``u_part0``, ``u_part3`` and ``u_part4`` at FF (worst
-11.0 ps at ``req_valid[0]``, behind its one RVT port buffer). The walker
port registers came out later than their estimate again, though less than
in T15, and the ECO's session read the walker inputs at -11.0 ps where
T15's read -26.2 ps. In shift at SS and TT only the ports of groups 1 to 3
miss, so those two items are rows whose reason starts with 'tool:' again.

The whole sign-off run of T16 (with ``--record``) read FAIL with 25 checks
passing: its slack and electrical checks each failed on a pending row of T15
under which nothing failed any more (setup and the top's slew), as the
command requires such rows to be removed. With those two rows removed, a run
of slack, electrical and levels (``t16_pending_check``) read electrical as
passed and slack and levels as open, and the whole run's clocks check was
open (port skew in the table), so T16 stands OPEN with 26 checks passing. IR at the
top: VDD 0.784% and VSS 0.756% at 237.3 mW in func, 0.310% and 0.306% at
88.3 mW in shift. Drc passed on its 323 sampled windows of 1,615, and lvs,
equiv, rtl, crossings, bench, coverage, mutants and gatesim passed.

Own checks of T16 (``make own-checks`` in its clone, on its sign-off's
extraction): hold buffers 4,583 (466.34 um2, 11.23%), core clock skew
117.6 ps and insertion 855.2 to 972.7 ps, every partition within 30 ps of
the top's mean; flat setup -8.3 ps (func SS), flat hold -18.8 and -20.8 ps
(func SS and FF), -28.3 and -8.4 ps (capture) and -11.1 ps (shift FF), with
shift at SS passing (+6.4 ps); scan shift passes on all 32 chains, scan_en
settles and the cell count passes (284,364 routed cells). Every miss is
listed in ``signoff/pending``. The layout and clock pictures and the top's
IR maps in ``runs/pictures`` are T16's.

Not checked
-----------

The walker port registers' late leaf was not traced to its routed wires.
The three-way difference in the walker inputs' hold between the ECO's
session, a session with FF alone and sign-off was not explained. Flat
timing's paths were not broken down. ``signoff run --release`` was not run
on T15 or T16, and the hand-off stays on P13 and T14.
