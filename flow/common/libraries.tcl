# Timing libraries
set nldm $::env(PLATFORM_DIR)/lib/NLDM
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# The kit's fast RVT view of the simple cells has arcs that its slow view lacks; the slow arcs are the ones timed.
suppress_message STA 1111

# Give the SRAM's typical-only view one run-time copy per corner, because a
# library name can be read only once; the SDC derates it.
proc corner_copy {lib corner} {
  set name [file rootname [file tail $lib]]
  set copy $::env(STAGE_DIR)/libraries/${name}_$corner.lib
  file mkdir [file dirname $copy]
  set source [open $lib]
  set text [read $source]
  close $source
  regsub {library\s*\(\s*[^)]+\)} $text "library (${name}_$corner)" text
  set target [open $copy w]
  puts -nonewline $target $text
  close $target
  return $copy
}

# read the slow and fast corners of every threshold voltage
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt $::env(FLOW_VT) {
    read_liberty -corner $corner $nldm/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner [corner_copy $lib $corner]
  }
}

set_thread_count $::env(THREADS)
