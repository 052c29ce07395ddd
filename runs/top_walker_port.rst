Top placement: the walker response port
=======================================

Runs T1 to T3 placed ``galop_ocu`` with the placed partition views (the
partitions as hardened blocks, ``u_part0`` to ``u_part3`` mirrored above the
spine) and timed the top's own paths at SS with ideal clocks.

T1 missed by 11.5 ps on one endpoint and T2, on new partition views, by
70.0 ps on 46. Every failing path started at the ``walk_rsp_valid`` port,
whose budget is 415 ps of the 833.3 ps period::

    walk_rsp_valid -> input buffer -> 8 levels -> u_fill.walk_count[3:0]   -70 ps
                                               -> walk_stale[*]            -22.6 ps
                                               -> rsp_credit[*]            -17.7 ps

The same path moved between -11 and -70 ps from run to run with placement,
so it was fixed in the RTL. The response is now captured in a port register
at the arbiter, and the outstanding-walk count, stale flags and credits
update from that register one cycle later. ``walk_rsp_ready`` stays a
register computed from registered state, which keeps one response per cycle.
In T3 the walker paths pass, and the worst path moved to the violation log::

    u_log.report_valid[3]_reg -> round-robin pick (7 levels) -> OA22x2 driving
      18 fF across the spine -> u_log.pick_record[*]_reg          -61.2 ps

The fix is to register the one-hot grant before the 56-bit record mux.

The log grant was registered in commit 8e57694. In T4 the worst top path is
the synchronous core reset::

    core_rst_n_reg -> reset buffer tree (about 4,400 loads; BUFx2 at 213 ps
      slew) -> AND2x2 driving 27 fF -> spine_bist_done[7]_reg      -64.6 ps

The placement stage had no setup repair, so repair_design buffered the reset
tree by load alone. T6 placed the top of commit e999541 (the global placement
of run T5, with the routed partition's views) twice from the same global
placement. Without setup repair it missed by 23.9 ps on the arbiter's request
queue select (``u_fill.front_valid[1]_reg`` to ``u_fill.front_ppn[38]_reg``,
``runs/excerpts/top_place_e999541_norepair.txt``); with ``repair_timing
-setup`` after repair_design it has +11.8 ps and no failing endpoint
(``runs/excerpts/top_place_e999541_repair.txt``). The placement stage now
runs that repair at both levels.

.. list-table::
   :header-rows: 1

   * - run
     - placement stage
     - WNS (ps)
     - TNS (ps)
   * - T6a
     - repair_design only
     - -23.9
     - -563.9
   * - T6b
     - repair_design and repair_timing -setup
     - +11.8
     - 0
