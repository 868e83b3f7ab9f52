# A copy of a stage's database whose clock gates have both enables on a tie-low net, so that no
# gating check is left, for the gating checks' self-test

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

set tie_net NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tielo" && [[$inst findITerm L_LO] getNet] ne "NULL"} {
    set tie_net [[$inst findITerm L_LO] getNet]
    break
  }
}
if {$tie_net eq "NULL"} {
  error "no tie-low cell with a net"
}

# The clock tree leaves its gates dont_touch, which refuses a new pin, so the mark is lifted.
set gates 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_\w*lgcp_\d+$} [[$inst getMaster] getName]]} {
    continue
  }
  $inst setDoNotTouch 0
  foreach pin {GATE SCE} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
      $iterm disconnect
    }
    $iterm connect $tie_net
  }
  incr gates
}
write_db $::env(OUTPUT_DIR)/tied_enables.odb
puts "tied_enables: both enables of $gates clock gates on [$tie_net getName]"
