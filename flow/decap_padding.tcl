# padding sites stay free of decap: fill cells take every free padding site before the decap and
# fill step, so that only fill cells stand next to a padded cell
source [file join [file dirname [info script]] padding.tcl]

proc overlaps { spans low high } {
  foreach span $spans {
    if { [lindex $span 0] < $high && $low < [lindex $span 1] } {
      return 1
    }
  }
  return 0
}

proc reserve_padding { masters } {
  set block [ord::get_db_block]
  set filler [[ord::get_db] findMaster sg13g2_fill_1]
  set site [$filler getWidth]

  # rows, placed cells and placement blockages, by the lower edge of each row
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set taken {}
  foreach inst [$block getInsts] {
    if { [$inst isPlaced] && [[$inst getMaster] getType] eq "CORE" } {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set reserved 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ni $masters || ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    set y [$box yMin]
    foreach x [list [expr {[$box xMin] - $site}] [$box xMax]] {
      set inside 0
      foreach span [dict get $rows $y] {
        if { [lindex $span 0] <= $x && $x + $site <= [lindex $span 1] } {
          set inside 1
        }
      }
      if { !$inside || [overlaps [dict get $taken $y] $x [expr {$x + $site}]] } {
        continue
      }
      set blocked 0
      foreach blockage $blockages {
        lassign $blockage x0 y0 x1 y1
        if { $x0 < $x + $site && $x < $x1 && $y0 < [$box yMax] && $y < $y1 } {
          set blocked 1
        }
      }
      if { $blocked } {
        continue
      }
      set fill [odb::dbInst_create $block $filler "PADDING_FILL_$reserved"]
      $fill setOrient [$inst getOrient]
      $fill setLocation $x $y
      $fill setPlacementStatus FIRM
      dict lappend taken $y [list $x [expr {$x + $site}]]
      incr reserved
    }
  }
  puts "decap padding: $reserved free padding sites reserved with [$filler getName]"
}

reserve_padding $padded
