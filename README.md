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

The design is **not signed off**. In runs P13 (partition) and T14 (top),
built in the working build folder and signed off whole, both levels end
OPEN: every miss that remains stands in `signoff/pending`. The table gives
each target against the latest measured figure, with the run that produced
it; the runs are listed in `runs/runs.rst`, P13 is recorded in
`runs/closure_p13_t13.rst` and T14 with the partition's two dropped
attempts in `runs/closure_p14_t14.rst` (the first `make signoff` from a clean
checkout, runs P11 and T12, in `runs/closure_p11_t12.rst`).

| target | required | measured | run |
|---|---|---|---|
| throughput | 9.6 G checks/s (8 per core cycle) | 8.0 checks/cycle at 833.3 ps, 9.6 G checks/s; the top's goal passes | T14 sign-off, top bench `+test=workload` |
| hit latency | at most 7 cycles west to east | exactly 7 (RTL) | both benches' workload runs |
| core clock, setup at SS, func | 833.3 ps, no negative slack | partition +5.7 ps; top -2.9 ps at 5 endpoints, the `walk_rsp_entry` ports into walker port registers that are still clocked early | P13, T14 sign-off |
| hold at SS and FF | no negative slack in any mode | partition +5.9 ps in every mode; top -2.2 ps (SS, 1 endpoint) and -6.5 ps (FF, 31 endpoints) in func on the spine's fill request copies and request ports, capture passes at SS and misses by 3.2 ps at FF on the same spine copies, shift registers pass at SS and TT, and -656.8 ps in shift on the ports of groups 1 to 3 (ideal clock edge, see Status) | P13, T14 sign-off |
| port skew | port registers within 41.7 ps of the mean | partition 21.6 ps, passes; top 71.0 ps in func at SS (4 of 123 registers over), 42.6 ps at FF, shift and capture pass | P13, T14 sign-off |
| partition utilization and shape | 54%, about 2:1 | 56.8% routed, 171.83 x 86.94 um core (1.98); outline 15,502 um2 against 15,550 | P13, own check and sign-off goal |
| top outline | at most 158,300 um2 | 158,242 um2, the spine held to the bound | T14 sign-off goal |
| top channels | at most 12 um | 10.84 um | T14, own check |
| cells | about 217,000 | 214,253 synthesized (8 x 24,935 + 14,773); 295,002 after the back end | P13 and T14, own check |
| tracker entries | 16 to 48 | 40 | `runs/tracker_size.rst` |
| SLVT share | at most 28% of cells | 0% at both levels | P13 and T14, own checks |
| hold buffers | under 8% of cell area | partition 4.66% (3,589 buffers); top 24.61% (15,223), up from 16.09% with the wider hold margin | P13 and T14, own checks |
| clock skew | 60 ps (plan) | partition 74.0 ps; top 116.4 ps, insertion 848.3 to 964.7 ps | P13 and T14, own checks |
| static IR, functional | 3% per rail at 1.25x peak (0.6% partition, 1.8% top at peak) | partition VDD 0.284%, VSS 0.433%, 28.29 mW; top VDD 0.784%, VSS 0.756%, 238.2 mW; both pass | P13, T14 sign-off |
| static IR, shift | as above | partition 0.096%, 10.22 mW; top VDD 0.321%, VSS 0.320%, 88.9 mW; both pass | P13 and T14 sign-off, shift variant |
| slew | 320 ps (Liberty) | partition 322.7 ps at FF at one ICG's test enable; top passes | P13, T14 sign-off |
| scan chains | balanced within each group, no chain crosses a group | partition chains of 1,995 and 1,996 flops, shift simulation passes on all four; top 32 chains of 2,653 and 2,654 flops in group 0 and 1,995 and 1,996 in groups 1 to 3, shift simulation passes on all 32 | P13 and T14, own checks |
| DRC and LVS | clean | partition drc and lvs pass; top drc passes on its sampled windows (323 of 1,615), lvs passes | P13, T14 sign-off |
| RTL comparison | every register proved | partition passes; top passes | P13, T14 sign-off |
| flat timing | no negative slack in any mode at SS and FF | setup -26.5 ps in func at SS (a request port into `u_part0`), passes elsewhere; hold -14.9 ps (func SS), -14.3 ps (func FF), -22.9 and -12.0 ps (capture SS and FF, from `u_part7` into the spine), -5.0 ps (shift FF, a request port); the shift ports of groups 1 to 3 pass at SS | P13 and T14, own check |
| sign-off | SIGNOFF PASS at every level | partition OPEN, 27 checks pass (shift variant 27); top OPEN, 26 checks pass, open: slack, clocks, levels | P13, T14 |

## Release 1.0

Release 1.0 is commit 5c41d1f, with its figures from runs P11 and T12
(`runs/closure_p11_t12.rst`). It is **not signed off**: `signoff run
--release` failed at the partition on ir and slack, and the top's whole run
failed on its outline. The hand-off (`make handoff`) is now built from the
P13 and T14 build, and `doc/integration.rst` says what integration receives
and what is open. On the P13 and T13 build, `signoff run --release` failed
at the partition on electrical alone (one slew miss, 28 checks pass) and at
the top on slack, clocks and levels (27 checks pass); it was not run on T14,
whose whole run is open on the same three checks. Excerpts of the
hand-off's summaries are in `runs/excerpts/handoff_*_t14.txt`.

## Status

- Closed or nearly closed in this pass: hold in capture and shift on the
  links between core and fabric registers of group 0 (-82.0 ps in T13),
  by a hold repair before routing under the functional constraints with the
  cuts between the two clocks taken out; the walker port registers that the
  leaf balancing could not delay, now on delay chains of their own (port
  skew 108.1 to 71.0 ps, setup -8.6 to -2.9 ps); func hold, from -16.5 to
  -2.2 ps at SS, with 30 ps of hold margin before routing; the pin of
  `u_part7`, now 5.6 ps before the top's mean (36.1 ps in T13).
- Open, largest first: the top's hold buffers, 24.61% of its cell area,
  which the wider hold margin raised from 16.09%; the top's clock skew and
  insertion (116.4 ps, up to 964.7 ps); the top's port skew (71.0 ps at the
  log's report registers) and setup at the walker ports (-2.9 ps); hold at FF
  on the spine's fill request copies (-6.5 ps func, -3.2 ps capture and
  shift); `u_part2`'s pin, swapped 9 ps past its target by the ECO (38.0 ps
  late); the partition's clock skew (74.0 ps) and one slew miss (322.7 ps at
  FF at one scan_en leaf), which three fixes have not closed. Each stands in
  `signoff/pending` with its figure.
- In shift mode the ports of groups 1 to 3 count from the ideal edge of their
  group clock, because sign-off's `at_mean_arrival` measures the mean
  arrival over the top's own registers, and these groups clock only
  partition registers. That is a limit of the command. At SS and TT these
  ports are now the only shift misses, so both items stand in
  `signoff/pending` as rows whose reason starts with 'tool:'; at FF the same
  item also holds 26 register paths of the spine, which are the design's.
  The flat timing check, which sees the partitions' registers, stands in
  for these ports and passes them at SS (+20.1 ps); at FF it misses two
  request ports by 5.0 and 1.8 ps, which are the design's.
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
