P29 and T38x: the partition from a clean build, and where the top's register tree spreads
=======================================================================================

The build folder of P28 was lost with its machine, so the partition was laid
out again from synthesis with the flow and RTL of ade49d8 (P29). The top was
taken to its clock tree stage on P29's global route views (T38x, a trial) to
find where its register tree spreads.

P29: the partition from synthesis
---------------------------------

``make views-final-part`` ran at eight threads. Every stage up to global
route repeated P27 and P28 exactly: 25,083 cells from synthesis, the same
``clock:`` lines, and the same figures at global route:

::

    worst slack max 11.7
    worst slack min 15.0

Detailed routing was started at eight threads, stopped, and started again at
twelve, since the other stages leave the machine idle during it. The
router's violation counts after each of the six iterations that P28 ended
at eight threads equal P28's, so its result does not depend on the thread
count. The stubborn-tile iteration, which P28 had not ended when its
session stopped, cleared 22 of the 23 (end-of-line and spacing on M2 and
M3), and the next iteration the last. The route took 11,299 s:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations (P28 and P29)
     - P29, twelve threads
   * - 0
     - 16,659
     - 32.7 min
   * - 1
     - 3,481
     - 50.5 min
   * - 2
     - 2,329
     - 39.2 min
   * - 3
     - 90
     - 25.6 min
   * - 4, 5
     - 23, 23
     - 7.6 and 1.8 min
   * - 6 (stubborn tiles)
     - 1
     - 27.2 min
   * - 7
     - 0
     - 0.0 min

The make target now runs detailed routing at ``ROUTE_THREADS`` (12) and
the other stages at ``FLOW_THREADS`` (8).

P29's ECO stage read setup +6.6 ps and hold +7.9 ps, and both sign-off
variants passed (``signoff run signoff/ocu_part.toml -j 7 --record``, and
the same with the shift power variables, run side by side):

::

    SIGNOFF PASS ocu_part-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ocu_part-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS: 0.006614 ns (at least 0), u_miss_buffer.fill_pending[3]_reg/QN to fill_req_ppn[30]_reg/D
    hold/func/FF: 0.007933 ns (at least 0), sram_wdata[21]_reg/QN to u_sram0.u_macro/wd_in[21]

The own clock check on the final database with sign-off's extraction meets
the plan's skew again, with the latest leaf 30 ps earlier than release
1.0's partition:

.. list-table::
   :header-rows: 1

   * - figure
     - P19 (release 1.0)
     - P24
     - P29
   * - skew, func and capture
     - 54.8 ps
     - 100.5 ps
     - 43.7 ps
   * - insertion
     - 404.9 to 459.8 ps
     - 410.2 to 510.7 ps
     - 386.0 to 429.7 ps
   * - setup at SS, hold at FF (sign-off)
     - see its record
     - +6.9, +6.2 ps
     - +6.6, +7.9 ps
   * - static IR, func VDD and VSS
     - see its record
     - 0.326%, 0.400%
     - 0.428%, 0.295%
   * - static IR, shift VDD and VSS
     - see its record
     - 0.078%, 0.088%
     - 0.090%, 0.075%
   * - hold buffers
     - see its record
     - 4.62%
     - 4.04% (3,122)

The other partition checks of the project passed on the same database:
targets (SLVT 0%, utilization 56.8%, aspect 1.98), four-state check on RTL
and netlist, scan shift on all four chains (1,996, 1,995, 1,995 and 1,995
flops), and the scan_en settle check (3,805.8 ps against 7,350 ps). The
excerpt is ``runs/excerpts/part_signoff_p29.txt``. The pending rows of the
partition's clock skew and insertion are removed.

T38x: the top's register tree on P29's global route views (trial)
-----------------------------------------------------------------

T38x ran the top from synthesis through its clock tree stage on P29's
global route views at three threads, with the flow of ade49d8 (14,808
cells, placement at -42.0 ps with ideal clocks). The stage was then run
again with the core-clock leaf drivers' mean arrivals printed after each
step, all on the stage's own M5 estimate:

.. list-table::
   :header-rows: 1

   * - after
     - leaf drivers
     - earliest, 10th, 50th, 90th percentile, latest (ps)
   * - leaf balancing and the early-register step
     - 545
     - 961.0, 971.7, 979.9, 990.5, 993.2
   * - fabric tree, partition pins, constraints, setup and hold repair
     - 545
     - unchanged
   * - closing legalization
     - 545
     - 952.8, 984.8, 998.6, 1,028.1, 1,087.8
   * - port register step
     - 552
     - 952.8, 985.3, 999.0, 1,028.5, 1,087.8

The closing legalization alone widens the leaves from 32 ps to 135 ps. It
makes the leaves in the channels far from the spine 80 to 97 ps later. The
15 largest moves were three leaf drivers at y = 194 to 222 um (91 to 97 ps)
and twelve at y = 652 to 653 um, in the channel at the far end of the die
(79 to 80 ps). That fits the cause recorded for T20, tree buffers placed
over the partitions, where no cell can stand, and moved into the channels
by the legalization; the moved buffers were not traced here. The record
of T28s, T31 and T32 found the same (the balancing measures a tree that is
not yet legal). T31 legalized the tree first and held the stage's estimate
within 33 ps, and routing then spread it again by the estimate's error,
branch by branch.

The worst path before the stage's repair shows the other half of the
top's register-to-register misses:

::

    Startpoint: u_log.pick_grant[7]_reg
    Endpoint: u_log.log_entry[401]_reg
                          978.3  978.3   clock network delay (propagated)
                          845.1 1678.4   clock network delay (propagated)
                           34.5 1687.9   clock reconvergence pessimism
                                -149.6   slack (VIOLATED)

On the same tree, ``log_entry[401]_reg`` reads 988.6 ps as its latest
clock arrival and 856.3 ps as its earliest at SS (the stage's final
database). The two clock paths part at the core clock mux's buffer, at
230 ps, so 5% OCV on the 760 ps below it costs such a path about 75 ps
beyond its nominal skew, and the reconvergence credit returns only 34.5 ps.
The top's registers stand at about 980 ps because the balancing aims at
the latest leaf, the copies in the far channels, while the partitions'
registers need only about 830 ps (pins at 451.3 ps, tree 377.6 ps). A tree
whose far copies do not set the target would be shorter and share more of
its path. The repair met this path (+9.6 ps at the stage's end, where the
stage read setup -31.2 ps, TNS -636.5 ps, and hold -66.3 ps before the
global route stage's repair); T37x's
miss at global route (-82.4 ps, key table) has the same cause. T38x was
not routed, and no change to the top's clock stage was made.

T39: the top on P29's final views, to global route
--------------------------------------------------

In the last hour ``make global-route-top`` ran at four threads on P29's
final views, with the flow of 1de6c89. Global route has no overflow, and
the stage read setup -58.1 ps (TNS -2,659.7 ps) and hold -21.0 ps (TNS
-90.9 ps) at its estimate. The partition pins reach 433.2 ps and the top's
registers 862.4 ps on average. Its paths, its clock check and its detailed
route were not read or run.
