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

![galop_ocu layout, T28 on release 1.0's RTL](runs/pictures/galop_ocu.png)

The design is **not signed off**. The RTL of this commit mends five faults
of release 1.0: fill requests of the miss buffer leave oldest slot first, the
register bridge is a four-phase handshake that no reset can make repeat or
complete a transfer, an MBIST start written during the sweep after a
core reset no longer leaves `STATUS[0]` at 0 (`runs/rtl_mends_p24_t33.rst`),
a start is passed on only while no run of that partition is pending, so
`STATUS[0]` reads 0 through every run (`runs/clock_slices_p26.rst`), and a
fill response for the page of an active change is marked stale whenever it
arrives, so a fill that comes just before the release is never written
(`runs/fill_stale_p27.rst`). The partition's clock tree stage copies clock
gates whose registers spread across the block, and gives registers that a
shared leaf leaves early a delay chain of their own. P29, the partition of
this RTL and flow from a clean build at 68e62bc, is signed off (SIGNOFF PASS in both
variants) and meets the plan's clock skew again (43.7 ps, insertion 386.0
to 429.7 ps, `runs/part_p29_t38x.rst`); P30, laid out again from synthesis
with the flow of this commit, repeats it figure for figure and is signed off
too (`runs/closure_p30_t41.rst`); the table gives their figures. The top
is not routed on this RTL: the last finished top layout is T28, of release
1.0's RTL (e2982d3), whose figures the table gives and marks so. The top of
this RTL (T41) reached global route on P30's early views. Every miss stands in
`signoff/pending`. The runs are listed in `runs/runs.rst`, T26 to T28 are recorded in
`runs/closure_t27.rst`, the trials P23 and T30 in `runs/closure_p23.rst`, the trials T28s, T31 and T32 in `runs/closure_t32.rst`, and earlier runs in the records that
`runs/runs.rst` names.

