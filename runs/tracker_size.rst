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

At 40 entries placement missed by 88 ps (``runs/excerpts/part_place_t40_setup.txt``)::

    u_scrub_queue.free_index_reg -> operation pick -> NOR2x1 into a BUFx3
      with fanout 20 -> SRAM address mux          sram_addr[2]_reg   -88.0 ps
    u_decision.pre_previous_match_reg -> lowest free entry over 40 entries
                                                  tracker_margin[5]  -79 ps

The tracker search grew with the entry count, and the operation pick in
front of the SRAM address mux sits on 14 levels. Both are RTL fixes (a
two-level find-first and a registered operation pick); the figures after
them are in the run table once the partition is placed again.

The total is 8 x 25,088 + 13,218 = 213,922 cells against the planned
217,000. The top's own 13,218 cells are fewer than the planned 17,000 because
its units need no more; no logic is added to reach a size.
