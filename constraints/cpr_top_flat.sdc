# Top level, functional mode, flat across the partitions

# dsp_clk and fab_clk
create_clock -name dsp_clk -period 888 [get_ports dsp_clk]
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_clock_uncertainty -setup 27 [get_clocks {dsp_clk fab_clk}]
set_clock_uncertainty -hold 8 [get_clocks {dsp_clk fab_clk}]
set_propagated_clock [all_clocks]

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional mode.
set_case_analysis 0 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it is derated by 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count the budgets from the mean clock arrival at the top's own registers,
# as sign-off does with the partitions as macros. The helper at_mean_arrival
# would average the partitions' registers too once their netlists are linked,
# so scripts/flat_timing.tcl gives flat_mean_arrival in its place. Every other
# line must stay as in cpr_top_func.sdc, which scripts/flat_timing.py checks.
set dsp [flat_mean_arrival dsp_clk]
set fab [flat_mean_arrival fab_clk]

# equalizer, west edge
set equalizer [get_ports {eq_valid[*] eq_data[*]}]
set_input_delay {*}$dsp -max 400 $equalizer
set_input_delay {*}$dsp -min 0 $equalizer

# FEC, east edge
set fec [get_ports {fec_valid[*] fec_data[*]}]
set_output_delay {*}$dsp -max 355 $fec
set_output_delay {*}$dsp -min 0 $fec

# AHB-Lite, south edge
set ahb_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_wdata[*] ahb_ready}]
set_input_delay {*}$fab -max 1000 $ahb_inputs
set_input_delay {*}$fab -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_rdata[*] ahb_readyout ahb_resp}]
set_output_delay {*}$fab -max 1000 $ahb_outputs
set_output_delay {*}$fab -min 0 $ahb_outputs

# scan, south edge; chains 0 to 7 shift on dsp_clk and chain 8 on fab_clk
set dsp_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$dsp -max 444 $dsp_scan_in
set_input_delay {*}$dsp -min 0 $dsp_scan_in
set_input_delay {*}$fab -max 1000 [get_ports {scan_in[8]}]
set_input_delay {*}$fab -min 0 [get_ports {scan_in[8]}]
set dsp_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$dsp -max 444 $dsp_scan_out
set_output_delay {*}$dsp -min 0 $dsp_scan_out
set_output_delay {*}$fab -max 1000 [get_ports {scan_out[8]}]
set_output_delay {*}$fab -min 0 [get_ports {scan_out[8]}]

# The scan controls reach registers of both clocks.
set test_inputs [get_ports {scan_en scan_mode}]
set_input_delay {*}$dsp -max 444 $test_inputs
set_input_delay {*}$dsp -min 0 $test_inputs
set_input_delay {*}$fab -max 1000 -add_delay $test_inputs
set_input_delay {*}$fab -min 0 -add_delay $test_inputs

# Both resets assert asynchronously and are released through a synchronizer in
# each clock domain, so their paths are bounded by the faster clock's period.
set resets [get_ports {dsp_rst_n fab_rst_n}]
set_max_delay 888 -ignore_clock_latency -from $resets
# A reset synchronizer needs no hold check on its asynchronous input.
set_false_path -hold -from $resets

# The configuration and counter handshakes hold their data until the other
# side has synchronized the request, so a crossing only has to settle within
# one period of the faster clock.
set_max_delay 888 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks dsp_clk]
# Counter snapshots from the DSP side are held until the fabric side acknowledges them.
set_max_delay 888 -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks fab_clk]
# Asynchronous clocks have no hold relation from fabric to DSP.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks dsp_clk]
# Asynchronous clocks have no hold relation from DSP to fabric.
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks fab_clk]
