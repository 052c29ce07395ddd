include = "signoff/galop_ocu.limits.toml"
design = "designs/galop_ocu.json"
patience = 4
name = "galop_ocu-$power_mode"

# Shift power runs as a variant, on the partition's shift run:
# -D power_mode=shift -D power_workload=test=shift -D part_report=build/signoff/ocu_part-shift/report.json
[vars]
part_views = "build/ocu_part/final"
part_report = "build/signoff/ocu_part-func/report.json"
power_mode = "func"
power_workload = "test=workload"

# Feed points are the bumps of the 50 um array, VDD and VSS alternating, each on the M9 strap of its net nearest to
# the bump's centre.
[power]
mode = "$power_mode"
workload = "$power_workload"
sources.VDD = [["M9", 44.463, 29.865], ["M9", 44.463, 129.865], ["M9", 44.463, 229.865], ["M9", 44.463, 329.865], ["M9", 44.463, 429.865], ["M9", 44.463, 529.865], ["M9", 44.463, 629.865], ["M9", 44.463, 729.865], ["M9", 94.463, 79.865], ["M9", 94.463, 179.865], ["M9", 94.463, 279.865], ["M9", 94.463, 379.865], ["M9", 94.463, 479.865], ["M9", 94.463, 579.865], ["M9", 94.463, 679.865], ["M9", 94.463, 779.865], ["M9", 144.463, 29.865], ["M9", 144.463, 129.865], ["M9", 144.463, 229.865], ["M9", 144.463, 329.865], ["M9", 144.463, 429.865], ["M9", 144.463, 529.865], ["M9", 144.463, 629.865], ["M9", 144.463, 729.865]]
sources.VSS = [["M9", 41.263, 79.865], ["M9", 41.263, 179.865], ["M9", 41.263, 279.865], ["M9", 41.263, 379.865], ["M9", 41.263, 479.865], ["M9", 41.263, 579.865], ["M9", 41.263, 679.865], ["M9", 41.263, 779.865], ["M9", 91.263, 29.865], ["M9", 91.263, 129.865], ["M9", 91.263, 229.865], ["M9", 91.263, 329.865], ["M9", 91.263, 429.865], ["M9", 91.263, 529.865], ["M9", 91.263, 629.865], ["M9", 91.263, 729.865], ["M9", 141.263, 79.865], ["M9", 141.263, 179.865], ["M9", 141.263, 279.865], ["M9", 141.263, 379.865], ["M9", 141.263, 479.865], ["M9", 141.263, 579.865], ["M9", 141.263, 679.865], ["M9", 141.263, 779.865]]

[files]
synth = "build/galop_ocu/synth.v"
odb = "build/galop_ocu/final/galop_ocu.odb"
gds = "build/galop_ocu/final/galop_ocu.gds"

[[mode]]
name = "func"
sdc = ["constraints/galop_ocu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/galop_ocu/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/galop_ocu/capture.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/common/fakeram_256x64.sv"]

[[macro]]
name = "ocu_part"
lef = "$part_views/ocu_part.lef"
lib = { slow = "$part_views/ocu_part_SS.lib", typical = "$part_views/ocu_part_TT.lib", fast = "$part_views/ocu_part_FF.lib" }
gds = "$part_views/ocu_part.gds"
report = "$part_report"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the netlist after synthesis; the RTL passes scan_out through from the partitions, which tie it low"
