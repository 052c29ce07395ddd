P24 and T33: the RTL mends laid out
===================================

Three faults in the RTL of release 1.0 were mended together and the whole
design was built again from a clean build folder with the flow of release
1.0, which this work leaves unchanged: ``make`` from synthesis of both levels
to their hand-off views, then sign-off of both levels and the own checks.

The mends
---------

- Miss buffer. The fill request pick took the lowest-numbered slot with a
  fill pending, and every new miss takes the lowest free slot, so a high
  slot could wait for as long as lower slots kept receiving misses. Fill
  requests now leave oldest slot first, by the age matrix that the replay
  pick already uses. The partition bench's ``fills`` run gained a phase with
  a request in every cycle to 300 pages that the partition does not hold and
  the top taking a fill request with probability 0.02 per cycle. The
  scoreboard counts the fill requests that each flit sees between its
  acceptance and its exit and fails above 2 x 14. Before the mend:

  ::

      FAIL  test=fills  BENCH FAIL ref0 at cycle 13633: flit 1878 of page 206ac8515a left east after 1151 cycles and 36 fill requests, limit 28

  After it the worst count is 23 and all twelve runs pass.

- Register bridge. The core half took an access when the synchronized
  request toggle changed, qualified by its own synchronizer of the fabric
  reset. A fabric reset clears the toggle one fabric edge later, so both
  crossings changed within one fabric cycle, and where the toggle's fall
  resolved first the core half repeated the last write. The fabric half used
  the core reset and the acknowledge in the same way. The bridge is now a
  four-phase handshake in which each half acts only on a rise of the other
  half's line and a reset only lowers its own. The bench ``tb/bridge`` runs
  the two halves alone, delays each crossing in turn by 0 to 0.5 ns or lets
  the synchronizers resolve a cycle late, and sweeps each reset over 50
  phases of a fabric cycle. On the released bridge, adapted to its port
  names, 7 of 10 runs failed:

  .. list-table:: Repeated LOG_POP writes under a fabric reset, released bridge
     :header-rows: 1

     * - delay on the fabric reset into the core half (ns)
       - 0
       - 0.1
       - 0.2
       - 0.3
       - 0.4
       - 0.5
     * - after a completed write (of 250)
       - 0
       - 1
       - 2
       - 5
       - 9
       - 12
     * - in each cycle of a transfer (of 600)
       - 0
       - 0
       - 6
       - 11
       - 7
       - 25

  With late synchronizers and no delay it repeated 7 and 9 writes after a
  write and 13 and 15 in a transfer, and a core reset completed writes that
  were never performed (up to 4 of 1,200 per delay). The first four-phase
  version still failed the core reset runs, 88 to 110 of 1,200 reads
  returning 0, because the core reset cleared the response word while the
  fabric half completed on an acknowledge that it had already seen. With the
  response word unreset all 9 runs pass.

- MBIST status. A start written while the partitions sweep after a core
  reset was ignored by the engines but counted as a pending run, so
  ``STATUS[0]`` stayed 0 until the next core reset. The register file now
  passes a start on only after the partition has returned a ``req_credit``
  since the reset. The top bench's ``mbist`` run writes 0xFF to
  ``BIST_CTRL`` 100 core cycles after a core reset; before the mend it
  failed with ``BENCH FAIL register 004 reads 00000000, expected
  00000001``, and after it all twelve top runs pass.

P24: the partition laid out again
---------------------------------

``make views-final-part`` from an empty build folder at eight threads,
then ``make signoff-part``. Both variants pass:

::

    SIGNOFF PASS ocu_part-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ocu_part-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own clock check misses, where P19 passed with the same flow:

::

    FAIL own_clock_skew_ocu_part func clk_core, 7911 registers: skew 100.5 ps, at most 60, latest raw_word[235]_reg/CLK
    FAIL own_clock_insertion_ocu_part func clk_core, 7911 registers: insertion 410.2 to 510.7 ps, at most 450

