T28s, T31 and T32: the top's register tree against its routing
==============================================================

The top's own clock check read its core-clock registers over 112.6 ps at SS
in T28 (831.2 to 943.8 ps, against 60 ps). Each trial below ran in a fresh
clone with ``build/`` linked to a copy of the build of record's cache
folder (P22 and T29, which repeat P19 and T28), so the partition is P19 and
every stage before the first changed one reported "inputs unchanged".
Sign-off on each trial is ``signoff run signoff/galop_ocu.toml --only
slack,clocks,electrical`` with its own ``--out``, and the own clock,
target and flat checks ran on the same files (flat timing in func and
capture at SS and FF, not in shift).

Where the spread comes from
---------------------------

On T28's final database with its extraction, 3,858 of the 5,187 registers
stand in the spine, and the spine alone spans the whole 112.6 ps. The
earliest 85 registers (831 to 850 ps) sit on seven leaf drivers of the log's
report registers, the heads of scan chains 0 to 3. The same registers read
869.8 ps on the clock tree stage's database with the stage's M5 estimate,
while the stage's log had ended its balancing with every leaf driver's mean
at 936.6 ps or later:

::

    clock: 9 registers on 5 drivers early, 5 buffers, leaves now from 936.6 to 969.6 ps

The top's stage balanced the tree before legalizing it, and its closing
legalization and the repair's buffers moved the balancing's cells after
they were measured. The partition's stage has legalized its tree first
since P17.

T28s: a skew step in the ECO, on T28's route
--------------------------------------------

The ECO's timing step gained a step ahead of its setup and hold swaps.
Registers more than 28 ps before their clock's mean arrival have their
clock cells taken from LVT to RVT, nearest the register first, up to the
first cell that also clocks a partition or more than 300 registers. A swap
stands only where the group's earliest register comes later, no register
behind the cell passes 28 ps after the mean, and no path to or from those
registers enters its window or gets worse in it. On T28's route it took 65
cells:

::

    eco: clk_core, 5185 registers at 831.7 to 944.2 ps, mean 915.6 ps
    eco: wire16201 kept, min u_log.report_record[60]_reg/SI at 17.5 ps
    eco: clk_core registers now at 835.5 to 944.2 ps
    eco: 65 clock cells to RVT for skew

About 40 leaf drivers moved to within 28 ps of the mean, but the earliest
ones, the chain heads, stayed, because ``scan_in`` into their SI pins
would have come within the 25 ps window of an input's hold. The skew fell
by 3.9 ps only.

T31: the tree legalized before its balancing
--------------------------------------------

