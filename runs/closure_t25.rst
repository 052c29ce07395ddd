T25 and P21: the top on the request valid branch, and hold by clock cells
=========================================================================

T25 is ``make -j2 views-final-top signoff-part FLOW_THREADS=8
SIGNOFF_JOBS=6`` in a fresh clone of 36d2e63. Its ``build/`` link pointed
at a new cache folder seeded with the stages of trial P21 (the partition
with the request valid branch of 2acfeca, built from P19's clock tree
database) and the top's synthesis stage. Every partition stage reported
"inputs unchanged", so the partition of this build is P21, and the top was
rebuilt from its floorplan on the new partition views. The clone was
pulled to c063009 while the top's detailed route ran, so that its ECO stage
ran with the clock cell step below. No stage before the ECO reads the file
that changed.

P21 had its whole sign-off here for the first time: SIGNOFF PASS in the
functional variant (28 checks) and the shift variant (28), and ``signoff
run --release`` passed with 29. Setup is +5.5 ps and hold +9.2 ps. Its own
clock checks read skew 55.2 ps (passes) and insertion 405.1 to 460.3 ps
against 450 ps (open, as in P19); hold buffers 4.91%.

.. list-table:: Stage times of the top (eight threads)
   :header-rows: 1

   * - stage
     - T24
     - T25
   * - clock tree
     - 359 s
     - 524 s
   * - global route
     - 233 s
     - 352 s
   * - detailed route
     - 5,794 s
     - 4,865 s
   * - ECO, final, views
     - 305 s
     - 273 s

Hold by clock cells (c063009)
-----------------------------

T24's last hold misses were paths with no LVT cell left on them: a hold
buffer and an inverter between two leaves into the fill arbiter's
response copy (-2.4 and -1.2 ps at FF), and ``scan_in[4]`` through two RVT
wire repeaters into a chain head (-1.5 ps at SS). The ECO's VT swaps could
only slow data cells. The new step works on the clocks of such a path: the
launch register to RVT, the capture register's clock cells (in practice its
leaf clock gate) from RVT to LVT, and the launch register's clock cells
from LVT to RVT, nearest the register first. Every path to or from the
registers behind the cell is read before and after each swap, and the swap
is undone when any of them enters its window or gets worse there. On T24's
routed database, in the ECO's own session, the step took the three paths
to +0.6, +1.8 and +21.0 ps with three clock gates to LVT. That session
read the register paths as sign-off did on T24 (-2.4 ps both) and the port
path 11.9 ps better, so its figure there is not sign-off's.

T25's top
---------

In T25 the step swapped three cells. The build reads worse than T24 before
the ECO, and the ECO could not recover it. Sign-off's slack, clocks and
electrical checks (``--only``, on T25's hand-off views) gave:

.. list-table:: Sign-off on the top, T24 against T25
   :header-rows: 1

   * - check
     - T24
     - T25
   * - setup, func SS
     - +10.4 ps
     - -15.3 ps (7 endpoints), ``change_ppn[15]_reg`` to ``u_fill.walk_stale[13]_reg``
   * - hold, func SS
     - -1.5 ps (1)
     - -18.0 ps (2), ``walk_rsp_valid`` to ``walk_rsp_ready_reg``
   * - hold, func TT
     - +10.2 ps
     - -21.6 ps (3), same path
   * - hold, func FF
     - -2.4 ps (4)
     - -28.2 ps (21), same path, then -4.3 to -3.1 ps into the log and the walker port registers
   * - hold, capture FF
     - -2.4 ps (2)
     - -20.4 ps (1), same path
   * - hold, shift SS
     - -641.5 ps (852 ports)
     - -676.2 ps (854)
   * - clocks (port skew and the rest)
     - passes
     - passes
   * - electrical
     - passes
     - passes

The cause shows before routing. The top's tree, balanced on the new
partition views, put its latest leaf at 988.3 ps against T24's 964.6 ps
and the registers' mean at 912.0 ps against 887.5 ps, and the global route
stage then read the walker response ready register at -60.9 ps of hold
(T24: -19.4 ps) with no room in setup for delay cells:

::

    hold: walk_rsp_ready_reg/D at -60.9 ps
    hold: u_fill.port_entry[48]_reg/D at -16.1 ps
    hold: walk_req_valid_reg/D at -14.5 ps
    hold: 67 delay cells at inputs, 8 inputs still missing hold

In that session, with SS and FF loaded, the ports' reference register was
``spine_fill_req_ppn[203]_reg``, at 995.2 ps at SS and 506.9 ps at FF,
while the walker register stood at 902.7 ps and 602.3 ps. The setup miss
is a register path with 200 ps between its clocks (launch at 1,005.2 ps,
capture at 805.5 ps in the ECO's session).

T25 is not taken as the build of record. The README's figures, the
hand-off and ``signoff/pending`` stay on P19 and T24. Whether the
partition views of 2acfeca or the top's balancing moved the walker
registers was not separated: a top rebuilt on P19's views with c063009
would do that, and was not run. The top's whole sign-off, its own checks,
pictures and IR maps were not run on T25.
