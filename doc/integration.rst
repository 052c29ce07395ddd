Galop-OCU integration notes
===========================

Galop-OCU is the home-node memory-ownership checker of one memory quadrant.
It checks every coherent request bound for the quadrant's eight home-node
slices against page ownership and key-ID before the request is serialized.
The block is the top level ``galop_ocu``, a single column of eight hardened
partitions ``ocu_part`` (one per slice, ``u_part0`` to ``u_part7``) with a
spine across the middle that holds the ownership-change sequencer, the fill
arbiter to the ownership-table walker, the key-ID table, the violation log,
the AHB-Lite register port, the clock generator and the reset synchronizers.
Requests enter on the west edge and checked requests leave on the east edge,
each partition at its own row.

The kit is ASAP7. The core clock runs at 1.2 GHz (833.3 ps in the SDC), the
fabric clock at 400 MHz, asynchronous to it, and scan runs in four shift
groups staggered by 1.25 ns. The block holds 32 SRAMs (``fakeram_256x64``,
four per partition) and 214,253 synthesized cells, 295,002 after the back end
(runs P13 and T14).

**The design is not signed off.** The views that ``make handoff`` collects
come from partition run P13 and top run T14. The open items below are
theirs. The clock insertion, power and IR sections still give P13 and T13;
T14's clock, power and IR figures are in the README and in
``runs/closure_p14_t14.rst``. The pins and port budgets were taken from
an earlier pass (partition P10, top T11e) and are marked so; the flows have
not moved a pin since. The top's outline is 186.948 x 846.45 um in T13 and T14,
7.8 um taller than in T11e, with the spine grown by the kept register copies
and then held to the specification's outline. The README and
``runs/closure_p13_t13.rst`` give the P13 and T13 figures.

.. list-table:: Outlines (LEF views of P10 and T11e)
   :header-rows: 1
   :widths: 16 24 20 40

   * - Level
     - Size (um)
     - Routing layers
     - Placement
   * - ``galop_ocu``
     - 186.948 x 838.35
     - M2 to M7, power on M8 and M9
     - placed by chip integration, shown here in R0
   * - ``ocu_part``
     - 173.988 x 89.1
     - M2 to M6, power on M6
     - eight instances inside ``galop_ocu``, fixed

The partitions are placed as follows inside the top (T11e). The ones above
the spine are mirrored so that every north edge faces it, and each shift
group holds the two partitions named under Scan and test.

.. list-table:: Partition instances (T11e)
   :header-rows: 1
   :widths: 14 14 26 16

   * - Instance
     - Orientation
     - Rows (y, um)
     - Shift group
   * - ``u_part0``
     - MX (FS)
     - 747.900 to 837.000
     - 0
   * - ``u_part1``
     - MX (FS)
     - 648.012 to 737.112
     - 1
   * - ``u_part2``
     - MX (FS)
     - 548.124 to 637.224
     - 2
   * - ``u_part3``
     - MX (FS)
     - 448.236 to 537.336
     - 3
   * - spine
     -
     - 389.916 to 448.236
     - 0
   * - ``u_part4``
     - R0 (N)
     - 300.816 to 389.916
     - 0
   * - ``u_part5``
     - R0 (N)
     - 200.880 to 289.980
     - 1
   * - ``u_part6``
     - R0 (N)
     - 100.992 to 190.092
     - 2
   * - ``u_part7``
     - R0 (N)
     - 1.104 to 90.204
     - 3

Every partition starts at x = 6.48 um, behind a 5.4 um column on each side
that holds the top's port buffers.


Pins
----

We read the pins from the LEF views and place them with the pin scripts
of each level. At the top, each bit of a ``req_``, ``chk_`` or ``flush_``
bus is held to the row of the partition that it serves, ``walk_`` goes to
the east end of the spine, and every other signal to its west end. Pins are
on M4 and M6 at the top and on M4 (west and east) and M5 (north) in the
partition. No pin sits on a north or south edge of the top, nor on the south
edge of a partition.

