P14 and T14: early leaves, test-mode hold and the slew miss
===========================================================

T14 was built in the working checkout at commit 120964b, with ``build/``
linked to the cache folder that held P13 and T13, at eight threads for every
stage, on the partition views of P13. Each stage ran again where the content
of its inputs had changed. Two partition runs, P14t and P14, tried to close
the partition's last miss and were dropped (below), so the partition stays
at P13. The sign-off runs are those of ``make signoff``, started command by
command because the partition's route stage was left without a stamp: the
top's whole run, its shift variant, and ``make own-checks``; the partition's
sign-off of P13 stands, since its netlist, LEF and Liberty views came out
unchanged.

Partition (P14t, P14, kept at P13)
----------------------------------

In P13 one scan_en leaf, 70 scan-enable loads on a BUFx24 over its routed
wire, reached 322.7 ps at FF at an ICG's test enable (``_39687_/SE``),
against the library's 320 ps. The ECO's driver swap had taken only 1.6 ps
from it, since the wire sets that slew. Two further fixes were tried, and
neither gave a clean route:

- P14t split the net in the ECO. The 35 loads farthest from the driver got a
  second BUFx24 at their centre (110.69, 48.37), placed with every other
  cell held, and the changed nets were routed again incrementally. The
  router twice stopped on a pin that the wires around it left without an
  access point (DRT-1231, on ``net12312`` and ``net15038``, which the ECO had
  not touched); the stage removed those nets' wires and routed again. The
  third route ran all 64 iterations and ended with 1,068 violations, nearly
  all metal spacing on M1 and M2 between clock nets and their neighbours or
  the VDD rails, where the database it started from had none::

      Viol/Layer          M1     M2     M3     M4     V4     M5
      Metal Spacing      511    535      4      1      0      0

- P14 kept 40% of the slew limit in hand in the repair before detailed
  routing, where P13 kept 20%. Global routing read setup -5.5 ps and hold
  +14.0 ps, and the detailed route fell from 14,748 violations to 96 in four
  iterations and then stayed at 13 for five more (about a minute each). It
  was stopped there for the session's time, and the flow went back to 20%.

The partition's ECO, finishing and view stages were then run again on
P13's routed database. The netlist, LEF and all three Liberty views came out
byte for byte as in P13's hand-off, and P13's GDS was put back, since the
top's sign-off takes a partition's figures only from the files its report
names (a first top run with the re-streamed GDS counted the partitions'
shift power as zero). The partition's figures and sign-off below are P13's.

Top (T14)
---------

Early leaves. In T13 the walker port registers sat on leaves about 110 ps
before the mean arrival that their 415 ps budget counts from, which gave
both the setup miss at ``walk_rsp_ready_reg`` and the port skew of 108.1 ps.
The placement estimate of T13's tree shows the cause: the leaf driver of
``u_fill.port_entry`` is a repeater that the tree's wire repair put on a
long leaf net, and it drives both these registers and, through the next
repeater, registers that are already late. The balancing delays whole
branches, so it owed that repeater nothing (-12.5 ps) and left its own
registers 127 ps before the target in every round. After the balancing the
clock stage now gives every core register still one balancing step or more
before the target a delay chain of its own, one for each driver::

    clock: 88 registers on 16 drivers early, 36 buffers, leaves now from 955.8 to 991.3 ps
    clock: 7 registers on 2 drivers early, 2 buffers, leaves now from 958.6 to 990.4 ps

where T13's balancing had ended with leaves from 861.7 to 988.2 ps.

Test-mode hold. In capture and shift, group 0 clocks the core and fabric
registers from one clock gate, and their trees share only the path to the
clock muxes. Below them each runs about 650 ps on its own, so the 5%
derates alone take some 65 ps from a path between the two; T13's worst,
``u_regs.access_write_reg`` into ``bridge_wdata[25]_reg/SI``, launched at
851.4 ps and was captured at 1,042.8 ps (SS, early and late). The flow's
constraints cut hold between the two functional clocks, so no repair saw
these paths. The global-route stage now repairs them in a session of its
own, between the functional repair and the route, on the functional
constraints with the hold cuts between ``clk_core`` and ``clk_fab`` taken out
and the fabric clock 20 ps later, which is how far the two muxes' edges
move apart between the functional mode and capture::

    worst slack min -107.7
    [INFO RSZ-0032] Inserted 364 hold buffers.
    worst slack min -23.4

The misses left there are functional hold misses at ports into the
partitions at FF, which the functional repair also leaves.

Hold margin and scan controls. The functional repair before routing now
keeps 30 ps of hold in hand where it kept 15, since T13's routed misses into
the spine's fill response copies came out up to 31.5 ps short of their
estimates. The flow's constraints leave scan_en and test_mode free, so that
the scan links are timed, and now cut every path from the two ports
themselves: sign-off holds both constant in every mode, and the clock
generator closes the group gates in the cycle in which scan_en changes. The
repair had padded the scan_en tree against the core clock's mean.

ECO. With 30 ps of hold in hand, the repair put a hold buffer on the output
of ``change_ppn[18]_reg``, which also starts the spine's worst setup path.
A timing run on the routed T14, before its ECO and with P14t's partition
views, read setup -20.8 ps at ``u_fill.walk_stale[0]_reg`` (30 endpoints).
The top's ECO now swaps the RVT cells on every path within 5 ps of a setup
miss to LVT, as the partition's does, with hold buffers left alone: 82
cells, besides the 36 chain buffers to RVT at the partition pins.

