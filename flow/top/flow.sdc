# Top level, functional mode, as the flow reads it
source constraints/cpr_top_func.sdc

# The flow frees scan_en and scan_mode so that the shift paths through the
# scan multiplexers get hold repair. Their own paths are false here, because
# each sign-off mode holds them constant and the tester settles them over
# many shift periods; timed, their fabric-clock input delay met the crossing
# bound into every dsp_clk register.
set_false_path -from [get_ports {scan_en scan_mode}]

# Shift paths run at the 10 ns shift period, and the chains cross the die
# from the scan pins under the south row. Their hold stays at the launch edge.
set shift_pins [get_pins -hierarchical */SI]
set_multicycle_path -setup 11 -through $shift_pins
set_multicycle_path -hold 10 -through $shift_pins

# The west capture registers are clocked about 50 ps after the mean arrival
# that the equalizer budget counts from, and the 5% derates on their 850 ps of
# insertion add as much again, so each input bit would need over 100 ps of hold
# buffers, which the capture fence cannot hold. The flow leaves that hold to
# the early clock tap of the design review (R2-3); sign-off still times it.
set_false_path -hold -from [get_ports {eq_*}]
