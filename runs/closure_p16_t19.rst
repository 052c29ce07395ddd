P16, T19 and trials: make signoff of the delay cells at the inputs
==================================================================

P16 (partition) and T19 (top) are one ``make -j2 signoff FLOW_THREADS=8
SIGNOFF_JOBS=8`` in a fresh clone of 26d268c, with ``build/`` linked to an
empty cache folder. It is the first clean run of the flow of b8b96e8, whose
global route stage adds delay cells on the input paths to top registers
(T18). Nothing was built by hand and no stage was restarted. The trials P17,
P18 and T20 ran beside it with six threads or one.

P16 and T19
-----------

.. list-table:: Stage times of the clean run (eight threads, machine shared with the trials)
   :header-rows: 1

   * - stage
     - ``ocu_part``
     - ``galop_ocu``
   * - synthesis
     - 21 s
     - 10 s
   * - floorplan to scan
     - 180 s
     - 294 s
   * - clock tree
     - 151 s
     - 538 s
   * - global route
     - 138 s
     - 234 s
   * - detailed route
     - 3,986 s
     - 4,648 s
   * - ECO, finishing and views
     - 209 s
     - 224 s

P16 repeats P15 (and so P13) figure for figure: setup +5.7 ps, hold +5.9 ps,
IR 0.284% and 0.433% at 28.29 mW, shift 0.096% at 10.22 mW, and the one
slew miss of 322.7 ps at FF. Both sign-off runs read OPEN with 27 checks
passing and electrical open, and ``--release`` failed on electrical alone
with 28 passing:

