# Scan flops in place of plain ones

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net on port scan_en"
}

# Each plain flop of the kit has a twin with SCD and SCE (sg13g2_dfrbpq_1 and sg13g2_sdfrbpq_1).
# The swap makes a new instance under the old name, because dbInst swapMaster refuses masters
# whose pin counts differ.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^sg13g2_df} [$master getName] {sg13g2_sdf} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "flop [$inst getName] ([$master getName]) has no scan twin"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }

  # Shift enable is final; the scan input loops back on the flop until the chains are stitched
  [$scan_inst findITerm SCE] connect $scan_enable
  set q_term [$scan_inst findITerm Q]
  set q_net [$q_term getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block [$block makeNewNetName]]
    $q_term connect $q_net
  }
  [$scan_inst findITerm SCD] connect $q_net
  incr swapped
}

# Any scan flop left from synthesis would hold logic on its scan pins
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_sdf* [$master getName]]} {
    if {[[$inst findITerm SCE] getNet] ne $scan_enable} {
      error "scan flop [$inst getName] has SCE on another net"
    }
  }
}
# Clock gates take their test enable from scan_en, so that every flop is clocked in shift. The
# instantiated gates have it from the RTL; gates that synthesis inferred come with it tied low and
# are found here by their cell.
set gates 0
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  incr gates
  set test_enable [$inst findITerm SCE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr joined
  }
}
puts "scan swap: $swapped flops; $gates clock gates, $joined of them joined to scan_en"
