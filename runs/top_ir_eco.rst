Top grid, clock alignment and the ECO stage
===========================================

Runs T11 and T11e rebuilt ``galop_ocu`` from its floorplan on the views of
partition run P10, after sign-off of T10 had left the top's static IR at
35.77% on VSS and its input ports into the partitions at -116.5 ps.

VSS drop in the spine
---------------------

The T10 map put 225 mV of VSS drop on one cell row, the top row of the spine
(y = 447.66 um, just under ``u_part3``), with 40 to 100 mV on a row beside
each partition in the channels. Counting the M2 to M5 vias per rail showed
the cause. The core grid was cut around each partition with the same
0.54 um halo as the rows, so its M5 straps stopped 36 nm short of the outer
rail of each row beside a partition, and pdngen dropped the via stack there.
That rail (VSS on the spine's top row) was fed only from the side columns,
90 um away at each end::

    rails without an M2 via between x = 10 and 175 um, outside the partitions
    T10 floorplan   VDD 15, VSS 21 (447.66, 290.52, 547.56, 647.46, 747.36 among them)
    T11 floorplan   VDD 15, VSS 16 (all in rows that the halo blocks)

The partition grid in ``flow/galop_ocu/power.tcl`` now has no halo, so the
top's straps run up to the partition edges. No M5 strap touches a partition
pin (checked on the T11 floorplan against the partitions' 1,968 M5 pin
shapes).

The T11 sign-off then read VSS 12.38% and VDD 6.12%. Its current file showed
the rest of the VSS drop in M9: one VSS bump's 23 mA ran along 9 um of M9
from the bump's single feed point to the M8 strap that took it, while each
VDD bump stood on an M8 VDD strap. A bump contacts its strap over the whole
pad, so each pad (taken as 16 um, since the specification gives only the
pitch) now feeds its strap at ten points along its height.

.. list-table:: Static IR drop at SS, functional peak window and shift
   :header-rows: 1

   * - run
     - feed points
     - VDD func
     - VSS func
     - VDD shift
     - VSS shift
   * - T10
     - one a bump
     - 6.11%
     - 35.77%
     - 2.23%
     - 12.99%
   * - T11
     - one a bump
     - 6.12%
     - 12.38%
     - n/a
     - n/a
   * - T11e
     - ten a pad
     - 5.76%
     - 4.67%
     - 2.10%
     - 1.70%

The worst node of both rails is now a partition's supply pin, where the
partition's 27 mW enters the top's M7 straps, at 36.3 mV (VDD, ``u_part7``)
against the top's 11.3 mV. The top's own cells read 15.7 mV (VDD) and
14.5 mV (VSS) at most, in the channels next to those pins. The next step is
the M7 grid over the partitions.

Clock tree
----------

Besides the grid, T11 changed the top's clock script and constraints:

- Long leaf wires of the register tree are repeated every 40 um. Leaves of
  the gated branches had reached registers in the channels 220 um away, and
  T10 had 124 clock pins over the 60 ps slew limit at TT. T11 has none.
- ``test_mode`` is free in the flow's constraints, so that repair sees the
  slew of its net to the clock muxes' selects (801 ps in T10, passing in
  T11).
- The fabric tree is delayed at its root to the core registers' mean, 28
  buffers, because both trees carry group 0's clock in the test modes.
- The partition pins are aligned with M7 wire estimates, where the chains
  run.

T11's routed database still had the far partitions early, because the
placement estimate reads the repeater chains slow::

    partition pin, routed, SS (ps)   u_part0 451  u_part1 399  u_part2 436  u_part3 463
                                     u_part4 492  u_part5 412  u_part6 398  u_part7 372
    due (top mean 827.9 less the partition's 359.4)   468.6

T11e adds an ECO stage on the routed database (``flow/galop_ocu/eco.tcl``).
It extracts the layout, measures each pin, and swaps the LVT buffers of an
early pin's own chain to RVT, nearest the pin first, until the pin is due.
The two flavours share their layout except the VT layer, so no wire moves.
30 buffers changed, and the pins came to 419 to 492 ps. A first attempt
inserted BUFx4 cells and routed them incrementally. The detailed router then
reported 449,554 violations halfway through its first pass, and the attempt
was dropped. A second lost the router's patches, because the database was
written after extraction; sign-off's routing check failed on 18,476 M2
minimum-area markers and LVS on 8 missing shapes. The stage now picks the
cells in one session and changes them in a fresh one.

.. list-table:: Sign-off of the top, SS, ``func`` unless named
   :header-rows: 1

   * - check
     - T10
     - T11
     - T11e
   * - setup
     - -116.5 ps, 803 endpoints, TNS -23.35 ns
     - -60.8 ps, 189 endpoints, TNS -1.73 ns
     - -17.6 ps, 12 endpoints, TNS -0.05 ns
   * - hold
     - -35.4 ps
     - -38.3 ps
     - -38.3 ps
   * - hold, shift
     - -558.9 ps
     - -572.6 ps
     - -579.9 ps
   * - hold, capture
     - -558.9 ps
     - -177.5 ps
     - -177.5 ps
   * - slew
     - 25 pins, 801 ps
     - 6 pins, 450 ps
     - 6 pins, 450 ps
   * - clock slew at TT
     - 124 pins over 60 ps
     - pass
     - pass
   * - DRC (320 windows)
     - not finished
     - pass
     - pass
   * - verdict
     - run in parts
     - FAIL (stale pending rows)
     - OPEN, 23 checks pass

Capture ports now count from group 0's registers, since the group clocks are
in phase there; groups 1 to 3 have no register on the top. Their capture hold
went from -558.9 ps to +254 ps. In shift mode such a port still counts from
the ideal edge, and flat timing, which sees the partitions' registers, passes
it. The remaining capture and shift hold at group 0 is at the register
bridge's synchronizers. In the test modes the fabric side runs 275 ps behind
the core side, because the fabric tree was aligned on the fabric clock's
functional path, and the path from group 0's gate to the fabric mux is
longer.

Left for the next runs
----------------------

- Synthesis merges the eight per-partition copies of the change page, the
  fill response and the key writes into one register each, which then drives
  all eight partitions. The worst setup path (``north_chg_ppn[1]`` to
  ``u_part7``), the 6 slew misses and most of the RTL comparison's unpaired
  registers come from it.
- The top's hold buffers (23.05% of its area) pad inputs into the partitions
  that the global route stage's repair timed with the platform's average
  clock wire, which put the far partition pins up to 180 ps late.
- The leaf balancing leaves a late tail above its 90th percentile: top skew
  312.8 ps.
- The fabric tree's alignment in the test modes, and ``scan_en`` into the
  clock generator (316.9 ps late).

T11e's sign-off is in ``excerpts/top_signoff_t11e_func.txt`` and
``excerpts/top_signoff_t11e_shift.txt``, and the IR maps of both levels and
workloads in ``pictures/`` (``make ir-maps``).
