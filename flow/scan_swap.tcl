set block [ord::get_db_block]
set db [ord::get_db]

proc pin_names { master } {
  set names {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}

# scan twins: the flop's pins plus SCD and SCE, at the same drive strength
set masters {}
foreach lib [$db getLibs] {
  lappend masters {*}[$lib getMasters]
}
set twins [dict create]
foreach master $masters {
  set pins [pin_names $master]
  if { ![$master isSequential] || "SCD" in $pins || [get_property [lindex [get_lib_cells */[$master getName]] 0] is_clock_gate] } {
    continue
  }
  set wanted [lsort [concat $pins SCD SCE]]
  set strength [lindex [split [$master getName] _] end]
  foreach candidate $masters {
    if { [pin_names $candidate] eq $wanted && [lindex [split [$candidate getName] _] end] eq $strength } {
      dict set twins [$master getName] $candidate
    }
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable eq "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# odb's swapMaster refuses a master with more pins, so each flop is built anew under its own name
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] } {
    continue
  }
  if { "SCD" in [pin_names $master] || [get_property [lindex [get_lib_cells */[$master getName]] 0] is_clock_gate] } {
    continue
  }
  if { ![dict exists $twins [$master getName]] } {
    lappend missing [$inst getName]
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [dict get $twins [$master getName]] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
if { [llength $missing] > 0 } {
  error "scan: no scan twin for [llength $missing] registers, such as [lrange $missing 0 4]"
}
puts "scan: $swapped flops swapped for scan flops, enables on [$scan_enable getName]"
