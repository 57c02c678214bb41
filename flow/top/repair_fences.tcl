# Repair buffers into the end fences
source flow/top/fences.tcl
fence_port_paths {eq_*} west_capture
fence_port_paths {fec_*} east_align
fence_cells_inside {west_capture east_align}
