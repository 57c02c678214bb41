include = "signoff/cpr_top.limits.toml"
design = "design.json"

# signoff run ... -D stage=4_place reads an earlier database
[vars]
stage = "final"

[files]
synth = "build/top/1_synth.v"
odb = "build/top/$stage.odb"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "cpr_tributary"
lef = "build/tributary/views/cpr_tributary.lef"
gds = "build/tributary/final.gds"
lib = { slow = "build/tributary/views/cpr_tributary_slow.lib", fast = "build/tributary/views/cpr_tributary_fast.lib", typical = "build/tributary/views/cpr_tributary_typical.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

# Scan ports in functional mode, and every port in shift mode, at the shares of the period that the SDCs give
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "eq_*"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "fec_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
