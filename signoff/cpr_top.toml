include = "signoff/cpr_top.limits.toml"
design = "design.json"

[files]
synth = "build/top/1_synth.v"
odb = "build/top/final.odb"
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