.. list-table:: Top pins by edge (LEF of T11e, pin centres)
   :header-rows: 1
   :widths: 10 42 10 16 22

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span (y, um)
   * - west
     - ``req_valid``, ``req_flit``, ``req_credit`` of each partition
     - 8 x 130
     - M4 and M6
     - the partition's row, below
   * - west
     - ``ahb_*``, ``irq``, ``clk_core``, ``clk_fab``, ``clk_test``,
       ``rst_core_n``, ``rst_fab_n``, ``test_mode``, ``scan_en``,
       ``scan_in[31:0]``, ``scan_out[31:0]``
     - 158
     - M4 81, M6 77
     - 389.96 to 448.24
   * - east
     - ``chk_*`` and ``flush_*`` of each partition
     - 8 x 187
     - M4 and M6
     - the partition's row, below
   * - east
     - ``walk_*``
     - 116
     - M4 54, M6 62
     - 389.96 to 446.10
   * - north, south
     - none
     - 0
     -
     -

.. list-table:: Partition pin bands at the top (LEF of T11e, pin centres, y in um)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Instance
     - West (``req_``, 130 pins)
     - East (``chk_``, ``flush_``, 187 pins)
     - Layers, west and east
   * - ``u_part0``
     - 775.06 to 800.53
     - 749.20 to 813.33
     - M4 72 and 93, M6 58 and 94
   * - ``u_part1``
     - 675.22 to 700.56
     - 649.36 to 713.36
     - M4 72 and 93, M6 58 and 94
   * - ``u_part2``
     - 575.38 to 600.72
     - 549.42 to 613.52
     - M4 72 and 94, M6 58 and 93
   * - ``u_part3``
     - 475.41 to 500.75
     - 449.58 to 513.68
     - M4 72 and 93, M6 58 and 94
   * - ``u_part4``
     - 337.64 to 389.87
     - 324.59 to 388.62
     - M4 74 and 127, M6 56 and 60
   * - ``u_part5``
     - 237.71 to 289.93
     - 224.65 to 288.66
     - M4 74 and 127, M6 56 and 60
   * - ``u_part6``
     - 137.77 to 190.09
     - 124.81 to 188.75
     - M4 74 and 138, M6 56 and 49
   * - ``u_part7``
     - 37.93 to 90.16
     - 24.88 to 88.81
     - M4 74 and 137, M6 56 and 50

.. list-table:: Partition pins by edge (LEF of P10, pin centres)
   :header-rows: 1
   :widths: 10 50 10 10 20

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span (um)
   * - west
     - ``req_valid``, ``req_flit``, ``req_credit``
     - 130
     - M4
     - y 36.78 to 61.84
   * - east
     - ``chk_*``, ``flush_*``
     - 187
     - M4
     - y 23.82 to 87.76
   * - north
     - ``fill_*``, ``chg_*``, ``vio_*``, ``cfg_*``, ``bist_*``, ``clk``,
       ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[3:0]``,
       ``scan_out[3:0]``
     - 246
     - M5
     - x 1.93 to 173.20
   * - south
     - none
     - 0
     -
     -

A signal pin is a stub at the edge, 0.084 um deep and 0.024 um wide on M4 and
M5, and 0.069 um deep and 0.032 um wide on M6. The abstract LEF of each level
covers its whole outline with obstructions on every layer that it uses: M1 to
M6 for the partition, which leaves M7 free over it for the top, and M1 to M9
for the top. Chip integration reaches the block only at its edge pins and at
the M9 supply straps.


Clocks
------

