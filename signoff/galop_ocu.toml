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
sources.VDD = [["M9", 51.287, 41.025], ["M9", 51.287, 42.625], ["M9", 51.287, 44.225], ["M9", 51.287, 45.825], ["M9", 51.287, 47.425], ["M9", 51.287, 49.025], ["M9", 51.287, 50.625], ["M9", 51.287, 52.225], ["M9", 51.287, 53.825], ["M9", 51.287, 55.425], ["M9", 45.037, 41.025], ["M9", 45.037, 42.625], ["M9", 45.037, 44.225], ["M9", 45.037, 45.825], ["M9", 45.037, 47.425], ["M9", 45.037, 49.025], ["M9", 45.037, 50.625], ["M9", 45.037, 52.225], ["M9", 45.037, 53.825], ["M9", 45.037, 55.425], ["M9", 38.787, 41.025], ["M9", 38.787, 42.625], ["M9", 38.787, 44.225], ["M9", 38.787, 45.825], ["M9", 38.787, 47.425], ["M9", 38.787, 49.025], ["M9", 38.787, 50.625], ["M9", 38.787, 52.225], ["M9", 38.787, 53.825], ["M9", 38.787, 55.425], ["M9", 51.287, 141.025], ["M9", 51.287, 142.625], ["M9", 51.287, 144.225], ["M9", 51.287, 145.825], ["M9", 51.287, 147.425], ["M9", 51.287, 149.025], ["M9", 51.287, 150.625], ["M9", 51.287, 152.225], ["M9", 51.287, 153.825], ["M9", 51.287, 155.425], ["M9", 45.037, 141.025], ["M9", 45.037, 142.625], ["M9", 45.037, 144.225], ["M9", 45.037, 145.825], ["M9", 45.037, 147.425], ["M9", 45.037, 149.025], ["M9", 45.037, 150.625], ["M9", 45.037, 152.225], ["M9", 45.037, 153.825], ["M9", 45.037, 155.425], ["M9", 38.787, 141.025], ["M9", 38.787, 142.625], ["M9", 38.787, 144.225], ["M9", 38.787, 145.825], ["M9", 38.787, 147.425], ["M9", 38.787, 149.025], ["M9", 38.787, 150.625], ["M9", 38.787, 152.225], ["M9", 38.787, 153.825], ["M9", 38.787, 155.425], ["M9", 51.287, 241.025], ["M9", 51.287, 242.625], ["M9", 51.287, 244.225], ["M9", 51.287, 245.825], ["M9", 51.287, 247.425], ["M9", 51.287, 249.025], ["M9", 51.287, 250.625], ["M9", 51.287, 252.225], ["M9", 51.287, 253.825], ["M9", 51.287, 255.425], ["M9", 45.037, 241.025], ["M9", 45.037, 242.625], ["M9", 45.037, 244.225], ["M9", 45.037, 245.825], ["M9", 45.037, 247.425], ["M9", 45.037, 249.025], ["M9", 45.037, 250.625], ["M9", 45.037, 252.225], ["M9", 45.037, 253.825], ["M9", 45.037, 255.425], ["M9", 38.787, 241.025], ["M9", 38.787, 242.625], ["M9", 38.787, 244.225], ["M9", 38.787, 245.825], ["M9", 38.787, 247.425], ["M9", 38.787, 249.025], ["M9", 38.787, 250.625], ["M9", 38.787, 252.225], ["M9", 38.787, 253.825], ["M9", 38.787, 255.425], ["M9", 51.287, 341.025], ["M9", 51.287, 342.625], ["M9", 51.287, 344.225], ["M9", 51.287, 345.825], ["M9", 51.287, 347.425], ["M9", 51.287, 349.025], ["M9", 51.287, 350.625], ["M9", 51.287, 352.225], ["M9", 51.287, 353.825], ["M9", 51.287, 355.425], ["M9", 45.037, 341.025], ["M9", 45.037, 342.625], ["M9", 45.037, 344.225], ["M9", 45.037, 345.825], ["M9", 45.037, 347.425], ["M9", 45.037, 349.025], ["M9", 45.037, 350.625], ["M9", 45.037, 352.225], ["M9", 45.037, 353.825], ["M9", 45.037, 355.425], ["M9", 38.787, 341.025], ["M9", 38.787, 342.625], ["M9", 38.787, 344.225], ["M9", 38.787, 345.825], ["M9", 38.787, 347.425], ["M9", 38.787, 349.025], ["M9", 38.787, 350.625], ["M9", 38.787, 352.225], ["M9", 38.787, 353.825], ["M9", 38.787, 355.425], ["M9", 51.287, 441.025], ["M9", 51.287, 442.625], ["M9", 51.287, 444.225], ["M9", 51.287, 445.825], ["M9", 51.287, 447.425], ["M9", 51.287, 449.025], ["M9", 51.287, 450.625], ["M9", 51.287, 452.225], ["M9", 51.287, 453.825], ["M9", 51.287, 455.425], ["M9", 45.037, 441.025], ["M9", 45.037, 442.625], ["M9", 45.037, 444.225], ["M9", 45.037, 445.825], ["M9", 45.037, 447.425], ["M9", 45.037, 449.025], ["M9", 45.037, 450.625], ["M9", 45.037, 452.225], ["M9", 45.037, 453.825], ["M9", 45.037, 455.425], ["M9", 38.787, 441.025], ["M9", 38.787, 442.625], ["M9", 38.787, 444.225], ["M9", 38.787, 445.825], ["M9", 38.787, 447.425], ["M9", 38.787, 449.025], ["M9", 38.787, 450.625], ["M9", 38.787, 452.225], ["M9", 38.787, 453.825], ["M9", 38.787, 455.425], ["M9", 51.287, 541.025], ["M9", 51.287, 542.625], ["M9", 51.287, 544.225], ["M9", 51.287, 545.825], ["M9", 51.287, 547.425], ["M9", 51.287, 549.025], ["M9", 51.287, 550.625], ["M9", 51.287, 552.225], ["M9", 51.287, 553.825], ["M9", 51.287, 555.425], ["M9", 45.037, 541.025], ["M9", 45.037, 542.625], ["M9", 45.037, 544.225], ["M9", 45.037, 545.825], ["M9", 45.037, 547.425], ["M9", 45.037, 549.025], ["M9", 45.037, 550.625], ["M9", 45.037, 552.225], ["M9", 45.037, 553.825], ["M9", 45.037, 555.425], ["M9", 38.787, 541.025], ["M9", 38.787, 542.625], ["M9", 38.787, 544.225], ["M9", 38.787, 545.825], ["M9", 38.787, 547.425], ["M9", 38.787, 549.025], ["M9", 38.787, 550.625], ["M9", 38.787, 552.225], ["M9", 38.787, 553.825], ["M9", 38.787, 555.425], ["M9", 51.287, 641.025], ["M9", 51.287, 642.625], ["M9", 51.287, 644.225], ["M9", 51.287, 645.825], ["M9", 51.287, 647.425], ["M9", 51.287, 649.025], ["M9", 51.287, 650.625], ["M9", 51.287, 652.225], ["M9", 51.287, 653.825], ["M9", 51.287, 655.425], ["M9", 45.037, 641.025], ["M9", 45.037, 642.625], ["M9", 45.037, 644.225], ["M9", 45.037, 645.825], ["M9", 45.037, 647.425], ["M9", 45.037, 649.025], ["M9", 45.037, 650.625], ["M9", 45.037, 652.225], ["M9", 45.037, 653.825], ["M9", 45.037, 655.425], ["M9", 38.787, 641.025], ["M9", 38.787, 642.625], ["M9", 38.787, 644.225], ["M9", 38.787, 645.825], ["M9", 38.787, 647.425], ["M9", 38.787, 649.025], ["M9", 38.787, 650.625], ["M9", 38.787, 652.225], ["M9", 38.787, 653.825], ["M9", 38.787, 655.425], ["M9", 51.287, 741.025], ["M9", 51.287, 742.625], ["M9", 51.287, 744.225], ["M9", 51.287, 745.825], ["M9", 51.287, 747.425], ["M9", 51.287, 749.025], ["M9", 51.287, 750.625], ["M9", 51.287, 752.225], ["M9", 51.287, 753.825], ["M9", 51.287, 755.425], ["M9", 45.037, 741.025], ["M9", 45.037, 742.625], ["M9", 45.037, 744.225], ["M9", 45.037, 745.825], ["M9", 45.037, 747.425], ["M9", 45.037, 749.025], ["M9", 45.037, 750.625], ["M9", 45.037, 752.225], ["M9", 45.037, 753.825], ["M9", 45.037, 755.425], ["M9", 38.787, 741.025], ["M9", 38.787, 742.625], ["M9", 38.787, 744.225], ["M9", 38.787, 745.825], ["M9", 38.787, 747.425], ["M9", 38.787, 749.025], ["M9", 38.787, 750.625], ["M9", 38.787, 752.225], ["M9", 38.787, 753.825], ["M9", 38.787, 755.425], ["M9", 101.287, 91.025], ["M9", 101.287, 92.625], ["M9", 101.287, 94.225], ["M9", 101.287, 95.825], ["M9", 101.287, 97.425], ["M9", 101.287, 99.025], ["M9", 101.287, 100.625], ["M9", 101.287, 102.225], ["M9", 101.287, 103.825], ["M9", 101.287, 105.425], ["M9", 95.037, 91.025], ["M9", 95.037, 92.625], ["M9", 95.037, 94.225], ["M9", 95.037, 95.825], ["M9", 95.037, 97.425], ["M9", 95.037, 99.025], ["M9", 95.037, 100.625], ["M9", 95.037, 102.225], ["M9", 95.037, 103.825], ["M9", 95.037, 105.425], ["M9", 88.787, 91.025], ["M9", 88.787, 92.625], ["M9", 88.787, 94.225], ["M9", 88.787, 95.825], ["M9", 88.787, 97.425], ["M9", 88.787, 99.025], ["M9", 88.787, 100.625], ["M9", 88.787, 102.225], ["M9", 88.787, 103.825], ["M9", 88.787, 105.425], ["M9", 101.287, 191.025], ["M9", 101.287, 192.625], ["M9", 101.287, 194.225], ["M9", 101.287, 195.825], ["M9", 101.287, 197.425], ["M9", 101.287, 199.025], ["M9", 101.287, 200.625], ["M9", 101.287, 202.225], ["M9", 101.287, 203.825], ["M9", 101.287, 205.425], ["M9", 95.037, 191.025], ["M9", 95.037, 192.625], ["M9", 95.037, 194.225], ["M9", 95.037, 195.825], ["M9", 95.037, 197.425], ["M9", 95.037, 199.025], ["M9", 95.037, 200.625], ["M9", 95.037, 202.225], ["M9", 95.037, 203.825], ["M9", 95.037, 205.425], ["M9", 88.787, 191.025], ["M9", 88.787, 192.625], ["M9", 88.787, 194.225], ["M9", 88.787, 195.825], ["M9", 88.787, 197.425], ["M9", 88.787, 199.025], ["M9", 88.787, 200.625], ["M9", 88.787, 202.225], ["M9", 88.787, 203.825], ["M9", 88.787, 205.425], ["M9", 101.287, 291.025], ["M9", 101.287, 292.625], ["M9", 101.287, 294.225], ["M9", 101.287, 295.825], ["M9", 101.287, 297.425], ["M9", 101.287, 299.025], ["M9", 101.287, 300.625], ["M9", 101.287, 302.225], ["M9", 101.287, 303.825], ["M9", 101.287, 305.425], ["M9", 95.037, 291.025], ["M9", 95.037, 292.625], ["M9", 95.037, 294.225], ["M9", 95.037, 295.825], ["M9", 95.037, 297.425], ["M9", 95.037, 299.025], ["M9", 95.037, 300.625], ["M9", 95.037, 302.225], ["M9", 95.037, 303.825], ["M9", 95.037, 305.425], ["M9", 88.787, 291.025], ["M9", 88.787, 292.625], ["M9", 88.787, 294.225], ["M9", 88.787, 295.825], ["M9", 88.787, 297.425], ["M9", 88.787, 299.025], ["M9", 88.787, 300.625], ["M9", 88.787, 302.225], ["M9", 88.787, 303.825], ["M9", 88.787, 305.425], ["M9", 101.287, 391.025], ["M9", 101.287, 392.625], ["M9", 101.287, 394.225], ["M9", 101.287, 395.825], ["M9", 101.287, 397.425], ["M9", 101.287, 399.025], ["M9", 101.287, 400.625], ["M9", 101.287, 402.225], ["M9", 101.287, 403.825], ["M9", 101.287, 405.425], ["M9", 95.037, 391.025], ["M9", 95.037, 392.625], ["M9", 95.037, 394.225], ["M9", 95.037, 395.825], ["M9", 95.037, 397.425], ["M9", 95.037, 399.025], ["M9", 95.037, 400.625], ["M9", 95.037, 402.225], ["M9", 95.037, 403.825], ["M9", 95.037, 405.425], ["M9", 88.787, 391.025], ["M9", 88.787, 392.625], ["M9", 88.787, 394.225], ["M9", 88.787, 395.825], ["M9", 88.787, 397.425], ["M9", 88.787, 399.025], ["M9", 88.787, 400.625], ["M9", 88.787, 402.225], ["M9", 88.787, 403.825], ["M9", 88.787, 405.425], ["M9", 101.287, 491.025], ["M9", 101.287, 492.625], ["M9", 101.287, 494.225], ["M9", 101.287, 495.825], ["M9", 101.287, 497.425], ["M9", 101.287, 499.025], ["M9", 101.287, 500.625], ["M9", 101.287, 502.225], ["M9", 101.287, 503.825], ["M9", 101.287, 505.425], ["M9", 95.037, 491.025], ["M9", 95.037, 492.625], ["M9", 95.037, 494.225], ["M9", 95.037, 495.825], ["M9", 95.037, 497.425], ["M9", 95.037, 499.025], ["M9", 95.037, 500.625], ["M9", 95.037, 502.225], ["M9", 95.037, 503.825], ["M9", 95.037, 505.425], ["M9", 88.787, 491.025], ["M9", 88.787, 492.625], ["M9", 88.787, 494.225], ["M9", 88.787, 495.825], ["M9", 88.787, 497.425], ["M9", 88.787, 499.025], ["M9", 88.787, 500.625], ["M9", 88.787, 502.225], ["M9", 88.787, 503.825], ["M9", 88.787, 505.425], ["M9", 101.287, 591.025], ["M9", 101.287, 592.625], ["M9", 101.287, 594.225], ["M9", 101.287, 595.825], ["M9", 101.287, 597.425], ["M9", 101.287, 599.025], ["M9", 101.287, 600.625], ["M9", 101.287, 602.225], ["M9", 101.287, 603.825], ["M9", 101.287, 605.425], ["M9", 95.037, 591.025], ["M9", 95.037, 592.625], ["M9", 95.037, 594.225], ["M9", 95.037, 595.825], ["M9", 95.037, 597.425], ["M9", 95.037, 599.025], ["M9", 95.037, 600.625], ["M9", 95.037, 602.225], ["M9", 95.037, 603.825], ["M9", 95.037, 605.425], ["M9", 88.787, 591.025], ["M9", 88.787, 592.625], ["M9", 88.787, 594.225], ["M9", 88.787, 595.825], ["M9", 88.787, 597.425], ["M9", 88.787, 599.025], ["M9", 88.787, 600.625], ["M9", 88.787, 602.225], ["M9", 88.787, 603.825], ["M9", 88.787, 605.425], ["M9", 101.287, 691.025], ["M9", 101.287, 692.625], ["M9", 101.287, 694.225], ["M9", 101.287, 695.825], ["M9", 101.287, 697.425], ["M9", 101.287, 699.025], ["M9", 101.287, 700.625], ["M9", 101.287, 702.225], ["M9", 101.287, 703.825], ["M9", 101.287, 705.425], ["M9", 95.037, 691.025], ["M9", 95.037, 692.625], ["M9", 95.037, 694.225], ["M9", 95.037, 695.825], ["M9", 95.037, 697.425], ["M9", 95.037, 699.025], ["M9", 95.037, 700.625], ["M9", 95.037, 702.225], ["M9", 95.037, 703.825], ["M9", 95.037, 705.425], ["M9", 88.787, 691.025], ["M9", 88.787, 692.625], ["M9", 88.787, 694.225], ["M9", 88.787, 695.825], ["M9", 88.787, 697.425], ["M9", 88.787, 699.025], ["M9", 88.787, 700.625], ["M9", 88.787, 702.225], ["M9", 88.787, 703.825], ["M9", 88.787, 705.425], ["M9", 101.287, 791.025], ["M9", 101.287, 792.625], ["M9", 101.287, 794.225], ["M9", 101.287, 795.825], ["M9", 101.287, 797.425], ["M9", 101.287, 799.025], ["M9", 101.287, 800.625], ["M9", 101.287, 802.225], ["M9", 101.287, 803.825], ["M9", 101.287, 805.425], ["M9", 95.037, 791.025], ["M9", 95.037, 792.625], ["M9", 95.037, 794.225], ["M9", 95.037, 795.825], ["M9", 95.037, 797.425], ["M9", 95.037, 799.025], ["M9", 95.037, 800.625], ["M9", 95.037, 802.225], ["M9", 95.037, 803.825], ["M9", 95.037, 805.425], ["M9", 88.787, 791.025], ["M9", 88.787, 792.625], ["M9", 88.787, 794.225], ["M9", 88.787, 795.825], ["M9", 88.787, 797.425], ["M9", 88.787, 799.025], ["M9", 88.787, 800.625], ["M9", 88.787, 802.225], ["M9", 88.787, 803.825], ["M9", 88.787, 805.425], ["M9", 151.287, 41.025], ["M9", 151.287, 42.625], ["M9", 151.287, 44.225], ["M9", 151.287, 45.825], ["M9", 151.287, 47.425], ["M9", 151.287, 49.025], ["M9", 151.287, 50.625], ["M9", 151.287, 52.225], ["M9", 151.287, 53.825], ["M9", 151.287, 55.425], ["M9", 145.037, 41.025], ["M9", 145.037, 42.625], ["M9", 145.037, 44.225], ["M9", 145.037, 45.825], ["M9", 145.037, 47.425], ["M9", 145.037, 49.025], ["M9", 145.037, 50.625], ["M9", 145.037, 52.225], ["M9", 145.037, 53.825], ["M9", 145.037, 55.425], ["M9", 138.787, 41.025], ["M9", 138.787, 42.625], ["M9", 138.787, 44.225], ["M9", 138.787, 45.825], ["M9", 138.787, 47.425], ["M9", 138.787, 49.025], ["M9", 138.787, 50.625], ["M9", 138.787, 52.225], ["M9", 138.787, 53.825], ["M9", 138.787, 55.425], ["M9", 151.287, 141.025], ["M9", 151.287, 142.625], ["M9", 151.287, 144.225], ["M9", 151.287, 145.825], ["M9", 151.287, 147.425], ["M9", 151.287, 149.025], ["M9", 151.287, 150.625], ["M9", 151.287, 152.225], ["M9", 151.287, 153.825], ["M9", 151.287, 155.425], ["M9", 145.037, 141.025], ["M9", 145.037, 142.625], ["M9", 145.037, 144.225], ["M9", 145.037, 145.825], ["M9", 145.037, 147.425], ["M9", 145.037, 149.025], ["M9", 145.037, 150.625], ["M9", 145.037, 152.225], ["M9", 145.037, 153.825], ["M9", 145.037, 155.425], ["M9", 138.787, 141.025], ["M9", 138.787, 142.625], ["M9", 138.787, 144.225], ["M9", 138.787, 145.825], ["M9", 138.787, 147.425], ["M9", 138.787, 149.025], ["M9", 138.787, 150.625], ["M9", 138.787, 152.225], ["M9", 138.787, 153.825], ["M9", 138.787, 155.425], ["M9", 151.287, 241.025], ["M9", 151.287, 242.625], ["M9", 151.287, 244.225], ["M9", 151.287, 245.825], ["M9", 151.287, 247.425], ["M9", 151.287, 249.025], ["M9", 151.287, 250.625], ["M9", 151.287, 252.225], ["M9", 151.287, 253.825], ["M9", 151.287, 255.425], ["M9", 145.037, 241.025], ["M9", 145.037, 242.625], ["M9", 145.037, 244.225], ["M9", 145.037, 245.825], ["M9", 145.037, 247.425], ["M9", 145.037, 249.025], ["M9", 145.037, 250.625], ["M9", 145.037, 252.225], ["M9", 145.037, 253.825], ["M9", 145.037, 255.425], ["M9", 138.787, 241.025], ["M9", 138.787, 242.625], ["M9", 138.787, 244.225], ["M9", 138.787, 245.825], ["M9", 138.787, 247.425], ["M9", 138.787, 249.025], ["M9", 138.787, 250.625], ["M9", 138.787, 252.225], ["M9", 138.787, 253.825], ["M9", 138.787, 255.425], ["M9", 151.287, 341.025], ["M9", 151.287, 342.625], ["M9", 151.287, 344.225], ["M9", 151.287, 345.825], ["M9", 151.287, 347.425], ["M9", 151.287, 349.025], ["M9", 151.287, 350.625], ["M9", 151.287, 352.225], ["M9", 151.287, 353.825], ["M9", 151.287, 355.425], ["M9", 145.037, 341.025], ["M9", 145.037, 342.625], ["M9", 145.037, 344.225], ["M9", 145.037, 345.825], ["M9", 145.037, 347.425], ["M9", 145.037, 349.025], ["M9", 145.037, 350.625], ["M9", 145.037, 352.225], ["M9", 145.037, 353.825], ["M9", 145.037, 355.425], ["M9", 138.787, 341.025], ["M9", 138.787, 342.625], ["M9", 138.787, 344.225], ["M9", 138.787, 345.825], ["M9", 138.787, 347.425], ["M9", 138.787, 349.025], ["M9", 138.787, 350.625], ["M9", 138.787, 352.225], ["M9", 138.787, 353.825], ["M9", 138.787, 355.425], ["M9", 151.287, 441.025], ["M9", 151.287, 442.625], ["M9", 151.287, 444.225], ["M9", 151.287, 445.825], ["M9", 151.287, 447.425], ["M9", 151.287, 449.025], ["M9", 151.287, 450.625], ["M9", 151.287, 452.225], ["M9", 151.287, 453.825], ["M9", 151.287, 455.425], ["M9", 145.037, 441.025], ["M9", 145.037, 442.625], ["M9", 145.037, 444.225], ["M9", 145.037, 445.825], ["M9", 145.037, 447.425], ["M9", 145.037, 449.025], ["M9", 145.037, 450.625], ["M9", 145.037, 452.225], ["M9", 145.037, 453.825], ["M9", 145.037, 455.425], ["M9", 138.787, 441.025], ["M9", 138.787, 442.625], ["M9", 138.787, 444.225], ["M9", 138.787, 445.825], ["M9", 138.787, 447.425], ["M9", 138.787, 449.025], ["M9", 138.787, 450.625], ["M9", 138.787, 452.225], ["M9", 138.787, 453.825], ["M9", 138.787, 455.425], ["M9", 151.287, 541.025], ["M9", 151.287, 542.625], ["M9", 151.287, 544.225], ["M9", 151.287, 545.825], ["M9", 151.287, 547.425], ["M9", 151.287, 549.025], ["M9", 151.287, 550.625], ["M9", 151.287, 552.225], ["M9", 151.287, 553.825], ["M9", 151.287, 555.425], ["M9", 145.037, 541.025], ["M9", 145.037, 542.625], ["M9", 145.037, 544.225], ["M9", 145.037, 545.825], ["M9", 145.037, 547.425], ["M9", 145.037, 549.025], ["M9", 145.037, 550.625], ["M9", 145.037, 552.225], ["M9", 145.037, 553.825], ["M9", 145.037, 555.425], ["M9", 138.787, 541.025], ["M9", 138.787, 542.625], ["M9", 138.787, 544.225], ["M9", 138.787, 545.825], ["M9", 138.787, 547.425], ["M9", 138.787, 549.025], ["M9", 138.787, 550.625], ["M9", 138.787, 552.225], ["M9", 138.787, 553.825], ["M9", 138.787, 555.425], ["M9", 151.287, 641.025], ["M9", 151.287, 642.625], ["M9", 151.287, 644.225], ["M9", 151.287, 645.825], ["M9", 151.287, 647.425], ["M9", 151.287, 649.025], ["M9", 151.287, 650.625], ["M9", 151.287, 652.225], ["M9", 151.287, 653.825], ["M9", 151.287, 655.425], ["M9", 145.037, 641.025], ["M9", 145.037, 642.625], ["M9", 145.037, 644.225], ["M9", 145.037, 645.825], ["M9", 145.037, 647.425], ["M9", 145.037, 649.025], ["M9", 145.037, 650.625], ["M9", 145.037, 652.225], ["M9", 145.037, 653.825], ["M9", 145.037, 655.425], ["M9", 138.787, 641.025], ["M9", 138.787, 642.625], ["M9", 138.787, 644.225], ["M9", 138.787, 645.825], ["M9", 138.787, 647.425], ["M9", 138.787, 649.025], ["M9", 138.787, 650.625], ["M9", 138.787, 652.225], ["M9", 138.787, 653.825], ["M9", 138.787, 655.425], ["M9", 151.287, 741.025], ["M9", 151.287, 742.625], ["M9", 151.287, 744.225], ["M9", 151.287, 745.825], ["M9", 151.287, 747.425], ["M9", 151.287, 749.025], ["M9", 151.287, 750.625], ["M9", 151.287, 752.225], ["M9", 151.287, 753.825], ["M9", 151.287, 755.425], ["M9", 145.037, 741.025], ["M9", 145.037, 742.625], ["M9", 145.037, 744.225], ["M9", 145.037, 745.825], ["M9", 145.037, 747.425], ["M9", 145.037, 749.025], ["M9", 145.037, 750.625], ["M9", 145.037, 752.225], ["M9", 145.037, 753.825], ["M9", 145.037, 755.425], ["M9", 138.787, 741.025], ["M9", 138.787, 742.625], ["M9", 138.787, 744.225], ["M9", 138.787, 745.825], ["M9", 138.787, 747.425], ["M9", 138.787, 749.025], ["M9", 138.787, 750.625], ["M9", 138.787, 752.225], ["M9", 138.787, 753.825], ["M9", 138.787, 755.425]]
sources.VSS = [["M9", 48.162, 91.025], ["M9", 48.162, 92.625], ["M9", 48.162, 94.225], ["M9", 48.162, 95.825], ["M9", 48.162, 97.425], ["M9", 48.162, 99.025], ["M9", 48.162, 100.625], ["M9", 48.162, 102.225], ["M9", 48.162, 103.825], ["M9", 48.162, 105.425], ["M9", 41.912, 91.025], ["M9", 41.912, 92.625], ["M9", 41.912, 94.225], ["M9", 41.912, 95.825], ["M9", 41.912, 97.425], ["M9", 41.912, 99.025], ["M9", 41.912, 100.625], ["M9", 41.912, 102.225], ["M9", 41.912, 103.825], ["M9", 41.912, 105.425], ["M9", 35.662, 91.025], ["M9", 35.662, 92.625], ["M9", 35.662, 94.225], ["M9", 35.662, 95.825], ["M9", 35.662, 97.425], ["M9", 35.662, 99.025], ["M9", 35.662, 100.625], ["M9", 35.662, 102.225], ["M9", 35.662, 103.825], ["M9", 35.662, 105.425], ["M9", 48.162, 191.025], ["M9", 48.162, 192.625], ["M9", 48.162, 194.225], ["M9", 48.162, 195.825], ["M9", 48.162, 197.425], ["M9", 48.162, 199.025], ["M9", 48.162, 200.625], ["M9", 48.162, 202.225], ["M9", 48.162, 203.825], ["M9", 48.162, 205.425], ["M9", 41.912, 191.025], ["M9", 41.912, 192.625], ["M9", 41.912, 194.225], ["M9", 41.912, 195.825], ["M9", 41.912, 197.425], ["M9", 41.912, 199.025], ["M9", 41.912, 200.625], ["M9", 41.912, 202.225], ["M9", 41.912, 203.825], ["M9", 41.912, 205.425], ["M9", 35.662, 191.025], ["M9", 35.662, 192.625], ["M9", 35.662, 194.225], ["M9", 35.662, 195.825], ["M9", 35.662, 197.425], ["M9", 35.662, 199.025], ["M9", 35.662, 200.625], ["M9", 35.662, 202.225], ["M9", 35.662, 203.825], ["M9", 35.662, 205.425], ["M9", 48.162, 291.025], ["M9", 48.162, 292.625], ["M9", 48.162, 294.225], ["M9", 48.162, 295.825], ["M9", 48.162, 297.425], ["M9", 48.162, 299.025], ["M9", 48.162, 300.625], ["M9", 48.162, 302.225], ["M9", 48.162, 303.825], ["M9", 48.162, 305.425], ["M9", 41.912, 291.025], ["M9", 41.912, 292.625], ["M9", 41.912, 294.225], ["M9", 41.912, 295.825], ["M9", 41.912, 297.425], ["M9", 41.912, 299.025], ["M9", 41.912, 300.625], ["M9", 41.912, 302.225], ["M9", 41.912, 303.825], ["M9", 41.912, 305.425], ["M9", 35.662, 291.025], ["M9", 35.662, 292.625], ["M9", 35.662, 294.225], ["M9", 35.662, 295.825], ["M9", 35.662, 297.425], ["M9", 35.662, 299.025], ["M9", 35.662, 300.625], ["M9", 35.662, 302.225], ["M9", 35.662, 303.825], ["M9", 35.662, 305.425], ["M9", 48.162, 391.025], ["M9", 48.162, 392.625], ["M9", 48.162, 394.225], ["M9", 48.162, 395.825], ["M9", 48.162, 397.425], ["M9", 48.162, 399.025], ["M9", 48.162, 400.625], ["M9", 48.162, 402.225], ["M9", 48.162, 403.825], ["M9", 48.162, 405.425], ["M9", 41.912, 391.025], ["M9", 41.912, 392.625], ["M9", 41.912, 394.225], ["M9", 41.912, 395.825], ["M9", 41.912, 397.425], ["M9", 41.912, 399.025], ["M9", 41.912, 400.625], ["M9", 41.912, 402.225], ["M9", 41.912, 403.825], ["M9", 41.912, 405.425], ["M9", 35.662, 391.025], ["M9", 35.662, 392.625], ["M9", 35.662, 394.225], ["M9", 35.662, 395.825], ["M9", 35.662, 397.425], ["M9", 35.662, 399.025], ["M9", 35.662, 400.625], ["M9", 35.662, 402.225], ["M9", 35.662, 403.825], ["M9", 35.662, 405.425], ["M9", 48.162, 491.025], ["M9", 48.162, 492.625], ["M9", 48.162, 494.225], ["M9", 48.162, 495.825], ["M9", 48.162, 497.425], ["M9", 48.162, 499.025], ["M9", 48.162, 500.625], ["M9", 48.162, 502.225], ["M9", 48.162, 503.825], ["M9", 48.162, 505.425], ["M9", 41.912, 491.025], ["M9", 41.912, 492.625], ["M9", 41.912, 494.225], ["M9", 41.912, 495.825], ["M9", 41.912, 497.425], ["M9", 41.912, 499.025], ["M9", 41.912, 500.625], ["M9", 41.912, 502.225], ["M9", 41.912, 503.825], ["M9", 41.912, 505.425], ["M9", 35.662, 491.025], ["M9", 35.662, 492.625], ["M9", 35.662, 494.225], ["M9", 35.662, 495.825], ["M9", 35.662, 497.425], ["M9", 35.662, 499.025], ["M9", 35.662, 500.625], ["M9", 35.662, 502.225], ["M9", 35.662, 503.825], ["M9", 35.662, 505.425], ["M9", 48.162, 591.025], ["M9", 48.162, 592.625], ["M9", 48.162, 594.225], ["M9", 48.162, 595.825], ["M9", 48.162, 597.425], ["M9", 48.162, 599.025], ["M9", 48.162, 600.625], ["M9", 48.162, 602.225], ["M9", 48.162, 603.825], ["M9", 48.162, 605.425], ["M9", 41.912, 591.025], ["M9", 41.912, 592.625], ["M9", 41.912, 594.225], ["M9", 41.912, 595.825], ["M9", 41.912, 597.425], ["M9", 41.912, 599.025], ["M9", 41.912, 600.625], ["M9", 41.912, 602.225], ["M9", 41.912, 603.825], ["M9", 41.912, 605.425], ["M9", 35.662, 591.025], ["M9", 35.662, 592.625], ["M9", 35.662, 594.225], ["M9", 35.662, 595.825], ["M9", 35.662, 597.425], ["M9", 35.662, 599.025], ["M9", 35.662, 600.625], ["M9", 35.662, 602.225], ["M9", 35.662, 603.825], ["M9", 35.662, 605.425], ["M9", 48.162, 691.025], ["M9", 48.162, 692.625], ["M9", 48.162, 694.225], ["M9", 48.162, 695.825], ["M9", 48.162, 697.425], ["M9", 48.162, 699.025], ["M9", 48.162, 700.625], ["M9", 48.162, 702.225], ["M9", 48.162, 703.825], ["M9", 48.162, 705.425], ["M9", 41.912, 691.025], ["M9", 41.912, 692.625], ["M9", 41.912, 694.225], ["M9", 41.912, 695.825], ["M9", 41.912, 697.425], ["M9", 41.912, 699.025], ["M9", 41.912, 700.625], ["M9", 41.912, 702.225], ["M9", 41.912, 703.825], ["M9", 41.912, 705.425], ["M9", 35.662, 691.025], ["M9", 35.662, 692.625], ["M9", 35.662, 694.225], ["M9", 35.662, 695.825], ["M9", 35.662, 697.425], ["M9", 35.662, 699.025], ["M9", 35.662, 700.625], ["M9", 35.662, 702.225], ["M9", 35.662, 703.825], ["M9", 35.662, 705.425], ["M9", 48.162, 791.025], ["M9", 48.162, 792.625], ["M9", 48.162, 794.225], ["M9", 48.162, 795.825], ["M9", 48.162, 797.425], ["M9", 48.162, 799.025], ["M9", 48.162, 800.625], ["M9", 48.162, 802.225], ["M9", 48.162, 803.825], ["M9", 48.162, 805.425], ["M9", 41.912, 791.025], ["M9", 41.912, 792.625], ["M9", 41.912, 794.225], ["M9", 41.912, 795.825], ["M9", 41.912, 797.425], ["M9", 41.912, 799.025], ["M9", 41.912, 800.625], ["M9", 41.912, 802.225], ["M9", 41.912, 803.825], ["M9", 41.912, 805.425], ["M9", 35.662, 791.025], ["M9", 35.662, 792.625], ["M9", 35.662, 794.225], ["M9", 35.662, 795.825], ["M9", 35.662, 797.425], ["M9", 35.662, 799.025], ["M9", 35.662, 800.625], ["M9", 35.662, 802.225], ["M9", 35.662, 803.825], ["M9", 35.662, 805.425], ["M9", 98.162, 41.025], ["M9", 98.162, 42.625], ["M9", 98.162, 44.225], ["M9", 98.162, 45.825], ["M9", 98.162, 47.425], ["M9", 98.162, 49.025], ["M9", 98.162, 50.625], ["M9", 98.162, 52.225], ["M9", 98.162, 53.825], ["M9", 98.162, 55.425], ["M9", 91.912, 41.025], ["M9", 91.912, 42.625], ["M9", 91.912, 44.225], ["M9", 91.912, 45.825], ["M9", 91.912, 47.425], ["M9", 91.912, 49.025], ["M9", 91.912, 50.625], ["M9", 91.912, 52.225], ["M9", 91.912, 53.825], ["M9", 91.912, 55.425], ["M9", 85.662, 41.025], ["M9", 85.662, 42.625], ["M9", 85.662, 44.225], ["M9", 85.662, 45.825], ["M9", 85.662, 47.425], ["M9", 85.662, 49.025], ["M9", 85.662, 50.625], ["M9", 85.662, 52.225], ["M9", 85.662, 53.825], ["M9", 85.662, 55.425], ["M9", 98.162, 141.025], ["M9", 98.162, 142.625], ["M9", 98.162, 144.225], ["M9", 98.162, 145.825], ["M9", 98.162, 147.425], ["M9", 98.162, 149.025], ["M9", 98.162, 150.625], ["M9", 98.162, 152.225], ["M9", 98.162, 153.825], ["M9", 98.162, 155.425], ["M9", 91.912, 141.025], ["M9", 91.912, 142.625], ["M9", 91.912, 144.225], ["M9", 91.912, 145.825], ["M9", 91.912, 147.425], ["M9", 91.912, 149.025], ["M9", 91.912, 150.625], ["M9", 91.912, 152.225], ["M9", 91.912, 153.825], ["M9", 91.912, 155.425], ["M9", 85.662, 141.025], ["M9", 85.662, 142.625], ["M9", 85.662, 144.225], ["M9", 85.662, 145.825], ["M9", 85.662, 147.425], ["M9", 85.662, 149.025], ["M9", 85.662, 150.625], ["M9", 85.662, 152.225], ["M9", 85.662, 153.825], ["M9", 85.662, 155.425], ["M9", 98.162, 241.025], ["M9", 98.162, 242.625], ["M9", 98.162, 244.225], ["M9", 98.162, 245.825], ["M9", 98.162, 247.425], ["M9", 98.162, 249.025], ["M9", 98.162, 250.625], ["M9", 98.162, 252.225], ["M9", 98.162, 253.825], ["M9", 98.162, 255.425], ["M9", 91.912, 241.025], ["M9", 91.912, 242.625], ["M9", 91.912, 244.225], ["M9", 91.912, 245.825], ["M9", 91.912, 247.425], ["M9", 91.912, 249.025], ["M9", 91.912, 250.625], ["M9", 91.912, 252.225], ["M9", 91.912, 253.825], ["M9", 91.912, 255.425], ["M9", 85.662, 241.025], ["M9", 85.662, 242.625], ["M9", 85.662, 244.225], ["M9", 85.662, 245.825], ["M9", 85.662, 247.425], ["M9", 85.662, 249.025], ["M9", 85.662, 250.625], ["M9", 85.662, 252.225], ["M9", 85.662, 253.825], ["M9", 85.662, 255.425], ["M9", 98.162, 341.025], ["M9", 98.162, 342.625], ["M9", 98.162, 344.225], ["M9", 98.162, 345.825], ["M9", 98.162, 347.425], ["M9", 98.162, 349.025], ["M9", 98.162, 350.625], ["M9", 98.162, 352.225], ["M9", 98.162, 353.825], ["M9", 98.162, 355.425], ["M9", 91.912, 341.025], ["M9", 91.912, 342.625], ["M9", 91.912, 344.225], ["M9", 91.912, 345.825], ["M9", 91.912, 347.425], ["M9", 91.912, 349.025], ["M9", 91.912, 350.625], ["M9", 91.912, 352.225], ["M9", 91.912, 353.825], ["M9", 91.912, 355.425], ["M9", 85.662, 341.025], ["M9", 85.662, 342.625], ["M9", 85.662, 344.225], ["M9", 85.662, 345.825], ["M9", 85.662, 347.425], ["M9", 85.662, 349.025], ["M9", 85.662, 350.625], ["M9", 85.662, 352.225], ["M9", 85.662, 353.825], ["M9", 85.662, 355.425], ["M9", 98.162, 441.025], ["M9", 98.162, 442.625], ["M9", 98.162, 444.225], ["M9", 98.162, 445.825], ["M9", 98.162, 447.425], ["M9", 98.162, 449.025], ["M9", 98.162, 450.625], ["M9", 98.162, 452.225], ["M9", 98.162, 453.825], ["M9", 98.162, 455.425], ["M9", 91.912, 441.025], ["M9", 91.912, 442.625], ["M9", 91.912, 444.225], ["M9", 91.912, 445.825], ["M9", 91.912, 447.425], ["M9", 91.912, 449.025], ["M9", 91.912, 450.625], ["M9", 91.912, 452.225], ["M9", 91.912, 453.825], ["M9", 91.912, 455.425], ["M9", 85.662, 441.025], ["M9", 85.662, 442.625], ["M9", 85.662, 444.225], ["M9", 85.662, 445.825], ["M9", 85.662, 447.425], ["M9", 85.662, 449.025], ["M9", 85.662, 450.625], ["M9", 85.662, 452.225], ["M9", 85.662, 453.825], ["M9", 85.662, 455.425], ["M9", 98.162, 541.025], ["M9", 98.162, 542.625], ["M9", 98.162, 544.225], ["M9", 98.162, 545.825], ["M9", 98.162, 547.425], ["M9", 98.162, 549.025], ["M9", 98.162, 550.625], ["M9", 98.162, 552.225], ["M9", 98.162, 553.825], ["M9", 98.162, 555.425], ["M9", 91.912, 541.025], ["M9", 91.912, 542.625], ["M9", 91.912, 544.225], ["M9", 91.912, 545.825], ["M9", 91.912, 547.425], ["M9", 91.912, 549.025], ["M9", 91.912, 550.625], ["M9", 91.912, 552.225], ["M9", 91.912, 553.825], ["M9", 91.912, 555.425], ["M9", 85.662, 541.025], ["M9", 85.662, 542.625], ["M9", 85.662, 544.225], ["M9", 85.662, 545.825], ["M9", 85.662, 547.425], ["M9", 85.662, 549.025], ["M9", 85.662, 550.625], ["M9", 85.662, 552.225], ["M9", 85.662, 553.825], ["M9", 85.662, 555.425], ["M9", 98.162, 641.025], ["M9", 98.162, 642.625], ["M9", 98.162, 644.225], ["M9", 98.162, 645.825], ["M9", 98.162, 647.425], ["M9", 98.162, 649.025], ["M9", 98.162, 650.625], ["M9", 98.162, 652.225], ["M9", 98.162, 653.825], ["M9", 98.162, 655.425], ["M9", 91.912, 641.025], ["M9", 91.912, 642.625], ["M9", 91.912, 644.225], ["M9", 91.912, 645.825], ["M9", 91.912, 647.425], ["M9", 91.912, 649.025], ["M9", 91.912, 650.625], ["M9", 91.912, 652.225], ["M9", 91.912, 653.825], ["M9", 91.912, 655.425], ["M9", 85.662, 641.025], ["M9", 85.662, 642.625], ["M9", 85.662, 644.225], ["M9", 85.662, 645.825], ["M9", 85.662, 647.425], ["M9", 85.662, 649.025], ["M9", 85.662, 650.625], ["M9", 85.662, 652.225], ["M9", 85.662, 653.825], ["M9", 85.662, 655.425], ["M9", 98.162, 741.025], ["M9", 98.162, 742.625], ["M9", 98.162, 744.225], ["M9", 98.162, 745.825], ["M9", 98.162, 747.425], ["M9", 98.162, 749.025], ["M9", 98.162, 750.625], ["M9", 98.162, 752.225], ["M9", 98.162, 753.825], ["M9", 98.162, 755.425], ["M9", 91.912, 741.025], ["M9", 91.912, 742.625], ["M9", 91.912, 744.225], ["M9", 91.912, 745.825], ["M9", 91.912, 747.425], ["M9", 91.912, 749.025], ["M9", 91.912, 750.625], ["M9", 91.912, 752.225], ["M9", 91.912, 753.825], ["M9", 91.912, 755.425], ["M9", 85.662, 741.025], ["M9", 85.662, 742.625], ["M9", 85.662, 744.225], ["M9", 85.662, 745.825], ["M9", 85.662, 747.425], ["M9", 85.662, 749.025], ["M9", 85.662, 750.625], ["M9", 85.662, 752.225], ["M9", 85.662, 753.825], ["M9", 85.662, 755.425], ["M9", 148.162, 91.025], ["M9", 148.162, 92.625], ["M9", 148.162, 94.225], ["M9", 148.162, 95.825], ["M9", 148.162, 97.425], ["M9", 148.162, 99.025], ["M9", 148.162, 100.625], ["M9", 148.162, 102.225], ["M9", 148.162, 103.825], ["M9", 148.162, 105.425], ["M9", 141.912, 91.025], ["M9", 141.912, 92.625], ["M9", 141.912, 94.225], ["M9", 141.912, 95.825], ["M9", 141.912, 97.425], ["M9", 141.912, 99.025], ["M9", 141.912, 100.625], ["M9", 141.912, 102.225], ["M9", 141.912, 103.825], ["M9", 141.912, 105.425], ["M9", 135.662, 91.025], ["M9", 135.662, 92.625], ["M9", 135.662, 94.225], ["M9", 135.662, 95.825], ["M9", 135.662, 97.425], ["M9", 135.662, 99.025], ["M9", 135.662, 100.625], ["M9", 135.662, 102.225], ["M9", 135.662, 103.825], ["M9", 135.662, 105.425], ["M9", 148.162, 191.025], ["M9", 148.162, 192.625], ["M9", 148.162, 194.225], ["M9", 148.162, 195.825], ["M9", 148.162, 197.425], ["M9", 148.162, 199.025], ["M9", 148.162, 200.625], ["M9", 148.162, 202.225], ["M9", 148.162, 203.825], ["M9", 148.162, 205.425], ["M9", 141.912, 191.025], ["M9", 141.912, 192.625], ["M9", 141.912, 194.225], ["M9", 141.912, 195.825], ["M9", 141.912, 197.425], ["M9", 141.912, 199.025], ["M9", 141.912, 200.625], ["M9", 141.912, 202.225], ["M9", 141.912, 203.825], ["M9", 141.912, 205.425], ["M9", 135.662, 191.025], ["M9", 135.662, 192.625], ["M9", 135.662, 194.225], ["M9", 135.662, 195.825], ["M9", 135.662, 197.425], ["M9", 135.662, 199.025], ["M9", 135.662, 200.625], ["M9", 135.662, 202.225], ["M9", 135.662, 203.825], ["M9", 135.662, 205.425], ["M9", 148.162, 291.025], ["M9", 148.162, 292.625], ["M9", 148.162, 294.225], ["M9", 148.162, 295.825], ["M9", 148.162, 297.425], ["M9", 148.162, 299.025], ["M9", 148.162, 300.625], ["M9", 148.162, 302.225], ["M9", 148.162, 303.825], ["M9", 148.162, 305.425], ["M9", 141.912, 291.025], ["M9", 141.912, 292.625], ["M9", 141.912, 294.225], ["M9", 141.912, 295.825], ["M9", 141.912, 297.425], ["M9", 141.912, 299.025], ["M9", 141.912, 300.625], ["M9", 141.912, 302.225], ["M9", 141.912, 303.825], ["M9", 141.912, 305.425], ["M9", 135.662, 291.025], ["M9", 135.662, 292.625], ["M9", 135.662, 294.225], ["M9", 135.662, 295.825], ["M9", 135.662, 297.425], ["M9", 135.662, 299.025], ["M9", 135.662, 300.625], ["M9", 135.662, 302.225], ["M9", 135.662, 303.825], ["M9", 135.662, 305.425], ["M9", 148.162, 391.025], ["M9", 148.162, 392.625], ["M9", 148.162, 394.225], ["M9", 148.162, 395.825], ["M9", 148.162, 397.425], ["M9", 148.162, 399.025], ["M9", 148.162, 400.625], ["M9", 148.162, 402.225], ["M9", 148.162, 403.825], ["M9", 148.162, 405.425], ["M9", 141.912, 391.025], ["M9", 141.912, 392.625], ["M9", 141.912, 394.225], ["M9", 141.912, 395.825], ["M9", 141.912, 397.425], ["M9", 141.912, 399.025], ["M9", 141.912, 400.625], ["M9", 141.912, 402.225], ["M9", 141.912, 403.825], ["M9", 141.912, 405.425], ["M9", 135.662, 391.025], ["M9", 135.662, 392.625], ["M9", 135.662, 394.225], ["M9", 135.662, 395.825], ["M9", 135.662, 397.425], ["M9", 135.662, 399.025], ["M9", 135.662, 400.625], ["M9", 135.662, 402.225], ["M9", 135.662, 403.825], ["M9", 135.662, 405.425], ["M9", 148.162, 491.025], ["M9", 148.162, 492.625], ["M9", 148.162, 494.225], ["M9", 148.162, 495.825], ["M9", 148.162, 497.425], ["M9", 148.162, 499.025], ["M9", 148.162, 500.625], ["M9", 148.162, 502.225], ["M9", 148.162, 503.825], ["M9", 148.162, 505.425], ["M9", 141.912, 491.025], ["M9", 141.912, 492.625], ["M9", 141.912, 494.225], ["M9", 141.912, 495.825], ["M9", 141.912, 497.425], ["M9", 141.912, 499.025], ["M9", 141.912, 500.625], ["M9", 141.912, 502.225], ["M9", 141.912, 503.825], ["M9", 141.912, 505.425], ["M9", 135.662, 491.025], ["M9", 135.662, 492.625], ["M9", 135.662, 494.225], ["M9", 135.662, 495.825], ["M9", 135.662, 497.425], ["M9", 135.662, 499.025], ["M9", 135.662, 500.625], ["M9", 135.662, 502.225], ["M9", 135.662, 503.825], ["M9", 135.662, 505.425], ["M9", 148.162, 591.025], ["M9", 148.162, 592.625], ["M9", 148.162, 594.225], ["M9", 148.162, 595.825], ["M9", 148.162, 597.425], ["M9", 148.162, 599.025], ["M9", 148.162, 600.625], ["M9", 148.162, 602.225], ["M9", 148.162, 603.825], ["M9", 148.162, 605.425], ["M9", 141.912, 591.025], ["M9", 141.912, 592.625], ["M9", 141.912, 594.225], ["M9", 141.912, 595.825], ["M9", 141.912, 597.425], ["M9", 141.912, 599.025], ["M9", 141.912, 600.625], ["M9", 141.912, 602.225], ["M9", 141.912, 603.825], ["M9", 141.912, 605.425], ["M9", 135.662, 591.025], ["M9", 135.662, 592.625], ["M9", 135.662, 594.225], ["M9", 135.662, 595.825], ["M9", 135.662, 597.425], ["M9", 135.662, 599.025], ["M9", 135.662, 600.625], ["M9", 135.662, 602.225], ["M9", 135.662, 603.825], ["M9", 135.662, 605.425], ["M9", 148.162, 691.025], ["M9", 148.162, 692.625], ["M9", 148.162, 694.225], ["M9", 148.162, 695.825], ["M9", 148.162, 697.425], ["M9", 148.162, 699.025], ["M9", 148.162, 700.625], ["M9", 148.162, 702.225], ["M9", 148.162, 703.825], ["M9", 148.162, 705.425], ["M9", 141.912, 691.025], ["M9", 141.912, 692.625], ["M9", 141.912, 694.225], ["M9", 141.912, 695.825], ["M9", 141.912, 697.425], ["M9", 141.912, 699.025], ["M9", 141.912, 700.625], ["M9", 141.912, 702.225], ["M9", 141.912, 703.825], ["M9", 141.912, 705.425], ["M9", 135.662, 691.025], ["M9", 135.662, 692.625], ["M9", 135.662, 694.225], ["M9", 135.662, 695.825], ["M9", 135.662, 697.425], ["M9", 135.662, 699.025], ["M9", 135.662, 700.625], ["M9", 135.662, 702.225], ["M9", 135.662, 703.825], ["M9", 135.662, 705.425], ["M9", 148.162, 791.025], ["M9", 148.162, 792.625], ["M9", 148.162, 794.225], ["M9", 148.162, 795.825], ["M9", 148.162, 797.425], ["M9", 148.162, 799.025], ["M9", 148.162, 800.625], ["M9", 148.162, 802.225], ["M9", 148.162, 803.825], ["M9", 148.162, 805.425], ["M9", 141.912, 791.025], ["M9", 141.912, 792.625], ["M9", 141.912, 794.225], ["M9", 141.912, 795.825], ["M9", 141.912, 797.425], ["M9", 141.912, 799.025], ["M9", 141.912, 800.625], ["M9", 141.912, 802.225], ["M9", 141.912, 803.825], ["M9", 141.912, 805.425], ["M9", 135.662, 791.025], ["M9", 135.662, 792.625], ["M9", 135.662, 794.225], ["M9", 135.662, 795.825], ["M9", 135.662, 797.425], ["M9", 135.662, 799.025], ["M9", 135.662, 800.625], ["M9", 135.662, 802.225], ["M9", 135.662, 803.825], ["M9", 135.662, 805.425]]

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
from = ["bridge_request_reg", "bridge_ack_reg", "irq_core_reg"]
reason = "the register bridge's request and acknowledge and the interrupt, each into a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
reason = "each domain's reset is asserted asynchronously and released through its own synchroniser"

[[crossing]]
scheme = "reset"
from = ["core_rst_n_reg"]
reason = "the fabric half of the register bridge takes the core domain's reset through a synchroniser"

[[crossing]]
scheme = "qualified"
from = ["bridge_write_reg", "bridge_wdata[*]_reg", "bridge_addr[*]_reg"]
reason = "the fabric half's held request, sampled by the core half once the request's rise has passed its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["response_data[*]_reg"]
reason = "the core half's held response, sampled by the fabric half once the acknowledge's rise has passed its synchroniser"

[[crossing]]
scheme = "static"
from = ["u_part*.vio_record"]
reason = "bits 55:52 of every partition's violation record are tied to zero, and no other bit reaches the spine without its clock"
