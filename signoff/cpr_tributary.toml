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
