# Top synthesis
yosys -import

set design cpr_top
set partition cpr_tributary
set out $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)
file mkdir $reports
set platform $::env(PLATFORM_DIR)/lib/NLDM

# collect the slow-corner libraries, first threshold voltage first
set cell_libs {}
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  lappend cell_libs $platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_lib $platform/asap7sc7p5t_SEQ_[lindex $::env(SYNTH_VT) 0]_SS_nldm_220123.lib

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# read cells, and the SRAM that the partition's own RTL names
foreach lib [concat $cell_libs $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# read the RTL with the partition as a black box
# The partition is hardened on its own, so only its ports are elaborated here.
read_slang -D SYNTHESIS --top $design --ignore-assertions --blackboxed-module $partition {*}$::env(RTL_FILES)
setattr -unset init

# Drop the partition's genvar, which read_slang leaves on the black box as a
# parameter that OpenSTA cannot read.
setparam -unset lane t:$partition
hierarchy -check -top $design

# Keep each counter's own copy of the threshold and the reset, which the
# counters take to cut the east end's fan-out, and which opt_merge would
# otherwise merge back into one register.
yosys proc
setattr -set keep 1 w:*u_lowconf.threshold_local* w:*u_lowconf.rst_local_n* %u %ci1 t:\$dff %i
select -assert-count 16 a:keep t:\$dff %i

# elaborate and optimize without generic mapping
synth -top $design -flatten -noabc -run :fine
synth -top $design -flatten -noabc -run fine:
opt -purge

# name each flip-flop after the register it holds
splitnets
yosys rename -wire t:*DFF*

# map flip-flops and logic at the slow corner
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use \
  -constr $constraints -D $::env(CLOCK_PERIOD_PS)

# tie constants and clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(BUFFER_CELL)
check -assert -mapped

# report and write the netlist
tee -o $reports/1_synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
set netlist [read [open $out/1_synth.v]]
if {[regexp "\n\\s*$partition\\s*#" $netlist]} {
  error "a $partition instance still has parameters"
}

# count the top's own cells against the estimate
set stat [read [open $reports/1_synth_stat.txt]]
if {![regexp {\n\s*(\d+)\s+\S+\s+cells\n} $stat -> all_cells]} {
  error "no cell count in $reports/1_synth_stat.txt"
}
if {![regexp "\\n\\s*(\\d+)\\s+-\\s+$partition\\n" $stat -> partitions]} {
  error "no $partition instances in $reports/1_synth_stat.txt"
}
set own_cells [expr {$all_cells - $partitions}]
set handle [open $reports/1_synth_cells.txt w]
puts $handle "own_cells $own_cells"
puts $handle "partitions $partitions"
puts $handle "estimate 12000"
close $handle
puts "top: $own_cells cells of its own and $partitions partitions (estimate 12000)"
