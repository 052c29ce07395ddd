source flow/lib/stage.tcl
open_stage global_route flow

# FILL
# Fill and decap go in before detailed routing, because decap added later can break spacing to wires.
# Each threshold flavour has fillers of its own, so that the implant layers stay continuous along a row.
set fillers {}
foreach vt $vt_list {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_[string map {VT ""} $vt]
    }
}
filler_placement $fillers
check_placement
global_connect

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt \
    -droute_end_iter 64 -verbose 1

# ANTENNAS
# The kit's technology LEF carries no antenna rules, so the check has nothing to repair. It runs so that a rule set
# would be seen.
check_antennas -report_file $build/reports/antenna.rpt

save_stage route
