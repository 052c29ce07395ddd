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

The design is **not signed off**. Runs P16 (partition) and T19 (top) are
one `make signoff` from a clean checkout of 26d268c, and both levels stand
OPEN: every miss that remains stands in `signoff/pending`. P16 repeats P15
figure for figure, and T19 repeats the trial T18, whose delay cells at the
inputs it was the first clean run of. The table gives each target against
the figure of that run unless it names another; the runs are listed in
`runs/runs.rst`, and P16 and T19, with the trials P17, P18 and T20, are
recorded in `runs/closure_p16_t19.rst` (earlier runs in
`runs/closure_p15_t17.rst`, `runs/closure_t15.rst`,
`runs/closure_p14_t14.rst` and `runs/closure_p13_t13.rst`).

| target | required | measured | run |
|---|---|---|---|
| throughput | 9.6 G checks/s (8 per core cycle) | 8.0 checks/cycle at 833.3 ps, 9.6 G checks/s; the top's goal passes | T19 sign-off, top bench `+test=workload` |
| hit latency | at most 7 cycles west to east | exactly 7 (RTL) | both benches' workload runs |
| core clock, setup at SS, func | 833.3 ps, no negative slack | partition +5.7 ps; top +5.5 ps | P16, T19 sign-off |
| hold at SS and FF | no negative slack in any mode | partition +5.9 ps in every mode; top func +1.7 ps at SS and +9.7 ps at TT, -11.3 ps at FF on three request valid ports into partitions, where the 5% derate on the top's clock tree meets a short path inside the partition; capture -4.1 ps at FF (1); in shift only the ports of groups 1 to 3 miss at SS and TT (-635.3 ps, ideal clock edge, see Status), and at FF also `req_valid[0]` | P16, T19 sign-off |
| port skew | port registers within 41.7 ps of the mean | partition 21.6 ps, passes; top 69.6 ps in func at SS (4 of 123 registers over), 42.9 ps at FF, shift and capture pass | P16, T19 sign-off |
| partition utilization and shape | 54%, about 2:1 | 56.8% routed, 171.83 x 86.94 um core (1.98); outline 15,502 um2 against 15,550 | P16, own check and sign-off goal |
| top outline | at most 158,300 um2 | 158,242 um2, the spine held to the bound | T19 sign-off goal |
| top channels | at most 12 um | 10.84 um | T19, own check |
| cells | about 217,000 | 214,253 synthesized (8 x 24,935 + 14,773); 284,427 after the back end | P16 and T19, own check |
| tracker entries | 16 to 48 | 40 | `runs/tracker_size.rst` |
| SLVT share | at most 28% of cells | 0% at both levels | P16 and T19, own checks |
| hold buffers | under 8% of cell area | partition 4.66% (3,589 buffers); top 11.34% (4,646 cells, 471.55 um2, mostly HB4xp67 delay cells), down from 24.61% in T14 | P16 and T19, own checks |
| clock skew | 60 ps (plan) | partition 74.0 ps; top 118.0 ps, insertion 855.1 to 973.0 ps | P16 and T19, own checks |
| static IR, functional | 3% per rail at 1.25x peak (0.6% partition, 1.8% top at peak) | partition VDD 0.284%, VSS 0.433%, 28.29 mW; top VDD 0.784%, VSS 0.756%, 237.4 mW; both pass | P16, T19 sign-off |
| static IR, shift | as above | partition 0.096%, 10.22 mW; top VDD 0.310%, VSS 0.313%, 88.3 mW; both pass | P16 and T19 sign-off, shift variant |
| slew | 320 ps (Liberty) | partition 322.7 ps at FF at one ICG's test enable; top passes | P16, T19 sign-off |
| scan chains | balanced within each group, no chain crosses a group | partition chains of 1,995 and 1,996 flops, shift simulation passes on all four; top 32 chains of 2,653 and 2,654 flops in group 0 and 1,995 and 1,996 in groups 1 to 3, shift simulation passes on all 32 | P16 and T19, own checks |
| DRC and LVS | clean | partition drc and lvs pass; top drc passes on its sampled windows (323 of 1,615), lvs passes | P16, T19 sign-off |
| RTL comparison | every register proved | partition passes; top passes | P16, T19 sign-off |
| flat timing | no negative slack in any mode at SS and FF | setup -7.6 ps in func at SS, passes elsewhere; hold -19.0 ps (func SS), -21.6 ps (func FF), -28.5 and -8.5 ps (capture SS and FF), -12.3 ps (shift FF); shift at SS passes (+20.1 ps) | P16 and T19, own check |
| sign-off | SIGNOFF PASS at every level | partition OPEN, 27 checks pass (shift variant 27), electrical open; top OPEN, 26 checks pass, open: slack, clocks, levels | P16, T19 |

