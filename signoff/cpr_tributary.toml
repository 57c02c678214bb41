include = "signoff/cpr_tributary.limits.toml"
design = "designs/cpr_tributary.json"

# signoff run ... -D stage=4_place reads an earlier database
[vars]
stage = "final"

[files]
synth = "build/tributary/1_synth.v"
odb = "build/tributary/$stage.odb"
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

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no test-mode logic of its own; the port is kept so that every partition and the top carry the same scan interface"

# Port budgets of the partition, from scripts/budget.py, rebudgeted once from flat timing (constraints/budgets_flat.json)
[[timing.port]]
name = "scan_e*"
modes = ["func"]
input_ns = [0.013, 0.401]

[[timing.port]]
name = "scan_mode"
modes = ["func"]
input_ns = [0.013, 0.401]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.029, 0.592]
output_ns = [-0.037, 0.432]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_e*"
modes = ["shift"]
input_ns = [0.013, 4.52]

[[timing.port]]
name = "scan_mode"
modes = ["shift"]
input_ns = [0.013, 4.52]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.029, 6.67]
output_ns = [-0.037, 4.87]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
