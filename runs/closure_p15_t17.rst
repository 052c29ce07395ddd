P15 and T17: make signoff from a clean checkout, and T16h
=========================================================

P15 (partition) and T17 (top) are one ``make -j2 signoff FLOW_THREADS=8
SIGNOFF_JOBS=8`` in a fresh clone of 04bef95, with ``build/`` linked to an
empty cache folder. Nothing was built by hand and no stage
was restarted. T16h is an ECO trial on a copy of T16's routed database,
run beside it with six threads.

P15 and T17
-----------

.. list-table:: Stage times of the clean run (eight threads, machine shared with T16h)
   :header-rows: 1

   * - stage
     - ``ocu_part``
     - ``galop_ocu``
   * - synthesis
     - 21 s
     - 11 s
   * - floorplan to scan
     - 222 s
     - 294 s
   * - clock tree
     - 157 s
     - 554 s
   * - global route
     - 117 s
     - 246 s
   * - detailed route
     - 4,428 s
     - 4,610 s
   * - ECO, finishing and views
     - 227 s
     - 237 s

P15 repeats P13 exactly. Its sign-off runs (func and shift, with
``--record``) wrote the same figures as P13's into ``runs/signoff.csv``, so
the committed file did not change, and both read OPEN with 27 checks
passing and electrical open:

