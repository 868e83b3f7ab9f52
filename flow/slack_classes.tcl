# Setup endpoints of a signed-off layout by unit and register, and the worst path at every macro

set out $::env(SIGNOFF_RUN)
set corner $::env(PATH_CORNER)
set mode $::env(PATH_MODE)
set reports $::env(CLASS_REPORTS)
set limits $::env(CLASS_LIMITS)
set clock $::env(CLASS_CLOCK)

foreach lib $::env(PATH_LIBS) {
  read_liberty $lib
}
read_db $out/layout/final.odb
set spef $out/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)

file mkdir $reports
set prefix $reports/${mode}_$corner

# Class names
# A register class is the cell name without bit index and the synthesis suffix, a macro class is
# the macro and its pin bus, and a clock gate is classed by the register that drives its enable.
proc register_class {name} {
  regsub {\$.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  return $name
}

proc unit_of {name} {
  set parts [split $name .]
  if {[lindex $parts 0] eq "u_dre" && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

proc endpoint_class {path} {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return [list port ports [register_class $name]]
  }
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  set pin_name [get_property $pin lib_pin_name]
  if {[string match sg13g2_*lgcp_* $ref]} {
    set start [get_full_name [get_property $path startpoint]]
    regsub {/[^/]+$} $start {} start
    set start [register_class $start]
    return [list gate [unit_of $start] "gate enable from $start"]
  }
  if {[string match RM_IHPSG13_* $ref]} {
    set macro [get_full_name $cell]
    return [list macro [unit_of $macro] "$macro/[register_class $pin_name]"]
  }
  if {[string match *RESET_B $pin_name] || [string match *SET_B $pin_name]} {
    set register [register_class [get_full_name $cell]]
    return [list recovery [unit_of $register] $register]
  }
  set register [register_class [get_full_name $cell]]
  return [list register [unit_of $register] $register]
}

# Endpoints near the limits
# One path per endpoint, worst first, from every path group. Paths that start on another clock or
# at a reset port are the bounded crossings, whose bound is written in ns, so they are kept apart.
set widest [lindex [lsort -real $limits] end]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $widest -sort_by_slack]
if {![llength $paths]} {
  puts "SLACK CLASSES FAIL: no setup endpoint below $widest ns"
  exit 1
}

set rows {}
set skipped 0
foreach path $paths {
  set end_clock [get_property $path endpoint_clock]
  if {$end_clock eq "" || [get_full_name $end_clock] ne $clock} {
    incr skipped
    continue
  }
  set start_clock [get_property $path startpoint_clock]
  set start [get_full_name [get_property $path startpoint]]
  set crossing [expr {$start_clock eq "" || [get_full_name $start_clock] ne $clock || [string match rst_* $start]}]
  lassign [endpoint_class $path] kind unit class
  if {$crossing} {
    set kind crossing
  }
  lappend rows [list [get_property $path slack] $kind $unit $class \
    [get_full_name [get_property $path endpoint]] $start]
}

# Counts by unit and by class
set table [open $prefix.classes.rpt w]
puts $table "endpoints of $clock below [join $limits {, }] ns of setup slack, $mode $corner, $out"
puts $table "paths found below $widest ns: [llength $paths], captured by other clocks: $skipped"
set header [format "%-44s %-9s" unit kind]
foreach limit $limits {
  append header [format " %8s" "<$limit"]
}
foreach {title key} {"by unit" 2 "by class" 3} {
  set counts [dict create]
  set worst [dict create]
  foreach row $rows {
    set name [list [lindex $row $key] [lindex $row 1]]
    set slack [lindex $row 0]
    foreach limit $limits {
      if {$slack < $limit} {
        dict incr counts [list $name $limit]
      }
    }
    if {![dict exists $worst $name]} {
      dict set worst $name [list $slack [lindex $row 4] [lindex $row 5]]
    }
  }
  puts $table "\n$title"
  puts $table "$header    worst  worst endpoint, startpoint"
  set total [dict create]
  foreach name [dict keys $worst] {
    set line [format "%-44s %-9s" {*}$name]
    foreach limit $limits {
      set count [expr {[dict exists $counts [list $name $limit]] ? [dict get $counts [list $name $limit]] : 0}]
      append line [format " %8d" $count]
      dict incr total $limit $count
    }
    lassign [dict get $worst $name] slack endpoint start
    puts $table [format "%s %8.3f  %s, %s" $line $slack $endpoint $start]
  }
  set line [format "%-44s %-9s" total ""]
  foreach limit $limits {
    append line [format " %8d" [dict get $total $limit]]
  }
  puts $table $line
}

# Worst path out of and into every macro
puts $table "\nmacros"
puts $table [format "%-48s %-4s %8s  %s" macro side slack "startpoint, endpoint"]
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
if {![llength $macros]} {
  puts "SLACK CLASSES FAIL: no macro in the layout"
  exit 1
}
set names {}
foreach macro $macros {
  lappend names [get_full_name $macro]
}
foreach macro [lsort $names] {
  set outputs [get_pins -of_objects [get_cells $macro] -filter "direction == output"]
  set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
  foreach {side option pins} [list out -from $outputs in -to $inputs] {
    set found [find_timing_paths $option $pins -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $found]} {
      puts "SLACK CLASSES FAIL: no path $side of $macro"
      exit 1
    }
    set path [lindex $found 0]
    puts $table [format "%-48s %-4s %8.3f  %s, %s" $macro $side [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $table

set counts {}
foreach limit $limits {
  set count 0
  foreach row $rows {
    if {[lindex $row 0] < $limit} {
      incr count
    }
  }
  lappend counts "$count below $limit"
}
puts "slack classes of $clock: [join $counts {, }] ns, $prefix.classes.rpt"
