include = "signoff/cpr_tributary.limits.toml"
design = "designs/cpr_tributary.json"

[files]
synth = "build/tributary/1_synth.v"
odb = "build/tributary/final.odb"
gds = "build/tributary/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_tributary_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_tributary_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

# Port budgets of the partition, from scripts/budget.py (constraints/budgets_start.json)
[[timing.port]]
name = "scan_e*"
modes = ["func"]
input_ns = [-0.006, 0.401]

[[timing.port]]
name = "scan_mode"
modes = ["func"]
input_ns = [-0.006, 0.401]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.006, 0.730]
output_ns = [-0.034, 0.626]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_e*"
modes = ["shift"]
input_ns = [-0.006, 4.52]

[[timing.port]]
name = "scan_mode"
modes = ["shift"]
input_ns = [-0.006, 4.52]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.006, 8.23]
output_ns = [-0.034, 7.05]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
