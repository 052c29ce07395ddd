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

# Feed points are the bumps of the 50 um array, VDD and VSS alternating, each a 16 um pad that feeds the M9 strap of
# its net under it along the pad's height. The lists are generated: flow/galop_ocu/power.tcl writes them to
# build/galop_ocu/power_sources.toml at the floorplan, and they are copied here.
[power]
mode = "$power_mode"
workload = "$power_workload"
from_ns = "$power_from"
to_ns = "$power_to"
sources.VDD = [["M9", 44.274, 36.975], ["M9", 44.274, 38.575], ["M9", 44.274, 40.175], ["M9", 44.274, 41.775], ["M9", 44.274, 43.375], ["M9", 44.274, 44.975], ["M9", 44.274, 46.575], ["M9", 44.274, 48.175], ["M9", 44.274, 49.775], ["M9", 44.274, 51.375], ["M9", 44.274, 136.975], ["M9", 44.274, 138.575], ["M9", 44.274, 140.175], ["M9", 44.274, 141.775], ["M9", 44.274, 143.375], ["M9", 44.274, 144.975], ["M9", 44.274, 146.575], ["M9", 44.274, 148.175], ["M9", 44.274, 149.775], ["M9", 44.274, 151.375], ["M9", 44.274, 236.975], ["M9", 44.274, 238.575], ["M9", 44.274, 240.175], ["M9", 44.274, 241.775], ["M9", 44.274, 243.375], ["M9", 44.274, 244.975], ["M9", 44.274, 246.575], ["M9", 44.274, 248.175], ["M9", 44.274, 249.775], ["M9", 44.274, 251.375], ["M9", 44.274, 336.975], ["M9", 44.274, 338.575], ["M9", 44.274, 340.175], ["M9", 44.274, 341.775], ["M9", 44.274, 343.375], ["M9", 44.274, 344.975], ["M9", 44.274, 346.575], ["M9", 44.274, 348.175], ["M9", 44.274, 349.775], ["M9", 44.274, 351.375], ["M9", 44.274, 436.975], ["M9", 44.274, 438.575], ["M9", 44.274, 440.175], ["M9", 44.274, 441.775], ["M9", 44.274, 443.375], ["M9", 44.274, 444.975], ["M9", 44.274, 446.575], ["M9", 44.274, 448.175], ["M9", 44.274, 449.775], ["M9", 44.274, 451.375], ["M9", 44.274, 536.975], ["M9", 44.274, 538.575], ["M9", 44.274, 540.175], ["M9", 44.274, 541.775], ["M9", 44.274, 543.375], ["M9", 44.274, 544.975], ["M9", 44.274, 546.575], ["M9", 44.274, 548.175], ["M9", 44.274, 549.775], ["M9", 44.274, 551.375], ["M9", 44.274, 636.975], ["M9", 44.274, 638.575], ["M9", 44.274, 640.175], ["M9", 44.274, 641.775], ["M9", 44.274, 643.375], ["M9", 44.274, 644.975], ["M9", 44.274, 646.575], ["M9", 44.274, 648.175], ["M9", 44.274, 649.775], ["M9", 44.274, 651.375], ["M9", 44.274, 736.975], ["M9", 44.274, 738.575], ["M9", 44.274, 740.175], ["M9", 44.274, 741.775], ["M9", 44.274, 743.375], ["M9", 44.274, 744.975], ["M9", 44.274, 746.575], ["M9", 44.274, 748.175], ["M9", 44.274, 749.775], ["M9", 44.274, 751.375], ["M9", 94.274, 86.975], ["M9", 94.274, 88.575], ["M9", 94.274, 90.175], ["M9", 94.274, 91.775], ["M9", 94.274, 93.375], ["M9", 94.274, 94.975], ["M9", 94.274, 96.575], ["M9", 94.274, 98.175], ["M9", 94.274, 99.775], ["M9", 94.274, 101.375], ["M9", 94.274, 186.975], ["M9", 94.274, 188.575], ["M9", 94.274, 190.175], ["M9", 94.274, 191.775], ["M9", 94.274, 193.375], ["M9", 94.274, 194.975], ["M9", 94.274, 196.575], ["M9", 94.274, 198.175], ["M9", 94.274, 199.775], ["M9", 94.274, 201.375], ["M9", 94.274, 286.975], ["M9", 94.274, 288.575], ["M9", 94.274, 290.175], ["M9", 94.274, 291.775], ["M9", 94.274, 293.375], ["M9", 94.274, 294.975], ["M9", 94.274, 296.575], ["M9", 94.274, 298.175], ["M9", 94.274, 299.775], ["M9", 94.274, 301.375], ["M9", 94.274, 386.975], ["M9", 94.274, 388.575], ["M9", 94.274, 390.175], ["M9", 94.274, 391.775], ["M9", 94.274, 393.375], ["M9", 94.274, 394.975], ["M9", 94.274, 396.575], ["M9", 94.274, 398.175], ["M9", 94.274, 399.775], ["M9", 94.274, 401.375], ["M9", 94.274, 486.975], ["M9", 94.274, 488.575], ["M9", 94.274, 490.175], ["M9", 94.274, 491.775], ["M9", 94.274, 493.375], ["M9", 94.274, 494.975], ["M9", 94.274, 496.575], ["M9", 94.274, 498.175], ["M9", 94.274, 499.775], ["M9", 94.274, 501.375], ["M9", 94.274, 586.975], ["M9", 94.274, 588.575], ["M9", 94.274, 590.175], ["M9", 94.274, 591.775], ["M9", 94.274, 593.375], ["M9", 94.274, 594.975], ["M9", 94.274, 596.575], ["M9", 94.274, 598.175], ["M9", 94.274, 599.775], ["M9", 94.274, 601.375], ["M9", 94.274, 686.975], ["M9", 94.274, 688.575], ["M9", 94.274, 690.175], ["M9", 94.274, 691.775], ["M9", 94.274, 693.375], ["M9", 94.274, 694.975], ["M9", 94.274, 696.575], ["M9", 94.274, 698.175], ["M9", 94.274, 699.775], ["M9", 94.274, 701.375], ["M9", 94.274, 786.975], ["M9", 94.274, 788.575], ["M9", 94.274, 790.175], ["M9", 94.274, 791.775], ["M9", 94.274, 793.375], ["M9", 94.274, 794.975], ["M9", 94.274, 796.575], ["M9", 94.274, 798.175], ["M9", 94.274, 799.775], ["M9", 94.274, 801.375], ["M9", 144.274, 36.975], ["M9", 144.274, 38.575], ["M9", 144.274, 40.175], ["M9", 144.274, 41.775], ["M9", 144.274, 43.375], ["M9", 144.274, 44.975], ["M9", 144.274, 46.575], ["M9", 144.274, 48.175], ["M9", 144.274, 49.775], ["M9", 144.274, 51.375], ["M9", 144.274, 136.975], ["M9", 144.274, 138.575], ["M9", 144.274, 140.175], ["M9", 144.274, 141.775], ["M9", 144.274, 143.375], ["M9", 144.274, 144.975], ["M9", 144.274, 146.575], ["M9", 144.274, 148.175], ["M9", 144.274, 149.775], ["M9", 144.274, 151.375], ["M9", 144.274, 236.975], ["M9", 144.274, 238.575], ["M9", 144.274, 240.175], ["M9", 144.274, 241.775], ["M9", 144.274, 243.375], ["M9", 144.274, 244.975], ["M9", 144.274, 246.575], ["M9", 144.274, 248.175], ["M9", 144.274, 249.775], ["M9", 144.274, 251.375], ["M9", 144.274, 336.975], ["M9", 144.274, 338.575], ["M9", 144.274, 340.175], ["M9", 144.274, 341.775], ["M9", 144.274, 343.375], ["M9", 144.274, 344.975], ["M9", 144.274, 346.575], ["M9", 144.274, 348.175], ["M9", 144.274, 349.775], ["M9", 144.274, 351.375], ["M9", 144.274, 436.975], ["M9", 144.274, 438.575], ["M9", 144.274, 440.175], ["M9", 144.274, 441.775], ["M9", 144.274, 443.375], ["M9", 144.274, 444.975], ["M9", 144.274, 446.575], ["M9", 144.274, 448.175], ["M9", 144.274, 449.775], ["M9", 144.274, 451.375], ["M9", 144.274, 536.975], ["M9", 144.274, 538.575], ["M9", 144.274, 540.175], ["M9", 144.274, 541.775], ["M9", 144.274, 543.375], ["M9", 144.274, 544.975], ["M9", 144.274, 546.575], ["M9", 144.274, 548.175], ["M9", 144.274, 549.775], ["M9", 144.274, 551.375], ["M9", 144.274, 636.975], ["M9", 144.274, 638.575], ["M9", 144.274, 640.175], ["M9", 144.274, 641.775], ["M9", 144.274, 643.375], ["M9", 144.274, 644.975], ["M9", 144.274, 646.575], ["M9", 144.274, 648.175], ["M9", 144.274, 649.775], ["M9", 144.274, 651.375], ["M9", 144.274, 736.975], ["M9", 144.274, 738.575], ["M9", 144.274, 740.175], ["M9", 144.274, 741.775], ["M9", 144.274, 743.375], ["M9", 144.274, 744.975], ["M9", 144.274, 746.575], ["M9", 144.274, 748.175], ["M9", 144.274, 749.775], ["M9", 144.274, 751.375]]
sources.VSS = [["M9", 41.074, 86.975], ["M9", 41.074, 88.575], ["M9", 41.074, 90.175], ["M9", 41.074, 91.775], ["M9", 41.074, 93.375], ["M9", 41.074, 94.975], ["M9", 41.074, 96.575], ["M9", 41.074, 98.175], ["M9", 41.074, 99.775], ["M9", 41.074, 101.375], ["M9", 41.074, 186.975], ["M9", 41.074, 188.575], ["M9", 41.074, 190.175], ["M9", 41.074, 191.775], ["M9", 41.074, 193.375], ["M9", 41.074, 194.975], ["M9", 41.074, 196.575], ["M9", 41.074, 198.175], ["M9", 41.074, 199.775], ["M9", 41.074, 201.375], ["M9", 41.074, 286.975], ["M9", 41.074, 288.575], ["M9", 41.074, 290.175], ["M9", 41.074, 291.775], ["M9", 41.074, 293.375], ["M9", 41.074, 294.975], ["M9", 41.074, 296.575], ["M9", 41.074, 298.175], ["M9", 41.074, 299.775], ["M9", 41.074, 301.375], ["M9", 41.074, 386.975], ["M9", 41.074, 388.575], ["M9", 41.074, 390.175], ["M9", 41.074, 391.775], ["M9", 41.074, 393.375], ["M9", 41.074, 394.975], ["M9", 41.074, 396.575], ["M9", 41.074, 398.175], ["M9", 41.074, 399.775], ["M9", 41.074, 401.375], ["M9", 41.074, 486.975], ["M9", 41.074, 488.575], ["M9", 41.074, 490.175], ["M9", 41.074, 491.775], ["M9", 41.074, 493.375], ["M9", 41.074, 494.975], ["M9", 41.074, 496.575], ["M9", 41.074, 498.175], ["M9", 41.074, 499.775], ["M9", 41.074, 501.375], ["M9", 41.074, 586.975], ["M9", 41.074, 588.575], ["M9", 41.074, 590.175], ["M9", 41.074, 591.775], ["M9", 41.074, 593.375], ["M9", 41.074, 594.975], ["M9", 41.074, 596.575], ["M9", 41.074, 598.175], ["M9", 41.074, 599.775], ["M9", 41.074, 601.375], ["M9", 41.074, 686.975], ["M9", 41.074, 688.575], ["M9", 41.074, 690.175], ["M9", 41.074, 691.775], ["M9", 41.074, 693.375], ["M9", 41.074, 694.975], ["M9", 41.074, 696.575], ["M9", 41.074, 698.175], ["M9", 41.074, 699.775], ["M9", 41.074, 701.375], ["M9", 41.074, 786.975], ["M9", 41.074, 788.575], ["M9", 41.074, 790.175], ["M9", 41.074, 791.775], ["M9", 41.074, 793.375], ["M9", 41.074, 794.975], ["M9", 41.074, 796.575], ["M9", 41.074, 798.175], ["M9", 41.074, 799.775], ["M9", 41.074, 801.375], ["M9", 91.074, 36.975], ["M9", 91.074, 38.575], ["M9", 91.074, 40.175], ["M9", 91.074, 41.775], ["M9", 91.074, 43.375], ["M9", 91.074, 44.975], ["M9", 91.074, 46.575], ["M9", 91.074, 48.175], ["M9", 91.074, 49.775], ["M9", 91.074, 51.375], ["M9", 91.074, 136.975], ["M9", 91.074, 138.575], ["M9", 91.074, 140.175], ["M9", 91.074, 141.775], ["M9", 91.074, 143.375], ["M9", 91.074, 144.975], ["M9", 91.074, 146.575], ["M9", 91.074, 148.175], ["M9", 91.074, 149.775], ["M9", 91.074, 151.375], ["M9", 91.074, 236.975], ["M9", 91.074, 238.575], ["M9", 91.074, 240.175], ["M9", 91.074, 241.775], ["M9", 91.074, 243.375], ["M9", 91.074, 244.975], ["M9", 91.074, 246.575], ["M9", 91.074, 248.175], ["M9", 91.074, 249.775], ["M9", 91.074, 251.375], ["M9", 91.074, 336.975], ["M9", 91.074, 338.575], ["M9", 91.074, 340.175], ["M9", 91.074, 341.775], ["M9", 91.074, 343.375], ["M9", 91.074, 344.975], ["M9", 91.074, 346.575], ["M9", 91.074, 348.175], ["M9", 91.074, 349.775], ["M9", 91.074, 351.375], ["M9", 91.074, 436.975], ["M9", 91.074, 438.575], ["M9", 91.074, 440.175], ["M9", 91.074, 441.775], ["M9", 91.074, 443.375], ["M9", 91.074, 444.975], ["M9", 91.074, 446.575], ["M9", 91.074, 448.175], ["M9", 91.074, 449.775], ["M9", 91.074, 451.375], ["M9", 91.074, 536.975], ["M9", 91.074, 538.575], ["M9", 91.074, 540.175], ["M9", 91.074, 541.775], ["M9", 91.074, 543.375], ["M9", 91.074, 544.975], ["M9", 91.074, 546.575], ["M9", 91.074, 548.175], ["M9", 91.074, 549.775], ["M9", 91.074, 551.375], ["M9", 91.074, 636.975], ["M9", 91.074, 638.575], ["M9", 91.074, 640.175], ["M9", 91.074, 641.775], ["M9", 91.074, 643.375], ["M9", 91.074, 644.975], ["M9", 91.074, 646.575], ["M9", 91.074, 648.175], ["M9", 91.074, 649.775], ["M9", 91.074, 651.375], ["M9", 91.074, 736.975], ["M9", 91.074, 738.575], ["M9", 91.074, 740.175], ["M9", 91.074, 741.775], ["M9", 91.074, 743.375], ["M9", 91.074, 744.975], ["M9", 91.074, 746.575], ["M9", 91.074, 748.175], ["M9", 91.074, 749.775], ["M9", 91.074, 751.375], ["M9", 141.074, 86.975], ["M9", 141.074, 88.575], ["M9", 141.074, 90.175], ["M9", 141.074, 91.775], ["M9", 141.074, 93.375], ["M9", 141.074, 94.975], ["M9", 141.074, 96.575], ["M9", 141.074, 98.175], ["M9", 141.074, 99.775], ["M9", 141.074, 101.375], ["M9", 141.074, 186.975], ["M9", 141.074, 188.575], ["M9", 141.074, 190.175], ["M9", 141.074, 191.775], ["M9", 141.074, 193.375], ["M9", 141.074, 194.975], ["M9", 141.074, 196.575], ["M9", 141.074, 198.175], ["M9", 141.074, 199.775], ["M9", 141.074, 201.375], ["M9", 141.074, 286.975], ["M9", 141.074, 288.575], ["M9", 141.074, 290.175], ["M9", 141.074, 291.775], ["M9", 141.074, 293.375], ["M9", 141.074, 294.975], ["M9", 141.074, 296.575], ["M9", 141.074, 298.175], ["M9", 141.074, 299.775], ["M9", 141.074, 301.375], ["M9", 141.074, 386.975], ["M9", 141.074, 388.575], ["M9", 141.074, 390.175], ["M9", 141.074, 391.775], ["M9", 141.074, 393.375], ["M9", 141.074, 394.975], ["M9", 141.074, 396.575], ["M9", 141.074, 398.175], ["M9", 141.074, 399.775], ["M9", 141.074, 401.375], ["M9", 141.074, 486.975], ["M9", 141.074, 488.575], ["M9", 141.074, 490.175], ["M9", 141.074, 491.775], ["M9", 141.074, 493.375], ["M9", 141.074, 494.975], ["M9", 141.074, 496.575], ["M9", 141.074, 498.175], ["M9", 141.074, 499.775], ["M9", 141.074, 501.375], ["M9", 141.074, 586.975], ["M9", 141.074, 588.575], ["M9", 141.074, 590.175], ["M9", 141.074, 591.775], ["M9", 141.074, 593.375], ["M9", 141.074, 594.975], ["M9", 141.074, 596.575], ["M9", 141.074, 598.175], ["M9", 141.074, 599.775], ["M9", 141.074, 601.375], ["M9", 141.074, 686.975], ["M9", 141.074, 688.575], ["M9", 141.074, 690.175], ["M9", 141.074, 691.775], ["M9", 141.074, 693.375], ["M9", 141.074, 694.975], ["M9", 141.074, 696.575], ["M9", 141.074, 698.175], ["M9", 141.074, 699.775], ["M9", 141.074, 701.375], ["M9", 141.074, 786.975], ["M9", 141.074, 788.575], ["M9", 141.074, 790.175], ["M9", 141.074, 791.775], ["M9", 141.074, 793.375], ["M9", 141.074, 794.975], ["M9", 141.074, 796.575], ["M9", 141.074, 798.175], ["M9", 141.074, 799.775], ["M9", 141.074, 801.375]]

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

# The stitching feeds the scan inputs of u_part0 and u_part4 from the top registers at the front of group 0's chains
# in place of the scan_in ports, and a partition reads no scan input while scan_en is low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_part0/scan_in[0]" = 0, "u_part0/scan_in[1]" = 0, "u_part0/scan_in[2]" = 0, "u_part0/scan_in[3]" = 0, "u_part4/scan_in[0]" = 0, "u_part4/scan_in[1]" = 0, "u_part4/scan_in[2]" = 0, "u_part4/scan_in[3]" = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the netlist after synthesis; the RTL passes scan_out through from the partitions, which tie it low, and scan_in straight to them"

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
