set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]

proc array_via { name bottom cut top cut_size spacing bottom_enclosure top_enclosure columns rows } {
  set tech [[ord::get_db] getTech]
  set via [odb::dbVia_create [ord::get_db_block] $name]
  set params [odb::new_dbViaParams]
  $params setBottomLayer [$tech findLayer $bottom]
  $params setCutLayer [$tech findLayer $cut]
  $params setTopLayer [$tech findLayer $top]
  $params setXCutSize $cut_size
  $params setYCutSize $cut_size
  $params setXCutSpacing $spacing
  $params setYCutSpacing $spacing
  $params setXBottomEnclosure $bottom_enclosure
  $params setYBottomEnclosure $bottom_enclosure
  $params setXTopEnclosure $top_enclosure
  $params setYTopEnclosure $top_enclosure
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  $via setViaParams $params
  return $via
}

proc via_layers { box } {
  set via [$box getBlockVia]
  if { $via eq "NULL" } {
    set via [$box getTechVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# the Metal4 straps only carried pdngen's rail stacks up to Metal5. They give way to a short
# Metal4 jog from each stack to the nearest band between reserved tracks that holds no strap,
# where a Via4 and a TopVia1 reach the TopMetal1 strap above, so Metal4 carries nothing else.
set stacks {}
set removed {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set layers [via_layers $box]
        if { $layers eq {Metal3 Metal4} } {
          lappend stacks [list $swire {*}[$box getViaXY]]
        } elseif { $layers eq {Metal4 Metal5} } {
          lappend removed $box
        }
      } elseif { [$box getTechLayer] eq $metal4 } {
        lappend removed $box
      }
    }
  }
}
foreach box $removed {
  odb::dbSBox_destroy $box
}

set pitch [ord::microns_to_dbu $::env(METAL5_TRACK_PITCH)]
set band [expr {$::env(RESERVED_TRACK_STEP) * $pitch}]
set offset [ord::microns_to_dbu $::env(METAL5_TRACK_OFFSET)]
set strap_bands [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $metal5 } {
        dict set strap_bands [expr {([$box yCenter] - $offset) / $band}] 1
      }
    }
  }
}

# a 0.62 um landing keeps 0.34 um from both reserved tracks only when centred 0.65 to 1.03 um above one
set low [ord::microns_to_dbu 0.65]
set high [expr {$band - $low}]
set cut [ord::microns_to_dbu 0.19]
set spacing [ord::microns_to_dbu 0.22]
set enclosure [ord::microns_to_dbu 0.05]
set via4 [array_via rail_via4 Metal4 Via4 Metal5 $cut $spacing $enclosure $enclosure 2 1]
set top_via [array_via rail_top_via1 Metal5 TopVia1 TopMetal1 [ord::microns_to_dbu 0.42] [ord::microns_to_dbu 0.42] \
  [ord::microns_to_dbu 0.1] [ord::microns_to_dbu 0.42] 2 1]
set jog_half_width [expr {($cut * 2 + $spacing) / 2 + $enclosure}]
set jog_end [expr {$cut / 2 + $enclosure}]
set jogs 0
foreach stack $stacks {
  lassign $stack swire x y
  set k [expr {($y - $offset) / $band}]
  set landing ""
  foreach b [list [expr {$k - 1}] $k [expr {$k + 1}]] {
    if { [dict exists $strap_bands $b] } {
      continue
    }
    set base [expr {$offset + $b * $band}]
    set centre [expr {min(max($y, $base + $low), $base + $high)}]
    if { $landing eq "" || abs($centre - $y) < abs($landing - $y) } {
      set landing $centre
    }
  }
  odb::dbSBox_create $swire $metal4 [expr {$x - $jog_half_width}] [expr {min($y, $landing) - $jog_end}] \
    [expr {$x + $jog_half_width}] [expr {max($y, $landing) + $jog_end}] STRIPE
  odb::dbSBox_create $swire $via4 $x $landing STRIPE
  odb::dbSBox_create $swire $top_via $x $landing STRIPE
  if { $landing != $y } {
    incr jogs
  }
}
puts "power grid: [llength $stacks] rail stacks, $jogs of them with a Metal4 jog"

# Via4 arrays where a Metal5 strap crosses a memory's Metal4 supply pin
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $metal5 && [$box getDX] > [$box getDY] } {
        dict lappend straps $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
# a Via4 cut with three neighbours within 0.311 um needs 0.29 um to them, so the arrays keep that
set array_spacing [ord::microns_to_dbu 0.29]
set vias [dict create]
set joins 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} } {
      continue
    }
    set net [[$iterm getNet] getName]
    set swire [lindex [[$iterm getNet] getSWires] 0]
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if { $layer ne $metal4 } {
        continue
      }
      foreach strap [dict get $straps $net] {
        lassign $strap x1 y1 x2 y2
        set low_x [expr {max($x1, [$rect xMin])}]
        set high_x [expr {min($x2, [$rect xMax])}]
        if { $y1 < [$rect yMin] || $y2 > [$rect yMax] || $high_x - $low_x < $cut + 2 * $enclosure } {
          continue
        }
        set columns [expr {($high_x - $low_x - 2 * $enclosure + $array_spacing) / ($cut + $array_spacing)}]
        set rows [expr {($y2 - $y1 - 2 * $enclosure + $array_spacing) / ($cut + $array_spacing)}]
        if { ![dict exists $vias $columns,$rows] } {
          dict set vias $columns,$rows [array_via memory_via4_${columns}x$rows Metal4 Via4 Metal5 \
            $cut $array_spacing $enclosure $enclosure $columns $rows]
        }
        set x [expr {($low_x + $high_x) / 10 * 5}]
        set y [expr {($y1 + $y2) / 10 * 5}]
        odb::dbSBox_create $swire [dict get $vias $columns,$rows] $x $y STRIPE
        incr joins
      }
    }
  }
}
puts "power grid: $joins strap crossings joined to memory supply pins"

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# pdngen keeps the 0.6 um spacing of shapes over 10 um wide from an obstruction that spans the die,
# which narrows the straps to slivers, so the reserved tracks are blocked only once the grid stands
source [file join [file dirname [info script]] reserved_tracks.tcl]
