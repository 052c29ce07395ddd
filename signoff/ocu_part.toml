include = "signoff/ocu_part.limits.toml"
design = "designs/ocu_part.json"
name = "ocu_part-$power_mode"

# Shift power runs as a variant over the shift window:
# -D power_mode=shift -D power_workload=test=shift -D power_from=shift_from_ns -D power_to=shift_to_ns
[vars]
power_mode = "func"
power_workload = "test=workload"
power_from = "workload_from_ns"
power_to = "workload_to_ns"

[power]
mode = "$power_mode"
workload = "$power_workload"
from_ns = "$power_from"
to_ns = "$power_to"

[files]
synth = "build/ocu_part/synth.v"
odb = "build/ocu_part/final/ocu_part.odb"
gds = "build/ocu_part/final/ocu_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/ocu_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ocu_part/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ocu_part/capture.sdc"]

# PORT BUDGETS
# The top's budgets plus 30 ps for its port buffer and wire in func; in the test modes the
# top's 45% and 40% of the group clock plus 400 ps for the spine wire.
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["chk_*"]
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["flush_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["req_*", "chk_*", "flush_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.28]
output_ns = [0.0, 2.03]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
input_pct = [0, 53]
output_pct = [0, 48]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/common/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the netlist after synthesis; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["vio_record[52]", "vio_record[53]", "vio_record[54]", "vio_record[55]"]
reason = "bits 55:52 of the violation record are a zero field, which the top fills with the partition number"
