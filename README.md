# Galop-OCU

Galop-OCU is the home-node memory-ownership checker of a server processor.
It checks every coherent request bound for one memory quadrant's eight
home-node slices against page ownership and key-ID before the request is
serialized. The block is eight hardened partitions (`ocu_part`, one per
slice, each with a four-way ownership cache in four 256x64 SRAMs) under a
top level (`galop_ocu`) that holds the ownership-change sequencer, the fill
arbiter to the ownership-table walker, the key-ID table, the violation log
and an AHB-Lite register port. It is built in ASAP7 for a 1.2 GHz core
clock, with about 213,000 synthesized cells and 32 SRAMs, and full scan in four
staggered shift groups.

![galop_ocu layout](runs/pictures/galop_ocu.png) ![ocu_part layout](runs/pictures/ocu_part.png)

The design is **not signed off**. The table gives each target against the
latest measured figure, with the commit and run that produced it; the runs
are listed in `runs/runs.rst`.

| target | required | measured | commit, run |
|---|---|---|---|
| throughput | 9.6 G checks/s (8 per core cycle) | 8.0 checks/cycle at 833.3 ps, 9.6 G checks/s (RTL); the top's goals pass | 548b7d3, top bench `+test=workload`; T11e sign-off |
| hit latency | at most 7 cycles west to east | exactly 7 (RTL) | 548b7d3, both benches' workload runs |
| core clock, setup at SS, func | 833.3 ps, no negative slack | partition -4.4 ps at one endpoint (P10); top -17.6 ps at 12 endpoints, TNS -52 ps, on the change-page broadcast into `u_part7` (T11e) | 301393c (P10), 0fb2dd4 (T11e) |
| hold at SS and FF | no negative slack in any mode | partition +7.4 ps in every mode (P10); top -38.3 ps in func at SS and -20.3 ps at FF, -177.5 ps in capture and shift at the register bridge's synchronizers, -579.9 ps in shift on the ports of groups 1 to 3, which count from the ideal clock edge (T11e) | as above |
| port skew | registers on port paths within 41.7 ps of the mean | partition 70.8 ps, 59 of 551 registers over (P10); top 96.3 ps in func at SS, 5 of 122 registers over, shift and capture pass (T11e) | P10, T11e sign-off |
| partition utilization and shape | 54%, about 2:1 | 54.0% placed, 56.8% routed; 171.83 x 86.94 um core (1.98) | P10, own check |
| top channels | at most 12 um | 10.84 um, own check | T11e |
| cells | about 217,000 | 212,547 synthesized (8 x 24,939 + 13,035); 290,304 after the back end | 301393c, P10 and T11e |
| tracker entries | 16 to 48 | 40 | `runs/tracker_size.rst` |
| SLVT share | at most 28% of cells | 0% at both levels | own checks on P10 and T11e |
| hold buffers | under 8% of cell area | partition 5.09% (3,916 buffers); top 23.05% (12,644) | own checks on P10 and T11e |
| static IR, functional | 3% per rail at 1.25x peak (0.6% partition, 1.8% top at peak) | partition 0.724% (VSS), 27.66 mW in the peak window; top 5.76% (VDD) and 4.67% (VSS), 232 mW for the block, worst at the partitions' supply pins | P10 and T11e sign-off |
| static IR, shift | as above | partition 0.193%, 10.09 mW; top 2.10% (VDD) and 1.70% (VSS), 86.7 mW | P10 and T11e sign-off, shift variant |
| scan chains | balanced within each group, no chain crosses a group | partition chains 1,995 and 1,996 flops, shift simulation passes on all four; top 32 chains of 2,544 and 2,545 flops in group 0 and 1,995 and 1,996 in groups 1 to 3, shift simulation passes on all 32 | own checks on P10 and T11e |
| DRC and LVS | clean | partition clean (drc and lvs pass); top drc passes on 320 of 1,596 windows, LVS (traced) passes (T11e) | P10, T11e |
| flat timing | no negative slack in any mode at SS and FF | setup -65.8 ps in func at SS, passes in the other modes and at FF; hold -37.8 ps in func, -177.5 ps in shift and capture at the register bridge's synchronizers; the shift ports of groups 1 to 3 pass | own check on P10 and T11e |
| sign-off | SIGNOFF PASS at every level | partition OPEN, 25 checks pass (P10); top OPEN, 23 checks pass (drc, lvs, routing, equiv and goals among them), misses listed (T11e) | `signoff/pending`, `runs/top_ir_eco.rst` |

## Status

- Closed: the specification, the two protocol models, the RTL of both
  levels (frozen at e999541), the benches (12 runs at the partition, 12 at
  the top, coverage and mutants passing at both levels, in CI), the
  constraints of every mode, and both levels routed to GDS with no router
  violations and their hand-off views (LEF, Liberty per corner, netlist,
  SPEF, SDC per mode). Scan shifts through all 32 chains of the routed
  scan databases. The top passes drc, lvs (traced), routing and equiv.
- Open, largest first: the top's static IR at the partitions' supply pins
  (5.76% on VDD against 1.8%), where the M7 grid over the partitions is next;
  the top's hold buffers (23.05% of its area) and clock skew (312.8 ps);
  synthesis merging the per-partition spine registers into one register
  that drives all eight partitions (the worst setup path, the slew misses and
  most of the RTL comparison); the register bridge's synchronizers in the
  test modes, whose fabric side runs 275 ps late; the partition's IR (0.724%
  against 0.6%), port skew (70.8 ps) and one setup endpoint (-4.4 ps); the
  scan_en path into the clock generator. Each stands in `signoff/pending`
  with its figure, and `runs/` has the records.
- In shift mode the ports of groups 1 to 3 count from the ideal edge of their
  group clock, because sign-off's `at_mean_arrival` measures the mean
  arrival over the top's own registers, and these groups clock only
  partition registers. The flat timing check, which sees the partitions'
  registers, stands in for them and passes these ports.
- The mutants check passes, but three mutants survive the top's benches and
  need better tests: the SRAM wrapper's input compaction (`ocu_sram.sv`, a
  write-data bit stuck at 0, seen only in capture mode, which no bench runs
  functionally); the key table's `write_valid` stuck at 1 in `u_part3`
  (`ocu_key_table.sv`), which should show when the top bench's `core_reset`
  run reads the last key written before a reset, since the write index and
  data keep their values through it, and why it does not is not yet
  analysed; and the decision stage's slot claim taken for every operation
  kind (`ocu_decision.sv`), not yet shown to be observable.
- Both levels were signed off whole in this pass (P10 OPEN, T11e OPEN), and
  every stage ran through make, but `make signoff` has not yet run end to end
  from a clean checkout.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and the
  derivation of sizes and budgets.
- `doc/interface.rst`: ports, field layouts, registers, credits, resets and
  the outcome of every collision, enough to verify from.
- `doc/design_review.rst`: the faults found in the plan, their fixes and the
  runs that cover them.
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
| `make own-checks` | the project's own checks (scan shift, four-state, chains, targets, flat timing) |
| `make signoff` | every level from a clean checkout to GDS, sign-off of both levels and the own checks (hours) |

`build/` is a work folder; each stage redoes only when the content of its
inputs changes.
