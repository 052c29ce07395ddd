include = "signoff/galop_ocu.limits.toml"
design = "designs/galop_ocu.json"
patience = 4
name = "galop_ocu-$power_mode"

# Shift power runs as a variant, on the partition's shift run:
# -D power_mode=shift -D power_workload=test=shift -D power_from=shift_from_ns -D power_to=shift_to_ns
# -D part_report=build/signoff/ocu_part-shift/report.json
[vars]
part_views = "build/ocu_part/final"
part_report = "build/signoff/ocu_part-func/report.json"
power_mode = "func"
power_workload = "test=workload"
power_from = "peak_from_ns"
power_to = "peak_to_ns"

# Feed points are the bumps of the 50 um array, VDD and VSS alternating, each on the M9 strap of its net nearest to
# the bump's centre.
[power]
mode = "$power_mode"
workload = "$power_workload"
from_ns = "$power_from"
to_ns = "$power_to"
sources.VDD = [["M9", 44.544, 29.595], ["M9", 44.544, 129.595], ["M9", 44.544, 229.595], ["M9", 44.544, 329.595], ["M9", 44.544, 429.595], ["M9", 44.544, 529.595], ["M9", 44.544, 629.595], ["M9", 44.544, 729.595], ["M9", 94.544, 79.595], ["M9", 94.544, 179.595], ["M9", 94.544, 279.595], ["M9", 94.544, 379.595], ["M9", 94.544, 479.595], ["M9", 94.544, 579.595], ["M9", 94.544, 679.595], ["M9", 94.544, 779.595], ["M9", 144.544, 29.595], ["M9", 144.544, 129.595], ["M9", 144.544, 229.595], ["M9", 144.544, 329.595], ["M9", 144.544, 429.595], ["M9", 144.544, 529.595], ["M9", 144.544, 629.595], ["M9", 144.544, 729.595]]
sources.VSS = [["M9", 41.344, 79.595], ["M9", 41.344, 179.595], ["M9", 41.344, 279.595], ["M9", 41.344, 379.595], ["M9", 41.344, 479.595], ["M9", 41.344, 579.595], ["M9", 41.344, 679.595], ["M9", 41.344, 779.595], ["M9", 91.344, 29.595], ["M9", 91.344, 129.595], ["M9", 91.344, 229.595], ["M9", 91.344, 329.595], ["M9", 91.344, 429.595], ["M9", 91.344, 529.595], ["M9", 91.344, 629.595], ["M9", 91.344, 729.595], ["M9", 141.344, 79.595], ["M9", 141.344, 179.595], ["M9", 141.344, 279.595], ["M9", 141.344, 379.595], ["M9", 141.344, 479.595], ["M9", 141.344, 579.595], ["M9", 141.344, 679.595], ["M9", 141.344, 779.595]]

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