T31 is T28s with two changes in the clock tree stage: the tree is
legalized before the leaves are balanced, as in the partition, and the
balancing buffers are legalized and the leaves balanced again, once after
the balancing and once after the repair. The stage's estimate now held
the registers within 33 ps (964.1 to 997.2 ps on its database, where
T29's read 869.8 to 1,035.3 ps). Routing spread them again: 853.6 to
992.4 ps before the ECO, 886.5 to 992.4 ps after it.

Comparing every register's clock arrival on T31's global route database
with the same register routed (before the ECO) shows the cause. The
routed tree is faster than its M5 estimate throughout, by a different
amount on each branch:

.. list-table:: T31, routed clock arrival less its estimate, 5,185 core-clock registers
   :header-rows: 1

   * - estimate
     - mean
     - spread (one standard deviation)
     - range
   * - M5 wires (the stage's)
     - -41.9 ps
     - 22.1 ps
     - -121.8 to +3.8 ps
   * - M6 wires
     - -33.7 ps
     - 18.1 ps
     - -103.2 to +18.6 ps
   * - M7 wires
     - -7.9 ps
     - 15.2 ps
     - -59.8 to +50.8 ps
   * - global route (CUGR)
     - -50.2 ps
     - 19.4 ps
     - -134.9 to +15.5 ps

The branches that routed 90 to 122 ps faster than their M5 estimate are
the spine copies in the channels (``north_chg_ppn``, ``north_cfg_key``,
``north_fill_rsp_entry``), on the longest clock wires. Those copies set the
balancing's target, the latest leaf, so the balancing delayed the rest of
the tree toward an arrival that the copies themselves never reach once
routed. The M7 estimate is closest, since the top's long clock wires are
routed on M6 and M7.

T32: the tree balanced on M7 wires
----------------------------------

T32 is T31 with the clock wires estimated on M7 from the end of the
builder's wire repair on, through the balancing, the repair of the clock
tree stage and the global route stage's repair and test-mode hold repair.
The builder itself and its wire repair still see M5. The partition pins
also aim 25 ps before their due arrival rather than 10 ps, because T31's
``u_part1`` chain routed only 6 ps early, kept no RVT buffer for the ECO to
take back, and its request inputs missed hold by 6.8 ps at FF.

::

    clock: leaves from 511.2 to 925.3 ps, 10th to 90th percentile 632.4 to 829.4 ps
    clock: leaves from 899.9 to 933.5 ps on the legal tree
    clock: top registers at 852.8 ps on average on M7 wires, partition registers at 827.8 ps
    hold: 48 delay cells at inputs, 1 inputs still missing hold
    eco: clk_core, 5185 registers at 856.9 to 965.4 ps, mean 910.4 ps
    eco: clk_core registers now at 874.8 to 965.4 ps
    eco: 31 clock cells to RVT for skew

Routed, the registers spread over 108.5 ps before the ECO (T31: 138.8 ps)
and 90.6 ps after it. The global route stage read hold at +1.7 ps after its
repair (T31 -6.2 ps, T29 -1.0 ps) with 148 repair buffers in its last pass.

.. list-table:: Top, T28 against the trials (sign-off ``--only slack,clocks,electrical`` and own checks)
   :header-rows: 1

   * - figure
     - T28
     - T28s
     - T31
     - T32
   * - setup, func SS
     - +8.5 ps
     - +7.0 ps
     - +5.5 ps
     - +9.3 ps
   * - hold func SS, TT, FF
     - +9.4, +12.6, +0.6 ps
     - +9.8, +12.6, +0.7 ps
     - +14.8, +14.4, -6.8 ps (12)
     - +17.7, +12.3, +0.3 ps
   * - hold capture SS, TT, FF
     - +20.7, +12.6, +1.8 ps
     - +20.7, +12.6, +1.8 ps
     - +18.4, +14.4, -1.9 ps (1)
     - +19.6, +15.2, +6.0 ps
   * - shift ports (tool rows), SS
     - -641.5 ps
     - -641.5 ps
     - -658.6 ps
     - -632.8 ps
   * - clocks (port skew and the rest)
     - passes
     - passes
     - port skew 42.6 ps, fails
     - passes
   * - sign-off's clock skew figure
     - 136.6 ps
     - 132.1 ps
     - 110.0 ps
     - 86.6 ps
   * - own skew, core clock
     - 112.6 ps
     - 108.7 ps
     - 105.9 ps
     - 90.6 ps
   * - own insertion, core clock
     - 831.2 to 943.8 ps
     - 835.1 to 943.8 ps
     - 886.5 to 992.4 ps
     - 874.4 to 965.0 ps
   * - hold cells (own check)
     - 10.65%
     - 10.65%
     - 11.31%
     - 10.25% (4,179 cells)
   * - flat setup, func SS
     - -18.2 ps
     - -14.1 ps
     - -20.1 ps
     - -16.9 ps
   * - flat hold, func SS and FF
     - +3.3, -5.6 ps
     - +7.6, -5.6 ps
     - +7.3, -14.8 ps
     - +2.3, -12.2 ps
   * - flat hold, capture SS and FF
     - +13.3, -4.7 ps
     - +15.9, -4.4 ps
     - +12.0, -11.8 ps
     - -8.8, -10.6 ps
   * - flat hold, shift SS and FF
     - +32.7, +4.5 ps
     - not run
     - not run
     - +31.0, +6.3 ps

Sign-off reads T32 better than T28 on every item it measures, and the top's
skew and hold cells came down, but flat hold got worse. Its worst path is a
completion input into ``u_part7`` at FF (``chk_cpl_index[47]`` to
``u_part7/complete_index[5]_reg``, -12.2 ps): the input's reference, the
top's registers, is at 465.2 ps there against 474.3 ps in T28, while the
partition's register stands at 551.1 ps against 552.7 ps. The ECO aligns the
partition pins at SS only. T32's top tree is shorter than T28's, and the
pins' repeater chains got more RVT buffers to reach their SS target (``u_part7``
from 416.1 to 472.6 ps), and the two scale differently from SS to FF, so at
FF the partitions' registers stand 9 ps further behind the top's than in
T28. The partitions' timing views do not show it (sign-off +0.3 ps at FF),
flat timing does.

What was kept and what follows
------------------------------

None of the three is taken as the build of record, which stays P19 and T28
(release 1.0), and the flow on main stays that of release 1.0. T32 is the
best top layout so far on sign-off's own figures, but its flat hold is worse
than T28's and its whole sign-off finished only at the end of the session
(below), so it could not be carried through the README, the pending rows,
the hand-off and the integration notes in time. The three changes, in the
order of the trials:

- ECO timing step: the skew step above (``REGISTER CLOCK SKEW``), ahead of
  the setup and hold swaps, with the endpoint window procedures moved ahead
  of it.
- Clock tree stage: ``detailed_placement`` after the builder's wire repair
  and the removal of the delay buffers ahead of the group muxes; after the
  leaf balancing and the early registers' chains, ``detailed_placement`` and
  up to two more rounds of ``clock_balance_round`` toward the same target;
  after the repair's ``detailed_placement``, one more round toward the
  target plus whatever delay the roots took, and a second legalization.
- Clock tree and global route stages: ``set_wire_rc -clock -layer M7`` from
  the end of ``repair_clock_nets`` on (and in the global route stage's repair
  and the test-mode hold repair), and the partition pins aimed 25 ps early.

The next top attempt should take all three and align the partition pins at
FF as well as at SS, so that the pin's chain keeps its RVT buffers only while
hold into the partition at FF, read flat, keeps its window.

The whole sign-off of T32 (``signoff run signoff/galop_ocu.toml -j 8``, and
the shift variant's power and IR with P19's shift report) read as T28's
did, with every check but slack passing and slack open on the three tool
rows alone:

::

    SIGNOFF OPEN galop_ocu-func (not signed off): 29 passed; open: slack
    PASS  drc          3 of 3 items passed, 2392 s
    PASS  ir           2 of 2 items passed, 676 s

IR drop was 0.759% at 238.4 mW in func and 0.323% at 88.5 mW in shift.
Not run on T32: the own scan shift simulation, the scan_en settle check,
the chain map, the four-state reset simulation, the pictures and the
hand-off.
