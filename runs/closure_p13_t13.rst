P13 and T13: power grid, test-mode clocks and the outline
=========================================================

P13 and T13 were built in the working checkout, with ``build/`` linked to
the cache folder that held P11 and T12, at eight threads for every stage
up to the views (six for the partition's ECO, final and views stages, which
do not depend on the count). Each stage ran again because the content of
its inputs had changed, as ``make`` decides by the stage stamps. The sign-off
runs are those of ``make signoff``, started target by target
(``signoff-part``, ``signoff-top``, ``own-checks``, ``ir-maps``,
``pictures``) so that the partition's sign-off could run beside the top's
flow. A trial of the top's new clock and power scripts on P11's views
(T13t, six threads, a separate build folder) ran ahead of T13 and was judged
at global routing.

Partition (P13)
---------------

IR. In P11 the drop sat in the via stacks from the M2 rails to the M5
straps, single cuts on 18 nm rails, each feeding 5.4 um of rail on either
side. The M5 pairs now stand every 2.7 um, half the M6 pitch. M5 carried
12% of the partition's routing demand, and the router finished with no
violation. Sign-off::

    pass drop/VDD 0.28365 % (at most 0.6), 1.79 mV at clkbuf_3_4_0__22746_ (1.674, 61.83)
    pass drop/VSS 0.43286 % (at most 0.6), 2.73 mV at wire12400 (106.11, 42.66)

ECO. The route ended with setup -1.9 ps at
``u_decision.pre_slot_match[11]_reg`` (2 endpoints) and a slew of 324.3 ps
at FF at ``_39687_/SE``, an ICG's test enable at the end of a scan_en leaf,
against 320 ps. The partition now has an ECO stage, as the top had: it
extracts the routed database and swaps cells between RVT and LVT, which
share their layout apart from the VT layer, so no wire changes. Every RVT
cell on a path within 5 ps of a setup miss (43 cells) and the drivers of
pins within 5% of the slew limit (2 cells) went to LVT. Setup came to
+5.7 ps. The slew at the test enable fell only to 322.7 ps, because the
wire, not the driver, sets it, so it stays in ``signoff/pending``.

