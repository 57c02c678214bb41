# Clock wire parasitics for the top's placement estimates, from the
# extraction of the routed top. The platform's layer figures put 0.17 to
# 0.19 fF/um on a wire, where the extraction of the routed trunk (70 um
# stretches on M4, top-flow-15) gives 0.070 to 0.077 fF/um and 20 ohm/um: the
# estimate made every 70 um trunk stretch about 8 ps slow at SS, so the taps
# far from the hub, balanced on the estimate, came out up to 88 ps early on
# the routed wires (the east partitions and alignment registers). Clock nets
# only; signal nets keep the platform's figures.
set_wire_rc -clock -resistance 0.0201 -capacitance 0.075
