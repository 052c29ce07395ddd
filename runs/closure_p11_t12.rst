P11 and T12: closure pass from a clean checkout
===============================================

P11 and T12 are the first ``make signoff`` run from a fresh clone with an
empty build folder, at eight threads (``make -j2 FLOW_THREADS=8
SIGNOFF_JOBS=8 signoff``). The clone started at 965c07d for the partition's
stages and was moved forward to f24acd7 before the top's, with no change to
any partition input in between (the stage stamps show the partition's
stages unchanged). The run stopped once, at the partition's sign-off, and was
restarted after f24acd7 (see What failed). A trial of the top's new flow on
the P10 views (T12t, six threads, in the working build) ran ahead of it.

Partition (P11)
---------------

Clock tree. The tree builder left the registers behind clock gates 60 to
120 ps after the free ones, so 59 port registers fell outside the 41.7 ps
window in P10. ``flow/lib/clock_balance.tcl`` now gives every leaf the
delay it lacks against the 90th percentile, as high in the tree as all the
leaves below a buffer allow::

    clock: balance round 0, target 451.8 ps, 193 buffers, leaves from 403.1 to 458.1 ps
    clock: balancing buffers take 28.7 ps
    clock: balance round 3, target 451.8 ps, 6 buffers, leaves from 422.9 to 458.1 ps,
           10th to 90th percentile 428.8 to 447.3 ps

The leaves were at 331.7 to 462.8 ps before (placement estimate, SS). At
sign-off the port skew is 19.7 ps and the clock skew 48.0 ps, and the pending
row for port skew had to go.

IR. The worst node of P10 sat at the far end of the pin channel between
``u_sram2`` and ``u_sram3``, whose rows reached a single M5 pair 5 um away.
The new M5 offset gives both channels two pairs, and VSS now passes
(0.58%). VDD got worse, 0.806% at ``clkbuf_3_4_0__22746_`` at (1.7, 61.8) um:
the offset moved the first M5 pair to 5.9 um, so the rails of the core's
west columns hang on 4.8 um of M1 and M2. The offset is now also chosen for
the core's edges (2.1 um, no row point more than 3.06 um from a pair); that
fix ran only as P12, below.

Setup. -2.9 ps at ``issue_op[87]_reg`` from
``u_miss_buffer.replay_onehot[1]_reg`` (3 endpoints, 5.2 ps in all). The
P10 miss at ``u_decision.pre_slot_match`` is gone.

.. list-table:: Partition, sign-off at SS unless marked
   :header-rows: 1

   * - figure
     - P10
     - P11
   * - setup (func)
     - -4.4 ps, 1 endpoint
     - -2.9 ps, 3 endpoints
   * - hold (every mode, SS and FF)
     - +7.4 ps
     - +9.1 ps (FF)
   * - port skew, limit 41.7 ps
     - 70.8 ps, 59 of 551 over
     - 19.7 ps
   * - clock skew (sign-off)
     - n/a
     - 48.0 ps
   * - IR, functional, limit 0.6%
     - VDD 0.657%, VSS 0.724%
     - VDD 0.806%, VSS 0.58%
   * - IR, shift
     - 0.193%
     - 0.15%
   * - power, functional and shift
     - 27.66 and 10.09 mW
     - 28.24 and 10.20 mW
   * - hold buffers
     - 3,916
     - 3,566 (3,332 at the tree, 234 before routing)
   * - sign-off
     - OPEN, 25 pass
     - OPEN, 25 pass (open: ir, slack); shift OPEN, 26 pass

P12 is a trial of the offset held to the core's edges as well (working
build, four threads, IR sign-off only). It read VDD 0.798% and VSS 0.922%,
each worst node within 0.4 um of an M5 pair (``clkbuf_4_2_0__22731_`` at
(67.7, 33.8) um, ``wire12400`` at (106.1, 42.7) um). The drop is therefore not
in the rails but in the via stacks from M2 to M5, about 20 ohm each with their
single and double cuts, under the clock buffers that crowd each crossing. The
offset change was not kept; a denser M5 grid, which shares the current over
more stacks, is the next step.

Top (T12)
---------

Spine copies. The synthesis setup lists the per-partition copies of every
broadcast as kept registers, and word-size reduction passes them by. The
top's netlist grew from 13,035 to 14,771 cells, the worst setup path of
T11e (``north_chg_ppn[1]_reg`` to ``u_part7``) and its slew misses are
gone, and the RTL comparison's unpaired registers fell from 883 to 15 (the
log's renamed pointers and count).

Power grid. M8 and M9 are 2 um straps, a pair every 6.25 um, centred on the
bump rows and columns, with 4 x 4 via arrays at their crossings (the sizing is
in the plan). The first T12 sign-off still fed each bump at the 240 points of
the old mesh, one strap under each pad: VDD 3.35%, VSS 3.56%. With the 720
points a rail that the floorplan wrote (``galop_ocu-func-ir``, same build)::

    fail drop/VDD: 3.0435 % (at most 1.8), 19.2 mV at u_part7 (93.474, 43.581)
    fail drop/VSS: 2.8954 % (at most 1.8), 18.2 mV at u_part0 (93.474, 800.847)

The top's own cells read at most 5.97 mV (0.95%) on VDD and 6.38 mV (1.01%)
on VSS; the worst nodes are the eight partitions' supply nodes, 14 to 19 mV,
each carrying its partition's 44 mA. The shift workload passes (VDD 1.10%,
VSS 1.04% at 88.3 mW).

Clock trees. The leaves are balanced toward the latest one, which is a spine
copy at the north edge of ``u_part0`` or ``u_part7``::

    clock: balance round 0, target 959.3 ps, 458 buffers, leaves from 780.5 to 944.5 ps
    clock: balance round 3, target 959.3 ps, 11 buffers, leaves from 827.4 to 958.5 ps,
           10th to 90th percentile 933.4 to 954.8 ps

