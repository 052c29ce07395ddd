Runs
====

Every run of the flow that decided something, in order. Slack is setup at SS
(0.63 V, 100 C) in ``func`` with 25 ps uncertainty and 5% OCV; before the
clock tree it is with ideal clocks. Hold, overflow and DRC are given from the
stage that measures them on. "RTL" names the commit, or the working tree that
preceded it where the run came before the commit.

.. list-table::
   :header-rows: 1
   :widths: 8 10 16 10 9 10 9 9 9 10

   * - run
     - level
     - RTL
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
   * - P1
     - ocu_part
     - tree before 4f39be1, 32 entries
     - placed
     - -81.5
     - -6,715
     - n/a
     - n/a
     - n/a
     - 25,057
   * - P2
     - ocu_part
     - tree before 4f39be1
     - placed
     - -48.7
     - -1,695
     - n/a
     - n/a
     - n/a
     - 25,057
   * - P3
     - ocu_part
     - tree before 4f39be1
     - placed
     - -25.8
     - -55
     - n/a
     - n/a
     - n/a
     - 24,507
   * - P4
     - ocu_part
     - 4f39be1, 32 entries
     - placed
     - -14.3
     - -28.3
     - n/a
     - n/a
     - n/a
     - 24,216
   * - T1
     - galop_ocu
     - tree before 4f39be1
     - placed
     - -11.5
     - -11.5
     - n/a
     - n/a
     - n/a
     - 13,168 own
   * - T2
     - galop_ocu
     - 4f39be1, views of P4
     - placed
     - -70.0
     - -444
     - n/a
     - n/a
     - n/a
     - 13,168 own
   * - P5
     - ocu_part
     - 8c1eb8f, 40 entries
     - placed
     - -88.0
     - -1,184
     - n/a
     - n/a
     - n/a
     - 25,088
   * - T3
     - galop_ocu
     - tree committed as a3b4732, views of P5
     - placed
     - -61.2
     - -430
     - n/a
     - n/a
     - n/a
     - 13,218 own
   * - P6
     - ocu_part
     - 8e57694, 40 entries
     - placed
     - +17.9
     - 0
     - n/a
     - n/a
     - n/a
     - 25,133
   * - T4
     - galop_ocu
     - 8e57694, views of P6
     - placed
     - -64.6
     - -216
     - n/a
     - n/a
     - n/a
     - 13,043 own
   * - P7 (r2)
     - ocu_part
     - 8e57694, flow of 21:30
     - routed, signed off
     - -30.7
     - -397
     - -304.5 (shift, SS)
     - 0
     - 0
     - 32,604 placed
   * - P8 (r3)
     - ocu_part
     - 8e57694, flow of 23:00
     - global route
     - -1.1
     - -1.1
     - +14.8 (func); +12.0 (shift, placement wires)
     - 0
     - n/a
     - not counted
   * - T5 (r2)
     - galop_ocu
     - e999541, views of the P7 global route
     - clock tree
     - -378.9
     - -6,345
     - -132.9
     - not converged
     - n/a
     - 13,048 own
   * - T6a
     - galop_ocu
     - e999541, views of P7
     - placed, no setup repair
     - -23.9
     - -563.9
     - n/a
     - n/a
     - n/a
     - 13,048 own
   * - T6b
     - galop_ocu
     - e999541, views of P7
     - placed, setup repair
     - +11.8
     - 0
     - n/a
     - n/a
     - n/a
     - 13,048 own
   * - P9
     - ocu_part
     - cb7a1ab
     - signed off
     - -16.5
     - -57.7
     - +4.8 (FF)
     - 0
     - 0
     - 24,939
   * - P10
     - ocu_part
     - 301393c
     - signed off
     - -4.4
     - -4.4
     - +7.4 (FF)
     - 0
     - 0
     - 24,939
   * - T7a
     - galop_ocu
     - cb7a1ab, views of P7
     - clock tree
     - -61.7
     - -1,474.4
     - -54.4, 11,246 buffers
     - n/a
     - n/a
     - 13,048 own
   * - T7b
     - galop_ocu
     - cb7a1ab, views of P7
     - clock tree
     - -42.3
     - -295.7
     - -54.4, 7,505 buffers
     - n/a
     - n/a
     - 13,048 own
   * - T7c
     - galop_ocu
     - 301393c, views of P7
     - clock tree
     - -46.7
     - -714.1
     - -29.7, 7,317 buffers
     - 302,177 (FastRoute), 265 (CUGR)
     - n/a
     - 13,048 own
   * - T9
     - galop_ocu
     - e782e37, views of P7, 58.3 um spine
     - clock tree, global route
     - -43.6
     - n/a
     - -64.6, 4,801 buffers
     - 0 (CUGR)
     - n/a
     - 13,035 own
   * - T10
     - galop_ocu
     - 707f682, views of P10
     - signed off in parts
     - -116.5
     - -23,350
     - -35.4 (func), -558.9 (shift)
     - 0 (CUGR)
     - 0
     - 13,035 own
   * - T11
     - galop_ocu
     - 0156c6d, views of P10
     - signed off whole
     - -60.8
     - -1,727
     - -38.3 (func), -572.6 (shift)
     - 0 (CUGR)
     - 0, drc passes
     - 13,035 own
   * - T11e
     - galop_ocu
     - 0fb2dd4, T11 with the ECO stage
     - signed off whole
     - -17.6
     - -52
     - -38.3 (func), -579.9 (shift)
     - 0 (CUGR)
     - 0
     - 13,035 own
   * - P11
     - ocu_part
     - 735caf9 and 60d4210, clean checkout
     - signed off whole
     - -2.9
     - -5.2
     - +9.1
     - 0
     - 0, drc passes
     - 24,939
   * - T12t
     - galop_ocu
     - 56bcc76 flow in the working tree, views of P10, six threads
     - timing sign-off only
     - -41.5
     - n/a
     - -53.5 (func), -286.8 (capture)
     - 0 (CUGR)
     - 0
     - 14,771 own
   * - T12
     - galop_ocu
     - f24acd7, clean checkout, views of P11
     - signed off whole
     - -17.9
     - -90
     - -39.2 (func FF), -152.0 (capture), -689.3 (shift ports)
     - 0 (CUGR)
     - 0, drc passes
     - 14,771 own
   * - P12
     - ocu_part
     - P11 with the M5 offset also held to the core's edges, working tree, four threads
     - IR sign-off only
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 24,939
   * - T13t
     - galop_ocu
     - 4745ae8 flow in a trial build, views of P11, six threads
     - global route
     - -83.0
     - -22,750
     - -59.5 (func, estimate)
     - 0 (CUGR)
     - n/a
     - 14,781 own
   * - P13
     - ocu_part
     - 5dbb7bf, working build, M5 pairs every 2.7 um, VT-swap ECO
     - signed off whole
     - +5.7
     - 0
     - +5.9 (FF)
     - 0
     - 0, drc passes
     - 24,939
   * - T13
     - galop_ocu
     - 84bc401 flow, working build, views of P13 (before its ECO up to global routing)
     - signed off whole
     - -8.6
     - -52
     - -14.2 (func FF), -82.0 (capture), -647.1 (shift ports)
     - 0 (CUGR)
     - 0, drc passes on its sampled windows
     - 14,781 own
   * - P14t
     - ocu_part
     - tree before 120964b, working build, ECO split of one scan_en leaf on P13's route
     - ECO route, dropped
     - +5.7 (ECO estimate)
     - 0
     - n/a
     - 0
     - 1,068 after 64 iterations
     - 24,939
   * - P14
     - ocu_part
     - tree before 120964b, working build, slew margin 40% before detailed routing
     - detailed route, stopped
     - -5.5 (global route)
     - -8
     - +14.0 (global route)
     - 0
     - 13, stalled for five iterations
     - 24,939
   * - T14
     - galop_ocu
     - 120964b, working build, views of P13
     - signed off whole
     - -2.9
     - -6
     - -6.5 (func FF), -3.2 (capture FF), -656.8 (shift ports)
     - 0 (CUGR)
     - 0, drc passes on its sampled windows
     - 14,781 own
   * - T14e
     - galop_ocu
     - bf0092f ECO on a copy of T14's route, views of P13
     - ECO, sign-off slack and clocks only
     - pass
     - 0
     - -2.4 (func FF, 1 endpoint), -3.4 (capture SS, 1), -637.8 (shift ports)
     - 0 (CUGR)
     - n/a
     - 14,781 own
   * - T15
     - galop_ocu
     - bf0092f, working build, views of P13
     - signed off whole
     - -0.8
     - -1
     - -18.5 (func SS), -15.8 (func FF), -8.0 (capture FF), -637.4 (shift ports)
     - 0 (CUGR)
     - 0, drc passes on its sampled windows
     - 14,781 own
   * - T16
     - galop_ocu
     - 0370689, own build folder from T15's placement, views of P13
     - signed off whole
     - +5.5
     - 0
     - -5.4 (func SS), -11.0 (func FF), -3.5 (capture FF), -635.7 (shift ports)
     - 0 (CUGR)
     - 0, drc passes on its sampled windows
     - 14,781 own
   * - P15
     - ocu_part
     - 04bef95, make signoff from a clean checkout
     - signed off whole, and --release
     - +5.7
     - 0
     - +5.9 (every mode)
     - 0
     - 0, drc and lvs pass
     - 24,935
   * - T17
     - galop_ocu
     - 04bef95, make signoff from a clean checkout, views of P15
     - signed off whole, and --release
     - +5.5
     - 0
     - -5.6 (func SS), -10.8 (func FF), -3.4 (capture FF), -635.7 (shift ports)
     - 0 (CUGR)
     - 0, drc passes on its sampled windows
     - 14,781 own
   * - T16h
     - galop_ocu
     - 42efb94 with a delay-cell ECO, on a copy of T16's route
     - ECO, stopped in detailed route (DRT-1231)
     - n/a
     - n/a
     - n/a
     - n/a
     - 889 after the second pass
     - 14,781 own
   * - T18
     - galop_ocu
     - b8b96e8 (delay cells at inputs), from T17's clock tree, views of P15
     - sign-off slack, clocks and electrical only
     - +5.5
     - 0
     - passes (func SS, TT), -11.3 (func FF, 3), -4.1 (capture FF, 1), -635.3 (shift ports)
     - 0 (CUGR)
     - 0
     - 14,781 own
   * - P16
     - ocu_part
     - 26d268c, make signoff from a clean checkout
     - signed off whole, and --release
     - +5.7
     - 0
     - +5.9 (every mode)
     - 0
     - 0, drc and lvs pass
     - 24,935
   * - T19
     - galop_ocu
     - 26d268c, make signoff from a clean checkout, views of P16
     - signed off whole, and --release
     - +5.5
     - 0
     - +1.7 (func SS), -11.3 (func FF, 3), -4.1 (capture FF, 1), -635.3 (shift ports)
     - 0 (CUGR)
     - 0, drc passes on its sampled windows
     - 14,781 own
   * - P17
     - ocu_part
     - 26d268c with leaves of 40 enables, a req_valid hold margin and the tree legalized first, from P15's global placement
     - ECO and views; flow's own extraction
     - +7.6 (flow)
     - 0
     - +9.1 (flow)
     - 0
     - 0
     - 24,935
   * - P18
     - ocu_part
     - P17 with BUFx4 for the leaves and a second slew repair, from P15's global placement
     - stopped in detailed route (22 violations for two passes)
     - +15.5 (global route)
     - 0
     - +14.4 (global route)
     - 0
     - 22
     - 24,935
   * - T20
     - galop_ocu
     - 26d268c with the tree legalized first, from T17's scan database, views of P15
     - global route
     - -91.2
     - -3,622
     - -54.6 (func, estimate)
     - 0 (CUGR)
     - n/a
     - 14,781 own
   * - P19
     - ocu_part
     - 0f53ccd, make signoff from a clean checkout (pending row removed in bcac570)
     - signed off whole, and --release: PASS
     - +10.4
     - 0
     - +8.7 (every mode, FF)
     - 0
     - 0, drc and lvs pass
     - 24,935
   * - T21
     - galop_ocu
     - 0f53ccd, make signoff from a clean checkout, views of P19
     - signed off whole, and --release
     - -4.2 (1)
     - -4
     - -12.9 (func SS, 5), -13.4 (func FF, 24), -5.8 (capture FF, 5), -629.4 (shift ports)
     - 0 (CUGR)
     - 0, drc passes on its sampled windows
     - 14,781 own
   * - P20
     - ocu_part
     - 0f53ccd with scan_en enables grouped before the repair, from P16's global placement
     - global route; detailed route stopped
     - +28.4 (estimate)
     - 0
     - +14.3 (estimate)
     - 0
     - n/a
     - 24,935
   * - T22
     - galop_ocu
     - 0f53ccd with port registers delayed after legalization, from T19's scan database, views of P16
     - global route
     - -107.0
     - -11,101
     - -56.3 (func, estimate)
     - 0 (CUGR)
     - n/a
     - 14,781 own
   * - T23
     - galop_ocu
     - as T22, one buffer a round (aaee058)
     - routed, ECO and views; sign-off clocks and slack alone
     - +5.2
     - 0
     - -13.7 (func SS, 1), -10.6 (func FF, 4), -636.8 (shift ports)
     - 0 (CUGR)
     - not run
     - 14,781 own
   * - T24
     - galop_ocu
     - 8b59cee, make signoff from a clean checkout, P19's stages reused
     - signed off whole
     - +10.4
     - 0
     - -1.5 (func SS, 1), -2.4 (func FF, 4), -2.4 (capture FF, 2), -641.5 (shift ports)
     - 0 (CUGR)
     - 0, drc passes on its sampled windows
     - 14,781 own
   * - P21
     - ocu_part
     - 8b59cee and the request valid branch (2acfeca), trial from P19's clock tree database
     - routed, ECO and views; signed off whole in T25's build (func, shift, release)
     - +5.5
     - 0
     - +9.2
     - 0
     - 0, drc passes on its sampled windows
     - 24,935
   * - T25
     - galop_ocu
     - 36d2e63 on P21's stages, ECO of c063009 (hold by clock cells)
     - routed, ECO and views; sign-off slack, clocks and electrical alone
     - -15.3
     - -74.2
     - -18.0 (func SS, 2), -28.2 (func FF, 21), -20.4 (capture FF, 1), -676.2 (shift ports)
     - 0 (CUGR)
     - 0 (route)
     - 14,781 own
   * - T26
     - galop_ocu
     - 080a82e (2acfeca taken back), T24's stages to the route, ECO of c063009
     - routed, ECO and views; sign-off slack, clocks and electrical alone
     - +10.4
     - 0
     - +2.2 (func SS), -1.4 (func FF, 2), +0.6 (capture FF), -641.5 (shift ports)
     - 0 (CUGR)
     - 0 (route)
     - 14,781 own
   * - T27
     - galop_ocu
     - f39ac39, T24's stages to the route, ECO with the constraints after the parasitics and same-width hold cells
     - routed, ECO and views; whole sign-off stopped after its routing check failed
     - +8.5
     - 0
     - +9.4 (func SS), +0.6 (func FF), +1.8 (capture FF), -641.5 (shift ports)
     - 0 (CUGR)
     - 6 M1 spacing faults at swapped cells (sign-off routing)
     - 14,781 own
   * - T28
     - galop_ocu
     - 89ef1b3, T24's stages to the route, same-width hold cells only where the new pin covers each via
     - signed off whole
     - +8.5
     - 0
     - +9.4 (func SS), +0.6 (func FF), +1.8 (capture FF), -641.5 (shift ports)
     - 0 (CUGR)
     - 0, drc passes on its sampled windows
     - 14,781 own
   * - P22
     - ocu_part
     - 89ef1b3, make signoff from a clean checkout
     - signed off whole; repeats P19
     - +10.4
     - 0
     - +8.7
     - 0
     - 0, drc passes on its sampled windows
     - 24,935
   * - T29
     - galop_ocu
     - 89ef1b3, make signoff from a clean checkout
     - signed off whole; repeats T28
     - +8.5
     - 0
     - +9.4 (func SS), +0.6 (func FF), +1.8 (capture FF), -641.5 (shift ports)
     - 0 (CUGR)
     - 0, drc passes on its sampled windows
     - 14,781 own
   * - P23
     - ocu_part
     - e2982d3 with the clock trunk repeaters sized up and the request valid branch of 2acfeca, trial clone from P22's scan database; not kept
     - signed off whole (func, shift); own clock skew and insertion miss
     - +5.6
     - 0
     - +7.1
     - 0
     - 0, drc passes on its sampled windows
     - 24,935
   * - T30
     - galop_ocu
     - e2982d3 on P23's views, from the floorplan; not kept
     - routed, ECO and views; sign-off slack, clocks and electrical alone
     - -19.2 (8)
     - -132.6
     - -8.1 (func SS), -17.4 (func FF, 19), -15.5 (capture FF, 4), -702.1 (shift ports)
     - 0 (CUGR)
     - 0 (route)
     - 14,781 own
   * - T28s
     - galop_ocu
     - e2982d3 with the ECO's skew step, on T28's route; not kept
     - ECO and views; sign-off slack, clocks and electrical alone
     - +7.0
     - 0
     - +0.7 (func FF), -641.5 (shift ports)
     - 0 (CUGR)
     - 0 (route)
     - 14,781 own
   * - T31
     - galop_ocu
     - T28s's flow with the top's tree legalized before and after its balancing, from the clock tree stage; not kept
     - routed, ECO and views; sign-off slack, clocks and electrical alone
     - +5.5
     - 0
     - -6.8 (func FF, 12), -1.9 (capture FF, 1), -658.6 (shift ports)
     - 0 (CUGR)
     - 0 (route)
     - 14,781 own
   * - T32
     - galop_ocu
     - T31's flow with the top's tree balanced on M7 clock wires and the partition pins aimed 25 ps early; not kept
     - routed, ECO and views; sign-off slack, clocks and electrical, then the whole sign-off
     - +9.3
     - 0
     - +0.3 (func FF), -632.8 (shift ports)
     - 0 (CUGR)
     - 0 (route)
     - 14,781 own
   * - P24
     - ocu_part
     - a81e4a2 (fill requests oldest slot first), make from an empty build folder
     - signed off whole (func, shift); own clock skew and insertion miss
     - +6.9
     - 0
     - +6.2
     - 0
     - 0, drc passes on its sampled windows
     - 25,098
   * - T33
     - galop_ocu
     - bea23de (four-phase bridge, MBIST start gate) on P24's views, make from an empty build folder
     - global route; not routed
     - -106.0
     - -3,373
     - -16.9 (estimate)
     - 0 (CUGR)
     - n/a
     - 14,794 own
   * - P25
     - ocu_part
     - bea23de; trial, P24's scan database with clock gate copies, six threads
     - global route; detailed route stopped
     - +16.6
     - 0
     - +15.0 (estimate)
     - 0
     - n/a
     - n/a
   * - P26
     - ocu_part
     - 30617eb with the flow of 1129db5 (clock gate copies, two-thirds rule), from P24's scan database
     - views written; not signed off
     - +5.5 (ECO estimate)
     - 0
     - +4.0 (ECO estimate)
     - 0
     - 0
     - n/a
   * - T35
     - galop_ocu
     - 30617eb on P24's views; trial, four threads
     - global route; not routed
     - -82.5
     - -2,886
     - -13.0 (estimate)
     - 0 (CUGR)
     - n/a
     - 14,808 own
   * - P27
     - ocu_part
     - 4c2a07e with the flow of 96689de, from synthesis
     - global route; detailed route stopped (clock skew 82.5 ps at the own check)
     - +11.8
     - 0
     - +14.9 (estimate)
     - 0
     - n/a
     - 25,083
   * - P28
     - ocu_part
     - 4c2a07e with the flow of 19f1d42, from P27's scan database
     - global route; detailed route not ended (23 violations after its fifth iteration)
     - +11.7
     - 0
     - +15.0 (estimate)
     - 0
     - n/a
     - 25,083
   * - T36x
     - galop_ocu
     - 96689de on P24's views, T35's scan database, gate copies at the top; trial, four threads
     - global route; not kept
     - -74.8
     - -4,551
     - -10.9 (estimate)
     - 0
     - n/a
     - 14,808 own
   * - T37x
     - galop_ocu
     - a63e73a on P28's global route views; trial, four threads
     - global route; not routed
     - -82.4
     - -2,833
     - -9.0 (estimate)
     - 0
     - n/a
     - 14,808 own
   * - P29
     - ocu_part
     - 4c2a07e with the flow of 68e62bc, from synthesis, clean build; detailed route at twelve threads
     - signed off (both variants)
     - +6.6
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 25,083
   * - T38x
     - galop_ocu
     - ade49d8 on P29's global route views; trial, three threads
     - clock tree; not routed
     - -31.2
     - -637
     - -66.3 (estimate, before the global route stage's repair)
     - n/a
     - n/a
     - 14,808 own
   * - T39
     - galop_ocu
     - 1de6c89 on P29's final views, four threads, main build
     - global route; not routed
     - -58.1
     - -2,660
     - -21.0 (estimate)
     - 0
     - n/a
     - 14,808 own
   * - P30
     - ocu_part
     - 4c2a07e with the flow of 87300c2, from synthesis, clean build; detailed route at ten threads
     - signed off (both variants); repeats P29
     - +6.6
     - 0
     - +7.9 (FF)
     - 0
     - 0, drc passes on its sampled windows
     - 25,083
   * - T40
     - galop_ocu
     - 4c50fc7 on P30's global route views (abstract from the lowest rail), five threads
     - global route; dropped (its grid enters the routed partition's strip)
     - -82.4
     - -2,833
     - -9.0 (estimate)
     - 0
     - n/a
     - 14,808 own
   * - T41
     - galop_ocu
     - 87300c2 on P30's global route views (abstract over the whole outline), five threads, detailed route at twelve
     - global route; detailed route not finished
     - -82.4
     - -2,833
     - -9.0 (estimate)
     - 0
     - n/a
     - 14,808 own
   * - P31
     - ocu_part
     - 4c2a07e with the flow of d06b90d, from synthesis, clean build; detailed route at ten threads
     - signed off (both variants); repeats P29 and P30
     - +6.6
     - 0
     - +7.9 (FF)
     - 0
     - 0, drc passes on its sampled windows
     - 25,083
   * - T42
     - galop_ocu
     - d06b90d on P31's global route views, five threads, detailed route at seven; ECO on P31's routed views
     - routed, ECO and views; whole sign-off FAIL on port skew and slew, open on the shift ports
     - +9.8
     - 0
     - +0.6 (func SS), +4.0 (func FF), +4.0 (capture FF), -663.0 (shift ports)
     - 0 (CUGR)
     - 0, drc passes on its sampled windows
     - 14,808 own

Cell counts are the synthesized netlist before the scan swap, ties and
repair. Area at P5: 4,220 um2 of standard cells and 2,809 um2 of SRAM in a
174.37 x 89.10 um die at 54% utilization.

Records: ``part_replay_pick.rst`` (P1 to P4), ``tracker_size.rst`` (the
choice of 40 entries, P5 and P6), ``top_walker_port.rst`` (T1 to T4),
``part_route_signoff.rst`` (P7, P8), ``top_clock_tree.rst`` (T5),
``top_walker_port.rst`` (T6), ``part_p9_p10.rst`` (P9, P10),
``top_clock_route.rst`` (T7 to T10), ``top_ir_eco.rst`` (T11, T11e) and
``closure_p11_t12.rst`` (P11, T12t, T12, P12), ``closure_p13_t13.rst``
(T13t, P13, T13), ``closure_p14_t14.rst`` (P14t, P14, T14) and
``closure_t15.rst`` (T14e, T15, T16), ``closure_p15_t17.rst`` (P15, T17,
T16h, T18), ``closure_p16_t19.rst`` (P16, T19, P17, P18, T20) and
``closure_p19_t21.rst`` (P19, T21, P20, T22, T23), ``closure_t24.rst``
(T24, P21), ``closure_t25.rst`` (T25, P21's sign-off) and
``closure_t27.rst`` (T26, T27, T28, P22, T29), ``closure_p23.rst``
(P23, T30), ``closure_t32.rst`` (T28s, T31, T32) and
``rtl_mends_p24_t33.rst`` (P24, T33), ``clock_slices_p26.rst`` (P25,
P26, T35), ``fill_stale_p27.rst`` (P27, P28, T36x, T37x),
``part_p29_t38x.rst`` (P29, T38x, T39), ``closure_p30_t41.rst`` (P30,
T40, T41) and ``closure_p31_t42.rst`` (P31, T42).
From P7 on, slack is read with propagated clocks and, for P7, from the
extracted layout by sign-off.