.. list-table:: Clocks (constraints of both levels)
   :header-rows: 1
   :widths: 14 12 12 14 48

   * - Clock
     - Port
     - Period
     - Uncertainty, setup and hold
     - Use
   * - ``clk_core``
     - ``clk_core``
     - 833.3 ps
     - 25 and 8 ps
     - core domain in ``func``, the partitions' ``clk``
   * - ``clk_fab``
     - ``clk_fab``
     - 2,500 ps
     - 25 and 8 ps
     - register port in ``func``, asynchronous to ``clk_core``
   * - ``clk_test``
     - ``clk_test``
     - 1,250 ps
     - 25 (func) or 37.5 (test) and 8 ps
     - clock generator counter in every mode, source of the group clocks
   * - ``clk_grp0`` to ``clk_grp3``
     - none (gate outputs in ``u_clkgen``)
     - 5,000 ps
     - 150 and 8 ps
     - shift and capture, generated from ``clk_test``

The Liberty views carry the clock insertion of each level as
``min_clock_tree_path`` and ``max_clock_tree_path`` on its clock pins. They
were written in functional mode and without the 5% OCV derate, which the
chip's own timing applies.

.. list-table:: Clock insertion in the Liberty views, rising edge (ps)
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - Pin
     - Run
     - SS (0.63 V, 100 C)
     - TT (0.70 V, 25 C)
     - FF (0.77 V, 0 C)
   * - ``ocu_part`` ``clk``
     - P13
     - 333.6 to 437.9
     - 248.1 to 322.4
     - 199.7 to 258.2
   * - ``galop_ocu`` ``clk_core``
     - T13
     - 720.7 (minimum), 498.6 (maximum)
     - 529.4, 374.2
     - 420.0, 303.1
   * - ``galop_ocu`` ``clk_fab``
     - T13
     - 848.7 to 935.8
     - 622.3 to 680.1
     - 488.8 to 530.4
   * - ``galop_ocu`` ``clk_test``
     - T13
     - 118.1 to 122.9
     - 84.7 to 87.7
     - 66.1 to 68.2

In the T13 views of the top, the maximum rising ``clk_core`` insertion lies
below the minimum at every corner (the falling maximum is 1,009.4 ps at SS).
We have not found why. Until then, take the top's core clock insertion from
the own clock check on the routed database: 786.6 to 971.2 ps at SS for the
top's registers, and up to 992.5 ps for the partitions' registers, from the
port (T13).

The registers themselves see the clock as follows, at SS with the late
derate, from the project's clock check on the routed databases:

- ``clk_core``: the top's 5,187 registers at 786.6 to 971.2 ps, mean
  937.9 ps, and the partitions' registers within 30 ps of that mean except
  ``u_part7`` (901.8 ps, 36.1 ps early, T13). Inside a partition the
  registers sit 395.0 to 468.9 ps behind ``clk`` (P13).
- ``clk_fab``: 91 registers at 911.1 to 982.6 ps, mean 944.8 ps (T13).
- ``clk_test``: the six counter registers at 128.9 to 129.0 ps (T13).
- ``clk_grp0`` in capture: the top's registers at 828.7 to 1,042.9 ps, mean
  980.4 ps (T13).

The neighbours' clocks should reach their registers with these means, since
every port budget below counts from them.


Port budgets
------------

A budget is the part of the cycle that the block leaves outside it, set as
``set_input_delay`` or ``set_output_delay`` against the mean clock arrival
at the level's own registers (``at_mean_arrival``). Every minimum delay is
0 ps. The figures come from the constraints and the derivation in Galop-OCU
design plan, section Port budgets.

.. list-table:: Top port budgets, ``func`` (ps)
   :header-rows: 1
   :widths: 40 14 14 14

   * - Ports
     - Clock
     - Input
     - Output
   * - ``req_valid``, ``req_flit``, ``req_credit``
     - ``clk_core``
     - 375
     - 375
   * - ``chk_*``
     - ``clk_core``
     - 300
     - 300
   * - ``flush_*``
     - ``clk_core``
     - 335
     - 335
   * - ``walk_*``
     - ``clk_core``
     - 415
     - 415
   * - ``ahb_*``, ``irq``
     - ``clk_fab``
     - 1,250
     - 1,250
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk_core``
     - 375
     - 334
   * - ``rst_core_n``, ``rst_fab_n``
     - none
     - at most 833.3 to the synchronizers, no hold check
     -

