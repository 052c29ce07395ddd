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
sources.VDD = [["M9", 51.475, 40.215], ["M9", 51.475, 41.815], ["M9", 51.475, 43.415], ["M9", 51.475, 45.015], ["M9", 51.475, 46.615], ["M9", 51.475, 48.215], ["M9", 51.475, 49.815], ["M9", 51.475, 51.415], ["M9", 51.475, 53.015], ["M9", 51.475, 54.615], ["M9", 45.225, 40.215], ["M9", 45.225, 41.815], ["M9", 45.225, 43.415], ["M9", 45.225, 45.015], ["M9", 45.225, 46.615], ["M9", 45.225, 48.215], ["M9", 45.225, 49.815], ["M9", 45.225, 51.415], ["M9", 45.225, 53.015], ["M9", 45.225, 54.615], ["M9", 38.975, 40.215], ["M9", 38.975, 41.815], ["M9", 38.975, 43.415], ["M9", 38.975, 45.015], ["M9", 38.975, 46.615], ["M9", 38.975, 48.215], ["M9", 38.975, 49.815], ["M9", 38.975, 51.415], ["M9", 38.975, 53.015], ["M9", 38.975, 54.615], ["M9", 51.475, 140.215], ["M9", 51.475, 141.815], ["M9", 51.475, 143.415], ["M9", 51.475, 145.015], ["M9", 51.475, 146.615], ["M9", 51.475, 148.215], ["M9", 51.475, 149.815], ["M9", 51.475, 151.415], ["M9", 51.475, 153.015], ["M9", 51.475, 154.615], ["M9", 45.225, 140.215], ["M9", 45.225, 141.815], ["M9", 45.225, 143.415], ["M9", 45.225, 145.015], ["M9", 45.225, 146.615], ["M9", 45.225, 148.215], ["M9", 45.225, 149.815], ["M9", 45.225, 151.415], ["M9", 45.225, 153.015], ["M9", 45.225, 154.615], ["M9", 38.975, 140.215], ["M9", 38.975, 141.815], ["M9", 38.975, 143.415], ["M9", 38.975, 145.015], ["M9", 38.975, 146.615], ["M9", 38.975, 148.215], ["M9", 38.975, 149.815], ["M9", 38.975, 151.415], ["M9", 38.975, 153.015], ["M9", 38.975, 154.615], ["M9", 51.475, 240.215], ["M9", 51.475, 241.815], ["M9", 51.475, 243.415], ["M9", 51.475, 245.015], ["M9", 51.475, 246.615], ["M9", 51.475, 248.215], ["M9", 51.475, 249.815], ["M9", 51.475, 251.415], ["M9", 51.475, 253.015], ["M9", 51.475, 254.615], ["M9", 45.225, 240.215], ["M9", 45.225, 241.815], ["M9", 45.225, 243.415], ["M9", 45.225, 245.015], ["M9", 45.225, 246.615], ["M9", 45.225, 248.215], ["M9", 45.225, 249.815], ["M9", 45.225, 251.415], ["M9", 45.225, 253.015], ["M9", 45.225, 254.615], ["M9", 38.975, 240.215], ["M9", 38.975, 241.815], ["M9", 38.975, 243.415], ["M9", 38.975, 245.015], ["M9", 38.975, 246.615], ["M9", 38.975, 248.215], ["M9", 38.975, 249.815], ["M9", 38.975, 251.415], ["M9", 38.975, 253.015], ["M9", 38.975, 254.615], ["M9", 51.475, 340.215], ["M9", 51.475, 341.815], ["M9", 51.475, 343.415], ["M9", 51.475, 345.015], ["M9", 51.475, 346.615], ["M9", 51.475, 348.215], ["M9", 51.475, 349.815], ["M9", 51.475, 351.415], ["M9", 51.475, 353.015], ["M9", 51.475, 354.615], ["M9", 45.225, 340.215], ["M9", 45.225, 341.815], ["M9", 45.225, 343.415], ["M9", 45.225, 345.015], ["M9", 45.225, 346.615], ["M9", 45.225, 348.215], ["M9", 45.225, 349.815], ["M9", 45.225, 351.415], ["M9", 45.225, 353.015], ["M9", 45.225, 354.615], ["M9", 38.975, 340.215], ["M9", 38.975, 341.815], ["M9", 38.975, 343.415], ["M9", 38.975, 345.015], ["M9", 38.975, 346.615], ["M9", 38.975, 348.215], ["M9", 38.975, 349.815], ["M9", 38.975, 351.415], ["M9", 38.975, 353.015], ["M9", 38.975, 354.615], ["M9", 51.475, 440.215], ["M9", 51.475, 441.815], ["M9", 51.475, 443.415], ["M9", 51.475, 445.015], ["M9", 51.475, 446.615], ["M9", 51.475, 448.215], ["M9", 51.475, 449.815], ["M9", 51.475, 451.415], ["M9", 51.475, 453.015], ["M9", 51.475, 454.615], ["M9", 45.225, 440.215], ["M9", 45.225, 441.815], ["M9", 45.225, 443.415], ["M9", 45.225, 445.015], ["M9", 45.225, 446.615], ["M9", 45.225, 448.215], ["M9", 45.225, 449.815], ["M9", 45.225, 451.415], ["M9", 45.225, 453.015], ["M9", 45.225, 454.615], ["M9", 38.975, 440.215], ["M9", 38.975, 441.815], ["M9", 38.975, 443.415], ["M9", 38.975, 445.015], ["M9", 38.975, 446.615], ["M9", 38.975, 448.215], ["M9", 38.975, 449.815], ["M9", 38.975, 451.415], ["M9", 38.975, 453.015], ["M9", 38.975, 454.615], ["M9", 51.475, 540.215], ["M9", 51.475, 541.815], ["M9", 51.475, 543.415], ["M9", 51.475, 545.015], ["M9", 51.475, 546.615], ["M9", 51.475, 548.215], ["M9", 51.475, 549.815], ["M9", 51.475, 551.415], ["M9", 51.475, 553.015], ["M9", 51.475, 554.615], ["M9", 45.225, 540.215], ["M9", 45.225, 541.815], ["M9", 45.225, 543.415], ["M9", 45.225, 545.015], ["M9", 45.225, 546.615], ["M9", 45.225, 548.215], ["M9", 45.225, 549.815], ["M9", 45.225, 551.415], ["M9", 45.225, 553.015], ["M9", 45.225, 554.615], ["M9", 38.975, 540.215], ["M9", 38.975, 541.815], ["M9", 38.975, 543.415], ["M9", 38.975, 545.015], ["M9", 38.975, 546.615], ["M9", 38.975, 548.215], ["M9", 38.975, 549.815], ["M9", 38.975, 551.415], ["M9", 38.975, 553.015], ["M9", 38.975, 554.615], ["M9", 51.475, 640.215], ["M9", 51.475, 641.815], ["M9", 51.475, 643.415], ["M9", 51.475, 645.015], ["M9", 51.475, 646.615], ["M9", 51.475, 648.215], ["M9", 51.475, 649.815], ["M9", 51.475, 651.415], ["M9", 51.475, 653.015], ["M9", 51.475, 654.615], ["M9", 45.225, 640.215], ["M9", 45.225, 641.815], ["M9", 45.225, 643.415], ["M9", 45.225, 645.015], ["M9", 45.225, 646.615], ["M9", 45.225, 648.215], ["M9", 45.225, 649.815], ["M9", 45.225, 651.415], ["M9", 45.225, 653.015], ["M9", 45.225, 654.615], ["M9", 38.975, 640.215], ["M9", 38.975, 641.815], ["M9", 38.975, 643.415], ["M9", 38.975, 645.015], ["M9", 38.975, 646.615], ["M9", 38.975, 648.215], ["M9", 38.975, 649.815], ["M9", 38.975, 651.415], ["M9", 38.975, 653.015], ["M9", 38.975, 654.615], ["M9", 51.475, 740.215], ["M9", 51.475, 741.815], ["M9", 51.475, 743.415], ["M9", 51.475, 745.015], ["M9", 51.475, 746.615], ["M9", 51.475, 748.215], ["M9", 51.475, 749.815], ["M9", 51.475, 751.415], ["M9", 51.475, 753.015], ["M9", 51.475, 754.615], ["M9", 45.225, 740.215], ["M9", 45.225, 741.815], ["M9", 45.225, 743.415], ["M9", 45.225, 745.015], ["M9", 45.225, 746.615], ["M9", 45.225, 748.215], ["M9", 45.225, 749.815], ["M9", 45.225, 751.415], ["M9", 45.225, 753.015], ["M9", 45.225, 754.615], ["M9", 38.975, 740.215], ["M9", 38.975, 741.815], ["M9", 38.975, 743.415], ["M9", 38.975, 745.015], ["M9", 38.975, 746.615], ["M9", 38.975, 748.215], ["M9", 38.975, 749.815], ["M9", 38.975, 751.415], ["M9", 38.975, 753.015], ["M9", 38.975, 754.615], ["M9", 101.475, 90.215], ["M9", 101.475, 91.815], ["M9", 101.475, 93.415], ["M9", 101.475, 95.015], ["M9", 101.475, 96.615], ["M9", 101.475, 98.215], ["M9", 101.475, 99.815], ["M9", 101.475, 101.415], ["M9", 101.475, 103.015], ["M9", 101.475, 104.615], ["M9", 95.225, 90.215], ["M9", 95.225, 91.815], ["M9", 95.225, 93.415], ["M9", 95.225, 95.015], ["M9", 95.225, 96.615], ["M9", 95.225, 98.215], ["M9", 95.225, 99.815], ["M9", 95.225, 101.415], ["M9", 95.225, 103.015], ["M9", 95.225, 104.615], ["M9", 88.975, 90.215], ["M9", 88.975, 91.815], ["M9", 88.975, 93.415], ["M9", 88.975, 95.015], ["M9", 88.975, 96.615], ["M9", 88.975, 98.215], ["M9", 88.975, 99.815], ["M9", 88.975, 101.415], ["M9", 88.975, 103.015], ["M9", 88.975, 104.615], ["M9", 101.475, 190.215], ["M9", 101.475, 191.815], ["M9", 101.475, 193.415], ["M9", 101.475, 195.015], ["M9", 101.475, 196.615], ["M9", 101.475, 198.215], ["M9", 101.475, 199.815], ["M9", 101.475, 201.415], ["M9", 101.475, 203.015], ["M9", 101.475, 204.615], ["M9", 95.225, 190.215], ["M9", 95.225, 191.815], ["M9", 95.225, 193.415], ["M9", 95.225, 195.015], ["M9", 95.225, 196.615], ["M9", 95.225, 198.215], ["M9", 95.225, 199.815], ["M9", 95.225, 201.415], ["M9", 95.225, 203.015], ["M9", 95.225, 204.615], ["M9", 88.975, 190.215], ["M9", 88.975, 191.815], ["M9", 88.975, 193.415], ["M9", 88.975, 195.015], ["M9", 88.975, 196.615], ["M9", 88.975, 198.215], ["M9", 88.975, 199.815], ["M9", 88.975, 201.415], ["M9", 88.975, 203.015], ["M9", 88.975, 204.615], ["M9", 101.475, 290.215], ["M9", 101.475, 291.815], ["M9", 101.475, 293.415], ["M9", 101.475, 295.015], ["M9", 101.475, 296.615], ["M9", 101.475, 298.215], ["M9", 101.475, 299.815], ["M9", 101.475, 301.415], ["M9", 101.475, 303.015], ["M9", 101.475, 304.615], ["M9", 95.225, 290.215], ["M9", 95.225, 291.815], ["M9", 95.225, 293.415], ["M9", 95.225, 295.015], ["M9", 95.225, 296.615], ["M9", 95.225, 298.215], ["M9", 95.225, 299.815], ["M9", 95.225, 301.415], ["M9", 95.225, 303.015], ["M9", 95.225, 304.615], ["M9", 88.975, 290.215], ["M9", 88.975, 291.815], ["M9", 88.975, 293.415], ["M9", 88.975, 295.015], ["M9", 88.975, 296.615], ["M9", 88.975, 298.215], ["M9", 88.975, 299.815], ["M9", 88.975, 301.415], ["M9", 88.975, 303.015], ["M9", 88.975, 304.615], ["M9", 101.475, 390.215], ["M9", 101.475, 391.815], ["M9", 101.475, 393.415], ["M9", 101.475, 395.015], ["M9", 101.475, 396.615], ["M9", 101.475, 398.215], ["M9", 101.475, 399.815], ["M9", 101.475, 401.415], ["M9", 101.475, 403.015], ["M9", 101.475, 404.615], ["M9", 95.225, 390.215], ["M9", 95.225, 391.815], ["M9", 95.225, 393.415], ["M9", 95.225, 395.015], ["M9", 95.225, 396.615], ["M9", 95.225, 398.215], ["M9", 95.225, 399.815], ["M9", 95.225, 401.415], ["M9", 95.225, 403.015], ["M9", 95.225, 404.615], ["M9", 88.975, 390.215], ["M9", 88.975, 391.815], ["M9", 88.975, 393.415], ["M9", 88.975, 395.015], ["M9", 88.975, 396.615], ["M9", 88.975, 398.215], ["M9", 88.975, 399.815], ["M9", 88.975, 401.415], ["M9", 88.975, 403.015], ["M9", 88.975, 404.615], ["M9", 101.475, 490.215], ["M9", 101.475, 491.815], ["M9", 101.475, 493.415], ["M9", 101.475, 495.015], ["M9", 101.475, 496.615], ["M9", 101.475, 498.215], ["M9", 101.475, 499.815], ["M9", 101.475, 501.415], ["M9", 101.475, 503.015], ["M9", 101.475, 504.615], ["M9", 95.225, 490.215], ["M9", 95.225, 491.815], ["M9", 95.225, 493.415], ["M9", 95.225, 495.015], ["M9", 95.225, 496.615], ["M9", 95.225, 498.215], ["M9", 95.225, 499.815], ["M9", 95.225, 501.415], ["M9", 95.225, 503.015], ["M9", 95.225, 504.615], ["M9", 88.975, 490.215], ["M9", 88.975, 491.815], ["M9", 88.975, 493.415], ["M9", 88.975, 495.015], ["M9", 88.975, 496.615], ["M9", 88.975, 498.215], ["M9", 88.975, 499.815], ["M9", 88.975, 501.415], ["M9", 88.975, 503.015], ["M9", 88.975, 504.615], ["M9", 101.475, 590.215], ["M9", 101.475, 591.815], ["M9", 101.475, 593.415], ["M9", 101.475, 595.015], ["M9", 101.475, 596.615], ["M9", 101.475, 598.215], ["M9", 101.475, 599.815], ["M9", 101.475, 601.415], ["M9", 101.475, 603.015], ["M9", 101.475, 604.615], ["M9", 95.225, 590.215], ["M9", 95.225, 591.815], ["M9", 95.225, 593.415], ["M9", 95.225, 595.015], ["M9", 95.225, 596.615], ["M9", 95.225, 598.215], ["M9", 95.225, 599.815], ["M9", 95.225, 601.415], ["M9", 95.225, 603.015], ["M9", 95.225, 604.615], ["M9", 88.975, 590.215], ["M9", 88.975, 591.815], ["M9", 88.975, 593.415], ["M9", 88.975, 595.015], ["M9", 88.975, 596.615], ["M9", 88.975, 598.215], ["M9", 88.975, 599.815], ["M9", 88.975, 601.415], ["M9", 88.975, 603.015], ["M9", 88.975, 604.615], ["M9", 101.475, 690.215], ["M9", 101.475, 691.815], ["M9", 101.475, 693.415], ["M9", 101.475, 695.015], ["M9", 101.475, 696.615], ["M9", 101.475, 698.215], ["M9", 101.475, 699.815], ["M9", 101.475, 701.415], ["M9", 101.475, 703.015], ["M9", 101.475, 704.615], ["M9", 95.225, 690.215], ["M9", 95.225, 691.815], ["M9", 95.225, 693.415], ["M9", 95.225, 695.015], ["M9", 95.225, 696.615], ["M9", 95.225, 698.215], ["M9", 95.225, 699.815], ["M9", 95.225, 701.415], ["M9", 95.225, 703.015], ["M9", 95.225, 704.615], ["M9", 88.975, 690.215], ["M9", 88.975, 691.815], ["M9", 88.975, 693.415], ["M9", 88.975, 695.015], ["M9", 88.975, 696.615], ["M9", 88.975, 698.215], ["M9", 88.975, 699.815], ["M9", 88.975, 701.415], ["M9", 88.975, 703.015], ["M9", 88.975, 704.615], ["M9", 101.475, 790.215], ["M9", 101.475, 791.815], ["M9", 101.475, 793.415], ["M9", 101.475, 795.015], ["M9", 101.475, 796.615], ["M9", 101.475, 798.215], ["M9", 101.475, 799.815], ["M9", 101.475, 801.415], ["M9", 101.475, 803.015], ["M9", 101.475, 804.615], ["M9", 95.225, 790.215], ["M9", 95.225, 791.815], ["M9", 95.225, 793.415], ["M9", 95.225, 795.015], ["M9", 95.225, 796.615], ["M9", 95.225, 798.215], ["M9", 95.225, 799.815], ["M9", 95.225, 801.415], ["M9", 95.225, 803.015], ["M9", 95.225, 804.615], ["M9", 88.975, 790.215], ["M9", 88.975, 791.815], ["M9", 88.975, 793.415], ["M9", 88.975, 795.015], ["M9", 88.975, 796.615], ["M9", 88.975, 798.215], ["M9", 88.975, 799.815], ["M9", 88.975, 801.415], ["M9", 88.975, 803.015], ["M9", 88.975, 804.615], ["M9", 151.475, 40.215], ["M9", 151.475, 41.815], ["M9", 151.475, 43.415], ["M9", 151.475, 45.015], ["M9", 151.475, 46.615], ["M9", 151.475, 48.215], ["M9", 151.475, 49.815], ["M9", 151.475, 51.415], ["M9", 151.475, 53.015], ["M9", 151.475, 54.615], ["M9", 145.225, 40.215], ["M9", 145.225, 41.815], ["M9", 145.225, 43.415], ["M9", 145.225, 45.015], ["M9", 145.225, 46.615], ["M9", 145.225, 48.215], ["M9", 145.225, 49.815], ["M9", 145.225, 51.415], ["M9", 145.225, 53.015], ["M9", 145.225, 54.615], ["M9", 138.975, 40.215], ["M9", 138.975, 41.815], ["M9", 138.975, 43.415], ["M9", 138.975, 45.015], ["M9", 138.975, 46.615], ["M9", 138.975, 48.215], ["M9", 138.975, 49.815], ["M9", 138.975, 51.415], ["M9", 138.975, 53.015], ["M9", 138.975, 54.615], ["M9", 151.475, 140.215], ["M9", 151.475, 141.815], ["M9", 151.475, 143.415], ["M9", 151.475, 145.015], ["M9", 151.475, 146.615], ["M9", 151.475, 148.215], ["M9", 151.475, 149.815], ["M9", 151.475, 151.415], ["M9", 151.475, 153.015], ["M9", 151.475, 154.615], ["M9", 145.225, 140.215], ["M9", 145.225, 141.815], ["M9", 145.225, 143.415], ["M9", 145.225, 145.015], ["M9", 145.225, 146.615], ["M9", 145.225, 148.215], ["M9", 145.225, 149.815], ["M9", 145.225, 151.415], ["M9", 145.225, 153.015], ["M9", 145.225, 154.615], ["M9", 138.975, 140.215], ["M9", 138.975, 141.815], ["M9", 138.975, 143.415], ["M9", 138.975, 145.015], ["M9", 138.975, 146.615], ["M9", 138.975, 148.215], ["M9", 138.975, 149.815], ["M9", 138.975, 151.415], ["M9", 138.975, 153.015], ["M9", 138.975, 154.615], ["M9", 151.475, 240.215], ["M9", 151.475, 241.815], ["M9", 151.475, 243.415], ["M9", 151.475, 245.015], ["M9", 151.475, 246.615], ["M9", 151.475, 248.215], ["M9", 151.475, 249.815], ["M9", 151.475, 251.415], ["M9", 151.475, 253.015], ["M9", 151.475, 254.615], ["M9", 145.225, 240.215], ["M9", 145.225, 241.815], ["M9", 145.225, 243.415], ["M9", 145.225, 245.015], ["M9", 145.225, 246.615], ["M9", 145.225, 248.215], ["M9", 145.225, 249.815], ["M9", 145.225, 251.415], ["M9", 145.225, 253.015], ["M9", 145.225, 254.615], ["M9", 138.975, 240.215], ["M9", 138.975, 241.815], ["M9", 138.975, 243.415], ["M9", 138.975, 245.015], ["M9", 138.975, 246.615], ["M9", 138.975, 248.215], ["M9", 138.975, 249.815], ["M9", 138.975, 251.415], ["M9", 138.975, 253.015], ["M9", 138.975, 254.615], ["M9", 151.475, 340.215], ["M9", 151.475, 341.815], ["M9", 151.475, 343.415], ["M9", 151.475, 345.015], ["M9", 151.475, 346.615], ["M9", 151.475, 348.215], ["M9", 151.475, 349.815], ["M9", 151.475, 351.415], ["M9", 151.475, 353.015], ["M9", 151.475, 354.615], ["M9", 145.225, 340.215], ["M9", 145.225, 341.815], ["M9", 145.225, 343.415], ["M9", 145.225, 345.015], ["M9", 145.225, 346.615], ["M9", 145.225, 348.215], ["M9", 145.225, 349.815], ["M9", 145.225, 351.415], ["M9", 145.225, 353.015], ["M9", 145.225, 354.615], ["M9", 138.975, 340.215], ["M9", 138.975, 341.815], ["M9", 138.975, 343.415], ["M9", 138.975, 345.015], ["M9", 138.975, 346.615], ["M9", 138.975, 348.215], ["M9", 138.975, 349.815], ["M9", 138.975, 351.415], ["M9", 138.975, 353.015], ["M9", 138.975, 354.615], ["M9", 151.475, 440.215], ["M9", 151.475, 441.815], ["M9", 151.475, 443.415], ["M9", 151.475, 445.015], ["M9", 151.475, 446.615], ["M9", 151.475, 448.215], ["M9", 151.475, 449.815], ["M9", 151.475, 451.415], ["M9", 151.475, 453.015], ["M9", 151.475, 454.615], ["M9", 145.225, 440.215], ["M9", 145.225, 441.815], ["M9", 145.225, 443.415], ["M9", 145.225, 445.015], ["M9", 145.225, 446.615], ["M9", 145.225, 448.215], ["M9", 145.225, 449.815], ["M9", 145.225, 451.415], ["M9", 145.225, 453.015], ["M9", 145.225, 454.615], ["M9", 138.975, 440.215], ["M9", 138.975, 441.815], ["M9", 138.975, 443.415], ["M9", 138.975, 445.015], ["M9", 138.975, 446.615], ["M9", 138.975, 448.215], ["M9", 138.975, 449.815], ["M9", 138.975, 451.415], ["M9", 138.975, 453.015], ["M9", 138.975, 454.615], ["M9", 151.475, 540.215], ["M9", 151.475, 541.815], ["M9", 151.475, 543.415], ["M9", 151.475, 545.015], ["M9", 151.475, 546.615], ["M9", 151.475, 548.215], ["M9", 151.475, 549.815], ["M9", 151.475, 551.415], ["M9", 151.475, 553.015], ["M9", 151.475, 554.615], ["M9", 145.225, 540.215], ["M9", 145.225, 541.815], ["M9", 145.225, 543.415], ["M9", 145.225, 545.015], ["M9", 145.225, 546.615], ["M9", 145.225, 548.215], ["M9", 145.225, 549.815], ["M9", 145.225, 551.415], ["M9", 145.225, 553.015], ["M9", 145.225, 554.615], ["M9", 138.975, 540.215], ["M9", 138.975, 541.815], ["M9", 138.975, 543.415], ["M9", 138.975, 545.015], ["M9", 138.975, 546.615], ["M9", 138.975, 548.215], ["M9", 138.975, 549.815], ["M9", 138.975, 551.415], ["M9", 138.975, 553.015], ["M9", 138.975, 554.615], ["M9", 151.475, 640.215], ["M9", 151.475, 641.815], ["M9", 151.475, 643.415], ["M9", 151.475, 645.015], ["M9", 151.475, 646.615], ["M9", 151.475, 648.215], ["M9", 151.475, 649.815], ["M9", 151.475, 651.415], ["M9", 151.475, 653.015], ["M9", 151.475, 654.615], ["M9", 145.225, 640.215], ["M9", 145.225, 641.815], ["M9", 145.225, 643.415], ["M9", 145.225, 645.015], ["M9", 145.225, 646.615], ["M9", 145.225, 648.215], ["M9", 145.225, 649.815], ["M9", 145.225, 651.415], ["M9", 145.225, 653.015], ["M9", 145.225, 654.615], ["M9", 138.975, 640.215], ["M9", 138.975, 641.815], ["M9", 138.975, 643.415], ["M9", 138.975, 645.015], ["M9", 138.975, 646.615], ["M9", 138.975, 648.215], ["M9", 138.975, 649.815], ["M9", 138.975, 651.415], ["M9", 138.975, 653.015], ["M9", 138.975, 654.615], ["M9", 151.475, 740.215], ["M9", 151.475, 741.815], ["M9", 151.475, 743.415], ["M9", 151.475, 745.015], ["M9", 151.475, 746.615], ["M9", 151.475, 748.215], ["M9", 151.475, 749.815], ["M9", 151.475, 751.415], ["M9", 151.475, 753.015], ["M9", 151.475, 754.615], ["M9", 145.225, 740.215], ["M9", 145.225, 741.815], ["M9", 145.225, 743.415], ["M9", 145.225, 745.015], ["M9", 145.225, 746.615], ["M9", 145.225, 748.215], ["M9", 145.225, 749.815], ["M9", 145.225, 751.415], ["M9", 145.225, 753.015], ["M9", 145.225, 754.615], ["M9", 138.975, 740.215], ["M9", 138.975, 741.815], ["M9", 138.975, 743.415], ["M9", 138.975, 745.015], ["M9", 138.975, 746.615], ["M9", 138.975, 748.215], ["M9", 138.975, 749.815], ["M9", 138.975, 751.415], ["M9", 138.975, 753.015], ["M9", 138.975, 754.615]]
sources.VSS = [["M9", 48.350, 90.215], ["M9", 48.350, 91.815], ["M9", 48.350, 93.415], ["M9", 48.350, 95.015], ["M9", 48.350, 96.615], ["M9", 48.350, 98.215], ["M9", 48.350, 99.815], ["M9", 48.350, 101.415], ["M9", 48.350, 103.015], ["M9", 48.350, 104.615], ["M9", 42.100, 90.215], ["M9", 42.100, 91.815], ["M9", 42.100, 93.415], ["M9", 42.100, 95.015], ["M9", 42.100, 96.615], ["M9", 42.100, 98.215], ["M9", 42.100, 99.815], ["M9", 42.100, 101.415], ["M9", 42.100, 103.015], ["M9", 42.100, 104.615], ["M9", 35.850, 90.215], ["M9", 35.850, 91.815], ["M9", 35.850, 93.415], ["M9", 35.850, 95.015], ["M9", 35.850, 96.615], ["M9", 35.850, 98.215], ["M9", 35.850, 99.815], ["M9", 35.850, 101.415], ["M9", 35.850, 103.015], ["M9", 35.850, 104.615], ["M9", 48.350, 190.215], ["M9", 48.350, 191.815], ["M9", 48.350, 193.415], ["M9", 48.350, 195.015], ["M9", 48.350, 196.615], ["M9", 48.350, 198.215], ["M9", 48.350, 199.815], ["M9", 48.350, 201.415], ["M9", 48.350, 203.015], ["M9", 48.350, 204.615], ["M9", 42.100, 190.215], ["M9", 42.100, 191.815], ["M9", 42.100, 193.415], ["M9", 42.100, 195.015], ["M9", 42.100, 196.615], ["M9", 42.100, 198.215], ["M9", 42.100, 199.815], ["M9", 42.100, 201.415], ["M9", 42.100, 203.015], ["M9", 42.100, 204.615], ["M9", 35.850, 190.215], ["M9", 35.850, 191.815], ["M9", 35.850, 193.415], ["M9", 35.850, 195.015], ["M9", 35.850, 196.615], ["M9", 35.850, 198.215], ["M9", 35.850, 199.815], ["M9", 35.850, 201.415], ["M9", 35.850, 203.015], ["M9", 35.850, 204.615], ["M9", 48.350, 290.215], ["M9", 48.350, 291.815], ["M9", 48.350, 293.415], ["M9", 48.350, 295.015], ["M9", 48.350, 296.615], ["M9", 48.350, 298.215], ["M9", 48.350, 299.815], ["M9", 48.350, 301.415], ["M9", 48.350, 303.015], ["M9", 48.350, 304.615], ["M9", 42.100, 290.215], ["M9", 42.100, 291.815], ["M9", 42.100, 293.415], ["M9", 42.100, 295.015], ["M9", 42.100, 296.615], ["M9", 42.100, 298.215], ["M9", 42.100, 299.815], ["M9", 42.100, 301.415], ["M9", 42.100, 303.015], ["M9", 42.100, 304.615], ["M9", 35.850, 290.215], ["M9", 35.850, 291.815], ["M9", 35.850, 293.415], ["M9", 35.850, 295.015], ["M9", 35.850, 296.615], ["M9", 35.850, 298.215], ["M9", 35.850, 299.815], ["M9", 35.850, 301.415], ["M9", 35.850, 303.015], ["M9", 35.850, 304.615], ["M9", 48.350, 390.215], ["M9", 48.350, 391.815], ["M9", 48.350, 393.415], ["M9", 48.350, 395.015], ["M9", 48.350, 396.615], ["M9", 48.350, 398.215], ["M9", 48.350, 399.815], ["M9", 48.350, 401.415], ["M9", 48.350, 403.015], ["M9", 48.350, 404.615], ["M9", 42.100, 390.215], ["M9", 42.100, 391.815], ["M9", 42.100, 393.415], ["M9", 42.100, 395.015], ["M9", 42.100, 396.615], ["M9", 42.100, 398.215], ["M9", 42.100, 399.815], ["M9", 42.100, 401.415], ["M9", 42.100, 403.015], ["M9", 42.100, 404.615], ["M9", 35.850, 390.215], ["M9", 35.850, 391.815], ["M9", 35.850, 393.415], ["M9", 35.850, 395.015], ["M9", 35.850, 396.615], ["M9", 35.850, 398.215], ["M9", 35.850, 399.815], ["M9", 35.850, 401.415], ["M9", 35.850, 403.015], ["M9", 35.850, 404.615], ["M9", 48.350, 490.215], ["M9", 48.350, 491.815], ["M9", 48.350, 493.415], ["M9", 48.350, 495.015], ["M9", 48.350, 496.615], ["M9", 48.350, 498.215], ["M9", 48.350, 499.815], ["M9", 48.350, 501.415], ["M9", 48.350, 503.015], ["M9", 48.350, 504.615], ["M9", 42.100, 490.215], ["M9", 42.100, 491.815], ["M9", 42.100, 493.415], ["M9", 42.100, 495.015], ["M9", 42.100, 496.615], ["M9", 42.100, 498.215], ["M9", 42.100, 499.815], ["M9", 42.100, 501.415], ["M9", 42.100, 503.015], ["M9", 42.100, 504.615], ["M9", 35.850, 490.215], ["M9", 35.850, 491.815], ["M9", 35.850, 493.415], ["M9", 35.850, 495.015], ["M9", 35.850, 496.615], ["M9", 35.850, 498.215], ["M9", 35.850, 499.815], ["M9", 35.850, 501.415], ["M9", 35.850, 503.015], ["M9", 35.850, 504.615], ["M9", 48.350, 590.215], ["M9", 48.350, 591.815], ["M9", 48.350, 593.415], ["M9", 48.350, 595.015], ["M9", 48.350, 596.615], ["M9", 48.350, 598.215], ["M9", 48.350, 599.815], ["M9", 48.350, 601.415], ["M9", 48.350, 603.015], ["M9", 48.350, 604.615], ["M9", 42.100, 590.215], ["M9", 42.100, 591.815], ["M9", 42.100, 593.415], ["M9", 42.100, 595.015], ["M9", 42.100, 596.615], ["M9", 42.100, 598.215], ["M9", 42.100, 599.815], ["M9", 42.100, 601.415], ["M9", 42.100, 603.015], ["M9", 42.100, 604.615], ["M9", 35.850, 590.215], ["M9", 35.850, 591.815], ["M9", 35.850, 593.415], ["M9", 35.850, 595.015], ["M9", 35.850, 596.615], ["M9", 35.850, 598.215], ["M9", 35.850, 599.815], ["M9", 35.850, 601.415], ["M9", 35.850, 603.015], ["M9", 35.850, 604.615], ["M9", 48.350, 690.215], ["M9", 48.350, 691.815], ["M9", 48.350, 693.415], ["M9", 48.350, 695.015], ["M9", 48.350, 696.615], ["M9", 48.350, 698.215], ["M9", 48.350, 699.815], ["M9", 48.350, 701.415], ["M9", 48.350, 703.015], ["M9", 48.350, 704.615], ["M9", 42.100, 690.215], ["M9", 42.100, 691.815], ["M9", 42.100, 693.415], ["M9", 42.100, 695.015], ["M9", 42.100, 696.615], ["M9", 42.100, 698.215], ["M9", 42.100, 699.815], ["M9", 42.100, 701.415], ["M9", 42.100, 703.015], ["M9", 42.100, 704.615], ["M9", 35.850, 690.215], ["M9", 35.850, 691.815], ["M9", 35.850, 693.415], ["M9", 35.850, 695.015], ["M9", 35.850, 696.615], ["M9", 35.850, 698.215], ["M9", 35.850, 699.815], ["M9", 35.850, 701.415], ["M9", 35.850, 703.015], ["M9", 35.850, 704.615], ["M9", 48.350, 790.215], ["M9", 48.350, 791.815], ["M9", 48.350, 793.415], ["M9", 48.350, 795.015], ["M9", 48.350, 796.615], ["M9", 48.350, 798.215], ["M9", 48.350, 799.815], ["M9", 48.350, 801.415], ["M9", 48.350, 803.015], ["M9", 48.350, 804.615], ["M9", 42.100, 790.215], ["M9", 42.100, 791.815], ["M9", 42.100, 793.415], ["M9", 42.100, 795.015], ["M9", 42.100, 796.615], ["M9", 42.100, 798.215], ["M9", 42.100, 799.815], ["M9", 42.100, 801.415], ["M9", 42.100, 803.015], ["M9", 42.100, 804.615], ["M9", 35.850, 790.215], ["M9", 35.850, 791.815], ["M9", 35.850, 793.415], ["M9", 35.850, 795.015], ["M9", 35.850, 796.615], ["M9", 35.850, 798.215], ["M9", 35.850, 799.815], ["M9", 35.850, 801.415], ["M9", 35.850, 803.015], ["M9", 35.850, 804.615], ["M9", 98.350, 40.215], ["M9", 98.350, 41.815], ["M9", 98.350, 43.415], ["M9", 98.350, 45.015], ["M9", 98.350, 46.615], ["M9", 98.350, 48.215], ["M9", 98.350, 49.815], ["M9", 98.350, 51.415], ["M9", 98.350, 53.015], ["M9", 98.350, 54.615], ["M9", 92.100, 40.215], ["M9", 92.100, 41.815], ["M9", 92.100, 43.415], ["M9", 92.100, 45.015], ["M9", 92.100, 46.615], ["M9", 92.100, 48.215], ["M9", 92.100, 49.815], ["M9", 92.100, 51.415], ["M9", 92.100, 53.015], ["M9", 92.100, 54.615], ["M9", 85.850, 40.215], ["M9", 85.850, 41.815], ["M9", 85.850, 43.415], ["M9", 85.850, 45.015], ["M9", 85.850, 46.615], ["M9", 85.850, 48.215], ["M9", 85.850, 49.815], ["M9", 85.850, 51.415], ["M9", 85.850, 53.015], ["M9", 85.850, 54.615], ["M9", 98.350, 140.215], ["M9", 98.350, 141.815], ["M9", 98.350, 143.415], ["M9", 98.350, 145.015], ["M9", 98.350, 146.615], ["M9", 98.350, 148.215], ["M9", 98.350, 149.815], ["M9", 98.350, 151.415], ["M9", 98.350, 153.015], ["M9", 98.350, 154.615], ["M9", 92.100, 140.215], ["M9", 92.100, 141.815], ["M9", 92.100, 143.415], ["M9", 92.100, 145.015], ["M9", 92.100, 146.615], ["M9", 92.100, 148.215], ["M9", 92.100, 149.815], ["M9", 92.100, 151.415], ["M9", 92.100, 153.015], ["M9", 92.100, 154.615], ["M9", 85.850, 140.215], ["M9", 85.850, 141.815], ["M9", 85.850, 143.415], ["M9", 85.850, 145.015], ["M9", 85.850, 146.615], ["M9", 85.850, 148.215], ["M9", 85.850, 149.815], ["M9", 85.850, 151.415], ["M9", 85.850, 153.015], ["M9", 85.850, 154.615], ["M9", 98.350, 240.215], ["M9", 98.350, 241.815], ["M9", 98.350, 243.415], ["M9", 98.350, 245.015], ["M9", 98.350, 246.615], ["M9", 98.350, 248.215], ["M9", 98.350, 249.815], ["M9", 98.350, 251.415], ["M9", 98.350, 253.015], ["M9", 98.350, 254.615], ["M9", 92.100, 240.215], ["M9", 92.100, 241.815], ["M9", 92.100, 243.415], ["M9", 92.100, 245.015], ["M9", 92.100, 246.615], ["M9", 92.100, 248.215], ["M9", 92.100, 249.815], ["M9", 92.100, 251.415], ["M9", 92.100, 253.015], ["M9", 92.100, 254.615], ["M9", 85.850, 240.215], ["M9", 85.850, 241.815], ["M9", 85.850, 243.415], ["M9", 85.850, 245.015], ["M9", 85.850, 246.615], ["M9", 85.850, 248.215], ["M9", 85.850, 249.815], ["M9", 85.850, 251.415], ["M9", 85.850, 253.015], ["M9", 85.850, 254.615], ["M9", 98.350, 340.215], ["M9", 98.350, 341.815], ["M9", 98.350, 343.415], ["M9", 98.350, 345.015], ["M9", 98.350, 346.615], ["M9", 98.350, 348.215], ["M9", 98.350, 349.815], ["M9", 98.350, 351.415], ["M9", 98.350, 353.015], ["M9", 98.350, 354.615], ["M9", 92.100, 340.215], ["M9", 92.100, 341.815], ["M9", 92.100, 343.415], ["M9", 92.100, 345.015], ["M9", 92.100, 346.615], ["M9", 92.100, 348.215], ["M9", 92.100, 349.815], ["M9", 92.100, 351.415], ["M9", 92.100, 353.015], ["M9", 92.100, 354.615], ["M9", 85.850, 340.215], ["M9", 85.850, 341.815], ["M9", 85.850, 343.415], ["M9", 85.850, 345.015], ["M9", 85.850, 346.615], ["M9", 85.850, 348.215], ["M9", 85.850, 349.815], ["M9", 85.850, 351.415], ["M9", 85.850, 353.015], ["M9", 85.850, 354.615], ["M9", 98.350, 440.215], ["M9", 98.350, 441.815], ["M9", 98.350, 443.415], ["M9", 98.350, 445.015], ["M9", 98.350, 446.615], ["M9", 98.350, 448.215], ["M9", 98.350, 449.815], ["M9", 98.350, 451.415], ["M9", 98.350, 453.015], ["M9", 98.350, 454.615], ["M9", 92.100, 440.215], ["M9", 92.100, 441.815], ["M9", 92.100, 443.415], ["M9", 92.100, 445.015], ["M9", 92.100, 446.615], ["M9", 92.100, 448.215], ["M9", 92.100, 449.815], ["M9", 92.100, 451.415], ["M9", 92.100, 453.015], ["M9", 92.100, 454.615], ["M9", 85.850, 440.215], ["M9", 85.850, 441.815], ["M9", 85.850, 443.415], ["M9", 85.850, 445.015], ["M9", 85.850, 446.615], ["M9", 85.850, 448.215], ["M9", 85.850, 449.815], ["M9", 85.850, 451.415], ["M9", 85.850, 453.015], ["M9", 85.850, 454.615], ["M9", 98.350, 540.215], ["M9", 98.350, 541.815], ["M9", 98.350, 543.415], ["M9", 98.350, 545.015], ["M9", 98.350, 546.615], ["M9", 98.350, 548.215], ["M9", 98.350, 549.815], ["M9", 98.350, 551.415], ["M9", 98.350, 553.015], ["M9", 98.350, 554.615], ["M9", 92.100, 540.215], ["M9", 92.100, 541.815], ["M9", 92.100, 543.415], ["M9", 92.100, 545.015], ["M9", 92.100, 546.615], ["M9", 92.100, 548.215], ["M9", 92.100, 549.815], ["M9", 92.100, 551.415], ["M9", 92.100, 553.015], ["M9", 92.100, 554.615], ["M9", 85.850, 540.215], ["M9", 85.850, 541.815], ["M9", 85.850, 543.415], ["M9", 85.850, 545.015], ["M9", 85.850, 546.615], ["M9", 85.850, 548.215], ["M9", 85.850, 549.815], ["M9", 85.850, 551.415], ["M9", 85.850, 553.015], ["M9", 85.850, 554.615], ["M9", 98.350, 640.215], ["M9", 98.350, 641.815], ["M9", 98.350, 643.415], ["M9", 98.350, 645.015], ["M9", 98.350, 646.615], ["M9", 98.350, 648.215], ["M9", 98.350, 649.815], ["M9", 98.350, 651.415], ["M9", 98.350, 653.015], ["M9", 98.350, 654.615], ["M9", 92.100, 640.215], ["M9", 92.100, 641.815], ["M9", 92.100, 643.415], ["M9", 92.100, 645.015], ["M9", 92.100, 646.615], ["M9", 92.100, 648.215], ["M9", 92.100, 649.815], ["M9", 92.100, 651.415], ["M9", 92.100, 653.015], ["M9", 92.100, 654.615], ["M9", 85.850, 640.215], ["M9", 85.850, 641.815], ["M9", 85.850, 643.415], ["M9", 85.850, 645.015], ["M9", 85.850, 646.615], ["M9", 85.850, 648.215], ["M9", 85.850, 649.815], ["M9", 85.850, 651.415], ["M9", 85.850, 653.015], ["M9", 85.850, 654.615], ["M9", 98.350, 740.215], ["M9", 98.350, 741.815], ["M9", 98.350, 743.415], ["M9", 98.350, 745.015], ["M9", 98.350, 746.615], ["M9", 98.350, 748.215], ["M9", 98.350, 749.815], ["M9", 98.350, 751.415], ["M9", 98.350, 753.015], ["M9", 98.350, 754.615], ["M9", 92.100, 740.215], ["M9", 92.100, 741.815], ["M9", 92.100, 743.415], ["M9", 92.100, 745.015], ["M9", 92.100, 746.615], ["M9", 92.100, 748.215], ["M9", 92.100, 749.815], ["M9", 92.100, 751.415], ["M9", 92.100, 753.015], ["M9", 92.100, 754.615], ["M9", 85.850, 740.215], ["M9", 85.850, 741.815], ["M9", 85.850, 743.415], ["M9", 85.850, 745.015], ["M9", 85.850, 746.615], ["M9", 85.850, 748.215], ["M9", 85.850, 749.815], ["M9", 85.850, 751.415], ["M9", 85.850, 753.015], ["M9", 85.850, 754.615], ["M9", 148.350, 90.215], ["M9", 148.350, 91.815], ["M9", 148.350, 93.415], ["M9", 148.350, 95.015], ["M9", 148.350, 96.615], ["M9", 148.350, 98.215], ["M9", 148.350, 99.815], ["M9", 148.350, 101.415], ["M9", 148.350, 103.015], ["M9", 148.350, 104.615], ["M9", 142.100, 90.215], ["M9", 142.100, 91.815], ["M9", 142.100, 93.415], ["M9", 142.100, 95.015], ["M9", 142.100, 96.615], ["M9", 142.100, 98.215], ["M9", 142.100, 99.815], ["M9", 142.100, 101.415], ["M9", 142.100, 103.015], ["M9", 142.100, 104.615], ["M9", 135.850, 90.215], ["M9", 135.850, 91.815], ["M9", 135.850, 93.415], ["M9", 135.850, 95.015], ["M9", 135.850, 96.615], ["M9", 135.850, 98.215], ["M9", 135.850, 99.815], ["M9", 135.850, 101.415], ["M9", 135.850, 103.015], ["M9", 135.850, 104.615], ["M9", 148.350, 190.215], ["M9", 148.350, 191.815], ["M9", 148.350, 193.415], ["M9", 148.350, 195.015], ["M9", 148.350, 196.615], ["M9", 148.350, 198.215], ["M9", 148.350, 199.815], ["M9", 148.350, 201.415], ["M9", 148.350, 203.015], ["M9", 148.350, 204.615], ["M9", 142.100, 190.215], ["M9", 142.100, 191.815], ["M9", 142.100, 193.415], ["M9", 142.100, 195.015], ["M9", 142.100, 196.615], ["M9", 142.100, 198.215], ["M9", 142.100, 199.815], ["M9", 142.100, 201.415], ["M9", 142.100, 203.015], ["M9", 142.100, 204.615], ["M9", 135.850, 190.215], ["M9", 135.850, 191.815], ["M9", 135.850, 193.415], ["M9", 135.850, 195.015], ["M9", 135.850, 196.615], ["M9", 135.850, 198.215], ["M9", 135.850, 199.815], ["M9", 135.850, 201.415], ["M9", 135.850, 203.015], ["M9", 135.850, 204.615], ["M9", 148.350, 290.215], ["M9", 148.350, 291.815], ["M9", 148.350, 293.415], ["M9", 148.350, 295.015], ["M9", 148.350, 296.615], ["M9", 148.350, 298.215], ["M9", 148.350, 299.815], ["M9", 148.350, 301.415], ["M9", 148.350, 303.015], ["M9", 148.350, 304.615], ["M9", 142.100, 290.215], ["M9", 142.100, 291.815], ["M9", 142.100, 293.415], ["M9", 142.100, 295.015], ["M9", 142.100, 296.615], ["M9", 142.100, 298.215], ["M9", 142.100, 299.815], ["M9", 142.100, 301.415], ["M9", 142.100, 303.015], ["M9", 142.100, 304.615], ["M9", 135.850, 290.215], ["M9", 135.850, 291.815], ["M9", 135.850, 293.415], ["M9", 135.850, 295.015], ["M9", 135.850, 296.615], ["M9", 135.850, 298.215], ["M9", 135.850, 299.815], ["M9", 135.850, 301.415], ["M9", 135.850, 303.015], ["M9", 135.850, 304.615], ["M9", 148.350, 390.215], ["M9", 148.350, 391.815], ["M9", 148.350, 393.415], ["M9", 148.350, 395.015], ["M9", 148.350, 396.615], ["M9", 148.350, 398.215], ["M9", 148.350, 399.815], ["M9", 148.350, 401.415], ["M9", 148.350, 403.015], ["M9", 148.350, 404.615], ["M9", 142.100, 390.215], ["M9", 142.100, 391.815], ["M9", 142.100, 393.415], ["M9", 142.100, 395.015], ["M9", 142.100, 396.615], ["M9", 142.100, 398.215], ["M9", 142.100, 399.815], ["M9", 142.100, 401.415], ["M9", 142.100, 403.015], ["M9", 142.100, 404.615], ["M9", 135.850, 390.215], ["M9", 135.850, 391.815], ["M9", 135.850, 393.415], ["M9", 135.850, 395.015], ["M9", 135.850, 396.615], ["M9", 135.850, 398.215], ["M9", 135.850, 399.815], ["M9", 135.850, 401.415], ["M9", 135.850, 403.015], ["M9", 135.850, 404.615], ["M9", 148.350, 490.215], ["M9", 148.350, 491.815], ["M9", 148.350, 493.415], ["M9", 148.350, 495.015], ["M9", 148.350, 496.615], ["M9", 148.350, 498.215], ["M9", 148.350, 499.815], ["M9", 148.350, 501.415], ["M9", 148.350, 503.015], ["M9", 148.350, 504.615], ["M9", 142.100, 490.215], ["M9", 142.100, 491.815], ["M9", 142.100, 493.415], ["M9", 142.100, 495.015], ["M9", 142.100, 496.615], ["M9", 142.100, 498.215], ["M9", 142.100, 499.815], ["M9", 142.100, 501.415], ["M9", 142.100, 503.015], ["M9", 142.100, 504.615], ["M9", 135.850, 490.215], ["M9", 135.850, 491.815], ["M9", 135.850, 493.415], ["M9", 135.850, 495.015], ["M9", 135.850, 496.615], ["M9", 135.850, 498.215], ["M9", 135.850, 499.815], ["M9", 135.850, 501.415], ["M9", 135.850, 503.015], ["M9", 135.850, 504.615], ["M9", 148.350, 590.215], ["M9", 148.350, 591.815], ["M9", 148.350, 593.415], ["M9", 148.350, 595.015], ["M9", 148.350, 596.615], ["M9", 148.350, 598.215], ["M9", 148.350, 599.815], ["M9", 148.350, 601.415], ["M9", 148.350, 603.015], ["M9", 148.350, 604.615], ["M9", 142.100, 590.215], ["M9", 142.100, 591.815], ["M9", 142.100, 593.415], ["M9", 142.100, 595.015], ["M9", 142.100, 596.615], ["M9", 142.100, 598.215], ["M9", 142.100, 599.815], ["M9", 142.100, 601.415], ["M9", 142.100, 603.015], ["M9", 142.100, 604.615], ["M9", 135.850, 590.215], ["M9", 135.850, 591.815], ["M9", 135.850, 593.415], ["M9", 135.850, 595.015], ["M9", 135.850, 596.615], ["M9", 135.850, 598.215], ["M9", 135.850, 599.815], ["M9", 135.850, 601.415], ["M9", 135.850, 603.015], ["M9", 135.850, 604.615], ["M9", 148.350, 690.215], ["M9", 148.350, 691.815], ["M9", 148.350, 693.415], ["M9", 148.350, 695.015], ["M9", 148.350, 696.615], ["M9", 148.350, 698.215], ["M9", 148.350, 699.815], ["M9", 148.350, 701.415], ["M9", 148.350, 703.015], ["M9", 148.350, 704.615], ["M9", 142.100, 690.215], ["M9", 142.100, 691.815], ["M9", 142.100, 693.415], ["M9", 142.100, 695.015], ["M9", 142.100, 696.615], ["M9", 142.100, 698.215], ["M9", 142.100, 699.815], ["M9", 142.100, 701.415], ["M9", 142.100, 703.015], ["M9", 142.100, 704.615], ["M9", 135.850, 690.215], ["M9", 135.850, 691.815], ["M9", 135.850, 693.415], ["M9", 135.850, 695.015], ["M9", 135.850, 696.615], ["M9", 135.850, 698.215], ["M9", 135.850, 699.815], ["M9", 135.850, 701.415], ["M9", 135.850, 703.015], ["M9", 135.850, 704.615], ["M9", 148.350, 790.215], ["M9", 148.350, 791.815], ["M9", 148.350, 793.415], ["M9", 148.350, 795.015], ["M9", 148.350, 796.615], ["M9", 148.350, 798.215], ["M9", 148.350, 799.815], ["M9", 148.350, 801.415], ["M9", 148.350, 803.015], ["M9", 148.350, 804.615], ["M9", 142.100, 790.215], ["M9", 142.100, 791.815], ["M9", 142.100, 793.415], ["M9", 142.100, 795.015], ["M9", 142.100, 796.615], ["M9", 142.100, 798.215], ["M9", 142.100, 799.815], ["M9", 142.100, 801.415], ["M9", 142.100, 803.015], ["M9", 142.100, 804.615], ["M9", 135.850, 790.215], ["M9", 135.850, 791.815], ["M9", 135.850, 793.415], ["M9", 135.850, 795.015], ["M9", 135.850, 796.615], ["M9", 135.850, 798.215], ["M9", 135.850, 799.815], ["M9", 135.850, 801.415], ["M9", 135.850, 803.015], ["M9", 135.850, 804.615]]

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
