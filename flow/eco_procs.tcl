# Procedures of the ECO stage and its reports

# Parasitics of the sign-off corners
# One extraction with the kit's rules, whose capacitance is scaled by 1.12 at slow and 0.88 at
# fast, as the sign-off command reads its corners. Written as NAME_slow.spef and NAME_fast.spef.
proc read_corner_parasitics {name} {
  global platform output_dir
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $output_dir/$name.spef
  set file [open $output_dir/$name.spef]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
      error "no *C_UNIT 1 PF line in $output_dir/$name.spef"
    }
    set file [open $output_dir/${name}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $output_dir/${name}_$corner.spef
  }
  file delete $output_dir/$name.spef
}

# Constraints of a mode on the built tree
# The first mode that is set takes the place of the functional one and drops its constraints, so
# shift comes last.
proc read_mode {mode} {
  set ::clock_tree_built 1
  if {$mode eq "shift"} {
    set_mode shift
    read_sdc $::env(SHIFT_SDC)
  } else {
    read_sdc $::env(FUNCTIONAL_SDC)
  }
  set_propagated_clock [all_clocks]
}

# Clock cells with their masters and places
proc clock_cells {} {
  set cells [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      }
    }
  }
  return $cells
}

proc electrical_count {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  regexp -all {\(VIOLATED\)} $text
}
