# Tributary partition, scan shift mode
source [file join [file dirname [info script]] cpr_tributary_budgets.tcl]

# dsp_clk at the shift rate
set period 10000
create_clock -name dsp_clk -period $period [get_ports dsp_clk]
set_clock_uncertainty -setup 27 [get_clocks dsp_clk]
set_clock_uncertainty -hold 8 [get_clocks dsp_clk]

# The tester holds scan_en high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# Test mode stays on while the chains shift.
set_case_analysis 1 [get_ports scan_mode]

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

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival dsp_clk]

set data_inputs [get_ports {dsp_rst_n in_valid in_data[*] cfg_forget[*] cfg_soft_shift[*] cfg_overflow_clear scan_in[*]}]
set_input_delay {*}$outside -max [expr {$tributary_budget(data_input_max_share) * $period}] $data_inputs
set_input_delay {*}$outside -min $tributary_budget(data_input_min_ps) $data_inputs

set test_inputs [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -max [expr {$tributary_budget(test_input_max_share) * $period}] $test_inputs
set_input_delay {*}$outside -min $tributary_budget(test_input_min_ps) $test_inputs

set outputs [get_ports {out_valid out_data[*] out_overflow scan_out[*]}]
set_output_delay {*}$outside -max [expr {$tributary_budget(output_max_share) * $period}] $outputs
set_output_delay {*}$outside -min $tributary_budget(output_min_ps) $outputs
