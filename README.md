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

The design is **not signed off**. In runs P13 (partition) and T13 (top),
built in the working build folder from commit 5dbb7bf and signed off whole,
both levels end OPEN: every miss that remains stands in `signoff/pending`.
The table gives each target against the latest measured figure, with the run
that produced it; the runs are listed in `runs/runs.rst` and this pass is
recorded in `runs/closure_p13_t13.rst` (the first `make signoff` from a clean
checkout, runs P11 and T12, in `runs/closure_p11_t12.rst`).

| target | required | measured | run |
|---|---|---|---|
| throughput | 9.6 G checks/s (8 per core cycle) | 8.0 checks/cycle at 833.3 ps, 9.6 G checks/s; the top's goal passes | T13 sign-off, top bench `+test=workload` |
| hit latency | at most 7 cycles west to east | exactly 7 (RTL) | both benches' workload runs |
| core clock, setup at SS, func | 833.3 ps, no negative slack | partition +5.7 ps; top -8.6 ps at 12 endpoints, the `walk_rsp_valid` port into a register whose leaf is 110 ps early | P13, T13 sign-off |
| hold at SS and FF | no negative slack in any mode | partition +5.9 ps in every mode; top -16.5 ps (SS) and -14.2 ps (FF) in func between early and late spine leaves, -82.0 ps in capture and -82.0 ps in shift on links between core and fabric registers of group 0, and -647.1 ps in shift on the ports of groups 1 to 3 (ideal clock edge, see Status) | P13, T13 sign-off |
| port skew | port registers within 41.7 ps of the mean | partition 21.6 ps, passes; top 108.1 ps in func at SS, 4 of 123 registers over, shift and capture pass | P13, T13 sign-off |
| partition utilization and shape | 54%, about 2:1 | 56.8% routed, 171.83 x 86.94 um core (1.98); outline 15,502 um2 against 15,550 | P13, own check and sign-off goal |
| top outline | at most 158,300 um2 | 158,242 um2, the spine held to the bound | T13 sign-off goal |
| top channels | at most 12 um | 10.84 um | T13, own check |
| cells | about 217,000 | 214,253 synthesized (8 x 24,935 + 14,773); 288,206 after the back end | P13 and T13, own check |
| tracker entries | 16 to 48 | 40 | `runs/tracker_size.rst` |
| SLVT share | at most 28% of cells | 0% at both levels | P13 and T13, own checks |
| hold buffers | under 8% of cell area | partition 4.66% (3,589 buffers); top 16.09% (8,391) | P13 and T13, own checks |
| clock skew | 60 ps (plan) | partition 74.0 ps; top 184.5 ps, insertion 786.6 to 971.2 ps | P13 and T13, own checks |
| static IR, functional | 3% per rail at 1.25x peak (0.6% partition, 1.8% top at peak) | partition VDD 0.284%, VSS 0.433%, 28.29 mW; top VDD 0.821%, VSS 0.699%, 238.4 mW; both pass | P13, T13 sign-off |
| static IR, shift | as above | partition 0.096%, 10.22 mW; top VDD 0.313%, VSS 0.325%, 88.5 mW; both pass | P13 and T13 sign-off, shift variant |
| slew | 320 ps (Liberty) | partition 322.7 ps at FF at one ICG's test enable; top passes | P13, T13 sign-off |
| scan chains | balanced within each group, no chain crosses a group | partition chains of 1,995 and 1,996 flops, shift simulation passes on all four; top 32 chains of 2,653 and 2,654 flops in group 0 and 1,995 and 1,996 in groups 1 to 3, shift simulation passes on all 32 | P13 and T13, own checks |
| DRC and LVS | clean | partition drc and lvs pass; top drc passes on its sampled windows (323 of 1,615), lvs passes | P13, T13 sign-off |
| RTL comparison | every register proved | partition passes; top passes (5,261 registers), where T12 left 490 unproved | P13, T13 sign-off |
| flat timing | no negative slack in any mode at SS and FF | setup -26.1 ps in func at SS (a port into a clock gate inside `u_part7`, whose registers are 36.1 ps early), passes elsewhere; hold -15.5 ps (func SS), -16.8 ps (func FF), -41.9 ps (shift), -82.0 ps (capture), on the spine and on the links between core and fabric registers of group 0; the shift ports of groups 1 to 3 pass | P13 and T13, own check |
| sign-off | SIGNOFF PASS at every level | partition OPEN, 27 checks pass (shift variant 27); top OPEN, 26 checks pass, open: slack, clocks, levels | P13, T13 |

## Release 1.0

Release 1.0 is commit 5c41d1f, with its figures from runs P11 and T12
(`runs/closure_p11_t12.rst`). It is **not signed off**: `signoff run
--release` failed at the partition on ir and slack, and the top's whole run
failed on its outline. The hand-off (`make handoff`) is now built from the
P13 and T13 build, and `doc/integration.rst` says what integration receives
and what is open. On the P13 and T13 build, `signoff run --release` fails
at the partition on electrical alone (one slew miss, 28 checks pass) and at
the top on slack, clocks and levels (27 checks pass); excerpts of the
hand-off's summaries are in `runs/excerpts/handoff_*_t13.txt`.

## Status

- Closed in this pass: the top's outline, held to the specification's bound
  by the floorplan (158,242 um2); the top's static IR in both workloads
  (3.04% to 0.821% functional), by an M7 pair on the partitions' middle line
  and a partition abstract whose supply pins are pieces under the top's
  straps, since sign-off's solver draws a block's current from the middle
  of each pin shape; the partition's IR (0.806% to 0.433%), with M5 pairs
  every 2.7 um; capture hold between partitions and spine (-152.0 ps in
  T12), with the clock generator's gates and muxes placed together; the
  top's slew misses; the RTL comparison, with the log's grant kept apart
  from the spine's credit register; the partition's setup, by VT swaps in a
  new partition ECO stage.
- Open, largest first: hold in shift and capture on the links between core
  and fabric registers of group 0, which the flow never repairs because the
  two clocks are asynchronous in its constraints (-82.0 ps); the top's hold
  buffers (16.09%); the top's clock skew and insertion, balanced toward
  the far spine copies; the top's port skew and setup at the walker port
  (108.1 ps, -8.6 ps), from leaves that routing left early; func hold on
  spine registers (-16.5 ps); the partition pin of `u_part7`, whose chain
  routes faster than its estimate (36.1 ps early); the partition's clock
  skew (74.0 ps) and one slew miss (322.7 ps at FF). Each stands in
  `signoff/pending` with its figure.
- In shift mode the ports of groups 1 to 3 count from the ideal edge of their
  group clock, because sign-off's `at_mean_arrival` measures the mean
  arrival over the top's own registers, and these groups clock only
  partition registers. That is a limit of the command. The flat timing
  check, which sees the partitions' registers, stands in for these ports.
  The same sign-off item also holds 8 register paths of group 0 at SS (109
  at FF), which are the design's, so the row in `signoff/pending` is not
  yet a 'tool:' row of its own.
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
