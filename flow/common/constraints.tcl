# Flow constraints
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5 because the platform's default is three times its resistance.
set_wire_rc -clock -layer M5

# read the functional SDC and stop on any warning
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages "\n"] {
  if {[string match {*WARNING*} $line] || [string match {Warning:*} $line]} {
    error "$::env(SDC_FILE) must read without warnings: $line"
  }
}

# Free the scan controls so that shift paths are repaired too; sign-off holds them by case analysis per mode.
unset_case_analysis [get_ports {scan_en scan_mode}]

# The scan controls settle before the chains shift at the 10 ns shift period,
# so their paths get that period here and not one functional cycle.
set_multicycle_path -setup 11 -from [get_ports {scan_en scan_mode}]
# Hold stays at the launch edge.
set_multicycle_path -hold 10 -from [get_ports {scan_en scan_mode}]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# cells that repair may not use
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
