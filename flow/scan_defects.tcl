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

# Writes the database with the SCD pins given moved to new nets, then puts them back
proc write_moved {name moves} {
  set undo {}
  foreach {iterm net} $moves {
    lappend undo $iterm [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    if {$net ne "NULL"} {
      $iterm connect $net
    }
  }
  write_db $::output_dir/$name.odb
  foreach {iterm net} $undo {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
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
# The clock tree can leave its nets dont_touch, which refuses a new pin, so the mark is lifted
# for the connection and put back.
proc attach {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}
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
