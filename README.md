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

![galop_ocu layout, T42](runs/pictures/galop_ocu.png)

The design is **not signed off**. Its RTL differs from release 1.0 in five
mends: fill requests of the miss buffer leave oldest slot first, the register
bridge is a four-phase handshake that no reset can make repeat or complete a
transfer, an MBIST start is taken only after the partition's post-reset
sweep and only while no run of that partition is pending, and a fill
response for the page of an active change is always marked stale. The
partition of this RTL is signed off in both variants (P31, which repeats
P29 and P30 figure for figure). The top of this RTL is routed and closed
in setup and in functional and capture hold (T42), but fails sign-off on
one port register's skew and two slews, and its clock skew, insertion, hold cell area and shift port
figures are worse than release 1.0's (T28). The table gives T42's figures,
and every miss stands in `signoff/pending`. The runs are listed in
`runs/runs.rst`, and P31 and T42 are recorded in `runs/closure_p31_t42.rst`.

| target | required | measured | run |
|---|---|---|---|
| throughput | 9.6 G checks/s (8 per core cycle) | 8.0 checks/cycle at 833.3 ps, 9.6 G checks/s; the top's goal passes | T42 sign-off, top bench `+test=workload` |
| hit latency | at most 7 cycles west to east | exactly 7 (RTL) | both benches' workload runs |
| core clock, setup at SS, func | 833.3 ps, no negative slack | partition +6.6 ps; top +9.8 ps at `req_valid[0]` into `u_part0` | P31 and T42 sign-off |
| hold at SS and FF | no negative slack in any mode | partition +7.9 ps at FF in every mode, +19.1 ps at TT, +24.1 ps at SS; top func +0.6 ps at SS, +9.3 ps at TT, +4.0 ps at FF; capture +12.7, +12.3 and +4.0 ps; in shift only the 852 ports of groups 1 to 3 miss (-663.0 ps at SS against the ideal clock edge, see Status) | P31 and T42 sign-off |
| port skew | port registers within 41.7 ps of the mean | partition 19.2 ps at SS, passes; top 46.0 ps in func at SS at `key_data[4]_reg`, one of 123 registers over, misses; 33.9 ps at TT and 25.9 ps at FF pass | P31 and T42 sign-off |
| partition utilization and shape | 54%, about 2:1 | 56.8% routed, 172.21 x 86.94 um core (1.98); outline 15,536 um2 against 15,550 | P31, own check and sign-off goal |
| top outline | at most 158,300 um2 | 158,259 um2, the spine held to the bound | T42 sign-off goal |
| top channels | at most 12 um | 10.84 um | T42, own check |
| cells | about 217,000 | 215,432 synthesized (8 x 25,079 + 14,800); 283,617 after the back end (8 x 31,976 + 27,809) | P31 and T42 own check |
| tracker entries | 16 to 48 | 40 | `runs/tracker_size.rst` |
| SLVT share | at most 28% of cells | 0% at both levels | P31 and T42, own checks |
| hold buffers | under 8% of cell area | partition 4.04% (3,122 buffers), passes; top 12.67% (5,261 cells, 535.09 um2), misses (release 1.0's T28: 10.65%) | P31 and T42, own checks |
| clock skew | 60 ps (plan) | partition 43.7 ps, insertion 386.0 to 429.7 ps against 450 ps, both pass; top 132.5 ps, insertion 883.5 to 1,016.0 ps, both miss (release 1.0's T28: 112.6 ps, 831.2 to 943.8 ps) | P31 and T42, own checks |
| static IR, functional | 3% per rail at 1.25x peak (0.6% partition, 1.8% top at peak) | partition VDD 0.428%, VSS 0.295%, 28.20 mW; top VDD 1.063%, VSS 0.782%, 236.7 mW; both pass | P31 sign-off; T42 power and IR run on the floorplan's feed points |
| static IR, shift | as above | partition VDD 0.090%, VSS 0.075%, 10.16 mW; top VDD 0.350%, VSS 0.320%, 87.75 mW; both pass | P31 sign-off and T42 power and IR, shift variant |
| slew | 320 ps (Liberty) | partition 302.0 ps at SS, passes; top 402.8 ps at `spine_vio_record[447]_reg/D` and 370.7 ps at `spine_vio_record[55]_reg/D` in every mode and corner, misses (see Status) | P31 and T42 sign-off |
| scan chains | balanced within each group, no chain crosses a group | partition chains of 1,995 and 1,996 flops, shift simulation passes on all four; top 32 chains of 2,655 and 2,656 flops in group 0 and 1,995 and 1,996 in groups 1 to 3, shift simulation passes on all 32 | P31 and T42 final databases, own checks |
| DRC and LVS | clean | partition drc passes on its sampled windows (36 of 162), lvs passes; top drc passes on its sampled windows (323 of 1,615), lvs passes | P31 and T42 sign-off |
| RTL comparison | every register proved | partition passes; top passes | P31 and T42 sign-off |
| flat timing | no negative slack in any mode at SS and FF | setup -6.2 ps in func at SS (`flush_ack[7]` into `u_part7`), hold -7.1 ps at FF in func (request flits into `u_part1`), -6.6 ps at SS in func (scan link from `scan_in[5]`), -2.6 ps at FF in capture; shift passes at SS (+12.7 ps) and FF (+5.2 ps) | T42 with P31, own check |
| sign-off | SIGNOFF PASS at every level | partition SIGNOFF PASS (28 checks, shift variant 28); top SIGNOFF FAIL, 26 checks pass, slack open on the shift ports of groups 1 to 3 (the 'tool:' rows of `signoff/pending`), clocks and electrical fail on the port skew and slew misses, now listed | P31 and T42 |

## Release 1.0

Release 1.0 is commit e2982d3. Its figures come from runs P22 and T29, the
`make -j2 signoff` of a clean checkout, which repeated P19 and T28 figure
for figure (P19's partition figures are in `runs/closure_p19_t21.rst`, T28's
in `runs/closure_t27.rst`). Its RTL carries the five faults that this
commit mends. It is **not signed off**. `signoff run --release` passed at the
partition (29 checks, P19) and failed at the top on slack alone (29 checks
pass, T28): the three shift rows of `signoff/pending`, which are the
command's limit, not the design's. Its top figures were clock skew
112.6 ps, insertion 831.2 to 943.8 ps, hold cells 10.65%, flat setup
-18.2 ps and flat hold -5.6 ps at FF in func, and -641.5 ps on the shift
ports. `make handoff` on the clean run's build collected 38 files, and its
manifest names e2982d3 with a clean tree; `doc/integration.rst` says what
integration receives from it and what is open. Excerpts of the hand-off's
summaries are in `runs/excerpts/handoff_*_t28.txt`.
The earlier mark, commit 5c41d1f with runs P11 and T12, is withdrawn.

## Status

- Partition (P31, laid out from synthesis with the flow of this commit):
  every stage, every router count and every sign-off figure repeats P29
  and P30. SIGNOFF PASS in both variants, and every own check passes.
- Top (T42, on P31's views): placed, clocked and routed on the views of
  P31's global route database while P31 was routed, then closed by the ECO
  on P31's routed views after the abstract check passed. The detailed route
  ended clean after 13,244 s at seven threads. Setup and hold pass at sign-off in
  `func` and `capture` at every corner. The whole sign-off run reads
  SIGNOFF FAIL: 26 checks pass, slack is open on the shift ports' 'tool:'
  rows, and clocks and electrical fail on misses that were not listed when
  it started and now stand in `signoff/pending`: the port skew of
  `key_data[4]_reg` (46.0 ps against 41.7 ps at SS) and the slews below.
  Static IR is read on the feed points that T42's floorplan wrote.
- Open at the top, each in `signoff/pending` with its figure and cause:
  the slew at two spine registers that take a constant partition output
  over three partitions (402.8 ps against 320 ps), the register tree's
  skew (132.5 ps) and insertion (up to 1,016.0 ps), the hold cells
  (12.67% of the cell area), and flat timing (setup -6.2 ps in func at SS, hold -7.1 ps at FF in
  func and -2.6 ps in capture). The skew, insertion, hold cells, flat
  hold in func and the shift ports below are worse than release 1.0's
  figures (T28: 112.6 ps, 943.8 ps, 10.65%, -5.6 ps and -641.5 ps), so
  the top of this RTL does not yet replace release 1.0's layout.
- In shift mode sign-off times the ports of groups 1 to 3 from the ideal
  edge of their group clock, because its `at_mean_arrival` takes a clock's
  mean arrival over the top's own registers and these group clocks reach
  only partition registers. That is a limit of the command, so those items
  stand in `signoff/pending` as rows whose reason starts with 'tool:'
  (T42: -663.0 ps at SS on 852 ports). The flat timing check stands in for
  them. It holds `scan_en` at 1 in shift, and OpenSTA passes no clock edge
  through a clock gate whose test enable is held at 1, so registers behind
  clock gates are not timed there.
- The partition's shift variant failed the RTL comparison once (P30), when
  run at three jobs beside two other heavy runs, with 50 RTL registers left
  without a partner. Run alone, the same databases passed. The cause was
  not found.
- The top's clock tree and global route stages read the constraints before
  the parasitics, while its ECO reads them after.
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
| `tb/bridge` | the register bridge alone, with skewed crossings and late synchronizers, swept over each reset's phase |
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
| `make check` | the landing checks (CI's test command): sign-off of sources, benches and mutants at both levels, the bench of the register bridge alone, the partition flow through global placement with the flow's own checks, the floorplan check, and the early constraint checks of both levels |
| `make model` | runs both protocol models (outside CI, about a minute) |
| `make place-part`, `make place-top` | synthesis, floorplan and placement of each level |
| `make views-early-part` | the partition's timing views and abstract from its global route database, on which the top is placed, clocked and routed while the partition is routed |
| `make own-checks` | the project's own checks (scan shift, four-state, chains, targets, clock trees, flat timing, feed points); a miss passes only where `signoff/pending` lists it |
| `make signoff` | every level from a clean checkout to GDS, sign-off of both levels with their figures recorded, the own checks, the IR maps and the pictures (hours: the partition's detailed route takes 3.1 h at twelve threads, and the top's stages up to its detailed route run beside it) |
| `make handoff` | the hand-off from the signed-off build into `build/handoff`: ODB, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode, timing and IR summaries, and a manifest |
| `make integration-tables PART_RUN=P19 TOP_RUN=T28` | the outline, placement, pin and clock-insertion tables of `doc/integration_tables.rst`, from the build's final views |
| `make scan-map` | the map of chains and groups, `doc/scan_map.rst`, from the chain tables of both scan stages |
| `make pictures` | layout and clock-tree pictures of both final databases |

`build/` is a work folder; each stage redoes only when the content of its
inputs changes.
