include = ["signoff/cpr_top.limits.toml", "signoff/cpr_top.bumps.toml"]
design = "eco/design_eco1.json"

# ECO 1 (FEC output disable) on the released top's final database
[files]
synth = "build/eco1/synth/1_synth.v"
odb = "build/eco1/final.odb"
gds = "build/eco1/final.gds"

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

[[allow]]
what = "unread_input"
names = ["ahb_addr[0]", "ahb_addr[1]", "ahb_trans[0]", "ahb_size", "ahb_burst", "ahb_prot"]
reason = "every register is a 32-bit word and the slave answers every transfer alike, so the byte address, the transfer size, the burst type, the protection and the NONSEQ/SEQ distinction are not needed"

[[allow]]
what = "unread_input"
names = ["ahb_wdata[11]", "ahb_wdata[12]", "ahb_wdata[13]", "ahb_wdata[14]", "ahb_wdata[15]", "ahb_wdata[19]", "ahb_wdata[20]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]"]
reason = "write data bits with no register field behind them (interface, register map)"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.request_q", "u_config_cdc.acknowledge_q", "u_snapshot_cdc.request_q", "u_snapshot_cdc.acknowledge_q", "tributary[*].u_station_out.overflow_q"]
reason = "the two handshakes' request and acknowledge toggles, and the sticky overflow level of each tributary, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["dsp_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each reset input is synchronized in both clock domains, assertion and release alike"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.transfer_*"]
reason = "configuration words held on the fabric side until the acknowledge returns, captured on the DSP side in the cycle after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["count_select", "u_snapshot_cdc.snapshot_q"]
reason = "the counter select is held while a snapshot request is open and is used on the DSP side only in the cycle after the synchronized request; the snapshot is held until the fabric side has synchronized the acknowledge"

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

# The ECO against the released top's final database. The eight removed
# cells are the last gates of ahb_rdata[31:24] behind the port buffers, whose
# net the new read multiplexer drives; the 32 added clock sinks are the new
# registers of fec_disable.
[frozen]
start = "build/top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_08040_", "_08041_", "_08042_", "_08043_", "_08044_", "_08045_", "_08046_", "_13904_", "control_fec_disable*", "u_config_cdc.transfer_fec_disable_q*", "tributary*u_station_out.fec_disable*"]
reason = "ECO 1 replaces the last gate of each ahb_rdata[31:24] cone (removed) and adds the fec_disable registers in CONTROL, the transfer copy, the DSP copy and beside each output station (new clock sinks)"

# Bounds from the patch's size (implementation plan, section ECO 1, Sign-off)
[[goal]]
figure = "cells_added"
max = 795

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1918
