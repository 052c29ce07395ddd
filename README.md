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

The design is **not signed off**: in the first `make signoff` from a clean
checkout (runs P11 and T12, commit f24acd7, with the feed points of 5c41d1f
for the top's IR) the partition ends OPEN, and the top FAIL on its outline
goal, 40 um2 over, with its other misses open. The table gives each target against the
latest measured figure, with the run that produced it; the runs are listed
in `runs/runs.rst` and this pass is recorded in `runs/closure_p11_t12.rst`.

| target | required | measured | run |
|---|---|---|---|
| throughput | 9.6 G checks/s (8 per core cycle) | 8.0 checks/cycle at 833.3 ps, 9.6 G checks/s; the top's goal passes | T12 sign-off, top bench `+test=workload` |
| hit latency | at most 7 cycles west to east | exactly 7 (RTL) | both benches' workload runs |
| core clock, setup at SS, func | 833.3 ps, no negative slack | partition -2.9 ps at 3 endpoints; top -17.9 ps at 13 endpoints, TNS -90 ps, on the change page against the fill arbiter's queued walks | P11, T12 sign-off |
| hold at SS and FF | no negative slack in any mode | partition +9.1 ps in every mode; top -24.4 ps (SS) and -39.2 ps (FF) in func on scan links between spine registers, -152.0 ps in capture (unequal group clocks), -689.3 ps in shift on the ports of groups 1 to 3 (ideal clock edge, see Status) and -81.7 ps on group 0's register bridge | P11, T12 sign-off |
| port skew | port registers within 41.7 ps of the mean | partition 19.7 ps, passes; top 181.6 ps in func at SS, 2 of 123 registers over, shift and capture pass | P11, T12 sign-off |
| partition utilization and shape | 54%, about 2:1 | 56.8% routed, 171.83 x 86.94 um core (1.98); outline 15,502 um2 against 15,550 | P11, own check and sign-off goal |
| top outline | at most 158,300 um2 | 158,340 um2 (the spine grew with its kept copies) | T12 sign-off goal |
| top channels | at most 12 um | 10.84 um | T12, own check |
| cells | about 217,000 | 214,243 synthesized (8 x 24,935 + 14,763); 288,864 after the back end | P11 and T12, own check |
| tracker entries | 16 to 48 | 40 | `runs/tracker_size.rst` |
| SLVT share | at most 28% of cells | 0% at both levels | P11 and T12, own checks |
| hold buffers | under 8% of cell area | partition 4.63% (3,566 buffers); top 19.25% (9,476) | P11 and T12, own checks |
| clock skew | 60 ps (plan) | partition 53.3 ps; top 253.6 ps, insertion 770.2 to 1,023.8 ps | P11 and T12, own checks |
| static IR, functional | 3% per rail at 1.25x peak (0.6% partition, 1.8% top at peak) | partition VDD 0.806%, VSS 0.58%, 28.24 mW; top VDD 3.04%, VSS 2.90%, 238.3 mW, worst at the partitions' supply nodes (the top's own cells at most 1.01%) | P11 sign-off; T12 `galop_ocu-func-ir` |
| static IR, shift | as above | partition 0.15%, 10.20 mW; top VDD 1.10%, VSS 1.04%, 88.3 mW, passes | P11 and T12 sign-off, shift variant |
| scan chains | balanced within each group, no chain crosses a group | partition chains 1,995 and 1,996 flops, shift simulation passes on all four; top 32 chains of 2,652 and 2,653 flops in group 0 and 1,995 and 1,996 in groups 1 to 3, shift simulation passes on all 32 | P11 and T12, own checks |
| DRC and LVS | clean | partition drc and lvs pass; top drc passes on its sampled windows, lvs passes | P11, T12 sign-off |
| flat timing | no negative slack in any mode at SS and FF | setup -17.9 ps in func at SS, passes elsewhere; hold -24.4 ps (func SS), -39.2 ps (func FF), -81.7 ps (shift, group 0's register bridge), -183.6 ps (capture); the shift ports of groups 1 to 3 pass | P11 and T12, own check |
| sign-off | SIGNOFF PASS at every level | partition OPEN, 25 checks pass (shift variant 26); top FAIL on the outline goal, 21 checks pass, open: rtl, ir, slack, clocks, electrical, levels | P11, T12 |

## Release 1.0

Release 1.0 is commit 5c41d1f, with its figures from runs P11 and T12
above. It is **not signed off**: `signoff run --release` fails at the
partition on ir and slack (VDD drop 0.806% against 0.6%, setup -2.9 ps) and
was not run at the top, whose whole run already fails on its outline (158,340
against 158,300 um2) besides the open items in `signoff/pending`. The
hand-off (`make handoff`) is built from that build, and `doc/integration.rst`
says what integration receives and what is open.

## Status

- Closed in this pass: the spine's per-partition register copies are kept
  apart by synthesis (the top's worst path and slew misses of T11e are gone,
  and the RTL comparison's unpaired registers fell from 883 to 15); the
  partition's port skew (70.8 to 19.7 ps) by a tree balanced from the root
  down; the top's shift IR (2.10% to 1.10%) with a dense M8/M9 mesh; the
  clock generator's scan_en path (slack +309.6 ps within one test cycle,
  from -316.9 ps); the cell count, now judged on
  the synthesized netlist; three of the four surviving mutants, and a proof
  that the fourth is equivalent (below); pictures without the power grid,
  and of both clock trees.
- Open, largest first: the top's functional IR at the partitions' supply
  nodes (3.04% against 1.8%); hold in capture (-152.0 ps), because the four
  group gates reach their muxes unequally (gate 0 drives two muxes through
  an ICGx1); the top's hold buffers (19.25%), most of them from repair on
  placement estimates; the partition clock pin of `u_part7`, whose long
  repeater chain routes faster than its estimate, which the VT-swap ECO
  corrects only in part; the top's outline (40 um2 over); the partition's
  VDD drop (0.806%), which trial P12 placed in the via stacks from the M2
  rails to the M5 straps under the clock buffers; the top's port skew
  at two log registers; func hold on spine scan links. Each stands in
  `signoff/pending` with its figure.
- In shift mode the ports of groups 1 to 3 count from the ideal edge of their
  group clock, because sign-off's `at_mean_arrival` measures the mean
  arrival over the top's own registers, and these groups clock only
  partition registers. That is a limit of the command. The flat timing
  check, which sees the partitions' registers, stands in for these ports.
  The same sign-off item also holds 55 register paths of group 0 at the
  register bridge (down to -81.7 ps), which are the design's, so the row
  in `signoff/pending` is not yet a 'tool:' row of its own.
- Mutants: the mutants check passes at both levels, and each survivor of
  the last pass now has a test that kills it, except the decision stage's
  slot claim taken for every operation kind (`ocu_decision.sv`), which is
  equivalent. The claim changes only the lowest free slot's flit, age row
  and column, and every reader of the miss buffer qualifies a slot by a
  live state; a slot becomes live only through a new request's claim,
  which rewrites all three at the same edge in both designs. The
  partition's outputs were also compared cycle by cycle with the mutation
  applied, over all 12 runs at seeds 1 to 3, and were identical.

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
