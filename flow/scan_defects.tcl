# Bad copies of the final database and the stitch report, on which the scan list must fail, and
# one good copy with a lockup latch

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set output_dir $::env(OUTPUT_DIR)

# Flops by chain and position, from the list of the good database
set flop_at [dict create]
set file [open $::env(SCAN_LIST_FILE)]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "cell" && [lindex $line 3] eq "flop"} {
    dict set flop_at [lindex $line 1] [lindex $line 2] [lindex $line 6]
  }
}
close $file

proc flop {chain position} {
  set name [dict get $::flop_at $chain $position]
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# The clock tree can leave its nets and gates dont_touch, which refuses a new pin, so the mark is
# lifted for the connection and put back.
proc attach {iterm net} {
  set inst [$iterm getInst]
  set kept [list [$net isDoNotTouch] [$inst isDoNotTouch]]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch [lindex $kept 0]
  $inst setDoNotTouch [lindex $kept 1]
}

proc detach {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set inst [$iterm getInst]
  set kept [list [$net isDoNotTouch] [$inst isDoNotTouch]]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch [lindex $kept 0]
  $inst setDoNotTouch [lindex $kept 1]
}

# Writes the database with the pins given moved to new nets, then puts them back
proc write_moved {name moves} {
  set undo {}
  foreach {iterm net} $moves {
    lappend undo $iterm [$iterm getNet]
    detach $iterm
    if {$net ne "NULL"} {
      attach $iterm $net
    }
  }
  write_db $::output_dir/$name.odb
  foreach {iterm net} $undo {
    detach $iterm
    attach $iterm $net
  }
}

# Clock gate behind a clock pin, through buffers and inverters
proc gate_behind {iterm} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_\w*lgcp_\d+$} $master]} {
      return $driver
    }
    if {![regexp {^sg13g2_(buf_\d+|dlygate\w+|inv_\d+)$} $master]} {
      return {}
    }
    set iterm [$driver findITerm A]
  }
  return {}
}

# An inferred gate where the level has them, else one of the RTL's own
proc chosen_gate {gates} {
  foreach gate $gates {
    if {![string match *.u_cell [$gate getName]]} {
      return $gate
    }
  }
  return [lindex $gates 0]
}

# Cut: the middle flop of chain 3 loses its scan input
set cut [flop 3 514]
write_moved bad_cut [list [$cut findITerm SCD] NULL]
puts "bad_cut: SCD of [$cut getName] open"

# Loop: positions 600 to 700 of chain 3 close on themselves, and 599 goes on to 701
set head [flop 3 600]
set tail [flop 3 700]
set after [flop 3 701]
set before [flop 3 599]
write_moved bad_loop [list [$head findITerm SCD] [[$tail findITerm Q] getNet] \
  [$after findITerm SCD] [[$before findITerm Q] getNet]]
puts "bad_loop: SCD of [$head getName] on Q of [$tail getName]"

# Fork: position 500 of chain 4 takes the scan input of position 500 of chain 3
set joined [flop 4 500]
set fork_net [[[flop 3 500] findITerm SCD] getNet]
write_moved bad_fork [list [$joined findITerm SCD] $fork_net]
puts "bad_fork: SCD of [$joined getName] on net [$fork_net getName]"

# Test enable: one clock gate's SCE goes to a tie-low cell's net
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_\w*lgcp_\d+$} [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
if {[llength $gates] == 0} {
  error "no clock gate in $::env(INPUT_DB)"
}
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
set gate [chosen_gate $gates]
write_moved bad_gate_enable [list [$gate findITerm SCE] $tie_net]
set file [open $output_dir/bad_gate_enable.txt w]
puts $file [string map {\\[ [ \\] ]} [$gate getName]]
close $file
puts "bad_gate_enable: SCE of [$gate getName] on [$tie_net getName]"

# Domain: the gate in front of a flop of chain 2 takes its clock from clk_pix, so that the flops
# behind it move to another domain with nothing changed on the chain itself
set chain_gates {}
dict for {position name} [dict get $flop_at 2] {
  set gate [gate_behind [[flop 2 $position] findITerm CLK]]
  if {$gate ne ""} {
    lappend chain_gates $gate
  }
}
set domain_gate [chosen_gate $chain_gates]
if {$domain_gate eq ""} {
  error "no flop of chain 2 behind a clock gate"
}
set pixel_clock [[$block findBTerm clk_pix] getNet]
write_moved bad_domain [list [$domain_gate findITerm CLK] $pixel_clock]
puts "bad_domain: CLK of [$domain_gate getName] on [$pixel_clock getName]"

# Length: the stitch report claims one flop more on chain 5
set file [open $::env(STITCH_REPORT)]
set lines [split [string trimright [read $file] \n] \n]
close $file
set out [open $output_dir/bad_length.rpt w]
foreach line $lines {
  if {[regexp {^5(\s+\S+\s+)(\d+)(.*)$} $line -> middle flops rest]} {
    set line "5$middle[expr {$flops + 1}]$rest"
  }
  puts $out $line
}
close $out
puts "bad_length: chain 5 stitched with one flop more"

# Lockup: a latch between positions 100 and 101 of chain 8, open while their clock is low
# This copy is good, and the list must show the latch at position 101 with the length unchanged.
set before [flop 8 100]
set after [flop 8 101]
set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] scan_lockup_test]
attach [$latch findITerm D] [[$before findITerm Q] getNet]
attach [$latch findITerm GATE_N] [[$before findITerm CLK] getNet]
attach [$latch findITerm RESET_B] [[$before findITerm RESET_B] getNet]
set latch_net [odb::dbNet_create $block scan_lockup_test_q]
[$latch findITerm Q] connect $latch_net
[$after findITerm SCD] disconnect
[$after findITerm SCD] connect $latch_net
write_db $output_dir/lockup.odb
puts "lockup: [$latch getName] between [$before getName] and [$after getName]"