The own check reads a skew of 253.6 ps over 5,179 registers, from the leaf
of two log registers that stayed early (port skew 181.6 ps at
``u_log.report_record[80]_reg``) to the far copies. After routing the ECO
stage found the partition pins from 426.7 to 521.9 ps against 517.4 ps due,
and its 41 VT swaps took them to 484.1 to 523.3 ps; ``u_part7``, whose
repeater chain has only five buffers, stays 33 ps early. In the trial T12t
it routed 158 ps faster than its placement estimate.

Test-mode clocks. The fabric tree is matched to the core tree below the
muxes (744.8 ps against 747.0 ps). Capture hold improved from -177.5 to
-152.0 ps, but the worst paths are now partition outputs into spine
registers: the trial's reports show gate 0's ICGx1 driving mux 0 and mux 4
with a 303 ps slew, so group 0 reaches its mux about 250 ps after group 3.
A buffer of its own at each gate output is the next fix. In shift, 55
register paths of group 0 at the register bridge still miss by up to
81.7 ps.

Hold buffers. Hold is repaired on the M5 clock estimate at the tree and
before routing, no longer on the platform's average clock wire: 796 and
1,071 repairs, 9,476 hold buffers in all (19.25% of the top's cell area,
from 12,644 and 23.05% in T11e).

scan_en. The clock generator's two scan_en inputs moved to a buffer of
their own on the port's net. The own check now reads a slack of 309.6 ps
for scan_en into ``u_gate0``'s enable within one test cycle, where T11e
missed by 316.9 ps, and every one of 70,013 SE pins settles within the
closed frame (4,991.8 ps with its setup, against 7,350 ps).

.. list-table:: Top, sign-off at SS unless marked
   :header-rows: 1

   * - figure
     - T11e
     - T12
   * - setup (func)
     - -17.6 ps, 12 endpoints
     - -17.9 ps, 13 endpoints, on a path inside the spine
   * - hold (func, SS and FF)
     - -38.3 and -20.3 ps
     - -24.4 and -39.2 ps
   * - hold (capture)
     - -177.5 ps
     - -152.0 ps
   * - hold (shift, ports of groups 1 to 3)
     - -579.9 ps
     - -689.3 ps
   * - slew misses
     - 6, up to 449.6 ps
     - 6, up to 343.0 ps
   * - port skew (func)
     - 96.3 ps
     - 181.6 ps
   * - IR, functional (VDD, VSS)
     - 5.76%, 4.67% at 232 mW
     - 3.04%, 2.90% at 238.3 mW
   * - IR, shift (VDD, VSS)
     - 2.10%, 1.70%
     - 1.10%, 1.04%, passes
   * - hold buffers
     - 12,644 (23.05%)
     - 9,476 (19.25%)
   * - unpaired registers in the RTL comparison
     - 883
     - 15
   * - outline
     - 156,728 um2
     - 158,340 um2, 40 over the locked bound
   * - sign-off
     - OPEN, 23 pass
     - FAIL on the outline goal, 21 pass

What failed
-----------

- The first ``make signoff`` stopped at the partition: every check that reads
  the netlist stopped on ``clock_balance12437``, the name of a buffer and of
  another buffer's net (the partition's finishing stage now renames such
  nets, as the top's did). The second stopped there again, on the record
  check (power 28.238 mW against 27.664 recorded) and on the port-skew row
  that no longer had a miss under it. The whole runs now record their
  figures.
- The third stopped at the top's outline goal, before the shift IR run,
  the own checks and the maps, which then ran by their own make targets
  and commands on the same build (``galop_ocu-shift``, ``make own-checks``,
  the IR maps and ``make pictures``).
- The top's configuration still held the old feed points (see Power grid).
  ``own-power-sources`` now compares them with the floorplan's list.
- Setup repair before global routing resized 7,477 cells on the ports into
  the partitions and left them at -47.5 ps on its estimate; at sign-off
  those ports pass.
- An ECO that inserts delay buffers ahead of an early partition pin and
  routes incrementally was started on the trial's routed database; the
  incremental global route took 8 s and the detailed router had no
  violation at 10% of its first pass, but the run was stopped there for
  the cores, so it is untested.

- The top's shift IR run passed both rails but ended SIGNOFF FAIL, because
  the pending row for the top's IR still covered every variant and nothing
  failed under it there. The row now names the functional variant.

Hand-off
--------

The hand-off was built from this build with the top's functional IR taken
from its power and IR run on the new feed points::

    make handoff HANDOFF_IR_RUNS="ocu_part=build/signoff/ocu_part-func galop_ocu=build/signoff/galop_ocu-func-ir"
    PASS handoff_manifest: 38 files listed in build/handoff.partial/manifest.tsv, commit 6d954b1a72cc, tree modified

The tree was modified by the change to ``scripts/handoff/ir_summary.py``
that names each map by level and workload, committed after it. Excerpts
of the summaries are in ``runs/excerpts/handoff_timing_t12.txt`` and
``handoff_ir_t12.txt``.

Not checked
-----------

The top's ``--release`` run was not made, since its whole run already fails
on the outline. ``make own-checks`` ran once on this build, with the
pending list of f24acd7, and ended failed on the clock insertion keys that
the list did not yet name (``own checks failed, not pending:
own_clock_insertion_ocu_part ... own_clock_insertion_galop_ocu``). Every
other check passed or missed under a listed key, and the scan shift
simulation passed on all 32 top chains and the partition's four. The list
now names every FAIL key of that run, which was checked by applying the
target's rule to its saved outputs; the target itself has not run against
the new list.