The fill request pick grew the netlist by about 160 cells. The clock tree
stage's log shows where the spread comes from. The built tree's leaves
reach 499.8 ps before balancing, the balancing aims at the 90th percentile
(469.6 ps) and only delays early leaves, and the latest leaves stay at
496.0 ps:

::

    clock: leaves from 353.5 to 499.8 ps, 10th to 90th percentile 384.8 to 469.6 ps
    clock: balance round 3, target 469.6 ps, 4 buffers, leaves from 415.6 to 496.0 ps, 10th to 90th percentile 444.7 to 466.3 ps

On P24's final database (its flow extraction, SS, propagated clocks) the
latest register's clock passes a leaf driver, then two wire repair buffers
to the raw read registers' clock gate, then two more under the gate:

::

    30.7 1025.4 ^ clkbuf_leaf_26_clk/Y (BUFx8_ASAP7_75t_L)
    32.1 1057.5 ^ max_length12466/Y (BUFx3_ASAP7_75t_L)
    36.7 1094.2 ^ wire12465/Y (BUFx3_ASAP7_75t_L)
    33.1 1127.3 ^ _40011_/GCLK (ICGx1_ASAP7_75t_R)
    ...
    35.7 1213.8 ^ wire12485/Y (BUFx6f_ASAP7_75t_L)
    25.3 1239.1 ^ max_length12484/Y (BUFx6f_ASAP7_75t_L)
    34.8 1273.9 ^ clkbuf_leaf_12__22902_/Y (BUFx8_ASAP7_75t_L)
     2.4 1276.3 ^ raw_word[235]_reg/CLK (SDFHx4_ASAP7_75t_L)

The four repair buffers take about 130 ps, which points to a gate far from its
leaf driver and registers spread along the SRAM row; neither was measured. Why P24's
placement put them so, and P19's did not, has not been traced.

.. list-table:: P19 (release 1.0) and P24 (this RTL)
   :header-rows: 1

   * - figure
     - P19
     - P24
   * - synthesized cells
     - 24,935
     - 25,098
   * - setup at SS, func (ps)
     - +10.4
     - +6.9
   * - hold, worst mode and corner (ps)
     - +8.7
     - +6.2
   * - port skew at SS (ps)
     - 20.8
     - 31.2
   * - own clock skew (ps)
     - 54.8
     - 100.5
   * - insertion (ps)
     - 404.9 to 459.8
     - 410.2 to 510.7
   * - hold buffers
     - 4.92%
     - 4.62%
   * - IR func, VDD and VSS
     - 0.319%, 0.443%
     - 0.326%, 0.400%
   * - outline (um2)
     - 15,502
     - 15,536
   * - detailed route (s)
     - 5,464
     - 10,954

The detailed route took twice P19's time on this machine, with the same
flow and thread count, and ended with no violation.

T33: the top to global route
----------------------------

The top was built on P24's views through global route only, because its
detailed route alone would have taken longer than the time that was left.
Placement read +0.8 ps. The clock tree stage's repair ended at
-100.4 ps on the request valid inputs into the partitions:

::

    final |       1 |     859 |        8 |      8 |     6 |    +0.0% | -100.446 |    -2916.3 |     -630.0 |    646 | u_part3/req_valid

Global route has no overflow and reads setup -106.0 ps (TNS -3,372.7 ps)
and hold -16.9 ps at its estimate. T28 on P19's views closed these inputs
within 8.5 ps, so the partition's later leaves are the first suspect, and
the next run starts at the partition's tree.

Not run
-------

Run and passing: the chain map (group 0 chains of 2,655 and 2,656 flops,
groups 1 to 3 of 1,995 and 1,996), the scan shift simulation of P24's four
chains and of the top's 32 on T33's global route database, P24's scan_en
settling check, and the four-state check on both synthesized netlists.
Not run: flat timing, the top's own target, clock and scan_en checks, the
pictures and IR maps, and the hand-off. The top has no detailed route, ECO,
views or sign-off on this RTL.
