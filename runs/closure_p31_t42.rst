P31 and T42: the partition and the top of this RTL from synthesis
=================================================================

The build folder was lost with its machine again, so the partition was laid
out from synthesis (P31) and the top of this RTL (T42) ran beside it on
P31's global route views, with the flow of d06b90d. The partition's
detailed route ran at ten threads and the top's at seven, so the machine's
fifteen cores carried seventeen threads for the three hours in which both
routed.

P31: the partition from synthesis, repeating P29 and P30
--------------------------------------------------------

Every stage repeated P30: 25,083 cells from synthesis, global route at
setup +11.7 ps and hold +15.0 ps, and the same violation count after every
detailed route iteration. The route took 13,549 s (P30: 11,406 s at the same
ten threads, without the top's route beside it):

.. list-table::
   :header-rows: 1

   * - iteration
     - violations (P29, P30 and P31)
     - P31
   * - 0
     - 16,659
     - 32.7 min
   * - 1
     - 3,481
     - 51.9 min
   * - 2
     - 2,329
     - 50.1 min
   * - 3
     - 90
     - 36.3 min
   * - 4, 5
     - 23, 23
     - 8.8 and 2.7 min
   * - 6 (stubborn tiles)
     - 1
     - 39.8 min
   * - 7
     - 0
     - 0.1 min

The ECO stage read setup +6.6 ps and hold +7.9 ps, and the routed abstract
is the early one byte for byte.

Both sign-off variants, run from d06b90d on P31's databases at eight jobs
(the shift variant beside the top's sign-off at seven), pass with P30's
figures, so ``--record`` left ``runs/signoff.csv`` unchanged:

::

    SIGNOFF PASS ocu_part-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ocu_part-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition's own checks pass on P31's final database with sign-off's
extraction, with P30's figures: clock skew 43.7 ps and insertion 386.0 to
429.7 ps in func and capture, SLVT 0%, hold buffers 4.04% (3,122),
utilization 56.8%, aspect 1.98, the four-state check on RTL and netlist,
scan_en settling at 3,805.8 ps against 7,350 ps, the chain map and balance,
and the scan shift simulation of all four chains.

T42: the top on P31's early views
---------------------------------

T42 ran from the floorplan at five threads. Every stage up to global route
repeated T41: placement at -42.0 ps with ideal clocks, the clock tree
stage's balancing lines (leaves from 584.1 to 986.6 ps before balancing,
879.7 to 994.2 ps after its third round) and at global route no overflow,
setup -82.4 ps (TNS -2,832.7 ps) and hold -9.0 ps (TNS -103.7 ps) on the
estimate.

Detailed routing at seven threads:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - time
   * - 0
     - 5,874
     - 62.7 min
   * - 1
     - 882
     - 97.8 min
   * - 2
     - 608
     - 34.8 min
   * - 3
     - 11
     - 20.0 min
   * - 4
     - 0
     - 1.1 min

The route took 13,244 s in all and ended clean. The abstract check ahead of
the ECO passed on its DEF against P31's routed abstract:

::

    abstract: 8 instances, 0 newly blocked areas, 1058037 wire and via shapes
    PASS abstract: the pins agree, and no top wire enters what the routed abstract blocks and the early one did not


ECO and sign-off
~~~~~~~~~~~~~~~~

The ECO (191 s) read the routed top on P31's routed views. It aimed the
partition pins at 522.4 ps (top registers at 886.8 ps), swapped 827 cells
and left its estimate at setup +6.3 ps and hold -2.7 ps, the one miss a
scan link into ``u_fill.back_ppn[79]_reg/SI`` that no swap could mend:

::

    eco: top registers at 886.8 ps, partition pins due at 522.4 ps
    eco: 198 buffers to same-width hold cells, 7 left where their wires would not fit
    worst slack max 6.3
    worst slack min -2.7
    eco: 827 cells changed

The whole sign-off of T42 (``signoff run signoff/galop_ocu.toml -j 7
--record``, 4,687 s, beside the partition's shift variant and the own
checks) passed 26 checks and failed on two that ``signoff/pending`` did not
list when it started:

::

    FAIL  clocks       17 of 18 items passed, 1650 s
            fail port_skew/func/SS/clk_core: 0.045974 ns (at most 0.041665), key_data[4]_reg/CLK at 0.933, mean 0.887; 1 of 123 port registers over
    FAIL  electrical   10 of 19 items passed, 590 s
    OPEN  slack        51 of 54 items passed, 594 s
    SIGNOFF FAIL galop_ocu-func (not signed off): 26 passed; failed: clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top sign-off, T28 (release 1.0's RTL) and T42
   :header-rows: 1

   * - item
     - T28
     - T42
   * - setup, func SS
     - +8.5 ps
     - +9.8 ps (``req_valid[0]`` into ``u_part0``)
   * - hold, func SS, TT, FF
     - +9.4, +12.6, +0.6 ps
     - +0.6, +9.3, +4.0 ps
   * - hold, capture SS, TT, FF
     - +20.7, +12.6, +1.8 ps
     - +12.7, +12.3, +4.0 ps
   * - hold, shift SS, TT, FF (852 ports, 'tool:' rows)
     - -641.5, -475.9, -391.6 ps
     - -663.0, -483.9, -397.9 ps
   * - port skew, func SS
     - 29.1 ps
     - 46.0 ps (fails, one register)
   * - slew
     - 280.5 ps
     - 402.8 ps (fails, two pins)
   * - static IR func, VDD and VSS
     - 0.760%, 0.726% at 238.4 mW
     - 1.063%, 0.782% at 236.7 mW
   * - static IR shift, VDD and VSS
     - 0.325%, 0.352% at 88.5 mW
     - 0.350%, 0.320% at 87.75 mW
   * - die area
     - 158,242 um2
     - 158,259 um2
   * - drc, lvs, RTL comparison
     - pass
     - pass (drc on 323 of 1,615 windows)

The own check of the feed points failed on T42: ``signoff/galop_ocu.toml``
listed each bump's points 0.188 um west and 0.81 um north of those that
T42's floorplan wrote, so the whole run's IR (VSS 0.79%) was read on stale
points, still on the same M9 straps. The list was copied again from the
floorplan's file, and power and IR were run again on it in both workloads
(``--only power,ir``), which gave the IR figures of the table. Why the
floorplan's points moved since the list was last copied was not traced.
A run of clocks, electrical and slack alone with the new rows of
``signoff/pending`` was started after the whole run.

The slew misses are new. ``spine_vio_record[447]_reg`` and
``spine_vio_record[55]_reg`` take bit 55 of the violation record of
``u_part7`` and ``u_part0``, the partitions farthest from the spine, with
no cell between. The partition ties that bit (and bits 52 to 54) to 0, so
its timing view gives the pin a constant function and no timing arc, and
the top's repair saw no driver whose slew it could mend on a wire that
crosses three partitions:

::

    fail slew/func/SS: 2 pins over; worst spine_vio_record[447]_reg/D 0.4028 ns (at most 0.32), spine_vio_record[55]_reg/D 0.3707 ns (at most 0.32)

The planned fix is a buffer at the partition pin of every net that a
constant partition output drives, placed by the top's flow ahead of its
repair. It is not made.

Own checks
~~~~~~~~~~

.. list-table:: Top, own checks on the final database with sign-off's extraction
   :header-rows: 1

   * - check
     - T28 (release 1.0's RTL)
     - T42
   * - core-clock skew, top registers
     - 112.6 ps
     - 132.5 ps (latest ``u_log.report_record[447]_reg``)
   * - insertion, top registers
     - 831.2 to 943.8 ps
     - 883.5 to 1,016.0 ps
   * - partitions' registers from the port, func
     - up to 969.0 ps
     - up to 984.0 ps, each partition within 13 ps of the top's mean
   * - hold cells
     - 4,397, 10.65%
     - 5,261, 535.09 um2, 12.67%
   * - SLVT share
     - 0%
     - 0%
   * - widest plain channel
     - 10.84 um
     - 10.84 um
   * - flat setup, func SS
     - -18.2 ps
     - -6.2 ps (``flush_ack[7]`` into ``u_part7/flush_done_reg``)
   * - flat hold, func FF
     - -5.6 ps
     - -7.1 ps, TNS -671.0 ps (request flits into ``u_part1``)
   * - flat hold, func SS
     - +3.3 ps
     - -6.6 ps (``scan_in[5]`` into ``u_fill.back_ppn[79]_reg/SI``)
   * - flat hold, capture FF
     - -4.7 ps
     - -2.6 ps, TNS -24.6 ps
   * - flat hold, shift SS and FF
     - +32.7 and +4.5 ps
     - +12.7 and +5.2 ps

The top's four-state check (RTL and netlist), its scan_en settling
(4,957.7 ps with setup against 7,350 ps, and the clock generator's enable
within one test cycle), the chain map and balance, the scan shift
simulation of all 32 chains on T42's scan database, and the feed point
list pass.

What failed and what was not done
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- T42's clock skew, insertion, hold cells and shift port figures are worse
  than T28's, and two slew misses are new, so the top of this RTL is not
  closed to the standard of release 1.0. The register tree's spread is
  the common cause of the first three, as in T38x. How much of the spread
  comes from the early views' clock tree delay, 13.2 ps above the routed
  partition's, was not separated.
- The scan link hold miss that the ECO left (-2.7 ps at FF on its estimate)
  does not show in sign-off, whose functional mode holds ``scan_en`` at 0,
  but the flat check reads it in func at SS (-6.6 ps from ``scan_in[5]``).
- No ECO with new cells was run, so the slew misses and the hold misses of
  flat timing stand.
- The top's detailed route at seven threads ran beside the partition's at
  ten, 17 threads on 15 cores for about three hours.

