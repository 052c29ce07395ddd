# Galop-OCU

Galop-OCU is the home-node memory-ownership checker of a server processor.
It checks every coherent request bound for one memory quadrant's eight
home-node slices against page ownership and key-ID before the request is
serialized. The block is eight hardened partitions (`ocu_part`, one per
slice, each with a four-way ownership cache in four 256x64 SRAMs) under a
top level (`galop_ocu`) that holds the ownership-change sequencer, the fill
arbiter to the ownership-table walker, the key-ID table, the violation log
and an AHB-Lite register port. It is built in ASAP7 for a 1.2 GHz core
clock, with about 214,000 synthesized cells and 32 SRAMs, and full scan in four
staggered shift groups.

![galop_ocu layout](runs/pictures/galop_ocu.png)

![ocu_part layout](runs/pictures/ocu_part.png)

The design is **not signed off**. In runs P13 (partition) and T16 (top),
signed off whole, both levels stand OPEN: every miss that remains stands in
`signoff/pending` (the top's whole run read FAIL only on two rows of that
list that T16 no longer needed, see the table). The table gives each target against the latest measured
figure, with the run that produced it; the runs are listed in
`runs/runs.rst`, P13 is recorded in `runs/closure_p13_t13.rst`, T14 in
`runs/closure_p14_t14.rst`, and T15 and T16 with the ECO trial T14e in
`runs/closure_t15.rst` (the first `make signoff` from a clean checkout, runs
P11 and T12, in `runs/closure_p11_t12.rst`).

| target | required | measured | run |
|---|---|---|---|
| throughput | 9.6 G checks/s (8 per core cycle) | 8.0 checks/cycle at 833.3 ps, 9.6 G checks/s; the top's goal passes | T16 sign-off, top bench `+test=workload` |
| hit latency | at most 7 cycles west to east | exactly 7 (RTL) | both benches' workload runs |
| core clock, setup at SS, func | 833.3 ps, no negative slack | partition +5.7 ps; top passes (T15 -0.8 ps, T14 -2.9 ps) | P13, T16 sign-off |
| hold at SS and FF | no negative slack in any mode | partition +5.9 ps in every mode; top -5.4 ps (SS, 1 endpoint), -6.0 ps (TT, 30) and -11.0 ps (FF, 48) in func, at the walker inputs, whose port registers routing leaves late, and at three request valid ports at FF; capture passes at SS and misses by 3.5 ps at FF (5), shift registers pass at SS and TT, and -635.7 ps in shift on the ports of groups 1 to 3 (ideal clock edge, see Status) | P13, T16 sign-off |
| port skew | port registers within 41.7 ps of the mean | partition 21.6 ps, passes; top 69.7 ps in func at SS (4 of 123 registers over), 42.9 ps at FF, shift and capture pass | P13, T16 sign-off |
| partition utilization and shape | 54%, about 2:1 | 56.8% routed, 171.83 x 86.94 um core (1.98); outline 15,502 um2 against 15,550 | P13, own check and sign-off goal |
| top outline | at most 158,300 um2 | 158,242 um2, the spine held to the bound | T16 sign-off goal |
| top channels | at most 12 um | 10.84 um | T16, own check |
| cells | about 217,000 | 214,253 synthesized (8 x 24,935 + 14,773); 284,364 after the back end | P13 and T16, own check |
| tracker entries | 16 to 48 | 40 | `runs/tracker_size.rst` |
| SLVT share | at most 28% of cells | 0% at both levels | P13 and T16, own checks |
| hold buffers | under 8% of cell area | partition 4.66% (3,589 buffers); top 11.23% (4,583 cells, mostly HB4xp67 delay cells), down from 24.61% in T14 | P13 and T16, own checks |
| clock skew | 60 ps (plan) | partition 74.0 ps; top 117.6 ps, insertion 855.2 to 972.7 ps | P13 and T16, own checks |
| static IR, functional | 3% per rail at 1.25x peak (0.6% partition, 1.8% top at peak) | partition VDD 0.284%, VSS 0.433%, 28.29 mW; top VDD 0.784%, VSS 0.756%, 237.3 mW; both pass | P13, T16 sign-off |
| static IR, shift | as above | partition 0.096%, 10.22 mW; top VDD 0.310%, VSS 0.306%, 88.3 mW; both pass | P13 and T16 sign-off, shift variant |
| slew | 320 ps (Liberty) | partition 322.7 ps at FF at one ICG's test enable; top passes (T15: 457 ps at 6 pins, three delay cells on 91 um nets) | P13, T16 sign-off |
| scan chains | balanced within each group, no chain crosses a group | partition chains of 1,995 and 1,996 flops, shift simulation passes on all four; top 32 chains of 2,653 and 2,654 flops in group 0 and 1,995 and 1,996 in groups 1 to 3, shift simulation passes on all 32 | P13 and T16, own checks |
| DRC and LVS | clean | partition drc and lvs pass; top drc passes on its sampled windows (323 of 1,615), lvs passes | P13, T16 sign-off |
| RTL comparison | every register proved | partition passes; top passes | P13, T16 sign-off |
| flat timing | no negative slack in any mode at SS and FF | setup -8.3 ps in func at SS, passes elsewhere; hold -18.8 ps (func SS), -20.8 ps (func FF), -28.3 and -8.4 ps (capture SS and FF), -11.1 ps (shift FF); shift at SS passes (+6.4 ps) | P13 and T16, own check |
| sign-off | SIGNOFF PASS at every level | partition OPEN, 27 checks pass (shift variant 27); top OPEN, 26 checks pass, open: slack, clocks, levels (its whole run read FAIL on two pending rows of T15, setup and electrical, that had nothing left to fail under them; with them removed electrical passes) | P13, T16 |

## Release 1.0