.. list-table:: Top, sign-off at SS unless marked
   :header-rows: 1

   * - figure
     - T13
     - T14
   * - setup (func)
     - -8.6 ps, 12 endpoints, at the walker port
     - -2.9 ps, 5 endpoints, at the walker port
   * - hold (func, SS and FF)
     - -16.5 and -14.2 ps
     - -2.2 ps (1 endpoint) and -6.5 ps (31 endpoints)
   * - hold (capture, SS and FF)
     - -82.0 and -48.4 ps
     - passes and -3.2 ps (26 endpoints)
   * - hold (shift, registers, SS and FF)
     - -82.0 ps, 8 paths (109 at FF)
     - none at SS and TT; -3.2 ps, 26 paths at FF
   * - hold (shift, ports of groups 1 to 3)
     - -647.1 ps, 853 ports
     - -656.8 ps, 852 ports
   * - port skew (func, SS, TT, FF)
     - 108.1, 76.9 and 59.4 ps
     - 71.0, 52.5 and 42.6 ps
   * - IR, functional (VDD, VSS)
     - 0.821%, 0.699% at 238.4 mW
     - 0.784%, 0.756% at 238.2 mW
   * - IR, shift (VDD, VSS)
     - 0.313%, 0.325% at 88.5 mW
     - 0.321%, 0.320% at 88.9 mW
   * - hold buffers (own check)
     - 8,391 (16.09%)
     - 15,223 (24.61%)
   * - clock skew, insertion (own check)
     - 184.5 ps, 786.6 to 971.2 ps
     - 116.4 ps, 848.3 to 964.7 ps
   * - partition pins against the top's mean (own check)
     - u_part7 36.1 ps early
     - u_part2 38.0 ps late, u_part7 5.6 ps early
   * - sign-off
     - OPEN, 26 pass (open: slack, clocks, levels)
     - OPEN, 26 pass (open: slack, clocks, levels)

Sign-off. The whole run ends OPEN with the same three checks open. In shift
mode at SS and TT every miss left is a port into a partition of groups 1 to
3 (142 into each), which counts from the ideal edge, so these two items now
stand in ``signoff/pending`` as rows of their own whose reason starts with
'tool:'. At FF the same ports stand beside 26 register paths of the spine,
so that row is the design's. The functional IR::

    pass drop/VDD 0.78429 % (at most 1.8), 4.94 mV at clkbuf_5_27_0_u_clkgen.u_mux0.clk_out_regs (181.602, 524.61)
    pass drop/VSS 0.75635 % (at most 1.8), 4.77 mV at clock_balance16314 (181.305, 524.88)

The worst port register is now ``u_log.report_record[60]_reg``, 71.0 ps
before the mean at SS; its leaf was not analysed. The walker input paths
still miss by 2.9 ps: their registers sit 143 ps before the register that the
415 ps budget counts from (781 against 924 ps, late arrivals), and seven hold
buffers on the input take 210 ps.

Hand-off. ``make handoff`` rebuilt the hand-off from this build (38 files,
manifest at commit a1372cf, tree clean); excerpts of its summaries are in
``runs/excerpts/handoff_timing_t14.txt`` and ``handoff_ir_t14.txt``.

Own checks. ``make own-checks`` passes with every miss listed in
``signoff/pending``. The top's hold buffers rose from 8,391 (16.09%) to 15,223
(24.61%) with the wider hold margin before routing; that is the price of the
hold figures above, and the buffers have not been broken down by path. The
core clock's skew fell from 184.5 to 116.4 ps. The ECO's swaps brought
``u_part7``'s registers to 5.6 ps before the top's mean, but swapped
``u_part2``'s chain 9 ps past its target, so ``own_clock_alignment`` now
fails there (38.0 ps late against 30).

What failed
-----------

- A routed ECO on the top was tried on a copy of T13's routed database:
  136 hold buffers from ``repair_timing`` on the routed parasitics and two
  delay buffers at ``u_part7``'s clock pin. At four threads its first routing
  pass reached 70% in 35 minutes and stopped on a pin without an access
  point (``u_fill.back_ppn[309]_reg/SE``). With P14t's result it was dropped,
  and the wider margin before routing took its place.
- The first test-mode repair read the capture constraints with scan_en free.
  It showed -749.7 ps from the scan_en port, whose input delay counts from
  the clock generator's counter 900 ps ahead of the group registers; with
  the port cut it still showed 3,271 to 4,007 misses, mostly between
  partitions and spine, and ran out of buffers (RSZ-0060), where sign-off
  had found 9 misses on the routed T13. Run at the end of the clock tree
  stage it also repaired paths that the functional repair before routing
  fixes anyway. It now runs after the functional repair, on the functional
  constraints with the hold cuts between the core and fabric clocks removed.
- A second ``make views-final-top``, left queued from an earlier attempt,
  ran the top's clock tree and global-route stages again beside the first
  and started a second detailed route into the same folder, which was
  stopped after 40 minutes. The routed database is the first run's; the
  clock tree, repair and global-route databases in the build folder are the
  second run's, from the same scripts on P14t's views, and the route log
  holds both runs' lines.

Noticed and left alone
----------------------

- The delay chains for early registers were placed on the placement
  estimate, and after routing the walker port registers are still 143 ps
  before their budget's reference register; why the routed leaf is so much
  faster was not analysed.
- The 13 violations at which P14's route stalled were not looked at.
- The top's views still put the maximum rising ``clk_core`` insertion below
  the minimum; not investigated.
- The top's sign-off DRC reads 323 of the die's 1,615 windows, a sample.
