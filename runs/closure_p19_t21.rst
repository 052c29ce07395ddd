P19, T21 and trials: make signoff of the request valid margin
=============================================================

P19 (partition) and T21 (top) are one ``make -j2 signoff FLOW_THREADS=8
SIGNOFF_JOBS=8`` in a fresh clone of 0f53ccd, with ``build/`` linked to an
empty cache folder. It is the first clean run of 79ffc70, which holds
``req_valid`` for an input 30 ps early in the partition's flow constraints
and legalizes the partition's tree before its balancing. The trials P20,
T22 and T23 ran beside it, so the machine was shared throughout.

The run did not go through in one piece. The partition's sign-off failed on
electrical alone, because its slew now passed and sign-off fails a pending
row with nothing under it. Make then stopped after the top's clock tree
stage. The row came out (bcac570), the clone was moved to that commit, and
``make -j2 signoff-part views-final-top SIGNOFF_JOBS=4`` went on from there, with every
stage already built reported as "inputs unchanged". Before the top's whole
sign-off, a run of its slack, clocks and levels checks alone showed which
top rows had changed; the rows followed (9b984bc). The top's two sign-off
runs, ``make own-checks``, ``make ir-maps`` and ``make pictures`` were then
run as ``make signoff`` runs them. The top's whole run found a slew miss
that no row listed, so it reads FAIL, and make would have stopped there;
the row was added afterwards and an electrical run alone read it as open.
``make own-checks`` likewise failed once on a miss that no row listed
(``own_clock_alignment``), got its row and was run again. The stage times
below are those of the clean run; the machine was shared with the trials
throughout.

.. list-table:: Stage times of the clean run (eight threads)
   :header-rows: 1

   * - stage
     - ``ocu_part``
     - ``galop_ocu``
   * - synthesis
     - 20 s
     - 10 s
   * - floorplan to scan
     - 224 s
     - 309 s
   * - clock tree
     - 185 s
     - 448 s
   * - global route
     - 177 s
     - 242 s
   * - detailed route
     - 5,464 s
     - 5,369 s
   * - ECO, finishing and views
     - 213 s
     - 176 s

P19: the partition signs off
----------------------------

P19 passes sign-off in both variants and in the release run:

::

    SIGNOFF PASS ocu_part-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ocu_part-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ocu_part-func: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The last line is ``signoff run --release``. The slew miss of P13 to P16 is
gone: the worst scan_en pin reads 314.3 ps at FF (``_39685_/SE``), against
322.7 ps. No change of 79ffc70 was aimed at the scan_en leaves, and how the
legal tree moved their wires was not traced, so this pass has 5.7 ps in
hand and no more. The detailed route stood at 15 violations for two passes
before its stubborn-tile pass cleared them::

    [INFO DRT-0199]   Number of violations = 75.
    [INFO DRT-0199]   Number of violations = 16.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 0.

.. list-table:: Partition, sign-off at SS unless marked
   :header-rows: 1

   * - figure
     - P16 (26d268c)
     - P19 (0f53ccd)
   * - setup (func)
     - +5.7 ps
     - +10.4 ps
   * - hold, every mode
     - +5.9 ps
     - +8.7 ps at FF (``sram_wdata[37]_reg`` to ``u_sram1``)
   * - port skew (SS, TT, FF)
     - 21.6 ps at SS
     - 20.8, 16.6, 14.8 ps
   * - worst slew (SS, TT, FF)
     - 308.5, 310.6, 322.7 ps
     - 306.6, 306.0, 314.3 ps
   * - IR, func (VDD, VSS, power)
     - 0.284%, 0.433%, 28.29 mW
     - 0.319%, 0.443%, 28.38 mW
   * - IR, shift (VDD, VSS, power)
     - 0.096%, 10.22 mW
     - 0.073%, 0.098%, 10.25 mW
   * - verdict
     - OPEN (electrical)
     - PASS

T21: the top on P19's views
---------------------------

The request valid ports now pass hold at FF at the top, where T19 missed on
three of them, as the timing session with trial P17's views had foretold.
The rest moved the other way. The margin took setup slack from the same
ports, and ``req_valid[7]`` into ``u_part7`` misses setup by 4.2 ps (T19
+5.5 ps, the P17 session +3.0 ps). The walker's inputs, which the global
route stage's delay cells had closed in T18 and T19, miss hold again at
every corner. That stage found 64 input endpoints within 5 ps of a miss on
its estimate and added 67 delay cells, and sign-off reads five to 24
endpoints at up to -13.4 ps; why the estimate fell short on this tree was
not traced. At SS the scan inputs into three chain heads in the spine miss
as well (``scan_in[7]`` to ``u_fill.back_slot[3]_reg/SI``, -7.9 ps). The
port skew is the log's chain heads again, and a new slew miss sits at the
far end of a scan_en leaf that crosses ``u_part3``:

