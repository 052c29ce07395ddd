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
# the bump's centre. The lists are generated: flow/galop_ocu/power.tcl writes them to build/galop_ocu/power_sources.toml
# at the floorplan, and they are copied here.
[power]
mode = "$power_mode"
workload = "$power_workload"
from_ns = "$power_from"
to_ns = "$power_to"
sources.VDD = [["M9", 44.274, 44.175], ["M9", 44.274, 144.175], ["M9", 44.274, 244.175], ["M9", 44.274, 344.175], ["M9", 44.274, 444.175], ["M9", 44.274, 544.175], ["M9", 44.274, 644.175], ["M9", 44.274, 744.175], ["M9", 94.274, 94.175], ["M9", 94.274, 194.175], ["M9", 94.274, 294.175], ["M9", 94.274, 394.175], ["M9", 94.274, 494.175], ["M9", 94.274, 594.175], ["M9", 94.274, 694.175], ["M9", 94.274, 794.175], ["M9", 144.274, 44.175], ["M9", 144.274, 144.175], ["M9", 144.274, 244.175], ["M9", 144.274, 344.175], ["M9", 144.274, 444.175], ["M9", 144.274, 544.175], ["M9", 144.274, 644.175], ["M9", 144.274, 744.175]]
sources.VSS = [["M9", 41.074, 94.175], ["M9", 41.074, 194.175], ["M9", 41.074, 294.175], ["M9", 41.074, 394.175], ["M9", 41.074, 494.175], ["M9", 41.074, 594.175], ["M9", 41.074, 694.175], ["M9", 41.074, 794.175], ["M9", 91.074, 44.175], ["M9", 91.074, 144.175], ["M9", 91.074, 244.175], ["M9", 91.074, 344.175], ["M9", 91.074, 444.175], ["M9", 91.074, 544.175], ["M9", 91.074, 644.175], ["M9", 91.074, 744.175], ["M9", 141.074, 94.175], ["M9", 141.074, 194.175], ["M9", 141.074, 294.175], ["M9", 141.074, 394.175], ["M9", 141.074, 494.175], ["M9", 141.074, 594.175], ["M9", 141.074, 694.175], ["M9", 141.074, 794.175]]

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

[[allow]]
what = "constant_output"
names = ["walk_req_data[44]"]
reason = "bit 4 of the walker request ID is the zero field between partition and slot"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ, which start a transfer, differ from IDLE and BUSY in bit 1 alone"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["request_toggle_reg", "ack_toggle_reg", "irq_core_reg"]
reason = "the register bridge's request and acknowledge toggles and the interrupt, each into a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
reason = "each domain's reset is asserted asynchronously and released through its own synchroniser"

[[crossing]]
scheme = "reset"
from = ["core_rst_n_reg", "fab_rst_n_reg"]
reason = "each half of the register bridge takes the other domain's reset through a synchroniser"

[[crossing]]
scheme = "qualified"
from = ["bridge_write_reg", "bridge_wdata[*]_reg", "bridge_addr[*]_reg"]
reason = "the fabric half's held request, sampled by the core half once the request toggle has passed its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["response_data[*]_reg"]
reason = "the core half's held response, sampled by the fabric half once the acknowledge toggle has passed its synchroniser"

[[crossing]]
scheme = "static"
from = ["u_part*.vio_record"]
reason = "bits 55:52 of every partition's violation record are tied to zero, and no other bit reaches the spine without its clock"