::

    SIGNOFF OPEN ocu_part-func (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ocu_part-shift (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run --release`` on P15 failed on electrical alone, with 28
checks passing (the slew of 322.7 ps at FF at one clock gate's test enable,
as in P13):

::

    SIGNOFF FAIL ocu_part-func (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

T17 printed the same slack lines as T16 at the clock tree and global route
stages (setup -107.0 ps and hold -56.3 ps on the estimate at global route).

Its detailed route ended with no violation (5,526 after the first pass,
where T16 had 5,609), and the ECO changed 273 cells (T16: 267). Its whole
sign-off (with ``--record``) read OPEN with 26 checks passing:

::

    SIGNOFF OPEN galop_ocu-func (not signed off): 26 passed; open: slack, clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record
    fail hold/func/SS: -0.005642 ns (at least 0), walk_rsp_valid to walk_rsp_ready_reg/D; 1 of 12702 endpoints miss, by 0.005642 ns in all
    fail hold/func/FF: -0.01078 ns (at least 0), req_valid[0] to u_part0/req_valid; 48 of 12702 endpoints miss, by 0.2248 ns in all
    fail port_skew/func/SS/clk_core: 0.069786 ns (at most 0.041665), u_log.report_record[60]_reg/CLK at 0.8002, mean 0.87; 4 of 123 port registers over

.. list-table:: Top, sign-off at SS unless marked
   :header-rows: 1

   * - figure
     - T16
     - T17
   * - setup (func)
     - +5.5 ps
     - +5.5 ps
   * - hold (func, SS, TT, FF)
     - -5.4 (1), -6.0 (30), -11.0 ps (48)
     - -5.6 (1), -7.5 (32), -10.8 ps (48)
   * - hold (capture, FF)
     - -3.5 ps (5)
     - -3.4 ps (5)
   * - hold (shift, SS, TT, FF)
     - -635.7, -484.3, -400.0 ps
     - -635.7, -484.1, -399.9 ps
   * - port skew (func, SS, TT, FF)
     - 69.7, 52.2, 42.9 ps
     - 69.8, 52.3, 43.0 ps
   * - IR, func (VDD, VSS, power)
     - 0.784%, 0.756%, 237.3 mW
     - 0.784%, 0.756%, 237.3 mW
   * - IR, shift
     - 0.310%, 0.306%, 88.3 mW
     - 0.310%, 0.306%, 88.3 mW

Electrical, drc (323 of 1,615 windows), lvs, equiv, rtl, crossings, bench,
coverage, mutants and gatesim passed. The shift items at SS and TT again
hold only the 852 ports of groups 1 to 3, so the 'tool:' rows were tried
again on the unchanged signoff 1.6d and stand. ``signoff run --release`` on
T17 failed on the same three checks, with 27 passing:

::

    SIGNOFF FAIL galop_ocu-func (not signed off): 27 passed; failed: slack, clocks, levels; not applicable: frozen, antenna, rebuilt, faults

``make handoff``, run in the clean checkout on this build, collected 38
files; its manifest names commit 04bef95 and sign-off's OPEN verdict of
each level.

Own checks of the clean run (``make own-checks`` as part of ``make
signoff``, on sign-off's extraction): the top's hold cells 4,583 (466.34
um2, 11.23%), core clock skew 117.8 ps and insertion 855.0 to 972.7 ps,
every partition within 30 ps of the top's mean of 930.9 ps; flat setup
-9.2 ps (func SS), flat hold -19.1 and -20.9 ps (func SS and FF), -28.6 and
-8.6 ps (capture), -11.4 ps (shift FF), with shift at SS passing (+8.0 ps);
the cell count passes (284,364 routed cells) and SLVT stays at 0%. Scan shift passes on all 32 chains of the top and all four
of the partition, and scan_en settles. The layout and clock pictures and the
IR maps in ``runs/pictures`` are those of P15 and T17.
The partition's own checks repeat P13's. Every miss is listed in
``signoff/pending``.

T16h: delay cells on the routed top
-----------------------------------

T16's hold misses in func are inputs whose paths hold only RVT cells: 45
walker inputs into ``u_fill.port_entry`` and ``walk_rsp_ready_reg``, and
three request valid ports into partitions. The VT swaps have nothing left
to slow there, so the trial added delay cells on the routed database. In
the ECO's apply step (SS and FF loaded, T16's extraction), every endpoint
within 3 ps of a hold miss got a cell at the endpoint, or further up its
path where setup through the endpoint had no room, growing from BUFx2 to
HB4xp67 while setup through the cell kept 8 ps. The other cells were
locked, the fillers taken out, the new cells legalized, the fillers put
back, and the nets of the new cells stripped of their wires before an
incremental global route and a detailed route.

On T16's route this session read hold at FF within 1 ps of sign-off's own
reports at every walker input (0.8 ps worse at most), so the three-way
difference noted on T15 did not show here. Of the 55 endpoints, 54 reached
3 ps or more in the session. ``u_part0/req_valid`` stayed at -12.2 ps,
since every size at its pin cost setup the margin: sign-off reads that pin
at +25.8 ps of setup at SS and -11.0 ps of hold at FF, and a delay cell
costs about twice at SS what it gains at FF. Setup in the session ended at
+8.0 ps.

The detailed router did not route only the changed nets. It took up the
whole block again, and its second pass stopped on a pin that the ECO had
not touched:

::

    [INFO DRT-0199]   Number of violations = 925.
    [INFO DRT-0267] cpu time = 03:36:35, elapsed time = 00:37:42, memory = 14928.13 (MB), peak = 16357.29 (MB)
    [INFO DRT-0199]   Number of violations = 889.
    [INFO DRT-0267] cpu time = 03:19:09, elapsed time = 00:35:07, memory = 15198.80 (MB), peak = 16860.45 (MB)
    [ERROR DRT-1231] Pin u_fill.back_ppn\[52\]_reg/SI does not have access point

So the trial gave no routed database and no sign-off figure, after 76
minutes of routing. The scripts were not committed. A delay cell on the
routed top costs a full detailed route (about 90 minutes at eight threads),
and the pin-access stop needs its nets' wires destroyed as well, so the
next attempt should place these cells before detailed routing: the walker
port registers' late leaf and the request valid ports are known from T14 to
T17, and the global-route repair could give them the margin that routing
takes away.

Where the walker inputs' hold goes
----------------------------------

The clock arrivals on T16 were read at FF in two sessions with the
functional constraints: one on the global-route database with the flow's
estimate (clock wires on M5), one on the final database with sign-off's FF
extraction. Rising arrivals in ps, with the 5% derate:

.. list-table:: T16 at FF, clock arrival (early and late)
   :header-rows: 1

   * - pin
     - estimate, late
     - routed, early
     - routed, late
   * - mean of the top's registers (late)
     - 532.1
     -
     - 504.3
   * - ``u_regs.access_wdata[2]_reg`` (sign-off's reference for the ports)
     - 557.3
     - 471.2
     - 537.4
   * - ``walk_rsp_ready_reg``
     - 567.3
     - 452.2
     - 515.3
   * - ``u_fill.port_entry[16]_reg``
     - 569.8
     -
     - 521.6

After routing, the walker port registers sit nominally about 20 ps before
the reference register, not after it, and closer to the mean than the
estimate had them. The hold check of an input launches at the reference
register's early arrival and captures at the port register's late arrival,
and no clock reconvergence credit applies between a port and its reference
pin, so the derate takes 5% of both clock paths, about 45 ps at FF for
some 500 ps of tree. That derate on the top's insertion delay is what
makes these inputs tight. Why the repair at global route, with 30 ps in
hand on the estimate, left them short was not found, since the estimate
had the port registers 10 ps after the reference, later than routing left
them. The fixes that follow are a shorter top tree, or input paths padded
before routing by the derate on their port register's clock path. Neither
was run here.

T18: delay cells at the walker inputs before routing
----------------------------------------------------

T18 starts from T17's clock tree database in a clone with a cache folder of
its own, at six threads, with the flow of the working tree after 42efb94.
The hold repair at global route had left the walker inputs near -20 ps on
the estimate (``RSZ-0064`` after 40 buffers, worst ``walk_rsp_ready_reg/D``
at -28.5 ps). A first idea, that this worst endpoint stalled the repair for
the rest, did not hold: a session that left only
``u_fill.port_entry[16]_reg/D`` to repair, with 98.8 ps of setup, inserted
nothing either. A first try that cut each stalled endpoint in turn was
stopped at the clock tree stage, since it made no progress.

So the global route stage now adds delay cells itself on the paths from
input ports to top registers (``flow/galop_ocu/input_hold.tcl``), after the
repair: every such endpoint within 5 ps of a hold miss on the estimate gets
a cell at the endpoint, or further up its path, growing from BUFx2 to
HB4xp67 while setup through the cell keeps 10 ps. A first version also
took partition inputs and padded 404 request inputs of the far partitions,
whose clock pins the estimate reads late before the ECO aligns them; it was
stopped at global route, and partition inputs are now left to the ECO.

.. list-table:: Top at global route (estimates)
   :header-rows: 1

   * - figure
     - T17
     - T18
   * - delay cells at inputs
     - none
     - 63 at 61 endpoints (2 left short: ``walk_rsp_ready_reg/D`` at -15.7 ps, ``walk_req_valid_reg/D`` at -1.5 ps)
   * - setup WNS, TNS
     - -107.0 ps, -10,861 ps
     - -107.0 ps, -11,101 ps
   * - hold WNS, TNS
     - -56.3 ps, -2,295 ps
     - -56.3 ps, -1,488 ps

Detailed routing took 7,078 s at six threads on the shared machine and
ended with no violation. The ECO then changed 345 cells (T17: 273), 210 of
them to LVT for setup where T17 took 141. Sign-off was run on T18 for
slack, clocks and electrical only (``--only``):

::

    PASS  electrical   19 of 19 items passed, 118 s
    OPEN  slack        49 of 54 items passed, 118 s
    fail hold/func/FF: -0.011303 ns (at least 0), req_valid[0] to u_part0/req_valid; 3 of 12702 endpoints miss, by 0.01318 ns in all
    fail hold/capture/FF: -0.004138 ns (at least 0), req_valid[0] to u_part0/req_valid; 1 of 12763 endpoints miss, by 0.004138 ns in all

.. list-table:: Top, sign-off
   :header-rows: 1

   * - figure
     - T17
     - T18
   * - setup (func, SS)
     - +5.5 ps
     - +5.5 ps
   * - hold (func, SS)
     - -5.6 ps (1)
     - passes (+1.7 ps)
   * - hold (func, TT)
     - -7.5 ps (32)
     - passes
   * - hold (func, FF)
     - -10.8 ps (48)
     - -11.3 ps (3: ``req_valid[0]``, ``[3]`` and ``[4]`` into their partitions)
   * - hold (capture, FF)
     - -3.4 ps (5)
     - -4.1 ps (1, ``req_valid[0]``)
   * - hold (shift, FF)
     - -399.9 ps on 857
     - -399.7 ps on 853 (the 852 ports and ``req_valid[0]``)
   * - port skew (func, SS)
     - 69.8 ps
     - 69.6 ps
   * - hold cells (own check)
     - 4,583, 466.34 um2, 11.23%
     - 4,646, 471.55 um2, 11.34%

Every walker input now passes, the tightest at +0.8 ps at FF
(``u_fill.port_entry[47]_reg``). What is left are the request valid ports
into partitions, whose setup at SS leaves no room for delay. T18 was not
signed off whole: its drc, lvs, equivalence, power, IR and the own checks
other than the hold-cell count were not run, and it is not the hand-off's
build. The flow change is in the repository, so the next ``make signoff``
builds it.

Not checked
-----------

The request valid window (setup at SS against hold at FF at the same
partition pin) was not reworked; it needs less clock insertion at the top,
or the partition's own input timing moved, and neither was tried. The port
skew of the log's report registers was not analysed: a query of their
paths with ``report_checks -from`` on the input ports did not end within
15 minutes and was stopped.
