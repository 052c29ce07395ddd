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

# Feed points are the bumps of the 50 um array, VDD and VSS alternating, each a 16 um pad that feeds the M9 straps of
# its net under it along the pad's height. The lists are generated: flow/galop_ocu/power.tcl writes them to
# build/galop_ocu/power_sources.toml at the floorplan, and they are copied here.
[power]
mode = "$power_mode"
workload = "$power_workload"
from_ns = "$power_from"
to_ns = "$power_to"
sources.VDD = [["M9", 51.287, 41.295], ["M9", 51.287, 42.895], ["M9", 51.287, 44.495], ["M9", 51.287, 46.095], ["M9", 51.287, 47.695], ["M9", 51.287, 49.295], ["M9", 51.287, 50.895], ["M9", 51.287, 52.495], ["M9", 51.287, 54.095], ["M9", 51.287, 55.695], ["M9", 45.037, 41.295], ["M9", 45.037, 42.895], ["M9", 45.037, 44.495], ["M9", 45.037, 46.095], ["M9", 45.037, 47.695], ["M9", 45.037, 49.295], ["M9", 45.037, 50.895], ["M9", 45.037, 52.495], ["M9", 45.037, 54.095], ["M9", 45.037, 55.695], ["M9", 38.787, 41.295], ["M9", 38.787, 42.895], ["M9", 38.787, 44.495], ["M9", 38.787, 46.095], ["M9", 38.787, 47.695], ["M9", 38.787, 49.295], ["M9", 38.787, 50.895], ["M9", 38.787, 52.495], ["M9", 38.787, 54.095], ["M9", 38.787, 55.695], ["M9", 51.287, 141.295], ["M9", 51.287, 142.895], ["M9", 51.287, 144.495], ["M9", 51.287, 146.095], ["M9", 51.287, 147.695], ["M9", 51.287, 149.295], ["M9", 51.287, 150.895], ["M9", 51.287, 152.495], ["M9", 51.287, 154.095], ["M9", 51.287, 155.695], ["M9", 45.037, 141.295], ["M9", 45.037, 142.895], ["M9", 45.037, 144.495], ["M9", 45.037, 146.095], ["M9", 45.037, 147.695], ["M9", 45.037, 149.295], ["M9", 45.037, 150.895], ["M9", 45.037, 152.495], ["M9", 45.037, 154.095], ["M9", 45.037, 155.695], ["M9", 38.787, 141.295], ["M9", 38.787, 142.895], ["M9", 38.787, 144.495], ["M9", 38.787, 146.095], ["M9", 38.787, 147.695], ["M9", 38.787, 149.295], ["M9", 38.787, 150.895], ["M9", 38.787, 152.495], ["M9", 38.787, 154.095], ["M9", 38.787, 155.695], ["M9", 51.287, 241.295], ["M9", 51.287, 242.895], ["M9", 51.287, 244.495], ["M9", 51.287, 246.095], ["M9", 51.287, 247.695], ["M9", 51.287, 249.295], ["M9", 51.287, 250.895], ["M9", 51.287, 252.495], ["M9", 51.287, 254.095], ["M9", 51.287, 255.695], ["M9", 45.037, 241.295], ["M9", 45.037, 242.895], ["M9", 45.037, 244.495], ["M9", 45.037, 246.095], ["M9", 45.037, 247.695], ["M9", 45.037, 249.295], ["M9", 45.037, 250.895], ["M9", 45.037, 252.495], ["M9", 45.037, 254.095], ["M9", 45.037, 255.695], ["M9", 38.787, 241.295], ["M9", 38.787, 242.895], ["M9", 38.787, 244.495], ["M9", 38.787, 246.095], ["M9", 38.787, 247.695], ["M9", 38.787, 249.295], ["M9", 38.787, 250.895], ["M9", 38.787, 252.495], ["M9", 38.787, 254.095], ["M9", 38.787, 255.695], ["M9", 51.287, 341.295], ["M9", 51.287, 342.895], ["M9", 51.287, 344.495], ["M9", 51.287, 346.095], ["M9", 51.287, 347.695], ["M9", 51.287, 349.295], ["M9", 51.287, 350.895], ["M9", 51.287, 352.495], ["M9", 51.287, 354.095], ["M9", 51.287, 355.695], ["M9", 45.037, 341.295], ["M9", 45.037, 342.895], ["M9", 45.037, 344.495], ["M9", 45.037, 346.095], ["M9", 45.037, 347.695], ["M9", 45.037, 349.295], ["M9", 45.037, 350.895], ["M9", 45.037, 352.495], ["M9", 45.037, 354.095], ["M9", 45.037, 355.695], ["M9", 38.787, 341.295], ["M9", 38.787, 342.895], ["M9", 38.787, 344.495], ["M9", 38.787, 346.095], ["M9", 38.787, 347.695], ["M9", 38.787, 349.295], ["M9", 38.787, 350.895], ["M9", 38.787, 352.495], ["M9", 38.787, 354.095], ["M9", 38.787, 355.695], ["M9", 51.287, 441.295], ["M9", 51.287, 442.895], ["M9", 51.287, 444.495], ["M9", 51.287, 446.095], ["M9", 51.287, 447.695], ["M9", 51.287, 449.295], ["M9", 51.287, 450.895], ["M9", 51.287, 452.495], ["M9", 51.287, 454.095], ["M9", 51.287, 455.695], ["M9", 45.037, 441.295], ["M9", 45.037, 442.895], ["M9", 45.037, 444.495], ["M9", 45.037, 446.095], ["M9", 45.037, 447.695], ["M9", 45.037, 449.295], ["M9", 45.037, 450.895], ["M9", 45.037, 452.495], ["M9", 45.037, 454.095], ["M9", 45.037, 455.695], ["M9", 38.787, 441.295], ["M9", 38.787, 442.895], ["M9", 38.787, 444.495], ["M9", 38.787, 446.095], ["M9", 38.787, 447.695], ["M9", 38.787, 449.295], ["M9", 38.787, 450.895], ["M9", 38.787, 452.495], ["M9", 38.787, 454.095], ["M9", 38.787, 455.695], ["M9", 51.287, 541.295], ["M9", 51.287, 542.895], ["M9", 51.287, 544.495], ["M9", 51.287, 546.095], ["M9", 51.287, 547.695], ["M9", 51.287, 549.295], ["M9", 51.287, 550.895], ["M9", 51.287, 552.495], ["M9", 51.287, 554.095], ["M9", 51.287, 555.695], ["M9", 45.037, 541.295], ["M9", 45.037, 542.895], ["M9", 45.037, 544.495], ["M9", 45.037, 546.095], ["M9", 45.037, 547.695], ["M9", 45.037, 549.295], ["M9", 45.037, 550.895], ["M9", 45.037, 552.495], ["M9", 45.037, 554.095], ["M9", 45.037, 555.695], ["M9", 38.787, 541.295], ["M9", 38.787, 542.895], ["M9", 38.787, 544.495], ["M9", 38.787, 546.095], ["M9", 38.787, 547.695], ["M9", 38.787, 549.295], ["M9", 38.787, 550.895], ["M9", 38.787, 552.495], ["M9", 38.787, 554.095], ["M9", 38.787, 555.695], ["M9", 51.287, 641.295], ["M9", 51.287, 642.895], ["M9", 51.287, 644.495], ["M9", 51.287, 646.095], ["M9", 51.287, 647.695], ["M9", 51.287, 649.295], ["M9", 51.287, 650.895], ["M9", 51.287, 652.495], ["M9", 51.287, 654.095], ["M9", 51.287, 655.695], ["M9", 45.037, 641.295], ["M9", 45.037, 642.895], ["M9", 45.037, 644.495], ["M9", 45.037, 646.095], ["M9", 45.037, 647.695], ["M9", 45.037, 649.295], ["M9", 45.037, 650.895], ["M9", 45.037, 652.495], ["M9", 45.037, 654.095], ["M9", 45.037, 655.695], ["M9", 38.787, 641.295], ["M9", 38.787, 642.895], ["M9", 38.787, 644.495], ["M9", 38.787, 646.095], ["M9", 38.787, 647.695], ["M9", 38.787, 649.295], ["M9", 38.787, 650.895], ["M9", 38.787, 652.495], ["M9", 38.787, 654.095], ["M9", 38.787, 655.695], ["M9", 51.287, 741.295], ["M9", 51.287, 742.895], ["M9", 51.287, 744.495], ["M9", 51.287, 746.095], ["M9", 51.287, 747.695], ["M9", 51.287, 749.295], ["M9", 51.287, 750.895], ["M9", 51.287, 752.495], ["M9", 51.287, 754.095], ["M9", 51.287, 755.695], ["M9", 45.037, 741.295], ["M9", 45.037, 742.895], ["M9", 45.037, 744.495], ["M9", 45.037, 746.095], ["M9", 45.037, 747.695], ["M9", 45.037, 749.295], ["M9", 45.037, 750.895], ["M9", 45.037, 752.495], ["M9", 45.037, 754.095], ["M9", 45.037, 755.695], ["M9", 38.787, 741.295], ["M9", 38.787, 742.895], ["M9", 38.787, 744.495], ["M9", 38.787, 746.095], ["M9", 38.787, 747.695], ["M9", 38.787, 749.295], ["M9", 38.787, 750.895], ["M9", 38.787, 752.495], ["M9", 38.787, 754.095], ["M9", 38.787, 755.695], ["M9", 101.287, 91.295], ["M9", 101.287, 92.895], ["M9", 101.287, 94.495], ["M9", 101.287, 96.095], ["M9", 101.287, 97.695], ["M9", 101.287, 99.295], ["M9", 101.287, 100.895], ["M9", 101.287, 102.495], ["M9", 101.287, 104.095], ["M9", 101.287, 105.695], ["M9", 95.037, 91.295], ["M9", 95.037, 92.895], ["M9", 95.037, 94.495], ["M9", 95.037, 96.095], ["M9", 95.037, 97.695], ["M9", 95.037, 99.295], ["M9", 95.037, 100.895], ["M9", 95.037, 102.495], ["M9", 95.037, 104.095], ["M9", 95.037, 105.695], ["M9", 88.787, 91.295], ["M9", 88.787, 92.895], ["M9", 88.787, 94.495], ["M9", 88.787, 96.095], ["M9", 88.787, 97.695], ["M9", 88.787, 99.295], ["M9", 88.787, 100.895], ["M9", 88.787, 102.495], ["M9", 88.787, 104.095], ["M9", 88.787, 105.695], ["M9", 101.287, 191.295], ["M9", 101.287, 192.895], ["M9", 101.287, 194.495], ["M9", 101.287, 196.095], ["M9", 101.287, 197.695], ["M9", 101.287, 199.295], ["M9", 101.287, 200.895], ["M9", 101.287, 202.495], ["M9", 101.287, 204.095], ["M9", 101.287, 205.695], ["M9", 95.037, 191.295], ["M9", 95.037, 192.895], ["M9", 95.037, 194.495], ["M9", 95.037, 196.095], ["M9", 95.037, 197.695], ["M9", 95.037, 199.295], ["M9", 95.037, 200.895], ["M9", 95.037, 202.495], ["M9", 95.037, 204.095], ["M9", 95.037, 205.695], ["M9", 88.787, 191.295], ["M9", 88.787, 192.895], ["M9", 88.787, 194.495], ["M9", 88.787, 196.095], ["M9", 88.787, 197.695], ["M9", 88.787, 199.295], ["M9", 88.787, 200.895], ["M9", 88.787, 202.495], ["M9", 88.787, 204.095], ["M9", 88.787, 205.695], ["M9", 101.287, 291.295], ["M9", 101.287, 292.895], ["M9", 101.287, 294.495], ["M9", 101.287, 296.095], ["M9", 101.287, 297.695], ["M9", 101.287, 299.295], ["M9", 101.287, 300.895], ["M9", 101.287, 302.495], ["M9", 101.287, 304.095], ["M9", 101.287, 305.695], ["M9", 95.037, 291.295], ["M9", 95.037, 292.895], ["M9", 95.037, 294.495], ["M9", 95.037, 296.095], ["M9", 95.037, 297.695], ["M9", 95.037, 299.295], ["M9", 95.037, 300.895], ["M9", 95.037, 302.495], ["M9", 95.037, 304.095], ["M9", 95.037, 305.695], ["M9", 88.787, 291.295], ["M9", 88.787, 292.895], ["M9", 88.787, 294.495], ["M9", 88.787, 296.095], ["M9", 88.787, 297.695], ["M9", 88.787, 299.295], ["M9", 88.787, 300.895], ["M9", 88.787, 302.495], ["M9", 88.787, 304.095], ["M9", 88.787, 305.695], ["M9", 101.287, 391.295], ["M9", 101.287, 392.895], ["M9", 101.287, 394.495], ["M9", 101.287, 396.095], ["M9", 101.287, 397.695], ["M9", 101.287, 399.295], ["M9", 101.287, 400.895], ["M9", 101.287, 402.495], ["M9", 101.287, 404.095], ["M9", 101.287, 405.695], ["M9", 95.037, 391.295], ["M9", 95.037, 392.895], ["M9", 95.037, 394.495], ["M9", 95.037, 396.095], ["M9", 95.037, 397.695], ["M9", 95.037, 399.295], ["M9", 95.037, 400.895], ["M9", 95.037, 402.495], ["M9", 95.037, 404.095], ["M9", 95.037, 405.695], ["M9", 88.787, 391.295], ["M9", 88.787, 392.895], ["M9", 88.787, 394.495], ["M9", 88.787, 396.095], ["M9", 88.787, 397.695], ["M9", 88.787, 399.295], ["M9", 88.787, 400.895], ["M9", 88.787, 402.495], ["M9", 88.787, 404.095], ["M9", 88.787, 405.695], ["M9", 101.287, 491.295], ["M9", 101.287, 492.895], ["M9", 101.287, 494.495], ["M9", 101.287, 496.095], ["M9", 101.287, 497.695], ["M9", 101.287, 499.295], ["M9", 101.287, 500.895], ["M9", 101.287, 502.495], ["M9", 101.287, 504.095], ["M9", 101.287, 505.695], ["M9", 95.037, 491.295], ["M9", 95.037, 492.895], ["M9", 95.037, 494.495], ["M9", 95.037, 496.095], ["M9", 95.037, 497.695], ["M9", 95.037, 499.295], ["M9", 95.037, 500.895], ["M9", 95.037, 502.495], ["M9", 95.037, 504.095], ["M9", 95.037, 505.695], ["M9", 88.787, 491.295], ["M9", 88.787, 492.895], ["M9", 88.787, 494.495], ["M9", 88.787, 496.095], ["M9", 88.787, 497.695], ["M9", 88.787, 499.295], ["M9", 88.787, 500.895], ["M9", 88.787, 502.495], ["M9", 88.787, 504.095], ["M9", 88.787, 505.695], ["M9", 101.287, 591.295], ["M9", 101.287, 592.895], ["M9", 101.287, 594.495], ["M9", 101.287, 596.095], ["M9", 101.287, 597.695], ["M9", 101.287, 599.295], ["M9", 101.287, 600.895], ["M9", 101.287, 602.495], ["M9", 101.287, 604.095], ["M9", 101.287, 605.695], ["M9", 95.037, 591.295], ["M9", 95.037, 592.895], ["M9", 95.037, 594.495], ["M9", 95.037, 596.095], ["M9", 95.037, 597.695], ["M9", 95.037, 599.295], ["M9", 95.037, 600.895], ["M9", 95.037, 602.495], ["M9", 95.037, 604.095], ["M9", 95.037, 605.695], ["M9", 88.787, 591.295], ["M9", 88.787, 592.895], ["M9", 88.787, 594.495], ["M9", 88.787, 596.095], ["M9", 88.787, 597.695], ["M9", 88.787, 599.295], ["M9", 88.787, 600.895], ["M9", 88.787, 602.495], ["M9", 88.787, 604.095], ["M9", 88.787, 605.695], ["M9", 101.287, 691.295], ["M9", 101.287, 692.895], ["M9", 101.287, 694.495], ["M9", 101.287, 696.095], ["M9", 101.287, 697.695], ["M9", 101.287, 699.295], ["M9", 101.287, 700.895], ["M9", 101.287, 702.495], ["M9", 101.287, 704.095], ["M9", 101.287, 705.695], ["M9", 95.037, 691.295], ["M9", 95.037, 692.895], ["M9", 95.037, 694.495], ["M9", 95.037, 696.095], ["M9", 95.037, 697.695], ["M9", 95.037, 699.295], ["M9", 95.037, 700.895], ["M9", 95.037, 702.495], ["M9", 95.037, 704.095], ["M9", 95.037, 705.695], ["M9", 88.787, 691.295], ["M9", 88.787, 692.895], ["M9", 88.787, 694.495], ["M9", 88.787, 696.095], ["M9", 88.787, 697.695], ["M9", 88.787, 699.295], ["M9", 88.787, 700.895], ["M9", 88.787, 702.495], ["M9", 88.787, 704.095], ["M9", 88.787, 705.695], ["M9", 101.287, 791.295], ["M9", 101.287, 792.895], ["M9", 101.287, 794.495], ["M9", 101.287, 796.095], ["M9", 101.287, 797.695], ["M9", 101.287, 799.295], ["M9", 101.287, 800.895], ["M9", 101.287, 802.495], ["M9", 101.287, 804.095], ["M9", 101.287, 805.695], ["M9", 95.037, 791.295], ["M9", 95.037, 792.895], ["M9", 95.037, 794.495], ["M9", 95.037, 796.095], ["M9", 95.037, 797.695], ["M9", 95.037, 799.295], ["M9", 95.037, 800.895], ["M9", 95.037, 802.495], ["M9", 95.037, 804.095], ["M9", 95.037, 805.695], ["M9", 88.787, 791.295], ["M9", 88.787, 792.895], ["M9", 88.787, 794.495], ["M9", 88.787, 796.095], ["M9", 88.787, 797.695], ["M9", 88.787, 799.295], ["M9", 88.787, 800.895], ["M9", 88.787, 802.495], ["M9", 88.787, 804.095], ["M9", 88.787, 805.695], ["M9", 151.287, 41.295], ["M9", 151.287, 42.895], ["M9", 151.287, 44.495], ["M9", 151.287, 46.095], ["M9", 151.287, 47.695], ["M9", 151.287, 49.295], ["M9", 151.287, 50.895], ["M9", 151.287, 52.495], ["M9", 151.287, 54.095], ["M9", 151.287, 55.695], ["M9", 145.037, 41.295], ["M9", 145.037, 42.895], ["M9", 145.037, 44.495], ["M9", 145.037, 46.095], ["M9", 145.037, 47.695], ["M9", 145.037, 49.295], ["M9", 145.037, 50.895], ["M9", 145.037, 52.495], ["M9", 145.037, 54.095], ["M9", 145.037, 55.695], ["M9", 138.787, 41.295], ["M9", 138.787, 42.895], ["M9", 138.787, 44.495], ["M9", 138.787, 46.095], ["M9", 138.787, 47.695], ["M9", 138.787, 49.295], ["M9", 138.787, 50.895], ["M9", 138.787, 52.495], ["M9", 138.787, 54.095], ["M9", 138.787, 55.695], ["M9", 151.287, 141.295], ["M9", 151.287, 142.895], ["M9", 151.287, 144.495], ["M9", 151.287, 146.095], ["M9", 151.287, 147.695], ["M9", 151.287, 149.295], ["M9", 151.287, 150.895], ["M9", 151.287, 152.495], ["M9", 151.287, 154.095], ["M9", 151.287, 155.695], ["M9", 145.037, 141.295], ["M9", 145.037, 142.895], ["M9", 145.037, 144.495], ["M9", 145.037, 146.095], ["M9", 145.037, 147.695], ["M9", 145.037, 149.295], ["M9", 145.037, 150.895], ["M9", 145.037, 152.495], ["M9", 145.037, 154.095], ["M9", 145.037, 155.695], ["M9", 138.787, 141.295], ["M9", 138.787, 142.895], ["M9", 138.787, 144.495], ["M9", 138.787, 146.095], ["M9", 138.787, 147.695], ["M9", 138.787, 149.295], ["M9", 138.787, 150.895], ["M9", 138.787, 152.495], ["M9", 138.787, 154.095], ["M9", 138.787, 155.695], ["M9", 151.287, 241.295], ["M9", 151.287, 242.895], ["M9", 151.287, 244.495], ["M9", 151.287, 246.095], ["M9", 151.287, 247.695], ["M9", 151.287, 249.295], ["M9", 151.287, 250.895], ["M9", 151.287, 252.495], ["M9", 151.287, 254.095], ["M9", 151.287, 255.695], ["M9", 145.037, 241.295], ["M9", 145.037, 242.895], ["M9", 145.037, 244.495], ["M9", 145.037, 246.095], ["M9", 145.037, 247.695], ["M9", 145.037, 249.295], ["M9", 145.037, 250.895], ["M9", 145.037, 252.495], ["M9", 145.037, 254.095], ["M9", 145.037, 255.695], ["M9", 138.787, 241.295], ["M9", 138.787, 242.895], ["M9", 138.787, 244.495], ["M9", 138.787, 246.095], ["M9", 138.787, 247.695], ["M9", 138.787, 249.295], ["M9", 138.787, 250.895], ["M9", 138.787, 252.495], ["M9", 138.787, 254.095], ["M9", 138.787, 255.695], ["M9", 151.287, 341.295], ["M9", 151.287, 342.895], ["M9", 151.287, 344.495], ["M9", 151.287, 346.095], ["M9", 151.287, 347.695], ["M9", 151.287, 349.295], ["M9", 151.287, 350.895], ["M9", 151.287, 352.495], ["M9", 151.287, 354.095], ["M9", 151.287, 355.695], ["M9", 145.037, 341.295], ["M9", 145.037, 342.895], ["M9", 145.037, 344.495], ["M9", 145.037, 346.095], ["M9", 145.037, 347.695], ["M9", 145.037, 349.295], ["M9", 145.037, 350.895], ["M9", 145.037, 352.495], ["M9", 145.037, 354.095], ["M9", 145.037, 355.695], ["M9", 138.787, 341.295], ["M9", 138.787, 342.895], ["M9", 138.787, 344.495], ["M9", 138.787, 346.095], ["M9", 138.787, 347.695], ["M9", 138.787, 349.295], ["M9", 138.787, 350.895], ["M9", 138.787, 352.495], ["M9", 138.787, 354.095], ["M9", 138.787, 355.695], ["M9", 151.287, 441.295], ["M9", 151.287, 442.895], ["M9", 151.287, 444.495], ["M9", 151.287, 446.095], ["M9", 151.287, 447.695], ["M9", 151.287, 449.295], ["M9", 151.287, 450.895], ["M9", 151.287, 452.495], ["M9", 151.287, 454.095], ["M9", 151.287, 455.695], ["M9", 145.037, 441.295], ["M9", 145.037, 442.895], ["M9", 145.037, 444.495], ["M9", 145.037, 446.095], ["M9", 145.037, 447.695], ["M9", 145.037, 449.295], ["M9", 145.037, 450.895], ["M9", 145.037, 452.495], ["M9", 145.037, 454.095], ["M9", 145.037, 455.695], ["M9", 138.787, 441.295], ["M9", 138.787, 442.895], ["M9", 138.787, 444.495], ["M9", 138.787, 446.095], ["M9", 138.787, 447.695], ["M9", 138.787, 449.295], ["M9", 138.787, 450.895], ["M9", 138.787, 452.495], ["M9", 138.787, 454.095], ["M9", 138.787, 455.695], ["M9", 151.287, 541.295], ["M9", 151.287, 542.895], ["M9", 151.287, 544.495], ["M9", 151.287, 546.095], ["M9", 151.287, 547.695], ["M9", 151.287, 549.295], ["M9", 151.287, 550.895], ["M9", 151.287, 552.495], ["M9", 151.287, 554.095], ["M9", 151.287, 555.695], ["M9", 145.037, 541.295], ["M9", 145.037, 542.895], ["M9", 145.037, 544.495], ["M9", 145.037, 546.095], ["M9", 145.037, 547.695], ["M9", 145.037, 549.295], ["M9", 145.037, 550.895], ["M9", 145.037, 552.495], ["M9", 145.037, 554.095], ["M9", 145.037, 555.695], ["M9", 138.787, 541.295], ["M9", 138.787, 542.895], ["M9", 138.787, 544.495], ["M9", 138.787, 546.095], ["M9", 138.787, 547.695], ["M9", 138.787, 549.295], ["M9", 138.787, 550.895], ["M9", 138.787, 552.495], ["M9", 138.787, 554.095], ["M9", 138.787, 555.695], ["M9", 151.287, 641.295], ["M9", 151.287, 642.895], ["M9", 151.287, 644.495], ["M9", 151.287, 646.095], ["M9", 151.287, 647.695], ["M9", 151.287, 649.295], ["M9", 151.287, 650.895], ["M9", 151.287, 652.495], ["M9", 151.287, 654.095], ["M9", 151.287, 655.695], ["M9", 145.037, 641.295], ["M9", 145.037, 642.895], ["M9", 145.037, 644.495], ["M9", 145.037, 646.095], ["M9", 145.037, 647.695], ["M9", 145.037, 649.295], ["M9", 145.037, 650.895], ["M9", 145.037, 652.495], ["M9", 145.037, 654.095], ["M9", 145.037, 655.695], ["M9", 138.787, 641.295], ["M9", 138.787, 642.895], ["M9", 138.787, 644.495], ["M9", 138.787, 646.095], ["M9", 138.787, 647.695], ["M9", 138.787, 649.295], ["M9", 138.787, 650.895], ["M9", 138.787, 652.495], ["M9", 138.787, 654.095], ["M9", 138.787, 655.695], ["M9", 151.287, 741.295], ["M9", 151.287, 742.895], ["M9", 151.287, 744.495], ["M9", 151.287, 746.095], ["M9", 151.287, 747.695], ["M9", 151.287, 749.295], ["M9", 151.287, 750.895], ["M9", 151.287, 752.495], ["M9", 151.287, 754.095], ["M9", 151.287, 755.695], ["M9", 145.037, 741.295], ["M9", 145.037, 742.895], ["M9", 145.037, 744.495], ["M9", 145.037, 746.095], ["M9", 145.037, 747.695], ["M9", 145.037, 749.295], ["M9", 145.037, 750.895], ["M9", 145.037, 752.495], ["M9", 145.037, 754.095], ["M9", 145.037, 755.695], ["M9", 138.787, 741.295], ["M9", 138.787, 742.895], ["M9", 138.787, 744.495], ["M9", 138.787, 746.095], ["M9", 138.787, 747.695], ["M9", 138.787, 749.295], ["M9", 138.787, 750.895], ["M9", 138.787, 752.495], ["M9", 138.787, 754.095], ["M9", 138.787, 755.695]]
sources.VSS = [["M9", 48.162, 91.295], ["M9", 48.162, 92.895], ["M9", 48.162, 94.495], ["M9", 48.162, 96.095], ["M9", 48.162, 97.695], ["M9", 48.162, 99.295], ["M9", 48.162, 100.895], ["M9", 48.162, 102.495], ["M9", 48.162, 104.095], ["M9", 48.162, 105.695], ["M9", 41.912, 91.295], ["M9", 41.912, 92.895], ["M9", 41.912, 94.495], ["M9", 41.912, 96.095], ["M9", 41.912, 97.695], ["M9", 41.912, 99.295], ["M9", 41.912, 100.895], ["M9", 41.912, 102.495], ["M9", 41.912, 104.095], ["M9", 41.912, 105.695], ["M9", 35.662, 91.295], ["M9", 35.662, 92.895], ["M9", 35.662, 94.495], ["M9", 35.662, 96.095], ["M9", 35.662, 97.695], ["M9", 35.662, 99.295], ["M9", 35.662, 100.895], ["M9", 35.662, 102.495], ["M9", 35.662, 104.095], ["M9", 35.662, 105.695], ["M9", 48.162, 191.295], ["M9", 48.162, 192.895], ["M9", 48.162, 194.495], ["M9", 48.162, 196.095], ["M9", 48.162, 197.695], ["M9", 48.162, 199.295], ["M9", 48.162, 200.895], ["M9", 48.162, 202.495], ["M9", 48.162, 204.095], ["M9", 48.162, 205.695], ["M9", 41.912, 191.295], ["M9", 41.912, 192.895], ["M9", 41.912, 194.495], ["M9", 41.912, 196.095], ["M9", 41.912, 197.695], ["M9", 41.912, 199.295], ["M9", 41.912, 200.895], ["M9", 41.912, 202.495], ["M9", 41.912, 204.095], ["M9", 41.912, 205.695], ["M9", 35.662, 191.295], ["M9", 35.662, 192.895], ["M9", 35.662, 194.495], ["M9", 35.662, 196.095], ["M9", 35.662, 197.695], ["M9", 35.662, 199.295], ["M9", 35.662, 200.895], ["M9", 35.662, 202.495], ["M9", 35.662, 204.095], ["M9", 35.662, 205.695], ["M9", 48.162, 291.295], ["M9", 48.162, 292.895], ["M9", 48.162, 294.495], ["M9", 48.162, 296.095], ["M9", 48.162, 297.695], ["M9", 48.162, 299.295], ["M9", 48.162, 300.895], ["M9", 48.162, 302.495], ["M9", 48.162, 304.095], ["M9", 48.162, 305.695], ["M9", 41.912, 291.295], ["M9", 41.912, 292.895], ["M9", 41.912, 294.495], ["M9", 41.912, 296.095], ["M9", 41.912, 297.695], ["M9", 41.912, 299.295], ["M9", 41.912, 300.895], ["M9", 41.912, 302.495], ["M9", 41.912, 304.095], ["M9", 41.912, 305.695], ["M9", 35.662, 291.295], ["M9", 35.662, 292.895], ["M9", 35.662, 294.495], ["M9", 35.662, 296.095], ["M9", 35.662, 297.695], ["M9", 35.662, 299.295], ["M9", 35.662, 300.895], ["M9", 35.662, 302.495], ["M9", 35.662, 304.095], ["M9", 35.662, 305.695], ["M9", 48.162, 391.295], ["M9", 48.162, 392.895], ["M9", 48.162, 394.495], ["M9", 48.162, 396.095], ["M9", 48.162, 397.695], ["M9", 48.162, 399.295], ["M9", 48.162, 400.895], ["M9", 48.162, 402.495], ["M9", 48.162, 404.095], ["M9", 48.162, 405.695], ["M9", 41.912, 391.295], ["M9", 41.912, 392.895], ["M9", 41.912, 394.495], ["M9", 41.912, 396.095], ["M9", 41.912, 397.695], ["M9", 41.912, 399.295], ["M9", 41.912, 400.895], ["M9", 41.912, 402.495], ["M9", 41.912, 404.095], ["M9", 41.912, 405.695], ["M9", 35.662, 391.295], ["M9", 35.662, 392.895], ["M9", 35.662, 394.495], ["M9", 35.662, 396.095], ["M9", 35.662, 397.695], ["M9", 35.662, 399.295], ["M9", 35.662, 400.895], ["M9", 35.662, 402.495], ["M9", 35.662, 404.095], ["M9", 35.662, 405.695], ["M9", 48.162, 491.295], ["M9", 48.162, 492.895], ["M9", 48.162, 494.495], ["M9", 48.162, 496.095], ["M9", 48.162, 497.695], ["M9", 48.162, 499.295], ["M9", 48.162, 500.895], ["M9", 48.162, 502.495], ["M9", 48.162, 504.095], ["M9", 48.162, 505.695], ["M9", 41.912, 491.295], ["M9", 41.912, 492.895], ["M9", 41.912, 494.495], ["M9", 41.912, 496.095], ["M9", 41.912, 497.695], ["M9", 41.912, 499.295], ["M9", 41.912, 500.895], ["M9", 41.912, 502.495], ["M9", 41.912, 504.095], ["M9", 41.912, 505.695], ["M9", 35.662, 491.295], ["M9", 35.662, 492.895], ["M9", 35.662, 494.495], ["M9", 35.662, 496.095], ["M9", 35.662, 497.695], ["M9", 35.662, 499.295], ["M9", 35.662, 500.895], ["M9", 35.662, 502.495], ["M9", 35.662, 504.095], ["M9", 35.662, 505.695], ["M9", 48.162, 591.295], ["M9", 48.162, 592.895], ["M9", 48.162, 594.495], ["M9", 48.162, 596.095], ["M9", 48.162, 597.695], ["M9", 48.162, 599.295], ["M9", 48.162, 600.895], ["M9", 48.162, 602.495], ["M9", 48.162, 604.095], ["M9", 48.162, 605.695], ["M9", 41.912, 591.295], ["M9", 41.912, 592.895], ["M9", 41.912, 594.495], ["M9", 41.912, 596.095], ["M9", 41.912, 597.695], ["M9", 41.912, 599.295], ["M9", 41.912, 600.895], ["M9", 41.912, 602.495], ["M9", 41.912, 604.095], ["M9", 41.912, 605.695], ["M9", 35.662, 591.295], ["M9", 35.662, 592.895], ["M9", 35.662, 594.495], ["M9", 35.662, 596.095], ["M9", 35.662, 597.695], ["M9", 35.662, 599.295], ["M9", 35.662, 600.895], ["M9", 35.662, 602.495], ["M9", 35.662, 604.095], ["M9", 35.662, 605.695], ["M9", 48.162, 691.295], ["M9", 48.162, 692.895], ["M9", 48.162, 694.495], ["M9", 48.162, 696.095], ["M9", 48.162, 697.695], ["M9", 48.162, 699.295], ["M9", 48.162, 700.895], ["M9", 48.162, 702.495], ["M9", 48.162, 704.095], ["M9", 48.162, 705.695], ["M9", 41.912, 691.295], ["M9", 41.912, 692.895], ["M9", 41.912, 694.495], ["M9", 41.912, 696.095], ["M9", 41.912, 697.695], ["M9", 41.912, 699.295], ["M9", 41.912, 700.895], ["M9", 41.912, 702.495], ["M9", 41.912, 704.095], ["M9", 41.912, 705.695], ["M9", 35.662, 691.295], ["M9", 35.662, 692.895], ["M9", 35.662, 694.495], ["M9", 35.662, 696.095], ["M9", 35.662, 697.695], ["M9", 35.662, 699.295], ["M9", 35.662, 700.895], ["M9", 35.662, 702.495], ["M9", 35.662, 704.095], ["M9", 35.662, 705.695], ["M9", 48.162, 791.295], ["M9", 48.162, 792.895], ["M9", 48.162, 794.495], ["M9", 48.162, 796.095], ["M9", 48.162, 797.695], ["M9", 48.162, 799.295], ["M9", 48.162, 800.895], ["M9", 48.162, 802.495], ["M9", 48.162, 804.095], ["M9", 48.162, 805.695], ["M9", 41.912, 791.295], ["M9", 41.912, 792.895], ["M9", 41.912, 794.495], ["M9", 41.912, 796.095], ["M9", 41.912, 797.695], ["M9", 41.912, 799.295], ["M9", 41.912, 800.895], ["M9", 41.912, 802.495], ["M9", 41.912, 804.095], ["M9", 41.912, 805.695], ["M9", 35.662, 791.295], ["M9", 35.662, 792.895], ["M9", 35.662, 794.495], ["M9", 35.662, 796.095], ["M9", 35.662, 797.695], ["M9", 35.662, 799.295], ["M9", 35.662, 800.895], ["M9", 35.662, 802.495], ["M9", 35.662, 804.095], ["M9", 35.662, 805.695], ["M9", 98.162, 41.295], ["M9", 98.162, 42.895], ["M9", 98.162, 44.495], ["M9", 98.162, 46.095], ["M9", 98.162, 47.695], ["M9", 98.162, 49.295], ["M9", 98.162, 50.895], ["M9", 98.162, 52.495], ["M9", 98.162, 54.095], ["M9", 98.162, 55.695], ["M9", 91.912, 41.295], ["M9", 91.912, 42.895], ["M9", 91.912, 44.495], ["M9", 91.912, 46.095], ["M9", 91.912, 47.695], ["M9", 91.912, 49.295], ["M9", 91.912, 50.895], ["M9", 91.912, 52.495], ["M9", 91.912, 54.095], ["M9", 91.912, 55.695], ["M9", 85.662, 41.295], ["M9", 85.662, 42.895], ["M9", 85.662, 44.495], ["M9", 85.662, 46.095], ["M9", 85.662, 47.695], ["M9", 85.662, 49.295], ["M9", 85.662, 50.895], ["M9", 85.662, 52.495], ["M9", 85.662, 54.095], ["M9", 85.662, 55.695], ["M9", 98.162, 141.295], ["M9", 98.162, 142.895], ["M9", 98.162, 144.495], ["M9", 98.162, 146.095], ["M9", 98.162, 147.695], ["M9", 98.162, 149.295], ["M9", 98.162, 150.895], ["M9", 98.162, 152.495], ["M9", 98.162, 154.095], ["M9", 98.162, 155.695], ["M9", 91.912, 141.295], ["M9", 91.912, 142.895], ["M9", 91.912, 144.495], ["M9", 91.912, 146.095], ["M9", 91.912, 147.695], ["M9", 91.912, 149.295], ["M9", 91.912, 150.895], ["M9", 91.912, 152.495], ["M9", 91.912, 154.095], ["M9", 91.912, 155.695], ["M9", 85.662, 141.295], ["M9", 85.662, 142.895], ["M9", 85.662, 144.495], ["M9", 85.662, 146.095], ["M9", 85.662, 147.695], ["M9", 85.662, 149.295], ["M9", 85.662, 150.895], ["M9", 85.662, 152.495], ["M9", 85.662, 154.095], ["M9", 85.662, 155.695], ["M9", 98.162, 241.295], ["M9", 98.162, 242.895], ["M9", 98.162, 244.495], ["M9", 98.162, 246.095], ["M9", 98.162, 247.695], ["M9", 98.162, 249.295], ["M9", 98.162, 250.895], ["M9", 98.162, 252.495], ["M9", 98.162, 254.095], ["M9", 98.162, 255.695], ["M9", 91.912, 241.295], ["M9", 91.912, 242.895], ["M9", 91.912, 244.495], ["M9", 91.912, 246.095], ["M9", 91.912, 247.695], ["M9", 91.912, 249.295], ["M9", 91.912, 250.895], ["M9", 91.912, 252.495], ["M9", 91.912, 254.095], ["M9", 91.912, 255.695], ["M9", 85.662, 241.295], ["M9", 85.662, 242.895], ["M9", 85.662, 244.495], ["M9", 85.662, 246.095], ["M9", 85.662, 247.695], ["M9", 85.662, 249.295], ["M9", 85.662, 250.895], ["M9", 85.662, 252.495], ["M9", 85.662, 254.095], ["M9", 85.662, 255.695], ["M9", 98.162, 341.295], ["M9", 98.162, 342.895], ["M9", 98.162, 344.495], ["M9", 98.162, 346.095], ["M9", 98.162, 347.695], ["M9", 98.162, 349.295], ["M9", 98.162, 350.895], ["M9", 98.162, 352.495], ["M9", 98.162, 354.095], ["M9", 98.162, 355.695], ["M9", 91.912, 341.295], ["M9", 91.912, 342.895], ["M9", 91.912, 344.495], ["M9", 91.912, 346.095], ["M9", 91.912, 347.695], ["M9", 91.912, 349.295], ["M9", 91.912, 350.895], ["M9", 91.912, 352.495], ["M9", 91.912, 354.095], ["M9", 91.912, 355.695], ["M9", 85.662, 341.295], ["M9", 85.662, 342.895], ["M9", 85.662, 344.495], ["M9", 85.662, 346.095], ["M9", 85.662, 347.695], ["M9", 85.662, 349.295], ["M9", 85.662, 350.895], ["M9", 85.662, 352.495], ["M9", 85.662, 354.095], ["M9", 85.662, 355.695], ["M9", 98.162, 441.295], ["M9", 98.162, 442.895], ["M9", 98.162, 444.495], ["M9", 98.162, 446.095], ["M9", 98.162, 447.695], ["M9", 98.162, 449.295], ["M9", 98.162, 450.895], ["M9", 98.162, 452.495], ["M9", 98.162, 454.095], ["M9", 98.162, 455.695], ["M9", 91.912, 441.295], ["M9", 91.912, 442.895], ["M9", 91.912, 444.495], ["M9", 91.912, 446.095], ["M9", 91.912, 447.695], ["M9", 91.912, 449.295], ["M9", 91.912, 450.895], ["M9", 91.912, 452.495], ["M9", 91.912, 454.095], ["M9", 91.912, 455.695], ["M9", 85.662, 441.295], ["M9", 85.662, 442.895], ["M9", 85.662, 444.495], ["M9", 85.662, 446.095], ["M9", 85.662, 447.695], ["M9", 85.662, 449.295], ["M9", 85.662, 450.895], ["M9", 85.662, 452.495], ["M9", 85.662, 454.095], ["M9", 85.662, 455.695], ["M9", 98.162, 541.295], ["M9", 98.162, 542.895], ["M9", 98.162, 544.495], ["M9", 98.162, 546.095], ["M9", 98.162, 547.695], ["M9", 98.162, 549.295], ["M9", 98.162, 550.895], ["M9", 98.162, 552.495], ["M9", 98.162, 554.095], ["M9", 98.162, 555.695], ["M9", 91.912, 541.295], ["M9", 91.912, 542.895], ["M9", 91.912, 544.495], ["M9", 91.912, 546.095], ["M9", 91.912, 547.695], ["M9", 91.912, 549.295], ["M9", 91.912, 550.895], ["M9", 91.912, 552.495], ["M9", 91.912, 554.095], ["M9", 91.912, 555.695], ["M9", 85.662, 541.295], ["M9", 85.662, 542.895], ["M9", 85.662, 544.495], ["M9", 85.662, 546.095], ["M9", 85.662, 547.695], ["M9", 85.662, 549.295], ["M9", 85.662, 550.895], ["M9", 85.662, 552.495], ["M9", 85.662, 554.095], ["M9", 85.662, 555.695], ["M9", 98.162, 641.295], ["M9", 98.162, 642.895], ["M9", 98.162, 644.495], ["M9", 98.162, 646.095], ["M9", 98.162, 647.695], ["M9", 98.162, 649.295], ["M9", 98.162, 650.895], ["M9", 98.162, 652.495], ["M9", 98.162, 654.095], ["M9", 98.162, 655.695], ["M9", 91.912, 641.295], ["M9", 91.912, 642.895], ["M9", 91.912, 644.495], ["M9", 91.912, 646.095], ["M9", 91.912, 647.695], ["M9", 91.912, 649.295], ["M9", 91.912, 650.895], ["M9", 91.912, 652.495], ["M9", 91.912, 654.095], ["M9", 91.912, 655.695], ["M9", 85.662, 641.295], ["M9", 85.662, 642.895], ["M9", 85.662, 644.495], ["M9", 85.662, 646.095], ["M9", 85.662, 647.695], ["M9", 85.662, 649.295], ["M9", 85.662, 650.895], ["M9", 85.662, 652.495], ["M9", 85.662, 654.095], ["M9", 85.662, 655.695], ["M9", 98.162, 741.295], ["M9", 98.162, 742.895], ["M9", 98.162, 744.495], ["M9", 98.162, 746.095], ["M9", 98.162, 747.695], ["M9", 98.162, 749.295], ["M9", 98.162, 750.895], ["M9", 98.162, 752.495], ["M9", 98.162, 754.095], ["M9", 98.162, 755.695], ["M9", 91.912, 741.295], ["M9", 91.912, 742.895], ["M9", 91.912, 744.495], ["M9", 91.912, 746.095], ["M9", 91.912, 747.695], ["M9", 91.912, 749.295], ["M9", 91.912, 750.895], ["M9", 91.912, 752.495], ["M9", 91.912, 754.095], ["M9", 91.912, 755.695], ["M9", 85.662, 741.295], ["M9", 85.662, 742.895], ["M9", 85.662, 744.495], ["M9", 85.662, 746.095], ["M9", 85.662, 747.695], ["M9", 85.662, 749.295], ["M9", 85.662, 750.895], ["M9", 85.662, 752.495], ["M9", 85.662, 754.095], ["M9", 85.662, 755.695], ["M9", 148.162, 91.295], ["M9", 148.162, 92.895], ["M9", 148.162, 94.495], ["M9", 148.162, 96.095], ["M9", 148.162, 97.695], ["M9", 148.162, 99.295], ["M9", 148.162, 100.895], ["M9", 148.162, 102.495], ["M9", 148.162, 104.095], ["M9", 148.162, 105.695], ["M9", 141.912, 91.295], ["M9", 141.912, 92.895], ["M9", 141.912, 94.495], ["M9", 141.912, 96.095], ["M9", 141.912, 97.695], ["M9", 141.912, 99.295], ["M9", 141.912, 100.895], ["M9", 141.912, 102.495], ["M9", 141.912, 104.095], ["M9", 141.912, 105.695], ["M9", 135.662, 91.295], ["M9", 135.662, 92.895], ["M9", 135.662, 94.495], ["M9", 135.662, 96.095], ["M9", 135.662, 97.695], ["M9", 135.662, 99.295], ["M9", 135.662, 100.895], ["M9", 135.662, 102.495], ["M9", 135.662, 104.095], ["M9", 135.662, 105.695], ["M9", 148.162, 191.295], ["M9", 148.162, 192.895], ["M9", 148.162, 194.495], ["M9", 148.162, 196.095], ["M9", 148.162, 197.695], ["M9", 148.162, 199.295], ["M9", 148.162, 200.895], ["M9", 148.162, 202.495], ["M9", 148.162, 204.095], ["M9", 148.162, 205.695], ["M9", 141.912, 191.295], ["M9", 141.912, 192.895], ["M9", 141.912, 194.495], ["M9", 141.912, 196.095], ["M9", 141.912, 197.695], ["M9", 141.912, 199.295], ["M9", 141.912, 200.895], ["M9", 141.912, 202.495], ["M9", 141.912, 204.095], ["M9", 141.912, 205.695], ["M9", 135.662, 191.295], ["M9", 135.662, 192.895], ["M9", 135.662, 194.495], ["M9", 135.662, 196.095], ["M9", 135.662, 197.695], ["M9", 135.662, 199.295], ["M9", 135.662, 200.895], ["M9", 135.662, 202.495], ["M9", 135.662, 204.095], ["M9", 135.662, 205.695], ["M9", 148.162, 291.295], ["M9", 148.162, 292.895], ["M9", 148.162, 294.495], ["M9", 148.162, 296.095], ["M9", 148.162, 297.695], ["M9", 148.162, 299.295], ["M9", 148.162, 300.895], ["M9", 148.162, 302.495], ["M9", 148.162, 304.095], ["M9", 148.162, 305.695], ["M9", 141.912, 291.295], ["M9", 141.912, 292.895], ["M9", 141.912, 294.495], ["M9", 141.912, 296.095], ["M9", 141.912, 297.695], ["M9", 141.912, 299.295], ["M9", 141.912, 300.895], ["M9", 141.912, 302.495], ["M9", 141.912, 304.095], ["M9", 141.912, 305.695], ["M9", 135.662, 291.295], ["M9", 135.662, 292.895], ["M9", 135.662, 294.495], ["M9", 135.662, 296.095], ["M9", 135.662, 297.695], ["M9", 135.662, 299.295], ["M9", 135.662, 300.895], ["M9", 135.662, 302.495], ["M9", 135.662, 304.095], ["M9", 135.662, 305.695], ["M9", 148.162, 391.295], ["M9", 148.162, 392.895], ["M9", 148.162, 394.495], ["M9", 148.162, 396.095], ["M9", 148.162, 397.695], ["M9", 148.162, 399.295], ["M9", 148.162, 400.895], ["M9", 148.162, 402.495], ["M9", 148.162, 404.095], ["M9", 148.162, 405.695], ["M9", 141.912, 391.295], ["M9", 141.912, 392.895], ["M9", 141.912, 394.495], ["M9", 141.912, 396.095], ["M9", 141.912, 397.695], ["M9", 141.912, 399.295], ["M9", 141.912, 400.895], ["M9", 141.912, 402.495], ["M9", 141.912, 404.095], ["M9", 141.912, 405.695], ["M9", 135.662, 391.295], ["M9", 135.662, 392.895], ["M9", 135.662, 394.495], ["M9", 135.662, 396.095], ["M9", 135.662, 397.695], ["M9", 135.662, 399.295], ["M9", 135.662, 400.895], ["M9", 135.662, 402.495], ["M9", 135.662, 404.095], ["M9", 135.662, 405.695], ["M9", 148.162, 491.295], ["M9", 148.162, 492.895], ["M9", 148.162, 494.495], ["M9", 148.162, 496.095], ["M9", 148.162, 497.695], ["M9", 148.162, 499.295], ["M9", 148.162, 500.895], ["M9", 148.162, 502.495], ["M9", 148.162, 504.095], ["M9", 148.162, 505.695], ["M9", 141.912, 491.295], ["M9", 141.912, 492.895], ["M9", 141.912, 494.495], ["M9", 141.912, 496.095], ["M9", 141.912, 497.695], ["M9", 141.912, 499.295], ["M9", 141.912, 500.895], ["M9", 141.912, 502.495], ["M9", 141.912, 504.095], ["M9", 141.912, 505.695], ["M9", 135.662, 491.295], ["M9", 135.662, 492.895], ["M9", 135.662, 494.495], ["M9", 135.662, 496.095], ["M9", 135.662, 497.695], ["M9", 135.662, 499.295], ["M9", 135.662, 500.895], ["M9", 135.662, 502.495], ["M9", 135.662, 504.095], ["M9", 135.662, 505.695], ["M9", 148.162, 591.295], ["M9", 148.162, 592.895], ["M9", 148.162, 594.495], ["M9", 148.162, 596.095], ["M9", 148.162, 597.695], ["M9", 148.162, 599.295], ["M9", 148.162, 600.895], ["M9", 148.162, 602.495], ["M9", 148.162, 604.095], ["M9", 148.162, 605.695], ["M9", 141.912, 591.295], ["M9", 141.912, 592.895], ["M9", 141.912, 594.495], ["M9", 141.912, 596.095], ["M9", 141.912, 597.695], ["M9", 141.912, 599.295], ["M9", 141.912, 600.895], ["M9", 141.912, 602.495], ["M9", 141.912, 604.095], ["M9", 141.912, 605.695], ["M9", 135.662, 591.295], ["M9", 135.662, 592.895], ["M9", 135.662, 594.495], ["M9", 135.662, 596.095], ["M9", 135.662, 597.695], ["M9", 135.662, 599.295], ["M9", 135.662, 600.895], ["M9", 135.662, 602.495], ["M9", 135.662, 604.095], ["M9", 135.662, 605.695], ["M9", 148.162, 691.295], ["M9", 148.162, 692.895], ["M9", 148.162, 694.495], ["M9", 148.162, 696.095], ["M9", 148.162, 697.695], ["M9", 148.162, 699.295], ["M9", 148.162, 700.895], ["M9", 148.162, 702.495], ["M9", 148.162, 704.095], ["M9", 148.162, 705.695], ["M9", 141.912, 691.295], ["M9", 141.912, 692.895], ["M9", 141.912, 694.495], ["M9", 141.912, 696.095], ["M9", 141.912, 697.695], ["M9", 141.912, 699.295], ["M9", 141.912, 700.895], ["M9", 141.912, 702.495], ["M9", 141.912, 704.095], ["M9", 141.912, 705.695], ["M9", 135.662, 691.295], ["M9", 135.662, 692.895], ["M9", 135.662, 694.495], ["M9", 135.662, 696.095], ["M9", 135.662, 697.695], ["M9", 135.662, 699.295], ["M9", 135.662, 700.895], ["M9", 135.662, 702.495], ["M9", 135.662, 704.095], ["M9", 135.662, 705.695], ["M9", 148.162, 791.295], ["M9", 148.162, 792.895], ["M9", 148.162, 794.495], ["M9", 148.162, 796.095], ["M9", 148.162, 797.695], ["M9", 148.162, 799.295], ["M9", 148.162, 800.895], ["M9", 148.162, 802.495], ["M9", 148.162, 804.095], ["M9", 148.162, 805.695], ["M9", 141.912, 791.295], ["M9", 141.912, 792.895], ["M9", 141.912, 794.495], ["M9", 141.912, 796.095], ["M9", 141.912, 797.695], ["M9", 141.912, 799.295], ["M9", 141.912, 800.895], ["M9", 141.912, 802.495], ["M9", 141.912, 804.095], ["M9", 141.912, 805.695], ["M9", 135.662, 791.295], ["M9", 135.662, 792.895], ["M9", 135.662, 794.495], ["M9", 135.662, 796.095], ["M9", 135.662, 797.695], ["M9", 135.662, 799.295], ["M9", 135.662, 800.895], ["M9", 135.662, 802.495], ["M9", 135.662, 804.095], ["M9", 135.662, 805.695]]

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