.. list-table:: Top port budgets, ``shift`` and ``capture`` (ps)
   :header-rows: 1
   :widths: 40 24 12 12

   * - Ports
     - Clock
     - Input
     - Output
   * - ``req_``, ``chk_``, ``flush_`` of partition p
     - ``clk_grp{p mod 4}`` in shift, ``clk_grp0`` in capture
     - 2,250
     - 2,000
   * - ``scan_in``, ``scan_out`` bits 8g to 8g+7
     - ``clk_grp{g}`` in shift, ``clk_grp0`` in capture
     - 2,250
     - 2,000
   * - ``walk_*``, ``ahb_*``, ``irq``
     - ``clk_grp0``
     - 2,250
     - 2,000
   * - ``test_mode``, ``scan_en``, ``clk_core``, ``clk_fab``
     - ``clk_test``
     - 563
     -
   * - ``rst_core_n``, ``rst_fab_n``
     - none
     - at most 5,000 to the synchronizers
     -

In shift mode groups 1 to 3 clock no register of the top, so their ports
count from the ideal edge of their group clock, about 850 ps ahead of the
partitions' registers (estimate in the plan). Sign-off reads -579.9 ps of
hold there (T11e), and the flat timing check, which sees the partitions'
registers, passes these ports.

.. list-table:: Partition port budgets (ps)
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Ports
     - ``func`` in
     - ``func`` out
     - test in
     - test out
   * - ``req_*``
     - 405
     - 405
     - 2,280
     - 2,030
   * - ``chk_*``
     - 330
     - 330
     - 2,280
     - 2,030
   * - ``flush_*``
     - 365
     - 365
     - 2,280
     - 2,030
   * - north (``fill_*``, ``chg_*``, ``vio_*``, ``cfg_*``, ``bist_*``,
       ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``)
     - 450
     - 500
     - 2,650
     - 2,400

A partition's ``req_``, ``chk_`` and ``flush_`` budgets are the top's plus
30 ps for the top's port buffer and wire. In the test modes the partition's
clock is its group clock (``clk_grp``, 5,000 ps).


Resets
------

Both resets are low active, asserted asynchronously and released through a
two-flop synchronizer on the top (``u_core_reset_sync`` on group clock 0,
which is ``clk_core`` in ``func``, and ``u_fab_reset_sync`` on the fabric
clock). Every other register has a synchronous reset. What each reset does
at the ports is specified in Galop-OCU interface, section Resets, and the
table repeats the figures that integration needs.

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 30 54

   * - Reset
     - Minimum low time, both clocks running
     - Release
   * - ``rst_core_n``
     - 16 ``clk_fab`` cycles (40 ns, 48 ``clk_core`` cycles)
     - the core domain leaves reset at the second ``clk_core`` edge after
       the rise and the partitions one edge later. Request credits come back
       from the 264th ``clk_core`` edge after the rise, 8 pulses per
       partition, once the SRAM sweep has run
   * - ``rst_fab_n``
     - 16 ``clk_fab`` cycles
     - the fabric domain leaves reset at the second ``clk_fab`` edge after
       the rise, and an AHB-Lite address phase from the third edge on is
       accepted
   * - ``rst_n`` of a partition
     - 48 ``clk`` cycles, given by the top for the shortest ``rst_core_n``
     - synchronous, registered twice on entry

Each count is one edge later when the release falls in the sampling window
of the synchronizer's first flop. While the core domain is in reset the
register port answers every access with ERROR, and ``irq`` is low while the
fabric domain is in reset.

The neighbours reset their side of the core links with ``rst_core_n`` and
discard all traffic from before its release, because the block's counters
and queues restart empty.

