Partition placement: the replay pick
=====================================

Runs P1 to P4 placed ``ocu_part`` at 54% utilization on its 2:1 floorplan and
timed it at SS with ideal clocks.

P1 missed by 81.5 ps on 205 endpoints. The 128 worst were the replay flit
register of the miss buffer::

    replay_valid_reg -> replay_flit[*]_reg   -81 ps, 128 endpoints
    select of the oldest READY slot: about 6 levels, then a 14:1 x 128-bit
    AND-OR mux whose select drives about 1,800 loads through four buffers

The pick of the oldest READY slot and the flit mux shared one cycle. We first
registered the picked candidate (P2, -48.7 ps), which still left the age
compare in front of the mux, then selected the flit combinationally from the
registered one-hot pick (P3). A READY slot's flit cannot change until its
replay is taken, so the registered pick selects a stable flit. The next RTL
change removed the reservation lag (P4).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - P1
     - first RTL
     - -81.5
     - -6,715
     - 205
   * - P2
     - registered replay candidate
     - -48.7
     - -1,695
     - 88
   * - P3
     - flit selected by the registered one-hot pick
     - -25.8
     - -55
     - few
   * - P4
     - reservation returns at the decision edge
     - -14.3
     - -28.3
     - few

P3 and P4 meet the placement target of this pass (WNS no worse than -42 ps).
No repair_timing runs at placement, so these are the RTL's own margins.
