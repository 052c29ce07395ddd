Partition to GDS and its first sign-off
=======================================

Run P7 (``r2``) took ``ocu_part`` from the placement of P6 through scan
stitching, the clock tree, global and detailed routing to GDS, and ran every
sign-off check on it (``runs/excerpts/part_signoff_r2.txt``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold (ps)
     - other
   * - placed
     - +17.9 / 0
     - n/a
     - 54% utilization
   * - scan stitched
     - -19.3 (scan_out[3] only), functional +12.2
     - n/a
     - 4 chains of 2,000, 846 long shift links buffered
   * - clock tree
     - -1.4 / -1.8
     - +8.4
     - 3,594 hold buffers, 57% utilization
   * - global route
     - -8.1 / -12.7
     - +14.8
     - no overflow
   * - detailed route
     - n/a
     - n/a
     - 0 violations after 5 iterations, 64.6 min on 8 threads
   * - sign-off (extracted)
     - -30.7 / -397
     - -304.5 (shift and capture)
     - 24 checks pass

Stitching first cost 72.7 ps: the last flop of a chain drove the far
``scan_out`` buffer from an SDFHx1 on a functional path. Every shift link
longer than 10 um now gets a buffer beside its driver, and each chain ends on
its northernmost clock-gate group.

Sign-off passes DRC, LVS, routing, gate simulation, equivalence, crossings,
power (25.4 mW at the workload) and static IR (0.599% against the
partition's 0.6%). It fails on:

- setup in ``func`` at SS, -30.7 ps on 32 endpoints into
  ``u_fill_response.stale[*]`` (ten levels after a select of fanout 22);
- hold in shift and capture, -304.5 ps at SS into the SI pins of the SRAM
  observation registers. The flow's constraints held ``test_mode`` at 0, so
  the observation registers' clock gate was closed while the tree was built
  and hold was repaired. The tree builder had put 21 delay buffers ahead of
  that gate. The flow constraints now leave ``test_mode`` free and cut only
  its setup, since it is static. Run P8 (same placement, clock tree and
  global route) reads +12.0 ps of shift hold and -1.1 ps of setup; it is not
  detailed-routed yet;
- clock skew at one port register (``u_ingress.port_valid_reg``, 129 ps late
  against the 41.7 ps limit), the only one of 554 behind a clock gate;
- the RTL match, because synthesis leaves some flops without their
  register's name (equivalence with the synthesized netlist passes);
- four constant outputs (the zero field ``vio_record[55:52]``), now listed
  under ``[[allow]]`` and not yet re-run;
- the record, since ``runs/signoff.csv`` has no row yet.

The shift variant (power and IR in shift) cannot run: the partition bench has
no shift run. Every miss stands in ``signoff/pending`` with its figure.
The routed P7 database was built with the flow scripts as they stood at about
21:30; the committed scripts have since changed (long scan links repeated in
the channels, ``test_mode`` free in the flow), so ``make`` rebuilds a layout
nearer P8.
