T26 to T28: the top's last hold misses, on T24's route
======================================================

T25 had left open whether the partition views of 2acfeca or the top's own
balancing moved the walker registers. We took the shorter way to a closed
top: 2acfeca was taken back (080a82e), so that the partition is P19 again,
and the top was finished from T24's routed database with the newer ECO.
Each run is ``make views-final-top FLOW_THREADS=8`` in a fresh clone,
with ``build/`` linked to a copy of T24's cache folder. Every stage up to
the top's detailed route reported "inputs unchanged", so the partition is
P19 and the top's placement, tree and routing are T24's. Only the ECO,
the finishing stage and the views ran again.

T26: clock cell swaps on T24's route
------------------------------------

T26 is 080a82e, whose ECO has the clock cell step of c063009. Its
session repeated the trial of the last session on T24's copy exactly (three
clock gates to LVT, ``worst slack min 0.6``). Sign-off's slack, clocks and
electrical checks (``--only``) then read hold in func at FF on two
endpoints, and nothing else but the shift ports of groups 1 to 3:

::

    fail hold/func/FF: -0.001408 ns (at least 0), req_flit[984] to u_part7/req_flit[88];
        2 of 12702 endpoints miss, by 0.002347 ns in all

The two paths are a request port, its RVT port buffer (BUFx2) and the
partition pin. At FF the partition's port register is clocked 7.4 ps after
the register that the request budget counts from, and the path has 14 ps.
The ECO's session had read the same pins at +4.6 ps, 6 ps better than
sign-off, so its partition pin step had stopped there.

Why the session read the ports better
-------------------------------------

The port budgets use ``at_mean_arrival``, which picks its reference
register when the constraints are read. The timing step read them in
``open_stage``, before the parasitics, so the register was picked on
unloaded nets. A session on T26's database with the SPEF read first picked
``u_fill.walk_part[5]_reg`` and read the ports within 1.3 ps of sign-off,
on the safe side in both checks:

