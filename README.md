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

The design is **not signed off**. In runs P13 (partition) and T15 (top),
built in the working build folder and signed off whole, the partition ends
OPEN and the top FAIL, the latter against the pending list of its time,
which did not yet name T15's new misses; every miss that remains now stands
in `signoff/pending`. The table gives each target against the latest
measured figure, with the run that produced it; the runs are listed in
`runs/runs.rst`, P13 is recorded in `runs/closure_p13_t13.rst`, T14 in
`runs/closure_p14_t14.rst` and T15 with the ECO trial T14e in
`runs/closure_t15.rst` (the first `make signoff` from a clean checkout, runs
P11 and T12, in `runs/closure_p11_t12.rst`).

| target | required | measured | run |
|---|---|---|---|
| throughput | 9.6 G checks/s (8 per core cycle) | 8.0 checks/cycle at 833.3 ps, 9.6 G checks/s; the top's goal passes | T15 sign-off, top bench `+test=workload` |
| hit latency | at most 7 cycles west to east | exactly 7 (RTL) | both benches' workload runs |
| core clock, setup at SS, func | 833.3 ps, no negative slack | partition +5.7 ps; top -0.8 ps at one endpoint (`req_valid[6]` into `u_part6`) | P13, T15 sign-off |
| hold at SS and FF | no negative slack in any mode | partition +5.9 ps in every mode; top -18.5 ps (SS, 37 endpoints) and -15.8 ps (FF, 51) in func, all but one at the walker inputs, whose port registers routing left 60.6 ps late at FF; the same inputs miss in capture (-3.7 and -8.0 ps) and shift (down to -8.0 ps at FF), and -637.4 ps in shift on the ports of groups 1 to 3 (ideal clock edge, see Status) | P13, T15 sign-off |
| port skew | port registers within 41.7 ps of the mean | partition 21.6 ps, passes; top 73.9 ps in func at SS (4 of 123 registers over), 44.9 ps at FF, shift and capture pass | P13, T15 sign-off |
| partition utilization and shape | 54%, about 2:1 | 56.8% routed, 171.83 x 86.94 um core (1.98); outline 15,502 um2 against 15,550 | P13, own check and sign-off goal |
| top outline | at most 158,300 um2 | 158,242 um2, the spine held to the bound | T15 sign-off goal |
| top channels | at most 12 um | 10.84 um | T15, own check |
| cells | about 217,000 | 214,253 synthesized (8 x 24,935 + 14,773); 284,346 after the back end | P13 and T15, own check |
| tracker entries | 16 to 48 | 40 | `runs/tracker_size.rst` |
| SLVT share | at most 28% of cells | 0% at both levels | P13 and T15, own checks |
| hold buffers | under 8% of cell area | partition 4.66% (3,589 buffers); top 11.22% (4,565 cells, mostly HB4xp67 delay cells), down from 24.61% in T14 | P13 and T15, own checks |
| clock skew | 60 ps (plan) | partition 74.0 ps; top 119.6 ps, insertion 857.7 to 977.3 ps | P13 and T15, own checks |
| static IR, functional | 3% per rail at 1.25x peak (0.6% partition, 1.8% top at peak) | partition VDD 0.284%, VSS 0.433%, 28.29 mW; top VDD 0.784%, VSS 0.756%, 237.4 mW; both pass | P13, T15 sign-off |
| static IR, shift | as above | partition 0.096%, 10.22 mW; top VDD 0.310%, VSS 0.310%, 88.3 mW; both pass | P13 and T15 sign-off, shift variant |
| slew | 320 ps (Liberty) | partition 322.7 ps at FF at one ICG's test enable; top 457 ps at SS at 6 pins, three delay cells on 91 um nets into the spine | P13, T15 sign-off |
| scan chains | balanced within each group, no chain crosses a group | partition chains of 1,995 and 1,996 flops, shift simulation passes on all four; top 32 chains of 2,653 and 2,654 flops in group 0 and 1,995 and 1,996 in groups 1 to 3, shift simulation passes on all 32 | P13 and T15, own checks |
| DRC and LVS | clean | partition drc and lvs pass; top drc passes on its sampled windows (323 of 1,615), lvs passes | P13, T15 sign-off |
| RTL comparison | every register proved | partition passes; top passes | P13, T15 sign-off |
| flat timing | no negative slack in any mode at SS and FF | setup -7.1 ps in func at SS, passes elsewhere; hold -30.0 ps (func SS), -22.5 ps (func FF), -36.1 and -14.7 ps (capture SS and FF), -3.5 and -7.9 ps (shift SS and FF) | P13 and T15, own check |
| sign-off | SIGNOFF PASS at every level | partition OPEN, 27 checks pass (shift variant 27); top FAIL, 25 checks pass, failed: slack, electrical, open: clocks, levels | P13, T15 |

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
hand-off's summaries are in `runs/excerpts/handoff_*_t14.txt`. The hand-off
stays on T14: T15 has far fewer hold buffers but misses hold at the walker
inputs and slew at three delay cells, where T14 came closer to sign-off.

## Status

- Closed or nearly closed in this pass: the top's hold buffers, from 24.61%
  to 11.22% of its cell area, with a 10 ps hold margin for scan links
  within one leaf (30 ps elsewhere) and HB4xp67 delay cells in place of
  BUFx2; the walker ports' setup (-2.9 ps in T14, passes); `u_part2`'s pin,
  now placed by the ECO at the swap nearest its target (own alignment
  passes at every partition); the spine's fill request copies at FF, by the
  ECO's hold swaps. The same ECO on T14's route (T14e) left one hold miss in
  func (-2.4 ps at FF) and one in capture (-3.4 ps at SS).
- Opened by T15: hold at the walker inputs (-18.5 ps at SS, -15.8 ps at
  FF), whose port registers routing left late where T14's came out early,
  with no cell left on the input paths to slow; slew at three delay cells
  that drive 91 um nets into the spine (457 ps at SS), for which the flow now
  makes such cells BUFx2 (run T16, routed after this record, not signed
  off).
- Open, largest first: the walker inputs above; the top's clock skew and
  insertion (119.6 ps, up to 977.3 ps); the top's port skew (73.9 ps at the
  log's report registers); the hold buffers still over 8%; the partition's
  clock skew (74.0 ps) and one slew miss (322.7 ps at FF at one scan_en
  leaf), which three fixes have not closed. Each stands in `signoff/pending`
  with its figure.
- In shift mode the ports of groups 1 to 3 count from the ideal edge of their
  group clock, because sign-off's `at_mean_arrival` measures the mean
  arrival over the top's own registers, and these groups clock only
  partition registers. That is a limit of the command, and the flat timing
  check, which sees the partitions' registers, stands in for these ports.
  In T14 they were the only shift misses at SS and TT, and both items stood
  as rows whose reason starts with 'tool:'. In T15 the same items also hold
  walker inputs, which are the design's, so they are design rows again.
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