Release 1.0 is commit 5c41d1f, with its figures from runs P11 and T12
(`runs/closure_p11_t12.rst`). It is **not signed off**: `signoff run
--release` failed at the partition on ir and slack, and the top's whole run
failed on its outline. The hand-off (`make handoff`) is now built from the
P13 and T14 build, and `doc/integration.rst` says what integration receives
and what is open. On the P13 and T13 build, `signoff run --release` failed
at the partition on electrical alone (one slew miss, 28 checks pass) and at
the top on slack, clocks and levels (27 checks pass); it was not run on T14,
T15 or T16, whose whole runs leave the same three checks open at least. Excerpts of the
hand-off's summaries are in `runs/excerpts/handoff_*_t14.txt`. The hand-off
stays on T14; T16, signed off after it, was not handed off in this pass.

## Status

- Closed or nearly closed in this pass: the top's hold buffers, from 24.61%
  to 11.23% of its cell area, with a 10 ps hold margin for scan links
  within one leaf (30 ps elsewhere) and HB4xp67 delay cells in place of
  BUFx2, made BUFx2 where their net spans more than 25 um; setup at the
  walker ports (-2.9 ps in T14, passes); `u_part2`'s pin, now placed by the
  ECO at the swap nearest its target (own alignment passes at every
  partition); hold on the spine's fill request copies at FF and in capture,
  by the ECO's hold swaps. In shift at SS and TT only the ports of groups 1
  to 3 miss again.
- Open, largest first: hold at the walker inputs (-5.4 ps at SS, down to
  -10.2 ps at FF), whose port registers routing leaves later than their
  estimate, and at three request valid ports into partitions at FF (-11.0 ps
  at `req_valid[0]`), with no cell left on those input paths to slow; the
  top's clock skew and insertion (117.6 ps, up to 972.7 ps); the top's port
  skew (69.7 ps at the log's report registers); the hold buffers still over
  8%; the partition's clock skew (74.0 ps) and one slew miss (322.7 ps at
  FF at one scan_en leaf), which three fixes have not closed. Each stands in
  `signoff/pending` with its figure.
- T15, the same flow without the BUFx2 rule, missed slew at three delay
  cells on 91 um nets (457 ps at SS) and hold at the walker inputs by up to
  18.5 ps; it is recorded with T16.
- In shift mode the ports of groups 1 to 3 count from the ideal edge of their
  group clock, because sign-off's `at_mean_arrival` measures the mean
  arrival over the top's own registers, and these groups clock only
  partition registers. That is a limit of the command. At SS and TT these
  ports are the only shift misses in T16, so both items stand in
  `signoff/pending` as rows whose reason starts with 'tool:'; at FF the same
  item also holds five design misses (the walker inputs and `req_valid[0]`).
  The flat timing check, which sees the partitions' registers, stands in for
  these ports.
- Mutants: the mutants check passes at both levels. The one survivor of the
  top's run, the decision stage's slot claim taken for every operation kind
  (`ocu_decision.sv`), is equivalent. The claim changes only the lowest free
  slot's flit, age row and column, and every reader of the miss buffer
  qualifies a slot by a live state; a slot becomes live only through a new
  request's claim, which rewrites all three at the same edge in both
  designs. The partition's outputs were also compared cycle by cycle with
  the mutation applied, over all 12 runs at seeds 1 to 3, and were
  identical.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and the
  derivation of sizes and budgets.
- `doc/interface.rst`: ports, field layouts, registers, credits, resets and
  the outcome of every collision, enough to verify from.
- `doc/design_review.rst`: the faults found in the plan, their fixes and the
  runs that cover them.
- `doc/integration.rst`: what chip integration needs to place and connect
  the block, and the test-mode protocol; `doc/scan_map.rst` is the map of
  chains and groups (generated).
- `doc/models.rst`: the two protocol models and what they found.
- `runs/`: the run table and a record of each run that decided something.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/common`, `rtl/part`, `rtl/top` | SystemVerilog RTL, one module per file, wrappers for SRAMs, clock gates, clock muxes and synchronizers |
| `tb/part`, `tb/top`, `tb/common` | self-checking benches and the reference models |
| `model` | Murphi models of the change protocol and the partition pipeline |
| `constraints` | SDC by level and mode (`func`, `shift`, `capture`) |
| `flow` | the Tcl flow: synthesis, scan, floorplan, power grid, placement, clock tree, routing, finishing and views |
| `designs`, `signoff` | design descriptions and sign-off configuration, with the locked limits and the pending list |
| `scripts`, `tests/cases` | the project's own checks and the bad inputs that show them failing |

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME` (read at run time,
never copied), `jq`, and for `make model` the Debian package `rumur`.

## Use

| command | what it does |
|---|---|
| `make check` | the landing checks (CI's test command): sign-off of sources, benches and mutants at both levels, the partition flow through global placement with the flow's own checks, the floorplan check, and the early constraint checks of both levels |
| `make model` | runs both protocol models (outside CI, about a minute) |
| `make place-part`, `make place-top` | synthesis, floorplan and placement of each level |
| `make own-checks` | the project's own checks (scan shift, four-state, chains, targets, clock trees, flat timing, feed points); a miss passes only where `signoff/pending` lists it |
| `make signoff` | every level from a clean checkout to GDS, sign-off of both levels with their figures recorded, the own checks, the IR maps and the pictures (about three hours at eight threads) |
| `make handoff` | the hand-off from the signed-off build into `build/handoff`: ODB, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode, timing and IR summaries, and a manifest |
| `make scan-map` | the map of chains and groups, `doc/scan_map.rst`, from the chain tables of both scan stages |
| `make pictures` | layout and clock-tree pictures of both final databases |

`build/` is a work folder; each stage redoes only when the content of its
inputs changes.