The supply pins of the partition's abstract are now written as 10.8 um
pieces (see the top's IR below). The layout is unchanged.

.. list-table:: Partition, sign-off at SS unless marked
   :header-rows: 1

   * - figure
     - P11
     - P13
   * - setup (func)
     - -2.9 ps, 3 endpoints
     - +5.7 ps
   * - hold (every mode, SS and FF)
     - +9.1 ps (FF)
     - +5.9 ps (FF)
   * - port skew, limit 41.7 ps
     - 19.7 ps
     - 21.6 ps
   * - clock skew (sign-off)
     - 48.0 ps
     - 67.0 ps
   * - IR, functional, limit 0.6%
     - VDD 0.806%, VSS 0.58%
     - VDD 0.284%, VSS 0.433%
   * - slew, limit 320 ps
     - passes
     - 322.7 ps at FF at one pin
   * - power, functional
     - 28.24 mW
     - 28.29 mW
   * - sign-off
     - OPEN, 25 pass (open: ir, slack)
     - OPEN, 27 pass (open: electrical)

Top (T13)
---------

Outline. The floorplan now holds the spine to the largest band that the
specification's outline leaves, 66.42 um where its cells asked for
66.96 um (22.8% utilization)::

    spine held to 66.42 um by the outline bound, where its cells asked for 66.96 um
    top cells 2798.5 um2, partition 173.988 x 89.100 um, spine 66.42 um at 22.8%, core 184.788 x 844.290 um

The die is 186.948 x 846.45 um, 158,243 um2 against 158,300. Every bump
moved 0.27 um down with it, so the feed points in ``signoff/galop_ocu.toml``
were copied again from the floorplan (``own_power_sources`` compares them).

IR. In T12 the worst nodes were the partitions' supply nodes. The solver
draws a hardened block's current from the middle of each of its pin shapes,
and the voltage file of T12 shows each partition's node on its middle line,
with 2.9 mA in each M6 pin over the 3 um from the nearest VDD strap::

    M6,90.4720,84.0810,M6,93.4740,84.0810,2.890e-03

Two changes followed. The top's M7 pairs are centred on the partitions'
middle line, one rail on either side; on P11's views and T12's instance
powers the worst node fell from 3.04% to 2.19% (VDD, ``u_part7``) and
1.85% (VSS, ``u_part0``), the end partitions, whose own bump row has no bump
of that net on the middle line. The partition's abstract then gives each
M6 supply pin as 10.8 um pieces under the top's pairs, as the partition
draws its current along the whole strap; the same trial read 0.51% and
0.44%.

Test-mode clocks. The four group gates and five muxes are placed together
in the middle of the spine before the tree is built, and fixed there; in
the first trial the later repair moved mux 4 back to the fabric registers,
88 um away. In capture mode the mux outputs of T13t came within 8 ps of
each other (224.1 to 232.3 ps on placement estimates), where gate 0's 288 ps
slew had put group 0 200 ps behind in T12. The fabric tree is now matched to
the 81 core registers that exchange data with it (the register bridge,
961.8 to 974.5 ps) rather than to the whole core tree::

    clock: 81 core registers exchange data with fabric registers, at 961.8 to 974.5 ps, 968.8 ps on average
    clock: fabric registers 750.7 ps below mux 4, their core neighbours 783.7 ps below mux 0

The delay chain left the fabric registers 33 ps short of their neighbours;
why it stopped there was not analysed.

RTL comparison. The log's registered grant (``u_log.pick_grant``) equals
the spine's credit register, and synthesis kept one register under the
credit's name, which left the log's entries without a partner. Both are
now kept registers (8 flops more).

Slew. Repair before global routing keeps 40% of the slew limit in hand,
where 20% let six single loads behind BUFx2 repair buffers reach 343 ps.

Sign-off. The first whole run of T13 ended FAIL only on the pending rows
that no longer had a miss under them (outline, IR, slew, RTL comparison and
output hold in capture); with those rows removed, the run was repeated on
the same build and ended OPEN, and its folder took the first run's place
under ``build/signoff/galop_ocu-func``, from which the hand-off is built. The functional IR::

    pass drop/VDD 0.82111 % (at most 1.8), 5.17 mV at delaybuf_9_clk_core (64.908, 299.97)
    pass drop/VSS 0.69937 % (at most 1.8), 4.41 mV at hold18233 (4.482, 37.8)

The worst nodes are now the top's own cells; the partitions' supply nodes
read at most 3.25 mV (``u_part0``, VDD) and 2.77 mV (``u_part7``, VSS).
Capture hold between partitions and spine passes; what remains in capture
and, at the same places, in shift are paths between core and fabric
registers of group 0::

    -0.081962 ns, u_regs.access_write_reg/QN to bridge_wdata[25]_reg/SI
    -0.041942 ns, request_toggle_reg/QN to u_regs.u_request_sync.sync_stage1_reg/D

In the functional mode these clocks are asynchronous, so the flow's hold
repair never sees these paths, and the fabric tree's match to its core
neighbours is the only thing that keeps them. A repair in the test modes'
constraints is the next fix.

The setup miss moved to the walker port: ``walk_rsp_ready_reg`` sits on a
leaf 110 ps before the mean arrival that the 415 ps budget counts from, and
five hold buffers on the input path take the rest. The port skew (108.1 ps
at ``u_fill.port_entry[40]_reg``, also a walker port register) has the same
cause.

.. list-table:: Top, sign-off at SS unless marked
   :header-rows: 1

   * - figure
     - T12
     - T13
   * - setup (func)
     - -17.9 ps, 13 endpoints, inside the spine
     - -8.6 ps, 12 endpoints, at the walker port
   * - hold (func, SS and FF)
     - -24.4 and -39.2 ps
     - -16.5 and -14.2 ps
   * - hold (capture)
     - -152.0 ps, partitions into the spine
     - -82.0 ps, core and fabric registers of group 0
   * - output hold (capture)
     - -55.0 ps
     - passes
   * - hold (shift, ports of groups 1 to 3)
     - -689.3 ps
     - -647.1 ps
   * - hold (shift, registers)
     - -81.7 ps, 55 paths
     - -82.0 ps, 8 paths (109 at FF)
   * - slew misses
     - 6, up to 343.0 ps
     - none
   * - port skew (func)
     - 181.6 ps
     - 108.1 ps
   * - IR, functional (VDD, VSS)
     - 3.04%, 2.90% at 238.3 mW
     - 0.821%, 0.699% at 238.4 mW
   * - IR, shift (VDD, VSS)
     - 1.10%, 1.04%
     - 0.313%, 0.325%
   * - hold buffers (own check)
     - 9,476 (19.25%)
     - 8,391 (16.09%)
   * - clock skew, insertion (own check)
     - 253.6 ps, 770.2 to 1,023.8 ps
     - 184.5 ps, 786.6 to 971.2 ps
   * - RTL comparison
     - 490 registers unproved, 15 unpaired
     - passes
   * - outline
     - 158,340 um2
     - 158,242 um2
   * - sign-off
     - FAIL on the outline goal, 21 pass
     - OPEN, 26 pass (open: slack, clocks, levels)

Own checks. ``make own-checks`` passes with every miss listed in
``signoff/pending``. The top's hold buffers fell from 9,476 (19.25%) to
8,391 (16.09%). The flat check reads setup -26.1 ps in func at SS, from the
``req_valid[7]`` port into a clock gate inside ``u_part7``, whose registers
see the clock 36.1 ps before the top's mean, and the same hold misses as
sign-off; the shift ports of groups 1 to 3 pass flat with 36 ps.

What failed
-----------

- The first trial put the clock generator's gates and muxes beside gates 1
  to 3, at x = 69 um on the spine's south edge, and the tree's latest leaf
  moved from 959 to 1,016 ps. Mux 0, the next anchor tried, sat at the west
  edge in that placement. The cells now go to the middle of the spine. There
  the later repair moved mux 4 back to the fabric registers, 88 um away,
  with the same 288 ps slew on gate 0, so the cells are now fixed once
  placed.
- The fabric tree's target was first computed with ``all_fanout``, which
  OpenROAD's timer does not have, and then stopped on ports among the start
  points, which have no instance.
- The partition ECO's first version swapped cells between its timing
  queries and crashed in ``find_timing_paths``; it now reads all paths
  before it swaps. Its slew swap left the test enable at 322.7 ps, because
  the wire sets that slew.
- The first run of ``make own-checks`` on T13 failed on
  ``own_clock_alignment``, which had no pending row; the row was added and
  the target run again.

Noticed and left alone
----------------------

- The top's views put the maximum rising ``clk_core`` insertion below the
  minimum at every corner (498.6 against 720.7 ps at SS); not investigated.
- The partition's own clock skew rose from 53.3 to 74.0 ps with the new
  grid, while sign-off's port skew still passes (21.6 ps); not analysed.
- The top's hold buffers, broken down on T12 by where each chain ends:
  1,263 chains end at partition inputs, 1,188 at register D pins, 1,147 at
  scan inputs, and about 2,400 at other gates; 682 of the cells named as
  hold buffers are BUFx12f. Not broken down for T13.
- The top's sign-off DRC reads 323 of the die's 1,615 windows, a sample.