| target | required | measured | run |
|---|---|---|---|
| throughput | 9.6 G checks/s (8 per core cycle) | 8.0 checks/cycle at 833.3 ps, 9.6 G checks/s; the top's goal passes | T28 sign-off (release 1.0's RTL), top bench `+test=workload`; the top bench passes on this RTL (make check) |
| hit latency | at most 7 cycles west to east | exactly 7 (RTL) | both benches' workload runs |
| core clock, setup at SS, func | 833.3 ps, no negative slack | partition +6.6 ps; top (release 1.0's RTL) +8.5 ps at `req_valid[7]` into `u_part7`; T41 -82.4 ps at its global route estimate on P30's global route views (T37x read the same on P28's), not routed | P29 and P30 sign-off; T28 sign-off; T41 |
| hold at SS and FF | no negative slack in any mode | partition +7.9 ps at FF in every mode, +19.1 ps at TT, +24.1 ps at SS; top (release 1.0's RTL) func +9.4 ps at SS, +12.6 ps at TT, +0.6 ps at FF; capture +20.7, +12.6 and +1.8 ps; in shift only the 852 ports of groups 1 to 3 miss (-641.5 ps at SS against the ideal clock edge, see Status) | P29 and P30 sign-off; T28 sign-off |
| port skew | port registers within 41.7 ps of the mean | partition 19.2 ps at SS, passes; top (release 1.0's RTL) 29.1 ps in func at SS, 20.8 ps at TT, 16.0 ps at FF, passes in every mode | P29 and P30, T28 sign-off |
| partition utilization and shape | 54%, about 2:1 | 56.8% routed, 172.21 x 86.94 um core (1.98); outline 15,536 um2 against 15,550 | P29 and P30, own check and sign-off goal |
| top outline | at most 158,300 um2 | 158,242 um2, the spine held to the bound | T28 sign-off goal |
| top channels | at most 12 um | 10.84 um | T28, own check |
| cells | about 217,000 | 215,432 synthesized (8 x 25,079 + 14,800); P29 31,976 cells after the back end | P29 and P30 own check, T38x synthesis |
| tracker entries | 16 to 48 | 40 | `runs/tracker_size.rst` |
| SLVT share | at most 28% of cells | 0% at both levels | P29, P30 and T28, own checks |
| hold buffers | under 8% of cell area | partition 4.04% (3,122 buffers); top (release 1.0's RTL) 10.65% (4,397 cells, 444.81 um2, mostly HB4xp67 delay cells); the 233 port buffers that the ECO made HB2xp67 are counted as port buffers (as hold cells, 11.06%) | P29, P30 and T28, own checks |
| clock skew | 60 ps (plan) | partition 43.7 ps, insertion 386.0 to 429.7 ps against 450 ps, both pass (release 1.0's P19: 54.8 ps, 404.9 to 459.8 ps); top (release 1.0's RTL) 112.6 ps, insertion 831.2 to 943.8 ps | P29, P30 and T28, own checks |
| static IR, functional | 3% per rail at 1.25x peak (0.6% partition, 1.8% top at peak) | partition VDD 0.428%, VSS 0.295%, 28.20 mW; top (release 1.0's RTL) VDD 0.760%, VSS 0.726%, 238.4 mW; both pass | P29 and P30, T28 sign-off |
| static IR, shift | as above | partition VDD 0.090%, VSS 0.075%, 10.16 mW; top (release 1.0's RTL) VDD 0.325%, VSS 0.352%, 88.5 mW; both pass | P29, P30 and T28 sign-off, shift variant |
| slew | 320 ps (Liberty) | partition 302.0 ps at SS, passes; top (release 1.0's RTL) 280.5 ps at SS, passes | P29 and P30, T28 sign-off |
| scan chains | balanced within each group, no chain crosses a group | partition chains of 1,995 and 1,996 flops, shift simulation passes on all four (P29's final database); top 32 chains of 2,655 and 2,656 flops in group 0 and 1,995 and 1,996 in groups 1 to 3, shift simulation passes on all 32 (T41's global route database, scan stitched, not routed; T33's passed too) | P29, P30 and T41, own checks |
| DRC and LVS | clean | partition drc passes on its sampled windows (36 of 162), lvs passes; top (release 1.0's RTL) drc passes on its sampled windows (323 of 1,615), lvs passes | P29 and P30, T28 sign-off |
| RTL comparison | every register proved | partition passes; top (release 1.0's RTL) passes | P29 and P30, T28 sign-off |
| flat timing | no negative slack in any mode at SS and FF | not run on this RTL (the top is not routed); release 1.0's RTL: setup -18.2 ps in func at SS (`req_valid[7]` into `u_part7`'s port clock gate), hold -5.6 ps (func FF) and -4.7 ps (capture FF), shift passes at SS (+32.7 ps) and FF (+4.5 ps) | T28 with P19, own check |
| sign-off | SIGNOFF PASS at every level | partition SIGNOFF PASS (28 checks, shift variant 28); top not run on this RTL; release 1.0's RTL: top OPEN, 28 checks pass, slack open on the shift ports of groups 1 to 3 alone (the 'tool:' rows of `signoff/pending`) | P29 and P30, T28 |

## Release 1.0

Release 1.0 is commit e2982d3. Its figures come from runs P22 and T29, the
`make -j2 signoff` of a clean checkout, which built the flow that e2982d3
carries (89ef1b3's; the later commits change only documents) and repeated
P19 and T28 figure for figure, so P19's and T28's figures are the
release's (the table keeps T28's for the top, and P19's partition figures are
in `runs/closure_p19_t21.rst`). Its RTL carries the three faults that this
commit mends. It is **not signed off**. `signoff run --release` passed at the
partition (29 checks, P19) and failed at the top on slack alone (29 checks
pass, T28, whose databases T29 repeated byte for byte): the three shift
rows of `signoff/pending`, which are the command's limit, not the design's.
The release bars pass for every other check. The own checks that stay open
are listed under Status. `make handoff` on the clean run's build collected
38 files, and its manifest names e2982d3 with a clean tree;
`doc/integration.rst` says what integration receives and what is open.
Excerpts of the hand-off's summaries are in `runs/excerpts/handoff_*_t28.txt`.
The earlier mark, commit 5c41d1f with runs P11 and T12, is withdrawn.

## Status

- P30, T40 and T41 (`runs/closure_p30_t41.rst`): the top now starts on the
  views of the partition's global route database (`make views-early-part`)
  and reads the routed partition's views from its ECO on, which first runs
  the abstract check: same pins, and no top wire where the routed abstract
  blocks and the early one did not. T40, the first top on early views, drew
  an M6 strap of its grid through a 0.924 um strip along the south edge of
  `u_part5` and `u_part7` that the early abstract left open and the routed
  partition's own M6 wires use; the check failed it on 169 shapes, and T40
  was dropped. The partition's abstract now blocks M1 to M6 over its whole
  outline, the same at every stage. P30, the partition from synthesis,
  repeats P29 in every stage, every router count and every sign-off item,
  and passes sign-off in both variants and every own check. The shift
  variant's first run, at three jobs beside two other heavy runs, failed
  the RTL comparison alone (50 RTL registers left without a partner, 200
  next states read as different); run again alone it passed, as the
  functional run of the same databases did. T41, the top of
  this RTL on P30's early views, reached global route with no overflow,
  setup -82.4 ps (TNS -2,832.7 ps) and hold -9.0 ps at the stage's estimate,
  as T37x did on P28's views; its detailed route was started at twelve
  threads and did not finish, so it has no ECO, sign-off or own checks.
- P29 (`runs/part_p29_t38x.rst`): the partition of this RTL, laid out
  from synthesis at 68e62bc after P28's build was lost, repeats P28 stage
  for stage up to global route. Detailed routing now runs at twelve
  threads, with the same result as at eight; it cleared P28's last 23
  violations in its stubborn-tile iteration and ended clean after 11,299 s.
  Sign-off passes in both variants (setup +6.6 ps at SS, hold +7.9 ps at FF,
  IR 0.428% functional and 0.090% in shift), and every own check of the
  partition passes, the clock check at 43.7 ps of skew and 386.0 to
  429.7 ps of insertion. The partition bench (12 runs) and the top bench
  (13 runs) pass on this RTL.
- Trial T38x took the top of this RTL to its clock tree stage on P29's
  global route views. Its register tree leaves, held within 32 ps by the
  balancing, spread to 135 ps at the stage's closing legalization, and the
  registers' clock paths part 230 ps below the root, so 5% OCV on the rest
  costs register paths about 75 ps. Both come first in the top's next run.
- Trial T37x took the top of this RTL to global route on views of P28's
  global route database: no overflow, setup -82.4 ps and hold -9.0 ps at
  the stage's estimate, as T35 read on P24's views. The worst path is the
  key table's write decode (`key_index[3]_reg` into
  `u_keys.table_entry[70]_reg`), whose capture clock arrives 103 ps before
  its launch clock, with two hold cells (281 ps) on it: the top's register
  tree skew, which comes first in the top's next run. Trial T36x copied the
  top's three clock gates with spread registers and moved the top's skew by
  2.3 ps; it is not kept.
- The partition of the RTL before the last mend signs off (P24, SIGNOFF PASS in both variants):
  setup +6.9 ps, hold +6.2 ps, slew 295.9 ps at SS. Its own clock check
  misses: skew 100.5 ps and insertion 410.2 to 510.7 ps, latest at the raw
  read registers (`raw_word[235]_reg`), where P19 read 54.8 ps and 459.8 ps
  with the same flow. The cause, one clock gate driving registers along the
  whole SRAM row, is traced in `runs/clock_slices_p26.rst`. The top's request
  valid inputs read -100.4 ps at T33's clock tree stage on P24's views, so
  the partition's tree came first (P26, P28). The chain map, the
  scan shift simulation of both levels (the top on T33's global route
  database), the partition's scan_en settling and the four-state check on
  both synthesized netlists pass; flat timing and the top's own timing,
  clock and target checks were not run on this RTL.
- P26 (`runs/clock_slices_p26.rst`): the partition with clock gate copies
  and the balancing's two-thirds rule, routed with no violation, ECO
  estimate setup +5.5 ps and hold +4.0 ps. Its global route database read
  skew 43.4 ps and insertion 416.7 to 460.1 ps on the own check's estimate
  (P24's: 88.2 ps, 424.3 to 512.5 ps). On its final database with the
  flow's extraction the own clock check passes: skew 52.9 ps, insertion
  379.2 to 432.1 ps. Its functional sign-off passes (SIGNOFF PASS, 28 checks, setup +5.5 ps, hold +4.0 ps at FF); its shift variant and its other own checks were not run, since P28 replaces it. The trial T35 took this RTL's top on P24's views to
  global route: no overflow, setup -82.5 ps, hold -13.0 ps.
- The top of this RTL (T33) stops at global route: no overflow, setup
  -106.0 ps (TNS -3,372.7 ps) and hold -16.9 ps at the stage's estimate.
  It has no routed database and no sign-off.
- On release 1.0's RTL the top reads OPEN in T28, with every check but slack passing, and slack
  open only on the shift ports below. T28 is T24's layout with the ECO of
  89ef1b3, which adds two things to the clock cell step of c063009. Its
  timing step reads the constraints after the parasitics, so that the port
  budgets' reference register is picked on extracted arrivals (read first,
  it was picked on unloaded nets, and the step read the request inputs 6 ps
  better than sign-off). And a hold miss that no swap could mend, such as a
  request input whose only cell is its RVT port buffer, takes HB2xp67 in
  place of a BUFx2 wherever the routed vias fit the hold cell's pins, so no
  wire changes (233 port buffers). The first try, T27, let a via stand 4 nm
  past the new pin on six cells, and sign-off's routing check read six M1
  spacing faults; the test now compares the via's cover on both cells.
- T26, the same layout with the ECO of c063009 alone, read hold at FF
  -1.4 ps on two request inputs. 2acfeca (the partition's request valid
  branch, P21) was taken back in 080a82e: its top build T25 read setup
  -15.3 ps and hold -28.2 ps, while T24's layout on P19's views came within
  2.4 ps. Whether P21's views or the top's own balancing caused T25's late
  walker register was not separated.
- Trials P23 and T30 (`runs/closure_p23.rst`) sized up the repeaters of
  the partition's clock trunk, which gained 16 ps at the estimate but only
  about 9 ps routed, so the insertion stayed at 459.9 ps and the skew
  rose to 60.3 ps, and brought back the request valid branch. The top
  rebuilt on those views (T30) read setup -19.2 ps and hold -17.4 ps at FF
  on its own paths, because its tree's target moved 49 ps later with the
  new placement. Neither is kept; the flow is that of release 1.0.
- Trials T28s, T31 and T32 (`runs/closure_t32.rst`) worked on the top's
  register tree on P19's views. A skew step in the ECO (T28s) gained 3.9 ps.
  Legalizing the tree before its balancing (T31) held the clock tree
  stage's estimate within 33 ps, but routing spread the registers over
  139 ps again, because the routed clock wires are 42 ps faster than their
  M5 estimate on average and up to 122 ps on the long branches to the
  spine copies, which set the balancing's target. Balanced on M7 wires
  (T32), the top read setup +9.3 ps and hold +0.3 ps at FF at sign-off,
  skew 90.6 ps and hold cells 10.25%, but flat hold -12.2 ps at FF, since
  the ECO aligns the partition pins at SS only. None is kept; the flow is
  that of release 1.0.
- Open at the top: the clock skew (112.6 ps) and insertion (up to
  943.8 ps), the hold cells at 10.65%, flat setup at the request valid fork
  (-18.2 ps, which 2acfeca had mended inside the partition) and flat hold at
  FF (-5.6 ps, request inputs of `u_part1` whose port buffers could not be
  swapped and whose clock chain is LVT throughout). Each stands in
  `signoff/pending` with its figure.
- The top's clock tree and global route stages still read the constraints
  before the parasitics; that was left as it is, because it would move the
  routing of the build of record.
- In shift mode the ports of groups 1 to 3 count from the ideal edge of their
  group clock, because sign-off's `at_mean_arrival` measures the mean
  arrival over the top's own registers, and these groups clock only
  partition registers. That is a limit of the command. These ports are the
  only shift misses in T28 at SS, TT and FF, so those items stand in
  `signoff/pending` as rows whose reason starts with 'tool:'. The flat
  timing check stands in for these ports into the partitions' registers
  outside clock gates and passes in shift (+32.7 ps at SS, +4.5 ps at FF).
  In shift it holds `scan_en` at 1, and OpenSTA then passes no clock edge
  through a clock gate whose test enable is held at 1, so registers behind
  clock gates, the west port registers among them, are not timed there; they
  load their scan input in shift. Signoff 1.6d,
  unchanged since T14, read them so again in T24 to T28 (-641.5 ps at SS on
  852 endpoints in T28).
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
