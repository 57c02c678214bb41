# Synthesis
yosys -import

set design $::env(DESIGN)
set out $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)/lib/NLDM

# collect the slow-corner libraries, first threshold voltage first
set cell_libs {}
foreach vt $::env(SYNTH_VT) {
  set tag [string map {LVT L RVT R SLVT SL} $vt]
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

# read cells and macros as black boxes
foreach lib [concat $cell_libs $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# read the RTL
set blackboxes {}
foreach lib $::env(MACRO_LIBS) {
  lappend blackboxes --blackboxed-module [file rootname [file tail $lib]]
}
read_slang -D SYNTHESIS --top $design --ignore-assertions {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# elaborate and optimize without generic mapping
set synth_args {}
foreach map $::env(SYNTH_EXTRA_MAPS) {
  lappend synth_args -extra-map $map
}
synth -top $design -flatten -noabc {*}$::env(SYNTH_ARGS) {*}$synth_args -run begin:coarse

# Keep register copies that the RTL makes for placement. Without keep,
# opt_merge folds copies with equal next state into one register.
yosys proc
yosys flatten
foreach pattern [expr {[info exists ::env(KEEP_REGISTERS)] ? $::env(KEEP_REGISTERS) : ""}] {
  select -assert-min 1 w:$pattern %ci1 t:\$*dff* %i
  select -count w:$pattern %ci1 t:\$*dff* %i
  setattr -set keep 1 w:$pattern %ci1 t:\$*dff* %i
}
synth -top $design -flatten -noabc {*}$::env(SYNTH_ARGS) {*}$synth_args -run coarse:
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
abc -script $::env(ABC_SCRIPT) {*}$liberty_args {*}$dont_use \
  -constr $constraints -D $::env(CLOCK_PERIOD_PS)

# tie constants and clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(BUFFER_CELL)
check -assert -mapped

# report and write the netlist
tee -o $::env(REPORT_DIR)/1_synth_stat.txt stat {*}$liberty_args -liberty [lindex $::env(MACRO_LIBS) 0]
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