.. list-table:: Ports into partitions on T26, ECO session against sign-off
   :header-rows: 1

   * - check
     - session, constraints first
     - session, parasitics first
     - sign-off
   * - hold FF, ``u_part7/req_flit[88]``
     - +4.6 ps
     - -2.7 ps
     - -1.4 ps
   * - hold FF, ``u_part1/req_flit[88]``
     - +5.1 ps (partition's worst)
     - -2.2 ps
     - -0.9 ps
   * - setup SS, ``u_part7/req_valid``
     - +10.9 ps
     - +19.9 ps
     - +22.1 ps
   * - setup SS, ``u_part1/req_valid``
     - +6.4 ps
     - +15.4 ps
     - +17.6 ps

The same order (constraints, then parasitics) stands in the clock tree and
global route stages of the top. It was not changed there, because it
would move the routing of the build of record; the input hold margin of
25 ps at the global route stage was set against this offset (T21).

The fix (f39ac39)
-----------------

- The timing step reads the constraints after the parasitics.
- A hold miss that the other steps leave takes HB2xp67 in place of a
  BUFx2 on its path, nearest the endpoint first, while setup through the
  cell keeps 10 ps. HB2xp67 has BUFx2's width and input pin, and its
  output pin is the right end of the buffer's, so the wires stay as routed
  where every VIA12 of the cell lands on the new pin and keeps 18 nm from
  the cell's other M1 shapes. The step checks that from the routed wires
  and swaps nothing else. Probed on T26's port buffers, the swap gave
  +12 ps of hold at FF for 30 ps of setup at SS.
- Partition inputs keep 6 ps more hold, because flat timing read hold
  inside a partition up to 6 ps worse than its timing view (T24, T26).

T27 and T28
-----------

T27 is f39ac39 on the same cache copy. The ECO's log:

::

    eco: u_part1 inputs at -2.2 ps of hold
    eco: u_part7 inputs at 2.0 ps of hold
    eco: 239 buffers to same-width hold cells, 43 left where their wires would not fit
    worst slack max 6.3
    worst slack min -0.7

Its sign-off read hold passing in func and capture, but its routing check
failed:

::

    FAIL  routing      5 of 6 items passed, 1013 s
            fail rules/NS_Metal/M1: 6 in .../routing/violations.txt: net12640 at 1.667 796.539 um,
            net12721 at 1.667 694.750 um, net12748 at 1.667 708.789 um and 3 more

All six are port buffers made HB2xp67 whose output via stands at 207 nm
from the cell's left edge. The via's M1 box starts at 198 nm and the hold
cell's output pin at 202 nm, so 4 nm of the via stood past the pin. The
test had asked only that the via touch the new pin. Since 89ef1b3 the new
pin must cover every part of the via that the old pin covered, compared
point by point on the database grid. The whole sign-off of T27 was stopped
there.

T28 is 89ef1b3 on the same copy, followed by ``make -o signoff-part
signoff FLOW_THREADS=8 SIGNOFF_JOBS=7`` (the partition's sign-off folders of
P19 copied in). The ECO swapped 233 buffers and left 49; the six of T27 are
among those left, and none of them was on a path that decided a figure.

.. list-table:: Sign-off on the top, T24, T26, T27 and T28
   :header-rows: 1

   * - check
     - T24
     - T26
     - T27
     - T28
   * - setup, func SS
     - +10.4 ps
     - +10.4 ps
     - +8.5 ps
     - +8.5 ps (``u_part7/req_valid``)
   * - hold, func SS
     - -1.5 ps (1)
     - +2.2 ps
     - +9.4 ps
     - +9.4 ps
   * - hold, func TT
     - +10.2 ps
     - +10.6 ps
     - +12.6 ps
     - +12.6 ps
   * - hold, func FF
     - -2.4 ps (4)
     - -1.4 ps (2)
     - +0.6 ps
     - +0.6 ps (``req_flit[233]`` to ``u_part1/req_flit[105]``)
   * - hold, capture FF
     - -2.4 ps (2)
     - +0.6 ps
     - +1.8 ps
     - +1.8 ps
   * - hold, shift SS, TT, FF (852 ports)
     - -641.5, -475.9, -393.6 ps
     - -641.5, -475.9, -393.6 ps
     - -641.5, -475.9, -391.6 ps
     - -641.5, -475.9, -391.6 ps
   * - routing
     - passes
     - not run
     - 6 M1 spacing faults
     - passes
   * - whole run
     - OPEN, 28 checks pass
     - slack, clocks, electrical only
     - stopped
     - OPEN, 28 checks pass, slack open on the tool rows alone

The shift misses are the 852 ports into the partitions of groups 1 to 3,
which sign-off times from the ideal edge of their group clock (the 'tool:'
rows). In func and capture every corner passes, so T28 is the first top
whose slack is open only on the command's limit. Port skew reads 29.1 ps at
SS, IR 0.760% and 0.726% at 238.4 mW (shift 0.325% and 0.352% at
88.5 mW), and drc passes on its sampled windows (323 of 1,615), all as in
T24, whose tree, routing and grid T28 keeps.

The own checks moved as follows. The tree and the hold cells are T24's, so
skew (112.6 ps), insertion (831.2 to 943.8 ps) and the hold cells (10.65%)
repeat. The 233 port buffers that became HB2xp67 keep their area and are
counted as port buffers; counted as hold cells they would add 17.0 um2 and
make 11.06%.

.. list-table:: Flat timing, T24, T26 and T28
   :header-rows: 1

   * - check
     - T24
     - T26
     - T28
   * - setup, func SS
     - -16.0 ps (``req_valid[1]``)
     - -16.0 ps, TNS -58.9 ps
     - -18.2 ps, TNS -73.3 ps (``req_valid[7]`` into ``u_part7``'s port clock gate)
   * - hold, func SS
     - +8.9 ps
     - +10.2 ps
     - +3.3 ps
   * - hold, func FF
     - -7.5 ps
     - -6.7 ps, TNS -343.9 ps
     - -5.6 ps, TNS -33.6 ps (request flits into ``u_part1``)
   * - hold, capture FF
     - -7.5 ps
     - not read
     - -4.7 ps, TNS -38.2 ps
   * - hold, shift SS and FF
     - +33.5 and +3.6 ps
     - not read
     - +32.7 and +4.5 ps

T26's flat figures were read by hand with the project's script on the
flow's extraction of the top; T24's and T28's come from ``make
own-checks`` on sign-off's extraction.

The flat setup miss is the partition's request valid path through its own
hold buffers to the port registers' clock gate, which only a partition
change mends (2acfeca did, at the cost of T25). The partition pin step
moved ``u_part7``'s pin earlier for hold, which took 2.2 ps more from it.
The flat hold misses are request inputs of ``u_part1`` whose port buffers
could not be swapped, because their vias would not fit, and whose pin
could not come earlier, because ``u_part1``'s clock chain is LVT
throughout.

``signoff run --release`` on T28 failed on slack alone, the three shift
items, with 29 checks passing (drc on its sampled windows included). Since
the swaps change cells under routed vias, drc was also run on another draw
of windows (``signoff run --only drc --seed 7``), and passed. Which of the
233 swapped cells the sampled windows held was not read.

T28 is taken as the build of record.

P22 and T29: make signoff from a clean checkout
-----------------------------------------------

Beside T26 to T28, ``make -j2 signoff FLOW_THREADS=8 SIGNOFF_JOBS=6`` ran in
a fresh clone of 70c724a with ``build/`` linked to an empty cache folder,
from 16:40. The clone was pulled to 89ef1b3 before the top's first stage
and to e084da4 during the top's route (documents only), so every stage ran
with the flow of 89ef1b3. Nothing was built by hand and no stage was
restarted. The partition's stage databases matched P19's byte for byte at
every stage compared (synthesis to global route), and the top's clock
tree, global route, route and ECO databases matched T24's and T28's.
Sign-off recorded the same figures as P19 and T28 (``runs/signoff.csv`` did
not change): the partition SIGNOFF PASS in both variants, the top OPEN with
28 checks passing and slack open on the three shift rows alone. The own
checks gave the same passes, misses and figures as T28, every miss listed
in ``signoff/pending``, and the run's IR maps and top pictures are the
committed ones, byte for byte. The run ended at 21:56.

.. list-table:: Stage times of the clean run (eight threads, machine shared)
   :header-rows: 1

   * - stage
     - ``ocu_part`` (P22)
     - ``galop_ocu`` (T29)
   * - detailed route
     - 5,302 s
     - 4,848 s
   * - clock tree
     - 165 s
     - 465 s
   * - global route
     - 158 s
     - 230 s

Not done
--------

- T26's whole sign-off was stopped once T27's slack check had passed; its
  figures are the ``--only slack,clocks,electrical`` run's.
- The clock tree and global route stages still read the constraints before
  the parasitics, so their port paths rest on the same unloaded pick. It
  was not changed, because it would move the routing of the build of
  record.
- The 49 port buffers left as BUFx2 could take a delay cell only with new
  wires, which the ECO does not route.