::

    fail setup/func/SS: -0.004169 ns (at least 0), req_valid[7] to u_part7/req_valid; 1 of 12721 endpoints miss
    fail hold/func/FF: -0.01342 ns (at least 0), walk_rsp_entry[7] to u_fill.port_entry[7]_reg/D; 24 of 12702 endpoints miss
    fail port_skew/func/SS/clk_core: 0.074632 ns (at most 0.041665), u_log.report_record[111]_reg/CLK at 0.7823, mean 0.8569; 4 of 123 port registers over
    fail slew/func/SS: 1 pins over; worst _21823_/SE 0.3399 ns (at most 0.32)

The leaf is driven by a BUFx24 on the spine at (65.0, 412.6) um and ends at
a clock gate at (57.1, 300.0) um, below ``u_part3``, with 61 enables on the
way. The scan stage's repair lets such wires run 150 um, and the repair
before global routing passed it on the placement estimate. T19 had no such
leaf.

.. list-table:: Top, sign-off at SS unless marked
   :header-rows: 1

   * - figure
     - T19 (26d268c, P16's views)
     - T21 (0f53ccd, P19's views)
   * - setup (func)
     - +5.5 ps
     - -4.2 ps (1, ``req_valid[7]``)
   * - hold (func, SS, TT, FF)
     - +1.7, +9.7, -11.3 ps (3)
     - -12.9 (5), -13.0 (4), -13.4 ps (24)
   * - hold (capture, SS, TT, FF)
     - +5.0, +10.7, -4.1 ps (1)
     - +1.5, -2.0 (1), -5.8 ps (5)
   * - hold (shift, SS, TT, FF)
     - -635.3, -484.0, -399.7 ps (852, 852, 853)
     - -629.4, -472.4, -388.4 ps (852, 853, 857)
   * - port skew (func, SS, TT, FF)
     - 69.6, 52.2, 42.9 ps
     - 74.6, 57.1, 46.6 ps
   * - worst slew
     - passes
     - 339.9 ps at SS and FF (1 pin)
   * - IR, func (VDD, VSS, power)
     - 0.784%, 0.756%, 237.4 mW
     - 0.759%, 0.726%, 238.4 mW
   * - IR, shift (VDD, VSS, power)
     - 0.310%, 0.313%, 88.3 mW
     - 0.311%, 0.327%, 88.5 mW
   * - own hold cells
     - 4,646, 471.55 um2, 11.34%
     - 4,640, 470.23 um2, 11.28%
   * - own core skew, insertion
     - 118.0 ps, 855.1 to 973.0 ps
     - 134.3 ps, 831.6 to 965.9 ps
   * - own partition alignment
     - every partition within 30 ps
     - ``u_part4`` 31.6 ps from the top's mean
   * - flat setup (func SS)
     - -7.6 ps
     - -33.2 ps
   * - flat hold (func SS, FF; capture FF)
     - -19.0, -21.6; -8.5 ps
     - -3.7, -7.3; -6.0 ps
   * - flat hold (shift SS, FF)
     - +20.1, -12.3 ps
     - +7.5, +3.9 ps
   * - routed cells (own count)
     - 284,427
     - 286,658

Flat timing gives the cause of the setup miss. The partition's hold
repair met the request valid margin with three BUFx2 ahead of the input's
fork (``u_part7/hold16204``, ``hold13353``, ``hold16205``), so the long
path to the port registers' clock gate carries them as well::

    Startpoint: req_valid[7] (input port clocked by clk_core)
    Endpoint: u_part7/_39692_ (rising clock gating-check end-point clocked by clk_core)
      24.7 1354.6 ^ u_part7/hold16204/Y (BUFx2_ASAP7_75t_R)
      26.2 1380.8 ^ u_part7/hold13353/Y (BUFx2_ASAP7_75t_R)
      27.9 1408.7 ^ u_part7/hold16205/Y (BUFx2_ASAP7_75t_R)
     -33.2   slack (VIOLATED)

The delay belongs on the branch to ``u_ingress.port_valid_reg`` alone, and
the repair does not choose that branch by itself; that is the next fix of
this class. Flat hold improved at every corner, and shift now passes flat at
SS and FF. ``u_part4``'s clock pin is the latest: its repeater chain was
built to 512.4 ps against a 505.9 ps target at the clock tree stage and read
482.5 ps against 475.0 ps due in the ECO, which can slow an early pin but
not speed a late one, so its registers sit 31.6 ps after the top's mean.

Electrical, after its row was added, read open in a run of its own
(``--only electrical``). Drc (323 of 1,615 windows), lvs, equiv, rtl,
crossings, bench, coverage, mutants, gatesim, levels and the goals passed
in the whole run. The own checks read the rest: 214,253 synthesized cells
and 286,658 routed, SLVT 0%, the channel 10.84 um, the partition's hold
buffers 4.92%, all 36 chains shift, and every chain balanced within one
flop in its group.

``signoff run --release`` on T21, with the electrical row in place, failed
on the three open checks, with 27 passing:

::

    SIGNOFF FAIL galop_ocu-func (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

``make handoff``, run in the clean checkout on this build, collected 38
files; its manifest names commit 9b984bc, whose flow is that of 0f53ccd
(the two commits between change only ``signoff/pending``), with the tree
marked modified, since the recorded runs rewrite ``runs/signoff.csv`` and
the later rows were copied in. ``make integration-tables PART_RUN=P19
TOP_RUN=T21`` wrote ``doc/integration_tables.rst`` from its final views,
and the pictures in ``runs/pictures`` are redrawn from it.

P20: scan_en enables grouped before the repair
----------------------------------------------

The partition's scan_en leaves are built by the scan stage's repair as
chains of BUFx24 with about 70 enables each, strung over up to 80 um (P16:
127 nets with more than 40 enables). P20 grouped the enables by place ahead
of that repair, halving the longer side of a group until it held at most 48
enables within 20 um, and put a BUFx12 at each group's centre, so that the
repair builds only the tree above the groups. It ran from P16's global
placement at four threads.

The grouping gave 262 groups of the 8,087 enables, and the scan stage then
added 11 buffers above them, where P16's added 131. Setup at global route
read +28.4 ps (P16 +30.1 ps, P19 +22.2 ps), with 8,517 um2 of cells against
8,488 um2. The trial was stopped in its detailed route's second pass (3,192
violations after the first) to free memory for the clean run's top, once
P19 had passed its slew without it. It is not part of the flow, and its
routed slew was never measured.

T22 and T23: port registers measured on the legal tree
------------------------------------------------------

T20 had shown why the log's chain heads sit early: their clock gate and two
repeaters stood over ``u_part2`` during the balancing, and the stage's
closing legalization moved them by up to 45 um. T22 and T23 keep T19's flow
and add a step after that legalization. It takes the core-clock registers on
paths from the data and scan inputs and to the outputs (123, as sign-off
counts them), and delays each driver's group more than 15 ps before their
mean. Both ran from T19's scan database on P16's views, at three threads to
global route and six after.

T22 counted each group's buffers from the balancing buffers' mean delay
and put 3 or 4 BUFx4 ahead of the three groups of heads. On the global
route estimate the heads then sat 35.5 ps after the mean, since a BUFx4
driving one or two registers is slower than the balancing buffers. T23 adds
one buffer to each early group a round and measures again, which gave three
for each group (rounds of 4, 4 and 3 early registers, then none):

.. list-table:: Core port registers, func at SS
   :header-rows: 1

   * - estimate or check
     - T19
     - T22
     - T23
   * - global route estimate, range and mean
     - 792.7 to 882.3 ps, 865.2 ps
     - 842.9 to 903.8 ps, 868.3 ps
     - 842.9 to 895.1 ps, 867.8 ps
   * - worst distance from the mean
     - 72.5 ps (``report_record[98]``)
     - 35.5 ps (``report_record[60]``)
     - 27.3 ps (``u_fill.back_slot[3]``)
   * - sign-off port skew, routed (SS, TT, FF)
     - 69.6, 52.2, 42.9 ps
     - not routed
     - 32.4, 24.9, 20.7 ps

The global route stage read setup and hold as in T19 (-107.0 ps and
-56.3 ps on its estimate, 2,830 hold endpoints against 2,825). T23 was
routed (7,050 s at six threads) and taken through the ECO and the views,
and sign-off's clocks check passes at every corner and mode:

::

    pass port_skew/func/SS/clk_core: 0.032407 ns (at most 0.041665), u_fill.back_slot[3]_reg/CLK at 0.9026, mean 0.8702; 0 of 123 port registers over
    pass port_skew/func/FF/clk_core: 0.020715 ns (at most 0.041665), u_fill.port_valid_reg/CLK at 0.4836, mean 0.5043; 0 of 123 port registers over

Its slack check, also on P16's views, read setup +5.2 ps (T19 +5.5 ps),
the request valid ports at FF as in T19 (-10.6 ps on 4), and at SS and TT
the chain head of ``scan_in[7]`` that T21 also misses (-13.7 and -6.0 ps).
The step is in the flow from aaee058. It has had no ``make signoff`` of its
own, and T23's other checks were not run.

Noticed and left alone
----------------------

- The top's input hold on the walker's ports depends on how far the delay
  cells' estimate is from sign-off, and that distance changed between T19
  and T21 with the partition's views.
- Three routes at about 15 GB each do not fit the machine. The first T23
  route and P20 were stopped for memory; no run was lost to it.
- The top's Liberty views still have the maximum rising ``clk_core``
  insertion below the minimum at TT and FF; not investigated.
