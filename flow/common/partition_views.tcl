# Partition timing views at the top, one per corner
if {[info exists ::env(PARTITION_LIBS)]} {
  foreach {corner view} $::env(PARTITION_LIBS) {
    read_liberty -corner $corner $view
  }
}