.. list-table:: Reset duties of the neighbours (on ``rst_core_n``)
   :header-rows: 1
   :widths: 16 84

   * - Neighbour
     - Duty
   * - mesh
     - holds no ingress credits and sends nothing until it receives
       ``req_credit`` pulses
   * - slice
     - empties its 16-entry buffer, and returns no credit and sends no
       completion or ``flush_ack`` for anything from before the release
   * - walker
     - drops outstanding walks and sends no response to a request from
       before the release


Power
-----

The partition has rails on M1 and M2, M5 strap pairs every 2.7 um and M6
strap pairs every 5.4 um (P13). Its supply pins are its M6 straps, 16 VDD and
17 VSS, 0.288 um wide, running the full width from x = 1.08 to 172.908 um.
The abstract gives each strap as abutting pieces, cut every 10.8 um from the
partition's middle line (x = 86.994 um), where the top's M7 pairs land, so
that an IR analysis of the top draws the partition's current along the
strap. The metal is the same as in the GDS. The SRAMs' M4 supply bars are
joined by the M5 straps that cross them.

The top repeats the M1 to M6 grid in its own rows and lays M7 strap pairs at
a 10.8 um pitch over everything, one pair centred on the partitions' middle
line (x = 93.474 um at the top), landing on the partitions' M6 pins. M8 and
M9 are 2 um straps, a pair every 6.25 um, centred on the bump rows and
columns, with 4 x 4 via arrays at their crossings. The top's supply pins are
its M9 straps.

The bumps are an assumption of the design, stated in Galop-OCU design plan,
section Power grid and bumps, because the specification gives only the
pitch:

- a 50 um array centred on the 186.948 x 846.45 um die, 3 columns
  (x = 43.474, 93.474 and 143.474 um) and 16 rows (y = 48.225 + 50k um,
  k = 0 to 15),
- VDD and VSS alternating in a checkerboard, 24 bumps each, VDD where column
  plus row is even,
- each bump a 16 um square pad that feeds the three M9 straps of its net
  under it, at ten points 1.6 um apart along the pad's height, which are the
  sources of the IR analysis (720 points per net, written by the top's power
  script and copied into ``signoff/galop_ocu.toml``).

If the chip's bumps or their connection to M9 differ from this, the top's IR
figures no longer hold and the analysis must be run again.

.. list-table:: Power and static IR drop at SS
   :header-rows: 1
   :widths: 20 22 14 22 22

   * - Level, run
     - Workload
     - Power (mW)
     - Worst drop, VDD and VSS
     - Limit at the workload's power
   * - ``ocu_part``, P13
     - functional peak
     - 28.29
     - 0.284% and 0.433%
     - 0.6%
   * - ``ocu_part``, P13
     - shift
     - 10.22
     - 0.074% and 0.096%
     - 0.6%
   * - ``galop_ocu``, T13
     - functional peak
     - 238.4
     - 0.821% and 0.699%
     - 1.8%
   * - ``galop_ocu``, T13
     - shift
     - 88.5
     - 0.313% and 0.325%
     - 1.8%

The limit is 3% per rail at 1.25 times peak power, so 2.4% at the workload's
power, shared as 0.6% for the partition and 1.8% for the top. Every figure
meets it.


Views
-----

Each level is finished from its routed database, after its ECO stage, into
``build/<level>/final``. The finishing script writes the
database, DEF and netlist before extraction, then the SPEF and the GDS. The
views script (``flow/lib/views_final.tcl``) then runs one OpenROAD session per
corner (SS, FF, TT) for the Liberty views, and one session per mode
(``func``, ``shift``, ``capture``) for the flat SDC files. At the top, each
corner's session reads the partition's Liberty view of the same corner.