## Release 1.0

Release 1.0 is commit 5c41d1f, with its figures from runs P11 and T12
(`runs/closure_p11_t12.rst`). It is **not signed off**. The hand-off
(`make handoff`) is now built from P16 and T19, the build of the clean
`make signoff` of 26d268c, and `doc/integration.rst` says what integration
receives and what is open. On that build `signoff run --release` failed at
the partition on electrical alone (one slew miss, 28 checks pass) and at
the top on slack, clocks and levels (27 checks pass), the items of
`signoff/pending`. Excerpts of the hand-off's summaries are in
`runs/excerpts/handoff_*_t19.txt`.

## Status

- Open, largest first, in the clean run T19: hold at three request valid
  ports into partitions at FF (-11.3 ps), where the 5% derate on the
  clock paths of the top's reference register and the partition's west port
  register, with no reconvergence credit for an input, meets a short path
  inside the partition; the top's port skew (69.6 ps at the heads of scan
  chains 0 to 3, the log's report registers); the top's clock skew and
  insertion; the hold cells still over 8%; the partition's clock skew
  (74.0 ps) and one slew miss (322.7 ps at FF at one scan_en leaf). Each
  stands in `signoff/pending` with its figure.
- The delay cells at the inputs (b8b96e8) had their first clean run in
  T19: every walker input passes, and func hold passes at SS and TT, where
  T17 missed on 48 endpoints at FF.
- Since T19 the partition's flow holds `req_valid` for an input 30 ps early
  and legalizes its clock tree before balancing it (79ffc70). In trial P17
  the view's hold at `req_valid` at FF fell from 168.4 to 144.3 ps, a timing
  session on T19's top with those views passed every request valid port at
  FF (worst +12.7 ps), and the routed partition skew fell to 63.5 ps. That
  flow has not had a `make signoff` of its own yet. Cutting the scan_en
  leaves (P17, P18) did not close the slew miss and was not kept, and
  legalizing the top's tree first (T20) moved its skew rather than
  removing it, so the top's tree is unchanged.
- In shift mode the ports of groups 1 to 3 count from the ideal edge of their
  group clock, because sign-off's `at_mean_arrival` measures the mean
  arrival over the top's own registers, and these groups clock only
  partition registers. That is a limit of the command. At SS and TT these
  ports are the only shift misses in T19, as in T17, so both items stand in
  `signoff/pending` as rows whose reason starts with 'tool:'; at FF the same
  item also holds one design miss (`req_valid[0]`). The flat timing check,
  which sees the partitions' registers, stands in for these ports and passes
  at SS (+20.1 ps). Signoff 1.6d, unchanged since T14, read them so again in
  T19.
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
| `make integration-tables PART_RUN=P16 TOP_RUN=T19` | the outline, placement, pin and clock-insertion tables of `doc/integration_tables.rst`, from the build's final views |
| `make scan-map` | the map of chains and groups, `doc/scan_map.rst`, from the chain tables of both scan stages |
| `make pictures` | layout and clock-tree pictures of both final databases |

`build/` is a work folder; each stage redoes only when the content of its
inputs changes.
