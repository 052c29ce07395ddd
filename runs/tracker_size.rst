Tracker size
============

The first synthesis of ``ocu_part`` at ``TRACKER_ENTRIES`` = 32 gave 24,216
cells (4,040 um2). A trial at 16 entries, synthesized in the build folder
only, gave 22,574 cells (3,710 um2), so each entry costs 102.6 cells and
20.6 um2. The plan asks for about 25,000 cells per partition, and 40 entries
bring it nearest (25,088 cells measured in P5). Full rate then allows a slice
completion latency of up to 32 cycles.

.. list-table::
   :header-rows: 1

   * - entries
     - cells
     - area (um2)
     - placed WNS (ps)
   * - 16
     - 22,574
     - 3,710
     - not placed
   * - 32
     - 24,216
     - 4,040
     - -14.3 (P4)
   * - 40
     - 25,088
     - 4,220
     - -88.0 (P5)
   * - 40, after the RTL fixes
     - 25,133
     - 4,220 (rounded, 4.22E+03)
     - +17.9 (P6)

At 40 entries placement missed by 88 ps (``runs/excerpts/part_place_t40_setup.txt``)::

    u_scrub_queue.free_index_reg -> operation pick -> NOR2x1 into a BUFx3
      with fanout 20 -> SRAM address mux          sram_addr[2]_reg   -88.0 ps
    u_decision.pre_previous_match_reg -> lowest free entry over 40 entries
                                                  tracker_margin[5]  -79 ps

The tracker search grew with the entry count, and the operation pick in
front of the SRAM address mux sits on 14 levels. Both were fixed in
the RTL (commit 8e57694): the tracker keeps a registered one-hot candidate
found by an 8 x 5 lowest-free search, and the issue register loads the
highest-priority operation from readiness bits alone, so the reservation
margins leave the address mux select. Placed again (P6), the partition has
+17.9 ps of slack with 25,133 cells.

The total is 8 x 25,133 + 13,043 = 214,107 cells against the planned
217,000. The top's own 13,043 cells are fewer than the planned 17,000 because
its units need no more; no logic is added to reach a size.