.. list-table:: Views of each level
   :header-rows: 1
   :widths: 22 78

   * - File
     - How it was written
   * - ``<level>.odb``, ``<level>.def``
     - ``write_db`` and ``write_def`` of the routed database, before
       extraction, which would drop the router's patches
   * - ``<level>.v``
     - ``write_verilog`` without filler, decap and tap cells
   * - ``<level>.spef``
     - ``extract_parasitics`` with the kit's one rule set, so every corner
       has the same parasitics. The hand-off takes the SPEF of each corner
       from the sign-off run
   * - ``<level>.gds``
     - KLayout's ``def2stream`` with the kit's cell layouts and, at the top,
       the partition's GDS. ``fakeram_256x64`` has no layout in the kit and
       stays an empty cell, so the SRAMs are black boxes in both GDS files
   * - ``<level>.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, in the SS session. The
       partition's supply pins are first cut into 10.8 um pieces
       (``flow/ocu_part/abstract.tcl``), for the top's IR analysis
   * - ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``write_timing_model`` with the final SPEF and the functional
       constraints. The partition's view has no driving cells, since the
       model would add the clock driver to every arc. Outputs driven by a tie
       cell get a constant ``function``
   * - ``<level>_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - the mode's constraints written flat by ``write_sdc``, one session per
       mode at SS

The Liberty views describe functional mode only. The test modes are given
by the SDC files, and their timing stands in the sign-off reports.


Scan and test
-------------

The block has full scan with four chains per partition, stitched inside the
partition, and 32 chains at the top. Chain 8g to 8g+7 belongs to shift group
g, on ``scan_in[8g+7:8g]`` and ``scan_out[8g+7:8g]``, and no chain crosses a
group. The top's scanned registers stand at the front of group 0's eight
chains. Galop-OCU scan chains lists each chain with its length, its first
and last register, its segments (the top's registers, then the partition
chain that follows) and whether it inverts. That document is written by
``make scan-map`` from the chain tables of the scan stage of both levels.

.. list-table:: Shift groups (scan stage of P10 and T11e)
   :header-rows: 1
   :widths: 8 22 12 16 20 22

   * - Group
     - Members
     - Chains
     - Chain length
     - Clock
     - Rises in shift at
   * - 0
     - ``u_part0``, ``u_part4``, 4,393 top registers
     - 0 to 7
     - 2,544 to 2,545
     - ``clk_grp0``
     - 0 ns
   * - 1
     - ``u_part1``, ``u_part5``
     - 8 to 15
     - 1,995 to 1,996
     - ``clk_grp1``
     - 1.25 ns
   * - 2
     - ``u_part2``, ``u_part6``
     - 16 to 23
     - 1,995 to 1,996
     - ``clk_grp2``
     - 2.5 ns
   * - 3
     - ``u_part3``, ``u_part7``
     - 24 to 31
     - 1,995 to 1,996
     - ``clk_grp3``
     - 3.75 ns

The clock generator's counter, the first stage of every synchronizer and both
reset synchronizers are kept out of the chains. Every scan flop is an
``SDFH`` with only a QN output, so a chain of odd length inverts. The shift
simulation of the project passes on all 32 chains of T11e and on the four
chains of P10.

Entering test mode
~~~~~~~~~~~~~~~~~~

The tester drives ``clk_test`` at 1.25 ns. All group clocks come from it
through four clock gates in ``u_clkgen``, which a one-hot counter of four
phases enables, and five clock muxes select them in place of ``clk_core``
and ``clk_fab`` while ``test_mode`` is high. The counter is neither scanned
nor reset by ``rst_core_n``. It is held at phase 0 while ``test_mode`` is
low, so the tester must run ``clk_test`` for at least four cycles with
``test_mode`` low before raising it. ``test_mode`` then stays high for the
whole test, because the clock muxes are plain AND-OR gates with no glitch
filter. ``clk_core`` and ``clk_fab`` reach only the deselected mux inputs in
the test modes.

We number the test clock edges from the first one that samples ``test_mode``
high (edge 1). The counter wraps to phase 0 at edges 4, 8, 12 and so on, and a
frame is the four cycles between two wraps. Each wrap samples ``scan_en``.

