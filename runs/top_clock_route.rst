Top clock tree and global route
===============================

Runs T7 to T9 took ``galop_ocu`` from the scan database of its placement
(setup repair in the placement stage, commit e999541's flow) through the clock
tree and global routing, with the partition views of run P7. They replace the
single builder tree of run T5, whose top registers sat between 1,040 and
1,510 ps behind partition pins at about 870 ps.

Clock tree
----------

The tree builder sees the partition clock pins as macros with the view's
414 ps insertion delay and balances the top's registers against them on one
macro tree. It also put 45 delay buffers ahead of the clock inputs of group
muxes 1 to 3, whose only loads are partitions. We changed the structure in
``flow/galop_ocu/clock.tcl``:

- The eight partition pins come off the net while the tree is built, so the
  builder sees only the top's registers and clock gates.
- The builder's delay buffers ahead of the group muxes are removed, so every
  mux output starts at about 165 ps.
- Each mux output gets a BUFx16f, and each partition pin a repeater chain of
  its own, one BUFx16f on the spine below the pin and one in each channel
  that the wire crosses on M7.
- The register tree is delayed at its roots until its mean arrival equals the
  latest partition pin plus the partition's mean tree delay, and the pins are
  then delayed to the latest one.

T7a aligned the registers with the pins plus the view's longest clock path
(433 ps). The report showed partition outputs into the spine registers failing
hold by 50 ps, because the partition's mean register sits 341 ps behind its
pin (the midpoint of the view's shortest and longest clock paths, 250 and
433 ps), and sign-off measures port budgets from the mean. T7b aligned to
341 ps and read the port budget's reference register only once the tree was
finished. Its hold buffers went mostly to partition outputs captured in the
spine::

    D  spine_vio_record[*]_reg      1,493 hold buffers
    D  spine_fill_req_ppn[*]_reg    1,359
    SI u_keys.table_entry[*]_reg      312
    SI spine_vio_record[*]_reg        232

The builder's own spread was the rest. Its core-clock registers ranged from
591 to 816 ps, gated branches about 30 ps ahead of free ones and the
channels' registers apart from the spine's. T7c delays each clock gate, then
each early leaf buffer, toward the 90th percentile of the leaf means (53 of
54 gates and 147 of 439 leaves in the first round).

.. list-table:: After the clock tree stage's repair, SS, ``func``
   :header-rows: 1

   * - run
     - alignment
     - setup WNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
     - hold buffers
   * - T5
     - builder only
     - -378.9
     - -132.9
     - -4,793
     - 10,298
   * - T7a
     - pins + 433 ps
     - -61.7
     - -54.4
     - -1,831
     - 11,246
   * - T7b
     - pins + 341 ps
     - -42.3
     - -54.4
     - -13,505
     - 7,505
   * - T7c
     - T7b and leaf balancing
     - -46.7
     - -29.7
     - -254
     - 7,317

The worst setup paths left are clock-gating checks on the top's gates, whose
clock arrives about 200 ps ahead of the registers that launch their enables
(u_fill.front_valid[1]_reg to _20114_/ENA, -244.9 ps before repair).

Global route
------------

FastRoute did not converge on T7c. Its final report put the overflow on the
vertical layers that the partitions block, and left M7 almost empty::

    M3   915,660   441,811   48.25%   0 / 8 / 258,925
    M5   735,973    95,671   13.00%   0 / 5 /  42,455
    M7   514,061     1,879    0.37%   0 / 2 /     771

Every one of its 10,000 reported gcells over a partition had a vertical
capacity of 0, so the nets that cross the partitions were assigned to M3 and
M5 instead of M7. The CUGR router (``global_route -use_cugr``) routed the
same database in 12 s with a total overflow of 265 and put the crossings on
M7, but 4,036 nets kept some overflow and took detours. One of them,
``u_log.report_record[43]``, came out at 121 fF, and the estimated setup fell
to -1,364.7 ps.

Lower layer adjustments showed where the shortage is:

.. list-table:: CUGR on T7c
   :header-rows: 1

   * - adjustments M2 / M3 / M4-M7
     - nets with overflow
     - total overflow
     - setup WNS (ps)
   * - 0.5 / 0.3 / 0.2
     - 4,036
     - 265
     - -1,364.7
   * - 0.3 / 0.1 / 0.05
     - 1,583
     - 63
     - -420.3
   * - 0 / 0 / 0
     - 1,541
     - 55
     - -289.3

The shortage is the spine itself. About 2,000 partition nets run along it
to the fill arbiter, the log and the key table, and at 30 um it holds about
1,200 horizontal tracks after adjustment. T9 sizes the spine for its wires,
at a quarter of its rows (58.3 um), with the lower adjustments.

T10, the top on the routed partition
------------------------------------

T10 is the committed flow from synthesis on, with the views of P10 (13,035
own cells, 58.32 um spine, 186.95 x 838.35 um die). The placement met setup
at +0.6 ps. The clock stage removed 45 delay buffers ahead of the group
muxes, delayed 27 of 54 clock gates and 194 of 441 leaf buffers, and set
the top's registers at 856.2 ps on average against partition pins at
509.5 ps and a partition mean tree delay of 359.4 ps. After its repair setup
read -3.9 ps and hold -64.1 ps at FF, with only 693 hold buffers (4,801 on the
P7 views). The hold repair stopped short on scan links between top registers
in the log (``u_log.report_record[25]`` to ``[447]``), whose clocks differ by
150 ps at FF, although the leaves were balanced at SS.

The global route stage repaired on placement estimates (3,734 hold buffers)
and CUGR then routed with no overflow. On the routed estimate, setup read
-138.0 ps (TNS -56,381 ps) and hold -29.9 ps. The failing endpoints are the
top's input ports into the partitions (``req_flit``, ``chk_credit``,
``chk_cpl_*``), each behind up to ten hold buffers. Such a path needs its
data late enough for the partition view's hold (144 to 221 ps behind the pin
for ``chk_credit``), while the 5% OCV on about 850 ps of clock path that the
top's reference register and the partition do not share costs about 85 ps
on each check.

