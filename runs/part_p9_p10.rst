Partition runs P9 and P10
=========================

Runs P9 and P10 rebuilt ``ocu_part`` from synthesis to its hand-off views
with the committed flow, and ran sign-off on both workloads with ``--record``
(``runs/excerpts/part_signoff_p10_func.txt`` and ``_shift.txt``).

P9
--

P9 (commit cb7a1ab) answered the RTL comparison and the port skew of P7:

- Synthesis spells out its coarse steps, with no state-machine recoding, no
  widening of register arrays and no read register merged into a memory. P7's
  netlist had 11 flops with generated names and the tracker's 40 x 40 page
  array widened into 160-bit words, so 2,583 next states could not be paired
  with the RTL. P9's netlist keeps every register's name (24,939 cells, was
  25,133), and the ``rtl`` check passes.
- Each SRAM clock pin (25 fF) hangs on the register tree through a BUFx8 of
  its own, in place of loading a shared tree buffer. P7's late port register
  (``u_ingress.port_valid_reg``, 129 ps over the mean) sat on such a shared
  branch. In P9 one port register of 551 was over the limit, by 2.5 ps.
- Setup repair keeps 30 ps in hand at the clock tree and global route,
  because P7 read 22.6 ps worse at sign-off than at global route.
- The bench gained a run ``shift``, so shift power and IR ran for the first
  time: 10.1 mW and 0.175%.

P9 failed setup by 16.5 ps at a clock gate whose enable is the raw
``fill_rsp_valid`` port (500 ps input budget, gate clock 160 ps ahead of the
mean), clock slew at TT (20 register clock pins up to 85 ps against 60, on
small gated branches spread along the SRAM pin channels) and the slew of eight
clock-gate SE pins (337 ps against 320).

P10
---

P10 (commit 301393c) repeats clock wires over 40 um after the tree, keeps a
fifth of the slew limit in hand in the global route's repair, and gives the
north inputs 450 ps outside the partition. Detailed routing ended with no
violations after 70 minutes at 8 threads.

.. list-table:: Sign-off, SS unless stated
   :header-rows: 1

   * - figure
     - P7
     - P9
     - P10
   * - setup WNS (ps)
     - -30.7
     - -16.5
     - -4.4 (one endpoint)
   * - hold WNS (ps)
     - -304.5 (shift)
     - +4.8 (FF)
     - +7.4 (FF)
   * - port skew (ps, limit 41.7)
     - 129 (1 register)
     - 44.2 (1 register)
     - 70.8 (59 registers)
   * - clock slew at TT (ps, limit 60)
     - 38.9
     - 84.8
     - passes
   * - functional power (mW)
     - 25.37
     - 27.62 (peak window)
     - 27.66 (peak window)
   * - functional IR (%, limit 0.6)
     - 0.599
     - 0.526
     - 0.724
   * - shift power (mW) and IR (%)
     - not run
     - 10.09 and 0.175
     - 10.09 and 0.193
   * - checks passed (func)
     - 24
     - 23
     - 23, with RTL, structure and record passing once their pending rows go

Power reads higher from P9 on because the window now covers only the
all-hit stream of the workload run. The repeated clock wires cleared the
clock slew, but moved the register mean from 323.7 to 371.2 ps, and 59 port
registers are now more than 41.7 ps early. The functional IR drop rose with
the same grid and power. Its lowest point is at the SRAM clock buffers in the
pin channel between ``u_sram2`` and ``u_sram3``, and the cause is not yet
analysed. Both stand in ``signoff/pending``.

Own checks on P10: SLVT 0%, hold buffers 5.09% of cell area (3,916),
utilization 56.8% and aspect 1.98 pass; clock skew 145.8 ps (limit 60) and
insertion 321.4 to 467.1 ps (limit 450) fail.
