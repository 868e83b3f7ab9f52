# Both modes' constraints on the stitched database, for the check that every name matches

source flow/setup.tcl

foreach sdc [list $::env(MATCH_FUNCTIONAL_SDC) $::env(MATCH_SHIFT_SDC)] {
  read_sdc $sdc
  puts "constraints read: $sdc"
}