Detailed routing took 55 minutes at 8 threads and ended with no violations
(5,828 after the first pass). The finishing stage renamed 463 nets that
shared a name with a clock buffer, which had stopped sign-off's netlist
reader. Sign-off then ran in five parts with ``--only`` and their own
output folders, so that they could run side by side:

.. list-table:: Sign-off of T10
   :header-rows: 1

   * - check
     - result
   * - design, bench, size, placement, macros, grid, routing, corners,
       parasitics, sdc, constrained, exceptions, lvs (traced), gatesim,
       structure and crossings (with the entries added in this pass)
     - pass
   * - slack
     - setup -116.5 ps in func at SS (803 endpoints, TNS -23.35 ns), hold
       -35.4 ps in func and -558.9 ps in shift and capture, at input ports
       into the partitions
   * - electrical
     - 25 pins over the 320 ps slew limit, worst 801.4 ps at the group
       muxes' select pins
   * - power and ir
     - 230.0 mW functional and 86.4 mW in shift for the block; drop 6.11%
       (VDD) and 35.77% (VSS) functional, 2.23% and 12.99% in shift,
       against 1.8%, the VSS worst point in the spine
   * - equiv, rtl
     - 8 stitched scan inputs of ``u_part0`` and ``u_part4`` differ from
       the synthesized netlist; 490 register next states differ from the RTL
   * - drc
     - still running when the pass landed

The VSS drop in the spine is the largest miss of this pass. The spine grew
from 29.7 to 58.3 um in T9, and the drop points at a VSS grid that is badly
joined across it. It is not analysed yet.

Flat timing (``make own-flat``, both levels' final netlists and SPEF) agrees
in kind. Setup passes in shift and capture and at FF, and fails in func at
SS by 265.9 ps, on paths from ``scan_in`` into partition SI pins that the
top's functional constraints cut at the partition pin but the flat netlist
still times. Hold fails in every mode, by 36.3 ps in func and by 526.2 and
544.2 ps in shift and capture at SS.
