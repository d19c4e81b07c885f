proc lib_cell { inst } {
  return [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
}

# the output of a tree cell that this input pin leads into: a buffer, an inverter or a clock gate
proc tree_output { iterm } {
  set inst [$iterm getInst]
  set cell [lib_cell $inst]
  if { $cell eq "" } {
    return ""
  }
  if { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
    foreach other [$inst getITerms] {
      if { [$other isOutputSignal] } {
        return $other
      }
    }
  }
  if { [get_property $cell is_clock_gate] && [[$iterm getMTerm] getName] eq "CLK" } {
    return [$inst findITerm GCLK]
  }
  return ""
}

# trunk nets: the clock port nets and every net below them that feeds a tree cell
proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if { $bterm ne "NULL" && [$bterm getNet] ne "NULL" } {
        lappend queue [$bterm getNet]
      }
    }
  }
  set seen [dict create]
  set trunks {}
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    set feeds_tree [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set output [tree_output $iterm]
      if { $output ne "" && [$output getNet] ne "NULL" } {
        set feeds_tree 1
        lappend queue [$output getNet]
      }
    }
    if { $feeds_tree } {
      lappend trunks $net
    }
  }
  return $trunks
}
