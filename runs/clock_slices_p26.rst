P25, P26 and T35: clock gate copies and the MBIST start gate
============================================================

The partition laid out with the RTL mends (P24) read 100.5 ps of clock skew
and an insertion of 410.2 to 510.7 ps, where release 1.0's partition (P19)
read 54.8 ps and 404.9 to 459.8 ps with the same flow. This record traces
that spread to one clock gate, mends the clock tree stage, and lays the
partition out again (P26). The top is built on P24's views to global route
only (T35), as a trial of the register file's new MBIST start gate and of
the balancing change at the top.

The MBIST start gate
--------------------

The register file counted an MBIST run as pending from the start pulse
that it sent to the rise of ``bist_done`` that it saw. The rise reaches the
register file two core edges after the engine is idle again, while a start
needs three edges to reach the engine, so a start sent in those two edges
ran, and the earlier run's rise ended the count of the new one.
``STATUS[0]`` then read 1 through the whole second run. The register file
now passes a start on only while no run of that partition is pending.

The top bench's new run ``mbist_end`` starts a run in partition 0, then
writes ``BIST_CTRL`` again so that the second transfer ends 2,805 to 2,845
core cycles after the first, one cycle a step. After each step it reads
``STATUS`` and ``BIST_STATUS`` in turn for 2,875 cycles and fails where
``STATUS[0]`` reads 1 before a ``done[0]`` of 0, or ``done[0]`` reads 1
before a ``STATUS[0]`` of 0. With the released register file:

::

    FAIL test=mbist_end            11.41 s  BENCH FAIL STATUS reads 1 while partition 0 runs MBIST, second start 2827 cycles after the first

With the mend it passes (21.1 s), and so do all 13 top runs.

The raw read registers' clock gate
----------------------------------

Per clock gate, on P24's final database, the 256 raw read registers
(``raw_word``) hang on one gate and stand from x = 9.8 to 140.1 um, along the
whole SRAM row. Their clock reaches the gate at 298.4 ps and the registers
at 456.0 to 510.7 ps (mean 481.5 ps), while the 10th, 50th and 90th
percentiles of all registers are 434.7, 449.0 and 465.7 ps. The tree
builder starts a gate's tree at the gate, so a gate whose registers span the
block drives them through wire repair buffers across the block. The
balancing only delays early leaves, so these registers set the skew and the
insertion. The partition has other gates of the same kind, though none as
wide.

The clock tree stage now copies every gate whose registers spread over more
than 40 um in x, once for every 40 um of spread. The registers are shared
out in order of x in equal counts, and each copy stands at the register
nearest the middle of its share. The partition gets 74 copies.

P25: the copies alone (trial)
-----------------------------

P25 ran P24's scan database through the clock tree and global route stages
with the copies, at six threads. Its detailed route was stopped before it
ended and was not resumed. Its clock tree stage log:

::

    clock: leaves from 324.9 to 445.2 ps, 10th to 90th percentile 359.7 to 437.3 ps
    clock: balance round 3, target 437.1 ps, 22 buffers, leaves from 374.5 to 440.7 ps, 10th to 90th percentile 411.3 to 433.0 ps

The own clock check on its global route database read 61.1 ps of skew and
388.6 to 449.7 ps. The latest leaves had come down by 60 ps, but two
branches stayed about 30 ps below the rest: ``clkbuf_4_4_0__22893_`` under
one gate and ``clkbuf_2_0_0__22897__slice1`` under a copy. A trace of the
balancing showed the first owed 57.8 ps, of which its parent took one
30.7 ps step, leaving 27.1 ps, less than one step, so it got no buffer, and
30.6 ps in the next round against a step of 31.5 ps. Counted in whole steps,
a branch can stay up to a full step early.

P26: copies and the two-thirds rule
-----------------------------------

The balancing's later rounds now give a cell one more buffer once it is
owed two thirds of a step, so no branch stays more than two thirds of a step
early and none passes the target by more than a third. The same trace:

::

    clock: balance round 1, target 437.1 ps, 131 buffers, leaves from 403.3 to 447.5 ps, 10th to 90th percentile 417.5 to 438.5 ps
    clock: balance round 3, target 437.1 ps, 14 buffers, leaves from 403.3 to 450.0 ps, 10th to 90th percentile 422.3 to 439.1 ps

On the global route database the own clock check (placement estimate of
the clock wires) read:

::

    PASS own_clock_skew_ocu_part func clk_core, 7911 registers: skew 43.4 ps, at most 60, latest u_ingress.buffer[4][10]_reg/CLK
    FAIL own_clock_insertion_ocu_part func clk_core, 7911 registers: insertion 416.7 to 460.1 ps, at most 450

The latest leaves are two branches under one gate that each got a
balancing buffer in a later round, and the buffers there take 43 ps, where
the mean is 30 ps, because the gate's first buffer drives sixteen branches
over 30 um and gives them a slow input edge. We tried taking back a buffer
whose leaves ended further past the target than they had stood short of it;
on the estimate that the balancing uses none qualified, so it changed
nothing and was not kept.

P26 was built with ``make views-final-part`` at eight threads from P24's
scan database, so its synthesis, floorplan and placement are P24's. The
detailed route took 12,870 s, with other runs on the machine, and ended
with no violation. The ECO stage's estimate reads setup +5.5 ps and hold
+4.0 ps. The views were written. The own clock check on the final
database, with the flow's extraction, passes in both modes:

::

    PASS own_clock_skew_ocu_part func clk_core, 7911 registers: skew 52.9 ps, at most 60, latest u_lookup.correct_word[2][60]_reg/CLK
    PASS own_clock_insertion_ocu_part func clk_core, 7911 registers: insertion 379.2 to 432.1 ps, at most 450

.. list-table:: Own clock check, routed
   :header-rows: 1

   * - figure
     - P19 (release 1.0)
     - P24
     - P26
   * - skew (ps)
     - 54.8
     - 100.5
     - 52.9
   * - insertion (ps)
     - 404.9 to 459.8
     - 410.2 to 510.7
     - 379.2 to 432.1

Sign-off of P26 has not been run, and its other own checks have not been
run either.

T35: the top to global route (trial)
------------------------------------

The top of this RTL was built on P24's views through global route only, at
four threads, with the partition stages held back. Synthesis gives 14,808
cells (T33: 14,794). The clock tree stage balanced the core leaves to 968.5
to 1,004.1 ps (T33: 1,015.3 to 1,045.8 ps). Global route has no overflow
and reads setup -82.5 ps (TNS -2,885.9 ps) and hold -13.0 ps at its
estimate, against T33's -106.0 ps and -16.9 ps. T35 is not kept, since the
top must be built on P26's views.

Noticed and left
----------------

The top's own clock stage copies no clock gate. Its gates along the spine
drive registers spread over up to 232 um in y (T35's scan database), the
same cause along the other axis, and the top's core clock skew (112.6 ps in
T28) stays open in ``signoff/pending``.

Not run
-------

Sign-off of P26 in both variants, its own checks except the clock check,
the pictures and IR maps, and everything at the top after T35's global
route. The top has no routed database on this RTL.
