# Top level, functional mode, as the flow reads it
source constraints/cpr_top_func.sdc

# The flow frees scan_en and scan_mode so that the shift paths through the
# scan multiplexers get hold repair. Their own paths are false here, because
# each sign-off mode holds them constant and the tester settles them over
# many shift periods; timed, their fabric-clock input delay met the crossing
# bound into every dsp_clk register.
set_false_path -from [get_ports {scan_en scan_mode}]

# The shift paths get no multicycle here: the functional mode times every
# scan input at the functional period, since its case analysis holds scan_en
# at 0 but leaves the SI checks in place (sig-top-timing-1 failed six
# scan_in hops that the flow had relaxed).