.. list-table:: Group clock edges in a live frame after the wrap at edge 4k
   :header-rows: 1
   :widths: 16 42 42

   * - Mode
     - ``scan_en``
     - Group clock rising edges
   * - shift
     - 1 at the wrap and through the frame
     - group g at edge 4k+1+g, so 1.25 ns apart and 5 ns per group
   * - capture
     - 0 at the wrap and through the frame
     - all four groups at edge 4k+1, in phase

A group edge reaches the group's registers about 1 ns after the test clock
edge at the port (``clk_grp0`` registers at a mean of 1,006.5 ps at SS in
capture, T11e). The frame from edge 1 to edge 4 is closed while the muxes
settle. If ``scan_en`` has kept the value it had while ``test_mode`` was
low, the frame after edge 4 is live and the first group edge is edge 5.

Changing scan_en
~~~~~~~~~~~~~~~~

All four gates close as soon as ``scan_en`` differs from the value sampled at
the last wrap. When a wrap samples a new value, the frame that follows is
closed too, so that every SE pin settles before any group is clocked again.
The tester may change ``scan_en`` in any test cycle without letting one
group shift while another captures. To keep every group's shift count equal,
the tester changes it at these points:

- Shift to capture: change ``scan_en`` to 0 in the cycle after a wrap edge W
  (the edge at which group 3 shifted). No group is clocked at edges W+1 to
  W+8, and all groups capture at edge W+9.
- Capture to shift: change ``scan_en`` to 1 in the cycle after the capture
  edge C, before the next wrap. No group is clocked at edges C+1 to C+7, and
  group 0 shifts again at edge C+8, followed by groups 1, 2 and 3.

A change later in a shift frame stops the groups that have not yet shifted
in that frame, so they shift once less than the others. A capture frame
repeats for as long as ``scan_en`` stays 0, one capture per frame. These
edge counts follow from the RTL of ``ocu_clkgen`` and were checked in a
zero-delay simulation of that module alone. The project's scan shift
simulation covers only entry into shift mode and the stagger.

``scan_en`` must reach every SE pin within the closed frame. The worst case
is a change one test cycle before a wrap, which leaves 1 + 4 + 1 test cycles
before the next group edge, 7,350 ps after the 150 ps uncertainty.

The clock generator's ``scan_en`` inputs have a buffer of their own on the
port's net. In T12 at SS, ``scan_en`` reaches ``u_clkgen.u_gate0.u_icg/ENA``
within one test cycle with 309.6 ps to spare when the tester drives it
563 ps after the test clock edge, as the constraints assume, and every one
of 70,013 SE pins settles within the closed frame (4,991.8 ps with its setup,
against 7,350 ps). In T11e this path missed by 316.9 ps.

Resets and clocks in test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset synchronizers are not in the chains, and in test mode both are
clocked by group 0. The tester therefore holds
``rst_core_n`` and ``rst_fab_n`` high from before ``test_mode`` rises until
the test ends, so that the synchronous resets of all registers stay inactive
in capture. After the test, ``test_mode`` goes low and the block needs a
core reset of the minimum length, which also sweeps the SRAMs. In test mode
the macros still see the write enables that shifting produces, so their
contents are lost.

SRAM bypass
~~~~~~~~~~~

Each SRAM wrapper ``ocu_sram`` holds a 64-bit observation register that is
clocked only in test mode. Every cycle it captures a compacted XOR of the
macro's inputs: bit i is ``wdata[i]`` XOR ``addr[i mod 8]``, with ``we``
added to bit 0 and ``ce`` to bit 1. In test mode the read data comes from
this register through a bypass mux instead of from the macro, so the logic on
both sides of each macro is controllable and observable in scan, and the
macros are black boxes for pattern generation.

Memory BIST
~~~~~~~~~~~

