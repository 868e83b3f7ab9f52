# Filler and decoupling cells

# The decap cells go in ahead of detailed routing, so that the router keeps its Metal1 wires
# clear of their own Metal1. Placed into a routed block, they break the kit's rule M1.b against
# the wires that were there first.
proc place_fillers {} {
  set fillers {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[string match sg13g2_decap_* [$master getName]] || [string match sg13g2_fill_* [$master getName]]} {
        lappend fillers [$master getName]
      }
    }
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
}
