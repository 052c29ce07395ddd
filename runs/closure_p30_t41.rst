P30, T40 and T41: the top on the partition's early views
=======================================================

The build folder of P29 was lost with its machine again. A top run from
its floorplan on the routed partition's views takes about five hours, and
it can only start after the partition's own four. The top therefore now
starts on the views of the partition's global route database and reads
the routed partition's views from its ECO on (4c50fc7, 0dc9bc1, 87300c2;
Galop-OCU integration notes, Views). P30 is the
partition of this RTL, laid out again from synthesis; T40 and T41 are the
top on P30's early views.

P30: the partition from synthesis, repeating P29
------------------------------------------------

``make views-final-part`` ran from synthesis at eight threads, with detailed
routing at ten (``ROUTE_THREADS=10``) beside the top's stages at five.
Every stage repeated P29: 25,083 cells from synthesis, placement at
-19.9 ps with ideal clocks, and at global route:

::

    worst slack max 11.7
    worst slack min 15.0

Detailed routing took 11,406 s at ten threads (P29: 11,299 s at twelve),
with P29's violation counts after every iteration:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations (P29 and P30)
     - P30, ten threads
   * - 0
     - 16,659
     - 30.6 min
   * - 1
     - 3,481
     - 45.5 min
   * - 2
     - 2,329
     - 47.4 min
   * - 3
     - 90
     - 24.1 min
   * - 4, 5
     - 23, 23
     - 6.3 and 1.6 min
   * - 6 (stubborn tiles)
     - 1
     - 31.3 min
   * - 7
     - 0
     - 0.1 min

The ECO stage read setup +6.6 ps and hold +7.9 ps, as P29's did. Both
sign-off variants pass with P29's figures (excerpt
``runs/excerpts/part_signoff_p30.txt``); the figures that ``--record``
writes to ``runs/signoff.csv`` came out equal to P29's, so the file is
unchanged:

::

    SIGNOFF PASS ocu_part-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ocu_part-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS: 0.006614 ns (at least 0), u_miss_buffer.fill_pending[3]_reg/QN to fill_req_ppn[30]_reg/D
    hold/func/FF: 0.007933 ns (at least 0), sram_wdata[21]_reg/QN to u_sram0.u_macro/wd_in[21]

The shift variant passed on its second run. Its first run, at three jobs
beside the functional run and the top's detailed route at twelve threads,
failed the RTL comparison alone: it paired 50 fewer RTL registers with the
netlist (``report_record[49:0]`` had no partner) and read 200 registers'
next states as different, in 2,309 s. The functional run of the same
databases, at the same time, and the second shift run, alone at eight
jobs, paired them and proved 8,001 of 8,003 registers (the other two rest
on random cycles, as in P29). The first run's folder was kept aside in the
build; what made its pairing differ was not looked into.

The partition's own checks (``make own-targets-part own-clock-part
own-xcheck-part own-scan-en-settle-part own-chain-map own-scan-shift-part``)
pass on P30's final database with sign-off's extraction, with P29's
figures: clock skew 43.7 ps and insertion 386.0 to 429.7 ps in func and
capture, SLVT 0%, hold buffers 4.04% (3,122), utilization 56.8%, aspect
1.98, the four-state check on RTL and netlist, scan_en settling at
3,805.8 ps against 7,350 ps, the chain map and balance (the top's chains
from T41's scan stage), and the scan shift simulation of all four chains.

T40: the top on an early abstract that the routed partition does not match
---------------------------------------------------------------------------

T40 ran the top from its floorplan through global route on P30's global
route views, at five threads. Every figure equals T37x's on P28's global
route views: placement -42.0 ps with ideal clocks, the same ``clock:`` lines
as T38x, and at global route no overflow, setup -82.4 ps (TNS -2,832.7 ps)
and hold -9.0 ps (TNS -103.7 ps).

Its detailed route was stopped when the routed partition's abstract came
out different from the early one:

::

    <      RECT  0 1.057 174.366 89.1 ;
    ---
    >      RECT  0 0.133 174.366 89.1 ;

``write_abstract_lef -bloat_occupied_layers`` blocks each occupied layer
(M1 to M6 and the threshold implants) over the bounding box of the block's
shapes. At global route that box starts at the lowest rail, routed at the
lowest wire, so the routed abstract blocks a strip of 0.924 um more along
the south edge. The abstract check (``flow/lib/abstract_check.py``) on
T40's global route DEF found 169 top shapes in that strip, all of the
top's VDD grid (103 on M6, 66 on M5, wires and vias), over ``u_part5`` and
``u_part7``: the top's M6 strap at y = 1.593 um (0.288 um wide) runs across
``u_part7``, 0.35 to 0.63 um above its south edge, with its vias to M5 and
M7, and one strap lies likewise in ``u_part5``'s strip. The routed partition has
M6 wires in that strip (114 M6 wire points of its DEF lie below
y = 1.057 um), so the strap would meet them. T40 was dropped. The views
script now writes each obstruction over the partition's whole outline, so
the early and the routed abstract are the same byte for byte (checked on
P30's views), and the check stands in the top's ECO stage for any later
difference. ``make check-abstract`` runs it on three small cases: a good
one passes, a wire of another net in the newly blocked strip fails it, and
a moved pin fails it.

T41: the top on P30's early views with the full-outline abstract
-----------------------------------------------------------------

T41 is T40 again on the rewritten early views (87300c2), from the floorplan
at five threads. Nothing but the grid moved: placement at -42.0 ps, the
same ``clock:`` lines, and at global route, after 433 s:

::

    Total wire overflow:   0
    worst slack max -82.4
    tns max -2832.7
    worst slack min -9.0
    tns min -103.7

The abstract check run on T41's global route DEF against an abstract with
no obstructions at all, which makes the whole outline of every partition
newly blocked, passes: no top wire or via lies inside a partition on M1 to
M6 except where it meets a pin.

Read on T40's global route database, whose figures T41 repeats, at the
placement estimate with M5 clock wires (setup -50.7 ps, TNS -739.1 ps on 63
endpoints), the worst paths are the
input ports ``walk_rsp_valid`` into ``walk_rsp_ready_reg`` and
``u_fill.port_valid_reg`` (-50.7 and -43.3 ps): their budgets count from a
reference register whose clock arrives at 986.2 ps, while the capturing
registers' arrive at about 888 ps, and the input hold repair put 105 to
111 ps of hold cells on them. The fill arbiter's port entries (25
endpoints) and the walker request ports (8) lead the misses. This is the
top register tree's spread, open since release 1.0 (T28: skew 112.6 ps).

At the global route stage's own estimate (CUGR's routes), 127 of the 200
endpoints that its report lists miss. The worst are T37x's: the key
table's write decode (``key_index[3]_reg`` into
``u_keys.table_entry[70]_reg``, -82.4 ps), then the walker ports
(``walk_rsp_valid`` into ``walk_rsp_ready_reg``, -76.3 ps;
``walk_req_ready`` into ``u_fill.out_valid[1]_reg``, -63.9 ps), inputs of
the partitions (``flush_ack[7]`` into ``u_part7``, -54.2 ps;
``req_valid[3]`` into ``u_part3``, -46.5 ps) and the register file's key
read (``key_read_index[4]_reg`` into ``u_regs.read_data[12]_reg``,
-51.7 ps).

T41's detailed route was started at twelve threads and stopped unfinished,
so T41 has no routed database, ECO, sign-off or own checks. T28 stays the
last finished top layout.