Each partition has an MBIST engine that runs March C- with all-zero and
all-one backgrounds over its four SRAMs at the core clock, followed by the
SRAM sweep. It runs in functional mode (``test_mode`` low), because in test
mode the read data comes from the bypass. It is started and read through the
register port:

#. After a core reset, wait until ``STATUS`` (0x004) bit 0 reads 1, which
   means that every partition has finished its sweep and no run is pending.
#. Keep request traffic away from the partitions under test.
#. Write ``BIST_CTRL`` (0x040) with bit p set for each partition p to start.
   A start is taken only while that engine is idle.
#. Read ``BIST_STATUS`` (0x044): bits [7:0] are done and bits [15:8] fail,
   one per partition. ``bist_done`` rises 2,825 core cycles (2.35 us) after
   the partition samples ``bist_start``, and the fail bit is valid with it.
   Both clear at the next start.

The register map and the access rules are in Galop-OCU interface, sections
Registers and MBIST.


Open items
----------

These misses stand in ``signoff/pending`` with their figures, and the README
lists them by size. Nothing here is signed off.

.. list-table:: Open items
   :header-rows: 1
   :widths: 26 16 58

   * - Item
     - Run
     - Figure
   * - partition slew
     - P13
     - 322.7 ps at FF against 320 ps at one ICG's test enable on a ``scan_en`` leaf
   * - top setup, ``func`` at SS
     - T14
     - -2.9 ps at 5 endpoints, the ``walk_rsp_entry`` ports into walker port registers that are clocked early
   * - top hold, ``func``
     - T14
     - -2.2 ps at SS (1 endpoint) and -6.5 ps at FF (31 endpoints), the spine's fill request copies and the request ports into the partitions
   * - top hold, ``capture``
     - T14
     - -3.2 ps at FF on the spine's fill request copies; SS and TT pass
   * - top hold, ``shift``
     - T14
     - -656.8 ps at SS on the ports of groups 1 to 3 against the ideal edge (flat timing stands in); at FF also 26 register paths down to -3.2 ps
   * - top port skew
     - T14
     - 71.0 ps in ``func`` at SS (4 of 123 port registers), 42.6 ps at FF; the partition passes (21.6 ps)
   * - clock skew and insertion (own check)
     - P13, T14
     - partition skew 74.0 ps, insertion up to 468.9 ps against 450 ps; top skew 116.4 ps, insertion up to 964.7 ps; ``u_part2``'s registers 38.0 ps after the top's mean
   * - hold buffer area (own check)
     - T14
     - 24.61% of the top's cell area against 8%

The top's outline, its static IR in both workloads, its slew and the
comparison with the RTL pass in T14, and the partition's IR and setup pass
in P13. These figures come from the runs recorded in
``runs/closure_p13_t13.rst`` and ``runs/closure_p14_t14.rst``.


Hand-off contents
-----------------

``make handoff`` collects, for each level, from the build that sign-off
judged:

- the OpenROAD database (``.odb``),
- the GDS,
- the abstract LEF,
- the Liberty views at SS, TT and FF,
- the netlist,
- the SPEF of each corner,
- the SDC of each mode (``func``, ``shift``, ``capture``),
- the timing and IR summaries of the sign-off runs,
- the manifest.

The manifest, ``manifest.tsv``, is a tab-separated table with one header
row and one row per file, sorted by path:

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``file``
     - path inside the hand-off folder
   * - ``bytes``, ``sha256``
     - size and checksum
   * - ``source``
     - the build file it was copied from, or the script that wrote it
   * - ``run``
     - the sign-off run folder or folders it comes from
   * - ``verdict``
     - each run's verdict line, in the same order
   * - ``commit``
     - the checkout's commit when the hand-off was built
   * - ``tree``
     - ``clean``, or ``modified`` when the checkout had changes

The columns keep their names and order, and new ones are added only at the
end. The target fails on a missing or empty file, a missing sign-off report,
or a file that differs from the one that sign-off hashed. The SPEF of the
three corners are one extraction, since the kit has one set of rules.