::

    SIGNOFF OPEN ocu_part-func (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL ocu_part-func (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

T19 repeats T18 at the inputs. The global route stage put 63 delay cells on
61 input endpoints, as in T18, and the ECO changed 345 cells. Its whole
sign-off read OPEN with 26 checks passing:

::

    SIGNOFF OPEN galop_ocu-func (not signed off): 26 passed; open: slack, clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record
    fail hold/func/FF: -0.011303 ns (at least 0), req_valid[0] to u_part0/req_valid; 3 of 12702 endpoints miss, by 0.01318 ns in all
    fail hold/capture/FF: -0.004138 ns (at least 0), req_valid[0] to u_part0/req_valid; 1 of 12763 endpoints miss, by 0.004138 ns in all
    fail port_skew/func/SS/clk_core: 0.069622 ns (at most 0.041665), u_log.report_record[60]_reg/CLK at 0.8003, mean 0.8699; 4 of 123 port registers over

.. list-table:: Top, sign-off at SS unless marked
   :header-rows: 1

   * - figure
     - T17 (04bef95)
     - T19 (26d268c)
   * - setup (func)
     - +5.5 ps
     - +5.5 ps
   * - hold (func, SS, TT, FF)
     - -5.6 (1), -7.5 (32), -10.8 ps (48)
     - +1.7, +9.7, -11.3 ps (3)
   * - hold (capture, SS, TT, FF)
     - +4.9, pass, -3.4 ps (5)
     - +5.0, +10.7, -4.1 ps (1)
   * - hold (shift, SS, TT, FF)
     - -635.7, -484.1, -399.9 ps (852, 852, 857)
     - -635.3, -484.0, -399.7 ps (852, 852, 853)
   * - port skew (func, SS, TT, FF)
     - 69.8, 52.3, 43.0 ps
     - 69.6, 52.2, 42.9 ps
   * - IR, func (VDD, VSS, power)
     - 0.784%, 0.756%, 237.3 mW
     - 0.784%, 0.756%, 237.4 mW
   * - IR, shift (VDD, VSS, power)
     - 0.310%, 0.306%, 88.3 mW
     - 0.310%, 0.313%, 88.3 mW
   * - own hold cells
     - 4,583, 466.34 um2, 11.23%
     - 4,646, 471.55 um2, 11.34%
   * - own core skew, insertion
     - 117.8 ps, 855.0 to 972.7 ps
     - 118.0 ps, 855.1 to 973.0 ps
   * - flat setup (func SS)
     - -9.2 ps
     - -7.6 ps
   * - flat hold (func SS, FF)
     - -19.1, -20.9 ps
     - -19.0, -21.6 ps
   * - flat hold (capture SS, FF; shift FF)
     - -28.6, -8.6; -11.4 ps
     - -28.5, -8.5; -12.3 ps
   * - flat hold (shift SS)
     - +8.0 ps
     - +20.1 ps

Every walker input now passes, and what is left of func hold is the three
request valid ports into ``u_part0``, ``u_part3`` and ``u_part4`` at FF. At
SS and TT the shift items again hold only the 852 ports of groups 1 to 3,
so the 'tool:' rows stand (signoff 1.6d). Electrical, drc (323 of 1,615
windows), lvs, equiv, rtl, crossings, bench, coverage, mutants and gatesim
passed. The own checks read the rest of the table: the cell count passes
(214,253 synthesized, 284,427 routed), SLVT is 0%, the channel is 10.84 um,
every partition aligns within 30 ps, and all 36 chains shift. Flat timing
still misses on the partitions' boundary paths, worst
``req_valid[0]`` to ``u_part0/u_ingress.port_valid_reg`` at -21.6 ps (func
FF), where the top's reference register is clocked at 476.2 ps and the port
register at 559.6 ps.

``signoff run --release`` on T19 failed on the same three checks, with 27
passing:

::

    SIGNOFF FAIL galop_ocu-func (not signed off): 27 passed; failed: slack, clocks, levels; not applicable: frozen, antenna, rebuilt, faults

``make handoff``, run in the clean checkout on this build, collected 38
files; its manifest names commit 26d268c (with the tree modified, since the
recorded sign-off runs rewrite ``runs/signoff.csv``) and sign-off's OPEN
verdict of each level. ``make integration-tables PART_RUN=P16 TOP_RUN=T19``
wrote ``doc/integration_tables.rst`` from its final views, and the layout,
clock and IR pictures in ``runs/pictures`` are redrawn from it.


P17 and P18: the partition's scan_en leaves, request valid hold and tree
------------------------------------------------------------------------

Three changes to the partition flow were tried together, from P15's global
placement, at six threads beside the clean run:

- Scan enable leaves. ``repair_design`` builds the scan_en tree at SS alone,
  as a chain of BUFx24 repeaters whose leaves carry 63 to 79 test enables
  each (133 leaves in P15). The leaf with the slew miss spans 57 by 19 um,
  and sign-off reads its far pin at 308.5 ps at SS and 322.7 ps at FF. After
  the placement repair, every net with more than 40 enables was cut by
  place along its long side, and each part but the one nearest the driver
  got a BUFx12 at its centre (202 buffers).
- Request valid hold. Inside the partition ``req_valid`` has a long path, to
  the port registers' clock gate, and a short one, to
  ``u_ingress.port_valid_reg``. Flat timing of T17 shows the short one at
  -20.9 ps at FF: the top's reference register is clocked at 476.5 ps and the
  port register at 559.2 ps, and the derates take about 50 ps of the
  difference (T19: -21.6 ps, 476.2 and 559.6 ps). The partition's flow constraints now hold ``req_valid`` for an
  input 30 ps early, so the hold repair pads the short path.
- Legal tree. The partition's closing legalization after the tree stage
  moved cells by 18.6 um after the balancing had measured them (P15), the
  same fault as at the top (T20). The tree is now legalized before the
  balancing.

P17 took the three changes through the ECO and the views, read with the
flow's own extraction. The legal tree did what it was for: the routed skew
fell from 74.0 to 63.5 ps (own clock check on the flow's extraction, which
reads P15 at 74.0 ps too). So did the request valid margin. The partition's view now asks 144.3 ps of
hold at ``req_valid`` at FF, against 168.4 ps, and its setup at SS moved by
2 to 10 ps. Read into T19's routed top with sign-off's extraction, one
corner to a session, the views of P17 turned the three misses at FF into
passes (worst ``u_part0/req_valid`` from -11.3 to +12.7 ps), left
``req_flit[45]`` and ``[27]`` into ``u_part0`` at -1.6 and -0.8 ps, where
the top's own repair would pad them in a real build, and took the worst
setup at SS from +5.5 to +3.0 ps (``u_part7/req_valid``). The same session
with P16's views repeats sign-off's three misses to 0.1 ps.

The leaves made the slew worse. The ECO's list of pins within 5% of the
limit no longer holds ``_39687_/SE``, but the 202 new BUFx12 loaded the
chain nets above them, which the placement repair had built for the old
loads, and the ECO read the inputs of the new buffers at up to 336.2 ps at
SS:

::

    eco: scan_enable_split11664/A at 336.2 ps, driver wire12468 kept
    eco: scan_enable_split11667/A at 334.0 ps, driver wire12468 kept

P18 repeats P17 with BUFx4 for the parts and a second ``repair_design``
after the cut, with 30% of the slew limit in hand, since the estimate at
global route had read those nets under 256 ps. It found 3 slew misses and
added 4 buffers. Setup at global route read +15.5 ps (P15 +30.1, P17 +26.0)
on the ingress buffer's read paths into ``issue_op``, whose cells the new
buffers displaced.

Its detailed route did not converge. The violations fell to 24 after the
fourth pass and then stood at 22 for two passes of about nine minutes each
(M3 metal spacing, end-of-line keep-outs on M2 and M3, two shorts on M2),
and the run was stopped there, with no database. The leaves of P18 were not
landed: the flow keeps the request valid margin and the legal tree, which
P17 showed, and the slew miss stays open with four attempts recorded. Both
trials start from P15's global placement, so neither is a clean build, and
neither was signed off.

::

    [INFO DRT-0199]   Number of violations = 24.
    [INFO DRT-0199]   Number of violations = 22.
    [INFO DRT-0199]   Number of violations = 22.

.. list-table:: Partition trials against P15, SS unless marked
   :header-rows: 1

   * - figure
     - P15 (P16)
     - P17
     - P18
   * - setup at global route
     - +30.1 ps
     - +26.0 ps
     - +15.5 ps
   * - setup, hold after the ECO (flow's extraction)
     - +5.7, +5.9 ps (sign-off)
     - +7.6, +9.1 ps
     - not reached
   * - worst scan_en slew, routed
     - 322.7 ps at FF (sign-off)
     - 336.2 ps at SS (ECO session)
     - not reached
   * - view hold at ``req_valid``, FF
     - 168.4 ps
     - 144.3 ps
     - not reached
   * - own clock skew, routed
     - 74.0 ps
     - 63.5 ps
     - not reached

T20: the top's tree legalized before its balancing
---------------------------------------------------

T20 is a trial of the top's clock tree and global route stages only, from
T17's scan database, with P15's views and one thread. It asked why the
chain heads of the log set the port skew (``u_log.report_record[60]_reg``
70 ps before the port registers' mean in T17 and T19).

During T17's clock tree stage the heads read 963 ps, inside the port
registers' spread, while the saved database read them at 912 ps on the same
estimate. A probe of the stage found the cause in the closing legalization:
the builder and the wire repair had left cells on their Steiner points, and
the log's clock gate ``_21829_`` stood at (57.5, 598.9) um, inside
``u_part2``'s outline (556.2 to 645.3 um), during the balancing. The closing
``detailed_placement`` moved it to (56.5, 555.4) um and two repeaters of the
branch by 28 and 39 um (max displacement 45.2 um), after every balancing step
had measured them.

T20 legalized the tree right after the builder and the wire repair, and
added a step that delays port registers more than 15 ps before the port
registers' mean. The legalization moved cells by up to 45.2 um, the closing
one by 4.6 um, and the port step found nothing to delay.

.. list-table:: Core clock arrivals at SS in func, from the saved databases
   :header-rows: 1

   * - estimate
     - T17
     - T20
   * - clock tree stage (M5 clock wires), registers
     - 896.3 to 1,071.2 ps
     - 1,011.4 to 1,050.2 ps
   * - clock tree stage, port registers
     - 905.7 to 1,007.9 ps (heads 70 to 80 ps early)
     - 1,014.0 to 1,038.6 ps
   * - global route, registers (10th to 90th percentile)
     - 768.8 to 927.3 ps (808.6 to 892.0)
     - 761.9 to 969.9 ps (846.7 to 948.9)
   * - global route, port registers
     - 792.7 to 882.3 ps, mean 865.2 (heads 72 ps early)
     - 859.8 to 934.7 ps, mean 900.8
   * - global route stage, setup and TNS
     - -107.0 ps, -10,861 ps
     - -91.2 ps, -3,622 ps
   * - global route stage, hold and TNS
     - -56.3 ps, -2,295 ps
     - -54.6 ps, -1,580 ps

On the clock tree stage's own estimate the tree now holds within 39 ps, and
the saved database agrees with the session. The global route estimate, which
read T17's port skew as sign-off did (72 ps against 69.8 ps), tells another
story: the heads are in place, but the walker's port registers split by 75
ps (``u_fill.port_valid_reg`` 41 ps early, ``walk_req_data`` 34 ps late),
and the far spine copies at the north edges of ``u_part0`` and ``u_part7``
become the earliest registers (762 ps). Their wires cross the partitions on
M7, which the M5 estimate of the balancing reads slow, so the balancing that
waits for them leaves them early after routing. Legalizing moves where the
estimate's error shows, not the error, and the spread at global route grew
from 158 to 208 ps. The top's legalization was not landed. The next step
is to balance the leaves on the global route estimate.
